Integration notes
=================

These notes are for you if you place Linaria-EDEC in a chip. Ports and
registers are specified in the Linaria-EDEC interface document, and the
decoding rules in the Linaria-EDEC specification.

Placement and connections
-------------------------

The block is one column of eight lane partitions with the top logic beside
them. Put the hyper-decoder on its west side, where the parameter and
bitstream ports are, and the latent buffer of the synthesis network on its
east side. APB, clocks other than ``clk``, resets, the switch handshake and
scan come in on the south edge. ``clk`` enters the west edge at mid height.
Signal routing inside the block uses M1 to M7, so you can route over it on
M8 and M9 only with power.

Power
-----

The block has two supplies and a shared ground. VDD feeds the top and
partitions 0 to 3. VDD_SW feeds partitions 4 to 7 through your off-die
switch, which you drive from ``sw_en`` and which reports a good supply on
``sw_ack``. Feed VDD and VSS from the bumps over the always-on region and
VDD_SW only from the bumps over partitions 4 to 7. The UPF hand-off view
names the domains ``PD_TOP`` and ``PD_SW``. Isolation is inside the block,
so you need no clamps of your own.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, with no phase relation. In
scan shift both run at 100 MHz. Hold ``rst_n`` low for at least 32 ``clk``
and 8 ``pclk`` cycles, and ``prst_n`` for at least 8 ``pclk`` and 32 ``clk``
cycles, with both clocks running. You can reset either domain alone. A
reset of the core alone ends any APB access in flight with
``apb_pslverr``. Retry such an access only after reading back the state it
would have changed, because the core may already have performed it.

Bringing the block up
---------------------

After reset, partitions 4 to 7 are off. A typical sequence is:

#. If you need partitions 4 to 7, write ``PWR_CTRL`` bit 0 and poll
   ``PWR_STATUS`` until it reads ON. A sticky ``sw_ack`` time-out in
   ``ERR_STATUS`` means that your switch did not answer.
#. Load the CDF table. Write ``CFG_MASK`` with the partitions to load,
   ``CFG_ADDR`` with 0, then for each scale class the eight
   ``CDF_STAGE`` words and a ``CDF_WRITE`` with the row. Set ``CFG_ADDR``
   back to 0 before each row, since it increments after every write. End
   with a write to ``CDF_DONE`` (local address 0x009), and write the gains
   at 0x010 and 0x011.
#. For each tile step, write ``TILE_DESC`` of each partition that decodes,
   then ``SEG_START`` once per segment.
#. While the anchor pass runs, write the context weights of the tile
   (local addresses 0x100 and above) and then ``CTX_READY``. Set
   ``reuse_weights`` in the descriptor instead if the tile keeps the
   previous weights.
#. Stream parameter words and bitstream words into each lane, and take
   latents from its east port. ``PART_STATUS`` shows which partitions are
   still in a segment.

After power-up and after BIST the CDF tables of the affected partitions
read not loaded, and a segment start that needs them is refused. Load
them again before decoding.

Throughput
----------

Each lane decodes one symbol per cycle in either pass, so the block
decodes 8 symbols per cycle with all partitions on and 4 with partitions 4
to 7 off. A one-cycle gap in the parameter stream of a lane costs that lane
four cycles, because the four substreams take fixed turns.
