# Marostica-FMC: make ci is what CI runs; make signoff rebuilds the layout and runs the whole sign-off.

DESIGN := marostica_fmc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci ci-function ci-grade signoff model
all: ci

include tools/tools.mk
include flow/flow.mk
include scripts/scripts.mk
include tb/bench.mk
include tests/tests.mk
include eco/eco.mk
include grade/grade.mk
-include protocol/protocol.mk

# Release 1.3 has the function of release 1.2 (the patches of eco/1.1 and eco/1.2, and eco/1.3's comments
# and report entries), laid out as an edit of the 1.1 layout, which is the ECO of eco/1.1 on the 1.0 layout
# (eco/eco.mk). The 1.0 GHz grade has the same function with clk_core at 1000 ps, laid out anew on 1.3's
# outline (grade/grade.mk). CI runs the bench, coverage and mutants in sign-off and the unit tests on the
# 1.3 sources, the grade's lock, design and bench checks and its unit tests, and the 1.0 flow through
# global placement.
ci: ci-function eco-1.3-edge-tests ci-grade grade-edge-tests ci-layout

ci-function: eco-1.3-source
	signoff run $(ECO13_CONFIG) --only lock,design,bench,coverage,mutants

ci-grade: grade-source
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) --only lock,design,bench

# Both grades: 1.3 (the 1.0 layout, the 1.1 ECO on it, the 1.2 synthesis and the 1.3 edit on the 1.1
# database) and the 1.0 GHz grade (its synthesis and layout), each with its views, a sign-off verdict of
# its own, the project's own checks and the read-back of its views. SIGNOFF_GRADES selects one; a
# release is make signoff SIGNOFF_FLAGS=--release (release 1.2 is rebuilt from its commit, f9ae527).
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES ?= 1.3 1ghz
.PHONY: signoff-1.3 signoff-1ghz
signoff:
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-$$grade || status=1; \
	done; \
	exit $$status

signoff-1.3: eco-1.3-views
	@status=0; signoff run $(ECO13_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-1.3-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-1.3-check-views || status=1; \
	exit $$status

signoff-1ghz: grade-views
	@status=0; signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-check-views || status=1; \
	exit $$status
