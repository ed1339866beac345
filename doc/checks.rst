Agama-PBUF project checks
=========================

Agama-PBUF is laid out as a top ``pbuf`` holding four copies of the hardened
slice ``pbuf_slice``. The sign-off command judges each level on its own, so
what spans both levels, and a few properties of one level that it does not
measure, are checked by the project's own scripts. They run from make
targets of ``scripts/checks.mk``, and those of the fill and density from
``scripts/fill.mk``. Each check stops with a line containing ``FAIL`` and a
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

Clock-gate test enable
----------------------

A clock gate must be open while ``scan_en`` is asserted and must follow its
functional enable in capture, so its test enable is driven by ``scan_en``
alone. ``test_mode`` must never reach it, because a gate held open in
capture would hide every fault on its enable. ``scripts/gate_enable.py``
reads a level's netlist with the parser of the scan trace and, at the top,
the slice's netlist, which it flattens into the top. A clock gate is a
Liberty cell with ``clock_gating_integrated_cell``, and its test enable is
the pin marked ``clock_gate_test_pin`` (``SCE`` of ``sg13g2_slgcp_1``). The
net on each gate's test enable is traced back through buffers and
inverters, which the layout adds to ``scan_en``, and must reach the input
port ``scan_en`` through an even number of inverters.

The check fails on a gate whose test enable comes from another port, a
constant, a tie cell or any other logic (``scan_en | test_mode`` among
them), from ``scan_en`` inverted, or from an open pin or undriven net. It
also fails on a clock-gate cell without a test pin (``sg13g2_lgcp_1``) and
on a netlist without any clock gate. It prints the first 20 faults and
their count, and a pass prints the gates by cell and the longest chain of
buffers and inverters found.

==========================  ===============================================
run                         netlists
==========================  ===============================================
``make check-gate-enable``  routed slice (``6_final.v``), then the routed
                            top flattened with it (``GATE_SLICE_NETLIST``,
                            ``GATE_TOP_NETLIST``)
``make ci``                 the same on the synthesized netlists of the CI
                            flow (``build/flow/ci/LEVEL/synth/LEVEL.v``)
==========================  ===============================================

At the top the count includes the gates inside the four slices, and the
top's run also fails when every gate found lies inside a slice
(``--own``). The gates' functional enables and their timing are not
judged.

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
``SIGNOFF_MODE`` set, with clocks propagated. It reads the netlists that the
sign-off runs of both levels leave behind, and the SPEFs that the layout
flow extracts with each level's metal fill grounded (Layout flow, section
Fill):

=================================  ===========================================
input                              file
=================================  ===========================================
netlists                           ``build/signoff/LEVEL/layout/final.v``
parasitics                         ``fill/CORNER.spef`` in the level's results
                                   folder under ``build/flow``
parasitics without fill            ``build/signoff/LEVEL/parasitics/CORNER.spef``
slow corner                        ``slow_1p08V_125C``, SRAMs at the same
fast corner                        ``fast_1p32V_m40C``, SRAMs at
                                   ``fast_1p32V_m55C``, the kit's nearest
=================================  ===========================================

Setup and hold slack must not be negative in ``func`` or ``shift`` at either
corner. Without parasitics the slack is printed and the check fails as not
judged. ``make check-flat`` runs it on the sign-off netlists and the
fill-extracted SPEFs. ``make check-flat-placed`` runs it on the placed
netlists with parasitics estimated from placement and ideal clocks, as a
trial of the script. Recovery and removal are counted with setup and hold.
Slew, capacitance, pulse width and the slices' views against their
netlists are not judged.

