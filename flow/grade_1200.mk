# the 1,200 MHz grade of release 2.0: the engine and top built from release
# 1.2's sources in build folders of their own, with the outlines of release 1.x

GRADE_SOURCE := build/ldpc_top_1200/source
GRADE_ENGINE_BUILD := build/ldpc_engine_1200
GRADE_ENGINE_OUTLINE := $(GRADE_ENGINE_BUILD)/outline.def

# The engine takes its die, rows, ports and memory places from release
# 1.x's floorplan, which make builds first.
$(GRADE_ENGINE_OUTLINE): build/ldpc_engine/1_floorplan.odb flow/outline.tcl
	@mkdir -p $(dir $@)
	OUTLINE_DB=$< OUTLINE_DEF=$@.new $(PNR_RUN) flow/outline.tcl > $(GRADE_ENGINE_BUILD)/outline.log 2>&1 \
	  || { tail -20 $(GRADE_ENGINE_BUILD)/outline.log; exit 1; }
	mv $@.new $@

GRADE_ENGINE_VARS = ENGINE_BUILD=$(GRADE_ENGINE_BUILD) ENGINE_DESIGN=designs/ldpc_engine_1200.json \
	ENGINE_SDC=sdc/ldpc_engine_1200_func.sdc ENGINE_SDC_INCLUDES=sdc/grade_1200.tcl \
	ENGINE_SCRIPT_1_floorplan=floorplan_kept ENGINE_EXTRA_1_floorplan=$(GRADE_ENGINE_OUTLINE) \
	ENGINE_SCRIPT_5_gpl=global_place_1200 ENGINE_EXTRA_5_gpl=flow/settings_1200.tcl \
	ENGINE_OUTLINE=$(GRADE_ENGINE_OUTLINE)

.PHONY: engine-1200 place-engine-1200
place-engine-1200: $(GRADE_SOURCE)/design.json $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory place-engine $(GRADE_ENGINE_VARS)

engine-1200: $(GRADE_SOURCE)/design.json $(GRADE_ENGINE_OUTLINE)
	$(MAKE) --no-print-directory engine $(GRADE_ENGINE_VARS)

SIGNOFF_ENGINE_1200_OUT = build/signoff/ldpc_engine_1200
.PHONY: signoff-engine-1200-run
signoff-engine-1200-run: $(GRADE_SOURCE)/design.json
	signoff run signoff/ldpc_engine_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ENGINE_1200_OUT)
