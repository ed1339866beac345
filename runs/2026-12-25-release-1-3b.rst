Release 1.3b: outlines derived again from the layout
=====================================================

Run Release 1.3 (the layouts of commit 8fa3390) left both levels over
their utilization bands: the slice at 53.5% of its core and the top at
57.3% of its core outside the slices, against 51 to 53% and 53 to 55%.
Their outlines had been judged from the fall in area at synthesis, but the
clock gates, the hold buffers for the gated tree's wider skew and the
repair buffers under the new transition limit added more than synthesis
saved. This run derives both outlines again from that run's placed and
routed figures, each to the upper edge of its band, and rebuilds release
1.3 from a clean checkout of commit 9d868d0 with ``make signoff
SIGNOFF_ARGS=--record`` (build/ empty, the lock beside it). The RTL is
unchanged (freeze fd92cb4), and so is the testbench.

Outline
-------

The derivation is in the specification, section Floorplan. The slice grows
five rows (18.9 um) to a die of 970.08 x 1,561.14 um (1.514 mm2), and the
top's band five rows over the taller slices, so the top's die grows 37.8 um
to 4,039.68 x 2,021.04 um (8.16 mm2, 2.00 times as wide as high). The
slices keep their place 68.04 um above the die's south edge and grow north.
The north edge moves with the ``rld_`` pins, the map SRAMs and the north
taps, and sign-off's north supply sources, the density check's parent
outline and the tap picture's box move with it. The floorplan check's pin
windows on the west and east edges follow the band (y = 1,629 to 1,986 um),
and its band for placed levels at the top now reaches 48%, since the tree,
hold repair and the diodes added 5.2 points there in run Release 1.3
(52.1% after global placement, 57.3% routed).

A trial build of commit 575570d gave 52.9% in the slice (788,941 of
1,492,183 um2) and 53.9% at the top (900,256 of 1,669,898 um2).

Flow faults found on the way
----------------------------

The first three clean builds of the new outline failed sign-off's electrical
check, each on a fault of the flow that the old outline had not shown.
The first stopped after the slice's sign-off, the other two at the top's,
and each was started again from an empty build once the fault was fixed.

- Commit 3993c94: the slice's ``eg_ready`` met an ``sg13g2_nor2b_2``
  beside its input buffer (``port_buffers``). The timing repair after the
  tree had rebuilt logic onto the port's own net. ``port_nets.tcl`` now
  keeps each input port's net that meets only buffers, inverters or diodes
  from the repairs after the tree (commit 10dd7f1).
- Commit 10dd7f1: two pass-through wires had 0.93 and 0.79 ns of
  transition at the east stage (limit 0.6 ns). Global placement's
  buffering had put the repeater planned for the span between the map
  SRAMs in the west strip's group, and detailed placement pulled it 950 um
  back into the strip, leaving 2.2 mm of wire on one driver.
  ``pass_repeaters.tcl`` now takes that repeater out of any group (commit
  9042d68).
- Commit 9042d68: one pass-through wire routed 1,605 um for a span of
  1,097 um, and its end had 0.675 ns of transition. The net had been kept
  from repairs since placement, so neither repair after routing could
  buffer it. ``eco.tcl`` now opens the kept nets to the repair on the
  routed level, the input ports' nets excepted (commit 9d868d0). A trial
  top of that commit passed sign-off's electrical check (19 of 19).

Global-route overflow
---------------------

Restoring the band's height did not bring the overflow down: the trial
build ended 58 tracks over the adjusted capacity (Metal3 27, Metal5 25,
all within the raw capacity), against 59 in run Release 1.3 with the band
five rows lower. The overflowed edges stand in columns of horizontal
edges in the band under the east end of ``u_ram_lo`` and under the east
half of ``u_ram_hi``. The scheduler's context flops now stand there
(x = 2,627 to 3,593 um, against 3,138 to 3,927 um in release 1.2), and
the nets on those edges are mostly the contexts' and the map store's
landing data. Global routing of the top was tried on this outline with
these changes, none kept:

