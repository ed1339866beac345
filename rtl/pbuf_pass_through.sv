module pbuf_pass_through (
  input  logic         clk,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  logic [143:0] middle;

  pbuf_pt_stage #(
    .WIDTH (144)
  ) u_stage1 (
    .clk (clk),
    .d   (pt_in),
    .q   (middle)
  );

  pbuf_pt_stage #(
    .WIDTH (144)
  ) u_stage2 (
    .clk (clk),
    .d   (middle),
    .q   (pt_out)
  );

endmodule
