# the 1,200 MHz grade of release 2.0: the engine and top built from release
# 1.2's sources in build folders of their own, with the outlines of release 1.x

GRADE_SOURCE := build/ldpc_top_1200/source
GRADE_ENGINE_BUILD := build/ldpc_engine_1200
GRADE_ENGINE_OUTLINE := $(GRADE_ENGINE_BUILD)/outline.def

# The engine takes its die, rows, ports and memory places from release
# 1.x's floorplan, which make builds first.
$(GRADE_ENGINE_OUTLINE): build/ldpc_engine/1_floorplan.odb flow/outline.tcl
	@mkdir -p $(dir $@)
	OUTLINE_DB=$< OUTLINE_DEF=$@.new $(PNR_RUN) flow/outline.tcl > $(GRADE_ENGINE_BUILD)/outline.log 2>&1 \
	  || { tail -20 $(GRADE_ENGINE_BUILD)/outline.log; exit 1; }
	mv $@.new $@

GRADE_ENGINE_VARS = ENGINE_BUILD=$(GRADE_ENGINE_BUILD) ENGINE_DESIGN=designs/ldpc_engine_1200.json \
	ENGINE_SDC=sdc/ldpc_engine_1200_func.sdc ENGINE_SDC_INCLUDES=sdc/grade_1200.tcl \
	ENGINE_SCRIPT_1_floorplan=floorplan_kept ENGINE_EXTRA_1_floorplan=$(GRADE_ENGINE_OUTLINE) \
	ENGINE_SCRIPT_5_gpl=global_place_1200 ENGINE_EXTRA_5_gpl=flow/settings_1200.tcl \
	ENGINE_OUTLINE=$(GRADE_ENGINE_OUTLINE)

.PHONY: engine-1200 place-engine-1200
place-engine-1200: $(GRADE_SOURCE)/design.json $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory place-engine $(GRADE_ENGINE_VARS)

engine-1200: $(GRADE_SOURCE)/design.json $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory engine $(GRADE_ENGINE_VARS)

# the grade's whole runs, the engine's first, since the top's levels check
# reads it
SIGNOFF_ENGINE_1200_OUT = build/signoff/ldpc_engine_1200
SIGNOFF_TOP_1200_OUT = build/signoff/ldpc_top_1200
.PHONY: signoff-engine-1200-run signoff-top-1200-run
signoff-engine-1200-run: $(GRADE_SOURCE)/design.json
	signoff run signoff/ldpc_engine_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ENGINE_1200_OUT)

signoff-top-1200-run: $(GRADE_SOURCE)/design.json
	signoff run signoff/ldpc_top_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_1200_OUT)

# The top's own drop estimate at the grade's workload power, from the
# grade's whole runs, as for release 1.x.
GRADE_ENGINE_IR = $(SIGNOFF_ENGINE_1200_OUT)/ir
GRADE_TOP_POWER = $(SIGNOFF_TOP_1200_OUT)/power/instances.tsv
$(GRADE_ENGINE_IR)/VDD.current.csv $(GRADE_ENGINE_IR)/VSS.current.csv $(GRADE_TOP_POWER):
	@echo "$@ is missing: it comes from a whole sign-off run of the grade's level"; exit 1

$(TOP_1200_BUILD)/reports/ir_drop.rpt: $(TOP_1200_BUILD)/final.odb flow/ldpc_top/ir_drop.tcl flow/ldpc_top/grade_stage.tcl \
	  flow/ldpc_top/common.tcl scripts/engine_joint_currents.py scripts/engine_feed_points.py scripts/macro_power.py \
	  signoff/ldpc_top_1200.power.toml $(GRADE_TOP_POWER) $(GRADE_ENGINE_IR)/VDD.current.csv $(GRADE_ENGINE_IR)/VSS.current.csv
	ENGINE_IR=$(GRADE_ENGINE_IR) TOP_POWER=$(GRADE_TOP_POWER) TOP_POWER_CONFIG=signoff/ldpc_top_1200.power.toml $(TOP_1200_FLOW_ENV) TOP_STAGE=flow/ldpc_top/ir_drop.tcl \
	  $(PNR_RUN) flow/ldpc_top/grade_stage.tcl > $(TOP_1200_BUILD)/ir_drop.log 2>&1 \
	  || { tail -20 $(TOP_1200_BUILD)/ir_drop.log; exit 1; }

.PHONY: ir-top-1200 checks-1200 reset-x-top-1200 spare-list-engine-1200
ir-top-1200: $(TOP_1200_BUILD)/reports/ir_drop.rpt

