Release 1.2: fill, density and TopMetal2 spacing
================================================

Release 1.1 (run record Release 1.1) shipped without fill: over the whole
die Activ read 31.5%, Metal1 to Metal5 14.0% to 24.6% and TopMetal1 19.9%,
under the kit's minimums, and the ring's TopMetal2 sides ran 2 um apart for
about 4 mm, under TM2.bR's 5 um (review finding T6). This release fills
both levels, turns the kit's density rules on in the top's sign-off, times
both levels with their fill, and parts the ring's sides and each channel's
taps to 5 um (commits 7757f6e to 0e24348; the specification's sections
Power grid and Fill and density state the result). Three clean builds were
run. The first, of commit 5840966, passed sign-off at both levels but left
the top almost no setup margin with fill; the repair with fill then got
margins. The second, of commit 751f990, passed sign-off again, but the
repair with fill padded the slice for hold and put its utilization 0.002
points over its target. The repair then took its misses from the project's
timing with fill, and the third, of commit 0e24348, is release 1.2.

Ring and taps
-------------

The taps script (``flow/tcl/top_taps.tcl``, grid stage) now moves the inner
``VSS`` TopMetal2 side 3 um toward the core on the north and south, with the
69 TopVia2 arrays on each, and trims the ``VSS`` TopMetal1 sides to it, so
the sides stand 5 um apart (``RING_SIDE_SPACE``): ``VSS`` at y = 26.80 to
36.80 um and 1,966.60 to 1,976.60 um. ``VDD`` did not move, so its stubs stay
11.80 and 10.54 um long, longer than the 10 um square over which sign-off
feeds a rail (F9); the ``VSS`` stubs are 26.80 and 25.54 um. Each channel's
pair parts to 5 um (``TAP_PAIR_SPACE``), each tap 1.5 um outward from its
strap's centre, with the straps kept (F8). At each channel the bridge's
east end takes the ``VDD`` strap's own array; at the west channel its west
array moved to x = 983.17 to 993.17 um, clear of a band strap's cuts, so
that bridge is 47.83 um long. The middle north pair is unchanged. Drawn on
the routed top of Release 1.1 first, the change passed sign-off's grid, ir
and drc checks (``signoff run --only drc,ir,grid``).

.. image:: 2026-12-24-release-1-2-taps-south.png
   :alt: the south pair at the west channel, 5 um apart, the VSS stub
         through the gap in the VDD ring, the bridge over it

Fill
----

