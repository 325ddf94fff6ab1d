SHELL := /bin/bash
CONFIG := signoff/muskie_ote.toml
SIGNOFF_THREADS := 8

.PHONY: all ci function mutants coverage model signoff clean

all: ci

include flow/flow.mk

# landing checks
ci: function ci-flow
	@echo "ci: 2 passed, 0 failed"

function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function -j $(SIGNOFF_THREADS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_THREADS)

# protocol models, outside ci
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
