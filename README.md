# Linaria-EDEC

Linaria-EDEC is the checkerboard latent entropy decoder of a learned-codec
decode engine. It decodes the quantized latents of a video codec from rANS
bitstreams in two passes per tile: anchors with the hyperprior alone, then
non-anchors with a context network over their four decoded anchor
neighbors. It is eight hardened lane partitions (`edec_part`, one rANS
lane, five SRAMs each) in one column under a top level (`edec_top`), built
in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

Layout picture: not yet made (the design is not placed).

## Status

The specification, interface document, review table and integration notes
are written. RTL, testbench, reference model and flow are in progress; no
figure below is measured yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup and hold, all modes, SS with OCV; hold at FF | met | not run | |
| SLVT share per level | at most 28% | not run | |
| Anchor rate per lane | 1000 per mille | not run | |
| Non-anchor rate per lane | 1000 per mille | not run | |
| West-to-east latency | at most 21 cycles | not run | |
| Static IR drop, partition / top | 0.5% / 1.9% | not run | |
| Cells per partition / top | 54,000 / 32,000 ceiling | not run | |

## Documents

- Specification: `doc/specification.rst`
- Interface (ports, registers, ordering): `doc/interface.rst`
- Design review table: `doc/design_review.rst`
- Integration notes: `doc/integration.rst`

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, and Python 3 with NumPy. Only `SIGNOFF PASS` from
`signoff` counts as signed off.
