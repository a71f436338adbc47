# Galena-IME power-up simulation

POWER_UP_WORK := build/power_up
POWER_UP_FAULT_WORK := $(POWER_UP_WORK)/fault

.PHONY: power-up-sim power-up-sim-fault

# Random power-up states at four and five lanes
power-up-sim:
	scripts/power_up_sim.sh rtl $(POWER_UP_WORK)/sim

# The check must fail on a copy whose ring request survives into a short core reset
# Four lanes are enough to show it, and leave out the second build.
power-up-sim-fault:
	@rm -rf $(POWER_UP_FAULT_WORK)
	@mkdir -p $(POWER_UP_FAULT_WORK)
	cp -r rtl $(POWER_UP_FAULT_WORK)/rtl
	patch -s -d $(POWER_UP_FAULT_WORK) -p1 < tests/power_up/stale_request.patch
	@if POWER_UP_LANES=4 scripts/power_up_sim.sh $(POWER_UP_FAULT_WORK)/rtl $(POWER_UP_FAULT_WORK) \
	  > $(POWER_UP_FAULT_WORK)/power_up_sim.out 2>&1; then \
	  cat $(POWER_UP_FAULT_WORK)/power_up_sim.out; \
	  echo "power-up-sim-fault: the check passed the RTL without the early request clear"; exit 1; fi
	@grep "^power-up-sim: .* states passed" $(POWER_UP_FAULT_WORK)/power_up_sim.out
	@grep "^FAIL power-up-sim:" $(POWER_UP_FAULT_WORK)/power_up_sim.out
	@grep -q "^FAIL power-up-sim: [0-9]* runs failed" $(POWER_UP_FAULT_WORK)/power_up_sim.out
	@echo "power-up-sim-fault: the check failed on the stale request, as it must"
