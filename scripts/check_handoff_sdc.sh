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

# The source and hand-off sessions of a corner run side by side, one thread
# each by default.
THREADS="${BCS_CHECK_THREADS:-1}"

mkdir -p "$WORK"
status=0

# level, mode, role, corner, constraint file
session() {
  local level="$1" mode="$2" role="$3" corner="$4" sdc="$5"
  local spef lib="" stem="$WORK/${level}_${mode}_${role}_${corner}"
  rm -f "$stem.setup.slacks" "$stem.hold.slacks"
  spef="$HANDOFF/$level/6_final_$(case $corner in slow) echo SS;; fast) echo FF;; esac).spef"
  [ "$level" = bcs_top ] && lib="$HANDOFF/bcs_panel/bcs_panel_$corner.lib"
  env PLATFORM_DIR="$KIT" BCS_LEVEL="$level" BCS_CORNER="$corner" BCS_ROLE="$role" BCS_SDC="$sdc" \
  BCS_NETLIST="$HANDOFF/$level/$level.v" BCS_SPEF="$spef" ${lib:+BCS_PANEL_LIB="$lib"} \
  BCS_SETUP_SLACKS="$stem.setup.slacks" BCS_HOLD_SLACKS="$stem.hold.slacks" \
    timeout 3600 sta -threads "$THREADS" -no_init -no_splash -exit "$SESSION" > "$stem.log" 2>&1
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
    declare -A handoff_sdc=(
      [slow]="${BCS_CHECK_SDC_SLOW:-$HANDOFF/$level/${level}_${mode}_slow.sdc}"
      [fast]="${BCS_CHECK_SDC_FAST:-$HANDOFF/$level/${level}_${mode}_fast.sdc}"
    )
    missing=""
    for file in "$source_sdc" "${handoff_sdc[slow]}" "${handoff_sdc[fast]}" "$HANDOFF/$level/$level.v" \
                "$HANDOFF/$level/6_final_SS.spef" "$HANDOFF/$level/6_final_FF.spef"; do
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

    # Both sessions of a corner side by side, the hand-off file of that corner
    for corner in slow fast; do
      session "$level" "$mode" source "$corner" "$source_sdc" &
      session "$level" "$mode" handoff "$corner" "${handoff_sdc[$corner]}" &
      wait
    done

    stem="$WORK/${level}_${mode}"
    gave_figures=1
    for role in source handoff; do
      for corner in slow fast; do
        [ -n "$(figure "${stem}_${role}_${corner}.log" setup)" ] || gave_figures=0
      done
    done
    if [ $gave_figures = 0 ]; then
      echo "FAIL handoff-sdc $level $mode: a session gave no figures (logs in $WORK)"
      for log in "${stem}"_*.log; do
        grep -h -E "^(ERROR|Error|sdc:|line [0-9]+:)" "$log" | head -6 | sed "s|^|  $(basename "$log"): |"
      done
      status=1
      continue
    fi

    # Setup and hold of each file at its corner, every endpoint with a check
    verdict=PASS
    lines=""
    faults=""
    for analysis in "setup slow SS" "hold slow SS" "setup fast FF" "hold fast FF"; do
      read -r check corner label <<< "$analysis"
      source_worst=$(figure "${stem}_source_${corner}.log" "$check")
      handoff_worst=$(figure "${stem}_handoff_${corner}.log" "$check")
      result=$(compare "$check at $label" "${stem}_source_${corner}.$check.slacks" "${stem}_handoff_${corner}.$check.slacks")
      read -r count largest <<< "$(head -1 <<< "$result")"
      found=$(tail -n +2 <<< "$result")
      faults="$faults$found"$'\n'
      outcome=$(awk -v a="$source_worst" -v b="$handoff_worst" -v t="$TOLERANCE" -v count="${count:-0}" \
        -v faulty="${found:+1}" \
        'function abs(x) { return x < 0 ? -x : x }
         BEGIN { print (abs(a - b) <= t && count > 0 && faulty == "") ? "PASS" : "FAIL" }')
      [ "$outcome" = PASS ] || verdict=FAIL
      lines="$lines$(printf "  %s %-5s at %s %9.4f source %9.4f hand-off, %d endpoints, largest difference %.4f" \
        "$outcome" "$check" "$label" "$source_worst" "$handoff_worst" "${count:-0}" "${largest:-0}")"$'\n'
    done
    printf "%s handoff-sdc %s %s: setup and hold of %s at SS and %s at FF (ps, tolerance %s)\n" "$verdict" "$level" \
      "$mode" "$(basename "${handoff_sdc[slow]}")" "$(basename "${handoff_sdc[fast]}")" "$TOLERANCE"
    printf "%s" "$lines"
    sed '/^$/d; s/^/  /' <<< "$faults"
    [ "$verdict" = PASS ] || status=1
  done
done

exit $status
