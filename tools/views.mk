OPENROAD := openroad

# HAND-OFF VIEWS
# Every view is made from whatever lies in the route and final folders of the
# layout. The layout files are no prerequisites, because their own rules would
# rebuild the flow, so a checksum of them stands in.
VIEWS := $(LAYOUT)/views
VIEW_WORK := $(LAYOUT)/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS := 4
# A hung session fails its view after half an hour.
VIEW_RUN := timeout 1800
VIEW_SUPPLY_LAYER := M7
VIEW_ROUTING_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEW_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/full/parasitics
VIEW_SIGNOFF_TIMING ?= $(BUILD)/signoff/full/timing

# A model arc may differ from flat timing by 5 ps. That stays under the hold
# uncertainty of clk in the functional constraints, so a model error cannot use
# up the margin that the top keeps at the block's ports.
VIEW_ARC_BOUND_PS := 5
# Our extraction and sign-off's run the same engine and rules, so on the same
# layout anything beyond rounding means another layout or other rules.
VIEW_CAP_BOUND_PCT := 1
# The constraint views are timed by sign-off's own timer on the same netlist,
# parasitics and Liberty, so their slacks differ from sign-off's by rounding.
VIEW_SLACK_BOUND_PS := 1

VIEW_NETLIST := $(VIEWS)/$(DESIGN).v
VIEW_SPEF = $(VIEWS)/$(DESIGN)_$(1).spef
VIEW_LIBERTY = $(VIEWS)/$(DESIGN)_$(1).lib
VIEW_SDC = $(VIEWS)/$(DESIGN)_$(1).sdc
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call VIEW_SPEF,$(corner)))
VIEW_LIBERTIES := $(foreach corner,$(VIEW_CORNERS),$(call VIEW_LIBERTY,$(corner)))
VIEW_MODE_CORNERS := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_SDCS := $(foreach name,$(VIEW_MODE_CORNERS),$(call VIEW_SDC,$(name)))
VIEW_SCRIPTS := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS)
MODEL_SDC_DIR := $(VIEW_WORK)/model_sdc
VIEW_LIB_DIR := $(VIEW_WORK)/libs
view_libs = $(patsubst $(LAYOUT_LIB_DIR)/%,$(VIEW_LIB_DIR)/%,$(call corner_libs,$(VT) $(REPAIR_VT),$(1)))
view_lib_copies = $(filter $(VIEW_LIB_DIR)/%,$(call view_libs,$(1)))

.PHONY: views views-spef-compare views-pin-access test-views-pin-access clean-views

views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/README.txt $(VIEWS)/$(DESIGN).lef $(VIEW_WORK)/lef_check.txt \
  $(VIEW_NETLIST) $(VIEWS)/$(DESIGN).scan_chains.txt $(VIEW_SPEFS) $(VIEW_LIBERTIES) $(VIEWS)/arcs.txt \
  $(VIEW_SDCS) $(foreach name,$(VIEW_MODE_CORNERS),$(VIEW_WORK)/sdc_$(name)_signoff.txt)
	@cat $(VIEWS)/arcs.txt
	@cat $(foreach name,$(VIEW_MODE_CORNERS),$(VIEW_WORK)/sdc_$(name)_signoff.txt)

$(VIEW_WORK)/layout.sha256: FORCE
	$(call checksums,,$(LAYOUT)/route/$(DESIGN).odb $(LAYOUT)/route/$(DESIGN).def \
	  $(LAYOUT)/final/$(DESIGN).gds $(LAYOUT)/final/$(DESIGN).lef)

# GDS AND ABSTRACT
$(VIEWS)/$(DESIGN).gds: $(VIEW_WORK)/layout.sha256
	@mkdir -p $(@D)
	cp $(LAYOUT)/final/$(DESIGN).gds $@

$(VIEWS)/README.txt: tools/views.mk
	@mkdir -p $(@D)
	{ echo "$(DESIGN) hand-off views, written by tools/views.mk"; \
	  echo; \
	  echo "The ASAP7 kit has no layout of the SRAM $(BLACK_BOXES), so each of its instances"; \
	  echo "in $(DESIGN).gds refers to an empty cell of that name and stays a black box."; \
	  echo "Its LEF and Liberty views come from the kit, the Liberty at the typical corner only."; \
	  echo; \
	  echo "The setup and hold checks of each Liberty model carry the block's derates. Its"; \
	  echo "delay arcs do not, so the top applies the global set_timing_derate values of the"; \
	  echo "block's functional constraints to the instance, as it does to its own cells."; \
	  echo; \
	  echo "Each mode has a constraint file for each corner, since the port budgets refer to"; \
	  echo "the register nearest the mean clock arrival at that corner. The parasitics of the"; \
	  echo "three corners are the same, because the kit's extraction rules hold one model."; \
	  echo; \
	  echo "The budgets count from that register's clock pin (-reference_pin), and each file"; \
	  echo "gives sign-off's slacks in OpenSTA, which takes the pin's late arrival for setup"; \
	  echo "and its early arrival for hold, at outputs as at inputs. A timer that reads an"; \
	  echo "output's reference pin as a capturing clock gives about 30 ps less output slack at TT."; } > $@

