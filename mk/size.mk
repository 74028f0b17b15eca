# SETTINGS
SIZE_DIR = $(CHECK_DIR)/size
SIZE_STAGES := 6_scan_stitch 7_place_global 8_place_detail 9_cts 10_route_global 11_route_detail 12_eco final
size_clocks_channel := core_clk
size_clocks_lacework := core_clk fabric_clk
size_blocks_lacework := $(BUILD)/channel/synth.v

# $(1) level
size_inputs = --level $(1) --synth $(BUILD)/$(1)/synth.v \
  $(foreach lef,$(filter-out $(TECH_LEF),$($(1)_LEFS)),--lef $(lef)) \
  $(foreach block,$(size_blocks_$(1)),--block $(block))

.PHONY: cell-count cell-count-case

# CELL COUNT
# Synthesized cells by unit and by the units within, and the growth by kind from synthesis to the
# final netlist, dated by the stage DEFs. It reads what the flow left and
# never starts it.
cell-count: flow/check/cell_count.py cell-count-case
	@mkdir -p $(SIZE_DIR)
	@status=0; \
	$(foreach level,$(LEVELS),\
	  $(PYTHON) flow/check/cell_count.py $(call size_inputs,$(level)) \
	    > $(SIZE_DIR)/$(level)_units.rpt || status=1; \
	  $(PYTHON) flow/check/cell_count.py $(call size_inputs,$(level)) --depth 2 \
	    > $(SIZE_DIR)/$(level)_subunits.rpt || status=1; \
	  $(PYTHON) flow/check/cell_count.py $(call size_inputs,$(level)) --final $(BUILD)/$(level)/final.v \
	    $(foreach clock,$(size_clocks_$(level)),--clock $(clock)) \
	    $(foreach stage,$(SIZE_STAGES),--stage $(stage)=$(BUILD)/$(level)/$(stage).def) \
	    > $(SIZE_DIR)/$(level)_growth.rpt || status=1; \
	  cat $(SIZE_DIR)/$(level)_units.rpt $(SIZE_DIR)/$(level)_subunits.rpt $(SIZE_DIR)/$(level)_growth.rpt;) \
	exit $$status

# The case gives one cell of the partition's netlist a master that no LEF
# holds. It is made again on every run and names the netlist only in its
# recipe, because a prerequisite on the netlist would let make start synthesis.
SIZE_CASE = $(SIZE_DIR)/case/channel_unknown_cell.v

cell-count-case: flow/check/cell_count.py tests/size/unknown_cell.py
	@mkdir -p $(dir $(SIZE_CASE))
	@$(PYTHON) tests/size/unknown_cell.py $(BUILD)/channel/synth.v $(SIZE_CASE) \
	  || { echo "FAIL no cell count case from $(BUILD)/channel/synth.v"; exit 1; }
	@if $(PYTHON) flow/check/cell_count.py $(subst $(BUILD)/channel/synth.v,$(SIZE_CASE),$(call size_inputs,channel)) \
	    > $(SIZE_DIR)/case/cell_count.log 2>&1; then \
	  echo "FAIL cell count on an unknown cell: the faulty case passed"; exit 1; \
	fi
	@grep -q '^FAIL channel: no pin directions for cell UNKNOWN_CELL' $(SIZE_DIR)/case/cell_count.log \
	  || { echo "FAIL cell count on an unknown cell: no such failure"; cat $(SIZE_DIR)/case/cell_count.log; exit 1; }
	@echo "PASS cell count on an unknown cell: fails as it must"
