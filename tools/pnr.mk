# SETTINGS
PNR := laypnr
PNR_THREADS := 6
PNR_VIEW_CORNERS := SS_aged TT FF
PICTURE := openroad

PNR_STAGES := \
  1_floorplan:floorplan \
  2_macros:macros \
  3_pins:pins \
  4_pdn:pdn \
  5_scan_swap:scan_swap \
  6_scan_stitch:scan_stitch \
  7_place_global:place_global \
  8_place_detail:place_detail \
  9_cts:cts \
  10_route_global:route_global \
  11_route_detail:route_detail \
  12_eco:eco \
  final:finish

# Scripts and constraints that a stage reads besides load.tcl and the functional
# SDC, and the top's blocks' layouts, which its GDS takes in.
pnr_deps_cts = flow/scripts/clock.tcl $($(1)_SDC_shift)
pnr_deps_route_global = flow/scripts/clock.tcl $($(1)_SDC_shift)
pnr_deps_route_detail := flow/scripts/clock.tcl
pnr_deps_eco := flow/scripts/clock.tcl flow/scripts/extract.tcl
pnr_deps_finish = flow/scripts/clock.tcl flow/scripts/extract.tcl $($(1)_BLOCK_GDS)
lacework_BLOCK_GDS := $(channel_VIEW_GDS)

# From the clock tree on, the stages also read the fast corner (PNR_HOLD_LIBS) for hold.
pnr_env = env DESIGN=$(1) CORNER=$(2) HOLD_CORNER=FF BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(KIT_DIR) \
  NUM_CORES=$(PNR_THREADS) PNR_SDC=$($(1)_SDC_func) PNR_SDC_SHIFT=$($(1)_SDC_shift) \
  PNR_HOOKS=tools/pnr_hooks.tcl \
  PNR_LEFS='$($(1)_LEFS)' PNR_BLOCK_LEFS='$($(1)_BLOCK_LEFS)' \
  PNR_LIBS='$($(1)_LIBS_$(2))' PNR_BLOCK_LIBS='$($(1)_BLOCK_LIBS_$(2))' \
  PNR_HOLD_LIBS='$($(1)_LIBS_FF)' PNR_HOLD_BLOCK_LIBS='$($(1)_BLOCK_LIBS_FF)' \
  PNR_BLOCK_GDS='$($(1)_BLOCK_GDS)'

# A session's log and wall time go to build/LEVEL/logs.
pnr_run = mkdir -p $(BUILD)/$(1)/logs && \
  $(call pnr_env,$(1),$(2)) /usr/bin/time -f '%e' -o $(BUILD)/$(1)/logs/$(3).time \
  $(PNR) -exit flow/scripts/$(4).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

pnr_common = flow/scripts/load.tcl tools/pnr_hooks.tcl flow/floorplan/$(1).tcl $($(1)_SDC_func)

# STAGES
# One laypnr session a stage, each leaving build/LEVEL/STAGE.odb and .def.
# $(1) level, $(2) stage result, $(3) script, $(4) what the stage starts from,
# $(5) other files the stage writes
define pnr_stage
$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(5) &: $(4) flow/scripts/$(3).tcl $(call pnr_common,$(1)) \
    $(call pnr_deps_$(3),$(1))
	@echo "laypnr $(1) $(2)"
	@$$(call pnr_run,$(1),SS_aged,$(2),$(3))
endef

# The final stage also leaves the GDS, the netlist, the extracted wires and the abstract.
define pnr_level
$(eval pnr_previous := $(BUILD)/$(1)/synth.v $($(1)_BLOCK_LEFS) $($(1)_BLOCK_LIBS_SS_aged) \
  $($(1)_BLOCK_LIBS_FF) $($(1)_LIBS_SS_aged))
$(foreach stage,$(PNR_STAGES),\
  $(eval $(call pnr_stage,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(pnr_previous),\
    $(if $(filter final:%,$(stage)),$(foreach file,final.gds final.v final.spef $(1).lef,$(BUILD)/$(1)/$(file)))))\
  $(eval pnr_previous := $(BUILD)/$(1)/$(word 1,$(subst :, ,$(stage))).odb))
$(1)_PLACED_DEF := $(BUILD)/$(1)/8_place_detail.def
$(1)_FINAL_DEF := $(BUILD)/$(1)/final.def
endef
$(foreach level,$(LEVELS),$(eval $(call pnr_level,$(level))))

