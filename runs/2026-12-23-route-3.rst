Route 3: both levels at the outline of RTL freeze
=================================================

The RTL of commit 275d21a, unchanged, laid out at the outline that the
utilization targets give (specification, section Floorplan): a top die of
4,039.68 x 2,002.14 um and slices of 970.08 x 1,542.24 um. The layouts were
judged at global route in separate build folders, then rebuilt from a clean
clone of commit bcde097 with ``make signoff SIGNOFF_ARGS=--record``. That
run stopped at the first own check, whose scan target still read the CI
placement; the check was moved to the routed netlists (commit b6adc32) and
``make own-checks`` was run again on the same clone. Both levels give
``SIGNOFF PASS`` and every own check passes.

Outline and floorplan
---------------------

The earlier layouts kept the first floorplan's 3,600 um width. The new die
is 2.02 times as wide as high, its slices 110 um wider and the band 352.8 um
high. Moving to it moved the pins, the SRAMs and the band's regions
(commit baa436e):

- The map SRAMs stand either side of a 420 um span of ``rld_`` pins, which
  are placed by script at a pitch of 1.44 um. Under the pins, as before,
  the SRAMs blocked Metal1 to Metal4 and every ``rld_`` wire ran along the
  north margin. Left to the pin placer, the write data pins packed into
  80 um at one end of the span.
- The pass-through strips stand beside the SRAMs' outer ends, at about a
  quarter and three quarters of the width, rather than at thirds, where
  they lay under the SRAMs.
- The grid's via stacks from Metal1 to TopMetal1 are two columns wide
  (``-max_columns 2``) in both levels. As wide as the 4 um straps they took
  about eight vertical tracks on Metal2 and Metal4 under every strap.
- The top's Metal3 reserve is 0.3 (0.5 in the slice), since the band
  carries the die-wide buses on Metal3.
- ``CTS_BUF_DISTANCE`` is dropped from both levels (see Placed cells).

Global-route overflow
---------------------

Tracks over the adjusted capacity at the end of global routing, from the
router's own summary (GRT-9010). The first five rows are from the first
tries at this outline, before ``CTS_BUF_DISTANCE`` was dropped.

==============================================  ==========  ==========
change                                          slice       top
==============================================  ==========  ==========
first try, SRAMs under the pins, M3 reserve     --          1,825
0.5
top's Metal3 reserve 0.3                        --          186
pass strips beside the SRAMs, SRAMs beside a    --          102
300 um pin span
pins placed by script                           --          62
grid via stacks of two columns; slice density   0           19
0.56
without ``CTS_BUF_DISTANCE``, top density 0.62  1           49
cap of 50% under both map SRAMs                 --          50
top density 0.58                                --          23
slice columns capped at 35%                     0           --
final (commit bcde097, this run)                0           24
cap of 50% under the east map SRAM              --          60
cap of 40% under the east map SRAM              --          50
==============================================  ==========  ==========

The slice's last track sat at the corner of pair A, in the west column
beside the SRAMs. The columns are the only way north or south past the
SRAMs below Metal5, and a partial blockage of 35% over them took it to
zero.

The top's residual sits on Metal3 and Metal5 (horizontal) in the band under
the east end of ``u_ram_hi`` (x = 2,750 to 2,930 um, y = 1,640 to
1,815 um), among the order lists, the scheduler and the bank timers, and a
few tracks on the north margin above ``u_ram_lo``. Every overflowed edge has
free tracks within the raw capacity, and detailed routing is clean. Caps on
the placement density under the SRAMs, meant to thin the logic there, moved
it away from its pins instead: under both SRAMs the write data logic went
west of ``u_ram_lo`` and its wires to the pins overflowed the north margin,
and under the east SRAM alone the overflow rose to 50 and 60 tracks. The
residual is listed in ``signoff/pending`` (``grt_overflow``).

.. image:: 2026-12-23-route-3-congestion.png
   :alt: the top's band with cell density in blue, the map SRAMs and slices
         in grey, and the overflowed gcell edges in red and yellow

``scripts/congestion_map.py`` drew the picture from the placed top and the
router's congestion report of this run: cell density in blue, macros in
grey, overflowed horizontal edges in red and vertical ones in yellow.

Placed cells
------------

Counts of ``make cell-kinds`` (placed cells without fill).

=====================================  ========  ========  ========  ========
layout                                 slice     top       whole     setup at
                                                           design    the flow
=====================================  ========  ========  ========  ========
Route 2, earlier outline               18,792    39,590    114,758   --
earlier outline, no                    17,963    38,760    110,612   +0.955,
``CTS_BUF_DISTANCE``                                                 +0.471
new outline, timing-driven placement   19,094    39,512    115,888   +0.77,
                                                                     +0.71
this run, slice placed without         18,488    40,833    114,785   +0.94,
timing-driven placement                                              +0.84
=====================================  ========  ========  ========  ========

``CTS_BUF_DISTANCE`` put a string of buffers along each root and served no
timing need: without it each level lost about 830 clock buffers and kept
its setup and hold slack. Timing-driven global placement of the slice
buffered it against estimates that the tree and the repair after it make
good anyway. Without it the slice has 606 fewer cells and more setup slack.
Its tree then comes out deeper (683 buffers in 14 levels, against 1,106
buffers and inverters), and its insertion delay at the slow corner rises
from about 0.81 ns to 1.21 ns. The top placed on those views came out with
725 more leaf buffers and 454 more hold buffers, so the whole design gained
1,103 cells less than the slice alone saves. That the top's tree balanced
against the later delay was the first reading, but it does not hold: in
run Route 4, on the same slice views, the top's tree has 1,101 cells and its
hold repair 1,182. At the top
itself placement without timing drive added 390 hold buffers, lost 0.2 ns
of setup and raised the overflow, so the top keeps it.

