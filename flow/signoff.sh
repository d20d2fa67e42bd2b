#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. A step that fails is reported and the rest still run.
# The sign-off command only reads the build, so each level's run goes in the background beside the
# next make steps; two make runs never share the build at once.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS="$BUILD/logs"
mkdir -p "$LOGS"
failed=()

step() {
    echo "== $*"
    if ! "$@"; then
        echo "FAILED: $*"
        failed+=("$*")
    fi
}

# A sign-off run in the background: its log goes to $LOGS/NAME.log, its status to $LOGS/NAME.rc.
background_signoff() {
    local name=$1; shift
    echo "== (background) signoff run $* > $LOGS/$name.log"
    rm -f "$LOGS/$name.rc"
    ( signoff run "$@" > "$LOGS/$name.log" 2>&1; echo $? > "$LOGS/$name.rc" ) &
}

# Wait for a background run and count it; a run that leaves no status has failed.
collect() {
    local name=$1 pid=$2
    wait "$pid"
    tail -5 "$LOGS/$name.log"
    if [ "$(cat "$LOGS/$name.rc" 2>/dev/null)" != 0 ]; then
        echo "FAILED: $name (see $LOGS/$name.log)"
        failed+=("$name")
    fi
}

# Partition
step make ems_port-final ems_port-abstract
background_signoff signoff_ems_port signoff/ems_port.toml --out "$BUILD/signoff/ems_port"
partition_run=$!
step make scan-shift SCAN_LEVEL=ems_port SCAN_ODB="$BUILD/ems_port/final.odb"

# Top, through its clock tree and routing to GDS
step make ems-place
step make ems-check
step make ems-final
step make ems-bumps
collect signoff_ems_port "$partition_run"
background_signoff signoff_ems signoff/ems.toml --out "$BUILD/signoff/ems"
top_run=$!
step make handoff
step make flat-timing
step make lane-report
step make scan-shift SCAN_LEVEL=ems SCAN_ODB="$BUILD/ems/final.odb" SCAN_PARTITION_STAGE=final

# Function
step make fourstate
step make probe

collect signoff_ems "$top_run"
step make ir-sum

echo
if [ ${#failed[@]} -ne 0 ]; then
    echo "make signoff: ${#failed[@]} steps failed"
    printf '  %s\n' "${failed[@]}"
    exit 1
fi
echo "make signoff: every step passed"
