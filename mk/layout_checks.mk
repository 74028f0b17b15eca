# LIMITS
FLAT_INSERTION_PS := 650
FLAT_SKEW_PS := 120
FLAT_CLOCK_SLEW_PS := 50
TRUNK_SHARE := 0.90
TRUNK_LAYERS_channel := M5 M6
TRUNK_LAYERS_lacework := M6 M7
IDLE_POWER_SHARE := 0.15

include tools/layout_checks.mk

# SETTINGS
LAYOUT_CHECK_DIR := $(CHECK_DIR)/layout
LAYOUT_CHECK_THREADS := 4
LAYOUT_PARTITIONS := u_channel0 u_channel1 u_channel2 u_channel3
TRUNK_STAGE ?= final

.PHONY: flat-timing flat-timing-case trunk-check trunk-check-case idle-power idle-power-case layout-views

# DATA
# The checks read each level's routed netlist and extracted wires once both
# levels have them. Until then they read the stage named here, with wire
# estimates from its placement, and say so. LAYOUT_DATA_LEVEL and
# LAYOUT_CHECK_STAGE_LEVEL point one level elsewhere.
layout_dir = $(or $(LAYOUT_DATA_$(1)),$(BUILD)/$(1))
LAYOUT_CHECK_STAGE ?= $(if $(filter $(words $(LEVELS)),$(words $(wildcard $(foreach level,$(LEVELS),\
  $(call layout_dir,$(level))/final.spef)))),final,8_place_detail)
layout_stage = $(or $(LAYOUT_CHECK_STAGE_$(1)),$(LAYOUT_CHECK_STAGE))
layout_estimated = $(if $(filter-out final,$(foreach level,$(LEVELS),$(call layout_stage,$(level)))),1,0)
layout_level_data = $(1) $(call layout_stage,$(1)) with $(if $(filter final,$(call layout_stage,$(1))),extracted,estimated) wires
layout_data = $(call layout_level_data,lacework) and $(call layout_level_data,channel)
layout_tree = $(if $(filter final 9_% 1%,$(call layout_stage,lacework)),1,0)

VIEWS_DIR := $(LAYOUT_CHECK_DIR)/views

# Each view is replaced only when its content changes, so that the activity
# runs behind it are not repeated for nothing.
$(VIEWS_DIR)/%.v $(VIEWS_DIR)/%.spef: layout-views
	@mkdir -p $(@D)
	@if [ "$(call layout_stage,$*)" = final ]; then \
	  for file in final.v final.spef; do \
	    test -s $(call layout_dir,$*)/$$file || { echo "FAIL no $(call layout_dir,$*)/$$file"; exit 1; }; \
	  done; \
	  ln -sfn $(abspath $(call layout_dir,$*))/final.v $(VIEWS_DIR)/$*.v; \
	  ln -sfn $(abspath $(call layout_dir,$*))/final.spef $(VIEWS_DIR)/$*.spef; \
	else \
	  env FLAT_ESTIMATE_DB=$(call layout_dir,$*)/$(call layout_stage,$*).odb \
	      FLAT_LIBS='$($*_LIBS_SS_aged) $($*_BLOCK_LIBS_SS_aged)' PLATFORM_DIR=$(KIT_DIR) \
	      FLAT_ESTIMATE_NETLIST=$(VIEWS_DIR)/$*.new.v FLAT_ESTIMATE_SPEF=$(VIEWS_DIR)/$*.new.spef \
	      NUM_CORES=$(LAYOUT_CHECK_THREADS) \
	    $(PNR) -exit flow/check/flat_timing.tcl > $(VIEWS_DIR)/$*.log 2>&1 \
	    || { echo "FAIL estimated views of $*"; tail -20 $(VIEWS_DIR)/$*.log; exit 1; }; \
	  for view in v spef; do \
	    if [ -L $(VIEWS_DIR)/$*.$$view ] || ! cmp -s $(VIEWS_DIR)/$*.new.$$view $(VIEWS_DIR)/$*.$$view; then \
	      mv -f $(VIEWS_DIR)/$*.new.$$view $(VIEWS_DIR)/$*.$$view; \
	    else \
	      rm -f $(VIEWS_DIR)/$*.new.$$view; \
	    fi; \
	  done; \
	fi

