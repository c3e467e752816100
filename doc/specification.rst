Linaria-EDEC specification
==========================

Linaria-EDEC decodes the quantized latents of a learned video codec from
rANS bitstreams. It sits in the decode engine of a cloud transcoder, between
the hyper-decoder on its west side and the latent buffer of the synthesis
network on its east side. A tile is decoded in two passes. The anchor pass
decodes the positions with even row plus column, using the hyperprior mean
and scale class. The non-anchor pass decodes the other half, with a mean and
scale class that a small context network computes from the four decoded
anchor neighbors of the same channel, fused with the hyperprior.

The block is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. It has two
levels:

============== ============= ===================================================
Level          Module        Instances
============== ============= ===================================================
Lane partition ``edec_part`` ``u_part0`` to ``u_part7`` in ``edec_top``,
                             written out one by one
Top            ``edec_top``  one
============== ============= ===================================================

Each partition holds one rANS lane, the scale-to-CDF stage with its CDF
SRAM, the anchor store of four banks, the context MAC array, dequantization,
its parameter registers and its BIST engine. The top holds the lane
pipelines, the gather routers between neighboring partitions, parameter
distribution, the APB registers and their clock-domain crossing, tile
control, power-state control with the isolation clamps, the partition clock
gates and BIST control. The ports and registers are specified in
the Linaria-EDEC interface.

Lanes and throughput
--------------------

Each partition has exactly one lane, and lane ``p`` is served by partition
``p``. A lane retires one symbol per cycle in either pass, and every symbol
needs its own row of the CDF table. The partition's single CDF SRAM
(``fakeram7_64x256``, one port) gives one row read per cycle, so a second
lane would halve the rate of both. One to three lanes per partition are
acceptable. With one, the block decodes 8 symbols per cycle, half of the
16 first planned, which is about twenty 4K60 streams at 192 latent
channels. Raising the rate to 16 needs a second CDF read port in every
partition, which means 48 SRAMs.

The rate also needs the APB to keep up with the context weights. A
segment's non-anchor pass waits for its ``CTX_READY``, which must follow
its weights, and a partition refuses weights writes from ``CTX_READY``
until its segment ends. The APB slave takes one access at a time, and back
to back a register write takes 6 ``pclk`` cycles and a ``CFG_DATA`` write 7
(Linaria-EDEC interface, APB registers and Refused writes). One set of
weights, 80 ``CFG_DATA`` writes and a ``CFG_ADDR`` write for each channel,
therefore takes 608 ``pclk`` cycles, which is 6,080 ``clk`` cycles. An
anchor pass lasts ``8 * A`` cycles, 8,192 for a full tile. Every lane
decodes a symbol a cycle only while, in every segment, the APB accesses
from the end of its previous segment to its ``CTX_READY`` fit within its
anchor pass. They are its ``SEG_START``, its weights and any accesses for
other segments in that time. A segment that needs new weights for every
full tile has about 2,000 cycles to spare. With full-width tiles of 16 rows
(4,096 cycles) it does not fit, and neither do two segments whose anchor
passes both need new weights at the same time. A tile that keeps the
weights of the tile before sets ``reuse_weights`` and needs no weights
writes.

Tiles and passes
----------------

A tile is at most 32 rows by 64 columns of 8 channels. Each partition
decodes one tile per tile step. The tile descriptor of a partition gives its
valid rows ``R`` (1 to 32), valid columns ``C`` (2 to 64), a west edge flag
and an east edge flag. Positions outside the valid rows and columns are
neither coded nor decoded.

Position ``(y, x)`` is an anchor when ``y + x`` is even. Within a pass, the
lane visits the positions of that pass in raster order (row by row, column
by column within a row), and the 8 channels of a position in order 0 to 7.
Symbol ``i`` of a pass is the ``i``-th symbol in this order, counted from 0.
An anchor pass has ``8 * A`` symbols and a non-anchor pass ``8 * N``, where
``A`` and ``N`` count the valid anchor and non-anchor positions. With
``C >= 2`` every row has at least one of each, so neither pass is empty.

Segments
~~~~~~~~

Partitions whose descriptors link them form a segment, which decodes one
band of one picture. Partitions ``p`` and ``p+1`` are linked when the east
flag of ``p`` and the west flag of ``p+1`` are both clear. You start a
segment with one write of its partition mask (``SEG_START``). The start is
refused unless all of the following hold:

