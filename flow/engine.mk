# engine partition: synthesis, floorplan, placement, clock tree, routing and
# the views for the top
#
# Each stage has a stamp that holds the hashes of its inputs and is written
# only when they change, so a stage runs again only when the content of a
# script, a setting, the constraints or the stage before it has changed.

ifndef PNR_RUN
include tools/tools.mk
endif

ENGINE_BUILD := build/ldpc_engine
ENGINE_DESIGN := designs/ldpc_engine.json
ENGINE_SDC := sdc/ldpc_engine_func.sdc
ENGINE_SDC_INCLUDES :=
ENGINE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))

ENGINE_STAGES := 1_floorplan 2_tapcell 3_pdn 4_scan 5_gpl 6_stitch 6_spares 7_place 8_cts 9_groute 9_decap 10_route final
ENGINE_SCRIPT_1_floorplan := floorplan
ENGINE_SCRIPT_2_tapcell := tapcell
ENGINE_SCRIPT_3_pdn := pdn
ENGINE_SCRIPT_4_scan := scan_swap
ENGINE_SCRIPT_5_gpl := global_place
ENGINE_SCRIPT_6_stitch := scan_stitch
ENGINE_SCRIPT_6_spares := spare_cells
ENGINE_SCRIPT_7_place := detail_place
ENGINE_SCRIPT_8_cts := clock_tree
ENGINE_SCRIPT_9_groute := global_route
ENGINE_SCRIPT_9_decap := decap_cells
ENGINE_SCRIPT_10_route := detail_route
ENGINE_SCRIPT_final := finish

ENGINE_INPUT_1_floorplan := $(ENGINE_BUILD)/synth.v
ENGINE_INPUT_2_tapcell := $(ENGINE_BUILD)/1_floorplan.odb
ENGINE_INPUT_3_pdn := $(ENGINE_BUILD)/2_tapcell.odb
ENGINE_INPUT_4_scan := $(ENGINE_BUILD)/3_pdn.odb
ENGINE_INPUT_5_gpl := $(ENGINE_BUILD)/4_scan.odb
ENGINE_INPUT_6_stitch := $(ENGINE_BUILD)/5_gpl.odb
ENGINE_INPUT_6_spares := $(ENGINE_BUILD)/6_stitch.odb
ENGINE_EXTRA_6_spares := flow/spares.tcl flow/spare_sites.py flow/spares.json $(ENGINE_BUILD)/synth.v
ENGINE_INPUT_7_place := $(ENGINE_BUILD)/6_spares.odb
ENGINE_INPUT_8_cts := $(ENGINE_BUILD)/7_place.odb
ENGINE_INPUT_9_groute := $(ENGINE_BUILD)/8_cts.odb
ENGINE_INPUT_9_decap := $(ENGINE_BUILD)/9_groute.odb
ENGINE_EXTRA_9_decap := flow/decap.tcl
ENGINE_INPUT_10_route := $(ENGINE_BUILD)/9_decap.odb
ENGINE_INPUT_final := $(ENGINE_BUILD)/10_route.odb

ENGINE_CORNERS := slow typical fast

# a variant's own wrapper around each stage script, and the files it reads
ENGINE_WRAPPER ?=
ENGINE_WRAPPER_FILES ?=
ENGINE_FLOW_COMMON := flow/settings.tcl flow/common.tcl $(ENGINE_SDC) $(ENGINE_SDC_INCLUDES) flow/memories.json

# the views of the memory shapes that the netlist uses, which also fails
# on any shape that is withdrawn or too wide
engine_macro_views = $$(python3 scripts/memlist.py libs --kind $(1) $(ENGINE_BUILD)/synth.v)

ENGINE_FLOW_ENV = ENGINE_BUILD=$(ENGINE_BUILD) ENGINE_SDC=$(ENGINE_SDC) \
	MACRO_LIBS="$(call engine_macro_views,lib)" MACRO_LEFS="$(call engine_macro_views,lef)"

# $(1): stamp, $(2): input files, $(3): command whose output joins the stamp
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: check-routed-engine synth-engine gpl-engine place-engine cts-engine groute-engine route-engine final-engine \
	gds-engine views-engine engine images-engine route-image-engine ir-engine check-engine early-engine \
	slack-engine FORCE

synth-engine: $(ENGINE_BUILD)/synth.v
gpl-engine: $(ENGINE_BUILD)/5_gpl.odb
place-engine: $(ENGINE_BUILD)/7_place.odb $(ENGINE_BUILD)/reports/place_timing.rpt check-engine
cts-engine: $(ENGINE_BUILD)/8_cts.odb
groute-engine: $(ENGINE_BUILD)/9_groute.odb
route-engine: $(ENGINE_BUILD)/10_route.odb
final-engine: $(ENGINE_BUILD)/final.odb
gds-engine: $(ENGINE_BUILD)/final.gds
views-engine: $(ENGINE_BUILD)/ldpc_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_BUILD)/ldpc_engine_$(corner).lib)
engine: place-engine gds-engine views-engine route-image-engine ir-engine check-routed-engine

