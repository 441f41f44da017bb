Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it. Each row gives the failing case, its severity, the fix in the
specification (or the reason for none), and the test or run in this project
that covers it. Bench runs are named by their ``+test=`` argument. A row whose
test or run has not been made yet says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 34 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back events with more than 64 stubs in one lane. With one merge
       tree, the next event climbs three levels after the cut and slips its
       slot by two cycles per event.
     - high
     - Two trees per lane, one per event parity, sharing run heads and read
       ports. Each tree stage also works on a fixed interval after its event's
       ``evt_sync`` (specification, Merge schedule), so a cut never delays the
       next event.
     - bench ``truncation``
   * - R2
     - Both links of a pair send their last word in cycle 63 into one
       sub-sector, and the held word is the lane's smallest stub. Tying the
       run-head write to the serialized SRAM write adds a cycle.
     - medium
     - Both stubs go into their run heads and counts in the arrival cycle.
       Only the SRAM write waits in the hold register, and a read of the held
       word in cycle 66 is forwarded from it.
     - bench ``latency``
   * - R3
     - A truncated event is cut while the next event of the same parity has
       already written its first stub into a released run-head set, and
       refills issued before the cut return after it.
     - high
     - Events are numbered modulo 4 and every SRAM read carries the number.
       The leaves of an event stop in cycle 129 and its sets are cleared
       then, one cycle before the next same-parity event can write them, and
       a return is taken only while its set's leaf stage is active for its
       event. The FIFOs above the leaves are flushed stage by stage before the
       next event of their parity can reach them, so they need no number.
     - bench ``cut``
   * - R4
     - The limit is lowered during an event, or set to 0 or 65, and a kill
       that fires only on equality never fires or overruns the slot.
     - high
     - The limit is latched per event at the window start, values above 64
       act as 64, and the root pushes only while its count is below the
       limit. A limit of 0 sends no stub and counts all as dropped.
     - bench ``limits``
   * - R5
     - A core reset starts while the register side captures read data, or
       ends while ``reg_req`` is still high, so a read of B returns A's data.
     - high
     - The core's read-data register is loaded only by a read and is not
       reset. The register side takes a new request only when the
       synchronized acknowledge is low. The core reset lasts at least 40
       ``clk`` cycles, and no read has a side effect.
     - bench ``resets``
   * - R6
     - A node that needs an empty input to call it finished stalls, or mixes
       the next event's entries into this slot, when the next event's early
       stubs sit behind.
     - medium
     - An input is finished when its popped count equals the sum of the run
       counts below it. With the fixed merge schedule no entry of another
       event can sit behind.
     - bench ``skew``
   * - R7
     - The SRAM pin channels hold about 450 um2 of rows per tile, while run
       heads, muxes, write stages and hold buffers need about 1,200 um2.
     - medium
     - Only write-stage registers and SRAM hold buffers sit in the channels.
       Run heads and leaves form a block south of each SRAM pair.
     - placement, global and detailed route (runs 01, 06, 08): no overflow,
       28.8% track usage at global route, clean detailed route. ``make
       channel-use`` on the routed block (run 08) finds standard cells on
       952 um2 of the eight channels' 2,903 um2 (33%): write stages 282 um2,
       run heads 247 um2, repair and clock buffers 202 um2, SRAM wrappers
       123 um2, the rest under 60 um2 each.
   * - R8
     - The size table left out run-head muxes and the flow's hold buffers,
       and sizing from the netlist before the scan swap adds about five
       points of utilization.
     - medium
     - Planned size corrected by the first synthesis, D chosen by the sizing
       rule, outline sized from the netlist after the scan swap.
     - first synthesis: 92,392 cells, D = 2 kept (specification, Sizes);
       outline from the scan netlist (specification, Floorplan)
   * - R9
     - With the output FIFO at the lane pins, the lane return lies inside the
       root's one-cycle loop.
     - medium
     - Slot FIFOs, their counts and the limit check sit beside the roots. The
       lane return carries only the slot FIFO's head to the output register.
     - placed and global-route timing at the slow corner (runs 01, 06): the
       worst setup slack over all paths, root loops included, is +2.4 ps
       placed and +0.7 ps after global route. Routed and extracted
       (``signoff`` slack, runs 08, 10 and 12): the one miss of run 08
       (-3.1 ps) was on the core reset path, not in a root loop; on the
       repaired block of run 10 the worst setup slack is +10.1 ps (a run head
       to a write stage's clock gate), and the worst path from a root input
       FIFO's head to the slot FIFO beside the root has +16.6 ps. On the
       clean-clone rebuild of run 12 that root path is the worst of the
       block, at +17.0 ps (lane 2's odd root input FIFO to its slot FIFO's
       clock gate), and it stays so after the repair stage of runs 14 and 15.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 34 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A truncated event keeps reading one SRAM until its kill while the next
       event's leaf needs that SRAM for its first refills, which leaves a gap
       in the next slot.
     - high
     - Every event's leaves stop after cycle 129, the last cycle whose pop
       can reach the slot, truncated or not. The next event's leaves start in
       cycle 130 at the earliest, so the read port is never shared.
     - bench ``cut``
   * - S2
     - With a low limit, a kill during the window lets stubs that arrive
       later climb past the limit, or miscounts the drops.
     - high
     - No tree pops before the window has closed and its counts are final.
       The limit stops the root, and the drop count is the event's stub count
       minus the stubs sent, taken at the end of the slot.
     - bench ``limits``
   * - S3
     - A phi offset written during a window splits one event between two
       offsets and flags a healthy link's key order.
     - medium
     - Offsets are latched once per event, in event cycle 1, and limits in
       event cycle 2 (interface, When requests meet). A write taken before
       the latch cycle applies to that event, a later one from the next.
     - bench ``registers``
   * - S4
     - A link that runs one event late passes a check that sees only its own
       tags, and an increment check flags a link that skipped an event.
     - medium
     - Event control compares the first tag of every link that sent a word
       with that of the lowest-numbered such link when the window closes.
     - bench ``errors``

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 34 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan lets the trees merge during the window. A tree that merges
       early needs the read port while the other tree is in its slot, and a
       starved refill can leave a run-head set empty when the slot starts,
       which gives a gap that no fixed FIFO depth rules out.
     - high
     - The trees start at the window close (cycle 66) and run on a fixed
       schedule. From then on every set, FIFO and node keeps one stub per
       cycle moving (specification, Why the slot has no gap), and L stays at
       70 because the last stub of a window is what sets it anyway.
     - bench ``workload`` and ``latency``

Second reading of change C1
---------------------------

Change C1 was read once more against the statement of work: the
specification, the interface and the RTL, with no simulation. The cases
tried (back-to-back events, one link or one SRAM carrying a whole lane,
refills against a pop in every cycle, the pair hold against refills, limits
0, 1, 63 and 64, rejected and post-reset ``evt_sync``, a last word in cycle
63) held. The three findings were all in the documents, and the frozen RTL
stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 34 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1.1
     - A ``TRUNC_LIMIT`` write of 128 (0x80) or 256 keeps bits 6:0, reads
       back 0 and sends nothing, while the specification said that any value
       above 64 acts as 64.
     - medium
     - The rule is stated once, as the RTL does it: bits 31:7 of the write
       are ignored, 65 to 127 act as 64, and 0 sends no stub and counts every
       stub as dropped (interface, Register map).
     - bench ``limits``: writes of 0x80 and 0xFF, their read-back (0x00 and
       0x7F) and the lane output and drop count of the next event
       (commit a7a8800)
   * - C1.2
     - The latch cycles were given twice and disagreed for a write taken in
       event cycles 0 and 1: the window start (cycle 0) in the
       specification, event cycle 2 for ``TRUNC_LIMIT`` and cycle 1 for
       ``PHI_OFFSET`` in the interface and the RTL.
     - medium
     - Each latch cycle is stated once, in the interface (When requests
       meet), and the specification refers to it.
     - bench ``limits``: a limit write taken in event cycle 1 and one in
       cycle 2; bench ``registers``: an offset write taken in event cycle 0
       and one in cycle 1; each checked against the event it applies to,
       with the take cycle asserted from the handshake (commit
       a7a8800)
   * - C1.3
     - The Merge schedule said that the next same-parity event's first stub
       reaches the run heads in cycle 130, while the cycle table gives 131
       for a word at the pins in cycle 128.
     - low
     - Corrected to cycle 131 (on the link bus in cycle 130).
     - document change only (commit a7a8800); bench ``workload``
       runs back-to-back events through it

Review of change C2
-------------------

Change C2 adds the per-link enable ``LINK_ENABLE`` in release 1.1, as a
functional ECO on the routed block of release 1.0. One independent review
read the plan of the change against the statement of work, with the
interface, the RTL of the link unit, the register block, event control and
the top level, the ECO's sign-off configuration and the sign-off command's
notes on ECOs and on its frozen check. Nothing was run. These cases held:

* the latch cycle is that of ``PHI_OFFSET`` (a write taken in event cycle 0
  applies to that event, one taken in cycle 1 from the next),
* a disabled link reaches no write stage, SRAM, hold register, run count, tag
  entry or counter,
* one or both links of a pair disabled, or every link, is the case of silent
  links that release 1.0 already handles,
* a core reset returns the register to 0xFF, and a register-port reset leaves
  it alone,
* latency, throughput and the lane schedule do not change,
* the enable wires follow the route of the phi offsets with less logic,
* the register is written from ``wdata_held[7:0]``, which the existing
  crossing entry covers.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 34 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO must route its changed nets on the routed block of release
       1.0. In run 09 the detailed router, started after the wires of 36
       nets were destroyed, went over the whole block and was killed at
       47.8 GB on this 48 GB machine. The full route of release 1.0 already
       peaks at 41.7 GB (run 16).
     - high
     - The changed nets are routed in a scratch session from a DEF in which
       every unchanged net is held as special wiring, and their wiring is
       spliced back into the database. The route's peak memory and time are
       measured on a copy of the release 1.0 database before the stage is
       built, and it never runs beside another route.
     - trial route of the changed nets on a copy of the release 1.0 block,
       with its peak memory and time (run 17: two rounds, 0 router
       violations, peak 21.3 GB, 36 min), then the ECO's whole sign-off (run
       18), which found corner and end-of-line spacing violations and
       shorts against held wires. Run 19 showed the cause: the router's rule
       check does not apply corner spacing between a wire and special
       wiring of another signal net, but does apply every rule to plain
       wiring marked FIXED, which the router never rips up. The route stage
       now holds the nets near the changed nets' guides that way (22,487
       nets) and every other one as special wiring, checks that no held net
       changed, and checks the spliced route with the router's own rule
       check: 0 violations, peak 39.4 GB, 44 min at 10 threads, run alone,
       below run 09's 47.8 GB but with only 8 GB of the machine to spare.
       The ECO's whole sign-off then passed (run 19: ``routing``, ``drc``
       and ``lvs`` clean).
   * - E2
     - Copying the fan-in cones of the changed registers, the usual form of
       a functional netlist patch, takes in every flop that depends on
       ``accept`` (54 per link unit, with both phi subtractors and the key
       comparator). About 3,000 cells are replaced, among them the SLVT
       cells that closed the worst reset path of release 1.0 into
       ``run_count``, and a size target set from the RTL change fails.
     - high
     - The netlist is patched at the smallest point: in each link unit the
       held enable, its select and one gate on the acceptance net and on the
       rate check, and in the register block the register, its decode at
       0x0C and an OR into bits 7:0 of the read-back. The patched block is
       proved equivalent to the resynthesized patched RTL, and the size
       goals of the ECO's sign-off come from a trial run of the patch.
     - the equivalence check of the ECO's sign-off
       (``signoff/menkib_srt_link_enable.toml``) against the resynthesized
       patched RTL, its size figures (cells added, cells moved) against the
       configuration's goals, and setup at SS on the ``run_count`` paths.
       Run 18: equivalence 6 of 6 and the size goals (98 cells added, none
       moved or removed) passed; setup at SS failed on the new register's
       reset path (-254 ps), and the ``run_count`` paths were not judged
       apart from it. Run 19: equivalence 6 of 6 and the goals passed, and
       setup at SS is +8.3 ps, on a ``run_count`` path of link 2 (from the
       core reset through the new acceptance gate), after 11 swaps to SLVT
       on the setup paths; every swap of run 19 went from LVT or RVT, so no
       SLVT cell of release 1.0's repair changed.
   * - E3
     - The register test of release 1.0 reads every address from 0x00 to
       0x2F against the model and writes all ones to a list of unmapped
       addresses that starts at 0x0C. On release 1.1 it reads 0xFF at 0x0C
       and fails, so the bench of release 1.0 cannot run unchanged.
     - medium
     - The testbench patch (``eco/link_enable_tb.patch``) adds
       ``LINK_ENABLE`` to the model (RW, mask 0xFF, reset 0xFF) and removes
       0x0C from the unmapped list. Every other test of release 1.0 runs
       unchanged.
     - the bench of release 1.0 on the patched RTL and on both netlists of
       the ECO (gate simulation in the ECO's sign-off). Runs 18 and 19: bench
       and gate simulation (24 of 24) passed.
   * - E4
     - The ``[frozen]`` check fails its placement item for every start cell
       that is moved or removed, and the plan listed only the added flops
       (under the clock tree). The patch removes at least the gates that it
       replaces.
     - medium
     - The patch inserts its gates between a net's driver and its loads, or
       in front of one load, so it removes no cell and a gate that is dead
       after the patch does not arise. The ``[frozen]`` table lists the
       sixteen added flops under ``except`` with that reason, and the size
       goals hold cells removed and cells moved at 0. The fill cells under
       the new cells are replaced, which the placement item does not count.
     - the ``[frozen]`` table and the goals of the ECO's sign-off. On the
       trial of run 17 the check counted 98 cells added and none removed or
       moved, and failed only the clock-tree item on the sixteen flops
       before they were listed. Run 19: the table passed whole (98 cells
       added, none removed or moved, 28 swapped between threshold-voltage
       variants), and so did the goals.
   * - E5
     - Events N and N+1 back to back, link 3 disabled for N+1 by a write
       taken in event cycle 40 of N, and link 3 sending in pin cycles 63 and
       64. The word of cycle 63 is accepted in N. The word of cycle 64 is the
       first of N+1 and is not accepted, but the rate check (valid, window
       open, accepted in the previous cycle) sets ``RATE_ERROR[3]``, which a
       silent link never does.
     - low
     - The rate check takes the same enable term as the acceptance
       (specification, Link unit).
     - bench ``enable_timing`` (run ``+test=skew +seed=4 +then=enable_timing``),
       a disabled link sending back to back across an event boundary. It
       passes on the patched RTL and fails on release 1.0's.

Review of change C3
-------------------

Change C3 is the register-port repair of release 1.2: a flip-flop without a
port reset records a request that the host has seen acknowledged, and the
port does not take that request again while the host still holds it. One
independent review read the change against the statement of work, with the
interface (Register port, When requests meet, Resets), the patched RTL of
the register port, the register block and the top level. It ran directed
testbenches and reset sweeps of its own in Icarus and Verilator (2,364 cases
at a 10 ns ``reg_clk``, 484 each at 13.7 ns and 25 ns) on the first form of
the change, in which a core reset alone cleared the record. These cases
held:

* a port reset alone at every offset of two transfers, with the host keeping
  its request 0 or 20 cycles: one acknowledge per request, no lost write,
* a core reset alone at every offset: the only repeat is the documented one,
  taken in the first ``clk`` cycle after the core's reset,
* the stated cycles of a request that the port takes again after a port
  reset, at all three ``reg_clk`` periods,
* a host that lowers ``reg_req`` during a reset, and back-to-back requests,
* power-up with ``reg_req`` high from power-up, in every order of release,
* four-state simulation with no unknown control output.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 34 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A port reset and a core reset one after the other, either order, both
       of minimum length, while the host keeps an acknowledged write. The
       core reset cleared the record, so the port took the request again
       after the later reset, acknowledged it a second time, and the host's
       next write was lost (75 of 101 offsets failed with the port reset
       first, 61 of 101 with the core reset first).
     - medium
     - Only both resets active together clear the record. A reset of one
       domain alone never lets a held request be taken again, and power-up,
       where both resets must be applied together (integration notes,
       Resets), still gives the record a value.
     - bench ``port_held`` (run ``+test=registers +seed=6 +then=port_held
       +then_seed=24``), one reset of each domain in either order while the
       host keeps a read. It fails on the first form of the change (two
       mismatches) and passes on the final one, where it also catches the
       mutant that inverts the port reset in the clearing term.
   * - P2
     - Both resets together while the host keeps an acknowledged request. The
       record is cleared as at power-up, so the request is taken and
       acknowledged again, and a host that is not reset with the block takes
       that acknowledge as the answer to its next request.
     - low
     - None in the RTL: the block has no power-on input, so a reset of both
       domains cannot be told from the first one after power-up, and a
       request held across that must not wait forever. The interface
       (Resets) and the integration notes (Resets) ask such a host to lower
       ``reg_req`` before a reset of both domains ends.
     - documented; no bench run holds a request across both resets
