Menkib-SRT integration notes
============================

The chip carries four copies of Menkib-SRT, one per phi sector. Every copy is
the same hard block with the same views, and only the register settings
differ between them. This page is for the chip team that places, powers,
clocks and tests the four instances.

Views
-----

The committed views are in ``views/``. ``make views`` writes them again from
the final database into ``build/views/``, and ``make signoff`` holds each
committed view to the one just written. The GDS, netlist and SPEF are not
committed and come only from ``make views``.

==============================  =========================================================
view                            content
==============================  =========================================================
``menkib_srt.lef``              abstract with the signal pins on M5, the supply straps on
                                M9 and obstructions on M1 to M9 (``scripts/view_lef.tcl``)
``menkib_srt_slow.lib``,        timing models of the ``func`` mode at the slow, typical
``menkib_srt_typical.lib``,     and fast corners, each written by ``write_timing_model``
``menkib_srt_fast.lib``         in an OpenROAD session with only that corner loaded and
                                its own extracted parasitics read back
                                (``scripts/views.tcl``)
``menkib_srt_func_slow.sdc``    plain SDC per mode and corner
and three more                  (``scripts/handoff_sdc.tcl``), see Hand-off SDC below
``menkib_srt.pin_order``        every pin with its edge, index, layer and centre,
                                written by the floorplan step
GDS                             ``menkib_srt.gds``, streamed by the flow with the kit's
                                layer map. The SRAMs are the kit's
                                ``fakeregfile_128x64`` abstracts and carry no layout.
netlist                         ``menkib_srt.v``, the final netlist with scan and
                                without the physical-only cells
SPEF                            ``menkib_srt_slow.spef``, ``menkib_srt_typical.spef``,
                                ``menkib_srt_fast.spef``, with the extraction rules that
                                the sign-off uses
==============================  =========================================================

Each view has a check of its own, which ``make signoff`` runs and which has
also been seen to fail on a damaged copy (``make check-views`` and ``make
check-views-bad``):

=====================  ==================================================================
check                  what it holds
=====================  ==================================================================
``check-lef``          die size, every pin's name, direction, layer, edge and position
                       against the routed database and the pin order file, the south
                       pin order, the supply pins on M9 and the obstructions
``check-liberty``      each model in a wrapper against the flat block on the same
                       parasitics: setup and hold of every input within 1 ps, longest
                       clock-to-output within 5 ps, shortest clock-to-output at most
                       35 ps later than the block's (see Timing models)
``check-handoff-sdc``  the worst setup and hold slack, and that of each clock pair and
                       port group, of each hand-off SDC against the committed
                       constraints, at the slow and the fast corner, within 0.5 ps
=====================  ==================================================================

Each committed file names its generator in its first line. The committed
views are those of the release 1.2 block. They were written in run 20, and
the release run (run 21, commit b993801) wrote every one of them again byte
for byte.

Release 1.2
-----------

Release 1.2 is release 1.0's RTL with the ``LINK_ENABLE`` register (0x0C)
and the register-port repair, taken through the whole flow again. It keeps
the outline, the pins, the pin order, the floorplan and the power grid of
release 1.0, so the chip's placement of the four instances stays as it is.
Every cell is placed and routed again, so the Liberty models, hand-off SDCs,
GDS, netlist, SPEF and the scan chain order are new views of the 1.2 block.
Views of release 1.0 must not be used with it.

Address 0x0C is a register from release 1.1 and unmapped in release 1.0,
where it reads 0 and ignores writes. After reset the block behaves as
release 1.0, except that 0x0C reads 0xFF. The latency of 70 cycles, the
event span of 64 cycles and the throughput of four stubs per cycle do not
move. A register request that the host still holds after a register-port
reset is no longer performed twice (interface description, Resets).

The figures on this page are those of the release 1.2 block unless a
sentence names release 1.0.

Placement
---------

The block is 279.72 um wide and 139.86 um high (39,121.6 um2), with its
origin at the lower left corner. It must be placed unrotated (R0), with its
long south edge against the stub-distribution channel. A mirrored or rotated
copy would reverse or move the pin order, which the channel's repeater rows
do not allow, so the LEF states no symmetry.

