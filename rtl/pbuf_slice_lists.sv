module pbuf_slice_lists #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [QB-1:0]       beat_queue,
  input  logic                beat_end,
  input  logic [5:0]          beat_bytes,
  input  logic [6:0]          beat_cell,

  input  logic                pick,
  input  logic [QB-1:0]       pick_queue,

  input  logic [6:0]          walk_cell,
  input  logic [3:0][4:0]     walk_select,
  input  logic [QB-1:0]       walk_queue,
  input  logic                finish,
  output logic [6:0]          walk_next,
  output logic                walk_end,
  output logic [5:0]          walk_bytes,

  output logic [QUEUES-1:0]   queue_ready,
  output logic [QUEUES*7-1:0] queue_head
);

  localparam int CELLS = 128;

  logic       arrive;
  logic       sample_clk;
  logic       append;
  logic       link_write;
  logic [6:0] link_cell;
  logic       link_valid;

  logic [6:0] next_cell  [CELLS];
  logic       cell_end   [CELLS];
  logic [5:0] cell_bytes [CELLS];

  logic [6:0] quarter_next  [4];
  logic       quarter_end   [4];
  logic [5:0] quarter_bytes [4];

  logic [6:0] tail     [QUEUES];
  logic       nonempty [QUEUES];

  logic finish_last;
  logic finish_append;
  logic finish_empties;

  assign arrive = beat_valid && beat_first;
  assign append = beat_valid && !beat_first;

  // The walker finishing at the tail empties the list, unless a cell of the
  // same queue is appended in that cycle, which then becomes the head.
  assign finish_last    = finish && (tail[walk_queue] == walk_cell);
  assign finish_append  = append && (beat_queue == walk_queue);
  assign finish_empties = finish_last && !finish_append;

  // The tail and list state are sampled on the first beat, so the link
  // write on the second beat runs from flops into the clock gates.
  pbuf_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (!rst_n || arrive),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_cell  <= '0;
      link_valid <= 1'b0;
    end else begin
      link_cell  <= tail[beat_queue];
      link_valid <= nonempty[beat_queue] && !(finish_empties && (walk_queue == beat_queue));
    end
  end

  assign link_write = append && link_valid;

  // per-cell link and info, gated per cell
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    logic       link_clk;
    logic       info_clk;
    logic [6:0] link;
    logic       last;
    logic [5:0] bytes;

    pbuf_clock_gate u_link_gate (
      .clk     (clk),
      .enable  (link_write && (link_cell == 7'(c))),
      .scan_en (scan_en),
      .gclk    (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= beat_cell;
    end

    pbuf_clock_gate u_info_gate (
      .clk     (clk),
      .enable  (append && (beat_cell == 7'(c))),
      .scan_en (scan_en),
      .gclk    (info_clk)
    );

    always_ff @(posedge info_clk) begin
      last  <= beat_end;
      bytes <= beat_bytes;
    end

    assign next_cell[c]  = link;
    assign cell_end[c]   = last;
    assign cell_bytes[c] = bytes;
  end

  // The walker's cell is looked up by quarters of the cells, each quarter
  // with a copy of the low bits of its own, since one register would drive
  // near a thousand mux inputs.
  for (genvar g = 0; g < 4; g++) begin : g_quarter
    assign quarter_next[g]  = next_cell[32 * g + 32'(walk_select[g])];
    assign quarter_end[g]   = cell_end[32 * g + 32'(walk_select[g])];
    assign quarter_bytes[g] = cell_bytes[32 * g + 32'(walk_select[g])];
  end

  assign walk_next  = quarter_next[walk_cell[6:5]];
  assign walk_end   = quarter_end[walk_cell[6:5]];
  assign walk_bytes = quarter_bytes[walk_cell[6:5]];

  // per-queue state
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       appended;
    logic       completed;
    logic       picked;
    logic       finished;
    logic       at_tail;
    logic       head_load;
    logic       count_load;
    logic       tail_clk;
    logic       head_clk;
    logic       count_clk;
    logic [6:0] head_cell;
    logic [6:0] tail_cell;
    logic       occupied;
    logic [7:0] count;
    logic       ready;

    assign appended  = append && (beat_queue == QB'(q));
    assign completed = appended && beat_end;
    assign picked    = pick && (pick_queue == QB'(q));
    assign finished  = finish && (walk_queue == QB'(q));

    // The tail is compared per queue rather than taken from finish_last,
    // whose path through the tail mux would make the head enable deep.
    assign at_tail = (tail_cell == walk_cell);

    // tail
    pbuf_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (!rst_n || appended),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_cell <= '0;
      end else begin
        tail_cell <= beat_cell;
      end
    end

    // head
    assign head_load = (appended && !link_valid) || (finished && (!at_tail || appended));

    pbuf_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (!rst_n || head_load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_cell <= '0;
      end else if (finished && !at_tail) begin
        head_cell <= walk_next;
      end else begin
        head_cell <= beat_cell;
      end
    end

    // occupied, a single flop and too small for a gate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied <= 1'b0;
      end else if (appended) begin
        occupied <= 1'b1;
      end else if (finished && at_tail) begin
        occupied <= 1'b0;
      end
    end

    // Packet count and ready open on any pick while the queue is ready,
    // since the decoded pick comes through the arbiter and is too deep for
    // an enable. Picks of other queues hold the count.
    assign count_load = completed || (pick && ready);

    pbuf_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (!rst_n || count_load),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (completed && !picked) begin
        count <= count + 8'd1;
      end else if (picked && !completed) begin
        count <= count - 8'd1;
      end
    end

    // registered so the arbiter starts from a flop
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        ready <= 1'b0;
      end else begin
        ready <= completed || ((count != 8'd0) && !(picked && (count == 8'd1)));
      end
    end

    assign tail[q]     = tail_cell;
    assign nonempty[q] = occupied;

    assign queue_ready[q]       = ready;
    assign queue_head[7*q +: 7] = head_cell;

    // checks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else begin
        a_pick_ready: assert (!picked || (count != 8'd0));
        a_one_head_write: assert (!(appended && !link_valid && finished));
        a_count_range: assert (count <= 8'd128);
        a_ready_count: assert (ready == (count != 8'd0));
      end
    end
  end

endmodule
