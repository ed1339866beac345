Release 1.3: clock gating for power
===================================

Release 1.2 spent most of its power clocking flops that held their value.
Its sign-off power at the peak workload (typical corner) was 134.28 mW for
the whole design, 67.20 mW in the top's own cells and 16.77 mW in each
slice, and not one of the top's 6,418 flops stood behind a clock gate. The
estimate in the specification (section Clock gating), made from that power
report with ``make power-breakdown`` and the load duty of each candidate
group measured on the release 1.2 RTL with ``make load-duty``, put the
flops' clock pins at 33.98 mW of the top's power and 8.36 mW of a slice's,
and expected 72.80 mW for the whole design once every group that holds in
most cycles was gated. That estimate is the written reason for changing the
RTL after its freeze. This release gates those groups (commits 8689b58 to
fd92cb4 for the RTL), sets a maximum transition and fanout in both levels'
constraints, times the gates' enables early before the clock tree, lowers
the top's band by five rows, and is rebuilt from a clean checkout of commit
8fa3390 with ``make signoff SIGNOFF_ARGS=--record`` (build/ empty, the lock
beside it).

RTL and freeze
--------------

Every register group that loads under one enable and holds in most cycles
went behind one ``pbuf_clock_gate``, with ``scan_en`` alone on the gate's
test enable. The enables come from flops or a few levels of logic after
them, and where the exact load condition arrives late (the scheduler's
issue decision, the ingress port limit, a queue's pick) the gate takes an
enable known a cycle earlier and the group keeps its hold multiplexers. The
groups left ungated and why are listed in the specification.

=======================  =====  ===========  ============
unit                     gates  gated flops  enable duty
=======================  =====  ===========  ============
ingress                  9      1,204        0.048-0.125
scheduler                38     1,433        0.003-0.50
write wheel              34     484          0.012-0.047
order lists              13     354          0.003-0.019
map store                2      214          0.046-0.067
register file            14     281          0-0.50
read-return repeaters    4      564          0.144-0.385
RLDRAM pipe              17     234          0.031-0.050
top, own                 131    4,768      
slice (each)             370    3,498        0.0002-0.25
=======================  =====  ===========  ============

Duties are those of ``make gate-duty`` in the workload's power window. The
slice's 370 gates include the 260 of the lists and egress entries that it
already had.

The first full sign-off of the top, on a trial layout, failed its netlist
simulations from random starts: the lists' count assertion fired in every
run. From a random start the reset synchronizer's output can begin low, so
the slices' reset never falls in simulation, and flops behind a closed gate
never took their asynchronous reset. The top's scheduler, ingress and
register file gates were already open while the reset is asserted; since
commit fd92cb4 every gate over reset flops is, and the locked bench's random
start with seeds 2, 3 and 5 and the gating bench's random-start runs pass.
Silicon is not affected either way. The new RTL freeze is commit fd92cb4.

=============================  ================  ================
synthesis                      release 1.2       release 1.3
=============================  ================  ================
slice: cells, area             13,010,           12,396,
                               662,568 um2       about 660,000 um2
top: cells, area               29,186,           21,803,
                               709,991 um2       651,829 um2
=============================  ================  ================

The slice fell by 2,900 um2 at synthesis and kept its outline. The top fell
by 58,162 um2, which would have left it at about 50.9%, so its band was
lowered by five rows (18.9 um) to 53.3% as measured from synthesis
(specification, section Floorplan). Both estimates proved wrong after
layout, as the results below show.

Trial layout and enable paths
-----------------------------

Before the freeze both levels of the gated RTL (commit 3a9ec88 with the
flow's work in progress) were laid out through the clock tree, with
propagated clocks, in ``build/trial``. Each step from global placement to
the tree gave each gate's clock pin an early latency from the sinks below
it (``flow/tcl/gate_latency.tcl``), removed when the tree is built, and
``gate_report.tcl`` printed every gate's enable after global placement and
after the tree. The worst enables after the tree::

  gate                                       sinks levels gate_clock sink_clock  lead  slack
  u_egress.u_out_gate.u_cell                   148      3      1.033      1.741 0.708  1.229
  u_scheduler.g_context[4].u_word_gate.u_cell   65      4      1.985      2.532 0.547  1.572

No enable missed, so no group was left ungated for its timing. On the
release build the worst enables after the tree are +0.924 ns in the slice
(the egress walk gate) and +0.281 ns at the top (a scheduler context's word
gate, 65 sinks, reached 0.643 ns before them). The trial top's sign-off then
read 10 pins over the new data transition limit of 0.6 ns (worst 0.687 ns),
on pass-through inputs behind hold buffers that the repair after routing
could not resize, since it kept each cell's footprint. The repairs before
routing now aim a fifth under the limit (``SLEW_MARGIN``), and the repair
after routing may resize and runs again after its hold buffers; both levels
of the release pass sign-off's electrical check.

Verification
------------

The locked testbench passed unchanged in every run (``make sim``, 12 of 12,
and sign-off's bench, gate-level and four-state runs). Coverage at both
levels reached 98.8% of lines and 99.0% of branches at the top by the
design's own bench. The mutant check at the top drew five survivors of the
design's own bench (25 of 30); the gating bench (``tb/pbuf_gating_tb.sv``,
written from the specification by someone other than the RTL's author and
listed as an extra bench) kills the head-pointer survivor, so sign-off
counts 26 of 30. A release does not count an extra bench (see Release runs).
The survivors and their reasons are listed in the testbench manual.
``make check-gate-enable`` found every gate's test enable driven from
``scan_en`` at both levels, and fails on twelve planted faults. Scan shift
passed through all 21 chains on the routed netlists, and equivalence passed
at both levels.

Results
-------

``make signoff`` of the clean clone::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record

The top's run ended ``SIGNOFF FAIL`` on one item, a mutant run that did not
start (``prlimit: failed to execute ... Text file busy``), a fault of the
run and not of the design. ``signoff run signoff/pbuf.toml --only mutants``
on the same build then passed (26 of 30, 19 of 20 in control logic), and
every other check of that run had passed: 29 passed.

Power at the peak workload, typical corner, from sign-off's power of each
level (``make power-breakdown`` on both runs), in mW:

==============================  =============  =============
figure                          Release 1.2    Release 1.3
==============================  =============  =============
whole design (top's power_mw)   134.28         80.28
slice, each (aim 11.7)          16.77          8.65
slice: flops                    8.89           2.99
slice: clock tree and gates     6.50           4.17
slice: logic / SRAMs            0.55 / 0.83    0.66 / 0.83
top's own cells                 67.20          45.69
top: flops                      38.80          20.36
top: clock tree and gates       13.58          6.82
top: logic                      14.71          18.42
top: ingress / scheduler        11.00 / 8.10   7.52 / 1.65
top: write wheel / order lists  5.52 / 3.11    3.35 / 1.51
top: RLDRAM pipes / repeaters   9.22 / 4.70    7.40 / 6.40
top: pass-through stages        7.62           8.90
==============================  =============  =============

Both aims are met: the whole design takes 40% less than in release 1.2
(aim 30%), a slice 48% less. The estimate expected 72.80 mW; the top's own
logic rose instead by 3.7 mW, most of it in 13,232 buffers that the layout
steps added (17.23 mW against 12.83 mW), in the repeaters' and the
pass-through bus's wires under the new transition limit. Flops behind gates:
4,768 of the top's 6,418 and 3,498 of a slice's 3,852 (2,384 before).

==========================================  =================  =================
figure                                      Release 1.2        Release 1.3
==========================================  =================  =================
slice: setup / hold (sign-off, ns)          +0.910 / +0.061    +0.916 / +0.063
slice: setup grounded, hold floating (ns)   +0.880 / +0.045    +0.871 / +0.048
top: setup / hold (sign-off, ns)            +0.683 / +0.098    +0.431 / +0.097
top: setup grounded, hold floating (ns)     +0.482 / +0.053    +0.338 / +0.077
flat with fill, setup / hold (ns)           +0.482 / +0.077    +0.337 / +0.030
clock slew at register pins, typical (ps)   56 / 55            75 / 89
sign-off clock skew, slice / top (ns)       0.117 / 0.146      0.163 / 0.209
slice: synthesized / placed cells           13,010 / 18,488    12,396 / 19,015
slice: placed flops / gates / clock tree /  3,852 / 260 /      3,852 / 370 /
hold / repair buffers                       683 / 356 /        782 / 496 /
                                            974                1,317
top: synthesized / placed cells of its own  29,186 / 37,977    21,803 / 35,898
top: placed gates / clock tree / hold /     0 / 1,095 /        131 / 1,360 /
repair buffers                              939 / 4,437        2,119 / 5,773
slice: cell area, utilization               395,115 um2,       403,956 um2,
                                            52.9%              53.5%
top: cell area, utilization                 714,404 um2,       720,955 um2,
                                            54.4%              57.3%
top: die                                    4,039.68 x         4,039.68 x
                                            2,002.14 um        1,983.24 um
top: global-route overflow                  6 tracks           59 tracks
drop at 1.0 times (sign-off), slice / top   0.074 / 0.659%     0.060 / 0.534%
drop at 1.25 times (own), top VDD / VSS     0.950 / 0.963%     0.777 / 0.693%
worst wire / via use at 1.25 times          0.676 / 0.238      0.471 / 0.247
tap currents at 1.25 times                  14.76 to           8.33 to
                                            38.60 mA           26.10 mA
Metal2 / Metal5 over the die                38.7 / 36.4%       39.0 / 36.4%
Activ over the die                          36.4%              36.6%
==========================================  =================  =================

Placed cells count the level's own cells without fill, taps or diodes.
Timing with fill comes from ``make check-fill-timing`` and ``make
check-flat``; the top was repaired on its fill's parasitics (setup and hold
both short of their margins, +0.037 and -0.001 ns before the repair), the
slice was not. Every density figure is within the kit's rules over the die
and its 40 windows.

Clock figures from ``make check-floorplan-figures`` (slow corner, extracted
wires, midway between early and late), now given apart by kind:

=====  ========  =====  =====================  ======
level  kind      count  insertion (ns)         spread
=====  ========  =====  =====================  ======
slice  flops     3,852  1.048 to 1.378         0.330
slice  gates     370    0.522 to 1.113         0.591
slice  SRAMs     8      0.784 to 1.144         0.360
top    flops     6,374  1.841 to 2.175         0.334
top    gates     131    1.344 to 1.842         0.498
top    SRAMs     4      1.359 to 1.503         0.143
=====  ========  =====  =====================  ======

The flops' spread grew against release 1.2 (0.269 to 0.330 ns in the
slice and 0.124 to 0.334 ns at the top by the same measure), since the tree builder balances the gated branches against
the free ones only coarsely, and hold repair added the buffers shown above.
Every own check passed except the floorplan figures' utilization at both
levels: scan shift through all 21 chains, control outputs known after
reset, flat timing, timing with fill, density, drop and current density,
and the gates' test enables (``gate_enable: pbuf: 1611 sg13g2_slgcp_1, 1480
of them inside 4 hardened blocks, every test enable from scan_en through at
most 21 buffers or inverters``).

Release runs
------------

On the same build: ``make views VIEWS_RUN=release-1-3`` collected 25 views
(manifest at commit 8fa3390, marked ``-dirty`` because the record had
rewritten ``runs/signoff.csv`` in the checkout), and the Liberty check found
every arc within 2.3 ps (slice, 108 arcs) and 11.0 ps (top, 300 arcs) of
the routed timing. ``make antenna-strict`` on the top's filled GDS read
``antenna_strict: 31 rules, 0 markers``. ``make drc-extra``, the top's merged and filled GDS with the kit's extra rules on, passed (``PASS  drc  3 of 3 items passed, 2815 s``). The release runs are
given under Misses.

.. image:: 2026-12-24-release-1-3-top.png
   :alt: the routed top of release 1.3 coloured by unit

Misses
------

- Utilization. The slice covers 53.5% of its core and the top 57.3% outside the
  slices, over their bands of 51 to 53% and 53 to 55%
  (``slice_utilization``, ``top_utilization``). The outlines were judged
  from the fall at synthesis, as planned, but the layout added more than
  synthesis saved: the new gates (3,400 um2 in a slice), hold buffers for
  the gated tree's skew (939 to 2,119 at the top) and repair buffers under
  the new transition limit. Release 1.2's top outline gives 54.3% for these
  cells, and the slice needs five more rows at 53%; neither was rebuilt in
  this release.
- Global routing of the top ends 59 tracks over the adjusted capacity
  (Metal5 34, Metal3 21, at most three on one gcell edge), against 6 in
  release 1.2; detailed routing is clean. The band is 18.9 um lower and
  holds more hold and repair buffers; the overflow was not diagnosed in
  this release. ``grt_overflow`` states it.
- Release runs: ``signoff run --release`` passed the slice
  (``SIGNOFF PASS pbuf_slice: 30 passed``) and failed the top on its
  mutant check alone, since a release counts the locked bench only::

    FAIL  mutants      1 of 2 items passed, 1066 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL pbuf (not signed off): 30 passed; failed: mutants;
    not applicable: frozen, rebuilt, faults

  The gating bench kills the fifth survivor (``release_mutants``).
- The scheduler's late-switch enable term could not be reached by any
  stimulus tried, and the egress output gate's hold of the ``eg_`` fields
  while not valid is not stated in the interface, so neither has a test
  (testbench manual, section Gating bench).
