Agama-PBUF interface
====================

This page gives every port and register of the packet buffer as seen by the
chip around it, and the outcome wherever two requests meet on one address or
resource. The behaviour behind the ports is described in the specification
(Agama-PBUF specification). All ports are synchronous to ``clk`` unless the
table says otherwise, and all are active high unless the name ends in ``_n``.

``QUEUES`` is the number of queues per egress port (32). ``QB`` is
``$clog2(QUEUES)`` and ``QW`` is ``QB + 2``.

Top level (``pbuf``)
--------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ====  ==========================================
port                    dir    edge  description
======================  =====  ====  ==========================================
``clk``                 in     west  core clock, 135 MHz (25 MHz in shift)
``reg_clk``             in     west  register-port clock, 25 MHz, asynchronous
                                     to ``clk``
``rst_n``               in     west  core reset, asserted asynchronously
``reg_rst_n``           in     west  register-port reset, asserted
                                     asynchronously
``scan_en``             in     west  shift enable of every scan chain, and
                                     test enable of every clock gate
``test_mode``           in     west  holds the reset synchronizers transparent
``scan_in[20:0]``       in     west  chain inputs
``scan_out[20:0]``      out    west  chain outputs
======================  =====  ====  ==========================================

Chains 0 to 15 are the slices' (slice *k* owns chains 4k to 4k+3), chains 16
to 19 are the top's core-domain chains and chain 20 is the top's
``reg_clk`` chain.

Ingress (``in_``)
~~~~~~~~~~~~~~~~~

A valid/ready link. A beat is transferred in a cycle in which both
``in_valid`` and ``in_ready`` are high. A cell is two beats (bytes 0 to 15,
then bytes 16 to 31, byte 0 in bits 7:0).

======================  =====  ==============================================
port                    dir    description
======================  =====  ==============================================
``in_valid``            in     a beat is offered
``in_ready``            out    the beat is taken this cycle
``in_data[127:0]``      in     beat data
``in_start``            in     first beat of a packet; low on every other beat
``in_end``              in     the cell is the packet's last; read on a
                               cell's first beat only
``in_bytes[5:0]``       in     bytes in the cell, 1 to 32; read on a cell's
                               first beat only
``in_queue[QW-1:0]``    in     queue tag: egress port in bits QW-1:QW-2,
                               queue within the port below; read on the
                               packet's first beat only
======================  =====  ==============================================

