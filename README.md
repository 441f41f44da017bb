# Menkib-SRT

Menkib-SRT is the stub sorter of one phi sector of a collider track trigger.
Eight links deliver 64-bit stubs, each link already sorted within an event.
The block splits every link into four phi sub-sectors, stores the runs in
sixteen two-port 128 x 64 SRAMs, merges the eight runs of each sub-sector
through a tree of two-way merge nodes, and sends each sub-sector on its own
output lane, one stub per cycle, 70 cycles after the event's `evt_sync`. It is
one flat ASAP7 block at 1.0 GHz, built with OpenROAD-flow-scripts and the
project's own Tcl.

![floorplan: the sixteen SRAMs along the north edge; lane tiles 0 to 3 from west to east in green, yellow, teal and magenta, each with its four SRAMs; the eight link units in orange along the south edge, where the link pins are](doc/images/menkib_srt_floorplan.png)

**Release 1.0 is commit 752563c, signed off: `SIGNOFF PASS` with the
release bars (run 16).** One `make signoff SIGNOFF_ARGS=--release` on a
clean clone of that commit rebuilt the block from the frozen RTL to GDS,
wrote the hand-off views equal to the committed ones in `views/`, ran
`signoff run signoff/menkib_srt.toml --release` whole (29 passed, nothing
open, `signoff/pending` empty) and the project's own and view checks. The
release notes are `doc/release.rst`. Release 1.0's hand-off views are those
of commit 752563c.

**Release 1.1 (link enable) is built and its block gives `SIGNOFF PASS`
(run 19), but it is not declared:** the release run on a clean clone has not
been run. It adds the per-link enable register `LINK_ENABLE` (0x0C) as a
functional ECO on the routed block of release 1.0; see the section on
release 1.1 below. The picture shows the floorplan of the 1.1 block (run
19): the ECO keeps every cell of release 1.0 in place.

## Targets and results