LAYOUT_VIEWS := $(foreach level,$(LEVELS),$(VIEWS_DIR)/$(level).v $(VIEWS_DIR)/$(level).spef)

# Only the result lines of a check's log are shown.
show_result = grep -E '^(pass|FAIL|PASS|note|data|  )' $(1)

# FLAT TIMING
# $(1) the partition's SPEF, $(2) report, $(3) corner
flat_timing = env FLAT_TOP=lacework FLAT_BLOCK=channel FLAT_PARTITIONS='$(LAYOUT_PARTITIONS)' \
  FLAT_TOP_NETLIST=$(VIEWS_DIR)/lacework.v FLAT_TOP_SPEF=$(VIEWS_DIR)/lacework.spef \
  FLAT_BLOCK_NETLIST=$(VIEWS_DIR)/channel.v FLAT_BLOCK_SPEF=$(1) \
  FLAT_SDC=$(lacework_SDC_func) FLAT_LIBS='$(sort $(channel_LIBS_$(3)) $(lacework_LIBS_$(3)))' \
  FLAT_DATA='$(layout_data), $(3) libraries' FLAT_ESTIMATED=$(layout_estimated) FLAT_TREE=$(layout_tree) \
  FLAT_CLOCK=core_clk FLAT_CLOCKS='core_clk fabric_clk' FLAT_INSERTION_PS=$(FLAT_INSERTION_PS) \
  FLAT_SKEW_PS=$(FLAT_SKEW_PS) FLAT_CLOCK_SLEW_PS=$(FLAT_CLOCK_SLEW_PS) FLAT_REPORT=$(2) \
  FLAT_HOOKS=$(CHECK_HOOKS) NUM_CORES=$(LAYOUT_CHECK_THREADS) $(PNR) -exit flow/check/flat_timing.tcl

# Setup and the clock budgets are judged at SS_aged, hold at FF; each corner
# has a session of its own, on the same extracted wires.
FLAT_CORNERS := SS_aged FF

flat-timing: $(LAYOUT_VIEWS) flow/check/flat_timing.tcl $(CHECK_HOOKS) flat-timing-case
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_timing,$(VIEWS_DIR)/channel.spef,$(LAYOUT_CHECK_DIR)/flat_timing_$(corner).rpt,$(corner)) \
	    > $(LAYOUT_CHECK_DIR)/flat_timing_$(corner).log 2>&1 || status=1; \
	  $(call show_result,$(LAYOUT_CHECK_DIR)/flat_timing_$(corner).log); \
	  grep -q '^PASS flat timing' $(LAYOUT_CHECK_DIR)/flat_timing_$(corner).log || status=1;) \
	exit $$status

# The case reads the partition's wires cut short after half of its nets.
FLAT_CASE_SPEF := $(LAYOUT_CHECK_DIR)/case/channel_cut.spef

$(FLAT_CASE_SPEF): $(VIEWS_DIR)/channel.spef tests/layout/cut_spef.py
	@mkdir -p $(@D)
	$(PYTHON) tests/layout/cut_spef.py $< $@

flat-timing-case: $(LAYOUT_VIEWS) $(FLAT_CASE_SPEF) flow/check/flat_timing.tcl
	@$(call case_run,flat timing on a SPEF cut short,$(LAYOUT_CHECK_DIR)/case/flat_timing.log,\
	  $(call flat_timing,$(FLAT_CASE_SPEF),,SS_aged),^FAIL  [0-9]* loaded nets without parasitics)