Inside the block, M1 to M7 carry the signal routing and M8 and M9 only the
block's power grid. The LEF blocks M1 to M8 over the whole outline apart from
an access window at each signal pin, and M9 apart from a full-height column
over each supply strap. The chip therefore routes no signal over the block,
and its own M9 straps meet the block's straps in those columns.

We recommend a placement halo of 1.08 um (four rows) on every side. The halo
keeps the chip's cells off the pins, which are 0.3 um long on M5 at the
outline, and leaves the pins' M5 tracks free for access from outside.

Pins and the stub-distribution channel
--------------------------------------

==========  =====  ====================================================  ==========================
edge        pins   ports, west to east                                   span (um from the west)
==========  =====  ====================================================  ==========================
south       856    links 0 to 7 (``data``, ``valid``, ``sof``, ``tag``   16.716 to 262.956
                   each), then lanes 0 to 3 (``data``, ``valid``,
                   ``sof`` each), every bus LSB first
north       113    register port, ``evt_sync``, clocks, resets, scan     94.188 to 185.580
==========  =====  ====================================================  ==========================

Every pin is a 0.024 x 0.3 um shape on M5, on the M5 track grid. The south
pins sit at a pitch of 0.288 um (six M5 tracks), so the channel meets them
with one M5 track in six. The pin order file lists every pin with its edge,
index, layer and centre. The LEF check (``make check-lef``) holds the LEF to
that file and to the routed database.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 4 fF. These stand for the channel's repeaters, which
are already placed, and the short wire to them. The chip's repeaters at the
south pins should be no weaker than that buffer, and no output should see
more than 4 fF before the first repeater.

Clocks and port budgets
-----------------------

``clk`` runs at 1.0 GHz in the functional mode and at 100 MHz in scan shift.
``reg_clk`` runs at 100 MHz in both modes and is asynchronous to ``clk``.

The port budgets (link inputs 450 ps, lane outputs 550 ps, ``evt_sync``
400 ps, register port 4 ns, scan ports 400 ps) count from the clock edge at
the block's own registers, not from its clock pins. The block's clock tree
adds this mean latency from each clock pin to its registers (release 1.2,
run 20, from the sign-off's port-register skew):

===========  =========  ===========  =========
clock        slow (SS)  typical      fast (FF)
===========  =========  ===========  =========
``clk``      310 ps     230 ps       186 ps
``reg_clk``  125 ps     95 ps        78 ps
===========  =========  ===========  =========

The registers at the ports lie within 21.4 ps of that mean at the slow
corner. A link word must therefore arrive at its pin no later than 450 ps
after ``clk`` reaches the block's registers, which is 760 ps after the edge
at the ``clk`` pin at the slow corner. A lane output is valid 550 ps before
the next edge at the registers. The chip should balance its channel
registers to the block's registers (the clock pin's arrival plus the
latency above), or else add the difference to its own budget.

Timing models
~~~~~~~~~~~~~

The Liberty models give every input's setup and hold and every output's
clock-to-output against the block's clock ports, with the clock tree inside.
They were written without the OCV derates of the sign-off (5% on cells and
wires, 10% on the SRAM), so the chip applies its own derates to them. Each
model was compared in a wrapper with the flat block on the same parasitics
(``make check-liberty``), each input against each clock that it reaches; the
figures here are of the release 1.2 block and views of its release run (run
21), the same as run 20's. Setup and hold agree to 0.01 ps at every corner,
``rst_n`` included, which has a setup arc to ``clk`` and one to
``reg_clk`` (its two synchronizers), and the longest clock-to-output agrees
to 3.8 ps, the model being the earlier, since it puts the
4 fF load at the driver without the wire to the pin.