- The mask is one contiguous run of partitions. An empty mask is refused.
- The lowest member has its west flag set and the highest its east flag
  set, and every inner link is clear on both sides.
- Every member has a descriptor with ``R`` from 1 to 32 and ``C`` from 2 to
  64, written since its last start, and is powered on, idle and not
  running BIST, with its CDF table loaded.
- Every member that has an east neighbor in the segment has ``C = 64``,
  and all members have the same ``R``.

The flags come from the picture's geometry, never from the power state, so
one stream decodes identically on a four-partition segment in ``func`` and
in ``func_iso``. A segment that includes any of partitions 4 to 7 while they
are off is refused. Typical use is two segments of four (0 to 3 and 4 to 7)
in ``func``, one segment of eight for a wide picture, and one segment of
partitions 0 to 3 in ``func_iso``.

Passes of a segment
~~~~~~~~~~~~~~~~~~~

Tile control starts the anchor pass in all members of a segment in the same
cycle. It starts their non-anchor pass in the same cycle once every member
has finished its anchor pass and every member's context weights are marked
ready. You write the weights of a tile over the parameter bus while its
anchor pass runs, and then write ``CTX_READY`` for the partitions. A
descriptor with the ``reuse_weights`` bit set marks the weights ready at
the start, for a tile that keeps the previous weights. The
segment ends when every member has finished its non-anchor pass, and each
member becomes idle once the segment has ended and its own lane has
delivered its last latent at the east port. A member that finishes early stays in the segment,
with its clock running, because its neighbors may still read its anchors.

A partition has finished its anchor pass when its last anchor word has
been written to its bank, and its non-anchor pass when its last latent has
been accepted at its ``lat`` port. The last anchor latents can still be
leaving the partition while the non-anchor pass begins, in order.

Anchor store and neighbors
--------------------------

The anchor store has four banks (``fakeram_256x64``, 256 words of 64 bits).
A word holds the 8 channels of one anchor position, channel ``c`` in bits
``[8c+7:8c]``. The anchor at row ``y`` and column ``x`` is stored in bank
``{y[0], x[1]^y[1]}`` at word ``{y[4:1], x[5:2]}``. The four neighbors of a
non-anchor, N ``(y-1, x)``, S ``(y+1, x)``, W ``(y, x-1)`` and E
``(y, x+1)``, are then in four different banks, so one cycle reads all four.
In the anchor pass one bank is written once every 8 cycles, and in the
non-anchor pass all four are read once every 8 cycles. The remaining cycles
serve the neighbors' gather reads.

A neighbor reads zero when it lies outside the tile's valid area, which
means a row below 0 or at ``R`` and above, or a column from ``C`` to 63. A
neighbor in column -1 reads zero when the west flag is set and is otherwise
the anchor at ``(y, 63)`` of partition ``p-1``. A neighbor in column 64
reads zero when the east flag is set and is otherwise the anchor at
``(y, 0)`` of partition ``p+1``. No neighbor is ever taken from a bank word
that the current tile's anchor pass did not write, so a short or narrow tile
after a full one decodes as if it were the first.

Gather reads
~~~~~~~~~~~~

A partition reads a neighbor partition's anchor over its gather port. The
request carries only the row, since the column is fixed (63 for a request
to the west neighbor, 0 for one to the east). Each partition has at most one
request outstanding in each direction, and the serving partition always
accepts it. The server reads the bank at the next free cycle, giving gather
reads priority over its own reads, and returns the 64-bit word. The top
carries requests and responses through one router per link, in the channel
between the two partitions. A non-anchor at column 0 needs a gather in odd
rows and one at column 63 in even rows, so a row of 256 cycles holds at
most one gather in each direction.

Context pipeline
~~~~~~~~~~~~~~~~

The neighbors of a position depend only on the position, so the partition
fetches them and computes the context features ahead of the hyperprior
stream, by at least the gather round trip. The features wait in a short
queue until the hyperprior parameters of the same symbols arrive.

Bitstream
---------

Each lane receives its own stream of 32-bit words. A pass begins on a word
boundary. Its first four words are the initial states of substreams 0 to 3,
word ``k`` being the 32-bit state of substream ``k``. The 16-bit units
follow, two to a word, bits ``[15:0]`` first. Units are in the order in
which the decoder consumes them, which is symbol order, and within a symbol
the first renormalization before the second. If a pass uses an odd number of
units, bits ``[31:16]`` of its last word are padding (written as zero,
ignored). The next pass starts with the next word. The lane may read words
ahead of the pass it is decoding, and keeps them for the next pass.