Egress (``eg0_`` to ``eg3_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One valid/ready port per slice. A packet is sent whole and without gaps
caused by the buffer. Each cell is two beats, except a packet's last cell of
16 bytes or fewer, which is one beat.

=========================  =====  ===========================================
port (``egK_``)            dir    description
=========================  =====  ===========================================
``egK_valid``              out    a beat is offered
``egK_ready``              in     the sink takes the beat this cycle
``egK_data[127:0]``        out    beat data, byte 0 in bits 7:0
``egK_start``              out    first beat of a packet
``egK_end``                out    last beat of a packet
``egK_bytes[4:0]``         out    valid bytes in the beat, 1 to 16 (16 on
                                  every beat but a packet's last)
``egK_queue[QB-1:0]``      out    queue within port K, constant over a packet
=========================  =====  ===========================================

A beat offered stays unchanged, with ``egK_valid`` high, until ``egK_ready``
takes it. ``egK_data``, ``egK_start``, ``egK_end``, ``egK_bytes`` and
``egK_queue`` change only at an edge after which ``egK_valid`` is high, and
while ``egK_valid`` is low they keep the values of the last beat offered.
During a core reset and the two cycles after it they are not specified.

Once a write that clears ``CTRL.eg_enable`` is acknowledged, no packet
starts at an egress port until the bit is set again. A packet whose first
beat is already offered with ``egK_valid`` high completes.

RLDRAM PHY (``rld_``)
~~~~~~~~~~~~~~~~~~~~~

The PHY is abutted on the north edge and takes one command every cycle. It
issues a refresh from its second command slot, half a cycle after the first.

=========================  =====  ===========================================
port                       dir    description
=========================  =====  ===========================================
``rld_cmd_valid``          out    a read or write command this cycle
``rld_cmd_write``          out    1 write, 0 read
``rld_cmd_bank[2:0]``      out    bank
``rld_cmd_addr[11:0]``     out    address within the bank, ``{map word,
                                  slot}``
``rld_ref_valid``          out    a refresh in the second slot of this cycle
``rld_ref_bank[2:0]``      out    bank to refresh
``rld_wdata[127:0]``       out    write data: beat 0 in the cycle after a write
                                  command, beat 1 in the cycle after that
``rld_rdata_valid``        in     a read-data beat
``rld_rdata[127:0]``       in     read data
=========================  =====  ===========================================

Read data returns as two beats in consecutive cycles, in command order, at
least one and at most ``RLD_READ_LATENCY_MAX`` = 16 cycles after the read
command (from the command's cycle to the first beat's cycle). The PHY must
never return a beat for which no read is outstanding.

Pass-through (``pt_``)
~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ====  ===========================================
port                 dir    edge  description
===================  =====  ====  ===========================================
``pt_in[143:0]``     in     west  bus from the ingress classifier
``pt_out[143:0]``    out    east  ``pt_in`` delayed by exactly two cycles
===================  =====  ====  ===========================================

The two stages have no reset and no enable.

Register port (``cfg_``, on ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A four-phase request and acknowledge, all on ``reg_clk``.

=====================  =====  ===============================================
port                   dir    description
=====================  =====  ===============================================
``cfg_req``            in     access requested
``cfg_write``          in     1 write, 0 read
``cfg_addr[7:0]``      in     byte address (bits 1:0 are ignored)
``cfg_wdata[31:0]``    in     write data
``cfg_ack``            out    access done
``cfg_rdata[31:0]``    out    read data, valid while ``cfg_ack`` is high
=====================  =====  ===============================================

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` stable, and keeps all four stable until it sees ``cfg_ack``
high. It then lowers ``cfg_req`` within two ``reg_clk`` cycles and may start
the next access once it sees ``cfg_ack`` low. ``cfg_ack`` changes only on a
rising edge of ``reg_clk``.

Registers
---------

Addresses are byte addresses. Reads of an address not listed return zero,
and writes there are ignored. Writes to read-only registers are ignored.
Every register returns to its reset value on a core reset (``rst_n``) and is
untouched by a register-port reset (``reg_rst_n``) alone.

=======  =====================  ====  ==========  ==============================
address  name                   type  reset       fields
=======  =====================  ====  ==========  ==============================
0x00     ``CTRL``               rw    0x3         bit 0 ``enable``: ingress takes
                                                  beats. Bit 1 ``eg_enable``:
                                                  packets may start at the
                                                  egress ports (see Egress)
0x04     ``ROW_CYCLE``          rw    3           bits 2:0, the row cycle in core
                                                  cycles. A write below 2 stores
                                                  2, above 6 stores 6
0x08     ``REFRESH_INTERVAL``   rw    2048        bits 15:0, the length of a
                                                  refresh round in core cycles.
                                                  A write below 64 stores 64,
                                                  and one above 65535 stores
                                                  65535
0x0C     ``PORT_LIMIT0``        rw    256         bits 8:0, map words that port
                                                  0 may hold before new packets
                                                  to it are dropped
0x10     ``PORT_LIMIT1``        rw    256         as ``PORT_LIMIT0``, port 1
0x14     ``PORT_LIMIT2``        rw    256         as ``PORT_LIMIT0``, port 2
0x18     ``PORT_LIMIT3``        rw    256         as ``PORT_LIMIT0``, port 3
0x20     ``CELLS_IN``           ro    0           cells written to the RLDRAM
0x24     ``CELLS_OUT``          ro    0           cells sent whole at egress,
                                                  all ports
0x28     ``DROP_LONG``          ro    0           packets dropped as longer than
                                                  48 cells
0x2C     ``DROP_FRAMING``       ro    0           packets dropped for framing
0x30     ``DROP_BYTES``         ro    0           packets dropped for a byte
                                                  count error
0x34     ``DROP_LIMIT``         ro    0           packets dropped by a port limit
0x38     ``FORCED_REFRESH``     ro    0           refreshes issued while refresh
                                                  is forced
0x3C     ``STATUS``             ro    --          bits 8:0 free map words, bits
                                                  19:16 order list of port 0 to 3
                                                  not empty
0x40     ``OCCUPANCY``          ro    0           bits 7:0, 15:8, 23:16, 31:24:
                                                  cells held in slices 0 to 3
=======  =====================  ====  ==========  ==============================

Counters are 32 bits and wrap. The clamping of ``ROW_CYCLE`` and
``REFRESH_INTERVAL`` looks at the whole written value (a write of 8 to
``ROW_CYCLE`` stores 6), and unused bits read as zero. The read data of a
write access is the register's old value.

Partition (``pbuf_slice``)
--------------------------

The slice is driven only by the top. Its budgets are derived in the
specification (Agama-PBUF specification, section Partition budgets).

==========================  =====  =====  ===================================
port                        dir    edge   description
==========================  =====  =====  ===================================
``clk``                     in     north  core clock
``rst_n``                   in     north  the top's synchronized core reset
``scan_en``                 in     north  shift enable
``scan_in[3:0]``            in     north  chain inputs
``scan_out[3:0]``           out    north  chain outputs
``cell_valid``              in     north  a cell beat from the RLDRAM
``cell_first``              in     north  the cell's first beat; the second
                                          follows in the next cycle
``cell_data[127:0]``        in     north  beat data
``cell_queue[QB-1:0]``      in     north  queue of the cell, on both beats
``cell_end``                in     north  the cell is its packet's last, on
                                          both beats
``cell_bytes[5:0]``         in     north  bytes in the cell, on both beats
``credit_return``           out    north  one cell of buffer freed
``ctl_eg_enable``           in     north  ``CTRL.eg_enable``
``stat_cells_used[7:0]``    out    north  cells held, 0 to 128
``eg_valid`` ... ``eg_*``   --     south  as ``egK_`` at the top
==========================  =====  =====  ===================================

Where requests meet
-------------------

==============================================  ==============================
case                                            outcome
==============================================  ==============================
a write and a read of one map word in one       the read waits one cycle; the
cycle                                           write lands first
an append to a port's order list in the cycle   the appended packet becomes the
its only packet is admitted                     head; nothing is lost
a write and a read wanting one bank for one     cannot happen: the write wheel
slot                                            skips the bank reserved for the
                                                next read
a refresh and the bank of a pending read        the refresh avoids every bank
                                                holding the next cell of a
                                                packet in the window or the
                                                first cell of a port's head
                                                packet, unless forced
two packets of one queue                        the second enters the window
                                                only after the first has left
                                                it; they leave egress in
                                                arrival order
packets of different queues of one port         leave in an order that the
                                                buffer chooses, each whole
a register access while ``rst_n`` is low        not performed while in reset;
                                                carried out after the reset
                                                ends, see Resets in the
                                                specification
a register access while ``reg_rst_n`` is low    ``cfg_ack`` stays low; the
                                                access may or may not have
                                                been performed
==============================================  ==============================
