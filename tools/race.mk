# RESET RACE
# tb/reset_race_tb.sv cuts table writes with core resets on the RTL and compares
# every table word afterwards. Its model lets a core reset that rises within a
# cycle reach the table address register an edge before the other registers.
# The RTL must pass with no raced edge, and the planted fault, which gives the
# reset synchronizer its asynchronous set again, must fail on a changed word.
RACE_DIR := $(BUILD)/race
RACE_FAULTS := reset_async
RACE_MESSAGE := table words changed by a core reset
RACE_FILES := tb/models/fakeram_256x128.sv tb/models/icg_cell.sv tb/clutter_tb_pkg.sv tb/ahb_master.sv \
  tb/reset_race_tb.sv
RACE_SIM = $(POPPY) sim $(1) $(RACE_FILES) --top reset_race_tb --timescale 1ns/1ps --threads 2

.PHONY: reset-race

reset-race: $(RACE_DIR)/race.txt $(foreach fault,$(RACE_FAULTS),$(RACE_DIR)/$(fault).caught)
	@cat $^

$(RACE_DIR)/race.txt: $(RTL_FILES) $(RACE_FILES) tools/race.mk
	@mkdir -p $(@D)
	$(call RACE_SIM,$(RTL_FILES)) > $(RACE_DIR)/race.log 2>&1 || { tail -20 $(RACE_DIR)/race.log; exit 1; }
	grep -q '^BENCH PASS' $(RACE_DIR)/race.log
	grep '^reset_race: [0-9]* cuts, 0 raced edges, 0 errors' $(RACE_DIR)/race.log > $@ \
	  || { rm -f $@; echo "raced edges or errors in $(RACE_DIR)/race.log"; exit 1; }

$(RACE_DIR)/%.caught: scripts/faults/%.patch $(RTL_FILES) $(RACE_FILES) tools/race.mk
	rm -rf $(RACE_DIR)/$* && mkdir -p $(RACE_DIR)/$*
	cp --parents $(RTL_FILES) $(RACE_DIR)/$*/
	patch -s -p1 -d $(RACE_DIR)/$* < $<
	$(call RACE_SIM,$(addprefix $(RACE_DIR)/$*/,$(RTL_FILES))) > $(RACE_DIR)/$*/race.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '$(RACE_MESSAGE)' $(RACE_DIR)/$*/race.log; then \
	    echo "$*: caught (exit $$status)" > $@; \
	  else \
	    echo "$*: missed (exit $$status, see $(RACE_DIR)/$*/race.log)"; exit 1; \
	  fi
