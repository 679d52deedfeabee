#!/bin/bash
# Stands in for make in the test of scripts/signoff_lanes.sh: the step named
# by FAIL_STEP fails, every other passes. Called as 'fake_make.sh
# --no-print-directory signoff-STEP'.
step=${2#signoff-}
echo "step $step"
[ "$step" != "${FAIL_STEP:-}" ]
