# Linaria-EDEC

Linaria-EDEC is the checkerboard latent entropy decoder of a learned-codec
decode engine. It decodes the quantized latents of a video codec from rANS
bitstreams in two passes per tile: anchors with the hyperprior alone, then
non-anchors with a context network over their four decoded anchor
neighbors. It is eight hardened lane partitions (`edec_part`, one rANS lane
and five SRAMs each) in one column beside a top level (`edec_top`), built
in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Routed lane partition](doc/images/edec_part_routed.png)

@PICTURE_TEXT@

## Status

The design is not signed off. Both levels have been taken through clock
trees and routing to GDS once, and the sign-off command has been run on
each, so that every class of violation has been seen; what failed stands
in `signoff/pending` with its figure and cause. The RTL is frozen (see
below).

@STATUS_TABLE@

What is open:

@OPEN_LIST@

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
