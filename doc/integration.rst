Agama-PBUF integration
======================

Agama-PBUF is delivered to the chip as one hard block, ``pbuf``, laid out in
IHP SG13G2 and timed at 135 MHz at the slow corner (1.08 V, 125 C), with
the fast corner for hold. Its timing passes sign-off, and the items that
keep the block from being signed off as a whole are listed under Open items.
The block holds four instances of the hardened partition ``pbuf_slice`` in
a row along its south edge, the two SRAMs of the bank-map store and the
top's own logic in a band along its north edge. The chip sees only the
top's outline, pins, blockages and supply taps, and times the block with
its Liberty views. Function, ports and registers are described in the
Agama-PBUF specification and the Agama-PBUF interface, and the views that
the chip takes are listed in Layout flow, section Hand-off views.

Limits are those of the specification and of the sign-off settings of the
top. Measured figures are taken from the routed levels of run record
Release 1.3e (the layouts of commit a28349d, release 1.3), and each table
says which kind it gives. The layout is built at ``QUEUES`` = 32, so
``in_queue`` has 7 bits and each ``egK_queue`` has 5.

Outline
-------

The die is 4,039.68 x 2,021.04 um (8.16 mm2), with its origin at the lower
left corner, and everything inside it belongs to the block. The core is
inset 35.04 um east and west and 35.28 um north and south, which leaves room
for the supply ring between the core and the die edge. Positions are those of
the routed top, in um:

========================  ====================  ====================  ======
item                      lower left            upper right           orient
========================  ====================  ====================  ======
die                       0, 0                  4,039.68, 2,021.04    --
core                      35.04, 35.28          4,004.64, 1,985.76    --
supply ring, outer edge   9.04, 11.80           4,030.64, 2,010.50    --
egress port strip         35.04, 35.28          4,004.64, 68.04       --
``u_slice0``              35.04, 68.04          1,005.12, 1,629.18    R0
``u_slice1``              1,034.88, 68.04       2,004.96, 1,629.18    R0
``u_slice2``              2,034.72, 68.04       3,004.80, 1,629.18    R0
``u_slice3``              3,034.56, 68.04       4,004.64, 1,629.18    R0
band of the top's logic   35.04, 1,639.18       4,004.64, 1,985.76    --
``u_ram_lo``              1,096.88, 1,844.64    1,799.71, 1,981.61    R0
``u_ram_hi``              2,239.76, 1,844.64    2,942.59, 1,981.61    R0
========================  ====================  ====================  ======

Each slice is 970.08 x 1,561.14 um. The three channels between the slices
are 29.76 um wide (x = 1,005.12 to 1,034.88, 2,004.96 to 2,034.72 and
3,004.80 to 3,034.56) and hold the supply straps and wires, never cells. The
egress port strip under the slices holds the buffers of the ``egK_`` ports.
The map SRAMs (``u_map_store.u_ram_lo.u_macro`` and
``u_map_store.u_ram_hi.u_macro``) stand against the core's north edge, either
side of the ``rld_`` pins, with their pins facing south.

Every SRAM is an ``RM_IHPSG13_2P_256x32_c2_bm_bist`` of 702.83 x 136.97 um.
Each slice stacks its four SRAMs as two pairs, the lower one of each pair
mirrored. Their places within a slice, and in ``u_slice0`` as an example,
are:

===================  =================  ======  ==========================
instance             in the slice       orient  in ``u_slice0``
===================  =================  ======  ==========================
``u_cell_ram2``      133.52, 132.30     MX      168.56, 200.34
``u_cell_ram3``      133.52, 347.76     R0      168.56, 415.80
``u_cell_ram0``      133.52, 1,077.30   MX      168.56, 1,145.34
``u_cell_ram1``      133.52, 1,292.76   R0      168.56, 1,360.80
===================  =================  ======  ==========================

The other slices add their own lower left corner in the same way. A keep-out
of 10 um surrounds every macro.

Pins
----

All 1,402 signal pins lie on the die edge, each on one layer. Pins on the
north and south edges are 0.20 x 0.72 um on Metal2 or Metal4, and pins on
the west and east edges are 0.72 x 0.20 um on Metal3 or Metal5. Where an edge
uses two layers, a pin on each layer can share one coordinate. The exact
place of every pin is in the block's LEF. The supply taps are described
under Supply.

