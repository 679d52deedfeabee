CI_THREADS ?= 2
CI_PYTHON ?= python3
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_LOGS := $(BUILD)/ci
CI_OPENROAD := openroad -no_init -no_splash -exit -threads $(CI_THREADS)
ci_steps := top-bench bank-bench bank-flow bank-early top-early model final-model final-bench floorplan \
  floorplan-fault four-state slvt signoff-lanes

# Every step runs, even after a failure, and its log stays under build/ci.
ci:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); tail -n 25 $(CI_LOGS)/$$step.log; \
	  fi; \
	  echo "$$result $$step $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF ON THE SOURCES
ci-top-bench:
	signoff run signoff/gemv_top.toml --only $(CI_CHECKS)

ci-bank-bench:
	signoff run signoff/gemv_bank.toml --only $(CI_CHECKS)

# FLOW AND EARLY SIGN-OFF
ci-bank-flow:
	$(MAKE) --no-print-directory ci-flow THREADS=$(CI_THREADS)

ci-bank-early:
	signoff run signoff/gemv_bank.toml --early $(BUILD)/gemv_bank/gplace.odb

ci-top-early:
	$(MAKE) --no-print-directory top-synth THREADS=$(CI_THREADS)
	signoff run signoff/gemv_top.toml --early $(BUILD)/gemv_top/synth.v

# MODEL
ci-model:
	$(CI_PYTHON) -m pytest -q model

ci-final-model:
	$(MAKE) --no-print-directory final-model ECO_PYTHON=$(CI_PYTHON)

ci-final-bench:
	$(MAKE) --no-print-directory final-bench ECO_PYTHON=$(CI_PYTHON) THREADS=$(CI_THREADS)

# FLOORPLAN AND SCAN
ci-floorplan:
	LEVEL=gemv_bank ODB=$(BUILD)/gemv_bank/gplace.odb $(CI_OPENROAD) scripts/check_floorplan.tcl

# The planted faults in tests/cases/floorplan_bad must fail their own items.
ci-floorplan-fault:
	mkdir -p $(CI_LOGS)
	! LEVEL=gemv_bank ODB=$(BUILD)/gemv_bank/gplace.odb \
	  SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  SDC_FILES=tests/cases/floorplan_bad/gemv_bank.func.sdc \
	  $(CI_OPENROAD) scripts/check_floorplan.tcl > $(CI_LOGS)/floorplan_bad.txt 2>&1
	grep "^FAIL  layers" $(CI_LOGS)/floorplan_bad.txt
	grep "^FAIL  sdc_func" $(CI_LOGS)/floorplan_bad.txt

# OWN CHECKS
# Each must also fail on its committed bad input.
ci-four-state:
	scripts/four_state.sh
	! scripts/four_state.sh tests/cases/four_state_bad

ci-slvt:
	python3 scripts/slvt_share.py gemv_bank=$(BUILD)/gemv_bank/gplace.odb
	! python3 scripts/slvt_share.py tests/cases/slvt_bad/slvt_bad.v

# The lanes of make signoff, driven by a stand-in for make: all steps pass,
# then a failed bank sign-off must fail the run and the top's sign-off that
# reads it, and no other step.
lanes_test = SIGNOFF_POLL=1 bash scripts/signoff_lanes.sh $(CI_LOGS)/lanes_$(1) tests/cases/signoff_lanes/fake_make.sh \
  "$(signoff_steps)" "$(base_signoff_checks)" "$(final_signoff_checks)"
ci-signoff-lanes:
	rm -rf $(CI_LOGS)/lanes_pass $(CI_LOGS)/lanes_fail
	mkdir -p $(CI_LOGS)/lanes_pass $(CI_LOGS)/lanes_fail
	$(call lanes_test,pass)
	! FAIL_STEP=run-bank $(call lanes_test,fail) > $(CI_LOGS)/lanes_fail.txt
	grep -x "FAIL run-bank" $(CI_LOGS)/lanes_fail.txt
	grep -x "FAIL run-top" $(CI_LOGS)/lanes_fail.txt
	grep -x "$$(( $(words $(signoff_steps)) - 2 )) passed, 2 failed" $(CI_LOGS)/lanes_fail.txt

.PHONY: ci $(addprefix ci-,$(ci_steps))
