ECO_PYTHON ?= python3
FINAL := $(BUILD)/final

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
final-bench: final-cases
	@test -d $(FINAL)/rtl || { echo "final-bench: $(FINAL)/rtl does not exist, make final-rtl first"; exit 1; }
	$(ECO_PYTHON) eco/final_design.py $(FINAL)
	signoff run eco/final_bench.toml --only design,bench --out $(FINAL)/signoff -j $(THREADS)

.PHONY: final-model final-cases final-bench
