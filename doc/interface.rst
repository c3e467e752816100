Linaria-EDEC interface
======================

Linaria-EDEC is one top level, ``edec_top``, over eight lane partitions
(``edec_part``). The top meets the hyper-decoder on its west edge, the
latent buffer of the synthesis network on its east edge, and the host,
the clocks, the power switch and the tester on its south edge. Each
partition connects only to the top. The algorithms and formats behind the
ports are given in the Linaria-EDEC specification.

Streams
-------

Every data port is a valid/ready stream. A transfer happens in a cycle in
which both are high at the rising edge of ``clk``. The sender holds data
stable while valid is high and ready low, and once it has raised valid, it
holds valid until the transfer. On lanes 4 to 7 you may drop valid without
a transfer once the power state has left ON (Linaria-EDEC integration
notes, Supply sequence). The receiver may raise or drop ready at any time.

Top ports
---------

Lane ``l`` (0 to 7) uses bit ``l`` of each valid and ready bus and the
``l``-th slice of each data bus. The top's ports are these:

================= ===== ======= ======= =====================================================
Port              Dir   Width   Edge    Use
================= ===== ======= ======= =====================================================
``clk``           in    1       west    core clock, 1.0 GHz (100 MHz in scan shift)
``rst_n``         in    1       south   core reset, active low, asynchronous at the pin
``pclk``          in    1       south   APB clock, 100 MHz, asynchronous to ``clk``
``prst_n``        in    1       south   APB reset, active low, asynchronous at the pin
``prm_valid``     in    8       west    hyperprior parameter word valid, per lane
``prm_data``      in    112     west    lane ``l`` in ``[14l+13:14l]``, with the mean in
                                        its ``[7:0]`` and the scale class in its ``[13:8]``
``prm_ready``     out   8       west    parameter word accepted
``bs_valid``      in    8       west    bitstream word valid, per lane
``bs_data``       in    256     west    lane ``l`` in ``[32l+31:32l]``
``bs_ready``      out   8       west    bitstream word accepted
``lat_valid``     out   8       east    decoded latent valid, per lane
``lat_data``      out   64      east    lane ``l`` in ``[8l+7:8l]``, signed
``lat_ready``     in    8       east    latent accepted downstream
``apb_psel``      in    1       south   APB3 select
``apb_penable``   in    1       south   APB3 enable
``apb_pwrite``    in    1       south   APB3 write
``apb_paddr``     in    12      south   byte address, bits ``[1:0]`` ignored
``apb_pwdata``    in    32      south   write data
``apb_prdata``    out   32      south   read data
``apb_pready``    out   1       south   transfer complete
``apb_pslverr``   out   1       south   transfer refused or cut off
``sw_en``         out   1       south   request VDD_SW on, to the off-die switch
``sw_ack``        in    1       south   VDD_SW good, asynchronous
``scan_en``       in    1       south   scan shift enable
``test_mode``     in    1       south   test mode, static
``scan_in``       in    37      south   chain ``4p+c`` is chain ``c`` of partition ``p``,
                                        32 to 35 are the top's core chains and 36 its
                                        ``pclk`` chain
``scan_out``      out   37      south   as ``scan_in``
================= ===== ======= ======= =====================================================

Lanes 4 to 7 hold ``prm_ready``, ``bs_ready`` and ``lat_valid`` low while
partitions 4 to 7 are not on.

Power switch handshake
----------------------

``sw_en`` and ``sw_ack`` run a four-phase handshake with the off-die switch
of VDD_SW, whose states the Linaria-EDEC specification gives under Power
and isolation. ``sw_en`` leaves a ``clk`` register. ``sw_ack`` enters a
two-flop synchronizer on ``clk``, so it may change at any time. Your switch
must drive ``sw_ack`` as follows:

=============================== ====================================================
After                           ``sw_ack``
=============================== ====================================================
``sw_en`` rises                 rises once VDD_SW is good
``sw_en`` falls                 falls once VDD_SW is cut, with no deadline
``sw_en`` falls before          may still rise, but only within 1 us of the fall of
``sw_ack`` has risen            ``sw_en``, and then falls once VDD_SW is cut
1 us with ``sw_en`` low         never rises until ``sw_en`` rises again
=============================== ====================================================

