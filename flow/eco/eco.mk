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
