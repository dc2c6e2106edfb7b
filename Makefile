SHELL := /bin/bash
CONFIG := signoff/tile_binner.toml

.PHONY: all bench mutants coverage latency fourstate scan views signoff ci ci-function ci-flow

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

# no control output unknown after reset, in a four-state simulation
fourstate:
	sh tests/fourstate/run.sh

# hand-off views of the final layout
views: $(FLOW_RESULTS)/6_final.gds
	sh flow/views.sh

# The whole level from this checkout to GDS, the sign-off command with every check in both modes,
# and the project's own checks. Misses listed in signoff/pending leave it open rather than failed.
signoff: $(FLOW_RESULTS)/6_final.gds
	sh scripts/signoff.sh

# what every landing runs: the function checks and the flow through global placement side by side
ci:
	$(MAKE) -j2 ci-function ci-flow
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-flow:
	$(MAKE) global-place-check