Given the folders of SPEFs without fill, the check also bounds fill left
floating at the fast corner, as the fill timing check does at each level:
early paths take both levels' parasitics without fill and late paths those
with the fill grounded. The two sets are read by name (``read_spef
-name``), since reads with ``-min`` and ``-max`` replace one another, each
set checked for loaded nets without parasitics, and a scene takes the
early set as its minimum and the late one as its maximum. This case judges
only the paths through the slices' pins, the boundary arcs that the top's
own fill timing check reads from views extracted with the fill grounded.
Every other path is bounded by its level's own check, which refers the
top's port budgets to the top's own registers. In a flat netlist
``at_mean_arrival`` refers them to the register nearest the mean arrival
of every level's registers, a slice's among them, so a port path read here
is not sign-off's: on release 1.3c the input ``rld_rdata[120]`` to a top
register read -0.004 ns of hold in this case and +0.064 ns with the fill
grounded, while the top's own floating bound is +0.076 ns over all its
paths. A floating run was seen to fail on SPEFs without fill that did not
match the top (the slice's given for both levels).

Timing with fill
----------------

Sign-off times each level from its database, which holds no metal fill.
``scripts/fill_timing.sh`` times one level in sta with the SPEFs of the
layout flow's fill step beside sign-off's own, one session for each mode,
corner and case. A session reads the kit's cell Liberty and the SRAM's at
the corner (at -55 C for the fast corner), at the top also the slice's
timing views, then the level's sign-off netlist and the case's SPEFs, with
separate early and late files where the case has them. It fails on any
loaded net without parasitics, then reads the level's SDC with
``SIGNOFF_MODE`` set and clocks propagated, as sign-off applies it, and
times with on-chip variation and with recovery, removal and clock-gating
checks. It fails when no path is constrained.

=========  =======  =====  =======================  =======================
case       corner   check  early paths              late paths
=========  =======  =====  =======================  =======================
plain      slow     setup  sign-off's SPEF          sign-off's SPEF
grounded   slow     setup  fill grounded            fill grounded
plain      fast     hold   sign-off's SPEF          sign-off's SPEF
grounded   fast     hold   fill grounded            fill grounded
floating   fast     hold   sign-off's SPEF          fill grounded
=========  =======  =====  =======================  =======================

The floating case bounds fill that is left floating, as the layout flow's
notes explain (Layout flow, section Fill). Each case runs in ``func`` and
``shift``, the five cases of a mode in parallel, each session with a
time-out of 30 minutes.

The script writes one table, ``table.txt`` in its output folder, with the
worst and total negative slack of each mode and case and the change of the
worst slack against the plain case (``dWNS``). The reports of each session
(``setup.rpt``, ``hold.rpt`` and ``annotation.rpt``) stand in a folder of
their own beside it. The check fails on a session that fails or prints no
result line, on a loaded net without parasitics, on negative slack in any
row, on a missing file or timer, on an unknown level and on a top without
the slice's views.

At the top the slices are read by their timing views. A sixth argument
names the folder of the views for the plain case and a seventh that for the
filled cases, which defaults to the sixth. A view holds no separate early
and late parasitics, so the slice's floating bound is judged in the slice's
own run. ``make check-fill-timing`` times the slice from
``build/signoff/pbuf_slice/parasitics`` and the flow's ``fill`` folder, and
then the top in the same way, with the flow's slice views, which are written
from the slice's fill-extracted SPEFs, in every case. It fails when either
level fails, and writes under ``build/checks/fill_timing/LEVEL``.

``make test-fill-timing`` runs ``tests/fill_timing_faults.sh`` on the
routed slice's DEF, the slice's sign-off netlist and sign-off's SPEFs. It
plants fourteen faults in the converter, the extraction, the timing and the
flow's repair gate (``scripts/fill_misses.py``, which reads the timing's
table against the repair's margins, see Layout flow, section Repair with
fill):

======================================  ======================================
fault                                   where the check stops
======================================  ======================================
GDS without fill                        ``fill_rects.py`` finds no shape
                                        on datatype 22
fill list missing                       ``fill_extract.tcl`` finds no file
fill list empty                         the missing units header
fill list with its header alone         no metal fill in the list
fill list with Activ alone              no metal fill in the list
fill on an unknown layer (Metal9)       no metal layer of the database
fast SPEF missing                       ``fill_timing.sh`` names the
                                        missing file
SPEF cut after 50 nets                  loaded nets without parasitics
timer that prints no result             no result for the first session
table missing                           ``fill_misses.py`` cannot read it
table without its last row              no row for shift hold floating
slack that is no number                 the line has no slack
table without its heading               the missing heading
floating hold of 0.010 ns               a hold miss against 0.02 ns
                                        (``setup 0 hold 1``)
======================================  ======================================

Clock-path slew
---------------

