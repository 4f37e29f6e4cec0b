# release 2.1: the 1,200 MHz grade with memory clock gating, built from
# release 2.0's sources with the gating patches and the mends of STATUS and
# the load buffer, in build folders of its own, on release 2.0's outlines,
# pins and macro places

LP_SOURCE := build/ldpc_top_1200_lp/source
LP_PATCHES := $(sort $(wildcard eco/failure_flag/*.patch)) $(sort $(wildcard eco/grade_1200/*.patch)) \
	$(sort $(wildcard patches/memory_clock_gating/*.patch)) $(sort $(wildcard patches/load_buffer_and_status/*.patch))
LP_ENGINE_BUILD := build/ldpc_engine_1200_lp
LP_TOP_BUILD := build/ldpc_top_1200_lp

# The grade top's rules serve the variant with the variables below, the
# patched copy included, whose design file names the grade's period and the
# variant's constraints.
LP_TOP_VARS = TOP_1200_BUILD=$(LP_TOP_BUILD) TOP_1200_PATCHES="$(LP_PATCHES)" \
	TOP_1200_SDC=sdc/ldpc_top_1200_lp.sdc TOP_1200_SDC_INCLUDES="sdc/grade_1200.tcl sdc/ldpc_top_1200.sdc" \
	TOP_1200_ENGINE_VIEWS=$(LP_ENGINE_BUILD) TOP_SCRIPT_5_cts=clock_tree_lp TOP_SCRIPT_6_groute=global_route_lp \
	TOP_1200_HOOK_6_groute="flow/ldpc_top/grade_vt_lp.tcl flow/ldpc_top/grade_ports.tcl" \
	TOP_1200_WRAPPER=flow/ldpc_top/lp_stage.tcl TOP_1200_WRAPPER_FILES="flow/ldpc_top/lp_stage.tcl flow/port_reference.tcl" \
	TOP_1200_CHECKS=build/checks_1200_lp TOP_1200_SPARES=runs/spares/ldpc_top_1200_lp.csv

.PHONY: lp-source
lp-source:
	$(MAKE) --no-print-directory grade-source $(LP_TOP_VARS)

# engine
# The grade engine's stages, with constraints that give the memory gates
# their lead while the clocks are ideal, a clock-tree stage that finds the
# macros through their gates, and port budgets that follow each stage's
# parasitics.
LP_ENGINE_VARS = ENGINE_BUILD=$(LP_ENGINE_BUILD) ENGINE_DESIGN=designs/ldpc_engine_1200_lp.json \
	ENGINE_SDC=sdc/ldpc_engine_1200_lp_func.sdc ENGINE_SDC_INCLUDES="sdc/ldpc_engine_1200_func.sdc sdc/grade_1200.tcl" \
	ENGINE_SCRIPT_1_floorplan=floorplan_kept ENGINE_EXTRA_1_floorplan=$(GRADE_ENGINE_OUTLINE) \
	ENGINE_SCRIPT_5_gpl=global_place_1200 ENGINE_EXTRA_5_gpl=flow/settings_1200.tcl \
	ENGINE_SCRIPT_6_stitch=scan_stitch_grouped ENGINE_EXTRA_6_stitch=flow/scan_stitch.tcl \
	ENGINE_SCRIPT_8_cts=clock_tree_lp ENGINE_SCRIPT_9_groute=global_route_lp ENGINE_OUTLINE=$(GRADE_ENGINE_OUTLINE) \
	ENGINE_WRAPPER=flow/lp_stage.tcl ENGINE_WRAPPER_FILES="flow/lp_stage.tcl flow/port_reference.tcl"

.PHONY: engine-1200-lp place-engine-1200-lp placed-check-1200-lp classes-engine-1200-lp

# The placed check's utilization forecast (the routed target over release
# 1.0's growth) is unmet since the load buffer grew to six words, 52.1%
# against 50.5% +-1 (record e35). Its report is kept and printed, and the
# routed check binds.
LP_PLACED_CHECK = $(LP_ENGINE_BUILD)/reports/placed_check.txt
place-engine-1200-lp: lp-source $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory $(LP_ENGINE_BUILD)/7_place.odb $(LP_ENGINE_BUILD)/reports/place_timing.rpt $(LP_ENGINE_VARS)
	$(MAKE) --no-print-directory placed-check-1200-lp

placed-check-1200-lp:
	python3 scripts/check_floorplan.py $(LP_ENGINE_BUILD)/7_place.def --density-picture $(LP_ENGINE_BUILD)/reports/density.png \
	  > $(LP_PLACED_CHECK) 2>&1; echo "exit $$?" >> $(LP_PLACED_CHECK)
	@grep -v "^  pair \|^  chain " $(LP_PLACED_CHECK)
	@grep -q "^FAIL" $(LP_PLACED_CHECK) && echo "placed check of release 2.1 unmet, listed in the release notes; the routed check binds" || true

engine-1200-lp: place-engine-1200-lp
	$(MAKE) --no-print-directory gds-engine views-engine route-image-engine ir-engine check-routed-engine $(LP_ENGINE_VARS)

classes-engine-1200-lp:
	CLASS_MEMORY_GATES=1 $(MAKE) --no-print-directory classes-engine $(LP_ENGINE_VARS)

# top
# The grade top's stages and hooks, run on the variant's copy and engine
# views, with the variant's clock-tree stage, constraints, hold margin at
# global route and port budgets that follow each stage's parasitics.
.PHONY: top-1200-lp place-top-1200-lp
place-top-1200-lp: lp-source
	$(MAKE) --no-print-directory place-top-1200 $(LP_TOP_VARS)

top-1200-lp: lp-source
	$(MAKE) --no-print-directory place-top-1200 gds-top-1200 image-top-1200 check-routed-top-1200 $(LP_TOP_VARS)

# whole runs, the engine's first, since the top's levels check reads it
SIGNOFF_ENGINE_LP_OUT = build/signoff/ldpc_engine_1200_lp
SIGNOFF_TOP_LP_OUT = build/signoff/ldpc_top_1200_lp
.PHONY: signoff-engine-1200-lp-run signoff-top-1200-lp-run
# Each level's power run comes first, since its memories' additions for the
# drop analysis follow from it, and the whole run then reads the table.
signoff-engine-1200-lp-run: lp-source
	signoff run signoff/ldpc_engine_1200_lp.toml -j $(THREADS) --only power --out $(SIGNOFF_ENGINE_LP_OUT)
	$(MAKE) --no-print-directory power-table-engine
	signoff run signoff/ldpc_engine_1200_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ENGINE_LP_OUT)

signoff-top-1200-lp-run: lp-source
	signoff run signoff/ldpc_top_1200_lp.toml -j $(THREADS) --only power --out $(SIGNOFF_TOP_LP_OUT)
	$(MAKE) --no-print-directory power-table-top
	signoff run signoff/ldpc_top_1200_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_LP_OUT)

# each macro pin's clock arrival against its partner registers after the
# tree, at global route and routed
.PHONY: gates-engine-1200-lp
gates-engine-1200-lp:
	for stage in 8_cts 9_groute final; do \
	  GATE_STAGE=$$stage $(MAKE) --no-print-directory -s engine-gate-report $(LP_ENGINE_VARS) || exit 1; \
	done
gating-check gating-check-faults: lp-source

.PHONY: checks-1200-lp reset-x-1200-lp spare-list-engine-1200-lp

# The project's own checks on both levels of the variant. The reset
# simulations read the variant's patched RTL, the gating check runs on the
# workload with its two bad inputs, and the drop estimate and the engine
# run's share of the drop each with one.
LP_ENGINE_SPARES := runs/spares/ldpc_engine_1200_lp.csv
LP_CHECK_VARS = CHECK_ENGINE_NETLIST=$(LP_ENGINE_BUILD)/final.v CHECK_ENGINE_DEF=$(LP_ENGINE_BUILD)/final.def \
	CHECK_ENGINE_LEF=$(LP_ENGINE_BUILD)/ldpc_engine.lef CHECK_TOP_NETLIST=$(LP_TOP_BUILD)/final.v \
	CHECK_TOP_DEF=$(LP_TOP_BUILD)/final.def CHECKS_BUILD=build/checks_1200_lp \
	CHECK_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_LP_OUT) CHECK_TOP_SIGNOFF=$(SIGNOFF_TOP_LP_OUT) \
	FLAT_SDC=$(TOP_1200_SDC) MACRO_POWER_TOP_CONFIG=signoff/ldpc_top_1200_lp.power.toml \
	CHECK_ENGINE_SPARES_LIST=$(LP_ENGINE_SPARES)
LP_RTL_PATCHED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(LP_PATCHES))
reset-x-1200-lp: lp-source
	python3 scripts/reset_x.py engine --simulator '$(SIM_RTL_RUN)' --work build/checks_1200_lp/reset_x_engine \
	  $(foreach file,$(filter $(ENGINE_RTL),$(LP_RTL_PATCHED)),--replace $(file)=$(LP_SOURCE)/$(file))
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work build/checks_1200_lp/reset_x_top \
	  $(foreach file,$(LP_RTL_PATCHED),--replace $(file)=$(LP_SOURCE)/$(file))

checks-1200-lp: lp-source
	@status=0; \
	$(MAKE) --no-print-directory -k scan-shift-engine flat-timing check-targets check-spares-engine decap-summary \
	  $(LP_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k macro-power-grade power-groups-grade ir-top-grade ir-top-grade-fault levels-budget \
	  levels-budget-fault || status=1; \
	$(MAKE) --no-print-directory -k reset-x-1200-lp gating-check gating-check-faults check-gates-faults || status=1; \
	$(MAKE) --no-print-directory -k checks-top-1200 $(LP_TOP_VARS) || status=1; \
	$(MAKE) --no-print-directory -k macro-arrivals $(LP_CHECK_VARS) ARRIVALS_ENGINE_SDC=sdc/ldpc_engine_1200_func.sdc || status=1; \
	exit $$status

# the variant engine's committed spare list, after a change of its layout
spare-list-engine-1200-lp:
	python3 scripts/check_spares.py list --level ldpc_engine --def $(LP_ENGINE_BUILD)/final.def --definition flow/spares.json \
	  --output $(LP_ENGINE_SPARES)

# Power of a configuration pair of the grade, by default release 2.1's
# variant, whose gated memories draw less than their floor on the workload.
# Each level's [power] table is written with the additions that its own
# sign-off run needs, the macro power of both runs is checked against those
# tables, and the top's own drop estimate reads them. The variant keeps
# release 2.0's outlines and grids, so release 2.0's layouts can stand in
# for its own in POWER_ENGINE_BUILD and POWER_TOP_BUILD. Release 2.0's own
# pair, whose tables take ADDED_MW:
#   make power-tables macro-power-grade ir-top-grade POWER_ENGINE=ldpc_engine_1200 POWER_TOP=ldpc_top_1200 \
#     POWER_ENGINE_TABLE=signoff/ldpc_engine.power.toml POWER_FROM_RUNS=
POWER_ENGINE ?= ldpc_engine_1200_lp
POWER_TOP ?= ldpc_top_1200_lp
POWER_ENGINE_TABLE ?= signoff/$(POWER_ENGINE).power.toml
POWER_TOP_TABLE ?= signoff/$(POWER_TOP).power.toml
POWER_ENGINE_BUILD ?= build/$(POWER_ENGINE)
POWER_TOP_BUILD ?= build/$(POWER_TOP)
POWER_ENGINE_RUN ?= build/signoff/$(POWER_ENGINE)
POWER_TOP_RUN ?= build/signoff/$(POWER_TOP)
POWER_TOP_SDC ?= $(TOP_1200_SDC)
POWER_FROM_RUNS ?= yes
power_run = $(if $(POWER_FROM_RUNS),--power-run $(1)/power/instances.tsv)

# The tables are written into build/power_tables, which a [[rebuilt]] entry
# can name, and then over the committed ones. Each level's table needs that
# level's power run, and the top's run needs the engine's whole run.
.PHONY: power-tables power-table-engine power-table-top macro-power-grade power-groups-grade ir-top-grade
power-tables: power-table-engine power-table-top

power-table-engine:
	@mkdir -p build/power_tables
	python3 scripts/engine_feed_points.py $(POWER_ENGINE_BUILD)/ldpc_engine.lef $(call power_run,$(POWER_ENGINE_RUN)) \
	  > build/power_tables/$(notdir $(POWER_ENGINE_TABLE))
	cp build/power_tables/$(notdir $(POWER_ENGINE_TABLE)) $(POWER_ENGINE_TABLE)

power-table-top:
	@mkdir -p build/power_tables
	python3 scripts/top_bump_points.py $(POWER_TOP_BUILD)/final.def $(call power_run,$(POWER_TOP_RUN)) \
	  > build/power_tables/$(notdir $(POWER_TOP_TABLE))
	cp build/power_tables/$(notdir $(POWER_TOP_TABLE)) $(POWER_TOP_TABLE)

# Made-up runs of both levels with gated memories under their floor, each
# checked against release 2.0's table, which adds nothing, must fail on
# every kind of memory that the level holds.
MACRO_POWER_GATED = ldpc_engine:signoff/ldpc_engine.power.toml:2 ldpc_top:signoff/ldpc_top_1200.power.toml:1
macro-power-grade:
	$(MAKE) --no-print-directory macro-power CHECKS_BUILD=build/checks_$(POWER_TOP) \
	  CHECK_ENGINE_SIGNOFF=$(POWER_ENGINE_RUN) CHECK_TOP_SIGNOFF=$(POWER_TOP_RUN) \
	  MACRO_POWER_ENGINE_CONFIG=$(POWER_ENGINE_TABLE) MACRO_POWER_TOP_CONFIG=$(POWER_TOP_TABLE) \
	  $(if $(POWER_FROM_RUNS),MACRO_POWER_ENGINE_RUN=$(POWER_ENGINE_RUN)/power/instances.tsv \
	  MACRO_POWER_TOP_RUN=$(POWER_TOP_RUN)/power/instances.tsv)
	@for case in $(MACRO_POWER_GATED); do \
	  level=$${case%%:*}; rest=$${case#*:}; config=$${rest%%:*}; kinds=$${rest#*:}; \
	  table=tests/cases/macro_power_gated_$${level#ldpc_}.tsv; log=build/checks_$(POWER_TOP)/macro_power_gated_$$level.log; \
	  python3 scripts/macro_power.py check --config $$config $$table > $$log 2>&1; status=$$?; \
	  test $$status -ne 0 && test "$$(grep -c '^FAIL fake.* under the [0-9] mW floor' $$log)" -eq $$kinds \
	    && grep '^FAIL fake' $$log \
	    || { cat $$log; echo "the check did not fail $$table on its $$kinds kinds of gated memory"; exit 1; }; \
	done

# Power of both runs by group, without the additions, the top with its
# engines at the engine run's power. The top's run read with a table of
# another layout must fail on its first missing instance.
POWER_GROUPS_FAULT = tests/cases/macro_power_low.tsv
power-groups-grade:
	@mkdir -p build/checks_$(POWER_TOP)
	python3 scripts/power_groups.py $(POWER_ENGINE_RUN)
	python3 scripts/power_groups.py $(POWER_TOP_RUN) --engine $(POWER_ENGINE_RUN)
	python3 scripts/power_groups.py $(POWER_TOP_RUN) --table $(POWER_GROUPS_FAULT) > build/checks_$(POWER_TOP)/power_groups_fault.log 2>&1; \
	  test $$? -eq 1 && grep "^error: $(POWER_GROUPS_FAULT) lists no " build/checks_$(POWER_TOP)/power_groups_fault.log \
	  || { cat build/checks_$(POWER_TOP)/power_groups_fault.log; echo "the sum did not fail $(POWER_GROUPS_FAULT) on a missing instance"; exit 1; }

# The estimate reads the routed top, the engine's abstract and the two runs
# as they stand, and rebuilds none of them. Each rail is held to the top's
# share in its limits file, and each joint with the engine's own worst drop
# to the whole budget of 3%.
POWER_TOP_LIMITS ?= signoff/$(POWER_TOP).limits.toml
IR_TOP_ENV = ENGINE_IR=$(POWER_ENGINE_RUN)/ir TOP_POWER=$(POWER_TOP_RUN)/power/instances.tsv TOP_POWER_CONFIG=$(POWER_TOP_TABLE) \
	TOP_LIMITS=$(POWER_TOP_LIMITS) TOP_BUILD=$(POWER_TOP_BUILD) TOP_PIN_SOURCE=$(TOP_1200_PIN_SOURCE) \
	ENGINE_LEF=$(POWER_ENGINE_BUILD)/ldpc_engine.lef ENGINE_LIB=$(POWER_ENGINE_BUILD)/ldpc_engine_slow.lib TOP_SDC=$(POWER_TOP_SDC) \
	TOP_STAGE=flow/ldpc_top/ir_drop.tcl
ir-top-grade:
	@for file in $(POWER_TOP_BUILD)/final.odb $(POWER_TOP_BUILD)/final.spef $(POWER_TOP_BUILD)/final.def \
	  $(POWER_ENGINE_BUILD)/ldpc_engine.lef $(POWER_ENGINE_BUILD)/ldpc_engine_slow.lib $(POWER_TOP_TABLE) $(POWER_TOP_LIMITS) \
	  $(POWER_TOP_RUN)/power/instances.tsv $(foreach net,VDD VSS,$(addprefix $(POWER_ENGINE_RUN)/ir/$(net).,current.csv voltage.csv log)); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(IR_TOP_ENV) $(PNR_RUN) flow/ldpc_top/grade_stage.tcl > $(POWER_TOP_BUILD)/ir_drop.log 2>&1 \
	  || { tail -20 $(POWER_TOP_BUILD)/ir_drop.log; exit 1; }
	cat $(POWER_TOP_BUILD)/reports/ir_drop.rpt

# The same estimate with one column of u_engine0's VDD joints raised by the
# case file must fail on both rules at that column's joints.
IR_TOP_FAULT = tests/cases/ir_joint_column.txt
IR_TOP_FAULT_OUT = build/checks_$(POWER_TOP)/ir_fault
.PHONY: ir-top-grade-fault levels-budget levels-budget-fault
ir-top-grade-fault:
	@rm -rf $(IR_TOP_FAULT_OUT); mkdir -p $(IR_TOP_FAULT_OUT)
	$(IR_TOP_ENV) IR_OUT=$(IR_TOP_FAULT_OUT) JOINT_CASE=$(IR_TOP_FAULT) $(PNR_RUN) flow/ldpc_top/grade_stage.tcl \
	  > $(IR_TOP_FAULT_OUT)/ir_drop.log 2>&1; \
	  test $$? -ne 0 && grep "static drop: VDD drop of .* joint u_engine0_joint_[0-9]* with the engine's drop reaches" \
	    $(IR_TOP_FAULT_OUT)/ir_drop.log \
	  && grep "^FAIL VDD drop of [0-9.]*% is over the top's share" $(IR_TOP_FAULT_OUT)/reports/ir_drop.rpt \
	  && grep "^FAIL VDD joint u_engine0_joint_[0-9]* with the engine's drop reaches" $(IR_TOP_FAULT_OUT)/reports/ir_drop.rpt \
	  || { tail -20 $(IR_TOP_FAULT_OUT)/ir_drop.log; echo "the estimate did not fail $(IR_TOP_FAULT) on its raised joints"; exit 1; }

# The engine run that the top's levels check reads must have been judged
# against the engine's share of the same release, and the two shares must
# fit in 3%. POWER_ENGINE_RUN stands in for the run that the configuration
# names, which it is unless a copy is given.
LEVELS_BUDGET = python3 scripts/levels_budget.py check signoff/$(POWER_TOP).toml --engine-config signoff/$(POWER_ENGINE).toml
levels-budget:
	$(LEVELS_BUDGET) --report $(POWER_ENGINE_RUN)/report.json

# The bad input is release 2.1's engine report from before the split
# changed, judged against 2.0%, trimmed to its ir check. Both drop items
# must fail against the engine's 0.65%.
LEVELS_BUDGET_FAULT = tests/cases/levels_engine_report_2pct.json
levels-budget-fault:
	@mkdir -p build/checks_$(POWER_TOP)
	$(LEVELS_BUDGET) --report $(LEVELS_BUDGET_FAULT) > build/checks_$(POWER_TOP)/levels_budget_fault.log 2>&1; \
	  test $$? -eq 1 \
	  && test "$$(grep -c "^FAIL ldpc_engine_1200_lp drop/V[DS][DS] was judged against 2%, and the engine's share is 0.65%" \
	    build/checks_$(POWER_TOP)/levels_budget_fault.log)" -eq 2 \
	  && grep "^FAIL" build/checks_$(POWER_TOP)/levels_budget_fault.log \
	  || { cat build/checks_$(POWER_TOP)/levels_budget_fault.log; echo "the budget check did not fail $(LEVELS_BUDGET_FAULT) on its 2.0% limit"; exit 1; }

# worst slack into the top's memory gate enables at each stage
.PHONY: gates-top-1200-lp
gates-top-1200-lp:
	for stage in 4_place 5_cts 6_groute final; do \
	  GATE_STAGE=$$stage TOP_BUILD=$(LP_TOP_BUILD) TOP_PIN_SOURCE=$(TOP_1200_PIN_SOURCE) ENGINE_LEF=$(LP_ENGINE_BUILD)/ldpc_engine.lef \
	    ENGINE_LIB=$(LP_ENGINE_BUILD)/ldpc_engine_slow.lib TOP_SDC=sdc/ldpc_top_1200_lp.sdc TOP_STAGE=flow/ldpc_top/gate_enables.tcl \
	    $(PNR_RUN) flow/ldpc_top/grade_stage.tcl > $(LP_TOP_BUILD)/gates_$$stage.log 2>&1 \
	    || { tail -20 $(LP_TOP_BUILD)/gates_$$stage.log; exit 1; }; \
	  cat $(LP_TOP_BUILD)/reports/$${stage}_gate_enables.rpt; \
	done
