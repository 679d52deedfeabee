# SIGN-OFF
# Both revisions: both levels rebuilt to GDS, the sign-off command at each
# level and the project's own checks. The final revision's bank starts from
# the base bank's floorplan and its top from the base top's signed-off
# database, so after the base bank the steps run in three lanes side by side
# (scripts/signoff_lanes.sh), each step waiting for the steps that it reads:
#   base top build, base top sign-off (after the bank's), base own checks;
#   final bank build, base bank sign-off, final bank sign-off;
#   final top build (after both builds and the final bank's sign-off, since
#   both remake the final RTL copy), its sign-off, final own checks.
# The base top (10 threads) and the final bank (8 threads in its router)
# overlap. Each keeps its own thread count, so every database is the one
# that a serial run gives. A step whose input failed is reported as failed
# without running; every other step runs. Each step's log stays under
# build/signoff-steps, and the run fails unless every step passes.
SIGNOFF_LOGS := $(BUILD)/signoff-steps
base_signoff_checks := flat-timing flat-clock stage-slack outline slvt four-state scan
final_signoff_checks := final-flat-timing final-flat-clock final-stage-slack final-outline final-slvt final-scan
signoff_steps := build-bank build-top build-final-bank run-bank run-final-bank run-top $(base_signoff_checks) \
  build-final-top run-final-top $(final_signoff_checks)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@bash scripts/signoff_lanes.sh $(SIGNOFF_LOGS) "$(MAKE)" "$(signoff_steps)" "$(base_signoff_checks)" \
	  "$(final_signoff_checks)"

# LAYOUTS
# The bank's GDS and views of every corner, then the top on them
signoff-build-bank:
	$(MAKE) --no-print-directory bank

signoff-build-top:
	$(MAKE) --no-print-directory top

# SIGN-OFF COMMAND
# The bank's run goes first, because the top's levels check reads its verdict.
signoff-run-bank:
	signoff run signoff/gemv_bank.toml --out $(BUILD)/signoff/gemv_bank -j $(THREADS)

signoff-run-top:
	signoff run signoff/gemv_top.toml --out $(BUILD)/signoff/gemv_top -j $(THREADS)

# OWN CHECKS
signoff-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing

signoff-flat-clock:
	$(MAKE) --no-print-directory check-flat-clock

signoff-stage-slack:
	$(MAKE) --no-print-directory check-stage-slack

signoff-outline:
	$(MAKE) --no-print-directory check-outline

signoff-slvt:
	python3 scripts/slvt_share.py gemv_bank=$(BUILD)/gemv_bank/final.odb gemv_top=$(BUILD)/gemv_top/final.odb

signoff-four-state:
	$(MAKE) --no-print-directory check-four-state

signoff-scan:
	$(MAKE) --no-print-directory check-scan

# FINAL REVISION
# The final bank and top, their sign-off runs, and the own checks on the
# final folder. The frozen items of the bank are checked in its build
# (reports/frozen_final.txt) and by its sign-off run. The four-state check
# runs on the base RTL alone: Icarus cannot compile the final bank lane's
# unpacked array ports (see the README's open items).
signoff-build-final-bank:
	$(MAKE) --no-print-directory final-bank

signoff-build-final-top:
	$(MAKE) --no-print-directory final-top

signoff-run-final-bank:
	$(MAKE) --no-print-directory final-bank-signoff

signoff-run-final-top:
	$(MAKE) --no-print-directory final-top-signoff

signoff-final-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing BUILD=$(FINAL)

signoff-final-flat-clock:
	$(MAKE) --no-print-directory check-flat-clock BUILD=$(FINAL)

signoff-final-stage-slack:
	$(MAKE) --no-print-directory check-stage-slack BUILD=$(FINAL)

# The final bank's floorplan is its pdn stage's database, read from the
# base bank's; the final top's is the base top's.
signoff-final-outline:
	BUILD=$(FINAL) python3 scripts/check_outline.py --bank-floorplan $(FINAL)/gemv_bank/pdn.odb \
	  --bank-final $(FINAL)/gemv_bank/final.odb --top-floorplan $(BUILD)/gemv_top/floorplan.odb \
	  --top-final $(FINAL)/gemv_top/final.odb

signoff-final-slvt:
	python3 scripts/slvt_share.py gemv_bank=$(FINAL)/gemv_bank/final.odb gemv_top=$(FINAL)/gemv_top/final.odb

signoff-final-scan:
	BUILD=$(FINAL) python3 scripts/scan_shift.py $(FINAL)/gemv_bank/place.odb
	BUILD=$(FINAL) python3 scripts/scan_shift.py $(FINAL)/gemv_top/final.odb $(FINAL)/gemv_bank/final.odb

.PHONY: signoff $(addprefix signoff-,$(signoff_steps))
