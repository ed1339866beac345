Release 1.1: supply taps at the die edge
========================================

Release 1.0 (run record Route 5) fed each rail at six squares of 10 x 10 um
on the ring, 11.8 um (south) and 10.54 um (north) inside the die edge, under
an abstract that obstructed every layer over the whole die; the ``VSS``
squares lay behind the ``VDD`` ring, and the middle north pair inside the
span of the RLDRAM PHY's pins. This run draws every tap as a TopMetal2 stub
to the die edge (commits 3576a70 to 929c1ae; the specification's Power grid
section states the geometry) and nothing else of the design. ``make signoff
SIGNOFF_ARGS=--record`` ran on a clean clone of 929c1ae beside the locked
limits, with ``build/`` empty, and gave ``SIGNOFF PASS`` at both levels with
every own check passing.

The taps
--------

In the top's grid stage (``flow/tcl/top_taps.tcl``):

- a ``VDD`` stub, 10 um wide, from the outer ring to the die edge (11.80 um
  long on the south, 10.54 um on the north);
- a ``VSS`` stub from the inner ring through a 14 um gap in the ``VDD`` ring
  to the edge (23.80 and 22.54 um long);
- over each gap a ``VDD`` bridge on TopMetal1, 10 um high and 34 um long
  (37.96 um at the west channel, where it takes in a narrow ``VDD`` strap
  whose edge fell 0.04 um inside its end), with a TopVia2 array of 5 x 5 cuts on
  each ring piece; at the channels the channel strap's own array serves the
  east end;
- each stub is its rail's pin, and ``make supply-taps`` gives sign-off's
  sources half a tap's width inside the edge, so that the square over which
  the solver feeds each rail ends on the die edge.

The south taps and the outer north pairs stay at the channel straps. The
middle north pair had to leave the PHY's span (x = 1,820.64 to
2,219.52 um) by at least 50 um, to the side of the lower drop. Both sides
were drawn on the routed top of Route 5 (its routing otherwise unchanged)
and judged by ``signoff run --only power,ir`` and the project's drop check:

==========================  ==================  ==================
middle north pair           west of the PHY     east of the PHY
==========================  ==================  ==================
band straps (``VDD``,       1,715.04, 1,745.04  2,315.04, 2,285.04
``VSS``), x (um)
clearance to the PHY's      70.6 um             60.5 um
pins
sign-off drop, 1.0 times    0.676%              0.670%
own check, 1.25 times,      0.982% / 0.913%     0.981% / 0.966%
``VDD`` / ``VSS``
==========================  ==================  ==================

The two are within 0.01% of each other. East is lower by both the sign-off
figure and the worst rail of the own check, so the pair stands east
(``TAP_MIDDLE_SIDE = east`` in ``flow/pbuf/config.mk``). An earlier pair of
trials put the sources at the stubs' centres; sign-off then fed squares that
ended 0.9 um short of the south edge, which led to the sources at the edge
(finding T5 of the review table).

Close-ups of the routed top (``make tap-images``, TopMetal1, TopVia2 and
TopMetal2 only): the west channel's south pair, the ``VSS`` stub crossing
the ``VDD`` ring with the bridge and its arrays beside it, and the middle
north pair east of the PHY.

.. image:: 2026-12-24-release-1-1-taps-south.png
   :alt: the south pair at the west channel: VSS stub through the gap in the
         VDD ring, TopMetal1 bridge with a via array at each end, VDD stub

.. image:: 2026-12-24-release-1-1-taps-north.png
   :alt: the middle north pair: VSS stub through the gap with the bridge,
         VDD stub from the outer ring

Sign-off and own checks
-----------------------

Sign-off's verdicts::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

The slice is the layout of release 1.0: its sign-off figures are the same
to the last digit. At the top:

=====================================  ==============  ==============
figure (top)                           Route 5 (1.0)   Release 1.1
=====================================  ==============  ==============
global-route overflow                  1 track         2 tracks
detailed-route violations              0               0
setup WNS, slow (sign-off)             +0.707 ns       +0.727 ns
hold WNS, fast (sign-off)              +0.093 ns       +0.064 ns
flat timing, func setup / hold         +0.779 /        +0.727 /
                                       +0.061 ns       +0.061 ns