rANS decoding
~~~~~~~~~~~~~

The probability precision is 12 bits (``M = 4096``). States are 32 bits with
a lower bound of ``L = 2^16``. In every formula of this specification,
shifts are arithmetic (toward minus infinity). States and bitstream units
are unsigned. Symbol ``i`` of a pass is
decoded with the
state of substream ``i mod 4`` and with the CDF row of its scale class.

A CDF row holds the cumulative frequencies ``F[0]`` to ``F[15]`` of 16 bits
each, ``F[k]`` in bits ``[16k+15:16k]``, with ``F[0] = 0`` and
``F[16] = 4096`` implied. Symbols 0 to 14 are the residuals -7 to +7
(``s - 7``), and symbol 15 is the escape. A valid row is strictly
increasing, so every symbol has a frequency of at least 1. For a row that
is not, the decoded values are undefined, but the lane neither stalls nor
loses its place in the stream.

One symbol is decoded as follows, on a state ``x``::

    slot = x mod 4096
    s    = largest k in 0..15 with F[k] <= slot
    x    = (F[s+1] - F[s]) * (x >> 12) + slot - F[s]
    if x < 2^16:  x = (x << 16) | next unit
    if s == 15:
        t = x[11:4]
        x = {x[31:12], x[3:0]}
        if x < 2^16:  x = (x << 16) | next unit
        residual = t as a signed 8-bit value
    else:
        residual = s - 7

