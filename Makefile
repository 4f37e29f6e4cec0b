
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/engine.mk
include flow/ldpc_top/top.mk
include flow/eco/eco.mk
include flow/ldpc_top/top_1200.mk
include flow/grade_1200.mk
include flow/grade_1200_lp.mk
include flow/grade_1067_lp.mk
include flow/levels_lp13.mk
include flow/x2_layout.mk
include flow/x2.mk
include flow/handoff.mk
include scripts/checks.mk
include tools/equiv.mk

.DEFAULT_GOAL := all
.PHONY: all top model cases

all: engine top

# the engine target is the engine flow's own
top: top-layout

# Sign-off of the releases in use, rebuilt from the sources: release 1.3,
# the gated design at the 1,067 MHz grade, then release 2.1, the gated
# design at the 1,200 MHz grade, then release 3.0's top around release
# 2.1's engine and its run. Each release's engine comes first, since its
# top reads the engine's views and run, then the top, then the project's
# checks on both runs. The floorplans of releases 1.3 and 2.1 read release
# 1.x's, which make builds first. Last, the hand-off views of the three
# releases are built and compared byte for byte with their committed
# manifests, and every routed layout with its committed hash. Every step
# runs, and any failure fails the target.
#
# The kept releases have targets of their own, each rebuilt from the
# sources to the same routed layouts and run by the sign-off command with
# its open drop row: signoff-1067 for release 1.2 (release 1.1's top and the
# metal-only change on it), signoff-1200 for release 2.0.
SIGNOFF_ENGINE_OUT = build/signoff/ldpc_engine
SIGNOFF_TOP_OUT = build/signoff/ldpc_top
SIGNOFF_ECO_OUT = build/signoff/ldpc_top_eco
.PHONY: signoff signoff-1067 signoff-1200 signoff-1067-lp signoff-1200-lp layout-1200 signoff-engine-run signoff-top-run signoff-eco-run
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1067-lp || status=1; \
	$(MAKE) --no-print-directory signoff-1200-lp || status=1; \
	$(MAKE) --no-print-directory signoff-x2 || status=1; \
	for release in 1.3 2.1 3.0; do \
	  $(MAKE) --no-print-directory handoff-verify HANDOFF_RELEASE=$$release || status=1; \
	  $(MAKE) --no-print-directory layouts-verify LAYOUTS_RELEASE=$$release || status=1; \
	done; \
	exit $$status

signoff-1067-lp: engine
	@status=0; \
	$(MAKE) --no-print-directory engine-1067-lp || status=1; \
	$(MAKE) --no-print-directory signoff-engine-1067-lp-run || status=1; \
	$(MAKE) --no-print-directory top-1067-lp || status=1; \
	$(MAKE) --no-print-directory signoff-top-1067-lp-run || status=1; \
	$(MAKE) --no-print-directory checks-1067-lp || status=1; \
	exit $$status

