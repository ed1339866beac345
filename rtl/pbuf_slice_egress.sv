module pbuf_slice_egress #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ctl_eg_enable,

  input  logic [QUEUES-1:0]   queue_ready,
  input  logic [QUEUES*7-1:0] queue_head,
  output logic                pick,
  output logic [QB-1:0]       pick_queue,

  output logic [6:0]          walk_cell,
  output logic [3:0][4:0]     walk_select,
  output logic [QB-1:0]       walk_queue,
  output logic                finish,
  input  logic [6:0]          walk_next,
  input  logic                walk_end,
  input  logic [5:0]          walk_bytes,

  output logic                rd_en,
  output logic [7:0]          rd_addr,
  input  logic [127:0]        rd_data,

  output logic                freed,
  output logic [6:0]          freed_cell,

  output logic                eg_valid,
  input  logic                eg_ready,
  output logic [127:0]        eg_data,
  output logic                eg_start,
  output logic                eg_end,
  output logic [4:0]          eg_bytes,
  output logic [QB-1:0]       eg_queue
);

  // Beats issued and not yet taken are held to the output queue plus the
  // output register. Five covers the loop from an issue to the room a take
  // gives back, so a packet streams without gaps at full rate. While the
  // output register is empty only four are issued, since a first beat held
  // back by eg_enable leaves every issued beat in the queue.
  localparam int CAPACITY = 5;
  localparam int DEPTH    = 4;

  typedef struct packed {
    logic          start;
    logic          last;
    logic [4:0]    bytes;
    logic [QB-1:0] queue_number;
    logic          free;
    logic [6:0]    index;
  } beat_info_t;

  logic eg_enable;

  logic                last_pick_clk;
  logic [QB-1:0]       last_pick;
  logic [QUEUES-1:0]   eligible;
  logic [QUEUES-1:0]   above_last;
  logic [2*QUEUES-1:0] doubled;
  logic [2*QUEUES-1:0] lowest;
  logic [QUEUES-1:0]   grant;
  logic [6:0]          grant_head;

  logic          pending;
  logic          pending_queue_clk;
  logic [QB-1:0] pending_queue;
  logic [6:0]    pending_head;

  logic       walking;
  logic       second;
  logic       walk_first;
  logic       walk_start;
  logic       walk_load;
  logic       walk_queue_clk;
  logic       walk_cell_clk;
  logic       cell_info_clk;
  logic       cell_last;
  logic [5:0] cell_bytes;
  logic       cell_short;

  logic       used_clk;
  logic [2:0] used;
  logic       room;
  logic       need_second;
  logic       issue_first;
  logic       issue_second;
  logic       issue;
  logic       advance;
  logic       direct;
  logic       take_pending;
  logic [6:0] start_cell;
  logic       take;

  logic          read_valid;
  logic          read_clk;
  logic [6:0]    read_cell;
  logic          read_beat;
  logic          read_start;
  logic [QB-1:0] read_queue;
  logic          beat_last;
  logic [4:0]    beat_bytes;

  logic         fetch_valid;
  beat_info_t   fetch_info;
  logic         data_valid;
  beat_info_t   data_info;
  logic [127:0] data_beat;

  logic [127:0] entry_data [DEPTH];
  beat_info_t   entry_info [DEPTH];
  logic         write_pointer_clk;
  logic         read_pointer_clk;
  logic         fill_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  logic         queued;
  logic         refill;
  logic         out_load;
  logic         hold_start;
  logic         load;
  logic         from_queue;
  logic         bypass;
  logic         push;
  beat_info_t   load_info;
  logic [127:0] load_data;
  logic         out_clk;
  logic         out_free;
  logic [6:0]   out_cell;
  logic         freed_cell_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_enable <= 1'b0;
    end else begin
      eg_enable <= ctl_eg_enable;
    end
  end

  // round-robin pick of a queue with a complete packet
  assign eligible = eg_enable ? queue_ready : '0;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      above_last[q] = (QB'(q) > last_pick);
    end
  end

  assign doubled = {eligible, eligible & above_last};
  assign lowest  = doubled & (~doubled + 1'b1);
  assign grant   = lowest[QUEUES-1:0] | lowest[2*QUEUES-1:QUEUES];
  assign pick    = !pending && (eligible != '0);

  always_comb begin
    pick_queue = '0;
    grant_head = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (grant[q]) begin
        pick_queue = pick_queue | QB'(q);
        grant_head = grant_head | queue_head[7*q +: 7];
      end
    end
  end

  pbuf_clock_gate u_last_pick_gate (
    .clk     (clk),
    .enable  (!rst_n || pick),
    .scan_en (scan_en),
    .gclk    (last_pick_clk)
  );

  always_ff @(posedge last_pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= QB'(QUEUES - 1);
    end else begin
      last_pick <= pick_queue;
    end
  end

  // walker issue and advance
  assign room         = eg_valid ? (used < 3'(CAPACITY)) : (used < 3'(DEPTH));
  assign need_second  = !cell_short;
  assign issue_first  = walking && !second && room;
  assign issue_second = walking && second && need_second && room;
  assign issue        = issue_first || issue_second;
  assign advance      = walking && second && (!need_second || room);
  assign finish       = advance && cell_last;

  // A packet picked while the walker is busy waits in the pending slot. Its
  // first cell comes from the link of the cell just finished when it is of
  // the same queue, since the queue head is only brought up to date then.
  assign direct       = pick && !walking;
  assign take_pending = pending && (!walking || finish);
  assign pending_head = queue_head[7*pending_queue +: 7];
  assign start_cell   = (walking && (pending_queue == walk_queue)) ? walk_next : pending_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (take_pending) begin
      pending <= 1'b0;
    end else if (pick && walking) begin
      pending <= 1'b1;
    end
  end

  // a pick needs pending clear, so it never meets take_pending
  pbuf_clock_gate u_pending_queue_gate (
    .clk     (clk),
    .enable  (!rst_n || (pick && walking)),
    .scan_en (scan_en),
    .gclk    (pending_queue_clk)
  );

  always_ff @(posedge pending_queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_queue <= '0;
    end else begin
      pending_queue <= pick_queue;
    end
  end

  // walker state
  assign walk_start = direct || take_pending;
  assign walk_load  = walk_start || (advance && !cell_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      second     <= 1'b0;
      walk_first <= 1'b0;
    end else begin
      if (issue) begin
        walk_first <= 1'b0;
      end
      if (walk_start) begin
        walking    <= 1'b1;
        second     <= 1'b0;
        walk_first <= 1'b1;
      end else if (finish) begin
        walking <= 1'b0;
        second  <= 1'b0;
      end else if (advance) begin
        second <= 1'b0;
      end else if (issue_first) begin
        second <= 1'b1;
      end
    end
  end

  pbuf_clock_gate u_walk_queue_gate (
    .clk     (clk),
    .enable  (!rst_n || walk_start),
    .scan_en (scan_en),
    .gclk    (walk_queue_clk)
  );

  always_ff @(posedge walk_queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_queue <= '0;
    end else if (direct) begin
      walk_queue <= pick_queue;
    end else begin
      walk_queue <= pending_queue;
    end
  end

  pbuf_clock_gate u_walk_cell_gate (
    .clk     (clk),
    .enable  (!rst_n || walk_load),
    .scan_en (scan_en),
    .gclk    (walk_cell_clk)
  );

  always_ff @(posedge walk_cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_cell   <= '0;
      walk_select <= '0;
    end else if (direct) begin
      walk_cell   <= grant_head;
      walk_select <= {4{grant_head[4:0]}};
    end else if (take_pending) begin
      walk_cell   <= start_cell;
      walk_select <= {4{start_cell[4:0]}};
    end else begin
      walk_cell   <= walk_next;
      walk_select <= {4{walk_next[4:0]}};
    end
  end


  // cell info, looked up while the first beat is issued, with the one-beat
  // last cell decoded ahead for the walker
  pbuf_clock_gate u_cell_info_gate (
    .clk     (clk),
    .enable  (!rst_n || (walking && !second)),
    .scan_en (scan_en),
    .gclk    (cell_info_clk)
  );

  always_ff @(posedge cell_info_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_last  <= 1'b0;
      cell_bytes <= '0;
      cell_short <= 1'b0;
    end else begin
      cell_last  <= walk_end;
      cell_bytes <= walk_bytes;
      cell_short <= walk_end && (walk_bytes <= 6'd16);
    end
  end

  // read issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  pbuf_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (!rst_n || issue),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell  <= '0;
      read_beat  <= 1'b0;
      read_start <= 1'b0;
      read_queue <= '0;
    end else begin
      read_cell  <= walk_cell;
      read_beat  <= second;
      read_start <= walk_first;
      read_queue <= walk_queue;
    end
  end

  assign rd_en   = read_valid;
  assign rd_addr = {read_cell, read_beat};

  // beat framing, from the cell info still held for the beat in flight
  assign beat_last = cell_last && (read_beat || (cell_bytes <= 6'd16));

  always_comb begin
    if (!beat_last) begin
      beat_bytes = 5'd16;
    end else if (read_beat) begin
      beat_bytes = 5'(cell_bytes - 6'd16);
    end else begin
      beat_bytes = cell_bytes[4:0];
    end
  end

  // sram access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      data_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_info.start        <= read_start;
    fetch_info.last         <= beat_last;
    fetch_info.bytes        <= beat_bytes;
    fetch_info.queue_number <= read_queue;
    fetch_info.free         <= read_beat || beat_last;
    fetch_info.index        <= read_cell;
    data_info               <= fetch_info;
  end

  // read data straight into a register, since it comes late in the cycle
  always_ff @(posedge clk) begin
    data_beat <= rd_data;
  end

  // output queue
  assign queued     = (fill != 3'd0);
  assign refill     = queued || data_valid;
  assign take       = eg_valid && eg_ready;
  assign out_load   = !eg_valid || eg_ready;
  assign hold_start = !eg_enable && load_info.start;
  assign load       = out_load && refill && !hold_start;
  assign from_queue = load && queued;
  assign bypass     = load && !queued;
  assign push       = data_valid && !bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] beat;
    beat_info_t   info;

    pbuf_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (data_valid && (write_pointer == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= data_beat;
      info <= data_info;
    end

    assign entry_data[i] = beat;
    assign entry_info[i] = info;
  end

  pbuf_clock_gate u_write_pointer_gate (
    .clk     (clk),
    .enable  (!rst_n || push),
    .scan_en (scan_en),
    .gclk    (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  pbuf_clock_gate u_read_pointer_gate (
    .clk     (clk),
    .enable  (!rst_n || from_queue),
    .scan_en (scan_en),
    .gclk    (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  pbuf_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (!rst_n || (push != from_queue)),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (push) begin
      fill <= fill + 3'd1;
    end else begin
      fill <= fill - 3'd1;
    end
  end

  // the select does not depend on eg_ready, which only enables the load
  assign load_info = queued ? entry_info[read_pointer] : data_info;
  assign load_data = queued ? entry_data[read_pointer] : data_beat;

  pbuf_clock_gate u_used_gate (
    .clk     (clk),
    .enable  (!rst_n || (issue != take)),
    .scan_en (scan_en),
    .gclk    (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (issue) begin
      used <= used + 3'd1;
    end else begin
      used <= used - 3'd1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
    end else if (out_load) begin
      eg_valid <= refill && !hold_start;
    end
  end

  // eg_ready reaches this enable from the port through two gates
  pbuf_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (!rst_n || load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_start <= 1'b0;
      eg_end   <= 1'b0;
      eg_bytes <= '0;
      eg_queue <= '0;
    end else begin
      eg_start <= load_info.start;
      eg_end   <= load_info.last;
      eg_bytes <= load_info.bytes;
      eg_queue <= load_info.queue_number;
    end
  end

  always_ff @(posedge out_clk) begin
    eg_data  <= load_data;
    out_free <= load_info.free;
    out_cell <= load_info.index;
  end

  // cell return, one cycle after its last beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= take && out_free;
    end
  end

  // The returned cell loads only with a return, since the lists and the
  // free map read it only with freed.
  pbuf_clock_gate u_freed_cell_gate (
    .clk     (clk),
    .enable  (!rst_n || (take && out_free)),
    .scan_en (scan_en),
    .gclk    (freed_cell_clk)
  );

  always_ff @(posedge freed_cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_cell <= '0;
    end else begin
      freed_cell <= out_cell;
    end
  end

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_used_range: assert (used <= 3'(CAPACITY));
      a_queue_room: assert ((used - 3'(eg_valid)) <= 3'(DEPTH));
      a_queue_overflow: assert (!push || (fill < 3'(DEPTH)) || from_queue);
      a_cell_short: assert (cell_short == (cell_last && (cell_bytes <= 6'd16)));
      a_walk_select: assert (walk_select == {4{walk_cell[4:0]}});
    end
  end

endmodule
