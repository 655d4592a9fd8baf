#!/usr/bin/env bash
# Landing checks: function, mutants and coverage at both levels, the flow at full size through
# routing, the early sign-off run on each placed level, the routed layouts, the floorplan and
# scan targets and the final netlists.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Two steps side by side, each with half the jobs, for the long function checks of the two
# levels; each step's output is printed when both have ended
step_pair() {
  local name1=$1 name2=$2 half=$((JOBS / 2))
  shift 2
  local logs=build/ci_logs
  mkdir -p "$logs"
  ( JOBS=$half; step "$name1" "${PAIR1[@]}" ) > "$logs/$name1.log" 2>&1 &
  local first=$!
  ( JOBS=$half; step "$name2" "${PAIR2[@]}" ) > "$logs/$name2.log" 2>&1 &
  local second=$!
  wait $first
  wait $second
  cat "$logs/$name1.log" "$logs/$name2.log"
  local name
  for name in "$name1" "$name2"; do
    if grep -q "^=== $name passed" "$logs/$name.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
}

signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "signoff/$config.toml" --only "$checks" -j "$JOBS" --out "build/signoff/$out"
}

signoff_early() {
  local config=$1 layout=$2
  signoff run "signoff/$config.toml" --early "$layout" -j "$JOBS" --out "build/signoff/$config.early"
}

# Function
step lock signoff lock
step channel-function signoff_only prx_channel lock,design,bench ci_channel_function
step top-function signoff_only prx_top lock,design,bench ci_top_function
PAIR1=(signoff_only prx_channel mutants ci_channel_mutants)
PAIR2=(signoff_only prx_top mutants ci_top_mutants)
step_pair channel-mutants top-mutants
step channel-coverage signoff_only prx_channel coverage ci_channel_coverage
step top-coverage signoff_only prx_top coverage ci_top_coverage

# Layout through routing
step channel-check-test make channel-check-test
step top-check-test make top-check-test
step channel-flow make channel channel-route channel-gds channel-views channel-routed-check
step channel-early signoff_early prx_channel build/prx_channel/3_place.def
step top-flow make top top-route top-gds
step top-early signoff_early prx_top build/prx_top/3_place.def

# Routed layouts: legal cells and macros, supplies, routes and router DRC, slack at both corners
step channel-layout signoff_only prx_channel placement,macros,grid,routing,slack ci_channel_layout
step top-layout signoff_only prx_top placement,macros,grid,routing,slack ci_top_layout

# Netlists of the flow's last stage
FINAL="CH_FINAL_NETLIST=build/prx_channel/6_final.v TOP_FINAL_NETLIST=build/prx_top/6_final.v"
step channel-equiv make channel-equiv $FINAL
step top-equiv make top-equiv $FINAL
step channel-scan-sim make channel-scan-sim $FINAL
step top-scan-sim make top-scan-sim $FINAL
step channel-xcheck make channel-xcheck $FINAL
step top-xcheck make top-xcheck $FINAL
step netlist-check-tests make equiv-test xcheck-test scan-sim-test $FINAL
step vt-share make channel-vt-share top-vt-share vt-share-test

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
