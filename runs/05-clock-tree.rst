Clock tree and repair
=====================

This run went through synthesis again with the final flow constraints
(``scan_en`` at 200 ps) and built the tree with the hold margin at 5 ps.
Databases are in the development build's ``build/``, the tree in
``4_cts.odb``. Placement at ideal clocks ended at -10.7 ps, on the fanout of
the core reset synchronizer.

The tree is BUFx12f throughout, with wires estimated on M5. The builder put the
272 clock gates on one tree and the 5,009 ungated flops on another, and added
25 delay buffers to balance them. The SRAMs hang on the branches of their
write-stage clock gates as in run 04::

    [INFO FLW-0943] g_lane\[0\].u_lane.g_pair\[0\].u_sram.u_macro: 2 delay buffers, clock latency 321.3 ps, its registers 303.3 to 351.4 ps, mean 316.3 ps
    [INFO FLW-0943] g_lane\[2\].u_lane.g_pair\[1\].u_sram.u_macro: 1 delay buffers, clock latency 314.0 ps, its registers 316.5 to 346.1 ps, mean 323.8 ps
    [INFO FLW-0943] g_lane\[3\].u_lane.g_pair\[1\].u_sram.u_macro: 4 delay buffers, clock latency 370.9 ps, its registers 324.6 to 356.3 ps, mean 347.0 ps

Fifteen SRAMs are within 11 ps of the mean of their registers, and lane 3 pair
1 is 24 ps late. Setup repair met every path, and hold repair then added 10,468
buffers (3.7% more area) and closed hold at both corners::

    [INFO RSZ-0032] Inserted 10468 hold buffers.
    [INFO FLW-0944] slow setup: worst slack -7.9 ps, total negative slack -24.4 ps
    [INFO FLW-0944] slow hold: worst slack 5.0 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 241.7 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 4.7 ps, total negative slack 0.0 ps

The tools' reports of the tree (``report_clock_latency``, ``report_clock_skew``)
at placement parasitics:

================================  ==============  ==============
figure                            slow            fast
================================  ==============  ==============
clk latency, registers and SRAMs  271 to 397 ps   161 to 251 ps
clk setup skew                    218 ps          150 ps
clk hold skew                     -143 ps         -95 ps
reg_clk latency                   121 to 152 ps   73 to 92 ps
================================  ==============  ==============

The setup skew is set by the clock gates. They sit on the early tree, about
190 ps ahead of the registers that drive their enables, which is normal for a
gate in front of its own subtree. The largest latency belongs to the lane 3
pair 1 SRAM; the registers reach 381 ps.

=======================  ==================  =================
figure                   run 04              this run
=======================  ==================  =================
setup WNS / TNS (slow)   -26.7 / -1,521 ps   -7.9 / -24.4 ps
hold WNS (slow / fast)   -18.2 / -30.9 ps    +5.0 / +4.7 ps
hold buffers             about 24,000        10,468
design area              22,389 um2          21,383 um2 (57%)
cells                    122,154             108,330
=======================  ==================  =================

The clock-pin slew and the skew of the port registers were not measured here.
Sign-off measures both on the routed design.
