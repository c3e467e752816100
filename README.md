# Linaria-EDEC

Linaria-EDEC is the checkerboard latent entropy decoder of a learned-codec
decode engine. It decodes the quantized latents of a video codec from rANS
bitstreams in two passes per tile: anchors with the hyperprior alone, then
non-anchors with a context network over their four decoded anchor
neighbors. It is eight hardened lane partitions (`edec_part`, one rANS lane
and five SRAMs each) in one column beside a top level (`edec_top`), built
in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Routed lane partition](doc/images/edec_part_routed.png)

The routed lane partition of run part-route-1 (commits 7fa181f and
1e02e95): the CDF SRAM west of centre, the four anchor banks along the
north edge in two pairs, parameters and bitstream entering on the west,
latents leaving on the east. The top of the same pass, placed and
globally routed but not yet detail-routed, is in
`doc/images/edec_top_global_routed.png`, and its congestion in
`doc/images/edec_top_congestion.png`.

## Status

The design is not signed off. Both levels have been taken through clock
trees and routing to GDS once, and the sign-off command has been run on
each, so that every class of violation has been seen; what failed stands
in `signoff/pending` with its figure and cause. The RTL is frozen (see
below).

Sign-off figures come from the whole runs of this pass: the partition's
on the routed partition of part-route-1, the top's on top-route-1, which
was made final by hand from its global routing (`FINAL_FROM=10_grt.odb`
to `flow/final.tcl`) when its detailed routing had not finished its first
iteration after 20 minutes, so that the checks that need wires find none
there. `make signoff` runs the top's detailed routing in full.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Anchor rate per lane | 1000 per mille | 1000 | sign-off bench `workload`, 995e180 |
| Non-anchor rate per lane | 1000 per mille | 1000 | sign-off bench `workload`, 995e180 |
| West-to-east latency | at most 21 cycles | 18 (workload), 20 (worst, `edges`) | bench |
| Bench, mutants, coverage | all runs pass; 26 of 30, 14 of 20; 90% | pass; 90% and 80% caught; 99.4% of lines, 98.5% of branches | partition sign-off run, 995e180; coverage in CI |
| Setup at SS, partition | met | -58.9 ps, 30 endpoints in the MAC array's first feature stage | partition sign-off, part-route-1 |
| Hold at FF, partition | met | -1.2 ps on one scan path | partition sign-off, part-route-1 |
| Setup and hold, top | met | not judged: no detailed routing (flow: -869 ps and -310 ps after global route) | top-route-1 |
| Router violations, DRC, LVS, partition | none | 0, 0, pass | partition sign-off, part-route-1 |
| DRC, top | no marker | none, on 418 of 2,088 windows of a GDS without signal routing | top sign-off, top-route-1 |
| Routing of the top | no overflow | 98,875 overflow, 88% on M3 over the partitions | top-route-1 |
| Static IR drop, partition | 0.5% | 0.56% (3.95 mV) above the CDF SRAM | partition sign-off, part-route-1 |
| Static IR drop, top | 1.9% | not judged (no routing) | |
| Clock slew at TT, partition | at most 60 ps | 98 ps at 59 gated registers | partition sign-off, part-route-1 |
| Partition power (workload, non-anchor pass) | | 41.96 mW, of which the SRAMs 20.13 mW (4 mW each) | partition sign-off, part-route-1 |
| Partition clock | | insertion 326 ps at SS, 189 ps at FF; registers spread over 99 ps at SS | partition sign-off and `make layout-figures` |
| SLVT share per level | at most 28% | partition 11.6% (routed); top 1.7% (global route) | `make layout-figures`, flow report |
| Cells, partition | 27,000 estimated, synthesized at most 81,000 | 46,645 synthesized, 52,710 placed | partition sign-off |
| Scan shift, 37 chains | pass | pass: chains of 1,432 / 1,431 (partition) and 1,292 / 89 (top) | `make scan-sim`, routed partition and globally routed top netlists |
| Four-state reset | no control output unknown | pass | `make reset-sim`, same netlists |
| MBIST, 40 SRAMs over APB | pass | pass (6,999 cycles) | `make mbist-sim`, same netlists |
| Isolation test | bit-exact, no unknown in always-on logic | pass: 81,920 latents over 37,940 cycles, 28,165 flops clean | `make iso-sim`, routed partition and globally routed top netlists |
| Flat timing, SS and FF | met | not run: the top has no parasitics | `make flat-timing` |