# TRUNK LAYERS
# $(1) level, $(2) database
trunk_layers = env DESIGN=$(1) TRUNK_DB=$(2) TRUNK_LAYERS='$(TRUNK_LAYERS_$(1))' TRUNK_SHARE=$(TRUNK_SHARE) \
  $(PNR) -exit flow/check/trunk_layers.tcl

trunk-check: flow/check/trunk_layers.tcl trunk-check-case
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@status=0; \
	$(foreach level,$(LEVELS),\
	  $(call trunk_layers,$(level),$(call layout_dir,$(level))/$(TRUNK_STAGE).odb) \
	    > $(LAYOUT_CHECK_DIR)/trunk_$(level).log 2>&1 || status=1; \
	  $(call show_result,$(LAYOUT_CHECK_DIR)/trunk_$(level).log); \
	  grep -q '^PASS trunk layers' $(LAYOUT_CHECK_DIR)/trunk_$(level).log || status=1;) \
	exit $$status

# The case is a copy of the routed partition with its trunk moved onto M2. It
# is made again on every run and names the database only in its recipe, because
# a prerequisite on the database would let make start the layout flow.
TRUNK_CASE_SOURCE = $(call layout_dir,channel)/$(TRUNK_STAGE).odb
TRUNK_CASE_DB := $(LAYOUT_CHECK_DIR)/case/channel_trunk_m2.odb

trunk-check-case: tests/layout/trunk_on_m2.tcl flow/check/trunk_layers.tcl
	@mkdir -p $(dir $(TRUNK_CASE_DB))
	@test -s $(TRUNK_CASE_SOURCE) || { echo "FAIL no $(TRUNK_CASE_SOURCE)"; exit 1; }
	@rm -f $(TRUNK_CASE_DB)
	@env DESIGN=channel TRUNK_DB=$(TRUNK_CASE_SOURCE) TRUNK_BAD_DB=$(TRUNK_CASE_DB) $(PNR) -exit tests/layout/trunk_on_m2.tcl \
	  > $(LAYOUT_CHECK_DIR)/case/trunk_on_m2.log 2>&1 && test -s $(TRUNK_CASE_DB) \
	  || { echo "FAIL no trunk case from $(TRUNK_CASE_SOURCE)"; tail -20 $(LAYOUT_CHECK_DIR)/case/trunk_on_m2.log; exit 1; }
	@$(call case_run,trunk check on a trunk moved onto M2,$(LAYOUT_CHECK_DIR)/case/trunk_layers.log,\
	  $(call trunk_layers,channel,$(TRUNK_CASE_DB)),^FAIL  trunk to .* on M5 and M6)

# IDLE POWER
# Activity comes from gate-level runs of both levels' netlists together: the
# idle testbench, and the sign-off bench's workload run with a window of
# full load. A run counts only if its testbench reports its end and no fault.
POWER_DIR := $(LAYOUT_CHECK_DIR)/power
ACTIVITY_TIMEOUT := 14400
activity_netlists = $(VIEWS_DIR)/lacework.v $(VIEWS_DIR)/channel.v $(call sram_models,channel) \
  $(call sram_models,lacework)

# $(1) testbench top, $(2) sources and plusargs, $(3) word of the verdict
define activity_run
@mkdir -p $(@D)
@rm -f $@ $@.part
timeout $(ACTIVITY_TIMEOUT) $(call sim_activity,$(1),$(2) +activity=$@.part,$(cell_models)) > $(@:.vcd=.log) 2>&1 \
	  || { grep -h 'FAIL\|rror' $(@:.vcd=.log) | head -12; exit 1; }
@grep -q '^$(3) DONE' $(@:.vcd=.log) && ! grep -q '$(3) FAIL\|BENCH FAIL' $(@:.vcd=.log) \
  || { echo "FAIL $(@F): the run did not end cleanly"; tail -12 $(@:.vcd=.log); exit 1; }
@mv $@.part $@
endef

