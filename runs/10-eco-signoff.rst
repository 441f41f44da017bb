Repaired block: route edit and the whole sign-off
=================================================

This run takes the routed database of run 08 through the corrected repair
stage (``make eco``) and runs the whole sign-off on its ``eco`` variant. It is
the first run whose verdict is ``SIGNOFF PASS``.

Repair stage
------------

The stage now has three parts:

1. ``flow/scripts/eco.tcl`` extracts the routed block, reports slack at both
   corners and chooses threshold-voltage swaps (run 09). It writes only the
   list of swaps (``eco/6_0_swaps.txt``) and no database.
2. ``flow/scripts/eco_route_patch.py`` writes the hand route edits of
   ``flow/eco_route.txt`` as DEF (``eco/6_0_route.def``). It stops when a
   listed routing statement does not occur exactly once in the net as the
   flow wrote it; a changed statement was seen to stop it.
3. ``flow/scripts/eco_grid.tcl`` applies the swaps and the route edit to the
   database as the flow left it, adds the M8 and M9 straps of run 09 and
   writes ``eco/6_1_fill.odb``; the flow's final report and GDS follow.

The swaps are the same 414 as in run 09 (400 registers from LVT to RVT, 14
cells to SLVT), and the stage's own timing after them::

    [INFO FLW-0944] slow setup: worst slack 9.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 6.2 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 228.5 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 2.8 ps, total negative slack 0.0 ps
    ECO swaps: 414
    ECO route edits applied: 1 nets

The stage took about 10 minutes; the flow's final report of the variant
reads 2.17% of drop on VDD.

Route edit
----------

The corner spacing fault of run 08 lies between an M2 jog of
``g_lane[0].u_lane.u_tree_odd.g_middle[0].u_node.push_data[46]`` (y = 49.023
um, x from 23.409 to 23.553 um, between two of its own M3 wires) and the end
of ``net16562`` on the next M2 track (y = 49.059 um, ending at x = 23.373 um).
Rerouting the two nets with the detailed router needed more memory than the
machine has (run 09). The edit moves the jog two M2 tracks down, to y = 48.987
um, where that track is free from x = 23.3 to 23.7 um, and shortens and
lengthens the net's two M3 wires to meet it. No other net changes.

Before the stage was run, the edit was tried on a copy of the database in a
scratch session with the router's own ``check_drc`` over a 7 x 9 um box
around the site, with the GCell grids of the three tile sizes that the
sign-off routing check uses (13.1, 17 and 21.3 um): 1 marker on each grid
before the edit (``Corner Spacing ... (23.3870, 49.0320) - (23.3950,
49.0500) on Layer M2``), 0 after. That scratch check is no sign-off; the
routing check of the run below is.

Whole sign-off
--------------

``signoff run signoff/menkib_srt.toml -j 12 --record`` took 33 minutes. The
first run passed every check, and failed only on the three rows of
``signoff/pending`` (routing, drc, record) under which nothing failed any
more::

    FAIL  drc          3 of 4 items passed, 853 s
        fail pending/*: nothing fails under the pending row menkib_srt:drc: remove the row
    FAIL  routing      6 of 7 items passed, 1051 s
        fail pending/*: nothing fails under the pending row menkib_srt:routing: remove the row

With the rows removed, the second run::

    PASS  lvs          7 of 7 items passed, 402 s
    PASS  electrical   13 of 13 items passed, 425 s
    PASS  slack        36 of 36 items passed, 435 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  drc          3 of 3 items passed, 972 s
    PASS  routing      6 of 6 items passed, 1103 s
    ...
    SIGNOFF PASS menkib_srt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check runs the deck on a sample of the die (79 of its 392 windows).
Three more drc runs with other draws (``--only drc --seed 7``, ``11`` and
``13``, each in a folder of its own, about 21 minutes each on 3 threads) also
passed. The draws may overlap, so the four together cover at most 316 of the
392 windows; the deck has not been run on the whole die at once.

Worst paths
-----------

Setup at the slow corner (+10.1 ps): from a run head's entry register in lane
0 (``g_run[5].u_head.g_set[0].entry0[59]``) through fifteen gates to the enable of the clock gate of pair 2's forward register
(``u_write.u_forward_gate.u_icg/ENA``), 1.123 ns arrival against 1.133 ns
required. The next paths are alike, ending on clock-gate enables of a middle
FIFO (+14.5 ps), a run head (+14.7 ps) and lane 1's slot FIFO behind the odd
root (+16.6 ps, from the root input FIFO's head). The worst path from the
core reset synchronizer, which missed in run 08, now has +16.7 ps (to
``g_link[0].u_link.order_error``). The bounded register-port crossing has
224 ps against its 1 ns bound.

Hold at the fast corner (+2.7 ps): the write stage's hold register to the SRAM
write-data pin of lane 3, pair 0 (``hold_data[55]`` to ``wdata_in[55]``), the
same pins that missed in run 08; the swap of the launching register to RVT
added 6.3 ps. At the slow corner the worst hold is +6.2 ps, on a scan input.

=========================  ===========================  ============================
figure                     routed, extracted (run 08)   repaired (run 10)
=========================  ===========================  ============================
setup WNS (slow)           -3.1 ps (1 endpoint)         +10.1 ps
hold WNS (fast)            -3.6 ps (8 endpoints)        +2.7 ps
slew, worst (at most 320)  332 ps, 27 pins over         318 ps, 0 over
routing faults             1 corner spacing (M2)        0
IR drop, VDD / VSS         4.33 % / not failed          2.32 % / 1.47 %
port-register skew, clk    not failed                   33.4 ps at SS (at most 50)
clock-pin slew, TT         not failed                   40.2 ps (at most 60)
power at the workload      157.5 mW                     157.5 mW
DRC, LVS                   pass                         pass
verdict                    FAIL                         SIGNOFF PASS
=========================  ===========================  ============================

Weaknesses left: the hold slack at the SRAM write-data pins is 2.7 ps, and
the worst slew 2 ps under its limit. A top that times this block flat may see
hold a few picoseconds worse than the block alone; the block keeps no margin
for that.
