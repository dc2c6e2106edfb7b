SHELL := /bin/bash
BUILD := build
CONFIG := signoff/tile_binner.toml
THREADS ?= 8

.PHONY: all bench mutants coverage lock check ci signoff

all: bench

-include model/model.mk
-include flow/flow.mk
-include tests/tests.mk

# function checks from the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

check:
	signoff run $(CONFIG) --only lock,design,bench,mutants
