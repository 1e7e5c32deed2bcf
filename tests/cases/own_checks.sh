#!/usr/bin/env bash
# Deliberate test input: runs the project's own sign-off scripts on their deliberate bad inputs.
# ==============================================================================
# own_checks.sh : each own sign-off script seen failing
# ==============================================================================
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
CASES="$ROOT/tests/cases"
SCRIPTS="$ROOT/scripts"
KIT="$ROOT/build/kit/asap7"
PANEL="$ROOT/build/flow/bcs_panel"
TOP="$ROOT/build/flow/bcs_top"
WORK="$ROOT/build/own/cases"
PANEL_DB="${OWN_PANEL_DB:-$PANEL/3_3_place.odb}"
PANEL_CTS_DB="${OWN_PANEL_CTS_DB:-$PANEL/4_2_cts_repair.odb}"
TOP_DB="${OWN_TOP_DB:-$TOP/3_3_place.odb}"
PANEL_VIEWS="${OWN_PANEL_VIEWS:-$PANEL/abstract_placed}"
status=0
rm -rf "$WORK"
mkdir -p "$WORK"

for file in "$PANEL_DB" "$PANEL_CTS_DB" "$TOP_DB" "$PANEL_VIEWS/bcs_panel_slow.lib"; do
  [ -f "$file" ] || { echo "FAIL no $file: run the flow through the panel's clock tree and the top's placement first"; exit 1; }
done

# name, log, then one extended pattern per line that the log must hold
expect_failure() {
  local name="$1" result="$2" log="$3" missing=""
  shift 3
  for pattern in "$@"; do
    grep -q -E "$pattern" "$log" || missing="$missing; $pattern"
  done
  if [ "$result" -eq 0 ]; then
    echo "FAIL $name: the check passed (log $log)"
    status=1
  elif [ -n "$missing" ]; then
    echo "FAIL $name: not reported${missing} (log $log)"
    grep -E "^(FAIL|ERROR|Error)" "$log" | head -5 | sed 's/^/  /'
    status=1
  else
    echo "PASS $name"
    grep -E "^(FAIL|ERROR|UNKNOWN|ELABORATION)" "$log" | head -6 | sed 's/^/  /'
  fi
}

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------
# Chain 3 tied low at its 100th flop, chains 1 and 2 crossed at their outputs
log="$WORK/scan_broken.log"
{
  BCS_IN="$PANEL_DB" BCS_OUT="$WORK/scan_broken.odb" openroad -exit -no_init "$CASES/own_scan_broken.tcl" &&
  BCS_DB="$WORK/scan_broken.odb" BCS_NETLIST="$WORK/scan_broken/bcs_panel.v" openroad -exit -no_init \
    "$SCRIPTS/check_scan_flush.tcl"
} > "$WORK/scan_broken_build.log" 2>&1 || { echo "FAIL scan_broken: the case could not be built"; tail -5 "$WORK/scan_broken_build.log"; status=1; }
python3 "$SCRIPTS/check_scan_flush.py" "$WORK/scan_broken/bcs_panel.v" --top bcs_panel --chains 8 \
  --clocks clk,clk_lane --set rst_n=1 --out "$WORK/scan_broken" > "$log" 2>&1
expect_failure scan_broken $? "$log" \
  "^FAIL chain 3: broken: no scan input or scan_out port is reached .* after 99 flops" \
  "^FAIL chain 1: from scan_in\[1\] reaches scan_out\[2\], not scan_out\[1\]" \
  "^FAIL chain 3: stream not seen at scan_out\[3\]" \
  "^FAIL chain 1: .*carries the stream of scan_in\[2\]" \
  "^scan flush bcs_panel: FAIL"

log="$WORK/scan_missing.log"
python3 "$SCRIPTS/check_scan_flush.py" "$WORK/no_such_netlist.v" --top bcs_panel --chains 8 \
  --clocks clk,clk_lane --out "$WORK/scan_missing" > "$log" 2>&1
