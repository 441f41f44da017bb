Menkib-SRT specification
========================

Menkib-SRT sorts the stubs of one phi sector for the track trigger. Eight
links deliver 64-bit stubs, each link already in sort-key order within an
event. The block splits every link into four phi sub-sectors, stores the runs
in sixteen two-port SRAMs, merges the eight runs of each sub-sector through a
tree of two-way merge nodes, and sends each sub-sector on its own output lane.
It is one flat ASAP7 block at 1.0 GHz, and the chip carries four copies.

This document is the plan made exact. Ports, registers and what is seen at
them are in the interface specification. Cycle numbers below count core clock
cycles from the cycle in which ``evt_sync`` is high at the pins (cycle 0 of
the event).

Stub format and sort key
------------------------

=========  ==========================================================
bits       content
=========  ==========================================================
63:48      phi (on the links), sector-local phi (on the lanes)
47:36      radius r
35:0       rest of the stub, passed unchanged
=========  ==========================================================

The link unit replaces phi with the local phi, ``phi - offset`` modulo 2^16,
where ``offset`` is the link's ``PHI_OFFSET`` register as latched for the
event (see Link unit). The sort key is the 28-bit value ``{~r, local phi}``,
and stubs leave in ascending key order: descending radius (ascending inverse
radius), then ascending local phi. The sub-sector, and so the lane, is local
phi bits 15:14.

When two stubs have equal keys, the one from the lower-numbered link leaves
first, and stubs of one link leave in arrival order. This follows from the
merge rule below and is part of the specification.

Event window and output slot
----------------------------

An accepted ``evt_sync`` in cycle 0 opens a window of 64 cycles (0 to 63).
Every link word that is at the pins in a window cycle belongs to that event.
An ``evt_sync`` less than 64 cycles after the last accepted one is rejected:
it is counted in ``SYNC_ERROR_COUNT`` and changes nothing else. Inside the
block events are numbered modulo 4 in the order of acceptance, and the parity
(bit 0 of that number) selects the SRAM half, the run-head set and the merge
tree that the event uses.

Each lane gives every event an output slot of 64 cycles that starts exactly
L = 70 cycles after the event's ``evt_sync``. In cycle 70 the lane raises
``sof`` for one cycle, with ``valid`` high and the event's smallest stub, or
with ``valid`` low when the lane has no stub to send for the event. The
following stubs leave in consecutive cycles, without gaps, until the lane has
sent all of them or reached its truncation limit. The slot ends in cycle 133,
so the lane finishes every event within 64 cycles of its first stub. Outside
the stubs of a slot the lane drives ``valid``, ``sof`` and ``data`` low.

Because accepted ``evt_sync`` pulses are at least 64 cycles apart, the slots
of successive events never overlap, and back-to-back events give a continuous
stream of one stub per cycle on every lane.

Cycle table
~~~~~~~~~~~

The worst case is a stub at the pins in cycle 63 that is the smallest of its
lane. Each row is one register stage.

=====  ===================================================================
cycle  where the stub is
=====  ===================================================================
63     at the link pins
64     link input register, under the link's pins
65     link unit register; drives the link bus across the die
66     run-head set in the lane tile (written through); counts are final
66     leaf node compares and pops into the middle node's FIFO
67     middle node pops into the root's FIFO
68     root pops into the slot FIFO
69     lane output reads the slot FIFO and drives the lane return
70     lane output register at the lane pins: first cycle of the slot
=====  ===================================================================

The window closes with the stage that carries cycle 63's words, so run counts
are final in cycle 66, the same cycle in which the last stub is in its run
head. L = 70 leaves 6 cycles to the specification's limit of 76. They are the
budget for pipeline stations on the link buses or lane returns, each of which
would add one cycle to L. The design has none, so L = 70.

Merge schedule
~~~~~~~~~~~~~~

The trees do not merge while the window is open. Each tree stage works on its
event in a fixed interval, counted from the event's ``evt_sync``:

