# Physical-design flow of iommu_ctx_msi: synthesis to GDS

FLOW_DESIGN ?= iommu_ctx_msi
FLOW_BUILD ?= build/flow
NUM_THREADS ?= 8
PYTHON ?= python3
CORNERS ?= slow fast
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_LIB := flow/lib
FLOW_BLOCK := flow/$(FLOW_DESIGN)
FLOW_ENV := DESIGN=$(FLOW_DESIGN) FLOW_BUILD=$(FLOW_BUILD) TMPDIR=$${TMPDIR:-/tmp}
OPENROAD_RUN := openroad -exit -no_init -threads $(NUM_THREADS)

# RTL from design.json, else every rtl/*.sv with the package first
RTL_FILES ?= $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"] or []))' 2>/dev/null),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

FLOW_COMMON := $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/checks.tcl $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/func.sdc
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/scan.tcl $(FLOW_BLOCK)/floorplan.tcl $(FLOW_BLOCK)/pdn.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/mirror.tcl $(FLOW_LIB)/scan.tcl
CTS_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/mirror.tcl $(FLOW_LIB)/scan.tcl $(FLOW_BLOCK)/clock.tcl
GRT_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/route.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_BLOCK)/route.tcl
ROUTE_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/detail_route.tcl
ECO_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/budgets.tcl $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/eco_clock.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_route.tcl $(FLOW_BLOCK)/clock.tcl
ECO_SWAP_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/budgets.tcl $(FLOW_LIB)/eco_swap.tcl $(FLOW_BLOCK)/clock.tcl $(FLOW_LIB)/bus_stages.tcl scripts/targets/bus_plan.tcl
FINAL_SCRIPTS := $(FLOW_COMMON) $(FLOW_LIB)/budgets.tcl $(FLOW_LIB)/final.tcl

# The detailed router (the route stage and the ECO's route) runs on
# ROUTE_THREADS. It is pinned, so that a rebuild repeats a run: the router is
# most of the flow's time and has the machine to itself.
ROUTE_THREADS ?= 14

# ECO_REPAIR=0 lets the ECO stage report timing on the routed database but
# change nothing.
ECO_REPAIR ?= 1

.PHONY: synth floorplan place cts grt route eco final views check-floorplan check-floorplan-fault FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.gds

# Each stage reruns only when the content of its inputs changes: the digest
# file is rewritten only when it differs, and the stage depends on it.
define flow_digest
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage fails on the tool's exit code, and on any STA object list that matched nothing.
# A database that a failed stage wrote for inspection is renamed, so that the
# next make does not take it as up to date.
# STA-1111 (a timing arc of the fast Liberty that the slow one lacks) is no
# object lookup and is let through.
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@rm -f $@
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(1).log; if [ -f $@ ]; then mv -f $@ $@.failed; fi; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@if grep -E '\[WARNING STA-[0-9]+\].*not found' $(FLOW_LOGS)/$(1).log | grep -v 'STA-1111'; then rm -f $@; echo "flow: $(1) names objects that do not exist"; exit 1; fi
	@grep -E '^(FLOW-ERROR|BUS-|bus_plan:|Scan:|Port registers:|Port hold:|ECO:|Clock balance:|Macro row:|Constraints:|Macros:|Supply pins:|Vt mix:|Corner |Global route:|Detailed route:|Final:|tns|wns|worst slack|Design area)' $(FLOW_LOGS)/$(1).log || true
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
	$(call flow_stage,3_place_mirror,MIRROR_STAGE=place $(OPENROAD_RUN) $(FLOW_LIB)/mirror.tcl)

