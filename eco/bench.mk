ECO_THREADS ?= 6

.PHONY: eco-bench eco-directed eco-trace

# the bench with the change order's reads, on the patched copy
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(ECO_THREADS) --out build/signoff/eco-bench

# directed stages of STALL_CYCLES
eco-directed: eco-src
	sh eco/directed/run.sh

# port traces of release 1.2's bench on release 1.2's RTL and on the patched RTL
eco-trace: eco-src
	ECO_THREADS=$(ECO_THREADS) sh eco/trace/run.sh
