# hand-off views of the routed block and their integration check, included by the top Makefile after flow/flow.mk

VIEWS_OUT ?= $(PROJECT_DIR)/build/views
INTEGRATION_OUT ?= $(VIEWS_OUT)/integration
INTEGRATION_FAULT_OUT ?= $(INTEGRATION_OUT)/fault
VIEW_THREADS ?= 1
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the Liberty grid: slews at the clock and data ports in ps, loads at the outputs in fF
VIEW_SLEWS ?= 0 40 120
VIEW_LOADS ?= 1 2 4 8 16 32

# A top level's driver meets a view's clock pin as one lumped capacitance, where the block's clock net
# has its resistance, so the top level sees a slower edge at the pin (Integration notes, Timing views).
VIEW_PORT_ALLOWANCE ?= 7

VIEW_CORNERS = SS TT FF
LIBERTY_VIEWS = func_SS func_TT func_FF shift_SS shift_FF
SDC_VIEWS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SOURCES = $(addprefix $(FLOW_BUILD)/6_final.,odb gds lef spef)
LIBERTY_FILES = $(foreach view,$(LIBERTY_VIEWS),$(VIEWS_OUT)/souris_mrtt_$(view)_late.lib $(VIEWS_OUT)/souris_mrtt_$(view)_early.lib)
VIEW_FILES = $(addprefix $(VIEWS_OUT)/souris_mrtt,.gds .lef .v _nominal.spef $(foreach view,$(SDC_VIEWS),_$(view).sdc)) \
	$(LIBERTY_FILES)

corner_libs = $(call platform_list,$(if $(filter SS,$(1)),WC,$(if $(filter FF,$(1)),BC,TC))_NLDM_LIB_FILES)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# one mode at one corner in a session of its own, writing into VIEWS_OUT or the folder given third
view_session = cd $(PROJECT_DIR) && FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(VIEW_THREADS) VIEWS_OUT=$(or $(3),$(VIEWS_OUT)) \
	VIEW_MODE=$(call view_mode,$(2)) VIEW_CORNER=$(call view_corner,$(2)) \
	VIEW_LIB_FILES='$(call corner_libs,$(call view_corner,$(2)))' VIEW_SLEWS='$(VIEW_SLEWS)' VIEW_LOADS='$(VIEW_LOADS)' $(4) \
	openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit -log $(or $(3),$(VIEWS_OUT))/log/$(1)_$(2).log \
	$(FLOW_DIR)/$(1).tcl > /dev/null

# the late and early Liberty of one mode and corner from its session's model and arcs, in the folder given second
liberty_view = $(VIEWS_PYTHON) $(PROJECT_DIR)/scripts/liberty_view.py $(2)/log/souris_mrtt_$(1)_nominal.lib \
	$(2)/log/souris_mrtt_$(1)_arcs.tsv $(2)/souris_mrtt_$(1) \
	$$(awk '/^ *SIZE/ {print $$2 * $$4}' $(VIEWS_OUT)/souris_mrtt.lef) $(VIEW_PORT_ALLOWANCE)

# A session reruns when the content of its inputs changes, not their dates, so that a copied views
# folder is brought up to date by what changed.
define view_digest
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo '$(VIEW_SLEWS) / $(VIEW_LOADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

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

# the netlist with its supply ports, which the LEF and the Liberty name too
$(VIEWS_OUT)/souris_mrtt.v: $(VIEWS_OUT)/source.digest
	printf 'read_db %s\nwrite_verilog -include_pwr_gnd %s\n' $(FLOW_BUILD)/6_final.odb $@ | \
	  openroad -no_init -no_splash -exit > $(VIEWS_OUT)/log/netlist.log 2>&1
	grep -q '^ *inout VDD;' $@ && grep -q '^ *inout VSS;' $@

# the platform's extraction rules hold one corner, the nominal interconnect, which serves at SS, TT and FF
$(VIEWS_OUT)/souris_mrtt_nominal.spef: $(VIEWS_OUT)/source.digest
	cp $(FLOW_BUILD)/6_final.spef $@

