# ECO LAYOUT
# The ECO stage leaves a patched copy of the sources, its synthesis, routed
# layout and abstract under ECO_LAYOUT, and its sign-off run beside the base's.
ECO_LAYOUT := $(BUILD)/eco
ECO_PATCHED := $(ECO_LAYOUT)/src
ECO_SIGNOFF_RUN := $(BUILD)/signoff/eco1

# The base's routed-layout checks run on the ECO layout by their own rules, in a
# recursive make with these settings. Every result then lies under ECO_LAYOUT,
# and the Liberty copies that the clock figures read are the ECO's own.
ECO_CHECK_SETTINGS := LAYOUT=$(ECO_LAYOUT) DESIGN_JSON=$(ECO_PATCHED)/design.json TESTBENCH_DIR=$(ECO_PATCHED)/tb \
  LAYOUT_LIB_DIR=$(ECO_LAYOUT)/libs NETSIM_CHAINS=$(ECO_LAYOUT)/route/scan_chains.tsv SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
  VIEW_SIGNOFF_PARASITICS=$(ECO_SIGNOFF_RUN)/parasitics VIEW_SIGNOFF_TIMING=$(ECO_SIGNOFF_RUN)/timing
ECO_CHECKS := eco-equiv-route scan-shift test-scan-shift reset-state test-reset-state eco-bench-cases \
  eco-probe test-eco-probe figures test-figures power-groups views views-spef-compare eco-abstract-pins \
  test-eco-abstract-pins

.PHONY: eco-checks eco-equiv eco-equiv-route eco-bench-cases eco-abstract-pins test-eco-abstract-pins

eco-checks:
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  case $$check in views) jobs="-j $(SIGNOFF_VIEW_JOBS) VIEW_THREADS=1" ;; *) jobs="" ;; esac; \
	  echo "=== eco $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$jobs $$check; then result=passed; \
	  else result=FAILED; status=1; fi; \
	  echo "=== eco $$check $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	exit $$status

