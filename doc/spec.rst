Agama-PBUF specification
========================

Agama-PBUF is the packet buffer of the switch-fabric interface chip. Packets
arrive from the ingress classifier as 32-byte cells on one 128-bit link, are
striped cell by cell across the eight banks of an external RLDRAM, and are
read back and reassembled per queue in four slices, one for each egress port.
The block is built in IHP SG13G2 and signed off at the slow corner (1.08 V,
125 C) with a 135 MHz core clock. Ports and registers are listed in the
Agama-PBUF interface document, which this page does not repeat.

Levels and sizes
----------------

=================  ==============  =========  =============  ===========  ===========  ==============
level              module          instances  planned cells  synthesized  placed       SRAMs
=================  ==============  =========  =============  ===========  ===========  ==============
top                ``pbuf``        1          14,000 own     29,186 own   39,632 own   2 (bank maps)
partition          ``pbuf_slice``  4          15,000 each    13,010 each  18,488 each  4 each (cells)
whole design                                  74,000         81,226       113,584      18
=================  ==============  =========  =============  ===========  ===========  ==============

Synthesized and placed counts are those of the sign-off run Release 1.1, placed
cells without fill and with the slices' own counted in each slice. The top's
own logic is about twice the first estimate. Its registers (about 6,400)
hold the ingress cell buffer, eight scheduler contexts, the free-word map,
the pipes and repeaters, the pass-through stages and the register file.

Every SRAM is an ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 18 in all. Each is used
with port A for writes and port B for reads, both on ``clk``. The parameter
``QUEUES`` (queues per egress port) is 32, the setting that brings the
slice's synthesized count nearest its plan. It is the one parameter that
moves the slice's size, and may lie anywhere from 8 to 32.

Normal operation
----------------

Ingress
~~~~~~~

A cell is two accepted beats on the ``in_`` link. ``in_start`` is read on
every beat, and a beat with it starts a packet, also on a cell's second
beat. ``in_end`` and ``in_bytes`` are read on a cell's first beat, and
``in_queue`` on the packet's first. The ingress unit holds up to four cells,
so ``in_ready`` stays high while the write side keeps up.

A packet is accepted when it has from 1 to 48 cells, every cell but the last
carries 32 bytes, and the last carries 1 to 32. Its length in bytes is
``32 * (cells - 1) + bytes of the last cell``. A packet that breaks a rule
is dropped whole and counted once, by the first error seen:

======================================  =================  =================
error                                   counter            seen at
======================================  =================  =================
a beat with ``in_start`` while a        ``DROP_FRAMING``   that beat, which
packet is open (the open packet is                         starts the next
dropped)                                                   packet
beats without ``in_start`` while no     ``DROP_FRAMING``   the first such
packet is open (discarded up to the                        beat
next ``in_start``, counted once a run)
a 49th cell, whatever its byte count    ``DROP_LONG``      its first beat
a byte count of 0 or above 32, or a     ``DROP_BYTES``     that cell
cell before the last with fewer than
32 bytes
the port holds ``PORT_LIMITk`` or more  ``DROP_LIMIT``     the packet's
map words                                                  first beat
======================================  =================  =================

The beats of a dropped packet are still taken, up to its end or to the next
``in_start``. Its map words return to the free pool one a cycle, and its
port's count of words falls at once. Whether cells of a dropped packet that
ingress took before the error are written is free. ``CELLS_IN`` counts those
written, and none is read. A first beat that breaks both the port limit and
the byte rule counts as ``DROP_LIMIT``, and the beats after a core reset up
to the first ``in_start`` count as one ``DROP_FRAMING``.

``in_ready`` comes from a register. It is low when ``CTRL.enable`` is low,
when the four-cell buffer could overflow counting the beats already on their
way, and when fewer than two map words are free unless the next beat cannot
need one. A full buffer therefore applies back-pressure and drops nothing.

Write wheel and bank map
~~~~~~~~~~~~~~~~~~~~~~~~

Each cell is written to the RLDRAM at a write slot (see Command slots). Its
bank is the first bank, counting from the one after the last bank written,
that is free at that slot (see Bank timers), is not reserved for the next
read, and is not held for a forced refresh (see Refresh). Its address within the bank is ``{map word, slot}``: the map word that
lists the cell's bank (8 bits) and the cell's position in that word (4
bits). Map words are owned by one packet at a time, so addresses never
collide and need no free list of their own.

The bank-map store is two 256 x 32 SRAMs side by side, giving 256 words of
64 bits (bits 31:0 in the low SRAM). A packet's first map word is its
header. Cells 0 to 9 are listed in the header, cells 10 to 25, 26 to 41 and
42 to 47 in continuation words:

==========  =======  =========================================================
word        bits     field
==========  =======  =========================================================
header      63:57    queue tag (port in 6:5, queue below; unused high bits 0)
header      56:46    length in bytes minus one
header      45:38    next word (continuation), valid when length > 320 bytes
header      37:30    next packet in its port's order list
header      29:0     banks of cells 0 to 9, cell 0 in bits 2:0
continue    63:56    next word
continue    55:48    zero
continue    47:0     banks of up to 16 cells, first in bits 2:0
==========  =======  =========================================================

The next-packet field spans bits 31:30 of the low SRAM and bits 5:0 of the
high one, and a link is written with the SRAM bit mask on both SRAMs in one
cycle, without a read.

Free words are kept in a 256-bit map in flops. A word is taken with the
first beat of a packet and of its cells 10, 26 and 42. A word returns to the
map in the cycle after the read command of its last listed cell is issued,
or when its packet is dropped. The header is written once the packet's last
cell has been written, and a continuation word once it is full or the packet
ends. The map store's write port therefore takes at most one word write and
one link write for every two cycles of one-cell packets, and it must never
be asked for a third write per packet.

Each port's map words in use are counted, for ``PORT_LIMITk``. A packet
whose first beat is taken in the cycle of the read command that frees one of
the port's words may be judged with or without that word.

Order lists
~~~~~~~~~~~

Each complete packet is appended to the order list of its egress port. At
the ``PORT_LIMITk`` reset value of 256 a stalled port can take every map
word, and ingress then stops for all ports until it drains. A stalled port
delays only its own packets when the port limits leave the other ports free
words. Head and tail of each list are in flops and the last packet is found
by comparing them, never from a null link. An append writes the new packet's
number into the tail's next-packet field.

The scheduler reads each port's head header ahead of admission into a
header register of its own. Two rules keep the two SRAM ports apart, since
the SRAM has no conflict handling:

* A read of a word that the write port writes in the same cycle waits one
  cycle.
* A link write to the word held in a port's header register is copied into
  that register's next-packet field. So when the head packet is admitted in
  the cycle that a packet is appended behind it, the appended packet becomes
  the head; when the list held one packet and an append meets its admission,
  the list ends with the appended packet alone.

A read of the bank-map store returns its data in the next cycle. A header
register counts as holding a word from the cycle its read is issued, so a
link write to that word in the following cycle is merged into the data as it
is loaded. A packet's map writes take the write port in order: its
continuation words, its header, then its link. Each list has a valid flag
beside its head and tail, and an append to an empty list sets both and
writes no link.

Read scheduler
~~~~~~~~~~~~~~

A window of eight packet contexts replays the bank maps. Each context holds
one packet's queue tag, length, current and next map words and position,
and offers its next cell as a pending request.

