#!/bin/sh
# the timing model check must fail on the fast model delivered as the slow one, and on one setup arc
# made 2 ps optimistic
set -u
views=${1:-build/egr/views}
work=$views/work/liberty_bad
mkdir -p "$work"
status=0

expect_failure() {
  label=$1
  item=$2
  shift 2
  if python3 scripts/check_views_liberty.py --views "$views" --netlist "$views/egr.v" --sdc "$views/work/egr_func_model.sdc" \
    --measured "$views/work" --corners SS "$@" > "$work/$label.txt" 2>&1; then
    echo "FAIL  $label: the check passed"
    status=1
  elif grep -q "^FAIL  $item" "$work/$label.txt"; then
    echo "PASS  $label: $(grep -m1 "^FAIL  $item" "$work/$label.txt")"
  else
    echo "FAIL  $label: the check failed, but not on $item"
    status=1
  fi
}

expect_failure fast_as_slow "SS setup" --lib "SS=$views/egr_FF.lib"

awk '/pin\("rdret_data\[0\]"\)/ { port = 1 }
  port && /timing_type : setup_rising/ { setup = 1 }
  setup && /rise_constraint/ { rise = 1 }
  rise && /values\("/ { match($0, /values\("-?[0-9.]+/); value = substr($0, RSTART + 8, RLENGTH - 8);
    $0 = substr($0, 1, RSTART + 7) sprintf("%.2f", value - 2) substr($0, RSTART + RLENGTH); port = setup = rise = 0 }
  { print }' "$views/egr_SS.lib" > "$work/setup_optimistic.lib"
expect_failure setup_optimistic "SS setup rdret_data\[0\] rise" --lib "SS=$work/setup_optimistic.lib"

exit $status
