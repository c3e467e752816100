Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked only from the requirements and the plan. Rows R1 to R9 come
from that review. Rows C1 to C6 come from a second reading of the plan,
which worked cases through it without running anything. Rows K1 to K14
come from a review of the top's clock distribution, as Clocking and scan
in the Linaria-EDEC specification gives it, by a reviewer who worked only
from the requirements and that section. Rows M1 to M6 come from a review
of two later changes, the top's lines aimed at the partitions' mean
register arrival and the 10.8 um channels (sections "Clocking and scan"
and "Sizes"), by a reviewer who worked only from the requirements and the
changed specification. Rows N1 to N10 come from a review of the
specification's sections that changed with the top's power-down mends and
the latency count (Latency, Resets, Power and isolation, Passes of a
segment), by a reviewer who worked only from the requirements, the
specification and its changes. Rows N11 to N18 come from a review of the
change that settled N6 and N9, by a reviewer who worked only from the
requirements and the changed documents. Rows N19 to N22 come from a review
of the rANS loop that takes a symbol as soon as its row is ready (rANS
decoding and Latency), by a reviewer who worked only from the requirements
and the changed specification. Testbench runs are named by their ``+test``
argument.

======= ======== ================================================ ================================================ ==========================================
ID      Severity Failing case                                     Fix                                              Covered by
======= ======== ================================================ ================================================ ==========================================
R1      critical Zero edges followed the set of powered           A tile descriptor per partition gives valid      ``iso`` (same stream on a four-partition
                 partitions, so column 63 of partition 3 read     rows, columns and edge flags from the picture's  segment in ``func`` and ``func_iso``,
                 partition 4 in ``func`` and zero in              geometry, linked partitions form segments, and a equal output, and a refused 3-to-4 link)
                 ``func_iso``, and one stream decoded two ways.   segment that needs an off partition is refused.  and ``edges``
R2      critical An escape's tail took the substream's next turn, The tail is decoded in the escape's own turn     ``escapes`` (dense escapes, two on one
                 so two escapes on one substream in one position  (frequency 16, second renormalization), so a     substream in one position, with latency
                 put it two turns behind and overfilled a         symbol uses at most two units.                   and rate checked)
                 four-entry buffer.
R3      major    One lane per partition halves the planned 16     Kept. A second lane needs a second CDF read a    ``workload`` figures against the limits
                 symbols per cycle.                               cycle, which the single-port SRAM cannot give.   (1000 per mille per lane in each pass)
R4      major    After power-up or BIST the CDF tables are empty, Parameter-bus writes carry a partition mask, and ``power`` (down, up, reload, decode) and
                 and a broadcast reload would write busy          CDF writes go only to idle partitions. Tables    ``bist`` (BIST, reload, decode, start on
                 partitions.                                      are marked not loaded after power-up and BIST,   an unloaded table refused)
                                                                  and no pass starts on an unloaded table.
R5      major    Scan shift through the power-state register      ``test_mode`` forces isolation off, ``sw_en``    ``make scan-sim``, which shifts all 37
                 clamps the chains of partitions 4 to 7 and drops high, partition gates open and partition resets  chains of the netlists after random
                 VDD_SW.                                          under scan control.                              register contents are shifted in, with
                                                                                                                   ``sw_en`` held high
R6      major    Power-up could start on a stale ``sw_ack`` and   A four-phase handshake. The state reads off only ``power`` (slow and stuck ``sw_ack``, up
                 release isolation on a half-charged rail.        after ``sw_ack`` falls and the minimum off time  requested during power-down)
                                                                  has passed, and power-up starts only from off
                                                                  and waits for ``sw_ack`` with a time-out.
R7      major    The top's tree was balanced to the partition     Top flops are balanced to each partition's       ``make flat-timing`` at SS and FF in every
                 clock pins, not to their registers, leaving      register arrival, by the insertion delay in its  mode, and ``make layout-figures``, which
                 about 60 ps of hold shortfall at the interfaces. timing view, and identical clock gates sit in    gives each partition's register arrival
                                                                  front of all eight partitions.                   against the top's registers
R8      major    An IR split of 0.8% partition and 1.6% top left  0.5% in the partition and 1.9% at the top at the Sign-off's drop at both levels with the
                 the top too little for a mesh fed by bumps.      workload's power, with bumps feeding the M9      bump sources of ``flow/top/bumps.tcl``,
                                                                  straps under their whole footprint.              and ``make ir-maps`` per rail
