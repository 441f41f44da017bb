SRAM clocks balanced, hold margin too large
===========================================

Each SRAM clock now comes from the net that feeds the clock gate of its own
write stage, which is as deep in the tree as the gated registers beside it. A
column of buffers beside the pins stands in for the gate and its subtree: one
BUFx12f, then a BUFx24 for the 50 fF of clock pins. After a first estimate,
``post_cts.tcl`` adds one BUFx12f for each 20 ps that the SRAM is still early.
The flow's own lines, three of sixteen::

    [INFO FLW-0943] g_lane\[0\].u_lane.g_pair\[0\].u_sram.u_macro: 2 delay buffers, clock latency 325.3 ps, its registers 325.1 to 351.2 ps, mean 330.0 ps
    [INFO FLW-0943] g_lane\[2\].u_lane.g_pair\[3\].u_sram.u_macro: 3 delay buffers, clock latency 312.4 ps, its registers 289.2 to 344.6 ps, mean 315.0 ps
    [INFO FLW-0943] g_lane\[3\].u_lane.g_pair\[1\].u_sram.u_macro: 4 delay buffers, clock latency 365.5 ps, its registers 324.4 to 343.5 ps, mean 334.2 ps

Fourteen SRAMs are within 16 ps of their registers' mean, and one is 31 ps
late. The SRAM write data no longer leads the hold repair.

Hold repair with ``HOLD_SLACK_MARGIN = 20`` still added about 24,000 buffers
(8.6% more area) and left::

    [INFO FLW-0944] slow setup: worst slack -26.7 ps, total negative slack -1520.9 ps
    [INFO FLW-0944] slow hold: worst slack -18.2 ps, total negative slack -290.7 ps
    [INFO FLW-0944] fast hold: worst slack -30.9 ps, total negative slack -6560.6 ps

The margin is the cause. A scan path runs straight from QN to the next SI, so
its hold slack is the clock-to-output time less the hold time and the 8 ps of
uncertainty, about 10 ps before any skew. We counted hold slack before repair
on the same tree:

============  ======  =====  ======  ======
endpoints     < 0     < 5    < 10    < 20
============  ======  =====  ======  ======
SI (22,602)   2,861   5,769  11,206  19,084
D (23,473)    611     732    957     3,054
============  ======  =====  ======  ======

A margin of 5 ps leaves about 6,500 endpoints to repair. Global route repairs
hold again with its own parasitics, and the scan paths are short local wires,
so we take 5 ps.

=======================  ==============
figure                   this run
=======================  ==============
setup WNS / TNS (slow)   -26.7 / -1,521 ps
hold WNS (slow / fast)   -18.2 / -30.9 ps
design area              22,389 um2 (60%)
cells                    122,154
=======================  ==============

Database: ``build/cts_attempt2.odb`` of the development build, log
``cts_attempt2.log`` beside it.
