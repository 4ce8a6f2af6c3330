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
-include protocol/protocol.mk

# bench and mutants in sign-off, the crossing unit tests, and the layout through global placement
ci: ci-function edge-tests ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# every check on a routed layout built from this checkout, then the project's own checks on it; a release
# is make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
signoff: finish views
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
