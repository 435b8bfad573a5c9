# release 1.1 REPORT queue ECO: the patch applied to a copy of rtl/ and tb/ under build/eco, and the
# layout ECO on the released routed database, with its sign-off. `make eco-all` rebuilds every ECO result
# (and the released layout first, if build/flow lacks it).

ECO_OUT = build/eco

.PHONY: eco-copy eco-bench eco-bench-released eco-bench-final eco-bench-final-released eco-function eco-cells

# patched copy of rtl/ and tb/, with a design file naming it for the signoff command
eco-copy:
	rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/tb
	mkdir -p $(ECO_OUT)
	cp -r rtl tb $(ECO_OUT)/
	patch -d $(ECO_OUT) -p1 --no-backup-if-mismatch < eco/report_queue.patch
	sed 's#"rtl/#"$(ECO_OUT)/rtl/#; s#"tb/#"$(ECO_OUT)/tb/#' design.json > $(ECO_OUT)/design.json

# the REPORT queue runs pass on the patched RTL
eco-bench: eco-copy
	eco/bench.sh pass $(ECO_OUT)/rtl $(ECO_OUT)/bench-patched

# the same runs fail on the released RTL, each naming the TRP IDs it lost
eco-bench-released: eco-copy
	eco/bench.sh fail rtl $(ECO_OUT)/bench-released

# the same runs on the routed netlists: they pass on the ECO's and fail on the release's
eco-bench-final: eco-copy
	ECO_JOBS=6 eco/bench.sh pass $(ECO_LAYOUT)/6_final.v $(ECO_OUT)/bench-final

eco-bench-final-released: eco-copy
	ECO_JOBS=6 eco/bench.sh fail $(RELEASE_BUILD)/6_final.v $(ECO_OUT)/bench-final-released

# design and every bench run on the patched copy
eco-function: eco-copy
	signoff run eco/souris_mrtt_eco.toml --only lock,design,bench --out build/signoff/eco

# flops and cells of the changed modules before and after
eco-cells: eco-copy
	eco/cells.sh

# ---- the layout ECO on the released routed database (steps of eco/cone.py, layout_eco.tcl,
# route_held.py and finish_eco.tcl); each stage reruns when the content of its inputs changes

RELEASE_BUILD = $(PROJECT_DIR)/build/flow
ECO_FLOW = $(PROJECT_DIR)/build/eco/flow
ECO_LAYOUT = $(PROJECT_DIR)/build/eco/layout
ECO_SYNTH = $(ECO_FLOW)/1_synth.v
ECO_START = $(RELEASE_BUILD)/6_final.odb
ECO_THREADS ?= 8
ECO_PREFIX = u_cdc/eco_report_queue_
# the changed register, and the register that synthesis names after the output port it now drives
ECO_REGISTERS = 'u_cdc/report_echo[1]'
ECO_SAME = u_result/report_waiting=u_result/report_pending
ECO_STAGE = cd $(PROJECT_DIR) && ECO_OUT=$(ECO_LAYOUT) FLOW_BUILD=$(ECO_LAYOUT) FLOW_THREADS=$(ECO_THREADS)

.PHONY: eco-synth eco-layout eco-held eco-gds eco-abstract eco-signoff eco-checks eco-views eco-integration eco-picture

# the patched RTL through the release's synthesis, in its own folder
eco-synth: eco-copy
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) FLOW_THREADS=4 \
	  FLOW_RTL="$$(ls $(PROJECT_DIR)/$(ECO_OUT)/rtl/*.sv | sort | tr '\n' ' ')"

# The views and the integration check run in a make of their own with FLOW_BUILD set to the ECO's
# folder, where they only read; the flow's rules for that folder would clash with these.
ifneq ($(abspath $(FLOW_BUILD)),$(ECO_LAYOUT))

# written by the released layout's finishing stage
$(RELEASE_BUILD)/6_final.v $(RELEASE_BUILD)/6_final.def: $(RELEASE_BUILD)/6_final.odb

$(ECO_LAYOUT)/plan.digest: $(ECO_SYNTH) $(RELEASE_BUILD)/6_final.v $(PROJECT_DIR)/eco/cone.py FORCE
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo $(ECO_REGISTERS) $(ECO_SAME) $(ECO_PREFIX); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/plan.tsv: $(ECO_LAYOUT)/plan.digest
	python3 eco/cone.py $(ECO_SYNTH) $(RELEASE_BUILD)/6_final.v $@ $(ECO_LAYOUT)/cone.txt $(ECO_PREFIX) \
	  $(ECO_SAME) $(ECO_REGISTERS)

