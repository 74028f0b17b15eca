SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD := build
LEVELS := channel lacework
PYTHON ?= python3

# KIT
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
WIRE_RC := $(KIT_DIR)/setRC.tcl

# LIBRARIES
# Cell groups with the release date in their file names, LVT first.
VTS := LVT RVT SLVT
CELL_GROUPS := AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
kit_lib = $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(KIT_LIB_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib$(if $(filter SEQ:%,$(group)),,.gz)))

AGED_DIR := $(BUILD)/lib/SS_aged
AGING_SCALE := 1.08
SRAMS := fakeram_256x128 fakeregfile_64x64 fakeram7_2048x39

CELL_LIBS_SS := $(call kit_lib,SS)
CELL_LIBS_SS_aged := $(foreach lib,$(CELL_LIBS_SS),$(AGED_DIR)/$(subst _SS_,_SS_aged_,$(patsubst %.gz,%,$(notdir $(lib)))))
CELL_LIBS_TT := $(call kit_lib,TT)
CELL_LIBS_FF := $(call kit_lib,FF)

sram_lib_SS_aged = $(AGED_DIR)/$(1)_SS_aged.lib
sram_lib_TT = $(KIT_LIB_DIR)/$(1).lib
sram_lib_FF = $(KIT_LIB_DIR)/$(1).lib
sram_lef = $(KIT_LEF_DIR)/$(1).lef

# CELL LISTS
# Flops without a scan twin (DFFHQx4, the falling-edge and latch cells) are barred, so that
# layout can swap every flop for an SDFH. The asynchronous-reset flop stays for the reset
# synchronizers, which are not scanned.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L

include flow/channel.mk flow/lacework.mk
include $(sort $(wildcard mk/*.mk))
include tools/tools.mk
-include tools/pnr.mk

.PHONY: all lib synth floorplan place ci ci-flow ci-early signoff release own-checks clean
all: synth

# AGED LIBRARIES
lib: $(CELL_LIBS_SS_aged) $(foreach sram,$(SRAMS),$(call sram_lib_SS_aged,$(sram)))

define aged_rule
$(2): $(1) flow/aging/age_liberty.py
	$(PYTHON) flow/aging/age_liberty.py --scale $(AGING_SCALE) --corner SS_aged --output-dir $(AGED_DIR) $(1)
endef
$(foreach lib,$(CELL_LIBS_SS),$(eval $(call aged_rule,$(lib),$(AGED_DIR)/$(subst _SS_,_SS_aged_,$(patsubst %.gz,%,$(notdir $(lib)))))))
$(foreach sram,$(SRAMS),$(eval $(call aged_rule,$(KIT_LIB_DIR)/$(sram).lib,$(call sram_lib_SS_aged,$(sram)))))

# STAGES
synth: $(LEVELS:%=$(BUILD)/%/synth.v)

# The layout stages come with their own include, which appends its results to these lists.
floorplan: $(FLOORPLAN_RESULTS)
	@test -n "$(FLOORPLAN_RESULTS)" || { echo "floorplan: no floorplan stage is defined"; exit 1; }

place: $(PLACE_RESULTS)
	@test -n "$(PLACE_RESULTS)" || { echo "place: no placement stage is defined"; exit 1; }

# SIGN-OFF
# A whole run of the partition takes most of the machine's memory, so it runs on four cores,
# and the top's on eight. Both add their rows to runs/signoff.csv. A release run holds
# both levels to the release bars, where nothing may be open, and writes no record.
# The project's own checks follow, each with its faulty case; a failure of
# either part fails the target once both have run.
OWN_CHECKS := floorplan-check scan-check reset-check vt-check equivalence bump-sources-check \
  flat-timing trunk-check idle-power

signoff: $(SIGNOFF_INPUTS)
	@test -n "$(SIGNOFF_INPUTS)" || { echo "signoff: the layout stages are not defined"; exit 1; }
	status=0; \
	signoff run -j 4 --record signoff/channel.toml || status=1; \
	signoff run -j 8 --record signoff/lacework.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

release: $(SIGNOFF_INPUTS)
	status=0; \
	signoff run -j 4 --release signoff/channel.toml --out $(BUILD)/signoff/release_channel || status=1; \
	signoff run -j 8 --release signoff/lacework.toml --out $(BUILD)/signoff/release_lacework || status=1; \
	exit $$status

own-checks:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

# CONTINUOUS INTEGRATION
# The early run takes a level's placed DEF once the layout stages give one, else its netlist.
early_input = $(or $($(1)_PLACED_DEF),$(BUILD)/$(1)/synth.v)

ci:
	$(MAKE) model-check
	$(MAKE) -j 6 lib
	$(MAKE) -j 3 ci-bench-channel ci-bench-lacework ci-flow
	$(MAKE) ci-early
	$(MAKE) -j 2 ci-route-channel ci-route-lacework
	$(MAKE) floorplan-check
	$(MAKE) bump-sources-check
	$(MAKE) equivalence
	$(MAKE) ci-mutants-channel
	$(MAKE) ci-mutants-lacework
	$(MAKE) review-bench
	$(MAKE) survivor-proofs
	$(MAKE) -j 4 handoff

# Sign-off finds its corners' libraries before it runs the bench.
ci-bench-%: lib
	signoff run -j 4 signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/ci_$*

# Mutants run last and alone, about 20 minutes a level. A run slowed by other
# jobs past its time limit counts as a hang, and so as caught, which would
# make the figures depend on the machine's load.
ci-mutants-%: lib
	signoff run -j 4 signoff/$*.toml --only mutants --out $(BUILD)/signoff/ci_$*.mutants

# The flow runs at full size through detailed routing at both levels.
ci-flow: synth $(foreach level,$(LEVELS),$($(level)_FINAL_DEF)) $(foreach level,$(LEVELS),$(call early_input,$(level))) $(PNR_VIEWS)

ci-early: ci-flow
	signoff run -j 6 signoff/channel.toml --early $(call early_input,channel) --out $(BUILD)/signoff/ci_channel.early
	signoff run -j 6 signoff/lacework.toml --early $(call early_input,lacework) --out $(BUILD)/signoff/ci_lacework.early

# The routed databases: illegal macros, unconnected supplies, unrouted nets,
# router DRC markers and negative slack fail here unless signoff/pending
# lists them.
ci-route-%: ci-flow
	signoff run -j 4 signoff/$*.toml --only placement,macros,grid,routing,slack --out $(BUILD)/signoff/ci_$*.route

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%) $(BUILD)/lib $(BUILD)/signoff
