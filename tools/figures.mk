POPPY := poppy
STA := sta

# FIGURES OF THE ROUTED LAYOUT
FIGURES := $(LAYOUT)/figures
ROUTED_NETLIST := $(LAYOUT)/route/$(DESIGN).v
ROUTED_SPEF := $(LAYOUT)/route/$(DESIGN).spef
ROUTED_DEF := $(LAYOUT)/route/$(DESIGN).def
SRAM_MASTER := fakeram_256x128

# LIMITS
MAX_IDLE_POWER_RATIO := 0.15
MIN_GATED_FLOPS_SHARE := 0.92
MAX_SLVT_SHARE := 0.25
MAX_PORT_OFFSET_PS := 30
# The rig strobes a chirp every 4 us, 4,000 cycles at 1.0 GHz and 4,800 at
# 1.2 GHz, while the bench strobes every 4,000 cycles; the idle ratio is also
# judged over the rig's chirp (see test-power-rig-chirp-fails below).
RIG_CHIRP_NS := 4000

# LIBRARIES
# Power and the gated-flop count read the kit's own typical Liberty files. The
# clock figures read the slow and fast lists of the layout stages.
TYPICAL_LIBS = $(patsubst $(LAYOUT_LIB_DIR)/%,$(LIB_DIR)/%,$(call corner_libs,$(VT) $(REPAIR_VT),TT))
VT_SUFFIXES = $(subst $(space),$(comma),$(foreach vt,$(VT) $(REPAIR_VT),$(subst VT,,$(vt))))

# TESTBENCH
BENCH := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; bench = json.load(open("$(DESIGN_JSON)"))["bench"]; \
  print(bench["top"], bench["timescale"], *bench["files"])'))
BENCH_TOP := $(word 1,$(BENCH))
BENCH_TIMESCALE := $(word 2,$(BENCH))
BENCH_FILES := $(wordlist 3,$(words $(BENCH)),$(BENCH))
BENCH_MODELS := $(TESTBENCH_DIR)/models/fakeram_256x128.sv $(TESTBENCH_DIR)/models/icg_cell.sv
DUT := dut
# The workload runs at the first clock's period of the design file, as sign-off
# runs it, so that a speed grade's power is taken at its own clock.
BENCH_PERIOD_NS := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; \
  print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])'))
WORKLOAD := +test=workload +period_ns=$(BENCH_PERIOD_NS)

.PHONY: figures power-ratio power-groups gated-share slvt-share clock-figures test-figures test-clock-figures

# Runs a check into its report ($@) and log. A report without a readable
# verdict line, or with a line that looks like one but cannot be read, is
# removed, so the check fails; a fail verdict is kept for the target to judge.
define check_report
	@mkdir -p $(@D)
	@rm -f $@
	@$(1) > $(@:.txt=.log) 2>&1; \
	  if [ ! -s $@ ] || ! grep -q -E ' (pass|fail|report)$$' $@ \
	    || grep -E ' (pass|fail|report)$$' $@ | grep -v -q -E \
	      '^[a-z0-9_]+: -?[0-9.]+ \((at most -?[0-9.]+|at least -?[0-9.]+|no limit)\) (pass|fail|report)$$'; then \
	    tail -20 $(@:.txt=.log); rm -f $@; exit 1; \
	  fi
endef

define judge
	@cat $(1)
	@! grep -q ' fail$$' $(1)
endef

# CELL MODELS
# Run-time copies of the kit's RVT models for the LVT and SLVT cells.
CELL_MODEL_DIR := $(FIGURES)/cells

$(CELL_MODEL_DIR)/models.txt: scripts/cell_models.py $(BENCH_MODELS)
	rm -rf $(CELL_MODEL_DIR)
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(CELL_MODEL_DIR) $(VT_SUFFIXES) \
	  $(BENCH_MODELS) > $(FIGURES)/cell_models.log
	mv $(FIGURES)/cell_models.log $@

