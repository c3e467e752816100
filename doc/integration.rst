Integration notes
=================

Linaria-EDEC is the entropy decoder of a learned-codec decode engine,
built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). You receive it as one
hard block, ``edec_top``, 232.848 um wide and 896.400 um tall. Eight lane
partitions (``edec_part``) stand in one column, ``u_part0`` at the south
and ``u_part7`` at the north, and the top's own logic fills a west column,
an east column and the channels between the partitions. Place the block
with the hyper-decoder on its west side and the latent buffer of the
synthesis network on its east side. Ports and registers are specified in
the Linaria-EDEC interface, and the decoding rules in the Linaria-EDEC
specification. The partition is signed off, and the top is not yet signed
off (see Sign-off status).

Pins and budgets
----------------

Each synchronous port has a budget, which is the part of the clock period
that your logic outside the block may spend (the input or output delay).
The budget counts from the mean clock arrival at the block's port
registers, not from the clock pin, so you balance your own registers
against that arrival (see Clocks). Every minimum delay is 0, so data
from your side must not change before that arrival either.
``func`` and ``func_iso`` share the budgets, and in ``shift`` the data
ports keep them on the 10 ns period. The budgets assume that a
``BUFx2_ASAP7_75t_R`` drives every input and that every output drives
5 fF.

===== ================================== === ======== ====================== ==============
Edge  Ports                              Dir Clock    ``func``, ``func_iso`` ``shift``
===== ================================== === ======== ====================== ==============
west  ``clk``                            in           clock, 1.0 GHz         clock, 100 MHz
west  ``prm_valid[7:0]``,                in  ``clk``  400 ps                 400 ps
      ``prm_data[111:0]``
west  ``prm_ready[7:0]``                 out ``clk``  400 ps                 400 ps
west  ``bs_valid[7:0]``,                 in  ``clk``  550 ps                 550 ps
      ``bs_data[255:0]``
west  ``bs_ready[7:0]``                  out ``clk``  550 ps                 550 ps
east  ``lat_valid[7:0]``,                out ``clk``  450 ps                 450 ps
      ``lat_data[63:0]``
east  ``lat_ready[7:0]``                 in  ``clk``  450 ps                 450 ps
south ``pclk``                           in           clock, 100 MHz         clock, 100 MHz
south ``apb_psel``, ``apb_penable``,     in  ``pclk`` 4.5 ns                 4.5 ns
      ``apb_pwrite``,
      ``apb_paddr[11:0]``,
      ``apb_pwdata[31:0]``
south ``apb_prdata[31:0]``,              out ``pclk`` 4.5 ns                 4.5 ns
      ``apb_pready``, ``apb_pslverr``
south ``rst_n``, ``prst_n``, ``sw_ack``  in  none     1 ns to the            as ``func``
                                                      synchronizer
south ``sw_en``                          out none     1 ns from its register as ``func``
south ``scan_en``, ``test_mode``         in  ``clk``  held low               held high
south ``scan_in[35:0]``                  in  ``clk``  not timed              3 ns
south ``scan_out[35:0]``                 out ``clk``  100 ps                 3 ns
south ``scan_in[36]``                    in  ``pclk`` not timed              3 ns
south ``scan_out[36]``                   out ``pclk`` 100 ps                 3 ns
===== ================================== === ======== ====================== ==============

``clk`` sits on the west edge at mid height, in the channel between
``u_part3`` and ``u_part4``. The lane ports lie on the west and east edges
beside the lane's own partition, and everything else is spread along the
south edge. The resets and ``sw_ack`` are asynchronous and enter two-flop
synchronizers, and ``sw_en`` leaves a register towards your switch. Each
of them is bounded to 1 ns inside the block and has no hold check. Lanes
4 to 7 hold ``prm_ready``, ``bs_ready`` and ``lat_valid`` low while
partitions 4 to 7 are not on.

The scan inputs are not timed in ``func`` and ``func_iso``. In those modes
``scan_en`` is held low, so each scan flop takes its functional input and
no path from a scan input carries data, and the modes' constraints
declare these paths false.

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh.
The abstract LEF blocks every layer that the block occupies over its whole
area, so your router takes its wires around the block.

Clocks
------

