# release 3.0: the project's own checks on the derivative's patched RTL

ifndef X2_BUILD
$(error flow/x2.mk reads X2_BUILD, so it is included after flow/x2_layout.mk)
endif

X2_SOURCE = $(X2_BUILD)/source
X2_CHECKS := build/checks_x2

# own checks on the patched RTL
.PHONY: checks-x2-rtl reset-x-x2 gating-check-x2 gating-check-x2-faults
checks-x2-rtl: reset-x-x2 reset-x-x2-fault gating-check-x2 gating-check-x2-faults

# The engine is release 2.1's and runs with its own harness. The top's
# harness has two engines and 16 scan bits.
X2_RTL_PATCHED = $(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(X2_PATCHES)))
reset-x-x2: x2-source
	python3 scripts/reset_x.py engine --simulator '$(SIM_RTL_RUN)' --work $(X2_CHECKS)/reset_x_engine \
	  $(foreach file,$(filter $(ENGINE_RTL),$(X2_RTL_PATCHED)),--replace $(file)=$(X2_SOURCE)/$(file))
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work $(X2_CHECKS)/reset_x_top \
	  --harness tests/reset_x_x2_tb.sv $(foreach file,$(X2_RTL_PATCHED),--replace $(file)=$(X2_SOURCE)/$(file))

# A copy of the patched collector whose read pointer misses the core reset
# must fail the top's reset simulation.
X2_RESET_FAULT = tests/cases/reset_x_pointer_unreset.patch
X2_RESET_FAULT_BUILD = $(X2_CHECKS)/reset_x_fault
.PHONY: reset-x-x2-fault
reset-x-x2-fault: x2-source
	@mkdir -p $(X2_RESET_FAULT_BUILD)
	patch --silent -o - $(X2_SOURCE)/rtl/ldpc_collector.sv $(X2_RESET_FAULT) > $(X2_RESET_FAULT_BUILD)/ldpc_collector.sv
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work $(X2_RESET_FAULT_BUILD)/work --harness tests/reset_x_x2_tb.sv \
	  $(foreach file,$(filter-out rtl/ldpc_collector.sv,$(X2_RTL_PATCHED)),--replace $(file)=$(X2_SOURCE)/$(file)) \
	  --replace rtl/ldpc_collector.sv=$(X2_RESET_FAULT_BUILD)/ldpc_collector.sv > $(X2_RESET_FAULT_BUILD)/reset_x.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL .* unknown samples of control outputs" $(X2_RESET_FAULT_BUILD)/reset_x.log \
	  || { tail -20 $(X2_RESET_FAULT_BUILD)/reset_x.log; echo "the reset simulation passed $(X2_RESET_FAULT)"; exit 1; }

# Memory clock pins and engine clock gates on the workload of the two-engine
# top. The bad inputs are those of release 2.1's check, and each must fail on
# the engine group that it breaks, which now holds half the pins or gates.
X2_GATING = $(X2_CHECKS)/gating
x2_gating_check = python3 scripts/gating_check.py --simulator '$(SIM_RTL_RUN)' --source $(X2_SOURCE) --engines 2 \
	--work $(X2_GATING)/$(1)
gating-check-x2: x2-source
	$(call x2_gating_check,check)

define expect_x2_gating_fault
$(call x2_gating_check,$(1)) --patch tests/cases/gating_$(1).patch > $(X2_GATING)/$(1).log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL $(2)" $(X2_GATING)/$(1).log \
	  || { cat $(X2_GATING)/$(1).log; echo "the gating check passed gating_$(1).patch or failed it for another reason"; exit 1; }
endef
gating-check-x2-faults: x2-source
	@mkdir -p $(X2_GATING)
	$(call expect_x2_gating_fault,gate_open,engine received RAM clk: clock edges without the enable on 10 of 10 pins)
	$(call expect_x2_gating_fault,load_ungated,engine received RAM clk: accesses without a clock edge on 10 of 10 pins)
	$(call expect_x2_gating_fault,first_touch_read,engine syndrome RF rclk: clock edges in cycles without a specified access on 8 of 8 pins)
	$(call expect_x2_gating_fault,front_enable_on,engine front gate GCLK: clock edges in cycles in which the specification shuts the gate on 2 of 2 gates)
	$(call expect_x2_gating_fault,metric_syndrome_pass,engine metric gate GCLK: clock edges in cycles in which the specification shuts the gate on 2 of 2 gates)
