#!/bin/bash
# Hand-off set of both levels
set -uo pipefail

flow_dir=$1
handoff_dir=$2
iso_log=${HANDOFF_ISO_LOG:-build/gates-power/iso/iso.log}
ir_maps=${HANDOFF_IR_MAPS:-build/checks}
part_signoff=${HANDOFF_PART_SIGNOFF:-build/signoff/edec_part}
ir_spread=${HANDOFF_IR_SPREAD:-build/checks/ir_spread}
missing=()

# Copy one file, or note it as missing
take() {
    local source=$1
    local target=$2
    if [ -f "$source" ]; then
        cp "$source" "$target" || exit 1
        echo "handoff: $source -> $target"
    else
        echo "handoff: missing $source"
        missing+=("$source")
    fi
}

# Copy the views of one level
views() {
    local level=$1
    local design=$2
    shift 2
    local out=$handoff_dir/$design
    rm -rf "$out"
    mkdir -p "$out" || exit 1
    take "$flow_dir/$level/final.gds" "$out/$design.gds"
    take "$flow_dir/$level/$design.lef" "$out/$design.lef"
    for corner in slow typical fast; do
        take "$flow_dir/$level/${design}_$corner.lib" "$out/${design}_$corner.lib"
    done
    take "$flow_dir/$level/final.v" "$out/$design.v"
    take "$flow_dir/$level/final.spef" "$out/$design.spef"
    for mode in "$@"; do
        take "$flow_dir/$level/${design}_$mode.sdc" "$out/${design}_$mode.sdc"
    done
}

# Copy a check's result, unless it is older than a netlist it checked
result() {
    local source=$1
    local target=$2
    shift 2
    local netlist
    for netlist in "$@"; do
        if [ -f "$source" ] && [ "$source" -ot "$netlist" ]; then
            echo "handoff: stale $source, older than $netlist"
            missing+=("$source (stale)")
            return
        fi
    done
    take "$source" "$target"
}

# Copy the IR map and the node voltages of each rail, from the files that
# the map was drawn from (NET in the pattern stands for the rail)
ir() {
    local level=$1
    local design=$2
    local voltages=$3
    shift 3
    for net in "$@"; do
        result "$ir_maps/ir_${level}_$net.png" "$handoff_dir/$design/ir_$net.png" "$flow_dir/$level/final.v"
        result "${voltages//NET/$net}" "$handoff_dir/$design/ir_$net.voltage.csv" "$flow_dir/$level/final.v"
    done
}

echo "handoff: writing $handoff_dir"
views part edec_part func shift
views top edec_top func func_iso shift
take views/edec_top.upf "$handoff_dir/edec_top/edec_top.upf"

# Add the results of the own checks
ir part edec_part "$part_signoff/ir/NET.voltage.csv" VDD VSS
ir top edec_top "$ir_spread/NET.spread_voltage.csv" VDD VDD_SW VSS
result "$iso_log" "$handoff_dir/edec_top/iso_sim.log" "$flow_dir/top/final.v" "$flow_dir/part/final.v"
if [ -f "$iso_log" ] && ! grep -q '^ISO PASS' "$iso_log"; then
    echo "handoff: note $iso_log has no ISO PASS line, so the isolation test did not pass"
fi

# List the checksums of what was handed off
for design in edec_part edec_top; do
    (cd "$handoff_dir/$design" && sha256sum -- * > SHA256SUMS) || exit 1
done
ls -l "$handoff_dir"/edec_part "$handoff_dir"/edec_top

if [ ${#missing[@]} -gt 0 ]; then
    echo "handoff: FAIL, ${#missing[@]} missing or stale:"
    printf 'handoff:   %s\n' "${missing[@]}"
    echo "handoff: the IR maps come from make ir-maps, the node voltages from the partition's sign-off run and the top's make ir-spread, and the isolation log from make iso-sim"
    exit 1
fi
echo "handoff: PASS"
