Agama-PBUF testbench
====================

The testbench drives ``pbuf`` at its ports and checks what it sees there
against a reference model written from the Agama-PBUF specification and the
Agama-PBUF interface. It looks inside the design only through the scheduler
check, which is bound into two of its modules, and overrides no parameter.
The top module is ``pbuf_tb``, which holds the design as ``dut``
with its default parameters (32 queues a port). One build serves every run,
and the plusarg ``+test`` picks the run. The bench runs in Verilator
(``--binary --timing``) and in the team's simulator, and writes no file.

Structure
---------

=========================================  =======================================
file                                       contents
=========================================  =======================================
``tb/pbuf_tb.sv``                          top module: clocks, resets, stimulus,
                                           register access, pass-through check,
                                           watchdog
``tb/pbuf_tb_tests.svh``                   the runs, included by the top module
``tb/pbuf_tb_pkg.sv``                      package with the shared bench state
``tb/pbuf_ref_model.svh``                  class ``pbuf_ref_model``
``tb/pbuf_packet.svh``                     class ``pbuf_packet``
``tb/pbuf_random.svh``                     class ``pbuf_random`` (xorshift), so
                                           that a seed gives the same stimulus in
                                           both simulators
``tb/pbuf_in_driver.sv``                   ingress driver and monitor
``tb/pbuf_eg_sink.sv``                     egress sink, one for each port
``tb/pbuf_rld_phy.sv``                     RLDRAM PHY model
``tb/pbuf_reg_master.sv``                  register-port master on ``reg_clk``
``tb/pbuf_scheduler_check.sv``             scheduler and bank-timer checkers,
                                           bound into the design
``tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv``  SRAM model, in place of the kit's
``tb/models/sg13g2_slgcp_1.sv``            clock-gate cell model for Verilator
                                           runs outside sign-off
``tb/pbuf_tb.f``                           bench file list
``tb/pbuf_gating_tb.sv``                   second bench, for the gated register
                                           groups (see Gating bench)
``tb/pbuf_gating_tb.f``                    its file list
``tb/pbuf_tb.runs``                        plusargs of the runs, one a line
``tb/run_bench.sh``                        Verilator build and runs
=========================================  =======================================

Every packet carries a cell number in bytes 0 to 3 of each cell's first beat.
The PHY model reads it back from the write data, which ties each RLDRAM
command to its cell without looking inside the design.

Reference model
---------------

The model follows every beat that ingress accepts (``in_valid`` and
``in_ready`` high), so it does not depend on when the design takes a beat. It
applies the rules of the specification's Ingress section in the order they
are seen:

* a beat with ``in_start`` while a packet is open drops the open packet as a
  framing error, unless an earlier error already counted it, and opens the
  next packet;
* beats without ``in_start`` while no packet is open form one framing run,
  counted once, up to the next ``in_start``;
* the 49th cell drops the packet as too long at its first beat;
* a byte count of 0 or above 32, or below 32 on a cell that is not the last,
  drops the packet at that cell;
* a packet whose port holds ``PORT_LIMITk`` or more map words is dropped at
  its first beat.

A dropped packet still takes its beats up to its end or the next start. After
a core reset no packet is open, so the rest of a packet that the classifier
goes on sending is one framing run. ``in_end`` and ``in_bytes`` count only on
a cell's first beat and ``in_queue`` only on a packet's first beat. The
driver puts random values on them elsewhere.

An accepted packet is added to the list of its egress port and queue. Its
egress beats are the ingress beats, except that the second beat of a last
cell of 16 bytes or fewer is left out. The valid bytes are 16 on every beat
but the last.

The model of map words held by a port counts the packets that the port's
slice cannot admit yet. A port admits its packets in order while its slice
has credit for the whole packet (128 cells, less the cells not yet taken at
egress). This is exact only once the buffer has settled, so a run that sets
a small ``PORT_LIMITk`` sends each packet to that port after the previous one
has settled. The same count gives ``STATUS`` and ``OCCUPANCY`` in a settled
state.