# PARTITION VIEWS
# The top is built on the routed partition: its abstract comes with the final
# stage, and a Liberty view per corner from a session with that corner alone.
define pnr_view
$(BUILD)/channel/channel_$(1).lib: $(BUILD)/channel/final.odb $(BUILD)/channel/final.spef \
    flow/scripts/abstract.tcl $(call pnr_common,channel) $(channel_LIBS_$(1))
	@echo "laypnr channel abstract_$(1)"
	@$$(call pnr_run,channel,$(1),abstract_$(1),abstract)
endef
$(foreach corner,$(PNR_VIEW_CORNERS),$(eval $(call pnr_view,$(corner))))

$(BUILD)/channel/channel.gds: $(BUILD)/channel/final.gds
	cp $< $@

# PICTURES
# laypnr draws none, so OpenROAD renders the placed and the final DEF, and the
# final clock nets alone. It leaves out cells under a few pixels, so the top
# needs the larger picture.
PICTURE_WIDTH_channel := 1600
PICTURE_WIDTH_lacework := 4000
# $(1) picture, $(2) DEF it is drawn from, $(3) script
define pnr_picture
$(BUILD)/%/$(1).png: $(BUILD)/%/$(2).def flow/scripts/$(3).tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$$($$*_LEFS) $$($$*_BLOCK_LEFS)' \
	    PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH_$$*) \
	  $$(PICTURE) -exit flow/scripts/$(3).tcl > $$(BUILD)/$$*/logs/picture_$(1).log 2>&1 \
	  || { tail -20 $$(BUILD)/$$*/logs/picture_$(1).log; exit 1; }
endef
$(eval $(call pnr_picture,layout,8_place_detail,picture))
$(eval $(call pnr_picture,final,final,picture))
$(eval $(call pnr_picture,clock,final,picture_clock))

# FLOORPLAN CHECK
# $(1) level, $(2) floorplan or placed, $(3) DEF
floorplan_check = env DESIGN=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) \
  CHECK_LEFS='$($(1)_LEFS) $($(1)_BLOCK_LEFS)' $(PNR) -exit flow/check/floorplan.tcl

# The check must also be seen to fail on the committed faulty partition.
FLOORPLAN_CASE := tests/cases/channel_floorplan_faults.def

.PHONY: floorplan-check floorplan-check-case pnr-views pnr-pictures pnr-final
floorplan-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_floorplan.def $($(level)_PLACED_DEF)) floorplan-check-case
	@status=0; \
	$(foreach level,$(LEVELS),\
	  $(call floorplan_check,$(level),floorplan,$(BUILD)/$(level)/1_floorplan.def) \
	    > $(BUILD)/$(level)/logs/check_floorplan.log 2>&1 || status=1; \
	  $(call floorplan_check,$(level),placed,$($(level)_PLACED_DEF)) \
	    > $(BUILD)/$(level)/logs/check_placed.log 2>&1 || status=1; \
	  grep -h '^FAIL\|^PASS' $(BUILD)/$(level)/logs/check_floorplan.log $(BUILD)/$(level)/logs/check_placed.log;) \
	exit $$status

floorplan-check-case: $(FLOORPLAN_CASE)
	@mkdir -p $(BUILD)/channel/logs
	@if $(call floorplan_check,channel,placed,$(FLOORPLAN_CASE)) > $(BUILD)/channel/logs/check_case.log 2>&1; then \
	  echo "floorplan check passed the faulty case $(FLOORPLAN_CASE)"; exit 1; \
	fi
	@grep -q '^FAIL placement check' $(BUILD)/channel/logs/check_case.log \
	  || { tail -20 $(BUILD)/channel/logs/check_case.log; exit 1; }
	@echo "floorplan check fails on $(FLOORPLAN_CASE), as it must"

PNR_VIEWS := $(BUILD)/channel/channel.lef $(BUILD)/channel/channel.gds \
  $(foreach corner,$(PNR_VIEW_CORNERS),$(BUILD)/channel/channel_$(corner).lib)

pnr-views: $(PNR_VIEWS)

pnr-pictures: $(foreach picture,layout final clock,$(LEVELS:%=$(BUILD)/%/$(picture).png))

pnr-final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds) $(PNR_VIEWS)

FLOORPLAN_RESULTS += $(LEVELS:%=$(BUILD)/%/4_pdn.odb)
PLACE_RESULTS += $(LEVELS:%=$(BUILD)/%/8_place_detail.odb)
SIGNOFF_INPUTS += $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds) $(PNR_VIEWS)
