# Menkib-SRT

Menkib-SRT is the stub sorter of one phi sector of a collider track trigger.
Eight links deliver 64-bit stubs, each link already sorted within an event.
The block splits every link into four phi sub-sectors, stores the runs in
sixteen two-port 128 x 64 SRAMs, merges the eight runs of each sub-sector
through a tree of two-way merge nodes, and sends each sub-sector on its own
output lane, one stub per cycle, 70 cycles after the event's `evt_sync`. It is
one flat ASAP7 block at 1.0 GHz, built with OpenROAD-flow-scripts and the
project's own Tcl.

![floorplan of the release 1.2 block (run 20): the sixteen SRAMs along the north edge; lane tiles 0 to 3 from west to east in green, yellow, teal and magenta, each with its four SRAMs; the eight link units in orange along the south edge, where the link pins are](doc/images/menkib_srt_floorplan.png)

**Release 1.2 is the block for the chip: commit b993801, signed off with the
release bars (run 21).** It is release 1.0's RTL with the per-link enable
register `LINK_ENABLE` (0x0C) and a repair of the register port, both as
patches in `eco/`, taken through the whole flow of release 1.0 (`make
release-1.2`). One `make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release` on
a clean clone of b993801 built the block to GDS, wrote the nine views in
`views/` equal to the committed ones, and gave **`SIGNOFF PASS
menkib_srt_1_2: 29 passed`** with nothing open; the project's own checks and
the view checks passed in the same run, each also failing on its damaged
copies, and `signoff/pending` is empty. Later commits change documents only.

**Release 1.0 is commit 752563c, signed off: `SIGNOFF PASS` with the
release bars (run 16).** Its hand-off views and bus plan are those of that
commit. Release 1.1 (the link enable as an ECO on release 1.0's routed
block) was signed off in run 19 but never declared; its ECO stages
(`eco/link_enable.mk` and the scripts it names, `signoff/menkib_srt_link_enable.toml`,
`tests/cases/eco_touch`) stay in the tree outside the build and CI, and run
at commit a36ad7b.

**The register-port fault.** In release 1.0 and in the 1.1 block, a request
that the host has seen acknowledged and still holds high when a
register-port reset ends is performed and acknowledged a second time, so a
host that is slow to lower `reg_req` takes a stale acknowledge as the answer
to its next request, loses a write that follows, or has a W1C clear act
twice. Release 1.2 is free of it (interface, Resets; release notes).

## Targets and results

These are release 1.2's figures, from its release run, run 21 (commit
b993801; run 21's record), which gave the same sign-off figures as run 20
(the `menkib_srt_1_2` rows of `runs/signoff.csv`), with release 1.0's (run
16, 752563c) beside them.

| target | specification | release 1.2 (run 21) | release 1.0 (run 16) |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns | +3.4 ps worst slack (extracted, 5% OCV) | +17.0 ps |
| hold at FF (and SS) | met | +4.9 ps at FF, +7.3 ps at SS, in both modes | +4.4 ps, +5.6 ps |
| register clock | 100 MHz, asynchronous | constrained as such; `crossings` passes | the same |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC of every mode; `sdc` passes | the same |
| port budgets | links 450 ps, lanes 550 ps, `evt_sync` 400 ps, register port 4 ns | met; port-register skew 21.4 ps at SS | met; 37.3 ps |
| scan shift | 100 MHz | setup +211.9 ps, hold +4.9 ps (`shift` mode); 16 of 16 chains shift (`make release-1.2-check-own`) | +239.3 ps, +4.4 ps |
| slew, clock-pin slew | 320 ps, 60 ps | 301.5 ps, 56.6 ps | 285 ps, 48.6 ps |
| latency, first stub | at most 76 cycles | 70 cycles | 70 |
| event span | at most 64 cycles | 64 | 64 |
| throughput | one stub per cycle per lane | 4.000 stubs per cycle | 4.000 |
| SLVT share | at most 25% | 5.12% (5,602 of 109,512 cells) | 4.95% |
| static IR drop | at most 3% per rail | 2.16% VDD, 1.47% VSS (estimate) | 2.12%, 1.47% |
| outline | 2:1, long edge south, 52% at the start; locked goal 39,121 to 39,122 um2 | 279.72 x 139.86 um, 39,121.6 um2, 52.6% at the start of placement | the same, 52.4% |
| size | about 50,000 cells | 92,918 after synthesis, 109,512 routed | 92,518, 109,639 |
| DRC, LVS | clean | pass (DRC on 79 of 392 windows) | pass |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 97.8% lines, 97.6% branches; 30 of 30, 20 of 20 | 97.7%, 97.4%; 30 of 30, 20 of 20 |
| power at the workload | (no limit) | 157.7 mW at TT (estimate) | 157.5 mW |