The register model holds the reset values, the clamping of ``ROW_CYCLE`` (2
to 6) and ``REFRESH_INTERVAL`` (64 and above), the nine bits of each
``PORT_LIMITk``, writes to read-only and unlisted addresses being ignored,
unlisted addresses reading zero, and the two low address bits being ignored.
Only the defined bits of a register are compared. The counters are the
model's own (``CELLS_OUT``, the four drop counters) or the PHY model's write
commands (``CELLS_IN``). ``FORCED_REFRESH`` is checked where a run can
predict it. A core reset returns the model to its reset state, and a write
acknowledged before or during a core reset is taken as wiped by it.

RLDRAM PHY model
----------------

The PHY model stores every written cell by bank and address and checks the
command port cycle by cycle.

=============================================  ================================
check                                          rule
=============================================  ================================
writes and reads on alternate cycles, each     Command slots (R1)
side on its own parity, a refresh only in a
read slot's cycle
no write command while write data is due,      Command slots (R1)
and no two read-data beats due in one cycle
row cycle in cycles: after a read or write     Bank timers
in cycle *c* the bank is next used at
*c* + ``ROW_CYCLE``, after a refresh at
*c* + ``ROW_CYCLE`` + 1
row cycle in nanoseconds, with a refresh       Bank timers (R4)
taken half a period after its edge (20 ns
part, 14 ns for the run at ``ROW_CYCLE`` = 2)
each write goes to the first free bank after   Write wheel and bank map
the last one written that is not the bank of
the read in the next cycle, or passes over
only banks not yet refreshed in the round
(held for a forced refresh)
address slot of each cell (cells 0 to 9 in     Write wheel and bank map
the header word, then 16 a word) and one map
word for each group of cells
every bank refreshed within any                Refresh
2 x ``REFRESH_INTERVAL`` cycles after a core
reset, with slack after a change of interval
no command or refresh during a core reset      Resets
and in the two cycles of the reset
synchronizer
no read of an address never written            Command slots
=============================================  ================================

Read data returns as two consecutive beats, in command order, a fixed latency
after the command (``rld_latency``, 16 in the workload and one-port runs and
1 to 12 elsewhere). Random data is driven while ``rld_rdata_valid`` is low.
The PHY model goes on returning data during a core reset, as the real PHY
would. It also counts write commands (for ``CELLS_IN``), refreshes of given
banks (for ``FORCED_REFRESH``) and the first N commands of each kind from a
given cycle (for the throughput figures).

Egress sinks
------------

Each sink drives ``egK_ready`` at random with a percentage that a run sets
(100 is always ready, 0 stalls the port). For each beat taken it checks the
start and end flags, ``egK_bytes``, the queue (constant over the packet), the
valid bytes of the data, and that the packet is the oldest expected one of
its queue. Once a packet has started, ``egK_valid`` must stay high until its
last beat, so packets of different queues can only follow one another whole.
``egK_valid`` must be low during a core reset and the two cycles after it. A
packet cut by a core reset is discarded. A sink counts each cell whose last
beat is taken, for ``CELLS_OUT`` and for the slice's credit.

A sink also checks the egress latency of the Reassembly slice section: a
packet's first beat must be offered at most nine cycles after the last
read-data beat of its last cell, when at that beat its port was sending
nothing, no other packet of the port had completed, ``CTRL.eg_enable`` was
known to be set and no other packet of the port started first.

Register-port master
--------------------

The master runs the four-phase handshake on ``reg_clk``, driving on the
falling edge. It keeps ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable
while ``cfg_req`` is high, lowers ``cfg_req`` 0 to 2 cycles after it sees
``cfg_ack``, and starts the next access only once ``cfg_ack`` is low. A
register-port reset cuts the access short, and the master starts it again in
the first ``reg_clk`` cycle after the release. The master checks that:

* ``cfg_ack`` changes only at a rising ``reg_clk`` edge, or when
  ``reg_rst_n`` falls;
