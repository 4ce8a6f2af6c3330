FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_MK_DIR)/../tools/tools.mk

DESIGN := marostica_fmc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
MISS_ENTRIES ?=
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell cat rtl/files.f),$(sort $(wildcard rtl/*.sv)))

FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

# libraries: the slow corner serves synthesis and placement, all three the clock tree and after
VT_FLAVOURS ?= R L
cell_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
LIB_SS = $(call cell_libs,SS)
LIB_TT = $(call cell_libs,TT)
LIB_FF = $(call cell_libs,FF)
MACROS := fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# synthesis
# Flops without a scan twin (DFFHQx4, DFFLQx4), latches, scan flops and the small cells that crowd pins
# are kept out. The reset synchronizers still take the flop with an asynchronous clear.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* SDF*
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(LIB_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_PARAMS="$(if $(MISS_ENTRIES),MISS_ENTRIES=$(MISS_ENTRIES))" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/results.txt || true

# layout stages
# Each stage reads the database of the one before and saves its own (odb, DEF and netlist), so that a
# change starts the flow again from the stage that it touches.
FLOW_LIBS = $(LIB_SS) $(MACRO_LIBS)
FLOW_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
FINAL_REPORTS := $(foreach corner,ss tt ff,$(FLOW_DIR)/reports/final_$(corner).slack.rpt)
# The worst paths and the views are taken from the layout in LAYOUT_DIR, the flow's own unless an ECO's
# layout is named.
LAYOUT_DIR ?= $(FLOW_DIR)
HANDOFF_DIR ?= build/handoff
VIEWS_SDC := $(FLOW_DIR)/views/$(DESIGN).views.sdc
VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v .v.gz .func.sdc .shift.sdc \
  $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))
FLOW_SETUP := $(FLOW_MK_DIR)/setup.tcl $(PNR_HOOKS) $(FUNC_SDC) $(SHIFT_SDC)
# a fixed outline for a drop-in of a released layout (see floorplan.tcl); empty derives it from the cells
FLOW_OUTLINE ?=
# keep: repairs never take out the buffer of an input port
FLOW_PORT_BUFFERS ?=
# threshold flavour of the clock trees' cells, LVT unless set
FLOW_CLOCK_VT ?=
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_OUTLINE="$(FLOW_OUTLINE)" \
  FLOW_PORT_BUFFERS=$(FLOW_PORT_BUFFERS) FLOW_CLOCK_VT=$(FLOW_CLOCK_VT) \
  VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$(HANDOFF_DIR) \
  FLOW_LIBS_ss="$(LIB_SS)" FLOW_LIBS_tt="$(LIB_TT)" FLOW_LIBS_ff="$(LIB_FF)" FLOW_MACRO_LIBS="$(MACRO_LIBS)" \
  FLOW_LEFS="$(FLOW_LEFS)" FLOW_FUNC_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_HOOKS=$(PNR_HOOKS)

# stage, script, input, corners
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs
	@$(FLOW_ENV) FLOW_STAGE=$(1) FLOW_INPUT=$(3) FLOW_CORNERS="$(or $(4),ss)" FLOW_ECO=$(ECO) $(PNR_RUN) $(FLOW_MK_DIR)/$(2) \
	  > $(FLOW_DIR)/logs/$(1).log 2>&1 || (tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@grep -h "^outline\|^data array\|^power:\|^scan:\|^place:\|^check:\|^cts:\|^route:\|^eco:\|^finish:\|^final:\|^gds:" \
	  $(FLOW_DIR)/logs/$(1).log || true
endef

.PHONY: floorplan place cts route eco finish gds
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/final.gds $(FINAL_REPORTS) $(FLOW_DIR)/reports/final_layout.png
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SETUP) $(addprefix $(FLOW_MK_DIR)/,floorplan.tcl power.tcl scan.tcl)
	$(call flow_stage,1_floorplan,floorplan.tcl,$<)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb $(addprefix $(FLOW_MK_DIR)/,place.tcl scan.tcl)
	$(call flow_stage,2_scan,place.tcl,$<)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_scan.odb $(addprefix $(FLOW_MK_DIR)/,place.tcl checks.tcl)
	$(call flow_stage,3_place,place.tcl,$<)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(addprefix $(FLOW_MK_DIR)/,cts.tcl clocks.tcl routed.tcl)
	$(call flow_stage,4_cts,cts.tcl,$<,ss tt ff)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb $(addprefix $(FLOW_MK_DIR)/,route.tcl clocks.tcl routed.tcl)
	$(call flow_stage,5_route,route.tcl,$<,ss tt ff)

# The ECO stage repairs what still fails on extracted parasitics, and applies a file of edits if one is
# named (make eco ECO=eco/NAME.tcl); with nothing to do it keeps the routed database.
$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/5_route.odb $(addprefix $(FLOW_MK_DIR)/,eco.tcl routed.tcl) $(ECO)
	$(call flow_stage,6_eco,eco.tcl,$<,ss tt ff)

# final database, DEF, netlist and parasitics, after the checks of the routed layout
$(FLOW_DIR)/final.def: $(FLOW_DIR)/6_eco.odb $(addprefix $(FLOW_MK_DIR)/,finish.tcl routed.tcl)
	$(call flow_stage,final,finish.tcl,$<,ss tt ff)

# final timing, one corner a session
$(FLOW_DIR)/reports/final_%.slack.rpt: $(FLOW_DIR)/final.def $(addprefix $(FLOW_MK_DIR)/,report.tcl routed.tcl clocks.tcl)
	$(call flow_stage,final_$*,report.tcl,$(FLOW_DIR)/final.odb,$*)

# The kit has layouts of its cells alone. The macros have none on this machine, so they stay empty
# cells, and any other cell without a layout stops the merge.
GDS_CELLS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeram.*|fakeregfile.*
# layout folder; the GDS is the target
define gds_merge
	@klayout -zz -r $(FLOW_MK_DIR)/gds.py -rd design=$(DESIGN) -rd layout_def=$(1)/final.def \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  -rd cells="$(GDS_CELLS)" -rd empty="$(GDS_EMPTY)" -rd out=$@.part > $(1)/logs/gds.log 2>&1 \
	  || (tail -20 $(1)/logs/gds.log; rm -f $@.part; exit 1)
	@mv $@.part $@
	@grep -h "^gds:" $(1)/logs/gds.log
endef

# layout folder
define layout_picture
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(1)/final.def \
	  PICTURE_PREFIX=$(abspath $(1))/reports/final QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(FLOW_MK_DIR)/picture.tcl > $(1)/logs/picture_final.log 2>&1 \
	  || (tail -20 $(1)/logs/picture_final.log; exit 1)
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_MK_DIR)/gds.py
	$(call gds_merge,$(FLOW_DIR))

$(FLOW_DIR)/reports/final_layout.png: $(FLOW_DIR)/final.def $(FLOW_MK_DIR)/picture.tcl
	$(call layout_picture,$(FLOW_DIR))

# the five worst setup and hold endpoints of each mode, one corner a session
.PHONY: worst-paths
worst-paths: $(LAYOUT_DIR)/final.def
	@for corner in ss ff; do \
	  $(FLOW_ENV) FLOW_STAGE=paths_$$corner FLOW_INPUT=$(LAYOUT_DIR)/final.odb FLOW_CORNERS=$$corner $(PNR_RUN) $(FLOW_MK_DIR)/paths.tcl \
	    > $(FLOW_DIR)/logs/paths_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/paths_$$corner.log; exit 1; }; \
	done
	@cat $(FLOW_DIR)/reports/final_ss.worst.rpt $(FLOW_DIR)/reports/final_ff.worst.rpt

# hand-off views
# Each timing view comes from a session with its corner alone, and from the functional constraints
# without their driving cells. The kit has one set of extraction rules, so the three corners' SPEF files
# hold the same extraction. The handed-off constraints carry the port budgets as numbers, from the clock
# arrival that those sessions measure.
.PHONY: views
views: $(VIEWS)
	@ls -l $(VIEWS)

VIEWS_ARRIVALS = $(foreach corner,ss tt ff,$(dir $(VIEWS_SDC))arrival_$(corner).txt)

$(VIEWS_SDC): $(FUNC_SDC) $(FLOW_MK_DIR)/views_sdc.tcl
	@mkdir -p $(@D)
	@tclsh $(FLOW_MK_DIR)/views_sdc.tcl timing $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/final.def $(VIEWS_SDC) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_MK_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call flow_stage,views_$*,views.tcl,$(LAYOUT_DIR)/final.odb,$*)

$(dir $(VIEWS_SDC))arrival_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib
	@test -s $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/final.def $(FLOW_MK_DIR)/abstract.tcl
	@mkdir -p $(@D)
	$(call flow_stage,views_lef,abstract.tcl,$(LAYOUT_DIR)/final.odb)

$(HANDOFF_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D) && cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc $(VIEWS_ARRIVALS) $(FLOW_MK_DIR)/views_sdc.tcl
	@mkdir -p $(@D)
	@tclsh $(FLOW_MK_DIR)/views_sdc.tcl handoff $< $@ $(VIEWS_ARRIVALS)

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D) && cp $(LAYOUT_DIR)/final.spef $@

# committed copies
# The abstract, the timing views, the constraints and the compressed netlist are small enough to keep in
# views/; the GDS and the parasitics, over 10 MB each compressed, are rebuilt from the committed scripts.
VIEWS_COMMITTED := $(DESIGN).lef $(DESIGN).func.sdc $(DESIGN).shift.sdc $(foreach corner,ss tt ff,$(DESIGN)_$(corner).lib) \
  $(DESIGN).v.gz

# no time stamp or name in the header, so that a rebuilt copy compares equal
$(HANDOFF_DIR)/$(DESIGN).v.gz: $(HANDOFF_DIR)/$(DESIGN).v
	@gzip -n -9 -c $< > $@

.PHONY: views-commit
views-commit: $(addprefix $(HANDOFF_DIR)/,$(VIEWS_COMMITTED))
	@mkdir -p views && cp $^ views/
	@ls -l $(addprefix views/,$(VIEWS_COMMITTED))

# global routing of the placement alone, for its congestion and overflow; nothing is saved
.PHONY: congestion
congestion: $(FLOW_DIR)/3_place.odb
	$(call flow_stage,3_congestion,route.tcl,$<)
	@grep -h "^Total " $(FLOW_DIR)/logs/3_congestion.log | tail -1

# a script of one's own on a saved stage: make flow-run SCRIPT=x.tcl INPUT=build/flow/4_cts.odb
.PHONY: flow-run
flow-run:
	@$(FLOW_ENV) FLOW_STAGE=run FLOW_INPUT=$(INPUT) FLOW_CORNERS="$(or $(CORNERS),ss)" $(PNR_RUN) $(SCRIPT)

# pictures of the floorplan and the placement for the run records
.PHONY: pictures
pictures: $(FLOW_DIR)/3_place.odb
	@for stage in 1_floorplan 3_place; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FLOW_DIR)/$$stage.def \
	  PICTURE_PREFIX=$(abspath $(FLOW_DIR))/reports/$$stage QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(FLOW_MK_DIR)/picture.tcl > $(FLOW_DIR)/logs/picture_$$stage.log 2>&1 || exit 1; \
	done
	@ls $(FLOW_DIR)/reports/*.png

# equivalence with the RTL, of the synthesized netlist and of the placed one with its chains
LEC_CLOCKS := clk_core clk_host clk_mac scan_clk

.PHONY: lec-synth lec-place
lec-synth: $(SYNTH_NETLIST)
	$(call lec_check,synth,$(SYNTH_NETLIST),0)

lec-place: $(FLOW_DIR)/3_place.odb
	$(call lec_check,place,$(FLOW_DIR)/3_place.v,1)

# floorplan and scan targets on the placed layout
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/3_place.odb scripts/check_floorplan.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(FLOW_LEFS)" CHECK_DEF=$(FLOW_DIR)/3_place.def \
	  CHECK_OUTLINE=$(FLOW_DIR)/reports/1_floorplan_outline.txt $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL) |^check_floorplan" $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

# early sign-off of the placed layout: constraints, exceptions and taps in both modes, with this flow's
# own sources in place of those that the configuration names
EARLY_CONFIG ?= signoff/$(DESIGN).toml

.PHONY: early
early: $(FLOW_DIR)/3_place.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/3_place.def -D design_file=design.json -D source=. \
	  -D layout=$(FLOW_DIR)

# what CI runs of the layout: synthesis, the flow through placement with its checks, the equivalence of
# the placed netlist, the floorplan check and the early sign-off
.PHONY: ci-layout
ci-layout: synth place lec-place check-floorplan early