The limit runs from the fall of ``sw_en`` to the rise of ``sw_ack``, both
at the block's pins, and is 1,000 ``clk`` cycles at 1.0 GHz. After a fall,
``sw_en`` stays low for at least 1,028 ``clk`` cycles, 1,024 in DOWN_WAIT
and at least 4 in OFF (Linaria-EDEC specification, Power and
isolation). Power-state control waits in DOWN_WAIT while the synchronized
``sw_ack`` is high. Its first sample that can end the wait is taken at the
1,022nd ``clk`` edge after the one at which ``sw_en`` fell, or later after a
core reset, and moves the state to OFF two edges later, at the 1,024th.
When the wait has ended, ``sw_ack`` is not looked at until ``sw_en`` has
risen again, and UP_WAIT then takes a high ``sw_ack`` as VDD_SW good. A
late rise, such as the acknowledge of a ramp that a down request abandoned,
must therefore come before that sample. The 22 cycles between the limit
and the sample cover the clock's insertion delay, the synchronizer's setup
time and the pin paths of ``sw_en`` and ``sw_ack`` (1 ns each), and a
slower ``clk`` only moves the sample later. A switch that raises ``sw_ack``
only while it sees ``sw_en`` high meets the limit if it sees the fall
within that time. Power-state control reads ``sw_ack`` only in UP_WAIT and
DOWN_WAIT.

Partition ports
---------------

Each partition has these ports, all of which connect to the top:

===================== === ===== ===== ==============================================
Port                  Dir Width Edge  Use
===================== === ===== ===== ==============================================
``clk``               in  1     south gated core clock
``rst_n``             in  1     south restart reset, synchronous, active low
``prm_valid``         in  1     west  parameter word valid
``prm_data``          in  14    west  parameter word
``prm_ready``         out 1     west  parameter word accepted
``bs_valid``          in  1     west  bitstream word valid
``bs_data``           in  32    west  bitstream word
``bs_ready``          out 1     west  bitstream word accepted
``lat_valid``         out 1     east  latent valid
``lat_data``          out 8     east  latent
``lat_ready``         in  1     east  latent accepted
``ga_wreq_valid``     out 1     north request to the west neighbor
``ga_wreq_row``       out 5     north row of the requested anchor (column 63)
``ga_wrsp_valid``     in  1     north response from the west neighbor
``ga_wrsp_data``      in  64    north anchor word
``ga_ereq_valid``     out 1     north request to the east neighbor
``ga_ereq_row``       out 5     north row of the requested anchor (column 0)
``ga_ersp_valid``     in  1     north response from the east neighbor
``ga_ersp_data``      in  64    north anchor word
``ga_wsrv_valid``     in  1     north request from the west neighbor, for column 0
``ga_wsrv_row``       in  5     north row
``ga_wsrv_rsp_valid`` out 1     north response to the west neighbor
``ga_wsrv_rsp_data``  out 64    north anchor word
``ga_esrv_valid``     in  1     north request from the east neighbor, for column 63
``ga_esrv_row``       in  5     north row
``ga_esrv_rsp_valid`` out 1     north response to the east neighbor
``ga_esrv_rsp_data``  out 64    north anchor word
``cfg_valid``         in  1     south parameter-bus write
``cfg_addr``          in  10    south local word address
``cfg_wdata``         in  32    south write data
``ctl_start``         in  1     south start a pass (one cycle)
``ctl_pass``          in  1     south 0 anchor pass, 1 non-anchor pass
``ctl_rows``          in  6     south valid rows ``R``, 1 to 32
``ctl_cols``          in  7     south valid columns ``C``, 2 to 64
``ctl_west_edge``     in  1     south west edge flag
``ctl_east_edge``     in  1     south east edge flag
``ctl_done``          out 1     south pass finished (one cycle)
``ctl_loaded``        out 1     south CDF table loaded
``ctl_stream_err``    out 1     south final state mismatch at a pass end (one cycle)
``bist_start``        in  1     south start March C- (one cycle)
``bist_done``         out 1     south march finished (one cycle)
``bist_fail``         out 5     south fail per SRAM, bit 0 for ``u_cdf`` and bits 1
                                      to 4 for ``u_anchor0`` to ``u_anchor3``, held
                                      until the next start
