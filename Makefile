DESIGN := clutter_engine
# The lane count is set in the top's RTL, which the testbench also uses. LANES
# overrides it for a trial synthesis only.
LANES ?=
THREADS ?= 8

# SPEED GRADE
# Without GRADE the 1.0 GHz grade is built: the base layout from rtl/ here, and
# the ECO layout from it (see FUNCTIONAL ECO below). GRADE=1g2 builds the
# 1.2 GHz grade from scratch in a folder of its own, from the ECO's RTL (rtl/
# with the patches in eco/, copied into that folder), with the constraints in
# constraints/1g2 and its own sign-off configuration, which the 1.0 GHz grade
# does not read. Both grades take the same settings and the fixed pins of
# flow/grade_1g2_pins.tcl.
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
CONSTRAINTS := constraints
CONFIGURATION := $(DESIGN)
LIMITS_FILE := signoff/$(DESIGN).limits.toml
BENCH_CHECKS := lock,design,bench,mutants,coverage
GRADE_SETTINGS :=
GRADE_INPUTS := flow/grade_1g2_pins.tcl
else ifeq ($(GRADE),1g2)
BUILD := build/$(GRADE)
CONSTRAINTS := constraints/$(GRADE)
CONFIGURATION := $(DESIGN)_$(GRADE)
LIMITS_FILE := signoff/$(DESIGN)_$(GRADE).limits.toml
# The grade's RTL is the ECO's, whose mutants and coverage the 1.0 GHz grade's
# runs judge, so its bench runs alone, at the grade's clock.
BENCH_CHECKS := lock,design,bench
GRADE_SETTINGS :=
GRADE_INPUTS := flow/grade_1g2_pins.tcl
GRADE_PERIOD_NS := 0.833
else
$(error GRADE is empty for the 1.0 GHz grade or 1g2 for the 1.2 GHz grade, not $(GRADE))
endif
# The routed layout that the project's checks read, and under which they write
# their results. An ECO's checks point it at the ECO's folder.
LAYOUT := $(BUILD)
EQUIV_BUDGET ?= 1800