$(VIEWS)/$(DESIGN).lef: $(VIEW_WORK)/layout.sha256
	@mkdir -p $(@D)
	cp $(LAYOUT)/final/$(DESIGN).lef $@

$(VIEW_WORK)/lef_check.txt: $(VIEWS)/$(DESIGN).lef $(VIEW_NETLIST) scripts/lef_ports_check.py scripts/netlist_reader.py
	$(VIEW_RUN) python3 scripts/lef_ports_check.py --lef $< --netlist $(VIEW_NETLIST) --top $(DESIGN) \
	  --supply-layer $(VIEW_SUPPLY_LAYER) --routing-layers "$(VIEW_ROUTING_LAYERS)" --output $@

# NETLIST AND SCAN CHAINS
$(VIEW_NETLIST): $(VIEW_WORK)/layout.sha256 flow/views_netlist.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(@D)
	VIEW_NETLIST=$@ $(VIEW_RUN) $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views_netlist.tcl > $(VIEW_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/netlist.log; exit 1; }

$(VIEWS)/$(DESIGN).scan_chains.txt: $(VIEW_NETLIST) scripts/scan_chains_trace.py scripts/netlist_reader.py
	$(VIEW_RUN) python3 scripts/scan_chains_trace.py --netlist $< --top $(DESIGN) --output $@

# PARASITICS
# laypnr's extraction reads well above sign-off's on the same layout and rules,
# so openroad extracts from the routed DEF.
$(VIEW_SPEFS) &: $(VIEW_WORK)/layout.sha256 flow/views_spef.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS)
	VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SPEF=$(call VIEW_SPEF,CORNER) \
	  $(VIEW_RUN) $(OPENROAD) -no_splash -threads $(VIEW_THREADS) -exit flow/views_spef.tcl > $(VIEW_WORK)/spef.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/spef.log; rm -f $(VIEW_SPEFS); exit 1; }

views-spef-compare: $(VIEW_SPEFS) scripts/spef_compare.py
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEW_RUN) python3 scripts/spef_compare.py --ours $(VIEWS)/$(DESIGN)_$$corner.spef \
	    --reference $(VIEW_SIGNOFF_PARASITICS)/$$corner.spef --bound-pct $(VIEW_CAP_BOUND_PCT) \
	    --output $(VIEW_WORK)/spef_compare_$$corner.txt || exit 1; \
	done

# TIMING MODELS
# The models and the flat timing they are compared with read the functional
# constraints without set_driving_cell.
$(MODEL_SDC_DIR)/func.sdc $(MODEL_SDC_DIR)/common.sdc &: $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/common.sdc
	@mkdir -p $(MODEL_SDC_DIR)
	for file in func common; do \
	  grep -v -E '^\s*set_driving_cell\b' $(CONSTRAINTS)/$$file.sdc > $(MODEL_SDC_DIR)/$$file.sdc; \
	done
	@if grep -n set_driving_cell $(MODEL_SDC_DIR)/func.sdc $(MODEL_SDC_DIR)/common.sdc; then \
	  echo "a set_driving_cell line is left in the model constraints"; exit 1; fi

# The views read their own copies of the sequential Liberty files, made as the
# layout stages make theirs, so that a view never rewrites a file the flow reads.
$(VIEW_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/liberty_copy.tcl
	@mkdir -p $(@D)
	tclsh flow/liberty_copy.tcl $< $@

$(VIEW_WORK)/wrapper.v: $(VIEW_NETLIST) scripts/views_wrapper.py scripts/netlist_reader.py
	$(VIEW_RUN) python3 scripts/views_wrapper.py --netlist $< --top $(DESIGN) --output $@

define view_corner
$(call VIEW_LIBERTY,$(1)): $(call VIEW_SPEF,$(1)) $(MODEL_SDC_DIR)/func.sdc flow/views_liberty.tcl $(VIEW_SCRIPTS) \
  $(call view_lib_copies,$(1))
	VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" VIEW_SPEF=$(call VIEW_SPEF,$(1)) \
	  VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc VIEW_LIBERTY=$$@ \
	  $(VIEW_RUN) $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views_liberty.tcl > $(VIEW_WORK)/liberty_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/liberty_$(1).log; exit 1; }

$(VIEW_WORK)/arcs_flat_$(1).txt: $(call VIEW_SPEF,$(1)) $(MODEL_SDC_DIR)/func.sdc flow/views_check.tcl $(VIEW_SCRIPTS) \
  $(call view_lib_copies,$(1))
	VIEW_CORNER=$(1) VIEW_ARCS_SOURCE=flat VIEW_LIBS="$(call view_libs,$(1))" VIEW_SPEF=$(call VIEW_SPEF,$(1)) \
	  VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc VIEW_ARCS=$$@ \
	  $(VIEW_RUN) $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views_check.tcl > $(VIEW_WORK)/arcs_flat_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/arcs_flat_$(1).log; exit 1; }

