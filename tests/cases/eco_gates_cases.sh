#!/usr/bin/env bash
# Deliberate test input: runs the ECO's gate comparison on netlists that it must refuse.
# ==============================================================================
# eco_gates_cases.sh : the ECO gate comparison seen failing on bad inputs
# ==============================================================================
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
RELEASED="$ROOT/build/flow/bcs_panel/1_2_yosys.v"
PATCHED="$ROOT/build/flow/bcs_panel_eco/1_2_yosys.v"
LIBERTY="$ROOT/build/kit/asap7/lib/NLDM"
WORK="$ROOT/build/flow/test_eco_gates"
status=0
rm -rf "$WORK"
mkdir -p "$WORK"
for file in "$RELEASED" "$PATCHED"; do
  [ -f "$file" ] || { echo "FAIL no netlist $file: run both syntheses first"; exit 1; }
done

# name, patched netlist, message that names the refusal
expect_failure() {
  local name="$1" patched="$2" pattern="$3" log="$WORK/$1.log"
  python3 "$ROOT/flow/scripts/eco_gates.py" --released "$RELEASED" --patched "$patched" --liberty "$LIBERTY" \
    --tcl "$WORK/$1.tcl" --report "$WORK/$1.txt" > "$log" 2>&1
  local result=$?
  if [ $result -eq 0 ]; then
    echo "FAIL $name: the comparison passed"
    status=1
  elif ! grep -q -E "$pattern" "$log"; then
    echo "FAIL $name: the comparison failed for another reason"
    tail -3 "$log"
    status=1
  else
    echo "PASS $name"
    grep -E "$pattern" "$log" | head -1 | sed 's/^/  /'
  fi
}

# The released netlist against itself
expect_failure no_change "$RELEASED" "^FAIL eco-gates: the two netlists do not differ in function"

# A patched netlist whose lane 2 register rounded_i[3] takes the data of rounded_i[4]
python3 - "$PATCHED" "$WORK/register_changed.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module \\bcs_lane$bcs_panel.g_lane[2].u_lane ")
end = text.index("endmodule", start)
lane = text[start:end]
data = {bit: re.search(r"rounded_i\[%d\]\$_DFF_P_\s*\(.*?\.D\(([^()]*)\)" % bit, lane, re.S).group(1) for bit in (3, 4)}
swapped = re.sub(r"(rounded_i\[3\]\$_DFF_P_\s*\(.*?\.D\()([^()]*)(\))",
                 lambda match: match.group(1) + data[4] + match.group(3), lane, count=1, flags=re.S)
if swapped == lane:
    sys.exit("register rounded_i[3] of lane 2 not found")
open(sys.argv[2], "w").write(text[:start] + swapped + text[end:])
PYTHON
expect_failure register_changed "$WORK/register_changed.v" "^FAIL eco-gates: .*rounded_i\[3\].*a register input changed"

exit $status
