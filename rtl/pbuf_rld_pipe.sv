module pbuf_rld_pipe #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // slot phase: high when the next cycle is a read slot
  output logic          read_next,

  // commands decided in this cycle
  input  logic          write_valid,
  input  logic [2:0]    write_bank,
  input  logic [11:0]   write_addr,
  input  logic          rd_valid,
  input  logic [2:0]    rd_bank,
  input  logic [11:0]   rd_addr,
  input  logic [1:0]    rd_port,
  input  logic [QB-1:0] rd_queue,
  input  logic          rd_end,
  input  logic [5:0]    rd_bytes,
  input  logic          rd_free,
  input  logic [7:0]    rd_free_word,
  input  logic          refresh_valid,
  input  logic [2:0]    refresh_bank,
  input  logic          tx_load,
  input  logic [127:0]  tx_data,

  // PHY
  output logic          rld_cmd_valid,
  output logic          rld_cmd_write,
  output logic [2:0]    rld_cmd_bank,
  output logic [11:0]   rld_cmd_addr,
  output logic          rld_ref_valid,
  output logic [2:0]    rld_ref_bank,
  output logic [127:0]  rld_wdata,
  input  logic          rld_rdata_valid,
  input  logic [127:0]  rld_rdata,

  // map word freed by the read issued in this cycle
  output logic          read_free,
  output logic [7:0]    read_free_word,
  output logic [1:0]    read_free_port,

  // returned beat with its tag, toward the repeaters
  output logic          ret_valid,
  output logic [1:0]    ret_slice,
  output logic          ret_first,
  output logic [127:0]  ret_data,
  output logic [QB-1:0] ret_queue,
  output logic          ret_end,
  output logic [5:0]    ret_bytes
);

  localparam int TW = QB + 9;

  logic          issue_read;
  logic          free_load;
  logic          free_clk;

  logic [TW-1:0] tag_fifo [16];
  logic [3:0]    tag_wr;
  logic [3:0]    tag_rd;
  logic [4:0]    tag_count;
  logic [TW-1:0] tag_head;
  logic          tag_pop;

  logic          north_valid;
  logic          north_first;
  logic [127:0]  north_data;
  logic          half;

  // The cycle that starts at the first edge after reset is a write slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next <= 1'b0;
    end else begin
      read_next <= !read_next;
    end
  end

  assign issue_read = read_next && rd_valid;

  // command and refresh registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rld_cmd_valid  <= 1'b0;
      rld_cmd_write  <= 1'b0;
      rld_cmd_bank   <= '0;
      rld_cmd_addr   <= '0;
      rld_ref_valid  <= 1'b0;
      rld_ref_bank   <= '0;
      read_free      <= 1'b0;
    end else begin
      if (read_next) begin
        rld_cmd_valid <= rd_valid;
        rld_cmd_write <= 1'b0;
        rld_cmd_bank  <= rd_bank;
        rld_cmd_addr  <= rd_addr;
      end else begin
        rld_cmd_valid <= write_valid;
        rld_cmd_write <= 1'b1;
        rld_cmd_bank  <= write_bank;
        rld_cmd_addr  <= write_addr;
      end
      rld_ref_valid  <= read_next && refresh_valid;
      rld_ref_bank   <= refresh_bank;
      read_free      <= free_load;
    end
  end

  // The freed word and port hold between frees, and the write wheel reads
  // them only with read_free.
  assign free_load = issue_read && rd_free;

  pbuf_clock_gate u_free_gate (
    .clk     (clk),
    .enable  (!rst_n || free_load),
    .scan_en (scan_en),
    .gclk    (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_free_word <= '0;
      read_free_port <= '0;
    end else begin
      read_free_word <= rd_free_word;
      read_free_port <= rd_port;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_load) begin
      rld_wdata <= tx_data;
    end
  end

  // tags of reads in flight, in command order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wr    <= '0;
      tag_rd    <= '0;
      tag_count <= '0;
    end else begin
      tag_wr    <= tag_wr + 4'(issue_read);
      tag_rd    <= tag_rd + 4'(tag_pop);
      tag_count <= tag_count + 5'(issue_read) - 5'(tag_pop);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_tag
    logic          tag_clk;
    logic [TW-1:0] tag;

    pbuf_clock_gate u_tag_gate (
      .clk     (clk),
      .enable  (issue_read && tag_wr == 4'(i)),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= {rd_port, rd_queue, rd_end, rd_bytes};
    end

    assign tag_fifo[i] = tag;
  end

  assign tag_head = tag_fifo[tag_rd];
  assign tag_pop  = north_valid && !north_first;

  // north edge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      north_first <= 1'b0;
      half        <= 1'b0;
    end else begin
      north_valid <= rld_rdata_valid;
      north_first <= rld_rdata_valid && !half;
      if (rld_rdata_valid) begin
        half <= !half;
      end
    end
  end

  always_ff @(posedge clk) begin
    north_data <= rld_rdata;
  end

  assign ret_valid = north_valid;
  assign ret_first = north_first;
  assign ret_data  = north_data;
  assign {ret_slice, ret_queue, ret_end, ret_bytes} = tag_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_tag_room: assert (!issue_read || tag_count < 5'd16 || tag_pop);
      a_beat_expected: assert (!north_valid || tag_count != '0);
    end
  end

endmodule