The escape's 8-bit tail is coded with frequency 16 and decoded in the
same pass through the loop as its escape, so a symbol uses at most two
units (the port's 32 bits). The encoder starts each substream at
``L = 2^16``. After the last symbol of a pass the lane compares all four
states with ``2^16``, and a mismatch sets the partition's stream error
flag. After a stream error the lane's position in the bitstream is
undefined until the next core reset.

The state update takes four cycles in a loop of four stages: the symbol
search, the 12 by 20 bit multiply, the first renormalization with the
escape tail, and the second renormalization. The CDF row is read from SRAM
before the loop. Each substream keeps its state in a register of its own
between its symbols, and the lane takes at most one symbol a cycle, so
symbol ``i + 4`` never finds the state of symbol ``i`` still in the loop.
The four initial states are loaded one a cycle from the start of a pass,
and a symbol enters the loop in the first cycle in which its row is ready
and its substream's state is loaded. While a renormalization or a state
load lacks a unit, the loop, the row register and the state loading hold.

Hyperprior parameters
---------------------

Each symbol has one 14-bit parameter word. It holds a mean ``m`` in bits
``[7:0]`` (signed, two fraction bits, so its value is ``m / 4``) and a
scale class ``k`` in bits ``[13:8]`` (0 to 63). Parameter words arrive in
symbol order, pass by pass, one per symbol. In the anchor pass the symbol is decoded with
mean ``m`` and class ``k``. In the non-anchor pass both are replaced by the
context network's outputs.

Context network
~~~~~~~~~~~~~~~

For a non-anchor symbol of channel ``c``, let ``a0`` to ``a3`` be the
stored values (signed 8-bit) of its N, S, W and E neighbors in channel
``c``. All weights are signed 8-bit and all biases signed 16-bit, per
channel::

    acc_j  = b1[j] + sum over n of w1[j][n] * a_n          j = 0..3
    h_j    = min(max(acc_j, 0) >> 6, 255)                  unsigned 8-bit
    acc_m  = bm + sum over j of wm[j] * h_j + wmh * m
    acc_s  = bs + sum over j of ws[j] * h_j + wsh * k
    mean   = acc_m >> 6, saturated to -128..127
    class  = acc_s >> 6, clamped to 0..63

The features need 16 multiply-accumulates per symbol and the fusion 10.

Dequantization
--------------

With the symbol's mean ``m`` (after fusion in the non-anchor pass) and the
channel's unsigned 8-bit gain ``g`` (64 is unity), the output latent is::

    v = (4 * residual * g + m * g + 128) >> 8, saturated to -128..127

``m * g`` is formed while the symbol is in the rANS loop. The same value
``v`` leaves on the ``lat`` port and, in the anchor pass, is stored as the
anchor.

Latency
-------

The bound is 21 cycles from a parameter word transferred at the west edge
to its latent valid at the east edge, escapes included. Both the cycle of
the transfer and the cycle in which the latent is first valid are counted.
The bound holds for a lane without back-pressure that is not short of
bitstream words. A pause in the parameter stream adds nothing to the
words behind it, because a symbol waits in the lane only for its own row.

A word counts from its transfer or, if that is later, from the start of its
pass plus one cycle for each word of the pass that the lane took before it.
The lane takes one word a cycle, so a word queued behind words of its own
pass waits for the lane, which is contention.

The start of a pass is the first cycle in which a transferred word does not
wait for it. Cycles are ``clk`` cycles as Resets defines them, and a
``pclk`` edge belongs to the ``clk`` cycle in which it falls. The start is
given at its earliest:

- The anchor pass starts 7 cycles after the cycle that holds the end of the
  setup phase of the ``SEG_START`` write (the first ``pclk`` edge at which
  ``apb_psel`` is high).
- Without back-pressure, the non-anchor pass starts 3 cycles after the
  cycle in which the last anchor latent of every member of the segment is
  transferred at its east port. If any member lacks ``reuse_weights``, it starts no earlier than 8
  cycles after the cycle that holds the end of the setup phase of the last
  ``CTX_READY`` write for the members.

The synchronizer of the APB crossing can delay the effect of either write
by a cycle, and with it the start that the write sets. Counted from the
start, a word that waited for it takes 17 cycles in the anchor pass and 20
in the non-anchor pass.

In the partition the neighbor read and the context features run while the
parameter word travels through the top, so only part of the context path
adds to the latency. The partition's stages are the input register, the
neighbor bank read and its register, two feature stages, the feature queue
head, two fusion stages, the CDF SRAM read and the row register, the
first three loop stages, the dequantization register and the output
register. The residual is final after the third loop stage, so the fourth,
which only renormalizes the state, is not on the path of the latent. The
neighbor read and the features depend only on the position, so they run
ahead of the parameter stream except at the start of a non-anchor pass.
There the lane takes the words of the first position, which wait 3 cycles
for their features, and holds ``prm_ready`` low for up to 4 cycles before
the words of the next position, whose features then run ahead again.

The table counts the registers that a word passes. Its latent is valid
in the cycle after the last of them is loaded, so the latency with both
end cycles counted is one more than the count.

============================================================ =========
Path                                                         Registers
============================================================ =========
West port register and two top stages                        3
Partition, input register to output register                 10
Two top stages and the east port register                    3
Symbol, west to east                                         16
Added for the first non-anchor symbols after a pass change   3
First non-anchor symbols after a pass change                 19
============================================================ =========

A symbol therefore takes 17 cycles, and the first non-anchor symbols after
a pass change, those of the first position, one per channel, take 20. In
the sign-off bench at commit 9ecce35, the ``workload`` run shows 17 cycles
for every word and the ``edges`` run 20 at most, for those symbols. The
``pauses`` run, with pauses of one to three cycles before words near the
start of both passes, shows 17 cycles in the anchor pass and 20 in the
non-anchor pass.

Resets
------

The top has two reset pins, ``rst_n`` for the core and ``prst_n`` for the
APB side. Both are asynchronous at the pin and are synchronized by two flops
in their own clock domain. Every flop has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Control flops are reset, and
datapath flops whose contents are qualified by a reset valid bit are not.
Each partition has a synchronous ``rst_n`` driven by the top, its restart
reset.

======================= ================================= ======================================
Reset                   Scope                             Minimum length
======================= ================================= ======================================
``rst_n``               all ``clk`` logic of the top,     32 ``clk`` cycles and 8 ``pclk``
                        every partition, the core half    cycles, both clocks running
                        of the APB crossing
``prst_n``              the APB slave and the ``pclk``    8 ``pclk`` cycles and 32 ``clk``
                        half of the crossing              cycles, both clocks running
Partition restart reset one partition                     16 ``clk`` cycles, applied by the top
======================= ================================= ======================================

The lengths cover the two-flop synchronizer of each domain, the
synchronizer that carries each reset into the other domain's half of the
crossing, and the partitions' pipelines, which clear in one cycle of
synchronous reset. The restart reset is held for at least 16 cycles after
the core reset is released and through every power-up.

The restart reset clears the partition's parameter registers: the gains,
the context weights and biases, the staged CDF row and the mark that the
CDF table is loaded. It leaves the rows in the CDF SRAM, which partitions
4 to 7 lose when VDD_SW is cut. After a core reset, partitions 0 to 3
therefore need their gains and weights written again and their tables
marked loaded (``CDF_DONE``). After every power-up, partitions 4 to 7 need
their gains, their weights and every row of their tables. Nothing refuses
``reuse_weights`` on cleared weights, which then decode with zero weights
and no error.

Cycles of both clocks are counted in one way throughout the Linaria-EDEC
documents. A cycle runs from one rising edge of its clock to the next, and
the ``k``-th cycle after an event is the one that begins at the ``k``-th
rising edge after it. An output holds its value for a whole cycle, an input
is sampled at the edge that ends the cycle, and an APB access completes in
the cycle in which ``apb_pready`` is high. A pin edge of ``rst_n``,
``prst_n`` or ``sw_ack`` that falls within a flop's setup or hold time of a
clock edge may be counted as falling just before or just after that clock
edge, and the outcome of either count is allowed.

A reset acts through its synchronizer, so the ports follow it a few
cycles late. From the fourth ``clk`` cycle after ``rst_n`` falls until the
core is out of reset, ``prm_ready`` and ``bs_ready`` are low and
``lat_valid`` is low. A pending APB access that the core had already
acknowledged can still complete normally, without ``apb_pslverr``, up to
the third ``pclk`` cycle after ``rst_n`` falls. One that the core reset
cuts off ends with ``apb_pslverr``, whether or not the core had performed
it, and is never repeated. Any other access that completes from the fourth
``pclk`` cycle after ``rst_n`` falls until the second after it rises ends
with ``apb_pslverr`` without effect. In the third cycle after the rise,
the access whose setup phase ended at the last ``pclk`` edge before the
rise may still end that way, or it waits and is performed (Linaria-EDEC
interface, section Where requests meet). An access that completes later
is performed, even if it began during the reset. From the fourth ``pclk``
cycle after ``prst_n`` falls until it is released, ``apb_pready`` is low,
and the core abandons a transfer that it had not yet acknowledged. The
core logic keeps decoding through a reset of ``prst_n`` alone. No access
is accepted until both halves of the crossing are out of reset. An access
that is under way while ``prst_n`` is released waits until then and is
performed, because the slave refuses no access for its own reset. Only a
core reset can end it with ``apb_pslverr``.

A core reset puts power-state control into its power-down wait state, in
which ``sw_en`` falls, isolation is applied and the partition resets are
held.
The state reads off only after the synchronized ``sw_ack`` has fallen and
the minimum off time has passed, so a power-up after a reset never starts
on a stale ``sw_ack``.

Power and isolation
-------------------

The UPF has two domains. ``PD_TOP`` on VDD holds the top and ``u_part0`` to
``u_part3``, and ``PD_SW`` on VDD_SW holds ``u_part4`` to ``u_part7``, each
with its own grid. Both share VSS. Every output of a switched partition,
its scan outputs included, is clamped to 0 at the top by an AND2 cell in
the always-on domain, enabled by the isolation bit of the power-state
register.

Power-state control runs a four-phase handshake with the off-die switch:

========== ========= ========= ========= ===============================================
State      ``sw_en`` Isolation Resets    Leaves when
========== ========= ========= ========= ===============================================
OFF        0         on        held      an up request
UP_WAIT    1         on        held      synchronized ``sw_ack`` is high (to UP_RESET),
                                         or a down request (to DOWN_WAIT)
UP_RESET   1         on        held      16 cycles with the clocks running (to ON),
                                         or a down request accepted in UP_WAIT
                                         (to DOWN_WAIT)
ON         1         off       released  a down request while 4 to 7 are idle
DOWN_WAIT  0         on        held      synchronized ``sw_ack`` is low and 1024 cycles
                                         have passed since ``sw_en`` fell, or after a
                                         core reset 1028 cycles since its synchronized
                                         release (to OFF)
========== ========= ========= ========= ===============================================

A power-down closes the ports of lanes 4 to 7 in the cycle in which the
state leaves ON, and ``sw_en`` falls four cycles after the state enters
DOWN_WAIT. Core reset enters DOWN_WAIT with ``sw_en`` low at once. In
UP_WAIT, a counter sets the sticky ``ack_timeout`` flag once, after 16384
cycles without ``sw_ack``, and the state keeps waiting. An up request is
accepted only in OFF, and a down request only in UP_WAIT or in ON with
partitions 4 to 7 idle. Any other request is refused with ``apb_pslverr``.
A request is judged on the state a few cycles before it acts, so ``sw_en``
rises at the fourth ``clk`` edge after the state has entered OFF at the
earliest. After power-up the CDF tables of partitions 4 to 7 are marked not
loaded. While partitions 4 to 7 are not on, lanes 4 to 7 hold ``prm_ready``
and ``bs_ready`` low and ``lat_valid`` low, and the restart reset clears
the words that their top stages hold. A down request is also refused while
any of partitions 4 to 7 runs BIST.

A partition is idle when it belongs to no segment. Tile control refuses a
power-down that would cut a running segment, and opens a partition's clock
gate whenever the partition is in a segment, is in reset, receives a
parameter-bus write, runs BIST, or holds lane input.

With ``test_mode`` high, the always-on logic forces isolation off,
``sw_en`` high, all partition clock gates open and the partition resets to
follow the top's own synchronized reset, which scan controls. Shifting the
power-state register therefore never cuts a chain or the supply.

Clocking and scan
-----------------

``clk`` enters the west edge at mid height, in the channel between
partitions 3 and 4. Every partition's clock passes an identical clock gate
(an ICG behind a wrapper, which the flow sizes to ``ICGx3`` before the
clock tree) at the top. Each partition's registers sit behind its own
tree, so a partition register is clocked at the arrival at its ``clk``
pin plus the partition's insertion delay. The top's registers are balanced
against the partition's mean register arrival, not against the pin and
not against the latest register, because the partition's port budgets
count from that mean and its port registers lie within 50 ps of it. The
views stage writes the mean beside each timing view, one corner a
session, and the top applies the late derate to it (1.05) as to the
partition's arcs. Flat timing at SS and FF checks the interfaces.
``pclk`` clocks only the APB slave and its half of the crossing. In
``shift``, both clocks run at 100 MHz.

The top's ``clk`` distribution is built by the flow's script, not left to
the tree builder's clustering, which over the 877 um column spread the
top's registers over 874 to 1,805 ps (top-route-2).

The trunk runs up the east column. A root buffer beside the pin drives a
spine buffer in the east column in channel 4, and from there a binary
tree runs down and up the column with a repeater in every channel it
passes. Its four branch buffers each drive the tap of their own channel
and that of the channel below, and each tap sits beside its partition's
``clk`` pin. Every tap is therefore six buffers from the pin, on the same
wire but for the last slot. The trunk first ran over the partitions at
the clock pins' axis. There M7 is the only vertical layer, and the global
router took its nets through the east column anyway, 100 um out of their
way and up to 200 ps late.

=========== ======================= ============ ===========================
Stage       Channel                 Cell         Drives
=========== ======================= ============ ===========================
Root        4, west column          ``BUFx16f``  the spine
Spine       4, east column          ``BUFx16f``  the repeaters in 3 and 5
Repeater    3 and 5, east column    ``BUFx12f``  the repeaters in 2 and 6
Repeater    2 and 6, east column    ``BUFx12f``  the branches in 1, 3 and
                                                 5, 7
Branch      1, 3, 5, 7, east column ``BUFx12f``  the taps of its channel
                                                 and the one below
Tap         0 to 7, at the clock    ``BUFx8``    the partition's clock gate
            pin                                  and the slot's lines
=========== ======================= ============ ===========================

At each tap sit the partition's clock gate, clocked from the tap, and the
register and gates that drive its enable (``enable_near`` and its OR with
``test_mode``), which the script moves there. That register hangs on its
slot's line like every other register, as does the register in the
control block that launches the enable's long path, so that path has a
full cycle between registers of equal arrival, and the short last path
into the gate has in hand the time by which the gate is clocked ahead of
the lines.

Each slot's own registers (channel routers, clamps' registers, lane
pipeline stages, link and bus stages) hang on delay lines from the tap.
The free registers of the west column, of the channel and of the east
column each have a line of ``BUFx2`` (LVT) that ends among them and roots
their tree. The slot's clock gates hang on one line for each column,
and each gate then gets its own delay in front of its clock pin. After the
trees are built, the early taps are delayed to the latest partition, and
then each line and each gate is lengthened in passes until the mean
arrival of its registers is within half a buffer (about 10 ps) of its
partition's mean register arrival at SS. Every line thus aims at one
time, and stands for the partition's clock gate and insertion delay.
Up to top-route-6 the lines aimed at the view's latest register
(``max_clock_tree_path``, 385.5 ps at SS against a mean of 278 ps), so the
slots' registers were late on the partitions' outputs. As a result, 300
paths into ``u_gather`` missed hold by up to 85 ps at SS, and the tree
took 1,375 delay buffers and hold repair 1,791 buffers. Aimed at the mean
(top-route-7), the tree took 830 delay buffers and hold repair 1,177.
LVT buffers track the partition's own tree from SS to FF more closely
than RVT buffers. RVT buffers left the top's registers 49 ps ahead of the
partition's at FF on a trial tree, against about 35 ps with LVT (22 to
24 ps on top-route-3). Hold repair at FF covers that difference. The
port budgets count from the mean register arrival of the tree, in the
flow and in sign-off.