What is open:

- The top has no detailed routing. Its global routing overflowed over
  the partitions, where only M7 is free and the router used M3, and above
  `u_part7`, which had no channel (the frozen outline adds one). Its
  clock tree, balanced to the partitions' registers as the specification
  asks, puts the top's registers 1.1 to 1.3 ns behind the clock pin at
  SS; OCV on that tree and the clock gates' early clock pins give the
  top's worst setup and hold paths (`runs/top_route.rst`).
- The top's switched grid misses one supply pin of each of `u_part4` to
  `u_part7` on M6.
- `apb_penable` is unread: the APB slave does not use the access phase's
  enable. This needs an RTL change after the freeze, with this report as
  its reason.
- Partition: the MAC array's first feature stage misses setup by 59 ps,
  the anchor store's gated rows break the clock slew limit (ICGx1 without
  a buffer), bank selects break the slew limit, and the drop above the
  CDF SRAM is 0.56% against 0.5%.
- Flat timing, the top's layout figures, its drop and its IR maps wait
  for a routed top (listed misses of `make signoff`).
- The whole runs were made without `--record`, so `runs/signoff.csv` has
  no rows yet.
- Every open item is a row of `signoff/pending`.

## RTL freeze

The RTL is frozen at commit ec97155, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test. The outlines that the 54% starting utilization gives are
derived in the specification ('Sizes'). The top's height includes a
channel above `u_part7` that the first routed top lacked (run
top-route-1, 868.32 um):

| Level | Width (um) | Height (um) | die_area_um2 |
|---|---|---|---|
| `edec_part` | 195.696 | 99.360 | 19,444.4 |
| `edec_top` | 232.848 | 876.960 | 204,198.4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes, pictures |
| `rtl/` | partition (`part/`), top (`top/`), cell wrappers (`lib/`), own SRAM models (`sim/`) |
| `tb/` | self-checking top-level testbench (ten runs); gate-level benches in `tb/gates/` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages to GDS and views |
| `views/` | the UPF of the top |
| `signoff/` | sign-off configurations, locked limits, the bump plan and the pending list |
| `scripts/`, `mk/` | CI sequence, `make signoff`, and the own checks beyond the sign-off command |
| `runs/` | table of runs and their records |

## Using it

The tests that CI runs:

    make test

This runs the model's self-tests, the bench with mutants and coverage
through `signoff`, the partition flow through placement with its
floorplan and scan check, and the early sign-off of both levels (about 20
minutes on 8 cores). Single steps are `make model`, `make bench`,
`make mutants`, `make part-place`, `make part-check` and `make early`.
`make cases` regenerates the test cases from the model.

    make signoff

rebuilds both levels from the RTL to GDS and the hand-off views
(`build/handoff/`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC
for each mode, UPF), writes the top's bump plan, runs the sign-off command
on `signoff/edec_part.toml` and then `signoff/edec_top.toml`, and then the
project's own checks, each of which can also be run alone:

| Target | Check |
|---|---|
| `make flat-timing` | both netlists flat with each partition's parasitics, every mode, SS and FF |
| `make layout-figures` | SLVT share, utilization, clock skew and insertion delay per level |
| `make ir-maps` | pictures of the static drop of VDD, VDD_SW and VSS |
| `make scan-sim` | shift through all 37 chains of the netlists, random register contents |
| `make reset-sim` | four-state reset of the netlists (Icarus), no control output unknown |
| `make iso-sim` | netlists with partitions 4 to 7 unpowered, 20,480 symbols per lane bit-exact, no unknown in always-on logic |
| `make mbist-sim` | BIST of all 40 SRAMs over APB on the netlists |

Each has a `-bad` variant that damages its input and must fail. On 8
cores the layout takes about three hours and `iso-sim` one.

## Tools

The project needs the installed `signoff` command, which is the sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (in `$FLOW_HOME`), and Python
3 with NumPy. `.ci/run` installs the Debian packages that the tests use.