=====  ==================  ====  ====================  =============  ==========
edge   ports               pins  span (um)             layers         pitch (um)
=====  ==================  ====  ====================  =============  ==========
north  ``rld_``            278   x = 1,820.64 to       Metal2,        2.88
                                 2,219.52              Metal4
south  ``eg0_``            142   x = 76.32 to 953.76   Metal4 (141),  0.96 or
                                                       Metal2 (1)     more
south  ``eg1_``            142   x = 1,076.64 to       Metal2 (141),  as above
                                 1,954.08              Metal4 (1)
south  ``eg2_``            142   x = 2,076.00 to       Metal4 (141),  as above
                                 2,953.44              Metal2 (1)
south  ``eg3_``            142   x = 3,076.32 to       Metal2         as above
                                 3,953.76
west   ``in_``, ``cfg_``,  412   y = 1,639.26 to       Metal3 (231),  0.84 or
       ``pt_in``, clocks,        1,983.66              Metal5 (181)   more
       resets, scan and
       test
east   ``pt_out``          144   y = 1,845.90 to       Metal3 (92),   0.84 or
                                 1,979.46              Metal5 (52)    more
=====  ==================  ====  ====================  =============  ==========

The ``rld_`` pins alternate between Metal2 and Metal4 at 1.44 um, the PHY
being abutted at the middle of the north edge. Each write data bit
(``rld_wdata``, Metal2) stands beside the read data bit of the same index
(``rld_rdata``, Metal4), bits 0 to 63 west of the middle and 64 to 127 east
of it. The 22 command, refresh and read-valid pins sit between them, at
x = 2,004.96 to 2,035.20 um. The ``rld_`` pins keep their x positions of
release 1.2 and stand 18.9 um further north, on the raised north edge.
Each egress port stays below its own slice.

The pins of the west edge are mixed along the height of the band:

=====================  =====  ============================  =================
ports                  pins   y (um)                        layers
=====================  =====  ============================  =================
``in_``                145    1,639.26 to 1,982.82          Metal3, Metal5
``cfg_``               75     1,695.54 to 1,978.62          Metal3, Metal5
``pt_in``              144    1,840.02 to 1,983.66          Metal3, Metal5
``scan_in``            21     1,639.26 to 1,975.26          Metal3, Metal5
``scan_out``           21     1,645.98 to 1,909.74          Metal3, Metal5
``clk``                1      1,755.18                      Metal3
``reg_clk``            1      1,701.42                      Metal3
``rst_n``              1      1,653.54                      Metal5
``reg_rst_n``          1      1,654.38                      Metal3
``scan_en``            1      1,755.18                      Metal5
``test_mode``          1      1,657.74                      Metal3
=====================  =====  ============================  =================

The chains of the slices (0 to 15) enter and leave in the lowest 15 um of
this span, between y = 1,639.26 and 1,653.54 um. ``pt_in`` and ``pt_out``
stand level with the map SRAMs, beside the pass-through stages. The pin
spans were read from the routed DEF by ``scripts/pin_spans.py``.

Routing layers
--------------

The top routes its signals on Metal2 to TopMetal1, and the slices on Metal2
to Metal5 under their own TopMetal1 supply pins. TopMetal2 carries only the
ring, its straps and the taps. No signal of the block uses it, since signal
wires beside the 6 um straps would break the kit's wide-metal spacing TM2.bR
(5 um where one line is wider than 5 um over a parallel run of more than
50 um). The kit's own technology LEF states that rule as a spacing table,
but the copy that the flow's router reads does not, so the router cannot
keep it.

=============  ===============================================  ===============
layer          use in the block                                 over the block
=============  ===============================================  ===============
Metal1         cell rails and wiring                            blocked
Metal2         signals, ``rld_``, ``eg1_`` and ``eg3_`` pins,   blocked
               ``eg0_ready`` and ``eg2_ready``
Metal3         signals, west and east pins                      blocked
Metal4         signals, ``rld_``, ``eg0_`` and ``eg2_`` pins,   blocked
               ``eg1_ready``, supply stripes under the band
               straps
Metal5         signals, west and east pins, straps over the     blocked
               SRAMs
TopMetal1      signals of the top, east and west sides of the   blocked
               ring, channel and band straps, the slices'
               supply pins
TopMetal2      north and south sides of the ring, straps over   blocked
               the whole die, the supply taps
