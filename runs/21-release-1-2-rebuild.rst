Run 21: release 1.2, clean rebuild with the release bars
========================================================

Release 1.2 is commit b993801. This run rebuilt its block from a clean clone
of that commit with nothing reused, wrote its views, signed it off with the
release bars and ran the project's own checks and view checks.

Before the run: the Liberty check
---------------------------------

In run 20 the Liberty check failed at every corner on ``rst_n`` (its
setup to ``clk`` in the block but not in the model, its setup to
``reg_clk`` in the model but not in the block). The committed models have
both arcs of ``rst_n``, which since the register-port repair reaches
``clk`` through ``u_core_reset_sync`` and ``reg_clk`` through
``u_port_core_reset_sync``. The check took one path from each input with
``find_timing_paths -group_path_count 1``, and the paths under the resets'
``set_max_delay`` share OpenSTA's path-delay group whatever clock captures
them, so it kept the worst of the two: the arc to ``clk`` on the block and
the one to ``reg_clk`` on the model. From commit b993801 each input is
searched once for each capture clock. A first form that gathered the paths
of both searches before reading them crashed OpenROAD, since each search
frees the paths of the one before; the committed form reads each search at
once. ``check-liberty-bad`` gained a second damaged copy, the slow model
without ``rst_n``'s arc to ``reg_clk``. On run 20's block and views the
mended check passed at all three corners with 1,899 figures, and both
damaged copies failed on their damage alone; the same checks in this run
are below.

