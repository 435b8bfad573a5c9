# physical flow through global placement, included by the top Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= 8
SIGNOFF_EARLY_OUT ?= $(PROJECT_DIR)/build/signoff/souris_mrtt.early

# the platform's list is overwritten on the command line: DFFHQx4 has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/souris_mrtt/base
ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(FLOW_RTL),RTL_FILES='$(FLOW_RTL)') $(ORFS_EXTRA)

# a stage runs from the project root and logs beside its database
OPENROAD_STAGE = cd $(PROJECT_DIR) && FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(or $(STAGE_LOG),$(basename $@).log)

FLOW_SOURCES = $(FLOW_DIR)/common.tcl $(PROJECT_DIR)/constraints/souris_mrtt_func.sdc
SYNTH_SOURCES = $(FLOW_DIR)/config.mk $(PROJECT_DIR)/constraints/souris_mrtt_func.sdc $(or $(FLOW_RTL),$(wildcard $(PROJECT_DIR)/rtl/*.sv))

# A stage reruns when the content of its inputs changes, not their dates: each stage
# depends on a digest file that is rewritten only when the digest differs.
define digest
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-fault early clean-flow FORCE

FORCE:

$(FLOW_BUILD)/synth.digest: $(SYNTH_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/floorplan.digest: $(FLOW_BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(PROJECT_DIR)/constraints/souris_mrtt_pins.csv \
	$(FLOW_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/pdn.digest: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/scan.digest: $(FLOW_BUILD)/2_2_pdn.odb $(FLOW_DIR)/scan.tcl $(FLOW_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/place.digest: $(FLOW_BUILD)/2_3_scan.odb $(FLOW_DIR)/place.tcl $(FLOW_SOURCES) FORCE
	$(digest)

synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.digest
	mkdir -p $(FLOW_BUILD)
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/souris_mrtt/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

clean-flow:
	rm -rf $(FLOW_BUILD)

floorplan: $(FLOW_BUILD)/2_3_scan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(OPENROAD_STAGE) $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/pdn.digest
	$(OPENROAD_STAGE) $(FLOW_DIR)/pdn.tcl

$(FLOW_BUILD)/2_3_scan.odb: $(FLOW_BUILD)/scan.digest
	$(OPENROAD_STAGE) $(FLOW_DIR)/scan.tcl

place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.digest
	$(OPENROAD_STAGE) $(FLOW_DIR)/place.tcl

check-floorplan: $(FLOW_BUILD)/3_place.odb
	cd $(PROJECT_DIR) && CHECK_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the bands one M7 track short of a third of the die's
check-floorplan-fault: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/check-floorplan-fault
	cd $(PROJECT_DIR) && FAULT=m7_narrow FAULT_DB=$< FAULT_OUT=$(FLOW_BUILD)/check-floorplan-fault/3_place.odb \
	  openroad -no_init -no_splash -exit scripts/plant_fault.tcl
	cd $(PROJECT_DIR) && ! CHECK_DB=$(FLOW_BUILD)/check-floorplan-fault/3_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check-floorplan-fault/check.log 2>&1
	grep "^FAIL M7 band tracks" $(FLOW_BUILD)/check-floorplan-fault/check.log

early: $(FLOW_BUILD)/3_place.odb
	cd $(PROJECT_DIR) && signoff run signoff/souris_mrtt.toml --early $< --out $(SIGNOFF_EARLY_OUT)

# back end: spares, scan stitch, clock tree, routing and finishing on two corners, then stream, abstract and pictures
.PHONY: spares stitch cts grt eco eco-last route gds abstract images views

# the platform's slow and fast library lists, with the macros' typical views in both
platform_list = $(shell printf 'include $$(DESIGN_CONFIG)\ninclude $$(PLATFORM_DIR)/config.mk\nlist:\n\t@echo $$($(1)) $$(ADDITIONAL_LIBS)\n' | \
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory -f - FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 list)
CORNER_STAGE = export SLOW_LIB_FILES='$(call platform_list,WC_NLDM_LIB_FILES)' \
	FAST_LIB_FILES='$(call platform_list,BC_NLDM_LIB_FILES)' && $(OPENROAD_STAGE)
CORNER_SOURCES = $(FLOW_SOURCES) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/scan_common.tcl $(PROJECT_DIR)/constraints/souris_mrtt_func_scan.sdc

$(FLOW_BUILD)/spares.digest: $(FLOW_BUILD)/3_place.odb $(FLOW_DIR)/spares.tcl $(FLOW_SOURCES) $(FLOW_DIR)/corners.tcl \
	$(FLOW_DIR)/scan_common.tcl FORCE
	$(digest)

$(FLOW_BUILD)/stitch.digest: $(FLOW_BUILD)/3_4_spares.odb $(FLOW_DIR)/scan_stitch.tcl $(CORNER_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/cts.digest: $(FLOW_BUILD)/3_5_stitch.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl $(CORNER_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/cts_repair.digest: $(FLOW_BUILD)/4_0_tree.odb $(FLOW_DIR)/cts_repair.tcl $(CORNER_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/grt.digest: $(FLOW_BUILD)/4_1_cts.odb $(FLOW_DIR)/global_route.tcl $(CORNER_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/route.digest: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_DIR)/route.tcl $(CORNER_SOURCES) FORCE
	$(digest)

$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/5_2_route.odb $(FLOW_DIR)/eco.tcl $(CORNER_SOURCES) \
	$(FLOW_DIR)/extract.tcl $(addprefix $(PROJECT_DIR)/eco/,route_rounds.sh route_held.py apply_routes.py check_routes.tcl) FORCE
	$(digest)

$(FLOW_BUILD)/eco_last.digest: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_DIR)/eco.tcl $(CORNER_SOURCES) \
	$(FLOW_DIR)/extract.tcl $(addprefix $(PROJECT_DIR)/eco/,route_rounds.sh route_held.py apply_routes.py check_routes.tcl) FORCE
	$(digest)

$(FLOW_BUILD)/final.digest: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_DIR)/finish.tcl $(CORNER_SOURCES) FORCE
	$(digest)

# spare cells for metal-only changes, placed among the globally placed cells
spares: $(FLOW_BUILD)/3_4_spares.odb

$(FLOW_BUILD)/3_4_spares.odb: $(FLOW_BUILD)/spares.digest
	$(OPENROAD_STAGE) $(FLOW_DIR)/spares.tcl

stitch: $(FLOW_BUILD)/3_5_stitch.odb

$(FLOW_BUILD)/3_5_stitch.odb: $(FLOW_BUILD)/stitch.digest
	$(OPENROAD_STAGE) $(FLOW_DIR)/scan_stitch.tcl

cts: $(FLOW_BUILD)/4_1_cts.odb

$(FLOW_BUILD)/4_0_tree.odb: $(FLOW_BUILD)/cts.digest
	$(CORNER_STAGE) $(FLOW_DIR)/cts.tcl

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/cts_repair.digest
	$(CORNER_STAGE) $(FLOW_DIR)/cts_repair.tcl

grt: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.digest
	$(CORNER_STAGE) $(FLOW_DIR)/global_route.tcl

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/route.digest
	$(CORNER_STAGE) $(FLOW_DIR)/route.tcl

# repair on extracted parasitics of the routed database, routing only the nets it touched with every other wire held
eco: $(FLOW_BUILD)/5_3_eco.odb

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.digest
	$(CORNER_STAGE) $(FLOW_DIR)/eco.tcl

# The ECO stage once more, on its own result in a folder of its own. Where the held-wire route of the
# first pass gives up and the router routes every net again, the new wires move hold by a few ps,
# and nothing had timed them.
eco-last: $(FLOW_BUILD)/5_4_eco.odb

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/eco_last.digest
	rm -rf $(FLOW_BUILD)/eco_last
	mkdir -p $(FLOW_BUILD)/eco_last
	cp $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/eco_last/5_2_route.odb
	$(subst FLOW_BUILD=$(FLOW_BUILD) ,FLOW_BUILD=$(FLOW_BUILD)/eco_last ,$(CORNER_STAGE)) $(FLOW_DIR)/eco.tcl
	cp $(FLOW_BUILD)/eco_last/5_3_eco.odb $@

route: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.digest
	$(CORNER_STAGE) $(FLOW_DIR)/finish.tcl

# stream from the build folder with the platform's layer table; the fakeram macros have no layout
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64,$(ASAP7_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# a stream without vias on V1 to V6 fails
count_vias = python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	vias = {str(layout.get_info(index)): sum(1 for _ in layout.top_cell().begin_shapes_rec(index)) \
	for index in layout.layer_indexes() if layout.get_info(index).layer in (21, 25, 35, 45, 55, 65) and layout.get_info(index).datatype == 0}; \
	print("vias by layer:", vias); sys.exit(0 if len(vias) == 6 and all(vias.values()) else 1)'

$(FLOW_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD)

gds: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.lef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=souris_mrtt \
		-rd in_def=6_final.def -rd in_files='$(STREAM_GDS)' -rd seal_file= -rd out_file=6_final.gds \
		-rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > 6_final_gds.log 2>&1 \
		|| { tail -20 6_final_gds.log; exit 1; }
	$(count_vias) $@ >> $(FLOW_BUILD)/6_final_gds.log && tail -1 $(FLOW_BUILD)/6_final_gds.log

abstract: $(FLOW_BUILD)/6_final.lef

# its own log, since 6_final.log is the finishing stage's
$(FLOW_BUILD)/6_final.lef: STAGE_LOG = $(FLOW_BUILD)/6_final_abstract.log
$(FLOW_BUILD)/6_final.lef: $(FLOW_BUILD)/6_final.odb $(FLOW_DIR)/abstract.tcl
	$(OPENROAD_STAGE) $(FLOW_DIR)/abstract.tcl

# hand-off views and their integration check: scripts/views.mk

images: $(FLOW_BUILD)/6_final_routed.png

$(FLOW_BUILD)/6_final_routed.png: $(FLOW_BUILD)/6_final.gds $(FLOW_DIR)/layout_images.py
	python3 $(FLOW_DIR)/layout_images.py $(FLOW_BUILD) $(ASAP7_DIR)/KLayout/asap7.lyp
