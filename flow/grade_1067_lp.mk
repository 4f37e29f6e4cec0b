# release 1.3: release 2.1's gated design at the 1,067 MHz grade
#
# Release 2.1's RTL, with every memory macro clock gated, laid out anew at
# 937 ps on release 1.2's outlines, pins, macro places and grid. The stages
# are those of the grade's build from source (release 1.1's), with release
# 2.1's memory gate placement, scan order by buffer word, gated clock-tree
# stage, hold margin at global route and enable lead while the clocks are
# ideal. Release 2.1's stage
# wrappers, whose port budgets follow each stage's parasitics, are left out
# as in release 1.1. Build folders of its own.

LP13_SOURCE := build/ldpc_top_lp/source
LP13_PATCHES := $(sort $(wildcard eco/failure_flag/*.patch)) $(sort $(wildcard patches/memory_clock_gating/*.patch)) \
	$(sort $(wildcard patches/load_buffer_and_status/*.patch))
LP13_ENGINE_BUILD := build/ldpc_engine_lp
LP13_TOP_BUILD := build/ldpc_top_lp
LP13_CHECKS := build/checks_lp

# the grade's period, from its engine constraints
LP13_PERIOD_NS := $(shell awk '$$1 == "create_clock" && /-name core_clk/ { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) / 1000 }' \
	sdc/ldpc_engine_func.sdc)
ifeq ($(LP13_PERIOD_NS),)
$(error sdc/ldpc_engine_func.sdc gives core_clk no period)
endif

# The grade top's rules build the copy and the top with the variables below.
# The top's stages are release 1.1's scripts under the grade wrapper, which
# reads sdc/ldpc_top_lp.sdc in their place, with release 2.1's clock-tree and
# global-route stages. The hooks keep release 1.x's outline and pins and
# report the port interfaces; no stage swaps threshold voltages for 833 ps.
# The top_1200 rules' default wrapper is the grade wrapper alone.
LP13_TOP_VARS = TOP_1200_BUILD=$(LP13_TOP_BUILD) TOP_1200_PATCHES="$(LP13_PATCHES)" TOP_1200_PERIOD_NS=$(LP13_PERIOD_NS) \
	TOP_1200_SDC=sdc/ldpc_top_lp.sdc TOP_1200_SDC_INCLUDES=sdc/ldpc_top.sdc \
	TOP_1200_ENGINE_VIEWS=$(LP13_ENGINE_BUILD) TOP_SCRIPT_5_cts=clock_tree_lp TOP_SCRIPT_6_groute=global_route_lp \
	TOP_1200_HOOK_6_groute=flow/ldpc_top/grade_ports.tcl \
	TOP_1200_CHECKS=$(LP13_CHECKS) TOP_1200_SPARES=runs/spares/ldpc_top_lp.csv

# The copy holds release 2.1's RTL and bench to the byte, which the second
# recipe shows; only its design file differs, by period and constraints.
.PHONY: source-1067-lp source-1067-lp-compare
source-1067-lp:
	$(MAKE) --no-print-directory grade-source $(LP13_TOP_VARS)

source-1067-lp-compare: source-1067-lp lp-source
	diff -r $(LP13_SOURCE)/rtl $(LP_SOURCE)/rtl
	diff -r $(LP13_SOURCE)/tb $(LP_SOURCE)/tb
	@echo "$(LP13_SOURCE): rtl/ and tb/ the same bytes as $(LP_SOURCE)"

# engine
# Release 1.1's stages on release 1.x's outline, with release 2.1's gated
# clock-tree and global-route stages.
LP13_ENGINE_VARS = ENGINE_BUILD=$(LP13_ENGINE_BUILD) ENGINE_DESIGN=designs/ldpc_engine_lp.json \
	ENGINE_SDC=sdc/ldpc_engine_lp_func.sdc ENGINE_SDC_INCLUDES=sdc/ldpc_engine_func.sdc \
	ENGINE_SCRIPT_1_floorplan=floorplan_kept ENGINE_EXTRA_1_floorplan=$(GRADE_ENGINE_OUTLINE) \
	ENGINE_SCRIPT_6_stitch=scan_stitch_grouped ENGINE_EXTRA_6_stitch=flow/scan_stitch.tcl \
	ENGINE_SCRIPT_8_cts=clock_tree_lp ENGINE_SCRIPT_9_groute=global_route_lp ENGINE_OUTLINE=$(GRADE_ENGINE_OUTLINE)

# The placed check's utilization forecast (the routed target over release
# 1.0's growth) and local density limit are unmet by the gated netlist on
# this outline, 52.1% against 50.5% +-1 and 70.8% against 70% (record e34).
# Its report is kept and printed, and the routed check binds.
LP13_PLACED_CHECK = $(LP13_ENGINE_BUILD)/reports/placed_check.txt
.PHONY: engine-1067-lp place-engine-1067-lp placed-check-1067-lp classes-engine-1067-lp gates-engine-1067-lp
place-engine-1067-lp: source-1067-lp $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory $(LP13_ENGINE_BUILD)/7_place.odb $(LP13_ENGINE_BUILD)/reports/place_timing.rpt $(LP13_ENGINE_VARS)
	$(MAKE) --no-print-directory placed-check-1067-lp

placed-check-1067-lp:
	python3 scripts/check_floorplan.py $(LP13_ENGINE_BUILD)/7_place.def --density-picture $(LP13_ENGINE_BUILD)/reports/density.png \
	  > $(LP13_PLACED_CHECK) 2>&1; echo "exit $$?" >> $(LP13_PLACED_CHECK)
	@grep -v "^  pair \|^  chain " $(LP13_PLACED_CHECK)
	@grep -q "^FAIL" $(LP13_PLACED_CHECK) && echo "placed check of release 1.3 unmet, listed in the release notes; the routed check binds" || true

engine-1067-lp: place-engine-1067-lp
	$(MAKE) --no-print-directory gds-engine views-engine route-image-engine ir-engine check-routed-engine $(LP13_ENGINE_VARS)

classes-engine-1067-lp:
	CLASS_MEMORY_GATES=1 $(MAKE) --no-print-directory classes-engine $(LP13_ENGINE_VARS)

gates-engine-1067-lp:
	for stage in 8_cts 9_groute final; do \
	  GATE_STAGE=$$stage $(MAKE) --no-print-directory -s engine-gate-report $(LP13_ENGINE_VARS) || exit 1; \
	done

# top
.PHONY: top-1067-lp place-top-1067-lp gates-top-1067-lp
place-top-1067-lp: source-1067-lp
	$(MAKE) --no-print-directory place-top-1200 $(LP13_TOP_VARS)

top-1067-lp: source-1067-lp
	$(MAKE) --no-print-directory place-top-1200 gds-top-1200 image-top-1200 check-routed-top-1200 $(LP13_TOP_VARS)

gates-top-1067-lp:
	for stage in 4_place 5_cts 6_groute final; do \
	  GATE_STAGE=$$stage TOP_BUILD=$(LP13_TOP_BUILD) TOP_PIN_SOURCE=$(TOP_1200_PIN_SOURCE) ENGINE_LEF=$(LP13_ENGINE_BUILD)/ldpc_engine.lef \
	    ENGINE_LIB=$(LP13_ENGINE_BUILD)/ldpc_engine_slow.lib TOP_SDC=sdc/ldpc_top_lp.sdc TOP_STAGE=flow/ldpc_top/gate_enables.tcl \
	    $(PNR_RUN) flow/ldpc_top/grade_stage.tcl > $(LP13_TOP_BUILD)/gates_$$stage.log 2>&1 \
	    || { tail -20 $(LP13_TOP_BUILD)/gates_$$stage.log; exit 1; }; \
	  cat $(LP13_TOP_BUILD)/reports/$${stage}_gate_enables.rpt; \
	done

# whole runs, the engine's first, since the top's levels check reads it
# Each level's power run comes first, since its memories' additions for the
# drop analysis follow from it, and the whole run then reads the table.
SIGNOFF_ENGINE_LP13_OUT = build/signoff/ldpc_engine_lp
SIGNOFF_TOP_LP13_OUT = build/signoff/ldpc_top_lp
LP13_POWER_VARS = POWER_ENGINE=ldpc_engine_lp POWER_TOP=ldpc_top_lp POWER_TOP_SDC=sdc/ldpc_top.sdc
.PHONY: signoff-engine-1067-lp-run signoff-top-1067-lp-run
signoff-engine-1067-lp-run: source-1067-lp
	signoff run signoff/ldpc_engine_lp.toml -j $(THREADS) --only power --out $(SIGNOFF_ENGINE_LP13_OUT)
	$(MAKE) --no-print-directory power-table-engine $(LP13_POWER_VARS)
	signoff run signoff/ldpc_engine_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ENGINE_LP13_OUT)

signoff-top-1067-lp-run: source-1067-lp
	signoff run signoff/ldpc_top_lp.toml -j $(THREADS) --only power --out $(SIGNOFF_TOP_LP13_OUT)
	$(MAKE) --no-print-directory power-table-top $(LP13_POWER_VARS)
	signoff run signoff/ldpc_top_lp.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_LP13_OUT)

# the project's own checks on both levels, as release 2.1's
LP13_ENGINE_SPARES := runs/spares/ldpc_engine_lp.csv
LP13_CHECK_VARS = CHECK_ENGINE_NETLIST=$(LP13_ENGINE_BUILD)/final.v CHECK_ENGINE_DEF=$(LP13_ENGINE_BUILD)/final.def \
	CHECK_ENGINE_LEF=$(LP13_ENGINE_BUILD)/ldpc_engine.lef CHECK_TOP_NETLIST=$(LP13_TOP_BUILD)/final.v \
	CHECK_TOP_DEF=$(LP13_TOP_BUILD)/final.def CHECKS_BUILD=$(LP13_CHECKS) \
	CHECK_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_LP13_OUT) CHECK_TOP_SIGNOFF=$(SIGNOFF_TOP_LP13_OUT) \
	FLAT_SDC=sdc/ldpc_top.sdc MACRO_POWER_TOP_CONFIG=signoff/ldpc_top_lp.power.toml \
	CHECK_ENGINE_SPARES_LIST=$(LP13_ENGINE_SPARES)
LP13_RTL_PATCHED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(LP13_PATCHES))
LP13_GATES_VARS = GATES_ENGINE_DEF=$(LP13_ENGINE_BUILD)/final.def GATES_TOP_DEF=$(LP13_TOP_BUILD)/final.def CHECKS_BUILD=$(LP13_CHECKS)

.PHONY: checks-1067-lp reset-x-1067-lp spare-list-engine-1067-lp
reset-x-1067-lp: source-1067-lp
	python3 scripts/reset_x.py engine --simulator '$(SIM_RTL_RUN)' --work $(LP13_CHECKS)/reset_x_engine \
	  $(foreach file,$(filter $(ENGINE_RTL),$(LP13_RTL_PATCHED)),--replace $(file)=$(LP13_SOURCE)/$(file))
	python3 scripts/reset_x.py top --simulator '$(SIM_RTL_RUN)' --work $(LP13_CHECKS)/reset_x_top \
	  $(foreach file,$(LP13_RTL_PATCHED),--replace $(file)=$(LP13_SOURCE)/$(file))

checks-1067-lp: source-1067-lp
	@status=0; \
	$(MAKE) --no-print-directory source-1067-lp-compare || status=1; \
	$(MAKE) --no-print-directory -k scan-shift-engine flat-timing check-targets check-spares-engine decap-summary \
	  $(LP13_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k macro-power-grade power-groups-grade ir-top-grade ir-top-grade-fault \
	  $(LP13_POWER_VARS) || status=1; \
	$(MAKE) --no-print-directory -k levels-budget-lp13 levels-budget-lp13-fault || status=1; \
	$(MAKE) --no-print-directory -k reset-x-1067-lp || status=1; \
	$(MAKE) --no-print-directory -k gating-check gating-check-faults GATING_SOURCE=$(LP13_SOURCE) CHECKS_BUILD=$(LP13_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k check-gates-faults $(LP13_GATES_VARS) || status=1; \
	$(MAKE) --no-print-directory -k checks-top-1200 $(LP13_TOP_VARS) || status=1; \
	$(MAKE) --no-print-directory -k macro-arrivals $(LP13_CHECK_VARS) ARRIVALS_ENGINE_SDC=sdc/ldpc_engine_func.sdc || status=1; \
	exit $$status

# the engine's committed spare list, after a change of its layout
spare-list-engine-1067-lp:
	python3 scripts/check_spares.py list --level ldpc_engine --def $(LP13_ENGINE_BUILD)/final.def --definition flow/spares.json \
	  --output $(LP13_ENGINE_SPARES)