$(VIEW_WORK)/arcs_model_$(1).txt: $(call VIEW_LIBERTY,$(1)) $(VIEW_WORK)/wrapper.v $(MODEL_SDC_DIR)/func.sdc \
  flow/views_check.tcl $(VIEW_SCRIPTS)
	VIEW_CORNER=$(1) VIEW_ARCS_SOURCE=model VIEW_LIBERTY=$(call VIEW_LIBERTY,$(1)) VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v \
	  VIEW_SDC=$(MODEL_SDC_DIR)/func.sdc VIEW_ARCS=$$@ \
	  $(VIEW_RUN) $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views_check.tcl > $(VIEW_WORK)/arcs_model_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/arcs_model_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

$(VIEWS)/arcs.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/arcs_flat_$(corner).txt $(VIEW_WORK)/arcs_model_$(corner).txt) \
  scripts/arcs_compare.py
	$(VIEW_RUN) python3 scripts/arcs_compare.py --corners $(VIEW_CORNERS) --flat $(VIEW_WORK)/arcs_flat_CORNER.txt \
	  --model $(VIEW_WORK)/arcs_model_CORNER.txt --bound-ps $(VIEW_ARC_BOUND_PS) --output $@ > /dev/null

# CONSTRAINTS
# Each mode is written as sign-off times it, one corner a session, in
# openroad: the router's timer picks another register for the port budgets and
# reads an output's reference pin as a capturing clock, which at TT left the
# output slacks 30 ps from sign-off's. Each view is read back with the netlist
# and its corner's SPEF in a session of its own, which must give the same
# slacks, and these must be sign-off's.
define view_mode
$(call VIEW_SDC,$(1)_$(2)) $(VIEW_WORK)/sdc_$(1)_$(2)_source.txt &: $(CONSTRAINTS)/$(1).sdc $(CONSTRAINTS)/common.sdc \
  $(call VIEW_SPEF,$(2)) flow/views_sdc.tcl $(VIEW_SCRIPTS) $(call view_lib_copies,$(2))
	VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" VIEW_SPEF=$(call VIEW_SPEF,$(2)) \
	  VIEW_SDC_SOURCE=$(CONSTRAINTS)/$(1).sdc VIEW_SDC_OUTPUT=$(call VIEW_SDC,$(1)_$(2)) \
	  VIEW_SLACKS=$(VIEW_WORK)/sdc_$(1)_$(2)_source.txt \
	  $(VIEW_RUN) $(OPENROAD) -no_splash -threads $(VIEW_THREADS) -exit flow/views_sdc.tcl > $(VIEW_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/sdc_$(1)_$(2).log; rm -f $(call VIEW_SDC,$(1)_$(2)); exit 1; }

$(VIEW_WORK)/sdc_$(1)_$(2).checked: $(call VIEW_SDC,$(1)_$(2)) $(VIEW_WORK)/sdc_$(1)_$(2)_source.txt $(VIEW_NETLIST)
	VIEW_CORNER=$(2) VIEW_LIBS="$(call view_libs,$(2))" VIEW_SPEF=$(call VIEW_SPEF,$(2)) VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_SDC_SOURCE=$(call VIEW_SDC,$(1)_$(2)) VIEW_SLACKS=$(VIEW_WORK)/sdc_$(1)_$(2)_written.txt \
	  $(VIEW_RUN) $(OPENROAD) -no_splash -threads $(VIEW_THREADS) -exit flow/views_sdc.tcl > $(VIEW_WORK)/sdc_$(1)_$(2)_written.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/sdc_$(1)_$(2)_written.log; exit 1; }
	diff $(VIEW_WORK)/sdc_$(1)_$(2)_source.txt $(VIEW_WORK)/sdc_$(1)_$(2)_written.txt
	cp $(VIEW_WORK)/sdc_$(1)_$(2)_written.txt $$@

