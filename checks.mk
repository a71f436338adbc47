# Galena-IME reset, threshold and loop checks

CHECKS_WORK := build/checks

.PHONY: reset-sim reset-sim-fault slvt-share slvt-share-fault loop-slack loop-slack-fault

# Four-state reset simulation

RESET_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
RESET_FAULT_WORK := $(CHECKS_WORK)/reset_fault

reset-sim:
	scripts/reset_sim.sh $(RESET_NETLIST) $(CHECKS_WORK)/reset_sim

# The check must fail on a copy whose rec_tvalid register has lost its reset
reset-sim-fault:
	@mkdir -p $(RESET_FAULT_WORK)
	$(PYTHON_EXE) tests/reset/drop_reset.py $(RESET_NETLIST) $(RESET_FAULT_WORK)/netlist_no_reset.v --register output_valid
	@if scripts/reset_sim.sh $(RESET_FAULT_WORK)/netlist_no_reset.v $(RESET_FAULT_WORK) > $(RESET_FAULT_WORK)/reset_sim.out 2>&1; then \
	  cat $(RESET_FAULT_WORK)/reset_sim.out; \
	  echo "reset-sim-fault: the check passed a netlist without the reset of rec_tvalid"; exit 1; fi
	@grep "^FAIL reset-sim:" $(RESET_FAULT_WORK)/reset_sim.out
	@grep -q "^FAIL reset-sim: rec_tvalid unknown" $(RESET_FAULT_WORK)/reset_sim.out
	@echo "reset-sim-fault: the check failed on the missing reset, as it must"

# SLVT share of the placed cells

SLVT_DB ?= $(FLOW_RESULTS)/3_place.odb
SLVT_FAULT_DB := $(CHECKS_WORK)/slvt_fault.odb

slvt-share:
	@mkdir -p $(CHECKS_WORK)
	SLVT_DB=$(SLVT_DB) $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(CHECKS_WORK)/slvt_share.log

# The check must fail on a copy with 40% of its cells swapped to SLVT
slvt-share-fault:
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(SLVT_FAULT_DB)
	SLVT_DB=$(SLVT_DB) SLVT_FAULT_DB=$(SLVT_FAULT_DB) SLVT_FAULT_PCT=40 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl
	@if SLVT_DB=$(SLVT_FAULT_DB) $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl \
	  > $(CHECKS_WORK)/slvt_fault.log 2>&1; then \
	  cat $(CHECKS_WORK)/slvt_fault.log; \
	  echo "slvt-share-fault: the check passed a database with 40% SLVT"; exit 1; fi
	@grep "^FAIL slvt-share:" $(CHECKS_WORK)/slvt_fault.log
	@grep -q "^FAIL slvt-share: .* cells are SLVT" $(CHECKS_WORK)/slvt_fault.log
	@echo "slvt-share-fault: the check failed on the SLVT share, as it must"

# Accumulate loop slack per lane, at the slow and fast corners

LOOP_DB ?= $(FLOW_RESULTS)/3_place.odb
LOOP_REPORT ?= $(CHECKS_WORK)/loop_slack.txt
LOOP_REGISTERS ?= accumulator_(real|imag)
LOOP_LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\).*/\1/p' rtl/galena_ime.sv)

# Without a SPEF for a corner the parasitics are estimated from placement.
# Give each corner's extracted SPEF when you report on a routed database.
LOOP_SPEF_SLOW ?=
LOOP_SPEF_FAST ?=

# Corner libraries from the flow configuration
FLOW_QUERY = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(CHECKS_WORK)/flow_query

loop-slack:
	@mkdir -p $(dir $(LOOP_REPORT))
	@rm -f $(LOOP_REPORT) $(LOOP_REPORT:.txt=)_slow.rows $(LOOP_REPORT:.txt=)_fast.rows
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) list=SLOW_LIB_FILES; spef='$(LOOP_SPEF_SLOW)';; fast) list=FAST_LIB_FILES; spef='$(LOOP_SPEF_FAST)';; esac; \
	  libs=$$($(FLOW_QUERY) print-$$list | sed -n "s/^$$list: //p"); \
	  if [ -z "$$libs" ]; then echo "FAIL loop-slack: the flow gives no $$list"; status=1; continue; fi; \
	  LOOP_DB=$(LOOP_DB) LOOP_CORNER=$$corner LOOP_LIBS="$$libs" LOOP_SPEF="$$spef" \
	  LOOP_LANES='$(LOOP_LANES)' LOOP_REGISTERS='$(LOOP_REGISTERS)' \
	  LOOP_ROWS=$(LOOP_REPORT:.txt=)_$$corner.rows PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/loop_slack.tcl 2>&1 \
	    | tee $(LOOP_REPORT:.txt=)_$$corner.log || status=1; \
	done; \
	{ \
	  echo "Galena-IME accumulate loop slack, mode func"; \
	  echo; \
	  for corner in slow fast; do \
	    head -n 1 $(LOOP_REPORT:.txt=)_$$corner.rows 2>/dev/null | sed 's/^# //' || echo "$$corner corner: no result"; \
	  done; \
	  echo; \
	  echo "Each path starts and ends at the accumulator registers of one lane."; \
	  echo "Paths counts the registers at which such a path ends. Slack is in ps."; \
	  echo; \
	  printf '%-6s %-7s %12s %12s %6s\n' Lane Corner "Setup slack" "Hold slack" Paths; \
	  for corner in slow fast; do \
	    tail -n +2 $(LOOP_REPORT:.txt=)_$$corner.rows 2>/dev/null || true; \
	  done; \
	} > $(LOOP_REPORT); \
	echo "loop-slack: report in $(LOOP_REPORT)"; \
	cat $(LOOP_REPORT); \
	exit $$status

# The check must fail when the register pattern matches no accumulator
loop-slack-fault:
	@mkdir -p $(CHECKS_WORK)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) loop-slack LOOP_REGISTERS='accumulator_q' \
	  LOOP_REPORT=$(CHECKS_WORK)/loop_slack_fault.txt > $(CHECKS_WORK)/loop_slack_fault.log 2>&1; then \
	  cat $(CHECKS_WORK)/loop_slack_fault.log; \
	  echo "loop-slack-fault: the check passed with no accumulator register"; exit 1; fi
	@grep "^FAIL loop-slack:" $(CHECKS_WORK)/loop_slack_fault.log
	@grep -q "^FAIL loop-slack: .* lanes failed at the slow corner" $(CHECKS_WORK)/loop_slack_fault.log
	@echo "loop-slack-fault: the check failed on the missing accumulators, as it must"
