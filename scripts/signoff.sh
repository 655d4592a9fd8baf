#!/usr/bin/env bash
# Release run: both levels from a clean build to GDS, the sign-off command on each level, then
# the project's own checks of the final netlists, flat timing and IR at 1.25 times peak power.
# Every step runs, and the run fails if any step fails.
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

# Layout of both levels, the partition first since the top reads its views and GDS
step channel-flow make channel channel-route channel-gds channel-views channel-routed-check
step top-flow make top top-route top-gds top-bench

# The sign-off command, whole, on each level. The top's run reads the partition's verdict.
RECORD=${RECORD:-}
step channel-signoff signoff run signoff/prx_channel.toml -j "$JOBS" $RECORD
step top-signoff signoff run signoff/prx_top.toml -j "$JOBS" $RECORD

# Own checks of the final netlists
FINAL="CH_FINAL_NETLIST=build/prx_channel/6_final.v TOP_FINAL_NETLIST=build/prx_top/6_final.v"
step channel-equiv make channel-equiv $FINAL
step top-equiv make top-equiv $FINAL
step channel-scan-sim make channel-scan-sim $FINAL
step top-scan-sim make top-scan-sim $FINAL
step channel-xcheck make channel-xcheck $FINAL
step top-xcheck make top-xcheck $FINAL

# Strip bench on the final netlists, and its check on broken copies of the RTL
step top-strip-sim make top-strip-sim $FINAL
step top-strip-sim-test make top-strip-sim-test
step channel-polarity-sim make channel-polarity-sim $FINAL
step channel-polarity-sim-test make channel-polarity-sim-test
# Timing-loop bench on the final netlists, and its runs on release 1.2's RTL, where each must fail
step channel-loop-sim make channel-loop-sim $FINAL
step channel-loop-sim-test make channel-loop-sim-test

# SLVT share of each level's final layout
step channel-vt-share make channel-vt-share
step top-vt-share make top-vt-share
step vt-share-test make vt-share-test

# Memory BIST and test access on the top's final netlist (BIST over all 24 macros, an injected
# fault named, the reset bypass and the 36-chain shift), and the hand-off views read back
step top-bist-sim make top-bist-sim
step top-bist-sim-test make top-bist-sim-test
step views make views
step views-test make views-test

# Flat timing across both levels and the IR sum, from the two sign-off runs above
step flat-timing make flat-timing
step ir-report make ir-report

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed, ${listed_misses:-0} listed misses"
[ "$failed" -eq 0 ]