``clk`` runs at 1.0 GHz in ``func`` and ``func_iso`` and at 100 MHz in
``shift``. ``pclk`` runs at 100 MHz in every mode and has no phase
relation to ``clk``. Inside the block, setup is checked with 30 ps of
uncertainty and hold with 10 ps, and every cell and wire carries 5% of
on-chip variation.

From the pin, ``clk`` crosses to a trunk in the east column, which runs
down and up the column to a tap beside each partition's clock pin, six
buffers from the pin. Each slot's own registers, the port registers of
its lane among them, hang on delay lines from the tap that end at the
partition's mean register arrival. Treat the mean arrival of the port
registers as the insertion delay of the pin when you balance your clock
tree, because the budgets count from it. Port register skew is the
largest distance of one port register's arrival from that mean.

======== ======================================== ============= ============= ===== ==========================
Pin      Figure                                   SS            FF            Limit Run
======== ======================================== ============= ============= ===== ==========================
``clk``  arrival at the taps                      455 to 487 ps 273 to 290 ps       top-route-7, placed tree
``clk``  mean arrival of each slot's registers    819 to 857 ps 463 to 483 ps       top-route-7, placed tree
``clk``  mean arrival at the port registers       791.6 ps      499.7 ps            top-route-26, sign-off
``clk``  port register skew                       44.7 ps       28.3 ps       50 ps top-route-26, sign-off
``pclk`` mean arrival at the port registers       202.2 ps      111.4 ps            top-route-26, sign-off
``pclk`` port register skew                       6.9 ps        3.4 ps              top-route-26, sign-off
======== ======================================== ============= ============= ===== ==========================

The arrivals at the taps and of each slot's registers are those of the
placed tree of top-route-7 on placement parasitics, the newest run whose
record gives them per slot. There a slot's registers were within -3 to
+6 ps of their partition's mean at SS and 8 to 17 ps ahead of it at FF.
``pclk`` has a small tree of its own at the south end.

Resets
------

Both reset pins are active low, asynchronous at the pin and synchronized
by two flops in each domain that they reset. Every flop inside has a
synchronous reset. Hold each reset for its minimum length with both clocks
running:

============= ========================================== ==============================
Reset         Scope                                      Minimum length
============= ========================================== ==============================
``rst_n``     all ``clk`` logic of the top, every        32 ``clk`` and 8 ``pclk``
              partition, the core half of the APB        cycles
              crossing
``prst_n``    the APB slave and the ``pclk`` half of the 8 ``pclk`` and 32 ``clk``
              crossing                                   cycles
restart reset one partition, driven by the top           16 ``clk`` cycles, after every
                                                         core reset and in every
                                                         power-up
============= ========================================== ==============================

You can reset either domain alone. Cycles after a reset pin's edge are
counted as Resets in the Linaria-EDEC specification gives. From the fourth
``clk`` cycle after ``rst_n`` falls until the core is out of reset,
``prm_ready``, ``bs_ready`` and ``lat_valid`` are low. An APB access that
the core had already acknowledged can still complete normally up to the
third ``pclk`` cycle after ``rst_n`` falls. One that a core reset cuts off
ends with ``apb_pslverr``, whether or not the core had performed it, so
read back the state that it would have changed before you retry it. Any
other access that completes from the fourth ``pclk`` cycle after ``rst_n``
falls until the second after it rises ends with ``apb_pslverr`` and no
effect. One whose setup phase ends at the last ``pclk`` edge before
``rst_n`` rises may still end that way in the third cycle or be performed,
so start an access after ``rst_n`` has risen when it must take effect
(Where requests meet in the Linaria-EDEC interface gives the window). From
the fourth ``pclk`` cycle after ``prst_n`` falls, ``apb_pready`` is low.
The core keeps decoding through a reset of ``prst_n`` alone, but no access
is accepted until both halves of the crossing are out of reset. An access
that your master still holds when ``prst_n`` rises is then performed,
unless a core reset ends it.

A core reset clears the gains, the context weights and the loaded mark of
the CDF table in every partition, and a power-up does the same in
partitions 4 to 7. The CDF SRAMs of partitions 0 to 3 keep their rows
through a core reset, so a write to ``CDF_DONE`` marks those tables loaded
again, but partitions 4 to 7 need every row after a power-up. Write the
gains and the weights again in either case, because a start with
``reuse_weights`` is not refused and would decode with zero weights.

Bringing the block up
---------------------

After reset, partitions 4 to 7 are off. A typical sequence is:

