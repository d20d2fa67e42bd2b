#!/usr/bin/env bash
# make signoff: every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. A step that fails is reported and the rest still run.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
failed=()

step() {
    echo "== $*"
    if ! "$@"; then
        echo "FAILED: $*"
        failed+=("$*")
    fi
}

# Partition
step make ems_port-final ems_port-abstract
step signoff run signoff/ems_port.toml --out "$BUILD/signoff/ems_port"
step make scan-shift SCAN_LEVEL=ems_port SCAN_ODB="$BUILD/ems_port/final.odb"

# Top, through its clock tree and routing to GDS
step make ems-place
step make ems-check
step make ems-final
step make flat-timing
step make scan-shift SCAN_LEVEL=ems SCAN_ODB="$BUILD/ems/place.odb" SCAN_PARTITION_STAGE=final
step make ems-bumps
step signoff run signoff/ems.toml --out "$BUILD/signoff/ems"
step make ir-sum

# Function
step make fourstate
step make probe

echo
if [ ${#failed[@]} -ne 0 ]; then
    echo "make signoff: ${#failed[@]} steps failed"
    printf '  %s\n' "${failed[@]}"
    exit 1
fi
echo "make signoff: every step passed"
