# BACK END
# Clock tree, timing repair, global and detailed route, the repair on the
# routed database and the final database of both levels.
# The stages read the slow and fast corners, each from the checkpoint of the
# one before, and the top reads the routed bank's views.
# The top repairs once more after its eco stage has routed every net anew
# (reroute), then takes a late bank pin's delay cell off and repairs hold
# (retouch), then swaps cells to SLVT on failing paths and splits slow clock
# leaves (trim), balances the port registers' clocks in two rounds (swap,
# tune), swaps once more on the last wires (wires), repeats long wires and
# repairs hold (repeat), adds supply straps over the bank centres (grid),
# and slows the delay cells in front of the earliest bank clock pin (skew).
# Its start wait stage then changes the netlist of the APB block to the
# present RTL (apb_pready low on a START write while the core reset is seen)
# on the routed database.
# The bank
# buffers its scan outputs on the routed database (ports).
backend_stages_gemv_bank := cts repair route_global droute eco ports final
backend_stages_gemv_top := cts repair route_global droute eco reroute retouch trim swap tune wires repeat grid skew start_wait \
  final
previous_cts := place.odb
previous_repair := cts.odb
previous_route_global := repair.odb
previous_droute := route_global.odb
previous_eco := droute.odb
previous_reroute := eco.odb
previous_final := eco.odb
previous_retouch := reroute.odb
previous_trim := retouch.odb
previous_swap := trim.odb
previous_tune := swap.odb
previous_wires := tune.odb
previous_repeat := wires.odb
previous_grid := repeat.odb
previous_skew := grid.odb
previous_start_wait := skew.odb
previous_final_gemv_top := start_wait.odb
previous_ports := eco.odb
previous_final_gemv_bank := ports.odb
backend_previous = $(or $(previous_$(2)_$(1)),$(previous_$(2)))

backend_inputs = flow/kit.tcl flow/$(1)/settings.tcl flow/$(1)/backend.tcl flow/corners.tcl \
  scripts/clock_report.tcl scripts/layout_picture.tcl $(backend_extra_$(1))
# The top balances its tree again in the eco stage, on extracted wires.
backend_extra_gemv_bank :=
backend_extra_gemv_top := scripts/clock_balance.tcl
# A level's own eco and final scripts source the common ones.
stage_extra_eco := flow/eco.tcl flow/eco_procs.tcl
stage_extra_reroute := flow/eco_procs.tcl
stage_extra_retouch := flow/eco_procs.tcl
stage_extra_trim := flow/eco_procs.tcl flow/vt_swap.tcl
stage_extra_swap := flow/eco_procs.tcl flow/gemv_top/port_clock.tcl
stage_extra_tune := flow/eco_procs.tcl flow/gemv_top/port_clock.tcl
stage_extra_wires := flow/eco_procs.tcl flow/vt_swap.tcl flow/gemv_top/port_clock.tcl
stage_extra_repeat := flow/eco_procs.tcl flow/gemv_top/port_clock.tcl
stage_extra_grid := flow/eco_procs.tcl
stage_extra_skew := flow/eco_procs.tcl
stage_extra_start_wait := flow/eco_procs.tcl flow/gemv_top/start_wait_eco.tcl eco/twin_pins.tcl eco/route_markers.tcl
stage_extra_ports := flow/eco_procs.tcl
stage_extra_final := flow/final.tcl
routed_bank_libs := $(BUILD)/gemv_bank/gemv_bank_slow.lib $(BUILD)/gemv_bank/gemv_bank_typical.lib \
  $(BUILD)/gemv_bank/gemv_bank_fast.lib
routed_bank_views := $(BUILD)/gemv_bank/gemv_bank.lef $(routed_bank_libs)
backend_blocks_gemv_bank :=
backend_blocks_gemv_top := $(routed_bank_views)

