Menkib-SRT interface
====================

This is what is seen at the ports and registers of Menkib-SRT. The internal
design is in the specification. Cycles are core clock (``clk``) cycles unless
stated, and cycle 0 of an event is the cycle in which its accepted
``evt_sync`` is high at the pins.

Ports
-----

===================  ====  =====  =========  ==========================================
port                 dir   width  clock      function
===================  ====  =====  =========  ==========================================
clk                  in    1                 core clock, 1.0 GHz
rst_n                in    1      async      core reset, active low
reg_clk              in    1                 register port clock, 100 MHz
reg_rst_n            in    1      async      register port reset, active low
evt_sync             in    1      clk        event start, one cycle high
link<i>_data         in    64     clk        stub word of link i (i = 0 to 7)
link<i>_valid        in    1      clk        word is valid
link<i>_sof          in    1      clk        first word of the link in the event
link<i>_tag          in    8      clk        event tag
lane<k>_data         out   64     clk        sorted stub of lane k (k = 0 to 3)
lane<k>_valid        out   1      clk        stub is valid
lane<k>_sof          out   1      clk        first cycle of the event's slot
reg_req              in    1      reg_clk    request, four-phase
reg_we               in    1      reg_clk    1 for a write
reg_addr             in    8      reg_clk    register address
reg_wdata            in    32     reg_clk    write data
reg_ack              out   1      reg_clk    acknowledge, four-phase
reg_rdata            out   32     reg_clk    read data, valid while reg_ack is high
scan_en              in    1                 scan shift enable (0 in functional mode)
scan_in              in    16                scan chain inputs
scan_out             out   16                scan chain outputs
===================  ====  =====  =========  ==========================================

All inputs are sampled on the rising edge of their clock. All outputs come
straight from registers. The south edge carries the links and lanes, from west
to east link 0 to 7, then lane 0 to 3, each bus LSB first, and within a link
the order data, valid, sof, tag. The north edge carries the rest.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

=============================  ==============================================
ports                          budget
=============================  ==============================================
link<i>_*                      450 ps input delay on clk
lane<k>_*                      550 ps output delay on clk
evt_sync                       400 ps input delay on clk
reg_req, reg_we, reg_addr,     4 ns input delay on reg_clk
reg_wdata
reg_ack, reg_rdata             4 ns output delay on reg_clk
=============================  ==============================================

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF, which stand for the repeaters of the stub-distribution channel and a
short wire to them. Delays count from the mean clock arrival at the block's
registers.

Links
-----

A link word is the 64-bit stub with ``valid``, ``sof`` and ``tag``. Each link
sends at most one word every second cycle and takes no backpressure. Within a
window a link's first word has ``sof`` high and carries the event tag, and its
stubs come in ascending key order (see the specification, Stub format and
sort key).

A word is accepted when all of these hold, and dropped otherwise:

* ``valid`` is high,
* the word is in a window: at most 63 cycles after an accepted ``evt_sync``,
  in the same cycle as ``evt_sync`` included,
* the link is enabled for the event (``LINK_ENABLE``, see Register map),
* the link had no accepted word in the previous cycle,
* the core is not in reset.

Inside a window, a word that an enabled link sends in the cycle after an
accepted word is dropped and sets the rate flag, and has no other effect. A
word of a disabled link is dropped without a flag (see Register map).
Framing, key order and tag faults set flags but the word is kept.

A word outside every window belongs to no event, so no enable applies to it.
It sets its link's outside-window flag whatever ``LINK_ENABLE`` holds, as in
release 1.0, and no other flag, even when it follows an accepted word.
Software can therefore still see in ``OUTSIDE_WINDOW`` that a disabled link
sends between windows.

``evt_sync``
~~~~~~~~~~~~

A one-cycle high level on ``evt_sync`` starts an event. It is accepted when no
``evt_sync`` was accepted in the previous 63 cycles, and when the core is not
in reset. A rejected one increments ``SYNC_ERROR_COUNT``. A high level that
lasts several cycles is several pulses, each judged by this rule, so a level
starts an event in its first cycle and in every 64th cycle after it.

Lanes
-----

For each accepted event, lane k raises ``sof`` in cycle 70 and sends the
event's stubs of sub-sector k (local phi bits 15:14 equal to k) in ascending
key order in consecutive cycles from cycle 70, at most as many as the lane's
truncation limit for the event (see Register map and When requests meet). In
cycle 70 ``valid`` is low when no stub is sent. ``data`` is zero whenever
``valid`` is low, and ``valid`` and ``sof`` are low in every cycle that is not
described here.

Bits 63:48 of a lane stub hold the sector-local phi, ``phi - PHI_OFFSET[i]``
modulo 2^16 with the offset of the stub's link i that applies to the event
(see When requests meet). Bits 47:0 are the link's bits.