* ``cfg_ack`` rises once for each request and never without one;
* ``cfg_ack`` is low during a register-port reset;
* ``cfg_rdata`` holds while ``cfg_ack`` is high after a read;
* an acknowledge comes within 100 ``reg_clk`` cycles.

SRAM model
----------

``RM_IHPSG13_2P_256x32_c2_bm_bist`` keeps the kit model's ports. Port A
writes under ``A_MEN`` and ``A_WEN`` with the bit mask ``A_BM``, and port B
reads under ``B_MEN`` and ``B_REN``. Read data follows the rising edge and
holds until the next read. A read and a write of one address in one cycle
raise an error and return random data, since the kit's model has no conflict
handling (R2). The model also checks that ``A_DLY`` and ``B_DLY`` are 1,
``A_BIST_EN`` and ``B_BIST_EN`` are 0, and that port B never writes. The
sign-off configuration names this file as the macro's model, so that it
replaces the kit's model in gate-level runs too.

Scheduler check
---------------

Two checkers in ``tb/pbuf_scheduler_check.sv`` are bound into the read
scheduler and the bank timers, so that they see those modules' own signals.
They judge the pick that the specification's Read scheduler section
describes, and the bank timers that it relies on, in every cycle after a
core reset. A failure is reported as a ``BENCH FAIL`` line like any other.
Each checker prints its instance path at the start of a run, which shows in
the log whether it was bound.

==================================  ====================  ========================
signal                              module                use
==================================  ====================  ========================
``read_next``                       ``pbuf_scheduler``    a read is decided in
                                                          this cycle
``ctx_valid``                       ``pbuf_scheduler``    context in use, which rises
                                                          at admission
``req_valid``, ``req_bank``         ``pbuf_scheduler``    the context's pending
                                                          cell and its bank
``older``                           ``pbuf_scheduler``    age matrix, compared
                                                          with the admission order
``free_pick``, ``protect``          ``pbuf_scheduler``    banks free at the read
                                                          slot, banks held for a
                                                          forced refresh
``picked``                          ``pbuf_scheduler``    the context picked
``pick_valid``, ``pick_mask``       ``pbuf_scheduler``    the pick as the bank
                                                          timers take it
``rd_valid``, ``rd_bank``           ``pbuf_scheduler``    the picked read, held to
                                                          its slot
``write_valid``, ``write_bank``,    ``pbuf_bank_timers``  commands decided in the
``refresh_mask``, ``pick_valid``,                         cycle
``pick_mask``
``row_cycle``                       ``pbuf_bank_timers``  the row cycle when a
                                                          command is decided
``free_next``, ``free_pick``        ``pbuf_bank_timers``  the timers' outputs
                                                          under check
==================================  ====================  ========================

The scheduler checker numbers the contexts in the order in which they enter
the window and takes that as the age order, rather than the design's age
matrix. A context is eligible when it has a pending cell whose bank is free
at the read slot and not held for a forced refresh. In a cycle in which a
read is decided, the checker requires that:

* at most one context is picked, and it is eligible;
* no eligible context entered the window before the picked one;
* some context is picked whenever one is eligible, so that no read slot is
  left empty while a cell could go;
* ``pick_valid`` and ``pick_mask`` carry the picked bank to the timers, and
  the read registers hold that bank, or no read, in the next cycle.

In the other cycles nothing is picked. At most one context may enter the
window in a cycle, and for every two contexts in use the age matrix must
agree with the order in which they entered.

The bank checker keeps the first cycle in which each bank may take a
command: a read or write in cycle *c* holds the bank up to *c* +
``ROW_CYCLE``, and a refresh one cycle longer. A write or refresh decided in
cycle *d* is issued at *d* + 1 and a read picked in cycle *d* at *d* + 3,
with ``ROW_CYCLE`` taken as it is when the command is decided. ``free_next``
must be high exactly when the bank is free in the next cycle, and
``free_pick`` exactly when it is free three cycles on. The PHY model already
fails a bank that is used too early. This check also fails a bank that is
held too long, which would only cost slots.

