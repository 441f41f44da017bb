Run history
===========

This is the account of the block up to run 15, the first whole rebuild from a
clean clone that signed off. Each run that decided something has its own
record beside this page, and ``runs.csv`` gives the table of all runs.

Closed by run 15
----------------

- Specification, interface, reference model and RTL of every unit at full
  size; the testbench's twelve runs pass on Verilator through ``signoff``, with
  coverage and mutants in CI.
- Constraints by mode, the flow through placement with the designed
  floorplan, pin order, SRAM tiles and power grid; CI holds the placed block
  to the floorplan and scan targets and runs ``signoff --early``.
- Clock tree and global route with no overflow and timing met at both corners
  (runs 05 and 06; in run 12 +3.6 ps of setup at the slow corner after the
  slew repair).
- Detailed route with no router violation, fill and GDS (runs 08 and 12).
- The repair stage on the routed block (``make eco``, runs 09, 10 and 12 to
  15) and the whole sign-off of its result: ``SIGNOFF PASS`` with 27 checks
  passed (runs 12 to 15; run 10 passed on the block built stage by
  stage). The stage reads the committed SDC again on the routed block, so
  that the port budgets count from registers chosen on extracted parasitics
  as ``signoff`` chooses them (run 13), and repairs hold to its 5 ps margin at
  both corners, with SLVT clock buffers where no data-path cell is left to
  slow (run 14).
- The full rebuild: one ``make signoff`` on a clean clone of commit 87c09ba
  (run 15, 3 h 22 min) built the block to GDS with nothing reused, ran
  ``signoff`` whole and the project's own checks. Detailed routing took 1 h
  34 min on 12 threads, with a peak of 41.2 GB.
- Hand-off views from the block of run 15 (``make views``, 3 minutes, into
  ``build/views``, not committed): GDS, abstract LEF, netlist, SDC, pin order,
  and SPEF and Liberty for the slow and the fast corner, each corner in an
  openroad session of its own. The fast view's clock-to-output at
  ``lane0_data[0]`` is 180 ps against 319 ps in the slow view (smallest load and
  slew).
- The bus plan ``doc/bus_plan.rst``, generated from the routed database of run
  12 by ``scripts/bus_plan.tcl``; ``make signoff`` fails when it differs, and it
  matched the routed databases of runs 14 and 15.
- The scan shift, four-state, SLVT and bus plan checks pass on the block of
  run 15, and each fails on its bad case (``make check-own``, ``make
  check-own-bad``).
- RTL freeze: the RTL is frozen at commit 2cd255c, and the block of run 12
  was synthesized from it. The one change after the first full RTL (commit
  e625af2) came from ``signoff``'s rtl check on the globally routed netlist,
  which found a hold-register bit that synthesis had tied to a constant. The
  outline is fixed with the freeze.
- Every mutant of the draw is caught: the SRAM model now fails a read of the
  word written on the same edge, which the specification's write stage never
  does, and the read enable stuck at 1 makes that read (run 12).
- A run with the release bars (``signoff run signoff/menkib_srt.toml
  --release``) on run 14's block, with the files of commit 87c09ba, also gave
  ``SIGNOFF PASS`` (28 passed, 24 minutes on 6 cores). Its lock check was not
  applicable in that clone, which has no locked limits beside it. In the
  project's own checkout ``signoff lock`` passes.

Open and weak points after run 15
---------------------------------

- The IR drop counts each SRAM at 8.51 mW: ``signoff`` adds the sign-off
  limits' 3 mW per SRAM to the SRAM model's own Liberty power of 5.51 mW,
  while the specification assumes 3 mW per SRAM in all. The limits are kept
  as they stand; the block meets 3% with the larger figure.
- The size is 1.8 times the statement's estimate of about 50,000 cells; the
  specification's Sizes section gives the count by unit and the reasons.
- Hold margins are a few picoseconds: +4.4 ps at the fast corner
  (``link0_data[36]`` to its link register) and +5.6 ps at the slow corner
  (``scan_in[1]`` to the first register of chain 1). Both start at input
  ports, so they depend on the SDC's input delays, which count from the mean
  clock arrival. The repair stage reads both corners in one session, where
  one register is chosen for each port budget; ``signoff`` chooses per corner,
  and the two read up to 0.9 ps apart (runs 13 and 14). The flow's repairs
  before the routed block still read the budgets from the registers chosen
  after the clock tree, on estimated parasitics, and leave the last of the
  margin to the repair stage. A top that times the block flat may see hold
  a few picoseconds from these figures.
- The drc check runs the deck on a sample of 79 of the die's 392 windows.
  For the block of run 12 three draws passed (the default and seeds 7 and
  11; for run 10 four), and five for run 14's block (the default and seeds
  3, 5, 7 and 11, 15 minutes and 3.9 GB each on 3 cores), which differs
  from run 12's in its threshold-voltage swaps (496 against 399). On run
  15's block, whose GDS has the same shapes as run 14's, the default draw
  and seeds 13 and 17 passed. The draws may overlap, and the deck has not
  been run on the whole die at once.
- The databases are not bit for bit repeatable after the clock tree. In run
  15 the synthesized netlist, placed and clock-tree databases and the route
  guides had the same SHA-1 as in runs 11 and 12, the routed block written
  as DEF was the same file as run 12's, and the final GDS had the same cells
  and shapes as run 14's (``strmcmp``), but the ``.odb`` files from global route
  on and the GDS differ in bytes (run 14 found 1,322 such bytes in the
  global-route database, which were not traced). Nothing in ``make signoff``
  checks the content against a reference.
- The repair stage's route edits (``flow/eco_route.txt``, empty now) belong to
  one detailed route. Any change before detailed routing can bring a new
  routing fault that needs an edit found again from ``signoff``'s routing
  check.

Estimates and what sign-off leaves out
--------------------------------------

The SRAM model (``models/fakeregfile_128x64.sv`` with the kit's Liberty and
LEF) has one typical timing view and no layout. Its paths are therefore timed
with 10% derates on the SRAM's own arcs, and every figure on a path into or
out of an SRAM is an estimate. ``make sram-paths`` reports the worst of them at
the slow and the fast corner on the sign-off parasitics. For runs 14 and 15 it read
+66.2 ps of setup and +5.0 ps of hold into an SRAM (the write data of lane 3's
pair 1 at the fast corner) and +185.0 ps of hold out of one. The SRAM's power
is its Liberty's own figure plus the 3 mW of the specification, so the power
and IR drop figures are estimates too.

The sign-off runs of runs 14 and 15 note what they did not judge:

- ``equiv`` and ``rtl`` compare the netlists with ``scan_en`` held at 0, and do
  not compare the 16 ``scan_out`` ports, which the scan shift simulation
  covers (``make check-own``).
- ``rtl`` is no full proof: 33 of 70,594 compare points (the top bits of the
  write stages' hold and forward data) rest on 20,000 random cycles.
- ``lvs`` traces the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, so no device is extracted, and the SRAMs are taken as their LEF
  pins.
- ``drc`` runs the deck on 79 of the die's 392 windows a draw, and does not
  judge the 17 or 18 rules that stock blocks of the kit also break (63,684
  markers in the default draw).
- ``crossings`` does not search the ``shift`` mode, which only shifts the scan
  chains.
- ``power`` takes its activity from a simulation without cell delays, so
  glitch power is left out.
- ``routing`` holds nets with a non-default rule to the LEF's spacing, not to
  that rule's.
