# Release 1.1 is an ECO on the 1.0 layout. The 1.0 sources and scripts stay as they are, so that the flow
# rebuilds the 1.0 database; the changes of 1.1 to the RTL, the constraints and the tests are patches in
# eco/1.1, applied to a copy of the project in ECO_SRC. The copy is a whole project, so the tests and own
# checks of 1.1 run there with their own build folder.
ECO_RELEASE := 1.1
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_RELEASE)/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json

# Only files whose content changed are written again, so that the copy's own builds are not redone for
# dates alone.
.PHONY: eco-source
eco-source:
	@rm -rf $(ECO_DIR)/stage && mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	@git ls-files -z --cached --others --exclude-standard -- . ':!runs' ':!build' \
	  | xargs -0 -I{} sh -c 'test -e "{}" && printf "%s\0" "{}"' | xargs -0 tar -cf - | tar -xf - -C $(ECO_DIR)/stage
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR)/stage --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude /build $(ECO_DIR)/stage/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/stage
	@python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DESIGN).part \
	  && { cmp -s $(ECO_DESIGN).part $(ECO_DESIGN) && rm $(ECO_DESIGN).part || mv $(ECO_DESIGN).part $(ECO_DESIGN); }
	@echo "eco: $(ECO_RELEASE) sources in $(ECO_SRC), $(words $(ECO_PATCHES)) patches"

# layout of 1.1
# The changed registers are named by the RTL change; the equivalence of the final netlist with the new
# synthesis shows that no other register changed.
ECO_REGISTERS := u_core_reset_host_sync.* u_core_reset_mac_sync.*
ECO_FLOW := $(ECO_DIR)/flow
ECO_SYNTH := $(ECO_SRC)/build/synth/$(DESIGN).v
ECO_FUNC_SDC := $(ECO_SRC)/constraints/$(DESIGN).func.sdc
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/$(DESIGN).shift.sdc
ECO_ENV = $(FLOW_ENV) FLOW_OUT=$(ECO_FLOW) FLOW_FUNC_SDC=$(ECO_FUNC_SDC) FLOW_SHIFT_SDC=$(ECO_SHIFT_SDC) \
  ECO_CONES=$(ECO_FLOW)/cones.tcl
ECO_REPORTS := $(foreach corner,ss tt ff,$(ECO_FLOW)/reports/final_$(corner).slack.rpt)

# stage, script, input, corners
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	@$(ECO_ENV) FLOW_STAGE=$(1) FLOW_INPUT=$(3) FLOW_CORNERS="$(or $(4),ss)" FLOW_ECO= $(PNR_RUN) $(FLOW_MK_DIR)/$(2) \
	  > $(ECO_FLOW)/logs/$(1).log 2>&1 || (tail -30 $(ECO_FLOW)/logs/$(1).log; exit 1)
	@grep -h "^eco:\|^finish:\|^final:\|^change:" $(ECO_FLOW)/logs/$(1).log | grep -v "^eco: \(routed again\|removed\) " || true
endef

# The copy's synthesis is made by the copy's own rules; the layout stages then follow from the files.
.PHONY: eco eco-synth eco-layout
eco: eco-synth
	@$(MAKE) --no-print-directory eco-layout

eco-synth: eco-source
	@$(MAKE) -C $(ECO_SRC) --no-print-directory synth THREADS=$(THREADS)

eco-layout: $(ECO_FLOW)/final.gds $(ECO_REPORTS) $(ECO_FLOW)/reports/final_layout.png