# $(1) level, $(2) stage
define backend_rules
$(BUILD)/$(1)/$(2).sha: FORCE | $(BUILD)/$(1)/$(call backend_previous,$(1),$(2)) $(backend_blocks_$(1))
	@$(STAMP) $$@ $(BUILD)/$(1)/$(call backend_previous,$(1),$(2)) $(call stage_script,$(1),$(2)) $(call backend_inputs,$(1)) \
	  $(stage_extra_$(2)) $(call sdc,$(1)) $(backend_blocks_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha | $(BUILD)/$(1)/$(call backend_previous,$(1),$(2)) $(backend_blocks_$(1))
	@SDC_FILE=$(call sdc,$(1)) $(RUN) $(1) $(2) $$(OPENROAD) $(call stage_script,$(1),$(2))
endef

$(foreach level,gemv_bank gemv_top,$(foreach stage,$(backend_stages_$(level)),\
  $(eval $(call backend_rules,$(level),$(stage)))))

# The congestion map of the global route is drawn in a session of its own.
$(BUILD)/%/route_global_congestion.png: $(BUILD)/%/route_global.odb scripts/congestion_picture.tcl scripts/heatmap_png.py
	@LEVEL=$* OUT_DIR=$(BUILD)/$* STAGE=route_global SDC_FILE=$(call sdc,$*) \
	  openroad -gui -no_init -no_splash -threads $(THREADS) scripts/congestion_picture.tcl \
	  > $(BUILD)/$*/logs/route_global_congestion.log 2>&1 || \
	  { tail -n 5 $(BUILD)/$*/logs/route_global_congestion.log; exit 1; }
	@tail -n 1 $(BUILD)/$*/logs/route_global_congestion.log

# GDS
# KLayout streams the final DEF with the cells' layouts, and the top with the
# bank's own GDS.
# The stream writes the date into the GDS, so it runs only when its inputs'
# content changes: a bank GDS streamed again is one that its sign-off run has
# not judged.
$(BUILD)/gemv_bank/gds.sha: FORCE | $(BUILD)/gemv_bank/final.odb
	@$(STAMP) $@ $(BUILD)/gemv_bank/final.odb scripts/stream_gds.sh

$(BUILD)/gemv_bank/final.gds: $(BUILD)/gemv_bank/gds.sha | $(BUILD)/gemv_bank/final.odb
	@$(RUN) gemv_bank gds scripts/stream_gds.sh gemv_bank gemv_bank

$(BUILD)/gemv_top/gds.sha: FORCE | $(BUILD)/gemv_top/final.odb $(BUILD)/gemv_bank/final.gds
	@$(STAMP) $@ $(BUILD)/gemv_top/final.odb $(BUILD)/gemv_bank/final.gds scripts/stream_gds.sh

$(BUILD)/gemv_top/final.gds: $(BUILD)/gemv_top/gds.sha | $(BUILD)/gemv_top/final.odb $(BUILD)/gemv_bank/final.gds
	@$(RUN) gemv_top gds scripts/stream_gds.sh gemv_top gemv_top gemv_bank

# BANK VIEWS
# A session for each corner. The slow one also writes the abstract LEF, and
# its Liberty is the single view that the top's placement stages read.
view_corners := slow typical fast

$(BUILD)/gemv_bank/views.sha: FORCE | $(BUILD)/gemv_bank/final.odb
	@$(STAMP) $@ $(BUILD)/gemv_bank/final.odb flow/views.tcl $(call backend_inputs,gemv_bank) \
	  $(call sdc,gemv_bank)

$(routed_bank_libs) $(bank_views) &: $(BUILD)/gemv_bank/views.sha | $(BUILD)/gemv_bank/final.odb
	@for corner in $(view_corners); do \
	  CORNERS=$$corner SDC_FILE=$(call sdc,gemv_bank) $(RUN) gemv_bank views_$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	@cp $(BUILD)/gemv_bank/gemv_bank_slow.lib $(BUILD)/gemv_bank/gemv_bank.lib

# HAND-OFF VIEWS
# Each level's GDS, netlists, SPEF and SDC, and the bank's abstract and
# timing views, for chip integration. ASAP7 has one set of extraction rules,
# so every corner's SPEF is the same extraction.
handoff_dir := $(BUILD)/handoff/base
handoff: bank top
	rm -rf $(handoff_dir)
	@for level in gemv_bank gemv_top; do \
	  mkdir -p $(handoff_dir)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(handoff_dir)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(handoff_dir)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final_power.v $(handoff_dir)/$$level/$$level.power.v; \
	  cp $(BUILD)/$$level/final.def $(handoff_dir)/$$level/$$level.def; \
	  for corner in $(view_corners); do cp $(BUILD)/$$level/final.spef $(handoff_dir)/$$level/$$level.$$corner.spef; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(handoff_dir)/$$level/; \
	done
	cp $(BUILD)/gemv_bank/gemv_bank.lef $(routed_bank_libs) $(handoff_dir)/gemv_bank/
	@ls $(handoff_dir)/*

# TARGETS
$(foreach stage,$(backend_stages_gemv_bank),$(eval bank-$(stage): $(BUILD)/gemv_bank/$(stage).odb))
$(foreach stage,$(backend_stages_gemv_top),$(eval top-$(stage): $(BUILD)/gemv_top/$(stage).odb))
bank-route_global: $(BUILD)/gemv_bank/route_global_congestion.png
top-route_global: $(BUILD)/gemv_top/route_global_congestion.png
bank-gds: $(BUILD)/gemv_bank/final.gds
top-gds: $(BUILD)/gemv_top/final.gds
bank-views: $(routed_bank_libs)
bank: bank-gds bank-views
top: top-gds top-resynth

.PHONY: handoff bank top bank-gds top-gds bank-views $(addprefix bank-,$(backend_stages_gemv_bank)) \
  $(addprefix top-,$(backend_stages_gemv_top))