``scan_en``           in  1     south scan shift enable
``test_mode``         in  1     south test mode
``scan_in``           in  4     south chain inputs
``scan_out``          out 4     south chain outputs
===================== === ===== ===== ==============================================

The ``ctl_rows`` to ``ctl_east_edge`` inputs are sampled in the cycle of
``ctl_start`` and must not change during a tile. ``ctl_start`` comes only
while the partition is between passes. A partition ignores ``cfg_valid``
and ``ctl_start`` while in reset and drives every output low.

Gather protocol
~~~~~~~~~~~~~~~

A request is one cycle of ``*req_valid`` with its row. A request to the west
neighbor is always for an odd row and one to the east neighbor for an even
row, so the top's routers carry row bits 4 to 1 and tie bit 0. The requester
holds at most one request per direction outstanding, and raises the next
only in or after the cycle of the previous response. The server accepts
every request and answers it with one cycle of ``*rsp_valid`` and the anchor
word of the requested row and fixed column, at least 2 and at most 4 cycles
after it saw the request. The top's router between partitions ``p`` and
``p+1`` registers each direction once, so a partition sees its response at
most 8 cycles after its request. A partition at the edge of the column has
its outer gather inputs tied low by the top.

Parameter bus
~~~~~~~~~~~~~

A write is one cycle of ``cfg_valid`` with its address and data, and is
always accepted. The top decides beforehand whether a write may reach the
partition (see the register ``CFG_DATA``). The partition's local
registers are these:

============== ================= ===========================================================
Local address  Name              Contents
============== ================= ===========================================================
0x000 to 0x007 ``CDF_STAGE[n]``  bits ``[32n+31:32n]`` of the row to write
0x008          ``CDF_WRITE``     writes the staged row to the CDF SRAM at the row in ``[5:0]``
0x009          ``CDF_DONE``      marks the table loaded (the data is ignored)
0x010          ``GAIN_LO``       gains of channels 0 to 3, channel ``c`` in ``[8c+7:8c]``
0x011          ``GAIN_HI``       gains of channels 4 to 7
0x100 + 16c    ``W1[c][0]``      ``w1[0][n]`` for n = 0 to 3 (N, S, W, E), in ``[8n+7:8n]``
0x101 + 16c    ``W1[c][1]``      ``w1[1][n]``
0x102 + 16c    ``W1[c][2]``      ``w1[2][n]``
0x103 + 16c    ``W1[c][3]``      ``w1[3][n]``
0x104 + 16c    ``WM[c]``         ``wm[j]`` for j = 0 to 3, in ``[8j+7:8j]``
0x105 + 16c    ``WS[c]``         ``ws[j]`` for j = 0 to 3
0x106 + 16c    ``WH[c]``         ``wmh`` in ``[7:0]``, ``wsh`` in ``[15:8]``
0x107 + 16c    ``B1A[c]``        ``b1[0]`` in ``[15:0]``, ``b1[1]`` in ``[31:16]``
0x108 + 16c    ``B1B[c]``        ``b1[2]`` in ``[15:0]``, ``b1[3]`` in ``[31:16]``
0x109 + 16c    ``B2[c]``         ``bm`` in ``[15:0]``, ``bs`` in ``[31:16]``
============== ================= ===========================================================

Channel ``c`` runs 0 to 7. Other local addresses are ignored. All of these
registers are write-only and reset to zero. ``CDF_WRITE`` takes one cycle of
the SRAM, which is free because CDF writes come only while the partition is
idle.

APB registers
-------------

The APB slave is APB3 with wait states. Every access crosses to ``clk`` and
back, so it takes five ``pclk`` cycles from the start of its setup phase to
the end of the cycle in which ``apb_pready`` is high, and a ``CFG_DATA``
write that is not refused six. An access whose setup phase directly
follows the access before takes one cycle more, six or seven, because the
slave waits for the acknowledge of that access to fall. A read returns the register's value in
the cycle of ``apb_pready``. If you read a write-only register, you get 0
without an error. A write that asks for nothing (``PWR_CTRL`` of 0,
``BIST_CTRL`` bit 0 clear, an empty ``CTX_READY`` mask) is accepted without
effect. An access to an address that is not in the table, and a write to a
read-only register, complete with ``apb_pslverr`` and no effect. A refused
write also sets its bit in ``ERR_STATUS``.