=============  ===============================================  ===============

The block's LEF covers the whole die with an obstruction on every layer that
holds shapes, which is every layer from Metal1 to TopMetal2, except that
TopMetal2's obstruction is cut back over each supply tap and 2 um to each
side of it (see Supply). Its pins and supply taps are the only shapes that
the chip may connect to. No layer is otherwise left free over the block. The chip routes no wire across it and reaches every
pin from outside the die edge.

Power
-----

The block's power at the peak workload is that of the sign-off runs of both
levels at the typical corner (1.20 V, 25 C), over the workload's power
window of 4 us. The top counts each slice with the power of the slice's own
run. Power by level and kind, in mW:

==============  ==========  =====  =====  =====  =====  ===========
level           clock tree  flops  logic  SRAMs  total  release 1.2
                and gates                               total
==============  ==========  =====  =====  =====  =====  ===========
top, own cells  7.47        20.22  17.97  0.10   45.77  67.20
slice, each     4.15        2.98   0.67   0.83   8.63   16.77
whole design    24.06       32.15  20.66  3.41   80.28  134.28
==============  ==========  =====  =====  =====  =====  ===========

Flops are the sequential cells and logic all other standard cells. The
clock gates of release 1.3 take the whole design 40% below release 1.2,
within the aims of 11.7 mW per slice and 94 mW in all (Agama-PBUF
specification, section Clock gating).

The supply currents are those of the drop check at 1.25 times this power
(run record Release 1.3e):

====  ===========  ===========
rail  release 1.3  release 1.2
====  ===========  ===========
VDD   83.6 mA      139.9 mA
VSS   83.6 mA      139.9 mA
====  ===========  ===========

The current of each tap is given under Supply.

Supply
------

The block has one supply domain, with the rails ``VDD`` and ``VSS``. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!``
to ``VSS`` inside the block. A core ring runs on all four sides, on
TopMetal2 along the north and south edges and on TopMetal1 along the west
and east. Each side is 10 um wide per rail, ``VDD`` outside and ``VSS``
inside, 5 um apart on the north and south, which keeps the kit's wide-metal
rule TM2.bR over their run of about 4 mm, and 2 um apart on TopMetal1, which
has no such rule. TopMetal1 straps of 10 um per rail run
north to south through each of the three channels from ring to ring, and
TopMetal2 straps of 6 um every 40 um per rail cross the whole die from west
to east.

=====  ========  =========  ==================================  ===============
rail   side      layer      centre line (um)                    extent (um)
=====  ========  =========  ==================================  ===============
VDD    south     TopMetal2  y = 16.80                           x = 9.04 to
                                                                4,030.64, with
                                                                gaps at the
                                                                ``VSS`` taps
VDD    north     TopMetal2  y = 2,005.50                        as south
VDD    west      TopMetal1  x = 14.04                           y = 11.80 to
                                                                2,010.50
VDD    east      TopMetal1  x = 4,025.64                        as west
VDD    channels  TopMetal1  x = 1,026.00, 2,025.84, 3,025.68    as west
VDD    straps    TopMetal2  y = 67.80 + 40 k, k = 0 to 47       as south
VSS    south     TopMetal2  y = 31.80                           x = 21.04 to
                                                                4,018.64
VSS    north     TopMetal2  y = 1,990.50                        as south
VSS    west      TopMetal1  x = 26.04                           y = 26.80 to
                                                                1,995.50
VSS    east      TopMetal1  x = 4,013.64                        as west
VSS    channels  TopMetal1  x = 1,014.00, 2,013.84, 3,013.68    y = 23.80 to
                                                                1,998.50
VSS    straps    TopMetal2  y = 47.80 + 40 k, k = 0 to 48       as south
=====  ========  =========  ==================================  ===============

