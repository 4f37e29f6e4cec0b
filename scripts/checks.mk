# the project's own checks beside the sign-off command; included by the
# Makefile after the flows, whose build folders it reads

ifndef SIM
include tools/tools.mk
endif
include tools/sim.mk

ENGINE_BUILD ?= build/ldpc_engine
TOP_BUILD ?= build/ldpc_top
CHECKS_BUILD ?= build/checks

# Each level is checked on its final netlist and layout. The top's placed
# netlist can stand in for a scan shift while the top is not routed:
#   make netlist-top-placed scan-shift-top CHECK_TOP_NETLIST=build/checks/ldpc_top_4_place.v
CHECK_ENGINE_NETLIST ?= $(ENGINE_BUILD)/final.v
CHECK_ENGINE_DEF ?= $(ENGINE_BUILD)/final.def
CHECK_ENGINE_LEF ?= $(ENGINE_BUILD)/ldpc_engine.lef
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/final.v
CHECK_TOP_DEF ?= $(TOP_BUILD)/final.def

# the sign-off command writes a region's members in its own order, so the
# layouts are compared without their groups
SHELL := /bin/bash

# Flat timing reads each level's netlist and parasitics as the sign-off
# command exported them, beside that run's own figures.
CHECK_ENGINE_SIGNOFF ?= build/signoff_engine_slack
CHECK_TOP_SIGNOFF ?= build/signoff_top_slack

.PHONY: checks checks-eco check-spares-engine reset-x-top-eco scan-shift scan-shift-engine scan-shift-top netlist-top-placed reset-x reset-x-engine reset-x-top \
	flat-timing check-targets macro-power check-spares spare-lists decap-figures decap-summary \
	scan-shift-top-eco check-spares-eco spare-list-eco gating-check gating-check-faults check-gates-faults

checks: scan-shift reset-x flat-timing check-targets macro-power check-spares

# The same checks on release 1.2, whose top is the metal-only change of the
# release 1.1 top: make signoff runs them with the changed top's layout and
# run in the CHECK_TOP_ variables. Scan shift and spares take the change's
# patch, and the reset simulation the patched RTL.
checks-eco: scan-shift-engine scan-shift-top-eco reset-x-engine reset-x-top-eco flat-timing check-targets macro-power \
	check-spares-engine check-spares-eco

# scan shift at the shift period through every chain
scan-shift: scan-shift-engine scan-shift-top

# A copy of the engine with a spare flop put in chain 1 must fail.
scan-shift-engine:
	python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST_RUN)' --top ldpc_engine --clocks core_clk \
	  --work $(CHECKS_BUILD)/scan_shift_engine $(CHECK_ENGINE_NETLIST)
	python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST_RUN)' --top ldpc_engine --clocks core_clk --splice-spare 1:100 \
	  --work $(CHECKS_BUILD)/scan_shift_engine_spare $(CHECK_ENGINE_NETLIST) > $(CHECKS_BUILD)/scan_shift_spare.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL 1 spare flops are on a chain" $(CHECKS_BUILD)/scan_shift_spare.log \
	  || { cat $(CHECKS_BUILD)/scan_shift_spare.log; echo "the scan check did not fail a spare flop on chain 1"; exit 1; }

scan-shift-top:
	python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST_RUN)' --top ldpc_top --clocks core_clk,reg_clk \
	  --work $(CHECKS_BUILD)/scan_shift_top $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST)

netlist-top-placed:
	@mkdir -p $(CHECKS_BUILD)
	@test -f $(TOP_BUILD)/4_place.odb || { echo "no placed top in $(TOP_BUILD)"; exit 1; }
	NETLIST_DATABASE=$(TOP_BUILD)/4_place.odb NETLIST_OUTPUT=$(CHECKS_BUILD)/ldpc_top_4_place.v \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(CHECKS_BUILD)/netlist_top_placed.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/netlist_top_placed.log; exit 1; }

# RTL of each level from an unknown state through its shortest reset
reset-x: reset-x-engine reset-x-top

reset-x-engine:
	python3 scripts/reset_x.py engine --simulator '$(SIM_RTL_RUN)' --work $(CHECKS_BUILD)/reset_x_engine

