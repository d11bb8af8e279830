DESIGN := clutter_engine
# The lane count is set in the top's RTL, which the testbench also uses. LANES
# overrides it for a trial synthesis only.
LANES ?=
THREADS ?= 8
BUILD := build
EQUIV_BUDGET ?= 1800

# DESIGN FILES
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
SDC_FUNC := constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_HELPER_DIR := /opt/signoff

# KIT
# Synthesis maps to LVT alone. Timing repair in placement may take SLVT cells
# for the paths that need them, up to the share that the placement checks.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT ?= LVT
REPAIR_VT ?= SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
SYNTH_LIBS := $(call vt_libs,$(VT))
SLOW_LIBS := $(call vt_libs,$(VT) $(REPAIR_VT))
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT) $(REPAIR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*

export DESIGN_TOP := $(DESIGN)
export LANES RTL_FILES SDC_HELPER_DIR PLATFORM_DIR SLOW_LIBS LEF_FILES DONT_USE_CELLS
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(SDC_FUNC)

comma := ,
space := $(empty) $(empty)

.PHONY: all synth floorplan place equiv early check bench model ci signoff clean FORCE tools-present
all: place

# INPUT CHECKSUMS
# A stage is redone when the content of its inputs changes. Its target depends
# on a list of checksums that is rewritten only when a sum or setting differs.
define checksums
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1) "$(TOOL_VERSIONS)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOOR_SCRIPTS := flow/common.tcl flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan_swap.tcl
PLACE_SCRIPTS := flow/common.tcl flow/settings.tcl flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl flow/report.tcl

$(BUILD)/synth/inputs.sha256: FORCE
	$(call checksums,LANES=$(LANES) VT="$(VT)" THREADS=$(THREADS),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call checksums,VT="$(VT) $(REPAIR_VT)" THREADS=$(THREADS),$< $(SDC_FILES) $(FLOOR_SCRIPTS))

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call checksums,THREADS=$(THREADS),$< $(SDC_FILES) $(PLACE_SCRIPTS))

$(BUILD)/equiv/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call checksums,LANES=$(LANES) EQUIV_BUDGET=$(EQUIV_BUDGET),$< $(BUILD)/synth/$(DESIGN).v flow/equiv_netlist.tcl tools/flow.mk)

include tools/flow.mk

# STAGES
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/floorplan.png
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/place.png
equiv: $(BUILD)/equiv/passed

# PICTURES
define picture
	PICTURE_DEF=$(BUILD)/$(1)/$(DESIGN).def PICTURE_FILE=$@ PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || { tail -5 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(BUILD)/floorplan/floorplan.png: $(BUILD)/floorplan/$(DESIGN).odb flow/picture.tcl
	$(call picture,floorplan)

$(BUILD)/place/place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	$(call picture,place)

# CHECKS
check: $(BUILD)/place/$(DESIGN).odb
	openroad -no_splash -exit scripts/check_floorplan.tcl
	scripts/test_check_floorplan.sh

early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/bench

signoff:
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/full

# CONTINUOUS INTEGRATION
# Every step runs even after one has failed, so that a run shows every fault.
# The steps after place need its layout, and fail without running if it failed.
CI_STEPS := bench place equiv early check

ci: tools-present
	@passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if [ $$placed = no ]; then \
	    result="FAILED, no placed layout"; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    result=passed; \
	  else \
	    result=FAILED; \
	  fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if [ $$step = place ] && [ "$$result" != passed ]; then placed=no; fi; \
	  echo "=== $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# MODEL
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equiv $(BUILD)/signoff

FORCE:

.DELETE_ON_ERROR:
