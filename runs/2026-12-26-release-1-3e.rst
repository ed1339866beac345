Release 1.3e: clock-path transition
===================================

Both levels' constraints limit the transition on clock paths to 0.2 ns
(``set_max_transition -clock_path``; Agama-PBUF specification, section
Transition and fanout limits). On the top of run Release 1.3d three clock
pins were over it at the slow corner, in both modes, on sign-off's own
parasitics: the inputs of the leaf inverters ``clkbuf_leaf_10__00467_``
(0.219 ns) and ``clkbuf_leaf_9__00467_`` (0.203 ns) and of
``clkbuf_4_1_0__00551_`` (0.2005 ns). The sign-off command's electrical
check did not show them, because the timer's limit report that it reads
leaves the clock-path limit out: with the limit set to 0.12 ns on the
slice, OpenSTA's ``report_check_types -max_slew -violators`` listed no pin
and gave 0.6 ns as the limit of the worst clock pin, whose slew was
0.136 ns. The project now checks the limit itself, and the layout flow
mends such nets on the extracted wires. Both levels were laid out again.

Cause
-----

The three pins sit in the top's band south of the map SRAMs, on the trees
of three clock gates whose flops are spread along the band: the map
store's landing register (``u_map_store.u_land_gate``, 75 flops over
2.2 mm), a statistics counter of the register file (32 flops over 3.1 mm)
and a second-word register of the order lists. The tree builder drives
such spans with few cells: ``clknet_3_1__f__00467_`` is one
``sg13g2_inv_16`` driving six leaf inverters over 896 um, and
``clknet_3_1_0__00551_`` one ``sg13g2_inv_8`` driving a single inverter
842 um away. Two effects then add up:

- The routed wires take detours round the band's congestion. That net of
  the landing register has 1,378 um of wire for a half-perimeter of its
  pins of 929 um, and on a trial tree (a 250 um limit between tree cells)
  a net of one load 194 um away came out at 458 um. Of the top's 178 clock
  nets over 300 um, 29 have more than 1.3 times their pins'
  half-perimeter, all in the band. The tree builder, which
  works on estimated wires, had put every one of the three pins under
  0.13 ns, against its aim of 0.16 ns.
- The repair on the extracted wires (``eco.tcl``) extracted without via
  resistance, since the database holds none, and read those pins a fifth
  faster than sign-off: 0.18 ns at ``clkbuf_leaf_10__00467_/A`` against
  sign-off's 0.22 ns. With the technology LEF's cut resistances set, as
  sign-off and the fill extraction set them, the same extraction reads
  0.23 ns. The repair saw nothing over the limit, and its design repair
  leaves clock nets alone in any case.

Two trial builds with a limit on the distance between tree cells
(``CTS_BUF_DISTANCE``) were judged on the project's check: at 400 um the
top's worst clock pin read 0.170 ns, but the trunk's latency grew by
0.8 ns at every sink; at 250 um it read 0.289 ns, at an ``sg13g2_inv_2``
whose one load was routed over 458 um for a span of 194 um. The limit does
not reach the detours, so it was not kept.

Fix
---

- ``flow/tcl/cut_resistance.tcl`` sets each cut layer's resistance from the
  technology LEF. The fill extraction used it already, and the repair on
  the extracted wires now does too.
- ``flow/tcl/clock_repair.tcl`` lists every clock pin over 0.18 ns, 10%
  under the limit (``CLOCK_SLEW_MARGIN``), from the timer's limit report
  with that aim set on every clock for the one report. Each listed net's
  driver takes the next larger size of its kind; at the largest size, or
  where the driver is no buffer or inverter, an ``sg13g2_buf_8`` half way
  between the driver and the loads beyond their widest gap drives those
  loads. A copy of the driver beside the far loads was tried first on the
  same database and left out: its input net reached across the same span,
  and the slew at the copy rose to 0.59 ns.
- ``eco.tcl`` counts those pins among its misses, routes and extracts
  again while misses are left, up to three rounds (``ECO_ROUNDS``), and
  stops the flow if a clock pin is still over the limit itself.
- The top of this build also left six ``rld_rdata`` port nets over the
  antenna rule (ratios up to 2,373 against 200): their input buffers
  stood 300 to 500 um south of the pins, and the router's antenna repair
  leaves the input ports' kept nets alone. ``eco.tcl`` now counts antenna
  violations among its misses and mends what the router's repair leaves
  with diodes alone, with the kept port nets open for that call.

The sign-off command, the constraints and the limits are unchanged. The
new check (``make check-clock-slew``, Agama-PBUF project checks, section
Clock-path slew) stops on six planted faults (``make test-clock-slew``),
and the repair's stops on four (``make test-clock-repair``). On the top of
the earlier build it reports the same three pins as above::

  func   slow_1p08V_125C  plain       9748     3   0.2190  0.2000  clkbuf_leaf_10__00467_/A
  func   slow_1p08V_125C  grounded    9748     4   0.2259  0.2000  clkbuf_leaf_10__00467_/A

Build
-----

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of a28349d, with
``build/`` empty and the lock beside it: both levels routed, the sign-off
command at each level and every own check, in one call. The slice's repair
with fill now runs with the cut resistances set, and it routed a few of the
slice's nets otherwise, so the slice's views changed in the fifth digit and
the top's placement is a new draw. Its global route ended 65 tracks over the
adjusted capacity, against 16 in run Release 1.3d, and the top's tree
builder kept to one buffer family (Tools, section Clock tree), as it did in
runs Release 1.3 and 1.3c.