Both levels' constraints limit the transition on clock paths to 0.2 ns
(``set_max_transition -clock_path``; Agama-PBUF specification, section
Transition and fanout limits). The timer's own report of limits, which the
sign-off command reads for its electrical check, leaves that limit out and
holds clock nets to the design-wide 0.6 ns and the library's limits alone,
so the project checks it. ``scripts/clock_slew.sh`` reads one level in sta,
one session for each mode, corner and case, as the fill timing check does:
the kit's cell Liberty and the SRAM's at the corner, at the top also the
slice's timing views, then the level's sign-off netlist and the case's
SPEF. It fails on any loaded net without parasitics, then reads the SDC
with ``SIGNOFF_MODE`` set, as sign-off applies it, with clocks propagated.
It reads the limits back from the timer's own SDC (``write_sdc``) and
fails on a clock without a limit on its clock paths and on a limit line it
cannot parse, such as one for a single edge.

Every cell pin that the timer places in a clock's network (``sta::is_clock``,
cell pins of buffers, inverters, clock gates, flops, SRAMs and slices) is
held to the least limit of the clocks that reach it, by its worst rising or
falling slew. A pin in a clock network that reaches no clock fails the
check, since it cannot be judged. The case ``plain`` reads sign-off's SPEF
and ``grounded`` the SPEF with the fill grounded, which bounds fill left
floating from above. Each runs in ``func`` and ``shift`` at the slow,
typical and fast corners, the six sessions of a mode in parallel, each
with a time-out of 30 minutes.

The script writes ``table.txt`` with the count of pins, the count over the
limit, and the worst pin with its slew and limit for each row, and a
``pins.rpt`` for each session with every clock pin, worst first. It fails
on any pin over its limit, on a session that fails or prints no result
line, on a missing file or timer, on an unknown level and on a top without
the slice's views. ``make check-clock-slew`` runs the slice and then the
top, on ``build/signoff/LEVEL/parasitics`` and the flow's ``fill``
folders, with the flow's slice views at the top, and writes under
``build/checks/clock_slew/LEVEL``.

``make test-clock-slew`` runs ``tests/clock_slew_faults.sh`` on the routed
slice's netlist and its fill-step SPEFs:

======================================  ======================================
fault                                   where the check stops
======================================  ======================================
limit of 0.1 ns, which the tree breaks  pins over the limit in func at the
                                        slow corner
no limit on clock paths                 the clock ``clk`` has no limit
limit on the rising edge alone          the limit line is not parsed
typical SPEF missing                    the missing file is named
SPEF cut after 50 nets                  loaded nets without parasitics
timer that prints no result             no result for the first session
======================================  ======================================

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
clock insertion delay   at the clock pins of flops, clock     reported
and skew                gates and SRAMs, each kind apart,
                        midway between early and late, at
                        the slow corner with extracted
                        parasitics
clock trunk width       every wire from ``clk`` through the   twice the
                        tree to each slice's ``clk`` pin,     layer's default
                        tapers at pins reported apart         width
======================  ====================================  ================

The utilization ranges are those of the floorplan check's targets. The
clock figures and the trunks need a routed DEF, and until then the check
fails with ``not routed``. ``make check-floorplan-figures`` runs it on both
levels.

SRAMs are found by the class of their master in the LEF (``BLOCK``), since
the kit's SRAM Liberty does not set ``is_macro``. The slices at the top are
blocks too and are left out. Clock gates are the instances of
``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``, measured at ``CLK``. For each
clock and kind the measure prints the number of clock pins and the least,
mean and greatest insertion delay, with the skew as greatest less least.
The tree reaches the SRAMs well before the flops (on the release 1.2 top
about 0.5 ns before them), so a figure that mixed the kinds would show the
SRAMs' offset as skew. The measure fails when the SRAMs found by class
differ in number from the macros of the level's targets (four in the slice,
two at the top), when a clock reaches no flop, when no SRAM clock pin or,
in a level that holds clock gates, no gate is reached by a clock, and when
any clock pin of a flop, gate or SRAM has no clock arrival. The figures at
the top count the top's own flops, gates and SRAMs, not those inside the
slices, and no limit is set for them.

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