Each rail is fed at six taps on TopMetal2, three on the north edge and
three on the south, and the taps are the block's only supply pins. A tap is
a stub of TopMetal2, 10 um wide, drawn from its own rail's ring side straight
to the die edge, and the whole stub is the pin, so every tap touches the die
boundary. A ``VDD`` tap runs from the outer ring to the edge. A ``VSS`` tap
runs from the inner ring to the edge through a gap in the ``VDD`` ring, 2 um
clear of it on each side, and ``VDD`` crosses each gap on TopMetal1, with a
TopVia2 array at each end, so its ring stays closed. The south taps and the
outer north pairs stand at the channel straps, between the egress port
spans; the middle north pair stands at the band straps east of the RLDRAM
PHY (Agama-PBUF specification, section Power grid). Sign-off feeds each
rail over a square of the tap's width at the die edge, and the currents are
those of the static solution at 1.25 times the peak workload's power (run
record Release 1.3e). The last column is the width of TopMetal2 that the
chip's wire to the tap needs to carry that current at 60% of the technology
LEF's rating (16 mA/um, so 9.6 mA/um), and at least TopMetal2's minimum width
of 2 um:

====  =====  ====================  ====================  ===========  =========
rail  edge   x (um)                y (um)                mA at 1.25x  wire (um)
====  =====  ====================  ====================  ===========  =========
VDD   south  1,022.50 to 1,032.50  0 to 11.80            10.21        2.00
VSS   south  1,007.50 to 1,017.50  0 to 26.80            10.60        2.00
VDD   south  2,022.34 to 2,032.34  0 to 11.80            8.42         2.00
VSS   south  2,007.34 to 2,017.34  0 to 26.80            8.80         2.00
VDD   south  3,022.18 to 3,032.18  0 to 11.80            9.84         2.00
VSS   south  3,007.18 to 3,017.18  0 to 26.80            10.31        2.00
VDD   north  1,022.50 to 1,032.50  2,010.50 to 2,021.04  25.82        2.69
VSS   north  1,007.50 to 1,017.50  1,995.50 to 2,021.04  23.95        2.50
VDD   north  2,310.04 to 2,320.04  2,010.50 to 2,021.04  14.13        2.00
VSS   north  2,280.04 to 2,290.04  1,995.50 to 2,021.04  14.11        2.00
VDD   north  3,022.18 to 3,032.18  2,010.50 to 2,021.04  15.20        2.00
VSS   north  3,007.18 to 3,017.18  1,995.50 to 2,021.04  15.86        2.00
====  =====  ====================  ====================  ===========  =========

Of each rail's current at 1.25 times peak (see Power), ``VDD`` draws 66%
and ``VSS`` 64% through the north taps, which lie nearer the band of the
top's logic. The widest wire the chip needs is 2.69 um, to the ``VDD`` tap at
x = 1,022.50 um on the north edge.

The abstract leaves TopMetal2 free of obstruction over each tap, from the
die edge to the tap's inner end, and 2 um to each side of it, so the chip's
wire may overlap the whole tap. Elsewhere TopMetal2 is obstructed.

At each channel the ``VSS`` and ``VDD`` taps of a pair stand 5 um apart
(``VSS`` west), each 1.5 um outward from the centre of its channel strap.
The kit's wide-metal rule TM2.bR asks for 5 um between TopMetal2 lines where
one of them is wider than 5 um and they run side by side for more than
50 um, so the chip's wires may leave every pair straight at the taps' full
width of 10 um, for any length. The middle north pair stands 20 um apart.

The RLDRAM PHY abuts the north edge over its pins (x = 1,820.64 to
2,219.52 um). Its footprint must leave TopMetal2 free for the chip's wires to
the middle north pair: the taps span x = 2,280.04 to 2,320.04 um, 60.52 um
east of the PHY's last pin, and the PHY's TopMetal2 shapes must stay 2 um
from those wires (5 um where either is wider than 5 um and they run side by
side for more than 50 um). The outer north pairs, at x = 1,007.50 to
1,032.50 um and 3,007.18 to 3,032.18 um, lie far outside its span.

With every tap's square at the die edge held at the supply, the static drop
inside the block must stay within 2% per rail at 1.25 times the peak
workload's power, of which the top has 1.375% (1.1% at 1.0 times, as
sign-off measures), and every grid wire and via, the taps, bridges and their
vias included, must carry at most 60% of the technology LEF's
``DCCURRENTDENSITY`` for the 125 C, 20-year rating (Agama-PBUF
specification, section Power grid). At 1.25 times peak the top drops
0.731% on ``VDD``, 0.035% of it across a tap's square at the edge, and
0.742% on ``VSS``. Sign-off measures 0.511% at 1.0 times. The worst use is
0.459 on a wire, 0.386 on a via, 0.269 on a tap's square, 0.082 on a bridge
and 0.100 on a bridge's via (run record Release 1.3e). The chip's own drop up
to the taps comes on top of these figures.