``write_timing_model`` keeps only the longest clock-to-output of each output.
The shortest path to an output is therefore shorter in the block than in the
model, by up to 27.8 ps at the slow corner, 18.3 ps at the typical and
13.9 ps at the fast one (``scan_out``; the lanes up to 22.7 ps). For hold on
paths that start at the block's outputs the chip must add a margin of 35 ps,
or time those paths from the netlist and SPEF. The reset inputs have setup
arcs only, from the bound on their wires, and ``scan_en`` has no arc, so the
chip must treat it as static.

Hand-off SDC
~~~~~~~~~~~~

The committed constraints in ``constraints/`` need the sign-off command's
Tcl, which finds the register nearest the mean clock arrival in the session.
The hand-off SDCs write the same budgets as plain numbers against the clock
ports. Because the clock latency differs by 125 ps between the slow and the
fast corner, there is one file per mode and corner
(``menkib_srt_func_slow.sdc``, ``menkib_srt_func_fast.sdc``,
``menkib_srt_shift_slow.sdc``, ``menkib_srt_shift_fast.sdc``), to be loaded
with the timing view of the same corner. An input delay is the budget plus
the late (``-max``) or early (``-min``) latency of the reference register,
and an output delay the budget minus it. For example, the link inputs are
``-max 786.9`` and ``-min 283.7`` at the slow corner (450 ps plus 336.9 ps)
and ``-max 649.2`` and ``-min 172.2`` at the fast one (release 1.2). Each file lists the
latencies and the reference register in a comment. Read into OpenROAD with the
final database and the sign-off parasitics, each file gives the committed
constraints' worst setup and hold slack to within 0.05 ps (``make
check-handoff-sdc``).

In the shift mode the kit's clock-gate Liberty gives the gate's clock arc a
``when`` condition that leaves the gated registers without a clock when
``scan_en`` is held high. The sign-off command times with a copy of the kit's
sequential Liberty without that condition, and the hand-off SDCs and their
check use the same copy. A chip that times the shift mode with the kit's own
Liberty must remove the condition in the same way.

Power
-----

The supplies are ``VDD`` and ``VSS``, as 1.6 um wide vertical straps on M9
that run from y = 2.151 um to 137.709 um. The 26 ``VSS`` straps start at
x = 5.36 um and the 25 ``VDD`` straps at x = 8.56 um, both at a pitch of
10.8 um. The chip's M9 straps must lie over them, since the LEF leaves M9
open only in a column 1 um wider on each side than each strap. At the typical corner, in the sustained workload of the testbench,
one instance of release 1.2 draws 157.7 mW (run 20), so about 225 mA at
0.7 V, and the sixteen SRAMs take most of it (136.2 mW in release 1.0). This figure rests on the SRAM model's Liberty and the
specification's 3 mW per SRAM and is an estimate. The four instances need
about 630 mW.

Inside the block the static drop is at most 3% per rail (21 mV at 0.7 V). The
block uses 2.16% on VDD (15.1 mV) and 1.47% on VSS (run 20), with each SRAM counted at
8.51 mW. The chip's grid drop to the block's M9 pins adds to this, so the
chip must budget its own share of the total drop from the chip's supply pins
down to the M9 straps.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asynchronous, active low, and synchronized inside. ``rst_n`` must be held
low for at least the longer of 40 ``clk`` cycles and four ``reg_clk``
periods, and ``reg_rst_n`` for at least four ``reg_clk`` cycles. After
power-up both must be low together for their minimum lengths. Link words and ``evt_sync`` are ignored during a core
reset, the lanes drive 0, and a register request waits unacknowledged. The
interface description (Resets) gives the effect of each reset alone. A
register host that is not reset with the block must lower ``reg_req`` before
a reset of both domains ends, because the block then takes a request still
held as a new one.

Register programming
--------------------

After reset each instance needs only its sector's phi offsets. The full map
is in the interface description (Register map). A typical start-up is:

1. After power-up, apply ``rst_n`` and ``reg_rst_n`` together for their
   minimum lengths, then release both.
2. Write ``PHI_OFFSET[0]`` to ``PHI_OFFSET[7]`` (0x00 to 0x07) with the
   instance's sector offset for each link.
3. Leave ``TRUNC_LIMIT[0]`` to ``TRUNC_LIMIT[3]`` (0x08 to 0x0B) at 64, or
   write a smaller limit.