Build
-----

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` in a clean clone of
b993801 with an empty ``build/``, started at 23:52:49 UTC. CI ran beside it
on another clean clone during synthesis and placement.

=======================  ============  ======================================
stage                    wall time     result
=======================  ============  ======================================
synthesis                3 min         92,918 cells, netlist as run 20's
floorplan, placement     23 min        ``3_place.odb`` equal to run 20's
clock tree               21 min        ``4_cts.odb`` equal to run 20's
global route             31 min        ``route.guide`` equal to run 20's, no
                                       overflow; slow setup +2.2 ps
detailed route           2 h 18 min    0 violations, peak 41.0 GB
                                       (12 threads)
repair stage and GDS     30 min        440 swaps, the same list as run 20
views                    25 min        every committed view rewritten byte
                                       for byte
``signoff --release``    44 min        ``SIGNOFF PASS``, 29 passed
own and view checks      53 min        all pass, each fails its bad case
whole ``make signoff``   6 h 8 min     (22,088 s), exit status 0
=======================  ============  ======================================

Synthesis to global route ran as in run 20, and detailed routing went
through the same violation counts (37,649, 4,159, 2,730, 86, 18, 17, 17, 0),
17 minutes slower, with the machine otherwise idle after CI ended. Against
run 20's build (``build/release_1_2`` of that run):

- ``1_2_yosys.v`` differs only in its ``src`` attributes, which name the
  RTL copy by the path the flow was started from; without them both have
  the SHA-1 ``dc08cb5a...``.
- ``3_place.odb`` (``feec6866...``), ``4_cts.odb`` (``f5205b06...``) and
  ``route.guide`` (``02f4ec9e...``) are byte-equal.
- The repair stage took the same 440 swaps (``6_0_swaps.txt`` byte-equal),
  and the final DEF (``6_final.def``, ``c2f903c7...``) and netlist
  (``6_final.v``) are byte-equal.
- The databases from global route on (``5_1_grt.odb`` and later) differ
  from run 20's in a few hundred bytes of the same size of file (46 bytes
  in ``6_1_fill.odb``); what those bytes hold was not found. The DEF and
  netlist written from them are equal, and so are the views below.
- ``6_final.gds`` differs from run 20's in 1,728 bytes of the same length;
  KLayout's ``LayoutDiff`` finds the two layouts identical (216 cells).

Sign-off
--------

``signoff run signoff/menkib_srt_1_2.toml -j 12 --release`` (inside ``make
signoff``)::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 648 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  routing      6 of 6 items passed, 1442 s
    PASS  sdc          21 of 21 items passed, 2641 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=92918 die_area_um2=39122 ... cell_area_um2=16839 ... power_mw=157.67 period_ns=1 setup_slack_ns=0.003424 hold_slack_ns=0.004936 ...
    SIGNOFF PASS menkib_srt_1_2: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure of the report equals run 20's: setup +3.4 ps at SS (the
clock-gate enable in lane 3), hold +4.9 ps at FF and +7.3 ps at SS, shift
setup +211.9 ps, port-register skew 21.4 ps, clock-pin slew 56.6 ps, static
IR drop 2.16% on VDD and 1.47% on VSS, power 157.7 mW at TT, coverage 97.8%
of lines and 97.6% of branches, 30 of 30 and 20 of 20 mutants caught. The
lock check was not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the project's checkout gives ``LOCK PASS``.
``signoff/pending`` is empty.

Own and view checks
-------------------

``make release-1.2-check-floorplan``: 94 lines, all ``PASS``. The own
checks, the view checks and their damaged copies::

    PASS check-scan-shift: 16 of 16 chains shift 64 bits through 22621 flops
    PASS check-vt: SLVT 5602 of 109512 standard cells (5.12%), limit 25%
    PASS check-bus-plan: doc/bus_plan.rst equals the plan of 12 buses from the routed database 6_final.odb, at most 0 stations
    PASS check-four-state rtl: no unknown control output in 400 cycles after reset, lanes sent 24/15/24/24 stubs, reg_ack high for 100 cycles
    PASS check-four-state netlist: no unknown control output in 400 cycles after reset, lanes sent 24/15/24/24 stubs, reg_ack high for 100 cycles
    PASS check-own-bad: scan, four-state, Vt and bus plan checks each failed on their bad case
    PASS check-lef: build/release_1_2/views/menkib_srt.lef matches the routed database and the pin order file
    PASS check-liberty slow: 1899 port figures within 1.0 ps (setup, hold), 5.0 ps (clock to output) and 35.0 ps late (shortest clock to output)
    PASS check-liberty typical: 1899 port figures within 1.0 ps (setup, hold), 5.0 ps (clock to output) and 35.0 ps late (shortest clock to output)
    PASS check-liberty fast: 1899 port figures within 1.0 ps (setup, hold), 5.0 ps (clock to output) and 35.0 ps late (shortest clock to output)
    PASS func SS: setup committed 3.424 hand-off 3.424, hold committed 7.345 hand-off 7.345 (ps)
    PASS func FF: setup committed 290.354 hand-off 290.403, hold committed 4.936 hand-off 4.936 (ps)
    PASS shift SS: setup committed 211.862 hand-off 211.862, hold committed 7.345 hand-off 7.345 (ps)
    PASS shift FF: setup committed 573.866 hand-off 573.866, hold committed 4.936 hand-off 4.936 (ps)
    PASS check-lef-bad: the LEF check failed on each of its four damaged copies
    PASS check-liberty-bad: the check rejected the shifted setup of link3_data[17] and the missing arc of rst_n to reg_clk
    FAIL func SS: setup committed 3.424 hand-off 3.424, hold committed 7.345 hand-off -164.592 (ps), more than 0.5 ps apart in hold, hold_reg_clk_to_clk, setup_links

The last line is the hand-off SDC check on its damaged copy, which the
target expects to fail on the link setup and the ``reg_clk``-to-``clk``
hold; ``make signoff`` ended with exit status 0. In the Liberty check the
two arcs of ``rst_n`` agree with the block at every corner (setup to
``clk`` -166.96, -134.33 and -116.49 ps, to ``reg_clk`` -4.85, -16.73 and
-22.91 ps at the slow, typical and fast corners). The damaged copy
without ``rst_n``'s arc to ``reg_clk`` failed with::

    FAIL check-liberty slow: rst_n setup to reg_clk is in the block but not in the model
    FAIL check-liberty slow: 1 of 1899 port figures differ or are missing

The Liberty check took longer than in run 20, since it now makes one
search per input and clock; the checks' 53 minutes include it.

CI
--

``env -i PATH=$PATH HOME=<empty folder> bash .ci/run`` on another clean
clone of b993801, started with the rebuild: ``ci: 6 passed, 0 failed`` in
1,211 s (20 min 11 s).

What was not run
----------------

- DRC ran on the default draw of 79 of 392 windows only; no other seed
  was drawn on this build.
- ``make sram-paths`` and ``make release-1.2-image`` were not run on this
  build; the layout picture is run 20's, of the same DEF.
