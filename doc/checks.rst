Agama-PBUF project checks
=========================

Agama-PBUF is laid out as a top ``pbuf`` holding four copies of the hardened
slice ``pbuf_slice``. The sign-off command judges each level on its own, so
what spans both levels, and a few properties of one level that it does not
measure, are checked by the project's own scripts. Each runs from a make
target of ``scripts/checks.mk``, stops with a line containing ``FAIL`` and a
non-zero exit when it finds a fault or cannot run (a missing tool, file or
report section, an unparsed line, a crash or a time-out), and is seen to stop
on a planted fault by a test under ``tests/``. The simulator is named only in
``tools/``.

Scan shift
----------

The chains are traced from a stitched netlist and then shifted in the
simulator. ``scripts/scan_chains.py`` reads the level's netlist and, at the
top, the slice's netlist, which it flattens into the top. Cells come from
the kit's Liberty files: a scan flop is a sequential cell with ``SCD``,
``SCE``, ``CLK`` and ``Q`` (``sg13g2_sdfrbpq`` and ``sg13g2_sdfrbp`` in this
design), and a buffer or inverter is a cell whose output function is its one
input or that input inverted. Chain *k* runs from ``scan_in[k]`` through
``SCD`` and ``Q`` of each flop, with buffers and inverters allowed between,
to ``scan_out[k]``. Each flop's clock is traced back through buffers and
clock gates to a clock port.

The trace fails on a chain that breaks, forks, reaches another chain's
``scan_out`` or a flop already in a chain, on a chain whose flops are clocked
from more than one port, and on a scan flop that is in no chain. It then
writes a bench that holds ``scan_en``, ``test_mode`` and both resets at 1 and
every other input at 0, and shifts a pseudo-random pattern through every
chain at 40 ns, one clock at a time with the other clocks stopped. The bit
seen at ``scan_out[k]`` must be the bit shifted in exactly *L* cycles
earlier, where *L* is the chain's length in the netlist, inverted if the
chain inverts. The netlist starts from unknown values and runs with the
kit's cell models without timing.

=========  ====================================  ==============================
level      netlist                               chains
=========  ====================================  ==============================
slice      routed slice (``6_final.v``), or      0 to 3 on ``clk``
           the placed one before routing
top        routed top with the routed slice      0 to 19 on ``clk``, 20 on
           (``6_final.v`` of each), or the       ``reg_clk``
           placed ones before routing
=========  ====================================  ==============================

``make check-scan`` checks the slice and, once it is placed, the top.
``make check-scan-top`` checks the top alone. Capture, the clock gates'
enables other than their test pin, and timing are not judged.

Control outputs after reset
---------------------------

``tests/pbuf_known_tb.sv`` runs the RTL of ``pbuf`` in the simulator, in four
states, with the kit's clock-gate and SRAM models, so that the SRAMs start
unknown. Both clocks run at their func periods, every input is held at an
idle value (no ingress beat, every egress port ready, no read data, no
register access, scan off), and both resets fall before the first clock edge
and are released after their minimum lengths. From four ``reg_clk`` cycles
after the later release, for 5,000 ``clk`` cycles (more than two refresh
rounds), every bit of these outputs must be 0 or 1 at each falling edge of
``clk``:

=============================================  ==============================
outputs                                        checked
=============================================  ==============================
``in_ready``                                   yes
``egK_valid``, ``egK_start``, ``egK_end``,     yes
``egK_bytes``, ``egK_queue``
``rld_cmd_valid``, ``rld_cmd_write``,          yes
``rld_cmd_bank``, ``rld_cmd_addr``,
``rld_ref_valid``, ``rld_ref_bank``
``cfg_ack``                                    yes
``rld_wdata``                                  no: ingress data, unknown until
                                               the first write
``egK_data``                                   no: slice SRAM contents, which
                                               start unknown
``cfg_rdata``                                  no: read data in flops without
                                               reset, valid only while
                                               ``cfg_ack`` is high