signoff-1067: engine
	@status=0; \
	$(MAKE) --no-print-directory signoff-engine-run || status=1; \
	$(MAKE) --no-print-directory top-layout || status=1; \
	$(MAKE) --no-print-directory eco-layout || status=1; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory ir-eco ENGINE_IR=$(SIGNOFF_ENGINE_OUT)/ir ECO_POWER=$(SIGNOFF_ECO_OUT)/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory checks-eco CHECK_ENGINE_SIGNOFF=$(SIGNOFF_ENGINE_OUT) CHECK_TOP_SIGNOFF=$(SIGNOFF_ECO_OUT) \
	  CHECK_TOP_NETLIST=$(ECO_BUILD)/final.v CHECK_TOP_DEF=$(ECO_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory handoff-verify HANDOFF_RELEASE=1.2 || status=1; \
	$(MAKE) --no-print-directory layouts-verify LAYOUTS_RELEASE=1.2 || status=1; \
	exit $$status

signoff-1200: engine
	@status=0; \
	$(MAKE) --no-print-directory engine-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-engine-1200-run || status=1; \
	$(MAKE) --no-print-directory top-1200 || status=1; \
	$(MAKE) --no-print-directory signoff-top-1200-run || status=1; \
	$(MAKE) --no-print-directory ir-top-1200 || status=1; \
	$(MAKE) --no-print-directory checks-1200 || status=1; \
	$(MAKE) --no-print-directory handoff-verify HANDOFF_RELEASE=2.0 || status=1; \
	$(MAKE) --no-print-directory layouts-verify LAYOUTS_RELEASE=2.0 || status=1; \
	exit $$status

signoff-1200-lp: engine
	@status=0; \
	$(MAKE) --no-print-directory engine-1200-lp || status=1; \
	$(MAKE) --no-print-directory signoff-engine-1200-lp-run || status=1; \
	$(MAKE) --no-print-directory top-1200-lp || status=1; \
	$(MAKE) --no-print-directory signoff-top-1200-lp-run || status=1; \
	$(MAKE) --no-print-directory checks-1200-lp || status=1; \
	exit $$status

# Each release's routed layouts against the hashes in runs/layouts, which
# make layouts-record writes from the build as it stands. A copy of the
# list with one hash changed must fail.
LAYOUTS_RELEASE ?= 1.3
LAYOUTS_1.3 := $(LP13_ENGINE_BUILD)/final.def $(LP13_TOP_BUILD)/final.def
LAYOUTS_2.1 := $(LP_ENGINE_BUILD)/final.def $(LP_TOP_BUILD)/final.def
LAYOUTS_3.0 := $(LP_ENGINE_BUILD)/final.def $(X2_BUILD)/final.def
LAYOUTS_2.0 := $(GRADE_ENGINE_BUILD)/final.def $(TOP_1200_BUILD)/final.def
LAYOUTS_1.2 := $(ENGINE_BUILD)/final.def $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def
LAYOUTS_LIST = runs/layouts/$(LAYOUTS_RELEASE).sha256
.PHONY: layouts-record layouts-verify layouts-verify-fault
layouts-record:
	@test -n "$(LAYOUTS_$(LAYOUTS_RELEASE))" || { echo "no layouts of release $(LAYOUTS_RELEASE)"; exit 1; }
	@mkdir -p runs/layouts
	sha256sum $(LAYOUTS_$(LAYOUTS_RELEASE)) > $(LAYOUTS_LIST)

layouts-verify:
	@test -f $(LAYOUTS_LIST) || { echo "LAYOUTS FAIL: no $(LAYOUTS_LIST)"; exit 1; }
	@test "$$(awk '{ print $$2 }' $(LAYOUTS_LIST))" = "$$(printf '%s\n' $(LAYOUTS_$(LAYOUTS_RELEASE)))" \
	  || { echo "LAYOUTS FAIL: $(LAYOUTS_LIST) does not list the layouts of release $(LAYOUTS_RELEASE)"; exit 1; }
	sha256sum --check --strict $(LAYOUTS_LIST) || { echo "LAYOUTS FAIL: release $(LAYOUTS_RELEASE)"; exit 1; }

layouts-verify-fault:
	@mkdir -p build/checks
	sed -e '1s/^0/1/;t' -e '1s/^./0/' $(LAYOUTS_LIST) > build/checks/layouts_fault.sha256
	sha256sum --check --strict build/checks/layouts_fault.sha256 > build/checks/layouts_fault.log 2>&1; \
	  test $$? -ne 0 && grep -q "FAILED$$" build/checks/layouts_fault.log && grep "FAILED" build/checks/layouts_fault.log \
	  || { cat build/checks/layouts_fault.log; echo "the layout hashes passed a changed list"; exit 1; }

# release 2.0's layouts alone, which release 2.1 keeps as they are
layout-1200: engine
	$(MAKE) --no-print-directory engine-1200
	$(MAKE) --no-print-directory top-1200

# The whole runs have targets of their own because make runs a recipe line
# that calls make even under -n, so make -n signoff only prints them.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-engine-run:
	signoff run signoff/ldpc_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ENGINE_OUT)

signoff-top-run:
	signoff run signoff/ldpc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_TOP_OUT)

signoff-eco-run: eco-source
	signoff run signoff/ldpc_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT)

model:
	python3 model/ldpc_model.py check

# test vectors, regenerated and compared with the committed ones
CASES_BUILD = $(CI_BUILD)/cases
cases:
	rm -rf $(CASES_BUILD)
	python3 tests/gen_cases.py --out $(CASES_BUILD)
	@for file in $$(cd tests/cases && grep -l -F "generated by tests/gen_cases.py" *) $$(ls $(CASES_BUILD)); do \
	  cmp -s tests/cases/$$file $(CASES_BUILD)/$$file || { echo "tests/cases/$$file differs from the generator's output"; exit 1; }; \
	done

# continuous integration
# Each step runs in its own make call, with both levels built under
# CI_BUILD, and its log goes to CI_BUILD/logs. All steps run, and any
# failure fails the target. The steps run at a pinned eight threads, which
# kept CI within its aim of 20 minutes (16.4 against 22.1 at four, record
# c08).
CI_BUILD ?= build/ci
CI_THREADS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := model cases signoff-engine signoff-top signoff-eco signoff-1200 signoff-1200-lp signoff-1067-lp signoff-x2 gating placed faults equiv early-engine \
	early-top floorplan memlist decap
