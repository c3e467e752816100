#!/bin/bash
# Build both levels to GDS, run the sign-off command on each, then the
# project's own checks. Every step runs, and the summary lists each result.
set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
results=()
status=0

step() {
    local name=$1
    shift
    echo "signoff: running $name"
    local start=$SECONDS
    if "$@"; then
        results+=("$name: passed in $((SECONDS - start)) s")
    else
        results+=("$name: FAILED in $((SECONDS - start)) s")
        status=1
    fi
}

# Layout of both levels and the top's bump plan
step flow make -f flow/Makefile part-gds part-views top-gds top-views
step bumps openroad -exit -no_splash flow/top/bumps.tcl

# The sign-off command, partition first
step edec_part signoff run signoff/edec_part.toml -j "$jobs" --out build/signoff/edec_part
step edec_top signoff run signoff/edec_top.toml -j "$jobs" --out build/signoff/edec_top

# Own checks
for check in flat-timing layout-figures ir-spread ir-maps scan-sim reset-sim iso-sim mbist-sim; do
    step "$check" make --no-print-directory "$check"
done

# Hand-off views, with the isolation and IR results of the checks above
step handoff make -f flow/Makefile handoff

printf 'signoff: %s\n' "${results[@]}"
exit $status
