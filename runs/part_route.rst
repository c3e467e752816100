Partition clock tree and routing
================================

The placed partition of part-place-5 (50,756 cells, -2.5 ps at SS) was
taken through the clock tree, global and detailed routing and fill.

Clock tree
----------

The first tree (part-cts-1, commit 6ff4d69 before its balancing step) read
-111.6 ps of setup after the tree and 13,075 hold endpoints, worst
-385 ps. Two causes were found.

The port budgets still counted from an ideal clock. The SDC takes them
from the registers' mean clock arrival, which it measures only once the
tree exists, so the stages after the tree now read the SDC again with the
tree built. Every input had read 0 ps against a capture clock of about
220 ps at FF::

    0.0    0.0 v input external delay
    7.0    7.0 v scan_in[3] (in)
  215.6  215.6   clock network delay (propagated)
               -224.7   slack (VIOLATED)

``report_clock_skew`` gave 242 ps at SS, but it counts the clock gates'
own clock pins. Over the registers alone the tree is tight: the ungated
registers arrive between 354 and 395 ps and the gated ones between 308 and
392 ps. The worst setup paths ran from a late ungated register into the
context MAC array, whose gated branches arrived early (298 ps against
400 ps, both with OCV). Each clock gate whose registers arrive early by more
than a buffer's delay now gets a buffer in front of its clock pin: 31
buffers, and the worst path went from -111.6 to -81.5 ps before repair.
Options of the tree builder (``-balance_levels``, automatic clustering,
``-no_insertion_delay``, wider macro clustering) were each built once
and measured in the same way; none did better than the default
clustering, and ``-no_insertion_delay`` spread the gated branches from 215
to 442 ps.

The SRAM clocks are taken off the clock net while the tree is built and
then hung on the nearest leaf of the ungated register tree. Left on it, the
tree builder gave them a tree of their own, clocked well ahead of the
registers that feed them. They now arrive with the registers (373 to
397 ps).

With a hold margin of 15 ps, hold repair at FF found 5,634 endpoints and
added 8,700 buffers (59,446 cells). Flat timing needs about 5 ps inside a
partition, and with that margin 2,189 endpoints were repaired for 2.3% of
area, leaving +5.0 ps at FF (part-cts-2, commit 94b7da1). That run's
database was lost: its report called ``report_worst_slack -corner``, which
does not exist, and make deleted the failed stage's database. Reports can
no longer fail a stage.

Routing
-------

The run that reached GDS (part-route-1) built the tree with commit 7fa181f
(20% of the setup endpoints repaired after the tree, hold margin 5 ps),
global routing with the same commit, and detailed routing and fill with
commit 1e02e95. Global routing had no overflow on M2 to M6 (4 extra
passes). Detailed routing ended with no violation after its 4th
iteration.

=============================== ========== ============= ==============
Figure                          After tree Global route  Routed,
                                                         extracted
=============================== ========== ============= ==============
Setup WNS at SS (ps)            -76.2      -79.1         -58.9
Setup TNS (ps)                  -2,495     -1,742        -989
Hold WNS at FF (ps)             +4.8       +5.0          -2.6
Cells (no fill or tap)          55,001     55,548        see sign-off
SLVT share                      9.1%       11.0%         see sign-off
Router violations               n/a        n/a           0
=============================== ========== ============= ==============

The last five setup paths all end in ``u_ctx_mac/fs1_low`` and
``fs1_high``, the first feature stage of the context MAC array: about 25
cells of multiply and add after a neighbor register of the fetch unit,
with the gated MAC branch 50 to 100 ps ahead of the fetch registers. That
is a class for the RTL (one more register in the feature stage) or for
useful skew on those gates, and it stands in the pending list.

The flow's reports count the clock gates' own pins in the skew (262 ps);
over registers alone the partition's tree spreads over about 90 ps.

Sign-off
--------

The whole run of ``signoff/edec_part.toml`` on part-route-1 (configuration
of commit 995e180 before its structure entries) ended::

    SIGNOFF FAIL edec_part (not signed off): 22 passed; failed: structure,
    ir, slack, clocks, electrical, record

Bench, gate simulation from random starts on both netlists, coverage
(99.4% of lines, 98.5% of branches), mutants (90% and 80% caught),
equivalence, crossings, placement, macros, grid, routing (no violation),
DRC (no marker) and LVS passed. What failed:

- setup/func/SS: -58.9 ps over 30 endpoints of ``u_ctx_mac/fs1_*``, the
  same paths that the flow showed;
- hold/func/FF and hold/shift/FF: -1.2 ps on one scan path of the BIST
  engine, which the flow's own extraction read as met;
- clock slew at TT: 98 ps against 60 ps on 59 registers of the anchor
  store's gated rows, each behind an ICGx1 with no buffer after it;
- slew: up to 377 ps against 320 ps at the anchor store's bank selects;
- drop/VDD: 0.56% against 0.5%, in the rows just above the CDF SRAM,
  where the SRAM's grid and halo cut the core's straps
  (``doc/images/edec_part_ir_VDD.png``);
- structure: an always-even gather row bit and the unread ``test_mode``;
  both now have an ``[[allow]]`` entry, and a structure run passes;
- record: the run was made without ``--record``.

Power over the non-anchor pass was 41.96 mW, of which the five SRAMs
20.13 mW (4 mW each, 1.18 mW of it from ``macro_mw``), clock 4.49 mW and
leakage 0.76 mW at TT. The clock reaches the registers after 326 ps at SS
and 189 ps at FF. Each failing item stands in ``signoff/pending``.

Second pass (part-route-2)
--------------------------

The second pass built the tree, global and detailed routing again from
the placement of part-route-1, with commit 3161346:

- every clock gate is an ICGx3 before the tree (64 gates), for the clock
  slew that part-route-1 showed at the anchor store and took for the
  gated rows' ICGx1;