========= ================ ====== ==============================================================
Address   Name             Access Contents
========= ================ ====== ==============================================================
0x000     ``ID``           RO     0x4544_4301
0x010     ``PWR_CTRL``     WO     power request, one bit per write (see the fields below)
0x014     ``PWR_STATUS``   RO     power state (see the fields below)
0x018     ``ERR_STATUS``   RW1C   refused requests and errors (see the fields below)
0x020     ``PART_STATUS``  RO     state of each partition (see the fields below)
0x040+4p  ``TILE_DESC[p]`` RW     tile descriptor of partition ``p`` (see the fields below),
                                  and a write marks the descriptor written
0x060     ``SEG_START``    WO     ``[7:0]`` partition mask of the segment to start
0x064     ``CTX_READY``    WO     ``[7:0]`` partitions whose weights are ready
0x080     ``CFG_MASK``     RW     ``[7:0]`` partition mask for parameter-bus writes
0x084     ``CFG_ADDR``     RW     ``[9:0]`` local address of the next parameter-bus write
0x088     ``CFG_DATA``     WO     writes the data to ``CFG_ADDR`` in every partition of
                                  ``CFG_MASK``, then increments ``CFG_ADDR``
0x0A0     ``BIST_CTRL``    WO     bit 0 starts BIST
0x0A4     ``BIST_STATUS``  RO     BIST progress (see the fields below)
0x0A8     ``BIST_FAIL0``   RO     fail bits of partitions 0 to 3, partition ``p`` in
                                  ``[5p+4:5p]``
0x0AC     ``BIST_FAIL1``   RO     fail bits of partitions 4 to 7, partition ``p`` in
                                  ``[5(p-4)+4:5(p-4)]``
========= ================ ====== ==============================================================

All registers reset to zero under ``rst_n``, except that ``PWR_STATUS``
reads DOWN_WAIT (then OFF) and ``ID`` is constant.

Register fields
~~~~~~~~~~~~~~~

The registers with more than one field hold these:

================= ============ ==========================================================
Register          Bits         Field
================= ============ ==========================================================
``PWR_CTRL``      0            up request
``PWR_CTRL``      1            down request
``PWR_STATUS``    ``[2:0]``    state (0 OFF, 1 UP_WAIT, 2 UP_RESET, 3 ON, 4 DOWN_WAIT)
``PWR_STATUS``    4            synchronized ``sw_ack``
``PWR_STATUS``    5            ``sw_en``
``PWR_STATUS``    6            isolation
``ERR_STATUS``    0            segment start refused
``ERR_STATUS``    1            power request refused
``ERR_STATUS``    2            parameter-bus write refused
``ERR_STATUS``    3            BIST start refused
``ERR_STATUS``    4            ``sw_ack`` time-out
``ERR_STATUS``    5            ``CTX_READY`` refused
``ERR_STATUS``    ``[15:8]``   stream error of partition 0 to 7
``PART_STATUS``   ``[7:0]``    table loaded
``PART_STATUS``   ``[15:8]``   in a segment, until its last latent has left the east port
``PART_STATUS``   ``[23:16]``  weights ready, cleared when the segment ends
``PART_STATUS``   ``[31:24]``  descriptor written
``TILE_DESC[p]``  ``[5:0]``    rows
``TILE_DESC[p]``  ``[14:8]``   columns
``TILE_DESC[p]``  16           west edge
``TILE_DESC[p]``  17           east edge
``TILE_DESC[p]``  18           ``reuse_weights``
``BIST_STATUS``   0            running
``BIST_STATUS``   1            done
``BIST_STATUS``   ``[15:8]``   partitions that ran
================= ============ ==========================================================

Bits outside the fields of a writable register read as zero and are
ignored when written.

Refused writes
~~~~~~~~~~~~~~

