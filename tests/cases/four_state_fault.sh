#!/bin/bash
# Deliberate test bug: the egress valid registers lose their reset in a copy of the RTL,
# and the four-state check must then fail.

set -u
out=${1:-build/four_state_fault}
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# drop the reset of egress_valid
sed -i "s/egress_valid <= '0;/egress_valid <= egress_valid;/" "$out/rtl/fss_merge.sv"
if ! grep -q "egress_valid <= egress_valid;" "$out/rtl/fss_merge.sv"; then
  echo "four-state fault: FAIL, the fault could not be planted"
  exit 1
fi

# expect the check to fail
if scripts/four_state.sh "$out/rtl" "$out/run"; then
  echo "four-state fault: FAIL, the check passed on the faulty copy"
  exit 1
fi
echo "four-state fault: PASS, the check failed on the faulty copy as it must"
