#!/bin/sh
# the revision match must pass a DEF against itself and fail on each bad copy, on the item that the copy breaks
set -u
routed=${1:-build/egr/6_final.def}
work=${2:-build/revision_match_bad}
mkdir -p "$work"
status=0

if [ ! -s "$routed" ]; then
  echo "FAIL  revision match cases: no DEF at $routed"
  exit 1
fi

# expect_result label status pattern def
expect_result() {
  label=$1
  wanted=$2
  pattern=$3
  python3 scripts/revision_match.py "$routed" "$4" > "$work/$label.txt" 2>&1
  found=$?
  if [ $found -ne "$wanted" ]; then
    echo "FAIL  $label: status $found, expected $wanted"
    status=1
  elif grep -q "$pattern" "$work/$label.txt"; then
    echo "PASS  $label: $(grep -m1 "$pattern" "$work/$label.txt")"
  else
    echo "FAIL  $label: status $found, but no line matches $pattern"
    status=1
  fi
}

expect_result same 0 "^PASS  revision match" "$routed"

# the first signal pin on M4 to M7 moved along its edge by one track of its layer
moved=$(awk '
  $1 == "UNITS" { units = $4 }
  $1 == "PINS" { inside = 1 }
  inside && $1 == "-" { name = $2; signal = / USE SIGNAL/; layer = "" }
  inside && signal && $2 == "LAYER" && $3 ~ /^M[4-7]$/ { layer = $3 }
  inside && layer != "" && ($2 == "FIXED" || $2 == "PLACED") { print name, layer, units; exit }
' "$routed")
set -- $moved
if [ $# -ne 3 ]; then
  echo "FAIL  moved_pin: no signal pin on M4 to M7 in $routed"
  status=1
else
  awk -v name="$1" -v layer="$2" -v units="$3" '
    BEGIN {
      pitch["M4"] = 0.048; pitch["M5"] = 0.048; pitch["M6"] = 0.064; pitch["M7"] = 0.064
      step = int(pitch[layer] * units + 0.5)
    }
    $1 == "-" { current = $2 }
    current == name && ($2 == "FIXED" || $2 == "PLACED") {
      if (layer == "M4" || layer == "M6") $5 += step; else $4 += step
      current = ""
    }
    { print }
  ' "$routed" > "$work/moved.def"
  expect_result moved_pin 1 "^FAIL  pin $(echo "$1" | sed 's/[][]/\\&/g') position" "$work/moved.def"
fi

# the first signal pin renamed
renamed=$(awk '$1 == "PINS" { inside = 1 } inside && $1 == "-" && /USE SIGNAL/ { print $2; exit }' "$routed")
awk -v name="$renamed" '!done && $1 == "-" && $2 == name { sub(/- [^ ]+ /, "- " name "_renamed "); done = 1 } { print }' \
  "$routed" > "$work/renamed.def"
expect_result renamed_pin 1 "^FAIL  pin $(echo "$renamed" | sed 's/[][]/\\&/g'): only in $routed" "$work/renamed.def"

# the die one site (0.054 um) wider
awk '
  $1 == "UNITS" { units = $4 }
  $1 == "DIEAREA" && NF == 10 { $7 += int(0.054 * units + 0.5) }
  { print }
' "$routed" > "$work/wider.def"
expect_result wider_die 1 "^FAIL  die" "$work/wider.def"

# the placements of the first two signal pins with the same layer and shape exchanged
pair=$(awk '
  $1 == "PINS" { inside = 1 }
  $1 == "END" && $2 == "PINS" { exit }
  inside && $1 == "-" { signal = / USE SIGNAL/; shape = "" }
  inside && signal && $2 == "LAYER" { shape = $0 }
  inside && signal && shape != "" && ($2 == "FIXED" || $2 == "PLACED") {
    if (shape in seen) { print seen[shape], NR; exit }
    seen[shape] = NR
  }
' "$routed")
set -- $pair
if [ $# -ne 2 ]; then
  echo "FAIL  swapped_pins: no two signal pins with one shape in $routed"
  status=1
else
  awk -v first="$1" -v second="$2" '
    NR == FNR { if (FNR == first) one = $0; if (FNR == second) other = $0; next }
    FNR == first { print other; next }
    FNR == second { print one; next }
    { print }
  ' "$routed" "$routed" > "$work/swapped.def"
  expect_result swapped_pins 1 "^FAIL  order " "$work/swapped.def"
fi

# inputs that cannot be read must never pass
awk '$1 == "PINS" && NF == 3 { $2 += 1 } { print }' "$routed" > "$work/count.def"
expect_result pin_count 2 "^FAIL  unreadable input: .*PINS declares" "$work/count.def"
awk '{ print } !done && $1 == "-" && /USE SIGNAL/ { print "      + SUPPLYSENSITIVITY VDD"; done = 1 }' \
  "$routed" > "$work/statement.def"
expect_result unexpected_statement 2 "^FAIL  unreadable input: .*unexpected statement + SUPPLYSENSITIVITY" \
  "$work/statement.def"
awk '$1 != "DIEAREA" { print }' "$routed" > "$work/no_die.def"
expect_result no_die 2 "^FAIL  unreadable input: .*DIEAREA" "$work/no_die.def"

exit $status