``scripts/fill.py`` draws each level's fill flat in its top cell on
datatype 22 (Layout flow, section Fill), in tiles of 300 um and six jobs:
about 2.5 minutes for the slice and 7 for the top, check included. Squares
alone left Metal2 at 31.9% and Metal3 at 34.1% of the top at 0.6 um from
the drawing, under the 35% of M2.j and M3.j. The std-cell area leaves long
narrow channels between wires, so Metal1 to Metal4 now take strips along
their routing direction after a first pass of 3 um squares, which raised
Metal2 to 40.8% and Metal3 to 43.0% at 0.6 um. The spacing to the drawing
was then chosen from timing, each level extracted with its fill grounded
(deltas against the fill-free extraction, slow setup and the fast floating
bound on hold; density over the slice by the deck's count):

==========  ================  ================  =====================
spacing     slice setup /     top setup /       slice Metal2 / Metal5
            hold, floating    hold, floating
==========  ================  ================  =====================
0.6 um      -0.040 / -0.019   -0.162 / -0.046   40.3% / 41.1%
0.8 um      -0.030 / -0.016   -0.140 / -0.038   38.2% / 37.7%
==========  ================  ================  =====================

At 0.42 um Metal2 reached 43.5% on the slice, at a larger cost in
capacitance; at 1.0 um, with squares, Metal5 fell to 34.7%. The fill
keeps 0.8 um (``MFIL_SPACE``), the widest spacing tried that keeps every
metal over 35% at both levels. No decap cells were needed: Activ reaches
35.7% in the slice and 36.4% at the top with fill alone (F5).

.. image:: 2026-12-24-release-1-2-fill-corner.png
   :alt: Metal2 drawing and filler at the north-east corner of the first
         slice and the top of the channel beside it, with the slices'
         outlines; the clear bands on both sides of each outline

.. image:: 2026-12-24-release-1-2-fill-channel.png
   :alt: Metal4 drawing and filler in the channel between the first two
         slices, with the clear bands beside both outlines

First clean build: commit 5840966
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone gave ``SIGNOFF
PASS`` at both levels (29 and 30 checks), the density rules on at the top,
and every own check passed, in 70 minutes. The slice was the layout of
release 1.1 to the last digit, and its fill cost 0.030 ns of setup. The
top, rebuilt from its floorplan, came out with less margin than release
1.1: sign-off's setup +0.207 ns (+0.727 in release 1.1), and with the
fill grounded +0.008 ns; the floating bound on hold was +0.013 ns::

  func   slow_1p08V_125C  setup  plain         0.207   0.000   +0.000
  func   slow_1p08V_125C  setup  grounded      0.008   0.000   -0.199
  func   fast_1p32V_m40C  hold   floating      0.013   0.000   -0.043

The worst path runs from ``u_map_store.land_data[6]`` to the scheduler's
``next_banks``, through inverters of drive 1 and 2 that drive 0.279 and
0.225 pF of wire with slews up to 1.46 ns. The repair after routing
(``eco.tcl``) times the level on the layout tool's own extraction, which
saw no miss there. The repair with fill, which reads the fill's SPEFs from
sign-off's extractor, repaired only misses below zero, so it left the path
at +0.008 ns.

The fix: the repair with fill keeps 0.3 ns of setup with the fill grounded
and 0.02 ns of hold with it floating (``FILL_SETUP_MARGIN``,
``FILL_HOLD_MARGIN``), and may resize cells. On that build it resized the
path's inverter and added 16 hold buffers, which took the two figures to
+0.482 and +0.056 ns on the fill's parasitics.

Second build: commit 751f990
----------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 751f990 beside
the locked limits, with ``build/`` empty, took 71 minutes. Sign-off's
verdicts, the density rules on at the top::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

The top's drc item reads ``ran 590 KLayout rules, density``, with no
marker, and its density log gives the whole-die figures of the table below
to 0.05 point. Every own check passed but the floorplan figures: the
slice's utilization is 53.0% (781,268 of 1,474,029 um2), 0.002 points over
its target of 51% to 53%. The repair with fill ran at both levels, and its
log said that setup and hold both missed their margins in the slice,
although the project's timing with fill had the slice within them (setup
+0.880 ns grounded, hold +0.045 ns floating before it). Its setup repair
found nothing to do, and its hold repair padded 228 narrow endpoints with
146 buffers and 71 resized cells, which is what moved the utilization. At
the top it added 18 hold buffers and resized 18 cells.

The cause was a unit. ``eco.tcl`` compared ``sta::worst_slack_cmd``, which
returns seconds (8.65e-10 in the slice), with margins in ns (0.3 and 0.02),
so every filled level read as missing both. After routing its margins are
zero, where only the sign counts, so that repair was not affected. The fix
(commit 0e24348) reads the slack in ns (``worst_slack -max``, ``-min``),
and the repair with fill now takes its setup and hold misses from the
project's own timing with fill, in sign-off's modes and constraints
(``fill_timing.sh`` on the level's netlist, its table read against the
margins by ``scripts/fill_misses.py``), and prints its own reading beside
them. Five planted faults for that reader were added to ``make
test-fill-timing``.

Release 1.2 build: commit 0e24348
---------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 0e24348 beside
the locked limits, with ``build/`` empty, took 53 minutes. Sign-off's verdicts, the density rules on at the top::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

Every own check passed, the floorplan figures included: the slice covers
52.9% of its core (780,181 of 1,474,029 um2) and the top 54.4% outside the
slices. The repair gate read the slice within its margins and the top
short of both, as in the first build::

  fill_misses: worst setup 0.880 ns against 0.300, worst hold 0.045 ns against 0.020: setup 0 hold 0
  eco.tcl: nothing to repair
  fill_misses: worst setup 0.008 ns against 0.300, worst hold 0.013 ns against 0.020: setup 1 hold 1
  eco.tcl: repaired on the fill's parasitics, the fill is drawn again

