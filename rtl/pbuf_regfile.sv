module pbuf_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        cfg_enable,
  output logic        cfg_eg_enable,
  output logic [2:0]  cfg_row_cycle,
  output logic [15:0] cfg_refresh_interval,
  output logic        cfg_interval_set,
  output logic [35:0] cfg_port_limit,

  input  logic        ev_cell_in,
  input  logic [3:0]  ev_cell_out,
  input  logic        ev_drop_long,
  input  logic        ev_drop_framing,
  input  logic        ev_drop_bytes,
  input  logic        ev_drop_limit,
  input  logic        ev_forced_refresh,

  input  logic [8:0]  st_free_words,
  input  logic [3:0]  st_list_nonempty,
  input  logic [31:0] st_occupancy
);

  localparam logic [5:0] CTRL             = 6'h00;
  localparam logic [5:0] ROW_CYCLE        = 6'h01;
  localparam logic [5:0] REFRESH_INTERVAL = 6'h02;
  localparam logic [5:0] PORT_LIMIT0      = 6'h03;
  localparam logic [5:0] PORT_LIMIT1      = 6'h04;
  localparam logic [5:0] PORT_LIMIT2      = 6'h05;
  localparam logic [5:0] PORT_LIMIT3      = 6'h06;
  localparam logic [5:0] CELLS_IN         = 6'h08;
  localparam logic [5:0] CELLS_OUT        = 6'h09;
  localparam logic [5:0] DROP_LONG        = 6'h0A;
  localparam logic [5:0] DROP_FRAMING     = 6'h0B;
  localparam logic [5:0] DROP_BYTES       = 6'h0C;
  localparam logic [5:0] DROP_LIMIT       = 6'h0D;
  localparam logic [5:0] FORCED_REFRESH   = 6'h0E;
  localparam logic [5:0] STATUS           = 6'h0F;
  localparam logic [5:0] OCCUPANCY        = 6'h10;

  localparam int COUNTERS = 7;

  logic [5:0]  word;
  logic        write_now;
  logic        ctrl_write;
  logic        row_cycle_write;
  logic        interval_write;
  logic        ctrl_clk;
  logic        row_cycle_clk;
  logic        interval_clk;
  logic [2:0]  row_cycle_clamped;
  logic [15:0] refresh_clamped;
  logic [2:0]  cells_out_step;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][2:0]  count_step;
  logic [COUNTERS-1:0][31:0] count;

  logic [31:0] cells_in;
  logic [31:0] cells_out;
  logic [31:0] drop_long;
  logic [31:0] drop_framing;
  logic [31:0] drop_bytes;
  logic [31:0] drop_limit;
  logic [31:0] forced_refresh;

  // byte lanes are not decoded
  logic [1:0] unused_byte_offset;

  assign unused_byte_offset = reg_addr[1:0];
  assign word               = reg_addr[7:2];
  assign write_now          = reg_access && reg_write;

  // clamps apply to the whole written word
  always_comb begin
    if (reg_wdata < 32'd2) begin
      row_cycle_clamped = 3'd2;
    end else if (reg_wdata > 32'd6) begin
      row_cycle_clamped = 3'd6;
    end else begin
      row_cycle_clamped = reg_wdata[2:0];
    end
  end

  always_comb begin
    if (reg_wdata < 32'd64) begin
      refresh_clamped = 16'd64;
    end else if (reg_wdata > 32'h0000_FFFF) begin
      refresh_clamped = 16'hFFFF;
    end else begin
      refresh_clamped = reg_wdata[15:0];
    end
  end

  // Every gate of the file is also open while the reset is low. The
  // simulator can start with the core reset already low and never see it
  // fall, and then it applies the reset values only at a clock edge.
  assign ctrl_write      = write_now && word == CTRL;
  assign row_cycle_write = write_now && word == ROW_CYCLE;
  assign interval_write  = write_now && word == REFRESH_INTERVAL;

  pbuf_clock_gate u_ctrl_gate (
    .clk     (clk),
    .enable  (ctrl_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 1'b1;
      cfg_eg_enable <= 1'b1;
    end else begin
      cfg_enable    <= reg_wdata[0];
      cfg_eg_enable <= reg_wdata[1];
    end
  end

  pbuf_clock_gate u_row_cycle_gate (
    .clk     (clk),
    .enable  (row_cycle_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (row_cycle_clk)
  );

  always_ff @(posedge row_cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_row_cycle <= 3'd3;
    end else begin
      cfg_row_cycle <= row_cycle_clamped;
    end
  end

  pbuf_clock_gate u_interval_gate (
    .clk     (clk),
    .enable  (interval_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_refresh_interval <= 16'd2048;
    end else begin
      cfg_refresh_interval <= refresh_clamped;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_limit
    logic       limit_write;
    logic       limit_clk;
    logic [8:0] limit;

    assign limit_write = write_now && word == PORT_LIMIT0 + 6'(p);

    pbuf_clock_gate u_limit_gate (
      .clk     (clk),
      .enable  (limit_write || !rst_n),
      .scan_en (scan_en),
      .gclk    (limit_clk)
    );

    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit <= 9'd256;
      end else begin
        limit <= reg_wdata[8:0];
      end
    end

    assign cfg_port_limit[9 * p +: 9] = limit;
  end

  // The refresh starts a new round in the cycle after the interval changes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_interval_set <= 1'b0;
    end else begin
      cfg_interval_set <= interval_write && refresh_clamped != cfg_refresh_interval;
    end
  end

  // event counters
  assign cells_out_step = 3'(ev_cell_out[0]) + 3'(ev_cell_out[1]) + 3'(ev_cell_out[2]) + 3'(ev_cell_out[3]);

  assign count_event = {ev_forced_refresh, ev_drop_limit, ev_drop_bytes, ev_drop_framing, ev_drop_long, |ev_cell_out, ev_cell_in};
  assign count_step  = {3'(ev_forced_refresh), 3'(ev_drop_limit), 3'(ev_drop_bytes), 3'(ev_drop_framing), 3'(ev_drop_long), cells_out_step, 3'(ev_cell_in)};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    pbuf_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (count_event[k] || !rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'(count_step[k]);
      end
    end

    assign count[k] = value;
  end

  assign cells_in       = count[0];
  assign cells_out      = count[1];
  assign drop_long      = count[2];
  assign drop_framing   = count[3];
  assign drop_bytes     = count[4];
  assign drop_limit     = count[5];
  assign forced_refresh = count[6];

  // read
  always_comb begin
    case (word)
      CTRL:             reg_rdata = {30'd0, cfg_eg_enable, cfg_enable};
      ROW_CYCLE:        reg_rdata = {29'd0, cfg_row_cycle};
      REFRESH_INTERVAL: reg_rdata = {16'd0, cfg_refresh_interval};
      PORT_LIMIT0:      reg_rdata = {23'd0, cfg_port_limit[8:0]};
      PORT_LIMIT1:      reg_rdata = {23'd0, cfg_port_limit[17:9]};
      PORT_LIMIT2:      reg_rdata = {23'd0, cfg_port_limit[26:18]};
      PORT_LIMIT3:      reg_rdata = {23'd0, cfg_port_limit[35:27]};
      CELLS_IN:         reg_rdata = cells_in;
      CELLS_OUT:        reg_rdata = cells_out;
      DROP_LONG:        reg_rdata = drop_long;
      DROP_FRAMING:     reg_rdata = drop_framing;
      DROP_BYTES:       reg_rdata = drop_bytes;
      DROP_LIMIT:       reg_rdata = drop_limit;
      FORCED_REFRESH:   reg_rdata = forced_refresh;
      STATUS:           reg_rdata = {12'd0, st_list_nonempty, 7'd0, st_free_words};
      OCCUPANCY:        reg_rdata = st_occupancy;
      default:          reg_rdata = 32'd0;
    endcase
  end

endmodule