Over the twelve runs the scheduler checker judges 63,523 read decisions and
32,917 picks. In 9,230 of the picks two or more contexts were eligible and
the age order chose. In 113 an older context was passed over because its
bank was busy, and 454 decisions were left empty with cells pending on busy
banks. The pending cell of each context and its bank are taken from the
design, not derived from the bank maps. The order and data of the cells are
checked at egress.

The checkers are listed in ``tb/pbuf_tb.f``, so the Verilator runs of
``make sim`` and the simulator's runs of ``make bench-four-state`` both
carry them, on the RTL alone. They
are not in the bench of the design descriptions, because sign-off's design
check fails a bench that reaches inside the design, and a bind counts
(``bench/inside``). Sign-off's bench, gate-level and mutant runs therefore
go without them. Were the file given with a netlist, it would bind nothing:
a flat netlist has no ``pbuf_scheduler`` or ``pbuf_bank_timers``, and both
simulators build a bench whose bind finds no instance.

``tests/sched_faults.sh OUT`` shows that the checkers catch a fault. It
plants each patch ``tests/cases/sched_*.patch`` in a copy of the RTL, builds
the bench in Verilator, and passes when the first failure of the runs is the
checker's. A copy with no fault must pass every run. It takes about seven
minutes and is not run by CI. Without the checkers two of these faults fail
a single run, and only on throughput.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - case
     - fault
     - first failure, all in the workload run
     - the bench without the check
   * - ``youngest``
     - the youngest eligible context is picked
     - cycle 201, context 1 picked while the older context 0 had a free bank
     - only the workload run, at 127.969 read bits a cycle
   * - ``stale_age``
     - a reused context keeps its old place in the age matrix
     - cycle 498, age matrix against the admission order
     - 7 runs, the PHY model's row-cycle check
   * - ``busy_bank``
     - bank 5 is taken as free at the read slot while its timer runs
     - cycle 2231, a pick for bank 5 while it is busy
     - 3 runs, the PHY model's row-cycle check three cycles later
   * - ``late_timer``
     - the timers free a bank for a pick one cycle late
     - cycle 67, ``free_pick`` low for a bank free at the read slot
     - only the one-port run, at 127.502 read bits a cycle

Other checks
------------