expect_failure scan_missing $? "$log" "^ERROR scan flush cannot run: no file .*no_such_netlist.v"

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------
log="$WORK/four_state_unknown.log"
BCS_OWN_OUT="$WORK/four_state_unknown" "$SCRIPTS/sim_four_state.sh" tests/cases/own_four_state_top.sv > "$log" 2>&1
expect_failure four_state_unknown $? "$log" \
  "^UNKNOWN s_axi_rdata bits 0xffffffff" \
  "^UNKNOWN fe_clk bits 0x4 " \
  "^FAIL four-state: 2 outputs of bcs_top are X or Z after reset"

log="$WORK/four_state_missing.log"
BCS_OWN_OUT="$WORK/four_state_missing" "$SCRIPTS/sim_four_state.sh" tests/cases/no_such_top.sv > "$log" 2>&1
expect_failure four_state_missing $? "$log" "^FAIL four-state: no file tests/cases/no_such_top.sv"

# ------------------------------------------------------------------------------
# Vt share
# ------------------------------------------------------------------------------
log="$WORK/vt_share_slvt.log"
BCS_VT_INPUTS="$CASES/own_vt_share_slvt.v" openroad -exit -no_init "$SCRIPTS/check_vt_share.tcl" > "$log" 2>&1
expect_failure vt_share_slvt $? "$log" "^FAIL vt-share cases/own_vt_share_slvt.v: SLVT is 60.0% of logic cells, over 32%"

log="$WORK/vt_share_missing.log"
BCS_VT_INPUTS="$WORK/no_such.odb:4" openroad -exit -no_init "$SCRIPTS/check_vt_share.tcl" > "$log" 2>&1
expect_failure vt_share_missing $? "$log" "^ERROR check_vt_share: no file .*no_such.odb"

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# A 20 ps clock path limit in the SDC, judged at the slow corner
log="$WORK/clock_slew_limit.log"
PLATFORM_DIR="$KIT" BCS_DB="$PANEL_CTS_DB" BCS_SDC="$CASES/own_clock_slew_limit.sdc" BCS_MODE=func BCS_CORNER=slow \
  openroad -exit -no_init "$SCRIPTS/check_clock_slew.tcl" > "$log" 2>&1
expect_failure clock_slew_limit $? "$log" \
  "^clock-slew func +slow .*SDC clock path clk=20, clk_lane=20" \
  "^FAIL clock-slew func slow: [0-9]+ pins over their limit" \
  "^FAIL clock-slew func slow: .* over 20 ps \(SDC clk\)"

# Parasitics that hold none of the panel's nets
log="$WORK/clock_slew_foreign.log"
PLATFORM_DIR="$KIT" BCS_DB="$PANEL_CTS_DB" BCS_SDC="$ROOT/constraints/bcs_panel_func.sdc" BCS_MODE=func BCS_CORNER=typical \
  BCS_SPEF="$CASES/own_clock_slew_foreign.spef" openroad -exit -no_init "$SCRIPTS/check_clock_slew.tcl" > "$log" 2>&1
expect_failure clock_slew_foreign $? "$log" "^ERROR clock-slew: [0-9]+ clock network drivers have no parasitics: clk, clk_lane"

log="$WORK/clock_slew_missing.log"
PLATFORM_DIR="$KIT" BCS_DB="$PANEL_CTS_DB" BCS_SDC="$CASES/no_such.sdc" BCS_MODE=func BCS_CORNER=typical \
  openroad -exit -no_init "$SCRIPTS/check_clock_slew.tcl" > "$log" 2>&1
expect_failure clock_slew_missing $? "$log" "^ERROR clock-slew: no file .*no_such.sdc"

# The top without the panel's timing views
log="$WORK/clock_slew_no_views.log"
PLATFORM_DIR="$KIT" BCS_DB="$TOP_DB" BCS_SDC="$ROOT/constraints/bcs_top_func.sdc" BCS_MODE=func BCS_CORNER=typical \
  BCS_PANEL_VIEWS="$WORK" openroad -exit -no_init "$SCRIPTS/check_clock_slew.tcl" > "$log" 2>&1
