SHELL := /bin/bash
CONFIG := signoff/muskie_ote.toml
SIGNOFF_THREADS := 8

.PHONY: all ci function mutants coverage model signoff clean

all: ci

include flow/flow.mk
include scripts/signoff.mk
include eco/eco.mk

# landing checks
# The flow and the sign-off checks of the RTL run side by side, the flow first since it takes longest.
ci:
	$(MAKE) -j 2 --output-sync=target ci-checks
	@echo "ci: 4 passed, 0 failed"

.PHONY: ci-checks
ci-checks: ci-flow function mutants coverage

function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function -j $(SIGNOFF_THREADS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_THREADS)

# every stage from a clean checkout to the hand-off views, the whole sign-off run and the
# project's own checks, outside ci
signoff: views
	rc=0; signoff run $(CONFIG) --out build/signoff/muskie_ote -j $(SIGNOFF_THREADS) || rc=1; \
	  $(MAKE) -k own-checks own-checks-test || rc=1; exit $$rc

# protocol models, outside ci
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
