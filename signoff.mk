# SIGN-OFF
# Both levels rebuilt to GDS, the sign-off command at each level and the
# project's own checks. Every step runs, even after a failure, and its log
# stays under build/signoff-steps.
SIGNOFF_LOGS := $(BUILD)/signoff-steps
signoff_steps := build-bank build-top run-bank run-top flat-timing flat-clock stage-slack outline slvt four-state scan

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@passed=0; failed=0; \
	for step in $(signoff_steps); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); tail -n 25 $(SIGNOFF_LOGS)/$$step.log; \
	  fi; \
	  echo "$$result $$step $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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

.PHONY: signoff $(addprefix signoff-,$(signoff_steps))