Order of equal keys: the lower-numbered link first, and within a link arrival
order. Order when a link breaks its key order: the output is the merge of the
eight runs by the fixed tree. Runs of link pairs (0,1), (2,3), (4,5), (6,7)
are merged first, then the pairs (0,1) with (2,3) and (4,5) with (6,7), then
the two halves. Each merge repeatedly takes the smaller head of its two inputs,
the left one on equal keys, and takes the other input's stubs once one input
is empty.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until it sees ``reg_ack`` high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data from the rising edge of ``reg_ack`` until
   ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again right
   after the rising edge of ``reg_clk`` at which it samples ``reg_ack`` low.

A request that arrives while ``reg_ack`` is still high is not taken until
``reg_ack`` has fallen. ``reg_rdata`` is zero after a register-port reset and
otherwise holds the last read's data.

Reading an address with no register returns 0. Writing one has no effect but
is acknowledged.

Register map
------------

Addresses are word addresses. Reset values apply after a core reset.
``LINK_ENABLE`` exists from release 1.1. In release 1.0 the address 0x0C has
no register.

=======  ===================  ====  =====  ===========  =========================================
address  name                 bits  type   reset        function
=======  ===================  ====  =====  ===========  =========================================
0x00-07  PHI_OFFSET[i]        15:0  RW     0            link i's phi offset
0x08-0B  TRUNC_LIMIT[k]       6:0   RW     64           lane k's stubs per event (65 to 127 as 64)
0x0C     LINK_ENABLE          7:0   RW     0xFF         bit i: link i is enabled
0x10-13  DROP_COUNT[k]        31:0  RC     0            stubs lane k did not send, saturating
0x14     EVENT_COUNT          31:0  RC     0            accepted ``evt_sync`` pulses, wrapping
0x15     SYNC_ERROR_COUNT     31:0  RC     0            rejected ``evt_sync`` pulses, saturating
0x18     RATE_ERROR           7:0   W1C    0            bit i: link i sent in consecutive cycles
0x19     FRAMING_ERROR        7:0   W1C    0            bit i: link i's ``sof`` out of place
0x1A     ORDER_ERROR          7:0   W1C    0            bit i: link i's key went down
0x1B     TAG_MISMATCH         7:0   W1C    0            bit i: link i's tag differed
0x1C     OUTSIDE_WINDOW       7:0   W1C    0            bit i: link i sent outside a window
0x20-27  STUB_COUNT[i]        31:0  RC     0            link i's accepted words, wrapping
=======  ===================  ====  =====  ===========  =========================================

Counters and flags follow their cause within a few cycles: ``STUB_COUNT`` and
the link flags within 4 cycles of the word at the pins, ``EVENT_COUNT`` and
``SYNC_ERROR_COUNT`` within 4 cycles of ``evt_sync``, ``TAG_MISMATCH`` by
cycle 69 of the event, and ``DROP_COUNT`` by cycle 135 of the event.

RW registers keep the bits given in the map and ignore the other bits of
``reg_wdata``. RC counters are cleared by any write, whatever the data. W1C
flags are cleared bit by bit by writing 1. Unused bits read as 0.

``TRUNC_LIMIT`` keeps bits 6:0 of a write, so it holds 0 to 127. A write of
0x80 reads back 0, and a write of 0xFF reads back 0x7F. The lane uses a limit
from 65 to 127 as 64. With a limit of 0 the lane sends no stub for the event.
It still raises ``sof`` in cycle 70, with ``valid`` low, and every stub of the
event in its sub-sector is added to ``DROP_COUNT``. No flag is set.

The tag reference is the tag of the lowest-numbered link that had an accepted
word in the window. A link's tag is the tag of its first accepted word in the
window. The tag flags of an event are set within a few cycles after its window
closes, before its slot starts in cycle 70.

After a core reset every link is enabled, so the block behaves as release 1.0.
A link whose bit is 0 for an event (see When requests meet) looks exactly like
a link that sends nothing in that event's window. None of its words in the
window is accepted. Such a word

