#!/bin/bash
# Run one flow stage, unless the content of its inputs is unchanged
#
#   flow/run_stage.sh TARGET LOG INPUT... -- COMMAND...
#
# make decides by dates, so a stage whose inputs were rebuilt identical
# only gets its target touched. The inputs' digest is kept beside the target.
set -euo pipefail

target=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

# Compare the inputs' digest with the last run's
digest=$(sha256sum "${inputs[@]}" | sha256sum | cut -d' ' -f1)
stamp=$target.inputs
if [ -f "$target" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage: $target kept, inputs unchanged"
    touch "$target"
    exit 0
fi

# Run the stage and record what it was built from
# A failed stage's database is kept aside for inspection, so that make
# never takes it for a finished one
rm -f "$stamp"
if ! "$@" 2>&1 | tee "$log"; then
    [ -f "$target" ] && mv "$target" "$target.failed"
    echo "stage: $target failed, see $log" >&2
    exit 1
fi
if [ ! -f "$target" ]; then
    echo "stage: $target was not written" >&2
    exit 1
fi
echo "$digest" > "$stamp"
