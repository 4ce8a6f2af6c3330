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
# folder, copy, patches, design description, release
define eco_copy
	@rm -rf $(1)/stage && mkdir -p $(1)/stage $(2)
	@git ls-files -z --cached --others --exclude-standard -- . ':!runs' ':!build' \
	  | xargs -0 -I{} sh -c 'test -e "{}" && printf "%s\0" "{}"' | xargs -0 tar -cf - | tar -xf - -C $(1)/stage
	@for patch in $(3); do \
	  patch -s -p1 -d $(1)/stage --no-backup-if-mismatch -r - < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude /build $(1)/stage/ $(2)/
	@rm -rf $(1)/stage
	@python3 eco/design_paths.py $(2)/design.json $(2) $(4).part \
	  && { cmp -s $(4).part $(4) && rm $(4).part || mv $(4).part $(4); }
	@echo "eco: $(5) sources in $(2), $(words $(3)) patches"
endef

.PHONY: eco-source
eco-source:
	$(call eco_copy,$(ECO_DIR),$(ECO_SRC),$(ECO_PATCHES),$(ECO_DESIGN),$(ECO_RELEASE))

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

# Release 1.2 is an ECO on the 1.1 layout. Its copy takes the patches of 1.1 and then those of eco/1.2,
# and has a folder, a synthesis, a layout and a sign-off configuration of its own.
ECO12_RELEASE := 1.2
ECO12_DIR := build/eco/1.2
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO12_RELEASE)/*.patch))
ECO12_DESIGN := $(ECO12_DIR)/design.json
ECO12_CONFIG := signoff/$(DESIGN)_1_2.toml

.PHONY: eco-1.2-source eco-1.2-synth
eco-1.2-source:
	$(call eco_copy,$(ECO12_DIR),$(ECO12_SRC),$(ECO12_PATCHES),$(ECO12_DESIGN),$(ECO12_RELEASE))

eco-1.2-synth: eco-1.2-source
	@$(MAKE) -C $(ECO12_SRC) --no-print-directory synth THREADS=$(THREADS)

# layout of 1.2
# The changed registers are those that a register-by-register comparison of the 1.1 and 1.2 netlists
# does not prove equal, with the new ones. The edit is built against the 1.1 layout's netlist and proved
# equal to the 1.2 netlist at every register that it touches.
ECO12_FLOW := $(ECO12_DIR)/flow
ECO12_SYNTH := $(ECO12_SRC)/build/synth/$(DESIGN).v
ECO12_FUNC_SDC := $(ECO12_SRC)/constraints/$(DESIGN).func.sdc
ECO12_SHIFT_SDC := $(ECO12_SRC)/constraints/$(DESIGN).shift.sdc
ECO12_PREFIX := eco12_
ECO12_ENV = $(FLOW_ENV) FLOW_OUT=$(ECO12_FLOW) FLOW_FUNC_SDC=$(ECO12_FUNC_SDC) FLOW_SHIFT_SDC=$(ECO12_SHIFT_SDC) \
  ECO_CONES=$(ECO12_FLOW)/cones.tcl FLOW_ECO_FILL=all FLOW_ECO_PADDING=4 \
  FLOW_ECO_REPAIR=1
ECO12_REPORTS := $(foreach corner,ss tt ff,$(ECO12_FLOW)/reports/final_$(corner).slack.rpt)

# stage, script, input, corners
define eco12_stage
	@mkdir -p $(ECO12_FLOW)/logs
	@$(ECO12_ENV) $(5) FLOW_STAGE=$(1) FLOW_INPUT=$(3) FLOW_CORNERS="$(or $(4),ss)" FLOW_ECO= $(PNR_RUN) $(FLOW_MK_DIR)/$(2) \
	  > $(ECO12_FLOW)/logs/$(1).log 2>&1 || (tail -30 $(ECO12_FLOW)/logs/$(1).log; exit 1)
	@grep -h "^eco:\|^finish:\|^final:\|^change:" $(ECO12_FLOW)/logs/$(1).log \
	  | grep -v "^eco: \(routed again\|removed\|moved or resized\) \|^eco: .* keeps " || true
endef

.PHONY: eco-1.2 eco-1.2-layout
eco-1.2: eco-synth eco-1.2-synth
	@$(MAKE) --no-print-directory eco-1.2-layout

eco-1.2-layout: $(ECO12_FLOW)/final.gds $(ECO12_REPORTS) $(ECO12_FLOW)/reports/final_layout.png

$(ECO12_FLOW)/registers.txt: $(ECO_SYNTH) $(ECO12_SYNTH) $(FLOW_MK_DIR)/eco_compare.py $(FLOW_MK_DIR)/eco_cones.py
	@mkdir -p $(@D)
	@python3 $(FLOW_MK_DIR)/eco_compare.py $(ECO_SYNTH) $(ECO12_SYNTH) $@.part $(@D)/compare $(ECO_LIBS) \
	  > $(@D)/compare.log 2>&1 || { tail -5 $(@D)/compare.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@head -1 $(@D)/compare.log

$(ECO12_FLOW)/cones.tcl: $(ECO_FLOW)/final.v $(ECO12_FLOW)/registers.txt $(ECO12_SYNTH) $(FLOW_MK_DIR)/eco_cones.py $(FLOW_MK_DIR)/eco_compare.py
	@python3 $(FLOW_MK_DIR)/eco_cones.py --start $(ECO_FLOW)/final.v --changed $(ECO12_FLOW)/registers.txt \
	  --prefix $(ECO12_PREFIX) --work $(@D)/cones $(ECO12_SYNTH) $@.part $(ECO_LIBS) \
	  > $(@D)/cones.log 2>&1 || { tail -5 $(@D)/cones.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep -v "cone cell\|equal to the layout" $(@D)/cones.log

ECO12_SETUP := $(FLOW_MK_DIR)/setup.tcl $(PNR_HOOKS) $(ECO12_FUNC_SDC) $(ECO12_SHIFT_SDC) $(addprefix $(FLOW_MK_DIR)/,clocks.tcl routed.tcl)

$(ECO12_FLOW)/1_change.odb: $(ECO_FLOW)/final.def $(ECO12_FLOW)/cones.tcl $(FLOW_MK_DIR)/eco_change.tcl $(ECO12_SETUP)
	$(call eco12_stage,1_change,eco_change.tcl,$(ECO_FLOW)/final.odb,ss tt ff)

# violations that detailed routing of the change left are routed again on their own
$(ECO12_FLOW)/2_reroute.odb: $(ECO12_FLOW)/1_change.odb $(FLOW_MK_DIR)/eco_reroute.tcl $(ECO12_SETUP)
	$(call eco12_stage,2_reroute,eco_reroute.tcl,$<,ss,FLOW_ECO_DRC=$(ECO12_FLOW)/reports/1_change_drc.rpt)

$(ECO12_FLOW)/6_eco.odb: $(ECO12_FLOW)/2_reroute.odb $(FLOW_MK_DIR)/eco.tcl $(ECO12_SETUP)
	$(call eco12_stage,6_eco,eco.tcl,$<,ss tt ff)

# A change of this size leaves a few paths for a second repair round, in a folder of its own, since the
# round always writes 6_eco.
$(ECO12_FLOW)/round2/6_eco.odb: $(ECO12_FLOW)/6_eco.odb $(FLOW_MK_DIR)/eco.tcl $(ECO12_SETUP)
	$(call eco12_stage,6_eco_2,eco.tcl,$<,ss tt ff,FLOW_OUT=$(ECO12_FLOW)/round2)

$(ECO12_FLOW)/final.def: $(ECO12_FLOW)/round2/6_eco.odb $(FLOW_MK_DIR)/finish.tcl $(ECO12_SETUP)
	$(call eco12_stage,final,finish.tcl,$<,ss tt ff)

$(ECO12_FLOW)/reports/final_%.slack.rpt: $(ECO12_FLOW)/final.def $(FLOW_MK_DIR)/report.tcl $(ECO12_SETUP)
	$(call eco12_stage,final_$*,report.tcl,$(ECO12_FLOW)/final.odb,$*)

$(ECO12_FLOW)/final.gds: $(ECO12_FLOW)/final.def $(FLOW_MK_DIR)/gds.py
	$(call gds_merge,$(ECO12_FLOW))

$(ECO12_FLOW)/reports/final_layout.png: $(ECO12_FLOW)/final.def $(FLOW_MK_DIR)/picture.tcl
	$(call layout_picture,$(ECO12_FLOW))

# the 1.1 layout's netlist is written with its final DEF
$(ECO_FLOW)/final.v: $(ECO_FLOW)/final.def ;

# views and checks of 1.2, in its copy, on its layout
ECO12_HANDOFF := $(ECO12_DIR)/handoff
ECO12_SIGNOFF_TIMING ?= $(abspath build/signoff/$(DESIGN)/timing)
ECO12_IN_COPY = $(MAKE) -C $(ECO12_SRC) --no-print-directory THREADS=$(THREADS) LAYOUT_DIR=$(abspath $(ECO12_FLOW)) \
  HANDOFF_DIR=$(abspath $(ECO12_HANDOFF)) CHECK_DEF=$(abspath $(ECO12_FLOW)/final.def) \
  VIEW_DEF=$(abspath $(ECO12_FLOW)/final.def) CHECK_PLACED_DEF=$(abspath $(FLOW_DIR)/3_place.def) \
  CHECK_CHAINS=$(abspath $(FLOW_DIR)/reports/scan_chains.txt) CHECK_SIGNOFF_TIMING=$(ECO12_SIGNOFF_TIMING) \
  CHECK_CLOCK_SINKS="u_*_fifo.wr_reset* u_*_fifo.rd_reset*"

.PHONY: eco-1.2-views eco-1.2-views-commit eco-1.2-own-checks eco-1.2-check-views eco-1.2-edge-tests
eco-1.2-views: eco-1.2
	@$(ECO12_IN_COPY) views

eco-1.2-views-commit: eco-1.2-views
	@mkdir -p views && cp $(addprefix $(ECO12_HANDOFF)/,$(VIEWS_COMMITTED)) views/
	@ls -l $(addprefix views/,$(VIEWS_COMMITTED))

eco-1.2-own-checks: eco-1.2-source
	@$(ECO12_IN_COPY) own-checks

eco-1.2-check-views: eco-1.2-source
	@$(ECO12_IN_COPY) check-views

eco-1.2-edge-tests: eco-1.2-source
	@$(MAKE) -C $(ECO12_SRC) --no-print-directory edge-tests

# the 1.2 layout with its new cells and registers highlighted
.PHONY: eco-1.2-picture
eco-1.2-picture: $(ECO12_FLOW)/final.def $(FLOW_MK_DIR)/eco_picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(ECO12_FLOW)/final.def \
	  PICTURE_PREFIX=$(abspath $(ECO12_FLOW))/reports/eco PICTURE_MARK="$(ECO12_PREFIX)* u_*_fifo.wr_reset* u_*_fifo.rd_reset*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui $(FLOW_MK_DIR)/eco_picture.tcl > $(ECO12_FLOW)/logs/picture_eco.log 2>&1 \
	  || (tail -20 $(ECO12_FLOW)/logs/picture_eco.log; exit 1)
	@grep -h "^picture:" $(ECO12_FLOW)/logs/picture_eco.log | tail -3

# the [frozen] table of the 1.2 configuration, from the start and the final DEF
.PHONY: eco-1.2-frozen
eco-1.2-frozen: $(ECO12_FLOW)/final.def eco/frozen_table.py
	@python3 eco/frozen_table.py signoff/$(DESIGN)_1_2.frozen.toml $(ECO_FLOW)/final.def $(ECO12_FLOW)/final.def \
	  "release 1.2 registers the reset of each FIFO end; the new registers join the clock tree, and the cells of the old input logic that the edit left without loads are removed"

# goals on the frozen figures of the 1.2 configuration, derived from the edit before layout
.PHONY: eco-1.2-goals
eco-1.2-goals: $(ECO12_FLOW)/cones.tcl eco/frozen_bounds.py
	@python3 eco/frozen_bounds.py signoff/$(DESIGN)_1_2.goals.toml $(ECO_FLOW)/final.v $(ECO12_FLOW)/cones.tcl $(ECO_LIBS)
	@grep -h "^#\|^max\|^figure" signoff/$(DESIGN)_1_2.goals.toml | grep -v "^# generated"

# Release 1.3 has the function of 1.2 and replaces its layout: the 1.1 database edited at the points of
# change of eco/1.2. Its copy takes the patches of 1.2 and those of eco/1.3 (comments of the constraints
# and the exception report's named endpoints only); its checks compare against 1.2's synthesized netlist.
ECO13_RELEASE := 1.3
ECO13_DIR := build/eco/1.3
ECO13_SRC := $(ECO13_DIR)/src
ECO13_PATCHES := $(ECO12_PATCHES) $(sort $(wildcard eco/$(ECO13_RELEASE)/*.patch))
ECO13_DESIGN := $(ECO13_DIR)/design.json
ECO13_CONFIG := signoff/$(DESIGN)_1_3.toml

.PHONY: eco-1.3-source
eco-1.3-source:
	$(call eco_copy,$(ECO13_DIR),$(ECO13_SRC),$(ECO13_PATCHES),$(ECO13_DESIGN),$(ECO13_RELEASE))

# layout of 1.3
# The points are searched for on the 1.1 layout's netlist against 1.2's synthesized netlist by make
# eco-1.3-search, which writes the search's list eco/1.3/search.tcl; make eco-1.3-reduce takes out of it what
# later moves of the search made redundant, proves the result again and writes the edit list
# eco/1.3/points.tcl. Both lists are committed. The layout
# stage applies that list; before placement, the list is applied to the 1.1 layout's netlist again and the
# result proved equal to 1.2's netlist at every register input, macro pin and output, and an undecided
# proof stops the stage.
ECO13_FLOW := $(ECO13_DIR)/flow
ECO13_FUNC_SDC := $(ECO13_SRC)/constraints/$(DESIGN).func.sdc
ECO13_SHIFT_SDC := $(ECO13_SRC)/constraints/$(DESIGN).shift.sdc
ECO13_PREFIX := eco13_
ECO13_SETUP := $(FLOW_MK_DIR)/setup.tcl $(PNR_HOOKS) $(ECO13_FUNC_SDC) $(ECO13_SHIFT_SDC) $(addprefix $(FLOW_MK_DIR)/,clocks.tcl routed.tcl)
ECO13_POINTS := eco/1.3/points.tcl
# the search's own list and report, which eco-1.3-reduce reduces to the edit list
ECO13_SEARCH := eco/1.3/search.tcl
ECO13_SEARCH_REPORT := eco/1.3/search.txt
# Patterns that tell the 1.1 layout's netlist from 1.2's, found by SAT in four earlier runs of the search
# (random patterns 8,192 to 32,768, 256 to 1,024 patterns from SAT before the first round, up to 256 at
# each proof; runs/eco_1_3_search.rst), packed by `eco_points.py --pack`. The search starts from them.
ECO13_COUNTEREXAMPLES := eco/1.3/counterexamples.gz
ECO13_ENV = $(FLOW_ENV) FLOW_OUT=$(ECO13_FLOW) FLOW_FUNC_SDC=$(ECO13_FUNC_SDC) FLOW_SHIFT_SDC=$(ECO13_SHIFT_SDC) \
  ECO_CONES=$(abspath $(ECO13_POINTS)) FLOW_ECO_PREFIX=$(ECO13_PREFIX)
ECO13_REPORTS := $(foreach corner,ss tt ff,$(ECO13_FLOW)/reports/final_$(corner).slack.rpt)

# stage, script, input, corners, environment
define eco13_stage
	@mkdir -p $(ECO13_FLOW)/logs $(ECO13_FLOW)/reports
	@$(ECO13_ENV) $(5) FLOW_STAGE=$(1) FLOW_INPUT=$(3) FLOW_CORNERS="$(or $(4),ss)" FLOW_ECO= $(PNR_RUN) $(FLOW_MK_DIR)/$(2) \
	  > $(ECO13_FLOW)/logs/$(1).log 2>&1 || (tail -30 $(ECO13_FLOW)/logs/$(1).log; exit 1)
	@grep -h "^eco:\|^finish:\|^final:\|^points:" $(ECO13_FLOW)/logs/$(1).log \
	  | grep -v "^eco: \(routed again\|placed\|moved or resized\) " || true
endef

.PHONY: eco-1.3 eco-1.3-layout eco-1.3-points eco-1.3-search eco-1.3-reduce
eco-1.3: eco-synth eco-1.2-synth eco-1.3-source
	@$(MAKE) --no-print-directory eco-1.3-layout

eco-1.3-layout: $(ECO13_FLOW)/final.gds $(ECO13_REPORTS) $(ECO13_FLOW)/reports/final_layout.png

eco-1.3-points: $(ECO13_FLOW)/points_proof.txt $(ECO13_FLOW)/reports/points_paths.rpt

# the search for the points, which writes the committed edit list and its search report
eco-1.3-search: $(ECO_FLOW)/final.v $(ECO12_SYNTH) $(ECO13_COUNTEREXAMPLES)
	@rm -rf $(ECO13_FLOW)/search && mkdir -p $(ECO13_FLOW)/search
	@PYTHONHASHSEED=0 python3 $(FLOW_MK_DIR)/eco_points.py --start $(ECO_FLOW)/final.v --prefix $(ECO13_PREFIX) --work $(ECO13_FLOW)/search \
	  --patterns 16384 --seed 0 --cex $(ECO13_COUNTEREXAMPLES) --counterexamples 256 --extend 16 \
	  $(ECO12_SYNTH) $(ECO13_SEARCH).part $(ECO13_SEARCH_REPORT) $(ECO_LIBS) > $(ECO13_FLOW)/search.log 2>&1 \
	  || { tail -25 $(ECO13_FLOW)/search.log; rm -f $(ECO13_SEARCH).part; exit 1; }
	@mv $(ECO13_SEARCH).part $(ECO13_SEARCH)
	@grep -v "still differ" $(ECO13_FLOW)/search.log | tail -3

# the search's list reduced: what later moves made redundant taken out, and the result proved again
eco-1.3-reduce: $(ECO13_SEARCH) $(ECO13_SEARCH_REPORT) $(ECO_FLOW)/final.v $(ECO12_SYNTH) $(ECO13_COUNTEREXAMPLES)
	@rm -rf $(ECO13_FLOW)/reduce && mkdir -p $(ECO13_FLOW)/reduce
	@PYTHONHASHSEED=0 python3 $(FLOW_MK_DIR)/eco_points.py --reduce --start $(ECO_FLOW)/final.v --work $(ECO13_FLOW)/reduce \
	  --cex $(ECO13_COUNTEREXAMPLES) $(ECO12_SYNTH) $(ECO13_SEARCH) $(ECO13_SEARCH_REPORT) \
	  $(ECO13_POINTS).part eco/1.3/points_search.txt $(ECO_LIBS) > $(ECO13_FLOW)/reduce.log 2>&1 \
	  || { tail -25 $(ECO13_FLOW)/reduce.log; rm -f $(ECO13_POINTS).part; exit 1; }
	@mv $(ECO13_POINTS).part $(ECO13_POINTS)
	@tail -4 $(ECO13_FLOW)/reduce.log

# the committed edit list applied to the 1.1 layout's netlist and proved equal to 1.2's netlist
$(ECO13_FLOW)/points_proof.txt: $(ECO13_POINTS) $(ECO_FLOW)/final.v $(ECO12_SYNTH) $(FLOW_MK_DIR)/eco_points.py \
  $(FLOW_MK_DIR)/eco_compare.py $(FLOW_MK_DIR)/eco_cones.py
	@mkdir -p $(@D)
	@python3 $(FLOW_MK_DIR)/eco_points.py --check --start $(ECO_FLOW)/final.v --work $(@D)/proof $(ECO12_SYNTH) \
	  $(ECO13_POINTS) $@.part $(ECO_LIBS) > $(@D)/points_proof.log 2>&1 \
	  || { tail -25 $(@D)/points_proof.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep "^eco_points" $(@D)/points_proof.log

# paths through every point, timed on the 1.1 database before the edit goes in
$(ECO13_FLOW)/reports/points_paths.rpt: $(ECO13_POINTS) $(ECO_FLOW)/final.def $(FLOW_MK_DIR)/eco_point_paths.tcl \
  $(ECO13_SETUP)
	$(call eco13_stage,points_paths,eco_point_paths.tcl,$(ECO_FLOW)/final.odb,ss tt ff,FLOW_SPEF=$(ECO_FLOW)/final.spef FLOW_POINT_REPORT=$(abspath $@).part)
	@mv $@.part $@

$(ECO13_FLOW)/1_change.odb: $(ECO_FLOW)/final.def $(ECO13_FLOW)/points_proof.txt $(ECO13_FLOW)/reports/points_paths.rpt \
  $(FLOW_MK_DIR)/eco_points.tcl $(FLOW_MK_DIR)/eco_points_procs.tcl $(ECO13_SETUP)
	$(call eco13_stage,1_change,eco_points.tcl,$(ECO_FLOW)/final.odb,ss tt ff)

# repair of the paths through the change only: its cells sized and its nets buffered, every start cell
# and net held; setup to 1.1's own worst func SS slack (+66.3 ps), hold to the flow's 8 ps margin
$(ECO13_FLOW)/2_repair.odb: $(ECO13_FLOW)/1_change.odb $(FLOW_MK_DIR)/eco_points_repair.tcl $(FLOW_MK_DIR)/eco_points_procs.tcl \
  $(ECO13_SETUP)
	$(call eco13_stage,2_repair,eco_points_repair.tcl,$<,ss tt ff,FLOW_POINT_SETUP_MARGIN=66)

$(ECO13_FLOW)/final.def: $(ECO13_FLOW)/2_repair.odb $(FLOW_MK_DIR)/finish.tcl $(ECO13_SETUP)
	$(call eco13_stage,final,finish.tcl,$<,ss tt ff)

$(ECO13_FLOW)/reports/final_%.slack.rpt: $(ECO13_FLOW)/final.def $(FLOW_MK_DIR)/report.tcl $(ECO13_SETUP)
	$(call eco13_stage,final_$*,report.tcl,$(ECO13_FLOW)/final.odb,$*)

$(ECO13_FLOW)/final.gds: $(ECO13_FLOW)/final.def $(FLOW_MK_DIR)/gds.py
	$(call gds_merge,$(ECO13_FLOW))

$(ECO13_FLOW)/reports/final_layout.png: $(ECO13_FLOW)/final.def $(FLOW_MK_DIR)/picture.tcl
	$(call layout_picture,$(ECO13_FLOW))

# views and checks of 1.3, in its copy, on its layout
ECO13_HANDOFF := $(ECO13_DIR)/handoff
ECO13_SIGNOFF_TIMING ?= $(abspath build/signoff/$(DESIGN)/timing)
ECO13_IN_COPY = $(MAKE) -C $(ECO13_SRC) --no-print-directory THREADS=$(THREADS) LAYOUT_DIR=$(abspath $(ECO13_FLOW)) \
  HANDOFF_DIR=$(abspath $(ECO13_HANDOFF)) CHECK_DEF=$(abspath $(ECO13_FLOW)/final.def) \
  VIEW_DEF=$(abspath $(ECO13_FLOW)/final.def) CHECK_PLACED_DEF=$(abspath $(FLOW_DIR)/3_place.def) \
  CHECK_CHAINS=$(abspath $(FLOW_DIR)/reports/scan_chains.txt) CHECK_SIGNOFF_TIMING=$(ECO13_SIGNOFF_TIMING) \
  CHECK_CLOCK_SINKS="u_*_fifo.wr_reset* u_*_fifo.rd_reset*" RESET_NETLIST=$(abspath $(ECO12_SYNTH))

.PHONY: eco-1.3-views eco-1.3-views-commit eco-1.3-own-checks eco-1.3-check-views eco-1.3-edge-tests
eco-1.3-views: eco-1.3
	@$(ECO13_IN_COPY) views

eco-1.3-views-commit: eco-1.3-views
	@mkdir -p views && cp $(addprefix $(ECO13_HANDOFF)/,$(VIEWS_COMMITTED)) views/
	@ls -l $(addprefix views/,$(VIEWS_COMMITTED))

eco-1.3-own-checks: eco-1.3-source
	@$(ECO13_IN_COPY) own-checks

eco-1.3-check-views: eco-1.3-source
	@$(ECO13_IN_COPY) check-views

eco-1.3-edge-tests: eco-1.3-source
	@$(MAKE) -C $(ECO13_SRC) --no-print-directory edge-tests

# the 1.3 layout with its new cells and registers highlighted
.PHONY: eco-1.3-picture
eco-1.3-picture: $(ECO13_FLOW)/final.def $(FLOW_MK_DIR)/eco_picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(ECO13_FLOW)/final.def \
	  PICTURE_PREFIX=$(abspath $(ECO13_FLOW))/reports/eco PICTURE_MARK="$(ECO13_PREFIX)* u_*_fifo.wr_reset* u_*_fifo.rd_reset*" \
	  QT_QPA_PLATFORM=offscreen openroad -gui $(FLOW_MK_DIR)/eco_picture.tcl > $(ECO13_FLOW)/logs/picture_eco.log 2>&1 \
	  || (tail -20 $(ECO13_FLOW)/logs/picture_eco.log; exit 1)
	@grep -h "^picture:" $(ECO13_FLOW)/logs/picture_eco.log | tail -3

# the [frozen] table of the 1.3 configuration, from the 1.1 final DEF, the 1.3 final DEF and the reasons
# that the points report gives each new cell
.PHONY: eco-1.3-frozen
eco-1.3-frozen: $(ECO13_FLOW)/final.def eco/frozen_table.py
	@python3 eco/frozen_table.py signoff/$(DESIGN)_1_3.frozen.toml $(ECO_FLOW)/final.def $(ECO13_FLOW)/final.def \
	  "release 1.3 makes the change of 1.2 at its points" eco/1.3/points_search.txt
