#!/bin/sh
# the abstract's check must fail on a pin moved by one track and on a supply pad left unobstructed
set -u
lef=${1:-build/egr/views/egr.lef}
routed=${2:-build/egr/6_final.def}
tech=${3:-$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef}
work=$(dirname "$lef")/work/lef_bad
mkdir -p "$work"
status=0

expect_failure() {
  label=$1
  item=$2
  if python3 scripts/check_views_lef.py "$work/$label.lef" "$routed" --tech-lef "$tech" > "$work/$label.txt" 2>&1; then
    echo "FAIL  $label: the check passed"
    status=1
  elif grep -q "^FAIL  $item" "$work/$label.txt"; then
    echo "PASS  $label: $(grep -m1 "^FAIL  $item" "$work/$label.txt")"
  else
    echo "FAIL  $label: the check failed, but not on $item"
    status=1
  fi
}

# rdret_data[0] one M6 track (0.048 um) south
awk '/^  PIN rdret_data\[0\]$/ { inside = 1 }
  inside && /^ *RECT / { $3 = sprintf("%.3f", $3 - 0.048); $5 = sprintf("%.3f", $5 - 0.048); $0 = "        " $0; inside = 0 }
  { print }' "$lef" > "$work/pin_moved.lef"
expect_failure pin_moved "pin rdret_data\[0\]"

# the first pad on M8 without its obstruction
awk '/^    LAYER M8 ;$/ { layer = 1; print; next }
  layer && /^ *RECT / { layer = 0; next }
  { print }' "$lef" > "$work/pad_open.lef"
expect_failure pad_open "supply shapes covered"

exit $status
