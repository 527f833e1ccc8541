#!/bin/bash
# Placement gate: constraints that match, legal macros and connected supplies
#
# Usage: place_gate.sh LEVEL DB SDC [FAULT]
# FAULT plants one problem (sdc, macro or supply) in memory, to show that the gate catches it.

set -u
level=$1
db=$2
sdc=$3
fault=${4:-none}
build=${BUILD:-build}
log=$build/$level/reports/gate_$fault.log
mkdir -p "$build/$level/reports"

for file in "$db" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "placement gate: FAIL, $file is missing"
    exit 1
  fi
done

# run the gate in OpenROAD
LEVEL=$level BUILD=$build THREADS=${THREADS:-4} DB=$db SDC=$sdc FAULT=$fault \
  timeout 900 openroad -no_init -no_splash -exit scripts/place_gate.tcl > "$log" 2>&1
status=$?
grep -E "^\[[0-9:]+\]|GATE" "$log"

# judge the log
failed=0
if [ $status -ne 0 ] || ! grep -q "^PLACEMENT GATE PASS" "$log"; then
  failed=1
fi
if grep -E "^\[WARNING STA-[0-9]+\].*not found" "$log"; then
  echo "placement gate: a constraint matches nothing"
  failed=1
fi
if sed -n '/^check_setup begin/,/^check_setup end/p' "$log" | grep -v "^check_setup" | grep -q .; then
  sed -n '/^check_setup begin/,/^check_setup end/p' "$log"
  echo "placement gate: check_setup reports problems"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "placement gate: FAIL on $level, log in $log"
  exit 1
fi
echo "placement gate: PASS on $level"
