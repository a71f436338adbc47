# Galena-IME

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
MAKEFLAGS += --no-builtin-rules

PYTHON_EXE ?= python3
OPENROAD ?= openroad

# Physical flow

FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/galena_ime/base
FLOW_STAMPS := $(FLOW_WORK)/stamps

# Flow threads
FLOW_THREADS := 8

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin. SDF* is barred in synthesis only, so that repair can size the scan flops after the swap.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF*

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) VERILOG_FILES="$(abspath $(RTL_FILES))"

FLOW_SETTINGS := flow/config.mk flow/synth.mk constraints/flow.sdc constraints/common.sdc
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SETTINGS)
FLOORPLAN_INPUTS := flow/floorplan.mk flow/floorplan.tcl flow/footprint.tcl flow/scan_swap.tcl flow/pdn.tcl flow/reserved_tracks.tcl
GLOBAL_PLACE_INPUTS := flow/place.mk flow/global_place_post.tcl flow/scan_stitch.tcl flow/global_connect.tcl
PLACE_INPUTS := flow/place.mk flow/global_connect.tcl flow/resize_pre.tcl flow/design_rules.tcl
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/cts_gates.tcl flow/cts_post.tcl flow/cts_balance.tcl flow/scan_reorder.tcl flow/design_rules.tcl
ROUTE_INPUTS := flow/route.mk flow/global_connect.tcl flow/global_route_pre.tcl flow/design_rules.tcl
FINISH_INPUTS := flow/finish.mk flow/final_report_pre.tcl

# Rerun a stage only when the content of its inputs changed.
# Its key hashes the key of the stage before, every input file and the command line.
# $(1) stage, $(2) stage before, $(3) input files, $(4) result, $(5) command
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@key=$$( { cat $(FLOW_STAMPS)/$(2).key 2>/dev/null || true; sha256sum $(3); echo '$(subst ','\'',$(5))'; } | sha256sum | cut -c1-16 ); \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(FLOW_STAMPS)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($$key)"; \
	else \
	  echo "$(1): running ($$key)"; \
	  rm -f $(FLOW_STAMPS)/$(1).key $(foreach later,$(STAGES_AFTER_$(1)),$(FLOW_STAMPS)/$(later).key); \
	  start=$$(date +%s); \
	  if ! ( $(5) ); then echo "$(1): FAILED"; exit 1; fi; \
	  echo "$$key" > $(FLOW_STAMPS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

STAGES_AFTER_synth := floorplan global-place place place-repair cts grt route finish route-repair
STAGES_AFTER_floorplan := global-place place place-repair cts grt route finish route-repair
STAGES_AFTER_global-place := place place-repair cts grt route finish route-repair
STAGES_AFTER_place := place-repair cts grt route finish route-repair
STAGES_AFTER_place-repair := cts grt route finish route-repair
STAGES_AFTER_cts := grt route finish route-repair
STAGES_AFTER_grt := route finish route-repair
STAGES_AFTER_route := finish route-repair
STAGES_AFTER_finish := route-repair

.PHONY: synth floorplan global-place place place-repair cts grt route finish route-repair
synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-floorplan)

