# The 1.0 GHz speed grade, marostica_fmc_1ghz: the function of release 1.3 (1.2's RTL) with clk_core at
# 1000 ps, laid out anew from synthesis on 1.3's outline and pins. Its sources are a copy of 1.3's (the
# patches of eco/1.1, eco/1.2 and eco/1.3) with the grade's patches in grade/1ghz, which change only what
# follows from the core period: the constraints, the own checks' core clock and crossing bounds, and the
# bench's core clock. The copy is a whole project: its synthesis, layout, views and checks run there, in
# its own build folder, with the grade's settings below.
GRADE := 1ghz
GRADE_DIR := build/grade/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO13_PATCHES) $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_CONFIG := signoff/$(DESIGN)_$(GRADE).toml
GRADE_FLOW := $(GRADE_SRC)/build/flow

# Drop-in: 1.3's die and core (2.16 um margins, die 255.744 x 170.496 um), taken as they are.
GRADE_OUTLINE := 255.744 170.496 2.16 2.16 253.584 166.32
# RVT, LVT and SLVT cells for synthesis and every repair
GRADE_VT := R L SL
# A repair of the tree stage took out the buffers of eight mac_rx_tdata inputs, which then met their flops
# directly, so the grade keeps every input's buffer.
# With LVT clock cells a second placement put clk_core's latest sink at 340 ps at SS after routing, 357 ps
# with the late derate against the limit of 350; SLVT clock cells gave 288 ps on the same placement.
GRADE_SETTINGS = THREADS=$(THREADS) VT_FLAVOURS="$(GRADE_VT)" FLOW_OUTLINE="$(GRADE_OUTLINE)" FLOW_PORT_BUFFERS=keep \
  FLOW_CLOCK_VT=SL
GRADE_IN_COPY = $(MAKE) -C $(GRADE_SRC) --no-print-directory $(GRADE_SETTINGS)

.PHONY: grade-source grade-synth grade-layout grade
grade-source:
	$(call eco_copy,$(GRADE_DIR),$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_DESIGN),$(GRADE) grade)

grade-synth: grade-source
	@$(GRADE_IN_COPY) synth

grade-layout: grade-source
	@$(GRADE_IN_COPY) finish

grade: grade-layout

# views and checks, in the copy, on its layout
# The sign-off run of the grade has a folder of its own, whose timing tables the hold report reads.
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_SIGNOFF_OUT := build/signoff/$(DESIGN)_$(GRADE)
GRADE_CHECKS_IN_COPY = $(GRADE_IN_COPY) LAYOUT_DIR=$(abspath $(GRADE_FLOW)) HANDOFF_DIR=$(abspath $(GRADE_HANDOFF)) \
  CHECK_DEF=$(abspath $(GRADE_FLOW)/final.def) VIEW_DEF=$(abspath $(GRADE_FLOW)/final.def) \
  CHECK_SIGNOFF_TIMING=$(abspath $(GRADE_SIGNOFF_OUT))/timing \
  CHECK_CLOCK_SINKS="u_*_fifo.wr_reset* u_*_fifo.rd_reset*" ABSTRACT_REFERENCE=$(abspath views/$(DESIGN).lef)
GRADE_VIEWS_DIR := views/$(GRADE)

.PHONY: grade-views grade-views-commit grade-own-checks grade-check-views grade-edge-tests grade-signoff
grade-views: grade-layout
	@$(GRADE_CHECKS_IN_COPY) views

grade-views-commit: grade-views
	@mkdir -p $(GRADE_VIEWS_DIR) && cp $(addprefix $(GRADE_HANDOFF)/,$(VIEWS_COMMITTED)) $(GRADE_VIEWS_DIR)/
	@ls -l $(addprefix $(GRADE_VIEWS_DIR)/,$(VIEWS_COMMITTED))

grade-own-checks: grade-source
	@$(GRADE_CHECKS_IN_COPY) own-checks

grade-check-views: grade-source
	@$(GRADE_CHECKS_IN_COPY) check-views

grade-edge-tests: grade-source
	@$(MAKE) -C $(GRADE_SRC) --no-print-directory edge-tests

grade-signoff: grade-views
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
