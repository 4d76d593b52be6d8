# North-edge pin order for the translation team: the table in doc/ and its check

FLOW_BUILD ?= build/flow
DB ?= $(FLOW_BUILD)/6_final.odb
NORTH_PINS_BUILD ?= build/north_pins
NORTH_PINS_DOC := doc/north_pins.rst
NORTH_PINS_OPENROAD := openroad -exit -no_init -threads 2 scripts/north_pins.tcl

# How the page names its database, for example the run that made it
export NORTH_PINS_SOURCE

.PHONY: north-pins north-pins-check north-pins-check-fault

north-pins: $(DB)
	@mkdir -p $(NORTH_PINS_BUILD)
	@NORTH_PINS_MODE=write NORTH_PINS_DB=$(DB) NORTH_PINS_DOC=$(NORTH_PINS_DOC) \
	  $(NORTH_PINS_OPENROAD) > $(NORTH_PINS_BUILD)/write.log 2>&1 || { cat $(NORTH_PINS_BUILD)/write.log; exit 1; }
	@grep -E '^(Database:|NORTH-|north_pins:)' $(NORTH_PINS_BUILD)/write.log

north-pins-check: $(DB)
	@mkdir -p $(NORTH_PINS_BUILD)
	@status=0; \
	NORTH_PINS_MODE=check NORTH_PINS_DB=$(DB) NORTH_PINS_DOC=$(NORTH_PINS_DOC) \
	  $(NORTH_PINS_OPENROAD) > $(NORTH_PINS_BUILD)/check.log 2>&1 || status=1; \
	grep -E '^(Database:|NORTH-|north_pins:|Error)' $(NORTH_PINS_BUILD)/check.log; \
	grep -q '^north_pins: all ' $(NORTH_PINS_BUILD)/check.log || status=1; \
	exit $$status

# The check must pass on the database and fail on a copy with xlt_ctx_data[0]
# one track east, with that pin's position as its only miss.
north-pins-check-fault: $(DB)
	@mkdir -p $(NORTH_PINS_BUILD)/fault
	@NORTH_PINS_MODE=check NORTH_PINS_DB=$(DB) NORTH_PINS_DOC=$(NORTH_PINS_DOC) \
	  $(NORTH_PINS_OPENROAD) > $(NORTH_PINS_BUILD)/fault/clean.log 2>&1 \
	  || { echo "north-pins-check-fault: the check fails on $(DB) itself, see $(NORTH_PINS_BUILD)/fault/clean.log"; exit 1; }
	@NORTH_PINS_MODE=move NORTH_PINS_DB=$(DB) NORTH_PINS_PORT='xlt_ctx_data[0]' NORTH_PINS_OUT=$(NORTH_PINS_BUILD)/fault/moved.odb \
	  $(NORTH_PINS_OPENROAD) > $(NORTH_PINS_BUILD)/fault/move.log 2>&1 \
	  || { echo "north-pins-check-fault: the moved pin could not be made, see $(NORTH_PINS_BUILD)/fault/move.log"; exit 1; }
	@grep '^Moved:' $(NORTH_PINS_BUILD)/fault/move.log
	@NORTH_PINS_MODE=check NORTH_PINS_DB=$(NORTH_PINS_BUILD)/fault/moved.odb NORTH_PINS_DOC=$(NORTH_PINS_DOC) \
	  $(NORTH_PINS_OPENROAD) > $(NORTH_PINS_BUILD)/fault/moved.log 2>&1 \
	  && { echo "north-pins-check-fault: the moved pin passed the check"; exit 1; }; \
	grep '^NORTH-FAIL' $(NORTH_PINS_BUILD)/fault/moved.log; \
	[ "$$(grep -c '^NORTH-FAIL' $(NORTH_PINS_BUILD)/fault/moved.log)" -eq 1 ] \
	  && grep -q '^NORTH-FAIL position: xlt_ctx_data\[0\] at ' $(NORTH_PINS_BUILD)/fault/moved.log \
	  || { echo "north-pins-check-fault: the check failed for another reason, see $(NORTH_PINS_BUILD)/fault/moved.log"; exit 1; }
	@rm -f $(NORTH_PINS_BUILD)/fault/moved.odb
	@echo "north-pins-check-fault: moved pin caught"
