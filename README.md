# Menkib-SRT

Menkib-SRT is the stub sorter of one phi sector of a collider track trigger.
Eight links deliver 64-bit stubs, each link already sorted within an event.
The block splits every link into four phi sub-sectors, stores the runs in
sixteen two-port 128 x 64 SRAMs, merges the eight runs of each sub-sector
through a tree of two-way merge nodes, and sends each sub-sector on its own
output lane, one stub per cycle, 70 cycles after the event's `evt_sync`. It is
one flat ASAP7 block at 1.0 GHz, built with OpenROAD-flow-scripts and the
project's own Tcl.

![placed block: lanes 0 to 3 in green, yellow, cyan and pink under their SRAMs, link units in orange along the south edge](doc/images/menkib_srt_placed.png)

The routed block (run 08) is in `doc/images/menkib_srt_routed.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

**The block is not signed off.** It has been routed and streamed to GDS at
full size (run 08), and `signoff` has run whole on it. That run left four
misses (setup -3.1 ps, hold -3.6 ps, 27 slew pins, 4.33% IR drop) and one
routing fault. A repair stage on the routed block (`make eco`, run 09) met
setup, hold, slew and IR drop in the sign-off run that followed, but its GDS
failed drc, and the corrected stage has not been run through sign-off yet
(see Status).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns | -3.1 ps, 1 endpoint (run 08, extracted); +9.6 ps after the repair stage (run 09, `signoff` slack passes) | runs 08 and 09, flow files of this commit's parent |
| hold at FF (and SS) | met | -3.6 ps at FF, 8 endpoints (run 08); +2.8 ps after the repair (run 09, `signoff` slack passes) | runs 08 and 09 |
| register clock | 100 MHz, asynchronous | constrained as such; crossings bounded to 1 ns; `crossings` and `constrained` pass | run 08 |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC of every mode; `sdc` passes | run 08 |
| port budgets | links 450 ps, lanes 550 ps, `evt_sync` 400 ps, register port 4 ns | in the SDC, from the mean clock arrival; `sdc`, `constrained` and `clocks` pass | run 08 |
| latency, first stub | at most 76 cycles | 70 cycles in every run | bench, run 08 |
| event span | at most 64 cycles | 64 | same run |
| throughput | 4 stubs per cycle (one per lane) | 4.000 | same run, `test=workload` |
| SLVT share | at most 25% | 5.36% of 109,086 cells (run 08, `make check-vt`); the repair adds 14 SLVT cells | run 08 |
| static IR drop | at most 3% per rail | 4.33% on VDD (run 08); passes after the added M8 and M9 straps (run 09, `signoff` ir) | runs 08 and 09 |
| outline | 2:1, long edge south, 52% at the start | 279.72 x 139.86 um die, 52.4% at the floorplan | floorplan step, run 01 |
| size | about 50,000 cells (estimate) | 92,376 after synthesis, 109,086 routed | run 08 |
| DRC, LVS | clean | pass on the GDS of run 08; the GDS of run 09 failed drc (wire order after extraction, see Status) | runs 08 and 09 |
| coverage | 90% lines and branches | 97.7% lines, 97.4% branches | run 08 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | run 08 |

## Status

Closed:

- Specification, interface, reference model and RTL of every unit at full
  size; the testbench's twelve runs pass on Verilator through `signoff`, with
  coverage and mutants in CI.
- Constraints by mode, the flow through placement with the designed
  floorplan, pin order, SRAM tiles and power grid; CI holds the placed block
  to the floorplan and scan targets and runs `signoff --early`.
- Clock tree and global route with no overflow and timing met at both corners
  (runs 05 and 06).
- Detailed route with no router violation, fill and GDS (run 08), and the
  first whole `signoff` run: DRC, LVS, equivalence, the rtl check, gate-level
  simulation, crossings, clocks, sdc, constrained and exceptions pass.
- The bus plan `doc/bus_plan.rst`, generated from the routed database by
  `scripts/bus_plan.tcl`; `make signoff` fails when it differs.
- The scan shift, four-state, SLVT and bus plan checks pass on the routed
  block, and each fails on its bad case (`make check-own`, `make check-own-bad`).
- RTL freeze: the RTL is frozen at commit 2cd255c. The one change after the
  first full RTL (commit e625af2) came from `signoff`'s rtl check on the
  globally routed netlist, which found a hold-register bit that synthesis had
  tied to a constant. The routed databases of runs 05 and 06 were built from
  e625af2 and match 2cd255c by that check. The outline is fixed with the
  freeze.

Open (also in `signoff/pending`):

- drc on the repaired block. The repair stage of run 09 wrote its database
  after extraction, which reorders the routed wires, and 26 wire segments
  went missing from its GDS. The stage now writes only the list of swaps and
  applies it to the database as the flow left it; that version has not been
  run through `make eco` and `signoff` yet.
- One M2 corner spacing fault between two nets, found by `signoff`'s routing
  check and not by the router. Rerouting them in an ECO needed more than the
  machine's 48 GB of memory (run 09).
- runs/signoff.csv holds the figures of run 08, before the repair.
- The IR drop of run 08 counts each SRAM at 8.51 mW: `signoff` adds the 3 mW
  per SRAM of the limits to the SRAM model's own Liberty power of 5.51 mW,
  while the specification assumes 3 mW per SRAM in all. The straps of run 09
  meet 3% even so.
- The size is 1.8 times the statement's estimate of about 50,000 cells; the
  specification's Sizes section gives the count by unit and the reasons.
- One mutant survives: the SRAM read enable stuck at 1. It only adds reads
  whose data nothing uses, so no test at the pins can see it.
- The routed database was synthesized from the RTL of e625af2; the frozen RTL
  of 2cd255c differs only in a bit that synthesis had tied, and `signoff`'s
  rtl check passes the routed netlist against 2cd255c.
- The hand-off views (`make views`) have not been written from a routed block.

## Running

The landing checks are `make ci` (what `.ci/run` calls; the last measured run took about
30 minutes, before its steps ran side by side). They run the testbench, coverage and mutants through `signoff`, the
flow through placement, the constraint and floorplan checks (and the
floorplan check on a damaged copy), and `signoff run --early` on the placed
database, and end with a line `ci: N passed, N failed`. `make signoff`
rebuilds the block from a clean checkout to GDS and runs the whole sign-off
and the project's own checks (`make check-own`, `make check-own-bad`).

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog and KLayout, with the ASAP7
kit of the flow. Make `build/` a link to a folder with room for about 20 GB
before a full run.
