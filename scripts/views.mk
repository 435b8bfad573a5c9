# hand-off views of the routed block and their integration check, included by the top Makefile after flow/flow.mk

VIEWS_OUT ?= $(PROJECT_DIR)/build/views
INTEGRATION_OUT ?= $(VIEWS_OUT)/integration
INTEGRATION_FAULT_OUT ?= $(INTEGRATION_OUT)/fault
VIEW_THREADS ?= 1
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

VIEW_CORNERS = SS TT FF
VIEW_SOURCES = $(addprefix $(FLOW_BUILD)/6_final.,odb gds lef v spef)
VIEW_FILES = $(addprefix $(VIEWS_OUT)/souris_mrtt,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	_func.sdc _shift.sdc)

corner_libs = $(call platform_list,$(if $(filter SS,$(1)),WC,$(if $(filter FF,$(1)),BC,TC))_NLDM_LIB_FILES)

# a timing model of one corner in its own session, written to the folder VIEWS_OUT
timing_model = cd $(PROJECT_DIR) && FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(VIEW_THREADS) \
	openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit -log $(1) $(FLOW_DIR)/timing_model.tcl > /dev/null

.PHONY: views integration integration-fault

views: $(VIEWS_OUT)/MANIFEST.txt

# The views take the final stage's files as they stand and never rebuild them, since FLOW_BUILD may be a
# copy or a folder that the flow is writing. A stream or abstract older than the database stops them.
$(VIEWS_OUT)/source.digest: FORCE
	@mkdir -p $(VIEWS_OUT)/log
	@for file in $(VIEW_SOURCES); do test -s $$file || { echo "views: $$file is missing"; exit 1; }; done
	@for file in $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.lef; do \
	  test $$file -nt $(FLOW_BUILD)/6_final.odb || { echo "views: $$file is older than 6_final.odb (make gds abstract)"; exit 1; }; done
	@sha256sum $(VIEW_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_OUT)/souris_mrtt.gds: $(VIEWS_OUT)/source.digest $(PROJECT_DIR)/scripts/integration.py
	$(VIEWS_PYTHON) $(PROJECT_DIR)/scripts/integration.py gds $(FLOW_BUILD)/6_final.gds $(VIEWS_OUT)/log/gds.txt
	cp $(FLOW_BUILD)/6_final.gds $@

$(VIEWS_OUT)/souris_mrtt.lef: $(VIEWS_OUT)/source.digest
	cp $(FLOW_BUILD)/6_final.lef $@

$(VIEWS_OUT)/souris_mrtt.v: $(VIEWS_OUT)/source.digest
	cp $(FLOW_BUILD)/6_final.v $@

# the platform's extraction rules hold one corner, so every corner gets the same extraction
$(VIEWS_OUT)/souris_mrtt_%.spef: $(VIEWS_OUT)/source.digest
	cp $(FLOW_BUILD)/6_final.spef $@

$(VIEWS_OUT)/souris_mrtt_%.lib: $(VIEWS_OUT)/source.digest $(FLOW_DIR)/timing_model.tcl $(CORNER_SOURCES)
	@echo "timing model at $*: $(VIEWS_OUT)/log/souris_mrtt_$*.log"
	@export VIEWS_OUT=$(VIEWS_OUT) VIEW_CORNER=$* VIEW_LIB_FILES='$(call corner_libs,$*)' && \
	  $(call timing_model,$(VIEWS_OUT)/log/souris_mrtt_$*.log)
	test -s $@

# each mode's SDC as the flow reads it, after the line that sdc.tcl needs to count the budgets from the
# mean clock arrival of the built tree
$(VIEWS_OUT)/souris_mrtt_func.sdc: $(PROJECT_DIR)/constraints/souris_mrtt_func.sdc $(PROJECT_DIR)/constraints/souris_mrtt_func_scan.sdc
$(VIEWS_OUT)/souris_mrtt_shift.sdc: $(PROJECT_DIR)/constraints/souris_mrtt_shift.sdc
$(VIEWS_OUT)/souris_mrtt_func.sdc $(VIEWS_OUT)/souris_mrtt_shift.sdc:
	mkdir -p $(@D)
	{ echo '# souris_mrtt: $(notdir $^), read on the routed netlist and its SPEF'; \
	  echo 'set ::clock_tree_built 1'; \
	  for file in $^; do echo; echo "# $$(basename $$file)"; cat $$file; done; } > $@

$(VIEWS_OUT)/MANIFEST.txt: $(VIEW_FILES) $(PROJECT_DIR)/scripts/integration.py
	cd $(PROJECT_DIR) && $(VIEWS_PYTHON) scripts/integration.py manifest $(VIEWS_OUT) $(FLOW_BUILD)/6_final.odb
	cat $@

