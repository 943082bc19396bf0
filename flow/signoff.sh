#!/usr/bin/env bash
# Rebuild and sign off both levels, then the revisions A1 and B0

# The top is synthesized and placed on the placed lane's abstract while the lane routes,
# and its clock tree waits for the routed lane's views. Every step runs even when an
# earlier one failed, as long as its inputs exist, and the script fails at the end if
# any step did. Each step's start and end go to build/signoff/times.txt.
set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
LANE_CORES=${LANE_CORES:-6}
TOP_CORES=${TOP_CORES:-8}
# The top's detailed routing starts once the lane is routed and its views are written,
# when only the lane's sign-off still runs beside it, so it takes more threads.
TOP_ROUTE_CORES=${TOP_ROUTE_CORES:-12}
# The revisions follow the base unless REVISIONS=0. ECO two's layout runs beside the
# top's routing, on fewer threads and at a lower priority.
REVISIONS=${REVISIONS:-1}
ECO_CORES=${ECO_CORES:-4}
# With RESUME=1 a step that passed before on the same sources is not run again, so that a
# stopped run can go on. Each step's key is the hash of the tracked files it can read and
# its command line, and the documents are never part of it.
RESUME=${RESUME:-0}
out=build/signoff
times=$out/times.txt
logs=$out/logs
stamps=$out/stamps
mkdir -p "$out" "$logs" "$stamps"
if [ "$RESUME" = 1 ]; then
  echo "$(date -u +%FT%TZ) resume at $(git rev-parse --short HEAD)" >> "$times"
