#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_rounds.sh  Route sessions and electrical rounds of the ECO stage
# ----------------------------------------------------------------------------
# Usage: eco_rounds.sh IN OUT
# Routes IN, the repaired block, then runs up to ECO_ELECTRICAL_ROUNDS
# rounds. A round extracts the routed block, runs the electrical session
# (flow/scripts/eco.tcl, ECO_STEP=electrical: slew, func setup and hold) and the
# scan_shift hold session on the same extraction, and routes again if either
# changed the block; a session with nothing to do ends with status 5. The
# rounds stop at the first that changes nothing, and the last routed block
# is copied to OUT. The Makefile's exported BUILD_DIR, KIT_DIR and TOP reach
# the sessions, and OR_TCL, LOGS, ECO_ROUTE_SESSIONS and
# ECO_ELECTRICAL_ROUNDS come from it too.
set -uo pipefail
in=$1
out=$2

# fail LOG: the last lines of a session's log, and the stage stops.
fail() {
    tail -40 "$1"
    echo "[eco] failed, see $1"
    exit 1
}

# route IN OUT LOG: up to ECO_ROUTE_SESSIONS sessions, each on the database
# that the last one cleared. A session that stops on DRT-1231 clears the nets
# at the pin and ends with status 3, and a new session routes again, because
# a second route in the same session keeps the markers of the first.
route() {
    local odb=$1 status=0
    rm -f "$BUILD_DIR/eco_retry.odb"
    : > "$3"
    for session in $(seq "$ECO_ROUTE_SESSIONS"); do
        status=0
        env ECO_STEP=route ECO_ROUTE_SESSION="$session" SDC=constraints/flow.sdc ODB_IN="$odb" ODB_OUT="$2" \
            REPORT_DIR="$BUILD_DIR" $OR_TCL flow/scripts/eco.tcl >> "$3" 2>&1 || status=$?
        [ $status -eq 3 ] || break
        odb=$BUILD_DIR/eco_retry.odb
    done
    [ $status -eq 0 ] || fail "$3"
}

echo "[eco_route] up to $ECO_ROUTE_SESSIONS sessions, see $LOGS/eco_route.log"
route "$in" "$BUILD_DIR/eco_routed.odb" "$LOGS/eco_route.log"
odb=$BUILD_DIR/eco_routed.odb

for round in $(seq "$ECO_ELECTRICAL_ROUNDS"); do
    log=$LOGS/eco_round_$round.log
    echo "[eco_round] round $round: extraction, electrical and scan_shift hold sessions, see $log"
    env ECO_STEP=extract ECO_SPEF=eco_round ODB_IN="$odb" REPORT_DIR="$BUILD_DIR" \
        $OR_TCL flow/scripts/eco.tcl > "$log" 2>&1 || fail "$log"
    changed=$odb
    status=0
    env ECO_STEP=electrical ECO_ROUND="$round" ECO_SPEF=eco_round SDC=constraints/flow.sdc ODB_IN="$odb" \
        ODB_OUT="$BUILD_DIR/eco_sized.odb" REPORT_DIR="$BUILD_DIR" $OR_TCL flow/scripts/eco.tcl >> "$log" 2>&1 || status=$?
    [ $status -eq 0 ] && changed=$BUILD_DIR/eco_sized.odb
    [ $status -eq 0 ] || [ $status -eq 5 ] || fail "$log"
    status=0
    env ECO_STEP=scan_hold ECO_ROUND="$round" ECO_SPEF=eco_round SDC=constraints/scan_shift.sdc ODB_IN="$changed" \
        ODB_OUT="$BUILD_DIR/eco_sized_scan.odb" REPORT_DIR="$BUILD_DIR" $OR_TCL flow/scripts/eco.tcl >> "$log" 2>&1 || status=$?
    [ $status -eq 0 ] && changed=$BUILD_DIR/eco_sized_scan.odb
    [ $status -eq 0 ] || [ $status -eq 5 ] || fail "$log"
    grep "^eco: round\|^eco: scan_shift" "$log"
    [ "$changed" = "$odb" ] && break
    echo "[eco_route] round $round, see $LOGS/eco_route_$round.log"
    route "$changed" "$BUILD_DIR/eco_routed_$round.odb" "$LOGS/eco_route_$round.log"
    odb=$BUILD_DIR/eco_routed_$round.odb
    # The last round's route is judged by no round: say so. In run 026 the
    # third round routed and sign-off then found 3 setup endpoints failing.
    [ "$round" -eq "$ECO_ELECTRICAL_ROUNDS" ] && echo "eco: WARNING the last of $ECO_ELECTRICAL_ROUNDS rounds routed, and no round judged that route"
done
cp "$odb" "$out"