========================= ==================================================================
Write                     Refused when
========================= ==================================================================
``PWR_CTRL`` up           state is not OFF, or the same write also asks down
``PWR_CTRL`` down         state is not UP_WAIT or ON, or any of partitions 4 to 7 is in a
                          segment or running BIST
``SEG_START``             any rule of Segments in the Linaria-EDEC specification fails
``CTX_READY``             any masked partition is not in its anchor pass or waiting for its
                          non-anchor pass
``CFG_DATA``, local       any masked partition is off, in a segment (``PART_STATUS`` bits
address below 0x100       ``[15:8]``), or running BIST
``CFG_DATA``, local       any masked partition is off, running BIST, or has its weights
address 0x100 and above   marked ready (``PART_STATUS`` bits ``[23:16]``), or the mask is
                          empty
``BIST_CTRL``             any partition is in a segment, BIST is running, or the power
                          state is UP_WAIT, UP_RESET or DOWN_WAIT
========================= ==================================================================

A refused ``CFG_DATA`` write leaves ``CFG_ADDR`` unchanged. A partition's
weights are marked ready from ``CTX_READY``, or from a start with
``reuse_weights``, until its segment ends, which covers the whole
non-anchor pass. The segment ends once the last latent of every member has
been accepted at its partition's ``lat`` port, but each member stays in
``PART_STATUS`` bits ``[15:8]`` until its last latent has left the east
port. A partition therefore takes weights writes from the end of its
segment until its weights are marked ready in the next anchor pass, also
while its bit in ``[15:8]`` is still set, but table and gain writes only
once that bit is clear. Weights written before a start are kept for that
segment, which still needs ``CTX_READY`` or ``reuse_weights`` to mark them
ready. A restart reset clears them, and nothing refuses ``reuse_weights``
on cleared weights (Linaria-EDEC specification, Resets).

Where requests meet
-------------------

Where two requests can meet on one address or resource, the outcome is
fixed as follows:

================================== =========================================================
Requests                           Outcome
================================== =========================================================
Gather read and own neighbor read  The gather read takes the bank first, and the own
on one bank                        read follows a cycle later. No write happens in the
                                   non-anchor pass, so both return the stored word.
Gather reads from both neighbors   Both are served, the west one first. They are for
in one cycle                       different banks only by chance, so the second may wait
                                   a cycle.
CDF write and CDF read             They never meet, because a CDF write is refused unless
                                   the partition is idle, and reads happen only in a pass.
Weights write and context use      They never meet, because a weights write is refused once
                                   the weights are marked ready or the non-anchor pass has
                                   begun.
APB access and the crossing        The slave takes one access at a time, and ``apb_pready``
                                   stays low until the core has performed or refused it.
APB access and a core reset        Cycles are ``pclk`` cycles, counted as Resets in the
                                   Linaria-EDEC specification gives. An access that the
                                   core had already acknowledged can still complete
                                   normally up to the third cycle after ``rst_n`` falls.
                                   Otherwise an access under way ends with
                                   ``apb_pslverr`` and is not repeated. It may or may not
                                   have been performed. Any other access that completes
                                   from the fourth cycle after ``rst_n`` falls to the
                                   second after it rises ends with ``apb_pslverr`` and no
                                   effect. One whose setup phase ends at the last ``pclk``
                                   edge before ``rst_n`` rises either ends so in the third
                                   cycle after the rise or waits and is performed, because
                                   the synchronizer takes the rise at the first or the
                                   second edge after it. One whose setup phase ends later
                                   is performed.
Segment start and power state      The start is judged on the power state of the cycle in
                                   which the core performs it. A power-down request is
                                   judged on the segments of that cycle.
Down request and ``sw_ack``        A down request accepted in UP_WAIT takes the state to
                                   DOWN_WAIT, also when the synchronized ``sw_ack`` has
                                   moved the state to UP_RESET before the request acts.
BIST start and tile control        BIST starts only while every partition is idle, and
                                   ``SEG_START`` is refused while BIST runs.
Parameter-bus write and its        A write completes on APB only after it has reached every
effect                             partition, so a following ``SEG_START`` sees the table
                                   loaded.
================================== =========================================================