$(VIEW_WORK)/sdc_$(1)_$(2)_signoff.txt: $(VIEW_WORK)/sdc_$(1)_$(2).checked $(VIEW_SIGNOFF_TIMING)/$(1)/$(2)/sta.tsv \
  scripts/views_slack_compare.py
	$(VIEW_RUN) python3 scripts/views_slack_compare.py --mode $(1) --corner $(2) --view-slacks $$< \
	  --view-sdc $(call VIEW_SDC,$(1)_$(2)) --signoff $(VIEW_SIGNOFF_TIMING)/$(1)/$(2)/sta.tsv \
	  --bound-ps $(VIEW_SLACK_BOUND_PS) --output $$@ > /dev/null
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_mode,$(mode),$(corner)))))

$(VIEW_SIGNOFF_TIMING)/%/sta.tsv:
	@echo "$@ is missing: the constraint views are compared with the timing of a sign-off run of this layout"; exit 1

# PIN ACCESS
# A test top routes a wire from a port beyond each edge to every signal pin of
# the abstract. It is no part of views or CI. It reads whatever abstract is
# there, and fails on a pin left unreached, a violation left by the router, or
# any warning or error of the detailed router.
PIN_ACCESS_LEF ?= $(VIEWS)/$(DESIGN).lef
PIN_ACCESS_DIR := $(VIEW_WORK)/pin_access
PIN_ACCESS_TEST_DIR := $(VIEW_WORK)/pin_access_test
PIN_ACCESS_TECH_LEF := $(foreach lef,$(LEF_FILES),$(if $(findstring _tech_,$(notdir $(lef))),$(lef)))
PIN_ACCESS_BURIED_PIN := ahb_hsel
PIN_ACCESS_BURIED_DEPTH := 2.0

define pin_access_run
	@test -s $(1) || { echo "$(1) is missing, make views writes it"; exit 1; }
	@mkdir -p $(2)
	@rm -f $(2)/pin_access.txt
	@status=0; start=$$(date +%s); \
	PIN_ACCESS_LEF=$(1) PIN_ACCESS_DIR=$(2) PIN_ACCESS_REPORT=$(2)/pin_access.txt \
	  PIN_ACCESS_TECH_LEF=$(PIN_ACCESS_TECH_LEF) \
	  $(VIEW_RUN) $(LAYPNR) -threads $(VIEW_THREADS) -exit flow/views_pin_access.tcl > $(2)/pin_access.log 2>&1 \
	  || status=1; \
	grep -E '^#|\[(WARNING|ERROR) DRT-' $(2)/pin_access.log; \
	grep -E 'DRT-0199' $(2)/pin_access.log | tail -1; \
	if grep -q -E '\[(WARNING|ERROR) DRT-' $(2)/pin_access.log; then \
	  echo "the detailed router warned or failed, see $(2)/pin_access.log"; status=1; \
	fi; \
	if [ -s $(2)/pin_access.txt ]; then cat $(2)/pin_access.txt; else tail -20 $(2)/pin_access.log; status=1; fi; \
	echo "pin access run: $$(($$(date +%s) - start)) s"; \
	exit $$status
endef

views-pin-access:
	$(call pin_access_run,$(PIN_ACCESS_LEF),$(PIN_ACCESS_DIR))

# The same run on a copy of the abstract with one pin moved 2 um into the
# block, under the obstructions of every layer, must fail on that pin.
test-views-pin-access: scripts/lef_bury_pin.py
	@mkdir -p $(PIN_ACCESS_TEST_DIR)
	python3 scripts/lef_bury_pin.py --lef $(PIN_ACCESS_LEF) --macro $(DESIGN) --pin $(PIN_ACCESS_BURIED_PIN) \
	  --depth $(PIN_ACCESS_BURIED_DEPTH) --output $(PIN_ACCESS_TEST_DIR)/$(DESIGN)_buried.lef
	@if $(MAKE) --no-print-directory views-pin-access PIN_ACCESS_LEF=$(PIN_ACCESS_TEST_DIR)/$(DESIGN)_buried.lef \
	    PIN_ACCESS_DIR=$(PIN_ACCESS_TEST_DIR) > $(PIN_ACCESS_TEST_DIR)/make.log 2>&1; then \
	  cat $(PIN_ACCESS_TEST_DIR)/make.log; echo "test-views-pin-access: FAIL, the check passed a buried pin"; exit 1; \
	elif [ "$$(grep "^unreached " $(PIN_ACCESS_TEST_DIR)/pin_access.txt 2>/dev/null)" != "unreached $(PIN_ACCESS_BURIED_PIN)" ]; then \
	  cat $(PIN_ACCESS_TEST_DIR)/make.log; \
	  echo "test-views-pin-access: FAIL, the check did not fail on $(PIN_ACCESS_BURIED_PIN) alone"; exit 1; \
	else \
	  cat $(PIN_ACCESS_TEST_DIR)/make.log; \
	  echo "test-views-pin-access: pass, the check failed on the buried pin $(PIN_ACCESS_BURIED_PIN)"; \
	fi

clean-views:
	rm -rf $(VIEWS) $(VIEW_WORK)