#. If you need partitions 4 to 7, power them up as described under
   Supply sequence.
#. Load the CDF table. Write ``CFG_MASK`` with the partitions to load and
   ``CFG_ADDR`` with 0, then for each scale class the eight ``CDF_STAGE``
   words and a ``CDF_WRITE`` with the row. Set ``CFG_ADDR`` back to 0
   before each row, because it increments after every write. End with a
   write to ``CDF_DONE`` (local address 0x009), and write the gains at
   0x010 and 0x011.
#. For each tile step, write ``TILE_DESC`` of each partition that
   decodes, then ``SEG_START`` once per segment.
#. While the anchor pass runs, write the context weights of the tile
   (local addresses 0x100 and above) and then ``CTX_READY``. If the tile
   keeps the previous weights, set ``reuse_weights`` in the descriptor
   instead, but never for the first tile after a reset or a power-up.
#. Stream parameter words and bitstream words into each lane, and take
   latents from its east port. ``PART_STATUS`` shows which partitions are
   still in a segment. A partition stays in its segment until you have
   taken its last latent at the east port.

Each lane decodes up to one symbol per cycle in either pass, so the block
decodes up to 8 symbols per cycle with all partitions on and up to 4 with
partitions 4 to 7 off. It reaches that rate only while the APB keeps up
with the context weights, as Lanes and throughput in the Linaria-EDEC
specification gives. One set of weights takes about three quarters of the
anchor pass of a full tile, so set ``reuse_weights`` whenever a tile keeps
the weights of the tile before, write each ``TILE_DESC`` while the tile
before still runs, and do not let the anchor passes of two segments that
need new weights coincide. A gap in the parameter stream of a lane costs
that lane the cycles of the gap and no more. Without back-pressure, a
parameter word reaches the east edge as a latent within 21 cycles, both
end cycles counted, whether or not the stream paused before it (20 at most
in the sign-off bench at commit 9ecce35). A word that you send before its pass
has started counts from the start, which the Linaria-EDEC specification
gives under Latency, plus one cycle for each word of the pass ahead of it.

Power
-----

The block has two supplies and a shared ground. Both supplies are 0.7 V
nominal and the block has no level shifters, so VDD_SW must be at the
level of VDD whenever it is on.

========== =========== ========================================================
Domain     Supply      Contents
========== =========== ========================================================
``PD_TOP`` VDD, VSS    the top's logic with the clamps, the partition clock
                       gates and power-state control, and ``u_part0`` to
                       ``u_part3`` (always on)
``PD_SW``  VDD_SW, VSS ``u_part4`` to ``u_part7``, switched off the die by your
                       switch
========== =========== ========================================================

Isolation is inside the block, so you need no clamps of your own. Every
output of ``u_part4`` to ``u_part7`` (166 each, scan outputs included)
passes an AND2 clamp in ``PD_TOP`` that holds it at 0 while
``clamp_enable`` is low. ``clamp_enable`` follows the isolation bit of the
power-state register, and ``test_mode`` forces it high. The UPF of the
hand-off set describes these clamps as its isolation strategy and asks for
no new cells. ``make iso-sim`` runs the netlists of part-route-7 and
top-route-26 with partitions 4 to 7 unpowered and passes, with 81,920
latents exact in 37,940 cycles and 379 checks of the 28,165 watched
flops clean, as it did on top-route-24, top-route-22, top-route-20,
part-route-3 and top-route-3.

Bumps are 16 um square on a 50 um grid of 5 columns and 17 rows. The
rows are centred on the die, and the first column stands over the west
edge of the partitions at x = 24.848 um, so that the north-west corner of
``u_part7`` is no longer the far corner of VDD_SW. VSS takes every bump
whose row and column add up to an odd number. Of the others, those over
partitions 4 to 7 carry VDD_SW and the rest VDD. Each bump feeds the M9
straps of its own rail under its footprint. The bump plan is written by
``flow/top/bumps.tcl`` from the 896.400 um die and the current grid, and
the drop analyses of top-route-22, top-route-24 and top-route-26 used it. It assigns
the bumps as follows:

====== ===== ========================================
Rail   Bumps Feeds
====== ===== ========================================
VDD    27    the top and ``u_part0`` to ``u_part3``
VDD_SW 16    ``u_part4`` to ``u_part7``
VSS    42    the whole block
====== ===== ========================================