CI_LEVELS = ENGINE_BUILD=$(CI_BUILD)/ldpc_engine TOP_BUILD=$(CI_BUILD)/ldpc_top THREADS=$(CI_THREADS)
.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_BUILD)/logs
	@rm -f $(CI_BUILD)/summary.txt
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CI_LEVELS) ci-$$step > $(CI_BUILD)/logs/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); tail -30 $(CI_BUILD)/logs/$$step.log; \
	  fi; \
	  printf '%s %-15s %5d s\n' $$result $$step $$(($$(date +%s) - start)) | tee -a $(CI_BUILD)/summary.txt; \
	done; \
	echo; echo "summary, logs in $(CI_BUILD)/logs:"; cat $(CI_BUILD)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model: model
ci-cases: cases

# The memory list is regenerated from the kit and compared with the
# committed one. The RTL of both levels and the netlists that CI builds are
# checked against it, and each bad input must fail for its own reason.
MEMLIST_BUILD = $(CI_BUILD)/memlist
define expect_memlist_fault
python3 scripts/memlist.py check $(2) > $(MEMLIST_BUILD)/$(1).log 2>&1; \
	  test $$? -eq 1 && grep "^FAIL .*$(3)" $(MEMLIST_BUILD)/$(1).log \
	  || { cat $(MEMLIST_BUILD)/$(1).log; echo "the memory check passed $(2) or failed it for another reason"; exit 1; }
endef
ci-memlist: $(ENGINE_BUILD)/7_place.odb
	@mkdir -p $(MEMLIST_BUILD)
	python3 scripts/memlist.py build -o $(MEMLIST_BUILD)/memories.json
	cmp -s flow/memories.json $(MEMLIST_BUILD)/memories.json || { echo "flow/memories.json differs from the generator's output"; exit 1; }
	python3 scripts/memlist.py check $(ENGINE_RTL)
	python3 scripts/memlist.py check $(TOP_RTL)
	python3 scripts/memlist.py check $(ENGINE_BUILD)/synth.v $(ENGINE_BUILD)/7_place.def
	$(CI_TOP_SYNTH)
	python3 scripts/memlist.py check $(TOP_BUILD)/synth.v
	$(call expect_memlist_fault,withdrawn_netlist,tests/cases/memlist_256x128.v,u_macro is a fakeram_256x128.* withdrawn)
	$(call expect_memlist_fault,withdrawn_layout,tests/cases/memlist_256x128.def,u_bank1 is a fakeram_256x128.* withdrawn)
	$(call expect_memlist_fault,wide_bank,tests/cases/memlist_wide_bank.sv,u_wide is a fakeram7_256x256.* 256 bits wide.* over 64)
	$(call expect_memlist_fault,wide_bank_withdrawn,tests/cases/memlist_wide_bank.sv,u_packed is a fakeram_256x128.* withdrawn)
	$(call expect_memlist_fault,unlisted,tests/cases/memlist_unlisted.v,u_macro is a fakeram_512x64.* not in the memory list)

ci-signoff-engine:
	signoff run signoff/ldpc_engine.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_BUILD)/signoff_engine

# Release 1.1's top is no longer in use, and release 1.2's patched copy of
# its sources carries the coverage and mutants below.
ci-signoff-top:
	signoff run signoff/ldpc_top.toml -j $(THREADS) --only lock,design,bench --out $(CI_BUILD)/signoff_top

# release 1.2's patched copy of the top's sources, with the same checks
ci-signoff-eco: eco-source
	signoff run signoff/ldpc_top_eco.toml -j $(THREADS) --only $(CI_CHECKS) --out $(CI_BUILD)/signoff_top_eco

# The design files and configurations of release 2.0, the 1,200 MHz grade,
# whose RTL is release 1.2's patched copy, with the coverage and mutants of
# signoff-eco.
ci-signoff-1200: grade-source
	signoff run signoff/ldpc_engine_1200.toml -j $(THREADS) --only lock,design --out $(CI_BUILD)/signoff_engine_1200
	signoff run signoff/ldpc_top_1200.toml -j $(THREADS) --only lock,design --out $(CI_BUILD)/signoff_top_1200

# Release 2.1's design files and configurations, and its bench at 833 ps on
# the gated copy.
ci-signoff-1200-lp: lp-source
	signoff run signoff/ldpc_engine_1200_lp.toml -j $(THREADS) --only lock,design --out $(CI_BUILD)/signoff_engine_1200_lp
	signoff run signoff/ldpc_top_1200_lp.toml -j $(THREADS) --only lock,design,bench --out $(CI_BUILD)/signoff_top_1200_lp

