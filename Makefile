# Marostica-FMC: make ci is what CI runs; make signoff rebuilds the layout and runs the whole sign-off.

DESIGN := marostica_fmc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci ci-function signoff model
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
# (eco/eco.mk). CI runs the bench, coverage and mutants in sign-off and the unit tests on the 1.3 sources,
# and the 1.0 flow through global placement.
ci: ci-function eco-1.3-edge-tests ci-layout

ci-function: eco-1.3-source
	signoff run $(ECO13_CONFIG) --only lock,design,bench,coverage,mutants

# the 1.0 layout, the 1.1 ECO on it, the 1.2 synthesis, the 1.3 edit on the 1.1 database, the views, every
# check on the 1.3 layout and the project's own checks; a release is make signoff SIGNOFF_FLAGS=--release
# (release 1.2 is rebuilt from its commit, f9ae527)
SIGNOFF_FLAGS ?=
signoff: eco-1.3-views
	@status=0; signoff run $(ECO13_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-1.3-own-checks || status=1; \
	exit $$status
