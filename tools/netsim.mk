POPPY := poppy
NETSIM_DIR := $(LAYOUT)/netsim
NETSIM_THREADS ?= 4
NETSIM_NETLIST := $(LAYOUT)/route/$(DESIGN).v
NETSIM_CHAINS := $(LAYOUT)/cts/scan_chains.tsv
NETSIM_KIT_DIR := $(PLATFORM_DIR)/verilog/stdcell
NETSIM_KIT_MODELS := $(addprefix $(NETSIM_KIT_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
NETSIM_CELLS := $(NETSIM_DIR)/cells_L.v $(NETSIM_DIR)/cells_SL.v
NETSIM_MODELS := $(TESTBENCH_DIR)/models/fakeram_256x128.sv $(NETSIM_CELLS)

# PLANTED FAULTS
NETSIM_CUT_CHAIN ?= 7
NETSIM_CUT_POSITION ?= 300
NETSIM_CUT_PORT ?= ahb_hresp

# The netlist runs from X in four states, with zero delays: specify blocks and timing
# checks are off. Files without a timescale (the netlist, the SRAM model) take 1 ns.
NETSIM_OPTIONS := --threads $(NETSIM_THREADS) -nospecify --timescale 1ns/1ps

.PHONY: scan-shift reset-state test-scan-shift test-reset-state

# CELL MODELS
# The kit models RVT cells only. The netlist uses LVT and SLVT, whose logic is the same,
# so a run-time copy of each model file is made for each with the module names renamed.
$(NETSIM_CELLS): $(NETSIM_DIR)/cells_%.v: $(NETSIM_KIT_MODELS) tools/netsim.mk
	@mkdir -p $(@D)
	{ echo "// written by tools/netsim.mk from the RVT models in $(NETSIM_KIT_DIR)"; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(NETSIM_KIT_MODELS); } > $@

# SCAN CHAIN TABLE
$(NETSIM_DIR)/scan_chains.svh: $(NETSIM_CHAINS) $(NETSIM_NETLIST) scripts/scan_chains_to_sv.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains_to_sv.py --chains $(NETSIM_CHAINS) --netlist $(NETSIM_NETLIST) --output $@

# netsim_run: testbench top, netlist, log, extra options
define netsim_run
	@start=$$(date +%s); \
	$(POPPY) sim $(NETSIM_OPTIONS) $(4) --top $(1) $(TESTBENCH_DIR)/$(1).sv $(NETSIM_MODELS) $(2) > $(3) 2>&1; \
	status=$$?; \
	echo "$(1) on $(2): exit $$status in $$(($$(date +%s) - start)) s, log $(3)"; \
	echo $$status > $(3).status
endef

# SCAN SHIFT
scan-shift: $(TESTBENCH_DIR)/scan_shift_tb.sv $(NETSIM_NETLIST) $(NETSIM_DIR)/scan_chains.svh $(NETSIM_MODELS)
	$(call netsim_run,scan_shift_tb,$(NETSIM_NETLIST),$(NETSIM_DIR)/scan_shift.log,-I $(NETSIM_DIR))
	@grep -E '^ *[0-9]+ +h?clk |^chain |^scan_shift|FATAL|rror' $(NETSIM_DIR)/scan_shift.log
	@test "$$(cat $(NETSIM_DIR)/scan_shift.log.status)" -eq 0
	@grep -Eq '^scan_shift: ([0-9]+) of \1 chains pass$$' $(NETSIM_DIR)/scan_shift.log

# The bad copy drops one flop from a chain, so that chain is one shorter and inverts the
# other way. The test passes only when the check fails on that chain alone.
$(NETSIM_DIR)/scan_cut.v: $(NETSIM_NETLIST) $(NETSIM_CHAINS) scripts/cut_scan_chain.py
	@mkdir -p $(@D)
	python3 scripts/cut_scan_chain.py --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) \
	  --chain $(NETSIM_CUT_CHAIN) --position $(NETSIM_CUT_POSITION) --mode bypass --output $@

test-scan-shift: $(TESTBENCH_DIR)/scan_shift_tb.sv $(NETSIM_DIR)/scan_cut.v $(NETSIM_DIR)/scan_chains.svh $(NETSIM_MODELS)
	$(call netsim_run,scan_shift_tb,$(NETSIM_DIR)/scan_cut.v,$(NETSIM_DIR)/scan_cut.log,-I $(NETSIM_DIR))
	@grep -E '^scan_shift|FATAL' $(NETSIM_DIR)/scan_cut.log || true
	@log=$(NETSIM_DIR)/scan_cut.log; \
	if [ "$$(cat $$log.status)" -eq 0 ]; then \
	  echo "test-scan-shift: FAIL, the check passed a netlist with a cut chain"; exit 1; \
	elif ! grep -Eq '^scan_shift: [0-9]+ of [0-9]+ chains pass$$' $$log; then \
	  echo "test-scan-shift: FAIL, the check did not finish"; exit 1; \
	elif ! awk -v cut=$(NETSIM_CUT_CHAIN) '$$1 ~ /^[0-9]+$$/ && $$2 ~ /clk$$/ { if (($$1 == cut) != ($$5 > 0)) wrong++; seen++ } \
	    END { exit !(seen > 0 && wrong == 0) }' $$log; then \
	  echo "test-scan-shift: FAIL, the mismatches are not on chain $(NETSIM_CUT_CHAIN) alone"; exit 1; \
	else \
	  echo "test-scan-shift: pass, the check failed on chain $(NETSIM_CUT_CHAIN) alone"; \
	fi

# FOUR-STATE RESET
reset-state: $(TESTBENCH_DIR)/reset_state_tb.sv $(NETSIM_NETLIST) $(NETSIM_MODELS)
	$(call netsim_run,reset_state_tb,$(NETSIM_NETLIST),$(NETSIM_DIR)/reset_state.log,)
	@sed -n '/^rst_n released/,$$p' $(NETSIM_DIR)/reset_state.log
	@test "$$(cat $(NETSIM_DIR)/reset_state.log.status)" -eq 0
	@grep -Eq '^reset_four_state: ([0-9]+) of \1 control outputs known after reset$$' $(NETSIM_DIR)/reset_state.log

# The bad copy leaves the D input of the register behind one control output open, so
# that output stays X. The test passes only when the check fails on that output alone.
$(NETSIM_DIR)/reset_cut.v: $(NETSIM_NETLIST) scripts/cut_output_flop.py
	@mkdir -p $(@D)
	python3 scripts/cut_output_flop.py --netlist $(NETSIM_NETLIST) --port $(NETSIM_CUT_PORT) --output $@

test-reset-state: $(TESTBENCH_DIR)/reset_state_tb.sv $(NETSIM_DIR)/reset_cut.v $(NETSIM_MODELS)
	$(call netsim_run,reset_state_tb,$(NETSIM_DIR)/reset_cut.v,$(NETSIM_DIR)/reset_cut.log,)
	@grep -E '^reset_four_state|FATAL' $(NETSIM_DIR)/reset_cut.log || true
	@log=$(NETSIM_DIR)/reset_cut.log; \
	if [ "$$(cat $$log.status)" -eq 0 ]; then \
	  echo "test-reset-state: FAIL, the check passed a netlist with $(NETSIM_CUT_PORT) cut"; exit 1; \
	elif ! grep -Eq '^reset_four_state: [0-9]+ of [0-9]+ control outputs known after reset$$' $$log; then \
	  echo "test-reset-state: FAIL, the check did not finish"; exit 1; \
	elif ! awk -v cut=$(NETSIM_CUT_PORT) '$$2 == "yes" { if (($$1 == cut) != ($$5 > 0)) wrong++; seen++ } \
	    END { exit !(seen > 0 && wrong == 0) }' $$log; then \
	  echo "test-reset-state: FAIL, the unknown outputs are not $(NETSIM_CUT_PORT) alone"; exit 1; \
	else \
	  echo "test-reset-state: pass, the check failed on $(NETSIM_CUT_PORT) alone"; \
	fi