The slice is therefore that of the first build, and of release 1.1, to the
last digit, and the top, built on the same slice views, repeats the first
build up to its repair with fill. That repair resized the worst path's
inverter, resized 38 cells and added 16 hold buffers, as in the first build, and took the top
to +0.482 ns of setup with the fill grounded and +0.053 ns of hold with it
floating. The top's global routing ends 6 tracks over the adjusted
capacity, as in the first build (one track in the second, whose slice views
differed), on six horizontal gcell edges of one track each in the band
under the map SRAMs, within the raw capacity; detailed routing is clean.
The ``grt_overflow`` row states it, and the ``slice_utilization`` row is
gone. Figures against release 1.1 and the second build:

=====================================  ==============  ==============  ==============
figure                                 Release 1.1     second build    Release 1.2
=====================================  ==============  ==============  ==============
slice: setup / hold (sign-off, ns)     +0.910 /        +0.910 /        +0.910 /
                                       +0.061          +0.084          +0.061
slice: placed cells, utilization       18,488,         18,634,         18,488,
                                       52.9%           53.0%           52.9%
top: setup / hold (sign-off, ns)       +0.727 /        +0.654 /        +0.683 /
                                       +0.064          +0.096          +0.098
top: global-route overflow             2 tracks        1 track         6 tracks
top: detailed-route violations         0               0               0
top: placed cells of its own           39,632          39,857          39,233
whole design, placed cells             113,584         114,393         113,185
top: wire length                       3,557,566 um    3,574,763 um    3,585,890 um
power at the peak workload, all        133.98 mW       135.25 mW       134.28 mW
levels
static drop, 1.0 times (sign-off)      0.664%          0.678%          0.659%
drop at 1.25 times (own check),        0.974 /         0.994 /         0.950 /
``VDD`` / ``VSS``                      0.967%          0.910%          0.963%
worst wire / via use                   0.654 / 0.249   0.648 / 0.247   0.676 / 0.238
ring's TopMetal2 sides apart           2 um            5 um            5 um
taps of a channel pair apart           2 um            5 um            5 um
Metal2 / Metal5 over the die           14.0 / 16.6%    38.7 / 36.4%    38.7 / 36.4%
=====================================  ==============  ==============  ==============

The top was rebuilt from its floorplan (F7), and its layout differs from
release 1.1's from the clock tree on.

Timing with fill
----------------

``make check-fill-timing``, each level without fill (sign-off's SPEFs), with
its fill grounded and, for hold, with it floating (fill-free early paths
against grounded late ones); the top reads the slices by their views, which
hold the slices' fill grounded:

=====  =====  ======  ===========  ========  ========  =================
level  mode   check   corner       no fill   grounded  floating (bound)
=====  =====  ======  ===========  ========  ========  =================
slice  func   setup   slow         +0.910    +0.880    --
slice  shift  setup   slow         +28.064   +27.837   --
slice  both   hold    fast         +0.061    +0.077    +0.045
top    func   setup   slow         +0.683    +0.482    --
top    shift  setup   slow         +19.915   +19.888   --
top    both   hold    fast         +0.098    +0.096    +0.053
=====  =====  ======  ===========  ========  ========  =================

``make check-flat`` with both levels' fill grounded: func slow setup
+0.482 ns and hold +0.243 ns, fast setup +2.646 ns and hold +0.077 ns;
shift slow setup +19.888 ns, fast hold +0.077 ns. Every margin is positive
in both modes at both levels and flat. Sign-off's extraction reads the
database (``signoff help layout``, the parasitics step reads
``layout/final.odb``), which holds no fill, so the sign-off figures are
those without fill; the fill's figures come from the same extractor, rules
and cut resistances on the same DEF, whose fill-free SPEF equals sign-off's.

Density
-------

``make density`` on the filled GDS, counted as the kit's deck counts
(filler included, slits taken off), over the die and the deck's 50 windows
of 800 um at the top:

==========  =======  =================  ===================  ==========
layer       limit    top, whole die     top, windows         slice alone
==========  =======  =================  ===================  ==========
Activ       35-55%   36.4%              35.4% to 37.4%       35.7%
GatPoly     >= 15%   21.6%              20.6% to 23.3%       23.8%
Metal1      35-60%   46.2%              44.6% to 47.5%       45.7%
Metal2      35-60%   38.7%              35.8% to 42.1%       38.2%
Metal3      35-60%   40.3%              37.3% to 44.3%       41.0%
Metal4      35-60%   43.5%              38.8% to 47.1%       42.8%
Metal5      35-60%   36.4%              33.4% to 40.3%       37.7%
TopMetal1   25-70%   32.3%              30.3% to 33.7%       31.1%
TopMetal2   25-70%   30.6%              29.4% to 31.0%       --
==========  =======  =================  ===================  ==========

The windows' limits are 25% to 65% (Activ) and 25% to 75% (metals). The
slice alone, at each of its four places over the top's windows (those that
take at least a quarter of their area over it), reads 33.2% to 47.3% on
Metal1 to Metal5 and 34.8% to 36.8% on Activ.

