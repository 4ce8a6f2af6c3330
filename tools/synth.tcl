set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, cell libraries ahead of the macros so that times stay in ps
foreach library $::env(SYNTH_CELL_LIBS) { read_liberty $library }
foreach library $::env(SYNTH_MACRO_LIBS) { read_liberty $library }
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
flow_source $platform/setRC.tcl

# cells that the scan swap and the layout cannot take
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, in the polarity of the source, so that scan, the equivalence check and the
# register-level sign-off checks all find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach file $::env(SYNTH_RTL) { read_rtl $file }
read_rtl -top $top
foreach parameter $::env(SYNTH_PARAMS) { read_rtl -parameter $parameter }
read_rtl -ignore_assertions

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# an enable that is always true still keeps its clock gate
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
file mkdir $out/reference
write_reference -findings $out/reference.findings $out/reference/$top.ref.v