ECO_LIBS = $(LIB_SS) $(MACRO_LIBS)
$(ECO_FLOW)/cones.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH) $(FLOW_MK_DIR)/eco_cones.py
	@mkdir -p $(@D)
	@python3 $(FLOW_MK_DIR)/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH) $@.part "$(ECO_REGISTERS)" $(ECO_LIBS) \
	  > $(@D)/cones.log 2>&1 || { tail -5 $(@D)/cones.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep -v "cone cell" $(@D)/cones.log

ECO_SETUP := $(FLOW_MK_DIR)/setup.tcl $(PNR_HOOKS) $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(addprefix $(FLOW_MK_DIR)/,clocks.tcl routed.tcl)

$(ECO_FLOW)/1_change.odb: $(FLOW_DIR)/final.def $(ECO_FLOW)/cones.tcl $(FLOW_MK_DIR)/eco_change.tcl $(ECO_SETUP)
	$(call eco_stage,1_change,eco_change.tcl,$(FLOW_DIR)/final.odb,ss tt ff)

$(ECO_FLOW)/6_eco.odb: $(ECO_FLOW)/1_change.odb $(FLOW_MK_DIR)/eco.tcl $(ECO_SETUP)
	$(call eco_stage,6_eco,eco.tcl,$<,ss tt ff)

$(ECO_FLOW)/final.def: $(ECO_FLOW)/6_eco.odb $(FLOW_MK_DIR)/finish.tcl $(ECO_SETUP)
	$(call eco_stage,final,finish.tcl,$<,ss tt ff)

$(ECO_FLOW)/reports/final_%.slack.rpt: $(ECO_FLOW)/final.def $(FLOW_MK_DIR)/report.tcl $(ECO_SETUP)
	$(call eco_stage,final_$*,report.tcl,$(ECO_FLOW)/final.odb,$*)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(FLOW_MK_DIR)/gds.py
	$(call gds_merge,$(ECO_FLOW))

$(ECO_FLOW)/reports/final_layout.png: $(ECO_FLOW)/final.def $(FLOW_MK_DIR)/picture.tcl
	$(call layout_picture,$(ECO_FLOW))

# views and checks of 1.1
# They run in the copy, whose constraints, RTL and tests are those of 1.1, on the ECO's layout. The scan
# chains and the placed layout before the tree are the 1.0 flow's, which the ECO leaves as they were.
ECO_SIGNOFF_TIMING ?= $(abspath build/signoff/$(DESIGN)/timing)
ECO_IN_COPY = $(MAKE) -C $(ECO_SRC) --no-print-directory THREADS=$(THREADS) LAYOUT_DIR=$(abspath $(ECO_FLOW)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) CHECK_DEF=$(abspath $(ECO_FLOW)/final.def) VIEW_DEF=$(abspath $(ECO_FLOW)/final.def) \
  CHECK_PLACED_DEF=$(abspath $(FLOW_DIR)/3_place.def) CHECK_CHAINS=$(abspath $(FLOW_DIR)/reports/scan_chains.txt) \
  CHECK_SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING)

.PHONY: eco-views eco-views-commit eco-own-checks eco-check-views eco-edge-tests
eco-views: eco
	@$(ECO_IN_COPY) views

eco-views-commit: eco-views
	@mkdir -p views && cp $(addprefix $(HANDOFF_DIR)/,$(VIEWS_COMMITTED)) views/
	@ls -l $(addprefix views/,$(VIEWS_COMMITTED))

eco-own-checks: eco-source
	@$(ECO_IN_COPY) own-checks

eco-check-views: eco-source
	@$(ECO_IN_COPY) check-views

eco-edge-tests: eco-source
	@$(MAKE) -C $(ECO_SRC) --no-print-directory edge-tests

# the ECO's layout with the changed cells highlighted, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.def $(FLOW_MK_DIR)/eco_picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(ECO_FLOW)/final.def \
	  PICTURE_PREFIX=$(abspath $(ECO_FLOW))/reports/eco PICTURE_MARK="$(ECO_REGISTERS) eco_cell_*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui $(FLOW_MK_DIR)/eco_picture.tcl > $(ECO_FLOW)/logs/picture_eco.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/picture_eco.log; exit 1)
	@grep -h "^picture:" $(ECO_FLOW)/logs/picture_eco.log
