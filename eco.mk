# The final model's tests need pytest. Unless ECO_PYTHON names an interpreter
# that has it (CI passes its own), make builds an environment under build/.
ECO_VENV := $(BUILD)/venv
ECO_PYTHON ?= $(ECO_VENV)/bin/python
$(ECO_VENV)/bin/python:
	/usr/bin/python3 -m venv $(ECO_VENV)
	$(ECO_VENV)/bin/pip install --quiet pytest
FINAL := $(BUILD)/final
FLOW_HOME ?= /opt/orfs/flow
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog
FINAL_LINT = verilator --lint-only -Wall eco/lint.vlt $(FINAL)/lint/clock_gate.v \
  $(KIT_MODELS)/fakeram_256x64.v $(KIT_MODELS)/fakeram7_256x32.v
design_files = $$($(ECO_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# FINAL REVISION MODEL
# The patch goes onto a fresh copy every time, so that a stale copy cannot pass.
final-model: | $(ECO_PYTHON)
	rm -rf $(FINAL)/model
	mkdir -p $(FINAL)
	cp -r model $(FINAL)/model
	rm -rf $(FINAL)/model/__pycache__ $(FINAL)/model/.pytest_cache
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL) < eco/model.patch \
	  || { echo "eco/model.patch does not apply to model/"; exit 1; }
	$(ECO_PYTHON) -m pytest -q -p no:cacheprovider $(FINAL)/model

# FINAL REVISION RTL
# The design descriptions list the patched tree, so the lint reads exactly the
# files that the final revision's flow and bench will read. The kit's clock
# gate model defines its latch primitive twice, so only the first copy is taken.
final-rtl: | $(ECO_PYTHON)
	rm -rf $(FINAL)/rtl $(FINAL)/lint
	mkdir -p $(FINAL)/lint
	cp -r rtl $(FINAL)/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL) < eco/rtl.patch \
	  || { echo "eco/rtl.patch does not apply to rtl/"; exit 1; }
	$(ECO_PYTHON) scripts/final_design.py design.json $(FINAL)/rtl $(FINAL)/design.json
	$(ECO_PYTHON) scripts/final_design.py designs/gemv_bank.json $(FINAL)/rtl $(FINAL)/gemv_bank.json
	awk '/^primitive altos_latch /{keep=1} keep{print} /^endprimitive/{if (keep) exit}' \
	  $(KIT_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(FINAL)/lint/clock_gate.v
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' \
	  $(KIT_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $(FINAL)/lint/clock_gate.v
	$(FINAL_LINT) --top-module gemv_bank $(call design_files,$(FINAL)/gemv_bank.json)
	$(FINAL_LINT) --top-module gemv_top $(call design_files,$(FINAL)/design.json)

# FINAL REVISION CASES
# eco/tb.patch goes onto the patched model's case generator and a fresh copy
# of the bench, and the cases are written beside them.
final-cases: final-model
	rm -rf $(FINAL)/tb $(FINAL)/tests/cases
	cp -r tb $(FINAL)/tb
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL) < eco/tb.patch \
	  || { echo "eco/tb.patch does not apply to tb/ and the final model"; exit 1; }
	mkdir -p $(FINAL)/tests/cases
	$(ECO_PYTHON) $(FINAL)/model/gen_cases.py
	test -s $(FINAL)/tests/cases/workload/result.hex

# FINAL REVISION BENCH
# The bench runs under the sign-off command, on the RTL that final-rtl leaves
# in build/final/rtl. Without that copy the target fails rather than pass on
# nothing.
final-bench: final-cases final-rtl
	@test -d $(FINAL)/rtl || { echo "final-bench: $(FINAL)/rtl does not exist, make final-rtl first"; exit 1; }
	$(ECO_PYTHON) eco/final_design.py $(FINAL)
	signoff run eco/final_bench.toml --only design,bench --out $(FINAL)/signoff -j $(THREADS)

.PHONY: final-model final-rtl final-cases final-bench

