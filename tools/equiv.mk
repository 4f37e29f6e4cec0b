# equivalence of the placed engine with its RTL, by eqcheck; included by the
# Makefile after the flows, whose variables it uses

EQUIV_WALL_S := 900
ENGINE_EQUIV = $(ENGINE_BUILD)/equiv

# slow-corner views of the three flavours, as synthesis reads them, and
# those of the memory shapes that the RTL uses
EQUIV_CELL_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))
EQUIV_MACRO_LIBS = $(shell python3 scripts/memlist.py libs $(ENGINE_RTL))
EQUIV_LIBS = $(strip $(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS))

# The layout's scan chains drive scan_out, which the RTL ties low, so the
# port is left out of both designs and scan_en is held low. The registers
# may pair in any way (mode replace), and an x of the RTL must match every
# value (golden_x free).
comma := ,
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'ldpc_engine'
verilog_design2_top: 'ldpc_engine'
liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQUIV_WALL_S)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

.PHONY: equiv-engine

# the placed netlist without scan_out and without cells that have no signal pin
$(ENGINE_EQUIV)/in/netlist.v: $(ENGINE_BUILD)/7_place.odb scripts/equiv_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUTPUT=$@ NETLIST_REMOVED_PORTS='scan_out*' $(PNR_RUN) scripts/equiv_netlist.tcl \
	  > $(ENGINE_EQUIV)/netlist.log 2>&1 || { tail -20 $(ENGINE_EQUIV)/netlist.log; exit 1; }

# the RTL as one flat module of word-level cells, and the synthesis stages,
# which guide the search
$(ENGINE_EQUIV)/in/ref.v: $(ENGINE_RTL) $(ENGINE_BUILD)/synth.v
	@mkdir -p $(dir $@)
	$(SYNTH) ref --top ldpc_engine $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(ENGINE_EQUIV)/in/ref.findings -o $@ $(ENGINE_RTL) > $(ENGINE_EQUIV)/ref.log 2>&1 \
	  || { tail -20 $(ENGINE_EQUIV)/ref.log; exit 1; }
	rm -rf $(ENGINE_EQUIV)/in/stages
	cp -r $(ENGINE_BUILD)/stages $(ENGINE_EQUIV)/in/stages

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
equiv-engine: $(ENGINE_EQUIV)/in/netlist.v $(ENGINE_EQUIV)/in/ref.v
	$(file >$(ENGINE_EQUIV)/job.yaml,$(equiv_job))
	cd $$(realpath $(ENGINE_EQUIV)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	  || { status=$$?; tail -20 eqcheck.out; echo "equivalence not proved (exit $$status)"; exit 1; }
	@grep -m1 "Verdict" $(ENGINE_EQUIV)/eqcheck.out