``pt_out``                                     no: the pass-through stages
                                               have no reset
``scan_out``                                   no: chain data once stitched
=============================================  ==============================

``make check-outputs`` runs it on ``rtl/``. Outputs under traffic, during
reset and in test mode are not judged.

Flat timing
-----------

``scripts/flat_timing.sh`` times the top with the slices' own netlists in
place of their timing views, one sta session for each mode and corner.
Each session reads the top's and the slice's final netlists, links ``pbuf``,
fails on any instance without a Liberty cell (a slice left as a black box
among them), reads the top's SPEF and the slice's SPEF once for each of
``u_slice0`` to ``u_slice3`` (``read_spef -path``), fails on any loaded net
without parasitics, and reads ``constraints/pbuf.sdc`` with
``SIGNOFF_MODE`` set, with clocks propagated. It reads the files that the
sign-off runs of both levels leave behind:

=================================  ===========================================
input                              file
=================================  ===========================================
netlists                           ``build/signoff/LEVEL/layout/final.v``
parasitics                         ``build/signoff/LEVEL/parasitics/CORNER.spef``
slow corner                        ``slow_1p08V_125C``, SRAMs at the same
fast corner                        ``fast_1p32V_m40C``, SRAMs at
                                   ``fast_1p32V_m55C``, the kit's nearest
=================================  ===========================================

Setup and hold slack must not be negative in ``func`` or ``shift`` at either
corner. Without parasitics the slack is printed and the check fails as not
judged. ``make check-flat`` runs it on the sign-off results. ``make
check-flat-placed`` runs it on the placed netlists with parasitics estimated
from placement and ideal clocks, as a trial of the script. Recovery and
removal are counted with setup and hold. Slew, capacitance, pulse width and
the slices' views against their netlists are not judged.

Drop and current density
------------------------

The sign-off command's ir check solves each supply net at 1.0 times the peak
workload's power and at the typical corner's supply of 1.2 V, and leaves
three files of each net in ``ir/``. ``scripts/ir_em.py`` reads them for
``VDD`` and ``VSS`` at each level, together with the database that the solver
read (``layout/final.odb``), and scales every current and drop by 1.25. The
static solution is linear, so drop scales with it.

=====================  =======================================================
file                   as read
=====================  =======================================================
``NET.current.csv``    two nodes, each a layer and a place in um, then the
                       size of the current in A; a first line with a last
                       column naming the current is a header
``NET.voltage.csv``    ``Instance``, ``Terminal``, ``Layer``, ``X location``,
                       ``Y location``, ``Voltage``
``NET.tcl``            the solver's script: its supply (``::so::volts``), the
                       power of each instance (``::so::watts``) and the feed
                       shapes (``::so::sources``)
=====================  =======================================================

A segment with both ends on one layer is a wire. It is rated against the
widest shape of the grid that holds both ends, with that shape's narrower
side as its width. The grid's shapes are the net's special wires, the
level's supply pins, the metal of the grid's vias and the supply pins of
macros (the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4, and the
slices' TopMetal1 pins at the top).

A segment between neighbouring layers is part of a via. The solver puts one
node at the centre of a via that is smaller than its node pitch and one at
every cut of a larger via, and then merges the nodes of each shape that lie
within half a node pitch of one another. The node pitch is ten routing
pitches of the layer and at most 10 um (4.2 um on Metal5, 4.8 um on
Metal4). The SRAMs' Via4 arrays of 4.42 x 3 um are wider than the node
pitch of Metal5, so they are split into their 54 cuts, and their segments
end on the centre of the SRAM's pin shape, 3.2 um below the via, or on the
node of the TopVia1 via 3 um beside it. A via segment is matched to the vias
of its cut layer that have a node within half a node pitch of both its
ends, which is as far as the solver can have moved them. The currents of all
segments of one via are added, and a via may carry its number of cuts times
the rating of one cut. Where two vias qualify, the segment's current is
shared in proportion to their nodes within reach, as the solver's parallel
cuts share it.

Every segment must be either rated or counted as described below, every via
of the grid must have a segment, and so must every shape longer than its
layer's node pitch.
Shorter shapes, such as the Metal5 pieces of a via stack, can hold a single
merged node.

Two kinds of segment lie on the cells' own Metal1 supply pins, which the
solver adds to the rails, and are counted but not rated: a stub from a rail
into a cell's pin (one end on a grid shape, the other on a cell's pin
shape), and a segment between pin shapes (both ends on cells' pin shapes,
neither on the grid). The solver draws each cell's current at the centres of
its pin shapes and merges those nodes with their neighbours, so one stub
can carry the current of many cells. In the top of run Route 2 the worst
stub carries 0.158 mA into the pin of a scan flop that draws 5 uA. The worst
current of each kind, and the use it would give on the pin's width, are
printed, the use in parentheses.