expect_failure clock_slew_no_views $? "$log" "^ERROR clock-slew: no file .*bcs_panel_typical.lib"

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# On the placed top and the panel's tree database with placement estimates,
# with clk_lane given a source latency of 1000 ps at every panel.
flat="$WORK/flat"
mkdir -p "$flat"
{
  PLATFORM_DIR="$KIT" BCS_CORNER=slow BCS_ESTIMATE_DB="$PANEL_CTS_DB" BCS_ESTIMATE_NETLIST="$flat/bcs_panel.v" \
    BCS_ESTIMATE_SPEF="$flat/bcs_panel.spef" openroad -exit -no_init "$SCRIPTS/sta_flat.tcl" &&
  PLATFORM_DIR="$KIT" BCS_CORNER=slow BCS_ESTIMATE_DB="$TOP_DB" BCS_ESTIMATE_LIBS="$PANEL_VIEWS/bcs_panel_slow.lib" \
    BCS_ESTIMATE_NETLIST="$flat/bcs_top.v" BCS_ESTIMATE_SPEF="$flat/bcs_top.spef" openroad -exit -no_init "$SCRIPTS/sta_flat.tcl"
} > "$flat/estimate.log" 2>&1 || { echo "FAIL sta_flat_skew: the estimates could not be written"; tail -5 "$flat/estimate.log"; status=1; }
log="$WORK/sta_flat_skew.log"
PLATFORM_DIR="$KIT" BCS_MODE=func BCS_CORNER=slow BCS_SDC="$CASES/own_sta_flat_skew.sdc" \
  BCS_TOP_NETLIST="$flat/bcs_top.v" BCS_PANEL_NETLIST="$flat/bcs_panel.v" \
  BCS_TOP_SPEF="$flat/bcs_top.spef" BCS_PANEL_SPEF="$flat/bcs_panel.spef" \
  sta -no_init -no_splash -exit "$SCRIPTS/sta_flat.tcl" > "$log" 2>&1
expect_failure sta_flat_skew $? "$log" \
  "^  u_panel0 .* clk_lane +[0-9]{4,}\.[0-9] to" \
  "^  u_panel3 .* clk_lane +[0-9]{4,}\.[0-9] to" \
  "^FAIL sta-flat func slow: u_panel0: clk_lane up to [0-9.]+ ps (after|before) clk, budget 50 ps" \
  "^FAIL sta-flat func slow: u_panel1: clk_lane up to [0-9.]+ ps (after|before) clk, budget 50 ps" \
  "^FAIL sta-flat func slow: u_panel2: clk_lane up to [0-9.]+ ps (after|before) clk, budget 50 ps" \
  "^FAIL sta-flat func slow: u_panel3: clk_lane up to [0-9.]+ ps (after|before) clk, budget 50 ps"

log="$WORK/sta_flat_paths.log"
PLATFORM_DIR="$KIT" BCS_MODE=func BCS_CORNER=slow BCS_SDC="$ROOT/constraints/bcs_top_func.sdc" \
  BCS_TOP_NETLIST="$flat/bcs_top.v" BCS_PANEL_NETLIST="$flat/bcs_panel.v" \
  BCS_TOP_SPEF="$flat/bcs_top.spef" BCS_PANEL_SPEF="$flat/bcs_top.spef" \
  sta -no_init -no_splash -exit "$SCRIPTS/sta_flat.tcl" > "$log" 2>&1
expect_failure sta_flat_paths $? "$log" "^ERROR sta-flat: [0-9]+ names of .*bcs_top.spef under u_panel0 are not in the netlist"

