#!/usr/bin/env bash
# ==============================================================================
# check_handoff_sdc.sh : hand-off constraints against their sources
# ==============================================================================
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
HANDOFF="${BCS_HANDOFF:-$ROOT/build/handoff}"
KIT="${PLATFORM_DIR:-$ROOT/build/kit/asap7}"
WORK="${BCS_CHECK_OUT:-$ROOT/build/handoff_sdc/check}"
LEVELS="${BCS_CHECK_LEVELS:-bcs_panel bcs_top}"
MODES="${BCS_CHECK_MODES:-func shift}"
SESSION="$ROOT/scripts/check_handoff_sdc.tcl"

# The sessions print slack to 0.0001 ps and the hand-off file holds its values
# to 0.0001 ps, so an exact copy agrees within 0.001 ps, while a budget moved
# by 0.1 ps or more is a real change.
TOLERANCE=0.1

mkdir -p "$WORK"
status=0

# level, mode, role, corner, constraint file
session() {
  local level="$1" mode="$2" role="$3" corner="$4" sdc="$5"
  local spef lib="" log="$WORK/${level}_${mode}_${role}_${corner}.log"
  local slacks="$WORK/${level}_${mode}_${role}_${corner}.slacks"
  rm -f "$slacks"
  spef="$HANDOFF/$level/6_final_$(case $corner in slow) echo SS;; fast) echo FF;; esac).spef"
  [ "$level" = bcs_top ] && lib="$HANDOFF/bcs_panel/bcs_panel_$corner.lib"
  env PLATFORM_DIR="$KIT" BCS_LEVEL="$level" BCS_CORNER="$corner" BCS_ROLE="$role" BCS_SDC="$sdc" \
  BCS_NETLIST="$HANDOFF/$level/$level.v" BCS_SPEF="$spef" ${lib:+BCS_PANEL_LIB="$lib"} BCS_SLACKS="$slacks" \
    timeout 3600 sta -threads 2 -no_init -no_splash -exit "$SESSION" > "$log" 2>&1
}

# log, figure (setup or hold); prints the figure or nothing
figure() {
  sed -n -E "s/^check-handoff-sdc: .* setup (-?[0-9.]+) hold (-?[0-9.]+)$/\1 \2/p" "$1" 2>/dev/null |
    awk -v which="$2" 'NR == 1 { print (which == "setup" ? $1 : $2) }'
}

# check (setup or hold), source list, hand-off list; prints the number of
# endpoints compared and the largest difference, then one line per fault
compare() {
  local check="$1" source_list="$2" handoff_list="$3" file
  for file in "$source_list" "$handoff_list"; do
    [ -f "$file" ] || { echo "0 0"; echo "$check: no endpoint list $file"; return; }
  done
  awk -v check="$check" -v tolerance="$TOLERANCE" '
    function abs(x) { return x < 0 ? -x : x }
    { side = (FILENAME == ARGV[1] ? "source" : "hand-off") }
    NF != 2 || $2 !~ /^-?[0-9]+\.[0-9][0-9][0-9][0-9]$/ || (side, $1) in slack {
      if (!(side in unparsed)) unparsed[side] = FNR ": " $0
      next
    }
    { slack[side, $1] = $2; count[side]++; names[side, count[side]] = $1 }
    END {
      other["source"] = "hand-off"; other["hand-off"] = "source"
      for (side in other) {
        if (side in unparsed) faults[++faulty] = check ": unparsed or repeated line of the " side " list, " unparsed[side]
        if (count[side] == 0) { faults[++faulty] = check ": no endpoints in the " side " list"; continue }
        alone = 0; listed = ""
        for (i = 1; i <= count[side]; i++) {
          if ((other[side], names[side, i]) in slack) continue
          if (++alone <= 4) listed = listed " " names[side, i]
        }
        if (alone > 0) faults[++faulty] = check ": " alone (alone > 1 ? " endpoints" : " endpoint") " in the " side " list only:" listed (alone > 4 ? " ..." : "")
      }
      for (i = 1; i <= count["source"]; i++) {
        name = names["source", i]
        if (!(("hand-off", name) in slack)) continue
        compared++
        difference = abs(slack["source", name] - slack["hand-off", name])
        if (difference > largest) largest = difference
        if (difference > tolerance) { over++; differing[over] = name; differences[over] = difference }
      }
      # Worst five first
      for (rank = 1; rank <= over && rank <= 5; rank++) {
        for (i = rank + 1; i <= over; i++) {
          if (differences[i] > differences[rank]) {
            swap = differences[i]; differences[i] = differences[rank]; differences[rank] = swap
            swap = differing[i]; differing[i] = differing[rank]; differing[rank] = swap
          }
        }
        name = differing[rank]
        faults[++faulty] = sprintf("%s: %s %.4f source %.4f hand-off, difference %.4f", check, name,
          slack["source", name], slack["hand-off", name], differences[rank])
      }
      if (over > 5) faults[++faulty] = check ": " over - 5 " more endpoints differ by more than " tolerance
      printf "%d %.4f\n", compared, largest
      for (i = 1; i <= faulty; i++) print faults[i]
    }' "$source_list" "$handoff_list"
}