R9      minor    Dequantization in one cycle did not fit, and the The mean times the gain is formed during the     ``workload`` and ``escapes``
                 context row took six cycles, not four.           loop, and the context row is counted at six      (``latency_cycles`` at most 21), and
                                                                  cycles and fetched ahead, for a budget of 20     placed timing at SS
                                                                  cycles.
C1      critical A narrow or short tile after a full one read     Any neighbor outside the valid rows and columns  ``edges`` (narrow and short tiles directly
                 missing neighbors from the previous tile's       reads zero, except across a clear west or east   after a full one)
                 anchors, corrupting the substream.               flag. The model encodes with the same rule.
C2      critical The non-anchor pass could start before the host  ``CTX_READY`` (or ``reuse_weights`` in the       ``regs`` (non-anchor pass held until
                 had written the context weights, most visibly    descriptor) marks each partition's weights       ``CTX_READY``, late weight write refused)
                 after a short anchor pass.                       complete, and tile control holds the non-anchor
                                                                  pass until every member is marked.
C3      major    A partition that finished early could have its   A partition is idle only outside any segment,    ``regs`` (gathers served after a member's
                 clock stopped or its supply cut while its        and clock gating and power-down use that         own pass ended, power-down refused during
                 neighbors still read its anchors.                definition.                                      a segment)
C4      major    A lone reset of one clock domain could repeat or Either reset clears both halves of the crossing. ``resets``, ``reset_min``
                 hang an APB access, and no reset had a minimum   A cut-off access ends with ``apb_pslverr`` and
                 length.                                          is never repeated, and every reset has a minimum
                                                                  length.
C5      major    A core reset left ``sw_ack`` high while the      Core reset enters the power-down wait state,     ``power`` (core reset while on, then an
                 supply decayed, and the next power-up took it as which reads off only after ``sw_ack`` falls and  immediate up request)
                 supply good.                                     the minimum off time passes.
C6      major    The bitstream at pass boundaries was undefined,  Every pass starts on a word boundary with four   ``workload`` and all decode runs (model
                 so an encoder and decoder could disagree on      initial states. Units go two to a word, bits     and RTL agree on every pass)
                 states, alignment and unit order.                ``[15:0]`` first, the padding of an odd count is
                                                                  dropped, and words read ahead are kept.
K1      critical Each slot's lines aimed at their own partition,  The early taps are delayed to the latest         Sign-off port skew at SS, TT and FF on the
                 whose arrivals differ by 40 ps and more, so port partition before the lines are tuned, so every   routed top
                 registers of different slots spread past the 50  line aims at one time (slot means within 30 ps
                 ps port-skew limit.                              on the placed tree).
K2      major    Even taps were 26 ps later than odd ones at SS,  Open as a wire match. The odd taps get delay     Tap arrivals at SS and FF in the tree
                 paid by every path between neighboring slots.    buffers instead, which scale from SS to FF       stage's log, and flat timing
                                                                  unlike wire.
K3      major    There is no OCV or common-path budget per        Open. Hold repair at FF and SS covers what the   Sign-off hold at SS and FF, and ``make
                 interface class, and hold between slots 3 and 4  tree leaves.                                     flat-timing``
                 and inside a slot is not derived.
K4      major    The 35 ps lead of the top's registers at FF was  Measured per slot on the placed tree at SS and   Sign-off hold at FF, and ``make
                 stated without derivation.                       FF and given in the clocking table. The lines    flat-timing``
                                                                  use LVT buffers, which track the partition's
                                                                  tree more closely than RVT (49 ps lead).
K5      major    The clocks of the enable's launching register,   Both registers hang on their slot's line, and    Sign-off setup at SS on the clock-gate
                 the register at the tap and the clock gate were  the gate takes the tap. The section names them.  checks
                 not named.
K6      major    The latency of the clock that the port budgets   The budgets count from the mean register arrival Sign-off port budgets, and the clock table
                 refer to was not stated.                         of the tree (flow and sign-off), and Integration of Integration notes
                                                                  notes (Clocks) gives the arrivals at SS and FF.
K7      major    The clock of a switched partition while it is    The clock gate is closed outside a segment and   ``iso`` and ``power`` bench runs, and
                 off or restarting was not stated.                opened for reset, BIST and power-up, as the      ``make iso-sim``
                                                                  specification's power section gives. The trunk
                                                                  and lines are on VDD.
K8      major    The switched partitions' trees run on VDD_SW and Open. No voltage-skew analysis was run.          None yet
                 the top's lines on VDD, whose drops differ.
K9      major    Top chains in shift mix registers clocked at the Only the clock gates and the enable's last gates Sign-off hold in ``shift``, and ``make
                 taps and on the lines.                           sit at the tap, and registers are on lines. Hold scan-sim``
                                                                  repair covers shift at SS and FF.
K10     minor    The trunk over the partitions could only use M7, The trunk runs up the east column, where the     Sign-off clock slew at TT
                 with no slew figure and no rule.                 global router had taken its nets anyway. No
                                                                  non-default rule is used.
K11     minor    Tuning on placement estimates can only lengthen  Open. The lines are not tuned again after        Sign-off port skew and flat timing on the
                 a line, and routing moves the arrivals.          routing.                                         routed top
K12     minor    The count and power of the delay buffers were    The tree stage reports the count, and their      Sign-off power, and the tree stage's log
                 not given.                                       power is part of sign-off's power.
K13     minor    Duty-cycle distortion through about 26 stages    Open beyond sign-off's pulse-width check.        Sign-off minimum pulse width
                 was not analysed.
K14     minor    The trunk's topology could only be inferred from The section gives the buffers by channel.        None beyond the tree stage's log
                 prose.
M1      major    Each corner's row gives one derate, but a        The lines are balanced with the same derate on   Sign-off hold at FF and SS, and flat
                 register's derate depends on whether it          both sides (late at SS, early at FF), which is   timing
                 launches or captures: top-to-partition hold at   balance at nominal arrival. The OCV between a
                 FF sees the partition 21 ps later than the FF    launch and a capture is timed by each check and
                 row, so the slot leads by 29 to 38 ps.           repaired by hold repair.
M2      major    Nothing keeps the partition's port registers     The partition's useful skew stops at the port    Sign-off port skew of the partition
                 within 50 ps of the mean that the top aims at;   registers' mean plus 30 ps (its settings), and
                 six useful-skew buffers could move one 120 ps.   sign-off's port skew holds them within 50 ps.
M3      minor    The partitions arrive over 819 to 857 ps at SS   Open. Taps are delayed in whole buffers on       Sign-off setup and hold across the gather
                 (38 ps), and a link router serves two            placement estimates. The links' paths are timed  links, and flat timing
                 partitions from one slot's line.                 and repaired with that spread.
M4      minor    The partition counts its budgets from its mean   Kept. The top derates the partition's arcs as    Flat timing across the partition
                 (278 ps at SS), the top from 1.05 times it, so   it derates its own cells. Flat timing, which     boundaries
                 a port can meet both budgets and miss flat.      has no budgets, judges the interfaces.
M5      major    A VDD bump of the middle row reaches 2.6 um over The bumps are power sources, put only on the     Sign-off LVS and static IR of the top
                 ``u_part4``, where the M9 straps carry VDD_SW:   straps of their own rail. No bump is drawn in
                 a short.                                         the top's layout.
M6      minor    Channel 8 lies above the last bump row, so it    Open until a routed top on the new grid gives    Sign-off static IR of the top
                 cannot feed VDD to the always-on cells of        the drop at those cells.
                 channels 5 to 7.
N1      critical The table adds stages, but the count takes both  Kept. The table counts the registers that a word every run with ``lat_ready`` high (bound
                 end cycles, so a word through 18 registers would passes, and the latency with both end cycles     of 21 checked in each decode)
                 read 19, the first non-anchor symbol 21 with no  counted is one more: 17 for a symbol, 20 for the
                 margin, and a waiting word behind the            first non-anchor symbols after a pass change, as
                 synchronizer's extra cycle 22.                   in the bench. A waiting non-anchor word counted
                                                                  from the earliest start takes 20, and 21 when
                                                                  the synchronizer adds its cycle.
N2      major    Counting from the start of a pass leaves out the Kept for the wait: a word that waits for its     ``edges`` (every word offered ahead),
                 wait for the pass, and the bound excludes gaps,  pass or behind words of its pass waits for the   ``pauses`` (words behind pauses of 1 to 3
                 where a word behind a gap takes up to 3 cycles   lane, which is contention. The gap case is       cycles)
                 more.                                            fixed: each substream keeps its state in a
                                                                  register of its own, and a symbol enters the
                                                                  loop as soon as its row is ready.
N3      major    Passes of a segment starts the non-anchor pass   Latency now gives its start without back-        ``edges`` (start checked in each decode)
                 from the last anchor bank write, and Latency     pressure, where the bound applies. The bank
                 from the last anchor latent at the east port,    write is the event in the design.
                 which back-pressure can hold back by any number
                 of cycles.
N4      major    A member whose lane has drained could be read as A member becomes idle once the segment has ended ``backpressure`` (bit 15 held while
                 idle while its segment still runs, and a new     and its own lane has delivered its last latent.  latents are owed)
                 SEG_START could overwrite anchors that a         ``PART_STATUS`` bits [15:8] show it.
                 neighbor still gathers.
N5      major    An idle lane of 4 to 7 holds words taken ahead,  The restart reset clears the top stages of lanes ``power`` (words taken ahead, power-down,
                 which a power-down could lose or feed to the re- 4 to 7, and the specification now says so. The   power-up, decode exact)
                 powered partition.                               integration notes tell you to offer the streams
                                                                  again from the tile's first word.
N6      major    A down request in UP_WAIT drops ``sw_en`` before The interface (Power switch handshake) now       ``power`` (late ``sw_ack`` within 1 us of a
                 ``sw_ack`` has risen, and a late ``sw_ack`` of   states the contract. After ``sw_en`` falls,      withdrawn power-up, next power-up exact)
                 the abandoned ramp could reach the next UP_WAIT. ``sw_ack`` may still rise within 1,000 ``clk``
                                                                  cycles, and from then until ``sw_en`` rises
                                                                  again it never rises. Its fall has no deadline,
                                                                  because DOWN_WAIT waits for it. The RTL takes
                                                                  the first sample that can end DOWN_WAIT at the
                                                                  1,022nd edge after ``sw_en`` falls and keeps
                                                                  ``sw_en`` low for at least 1,028 cycles, so no
                                                                  rise within the limit reaches UP_WAIT. The
                                                                  integration notes point to the contract under
                                                                  Supply sequence. A withdrawn request leaves no
                                                                  hazard in the RTL that this contract does not
                                                                  cover.
N7      major    Where a down request is judged is not stated,    The core judges every request and returns the    ``power`` (``sw_ack`` swept across the
                 and a testbench cannot tell the outcome of a     outcome through the crossing. A down request     down write)
                 down write that meets the ``sw_ack`` rise.       accepted in UP_WAIT acts in UP_RESET too. The
                                                                  cycle in which the ports close is given from the
                                                                  state, not from the write.
N8      major    A power-down during BIST would cut partitions 4  A down request is refused while any of           ``bist``
                 to 7 in the march.                               partitions 4 to 7 runs BIST, as the interface's
                                                                  refused writes give, and now the specification
                                                                  too.
N9      minor    The window of a core reset at the APB side is    The rising side now has a boundary. An access    none
                 exact on the rising side, which a synchronizer   whose setup phase ends at the last ``pclk`` edge
                 cannot give.                                     before ``rst_n`` rises ends with ``apb_pslverr``
                                                                  in the third ``pclk`` cycle after the rise, or
                                                                  waits and is performed, as the synchronizer
                                                                  takes the rise at the first or second edge.
                                                                  Earlier ones end with ``apb_pslverr`` by the
                                                                  second cycle, and later ones are performed. The
                                                                  interface (Where requests meet) gives the
                                                                  window, and the specification and integration
                                                                  notes follow it.
N10     minor    Arithmetic shifts on a 32-bit state whose        States and bitstream units are now stated        model self-tests, every run
                 signedness is not given would decode wrong above unsigned.
                 2^31.
N11     minor    The switch limit of 1,000 cycles, the sample at  The interface gives the limit as 1 us from the   none
                 the 1,022nd edge and the 1,024 cycles of         fall of ``sw_en`` to the rise of ``sw_ack``,
                 DOWN_WAIT were not tied together, where the      both at the block's pins (1,000 ``clk`` cycles
                 limit is measured was not given, and "for a      at 1.0 GHz), and says that the sample at the
                 short time" in the integration notes read like a 1,022nd edge moves the state to OFF at the
                 pulse width.                                     1,024th, as the DOWN_WAIT row of the
                                                                  specification gives. The integration notes speak
                                                                  of a time after the fall.
N12     minor    The interface's floor of 1,028 cycles for        The specification (Power and isolation) now says ``power`` (``sw_en`` low at least 1,028
                 ``sw_en`` low could not be derived, because no   that a request is judged on the state a few      cycles, up requests placed to the cycle)
                 delay from an accepted up request to the rise of cycles before it acts, so ``sw_en`` rises at the
                 ``sw_en`` was given.                             fourth edge after the state has entered OFF at
                                                                  the earliest. The interface derives the floor as
                                                                  1,024 plus 4.
N13     minor    Resets said that an APB access in the core       The specification and the integration notes now  none
                 reset's window ends with ``apb_pslverr`` and no  give the acknowledged and the cut-off access
                 effect, and then that one cut off may have been  first and then "any other access", as the
                 performed.                                       interface does.
N14     minor    The interface began the k-th cycle at the k-th   Resets in the specification defines the count    none
                 edge, Latency ended a cycle at its edge, and     once for both clocks. A cycle runs from one
                 "completes in cycle k" was not defined.          rising edge to the next, the k-th after an event
                                                                  begins at the k-th edge after it, and an access
                                                                  completes in the cycle in which ``apb_pready``
                                                                  is high. Latency, the interface and the
                                                                  integration notes refer to it.
N15     minor    The rising-side boundary of N9 is exact in time, Resets now lets an edge of ``rst_n``, ``prst_n`` none
                 but a rise within a flop's setup or hold time    or ``sw_ack`` within a flop's setup or hold time
                 can be taken at that same edge. The rising side  count as just before or just after that clock
                 of ``prst_n`` had no rule.                       edge, with either outcome allowed. The proposed
                                                                  fix names the wrong access when the rise just
                                                                  follows an edge, because the access set up at
                                                                  the edge before can then go either way.
                                                                  ``prst_n`` needs no boundary, since the slave
                                                                  only stays idle while its synchronized reset is
                                                                  high, so an access held across the rise is
                                                                  performed, and Resets says so.
N16     major    The restart reset after every core reset and     The restart reset clears the gains, the weights  none
                 power-up clears the weights and gains, nothing   and biases, the staged row and the loaded mark,
                 refuses ``reuse_weights`` afterwards, and the    and leaves the SRAM rows. Resets in the
                 power-up steps reloaded only the CDF tables, so  specification says what must be written after a
                 a decode could run on zero weights without an    core reset (gains, weights and ``CDF_DONE`` in
                 error.                                           partitions 0 to 3) and after a power-up (also
                                                                  every row in 4 to 7). The interface keeps
                                                                  weights written ahead only until a restart
                                                                  reset, and the integration notes' steps write
                                                                  gains and weights and use no ``reuse_weights``
                                                                  first.
N17     minor    "Between segments" covers two intervals. Weights The interface (Refused writes) now takes weights none
                 ready clears when the segment ends, but          writes from the end of the segment, those last
                 ``PART_STATUS`` bits [15:8] stay set until the   cycles included, and table and gain writes only
                 last latent has left the east port, and in that  while the partition's bit in [15:8] is clear.
                 time weights writes are taken while table and
                 gain writes are refused.
N18     major    One set of weights would take 520 ``pclk``       608 is kept. The slave takes an access only once none
                 cycles at the least, not 608, and the throughput the acknowledge of the one before has fallen, so
                 condition counted neither the other APB writes   back to back a register write takes 6 cycles and
                 of a tile step nor other segments, so short      a ``CFG_DATA`` write 7 (80 times 7 plus 8 times
                 tiles and two segments with new weights fall     6), which the interface now says. The
                 below 8 symbols a cycle.                         specification (Lanes and throughput) now gives
                                                                  the condition once with its figures: the
                                                                  accesses from the end of a segment's previous
                                                                  one to its ``CTX_READY`` must fit in its anchor
                                                                  pass (8A cycles). It names short tiles, two
                                                                  segments that need new weights in the same
                                                                  anchor pass (staggered ones can both take them)
                                                                  and ``reuse_weights``. The integration notes say
                                                                  "up to" and refer to it.
N19     minor    At the start of a non-anchor pass the features   Kept. The lane takes the first position's words, ``edges``, ``pauses`` (per-word latency in
                 come 3 cycles after the words, so a stream with  which wait for their features (20 cycles), and   each decode)
                 no pause would leave every word, not only the    holds prm_ready low before the next position's
                 first position's, 3 cycles over the table.       words, each of which counts from its transfer
                                                                  (17). Latency now says so.
N20     major    The stage list gives 17 registers with four loop Fixed in the text. The latent leaves after the   ``workload``, ``edges``, ``pauses``
                 stages, which is 18 cycles with both end cycles  third loop stage, since the fourth only
                 counted, so the table and the measured 17        renormalizes the state. The table now counts
                 disagree.                                        registers (16, and 19 for the first non-anchor
                                                                  symbols) and says that the latency is one more.
N21     minor    "Enters the loop in the cycle in which its row   Fixed in the text: a symbol enters once its row  ``backpressure`` (each pass's bitstream
                 is ready" ignores a state not yet loaded (a late is ready and its state is loaded, and the loop,  words held back past its start; 97% gaps
                 first bitstream word) and a renormalization      the row register and the state loading hold      in the bitstream words)
                 short of a unit.                                 while a unit is missing.
N22     minor    "Decoded in the escape's own turn" still speaks  Fixed in the text: the tail is decoded in the    ``escapes``
                 of ring turns.                                   same pass through the loop as its escape.
======= ======== ================================================ ================================================ ==========================================
