module pbuf_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        request_core;
  logic        ack_core;
  logic [31:0] read_data;

  // request register
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // The access fields are loaded as the request rises and held until the
  // next one. They have no reset, so a register-port reset during a core
  // access cannot change the address or direction under it.
  always_ff @(posedge reg_clk) begin
    if (cfg_req && !request) begin
      reg_write <= cfg_write;
      reg_addr  <= cfg_addr;
      reg_wdata <= cfg_wdata;
    end
  end

  // request into the core
  pbuf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // core acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_core <= 1'b0;
    end else begin
      ack_core <= request_core;
    end
  end

  assign reg_access = request_core && !ack_core;

  // read data
  always_ff @(posedge clk) begin
    if (reg_access) begin
      read_data <= reg_rdata;
    end
  end

  assign cfg_rdata = read_data;

  // acknowledge back to the register port
  pbuf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_core),
    .q     (cfg_ack)
  );

endmodule