reset-x-top:
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work $(CHECKS_BUILD)/reset_x_top

ECO_RTL_PATCHED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES))
reset-x-top-eco: $(ECO_SOURCE)/design.json
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work $(CHECKS_BUILD)/reset_x_top_eco \
	  $(foreach file,$(ECO_RTL_PATCHED),--replace $(file)=$(ECO_SOURCE)/$(file))

# Flat timing in both modes at the slow and the fast corner. A sign-off run
# whose layout is not the level's current one fails, since its figures would
# be stale. The shift constraints with an impossible clock period must fail,
# and so must copies of both levels' parasitics with every 50th net cut out.
FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
FLAT_SDC = sdc/ldpc_top.sdc
FLAT_FAULT_SDC = tests/cases/flat_shift_short.sdc
FLAT_ENGINES ?=
flat_views = $$(python3 scripts/memlist.py libs --kind $(1) $(CHECK_ENGINE_SIGNOFF)/layout/final.v $(CHECK_TOP_SIGNOFF)/layout/final.v)
flat_cut = awk '/^\*D_NET/ { count++; cut = count % 50 == 0 } !cut; /^\*END/ { cut = 0 }' $(1) > $(2)
# optional parasitics in place of the run's own, the engine's then the top's
define flat_run
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(4) FLAT_REPORT=$(FLAT_BUILD)/$(5).rpt \
	  FLAT_ENGINE_NETLIST=$(CHECK_ENGINE_SIGNOFF)/layout/final.v \
	  FLAT_ENGINE_SPEF=$(or $(6),$(CHECK_ENGINE_SIGNOFF)/parasitics/$(3).spef) \
	  FLAT_ENGINE_FIGURES=$(CHECK_ENGINE_SIGNOFF)/report.json \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(or $(7),$(CHECK_TOP_SIGNOFF)/parasitics/$(3).spef) \
	  FLAT_TOP_FIGURES=$(CHECK_TOP_SIGNOFF)/report.json \
	  FLAT_MACRO_LIBS="$(call flat_views,lib)" FLAT_MACRO_LEFS="$(call flat_views,lef)" FLAT_ENGINES="$(FLAT_ENGINES)" \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(5).log 2>&1
endef

flat-timing:
	@rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
	@for level in $(CHECK_ENGINE_SIGNOFF):$(CHECK_ENGINE_DEF) $(CHECK_TOP_SIGNOFF):$(CHECK_TOP_DEF); do \
	  run=$${level%%:*}; def=$${level#*:}; \
	  test -f $$def || { echo "FLAT TIMING FAIL: $$def does not exist"; exit 1; }; \
	  test -f $$run/layout/final.def || { echo "FLAT TIMING FAIL: no sign-off run in $$run"; exit 1; }; \
	  cmp -s <(sed '/^GROUPS/,/^END GROUPS/d' $$run/layout/final.def) <(sed '/^GROUPS/,/^END GROUPS/d' $$def) \
	    || { echo "FLAT TIMING FAIL: the sign-off run in $$run is not of $$def"; exit 1; }; \
	done
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  kit=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  $(call flat_run,$$mode,$$corner,$$kit,$(FLAT_SDC),$${mode}_$$corner) || status=1; \
	  sed -n '/^flat timing of/,/^FLAT TIMING/p' $(FLAT_BUILD)/$${mode}_$$corner.log; \
	  grep -q "^FLAT TIMING" $(FLAT_BUILD)/$${mode}_$$corner.log || tail -5 $(FLAT_BUILD)/$${mode}_$$corner.log; \
	done; done; \
	python3 scripts/flat_timing_summary.py --summary $(FLAT_BUILD)/summary \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT_BUILD)/$(mode)_$(corner).rpt)) || status=1; \
	$(call flat_run,shift,slow,SS,$(FLAT_FAULT_SDC),shift_short); \
	test $$? -ne 0 && grep -q "^FAIL flat setup slack -.* in shift at the slow corner" $(FLAT_BUILD)/shift_short.log \
	  && echo "flat timing fails $(FLAT_FAULT_SDC) as it must: $$(grep '^FAIL flat' $(FLAT_BUILD)/shift_short.log)" \
	  || { tail -20 $(FLAT_BUILD)/shift_short.log; echo "flat timing did not fail $(FLAT_FAULT_SDC) on its setup slack"; status=1; }; \
	$(call flat_cut,$(CHECK_ENGINE_SIGNOFF)/parasitics/SS.spef,$(FLAT_BUILD)/engine_cut.spef) || status=1; \
	$(call flat_cut,$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef,$(FLAT_BUILD)/top_cut.spef) || status=1; \
	$(call flat_run,func,slow,SS,$(FLAT_SDC),spef_cut,$(FLAT_BUILD)/engine_cut.spef,$(FLAT_BUILD)/top_cut.spef); \
	test $$? -ne 0 && grep -q "^FAIL [0-9]* nets with a load lack parasitics in func at the slow corner" $(FLAT_BUILD)/spef_cut.log \
	  && grep -q " drives " $(FLAT_BUILD)/spef_cut.rpt && grep -q " has no net in the top's parasitics$$" $(FLAT_BUILD)/spef_cut.rpt \
	  && grep -q " has no net in the engine's parasitics$$" $(FLAT_BUILD)/spef_cut.rpt \
	  && echo "flat timing fails the cut parasitics as it must: $$(grep '^FAIL' $(FLAT_BUILD)/spef_cut.log)" \
	  || { tail -20 $(FLAT_BUILD)/spef_cut.log; echo "flat timing did not fail the cut parasitics on their missing nets"; status=1; }; \
	exit $$status