# the ECO starts from the released database itself, as release 1.0.1's manifest gives its digest
$(ECO_LAYOUT)/place.digest: $(ECO_LAYOUT)/plan.tsv $(ECO_START) $(PROJECT_DIR)/eco/layout_eco.tcl $(CORNER_SOURCES) FORCE
	@released=$$(awk '$$1 == "database" && $$2 == "6_final.odb" {print $$3}' runs/release-1.0.1-MANIFEST.txt); \
	  test -n "$$released" && echo "$$released  $(ECO_START)" | sha256sum --quiet -c - \
	  || { echo "eco: $(ECO_START) is not the released database $$released"; exit 1; }
	$(digest)

$(ECO_LAYOUT)/5_4_eco_place.odb: $(ECO_LAYOUT)/place.digest
	$(ECO_STAGE) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_LAYOUT)/plan.tsv openroad -no_init -no_splash \
	  -threads $(ECO_THREADS) -exit -log $(ECO_LAYOUT)/5_4_eco_place.log eco/layout_eco.tcl > /dev/null

$(ECO_LAYOUT)/route.digest: $(ECO_LAYOUT)/5_4_eco_place.odb $(PROJECT_DIR)/eco/route_rounds.sh \
	$(PROJECT_DIR)/eco/route_held.py $(PROJECT_DIR)/eco/apply_routes.py $(PROJECT_DIR)/eco/check_routes.tcl FORCE
	$(digest)

# routed in a scratch session from the DEF, written into the placed database and checked, in rounds
$(ECO_LAYOUT)/5_5_eco_route.odb: $(ECO_LAYOUT)/route.digest
	$(ECO_STAGE) eco/route_rounds.sh

$(ECO_LAYOUT)/final.digest: $(ECO_LAYOUT)/5_5_eco_route.odb $(PROJECT_DIR)/eco/finish_eco.tcl $(CORNER_SOURCES) FORCE
	$(digest)

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/final.digest
	export SLOW_LIB_FILES='$(call platform_list,WC_NLDM_LIB_FILES)' \
	  FAST_LIB_FILES='$(call platform_list,BC_NLDM_LIB_FILES)' && \
	  $(ECO_STAGE) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(ECO_LAYOUT)/6_final.log \
	  eco/finish_eco.tcl > /dev/null || { grep -E "ERROR|eco:" $(ECO_LAYOUT)/6_final.log; exit 1; }
	grep -E "^(timing|eco:)" $(ECO_LAYOUT)/6_final.log

# every net but the changed ones keeps its wires, and every start cell its place
eco-held: $(ECO_LAYOUT)/6_final.odb
	python3 eco/held.py $(RELEASE_BUILD)/6_final.def $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/changed_nets.txt \
	  $(ECO_LAYOUT)/cells.txt | tee $(ECO_LAYOUT)/held.txt

eco-gds: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(STREAM_LEFS) --reference-dir $(ECO_LAYOUT)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/klayout.lyt
	cd $(ECO_LAYOUT) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=souris_mrtt \
		-rd in_def=6_final.def -rd in_files='$(STREAM_GDS)' -rd seal_file= -rd out_file=6_final.gds \
		-rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > 6_final_gds.log 2>&1 \
		|| { tail -20 6_final_gds.log; exit 1; }
	$(count_vias) $@ >> $(ECO_LAYOUT)/6_final_gds.log && tail -1 $(ECO_LAYOUT)/6_final_gds.log

eco-abstract: $(ECO_LAYOUT)/6_final.lef

$(ECO_LAYOUT)/6_final.lef: $(ECO_LAYOUT)/6_final.odb $(FLOW_DIR)/abstract.tcl
	$(ECO_STAGE) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(ECO_LAYOUT)/6_final_abstract.log \
	  $(FLOW_DIR)/abstract.tcl > /dev/null

endif

eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.lef
	$(MAKE) --no-print-directory eco-held

# ---- sign-off of the ECO layout: the signoff command, the project's own checks, views and integration

