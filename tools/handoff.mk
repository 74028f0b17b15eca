# SESSIONS
# Every laypnr session here runs on one thread, so that make -j 4 handoff
# keeps to four. A session's log and wall time go to build/LEVEL/logs.
# $(1) level, $(2) corner, $(3) log, $(4) script, $(5) more settings
handoff_run = mkdir -p $(BUILD)/$(1)/logs && \
  $(call pnr_env,$(1),$(2)) NUM_CORES=1 $(5) /usr/bin/time -f '%e' -o $(BUILD)/$(1)/logs/$(3).time \
  $(PNR) -exit $(4) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

# This include comes ahead of pnr.mk, so it names the files of pnr_common itself.
handoff_common = flow/scripts/load.tcl tools/pnr_hooks.tcl flow/floorplan/$(1).tcl $($(1)_SDC_func)

# TOP LIBERTY VIEWS
# As the partition's in pnr.mk: one session a corner, with the partition's
# view of the same corner.
define handoff_top_lib
$(BUILD)/lacework/lacework_$(1).lib: $(BUILD)/lacework/final.odb $(BUILD)/lacework/final.spef \
    flow/scripts/abstract.tcl $(call handoff_common,lacework) $(lacework_LIBS_$(1)) $(lacework_BLOCK_LIBS_$(1))
	@echo "laypnr lacework abstract_$(1)"
	@$$(call handoff_run,lacework,$(1),abstract_$(1),flow/scripts/abstract.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib,$(corner))))

# NETLISTS AND CONSTRAINTS
# $(1) level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $(BUILD)/$(1)/final.odb \
    flow/scripts/handoff_netlist.tcl $(call handoff_common,$(1))
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "laypnr $(1) handoff_netlist"
	@$$(call handoff_run,$(1),SS_aged,handoff_netlist,flow/scripts/handoff_netlist.tcl,\
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_physical.v)
endef

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
    flow/scripts/handoff_sdc.tcl $(call handoff_common,$(1)) $($(1)_SDC_$(2)) $($(1)_LIBS_$(3)) \
    $($(1)_BLOCK_LIBS_$(3))
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@echo "laypnr $(1) handoff_$(2)_$(3)"
	@$$(call handoff_run,$(1),$(3),handoff_$(2)_$(3),flow/scripts/handoff_sdc.tcl,\
	  HANDOFF_MODE=$(2) HANDOFF_SDC=$($(1)_SDC_$(2)) HANDOFF_OUT=$$@)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level)))\
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# VIEW CHECK SESSIONS
# $(1) corner, $(2) report, $(3) Liberty view
handoff_view_env = VIEW_TOP=lacework VIEW_REPORT=$(2) PLATFORM_DIR=$(KIT_DIR) NUM_CORES=1

define handoff_check_sessions
$(HANDOFF_CHECK_DIR)/routed_$(1).rpt $(HANDOFF_CHECK_DIR)/routed_$(1).plain.rpt &: $(BUILD)/lacework/final.odb \
    $(BUILD)/lacework/final.spef $(lacework_SDC_func) $(lacework_LIBS_$(1)) $(lacework_BLOCK_LIBS_$(1)) \
    flow/check/handoff_view.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "laypnr view check, routed top at $(1)"
	@env $(call handoff_view_env,$(1),$(HANDOFF_CHECK_DIR)/routed_$(1).rpt) VIEW_ROLE=routed \
	    VIEW_PLAIN_REPORT=$(HANDOFF_CHECK_DIR)/routed_$(1).plain.rpt \
	    VIEW_DB=$(BUILD)/lacework/final.odb VIEW_SPEF=$(BUILD)/lacework/final.spef VIEW_SDC=$(lacework_SDC_func) \
	    VIEW_LIBS='$(lacework_LIBS_$(1)) $(lacework_BLOCK_LIBS_$(1))' \
	  $$(PNR) -exit flow/check/handoff_view.tcl > $(HANDOFF_CHECK_DIR)/routed_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/routed_$(1).log; exit 1; }
endef

# $(1) corner, $(2) report, $(3) Liberty view
define handoff_check_view
$(2): $(3) $(HANDOFF_DIR)/lacework/lacework.lef $(HANDOFF_DIR)/lacework/lacework_func_$(1).sdc \
    $(CELL_LIBS_$(1)) flow/check/handoff_view.tcl
	@mkdir -p $$(@D)
	@echo "laypnr view check, black box at $(1)"
	@env $(call handoff_view_env,$(1),$(2)) VIEW_ROLE=wrapper \
	    VIEW_LEFS='$(TECH_LEF) $(HANDOFF_DIR)/lacework/lacework.lef' \
	    VIEW_SDC=$(HANDOFF_DIR)/lacework/lacework_func_$(1).sdc VIEW_LIBS='$(CELL_LIBS_$(1)) $(3)' \
	  $$(PNR) -exit flow/check/handoff_view.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_check_sessions,$(corner)))\
  $(eval $(call handoff_check_view,$(corner),$(HANDOFF_CHECK_DIR)/view_$(corner).rpt,$(HANDOFF_DIR)/lacework/lacework_$(corner).lib)))
$(eval $(call handoff_check_view,SS_aged,$(HANDOFF_CHECK_DIR)/case/view_SS_aged.rpt,$(HANDOFF_CASE_LIB)))
