module pbuf_map_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // word writes from the write wheel
  input  logic        word_valid,
  input  logic [7:0]  word_addr,
  input  logic [63:0] word_data,
  input  logic        word_header,
  input  logic [1:0]  word_port,
  output logic        word_pop,

  // link writes from the order lists
  input  logic        link_valid,
  input  logic [7:0]  link_addr,
  input  logic [7:0]  link_packet,

  // write port as it stands this cycle
  output logic        pin_header,
  output logic [7:0]  pin_addr,
  output logic [1:0]  pin_port,

  // read requests, list side first
  input  logic        list_req,
  input  logic [7:0]  list_addr,
  input  logic [1:0]  list_tag,
  output logic        list_grant,
  input  logic        sched_req,
  input  logic [7:0]  sched_addr,
  input  logic [2:0]  sched_tag,
  output logic        sched_grant,

  // read data, two cycles after the grant
  output logic        land_list,
  output logic        land_sched,
  output logic [2:0]  land_tag,
  output logic [7:0]  land_word,
  output logic [63:0] land_data
);

  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic        wr_header;
  logic [1:0]  wr_port;
  logic        write_load;
  logic        write_clk;

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        list_clash;
  logic        sched_clash;

  logic        sampled_list;
  logic        sampled_sched;
  logic [2:0]  sampled_tag;
  logic [7:0]  sampled_word;
  logic [63:0] merge_mask;
  logic        land_load;
  logic        land_clk;

  logic [63:0] ram_data;

  // write port: a link goes ahead of the word queue
  assign word_pop = word_valid && !link_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= link_valid || word_valid;
    end
  end

  // A link is asked for only while a header is on the write port, so the
  // header flag stands in for link_valid, which settles later.
  assign write_load = pin_header || word_valid;

  pbuf_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (!rst_n || write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_header <= 1'b0;
      wr_port   <= '0;
      wr_addr   <= '0;
    end else begin
      wr_header <= !link_valid && word_valid && word_header;
      wr_port   <= word_port;
      wr_addr   <= link_valid ? link_addr : word_addr;
    end
  end

  always_ff @(posedge write_clk) begin
    if (link_valid) begin
      wr_data <= {26'd0, link_packet, 30'd0};
      wr_mask <= {26'd0, 8'hFF, 30'd0};
    end else begin
      wr_data <= word_data;
      wr_mask <= '1;
    end
  end

  assign pin_header = wr_en && wr_header;
  assign pin_addr   = wr_addr;
  assign pin_port   = wr_port;

  // A read of the word being written at this edge waits a cycle.
  assign list_clash  = wr_en && list_addr == wr_addr;
  assign sched_clash = wr_en && sched_addr == wr_addr;
  assign list_grant  = list_req && !list_clash;
  assign sched_grant = sched_req && !sched_clash && !list_grant;
  assign rd_en       = list_grant || sched_grant;
  assign rd_addr     = list_grant ? list_addr : sched_addr;

  pbuf_sram_2p u_ram_lo (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[31:0]),
    .wr_mask (wr_mask[31:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (ram_data[31:0])
  );

  pbuf_sram_2p u_ram_hi (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:32]),
    .wr_mask (wr_mask[63:32]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (ram_data[63:32])
  );

  // The read in flight stays on the free clock, since its address and tag
  // could only be gated by the read grant, which settles late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_list  <= 1'b0;
      sampled_sched <= 1'b0;
      sampled_tag   <= '0;
      sampled_word  <= '0;
      land_list     <= 1'b0;
      land_sched    <= 1'b0;
    end else begin
      sampled_list  <= list_grant;
      sampled_sched <= sched_grant;
      sampled_tag   <= list_grant ? {1'b0, list_tag} : sched_tag;
      sampled_word  <= rd_addr;
      land_list     <= sampled_list;
      land_sched    <= sampled_sched;
    end
  end

  // landed read
  assign land_load = sampled_list || sampled_sched;

  pbuf_clock_gate u_land_gate (
    .clk     (clk),
    .enable  (!rst_n || land_load),
    .scan_en (scan_en),
    .gclk    (land_clk)
  );

  always_ff @(posedge land_clk or negedge rst_n) begin
    if (!rst_n) begin
      land_tag  <= '0;
      land_word <= '0;
    end else begin
      land_tag  <= sampled_tag;
      land_word <= sampled_word;
    end
  end

  // A write performed at the edge that lands the read data is merged in,
  // so the landed word is never older than the store. The macro output goes
  // through this one mux only.
  assign merge_mask = (wr_en && wr_addr == sampled_word) ? wr_mask : '0;

  always_ff @(posedge land_clk) begin
    land_data <= (ram_data & ~merge_mask) | (wr_data & merge_mask);
  end

  // no port reads and writes one address in a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_port_clash: assert (!(rd_en && wr_en && rd_addr == wr_addr));
    end
  end

endmodule
