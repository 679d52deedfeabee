SHELL := /bin/bash
.DEFAULT_GOAL := place
# One tool at a time keeps the flow within its thread count.
.NOTPARALLEL:

THREADS ?= 6
BUILD := build
export TMPDIR := /tmp
export THREADS BUILD
# Placement and routing repeat exactly only at a fixed thread count, so each
# level builds at its own (bank-backend-7 at 8, the top from top-backend-18 at 10).
$(BUILD)/gemv_bank/%: THREADS = 8
$(BUILD)/gemv_top/%: THREADS = 10
# Pictures are drawn without a display.
export QT_QPA_PLATFORM := offscreen

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys -c
STAMP := python3 scripts/stage_hash.py
RUN := scripts/run_stage.sh

# INPUTS
rtl_gemv_bank := $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv))
rtl_gemv_top := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/bank/*.sv))
# The base top's layout is built from the APB block before the START wait
# and changed to the present RTL by its start wait stage, so sign-off compares
# it with the present RTL's own synthesis (resynth).
layout_rtl_gemv_bank := $(rtl_gemv_bank)
layout_rtl_gemv_top := $(patsubst rtl/top/gemv_top_apb.sv,flow/gemv_top/layout_rtl/gemv_top_apb.sv,$(rtl_gemv_top))

# The committed constraints win, a private copy under build/flow stands in until they exist.
sdc = $(firstword $(wildcard constraints/$(1).func.sdc) $(BUILD)/flow/$(1).func.sdc)

common_inputs = flow/kit.tcl flow/$(1)/settings.tcl
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# The top is placed on the routed bank's abstract and slow timing view.
bank_views := $(BUILD)/gemv_bank/gemv_bank.lef $(BUILD)/gemv_bank/gemv_bank.lib
block_inputs_gemv_bank :=
block_inputs_gemv_top := $(bank_views)
stage_inputs_place := scripts/layout_picture.tcl
stage_inputs_groute := scripts/layout_picture.tcl

# STAGES
# Each stage reads the checkpoint of the one before. Scan chains will be
# stitched in the stitch stage, once global placement has fixed the order.
stages := floorplan pdn tapcell scan gplace stitch place
previous_floorplan := synth.v
previous_pdn := floorplan.odb
previous_tapcell := pdn.odb
previous_scan := tapcell.odb
previous_gplace := scan.odb
previous_stitch := gplace.odb
previous_place := stitch.odb
previous_groute := place.odb

define synth_rules
$(BUILD)/$(1)/synth.sha: FORCE
	@mkdir -p $(BUILD)/$(1)
	@$(STAMP) $$@ flow/synth.tcl flow/abc.script $(call common_inputs,$(1)) $(layout_rtl_$(1))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@RTL_FILES="$(layout_rtl_$(1))" $(RUN) $(1) synth $(YOSYS) flow/synth.tcl
	@grep -A3 "Number of cells\|cells$$$$" $(BUILD)/$(1)/reports/synth_stat.txt | head -n 1
endef

RESYNTH := $(BUILD)/resynth
$(RESYNTH)/gemv_top/synth.sha: FORCE
	@mkdir -p $(RESYNTH)/gemv_top
	@$(STAMP) $@ flow/synth.tcl flow/abc.script $(call common_inputs,gemv_top) $(rtl_gemv_top)

$(RESYNTH)/gemv_top/synth.v: $(RESYNTH)/gemv_top/synth.sha
	@RTL_FILES="$(rtl_gemv_top)" BUILD=$(RESYNTH) $(RUN) gemv_top synth $(YOSYS) flow/synth.tcl

# $(1) level, $(2) stage, $(3) output
define openroad_rules
$(BUILD)/$(1)/$(2).sha: FORCE | $(BUILD)/$(1)/$(previous_$(2)) $(block_inputs_$(1))
	@$(STAMP) $$@ $(BUILD)/$(1)/$(previous_$(2)) $(call stage_script,$(1),$(2)) flow/open.tcl \
	  $(call common_inputs,$(1)) $(call sdc,$(1)) $(block_inputs_$(1)) $(stage_inputs_$(2))

$(3): $(BUILD)/$(1)/$(2).sha | $(BUILD)/$(1)/$(previous_$(2)) $(block_inputs_$(1))
	@SDC_FILE=$(call sdc,$(1)) $(RUN) $(1) $(2) $$(OPENROAD) $(call stage_script,$(1),$(2))
endef

$(foreach level,gemv_bank gemv_top,$(eval $(call synth_rules,$(level))))
$(foreach level,gemv_bank gemv_top,$(foreach stage,$(stages),\
  $(eval $(call openroad_rules,$(level),$(stage),$(BUILD)/$(level)/$(stage).odb))))
$(eval $(call openroad_rules,gemv_top,groute,$(BUILD)/gemv_top/groute.odb))

# TARGETS
bank-synth: $(BUILD)/gemv_bank/synth.v
top-synth: $(BUILD)/gemv_top/synth.v
top-resynth: $(RESYNTH)/gemv_top/synth.v
$(foreach stage,$(stages),$(eval bank-$(stage): $(BUILD)/gemv_bank/$(stage).odb))
$(foreach stage,$(stages),$(eval top-$(stage): $(BUILD)/gemv_top/$(stage).odb))
top-groute: $(BUILD)/gemv_top/groute.odb

synth: bank-synth top-synth
place: bank-place top-place
ci-flow: bank-gplace

clean-flow:
	rm -rf $(BUILD)/gemv_bank $(BUILD)/gemv_top

FORCE:
.PHONY: FORCE synth place ci-flow clean-flow bank-synth top-synth top-resynth top-groute \
  $(addprefix bank-,$(stages)) $(addprefix top-,$(stages))

# CI
include ci.mk
include checks.mk
include flow/backend.mk
include signoff.mk
include eco.mk
