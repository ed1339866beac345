Placement 1: both levels at 32 queues, flow as first written
============================================================

The flow and constraints of commit 91c80e0 were run with ``QUEUES`` = 32 and
the RTL as handed over for 32 queues: ``make synth-slice place-slice
abstract-slice synth-top place-top``. This run sets the starting point at
the new size. Timing is at the slow corner after detailed placement, with
ideal clocks and estimated wires.

The lines of ``runs.csv`` give, at placement, the global placer's final
density overflow and the standard-cell area, and at global route the
router's overflow in tracks. Hold is the worst at either corner before the
clock tree, and ``drc`` stays empty until the layout is routed.

===================================  ==============  ==============
figure                               slice           top
===================================  ==============  ==============
cells after synthesis                12,857          29,039
setup WNS, global placement          -2.08 ns        -24.6 ns
setup WNS, detailed placement        -0.374 ns       -9.41 ns
setup TNS, detailed placement        -0.48 ns        -342 ns
hold WNS (before the tree)           -0.59 ns        -0.65 ns
instances after detailed placement   17,351          37,526
===================================  ==============  ==============

Worst paths
-----------

The top's worst path runs from ``u_refresh.cycles_left[15]`` to
``u_refresh.cycles_left[13]``, two flops of one small counter::

  u_refresh.cycles_left[15]/Q    (1345, 1633)
  load_slew15484/A               ( 949,   49)   0.71 ns of wire
  _26037_/D                      (1304, 1633)   0.84 ns of wire
  _31809_/Y  a22oi_1  0.389 pF   5.0 ns slew
  u_refresh.cycles_left[13]/D    (1230,   49)   slack -9.407

Half of the refresh logic sits at y = 49 um, in the strip of rows under the
slices that is meant for the buffers of the egress ports, 1.6 mm from the
band. ``report_failing_paths`` shows the same for the bank timers (-3.3 ns,
5.8 mm of wire for 0.8 mm of distance) and the scheduler (-3.7 ns). Global
placement starts every cell at the middle of the die, over the slices, and
the density force pushes part of them south into the strip, where nothing
pulls them back across the slices. Below these come ``rst_n`` into the
slices (-2.2 ns, the slices' views ask 4.24 ns of setup at their reset pin)
and ``scan_en`` into ``reg_clk`` flops.

In the slice the worst path (-0.374 ns) runs from ``u_egress.cell_bytes[3]``
to ``u_egress.second`` over 3 mm of wire for 0.35 mm of distance, through
gates in the lists band and the cell input band. The reset reaches the
egress flops through a chain of 21 repair buffers that goes down the west
column, east across the lists band and up the east column (-0.10 ns).

Picture
-------

``2026-12-23-place-1-top.png`` and ``2026-12-23-place-1-slice.png``. The
top's cells cover the band and the strip evenly, and the two halves of the
map word stand 2 mm apart, centre to centre (``u_ram_hi`` west,
``u_ram_lo`` east).

Not checked
-----------

Clock tree and routing were not run.
