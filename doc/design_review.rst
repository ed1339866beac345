Agama-PBUF design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it by reading and arithmetic. A second reading of the plan
added cases S1 to S4. Every finding is listed with its failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Run names are those of the testbench (Agama-PBUF testbench, section
Runs), and case names in the models are those of the specification's
Protocol models section.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read goes at cycle c, the write side is idle at c + 1 and a second
       read takes that slot, so both reads' beats land on the return path in
       cycle c + L + 1. The same happens to write data after a read delays a
       write.
     - serious
     - Cycles alternate between write and read slots. Each side issues at
       most one command in any two cycles, and a slot left idle stays empty.
     - PHY model check that no data path carries two beats in one cycle, in
       every run, including ``gaps``.
   * - R2
     - A port holds one packet P. The scheduler reads P's header to admit
       it while the append of Q writes Q into the same word's next-packet
       field. The SRAM has no conflict handling, so P is admitted with
       garbage, or the list is closed while the tail is Q and Q is lost.
     - serious
     - Head and tail in flops, the last packet found by comparing them, a
       link write copied into the head header register, and a read of a
       word written in the same cycle delayed by one cycle.
     - Message model (race of append and admission, and case M1 of the
       specification's Protocol models); run ``short_packets``; the
       testbench's SRAM model flags a same-address read and write in every
       run.
   * - R3
     - With whole-packet credit and 128 cells, two 64-cell packets hold all
       credit, and the third must wait for every cell of the first to
       leave. About 120 bits per cycle at one hot port.
     - serious
     - Packets are capped at 48 cells. The specification derives the cap
       from the credit loop (section Credit loop and packet cap).
     - Run ``one_port``, 48-cell packets to one port, checking both
       throughput figures.
   * - R4
     - A refresh in the PHY's second slot of cycle 100 frees its bank at
       103 with a timer of 3, 18.5 ns after the refresh against a 20 ns row
       cycle.
     - serious
     - A bank timer is loaded with one cycle more after a refresh.
     - PHY model check of each bank's row cycle in nanoseconds with the
       slot offset, in every run; run ``one_queue`` at the shortest refresh
       interval.
   * - R5
     - One queue, one packet in the window, its next cell in bank 3. A
       refresh decided before the read's reservation goes to bank 3, and the
       read slot is lost for good.
     - serious
     - The read is picked two cycles before its slot, and a refresh avoids
       the reserved bank and every bank holding the next cell of a packet in
       the window; a forced refresh is counted. Refresh is no longer tied to
       a read (see S1), and it also avoids the first cell of each port's
       head packet (see S4).
     - Scheduler model; run ``one_queue``, one queue at the shortest
       refresh interval with ``FORCED_REFRESH`` held at 0.
   * - R6
     - The register-domain synchronizer samples the acknowledge high, the
       core reset comes 5 ns later, and ``cfg_ack`` still rises, so the
       master finishes an access whose read data is the reset value.
     - serious
     - Read data is held in flops without reset, so an access that
       completed before the reset returns its real data. A request still
       held at the end of the reset is carried out once. The plan's fix,
       clearing the acknowledge synchronizer from the core reset, was
       replaced by the fix of S3.
     - Run ``reset_handshake``, asserting ``rst_n`` in each ``reg_clk``
       cycle of a read and of a write, checking one acknowledge per request
       and the read data.
   * - R7
     - The top grid's north and south ring sides and straps were all
       TopMetal2, so every tap's current turned a corner. A resistive model
       gave 2.1% to 4.0% drop at the top against 1.0%.
     - serious
     - TopMetal1 straps of about 10 um per rail through the channels and
       across the band, taps where they meet the ring, a ring on four sides,
       and the drop shared as 1.1% at the top and 0.5% in the slice.
     - Sign-off ``ir`` at each level with the six taps per rail as sources,
       and the project's per-layer current-density check. Neither has run
       yet: the layouts are not routed.
   * - R8
     - The locked cell counts (30,000 and 28,000) read as a planned size of
       148,000 cells.
     - none
     - Not changed. The locked figure is a ceiling at twice each level's
       estimate. The README reports each level's count against 15,000 and
       14,000.
     - Cell counts at each synthesis, in the run records.

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The first map word needed 65 bits at 32 queues.
     - minor
     - The length is stored minus one in 11 bits, and the header is exactly
       64 bits with a 7-bit queue tag.
     - The RTL is built at 32 queues, with the 7-bit tag in the header.
       Lint at 8, 24 and 32 queues was run on the slice's RTL only.
   * - L2
     - A core reset shorter than the PHY's read latency let read data
       return after the release and shift every later tag.
     - minor
     - The core reset's minimum length covers the read latency.
     - Run ``core_reset``, at the minimum length with reads outstanding.
   * - L3
     - The top's 54% over the area outside the partitions puts the band
       near 70% before repair.
     - minor
     - The band is sized to stay near 60%.
     - Density map at the first placement of the top.
   * - L4
     - With one-cell packets the map store's write port is exactly full.
     - minor
     - Not changed. A third write per packet must never be added.
     - Run ``short_packets``.
   * - L5
     - At row cycles of 4 to 6 a single queue's read stream loses slots.
     - minor
     - Not changed. The throughput target is claimed at the reset row cycle
       of 3, as the specification says.
     - none needed
   * - L6
     - The read goal of 128 has no margin, so one lost slot fails it.
     - minor
     - Not changed: one cell each way every two cycles allows no lost slot.
     - Run ``workload`` figures.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Refresh could go only in a cycle that carries a read. With all four
       egress ports stalled no packet enters the window, no read is issued
       and no refresh can go, so stored cells decay past the RLDRAM's
       retention time.
     - serious
     - A refresh goes in the second slot of any read-slot cycle, with or
       without a read.
     - Run ``refresh_stall``, every egress port stalled for four refresh
       rounds; the PHY model checks each bank's refresh interval in every
       run.
   * - S2
     - A core reset after beat 0 of a cell leaves the classifier, which is
       not reset, sending beat 1, which the block takes as a first beat.
       The link stays one beat out of step.
     - serious
     - ``in_start`` is asserted only on a packet's first beat. After a core
       reset, and whenever no packet is open, ingress discards beats up to
       the next ``in_start``.
     - Run ``core_reset``, whose ingress driver is not reset and goes on
       with its packet.
   * - S3
     - The acknowledge synchronizer, cleared by the core reset, dropped
       ``cfg_ack`` asynchronously to ``reg_clk`` inside the master's setup
       window.
     - serious
     - The acknowledge synchronizer is cleared only by ``reg_rst_n``, so
       the core's falling acknowledge passes through it and ``cfg_ack``
       changes only on ``reg_clk`` edges. Read data is held in flops without
       reset, and the core reset's minimum length covers the withdrawal of
       an acknowledged request.
     - The testbench's register master checks that ``cfg_ack`` changes
       only at ``reg_clk`` edges, in every run, and runs ``core_reset`` and
       ``reset_handshake`` reset the core during accesses.
   * - S4
     - One queue, one-cell packets at full rate. The next packet cannot
       enter the window until the current one leaves, so a refresh that
       avoids only the window's banks can take the next packet's bank and
       lose a read slot.
     - serious
     - A refresh also avoids the bank of the first cell of each port's head
       packet, which the scheduler reads ahead of admission.
     - Run ``one_queue``, one-cell packets at full rate with refresh at its
       shortest interval, no read slot lost; scheduler model.

Supply taps at the die edge (release 1.1)
-----------------------------------------

The change that moves the supply taps to the die edge (Agama-PBUF
specification, section Power grid) was read against the requirements, the
integration notes, the grid scripts and the technology LEF before it was
built. The bridge's spacing to the ``VSS`` channel strap, the stubs'
spacing, the current of stubs, bridges and TopVia2 arrays, the egress port
spans and sign-off's sources were worked through and held. The drop after
the middle north pair moved could not be bounded by hand (about 0.06% to
0.9% against 0.58% of headroom) and was left to the layouts. Findings T5
and T6 came from building and checking the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The abstract is written with an obstruction the size of the die on
       every occupied layer, TopMetal2 included. A tap at the edge (south
       ``VDD``, x = 1,021 to 1,031, y = 0 to 11.8 um) lies inside it and
       touches the outside only along y = 0, so a chip grid built by
       OpenROAD's generator stops 2 um outside the edge, while a check that
       the pin touches the boundary would still pass.
     - serious
     - The views step cuts the TopMetal2 obstruction back over each supply
       pin's depth and 2 um to each side (``scripts/lef_taps.py``), and
       checks that each supply pin touches the die boundary and lies clear
       of obstruction on its layer, six to a rail.
     - ``make views`` of release 1.1; ``make test-views``, whose planted
       faults are a whole-die TopMetal2 obstruction, a pin moved off the
       edge and a missing pin. Release 1.0's abstract fails the check.
   * - T2
     - The taps script took as a ring side a TopMetal2 box longer than half
       the core, and as straps only 10 um TopMetal1 boxes. Once the ``VDD``
       ring is gapped its longest piece is about 1,010 um, so the flow would
       stop, and the band straps were never looked for, which would put the
       middle north pair back at the channel.
     - minor
     - The ring sides are found by layer and by lying outside the core
       before any gap is cut, and the middle north pair from the band straps
       nearest the PHY that keep the clearance.
     - The top rebuilt from the grid stage in run Release 1.1, and again by
       ``make signoff`` from a clean checkout.
   * - T3
     - The plan put the ring's outer edge 11.8 um inside the die on both
       edges; on the north it is 10.54 um.
     - minor
     - Stub lengths and tap figures are taken from the rebuilt layout.
     - Run record Release 1.1; the specification's Power grid section.
   * - T4
     - At each channel the ``VDD`` and ``VSS`` taps face each other 2 um
       apart. That is legal inside the block (facing runs of about 22 um
       against the 50 um of the wide-metal rule TM2.bR), but chip wires
       continued straight from the 10 um pins for more than about 28 um break
       its 5 um.
     - minor
     - The integration notes give the width each tap's wire needs and where
       the wires of a pair must part.
     - Integration notes, section Supply.
   * - T5
     - The solver feeds a rail over a square of the wire's width centred on
       each source point, not over the pin. With the points at the pins'
       centres, the squares ended 0.9 um short of the south edge, and the
       drop along the stub up to them was left out; the project's drop
       check also found segments that the solver draws from a feed's square
       into the ring, which lie on no single wire.
     - minor
     - Each source point stands half a tap's width inside the die edge, so
       its square ends on the edge. The drop check adds the largest drop
       across a feed's square at its current to every load's drop, rates
       each feed square, bridge and bridge via at 1.25 times peak, and rates
       a segment between two touching shapes on the narrower.
     - ``make check-ir`` on release 1.1; ``make test-ir``, whose planted
       faults include a feed whose own drop breaks the limit, a solver
       script without resistances and a layout without bridges.
   * - T6
     - The two sides of the ring, 10 um wide each, run 2 um apart along the
       whole die. TM2.bR as the kit states it (5 um where a line is wider
       than 5 um and the parallel run exceeds 50 um) would ask for more; the
       sign-off DRC, which runs the kit's recommended rules, reports no
       marker there.
     - minor
     - Not changed in release 1.1, which listed it as open. Closed in
       release 1.2: the inner ``VSS`` sides move 3 um toward the core, so
       the sides stand 5 um apart, and each pair of taps at a channel parts
       to 5 um (F8, F9).
     - Run record Release 1.2; the taps script stops when the sides stand
       closer than ``RING_SIDE_SPACE``.

Fill, density and TopMetal2 spacing (release 1.2)
-------------------------------------------------

The change that fills both levels, turns the kit's density rules on at the
top and parts the ring's TopMetal2 sides (Agama-PBUF specification, section
Fill and density) was read against the requirements, the integration notes,
the grid and taps scripts, the sign-off configurations, the kit's rule list,
density deck and fill scripts, the flow's fill rules, both technology LEFs
and the sign-off command's help. No layout or density figure was measured
in that reading; the Activ figures in F4 were estimates, which the run
record replaces with measured ones.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the density rules on in the slice's configuration, the kit's
       whole-chip rules judge the slice alone. Its TopMetal2 is empty and
       may not be filled, since the top's straps run over it, so TM2.c reads
       0% on every slice run, and the top's levels check fails with it.
     - serious
     - The density rules are on at the top only, whose GDS holds every
       slice with its fill. The slice's configuration says why they are off,
       and the density measure gives the slice's coverage in each of the
       top's windows that falls across it.
     - Sign-off of both levels in run Release 1.2, the density rules on at
       the top; ``make density``.
   * - F2
     - The kit's fill script fills only inside a seal ring, which a block
       has none of, so it ends with no fill; its Activ step also ran for
       over 27 minutes on a 3 mm die. The flow's own fill rules fit neither
       the slice's 16 um gaps between TopMetal1 stripes nor the top's 14 um
       gaps between TopMetal2 straps.
     - serious
     - The project draws its own fill in tiles, in parallel
       (``scripts/fill.py``), with the kit's filler rules and 3.05 um from
       TopMetal1.
     - The fill step's run time in run Release 1.2 (about 2.5 minutes for
       the slice, 7 for the top); the density rules at the top's sign-off;
       ``make test-fill``.
   * - F3
     - The flow's fill rules put fill up to the outline. A top wire may pass
       0.21 um outside a slice's obstruction on Metal2 to Metal5, 0.21 um
       from slice fill against the 0.42 um of M2Fil.c to M5Fil.c; the same
       holds for the chip's wires beside the die edge, and on TopMetal1 for
       1.64 um against TM1Fil.c's 3 um.
     - serious
     - Fill keeps a band of 1 um inside each level's outline on Activ,
       GatPoly and Metal1 to Metal5 and of 5 um on TopMetal1, and the top's
       fill the same distance outside each slice.
     - The fill check of both levels; ``make test-fill`` plants a filler in
       the band; the top's DRC on the merged GDS in the release run.
   * - F4
     - The plan filled Activ only at the top, but 16 of the 18 SRAMs stand
       in the slices. The top's own free area gives at most about 35.1%
       against AFil.g's 35%, before the NWell spacing and edge losses.
     - serious
     - The slice fills Activ and GatPoly in its own halos and margins.
     - The density measure and the density rules at the top's sign-off in
       run Release 1.2.
   * - F5
     - Decap cells are of the filler class, so the repair stage's filler
       removal takes them out, and its refill after routing either drops
       their Activ or places them after routing, where they break M1.b.
     - serious
     - No decap cells are used, since Activ passes with fill alone. Were
       they needed, they would be inserted before every detailed route.
     - DRC and density at both levels in run Release 1.2.
   * - F6
     - Fill taken as grounded is the worse case for setup but not for hold.
       At the top the slices are timed from views written without fill, and
       the top's tree is balanced to their fill-free insertion delay. The
       hold margins were +0.061 ns (slice) and +0.064 ns (top).
     - serious
     - Each level is extracted with its fill grounded, with sign-off's own
       extractor; hold is also bounded for floating fill (fill-free early
       paths against grounded late ones). The slice's timing views come
       from its filled extraction. Where a level misses with fill, the
       routed level is repaired on the fill's parasitics, filled and
       extracted again.
     - ``make check-fill-timing`` and ``make check-flat`` in run Release
       1.2; ``make test-fill-timing``.
   * - F7
     - The ring and taps are drawn in the grid stage, so the top is rebuilt
       from the floorplan; in release 1.1 the same kind of change added 259
       hold buffers and took 29 ps of hold margin. The plan said nothing
       moves and that the drop need not be rerun.
     - serious
     - Every figure is measured again on the release 1.2 build: timing,
       overflow, placed cells, drop and current density with the new stubs
       and bridges, the tap table and the integration notes.
     - Run record Release 1.2.
   * - F8
     - The taps of a pair cannot both stay centred on channel straps 2 um
       apart and stand 5 um apart. Moving the straps apart leaves 2.38 um to
       a slice's outline, under TM1Fil.c against slice fill; shifted taps
       can put a bridge's array beside the strap's own and break TV2.b.
     - minor
     - Straps kept; each tap parts 1.5 um outward from its strap's centre.
       A bridge end that would overlap the strap's own array takes that
       array, and one that would come within the cut spacing of a band
       strap's array moves clear of it.
     - The taps script's spacing stops; the top's DRC in run Release 1.2.
   * - F9
     - Moving the outer ``VDD`` side 3 um toward the die edge makes its stubs
       8.80 um (south) and 7.54 um (north) long, shorter than the 10 um
       square over which sign-off feeds each rail.
     - minor
     - The inner ``VSS`` sides move 3 um toward the core instead; the
       ``VDD`` stubs stay 11.80 and 10.54 um long.
     - Sign-off's sources and the drop check's feed squares in run Release
       1.2.
   * - F10
     - TopMetal2 fill is not needed (30.6% over the die against 25%, with no
       window rule), does not fit between the top's straps, and the kit's
       rule list and deck disagree on its width (TM2Fil.a1).
     - minor
     - No TopMetal2 fill.
     - The density rules at the top's sign-off.
   * - F11
     - The documents said that the technology LEF does not state TM2.bR.
       The kit's own technology LEF states it as a spacing table (5 um at a
       width of 5 um and a parallel run of 50 um); the flow's copy lacks it,
       so the router never saw it.
     - minor
     - The flow notes, the flow's settings and the integration notes name
       which LEF each statement refers to.
     - Integration notes, sections Routing layers and Supply.