Power by kind and enable duty
-----------------------------

``scripts/power_breakdown.py`` reads both sign-off runs' per-instance power
(``power/instances.tsv``) and activity (``activity/activity.tcl``), and each
level's layout table from ``scripts/power_density.tcl``. It gives the power
by level, unit and kind (flops, clock tree and gates, logic, SRAMs, and
fill, tap and antenna cells apart). Units are found as
``scripts/power_density.py`` finds them, and the layout steps' buffers by
the names that ``scripts/cell_kinds.py`` lists. Each flop's clock pin power
is split off its internal power as that of a flop of the same cell that
holds its value at the full rate, scaled by its own clock activity. Flops
are counted by output toggles per cycle, and the candidate register groups
for clock gates are listed with their flops, clock power and toggles. With
the DUTY lines of ``make load-duty`` it adds each group's duty and expected
saving. It fails on a missing or empty input, a missing column, an unparsed
line, a power table and layout table that list different instances, a level
without flops, and a total more than 0.5% from the sign-off's figure. The
tables are written to ``build/checks/power``.

``make gate-duty`` builds the testbench as ``tb/run_bench.sh`` does, with
``scripts/gate_duty.sv`` bound to every ``pbuf_clock_gate``, and runs the
workload twice, once for its power window (the ``FIGURE power_from_ns`` and
``power_to_ns`` lines) and once to count each gate's core clock cycles in
that window with the enable high. It prints one line for each gate
(instance, cycles, enabled cycles, duty) and the mean by gate name, and
fails when the bench does not build, a run does not pass, the two windows
differ or no gate is found. ``make load-duty`` runs the same with
``scripts/load_duty.sv``, which counts the load conditions of release 1.2's
candidate groups and builds only against that RTL.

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

Metal and active fill
---------------------

``scripts/fill.py`` checks every GDS that it fills against the GDS that it
read, and the layout flow's fill step stops on any finding. With
``--check-only`` it checks an existing output without filling. The check
has two parts.

The first compares the cells. No cell may be added or removed, each cell
must hold the same instances in the same places and the same shapes on
every layer (compared by count and by a digest of every shape), and only
the top cell may gain shapes, on datatype 22 of a filled layer that held
none. Fill in a child cell therefore fails, as does any change to the
drawing. The output GDS is written under a temporary name and moved into
place only once the check passes, so a failed fill leaves no output.

The second works on the top cell's fillers in tiles of 300 um, in parallel,
each filler judged in the tile that holds its centre. A filler fails when:

- its sides fall outside its layer's range or its corners off the 5 nm grid,
- it touches or overlaps another filler, or comes closer to one than the
  layer's space,
- it lies in the clear band inside the outline, over a block or the band
  round it, over a placed cell (Activ and GatPoly) or over a macro (Metal1
  to Metal4),
- it overlaps a layer that it must keep clear of or comes closer to one
  than the clearance, or, on Activ, crosses a well's edge or lies inside a
  well closer than 1.0 um to its edge,
- it is GatPoly fill within 1.1 um of Activ fill.

The ranges, spaces and clearances are those of the layout flow's notes
(Layout flow, section Fill). The check also fails when the top cell holds
no filler at all. Each finding is printed as a ``fill: FAIL`` line with its
count, and a pass prints the number of fillers and the metal and TopMetal1
spaces used. ``fill.py`` stops before filling on a missing file or top
cell, an unknown layer, a metal space under the kit's 0.42 um and a
TopMetal1 space under 3.05 um.

``make test-fill`` runs ``tests/fill_faults.sh``. It builds a small top
(``chip``, 200 x 200 um) with three placed cells, a block of 60 um, a
Metal2 and a Metal3 wire and a TopMetal1 stripe, and fills it as a top in
tiles of 100 um at ``fill.py``'s default metal space of 0.8 um, which is
the flow's. That fill must pass the check, or the test stops. Each fault is
then planted in a copy of the filled top and checked with ``--check-only``:

=====================================  ========================================
fault                                  where the check stops
=====================================  ========================================
Metal3 filler in the band              Metal3 filler in the 1.0 um band
Metal2 filler 0.3 um beside a wire     Metal2 filler closer than 0.8 um to
                                       ``10/0``
