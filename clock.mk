# Galena-IME clock tree report

CLOCK_WORK := build/checks/clock
CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_REPORT ?= $(CLOCK_WORK)/clock_report.txt
CLOCK_THREADS := 4

# Without a SPEF for a corner the parasitics are estimated from placement.
# CLOCK_SPEF serves both corners unless a corner has a separate file.
CLOCK_SPEF ?=
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)

# Corner libraries from the flow configuration
CLOCK_FLOW_QUERY = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(CLOCK_WORK)/flow_query

.PHONY: clock-report clock-report-fault

clock-report:
	@mkdir -p $(dir $(CLOCK_REPORT))
	@rm -f $(CLOCK_REPORT) $(CLOCK_REPORT:.txt=)_slow.* $(CLOCK_REPORT:.txt=)_fast.*
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) list=SLOW_LIB_FILES; spef='$(CLOCK_SPEF_SLOW)';; fast) list=FAST_LIB_FILES; spef='$(CLOCK_SPEF_FAST)';; esac; \
	  libs=$$($(CLOCK_FLOW_QUERY) print-$$list | sed -n "s/^$$list: //p"); \
	  if [ -z "$$libs" ]; then echo "FAIL clock-report: the flow gives no $$list"; status=1; continue; fi; \
	  echo "clock-report: $$corner corner"; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF="$$spef" CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" \
	  CLOCK_ROWS=$(CLOCK_REPORT:.txt=)_$$corner.rows PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -threads $(CLOCK_THREADS) -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 \
	    | tee $(CLOCK_REPORT:.txt=)_$$corner.log || status=1; \
	done; \
	rows="$(CLOCK_REPORT:.txt=)_slow.rows $(CLOCK_REPORT:.txt=)_fast.rows"; \
	{ \
	  echo "Galena-IME clock tree report, mode func"; \
	  echo; \
	  for corner in slow fast; do \
	    head -n 1 $(CLOCK_REPORT:.txt=)_$$corner.rows 2>/dev/null | sed 's/^# //' || echo "$$corner corner: no result"; \
	  done; \
	  echo; \
	  echo "Arrival is the latency of the active clock edge at a clock pin, midway between early and late."; \
	  echo "Port registers capture an input port or launch an output port with no register between. Times are in ps."; \
	  echo; \
	  echo "Insertion delay"; \
	  printf '%-9s %-10s %-6s %6s %8s %8s %8s\n' Clock Sinks Corner Pins Min Mean Max; \
	  sed -n 's/^insertion //p' $$rows 2>/dev/null || true; \
	  echo; \
	  echo "Port-register skew"; \
	  printf '%-10s %-9s %-6s %9s %8s %8s %8s\n' Interface Clock Corner Registers Earliest Latest Spread; \
	  sed -n 's/^port //p' $$rows 2>/dev/null || true; \
	  echo; \
	  echo "Global skew over all registers, and the setup skew of report_clock_skew with uncertainty and derates"; \
	  printf '%-9s %-6s %9s %8s %10s\n' Clock Corner Registers Spread Reported; \
	  sed -n 's/^global //p' $$rows 2>/dev/null || true; \
	  echo; \
	  for corner in slow fast; do \
	    if [ -f $(CLOCK_REPORT:.txt=)_$$corner.rows ]; then \
	      grep -E '^(PASS|FAIL) ' $(CLOCK_REPORT:.txt=)_$$corner.rows \
	        || echo "FAIL clock-report: $$corner corner gave no verdict"; \
	    else \
	      grep -h '^FAIL ' $(CLOCK_REPORT:.txt=)_$$corner.log 2>/dev/null || true; \
	      echo "FAIL clock-report: $$corner corner gave no result"; \
	    fi; \
	  done; \
	} > $(CLOCK_REPORT); \
	if grep -q '^FAIL ' $(CLOCK_REPORT); then status=1; fi; \
	echo "clock-report: report in $(CLOCK_REPORT)"; \
	cat $(CLOCK_REPORT); \
	exit $$status

# The check must fail on a copy with a delay chain in front of one ce_ port register's clock pin
CLOCK_FAULT_WORK := $(CLOCK_WORK)/fault
CLOCK_FAULT_DB := $(CLOCK_FAULT_WORK)/delayed_clock.odb
CLOCK_FAULT_PORT := ce_tdata[0]
CLOCK_FAULT_CELLS := 4

clock-report-fault:
	@mkdir -p $(CLOCK_FAULT_WORK)
	@rm -f $(CLOCK_FAULT_DB) $(CLOCK_FAULT_WORK)/delayed_register.txt
	libs=$$($(CLOCK_FLOW_QUERY) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	CLOCK_DB=$(CLOCK_DB) CLOCK_LIBS="$$libs" CLOCK_FAULT_DB=$(CLOCK_FAULT_DB) \
	CLOCK_FAULT_PORT='$(CLOCK_FAULT_PORT)' CLOCK_FAULT_CELLS=$(CLOCK_FAULT_CELLS) \
	CLOCK_FAULT_NAME=$(CLOCK_FAULT_WORK)/delayed_register.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -threads $(CLOCK_THREADS) -no_init -no_splash -exit tests/clock/delay_clock_pin.tcl
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_DB=$(CLOCK_FAULT_DB) CLOCK_SPEF_SLOW= CLOCK_SPEF_FAST= \
	  CLOCK_REPORT=$(CLOCK_FAULT_WORK)/clock_report.txt > $(CLOCK_FAULT_WORK)/clock_report.log 2>&1; then \
	  cat $(CLOCK_FAULT_WORK)/clock_report.log; \
	  echo "clock-report-fault: the check passed a database with a delayed ce_ port register"; exit 1; fi
	@grep "^FAIL clock-report:" $(CLOCK_FAULT_WORK)/clock_report.txt
	@register=$$(cat $(CLOCK_FAULT_WORK)/delayed_register.txt); \
	for corner in slow fast; do \
	  grep "^FAIL clock-report: $$corner corner, clk port-register skew" $(CLOCK_FAULT_WORK)/clock_report.txt \
	    | grep -qF "latest $$register (ce_)" \
	    || { echo "clock-report-fault: the $$corner corner does not name $$register as the latest port register"; exit 1; }; \
	done
	@echo "clock-report-fault: the check failed on the delayed clock pin, as it must"
