# Placed netlist and estimated parasitics
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $::env(ESTIMATE_DB)
source flow/load.tcl

# Write both from the one database, so that names match
set out_dir $::env(ESTIMATE_DIR)
file mkdir $out_dir
estimate_parasitics -placement -spef_file $out_dir/$design.spef

# Leave out physical cells, which have no Liberty
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/$design.v
puts "estimate: wrote $out_dir/$design.v and $design.spef"