``pt_in`` is random on every bit in every cycle, which toggles it 50% of the
time, and ``pt_out`` must equal it two cycles later, also during resets.
``in_ready`` must be low during a core reset, during the two cycles after it,
and while ``CTRL.enable`` is known to be low. Every run has a watchdog on
its cycle count, and every wait for the design has its own time-out.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - plusargs
     - what the run does and checks
     - covers
   * - ``+test=workload +seed=1``
     - peak workload: back-to-back packets of 1 to 48 cells to random queues of all ports, every sink ready 90% of the time, read latency 16, pass- through toggling. Egress is held off until 900 cells are written, then released. Prints both throughput figures and fails below 128
     - Throughput, R1
   * - ``+test=one_port +seed=2``
     - 48-cell packets of 1,536 bytes to one port, sink always ready, read latency 16; reads and writes at 128 bits a cycle over 2,048 commands
     - R3
   * - ``+test=one_queue +seed=3``
     - one-cell packets to one queue at full rate, ``REFRESH_INTERVAL`` = 64, no backlog: no read slot may be lost ove 4,096 reads; ``FORCED_REFRESH`` must stay 0
     - R4, R5
   * - ``+test=short_packets +seed=4``
     - one-cell packets to one port and two queues, back to back with the sink ready 60% of the time, then with gaps, then in bursts; the SRAM model flags any read and write of one word in one cycle. Then, from an idle buffer, four packets for each queue of each port (see Slice list stimulus)
     - R2, R1, Reassembly slice
   * - ``+test=errors +seed=5``
     - register map after reset (reset values, clamping, read-only and unlisted addresses); 200 units of traffic, 30% of them errors (too long start inside a packet, beats without start, bad byte counts); ingress with ``CTRL.enable`` low; ``PORT_LIMIT3`` of 0; every sink stalled while each slice fills to all 128 cells (packets of 48, 48 and 32 cells), with one more packet waiting for the queue of the last cell and port 3 against a limit of 4, ``STATUS`` and ``OCCUPANCY`` checked; then drain
     - Ingress, Registers, Reassembly slice
   * - ``+test=refresh_stall +seed=6``
     - ``REFRESH_INTERVAL`` = 256; traffic, then ``CTRL.eg_enable`` low for four rounds, then every sink stalled for four rounds; ``FORCED_REFRESH`` must grow by the refreshes of the head packets' first banks; then drain, and traffic at ``ROW_CYCLE`` = 6 and 2
     - Refresh
   * - ``+test=core_reset +seed=7``
     - core reset alone at 320 ns in mid- traffic with reads outstanding, three times; the classifier goes on; an access in the first ``reg_clk`` cycle after the release, except the second time, when a write of ``REFRESH_INTERVAL`` requested during the reset must be carried out after it with its whole value; register values and counters after it
     - Resets, R6, L2
   * - ``+test=reg_reset +seed=8``
     - register-port reset alone at 160 ns at a different point of a write in each of 12 accesses, with traffic; the access is started again and its value, and the other registers, must stand
     - Resets
   * - ``+test=both_resets +seed=9``
     - both resets together in mid-traffic and mid-access, four times, with lengths of 160 to 400 ns
     - Resets
   * - ``+test=reset_handshake +seed=10``
     - core reset asserted in each of ten ``reg_clk`` cycles of a read and of a write, at two phases: one acknowledge a request, read data from before the reset if acknowledged before the release, reset values after it
     - R6
   * - ``+test=random_start +seed=20 +verilator+rand+reset+2 +verilator+seed+20``
     - from a random state, both resets asserted from the first cycle while the clocks run and released at their lengths, then traffic and a core reset
     - Resets
   * - ``+test=gaps +seed=12``
     - gaps in ingress, sinks changing every 700 cycles, ``CTRL.eg_enable`` switched off and on, read latency 1, ``ROW_CYCLE`` = 4
     - R1

Every run ends by draining the buffer and comparing ``CELLS_IN``,
``CELLS_OUT``, the four drop counters, ``STATUS`` and ``OCCUPANCY`` with the
model, and it prints ``FIGURE cycles``. The finding numbers refer to the
design review.

Slice list stimulus
-------------------

Two parts of the runs aim at corners of the reassembly slice's lists that
random traffic seldom reaches.

In the errors run every slice is filled to all 128 cells while its sink is
stalled, so that the highest cells and the top of the slice's free list are
used. One more packet to the queue of the last cell waits in the order list.
It is admitted as the first credits return and is linked behind that cell,
which still waits at egress. For port 3 this packet is the first of those
held against the limit.

In the short-packets run each queue of each port gets four packets back to
back from an idle buffer: one cell to another queue of the port, then one
cell, two cells and one cell to the queue. The first packet keeps the
egress walker busy, so the second starts one cycle later than it would from
idle, and the walker finishes it, the only cell of its list, in the cycle in
which the first cell of the third packet is appended. The second cell of
the third packet and the fourth packet arrive while the list must still
hold it. This timing holds at ``ROW_CYCLE`` = 3, read latency 5 and every
sink ready.

Throughput measurement
----------------------

The figures ``write_bits_per_cycle`` and ``read_bits_per_cycle`` are
256 x (N - 1) bits over the cycles between the first and the last of
N = 4,096 consecutive commands of one kind, counted at ``rld_cmd_valid``. The
window opens with the first command of each kind 512 cycles after egress is
released. By then ingress has run at full rate for over 1,800 cycles and
about 900 cells wait in the RLDRAM or the slices, so that a read never waits
for a packet to complete, which the Throughput section takes as steady state.
The window closes 8,190 cycles later at full rate, while ingress still runs.
The power window for activity (``FIGURE power_from_ns`` and
``power_to_ns``) is 4 us inside it.

Running
-------