=====================================  =====================  =====================
kind (this run)                        slice                  top
=====================================  =====================  =====================
synthesis, logic and registers         11,235                 21,893
synthesis, buffers and inverters       1,294                  4,636
tie cells                              1,435                  1,152
port buffers                           301                    1,386
design repair                          1,316                  767
timing repair, buffers and rebuilt     977                    4,819
logic
hold repair                            356                    1,692
clock tree                             683                    1,940
reset and scan enable trees            884                    1,311
slice pin diodes, antenna repair       4                      1,237
=====================================  =====================  =====================

The tie cells hold the reset pins of flops without a reset and the SRAMs'
constant pins (3,832 pins in the slice, 1,068 ties serving one pin each).
They were not merged: the router would then run a constant net across
many rows, and no limit asks for fewer cells. The slice pin diodes guard the
nets across the slices' edges, whose abstract has no antenna figures.

Sign-off
--------

=======================================  ============  ============
figure (sign-off)                        slice         top
=======================================  ============  ============
verdict                                  PASS (28)     PASS (29)
setup WNS, slow corner                   +0.910 ns     +0.643 ns
hold WNS, fast corner                    +0.061 ns     +0.059 ns
port register spread, slow               0.064 ns      0.159 ns
mean clock arrival, slow                 1.88 ns       2.91 ns
router violations, DRC, LVS              0, 0, clean   0, 0, clean
die area (goal)                          1,496,097     8,088,005
                                         (1.485 to     (8.00 to
                                         1.545 mm2)    8.32 mm2)
cell area                                395,115 um2   724,641 um2
power, workload window                   16.77 mW      135.20 mW
                                                       (all levels)
static drop at 1.0 times (limit)         0.074%        0.645%
                                         (0.5%)        (1.1%)
=======================================  ============  ============

Sign-off's verdicts::

  SIGNOFF PASS pbuf_slice: 28 passed; not applicable: lock, frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 29 passed; not applicable: lock, frozen, rebuilt,
  faults, record

The lock check had nothing to compare in that clone, which stood apart
from the locked limits, and the record check compared nothing, since the
run wrote ``runs/signoff.csv``. A second clean clone, of commit 364b846
with that record, beside the locked limits, ran plain ``make signoff`` in
47 minutes: ``SIGNOFF PASS pbuf_slice: 30 passed`` and ``SIGNOFF PASS
pbuf: 31 passed``, the lock and record checks included, and every own
check passed again. A run took 14 minutes for the slice and 24
for the top; the flow took about 6 minutes a level.

Own checks
----------

======================================  ====================================
check                                   result
======================================  ====================================
scan shift, 21 chains, routed           0 errors in every chain
netlists
control outputs after reset (RTL)       pass
flat timing, func, slow / fast          setup +0.643 / +2.689 ns, hold
                                        +0.112 / +0.061 ns
flat timing, shift, slow / fast         setup +19.693 / +20.976 ns, hold
                                        +0.112 / +0.061 ns
utilization, final layouts              slice 52.9% (51 to 53), top 55.0%
                                        (53 to 55)
width / height, channels                2.018, 29.76 um each
clock trunks                            0.40 um, twice the default
insertion delay at the registers        slice 0.85 to 1.43 ns, top 1.10 to
(nominal wires)                         1.83 ns
drop and current density                pass on both levels
======================================  ====================================

The top's utilization ends at the upper edge of its band. Its 917,174 um2
is 1.3% over the RTL freeze's 905,792 um2, from the repair and hold buffers
that the longer band wants.

Drop and current density at 1.25 times peak (``make check-ir``), worst use
of the derated limit (60% of the technology LEF's ``DCCURRENTDENSITY``) and
worst drop, per layer:

=========  ====================  ====================  ====================
layer      slice VDD / VSS       top VDD / VSS         top drop %, VDD /
                                                       VSS (limit 1.375)
=========  ====================  ====================  ====================
Metal1     0.212 / 0.288         0.756 / 0.766         0.895 / 0.796
Via1-3     0.046 / 0.054         0.287 / 0.246         --
Metal4     0.000 / 0.001         0.099 / 0.093         0.277 / 0.248
Via4       0.046 / 0.054         0.287 / 0.246         --
Metal5     0.000 / 0.000         0.068 / 0.089         --
TopVia1    0.013 / 0.015         0.082 / 0.070         --
TopMetal1  0.000 / 0.000         0.151 / 0.159         0.644 / 0.582
TopVia2    --                    0.091 / 0.078         --
TopMetal2  --                    0.143 / 0.154         --
=========  ====================  ====================  ====================

The slice's worst drop is 0.086% (VDD) and 0.103% (VSS) of its 0.625%.
Every Via4 cut, those at the SRAMs' supply pins included, carries at most
0.011 mA (slice) and 0.069 mA (top) against 0.24 mA. The top's taps carry 13.2 to 36.6 mA (VDD)
and 14.4 to 33.2 mA (VSS), the north taps about twice the south ones,
since the band with its SRAMs and most of the top's logic lies along the
north edge:

=========  ==================  ==================
tap x      VDD north / south   VSS north / south
(um)       (mA)                (mA)
=========  ==================  ==================
1,014      36.57 / 16.78       33.24 / 18.14
2,014      26.44 / 13.24       25.55 / 14.41
3,014      30.95 / 16.85       31.29 / 18.22
=========  ==================  ==================

(VDD taps stand 12 um east of the VSS taps given in the first column.)

Not checked
-----------

The top's DRC ran with the kit's main rules only, as at a release of over
10,000 cells; the extra rules are run separately (``make drc-extra``).
Metal density was not checked, since the flow adds no fill. The residual
global-route overflow of the top is open, as above.
