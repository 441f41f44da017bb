Release 1.0: clean rebuild with the release bars
================================================

Release 1.0 is commit 752563c. It carries the locked outline goal, the
settled truncation-limit rules and their bench runs, CI to global placement,
and the hand-off views with their generators, checks and ``[[rebuilt]]``
entries. This run rebuilt it from a clean clone with nothing reused.

Build
-----

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` in a clean clone of
752563c with an empty ``build/``. The chain is now the flow to GDS, ``make
views`` (with a sign-off run of the parasitics alone before the hand-off
SDCs), ``signoff run signoff/menkib_srt.toml -j 12 --release``, and the own
checks with the view checks and their damaged copies. CI ran beside it on
another clean clone during synthesis and placement.

=======================  ============  ======================================
stage                    wall time     result
=======================  ============  ======================================
synthesis to clock tree  34 min        netlist, placed and clock-tree
                                       databases with run 15's SHA-1
global route             23 min        ``route.guide`` with run 15's SHA-1,
                                       no overflow
detailed route           1 h 47 min    0 violations, peak 41.7 GB
repair stage and GDS     22 min        496 swaps, the same list as run 15
views                    17 min        every committed view rewritten byte
                                       for byte (Liberty: 0 entries differ)
``signoff --release``    23 min        ``SIGNOFF PASS``, 29 passed
own and view checks      26 min        all pass, each fails its bad case
whole ``make signoff``   4 h 13 min    (15,157 s)
=======================  ============  ======================================

Synthesis to global route ran about 5 minutes longer than in run 15, beside
CI, and detailed routing 13 minutes longer with the same iterations, so the
machine was slower than in run 15.

Global route repaired to the same figures as run 15::

    [INFO FLW-0944] slow setup: worst slack 3.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 7.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 235.7 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 5.0 ps, total negative slack 0.0 ps

Detailed routing went through the same violation counts as runs 12 and 15
(37,878, 4,065, 2,424, 57, 4, 3, 3, 0). The synthesized netlist, the placed
and clock-tree databases and the route guides have the same SHA-1 as run
15's (``1_2_yosys.v`` ``ab140fd8...``, ``3_place.odb`` ``1db377a7...``,
``4_cts.odb`` ``fe5fd0e7...``, ``route.guide`` ``ededad1b...``).

The sign-off run, with the release bars::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  routing      6 of 6 items passed, 828 s
    PASS  sdc          21 of 21 items passed, 1367 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=39122 ... power_mw=157.49 period_ns=1 setup_slack_ns=0.017041 hold_slack_ns=0.004375 ...
    SIGNOFF PASS menkib_srt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The goals check judged the locked outline (``39122 (at least 39121)``,
``39122 (at most 39122)``). The lock check was not applicable in the clone,
which has no locked limits beside it; ``signoff lock`` in the project's
checkout gives ``LOCK PASS``. Nothing was open: ``signoff/pending`` is
empty.

Figures against run 15
----------------------

Every figure of the sign-off report equals run 15's. The main ones:

==============================  ============  ============
figure                          run 15        run 16
==============================  ============  ============
setup slack, SS                 +17.0 ps      +17.0 ps
hold slack, FF / SS / TT        +4.4 / +5.6   +4.4 / +5.6
                                / +7.9 ps     / +7.9 ps
setup slack, shift mode, SS     +239.3 ps     +239.3 ps
port-register skew, SS          37.3 ps       37.3 ps
clock-pin slew                  48.6 ps       48.6 ps
static IR drop, VDD             2.12%         2.12%
power at the workload, TT       157.5 mW      157.5 mW
die area                        39,121.6 um2  39,121.6 um2
cells after synthesis / routed  92,518 /      92,518 /
                                109,639       109,639
coverage, lines / branches      97.7% /       97.7% /
                                97.4%         97.4%
mutants caught                  30/30, 20/20  30/30, 20/20
latency, event span             70, 64        70, 64
==============================  ============  ============

The bench now also runs the truncation-limit and latch-cycle cases, and
``gatesim`` ran every bench run, ``limits`` and ``registers`` included, on
the synthesized and the final netlist (24 of 24 items). No figure moved.

Views
-----

``make views`` (inside ``make signoff``) wrote the LEF, the three Liberty
models, the four hand-off SDCs and the pin order file equal to the
committed ones, and ``rebuilt`` held each to its committed copy. The
netlist equals run 15's. The view checks on this build::

    PASS check-lef: build/views/menkib_srt.lef matches the routed database and the pin order file
    PASS check-liberty slow: 1898 port figures within 1.0 ps (setup, hold), 5.0 ps (clock to output) and 35.0 ps late (shortest clock to output)
    PASS check-liberty typical: 1898 port figures within 1.0 ps (setup, hold), 5.0 ps (clock to output) and 35.0 ps late (shortest clock to output)
    PASS check-liberty fast: 1898 port figures within 1.0 ps (setup, hold), 5.0 ps (clock to output) and 35.0 ps late (shortest clock to output)
    PASS func SS: setup committed 17.041 hand-off 17.041, hold committed 5.632 hand-off 5.658 (ps)
    PASS func FF: setup committed 252.355 hand-off 252.400, hold committed 4.375 hand-off 4.424 (ps)
    PASS shift SS: setup committed 239.338 hand-off 239.338, hold committed 5.632 hand-off 5.658 (ps)
    PASS shift FF: setup committed 594.972 hand-off 594.972, hold committed 4.375 hand-off 4.424 (ps)
    PASS check-lef-bad: the LEF check failed on each of its four damaged copies
    PASS check-liberty-bad: the check rejected the shifted setup of link3_data[17]

and the damaged hand-off SDC (a link input delay 100 ps short and the hold
exception from ``reg_clk`` to ``clk`` removed) failed as it must::

    FAIL func SS: setup committed 17.041 hand-off 17.041, hold committed 5.632 hand-off -176.711 (ps), more than 0.5 ps apart in hold, hold_reg_clk_to_clk, setup_links

The Liberty check allows the model's shortest clock-to-output to be up to
35 ps later than the block's, because ``write_timing_model`` keeps only the
longest one. That bound was set after the first comparison had shown up to
29.6 ps at the slow corner, and the integration notes ask the chip for the
same margin (Timing models).

CI
--

``env -i PATH=$PATH HOME=<empty folder> bash .ci/run`` on another clean
clone of 752563c, started with the rebuild: ``ci: 6 passed, 0 failed`` in
862 s (14 min 22 s). The bench branch ended after 2 min 30 s, the flow to
global placement after 12 min 35 s, and the checks on its legalized copy
1 min 40 s later. The load average was 0.5 at the start and 7.2 at the end.

What was not run
----------------

- DRC ran on the default draw of 79 of 392 windows only; no other seed
  was drawn on this build.
- ``make sram-paths`` and ``make images`` were not run on this build.
- The GDS was not compared with run 15's.
