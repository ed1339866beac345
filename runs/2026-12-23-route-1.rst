Route 1: the slice's columns and the first routed levels
========================================================

Both levels were taken from their synthesized netlists through the clock
tree, global and detailed routing, fill cells and GDS with the new targets
(``make route-slice route-top``), on the RTL and constraints of commit
f7d685f and the flow of placement 3 with the changes below. Experiments on
the slice ran to global routing in scratch builds of the same netlist. The
slice was then signed off whole, and the top with ``--only
logic,timing,layout,lvs``.

Slice: overflow beside the SRAMs
--------------------------------

At placement 3 the slice's global route overflowed by 5,529 tracks, 4,393 of
them on Metal2, in the two columns of 74 um beside the SRAM pairs. The
router's map put the Metal2 demand there at 10 to 12 tracks a gcell of
7.2 um against 5.25 after the reserve of 0.65, and Metal4 at 13 to 16
against 12.75, over the whole height of pair B and along the east side of
pair A. Nothing crosses an SRAM below Metal5, whose tracks run east to west,
so every north to south wire of the slice passes these columns.

A trace of the nets across the middle of ``u_cell_ram3`` (425 in the two
columns) showed what they carry. Most join the lists band to cells of the
lists placed in the egress and cell input bands: the per-cell clock gates
(``u_lists.g_cell[*].u_info_gate``) sat at y = 117 to 238 um with their
enables in the lists band at 700 um, the walker's mux trees ran between the
bands, and 173 of the nets were driven by repair buffers strung along them.
The placer had spread ``u_lists`` over all three bands:

=============  ===================  ===================
band           u_lists, 30:40:30    u_lists, 15:70:15
=============  ===================  ===================
egress         23,460 um2           2,509 um2
lists          82,751 um2           158,941 um2
cell input     48,501 um2           0
beside pairs   18,180 um2           11,319 um2
=============  ===================  ===================

The lists talk to both port bands and to both SRAM pairs, so the placer
draws the egress and cell input logic into the middle band as soon as it
has room there (55,381 of the 64,600 um2 of ``u_egress`` moved in). The
outer bands then keep the port stages alone. The bands were changed from
30:40:30 to 15:70:15 of the logic height (``slice_macros.tcl``).

Other causes were tried first and ruled out:

===========================================  ========  =======  ========  ===========
slice, to global route                       overflow  Metal2   placed    global route
                                                                WNS (ns)  WNS (ns)
===========================================  ========  =======  ========  ===========
bands 30:40:30 (placement 3)                 5,529     4,393    +0.155    +0.599
30:40:30, placement blockage in the columns  5,496     4,445    -4.119    +0.580
30:40:30, soft blockage in the columns       5,180     4,470    -7.574    +0.407
bands 25:50:25                               3,717     3,056    +0.171    +0.603
bands 20:60:20                               3,306     2,702    +0.428    +0.707
bands 20:65:15                               3,736     3,071    +0.513    +0.693
bands 15:70:15                               2,996     2,461    +0.583    +0.900
bands 10:80:10                               2,707     2,217    +0.392    +0.438
15:70:15, Metal2 reserve 0.3 in the columns  3,625     2,778    +0.583    +0.950
===========================================  ========  =======  ========  ===========

Cells in the columns were not the cause: keeping them out left the
overflow as it was and lost 4 to 8 ns of placed slack. The channel mouths
held few cells (9% of each channel). A region adjustment on Metal2 in the
columns takes capacity away on top of the layer's reserve, so it raised the
overflow. At 15:70:15 the wire fell from 1,975 to 1,743 mm and the slack at
global route rose by 0.3 ns. What still overflows is the adjusted capacity
beside pair B, mostly on its east side, where the mouth of its channel
joins the egress ports' wires; every gcell edge over it still had free
tracks, and detailed routing ended with no violation.

Top: first sign-off findings
----------------------------

The top was routed on the routed slice's views, with the clock trunks on a
rule of twice the width and spacing and a diode beside each slice pin
(``top_pre_route.tcl``). Detailed routing ended clean. The first route
left 457 of the 1,220 diodes more than 30 um from their pins: those that
fell in the repeater regions above the slices were pushed out by the
legalizer. They now join the region's group (5 left over 30 um, the worst
at 35 um).

Sign-off then failed three checks::

  FAIL  slack   setup/func/slow_1p08V_125C: -0.12835 ns (at least 0),
        u_map_store.land_data[1]$_DFF_P_/Q to u_scheduler.req_bank[6][1]$_DFFE_PP0P_/D
  FAIL  structure   2 unread inputs not listed under [[allow]] what = "unread_input":
        cfg_addr[0], cfg_addr[1]
  FAIL  crossings   qualified/u_reg_port.read_data: cfg_rdata[0] takes
        u_reg_port.read_data with no select, enable or clock gate that follows
        from a listed synchroniser out of clk ...

The failing path drives long wires from weak cells (the flop's Q and an
``inv_1`` each load 175 fF). The flow's final report had +0.51 ns on it
with nominal parasitics. Sign-off extracts the slow corner with 1.12 times
the capacitance, which slowed the path by 0.63 ns. The fix is in route 2.
The address bits 1:0 are ignored by the interface, and the read data is
only flagged valid by ``cfg_ack``, so both entries were added to
``signoff/pbuf.toml`` with their reasons (an ``[[allow]]`` and the scheme
``other``).

Results
-------

===============================  ============  ============
figure                           slice         top
===============================  ============  ============
overflow at global route         2,996         886
router violations                0             0
setup WNS, sign-off (slow)       +0.894 ns     -0.128 ns
hold WNS, sign-off (fast)        +0.021 ns     +0.083 ns
cell area                        386,760 um2   707,060 um2
sign-off                         28 passed,    18 passed,
                                 record        slack,
                                 failed        structure,
                                 (no row)      crossings
===============================  ============  ============

Not checked
-----------

The top's DRC, bench, gate simulation, coverage and mutants were not run in
this pass. The slice's record failed since ``runs/signoff.csv`` had no row.
