GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version | head -1)

# SYNTHESIS
# Synthesis and the equivalence reference read one copy of the RTL, taken when
# synthesis starts, so an edit during a run cannot set them apart.
SOURCE_COPY = $(addprefix $(BUILD)/synth/source/,$(RTL_FILES))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages $(BUILD)/synth/source
	mkdir -p $(BUILD)/synth/source
	cp --parents $(RTL_FILES) $(BUILD)/synth/source/
	SYNTH_DIR=$(BUILD)/synth SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SDC_FILE=$(SDC_FUNC) \
	  RTL_FILES="$(SOURCE_COPY)" $(GATESYN) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@if grep -E '^Warning: \[SDC-' $(BUILD)/synth/synth.log | grep -v 'tools/synth.tcl'; then \
	  echo "synthesis: the constraints do not apply cleanly"; exit 1; fi
	@grep -E 'FLOW-04[0-2]' $(BUILD)/synth/synth.log || true
	@cat $(BUILD)/synth/cells.txt

# LAYOUT STAGES
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	rm -f $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/$(DESIGN).def $(BUILD)/floorplan/$(DESIGN).v
	NETLIST=$(BUILD)/synth/$(DESIGN).v STAGE=floorplan \
	  $(LAYPNR) -threads $(THREADS) -exit flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	@grep -E '^(die|core|cell|sram|utilization|scan)_' $(BUILD)/floorplan/floorplan.log

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	rm -f $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).def $(BUILD)/place/$(DESIGN).v
	STAGE=place $(LAYPNR) -threads $(THREADS) -exit flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	  || { tail -20 $(BUILD)/place/place.log; exit 1; }
	@cat $(BUILD)/place/reports/summary.txt

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	rm -f $(BUILD)/cts/$(DESIGN).odb $(BUILD)/cts/$(DESIGN).def $(BUILD)/cts/$(DESIGN).v
	STAGE=cts $(LAYPNR) -threads $(THREADS) -exit flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	@cat $(BUILD)/cts/reports/summary.txt $(BUILD)/cts/reports/clocks.txt

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	rm -f $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).def $(BUILD)/route/$(DESIGN).v $(BUILD)/route/$(DESIGN).spef
	STAGE=route $(LAYPNR) -threads $(THREADS) -exit flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
	  || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@cat $(BUILD)/route/reports/summary.txt $(BUILD)/route/reports/clocks.txt

$(BUILD)/final/$(DESIGN).lef: $(BUILD)/final/inputs.sha256
	rm -f $@
	STAGE=final $(LAYPNR) -threads $(THREADS) -exit flow/final.tcl > $(BUILD)/final/lef.log 2>&1 \
	  || { tail -20 $(BUILD)/final/lef.log; exit 1; }

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level below.
EQUIV_LIBS = $(SLOW_LIBS)

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha256
	rm -rf $(BUILD)/equiv/inputs $(BUILD)/equiv/passed
	mkdir -p $(BUILD)/equiv/inputs
	$(GATESYN) ref --top $(DESIGN) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $(BUILD)/equiv/inputs/reference.v $(SOURCE_COPY) > $(BUILD)/equiv/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv/reference.log; exit 1; }
	STAGE=place EQUIV_NETLIST=$(BUILD)/equiv/inputs/netlist.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/equiv_netlist.tcl > $(BUILD)/equiv/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/inputs/stages
	{ echo "# written by tools/flow.mk"; \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(BUILD)/equiv/job.yaml
	cd $(realpath $(BUILD))/equiv && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
	touch $@

# The routed netlist is proved against the placed one, which the proof above ties
# to the RTL. The tree builder moves flops between clock gates that share their
# enable and clock, and the latch of a gate holds no defined value at power-up,
# so the two are compared once a few clock ticks have passed (mode settled).
$(BUILD)/equiv_route/passed: $(BUILD)/equiv_route/inputs.sha256 $(BUILD)/equiv/passed
	rm -rf $(BUILD)/equiv_route/inputs $(BUILD)/equiv_route/passed
	mkdir -p $(BUILD)/equiv_route/inputs
	cp $(BUILD)/equiv/inputs/netlist.v $(BUILD)/equiv_route/inputs/placed.v
	cp $(BUILD)/equiv/inputs/reference.v.boxes $(BUILD)/equiv_route/inputs/reference.v.boxes
	STAGE=route EQUIV_NETLIST=$(BUILD)/equiv_route/inputs/routed.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/equiv_netlist.tcl > $(BUILD)/equiv_route/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/equiv_route/netlist.log; exit 1; }
	{ echo "# written by tools/flow.mk"; \
	  echo "input_paths:"; \
	  echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/routed.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: settled"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(BUILD)/equiv_route/job.yaml
	cd $(realpath $(BUILD))/equiv_route && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
	touch $@

# TOOLS PRESENT
tools-present:
	@for command in $(GATESYN) $(LAYPNR) $(EQCHECK) openroad signoff; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
