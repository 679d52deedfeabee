ECO_PYTHON ?= python3
FINAL := $(BUILD)/final
FLOW_HOME ?= /opt/orfs/flow
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog
FINAL_LINT = verilator --lint-only -Wall eco/lint.vlt $(FINAL)/lint/clock_gate.v \
  $(KIT_MODELS)/fakeram_256x64.v $(KIT_MODELS)/fakeram7_256x32.v
design_files = $$($(ECO_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# FINAL REVISION MODEL
# The patch goes onto a fresh copy every time, so that a stale copy cannot pass.
final-model:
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
final-rtl:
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