## Closed and open

Closed: the specification, interface and RTL at full size (release 1.0's
frozen at 2cd255c, with the two patches of release 1.2 in `eco/`), the
testbench through `signoff` with coverage and mutants, the flow to GDS with
the repair stage, the release run of the release 1.2 block (run 21:
`SIGNOFF PASS` with the release bars and nothing open), the bus plan
against that block (`doc/bus_plan.rst`), the own checks (scan shift,
four-state, SLVT, bus plan, each also failing on its damaged input) and the
floorplan check on it, and its hand-off views with their checks (the LEF
and pin order byte-equal to release 1.0's; the Liberty models against the
flat block, each input to each clock it reaches; the hand-off SDCs against
the committed constraints).

Open and weak points:

- Setup margin at SS is thin: +3.4 ps, on a clock-gate enable in lane 3.
- Hold margins are thin (+4.9 ps at FF, +7.3 ps at SS), and the clock-pin
  slew is 56.6 ps against 60 ps.
- A register host that keeps `reg_req` high across a reset of both domains
  gets that request again; no bench run covers this case (design review, C3,
  P2).
- DRC runs on 79 of 392 windows per draw; the whole die has not been run at once.
- The Liberty models keep only the longest clock-to-output, so the chip adds
  35 ps of hold margin at the block's outputs (integration notes, Timing models).
- SRAM paths, power and IR drop rest on a typical-only SRAM model and are
  estimates; the IR analysis counts 8.51 mW per SRAM against the
  specification's 3 mW.
- The size is 1.8 times the statement's estimate.
- Detailed routing needs 41.1 GB and 2 h at 12 threads, so nothing heavy runs
  beside it.

The run-by-run account is in `runs/history.rst` and the run records.

## Running

`make ci` runs the landing checks (what `.ci/run` calls) on the release 1.2
block: the patched copies of the RTL and testbench, the testbench, coverage
and mutants through `signoff`, the flow through global placement, the
constraint, floorplan and scan checks on that database, and `signoff run
--early`. It ends with a line `ci: N passed, N failed`. On a clean clone of commit b993801 with an empty home it passed 6 of 6 in
20 min 11 s, beside the synthesis and placement of the release run; later
commits change documents only.

`make signoff` builds the release 1.2 block from a clean checkout to GDS
(the whole flow with the repair stage, `make release-1.2`), writes its
hand-off views (`make release-1.2-views`), runs `signoff run
signoff/menkib_srt_1_2.toml`, and then the project's own checks (scan shift,
four-state, SLVT share, bus plan, each also on a damaged input), the
floorplan check and the view checks with their damaged copies. In run 21
(the release run) it took 6 h 8 min: the flow 4 h 7 min (detailed routing
2 h 18 min at a peak of 41.0 GB), the views 25 min, the sign-off with
`SIGNOFF_CORES=12` 44 min and the checks 53 min.
Make `build/` a link to a folder with room for about 25 GB first. `make
signoff SIGNOFF_ARGS=--release` applies the release bars. Release 1.0's
block is still built by `make eco` from the frozen RTL and signed off by
`make signoff-run`.

The specification, interface, integration notes, bus plan, design review
and release notes are in `doc/`, the hand-off views in `views/`, and the run
records in `runs/`.

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7
kit of the flow.