Activ filler over a placed cell        Activ filler over a placed cell
Metal1 filler in a child cell (inv)    ``inv``'s layer ``8/22`` holds a shape
Metal2 filler 1.0 x 5.5 um             off its width range
Metal4 filler 2 nm off the grid        off its width range or off the grid
top cell not in the GDS                no such cell
GDS missing                            no file
metal fill space of 0.3 um             under the kit's 0.42 um
a top cell's wire moved, its count     the top cell's layer has its shapes
kept                                   changed
a placed cell moved                    the cell has instances moved or
                                       changed
=====================================  ========================================

The same test measures a bare die of 820 um covered on every layer but
TopMetal2, with Activ fill over half of it, placed twice in a parent of
1,700 x 900 um, and expects the density measure to give the placed figures
and to fail on the layers over their maximum. It then expects the measure
to stop on the missing TopMetal2 when all layers are asked for, and on a
missing GDS.

Density
-------

``scripts/density.py`` measures the layer density of a GDS's top cell,
with every shape under it, and prints two tables. The first takes each
layer's drawing (datatype 0) over the outline, the top cell's bounding box,
and gives its least and greatest share over the windows of 800 x 800 um,
stepped by 400 um from the lower left corner, that lie wholly inside the
outline. The second counts as the kit's density deck does, Activ with its
fill and mask, GatPoly with its fill and each metal with its fill less its
slits. It takes the share over the die and over the windows as the deck
places them, the same grid of windows with the strips of windows that end
on the top and right edges, keeping those that lie inside the die. Each
figure stands beside the kit's limit with ``pass`` or ``FAIL``:

=====================  ===============  ===============
layer                  die              window
=====================  ===============  ===============
Activ                  35% to 55%       25% to 65%
GatPoly                at least 15%     none
Metal1 to Metal5       35% to 60%       25% to 75%
TopMetal1, TopMetal2   25% to 70%       none
=====================  ===============  ===============

With ``--parent WIDTHxHEIGHT`` and one ``--at X,Y`` for each placement, a
block is measured alone over each window of the parent, as the deck places
them, that falls across one of its placements. Each share is taken over the
window's overlap with the block and held to the window limits. Windows that
overlap the block over less than a quarter of their area are counted and
left out, because their density is decided by what lies beside the block,
and a share over the strip alone would judge the block's clear band. The
areas are taken once for each cell of a grid cut at every window edge, in
six parallel jobs.

The last line gives the number of figures outside the kit's limits, and
the measure fails when there is any, so that ``make own-checks`` fails
with it; the kit's deck in the top's sign-off is the judge of the whole
chip. It also stops on a missing file or top cell, an unknown
layer, a layer that is missing or holds no shape, an outline without a
whole window, and ``--parent`` or ``--at`` given without the other.

``make density`` measures the slice's ``6_filled.gds`` on every layer but
TopMetal2, which the slice does not have, over the top's die at the four
slices' places, and then the top's ``6_filled.gds`` on all layers. It
writes ``pbuf_slice.txt`` and ``pbuf.txt`` under
``build/checks/density`` and prints both.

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
``make antenna-strict`` runs it on the top's filled GDS (``6_filled.gds``,
with the slices merged in), in about half an hour.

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
``check-flat``                  flat timing from the sign-off netlists and
                                the fill-extracted SPEFs, and the floating
                                fill's bound on the slices' boundary arcs
``check-fill-timing``           timing of each level without fill, with the
                                fill grounded and with it floating
``check-clock-slew``            clock-path slew of each level against the
                                constraints' limit, without fill and with
                                the fill grounded
``density``                     density tables of both filled levels
``check-flat-placed``           flat timing of the placed levels, a trial
``check-ir``                    drop and current density from the sign-off
                                results
``check-floorplan-figures``     floorplan figures of both levels
``check-gate-enable``           every clock gate's test enable from
                                ``scan_en``, on both routed levels
``cell-kinds``                  placed cells of each level by kind and stage
``power-density``               power density on 50 um tiles from the sign-off
                                runs' per-instance power
``power-breakdown``             power by level, unit and kind from the
                                sign-off runs (``POWER_TOP_RUN``,
                                ``POWER_SLICE_RUN``), with each candidate
                                group's duty and saving when ``POWER_DUTY``
                                names the DUTY lines of ``load-duty``
