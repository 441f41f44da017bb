SRAM clocks, first hookup
=========================

The tree builder puts the SRAM clock pins on a macro tree of their own, so
``pre_cts.tcl`` takes them off the clock net and ``post_cts.tcl`` hangs them
back on the register tree. In this first try each SRAM got one BUFx12f beside
its pins, driven from the net above the nearest ungated leaf buffer. The tree
itself was fine (18 s, BUFx12f throughout, wires estimated on M5)::

    [INFO FLW-0943] g_lane\[0\].u_lane.g_pair\[2\].u_sram.u_macro clocked by sram_clock_buffer_0_2 (BUFx12f_ASAP7_75t_L) from clknet_5_10_0_clk_regs, 40.3 um from its leaf buffer
    [INFO FLW-0943] g_lane\[3\].u_lane.g_pair\[3\].u_sram.u_macro clocked by sram_clock_buffer_3_3 (BUFx12f_ASAP7_75t_L) from clknet_5_30_0_clk_regs, 53.6 um from its leaf buffer

Hold repair then stalled on the SRAM write data and was stopped after 13,000
iterations with 17,700 buffers and 6.3% more area::

    13000 |       0 |   17739 |            0 |    +6.3% | -69.494 | -25697.016 | g_lane[3].u_lane.g_pair[3].u_sram.u_macro/wdata_in[63]

A scratch session on the same tree showed the cause. Most registers that
write and read an SRAM are gated (hold, forwarding and run-head registers) and
sit at about 325 ps at the slow corner. The SRAM buffer drives 50 fF of clock
pins and stands one stage below a leaf-level net, so the SRAMs came 45 to 105
ps late. For example, lane 2 pair 2 read 402 ps at ``wclk`` against 298 ps at
the write-stage flop that launches ``wdata_in[5]``.

==================================  ====================
figure (slow corner)                first hookup
==================================  ====================
SRAM clock latency                  375 to 400 ps
mean latency of their registers     320 to 334 ps
setup WNS after repair              -27.2 ps
hold repair                         stopped, -69.5 ps
==================================  ====================

The next try (run 04) takes each SRAM clock from the branch that feeds its own
write-stage clock gate. Databases were not kept. The log is
``build/cts_attempt1.log`` of the development build.
