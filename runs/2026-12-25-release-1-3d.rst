Release 1.3d: egress stopped by CTRL.eg_enable
==============================================

With ``CTRL.eg_enable`` low a slice still started the packets that it had
chosen before the bit fell. The bit reached only the egress arbiter's
choice, so a packet waiting in the pending slot, one that the walker had
taken but not yet read, and up to five one-beat packets already read into
the output queue all started once the sink took the beat ahead of them, at
a time set by the sink and not by the write. A port could start up to six
packets after the write that cleared the bit was acknowledged. The
interface (section Egress) now states the rule, and the slice's egress
was changed to meet it. Both levels were laid out again with the same
flow, since the logic is in the slice.

Fix
---

Every packet's first beat passes the slice's output register, so the rule
is kept there (``rtl/pbuf_slice_egress.sv``, commit 4783b66). While
``ctl_eg_enable`` is low a beat that starts a packet is not loaded into the
register, and it waits at the head of the output queue, with the rest of
its packet behind it. The packet being sent is not affected, since only a
first beat is held. A held first beat can leave every issued beat in the
queue, which has four entries, so the walker issues at most four beats
while the output register is empty and five while it holds a beat. An
assertion (``a_queue_room``) keeps the beats issued and not offered within
the queue's depth. At full rate the output register is never empty, so
the fifth beat is issued as before.

The locked testbench passes its twelve runs on the new RTL, at 128 bits a
cycle each way in the workload and one-port runs, and its sinks measured
at most nine cycles of egress latency at the top's ports in every run
that checks it, the specification's bound (``make sim``, the workload
run)::

  workload: 4096 writes in cycles 2459 to 10649, 128.000 bits per cycle
  workload: 4096 reads in cycles 2460 to 10650, 128.000 bits per cycle
  write wheel checked 5336 times; egress latency checked 169 times, worst 9 cycles

Tests
-----

The gating bench gained a check of the rule in every run and four runs
(Agama-PBUF testbench, section Gating bench), written from the interface
and not by the author of the RTL. Each of the four fails on the egress of
commit 5270b6b, the RTL before the fix, at the first start after the
acknowledge, and passes on 4783b66. The seven older runs pass on both:

=======================  ====================================================
run                      first failure on the RTL before the fix
=======================  ====================================================
``stop_long``            cycle 596 at ``eg1``: queue 1's one-cell packet
                         starts in the cycle after the last beat of the
                         48-cell packet, which was offered at cycle 290;
                         the write was requested at 365 and acknowledged at
                         379, and the sink took beats from 500
``stop_short``           cycle 284 at ``eg0``: queue 6's one-beat packet
                         starts after the held one is taken; with the
                         simulator's error limit raised, ports 0 and 2
                         start ten packets by cycle 290
``stop_random`` seed 1   cycle 257 at ``eg0``, queue 7
``stop_random`` seed 2   cycle 744 at ``eg0``, queue 0
=======================  ====================================================

Seeds 1 to 40 of each stop run pass on the new RTL. The new runs were
added to both levels' extra bench. The mutant draws did not change: at
``make signoff`` the slice catches 30 of 30 (18 of 20 in control logic)
and the top 26 of 30 (19 of 20), with the same survivors as run Release
1.3c (testbench manual, section Mutants no run can catch).

Build
-----

The layouts were built by ``make route-slice`` and ``make route-top`` on a
clean clone of commit 4783b66 (build/ empty, the lock beside it). The
sign-off command with ``--record`` at both levels and ``make own-checks``
then ran on the same build after the clone was brought to commit 2854f2d,
which adds only the gating bench's runs and their documents and changes no
input of the flow. The flow, the constraints, the outlines and the
testbench's locked files are those of run Release 1.3c::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

