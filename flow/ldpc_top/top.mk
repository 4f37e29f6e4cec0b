# top level: synthesis around the engine views, floorplan, grid, placement and global route

ifndef PNR_RUN
include tools/tools.mk
endif

TOP_BUILD := build/ldpc_top
TOP_SDC := sdc/ldpc_top.sdc
TOP_RTL ?= rtl/ldpc_sync.sv rtl/ldpc_reset_sync.sv rtl/ldpc_clock_gate.sv rtl/ldpc_ram_256x64.sv \
	rtl/ldpc_resets.sv rtl/ldpc_dispatcher.sv rtl/ldpc_collector.sv rtl/ldpc_core_crossing.sv \
	rtl/ldpc_reg_crossing.sv rtl/ldpc_registers.sv rtl/ldpc_top.sv
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The engine is a hardened block: the top reads its abstract and its
# slow-corner timing view, never its RTL.
ENGINE_LEF ?= build/ldpc_engine/ldpc_engine.lef
ENGINE_LIB ?= build/ldpc_engine/ldpc_engine_slow.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(ENGINE_LIB)
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ENGINE_LEF)
TOP_FLOW_ENV = TOP_BUILD=$(TOP_BUILD) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB)
TOP_VIEWS := flow/ldpc_top/views.tcl $(TOP_SDC) $(ENGINE_LEF) $(ENGINE_LIB)

.PHONY: synth-top place-top groute-top timing-top images-top check-top early-top

synth-top: $(TOP_BUILD)/synth.v
place-top: $(TOP_BUILD)/4_place.odb timing-top check-top
groute-top: $(TOP_BUILD)/5_route.odb
timing-top: $(TOP_BUILD)/reports/4_place_timing_func.rpt $(TOP_BUILD)/reports/4_place_timing_shift.rpt

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(ENGINE_LIB) $(ENGINE_LEF)
	@mkdir -p $(TOP_BUILD)
	SYNTH_TOP=ldpc_top SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUTPUT=$@.new \
	SYNTH_REPORTS=$(TOP_BUILD)/reports THREADS=$(THREADS) \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(SYNTH_RUN) > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# one script and one database a stage
# $(1): database, $(2): script, $(3): the stage before
define top_stage
$(TOP_BUILD)/$(1).odb: flow/ldpc_top/$(2).tcl $(3) $(TOP_VIEWS)
	$$(TOP_FLOW_ENV) $$(PNR_RUN) flow/ldpc_top/$(2).tcl > $(TOP_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,2_grid,grid,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_scan,scan_swap,$(TOP_BUILD)/2_grid.odb))
$(eval $(call top_stage,4_place,place,$(TOP_BUILD)/3_scan.odb))
$(eval $(call top_stage,5_route,route,$(TOP_BUILD)/4_place.odb))

# placed timing at the slow corner, in each mode
$(TOP_BUILD)/reports/4_place_timing_%.rpt: $(TOP_BUILD)/4_place.odb flow/ldpc_top/timing.tcl
	SIGNOFF_MODE=$* $(TOP_FLOW_ENV) $(PNR_RUN) flow/ldpc_top/timing.tcl > $(TOP_BUILD)/4_timing_$*.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/4_timing_$*.log; exit 1; }

check-top: $(TOP_BUILD)/4_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_BUILD)/4_place.def $(ENGINE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# pictures of the placement, its density and the congestion, drawn by OpenROAD from DEF
images-top: $(TOP_BUILD)/5_route.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_BUILD))/runtime $(TOP_FLOW_ENV) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/ldpc_top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

early-top: $(TOP_BUILD)/4_place.odb
	signoff run signoff/ldpc_top.toml --early $(TOP_BUILD)/4_place.def --out build/signoff_early_top
