Whole rebuild and sign-off from a clean clone
=============================================

Runs 12 to 14 built the signed-off block in pieces: run 12's ``make signoff``
started at global route from run 11's synthesis to clock tree, and runs 13
and 14 repeated only the repair stage on run 12's routed database. This run
is one ``make signoff`` on a clean clone of commit 87c09ba, with nothing
reused, so the changed repair stage now follows a fresh detailed route.

Build
-----

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, then ``make views``
and ``make images``, in a clone with an empty
``build/`` (8 threads up to global route, 12 for detailed routing and after).

=======================  ============  ==================================
stage                    wall time     result
=======================  ============  ==================================
synthesis to clock tree  28 min        netlist, placed and clock-tree
                                       databases with the same SHA-1 as
                                       runs 11 and 12
global route             18 min        ``route.guide`` with the same
                                       SHA-1 as run 12, no overflow
detailed route           1 h 34 min    0 violations, peak 41.2 GB
repair stage and GDS     23 min        496 swaps, the same list as run 14
``signoff``              31 min        ``SIGNOFF PASS``, 27 passed
own checks               7 min         all pass, each fails its bad case
whole ``make signoff``   3 h 22 min    (12,115 s)
=======================  ============  ==================================

Global route repaired as in run 12, to the same figures::

    [INFO FLW-0944] slow setup: worst slack 3.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 7.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 235.7 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 5.0 ps, total negative slack 0.0 ps

Detailed routing went through the same violation counts as run 12 (37,878,
4,065, 2,424, 57, 4, 3, 3, 0). The repair stage ended as in run 14::

    ECO clock round 0: 2 clock buffers, 2 kept; worst hold now 5.0 ps
    ECO swaps: 498

and ``signoff``::

    PASS  slack        36 of 36 items passed, 423 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  routing      6 of 6 items passed, 982 s
    PASS  clocks       16 of 16 items passed, 1859 s
    PASS  sdc          21 of 21 items passed, 1861 s
    figures: ... cell_area_um2=16807 wire_length_um=8.5093e+05 power_mw=157.49 period_ns=1 setup_slack_ns=0.017041 hold_slack_ns=0.004375 ...
    SIGNOFF PASS menkib_srt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``--record`` figures left ``runs/signoff.csv`` unchanged, since every
figure equals run 14's.

Comparison with runs 12 and 14
------------------------------

- The DEF written from the routed database (``6_final.def`` of the base
  variant) has the same SHA-1 as runs 12 and 14 (``bc22f5ac...``).
- The swap list and the final netlist of the repair stage equal run 14's.
- The final GDS differs from run 14's in 1,320 bytes, and ``strmcmp``
  finds no difference in its cells and shapes.
- ``make views`` wrote the same LEF, netlist and slow and fast Liberty as
  run 14's, byte for byte, and ``make images`` the same two pictures as the
  committed ones.
- ``make sram-paths`` read the same SRAM path slacks as on run 14's block
  (+66.2 ps of setup and +5.0 ps of hold into an SRAM, both estimates).
- As before, the ``.odb`` databases from the routed stage on differ in
  bytes from the earlier runs' (``5_route.odb``: ``783a138a...`` here,
  ``c8aaec7b...`` in run 12).

Two more drc draws on this block, ``signoff run signoff/menkib_srt.toml
--only drc --seed 13`` and ``--seed 17``, each with its own ``--out`` and 3
threads, passed (1,210 s and 1,213 s, run side by side).

What this closes
----------------

The committed files of commit 87c09ba rebuild the signed-off block with one
command, from a clean clone, to the same content and the same sign-off
figures as run 14. No figure in the README's targets table changes. The
hold margins stay as thin as in run 14 (+4.4 ps at FF, +5.6 ps at SS), and
the drc check still samples windows.

Outline goal
------------

The locked limits later gained the outline fixed at RTL freeze, as a goal
on ``die_area_um2`` of 39,121 to 39,122 um2. ``signoff run
signoff/menkib_srt.toml -j 8`` was run whole on this block with the files
of commit fbda923, which carry that goal, and with its own ``--out``::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS menkib_srt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives the two outline items as ``39122 (at least 39121)`` and
``39122 (at most 39122)``. The die is 279.72 x 139.86 um, 39,121.6 um2. The lock check was not
applicable in that clone, which has no locked limits beside it; ``signoff
lock`` passes in the project's checkout. The run took 36 minutes.