Metal fill and density
----------------------

The block is filled. Each level's fill is drawn flat in its own top cell on
the kit's filler datatypes (x/22): the slice's over its whole die, its SRAM
halos included, and the top's outside the slices' footprints. Both fill
Activ, GatPoly and Metal1 to TopMetal1. TopMetal2 has no fill. The rows are
also filled with the kit's fill cells, which count as cells. The chip must
add no fill over the block: its outline is the chip's fill exclusion on
every layer, as the abstract's obstructions already say.

Fill keeps a clear band inside the outline of 1 um on Activ, GatPoly and
Metal1 to Metal5 and of 5 um on TopMetal1, so a chip wire or chip fill
beside the die edge meets no block fill closer than that. With the kit's
filler spacing to metal (0.42 um on Metal1 to Metal5, 3 um on TopMetal1),
chip fill of its own may come up to the die edge. Inside the block, metal
fill stands 0.8 um from the drawn metal of its layer on Metal1 to Metal5 and
3.05 um on TopMetal1.

The kit's density rules, from its main rule set:

==========================  =================  ============  =======  =======
rules                       layer              window        minimum  maximum
==========================  =================  ============  =======  =======
AFil.g, AFil.g1             Activ              whole chip    35%      55%
AFil.g2, AFil.g3            Activ              800 x 800 um  25%      65%
GFil.g                      GatPoly            whole chip    15%      --
M1.j, M1.k, M2.j to M5.k    Metal1 to Metal5   whole chip    35%      60%
M1Fil.h to M5Fil.h,         Metal1 to Metal5   800 x 800 um  25%      75%
M1Fil.k to M5Fil.k          with their filler
TM1.c, TM1.d                TopMetal1          whole chip    25%      70%
TM2.c, TM2.d                TopMetal2          whole chip    25%      70%
==========================  =================  ============  =======  =======

The top's sign-off runs the kit's density deck on the block's GDS, with
every slice and its fill, and it passes. The kit's deck steps the 800 um
window by 400 um from the chip's lower left corner and adds windows that end
on its top and right edges, 50 over the block. Measured on the filled GDS
of run Release 1.3e as the deck counts (each layer with its filler, Activ with
its mask, metals less their slits; ``scripts/density.py``), with the
drawing alone for comparison:

==========  ==================  ===========  =====================
layer       drawing, whole die  whole die    800 um windows
==========  ==================  ===========  =====================
Activ       31.5%               36.4%        35.3% to 37.5%
GatPoly     21.6%               21.6%        20.7% to 23.3%
Metal1      24.6%               46.2%        44.4% to 47.8%
Metal2      13.7%               39.0%        36.0% to 42.8%
Metal3      16.1%               40.9%        37.4% to 45.8%
Metal4      14.9%               43.9%        40.1% to 47.6%
Metal5      16.5%               37.1%        34.2% to 41.7%
TopMetal1   20.4%               31.8%        29.9% to 33.4%
TopMetal2   30.6%               30.6%        29.4% to 31.0%
==========  ==================  ===========  =====================

Every figure lies within the rules. A chip whose own area, outside the
block, stays within the same rules keeps the whole-chip figures within
them. The slice alone, where the top's windows fall across it, covers 33.6%
to 47.0% on Metal1 to Metal5 and 34.4% to 36.7% on Activ. Sign-off's
density deck read the same whole-die figures to 0.1 point (Metal2 38.99%,
Metal5 37.13%).

Fill adds capacitance to the block's wires, and the sign-off command
extracts the database, which holds no fill. Each level was therefore also
extracted with its metal fill tied to ground, with the sign-off command's
extractor and rules, and timed (Agama-PBUF project checks, section Timing
with fill). The block's timing views and SPEF files come from that
extraction. Hold was also bounded for fill left floating. The margins with
fill, from run Release 1.3e:

=========  ==============  ==============  ===================
level      check           without fill    with fill
=========  ==============  ==============  ===================
slice      setup, slow     +0.787 ns       +0.673 ns grounded
slice      hold, fast      +0.100 ns       +0.106 ns grounded,
                                           +0.078 ns floating
top        setup, slow     +0.465 ns       +0.401 ns grounded
top        hold, fast      +0.067 ns       +0.065 ns grounded,
                                           +0.037 ns floating