``gate-duty``                   enable duty of every clock gate in the
                                workload run
``load-duty``                   load conditions of release 1.2's candidate
                                groups in the workload run
``antenna-strict``              the strict antenna deck on the top's GDS
``cut-demand``                  horizontal wires across cut lines of the
                                top's global route, and their units
``test-checks``                 every test below
==============================  ==============================================

``make own-checks`` runs ``check-outputs``, ``check-scan``,
``check-scan-top``, ``check-flat``, ``check-fill-timing``,
``check-clock-slew``, ``density``,
``check-ir``, ``check-floorplan-figures`` and ``check-gate-enable``, and
``make signoff`` runs it after the sign-off runs of both levels. The fill
check itself runs inside the layout flow's fill step (``fill-slice``,
``fill-top``).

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
                            missing SPEF, no parasitics, a missing SPEF
                            without fill and SPEFs without fill given as
                            none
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
                            with ``u_slice3`` moved 10 um east, the placed
                            top at the earlier outline of 3,600 x 2,270.3
                            um, and on the routed slice the SRAM's LEF with
                            ``CLASS CORE`` (which would count the SRAMs'
                            clock pins among the flops) and one clock
                            gate's ``CLK`` left open
``test-gate-enable``        on the routed slice's netlist (passes), one
                            gate's test enable on ``test_mode``, on the
                            constant 1, on a tie cell, on ``scan_en |
                            test_mode`` through an OR gate and on
                            ``scan_en`` through one inverter, a gate cell
                            without test pin, every gate removed and a
                            missing netlist. Two inverters in series pass.
                            A parent that feeds the slice's ``scan_en``
                            from ``test_mode`` fails, one that feeds it
                            from ``scan_en`` passes, and the same parent
                            without the slice's netlist fails
``test-views``              the hand-off views with a slow view replaced by
                            the fast one, a setup arc changed by 50 ps, an
                            arc removed, no SPEF, a cut Liberty, no timer,
                            and an SRAM or slice emptied in the GDS; the top's
                            LEF with a whole-die obstruction on TopMetal2, a
                            supply pin moved off the die edge and a supply pin
                            missing (the unchanged LEF must pass)
``test-cell-kinds``         faults on the slice's global placement
``test-power-breakdown``    after ``make power-breakdown``, on the slice's
                            inputs: a missing power table, its leakage
                            column left out, a power that is not a number,
                            an activity line cut short, the power table cut
                            short and a layout table without flops
``test-cut``                a small guide file whose counts are known, one
                            with a short line, one with unbalanced brackets,
                            one without Metal5, an empty and a missing file
``test-antenna``            small layouts (``tests/antenna_gds.py``): a gate
                            whose diode joins on Metal1 (passes), one whose
                            diode joins only through Metal2 and one without a
                            diode (both flag Ant.b_Metal1), the kit's deck on
                            the Metal2 case (passes, so the case shows the
                            difference) and a missing layout
``test-fill``               on a small filled top (passes): a filler in the
                            band, by a wire, over a cell, in a child cell,
                            off the grid and 5.5 um long, a moved wire and
                            a moved cell, a missing top cell and file, and a
                            metal space under 0.42 um. The density measure on
                            a bare die over the limits, with a missing layer
                            and a missing file
``test-fill-timing``        on the routed slice: a GDS without fill, a fill
                            list missing, empty, without metal, with front-end
                            fill alone or on an unknown layer, a missing SPEF,
                            a cut SPEF and a timer that prints no result; the
                            repair gate on a missing, cut, unparsed or
                            headless table and on a hold miss
``test-clock-slew``         on the routed slice: a limit of 0.1 ns, no limit,
                            a limit on one edge, a missing SPEF, a cut SPEF
                            and a timer that prints no result
``test-clock-repair``       the layout flow's clock-net repair (Layout flow,
                            section Clock tree and routing) on a copy
                            of the routed slice's database: no limit on
                            clock paths, a limit on one edge, a technology
                            LEF without cut resistances, and a limit of
                            0.05 ns that one round cannot meet
==========================  ==================================================
