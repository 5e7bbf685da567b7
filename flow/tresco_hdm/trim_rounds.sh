#!/bin/bash
# Trim rounds of the top ECO: each round repairs slew, capacitance, setup and hold at SS (trim_ss), hold at FF
# (trim_ff), routes the nets that they changed incrementally, and routes what that route left in a session of its
# own (eco_route.tcl). The first round starts from the hold session's database (6_eco_route), each later one from
# the last round's (6_eco). A round that starts clean ends the rounds (eco.tcl, trim_ss: "converged").
#
# In the eighth pass one round took setup at SS from -189.7 ps to -116.7 ps after the route, and a second round in a
# scratch build to -79.8 ps: each round's route moves the nets that it adds. Rounds therefore repeat, up to
# TRIM_ROUNDS (four since the tenth pass, whose fourth round in a scratch build left hold and slew met; six since the
# eleventh, whose fifth and sixth rounds repair setup to a margin of 15 ps instead of 5, since the fourth round's route
# took setup 20.7 ps below what its repair had read).
#
# Usage: trim_rounds.sh STAGE_DIR ROUNDS OPENROAD-COMMAND...
# With TRIM_FIRST_ROUND=N in the environment the rounds resume at round N from the last round's database (6_eco),
# as make reaches it with the same scripts: the sessions run at a fixed thread count and repeat exactly.
set -u
dir=$1
rounds=$2
shift 2
first=${TRIM_FIRST_ROUND:-1}

check_sdc_names() {
  if grep -E "^\[WARNING STA-[0-9]+\] .* not found\.$" "$1" | grep -v -e "STA-1652" -e "\.spef line "; then
    echo "FAIL: the constraints name objects that do not exist ($1)"
    exit 1
  fi
}
run() {
  local log=$1
  shift
  if ! env "$@" > "$log" 2>&1; then
    tail -20 "$log"
    exit 1
  fi
  check_sdc_names "$log"
}

start=6_eco_route
if [ "$first" -gt 1 ]; then
  start=6_eco
fi
for round in $(seq "$first" "$rounds"); do
  margin=5
  if [ "$round" -ge 5 ]; then
    margin=15
  fi
  # The tree is tuned again at the start of each round, in place: the thirteenth pass's tune read 78.7 ps of top
  # skew on its balanced database, and the setup, hold and trim sessions' routes took it to 83.4 ps by the end of
  # its seventh round (flow extraction). A round whose tune swapped a cell does not count as clean, since its hold
  # figure at FF is that of the route before the swaps.
  run "$dir/eco_tune_round.log" TUNE_START=$start TUNE_RESULT=$start "$@" flow/tresco_hdm/eco_tune.tcl
  cp "$dir/eco_tune_round.log" "$dir/eco_tune_$round.log"
  swaps=$(sed -n 's/^eco_tune: \([0-9]*\) swaps,.*/\1/p' "$dir/eco_tune_round.log")
  if [ -z "$swaps" ]; then
    echo "FAIL: no swap count in $dir/eco_tune_round.log"
    exit 1
  fi
  run "$dir/eco_trim_ss.log" TRIM_START=$start TRIM_SETUP_MARGIN=$margin TRIM_TUNE_SWAPS=$swaps ECO_PHASE=trim_ss "$@" \
    flow/tresco_hdm/eco.tcl
  cp "$dir/eco_trim_ss.log" "$dir/eco_trim_ss_$round.log"
  if grep -q "^eco trim_ss: converged" "$dir/eco_trim_ss.log"; then
    if [ "$start" = 6_eco_route ]; then
      cp "$dir/6_eco_route.odb" "$dir/6_eco.odb"
      cp "$dir/6_eco_route.spef" "$dir/6_eco.spef"
    fi
    echo "trim rounds: round $round starts clean"
    exit 0
  fi
  # trim_ff and eco_route read their own logs by these names (a pin without access point)
  run "$dir/eco_trim_ff.log" TRIM_START=$start ECO_PHASE=trim_ff "$@" flow/tresco_hdm/eco.tcl
  cp "$dir/eco_trim_ff.log" "$dir/eco_trim_ff_$round.log"
  run "$dir/eco_route.log" "$@" flow/tresco_hdm/eco_route.tcl
  cp "$dir/eco_route.log" "$dir/eco_route_$round.log"
  start=6_eco
done
echo "trim rounds: $rounds rounds, the last did not start clean"
