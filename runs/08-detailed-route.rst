Detailed route, finish and the first whole sign-off
====================================================

Detailed routing ran again from the global route of run 06
(``5_1_grt.odb`` in the development build), this time to the end
and on 12 threads instead of 8. The markers after each iteration were the same
as in run 07 for the first two, and the router was clean after the ninth::

    [INFO DRT-0199]   Number of violations = 38128.
    [INFO DRT-0199]   Number of violations = 4323.
    [INFO DRT-0199]   Number of violations = 2936.
    [INFO DRT-0199]   Number of violations = 59.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 850927 um.
    [INFO DRT-0267] cpu time = 18:27:36, elapsed time = 01:41:29, memory = 36750.50 (MB), peak = 41057.14 (MB)

Fill, the final report and the GDS (``make finish``) took 8 more minutes. The
database's synthesis read the RTL of commit e625af2. The frozen RTL of 2cd255c
differs from it only in the write-stage hold register bit that synthesis had
tied to a constant, and `signoff`'s rtl check passes the final netlist against
the frozen RTL (below). The date of ``rtl/write_stage.sv`` in the work tree was
set back before this run so that make reused the database instead of
synthesizing again.

Whole sign-off
--------------

``signoff run signoff/menkib_srt.toml -j 12 --record`` took 26 minutes. Every
check that needs the routed block ran for the first time. All checks passed
but four, apart from the rows of ``signoff/pending`` that nothing failed under
any more (each such row fails the run until it is removed)::

    OPEN  electrical   11 of 13 items passed, 365 s
        fail slew/func/SS: 27 pins over; worst scan_out_buffer_3/A 0.3323 ns (at most 0.32), g_lane[1].u_lane.u_tree_odd.g_middle[1].g_input[0].u_fifo.entry1[14]$_DFF_P_/SE 0.3305 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 367 s
        fail setup/func/SS: -0.003124 ns (at least 0), u_core_reset_sync.q$_DFF_P_/QN to g_link[3].u_link.run_count[8]$_SDFFE_PP0P_/D; 1 of 46755 endpoints miss, by 0.003124 ns in all
        fail hold/func/FF: -0.003597 ns (at least 0), g_lane[3].u_lane.g_pair[0].u_write.hold_data[55]$_DFF_P_/QN to g_lane[3].u_lane.g_pair[0].u_sram.u_macro/wdata_in[55]; 8 of 46751 endpoints miss, by 0.009396 ns in all
    OPEN  ir           1 of 2 items passed, 733 s
        fail drop/VDD: 4.328 % (at most 3), 30.3 mV at sram_clock_1_1_buffer_2 (88.182, 135.81)
    OPEN  routing      5 of 6 items passed, 1044 s
        fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: g_lane[0].u_lane.u_tree_odd.g_middle[0].u_node.push_data[46] and net16562 at 23.391 49.041 um

DRC, LVS, equivalence, the rtl check, gate-level simulation of both netlists,
crossings, clocks, sdc, constrained and exceptions passed. The power at the
workload is 157.5 mW, of which the sixteen SRAMs take 136.2 mW.

Worst paths
-----------

The one setup miss at the slow corner is the core reset synchronizer's output
to link 3's run counter. The synchronizer sits near the register block, and the
path crosses the block to the link unit through two buffers of fanout 30 and
34 and a chain of fourteen gates (1.260 ns arrival against 1.256 ns required).
The next worst path group is the bounded crossing from ``u_port.addr_held`` to
``u_regs.rdata_core`` with 224 ps to spare against its 1 ns bound.

The eight hold misses at the fast corner all end on write-data pins of the
SRAM of lane 3, pair 0. They start at the write stage's hold register beside
it, with a short wire and no buffer on the way, and miss by 1 to 3.6 ps. The
flow's hold margin of 5 ps was set against estimated parasitics, and the
extracted wires to the SRAM's left-edge pins are a little shorter.

Most slew misses are on one scan-enable net in lane 1, where a BUFx5 drives 45
loads over a box of 34 x 19 um. The worst is the last flop of scan chain 3,
whose QN drives the scan-out buffer 87 um away. All are within 13 ps of the
320 ps limit.

The IR drop is highest in the top rows, next to the SRAMs, where all of their
current enters the grid. `signoff` adds the 3 mW per SRAM of the specification
to the SRAM model's own Liberty power (5.51 mW at 1 GHz), so each SRAM is taken
at 8.51 mW.

=========================  =====================  ===========================
figure                     global route (run 06)  routed and extracted (run 08)
=========================  =====================  ===========================
setup WNS (slow)           +0.7 ps                -3.1 ps (1 endpoint)
hold WNS (fast)            +4.7 ps                -3.6 ps (8 endpoints)
slew over 320 ps           not measured           27 pins, worst 332 ps
routing faults             0 overflow             1 corner spacing (M2)
IR drop, VDD               not measured           4.33 %
DRC, LVS                   not run                pass
=========================  =====================  ===========================

Next: repair against the extracted parasitics on the routed block (run 09).
