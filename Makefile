SHELL := /bin/bash
CONFIG := signoff/tile_binner.toml

.PHONY: all bench mutants coverage latency ci

all: bench

include model/model.mk
include flow/flow.mk

# function checks from the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# entry latency, from the project's own latency bench
latency:
	sh tests/latency/run.sh

# what every landing runs
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) global-place-check
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early
