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
slice      CI placement (``3_3_place_gp.v``)     0 to 3 on ``clk``
top        placed top with the placed slice      0 to 19 on ``clk``, 20 on
           (``3_5_place_dp.v`` of each)          ``reg_clk``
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

The sign-off command's ir check writes, for each supply net, the current of
every grid segment (``ir/NET.current.csv``) and the voltage at every cell's
supply pin (``ir/NET.voltage.csv``), at 1.0 times the peak workload's power
and at the typical corner's supply of 1.2 V. ``scripts/ir_em.py`` reads both
files of ``VDD`` and ``VSS`` at each level, with the level's routed DEF for
the width of each wire and the cuts of each via, and scales every current by
1.25. The static solution is linear, so drop scales with it.

===================  =========================================================
column               as read
===================  =========================================================
current file         two nodes, each a layer and a place in um, then the
                     current in A; a first line with a last column naming the
                     current is a header
voltage file         ``Instance``, ``Terminal``, ``Layer``, ``X location``,
                     ``Y location``, ``Voltage``
===================  =========================================================

Only these columns are known, so a line with any other shape, a header with
other columns, a layer that the technology LEF does not have, a segment that
lies on no wire of its net and a via node with no via of the net fail the
check. Two kinds of segment are not grid wires and are counted with their
worst current but not rated: a stub from a rail into a cell's pin (one end
on a wire of the net, the other not), and a segment inside cells' own pins
(both ends inside cell outlines, neither on a wire of the net).

The worst drop of each rail is taken at the cells' pins and given as a share
of 1.08 V. The limit at 1.25 times is 0.625% in the slice and 1.375% at the
top (the levels' ``ir_drop_pct`` of 0.5% and 1.1%, times 1.25), which add up
to the 2% per rail of the specification (Agama-PBUF specification, section
Power grid). Every wire segment and every via must carry at most 60% of the
technology LEF's ``DCCURRENTDENSITY`` for its layer. On wires the rating is
in mA per um of width, read at the wire's width from a table where the LEF
gives one. On cut layers the kit's figure is taken as mA per cut, and a via
may carry its number of cuts times that. The currents of all segments that
pass one via are added. The LEF gives no current unit of its own, so mA
applies. The worst density of each layer is printed.

``make check-ir`` runs it on the sign-off results of both levels. Drop is
judged only at the cells' pins, since the voltage file has no other nodes,
and transient drop and signal electromigration are not judged.

Floorplan figures
-----------------

``scripts/measure_floorplan.tcl`` measures one level from its DEF in
OpenROAD, the routed ``6_final.def`` where it exists and the placed
``3_5_place_dp.def`` before that.

======================  ====================================  ================
figure                  measured as                           limit
======================  ====================================  ================
utilization             cells and macros, without fill and    slice 45% to
                        decap, over the core outside the      60%, top 40% to
                        slices                                62%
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

Running
-------

Every target runs from the repository's root and writes under
``build/checks``.

==============================  ==============================================
target                          what it does
==============================  ==============================================
``check-scan``                  scan shift of the slice, and of the top once
                                placed
``check-scan-top``              scan shift of the top
``check-outputs``               control outputs after reset, on the RTL
``check-flat``                  flat timing from the sign-off results
``check-flat-placed``           flat timing of the placed levels, a trial
``check-ir``                    drop and current density from the sign-off
                                results
``check-floorplan-figures``     floorplan figures of both levels
``test-checks``                 every test below
==============================  ==============================================

Tests of the checks
-------------------

Each test runs its check on inputs with a planted fault and passes only when
the check stops with the expected message. Inputs are kept in
``tests/cases`` or made from the design's own files in ``build/checks``.

==========================  ==================================================
target                      faults
==========================  ==================================================
``test-scan``               on a two-chain netlist (``scan_small.v``): a broken
                            chain, a chain on two clocks, two flops on one scan
                            net and a flop whose scan enable is tied low; on the
                            slice's CI netlist, one flop's scan enable tied low
``test-outputs``            ``CTRL.enable`` without its reset value
``test-flat``               a missing netlist, the slices left unlinked, a
                            missing SPEF and no parasitics
``test-ir``                 on a small grid (``ir_small.def``): a wire and a
                            via over their ratings, drop over the slice's limit,
                            an unparsed line, an unknown layer, a segment off
                            the grid, an unknown column and a missing file
``test-floorplan-figures``  a placed level (not routed) and the placed top
                            with ``u_slice3`` moved 10 um east
==========================  ==================================================
