`timescale 1ns/1ps

module pbuf_known_tb;

  localparam int QB = 5;
  localparam int QW = 7;
  localparam real CLK_PERIOD = 7.407;
  localparam real REG_PERIOD = 40.0;
  localparam int CYCLES = 5000;

  logic           clk = 1'b0;
  logic           reg_clk = 1'b0;
  logic           rst_n = 1'b1;
  logic           reg_rst_n = 1'b1;
  logic           scan_en = 1'b0;
  logic           test_mode = 1'b0;
  logic [20:0]    scan_in = '0;
  logic [20:0]    scan_out;

  logic           in_valid = 1'b0;
  logic           in_ready;
  logic [127:0]   in_data = '0;
  logic           in_start = 1'b0;
  logic           in_end = 1'b0;
  logic [5:0]     in_bytes = '0;
  logic [QW-1:0]  in_queue = '0;

  logic           eg0_valid, eg1_valid, eg2_valid, eg3_valid;
  logic           eg0_ready = 1'b1, eg1_ready = 1'b1, eg2_ready = 1'b1, eg3_ready = 1'b1;
  logic [127:0]   eg0_data, eg1_data, eg2_data, eg3_data;
  logic           eg0_start, eg1_start, eg2_start, eg3_start;
  logic           eg0_end, eg1_end, eg2_end, eg3_end;
  logic [4:0]     eg0_bytes, eg1_bytes, eg2_bytes, eg3_bytes;
  logic [QB-1:0]  eg0_queue, eg1_queue, eg2_queue, eg3_queue;

  logic           rld_cmd_valid;
  logic           rld_cmd_write;
  logic [2:0]     rld_cmd_bank;
  logic [11:0]    rld_cmd_addr;
  logic           rld_ref_valid;
  logic [2:0]     rld_ref_bank;
  logic [127:0]   rld_wdata;
  logic           rld_rdata_valid = 1'b0;
  logic [127:0]   rld_rdata = '0;

  logic [143:0]   pt_in = '0;
  logic [143:0]   pt_out;

  logic           cfg_req = 1'b0;
  logic           cfg_write = 1'b0;
  logic [7:0]     cfg_addr = '0;
  logic [31:0]    cfg_wdata = '0;
  logic           cfg_ack;
  logic [31:0]    cfg_rdata;

  pbuf dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // Both resets fall before the first clock edge, so that they act on the
  // flops at once, and are held for their minimum lengths.
  initial begin
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(4 * REG_PERIOD) reg_rst_n = 1'b1;
    #(4 * REG_PERIOD) rst_n = 1'b1;
  end

  int checked = 0;
  int unknown = 0;
  int refreshes = 0;

  task automatic judge(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 20)
          $display("KNOWN FAIL %s[%0d] is %b at %0t", name, bit_index, value[bit_index], $time);
        break;
      end
    end
  endtask

  // Checks start four reg_clk cycles after the later release, which covers
  // both reset synchronizers and the register port's acknowledge path.
  initial begin
    $timeformat(-9, 1, " ns", 12);
    #2;
    wait (rst_n && reg_rst_n);
    #(4 * REG_PERIOD);
    repeat (CYCLES) begin
      @(negedge clk);
      // control outputs, without rld_wdata, egK_data, cfg_rdata, pt_out and scan_out
      judge("in_ready", in_ready, 1);
      judge("eg0_valid", eg0_valid, 1);
      judge("eg0_start", eg0_start, 1);
      judge("eg0_end", eg0_end, 1);
      judge("eg0_bytes", eg0_bytes, 5);
      judge("eg0_queue", eg0_queue, QB);
      judge("eg1_valid", eg1_valid, 1);
      judge("eg1_start", eg1_start, 1);
      judge("eg1_end", eg1_end, 1);
      judge("eg1_bytes", eg1_bytes, 5);
      judge("eg1_queue", eg1_queue, QB);
      judge("eg2_valid", eg2_valid, 1);
      judge("eg2_start", eg2_start, 1);
      judge("eg2_end", eg2_end, 1);
      judge("eg2_bytes", eg2_bytes, 5);
      judge("eg2_queue", eg2_queue, QB);
      judge("eg3_valid", eg3_valid, 1);
      judge("eg3_start", eg3_start, 1);
      judge("eg3_end", eg3_end, 1);
      judge("eg3_bytes", eg3_bytes, 5);
      judge("eg3_queue", eg3_queue, QB);
      judge("rld_cmd_valid", rld_cmd_valid, 1);
      judge("rld_cmd_write", rld_cmd_write, 1);
      judge("rld_cmd_bank", rld_cmd_bank, 3);
      judge("rld_cmd_addr", rld_cmd_addr, 12);
      judge("rld_ref_valid", rld_ref_valid, 1);
      judge("rld_ref_bank", rld_ref_bank, 3);
      judge("cfg_ack", cfg_ack, 1);
      refreshes += (rld_ref_valid === 1'b1);
      checked++;
    end
    $display("KNOWN cycles %0d, refreshes %0d, unknown samples %0d, at %0t", checked, refreshes, unknown, $time);
    if (unknown)
      $display("RESULT FAIL %0d unknown samples of control outputs", unknown);
    else
      $display("RESULT PASS");
    $finish;
  end

  initial begin
    #(2 * CYCLES * CLK_PERIOD + 2000);
    $display("RESULT FAIL watchdog");
    $finish;
  end

endmodule
