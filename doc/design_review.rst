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
