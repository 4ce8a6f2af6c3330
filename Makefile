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
-include protocol/protocol.mk

# Release 1.1 is the ECO of eco/1.1 on the 1.0 layout (eco/eco.mk). CI runs the bench, coverage and
# mutants in sign-off and the unit tests on the 1.1 sources, and the 1.0 flow through global placement.
ci: ci-function eco-edge-tests ci-layout

ci-function: eco-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# the 1.0 layout, the ECO on it, the views, every check on the ECO's layout and the project's own checks;
# a release is make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
signoff: eco-views
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status
