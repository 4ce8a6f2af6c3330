# The scripts judge the latest layout of build/flow unless CHECK_DEF names another. A line that starts
# with a script's name and two spaces is a miss, in the form that signoff/pending takes.

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.def $(FLOW_DIR)/5_route.def $(FLOW_DIR)/4_cts.def))
CHECK_PLACED_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
# the timing tables of the sign-off's run on the same layout, whose hold endpoints the hold report counts
CHECK_SIGNOFF_TIMING ?= build/signoff/$(DESIGN)/timing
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
	for check in hold-report clock-report cell-report scan-shift xcheck exception-report reset-domains; do \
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

# Each corner and mode has a session of its own, since the cell libraries differ and the shift session
# cuts the clock gates' SE pins; the hold cells are counted in the first.
HOLD_SESSIONS := $(foreach corner,ss tt ff,$(foreach mode,func shift,hold-report-$(corner)-$(mode)))
hold-report:
	$(check_views)
	@status=0; \
	for session in $(HOLD_SESSIONS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$session CHECK_DEF=$(CHECK_DEF) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "hold_report: FAIL"; exit 1; fi; \
	echo "hold_report: PASS"

.PHONY: $(HOLD_SESSIONS)
$(HOLD_SESSIONS): hold-report-%:
	$(check_views)
	$(call check_session,hold_report,scripts/hold_report.tcl,$(CHECK_DIR)/hold_$*.log,\
	  CHECK_CORNER=$(firstword $(subst -, ,$*)) CHECK_MODE=$(lastword $(subst -, ,$*)) \
	  CHECK_LIBS="$(call check_cell_libs,$(shell echo $(firstword $(subst -, ,$*)) | tr a-z A-Z)) $(MACRO_LIBS)" \
	  CHECK_HOLD_CELLS=$(if $(filter ss-func,$*),1,0) CHECK_PLACED_DEF=$(CHECK_PLACED_DEF) \
	  CHECK_SIGNOFF_TIMING=$(CHECK_SIGNOFF_TIMING))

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

# hand-off views read back
# Each view in the hand-off folder is read again: the abstract against the final DEF, each timing view
# against the flat netlist and parasitics at its corner, and each mode's constraints alone and then
# against the project's own, port group by port group, setup and hold.
VIEW_CHECK_DIR ?= $(CHECK_DIR)/handoff
VIEW_DEF ?= $(FLOW_DIR)/final.def
VIEW_CHECK_LINES := ^(pass |FAIL |corner |ss |tt |ff |func |shift |note:|check_lef|check_liberty|check_views_sdc)

# name, log, status variable: shows the script's own lines, and fails a session that ended without its verdict
define view_verdict
	grep -E "$(VIEW_CHECK_LINES)" $(2); \
	if ! grep -qE "^$(1): (PASS|FAIL)" $(2); then tail -15 $(2); echo "$(1): FAIL, see $(2)"; $(3)=2; fi
endef

.PHONY: check-views check-lef check-liberty check-views-sdc
check-views:
	@failed=""; \
	for check in check-lef check-liberty check-views-sdc $(if $(ABSTRACT_REFERENCE),check-abstract); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi; \
	echo "view checks passed"

check-lef:
	@mkdir -p $(VIEW_CHECK_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LEF=$(HANDOFF_DIR)/$(DESIGN).lef CHECK_DEF=$(VIEW_DEF) \
	  $(PNR_RUN) scripts/check_lef.tcl > $(VIEW_CHECK_DIR)/lef.log 2>&1; status=$$?; \
	$(call view_verdict,check_lef,$(VIEW_CHECK_DIR)/lef.log,status); \
	exit $$status

# A drop-in of a released layout names that layout's abstract, which its own must equal in size, pins
# and obstructions.
ABSTRACT_REFERENCE ?=
.PHONY: check-abstract
check-abstract:
	@test -n "$(ABSTRACT_REFERENCE)" || { echo "compare_abstract  cannot run: no reference abstract"; \
	  echo "compare_abstract: FAIL"; exit 2; }
	@python3 scripts/compare_abstract.py $(ABSTRACT_REFERENCE) $(HANDOFF_DIR)/$(DESIGN).lef

check-liberty check-views-sdc:
	@status=0; \
	for corner in ss tt ff; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $@-$$corner || status=1; \
	done; \
	exit $$status

# The reserved top byte of a snoop, whose place the host port gives to a stamp, is unread from release 1.5 on.
CHECK_UNREAD_PORTS ?= $(foreach bit,0 1 2 3 4 5 6 7,host_snp_data[12$(bit)])

# corner
view_env = CHECK_UNREAD_PORTS="$(CHECK_UNREAD_PORTS)" CHECK_CORNER=$(1) CHECK_LIBS="$(call check_cell_libs,$(shell echo $(1) | tr a-z A-Z)) $(MACRO_LIBS)" \
  CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(1).spef

.PHONY: check-liberty-ss check-liberty-tt check-liberty-ff
check-liberty-ss check-liberty-tt check-liberty-ff: check-liberty-%:
	@mkdir -p $(VIEW_CHECK_DIR) && rm -f $(VIEW_CHECK_DIR)/liberty_$*.txt
	@for side in flat model; do \
	  log=$(VIEW_CHECK_DIR)/liberty_$*_$$side.log; \
	  $(call view_env,$*) CHECK_SIDE=$$side CHECK_RESULT=$(VIEW_CHECK_DIR)/liberty_$*.txt \
	    CHECK_SDC=$(HANDOFF_DIR)/$(DESIGN).func.sdc CHECK_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
	    $(PNR_RUN) scripts/check_liberty.tcl > $$log 2>&1; status=$$?; \
	  if [ $$side = flat ]; then \
	    grep -q "^check_liberty: flat netlist timed" $$log && [ $$status -eq 0 ] \
	      || { grep "^check_liberty" $$log || tail -15 $$log; echo "check_liberty: FAIL at $*, see $$log"; exit 2; }; \
	  else \
	    $(call view_verdict,check_liberty,$$log,status); \
	    exit $$status; \
	  fi; \
	done

.PHONY: check-views-sdc-ss check-views-sdc-tt check-views-sdc-ff
check-views-sdc-ss check-views-sdc-tt check-views-sdc-ff: check-views-sdc-%:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	for mode in func shift; do \
	  result=$(VIEW_CHECK_DIR)/sdc_$${mode}_$*.txt; rm -f $$result; \
	  for side in handoff project; do \
	    log=$(VIEW_CHECK_DIR)/sdc_$${mode}_$*_$$side.log; \
	    if [ $$side = handoff ]; then sdc=$(HANDOFF_DIR)/$(DESIGN).$$mode.sdc; else sdc=constraints/$(DESIGN).$$mode.sdc; fi; \
	    $(call view_env,$*) CHECK_MODE=$$mode CHECK_SIDE=$$side CHECK_SDC=$$sdc CHECK_RESULT=$$result \
	      $(PNR_RUN) scripts/check_views_sdc.tcl > $$log 2>&1; status=$$?; \
	    if [ $$side = handoff ]; then \
	      grep -E "$(VIEW_CHECK_LINES)" $$log; \
	      if [ $$status -ne 0 ] || ! [ -s $$result ]; then \
	        grep -q "^check_views_sdc: FAIL" $$log || { tail -15 $$log; echo "check_views_sdc: FAIL at $$mode $*, see $$log"; }; \
	        failed=1; break; \
	      fi; \
	    else \
	      $(call view_verdict,check_views_sdc,$$log,status); \
	      [ $$status -eq 0 ] || failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# timing exceptions
# Every exception of each mode is listed with the endpoints that it covers, which must be those that
# its comment names. The script reads the timer's own path objects, which the layout tool lacks, so
# it runs in OpenROAD itself, one session for each mode, side by side with a thread each.
EXCEPTION_DIR ?= $(CHECK_DIR)/exceptions
EXCEPTION_SPEF ?= $(wildcard $(basename $(CHECK_DEF)).spef)
EXCEPTION_FUNC_SDC ?= $(FUNC_SDC)
EXCEPTION_SHIFT_SDC ?= $(SHIFT_SDC)
STA_RUN ?= openroad -no_splash -exit
EXCEPTION_LINES := ^(exception_report|[^ ]+\.sdc:[0-9]+ |     *[0-9]+  )

.PHONY: exception-report
exception-report:
	@test -n "$(CHECK_DEF)" && test -f "$(CHECK_DEF)" || { echo "no layout to check: '$(CHECK_DEF)'"; exit 2; }
	@mkdir -p $(EXCEPTION_DIR)
	@rm -f $(EXCEPTION_DIR)/func.* $(EXCEPTION_DIR)/shift.*
	@for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(EXCEPTION_FUNC_SDC); else sdc=$(EXCEPTION_SHIFT_SDC); fi; \
	  ( $(CHECK_ENV) CHECK_THREADS=1 CHECK_SPEF="$(EXCEPTION_SPEF)" \
	    CHECK_LIBS="$(call check_cell_libs,SS) $(MACRO_LIBS)" CHECK_MODE=$$mode CHECK_SDC=$$sdc \
	    CHECK_ENDPOINTS=$(EXCEPTION_DIR)/$$mode.tsv $(STA_RUN) scripts/exceptions_report.tcl \
	    > $(EXCEPTION_DIR)/$$mode.log 2>&1; echo $$? > $(EXCEPTION_DIR)/$$mode.status ) & \
	done; wait
	@status=0; total=0; \
	for mode in func shift; do \
	  log=$(EXCEPTION_DIR)/$$mode.log; \
	  grep -E "$(EXCEPTION_LINES)" $$log; \
	  if ! grep -qE "^exception_report(: (PASS|FAIL) in mode $$mode|  cannot run)" $$log; then \
	    tail -15 $$log; echo "exception_report: FAIL, see $$log"; status=2; \
	  elif [ "$$(cat $(EXCEPTION_DIR)/$$mode.status)" != 0 ]; then status=1; fi; \
	  count=$$(sed -n "s/^exception_report: mode $$mode, \([0-9]*\) endpoints.*/\1/p" $$log); \
	  total=$$((total + $${count:-0})); \
	done; \
	echo "exception_report: $$total endpoints under exceptions in both modes"; \
	if [ $$status -ne 0 ]; then echo "exception_report: FAIL"; exit $$status; fi; \
	echo "exception_report: PASS"

# reset domains
# Sign-off leaves reset-domain crossings unjudged, so this check gives every register of the synthesized
# netlist a reset domain and fails where a reset input or an asynchronously cleared flop reaches another
# domain or a port within the cycle, in the functional mode. The netlist is never a prerequisite: a
# check must not start synthesis.
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR ?= $(CHECK_DIR)/reset_domains
RESET_LOG = $(RESET_DIR)/$(subst /,_,$(basename $(RESET_NETLIST))).log

.PHONY: reset-domains
reset-domains:
	@mkdir -p $(RESET_DIR)
	@CHECK_THREADS=$(CHECK_THREADS) RESET_TOP=$(DESIGN) RESET_NETLIST=$(RESET_NETLIST) \
	  RESET_LIBS="$(call check_cell_libs,SS) $(MACRO_LIBS)" \
	  $(PNR_RUN) scripts/reset_domains.tcl > $(RESET_LOG) 2>&1; status=$$?; \
	grep -E "^reset_domains" $(RESET_LOG); \
	if ! grep -qE "^reset_domains(: (PASS|FAIL)$$|  cannot run)" $(RESET_LOG); then \
	  tail -15 $(RESET_LOG); echo "reset_domains: FAIL, see $(RESET_LOG)"; status=2; \
	elif [ $$status -eq 0 ] && ! grep -q "^reset_domains: PASS$$" $(RESET_LOG); then status=1; fi; \
	exit $$status

# congestion map of the last global route before detailed routing, with its overflowed gcell edges
.PHONY: congestion-map
congestion-map:
	@test -f $(FLOW_DIR)/reports/5_route.guide || { echo "no route guides in $(FLOW_DIR)/reports"; exit 2; }
	@python3 scripts/congestion_map.py def=$(FLOW_DIR)/4_cts.def lefs="$(MACRO_LEFS)" \
	  guides=$(FLOW_DIR)/reports/5_route.guide report=$(FLOW_DIR)/reports/5_route_congestion_final.rpt \
	  out=$(FLOW_DIR)/reports/5_route_congestion.png

# windows that the drc runs of sign-off have checked, from the folders of the runs named in DRC_RUNS
DRC_RUNS ?= build/signoff/$(DESIGN)
.PHONY: drc-windows
drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py $(shell awk '/^DIEAREA/ {printf "%g,%g,%g,%g", $$3/1000, $$4/1000, $$7/1000, $$8/1000}' $(CHECK_DEF)) $(DRC_RUNS)