# ------------------------------------------------------------------------------
# Power sources
# ------------------------------------------------------------------------------
# The first VDD point moved to x = 1 um
log="$WORK/power_sources.log"
sed '0,/\["M9", [0-9.]*, /s//["M9", 1.000, /' "$ROOT/signoff/bcs_top.power.toml" > "$WORK/power_moved.toml"
make -C "$ROOT" --no-print-directory power-sources POWER_TABLE="$WORK/power_moved.toml" > "$log" 2>&1
expect_failure power_sources $? "$log" "^FAIL power-sources: signoff/bcs_top.power.toml differs from .* in 2 lines"

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------
# The panel's functional files from make handoff, one per corner, with the
# sources' sdc.tcl line left in, with a port name that the netlist lacks, with
# the minimum budget of the spine inputs lowered from -15 to -35 ps, with the
# maximum budget of stat_last raised from 150 to 170 ps, with the reference
# pin of stat_first moved to the clock root, with the SS file given for FF,
# and with the FF file missing
HANDOFF="${OWN_HANDOFF:-$ROOT/build/handoff}"
declare -A handoff_sdc=(
  [slow]="$HANDOFF/bcs_panel/bcs_panel_func_slow.sdc"
  [fast]="$HANDOFF/bcs_panel/bcs_panel_func_fast.sdc"
)

# name, file timed at SS, file timed at FF
handoff_check() {
  local name="$1" slow="$2" fast="$3"
  env BCS_HANDOFF="$HANDOFF" PLATFORM_DIR="$KIT" BCS_CHECK_OUT="$WORK/$name" BCS_CHECK_LEVELS=bcs_panel \
    BCS_CHECK_MODES=func BCS_CHECK_SDC_SLOW="$slow" BCS_CHECK_SDC_FAST="$fast" \
    "$SCRIPTS/check_handoff_sdc.sh" > "$WORK/$name.log" 2>&1
}

# name, then a command that filters one file; both corners' files are changed
handoff_case() {
  local name="$1" corner
  shift
  for corner in slow fast; do
    "$@" < "${handoff_sdc[$corner]}" > "$WORK/${name}_$corner.sdc"
  done
  handoff_check "$name" "$WORK/${name}_slow.sdc" "$WORK/${name}_fast.sdc"
}

if [ ! -f "${handoff_sdc[slow]}" ] || [ ! -f "${handoff_sdc[fast]}" ]; then
  echo "FAIL handoff_sdc: no ${handoff_sdc[slow]} or ${handoff_sdc[fast]}: run make handoff first"
  status=1