# synthesis
$(ENGINE_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$@,$(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(ENGINE_SDC_INCLUDES) flow/memories.json scripts/memlist.py,$(SYNTH_VERSION))

$(ENGINE_BUILD)/synth.v: $(ENGINE_BUILD)/synth.stamp
	python3 scripts/memlist.py check $(ENGINE_RTL)
	SYNTH_TOP=ldpc_engine SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC) SYNTH_OUTPUT=$@.new \
	SYNTH_REPORTS=$(ENGINE_BUILD)/reports THREADS=$(THREADS) \
	SYNTH_MACRO_LIBS="$$(python3 scripts/memlist.py libs $(ENGINE_RTL))" \
	SYNTH_MACRO_LEFS="$$(python3 scripts/memlist.py libs --kind lef $(ENGINE_RTL))" \
	$(SYNTH_RUN) > $(ENGINE_BUILD)/synth.log 2>&1 || { tail -20 $(ENGINE_BUILD)/synth.log; exit 1; }
	python3 scripts/memlist.py check $@.new
	mv $@.new $@

# layout stages, one script and one database each; the stage before is an
# order-only prerequisite, since its content is in the stamp
define engine_stage
$(ENGINE_BUILD)/$(1).stamp: FORCE | $(ENGINE_INPUT_$(1))
	$$(call write_stamp,$$@,flow/$(ENGINE_SCRIPT_$(1)).tcl $(ENGINE_FLOW_COMMON) $(ENGINE_INPUT_$(1)) $(ENGINE_EXTRA_$(1)) $(ENGINE_WRAPPER_FILES),$$(PNR_VERSION))

$(ENGINE_BUILD)/$(1).odb: $(ENGINE_BUILD)/$(1).stamp
	$$(ENGINE_FLOW_ENV) $(if $(ENGINE_WRAPPER),ENGINE_STAGE_SCRIPT=flow/$(ENGINE_SCRIPT_$(1)).tcl $$(PNR_RUN) $(ENGINE_WRAPPER),$$(PNR_RUN) flow/$(ENGINE_SCRIPT_$(1)).tcl) > $(ENGINE_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(ENGINE_STAGES),$(eval $(call engine_stage,$(stage))))

# placed timing at the slow corner
$(ENGINE_BUILD)/reports/place_timing.rpt: $(ENGINE_BUILD)/7_place.odb flow/place_report.tcl
	$(ENGINE_FLOW_ENV) $(PNR_RUN) flow/place_report.tcl > $(ENGINE_BUILD)/place_report.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/place_report.log; exit 1; }

check-engine: $(ENGINE_BUILD)/7_place.odb
	python3 scripts/check_floorplan.py $(ENGINE_BUILD)/7_place.def --density-picture $(ENGINE_BUILD)/reports/density.png

check-routed-engine: $(ENGINE_BUILD)/final.odb
	python3 scripts/check_floorplan.py $(ENGINE_BUILD)/final.def --stage routed

# pictures of the placement and the congestion, drawn by OpenROAD from DEF
images-engine: $(ENGINE_BUILD)/7_place.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ENGINE_BUILD))/runtime $(ENGINE_FLOW_ENV) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/images.tcl > $(ENGINE_BUILD)/images.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/images.log; exit 1; }

