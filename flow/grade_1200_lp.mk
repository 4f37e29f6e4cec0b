# release 2.1: the 1,200 MHz grade with memory clock gating, built from
# release 2.0's sources with the gating patches, in build folders of its
# own, on release 2.0's outlines, pins and macro places

LP_SOURCE := build/ldpc_top_1200_lp/source
LP_PATCHES := $(sort $(wildcard eco/failure_flag/*.patch)) $(sort $(wildcard eco/grade_1200/*.patch)) \
	$(sort $(wildcard patches/memory_clock_gating/*.patch))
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
	ENGINE_SCRIPT_8_cts=clock_tree_lp ENGINE_SCRIPT_9_groute=global_route_lp ENGINE_OUTLINE=$(GRADE_ENGINE_OUTLINE) \
	ENGINE_WRAPPER=flow/lp_stage.tcl ENGINE_WRAPPER_FILES="flow/lp_stage.tcl flow/port_reference.tcl"

.PHONY: engine-1200-lp place-engine-1200-lp classes-engine-1200-lp
place-engine-1200-lp: lp-source $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory place-engine $(LP_ENGINE_VARS)

engine-1200-lp: lp-source $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory engine $(LP_ENGINE_VARS)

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
signoff-engine-1200-lp-run: lp-source
	signoff run signoff/ldpc_engine_1200_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ENGINE_LP_OUT)

signoff-top-1200-lp-run: lp-source
	signoff run signoff/ldpc_top_1200_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_LP_OUT)

# each macro pin's clock arrival against its partner registers after the
# tree, at global route and routed
.PHONY: gates-engine-1200-lp
gates-engine-1200-lp:
	for stage in 8_cts 9_groute final; do \
	  GATE_STAGE=$$stage $(MAKE) --no-print-directory -s engine-gate-report $(LP_ENGINE_VARS) || exit 1; \
	done
gating-check gating-check-faults: lp-source

# the top's own drop estimate at the variant's workload power, from its
# whole runs
LP_ENGINE_IR = $(SIGNOFF_ENGINE_LP_OUT)/ir
LP_TOP_POWER = $(SIGNOFF_TOP_LP_OUT)/power/instances.tsv
.PHONY: ir-top-1200-lp checks-1200-lp reset-x-1200-lp spare-list-engine-1200-lp
ir-top-1200-lp:
	$(MAKE) --no-print-directory ir-top-1200 $(LP_TOP_VARS) GRADE_ENGINE_IR=$(LP_ENGINE_IR) GRADE_TOP_POWER=$(LP_TOP_POWER)

# The project's own checks on both levels of the variant. The reset
# simulations read the variant's patched RTL, and the gating check runs on
# the workload with its two bad inputs.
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
	$(MAKE) --no-print-directory -k scan-shift-engine flat-timing check-targets macro-power \
	  check-spares-engine decap-summary $(LP_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k reset-x-1200-lp gating-check gating-check-faults || status=1; \
	$(MAKE) --no-print-directory -k checks-top-1200 $(LP_TOP_VARS) || status=1; \
	exit $$status

# the variant engine's committed spare list, after a change of its layout
spare-list-engine-1200-lp:
	python3 scripts/check_spares.py list --level ldpc_engine --def $(LP_ENGINE_BUILD)/final.def --definition flow/spares.json \
	  --output $(LP_ENGINE_SPARES)
