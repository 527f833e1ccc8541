#!/bin/bash
# Four-state reset simulation of fss_top in Icarus
#
# Usage: four_state.sh RTL_DIR OUT_DIR
# Fails unless every control output is known from 12 cycles into reset on.

set -u
rtl=${1:-rtl}
out=${2:-build/four_state}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# copy the kit's SRAM models without their specify blocks, which Icarus can't parse,
# and make a write replace the word, since the kit's model ORs it into the old one
for ram in fakeram7_256x34 fakeram_256x128; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$ram.v" > "$out/$ram.v" || exit 1
done

# elaborate the RTL with Yosys into plain Verilog, which Icarus reads whole
echo "four-state: elaborating $rtl"
if ! yosys -q -l "$out/elaborate.log" -p "read_verilog -lib $here/tests/four_state/blackboxes.v; \
    read_slang $rtl/fss_pkg.sv $(ls "$rtl"/*.sv | grep -v '/fss_pkg.sv$' | tr '\n' ' ') --top fss_top; \
    hierarchy -top fss_top; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr $out/fss_top_rtl.v" > /dev/null 2>&1; then
  tail -20 "$out/elaborate.log"
  echo "four-state: FAIL, elaboration failed"
  exit 1
fi

# compile with the SRAM and clock-gate models
echo "four-state: compiling"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s fss_four_state_tb "$out/fss_top_rtl.v" \
    "$out/fakeram7_256x34.v" "$out/fakeram_256x128.v" \
    "$here/tb/models/fakeram7_128x64.sv" "$here/tb/models/fakeram7_64x256.sv" \
    "$here/tb/models/icg_cells.v" \
    "$here/tests/four_state/fss_four_state_tb.sv" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "four-state: FAIL, compilation failed"
  exit 1
fi

# run and require the pass line
echo "four-state: simulating"
timeout 600 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v "^warning: ce_in" "$out/sim.log" | grep -E "four-state|FOUR-STATE" | head -20
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$out/sim.log" || grep -q "FOUR-STATE FAIL" "$out/sim.log"; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
