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
listed_misses=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  # A step whose name is a row of signoff/pending is a listed miss: its failure is reported and
  # counted apart, and its passing fails, since the row must then go
  local listed=0
  grep -q "^$name " signoff/pending && listed=1
  if "$@"; then
    if [ "$listed" -eq 1 ]; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name FAILED in $((SECONDS - start)) s: it passed, but signoff/pending lists it"
    else
      passed=$((passed + 1))
      echo "=== $name passed in $((SECONDS - start)) s"
    fi
  elif [ "$listed" -eq 1 ]; then
    listed_misses=$((listed_misses + 1))
    echo "=== $name passed in $((SECONDS - start)) s as a listed miss: it failed, as signoff/pending says"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A long step in the background with its own share of the cores, beside the steps that follow.
# Its output is printed when it is collected.
BACKGROUND=()
step_background() {
  local name=$1 jobs=$2
  shift 2
  mkdir -p build/ci_logs
  ( JOBS=$jobs; step "$name" "$@" ) > "build/ci_logs/$name.log" 2>&1 &
  BACKGROUND+=("$name:$!")
}

collect() {
  local entry name
  for entry in "${BACKGROUND[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    cat "build/ci_logs/$name.log"
    if grep -q "^=== $name passed" "build/ci_logs/$name.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done
  BACKGROUND=()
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
step top-bench make top-bench
step top-function signoff_only prx_top lock,design,bench ci_top_function
step top-strip-rtl make top-strip-sim-rtl
step channel-polarity-rtl make channel-polarity-sim-rtl
step channel-polarity-test make channel-polarity-sim-test
step channel-loop-rtl make channel-loop-sim-rtl
step channel-loop-test make channel-loop-sim-test
step_background top-mutants 6 signoff_only prx_top mutants ci_top_mutants
step channel-mutants signoff_only prx_channel mutants ci_channel_mutants
step channel-coverage signoff_only prx_channel coverage ci_channel_coverage
step top-coverage signoff_only prx_top coverage ci_top_coverage

# Layout through routing
step channel-check-test make channel-check-test
step top-check-test make top-check-test
step channel-flow make channel channel-route channel-gds channel-views channel-routed-check
step channel-early signoff_early prx_channel build/prx_channel/3_place.def
step top-flow make top top-route top-gds
step top-early signoff_early prx_top build/prx_top/3_place.def

# Netlists of the flow's last stage
FINAL="CH_FINAL_NETLIST=build/prx_channel/6_final.v TOP_FINAL_NETLIST=build/prx_top/6_final.v"
step_background top-xcheck 1 make top-xcheck $FINAL

# Routed layouts: legal cells and macros, supplies, routes and router DRC, slack at both corners
step channel-layout signoff_only prx_channel placement,macros,grid,routing,slack ci_channel_layout
step top-layout signoff_only prx_top placement,macros,grid,routing,slack ci_top_layout

step channel-equiv make channel-equiv $FINAL
step top-equiv make top-equiv $FINAL
step channel-scan-sim make channel-scan-sim $FINAL
step top-scan-sim make top-scan-sim $FINAL
step channel-xcheck make channel-xcheck $FINAL
step netlist-check-tests make equiv-test xcheck-test scan-sim-test $FINAL
step vt-share make channel-vt-share top-vt-share vt-share-test

collect

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed, ${listed_misses:-0} listed misses"
[ "$failed" -eq 0 ]