global-place: floorplan
	$(call run_stage,global-place,floorplan,$(GLOBAL_PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call run_stage,place,global-place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Repair setup and hold on the legal placement at both corners
place-repair: place
	$(call run_stage,place-repair,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_6_place_repair_timing.odb,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-3_6_place_repair_timing)

# Build the tree on the repaired placement
# The tree step reads 3_place.odb, so the repaired database takes its place.
cts: place-repair
	$(call run_stage,cts,place-repair,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb && $(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-4_1_cts do-4_cts)

grt: cts
	$(call run_stage,grt,cts,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-5_1_grt)

route: grt
	$(call run_stage,route,grt,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call run_stage,finish,route,$(FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Repair the last misses on the routed database
# The stage writes 6_1_fill.odb itself, so it starts by filling the routed database again: a rerun then repeats it.
# One round on the extracted wires: hold to 2 ps and design rules, with setup left as routed, then the
# changed nets routed again. The round's constraints leave out the pre-route hold margins and the fanout limit,
# which the sign-off does not judge. Extraction runs in a session of its own, because a detailed route after it
# in the same session reads every untouched net as violating.
# The flow repairs at the slow and fast corners, so a session at the typical corner first lists the clock drivers
# whose pins exceed ROUTE_REPAIR_CLOCK_SLEW there, and the round upsizes them. The specification's limit is 60 ps.
# ROUTE_REPAIR_NETS are routed again as well. Run P's sign-off of the unrepaired database marked one M2 corner
# spacing on u_result/u_queue/net10536, which the router's own check does not see, and run Q's, after that net
# alone was routed again, marked the same shapes. So every signal net with a shape within ROUTE_REPAIR_SPOT_HALO um
# of a spot in ROUTE_REPAIR_SPOTS (LAYER:X:Y, um) is routed again as well, around a routing blockage of
# ROUTE_REPAIR_SPOT_HALF um each side of the spot that is taken away once the route is done.
ROUTE_REPAIR_CLOCK_SLEW := 55
# The specification holds the clk port registers within 30 ps of each other. The tree step balances them on estimated
# wires, and run R's routed wires spread them to 37.4 ps at the slow corner, so a session at the slow corner resizes
# their clock drivers until the spread is within ROUTE_REPAIR_PORT_SKEW, and the round applies that list too.
ROUTE_REPAIR_PORT_SKEW := 26
ROUTE_REPAIR_NETS := u_result/u_queue/net10536
ROUTE_REPAIR_SPOTS := M2:209.187:148.563
ROUTE_REPAIR_SPOT_HALO := 0.1
ROUTE_REPAIR_SPOT_HALF := 0.03
ROUTE_REPAIR_SETTINGS := ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5 \
	ECO_REROUTE_NETS='$(ROUTE_REPAIR_NETS)' ECO_SPOT_NETS=$(FLOW_RESULTS)/5_spot_nets.txt \
	ECO_SPOT_BLOCKAGES='$(foreach spot,$(ROUTE_REPAIR_SPOTS),$(spot):$(ROUTE_REPAIR_SPOT_HALF))'
ROUTE_REPAIR_INPUTS := flow/eco_extract.tcl flow/final_report_pre.tcl flow/eco_clock_slew.tcl flow/eco_port_skew.tcl flow/eco_spots.py flow/eco_repair.tcl \
	constraints/func.sdc constraints/common.sdc
ROUTE_REPAIR_QUERY = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK)/repair_query
ROUTE_REPAIR_COMMAND = $(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-6_1_fill do-6_1_fill.sdc && \
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/5_eco_base.odb && \
	grep -v -e '^set_clock_uncertainty .*get_pins' -e '^set_max_fanout' $(FLOW_RESULTS)/6_1_fill.sdc > $(FLOW_RESULTS)/5_eco_base.sdc && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract && \
	typical_libs="$$($(ROUTE_REPAIR_QUERY) print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
	  $$($(ROUTE_REPAIR_QUERY) print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')" && \
	SLEW_DB=$(FLOW_RESULTS)/5_eco_base.odb SLEW_SDC=constraints/func.sdc SLEW_SPEF=$(FLOW_RESULTS)/5_eco_before.spef \
	  SLEW_LIBS="$$typical_libs" SLEW_LIMIT_PS=$(ROUTE_REPAIR_CLOCK_SLEW) SLEW_OUTPUT=$(FLOW_RESULTS)/5_clock_resize.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit flow/eco_clock_slew.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/galena_ime/base/5_clock_slew.log && \
	slow_libs="$$($(ROUTE_REPAIR_QUERY) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" && \
	rm -f $(FLOW_RESULTS)/5_port_resize.txt && \
	SKEW_DB=$(FLOW_RESULTS)/5_eco_base.odb SKEW_SDC=constraints/func.sdc SKEW_SPEF=$(FLOW_RESULTS)/5_eco_before.spef \
	  SKEW_LIBS="$$slow_libs" SKEW_TARGET_PS=$(ROUTE_REPAIR_PORT_SKEW) SKEW_ROUNDS=8 \
	  SKEW_OUTPUT=$(FLOW_RESULTS)/5_port_resize.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit flow/eco_port_skew.tcl \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/galena_ime/base/5_port_skew.log && test -f $(FLOW_RESULTS)/5_port_resize.txt && \
	cp $(FLOW_RESULTS)/5_eco_base.odb $(FLOW_RESULTS)/5_repair_base.odb && \
	cp $(FLOW_RESULTS)/5_eco_base.sdc $(FLOW_RESULTS)/5_repair_base.sdc && \
	cp $(FLOW_RESULTS)/5_eco_before.spef $(FLOW_RESULTS)/5_repair_before.spef && \
	rm -f $(FLOW_RESULTS)/5_spot_nets.txt && SPOT_DB=$(FLOW_RESULTS)/5_repair_base.odb SPOTS='$(ROUTE_REPAIR_SPOTS)' SPOT_HALO_UM=$(ROUTE_REPAIR_SPOT_HALO) \
	  SPOT_OUTPUT=$(FLOW_RESULTS)/5_spot_nets.txt $(OPENROAD) -python -no_init -no_splash flow/eco_spots.py \
	  2>&1 | tee $(FLOW_WORK)/logs/asap7/galena_ime/base/5_spots.log && test -s $(FLOW_RESULTS)/5_spot_nets.txt && \
	$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" $(ROUTE_REPAIR_SETTINGS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_repair && \
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ORFS) DONT_USE_CELLS="$(PLATFORM_DONT_USE)" do-6_report do-gds

route-repair: finish
	$(call run_stage,route-repair,finish,$(ROUTE_REPAIR_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ROUTE_REPAIR_COMMAND))

# Checks of the placed design

CHECK_WORK := $(FLOW_WORK)/check
PLACED_DB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: check-floorplan check-flow check-floorplan-fault
check-floorplan:
	@mkdir -p $(CHECK_WORK)
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_WORK)/floorplan.log

check-flow:
	@mkdir -p $(CHECK_WORK)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  PLACED_DB=$(CURDIR)/$(PLACED_DB)

# The floorplan check must fail on a copy with ce_tvalid moved to the east edge
check-floorplan-fault:
	@mkdir -p $(CHECK_WORK)
	PLACED_DB=$(PLACED_DB) BAD_DB=$(CHECK_WORK)/misplaced_pin.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/misplace_pin.tcl
	@if PLACED_DB=$(CHECK_WORK)/misplaced_pin.odb FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_WORK)/misplaced_pin.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a database with a misplaced pin"; exit 1; fi
	@grep "^FAIL pins:" $(CHECK_WORK)/misplaced_pin.log
	@grep -q "^FAIL pins: .*ce_tvalid on the east edge" $(CHECK_WORK)/misplaced_pin.log
	@echo "check-floorplan-fault: the check failed on the misplaced pin, as it must"
	PLACED_DB=$(PLACED_DB) BAD_DB=$(CHECK_WORK)/widened_die.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/widen_die.tcl
	@if PLACED_DB=$(CHECK_WORK)/widened_die.odb FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_WORK)/widened_die.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a database with a die off the fixed outline"; exit 1; fi
	@grep -q "^FAIL outline: .*not the fixed 246.24 x 164.16 um" $(CHECK_WORK)/widened_die.log
	@echo "check-floorplan-fault: the check failed on the widened die, as it must"

# Continuous integration

.PHONY: flow-ci
flow-ci: global-place
	$(MAKE) --no-print-directory check-flow PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

include checks.mk
include views.mk clock.mk scan.mk picture.mk power_up.mk

# Verification and sign-off

SIGNOFF_CONFIG := signoff/galena_ime.toml
SIGNOFF_THREADS := 6
SIGNOFF_EARLY_THREADS := 4
GLOBAL_PLACED_DB := $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: model-test cases-check test early logic-early ci placed-netlist

# Netlist of the stitched, placed design for the scan shift simulation
PLACED_NETLIST := $(CHECK_WORK)/placed.v
placed-netlist:
	@mkdir -p $(CHECK_WORK)
	echo 'read_db $(GLOBAL_PLACED_DB); write_verilog $(PLACED_NETLIST)' > $(CHECK_WORK)/placed_netlist.tcl
	$(OPENROAD) -no_init -no_splash -exit $(CHECK_WORK)/placed_netlist.tcl

model-test:
	$(PYTHON_EXE) model/test_model.py

# The committed cases must be exactly what the generator writes
cases-check:
	$(PYTHON_EXE) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

test: model-test cases-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-test -j $(SIGNOFF_THREADS)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_DB) --out build/signoff-early -j $(SIGNOFF_EARLY_THREADS)

# Structure, crossings and equivalence of the stitched netlist after global placement
logic-early:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) -D stage=3_3_place_gp --only structure,crossings,equiv \
	  --out build/signoff-logic -j $(SIGNOFF_EARLY_THREADS)

# Sign-off of the routed block

FINAL_DB := $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff
SIGNOFF_FULL_THREADS := 8
ROUTED_CHECKS := views-check views-check-fault scan-sim reset-sim slvt-share check-routed check-routed-fault clock-report clock-report-fault loop-slack

.PHONY: signoff signoff-run routed-checks check-routed check-routed-fault

# Build the block from the RTL, repair it once routed, write the views, then run the sign-off and the routed-design checks
signoff: route-repair
	$(MAKE) --no-print-directory views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory routed-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every check passed"; else echo "signoff: some checks failed, see above"; fi; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_FULL_THREADS)

# Routed-design checks, failing at the end
routed-checks:
	@failed=""; \
	for check in $(ROUTED_CHECKS); do \
	  echo "routed-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check \
	    SCAN_NETLIST=$(VIEWS_WORK)/galena_ime.v RESET_NETLIST=$(VIEWS_WORK)/galena_ime.v \
	    SLVT_DB=$(FINAL_DB) PLACED_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) LOOP_DB=$(FINAL_DB) \
	    CLOCK_SPEF_SLOW=$(VIEWS_WORK)/galena_ime_slow.spef CLOCK_SPEF_FAST=$(VIEWS_WORK)/galena_ime_fast.spef \
	    LOOP_SPEF_SLOW=$(VIEWS_WORK)/galena_ime_slow.spef LOOP_SPEF_FAST=$(VIEWS_WORK)/galena_ime_fast.spef \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "routed-checks: FAIL:$$failed"; exit 1; fi; \
	echo "routed-checks: PASS"

# The floorplan check on the routed database, with routed wires on M7 read too
check-routed:
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(FINAL_DB)

# The check must fail on a copy with a wire along a reserved M7 track
check-routed-fault:
	@mkdir -p $(CHECK_WORK)
	PLACED_DB=$(FINAL_DB) BAD_DB=$(CHECK_WORK)/misrouted_m7.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/misroute_m7.tcl
	@if PLACED_DB=$(CHECK_WORK)/misrouted_m7.odb FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_WORK)/misrouted_m7.log 2>&1; then \
	  echo "check-routed-fault: the check passed a database with a wire on a reserved M7 track"; exit 1; fi
	@grep "^FAIL m7_tracks:" $(CHECK_WORK)/misrouted_m7.log
	@grep -q "^FAIL m7_tracks: .*misrouted_m7 wire .* overlaps reserved track 2" $(CHECK_WORK)/misrouted_m7.log
	@echo "check-routed-fault: the check failed on the misrouted wire, as it must"

