Placement 3: walker lookup and refresh round
============================================

Flow and constraints as in placement 2, with the RTL changes below, on top
of commit ae8bb62. The same make targets were run, then ``make images``. Every RTL change passed
``tb/run_bench.sh`` (12 passed, 0 failed), and the slice's placed netlist
was proved equal to the RTL (``make equiv-slice``).

Diagnosis
---------

In the slice the walker's cell, ``u_egress.walk_cell``, selects one of 128
entries of the next-cell, end and byte arrays in ``u_lists``, 1,792 mux
inputs for seven bits. In a trial between the two runs, with ``cell_short``
already registered, its buffer trees took 3.1 ns of a path that crossed the
SRAM stack twice::

  u_egress.walk_cell[5]/Q          ( 402, 1346)
  rebuffer5836/X  buf_1            ( 371,  662)   0.72 ns
  _11593_/Y  nor4_1                ( 112,  200)   1.16 ns
  u_egress.cell_short/D            ( 224,  677)   slack -0.092

At the top the refresh counter decided the start of a round from a 16-bit
zero test and a 16-bit compare of the interval with its last value, then
sent it 1.2 mm to the rest of the refresh logic, whose choice reached the
bank timers as a bank number to be decoded again (-0.185 ns, 14 gates, in
the same trial). In placement 2 the same timers were reached late from
``u_scheduler.req_bank[7]`` through the pick.

RTL changes
-----------

- ``pbuf_slice_egress.sv``: ``cell_short`` (the last cell fits one beat)
  is registered with ``cell_last`` and ``cell_bytes`` rather than decoded
  from them every cycle. Called for by ``u_egress.cell_bytes`` to
  ``u_egress.second`` (-0.37 ns in placement 1).
- ``pbuf_slice_egress.sv``, ``pbuf_slice_lists.sv``, ``pbuf_slice.sv``: four
  copies of the low five bits of ``walk_cell`` (``walk_select``) are loaded
  with it. Each quarter of the 128 cells is looked up with its own copy,
  and ``walk_cell[6:5]`` picks the quarter. Called for by
  ``u_egress.walk_cell`` to ``u_egress.cell_short`` (3.1 ns of buffers).
- ``pbuf_refresh.sv``, ``pbuf_regfile.sv``, ``pbuf.sv``: the round starts
  from two flops, ``counting`` (``cycles_left`` is not zero) and
  ``cfg_interval_set`` from the register file (a write changed the
  interval at the last edge), which replace the 16-bit zero test and the
  compare with ``interval_seen``. Called for by ``u_refresh.cycles_left``
  to ``u_bank_timers.timer`` (-0.185 ns).
- ``pbuf_refresh.sv``, ``pbuf_bank_timers.sv``, ``pbuf.sv``: the refresh
  reaches the bank timers as a one-hot mask (``refresh_mask``) rather than
  a bank number that the timers decode again. Called for by the same path
  and by the pick into the timers.

Each change keeps the cycle behaviour. ``a_counting`` checks ``counting``
against ``cycles_left``, and ``cfg_interval_set`` is set by exactly the
writes that change the interval, which the compare with ``interval_seen``
saw one cycle later. ``a_walk_select`` checks the copies against
``walk_cell``, and ``a_cell_short`` checks ``cell_short``. The synthesis
keeps every register as written, so the copies stay apart.

Results
-------

==================================  ============  ============  ============  ============
figure                              slice before  slice after   top before    top after
==================================  ============  ============  ============  ============
cells after synthesis               12,857        13,014        29,039        29,192
setup WNS, global placement         -2.08 ns      -2.37 ns      -0.49 ns      -0.02 ns
setup WNS, detailed placement       -0.349 ns     +0.155 ns     -0.299 ns     +0.462 ns
setup TNS, detailed placement       -0.38 ns      0             -8.3 ns       0
hold WNS (before the tree)          -0.58 ns      -0.52 ns      -0.62 ns      -0.64 ns
instances after detailed placement  17,303        17,565        35,062        35,223
std-cell area, detailed placement   373,476 um2   376,584 um2   664,283 um2   664,718 um2
==================================  ============  ============  ============  ============

The slice's worst path is now the SRAMs' read data into
``u_egress.data_beat`` (+0.155 ns, 5.25 ns of it inside the SRAM). The
top's worst are ``scan_en`` into ``u_slice3`` (+0.46 ns) and the order lists
into the bank timers (+0.52 ns). Placement seeds 2 and 3 gave +0.126 and
+0.101 ns in the slice and +0.40 and +0.23 ns at the top, all with no
failing endpoint.

A region for the read data registers in each SRAM pair's channel was tried
in the slice and dropped: it kept other cells out of the channels, and the
walker's paths fell to -0.57 ns.

Look ahead
----------

In a scratch build the same netlists went on through the clock tree and
global routing (``PLACE_STAGE=5_1_grt``), with the slice's views from
placement:

==============================  ============  ============
figure                          slice         top
==============================  ============  ============
setup WNS after the tree        +0.768 ns     +0.567 ns
setup WNS at global route       +0.599 ns     +0.175 ns
global route overflow           5,529         308
==============================  ============  ============

The top lost 0.39 ns from the tree to global routing, its worst path then
``eg3_ready`` into ``u_slice3``. The slice's overflow is nearly all on
Metal2 (4,393) in the columns beside the SRAMs, which carry every north to
south wire: 0.9% of the slice is over capacity, at most 118% beside the west
end of ``u_cell_ram3``.

Pictures: ``2026-12-23-place-3-top.png``, ``2026-12-23-place-3-slice.png``.

Not checked
-----------

Detailed routing, extraction and sign-off were not run. The slice's views
for the top come from placement, not from a routed slice. The clock trees
of the scratch build are not the project's, and their latency into the
slices was not balanced.
