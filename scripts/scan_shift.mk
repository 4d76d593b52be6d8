# Scan shift simulation of the gate netlist through every chain

FLOW_BUILD ?= build/flow
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains_cts.txt
SCAN_SHIFT_BUILD ?= build/scan_sim
SCAN_SHIFT_DIR := scripts/scan_shift

# Each group of chains is simulated in a process of its own, with the clocks
# of the other flops held low. SCAN_SHIFT_GROUPS=all shifts every chain in one
# process, which takes about three times as long.
SCAN_SHIFT_GROUPS ?= 0,1,2 3,4,5 6,7,8 9,10,11

.PHONY: scan-shift scan-shift-fault

scan-shift:
	@$(SCAN_SHIFT_DIR)/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_BUILD)/shift $(SCAN_SHIFT_GROUPS)

# The simulation must fail on a copy with two SI nets swapped between chains 3
# and 5, on one with an SI in chain 7 tied low, and on one whose lockup latch
# in chain 11 is bypassed, each for that reason only. The copies are simulated
# at once, each with the group that holds its fault.
scan-shift-fault:
	@mkdir -p $(SCAN_SHIFT_BUILD)/fault
	@for fault in swap tie lockup; do \
	  tclsh $(SCAN_SHIFT_DIR)/plant_fault.tcl $$fault $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SHIFT_BUILD)/fault/$$fault.v || exit 1; \
	done
	@$(SCAN_SHIFT_DIR)/run.sh --subset $(SCAN_SHIFT_BUILD)/fault/swap.v $(SCAN_CHAINS) $(SCAN_SHIFT_BUILD)/fault/swap 3,4,5 > $(SCAN_SHIFT_BUILD)/fault/swap.log 2>&1 & \
	$(SCAN_SHIFT_DIR)/run.sh --subset $(SCAN_SHIFT_BUILD)/fault/tie.v $(SCAN_CHAINS) $(SCAN_SHIFT_BUILD)/fault/tie 6,7,8 > $(SCAN_SHIFT_BUILD)/fault/tie.log 2>&1 & \
	$(SCAN_SHIFT_DIR)/run.sh --subset $(SCAN_SHIFT_BUILD)/fault/lockup.v $(SCAN_CHAINS) $(SCAN_SHIFT_BUILD)/fault/lockup 9,10,11 > $(SCAN_SHIFT_BUILD)/fault/lockup.log 2>&1 & \
	wait
	@for fault in swap tie lockup; do \
	  log=$(SCAN_SHIFT_BUILD)/fault/$$fault.log; \
	  case $$fault in \
	    swap) expected='chain 3 length|chain 5 length'; count=2;; \
	    tie) expected='chain 7 stuck'; count=1;; \
	    lockup) expected='chain 11 length'; count=1;; \
	  esac; \
	  grep -E '^ *SCAN-FAIL' $$log; \
	  if grep -q 'SCAN-PASS all ' $$log; then echo "scan-shift-fault: $$fault passed the simulation"; exit 1; fi; \
	  found=$$(grep -c -E "SCAN-FAIL ($$expected):" $$log); \
	  grep -q "SCAN-FAIL $$count of " $$log && [ $$found -eq $$count ] || { echo "scan-shift-fault: $$fault failed for another reason, see $$log"; exit 1; }; \
	  echo "scan-shift-fault: $$fault caught"; \
	done
