Rebuild from a clean clone with the slew margin, and its whole sign-off
========================================================================

Run 11 showed that the committed flow did not rebuild a signed-off block:
after extraction 110 pins stayed over the 320 ps slew limit, the repair
stage kept a hold miss of 2.3 ps at the slow corner, and the route edit of
run 08 no longer matched. This run changes the flow after global route and
the repair stage, and runs ``make signoff`` on a clean clone.

Diagnosis
---------

The slew misses of run 11 sat on a few high-fanout nets, the worst on the
net of ``place13396`` (a ``BUFx10`` driving 129 pins in lane 2's odd tree).
A probe on run 11's global-route database read the estimated slew at the
pins that extraction had put over::

    pin             global route   extracted (run 11)
    _141728_/B      307.6 ps       389.7 ps
    _103867_/B      307.6 ps       389.6 ps
    _099406_/A1     275.7 ps       345.1 ps
    _101652_/C      267.5 ps       332.6 ps
    _104072_/B      289.3 ps       341.0 ps
    _099536_/A      266.3 ps       320.8 ps

The flow's repair after global route fixes slew only to the limit of the
estimate, which reads up to 1.27 times lower than the extraction. The repair
stage on the routed block can only swap threshold voltages, and the driver's
SLVT swap took off a few picoseconds where 70 were needed.

The hold miss of run 11 at the slow corner was the path from ``scan_in[1]``
through ``scan_in_buffer_1`` to the first register of chain 1. The stage took
the launching register to be the first register from the start of the path,
which on a path from a port is the endpoint's own register. A probe of the
corrected rule on run 11's routed block ended with slow hold +4.6 ps, fast
hold +3.5 ps and setup +14.8 ps. An earlier version that searched both hold
corners in turn crashed openroad (signal 11): the second search frees the
path objects of the first, so each corner's paths are now read before the
next search.

Changes
-------

- ``flow/scripts/post_grt.tcl``: after the flow's repair, slew is repaired
  again with a margin of 25% (to 240 ps), the new buffers are placed and
  routed incrementally, setup and hold are repaired again, and the route
  guides are written again.
- ``flow/scripts/eco.tcl``: hold is judged at both corners; a path from an
  input port has its first logic cell slowed instead of its endpoint.
- ``flow/eco_route.txt`` is empty: its edit belonged to run 08's route. The
  patch script and the stage accept an empty list.

Build
-----

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` ran on a clean clone
of commit e6cee09 (``build/`` inside the clone). Synthesis to clock
tree were taken from run 11's build, itself a clean clone of 6b20bac, since
no file that those stages read changed between the two commits; their
databases were copied, and make started at global route. Before the repair
stage ran, the clone was brought to commit 0c2eb1d (the corrected hold rule)
and, before the sign-off run, to commit cb0f868 (the SRAM model's collision
check); neither touches a stage before the repair stage.

Global route (26 min) had no overflow. The flow's own repair and then the
new step::

    [INFO FLW-0946] slew repair after global route to 25% under the limit
    [INFO RSZ-0034] Found 74 slew violations.
    [INFO RSZ-0038] Inserted 125 buffers in 74 nets.
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO FLW-0944] slow setup: worst slack 3.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 7.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 235.7 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 5.0 ps, total negative slack 0.0 ps

Detailed routing on 12 threads ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 850929 um.
    [INFO DRT-0267] cpu time = 19:54:19, elapsed time = 01:50:55, memory = 35530.32 (MB), peak = 40505.45 (MB)

The repair stage's extracted timing before and after its 399 swaps; no pin
was over the slew limit before the swaps::

    before: slow setup +18.6 ps, slow hold -8.5 ps, fast hold -0.5 ps
    [INFO FLW-0944] slow setup: worst slack 16.4 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 5.5 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 237.5 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 3.5 ps, total negative slack 0.0 ps
    ECO swaps applied: 399
    ECO route edits applied: 0 nets

The slow hold miss before the swaps was again ``scan_in[1]`` to chain 1's
first register; ``scan_in_buffer_1`` went from LVT to RVT.

Whole sign-off
--------------

``make signoff`` went on to ``signoff run signoff/menkib_srt.toml -j 12
--record`` (27 minutes), which passed on its first run::

    PASS  lvs          7 of 7 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 388 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  drc          3 of 3 items passed, 869 s
    PASS  routing      6 of 6 items passed, 1056 s
    ...
    SIGNOFF PASS menkib_srt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff/menkib_srt.limits.toml`` is the same file
as in the project. The drc check ran the deck on 79 of the die's 392 windows
(the default draw only). The gatesim runs used the SRAM model with its
same-address check (commit cb0f868) and passed from three random starts and
from all ones on both netlists.

The project's own checks followed in the same ``make signoff``::

    PASS check-scan-shift: 16 of 16 chains shift 64 bits through 22602 flops
    PASS check-four-state rtl: no unknown control output in 400 cycles after reset, ...
    PASS check-four-state netlist: no unknown control output in 400 cycles after reset, ...
    PASS check-vt: SLVT 5427 of 109639 standard cells (4.95%), limit 25%
    PASS check-bus-plan: doc/bus_plan.rst equals the plan of 12 buses from the routed database 6_final.odb, at most 0 stations

The bus plan and the layout pictures were generated from this build's
databases and committed (commit 6f9212a) while ``signoff`` ran, and the
clone was brought to that commit before the bus plan check; without it the
check would have failed on the plan of run 10's route, as it should.

Worst paths
-----------

Setup at the slow corner (+17.0 ps): from the head of lane 2's odd root input
FIFO (``u_tree_odd.g_root_input[0].u_fifo.head_data[47]``) to the enable of
the clock gate of the slot FIFO beside the root (``u_slot.u_gate0.u_icg/ENA``).

Hold at the fast corner (+1.1 ps): ``link0_data[51]`` to link 0's input
register ``in_data[51]``. At the slow corner (+1.6 ps): ``scan_in[1]``
through ``scan_in_buffer_1`` (now RVT) to chain 1's first register. Both
start at input ports. The repair stage's own worst hold figures were +3.5 ps
(fast) and +5.5 ps (slow); the two paths were not compared one by one.

=========================  ==========================  ===========================
figure                     run 10 (stage by stage)     run 12 (clean-clone rebuild)
=========================  ==========================  ===========================
RTL synthesized            e625af2                     2cd255c (frozen)
setup WNS (slow)           +10.1 ps                    +17.0 ps
hold WNS (fast / slow)     +2.7 / +6.2 ps              +1.1 / +1.6 ps
slew, worst (at most 320)  318 ps                      285 ps
route edits                1 net                       none
swaps                      414                         399
IR drop, VDD / VSS         2.32 % / 1.47 %             2.12 % / 1.47 %
port-register skew, clk    33.4 ps at SS               37.0 ps at SS (at most 50)
clock-pin slew, TT         40.2 ps                     48.6 ps (at most 60)
power at the workload      157.5 mW                    157.5 mW
cells routed               109,086                     109,639
SLVT share                 5.38 %                      4.95 %
mutants caught             29 of 30, 20 of 20          30 of 30, 20 of 20
verdict                    SIGNOFF PASS                SIGNOFF PASS
=========================  ==========================  ===========================

Findings and weaknesses:

- The committed flow now rebuilds a signed-off block from a clean checkout,
  with no hand route edit. Synthesis to clock tree were not run again in
  this run; they came from run 11's clean-clone build of the same files. A
  later ``make cts`` on a clean clone of commit 7be254f (39 min 45 s) wrote
  ``1_2_yosys.v``, ``3_place.odb`` and ``4_cts.odb`` with the same SHA-1 as
  run 11's (``fe5fd0e7...`` for the clock-tree database). Global and
  detailed route were not repeated.
- The hold margin is thinner than run 10's, at input ports, and `signoff`
  reads 2.4 to 3.9 ps less hold slack than the repair stage. Both apply the
  same derates; the stage extracts one set of parasitics and reads it for
  both corners, which is a likely cause that has not been traced.
  (Run 13 traced it: the parasitics were the same, and the stage read the
  port budgets from the registers that the flow had chosen after the clock
  tree, where ``signoff`` chooses them on the extracted block.)
- Two more drc draws on this block (``--only drc --seed 7`` and ``11``, each
  in a folder of its own, about 22 minutes each on 3 threads) also passed.
  With the default draw they cover at most 237 of the 392 windows, as the
  draws may overlap; the deck has not run on the whole die at once.

Hand-off views
--------------

``make views`` first stopped in the clone, since it reads the flow's
variables (``vars.tcl``), which a fresh build had not written; the target now
writes them first. It then made the views in 3 minutes, each corner in an
openroad session of its own. The clock-to-output at ``lane0_data[0]`` (the
Liberty table's smallest load and slew) is 319 ps in the slow view and 180 ps
in the fast one.