========================================================  ========
change                                                    overflow
========================================================  ========
none (trial build, commit 575570d)                        58
gates' early latency left out of global placement          66
density cap of 45% under the east half of ``u_ram_hi``      64
placement density 0.62 (0.58 kept)                          181
global placement without timing                            359
scheduler's flops in a region east of the east strip       180,524
========================================================  ========

Detailed routing is clean in every build. The overflow stays open
(``grt_overflow``).

Results
-------

``make signoff`` of the clean clone of commit 9d868d0 passed at both levels,
with the kit's density rules on at the top, and every own check passed::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

  measure: pbuf_slice utilization 52.8% (787667 um2 over 1492183 um2),
  target 51% to 53%
  measure: pbuf utilization 53.8% (897890 um2 over 1669898 um2), target
  53% to 55%

Figures against run Release 1.3 (commit 8fa3390). Power is sign-off's at
the peak workload, typical corner, split by ``make power-breakdown``;
placed cells count each level's own cells without fill, taps or diodes
(``make cell-kinds``).

==========================================  =================  =================
figure                                      Release 1.3        Release 1.3b
==========================================  =================  =================
whole design (top's power_mw), mW           80.28              80.04
slice, each (aim 11.7), mW                  8.65               8.67
slice: flops / tree and gates / logic, mW   2.99 / 4.17 /      2.99 / 4.17 /
                                            0.66               0.69
top's own cells, mW                         45.69              45.34
top: flops / tree and gates / logic, mW     20.36 / 6.82 /     20.35 / 7.24 /
                                            18.42              17.66
slice: setup / hold (sign-off, ns)          +0.916 / +0.063    +0.975 / +0.078
slice: setup grounded, hold floating (ns)   +0.871 / +0.048    +0.941 / +0.075
top: setup / hold (sign-off, ns)            +0.431 / +0.097    +0.557 / +0.075
top: setup grounded, hold floating (ns)     +0.338 / +0.077    +0.499 / +0.036
flat with fill, setup / hold (ns)           +0.337 / +0.030    +0.499 / +0.056
clock slew at register pins, typical (ps)   75 / 89            75 / 82
sign-off clock skew, slice / top (ns)       0.163 / 0.209      0.145 / 0.356
slice: synthesized / placed cells           12,396 / 19,015    12,396 / 18,955
slice: clock tree / hold / timing repair    782 / 496 /        804 / 503 /
buffers                                     1,317              1,319
top: synthesized / placed cells of its own  21,803 / 35,898    21,803 / 35,555
top: clock tree / hold / timing repair      1,360 / 2,119 /    1,594 / 897 /
buffers                                     5,773              5,650
slice: die                                  970.08 x           970.08 x
                                            1,542.24 um        1,561.14 um
slice: cell area, utilization               403,956 um2,       402,601 um2,
                                            53.5%              52.8%
top: die                                    4,039.68 x         4,039.68 x
                                            1,983.24 um        2,021.04 um
top: cells and SRAMs, utilization           913,489 um2,       897,890 um2,
                                            57.3%              53.8%
top: global-route overflow                  59 tracks          69 tracks
drop at 1.0 times (sign-off), slice / top   0.060 / 0.534%     0.059 / 0.517%
drop at 1.25 times (own), top VDD / VSS     0.777 / 0.693%     0.702 / 0.750%
worst wire / via use at 1.25 times          0.471 / 0.247      0.500 / 0.233
tap currents at 1.25 times                  8.33 to 26.10 mA   8.41 to 25.85 mA
Activ / Metal2 / Metal5 over the top's die  36.6 / 39.0 /      36.4 / 39.3 /
                                            36.4%              37.0%
==========================================  =================  =================

Both levels are back in their bands and both power aims are still met.
The top's hold buffers fell from 2,119 to 897 and its setup slack rose by
0.13 ns, with the band as high as in release 1.2. The top's hold with
floating fill is the tightest figure (+0.036 ns); the repair on the fill's
parasitics ran at both levels (the slice and the top each had a floating
hold short of the 0.02 ns margin before it). The sign-off clock skew at
the top rose to 0.356 ns, while the flops' insertion spread is about the
same as before. Every density figure is within the kit's rules over the
die and its 50 windows.

Clock figures from ``make check-floorplan-figures`` (slow corner, extracted
wires):

=====  ========  =====  =====================  ======
level  kind      count  insertion (ns)         spread
=====  ========  =====  =====================  ======
slice  flops     3,852  1.027 to 1.364         0.337
slice  gates     370    0.512 to 1.153         0.641
slice  SRAMs     8      0.753 to 1.085         0.332
top    flops     6,374  1.470 to 1.827         0.357
top    gates     131    1.018 to 1.651         0.634
top    SRAMs     4      1.012 to 1.115         0.103
=====  ========  =====  =====================  ======

Power density was mapped again (``make power-density``): the hottest
50 um tile of the top reads 297 mW/mm2, 18.1 times the mean of the tiles
that hold cells (16.5 mW/mm2), and it now lies in the west pass-through
stage, followed by the east stage and the RLDRAM write data registers.
The ratio to the mean has risen because the clock gates cut the mean
while the pass-through stages, which load in every cycle, kept their
power. No thermal solution was run.

.. image:: 2026-12-25-release-1-3b-top.png
   :alt: the routed top of release 1.3b coloured by unit

Release runs
------------

On the same build, after ``make signoff``:

- ``signoff run --release`` passed the slice
  (``SIGNOFF PASS pbuf_slice: 30 passed``) and failed the top on its
  mutant check alone, since a release counts only the locked bench::

    FAIL  mutants      1 of 2 items passed, 971 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent)
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 7.0536e+05, recorded as 7.2096e+05
            fail wire_length_um: 3.5972e+06, recorded as 3.4752e+06
    SIGNOFF FAIL pbuf (not signed off): 29 passed; failed: mutants,
    record; not applicable: frozen, rebuilt, faults

  The record check failed because the clean clone's ``runs/signoff.csv``
  had been set back to the figures of run Release 1.3 before the release
  runs, to keep the views' checkout clean; the figures of this build were
  committed in ``runs/signoff.csv`` instead (commit ffdf27f).
  A second release run of the top on the committed record then failed on
  the mutant check alone::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pbuf (not signed off): 30 passed; failed: mutants;
    not applicable: frozen, rebuilt, faults

  The survivors are those of run Release 1.3. The gating bench kills the
  head pointer's tail comparison (``rtl/pbuf_slice_lists.sv:190``) and
  the egress gate's reset term (``rtl/pbuf_slice_egress.sv:166``), and
  the others change no output (testbench manual, section Mutants no run
  can catch).
- ``make views VIEWS_RUN=release-1-3b`` collected 25 views at commit
  9d868d0 (a clean checkout this time), and the Liberty check found every
  arc within 1.8 ps (slice, 120 arcs) and 8.1 ps (top, 320 arcs) of the
  routed timing.
- ``make antenna-strict`` on the top's filled GDS: ``antenna_strict: 31
  rules, 0 markers``.
- ``make drc-extra``, the top's merged and filled GDS with the kit's extra
  rules on, passed (``PASS  drc  3 of 3 items passed, 2570 s``).

Misses
------

- Global routing of the top ends 69 tracks over the adjusted capacity
  (Metal5 37, Metal3 28, Metal2 3, Metal4 1), all within the raw capacity;
  detailed routing is clean (``grt_overflow``, see above).
- The top's release run misses the mutant bar, since a release counts the
  locked testbench alone (``release_mutants``, 25 of 30); ``make signoff``
  counts the gating bench and passes.
- The two gating mutants without a test and the floating fill at the
  slices' boundary arcs stay as listed in run record Release 1.3.