``tb/run_bench.sh`` builds the bench in Verilator with every file of
``rtl/`` and runs each line of ``tb/pbuf_tb.runs`` with
``+period_ns=7.407``, printing the result and time of each run. Sign-off
builds and runs the same lines from the design description, whose bench
plusargs must equal ``tb/pbuf_tb.runs``, and whose bench files are those of
``tb/pbuf_tb.f`` but the scheduler check. ``tb`` is an include directory of
both the design and the bench. The simulator's make target is described in
the tools README.

The random start takes Verilator's ``+verilator+rand+reset+2`` and
``+verilator+seed+N``, which sign-off passes through. The simulator is given
its own random two-state start of ``pbuf`` for that run.

For debugging, ``+trace_rld``, ``+trace_eg`` and ``+trace_cfg`` print the
command port, the egress beats and the register port.

What is not checked
-------------------

* The refresh choice outside forced refreshes. Only its effects are seen
  (refresh interval, ``FORCED_REFRESH`` while every port is stalled).
* The read scheduler's choice and the window's age order in sign-off's bench,
  gate-level and mutant runs, which leave out the scheduler check.
* The port limit while traffic to the limited port is in flight, since the
  map words held then depend on internal timing.
* Whether a write acknowledged during a core reset had been carried out
  before it, since the reset clears the register. Reads give that check.
* ``FORCED_REFRESH`` under moving traffic, other than staying 0 in the
  one-queue run.
* Scan, ``test_mode`` and the clock gates' test enable, which every run
  holds low.
* The write wheel's exact choice inside a forced-refresh window: the check
  allows the wheel to pass over banks not yet refreshed in the round at any
  time, not only while refresh is forced.
* Behaviour before the first reset. The design's internal assertions hold
  only once a reset has acted, so the random-start run asserts both resets
  from its first cycle.
* That the short-packets sequences still meet the walker as described in
  Slice list stimulus. The meeting is internal, so a change of the slice's
  pipeline can move it without any run failing.

Gating bench
------------

``tb/pbuf_gating_tb.sv`` (top module ``pbuf_gating_tb``, file list
``tb/pbuf_gating_tb.f``) is a second bench of ``pbuf`` for the register
groups that release 1.3 put behind clock gates and for the egress stop of
``CTRL.eg_enable``. It reuses the driver, the
sinks, the PHY model, the register master and the reference model unchanged.
The sign-off configurations of both levels list it as an extra bench, so its
runs count for coverage and mutants. Each run takes under half a second.

In the backlog and rounds runs the packets are sent with ``CTRL.eg_enable``
low, and egress is enabled once ``OCCUPANCY`` shows every cell in its slice.
Each slice then finishes packets with more packets of the same queue behind
them and picks among all its queues at once. Besides the sinks' checks, the
bench records the queue of every packet that starts at each port and checks
the round robin of the Reassembly slice section: between two packets of one
queue no other queue is served twice, and no queue that still has a packet
left is passed over. The first queue and the direction of the round are not
judged.

In every run the bench also checks, at all four ports, the rule of the
Egress section of the Agama-PBUF interface that ``egK_data``, ``egK_start``,
``egK_end``, ``egK_bytes`` and ``egK_queue`` keep their values in every cycle
in which ``egK_valid`` is low. It judges nothing before the first core reset
and leaves out each core reset and the two cycles after it, as the sinks do.

Every run also checks the rule of ``CTRL.eg_enable`` in the same section.
Egress counts as stopped from the rise of ``cfg_ack`` for a write to
``CTRL`` that clears the bit until ``cfg_req`` rises for the next write that
sets it. A core reset ends the stop, since it sets the bit, and an
acknowledge seen during a core reset is taken as wiped by it. While egress
is stopped, no port may offer a first beat, that is, a beat with
``egK_start`` in a cycle after one in which ``egK_valid`` was low or the
port's beat was taken. Each first beat is judged by the stop as it stood at
the edge that launched it, so a first beat offered before the acknowledge
may wait for its sink, and its packet completes. Core resets and the two
cycles after each are left out, as in the hold check. Each run prints its
number of stops and the port cycles judged.

