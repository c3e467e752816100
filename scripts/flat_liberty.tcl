# Kit Liberty of one corner
proc read_kit_liberty {corner copy_dir} {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    file mkdir $copy_dir

    # Read every Vt, taking the oldest release where the kit has two
    # The ICG arcs lose their 'when' condition in a run-time copy. With the
    # enable or the test enable held at 1 by case analysis, OpenSTA otherwise
    # passes no clock edge and leaves every gated register untimed.
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        set kit_file [lindex [lsort [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
        set channel [open $kit_file]
        set text [read $channel]
        close $channel
        set copy $copy_dir/[file tail $kit_file]
        set channel [open $copy w]
        puts -nonewline $channel [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
        close $channel
        read_liberty $copy
    }

    # Read the SRAM views, typical at every corner
    foreach view {fakeram7_64x256 fakeram_256x64} {
        read_liberty $library_dir/$view.lib
    }
}
