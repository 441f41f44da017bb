Menkib-SRT release 1.0
======================

Release 1.0 is the frozen Menkib-SRT block, rebuilt from a clean clone of
commit 752563c and signed off with the release bars (run 16).

Delivered
---------

==========================  =======================================================
item                        where
==========================  =======================================================
RTL and testbench           ``rtl/``, ``tb/``, with the reference model
constraints by mode         ``constraints/`` (the flow's own, which need the
                            sign-off command's Tcl)
flow and scripts            ``flow/``, ``scripts/``, ``Makefile``
sign-off configuration      ``signoff/``, with the locked limits
LEF abstract                ``views/menkib_srt.lef``
Liberty models              ``views/menkib_srt_slow.lib``,
                            ``views/menkib_srt_typical.lib``,
                            ``views/menkib_srt_fast.lib`` (mode ``func``)
hand-off SDC                ``views/menkib_srt_func_slow.sdc``,
                            ``views/menkib_srt_func_fast.sdc``,
                            ``views/menkib_srt_shift_slow.sdc``,
                            ``views/menkib_srt_shift_fast.sdc``
pin order                   ``views/menkib_srt.pin_order``
GDS, netlist, SPEF          written by ``make views`` into ``build/views/``,
                            not committed
documents                   specification, interface, integration notes, bus plan,
                            design review (``doc/``), run records (``runs/``)
==========================  =======================================================

Signed off
----------

One ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` on a clean clone
of 752563c (run 16) rebuilt the block to GDS, wrote the views, and ran
``signoff run signoff/menkib_srt.toml --release``, which gave ``SIGNOFF
PASS`` with 29 checks passed and nothing open. The lock check was not
applicable in that clone, and ``signoff lock`` passes in the project's
checkout. The sign-off covers the testbench on the RTL and both netlists,
coverage and mutants, equivalence, crossings, setup and hold in both modes
at the slow, typical and fast corners with extracted parasitics and 5% OCV,
port budgets and skew, slew, capacitance and fanout, placement, routing, the
power grid and static IR drop, DRC and LVS, the locked outline goal, and
each committed view against the one just rebuilt.

The project's own checks passed in the same run: the scan shift through
every chain, the four-state simulation, the SLVT share, the bus plan, the
floorplan check, and the checks of the LEF, the Liberty models and the
hand-off SDCs. In the same run each of these, but for the floorplan check,
also failed on its damaged input; the floorplan check fails on its damaged
copy in CI.

===================================  ===========================================
target                               result (run 16)
===================================  ===========================================
setup at SS, 1.0 GHz                 +17.0 ps
hold at FF and SS                    +4.4 ps and +5.6 ps
latency and event span               70 and 64 cycles (at most 76 and 64)
throughput                           one stub per cycle on each lane
SLVT share                           4.95% (at most 25%)
static IR drop                       2.12% on VDD (at most 3%), an estimate
outline                              279.72 x 139.86 um, 39,121.6 um2
===================================  ===========================================

Estimates
---------

The SRAM model has one typical timing view and no layout. Every figure on a
path into or out of an SRAM, the power (157.5 mW at the typical corner) and
the static IR drop (2.12% on VDD, 1.47% on VSS) rest on it and are
estimates. The IR drop counts each SRAM at 8.51 mW, its Liberty's 5.51 mW
plus the 3 mW of the specification, while the specification assumes 3 mW per
SRAM in all.

Not run
-------

These were not run, or ran only in part, for release 1.0:

- DRC runs the kit's deck on 79 of the die's 392 windows a draw, and skips
  the 17 rules that stock blocks of the kit also break. Seven draws have
  passed on this layout; the whole die has not been run at once.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the SRAMs are taken as their LEF
  pins. The flow's own ``make lvs`` does not run as installed.
- The equivalence and RTL-to-netlist checks compare with ``scan_en`` held
  at 0 and leave out the 16 ``scan_out`` ports, which the scan shift
  simulation covers. 33 of 70,594 compare points rest on 20,000 random
  cycles instead of a proof.
- The crossing search does not cover the ``shift`` mode.
- Power takes its activity from a simulation without cell delays, so glitch
  power is left out.
- The views were checked with OpenROAD and OpenSTA only: the LEF by its own
  check and by routing eight nets to the block's pins in a small test top,
  the Liberty models in a wrapper, and the hand-off SDCs against the
  committed constraints. No chip-level power connection on M9 was tried.

Release 1.2: what changes
=========================

Release 1.2 is the block for the chip. It is release 1.0's RTL with two
changes, each a patch in ``eco/`` that the build applies to a copy, taken
through the whole flow of release 1.0 with its scripts and settings (``make
release-1.2``; ``make signoff`` builds it from a clean checkout). The state
of its sign-off is in the README. Against release 1.0 it changes:

- ``LINK_ENABLE`` at word address 0x0C, bits 7:0, RW, reset 0xFF. Each bit
  enables one link; the enable is latched per event in event cycle 1 like
  ``PHI_OFFSET``. A word of a link disabled for the event is not stored,
  merged or counted, takes no part in the tag reference and sets none of the
  link's flags. A word outside every window belongs to no event and sets
  its link's outside-window flag whatever ``LINK_ENABLE`` holds, as in
  release 1.0 (interface, Register map). After reset the block behaves as
  release 1.0. Latency (70 cycles), event span (64) and throughput (one stub
  per cycle per lane) do not move.
- The register port. A request that the host has seen acknowledged and
  still holds high when a register-port reset ends is no longer performed
  and acknowledged a second time (interface, Resets). In release 1.0 it
  was, so the host took that second acknowledge, with the old read data, as
  the answer to its next request, a write that followed it was lost, and a
  W1C clear acted twice. The port records an acknowledged request in one
  flip-flop that only both resets together clear, through a new two-flop
  synchronizer of ``rst_n`` on ``reg_clk``. The Liberty models therefore
  give ``rst_n`` a setup arc to ``reg_clk`` beside its arc to ``clk``.
- The layout. Outline, pins, pin order, floorplan, power grid, clock
  structure and flow scripts are those of release 1.0, but every cell is
  placed and routed again, so the GDS, netlist, Liberty models, hand-off
  SDCs and SPEF are new, and so are the scan chain order and lengths.
- Unchanged: the ports, pins, outline, floorplan, clocks, modes, the RTL,
  testbench, constraints and flow scripts of release 1.0 (the patches apply
  to copies), and the locked limits.

Release 1.2: signed off
-----------------------

Release 1.2 is commit b993801. One ``make signoff SIGNOFF_CORES=12
SIGNOFF_ARGS=--release`` on a clean clone of it (run 21) built the block to
GDS, wrote the views, which came out equal to the committed ones, and ran
``signoff run signoff/menkib_srt_1_2.toml --release``, which gave
``SIGNOFF PASS`` with 29 checks passed and nothing open. The lock check was
not applicable in that clone, and ``signoff lock`` passes in the project's
checkout. The project's own checks and the view checks passed in the same
run, and each of them but the floorplan check also failed on its damaged
input; the floorplan check fails on its damaged copy in CI. What release
1.0's sign-off covers and leaves out (Signed off, Not run) holds for
release 1.2 as well.

===================================  ===========================================
target                               result (run 21)
===================================  ===========================================
setup at SS, 1.0 GHz                 +3.4 ps
hold at FF and SS                    +4.9 ps and +7.3 ps
latency and event span               70 and 64 cycles (at most 76 and 64)
throughput                           one stub per cycle on each lane
SLVT share                           5.12% (at most 25%)
static IR drop                       2.16% on VDD (at most 3%), an estimate
outline                              279.72 x 139.86 um, 39,121.6 um2
===================================  ===========================================

Release 1.0 has the register-port fault, and so has the link-enable block
of release 1.1 (an ECO on release 1.0's routed block, signed off in run 19
and never declared; its stages run at commit a36ad7b). Release 1.2 is free
of it.
