# the project's own sign-off checks, included by the top Makefile
# DB is the database under check, LEF its abstract, NETLIST its netlist (written from DB unless given)

CHECKS_GOAL := $(.DEFAULT_GOAL)
CHECKS_OUT ?= build/checks
DB ?= $(or $(FLOW_BUILD),build/flow)/3_place.odb
FLOORPLAN_DB ?= $(or $(FLOW_BUILD),build/flow)/2_1_floorplan.odb
LEF ?=
NETLIST ?= $(CHECKS_OUT)/netlist/souris_mrtt.v
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

OWN_CHECKS = scan-shift slvt-share power-ratios outline m7-bands spare-check

.PHONY: own-checks power-breakdown $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

$(CHECKS_OUT)/netlist/souris_mrtt.v: $(DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\nexit\n' $(DB) $@ | openroad -no_init -no_splash > $(@D)/write.log 2>&1
	test -s $@

# shift through every chain on the netlist
scan-shift: $(NETLIST)
	SCAN_OUT=$(CHECKS_OUT)/scan scripts/scan_shift.sh $(NETLIST)

# one flop of the netlist shifts its functional input instead of its scan input
scan-shift-fault: $(NETLIST)
	mkdir -p $(CHECKS_OUT)/scan-shift-fault
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(NETLIST) > $(CHECKS_OUT)/scan-shift-fault/souris_mrtt.v
	! cmp -s $(NETLIST) $(CHECKS_OUT)/scan-shift-fault/souris_mrtt.v
	! SCAN_OUT=$(CHECKS_OUT)/scan-shift-fault scripts/scan_shift.sh $(CHECKS_OUT)/scan-shift-fault/souris_mrtt.v
	grep -q "wrong" $(CHECKS_OUT)/scan-shift-fault/run.log

slvt-share:
	SLVT_DB=$(DB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

# every cell with an SLVT twin takes it
slvt-share-fault:
	mkdir -p $(CHECKS_OUT)/slvt-share-fault
	FAULT=slvt FAULT_DB=$(DB) FAULT_OUT=$(CHECKS_OUT)/slvt-share-fault/slvt.odb $(CHECK_OPENROAD) scripts/plant_fault.tcl
	! SLVT_DB=$(CHECKS_OUT)/slvt-share-fault/slvt.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	  > $(CHECKS_OUT)/slvt-share-fault/check.log 2>&1
	grep -E "slvt_share|SLVT SHARE" $(CHECKS_OUT)/slvt-share-fault/check.log
	grep -q "^SLVT SHARE FAIL" $(CHECKS_OUT)/slvt-share-fault/check.log

# activity of the workload, one-TRP and idle runs on the netlist, power on the database
power-ratios: $(NETLIST)
	POWER_OUT=$(CHECKS_OUT)/power scripts/power_ratios.sh $(NETLIST) $(DB)

# idle, one-TRP and full-load power by group and unit, from the traces of the power-ratios run
power-breakdown:
	test -f $(CHECKS_OUT)/power/idle.vcd || { echo "power-breakdown: run make power-ratios first"; exit 1; }
	POWER_DB=$(DB) POWER_OUT=$(CHECKS_OUT)/power $(CHECK_OPENROAD) scripts/power_breakdown.tcl \
	  > $(CHECKS_OUT)/power/breakdown.log 2>&1 || { tail -5 $(CHECKS_OUT)/power/breakdown.log; exit 1; }
	grep "^power_breakdown" $(CHECKS_OUT)/power/breakdown.log

# the idle and one-TRP traces are replaced by the full-load trace
power-ratios-fault: $(NETLIST)
	test -f $(CHECKS_OUT)/power/workload.vcd || POWER_OUT=$(CHECKS_OUT)/power scripts/power_ratios.sh $(NETLIST) $(DB) || true
	mkdir -p $(CHECKS_OUT)/power-ratios-fault
	for run in workload one_trp idle; do cp $(CHECKS_OUT)/power/workload.vcd $(CHECKS_OUT)/power-ratios-fault/$$run.vcd; done
	! POWER_DB=$(DB) POWER_OUT=$(CHECKS_OUT)/power-ratios-fault $(CHECK_OPENROAD) scripts/power_ratios.tcl \
	  > $(CHECKS_OUT)/power-ratios-fault/check.log 2>&1
	grep -E "^(power_ratios|POWER RATIOS)" $(CHECKS_OUT)/power-ratios-fault/check.log
	grep -q "^POWER RATIOS FAIL" $(CHECKS_OUT)/power-ratios-fault/check.log

outline:
	OUTLINE_FLOORPLAN=$(FLOORPLAN_DB) OUTLINE_DBS="$(DB)" $(CHECK_OPENROAD) scripts/outline.tcl

# the die grows by a tenth in width around the same core
outline-fault:
	mkdir -p $(CHECKS_OUT)/outline-fault
	FAULT=outline FAULT_DB=$(FLOORPLAN_DB) FAULT_OUT=$(CHECKS_OUT)/outline-fault/2_1_floorplan.odb $(CHECK_OPENROAD) scripts/plant_fault.tcl
	! OUTLINE_FLOORPLAN=$(CHECKS_OUT)/outline-fault/2_1_floorplan.odb $(CHECK_OPENROAD) scripts/outline.tcl \
	  > $(CHECKS_OUT)/outline-fault/check.log 2>&1
	grep -E "^(outline|OUTLINE)" $(CHECKS_OUT)/outline-fault/check.log
	grep -q "^outline: fail die" $(CHECKS_OUT)/outline-fault/check.log

m7-bands:
	M7_DB=$(DB) M7_LEF=$(LEF) $(CHECK_OPENROAD) scripts/m7_bands.tcl

# a signal wire across a band, the stock abstract that keeps the bands as M7 obstructions, and a band one track short
m7-bands-fault:
	mkdir -p $(CHECKS_OUT)/m7-bands-fault
	FAULT=m7_wire FAULT_DB=$(DB) FAULT_OUT=$(CHECKS_OUT)/m7-bands-fault/wire.odb $(CHECK_OPENROAD) scripts/plant_fault.tcl
	FAULT=m7_abstract FAULT_DB=$(DB) FAULT_OUT=$(CHECKS_OUT)/m7-bands-fault/stock.lef $(CHECK_OPENROAD) scripts/plant_fault.tcl
	! M7_DB=$(CHECKS_OUT)/m7-bands-fault/wire.odb M7_LEF=$(CHECKS_OUT)/m7-bands-fault/stock.lef \
	  $(CHECK_OPENROAD) scripts/m7_bands.tcl > $(CHECKS_OUT)/m7-bands-fault/wire.log 2>&1
	grep "fail M7 shapes inside the bands" $(CHECKS_OUT)/m7-bands-fault/wire.log
	! M7_DB=$(DB) M7_LEF=$(CHECKS_OUT)/m7-bands-fault/stock.lef \
	  $(CHECK_OPENROAD) scripts/m7_bands.tcl > $(CHECKS_OUT)/m7-bands-fault/abstract.log 2>&1
	grep "fail .* shapes of the abstract inside the bands" $(CHECKS_OUT)/m7-bands-fault/abstract.log
	FAULT=m7_narrow FAULT_DB=$(DB) FAULT_OUT=$(CHECKS_OUT)/m7-bands-fault/narrow.odb $(CHECK_OPENROAD) scripts/plant_fault.tcl
	! M7_DB=$(CHECKS_OUT)/m7-bands-fault/narrow.odb M7_LEF=$(LEF) \
	  $(CHECK_OPENROAD) scripts/m7_bands.tcl > $(CHECKS_OUT)/m7-bands-fault/narrow.log 2>&1
	grep "fail .* M7 tracks over the die inside the bands" $(CHECKS_OUT)/m7-bands-fault/narrow.log

SPARE_CHECK = openroad -python -no_init -no_splash -threads 4 -exit scripts/spare_check.py

# spare cells: count, functions, ties, open outputs and reach
spare-check:
	$(SPARE_CHECK) check $(DB)

# one group's XOR removed, one spare input left floating, every spare XOR moved to the die's centre, a
# spare flop's QN wired to a functional D pin, and a spare flop clocked behind a gate that stays shut in reset
spare-check-fault:
	mkdir -p $(CHECKS_OUT)/spare-check-fault
	for fault in removed untied moved observed shut; do \
	  $(SPARE_CHECK) plant $$fault $(DB) $(CHECKS_OUT)/spare-check-fault/$$fault.odb || exit 1; \
	  ! $(SPARE_CHECK) check $(CHECKS_OUT)/spare-check-fault/$$fault.odb > $(CHECKS_OUT)/spare-check-fault/$$fault.log 2>&1 || exit 1; \
	  grep -E "^(spare_check: fail|SPARE CHECK)" $(CHECKS_OUT)/spare-check-fault/$$fault.log; done
	grep -q "^spare_check: fail groups: .*lacks xor" $(CHECKS_OUT)/spare-check-fault/removed.log
	grep -q "^spare_check: fail inputs: 1 spare input" $(CHECKS_OUT)/spare-check-fault/untied.log
	grep -q "^spare_check: fail reach: .*xor" $(CHECKS_OUT)/spare-check-fault/moved.log
	grep -q "^spare_check: fail flops: 1 functional pins reached from a spare flop's QN" $(CHECKS_OUT)/spare-check-fault/observed.log
	grep -q "^spare_check: fail flops: 1 spare flops behind a clock gate that stays shut in reset" $(CHECKS_OUT)/spare-check-fault/shut.log

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(CHECKS_GOAL)
