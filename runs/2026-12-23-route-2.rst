Route 2: sign-off of both levels
================================

The flow of route 1, with the changes below, on top of commit f976869 (RTL
of commit 275d21a, unchanged since). Both levels ran with ``make
route-slice route-top``, then ``signoff run signoff/pbuf_slice.toml
--record`` and ``signoff run signoff/pbuf.toml --record``, whole, one after
the other. The top was signed off whole three times, each time on a new
layout, and the slice twice, the second time after the repair stage below
was added, which found nothing in it. Both levels pass.

Changes
-------

- ``layer_rc.tcl`` (``LAYER_PARASITICS_FILE``, both levels): every
  estimate of the flow takes the platform's wire values with the
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
  as sign-off extracts them. Called for by the top's miss of route 1
  (-0.128 ns at sign-off, +0.51 ns in the flow).
- ``flow/pbuf/config.mk``: the top's signals stop at TopMetal1. Called for by
  the first whole run of the top::

    FAIL  drc  fail rule/TM2.bR: 29 of '5.25. TM2.bR : Min. space of TopMetal2
          lines if, at least one line is wider than 2.5 um and the parallel
          run is more than 50.0 um is 5.0 um' at (1774.16, 1751.90) in pbuf,
          (2262.08, 1631.90) in pbuf, (2021.54, 1731.90) in pbuf and 26 more

  The router kept signal wires on TopMetal2 within 5 um of the 6 um straps
  over the band, since the technology LEF states only the plain spacing of
  2 um. Few signal nets used TopMetal2, in short pieces near the ``rld_``
  pins and over the map SRAMs.
- ``eco.tcl``, run by both routing targets between detailed routing and the
  final steps: the routed level is extracted as sign-off extracts it, and
  what misses there (slew, capacitance, negative setup or hold slack) is
  repaired and routed again, without the flow's margins. Called for by the
  second whole run of the top::

    FAIL  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over;
          worst u_map_store.u_ram_lo.u_macro/B_DOUT[2] 75.9 fF (at most 64)

  The routed wire of that read data bit came out 19% over its estimate. A
  cap margin of 20% in the flow's repair was tried first: it moved the
  whole top, and detailed routing then left a spacing marker on TopMetal1
  over ``u_ram_lo`` and an antenna miss on ``pt_in[82]``. The repair of the
  routed top adds one buffer to that net and routes it clean. On the slice
  it finds nothing to repair.
- ``signoff/pbuf.toml``: the power sources (six taps per rail, from ``make
  supply-taps``), the workload's window, the main DRC rules only, and the
  ``[[allow]]`` and crossing scheme of route 1.

Results
-------

=======================================  ============  ============
figure (sign-off)                        slice         top
=======================================  ============  ============
setup WNS, slow corner                   +0.654 ns     +0.543 ns
setup TNS                                0             0
hold WNS, fast corner                    +0.026 ns     +0.086 ns
clock latency, mean (slow)               2.13 ns       3.60 ns
clock skew                               0.155 ns      0.194 ns
overflow at global route (flow)          2,463         320
router violations, DRC markers           0, 0          0, 0
cells (placed, no fill)                  18,792        39,590
cell area                                390,566 um2   713,259 um2
utilization of the core                  59.1%         89.1% with
                                                       the slices
power, workload window                   16.96 mW      134.37 mW
IR drop (limit)                          0.03% (0.5%)  0.48% (1.1%)
checks                                   28 passed     30 passed
=======================================  ============  ============

======================================  ===============  ============  ==============
whole run of the top                    setup WNS (ns)   hold (ns)     failed
======================================  ===============  ============  ==============
TopMetal2 for signals                   +0.516           +0.098        drc (TM2.bR)
signals to TopMetal1                    +0.543           +0.086        electrical
signals to TopMetal1, repair of the     +0.543           +0.086        none
routed top
======================================  ===============  ============  ==============

Sign-off's verdicts::

  SIGNOFF PASS pbuf_slice: 28 passed; not applicable: frozen, rebuilt, levels,
  goals, faults, record
  SIGNOFF PASS pbuf: 30 passed; not applicable: frozen, rebuilt, faults, record

A run took 10 minutes for the slice and 11 to 12 for the top. The top's
``levels`` check took the slice's run on the same GDS. The flow took 65 s for the slice and 105 s for
the top, from netlist to GDS.

Pictures: ``2026-12-23-route-2-slice.png`` and ``2026-12-23-route-2-top.png``
(the top shows the slices by their LEF).

Not checked
-----------

The top's DRC ran without the kit's extra rules, as at a release of over
10,000 cells, and neither level's density was checked, since the flow adds
no metal fill. A stricter copy of the kit's antenna deck, which counts only
diodes as protection, found no marker in the top's merged GDS (16 minutes)
nor in the slice's alone, but it was not seen to fail on a bad input. Flat timing across the levels,
the slice's views against its layout and current density are left to the
project's own checks and were not run here. The record check compared
nothing, since both runs wrote ``runs/signoff.csv``.