A port's head packet enters the window when a context is free, its slice has
credit for all of its cells, and no packet of the same queue is in the
window. At most one packet enters in a cycle, the ports taking turns. The
same-queue rule keeps the cells of one queue in order all the way to the
slice, which makes reassembly deadlock-free, since every packet that enters
the window has its cells' buffer reserved.

The scheduler picks the oldest pending request whose bank will be free at
the read slot, using the bank timers and an 8 x 8 age matrix (a context is
older than another if it entered the window earlier). The pick is made two
cycles before its slot and reserves that bank, so that the write and the
refresh decided in between avoid it. This decision is fixed at one cycle:
for a read slot *S* it is computed in cycle *S - 3* from registered inputs,
and its reservation holds from *S - 2*, when the write for *S - 1* is
decided. A packet enters the window in the cycle after the previous
packet's last cell is picked, which keeps one queue of one-cell packets at
full rate.
A context fetches its next continuation word as soon as it loads the
current one, so no cell waits for a word.

Each read command pushes a tag (slice, queue, end of packet, bytes of the
cell) into a FIFO of 16 entries, which matches each returned cell with its
slice.

Command slots
~~~~~~~~~~~~~

Cycles after the core reset alternate between write slots and read slots.
Which of the first two cycles after the release of the synchronized reset is
the first write slot is free. A write command goes only in a write slot and
a read command only in a read slot, so each side issues at most one command
in any two cycles, and a slot that one side leaves idle stays empty. A
write's data follows as two beats in the next two cycles, and a read's data
returns as two beats in consecutive cycles, so neither data path ever
carries two beats in one cycle.

A refresh goes in the PHY's second command slot of a read slot's cycle,
with or without a read. It is never tied to a read, so refresh goes on when
reads stop (for example when every egress port is stalled and no packet can
enter the window).

Bank timers
~~~~~~~~~~~

Eight bank timers count the row cycle ``ROW_CYCLE`` (``trc``, 2 to 6, 3
after reset for a part with a 20 ns row cycle). After a read or write to a
bank in cycle *c*, the next command to that bank goes no earlier than cycle
*c + trc*. A refresh is issued half a cycle late, so after a refresh in
cycle *c* the next command or refresh to the bank goes no earlier than
*c + trc + 1*. ``trc`` must be at least the part's row cycle divided by the
clock period, rounded up; every two activations of one bank are then at
least a row cycle apart in nanoseconds, the refresh's offset included.

A new ``ROW_CYCLE`` applies to the commands decided after the write lands (a
read three cycles before its slot, a write one cycle before). A bank already
in its row cycle keeps the count it started with.

Refresh
~~~~~~~

Refresh runs in rounds of ``REFRESH_INTERVAL`` cycles, the first starting
when the core reset ends. A write that changes the stored
``REFRESH_INTERVAL`` starts a new round. Each bank is refreshed once a
round, in any order. A refresh goes to a bank not yet refreshed in the round
that is free at the refresh's slot and is none of the following:

* the bank of this cycle's read,
* the bank reserved for the next read,
* a bank that holds the next cell of a packet in the window,
* the bank of the first cell of a port's head packet.

When the read slots left in a round are no more than the banks not yet
refreshed plus three, refresh is forced. The last two rules are then
dropped, the banks still to be refreshed take no new read or write, and each
read slot's cycle refreshes one of them that is free. ``FORCED_REFRESH``
counts every refresh issued while forced. A forced refresh can cost a read
or a write slot. Forcing at the last slot alone is not enough, because the
reads and writes issued just before it can still hold the last banks in
their row cycle. With the three slots of margin and the banks held, every
bank is refreshed exactly once a round, whatever the traffic.

Read return
~~~~~~~~~~~

Returned beats are registered at the north edge, then once more above each
slice, and reach the slice's ``cell_`` inputs with the tag's queue, end flag
and byte count on both beats. The return runs north to south across the
pass-through bus.

Reassembly slice
~~~~~~~~~~~~~~~~

The four SRAMs of a slice share one address and each holds 32 bits of every
beat, forming a 256 x 128-bit buffer of 128 cells (address ``{cell, beat}``).
A free list of cells and a 128-entry next-cell list are in flops, with each
cell's end flag and byte count. Each queue has a head, a tail and a count
of complete packets. Cells of one queue arrive in order, so each arriving
cell is linked behind its queue's tail, and the count grows when an end cell
is written.

The egress arbiter picks, round robin, a queue whose head packet is
complete, and sends that packet whole on the ``eg_`` port. The arbiter
chooses a packet as soon as the one before it starts to be read from the
slice's buffer, which runs up to five beats ahead of the port, so the round
robin covers the queues whose head packet is complete at that choice. While
``ctl_eg_enable`` is low, a packet's first beat waits in the slice's output
queue, so a packet chosen before the bit fell starts only when it is set
again.

A cell is two beats, and a packet's last cell of 16 bytes or fewer is one
beat. A cell is freed, and a credit returned to the top, when its last beat
is taken. A complete packet's first beat leaves at most six cycles after its
last cell is written into the slice, when no other packet of that port is
complete or being sent and ``ctl_eg_enable`` stays high. At the top's ports
this is at most nine cycles after the last read-data beat of that cell is on
``rld_rdata``.

Pass-through
~~~~~~~~~~~~

``pt_in`` reaches ``pt_out`` through exactly two register stages, placed
about a quarter and three quarters of the way across the die. The stages
have no reset, since the bus carries data whose latency is set by the
neighbours' budgets.

Register port
~~~~~~~~~~~~~

