Overflow over placement draws
=============================

Run Release 1.3c ended the top's global route 11 tracks over the adjusted
capacity. This run asks how much of that figure belongs to the design and
how much to the placer's random draw, and tries one more change of the
band's supply vias. Each trial repeats the flow of commit f94fd25 (the
release's scripts, synthesis netlist and slice) from the floorplan to
global routing in a folder of its own, about 50 seconds at four threads,
with ``GLOBAL_PLACEMENT_ARGS = -random_seed N``. The placer's default
draw is seed 1, which reproduced the release's 11 and 13 tracks exactly.

Draws
-----

=====  ====================  ====================  ==================
seed   overflow, first       overflow after the    setup slack at
       route (tracks)        repairs (tracks)      global route (ns)
=====  ====================  ====================  ==================
1      11                    13                    +0.65
2      17                    16                    +0.43
3      4                     4                     +0.56
4      22                    19                    +0.63
5      40                    39                    +0.53
6      21                    19                    +0.11
=====  ====================  ====================  ==================

Over six draws the first route ends 4 to 40 tracks over, 19 on average.
In every draw most overflowed edges stand in the band under the east end
of ``u_ram_hi`` (x = 2,850 to 3,000 um), and in draws 2 and 6 some also
under the east end of ``u_ram_lo`` (x = 1,750 to 1,800 um). The release's
11 tracks are therefore a fair draw, and the band there runs near its
horizontal capacity in every draw. A change of the placement must be
judged over several draws, since one draw cannot tell a gain of a few
tracks from the spread. The placement changes of run Release 1.3b were
each judged on one draw.

.. image:: 2026-12-25-overflow-draws-seed5.png
   :alt: the top's band between x = 1,000 and 3,300 um in the draw of seed
         5, with a column of overflowed horizontal edges at the east end of
         u_ram_hi

Upper vias between Metal5 tracks
--------------------------------

Metal5's tracks lie every 0.42 um from y = 0.42 um, and the band's rails
lie on tracks, so the Via4 and TopVia1 of a kept stack are centred on a
track and their pads close three tracks. Moved by half a pitch (0.21 um,
along the Metal4 stripe that joins the stack to its rail), they close two.
On the release's own clock-tree database, global routing alone gave:

=============================================  ========
upper vias of the kept stacks                  overflow
=============================================  ========
as built                                       11
moved 0.105 um                                 6
moved 0.21 um, between two tracks              5
removed (a probe of capacity, not a grid)      5
=============================================  ========

So on that placement the kept stacks' upper vias no longer cost any
track. Built into ``band_stacks.tcl`` and run through the whole trial,
the same six draws gave 5, 10, 13, 9, 50 and 30 tracks at the first route
(19.5 on average, against 19.2). The placer reads the router's capacity
and moves the logic, so the gain on a fixed placement did not carry over
to the flow, and the change was not kept.

Density caps over the column
----------------------------

A partial placement blockage over the band's column at the east end of
``u_ram_hi`` spreads the cells that gather there. Over the same six draws,
a cap of 55% over x = 2,830 to 2,940 um gave 4, 19, 10, 24, 3 and 6 tracks
(11 on average), and a cap of 45% over x = 2,800 to 2,980 um gave 36, 19,
1, 8, 14 and 21 (16.5). Neither takes every draw near zero, so neither was
kept.

Read return over the SRAM
-------------------------

The read return's branch to slice 3 crosses the same column in the band.
A probe on the release's clock-tree database moved the first and last
cells of each of its repeater chains (105 chains) to the gap between the
map SRAMs and to the east pass-through strip, both at the SRAMs' height,
so that the branch runs over ``u_ram_hi`` on Metal5. Global routing then
ended 13 tracks over, and the tightest area stayed at 114% of what
detailed routing can fill, at x = 2,866 to 2,894 um. The branch is not
what fills that column, and the scheduler's admission check, whose cells
and wires gather there, is.

Result
------

Nothing in the design changed, and release 1.3c stands. The pending row
``grt_overflow`` now gives the spread over draws. Reaching no overflow in
every draw would need the band's horizontal demand under ``u_ram_hi``'s
east end lowered by a change of the logic that converges there or of the
outline, neither of which is open after the freeze.