The static drop inside the block may reach 2.4% of the supply at the
workload's own power, 0.5% in a partition and 1.9% at the top, which is
the 3% of the specification at 1.25 times that power. The drop of your
package and bumps comes on top of it.

The power figures are estimates, because the SRAMs are abstract models
(see SRAM views). They are taken over the non-anchor pass of the
testbench's workload run.

================= ============================================ ===============================
Level             Power                                        Run
================= ============================================ ===============================
one partition     43.09 mW, of which clock 5.55 mW and SRAMs   part-route-6, sign-off
                  20.13 mW
top, its own      13.57 mW                                     top-route-26, sign-off
cells
block, every      358.29 mW, each partition counted at         top-route-26, sign-off
partition on      43.09 mW
================= ============================================ ===============================

Supply sequence
---------------

Partitions 4 to 7 are switched by a four-phase handshake. The block raises
``sw_en`` to ask for VDD_SW, and your switch raises ``sw_ack`` once the
rail is good. The block drops ``sw_en`` to release it, and your switch
drops ``sw_ack`` once it has cut the rail. The block synchronizes
``sw_ack`` in two ``clk`` flops, so it may change at any time. When a down
request withdraws ``sw_en`` before your switch has raised ``sw_ack``, your
switch may still raise it late, but only within the time after the fall of
``sw_en`` that Power switch handshake in the Linaria-EDEC interface gives,
because a later rise could reach the next power-up as a good rail. A
re-powered partition restarts through its synchronous restart reset, and
the top holds that reset until isolation is released.

After a core reset, power-state control waits in DOWN_WAIT with ``sw_en``
low and reads OFF (``PWR_STATUS`` 0x40) once the synchronized ``sw_ack``
is low and 1,028 ``clk`` cycles have passed since the synchronized release
of the reset. A switch that never drops
``sw_ack`` therefore keeps the block from ever powering partitions 4 to 7
up. To power them up:

#. Wait until ``PWR_STATUS`` reads OFF, then write ``PWR_CTRL`` bit 0.
   ``sw_en`` rises and the state is UP_WAIT.
#. The state moves to UP_RESET when the synchronized ``sw_ack`` is high.
   If it stays low for 16,384 cycles, the sticky time-out bit
   (``ERR_STATUS`` bit 4) is set and the block keeps waiting. A down
   request accepted in UP_WAIT abandons the power-up, also when ``sw_ack``
   rises while the request is carried out.
#. In UP_RESET the clocks of partitions 4 to 7 run for 16 cycles with the
   restart reset held. The block then releases isolation and the resets,
   and ``PWR_STATUS`` reads 0x33 (ON, ``sw_en`` and ``sw_ack`` high,
   isolation off).
#. The restart reset has cleared the gains and weights of partitions 4
   to 7, and their CDF tables read not loaded. Before a segment uses those
   partitions, load their tables and gains as under Bringing the block up,
   and write the weights of their first tile.

To power them down, partitions 4 to 7 must be in no segment and not
running BIST, or the write is refused with ``apb_pslverr``. Take their
last latents first, because a partition stays in its segment until then:

#. Write ``PWR_CTRL`` bit 1. The block closes the ports of lanes 4 to 7,
   applies isolation and the restart resets and stops their clocks.
   ``sw_en`` falls four cycles after the state enters DOWN_WAIT.
#. Your switch cuts VDD_SW and drops ``sw_ack``. The state reads OFF once
   the synchronized ``sw_ack`` is low and 1,024 cycles have passed since
   ``sw_en`` fell, so that a power-up never starts on a stale
   ``sw_ack``.

A power-down discards the words that lanes 4 to 7 hold for a tile not yet
started, and their ports take no word once the state has left ON, so
withdraw the words that you still offer there. After the power-up, offer
their streams again from the first word of that tile.

With ``test_mode`` high, ``sw_en`` is forced high and isolation off.

Scan
----

The block has full scan, 51,073 scan flops in 37 chains, and every chain
has its own pair of ports on the south edge. Chain ``4p+c`` is chain ``c``
of partition ``p``. No chain crosses a clock or power domain.

======== ======== ======================== ==================================
Chains   Clock    Flops                    Note
======== ======== ======================== ==================================
0 to 31  ``clk``  1,432 (1,431 in chain 3  chain 3 of each partition inverts
                  of each partition)
