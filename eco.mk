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

.PHONY: final-model