# The project's own checks on both levels of the grade, with its layouts,
# runs and constraints in the CHECK_ variables. The top's reset simulation
# reads the grade's patched RTL.
GRADE_ENGINE_SPARES := runs/spares/ldpc_engine_1200.csv
GRADE_CHECK_VARS = CHECK_ENGINE_NETLIST=$(GRADE_ENGINE_BUILD)/final.v CHECK_ENGINE_DEF=$(GRADE_ENGINE_BUILD)/final.def \
	CHECK_ENGINE_LEF=$(GRADE_ENGINE_BUILD)/ldpc_engine.lef CHECK_TOP_NETLIST=$(TOP_1200_BUILD)/final.v \
	CHECK_TOP_DEF=$(TOP_1200_BUILD)/final.def CHECKS_BUILD=build/checks_1200 \
	CHECK_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_1200_OUT) CHECK_TOP_SIGNOFF=$(SIGNOFF_TOP_1200_OUT) \
	FLAT_SDC=$(TOP_1200_SDC) MACRO_POWER_TOP_CONFIG=signoff/ldpc_top_1200.power.toml \
	CHECK_ENGINE_SPARES_LIST=$(GRADE_ENGINE_SPARES)
GRADE_RTL_PATCHED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(TOP_1200_PATCHES))
reset-x-top-1200: $(TOP_1200_SOURCE)/design.json
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work build/checks_1200/reset_x_top \
	  $(foreach file,$(GRADE_RTL_PATCHED),--replace $(file)=$(TOP_1200_SOURCE)/$(file))

checks-1200: $(TOP_1200_SOURCE)/design.json
	@status=0; \
	$(MAKE) --no-print-directory -k scan-shift-engine reset-x-engine flat-timing check-targets macro-power \
	  check-spares-engine decap-summary $(GRADE_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k reset-x-top-1200 checks-top-1200 || status=1; \
	exit $$status

# the grade engine's committed spare list, after a change of its layout
spare-list-engine-1200:
	python3 scripts/check_spares.py list --level ldpc_engine --def $(GRADE_ENGINE_BUILD)/final.def --definition flow/spares.json \
	  --output $(GRADE_ENGINE_SPARES)

# worst slack of each path class at each stage of the grade's engine
.PHONY: classes-engine-1200
classes-engine-1200:
	$(MAKE) --no-print-directory classes-engine $(GRADE_ENGINE_VARS)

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
# can name, and then over the committed ones.
.PHONY: power-tables macro-power-grade power-groups-grade ir-top-grade
power-tables:
	@mkdir -p build/power_tables
	python3 scripts/engine_feed_points.py $(POWER_ENGINE_BUILD)/ldpc_engine.lef $(call power_run,$(POWER_ENGINE_RUN)) \
	  > build/power_tables/$(notdir $(POWER_ENGINE_TABLE))
	python3 scripts/top_bump_points.py $(POWER_TOP_BUILD)/final.def $(call power_run,$(POWER_TOP_RUN)) \
	  > build/power_tables/$(notdir $(POWER_TOP_TABLE))
	cp build/power_tables/$(notdir $(POWER_ENGINE_TABLE)) $(POWER_ENGINE_TABLE)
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
# as they stand, and rebuilds none of them.
ir-top-grade:
	@for file in $(POWER_TOP_BUILD)/final.odb $(POWER_TOP_BUILD)/final.spef $(POWER_TOP_BUILD)/final.def \
	  $(POWER_ENGINE_BUILD)/ldpc_engine.lef $(POWER_ENGINE_BUILD)/ldpc_engine_slow.lib $(POWER_TOP_TABLE) \
	  $(POWER_TOP_RUN)/power/instances.tsv $(POWER_ENGINE_RUN)/ir/VDD.current.csv $(POWER_ENGINE_RUN)/ir/VSS.current.csv; do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	ENGINE_IR=$(POWER_ENGINE_RUN)/ir TOP_POWER=$(POWER_TOP_RUN)/power/instances.tsv TOP_POWER_CONFIG=$(POWER_TOP_TABLE) \
	  TOP_BUILD=$(POWER_TOP_BUILD) TOP_PIN_SOURCE=$(TOP_1200_PIN_SOURCE) ENGINE_LEF=$(POWER_ENGINE_BUILD)/ldpc_engine.lef \
	  ENGINE_LIB=$(POWER_ENGINE_BUILD)/ldpc_engine_slow.lib TOP_SDC=$(POWER_TOP_SDC) TOP_STAGE=flow/ldpc_top/ir_drop.tcl \
	  $(PNR_RUN) flow/ldpc_top/grade_stage.tcl > $(POWER_TOP_BUILD)/ir_drop.log 2>&1 \
	  || { tail -20 $(POWER_TOP_BUILD)/ir_drop.log; exit 1; }
	cat $(POWER_TOP_BUILD)/reports/ir_drop.rpt