===================  ==========  =================================
stage                active      cleared at the end of cycle
===================  ==========  =================================
leaf nodes           66 to 129   129 (run-head sets and run counts)
middle nodes         67 to 130   130 (their input FIFOs)
root node            68 to 131   131 (its input FIFOs)
slot FIFO, output    69 to 132   132 (drop counter updated)
===================  ==========  =================================

A leaf pop after cycle 129 could not reach the lane before the slot ends in
cycle 133, so the event's leaves stop there, whether or not the event was
truncated. The next event of the same parity is accepted in cycle 128 at the
earliest. Its first stub is on the link bus in cycle 130, the first cycle
after the sets were cleared, and is in its run-head set in cycle 131, three
cycles after the pins as in the cycle table. The next event of the other
parity starts its leaves in cycle 130 at the earliest. Each SRAM read port is
therefore used by exactly one tree at a time, and no priority between the
trees is needed.

Stubs that an event cut from its slot stay in its tree until the stage is
cleared. They never leave the block.

Units
-----

Link unit
~~~~~~~~~

There are eight link units, each under its own pins. The input register
captures ``data``, ``valid``, ``sof`` and ``tag`` every cycle. Between the
input register and the link unit register, the unit decides whether the word
is accepted, forms the local phi, the sub-sector and the key, and gives the
stub its index within its run. The link unit register drives the link bus to
the four lane tiles: valid, the 64-bit stub with local phi, the sub-sector,
the 5-bit run index and the 2-bit event number.

A valid word is accepted when it is inside a window, its link is enabled for
the event, the core is not in reset, and the link did not have an accepted
word in the previous cycle. The checks and their outcomes are:

===============  ========================================  ====================
check            condition                                 outcome
===============  ========================================  ====================
outside window   valid word while no window is open        dropped, flag set
rate             link enabled, and an accepted word in     dropped, flag set
                 the previous cycle
framing          first accepted word of the window has     kept, flag set
                 ``sof`` low, or a later one has it high
key order        key lower than the link's previous        kept, flag set
                 accepted key in this window
tag              see event control                         kept, flag set
===============  ========================================  ====================

A kept stub with a falling key is merged as it stands: every merge node still
takes the smaller of its two heads, so the lane's output follows the
hierarchical merge of the runs, which the reference model reproduces.

The link unit latches the phi offset once per event, in the cycle in which the
window's first word is in its input register, and uses it for every word of
the window, so one event is never sorted in two coordinate systems. A word of
that first cycle is converted with the register's value directly, which is the
value being latched. The interface specification gives the latch cycle and the
event that a register write applies to (When requests meet).

From release 1.1 each link also has an enable, its bit of ``LINK_ENABLE``
(interface specification, Register map). The link unit holds it for the event
in ``window_enable``, which is loaded from ``link_enable`` in the window's
first cycle (``window_first``), in the same way as ``window_offset``. In that
cycle the unit uses the new value directly, and in the later cycles of the
window the held one. The enable is one more term in ``accept``, so a word of a
disabled link never reaches the link bus or the first-word tag, and the write
stages, run heads, lanes, counters and tag check see the link as one that
sends nothing.

The rate check takes the same enable term as ``accept``. Without it, with
back-to-back events, a link that is enabled in the first and disabled in the
second, and that sends in the last cycle of the first window and the first
cycle of the second, would set its rate flag, because the word before was
accepted. ``window_enable`` has no reset. It is loaded in the first cycle of
every window and read only inside a window, so its value before the first
window after a reset never matters.

The enable adds logic in front of the link unit register but no register
stage. The latency L = 70, the event span of 64 cycles and the throughput of
one stub per cycle on each of the four lanes are therefore those of release
1.0 and do not move.

The link unit counts the stubs of each sub-sector in the window. The count
before a stub is that stub's run index, 0 to 31. A link sends at most 32
words in a window, so no run exceeds 32 stubs.

Event control
~~~~~~~~~~~~~

Event control registers ``evt_sync``, decides acceptance, numbers events, and
gives the link units the window state for the word in their input registers.
It sends the lane tiles a window-start pulse (which latches the truncation
limits) and a window-close pulse aligned with the link unit register that
carries cycle 63's words.