# FINAL REVISION BANK
# The final bank is built in its own folder from the base bank's frozen
# floorplan and grid, with the base stage scripts pointed at that folder.
# Its back end reads the settings of flow/gemv_bank_final, which add the SLVT
# flavour to the base bank's. The run script names the build folder after
# its level, so that level reaches OpenROAD alone.
FINAL_BANK := $(FINAL)/gemv_bank
BASE_BANK := $(BUILD)/gemv_bank
FINAL_OPENROAD = env LEVEL=gemv_bank_final $(OPENROAD)
final_settings := flow/kit.tcl flow/gemv_bank/settings.tcl flow/gemv_bank_final/settings.tcl
$(FINAL_BANK)/%: THREADS = 4
# The router's run time follows the thread count; the stages before it keep
# the count that they were closed at, so that they repeat exactly.
$(foreach stage,route_global droute eco ports final,$(eval $(FINAL_BANK)/$(stage).odb: THREADS = 8))
# The file list exists only once final-rtl has run, so it is read in the recipes.
final_rtl_files = $(call design_files,$(FINAL)/gemv_bank.json)

$(FINAL_BANK)/synth.sha: FORCE | final-rtl
	@mkdir -p $(FINAL_BANK)
	@$(STAMP) $@ flow/synth.tcl flow/abc.script $(call common_inputs,gemv_bank) $(final_rtl_files)

$(FINAL_BANK)/synth.v: $(FINAL_BANK)/synth.sha
	@RTL_FILES="$(final_rtl_files)" BUILD=$(FINAL) $(RUN) gemv_bank synth $(YOSYS) flow/synth.tcl
	@grep -A3 "Number of cells\|cells$$" $(FINAL_BANK)/reports/synth_stat.txt | head -n 1

# The base bank's grid checkpoint is written as DEF with its macros and
# supply wires alone, and the pdn stage reads it onto the final netlist. The
# checkpoint is no prerequisite, so that make never rebuilds the frozen base
# on the way, and the stamp fails when it is missing.
$(FINAL_BANK)/base_floorplan.sha: FORCE
	@mkdir -p $(FINAL_BANK)
	@$(STAMP) $@ $(BASE_BANK)/pdn.odb eco/gemv_bank/base_floorplan.tcl

$(FINAL_BANK)/base_floorplan.def: $(FINAL_BANK)/base_floorplan.sha
	@BASE_DB=$(BASE_BANK)/pdn.odb BUILD=$(FINAL) $(RUN) gemv_bank base_floorplan $(OPENROAD) eco/gemv_bank/base_floorplan.tcl

# STAGES
# The stages run the base bank's own scripts on the final folder, except pdn,
# which reads the frozen floorplan, cts, which runs the base tree and then
# takes out its latency pads and sets the gates' taps again, repair and
# route_global, which also trim the hold cells on input ports (route_global
# also buffers the scan_out ports, which the base bank does in its ports
# stage), and eco, which keeps the wires of cells swapped for their threshold
# twins.
final_bank_stages := pdn tapcell scan gplace stitch place cts repair route_global droute eco ports final
final_previous_pdn := synth.v
final_previous_tapcell := pdn.odb
final_previous_scan := tapcell.odb
final_previous_gplace := scan.odb
final_previous_stitch := gplace.odb
final_previous_place := stitch.odb
final_previous_cts := place.odb
final_previous_repair := cts.odb
final_previous_route_global := repair.odb
final_previous_droute := route_global.odb
final_previous_eco := droute.odb
final_previous_ports := eco.odb
final_previous_final := ports.odb
final_script = $(firstword $(wildcard eco/gemv_bank/$(1).tcl) $(call stage_script,gemv_bank,$(1)))
final_inputs_pdn := $(FINAL_BANK)/base_floorplan.def $(FINAL_BANK)/base_floorplan.core flow/open.tcl
final_place_inputs := flow/open.tcl
final_backend_inputs := $(call backend_inputs,gemv_bank) $(final_settings) flow/gemv_bank_final/backend.tcl
$(foreach stage,tapcell scan gplace stitch place,$(eval final_inputs_$(stage) := $(final_place_inputs) $(stage_inputs_$(stage))))
$(foreach stage,cts repair route_global droute eco ports final,$(eval final_inputs_$(stage) := $(final_backend_inputs) $(stage_extra_$(stage))))
final_inputs_cts += flow/cts.tcl
final_inputs_repair += eco/gemv_bank/port_hold.tcl
final_inputs_route_global += eco/gemv_bank/port_hold.tcl
final_inputs_route_global += eco/gemv_bank/scan_out_buffers.tcl
final_inputs_eco += eco/twin_pins.tcl

