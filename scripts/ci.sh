#!/bin/bash
# Checks run on every landing

set -u
build=${BUILD:-build}
threads=${THREADS:-4}
out=$build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

# Run one named step in the background, with its log in the CI folder
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}

# Wait for every step started so far and count the results
collect() {
  wait
  for status_file in "$out"/*.status; do
    local name
    name=$(basename "$status_file" .status)
    if [ "$(cat "$status_file")" = "0" ]; then
      echo "ci: PASS $name"
      passed=$((passed + 1))
    else
      echo "ci: FAIL $name, last lines of $out/$name.log:"
      tail -15 "$out/$name.log" | sed 's/^/    /'
      failed=$((failed + 1))
      failures="$failures $name"
    fi
    mv "$status_file" "$status_file.done"
  done
}

# Bank placement, then the checks that need it
bank_flow() {
  make --no-print-directory place-bank THREADS=$threads BUILD=$build || return 1
  scripts/place_gate.sh fss_bank $build/fss_bank/4_place.odb flow/fss_bank/func.sdc || return 1
  make --no-print-directory check-floorplan-bank BUILD=$build || return 1
  signoff run signoff/fss_bank.toml --early $build/fss_bank/4_place.odb --out $build/signoff_ci/fss_bank.early
}

# Top synthesis and its early run on the netlist
top_flow() {
  make --no-print-directory synth-top THREADS=$threads BUILD=$build || return 1
  signoff run signoff/fss_top.toml --early $build/fss_top/synth.v --out $build/signoff_ci/fss_top.early
}

# Each planted fault must make its check fail
own_faults() {
  make --no-print-directory four-state-fault BUILD=$build || return 1
  make --no-print-directory check-floorplan-fails BUILD=$build || return 1
  make --no-print-directory flat-timing-fails flat-annotation-fails THREADS=2 BUILD=$build || return 1
}

# Gate faults on the bank's placed database
gate_faults() {
  local fault
  for fault in sdc macro supply; do
    if scripts/place_gate.sh fss_bank $build/fss_bank/4_place.odb flow/fss_bank/func.sdc $fault; then
      echo "placement gate passed with the $fault fault planted"
      return 1
    fi
    echo "placement gate failed with the $fault fault planted, as it must"
  done
}

# Function checks of both levels and the synthesis and placement flow side by side
start bank_function signoff run signoff/fss_bank.toml --only lock,design,bench,coverage,mutants --out $build/signoff_ci/fss_bank.function
start top_function signoff run signoff/fss_top.toml --only lock,design,bench,coverage,mutants --out $build/signoff_ci/fss_top.function
start bank_flow bank_flow
start top_flow top_flow
start four_state make --no-print-directory four-state BUILD=$build
collect

# Checks that plant faults, once the flow has built what they copy
start own_faults own_faults
start gate_faults gate_faults
collect

echo "ci: finished"
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi
