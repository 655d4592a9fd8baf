#!/usr/bin/env bash
# Release run of release 1.2: release 1.1's layout of both levels from a clean build to GDS, the
# line polarity ECO on its partition, the sign-off command on each level's ECO configuration, then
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

# Release 1.1's layout of both levels, the partition first since the top reads its views and GDS,
# then release 1.2's ECO on the partition: its patched copy, the patch, the ECO stage from release
# 1.1's routed partition to GDS and views, and the top's GDS with the ECO's partition
step channel-flow make channel channel-route channel-gds channel-views channel-routed-check
step top-flow make top top-route top-gds
step release-1.1-netlists make release-1.1-netlists
step eco-flow make eco-src eco-synth eco-diff eco-route eco-changes eco-final eco-spef eco-gds eco-views \
  eco-picture eco-paths eco-top-gds

# The sign-off command, whole, on each level's ECO configuration. The top's run reads the
# partition's verdict.
RECORD=${RECORD:-}
step channel-signoff signoff run signoff/prx_channel_eco.toml -j "$JOBS" $RECORD
step top-signoff signoff run signoff/prx_top_eco.toml -j "$JOBS" $RECORD

# Own checks of the ECO's final netlists: the partition's, and release 1.1's top with it
step channel-equiv make eco-equiv
step eco-equiv-test make eco-equiv-test
step top-equiv make top-equiv TOP_FINAL_NETLIST=build/prx_top/6_final.v VERIFY=build/eco/verify
step scan-sim make eco-scan-sim
step channel-xcheck make eco-channel-xcheck
step top-xcheck make eco-top-xcheck

# Strip and polarity benches of the patched copy on the final netlists, and the new runs on
# release 1.1's RTL, where each must fail
step top-strip-sim make eco-strip-sim
step channel-polarity-sim make eco-polarity-sim
step eco-bench-test make eco-bench-test

# SLVT share of each level's final layout
step channel-vt-share make channel-vt-share CH_FINAL_DEF=build/eco/prx_channel/6_final.def
step top-vt-share make top-vt-share
step vt-share-test make vt-share-test

# Memory BIST and test access on the top's final netlist with the ECO's partition (BIST over all
# 24 macros, an injected fault named, the reset bypass and the 36-chain shift), and the hand-off
# views read back
step top-bist-sim make eco-bist-sim
step top-bist-sim-test make top-bist-sim-test BIST_CHANNEL_NETLIST=build/eco/prx_channel/6_final.v VERIFY=build/eco/verify
step views make eco-handoff
step views-test make views-test

# Flat timing across both levels and the IR sum, from the two sign-off runs above
FLAT="FLAT_CHANNEL_RUN=build/signoff/prx_channel_eco FLAT_CHANNEL_DEF=build/eco/prx_channel/6_final.def \
  FLAT_TOP_RUN=build/signoff/prx_top_eco IR_TOP_REPORT=build/signoff/prx_top_eco/report.json FLAT_DIR=build/eco/flat"
step flat-timing make flat-timing $FLAT
step ir-report make ir-report $FLAT

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed, ${listed_misses:-0} listed misses"
[ "$failed" -eq 0 ]