Clock gating for power (release 1.3)
------------------------------------

The change that gates the clock of every register group that holds its
value in most cycles of the peak workload (Agama-PBUF specification,
section Clock gating), and the corrected test-enable rule of section Clocks
and resets, were read against the requirements and the whole plan. Gate
and flop delays, powers and areas were taken from the kit's slow library
and cell sizes. No layout or power figure was measured in that reading; the
outline figures of G4 were then recomputed from the release 1.2 layout's
core areas.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Enable paths judged at placement see the ideal clock at both the
       gate and its flops. After the tree the gate is reached earlier by
       the tree below it (about 0.33 ns for 8 flops driven directly, 0.7 ns
       for 64 behind eight buffers, 1.0 ns for 512), so a 64-flop group at
       +0.50 ns at placement ends near -0.24 ns after the tree and OCV,
       first seen at sign-off, after the new freeze.
     - serious
     - The placement-stage timing gives each gate's clock pin an early
       latency from its expected subtree (``gate_latency.tcl``), removed
       when the tree is built. The gated groups were confirmed on a trial
       layout of both levels through the tree with propagated clocks
       before the freeze.
     - The gate report of each level at global placement and after the
       tree (run record Release 1.3); sign-off timing of both levels.
   * - G2
     - With the gate's test pin at ``scan_en | test_mode`` every gate is
       open in capture, so a stuck-at-0 enable of an ingress buffer entry,
       which never loads in use, is loaded by every capture and can be seen
       by no pattern. In release 1.2 the same net was a hold-mux select and
       was testable.
     - serious
     - The test enable is ``scan_en`` alone; ``test_mode`` only makes the
       reset synchronizers transparent.
     - ``make check-gate-enable`` on both levels' netlists, seen to fail on
       twelve planted faults (``make test-gate-enable``); scan shift through
       all 21 chains.
   * - G3
     - A minimum of 8 flops per gate leaves out the slice's per-queue head
       and tail pointers (7 bits each, 448 flops), although a gate's clock
       pin costs less than a scan flop's, so the break-even is about two
       flops at a duty under one half.
     - minor
     - The smallest group is derived from the kit's figures in the
       specification (section Clock gating); per-queue pointers and counts
       are gated.
     - Power by unit before and after in run Release 1.3.
   * - G4
     - Re-deriving an outline at the centre of the utilization target
       after a fall in area shrinks the die below the locked goals: a
       slice core at 52% of a cell area 34,000 um2 lower is under
       1.485 mm2 of die.
     - minor
     - An outline is kept while its utilization stays in its band and is
       otherwise derived to the band's edge nearest the present outline
       (51% slice, 53% top). The slice fell by 2,900 um2 at synthesis and
       keeps its outline; the top fell by 58,200 um2 and its band is five
       rows lower. After layout both levels left their bands (53.5% and
       57.3%), since the layout added more than synthesis saved, so both
       outlines were derived again from the placed figures to the band's
       upper edge: the slice five rows higher, the top's band five rows
       higher over the taller slices (specification, section Floorplan).
     - The floorplan figures (52.8% and 53.8%) and the die-area goals
       (1.514 and 8.164 mm2) in run Release 1.3b.
   * - G5
     - With the testbench locked, a surviving mutant of the new gating
       logic could only be listed. A mutant that drops a synchronous clear
       from a gate's enable is killed only by a clear while the group is
       otherwise idle, which the release 1.2 bench had no reason to test.
     - minor
     - A survivor that a test can kill gets a test in an extra bench of
       the same top, written from the specification by someone other than
       the RTL's author; a functionally identical survivor is listed with
       its reason (section Verification of the clock gates in the
       testbench manual).
     - The mutant check of both levels in run Release 1.3.
