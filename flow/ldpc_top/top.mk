# top level: synthesis around the engine views, floorplan, grid, placement,
# clock tree, routing, fill, GDS and pictures
#
# Each stage has a stamp that holds the hashes of its inputs and is written
# only when they change, so a stage runs again only when the content of a
# script, the constraints, the engine's views or the stage before it has
# changed.

ifndef PNR_RUN
include tools/tools.mk
endif

TOP_BUILD := build/ldpc_top
TOP_SDC := sdc/ldpc_top.sdc
TOP_RTL ?= rtl/ldpc_sync.sv rtl/ldpc_reset_sync.sv rtl/ldpc_clock_gate.sv rtl/ldpc_ram_256x64.sv \
	rtl/ldpc_resets.sv rtl/ldpc_dispatcher.sv rtl/ldpc_collector.sv rtl/ldpc_core_crossing.sv \
	rtl/ldpc_reg_crossing.sv rtl/ldpc_registers.sv rtl/ldpc_top.sv
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# The engine is a hardened block: the top reads its abstract, its timing
# view of each corner and its GDS, never its RTL.
ENGINE_VIEWS ?= $(or $(ENGINE_BUILD),build/ldpc_engine)
ENGINE_LEF ?= $(ENGINE_VIEWS)/ldpc_engine.lef
ENGINE_LIB ?= $(ENGINE_VIEWS)/ldpc_engine_slow.lib
ENGINE_CORNER_LIBS = $(ENGINE_LIB) $(ENGINE_VIEWS)/ldpc_engine_fast.lib
ENGINE_GDS ?= $(ENGINE_VIEWS)/final.gds
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(ENGINE_LIB)
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ENGINE_LEF)
TOP_FLOW_ENV = TOP_BUILD=$(TOP_BUILD) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB)
TOP_FLOW_COMMON = flow/ldpc_top/common.tcl $(TOP_SDC) $(ENGINE_LEF) $(ENGINE_CORNER_LIBS)

# $(1): stamp, $(2): input files, $(3): command whose output joins the stamp
define top_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth-top place-top cts-top groute-top route-top final-top gds-top images-top image-top \
	timing-top check-top check-routed-top power-top ir-top slack-top early-top top-layout TOP_FORCE

synth-top: $(TOP_BUILD)/synth.v
place-top: $(TOP_BUILD)/4_place.odb timing-top check-top
cts-top: $(TOP_BUILD)/5_cts.odb
groute-top: $(TOP_BUILD)/6_groute.odb
route-top: $(TOP_BUILD)/7_route.odb
final-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds
image-top: $(TOP_BUILD)/reports/routed.png $(TOP_BUILD)/reports/routed_spares.png
power-top: signoff/ldpc_top.power.toml
top-layout: place-top gds-top image-top check-routed-top power-top

# synthesis
$(TOP_BUILD)/synth.stamp: TOP_FORCE
	$(call top_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS),$(SYNTH_VERSION))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	SYNTH_TOP=ldpc_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUTPUT=$@.new \
	SYNTH_REPORTS=$(TOP_BUILD)/reports THREADS=$(THREADS) \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# layout stages, one script and one database each; the stage before is an
# order-only prerequisite, since its content is in the stamp
TOP_STAGES := 1_floorplan 2_grid 3_scan 4_gpl 4_spares 4_place 5_cts 6_groute 6_decap 7_route final
TOP_SCRIPT_1_floorplan := floorplan
TOP_SCRIPT_2_grid := grid
TOP_SCRIPT_3_scan := scan_swap
TOP_SCRIPT_4_gpl := place
TOP_SCRIPT_4_spares := spare_cells
TOP_SCRIPT_4_place := legalize
TOP_SCRIPT_5_cts := clock_tree
TOP_SCRIPT_6_groute := global_route
TOP_SCRIPT_6_decap := decap_cells
TOP_SCRIPT_7_route := detail_route
TOP_SCRIPT_final := finish
TOP_INPUT_1_floorplan := $(TOP_BUILD)/synth.v
TOP_INPUT_2_grid := $(TOP_BUILD)/1_floorplan.odb
TOP_INPUT_3_scan := $(TOP_BUILD)/2_grid.odb
TOP_INPUT_4_gpl := $(TOP_BUILD)/3_scan.odb
TOP_INPUT_4_spares := $(TOP_BUILD)/4_gpl.odb
TOP_EXTRA_4_spares := flow/spares.tcl flow/spare_sites.py flow/spares.json $(TOP_BUILD)/synth.v
TOP_INPUT_4_place := $(TOP_BUILD)/4_spares.odb
TOP_INPUT_5_cts := $(TOP_BUILD)/4_place.odb
TOP_INPUT_6_groute := $(TOP_BUILD)/5_cts.odb
TOP_INPUT_6_decap := $(TOP_BUILD)/6_groute.odb
TOP_EXTRA_6_decap := flow/decap.tcl
TOP_INPUT_7_route := $(TOP_BUILD)/6_decap.odb
TOP_INPUT_final := $(TOP_BUILD)/7_route.odb

define top_stage
$(TOP_BUILD)/$(1).stamp: TOP_FORCE | $(TOP_INPUT_$(1))
	$$(call top_stamp,$$@,flow/ldpc_top/$(TOP_SCRIPT_$(1)).tcl $(TOP_FLOW_COMMON) $(TOP_INPUT_$(1)) $(TOP_EXTRA_$(1)),$$(PNR_VERSION))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	$$(TOP_FLOW_ENV) $$(PNR_RUN) flow/ldpc_top/$(TOP_SCRIPT_$(1)).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# placed timing at the slow corner, in each mode