else
  handoff_case handoff_source sed '/^current_design/i source /opt/signoff/sdc.tcl'
  expect_failure handoff_source $? "$WORK/handoff_source.log" \
    "^FAIL handoff-sdc bcs_panel func: a session gave no figures" \
    "handoff_slow.log: line [0-9]+: source /opt/signoff/sdc.tcl" \
    "handoff_fast.log: line [0-9]+: source /opt/signoff/sdc.tcl" \
    "ERROR check-handoff-sdc: 1 lines of .*handoff_source_slow.sdc are not standard SDC" \
    "ERROR check-handoff-sdc: 1 lines of .*handoff_source_fast.sdc are not standard SDC"

  handoff_case handoff_unmatched sed 's/get_ports {stat_first}/get_ports {stat_begin}/'
  expect_failure handoff_unmatched $? "$WORK/handoff_unmatched.log" \
    "handoff_slow.log: sdc: Warning.*stat_begin" \
    "handoff_fast.log: sdc: Warning.*stat_begin" \
    "ERROR check-handoff-sdc: [0-9]+ warnings or errors while reading .*handoff_unmatched_slow.sdc" \
    "ERROR check-handoff-sdc: [0-9]+ warnings or errors while reading .*handoff_unmatched_fast.sdc"

  handoff_case handoff_budget \
    perl -pe 's/^set_input_delay (\S+)(?= .* -min .*get_ports \{(rst_n|cmd_|cal_|host_))/sprintf("set_input_delay %.4f", $1 - 20)/e'
  expect_failure handoff_budget $? "$WORK/handoff_budget.log" \
    "^FAIL handoff-sdc bcs_panel func: " \
    "^  PASS setup at SS +(-?[0-9.]+) source +\1 hand-off" \
    "^  FAIL hold  at SS +-?[0-9.]+ source +-?[0-9.]+ hand-off" \
    "^  PASS setup at FF +(-?[0-9.]+) source +\1 hand-off" \
    "^  FAIL hold  at FF +-?[0-9.]+ source +-?[0-9.]+ hand-off"

  # The worst setup paths end elsewhere (at a lane register at SS and at
  # scan_out[6] at FF), so only the endpoint comparison sees this one.
  handoff_case handoff_endpoint \
    perl -pe 's/^set_output_delay \K150\.0000(?= .* -max .*get_ports \{stat_last\})/170.0000/'
  expect_failure handoff_endpoint $? "$WORK/handoff_endpoint.log" \
    "^FAIL handoff-sdc bcs_panel func: " \
    "^  FAIL setup at SS +(-?[0-9.]+) source +\1 hand-off, [0-9]+ endpoints, largest difference (19\.99|20\.00)" \
    "^  PASS hold  at SS +(-?[0-9.]+) source +\1 hand-off" \
    "^  FAIL setup at FF +(-?[0-9.]+) source +\1 hand-off, [0-9]+ endpoints, largest difference (19\.99|20\.00)" \
    "^  PASS hold  at FF +(-?[0-9.]+) source +\1 hand-off" \
    "^  setup at SS: stat_last -?[0-9.]+ source -?[0-9.]+ hand-off, difference (19\.99|20\.00)" \
    "^  setup at FF: stat_last -?[0-9.]+ source -?[0-9.]+ hand-off, difference (19\.99|20\.00)"

  # The reference pin of stat_first moved in both files to the first pin
  # after the clk port, with its minimum budget corrected by the early
  # arrivals at FF and its maximum budget by the late arrivals at SS. Setup at
  # SS and hold at FF then read as before, and only hold at SS and setup at FF
  # see the move, by about the insertion delay at SS less that at FF. Both
  # lines of the port move, since the timer keeps one reference pin for both.
  declare -A reference
  for corner in slow fast; do
    reference[$corner]=$(sed -n -E 's/^set_output_delay .* -min .*-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{stat_first\}\]$/\1/p' \
      "${handoff_sdc[$corner]}")
  done
  for corner in slow fast; do
    spef=$(case $corner in slow) echo SS;; fast) echo FF;; esac)
    env PLATFORM_DIR="$KIT" BCS_LEVEL=bcs_panel BCS_CORNER=$corner BCS_NETLIST="$HANDOFF/bcs_panel/bcs_panel.v" \
      BCS_SPEF="$HANDOFF/bcs_panel/6_final_$spef.spef" BCS_SDC="${handoff_sdc[$corner]}" BCS_CLOCK=clk \
      BCS_PINS="${reference[slow]} ${reference[fast]}" \
      sta -threads 1 -no_init -no_splash -exit "$CASES/own_handoff_arrival.tcl" > "$WORK/handoff_arrival_$corner.log" 2>&1 &
  done
  wait

  # corner, pin, early or late; prints the arrival or nothing
  arrival() {
    awk -v pin="$2" -v column=$([ "$3" = early ] && echo 3 || echo 4) \
      '$1 == "arrival" && $2 == pin { print $column; exit }' "$WORK/handoff_arrival_$1.log"
  }
  root=$(grep "^arrival " "$WORK/handoff_arrival_slow.log" | tail -1 | cut -d" " -f2)
  built=0
  for corner in slow fast; do
    pin="${reference[$corner]}"
    rm -f "$WORK/handoff_corner_pin_$corner.sdc"
    [ -n "$pin" ] && [ -n "$root" ] || continue
    figures=$(awk -v root_fast="$(arrival fast "$root" early)" -v pin_fast="$(arrival fast "$pin" early)" \
                  -v root_slow="$(arrival slow "$root" late)" -v pin_slow="$(arrival slow "$pin" late)" \
      'BEGIN { if (root_fast == "" || pin_fast == "" || root_slow == "" || pin_slow == "") exit 1
               printf "%.4f %.4f", root_fast - pin_fast, root_slow - pin_slow }') || continue
    read -r min_change max_change <<< "$figures"
    env REFERENCE="$pin" ROOT_PIN="$root" MIN_CHANGE="$min_change" MAX_CHANGE="$max_change" \
      perl -pe '
        if (/^set_output_delay (\S+) (.* -(min|max) .*)-reference_pin \[get_pins \{\Q$ENV{REFERENCE}\E\}\] (\[get_ports \{stat_first\}\])$/) {
          $_ = sprintf("set_output_delay %.4f %s-reference_pin [get_pins {%s}] %s\n",
                       $1 + ($3 eq "min" ? $ENV{MIN_CHANGE} : $ENV{MAX_CHANGE}), $2, $ENV{ROOT_PIN}, $4);
        }' "${handoff_sdc[$corner]}" > "$WORK/handoff_corner_pin_$corner.sdc"
    [ "$(diff "${handoff_sdc[$corner]}" "$WORK/handoff_corner_pin_$corner.sdc" | grep -c "^>")" = 2 ] && built=$((built + 1))
  done
  if [ $built != 2 ]; then
    echo "FAIL handoff_corner_pin: the case could not be built"
    grep -h -E "^(ERROR|Error)" "$WORK"/handoff_arrival_*.log | head -5 | sed 's/^/  /'
    status=1
  else
    handoff_check handoff_corner_pin "$WORK/handoff_corner_pin_slow.sdc" "$WORK/handoff_corner_pin_fast.sdc"
    expect_failure handoff_corner_pin $? "$WORK/handoff_corner_pin.log" \
      "^FAIL handoff-sdc bcs_panel func: " \
      "^  PASS setup at SS " \
      "^  FAIL hold  at SS " \
      "^  FAIL setup at FF " \
      "^  PASS hold  at FF " \
      "^  hold at SS: stat_first -?[0-9.]+ source -?[0-9.]+ hand-off, difference [1-9][0-9]+\.[0-9]{4}$" \
      "^  setup at FF: stat_first -?[0-9.]+ source -?[0-9.]+ hand-off, difference [1-9][0-9]+\.[0-9]{4}$"
  fi

  # The SS file timed at FF. Its reference pins lie off the FF mean, so both
  # analyses at FF see every budget on them move by the difference in
  # arrival. The case needs files that differ in more than their headers.
  if diff -q <(sed -n '/^current_design/,$p' "${handoff_sdc[slow]}") \
             <(sed -n '/^current_design/,$p' "${handoff_sdc[fast]}") > /dev/null; then
    echo "FAIL handoff_wrong_corner: the case could not be built, since the SS and FF files hold the same constraints"
    status=1
  else
    handoff_check handoff_wrong_corner "${handoff_sdc[slow]}" "${handoff_sdc[slow]}"
    expect_failure handoff_wrong_corner $? "$WORK/handoff_wrong_corner.log" \
      "^FAIL handoff-sdc bcs_panel func: " \
      "^  PASS setup at SS +(-?[0-9.]+) source +\1 hand-off" \
      "^  PASS hold  at SS +(-?[0-9.]+) source +\1 hand-off" \
      "^  FAIL setup at FF " \
      "^  FAIL hold  at FF " \
      "^  setup at FF: \S+ -?[0-9.]+ source -?[0-9.]+ hand-off, difference" \
      "^  hold at FF: \S+ -?[0-9.]+ source -?[0-9.]+ hand-off, difference"
  fi

  handoff_check handoff_missing "${handoff_sdc[slow]}" "$WORK/no_such_fast.sdc"
  expect_failure handoff_missing $? "$WORK/handoff_missing.log" \
    "^FAIL handoff-sdc bcs_panel func: no file .*no_such_fast.sdc$"
fi

exit $status
