# Marostica-FMC: make ci is what CI runs; make signoff rebuilds both grades and runs their sign-off.

DESIGN := marostica_fmc

.PHONY: all ci ci-function ci-grade signoff model
all: ci

include tools/tools.mk
include flow/flow.mk
include scripts/scripts.mk
include tb/bench.mk
include tests/tests.mk
include grade/grade.mk
-include protocol/protocol.mk

# Both grades have the function of release 1.6 and are laid out from synthesis (grade/grade.mk). CI
# runs the bench, coverage and mutants in sign-off and the unit tests on the 900 MHz sources, the lock,
# design and bench checks and the unit tests on the 1.0 GHz grade's, and the 1.0 GHz grade's flow through
# global placement with its equivalence, floorplan and early sign-off checks.
ci: ci-function grade-900mhz-edge-tests ci-grade grade-1ghz-edge-tests grade-1ghz-ci-layout

ci-function: grade-900mhz-source
	signoff run $(GRADE_CONFIG_900mhz) --out $(GRADE_SIGNOFF_OUT_900mhz) --only lock,design,bench,coverage,mutants

ci-grade: grade-1ghz-source
	signoff run $(GRADE_CONFIG_1ghz) --out $(GRADE_SIGNOFF_OUT_1ghz) --only lock,design,bench

# Each grade's synthesis and layout, its views, its own sign-off verdict, the project's own checks and the
# read-back of its views. SIGNOFF_GRADES selects grades; a release is make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES ?= $(GRADES)
signoff:
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-$$grade || status=1; \
	done; \
	exit $$status