Every own check passed. The top's global route ends 16 tracks over the
adjusted capacity (Metal3 7, Metal2 4, Metal5 4, Metal4 1; all within the
raw capacity) and 15 after the incremental routes of the repairs, against
11 and 13 in run Release 1.3c::

  [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16
  tracks; all have free tracks.

Of the 16 tracks, six lie under the east end of ``u_ram_hi`` (x = 2,894
to 2,945 um), five under the east end of ``u_ram_lo`` (x = 1,764 to 1,822
um), four in a column at x = 3,240 um and one at x = 2,729 um. The
slice's placement moved with its netlist, and the top's timing-driven
placement with the slice's views, so this is another draw of the spread
measured in run record Overflow over placement draws (4 to 40 tracks).
Detailed routing is clean at both levels.

Results
-------

Figures against run Release 1.3c (the layouts of commit 30bb0ae). Power is
sign-off's at the peak workload, typical corner, split by ``make
power-breakdown``; cell counts are each level's own cells after the repair
with fill, without fill (``make cell-kinds``); clock figures by ``make
check-floorplan-figures`` and sign-off's clock check.

==========================================  =================  =================
figure                                      Release 1.3c       Release 1.3d
==========================================  =================  =================
global-route overflow, first route /        11 / 13            16 / 15
after the repairs (tracks)
whole design (top's power_mw), mW           80.23              80.65
top's own cells, mW                         45.53              46.14
top: flops / tree and gates / logic, mW     20.35 / 7.28 /     20.47 / 7.58 /
                                            17.80              17.99
slice, mW                                   8.67               8.63
slice: flops / tree and gates / logic, mW   2.99 / 4.17 /      2.98 / 4.15 /
                                            0.69               0.67
slice: setup / hold (sign-off, ns)          +0.975 / +0.078    +0.787 / +0.100
slice: setup grounded, hold floating (ns)   +0.941 / +0.075    +0.673 / +0.078
top: setup / hold (sign-off, ns)            +0.500 / +0.093    +0.829 / +0.100
top: setup grounded, hold floating (ns)     +0.436 / +0.076    +0.717 / +0.094
flat with fill, setup / hold (ns)           +0.436 / +0.064    +0.720 / +0.087
top: clock skew / port skew (ns)            0.300 / 0.118      0.256 / 0.065
top flops' clock insertion (ns)             1.885 to 2.207     1.456 to 1.713
placed cells of its own, slice / top        18,955 / 36,043    19,304 / 36,085
top: clock tree / hold / timing repair      1,290 / 1,617 /    1,530 / 1,545 /
buffers                                     5,739              5,642
slice: clock tree / hold / timing repair    804 / 503 /        771 / 436 /
buffers                                     1,319              1,378
cells and SRAMs, utilization, slice         787,667 um2,       790,120 um2,
                                            52.8%              53.0%
cells and SRAMs, utilization, top           905,819 um2,       902,831 um2,
                                            54.2%              54.1%
drop at 1.0 times (sign-off), slice / top   0.059 / 0.517%     0.057 / 0.521%
drop at 1.25 times (own), top VDD / VSS     0.735 / 0.750%     0.750 / 0.756%
worst use at 1.25 times, top: Metal1 /      0.503 / 0.180 /    0.708 / 0.173 /
Metal4 / Via1 to Via3 / Via4                0.240 / 0.418      0.244 / 0.403
tap currents at 1.25 times                  8.42 to 25.90 mA   8.45 to 25.86 mA
Metal2 / Metal4 / Metal5 over the die       39.2 / 44.1 /      39.1 / 44.0 /
                                            37.1%              37.2%
hottest 50 um tile, times the mean          290 mW/mm2, 17.6   304 mW/mm2, 18.0
==========================================  =================  =================

The slice's worst setup path now runs from ``rst_n`` to the clock gate of
the walker's cell register (``u_egress.u_walk_cell_gate``), whose enable
takes the reset term. The top's worst Metal1 use rose from 0.503 to 0.708
of the derated limit, on a ``VSS`` rail at (974.46, 1,837.08) um, beside
the west pass-through stage, and stays under it. The hottest power tile is
in the same stage.

The top's clock tree came out as in run Release 1.3b: the tree builder's
log has no line that keeps the tree to one buffer family, and every sink
of the top's ``clk`` is reached about 0.43 ns earlier than in run Release
1.3c (flops 1.456 to 1.713 ns). The repair with fill added fewer hold
buffers (1,545 in all against 1,617). Which placement makes the builder
keep to one family is still not stated in its log (Tools, section Clock
tree).

.. image:: 2026-12-25-release-1-3d-top.png
   :alt: the routed top of release 1.3d coloured by unit

Release runs
------------

On the same build, after the sign-off runs:

- ``signoff run --release`` passed the slice
  (``SIGNOFF PASS pbuf_slice: 30 passed``) and failed the top on its
  mutant check alone, since a release counts only the locked bench::

    FAIL  mutants      1 of 2 items passed, 724 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pbuf (not signed off): 30 passed; failed: mutants;
    not applicable: frozen, rebuilt, faults

  The survivors are those of run Release 1.3c (testbench manual, section
  Mutants no run can catch); the gating bench kills the fifth, and ``make
  signoff`` counts it (26 of 30).
- ``make views VIEWS_RUN=release-1-3d`` collected 25 views at commit
  ea45c44 (a clean checkout whose flow inputs equal those of 4783b66),
  and the Liberty check found every arc within 2.3 ps (slice, 120 arcs)
  and 9.2 ps (top, 324 arcs) of the routed timing, against a bar of 20 ps.
  The top's pins other than ``rld_`` are placed by the pin placer within
  their spans, so they moved with the placement (integration notes,
  section Pins).
- ``make antenna-strict`` on the top's filled GDS: ``antenna_strict: 31
  rules, 0 markers``.
- ``make drc-extra``, the top's merged and filled GDS with the kit's extra
  rules on, passed (``PASS  drc  3 of 3 items passed, 2051 s``).

Misses
------

- Global routing of the top ends 16 tracks over the adjusted capacity,
  all within the raw capacity; detailed routing is clean
  (``grt_overflow``).
- The top's release run misses the mutant bar, since a release counts the
  locked testbench alone (``release_mutants``); ``make signoff`` counts
  the gating bench and passes.
- The stop check does not judge starts between a write's request and its
  acknowledge, and a clearing write cut short by a register-port reset
  stops nothing in it.
- The build was made by the steps of ``make signoff`` run one at a time
  (``make route-slice``, ``make route-top``, the sign-off command at each
  level, ``make own-checks``), with the clone brought from 4783b66 to
  2854f2d between the layouts and the sign-off runs, not by one call of
  ``make signoff``. The protocol models (``make model``) were not run
  again, since they do not model the slice's egress.
