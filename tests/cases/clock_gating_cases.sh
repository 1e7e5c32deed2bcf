#!/usr/bin/env bash
# Deliberate test input: runs the clock gating check on small netlists that it must pass, fail or refuse.
# ==============================================================================
# clock_gating_cases.sh : the clock gating check on its good and bad inputs
# ==============================================================================
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
CASES="$ROOT/tests/cases"
NLDM="${CLOCK_GATING_KIT:-$ROOT/build/kit/asap7}/lib/NLDM"
WORK="$ROOT/build/own/clock_gating_cases"
LIBERTY=("$NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" "$NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
         "$NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz" "$NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
         "$NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")
status=0
rm -rf "$WORK"
mkdir -p "$WORK"
for file in "${LIBERTY[@]}"; do
  [ -f "$file" ] || { echo "FAIL no Liberty file $file: run make kit first"; exit 1; }
done

# name, netlist, expected exit status (0 pass, 1 fail, 2 cannot run), then
# one extended pattern per line that the log must hold
expect() {
  local name="$1" netlist="$2" expected="$3" log="$WORK/$1.log" missing=""
  shift 3
  python3 "$ROOT/scripts/check_clock_gating.py" "$netlist" --top "own_clock_gating_$name" \
    --liberty "${LIBERTY[@]}" --out "$WORK/$name" > "$log" 2>&1
  local result=$?
  for pattern in "$@"; do
    grep -q -E "$pattern" "$log" || missing="$missing; $pattern"
  done
  if [ $result -ne "$expected" ]; then
    echo "FAIL $name: exit status $result, expected $expected (log $log)"
    tail -3 "$log" | sed 's/^/  /'
    status=1
  elif [ -n "$missing" ]; then
    echo "FAIL $name: not reported${missing} (log $log)"
    tail -3 "$log" | sed 's/^/  /'
    status=1
  else
    echo "PASS $name"
    grep -E "^(PASS|FAIL|ERROR)" "$log" | sed 's/^/  /'
  fi
}

# Bad groups
expect enable "$CASES/own_clock_gating_enable.v" 1 \
  "^ +5 +clk +load +u_value_0$" \
  "^FAIL clock-gating own_clock_gating_enable: 5 bits in 1 group of 5 bits or more"
expect reset "$CASES/own_clock_gating_reset.v" 1 \
  "^ +5 +clk +load \| reset +u_value_0$" \
  "^FAIL clock-gating own_clock_gating_reset: 5 bits in 1 group of 5 bits or more"

# Good netlists
expect gated "$CASES/own_clock_gating_gated.v" 0 \
  "^  behind a clock gate +4$" \
  "^PASS clock-gating own_clock_gating_gated: .*\(4 flop bits, 4 behind gates"
expect narrow "$CASES/own_clock_gating_narrow.v" 0 \
  "^    in groups under 5 bits +4 +in 1 group$" \
  "^PASS clock-gating own_clock_gating_narrow: "
expect counter "$CASES/own_clock_gating_counter.v" 0 \
  "^PASS clock-gating own_clock_gating_counter: .*\(6 flop bits, 0 behind gates"

# Inputs the check cannot read
expect unknown "$CASES/own_clock_gating_unknown.v" 2 \
  "^ERROR clock-gating cannot run: unknown cell type: MUX2x1_ASAP7_75t_R \(1\)"
expect no_flops "$CASES/own_clock_gating_no_flops.v" 2 \
  "^ERROR clock-gating cannot run: .*no flops in own_clock_gating_no_flops"
expect missing "$CASES/no_such_netlist.v" 2 \
  "^ERROR clock-gating cannot run: no netlist .*no_such_netlist.v"
LIBERTY+=("$NLDM/no_such_library.lib")
expect no_liberty "$CASES/own_clock_gating_enable.v" 2 \
  "^ERROR clock-gating cannot run: no Liberty file .*no_such_library.lib"

exit $status
