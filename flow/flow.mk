# Physical-design flow of iommu_ctx_msi: synthesis, floorplan, placement

FLOW_DESIGN ?= iommu_ctx_msi
FLOW_BUILD ?= build/flow
NUM_THREADS ?= 8
PYTHON ?= python3
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(FLOW_DESIGN)
FLOW_ENV := DESIGN=$(FLOW_DESIGN) FLOW_BUILD=$(FLOW_BUILD) TMPDIR=$${TMPDIR:-/tmp}
OPENROAD_RUN := openroad -exit -no_init -threads $(NUM_THREADS)

# RTL from design.json, else every rtl/*.sv with the package first
RTL_FILES ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))' 2>/dev/null),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

FLOW_COMMON := $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/checks.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/func.sdc
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan.tcl $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pdn.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/scan.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-fault FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

# Each stage reruns only when the content of its inputs changes: the digest
# file is rewritten only when it differs, and the stage depends on it.
define flow_digest
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage fails on the tool's exit code, and on any STA object list that matched nothing.
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@rm -f $@
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(FLOW_LOGS)/$(1).log; then rm -f $@; echo "flow: $(1) names objects that do not exist"; exit 1; fi
	@grep -E '^(FLOW-ERROR|Scan:|Macro row:|Constraints:|Macros:|Supply pins:|Vt mix:|tns|wns|worst slack|Design area)' $(FLOW_LOGS)/$(1).log || true
endef

$(FLOW_BUILD)/synth.digest: $(RTL_FILES) $(FLOW_LIB)/synth.tcl $(FLOW_BLOCK)/setup.tcl FORCE
	$(call flow_digest,$(RTL_FILES) $(SYNTH_PARAMS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.digest
	$(call flow_stage,1_synth,RTL_FILES="$(RTL_FILES)" SYNTH_PARAMS="$(SYNTH_PARAMS)" yosys -c $(FLOW_LIB)/synth.tcl)
	@mv $@.new $@
	@grep -E 'Chip area|cells$$' $(FLOW_BUILD)/reports/synth_stat.txt | head -3

$(FLOW_BUILD)/floorplan.digest: $(FLOW_BUILD)/1_synth.v $(FLOORPLAN_SCRIPTS) FORCE
	$(call flow_digest)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(call flow_stage,2_floorplan,$(OPENROAD_RUN) $(FLOW_LIB)/floorplan.tcl)

$(FLOW_BUILD)/place.digest: $(FLOW_BUILD)/2_floorplan.odb $(PLACE_SCRIPTS) FORCE
	$(call flow_digest)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.digest
	$(call flow_stage,3_place,$(OPENROAD_RUN) $(FLOW_LIB)/place.tcl)

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$< openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

# The check must fail on a turned macro and on a pin moved to the wrong edge.
check-floorplan-fault: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/fault
	@for damage in macro pin; do \
	  DAMAGE=$$damage DAMAGE_IN=$< DAMAGE_OUT=$(FLOW_BUILD)/fault/$$damage.odb \
	    openroad -exit -no_init -threads 2 $(FLOW_LIB)/damage_floorplan.tcl > $(FLOW_BUILD)/fault/$$damage.log 2>&1 || { echo "check-floorplan-fault: $$damage damage could not be made"; exit 1; }; \
	  CHECK_DB=$(FLOW_BUILD)/fault/$$damage.odb openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/fault/$$damage.check.log 2>&1 && { echo "check-floorplan-fault: $$damage damage passed the check"; exit 1; }; \
	  case $$damage in macro) expected='CHECK-FAIL orientation';; pin) expected='CHECK-FAIL pins';; esac; \
	  grep -q "$$expected" $(FLOW_BUILD)/fault/$$damage.check.log || { echo "check-floorplan-fault: $$damage damage failed for another reason"; exit 1; }; \
	  echo "check-floorplan-fault: $$damage damage caught"; \
	done
