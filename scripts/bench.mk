# the bench on release 1.1's RTL, made from rtl/ by tests/cases/release-1.1-rtl.patch

BENCH_RELEASED_OUT ?= build/bench-released

.PHONY: bench-released bench-released-patch

# the runs of the faults fixed in release 2.0 fail on release 1.1, each on its own check
bench-released:
	scripts/bench_released.sh run $(BENCH_RELEASED_OUT)

# rewrites the reverse patch after a change to rtl/
bench-released-patch:
	scripts/bench_released.sh patch $(BENCH_RELEASED_OUT)