# EQUIVALENCE
# The patched RTL is proved against the ECO's synthesized netlist, from the copy
# that synthesis read, and the routed netlist against the synthesized one. The
# netlists are checksummed, not prerequisites, so that no rule of the ECO stage
# runs from here.
ECO_EQUIV_DIR := $(ECO_LAYOUT)/equiv
ECO_EQUIV_ROUTE_DIR := $(ECO_LAYOUT)/equiv_route
ECO_REFERENCE_RTL := $(if $(wildcard $(ECO_PATCHED)/design.json),$(addprefix $(ECO_LAYOUT)/synth/source/,$(shell \
  python3 -c 'import json, os, sys; folder = os.path.dirname(sys.argv[1]); \
  print(" ".join(os.path.relpath(file, folder) for file in json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_PATCHED)/design.json)))

$(ECO_EQUIV_DIR)/inputs.sha256: FORCE
	$(call checksums,LANES=$(LANES) EQUIV_BUDGET=$(EQUIV_BUDGET),$(ECO_PATCHED)/design.json $(ECO_REFERENCE_RTL) \
	  $(ECO_LAYOUT)/synth/$(DESIGN).v flow/equiv_verilog.tcl tools/eco_checks.mk)

$(ECO_EQUIV_ROUTE_DIR)/inputs.sha256: FORCE
	$(call checksums,LANES=$(LANES) EQUIV_BUDGET=$(EQUIV_BUDGET),$(ECO_LAYOUT)/route/$(DESIGN).v \
	  $(ECO_LAYOUT)/synth/$(DESIGN).v flow/equiv_verilog.tcl tools/eco_checks.mk)

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -rf $(ECO_EQUIV_DIR)/inputs $@
	mkdir -p $(ECO_EQUIV_DIR)/inputs
	$(GATESYN) ref --top $(DESIGN) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $(ECO_EQUIV_DIR)/inputs/reference.v $(ECO_REFERENCE_RTL) \
	  > $(ECO_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	EQUIV_SOURCE=$(ECO_LAYOUT)/synth/$(DESIGN).v EQUIV_NETLIST=$(ECO_EQUIV_DIR)/inputs/netlist.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/equiv_verilog.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(ECO_LAYOUT)/synth/stages $(ECO_EQUIV_DIR)/inputs/stages
	{ echo "# written by tools/eco_checks.mk"; \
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
	  echo "log_file: equiv.log"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $(realpath $(ECO_EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
	touch $@

# The routed netlist carries the stitched chains, which scan_en held low takes
# out, and flops that the tree builder moved between gates of one enable, so
# the two are compared once a few clock ticks have passed (mode settled).
$(ECO_EQUIV_ROUTE_DIR)/passed: $(ECO_EQUIV_ROUTE_DIR)/inputs.sha256 $(ECO_EQUIV_DIR)/passed
	rm -rf $(ECO_EQUIV_ROUTE_DIR)/inputs $@
	mkdir -p $(ECO_EQUIV_ROUTE_DIR)/inputs
	cp $(ECO_EQUIV_DIR)/inputs/netlist.v $(ECO_EQUIV_ROUTE_DIR)/inputs/synthesized.v
	cp $(ECO_EQUIV_DIR)/inputs/reference.v.boxes $(ECO_EQUIV_ROUTE_DIR)/inputs/reference.v.boxes
	EQUIV_SOURCE=$(ECO_LAYOUT)/route/$(DESIGN).v EQUIV_NETLIST=$(ECO_EQUIV_ROUTE_DIR)/inputs/routed.v \
	  $(LAYPNR) -threads $(THREADS) -exit flow/equiv_verilog.tcl > $(ECO_EQUIV_ROUTE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_ROUTE_DIR)/netlist.log; exit 1; }
	{ echo "# written by tools/eco_checks.mk"; \
	  echo "input_paths:"; \
	  echo "  - ['inputs/synthesized.v', 'inputs/reference.v.boxes']"; \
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
	  echo "log_file: equiv.log"; } > $(ECO_EQUIV_ROUTE_DIR)/job.yaml
	cd $(realpath $(ECO_EQUIV_ROUTE_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
	touch $@

eco-equiv: $(ECO_EQUIV_DIR)/passed

eco-equiv-route: $(ECO_EQUIV_ROUTE_DIR)/passed

# BENCH CASES
# The testbench reads its cases from tests/cases under the working folder, so
# the power windows of the ECO run on the checkout's cases. Every case file that
# the patched copy also holds must be the same; cases that only the copy holds
# are for its own new tests.
eco-bench-cases:
	@test -s $(ECO_PATCHED)/design.json || { echo "$(ECO_PATCHED)/design.json is missing"; exit 1; }
	@if [ ! -d $(ECO_PATCHED)/tests/cases ]; then \
	  echo "eco-bench-cases: the patched copy holds no cases, the checkout's are the ECO's"; exit 0; fi; \
	differ=0; same=0; \
	for file in $$(cd tests/cases && find . -type f | sort); do \
	  if [ ! -e $(ECO_PATCHED)/tests/cases/$$file ]; then continue; fi; \
	  if cmp -s tests/cases/$$file $(ECO_PATCHED)/tests/cases/$$file; then same=$$((same + 1)); \
	  else echo "tests/cases/$$file differs in $(ECO_PATCHED)"; differ=$$((differ + 1)); fi; \
	done; \
	added=$$(cd $(ECO_PATCHED)/tests/cases && find . -type f | while read file; do \
	  [ -e $(CURDIR)/tests/cases/$$file ] || echo $$file; done | wc -l); \
	echo "eco-bench-cases: $$same case files the same, $$differ changed, $$added only in the patched copy"; \
	test $$differ -eq 0

# ABSTRACT PINS
# The top was built with the base's abstract, so the ECO's must keep every pin
# shape, layer and direction, and the outline.
# A speed grade's abstract is compared with the 1.0 GHz grade's by the same
# rules, with ABSTRACT_PINS_BASE set to that abstract.
ECO_PINS_DIR := $(ECO_LAYOUT)/abstract_pins
ECO_PINS_MOVED := ahb_hsel
ABSTRACT_PINS_BASE ?= $(BUILD)/final/$(DESIGN).lef

eco-abstract-pins: scripts/lef_pins_compare.py scripts/lef_ports_check.py
	@mkdir -p $(ECO_PINS_DIR)
	python3 -B scripts/lef_pins_compare.py --base $(ABSTRACT_PINS_BASE) --changed $(ECO_LAYOUT)/final/$(DESIGN).lef \
	  --top $(DESIGN) --output $(ECO_PINS_DIR)/compare.txt

# A copy of the ECO's abstract with one pin moved 2 um into the block must fail
# on that pin alone.
test-eco-abstract-pins: scripts/lef_pins_compare.py scripts/lef_bury_pin.py
	@mkdir -p $(ECO_PINS_DIR)
	python3 scripts/lef_bury_pin.py --lef $(ECO_LAYOUT)/final/$(DESIGN).lef --macro $(DESIGN) --pin $(ECO_PINS_MOVED) \
	  --depth 2.0 --output $(ECO_PINS_DIR)/moved.lef
	@rm -f $(ECO_PINS_DIR)/moved.txt
	@if python3 -B scripts/lef_pins_compare.py --base $(ABSTRACT_PINS_BASE) --changed $(ECO_PINS_DIR)/moved.lef \
	    --top $(DESIGN) --output $(ECO_PINS_DIR)/moved.txt > $(ECO_PINS_DIR)/moved.log 2>&1; then \
	  echo "test-eco-abstract-pins: FAIL, the check passed a moved pin"; exit 1; \
	elif [ "$$(grep '^pin ' $(ECO_PINS_DIR)/moved.txt | cut -d: -f1 | sort -u)" != "pin $(ECO_PINS_MOVED)" ] \
	    || ! grep -q '^abstract_pin_differences: 1 (at most 0) fail$$' $(ECO_PINS_DIR)/moved.txt; then \
	  cat $(ECO_PINS_DIR)/moved.log; echo "test-eco-abstract-pins: FAIL, the check did not fail on $(ECO_PINS_MOVED) alone"; exit 1; \
	else \
	  echo "test-eco-abstract-pins: pass, the check failed on the moved pin $(ECO_PINS_MOVED)"; \
	fi

# LONGEST-CHIRP PROBE
# The core cycle of a clearing write shows only inside the register unit, and
# sign-off's bench takes no reference into the design, so the length_max run
# is built once more with its probe on the patched RTL. It must pass and hit
# the exact collision with a chirp end; with the clear made to win, it must
# fail at that collision.
ECO_PROBE_DIR := $(ECO_LAYOUT)/probe
ECO_PROBE_SIM = $(POPPY) sim $(1) $(BENCH_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
  -I $(TESTBENCH_DIR) +define+LENGTH_MAX_PROBE --threads 2 +test=length_max

.PHONY: eco-probe test-eco-probe

eco-probe:
	@mkdir -p $(ECO_PROBE_DIR)
	$(call ECO_PROBE_SIM,$(RTL_FILES)) > $(ECO_PROBE_DIR)/probe.log 2>&1 || { tail -20 $(ECO_PROBE_DIR)/probe.log; exit 1; }
	grep -q '^BENCH PASS' $(ECO_PROBE_DIR)/probe.log
	awk '/^NOTE clears decoded in the cycle of the chirp end:/ { hits = $$(NF-2) } \
	  END { if (hits + 0 < 1) exit 1; print "length_max probe: exact collisions", hits }' $(ECO_PROBE_DIR)/probe.log \
	  || { echo "no exact collision in $(ECO_PROBE_DIR)/probe.log"; exit 1; }

test-eco-probe: scripts/faults/length_max_clear_wins.patch
	rm -rf $(ECO_PROBE_DIR)/clear_wins && mkdir -p $(ECO_PROBE_DIR)/clear_wins
	cp --parents $(RTL_FILES) $(ECO_PROBE_DIR)/clear_wins/
	patch -s -p1 -d $(ECO_PROBE_DIR)/clear_wins/$(ECO_PATCHED) < $<
	$(call ECO_PROBE_SIM,$(addprefix $(ECO_PROBE_DIR)/clear_wins/,$(RTL_FILES))) > $(ECO_PROBE_DIR)/clear_wins/probe.log 2>&1; \
	  status=$$?; \
	  if grep -q '^BENCH FAIL' $(ECO_PROBE_DIR)/clear_wins/probe.log \
	    && grep -q 'clear decoded 0 cycles from the chirp end' $(ECO_PROBE_DIR)/clear_wins/probe.log; then \
	    echo "clear_wins: caught (exit $$status)"; \
	  else \
	    echo "clear_wins: missed (exit $$status, see $(ECO_PROBE_DIR)/clear_wins/probe.log)"; exit 1; \
	  fi
