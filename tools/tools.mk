ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH := gatesyn
PNR := laypnr
LEC := eqcheck
SIM := poppy

# synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN = $(SYNTH) $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_REFERENCE = $(SYNTH) ref

# place and route: a flow script runs in one session and exits; the hooks hold the commands that only
# this tool has
PNR_RUN = $(PNR) -exit
PNR_HOOKS := $(abspath $(TOOLS_DIR)/pnr_hooks.tcl)
PNR_LOG_FLAGS =

# equivalence: one job a netlist, written from tools/eqcheck.yaml.in. The checker refuses a path through
# a link and inputs in its own folder, so it runs in the real folder with its inputs one level down. A
# netlist with stitched chains is compared with scan_en held at 0 and scan_out taken off both sides.
LEC_JOB_TEMPLATE := $(TOOLS_DIR)/eqcheck.yaml.in
LEC_BUDGET ?= 1800
LEC_IGNORED := TAPCELL_ASAP7_75t_R

# name, netlist, 1 where the chains are stitched
define lec_check
	@dir=$$(realpath -m build/lec/$(1)) && rm -rf $$dir && mkdir -p $$dir/inputs \
	&& cp -r $(SYNTH_DIR)/stages $$dir/inputs/stages \
	&& if [ "$(3)" = 1 ]; then \
	  $(SYNTH) ref --top $(DESIGN) $(foreach library,$(FLOW_LIBS),--lib $(library)) --remove-port scan_out \
	    -o $$dir/inputs/$(DESIGN).ref.v $(RTL_FILES) > $$dir/reference.log 2>&1 \
	  && python3 $(TOOLS_DIR)/remove_port.py $(2) $$dir/inputs/$(DESIGN).v scan_out; \
	else \
	  cp $(SYNTH_DIR)/reference/$(DESIGN).ref.v $(SYNTH_DIR)/reference/$(DESIGN).ref.v.boxes $$dir/inputs/ \
	  && cp $(2) $$dir/inputs/$(DESIGN).v; \
	fi \
	&& sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(LEC_BUDGET)|" \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach library,$(FLOW_LIBS),'$(library)'))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(LEC_CLOCKS),'$(clock)'))|" \
	  -e "s|@IGNORED@|$(subst $(space),$(comma) ,$(foreach cell,$(LEC_IGNORED),'$(cell)'))|" \
	  $(LEC_JOB_TEMPLATE) > $$dir/job.yaml \
	&& cd $$dir && $(LEC) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" $$dir/run.log | sed 's/.*\] //'; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# four-state simulation: file list, top module, threads
SIM_FOUR_STATE = $(SIM) sim -f $(1) --top $(2) --threads $(3)

endif