flat top   setup, slow     --              +0.401 ns grounded
flat top   hold, fast      --              +0.065 ns grounded,
                                           +0.100 ns floating,
                                           paths through the
                                           slices' pins
=========  ==============  ==============  ===================

The columns without fill are those of the sign-off command, at the top with
the slices read by their views, which hold the slices' fill. The flat
timing reads both levels' SPEFs with the fill grounded, and bounds floating
fill on the paths through the slices' pins, which the top's own bound
reads from the slices' views (run record Release 1.3e).

The chip's own timing with the block's views therefore includes the
block's fill, grounded. A chip that leaves fill floating gets hold margins
between the two columns and no worse than the floating bound.

Clocks
------

The block has two clocks, each entering on the west edge. They are
asynchronous to each other, and the block neither generates nor drives a
clock.

===========  ==================  =====  ==================================
clock        func                shift  domain
===========  ==================  =====  ==================================
``clk``      7.407 ns (135 MHz)  40 ns  all but the register port, the
                                        slices included
``reg_clk``  40 ns (25 MHz)      40 ns  register port
===========  ==================  =====  ==================================

The sign-off constraints add 0.22 ns of setup and 0.05 ns of hold uncertainty
to both clocks in both modes and derate cells and nets by 5% early and late.
The trees give these insertion delays from the clock pin to the clock pins
of flops, clock gates and SRAMs, each kind apart, at the slow corner,
midway between early and late, with extracted wires (run Release 1.3e). At
the top they count the top's own cells, not those inside the slices:

===========  ===========  =====  ========  ========  ========  ========
clock        pins of      pins   least     mean      greatest  skew
===========  ===========  =====  ========  ========  ========  ========
``clk``      flops        6,374  1.799 ns  1.933 ns  2.069 ns  0.270 ns
``clk``      clock gates  131    1.239 ns  1.547 ns  1.820 ns  0.581 ns
``clk``      SRAMs        4      1.237 ns  1.263 ns  1.288 ns  0.051 ns
``reg_clk``  flops        44     0.260 ns  0.260 ns  0.261 ns  0.002 ns
===========  ===========  =====  ========  ========  ========  ========

In each slice, from its own ``clk`` pin:

===========  ===========  =====  ========  ========  ========  ========
clock        pins of      pins   least     mean      greatest  skew
===========  ===========  =====  ========  ========  ========  ========
``clk``      flops        3,852  1.113 ns  1.247 ns  1.301 ns  0.188 ns
``clk``      clock gates  370    0.602 ns  0.957 ns  1.070 ns  0.468 ns
``clk``      SRAMs        8      0.730 ns  0.934 ns  1.138 ns  0.408 ns
===========  ===========  =====  ========  ========  ========  ========

A gate's clock pin is reached ahead of its flops by the tree below it, so
the gates' figures spread with the size of their groups and are not skew.
The SRAMs are clocked early, by 0.67 ns against the flops' mean at the top
and by 0.31 ns in the slice. The specification gives the reason and the
effect on their read and write paths (Agama-PBUF specification, section
SRAM clocks).

Both levels' constraints limit the transition on clock paths to 0.2 ns. The
project's clock-path slew check reads every clock pin at three corners in
both modes, with sign-off's parasitics and with the fill grounded
(Agama-PBUF project checks, section Clock-path slew). In run Release 1.3e
the top's worst pin is ``clkbuf_leaf_3_clk/A`` at the slow corner, at
0.171 ns with sign-off's parasitics and 0.179 ns with the fill grounded,
and the slice's worst figures are 0.136 ns and 0.151 ns.

Sign-off, with its derates and the slow corner's scaled capacitance, reads
the mean arrival at the 720 port registers of ``clk`` as 3.061 ns with a
spread of 0.145 ns, and at the 42 of ``reg_clk`` as 0.312 ns with a spread
of 0.002 ns.
The top's tree balances each slice's ``clk`` pin against the insertion delay
that the slice's timing view states, which places the slices' registers near
the top's. The trunks from ``clk`` to the slices use twice the default width
and spacing.

