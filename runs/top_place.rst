Top placement at 1.0 GHz
========================

The top was synthesized with the partition as a macro (its abstract LEF and
Liberty views from the placed partition), floorplanned as one column of
eight partitions with 12 um channels, and placed (top-place-1). The die is
232.8 by 868.3 um.

The run missed by 345.7 ps, with a TNS of -555 ns. The worst paths start at
``scan_en``, which the flow leaves free so that shift paths get hold repair,
and which reaches every partition and every scan flop of the top across the
whole column within one 1 ns cycle::

    scan_en (in)                       310.2
    u_part7/scan_en (edec_part)        871.1   data arrival time
                                       -345.7   slack (VIOLATED)

Sign-off holds ``scan_en`` by case analysis in the functional modes and
times it at 10 ns in shift, so these paths are not real at 1 GHz. The flow's
own constraints must time ``scan_en`` at the shift period. Paths behind the
``scan_en`` ones were not yet read. The placed top WNS target of -50 ps is
not met, and this run is the next work.