The worst drop of each rail is taken at the loads' pins, grouped by the
layer of the pin (Metal1 for cells, Metal4 for SRAMs, TopMetal1 for the
slices at the top), and given as a share of 1.08 V. The limit at 1.25 times
is 0.625% in the slice and 1.375% at the top (the levels' ``ir_drop_pct`` of
0.5% and 1.1%, times 1.25), which add up to the 2% per rail of the
specification (Agama-PBUF specification, section Power grid). Every wire and
via must carry at most 60% of the technology LEF's ``DCCURRENTDENSITY`` for
its layer. The rating is in mA per um of width on wires, read at the wire's
width where the LEF gives a table, and in mA per cut on cut layers. The LEF
gives no current unit of its own, so mA applies.

The current of a feed is the sum of the segments with one end in its shape,
on its layer. All feeds together must carry the loads' current, the sum of
the instances' power over the supply, to within 0.1%, which shows that the
feeds were found. At the top they are the six taps of each rail on
TopMetal2, in the slice its TopMetal1 pins.

With ``--taps`` (the top, where each tap is a stub from the die edge) the
check also judges the taps and the bridges that carry ``VDD`` over the gaps
in its ring. The solver feeds each rail over a square of the tap's width at
the die edge and holds the whole square at the supply, while the current
enters at the edge. So each feed must touch the die edge; its use is its
current over its width at the derated rating, and the drop across it, its
current times the solver's own sheet resistance of the layer (from the
solver's script) times its depth over its width, is added at its largest to
every load's drop. The bridges are the shapes on the layer below the taps'
(TopMetal1) that lie wholly north or south of the core; each must carry
segments, and its worst use and that of the vias on it are printed. The
solver joins a feed's square to the ring by segments that end on two shapes
that touch; such a segment is rated on the narrower of the two. Two more
tables, ``LEVEL_stubs.csv`` and ``LEVEL_bridges.csv``, hold these figures.
The check then also fails on a feed that touches no die edge, a tap over its
limit, a drop that the stubs take over the limit, no bridge at all, a bridge
without a segment and a solver script without resistances.

The check prints two reStructuredText tables and writes them, with the same
rows as CSV, to ``build/checks/ir/LEVEL.rst``, ``LEVEL.csv`` and
``LEVEL_feeds.csv``:

====================  ========================================================
column                contents
====================  ========================================================
``segments``          segments rated on the layer, or counted for the kinds
                      that are not rated
``vias``              vias rated on a cut layer
``drop %``            worst drop at the loads whose pins are on the layer
``use``               worst share of the derated limit, in parentheses where it
                      is for information only
``worst``             that segment's density (mA/um) or the via's current per
                      cut (mA/cut), or the current of a segment not rated
``limit``             60% of the LEF's rating at that width
``width or cuts``     the width of the wire or the cuts of the via
``at (um)``           the middle of the segment or the centre of the via
``mA``, ``share %``   in the second table, the current of each feed and its
                      share of all feeds
====================  ========================================================

