# ECO SYNTHESIS
# The patched RTL is synthesized by the base's script, from a copy taken when
# synthesis starts.
ECO_SOURCE_COPY = $(addprefix $(ECO)/synth/source/,$(RTL_FILES))

$(ECO)/synth/inputs.sha256: $(ECO_SOURCE)/design.json FORCE
	$(call checksums,LANES=$(LANES) VT="$(VT)" THREADS=$(THREADS),$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha256
	rm -rf $(ECO)/synth/stages $(ECO)/synth/source
	mkdir -p $(ECO)/synth/source
	cd $(ECO_SOURCE) && cp --parents $(RTL_FILES) $(abspath $(ECO)/synth/source)/
	SYNTH_DIR=$(ECO)/synth SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SDC_FILE=$(SDC_FUNC) \
	  RTL_FILES="$(ECO_SOURCE_COPY)" $(GATESYN) tools/synth.tcl > $(ECO)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@if grep -E '^Warning: \[SDC-' $(ECO)/synth/synth.log | grep -v 'tools/synth.tcl'; then \
	  echo "synthesis: the constraints do not apply cleanly"; exit 1; fi
	@cat $(ECO)/synth/cells.txt

# ECO STAGE
# One session in the place-and-route tool carries the cones into the routed
# database of the base, places, routes and repairs them, and writes the layout.
$(ECO)/route/$(DESIGN).odb: $(ECO)/route/inputs.sha256
	rm -f $(ECO)/route/$(DESIGN).odb $(ECO)/route/$(DESIGN).def $(ECO)/route/$(DESIGN).v $(ECO)/route/$(DESIGN).spef
	mkdir -p $(ECO)/route/reports
	python3 -B scripts/eco_cone.py --new $(ECO)/synth/$(DESIGN).v --base $(BUILD)/route/$(DESIGN).v --top $(DESIGN) \
	  --lef $(LEF_FILES) --changed eco/registers.txt --prefix eco1_ --output $(ECO)/route/edits.tcl \
	  | tee $(ECO)/route/reports/cone.txt
	STAGE=route BUILD_DIR=$(ECO) ECO_BASE=$(BUILD) ECO_EDITS=$(ECO)/route/edits.tcl ECO_CHAINS=$(BUILD)/cts/scan_chains.tsv \
	  $(LAYPNR) -threads $(THREADS) -exit flow/eco.tcl > $(ECO)/route/eco.log 2>&1 \
	  || { tail -20 $(ECO)/route/eco.log; exit 1; }
	BUILD_DIR=$(ECO) openroad -no_splash -threads $(THREADS) -exit flow/eco_extract.tcl > $(ECO)/route/extract.log 2>&1 \
	  || { tail -20 $(ECO)/route/extract.log; exit 1; }
	STAGE=route BUILD_DIR=$(ECO) $(LAYPNR) -threads $(THREADS) -exit flow/eco_hold.tcl > $(ECO)/route/hold.log 2>&1 \
	  || { tail -20 $(ECO)/route/hold.log; exit 1; }
	BUILD_DIR=$(ECO) ECO_REPORT=1 openroad -no_splash -threads $(THREADS) -exit flow/eco_extract.tcl \
	  > $(ECO)/route/extract_final.log 2>&1 \
	  || { tail -20 $(ECO)/route/extract_final.log; exit 1; }
	@cat $(ECO)/route/reports/summary.txt $(ECO)/route/reports/hold_repair.txt $(ECO)/route/reports/extracted.txt

$(ECO)/final/$(DESIGN).lef: $(ECO)/final/inputs.sha256
	rm -f $@
	STAGE=final BUILD_DIR=$(ECO) $(LAYPNR) -threads $(THREADS) -exit flow/final.tcl > $(ECO)/final/lef.log 2>&1 \
	  || { tail -20 $(ECO)/final/lef.log; exit 1; }

# WHOLE-DIE OVERFLOW
# The same fresh global route of every net on the base's and on the ECO's
# routed database (flow/overflow_count.tcl), since the ECO stage's own report
# covers only the edges that its rerouted nets cross. The databases are read as
# they lie, after make final and make eco, and are not prerequisites, so that
# no stage runs from here.
ECO_OVERFLOW := $(ECO)/overflow
ECO_OVERFLOW_SCRIPTS := flow/overflow_count.tcl flow/common.tcl flow/settings.tcl

.PHONY: eco-overflow

eco-overflow: $(ECO_OVERFLOW)/base/overflow.txt $(ECO_OVERFLOW)/eco/overflow.txt
	@grep -H global_route_overflow_gcells $^

$(ECO_OVERFLOW)/base/overflow.txt: $(ECO_OVERFLOW_SCRIPTS)
	$(call overflow_run,$(BUILD)/route/$(DESIGN).odb)

$(ECO_OVERFLOW)/eco/overflow.txt: $(ECO_OVERFLOW_SCRIPTS)
	$(call overflow_run,$(ECO)/route/$(DESIGN).odb)

define overflow_run
	@test -s $(1) || { echo "$(1) is missing: run make final and make eco"; exit 1; }
	rm -f $@
	mkdir -p $(@D)
	OVERFLOW_DB=$(1) OVERFLOW_DIR=$(@D) $(LAYPNR) -threads $(THREADS) -exit flow/overflow_count.tcl > $(@D)/run.log 2>&1 \
	  || { tail -20 $(@D)/run.log; exit 1; }
endef