# WORKLOAD WINDOWS
# The RTL run gives the windows. The kit's cell models set `timescale 1ns/10ps,
# which would carry into the files read after them and round the testbench's
# hclk half period, so the netlist runs take the bench's time scale everywhere.
# The cells run without their specify blocks, in zero delay.
POWER_DIR := $(FIGURES)/power
RTL_SIM = $(POPPY) sim $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE)
GATE_SIM = $(POPPY) sim $(CELL_MODEL_DIR)/*.v $(BENCH_MODELS) $(ROUTED_NETLIST) $(BENCH_FILES) --top $(BENCH_TOP) \
  --timescale-override $(BENCH_TIMESCALE) -nospecify
WINDOW_KEYS := full_start_ns full_end_ns idle_start_ns idle_end_ns

define read_windows
	awk '$$1 == "FIGURE" && $$2 ~ /^(full|idle)_(start|end)_ns$$/ {print $$2, $$3}' $(1) > $(2)
	test "$$(cut -d' ' -f1 $(2) | tr '\n' ' ')" = "$(WINDOW_KEYS) "
endef

$(POWER_DIR)/windows.txt: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	@test -n "$(BENCH_PERIOD_NS)" || { echo "no clock period in $(DESIGN_JSON)"; exit 1; }
	$(RTL_SIM) --threads 4 $(WORKLOAD) > $(POWER_DIR)/rtl.log 2>&1 || { tail -20 $(POWER_DIR)/rtl.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/rtl.log
	$(call read_windows,$(POWER_DIR)/rtl.log,$@)

# ACTIVITY
# The whole workload runs once on the routed netlist, which must pass and give
# the same windows. Beside it, each window is run up to its end with activity
# recorded from its start (in 1 ps ticks), and the activity of each net is set
# on its pins.
activity_run = start=$$(awk '$$1 == "$(1)_start_ns" {print $$2}' $(POWER_DIR)/windows.txt); \
  end=$$(awk '$$1 == "$(1)_end_ns" {print $$2}' $(POWER_DIR)/windows.txt); \
  $(GATE_SIM) $(TESTBENCH_DIR)/power_window.sv --top power_window --threads 1 $(WORKLOAD) +power_end_ns=$$end \
    --activity $(POWER_DIR)/$(1)_nets.saif --activity-scope $(BENCH_TOP).$(DUT) \
    --activity-from $$(($$start * 1000)) > $(POWER_DIR)/$(1)_sim.log 2>&1 \
  && grep -q "^POWER window end $$end ns" $(POWER_DIR)/$(1)_sim.log \
  && ! grep -q '^ERROR' $(POWER_DIR)/$(1)_sim.log \
  && python3 scripts/saif_pins.py $(ROUTED_NETLIST) $(POWER_DIR)/$(1)_nets.saif $(BENCH_TOP)/$(DUT) \
    $(POWER_DIR)/$(1).saif $$start $$end > $(POWER_DIR)/$(1)_saif.log 2>&1

$(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif &: $(POWER_DIR)/windows.txt $(CELL_MODEL_DIR)/models.txt \
    $(ROUTED_NETLIST) $(TESTBENCH_DIR)/power_window.sv scripts/saif_pins.py
	rm -f $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif
	@$(GATE_SIM) --threads 2 $(WORKLOAD) > $(POWER_DIR)/gate.log 2>&1 & gate=$$!; \
	( $(call activity_run,full) ) & full=$$!; \
	( $(call activity_run,idle) ) & idle=$$!; \
	failed=""; \
	wait $$gate || failed="$$failed gate.log"; \
	wait $$full || failed="$$failed full_sim.log full_saif.log"; \
	wait $$idle || failed="$$failed idle_sim.log idle_saif.log"; \
	for log in $$failed; do echo "== $$log"; tail -5 $(POWER_DIR)/$$log; done; \
	test -z "$$failed"
	grep -q '^BENCH PASS' $(POWER_DIR)/gate.log
	$(call read_windows,$(POWER_DIR)/gate.log,$(POWER_DIR)/gate_windows.txt)
	cmp $(POWER_DIR)/windows.txt $(POWER_DIR)/gate_windows.txt
	@cat $(POWER_DIR)/windows.txt $(POWER_DIR)/full_saif.log $(POWER_DIR)/idle_saif.log

# POWER AT TT
power_run = POWER_WINDOW=$(1) POWER_SAIF=$(2) POWER_DIR=$(3) POWER_LIBS="$(TYPICAL_LIBS)" \
  POWER_NETLIST=$(ROUTED_NETLIST) POWER_SDC=$(SDC_FUNC) POWER_SPEF=$(ROUTED_SPEF) POWER_SCOPE=$(BENCH_TOP)/$(DUT) \
  POWER_SRAM=$(SRAM_MASTER) $(STA) -no_splash -threads 2 -exit scripts/power_windows.tcl

$(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt &: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(ROUTED_SPEF) \
    $(SDC_FILES) scripts/power_windows.tcl
	rm -f $(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt
	@$(call power_run,full,$(POWER_DIR)/full.saif,$(POWER_DIR)) > $(POWER_DIR)/full_sta.log 2>&1 & full=$$!; \
	$(call power_run,idle,$(POWER_DIR)/idle.saif,$(POWER_DIR)) > $(POWER_DIR)/idle_sta.log 2>&1 & idle=$$!; \
	failed=""; \
	wait $$full || failed="$$failed full"; \
	wait $$idle || failed="$$failed idle"; \
	for window in $$failed; do echo "== $$window"; tail -5 $(POWER_DIR)/$${window}_sta.log; done; \
	test -z "$$failed"

$(FIGURES)/power_ratio.txt: $(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt scripts/power_ratio.tcl
	$(call check_report,tclsh scripts/power_ratio.tcl $(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt \
	  $(POWER_DIR)/windows.txt $(MAX_IDLE_POWER_RATIO) $@ $(RIG_CHIRP_NS))

power-ratio: $(FIGURES)/power_ratio.txt
	$(call judge,$<)

# POWER BY GROUP
# The groups follow the clock nets of the routed netlist. The power table of a
# sign-off run stands beside the project's windows when SIGNOFF_RUN holds one.
# That column adds the configured SRAM figure of the limits file, and its total
# must match the run's report.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
SIGNOFF_POWER = $(wildcard $(SIGNOFF_RUN)/power/instances.tsv)
POWER_GROUPS = python3 -B scripts/power_groups.py $(ROUTED_NETLIST) --liberty $(TYPICAL_LIBS) \
  --column "project full" $(POWER_DIR)/full_instances.tsv \
  $(if $(SIGNOFF_POWER),--column "sign-off full" $(SIGNOFF_POWER) \
    --configured "sign-off full" $(LIMITS_FILE) --report "sign-off full" $(SIGNOFF_RUN)/report.json \
    --difference "project full" "sign-off full") \
  --column "project idle" $(POWER_DIR)/idle_instances.tsv

power-groups: $(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt
	$(POWER_GROUPS) --output $(FIGURES)/power_groups.rst

# GATED FLOPS
$(FIGURES)/gated_share.txt: $(ROUTED_NETLIST) scripts/clock_gated_share.tcl
	$(call check_report,GATED_REPORT=$@ GATED_MIN_SHARE=$(MIN_GATED_FLOPS_SHARE) GATED_LIBS="$(TYPICAL_LIBS)" \
	  GATED_NETLIST=$(ROUTED_NETLIST) $(STA) -no_splash -exit scripts/clock_gated_share.tcl)

gated-share: $(FIGURES)/gated_share.txt
	$(call judge,$<)

# SLVT SHARE
$(FIGURES)/slvt_share.txt: $(ROUTED_NETLIST) scripts/slvt_share.py scripts/lef_cells.py
	$(call check_report,python3 -B scripts/slvt_share.py $(ROUTED_NETLIST) $(MAX_SLVT_SHARE) $@ $(LEF_FILES))

slvt-share: $(FIGURES)/slvt_share.txt
	$(call judge,$<)

# CLOCK TREE AND UTILIZATION
$(FIGURES)/utilization.txt: $(ROUTED_DEF) scripts/core_utilization.py scripts/lef_cells.py
	$(call check_report,python3 -B scripts/core_utilization.py $(ROUTED_DEF) $@ $(LEF_FILES))

# Each corner is timed in a session of its own, with its own Liberty files
# and the parasitics of the hand-off views, which sign-off's extraction gives
# too. The sessions take one thread each, so that make -j3 runs the three.
CLOCK_CORNERS := SS TT FF
clock_spef = $(LAYOUT)/views/$(DESIGN)_$(1).spef
clock_libs = $(call corner_libs,$(VT) $(REPAIR_VT),$(1))
clock_run = CLOCK_REPORT=$(2) CLOCK_CORNER=$(1) CLOCK_SRAM=$(SRAM_MASTER) CLOCK_MAX_PORT_OFFSET_PS=$(MAX_PORT_OFFSET_PS) \
  CLOCK_LIBS="$(call clock_libs,$(5))" CLOCK_NETLIST=$(3) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(4) \
  $(STA) -no_splash -threads 1 -exit scripts/clock_figures.tcl

define clock_corner
$(FIGURES)/clocks_$(1).txt: $(ROUTED_NETLIST) $(call clock_spef,$(1)) $(SDC_FILES) \
    $(filter $(LAYOUT_LIB_DIR)/%,$(call clock_libs,$(1))) scripts/clock_figures.tcl
	$$(call check_report,$$(call clock_run,$(1),$$@,$(ROUTED_NETLIST),$(call clock_spef,$(1)),$(1)))
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_corner,$(corner))))

$(FIGURES)/clocks.txt: $(foreach corner,$(CLOCK_CORNERS),$(FIGURES)/clocks_$(corner).txt)
	cat $^ > $@

clock-figures: $(FIGURES)/clocks.txt $(FIGURES)/utilization.txt
	$(call judge,$(FIGURES)/clocks.txt)
	$(call judge,$(FIGURES)/utilization.txt)

# ALL FIGURES
# Each figure line reads: key, value, limit and verdict.
FIGURE_REPORTS := $(FIGURES)/power_ratio.txt $(FIGURES)/gated_share.txt $(FIGURES)/slvt_share.txt \
  $(FIGURES)/clocks.txt $(FIGURES)/utilization.txt

figures: $(FIGURE_REPORTS)
	@{ echo "# written by tools/figures.mk"; \
	  cat $(FIGURE_REPORTS) | sed -n -E \
	    -e 's/^([a-z0-9_]+): (-?[0-9.]+) \(at most (-?[0-9.]+)\) (pass|fail)$$/\1 \2 <=\3 \4/p' \
	    -e 's/^([a-z0-9_]+): (-?[0-9.]+) \(at least (-?[0-9.]+)\) (pass|fail)$$/\1 \2 >=\3 \4/p' \
	    -e 's/^([a-z0-9_]+): (-?[0-9.]+) \(no limit\) report$$/\1 \2 - report/p'; } > $(FIGURES)/figures.txt
	@cat $(FIGURES)/figures.txt
	@test $$(grep -c -v '^#' $(FIGURES)/figures.txt) -eq $$(cat $(FIGURE_REPORTS) | grep -c -E ' (pass|fail|report)$$')
	@! grep -q ' fail$$' $(FIGURES)/figures.txt

# NEGATIVE TESTS
# Each check is run on a bad input. It must fail, by its exit status or by a
# fail verdict, and for the reason expected, which is a pattern of its report
# or log.
TEST_DIR := $(FIGURES)/tests
PORT_REGISTER := \u_sequencer.strobe$$_SDFF_PP0_
NET_SAIF := $(POWER_DIR)/full_nets.saif

define expect_failure
	@mkdir -p $(TEST_DIR)
	@rm -f $(TEST_DIR)/$(1).txt
	@if $(3) > $(TEST_DIR)/$(1).log 2>&1 && ! grep -q ' fail$$' $(TEST_DIR)/$(1).txt 2>/dev/null; then \
	  echo "test $(1): the check passed a bad input"; exit 1; \
	fi; \
	reason=$$(grep -h -m 1 -E '$(2)' $(TEST_DIR)/$(1).txt $(TEST_DIR)/$(1).log 2>/dev/null | head -1); \
	if [ -z "$$reason" ]; then \
	  echo "test $(1): the check failed, but not for the reason expected"; tail -5 $(TEST_DIR)/$(1).log; exit 1; \
	fi; \
	echo "test $(1): failed as expected: $$reason"
endef

test-figures: $(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt $(ROUTED_NETLIST) $(ROUTED_SPEF) $(ROUTED_DEF) \
    test-clock-figures
	@mkdir -p $(TEST_DIR)
	sed 's/^window idle$$/window full/' $(POWER_DIR)/idle.txt > $(TEST_DIR)/swapped_full.txt
	sed 's/^window full$$/window idle/' $(POWER_DIR)/full.txt > $(TEST_DIR)/swapped_idle.txt
	$(call expect_failure,power_swapped,^idle_power_ratio: .* fail$$,tclsh scripts/power_ratio.tcl \
	  $(TEST_DIR)/swapped_full.txt $(TEST_DIR)/swapped_idle.txt $(POWER_DIR)/windows.txt $(MAX_IDLE_POWER_RATIO) \
	  $(TEST_DIR)/power_swapped.txt)
	awk 'NR == FNR { if ($$1 == "power_standard_cells_mw") full = $$2; next } \
	  $$1 == "power_standard_cells_mw" { $$2 = sprintf("%.6f", 0.14 * full) } { print }' \
	  $(POWER_DIR)/full.txt $(POWER_DIR)/idle.txt > $(TEST_DIR)/idle_at_14pct.txt
	@if awk '$$1 == "full_start_ns" {start = $$2} $$1 == "full_end_ns" {end = $$2} \
	    END {exit !($(RIG_CHIRP_NS) >= 1.1 * (end - start))}' $(POWER_DIR)/windows.txt; then \
	  $(MAKE) --no-print-directory test-power-rig-chirp-fails; \
	else \
	  $(MAKE) --no-print-directory test-power-rig-chirp-equal; \
	fi
	grep -v '^power_macro_mw ' $(POWER_DIR)/full.txt > $(TEST_DIR)/no_macro_full.txt
	$(call expect_failure,power_section,no figure power_macro_mw,tclsh scripts/power_ratio.tcl \
	  $(TEST_DIR)/no_macro_full.txt $(POWER_DIR)/idle.txt $(POWER_DIR)/windows.txt $(MAX_IDLE_POWER_RATIO) \
	  $(TEST_DIR)/power_section.txt)
	$(call expect_failure,power_annotation,take simulated activity,$(call power_run,annotation,$(NET_SAIF),$(TEST_DIR)))
	head -n 50000 $(POWER_DIR)/full_instances.tsv > $(TEST_DIR)/cut_instances.tsv
	$(call expect_failure,power_groups_cut,no row for,python3 -B scripts/power_groups.py $(ROUTED_NETLIST) \
	  --liberty $(TYPICAL_LIBS) --column full $(TEST_DIR)/cut_instances.tsv)
	python3 scripts/break_figures.py bypass-gates $(ROUTED_NETLIST) $(TEST_DIR)/bypassed.v
	$(call expect_failure,gated_bypassed,^gated_flops_share: .* fail$$,GATED_REPORT=$(TEST_DIR)/gated_bypassed.txt \
	  GATED_MIN_SHARE=$(MIN_GATED_FLOPS_SHARE) GATED_LIBS="$(TYPICAL_LIBS)" GATED_NETLIST=$(TEST_DIR)/bypassed.v \
	  $(STA) -no_splash -exit scripts/clock_gated_share.tcl)
	python3 scripts/break_figures.py slvt $(ROUTED_NETLIST) $(TEST_DIR)/slvt.v
	$(call expect_failure,slvt_renamed,^slvt_share: .* fail$$,python3 -B scripts/slvt_share.py $(TEST_DIR)/slvt.v \
	  $(MAX_SLVT_SHARE) $(TEST_DIR)/slvt_renamed.txt $(LEF_FILES))
	head -c 100000000 $(ROUTED_DEF) > $(TEST_DIR)/cut.def
	$(call expect_failure,utilization_cut,cut short,python3 -B scripts/core_utilization.py $(TEST_DIR)/cut.def \
	  $(TEST_DIR)/utilization_cut.txt $(LEF_FILES))

# The planted idle power of 14% of full load passes the bench's ratio. Where the
# rig's chirp is a tenth or more longer than the full-load window (4,800 cycles
# against 4,000 at 1.2 GHz), the rig's ratio must fail on it. Where the two are
# about equal (1.0 GHz), the rig's ratio must read the bench's within 0.002.
.PHONY: test-power-rig-chirp-fails test-power-rig-chirp-equal
test-power-rig-chirp-fails:
	$(call expect_failure,power_rig_chirp,^idle_power_ratio_rig: .* fail$$,tclsh scripts/power_ratio.tcl \
	  $(POWER_DIR)/full.txt $(TEST_DIR)/idle_at_14pct.txt $(POWER_DIR)/windows.txt $(MAX_IDLE_POWER_RATIO) \
	  $(TEST_DIR)/power_rig_chirp.txt $(RIG_CHIRP_NS))
	@grep -q '^idle_power_ratio: 0.140 (at most $(MAX_IDLE_POWER_RATIO)) pass$$' $(TEST_DIR)/power_rig_chirp.txt \
	  || { echo "test power_rig_chirp: the bench's ratio of the planted idle power is not 0.140 and passing"; exit 1; }

test-power-rig-chirp-equal:
	tclsh scripts/power_ratio.tcl $(POWER_DIR)/full.txt $(TEST_DIR)/idle_at_14pct.txt $(POWER_DIR)/windows.txt \
	  $(MAX_IDLE_POWER_RATIO) $(TEST_DIR)/power_rig_chirp.txt $(RIG_CHIRP_NS) > $(TEST_DIR)/power_rig_chirp.log
	@awk '$$1 == "idle_power_ratio:" {bench = $$2} $$1 == "idle_power_ratio_rig:" {rig = $$2} \
	  END {if (bench == "" || rig == "" || rig - bench > 0.002 || bench - rig > 0.002) exit 1; \
	       print "test power_rig_chirp: the rig'"'"'s ratio", rig, "reads the bench'"'"'s", bench}' \
	  $(TEST_DIR)/power_rig_chirp.txt || { echo "test power_rig_chirp: the rig's ratio is not the bench's"; exit 1; }

# The clock checks are tried at SS alone: a port register clocked straight
# from the port, a session given the fast corner's cells, and parasitics that
# hold only the first nets of the file.
CLOCK_TEST_SPEF := $(call clock_spef,SS)
CLOCK_KEPT_NETS := 50000

test-clock-figures: $(ROUTED_NETLIST) $(CLOCK_TEST_SPEF) \
    $(filter $(LAYOUT_LIB_DIR)/%,$(call clock_libs,SS) $(call clock_libs,FF)) scripts/clock_figures.tcl
	@mkdir -p $(TEST_DIR)
	python3 scripts/break_figures.py port-clock $(ROUTED_NETLIST) $(TEST_DIR)/port_clock.v '$(PORT_REGISTER)' clk
	$(call expect_failure,clock_port,^clock_clk_port_offset_ss_ps: .* fail$$,\
	  $(call clock_run,SS,$(TEST_DIR)/clock_port.txt,$(TEST_DIR)/port_clock.v,$(CLOCK_TEST_SPEF),SS))
	$(call expect_failure,clock_corner,is not a library of corner SS,\
	  $(call clock_run,SS,$(TEST_DIR)/clock_corner.txt,$(ROUTED_NETLIST),$(CLOCK_TEST_SPEF),FF))
	awk '/^\*D_NET/ {nets++} nets <= $(CLOCK_KEPT_NETS)' $(CLOCK_TEST_SPEF) > $(TEST_DIR)/cut_nets.spef
	$(call expect_failure,clock_parasitics,^clock_unannotated_drivers_ss: .* fail$$,\
	  $(call clock_run,SS,$(TEST_DIR)/clock_parasitics.txt,$(ROUTED_NETLIST),$(TEST_DIR)/cut_nets.spef,SS))