32 to 35 ``clk``  1,292                    the top's core chains
36       ``pclk`` 89                       the top's APB chain, inverts
======== ======== ======================== ==================================

The lengths and inversions are those that ``make scan-sim`` reported on
the netlists of part-route-3 and top-route-3, where it shifts random data
through every chain at 100 MHz and passes. It passes on the netlists of
part-route-7 and top-route-20, -22 and -24 as well (37 chains, 51,073
scan flops).

Hold ``test_mode`` high for the whole test and set ``scan_en`` high to
shift. ``test_mode`` forces isolation off, ``sw_en`` high, every partition
clock gate open and the partition resets under the top's synchronized
``rst_n``, so VDD_SW must be on, and shifting through the power-state
register never cuts a chain or the supply. Shift runs at 100 MHz on both
clocks. The partitions' chains reach the south edge without a register, so
``scan_in`` and ``scan_out`` each leave 3 ns of the period to you. Only
shift is a timed mode, and capture at speed has no constraints of its
own.

Memory BIST
-----------

BIST control at the top runs March C- on the five SRAMs of every partition
that is on, all partitions in parallel, and is driven over APB:

======= =============== ====== ==================================================
Address Name            Access Contents
======= =============== ====== ==================================================
0x0A0   ``BIST_CTRL``   WO     bit 0 starts BIST
0x0A4   ``BIST_STATUS`` RO     bit 0 running, bit 1 done, ``[15:8]`` partitions
                               that ran
0x0A8   ``BIST_FAIL0``  RO     fail bits of partitions 0 to 3, partition ``p`` in
                               ``[5p+4:5p]``
0x0AC   ``BIST_FAIL1``  RO     fail bits of partitions 4 to 7, partition ``p`` in
                               ``[5(p-4)+4:5(p-4)]``
======= =============== ====== ==================================================

Within a partition's five fail bits, bit 0 is ``u_cdf`` and bits 1 to 4
are ``u_anchor0`` to ``u_anchor3``. A start is refused while any partition
is in a segment, while BIST runs, and in the power states UP_WAIT,
UP_RESET and DOWN_WAIT. To test all 40 SRAMs, power partitions 4 to 7 up
first. BIST overwrites the CDF tables and anchors and marks the tables
of the partitions that ran not loaded, so load them again before you
decode. In the run of
``make mbist-sim`` on the netlists of part-route-2 and top-route-2, the
march of all 40 SRAMs took about 5,330 ``clk`` cycles and left every fail
bit clear. The same check passes on the netlists of part-route-3 and
top-route-3, and on those of part-route-7 with top-route-20, -22 and
-24 (a run of 6,999 cycles each).

SRAM views
----------

Each partition holds one ``fakeram7_64x256`` (``u_cdf``, 64 words of 256
bits) and four ``fakeram_256x64`` (``u_anchor0`` to ``u_anchor3``, 256
words of 64 bits), 40 SRAMs in the block. Their views are the ASAP7 kit's
abstract fakeram models, which are a LEF with pins and blockages, a single
typical Liberty view and no layout. The constraints use that one view at
every corner, with 10% of on-chip variation instead of 5%, and the GDS
holds empty cells for the SRAMs. The simulation models are the project's
own. Every timing figure at an SRAM pin, every power figure and every
static drop are therefore estimates. Sign-off counts each SRAM at 4 mW,
of which its Liberty view gives 2.82 mW at 1 GHz.

Hand-off set
------------

``make handoff`` builds the views of both levels into
``build/handoff/edec_top/`` and ``build/handoff/edec_part/``. None of these
files is in the repository. The top's folder holds:

========================== ============================================================
File                       Contents
========================== ============================================================
``edec_top.gds``           layout, with the partitions' layout merged in and empty SRAM
                           cells
``edec_top.lef``           abstract, with every occupied layer blocked
``edec_top_slow.lib``      timing model at SS (0.63 V, 100 C)
``edec_top_typical.lib``   timing model at TT (0.70 V, 25 C)
``edec_top_fast.lib``      timing model at FF (0.77 V, 0 C)
``edec_top.v``             final netlist
``edec_top.spef``          extracted parasitics, for every corner
``edec_top_func.sdc``      constraints of ``func``
``edec_top_func_iso.sdc``  constraints of ``func_iso``
``edec_top_shift.sdc``     constraints of ``shift``
``edec_top.upf``           power intent
``iso_sim.log``            the isolation test of ``make iso-sim``
``ir_NET.png``             map of the static drop of VDD, VDD_SW and VSS from
                           ``make ir-maps``
