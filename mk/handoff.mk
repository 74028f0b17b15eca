# SETTINGS
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS_aged TT FF
HANDOFF_CLOCKS := core_clk fabric_clk
HANDOFF_SUPPLY_LAYER := M9

# The top's view is compared at the setup and the hold corner, early and late
# times at both. Its tables are interpolated and its pins are lumped loads
# where the routed ports see RC wires, which moved no port time by more than
# 1.5 ps. The tolerance is twice that, well inside the 8 ps hold uncertainty.
HANDOFF_CHECK_CORNERS := SS_aged FF
HANDOFF_TOLERANCE_PS := 3

# core_rst_n is bound by set_max_delay -ignore_clock_latency. The view's arc
# holds the latency of the reset synchronizer's clock, so its required time is
# reported, not judged.
HANDOFF_UNBOUNDED_PORTS := core_rst_n

# The faulty case takes the setup arc of one bus input out of the top's view.
HANDOFF_CASE_PIN := hwdata[7]
HANDOFF_CASE_ARC := setup_rising
HANDOFF_CASE_LIB := $(HANDOFF_CHECK_DIR)/case/lacework_SS_aged.lib

# Routed databases copied in from another build come with its commit and
# uncommitted diff in this folder, which the manifest then names.
HANDOFF_LAYOUT_SOURCE ?= $(BUILD)/layout_source

include tools/handoff.mk

.PHONY: handoff handoff-views handoff-check handoff-check-case

# VIEWS
# $(1) level
handoff_files = $(1).gds $(1).lef $(1).spef $(1).v $(1)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_files,$(level))))

# The GDS, the abstract and the wires are the final stage's own files.
# $(1) level, $(2) view, $(3) file that the flow wrote
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),\
  $(eval $(call handoff_copy,$(level),$(level).gds,$(BUILD)/$(level)/final.gds))\
  $(eval $(call handoff_copy,$(level),$(level).lef,$(BUILD)/$(level)/$(level).lef))\
  $(eval $(call handoff_copy,$(level),$(level).spef,$(BUILD)/$(level)/final.spef))\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(level),$(level)_$(corner).lib,$(BUILD)/$(level)/$(level)_$(corner).lib))))

handoff-views: $(HANDOFF_VIEWS)

# VIEW CHECK
# The top's LEF and Liberty, timed as a black box under the resolved SDC,
# against the routed top under its own SDC.
# $(1) corner, $(2) view report, $(3) Liberty view, $(4) verdict's name
handoff_compare = $(PYTHON) flow/check/handoff_ports.py --top lacework \
  --routed $(HANDOFF_CHECK_DIR)/routed_$(1).plain.rpt --routed-credit $(HANDOFF_CHECK_DIR)/routed_$(1).rpt \
  --view $(2) --liberty $(3) --lef $(HANDOFF_DIR)/lacework/lacework.lef \
  --clocks $(HANDOFF_CLOCKS) --supplies VDD VSS --supply-layer $(HANDOFF_SUPPLY_LAYER) \
  --tolerance $(HANDOFF_TOLERANCE_PS) --unbounded $(HANDOFF_UNBOUNDED_PORTS) --name '$(4)'

handoff-check: $(foreach corner,$(HANDOFF_CHECK_CORNERS),\
    $(HANDOFF_CHECK_DIR)/routed_$(corner).rpt $(HANDOFF_CHECK_DIR)/view_$(corner).rpt) \
    flow/check/handoff_ports.py handoff-check-case
	@status=0; \
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	  $(call handoff_compare,$(corner),$(HANDOFF_CHECK_DIR)/view_$(corner).rpt,\
	    $(HANDOFF_DIR)/lacework/lacework_$(corner).lib,view check at $(corner)) \
	    > $(HANDOFF_CHECK_DIR)/check_$(corner).log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS|note|data)' $(HANDOFF_CHECK_DIR)/check_$(corner).log | head -30; \
	  grep -q '^PASS view check' $(HANDOFF_CHECK_DIR)/check_$(corner).log || status=1;) \
	exit $$status

$(HANDOFF_CASE_LIB): $(HANDOFF_DIR)/lacework/lacework_SS_aged.lib tests/layout/drop_arc.py
	@mkdir -p $(@D)
	$(PYTHON) tests/layout/drop_arc.py $< $@ --pin '$(HANDOFF_CASE_PIN)' --type $(HANDOFF_CASE_ARC)

handoff-check-case: $(HANDOFF_CHECK_DIR)/routed_SS_aged.rpt $(HANDOFF_CHECK_DIR)/case/view_SS_aged.rpt \
    flow/check/handoff_ports.py
	@$(call case_run,view check on a view without the $(HANDOFF_CASE_ARC) arc of $(HANDOFF_CASE_PIN),\
	  $(HANDOFF_CHECK_DIR)/case/check.log,\
	  $(call handoff_compare,SS_aged,$(HANDOFF_CHECK_DIR)/case/view_SS_aged.rpt,$(HANDOFF_CASE_LIB),view check case),^FAIL  timed on one side only: $(subst [,\[,$(HANDOFF_CASE_PIN)) required)

# MANIFEST
# Each view with the stage and script that wrote it; it is written only once
# the view check has passed.
# $(1) level
handoff_entries = \
  $(1)/$(1).gds:final:flow/scripts/finish.tcl \
  $(1)/$(1).lef:final:flow/scripts/finish.tcl \
  $(1)/$(1).spef:final:flow/scripts/finish.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:abstract_$(corner):flow/scripts/abstract.tcl) \
  $(1)/$(1).v:handoff_netlist:flow/scripts/handoff_netlist.tcl \
  $(1)/$(1)_physical.v:handoff_netlist:flow/scripts/handoff_netlist.tcl \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(1)/$(1)_$(mode)_$(corner).sdc:handoff_$(mode)_$(corner):flow/scripts/handoff_sdc.tcl))

handoff: $(HANDOFF_VIEWS) handoff-check flow/handoff/manifest.py
	@$(PYTHON) flow/handoff/manifest.py --root $(HANDOFF_DIR) --out $(HANDOFF_DIR)/manifest.toml \
	  --layout-source $(HANDOFF_LAYOUT_SOURCE) \
	  $(foreach level,$(LEVELS),$(call handoff_entries,$(level)))