# The GDS merges the kit's cell layouts into the routed DEF. The memory
# macros have no layout in the kit and stay empty cells.
ENGINE_PLATFORM := $(FLOW_HOME)/platforms/asap7
ENGINE_CELL_LEFS := $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ENGINE_CELL_GDS := $(foreach flavour,R L SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE ?= python3

$(ENGINE_BUILD)/final_gds.stamp: FORCE | $(ENGINE_BUILD)/final.odb
	$(call write_stamp,$@,flow/stream.py $(ENGINE_BUILD)/final.def $(ENGINE_CELL_LEFS) $(ENGINE_CELL_GDS),$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(ENGINE_BUILD)/final.gds: $(ENGINE_BUILD)/final_gds.stamp
	$(PYTHON_EXE) flow/stream.py --def $(ENGINE_BUILD)/final.def --technology $(ENGINE_PLATFORM)/KLayout/asap7.lyt \
	  --lefs "$(ENGINE_CELL_LEFS) $(call engine_macro_views,lef)" --cells "$(ENGINE_CELL_GDS)" --empty 'fake.*' \
	  --output $@.new > $(ENGINE_BUILD)/stream.log 2>&1 || { tail -20 $(ENGINE_BUILD)/stream.log; exit 1; }
	mv $@.new $@

# views for the top: the abstract, and one timing view a corner, each
# written in a session with that corner alone
$(ENGINE_BUILD)/abstract.stamp: FORCE | $(ENGINE_BUILD)/final.odb
	$(call write_stamp,$@,flow/abstract.tcl $(ENGINE_FLOW_COMMON) $(ENGINE_BUILD)/final.odb,$(PNR_VERSION))

$(ENGINE_BUILD)/ldpc_engine.lef: $(ENGINE_BUILD)/abstract.stamp
	$(ENGINE_FLOW_ENV) $(PNR_RUN) flow/abstract.tcl > $(ENGINE_BUILD)/abstract.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/abstract.log; exit 1; }

define engine_timing_view
$(ENGINE_BUILD)/timing_$(1).stamp: FORCE | $(ENGINE_BUILD)/final.odb
	$$(call write_stamp,$$@,flow/timing_view.tcl $(ENGINE_FLOW_COMMON) $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/final.spef,$$(PNR_VERSION))

$(ENGINE_BUILD)/ldpc_engine_$(1).lib: $(ENGINE_BUILD)/timing_$(1).stamp
	VIEW_CORNER=$(1) $$(ENGINE_FLOW_ENV) $$(PNR_RUN) flow/timing_view.tcl > $(ENGINE_BUILD)/timing_$(1).log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/timing_$(1).log; exit 1; }
endef
$(foreach corner,$(ENGINE_CORNERS),$(eval $(call engine_timing_view,$(corner))))

# picture of the routed layout, drawn by OpenROAD from the DEF
$(ENGINE_BUILD)/reports/routed.png: $(ENGINE_BUILD)/final.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ENGINE_BUILD))/runtime $(ENGINE_FLOW_ENV) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/route_image.tcl > $(ENGINE_BUILD)/route_image.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/route_image.log; exit 1; }
route-image-engine: $(ENGINE_BUILD)/reports/routed.png $(ENGINE_BUILD)/reports/routed_spares.png

# the routed layout with its spare clusters framed, drawn by KLayout
$(ENGINE_BUILD)/reports/routed_spares.png: $(ENGINE_BUILD)/final.gds flow/spare_image.py
	$(PYTHON_EXE) flow/spare_image.py --gds $(ENGINE_BUILD)/final.gds --def $(ENGINE_BUILD)/final.def \
	  --lefs "$(ENGINE_CELL_LEFS) $(call engine_macro_views,lef)" --output $@

# static drop with the grid fed where the top's straps cross the supply pins
$(ENGINE_BUILD)/reports/ir_drop.rpt: $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/ldpc_engine.lef flow/ir_drop.tcl scripts/engine_feed_points.py
	$(ENGINE_FLOW_ENV) $(PNR_RUN) flow/ir_drop.tcl > $(ENGINE_BUILD)/ir_drop.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/ir_drop.log; exit 1; }

# the feed points and the macros' added power in the form of the sign-off
# configuration's [power] table
$(ENGINE_BUILD)/reports/feed_points.toml: $(ENGINE_BUILD)/ldpc_engine.lef scripts/engine_feed_points.py scripts/macro_power.py
	python3 scripts/engine_feed_points.py $< > $@.new
	mv $@.new $@
ir-engine: $(ENGINE_BUILD)/reports/ir_drop.rpt $(ENGINE_BUILD)/reports/feed_points.toml

# slack and electrical limits of the routed engine by the sign-off command
slack-engine: $(ENGINE_BUILD)/final.gds
	signoff run signoff/ldpc_engine.toml -j $(THREADS) --only slack,electrical --out build/signoff_engine_slack

early-engine: $(ENGINE_BUILD)/7_place.odb
	signoff run signoff/ldpc_engine.toml --early $(ENGINE_BUILD)/7_place.def --out build/signoff_early_engine

FORCE:

# worst slack of each path class at placement, after the tree, at global
# route and after routing
ENGINE_CLASS_STAGES := 7_place 8_cts 9_groute final
.PHONY: classes-engine
classes-engine: $(ENGINE_BUILD)/final.odb
	for stage in $(ENGINE_CLASS_STAGES); do \
	  CLASS_STAGE=$$stage $(ENGINE_FLOW_ENV) $(PNR_RUN) scripts/path_classes.tcl > $(ENGINE_BUILD)/classes_$$stage.log 2>&1 \
	    || { tail -20 $(ENGINE_BUILD)/classes_$$stage.log; exit 1; }; \
	done

# clock arrival of the macro pins behind memory clock gates, at GATE_STAGE
.PHONY: engine-gate-report
engine-gate-report:
	$(ENGINE_FLOW_ENV) $(PNR_RUN) flow/memory_gate_report.tcl > $(ENGINE_BUILD)/gates_$(GATE_STAGE).log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/gates_$(GATE_STAGE).log; exit 1; }