Every port budget is counted from the mean clock arrival at the block's
registers, not from the edge at the clock pin. When the constraints are read
on the routed block, ``at_mean_arrival`` names as the delay's
``-reference_pin`` the register clock pin nearest the mean arrival at every
corner. A chip register clocked at that arrival, the edge at ``clk`` plus
that mean arrival, sees the budgets exactly as stated. A chip
register whose clock arrives earlier gains the difference on a path into the
block and loses it on a path out of it, and a later one the reverse.

The block's Liberty views hold the paths' own delays from the clock pin, with
the clocks propagated. Their clock-to-output arcs are not derated, and the
chip derates them as it derates its own cells. Their setup and hold arcs carry
the block's 5% derates and no clock uncertainty or source latency, which the
chip adds.

Port budgets
------------

A budget is the share of the clock period that the chip may take outside the
block, counted from the mean clock arrival (see Clocks). An input budget is
the latest time after that edge at which the chip's data may reach the pin.
An output budget is the time that the chip needs from the pin to its capture
before the next edge. The earliest time is 0 ns for every port, both for
inputs and for outputs. Every input is taken as driven by ``sg13g2_buf_4``
and every output as loaded by 10 fF. The chip's driver or first load of
each pin should therefore stand close to it.

==============  =========================  ===========  ===========  ===========
interface       ports                      clock        func         shift
==============  =========================  ===========  ===========  ===========
RLDRAM PHY      ``rld_*`` in and out       ``clk``      2.6 ns       2.6 ns
ingress         ``in_*`` in and out        ``clk``      3.3 ns       3.3 ns
egress          ``egK_ready`` in,          ``clk``      3.0 ns       3.0 ns
                ``egK_*`` out
pass-through    ``pt_in``, ``pt_out``      ``clk``      3.7 ns       3.7 ns
register port   ``cfg_*`` in and out       ``reg_clk``  18 ns (45%)  18 ns (45%)
chains 0 to 19  ``scan_in[19:0]``,         ``clk``      1.852 ns     10 ns
                ``scan_out[19:0]``
chain 20        ``scan_in[20]``,           ``reg_clk``  10 ns        10 ns
                ``scan_out[20]``
test control    ``scan_en``,               ``clk``      held at 0    held at 1
                ``test_mode``
==============  =========================  ===========  ===========  ===========

The scan ports get a quarter of their clock's period in every mode. The
test controls are constants in both modes and are timed against ``clk`` with
the scan budget only in the layout flow. The register port's budget is 45%
of the ``reg_clk`` period. The shift mode keeps the functional budgets on
every interface against its 40 ns clock.

The resets are asynchronous inputs without a budget of their own. Each is
bounded from its pin by one period of its clock, ignoring clock latency, and
has no hold check:

=============  ===========  ===============================
reset          clock        bound from the pin
=============  ===========  ===============================
``rst_n``      ``clk``      one period (7.407 ns, 40 ns in
                            shift)
``reg_rst_n``  ``reg_clk``  one period (40 ns)
=============  ===========  ===============================

These budgets are set in ``constraints/pbuf.sdc``. The sign-off settings
of the top require the same figures for the func mode and repeat them for
shift.

Resets
------

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released through a two-stage synchronizer in their own
domain. The slices receive the top's synchronized core reset, and the chip
drives only the two pins.

=============  ===========  ========================  ========================
reset          domain       minimum length, both      clears
                            clocks running
=============  ===========  ========================  ========================
``rst_n``      ``clk``      8 ``reg_clk`` cycles      every core flop, the
                            (320 ns, 44 ``clk``       slices and the registers
                            cycles)                   included
``reg_rst_n``  ``reg_clk``  4 ``reg_clk`` cycles      the register port's
                            (160 ns)                  request and ``cfg_ack``
=============  ===========  ========================  ========================

The resets need no order. Either may be asserted and released alone, and
both may be asserted together. At power-up both must be held from the time
that both clocks run until each has lasted its minimum length. The length of
``rst_n`` covers the PHY's largest read latency (16 cycles and two beats), so
no read data returns after the release, and the withdrawal of a register
access that was acknowledged as the reset began.

During a core reset ``in_ready``, every ``egK_valid``, ``rld_cmd_valid`` and
``rld_ref_valid`` are low, and ``pt_out`` goes on following ``pt_in``, since
the pass-through has no reset. A packet being sent at egress ends without
its last beat, and its sink must discard it. After the release, ingress
discards beats up to the first with ``in_start``. A register-port reset
alone holds ``cfg_ack`` low. An access in flight may or may not have been
carried out, and the master must start it again. Core traffic is not
disturbed by it.

