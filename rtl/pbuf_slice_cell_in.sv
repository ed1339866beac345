module pbuf_slice_cell_in #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          cell_valid,
  input  logic          cell_first,
  input  logic [127:0]  cell_data,
  input  logic [QB-1:0] cell_queue,
  input  logic          cell_end,
  input  logic [5:0]    cell_bytes,

  input  logic          freed,
  input  logic [6:0]    freed_cell,

  output logic          beat_valid,
  output logic          beat_first,
  output logic [127:0]  beat_data,
  output logic [QB-1:0] beat_queue,
  output logic          beat_end,
  output logic [5:0]    beat_bytes,
  output logic [6:0]    beat_cell,

  output logic [7:0]    cells_used
);

  localparam int CELLS  = 128;
  localparam int GROUPS = 16;

  logic             beat_clk;
  logic             append;
  logic [CELLS-1:0] free_map;
  logic [CELLS-1:0] taken;
  logic [CELLS-1:0] returned;
  logic [CELLS-1:0] candidates;
  logic             alloc_valid;
  logic [6:0]       alloc_cell;
  logic [6:0]       alloc_next;

  logic [GROUPS-1:0] group_any;
  logic [2:0]        group_low [GROUPS];
  logic [3:0]        group_pick;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cell_valid;
    end
  end

  // The beat fields load only when a beat arrives, since every reader
  // qualifies them with beat_valid.
  pbuf_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (!rst_n || cell_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first <= 1'b0;
      beat_queue <= '0;
      beat_end   <= 1'b0;
      beat_bytes <= '0;
    end else begin
      beat_first <= cell_first;
      beat_queue <= cell_queue;
      beat_end   <= cell_end;
      beat_bytes <= cell_bytes;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= cell_data;
  end

  // both beats of a cell go to alloc_cell, which is taken with the second
  assign append    = beat_valid && !beat_first;
  assign beat_cell = alloc_cell;

  // free map
  always_comb begin
    taken    = '0;
    returned = '0;
    if (append) begin
      taken[alloc_cell] = 1'b1;
    end
    if (freed) begin
      returned[freed_cell] = 1'b1;
    end
  end

  assign candidates = free_map & ~taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= candidates | returned;
    end
  end

  // lowest free cell, found per group of eight and then across groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |candidates[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (candidates[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group_pick = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 4'(g);
      end
    end
  end

  assign alloc_next = {group_pick, group_low[group_pick]};

  // next free cell, held between the two beats of a cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b1;
      alloc_cell  <= '0;
    end else if (!(beat_valid && beat_first)) begin
      alloc_valid <= |group_any;
      alloc_cell  <= alloc_next;
    end
  end

  // cells held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_used <= '0;
    end else if (append && !freed) begin
      cells_used <= cells_used + 8'd1;
    end else if (freed && !append) begin
      cells_used <= cells_used - 8'd1;
    end
  end

  // checks
  logic first_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
    end else begin
      first_seen <= beat_valid && beat_first;
    end
  end

  // the top sends a cell only against credit, so a cell is always free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_cell_available: assert (!(beat_valid && beat_first) || alloc_valid);
      a_second_beat: assert (first_seen == (beat_valid && !beat_first));
      a_freed_in_use: assert (!freed || !free_map[freed_cell]);
    end
  end

endmodule
