Runs
====

Every run that reached a stage, newest first. Slack is at SS with OCV and
uncertainty, on the placed database with estimated parasitics and ideal
clocks. Hold, overflow and DRC count are given once routing exists.

=============== ======== ============================== ========= ======== =========== ==== ======== ===== ==========================
Run             Level    Source                         Stage     WNS (ps) TNS (ps)    Hold Overflow DRC   Area (um2)
=============== ======== ============================== ========= ======== =========== ==== ======== ===== ==========================
top-place-2     top      commit ec97155 and the scan    placement -1.7     -3.8        n/a  n/a      n/a   159,050 (81%, partitions
                         output budget of this record                                                   included)
part-place-5    part     commit ec97155 (clean clone)   placement -2.5     -10.8       n/a  n/a      n/a   50,756 cells (57%)
part-place-4    part     commit 8425fc4 (clean clone)   placement -4.6     -16.0       n/a  n/a      n/a   10,728 (57%)
part-place-3    part     commit ea1be3b (clean clone)   placement -2.0     -10.2       n/a  n/a      n/a   10,762 (57%)
top-place-1     top      working tree of commit ea1be3b placement -345.7   -555,005    n/a  n/a      n/a   158,992 (81%, partitions
                                                                                                        included)
part-place-2    part     working tree before 625a208    placement -16.6    not kept    n/a  n/a      n/a   not kept
part-place-1    part     working tree before 625a208    placement -252.5   not kept    n/a  n/a      n/a   not kept
=============== ======== ============================== ========= ======== =========== ==== ======== ===== ==========================

Records of the runs that decided something are in this folder.