ECO_SIGNOFF_OUT = build/signoff/souris_mrtt-eco
ECO_CHECKS_OUT = build/eco/checks
ECO_VIEWS_OUT = $(PROJECT_DIR)/build/eco/views
ECO_CHECK_ARGS = DB=$(ECO_LAYOUT)/6_final.odb LEF=$(ECO_LAYOUT)/6_final.lef \
	FLOORPLAN_DB=$(RELEASE_BUILD)/2_1_floorplan.odb CHECKS_OUT=$(ECO_CHECKS_OUT)

# every check of the ECO configuration; SIGNOFF_ARGS=--release for the release run
eco-signoff:
	signoff run eco/souris_mrtt_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# the own checks on the ECO's database and netlist, and the four-state run on the patched RTL
eco-checks:
	@mkdir -p $(ECO_CHECKS_OUT); failed=""; \
	for check in scan-shift slvt-share power-ratios outline m7-bands; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_ARGS) > $(ECO_CHECKS_OUT)/$$check.log 2>&1 \
	    && verdict=PASS || { verdict=FAIL; failed="$$failed $$check"; }; \
	  echo "$$verdict  $$check (log $(ECO_CHECKS_OUT)/$$check.log)"; \
	  grep -E '^(FIGURE|[a-z_]+: (pass|fail)|[A-Z0-9 ]+(PASS|FAIL)$$)' $(ECO_CHECKS_OUT)/$$check.log | sed 's/^/      /'; \
	done; \
	FOURSTATE_OVERRIDE=$(ECO_OUT)/rtl FOURSTATE_OUT=$(ECO_CHECKS_OUT)/fourstate scripts/fourstate.sh \
	  > $(ECO_CHECKS_OUT)/fourstate.log 2>&1 && verdict=PASS || { verdict=FAIL; failed="$$failed fourstate"; }; \
	echo "$$verdict  fourstate on the patched RTL (log $(ECO_CHECKS_OUT)/fourstate.log)"; \
	grep "^FOURSTATE" $(ECO_CHECKS_OUT)/fourstate.log | sed 's/^/      /'; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi; echo "eco checks: all passed"

# the held-layout check fails when one held net's wire moves by one database unit
eco-held-fault:
	mkdir -p build/eco/held-fault
	awk '!done && /^NETS /{nets=1} nets && !done && /\+ ROUTED M2 \( [0-9]+ [0-9]+ \)/ && !/eco_report_queue/ \
	  {match($$0, /\( [0-9]+ /); $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 1) \
	  substr($$0, RSTART + RLENGTH - 1); done=1} {print}' $(ECO_LAYOUT)/6_final.def > build/eco/held-fault/6_final.def
	! cmp -s $(ECO_LAYOUT)/6_final.def build/eco/held-fault/6_final.def
	! python3 eco/held.py $(RELEASE_BUILD)/6_final.def build/eco/held-fault/6_final.def $(ECO_LAYOUT)/changed_nets.txt \
	  $(ECO_LAYOUT)/cells.txt > build/eco/held-fault/held.txt
	cat build/eco/held-fault/held.txt
	grep -q "^held: fail 1 nets off the changed list differ" build/eco/held-fault/held.txt

eco-views:
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_LAYOUT) VIEWS_OUT=$(ECO_VIEWS_OUT)

eco-integration:
	$(MAKE) --no-print-directory integration FLOW_BUILD=$(ECO_LAYOUT) VIEWS_OUT=$(ECO_VIEWS_OUT)

# the ECO's cells and rerouted nets on the layout
eco-picture: $(ECO_LAYOUT)/6_final.odb
	mkdir -p build/eco/pictures
	$(ECO_STAGE) PICTURE_BOXES=$(PROJECT_DIR)/build/eco/pictures/eco.boxes openroad -python -no_init -no_splash \
	  -threads 1 -exit eco/picture_dump.py > build/eco/pictures/dump.log 2>&1 || { tail -5 build/eco/pictures/dump.log; exit 1; }
	grep "^picture_dump" build/eco/pictures/dump.log
	$(PICTURE_PYTHON) eco/picture.py build/eco/pictures/eco.boxes build/eco/pictures/eco.png

.PHONY: eco-all
eco-all: eco-layout
	$(MAKE) --no-print-directory eco-held-fault eco-picture
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-integration eco-checks eco-signoff
