#!/bin/sh
# the scan shift check must fail on a netlist copy with one chain link cut
set -u
netlist=${1:-build/egr/2_place.v}
chains=${2:-build/dft/scan/chains.txt}
cells=${3:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
work=${4:-build/dft/scan_bad}
mkdir -p "$work"

# scan input of the 400th flop of chain 7 tied low
CUT=$(awk '$1 == 7 && $2 == 400 { print $3 }' "$chains")
if [ -z "$CUT" ]; then
  echo "FAIL  cut_chain: no flop 400 on chain 7 in $chains"
  exit 1
fi
export CUT
awk '
  index($0, " " ENVIRON["CUT"] " ") { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)"); cut = 1 }
  inside && /;/ { inside = 0 }
  { print }
  END { if (!cut) exit 1 }
' "$netlist" > "$work/cut.v" || { echo "FAIL  cut_chain: $CUT not found in $netlist"; exit 1; }

python3 scripts/scan_shift.py "$work/cut.v" --cells "$cells" --work "$work" > "$work/cut.txt" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  chain 7: .* reaches no scan input" "$work/cut.txt" \
    && grep -q "^FAIL  chain 7: scan_out\[7\] " "$work/cut.txt"; then
  echo "PASS  cut_chain: $(grep -m1 '^FAIL' "$work/cut.txt")"
  exit 0
fi
echo "FAIL  cut_chain: the check gave status $status without the expected faults"
exit 1
