# release 1.3's levels check
# The engine run that the top's configuration names must be a run of
# release 1.3's engine configuration on its design file as it is now, at the
# core clock period of the top's design file, and judged against the
# engine's drop share, with the two shares within 3%.
LEVELS_LP13_TOP ?= signoff/ldpc_top_lp.toml
LEVELS_LP13_ENGINE ?= signoff/ldpc_engine_lp.toml
LEVELS_LP13_CHECKS ?= $(LP13_CHECKS)
LEVELS_LP13 = python3 scripts/levels_budget.py check $(LEVELS_LP13_TOP) --engine-config $(LEVELS_LP13_ENGINE)

.PHONY: levels-budget-lp13 levels-budget-lp13-fault levels-budget-lp13-case
levels-budget-lp13:
	$(LEVELS_LP13)

# The bad input is a copy of the report of release 2.1's whole engine run
# in build/signoff/ldpc_engine_1200_lp, at 0.833 ns and with its drop judged
# against the same 0.65% share, written by levels-budget-lp13-case with only
# the fields that the check reads. It must fail on its configuration, its
# design file and its period.
LEVELS_LP13_FAULT := tests/cases/levels_engine_report_2_1.json
LEVELS_LP13_FAULT_LOG = $(LEVELS_LP13_CHECKS)/levels_budget_lp13_fault.log
levels-budget-lp13-fault:
	@mkdir -p $(LEVELS_LP13_CHECKS)
	$(LEVELS_LP13) --report $(LEVELS_LP13_FAULT) > $(LEVELS_LP13_FAULT_LOG) 2>&1; \
	  test $$? -eq 1 \
	  && grep "^FAIL $(LEVELS_LP13_FAULT) is a run of ldpc_engine_1200_lp, not of ldpc_engine_lp ($(LEVELS_LP13_ENGINE))$$" \
	    $(LEVELS_LP13_FAULT_LOG) \
	  && grep "^FAIL $(LEVELS_LP13_FAULT) did not read designs/ldpc_engine_lp.json, the design file of $(LEVELS_LP13_ENGINE)$$" \
	    $(LEVELS_LP13_FAULT_LOG) \
	  && grep "^FAIL ldpc_engine_1200_lp ran core_clk at 0.833 ns, and the top's design file .* gives 0.937 ns$$" \
	    $(LEVELS_LP13_FAULT_LOG) \
	  || { cat $(LEVELS_LP13_FAULT_LOG); echo "the levels check did not fail $(LEVELS_LP13_FAULT) on its configuration and period"; exit 1; }

# the bad input, from release 2.1's engine run
LEVELS_LP13_TRIM := {version, name, top, verdict, inputs: (.inputs | with_entries(select(.key | startswith("designs/")))), \
	checks: {bench: (.checks.bench | {status, items: [.items[] | select(.name == "clock/core_clk")]}), ir: (.checks.ir | {status, items})}}
levels-budget-lp13-case:
	jq --indent 1 '$(LEVELS_LP13_TRIM)' build/signoff/ldpc_engine_1200_lp/report.json > $(LEVELS_LP13_FAULT)
