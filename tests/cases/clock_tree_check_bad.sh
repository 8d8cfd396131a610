#!/bin/sh
# the clock tree check must fail, on skew, when one macro clock pin is taken off the tree
set -u
netlist=${1:-build/egr/6_final.v}
parasitics=${2:-$(dirname "$netlist")/6_final.spef}
work=$(dirname "$netlist")/clock_tree_check_bad
mkdir -p "$work"

# the first reorder macro's read clock fed straight from the clk port
sed -E '/^ *fakeregfile_128x64 \\u_reorder\.u_slice0\.u_macro /,/\);/ s/\.rclk\([^)]*\)/.rclk(clk)/' \
  "$netlist" > "$work/macro_off_tree.v"
if cmp -s "$netlist" "$work/macro_off_tree.v"; then
  echo "FAIL  macro_off_tree: the case could not be made from $netlist"
  exit 1
fi

python3 scripts/clock_tree_check.py "$work/macro_off_tree.v" "$parasitics" > "$work/macro_off_tree.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  [A-Z]* skew" "$work/macro_off_tree.txt"; then
  echo "PASS  macro_off_tree: $(grep -m1 "^FAIL  [A-Z]* skew" "$work/macro_off_tree.txt")"
  exit 0
fi
echo "FAIL  macro_off_tree: the check ended with $status and no skew failure, see $work/macro_off_tree.txt"
exit 1
