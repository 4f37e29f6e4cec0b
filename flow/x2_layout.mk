# release 3.0: the two-engine derivative, a top of its own around two
# engines of release 2.1, laid out by the grade top's stages with a
# floorplan, scan stitching and clock trunk of its own

X2_BUILD := build/ldpc_top_x2
X2_PATCHES := $(LP_PATCHES) $(sort $(wildcard patches/two_engines/*.patch))

# The grade top's rules serve the derivative with the variables below.
# Release 2.1's engine views stand as they are, and the remaining stages
# are release 2.1's top stages.
X2_TOP_VARS = TOP_1200_BUILD=$(X2_BUILD) TOP_1200_PATCHES="$(X2_PATCHES)" \
	TOP_1200_SDC=sdc/ldpc_top_x2_gates.sdc TOP_1200_SDC_INCLUDES="sdc/grade_1200.tcl sdc/ldpc_top_x2.sdc" \
	TOP_1200_ENGINE_VIEWS=$(LP_ENGINE_BUILD) TOP_SCRIPT_1_floorplan=floorplan_x2 TOP_1200_HOOK_1_floorplan= \
	TOP_1200_INPUT_1_floorplan=$(X2_BUILD)/synth.v TOP_SCRIPT_4_gpl=place_x2 TOP_SCRIPT_5_cts=clock_tree_x2 \
	TOP_SCRIPT_6_groute=global_route_lp TOP_1200_HOOK_6_groute="flow/ldpc_top/grade_vt_lp.tcl flow/ldpc_top/grade_ports.tcl" \
	TOP_1200_WRAPPER=flow/ldpc_top/lp_stage.tcl TOP_1200_WRAPPER_FILES="flow/ldpc_top/lp_stage.tcl flow/port_reference.tcl" \
	TOP_1200_CHECKS=build/checks_x2 TOP_1200_SPARES=runs/spares/ldpc_top_x2.csv

.PHONY: x2-source synth-top-x2 place-top-x2 top-x2
x2-source:
	$(MAKE) --no-print-directory grade-source $(X2_TOP_VARS)

synth-top-x2: x2-source
	$(MAKE) --no-print-directory synth-top-1200 $(X2_TOP_VARS)

place-top-x2: x2-source
	$(MAKE) --no-print-directory $(X2_BUILD)/4_place.odb timing-top-1200 check-top-x2 $(X2_TOP_VARS)

top-x2: x2-source
	$(MAKE) --no-print-directory $(X2_BUILD)/4_place.odb timing-top-1200 check-top-x2 gds-top-1200 image-top-1200 \
	  check-routed-top-x2 $(X2_TOP_VARS)

# the floorplan against the two-engine rules, placed and routed, and the
# hand-written bad floorplan, which must fail on each rule it breaks
X2_FLOORPLAN_CHECK = python3 scripts/check_top_floorplan.py --rules two-engine
X2_FLOORPLAN_LEFS = $(LP_ENGINE_BUILD)/ldpc_engine.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
X2_FLOORPLAN_FAULT = tests/cases/ldpc_top_x2_floorplan_bad.def
X2_FLOORPLAN_FAULT_LEFS = tests/cases/ldpc_engine_outline.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
X2_FLOORPLAN_FAULTS := "outline ratio 1.1905, not 2:1" "u_engine0 and u_engine1 are not in one row" \
	"staging RAM .*g_staging.4.* is not in the west half" "channel between engines is -141.372 um" \
	"pin rd_valid at y 105.840 is outside the channel's mouth" "core_clk at x 100.000, not below the engines' clock pins"
.PHONY: check-top-x2 check-routed-top-x2 check-floorplan-x2-fault
check-top-x2: $(X2_BUILD)/4_place.odb
	$(X2_FLOORPLAN_CHECK) $(X2_BUILD)/4_place.def $(X2_FLOORPLAN_LEFS)

check-routed-top-x2: $(X2_BUILD)/final.odb
	$(X2_FLOORPLAN_CHECK) $(X2_BUILD)/final.def $(X2_FLOORPLAN_LEFS) --stage routed $(addprefix --cell-lef ,$(TOP_CELL_LEFS))

check-floorplan-x2-fault:
	@mkdir -p build/checks_x2
	$(X2_FLOORPLAN_CHECK) $(X2_FLOORPLAN_FAULT) $(X2_FLOORPLAN_FAULT_LEFS) > build/checks_x2/floorplan_fault.log 2>&1; \
	  test $$? -eq 1 || { cat build/checks_x2/floorplan_fault.log; echo "the two-engine rules passed $(X2_FLOORPLAN_FAULT)"; exit 1; }
	@for fault in $(X2_FLOORPLAN_FAULTS); do \
	  grep "^FAIL $$fault" build/checks_x2/floorplan_fault.log \
	    || { cat build/checks_x2/floorplan_fault.log; echo "no failure '$$fault' on $(X2_FLOORPLAN_FAULT)"; exit 1; }; \
	done

# The whole run of the derivative's top. Its power run comes first, since
# the RAMs' additions for the drop analysis follow from it, and the whole
# run then reads the table. Release 2.1's engine run must exist, since the
# levels check and the table read it.
SIGNOFF_X2_OUT = build/signoff/ldpc_top_x2
X2_POWER_VARS = POWER_TOP=ldpc_top_x2 POWER_TOP_SDC=sdc/ldpc_top_x2.sdc
.PHONY: signoff-top-x2-run spare-list-top-x2 checks-x2
signoff-top-x2-run: x2-source
	signoff run signoff/ldpc_top_x2.toml -j $(THREADS) --only power --out $(SIGNOFF_X2_OUT)
	$(MAKE) --no-print-directory power-table-top $(X2_POWER_VARS)
	signoff run signoff/ldpc_top_x2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_X2_OUT)

# the derivative's committed spare list, after a change of its layout
spare-list-top-x2:
	$(MAKE) --no-print-directory spare-list-top-1200 $(X2_TOP_VARS)

# The project's own checks on the derivative's top, with release 2.1's
# engine and its run: flat timing, targets and decap with both engines in
# place, macro power, power by group and the drop estimate by the
# derivative's own table, the engine run's share of the drop, the reset
# simulation and the gating check on its patched RTL, the scan shift, the
# spares, the routed floorplan and the memory macros' clock arrivals.
X2_CHECK_VARS = CHECK_ENGINE_NETLIST=$(LP_ENGINE_BUILD)/final.v CHECK_ENGINE_DEF=$(LP_ENGINE_BUILD)/final.def \
	CHECK_ENGINE_LEF=$(LP_ENGINE_BUILD)/ldpc_engine.lef CHECK_TOP_NETLIST=$(X2_BUILD)/final.v \
	CHECK_TOP_DEF=$(X2_BUILD)/final.def CHECKS_BUILD=build/checks_x2 \
	CHECK_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_LP_OUT) CHECK_TOP_SIGNOFF=$(SIGNOFF_X2_OUT) \
	FLAT_SDC=sdc/ldpc_top_x2.sdc FLAT_ENGINES="u_engine0 u_engine1" TARGETS_ARGS="--engines 2 --top-rules two-engine"
checks-x2: x2-source
	@status=0; \
	$(MAKE) --no-print-directory -k flat-timing check-targets decap-summary $(X2_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory -k macro-power-grade power-groups-grade ir-top-grade ir-top-grade-fault levels-budget \
	  levels-budget-fault $(X2_POWER_VARS) || status=1; \
	$(MAKE) --no-print-directory -k checks-x2-rtl || status=1; \
	$(MAKE) --no-print-directory -k scan-shift-top-1200 check-spares-top-1200 check-routed-top-x2 check-floorplan-x2-fault \
	  $(X2_TOP_VARS) || status=1; \
	$(MAKE) --no-print-directory -k macro-arrivals $(X2_CHECK_VARS) ARRIVALS_ENGINE_SDC=sdc/ldpc_engine_1200_func.sdc || status=1; \
	exit $$status

# release 3.0 in make signoff, after release 2.1, whose engine and engine
# run it takes as they are
.PHONY: signoff-x2
signoff-x2: engine
	@status=0; \
	$(MAKE) --no-print-directory engine-1200-lp || status=1; \
	$(MAKE) --no-print-directory top-x2 || status=1; \
	$(MAKE) --no-print-directory signoff-top-x2-run || status=1; \
	$(MAKE) --no-print-directory checks-x2 || status=1; \
	exit $$status
