Repair on the routed block
==========================

Run 08 left 1 setup endpoint, 8 hold endpoints, 27 slew pins, 1 corner spacing
fault and 4.33% of IR drop. This run repairs the routed database of run 08
(``base/6_final.odb``) in a stage of its own, ``make eco``, which writes the
``eco`` variant that `signoff` now reads.

First attempt: repair and reroute
---------------------------------

The first version of the stage extracted the block, ran ``repair_design``,
``repair_timing -setup`` and ``repair_timing -hold`` against the extracted
parasitics, legalized only the new and resized cells, destroyed the wires of
the 34 nets on them and of the two nets of the spacing fault, and ran the
detailed router again. Its slack before the repair equalled `signoff`'s to
0.1 ps, and the repair needed 7 slew buffers, 2 resized cells and 8 hold
buffers. The router's first iteration went through the whole block and was
killed by the kernel at 20%, at 47.8 GB::

    elapsed time = 00:04:43, memory = 39216.93 (MB).
    Out of memory: Killed process 12278 (openroad.bin) total-vm:49315196kB, anon-rss:47766956kB

So an ECO that needs new routing does not fit this machine at this size.

Second attempt: threshold-voltage swaps
---------------------------------------

The L, R and SL variants of an ASAP7 cell share one layout, so a swap changes
neither a pin nor a wire and the extracted parasitics stay valid. The stage
(``flow/scripts/eco.tcl``) now does only that:

- setup at the slow corner under 2 ps: the logic cells of each path go to SLVT
  (11 cells, for the reset path of run 08 and one path at +1.9 ps);
- slew over the limit: the driver goes to SLVT (3 cells);
- hold at the fast corner under 5 ps: the launching register goes to RVT, and
  back where that costs setup or its own hold time (400 registers).

Earlier versions of the stage stopped on Tcl errors, and one crashed on path
objects kept across a netlist change. Three more ran to the end and left hold
misses of 1.6, 1.6 and 0.4 ps, because they took the endpoint's register for
the launching one (a path lists its pins from the endpoint back). Slowing a
capturing register lengthens its own hold time, so its scan input then missed.
The log of the kept version::

    [INFO FLW-0944] slow setup: worst slack 9.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 6.2 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 228.5 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 2.8 ps, total negative slack 0.0 ps
    ECO swaps: 414

The spacing fault cannot be mended without the router, so it stays open.

Supply straps
-------------

The drop of run 08 was highest where the SRAMs' current enters the grid, and
the largest currents flowed along the M8 straps between the M9 pins (up to
8.9 mA in one segment of the strap at y = 117.8 um). The second step of the
stage (``flow/scripts/eco_grid.tcl``) adds a second set of M8 and M9 straps
10.8 um from the first, connects them to M7 and to each other with the same
via rules as the first grid, and makes the new M9 straps supply pins. M8 and M9
carry no signal, so no wire moves::

    ECO grid: 18 new M8 and M9 straps on VDD
    ECO grid: 19 new M8 and M9 straps on VSS
    ECO grid: 12 new M9 pins on VDD
    ECO grid: 13 new M9 pins on VSS

The flow's own drop analysis in the final report of the eco variant fell from
3.1% (19.7 mV) to 2.17% on VDD.

Sign-off of this version
------------------------

`signoff run` on the ``eco`` variant of this version passed slack, clocks,
electrical, ir, power, grid, placement, equivalence and the rest, and failed
drc, lvs and routing. The tool's lines::

    gds/wires 26 wires, vias or pins of the database are missing from the GDS:
      on M2 at 204.636 15.165 um, on M2 at 228.576 19.323 um, ...
    rule/M2.S.6 255 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    rule/M3.S.6 1899 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    rule/V1.M2.EN.2 22417 of 'enclosure of V1 by M2 on one side : 5nm'
    rules/Min_Area/M2 30092 in .../routing/violations.txt

The GDS of run 08 had none of these, and the stage changed no wire. The stage
had written its database after the parasitic extraction, and the extractor
splits and reorders the routed wires for its own use. 26 segments were then
missing from the GDS, and the spacing, enclosure and area failures fit wire
ends that lost their extensions (inferred from the rules that failed; the
wires were not compared one by one). The stage was split so that the
extracting session (``flow/scripts/eco.tcl``) writes only the list of swaps,
and a second session (``flow/scripts/eco_grid.tcl``) applies the list to the
database that the flow left. That version is run 10.