# each mode's SDC at each corner with its budgets as numbers, and every endpoint's slack under the
# project's SDC for the integration check
$(VIEWS_OUT)/log/constraints_%.digest: $(VIEWS_OUT)/source.digest $(FLOW_DIR)/view_constraints.tcl $(FLOW_DIR)/common.tcl \
	$(wildcard $(PROJECT_DIR)/constraints/*.sdc) FORCE
	$(view_digest)

$(VIEWS_OUT)/souris_mrtt_%.sdc: $(VIEWS_OUT)/log/constraints_%.digest
	@echo "view constraints $*: $(VIEWS_OUT)/log/view_constraints_$*.log"
	@$(call view_session,view_constraints,$*)
	test -s $@ && test -s $(VIEWS_OUT)/reference/slack_$*.tsv

# the timer's model and the arcs measured with the SDC's derates, then the late and early Liberty
$(VIEWS_OUT)/log/model_%.digest: $(VIEWS_OUT)/souris_mrtt_%.sdc $(FLOW_DIR)/timing_model.tcl $(FLOW_DIR)/common.tcl FORCE
	$(view_digest)

$(VIEWS_OUT)/log/souris_mrtt_%_arcs.tsv: $(VIEWS_OUT)/log/model_%.digest
	@echo "timing model $*: $(VIEWS_OUT)/log/timing_model_$*.log"
	@$(call view_session,timing_model,$*)
	test -s $@

# the digests and measured arcs stay, so that the next run compares against them
.SECONDARY: $(foreach view,$(SDC_VIEWS),$(VIEWS_OUT)/log/constraints_$(view).digest) \
	$(foreach view,$(LIBERTY_VIEWS),$(VIEWS_OUT)/log/model_$(view).digest $(VIEWS_OUT)/log/souris_mrtt_$(view)_arcs.tsv)

$(VIEWS_OUT)/souris_mrtt_%_late.lib $(VIEWS_OUT)/souris_mrtt_%_early.lib: $(VIEWS_OUT)/log/souris_mrtt_%_arcs.tsv \
	$(PROJECT_DIR)/scripts/liberty_view.py $(VIEWS_OUT)/souris_mrtt.lef
	$(call liberty_view,$*,$(VIEWS_OUT))

# the spare cells' map for metal-only changes
$(VIEWS_OUT)/souris_mrtt_spares.tsv: $(VIEWS_OUT)/source.digest $(PROJECT_DIR)/scripts/spare_map.py
	cd $(PROJECT_DIR) && openroad -python -no_init -no_splash -exit scripts/spare_map.py $(FLOW_BUILD)/6_final.odb $@

$(VIEWS_OUT)/MANIFEST.txt: $(VIEW_FILES) $(VIEWS_OUT)/souris_mrtt_spares.tsv $(PROJECT_DIR)/scripts/integration.py
	cd $(PROJECT_DIR) && $(VIEWS_PYTHON) scripts/integration.py manifest $(VIEWS_OUT) $(FLOW_BUILD)/6_final.odb
	printf '\n%s  %s  %s\n' souris_mrtt_spares.tsv $$(sha256sum < $(VIEWS_OUT)/souris_mrtt_spares.tsv | cut -d' ' -f1) \
	  "spare cells for metal-only changes: instance, function, master, drive, flavour, centre and group" >> $@
	cat $@

# the views read as a top level reads them, against flat timing of the views' netlist and SPEF
INTEGRATION_RUN = env PYTHON=$(VIEWS_PYTHON) INTEGRATION_LIBS_SS='$(call corner_libs,SS)' \
	INTEGRATION_LIBS_TT='$(call corner_libs,TT)' INTEGRATION_LIBS_FF='$(call corner_libs,FF)' \
	INTEGRATION_LIBERTY='$(LIBERTY_VIEWS)' INTEGRATION_SDC='$(SDC_VIEWS)' \
	$(PROJECT_DIR)/scripts/integration.sh

integration: $(VIEWS_OUT)/MANIFEST.txt
	@echo "integration: $(VIEWS_OUT)"
	@$(INTEGRATION_RUN) $(VIEWS_OUT) $(INTEGRATION_OUT)

# the check on one bad view must fail with the given line; it keeps the flat timing of the last run
define integration_fails
	@! INTEGRATION_REUSE=1 $(INTEGRATION_RUN) $(INTEGRATION_FAULT_OUT)/$(1) $(INTEGRATION_FAULT_OUT)/$(1)/check \
	  > $(INTEGRATION_FAULT_OUT)/$(1).log 2>&1
	grep -m 3 -E "$(2)" $(INTEGRATION_FAULT_OUT)/$(1).log
	grep -q "^INTEGRATION FAIL" $(INTEGRATION_FAULT_OUT)/$(1).log
endef

INTEGRATION_FAULTS = driver pin outline port sdc nominal source supply

integration-fault: $(VIEWS_OUT)/MANIFEST.txt
	@test -s $(INTEGRATION_OUT)/flat_func_SS.tsv || $(INTEGRATION_RUN) $(VIEWS_OUT) $(INTEGRATION_OUT) || true
	rm -rf $(INTEGRATION_FAULT_OUT)
	for fault in $(INTEGRATION_FAULTS); do \
	  mkdir -p $(INTEGRATION_FAULT_OUT)/$$fault/check $(INTEGRATION_FAULT_OUT)/$$fault/log && \
	  ln -s $(VIEW_FILES) $(VIEWS_OUT)/reference $(INTEGRATION_FAULT_OUT)/$$fault/ && \
	  cp $(INTEGRATION_OUT)/flat_*.tsv $(INTEGRATION_OUT)/slack_*.tsv $(INTEGRATION_FAULT_OUT)/$$fault/check/ || exit 1; done

# a timing model measured with the SDC's driving cells, at the clock port's slew of 0 alone to save time
	rm $(INTEGRATION_FAULT_OUT)/driver/souris_mrtt_func_FF_*.lib
	@$(call view_session,timing_model,func_FF,$(INTEGRATION_FAULT_OUT)/driver,VIEW_DRIVING_CELL=1 VIEW_SLEWS=0)
	$(call liberty_view,func_FF,$(INTEGRATION_FAULT_OUT)/driver)
	$(call integration_fails,driver,^fail liberty func_FF: clock-to-output)

# one RE stream pin moved to the east edge
	rm $(INTEGRATION_FAULT_OUT)/pin/souris_mrtt.lef
	$(VIEWS_PYTHON) $(PROJECT_DIR)/scripts/integration.py move-pin $(VIEWS_OUT)/souris_mrtt.lef $(INTEGRATION_FAULT_OUT)/pin/souris_mrtt.lef re_tvalid
	$(call integration_fails,pin,^fail pins: re_tvalid lies on east)

# an abstract one M2 pitch wider than the die
	rm $(INTEGRATION_FAULT_OUT)/outline/souris_mrtt.lef
	sed -E 's/^( *SIZE )208\.602 /\1208.638 /' $(VIEWS_OUT)/souris_mrtt.lef > $(INTEGRATION_FAULT_OUT)/outline/souris_mrtt.lef
	$(call integration_fails,outline,^fail outline: LEF)

# a Liberty view with a port renamed
	rm $(INTEGRATION_FAULT_OUT)/port/souris_mrtt_func_TT_late.lib
	sed 's/pin ("rpt_valid")/pin ("rpt_valid_n")/' $(VIEWS_OUT)/souris_mrtt_func_TT_late.lib > $(INTEGRATION_FAULT_OUT)/port/souris_mrtt_func_TT_late.lib
	$(call integration_fails,port,^fail ports: the Liberty func_TT_late)

# a shift-mode SDC that names a port the block lacks
	rm $(INTEGRATION_FAULT_OUT)/sdc/souris_mrtt_shift_SS.sdc
	{ cat $(VIEWS_OUT)/souris_mrtt_shift_SS.sdc; echo 'set_false_path -to [get_ports rpt_valid_n]'; } \
	  > $(INTEGRATION_FAULT_OUT)/sdc/souris_mrtt_shift_SS.sdc
	$(call integration_fails,sdc,^fail sdc shift_SS: .*rpt_valid_n)

# the timer's model of release 1.0, without the block's variation, as both views of one corner
	rm $(INTEGRATION_FAULT_OUT)/nominal/souris_mrtt_func_SS_*.lib
	for side in late early; do \
	  cp $(VIEWS_OUT)/log/souris_mrtt_func_SS_nominal.lib $(INTEGRATION_FAULT_OUT)/nominal/souris_mrtt_func_SS_$$side.lib; done
	$(call integration_fails,nominal,^fail liberty func_SS: .* optimistic)

# a functional SDC that sources the sign-off command's procedures
	rm $(INTEGRATION_FAULT_OUT)/source/souris_mrtt_func_TT.sdc
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_OUT)/souris_mrtt_func_TT.sdc; } > $(INTEGRATION_FAULT_OUT)/source/souris_mrtt_func_TT.sdc
	$(call integration_fails,source,^fail sdc func_TT: sources)

# a Liberty view that gives VDD as a signal input
	rm $(INTEGRATION_FAULT_OUT)/supply/souris_mrtt_func_FF_early.lib
	$(VIEWS_PYTHON) $(PROJECT_DIR)/scripts/integration.py signal-supply $(VIEWS_OUT)/souris_mrtt_func_FF_early.lib \
	  $(INTEGRATION_FAULT_OUT)/supply/souris_mrtt_func_FF_early.lib VDD
	$(call integration_fails,supply,^fail supplies: the Liberty func_FF_early)
	@echo "integration-fault: the check failed on each of $(INTEGRATION_FAULTS)"