# the targets that the sign-off command does not measure, in one report
TARGETS_ARGS ?=
check-targets:
	python3 scripts/check_targets.py --engine-def $(CHECK_ENGINE_DEF) --engine-netlist $(CHECK_ENGINE_NETLIST) \
	  --engine-lef $(CHECK_ENGINE_LEF) --top-def $(CHECK_TOP_DEF) --top-netlist $(CHECK_TOP_NETLIST) $(TARGETS_ARGS) \
	  --report $(CHECKS_BUILD)/targets.rpt

# Each macro's power in the whole runs, with the configured addition, against
# the requirements' figure, and a table with one RAM under it, which the
# check must fail on that RAM. The configurations' additions are those of
# ADDED_MW, or those that the power runs named in MACRO_POWER_ENGINE_RUN
# and MACRO_POWER_TOP_RUN need.
MACRO_POWER_FAULT = tests/cases/macro_power_low.tsv
MACRO_POWER_ENGINE_CONFIG ?= signoff/ldpc_engine.power.toml
MACRO_POWER_TOP_CONFIG ?= signoff/ldpc_top.power.toml
MACRO_POWER_ENGINE_RUN ?=
MACRO_POWER_TOP_RUN ?=
macro-power:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/macro_power.py check --config $(MACRO_POWER_ENGINE_CONFIG) \
	  $(if $(MACRO_POWER_ENGINE_RUN),--power-run $(MACRO_POWER_ENGINE_RUN) )$(CHECK_ENGINE_SIGNOFF)/power/instances.tsv
	python3 scripts/macro_power.py check --config $(MACRO_POWER_TOP_CONFIG) \
	  $(if $(MACRO_POWER_TOP_RUN),--power-run $(MACRO_POWER_TOP_RUN) )$(CHECK_TOP_SIGNOFF)/power/instances.tsv
	python3 scripts/macro_power.py check --config signoff/ldpc_top.power.toml $(MACRO_POWER_FAULT) > $(CHECKS_BUILD)/macro_power_low.log 2>&1; \
	  test $$? -ne 0 && grep "^FAIL fakeram_256x64: .* under the 3 mW floor" $(CHECKS_BUILD)/macro_power_low.log \
	  || { cat $(CHECKS_BUILD)/macro_power_low.log; echo "the check did not fail $(MACRO_POWER_FAULT) on its low RAM"; exit 1; }

# The decap table is regenerated from the kit's netlists and models and
# compared with the committed one. A netlist that names a model the kit lacks
# and a layout with a decap that the table leaves out must each fail for
# their own reason.
DECAP_BUILD = $(CHECKS_BUILD)/decap_figures
define expect_decap_fault
python3 scripts/decap_figures.py $(2) > $(DECAP_BUILD)/$(1).log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL .*$(3)" $(DECAP_BUILD)/$(1).log \
	  || { cat $(DECAP_BUILD)/$(1).log; echo "the decap figures passed $(1) or failed it for another reason"; exit 1; }
