#!/bin/sh
# the constraints check must fail on a copy of the functional constraints at SS whose read-return budget
# counts from the clock's edge at the pin without the registers' arrival; the earlier runs with the helper
# stand as the reference
set -u
views=${1:-build/egr/views}
sdc=${2:-constraints/egr_func.sdc}
signoff=${3:-build/signoff/egr}
layout=${4:-build/egr/6_final.def}
work=$views/work/sdc_bad
mkdir -p "$work"

sed 's/^\(set_input_delay -clock clk -max \)[0-9.]* \(\[get_ports rdret_\*\]\)$/\1425 \2/' "$views/egr_func_SS.sdc" > "$work/no_arrival.sdc"
if cmp -s "$views/egr_func_SS.sdc" "$work/no_arrival.sdc"; then
  echo "FAIL  no_arrival: the case could not be made from $views/egr_func_SS.sdc"
  exit 1
fi

python3 scripts/check_views_sdc.py --views "$views" --netlist "$views/egr.v" --modes "func=$sdc" --corners SS \
  --signoff "$signoff" --layout "$layout" --sdc "func_SS=$work/no_arrival.sdc" --work "$work" --own-from "$views/work/sdc" \
  > "$work/no_arrival.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  func SS ports from rdret max" "$work/no_arrival.txt"; then
  echo "PASS  no_arrival: $(grep -m1 "^FAIL  func SS ports from rdret max" "$work/no_arrival.txt")"
  exit 0
fi
echo "FAIL  no_arrival: the check ended with $status and no failure on the read return's setup, see $work/no_arrival.txt"
exit 1