``ir_NET.voltage.csv``     node voltages of that rail from sign-off's drop analysis
``SHA256SUMS``             checksums of the files above
========================== ============================================================

The partition's folder holds the same views of ``edec_part``, with the
modes ``func`` and ``shift`` and the rails VDD and VSS. You need them only
for a hierarchical analysis, since the top's GDS and Liberty already
contain the partitions.

Each Liberty view is a timing model of the routed level on its extracted
wires. Every corner is written in a timing session of its own, from
constraints without port drivers, because the model would otherwise add a
driver to every arc. The views carry no on-chip variation, so apply your
own derates to their arcs. The mode SDCs are written out flat from the
routed level, and the budgets in them name internal register clock pins
as their reference, so they fit this netlist only. The ASAP7 kit has one
set of extraction rules, so each level has one SPEF, which serves SS, TT
and FF alike.

``make handoff`` fails, and names the file, when any view or result is
missing or a result is older than a netlist that it checked. On
top-route-26 after its fourth ECO round, with part-route-7's partition,
the set was complete: the views of each level, the partition's mode
SDCs, the IR maps and node voltages of every rail and the isolation
log, 394 MB in all.

Sign-off status
---------------

The partition is signed off. Its whole sign-off run on part-route-6 ended
with ``SIGNOFF PASS`` and 28 checks passed, and part-route-7 repeated it
from a clean checkout. The whole sign-off run on part-route-8, the
partition's build from a clean clone, passed with these figures:

================================== ============ ==================================
Check                              Limit        part-route-8
================================== ============ ==================================
Setup at SS, ``func`` and          met          +6.2 ps
``shift``
Hold                               met          +13.6 ps at SS, +8.0 ps at FF
Clock slew at TT                   60 ps        54.7 ps
Port register skew                 50 ps        43.8 ps at SS, 34.2 ps at TT and
                                                FF
Static drop                        0.5%         VDD 0.411%, VSS 0.382%
Router violations, DRC, LVS        none         0, pass, pass
================================== ============ ==================================

The top is not signed off. Its newest run, top-route-26 (the
second-round database of top-route-24 through a third and a fourth ECO
round, built against the views of part-route-7 in a scratch folder),
went through a whole sign-off run that ended ``SIGNOFF OPEN`` with 27
checks passed. The one open item is the static drop, where sign-off
draws each partition's power at one node:

================================== ============ ==================================
Check                              Limit        top-route-26
================================== ============ ==================================
Setup at SS, every mode            met          +3.2 ps
Hold                               met          +12.9 ps at SS, +3.6 ps at FF
Slew                               320 ps       no pin over (worst 0.305 ns)
Clock slew at TT                   60 ps        54.7 ps
Port register skew                 50 ps        44.7 ps at SS, 28.3 ps at FF
Routing, DRC, LVS, crossings       pass         pass
Static drop, sign-off              1.9%         VSS 3.152%, VDD_SW 2.900%,
                                                VDD 2.066% (open)
Static drop, ``make ir-spread``    1.9%         VDD 1.125%, VDD_SW 1.879%,
                                                VSS 1.429%
Flat timing, six sessions          met          setup +3.2 ps at SS, hold
                                                +2.7 ps at FF
================================== ============ ==================================

Sign-off's drop analysis draws each partition's 43.09 mW at one node at
its centre, which is the worst node of every rail. The project's own
check spreads that current over the partition's M7-to-M6 supply vias
and passes on the same database, and ``make ir-maps`` draws its
solution. Treat the sign-off drop figure as open until the analysis can
take a partition's current spread over its pins.

The scan, reset, BIST and isolation simulations pass on the netlists of
part-route-7 and top-route-26. DRC ran on the 432 of the die's 2,160
windows that sign-off samples. The router's own count at the end of the
fourth ECO round was 79 violations, while sign-off's routing check and
LVS find none; the difference was not traced. No whole ``make signoff``
from a clean checkout has finished on the current flow, and there is no
release. The release build's top (top-route-27) failed sign-off on two
faults of the flow, which are fixed, and is being built again.