# Clock tree, routing and final stages are timed and repaired at both corners.
$(FLOW_BUILD)/cts.digest: $(FLOW_BUILD)/3_place.odb $(CTS_SCRIPTS) FORCE
	$(call flow_digest,$(CORNERS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.digest
	$(call flow_stage,4_cts,CORNERS="$(CORNERS)" $(OPENROAD_RUN) $(FLOW_LIB)/cts.tcl)
	$(call flow_stage,4_cts_mirror,CORNERS="$(CORNERS)" MIRROR_STAGE=cts $(OPENROAD_RUN) $(FLOW_LIB)/mirror.tcl)

$(FLOW_BUILD)/grt.digest: $(FLOW_BUILD)/4_cts.odb $(GRT_SCRIPTS) FORCE
	$(call flow_digest,$(CORNERS))

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/grt.digest
	$(call flow_stage,5_grt,CORNERS="$(CORNERS)" $(OPENROAD_RUN) $(FLOW_LIB)/route.tcl)

$(FLOW_BUILD)/route.digest: $(FLOW_BUILD)/5_grt.odb $(ROUTE_SCRIPTS) FORCE
	$(call flow_digest,$(CORNERS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.digest
	$(call flow_stage,5_route,CORNERS="$(CORNERS)" ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD_RUN) $(FLOW_LIB)/detail_route.tcl)

# ECO on the routed database: extraction in a session of its own, clock-pin
# slew at the typical corner in another, then repair with incremental routing
# where timing or that slew misses
$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/5_route.odb $(ECO_SCRIPTS) FORCE
	$(call flow_digest,$(CORNERS) $(ECO_REPAIR))

$(FLOW_BUILD)/5_eco_route.odb: $(FLOW_BUILD)/eco.digest
	$(call flow_stage,5_eco_extract,EXTRACT_DB=$(FLOW_BUILD)/5_route.odb EXTRACT_SPEF=$(FLOW_BUILD)/5_route.spef $(OPENROAD_RUN) $(FLOW_LIB)/extract.tcl)
	$(call flow_stage,5_eco_clock,CORNERS=typical $(OPENROAD_RUN) $(FLOW_LIB)/eco_clock.tcl)
	$(call flow_stage,5_eco,CORNERS="$(CORNERS)" ROUTE_THREADS=$(ROUTE_THREADS) ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD_RUN) $(FLOW_LIB)/eco.tcl)

# Threshold swaps on the extraction of the ECO's database, with the bus stages
# traced by the Bus plan script on it
$(FLOW_BUILD)/eco_swap.digest: $(FLOW_BUILD)/5_eco_route.odb $(ECO_SWAP_SCRIPTS) FORCE
	$(call flow_digest,$(CORNERS) $(ECO_REPAIR))

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco_swap.digest
	@if cmp -s $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_eco_route.odb; then \
	  echo "flow: 5_eco_swap_extract, database unchanged by the ECO's repair, routed parasitics kept"; \
	  cp $(FLOW_BUILD)/5_route.spef $(FLOW_BUILD)/5_eco_route.spef; \
	else \
	  $(MAKE) --no-print-directory eco-swap-extract || exit 1; \
	fi
	@mkdir -p $(FLOW_BUILD)/eco_buses
	$(call flow_stage,5_eco_buses,BUS_DB=$(FLOW_BUILD)/5_eco_route.odb BUS_SPEF=$(FLOW_BUILD)/5_eco_route.spef BUS_TABLE=$(FLOW_BUILD)/eco_buses/bus_plan.tsv BUS_STAGES=$(FLOW_BUILD)/eco_buses/stages.tcl CORNERS=slow $(OPENROAD_RUN) scripts/targets/bus_plan.tcl)
	$(call flow_stage,5_eco_swap,CORNERS="$(CORNERS)" ECO_REPAIR=$(ECO_REPAIR) $(OPENROAD_RUN) $(FLOW_LIB)/eco_swap.tcl)

# Extraction of the ECO's database, when its repair changed it
.PHONY: eco-swap-extract
eco-swap-extract:
	$(call flow_stage,5_eco_swap_extract,EXTRACT_DB=$(FLOW_BUILD)/5_eco_route.odb EXTRACT_SPEF=$(FLOW_BUILD)/5_eco_route.spef $(OPENROAD_RUN) $(FLOW_LIB)/extract.tcl)

$(FLOW_BUILD)/final.digest: $(FLOW_BUILD)/5_eco.odb $(FINAL_SCRIPTS) FORCE
	$(call flow_digest,$(CORNERS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.digest
	$(call flow_stage,6_final,CORNERS="$(CORNERS)" $(OPENROAD_RUN) $(FLOW_LIB)/final.tcl)

# GDS from the final DEF, streamed by KLayout with the platform's layer map.
# The run-time technology file names its LEFs relative to the DEF's folder,
# where KLayout looks for them. A LEF that it cannot find costs the vias with
# only a warning, so every warning fails the step but two expected ones: the
# SRAMs have no GDS, and the platform's technology file reads the DEF's
# 1 nm units into a 0.25 nm grid.
KLAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' $(FLOW_BLOCK)/setup.tcl),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
KLAYOUT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	@rm -f $@
	@mkdir -p $(FLOW_LOGS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(FLOW_DESIGN) -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd out_file=$(@:.gds=.part.gds) \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_gds.log; exit 1; }
	@if grep -i -E 'error|warning' $(FLOW_LOGS)/6_gds.log | grep -v -E 'Matches GDS_ALLOW_EMPTY|DEF UNITS does not match reader DBU'; then rm -f $(@:.gds=.part.gds); echo "flow: 6_gds, see $(FLOW_LOGS)/6_gds.log"; exit 1; fi
	@mv $(@:.gds=.part.gds) $@

# Hand-off views: abstract LEF, SDC, and a Liberty model for each corner, each
# corner in a session of its own
views: $(foreach corner,$(CORNERS),$(FLOW_BUILD)/views/$(FLOW_DESIGN)_$(corner).lib)

$(FLOW_BUILD)/views/$(FLOW_DESIGN)_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_COMMON) $(FLOW_LIB)/views.tcl
	$(call flow_stage,7_views_$*,CORNERS=$* VIEW_CORNER=$* $(OPENROAD_RUN) $(FLOW_LIB)/views.tcl)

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