The repair on the top's extracted wires (``5_4_eco.log``)::

  eco.tcl: misses on the extracted wires: electrical 15 setup 0 hold 0 clock 22 antenna 6
  eco.tcl: round 1, 22 clock pins over the aim, worst clkbuf_2_0__f__00483_/A 0.2335: 6 drivers sized up, 2 buffers
  eco.tcl: antennas repaired with diodes, 485 kept port nets open for it
  eco.tcl: misses left after round 1: electrical 0 setup 0 hold 1 clock 1 antenna 0
  eco.tcl: round 2, 1 clock pins over the aim, worst clkbuf_leaf_3_clk/A 0.1879: 0 drivers sized up, 1 buffers
  eco.tcl: misses left after round 2: electrical 0 setup 0 hold 0 clock 1 antenna 0
  eco.tcl: round 3, 1 clock pins over the aim, worst clkbuf_leaf_3_clk/A 0.1845: 1 drivers sized up, 0 buffers
  eco.tcl: misses left after round 3: electrical 0 setup 0 hold 0 clock 0 antenna 0

The repair with fill sized up one more driver, the repeater ahead of
``clkbuf_3_4__f__00471_``, whose input read 0.181 ns with the fill
grounded. In all, eight drivers took a larger size
and three ``clock_repeater`` buffers were added, two on the ``clk`` trunk's
net ``clknet_4_1__f_clk`` ahead of ``clkbuf_leaf_1_clk`` and
``clkbuf_leaf_3_clk`` (the latter drives ``u_slice3``'s clock pin) and one
in the tree of the map store's write gate (``u_map_store.u_write_gate``,
136 sinks over 2.0 mm); later rounds sized two of them up to
``sg13g2_buf_16``. The slice needed nothing.

Results
-------

Figures against run Release 1.3d (the layouts of commit 4783b66), from the
sign-off runs and the own checks of ``make signoff``:

==========================================  =================  =================
figure                                      Release 1.3d       Release 1.3e
==========================================  =================  =================
top: clock pins over 0.2 ns, no fill /      3 / 4              0 / 0
fill grounded (slow corner)
top: worst clock pin, no fill / fill        0.219 / 0.226      0.171 / 0.179
grounded (ns)
slice: worst clock pin, no fill / fill      0.136 / 0.151      0.136 / 0.151
grounded (ns)
top: setup / hold (sign-off, ns)            +0.829 / +0.100    +0.465 / +0.067
top: setup grounded, hold floating (ns)     +0.717 / +0.094    +0.401 / +0.037
flat with fill, setup / hold (ns)           +0.720 / +0.087    +0.401 / +0.065
slice: setup / hold (sign-off, ns)          +0.787 / +0.100    +0.787 / +0.100
whole design (top's power_mw), mW           80.65              80.28
top: clock skew / port skew (ns)            0.256 / 0.065      0.305 / 0.145
top flops' clock insertion (ns)             1.456 to 1.713     1.799 to 2.069
global-route overflow, first route /        16 / 15            65 / 54
after the repairs (tracks)
placed cells of its own, top                36,085             36,534
utilization, top                            54.1%              54.1%
drop at 1.0 times (sign-off), top           0.521%             0.511%
drop at 1.25 times (own), top VDD / VSS     0.750 / 0.756%     0.731 / 0.742%
worst use at 1.25 times, top: Metal1 /      0.708 / 0.403      0.459 / 0.386
Via4
==========================================  =================  =================

The top's worst setup path now runs from ``u_refresh.ev_forced`` to a
statistics counter of the register file (``u_regfile.g_counter[6]``), with
the launching flop's clock 0.38 ns later than the capturing one's. Its
clock path passes none of the added repeaters, and the tree of this build
reaches the top's flops about 0.35 ns later than that of run Release
1.3d. The hold
slack with the fill floating, +0.037 ns, stays over the repair's margin of
0.02 ns. Sign-off's mutant checks read as before: slice 30 of 30 (control
18 of 20), top 26 of 30 (control 19 of 20).

.. image:: 2026-12-26-release-1-3e-top.png
   :alt: the routed top of release 1.3e coloured by unit

Release runs
------------

On the same build, after the sign-off runs:

- ``signoff run --release`` passed the slice
  (``SIGNOFF PASS pbuf_slice: 30 passed``) and failed the top on its
  mutant check alone, with the survivors of run Release 1.3d::

    FAIL  mutants      1 of 2 items passed, 731 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pbuf (not signed off): 30 passed; failed: mutants;
    not applicable: frozen, rebuilt, faults

- ``make views VIEWS_RUN=release-1-3e`` collected 25 views at commit
  4d22b36, whose flow inputs differ from a28349d's only in comments. The
  Liberty check found every arc within 2.3 ps (slice, 120 arcs) and
  8.2 ps (top, 300 arcs, and 24 absent from view and routed timing alike)
  of the routed timing, against a bar of 20 ps.
- ``make antenna-strict`` on the top's filled GDS: ``antenna_strict: 31
  rules, 0 markers``.
- ``make drc-extra``, the top's merged and filled GDS with the kit's extra
  rules on, passed (``PASS  drc  3 of 3 items passed, 1951 s``).

Misses
------

- Global routing of the top ends 65 tracks over the adjusted capacity on
  this draw, all within the raw capacity; detailed routing is clean
  (``grt_overflow``). The cause of the larger figure was not studied.
- The top's release run misses the mutant bar, since a release counts the
  locked testbench alone (``release_mutants``); ``make signoff`` counts
  the gating bench and passes.
- The clock repair works on the slow corner's extraction of the routed
  level. The hold slack that its buffers and larger drivers leave is
  judged by the repairs and checks that follow it (the repair with fill,
  sign-off, the fill and flat timing checks), not by the clock repair
  itself.
- The protocol models (``make model``) were not run again, since no RTL
  changed.
