# Both speed grades are laid out from synthesis, on the die and pins of release 1.3: marostica_fmc at
# 900 MHz (clk_core 1111 ps) and marostica_fmc_1ghz (clk_core 1000 ps). The RTL is the frozen 1.0 RTL with
# the patches of eco/1.1, eco/1.2, eco/1.3, eco/1.5 and eco/1.6. Each grade's sources are a copy
# of the project with those patches and the grade's own in grade/<grade>, which change only what follows
# from the core period or from the grade's own netlist. The copy is a whole project: its synthesis, layout,
# views and checks run there, in its own build folder, with the grade's settings below.
GRADES := 900mhz 1ghz
RELEASE_PATCHES := $(foreach release,1.1 1.2 1.3 1.5 1.6,$(sort $(wildcard eco/$(release)/*.patch)))

# Only files whose content changed are written again, so that the copy's own builds are not redone for
# dates alone.
# folder, copy, patches, design description, name
define copy_sources
	@rm -rf $(1)/stage && mkdir -p $(1)/stage $(2)
	@git ls-files -z --cached --others --exclude-standard -- . ':!runs' ':!build' \
	  | xargs -0 -I{} sh -c 'test -e "{}" && printf "%s\0" "{}"' | xargs -0 tar -cf - | tar -xf - -C $(1)/stage
	@for patch in $(3); do \
	  patch -s -p1 -d $(1)/stage --no-backup-if-mismatch -r - < $$patch \
	    || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude /build $(1)/stage/ $(2)/
	@rm -rf $(1)/stage
	@python3 eco/design_paths.py $(2)/design.json $(2) $(4).part \
	  && { cmp -s $(4).part $(4) && rm $(4).part || mv $(4).part $(4); }
	@echo "grade: $(5) sources in $(2), $(words $(3)) patches"
endef

# Drop-in: 1.3's die and core (2.16 um margins, die 255.744 x 170.496 um), taken as they are. A repair of
# the tree stage once took out the buffers of eight mac_rx_tdata inputs, which then met their flops
# directly, so both grades keep every input's buffer.
GRADE_OUTLINE := 255.744 170.496 2.16 2.16 253.584 166.32
GRADE_COMMON = THREADS=$(THREADS) FLOW_OUTLINE="$(GRADE_OUTLINE)" FLOW_PORT_BUFFERS=keep

# 900 MHz: RVT and LVT, as release 1.0 to 1.3
GRADE_SETTINGS_900mhz = $(GRADE_COMMON)
GRADE_CONFIG_900mhz := signoff/$(DESIGN)_900mhz.toml
GRADE_VIEWS_900mhz := views
GRADE_SIGNOFF_OUT_900mhz := build/signoff/$(DESIGN)

# 1.0 GHz: RVT, LVT and SLVT for synthesis and every repair. With LVT clock cells a placement put
# clk_core's latest sink at 340 ps at SS after routing, 357 ps with the late derate against the limit of
# 350; SLVT clock cells gave 288 ps on the same placement.
GRADE_SETTINGS_1ghz = $(GRADE_COMMON) VT_FLAVOURS="R L SL" FLOW_CLOCK_VT=SL
GRADE_CONFIG_1ghz := signoff/$(DESIGN)_1ghz.toml
GRADE_VIEWS_1ghz := views/1ghz
GRADE_SIGNOFF_OUT_1ghz := build/signoff/$(DESIGN)_1ghz

grade_dir = build/grade/$(1)
grade_src = build/grade/$(1)/src
grade_flow = build/grade/$(1)/src/build/flow
grade_in_copy = $(MAKE) -C $(call grade_src,$(1)) --no-print-directory $(GRADE_SETTINGS_$(1))

# views and own checks run in the copy, on its layout; the hold report reads the timing tables of the
# grade's sign-off run, and the abstract must equal the committed 900 MHz one
grade_checks_in_copy = $(call grade_in_copy,$(1)) LAYOUT_DIR=$(abspath $(call grade_flow,$(1))) \
  HANDOFF_DIR=$(abspath $(call grade_dir,$(1))/handoff) CHECK_DEF=$(abspath $(call grade_flow,$(1))/final.def) \
  VIEW_DEF=$(abspath $(call grade_flow,$(1))/final.def) CHECK_SIGNOFF_TIMING=$(abspath $(GRADE_SIGNOFF_OUT_$(1)))/timing \
  CHECK_CLOCK_SINKS="u_*_fifo.wr_reset* u_*_fifo.rd_reset*" ABSTRACT_REFERENCE=$(abspath views/$(DESIGN).lef)

define grade_rules
.PHONY: grade-$(1)-source grade-$(1)-synth grade-$(1)-layout grade-$(1)-views grade-$(1)-views-commit \
  grade-$(1)-own-checks grade-$(1)-check-views grade-$(1)-edge-tests grade-$(1)-ci-layout grade-$(1)-signoff

grade-$(1)-source:
	$$(call copy_sources,$(call grade_dir,$(1)),$(call grade_src,$(1)),$$(RELEASE_PATCHES) $$(sort $$(wildcard grade/$(1)/*.patch)),$(call grade_dir,$(1))/design.json,$(1))

grade-$(1)-synth: grade-$(1)-source
	@$$(call grade_in_copy,$(1)) synth

grade-$(1)-layout: grade-$(1)-source
	@$$(call grade_in_copy,$(1)) finish

grade-$(1)-views: grade-$(1)-layout
	@$$(call grade_checks_in_copy,$(1)) views

grade-$(1)-views-commit: grade-$(1)-views
	@mkdir -p $$(GRADE_VIEWS_$(1)) && cp $$(addprefix $(call grade_dir,$(1))/handoff/,$$(VIEWS_COMMITTED)) $$(GRADE_VIEWS_$(1))/
	@ls -l $$(addprefix $$(GRADE_VIEWS_$(1))/,$$(VIEWS_COMMITTED))

grade-$(1)-own-checks: grade-$(1)-source
	@$$(call grade_checks_in_copy,$(1)) own-checks

grade-$(1)-check-views: grade-$(1)-source
	@$$(call grade_checks_in_copy,$(1)) check-views

grade-$(1)-edge-tests: grade-$(1)-source
	@$$(MAKE) -C $(call grade_src,$(1)) --no-print-directory edge-tests

# synthesis, placement, the equivalence of the placed netlist, the floorplan check and the early
# sign-off, with the grade's own constraints and configuration
grade-$(1)-ci-layout: grade-$(1)-source
	@$$(call grade_in_copy,$(1)) EARLY_CONFIG=$$(GRADE_CONFIG_$(1)) ci-layout

grade-$(1)-signoff: grade-$(1)-views
	signoff run $$(GRADE_CONFIG_$(1)) --out $$(GRADE_SIGNOFF_OUT_$(1)) $$(SIGNOFF_FLAGS)

# the grade's sign-off verdict, its own checks and the read-back of its views
.PHONY: signoff-$(1)
signoff-$(1): grade-$(1)-views
	@status=0; signoff run $$(GRADE_CONFIG_$(1)) --out $$(GRADE_SIGNOFF_OUT_$(1)) $$(SIGNOFF_FLAGS) || status=1; \
	$$(MAKE) --no-print-directory grade-$(1)-own-checks || status=1; \
	$$(MAKE) --no-print-directory grade-$(1)-check-views || status=1; \
	exit $$$$status
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))