timing-top: $(TOP_BUILD)/reports/4_place_timing_func.rpt $(TOP_BUILD)/reports/4_place_timing_shift.rpt
$(TOP_BUILD)/reports/4_place_timing_%.rpt: $(TOP_BUILD)/4_place.odb flow/ldpc_top/timing.tcl flow/ldpc_top/common.tcl
	SIGNOFF_MODE=$* $(TOP_FLOW_ENV) $(PNR_RUN) flow/ldpc_top/timing.tcl > $(TOP_BUILD)/4_timing_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/4_timing_$*.log; exit 1; }

# the floorplan, placed and routed
check-top: $(TOP_BUILD)/4_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/4_place.def $(ENGINE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check-routed-top: $(TOP_BUILD)/final.odb
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/final.def $(ENGINE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --stage routed $(addprefix --cell-lef ,$(TOP_CELL_LEFS))

# The GDS merges the kit's cell layouts and the engine's own GDS into the
# routed DEF. The RAMs have no layout in the kit and stay empty cells.
TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_BUILD)/final_gds.stamp: TOP_FORCE | $(TOP_BUILD)/final.odb
	$(call top_stamp,$@,flow/stream.py flow/ldpc_top/stream.py $(TOP_BUILD)/final.def $(TOP_CELL_LEFS) $(TOP_CELL_GDS) $(TOP_MACRO_LEFS) $(ENGINE_GDS),$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final_gds.stamp
	$(PYTHON_EXE) flow/ldpc_top/stream.py --def $(TOP_BUILD)/final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs "$(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" --cells "$(TOP_CELL_GDS)" --block ldpc_engine=$(ENGINE_GDS) \
	  --empty 'fake.*' --output $@.new > $(TOP_BUILD)/stream.log 2>&1 || { tail -20 $(TOP_BUILD)/stream.log; exit 1; }
	mv $@.new $@

# pictures of the placement, its density and the congestion, and of the
# routed layout, drawn by OpenROAD from DEF
TOP_IMAGE_ENV = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_BUILD))/runtime $(TOP_FLOW_ENV)
images-top: $(TOP_BUILD)/4_place.odb
	$(TOP_IMAGE_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit flow/ldpc_top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

$(TOP_BUILD)/reports/routed.png: $(TOP_BUILD)/final.odb flow/ldpc_top/route_image.tcl
	@mkdir -p $(TOP_BUILD)/runtime
	$(TOP_IMAGE_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit flow/ldpc_top/route_image.tcl > $(TOP_BUILD)/route_image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/route_image.log; exit 1; }

# the routed layout with its spare clusters framed, drawn by KLayout
$(TOP_BUILD)/reports/routed_spares.png: $(TOP_BUILD)/final.gds flow/spare_image.py
	$(PYTHON_EXE) flow/spare_image.py --gds $(TOP_BUILD)/final.gds --def $(TOP_BUILD)/final.def \
	  --lefs "$(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" --output $@

# supply sources of the static drop analysis, on the M9 straps under the
# bumps, and the RAMs' added power, in the sign-off configuration's form
signoff/ldpc_top.power.toml: $(TOP_BUILD)/final.odb scripts/top_bump_points.py scripts/macro_power.py
	python3 scripts/top_bump_points.py $(TOP_BUILD)/final.def > $@.new
	mv $@.new $@

# An estimate of the drop with the same sources. The top's cells draw the
# power of the top's whole sign-off run on this layout, and the engines draw
# their current at the joints as in the engine's whole run. Both runs come
# first in make signoff, so the target is not part of top-layout.
ENGINE_IR ?= build/signoff/ldpc_engine/ir
TOP_POWER ?= build/signoff/ldpc_top/power/instances.tsv
TOP_POWER_CONFIG ?= signoff/ldpc_top.power.toml
$(ENGINE_IR)/VDD.current.csv $(ENGINE_IR)/VSS.current.csv $(TOP_POWER):
	@echo "$@ is missing: it comes from a whole sign-off run of its level"; exit 1

$(TOP_BUILD)/reports/ir_drop.rpt: $(TOP_BUILD)/final.odb flow/ldpc_top/ir_drop.tcl flow/ldpc_top/common.tcl scripts/top_bump_points.py \
	  scripts/engine_joint_currents.py scripts/engine_feed_points.py scripts/macro_power.py $(TOP_POWER_CONFIG) \
	  $(TOP_POWER) $(ENGINE_IR)/VDD.current.csv $(ENGINE_IR)/VSS.current.csv
	ENGINE_IR=$(ENGINE_IR) TOP_POWER=$(TOP_POWER) TOP_POWER_CONFIG=$(TOP_POWER_CONFIG) $(TOP_FLOW_ENV) $(PNR_RUN) flow/ldpc_top/ir_drop.tcl > $(TOP_BUILD)/ir_drop.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/ir_drop.log; exit 1; }
ir-top: $(TOP_BUILD)/reports/ir_drop.rpt

# slack, electrical limits and clock trees of the routed top by the sign-off command
slack-top: $(TOP_BUILD)/final.gds
	signoff run signoff/ldpc_top.toml -j $(THREADS) --only slack,electrical,clocks --out build/so_top_slack

early-top: $(TOP_BUILD)/4_place.odb
	signoff run signoff/ldpc_top.toml --early $(TOP_BUILD)/4_place.def --out build/signoff_early_top

TOP_FORCE:
