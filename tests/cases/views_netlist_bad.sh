#!/bin/sh
# the netlist check must fail on a copy of the view with one buffer one size up
set -u
views=${1:-build/egr/views}
build=${2:-build/egr}
signoff=${3:-build/signoff/egr}
work=$views/work/netlist_bad
mkdir -p "$work"

sed '0,/^ *BUFx2_ASAP7_75t_R /s//    BUFx4_ASAP7_75t_R /' "$views/egr.v" > "$work/upsized.v"
if cmp -s "$views/egr.v" "$work/upsized.v"; then
  echo "FAIL  upsized: the case could not be made from $views/egr.v"
  exit 1
fi

python3 scripts/check_views_netlist.py --views "$views" --build "$build" --signoff "$signoff" --netlist "$work/upsized.v" \
  > "$work/upsized.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  sign-off's netlist" "$work/upsized.txt"; then
  echo "PASS  upsized: $(grep -m1 "^FAIL  sign-off's netlist" "$work/upsized.txt")"
  exit 0
fi
echo "FAIL  upsized: the check ended with $status and no failure on sign-off's netlist, see $work/upsized.txt"
exit 1