# Release 1.3's design files and configurations, on its own gated copy at
# 937 ps.
ci-signoff-1067-lp: source-1067-lp
	signoff run signoff/ldpc_engine_lp.toml -j $(THREADS) --only lock,design --out $(CI_BUILD)/signoff_engine_lp
	signoff run signoff/ldpc_top_lp.toml -j $(THREADS) --only lock,design --out $(CI_BUILD)/signoff_top_lp

# Release 3.0's configuration, design files and bench at 833 ps on its own
# patched copy, and the two-engine floorplan rules on their bad input.
ci-signoff-x2: x2-source
	signoff run signoff/ldpc_top_x2.toml -j $(THREADS) --only lock,design,bench --out $(CI_BUILD)/signoff_top_x2
	$(MAKE) --no-print-directory check-floorplan-x2-fault

# the memory clock gates on the workload, and the two bad inputs
ci-gating: CHECKS_BUILD = $(CI_BUILD)/checks
ci-gating: gating-check gating-check-faults

# The engine is checked once placed. Before detailed placement its cells
# are off the rows, so no rail reaches them, and the scan inputs are open
# until the chains are stitched.
ENGINE_MODE_SDCS := sdc/ldpc_engine_func.sdc sdc/ldpc_engine_shift.sdc
ci-placed: $(ENGINE_BUILD)/7_place.odb
	for sdc in $(ENGINE_MODE_SDCS); do \
	  CHECK_DB=$< CHECK_SDC=$$sdc $(ENGINE_FLOW_ENV) $(PNR_RUN) scripts/check_placed.tcl || exit 1; \
	done

# the same check on bad constraints and damaged copies of the layout, each
# of which it must fail with the fault named
FAULT_BUILD = $(CI_BUILD)/faults
FAULT_LAYOUTS := macro_overlap macro_outside supply_open rail_open
define expect_fault
CHECK_DB=$(2) CHECK_SDC=$(3) $(ENGINE_FLOW_ENV) $(PNR_RUN) scripts/check_placed.tcl > $(FAULT_BUILD)/$(1).log 2>&1; \
	  test $$? -ne 0 && grep "^FAIL .*$(4)" $(FAULT_BUILD)/$(1).log || { echo "the check passed $(1)"; exit 1; }
endef
ci-faults: $(ENGINE_BUILD)/7_place.odb
	@mkdir -p $(FAULT_BUILD)
	for fault in $(FAULT_LAYOUTS); do \
	  FAULT=$$fault FAULT_DB=$< FAULT_OUTPUT=$(FAULT_BUILD)/$$fault.odb $(PNR_RUN) tests/placed_faults.tcl > $(FAULT_BUILD)/$$fault.write.log 2>&1 \
	    || { tail -20 $(FAULT_BUILD)/$$fault.write.log; exit 1; }; \
	done
	$(call expect_fault,unmatched,$<,tests/cases/unmatched.sdc,does not read cleanly)
	$(call expect_fault,unconstrained,$<,tests/cases/unconstrained.sdc,leaves gaps)
	$(call expect_fault,macro_overlap,$(FAULT_BUILD)/macro_overlap.odb,$(ENGINE_SDC),overlaps)
	$(call expect_fault,macro_outside,$(FAULT_BUILD)/macro_outside.odb,$(ENGINE_SDC),outside the core)
	$(call expect_fault,supply_open,$(FAULT_BUILD)/supply_open.odb,$(ENGINE_SDC),supply pins on no supply net)
	$(call expect_fault,rail_open,$(FAULT_BUILD)/rail_open.odb,$(ENGINE_SDC),not connected throughout)

ci-equiv: equiv-engine

ci-early-engine: $(ENGINE_BUILD)/7_place.odb
	signoff run signoff/ldpc_engine.toml -j $(THREADS) --early $(ENGINE_BUILD)/7_place.def --out $(CI_BUILD)/signoff_early_engine

# The top is synthesized with the engine as a black box, since the
# engine's views come only after its routing, which CI does not run.
CI_TOP_SYNTH = $(MAKE) --no-print-directory synth-top ENGINE_LIB= ENGINE_LEF= TOP_RTL="$(TOP_RTL) rtl/ldpc_engine.sv" SYNTH_BLACKBOXES=ldpc_engine
ci-early-top:
	$(CI_TOP_SYNTH)
	signoff run signoff/ldpc_top.toml -j $(THREADS) --early $(TOP_BUILD)/synth.v --out $(CI_BUILD)/signoff_early_top

ci-floorplan: check-engine

ci-decap: CHECKS_BUILD = $(CI_BUILD)/checks
ci-decap: decap-figures