endef
decap-figures:
	@mkdir -p $(DECAP_BUILD)
	python3 scripts/decap_figures.py build --work $(DECAP_BUILD)/cells --table $(DECAP_BUILD)/decap_cells.tsv
	cmp -s flow/decap_cells.tsv $(DECAP_BUILD)/decap_cells.tsv \
	  || { diff flow/decap_cells.tsv $(DECAP_BUILD)/decap_cells.tsv; echo "flow/decap_cells.tsv differs from the generator's output"; exit 1; }
	$(call expect_decap_fault,broken_netlist,build --extracted tests/cases/decap_broken.sp --schematic tests/cases/decap_broken.sp \
	  --masters DECAPx1_ASAP7_75t_R --work $(DECAP_BUILD)/broken --table $(DECAP_BUILD)/broken.tsv,model nmos_hvt)
	$(call expect_decap_fault,unlisted,summary tests/cases/decap_unlisted.def,DECAPx2b_ASAP7_75t_R.* not in flow/decap_cells.tsv)

# each level's decap count, area, capacitance and leakage from its layout
decap-summary:
	python3 scripts/decap_figures.py summary $(CHECK_ENGINE_DEF) $(CHECK_TOP_DEF)

# The spare clusters of both levels against their definition and the
# committed lists, and a copy of the engine's layout without one cluster,
# which the check must fail on that cluster.
SPARES_DEFINITION ?= flow/spares.json
CHECK_ENGINE_SYNTH ?= $(dir $(CHECK_ENGINE_DEF))synth.v
CHECK_TOP_SYNTH ?= $(dir $(CHECK_TOP_DEF))synth.v
SPARES_FAULT_CLUSTER = c02
SPARES_FAULT_DEF = $(CHECKS_BUILD)/spares_without_$(SPARES_FAULT_CLUSTER).def
check-spares: check-spares-engine
	python3 scripts/check_spares.py check --level ldpc_top --def $(CHECK_TOP_DEF) \
	  --netlist $(CHECK_TOP_SYNTH) --definition $(SPARES_DEFINITION) --lef $(CHECK_ENGINE_LEF)

CHECK_ENGINE_SPARES_LIST ?=
check-spares-engine:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_spares.py check --level ldpc_engine --def $(CHECK_ENGINE_DEF) \
	  --netlist $(CHECK_ENGINE_SYNTH) --definition $(SPARES_DEFINITION) $(if $(CHECK_ENGINE_SPARES_LIST),--list $(CHECK_ENGINE_SPARES_LIST))
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && $$2 ~ /^spare_$(SPARES_FAULT_CLUSTER)_/)' \
	  $(CHECK_ENGINE_DEF) > $(SPARES_FAULT_DEF)
	python3 scripts/check_spares.py check --level ldpc_engine --def $(SPARES_FAULT_DEF) \
	  --netlist $(CHECK_ENGINE_SYNTH) --definition $(SPARES_DEFINITION) $(if $(CHECK_ENGINE_SPARES_LIST),--list $(CHECK_ENGINE_SPARES_LIST)) \
	  > $(CHECKS_BUILD)/spares_fault.log 2>&1; \
	  test $$? -eq 1 && grep "^SPARES FAIL cluster $(SPARES_FAULT_CLUSTER) is missing" $(CHECKS_BUILD)/spares_fault.log \
	  || { cat $(CHECKS_BUILD)/spares_fault.log; echo "the check did not fail $(SPARES_FAULT_DEF) on its missing cluster"; exit 1; }

# the committed lists of spare cells, after a change of either layout
spare-lists:
	python3 scripts/check_spares.py list --level ldpc_engine --def $(CHECK_ENGINE_DEF) --definition $(SPARES_DEFINITION)
	python3 scripts/check_spares.py list --level ldpc_top --def $(CHECK_TOP_DEF) --definition $(SPARES_DEFINITION)