power at the peak workload, all        133.99 mW       133.98 mW
levels
static drop, 1.0 times (sign-off)      0.572%          0.664%
drop at 1.25 times (own check)         0.794%          0.974%
worst wire use (Metal1)                0.641           0.654
worst via use (Via1 to Via4)           0.250           0.249
utilization outside the slices         54.3%           54.3%
placed cells of the top's own          39,194          39,632
clock tree, hold repair                1,094, 951      1,094, 1,210
wire length                            3,546,220 um    3,557,566 um
whole design, placed cells             113,146         113,584
=====================================  ==============  ==============

What moved besides the supply. Every instance stands where it stood in
Route 5 up to detailed placement (all 35,772 positions of ``3_5_place_dp``
compared equal). The layouts part at the clock tree step, whose repair moves
cells off the supply rails that sag most, judged on the grid as fed at its
pins: with the taps moved it moved one cell where it had moved two, and the
repairs and routing that follow differ. The top took 259 more hold buffers,
setup gained 20 ps, hold at the fast corner lost 29 ps (to +0.064 ns),
and the global-route overflow moved from one
vertical edge at the band's bottom to two horizontal edges on Metal5 where
the east channel's straps cross the band's bottom (x = 3,016.8 to
3,024 um, y = 1,670.4 to 1,684.8 um). Detailed routing is clean. The drop
rose by 0.09% (sign-off): the taps alone, drawn on Route 5's own routing,
gave 0.670% (table above), so the rise comes from feeding the rails at the
die edge, through the stubs and, for the ``VDD`` ring, over the bridges, and
from the middle north pair standing 290 um further from the band's centre.

Flat timing (``make check-flat``): func slow setup +0.727 ns and hold
+0.194 ns, fast setup +2.688 ns and hold +0.061 ns; shift slow setup
+19.218 ns, hold +0.061 ns at the fast corner. Scan shift passed through
all 21 chains of the routed netlists, and the control outputs were known
after reset. Floorplan figures: width over height 2.018, channels of
29.76 um, the top's ``clk`` insertion delay at its 6,378 registers 1.094 to
1.777 ns (mean 1.654 ns) and ``reg_clk`` 0.182 to 0.190 ns. ``make
test-checks`` passed on the same clone, with the new planted faults of the
abstract check and of the drop check's taps.

Drop and current density
------------------------

``make check-ir`` (``--taps`` at the top) rates every wire and via at 1.25
times peak, the taps' stubs and the bridges and their vias among them. The
solver holds each feed square at the supply; the check adds the largest
drop across a feed square at its current (0.051%) to every load's drop.
Worst use of the derated limit and worst drop by layer:

=========  ====================  ====================  ====================
layer      use, VDD / VSS        drop %, VDD / VSS     Route 5, use
                                 (limit 1.375)
=========  ====================  ====================  ====================
Metal1     0.654 / 0.564         0.923 / 0.919         0.641 / 0.517
Via1-4     0.243 / 0.249         --                    0.238 / 0.250
Metal4     0.074 / 0.044         0.421 / 0.391         0.045 / 0.030
Metal5     0.142 / 0.110         --                    0.088 / 0.081
TopVia1    0.092 / 0.071         --                    0.068 / 0.071
TopMetal1  0.166 / 0.167         0.721 / 0.664         0.151 / 0.159
TopVia2    0.146 / 0.080         --                    0.090 / 0.077
TopMetal2  0.350 / 0.373         --                    0.151 / 0.161
=========  ====================  ====================  ====================

The grid's drop is 0.923% (``VDD``) and 0.919% (``VSS``), and with the feed
square's 0.051% and 0.048% the check's figures are 0.974% and 0.967%. The
TopMetal2 figure is now the part of a stub beyond its feed square, at the
north ``VDD`` tap of the west channel. Metal5 rose where the middle north
``VDD`` tap feeds the straps over ``u_ram_hi``. On cells' own Metal1 pins,
which the check counts and does not rate, the largest share reads 1.027
(0.976 in Route 5).

Taps at 1.25 times peak; each stub's use is its current over its width at
60% of TopMetal2's rating, and its drop the drop across its feed square:

