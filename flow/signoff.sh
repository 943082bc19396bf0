#!/usr/bin/env bash
# Rebuild and sign off both levels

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

# Simulate the RTL in four states
step fourstate $MAKE --no-print-directory fourstate &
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
) &
top=$!

# Time both levels flat once both are signed off
wait $fourstate $lane $top
step flat-timing $MAKE --no-print-directory flat-timing TARGETS_THREADS=8

# Report
cat "$times"
if ls "$out"/*.failed > /dev/null 2>&1; then
  echo "signoff.sh: failed steps: $(cd "$out" && ls *.failed | sed 's/\.failed$//' | tr '\n' ' ')"
  exit 1
fi
echo "signoff.sh: every step passed"
