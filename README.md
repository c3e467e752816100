# Linaria-EDEC

Linaria-EDEC is the checkerboard latent entropy decoder of a learned-codec
decode engine. It decodes the quantized latents of a video codec from rANS
bitstreams in two passes per tile: anchors with the hyperprior alone, then
non-anchors with a context network over their four decoded anchor
neighbors. It is eight hardened lane partitions (`edec_part`, one rANS lane
and five SRAMs each) in one column beside a top level (`edec_top`), built
in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Placed lane partition](doc/images/edec_part_placed.png)

The placed partition of run part-place-4 (commit 8425fc4): the CDF SRAM
west of centre, the four anchor banks along the north edge in two pairs,
parameters and bitstream entering on the west, latents leaving on the
east. The placed top of run top-place-2 (eight partitions in one column,
`u_part0` at the south) is in `doc/images/edec_top_placed.png`.

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans, and both meet the placed timing target at SS.
Nothing is routed.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Anchor rate per lane | 1000 per mille | 1000 | bench `workload`, 8425fc4 |
| Non-anchor rate per lane | 1000 per mille | 1000 | bench `workload`, 8425fc4 |
| West-to-east latency | at most 21 cycles | 18 (workload), 20 (worst, `edges`) | bench, 8425fc4 |
| Bench, mutants | all runs pass; 26 of 30, 14 of 20 | 10 of 10 runs pass; mutants pass | CI, 8425fc4 |
| Placed WNS at SS, partition | no worse than -50 ps | -2.5 ps (TNS -10.8 ps) | part-place-5, ec97155 |
| Placed WNS at SS, top | no worse than -50 ps | -1.7 ps (TNS -3.8 ps) | top-place-2, ec97155 and its scan budget |
| Cells, partition | 27,000 estimated, 54,000 ceiling | 46,650 synthesized | part-place-4, 8425fc4 |
| Cells, top | 16,000 estimated, 32,000 ceiling | 15,956 synthesized | part-place-4's top, 8425fc4 |
| SLVT share per level | at most 28% | partition 7.0%, top 0.1% (placed) | part-place-5, top-place-2 |
| Partition outline | about 2:1 at 54% | 195.7 x 99.4 um, starting utilization 53.2% | part-place-4 |
| Setup and hold, all modes, SS with OCV; hold at FF | met | not run (no routed layout) | |
| Static IR drop, partition / top | 0.5% / 1.9% | not run | |
| Scan, four-state reset, isolation, MBIST on netlists | pass | not written | |

What is open:

- The placed top breaks the slew limit on 64 pins, worst on `test_mode`,
  which repair skips under case analysis (`runs/top_place.rst`).
- The flow's ten-cycle timing of `scan_en` has a written reason but no
  testbench assertion yet.
- Clock trees, routing, GDS, hand-off views, the UPF and a whole sign-off
  run at either level.
- The project's own scripts beyond the bench: scan shift simulation, the
  four-state reset simulation, flat timing, the isolation test, MBIST on the
  final netlists, IR maps and SLVT counting at the top.
- Coverage is not yet part of CI (99.0% of lines and 98.2% of branches in a
  run outside CI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | partition (`part/`), top (`top/`), cell wrappers (`lib/`), own SRAM models (`sim/`) |
| `tb/` | self-checking top-level testbench (ten runs) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and their records |

## Using it

The tests that CI runs:

    make test

This runs the model's self-tests, the bench with mutants through
`signoff`, the partition flow through placement with its floorplan and
scan check, and the early sign-off of both levels (about 20 minutes on 8
cores). Single steps are `make model`, `make bench`, `make mutants`,
`make part-place`, `make part-check` and `make early`. `make cases`
regenerates the test cases from the model.

## Tools

The project needs the installed `signoff` command, which is the sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with
`read_slang`, Verilator, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (in `$FLOW_HOME`), and Python 3 with NumPy. `.ci/run` installs
the Debian packages that the tests use.