Event control also checks tags. The tag of a link is the tag of its first
accepted word in the window. When the window closes, the reference tag is
that of the lowest-numbered link that had an accepted word, and every other
link whose tag differs gets its ``TAG_MISMATCH`` flag. A link that sent no
word is not checked, so a silent link never sets a flag and a link that is one
event late is caught whenever another link is on time. If link 0 itself is
the late one, the others are flagged instead, which still marks the event.

Write stage and pair hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane tile has four write stages, one per link pair p (links 2p and
2p+1). A write stage takes the stubs of the two link buses whose sub-sector is
its lane. Each taken stub is

* counted in its run's count for its event parity,
* written through into its run-head set when its index is 0 or 1,
* written into the pair's SRAM at address ``{parity, link of the pair,
  index}``.

When both links deliver in the same cycle, the even link is written to the
SRAM at once, and the odd link's stub waits one cycle in the hold register.
Each link is accepted at most every second cycle, so the cycle after a
collision has no new stub and the held stub is written then.

A held stub can be written in cycle 66 while a leaf in the same cycle reads
that address (the stub arrived in cycle 63 as index 2 of its run). The write
stage then does not enable the SRAM read, copies the hold register into the
forwarding register, and returns that word in place of the SRAM's output in
the next cycle. No other read can meet a write of the same address: an event
reads its SRAM half only from cycle 66 on, after its last direct write, and
the next event of the same parity writes that half from cycle 130 on, after
the last read.

Run heads
~~~~~~~~~

