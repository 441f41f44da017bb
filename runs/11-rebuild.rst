Rebuild from a clean clone (stopped at the route edit)
======================================================

``make signoff`` ran on a clean clone of commit 6b20bac, with its own build
folder (``build/`` inside the clone), to see whether the committed
flow and the frozen RTL rebuild the signed-off block. It stopped in the repair
stage, by design, after 3 h 10 min.

Synthesis read the frozen RTL (2cd255c), so the netlist differs from that of
runs 05 to 10, which were synthesized from e625af2. Synthesis to global route
took 58 minutes; global route had no overflow, and its timing::

    [INFO FLW-0944] slow setup: worst slack -0.7 ps, total negative slack -1.2 ps
    [INFO FLW-0944] slow hold: worst slack 7.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 236.3 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 5.0 ps, total negative slack 0.0 ps

Detailed routing on 12 threads ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:42:54, elapsed time = 01:52:07, memory = 35550.36 (MB), peak = 40538.73 (MB)

The repair stage's extracted timing before and after its 459 swaps::

    before: slow setup -13.2 ps (TNS -396.0 ps), slow hold -9.2 ps, fast hold -1.3 ps
    [INFO FLW-0944] slow setup: worst slack 14.8 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack -2.3 ps, total negative slack -2.3 ps
    [INFO FLW-0944] fast setup: worst slack 244.4 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 3.5 ps, total negative slack 0.0 ps

Then the route edit stopped the stage, since its net is routed otherwise in
this build::

    ...push_data\[46\]: "NEW M3 ( 23409 49023 ) ( * 51660 )" occurs 0 times, expected once

Findings:

- The committed flow does not yet rebuild a signed-off block from a clean
  checkout. The route edit in ``flow/eco_route.txt`` belongs to run 08's
  routes and has to be found again (or emptied) for this build, after the
  sign-off routing check of this build has been read.
- The swaps leave one hold miss of 2.3 ps at the slow corner in this build,
  which the repair stage's rules (hold repair judged at the fast corner)
  do not cover.
- No sign-off ran on this build. Its databases stay in its build folder.