The table gives the figures of the placed tree of top-route-7 with
placement parasitics (830 delay buffers, 106 trunk and line buffers),
the partition's registers at their mean arrival with the same derate as
the slot's registers (late at SS, early at FF), which compares them at
nominal arrival. The routed figures, each with the run that made it,
are given in the repository overview "Linaria-EDEC", section "Status".

=============================== =============== ===============
Figure (top-route-7, placed)    SS              FF
=============================== =============== ===============
Tap arrival                     455 to 487 ps   273 to 290 ps
Partition register arrival      819 to 857 ps   471 to 495 ps
Slot register mean              819 to 857 ps   463 to 483 ps
Slot register spread            17 to 64 ps     15 to 45 ps
Slot ahead of its partition     -3 to +6 ps     8 to 17 ps
Delay buffer                    about 20 ps     about 12 ps
=============================== =============== ===============

The ``pclk`` domain keeps its own small tree at the south end, built by
the tree builder.

Each partition has four scan chains on its south edge, each brought to its
own pair of top ports. The top has four core chains and one ``pclk`` chain.
No chain passes through flops of another clock or power domain, and no
chain ends on a synchronizer's first stage.

Memory BIST
-----------

Each partition runs March C- on its five SRAMs in parallel, through the
SRAM wrappers, with all-zero and all-one backgrounds::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

