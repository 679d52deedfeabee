# OWN CHECKS
# Each bad-input target passes only when its check fails, so read the printed reason.

check-scan:
	python3 scripts/scan_shift.py $(BUILD)/gemv_bank/place.odb
	python3 scripts/scan_shift.py $(BUILD)/gemv_top/final.odb $(BUILD)/gemv_bank/final.odb

check-scan-bad: check-scan
	python3 tests/cases/scan_shift_bad/break_link.py $(BUILD)/checks/scan/gemv_bank/netlist0.v $(BUILD)/checks/scan_bad/cut.v
	! python3 scripts/scan_shift.py $(BUILD)/checks/scan_bad/cut.v

check-four-state:
	scripts/four_state.sh

check-four-state-bad:
	! scripts/four_state.sh tests/cases/four_state_bad
	! scripts/four_state.sh tests/cases/four_state_short_bad

check-slvt:
	python3 scripts/slvt_share.py gemv_bank=$(BUILD)/gemv_bank/place.odb

check-slvt-bad:
	! python3 scripts/slvt_share.py tests/cases/slvt_bad/slvt_bad.v

.PHONY: check-scan check-scan-bad check-four-state check-four-state-bad check-slvt check-slvt-bad

# FLAT TIMING AND CLOCK
# Both levels' routed netlists and parasitics, linked flat in OpenSTA. A
# session holds one mode and corner, and at most two sessions run at a time.
FLAT_STA := sta -no_splash -exit -threads 1
flat_views := func.slow func.typical func.fast shift.slow shift.typical shift.fast
flat_timing_dir := $(BUILD)/checks/flat_timing

check-flat-timing:
	@rm -rf $(flat_timing_dir) && mkdir -p $(flat_timing_dir)
	@printf '%s\n' $(flat_views) | xargs -P 2 -I VIEW sh -c \
	  'MODE=$${0%.*} CORNER=$${0#*.} $(FLAT_STA) scripts/flat_timing.tcl > $(flat_timing_dir)/$$0.log 2>&1' VIEW || true
	@for view in $(flat_views); do \
	  grep -h -e '^PASS ' -e '^FAIL ' -e ': FAIL' $(flat_timing_dir)/$$view.log \
	    || echo "flat_timing $$view: FAIL, no result in $(flat_timing_dir)/$$view.log"; \
	done | tee $(flat_timing_dir)/summary.txt
	@test $$(grep -c '^PASS ' $(flat_timing_dir)/summary.txt) -eq $(words $(flat_views))

# The unmeetable SDC must fail on setup, and a bank netlist without the bank
# module (the top's own) must fail to link.
check-flat-timing-bad:
	@mkdir -p $(BUILD)/checks/flat_timing_bad
	! MODE=func CORNER=slow SDC_FILE=tests/cases/flat_timing_bad/gemv_top.func.sdc OUT_DIR=$(BUILD)/checks/flat_timing_bad \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(BUILD)/checks/flat_timing_bad/sdc.log 2>&1
	grep -E '^FAIL func +slow +setup WNS -' $(BUILD)/checks/flat_timing_bad/sdc.log
	! MODE=func CORNER=slow BANK_NETLIST=$(BUILD)/gemv_top/final.v OUT_DIR=$(BUILD)/checks/flat_timing_bad \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(BUILD)/checks/flat_timing_bad/netlist.log 2>&1
	grep 'module gemv_bank not found' $(BUILD)/checks/flat_timing_bad/netlist.log

check-flat-clock:
	@mkdir -p $(BUILD)/checks/flat_clock
	@set -o pipefail; $(FLAT_STA) scripts/flat_clock.tcl 2>&1 | tee $(BUILD)/checks/flat_clock/flat_clock.log

check-flat-clock-bad:
	@mkdir -p $(BUILD)/checks/flat_clock_bad
	! SDC_FILE=tests/cases/flat_clock_bad/gemv_top.func.sdc OUT_DIR=$(BUILD)/checks/flat_clock_bad \
	  $(FLAT_STA) scripts/flat_clock.tcl > $(BUILD)/checks/flat_clock_bad/flat_clock.log 2>&1
	grep '^FAIL u_bank2 tree ' $(BUILD)/checks/flat_clock_bad/flat_clock.log

# OUTLINE
check-outline:
	python3 scripts/check_outline.py

check-outline-bad:
	@mkdir -p $(BUILD)/checks
	! python3 scripts/check_outline.py --reference tests/cases/outline_bad/frozen_pins.txt > $(BUILD)/checks/outline_bad.txt 2>&1
	grep '^FAIL  gemv_bank pins .*fill_valid' $(BUILD)/checks/outline_bad.txt

.PHONY: check-flat-timing check-flat-timing-bad check-flat-clock check-flat-clock-bad check-outline check-outline-bad

# STAGE SLACK
# Worst setup slack at SS of every register group on each routed level. The
# bad input is the bank's SDC at a 500 ps clock.
check-stage-slack:
	LEVEL=gemv_bank ODB=$(BUILD)/gemv_bank/final.odb SPEF=$(BUILD)/gemv_bank/final.spef \
	  SDC_FILE=constraints/gemv_bank.func.sdc $(OPENROAD) scripts/stage_slack.tcl
	LEVEL=gemv_top ODB=$(BUILD)/gemv_top/final.odb SPEF=$(BUILD)/gemv_top/final.spef \
	  SDC_FILE=constraints/gemv_top.func.sdc $(OPENROAD) scripts/stage_slack.tcl

check-stage-slack-bad:
	! LEVEL=gemv_bank ODB=$(BUILD)/gemv_bank/final.odb SPEF=$(BUILD)/gemv_bank/final.spef \
	  SDC_FILE=tests/cases/stage_slack_bad/gemv_bank.func.sdc $(OPENROAD) scripts/stage_slack.tcl

.PHONY: check-stage-slack check-stage-slack-bad
