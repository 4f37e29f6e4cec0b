# metal-only change of the routed top: the patched sources, their
# synthesis (the reference for equivalence only), and the change itself,
# applied to the rebuilt release 1.1 layout in build/ldpc_top

ifndef PNR_RUN
include tools/tools.mk
endif

ECO ?= failure_flag
ECO_DIR := eco/$(ECO)
ECO_BUILD ?= build/ldpc_top_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-source

# A copy of rtl/ and tb/ with the patches applied, and a design file that
# names the copies. The frozen sources stay as they are.
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES) scripts/eco_source.py
	python3 scripts/eco_source.py --design design.json --source $(ECO_SOURCE) $(ECO_PATCHES)

# The patched RTL as synthesized, as the top's is. It is the reference of
# the equivalence proof only, and no cell of it enters the layout.
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))
ECO_START := $(TOP_BUILD)/final.odb
ECO_PATCH := $(ECO_DIR)/netlist.eco
ECO_FLOW_ENV = TOP_BUILD=$(ECO_BUILD) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB=$(ENGINE_LIB) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH)

.PHONY: eco-synth eco-layout eco-gds eco-images eco-report ECO_FORCE

eco-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.stamp: ECO_FORCE | $(ECO_SOURCE)/design.json
	$(call top_stamp,$@,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS),$(SYNTH_VERSION))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	SYNTH_TOP=ldpc_top SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUTPUT=$@.new \
	SYNTH_REPORTS=$(ECO_BUILD)/reports THREADS=$(THREADS) \
	SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(SYNTH_RUN) > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	mv $@.new $@

# the change on the routed release 1.1 top: connections, their routing, and
# the final database, netlist and parasitics
ECO_STAGES := eco_connect eco_route final
ECO_INPUT_eco_connect := $(ECO_START)
ECO_EXTRA_eco_connect := $(ECO_PATCH)
ECO_INPUT_eco_route := $(ECO_BUILD)/eco_connect.odb
ECO_INPUT_final := $(ECO_BUILD)/eco_route.odb
ECO_SCRIPT_eco_connect := eco_connect
ECO_SCRIPT_eco_route := eco_route
ECO_SCRIPT_final := eco_finish

define eco_stage
$(ECO_BUILD)/$(1).stamp: ECO_FORCE | $(ECO_INPUT_$(1))
	$$(call top_stamp,$$@,flow/ldpc_top/$(ECO_SCRIPT_$(1)).tcl $(TOP_FLOW_COMMON) $(ECO_INPUT_$(1)) $(ECO_EXTRA_$(1)),$$(PNR_VERSION))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).stamp
	$$(ECO_FLOW_ENV) $$(PNR_RUN) flow/ldpc_top/$(ECO_SCRIPT_$(1)).tcl > $(ECO_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

# the GDS, merged as the top's
$(ECO_BUILD)/final_gds.stamp: ECO_FORCE | $(ECO_BUILD)/final.odb
	$(call top_stamp,$@,flow/stream.py flow/ldpc_top/stream.py $(ECO_BUILD)/final.def $(TOP_CELL_LEFS) $(TOP_CELL_GDS) $(TOP_MACRO_LEFS) $(ENGINE_GDS),$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final_gds.stamp
	$(PYTHON_EXE) flow/ldpc_top/stream.py --def $(ECO_BUILD)/final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs "$(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" --cells "$(TOP_CELL_GDS)" --block ldpc_engine=$(ENGINE_GDS) \
	  --empty 'fake.*' --output $@.new > $(ECO_BUILD)/stream.log 2>&1 || { tail -20 $(ECO_BUILD)/stream.log; exit 1; }
	mv $@.new $@

# what the change touched: masks, nets and spares, against release 1.1
$(ECO_BUILD)/reports/eco_changes.rpt: $(ECO_BUILD)/final.odb $(TOP_BUILD)/final.def $(ECO_PATCH) scripts/eco_changes.py
	python3 scripts/eco_changes.py --start $(TOP_BUILD)/final.def --final $(ECO_BUILD)/final.def \
	  --patch $(ECO_PATCH) --report $@
eco-report: $(ECO_BUILD)/reports/eco_changes.rpt

# the routed layout, as the top's pictures
$(ECO_BUILD)/reports/routed.png: $(ECO_BUILD)/final.odb flow/ldpc_top/route_image.tcl
	@mkdir -p $(ECO_BUILD)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ECO_BUILD))/runtime $(ECO_FLOW_ENV) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/ldpc_top/route_image.tcl > $(ECO_BUILD)/route_image.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/route_image.log; exit 1; }

$(ECO_BUILD)/reports/routed_spares.png: $(ECO_BUILD)/final.gds flow/spare_image.py
	$(PYTHON_EXE) flow/spare_image.py --gds $(ECO_BUILD)/final.gds --def $(ECO_BUILD)/final.def \
	  --lefs "$(TOP_CELL_LEFS) $(TOP_MACRO_LEFS)" --output $@

# the change's window, with what differs from release 1.1 drawn bright
ECO_WINDOW := 30,0,70,60
$(ECO_BUILD)/reports/eco_change.png: $(ECO_BUILD)/final.gds $(TOP_BUILD)/final.gds $(ECO_PATCH) flow/eco_image.py
	$(PYTHON_EXE) flow/eco_image.py --before $(TOP_BUILD)/final.gds --after $(ECO_BUILD)/final.gds --def $(ECO_BUILD)/final.def \
	  --patch $(ECO_PATCH) --window $(ECO_WINDOW) --width 800 --output $@

eco-gds: $(ECO_BUILD)/final.gds
eco-images: $(ECO_BUILD)/reports/routed.png $(ECO_BUILD)/reports/routed_spares.png $(ECO_BUILD)/reports/eco_change.png
eco-layout: eco-source eco-synth $(ECO_BUILD)/final.odb eco-gds eco-report eco-images

ECO_FORCE:

# the own drop estimate of the changed top, as the top's: the grid is the
# same, and the cells draw the power of the change's whole sign-off run
ECO_POWER ?= build/signoff/ldpc_top_eco/power/instances.tsv
$(ECO_BUILD)/reports/ir_drop.rpt: $(ECO_BUILD)/final.odb flow/ldpc_top/ir_drop.tcl flow/ldpc_top/common.tcl scripts/top_bump_points.py \
	  scripts/engine_joint_currents.py scripts/engine_feed_points.py scripts/macro_power.py signoff/ldpc_top.power.toml \
	  $(ECO_POWER) $(ENGINE_IR)/VDD.current.csv $(ENGINE_IR)/VSS.current.csv
	ENGINE_IR=$(ENGINE_IR) TOP_POWER=$(ECO_POWER) TOP_POWER_CONFIG=signoff/ldpc_top.power.toml $(ECO_FLOW_ENV) $(PNR_RUN) flow/ldpc_top/ir_drop.tcl > $(ECO_BUILD)/ir_drop.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/ir_drop.log; exit 1; }
.PHONY: ir-eco
ir-eco: $(ECO_BUILD)/reports/ir_drop.rpt
$(ECO_POWER):
	@echo "$@ is missing: it comes from a whole sign-off run of the changed top"; exit 1
