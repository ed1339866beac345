Release 1.3c: the band's via stacks and the global-route overflow
=================================================================

Run Release 1.3b left the top's global route 69 tracks over the adjusted
capacity, in columns of horizontal gcell edges under the east ends of the
map SRAMs. This run finds the cause in the band's supply grid, changes the
grid's via stacks, and rebuilds release 1.3 from a clean checkout of commit
30bb0ae with ``make signoff SIGNOFF_ARGS=--record`` (build/ empty, the
lock beside it). The RTL (freeze fd92cb4), the testbench, the outlines and
the slice's flow are unchanged.

Cause
-----

The overflowed edges of run Release 1.3b lie almost all in gcell columns
that hold a narrow TopMetal1 strap of the band (x = 35.04 + 30 k um), most
of them in the column of the strap at x = 2,885 um, 58 um inside the east
end of ``u_ram_hi``, and most of the others at the straps near 1,775,
2,855 and 2,915 um. The grid generator joins every rail to every strap of
its net with a stack of five vias, one for each rail crossing (7.56 um
apart for a net), and the TopVia1 pad of a stack (0.62 um high) closes about three of
Metal5's 0.42 um tracks. The router's report gives 22 or 23 horizontal
tracks for a gcell in a strap's column, against 25 for one beside it.
Under the east end of ``u_ram_hi`` the band carries about 21 horizontal
wires a gcell (657 nets cross x = 2,887 um under the SRAM), so the strap
columns were the first to fill.

Global routing alone was run again on that build's placed and clock-tree
database, with the grid changed by a script before it:

