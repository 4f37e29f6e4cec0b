# hand-off views of both levels for the chip, one folder for each release
# and in it a folder for each level with a manifest

# The releases in use. Release 1.3 is the 1,067 MHz grade with gated
# memory clocks, laid out at 937 ps on release 1.2's outlines. Release 2.1
# is the 1,200 MHz grade with gated memory clocks. Each has an engine and a
# top of its own. Release 3.0 is the two-engine derivative, a top of its own
# around release 2.1's engine. make handoff builds the views of
# HANDOFF_RELEASE in a folder of its own: those of 1.3 in build/handoff,
# those of 2.1 in build/handoff_2_1 and those of 3.0 in build/handoff_3_0.
# Releases 1.0 to 1.2 and 2.0 are history and not for use, and no view of
# them is built.
HANDOFF_RELEASES := 1.3 2.1 3.0
HANDOFF_HISTORY := 1.0 1.1 1.2 2.0
HANDOFF_RELEASE ?= 1.3
ifneq ($(filter $(HANDOFF_RELEASE),$(HANDOFF_HISTORY)),)
$(error release $(HANDOFF_RELEASE) is history and not for use, and no view of it is built: HANDOFF_RELEASE must be one of $(HANDOFF_RELEASES))
endif
ifeq ($(filter $(HANDOFF_RELEASE),$(HANDOFF_RELEASES)),)
$(error HANDOFF_RELEASE must be one of $(HANDOFF_RELEASES), not '$(HANDOFF_RELEASE)')
endif