# Run the function checks beside the flow, then hold the placed design to its targets
# The placed-design checks write separate files, so they run in parallel
CI_PLACED_CHECKS := early logic-early scan-sim scan-sim-fault check-routed-fault check-floorplan-fault reset-sim \
	reset-sim-fault slvt-share slvt-share-fault loop-slack loop-slack-fault
CI_JOBS := 6

ci:
	@mkdir -p build
	@echo "ci: function checks start in the background, log in build/ci-test.log"
	@$(MAKE) --no-print-directory test power-up-sim power-up-sim-fault > build/ci-test.log 2>&1 & test_pid=$$!; \
	status=0; \
	$(MAKE) --no-print-directory flow-ci || status=1; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory placed-netlist || status=1; \
	  echo "ci: checks of the placed design, $(CI_JOBS) at a time: $(CI_PLACED_CHECKS)"; \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target \
	    FINAL_DB=$(GLOBAL_PLACED_DB) PLACED_DB=$(GLOBAL_PLACED_DB) SLVT_DB=$(GLOBAL_PLACED_DB) \
	    LOOP_DB=$(GLOBAL_PLACED_DB) SCAN_NETLIST=$(PLACED_NETLIST) $(CI_PLACED_CHECKS) || status=1; \
	fi; \
	if ! wait $$test_pid; then status=1; fi; \
	echo "ci: function checks"; tail -12 build/ci-test.log; \
	if [ $$status -eq 0 ]; then echo "ci: PASS"; else echo "ci: FAIL"; fi; \
	exit $$status
