# Top level power grid
source flow/top/settings.tcl
set input_db $build_dir/5_taps.odb
source flow/load.tcl

# Supply nets: partitions 4 to 7 on the switched VDD_SW, the rest on VDD.
# The first rule that matches a pin connects it.
add_global_connection -net VDD_SW -inst_pattern {^u_part[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS -secondary_power VDD_SW

# Cell grid of the columns and channels: rails on M1 and M2, M5 and M6
# straps, M7 straps, and the M8 and M9 mesh under the bumps. The core grid
# is cut over the switched partitions, whose own grid takes their place.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 8.64 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default vias stand too close for the rules between M6 and M7 (34 nm
# against 45) and between M8 and M9, so their cut pitch is widened
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Always-on partitions: their M6 pins tie to the M7 straps above
define_pdn_grid -name partition_on -macro -instances {u_part0 u_part1 u_part2 u_part3} -halo {0 0 0 0}
add_pdn_connect -grid partition_on -layers {M6 M7} -cut_pitch {0.34 0.08}

# Switched partitions: their own M7 to M9 straps of VDD_SW and VSS, fed by
# the bumps above partitions 4 to 7
define_pdn_grid -name partition_switched -macro -instances {u_part4 u_part5 u_part6 u_part7} -halo {0 0 0 0}
add_pdn_stripe -grid partition_switched -layer M7 -width 0.544 -spacing 0.16 -pitch 8.64 -offset 1.0 -nets {VDD_SW VSS}
add_pdn_stripe -grid partition_switched -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 6.0 -nets {VDD_SW VSS}
add_pdn_stripe -grid partition_switched -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 6.0 -nets {VDD_SW VSS}
add_pdn_connect -grid partition_switched -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition_switched -layers {M7 M8}
add_pdn_connect -grid partition_switched -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Pins on the switched grid's M9 straps. Each switched partition's grid
# is an island that its own bumps feed, so its straps are the top's
# VDD_SW and VSS terminals there, as the core grid's are for VDD and VSS.
set block [ord::get_db_block]
set switched_boxes [lmap index {4 5 6 7} {[$block findInst u_part$index] getBBox}]
foreach {net_name signal} {VDD_SW POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType $signal
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            foreach area $switched_boxes {
                if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
                    && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr count
                }
            }
        }
    }
    puts "pdn: $count $net_name pins on the switched grid"
}

write_db $build_dir/6_pdn.odb