The first cycle after a reset ends may carry a register access. It is taken
once the synchronized reset is released, two cycles of the reset's own clock
later. Every register returns to its reset value on ``rst_n`` and is left
untouched by ``reg_rst_n`` alone.

Scan and test
-------------

Every flop of the block is a scan flop, and the chains are stitched in the
layout. They exist in the block's netlist only, because in the RTL every
``scan_out`` is constant. Test patterns must therefore be made from the
netlist handed off. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``,
and no chain crosses a clock domain.

=========  ===========  ==============================  ========================
chains     clock        flops                           flops each
=========  ===========  ==============================  ========================
0 to 15    ``clk``      slice *k* owns chains 4k to     963
                        4k + 3
16 to 19   ``clk``      the top's core domain           1,593 (16, 18), 1,594
                                                        (17, 19)
20         ``reg_clk``  the top's register port         44
=========  ===========  ==============================  ========================

The 21 chains hold 21,826 flops, and the longest takes 1,594 shift cycles.
Shift runs at 25 MHz on both clock ports.

===============================  ===================  ===================
control                          in use               in shift
===============================  ===================  ===================
``scan_en``                      0                    1
``test_mode``                    0                    1
``rst_n``, ``reg_rst_n``         as under Resets      held at 1
``clk``, ``reg_clk``             135 MHz, 25 MHz      25 MHz
===============================  ===================  ===================

The block holds 1,611 clock gates, the kit's ``sg13g2_slgcp_1``: 131 in the
top's own logic and 370 in each slice. Every gate takes ``scan_en`` on its
test enable, so ``scan_en`` selects shift at every scan flop and holds every
gate open in shift, while in capture each gate follows its own enable
(Agama-PBUF project checks, section Clock-gate test enable). ``test_mode``
opens no gate. It makes both reset synchronizers transparent, so that the
raw reset pins reach every flop. ``scan_en`` and ``test_mode`` must be low
in use, and the func timing is valid only with both at 0.

The project's scan check shifts a pattern through every chain of the routed
top, one clock at a time with the other stopped, with ``scan_en``,
``test_mode`` and both resets at 1 (Agama-PBUF project checks, section Scan
shift). Capture and its timing are not checked.

Open items
----------

These items are open at the time of writing:

- Global-route overflow. The top's global routing ends 65 tracks over the
  router's adjusted capacity on 60 gcell edges, all within the raw
  capacity, and 54 tracks after the repairs that follow it. The first
  route's tracks are on Metal3 (33), Metal5 (20), Metal2 (7), TopMetal1 (3)
  and Metal4 (2). Most of them, 42 tracks, lie between x = 2,900 and
  3,100 um, at and east of the east end of ``u_ram_hi`` (x = 2,942.59 um),
  and the router's tightest area is x = 2,549 to 2,578 um, y = 1,728 to
  1,757 um. Run Release 1.3d ended 16 tracks over and run Release 1.3c 11.
  Run Release 1.3b ended 69, most of them where the band's supply straps'
  via stacks closed Metal5 tracks, and since run Release 1.3c two stacks in
  three end at a Metal4 stripe. Release 1.2 ended six tracks over, release
  1.1 two and release 1.0 one. Six earlier draws of the placer's random
  seed gave 4 to 40 tracks, and the draw of run Release 1.3e gave 65, so
  the band at the east end of ``u_ram_hi`` runs near its horizontal
  capacity and an ECO there can raise the figure. Detailed routing is
  clean, and the item concerns the layout's margin for later changes, not
  the delivered block.
- Mutants at a release. At a release, sign-off counts the top's mutants
  against the locked testbench alone, which catches 25 of the 30 (83.3%)
  against a bar of 85%. In run Release 1.3e the record run passes with 26
  of 30, since it also counts the other benches.

Utilization, open after run Release 1.3, is now within its band at both
levels. The floorplan check measures the top's cells and SRAMs at 54.1% of
its core outside the slices (904,226 of 1,669,898 um2) against 53% to 55%,
and the slice's at 53.0% (790,120 of 1,492,183 um2) against 51% to 53%.
Both outlines were derived again from the routed figures of run Release 1.3
(Agama-PBUF specification, section Floorplan).
