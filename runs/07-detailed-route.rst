Detailed route, first attempt
=============================

Detailed routing started from the global route of run 06
(``5_1_grt.odb`` in the development build) with 8 threads. Pin
access took 7 minutes. The first of the router's optimization iterations took
37 minutes and ended with 38,128 markers, most of them on M2 and M3 and most
of the kind that later iterations usually clear::

    [INFO DRT-0199]   Number of violations = 38128.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   3551    177   1237     37    633     65    264      8     53      3      4
    eolKeepOut           0   8634      0   1412      0   1205      0    117      0      6      0      0
    Recheck             40   6915      0   4546      0   1326      0    237      0     31      0      2
    [INFO DRT-0267] cpu time = 04:44:40, elapsed time = 00:36:46, memory = 34421.29 (MB), peak = 36000.01 (MB)

The second iteration took 55 minutes and brought the markers down to 4,323::

    [INFO DRT-0199]   Number of violations = 4323.
    [INFO DRT-0267] cpu time = 06:52:55, elapsed time = 00:54:52, memory = 36489.73 (MB), peak = 39014.12 (MB)

The router held up to 39 GB of the machine's 48 GB, so a second large job
cannot run beside it. We stopped the run at the start of the third iteration,
because the work had to stop before it could end. So this run reached no
routed database, no GDS and no sign-off. The fall from 38,128 to 4,323
markers is the usual course, but whether the block routes clean is decided
only by the last iteration.

=========================  =================  =================
figure                     after iteration 0  after iteration 1
=========================  =================  =================
markers                    38,128             4,323
signal wire length         854,768 um
router memory (peak)       36 GB              39 GB
elapsed, from the start    44 minutes         99 minutes
=========================  =================  =================

Next: the same run to the end (``make finish``), then the whole sign-off. If
the markers stay high, the congestion map of run 06 shows where M2 and M3 are
fullest, which is where a change should be made.