# Release 1.3's build folders are named by its grade's make file, which
# must be read before this one.
ifeq ($(HANDOFF_RELEASE),1.3)
ifeq ($(and $(LP13_ENGINE_BUILD),$(LP13_TOP_BUILD)),)
$(error release 1.3's build folders are not set: flow/grade_1067_lp.mk must be included before flow/handoff.mk)
endif
endif

HANDOFF_SUFFIX_1.3 :=
HANDOFF_SUFFIX_2.1 := _2_1
HANDOFF_SUFFIX_3.0 := _3_0
HANDOFF_ENGINE_BUILD_1.3 := $(LP13_ENGINE_BUILD)
HANDOFF_ENGINE_BUILD_2.1 := $(LP_ENGINE_BUILD)
HANDOFF_ENGINE_BUILD_3.0 := $(LP_ENGINE_BUILD)
HANDOFF_TOP_BUILD_1.3 := $(LP13_TOP_BUILD)
HANDOFF_TOP_BUILD_2.1 := $(LP_TOP_BUILD)
HANDOFF_TOP_BUILD_3.0 := $(X2_BUILD)
HANDOFF_ENGINE_RELEASE_1.3 := 1.3
HANDOFF_ENGINE_RELEASE_2.1 := 2.1
HANDOFF_ENGINE_RELEASE_3.0 := 2.1

HANDOFF := build/handoff$(HANDOFF_SUFFIX_$(HANDOFF_RELEASE))
HANDOFF_ENGINE_BUILD := $(HANDOFF_ENGINE_BUILD_$(HANDOFF_RELEASE))
HANDOFF_TOP_BUILD := $(HANDOFF_TOP_BUILD_$(HANDOFF_RELEASE))
HANDOFF_ENGINE_RELEASE := $(HANDOFF_ENGINE_RELEASE_$(HANDOFF_RELEASE))
HANDOFF_ENGINE := $(HANDOFF)/ldpc_engine
HANDOFF_TOP := $(HANDOFF)/ldpc_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA = sta -no_init -no_splash -exit

# constraints and views that each release's views are written with
# Release 2.1 takes the constraints of the 1,200 MHz grade, as its whole
# runs do. Its own files (sdc/*_1200_lp*.sdc) add only the memory gates'
# latency while the clocks are ideal, which a session on the routed layout
# leaves out. Release 1.3 takes the constraints of release 1.x in the same
# way.
# Release 3.0's engine is release 2.1's, with its constraints, and its top
# sessions read the derivative's sign-off constraints.
HANDOFF_ENGINE_SDC_func_1.3 := sdc/ldpc_engine_func.sdc
HANDOFF_ENGINE_SDC_func_2.1 := sdc/ldpc_engine_1200_func.sdc
HANDOFF_ENGINE_SDC_func_3.0 := sdc/ldpc_engine_1200_func.sdc
$(foreach release,$(HANDOFF_RELEASES),$(eval HANDOFF_ENGINE_SDC_shift_$(release) := sdc/ldpc_engine_shift.sdc))
HANDOFF_ENGINE_COMMON_2.1 := flow/settings.tcl flow/common.tcl sdc/ldpc_engine_1200_func.sdc sdc/grade_1200.tcl flow/memories.json
HANDOFF_ENGINE_COMMON_3.0 := $(HANDOFF_ENGINE_COMMON_2.1)
HANDOFF_ENGINE_COMMON_1.3 := $(ENGINE_FLOW_COMMON)
HANDOFF_ENGINE_VIEWS_1.3 := $(LP13_ENGINE_BUILD)
HANDOFF_ENGINE_VIEWS_2.1 := $(LP_ENGINE_BUILD)
HANDOFF_ENGINE_VIEWS_3.0 := $(LP_ENGINE_BUILD)
HANDOFF_TOP_SDC_2.1 := $(TOP_1200_SDC) $(TOP_1200_SDC_INCLUDES) flow/ldpc_top/grade_stage.tcl
HANDOFF_TOP_SDC_3.0 := sdc/ldpc_top_x2.sdc sdc/grade_1200.tcl flow/ldpc_top/grade_stage.tcl
HANDOFF_TOP_SDC_1.3 := $(TOP_SDC) flow/ldpc_top/grade_stage.tcl
HANDOFF_ENGINE_COMMON := $(HANDOFF_ENGINE_COMMON_$(HANDOFF_RELEASE))
HANDOFF_ENGINE_VIEWS := $(HANDOFF_ENGINE_VIEWS_$(HANDOFF_RELEASE))
HANDOFF_TOP_SDC := $(HANDOFF_TOP_SDC_$(HANDOFF_RELEASE))

# the views of the engine's memory shapes, as the engine flow reads them
handoff_engine_macros = $$(python3 scripts/memlist.py libs --kind $(1) $(HANDOFF_ENGINE_BUILD)/synth.v)
HANDOFF_ENGINE_ENV = ENGINE_BUILD=$(HANDOFF_ENGINE_BUILD) ENGINE_SDC=$(HANDOFF_ENGINE_SDC_func_$(HANDOFF_RELEASE)) \
	MACRO_LIBS="$(call handoff_engine_macros,lib)" MACRO_LEFS="$(call handoff_engine_macros,lef)"

# A session on the top's layout. Each release runs release 1.x's script
# inside the grade's wrapper, which reads the release's
# own constraints, the first of HANDOFF_TOP_SDC_<release>, in place of
# sdc/ldpc_top.sdc. For release 1.3 these are sdc/ldpc_top.sdc itself.
# $(1): script, $(2): tool command
GRADE_RELEASES := $(HANDOFF_RELEASES)
$(foreach release,$(GRADE_RELEASES),$(eval handoff_top_session_$(release) = \
	$$(call grade_view_env,$(release)) TOP_STAGE=$$(1) $$(2) flow/ldpc_top/grade_stage.tcl))
# $(1): release
grade_view_env = TOP_BUILD=$(HANDOFF_TOP_BUILD_$(1)) ENGINE_LEF=$(HANDOFF_ENGINE_BUILD_$(1))/ldpc_engine.lef \
	ENGINE_LIB=$(HANDOFF_ENGINE_BUILD_$(1))/ldpc_engine_slow.lib TOP_SDC=$(firstword $(HANDOFF_TOP_SDC_$(1)))

# The tops are read as they stand in their build folders and are never
# laid out again here, since their layouts come from their own runs. A
# stamp of the layout's content brings the views up to date when it
# changes.
grade_top_layout = $(1)/handoff_layout.stamp
define grade_layout_stamp
$(call grade_top_layout,$(1)): FORCE
	$$(call top_stamp,$$@,$$(addprefix $(1)/,final.odb final.def final.v final.spef final.gds),true)
endef
$(foreach release,$(GRADE_RELEASES),$(eval $(call grade_layout_stamp,$(HANDOFF_TOP_BUILD_$(release)))))

HANDOFF_TOP_LAYOUT_1.3 := $(call grade_top_layout,$(LP13_TOP_BUILD))
HANDOFF_TOP_LAYOUT_2.1 := $(call grade_top_layout,$(LP_TOP_BUILD))
HANDOFF_TOP_LAYOUT_3.0 := $(call grade_top_layout,$(X2_BUILD))
HANDOFF_TOP_GDS_1.3 := $(HANDOFF_TOP_LAYOUT_1.3)
HANDOFF_TOP_GDS_2.1 := $(HANDOFF_TOP_LAYOUT_2.1)
HANDOFF_TOP_GDS_3.0 := $(HANDOFF_TOP_LAYOUT_3.0)
HANDOFF_TOP_LAYOUT := $(HANDOFF_TOP_LAYOUT_$(HANDOFF_RELEASE))

# Each folder holds the release and the build folders that its views come
# from, and every view depends on it, so that a folder never mixes the
# views of two releases.
HANDOFF_SOURCES := $(HANDOFF)/release.stamp
$(HANDOFF_SOURCES): FORCE
	@mkdir -p $(@D)
	@printf 'release %s\nengine %s\ntop %s\n' $(HANDOFF_RELEASE) $(HANDOFF_ENGINE_BUILD) $(HANDOFF_TOP_BUILD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1): level
handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

.PHONY: handoff views-top
handoff: $(HANDOFF_ENGINE)/manifest.txt $(HANDOFF_TOP)/manifest.txt

# The manifest fails on a view that is missing or empty, and is written
# afresh each time, since the commit and the run table change without the
# views. It names the level's whole run folder and fails unless that run
# judged the layout as it is now. Release 3.0's engine is judged by release 2.1's engine run, and its
# top by the runs of ldpc_top_x2 in the run table.
# $(1): level, $(2): its build folder, $(3): release of its layout, $(4): its whole run
HANDOFF_SIGNOFF_ldpc_engine_1.3 = $(SIGNOFF_ENGINE_LP13_OUT)
HANDOFF_SIGNOFF_ldpc_top_1.3 = $(SIGNOFF_TOP_LP13_OUT)
HANDOFF_SIGNOFF_ldpc_engine_2.1 = $(SIGNOFF_ENGINE_LP_OUT)
HANDOFF_SIGNOFF_ldpc_top_2.1 = $(SIGNOFF_TOP_LP_OUT)
HANDOFF_SIGNOFF_ldpc_engine_3.0 = $(SIGNOFF_ENGINE_LP_OUT)
HANDOFF_SIGNOFF_ldpc_top_3.0 = $(SIGNOFF_X2_OUT)
HANDOFF_RUN_LEVEL_ldpc_top_3.0 = ldpc_top_x2
define write_manifest
	python3 scripts/handoff_manifest.py --level $(1) --release $(HANDOFF_RELEASE) --build $(2) --layout-release $(3) \
	  --runs runs/runs.csv $(HANDOFF_MANIFEST_FLAGS_$(HANDOFF_RELEASE)) $(if $(4),--signoff $(4)) \
	  $(if $(HANDOFF_RUN_LEVEL_$(1)_$(HANDOFF_RELEASE)),--run-level $(HANDOFF_RUN_LEVEL_$(1)_$(HANDOFF_RELEASE))) --output $@ $(filter-out FORCE,$^)
endef
$(HANDOFF_ENGINE)/manifest.txt: $(call handoff_views,ldpc_engine) FORCE
	$(call write_manifest,ldpc_engine,$(HANDOFF_ENGINE_BUILD),$(HANDOFF_ENGINE_RELEASE),$(HANDOFF_SIGNOFF_ldpc_engine_$(HANDOFF_RELEASE)))
$(HANDOFF_TOP)/manifest.txt: $(call handoff_views,ldpc_top) FORCE
	$(call write_manifest,ldpc_top,$(HANDOFF_TOP_BUILD),$(HANDOFF_RELEASE),$(HANDOFF_SIGNOFF_ldpc_top_$(HANDOFF_RELEASE)))

# committed manifests
# handoff-record copies a release's manifests into runs/handoff, and
# handoff-verify holds the views of a rebuild to them byte for byte. The
# views of one layout are the same bytes in every build, the GDS included,
# since its headers carry a fixed date. A copy of the engine's views whose
# GDS carries the date of the run must fail on that file alone, and for
# release 3.0 the bad copies of the same-engine comparison must fail too.
HANDOFF_RECORD = runs/handoff/$(HANDOFF_RELEASE)
HANDOFF_FAULT = build/handoff_verify_fault/ldpc_engine
.PHONY: handoff-record handoff-verify handoff-verify-fault
handoff-record: handoff
	@mkdir -p $(HANDOFF_RECORD)
	cp $(HANDOFF_ENGINE)/manifest.txt $(HANDOFF_RECORD)/ldpc_engine.txt
	cp $(HANDOFF_TOP)/manifest.txt $(HANDOFF_RECORD)/ldpc_top.txt

handoff-verify: handoff
	@status=0; \
	python3 scripts/handoff_verify.py --manifest $(HANDOFF_RECORD)/ldpc_engine.txt $(HANDOFF_ENGINE) || status=1; \
	python3 scripts/handoff_verify.py --manifest $(HANDOFF_RECORD)/ldpc_top.txt $(HANDOFF_TOP) || status=1; \
	$(MAKE) --no-print-directory handoff-verify-fault || status=1; \
	$(if $(HANDOFF_ENGINE_SAME),$(MAKE) --no-print-directory handoff-same-engine-fault || status=1;) \
	exit $$status

handoff-verify-fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	@for view in $(filter-out %.gds %/manifest.txt,$(wildcard $(HANDOFF_ENGINE)/*)); do \
	  ln -s $(CURDIR)/$$view $(HANDOFF_FAULT)/; \
	done
	$(PYTHON_EXE) tests/gds_dated.py $(HANDOFF_ENGINE)/ldpc_engine.gds $(HANDOFF_FAULT)/ldpc_engine.gds
	@python3 scripts/handoff_verify.py --manifest $(HANDOFF_RECORD)/ldpc_engine.txt $(HANDOFF_FAULT) > $(HANDOFF_FAULT).log 2>&1; \
	test $$? -eq 1 && test "$$(grep -c FAIL $(HANDOFF_FAULT).log)" -eq 1 \
	  && grep "^HANDOFF VERIFY FAIL: $(HANDOFF_FAULT)/ldpc_engine.gds: SHA-256 " $(HANDOFF_FAULT).log \
	  || { cat $(HANDOFF_FAULT).log; echo "the comparison did not fail the dated GDS alone"; exit 1; }

# top views
# The abstract and one timing model a corner, as for the engine, written
# beside the layout in the top's build folder, with each release's own
# constraints and engine views, from the layout as it stands. Each model is
# written in a session with that corner alone, with the engines' views of
# the same corner. The rules cover the top's build folder of every release,
# and views-top builds those of HANDOFF_RELEASE.
views-top: $(HANDOFF_TOP_BUILD)/ldpc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_BUILD)/ldpc_top_$(corner).lib)

# $(1): release
define grade_abstract
$(HANDOFF_TOP_BUILD_$(1))/abstract.stamp: TOP_FORCE
	$$(call top_stamp,$$@,flow/ldpc_top/abstract.tcl flow/ldpc_top/supply_pins.tcl flow/ldpc_top/common.tcl \
	  $(HANDOFF_TOP_BUILD_$(1))/final.odb,$$(PNR_VERSION))

$(HANDOFF_TOP_BUILD_$(1))/ldpc_top.lef: $(HANDOFF_TOP_BUILD_$(1))/abstract.stamp
	$$(call grade_view_env,$(1)) $$(PNR_RUN) flow/ldpc_top/abstract.tcl > $(HANDOFF_TOP_BUILD_$(1))/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_TOP_BUILD_$(1))/abstract.log; exit 1; }
endef

# $(1): release, $(2): corner
define grade_timing_view
$(HANDOFF_TOP_BUILD_$(1))/timing_$(2).stamp: TOP_FORCE
	$$(call top_stamp,$$@,flow/ldpc_top/timing_view.tcl flow/ldpc_top/supply_pins.tcl flow/ldpc_top/common.tcl \
	  $(HANDOFF_TOP_SDC_$(1)) $(HANDOFF_TOP_BUILD_$(1))/final.odb $(HANDOFF_TOP_BUILD_$(1))/final.spef \
	  $(HANDOFF_ENGINE_BUILD_$(1))/ldpc_engine_$(2).lib,$$(PNR_VERSION))

$(HANDOFF_TOP_BUILD_$(1))/ldpc_top_$(2).lib: $(HANDOFF_TOP_BUILD_$(1))/timing_$(2).stamp
	VIEW_CORNER=$(2) $$(call grade_view_env,$(1)) TOP_STAGE=flow/ldpc_top/timing_view.tcl $$(PNR_RUN) flow/ldpc_top/grade_stage.tcl \
	  > $(HANDOFF_TOP_BUILD_$(1))/timing_$(2).log 2>&1 || { tail -20 $(HANDOFF_TOP_BUILD_$(1))/timing_$(2).log; exit 1; }
endef
$(foreach release,$(GRADE_RELEASES),$(eval $(call grade_abstract,$(release))))
$(foreach release,$(GRADE_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call grade_timing_view,$(release),$(corner)))))

# copies
# The final stage writes the netlist without fill, the DEF and the SPEF
# beside its database. ASAP7 has one set of extraction rules, so the SPEF
# of every corner is the same extraction.
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef
# $(1): the level's build folder, $(2): file of the final stage
define copy_final
	@mkdir -p $(@D)
	cp $(1)/$(2) $@
endef

# Release 3.0 carries release 2.1's engine unchanged, so each of its engine
# views must be the same bytes as release 2.1's own, which must be built
# first (make handoff) and which each view then depends on. The mode SDCs
# are compared in the same way, since their derate lines are written
# sorted. A view that differs is removed, so that it is checked again.
HANDOFF_ENGINE_SAME_3.0 := build/handoff$(HANDOFF_SUFFIX_2.1)/ldpc_engine
HANDOFF_ENGINE_SAME := $(HANDOFF_ENGINE_SAME_$(HANDOFF_RELEASE))
same_engine_source = $(if $(HANDOFF_ENGINE_SAME),$(HANDOFF_ENGINE_SAME)/$(1))
# $(1): view, $(2): release 2.1's view
same_engine_bytes = cmp $(1) $(2) || { rm -f $(1); echo "$(1) is not the same bytes as release 2.1's $(2)"; exit 1; }
check_engine_view = $(if $(HANDOFF_ENGINE_SAME),@$(call same_engine_bytes,$@,$(HANDOFF_ENGINE_SAME)/$(@F)))

# Two copies of release 2.1's functional SDC must fail the comparison and
# be removed: one with the clock period changed in one byte, and one with
# two of the memories' derate lines swapped, which holds the same lines.
SAME_ENGINE_FAULT := build/handoff_same_engine_fault
SAME_ENGINE_REFERENCE := $(HANDOFF_ENGINE_SAME_3.0)/ldpc_engine_func.sdc
.PHONY: handoff-same-engine-fault
handoff-same-engine-fault:
	@rm -rf $(SAME_ENGINE_FAULT) && mkdir -p $(SAME_ENGINE_FAULT)/changed $(SAME_ENGINE_FAULT)/swapped
	sed '/^create_clock -name core_clk /s/ -period \([0-9]*\)\.000 / -period \1.001 /' $(SAME_ENGINE_REFERENCE) \
	  > $(SAME_ENGINE_FAULT)/changed/ldpc_engine_func.sdc
	test "$$(cmp -l $(SAME_ENGINE_REFERENCE) $(SAME_ENGINE_FAULT)/changed/ldpc_engine_func.sdc | wc -l)" -eq 1
	sed '/^set_timing_derate -cell_delay -early .*fakeram_256x64/{h;d}; /^set_timing_derate -cell_check -early .*fakeram_256x64/G' \
	  $(SAME_ENGINE_REFERENCE) > $(SAME_ENGINE_FAULT)/swapped/ldpc_engine_func.sdc
	! cmp -s $(SAME_ENGINE_REFERENCE) $(SAME_ENGINE_FAULT)/swapped/ldpc_engine_func.sdc
	cmp -s <(sort $(SAME_ENGINE_REFERENCE)) <(sort $(SAME_ENGINE_FAULT)/swapped/ldpc_engine_func.sdc)
	@for case in changed swapped; do \
	  view=$(SAME_ENGINE_FAULT)/$$case/ldpc_engine_func.sdc; \
	  ( $(call same_engine_bytes,$$view,$(SAME_ENGINE_REFERENCE)) ) > $(SAME_ENGINE_FAULT)/$$case.log 2>&1; \
	  test $$? -eq 1 && test ! -e $$view \
	    && grep -xF "$$view is not the same bytes as release 2.1's $(SAME_ENGINE_REFERENCE)" $(SAME_ENGINE_FAULT)/$$case.log \
	    || { cat $(SAME_ENGINE_FAULT)/$$case.log; echo "the comparison did not fail and remove the $$case copy"; exit 1; }; \
	done

$(HANDOFF_ENGINE)/ldpc_engine.gds: $(HANDOFF_ENGINE_BUILD)/final.gds $(HANDOFF_SOURCES) $(call same_engine_source,ldpc_engine.gds)
	$(copy_view)
	$(check_engine_view)
$(HANDOFF_ENGINE)/ldpc_engine.lef: $(HANDOFF_ENGINE_BUILD)/ldpc_engine.lef $(HANDOFF_SOURCES) $(call same_engine_source,ldpc_engine.lef)
	$(copy_view)
	$(check_engine_view)
$(HANDOFF_ENGINE)/ldpc_engine_%.lib: $(HANDOFF_ENGINE_BUILD)/ldpc_engine_%.lib $(HANDOFF_SOURCES) \
	  $(call same_engine_source,ldpc_engine_%.lib)
	$(copy_view)
	$(check_engine_view)
$(HANDOFF_ENGINE)/ldpc_engine.v: $(HANDOFF_ENGINE_BUILD)/final.odb $(HANDOFF_SOURCES) $(call same_engine_source,ldpc_engine.v)
	$(call copy_final,$(HANDOFF_ENGINE_BUILD),final.v)
	$(check_engine_view)
$(HANDOFF_ENGINE)/ldpc_engine_%.spef: $(HANDOFF_ENGINE_BUILD)/final.odb $(HANDOFF_SOURCES) \
	  $(call same_engine_source,ldpc_engine_%.spef)
	$(call copy_final,$(HANDOFF_ENGINE_BUILD),final.spef)
	$(check_engine_view)

# Each top must be streamed with the engine layout that the hand-off
# carries. A top laid out around another engine's views, such as release
# 1.x's, which can stand in while the release's engine is not built, fails
# here.
define check_grade_gds
	@test -f $(HANDOFF_TOP_BUILD)/final_gds.stamp || { echo "$(HANDOFF_TOP_BUILD)/final_gds.stamp is missing"; exit 1; }
	@expected=$$(sha256sum $(HANDOFF_ENGINE_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.def) || exit 1; \
	  missing=$$(echo "$$expected" | grep -vxF -f $(HANDOFF_TOP_BUILD)/final_gds.stamp); \
	  test -z "$$missing" || { echo "$(HANDOFF_TOP_BUILD)/final.gds was not streamed from these files as they are now:"; \
	    echo "$$missing"; exit 1; }
endef

$(HANDOFF_TOP)/ldpc_top.gds: $(HANDOFF_TOP_GDS_$(HANDOFF_RELEASE)) $(HANDOFF_SOURCES)
	$(check_grade_gds)
	$(call copy_final,$(HANDOFF_TOP_BUILD),final.gds)
$(HANDOFF_TOP)/ldpc_top.lef: $(HANDOFF_TOP_BUILD)/ldpc_top.lef $(HANDOFF_SOURCES)
	$(copy_view)
$(HANDOFF_TOP)/ldpc_top_%.lib: $(HANDOFF_TOP_BUILD)/ldpc_top_%.lib $(HANDOFF_SOURCES)
	$(copy_view)
$(HANDOFF_TOP)/ldpc_top.v: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_SOURCES)
	$(call copy_final,$(HANDOFF_TOP_BUILD),final.v)
$(HANDOFF_TOP)/ldpc_top_%.spef: $(HANDOFF_TOP_LAYOUT) $(HANDOFF_SOURCES)
	$(call copy_final,$(HANDOFF_TOP_BUILD),final.spef)

# mode constraints
# Each mode's SDC is read on the routed layout, as in sign-off, and
# written out with its budgets as numbers, so that it needs neither the
# flow nor the sign-off command's SDC procedures. The written file must
# then read without a message in a plain OpenSTA session, with the level's
# netlist and the slow corner's Liberty.
HANDOFF_CELL_LIBS := $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,RVT LVT SLVT,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))

# The file states its units, which a session whose libraries use others
# then reports. Each corner's library repeats the derates of the RAMs, so
# repeated derate lines are dropped. The session writes the memories'
# derates in an order that changes from run to run, so they are sorted by
# library cell, which leaves their meaning as it is and gives every build
# the same bytes.
# $(1): level, $(2): mode, $(3): libraries of the level's macros
define finish_mode_sdc
	awk '/^set_timing_derate/ && !seen[$$0]++ { key = ""; if (match($$0, /\{[^}]*\}/)) key = substr($$0, RSTART, RLENGTH); print key "\t" $$0 }' \
	  $(HANDOFF_LOGS)/$(1)_$(2)_written.sdc | LC_ALL=C sort -s -t "$$(printf '\t')" -k1,1 | cut -f2- > $(HANDOFF_LOGS)/$(1)_$(2)_derates.sdc
	{ echo "set_units -time ps -capacitance fF"; \
	  awk 'FILENAME == ARGV[1] { block = block $$0 "\n"; next } /^set_timing_derate/ { if (!placed++) printf "%s", block; next } 1' \
	    $(HANDOFF_LOGS)/$(1)_$(2)_derates.sdc $(HANDOFF_LOGS)/$(1)_$(2)_written.sdc; } > $@.new
	CHECK_SDC=$@.new CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_DESIGN=$(1) CHECK_LIBS="$(HANDOFF_CELL_LIBS) $(3)" \
	  $(HANDOFF_STA) flow/sdc_check.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_check.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_check.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(1)_$(2)_check.log
	mv $@.new $@
endef

# The engine's mode script reads sdc/ldpc_engine_<VIEW_MODE>.sdc, so the
# grade's functional SDC is named by its own stem.
# $(1): mode
define handoff_engine_sdc
$(HANDOFF_ENGINE)/ldpc_engine_$(1).sdc: $(HANDOFF_ENGINE_SDC_$(1)_$(HANDOFF_RELEASE)) $(HANDOFF_ENGINE_BUILD)/final.odb flow/mode_sdc.tcl \
	  $(HANDOFF_ENGINE_COMMON) flow/sdc_check.tcl $(HANDOFF_ENGINE)/ldpc_engine.v $(HANDOFF_SOURCES) \
	  $(call same_engine_source,ldpc_engine_$(1).sdc)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	VIEW_MODE=$(patsubst sdc/ldpc_engine_%.sdc,%,$(HANDOFF_ENGINE_SDC_$(1)_$(HANDOFF_RELEASE))) \
	  VIEW_OUTPUT=$(HANDOFF_LOGS)/ldpc_engine_$(1)_written.sdc $$(HANDOFF_ENGINE_ENV) $$(HANDOFF_OPENROAD) flow/mode_sdc.tcl \
	  > $(HANDOFF_LOGS)/ldpc_engine_$(1)_sdc.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/ldpc_engine_$(1)_sdc.log; exit 1; }
	$$(call finish_mode_sdc,ldpc_engine,$(1),$$(call handoff_engine_macros,lib))
	$$(check_engine_view)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_engine_sdc,$(mode))))

$(HANDOFF_TOP)/ldpc_top_%.sdc: $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_LAYOUT) flow/ldpc_top/mode_sdc.tcl flow/ldpc_top/common.tcl \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_VIEWS)/ldpc_engine_$(corner).lib) \
	  flow/sdc_check.tcl $(HANDOFF_TOP)/ldpc_top.v $(HANDOFF_ENGINE)/ldpc_engine_slow.lib $(HANDOFF_SOURCES)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	SIGNOFF_MODE=$* VIEW_OUTPUT=$(HANDOFF_LOGS)/ldpc_top_$*_written.sdc \
	  $(call handoff_top_session_$(HANDOFF_RELEASE),flow/ldpc_top/mode_sdc.tcl,$(HANDOFF_OPENROAD)) > $(HANDOFF_LOGS)/ldpc_top_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/ldpc_top_$*_sdc.log; exit 1; }
	$(call finish_mode_sdc,ldpc_top,$*,$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(HANDOFF_ENGINE)/ldpc_engine_slow.lib)

# parasitics of the hand-off beside sign-off's own extraction
# Sample nets of each level are compared at the slow and the fast corner,
# with sign-off's files taken from its last whole run of the level: the
# release's own runs for releases 1.3 and 2.1, and for release 3.0 release
# 2.1's engine run and the derivative's top run. A run whose layout is not the one the views come
# from fails. The comparison must first fail on a truncated SPEF.
SPEF_COMPARE_SIGNOFF_ENGINE_1.3 = $(SIGNOFF_ENGINE_LP13_OUT)/parasitics
SPEF_COMPARE_SIGNOFF_ENGINE_2.1 = $(SIGNOFF_ENGINE_LP_OUT)/parasitics
SPEF_COMPARE_SIGNOFF_ENGINE_3.0 = $(SIGNOFF_ENGINE_LP_OUT)/parasitics
SPEF_COMPARE_SIGNOFF_ENGINE = $(SPEF_COMPARE_SIGNOFF_ENGINE_$(HANDOFF_RELEASE))
SPEF_COMPARE_SIGNOFF_TOP_1.3 = $(SIGNOFF_TOP_LP13_OUT)/parasitics
SPEF_COMPARE_SIGNOFF_TOP_2.1 = $(SIGNOFF_TOP_LP_OUT)/parasitics
SPEF_COMPARE_SIGNOFF_TOP_3.0 = $(SIGNOFF_X2_OUT)/parasitics
SPEF_COMPARE_SIGNOFF_TOP = $(SPEF_COMPARE_SIGNOFF_TOP_$(HANDOFF_RELEASE))
SPEF_COMPARE_CORNERS := slow:SS fast:FF

# $(1): level, $(2): sign-off folder
spef_compare_corners = $(foreach pair,$(SPEF_COMPARE_CORNERS),--corner $(word 1,$(subst :, ,$(pair))) \
	$(HANDOFF)/$(1)/$(1)_$(word 1,$(subst :, ,$(pair))).spef $(2)/$(word 2,$(subst :, ,$(pair))).spef)

.PHONY: handoff-spef-compare
handoff-spef-compare: scripts/spef_compare.py tests/cases/spef_truncated.spef $(HANDOFF_ENGINE_BUILD)/final.odb $(HANDOFF_TOP_LAYOUT) \
	  $(foreach corner,slow fast,$(HANDOFF_ENGINE)/ldpc_engine_$(corner).spef $(HANDOFF_TOP)/ldpc_top_$(corner).spef)
	@mkdir -p $(HANDOFF_LOGS)
	@for pair in $(SPEF_COMPARE_SIGNOFF_ENGINE):$(HANDOFF_ENGINE_BUILD)/final.def $(SPEF_COMPARE_SIGNOFF_TOP):$(HANDOFF_TOP_BUILD)/final.def; do \
	  run=$${pair%%:*}/../layout/final.def; def=$${pair#*:}; \
	  test -f $$run || { echo "no sign-off layout beside $${pair%%:*}"; exit 1; }; \
	  cmp -s <(sed '/^GROUPS/,/^END GROUPS/d' $$run) <(sed '/^GROUPS/,/^END GROUPS/d' $$def) \
	    || { echo "the sign-off run of $${pair%%:*} is not of $$def"; exit 1; }; \
	done
	python3 scripts/spef_compare.py --level ldpc_top --corner slow tests/cases/spef_truncated.spef tests/cases/spef_truncated.spef \
	  --def $(HANDOFF_TOP_BUILD)/final.def --group rd_ --group cd_ > $(HANDOFF_LOGS)/spef_compare_truncated.log 2>&1; \
	  test $$? -eq 1 && grep "ends inside net" $(HANDOFF_LOGS)/spef_compare_truncated.log \
	  || { cat $(HANDOFF_LOGS)/spef_compare_truncated.log; echo "the comparison passed a truncated SPEF or failed it for another reason"; exit 1; }
	python3 scripts/spef_compare.py --level ldpc_engine $(call spef_compare_corners,ldpc_engine,$(SPEF_COMPARE_SIGNOFF_ENGINE)) \
	  --def $(HANDOFF_ENGINE_BUILD)/final.def --group ld_ --group ul_ --output $(HANDOFF)/spef_compare_engine.txt
	python3 scripts/spef_compare.py --level ldpc_top $(call spef_compare_corners,ldpc_top,$(SPEF_COMPARE_SIGNOFF_TOP)) \
	  --def $(HANDOFF_TOP_BUILD)/final.def --group rd_ --group cd_ --output $(HANDOFF)/spef_compare_top.txt

# figures of the integration notes
# Each session times the routed top at one corner from the hand-off views,
# with the engines as their timing views (top) or as their netlists (flat),
# or the routed engine alone (engine), and the script sets the views' own
# figures beside them. INTEGRATION_HANDOFF may name a hand-off folder built
# elsewhere, with INTEGRATION_DEF the routed DEF of its top, in place of the
# folder and layout of HANDOFF_RELEASE. Its views are then read as they are
# and never built here.
INTEGRATION_HANDOFF ?=
ifeq ($(INTEGRATION_HANDOFF),)
INTEGRATION_VIEWS := $(HANDOFF)
INTEGRATION_DEF := $(HANDOFF_TOP_BUILD)/final.def
INTEGRATION_LAYOUT := $(HANDOFF_TOP_LAYOUT)
INTEGRATION_BUILD := build/integration$(HANDOFF_SUFFIX_$(HANDOFF_RELEASE))
else
ifeq ($(INTEGRATION_DEF),)
$(error INTEGRATION_HANDOFF needs INTEGRATION_DEF, the routed DEF of the top of its views)
endif
INTEGRATION_VIEWS := $(patsubst %/,%,$(INTEGRATION_HANDOFF))
INTEGRATION_LAYOUT := $(INTEGRATION_DEF)
INTEGRATION_BUILD := build/integration_$(notdir $(INTEGRATION_VIEWS))
endif
INTEGRATION_TOP := $(INTEGRATION_VIEWS)/ldpc_top
INTEGRATION_ENGINE := $(INTEGRATION_VIEWS)/ldpc_engine
INTEGRATION_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach session,top flat engine,$(INTEGRATION_BUILD)/$(session)_$(corner).txt))
INTEGRATION_TOP_INPUTS = $(INTEGRATION_TOP)/ldpc_top.v $(INTEGRATION_TOP)/ldpc_top_$(1).spef $(INTEGRATION_TOP)/ldpc_top_func.sdc
INTEGRATION_ENGINE_INPUTS_top = $(INTEGRATION_ENGINE)/ldpc_engine.lef $(INTEGRATION_ENGINE)/ldpc_engine_$(1).lib
INTEGRATION_ENGINE_INPUTS_flat = $(INTEGRATION_ENGINE)/ldpc_engine.v $(INTEGRATION_ENGINE)/ldpc_engine_$(1).spef
INTEGRATION_ENGINE_INPUTS_engine = $(INTEGRATION_ENGINE_INPUTS_flat)

# The tables of a view's output are read beyond the capacitance of its pin,
# so a copy of the views whose engine model at the slow corner gives
# ld_ready none must fail first.
INTEGRATION_NO_CAPACITANCE := $(INTEGRATION_BUILD)/no_capacitance

.PHONY: integration-figures
integration-figures: $(INTEGRATION_SESSIONS) scripts/integration_figures.py $(INTEGRATION_TOP)/ldpc_top.lef $(INTEGRATION_LAYOUT) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(INTEGRATION_TOP)/ldpc_top_$(corner).lib $(INTEGRATION_ENGINE)/ldpc_engine_$(corner).lib)
	@rm -rf $(INTEGRATION_NO_CAPACITANCE) && mkdir -p $(INTEGRATION_NO_CAPACITANCE)/ldpc_engine
	ln -s $(abspath $(INTEGRATION_TOP)) $(INTEGRATION_NO_CAPACITANCE)/ldpc_top
	ln -s $(abspath $(INTEGRATION_ENGINE))/* $(INTEGRATION_NO_CAPACITANCE)/ldpc_engine/
	rm $(INTEGRATION_NO_CAPACITANCE)/ldpc_engine/ldpc_engine_slow.lib
	sed '/^ *pin("ld_ready") {$$/,/^ *}$$/{/^ *capacitance :/d}' $(INTEGRATION_ENGINE)/ldpc_engine_slow.lib \
	  > $(INTEGRATION_NO_CAPACITANCE)/ldpc_engine/ldpc_engine_slow.lib
	python3 scripts/integration_figures.py --handoff $(INTEGRATION_NO_CAPACITANCE) --def $(INTEGRATION_DEF) \
	  --sessions $(INTEGRATION_BUILD) > $(INTEGRATION_BUILD)/no_capacitance.log 2>&1; \
	  test $$? -eq 1 && grep "^integration figures: $(INTEGRATION_NO_CAPACITANCE)/ldpc_engine/ldpc_engine_slow.lib: output ld_ready has no capacitance" \
	    $(INTEGRATION_BUILD)/no_capacitance.log \
	  || { cat $(INTEGRATION_BUILD)/no_capacitance.log; echo "the figures passed an output without capacitance or failed it for another reason"; exit 1; }
	python3 scripts/integration_figures.py --handoff $(INTEGRATION_VIEWS) --def $(INTEGRATION_DEF) \
	  --sessions $(INTEGRATION_BUILD) --output $(INTEGRATION_BUILD)/figures.txt

# $(1): session, $(2): corner
define integration_session
$(INTEGRATION_BUILD)/$(1)_$(2).txt: scripts/integration_figures.tcl $(call INTEGRATION_TOP_INPUTS,$(2)) $(call INTEGRATION_ENGINE_INPUTS_$(1),$(2))
	@mkdir -p $$(@D)
	FIGURES_SESSION=$(1) FIGURES_CORNER=$(2) FIGURES_HANDOFF=$(INTEGRATION_VIEWS) FIGURES_OUTPUT=$$@.new \
	  $$(PNR_RUN) scripts/integration_figures.tcl > $(INTEGRATION_BUILD)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(INTEGRATION_BUILD)/$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach session,top flat engine,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call integration_session,$(session),$(corner)))))

# release 3.0's views beside those of release 2.1
# Both releases' folders must be built first. The script sets the top's
# ports and pins, its outline and the arcs of its timing models side by
# side, with the arcs that either release alone has and those that move by
# X2_COMPARE_THRESHOLD ps or more. The engine views must be release 2.1's
# to the byte. The power of the top and of the block comes from the tables
# of instances of the tops' whole runs, with each engine at release 2.1's
# engine run, and a run that is missing, not whole or not of the layout in
# its build folder fails. A copy of release 3.0's views whose engine
# abstract differs in one byte must fail first.
HANDOFF_COMPARE_BUILD := build/handoff_compare
X2_COMPARE_BEFORE := build/handoff$(HANDOFF_SUFFIX_2.1)
X2_COMPARE_AFTER := build/handoff$(HANDOFF_SUFFIX_3.0)
X2_COMPARE_BUILD := $(HANDOFF_COMPARE_BUILD)/x2
X2_COMPARE_CHANGED := $(X2_COMPARE_BUILD)/changed_byte
X2_COMPARE_THRESHOLD ?= 1
x2_compare = python3 scripts/handoff_x2_compare.py --before $(X2_COMPARE_BEFORE) --after $(1) --threshold $(X2_COMPARE_THRESHOLD) \
	  --platform $(PLATFORM_DIR) \
	  --top-run 2.1 $(SIGNOFF_TOP_LP_OUT) $(HANDOFF_TOP_BUILD_2.1)/final.def \
	  --top-run 3.0 $(SIGNOFF_X2_OUT) $(HANDOFF_TOP_BUILD_3.0)/final.def \
	  --engine-run $(SIGNOFF_ENGINE_LP_OUT) $(HANDOFF_ENGINE_BUILD_2.1)/final.def

# The copy's ld_ready pin starts at 51.265 um in place of 51.264 um.
.PHONY: handoff-x2-compare
handoff-x2-compare: scripts/handoff_x2_compare.py scripts/handoff_lp_compare.py scripts/handoff_grade_compare.py \
	  scripts/handoff_compare.py scripts/power_groups.py
	@rm -rf $(X2_COMPARE_CHANGED) && mkdir -p $(X2_COMPARE_CHANGED)/ldpc_engine
	ln -s $(abspath $(X2_COMPARE_AFTER))/release.stamp $(abspath $(X2_COMPARE_AFTER))/ldpc_top $(X2_COMPARE_CHANGED)/
	ln -s $(abspath $(X2_COMPARE_AFTER))/ldpc_engine/* $(X2_COMPARE_CHANGED)/ldpc_engine/
	rm $(X2_COMPARE_CHANGED)/ldpc_engine/ldpc_engine.lef
	sed '/^  PIN ld_ready$$/,/^  END ld_ready$$/s/RECT  51.264 /RECT  51.265 /' \
	  $(X2_COMPARE_AFTER)/ldpc_engine/ldpc_engine.lef > $(X2_COMPARE_CHANGED)/ldpc_engine/ldpc_engine.lef
	test "$$(cmp -l $(X2_COMPARE_AFTER)/ldpc_engine/ldpc_engine.lef $(X2_COMPARE_CHANGED)/ldpc_engine/ldpc_engine.lef | wc -l)" -eq 1
	$(call x2_compare,$(X2_COMPARE_CHANGED)) > $(X2_COMPARE_BUILD)/changed_byte.log 2>&1; \
	  test $$? -eq 1 && grep "^HANDOFF COMPARE FAIL: $(X2_COMPARE_CHANGED)/ldpc_engine/ldpc_engine.lef: SHA-256 [0-9a-f]* is not that of" \
	    $(X2_COMPARE_BUILD)/changed_byte.log \
	  || { cat $(X2_COMPARE_BUILD)/changed_byte.log; echo "the comparison passed a changed engine abstract or failed it for another reason"; exit 1; }
	$(call x2_compare,$(X2_COMPARE_AFTER)) --output $(X2_COMPARE_BUILD)/figures.txt