The register file lives in the core domain. ``cfg_req`` is registered on
``reg_clk`` and synchronized into the core by two flops. The core carries
out the access, holds the read data in flops without reset, and raises its
acknowledge, which is synchronized back by two flops on ``reg_clk`` and
drives ``cfg_ack``. When the core sees the request low it lowers its
acknowledge. ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` are held by the
handshake while the core reads them, and the read data is held while
``cfg_ack`` is high. The acknowledge synchronizer is cleared only by
``reg_rst_n``, so ``cfg_ack`` changes only on a ``reg_clk`` edge. An access
takes about three ``reg_clk`` cycles and two ``clk`` cycles from request to
acknowledge.

Throughput
----------

A cell in and a cell out every two cycles fills every command slot and both
128-bit data paths, so no slot may be lost. The figures
``write_bits_per_cycle`` and ``read_bits_per_cycle`` are measured at the
command port as 256 x (N - 1) bits over the cycles between the first and
the last of N >= 4,096 consecutive commands of one kind in steady state, and
must both be 128.

Writes always find a bank. At ``trc`` = 3, a write slot *w* excludes at most
five banks: the read at *w - 1*, the write at *w - 2*, refreshes at *w - 1*
and *w - 3*, and the bank reserved for the read at *w + 1*. Reads find a
bank while the window holds a pending request whose bank is free. The
write wheel never gives two consecutive cells of one packet the same bank,
since the first is still in its row cycle when the second is written, and
the refresh avoids every bank that the next pick or the next admitted
packet can need. A single queue therefore also reads at full rate, as the
next packet's header is read ahead and it enters the window in the cycle
after the previous packet's last cell is picked. The figures are claimed at
``trc`` = 3. At 4 to 6 a single queue's read stream loses slots, since a
packet's consecutive cells can then fall in banks still busy.

Credit loop and packet cap
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice admits a packet only with credit for all of its cells. With one hot
egress port and packets of *n* cells, packets *k* and *k + 1* hold 2n of the
128 cells, and packet *k + 2* must wait until 3n - 128 cells of packet *k*
have left the slice. Counting from packet *k*'s first read slot, its last
cell is written into the slice at 2(n - 1) + L, where L is the read-return
latency from the command to the slice's SRAM. Its cells leave from
e cycles later at one every two cycles, and each credit takes c cycles to
reach the top. Packet *k + 2*'s first read slot is at 4n, and its admission
must come a cycles before. Full rate needs

   2(n - 1) + L + e + 2(3n - 128) + c + a <= 4n, that is
   4n + L + e + c + a <= 258.

The loop in this design, with the PHY's largest read latency of 16 cycles,
is:

=====================================================  ======
term                                                   cycles
=====================================================  ======
L: PHY latency 16, second beat 1, north register 1,    20
repeater 1, slice input register 1
e: last cell written to first beat out (bound)         6
c: credit register in the slice and in the top         2
a: admission, context load, pick two cycles ahead      5
total                                                  33
=====================================================  ======

As built, the read-return terms are those of the table, the slice's egress
latency e measures 5 cycles, and a is 4 or 5 cycles by the slot phase. So
n <= (258 - 33) / 4 = 56 cells. The cap is set at 48 cells (1,536 bytes),
which leaves 33 cycles of the loop's 66 as margin, and fits the bank map's
four words. At 64 cells no loop fits.

Protocol models
---------------

Two Murphi models check the replay protocol exhaustively at a reduced size,
the smallest at which requests collide. ``make model`` generates each
verifier with Rumur, compiles it, runs it with eight threads and fails on an
error, on a cover that is never hit, or after five minutes. It then runs four
altered copies, each of which must fail with its own message: the plain
forwarding rule, no read wait, forcing at the last slot, and four banks.

The message model follows every packet from ingress to egress and every
credit back to the top. Each message in flight is held as state: a cell in
the ingress buffer, a map word write, a link write, a map read, a read
command with its tag, a returned cell and a credit. A message that reaches a
unit in a state that does not expect it is an error. The bank-map store, the
order lists, the header registers and admission advance one cycle at a time,
so that requests can meet in one cycle, and the other units step in any
order. The inputs can stop in any state. From then on every step moves a
message forward, so a state that has not drained and has no step left is
reported as a deadlock.

The scheduler model runs the command slots, the bank timers at ``trc`` = 3
with the extra cycle after a refresh, the window's pending requests with
their age order, the pick two cycles ahead, the write slot and the refresh,
cycle by cycle. Consecutive cells of one packet never share a bank, and the
banks are otherwise chosen freely. A write takes any bank that is free and
not reserved, which includes the write wheel's choice. A second start lets
one queue run alone, with the next packet's first cell known ahead and the
packet entering in the cycle after the previous packet's last pick.

=================  ===========================  ===========================
item               message model                scheduler model
=================  ===========================  ===========================
traffic            two queues of one port, or   any, or one queue alone
                   one queue on each of two
                   ports
map words          3, each listing one cell     none
packets            1 or 2 cells                 any length
window             2 contexts                   2 contexts, 1 head packet
slice buffer       2 cells                      none
banks              1                            8
refresh round      none                         24 cycles (12 read slots)
states             2.7 million (61 s)           1.5 million (11 s)
=================  ===========================  ===========================

===========  ================================================================
check        holds when
===========  ================================================================
ownership    each map word and slice cell belongs to one packet, no word is
             freed while a cell it lists is unread, and no cell is
             overwritten before its read command
data         every read command finds the cell written for its packet and
             position, and every delivered cell is that cell
order        packets of one queue leave in arrival order, and the cells of a
             packet in order
credit       the credits held, in flight, reserved by the window and used in
             the slice always add up to the slice buffer
drain        once the inputs stop, every accepted packet leaves, every credit
             returns and every word but the open packet's is free
timing       no command or refresh reaches a bank before its timer allows, and
             at most one command goes in a cycle, each in its own side's slot
refresh      every bank is refreshed once in every round, with any traffic
             or none
write bank   every write slot finds a bank
one queue    a read slot is lost only while the refresh is forced
===========  ================================================================

One bank is enough in the message model, because the address within a bank
keeps cells apart. The scheduler model keeps eight banks, since at four a
write slot can find every bank excluded. The message model leaves out bank
timing, beats (a cell travels as one message), drops by port limit, register
access and reset. Its map write queue holds four writes and holds the write
slot back when full, so it does not check the write port's bandwidth. The
scheduler model leaves out map words, data, credit and the rotation of the
write wheel. It lets a write take a bank that waits for a forced refresh,
which the design does not, so the design's rule is the stricter one. Rumur's
liveness check did not finish at this size, so drain is checked as above.

What the models found, and the design's answer:

====  ==============================================  =========================
case  counterexample                                  answer and test
====  ==============================================  =========================
M1    A port's list holds packet P alone. The         The header register holds
      scheduler issues the read of P's header in      the word from the cycle
      cycle c, and the append of Q writes the link    its read is issued, and a
      in c + 1, as the data is loaded. The link       link write as the data
      misses the register, P is admitted, head is     lands is merged into it.
      not tail, and the head is taken from an         Run ``short_packets``,
      unwritten field.                                one-cell packets to one
                                                      port with random gaps.
S1    One queue's cells alternate between banks X     Forcing starts three read
      and Y. Every read slot's cycle carries X or Y,  slots early and holds the
      and the other is reserved or busy, so forcing   banks still to refresh.
      at the last slot still cannot take them, and    No bench replay: the
      both miss two rounds.                           write wheel cannot be
                                                      steered to alternate.
S2    A stalled slice's head packet keeps its first   As S1. Run
      bank X out of every unforced refresh. X is      ``refresh_stall``, with a
      forced only at the round's last read slot,      check that every bank is
      and the write just before took X.               refreshed in time.
S3    With forcing started two slots before the end,  Three slots of margin.
      the reads picked before it still hold two       Scheduler model variant.
      banks and the write before the last slot
      takes the third.
W4    At four banks the read at w - 1, the write at   Eight banks. Scheduler
      w - 2 and the refreshes at w - 1 and w - 3      model variant.
      exclude every bank from write slot w.
====  ==============================================  =========================

Clocks, resets and modes
------------------------

===========  ===========  ==================  ==========  =================
clock        port         func                shift       domain
===========  ===========  ==================  ==========  =================
``clk``      ``clk``      7.407 ns (135 MHz)  40 ns       all but the port
``reg_clk``  ``reg_clk``  40 ns (25 MHz)      40 ns       register port
===========  ===========  ==================  ==========  =================

The clocks are asynchronous, and ``reg_clk`` may stop between register
accesses while the core runs. Uncertainty is 220 ps for setup and 50 ps for
hold in both modes, and 5% OCV is applied at every corner. Each domain has
its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The slices receive the top's
synchronized core reset.

Every flip-flop is a scan flop. ``scan_en`` selects shift and opens every
clock gate through its test enable, so the gates are open in shift and
follow their enables in capture, where faults on the enables can be seen.
``test_mode`` holds the reset synchronizers transparent and never opens a
gate. Shift runs at 25 MHz on both clock ports.
Chains never cross a clock domain: each slice has four, and the top has four
in the core domain and one in the register domain. Clock gates are the
kit's ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable, and SRAMs,
clock gates and synchronizers are each used only through a wrapper module.

Resets
~~~~~~

================  ============================================================
reset             effect
================  ============================================================
``rst_n`` alone   Every core flop, the slices included, returns to its reset
                  state: the buffer is empty, the window and order lists are
                  cleared, every map word is free, credits are 128 a slice,
                  registers take their reset values and counters are zero.
                  Packets in the buffer are lost. ``in_ready`` and every
                  ``egK_valid`` are low, and no command or refresh is issued.
                  A packet being sent at egress ends without its last beat,
                  and the sink must discard it. After the reset, ingress
                  discards beats up to the first with ``in_start``, so a
                  classifier that was not reset realigns at its next packet.
                  The register domain is not reset: the core's acknowledge
                  falls, and ``cfg_ack`` follows it on ``reg_clk`` edges.
``reg_rst_n``     ``cfg_ack`` is low and the registered request is cleared.
alone             The core sees the request withdrawn and finishes its
                  handshake. An access in flight may or may not have been
                  carried out, and the master must start it again. Core
                  traffic is not disturbed.
both              Both of the above.
================  ============================================================

A core reset never lets a request be acknowledged by logic in reset: the
core's request synchronizer and acknowledge are held low. A request that the
master still holds when the reset ends is carried out then, once. An
acknowledge that had already passed the core before the reset can still
reach ``cfg_ack`` during the reset, and the access it carried was completed
before the reset (its read data is held in flops without reset).

Minimum lengths, with both clocks running:

* ``rst_n``: 8 ``reg_clk`` cycles (320 ns, 44 ``clk`` cycles). This covers
  the PHY's largest read latency (16 cycles plus two beats), so no read data
  returns after the release, every pipeline and the two-stage synchronizer,
  and the withdrawal of a request that was acknowledged as the reset began
  (two ``reg_clk`` cycles through the acknowledge synchronizer, two for the
  master to lower ``cfg_req``, one for the request register and two
  ``clk`` cycles into the core).
* ``reg_rst_n``: 4 ``reg_clk`` cycles (160 ns). This covers the reset
  synchronizer, and lets the core see the request withdrawn and lower its
  acknowledge before the acknowledge synchronizer is released.

The first cycle after a reset ends may carry an access. It is taken once the
synchronized reset is released, two cycles of the reset's own clock later.

Transition and fanout limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' constraints limit the transition of every net (20% to 80% of
the supply, as the kit's library measures it) and its fanout. The limits
hold at every corner and in every mode, and they bind at the slow corner.

========  ========  =====================================================
nets      limit     set by
========  ========  =====================================================
data      0.6 ns    setup time of the capturing flop
clock     0.2 ns    wear of edges in every cycle, sign-off's clock slew
fanout    8         the kit's library, on data and clock nets alike
========  ========  =====================================================

Without limits of their own the library's 2.5 ns, the edge of its tables,
would hold, and the release 1.2 top had 714 pins over 1.0 ns at the slow
corner (worst 1.54 ns).

A slow data edge costs time twice, because the driven cell switches later
and the capturing flop needs more setup time. At the slow corner the scan
flop (``sg13g2_sdfrbpq_1``) needs 0.32 ns of setup after a sharp edge, 0.49
ns after an edge of 0.52 ns and 0.61 ns after one of 1.26 ns, and the clock
gate (``sg13g2_slgcp_1``) needs 0.11, 0.31 and 0.46 ns at its enable. At 0.6
ns the flop's setup grows by 0.20 ns, which stays within the 0.22 ns of
setup uncertainty. The SRAM's inputs are characterized up to 0.595 ns, and
their own limit stands there, so the one data limit fits every data pin.
Data nets switch rarely. At the peak workload the busiest flops (the
read-return repeaters) toggle in under a fifth of the cycles and most in
under one in a hundred, so their wear over the chip's life is small and
timing sets their limit.

A clock net switches twice in every cycle, for 20 years at 125 C. A slow
edge keeps both transistors of the driven stage conducting for longer, which
raises the short-circuit current, and holds the switching transistor in
saturation at high drain voltage, where hot carriers wear it. A flop's
clock-to-output also grows with the clock's transition, by about 0.04 ns for
each 0.1 ns (0.39 ns after a sharp edge and 0.48 ns after 0.2 ns, into 23
fF), and the clock gate's delay to its gated clock grows from 0.22 to 0.30
ns. Sign-off allows 150 ps at register clock pins at the typical corner,
and the kit's buffers make edges 1.54 (rising) to 1.64 (falling) times
slower at the slow corner, so 150 ps at typical is 0.23 ns at slow. The
limit of 0.2 ns leaves 0.03 ns of that to the routed wires and holds on
every pin of the tree, not only at the registers. The SRAM's clock pin
(0.595 ns) and the minimum pulse widths of the flop and the gate (at most
0.54 ns after a 0.2 ns edge, against half a period of 3.7 ns) do not bind.

SRAM clocks
~~~~~~~~~~~

The tree builder gives each SRAM's two clock pins a leaf buffer of their
own and hangs it from whichever branch passes nearby, without the stages
that balance it with the flops' leaves. In release 1.2 the map SRAMs' leaves
hang from the fourteenth level of the top's tree, four buffer stages above
the top's flops, so the SRAMs are reached at 1.22 ns against a mean of 1.75
ns at the flops (slow corner, extracted wires). In the slice ``u_cell_ram0``
and ``u_cell_ram1`` are reached 0.46 and 0.41 ns before the flops' mean,
while ``u_cell_ram2`` and ``u_cell_ram3`` are within 0.07 ns of it. The
floorplan measure gives flops, clock gates and SRAMs apart, so that the
SRAMs' offset does not read as skew.

An SRAM clocked early launches its read data early, so its read paths into
flops gain setup margin and lose hold margin, while its address, data, mask
and enable paths lose setup time and gain hold margin. On the release 1.2
top with sign-off's parasitics the worst read path has +1.252 ns of setup
slack at the slow corner and +1.541 ns of hold slack at the fast corner,
and the worst write path +0.876 ns of setup and +0.103 ns of hold, the
latter set by the SRAM's 0.35 ns hold requirement on its bit-mask input.
In the slice the worst read path sets the level's setup slack (+0.910 ns)
and the worst write path its hold slack (+0.061 ns, data into
``u_cell_ram0``). Both margins are kept, so the tree is left to clock the
SRAMs early.

Clock gating
------------

Release 1.3 puts each register group that holds its value in most cycles of
the peak workload behind one ``pbuf_clock_gate``, with the group's load
condition as the gate's enable. The change comes after the RTL freeze, and
its reason is the estimate in this section. It starts from the sign-off
power of run Release 1.2 (commit 0e24348) at the peak workload and the
typical corner, 134.28 mW in all.

Power in release 1.2
~~~~~~~~~~~~~~~~~~~~

Power by level and kind in mW (``make power-breakdown``):

==============  ======  ==========  ======  =====  ======
level           flops   clock tree  logic   SRAMs  total
                        and gates
==============  ======  ==========  ======  =====  ======
top, own cells  38.80   13.58       14.71   0.11   67.20
slice, each     8.89    6.50        0.55    0.83   16.77
whole design    74.36   39.57       16.93   3.42   134.28
==============  ======  ==========  ======  =====  ======

Flops are the sequential cells. The clock tree is every cell that the tree
builder placed on a clock net, and the slice's 260 ``sg13g2_slgcp_1`` gates
are counted with it. Logic holds all other cells, the buffers of the layout
steps included (12.83 mW at the top, most of it in the pass-through stages,
the RLDRAM pipe and the ingress). Fill, tap and antenna cells are a kind of
their own, take under 1 uW and are left out of the tables.

A flop's clock pin power is part of its internal power. It is split off as
the internal power of a flop of the same cell that holds its value at the
full clock rate (the median over flops whose output never toggles in the
window, 5.80 uW for ``sg13g2_sdfrbpq_1``), scaled by the flop's own clock
activity. The rest of the flop's power is its data power.

=====================  ========  ========
clock power            top       slice
=====================  ========  ========
clock tree and gates   13.58 mW  6.50 mW
of which leaf buffers  10.03 mW  2.97 mW
flops' clock pins      33.98 mW  8.36 mW
flops' data power      4.82 mW   0.53 mW
clock, share of level  70.8%     88.6%
=====================  ========  ========

Most flops rarely change. Flops by output toggles per clock cycle in the
workload's power window of 540 cycles:

=================  ===========  =============
toggles per cycle  top (6,418)  slice (3,852)
=================  ===========  =============
none               25.3%        70.4%
up to 0.01         29.0%        12.9%
0.01 to 0.05       10.7%        5.0%
0.05 to 0.1        18.2%        11.4%
0.1 to 0.25        5.1%         0.2%
0.25 to 0.5        6.6%         0
over 0.5           5.1%         0
=================  ===========  =============

Power by unit in mW, with the median toggles per cycle of the unit's flops:

=======================  =====  =====  =====  =====  =======
unit                     flops  flops  logic  total  median
                                                     toggles
=======================  =====  =====  =====  =====  =======
ingress                  1,388  8.07   2.93   11.00  0.061
write wheel              962    5.13   0.39   5.52   0.004
scheduler                1,401  7.50   0.61   8.10   0.002
order lists              587    2.96   0.16   3.11   0.004
bank timers              32     0.23   0.07   0.30   0.188
refresh                  35     0.21   0.07   0.28   0
map store                230    1.28   0.14   1.53   0.026
RLDRAM pipe              524    4.66   4.56   9.22   0.456
read-return repeaters    608    3.78   0.92   4.70   0.085
pass-through stages      288    3.07   4.55   7.62   0.498
register port and file   359    1.90   0.03   1.93   0
reset synchronizers      4      0.01   0      0.01   0
top's clock tree                              13.58
slice, cell input        285    1.61   0.18   1.79   0.007
slice, lists             2,568  4.65   0.08   5.24   0
slice, egress            999    2.63   0.18   2.81   0.009
slice, cell SRAMs                      0.13   0.96
slice's clock tree                            5.97
=======================  =====  =====  =====  =====  =======

The map store's total includes its two SRAMs (0.11 mW), the lists' total
the slice's 256 gates of the lists (0.52 mW), and the top's remaining 0.28
mW is in port and hold buffers that no unit claims.

Candidate groups
~~~~~~~~~~~~~~~~

The enable duty of a group is the fraction of the power window's cycles in
which its load condition holds. It is measured on the release 1.2 RTL in the
workload run (``make load-duty``), not estimated from the activity.
Registers that the RTL loads in every cycle are counted under the enable
that a gate would take: the next write at the map store, returned read data
at the RLDRAM pipe, the incoming beat at the slice's input and the valid
flags of the egress pipeline. A group's duty is the mean over its enables
weighted by their flops, and a slice's is the mean over the four slices.
Clock power is that of the flops' clock pins and their share of the leaf
buffers.

==========================  =====  =====  =======  =====  =====  =====  =====  ========
group                       flops  clock  toggles  tog.   load   gated  gates  duty in
                                   mW     median   max    duty   duty          1.3
==========================  =====  =====  =======  =====  =====  =====  =====  ========
ingress buffer entries      1,164  7.74   0.059    0.126  0.125  0.125  8      0.125
scheduler contexts          1,272  8.73   0.002    0.107  0.017  0.103  40     0.063
write wheel map collection  586    3.86   0.007    0.493  0.134  0.134  15     0.018
order lists entries         528    3.46   0.004    0.011  0.007  0.007  12     0.004
register file registers     313    2.30   0        0.500  0.095  0.095  15     0.106
map store registers         225    1.56   0.026    0.063  0.055  0.055  3      0.060
return repeaters' beats     564    4.00   0.088    0.385  0.250  0.250  4      0.250
RLDRAM pipe registers       480    3.39   0.459    0.569  0.548  0.031  16     0.032
slice, input beat           141    1.05   0.072    0.144  0.250  0.250  1      0.250
slice, egress registers     387    2.83   0.065    0.139  0.220  0.220  9      0.197
slice, per-queue registers  744    5.82   0        0.069  0.003  0.003  97     0.001
==========================  =====  =====  =======  =====  =====  =====  =====  ========

The last column is measured by ``make gate-duty`` on the release 1.3 RTL
(commit 3a9ec88), which prints the enable duty of every gate in the same
window; a group's figure is the mean over its gates weighted by their
flops. On release 1.2 it gives the
slice's present gates a mean of 0.0009 (``u_link_gate``), 0.0010
(``u_info_gate``) and 0.060 (``u_entry_gate``), and for slice 0 the same
counts as the sign-off activity. The register file group includes the
register port's read data.

Where the gated duty differs from the load duty, part of the group stays
ungated or takes another enable:

* The scheduler's issue decision comes too late in the cycle for a gate's
  enable. A context's walk and bank registers therefore load in every read
  slot in which the context may be picked (``read_next`` with the context and
  its request valid), a duty of 0.50 for the 31 walk registers of each
  context against 0.065 for the issue itself.
* At the peak workload the RLDRAM pipe's write data and north data
  registers load in every cycle, so only its 16 tag entries (224 flops) are
  gated.
* The lists' ``occupied`` flags are single flops and stay ungated (see
  below). The per-queue head and tail pointers (7 bits each) and counts are
  gated.

Gate figures and the smallest group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Energies per clock cycle are taken from the kit's typical Liberty (1.20 V,
25 C) at the leaf clock slew of about 0.1 ns. The leaf tree's share of one
clock sink is the sign-off power of the leaf buffers over the sinks they
drive.

===============  ========  =====  ===============================================
figure           pJ/cycle  uW     from
===============  ========  =====  ===============================================
E\ :sub:`flop`   0.0212    2.86   ``sg13g2_sdfrbpq_1`` ``CLK``, one rise and one
                                  fall while the flop holds its value
E\ :sub:`gate`   0.0146    1.97   ``sg13g2_slgcp_1`` ``CLK``, one rise and one
                                  fall
E\ :sub:`out`    0.0149    2.01   ``sg13g2_slgcp_1`` ``GCLK`` into 0.04 pF, in an
                                  enabled cycle
E\ :sub:`sink`   0.0116    1.57   leaf buffers per clock sink, top
E\ :sub:`sink`   0.0150    2.03   leaf buffers per clock sink, slice
===============  ========  =====  ===============================================

A gate over n flops at duty d saves their clock pins and leaf share in the
idle cycles, and costs its own clock pin, its own place on the leaf tree and
its output in the enabled cycles. It pays when

   n (1 - d) (E\ :sub:`flop` + E\ :sub:`sink`) > E\ :sub:`gate` +
   E\ :sub:`sink` + d E\ :sub:`out`

With the top's figures a single flop pays only below a duty of 0.14 and
then saves at most 0.9 uW, two flops pay below 0.49 and three below 0.64.
Without the leaf share the limits are 0.18, 0.48 and 0.62. The smallest
group is therefore two flops at a duty under about one half. Single flops
stay ungated, or share the gate of a group whose enable covers their load.

The sign-off power charges a scan flop that holds its value 5.80 uW (0.043
pJ a cycle), twice the clock pin's own tables, because the kit gives the pin
an unconditioned table besides one for each state and the power engine adds
all of them. The aims are judged on the sign-off figure, so the savings
below take the flops' clock pins as the sign-off counts them. The break-even
above uses the pin's tables, which is the safer figure.

Expected saving
~~~~~~~~~~~~~~~

An enable is gated where it pays. Its saving is its flops' clock power times
(1 - d), less the gate's clock pin, the gate's own leaf share and its output
in the enabled cycles. The leaf share assumes that the leaf tree's power
follows the number of sinks it drives. The enable logic that is added and
the hold multiplexers that are removed are not counted.

======================  ===========  =====  =========
unit                    gated flops  gates  saving mW
======================  ===========  =====  =========
ingress                 1,164        8      6.74
scheduler               1,272        40     7.68
write wheel             586          15     3.29
order lists             528          12     3.39
register port and file  313          15     2.02
map store               225          3      1.46
read-return repeaters   564          4      2.98
RLDRAM pipe             224          16     1.47
top, own cells          4,876        113    29.04
slice, cell input       141          1      0.78
slice, egress           387          9      2.17
slice, lists            712          97     5.16
slice, each             1,240        107    8.11
======================  ===========  =====  =========

==============  ===========  ========  ===========
power in mW     release 1.2  expected  aim
==============  ===========  ========  ===========
slice, each     16.77        8.66      at most 11.7
top, own cells  67.20        38.16
whole design    134.28       72.80     at most 94
==============  ===========  ========  ===========

Both aims are met with margin. Were the gated flops' clock pins counted at
the pin's tables instead of the sign-off's figure, the savings would be
11.5 mW smaller at the top and 3.2 mW smaller in each slice, which would
leave a slice at 11.84 mW and the whole design at 97.0 mW, both just above
their aims. The measured duties and the sign-off power of release 1.3
decide.

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

An enable comes from a flop or from a few levels of logic after flops,
since the tree reaches a gate's clock pin before its flops by the tree
below the gate. Where a group's exact load condition arrives late, the gate
takes a wider enable known a cycle earlier and the exact condition still
selects the load behind it, so that group keeps its hold multiplexers. This
is so for the scheduler's request, word and read registers, whose loads the
one-cycle issue decision selects but never enables, the ingress entries'
first beat (every first beat, since the port limit's comparison is too
deep), and each queue's count in the slice (any pick while the queue is
ready). A group with a synchronous clear has the clear in its enable. Every
gate whose flops have an asynchronous reset is also open while the
synchronized reset is asserted, which changes nothing in silicon but lets
those flops take their reset in a two-state simulation, where the reset
starts asserted and never falls.

Before the tree, every step from global placement to the tree gives each
gate's clock pin an early latency from the sinks below it (section Clocks,
resets and modes, and the flow notes). On the trial layout of both levels
through the tree with propagated clocks (run record Release 1.3), every
enable met timing: the worst enable slack after the tree was +1.229 ns in
the slice (the egress output gate, 148 flops, reached 0.708 ns before
them) and +1.572 ns at the top (a scheduler context's word gate, 65 flops,
0.547 ns). No group was left ungated for its enable's timing.

Groups left ungated
~~~~~~~~~~~~~~~~~~~

==========================  =============================================
group                       reason
==========================  =============================================
pass-through stages         load in every cycle
ingress input beat, beat    change on every beat or cell
and cell state, pointers
and counts
ingress entries' used,      one or two flops each, with their own set and
done and void bits          clear; a joint enable opens half the cycles
write wheel's written       loads on the write decision, late after the
cell stage                  bank choice, in 44% of cycles
write wheel's release       its enable would come through the write
queue, free map, counters   place's adders
order lists' head entries   load on the scheduler's admission, too late for
(280 flops)                 an enable; the alternatives open in 47 to 72%
                            of cycles
map store's read grant      loads on the read grant, which settles late
samples
RLDRAM pipe's write data    load in every cycle at the peak workload
and north data (256 flops)
RLDRAM command, refresh     change in every cycle and drive the PHY
and slot phase
register port's             single-cycle pulses
interval set pulse
slice's occupied flags,     single flops, or load in most cycles
valids and pending bits
slice's free map            holds in most cycles but is outside the groups
(128 flops)                 chosen here (about 0.7 mW)
slice's fetch and data      shift with the read pipeline in every cycle
pipeline (168 flops)        (about 0.9 mW)
synchronizers and reset     never gated
synchronizers
==========================  =============================================

Partition budgets
-----------------

The slice's ports are driven and loaded like the top's (``sg13g2_buf_4``, 10
fF). Its budgets are:

================================  =======  =================================
ports                             budget   reason
================================  =======  =================================
``cell_*``, ``ctl_*`` in          1.5 ns   driven by the top's repeater
                                           register just above the slice
``credit_*``, ``stat_*`` out      2.0 ns   captured by the top's registers
                                           in the band
``eg_*`` in and out               3.3 ns   the top's 3.0 ns budget plus
                                           0.3 ns of wire to the south pins
================================  =======  =================================

Floorplan
---------

Utilization is the area of standard cells and SRAMs over the core, and for
the top it is taken over the core outside the slices' outlines, channels and
egress port strip included. The targets are 52% in the slice and 54% at the
top, and the die is about twice as wide as high. From the layouts of RTL
freeze (775,632 um2 of cells and SRAMs in a slice, 905,792 um2 of the top's
own) the outline follows:

=========================================  ==================================
quantity                                   value
=========================================  ==================================
slice core at 52%                          775,632 / 0.52 = 1,491,600 um2
slice die, 4.8 um and 3.78 um margins      about 1,515,000 um2
top core outside the slices at 54%         905,792 / 0.54 = 1,677,400 um2
top core                                   4 x 1,515,000 + 1,677,400
                                           = 7,737,400 um2
top die, 35 um ring margin, width twice    about 4,040 x 2,020 um
the height
=========================================  ==================================

On the placement grid (sites of 0.48 um, rows of 3.78 um) the present
outline, derived again at release 1.3 as below, is:

=================  =========================  ===============  ==============
level              die                        core             area
=================  =========================  ===============  ==============
``pbuf_slice``     970.08 x 1,561.14 um       960.48 x         1,514,431 um2
                                              1,553.58 um
``pbuf``           4,039.68 x 2,021.04 um     3,969.6 x        8,164,355 um2
                                              1,950.48 um
=================  =========================  ===============  ==============

The top is 2.00 times as wide as high. Four slices and three channels of
29.76 um fill the top's core width exactly, and the slices stand in a row
68.04 um above the die's south edge, over a strip of 30.24 um that holds
the buffers of the ``eg_`` ports. The band above them is 356.58 um high from
the slices' north edge to the core's. Keeping the first floorplan's width of
3,600 um and growing only the height (3,600 x 2,270.3 um) would make the die
1.59 times as wide as high. The floorplan check holds width over height
between 1.9 and 2.1, each level's utilization within one point of its
target and every channel at 30 um or less.

Release 1.3 gates the clocks and so removes the gated flops' hold
multiplexers. An outline is kept while its utilization stays within a point
of its target, and is otherwise derived again to the edge of that band
nearest the present outline (51% in the slice, 53% at the top), so that the
die stays within its area goals. At synthesis the slice fell from 662,568 to
659,667 um2 (2,901 um2), which leaves it at about 52.7%, so it keeps its
outline. The top fell from 709,991 to 651,829 um2 (58,162 um2), which would
leave it at about 50.9% of its 1,683,219 um2 outside the slices, so its
band is lowered:

==========================================  ===============================
quantity                                    value
==========================================  ===============================
top's cells and SRAMs, release 1.2 layout   54.4% x 1,683,219
                                            = 915,700 um2
less the fall at synthesis                  915,700 - 58,162 = 857,500 um2
core outside the slices at 53%              857,500 / 0.53 = 1,617,900 um2
band lower by                               (1,683,219 - 1,617,900) /
                                            3,969.6 = 16.5 um
on the row grid                             five rows, 18.9 um (53.3%)
top die                                     4,039.68 x 1,983.24 um
                                            (8.01 mm2)
==========================================  ===============================

Four rows (15.12 um) would leave 52.8%, below the band. The slices, the
channels, the port strip, the pin spans, the ring and its margins and the
south taps keep their places; the north edge, with the ``rld_`` pins, the
map SRAMs and the north taps, moves 18.9 um south.

The layout of that outline (run record Release 1.3, commit 8fa3390) left
both levels above their bands: the slice at 53.5% (789,023 of
1,474,029 um2) and the top at 57.3% (913,489 of 1,593,185 um2). Synthesis
measured the fall in area, but the layout added more than synthesis saved:
the gates themselves, hold buffers for the gated tree's wider skew (939 to
2,119 at the top), and repair buffers under the new transition limit. Both
outlines were therefore derived again from that run's placed and routed
figures, each to the edge of its band nearest the outline it had, which is
now the upper edge (53% in the slice, 55% at the top), with the width, the
channels, the port strip, the pin spans, the ring and the taps' rules kept:

==========================================  ===============================
quantity                                    value
==========================================  ===============================
slice's cells and SRAMs, run Release 1.3    789,023 um2
slice core at 53%                           789,023 / 0.53 = 1,488,723 um2
slice core higher by                        (1,488,723 - 1,474,029) /
                                            960.48 = 15.3 um
on the row grid                             five rows, 18.9 um (52.9%)
slice die                                   970.08 x 1,561.14 um
                                            (1.514 mm2)
top's cells and SRAMs, run Release 1.3      913,489 um2
top core outside the slices at 55%          913,489 / 0.55 = 1,660,889 um2
band higher by                              (1,660,889 - 1,593,185) /
                                            3,969.6 = 17.1 um
on the row grid                             five rows, 18.9 um (54.7%),
                                            over the slices' 18.9 um
top die                                     4,039.68 x 2,021.04 um
                                            (8.16 mm2)
==========================================  ===============================

Four more rows in the slice (15.12 um) would leave it at 53.01%, over the
band, and four in the top's band at 55.1%. The slices keep their place
68.04 um above the die's south edge and grow north, and the top's north
edge, with the ``rld_`` pins, the map SRAMs and the north taps, moves
37.8 um north of its place in release 1.3 (18.9 um north of release 1.2's).
Both dies stay within their area goals (slice 1.485 to 1.545 mm2, top 8.00
to 8.32 mm2).

Each slice's four SRAMs (703 x 137 um, all pins on one long edge on Metal2)
are stacked in the middle of its width as two pairs, the lower SRAM of each
pair mirrored so that both face one shared channel of 80 um that carries the
address and data. The logic sits in three bands (cell input above, lists
between the pairs, egress below) in the ratio 15:70:15, since the lists
logic kept in one band halves the Metal2 overflow in the columns beside the
SRAMs (run record Route 1). Those columns, about 120 um wide, are the only
way north or south past the SRAMs below Metal5, so placement admits cells
there up to a density of 35% only. Macros are placed R0 or MX.

The top's ``rld_`` pins take 420 um at the middle of the north edge, at a
pitch of 1.44 um on Metal2 and Metal4 alternately, each write data bit
beside the read data bit of the same index and the command pins in the
middle. The map SRAMs stand against the core's north edge either side of
that span, pins facing south, the low half west. Under the pins they
blocked Metal1 to Metal4, and every ``rld_`` wire ran along the north
margin to get round them. ``in_``, ``cfg_``, ``pt_in``, clocks, resets and
test ports are on the west edge within the band's height, ``pt_out`` on the
east. The bottom 50 um of the band above each slice hold that slice's read
return repeater. The pass-through stages stand in strips 160 um wide beside
the outer ends of the map SRAMs, about a quarter and three quarters of the
way across, level with the SRAMs. At a third and two thirds of the width,
under the SRAMs, the 288 wires in and out of each stage overflowed the
band's horizontal layers. The 144 wires from one stage to the other run
straight over both SRAMs on Metal5, each at a height of its own on a track
that no supply strap crowds, with one repeater beside the west stage and
one in the span between the SRAMs (``flow/tcl/pass_repeaters.tcl``). The
band under the SRAMs, about 208 um high and the only way east or west below
Metal5 there, is thus left to the logic that has its pins there: the map
store, the write wheel, the read return to the repeaters and the
scheduler's order lists. The SRAMs' Metal5 supply straps stand 48 um
apart, and the band's narrow TopMetal1 straps 30 um east of each 60 um
step, so that none stands just inside an SRAM's end (run record Route 5).
The read return runs north to south over the band into each slice's north
edge and crosses the pass-through, so the band's vertical layers carry the
return and its horizontal layers the pass-through.

At the peak workload the RLDRAM pipes have the highest power density of the
top's logic, and they were found packed rather than spread. Their read data
registers and the buffers that fan them out to the four repeaters gather at
the bottom of the band below the pin span, and their write data registers
at the band's north edge west of ``u_ram_lo``. Power density is measured on
tiles of about 50 um from the workload's per-instance power (``make
power-density``, activity-based power estimation after R. D. Somwanshi,
*CAD Flow for Hotspot Management in FPGAs*, M.S. thesis, The University of
Texas at Dallas, 2017, chapters 2 and 4). Placement admits cells up to 40%
in the 550 x 150 um of the read return fork, which spreads them over more
tiles (run records Route 3, Route 4 and Route 5):

=====================================  ===========  ===========  ===========
figure (top, typical corner)           unspread     fork at 40%  bus over
                                                                 the SRAMs
=====================================  ===========  ===========  ===========
hottest tile                           337 mW/mm2   261 mW/mm2   298 mW/mm2
hottest tile over the mean of tiles    11.6         9.0          10.4
that hold cells
hottest 3 x 3 tiles over the mean      5.2          4.8          5.2
hottest tile in the fork               331 mW/mm2   178 mW/mm2   151 mW/mm2
=====================================  ===========  ===========  ===========

In release 1.1 (run record Release 1.1) the same tile reads 302 mW/mm2,
10.47 times the mean, and the hottest 3 x 3 tiles 5.1 times.

The hottest tile left is that of the write data registers. A cap of 40%
over them moved them little and raised the global-route overflow, so it was
not kept. Since the pass-through bus was routed over the SRAMs (Route 5),
the stages stand in strips half as high, and their tiles and the column of
the bus's second repeaters follow at 220 to 256 mW/mm2. At 30 W/cm2 on one
tile and a mean of 1.7 W/cm2 over the die, an estimate that treats the
silicon as a half-space puts no tile more than about 0.35 K above its
surroundings. No thermal solution was run. In the slice the lists and their
clock tree reach 3.8 times the slice's mean (70 mW/mm2).

Power grid
----------

The slice routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
Metal5 straps crossing the SRAMs' Metal4 supply pins, and TopMetal1 stripes,
which are its supply pins. The top's signals route up to TopMetal1, since
signal wires on TopMetal2 beside its 6 um straps break the wide-metal spacing
rule TM2.bR, and TopMetal2 carries the grid. Its grid is a
core ring on all four sides (TopMetal1 east and west, TopMetal2 north and
south), TopMetal2 straps over the die joining the slices' TopMetal1 pins,
and TopMetal1 straps of about 10 um per rail north to south through the
three channels and across the band. The ring is fed by six taps per rail on
TopMetal2, three on the north edge and three on the south.

The band's Metal1 rails are fed by narrower TopMetal1 straps, 4 um every
60 um per rail. A rail reaches every third strap of its net through a whole
stack of vias, and at the other straps its stack ends on a Metal4 stripe
under the strap, which joins the stacks. A whole stack's TopVia1 pad closes
about three Metal5 tracks. With a whole stack at every crossing, a gcell in
a strap's column offered 22 or 23 horizontal tracks against 25 beside it,
and the band under the map SRAMs' east ends overflowed global routing
there (run record Release 1.3c). The rails and their lower vias carry what
they did, and a whole stack's Via4 carries the current of three stacks,
0.70 of its derated limit at the worst stack of release 1.3b.

Each tap is a stub of TopMetal2, 10 um wide, from its own rail's ring side
straight to the die edge, and the stub is the rail's pin. On the north and
south the ring's sides are TopMetal2, 10 um wide, ``VDD`` outside and
``VSS`` inside, 5 um apart, the wide-metal spacing TM2.bR (5 um where a line
is wider than 5 um over a parallel run of more than 50 um), since they run
side by side over the whole die. The ``VDD`` sides' outer edges stand
11.80 um inside the die on the south and 10.54 um on the north, so a ``VDD``
stub is 11.80 or 10.54 um long, at least the 10 um square over which
sign-off feeds the rail. The ``VSS`` sides run at y = 26.80 to 36.80 um and
1,966.60 to 1,976.60 um, so a ``VSS`` stub runs 26.80 or 25.54 um from its
ring side through a gap in the ``VDD`` ring to the edge; the gap leaves
TopMetal2's spacing of 2 um on each side of the stub, so it is 14 um wide.
The west and east sides are TopMetal1, which has no wide-metal rule, 2 um
apart. ``VDD`` crosses each gap on a TopMetal1 bridge as high as the ring
side (10 um) that reaches at least 10 um past each end of the gap, with a
TopVia2 array of 5 x 5 cuts on each ring piece, so the ``VDD`` ring stays
closed. Where a ``VDD`` strap's own array stands within a tap's width of a
bridge's end, that array serves the end; an array that would come within
TopVia2's cut spacing of another, such as a band strap's, moves away from
the gap until it is clear, and the bridge reaches it. A bridge that ends
within TopMetal1's spacing (1.64 um) of a ``VDD`` strap takes the strap in,
and stands 2 um from the end of the ``VSS`` strap below it. No signal routes
on TopMetal2, and signals on TopMetal1 are routed after the bridges are
drawn.

The south taps and the two outer north pairs stand at the channel straps,
between the egress port spans, each pair parted to 5 um, ``VSS`` west of
``VDD``, each tap 1.5 um outward from its strap's centre, so the chip's
wires may leave a pair straight at full width: ``VSS`` at x = 1,007.50 to
1,017.50, 2,007.34 to 2,017.34 and 3,007.18 to 3,017.18 um, ``VDD`` at
x = 1,022.50 to 1,032.50, 2,022.34 to 2,032.34 and 3,022.18 to 3,032.18 um.
The middle north pair stands where band straps meet the ring east of the
RLDRAM PHY, whose pins span x = 1,820.64 to 2,219.52 um: ``VSS`` at
x = 2,280.04 to 2,290.04 um and ``VDD`` at x = 2,310.04 to 2,320.04 um,
60.52 um clear of the PHY's last pin against the 50 um asked, and 20 um
apart. West of the PHY the drop was about the same (run record Release
1.1). The flow's grid stage moves the ``VSS`` sides and draws the stubs,
gaps, bridges and pins (``flow/tcl/top_taps.tcl``), and the abstract keeps
TopMetal2 free of obstruction over each tap and 2 um to each side of it.

At 1.25 times the peak workload's power the static drop must stay within 2%
per rail. Sign-off measures drop at 1.0 times, so the levels share 1.6%:
1.1% at the top and 0.5% in the slice. Every grid wire and via must carry at
most 60% of the technology LEF's ``DCCURRENTDENSITY`` at 1.25 times peak, for
the 125 C, 20-year rating. Clock trunks from the root to each slice's clock
pin use a rule of at least twice the default width.

Fill and density
----------------

The block ships filled, so that the chip adds no fill over it and its
timing is signed off with the fill in. Each level draws its own fill flat in
its own top cell, on the kit's filler datatypes, after routing: the slice
over its whole die, its SRAM halos included, and the top outside the
slices' footprints. Both fill Activ, GatPoly and Metal1 to TopMetal1.
TopMetal2 gets no fill, since the top's straps and ring cover 30.6% of the
die against the 25% asked and it has no window rule. Activ and GatPoly fill
go only where no cell stands, and Metal1 to Metal4 fill never lies inside an
SRAM's footprint.

Fill keeps clear of each level's outline by a band of 1 um on Activ,
GatPoly and Metal1 to Metal5 and 5 um on TopMetal1, and the top's fill keeps
the same distance outside each slice. A wire of the parent or of the chip
beside the outline then stands at least as far from fill as the filler
rules ask (0.42 um by M2Fil.c, 3 um by TM1Fil.c). Metal fill keeps 0.8 um
from the drawn metal of its layer on Metal1 to Metal5, a spacing chosen from
its effect on timing, and 3.05 um on TopMetal1.

The kit's density rules are judged at the top, whose GDS holds every slice
with its fill:

==========================  =================  ============  =======  =======
rules                       layer              window        minimum  maximum
==========================  =================  ============  =======  =======
AFil.g, AFil.g1             Activ              whole chip    35%      55%
AFil.g2, AFil.g3            Activ              800 x 800 um  25%      65%
GFil.g                      GatPoly            whole chip    15%      --
M1.j, M1.k, M2.j to M5.k    Metal1 to Metal5   whole chip    35%      60%
M1Fil.h to M5Fil.h,         Metal1 to Metal5   800 x 800 um  25%      75%
M1Fil.k to M5Fil.k          with their filler
TM1.c, TM1.d                TopMetal1          whole chip    25%      70%
TM2.c, TM2.d                TopMetal2          whole chip    25%      70%
==========================  =================  ============  =======  =======

The slice cannot meet the whole-chip rules alone, since its TopMetal2
belongs to the top, so its own sign-off leaves them off. Its coverage is
measured over each of the top's windows that falls across one of its four
places (x = 35.04 + 999.84 k um, y = 68.04 um).

Fill adds capacitance to the wires beside it. Sign-off extracts the
database, which holds no fill, so each level is also extracted with its fill
tied to ground and timed: setup at the slow corner with the fill grounded,
and hold at the fast corner with it grounded and with it floating, the worse
taken. Floating fill is bounded by timing early paths without fill against
late paths with it grounded. Every margin must stay positive at both levels
in both modes, and the slice's timing views, which the top reads, are
written from its filled extraction. The views hold no floating case, so the
flat timing bounds floating fill on the paths through the slices' pins.
