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
# top's routing, on fewer threads.
REVISIONS=${REVISIONS:-1}
ECO_CORES=${ECO_CORES:-4}
out=build/signoff
times=$out/times.txt
logs=$out/logs
mkdir -p "$out" "$logs"
: > "$times"
rm -f "$out"/*.failed "$out"/*.done

# Run one step, log it and time it
step() {
  local name=$1
  shift
  echo "$(date -u +%FT%TZ) start $name" >> "$times"
  echo "signoff.sh: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$(date -u +%FT%TZ) end $name pass" >> "$times"
  else
    echo "$(date -u +%FT%TZ) end $name FAIL" >> "$times"
    echo "signoff.sh: $name FAILED, see $logs/$name.log"
    touch "$out/$name.failed"
    return 1
  fi
}

# Simulate the RTL in four states, and each revision's RTL
(
  step fourstate $MAKE --no-print-directory fourstate
  if [ "$REVISIONS" = 1 ]; then
    step fourstate-a1 $MAKE --no-print-directory eco-fourstate-a1
    step fourstate-b0 $MAKE --no-print-directory eco-fourstate-b0
  fi
) &
fourstate=$!

# Place the lane, and write the views that the top is placed on
step lane-place $MAKE --no-print-directory flow-lane-place FLOW_CORES=$LANE_CORES
step lane-views-placed $MAKE --no-print-directory flow-lane-views FLOW_VIEW_STAGE=3_place

# Route the lane, write its views and sign it off
# The views are written again only once the top is placed, since each placement step
# reads them.
(
  step lane-route $MAKE --no-print-directory flow-lane-finish FLOW_CORES=$LANE_CORES
  while [ ! -f "$out/top_placed.done" ]; do sleep 30; done
  step lane-views $MAKE --no-print-directory flow-lane-views FLOW_VIEW_STAGE=6_final
  touch "$out/lane_views.done"
  step lane-signoff $SIGNOFF run signoff/fgu_lane.toml -j 4 --out $out/fgu_lane.full $SIGNOFF_FLAGS
  step scan-lane $MAKE --no-print-directory scan-lane
  step targets-lane $MAKE --no-print-directory targets-lane
  touch "$out/lane_signed.done"
  # Revision B0's lane: ECO two on the routed A0 lane, its views for the B0 top, its
  # sign-off and scan shift
  if [ "$REVISIONS" = 1 ]; then
    step eco-two-layout $MAKE --no-print-directory eco-two-layout FLOW_CORES=$ECO_CORES &&
      step eco-two-views $MAKE --no-print-directory eco-two-views
    touch "$out/b0_views.done"
    step lane-b0-signoff $SIGNOFF run signoff/fgu_lane_b0.toml -j 4 --out $out/fgu_lane_b0.full $SIGNOFF_FLAGS
    step scan-lane-b0 $MAKE --no-print-directory eco-scan-lane-b0
  fi
) &
lane=$!

# Place the top meanwhile, then build its tree on the routed lane's views
# The later stages run by their do- targets, because make would otherwise take the
# rewritten views for a change of the top's inputs and start again from synthesis.
(
  step top-place $MAKE --no-print-directory flow-top-place FLOW_CORES=$TOP_CORES
  touch "$out/top_placed.done"
  while [ ! -f "$out/lane_views.done" ]; do sleep 30; done
  if [ -f "$out/lane-views.failed" ]; then
    touch "$out/top-cts.failed"
    exit 1
  fi
  step top-cts $MAKE --no-print-directory flow-top-do-cts FLOW_CORES=$TOP_CORES &&
    step top-route $MAKE --no-print-directory flow-top-do-route FLOW_CORES=$TOP_ROUTE_CORES &&
    step top-fill $MAKE --no-print-directory flow-top-do-6_1_fill flow-top-do-6_1_fill.sdc FLOW_CORES=$TOP_CORES &&
    step top-eco $MAKE --no-print-directory flow-top-eco FLOW_CORES=$TOP_CORES
  step top-signoff $SIGNOFF run signoff/fgu.toml -j 10 --out $out/fgu.full $SIGNOFF_FLAGS
  step scan-top $MAKE --no-print-directory scan-top
  step targets-top $MAKE --no-print-directory targets-top
  # Time both base levels flat once both are signed off, beside the revisions
  (
    while [ ! -f "$out/lane_signed.done" ]; do sleep 30; done
    step flat-timing $MAKE --no-print-directory flat-timing TARGETS_THREADS=8
  ) &
  flat=$!
  # Revisions A1 and B0 at the top: ECO one on the A0 top after its ECO stage, and the
  # A1 top timed and merged with the B0 lane
  if [ "$REVISIONS" = 1 ]; then
    step eco-one-layout $MAKE --no-print-directory eco-one-layout FLOW_CORES=$TOP_ROUTE_CORES
    step a1-signoff $SIGNOFF run signoff/fgu_a1.toml -j 10 --out $out/fgu_a1.full $SIGNOFF_FLAGS
    step scan-a1 $MAKE --no-print-directory eco-scan-a1
    step targets-a1 $MAKE --no-print-directory eco-targets-a1
    step flat-timing-a1 $MAKE --no-print-directory eco-flat-a1 TARGETS_THREADS=8
    while [ ! -f "$out/b0_views.done" ]; do sleep 30; done
    step eco-b0-layout $MAKE --no-print-directory eco-b0-layout FLOW_CORES=$TOP_CORES
    step b0-signoff $SIGNOFF run signoff/fgu_b0.toml -j 10 --out $out/fgu_b0.full $SIGNOFF_FLAGS
    step scan-b0 $MAKE --no-print-directory eco-scan-b0
    step targets-b0 $MAKE --no-print-directory eco-targets-b0
    step flat-timing-b0 $MAKE --no-print-directory eco-flat-b0 TARGETS_THREADS=8
  fi
  wait $flat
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
