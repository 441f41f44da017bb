Run 17: trial of the link-enable patch and its route on the release 1.0 block
=============================================================================

Release 1.1 adds ``LINK_ENABLE`` as a functional ECO on the routed block of
release 1.0. Before the route stage went into ``make``, the netlist patch and
the route of the changed nets were tried on a copy of the release 1.0
database (run 16's ``6_final.odb``), because the detailed router once went
over the whole block and ran out of memory (run 09, review row E1).

Netlist patch
-------------

``eco/link_enable_netlist.tcl`` adds 98 cells: 16 scan flops
(``SDFHx1_ASAP7_75t_L``), the select and gates of the eight link units, and
the decode, register and read-back gates of the register block. It removes
no cell. Each gate on an existing net goes between the net's driver and all
its loads (acceptance) or in front of one load (rate check, read data), so
every existing cell keeps its connections apart from that one pin. The
stage takes 25 s and 0.9 GB.

The acceptance gate was found the same way in all eight link units: the
gate above ``bus_valid`` through buffers and inverters is an ``OR3x1`` of
``in_valid``'s inverted output, the inverted ``accepted_last`` and the window
and reset term, so it gives the inverted ``accept``, and the patch puts an
``OR2`` of it and the inverted enable in its place::

    ECO link 0: window_first net13549, acceptance _137606_ OR3x1_ASAP7_75t_R (inverted 1)
    ECO placement: 133062 fill cells taken out, 132928 put back, 134 overlapped by new cells
    ECO: 184 nets to route

An equivalence run (``signoff --only equiv``) on the patched database of an
earlier placement, with the clocks of the new flops still open, failed only
on those sixteen flops. Once they were on the clock tree, the same check
passed its six items against the resynthesized patched RTL. The
resynthesized netlist has 92,522 cells (release 1.0: 92,518), and the
``[frozen]`` check of that database counted 98 cells added, none removed or
moved, and failed only its clock-tree item on the sixteen added flops, which
are now listed under ``except``. The fill cells taken out under the new
cells are not counted by the placement item.

The first placement put each new cell at the mean of every cell it connects
to. Cells on the reset and address nets, which reach across the die, then
landed in the dense middle of lane 1's tree. The committed script uses the
mean of the existing cells a new cell connects to, falls back to the new
cells only where it has none, and pads each new cell by one site on both
sides.

Route
-----

``eco/link_enable_route.py`` reads the patched block from its DEF, turns
every net that keeps its wire into special wiring with the same shapes, and
routes the rest. The first tries ran the detailed router to its 64
iterations and were stopped: six to eight M2 shorts beside held wires were
left from the fifth iteration on, and each further iteration took a minute.
The committed stage stops a round after twelve iterations, frees the held
nets with metal within 1 um of each violation, and routes again from the
same DEF, up to three rounds.

=====  ====  ==========  ==========  =========  ===========
round  nets  violations  wall time   peak       held nets
=====  ====  ==========  ==========  =========  ===========
1      184   8           910 s       13.0 GB    109,121
2      529   0           1,283 s     21.3 GB    108,776
=====  ====  ==========  ==========  =========  ===========

The eight violations of round 1 were all M2 shorts of a few tens of
nanometres where a new net left a pin beside a held wire, for example::

    violation type: Short
        srcs: net:_037815_ net:u_regs.link_enable_n\[3\]
        bbox = (110.8350, 33.0120) - (110.8670, 33.0300) on Layer M2

Round 2 took the 345 held nets beside them with it and ended clean. About
half of each round is the router's pin access over the whole block, which
does not shrink with the number of nets. The peak of 21.3 GB is about half
of the machine and half of the full route of run 16 (41.7 GB), so the stage
may run beside sign-off checks, but never beside another route.

``eco/link_enable_splice.tcl`` destroys the old wires of the 345 freed nets,
reads the routed DEF of the 529 nets into the patched database, and fills
the gaps with 259 fill cells under the prefix ``LINK_ENABLE_FILL_``.

Not checked here
----------------

This run judged the route by the detailed router's own count. Timing, DRC,
LVS, antennas and the rest are the ECO's whole sign-off (run 18), which
found that this count is blind to corner and end-of-line spacing against
held special wiring, and to held M2 wires over the new scan flops: the
"clean" route of round 2 gave shorts and spacing violations there.

A clean clone of commit ffe23b1 rebuilt release 1.0 to placement beside this
run (CI and then ``make place``): its synthesized netlist and placed
database have run 16's SHA-1 (``ab140fd8...`` and ``1db377a7...``).
