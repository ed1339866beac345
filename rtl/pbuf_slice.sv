module pbuf_slice #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          cell_valid,
  input  logic          cell_first,
  input  logic [127:0]  cell_data,
  input  logic [QB-1:0] cell_queue,
  input  logic          cell_end,
  input  logic [5:0]    cell_bytes,
  output logic          credit_return,
  input  logic          ctl_eg_enable,
  output logic [7:0]    stat_cells_used,

  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [127:0]  eg_data,
  output logic          eg_start,
  output logic          eg_end,
  output logic [4:0]    eg_bytes,
  output logic [QB-1:0] eg_queue
);

  logic          beat_valid;
  logic          beat_first;
  logic [127:0]  beat_data;
  logic [QB-1:0] beat_queue;
  logic          beat_end;
  logic [5:0]    beat_bytes;
  logic [6:0]    beat_cell;

  logic                freed;
  logic [6:0]          freed_cell;
  logic [QUEUES-1:0]   queue_ready;
  logic [QUEUES*7-1:0] queue_head;
  logic                pick;
  logic [QB-1:0]       pick_queue;
  logic [6:0]          walk_cell;
  logic [3:0][4:0]     walk_select;
  logic [QB-1:0]       walk_queue;
  logic                finish;
  logic [6:0]          walk_next;
  logic                walk_end;
  logic [5:0]          walk_bytes;

  logic         wr_en;
  logic [7:0]   wr_addr;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;

  // chains are stitched in the layout
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  pbuf_slice_cell_in #(
    .QUEUES (QUEUES),
    .QB     (QB)
  ) u_cell_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cell_valid (cell_valid),
    .cell_first (cell_first),
    .cell_data  (cell_data),
    .cell_queue (cell_queue),
    .cell_end   (cell_end),
    .cell_bytes (cell_bytes),
    .freed      (freed),
    .freed_cell (freed_cell),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .beat_queue (beat_queue),
    .beat_end   (beat_end),
    .beat_bytes (beat_bytes),
    .beat_cell  (beat_cell),
    .cells_used (stat_cells_used)
  );

  pbuf_slice_lists #(
    .QUEUES (QUEUES),
    .QB     (QB)
  ) u_lists (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_queue  (beat_queue),
    .beat_end    (beat_end),
    .beat_bytes  (beat_bytes),
    .beat_cell   (beat_cell),
    .pick        (pick),
    .pick_queue  (pick_queue),
    .walk_cell   (walk_cell),
    .walk_select (walk_select),
    .walk_queue  (walk_queue),
    .finish      (finish),
    .walk_next   (walk_next),
    .walk_end    (walk_end),
    .walk_bytes  (walk_bytes),
    .queue_ready (queue_ready),
    .queue_head  (queue_head)
  );

  pbuf_slice_egress #(
    .QUEUES (QUEUES),
    .QB     (QB)
  ) u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ctl_eg_enable (ctl_eg_enable),
    .queue_ready   (queue_ready),
    .queue_head    (queue_head),
    .pick          (pick),
    .pick_queue    (pick_queue),
    .walk_cell     (walk_cell),
    .walk_select   (walk_select),
    .walk_queue    (walk_queue),
    .finish        (finish),
    .walk_next     (walk_next),
    .walk_end      (walk_end),
    .walk_bytes    (walk_bytes),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .freed         (freed),
    .freed_cell    (freed_cell),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_start      (eg_start),
    .eg_end        (eg_end),
    .eg_bytes      (eg_bytes),
    .eg_queue      (eg_queue)
  );

  assign credit_return = freed;

  // cell buffer, 32 bits of every beat per sram at address {cell, beat}
  assign wr_en   = beat_valid;
  assign wr_addr = {beat_cell, !beat_first};

  pbuf_sram_2p u_cell_ram0 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (beat_data[31:0]),
    .wr_mask ('1),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[31:0])
  );

  pbuf_sram_2p u_cell_ram1 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (beat_data[63:32]),
    .wr_mask ('1),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:32])
  );

  pbuf_sram_2p u_cell_ram2 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (beat_data[95:64]),
    .wr_mask ('1),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[95:64])
  );

  pbuf_sram_2p u_cell_ram3 (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (beat_data[127:96]),
    .wr_mask ('1),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[127:96])
  );

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_sram_port_clash: assert (!(wr_en && rd_en && (wr_addr == rd_addr)));
    end
  end

endmodule
