# OWN CHECKS
# Each bad-input target passes only when its check fails, so read the printed reason.

check-scan:
	python3 scripts/scan_shift.py $(BUILD)/gemv_bank/place.odb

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
