POPPY := poppy

# MERGE BOUND CHECKS
# The merge buffers' assertions of the longest span and the sum width, in the
# simulator: the hot run on the RTL must pass and reach the longest span, and
# gives the largest bin sum it reaches; each planted fault, a patch on a copy
# of the RTL, must fail the hot run with its own assertion.
BOUND_DIR := $(BUILD)/bound
BOUND_RUN := +test=hot
BOUND_FAULTS := merge_width merge_span
BOUND_MESSAGE_merge_width := passes the [0-9]*-bit width
BOUND_MESSAGE_merge_span := open past the longest merge span
BOUND_SIM = $(POPPY) sim $(1) tb/models/fakeram_256x128.sv tb/models/icg_cell.sv $(BENCH_FILES) --top $(BENCH_TOP) \
  --timescale $(BENCH_TIMESCALE) --threads 2 $(BOUND_RUN)

.PHONY: bound-checks

bound-checks: $(BOUND_DIR)/bound.txt $(foreach fault,$(BOUND_FAULTS),$(BOUND_DIR)/$(fault).caught)
	@cat $(BOUND_DIR)/bound.txt

$(BOUND_DIR)/bound.txt: $(RTL_FILES) $(BENCH_FILES) tools/bound.mk
	@mkdir -p $(@D)
	$(call BOUND_SIM,$(RTL_FILES)) > $(BOUND_DIR)/hot.log 2>&1 || { tail -20 $(BOUND_DIR)/hot.log; exit 1; }
	grep -q '^BENCH PASS' $(BOUND_DIR)/hot.log
	awk '$$1 == "NOTE" && $$2 == "merge" && $$5 == "longest" { if ($$7 > span) span = $$7; limit = $$9 } \
	  $$1 == "NOTE" && $$2 == "merge" && $$5 == "largest" { if ($$8 > sum) sum = $$8; top = $$10 } \
	  END { if (span == "" || sum == "" || span != limit) exit 1; \
	        print "hot run: longest span", span, "of", limit, "cycles, largest bin sum", sum, "of", top }' \
	  $(BOUND_DIR)/hot.log > $@ || { rm -f $@; echo "no span or sum figures, or a span short of the longest, in $(BOUND_DIR)/hot.log"; exit 1; }

$(BOUND_DIR)/%.caught: scripts/faults/%.patch $(RTL_FILES) $(BENCH_FILES) tools/bound.mk
	rm -rf $(BOUND_DIR)/$* && mkdir -p $(BOUND_DIR)/$*
	cp --parents $(RTL_FILES) $(BOUND_DIR)/$*/
	patch -s -p1 -d $(BOUND_DIR)/$* < $<
	$(call BOUND_SIM,$(addprefix $(BOUND_DIR)/$*/,$(RTL_FILES))) > $(BOUND_DIR)/$*/hot.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '$(BOUND_MESSAGE_$*)' $(BOUND_DIR)/$*/hot.log; then \
	    echo "$*: caught (exit $$status)" > $@; \
	  else \
	    echo "$*: missed (exit $$status, see $(BOUND_DIR)/$*/hot.log)"; exit 1; \
	  fi
	@cat $@
