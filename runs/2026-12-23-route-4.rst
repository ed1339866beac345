Route 4: the top's read return fork spread for power density
============================================================

The layouts of run record Route 3 with one change at the top (commit
62a8d54): placement admits cells up to 40% in 550 x 150 um at the bottom of
the band below the ``rld_`` pins. ``make signoff SIGNOFF_ARGS=--record`` ran
on a clean clone of that commit beside the locked limits, in 46 minutes,
and gave ``SIGNOFF PASS`` at both levels with every own check passing. The
slice is the same layout as in Route 3.

Cause
-----

``make power-density`` maps each level's power at the peak workload
(sign-off's per-instance power of the ``workload`` run, typical corner) on
tiles of about 50 um, each slice filled with the slice's own map. On the
Route 3 top the hottest tiles formed a row at the bottom of the band over
``u_slice1`` and ``u_slice2``, at 8 to 11 times the mean of the tiles that
hold cells. The RLDRAM read data registers (``u_rld_pipe.north_data``) and
the buffers that fan them out to the four repeaters had gathered there,
where the placer put them between the pins and the repeaters, and their
switching power was most of the tiles' power. The write data registers at
the band's north edge west of ``u_ram_lo`` gave a second, smaller spot.

The cap over the fork follows the density limits of the reference on
hotspot management (R. D. Somwanshi, *CAD Flow for Hotspot Management in
FPGAs*, chapter 4). A second cap of 40% over the write data registers was
tried on the same layout and not kept: their hottest tile stayed at
261 mW/mm2 and global-route overflow rose to 37 tracks.

Results
-------

=====================================  ==============  ==============
figure (top)                           Route 3         Route 4
=====================================  ==============  ==============
hottest tile                           337 mW/mm2      261 mW/mm2
hottest tile over the mean             11.6            9.0
hottest 3 x 3 tiles over the mean      5.2             4.8
hottest tile in the fork               331 mW/mm2      178 mW/mm2
``u_rld_pipe``, peak tile              286 mW/mm2      156 mW/mm2
top's own power (typical)              68.13 mW        67.37 mW
global-route overflow                  24 tracks       13 tracks
setup WNS, slow (sign-off)             +0.643 ns       +0.663 ns
hold WNS, fast (sign-off)              +0.059 ns       +0.029 ns
flat timing, setup / hold              +0.643 /        +0.663 /
                                       +0.061 ns       +0.038 ns
static drop, 1.0 times (sign-off)      0.645%          0.543%
drop at 1.25 times (own check)         0.895%          0.754%
worst wire use, Metal1                 0.766           0.769
worst via use                          0.287           0.216
placed cells of the top's own          40,833          39,458
clock tree, hold repair                1,940, 1,692    1,101, 1,182
utilization outside the slices         55.0%           54.7%
=====================================  ==============  ==============

.. image:: 2026-12-23-route-4-top-power.png
   :alt: the top's power density on 50 um tiles, Route 4

Before: ``2026-12-23-route-3-top-power.png``. Pictures by unit:
``2026-12-23-route-4-top.png`` and ``2026-12-23-route-4-slice.png``.

The hottest tile left, at x = 889 um, y = 1,916 um, holds write data
registers, the west pass-through stage and clock buffers. The slice's
lists and their clock tree peak at 70 mW/mm2, 3.8 times the slice's mean.
At 26 W/cm2 on one tile and 1.7 W/cm2 over the die, an estimate that treats
the silicon as a half-space puts no tile more than 0.3 K above its
surroundings. No thermal solution was run.

The top's hold slack fell from +0.059 to +0.029 ns, on ``pt_in[129]`` into
the west pass-through stage, a path from an input port. It stays positive
with the flow's hold margin of 0.1 ns, and flat timing reads +0.038 ns.

Sign-off and own checks
-----------------------

Sign-off's verdicts::

  SIGNOFF PASS pbuf_slice: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults,
  record

The record check compared nothing, since the run wrote
``runs/signoff.csv``. The own checks passed: scan shift through all 21
chains of the routed netlists, control outputs after reset, flat timing in
both modes at both corners, the floorplan figures (slice 52.9% and top
54.7% utilization, width over height 2.018, channels of 29.76 um, clock
trunks of 0.40 um, insertion delay at the top's registers 1.08 to 1.72 ns
on nominal wires) and drop and current density on both levels.

Drop and current density of the top at 1.25 times peak, worst use of the
derated limit and worst drop by layer (the slice's figures are those of
Route 3):

=========  ====================  ====================
layer      use, VDD / VSS        drop %, VDD / VSS
                                 (limit 1.375)
=========  ====================  ====================
Metal1     0.729 / 0.769         0.754 / 0.727
Via1-4     0.213 / 0.216         --
Metal4     0.097 / 0.091         0.274 / 0.245
Metal5     0.067 / 0.088         --
TopVia1    0.061 / 0.062         --
TopMetal1  0.151 / 0.159         0.643 / 0.581
TopVia2    0.091 / 0.077         --
TopMetal2  0.143 / 0.155         --
=========  ====================  ====================

=========  ==================  ==================
tap x      VDD north / south   VSS north / south
(um)       (mA)                (mA)
=========  ==================  ==================
1,014      36.47 / 16.73       33.17 / 18.09
2,014      26.05 / 13.18       25.12 / 14.35
3,014      30.88 / 16.74       31.21 / 18.11
=========  ==================  ==================

(VDD taps stand 12 um east of the VSS taps given in the first column.)

Hand-off views (``make views`` on the same clone, 25 views with their
manifest): the Liberty of each level agrees with its routed timing within
1.1 ps in the slice (132 arcs) and 7.9 ps at the top (312 arcs) at the
slow, typical and fast corners, against a tolerance of 20 ps. The worst
arcs are ``eg_bytes[0]`` late rise in the slice and ``eg1_data[49]`` late
fall at the top, both at the slow corner. The manifest names the commit
with ``-dirty``, since the clone's ``runs/signoff.csv`` had just been
written.

Release
-------

``signoff run --release`` ran on both levels of the same clone, each whole
and one after the other, with their own output folders::

  SIGNOFF PASS pbuf_slice: 30 passed; not applicable: frozen, rebuilt,
  levels, faults
  SIGNOFF PASS pbuf: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` of the
make run and passed, and the top read the slice as a black box on the
slice's release run. Both notes say that the kit's extra DRC rules were not
run, as at a release of over 10,000 cells. The release carries the one
open row of ``signoff/pending`` (``grt_overflow``), the project's own.

DRC with the kit's extra rules
------------------------------

``make drc-extra`` ran the top's DRC with the kit's extra rules once, on the
merged GDS of the same clone, with its own output folder, beside the top's
release run. It took 72 minutes, most of it in one single-threaded part of
the extra rules::

  PASS  drc          3 of 3 items passed, 4318 s
          note: black boxes, not checked inside: pbuf_slice (passed in
          build/signoff/pbuf_slice/report.json)
  deck: ran 862 KLayout rules

Every marker database is empty: the main deck (wells, front end, back end)
and the six parts of the extra rules (LU.a, LU.c and LU.c1, LU.d, LU.d1,
the metal, via and slot rules, and the rest). The slices were read as black
boxes on their own sign-off run of the make run, whose DRC ran the same 862
rules with no marker. Density was not checked.

The stricter copy of the kit's antenna deck, which counts only diodes as
protection, ran on the top's merged GDS of the same clone in 26 minutes and
found no marker. It has not been seen to fail on a bad input.

Not checked
-----------

The top's global route still ends 13 tracks over the adjusted capacity
(``signoff/pending``). Metal density was not checked, and no thermal
solution was run.