$(POWER_DIR)/idle.vcd: $(activity_netlists) $(CELL_MODELS) tests/idle/idle_tb.sv
	$(call activity_run,idle_tb,$(activity_netlists) tests/idle/idle_tb.sv +settle_ns=1000 +window_ns=2000,IDLE)

$(POWER_DIR)/workload.vcd: $(activity_netlists) $(CELL_MODELS) tb/bench_pkg.sv tb/lacework_tb.sv \
    tests/idle/workload_activity.sv tests/cases/workload.txt
	$(call activity_run,workload_activity,$(activity_netlists) tb/bench_pkg.sv tb/lacework_tb.sv \
	  tests/idle/workload_activity.sv +test=workload +first_strobe=200 +last_strobe=280,WORKLOAD)

# $(1) idle or load, $(2) activity, $(3) its scope, $(4) report, $(5) more settings
power_session = env POWER_ROLE=$(1) POWER_TOP=lacework POWER_PARTITIONS='$(LAYOUT_PARTITIONS)' \
  POWER_TOP_NETLIST=$(VIEWS_DIR)/lacework.v POWER_TOP_SPEF=$(VIEWS_DIR)/lacework.spef \
  POWER_BLOCK_NETLIST=$(VIEWS_DIR)/channel.v POWER_BLOCK_SPEF=$(VIEWS_DIR)/channel.spef \
  POWER_SDC=$(lacework_SDC_func) POWER_LIBS='$(sort $(channel_LIBS_TT) $(lacework_LIBS_TT))' \
  POWER_ACTIVITY=$(2) POWER_SCOPE=$(3) POWER_REPORT=$(4) $(5) \
  POWER_DATA='$(layout_data)' POWER_ESTIMATED=$(layout_estimated) POWER_SHARE=$(IDLE_POWER_SHARE) \
  NUM_CORES=$(LAYOUT_CHECK_THREADS) $(PNR) -exit flow/check/idle_power.tcl

LOAD_POWER := $(POWER_DIR)/load.power
IDLE_SCOPE := idle_tb/dut
LOAD_SCOPE := workload_activity/bench/dut

$(LOAD_POWER): $(LAYOUT_VIEWS) $(POWER_DIR)/workload.vcd flow/check/idle_power.tcl
	@$(call power_session,load,$(POWER_DIR)/workload.vcd,$(LOAD_SCOPE),$(POWER_DIR)/load_power.rpt,\
	  POWER_RESULT=$@.part) > $(POWER_DIR)/load_power.log 2>&1 \
	  || { $(call show_result,$(POWER_DIR)/load_power.log); exit 1; }
	@$(call show_result,$(POWER_DIR)/load_power.log)
	@mv $@.part $@

idle-power: $(LAYOUT_VIEWS) $(POWER_DIR)/idle.vcd $(LOAD_POWER) flow/check/idle_power.tcl idle-power-case
	@status=0; \
	$(call power_session,idle,$(POWER_DIR)/idle.vcd,$(IDLE_SCOPE),$(POWER_DIR)/idle_power.rpt,\
	  POWER_LOAD_RESULT=$(LOAD_POWER)) > $(POWER_DIR)/idle_power.log 2>&1 || status=1; \
	$(call show_result,$(POWER_DIR)/idle_power.log); \
	grep -q '^PASS idle power' $(POWER_DIR)/idle_power.log || status=1; \
	exit $$status

# The case takes the workload's own activity as the idle one.
idle-power-case: $(LAYOUT_VIEWS) $(LOAD_POWER) flow/check/idle_power.tcl
	@mkdir -p $(LAYOUT_CHECK_DIR)/case
	@$(call case_run,idle power on the workload's activity,$(LAYOUT_CHECK_DIR)/case/idle_power.log,\
	  $(call power_session,idle,$(POWER_DIR)/workload.vcd,$(LOAD_SCOPE),,POWER_LOAD_RESULT=$(LOAD_POWER)),^FAIL  idle)