for level in $LEVELS; do
  for mode in $MODES; do
    source_sdc="$ROOT/constraints/${level}_${mode}.sdc"
    handoff_sdc="${BCS_CHECK_SDC:-$HANDOFF/$level/${level}_${mode}.sdc}"
    missing=""
    for file in "$source_sdc" "$handoff_sdc" "$HANDOFF/$level/$level.v" "$HANDOFF/$level/6_final_SS.spef" \
                "$HANDOFF/$level/6_final_FF.spef"; do
      [ -f "$file" ] || missing="$missing $file"
    done
    if [ "$level" = bcs_top ]; then
      for file in "$HANDOFF/bcs_panel/bcs_panel_slow.lib" "$HANDOFF/bcs_panel/bcs_panel_fast.lib"; do
        [ -f "$file" ] || missing="$missing $file"
      done
    fi
    if [ -n "$missing" ]; then
      echo "FAIL handoff-sdc $level $mode: no file$missing"
      status=1
      continue
    fi

    # Two sessions at a time, setup at SS and hold at FF
    for corner in slow fast; do
      session "$level" "$mode" source "$corner" "$source_sdc" &
      session "$level" "$mode" handoff "$corner" "$handoff_sdc" &
      wait
    done
    source_setup=$(figure "$WORK/${level}_${mode}_source_slow.log" setup)
    handoff_setup=$(figure "$WORK/${level}_${mode}_handoff_slow.log" setup)
    source_hold=$(figure "$WORK/${level}_${mode}_source_fast.log" hold)
    handoff_hold=$(figure "$WORK/${level}_${mode}_handoff_fast.log" hold)

    if [ -z "$source_setup" ] || [ -z "$handoff_setup" ] || [ -z "$source_hold" ] || [ -z "$handoff_hold" ]; then
      echo "FAIL handoff-sdc $level $mode: a session gave no figures (logs in $WORK)"
      for log in "$WORK/${level}_${mode}"_*.log; do
        grep -h -E "^(ERROR|Error|sdc:|line [0-9]+:)" "$log" | head -6 | sed "s|^|  $(basename "$log"): |"
      done
      status=1
      continue
    fi

    # Every endpoint with a check
    stem="$WORK/${level}_${mode}"
    setup_result=$(compare setup "${stem}_source_slow.slacks" "${stem}_handoff_slow.slacks")
    hold_result=$(compare hold "${stem}_source_fast.slacks" "${stem}_handoff_fast.slacks")
    read -r setup_count setup_largest <<< "$(head -1 <<< "$setup_result")"
    read -r hold_count hold_largest <<< "$(head -1 <<< "$hold_result")"
    faults=$( { tail -n +2 <<< "$setup_result"; tail -n +2 <<< "$hold_result"; } | sed '/^$/d')
    largest=$(awk -v a="$setup_largest" -v b="$hold_largest" 'BEGIN { printf "%.4f", (a + 0 > b + 0 ? a : b) }')

    verdict=$(awk -v a="$source_setup" -v b="$handoff_setup" -v c="$source_hold" -v d="$handoff_hold" -v t="$TOLERANCE" \
      -v endpoints="$((${setup_count:-0} * ${hold_count:-0}))" -v faulty="${faults:+1}" \
      'function abs(x) { return x < 0 ? -x : x }
       BEGIN { print (abs(a - b) <= t && abs(c - d) <= t && endpoints > 0 && faulty == "") ? "PASS" : "FAIL" }')
    printf "%s handoff-sdc %-9s %-5s setup at SS %9.4f source %9.4f hand-off, hold at FF %9.4f source %9.4f hand-off, %d setup and %d hold endpoints, largest difference %.4f (ps, tolerance %s)\n" \
      "$verdict" "$level" "$mode" "$source_setup" "$handoff_setup" "$source_hold" "$handoff_hold" \
      "${setup_count:-0}" "${hold_count:-0}" "$largest" "$TOLERANCE"
    [ -n "$faults" ] && sed 's/^/  /' <<< "$faults"
    [ "$verdict" = PASS ] || status=1
  done
done

exit $status