BIST control at the top starts the march in every partition that is on,
only while all partitions are idle, and collects a fail bit per SRAM. BIST
overwrites the CDF tables and the anchors, and marks the tables of the
partitions that ran not loaded.

Floorplan
---------

A partition is a rectangle about twice as wide as tall, sized at 54%
utilization (cells and macros over the core). The CDF SRAM sits west of
centre, next to the parameter input and the lane. The four anchor banks sit
along the north edge, beside the gather port, as two pairs whose pin edges
face a shared logic channel with the context MAC array below them. The lane
and dequantization run toward the east edge, and control, BIST and the
clock pin are along the south edge. Signals route on M1 to M6, and the
partition's power pins are its M6 straps.

The top stacks the eight partitions in one column, unflipped, with
``u_part0`` at the south and ``u_part7`` at the north. Channels between
partitions are at most 12 um wide and hold the gather router of that link,
the parameter bus stage and the clamps. A west column holds the input
pipelines of each lane beside its partition, and the register block, power
and BIST control at its south end. A narrower east column holds the output
pipelines. Top signals route up to M7, which runs over the partitions. M8
and M9 carry power.

Each level has its own clock tree. In the partition the SRAM clock pins
are taken off the clock net while the tree is built and then hung on the
nearest leaf buffer of the ungated register tree, so that the SRAMs are
clocked with the registers that feed them. A clock gate whose registers
arrive earlier than the ungated registers by more than one buffer's delay
gets that delay in front of its clock pin. A gate or leaf buffer whose
registers then miss setup at their inputs, with at least 40 ps to spare at
their outputs, gets up to six more buffers (useful skew). The top's
distribution is described under Clocking and scan.