# The memory clock gates of release 2.1, on copies of its routed layouts
# with one fault each: in the engine a gate moved 10 um off its RAM, and a
# register file's write clock on its read gate's net; at the top a gate moved
# off its RAM, and a RAM clock on the tree net that feeds its gate. Each copy
# must fail for that fault.
GATES_ENGINE_DEF ?= build/ldpc_engine_1200_lp/final.def
GATES_ENGINE_LEF ?= $(dir $(GATES_ENGINE_DEF))ldpc_engine.lef
GATES_TOP_DEF ?= build/ldpc_top_1200_lp/final.def
GATES_BUILD = $(CHECKS_BUILD)/gates
GATES_MOVED = u_banks.g_bank[2].u_decision.u_clock_gate
GATES_SHARED = u_column.g_layer[1].u_syndrome
GATES_TOP_MOVED = u_dispatcher.g_staging[0].u_ram.u_clock_gate
GATES_TOP_TREE = u_collector.g_output[1].u_ram
gates_engine_check = python3 scripts/check_floorplan.py $(1) --stage routed
gates_top_check = python3 scripts/check_top_floorplan.py $(1) $(GATES_ENGINE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --stage routed $(addprefix --cell-lef ,$(TOP_CELL_LEFS))

# $(1): case, $(2): layout, $(3): damage, $(4): check, $(5): expected failure
define expect_gate_fault
python3 tests/gate_faults.py $(2) $(GATES_BUILD)/$(1).def $(3)
	$(call $(4),$(GATES_BUILD)/$(1).def) > $(GATES_BUILD)/$(1).log 2>&1; \
	  test $$? -eq 1 && tr -d '\\' < $(GATES_BUILD)/$(1).log | grep -F "FAIL $(5)" \
	  || { cat $(GATES_BUILD)/$(1).log; echo "the floorplan check passed $(1).def or failed it for another reason"; exit 1; }
endef
check-gates-faults:
	@mkdir -p $(GATES_BUILD)
	$(call expect_gate_fault,engine_moved,$(GATES_ENGINE_DEF),--move '$(GATES_MOVED)',gates_engine_check,memory gate $(GATES_MOVED) is )
	$(call expect_gate_fault,engine_shared,$(GATES_ENGINE_DEF),--rewire '$(GATES_SHARED).u_macro/wclk' \
	  --onto '$(GATES_SHARED).u_read_gate/GCLK',gates_engine_check,memory gate $(GATES_SHARED).u_write_gate drives no macro clock pin)
	$(call expect_gate_fault,top_moved,$(GATES_TOP_DEF),--move '$(GATES_TOP_MOVED)',gates_top_check,memory gate $(GATES_TOP_MOVED) is )
	$(call expect_gate_fault,top_tree,$(GATES_TOP_DEF),--rewire '$(GATES_TOP_TREE).u_macro/clk' \
	  --onto '$(GATES_TOP_TREE).u_clock_gate/CLK',gates_top_check,$(GATES_TOP_TREE).u_macro/clk is driven by no memory clock gate)

# The top after the metal-only change, whose patch may connect and chain its
# own spares and no others. The change adds no cell, so the top's synthesized
# netlist still names its logic.
CHECK_ECO_NETLIST ?= build/ldpc_top_eco/final.v
CHECK_ECO_DEF ?= build/ldpc_top_eco/final.def
CHECK_ECO_SYNTH ?= $(TOP_BUILD)/synth.v

# A copy with another spare flop put in the registers' chain must fail on
# that flop, and a copy with the patch's flop off its scan input must fail
# on the flop's place in the chain.
SCAN_ECO_SPLICE = 23:5
SCAN_ECO_FLOP = $(shell sed -n 's|^connect \(spare_[^/]*\)/SI .*|\1|p' $(ECO_PATCH) | head -1)
scan_shift_eco = python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST_RUN)' --top ldpc_top --clocks core_clk,reg_clk \
	  --eco $(ECO_PATCH) --work $(CHECKS_BUILD)/$(1) $(2) $(CHECK_ECO_NETLIST) $(CHECK_ENGINE_NETLIST)