* is not stored, merged or sent on any lane,
* is not counted in ``STUB_COUNT`` or ``DROP_COUNT``,
* gives the link no tag for the event, so the link is not compared and cannot
  be the reference (with link 0 disabled, for example, the reference is link
  1's tag when link 1 had an accepted word),
* sets none of the link's ``RATE_ERROR``, ``FRAMING_ERROR``, ``ORDER_ERROR``
  or ``TAG_MISMATCH`` bits.

The rate check takes the same enable as the acceptance. A disabled link that
sends in consecutive cycles sets no ``RATE_ERROR``, also when its first word
in the window follows an accepted word in the last cycle of the previous
window.

When requests meet
------------------

=====================================  ================================================
case                                   outcome
=====================================  ================================================
register access while the core is in   waits unacknowledged; performed after the core
reset                                  reset ends, on the reset values
core reset during a transfer           while the core still sees ``reg_req`` high, the
                                       access is performed again after the reset
                                       (harmless: no read has a side effect); once
                                       the core has seen it fall, the access is
                                       complete and the reset sets the register
register-port reset during a transfer  ``reg_ack`` goes low and ``reg_req`` is ignored;
                                       a write the core already took stays written;
                                       a request still held when the reset ends is
                                       taken again only if it was not acknowledged
                                       before the reset (see Resets)
PHI_OFFSET, TRUNC_LIMIT or             applies from the first event whose latch cycle
LINK_ENABLE written during traffic     comes after the write (see below)
counter increment and clear in one     the counter holds that cycle's increment
cycle
flag set and W1C clear in one cycle    the flag stays set
counter read while it increments       returns the value before the increment
both links of a pair in one cycle      both stubs are stored; output order is by key,
                                       then link number
SRAM read and write of one index in    cannot reach the SRAM: the write stage forwards
one cycle                              the held word (specification, Write stage)
stubs with equal keys                  lower link first, then arrival order
=====================================  ================================================

The core takes a register access in one ``clk`` cycle, and a written register
holds its new value from the next cycle. ``PHI_OFFSET`` and ``LINK_ENABLE``
are latched in event cycle 1 and ``TRUNC_LIMIT`` in event cycle 2, and the
latched values hold for the whole event. A write that the core takes before
the latch cycle of an event applies to that event, and one taken in or after
the latch cycle applies from the next event. For example, a ``TRUNC_LIMIT``
write taken in event cycle 1 limits that event, and one taken in event cycle 2
limits only the next one. A ``LINK_ENABLE`` write that clears bit 3, taken in
event cycle 0, disables link 3 for that event, its word at the pins in cycle
0 included. Taken in event cycle 1, the same write disables link 3 from the
next event, and link 3 stays enabled for the whole current event.

A request that a core reset delays or repeats is taken in the first ``clk``
cycle after the core leaves reset.

The cycle in which the core takes an access follows from the handshake. The
port samples ``reg_req`` on a rising edge of ``reg_clk`` and, once the
previous transfer has returned, passes the request to the core on the next
rising edge. The request crosses a two-flop synchronizer, so the core takes the
access in the ``clk`` cycle that starts on the second rising edge of ``clk``
after that. At the functional clock frequencies ``reg_ack`` then rises on the
third rising edge of ``reg_clk`` after the request was passed to the core.

Resets
------

=========  ==================  ===============================================================
reset      minimum length      effect while active and after
=========  ==================  ===============================================================
rst_n      the longer of 40    link words and ``evt_sync`` are ignored, lanes drive 0, every
           ``clk`` cycles and  register returns to its reset value, a register request waits
           four ``reg_clk``    unacknowledged; events in flight are lost; the first
           periods             ``evt_sync`` after the reset is accepted whatever came before it
reg_rst_n  4 reg_clk cycles    ``reg_ack`` and ``reg_rdata`` are 0 and ``reg_req`` is ignored;
                               the core's registers and traffic are not affected
both       the longer of the   as each alone, but a request held high across both is taken
           two                 again (see below); the port takes requests once both are
                               released
=========  ==================  ===============================================================

Each reset is synchronized by two flip-flops in its own domain, so the logic
enters reset on the second rising edge of its clock at which the reset input
is sampled low, and leaves it on the second edge at which it is sampled high.
Link words and ``evt_sync`` at the pins within two cycles of either reset edge
may or may not be taken. From the third cycle after the reset input rises,
every word is handled as described above. Lanes start with all outputs low,
and the first event after a core reset is numbered 0. In the same way
``reg_ack`` can still rise on the first two rising edges of ``reg_clk`` at
which ``reg_rst_n`` is sampled low. Such an acknowledge counts like any other,
and its request is not performed again.

A register request that the host still holds high when a register-port reset
ends is taken again only if the port had not acknowledged it before the
reset. Such a request is passed to the core on the third rising edge of
``reg_clk`` at which ``reg_rst_n`` is sampled high, and is then performed and
acknowledged like any other. A request whose acknowledge the port showed
before the reset is neither performed nor acknowledged again, and the port
takes the next request once it has sampled ``reg_req`` low. A request that
the core had already performed when the port was reset, but whose acknowledge
the port had not shown, is performed a second time, so a W1C clear or a
counter clear cut off in that way acts twice.

The port keeps that record in a flip-flop that neither reset alone clears.
Both resets together clear it, so that it has a value after power-up, where
both must be applied together. A request held high across a reset of both
domains is therefore taken again once both resets end, as after power-up,
even if it was acknowledged before. A host that is not reset with the block
must lower ``reg_req`` before a reset of both domains ends, or it takes the
repeated request's acknowledge as the answer to its next one.