These are release 1.0's figures. Every one comes from run 16, the clean
rebuild of commit 752563c (run 16's record), and equals run 15's.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns | +17.0 ps worst slack (extracted, 5% OCV) | run 16, 752563c |
| hold at FF (and SS) | met | +4.4 ps at FF, +5.6 ps at SS, in both modes | run 16, 752563c |
| register clock | 100 MHz, asynchronous | constrained as such; `crossings` passes | run 16, 752563c |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC of every mode; `sdc` passes | run 16, 752563c |
| port budgets | links 450 ps, lanes 550 ps, `evt_sync` 400 ps, register port 4 ns | met; port-register skew 37.3 ps at SS | run 16, 752563c |
| scan shift | 100 MHz | setup +239.3 ps, hold +4.4 ps (`shift` mode); every chain shifts (`make check-own`) | run 16, 752563c |
| slew, clock-pin slew | 320 ps, 60 ps | 285 ps, 48.6 ps | run 16, 752563c |
| latency, first stub | at most 76 cycles | 70 cycles | run 16, 752563c |
| event span | at most 64 cycles | 64 | run 16, 752563c |
| throughput | one stub per cycle per lane | 4.000 stubs per cycle | run 16, 752563c |
| SLVT share | at most 25% | 4.95% (5,430 of 109,639 cells) | run 16, 752563c |
| static IR drop | at most 3% per rail | 2.12% VDD, 1.47% VSS (estimate) | run 16, 752563c |
| outline | 2:1, long edge south, 52% at the start; locked goal 39,121 to 39,122 um2 | 279.72 x 139.86 um, 39,121.6 um2, 52.4% at the start of placement | run 16, 752563c |
| size | about 50,000 cells | 92,518 after synthesis, 109,639 routed | run 16, 752563c |
| DRC, LVS | clean | pass (DRC on 79 of 392 windows; seven draws on this layout in runs 14 and 15) | run 16, 752563c |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 97.7% lines, 97.4% branches; 30 of 30, 20 of 20 | run 16, 752563c |
| power at the workload | (no limit) | 157.5 mW at TT (estimate) | run 16, 752563c |

## Closed and open

Closed: the specification, interface and RTL at full size (frozen at
2cd255c), the testbench through `signoff` with coverage and mutants, the
flow to GDS with the repair stage, the whole sign-off with `signoff/pending`
empty, the bus plan against the routed block, the own checks (scan shift,
four-state, SLVT, bus plan), and the hand-off views with their checks.

Open and weak points:

- Hold margins are thin (+4.4 ps at FF, +5.6 ps at SS, both from input ports).
- DRC runs on 79 of 392 windows per draw; the whole die has not been run at once.
- The Liberty models keep only the longest clock-to-output, so the chip adds
  35 ps of hold margin at the block's outputs (integration notes, Timing models).
- SRAM paths, power and IR drop rest on a typical-only SRAM model and are
  estimates; the IR analysis counts 8.51 mW per SRAM against the
  specification's 3 mW.
- The size is 1.8 times the statement's estimate.
- Databases repeat in content but not bit for bit after the clock tree.

Release 1.1 adds to these: its setup margin is thinner (+8.3 ps at SS), its
route stage needs 39.4 GB and runs alone, and its release run is still to
come (section below).

The run-by-run account is in `runs/history.rst` and the run records.

## Release 1.1: link enable

A word of a link whose `LINK_ENABLE` bit is 0 for an event is never
accepted, so a failed or unpowered front-end link can be taken out of the
sector without stopping it. The enable is latched per event like
`PHI_OFFSET`, resets to 0xFF (the block then behaves as release 1.0), and
leaves latency, event span and throughput where they are (interface,
Register map). The change is an ECO on release 1.0's routed block:
`rtl/`, `tb/`, `constraints/` and the flow stay as they are, so `make`
still rebuilds the 1.0 database (a clean clone gave run 16's netlist and
placed database again, run 17). `eco/` holds the RTL patch, the testbench
and model patch, and the stages that `make link-enable` runs on the routed
1.0 block:

- the netlist patch at the smallest point (98 cells added, none moved or
  removed);
- the route of the changed nets in a scratch session, with the held nets
  near their guides as plain FIXED wiring and every other net as special
  wiring, checked once spliced by the router's own rule check;
- the splice and fill;
- threshold-voltage swaps for timing and slew with release 1.0's repair
  script (no wire moves);
- the final report and GDS.

`signoff/menkib_srt_link_enable.toml` is its sign-off, with the same limits,
a `[frozen]` table against the 1.0 block and goals on the size of the change.

**Sign-off of the 1.1 block (run 19, from the stages of commit 6a44069 on
run 16's block): `SIGNOFF PASS menkib_srt_link_enable: 30 passed`**, with
`signoff/pending` empty, the `[frozen]` table and the ECO's goals passed,
and the nine committed views in `views/` rebuilt equal (`rebuilt`); its
figures are the `menkib_srt_link_enable` rows of `runs/signoff.csv`
(written by that run's `--record`). It was not run with `--release`, and
release 1.1 is not declared: the release run (one `make signoff
SIGNOFF_CORES=12 SIGNOFF_ARGS=--release` on a clean clone, about six hours)
has not been run. Release 1.0's configuration, run again in the same
session on run 16's block with the 1.1 views in `views/` and `signoff/pending`
empty, gave `SIGNOFF PASS menkib_srt: 29 passed` (not with `--release`).

| target | 1.1 block (run 19) | release 1.0 (run 16) |
|---|---|---|
| setup at SS, 1.0 GHz | +8.3 ps (`u_core_reset_sync` to `g_link[2]...run_count[9]`) | +17.0 ps |
| hold at FF (and SS) | +5.0 ps at FF, +6.8 ps at SS | +4.4 ps, +5.6 ps |
| slew (limit 320 ps) | 311.7 ps | 285 ps |
| latency, event span, throughput | 70 cycles, 64, 4.000 stubs per cycle | the same |
| change | 98 cells added, 0 removed, 0 moved, 28 swapped between threshold-voltage variants, 401 nets rerouted | |
| SLVT share | 4.99% (5,475 of 109,737 cells) | 4.95% |
| static IR drop | 2.12% VDD (estimate) | 2.12% |
| DRC, LVS, routing | pass (DRC on 79 of 392 windows) | pass |
| equivalence | 6 of 6, with the resynthesized patched RTL | 6 of 6 |
| bench, gate simulation | 12 runs, 24 of 24 gate-level runs | 12 runs |
| coverage, mutants | 97.8% lines, 97.5% branches; 30 of 30, 20 of 20 | 97.7%, 97.4%; 30 of 30, 20 of 20 |
| scan shift | 16 of 16 chains shift 64 bits through 22,618 flops | 16 of 16 |
| LEF, pin order | equal to release 1.0's | |

The project's own checks passed on the 1.1 block in the same session (scan
shift, four-state on the patched RTL and its netlist, SLVT share, and the
bus plan against the 1.1 block's own generated plan), and so did the view
checks and their damaged-input runs.

How the route got there is in run 19's record: with every unchanged net
held as special wiring, as the plan prescribed, the detailed router does
not apply corner spacing between its wires and that wiring (run 18's
failures). The stage now keeps the held nets near the changed nets' guides
as plain nets with FIXED wiring, which the router checks for every rule and
never moves (22,487 nets; peak 39.4 GB, 44 min at 10 threads, alone on the
machine), and checks the spliced route with the router's own rule check.

## Running
## Running

`make ci` runs the landing checks (what `.ci/run` calls): the testbench,
coverage and mutants through `signoff`, the flow through global placement,
the constraint, floorplan and scan checks on that database, `signoff run
--early`, and the link-enable patches applied with the ECO's bench (`signoff
--only lock,design,bench` on its configuration) with the route stage's
violation count on its test reports. It ends with a line `ci: N
passed, N failed`. On a clean clone of commit 6816eda with an empty home it
passed 7 of 7 in 13 min 52 s, beside a sign-off run of release 1.0 on 6
threads. Global placement of the full
block is most of it.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS, routes the
link-enable ECO's changed nets alone, and then runs two chains side by side:
`signoff run signoff/menkib_srt.toml` with the project's own checks on the
1.0 block (scan shift, four-state, SLVT share, bus plan, each also on a
damaged input), and the ECO's splice, GDS and hand-off views (`make
link-enable-views`), `signoff run signoff/menkib_srt_link_enable.toml`, and
the own checks and view checks of the 1.1 block. Release 1.0's own chain took
4 h 13 min in run 16 with `SIGNOFF_CORES=12` (detailed routing 1 h 47 min,
with a peak of 41.7 GB); the ECO's route comes before the two chains
(44 min and 39.4 GB for its pass in run 19, and 6 min for its check), and
its VT-swap repair, final report and GDS take about 17 min more. Make `build/` a link to a folder
with room for about 25 GB first. `make signoff SIGNOFF_ARGS=--release`
applies the release bars to both configurations.

The specification, interface, integration notes, bus plan, design review
and release notes are in `doc/`, the hand-off views in `views/`, and the run
records in `runs/`.

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7
kit of the flow.
