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

![routed block of run 10: signal wires on M2 to M7, the sixteen SRAMs along the north edge](doc/images/menkib_srt_routed.png)

The routed block above is the repaired database of run 10.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

**The block is signed off: `SIGNOFF PASS` (run 10).** It was routed and
streamed to GDS at full size (run 08). A repair stage on the routed database
(`make eco`: threshold-voltage swaps, one hand route edit and added M8 and M9
supply straps; runs 09 and 10) then met the four misses and the routing fault
that run 08 had left, and `signoff run signoff/menkib_srt.toml` passed whole,
in both modes at every corner, on the repaired block, with `signoff/pending`
empty. The figures below come from run 10, on the flow files of commit
91bfe17, unless the row names another run.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 ns | +10.1 ps worst slack, 0 endpoints missing (extracted); -3.1 ps before the repair (run 08) | run 10, `signoff` slack |
| hold at FF (and SS) | met | +2.7 ps at FF, +6.2 ps at SS; -3.6 ps at FF before the repair (run 08) | run 10, `signoff` slack |
| register clock | 100 MHz, asynchronous | constrained as such; crossings bounded to 1 ns (224 ps to spare); `crossings` and `constrained` pass | run 10 |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC of every mode; `sdc` passes | run 10 |
| port budgets | links 450 ps, lanes 550 ps, `evt_sync` 400 ps, register port 4 ns | in the SDC, from the mean clock arrival; `sdc`, `constrained` and `clocks` pass; port-register skew 33.4 ps at SS | run 10 |
| slew | 320 ps | worst 318 ps, 0 pins over (27 over before the repair, run 08) | run 10, `signoff` electrical |
| latency, first stub | at most 76 cycles | 70 cycles in every run | bench, run 10 |
| event span | at most 64 cycles | 64 | same run |
| throughput | 4 stubs per cycle (one per lane) | 4.000 | same run, `test=workload` |
| SLVT share | at most 25% | 5.38% (5,864 of 109,086 cells) (`make check-vt` on the repaired block) | run 10 |
| static IR drop | at most 3% per rail | 2.32% on VDD, 1.47% on VSS (4.33% on VDD before the added straps, run 08) | run 10, `signoff` ir |
| power at the workload | (no limit) | 157.5 mW at TT, of which the sixteen SRAMs take 136.2 mW | run 10, `signoff` power |
| outline | 2:1, long edge south, 52% at the start | 279.72 x 139.86 um die, 52.4% at the floorplan, 57.4% routed | floorplan step, run 01; run 10 |
| size | about 50,000 cells (estimate) | 92,376 after synthesis, 109,086 routed | run 10 |
| DRC, LVS | clean | pass (`signoff` drc runs the deck on 79 of the die's 392 windows; three more draws, `--seed 7`, `11` and `13`, also pass) | run 10 |
| coverage | 90% lines and branches | 97.7% lines, 97.4% branches | run 10 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 100% (20 of 20) | run 10 |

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
- Detailed route with no router violation, fill and GDS (run 08).
- The repair stage on the routed block (`make eco`, runs 09 and 10) and the
  whole sign-off of its result: `SIGNOFF PASS` with 28 checks passed (run 10).
- Hand-off views from the repaired block (`make views`, run 10, into
  `build/views`, not committed): GDS, abstract LEF, netlist, SDC, pin order,
  and SPEF and Liberty for the slow and the fast corner, each corner in an
  openroad session of its own. The fast view's clock-to-output at
  `lane0_data[0]` is 181 ps against 321 ps in the slow view (smallest load and
  slew).
- The bus plan `doc/bus_plan.rst`, generated from the routed database by
  `scripts/bus_plan.tcl`; `make signoff` fails when it differs.
- The scan shift, four-state, SLVT and bus plan checks pass on the repaired
  block, and each fails on its bad case (`make check-own`, `make check-own-bad`).
- RTL freeze: the RTL is frozen at commit 2cd255c. The one change after the
  first full RTL (commit e625af2) came from `signoff`'s rtl check on the
  globally routed netlist, which found a hold-register bit that synthesis had
  tied to a constant. The routed database was built from e625af2 and matches
  2cd255c by that check. The outline is fixed with the freeze.

Open and weak points (`signoff/pending` is empty):

- The IR drop counts each SRAM at 8.51 mW: `signoff` adds the sign-off
  limits' 3 mW per SRAM to the SRAM model's own Liberty power of 5.51 mW,
  while the specification assumes 3 mW per SRAM in all. The limits are kept
  as they stand; the block meets 3% with the larger figure.
- The size is 1.8 times the statement's estimate of about 50,000 cells; the
  specification's Sizes section gives the count by unit and the reasons.
- One mutant survives: the SRAM read enable stuck at 1. It only adds reads
  whose data nothing uses, so no test at the pins can see it.
- The routed database was synthesized from the RTL of e625af2; the frozen RTL
  of 2cd255c differs only in a bit that synthesis had tied, and `signoff`'s
  rtl check passes the routed netlist against 2cd255c.
- Margins are thin: hold +2.7 ps at the SRAM write-data pins of lane 3, pair 0,
  setup +10.1 ps, the worst slew 2 ps under its limit. A top that times the
  block flat may see hold a few picoseconds worse than the block alone.
- The drc check runs the deck on a sample of 79 of the die's 392 windows.
  Four draws passed (the default and seeds 7, 11 and 13); the draws may
  overlap, and the deck has not been run on the whole die at once.
- `make signoff` does not yet rebuild a signed-off block from a clean
  checkout. The block of run 10 was built stage by stage (runs 05 to 10),
  each stage reusing the database before it, and its synthesis read the RTL
  of e625af2. A rebuild of commit 6b20bac from a clean clone (run 11), which
  synthesizes the frozen RTL, routed clean in 1 h 52 min, but after its
  swaps kept a 2.3 ps hold miss at the slow corner, and its repair stage
  stopped at the route edit, whose net is routed otherwise there. No
  sign-off ran on that build.
- The route edit of the repair stage (`flow/eco_route.txt`) names routing
  statements of run 08's detailed route. A rebuild that routes differently
  stops the stage, and the edit must then be found again.

## Running

The landing checks are `make ci` (what `.ci/run` calls; the last measured run, on a
clean clone with its steps side by side, took 29 minutes while a sign-off run
shared the machine). They run the testbench, coverage and mutants through `signoff`, the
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
