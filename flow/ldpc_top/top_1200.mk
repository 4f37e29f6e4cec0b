# top of the 1,200 MHz grade: release 1.2's sources in a copy of the grade's
# own, laid out by the top flow's stages under the grade's constraints and
# around the grade's engine views, with the outline of release 1.x

ifndef PNR_RUN
include tools/tools.mk
endif

TOP_1200_BUILD ?= build/ldpc_top_1200
TOP_1200_SOURCE := $(TOP_1200_BUILD)/source
TOP_1200_SDC := sdc/ldpc_top_1200.sdc
TOP_1200_SDC_INCLUDES := sdc/grade_1200.tcl

# The grade's period is set in the constraints alone, and the design file
# takes it from there.
TOP_1200_PERIOD_NS := $(shell awk '$$1 == "set" && $$2 == "grade_period" { print $$3 / 1000 }' $(TOP_1200_SDC_INCLUDES))
ifeq ($(TOP_1200_PERIOD_NS),)
$(error $(TOP_1200_SDC_INCLUDES) sets no grade_period)
endif

# release 1.2's patches, then the grade's own, if any, in name order
TOP_1200_PATCHES := $(sort $(wildcard eco/failure_flag/*.patch)) $(sort $(wildcard eco/grade_1200/*.patch))

.PHONY: grade-source
grade-source: $(TOP_1200_SOURCE)/design.json
$(TOP_1200_SOURCE)/design.json: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(TOP_1200_PATCHES) \
	  $(TOP_1200_SDC_INCLUDES) scripts/eco_source.py
	python3 scripts/eco_source.py --design design.json --source $(TOP_1200_SOURCE) \
	  --period core_clk=$(TOP_1200_PERIOD_NS) --sdc $(TOP_1200_SDC) $(TOP_1200_PATCHES)

# The engine's views of the grade. Release 1.x's views can stand in while
# the grade's engine is not built:
#   make top-1200 TOP_1200_ENGINE_VIEWS=build/ldpc_engine
TOP_1200_ENGINE_VIEWS ?= build/ldpc_engine_1200
TOP_1200_ENGINE_LEF := $(TOP_1200_ENGINE_VIEWS)/ldpc_engine.lef
TOP_1200_ENGINE_LIB := $(TOP_1200_ENGINE_VIEWS)/ldpc_engine_slow.lib
TOP_1200_ENGINE_GDS := $(TOP_1200_ENGINE_VIEWS)/final.gds
TOP_1200_ENGINE_CORNER_LIBS := $(TOP_1200_ENGINE_LIB) $(TOP_1200_ENGINE_VIEWS)/ldpc_engine_fast.lib
TOP_1200_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TOP_1200_ENGINE_LIB)
TOP_1200_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_1200_ENGINE_LEF)
TOP_1200_RTL = $(patsubst rtl/%,$(TOP_1200_SOURCE)/rtl/%,$(TOP_RTL))

.PHONY: synth-top-1200 place-top-1200 cts-top-1200 groute-top-1200 route-top-1200 timing-top-1200 \
	check-top-1200 check-routed-top-1200 gds-top-1200 image-top-1200 slack-top-1200 top-1200 TOP_1200_FORCE

# synthesis
synth-top-1200: $(TOP_1200_BUILD)/synth.v
$(TOP_1200_BUILD)/synth.stamp: TOP_1200_FORCE | $(TOP_1200_SOURCE)/design.json
	$(call top_stamp,$@,$(TOP_1200_RTL) $(TOP_1200_SDC) $(TOP_1200_SDC_INCLUDES) tools/synth.tcl $(TOP_1200_MACRO_LIBS) $(TOP_1200_MACRO_LEFS),$(SYNTH_VERSION))

$(TOP_1200_BUILD)/synth.v: $(TOP_1200_BUILD)/synth.stamp
	SYNTH_TOP=ldpc_top SYNTH_RTL="$(TOP_1200_RTL)" SYNTH_SDC=$(TOP_1200_SDC) SYNTH_OUTPUT=$@.new \
	SYNTH_REPORTS=$(TOP_1200_BUILD)/reports THREADS=$(THREADS) \
	SYNTH_MACRO_LIBS="$(TOP_1200_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_1200_MACRO_LEFS)" \
	$(SYNTH_RUN) > $(TOP_1200_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_1200_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# layout stages
# Release 1.x's stage scripts run unchanged inside flow/ldpc_top/grade_stage.tcl,
# which reads the grade's constraints where they read sdc/ldpc_top.sdc, and
# runs a stage's grade hooks after it where TOP_1200_HOOK_<stage> names them:
# the outline check after the floorplan, the threshold voltage of the
# cd_ready cone after global routing (reports/6_groute_vt.rpt), and the port
# interfaces' worst slacks (reports/<stage>_ports.rpt) after each stage that
# repairs timing.
TOP_1200_STAGES := $(TOP_STAGES)
# the pins of release 1.x's top, from its floorplan
TOP_1200_PIN_SOURCE := build/ldpc_top/1_floorplan.def
$(TOP_1200_PIN_SOURCE): build/ldpc_top/1_floorplan.odb ;

TOP_1200_HOOK_1_floorplan := flow/ldpc_top/grade_outline.tcl flow/ldpc_top/grade_pins.tcl
$(foreach stage,4_place 5_cts 6_groute final,$(eval TOP_1200_HOOK_$(stage) := flow/ldpc_top/grade_ports.tcl))
TOP_1200_HOOK_6_groute := flow/ldpc_top/grade_vt.tcl flow/ldpc_top/grade_ports.tcl
TOP_1200_INPUT_1_floorplan := $(TOP_1200_BUILD)/synth.v $(TOP_1200_PIN_SOURCE)
$(foreach stage,$(filter-out 1_floorplan,$(TOP_1200_STAGES)),\
  $(eval TOP_1200_INPUT_$(stage) := $(patsubst $(TOP_BUILD)/%,$(TOP_1200_BUILD)/%,$(TOP_INPUT_$(stage)))))
TOP_1200_EXTRA_4_spares := flow/spares.tcl flow/spare_sites.py flow/spares.json $(TOP_1200_BUILD)/synth.v
TOP_1200_EXTRA_6_decap := flow/decap.tcl
TOP_1200_FLOW_ENV = TOP_BUILD=$(TOP_1200_BUILD) TOP_PIN_SOURCE=$(TOP_1200_PIN_SOURCE) ENGINE_LEF=$(TOP_1200_ENGINE_LEF) ENGINE_LIB=$(TOP_1200_ENGINE_LIB) \
	TOP_SDC=$(TOP_1200_SDC)
TOP_1200_FLOW_COMMON = flow/ldpc_top/grade_stage.tcl flow/ldpc_top/common.tcl $(TOP_1200_SDC) $(TOP_1200_SDC_INCLUDES) \
	$(TOP_1200_ENGINE_LEF) $(TOP_1200_ENGINE_CORNER_LIBS) $(TOP_1200_WRAPPER_FILES)

# a variant's own wrapper around grade_stage.tcl, and the files it reads
TOP_1200_WRAPPER ?= flow/ldpc_top/grade_stage.tcl
TOP_1200_WRAPPER_FILES ?=

# $(1): stage, $(2): its script
define top_1200_stage
$(TOP_1200_BUILD)/$(1).stamp: TOP_1200_FORCE | $(TOP_1200_INPUT_$(1))
	$$(call top_stamp,$$@,$(2) $(TOP_1200_HOOK_$(1)) $(TOP_1200_FLOW_COMMON) $(TOP_1200_INPUT_$(1)) $(TOP_1200_EXTRA_$(1)),$$(PNR_VERSION))

$(TOP_1200_BUILD)/$(1).odb: $(TOP_1200_BUILD)/$(1).stamp
	$$(TOP_1200_FLOW_ENV) TOP_STAGE=$(2) TOP_STAGE_NAME=$(1) TOP_STAGE_HOOK="$(TOP_1200_HOOK_$(1))" \
	  $$(PNR_RUN) $(TOP_1200_WRAPPER) > $(TOP_1200_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_1200_BUILD)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(TOP_1200_STAGES),$(eval $(call top_1200_stage,$(stage),flow/ldpc_top/$(TOP_SCRIPT_$(stage)).tcl)))

place-top-1200: $(TOP_1200_BUILD)/4_place.odb timing-top-1200 check-top-1200
cts-top-1200: $(TOP_1200_BUILD)/5_cts.odb
groute-top-1200: $(TOP_1200_BUILD)/6_groute.odb
route-top-1200: $(TOP_1200_BUILD)/7_route.odb

# placed timing at the slow corner, in each mode
timing-top-1200: $(TOP_1200_BUILD)/reports/4_place_timing_func.rpt $(TOP_1200_BUILD)/reports/4_place_timing_shift.rpt
$(TOP_1200_BUILD)/reports/4_place_timing_%.rpt: $(TOP_1200_BUILD)/4_place.odb flow/ldpc_top/timing.tcl flow/ldpc_top/grade_stage.tcl \
	  flow/ldpc_top/common.tcl $(TOP_1200_SDC) $(TOP_1200_SDC_INCLUDES)
	SIGNOFF_MODE=$* $(TOP_1200_FLOW_ENV) TOP_STAGE=flow/ldpc_top/timing.tcl $(PNR_RUN) flow/ldpc_top/grade_stage.tcl \
	  > $(TOP_1200_BUILD)/4_timing_$*.log 2>&1 || { tail -20 $(TOP_1200_BUILD)/4_timing_$*.log; exit 1; }

# the floorplan, placed and routed
check-top-1200: $(TOP_1200_BUILD)/4_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_1200_BUILD)/4_place.def $(TOP_1200_ENGINE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check-routed-top-1200: $(TOP_1200_BUILD)/final.odb
	python3 scripts/check_top_floorplan.py $(TOP_1200_BUILD)/final.def $(TOP_1200_ENGINE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --stage routed $(addprefix --cell-lef ,$(TOP_CELL_LEFS))

# the GDS, merged as the top's of release 1.x
$(TOP_1200_BUILD)/final_gds.stamp: TOP_1200_FORCE | $(TOP_1200_BUILD)/final.odb
	$(call top_stamp,$@,flow/stream.py flow/ldpc_top/stream.py $(TOP_1200_BUILD)/final.def $(TOP_CELL_LEFS) $(TOP_CELL_GDS) $(TOP_1200_MACRO_LEFS) $(TOP_1200_ENGINE_GDS),$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(TOP_1200_BUILD)/final.gds: $(TOP_1200_BUILD)/final_gds.stamp
	$(PYTHON_EXE) flow/ldpc_top/stream.py --def $(TOP_1200_BUILD)/final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs "$(TOP_CELL_LEFS) $(TOP_1200_MACRO_LEFS)" --cells "$(TOP_CELL_GDS)" --block ldpc_engine=$(TOP_1200_ENGINE_GDS) \
	  --empty 'fake.*' --output $@.new > $(TOP_1200_BUILD)/stream.log 2>&1 || { tail -20 $(TOP_1200_BUILD)/stream.log; exit 1; }
	mv $@.new $@
gds-top-1200: $(TOP_1200_BUILD)/final.gds

# the routed layout, as the top's pictures
$(TOP_1200_BUILD)/reports/routed.png: $(TOP_1200_BUILD)/final.odb flow/ldpc_top/route_image.tcl
	@mkdir -p $(TOP_1200_BUILD)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_1200_BUILD))/runtime $(TOP_1200_FLOW_ENV) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/ldpc_top/route_image.tcl > $(TOP_1200_BUILD)/route_image.log 2>&1 \
	  || { tail -20 $(TOP_1200_BUILD)/route_image.log; exit 1; }

$(TOP_1200_BUILD)/reports/routed_spares.png: $(TOP_1200_BUILD)/final.gds flow/spare_image.py
	$(PYTHON_EXE) flow/spare_image.py --gds $(TOP_1200_BUILD)/final.gds --def $(TOP_1200_BUILD)/final.def \
	  --lefs "$(TOP_CELL_LEFS) $(TOP_1200_MACRO_LEFS)" --output $@
image-top-1200: $(TOP_1200_BUILD)/reports/routed.png $(TOP_1200_BUILD)/reports/routed_spares.png

# supply sources under the bumps, from the grade's routed grid
signoff/ldpc_top_1200.power.toml: $(TOP_1200_BUILD)/final.odb scripts/top_bump_points.py scripts/macro_power.py
	python3 scripts/top_bump_points.py $(TOP_1200_BUILD)/final.def > $@.new
	mv $@.new $@

top-1200: grade-source place-top-1200 gds-top-1200 image-top-1200 check-routed-top-1200 signoff/ldpc_top_1200.power.toml

# The project's own checks of the grade's routed top: scan shift through
# every chain with the engine netlist of TOP_1200_ENGINE_VIEWS, and the
# spares against their definition and the grade's own committed list,
# which make spare-list-top-1200 writes after a change of the layout.
TOP_1200_CHECKS := build/checks_1200
TOP_1200_SPARES := runs/spares/ldpc_top_1200.csv
.PHONY: checks-top-1200 scan-shift-top-1200 check-spares-top-1200 spare-list-top-1200
checks-top-1200: scan-shift-top-1200 check-spares-top-1200

scan-shift-top-1200:
	@mkdir -p $(TOP_1200_CHECKS)
	python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST_RUN)' --top ldpc_top --clocks core_clk,reg_clk \
	  --work $(TOP_1200_CHECKS)/scan_shift_top $(TOP_1200_BUILD)/final.v $(TOP_1200_ENGINE_VIEWS)/final.v

check-spares-top-1200:
	python3 scripts/check_spares.py check --level ldpc_top --def $(TOP_1200_BUILD)/final.def --netlist $(TOP_1200_BUILD)/synth.v \
	  --definition flow/spares.json --lef $(TOP_1200_ENGINE_LEF) --list $(TOP_1200_SPARES)

spare-list-top-1200:
	python3 scripts/check_spares.py list --level ldpc_top --def $(TOP_1200_BUILD)/final.def --definition flow/spares.json \
	  --output $(TOP_1200_SPARES)

# slack, electrical limits and clock trees of the routed top by the sign-off command
slack-top-1200: $(TOP_1200_BUILD)/final.gds
	signoff run signoff/ldpc_top_1200.toml -j $(THREADS) --only slack,electrical,clocks --out build/so_top1200_slack

TOP_1200_FORCE:
