# Scan flop swap
set level $::env(LEVEL)
source flow/$level/settings.tcl
set input_db $build_dir/1_floorplan.odb
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same drive and Vt. The
# masters differ in pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# Drive the test enable of every synthesized clock gate from scan_en, so
# that shifting clocks the gated registers too
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}
puts "scan: $gates clock gates enabled by scan_en"

write_db $build_dir/2_scan.odb
