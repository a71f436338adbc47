# Galena-IME scan shift simulation

SCAN_WORK := build/checks/scan
SCAN_NETLIST ?= build/views/galena_ime.v
SCAN_FAULT_WORK := $(SCAN_WORK)/fault

.PHONY: scan-sim scan-sim-fault

scan-sim:
	PYTHON_EXE=$(PYTHON_EXE) scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_WORK)/sim

# The check must fail on a copy with two neighbouring flops of chain 7 swapped,
# on a copy whose ring shift clock gate has lost its test enable, and on a
# copy without the lockup latch.
# That gate's enable stays low while ring_shift is low, so its flops keep
# their unknown start value and the chains through them come out unknown.
# Both clocks run in phase in the simulation, so a chain without its lockup
# latch still shifts there and only the clock trace can fail it.
SCAN_SWAP_CHAIN := 7
SCAN_SWAP_POSITION := 200
SCAN_GATE := u_ring/u_shift_high_gate/u_icg

scan-sim-fault:
	@mkdir -p $(SCAN_FAULT_WORK)
	$(PYTHON_EXE) tests/scan/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_WORK)/swapped.v \
	  --swap $(SCAN_SWAP_CHAIN) --position $(SCAN_SWAP_POSITION)
	@if PYTHON_EXE=$(PYTHON_EXE) scripts/scan_sim.sh $(SCAN_FAULT_WORK)/swapped.v $(SCAN_FAULT_WORK)/swapped \
	  > $(SCAN_FAULT_WORK)/swapped.out 2>&1; then \
	  cat $(SCAN_FAULT_WORK)/swapped.out; \
	  echo "scan-sim-fault: the check passed a netlist with two flops of chain $(SCAN_SWAP_CHAIN) swapped"; exit 1; fi
	@grep "^FAIL scan-sim:" $(SCAN_FAULT_WORK)/swapped.out
	@grep -q "^FAIL scan-sim: 1 scan flop is on no chain" $(SCAN_FAULT_WORK)/swapped.out
	$(PYTHON_EXE) tests/scan/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_WORK)/ungated.v --gate $(SCAN_GATE)
	@if PYTHON_EXE=$(PYTHON_EXE) scripts/scan_sim.sh $(SCAN_FAULT_WORK)/ungated.v $(SCAN_FAULT_WORK)/ungated \
	  > $(SCAN_FAULT_WORK)/ungated.out 2>&1; then \
	  cat $(SCAN_FAULT_WORK)/ungated.out; \
	  echo "scan-sim-fault: the check passed a netlist whose clock gate $(SCAN_GATE) ignores scan_en"; exit 1; fi
	@grep "^FAIL scan-sim:" $(SCAN_FAULT_WORK)/ungated.out
	@grep -q "^FAIL scan-sim: chain [0-9]*, .* [1-9][0-9]* unknown$$" $(SCAN_FAULT_WORK)/ungated.out
	@grep -q "^FAIL scan-sim: [0-9]* of [0-9]* chains failed the shift" $(SCAN_FAULT_WORK)/ungated.out
	$(PYTHON_EXE) tests/scan/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_WORK)/unlatched.v --lockup
	@if PYTHON_EXE=$(PYTHON_EXE) scripts/scan_sim.sh $(SCAN_FAULT_WORK)/unlatched.v $(SCAN_FAULT_WORK)/unlatched \
	  > $(SCAN_FAULT_WORK)/unlatched.out 2>&1; then \
	  cat $(SCAN_FAULT_WORK)/unlatched.out; \
	  echo "scan-sim-fault: the check passed a netlist without its lockup latch"; exit 1; fi
	@grep "^FAIL scan-sim:" $(SCAN_FAULT_WORK)/unlatched.out
	@grep -q "^FAIL scan-sim: chain [0-9]* changes clock from ring_clk to clk between .* with no lockup latch$$" $(SCAN_FAULT_WORK)/unlatched.out
	@echo "scan-sim-fault: the check failed on all three damaged netlists, as it must"
