#!/bin/sh
# the reset check must fail on a copy of the RTL whose release queue valid flags have no reset
set -u
cells=${1:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
work=${2:-build/dft/reset_bad}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" < tests/cases/reset_check_queue_valid.patch; then
  echo "FAIL  queue_valid_reset: the patch does not apply"
  exit 1
fi

python3 scripts/reset_check.py --cells "$cells" --work "$work" --rtl "$work/rtl" > "$work/queue_valid.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  rel_valid is unknown" "$work/queue_valid.txt"; then
  echo "PASS  queue_valid_reset: $(grep -m1 '^FAIL' "$work/queue_valid.txt")"
  exit 0
fi
echo "FAIL  queue_valid_reset: the check gave status $status without an unknown rel_valid"
exit 1