- the hold margin is 10 ps, for the scan path that sign-off read at
  -1.2 ps;
- repair at global routing keeps 20% of slew and load in hand (40 slew
  violations found, 59 buffers) for the bank selects that detailed
  routing took to 377 ps.

=============================== ========== ============= ==============
Figure                          After tree Global route  Routed,
                                                         extracted
=============================== ========== ============= ==============
Setup WNS at SS (ps)            -68.1      -71.2         -59.7
Setup TNS (ps)                  -1,328     -2,844        -1,246
Hold WNS at FF (ps)             +9.2       +9.9          +1.0
Hold buffers                    4,544      493 more
Cells (no fill or tap)          56,131     56,796        53,958 (layout figures)
SLVT share                      8.8%       11.0%         11.5%
Router violations               n/a        n/a           0 (6th iteration)
=============================== ========== ============= ==============

Global routing had no overflow, and detailed routing took 47 minutes on
6 threads::

    0th 15,725   1st 2,626   2nd 1,681   3rd 31   4th 5   5th 5   6th 0

Two fixes of the MAC array's first feature stage were tried and dropped.
Registering the products apart from their sums (one more pipeline stage)
took the first non-anchor latent after a pass change to 24 cycles in the
bench run ``edges``, over the bound of 21, so that RTL change was not
kept. An ECO stage on the routed database of part-route-1 (repair on the
extracted wires, the new and resized cells legalized with the rest
locked, the wires of the 2,674 changed nets taken off, then detailed
routing) brought setup from -58.9 to -43.6 ps and hold from -1.2 to
+10.0 ps, but its detailed routing was at 982,302 violations 60% into its
first iteration, and the stage was stopped. The class fix that remains is
useful skew: the gates of the feature stage's registers arrive 70 ps
ahead of the fetch registers (their branch is balanced against the
register tree's mean), and delaying those gates by that much costs the
shallow stage after them little.

Sign-off of part-route-2
~~~~~~~~~~~~~~~~~~~~~~~~

The whole run of ``signoff/edec_part.toml`` (recorded in
``runs/signoff.csv``) ended::

    SIGNOFF FAIL edec_part (not signed off): 23 passed; failed: slack,
    record; open: ir, clocks, electrical

==================================== ================ ================
Item                                 part-route-1     part-route-2
==================================== ================ ================
Setup at SS                          -58.9 ps         -59.7 ps
Hold at FF                           -1.2 ps          +3.6 ps
Slew over 320 ps                     up to 377 ps     up to 359 ps
Clock slew at TT over 60 ps          98 ps, 59 pins   98.4 ps, 40 pins
VDD drop                             0.564%           0.519%
Power (workload, non-anchor pass)    41.96 mW         41.98 mW
==================================== ================ ================

Hold is met, and its two pending rows and the record row are gone. The
clock slew was not the clock gates': the pins over the limit hang on one
leaf of the ungated register tree (``clkbuf_leaf_35_clk_regs``, a BUFx8
driving 22 registers of the anchor store spread over 29 by 40 um), which
the tree builder's 40 um cluster diameter allows. A smaller diameter is
the fix for the next tree. The slew misses moved from the bank selects to
``u_regs`` (33 pins at SS): detailed routing spent more than the 20%
margin there. Setup is the MAC array's first feature stage, as before.

Third pass (part-route-3)
-------------------------

The third pass placed, built the tree and routed the partition again
(flow of commit 174d3a1; the global-routing script was later restructured
for the top in 9d7697d, with the partition's FastRoute path running the
same commands, and the stage was re-stamped rather than rerun). Four fixes
went into it, each from a report of part-route-2:

- Useful skew. After the gates are balanced to the mean, each clock gate
  or leaf buffer of the tree whose registers miss setup at their inputs
  gets up to six delay buffers while its registers keep 40 ps of slack at
  their outputs. The first feature stage of the MAC array is on the
  ungated tree, so the gates alone did nothing (2 buffers, at
  ``u_dequant``); with the leaves, 44 buffers on 13 leaves of
  ``u_ctx_mac`` took the tree stage from -84 to -42 ps::

      cts: clkbuf_4_6__f_u_ctx_mac\/_14643_ skewed by 5 buffers, input slack -101.5 to 10.5 ps, output slack 184.9 ps
      cts: clkbuf_4_4__f_u_ctx_mac\/_14643_ skewed by 1 buffers, input slack -103.9 to -76.9 ps, output slack 21.2 ps

  The leaves that are left stop at their output slack (``clkbuf_4_4``,
  ``clkbuf_4_2``).
- Sink clusters of at most 16 registers within 20 um (40 um before).
- The SRAM grid's halo at 1 um inside the rows' 2 um halo, so that the
  core's M5 straps reach the rails of the first rows beside each SRAM.
- A fanout limit of 32 for the repair at placement and global routing,
  since one BUFx10 drove 96 register selects of ``u_regs``. The hold
  margin went from 10 to 13 ps.

The whole sign-off run (``--record``) ended::

    SIGNOFF FAIL edec_part (not signed off): 23 passed; failed: rtl, ir,
    electrical; open: slack, clocks

================================ ================ ================
Item                             part-route-2     part-route-3
================================ ================ ================
Setup at SS                      -59.7 ps, 64     -30.2 ps, 60
Hold at FF                       +3.6 ps          +1.5 ps
Slew over 320 ps at SS           33 pins, 359 ps  1 pin, 334 ps
Clock slew at TT over 60 ps      98.4 ps, 40      88.9 ps, 15
VDD drop                         0.519%           0.156%
Power (workload, non-anchor)     41.98 mW         42.33 mW
Cells (placed, with buffers)     53,958           56,436
================================ ================ ================

The drop fell to a third: the band of rows above the CDF SRAM is gone, and
the pending row for it now makes the ir check fail until it is removed.
The clock slew moved to 15 pins of ``u_dequant/u_queue`` behind its clock
gates. Three new failures: ``scan_in[1]`` reaches logic without a buffer
(the setup repair after the tree removes buffers, RSZ-0059, and took the
port's), and the rtl check finds 4 registers of the RTL
(``u_ctx_mac.fs1_high[16]``, ``[34]``, ``[52]``, ``[71]``) missing from
the netlist and 23 ``u_cdf_stage.row_data`` registers without an RTL
partner. The synthesized netlist of this pass already has that; its cause
was not found in this pass. Each stands in ``signoff/pending``.

Fourth pass (part-route-4)
--------------------------

part-route-4 is a clean build of commit e584593 on 8 threads. It carried
three changes: the port buffers marked dont_touch from placement on, so
that the setup repair cannot remove them (RSZ-0059 took ``scan_in[1]``'s
on part-route-3), and released for repair_design and hold repair, which
stop on a kept load (RSZ-3006, RSZ-3009, both seen in this run's first
attempts); BUFx4 in place of BUFx2 as the balancing and useful-skew
buffer; and hold repair after the tree with its stop fixed (the first
attempt stopped at the first kept port buffer, RSZ-3009, and was rerun
from the tree). Placement read as part-route-3's (-2.1 ps, 51,282
cells). Detailed routing ended with no violation after 16,313, 2,714,
1,947, 28, 1, 1 and 0 in its passes, in 1 h 18 min, partly beside
another routing job.

The whole run of ``signoff/edec_part.toml`` (``--record``) ended::

    SIGNOFF FAIL edec_part (not signed off): 22 passed; failed: rtl, grid,
    ir, clocks, electrical; open: slack

================================ ================ ================
Item                             part-route-3     part-route-4
================================ ================ ================
Setup at SS                      -30.2 ps, 60     -27.5 ps, 84
Hold at FF                       +1.5 ps          +3.5 ps
Slew over 320 ps at SS           1 pin, 334 ps    none
Port buffers                     scan_in[1] none  all buffered
RTL registers                    27 unpaired      pass
Clock slew at TT over 60 ps      88.9 ps, 15      87.2 ps, 15
Port skew at SS                  44.5 ps          64.9 ps, 64
Supply pins on no net            none             838
VDD drop                         0.156%           not analysed
Power (workload, non-anchor)     42.33 mW         42.37 mW
================================ ================ ================

The rtl, slew and port-buffer items now pass, and their pending rows
made those checks fail until they were removed. The rtl check's unpaired
registers are gone with no change to synthesis (the synthesized netlist
is bit-identical to part-route-3's), so they came from that run's layout
or the check's pairing and are not explained further. A probe of the
netlist found 17 flops without names (10 read-pointer copies that
``memory_map`` builds, 7 ``u_ctx_fetch.byte_select`` flops that ORFS's
``opt -purge`` rebuilds after its renaming), which pair by function.

Two new failures come from the kept port buffers. global_connect leaves
cells marked dont_touch alone, so the 419 port buffers' 838 supply pins
are on no net, and the drop analysis cannot count their current (the ir
check ends with an error). The final stage now releases them before
global_connect. Port skew rose from 44.5 to 64.9 ps at SS at
``u_ctx_fetch/east_hold[18]``, a port register on a leaf that useful
skew delays. BUFx4 balancing buffers moved the clock slew of
``u_dequant/u_queue`` by 1.7 ps only, so its cause is the clock gates'
own load rather than their input slew.

Clock gates on the register tree (part-tree-2 to part-tree-7)
-------------------------------------------------------------

The worst path of part-route-4 shows why the context MAC array's first
feature stage still missed after balancing and useful skew::

    clk (in)                                      0.047
    delaybuf_15_clk .. delaybuf_18_clk            0.150  (launch branch)
    clkbuf_regs_0_clk .. clkbuf_leaf_53_clk_regs  0.365
    u_ctx_fetch/_6175_/CLK                        0.367
    ...
    clkbuf_0_clk, clkbuf_1_1_0_clk, leaf_13       1.159  (capture branch)
    u_ctx_mac/_29288_/GCLK                        1.207
    u_ctx_mac/fs1_low[51]$_DFFE_PP_/CLK           1.275
    slack                                        -0.0275

The tree builder gives the 64 clock gates a tree of their own from the
clock port, and gives the free registers theirs behind four delay
buffers. A gated register and a free one therefore share no clock path
below the port, and the 5% derates count against about 300 ps of each
branch. The clock stage now hangs each gate on the register tree, on the
latest net near it whose arrival, with the gate's own branch, stays
ahead of the free registers' mean, and removes the gates' old branches
(16 cells). The SRAMs, which sat on the leaf that broke the clock slew
limit (two SRAM clock pins and their wire on ``clkbuf_leaf_59``), now get
a buffer of their own beside the leaf, and useful skew stops where a port
register would pass 30 ps beyond the port registers' mean.

The trials ran the tree step alone on the placement of part-route-4
(``CTS_TREE_ONLY``, 4 threads), and were judged before any repair:

=============================== ============== ============= ==============
Trial                           Free registers Gates after   Worst setup
                                (mean, ps)     hanging       before repair
=============================== ============== ============= ==============
part-tree-2, gates on the nets  360.6 to 419.0 up to 36 ps   not run
                                               late
part-tree-3, a feed buffer      360.6 to 383.8 up to 28 ps   not run
each, 20 ps margin                             late
part-tree-4, one feed buffer    360.6 to 363.1 up to 163 ps  not run
for each net                                   late
part-tree-5, a feed buffer      360.6 to 392.7 27 ps late to stopped (script
each, 45 ps margin                             9 ps early    error)
part-tree-6, as part-tree-5     360.6 to 392.7 20 balancing  -75.7 ps, MAC
                                               buffers       -53.1 ps
part-tree-7, gates on their own 360.6          15 balancing  -110.6 ps, MAC
branches                                       buffers       -97.4 ps
=============================== ============== ============= ==============

The gates' wires, hung directly on the tree's upper nets, slowed every
free register. A feed buffer for each gate beside the net's driver keeps
that to one buffer input. With it the worst setup before repair is 35 ps
better and the MAC array's stage 44 ps better. Total negative slack rose
from -17.5 to -28.2 ns before repair, and hold before repair from -113.0
to -93.6 ps. Trial part-tree-6's script is commit 82fbcbe, which
part-route-5 runs.

Fifth pass (part-route-5)
-------------------------

part-route-5 ran commit 82fbcbe from the placement of part-route-4's
script (the placement stage's inputs were unchanged in content), with the
clock gates on the register tree, the SRAMs' own clock buffers and the
port-register limit on useful skew. Detailed routing ended with no
violation after 16,460, 2,849, 1,958, 73, 16, 16 and 0 (1 h 22 min). The
whole run of ``signoff/edec_part.toml`` (``--record``) ended::

    SIGNOFF FAIL edec_part (not signed off): 24 passed; failed: grid, ir,
    slack, clocks

grid, ir and clocks' port-skew item fail only on pending rows that
nothing fails under any more, and those rows are removed.

================================ ================ ================
Item                             part-route-4     part-route-5
================================ ================ ================
Setup at SS                      -27.5 ps, 84     -14.7 ps, 26
Hold at FF                       +3.5 ps          -3.1 ps, 3
Clock slew at TT over 60 ps      87.2 ps, 15      63.5 ps, 8
Port skew at SS                  64.9 ps          pass
Supply pins on no net            838              none
VDD drop / VSS drop              not analysed     0.411% / 0.382%
Power (workload, non-anchor)     42.37 mW         43.01 mW
================================ ================ ================

The first feature stage of the MAC array now meets; the worst setup
paths run from it into ``feature_head`` and in ``u_lane``. The clock
slew moved to 8 registers that the tree builder hangs directly on upper
tree nets (``u_pass_ctrl/ctl_done`` on a level-4 net), which now also
carry the gates' feed buffers. Hold misses by 3.1 ps on 3 scan paths
between rows of the feature store. An ECO stage on the routed database
was tried in a scratch folder on part-route-4: repair took setup to +3.6
ps and hold at FF to -10.7 ps, and its detailed routing stopped with
DRT-1231 after 81 minutes; it is not part of the flow.

ECO rounds on the routed partition (part-route-6)
-------------------------------------------------

part-route-6 is part-route-5's routed database (commit 82fbcbe) taken
through the new ECO stage, ``flow/eco.tcl``, in two rounds, each on the
routed result of the one before, and then the final stage. A round
extracts the routed wires, sizes up the clock buffers whose registers
break the clock slew target at TT in a session of that corner alone,
repairs slew and load, setup with a margin and hold at SS and FF on the
extracted wires, legalizes the new and resized cells around the locked
old ones, routes again only the nets whose pins changed or moved, and
extracts again. Its detailed routing runs one pass over the new nets and
then the router's repair passes, which work only where violations are.

The first round (setup margin 3 ps, 8 threads, 37 minutes)::

    eco: clock buffer clkbuf_leaf_49_clk_regs at 62.8 ps, BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    eco: clock buffer clkbuf_4_13_0_clk_regs at 63.5 ps, BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco: clock buffer clkbuf_leaf_49_clk_regs at 57.9 ps, BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco: clock buffer clkbuf_4_13_0_clk_regs at 59.7 ps, BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    eco: 319 cells added, 5 resized, 15 changed in Vt only, 1 removed
    eco: 700 nets routed again, 0 routing violations
    eco: worst slack (ps)     before    after
    eco: setup SS              -14.7     -4.6
    eco: hold SS                 6.5     13.5
    eco: setup FF              271.8    272.4
    eco: hold FF                -3.1      7.3

Setup repair reached +3.3 ps on the old wires, and the routed wires of the
changed nets took 8 ps of it (``u_ctx_mac/fs1_low[51]``, -4.6 ps). The
routed net of ``clkbuf_leaf_49_clk_regs``, a BUFx16f leaf of 15 BIST
registers, read 61.4 ps at TT afterwards, and 60.1 ps as a BUFx24, so its
wire and not its drive sets its slew. The second round therefore keeps an
8 ps setup margin, and a clock buffer that is at its largest size and
still over the 60 ps limit is split: ``insert_buffer`` puts a copy among
the farther half of its registers, which get that buffer's delay more,
and the repairs that follow see it. The first round's database was
kept: the script has changed since only in its file names and in the
split rule, which would not have applied in that round (the BUFx24 read
57.6 ps, under the limit).

The second round (margin 8 ps) repaired setup to +4.4 ps on its
estimates, split the BIST leaf (7 of its 15 registers to
``clkbuf_leaf_49_clk_regs_split``) and routed 331 nets again with no
violation; setup read -1.1 ps at ``u_ctx_mac/fs1_low[51]`` once routed.
A sign-off run of that database with ``--only slack,clocks,electrical``
passed hold at FF, clock slew and the electrical checks, and left setup
(-1.079 ps, one endpoint). The path is launched 93 ps after its capture
register is clocked, and its cells are already SLVT::

    399.8  399.8 ^ u_ctx_fetch/_6175_/CLK (SDFHx4_ASAP7_75t_SL)
   1274.1   data arrival time
    306.7 1306.7   clock network delay (propagated)
     -1.1   slack (VIOLATED)

Two third rounds were stopped: another setup repair took the estimate
from -1.1 to -7.1 ps, and repair restricted to Vt swaps (``-sequence
vt_swap``) to -4.0 ps. The third round of the flow therefore repairs no
setup. It delays the clock of each register still short of the 8 ps
margin by one BUFx2 (SLVT), where the paths that the register launches
have 30 ps more than the margin to spare::

    eco: u_ctx_mac/fs1_low[51]$_DFFE_PP_ clocked later through clock_skew_0, its own paths had 353.6 ps
    eco:  6.0 min, 9 registers clocked later
    eco: 43 nets routed again, 0 routing violations

========================= ============ ========== ========== ==========
Worst slack (ps)          part-route-5 round 1    round 2    round 3
========================= ============ ========== ========== ==========
Setup at SS               -14.7        -4.6       -1.1       +8.6
Hold at SS                +6.5         +13.5      +13.7      +13.7
Hold at FF                -3.1         +7.3       +7.9       +7.9
Cells added               n/a          319        17         22
Nets routed again         n/a          700        331        43
Minutes (8 threads)       n/a          37         38         32
========================= ============ ========== ========== ==========

A clean rebuild (part-route-7)
------------------------------

On a new machine, ``make signoff`` ran from a clean checkout of commit
139047a (8 threads, beside the top's scratch runs). The partition went
from synthesis to its views and GDS in 2 h 14 min: synthesis 1 min,
placement 7 min, tree 16 min, global route 12 min, detailed route 46 min,
the three ECO rounds 17, 18 and 12 min, fill and views 6 min. Every stage
repeated part-route-5 and part-route-6 exactly. The router's passes left
16,460, 2,849, 1,958, 73, 16, 16 and 0 violations in both runs.

========================= ============ ============
Figure                    part-route-6 part-route-7
========================= ============ ============
Setup at global route     -38.7 ps     -38.7 ps
ECO cells added by round  319, 17, 22  319, 17, 22
ECO nets routed by round  700, 331, 43 700, 331, 43
Setup after round 3       +8.6 ps      +8.6 ps
Hold at FF after round 3  +7.9 ps      +7.9 ps
========================= ============ ============

The release build (part-route-8)
--------------------------------

A clean clone of commit 5e28d58 with an empty build folder built the
partition on 8 threads, beside the top's scratch runs. The commits that
followed during the build (3e8f6c6, 90410cf, 7c349b5) were pulled before
the stages that read their files ran (global routing, the ECO rounds),
and at commit 1a92123 ``make -f flow/Makefile part-gds part-views`` had
nothing left to do, so the build stands for that commit. Floorplan to
tree took 20 min, global and detailed routing 49 min (16,460, 2,849,
1,958, 73, 16, 16 and 0 violations, as on part-route-7), and the three
ECO rounds 55, 15 and 14 min (the first beside a top ECO round and flat
timing sessions). Rounds one and two repeated part-route-7 (319 and 17
cells added, 700 and 331 nets routed again); round three added 34 cells
and routed 64 nets again, against 22 and 43 on part-route-7, with
setup +8.1 ps and hold +8.0 ps at FF in its own view. Which of the
changed inputs (``flow/eco.tcl``, ``flow/test_inputs.tcl``) made that
difference was not traced. The whole sign-off run (``signoff run
signoff/edec_part.toml --record``, signoff 1.6d, lock compared) ended
``SIGNOFF PASS edec_part: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``:

========================= ============ ============
Figure                    part-route-7 part-route-8
========================= ============ ============
Setup at SS               +6.6 ps      +6.2 ps
Hold at FF                +7.9 ps      +8.0 ps
Cell area                 7,082.1 um2  7,082.9 um2
Power                     43.09 mW     43.09 mW
========================= ============ ============

``runs/signoff.csv`` holds part-route-8's figures.

With the release bars, on the same build in the same clone (pulled to
commit 8bbbce1, whose later changes touch no stage's input), ``signoff
run signoff/edec_part.toml --release`` ended ``SIGNOFF PASS edec_part:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
The lock compared equal, and ``record`` passed 19 of 19 figures against
part-route-8's row of ``runs/signoff.csv``. A first attempt that asked
for ``--release`` and ``--record`` together stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the record is written in a whole
run of its own and the release run compares with it.

The rebuild after the top's power-down mends (part-route-9)
-----------------------------------------------------------

The machine was replaced, so the partition was built again from
synthesis in an empty build folder, at commit a787499 on 8 threads, while
the RTL of the top changed (commits 208a07e and 34a08a1 touch no
partition file). No input of a partition stage has changed since
part-route-8, and every stage repeated it: the router's passes left
16,460, 2,849, 1,958, 73, 16, 16 and 0 violations, and the three ECO
rounds added 319, 17 and 34 cells and routed 700, 331 and 64 nets again,
ending at setup +8.1 ps at SS and hold +8.0 ps at FF in their own view.
The build took 2 h 50 min, beside the top's synthesis, the bench's
mutant runs and a CI run.

The whole sign-off run (``signoff run signoff/edec_part.toml
--record``, signoff 1.6d, lock compared, 3 jobs beside the top's
placement and routing, 65 min) ended ``SIGNOFF PASS edec_part: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Its figures equal part-route-8's but one: the bench's
``bench_latency_cycles`` reads 19 against 18, because the bench now
counts both end cycles and counts a word from the start of its pass
(Linaria-EDEC specification, section "Latency"). Setup is +6.2 ps at SS,
hold +8.0 ps at FF, the cell area 7,082.9 um2 and the power 43.09 mW.
The mutants survive as before (23 and 90), and ``runs/signoff.csv``
holds this run's figures.

With the release bars on the same build, at commit 531cadf that holds
its record, ``signoff run signoff/edec_part.toml --release`` (3 jobs, 74
min) ended ``SIGNOFF PASS edec_part: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, and ``record`` passed 19 of 19
figures.

The partition's views of record (part-route-10)
-----------------------------------------------

The machine was replaced again, and the partition was built from
synthesis in an empty build folder at commit c69a963 on 8 threads, with
the same inputs as part-route-9. Every stage repeated it: the router's
passes left 16,460, 2,849, 1,958, 73, 16, 16 and 0 violations, and the
three ECO rounds added 319, 17 and 34 cells and routed 700, 331 and 64
nets again. In the rounds' own view:

============ ======== ======== ======== ========
Round        Setup SS Hold SS  Hold FF  Minutes
============ ======== ======== ======== ========
before       -14.7    +6.5     -3.1
12_eco       -4.6     +13.5    +7.3     26.4
13_eco       -0.1     +13.6    +8.0     26.6
14_eco       +8.1     +13.6    +8.0     25.8
============ ======== ======== ======== ========

The build took 3 h 17 min, beside a CI run, the bench's runs and the
top's synthesis. The router reported at most 18.9 GB in detailed routing
and 20.1 GB in the ECO rounds.

Its views (abstract LEF, Liberty at SS, TT and FF, and the mean register
clock arrival per corner) are now the partition's views of record in
``views/edec_part`` (commit 8e23f97), which the top's synthesis and layout
read. ``flow/views.tcl`` lost its unused placed mode in the same change,
and the views stage, run again with it on the same routed database,
wrote all seven files identical to the record (``make -f flow/Makefile
part-views-check``: ``7 views compared, 0 differ``). The check fails on a
copy with one Liberty line changed and one clock file removed (``7 views
compared, 2 differ``).

The whole sign-off run on this build at commit 4db2793, with the bench's
new checks of the power-up and the switch contract (``signoff run
signoff/edec_part.toml``, signoff 1.6d, lock compared, 3 jobs beside the
top's stages, 82 min) ended ``SIGNOFF PASS edec_part: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Its ``record``
check matched all 19 figures of ``runs/signoff.csv``: setup +6.2 ps at
SS, hold +8.0 ps at FF and +13.6 ps at SS, the bench's latency 19
cycles.

The rANS loop's substream registers (part-route-11 and -12)
-----------------------------------------------------------

Commit 76c7193 keeps each substream's state in a register of its own and
takes a symbol as soon as its row is ready, so that a parameter word behind
a pause no longer waits for its substream's turn (23 cycles west to east
before, against the bound of 21). The lane gained about 140 flops.

part-route-11 built the partition from synthesis at 76c7193 on 8 threads,
beside top-route-31. Detailed routing ended with no violation after 11,745,
2,382, 1,674, 42, 5, 5 and 0. The first ECO round took setup at SS from
-26.4 to -13.3 ps and hold at FF from -16.4 to +5.3 ps. The second round
stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_ctx_mac/place7997/Y' and net 'u_ctx_mac/net7996' at grid
    (112005, 65265): found route to 4 pins, expected 5

On a copy of the first round's database the same repair stopped in its
first move, on ``u_ctx_fetch/_0469_`` (a route to 1 of 3 pins). A fresh
global route routed no net (``Routed nets: 0``), since every net has wires.
With the parasitics source set to placement, or with every guide removed,
the buffering and buffer removal moves still built their trees from the
global routes and crashed in ``getPinGridPositions``. With sizing, pin
swaps and Vt swaps alone (``-skip_buffering -skip_buffer_removal
-skip_gate_cloning``) the repair finished, at -2.4 ps in its own estimate.
``flow/eco.tcl`` now repeats a setup repair that stops on RSZ-0074 with
those moves alone (commit 7683975). With it, the rounds of part-route-11
gave, in the rounds' own view:

============ ======== ======== ======== ========
Round        Setup SS Hold SS  Hold FF  Minutes
============ ======== ======== ======== ========
before       -26.4    -26.6    -16.4
12_eco       -13.3    +17.7    +5.3     19
13_eco       -10.4    +17.8    +12.5    22
14_eco       +2.8     +17.8    +12.6    16
============ ======== ======== ======== ========

The second round's repair stopped on RSZ-0074 and then added 37 cells,
resized 41 and changed 290 in Vt. The third clocked 17 registers later.

part-route-11 is not kept. Its floorplan derived the outline from the
synthesized area at 54% utilization, and the new registers took the width
one 0.432 um step over the frozen outline, to 196.128 um (19,487 um2
against the goal of 19,445 um2, and a wider top). The floorplan now takes
the frozen outline, at 53.9% utilization (commit c61cd48), and the
partition's layout stages run on 14 pinned threads, with synthesis still
on 8, so that its netlist is unchanged.

part-route-12 is that build, from the kept synthesis at commit c61cd48.
Placement took 13 min and detailed routing 29 min on 14 threads (11,893,
2,396, 1,642, 43, 9, 9 and 0 violations, 21.1 GB). Before the ECO rounds
setup at SS was -16.4 ps and hold -6.2 ps at FF. The first round added
484 cells and routed 1,894 nets again, and took hold at FF to +8.1 ps but
setup to -27.2 ps, at ``u_ctx_mac/fs1_low[34]``. The second round stopped
in the incremental global routing after its repairs::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
    (246, 63) usage=65535 limit=3300

An edge's usage went below zero, as it did once before the round took the
wires off the changed nets only after the global routing update. Not
traced further; the partition's rounds after the first, on guides that a
round wrote, have now stopped in the repairs (RSZ-0074) and in the global
routing update (GRT-0228). The build also had unbalanced scan chains
(1,466, 1,466, 1,466 and 1,463 flops), which the floorplan check failed in
the CI dry run: the stitching gave each chain a rounded-up share. It now
splits the flops evenly (commit 12c48b5; 1,465, 1,465, 1,465 and 1,466 in
the next CI dry run). part-route-12 is not kept, and no views of this RTL
are recorded. ``doc/images/edec_part_route12.png`` is its first ECO round's
database (``flow/picture.tcl`` on ``12_eco.odb``), in the frozen outline.

The later ECO rounds and the split clock buffers (part-route-13)
----------------------------------------------------------------

part-route-13 is the partition from the kept synthesis on 14 threads, placed
and routed at commit f910abb and taken through its ECO rounds at commit
34f27f1, with the stitching of commit 12c48b5 (chains of 1,465,
1,465, 1,465 and 1,466 flops). Placement ended at -4.0 ps on estimates with
8.1% SLVT, the tree at -28.7 ps, and global routing with no overflow at
-39.4 ps and hold +0.1 ps. Detailed routing ended with no violation in 25
min (16,529, 2,723, 2,058, 36, 3, 2, 2 and 0; 21.2 GB).

The second round's stop on GRT-0228 followed its buffer removal. On a copy
of part-route-12's first round's database the round stopped again in the
same place; with ``-skip_buffer_removal`` it updated its global routes and
went on to route. A level routed by FastRoute now keeps its buffers after
the first round (commit f910abb). On the same copy, a setup repair with
every guide made afresh (each wire taken off, then global routing in a
session of its own) stopped on RSZ-0074 as before, on the same net, so
that stop does not come from the guides that a round writes.

Two more faults of the ECO stage showed on this build:

- The first round stopped in its clock slew session on
  ``clkbuf_1_0__f_u_ctx_mac/_14642_``, a clock buffer named after a net of
  ``u_ctx_mac``. The database holds the name with an escaped slash, and
  ``findInst`` with the timer's name returned nothing. The stage now finds
  such cells through the timer (commits 398d678 and 34f27f1); the slew
  ladder had skipped such drivers without a word.
- The buffer split for clock slew at TT put its copy behind the buffer, so
  the five leaf buffers moved to it were clocked 38.7 ps later. The worst
  path, from ``u_ctx_fetch/_6177_`` behind one of them into
  ``u_ctx_mac/fs1_low[34]``, went from -18.5 to -31.5 ps before the
  repair even began, and the rounds reached -30.4 and -27.1 ps. The copy
  now stands beside the buffer by default, as the top's settings already
  asked (commit 0827a30).

The rounds, run again from the first with these fixes, in their own view:

============ ======== ======== ======== ==========================================
Round        Setup SS Hold SS  Hold FF  Minutes, changes
============ ======== ======== ======== ==========================================
routed       -18.5    +9.0     -1.2
clock copies -10.0    -31.0    -18.3    two buffers split, copies beside them
12_eco       -18.5    +21.1    +2.8     14; 413 cells added (152 hold buffers),
                                        832 nets; DRT-1231 on one scan input,
                                        its net routed again
13_eco       -3.3     +21.1    +6.3     11; 43 added, 230 nets, no buffer
                                        removal
14_eco       +8.4     +21.2    +11.1    7; 5 registers clocked later, 19 added
============ ======== ======== ======== ==========================================

The first round's repair ended at +3.3 ps in its own estimate and read
-18.5 ps once routed and extracted, so that round's routing cost about 20
ps on the ``u_ctx_mac`` paths. The third round clocked
``u_ctx_mac/f1_mean_high[15:18]`` and ``fs1_low[34]`` later by one
buffer each; the paths that they launch had 399 to 542 ps to spare.

Its whole sign-off run at commit ff883e9 (``signoff run
signoff/edec_part.toml -j 3 --record``, 59 min beside the top's layout)
ended ``SIGNOFF FAIL edec_part (not signed off): 27 passed; failed:
clocks``::

    fail port_skew/func/SS/clk: 0.071973 ns (at most 0.05),
      u_pass_ctrl/prm_spare[7]$_DFFE_PP_/CLK at 0.4233, mean 0.3513;
      14 of 3743 port registers over

The 14 registers are ``u_pass_ctrl/prm_spare``, behind the clock gate
``u_pass_ctrl/_401_``. The tree stage fed that gate from the register-tree
net of ``clkbuf_1_1_0_clk_regs`` through ``clock_gate_feed_66``, placed
beside that net's driver at (125.7, 45.1) um, 143 um from the gate at
(4.8, 67.2) um by the west ports. The wire between them (33.4 fF) made the
gate's delay 121 ps at SS. Every other check passed, among them:

=========================== ==============================================
Check                       Result
=========================== ==============================================
setup at SS                 +1.6 ps (func), +6,711 ps (shift)
hold                        +21.2 ps at SS, +14.6 ps at TT, +11.1 ps at FF
clock slew at TT            56.9 ps
power                       43.63 mW (clock 5.86 mW, SRAMs 20.14 mW)
static IR drop              0.423%
mutants                     96.7% (29 of 30), 95% (19 of 20), survivors
                            23 and 90
coverage                    99.4% of lines, 99.4% of branches
DRC, LVS, routing           pass, pass, 0 violations
=========================== ==============================================

The run wrote its figures to ``runs/signoff.csv``; that file was put back,
as the run is not signed off. The views of part-route-13 are the views of
record (commit ff883e9), so the top could start from them.

part-route-14 tried a fix in the ECO stage (commit 098c406): a gate's feed
buffer more than 125 um from its gate moved halfway to it. In a what-if on
part-route-13's database, sizing the feed buffer up took the registers'
clock only 13.5 ps earlier (BUFx12f), and the gate up, nothing more. The
move, on part-route-13's routed database, added the feed buffer's input
wire to the net of ``clkbuf_1_1_0_clk_regs``, which also clocks the
``u_ctx_fetch`` registers that launch the ``u_ctx_mac`` paths. The first
round then ended at -31.5 ps at SS (-18.5 ps without the move), at
``u_ctx_mac/fs1_low[53]``, with a hold buffer on that path, and the run
was stopped. The move was reverted (commit 692a3d7), and the partition's
port skew stays open: the gate needs a feed from a tree net near it, which
the tree stage has to choose, so the partition must be built again from
its tree stage.

The clock gates' feed in the tree stage (part-route-15)
-------------------------------------------------------

The tree stage hangs each clock gate on the latest register-tree net near
it whose arrival leaves room for the feed buffer, reckoned at 45 ps. On
part-route-13 the nearest such net for ``u_pass_ctrl/_401_`` was 143 um
away, and the stage's own balancing already found that gate's 18
registers 58.0 ps late; only a late branch can't be balanced. The stage
now counts the feed's wire at 0.5 ps/um into that delay (commit ef8a3c6),
so that a far gate hangs on an earlier net and the balancing delays it.

part-route-15 rebuilt part-route-13 from its tree stage with that change,
through global routing, on 8 threads instead of 14. The gate went on
``delaynet_24_clk`` at 160.2 ps instead of ``clknet_1_1_0_clk_regs`` at
235.5 ps. A probe on the global routes at SS, which takes the registers on
paths from the inputs or to the outputs as port registers (5,929, more
than sign-off's 3,743), gave:

=========================== ================ ================
Global routing              part-route-13    part-route-15
=========================== ================ ================
``prm_spare[7]`` clock,     +68.2 ps         -4.4 ps
against the registers' mean
setup at SS                 -39.4 ps         -43.3 ps
total negative slack        -337 ps          -1,050 ps
hold at FF                  +0.1 ps          +9.6 ps
=========================== ================ ================

The run was not routed. The views of record are still part-route-13's, so
a partition rebuilt at commit ef8a3c6 will differ from them until it is
laid out, signed off and recorded.

The partition built again at the current flow (part-route-16)
-------------------------------------------------------------

part-route-16 is the partition from synthesis to its ECO rounds on 14
threads at commit b65c775, whose partition flow is that of commit
ef8a3c6. Up to global routing it repeats part-route-15 (the tree stage's
gate on ``delaynet_24_clk`` at 160.2 ps, setup at SS -43.3 ps, TNS -1,050
ps, hold at FF +9.6 ps, ``prm_spare[7]`` 4.4 ps ahead of the port
registers' mean on the global routes), though it ran on 14 threads
instead of 8.

========== ====== ============================================================
Stage      Ended  Result
========== ====== ============================================================
synthesis  19:50  3 min
8_place    20:02  51,754 cells, SLVT 8.1%; setup at SS -4.0 ps on estimates
9_cts      20:42  6,545 hold buffers, 87 balancing buffers; setup -34.4 ps
10_grt     20:59  no overflow; setup at SS -43.3 ps, hold at FF +9.6 ps
11_route   21:57  57 min; 15,963, 2,833, 1,975, 60, 8, 6, 6 and 0 violations;
                  21.4 GB
12_eco     22:35  32 min, beside a trial of the top's routing on 6 threads
13_eco     23:10  35 min
14_eco     23:26  16 min
========== ====== ============================================================

The rounds, in their own view:

============ ======== ======== ======== ==========================================
Round        Setup SS Hold SS  Hold FF  Minutes, changes
============ ======== ======== ======== ==========================================
routed       -23.4    -9.1     -8.4
12_eco       -27.5    +16.9    +8.9     32; 435 cells added, 2 clock buffers
                                        split, 888 nets, 0 violations
13_eco       -6.7     +17.1    +12.4    35; 72 added, 1,027 nets, DRT-1231 on
                                        ``u_ctx_mac/fusion_set[82]/SI``
14_eco       +7.1     +17.1    +13.0    16; 10 registers clocked later, 19
                                        added, 33 nets, 0 violations
============ ======== ======== ======== ==========================================

In the second round the router stopped at 80% of its first pass on a pin
without an access point (DRT-1231). The stage took the wire off that
pin's net (``u_ctx_mac/_00065_``) and routed again: 2,622 violations
after the new nets, then 1,814 and 1,191 after two repair passes, and
each of the remaining eighteen passes ended at once at 1,191. The round
wrote its database with that count. The third round, in a session of its
own, counted 60 violations after its first pass and 0 after two repair
passes, so the 1,191 were not on the database that it read. Why the
later passes of the second attempt did nothing was not traced, and the
stage still writes a database whatever the router's last count.

The views of record are part-route-16's (commit 3392a39). Only the LEF
is equal to part-route-13's. ``doc/images/edec_part_route16.png`` is its
routed database.

Its whole sign-off run (``signoff run signoff/edec_part.toml -j 3
--record``, 100 min beside the top's layout and a CI run) ended
``SIGNOFF PASS edec_part: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``:

=========================== ==============================================
Check                       Result
=========================== ==============================================
setup at SS                 +5.9 ps (func), +6,713 ps (shift)
hold                        +17.1 ps at SS, +14.2 ps at TT, +13.0 ps at FF
port skew                   46.7 ps at SS, 31.9 ps at TT, 24.5 ps at FF
clock slew at TT            52.9 ps
power                       43.80 mW (clock 6.01 mW, SRAMs 20.14 mW)
static IR drop              VDD 0.392%, VSS 0.394%
mutants                     96.7% (29 of 30), 95% (19 of 20), survivors
                            23 and 90
coverage                    99.4% of lines, 99.4% of branches
DRC, LVS, routing           pass, pass, 0 violations
=========================== ==============================================

The port skew's latest register at SS is now
``u_regs/table_stage[113]``, 46.7 ps ahead of the mean; the
``prm_spare`` registers are no longer among the extremes.