# the views read as a top level reads them, against flat timing of the routed database
INTEGRATION_RUN = env PYTHON=$(VIEWS_PYTHON) INTEGRATION_DB=$(FLOW_BUILD)/6_final.odb \
	INTEGRATION_LIBS_SS='$(call corner_libs,SS)' INTEGRATION_LIBS_FF='$(call corner_libs,FF)' \
	$(PROJECT_DIR)/scripts/integration.sh

integration: $(VIEWS_OUT)/MANIFEST.txt
	@echo "integration: $(VIEWS_OUT) against $(FLOW_BUILD)/6_final.odb"
	@$(INTEGRATION_RUN) $(VIEWS_OUT) $(INTEGRATION_OUT)

# the check on one bad view must fail with the given line; it keeps the flat timing of the last run
define integration_fails
	@! INTEGRATION_REUSE=1 $(INTEGRATION_RUN) $(INTEGRATION_FAULT_OUT)/$(1) $(INTEGRATION_FAULT_OUT)/$(1)/check \
	  > $(INTEGRATION_FAULT_OUT)/$(1).log 2>&1
	grep -m 3 -E "$(2)" $(INTEGRATION_FAULT_OUT)/$(1).log
	grep -q "^INTEGRATION FAIL" $(INTEGRATION_FAULT_OUT)/$(1).log
endef

INTEGRATION_FAULTS = driver pin outline port sdc

integration-fault: $(VIEWS_OUT)/MANIFEST.txt
	@test -s $(INTEGRATION_OUT)/flat_SS.tsv || $(INTEGRATION_RUN) $(VIEWS_OUT) $(INTEGRATION_OUT) || true
	rm -rf $(INTEGRATION_FAULT_OUT)
	for fault in $(INTEGRATION_FAULTS); do \
	  mkdir -p $(INTEGRATION_FAULT_OUT)/$$fault/check && ln -s $(VIEW_FILES) $(INTEGRATION_FAULT_OUT)/$$fault/ && \
	  cp $(INTEGRATION_OUT)/flat_*.tsv $(INTEGRATION_OUT)/sdc_shift.tsv $(INTEGRATION_FAULT_OUT)/$$fault/check/ || exit 1; done

# a timing model written with the SDC's driving cells
	rm $(INTEGRATION_FAULT_OUT)/driver/souris_mrtt_FF.lib
	@export VIEWS_OUT=$(INTEGRATION_FAULT_OUT)/driver VIEW_CORNER=FF VIEW_LIB_FILES='$(call corner_libs,FF)' VIEW_DRIVING_CELL=1 && \
	  $(call timing_model,$(INTEGRATION_FAULT_OUT)/driver/model.log)
	$(call integration_fails,driver,^fail timing FF: clock-to-output)

# one RE stream pin moved to the east edge
	rm $(INTEGRATION_FAULT_OUT)/pin/souris_mrtt.lef
	$(VIEWS_PYTHON) $(PROJECT_DIR)/scripts/integration.py move-pin $(VIEWS_OUT)/souris_mrtt.lef $(INTEGRATION_FAULT_OUT)/pin/souris_mrtt.lef re_tvalid
	$(call integration_fails,pin,^fail pins: re_tvalid lies on east)

# an abstract one M2 pitch wider than the die
	rm $(INTEGRATION_FAULT_OUT)/outline/souris_mrtt.lef
	sed -E 's/^( *SIZE )208\.602 /\1208.638 /' $(VIEWS_OUT)/souris_mrtt.lef > $(INTEGRATION_FAULT_OUT)/outline/souris_mrtt.lef
	$(call integration_fails,outline,^fail outline: LEF)

# a Liberty view with a port renamed
	rm $(INTEGRATION_FAULT_OUT)/port/souris_mrtt_TT.lib
	sed 's/pin("rpt_valid")/pin("rpt_valid_n")/' $(VIEWS_OUT)/souris_mrtt_TT.lib > $(INTEGRATION_FAULT_OUT)/port/souris_mrtt_TT.lib
	$(call integration_fails,port,^fail ports: the Liberty TT)

# a shift-mode SDC that names a port the block lacks
	rm $(INTEGRATION_FAULT_OUT)/sdc/souris_mrtt_shift.sdc $(INTEGRATION_FAULT_OUT)/sdc/check/sdc_shift.tsv
	{ cat $(VIEWS_OUT)/souris_mrtt_shift.sdc; echo 'set_false_path -to [get_ports rpt_valid_n]'; } \
	  > $(INTEGRATION_FAULT_OUT)/sdc/souris_mrtt_shift.sdc
	$(call integration_fails,sdc,^fail sdc: shift)
	@echo "integration-fault: the check failed on each of $(INTEGRATION_FAULTS)"