else
  : > "$times"
  rm -f "$stamps"/*
fi
rm -f "$out"/*.failed "$out"/*.done

# Hash the sources of one group of steps
# The base's steps read neither the revisions' patches and configurations nor the
# pending list, and its checks read the pending list too.
if ! git rev-parse --git-dir > /dev/null; then
  echo "signoff.sh: the step keys need a git checkout"
  exit 1
fi
documents=(':!doc' ':!runs' ':!README.md')
base_sources=("${documents[@]}" ':!eco' ':!signoff/pending' ':!signoff/fgu_a1.toml'
  ':!signoff/fgu_b0.toml' ':!signoff/fgu_lane_b0.toml')
sources_key() {
  { git ls-files -s -- . "$@"; git diff HEAD -- . "$@"; } | sha256sum | cut -c1-16
}
key_base=$(sources_key "${base_sources[@]}")
key_base_checks=$(sources_key "${base_sources[@]}" 'signoff/pending')
key_revisions=$(sources_key "${documents[@]}")

# Run one step, log it and time it
# The first argument is the step's name and the second its sources' key.
step() {
  local name=$1 key=$2
  shift 2
  local stamp="$key $*"
  if [ "$RESUME" = 1 ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$stamp" ]; then
    echo "$(date -u +%FT%TZ) skip $name, passed on the same sources" >> "$times"
    echo "signoff.sh: $name passed before on the same sources"
    return 0
  fi
  rm -f "$stamps/$name"
  echo "$(date -u +%FT%TZ) start $name" >> "$times"
  echo "signoff.sh: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$(date -u +%FT%TZ) end $name pass" >> "$times"
    echo "$stamp" > "$stamps/$name"
  else
    echo "$(date -u +%FT%TZ) end $name FAIL" >> "$times"
    echo "signoff.sh: $name FAILED, see $logs/$name.log"
    touch "$out/$name.failed"
    return 1
  fi
}

# Wait for another branch's marker
wait_for() {
  while [ ! -f "$out/$1.done" ]; do sleep 30; done
}

# Simulate the RTL in four states, and each revision's RTL
(
  step fourstate "$key_base_checks" $MAKE --no-print-directory fourstate
  if [ "$REVISIONS" = 1 ]; then
    step fourstate-a1 "$key_revisions" $MAKE --no-print-directory eco-fourstate-a1
    step fourstate-b0 "$key_revisions" $MAKE --no-print-directory eco-fourstate-b0
  fi
) &
fourstate=$!

# Place the lane, and write the views that the top is placed on
step lane-place "$key_base" $MAKE --no-print-directory flow-lane-place FLOW_CORES=$LANE_CORES
step lane-views-placed "$key_base" $MAKE --no-print-directory flow-lane-views FLOW_VIEW_STAGE=3_place

# Route the lane, write its views and sign it off
# The views are written again only once the top is placed, since each placement step
# reads them.
(
  step lane-route "$key_base" $MAKE --no-print-directory flow-lane-finish FLOW_CORES=$LANE_CORES
  wait_for top_placed
  step lane-views "$key_base" $MAKE --no-print-directory flow-lane-views FLOW_VIEW_STAGE=6_final
  touch "$out/lane_views.done"
  step lane-signoff "$key_base_checks" $SIGNOFF run signoff/fgu_lane.toml -j 4 --out $out/fgu_lane.full $SIGNOFF_FLAGS
  step scan-lane "$key_base_checks" $MAKE --no-print-directory scan-lane
  step targets-lane "$key_base_checks" $MAKE --no-print-directory targets-lane
  touch "$out/lane_signed.done"
  # Revision B0's lane: ECO two on the routed A0 lane, its views for the B0 top, its
  # sign-off and scan shift
  # These run niced, because the top's routing beside them is the longer path.
  if [ "$REVISIONS" = 1 ]; then
    step eco-two-layout "$key_revisions" nice -n 10 $MAKE --no-print-directory eco-two-layout FLOW_CORES=$ECO_CORES &&
      step eco-two-views "$key_revisions" nice -n 10 $MAKE --no-print-directory eco-two-views
    touch "$out/b0_views.done"
    step lane-b0-signoff "$key_revisions" nice -n 10 $SIGNOFF run signoff/fgu_lane_b0.toml -j 4 --out $out/fgu_lane_b0.full $SIGNOFF_FLAGS
    step scan-lane-b0 "$key_revisions" $MAKE --no-print-directory eco-scan-lane-b0
    touch "$out/lane_b0_signed.done"
  fi
) &
lane=$!

# Place the top meanwhile, then build its tree on the routed lane's views
# The later stages run by their do- targets, because make would otherwise take the
# rewritten views for a change of the top's inputs and start again from synthesis.
(
  step top-place "$key_base" $MAKE --no-print-directory flow-top-place FLOW_CORES=$TOP_CORES
  touch "$out/top_placed.done"
  wait_for lane_views
  if [ -f "$out/lane-views.failed" ]; then
    touch "$out/top-cts.failed"
    exit 1
  fi
  step top-cts "$key_base" $MAKE --no-print-directory flow-top-do-cts FLOW_CORES=$TOP_CORES &&
    step top-route "$key_base" $MAKE --no-print-directory flow-top-do-route FLOW_CORES=$TOP_ROUTE_CORES &&
    step top-fill "$key_base" $MAKE --no-print-directory flow-top-do-6_1_fill flow-top-do-6_1_fill.sdc FLOW_CORES=$TOP_CORES &&
    step top-eco "$key_base" $MAKE --no-print-directory flow-top-eco FLOW_CORES=$TOP_CORES &&
    step top-fix "$key_base" $MAKE --no-print-directory flow-top-fix FLOW_CORES=$TOP_ROUTE_CORES

  # Sign off the top, then time both base levels flat, beside the revisions
  (
    step top-signoff "$key_base_checks" nice -n 5 $SIGNOFF run signoff/fgu.toml -j 10 --out $out/fgu.full $SIGNOFF_FLAGS
    step scan-top "$key_base_checks" $MAKE --no-print-directory scan-top
    step targets-top "$key_base_checks" $MAKE --no-print-directory targets-top
    wait_for lane_signed
    step flat-timing "$key_base_checks" $MAKE --no-print-directory flat-timing TARGETS_THREADS=8
  ) &
  checks=$!

  # Revisions A1 and B0 at the top: ECO one on the A0 top after its ECO stage, then the
  # A1 top's checks beside the B0 top, which is the A1 top merged with the B0 lane
  # ECO one routes after the base's metal fix, since two routings of the top do not fit in
  # memory together.
  if [ "$REVISIONS" = 1 ]; then
    step eco-one-route "$key_revisions" $MAKE --no-print-directory eco-one-route FLOW_CORES=$TOP_ROUTE_CORES &&
      step eco-one-stage "$key_revisions" $MAKE --no-print-directory eco-one-stage FLOW_CORES=$TOP_ROUTE_CORES &&
      step eco-one-fix "$key_revisions" $MAKE --no-print-directory eco-one-fix FLOW_CORES=$TOP_ROUTE_CORES
    (
      step a1-signoff "$key_revisions" $SIGNOFF run signoff/fgu_a1.toml -j 10 --out $out/fgu_a1.full $SIGNOFF_FLAGS
      step scan-a1 "$key_revisions" $MAKE --no-print-directory eco-scan-a1
      step targets-a1 "$key_revisions" $MAKE --no-print-directory eco-targets-a1
      step flat-timing-a1 "$key_revisions" $MAKE --no-print-directory eco-flat-a1 TARGETS_THREADS=8
    ) &
    a1=$!
    wait_for b0_views
    step eco-b0-layout "$key_revisions" $MAKE --no-print-directory eco-b0-layout FLOW_CORES=$TOP_CORES
    step b0-signoff "$key_revisions" $SIGNOFF run signoff/fgu_b0.toml -j 10 --out $out/fgu_b0.full $SIGNOFF_FLAGS
    step scan-b0 "$key_revisions" $MAKE --no-print-directory eco-scan-b0
    step targets-b0 "$key_revisions" $MAKE --no-print-directory eco-targets-b0
    wait_for lane_b0_signed
    step flat-timing-b0 "$key_revisions" $MAKE --no-print-directory eco-flat-b0 TARGETS_THREADS=8
    wait $a1
  fi
  wait $checks
) &
top=$!

wait $fourstate $lane $top

# Report
cat "$times"
if ls "$out"/*.failed > /dev/null 2>&1; then
  echo "signoff.sh: failed steps: $(cd "$out" && ls *.failed | sed 's/\.failed$//' | tr '\n' ' ')"
  exit 1
fi
echo "signoff.sh: every step passed"
