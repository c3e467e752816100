# Linaria-EDEC

Linaria-EDEC is the checkerboard latent entropy decoder of a learned-codec
decode engine. It decodes the quantized latents of a video codec from rANS
bitstreams in two passes per tile, first the anchors with the hyperprior
alone and then the non-anchors with a context network over their four
decoded anchor neighbors. It is eight hardened lane partitions
(`edec_part`, one rANS lane and five SRAMs each) in one column beside a
top level (`edec_top`), built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.
With one rANS lane per partition it decodes eight symbols a cycle, about
twenty 4K60 streams, against the forty first asked for (two lanes per
partition; Linaria-EDEC specification, section "Lanes and throughput"). It needs the
installed `signoff` command (section "Tools").

![Routed lane partition](doc/images/edec_part_routed.png)

The routed lane partition of run part-route-6 (part-route-5's routed
database through the ECO stage of commit bc52c3d): the CDF SRAM west of
centre, the four anchor banks along the north edge in two pairs,
parameters and bitstream entering on the west, latents leaving on the
east. The routed top of top-route-26 (after four ECO rounds) is in
`doc/images/edec_top_routed.png`: the partitions in one column, M7
crossing them, the channels between them.

## Targets and results

The partition is signed off at the current RTL, and its figures below
come from that sign-off run (part-route-16, main at commit 3392a39). The
top is not (see Status): its figures come from top-route-26, whose RTL
predates the four mends of commits 208a07e and 34a08a1 (section "RTL
freeze"). Each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Anchor rate per lane | 1000 per mille | 1000 | sign-off bench `workload`, part-route-16 run |
| Non-anchor rate per lane | 1000 per mille | 1000 | same |
| West-to-east latency | at most 21 cycles | 17 (`workload`), 20 (worst, `edges`, and `pauses` with words behind pauses of 1 to 3 cycles) | sign-off bench at commit 9ecce35 |
| Mutants, partition | 85% all, 70% control | 96.7% (29 of 30), 95% (19 of 20) | part-route-16 sign-off |
| Coverage, partition | 90% lines and branches | 99.4%, 99.4% | part-route-16 sign-off |
| Setup at SS, partition | met | +5.9 ps (`func`), +6,713 ps (`shift`) | part-route-16 sign-off |
| Hold, partition | met at SS and FF | +17.1 ps at SS, +13.0 ps at FF | part-route-16 sign-off |
| Router violations, DRC, LVS, partition | none | 0, pass, pass | part-route-16 sign-off |
| Clock slew at TT, partition | at most 60 ps | 52.9 ps | part-route-16 sign-off |
| Port skew, partition | at most 50 ps | 46.7 ps at SS, 31.9 ps at TT, 24.5 ps at FF | part-route-16 sign-off |
| Static IR drop, partition | 0.5% | VDD 0.392%, VSS 0.394% | part-route-16 sign-off |
| Partition power (workload, non-anchor pass) | | 43.80 mW, of which clock 6.01 mW and SRAMs 20.14 mW | part-route-16 sign-off |
| Cells, partition | 81,000 ceiling, buffers and ties aside | 43,193 logic cells | part-route-16 sign-off |
| Top power (workload, non-anchor pass) | | 358.29 mW with the partitions at 43.09 mW each | top-route-26 sign-off, fourth round |
| Top clock, placed tree | slots meet their partitions' mean register arrival | slot means -3 to +6 ps from their partitions at SS, 8 to 17 ps ahead at FF | top-route-7 tree stage |
| Setup at SS, top | met | +3.2 ps (`bs_data[249]` into `u_lane_in7`); -0.43 ps after the third round | top-route-26 sign-off, fourth round |
| Hold, top | met | +12.9 ps at SS, +9.4 ps at TT, +3.6 ps at FF | top-route-26 sign-off, fourth round |
| Port skew, top | at most 50 ps | 44.7 ps at SS, 34.6 ps at TT, 28.3 ps at FF | top-route-26 sign-off, fourth round |
| Clock slew at TT, top | at most 60 ps | 54.7 ps | top-route-26 sign-off, fourth round |
| Slew, top | at most 320 ps | no pin over (worst 0.305 ns at FF, `u_clock_enable/_262_/A`); top-route-41 after its second ECO round: no pin over (worst 0.2868 ns at SS, `u_cfg_bus/u_stage0/_114_/B`) | top-route-26 sign-off, fourth round; sign-off's `electrical` check alone on top-route-41's second round |
| Global routing of the top | no overflow | 45 (CUGR) on top-route-24, against 4,678 on top-route-20 and 5,969 on top-route-23 | top-route-24 |
| Detailed routing of the top | no violation | sign-off's routing check: 0 violations, 0 shorts, 0 opens (the router's own count at the end of the fourth round was 79; the difference is not traced) | top-route-26 sign-off, fourth round |
| DRC and LVS, top | pass | pass (the deck on 432 of the die's 2,160 windows, as sign-off samples them; LVS traced to the cells' and partitions' pins) | top-route-26 sign-off, fourth round |
| Crossings, top | every crossing listed | 11 of 11 (the scan inputs listed as static in `func` and `func_iso`) | top-route-26 sign-off, fourth round |
| Static IR drop, top | 1.9% | sign-off: VSS 3.152%, VDD_SW 2.900%, VDD 2.066%, each at one partition's centre, where sign-off draws that partition's whole 43.09 mW at one node (`tool:` row in `signoff/pending`, tried again with signoff 1.6d); the own check with the power spread (`make ir-spread`): VDD 1.125%, VDD_SW 1.879%, VSS 1.429%, all met | top-route-26 sign-off, fourth round; `make ir-spread` on the same database |
| Switched grid | every partition on one VSS and one VDD_SW mesh | pass (`grid`, `macros`) | top-route-26 sign-off, fourth round |
| Scan shift, reset, MBIST | pass | pass: 37 chains with all 51,073 scan flops, no control output unknown in 1,200 cycles after reset, every SRAM's fail bits clear after 6,999 cycles | `make scan-sim`, `make reset-sim`, `make mbist-sim` on the netlists of part-route-7 and top-route-26's fourth round |
| Isolation test | bit-exact, no unknown in always-on logic | pass: 81,920 latents exact in 37,940 cycles with partitions 4 to 7 unpowered, 379 always-on flop checks clean (28,165 flops watched) | `make iso-sim` on the netlists of part-route-7 and top-route-26's fourth round |
| Flat timing, SS and FF | met | pass in all six sessions: setup +3.2 ps at SS, hold +12.9 ps at SS and +2.7 ps at FF, across partition boundaries setup +28.4 ps and hold +2.7 ps at FF; the scan inputs' false path proven (37 of 37 endpoints) | `make flat-timing` on part-route-7 and top-route-26's fourth round |
| IR maps per rail | each limit met; both levels at most 3% at 1.25 times the power | met: partition VDD 0.411% and VSS 0.382% from sign-off's drop files (part-route-7); top VDD 1.125%, VDD_SW 1.879%, VSS 1.429% from `make ir-spread`'s solution; both levels at 1.25 times the power VDD 1.920%, VDD_SW 2.863% (the switched partitions' own VDD added), VSS 2.264%; pictures in `doc/images/` | `make ir-maps` on top-route-26's fourth round |

## Status

The partition is signed off at the current RTL, and the top is not.
Commit 76c7193 changes
the partition's rANS loop, so that a parameter word behind a pause in its
stream meets the latency bound (section "RTL freeze"), and commits
208a07e and 34a08a1 mend four faults of the top at a power-down, a power
request and a core reset. Each change has a bench run that fails without
it.

The partition is signed off at the current RTL. part-route-16 laid it out
from synthesis in the frozen outline on 14 threads at commit b65c775, and
its views are the views of record in `views/edec_part/` (commit 3392a39).
The tree stage now counts the wire from a clock gate's feed buffer to the
gate when it picks the tree net for that gate (commit ef8a3c6). On
part-route-13 the feed of `u_pass_ctrl/_401_` stood 143 um from the gate,
and its 14 `prm_spare` port registers were clocked 72.0 ps after the port
registers' mean at SS, against the limit of 50 ps. The ECO rounds took
setup at SS from -23.4 to +7.1 ps and hold at FF from -8.4 to +13.0 ps in
their own view. Its whole sign-off run (`--record`) ended
`SIGNOFF PASS edec_part`. The partition's figures in the table above come
from that run (runs record "Partition routing", sections "The clock
gates' feed in the tree stage" and "The partition built again at the
current flow").
`doc/images/edec_part_route16.png` is part-route-16's routed database.

The top is not signed off. A whole `make signoff` from a clean checkout
of commit d2bf94d failed the top's sign-off on two checks outside the
pending list: `electrical`, with two pins over the slew limit of 0.32 ns
in every mode and corner (`u_part4/ga_wrsp_data[48]` at 0.4929 ns and
`u_cfg_bus/u_stage1/out_data[31]$_DFF_P_/SE` at 0.352 ns at SS, and a
third pin at FF), and `record`, with the bench's latency of 17 cycles
against 18 recorded from top-route-26. The bench's figures in
`runs/signoff.csv` are now those of the current RTL (commit f2eaf14).
Both slews were wires that the global router took round a partition:
a two-pin net to a pin on the far edge of that pin's own partition,
which the M7 guides missed (commit f4903a2), and a load across a
partition on a net of seven pins (commit 93fcd3b, a buffer chain of its
own in each ECO round, so that the crossing net has two pins).
top-route-41, the top with both changes from global routing (runs record
"Top clock tree and routing", section "Slew across the partitions"),
routed with 0 violations, and its first two ECO rounds reported no pin
over the slew limit on their own wires. Sign-off's `electrical` check
alone (`--only lock,design,electrical`) on its second round's database
passed in every mode and corner, worst 0.2868 ns at SS
(`doc/images/edec_top_route41.png` is that database). Its third ECO round
was running when these figures were written; its fourth round, its final
stage and a whole sign-off run with both changes have not run.
The table's other figures for the top come from top-route-26, whose RTL
is the one before the mends; its whole sign-off run ended `SIGNOFF OPEN
edec_top (not signed off): 27 passed; open: ir`, and every own check
passed on its netlists (runs record "Top clock tree and routing",
sections "The fourth round's whole run" and "Slew across the partitions").

There is no release. A whole `make signoff` lays the two levels out side
by side, since the top reads the partition's views of record, and runs
the partition's sign-off and the gate-level checks beside the top's
stages.

What is open:

- The top's whole sign-off run at the current RTL and flow, the own
  checks on its netlists (flat timing, scan, reset, MBIST, isolation, IR
  maps and spread, layout figures) and the hand-off set.top-route-41, the
  layout at the current flow, has run through its second of four ECO
  rounds.
- When the ECO stage's router stops on a pin without an access point
  (DRT-1231), the stage takes that net's wire off and routes again. On
  part-route-16's second round the repair passes of that second attempt
  ended at once from their third on, and the round wrote its database at
  the router's count of 1,191 violations. The next round counted 60 after
  its first pass and 0 after two, and sign-off's routing check passed, so
  the count was not on the database, but the cause is not traced and the
  stage writes a database whatever the router's last count.
- The static drop at the top in sign-off: sign-off draws each
  partition's power at one node at its centre, which is the worst node
  of every rail (VSS 3.152% on top-route-26), still so in signoff 1.6d
  (`tool:` row, tried again on top-route-22, -24 and -26, and not on
  top-route-30, -31 and -36, whose sign-off did not run). The own check that
  stands in, `make ir-spread`, passes on the same database (VDD 1.125%,
  VDD_SW 1.879%, VSS 1.429%), and `make ir-maps` draws it.
- The router's own count of 79 violations after the top's fourth ECO
  round on top-route-26, against 0 in sign-off's routing check and LVS;
  not traced.
- Weaknesses of the bench:
  - After a power-up it allows the ports of lanes 4 to 7 to open from the
    18th cycle after the first `clk` edge that samples `sw_ack` high, the
    earliest that the specification allows, while the design opens them
    in the 24th. Ports opening up to six cycles early would pass, because
    the documents give no exact cycle. Nothing checks that they open at
    all, beyond the decodes on those lanes.
  - After a core reset it requires `sw_en` to stay low for 1,028 cycles
    from the first edge that samples the release, where the documents
    imply about 1,033.
  - The `power` run stretches four low phases of `pclk` to about 15 ns,
    to place up requests to the `clk` cycle.
  - No run places an APB access at the boundary cycle of the core
    reset's rising side, or a `sw_ack` edge within a flop's setup time.
  - The top's mutant draw is caught 26 of 30, exactly at its bar.
  - The `pauses` run measures lane 0 alone in its segment, on one tile
    shape (case `small`), with every later decode reusing the weights.
    Segments of several partitions, whose non-anchor pass waits for
    every member, are not reached.
  - The decodes of `backpressure` that hold each pass's bitstream words
    back work only for a case of one tile step (`small8`), and offer all
    lanes their words in the same cycles.
- Synthesis writes each cell's source path into the netlist, so a build
  from a checkout in another folder gives a netlist of other content, and
  each layout stage after it runs again there instead of being kept.
- Every open item of sign-off is a row of `signoff/pending`.

## RTL freeze

The RTL is frozen at commit ec97155. Later RTL changes need a reason from
a report, a review or a failing test. Since the freeze:

| Commit | Change | Reason |
|---|---|---|
| d201e64 | the APB slave ends an access only in its access phase, reading `apb_penable` | sign-off structure report of top-route-1: `apb_penable` unread |
| 208a07e | a partition counts as in its segment (`PART_STATUS` bits [15:8] and every check that reads them) until its lane's three output stages are empty | a power-down that `PART_STATUS` allowed discarded up to three latents that a stalled east edge held in those stages; bench run `backpressure` |
| 208a07e, 34a08a1 | the ports of lanes 4 to 7 close in the cycle in which the power state leaves ON, from a port flag that a down request clears a cycle ahead of the state | the ports stayed open until the restart reset reached the lanes and took words that the reset discarded; bench run `iso` |
| 208a07e | the power state acts on a down request in UP_RESET too | a down request accepted in UP_WAIT was dropped when the synchronized `sw_ack` moved the state on before it acted; bench run `power` |
| 208a07e | no reset clears the core's APB answer (`ack_rdata`, `ack_error`) | a read that completed without `apb_pslverr` just after `rst_n` fell returned 0, or a mix of 0 and the value; bench run `resets` |
| 76c7193 | each substream of the rANS lane keeps its state in a register of its own, and a symbol enters the loop as soon as its row is ready instead of at its substream's turn | a parameter word behind a pause of one to three cycles in its stream took up to 23 cycles from west to east, against the bound of 21; bench run `pauses` |

The outlines that the 54% starting utilization gives are derived in the
Linaria-EDEC specification, section "Sizes". The top's height includes a
channel above `u_part7` that the first routed top lacked (run
top-route-1, 868.32 um), and its channels are 10.8 um since commit
64f84cd (876.96 um with 8.64 um channels up to top-route-7):

| Level | Width (um) | Height (um) | die_area_um2 |
|---|---|---|---|
| `edec_part` | 195.696 | 99.360 | 19,444.4 |
| `edec_top` | 232.848 | 896.400 | 208,724.9 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes, pictures |
| `rtl/` | partition (`part/`), top (`top/`), cell wrappers (`lib/`), own SRAM models (`sim/`) |
| `tb/` | self-checking top-level testbench (eleven runs); gate-level benches in `tb/gates/` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages to GDS and views |
| `views/` | the UPF of the top, and the routed partition's views of record (`views/edec_part/`), which the top is laid out against |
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
on `signoff/edec_part.toml` and `signoff/edec_top.toml`, and then the
project's own checks, each of which can also be run alone. The two levels
are laid out side by side. The top reads the partition's views of record
in `views/edec_part/` (abstract LEF, Liberty and mean register clock
arrival for each corner), and only its GDS waits for the partition.
`make -f flow/Makefile part-views-check` compares the rebuilt partition's
views with the record and fails on any difference, and the top's GDS
depends on it. After a change of the partition, `make -f flow/Makefile
part-views-record` makes its new views the record, and the top is laid
out again. The partition routes once the top has routed, because the
top's routing (22 to 28 GB) beside the partition's routing (18 GB) or
its ECO rounds (20 GB) would overrun the machine's 47 GB. The top's ECO
rounds (21 GB) run beside them, and the partition's sign-off beside the
top's last ECO rounds. The gate-level checks run beside the top's
sign-off.

| Target | Check |
|---|---|
| `make flat-timing` | both netlists flat with each partition's parasitics, every mode, SS and FF |
| `make layout-figures` | SLVT share, utilization, clock skew and insertion delay per level |
| `make ir-maps` | pictures of the static drop of VDD, VDD_SW and VSS, and both levels' drops added at 1.25 times the power against 3% |
| `make ir-spread` | the top's drop on each rail with each partition's current spread over its M7-to-M6 via points (psm's grid netlist, solved by ngspice) |
| `make scan-sim` | shift through all 37 chains of the netlists, random register contents |
| `make reset-sim` | four-state reset of the netlists (Icarus), no control output unknown |
| `make iso-sim` | netlists with partitions 4 to 7 unpowered, 20,480 symbols per lane bit-exact, no unknown in always-on logic |
| `make mbist-sim` | BIST of all 40 SRAMs over APB on the netlists |

Each has a `-bad` variant that damages its input and must fail. The
partition's layout stages run on 14 threads, its synthesis on 8, and the
top's stages on 12 (`flow/Makefile` pins them, because the router's result
depends on them). The partition's sign-off run took 82 minutes on 3 jobs
(part-route-10). The top's stages from synthesis to global routing took
20 min, its detailed routing 45 min and its first three ECO rounds 43, 34
and 52 min (top-route-31, beside the partition's layout). `iso-sim` takes
about an hour.

    make handoff

writes the hand-off set of both levels into `build/handoff/edec_part/` and
`build/handoff/edec_top/`: GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC for each mode, the top's UPF, the IR maps and node
voltages of each rail and the isolation test's log. The ASAP7 kit has one
set of extraction rules, so each level has one SPEF for every corner. The
rule fails, naming the file, when any of these is missing or a result is
older than its netlist, so run it after `make ir-maps` and `make iso-sim`.
The set is described in "Integration notes", section "Hand-off set".

## Verification

The bench in `tb/` drives the top's ports only. It checks every latent
against the case files that the model writes into `tests/cases/`, and the
port rules of "Linaria-EDEC interface": handshakes, reset lengths, power
states, refused APB writes and BIST results. Its eleven runs are the
`plusargs` of `design.json`, and sign-off runs the same eleven at both levels,
the partition's as `dut.u_part0` and its seven copies.

### Survivors of the mutation check

The whole sign-off runs of part-route-2 and top-route-2 left seven
surviving mutants at the partition and six at the top
(`checks.mutants.notes` in each level's report). Each was rebuilt by hand
in a copy of the RTL and run through the bench with Verilator. Five change
what the ports show, and each of these now fails a run. The other eight
cannot change a port under legal stimulus. On each of them the top's
outputs in all ten runs that the bench then had match those of the real RTL in every cycle. With
these tests the partition's mutants
(`signoff run signoff/edec_part.toml --only lock,design,bench,mutants`)
are caught 29 of 30 and 19 of 20, and only 23 and 90 survive; the draw
of the RTL with the rANS loop's substream registers also left 8, which
the test in its row now catches (part-route-13's sign-off run at commit
ff883e9). The top's
draw at commit 9765f52 (`make mutants`) is caught 26 of 30 and 18 of 20.
Its six survivors are those below, and mutant 92, which survived the draw
of the RTL with the rANS loop's substream registers, is caught by the
test in its row.

| Survivor | Level | Verdict | Test or reason |
|---|---|---|---|
| 6: `range_end` of a down element inverted (`edec_part_bist`) | partition | visible | The two down elements stop after one word, so BIST ends about 2,000 cycles early. Run `bist` now requires that BIST_STATUS does not read done sooner than 5,120 cycles after the start is written, because March C- makes ten accesses to each of the 256 words of an anchor bank for each of two backgrounds. The mutant reads done after 3,190. |
| 98: bit 4 of the down address stuck at 0 (`edec_part_bist`) | partition | visible | The down elements skip half the words. The same check in `bist` fails at 4,213 cycles. |
| 14: `s1_symbol` loaded in every cycle (`edec_rans_lane`) | partition | visible | While the lane waits for bitstream units, the held symbol is replaced by the one searched for the next symbol, and a wrong latent leaves. Run `backpressure` has a third decode with 97% gaps in the bitstream words, which fails at lane 6, latent 102. |
| 93: `!west_wait` stuck at 1 in `west_ask` (`edec_ctx_fetch`) | partition | visible | The west request repeats every cycle until its answer comes, and a late copy of the answer is taken for the next odd row. Run `edges` decodes the new case `narrow` (C = 2 and 3 beside C = 64), which fails at lane 1, latent 105 (row 5, column 0). |
| 103: reset of `east_wait` inverted (`edec_ctx_fetch`) | partition | visible | The east request repeats until its answer comes. The copies take the neighbor's banks while its first non-anchor reads wait. In `edges` the case `narrow` is offered every parameter word ahead of its pass, and each non-anchor pass must then leave one latent a cycle. The mutant leaves a gap of 5 cycles on lane 1. |
| 8: bit 3 of `read_class` stuck at 0 (`edec_cdf_stage`) | partition | visible | While a row waits in the row register, the SRAM re-reads it at the wrong class. Since the lane takes a symbol as soon as its row is ready, rows wait only when bitstream words are held back, and `backpressure` did that only for `small8`, whose two classes leave bit 3 clear. Its last decode now starves lanes 0 to 3 on case `iso` as well, which fails at lane 2, latent 202. |
| 23: row bit 0 of the write bank inverted in `east_serve` (`edec_anchor_store`) | partition | masked | It changes only a gather read that meets an anchor write. Gathers come only in the non-anchor pass, which tile control starts after every member of the segment has written its last anchor, so the two never meet. |
| 90: BIST write enable stuck at 1 (`edec_part_bist`) | partition | equivalent | Read cycles also write. The value is the one that the same element writes into that word a cycle later (in the last up(r0), the value the word already holds), and the SRAM returns the word as it was before the write, so fail bits and timing are unchanged. |
| 92: `head_ready` stuck at 1 in `sym_take` (`u_part4.u_lane`) | top | visible | The lane takes a symbol before its substream's initial state is loaded, so a pass whose initial-state words come late decodes wrong. Run `backpressure` has two decodes that offer each pass's bitstream words only after the pass has started and its first parameter words have been taken, which fail at lane 0, latent 0. |
| 2: `u_part7.u_anchor_store.write_last_done` stuck at 1 | top | masked | An anchor pass also waits for the lane's pass-end mark, four loop cycles after the last symbol, and the last anchor word is written at least two cycles before that mark. `ctl_done` does not move. |
| 8: bit 12 of the CDF compare stuck at 0 in `u_part0.u_bist` | top | not reachable | It hides a wrong bit 12 in a CDF SRAM read, which only a defective SRAM gives. The bench runs with the project's SRAM model, which has no fault. |
| 9: bit 1 of the next value of `u_part_reset.count` inverted | top | equivalent | The counter runs 2, 1, 0, 3, 6, 5, 4, 7 and on, and sets bit 4 in the 16th cycle, as the real one does. Only bit 4 is read, so the restart reset keeps its length. |
| 22: `u_bist.finished_seen[0]` set in every cycle | top | masked | Partition 0's finish is no longer waited for. Partitions 1 to 3 always run with it and start and finish in the same cycles, so BIST_STATUS and the fail bits change at the same edges. |
| 101: reset value of `u_part5.u_pass_ctrl.ctl_done` inverted | top | masked | Tile control counts a done mark only from a partition in a segment. Partition 5 can join one only with its CDF table loaded, which takes parameter-bus writes long after its restart reset has ended. |
| 106: `u_part4.u_ctx_fetch.west_active` set at every pass start | top | masked | Partition 4 then asks partition 3 for row 1 in passes that read no west anchor. The word lands in a holding register that such a pass never reads and the next pass start clears, and partition 3 serves the read in one of its spare bank cycles. |

## Tools

The project needs the installed `signoff` command, which is the sign-off.
Only `SIGNOFF PASS` from it counts as signed off. It also needs Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, ngspice (for `make ir-spread`), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (in `$FLOW_HOME`), and Python
3 with NumPy. `.ci/run` installs the Debian packages that the tests use.
