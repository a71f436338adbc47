# Galena-IME version 1.1 by ECO on version 1.0's routed layout

# Base: version 1.0 rebuilt from its release commit by that commit's own flow
BASE_COMMIT := 8001ea9f3492f715bde8bfc5e458450649fae710
BASE_SOURCE := build/base/src
BASE_RESULTS := $(BASE_SOURCE)/build/flow/results/asap7/galena_ime/base
BASE_STAMPS := $(BASE_SOURCE)/build/flow/stamps
BASE_DB := $(BASE_RESULTS)/6_final.odb
BASE_PLACED_DB := $(BASE_RESULTS)/3_3_place_gp.odb

ECO_WORK := build/eco
ECO_INPUTS := eco.mk flow/eco.tcl flow/eco_extract.tcl flow/eco_patch.py flow/eco_spares.tcl flow/eco_apply.tcl \
	scripts/eco_dump.tcl scripts/eco_wires.py flow/cts.mk
ECO_SETTINGS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5

# New clock gates take the size that the clock tree step gives a gate of as many registers
ECO_GATE_SIZES := $(shell sed -n 's/^export CTS_GATE_SIZES *= *//p' flow/cts.mk)
ECO_GATE_MAX_SINKS := $(shell sed -n 's/^export CTS_GATE_MAX_SINKS *= *//p' flow/cts.mk)

STAGES_AFTER_synth += eco-place eco

# Liberty files whose functions the patch's cell models must equal
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*))

.PHONY: base base-place eco-place eco eco-dry eco-models eco-models-fault

# Unpack the base's source once; its content is fixed by the commit
$(BASE_SOURCE)/.base-commit:
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	echo $(BASE_COMMIT) > $@

base: $(BASE_SOURCE)/.base-commit
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) finish

base-place: $(BASE_SOURCE)/.base-commit
	$(MAKE) --no-print-directory -C $(BASE_SOURCE) global-place

# Netlist dumps and the edit list
# $(1) database, $(2) edit folder
eco_patch = mkdir -p $(2) && \
	ECO_DUMP_DB=$(FLOW_RESULTS)/1_synth.odb ECO_DUMP_OUT=$(2)/new.tsv $(OPENROAD) -no_init -no_splash -exit scripts/eco_dump.tcl && \
	ECO_DUMP_DB=$(1) ECO_DUMP_OUT=$(2)/base.tsv $(OPENROAD) -no_init -no_splash -exit scripts/eco_dump.tcl && \
	$(PYTHON_EXE) flow/eco_patch.py $(2)/base.tsv $(2)/new.tsv $(2)/edits.tcl --report $(2)/patch.txt --liberty $(ECO_LIBERTY) \
	  --gate-sizes '$(ECO_GATE_SIZES)' --gate-max-sinks '$(ECO_GATE_MAX_SINKS)'

# Patch the base's stitched netlist after global placement
# CI proves this netlist against the new RTL, and the placed-design checks read it.
ECO_PLACE_COMMAND = $(call eco_patch,$(BASE_PLACED_DB),$(ECO_WORK)/place) && \
	cp $(BASE_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.odb && \
	ECO_APPLY_DB=$(BASE_PLACED_DB) ECO_APPLY_EDITS=$(ECO_WORK)/place/edits.tcl ECO_APPLY_OUT=$(GLOBAL_PLACED_DB) \
	  $(OPENROAD) -no_init -no_splash -exit flow/eco_apply.tcl

eco-place: synth base-place
	$(call run_stage,eco-place,synth,$(ECO_INPUTS) $(BASE_STAMPS)/global-place.key,$(GLOBAL_PLACED_DB),$(ECO_PLACE_COMMAND))

# One post-route round on the routed base: patch, spare cells, repair and incremental routing
ECO_COMMAND = $(call eco_patch,$(BASE_DB),$(ECO_WORK)/route) && \
	cp $(BASE_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.odb && \
	cp $(BASE_DB) $(FLOW_RESULTS)/5_eco_base.odb && \
	grep -v -e '^set_clock_uncertainty .*get_pins' -e '^set_max_fanout' $(BASE_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/5_eco_base.sdc && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract && \
	$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" $(ECO_SETTINGS) \
	  ECO_EDITS=$(CURDIR)/$(ECO_WORK)/route/edits.tcl ECO_SPARES=$(CURDIR)/flow/eco_spares.tcl \
	  SPARE_REPORT=$(CURDIR)/$(ECO_WORK)/route/spares.csv \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco && \
	$(OPENROAD) -python -no_init -no_splash scripts/eco_wires.py $(BASE_DB) $(FLOW_RESULTS)/6_1_fill.odb \
	  --list $(ECO_WORK)/route/rerouted.txt && \
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-6_report do-gds

eco: synth base
	$(call run_stage,eco,synth,$(ECO_INPUTS) $(BASE_STAMPS)/finish.key,$(FLOW_RESULTS)/6_final.gds,$(ECO_COMMAND))

# The same round with an empty edit list and no spare cells, in a folder of its own
ECO_DRY_WORK := build/eco-dry
ECO_DRY_RESULTS := $(ECO_DRY_WORK)/results/asap7/galena_ime/base
ECO_DRY_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_DRY_WORK) NUM_CORES=$(FLOW_THREADS)

eco-dry: base
	@mkdir -p $(ECO_DRY_RESULTS)
	cp $(BASE_DB) $(ECO_DRY_RESULTS)/5_eco_base.odb
	grep -v -e '^set_clock_uncertainty .*get_pins' -e '^set_max_fanout' $(BASE_RESULTS)/6_final.sdc > $(ECO_DRY_RESULTS)/5_eco_base.sdc
	$(ECO_DRY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	$(ECO_DRY_ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" $(ECO_SETTINGS) ECO_EDITS= ECO_SPARES= \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(OPENROAD) -python -no_init -no_splash scripts/eco_wires.py $(BASE_DB) $(ECO_DRY_RESULTS)/6_1_fill.odb \
	  --list $(ECO_DRY_WORK)/rerouted.txt

# The patch's cell models against Liberty, and a fault run on a copy whose AOI21 lost an inversion
ECO_FAULT_WORK := $(ECO_WORK)/fault

eco-models:
	$(PYTHON_EXE) flow/eco_patch.py --models-only --liberty $(ECO_LIBERTY)

eco-models-fault:
	@mkdir -p $(ECO_FAULT_WORK)
	zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz | \
	  awk '/cell \(AOI21xp5_ASAP7_75t_L\)/ { cell = 1 } cell && /function/ { sub(/!A1/, "A1"); cell = 0 } { print }' \
	  > $(ECO_FAULT_WORK)/aoi21_wrong.lib
	@if $(PYTHON_EXE) flow/eco_patch.py --models-only --liberty $(ECO_FAULT_WORK)/aoi21_wrong.lib \
	  > $(ECO_FAULT_WORK)/aoi21_wrong.log 2>&1; then \
	  cat $(ECO_FAULT_WORK)/aoi21_wrong.log; \
	  echo "eco-models-fault: the model check passed a Liberty copy with a wrong AOI21 function"; exit 1; fi
	@grep "^FAIL eco-patch:" $(ECO_FAULT_WORK)/aoi21_wrong.log
	@grep -q "^FAIL eco-patch: cell model of AOI21xp5_ASAP7_75t_L" $(ECO_FAULT_WORK)/aoi21_wrong.log
	@echo "eco-models-fault: the model check failed on the wrong AOI21, as it must"