# DESIGN FILES
# A grade's design file and sources are the patched copy in its folder, made by
# the rule under SPEED GRADE SOURCES; its file list is the base's, moved there.
ifeq ($(GRADE),)
DESIGN_JSON := design.json
TESTBENCH_DIR := tb
GRADE_SOURCE_FILE :=
else
GRADE_SOURCE := $(BUILD)/src
DESIGN_JSON := $(GRADE_SOURCE)/design.json
TESTBENCH_DIR := $(GRADE_SOURCE)/tb
GRADE_SOURCE_FILE := $(GRADE_SOURCE)/design.json
endif
BASE_DESIGN_JSON := design.json
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
ifneq ($(wildcard $(BASE_DESIGN_JSON)),)
BASE_RTL_FILES := $(call design_files,$(BASE_DESIGN_JSON))
else
BASE_RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
ifneq ($(GRADE),)
RTL_FILES := $(addprefix $(GRADE_SOURCE)/,$(BASE_RTL_FILES))
else ifneq ($(DESIGN_JSON),$(BASE_DESIGN_JSON))
RTL_FILES := $(call design_files,$(DESIGN_JSON))
else
RTL_FILES := $(BASE_RTL_FILES)
endif
SDC_FUNC := $(CONSTRAINTS)/func.sdc
SDC_FILES := $(wildcard $(CONSTRAINTS)/*.sdc)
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

# LAYOUT LIBRARIES
# From the clock tree on, the layout stages time the slow and the fast corner,
# and read copies of the sequential Liberty files whose clock gate arcs have no
# conditions (flow/liberty_copy.tcl says why). The copies live in the build.
LAYOUT_LIB_DIR := $(BUILD)/libs
corner_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LAYOUT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
SLOW_LAYOUT_LIBS := $(call corner_libs,$(VT) $(REPAIR_VT),SS)
FAST_LAYOUT_LIBS := $(call corner_libs,$(VT) $(REPAIR_VT),FF)
LAYOUT_LIB_COPIES := $(filter $(LAYOUT_LIB_DIR)/%,$(SLOW_LAYOUT_LIBS) $(FAST_LAYOUT_LIBS))

# STREAMING
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES := $(foreach vt,$(VT) $(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
# The kit ships no layout of the SRAM, so it stays a black box in the GDS.
BLACK_BOXES := fakeram_256x128

export DESIGN_TOP := $(DESIGN)
export LANES RTL_FILES SDC_HELPER_DIR PLATFORM_DIR SLOW_LIBS LEF_FILES DONT_USE_CELLS GRADE_SETTINGS
export SLOW_LAYOUT_LIBS FAST_LAYOUT_LIBS
export BUILD_DIR := $(LAYOUT)
export SDC_FILE := $(SDC_FUNC)

comma := ,
space := $(empty) $(empty)

.PHONY: all synth floorplan place cts route final equiv equiv-route early check bench model ci signoff clean FORCE tools-present views
all: place

# INPUT CHECKSUMS
# A stage is redone when the content of its inputs changes. Its target depends
# on a list of checksums that is rewritten only when a sum or setting differs.
define checksums
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1) "$(TOOL_VERSIONS)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FLOOR_SCRIPTS := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS) flow/place.tcl flow/pins.tcl flow/scan_chains.tcl \
  flow/scan_stitch.tcl flow/report.tcl

$(BUILD)/synth/inputs.sha256: $(GRADE_SOURCE_FILE) FORCE
	$(call checksums,LANES=$(LANES) VT="$(VT)" THREADS=$(THREADS),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call checksums,VT="$(VT) $(REPAIR_VT)" THREADS=$(THREADS),$< $(SDC_FILES) $(FLOOR_SCRIPTS))

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call checksums,THREADS=$(THREADS),$< $(SDC_FILES) $(PLACE_SCRIPTS))

CTS_SCRIPTS := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS) flow/corners.tcl flow/cts.tcl flow/scan_chains.tcl flow/scan_restitch.tcl \
  flow/corner_report.tcl flow/clock_report.tcl
ROUTE_SCRIPTS := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS) flow/corners.tcl flow/route.tcl flow/corner_report.tcl \
  flow/clock_report.tcl
FINAL_SCRIPTS := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS) flow/final.tcl flow/gds_merge.py

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb $(LAYOUT_LIB_COPIES) FORCE
	$(call checksums,THREADS=$(THREADS),$< $(SDC_FILES) $(CTS_SCRIPTS) $(LAYOUT_LIB_COPIES))

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb $(LAYOUT_LIB_COPIES) FORCE
	$(call checksums,THREADS=$(THREADS),$< $(SDC_FILES) $(ROUTE_SCRIPTS) $(LAYOUT_LIB_COPIES))

$(BUILD)/final/inputs.sha256: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call checksums,VT="$(VT) $(REPAIR_VT)",$< $(BUILD)/route/$(DESIGN).def $(FINAL_SCRIPTS))

$(BUILD)/equiv/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call checksums,LANES=$(LANES) EQUIV_BUDGET=$(EQUIV_BUDGET),$< $(BUILD)/synth/$(DESIGN).v flow/equiv_netlist.tcl tools/flow.mk)

$(BUILD)/equiv_route/inputs.sha256: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call checksums,LANES=$(LANES) EQUIV_BUDGET=$(EQUIV_BUDGET),$< $(BUILD)/synth/$(DESIGN).v flow/equiv_netlist.tcl tools/flow.mk)

include tools/flow.mk
include tools/netsim.mk

# LAYOUT LIBRARY COPIES
$(LAYOUT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/liberty_copy.tcl
	@mkdir -p $(@D)
	tclsh flow/liberty_copy.tcl $< $@

# GDS
# The routed DEF is streamed with the kit's cell layouts as instances.
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha256
	rm -f $@
	GDS_TECHNOLOGY=$(GDS_TECHNOLOGY) GDS_LEF_FILES="$(LEF_FILES)" GDS_CELL_FILES="$(CELL_GDS_FILES)" \
	  GDS_DEF=$(BUILD)/route/$(DESIGN).def GDS_TOP=$(DESIGN) GDS_OUTPUT=$@ GDS_BLACK_BOXES="$(BLACK_BOXES)" \
	  klayout -zz -r flow/gds_merge.py > $(BUILD)/final/gds.log 2>&1 || { tail -5 $(BUILD)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/final/gds.log

# STAGES
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/floorplan/floorplan.png
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/place.png
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/route.png $(BUILD)/route/modules.png
final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).lef
equiv: $(BUILD)/equiv/passed
equiv-route: $(BUILD)/equiv_route/passed

# PICTURES
define picture
	PICTURE_DEF=$(BUILD)/$(1)/$(DESIGN).def PICTURE_FILE=$@ PICTURE_STAGE=$(1) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || { tail -5 $(BUILD)/$(1)/picture.log; exit 1; }
endef

$(BUILD)/floorplan/floorplan.png: $(BUILD)/floorplan/$(DESIGN).odb flow/picture.tcl
	$(call picture,floorplan)

$(BUILD)/place/place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	$(call picture,place)

$(BUILD)/route/route.png: $(BUILD)/route/$(DESIGN).odb flow/picture.tcl
	$(call picture,route)

# The routed cells coloured by the module of the registers they serve, with the
# SRAMs and the port edges, for judging the floorplan against the data flow.
$(BUILD)/route/modules.png: $(BUILD)/route/$(DESIGN).def scripts/module_picture.py scripts/lef_cells.py
	python3 -B scripts/module_picture.py $< $@ $(LEF_FILES) > $(BUILD)/route/modules.log 2>&1 \
	  || { tail -5 $(BUILD)/route/modules.log; exit 1; }

# CHECKS
check: $(BUILD)/place/$(DESIGN).odb
	openroad -no_splash -exit scripts/check_floorplan.tcl
	scripts/test_check_floorplan.sh

early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(CONFIGURATION).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

bench: $(GRADE_SOURCE_FILE)
	signoff run signoff/$(CONFIGURATION).toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# The two layouts handed to the chip, the ECO layout at 1.0 GHz and the 1.2 GHz
# grade, are judged side by side, each by its own configuration and with five
# jobs. Most of the work is gate-level simulation: every bench run on two
# netlists from four starts, about eight hours of one core for each layout, and
# each simulation needs little memory. With five jobs each the two runs of
# release 1.4 took 1 h 51 min (3 h 23 min in a run that went further into
# swap). Their memory peaks early, while both time every corner: 46.5 GB with
# 6.6 GB more in swap alone, 48.2 GB with 17.7 GB in swap with the project's
# checks beside them. A machine of 47 GB needs a swap file of 24 GB for them,
# or fewer jobs. With two jobs each the two runs had not ended after four hours.
# The project's own checks of each routed layout and its hand-off views follow,
# and every one runs even after a failure. SIGNOFF_FLAGS takes --release or
# --record. The base layout, which is the ECO's start and not a hand-off, has a
# target of its own (signoff-base).
SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
# The constraint views take twelve single-threaded timer sessions of about a
# quarter of an hour each, so they run side by side.
SIGNOFF_VIEW_JOBS ?= 6
ROUTED_CHECKS := bound-checks equiv-route scan-shift test-scan-shift reset-state test-reset-state figures test-figures \
  power-groups views views-spef-compare
GRADES := 1g2

.PHONY: signoff signoff-base grades grade-checks

grades:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade final || exit 1; done

signoff: final eco grades
	@mkdir -p $(BUILD)/signoff
	@status=0; start=$$(date +%s); \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco1 \
	  > $(BUILD)/signoff/eco1.log 2>&1 & eco=$$!; \
	pids=""; \
	for grade in $(GRADES); do \
	  mkdir -p $(BUILD)/$$grade/signoff; \
	  signoff run signoff/$(DESIGN)_$$grade.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/$$grade/signoff/full \
	    > $(BUILD)/$$grade/signoff/full.log 2>&1 & pids="$$pids $$!"; \
	done; \
	wait $$eco || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/signoff/eco1.log; \
	for grade in $(GRADES); do cat $(BUILD)/$$grade/signoff/full.log; done; \
	echo "=== sign-off runs ended in $$(($$(date +%s) - start)) s"; \
	$(MAKE) --no-print-directory drc-windows test-drc-windows || { echo "drc-windows FAILED"; status=1; }; \
	$(MAKE) --no-print-directory eco-checks || { echo "eco-checks FAILED"; status=1; }; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade grade-checks || { echo "grade $$grade checks FAILED"; status=1; }; \
	done; \
	echo "=== make signoff ended in $$(($$(date +%s) - start)) s"; \
	exit $$status

signoff-base: final
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full \
	  > $(BUILD)/signoff/full.log 2>&1 || status=1; \
	cat $(BUILD)/signoff/full.log; \
	for check in $(ROUTED_CHECKS); do \
	  case $$check in views) jobs="-j $(SIGNOFF_VIEW_JOBS) VIEW_THREADS=1" ;; *) jobs="" ;; esac; \
	  $(MAKE) --no-print-directory $$jobs $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# DRC WINDOW COVERAGE
# The sign-off command's DRC check runs the deck on a random draw of the die's
# windows and keeps each window's clipped GDS. drc-windows counts the windows of
# a 29 by 18 grid that each hand-off's run checked, and for the ECO layout how
# many of the windows that hold a cell added by the ECO. test-drc-windows shows
# the count failing on a grid of another pitch and on a run with no window.
DRC_GRID := 29 18
DRC_BAD_GRID := 30 18
DRC_WINDOWS := python3 -B scripts/drc_windows.py
.PHONY: drc-windows test-drc-windows

drc-windows:
	$(DRC_WINDOWS) --grid $(DRC_GRID) --def $(ECO)/route/$(DESIGN).def --cells $(ECO)/route/added.txt \
	  $(BUILD)/signoff/eco1
	@for grade in $(GRADES); do \
	  echo "$(DRC_WINDOWS) --grid $(DRC_GRID) --def $(BUILD)/$$grade/route/$(DESIGN).def $(BUILD)/$$grade/signoff/full"; \
	  $(DRC_WINDOWS) --grid $(DRC_GRID) --def $(BUILD)/$$grade/route/$(DESIGN).def $(BUILD)/$$grade/signoff/full || exit 1; \
	done

test-drc-windows:
	@rm -rf $(BUILD)/signoff/no-windows && mkdir -p $(BUILD)/signoff/no-windows/drc
	@if $(DRC_WINDOWS) --grid $(DRC_BAD_GRID) --def $(ECO)/route/$(DESIGN).def $(BUILD)/signoff/eco1 > /dev/null 2>&1; \
	then echo "test-drc-windows: a $(DRC_BAD_GRID) grid was not refused"; exit 1; fi
	@if $(DRC_WINDOWS) --grid $(DRC_GRID) --def $(ECO)/route/$(DESIGN).def $(BUILD)/signoff/no-windows > /dev/null 2>&1; \
	then echo "test-drc-windows: a run with no window was not refused"; exit 1; fi
	@echo "test-drc-windows: a wrong grid and a run with no window were refused"

# CHECKS OF A SPEED GRADE
# A grade is built from scratch, so the base's routed-layout checks serve it,
# with the equivalence of its placed netlist to the patched RTL in front. The
# merge bound checks are left to the 1.0 GHz grade, whose merge RTL the grade
# shares. The longest-chirp probe and the abstract's pins are the ECO's checks,
# pointed at the grade's sources and at the 1.0 GHz grade's abstract.
GRADE_CHECKS := equiv $(filter-out bound-checks,$(ROUTED_CHECKS))
GRADE_PROBE_SETTINGS := ECO_LAYOUT=$(BUILD) ECO_PATCHED=$(GRADE_SOURCE)
GRADE_PINS_SETTINGS := ECO_LAYOUT=$(BUILD) ABSTRACT_PINS_BASE=build/eco/final/$(DESIGN).lef

grade-checks: $(GRADE_SOURCE_FILE)
	@test -n "$(GRADE)" || { echo "grade-checks needs GRADE"; exit 1; }
	@status=0; \
	for check in $(GRADE_CHECKS) probe pins; do \
	  case $$check in \
	    views) args="-j $(SIGNOFF_VIEW_JOBS) VIEW_THREADS=1 views" ;; \
	    probe) args="$(GRADE_PROBE_SETTINGS) eco-probe test-eco-probe" ;; \
	    pins) args="$(GRADE_PINS_SETTINGS) eco-abstract-pins test-eco-abstract-pins" ;; \
	    *) args=$$check ;; \
	  esac; \
	  echo "=== $(GRADE) $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory GRADE=$(GRADE) $$args; then result=passed; else result=FAILED; status=1; fi; \
	  echo "=== $(GRADE) $$check $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs even after one has failed, so that a run shows every fault.
# The steps after a placement need its layout, and fail without running if it
# failed. The grade-* steps run the step of that name on the 1.2 GHz grade.
CI_STEPS := bench bound-checks reset-race eco-bench place equiv early check \
  grade-bench grade-place grade-equiv grade-early grade-check

.PHONY: $(filter grade-%,$(CI_STEPS))
$(filter grade-%,$(CI_STEPS)):
	@$(MAKE) --no-print-directory GRADE=1g2 $(patsubst grade-%,%,$@)

ci: tools-present
	@passed=0; failed=0; placed=yes; grade_placed=yes; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  case $$step in \
	    equiv|early|check) needed=$$placed ;; \
	    grade-equiv|grade-early|grade-check) needed=$$grade_placed ;; \
	    *) needed=yes ;; \
	  esac; \
	  if [ $$needed = no ]; then \
	    result="FAILED, no placed layout"; \
	  elif $(MAKE) --no-print-directory $$step; then \
	    result=passed; \
	  else \
	    result=FAILED; \
	  fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if [ $$step = place ] && [ "$$result" != passed ]; then placed=no; fi; \
	  if [ $$step = grade-place ] && [ "$$result" != passed ]; then grade_placed=no; fi; \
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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/final \
	  $(BUILD)/libs $(BUILD)/equiv $(BUILD)/equiv_route $(BUILD)/netsim $(BUILD)/figures $(BUILD)/signoff

FORCE:

.DELETE_ON_ERROR:

# FIGURES OF THE ROUTED LAYOUT
# The include reads the kit and testbench settings above.
include tools/figures.mk
include tools/bound.mk
include tools/race.mk

# HAND-OFF VIEWS
include tools/views.mk

# CHECKS OF AN ECO LAYOUT
include tools/eco_checks.mk

# FUNCTIONAL ECO
# rtl/, tb/ and the flow build the base layout. An ECO patches a copy of rtl/,
# tb/ and design.json in the build folder and carries its changed cones into the
# base's routed database.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SCRIPTS := flow/common.tcl flow/settings.tcl flow/corners.tcl flow/eco.tcl flow/eco_extract.tcl flow/eco_hold.tcl flow/scan_chains.tcl \
  flow/corner_report.tcl flow/clock_report.tcl

.PHONY: eco eco-source eco-bench

# The copy is taken from rtl/ and tb/ whatever the caller's design file, so the
# checksum lists the base's files: the ECO's own checks, which read the copy,
# then leave it as it is.
$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call checksums,,$(ECO_PATCHES) design.json $(BASE_RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "$$patch does not apply"; rm -f $@; exit 1; }; \
	done
	python3 -B scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

eco-bench: eco-source
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

$(ECO)/route/inputs.sha256: $(ECO)/synth/$(DESIGN).v $(BUILD)/route/$(DESIGN).odb $(LAYOUT_LIB_COPIES) FORCE
	$(call checksums,THREADS=$(THREADS),$< $(BUILD)/route/$(DESIGN).odb $(BUILD)/route/$(DESIGN).v \
	  $(BUILD)/cts/scan_chains.tsv $(SDC_FILES) $(ECO_SCRIPTS) eco/registers.txt scripts/eco_cone.py tools/eco.mk \
	  $(LAYOUT_LIB_COPIES))

$(ECO)/final/inputs.sha256: $(ECO)/route/$(DESIGN).odb FORCE
	$(call checksums,VT="$(VT) $(REPAIR_VT)",$< $(ECO)/route/$(DESIGN).def $(FINAL_SCRIPTS))

$(ECO)/final/$(DESIGN).gds: $(ECO)/final/inputs.sha256
	rm -f $@
	GDS_TECHNOLOGY=$(GDS_TECHNOLOGY) GDS_LEF_FILES="$(LEF_FILES)" GDS_CELL_FILES="$(CELL_GDS_FILES)" \
	  GDS_DEF=$(ECO)/route/$(DESIGN).def GDS_TOP=$(DESIGN) GDS_OUTPUT=$@ GDS_BLACK_BOXES="$(BLACK_BOXES)" \
	  klayout -zz -r flow/gds_merge.py > $(ECO)/final/gds.log 2>&1 || { tail -5 $(ECO)/final/gds.log; exit 1; }
	@tail -1 $(ECO)/final/gds.log

$(ECO)/route/eco.png: $(ECO)/route/$(DESIGN).odb scripts/eco_picture.py scripts/module_picture.py scripts/lef_cells.py
	python3 -B scripts/eco_picture.py $(ECO)/route/$(DESIGN).def $(ECO)/route/added.txt $@ $(LEF_FILES) \
	  > $(ECO)/route/picture.log 2>&1 || { tail -5 $(ECO)/route/picture.log; exit 1; }

eco: $(ECO)/final/$(DESIGN).gds $(ECO)/final/$(DESIGN).lef $(ECO)/route/eco.png

include tools/eco.mk

# SPEED GRADE SOURCES
# A grade is built from the ECO's RTL and testbench: a copy of rtl/,
# tb/ and design.json with the patches in eco/ applied, whose design file then
# names the copies and gives the grade's core clock.
ifneq ($(GRADE),)
$(GRADE_SOURCE)/inputs.sha256: FORCE
	$(call checksums,GRADE=$(GRADE) PERIOD=$(GRADE_PERIOD_NS) SDC=$(SDC_FUNC),$(sort $(wildcard eco/*.patch)) $(BASE_DESIGN_JSON) \
	  $(BASE_RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) scripts/eco_design.py scripts/grade_design.py)

$(GRADE_SOURCE)/design.json: $(GRADE_SOURCE)/inputs.sha256
	rm -rf $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(GRADE_SOURCE)/design.json
	cp -r rtl tb $(BASE_DESIGN_JSON) $(GRADE_SOURCE)/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -d $(GRADE_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "$$patch does not apply"; rm -f $@; exit 1; }; \
	done
	python3 -B scripts/eco_design.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE)
	python3 -B scripts/grade_design.py $(GRADE_SOURCE)/design.json clk $(GRADE_PERIOD_NS) $(SDC_FUNC)

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/design.json
endif
