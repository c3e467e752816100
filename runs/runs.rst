Runs
====

Every run that reached a stage, newest first. Setup slack is at SS and
hold slack at FF, both with OCV and uncertainty: placed runs on estimated
parasitics with ideal clocks, later stages with the clock tree, on
global-route estimates or, after routing, on extracted parasitics. The
figures are the flow's own; sign-off's are in the records and the README.

=============== ======== ============================== ========= ======== =========== ==== ======== ===== ==========================
Run             Level    Source                         Stage     WNS (ps) TNS (ps)    Hold Overflow DRC   Area (um2)
=============== ======== ============================== ========= ======== =========== ==== ======== ===== ==========================
top-route-42    top      the whole make signoff at      final     +4.3     0           +9.1 46       0     sign-off FAIL on slew: 2
                         commit f6fcfd7, 12 threads                                                        pins of one net over 0.32 ns
                                                                                                           (0.3317 ns at FF); a fifth
                                                                                                           round with commit 4985e58
                                                                                                           as a what-if
part-route-19   part     the whole make signoff at      final     +7.1     0           +13  0        0     part-route-16's figures at
                         commit f6fcfd7, 14 threads                                                        every stage; views equal to
                                                                                                           the record; SIGNOFF PASS
top-route-41    top      top-route-40's tree stage,     final     -0.4     -0.4        +4.2 46       0     split session for loads
                         commits f4903a2 and 93fcd3b,                                                      across a partition; four ECO
                         12 threads                                                                        rounds; make signoff at
                                                                                                           commit 6cb8721: setup +1.3
                                                                                                           ps, levels failed on the
                                                                                                           partition's verdict
part-route-18   part     commit f2eaf14 from            final     +7.1     0           +13  0        0     part-route-16's figures at
                         synthesis, 14 threads; its                                                        every stage; views equal to
                         second ECO round on from                                                          the record; make signoff at
                         commit 39c8b46                                                                    commit 6cb8721: rtl failed
                                                                                                           on 8 jobs
top-route-40    top      commit f2eaf14 from            global    -15.8    -383        -8.5 46       n/a   diagnosis of d2bf94d's slew
                         synthesis, 12 threads                                                             pins; stopped in detailed
                                                                                                           routing
top-route-38    top      part-route-16's views, commit  global    -15.8    -383        -8.5 46       n/a   detailed routing stopped in
                         3392a39, 12 threads                                                               its second pass (5,525
                                                                                                           violations after the first)
part-route-16   part     commit b65c775 from            ECO 3,    +7.1     0           +13  0        0     views of record; SIGNOFF
                         synthesis, 14 threads          routed                                             PASS
top-route-37    top      top-route-36 from global       global    -142.6   n/a         -20  45       n/a   trial: cross guide at the
                         routing, commit be6b4cd                                                           partition's pin; routing
                                                                                                           stopped in its first pass
part-route-15   part     part-route-13 from its tree    global    -43.3    -1,050      +9.6 0        n/a   trial: gate feed with its
                         stage, commit ef8a3c6, 8                                                          wire counted; prm_spare[7]
                         threads                                                                           -4.4 ps from the mean
top-route-36    top      part-route-13's views, commit  ECO 2,    -26.5    n/a         -3.1 45       11    ECO rounds running when
                         ff883e9, 12 threads; +21.0     routed                                             the records were written;
                         ps routed before the rounds                                                       11 violations on one net
part-route-14   part     part-route-13's routed         ECO 1,    -31.5    n/a         -4.5 0        0     not kept: feed buffer move
                         database, ECO at commit        routed                                             reverted
                         098c406
part-route-13   part     commit f910abb placed and      ECO 3,    +8.4     n/a         +11  0        0     views of record; sign-off
                         routed, 14 threads; ECO at     routed                                             FAIL on port skew (72 ps
                         commit 34f27f1                                                                    at SS), 27 passed
top-route-35    top      part-route-10's views, commit  global    -48.9    -228        -13  45       n/a   trial: core reset inverter,
                         098cdcf, 4 threads; core                                                          flag and synchronizer in the
                         reset inverter in the control                                                     control block; commit 7b67107
                         block
top-route-34    top      as top-route-33, port flag     global    -171.1   n/a         -11  41       n/a   trial
                         back in the control block
top-route-33    top      part-route-10's views, commit  global    -202.9   n/a         -7   45       n/a   trial
                         098cdcf, 4 threads; isolation
                         enable and its gates at the
                         high resets