==========================================================  ========
grid under the band's narrow straps                         overflow
==========================================================  ========
as built (run Release 1.3b)                                 69
no stack at all (a probe of capacity, not a grid)           2
a whole stack at one rail in 2, 4, 6 or 8 (probes, rails    18, 4,
fed too seldom for Metal1's current limit)                  10, 3
Metal4 stripe under each strap, one stack in three whole    5
the same with 1 um stripes (a first version), one in three  14
or one in four                                              and 13
==========================================================  ========

The stacks alone account for 67 of the 69 tracks. Fewer whole stacks
cannot simply be dropped, since each rail would then be fed at fewer
points: Metal1 already reached 0.500 of its derated limit beside a stack
in run Release 1.3b. The kept design therefore leaves every rail's lower
vias (Via1 to Via3) in place, joins them by a Metal4 stripe under the
strap, as wide as their Metal4 pads (0.61 um), and takes Via4 and TopVia1
off two stacks in three, staggered from rail to rail
(``flow/tcl/band_stacks.tcl``, commit 30bb0ae). The rails keep their
feeds, and a whole stack's Via4 carries the current of up to three
stacks, which would put the worst Via4 of run Release 1.3b (0.233) near
0.70. One in four would put it near 0.93.

The rest of the overflow is demand. The column at x = 2,851 to 2,916 um
holds 531 cells against 379 and 287 in the columns of the same width
beside it, most of them ``sg13g2_a22oi_1``, ``sg13g2_nand4_1`` and
``sg13g2_a221oi_1``. In a trial build of the same flow their inputs
trace back to the queue, port and valid flops of all eight scheduler
contexts and to the order lists' head entries: they are the scheduler's
admission check (``queue_busy``), whose wires converge on that column. The
read return from the north register to the repeaters of slices 2 and 3
crosses the same column (146 of the 657 nets). A probe that moved the
north register between the SRAMs, at their height, cleared the horizontal
edges but overflowed Metal2 by 52 tracks between the SRAMs, and it was not
pursued.

.. image:: 2026-12-25-release-1-3c-overflow-before.png
   :alt: the top's band in run Release 1.3b with the overflowed gcell edges
         in red, in columns under the east ends of the map SRAMs

.. image:: 2026-12-25-release-1-3c-overflow-after.png
   :alt: the same band in this run, with ten overflowed edges left

Results
-------

``make signoff`` of the clean clone of commit 30bb0ae passed at both
levels, with the kit's density rules on at the top, and every own check
passed::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

  measure: pbuf_slice utilization 52.8% (787667 um2 over 1492183 um2),
  target 51% to 53%
  measure: pbuf utilization 54.2% (905819 um2 over 1669898 um2), target
  53% to 55%

The top's global route now ends 11 tracks over the adjusted capacity
(Metal3 6, Metal5 2, Metal2 2, TopMetal1 1; all within the raw capacity)::

  [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11
  tracks; all have free tracks.

and 13 after the incremental routes of the repairs that follow it (79 in
run Release 1.3b). Six of the overflowed edges lie in the strap columns
at x = 2,880 um (five) and 1,771 um (one). Detailed routing is clean.

The slice's flow did not change, and its layout, timing and power equal
those of run Release 1.3b. Figures of the top against run Release 1.3b
(commit 9d868d0). Power is sign-off's at the peak workload, typical
corner, split by ``make power-breakdown``; cell counts are each level's
own cells after the repair with fill, without fill (``make cell-kinds``).

==========================================  =================  =================
figure                                      Release 1.3b       Release 1.3c
==========================================  =================  =================
global-route overflow, first route /        69 / 79            11 / 13
after the repairs (tracks)
Metal5 / Metal3 overflow, first route       37 / 28            2 / 6
Metal5 capacity after adjustment (tracks)   531,749            544,121
whole design (top's power_mw), mW           80.04              80.23
top's own cells, mW                         45.34              45.53
top: flops / tree and gates / logic, mW     20.35 / 7.24 /     20.35 / 7.28 /
                                            17.66              17.80
top: setup / hold (sign-off, ns)            +0.557 / +0.075    +0.500 / +0.093
top: setup grounded, hold floating (ns)     +0.499 / +0.036    +0.436 / +0.076
flat with fill, setup / hold (ns)           +0.499 / +0.056    +0.436 / +0.064
sign-off clock skew / port skew (ns)        0.356 / 0.219      0.300 / 0.118
top flops' clock insertion (ns)             1.470 to 1.827     1.885 to 2.207
top: placed cells of its own                35,782             36,043
top: clock tree / hold / timing repair      1,594 / 1,113 /    1,290 / 1,617 /
buffers                                     5,650              5,739
top: cells and SRAMs, utilization           897,890 um2,       905,819 um2,
                                            53.8%              54.2%
drop at 1.0 times (sign-off), top           0.517%             0.517%
drop at 1.25 times (own), VDD / VSS         0.702 / 0.750%     0.735 / 0.750%
worst use at 1.25 times: Metal1 / Metal4 /  0.500 / 0.045 /    0.503 / 0.180 /
Via1 to Via3 / Via4                         0.233 / 0.233      0.240 / 0.418
tap currents at 1.25 times                  8.41 to 25.85 mA   8.42 to 25.90 mA
Metal2 / Metal4 / Metal5 over the die       39.3 / 44.1 /      39.2 / 44.1 /
                                            37.0%              37.1%
hottest 50 um tile, times the mean          297 mW/mm2, 18.1   290 mW/mm2, 17.6
==========================================  =================  =================

The worst Via4 now carries 0.418 of its derated limit, against the 0.70
that three times the old worst stack would give: the stripes spread a
rail's current over the whole stacks on both sides of it. The worst Metal1
use did not change.

The clock tree came out differently. On this placement the tree builder
chose ``sg13g2_buf_8`` and ``sg13g2_buf_16`` for the trunk levels where
run Release 1.3b had inverters of the same sizes, about 0.1 ns more a
level, so every sink of the top's ``clk`` is reached about 0.4 ns later:
flops 1.885 to 2.207 ns, clock gates 1.319 to 2.034 ns, the map SRAMs'
clock pins 1.450 to 1.514 ns (slow corner, extracted wires, ``make
check-floorplan-figures``). The spread among the flops fell from 0.357 to
0.322 ns and the port skew from 0.219 to 0.118 ns. The builder's log
states that it kept the tree to one buffer family, so that the clock paths
to the registers are built alike, at a cost of 12% of the tree's latency.
It did the same in run Release 1.3 (31%) and in every slice, and did not in
run Release 1.3b, so the earlier tree is that run's, not this one's. Why it
chose differently there is not stated. The later tree left the fast-corner hold with
floating fill at -0.057 ns before the repair with fill, which added 696
hold buffers (216 in run Release 1.3b). The top's utilization rose by 0.4
points and stays within its band.

Power density was mapped again (``make power-density``): the hottest tile
reads 290 mW/mm2, 17.6 times the mean of the tiles that hold cells, in the
west pass-through stage. No thermal solution was run.

.. image:: 2026-12-25-release-1-3c-top.png
   :alt: the routed top of release 1.3c coloured by unit

Floating fill at the slices' boundary arcs
------------------------------------------

Until this run the top's floating-fill bound read the slices from views
extracted with their fill grounded, so the boundary arcs had no floating
bound, and the flat timing covered grounded fill only. The flat check now
also bounds floating fill (Agama-PBUF project checks, section Flat timing):
early paths take both levels' SPEFs without fill and late paths those with
the fill grounded, read as named sets, and only the paths through the
slices' pins are judged. It was run on this build's sign-off netlists and
SPEFs after ``make signoff``, by ``scripts/flat_timing.sh`` of the commit
that adds it::

  func   fast_1p32V_m40C  floating  setup    2.934 ns (TNS 0.000)   hold    0.096 ns (TNS 0.000)
  shift  fast_1p32V_m40C  floating  setup   28.102 ns (TNS 0.000)   hold    0.096 ns (TNS 0.000)

The worst boundary arc is ``scan_in[0]`` into a slice's scan chain. The
first try read the two sets with ``read_spef -min`` and ``-max``, which in
this timer replace one another, and failed on 91,988 nets without
parasitics. Judged over all paths, the same bound read -0.004 ns of hold
from ``rld_rdata[120]`` to a top register, whose input budget the flat
netlist refers to a slice's register nearest the mean arrival; sign-off and
the top's own floating bound (+0.076 ns) refer it to the top's registers.

Release runs
------------

On the same build, after ``make signoff``:

- ``signoff run --release`` passed the slice
  (``SIGNOFF PASS pbuf_slice: 30 passed``) and failed the top on its
  mutant check alone, since a release counts only the locked bench::

    FAIL  mutants      1 of 2 items passed, 845 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pbuf (not signed off): 30 passed; failed: mutants;
    not applicable: frozen, rebuilt, faults

  The survivors are those of runs Release 1.3 and Release 1.3b (testbench
  manual, section Mutants no run can catch); the gating bench kills the
  fifth, and ``make signoff`` counts it (26 of 30).
- ``make views VIEWS_RUN=release-1-3c`` collected 25 views at commit
  30bb0ae (a clean checkout), and the Liberty check found every arc within
  1.8 ps (slice, 120 arcs) and 10.4 ps (top, 324 arcs) of the routed
  timing, against a bar of 20 ps.
- ``make antenna-strict`` on the top's filled GDS: ``antenna_strict: 31
  rules, 0 markers``.
- ``make drc-extra``, the top's merged and filled GDS with the kit's extra
  rules on, passed (``PASS  drc  3 of 3 items passed, 2250 s``).

Misses
------

- Global routing of the top ends 11 tracks over the adjusted capacity,
  all within the raw capacity; detailed routing is clean
  (``grt_overflow``).
- The top's release run misses the mutant bar, since a release counts the
  locked testbench alone (``release_mutants``, 25 of 30); ``make signoff``
  counts the gating bench and passes.
- The clock tree's choice of buffers for its trunk, which made the top's
  clock 0.4 ns later and added hold buffers, was not explained.
- The two gating mutants without a test stay as listed in run record
  Release 1.3.
