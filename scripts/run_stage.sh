#!/bin/bash
set -o pipefail
level=$1
stage=$2
shift 2
out=${BUILD:-build}/$level
mkdir -p "$out/logs" "$out/reports"
log=$out/logs/$stage.log
echo "[$level] $stage"
start=$(date +%s)
if ! LEVEL=$level OUT_DIR=$out "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "[$level] $stage failed, see $log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
touch "$out/times.txt"
sed -i "/^$stage /d" "$out/times.txt"
echo "$stage $seconds" >> "$out/times.txt"
echo "[$level] $stage done in $seconds s"