=====  =====  ====================  ========  =====  ======
rail   edge   x (um)                mA        use    drop %
=====  =====  ====================  ========  =====  ======
VDD    south  1,021 to 1,031        17.94     0.187  0.024
VDD    south  2,020.84 to 2,030.84  14.88     0.155  0.020
VDD    south  3,020.68 to 3,030.68  17.52     0.183  0.024
VDD    north  1,021 to 1,031        37.98     0.396  0.051
VDD    north  2,310.04 to 2,320.04  24.17     0.252  0.032
VDD    north  3,020.68 to 3,030.68  27.07     0.282  0.036
VSS    south  1,009 to 1,019        18.64     0.194  0.025
VSS    south  2,008.84 to 2,018.84  15.61     0.163  0.021
VSS    south  3,008.68 to 3,018.68  18.40     0.192  0.025
VSS    north  1,009 to 1,019        35.76     0.373  0.048
VSS    north  2,280.04 to 2,290.04  23.16     0.241  0.031
VSS    north  3,008.68 to 3,018.68  28.00     0.292  0.038
=====  =====  ====================  ========  =====  ======

Bridges (``VDD``, TopMetal1) and the TopVia2 arrays on them:

==============  ================  =========  =====  =====  ========
edge            x of the bridge   worst mA   use    vias   via use
                (um)
==============  ================  =========  =====  =====  ========
south           993.04 to 1,031   2.36       0.026  3      0.114
south           1,996.84 to       0.67       0.007  2      0.093
                2,030.84
south           2,996.68 to       0.69       0.008  2      0.095
                3,030.68
north           993.04 to 1,031   10.63      0.118  3      0.146
north           2,268.04 to       8.11       0.090  2      0.054
                2,302.04
north           2,996.68 to       4.31       0.048  2      0.098
                3,030.68
==============  ================  =========  =====  =====  ========

Placed cells and power density
------------------------------

``make cell-kinds`` on the same clone: the top holds 1,094 clock tree
cells, 1,210 hold repair buffers (951 in Route 5), 750 design repair
buffers, 4,653 timing repair buffers and 340 cells of rebuilt logic. The
slice is unchanged at 18,488.

``make power-density``: the top's hottest 50 um tile reads 301.6 mW/mm2,
10.47 times the mean of the tiles that hold cells (Route 5: 10.4), a tile of
the RLDRAM pipes at x = 889 um on the north edge; the slice's is 3.81 times
its mean, as before.

.. image:: 2026-12-24-release-1-1-top-power.png
   :alt: the top's power density on 50 um tiles, release 1.1

Pictures by unit: ``2026-12-24-release-1-1-top.png``.

.. image:: 2026-12-24-release-1-1-top.png
   :alt: the routed top coloured by unit, release 1.1

Hand-off views
--------------

``make views VIEWS_RUN=release-1-1`` on the same clone made the 25 views and
their manifest. The top's abstract has TopMetal2's obstruction cut back over
each of the twelve taps and 2 um to each side, and the new check passed::

  lef_taps: pbuf.lef: obstruction cut back around 12 pins on TopMetal2
  lef_taps: pbuf.lef: supply pins at the die edge and clear of obstruction (VDD 6, VSS 6)

Release 1.0's abstract (from run Route 5) fails the same check: each of its
twelve supply pins ``does not touch the die boundary``. The Liberty of each
level agrees with its routed timing within 1.1 ps in the slice (132 arcs)
and 7.7 ps at the top (292 arcs, 24 more absent from both the view and
routed timing) at the slow, typical and fast corners, against a tolerance
of 20 ps. The manifest names the commit with ``-dirty``, since the clone's
``runs/signoff.csv`` had just been written by the record run.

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
carries the one open row of ``signoff/pending`` (``grt_overflow``, now two
tracks), the project's own. This state is release 1.1.

DRC with the kit's extra rules, strict antenna deck, density
-------------------------------------------------------------

On the merged GDS of the same clone, beside the release runs:

- ``make drc-extra`` (34 minutes)::

    PASS  drc          3 of 3 items passed, 2064 s
    deck: ran 862 KLayout rules

  All nine marker databases are empty (wells, front end, back end and the
  six parts of the extra rules), the stubs, gaps and bridges included. The
  slices were read as black boxes on their own sign-off run of the make run.
- ``make antenna-strict``::

    antenna_strict: 31 rules, 0 markers

- ``scripts/density.py``: each layer within 0.1 point of release 1.0 over
  the die and the 36 windows of 800 um (TopMetal2 30.6% against 30.5%,
  TopMetal1 19.9% against 20.0%); the figures stand in the integration
  notes. The kit's density deck was not run.

Not checked
-----------

The top's global route ends two tracks over the adjusted capacity
(``signoff/pending``). The kit's density deck was not run, and no thermal
solution was run. The chip's own wires to the taps and the PHY's footprint
are the chip's; the integration notes state what they need.
