#!/bin/sh
# the floorplan check must fail on each bad case, and on the item that the case breaks
set -u
placed=${1:-build/egr/2_place.def}
netlist=$(dirname "$placed")/synth.v
work=$(dirname "$placed")/check_floorplan_bad
mkdir -p "$work"
status=0

expect_failure() {
  label=$1
  item=$2
  shift 2
  if python3 scripts/check_floorplan.py --netlist "$netlist" "$@" > "$work/$label.txt" 2>&1; then
    echo "FAIL  $label: the check passed"
    status=1
  elif grep -q "^FAIL  $item" "$work/$label.txt"; then
    echo "PASS  $label: $(grep -m1 "^FAIL  $item" "$work/$label.txt")"
  else
    echo "FAIL  $label: the check failed, but not on $item"
    status=1
  fi
}

# signal routing allowed onto a power layer
expect_failure wrong_layer "routing layers" "$placed" tests/cases/settings_wrong_layer.tcl

# the first reorder macro turned R180
sed -E '0,/^( *- u_reorder[^ ]* fakeregfile_128x64 \+ [A-Z]+ \( -?[0-9]+ -?[0-9]+ \) )F?N ;/s//\1S ;/' \
  "$placed" > "$work/rotated.def"
expect_failure rotated_macro "macro u_reorder.* orientation" "$work/rotated.def" flow/settings.tcl

# the credit registers renamed as pause timers, which then lie outside the pause region
if grep -q "^ *- u_credit\." "$placed"; then
  sed 's/u_credit\./u_pause./g' "$placed" > "$work/pause_outside.def"
  sed 's/u_credit\./u_pause./g' "$netlist" > "$work/pause_outside.v"
  expect_failure pause_outside "pause region" "$work/pause_outside.def" flow/settings.tcl --netlist "$work/pause_outside.v"
else
  echo "FAIL  pause_outside: no u_credit cells in $placed"
  status=1
fi

exit $status
