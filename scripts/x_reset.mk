# Four-state reset simulation in Icarus Verilog, on the RTL and the synthesized netlist
X_RESET_BUILD := build/x_reset
X_RESET_NETLIST ?= $(or $(FLOW_BUILD),build/flow)/1_synth.v
X_RESET_SRAM := $(wildcard sram/*.sv)
X_RESET_FAULT := rtl/context_store.sv:valid_a

.PHONY: x-reset x-reset-rtl x-reset-netlist x-reset-fault

x-reset: x-reset-rtl x-reset-netlist

x-reset-rtl:
	@rm -rf $(X_RESET_BUILD)/rtl
	@python3 scripts/x_reset/prepare_rtl.py --out $(X_RESET_BUILD)/rtl/src
	scripts/x_reset/simulate.sh $(X_RESET_BUILD)/rtl $$(cat $(X_RESET_BUILD)/rtl/src/files.txt) $(X_RESET_SRAM)

# The platform has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions and pins, so the netlist copy names the RVT cells.
x-reset-netlist: $(X_RESET_NETLIST)
	@rm -rf $(X_RESET_BUILD)/netlist
	@mkdir -p $(X_RESET_BUILD)/netlist
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(X_RESET_NETLIST) > $(X_RESET_BUILD)/netlist/netlist.v
	scripts/x_reset/simulate.sh $(X_RESET_BUILD)/netlist $(X_RESET_BUILD)/netlist/netlist.v $(X_RESET_SRAM)

# The same check on a copy whose valid_a flag in the context store has no reset
x-reset-fault:
	@rm -rf $(X_RESET_BUILD)/fault
	@python3 scripts/x_reset/prepare_rtl.py --out $(X_RESET_BUILD)/fault/src --drop-reset $(X_RESET_FAULT)
	@if scripts/x_reset/simulate.sh $(X_RESET_BUILD)/fault $$(cat $(X_RESET_BUILD)/fault/src/files.txt) $(X_RESET_SRAM); then \
	  echo "x-reset-fault: the check passed on the copy without the reset of $(X_RESET_FAULT)"; exit 1; fi
	@grep -q '^X-RESET ERROR: xlt_ctx_valid ' $(X_RESET_BUILD)/fault/sim.log || { \
	  echo "x-reset-fault: the check failed, but not on xlt_ctx_valid"; exit 1; }
	@echo "x-reset-fault: the copy without the reset of $(X_RESET_FAULT) fails on xlt_ctx_valid, as it must"
