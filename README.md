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

The routed lane partition of part-route-19, the partition of the whole
`make signoff` at commit f6fcfd7: the CDF SRAM west of centre, the four
anchor banks along the north edge in two pairs, parameters and bitstream
entering on the west, latents leaving on the east. The routed top of the
same run (top-route-42, after its four ECO rounds) is in
`doc/images/edec_top_routed.png`: the partitions in one column, M7
crossing them, the channels between them.

## Targets and results

Every figure below comes from the whole `make signoff` from a clean
checkout of commit f6fcfd7 on a new machine (part-route-19 and
top-route-42), unless its row names another run. The later commits
change the records, this file, the pictures, the reason text of the
pending row and the ECO stage (section "Status").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Anchor rate per lane | 1000 per mille | 1000 | sign-off bench `workload` |
| Non-anchor rate per lane | 1000 per mille | 1000 | same |
| West-to-east latency | at most 21 cycles | 17 (`workload`, recorded 17), 20 (worst, `edges`, and `pauses` with words behind pauses of 1 to 3 cycles) | sign-off bench; the worst case at commit 9ecce35 |
| Mutants, partition | 85% all, 70% control | 96.7% (29 of 30), 95% (19 of 20) | partition sign-off |
| Coverage, partition | 90% lines and branches | 99.44%, 99.42% | partition sign-off |
| Setup at SS, partition | met | +5.9 ps (`func`), +6,713 ps (`shift`) | partition sign-off |
| Hold, partition | met at SS and FF | +17.1 ps at SS, +13.0 ps at FF | partition sign-off |
| Router violations, DRC, LVS, partition | none | 0, pass, pass | partition sign-off |
| Clock slew at TT, partition | at most 60 ps | 52.9 ps | partition sign-off |
| Port skew, partition | at most 50 ps | 46.7 ps at SS, 31.9 ps at TT, 24.5 ps at FF | partition sign-off |
| Static IR drop, partition | 0.5% | VDD 0.392%, VSS 0.394% | partition sign-off |
| Partition power (workload, non-anchor pass) | | 43.80 mW, of which clock 6.01 mW and SRAMs 20.14 mW | partition sign-off |
| Cells, partition | 81,000 ceiling, buffers and ties aside | 43,193 logic cells; 57,802 standard cells in the layout, SLVT 11.2% | partition sign-off; `make layout-figures` |
| Top power (workload, non-anchor pass) | | 363.88 mW with the partitions at 43.80 mW each | top sign-off |
| Top clock tree | the partitions' clock pins together | `u_part0` to `u_part7` clock pins 529.0 to 543.1 ps at SS, 341.7 to 355.7 ps at FF; the top's own registers within 46.4 ps at SS | `make layout-figures` |
| Setup at SS, top | met | +5.4 ps (`bs_data[28]` into `u_lane_in0`), in `func` and `func_iso`; +752 ps (`shift`) | top sign-off |
| Hold, top | met | +19.6 ps at SS, +15.5 ps at TT, +8.9 ps at FF | top sign-off |
| Port skew, top | at most 50 ps | 17.7 ps at SS, 19.7 ps at TT, 22.7 ps at FF | top sign-off |
| Clock slew at TT, top | at most 60 ps | 46.4 ps | top sign-off |
| Slew, top | at most 320 ps | **not met**: 2 pins over in every mode and corner, `u_part_reset/wire11254/A` 0.3317 ns and `u_clock_enable/_262_/A` 0.3299 ns at FF (0.3218 and 0.3202 ns at SS); load: no pin over (worst 9.02 fF at FF against 23.04 fF) | top sign-off |
| Global routing of the top | no overflow | 46 (CUGR), which detailed routing cleared | top-route-42 |
| Detailed routing of the top | no violation | 0 violations, 0 shorts, 0 opens | top sign-off |
| DRC and LVS, top | pass | pass (the deck on 432 of the die's 2,160 windows, as sign-off samples them; LVS traced to the cells' and partitions' pins) | top sign-off |
| Crossings, top | every crossing listed | 11 of 11 (the scan inputs listed as static in `func` and `func_iso`) | top sign-off |
| Mutants and coverage, top | 85% all, 70% control; 90% lines and branches | 86.7% (26 of 30), 90% (18 of 20); 99.04%, 98.83% | top sign-off |
| Static IR drop, top | 1.9% | sign-off: VSS 3.204%, VDD_SW 2.948%, VDD 2.100%, each at one partition's centre, where sign-off draws that partition's whole power at one node (`tool:` row in `signoff/pending`); the own check with the power spread (`make ir-spread`): VDD 1.105%, VDD_SW 1.879%, VSS 1.410%, all met | top sign-off; `make ir-spread` |
| Switched grid | every partition on one VSS and one VDD_SW mesh | pass (`grid`, `macros`) | top sign-off |
| Scan shift, reset, MBIST | pass | pass: 37 chains with all 52,155 scan flops, no control output unknown in 1,200 cycles after reset, every SRAM's fail bits clear after 6,999 cycles | `make scan-sim`, `make reset-sim`, `make mbist-sim` |
| Isolation test | bit-exact, no unknown in always-on logic | pass: 81,920 latents exact in 37,940 cycles with partitions 4 to 7 unpowered, 379 always-on flop checks clean (28,711 flops watched) | `make iso-sim` |
| Flat timing, SS and FF | met | **not met**: `func` at FF misses hold by 1.6 ps (`u_part3/u_anchor_store/ga_esrv_rsp_data[51]` into `u_gather3/high_wrsp_data[51]`), setup +198.5 ps; `func` at SS passes (setup +5.4 ps, hold +9.3 ps, across partition boundaries +25.4 and +9.3 ps); `func_iso` and `shift` had not ended when these figures were written | `make flat-timing` |
| IR maps per rail | each limit met; both levels at most 3% at 1.25 times the power | met: partition VDD 0.392% and VSS 0.394% from sign-off's drop files; top VDD 1.105%, VDD_SW 1.879%, VSS 1.410% from `make ir-spread`'s solution; both levels at 1.25 times the power VDD 1.871%, VDD_SW 2.839% (the switched partitions' own VDD added), VSS 2.255%; pictures in `doc/images/` | `make ir-maps` |

## Status

The partition is signed off at the current RTL, and the top is not. The
whole `make signoff` from a clean checkout of commit f6fcfd7 on a new
machine ended `SIGNOFF PASS edec_part: 28 passed` and `SIGNOFF FAIL
edec_top (not signed off): 27 passed; failed: electrical; open: ir`.

The partition of that run (part-route-19) repeated part-route-16 at every
stage, and its views equal the views of record in `views/edec_part/`
(commit 3392a39). Its sign-off ran on 3 jobs and passed with
part-route-16's figures (runs record "Partition routing", section "The
partition in the whole run at commit f6fcfd7").

The top of that run (top-route-42) is the top from synthesis at the
current RTL, which holds the mends of section "RTL freeze", with the two
slew changes of commits f4903a2 and 93fcd3b. Its global routing repeated
top-route-41's, its detailed routing did not, and after four ECO rounds
its own report read setup at SS +4.33 ps and hold +9.12 ps. Its sign-off
passed every check but two. `record` passed (latency 17 cycles, recorded
17), and neither of the two slew pins of commit d2bf94d is over the
limit. `electrical` failed on two other pins, in every mode and corner:
`u_part_reset/wire11254/A` (0.3317 ns at FF) and `u_clock_enable/_262_/A`
(0.3299 ns), against 0.32 ns. Both are loads of one net, 160 um of wire
from a `BUFx24` that the second ECO round had sized to the end of its
slew ladder, so no later round could repair them. `ir` is open under its
`tool:` row (below). Of the own checks on the two layouts' netlists,
`scan-sim`, `reset-sim`, `mbist-sim`, `layout-figures`, `ir-spread` and
`ir-maps` passed, and `flat-timing` failed hold at FF by 1.6 ps in
`func`, on a path out of `u_part3` (below), and passed at SS; `iso-sim` passed (81,920 latents exact in 37,940 cycles with partitions 4
to 7 unpowered, 379 always-on flop checks clean, 28,711 flops watched);
the other four `flat-timing` sessions had not ended when these figures
were written.
`make signoff` was stopped once the top's verdict was in, with `iso-sim`
left running, and `make ir-spread`, `make ir-maps` and `make
flat-timing`, which it runs next, were run by hand in the same checkout.
The hand-off set was not built, since the top is not signed off (runs
record "Top clock tree and routing", section "The top in
the whole run at commit f6fcfd7").

The ECO stage now gives the loads over the slew target of a driver at
the end of its ladder a buffer of their own beside them (commit 4985e58).
A fifth ECO round with
that stage on top-route-42's fourth round's database, in a scratch
folder, moved both loads onto a buffer beside them, and was stopped in
its first repair pass to leave the machine to the own checks, so the
change is not yet seen routed or signed off. No layout has been made with that stage, so no top layout at
the current RTL is signed off. The last top layout that finished its
whole sign-off run is top-route-26 (fourth ECO round, commit 179196d),
whose RTL is from before the mends; it ended `SIGNOFF OPEN edec_top: 27
passed; open: ir`. No script or patch of an earlier ECO or metal change
is left out of the flow: each layout is made by the committed stages
alone.

There is no release.

What is open:

- The top is not signed off at the current RTL. The next whole
  `make signoff` lays it out again with the ECO stage of commit 4985e58,
  and its sign-off and own checks decide it. The top's detailed routing
  does not repeat from run to run on 12 threads (top-route-41 and -42
  from the same global routes), so a new layout can meet or miss by a
  few picoseconds or millivolts where top-route-42 did not.
- Sign-off's static drop at the top draws each partition's whole power at
  one node at its centre, which is the worst node of every rail (VSS
  3.204% on top-route-42 against 1.9%), still so in signoff 1.6d (the
  `tool:` row of `signoff/pending`, tried again on this run). The own
  check that stands in, `make ir-spread`, passes on top-route-42 (VDD
  1.105%, VDD_SW 1.879%, VSS 1.410%, against 1.9%), and `make ir-maps`
  draws it (both levels at 1.25 times the power: VDD 1.871%, VDD_SW
  2.839%, VSS 2.255%, against 3%).
- Flat timing at FF on top-route-42 misses hold by 1.6 ps in `func`, from
  `u_part3/u_anchor_store/ga_esrv_rsp_data[51]` through the partition's
  output to `u_gather3/high_wrsp_data[51]` in channel 4. In the flat
  analysis that register is clocked 181 ps after the partition's clock
  pin, against the mean register arrival of 207 ps at FF that the
  partition's views of record give the top, so the top's hold repair,
  which times the partition by its views, left the path short; sign-off,
  which reads the same views, reads hold at FF +8.9 ps. The top's ECO
  rounds do not yet allow for the partitions' early port registers.
- When the ECO stage's router stops on a pin without an access point
  (DRT-1231), the stage takes that net's wire off and routes again. On
  the partition's second round (part-route-16, -18 and -19 alike) the
  repair passes of that second attempt end at once from their third on,
  and the round writes its database at the router's count of 1,191
  violations. The next round counts 60 after its first pass and 0 after
  two, and sign-off's routing check passes, so the count is not on the
  database; the cause is not traced, and the stage writes a database
  whatever the router's last count.
- Sign-off's `rtl` check on the partition left 27 registers of the same
  netlist unpaired and failed on 8 jobs, and paired them and passed on 3
  (runs record "Partition routing", section "The partition built again
  at commit f2eaf14"). `make signoff` runs the partition's sign-off on 3
  jobs. Why the job count changes the pairing is not traced.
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
  - The top's mutant draw is caught 26 of 30: one survivor more would
    miss its bar of 85%.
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
its ECO rounds (20 GB) would overrun the machine's 47 GB; the top's first
ECO round (24 GB) beside the partition's routing (21 GB) leaves about
3 GB. The partition's sign-off runs on 3 jobs: on 8, its `rtl` check
left 27 registers of the same netlist unpaired and failed (section
"Status"). The gate-level checks start once the top's GDS is written and
run beside the two sign-off runs. The top's sign-off waits for the
partition's, since it counts each partition's power from that run in
the top's power and IR drop and its `levels` check reads that run's
verdict. The checks that read both levels' results (`flat-timing`,
`ir-spread`, `ir-maps`) and the hand-off set come last.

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
depends on them; the top's detailed routing still does not repeat from
run to run). In the whole run at commit f6fcfd7 on a new machine the
top's layout took 4 h 21 min (synthesis to global routing 9 min, detailed
routing 35 min, ECO rounds 58, 57, 51 and 49 min), the partition's 2 h
31 min with its wait for the top's routing, the partition's sign-off 65
min on 3 jobs and the top's 74 min, so the top's verdict came 5 h 40 min
after the start. `iso-sim` took 99 min beside the sign-off runs.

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