Two faults of the gating logic were also planted by hand, outside the
sign-off draw. With the egress output gate opened whenever the output
register may load (``u_out_gate`` without its ``refill`` term), every run
of the gating bench fails on the hold check at the first edge after a core
reset, where the register loads the idle stage's fields (``egK_bytes``
from 0 to 16 with ``egK_valid`` low). In mid-traffic the register then
reloads the last beat offered, so only that edge shows the fault. Without
the hold check all seven runs pass with it.

With the scheduler's request gate lacking its late switch term
(``late_switch``, a context that waited for its next map word and switches
to it as the word lands), no traffic can fail, because no word lands late.
A header word lists 10 cells and a continuation word 16, and a context
issues at most one cell per read slot, every other cycle, so the pick of a
word's last cell comes at least 19 cycles after the word is loaded. The
next word's fetch is requested when the word is loaded, and the map
store's read port answers in the next cycle. At most 11 reads can stand
ahead of the fetch (up to seven other contexts' fetches and the header
reads of the four ports), and each read slot that the context waits adds
at most two reads and two cycles, so the word lands by about 14 cycles
after the load. This bound takes the read port's order from the RTL
(header reads first, then the lowest context), which the specification
does not state. A probe outside the repository measured the fetches over
the twelve locked runs, the gating runs and a mix of 1, 11 and 27-cell
packets at read latencies 1 and 16: a fetch waited at most 5 cycles, each
word landed at least 15 cycles before the pick of the last cell of the
word before it, and ``late_switch`` never rose. The term stays in the RTL
as frozen, and a fault that drops it is listed as one that no test can
catch.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - plusargs
     - what the run does and checks
   * - ``+test=backlog +seed=1``
     - packets of 1, 2 and 1 cells on each of the 32 queues of every port,
       128 cells a slice, sinks always ready; round robin at every port
   * - ``+test=backlog +seed=2``
     - as seed 1, with the sinks ready 70% of the time
   * - ``+test=rounds +seed=3`` and ``+seed=4``
     - six random queues a port, each with 2 to 5 packets of 1 to 3 cells,
       read latency 12, sinks ready 80% of the time; round robin at every port
   * - ``+test=reset_values +seed=1``
     - every register at its reset value after power-up, then traffic with
       one byte-count drop, writes to every read-write register and a core
       reset of 400 ns, after which every register is read again
   * - ``+test=reset_values`` with ``+verilator+rand+reset+2``, seeds 2 and 5
     - the same from Verilator's random start
   * - ``+test=stop_long +seed=1``
     - read latency 4 and port 1's sink stalled: a 48-cell packet to queue 0
       and one-cell packets of 32 bytes to queues 1 to 3 of port 1. Once
       ``OCCUPANCY`` shows the 51 cells and the long packet is offered,
       ``CTRL`` is written with 0x1 and the sink is released 90 cycles after
       the write. The long packet must leave, and no other in the next 200
       cycles
   * - ``+test=stop_short +seed=1``
     - the sinks of ports 0, 2 and 3 stalled, each holding a first beat (a
       one-beat packet at ports 0 and 2, two cells at port 3) with one-beat
       packets of seven other queues complete behind it, while port 1
       streams 16 one-beat packets. Port 0's sink is released at the
       acknowledge, port 2's three cycles later and port 3's, ready half the
       time, after the write. The held packets must leave, and no other in
       the next 150 cycles
   * - ``+test=stop_random +seed=1`` and ``+seed=2``
     - 100 packets to eight queues of every port, most of 1 to 3 cells and
       8% of 11 to 48, half of them with a last cell of 16 bytes or fewer,
       read latency 1 to 12. Each sink's ready rate is drawn from 0, 30, 70
       and 100% every 10 to 120 cycles, and egress is stopped and started
       again 0 to 80 cycles apart, six times a run

