Scan enable without a multicycle path
=====================================

The flow constraints carried a multicycle path of 10 cycles from ``scan_en``.
Nothing proved it and no testbench assertion covered it, so we removed it and
gave ``scan_en`` a plain input delay at the mean clock arrival, 400 ps like
the scan inputs. Synthesis, floorplan and placement then ran again in
the development build (``build/place_attempt1.odb``).

Placement buffers the enable for slew and load only, so the new worst path is
the enable itself, through six buffers to a run-head flop::

    400.00  400.00 v input external delay
    ...
     82.99    2.44  950.89 v g_lane[1].u_lane.g_run[5].u_head.g_set[0].entry1[51]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                -43.43   slack (VIOLATED)

=================  ===============  ==================
figure             with multicycle  plain input delay
=================  ===============  ==================
setup WNS (slow)   +2.4 ps          -43.4 ps
setup TNS (slow)   0                -2,609 ps
design area        19,616 um2       19,640 um2
cells              92,628           92,779
=================  ===============  ==================

Both are at ideal clocks. Timing repair after the clock tree brought the enable
to -27 ps, on two kinds of path (run 04). The register port flops of chain 15
are on ``reg_clk``, so the enable reaches them over the 1 ns bound between the
clocks, and the clock gates take their test enable against an early clock. We
then cut the budget outside the block to 200 ps (run 05). The enable is static
in both modes and held by case analysis at sign-off, so the figure only sets
how hard the flow buffers it.
