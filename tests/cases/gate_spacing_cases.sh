#!/usr/bin/env bash
# Gate-end check on two small placements: the open one holds six failing places, the closed one none.
set -u
cd "$(dirname "$0")/../.."

python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
gds_options=()
for file in ${GDS_CELL_FILES:?}; do
  gds_options+=(--gds "$file")
done
passed=0
failed=0

# expect CODE MESSAGE DEF
expect() {
  local code=$1 message=$2 def=$3
  local output
  output=$("$python" scripts/check_gate_spacing.py --def "$def" "${gds_options[@]}" 2>&1)
  local actual=$?
  if [ "$actual" -eq "$code" ] && grep -qF -- "$message" <<< "$output"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $def (exit $actual, wanted $code with '$message')"
    tail -20 <<< "$output" | sed 's/^/    /'
  fi
}

# Open row edges
# A one-site filler between INVx1 cells of either flavour below a flipped row and above an upright one, a
# one-site filler between OAI22x1 cells under an upright row, and an AO332x1 whose first site falls short
# of both its neighbours at both edges.
expect 1 "GATE.S.1 at (2.349, 0.270) um, below the row edge: gate 5.0 nm long between gates of 5.5 nm" tests/cases/gate_spacing_open.def
expect 1 "GATE.S.1 at (4.509, 0.270) um, below the row edge" tests/cases/gate_spacing_open.def
expect 1 "GATE.S.1 at (6.669, 0.810) um, above the row edge" tests/cases/gate_spacing_open.def
expect 1 "GATE.S.1 at (8.883, 0.810) um, above the row edge: gate 3.5 nm long between gates of 5.0 nm" tests/cases/gate_spacing_open.def
expect 1 "GATE.S.1 at (11.097, 0.540) um, below the row edge" tests/cases/gate_spacing_open.def
expect 1 "6 places" tests/cases/gate_spacing_open.def

# Closed and wide enough
# Two sites between the inverters, inverters abutted, the edge closed by a filled row, and a shorter gate
# beside the filler.
expect 0 "0 places" tests/cases/gate_spacing_closed.def

# Table of the places for the layout flow
table=$(mktemp)
"$python" scripts/check_gate_spacing.py --def tests/cases/gate_spacing_open.def "${gds_options[@]}" --places "$table" > /dev/null
if [ "$(wc -l < "$table")" -eq 7 ] && grep -qF "$(printf '2.349\t0.270\tbelow\t5.0\t5.5\tc0\tc1\tc2')" "$table"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAILED: table of places (wanted a header and 6 places, one of them c0 c1 c2)"
  sed 's/^/    /' "$table"
fi
rm -f "$table"

# No input
expect 2 "ERROR" tests/cases/no_such_layout.def

echo "gate spacing cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