part-route-12   part     commit c61cd48 (frozen         ECO 1,    -27.2    n/a         +8.1 0        0     not kept: second ECO round
                         outline), 14 threads           routed                                             stopped (GRT-0228); scan
                                                                                                           chains unbalanced
top-route-32    top      top-route-31 with the power    global    -230.3   -69,227     -14  46       n/a   not kept: placement of the
                         state's flag and isolation     route                                              two registers reverted
                         enable at y 388 um, commit
                         d43cc83, 3 threads
top-route-31    top      part-route-10's views of       ECO 3,    -70.9    n/a         +3   47       0     stopped in its fourth ECO
                         record, commit 76c7193, 12     routed                                             round; setup at the power
                         threads; mended top RTL                                                           state's port flag and
                                                                                                           isolation enable
part-route-11   part     commit 76c7193 (substream      ECO 3,    +2.8     n/a         +12  0        0     not kept: outline 196.128
                         registers), 8 threads; ECO     routed                                             um wide, over the frozen
                         stage of commit 7683975                                                           outline
top-route-30    top      views of record (part-route-10 routed    -82.3    n/a         -13  47       0     stopped in its first ECO
                         equal to part-route-9's),                                                         round; no sign-off run
                         commit 4db2793, 12 threads;
                         repeats top-route-29 to
                         global routing
part-route-10   part     new machine, empty build       routed    +8.1     0           +8.0 0        0     views of record; sign-off
                         folder, commit c69a963, 8                                                         PASS, 29 passed, record
                         threads; repeats part-route-9                                                     19 of 19
top-route-29    top      from synthesis with commits    routed    -78.8    n/a         -14  47       0     stopped in its first ECO
                         208a07e and 34a08a1, against                                                      round; no sign-off run
                         part-route-9, 12 threads
part-route-9    part     new machine, empty build       routed    +8.1     0           +8.0 0        0     sign-off PASS (lock
                         folder, commit a787499, 8                                                         compared): setup +6.2
                         threads; repeats part-route-8                                                     ps, hold +8.0 ps at FF
top-route-27    top      release build: clean clone     ECO 4,    +5.3     n/a         +8   46       0     sign-off, whole run:
                         (part-route-8), commit         routed                                             SIGNOFF FAIL, 20 passed;
                         77edc84, 8 threads                                                                3 unclocked registers
                                                                                                           (tree builder) and
                                                                                                           scan_in[35] (hold -83 ps
                                                                                                           in shift, no port
                                                                                                           buffer); DRC, LVS pass
top-route-26    top      fourth ECO round (15_eco,      ECO 4,    +4.0     n/a         +4   n/a      79    sign-off, whole run:
                         commit 179196d): 19 cells, 55  routed                                             SIGNOFF OPEN, 27 passed,
                         nets routed again                                                                 open only ir (tool row);
                                                                                                           setup +3.2 ps, hold
                                                                                                           +3.6 ps, DRC, LVS and
                                                                                                           routing check pass; own
                                                                                                           checks all pass
top-route-26    top      top-route-24's second round    ECO 3,    -0.4     n/a         +8   n/a      0     sign-off, whole run:
                         through a third round with     routed                                             setup -0.43 ps (3), hold
                         commits 7c349b5 and 1a92123                                                       met, 1 slew net, every
                         (five-cell M7 guides, driver                                                      clock check passes; DRC,
                         sizing, scan inputs false),                                                       LVS pass
                         7,230 nets routed again, 8
                         threads
top-route-25    top      top-route-24's second round    ECO 3,    -5.8     n/a         +8   n/a      45    sign-off --only slack,
                         through a third round with     routed                                             clocks, electrical,
                         commits 3e8f6c6 and 90410cf                                                       routing: clocks pass
                         (M7 guides, copy beside the                                                       (port skew 39.3 ps,
                         clock buffer), 7 threads                                                          clock slew 54.7 ps), 2
                                                                                                           slew pins, setup -16.4
                                                                                                           ps (scan inputs), 45
                                                                                                           violations on two
                                                                                                           re-guided nets
part-route-8    part     clean clone of 5e28d58 with    routed    +8.1     0           +8.0 0        0     sign-off PASS (lock
                         the later commits pulled                                                          compared): setup +6.2
                         before their stages, standing                                                     ps, hold +8.0 ps at FF
                         for 1a92123
top-route-24    top      third ECO round (14_eco,       ECO 3,    -5.1     n/a         +7   n/a      0     sign-off, whole run:
                         commit f095314 before its      routed                                             setup -2.5 ps (1), hold
                         split guard): 7,331 nets                                                          met, 8 slew pins, port
                         routed again                                                                      skew 67.0 ps, clock slew
                                                                                                           66.7 ps; DRC, LVS pass
top-route-24    top      second ECO round (13_eco):     ECO 2,    -4.8     n/a         -5   n/a      0     sign-off, whole run:
                         193 nets routed again          routed                                             setup -7.7 ps (14), hold
                                                                                                           at FF -4.7 ps (6), 5 slew
                                                                                                           pins, clock slew 73.9 ps;
                                                                                                           DRC, LVS pass
top-route-24    top      ECO round of the current flow, ECO,      -9.7     n/a         -14  n/a      0     sign-off --only slack,
                         whole top routed again         routed                                             clocks, electrical:
                                                                                                           setup -13.8 ps (1), hold
                                                                                                           at FF -14.4 ps (16), 6
                                                                                                           slew pins
top-route-24    top      same                           routed    n/a      n/a         n/a  n/a      0     32 min on 12 threads
top-route-24    top      top-route-23's tree, CUGR      global    -123.8   -24,943     -25  45       n/a   clk group; 45 slew misses
                         given M1 (commit 0839046,      route                                              (296 on top-route-23)
                         scratch)
top-route-23    top      top-route-20's placement, tree ECO,      -333.5   n/a         -43  n/a      0     sign-off --only slack,
                         and global routing of f21c4fa, routed                                             clocks, electrical:
                         ECO of 5850e23 (scratch)                                                          setup -201.4 ps, hold at
                                                                                                           FF -31.2 ps, 204 slew
                                                                                                           pins, clock slew passes
top-route-23    top      same                           global    -400.3   n/a         -11  5,969    n/a   clk group -147.5 ps
                                                        route
top-route-23    top      same                           tree      -375.3   n/a         +4   n/a      n/a   clk group -163.0 ps
top-route-22    top      top-route-20's routed database ECO,      -365.4   n/a         -17  n/a      0     sign-off, whole run:
                         through the ECO stage of       routed                                             setup -55.8 ps, hold at
                         5850e23 (scratch)                                                                 FF -16.8 ps (109), 164
                                                                                                           slew pins; DRC, LVS pass
top-route-21    top      top-route-20's tree, repair    global    -388.1   -43,582     -13  7,120    n/a   not kept: 129 slew misses
                         on CUGR's routes (scratch)     route                                              (262), worst 1.368 ns
top-route-20    top      ECO stage of 02e76ec: clock    ECO,      -369.7   n/a         -24  n/a      0     sign-off, whole run:
                         lines trimmed, clock wires     routed                                             setup -98.0 ps, hold at
                         kept, whole top routed again                                                      FF -24.1 ps (268), port
                                                                                                           skew passes
top-route-20    top      same                           routed    n/a      n/a         n/a  n/a      0     1 h 10 min, 20.5 GB
top-route-20    top      commit 40b4926, part-route-7's global    -400.7   -38,068     -14  4,678    n/a   39,974 cells; clk group
                         routed views (scratch)         route                                              -156.5 ps (scan_in)
top-route-20    top      same                           tree      -383.3   -68,810     +4   n/a      n/a   39,483 cells
top-route-20    top      same                           placement -69.8    -890        n/a  n/a      n/a   as top-route-10
top-route-19    top      same, routed                   routed    n/a      n/a         n/a  n/a      10    two cfg_bus nets' via
                                                                                                           stacks inside u_part0
                                                                                                           and u_part3
top-route-19    top      top-route-19 with the tree     global    -432.9   n/a         -17  4,581    n/a   tree stage changes not
                         stage's enable changes, the    route                                              kept: core reset into
                         keep-out inside the                                                               part_clocked[7]
                         partitions too
top-route-19    top      working tree after 18b8093,    global    -242.5   n/a         -13  4,715    n/a   clk group; enable_near[7]
                         part-route-7's routed views    route                                              left in the control block
                         (scratch)
top-route-19    top      same                           placement -69.8    n/a         n/a  n/a      n/a   as top-route-10
top-route-18    top      ECO stage, whole top routed    ECO,      -156.9   n/a         -14  n/a      10    sign-off --only slack,
                         again (scratch)                routed                                             clocks, electrical: 197
                                                                                                           slew pins
top-route-18    top      ECO stage, incremental         ECO       n/a      n/a         n/a  n/a      4,447 stopped at 60% of the
                         routing of 1,947 nets                                                             first pass
top-route-18    top      working tree after 18b8093,    routed    n/a      n/a         n/a  n/a      19    keep-out west of the edge:
                         part-route-7's global-routed                                                      19 shorts inside the
                         views (scratch)                                                                   partitions
top-route-18    top      same                           global    -203.2   n/a         -8   3,852    n/a   clk group
                                                        route
part-route-7    part     commit 139047a, clean build    routed    +6.6     0           +7.9 0        0     sign-off PASS, as
                                                                                                           part-route-6
top-route-10    top      commit 4a9a6bc (scratch)       routed    -390.4   n/a         -22  n/a      7     sign-off --only timing,
                                                                                                           layout, power; no ECO
                                                                                                           round
top-route-17    top      top-route-16 with the reset's  global    -908.0   -73,323     -16  4,423    n/a   40,026 cells; reset to
                         inverter by its synchronizer   route                                              part_clocked[7] detoured;
                                                                                                           moves reverted
top-route-17    top      same                           placement -156.6   -1,647      n/a  n/a      n/a   33,237 cells (0.4% SLVT)
top-route-16    top      top-route-15 with enable_near  placement -251.1   -874        n/a  n/a      n/a   33,236 cells; stopped:
                         gates, isolation register in                                                      the core reset's inverter
                         channel 4                                                                         left in the control block
top-route-15    top      top-route-14 with the enable   placement -327.3   -3,821      n/a  n/a      n/a   33,293 cells; stopped:
                         registers' inverters                                                              enable_near[7]'s reset
                                                                                                           gate left behind
top-route-14    top      top-route-13, moved cells out  placement -412.0   -6,860      n/a  n/a      n/a   33,347 cells; stopped:
                         of the control group                                                              part_clocked[7]'s output
                                                                                                           inverter left behind
top-route-13    top      top-route-10 with clock        placement -4,230   -1,165,887  n/a  n/a      n/a   33,347 cells; stopped:
                         enables and the isolation                                                         moved cells legalized back
                         register moved                                                                    into the control region
top-route-12    top      top-route-11 with clamps by    placement -4,753   -164,786    n/a  n/a      n/a   34,247 cells; stopped,
                         their gather registers and                                                        same cause
                         clock enables by the
                         partitions' clock pins
top-route-11    top      top-route-10 with gather       global    -3,311   -418,437    note 93,435   n/a   41,345 cells; hold -2,217;
                         registers and clamps by        route                                              rejected
                         partition pins (scratch)
top-route-11    top      same                           placement -914.6   -197,669    n/a  n/a      n/a   34,425 cells
top-route-10    top      commit d79793b with the        global    -388.3   -41,249     -15  4,563    n/a   39,970 cells (1.4% SLVT);
                         cells' M5 straps at 4.32 um    route                                              flow-only scan_en group,
                         (partition views of                                                               clk -286.6
                         part-route-6)
top-route-10    top      same                           tree      -383.8   n/a         +4.3 n/a      n/a   39,468 cells
top-route-10    top      same                           placement -69.8    -890        n/a  n/a      n/a   33,253 cells (1.0% SLVT)
top-route-9     top      commit d79793b (scratch,       global    -355.4   -35,599     -7.8 5,838    n/a   39,970 cells; placement
                         partition views of             route                                              and tree as top-route-10
                         part-route-6)
top-route-8     top      commit 64f84cd (scratch,       detailed  n/a      n/a         n/a  n/a      6,296 first pass of detailed
                         partition views of             route                                              routing; the run had not
                         part-route-6's second round)                                                      ended at this record
top-route-8     top      same                           global    -350.3   -31,959     -22  7,166    n/a   40,091 cells (1.0% SLVT);
                                                        route                                              setup in scan_en's
                                                                                                           flow-only group
top-route-8     top      same                           tree      -370.7   -68,954     +3.0 n/a      n/a   39,707 cells; 966 delay
                                                                                                           and 1,681 hold buffers
top-route-8     top      same                           placement -94.6    -638        n/a  n/a      n/a   33,236 cells (0.4% SLVT)
part-route-6    part     ECO round 3 on round 2         routed    +8.6     0           +7.9 0        0     127,490 cells with fill;
                         (commit bc52c3d)                                                                  sign-off in the README
top-route-7     top      working tree after commit      global    -1,287.1 -117,477    -655 29,292   n/a   39,135 cells (1.2% SLVT);
                         e1b9ef7 (scratch, partition    route                                              detailed routing stopped
                         views of part-route-5)                                                            after its first pass
                                                                                                           (12,447 violations)
top-route-7     top      same                           tree      -362.9   -107,117    +4.1 n/a      n/a   38,714 cells; 830 delay
                                                                                                           and 1,177 hold buffers
top-route-7     top      same                           placement -115.6   -14,667     n/a  n/a      n/a   32,642 cells (1.0% SLVT)
part-route-6    part     ECO round 2 on round 1         routed    -1.1     -1.1        +7.9 0        0     127,469 cells with fill
                         (margin 8 ps)
part-route-6    part     ECO round 1 on part-route-5's  routed    -4.6     -8.6        +7.3 0        0     127,456 cells with fill
                         routed database (margin 3 ps)
top-route-6     top      commit 82fbcbe (scratch,       global    -1,395.7 -127,807    -765 28,977   n/a   41,574 cells (1.6% SLVT);
                         partition views of             route                                              detailed routing stopped
                         part-route-4)                                                                     out of memory
top-route-6     top      commit 82fbcbe (same)          tree      -484.4   -81,121     -3.2 n/a      n/a   flow-only scan_en group;
                                                                                                           scan_in -315.5
top-place-6     top      commit 82fbcbe (same)          placement -168.8   -3,448      n/a  n/a      n/a   32,655 cells (1.2% SLVT)
part-route-5    part     commit 82fbcbe (placement of   routed    -14.7    -95         -4.6 0        0     127,194 cells with fill
                         part-route-4's script)
part-route-5    part     commit 82fbcbe                 global    -38.7    -564        +6.6 0        n/a   59,031 cells (9.8% SLVT)
                                                        route
part-route-5    part     commit 82fbcbe                 tree      -20.1    -36         +13  n/a      n/a   58,165 cells (7.8% SLVT)
part-tree-2..7  part     trials of flow/part/clock.tcl  tree      not kept not kept    n/a  n/a      n/a   before repair, in
                         on part-route-4's placement                                                       runs/part_route.rst
top-route-5     top      commit 3d4516a (partition      placement -221.6   -3,689      n/a  n/a      n/a   32,676 cells (1.3% SLVT);
                         views of part-route-4)                                                            stopped after placement
top-route-4     top      commit e584593 (partition      tree      -464.6   -94,248     -0.9 n/a      n/a   40,781 cells; stopped in
                         views of part-route-4)                                                            the repair at global
                                                                                                           routing
top-route-4     top      commit e584593 (same views)    placement -168.8   -4,313      n/a  n/a      n/a   32,290 cells (1.1% SLVT)
part-route-4    part     commit e584593 (clean build)   routed    -27.5    -258        -0.5 0        0     127,764 cells with fill
part-route-4    part     commit e584593 (same run)      global    -55.7    -665        +9.0 0        n/a   59,679 cells (9.9% SLVT)
                                                        route
part-route-4    part     commit e584593                 tree      -46.2    -98         +13  n/a      n/a   58,366 cells (7.9% SLVT)
part-route-4    part     commit e584593                 placement -2.1     -7.0        n/a  n/a      n/a   51,282 cells (7.5% SLVT)
top-place-3     top      trial of commit fc4b6d2 on     placement -639.4   -60,665     n/a  n/a      n/a   32,433 cells (1.0% SLVT);
                         part-route-4's placed views                                                       port paths count the
                                                                                                           placed views' insertion
top-route-3     top      commit 9d7697d (partition      routed    -235.2   -31,672     -135 5,404    8     before sign-off; setup in
                         views of part-route-3)                                                            clk, -338.6 in scan_en's
                                                                                                           flow-only group
top-route-3     top      commit 9d7697d (partition      global    -403.4   -40,208     -82  5,404    n/a   42,306 cells
                         views of part-route-3)         route
top-route-3     top      commit 9d7697d (same views)    tree      -446.1   -75,773     -82  n/a      n/a   38,444 cells
top-route-3     top      commit 9d7697d (same views)    placement -339.6   -2,841      n/a  n/a      n/a   32,879 cells (0.8% SLVT)
top-tree-1..9   top      trials of flow/top/clock.tcl   tree      not kept not kept    n/a  n/a      n/a   arrivals in
                         on top-route-2's placement                                                        runs/top_route.rst
part-route-3    part     commit 9d7697d (flow of        routed    -30.2    -340        +0.2 0        0     56,436 cells (10.0% SLVT)
                         174d3a1)
part-route-3    part     commit 174d3a1                 global    -51.4    -1,258      +9.1 0        n/a   59,274 cells (10.1% SLVT)
                                                        route
part-route-3    part     commit 174d3a1                 tree      -42.0    -88         +13  n/a      n/a   58,430 cells (8.4% SLVT)
part-route-3    part     commit 174d3a1                 placement -2.1     -7.0        n/a  n/a      n/a   51,282 cells (7.5% SLVT)
top-route-2     top      commit 3161346 (partition      routed    -1,485.8 -348,749    -872 7,522    33    176,780 cells with fill
                         views of part-route-1)
top-route-2     top      commit 3161346 (same views)    global    -1,262.7 -305,899    -817 7,522    n/a   37,310 cells
                                                        route
top-route-2     top      commit 3161346 (same views)    tree      -491.7   -128,232    n/a  n/a      n/a   37,310 cells
part-eco-1      part     eco stage on part-route-1,     ECO       -43.6    -720        +10  n/a      n/a   stopped in detailed routing
                         not kept                                                                          (982,302 violations)
part-route-2    part     commit 3161346 from the        routed    -59.7    -1,246      +1.0 0        0     53,958 cells (11.5% SLVT)
                         placement of part-route-1
part-route-2    part     commit 3161346                 global    -71.2    -2,844      +9.9 0        n/a   56,796 cells (11.0% SLVT)
                                                        route
part-route-2    part     commit 3161346                 tree      -68.1    -1,328      +9.2 n/a      n/a   56,131 cells (8.8% SLVT)
top-route-1     top      commit 7c18e53 (partition      global    -868.9   -193,201    -310 98,875   n/a   39,517 cells
                         views of part-route-1's tree)  route
top-route-1     top      commit 7fa181f (same views)    tree      -703.9   -195,160    -214 n/a      n/a   39,517 cells
part-route-1    part     commits 7fa181f and 1e02e95    routed    -58.9    -989        -2.6 0        0     55,548 cells before fill
part-route-1    part     commit 7fa181f                 global    -79.1    -1,742      +5.0 0        n/a   55,548 cells (11.0% SLVT)
                                                        route
part-route-1    part     commit 7fa181f                 tree      -76.2    -2,495      +4.8 n/a      n/a   55,001 cells (9.1% SLVT)
part-cts-1      part     commit 6ff4d69 (lost)          tree      -61.6    not kept    n/a  n/a      n/a   59,446 cells, 15 ps hold
                                                                                                           margin
top-place-2     top      commit ec97155 and the scan    placement -1.7     -3.8        n/a  n/a      n/a   159,050 (81%, partitions
                         output budget of this record                                                      included)
part-place-5    part     commit ec97155 (clean clone)   placement -2.5     -10.8       n/a  n/a      n/a   50,756 cells (57%)
part-place-4    part     commit 8425fc4 (clean clone)   placement -4.6     -16.0       n/a  n/a      n/a   10,728 (57%)
part-place-3    part     commit ea1be3b (clean clone)   placement -2.0     -10.2       n/a  n/a      n/a   10,762 (57%)
top-place-1     top      working tree of commit ea1be3b placement -345.7   -555,005    n/a  n/a      n/a   158,992 (81%, partitions
                                                                                                           included)
part-place-2    part     working tree before 625a208    placement -16.6    not kept    n/a  n/a      n/a   not kept
part-place-1    part     working tree before 625a208    placement -252.5   not kept    n/a  n/a      n/a   not kept
=============== ======== ============================== ========= ======== =========== ==== ======== ===== ==========================

Records of the runs that decided something are in this folder:
``part_place.rst``, ``top_place.rst``, ``part_route.rst`` and
``top_route.rst``. ``worst_paths.rst`` has the worst path of each level,
mode and corner from the whole sign-off runs, and ``signoff.csv`` the
sign-off figures that the record check compares.