4. From release 1.1, leave ``LINK_ENABLE`` (0x0C) at 0xFF, or clear the bit
   of each link that must be ignored.
5. Start ``evt_sync``.

The register keeps bits 6:0 of a ``TRUNC_LIMIT`` write and ignores bits 31:7.
Values from 65 to 127 act as 64, and 0 (which a write of 128 also gives)
sends no stub and counts every stub as dropped. ``PHI_OFFSET`` and
``LINK_ENABLE`` are latched in event cycle 1 and ``TRUNC_LIMIT`` in event
cycle 2. A write that the core takes before the latch cycle applies to that
event, and a later one from the next event.

After reset every link is enabled. To take a failed or unpowered front-end
link out of the sector, write ``LINK_ENABLE`` with its bit at 0 (0xF7 takes
out link 3) before the event in which it must be ignored. The core must take
the write before that event's cycle 1. The other links and the lanes run on
without a stop. The disabled link looks to the block like a link that sends
nothing in the window, and it sets no flag there. Its words outside every
window still set its ``OUTSIDE_WINDOW`` bit, so the chip can see a disabled
link that keeps sending between windows.

The counters (``DROP_COUNT``, ``EVENT_COUNT``, ``SYNC_ERROR_COUNT`` and
``STUB_COUNT``) are cleared by any write. The link flags (``RATE_ERROR``,
``FRAMING_ERROR``, ``ORDER_ERROR``, ``TAG_MISMATCH`` and ``OUTSIDE_WINDOW``)
are cleared by writing 1 to a bit. A chip that monitors the four instances
polls these on ``reg_clk``. Every access is a four-phase request and
acknowledge on ``reg_clk`` (interface description, Register port).

Scan
----

The block has full scan with 16 chains, stitched after global placement:

==========  ============  ==========  =====================
chains      clock         flops each  scan ports
==========  ============  ==========  =====================
0           ``clk``       1,501       ``scan_in[c]``, ``scan_out[c]``
1 to 14     ``clk``       1,502       ``scan_in[c]``, ``scan_out[c]``
15          ``reg_clk``   92          ``scan_in[15]``, ``scan_out[15]``
==========  ============  ==========  =====================

The chain order is written by the flow into ``menkib_srt.scan_chains`` beside
the synthesized netlist (chain, position and flop). The scan flops have only
an inverting output, so a chain of odd length inverts its pattern.

To shift, hold ``scan_en`` high, keep ``rst_n`` and ``reg_rst_n`` high, and
run both clocks at 100 MHz. Drive ``scan_in`` and sample ``scan_out`` away
from the rising edge of the chain's clock (the project's scan shift
simulation drives and samples on the falling edge). A full load takes 1,502
``clk`` cycles. The clock gates take their test enable from ``scan_en``, so
every flop shifts. The block is timed in the shift mode with the scan ports'
budgets of 400 ps against the same mean clock arrival. The ``func`` models
carry the setup, hold and clock-to-output arcs of every scan port, so the
chip times the shift mode with the model of each corner, a 10 ns clock on
both clock pins and ``scan_en`` held high. No separate shift model is
delivered.

Margins
-------

The release 1.2 block has +3.4 ps of setup slack at the slow corner (a
clock-gate enable in lane 3) and +4.9 ps of hold slack at the fast corner
(+7.3 ps at the slow corner), both on internal paths (run 20). A chip that times the block flat
rather than from its views may see hold a few picoseconds from these figures.

Estimates
---------

The SRAM model (``fakeregfile_128x64``) has one typical timing view and no
layout. Paths into and out of the SRAMs are timed with 10% derates on the
SRAM's own arcs, so their slacks are estimates: the thinnest is hold into an
SRAM's write data, +5.0 ps at the fast corner, and setup into an SRAM has
+19.1 ps at the slow corner (``make sram-paths``, release 1.2, run 20). The power and IR figures
above rest on the same model and are estimates. The GDS carries the SRAMs as
abstracts, so the chip's final GDS must merge the real macro layout.
