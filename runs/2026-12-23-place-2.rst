Placement 2: floorplan, trees and the flow's test_mode
======================================================

The RTL is that of placement 1. The flow and constraints carry the changes
below, on top of commit ae8bb62. The same make targets were run.

Diagnosis
---------

Placement 1 lost its top to cells in the strip under the slices, and both
levels to high-fanout nets that repair had buffered as chains (``rst_n``,
``scan_en``). The reset bypass of ``test_mode`` was timed at the func period
in the flow, though sign-off holds ``test_mode`` at 0 in func and times the
bypass at 40 ns in shift.

Changes
-------

- ``top_macros.tcl``: a partial blockage of 10% over the strip under the
  slices during global placement. The egress port buffers need about 3% of
  it. ``post_global_place.tcl`` drops the blockage before the legalizer,
  which takes partial blockages as full ones.
- ``top_macros.tcl``: the map SRAMs side by side at the middle of the north
  edge, 20 um apart, pins facing south, under the ``rld_`` pins. Regions
  hold each return repeater in the 50 um of band above its slice and the
  pass-through stages in 160 um strips at one and two thirds of the width.
- ``net_trees.tcl`` (new), after global placement: the nets of ``scan_en``
  and the reset are stripped of their repair buffers and inverter pairs and
  built as trees of buffers, at most eight loads a buffer within 100 um, each
  level up three times as wide. The slices' pins on these nets get a
  buffer of their own at the root, since they lie at the far ends of the
  top. Set by ``TREE_PINS`` in each level's ``config.mk``.
- ``constraints/pbuf.sdc``: the flow mode holds ``test_mode`` at 0, and the
  bound of the enables into ``reg_clk`` names ``scan_en`` alone.

A first try at the top held the whole band as one region. A region keeps
other cells out, and the buffers that timing-driven placement adds belong to
none, so they were all pushed into the strip and legalization failed
(DPL-0036, 1,697 sites short). Regions in the slice for the egress and cell
input flops were also tried and dropped: their gates, which have no module
in their names, were kept out of the bands, and the slice fell to -3.1 ns.

Results
-------

==================================  ============  ============  ============  ============
figure                              slice before  slice after   top before    top after
==================================  ============  ============  ============  ============
setup WNS, global placement         -2.08 ns      -2.08 ns      -24.6 ns      -0.49 ns
setup WNS, detailed placement       -0.374 ns     -0.349 ns     -9.41 ns      -0.299 ns
setup TNS, detailed placement       -0.48 ns      -0.38 ns      -342 ns       -8.3 ns
hold WNS (before the tree)          -0.59 ns      -0.58 ns      -0.65 ns      -0.62 ns
instances after detailed placement  17,351        17,303        37,526        35,062
==================================  ============  ============  ============  ============

The slice's slow view now asks for 3.37 ns of setup at its reset pin,
against 4.24 ns, and 2.93 ns at ``scan_en``, against 4.32 ns. At the top
the worst paths run from ``u_scheduler.req_bank[7]`` through the pick into
the bank timers and the picked read (-0.30 ns, 15 gates, 2.2 mm of wire for
0.7 mm of distance). In the slice the walker path of placement 1 remains
(-0.349 ns).

Pictures: ``2026-12-23-place-2-top.png``, ``2026-12-23-place-2-slice.png``.

Not checked
-----------

Clock tree and routing were not run.
