# verilator lint of the RTL and SRAM models, included by the top Makefile

LINT_OUT ?= build/lint
LINT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# a folder given in LINT_OVERRIDE replaces RTL files of the same name
LINT_OVERRIDE ?=
LINT_FILES = $(foreach file,$(LINT_RTL),$(or $(if $(LINT_OVERRIDE),$(wildcard $(LINT_OVERRIDE)/$(notdir $(file)))),$(file)))

.PHONY: lint lint-fault

# the ICG cell has no RTL model, so the kit's cell file is read in library mode and only the
# cells in use are elaborated
lint:
	@test -f "$(LINT_CELLS)" || { echo "lint: fail, no ICG cell model at $(LINT_CELLS) (check FLOW_HOME)"; exit 1; }
	@test -n "$(strip $(LINT_RTL))" || { echo "lint: fail, no RTL files read from design.json"; exit 1; }
	mkdir -p $(LINT_OUT)
	verilator --lint-only -Wall --top-module souris_mrtt scripts/lint.vlt $(LINT_FILES) models/*.sv -v $(LINT_CELLS) \
	  > $(LINT_OUT)/lint.log 2>&1 || { cat $(LINT_OUT)/lint.log; echo "lint: fail, see $(LINT_OUT)/lint.log"; exit 1; }
	@! grep '^%' $(LINT_OUT)/lint.log || { echo "lint: fail, see $(LINT_OUT)/lint.log"; exit 1; }
	@echo "lint: pass, no unwaived warnings"

# a copy of the skid buffer gains a signal that nothing reads
lint-fault:
	mkdir -p build/lint-fault/rtl
	sed '/^endmodule/i\  logic pin_seen;\n  assign pin_seen = pin_valid;\n' rtl/mrtt_skid.sv > build/lint-fault/rtl/mrtt_skid.sv
	! cmp -s rtl/mrtt_skid.sv build/lint-fault/rtl/mrtt_skid.sv
	! $(MAKE) --no-print-directory lint LINT_OVERRIDE=build/lint-fault/rtl LINT_OUT=build/lint-fault
	grep "UNUSEDSIGNAL: build/lint-fault/rtl/mrtt_skid.sv:.*'pin_seen'" build/lint-fault/lint.log
	test $$(grep -c '^%Warning' build/lint-fault/lint.log) -eq $$(grep -c "^%Warning.*'pin_seen'" build/lint-fault/lint.log)