scan-shift-top-eco:
	@mkdir -p $(CHECKS_BUILD)
	$(call scan_shift_eco,scan_shift_top_eco)
	$(call scan_shift_eco,scan_shift_top_eco_spare,--splice-spare $(SCAN_ECO_SPLICE)) > $(CHECKS_BUILD)/scan_shift_eco_spare.log 2>&1; \
	  status=$$?; spare=$$(sed -n 's/^  bad input: \(\S*\) put in the chain .*/\1/p' $(CHECKS_BUILD)/scan_shift_eco_spare.log); \
	  test $$status -eq 1 && test -n "$$spare" && ! grep -q "^connect $$spare/" $(ECO_PATCH) \
	    && grep -x "FAIL 1 spare flops are on a chain, such as $$spare" $(CHECKS_BUILD)/scan_shift_eco_spare.log \
	  || { cat $(CHECKS_BUILD)/scan_shift_eco_spare.log; echo "the scan check did not fail a spare flop outside the patch"; exit 1; }
	$(call scan_shift_eco,scan_shift_top_eco_tie,--tie $(SCAN_ECO_FLOP):SI) > $(CHECKS_BUILD)/scan_shift_eco_tie.log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL spare flop $(SCAN_ECO_FLOP) is on no chain, but the patch puts it after" $(CHECKS_BUILD)/scan_shift_eco_tie.log \
	  || { cat $(CHECKS_BUILD)/scan_shift_eco_tie.log; echo "the scan check did not fail the patch's flop off its chain"; exit 1; }

# The spares of the changed top against their definition and its own list.
# One copy has another spare's input moved from its tie onto a new net of the
# patch, and one has a patch spare's input left on its tie. Each must fail
# on that spare.
SPARES_ECO_STRAY = spare_registers_nand2_0 A failure_event
SPARES_ECO_UNDONE = spare_registers_aoi21_0 B spare_registers_low_0
define move_eco_pin
sed -e '/^NETS/,/^END NETS/{s/ ( $(word 1,$(2)) $(word 2,$(2)) )//;s/^\(    - $(word 3,$(2)) \)/\1( $(word 1,$(2)) $(word 2,$(2)) ) /}' \
	  $(CHECK_ECO_DEF) > $(CHECKS_BUILD)/spares_eco_$(1).def
	test "$$(grep -c '( $(word 1,$(2)) $(word 2,$(2)) )' $(CHECKS_BUILD)/spares_eco_$(1).def)" -eq 1 \
	  && grep -q '^    - $(word 3,$(2)) ( $(word 1,$(2)) $(word 2,$(2)) )' $(CHECKS_BUILD)/spares_eco_$(1).def \
	  || { echo "cannot move $(word 1,$(2))/$(word 2,$(2)) onto $(word 3,$(2)) in a copy of $(CHECK_ECO_DEF)"; exit 1; }
endef
define expect_spares_eco_fault
python3 scripts/check_spares.py check --level ldpc_top --def $(CHECKS_BUILD)/spares_eco_$(1).def --netlist $(CHECK_ECO_SYNTH) \
	  --definition $(SPARES_DEFINITION) --lef $(CHECK_ENGINE_LEF) --eco $(ECO_PATCH) > $(CHECKS_BUILD)/spares_eco_$(1).log 2>&1; \
	  test $$? -eq 1 && grep "^SPARES FAIL $(2)" $(CHECKS_BUILD)/spares_eco_$(1).log \
	  || { cat $(CHECKS_BUILD)/spares_eco_$(1).log; echo "the check passed spares_eco_$(1).def or failed it for another reason"; exit 1; }
endef
check-spares-eco:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/check_spares.py check --level ldpc_top --def $(CHECK_ECO_DEF) --netlist $(CHECK_ECO_SYNTH) \
	  --definition $(SPARES_DEFINITION) --lef $(CHECK_ENGINE_LEF) --eco $(ECO_PATCH)
	$(call move_eco_pin,stray,$(SPARES_ECO_STRAY))
	$(call expect_spares_eco_fault,stray,1 spare connections are wrong: input $(word 2,$(SPARES_ECO_STRAY)) of $(word 1,$(SPARES_ECO_STRAY)) is on $(word 3,$(SPARES_ECO_STRAY)))
	$(call move_eco_pin,undone,$(SPARES_ECO_UNDONE))
	$(call expect_spares_eco_fault,undone,1 connections differ from $(ECO_PATCH): $(word 1,$(SPARES_ECO_UNDONE))/$(word 2,$(SPARES_ECO_UNDONE)) is on $(word 3,$(SPARES_ECO_UNDONE)))

