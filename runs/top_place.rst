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
times it at 10 ns in shift, so these paths are not real at 1 GHz.

Second placement
----------------

Three changes went into the next run (top-place-2):

- The flow times ``scan_en`` over the ten core cycles of a shift period
  (``flow/load.tcl``). The enable changes only between shift and capture.
  No testbench assertion shows this yet; the scan shift simulation is to
  carry it.
- Behind the ``scan_en`` paths, every path more than 9 ps late was a
  partition restart reset, running unregistered up to 800 um from the
  control block (-281 ps at ``u_part7``). Each control link now registers
  its partition's reset beside the partition (commit ec97155).
- The scan outputs of partitions 4 to 7 then missed by 57 ps, from the
  isolation bit through the clamps to the south edge. Nothing samples them
  at speed in the functional modes, so their output budget there is 100 ps.

============ =========== ===========
Figure       top-place-1 top-place-2
============ =========== ===========
WNS (ps)     -345.7      -1.7
TNS (ps)     -555,005    -3.8
SLVT share   not kept    0.1%
============ =========== ===========

The worst paths now end in the gather router of link 6. The placed top
still breaks the slew limit on 64 pins, worst on ``test_mode`` (1,300 ps
against 320) and the nets it drives: repair skips an input under case
analysis, so the port needs its own buffer. Not yet run: clock tree,
routing, hold.
