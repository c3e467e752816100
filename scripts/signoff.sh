#!/bin/bash
# Build both levels to GDS, run the sign-off command on each, then the
# project's own checks. Every step runs, and the summary lists each result.
set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
# The partition's sign-off runs on 3 jobs: on 8, sign-off's rtl check
# leaves 27 registers of the partition's netlist unpaired and fails, where
# on 3 it pairs them and proves the netlist
part_jobs=${PART_JOBS:-3}
results=()
status=0
logs=build/signoff/steps
rm -rf "$logs"
mkdir -p "$logs"

# Record a step's result
record() {
    local name=$1
    local start=$2
    local code=$3
    if [ "$code" -eq 0 ]; then
        echo "$name: passed in $((SECONDS - start)) s" > "$logs/$name.result"
    else
        echo "$name: FAILED in $((SECONDS - start)) s" > "$logs/$name.result"
    fi
}

step() {
    local name=$1
    shift
    echo "signoff: running $name"
    local start=$SECONDS
    "$@"
    local code=$?
    record "$name" "$start" $code
    results+=("$(cat "$logs/$name.result")")
    [ $code -eq 0 ] || status=1
}

# Run steps one after another in the background, each with its own log
background() {
    (
        for command in "$@"; do
            name=${command%%:*}
            echo "signoff: running $name in the background, log $logs/$name.log"
            start=$SECONDS
            bash -c "${command#*:}" > "$logs/$name.log" 2>&1
            code=$?
            record "$name" "$start" $code
        done
    ) &
}

# Add the results of background steps once they have ended
collect() {
    local pid=$1
    shift
    wait "$pid"
    for name in "$@"; do
        if [ -f "$logs/$name.result" ]; then
            results+=("$(cat "$logs/$name.result")")
        else
            results+=("$name: FAILED, not run")
        fi
        grep -q passed "$logs/$name.result" 2>/dev/null || status=1
    done
}

# The partition's layout, the check of its views against the record and
# its sign-off, beside the top's layout, which reads the views of record.
# The partition routes once the top has: the top's routing (22 to 28 GB)
# beside the partition's routing (18 GB) or ECO rounds (20 GB) would
# overrun the machine's 47 GB, and the top's layout is the longer one.
# flow/Makefile keeps the two routing stages apart in any case.
top_routed="[ -f build/flow/top/11_route.odb.inputs ] || [ -f $logs/top-layout.result ]"
background "part-layout:make -f flow/Makefile build/flow/part/10_grt.odb &&
        until $top_routed; do sleep 60; done &&
        make -f flow/Makefile part-gds part-views part-views-check" \
    "edec_part:grep -q passed $logs/part-layout.result &&
        signoff run signoff/edec_part.toml -j $part_jobs --out build/signoff/edec_part"
partition=$!
step top-layout make -f flow/Makefile top-route

# The top's GDS holds the partition's, so it waits for the partition's
# layout
while [ ! -f "$logs/part-layout.result" ] && kill -0 "$partition" 2>/dev/null; do
    sleep 60
done
if grep -q passed "$logs/part-layout.result" 2>/dev/null; then
    step top-gds make -f flow/Makefile top-gds top-views
    step bumps openroad -exit -no_splash flow/top/bumps.tcl

    # The gate-level checks read the layouts' netlists, so they run beside
    # the two levels' sign-off
    background "iso-sim:make --no-print-directory iso-sim"
    isolation=$!
    background "scan-sim:make --no-print-directory scan-sim" "reset-sim:make --no-print-directory reset-sim" \
        "mbist-sim:make --no-print-directory mbist-sim" "layout-figures:make --no-print-directory layout-figures"
    gates=$!

    # The top's power and IR drop count each partition with the power of
    # the partition's own sign-off run, and its levels check needs that
    # run's result, so the top's sign-off waits for it. Without it the
    # partitions count only what their Liberty states.
    collect "$partition" part-layout edec_part
    step edec_top signoff run signoff/edec_top.toml -j "$jobs" --out build/signoff/edec_top
    collect "$gates" scan-sim reset-sim mbist-sim layout-figures
    collect "$isolation" iso-sim
else
    results+=("top-gds: FAILED, the partition's layout or the check of its views failed")
    status=1
    collect "$partition" part-layout edec_part
fi

# Checks that read both levels' sign-off results
for check in flat-timing ir-spread ir-maps; do
    step "$check" make --no-print-directory "$check"
done

# Hand-off views, with the isolation and IR results of the checks above
step handoff make -f flow/Makefile handoff

printf 'signoff: %s\n' "${results[@]}"
exit $status