The check fails on a wire or via over its limit, naming the width or the
number of cuts that would carry the current, on a drop over the level's
limit, on feeds that do not carry the loads, on a segment that is neither
on the grid nor on cells' pins, on a via segment with no via in reach, on a
via or long shape with no segment, on a load that is not in the layout, and
on a missing file, an unparsed line, a layer that the technology LEF does
not have or a rated layer without a rating.

``make check-ir`` runs it on the sign-off results of both levels, and a DEF
with its LEF files may stand in for the database. Drop is judged only at
the loads' pins, since the voltage file has no other nodes. Transient drop,
signal electromigration and the current inside the slices' own grid at the
top, which their own run judges, are not judged.

Floorplan figures
-----------------

``scripts/measure_floorplan.tcl`` measures one level from its DEF in
OpenROAD, the routed ``6_final.def`` where it exists and the placed
``3_5_place_dp.def`` before that.

======================  ====================================  ================
figure                  measured as                           limit
======================  ====================================  ================
utilization             cells and macros, without fill and    slice 51% to
                        decap, over the core outside the      53%, top 53% to
                        slices                                55%
width over height       the die, where the targets give a     top 1.9 to 2.1
                        band
channel                 gap between neighbouring slices,      30 um
                        which must stand in one row
clock insertion delay   at each register's clock pin,         reported
and skew                midway between early and late, at
                        the slow corner with extracted
                        parasitics
clock trunk width       every wire from ``clk`` through the   twice the
                        tree to each slice's ``clk`` pin,     layer's default
                        tapers at pins reported apart         width
======================  ====================================  ================

The utilization ranges are those of the floorplan check's targets. The
clock figures and the trunks need a routed DEF, and until then the check
fails with ``not routed``. ``make check-floorplan-figures`` runs it on both
levels. Insertion delay and skew at the top count the top's own registers,
not those inside the slices, and no limit is set for them.

Placed cells and power density
------------------------------

``scripts/cell_kinds.py`` counts each level's cells in the synthesized
netlist and in the DEF of every stage of the last layout, by the step that
added them (names given by the repair, tree and diode steps, and the tie
and port buffer masters), and fails on a cell of no known kind.
``scripts/power_density.py`` joins sign-off's per-instance power of the
workload to the instances' boxes, sums it on tiles of about 50 um, fills
each slice of the top with the slice's own map, and fails unless its total
is within 0.5% of sign-off's power figure. It prints the hottest tiles with
the units that hold their power, and each unit's footprint and density.
Neither sets a limit.

Supply taps in the abstract
---------------------------

``scripts/lef_taps.py`` works on the top's abstract in ``make views``.
``cut`` cuts the obstruction on each supply pin's layer back over the pin,
from the die edge to its inner end and the layer's spacing from the
technology LEF to each side along the edge. ``check`` then requires every
pin whose ``USE`` is ``POWER`` or ``GROUND`` to touch the die boundary and no
obstruction on its layer to overlap it widened by that spacing, and each
rail to have the number of pins given (six). It stops on a polygon or via in
a pin or obstruction, which it does not read, on an unparsed rectangle and
on a missing file or layer.

Strict antenna deck
-------------------

The kit's antenna deck counts a net as protected once any diode joins it,
on whatever layer, and then holds it to the limit with a diode (Ant.e,
20,000). A diode that only a higher metal joins does not protect the gate
while the lower metals are etched, so ``scripts/antenna_strict.sh`` runs a
stricter copy, made from the kit's deck by the edits of the layout flow's
notes: every net is held to the limits without a diode (Ant.b, 200; Ant.d),
and a layer's area counts as 0 from the layer on which a diode of more than
0.16 um2 has joined the net. The cumulative sums still carry the lower
layers' area. The script checks that each edit took, runs the copy on a
GDS, and ends 1 on any marker and 2 when it cannot run (a missing file, a
deck that stops or writes no report, a report without the Ant.b rules).
``make antenna-strict`` runs it on the top's merged GDS, in about half an
hour.

Cut-line demand
---------------

