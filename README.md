# Menkib-SRT

Menkib-SRT is the stub sorter of one phi sector of a collider track trigger.
Eight links deliver 64-bit stubs, each link already sorted within an event.
The block splits every link into four phi sub-sectors, stores the runs in
sixteen two-port 128 x 64 SRAMs, merges the eight runs of each sub-sector
through a tree of two-way merge nodes, and sends each sub-sector on its own
output lane, one stub per cycle, 70 cycles after the event's `evt_sync`. It is
one flat ASAP7 block at 1.0 GHz, built with OpenROAD-flow-scripts and the
project's own Tcl.

![routed block: signal wires on M2 to M7, the sixteen SRAMs along the north edge, links and lanes on the south edge](doc/images/menkib_srt_routed.png)

**Release 1.0 is commit 752563c, signed off: `SIGNOFF PASS` with the
release bars (run 16).** One `make signoff SIGNOFF_ARGS=--release` on a
clean clone of that commit rebuilt the block from the frozen RTL to GDS,
wrote the hand-off views equal to the committed ones in `views/`, ran
`signoff run signoff/menkib_srt.toml --release` whole (29 passed, nothing
open, `signoff/pending` empty) and the project's own and view checks. The
release notes are `doc/release.rst`.

## Targets and results

Every figure comes from run 16, the clean rebuild of commit 752563c
(`runs/16-release.rst`), and equals run 15's.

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

The run-by-run account is in `runs/history.rst` and the run records.

## Running

`make ci` runs the landing checks (what `.ci/run` calls): the testbench,
coverage and mutants through `signoff`, the flow through global placement,
the constraint, floorplan and scan checks on that database, and `signoff run
--early`. It ends with a line `ci: N passed, N failed`. On a clean clone of commit 752563c with an empty home it passed 6 of 6
in 14 min 22 s, run beside the release rebuild's placement (load average
0.5 at the start and 7.2 at the end). Global placement of the full block
is most of it.

`make signoff` rebuilds the block from a clean checkout to GDS, writes the
hand-off views (`make views`), runs `signoff run signoff/menkib_srt.toml` and
then the project's own checks (scan shift, four-state, SLVT share, bus plan,
and the checks of the hand-off SDC, Liberty models and LEF, each also on a
damaged input). In run 16 it took 4 h 13 min with `SIGNOFF_CORES=12`
(detailed routing 1 h 47 min, with a peak of 41.7 GB); make `build/` a link to a folder
with room for about 20 GB first. `make signoff SIGNOFF_ARGS=--release`
applies the release bars.

The specification, interface, integration notes, bus plan, design review
and release notes are in `doc/`, the hand-off views in `views/`, and the run
records in `runs/`.

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7
kit of the flow.
