Run 18: sign-off of the link-enable ECO on the release 1.0 block
=================================================================

The ECO stages of commit 4c474c5 (netlist patch, route of run 17, splice,
final report and GDS of the ``link_enable`` variant) ran on run 16's routed
block, and ``signoff run signoff/menkib_srt_link_enable.toml -j 10`` judged
the result. This was a trial, not the release run: release 1.0's database
came from run 16's build folder, whose netlist and placed database a clean
clone rebuilt with the same SHA-1 (run 17).

Attempt 1
---------

The function passed everywhere it was judged: the bench on the patched RTL
(12 runs, latency 70, span 64, 4.0 stubs per cycle), gate simulation of both
ECO netlists (24 of 24), coverage and mutants, the equivalence of the patched
block with the resynthesized patched RTL (6 of 6), the ``rtl`` check,
crossings, the ``[frozen]`` table (98 cells added, none removed or moved) and
the size goals, IR drop (2.12%) and power (157.5 mW). The layout and timing
did not::

    SIGNOFF FAIL menkib_srt_link_enable (not signed off): 24 passed;
      failed: routing, drc, lvs, slack, electrical, rebuilt, record

=====================================  ==========================================
check                                  cause
=====================================  ==========================================
``lvs`` 15 shorts, ``routing`` 25      held M2 wires over the new scan flops,
shorts on M2                           which have M2 pins and obstructions where
                                       fill cells stood; the router does not
                                       check a held special wire against a cell
``drc`` M2.S.6, M3.S.6, M4.S.2 and     corner and end-of-line spacing between new
``routing`` corner and end-of-line     wires and held wires: the router checks
rules                                  a new wire against held special wiring for
                                       shorts and plain spacing only
``slack`` setup -254 ps (func SS),     the register block's new gates were spread
-120 ps (shift SS, the 1 ns bound      over 90 um (request logic at the north
of the held register data)             edge, decode in the middle), with an
                                       ``INVx1`` driving eight loads; the reset
                                       reached the register through the access
                                       logic
``slack`` hold -39 ps on new scan      new flops put into chains between flops of
paths, -7 ps on link 5 and 6 input     other clock leaves; 29 clock nets,
registers (FF)                         trunks among them, were routed again
                                       because they lay near a router violation
``electrical`` slew 554 ps             the write enable's ``INVx1`` over long wires
``rebuilt``, ``record``                views not yet written; no row of the
                                       configuration in ``runs/signoff.csv``
=====================================  ==========================================

Fixes for the next attempt
--------------------------

* Held nets with metal over a new cell that has M2 shapes (the scan flops)
  are routed again with the changed nets.
* Each route round is spliced into the patched block and the router's own
  rule check (``drt::check_drc``) runs over every 35 um tile that a routed
  net crosses. The held nets named in a violation that touches the round are
  routed again in the next round, up to four rounds. On attempt 1's wiring
  this check found 194 violations touching the rerouted nets, 140 of them on
  nets that had been freed only because they lay near a router violation.
* Clock nets are never freed for lying near a violation.
* The write needs no reset term (the reset forces the next value), so the
  reset reaches the register through one ``OR2``; the decode is two levels,
  the access one, and the write enable a ``NOR3x2``.
* New cells are placed by their neighbours over nets of at most six pins,
  so wide nets (reset, address, scan enable) no longer pull them apart.
  Reset, window-first and scan-enable taps take the net with the fewest pins
  within 30 um.
* Each new flop goes into its chain between two flops of its own clock leaf,
  and only on a leaf that clocks no input port register.

Attempt 2: route rounds
-----------------------

The netlist stage of commit 7cd0f8b changed 174 nets. The route stage of
that commit added 73 held nets with metal over the 17 new cells that have M2
shapes (the scan flops and one gate) and routed 247 nets in round 1. The
router's own count ended at 8 violations, but the rule check of the spliced
round found 136 violations that touch the round's nets or cells (corner
spacing 104, end-of-line keep-out 18, shorts 8, metal spacing 4, end-of-line
spacing 2), with 113 held nets named in them::

    ECO route: 8 violations, 8 held nets named in them (1028 s)
    ECO free: 136 violations touch the round, 113 held nets in them, 113 nets to free in the next round

Round 2 routed 360 nets, and the router stayed at 16 violations from its
eighth iteration; it was stopped before its rule check. The counts did not
fall from round to round, so freeing the named nets does not converge: each
round's new wires meet new held neighbours, and the router does not see the
corner and end-of-line rules against any of them.

One more trial drew every held line end and via metal 20 nm longer along its
track in the scratch session, so that the side spacing that the router does
check would keep new wires away. Round 1 then ended at 32 router violations
after 1,736 s, and the rule check still found 146 violations touching the
round (corner spacing 109). The stretch did not help, and the committed
stage does not use it.

=================================  ==========  ========  ================
round                              nets        peak      wall time
=================================  ==========  ========  ================
attempt 2, round 1                 247         15.4 GB   1,032 s
attempt 2, rule check of round 1   21 tiles    8.5 GB    316 s
attempt 2, round 2 (stopped)       360         about 17  stopped at 16
                                               GB        violations
stretched held shapes, round 1     247         not       1,736 s (beside
                                               recorded  CI)
=================================  ==========  ========  ================

Open
----

Release 1.1 is not signed off. The route of the changed nets is the open
item: with every unchanged net held as special wiring the detailed router
leaves corner and end-of-line spacing violations against held wires, and a
router that sees every wire as a plain wire goes over the whole block (a
trial with the held nets as plain wires without guides reached 26 GB at 10%
of its first iteration and was stopped). A last probe kept only the 19,977
held nets with metal within 0.3 um of the changed nets' global-route guides
as plain wires without guides and made the rest special: the router reached
20.6 GB at 10% of its first iteration after 10 minutes, still climbing, and
was stopped. It seems to take plain nets as its own work whether they have
guides or not. The next step is a scratch design cut to the neighbourhood of
the changed nets (cells, nets and wires outside a window removed, nets that
cross its edge ended on pins at the edge), so that the router's memory
follows the size of the cut while it checks every rule against the wires
kept inside. The timing, slew and placement fixes of attempt 2 were not
judged by a sign-off run, because no clean route reached it. The items stand
in ``signoff/pending`` with attempt 1's figures.