The top's grid has rails on M1 and M2, straps on M5 to M7, and a mesh of
1.6 um straps on M8 (across, VDD, VSS and VDD in every 8 um) and M9 (up,
one VDD and one VSS strap in every 8 um). VSS is one mesh over the whole
die, and its M7 straps cross every channel, so every partition's VSS is
joined to it in metal. Over ``u_part4`` to ``u_part7`` and the channels
5 to 7 between them, the M9 power straps carry VDD_SW without a break,
fed only by the bumps above that region, and the M7 straps over those
partitions carry VDD_SW and VSS. The always-on cells of channels 5 to 7
and of the east column take VDD from the west column's bumps and from
channels 4 and 8. The second M8 power strap of every 8 um stays on VDD
across the switched partitions and reaches the channels' rails through
VDD stubs on M7 and the channels' M6 straps. Where a strap changes net it
is cut with a 0.6 um gap, and no via joins VDD to VDD_SW. pdngen draws one
net per grid, so the script draws the grid on VDD and then hands the
shapes over the switched partitions to VDD_SW.

Bumps are at a 50 um pitch, 16 um square, in 5 columns and 17 rows. The
rows are centred on the die and the first column stands over the
partitions' west edge, since with the columns centred the north-west
corner of ``u_part7`` lay 50 um from the nearest VDD_SW bump. VDD_SW is
fed only by the bumps over partitions 4 to 7, VDD by those over the rest,
and VSS by bumps everywhere.
Each bump feeds the M9 straps under its whole footprint, at several source
points. Static drop is linear in power, so the 3% budget at 1.25 times the
non-anchor pass power is 2.4% at the workload's own power, shared as 0.5%
in the partition and 1.9% at the top.

