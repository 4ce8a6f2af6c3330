# The scripts judge the latest layout of build/flow unless CHECK_DEF names another. A line that starts
# with a script's name and two spaces is a miss, in the form that signoff/pending takes.

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.def $(FLOW_DIR)/5_route.def $(FLOW_DIR)/4_cts.def))
CHECK_PLACED_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
# views are kept apart by the path of their layout, so that two layouts of one name never share them
CHECK_VIEWS = $(CHECK_DIR)/views/$(subst /,_,$(basename $(CHECK_DEF)))
CHECK_SPEF ?= $(CHECK_VIEWS).spef
CHECK_RTL ?= $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f 2>/dev/null)
VERILATOR ?= verilator

# every threshold flavour, so that any cell that repair chose is timed
CHECK_FLAVOURS := R L SL
check_cell_libs = $(foreach vt,$(CHECK_FLAVOURS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
CHECK_LEFS = $(foreach vt,$(CHECK_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_DEF=$(CHECK_DEF) \
  CHECK_LEFS="$(CHECK_LEFS)" CHECK_FUNC_SDC=$(FUNC_SDC) CHECK_SHIFT_SDC=$(SHIFT_SDC) CHECK_SPEF=$(CHECK_SPEF)

# Only the lines of the scripts themselves are shown; the whole session stays in the log. A script that
# stopped without its verdict shows the end of its log.
CHECK_LINES := ^(hold|chain|parasitics|corner|ss |tt |ff |clock|clk_|cell_report|flavour|RVT|LVT|SLVT|all |utilization|scan_)

# name, script, log, settings
define check_session
	@mkdir -p $(dir $(3))
	@$(CHECK_ENV) $(4) $(PNR_RUN) $(2) > $(3) 2>&1; status=$$?; \
	grep -E "$(CHECK_LINES)" $(3); \
	if ! grep -qE "^$(1)(: (PASS|FAIL)|  cannot run)" $(3); then tail -15 $(3); echo "$(1): FAIL, see $(3)"; status=2; fi; \
	exit $$status
endef

.PHONY: own-checks hold-report clock-report cell-report scan-shift xcheck

# every script, each reported even when another fails
own-checks:
	@failed=""; \
	for check in hold-report clock-report cell-report scan-shift xcheck; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check CHECK_DEF=$(CHECK_DEF) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# netlist and parasitics of the layout
# The layout is never a prerequisite that make could remake: a check must not start the flow. The views
# are written again whenever the layout or the script is newer than they are. The session reads the SS
# libraries only for their units, in which the layer resistances are given.
define check_views
	@test -n "$(CHECK_DEF)" && test -f "$(CHECK_DEF)" || { echo "no layout to check: '$(CHECK_DEF)'"; exit 2; }
	@mkdir -p $(dir $(CHECK_VIEWS))
	@if [ ! -f $(CHECK_VIEWS).v ] || [ $(CHECK_DEF) -nt $(CHECK_VIEWS).v ] || [ scripts/design_views.tcl -nt $(CHECK_VIEWS).v ] \
	    || [ scripts/check_setup.tcl -nt $(CHECK_VIEWS).v ]; then \
	  rm -f $(CHECK_VIEWS).v $(CHECK_VIEWS).spef; \
	  $(CHECK_ENV) CHECK_VIEWS=$(CHECK_VIEWS) CHECK_LIBS="$(call check_cell_libs,SS) $(MACRO_LIBS)" \
	    $(PNR_RUN) scripts/design_views.tcl > $(CHECK_VIEWS).log 2>&1 \
	    && grep "^design_views" $(CHECK_VIEWS).log \
	    || { tail -15 $(CHECK_VIEWS).log; rm -f $(CHECK_VIEWS).v $(CHECK_VIEWS).spef; exit 2; }; \
	fi
endef

# Each corner has a session of its own, since the cell libraries differ; the hold cells are counted in
# the first.
hold-report:
	$(check_views)
	@status=0; \
	for corner in ss tt ff; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory hold-report-$$corner CHECK_DEF=$(CHECK_DEF) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "hold_report: FAIL"; exit 1; fi; \
	echo "hold_report: PASS"

.PHONY: hold-report-ss hold-report-tt hold-report-ff
hold-report-ss hold-report-tt hold-report-ff: hold-report-%:
	$(check_views)
	$(call check_session,hold_report,scripts/hold_report.tcl,$(CHECK_DIR)/hold_$*.log,CHECK_CORNER=$* \
	  CHECK_LIBS="$(call check_cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)" \
	  CHECK_HOLD_CELLS=$(if $(filter ss,$*),1,0) CHECK_PLACED_DEF=$(CHECK_PLACED_DEF))

# the trees at every corner, the limits at SS
clock-report:
	$(check_views)
	@status=0; \
	for corner in ss tt ff; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory clock-report-$$corner CHECK_DEF=$(CHECK_DEF) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock_report: FAIL"; exit 1; fi; \
	echo "clock_report: PASS"

.PHONY: clock-report-ss clock-report-tt clock-report-ff
clock-report-ss clock-report-tt clock-report-ff: clock-report-%:
	$(check_views)
	$(call check_session,clock_report,scripts/clock_report.tcl,$(CHECK_DIR)/clock_$*.log,CHECK_CORNER=$* \
	  CHECK_LIBS="$(call check_cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)")

cell-report:
	@test -n "$(CHECK_DEF)" && test -f "$(CHECK_DEF)" || { echo "no layout to check: '$(CHECK_DEF)'"; exit 2; }
	$(call check_session,cell_report,scripts/cell_report.tcl,$(CHECK_DIR)/cell.log,)

# cell models for netlist simulation
# Models built from the Liberty views keep every register's update nonblocking, so a netlist with its
# clock trees and no delays shifts without races, which the kit's primitive-based models do not. Their
# function is the same at every corner.
CHECK_SIM_CELLS := $(CHECK_DIR)/sim/cells.v
$(CHECK_SIM_CELLS):
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach library,$(call check_cell_libs,TT),read_liberty -ignore_miss_func $(library);) \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -15 $(@D)/cells.log; rm -f $@; exit 2; }

# scan shift
# The chains are traced in the layout and held to the flow's description of them; the simulation then
# shifts a random pattern through all eight at once, as long as the longest chain and 256 bits more.
CHECK_SCAN_DIR = $(CHECK_DIR)/scan/$(notdir $(CHECK_VIEWS))
CHECK_SCAN_BIN = $(CHECK_SCAN_DIR)/obj/Vscan_shift_tb
SCAN_SEED ?= 1

CHECK_SCAN_SOURCES = tests/scan_shift_tb.sv $(CHECK_VIEWS).v $(CHECK_SIM_CELLS) tests/clock_gate_cells.sv \
  $(wildcard sim/macros/*.sv)

scan-shift: $(CHECK_SIM_CELLS)
	$(check_views)
	@mkdir -p $(CHECK_SCAN_DIR)
	@for source in $(CHECK_SCAN_SOURCES); do \
	  [ -f $(CHECK_SCAN_BIN) ] && ! [ $$source -nt $(CHECK_SCAN_BIN) ] || { rm -f $(CHECK_SCAN_BIN); break; }; \
	done; \
	[ -f $(CHECK_SCAN_BIN) ] || $(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN --top-module scan_shift_tb -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(dir $(CHECK_SCAN_BIN)) $(CHECK_SCAN_SOURCES) \
	  > $(CHECK_SCAN_DIR)/build.log 2>&1 \
	  || { tail -20 $(CHECK_SCAN_DIR)/build.log; echo "scan_shift: FAIL, the netlist does not build"; exit 2; }
	@rm -f $(CHECK_SCAN_DIR)/plusargs.txt; \
	$(CHECK_ENV) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_PLUSARGS=$(CHECK_SCAN_DIR)/plusargs.txt \
	  $(PNR_RUN) scripts/scan_chains.tcl > $(CHECK_SCAN_DIR)/chains.log 2>&1; status=$$?; \
	grep -E "$(CHECK_LINES)" $(CHECK_SCAN_DIR)/chains.log; \
	if [ $$status -gt 1 ] || ! [ -f $(CHECK_SCAN_DIR)/plusargs.txt ]; then \
	  grep -q "^scan_shift  cannot run" $(CHECK_SCAN_DIR)/chains.log || tail -15 $(CHECK_SCAN_DIR)/chains.log; \
	  echo "scan_shift: FAIL"; exit 2; fi; \
	$(CHECK_SCAN_BIN) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) \
	  $$(cat $(CHECK_SCAN_DIR)/plusargs.txt) > $(CHECK_SCAN_DIR)/run.log 2>&1; run=$$?; \
	grep -E "^chain|SCAN SHIFT" $(CHECK_SCAN_DIR)/run.log; \
	if [ $$run -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" $(CHECK_SCAN_DIR)/run.log; then \
	  echo "scan_shift  the shift simulation of $(notdir $(CHECK_DEF)) fails, see $(CHECK_SCAN_DIR)/run.log"; \
	  status=1; fi; \
	if [ $$status -ne 0 ]; then echo "scan_shift: FAIL"; exit 1; fi; \
	echo "scan_shift: PASS"

# four-state reset
# The RTL runs with the kit's own models of the two cells that it instantiates, the netlist with the
# models built from Liberty.
CHECK_XCHECK_DIR = $(CHECK_DIR)/xcheck
CHECK_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CYCLES ?= 1000

xcheck: $(CHECK_SIM_CELLS)
	$(check_views)
	@mkdir -p $(CHECK_XCHECK_DIR)
	@printf '%s\n' $(CHECK_RTL) $(wildcard sim/macros/*.sv) $(CHECK_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(CHECK_KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v tests/xcheck_tb.sv > $(CHECK_XCHECK_DIR)/rtl.f
	@printf '%s\n' $(CHECK_VIEWS).v $(CHECK_SIM_CELLS) tests/clock_gate_cells.sv $(wildcard sim/macros/*.sv) \
	  tests/xcheck_tb.sv > $(CHECK_XCHECK_DIR)/netlist.f
	@failed=""; \
	for design in rtl netlist; do \
	  log=$(CHECK_XCHECK_DIR)/$$design.log; \
	  label=$$design; [ $$design = rtl ] || label="netlist of $(notdir $(CHECK_DEF))"; \
	  $(call SIM_FOUR_STATE,$(CHECK_XCHECK_DIR)/$$design.f,xcheck_tb,$(CHECK_THREADS)) +core_cycles=$(XCHECK_CYCLES) \
	    > $$log 2>&1; status=$$?; \
	  echo "$$design:"; grep -E "unknown|XCHECK|ERROR|FATAL" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $$log; then \
	    unknown=$$(grep " unknown on " $$log | sed 's/ unknown on .* as / as /' | paste -sd, | sed 's/,/, /g'); \
	    if [ -n "$$unknown" ]; then \
	      echo "xcheck  $$label: unknown after reset $$unknown"; \
	    else echo "xcheck  $$label: the simulation fails with no output unknown, see $$log"; fi; \
	    failed="$$failed $$design"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck: FAIL"; exit 1; fi; \
	echo "xcheck: PASS"
