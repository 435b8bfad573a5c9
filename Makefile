# souris_mrtt build and check targets; build/ holds every result

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG = signoff/souris_mrtt.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/picture.mk
include scripts/lint.mk
include scripts/pins.mk
include scripts/bench.mk

.DEFAULT_GOAL := ci

.PHONY: all ci function model-test cases fourstate fourstate-fault signoff

all: ci

# function: lock, design, bench, coverage and mutants under signoff
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# reference model self-checks
model-test:
	python3 -m pytest -q model/test_model.py

# regenerate the test cases from the model (the committed files are its output)
cases:
	python3 tests/cases/generate.py

# four-state run: no control output unknown after reset
fourstate:
	scripts/fourstate.sh

# the four-state run must fail when the timing-event skid buffer loses its reset
fourstate-fault:
	mkdir -p build/fourstate-fault/rtl
	sed 's/^    if (rst) begin$$/    if (1'"'"'b0) begin/' rtl/mrtt_skid.sv > build/fourstate-fault/rtl/mrtt_skid.sv
	! cmp -s rtl/mrtt_skid.sv build/fourstate-fault/rtl/mrtt_skid.sv
	! FOURSTATE_OVERRIDE=build/fourstate-fault/rtl FOURSTATE_OUT=build/fourstate-fault scripts/fourstate.sh

# the whole sign-off: the layout rebuilt to GDS and abstract from the committed files, then the signoff
# command over every check in both modes, the views with their integration check and the project's own
# checks on the final database, side by side
signoff: route gds abstract images picture
	scripts/signoff.sh

# everything CI runs, with a closing count of passed and failed steps
ci:
	scripts/ci.sh
