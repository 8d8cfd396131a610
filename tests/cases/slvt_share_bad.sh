#!/bin/sh
# the SLVT share check must fail on a netlist copy with every LVT cell turned SLVT
set -u
netlist=${1:-build/egr/2_place.v}
work=${2:-build/dft/slvt_bad}
mkdir -p "$work"
if ! grep -q "_ASAP7_75t_L " "$netlist"; then
  echo "FAIL  slvt_heavy: no LVT cells in $netlist"
  exit 1
fi
sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' "$netlist" > "$work/slvt_heavy.v"

python3 scripts/slvt_share.py "$work/slvt_heavy.v" > "$work/slvt_heavy.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  SLVT share" "$work/slvt_heavy.txt"; then
  echo "PASS  slvt_heavy: $(grep -m1 '^FAIL' "$work/slvt_heavy.txt")"
  exit 0
fi
echo "FAIL  slvt_heavy: the check gave status $status without failing on the share"
exit 1
