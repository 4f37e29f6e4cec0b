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
	  signoff/ldpc_top_1200.power.toml signoff/ldpc_top_1200.limits.toml $(GRADE_TOP_POWER) $(GRADE_ENGINE_IR)/VDD.current.csv \
	  $(GRADE_ENGINE_IR)/VSS.current.csv
	ENGINE_IR=$(GRADE_ENGINE_IR) TOP_POWER=$(GRADE_TOP_POWER) TOP_POWER_CONFIG=signoff/ldpc_top_1200.power.toml \
	  TOP_LIMITS=signoff/ldpc_top_1200.limits.toml $(TOP_1200_FLOW_ENV) TOP_STAGE=flow/ldpc_top/ir_drop.tcl \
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
