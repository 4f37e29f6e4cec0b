# hand-off views for the chip

HANDOFF_CORNERS := slow typical fast

.PHONY: views-top

# top views
# The abstract and one timing model a corner, as for the engine. Each
# model is written in a session with that corner alone, with the engines'
# views of the same corner.
views-top: $(TOP_BUILD)/ldpc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/ldpc_top_$(corner).lib)

$(TOP_BUILD)/abstract.stamp: TOP_FORCE | $(TOP_BUILD)/final.odb
	$(call top_stamp,$@,flow/ldpc_top/abstract.tcl flow/ldpc_top/supply_pins.tcl flow/ldpc_top/common.tcl \
	  $(TOP_BUILD)/final.odb,$(PNR_VERSION))

$(TOP_BUILD)/ldpc_top.lef: $(TOP_BUILD)/abstract.stamp
	$(TOP_FLOW_ENV) $(PNR_RUN) flow/ldpc_top/abstract.tcl > $(TOP_BUILD)/abstract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/abstract.log; exit 1; }

define top_timing_view
$(TOP_BUILD)/timing_$(1).stamp: TOP_FORCE | $(TOP_BUILD)/final.odb $(ENGINE_VIEWS)/ldpc_engine_$(1).lib
	$$(call top_stamp,$$@,flow/ldpc_top/timing_view.tcl flow/ldpc_top/supply_pins.tcl flow/ldpc_top/common.tcl \
	  $(TOP_SDC) $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(ENGINE_VIEWS)/ldpc_engine_$(1).lib,$$(PNR_VERSION))

$(TOP_BUILD)/ldpc_top_$(1).lib: $(TOP_BUILD)/timing_$(1).stamp
	VIEW_CORNER=$(1) $$(TOP_FLOW_ENV) $$(PNR_RUN) flow/ldpc_top/timing_view.tcl > $(TOP_BUILD)/timing_$(1).log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/timing_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_timing_view,$(corner))))
