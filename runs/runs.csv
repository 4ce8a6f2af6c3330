run,design,miss_entries,stage,cells,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,utilization_pct,record
stand_in_place,stand-in netlist,40,placement,13103,-116.2,-194.5,26.8,,,1978,53,scan_crossings.rst
rtl_synthesis_1,RTL,40,synthesis,31481,-248,,,,,,,first_synthesis.rst
rtl_synthesis_2,RTL,40,synthesis,31523,4,,,,,,,first_synthesis.rst
rtl_synthesis_32,RTL,32,synthesis,29214,3,,,,,,,first_synthesis.rst
rtl_synthesis_48,RTL,48,synthesis,33597,3,,,,,,,first_synthesis.rst
rtl_place_tree,RTL,40,placement,31523,62.6,0.0,32.2,,,,55,scan_enable_tree.rst
rtl_route_1,RTL,40,detailed route,,94.1,0.0,5.7,,5,,,fifo_stack_gap.rst
rtl_route_2,RTL,40,detailed route,32177,109.7,0.0,7.3,,0,,,fifo_stack_gap.rst
rtl_final_synthesis,RTL,40,synthesis,31806,,,,,,4932,,placement.rst
rtl_final_place,RTL,40,placement,35152,57.9,0.0,27.2,,,,54.8,placement.rst
rtl_final_global_route,RTL,40,global route of the placement,35152,-7.7,-7.7,27.0,19,,,,placement.rst
rtl_final_cts,RTL,40,clock tree and hold repair,,48.9,0.0,5.4,,,6099,,placement.rst
rtl_final_route,RTL,40,detailed route,39089,102.4,0.0,7.5,,0,6283,,placement.rst
ci_layout_48,RTL,48,placement,38130,66.7,0.0,25.3,,,,55,place_48_entries.rst
ci_congestion_48,RTL,48,global route of the placement,38130,-73.2,-83.7,25.2,20,,,,place_48_entries.rst
cts_mux_centre,RTL,48,clock tree and hold repair,,28.4,0.0,6.6,,,6708,,clock_trees.rst
cts_mux_at_port,RTL,48,clock tree and hold repair,,42.6,0.0,7.0,,,6740,,clock_trees.rst
cts_macros_hung,RTL,48,clock tree and hold repair,,81.9,0.0,5.8,,,6839,,clock_trees.rst
cts_macros_on_nets,RTL,48,clock tree and hold repair,,141.3,0.0,5.4,,,6778,,clock_trees.rst
eco_spef_per_corner,RTL,48,ECO on extracted parasitics,,188.7,0.0,-21.3,,0,7085,,corner_parasitics.rst
route_first_check,RTL,48,detailed route and sign-off slack electrical clocks,,152.5,0.0,8.4,24,0,6991,,routed_layout.rst
route_final,RTL,48,detailed route and ECO stage,44321,34.5,0.0,10.7,29,0,6991,56.2,routed_layout.rst
route_final_check,RTL,48,sign-off slack electrical clocks,,46.1,0.0,10.2,29,0,6991,56.2,routed_layout.rst
place_48_timing,RTL,48,placement,38872,113.1,0.0,27.3,,,,55,place_48_entries.rst
signoff_whole_1,RTL,48,whole sign-off (FAIL: crossings; IR 6.0% VDD 9.7% VSS),44321,46.1,0.0,10.2,,0,6991,56.2,signoff_first_whole.rst
signoff_whole_2,RTL,48,whole sign-off (PASS),44338,128.6,0.0,10.9,,0,7020,56.3,signoff_whole.rst
closure_1,RTL,48,whole sign-off (PASS; 1.5:1 die; 21 overflowed gcell edges),43919,77.9,0.0,12.2,21,0,6982,56.3,closure.rst
release_1_1,RTL 1.1 (ECO),48,whole sign-off --release in a clean clone (PASS; ECO on 1.0; 21 overflowed gcell edges of the 1.0 global route),43917,77.9,0.0,12.1,21,0,6982,56.3,release_1_1.rst
release_1_2,RTL 1.2 (ECO),48,whole sign-off --release in a clean clone (PASS; ECO on 1.1; 742 gcell edges over adjusted capacity in the change's global route),45066,27.5,0.0,12.0,742,0,7090,56.6,release_1_2.rst
eco_1_3,RTL 1.2 (point ECO on 1.1 as 1.3),48,whole sign-off of the 1.3 configuration on the layout of the search's list before its reduction (FAIL: goals cells_added 311 > 146 and nets_rerouted 687 > 400; rebuilt against 1.2 views; record of 1.2; not a release),44228,77.9,0.0,11.7,21,0,7013,56.4,eco_1_3.rst
eco_1_3_record,RTL 1.2 (point ECO on 1.1 as 1.3),48,sign-off of the 1.3 configuration --only its moved checks --record on the reduced edit's layout (PARTIAL: 7 passed; record written),44051,77.8,0.0,11.5,21,,6996,56.4,eco_1_3.rst
release_1_3,RTL 1.2 (point ECO on 1.1 as 1.3),48,whole sign-off --release in a clean clone (PASS; 134 cells added and 382 nets routed again on the 1.1 database; 21 gcell edges over capacity as in 1.0),44051,77.8,0.0,11.5,21,0,6996,56.4,release_1_3.rst
grade_1ghz_run1,RTL 1.2 at 1000 ps (1.0 GHz grade),48,flow to GDS with LVT clock cells; sign-off --only its layout and timing checks (FAIL: electrical; 8 inputs left without their buffers),44584,123.7,0.0,8.3,20,0,7047.9,56.5,grade_1ghz.rst
grade_1ghz_run2,RTL 1.2 at 1000 ps (1.0 GHz grade),48,flow to GDS with every input's buffer kept (clk_core latest sink 340.0 ps at SS after routing; not kept),,115.0,0.0,13.8,,0,7066.4,,grade_1ghz.rst
grade_1ghz_run3,RTL 1.2 at 1000 ps (1.0 GHz grade),48,run 2's placement with SLVT clock cells; flow to GDS (the grade's layout),44524,63.5,0.0,13.1,12,0,7016.4,56.4,grade_1ghz.rst
grade_1ghz_signoff,RTL 1.2 at 1000 ps (1.0 GHz grade),48,whole sign-off of the grade's configuration (FAIL: record only; no row yet) and own checks (PASS),44524,77.6,0.0,11.9,12,0,7016.4,56.4,grade_1ghz.rst
release_1_4_900mhz,RTL 1.2 (point ECO on 1.1 as 1.3),48,whole sign-off --release of 1.3's configuration in a clean clone of release 1.4 (PASS; 1.1 and 1.3 final DEFs equal to the released ones),44051,77.8,0.0,11.5,21,0,6996,56.4,release_1_4.rst
release_1_4_1ghz,RTL 1.2 at 1000 ps (1.0 GHz grade),48,whole sign-off --release of the grade's configuration in the same clone (PASS; final DEF equal to the project's),44524,77.6,0.0,11.9,12,0,7016.4,56.4,release_1_4.rst
release_1_5_900mhz_layout,RTL 1.5 at 1111 ps (900 MHz grade),48,flow to GDS from synthesis on 1.3's outline (a second run from the floorplan gave the same final DEF),44517,77.4,0.0,8.8,8,0,7003.5,56.4,release_1_5.rst
release_1_5_1ghz_layout,RTL 1.5 at 1000 ps (1.0 GHz grade),48,flow to GDS from synthesis on 1.3's outline with SLVT (a second run from the floorplan gave the same final DEF),43519,99.2,0.0,12.8,7,0,6916.1,56.2,release_1_5.rst
release_1_5_900mhz_signoff,RTL 1.5 at 1111 ps (900 MHz grade),48,whole sign-off --record (PASS; 29 passed) and own checks (PASS),44517,96.7,0.0,11.2,8,0,7003.5,56.4,release_1_5.rst
release_1_5_1ghz_signoff,RTL 1.5 at 1000 ps (1.0 GHz grade),48,whole sign-off --record (PASS; 29 passed) and own checks (PASS),43519,104.9,0.0,12.1,7,0,6916.1,56.2,release_1_5.rst
release_1_5_900mhz,RTL 1.5 at 1111 ps (900 MHz grade),48,whole sign-off --release in a clean clone of 2b49fb9 (PASS; 30 passed; final DEF equal to the project's),44517,96.7,0.0,11.2,8,0,7003.5,56.4,release_1_5.rst
release_1_5_1ghz,RTL 1.5 at 1000 ps (1.0 GHz grade),48,whole sign-off --release in the same clone (PASS; 30 passed; final DEF equal to the project's),43519,104.9,0.0,12.1,7,0,6916.1,56.2,release_1_5.rst
release_1_6_900mhz_layout,RTL 1.6 at 1111 ps (900 MHz grade),48,flow to GDS from synthesis on 1.3's outline (a second run from the floorplan gave the same final DEF),44709,67.3,0.0,9.8,8,0,7043.1,56.5,release_1_6.rst
release_1_6_1ghz_layout,RTL 1.6 at 1000 ps (1.0 GHz grade),48,flow to GDS from synthesis on 1.3's outline with SLVT,43997,63.4,0.0,14.8,12,0,6956.3,56.3,release_1_6.rst
release_1_6_900mhz_signoff,RTL 1.6 at 1111 ps (900 MHz grade),48,whole sign-off --record (PASS; 29 passed) and own checks (PASS),44709,77.7,0.0,8.0,8,0,7043.1,56.5,release_1_6.rst
release_1_6_1ghz_signoff,RTL 1.6 at 1000 ps (1.0 GHz grade),48,whole sign-off --record (PASS; 29 passed) and own checks (PASS),43997,72.7,0.0,13.6,12,0,6956.3,56.3,release_1_6.rst
release_1_6_900mhz,RTL 1.6 at 1111 ps (900 MHz grade),48,whole sign-off --release in a clean clone of ef70f33 (PASS; 30 passed; final DEF equal to the project's),44709,77.7,0.0,8.0,8,0,7043.1,56.5,release_1_6.rst
release_1_6_1ghz,RTL 1.6 at 1000 ps (1.0 GHz grade),48,whole sign-off --release in the same clone (PASS; 30 passed; final DEF equal to the project's),43997,72.7,0.0,13.6,12,0,6956.3,56.3,release_1_6.rst