``scripts/cut_demand.py`` reads a level's global-route guides and counts
the segments on the horizontal layers that cross chosen lines x =
constant, by band of height and layer. A line is moved to the nearest gcell
edge, where a segment that crosses it is a wire and not a pin's own gcell.
It stops on a missing or empty file, an unparsed line, unbalanced brackets,
and a layer or line that no segment crosses. ``flow/tcl/cut_units.tcl``
then follows each net that crosses one line back and forward through
unnamed cells, to a depth of 12, to the units whose registers or SRAMs it
joins, and stops on a net that is not in the database. ``make
cut-demand`` runs both on the top's global route. It is a measurement and
sets no limit.

Running
-------

Every target runs from the repository's root and writes under
``build/checks``.

==============================  ==============================================
target                          what it does
==============================  ==============================================
``check-scan``                  scan shift of the slice, and of the top once
                                placed, on the routed netlists once routed
``check-scan-top``              scan shift of the top
``check-outputs``               control outputs after reset, on the RTL
``check-flat``                  flat timing from the sign-off results
``check-flat-placed``           flat timing of the placed levels, a trial
``check-ir``                    drop and current density from the sign-off
                                results
``check-floorplan-figures``     floorplan figures of both levels
``cell-kinds``                  placed cells of each level by kind and stage
``power-density``               power density on 50 um tiles from the sign-off
                                runs' per-instance power
``antenna-strict``              the strict antenna deck on the top's GDS
``cut-demand``                  horizontal wires across cut lines of the
                                top's global route, and their units
``test-checks``                 every test below
==============================  ==============================================

Tests of the checks
-------------------

Each test runs its check on inputs with a planted fault and passes only when
the check stops with the expected message (``tests/judge.sh``, which the
tests share). Inputs are kept in
``tests/cases`` or made from the design's own files in ``build/checks``.

==========================  ==================================================
target                      faults
==========================  ==================================================
``test-scan``               on a two-chain netlist (``scan_small.v``): a broken
                            chain, a chain on two clocks, two flops on one scan
                            net and a flop whose scan enable is tied low; on the
                            slice's netlist, one flop's scan enable tied low
``test-outputs``            ``CTRL.enable`` without its reset value
``test-flat``               a missing netlist, the slices left unlinked, a
                            missing SPEF and no parasitics
``test-ir``                 on a small grid (``ir_small.def``) whose Via4 array
                            has segments that end off the via: a wire, a via
                            and the array over their ratings, a via segment
                            out of any via's reach, a via with no segment,
                            drop over the slice's limit, feeds short of the
                            loads, an unparsed line, an unknown layer, a
                            segment off the grid, an unknown load, an unknown
                            column, a missing file and a missing solver
                            script; with ``--taps``, a feed whose own drop
                            breaks the limit, no bridge and a solver script
                            without resistances
``test-floorplan-figures``  a placed level (not routed), the placed top
                            with ``u_slice3`` moved 10 um east, and the
                            placed top at the earlier outline of 3,600 x
                            2,270.3 um
``test-views``              the hand-off views with a slow view replaced by
                            the fast one, a setup arc changed by 50 ps, an
                            arc removed, no SPEF, a cut Liberty, no timer,
                            and an SRAM or slice emptied in the GDS; the top's
                            LEF with a whole-die obstruction on TopMetal2, a
                            supply pin moved off the die edge and a supply pin
                            missing (the unchanged LEF must pass)
``test-cell-kinds``         faults on the slice's global placement
``test-cut``                a small guide file whose counts are known, one
                            with a short line, one with unbalanced brackets,
                            one without Metal5, an empty and a missing file
``test-antenna``            small layouts (``tests/antenna_gds.py``): a gate
                            whose diode joins on Metal1 (passes), one whose
                            diode joins only through Metal2 and one without a
                            diode (both flag Ant.b_Metal1), the kit's deck on
                            the Metal2 case (passes, so the case shows the
                            difference) and a missing layout
==========================  ==================================================
