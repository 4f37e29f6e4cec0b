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