The reset synchronizer can start with its output low, and the core's
``rst_n`` then never falls in simulation, so a gated flop takes its reset
only if its gate is open while the reset is low. The random-start runs
failed on the first release 1.3 RTL, whose slice gates were shut in reset:
the slice's gated registers kept their start values, the slice's assertions
failed a few cycles after the release, and without assertions the sinks saw
packets that were never sent. Every gate over reset flops has been open in
reset since commit fd92cb4, and the runs pass. Silicon is
not affected either way, because the flops' reset acts on its level. Which
seeds draw such a start depends on the build, and these runs are the only
ones that can catch a gate that misses its reset term.

The stop runs end by setting ``CTRL.eg_enable`` again and draining every
packet against the reference model. Each of them fails on the stop check
with the slice's egress as it was before release 1.3d, which started the
packets it had chosen ahead of the port once the sink took the beat before
them, and seeds 1 to 40 of each pass on the present RTL (run record
Release 1.3d). The check does not judge starts between a write's request
and its acknowledge. A clearing write cut short by a register-port reset
has no acknowledge, so it stops nothing in the check. Which packet of port
1 reaches the stalled sink first in ``stop_long`` is the slice's choice,
and the run prints its queue (0 on the present RTL).

Mutants no run can catch
------------------------

In runs Release 1.3, Release 1.3b, Release 1.3c, Release 1.3d and Release
1.3e the sign-off mutant check leaves these survivors at the top (26 of 30
caught with the gating bench, 25 of 30 by the locked bench alone, 19 of 20
in control logic) and in the slice (30 of 30 with the gating bench, 29 of
30 by the locked bench alone, 18 of 20 in control logic). None changes an
output under the specified clocks and resets:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no output changes
   * - ``rtl/pbuf_write_wheel.sv:563``, ``added`` never reset
     - The flop is loaded in every cycle from the ingress word-count event,
       which is low throughout a core reset because the registered ingress
       beat is reset. From the first ``clk`` edge of the reset on it holds
       its reset value, and a core reset lasts at least 44 edges.
   * - ``rtl/pbuf_rld_pipe.sv:141``, bit 2 of ``tag_wr`` inverted at the
       flop
     - The inverted bit also feeds the increment, so the stored pointer
       toggles bit 2 in every cycle without a read. Reads are issued only
       in read slots, every other cycle from the reset on, so the tag FIFO
       is written at the same entries.
   * - ``rtl/pbuf_map_store.sv:165``, the landing gate's enable stuck at 1
     - Every reader of the landing registers is qualified by the landing
       valids, which are unchanged, and in those cycles the registers were
       loaded at the same edge as before.
   * - a count gate's test enable inverted (top), and its functional
       enable stuck at 1 (``rtl/pbuf_slice_lists.sv:211`` and ``:215``)
     - The count and ready flops keep a hold path and change only on a
       completion or a pick of their queue, both under the gate's own
       enable. With the gate open they reload the values they hold.
   * - ``rtl/pbuf_slice_lists.sv:73``, ``link_valid`` never reset
     - Every cell's first beat loads it, and it is read only with the
       second beat, which always follows in the next cycle.

A release counts only the locked bench, which leaves the top at 25 of 30
(83.3%, against 85%). The gating bench kills the fifth survivor, a head
pointer's tail comparison stuck in ``rtl/pbuf_slice_lists.sv:190``, with
``+test=backlog +seed=2``.

The locked tests reach the same survivor at other seeds. The mutant bench
that sign-off built for the top on commit 1e1999e was run by hand for each
of the twelve tests at seeds 1 to 40 (with ``+verilator+seed`` equal to the
seed for ``random_start``), without a mutant and with this one. All 480
runs without a mutant pass. The survivor fails ``one_port`` at seeds 14
and 25 and ``workload`` at seed 21, each time as a wrong first beat of a
long packet to queue 31 of port 0. ``one_port`` at seed 14 or 25 also
catches the three mutants of the draw that its seed 2 catches
(``pbuf_bank_timers.sv:43``, ``pbuf_refresh.sv:80`` and
``pbuf_order_lists.sv:255``). The runs' seeds are part of the locked
testbench, so a release still counts seed 2.