Drop, taps and bridges
----------------------

``make check-ir`` at 1.25 times peak: ``VDD`` drops 0.950% (0.898% in the
grid, 0.052% across the north-west tap's feed square), ``VSS`` 0.963%
(0.916% and 0.048%), against 1.375%. The taps' currents and the chip wires
they need are in the integration notes (section Supply); the largest is
38.60 mA (use 0.402) at the north ``VDD`` tap of the west channel. The
bridges carry at most 10.63 mA (use 0.118), their vias 0.148 of their
rating, on the north bridge of the west channel (47.83 um).

.. image:: 2026-12-24-release-1-2-taps-north.png
   :alt: the middle north pair east of the PHY, 20 um apart

Pictures by unit: ``2026-12-24-release-1-2-top.png``.

.. image:: 2026-12-24-release-1-2-top.png
   :alt: the routed top coloured by unit, release 1.2

Hand-off views
--------------

``make views VIEWS_RUN=release-1-2`` on the same clone made the 25 views and
their manifest (commit ecc802d, which changes only the sign-off record and
``signoff/pending`` after 0e24348), with both levels' filled GDS and the
SPEFs extracted with the fill. In the second build the first attempt
stopped in the top's Liberty check: the fill-extracted SPEF leaves out the
unread ``cfg_addr[1:0]``, and the check looked a port up as the object of
``get_nets -of_objects``, which the timer refuses; commit 40ff8b8 mends the
check. The Liberty of each level agrees with its routed timing within
2.7 ps in the slice (132 arcs) and 7.0 ps at the top (308 arcs), against
20 ps. The abstract check passed::

  lef_taps: pbuf.lef: supply pins at the die edge and clear of obstruction (VDD 6, VSS 6)

The fill stage's own check (every cell's shapes and placements compared,
not their counts) passed on both filled GDS of the release in the make run,
the top's after its refill::

  fill: pass .../pbuf_slice/base/6_filled.gds: 317649 fillers, ...
  every cell's shapes and instances unchanged
  fill: pass .../pbuf/base/6_filled.gds: 454948 fillers, ...
  every cell's shapes and instances unchanged (139 s)

``make antenna-strict`` on the filled top::

  antenna_strict: 31 rules, 0 markers

Release
-------

``signoff run --release`` ran on both levels of the same clone, each whole
and one after the other, with their own output folders::

  SIGNOFF PASS pbuf_slice: 30 passed; not applicable: frozen, rebuilt,
  levels, faults
  SIGNOFF PASS pbuf: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` of the
make run and passed (19 and 20 items). The top's DRC ran the main rules and
the density rules with no marker (1,546 s); its note says that the kit's
extra rules were not run, as at a release of over 10,000 cells. The release
carries the one open row of ``signoff/pending`` (``grt_overflow`` at six
tracks), the project's own. This state is release 1.2.

DRC with the kit's extra rules
------------------------------

``make drc-extra`` on the filled top of the same clone, beside the release
runs (38 minutes)::

  PASS  drc          3 of 3 items passed, 2305 s
  deck: ran 862 KLayout rules, density

All ten marker databases are empty (wells, front end, back end, density and
the six parts of the extra rules), the fill, the moved ring sides, the
parted taps and the bridges included. The slices were read as black boxes
on their own sign-off run of the make run, whose DRC of the slice's filled
GDS had no marker.

Not checked
-----------

The top's overflow stands in ``signoff/pending``. Floating fill is bounded,
not extracted, and at the top the slices' boundary arcs are read from views
with their fill grounded. Activ and GatPoly fill are not extracted. No
thermal solution was run. The clock insertion delays of the integration
notes were not measured again. The pictures of this record were made again
from the release 1.2 build; those of the second build are in the history of
the repository. Commit ecc802d, which the clone took before the release
runs and the views, changes only ``runs/signoff.csv`` (the make run's own
record) and ``signoff/pending``.
