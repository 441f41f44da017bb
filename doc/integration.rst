Menkib-SRT integration notes
============================

The chip carries four copies of Menkib-SRT, one per phi sector. Each copy is
a hard block with the same views. This page covers what the chip team needs
to place and connect one.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views/``:

=================  ==========================================================
view               content
=================  ==========================================================
GDS                ``menkib_srt.gds``, streamed by the flow with the kit's
                   layer map; the SRAMs are the kit's ``fakeregfile_128x64``
                   abstracts and carry no layout
LEF                ``menkib_srt.lef``, abstract with pins and obstructions
                   on M1 to M7 and the supply pins on M9
Liberty            ``menkib_srt_slow.lib`` and ``menkib_srt_fast.lib``, each
                   written in an OpenROAD session with only that corner
                   loaded and from an SDC without a driving cell
netlist            ``menkib_srt.v``, the final netlist with scan
SPEF               ``menkib_srt_slow.spef``, ``menkib_srt_fast.spef``
SDC                ``constraints/menkib_srt_func.sdc`` and
                   ``constraints/menkib_srt_shift.sdc`` with the shared
                   ``constraints/menkib_srt_common.sdc``
pin order          ``menkib_srt.pin_order``, written by the floorplan step
=================  ==========================================================

Pins and the stub-distribution channel
--------------------------------------

All link and lane pins are on the south edge, from west to east link 0 to 7,
then lane 0 to 3, each bus LSB first, and within a link the order data, valid,
sof, tag. The register port, ``evt_sync``, the clocks, resets and scan pins
sit in the middle third of the north edge. The pin order file gives every pin
with its edge and position.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded with 4 fF. These stand for the repeaters of the channel
that are already placed and the short wire to them. The port budgets (link
inputs 450 ps, lane outputs 550 ps, ``evt_sync`` 400 ps, register port 4 ns)
count from the mean clock arrival at the block's registers, so the chip's
clock must arrive at the block's clock pin with the latency that its own
timing assumes for the channel.

In the signed-off block (run 15, the same as run 14) the mean clock arrival
at the port registers, from the ``clk`` pin, is 308 ps at the slow corner, 228 ps at the
typical and 185 ps at the fast one, and those registers lie within 37 ps of
it. The block keeps thin margins: +17.0 ps of setup slack and +4.4 ps of hold
slack at the fast corner, on the path from ``link0_data[36]`` to its link
register (+5.6 ps at the slow corner, from ``scan_in[1]``). Both worst hold
paths start at input ports and so depend on the input delays above. A chip
that times the block flat rather than from its views should expect hold there
a few picoseconds from that figure.

The SRAM model has only a typical timing view, so the paths into and out of
the SRAMs are timed with 10% derates on its arcs and their slacks are
estimates. The thinnest is hold into an SRAM's write data, +5.0 ps at the
fast corner (``make sram-paths``). Setup into an SRAM has +66.2 ps at the
slow corner.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 GHz in the functional mode and 100 MHz in scan shift.
``reg_clk`` runs at 100 MHz in both and is asynchronous to ``clk``. ``rst_n``
and ``reg_rst_n`` are asynchronous, active low, and are synchronized inside.
Their minimum lengths are 40 ``clk`` cycles and four ``reg_clk`` cycles.

In scan shift ``scan_en`` is high. Chains 0 to 14 shift on ``clk`` and chain
15 on ``reg_clk``. The chain lengths and their order come with the flow's
results (``menkib_srt.scan_chains``). The scan flops have an inverting output,
so a chain of odd length inverts its pattern.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on M9 (25 and 26 strap pins in
the signed-off block). M8 and M9 carry power only. The static drop is budgeted at 3% per rail inside the block, with 3 mW
assumed for each SRAM, and the chip grid must leave room for it.