# $(1) stage
define final_bank_rules
$(FINAL_BANK)/$(1).sha: FORCE | $(FINAL_BANK)/$(final_previous_$(1))
	@$(STAMP) $$@ $(FINAL_BANK)/$(final_previous_$(1)) $(call final_script,$(1)) $(final_settings) \
	  $(call sdc,gemv_bank) $(final_inputs_$(1))

$(FINAL_BANK)/$(1).odb: $(FINAL_BANK)/$(1).sha | $(FINAL_BANK)/$(final_previous_$(1))
	@SDC_FILE=$(call sdc,gemv_bank) BUILD=$(FINAL) $(RUN) gemv_bank $(1) $$(FINAL_OPENROAD) $(call final_script,$(1))
endef
$(foreach stage,$(final_bank_stages),$(eval $(call final_bank_rules,$(stage))))
$(FINAL_BANK)/pdn.sha: | $(FINAL_BANK)/base_floorplan.def

# The floorplan that the pdn stage leaves and the final database must both
# keep the base bank's outline, pins, macros, rows, tracks and grid.
$(FINAL_BANK)/reports/frozen_%.txt: $(FINAL_BANK)/%.odb eco/check_frozen.py scripts/check_outline.py \
  flow/gemv_bank/frozen_pins.txt
	@BUILD=$(BUILD) $(ECO_PYTHON) eco/check_frozen.py $* > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $@
$(FINAL_BANK)/tapcell.sha: $(FINAL_BANK)/reports/frozen_pdn.txt

# GDS AND VIEWS
$(FINAL_BANK)/final.gds: $(FINAL_BANK)/final.odb scripts/stream_gds.sh
	@BUILD=$(FINAL) $(RUN) gemv_bank gds scripts/stream_gds.sh gemv_bank gemv_bank

final_bank_libs := $(foreach corner,$(view_corners),$(FINAL_BANK)/gemv_bank_$(corner).lib)
$(FINAL_BANK)/views.sha: FORCE | $(FINAL_BANK)/final.odb
	@$(STAMP) $@ $(FINAL_BANK)/final.odb flow/views.tcl $(final_backend_inputs) $(call sdc,gemv_bank)

$(final_bank_libs) $(FINAL_BANK)/gemv_bank.lef &: $(FINAL_BANK)/views.sha | $(FINAL_BANK)/final.odb
	@for corner in $(view_corners); do \
	  CORNERS=$$corner SDC_FILE=$(call sdc,gemv_bank) BUILD=$(FINAL) $(RUN) gemv_bank views_$$corner $(FINAL_OPENROAD) flow/views.tcl || exit 1; \
	done

# TARGETS
final-bank-synth: $(FINAL_BANK)/synth.v
$(foreach stage,$(final_bank_stages),$(eval final-bank-$(stage): $(FINAL_BANK)/$(stage).odb))
final-bank-gds: $(FINAL_BANK)/final.gds
final-bank-views: $(final_bank_libs)
final-bank: final-bank-gds final-bank-views $(FINAL_BANK)/reports/frozen_final.txt

# SIGN-OFF OF THE FINAL BANK
# The base bank's routed database is the start of the frozen check. It is
# read from the base build unless BASE_ROUTED names another folder.
BASE_ROUTED ?= $(BUILD)/gemv_bank
final-bank-signoff: final-bank final-cases
	$(ECO_PYTHON) eco/final_design.py $(FINAL)
	signoff run signoff/gemv_bank_final.toml -D base_bank=$(BASE_ROUTED) --out $(BUILD)/signoff/gemv_bank_final -j 4