# the committed list of the changed top's spares, with those the patch uses
spare-list-eco:
	python3 scripts/check_spares.py list --level ldpc_top --def $(CHECK_ECO_DEF) --definition $(SPARES_DEFINITION) --eco $(ECO_PATCH)

# Every memory clock pin of the gated sources on the workload, against its
# wrapper's enable, its macro's accesses and the accesses that the
# specification gives it, and the output of every pipeline, metric, count and
# configuration clock gate of each engine against the cycles in which the
# specification opens it. A copy with the RAM's gate tied open, one with the
# received RAM's gate shut to its load writes, one whose register file reads
# also in the first touch, one whose front group gate is held open and one
# whose metric gate also opens in C4 of the syndrome pass must each fail on
# that group.
GATING_SOURCE ?= build/ldpc_top_1200_lp/source
GATING_BUILD = $(CHECKS_BUILD)/gating
gating_check = python3 scripts/gating_check.py --simulator '$(SIM_RTL_RUN)' --source $(GATING_SOURCE) --work $(GATING_BUILD)/$(1)
gating-check:
	$(call gating_check,check)

define expect_gating_fault
$(call gating_check,$(1)) --patch tests/cases/gating_$(1).patch > $(GATING_BUILD)/$(1).log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL $(2)" $(GATING_BUILD)/$(1).log \
	  || { cat $(GATING_BUILD)/$(1).log; echo "the gating check passed gating_$(1).patch or failed it for another reason"; exit 1; }
endef
gating-check-faults:
	@mkdir -p $(GATING_BUILD)
	$(call expect_gating_fault,gate_open,engine received RAM clk: clock edges without the enable on 20 of 20 pins)
	$(call expect_gating_fault,load_ungated,engine received RAM clk: accesses without a clock edge on 20 of 20 pins)
	$(call expect_gating_fault,first_touch_read,engine syndrome RF rclk: clock edges in cycles without a specified access on 16 of 16 pins)
	$(call expect_gating_fault,front_enable_on,engine front gate GCLK: clock edges in cycles in which the specification shuts the gate on 4 of 4 gates)
	$(call expect_gating_fault,metric_syndrome_pass,engine metric gate GCLK: clock edges in cycles in which the specification shuts the gate on 4 of 4 gates)

# Clock arrival at each memory macro's clock pin against the mean of its
# partner registers, at the slow and the fast corner, on each level's netlist
# and parasitics as the sign-off command exported them: the engine alone, and
# the top with every instance of ARRIVALS_BLOCK that its netlist names in
# place. A copy of the engine's parasitics cut short after a whole net must
# fail on a net left without parasitics.
ARRIVALS_BUILD = $(CHECKS_BUILD)/macro_arrivals
ARRIVALS_BLOCK ?= ldpc_engine
ARRIVALS_ENGINE_NETLIST ?= $(CHECK_ENGINE_SIGNOFF)/layout/final.v
ARRIVALS_ENGINE_SPEF_slow ?= $(CHECK_ENGINE_SIGNOFF)/parasitics/SS.spef
ARRIVALS_ENGINE_SPEF_fast ?= $(CHECK_ENGINE_SIGNOFF)/parasitics/FF.spef
ARRIVALS_ENGINE_SDC ?= $(ENGINE_SDC)
ARRIVALS_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
ARRIVALS_TOP_SPEF_slow ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
ARRIVALS_TOP_SPEF_fast ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef
ARRIVALS_TOP_SDC ?= $(FLAT_SDC)
ARRIVALS_CORNERS := slow fast
ARRIVALS_CUT_SPEF = $(ARRIVALS_BUILD)/engine_cut.spef
arrivals_views = $$(python3 scripts/memlist.py libs --kind $(1) $(ARRIVALS_ENGINE_NETLIST) $(ARRIVALS_TOP_NETLIST))
# $(1): report, $(2): corner, $(3): the level's own variables
define arrivals_run
ARRIVAL_MODE=func ARRIVAL_CORNER=$(2) ARRIVAL_REPORT=$(ARRIVALS_BUILD)/$(1).rpt \
	  ARRIVAL_MACRO_LIBS="$(call arrivals_views,lib)" ARRIVAL_MACRO_LEFS="$(call arrivals_views,lef)" \
	  $(3) $(PNR_RUN) scripts/macro_arrivals.tcl > $(ARRIVALS_BUILD)/$(1).log 2>&1
