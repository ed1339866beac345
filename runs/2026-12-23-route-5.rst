Route 5: the pass-through bus over the map SRAMs
================================================

The layouts of run record Route 4 with three changes at the top (commit
9e4e5bf; the clone's commit ea5d561 adds the pending row and the
specification's text): the 144 wires between the pass-through stages run
over the map SRAMs on Metal5 with planned repeaters, the SRAMs' Metal5
supply straps stand 48 um apart instead of 12, and the band's narrow
TopMetal1 straps stand 10 um further east. The slice is the same layout as
in Route 4. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
ea5d561 beside the locked limits, in 31 minutes, and gave ``SIGNOFF PASS``
at both levels with every own check passing.

Cause
-----

``make cut-demand`` (new, ``scripts/cut_demand.py`` and
``flow/tcl/cut_units.tcl``) counts the global router's guide segments on
the horizontal layers that cross chosen lines x = constant, in three bands
of height: under the map SRAMs (y = 1,617 to 1,826 um), over them (to
1,967 um, the core's edge) and the north margin. It then follows the nets
that cross one line back and forward through unnamed cells to the units
whose registers they join. On the Route 4 layout, rebuilt from commit
dcc8cf1:

=========  ==================  ==================  ==================
x (um)     under the SRAMs,    over the SRAMs,     north margin,
           Metal3 / Metal5     Metal3 / Metal5     Metal3 / Metal5
=========  ==================  ==================  ==================
1,202.4    230 / 303           3 / 27              45 / 54
1,461.6    274 / 309           2 / 35              44 / 57
1,785.6    234 / 285           3 / 48              45 / 56
2,347.2    248 / 299           1 / 44              12 / 17
2,930.4    276 / 341           2 / 49              11 / 20
=========  ==================  ==================  ==================

The band under each SRAM is about 208 um high, and below Metal5 it is the
only way east or west past the SRAM, since the SRAMs block Metal1 to
Metal4. Its 29 gcell rows offer about 650 horizontal tracks after the
router's reserves, and 617 were taken at x = 2,930.4 um, next to the east
end of ``u_ram_hi``, where the overflow sat. Over the SRAMs only Metal5
is open; with the straps then 12 um apart, covering half of it, it
carried 27 to 49 wires.

Of the 609 nets that crossed x = 2,930.4 um under the SRAM, 68 were the
pass-through bus from stage to stage, 84 and more the read return from the
fork to the repeaters of slices 2 and 3, and most of the rest joined the
map store, the order lists and the scheduler. The bus has no pin in the
band, yet half of it ran under the SRAMs. Global placement buffers each of
its 1.9 mm wires with a pair of inverters and, since no cell stands over an
SRAM, puts them in the rows just under one; the wires follow them.

Changes
-------

- The stage strips stand level with the SRAMs, no longer the band's whole
  height.
- After global placement (``flow/tcl/pass_repeaters.tcl``) each wire's two
  registers and its repeaters take one height, on a Metal5 track that no
  supply strap over the SRAMs covers or crowds, spread over the SRAMs'
  height in the order of the west registers. The first repeater stands
  beside the west stage and joins its strip's group, the second in the
  span between the SRAMs. The nets behind the first repeater are kept from
  later rebuffering; the repeaters' sizes stay free, and so does the net
  from the west register, which may carry a scan path that needs a hold
  buffer.
- The SRAMs' Metal5 straps stand 48 um apart. At 12 um the straps of both
  rails covered half of Metal5 over the SRAMs and carried under 9% of their
  derated current limit (Route 4).
- The band's 4 um TopMetal1 straps stand 30 um east of each 60 um step
  instead of 20. The via stacks under a strap close some horizontal
  tracks at every rail, and at 20 um one stood 5 um inside the east end of
  each SRAM, where the overflow sat; now the nearest stand in the SRAMs'
  halos.

Each step was judged at global route (``make -f flow/flow.mk grt-top`` in
a build folder of its own, 8 threads), tracks over the adjusted capacity
at the end of global routing:

==================================================  ==========
change                                              top
==================================================  ==========
Route 4 (commit dcc8cf1, rebuilt)                   13
stage strips from 20 um under the SRAMs, SRAM       3
straps 24 um apart
repeaters moved to their west register's height     12
(most wires low over the SRAMs, where the straps
halve the rows)
heights spread evenly, strips level with the SRAMs  5
SRAM straps 48 um apart                             4
registers moved to the wire's height, the west      2
repeater in its strip's group
heights only on tracks clear of the straps          4
band straps 10 um east (this run)                   1
trunk buffers padded by 3 sites (not kept)          1
band 7.56 um higher, 2,009.70 um die (not kept)     1
trunk buffers padded and the second repeaters in    1
seven columns 50 um apart (not kept)
==================================================  ==========

The step that put the repeaters at their register's height alone made it
worse: the west registers sat low in their strips, so the wires crowded
the lowest rows over the SRAMs, and those with a strap offer half the
tracks. Padding the trunk buffers cleared the last edge of this run and
left one in the scheduler instead; a band 7.56 um higher, within the
die-area goal, also ended at one track, and would have moved every pin,
tap and figure of the outline. Padding the trunk buffers together with the second repeaters spread over
seven columns ended at one track too, at the channel between slices 2 and
3. None of the three was kept. With one track left, moving from edge to
edge as the layout changes, the last attempts no longer reduce it.

After the changes:

=========  ==================  ==================  ==================
x (um)     under the SRAMs,    over the SRAMs,     north margin,
           Metal3 / Metal5     Metal3 / Metal5     Metal3 / Metal5
=========  ==================  ==================  ==================
1,202.4    199 / 256           0 / 99              40 / 47
1,461.6    229 / 306           1 / 92              43 / 45
1,785.6    234 / 271           1 / 105             44 / 51
2,347.2    218 / 268           0 / 98              11 / 16
2,930.4    257 / 323           0 / 112             8 / 12
=========  ==================  ==================  ==================

At x = 2,930.4 um, 575 nets cross under the SRAM, 17 of them the bus
(68 before). The gcells whose edges carry 21 or more horizontal wires
fell from 7,013 to 6,367.

.. image:: 2026-12-23-route-5-congestion.png
   :alt: the top's band with cell density in blue, the map SRAMs and slices
         in grey, and the one overflowed gcell edge in yellow

``scripts/congestion_map.py`` drew the picture from the placed top and the
router's last congestion report of this run. The one edge left is
vertical, at x = 1,353.6 um, y = 1,663.2 um, where a double-width clock
trunk to slices 0 and 1 meets its buffer among the pins of the slice 1
repeater. It stays in ``signoff/pending`` (``grt_overflow``).

Sign-off and own checks
-----------------------

Sign-off's verdicts::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

The record check compared nothing, since the run wrote
``runs/signoff.csv``. The slice's layout and figures are those of Route 4
(its DEF is the same file, byte for byte).

=====================================  ==============  ==============
figure (top)                           Route 4         Route 5
=====================================  ==============  ==============
global-route overflow                  13 tracks       1 track
detailed-route violations              0               0
setup WNS, slow (sign-off)             +0.663 ns       +0.707 ns
hold WNS, fast (sign-off)              +0.029 ns       +0.093 ns
flat timing, func setup / hold         +0.663 /        +0.779 /
                                       +0.038 ns       +0.061 ns
power at the peak workload, all        134.45 mW       133.99 mW
levels
static drop, 1.0 times (sign-off)      0.543%          0.572%
drop at 1.25 times (own check)         0.754%          0.794%
worst wire use (Metal1)                0.769           0.641
worst via use (Via1 to Via4)           0.216           0.250
Metal5 wire use                        0.088           0.088
utilization outside the slices         54.7%           54.3%
placed cells of the top's own          39,458          39,194
clock tree, hold repair                1,101, 1,182    1,094, 951
whole design, placed cells             113,410         113,146
=====================================  ==============  ==============

Flat timing (``make check-flat``) at both corners in both modes: func
slow setup +0.779 ns and hold +0.194 ns, fast setup +2.680 ns and hold
+0.061 ns; shift slow setup +19.216 ns, hold +0.061 ns at the fast
corner. Scan shift passed through all 21 chains of the routed netlists,
and the control outputs were known after reset. Floorplan figures: width
over height 2.018, channels of 29.76 um, the top's ``clk`` insertion delay
at its 6,378 registers 1.094 to 1.776 ns (mean 1.653 ns, nominal wires)
and ``reg_clk`` 0.182 to 0.190 ns.

Drop and current density of the top at 1.25 times peak (``make
check-ir``), worst use of the derated limit and worst drop by layer:

=========  ====================  ====================
layer      use, VDD / VSS        drop %, VDD / VSS
                                 (limit 1.375)
=========  ====================  ====================
Metal1     0.641 / 0.517         0.794 / 0.779
Via1-4     0.238 / 0.250         --
Metal4     0.045 / 0.030         0.273 / 0.248
Metal5     0.088 / 0.081         --
TopVia1    0.068 / 0.071         --
TopMetal1  0.151 / 0.159         0.642 / 0.580
TopVia2    0.090 / 0.077         --
TopMetal2  0.151 / 0.161         --
=========  ====================  ====================

The SRAM straps, now a quarter as many, carry at most 0.088 of their
limit, as before, and the worst Via4 cut (0.250) lies in the band at a
TopMetal1 strap, not at an SRAM. Tap currents at 1.25 times peak:

=========  ==================  ==================
tap x      VDD north / south   VSS north / south
(um)       (mA)                (mA)
=========  ==================  ==================
1,014      36.46 / 16.70       33.16 / 18.04
2,014      25.74 / 13.14       26.72 / 14.61
3,014      30.85 / 16.70       29.19 / 17.86
=========  ==================  ==================

(VDD taps stand 12 um east of the VSS taps given in the first column.)

Placed cells
------------

``make cell-kinds`` on the same clone: the top's own placed cells fell
from 39,458 to 39,194, hold repair from 1,182 to 951 and the clock tree
from 1,101 to 1,094. At the end the top holds 749 design repair buffers,
4,446 timing repair buffers and 314 cells of rebuilt logic. The slice is
unchanged at 18,488.

Power density
-------------

``make power-density`` on the same clone:

=====================================  ==============  ==============
figure (top, typical corner)           Route 4         Route 5
=====================================  ==============  ==============
hottest tile                           261 mW/mm2      298 mW/mm2
hottest tile over the mean             9.0             10.4
hottest 3 x 3 tiles over the mean      4.8             5.2
=====================================  ==============  ==============

.. image:: 2026-12-23-route-5-top-power.png
   :alt: the top's power density on 50 um tiles, Route 5

The hottest tile is still that of the write data registers (x = 889 um,
y = 1,916 um, ``u_rld_pipe`` 68%), and it rose from 261 to 298 mW/mm2. The
pass-through stages are now packed into strips half as high, so their
tiles draw 220 to 256 mW/mm2 (ranks 2, 3 and 5), and the bus's second
repeaters stand in one column of tiles at x = 1,995 um (244 mW/mm2). This
is the price of the bus's route over the SRAMs; at 30 W/cm2 on one tile
the half-space estimate of Route 4 still puts no tile more than about
0.35 K above its surroundings. No thermal solution was run, and spreading
the repeaters across the span between the SRAMs was not tried.

Pictures by unit: ``2026-12-23-route-5-top.png`` (slice: Route 4).

.. image:: 2026-12-23-route-5-top.png
   :alt: the routed top coloured by unit, the pass-through stages level
         with the map SRAMs

Hand-off views
--------------

``make views VIEWS_RUN=route-5`` on the same clone made the 25 views and
their manifest. The Liberty of each level agrees with its routed timing
within 1.1 ps in the slice (132 arcs) and 6.8 ps at the top (296 arcs, 24
more absent from both the view and routed timing) at the slow, typical and
fast corners, against a tolerance of 20 ps. Each corner's view is written
in a session of its own, so the fast view carries the fast corner's delays
(the check compares each view with routed timing at its own corner). The
manifest names the commit with ``-dirty``, since the clone's
``runs/signoff.csv`` had just been written.

Release
-------

``signoff run --release`` ran on both levels of the same clone, each whole
and one after the other, with their own output folders::

  SIGNOFF PASS pbuf_slice: 30 passed; not applicable: frozen, rebuilt,
  levels, faults
  SIGNOFF PASS pbuf: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` of the
make run and passed (19 and 20 items), and the top read the slice as a
black box on the slice's release run. Both notes say that the kit's extra
DRC rules were not run, as at a release of over 10,000 cells. The release
carries the one open row of ``signoff/pending`` (``grt_overflow``, now one
track), the project's own. This state replaces Route 4 as release 1.0.

Stricter antenna deck
---------------------

``scripts/antenna_strict.sh`` (now ``make antenna-strict``) ran the
stricter copy of the kit's antenna deck on the top's merged GDS of the same
clone in 22 minutes::

  antenna_strict: 31 rules, 0 markers

Its new test (``make test-antenna``) shows it failing on a bad input: on
three small layouts it passes a gate whose diode joins on Metal1, and flags
Ant.b_Metal1 on a gate whose diode joins only through Metal2 and on one
without a diode; the kit's own deck passes the Metal2 case, which is the
difference that the stricter copy is for.

DRC with the kit's extra rules
------------------------------

``make drc-extra`` ran the top's DRC with the kit's extra rules once, on
the merged GDS of the same clone, with its own output folder, beside the
release runs, in 43 minutes::

  PASS  drc          3 of 3 items passed, 2568 s
          note: black boxes, not checked inside: pbuf_slice (passed in
          build/signoff/pbuf_slice/report.json)
  deck: ran 862 KLayout rules

All nine marker databases are empty (wells, front end, back end and the six
parts of the extra rules). The slices were read as black boxes on their own
sign-off run of the make run, whose DRC ran the same 862 rules with no
marker.

Density
-------

``scripts/density.py`` (new) measured each layer's merged area on the
top's merged GDS, over the die and over the 36 windows of 800 um, stepped
by 400 um, that lie wholly inside it, in 17 minutes. The figures differ
from those of the Route 3 layout by at most 1 point (Metal5 over the whole
die 16.6% against 17.5%, with a quarter of the straps over the map SRAMs)
and stand in the integration notes. The kit's density deck was not run.

Not checked
-----------

The top's global route still ends one track over the adjusted capacity
(``signoff/pending``). The kit's density deck was not run, and no thermal
solution was run.
