Top clock tree and routing
==========================

The top was placed again with the partition's timing views from its clock
tree stage (part-route-1 before global routing), so that its layout could
start before the partition was routed. Sign-off reads the partition's
routed views; the difference in the partitions' insertion delay between
the two is a known source of hold error at the interfaces.

Placement
---------

The partitions' views carry their insertion delay (326 ps at SS, 208 ps at
FF) in every arc. With ideal clocks, every path out of a partition then
missed by about that much (-319 ps placed). Before the tree, the top's
registers and clock gates are now given that latency, which the tree will
give them when it balances them against the partitions' registers.

``test_mode``, timed as an ordinary input so that repair would buffer it,
reached the partition clock gates 760 ps late and cost repair effort on
paths that sign-off holds constant. It is now freed for the slew repair
alone, and the slew limit held on it.

Clock tree
----------

The tree builder balanced the top against the partitions' registers, as
the specification asks, but at a price: the partition clock pins arrive at
750 to 830 ps at SS and the top's registers at 1,110 to 1,285 ps, against
the partitions' 326 ps of insertion. The registers sit behind up to
1.2 ns of tree, of which OCV takes 5% on every branch that a launch and a
capture do not share. After the tree (top-route-1):

============================== ============
Figure                         After tree
============================== ============
Setup WNS at SS                -703.9 ps
Setup TNS                      -195,160 ps
Hold WNS at FF                 -213.8 ps
Hold buffers                   2,742 (stopped at the limit)
Cells                          39,517
============================== ============

The worst setup path is ``scan_en`` into the APB slave's clock gate under
the 1 ns bound of the clock crossing, with the core clock's mean arrival
(1,197 ps) in its input delay. Sign-off holds ``scan_en`` low in the
functional modes and times it at 10 ns in shift, so the path is the
flow's own. Behind it are the enables of clock gates: the lane input
stages' gates (-403 ps) and the partitions' own gates (-399 ps at
``u_cg_part7``). A clock gate's clock pin arrives ahead of the registers
that it gates by the depth of its branch, and a partition's gate ahead of
the top's registers by the partition's whole insertion, so its enable,
launched by a top register, has 400 ps less than a cycle. This is a class
of its own: it needs the enable launched from the gate's own branch (a
register clocked early, beside the gate), which is an RTL change of the
clock enable block.

Hold at FF is the other class. The top's registers spread over 590 to
710 ps at FF and over 1,110 to 1,285 ps at SS, and with 5% OCV on up to
700 ps of unshared tree, hold repair stopped at its buffer limit with
-136 ps left in an earlier run, and legalization could not place the
6,847 buffers it had inserted (DPL-0036). The buffer limit is now 8% of
the cells.

Global routing
--------------

The first global route (top-route-1, after the tree above, without repair
at this stage) ended with overflow:

===== ========== ========= ==========
Layer Resources  Usage     Overflow
===== ========== ========= ==========
M2    1,270,626  20.7%     3,193
M3    1,521,803  28.0%     86,982
M4    1,173,645  17.9%     1,581
M5    1,091,885  16.5%     6,378
M6    729,873    10.1%     682
M7    725,863    2.6%      59
===== ========== ========= ==========

After global routing the top read -868.9 ps of setup at SS and -310.2 ps
of hold at FF. ``doc/images/edec_top_congestion.png`` (drawn by
``flow/congestion_map.py`` from the router's report) shows where: the
overflow lies in vertical stripes over the partitions, where their
abstracts block M1 to M6, and in the margin above ``u_part7`` and the
control block at the south end of the west column. The top's vertical
nets were given M3 over the partitions while M7, the only free layer
there, carried 2.6% of its capacity. The next pass needs the top's nets
that cross a partition held to M7 (a layer range or a region adjustment
over the partitions), and the channel above ``u_part7`` that the frozen
outline now has.

Sign-off
--------

The whole run of ``signoff/edec_top.toml`` on top-route-1, made final from
global routing, ended::

    SIGNOFF FAIL edec_top (not signed off): 12 passed; failed: structure,
    crossings, macros, grid, routing, power, ir, lvs, corners, parasitics,
    slack, clocks, electrical, sdc, constrained, exceptions, levels, record

Design, bench, coverage, mutants, gate simulation, equivalence, the RTL
comparison, size, placement, goals and DRC (418 of 2,088 windows, no
marker) passed. Extraction found no routed net, so every timing, power
and drop check stopped, and routing and LVS found 27,518 nets open. The
other findings:

- macros and grid: the switched grid misses one M6 supply pin of each of
  ``u_part4`` to ``u_part7`` (VSS, or VDD_SW), and 329 VSS and 249 VDD_SW
  shapes over them are cut off;
- crossings: the configuration had no ``[[crossing]]`` entry; entries for
  the switch acknowledge, the APB handshake with its held data and the two
  resets now stand in ``signoff/edec_top.toml``, and a crossings run
  passes;
- structure: ``apb_penable`` is unread (an RTL fault), and the two byte
  address bits, which a word-aligned map does not decode, now have an
  ``[[allow]]`` entry;
- levels: the partition's run is not PASS.

Each failing item stands in ``signoff/pending``.
