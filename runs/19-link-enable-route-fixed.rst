Run 19: route of the link-enable ECO with the nearby held nets FIXED, and its sign-off
=======================================================================================

Run 18's route rounds did not converge: with every unchanged net held as
special wiring, the detailed router left corner-spacing and end-of-line
violations beside held wires that only a rule check of the spliced block
found. This run found why, and rebuilt the route stage around it. All of it
ran on the netlist stage of commit 7cd0f8b on run 16's block (the same
``patched.def`` as run 18's attempt 2).

Probe: what the router's rule check sees
----------------------------------------

``drt::check_drc`` ran over a 2.5 um box around one of run 18's corner-spacing
violations (held net ``_002458_``, routed net ``_033204_``, M3), with the
routed wiring of run 18's last round read in, three ways:

==============================================  ====================
held nets                                       violations in the box
==============================================  ====================
special wiring (the route stage's held form)    0
plain nets, ROUTED wiring (the spliced block)   1 (corner spacing)
plain nets, FIXED wiring                        1 (corner spacing)
==============================================  ====================

The router's rule engine does not apply corner spacing between a wire and
special wiring of another signal net, so the router never saw those
violations and could not avoid them. It does apply every rule to plain
wiring that is marked FIXED, and the router never rips such a net up (its
rip-up test excludes fixed nets and nets without guides), so FIXED wiring
holds a net as firmly as special wiring does.

Trials that were stopped
------------------------

Repair of run 18's spliced round: the held nets with metal within 3 um
(12,311 nets) or 1 um (4,541 nets) of the 146 violations that touched the
round were made FIXED plain nets, the rest special, and the round's own
wiring was kept as the start. With FIXED wiring present the router starts
in its incremental mode and routes no net that has wiring, but each of its
first iterations still went over the whole die (about 10 minutes each at
8 threads) at 31 to 33 GB, and its first iteration found only 11 of the
146 violations. Both trials were stopped in their second iteration.

Route with the nearby held nets FIXED
-------------------------------------

``eco/link_enable_route.py`` now works in two sessions. The first reads the
patched DEF, holds every net as special wiring for the global router (as in
run 18, so the guides see the held wiring), writes the guides, keeps the
held nets with metal near a guide as plain nets with FIXED wiring and makes
every other held net special wiring. The second reads that DEF and the
guides and runs the detailed router; it stops if a FIXED net changed.

Three tries ran to the end; nets "routed" are the changed nets and the held
nets freed over new cells. The third is the committed stage, with the fix
for the routing layers described under "Sign-off, first try":

=====================================  ===========  ===========  ===========
                                       first try    second try   committed
                                                                 stage
=====================================  ===========  ===========  ===========
held nets routed again over new cells  73 (cells    229 (every   229
                                       with M2      new cell)
                                       shapes)
nets routed                            247          403          403
near distance                          0.1 um,      0.2 um,      0.2 um,
                                       same layer   same layer   same layer
                                                    or the next  or the next
FIXED held nets                        11,925       21,826       22,487
routing layers set                     before the   before the   after the
                                       DEF          DEF          DEF
threads                                12           10           10
router violations left                 8 (M2        0            0
                                       shorts)
wall time                              2,607 s      2,520 s      2,634 s
peak memory                            36.5 GB      39.3 GB      39.4 GB
rule check: markers touching the       31           46           29
route in the tiles
found again in their own boxes         not run      0            0
=====================================  ===========  ===========  ===========

The first try's eight shorts were all at pins of new cells without M2
shapes (decode, read-back and enable gates), under held M2 wires that the
router could neither move nor pass: with FIXED wiring it saw them, and could
reach the pins only through a short. Three of the other markers were corner
spacing against held nets that had stayed special wiring, on a layer next to
their guide's. The committed stage therefore frees the held nets over every
new cell and keeps held nets near a guide of the next layer plain as well.

The committed stage's route is clean by the router's count, no FIXED net
changed, no routed net has metal above M7, and none of the 29 markers of the
tile check that touch the routed nets was found again in its own box. Such
markers lie on the boundaries of the check's own work boxes (multiples of
3.99 um from the tile's corner: for example y = 31.92, 39.90 and 67.83 um,
x = 127.68 um in the second try's check), where it cuts wires.

The committed stage's iterations: 2,426 violations after the first and 111
after the second (full passes over the die, 16 and 17 minutes), then 33, 6,
6 and 0 after the sixth (10 s to 2 minutes each). Pin access over the whole
block took 5 minutes before them. The peak of 39.4 GB leaves 8 GB of the
machine, so nothing else runs beside the stage; the check that follows
takes 6 minutes and 8.4 GB.

The stage
---------

``make link-enable-route`` runs a pass and checks it: the routed wiring is
read into the patched block and ``drt::check_drc`` runs over each 35 um
tile that a routed net crosses. The check of a whole tile also reports
markers that are not there: in the first try's check, 20 of the 31 markers
that touched the routed nets were end-of-line keep-out and spacing markers
on a single routed net beside a scan flop, and a check of a 2 um box around
two of them found nothing. So every marker that touches the route is
checked again in its own box, 1 um larger on each side, and only what that
finds counts. A pass is clean when the router leaves no violation and that
second check finds none; otherwise the held nets named in the violations are
routed again in a second pass from the same patched block.

Sign-off, first try
-------------------

The route of the second try was spliced and filled (403 nets, 229 of them held nets routed
again), and ``signoff run signoff/menkib_srt_link_enable.toml -j 10`` judged
it::

    SIGNOFF FAIL menkib_srt_link_enable (not signed off): 24 passed;
      failed: drc, lvs; open: routing, slack, electrical, rebuilt, record

``drc`` and ``lvs`` passed every item of their own and failed only because
their rows in ``signoff/pending`` had nothing left to hold: the deck's 258
rules found no violation on the 79 windows it ran, and the GDS traced with
no short and no open. The rest:

=================  ================================================  ==================================
check              finding                                           cause and fix
=================  ================================================  ==================================
``routing``        ``top_layer``: ``net14412`` on M8 (the stage's    the stage set the routing layers
                   only item left; spacing, shorts and the rest      before it read the DEF, so the
                   passed)                                           global router took M8 for one
                                                                     guide and the detailed router
                                                                     followed it; the layers are now
                                                                     set after the DEF is read, and
                                                                     the stage stops on metal outside
                                                                     M1 to M7
``slack``          setup -15.9 ps at SS (func), 4 endpoints, from    the link unit's new select and
                   the core reset through ``window_first`` of link   acceptance gates behind a
                   2 to ``run_count[4]``; hold passed (+3.8 ps)      ``window_first`` buffer with 17
                                                                     loads; fixed by swaps (below)
``electrical``     slew 326.7 ps against 320 at 15 pins, on the      the register block's address
                   address net of ``u_port.addr_held[1]``            register now drives the 0x0C
                                                                     decode too; fixed by a swap
``rebuilt``,       views and record of release 1.1 not written yet
``record``
=================  ================================================  ==================================

The function, equivalence (6 of 6), ``[frozen]`` (98 cells added, none
moved or removed), goals, gate simulation (24 of 24), IR drop (2.12%),
power (157.5 mW) and crossings passed as in run 18, and hold, which failed
there, now passed.

Timing repair by threshold-voltage swaps
----------------------------------------

``make link-enable-timing`` runs release 1.0's own repair script
(``flow/scripts/eco.tcl``, unchanged) on the spliced block: on extracted
parasitics it swaps cells between the L, R and SL variants of one layout, so
no wire moves. On the second try's block it made 38 swaps (setup -15.9 ps
before, +9.9 ps after). On the committed stage's block it made 28: 11 to
SLVT on the setup paths (the ``window_first`` buffers of link 2 among them),
two address registers of the register port to SLVT for the slew
(``u_port.addr_held[4]`` and ``[5]``, 321.2 ps against 320 before), and 15
cells to RVT on hold paths under its 5 ps margin, none of them new cells.
Its own timing read setup -16.2 ps before and +8.3 ps after at SS, hold
3.9 ps before and 5.0 ps after at FF, and no slew over the limit after
(8.3 ps to spare in the flow's final report).

Sign-off of the committed stage
-------------------------------

``make link-enable-finish`` and ``make link-enable-views`` on the committed
stage's route (splice, the final report of ``link_enable_route``, the swaps,
the final report and GDS of ``link_enable``: 16.5 min; views: 15 min), the
nine views copied into ``views/`` (the LEF and pin order byte for byte equal
to release 1.0's), ``signoff/pending`` emptied, and ``signoff run
signoff/menkib_srt_link_enable.toml -j 10 --record`` (28 min)::

    SIGNOFF PASS menkib_srt_link_enable: 30 passed; not applicable: antenna,
      levels, faults, record

=====================  ===================================================
item                   result
=====================  ===================================================
setup, SS              +8.3 ps (``u_core_reset_sync`` to
                       ``g_link[2].u_link.run_count[9]``); TT +215.7 ps,
                       FF +251.5 ps; ``shift`` +118.4 ps
hold                   +5.0 ps at FF, +6.8 ps at SS, both from
                       ``scan_in[1]``
slew, capacitance      311.7 ps (limit 320), 14.5 fF at SS
``[frozen]``           98 cells added, 0 removed, 0 moved, 28 resized
                       (the swaps), 401 nets rerouted
goals                  cells added 98 (at most 120), moved 0, removed 0
routing, DRC, LVS      0 violations, 0 shorts, 0 opens, no net above M7;
                       the deck's 258 rules on 79 of 392 windows
equivalence            6 of 6 against the resynthesized patched RTL
                       (22,618 registers)
bench, gate sim        12 runs; 24 of 24 on both netlists
coverage, mutants      97.8% lines, 97.5% branches; 30 of 30, 20 of 20
IR drop, power         2.12% on VDD, 157.5 mW (estimates)
``rebuilt``            9 of 9 views equal to the committed ones
=====================  ===================================================

The project's own checks on the same block (``make link-enable-check-own``):
every chain shifts (16 of 16, 22,618 flops), four-state simulation of the
patched RTL and its netlist, SLVT 4.99% (5,475 of 109,737 cells), and the
bus plan. The bus plan check first failed against ``doc/bus_plan.rst``,
release 1.0's plan: the rerouted nets change a few wire lengths and layer
shares (link 4: 24,641 to 24,662 um), no register or station. The 1.1
block's check now compares with its own generated plan, committed beside
1.0's. The view checks and their damaged inputs passed
(``make link-enable-check-views link-enable-check-views-bad``).

Release 1.0's configuration ran again afterwards, on run 16's block with
the 1.1 views committed and ``signoff/pending`` empty (``signoff run
signoff/menkib_srt.toml -j 6``, beside CI)::

    SIGNOFF PASS menkib_srt: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Not run: either sign-off with ``--release``, and the release run from a
clean clone.

