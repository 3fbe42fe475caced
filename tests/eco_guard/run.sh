#!/bin/bash
# The routed ECO's guard, seen to pass a round's route and to stop a full reroute that was cut short.
# Usage: tests/eco_guard/run.sh [WORK_HOME], from the project's root. Takes a few minutes.
set -uo pipefail
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=${1:-build/eco_guard}
ORFS=(make --no-print-directory -f "$FLOW_HOME/Makefile" FLOW_HOME="$FLOW_HOME"
      DESIGN_CONFIG=tests/eco_guard/config.mk WORK_HOME="$WORK" NUM_CORES=2)
RESULTS=$WORK/results/asap7/eco_guard/base
LOGS=$WORK/logs/asap7/eco_guard/base
REPORTS=$WORK/reports/asap7/eco_guard/base
OBJECTS=$WORK/objects/asap7/eco_guard/base
fail() { echo "eco guard test: FAIL: $*"; exit 1; }

"${ORFS[@]}" route >"$WORK.route.log" 2>&1 || fail "the flow did not reach a routed database ($WORK.route.log)"
test -s "$RESULTS/5_route.odb" || fail "no 5_route.odb"
ECO_STEP=extract "${ORFS[@]}" RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run \
  >/dev/null 2>&1 || fail "extraction failed"

# Good input: the round's repair and its route, as in the flow
rm -f "$RESULTS/6_1_fill.odb" "$RESULTS/6_1_fill_patch.odb"
"${ORFS[@]}" RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_good run >/dev/null 2>&1 \
  || fail "the ECO's repair stopped ($LOGS/6_0_eco_good.log)"
grep -q "FLW-0960" "$LOGS/6_0_eco_good.log" && fail "the block met timing, so the ECO rerouted nothing"
grep -q "FLW-0962" "$LOGS/6_0_eco_good.log" || fail "the ECO reported no changes"
test -s "$RESULTS/6_1_fill_patch.odb" || fail "the ECO wrote no patch"
attempt=1
until ECO_ROUTE_ATTEMPT=$attempt "${ORFS[@]}" RUN_SCRIPT=flow/scripts/eco_route.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_good_route_$attempt run >/dev/null 2>&1; do
  test -e "$OBJECTS/6_eco_retry" || fail "the ECO's route stopped ($LOGS/6_0_eco_good_route_$attempt.log)"
  attempt=$((attempt + 1))
done
test -s "$RESULTS/6_1_fill.odb" || fail "the ECO's route wrote no database"
grep "reroute:\|route session\|routing violations" "$REPORTS/6_eco.rpt"

# Bad input: the same patch with every signal net unrouted (the route's last attempt) and the
# router stopped after its first iteration
rm -f "$RESULTS/6_1_fill.odb"
if DETAILED_ROUTE_END_ITERATION=0 ECO_ROUTE_ATTEMPT=1 "${ORFS[@]}" ECO_REROUTE_ATTEMPTS=1 \
     RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_cut run >/dev/null 2>&1; then
  fail "the ECO passed a reroute cut short ($LOGS/6_0_eco_cut.log)"
fi
grep "routing violations" "$LOGS/6_0_eco_cut.log"
grep -q "FLW-0963" "$LOGS/6_0_eco_cut.log" || fail "the ECO stopped, but not on its guard ($LOGS/6_0_eco_cut.log)"
test -e "$RESULTS/6_1_fill.odb" && fail "the stopped ECO still wrote a database"
echo "eco guard test: PASS (the round's route passed, a full reroute cut short stopped with FLW-0963)"