endef
arrivals_engine = ARRIVAL_DESIGN=ldpc_engine ARRIVAL_NETLIST=$(ARRIVALS_ENGINE_NETLIST) ARRIVAL_SPEF=$(1) ARRIVAL_SDC=$(ARRIVALS_ENGINE_SDC)
arrivals_top = ARRIVAL_DESIGN=ldpc_top ARRIVAL_NETLIST=$(ARRIVALS_TOP_NETLIST) ARRIVAL_SPEF=$(ARRIVALS_TOP_SPEF_$(1)) \
	  ARRIVAL_BLOCK=$(ARRIVALS_BLOCK) ARRIVAL_BLOCK_NETLIST=$(ARRIVALS_ENGINE_NETLIST) ARRIVAL_BLOCK_SPEF=$(ARRIVALS_ENGINE_SPEF_$(1)) \
	  ARRIVAL_SDC=$(ARRIVALS_TOP_SDC)
# $(1): level, $(2): corner
define arrivals_level
	$(call arrivals_run,$(1)_$(2),$(2),$(if $(filter engine,$(1)),$(call arrivals_engine,$(ARRIVALS_ENGINE_SPEF_$(2))),$(call arrivals_top,$(2)))) \
	  || { tail -20 $(ARRIVALS_BUILD)/$(1)_$(2).log; exit 1; }

endef

.PHONY: macro-arrivals
macro-arrivals:
	@rm -rf $(ARRIVALS_BUILD) && mkdir -p $(ARRIVALS_BUILD)
	@for level in $(CHECK_ENGINE_SIGNOFF):$(CHECK_ENGINE_DEF) $(CHECK_TOP_SIGNOFF):$(CHECK_TOP_DEF); do \
	  run=$${level%%:*}; def=$${level#*:}; \
	  test -f $$def || { echo "MACRO ARRIVALS FAIL: $$def does not exist"; exit 1; }; \
	  test -f $$run/layout/final.def || { echo "MACRO ARRIVALS FAIL: no sign-off run in $$run"; exit 1; }; \
	  cmp -s <(sed '/^GROUPS/,/^END GROUPS/d' $$run/layout/final.def) <(sed '/^GROUPS/,/^END GROUPS/d' $$def) \
	    || { echo "MACRO ARRIVALS FAIL: the sign-off run in $$run is not of $$def"; exit 1; }; \
	done
	head -n $$(( $$(wc -l < $(ARRIVALS_ENGINE_SPEF_slow)) / 2 )) $(ARRIVALS_ENGINE_SPEF_slow) | tac | sed -n '/^\*END$$/,$$p' | tac \
	  > $(ARRIVALS_CUT_SPEF)
	$(call arrivals_run,engine_cut,slow,$(call arrivals_engine,$(ARRIVALS_CUT_SPEF))); \
	  test $$? -ne 0 && grep "macro arrivals cannot run: .* without parasitics" $(ARRIVALS_BUILD)/engine_cut.log \
	  || { tail -20 $(ARRIVALS_BUILD)/engine_cut.log; echo "the arrivals passed $(ARRIVALS_CUT_SPEF) or failed it for another reason"; exit 1; }
	$(foreach level,engine top,$(foreach corner,$(ARRIVALS_CORNERS),$(call arrivals_level,$(level),$(corner))))
	python3 scripts/macro_arrivals.py $(foreach level,engine top,$(foreach corner,$(ARRIVALS_CORNERS),$(ARRIVALS_BUILD)/$(level)_$(corner).rpt)) \
	  --output $(ARRIVALS_BUILD)/summary.txt
