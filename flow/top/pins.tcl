# Top level pins
source flow/top/settings.tcl
set input_db $build_dir/3_macros.odb
source flow/load.tcl
source flow/spread_pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Lane pins beside their own partition: parameters and bitstream west,
# latents east
for {set lane 0} {$lane < 8} {incr lane} {
    set box [[$block findInst u_part$lane] getBBox]
    set span [list [list [expr {[ord::dbu_to_microns [$box yMin]] + 2}] [expr {[ord::dbu_to_microns [$box yMax]] - 2}]]]
    set west [list "prm_valid\[$lane\]"]
    for {set bit [expr {14 * $lane}]} {$bit < 14 * $lane + 14} {incr bit} {
        lappend west "prm_data\[$bit\]"
    }
    lappend west "prm_ready\[$lane\]" "bs_valid\[$lane\]"
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend west "bs_data\[$bit\]"
    }
    lappend west "bs_ready\[$lane\]"
    spread_pins $west west $span
    set east [list "lat_valid\[$lane\]"]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend east "lat_data\[$bit\]"
    }
    lappend east "lat_ready\[$lane\]"
    spread_pins $east east $span
}

# Clock on the west edge at mid height, in the channel between
# partitions 3 and 4
set channel_top [ord::dbu_to_microns [[[$block findInst u_part4] getBBox] yMin]]
set channel_bottom [ord::dbu_to_microns [[[$block findInst u_part3] getBBox] yMax]]
set middle [expr {($channel_top + $channel_bottom) / 2}]
spread_pins clk west [list [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]]

# APB, clocks, resets, switch handshake and test on the south edge
set south {}
foreach name [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
    if {[regexp {^(apb_|pclk|rst_n|prst_n|sw_|scan_|test_mode)} $name]} {
        lappend south $name
    }
}
spread_pins $south south [list [list 4.0 [expr {$die_width - 4.0}]]]

write_db $build_dir/4_pins.odb
