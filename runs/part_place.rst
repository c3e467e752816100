Partition placement at 1.0 GHz
==============================

The partition was taken from RTL through synthesis, the project's floorplan,
scan swap, macro, pin, tap and grid stages, and timing-driven placement with
repair, at 1.0 GHz, SS, with 5% derates and 30 ps setup uncertainty.

First placement
---------------

The first placed run (part-place-1) missed by 252 ps. Every path in the
top list ended in the context MAC array::

    u_ctx_mac/_32473_/Y (AOI22x1_ASAP7_75t_SL)     1020.6
    u_ctx_mac/f1_scale_high[15]$_DFFE_PP_/D        1194.6   data arrival time
                                                     942.1   data required time
                                                    -252.5   slack (VIOLATED)

The fusion and feature sums were mapped as ripple adders behind the
multipliers. The context MAC was repipelined (weights of the next channel
loaded a cycle ahead, registered queue heads, a one-hot byte select for the
neighbor bytes), the symbol search of the rANS lane was turned into a
thermometer code over 16 parallel differences, and mean times gain moved
into the loop. The next run (part-place-2) reached -16.6 ps.

Placement from a clean checkout
-------------------------------

The runs part-place-3 and part-place-4 are the flow as CI runs it, from a
clean clone (``make part-place``). The worst paths still end in the feature
sums of the context MAC, a chain of MAJ cells after the partial products::

    u_ctx_mac/_22839_/Y (MAJx2_ASAP7_75t_SL)        897.1
    u_ctx_mac/fs1_low[71]$_DFFE_PP_/D               945.6   data arrival time
    worst slack max -4.58
    tns max -16.02

========================= ============ ============
Figure                    part-place-1 part-place-4
========================= ============ ============
WNS (ps)                  -252.5       -4.6
TNS (ps)                  not kept     -16.0
Placed utilization        not kept     57%
SLVT share of cells       not kept     7.0%
========================= ============ ============

The placed WNS is within 5% of the period. Placement took 9 minutes at 4
threads from synthesis on. Not yet run: clock tree, routing, hold at FF.

The floorplan and scan check (``make part-check``) passes on part-place-4.
On a copy of the placed database with ``u_anchor2`` moved off its place it
fails four items::

    check: FAIL  u_anchor2/u_ram on the site and track grid
    check: FAIL  u_anchor2/u_ram along the north edge (top 47.00 um, core 98.28 um)
    check: FAIL  channel between u_anchor2/u_ram and u_anchor3/u_ram 41.70 um
    check: FAIL  keep-outs of 2.0 um: 171 rows and 3502 cells inside
