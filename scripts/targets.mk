# Targets that the sign-off command does not judge, and the bus plan table

FLOW_BUILD ?= build/flow
DB ?= $(FLOW_BUILD)/6_final.odb
PYTHON ?= python3
TARGETS_BUILD ?= build/targets
TARGETS_SCRIPTS := scripts/targets
TARGETS_OPENROAD := openroad -exit -no_init -threads 2

.PHONY: targets targets-fault bus-plan

# Utilization, outline, SLVT share and the stations of every bus over 64 bits
targets: $(DB)
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	TARGET_DB=$(DB) $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/targets.tcl > $(TARGETS_BUILD)/targets.log 2>&1 || status=1; \
	grep -E '^(Database:|TARGET-|targets:|Error)' $(TARGETS_BUILD)/targets.log; \
	BUS_DB=$(DB) BUS_TABLE=$(TARGETS_BUILD)/bus_plan.tsv CORNERS=slow \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/bus_plan.tcl > $(TARGETS_BUILD)/bus_plan.log 2>&1 || status=1; \
	grep -E '^(Database:|Timing:|BUS-|bus_plan:|Error)' $(TARGETS_BUILD)/bus_plan.log; \
	if [ $$status -ne 0 ]; then echo "targets: missed, see $(TARGETS_BUILD)/targets.log and bus_plan.log"; fi; \
	exit $$status

# The bus plan table in doc/, written even when a bus is off plan, since the
# table marks it
bus-plan: $(DB)
	@mkdir -p $(TARGETS_BUILD)
	@rm -f $(TARGETS_BUILD)/bus_plan.tsv
	@BUS_DB=$(DB) BUS_TABLE=$(TARGETS_BUILD)/bus_plan.tsv CORNERS=slow \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/bus_plan.tcl > $(TARGETS_BUILD)/bus_plan.log 2>&1 || true
	@grep -E '^(Database:|Timing:|BUS-|bus_plan:|Error)' $(TARGETS_BUILD)/bus_plan.log || true
	@test -s $(TARGETS_BUILD)/bus_plan.tsv || { echo "bus-plan: no table, see $(TARGETS_BUILD)/bus_plan.log"; exit 1; }
	$(PYTHON) $(TARGETS_SCRIPTS)/bus_plan_table.py $(TARGETS_BUILD)/bus_plan.tsv doc/bus_plan.rst \
	  --command "make bus-plan DB=$(DB)"

# Each check must fail on a damaged copy of the database, with the line that
# names the damage, and that line must differ from the one for the database
# itself. The bus check runs on the feedthrough alone, where the damage is.
TARGETS_FAULTS := utilization outline slvt station
TARGETS_FAULT_DIR := $(TARGETS_BUILD)/fault

targets-fault: $(DB)
	@mkdir -p $(TARGETS_FAULT_DIR)
	@TARGET_DB=$(DB) $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/targets.tcl > $(TARGETS_FAULT_DIR)/clean.targets.log 2>&1 || true
	@BUS_ONLY=feedthrough BUS_DB=$(DB) BUS_TABLE=$(TARGETS_FAULT_DIR)/clean.tsv CORNERS=slow \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/bus_plan.tcl > $(TARGETS_FAULT_DIR)/clean.bus_plan.log 2>&1 || true
	@grep -q -E '^targets: ' $(TARGETS_FAULT_DIR)/clean.targets.log && grep -q -E '^bus_plan: ' $(TARGETS_FAULT_DIR)/clean.bus_plan.log \
	  || { echo "targets-fault: the checks did not run to the end on $(DB), see $(TARGETS_FAULT_DIR)/clean.*.log"; exit 1; }
	@for damage in $(TARGETS_FAULTS); do \
	  case $$damage in \
	    utilization) check=targets; expected='^TARGET-FAIL utilization:';; \
	    outline) check=targets; expected='^TARGET-FAIL outline (core|die):';; \
	    slvt) check=targets; expected='^TARGET-FAIL slvt:';; \
	    station) check=bus_plan; expected='^BUS-FAIL feedthrough:.* with 2 stations';; \
	  esac; \
	  DAMAGE=$$damage DAMAGE_IN=$(DB) DAMAGE_OUT=$(TARGETS_FAULT_DIR)/$$damage.odb \
	    $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/damage.tcl > $(TARGETS_FAULT_DIR)/$$damage.damage.log 2>&1 \
	    || { echo "targets-fault: $$damage damage could not be made"; exit 1; }; \
	  log=$(TARGETS_FAULT_DIR)/$$damage.$$check.log; \
	  TARGET_DB=$(TARGETS_FAULT_DIR)/$$damage.odb BUS_DB=$(TARGETS_FAULT_DIR)/$$damage.odb BUS_ONLY=feedthrough \
	    BUS_TABLE=$(TARGETS_FAULT_DIR)/$$damage.tsv CORNERS=slow \
	    $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/$$check.tcl > $$log 2>&1 \
	    && { echo "targets-fault: $$damage damage passed $$check.tcl"; exit 1; }; \
	  grep -E "$$expected" $$log > $(TARGETS_FAULT_DIR)/$$damage.caught \
	    || { echo "targets-fault: $$damage damage failed $$check.tcl for another reason, see $$log"; exit 1; }; \
	  if grep -F -x -f $(TARGETS_FAULT_DIR)/$$damage.caught $(TARGETS_FAULT_DIR)/clean.$$check.log > /dev/null; then \
	    echo "targets-fault: $$check.tcl prints the same miss for $(DB) itself"; exit 1; fi; \
	  echo "targets-fault: $$damage damage caught: $$(head -1 $(TARGETS_FAULT_DIR)/$$damage.caught)"; \
	  rm -f $(TARGETS_FAULT_DIR)/$$damage.odb; \
	done