.PHONY: final-bank-signoff final-bank final-bank-synth final-bank-gds final-bank-views $(addprefix final-bank-,$(final_bank_stages))

# FINAL REVISION TOP
# The top's RTL is the same in both revisions (plan, Final revision), so the
# final top starts from the base top's signed-off database and is repaired
# on the final bank's views in one ECO stage, then filled and written as the
# base top is (eco/gemv_top). The base top's database is no prerequisite, so
# that make never rebuilds the frozen base on the way; the stamp fails when it
# is missing. BASE_TOP may name another base build's top folder.
FINAL_TOP := $(FINAL)/gemv_top
BASE_TOP ?= $(BUILD)/gemv_top
final_top_stages := eco_route eco retime_route retime touch_route touch final
$(FINAL_TOP)/%: THREADS = 10
final_bank_views := $(FINAL_BANK)/gemv_bank.lef $(final_bank_libs)
final_top_backend_inputs := $(call backend_inputs,gemv_top) flow/gemv_top/settings.tcl flow/eco_procs.tcl \
  flow/final.tcl $(call sdc,gemv_top)

$(FINAL_TOP)/eco_route.sha: FORCE | $(final_bank_views)
	@mkdir -p $(FINAL_TOP)
	@$(STAMP) $@ $(BASE_TOP)/final.odb $(BASE_TOP)/final.spef eco/gemv_top/eco.tcl eco/twin_pins.tcl \
	  eco/marker_cells.tcl eco/clock_balance_extracted.tcl $(final_bank_views) \
	  $(final_top_backend_inputs)

$(FINAL_TOP)/eco_route.odb: $(FINAL_TOP)/eco_route.sha | $(final_bank_views)
	@BASE_TOP=$(BASE_TOP) SDC_FILE=$(call sdc,gemv_top) BUILD=$(FINAL) $(RUN) gemv_top eco_route $(OPENROAD) eco/gemv_top/eco.tcl

# A second round balances and repairs again on the eco stage's extraction.
$(FINAL_TOP)/retime_route.sha: FORCE | $(FINAL_TOP)/eco.odb
	@$(STAMP) $@ $(FINAL_TOP)/eco.odb eco/gemv_top/retime.tcl eco/twin_pins.tcl \
	  eco/marker_cells.tcl eco/clock_balance_extracted.tcl \
	  $(final_top_backend_inputs)

$(FINAL_TOP)/retime_route.odb: $(FINAL_TOP)/retime_route.sha | $(FINAL_TOP)/eco.odb
	@SDC_FILE=$(call sdc,gemv_top) BUILD=$(FINAL) $(RUN) gemv_top retime_route $(OPENROAD) eco/gemv_top/retime.tcl

# The last fixes on the routed database: the bank master's implant
# obstructions and the last hold endpoints.
$(FINAL_TOP)/touch_route.sha: FORCE | $(FINAL_TOP)/retime.odb
	@$(STAMP) $@ $(FINAL_TOP)/retime.odb eco/gemv_top/touch.tcl eco/twin_pins.tcl \
	  eco/marker_cells.tcl $(final_bank_views) $(final_top_backend_inputs)

$(FINAL_TOP)/touch_route.odb: $(FINAL_TOP)/touch_route.sha | $(FINAL_TOP)/retime.odb
	@SDC_FILE=$(call sdc,gemv_top) BUILD=$(FINAL) $(RUN) gemv_top touch_route $(OPENROAD) eco/gemv_top/touch.tcl

# Each of the three stages ends its route in a new OpenROAD process, which
# writes the stage's database, extraction and reports (eco/marker_cells.tcl,
# route_end).
define final_top_route_end
$(FINAL_TOP)/$(1).sha: FORCE | $(FINAL_TOP)/$(1)_route.odb
	@$(STAMP) $$@ $(FINAL_TOP)/$(1)_route.odb eco/gemv_top/route_end.tcl eco/twin_pins.tcl \
	  eco/marker_cells.tcl $(final_bank_views) $(final_top_backend_inputs)