Sizes
~~~~~

The estimates before synthesis were 27,000 cells per partition, 16,000 at
the top and 43,000 unique. The first synthesis at full size (run
part-place-4 and its top, commit 8425fc4) gives:

=============== ============ =========== ==================================
Level           Estimate     Synthesized Largest units
=============== ============ =========== ==================================
Partition       27,000       46,650      context MAC array, parameter
                                         registers, rANS lane
Top             16,000       15,956      lane pipelines (72 skid stages)
Unique          43,000       62,606
=============== ============ =========== ==================================

The partition's hierarchical synthesis of the same run gives these cells
by unit:

======================== ====== =================================
Unit                     Cells  With its queue
======================== ====== =================================
Context MAC array        15,225 16,821 (feature queue)
Parameter registers      15,146
rANS lane                5,401
Neighbor fetch           3,420
Anchor store             1,972
CDF stage                954
Dequantization           722    1,255 (output queue)
BIST                     734
Pass control             255
Position walker, each    140
======================== ====== =================================

At the top the 72 lane pipeline stages take about two thirds.

The partition is larger than estimated because the context MAC array holds
26 multipliers with their pipeline and the parameter registers hold the
weights, biases and gains of eight channels with their enables. Nothing was
added to reach a size, and one lane per partition stays.

The partition's macros take 4,365 um2 by their LEF outlines (one CDF SRAM
of 33.25 by 46.8 um and four anchor banks of 16.72 by 42.0 um) and its
cells 5,717 um2 after synthesis. At 54% utilization and an aspect of two,
the core is 193.536 by 97.2 um, rounded to the row and track grid, and the
die adds a 1.08 um margin on each side. The top stacks the eight
partitions in slots of 110.16 um (the partition and a 10.8 um channel),
with a 20.736 um west column, a 12.096 um east column and a 2.16 um
margin.

The first routing of the top (run top-route-1) overflowed in the 2.16 um
margin above ``u_part7``, whose north edge held the core's edge and left
its gather ports no channel. The top therefore gets one more channel
above ``u_part7``.

The channels were 8.64 um wide up to run top-route-7. On the new power
grid, global routing of top-route-7 left 29,292 wire overflow (CUGR),
and its routes in channels 2 to 5 took 69 to 90% of the M4 tracks across
the partitions' width (31,637 of 35,262 um of track in channel 4, 16,932
of 26,447 um on M6), shared by the gather buses, the clamps and the
repair's buffer nets. Over the partitions no horizontal layer is free for
the top, so every net that moves across the column does so in a channel.
The channels therefore grow to 10.8 um, the widest that the 2.16 um slot
grid allows within 12 um, which gives each channel 25% more horizontal
track. The outlines:

========= ============ ============= ================
Level     Width (um)   Height (um)   die_area_um2
========= ============ ============= ================
Partition 195.696      99.360        19,444.4
Top       232.848      896.400       208,724.9
========= ============ ============= ================

Run top-route-1 has the die of 232.848 by 868.32 um without the north
channel, runs top-route-2 to top-route-7 the die of 232.848 by 876.96 um
with 8.64 um channels.
