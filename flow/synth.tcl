# Synthesis with clock gates
yosys -import

# Gate each group of enabled flops ahead of flop mapping. The ICG's test
# enable is tied low here and driven from scan_en by the scan step.
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    opt_clean
    stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
