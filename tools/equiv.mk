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

.PHONY: equiv-engine equiv-spare-fault

# The placed netlist without scan_out, without cells that have no signal
# pin and without the spare cells and their tie cells, which must be
# exactly those of the committed list.
EQUIV_SPARE_LIST = runs/spares/ldpc_engine.csv
equiv_netlist = NETLIST_DB=$(1) NETLIST_OUTPUT=$(2) NETLIST_REMOVED_PORTS='scan_out*' NETLIST_SPARES=$(SPARES_DEFINITION) \
	NETLIST_SPARE_LIST=$(EQUIV_SPARE_LIST) $(PNR_RUN) scripts/equiv_netlist.tcl
$(ENGINE_EQUIV)/in/netlist.v: $(ENGINE_BUILD)/7_place.odb scripts/equiv_netlist.tcl $(SPARES_DEFINITION) $(EQUIV_SPARE_LIST)
	@mkdir -p $(dir $@)
	$(call equiv_netlist,$<,$@) > $(ENGINE_EQUIV)/netlist.log 2>&1 || { tail -20 $(ENGINE_EQUIV)/netlist.log; exit 1; }
	@grep "^spare removal:" $(ENGINE_EQUIV)/netlist.log || { echo "the netlist log reports no spare removal"; rm -f $@; exit 1; }

# A copy of the placed engine in which a spare inverter drives a logic
# cell must be refused, since removing a used spare could hide a difference.
EQUIV_SPARE_FAULT = $(ENGINE_EQUIV)/spare_used
equiv-spare-fault: $(ENGINE_BUILD)/7_place.odb
	@mkdir -p $(ENGINE_EQUIV)
	FAULT=spare_used FAULT_DB=$< FAULT_OUTPUT=$(EQUIV_SPARE_FAULT).odb $(PNR_RUN) tests/placed_faults.tcl \
	  > $(EQUIV_SPARE_FAULT).write.log 2>&1 || { tail -20 $(EQUIV_SPARE_FAULT).write.log; exit 1; }
	$(call equiv_netlist,$(EQUIV_SPARE_FAULT).odb,$(EQUIV_SPARE_FAULT).v) > $(EQUIV_SPARE_FAULT).log 2>&1; \
	  test $$? -ne 0 && grep "^SPARE REMOVAL FAIL spare_.* drives spare_used" $(EQUIV_SPARE_FAULT).log \
	  || { tail -20 $(EQUIV_SPARE_FAULT).log; echo "the spare removal took a used spare"; exit 1; }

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
equiv-engine: equiv-spare-fault $(ENGINE_EQUIV)/in/netlist.v $(ENGINE_EQUIV)/in/ref.v
	$(file >$(ENGINE_EQUIV)/job.yaml,$(equiv_job))
	cd $$(realpath $(ENGINE_EQUIV)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	  || { status=$$?; tail -20 eqcheck.out; echo "equivalence not proved (exit $$status)"; exit 1; }
	@grep -m1 "Verdict" $(ENGINE_EQUIV)/eqcheck.out
	@grep "^spare removal:" $(ENGINE_EQUIV)/netlist.log