A run is the stubs of one link in one sub-sector. Each lane tile has eight run
heads, one per link, and each has two sets, one per event parity. A set holds
D = 2 entries (the stub at the run's head index and the next one), the head
index and the run count.

While the window is open the head index is 0, and indices 0 and 1 are written
through into the set. From cycle 66, a leaf pop shifts the set, advances the
head, and, when the run holds a stub beyond the two in the set, reads index
head + 2 from the SRAM in the same cycle. The word arrives in the set two
cycles after the pop. A refill that returns after its set was cleared is
discarded: every read carries its event number, and the set takes a return
only while its leaf stage is active for that event.

With D = 2 and a two-cycle refill, a run that is popped in every cycle still
has an entry in its set in every cycle: after pops in cycles t and t+1, the
refill issued in t is in the set in cycle t+2. Trial synthesis set D within
the accepted range of 2 to 3; see Sizes.

Merge trees
~~~~~~~~~~~

Each lane has two trees of seven nodes, one for even and one for odd events.
They share the run heads and the SRAM read ports. In a tree, leaf p merges the
two runs of link pair p (even link on the left), middle node 0 merges leaves 0
and 1, middle node 1 merges leaves 2 and 3, and the root merges the two middle
nodes. Each input of a middle node and of the root has a FIFO of two entries
with a registered fill count, next to the node that reads it.

In every active cycle a node

1. finds each input's state: it has a head, or it is finished, or neither;
2. pops the input with the smaller key when both have heads (the left one on
   equal keys), or the only input with a head when the other is finished;
3. pushes the popped stub into the next FIFO, which must have had fewer than
   two entries at the start of the cycle.

An input is finished when the number of stubs the node has popped from it for
this event equals the sum of the run counts below it, whatever else sits
behind. The sums are registered, so the middle nodes see theirs in cycle 67
and the root in cycle 68, the first cycles in which they are active.

Why the slot has no gap
~~~~~~~~~~~~~~~~~~~~~~~

From cycle 66 every unfinished run has an entry in its set (run heads). A FIFO
that its producer filled in the cycle it became active never runs empty while
the producer has stubs left: with a count of 2 the consumer leaves at least
one entry, and with a count of 1 the producer pushes in the same cycle as the
consumer pops. So every node can decide in every active cycle until both its
inputs are finished, the root pushes one stub per cycle from cycle 68, and the
lane output takes one per cycle from cycle 69. The slot therefore has no gap
for any distribution of stubs over links and sub-sectors.

Truncation and drop counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane latches its ``TRUNC_LIMIT`` on the window-start pulse, and the
latched value applies to that event only. The interface specification gives
the latch cycle and the event that a register write applies to (When requests
meet). The register keeps bits 6:0 of a write (interface specification,
Register map), so it holds 0 to 127, and the lane uses a value from 65 to 127
as 64. Note that a write of 128 (0x80) therefore sets a limit of 0, not 64.

The root pushes only while the number of stubs already pushed for the event is
below the limit, so the lane sends exactly ``min(stubs, limit)`` stubs. With a
limit of 0 the root never pushes. The slot still starts, with ``sof`` high and
``valid`` low in its first cycle, and every stub of the event in that lane is
counted as dropped. The leaves and middle nodes run as usual, and what they
hold is cleared with their stages. A truncation sets no flag.

When the lane output's interval ends (cycle 132), the lane adds the event's stub count minus
the stubs sent to its ``DROP_COUNT``. Stubs that arrived after an earlier
event's cut are part of their own event and never affect another one.

Lane output
~~~~~~~~~~~

The lane output reads the slot FIFO of the event's parity in cycles 69 to 132
and loads the output register at the lane pins. The slot FIFOs sit beside the
roots, so the lane return carries only the slot FIFO's head to the output
register. A station on the return would cost one cycle of latency and nothing
else.

Register block and register port
--------------------------------

All configuration and status registers are in the core clock domain. The
register port is on ``reg_clk``. It captures a request, passes it to the core
through a two-flop synchronizer, and the core performs the access and raises
its acknowledge, which returns through a two-flop synchronizer. Address, write
data, write enable and read data are held stable by the four-phase handshake
and cross as qualified data. The core's read-data register is loaded only by
a read and is not reset. The register side takes a new request only when the
synchronized acknowledge is low. From release 1.2 it also takes none while
the host still holds a request that the port has acknowledged, which one
flip-flop records across a register-port reset (interface specification,
Resets). Counters are cleared by a write, never by a
read, and no read has a side effect, so an access that a core reset makes the
core repeat is harmless. The register map and the handshake are in the
interface specification.

From release 1.1 the register block also holds ``LINK_ENABLE`` in eight flops
beside the phi offsets. It has its own write decode at 0x0C, takes bits 7:0 of
the held write data, and is read back on bits 7:0. The held write data is the
qualified data of the existing crossing, so the register adds no new crossing.
The eight ``link_enable`` wires run to the link units as the phi offsets do,
with less logic behind them.

Clocks, resets and modes
------------------------

=========  =========  ============================  =======================
clock      port       period                        domain
=========  =========  ============================  =======================
clk        clk        1.0 ns (func), 10 ns (shift)  everything but the port
reg_clk    reg_clk    10 ns in both modes           register port
=========  =========  ============================  =======================

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, one per domain. Each
passes through a two-flop synchronizer in its own domain and acts as a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous
reset. The effect of each reset alone is given in the interface specification.
From release 1.2 ``rst_n`` also passes a second two-flop synchronizer on
``reg_clk``, which only the register port's record of an acknowledged request
uses: that record is cleared only while both resets are active.

The minimum length of ``rst_n`` is the longer of 40 ``clk`` cycles and four
``reg_clk`` periods (40 cycles at the functional clocks). It must cover the
two-flop reset synchronizer and the full return of a handshake through both synchronizers, so that the register
side sees an acknowledge drop before the core can take the same request again.
The minimum length of ``reg_rst_n`` is four ``reg_clk`` periods, for the same
handshake in the other direction. Every pipeline of the core is cleared by its
valid bits and counters in one cycle of synchronized reset.

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is high. The
block has full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on
``reg_clk``, so no chain mixes clocks. Chains are stitched by placement, and
none ends on the first stage of a synchronizer. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind a wrapper, with their test enable on
``scan_en``. They gate the run-head entries, the FIFO entries and the hold and
forwarding registers by their load enables.

Sizes
-----

The cell count by unit is that of release 1.0. It comes from a hierarchical
mapping of the RTL to the slow-corner RVT cells (``scripts/unit_sizes.tcl``,
summed by ``scripts/unit_sizes.py``). The flow's own flat synthesis gives
92,392 cells and 22,602 flip-flops for the same RTL.

==============  ======  ======  =======
unit            copies  cells   flops
==============  ======  ======  =======
run_head        32      34,720  9,088
node_fifo       48      17,936  6,592
merge_node      56      15,904  0
write_stage     16      7,480   2,256
link_unit       8       4,751   1,800
register_block  1       3,285   723
slot_fifo       8       3,216   1,104
merge_tree      8       2,136   424
lane_output     4       908     264
lane_control    4       680     196
event_control   1       507     95
clock_gate      272     272     0
register_port   1       267     85
other           40      72      8
total                   92,134  22,635
==============  ======  ======  =======

The plan's size rule sets D within 2 to 3 to come nearest the estimate of
about 50,000 cells while each lane sustains one stub per cycle. D = 2 already
gives 92,000 cells, so D = 2 is kept, and D = 3 would add about 17,000 cells
(a third entry in each of the 64 run-head sets). The planned size is corrected
to about 92,000 cells before the flow's buffers and about 100,000 after them.

The count is well above the plan's 55,000 to 60,000 for two reasons. The
library has no two-input multiplexer, so every bit of a run-head, FIFO or node
data mux maps to two or three gates, and the data paths are almost all
multiplexers (run heads and FIFOs take 3.8 and 2.7 cells per stored bit). The
plan also did not count the 64-bit output multiplexer of each of the 56 merge
nodes. These cells are the data path that the function needs.

The RTL of release 1.1 adds one flop to each link unit (``window_enable``)
and eight to the register block (``LINK_ENABLE``), with their select and
decode logic, and release 1.2 adds three flops to the register port (the
record of an acknowledged request and the synchronizer of ``rst_n``). Release
1.2 takes this RTL through the whole flow, and its cell counts are in the
README.

Floorplan
---------

The outline is derived by the floorplan step (``flow/scripts/outline.tcl``)
from the netlist after the scan swap. The die, not the core, is the 2:1
rectangle, with the long edge south and a 2.16 um margin round the core.

==================================  ======================
item                                value
==================================  ======================
standard cells after the scan swap  14,860 um2
SRAMs (16 x 8.36 x 33.6 um)         4,494 um2
core area at 52%                    37,220 um2
core                                275.40 x 135.54 um
die                                 279.72 x 139.86 um
utilization at the floorplan        52.4% (taps included)
==================================  ======================

The four lane tiles stand from west to east in lane order, so the lane returns
never cross. Each tile holds its four SRAMs flush with the north core edge in
two facing pairs (``MY`` then ``R0``), with a 10.8 um channel between the
SRAMs of a pair that their M4 pins face. The tiles are 13.8 um apart, and the
gap between lanes 1 and 2 is 27.6 um wide for the register block. No fences
are used: the timing-driven placer keeps each unit near the SRAMs and pins it
connects to.

The south edge carries the 856 link and lane pins at a 0.288 um pitch, from
west to east link 0 to 7 and lane 0 to 3. The register port, ``evt_sync``,
clocks, resets and scan pins (113 pins) sit in the middle third of the north
edge. The grid runs the rails on M1 and M2, straps on M5 (5.4 um pitch), M6
(5.4 um) and M7 (10.8 um), and a mesh on M8 and M9 (10.8 um) that carries the
block's supply pins. The grid lays every second strap of that mesh, and the
repair stage adds the straps between them on the routed block, since M8 and M9
carry power only. Over each SRAM a macro grid
of M5 straps at 2.7 um ties its M4 supply stripes in. Signals route on M2 to
M7.

Clock tree
----------

The tree is built from ``BUFx12f`` cells. Its nets are routed on M4 to M7,
and the tree is sized for M5 wires. The SRAM clock
pins are taken off the clock net before the tree is built and hung afterwards
on the branch of the write stage beside each SRAM, with delay buffers where
needed, so each SRAM is clocked within a few tens of picoseconds of the
registers it exchanges data with. Run records in ``runs/`` give the latencies.
