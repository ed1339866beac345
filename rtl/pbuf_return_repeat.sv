module pbuf_return_repeat #(
  parameter int          QUEUES = 32,
  parameter int          QB     = $clog2(QUEUES),
  parameter logic [1:0]  SLICE  = 2'd0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // returned beat from the north edge register
  input  logic          ret_valid,
  input  logic [1:0]    ret_slice,
  input  logic          ret_first,
  input  logic [127:0]  ret_data,
  input  logic [QB-1:0] ret_queue,
  input  logic          ret_end,
  input  logic [5:0]    ret_bytes,
  input  logic          eg_enable,

  // slice inputs
  output logic          cell_valid,
  output logic          cell_first,
  output logic [127:0]  cell_data,
  output logic [QB-1:0] cell_queue,
  output logic          cell_end,
  output logic [5:0]    cell_bytes,
  output logic          ctl_eg_enable,

  // slice outputs, captured beside the slice
  input  logic          credit_return,
  input  logic [7:0]    stat_cells_used,
  output logic          credit,
  output logic [7:0]    cells_used
);

  logic mine;
  logic beat_clk;

  assign mine = ret_valid && ret_slice == SLICE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid    <= 1'b0;
      ctl_eg_enable <= 1'b0;
      credit        <= 1'b0;
      cells_used    <= '0;
    end else begin
      cell_valid    <= mine;
      ctl_eg_enable <= eg_enable;
      credit        <= credit_return;
      cells_used    <= stat_cells_used;
    end
  end

  // this slice's beats only
  pbuf_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (!rst_n || mine),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_first <= 1'b0;
      cell_queue <= '0;
      cell_end   <= 1'b0;
      cell_bytes <= '0;
    end else begin
      cell_first <= ret_first;
      cell_queue <= ret_queue;
      cell_end   <= ret_end;
      cell_bytes <= ret_bytes;
    end
  end

  always_ff @(posedge beat_clk) begin
    cell_data <= ret_data;
  end

endmodule