$(FINAL_TOP)/$(1).odb: $(FINAL_TOP)/$(1).sha | $(FINAL_TOP)/$(1)_route.odb
	@ROUTE_STAGE=$(1) SDC_FILE=$(call sdc,gemv_top) BUILD=$(FINAL) $(RUN) gemv_top $(1) $(OPENROAD) eco/gemv_top/route_end.tcl
endef
$(foreach stage,eco retime touch,$(eval $(call final_top_route_end,$(stage))))

$(FINAL_TOP)/final.sha: FORCE | $(FINAL_TOP)/touch.odb
	@$(STAMP) $@ $(FINAL_TOP)/touch.odb eco/gemv_top/final.tcl $(final_top_backend_inputs)

$(FINAL_TOP)/final.odb: $(FINAL_TOP)/final.sha | $(FINAL_TOP)/touch.odb
	@SDC_FILE=$(call sdc,gemv_top) BUILD=$(FINAL) $(RUN) gemv_top final $(OPENROAD) eco/gemv_top/final.tcl

$(FINAL_TOP)/gds.sha: FORCE | $(FINAL_TOP)/final.odb $(FINAL_BANK)/final.gds
	@$(STAMP) $@ $(FINAL_TOP)/final.odb $(FINAL_BANK)/final.gds scripts/stream_gds.sh

$(FINAL_TOP)/final.gds: $(FINAL_TOP)/gds.sha | $(FINAL_TOP)/final.odb $(FINAL_BANK)/final.gds
	@BUILD=$(FINAL) $(RUN) gemv_top gds scripts/stream_gds.sh gemv_top gemv_top gemv_bank

final-top-eco-route: $(FINAL_TOP)/eco_route.odb
final-top-eco: $(FINAL_TOP)/eco.odb
final-top-retime: $(FINAL_TOP)/retime.odb
final-top-touch: $(FINAL_TOP)/touch.odb
final-top-final: $(FINAL_TOP)/final.odb
final-top: $(FINAL_TOP)/final.gds

# SIGN-OFF OF THE FINAL TOP
# It reads the final bank's verdict from the final bank's run, and its frozen
# check starts from the base top's signed-off database.
final-top-signoff: final-top final-cases
	$(ECO_PYTHON) eco/final_design.py $(FINAL)
	signoff run signoff/gemv_top_final.toml -D base_top=$(BASE_TOP) --out $(BUILD)/signoff/gemv_top_final -j 4

.PHONY: final-top final-top-eco-route final-top-eco final-top-retime final-top-touch final-top-final final-top-signoff

# HAND-OFF VIEWS OF THE FINAL REVISION
# As the base revision's (make handoff), from the final revision's databases:
# GDS, netlists, DEF, SPEF for each corner and the SDC of each mode at both
# levels, and the bank's abstract and timing view of each corner.
final_handoff_dir := $(BUILD)/handoff/final
handoff-final: final-bank final-top
	rm -rf $(final_handoff_dir)
	@for level in gemv_bank gemv_top; do \
	  mkdir -p $(final_handoff_dir)/$$level; \
	  cp $(FINAL)/$$level/final.gds $(final_handoff_dir)/$$level/$$level.gds; \
	  cp $(FINAL)/$$level/final.v $(final_handoff_dir)/$$level/$$level.v; \
	  cp $(FINAL)/$$level/final_power.v $(final_handoff_dir)/$$level/$$level.power.v; \
	  cp $(FINAL)/$$level/final.def $(final_handoff_dir)/$$level/$$level.def; \
	  for corner in $(view_corners); do cp $(FINAL)/$$level/final.spef $(final_handoff_dir)/$$level/$$level.$$corner.spef; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(final_handoff_dir)/$$level/; \
	done
	cp $(FINAL_BANK)/gemv_bank.lef $(final_bank_libs) $(final_handoff_dir)/gemv_bank/
	@ls $(final_handoff_dir)/*

.PHONY: handoff-final
