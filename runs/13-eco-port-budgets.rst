Repair stage with the port budgets chosen on the routed block
=============================================================

Run 12 passed sign-off with thin hold margins at input ports (+1.1 ps at FF,
+1.6 ps at SS), and the repair stage on the routed block had read those
paths 2.4 to 3.9 ps better than ``signoff`` did. This run traces the
difference, changes the repair stage, and runs the repair stage and the whole
sign-off again on run 12's routed database.

Diagnosis
---------

The extracted parasitics were not the cause: the stage's SPEF and
``signoff``'s slow and fast SPEF of run 12 have the same 957,151 resistor
entries with the same total (4.10311e7), and ``signoff``'s SS and FF files
are byte for byte equal (ASAP7 has one extraction rule set).

The input and output delays were. The SDC takes each port budget from the
register whose clock arrival is nearest the mean (``at_mean_arrival``), and
the flow's ``6_final.sdc``, which the repair stage read, holds the register
chosen when the SDC was read again after the clock tree, on estimated
parasitics. ``signoff`` reads the committed SDC again on the extracted block,
one corner a session, and chose another register. From run 12's sign-off
(``timing/func/FF/effective.sdc``) and the flow's SDC for the same port::

    flow:    set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[0].u_lane.g_run[5].u_head.g_set[0].entry0[2]$_DFF_P_/CLK}] [get_ports {link0_data[51]}]
    signoff: set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.g_pair[1].u_write.forward_data[53]$_DFF_P_/CLK}] [get_ports {link0_data[51]}]

A probe loaded run 12's signed-off database with ``signoff``'s parasitics
and the committed flow SDC read again (``set ::clock_tree_built 1``), in
three openroad sessions. The one-corner sessions give ``signoff``'s figures
exactly; the session with both corners is within 0.9 ps::

    session        worst hold, slow    worst hold, fast
    slow only      +1.645 ps           -
    fast only      -                   +1.099 ps
    both corners   +2.536 ps           +0.932 ps
    signoff        +1.645 ps (SS)      +1.099 ps (FF)

With both corners loaded, one register is chosen for both, the one whose
arrival is nearest the mean at every corner, so it can differ from the
register a one-corner session takes.

Changes
-------

- ``flow/scripts/eco.tcl`` loads the routed database without the flow's SDC,
  reads the extracted parasitics for each corner, reads the committed flow
  SDC again with the clock tree marked as built, and reads the parasitics
  again once the loads are set (commit 5e08b60).
- A hold path whose first cell after the port is RVT already has the next
  cell along it slowed instead (run 12's ``link0_data[51]`` path started with
  an RVT hold buffer, so no swap was found for it).

Build
-----

``make signoff SIGNOFF_ARGS=--record`` in a clone of commit 5e08b60
(``build/`` inside the clone), with run 12's flow results copied in.
The clone's files were given a date before the copied results, and the
repair stage's script a later one, so that make started at the repair stage;
the flow files before it are those of run 12. The first attempt, without the
dates set, started synthesis again and was stopped.

The repair stage, on the same routed database as run 12, with the port
budgets chosen on the extracted block::

    before: slow setup +18.6 ps, slow hold -11.4 ps, fast hold -0.5 ps
    [INFO FLW-0944] slow setup: worst slack 16.4 ps, total negative slack 0.0 ps
    [INFO FLW-0944] slow hold: worst slack 2.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast setup: worst slack 240.6 ps, total negative slack 0.0 ps
    [INFO FLW-0944] fast hold: worst slack 3.5 ps, total negative slack 0.0 ps
    ECO swaps applied: 398
    ECO route edits applied: 0 nets

The slow hold before the swaps was -11.4 ps (run 12's stage read -8.5 ps on
the same path from ``scan_in[1]``). The stage stopped under its 5 ps margin:
its four rounds of at most 100 paths a corner were spent.

``signoff run signoff/menkib_srt.toml -j 8 --record`` (30 minutes)::

    PASS  slack        36 of 36 items passed, 388 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  clocks       16 of 16 items passed, 1790 s
    SIGNOFF PASS menkib_srt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks passed (scan shift, four-state on RTL and
netlist, SLVT 4.95%, bus plan, and each check's bad case).

=========================  ==============================  ===========================
figure                     run 12                          run 13
=========================  ==============================  ===========================
hold WNS, FF               +1.1 ps (``link0_data[51]``)    +3.6 ps
hold WNS, SS               +1.6 ps (``scan_in[1]``)        +1.6 ps (same path)
hold WNS, TT               +6.8 ps                         +6.8 ps
setup WNS, SS              +17.0 ps                        +17.0 ps
swaps                      399                             398
port-register skew, SS     37.0 ps                         37.3 ps
verdict                    SIGNOFF PASS                    SIGNOFF PASS
=========================  ==============================  ===========================

Findings:

- The gap between the repair stage and ``signoff`` came from the port
  budgets' reference registers, not from parasitics or derates. With the
  SDC read again on the extracted block, the stage reads within 0.9 ps of
  ``signoff`` at the slow corner (optimistic) and 0.2 ps at the fast corner
  (pessimistic) on run 12's block.
- The slow corner's worst path, from ``scan_in[1]`` through
  ``scan_in_buffer_1`` (RVT) to chain 1's first register, has no cell left to
  slow, and its capture register's clock arrives 75 ps after the mean that
  the port budget counts from. Run 14 takes it up.
