module pbuf_bank_timers (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [2:0] row_cycle,

  input  logic       write_valid,
  input  logic [2:0] write_bank,
  input  logic       pick_valid,
  input  logic [7:0] pick_mask,
  input  logic [7:0] refresh_mask,

  output logic [7:0] free_next,
  output logic [7:0] free_pick
);

  // Each timer holds the cycles left until its bank takes a command again.
  // A timer is loaded when its command is decided, so a write (decided a
  // cycle ahead), a refresh (a cycle ahead and half a cycle late) and a read
  // (picked three cycles ahead) load trc, trc + 1 and trc + 2.
  logic [3:0] timer [8];
  logic [3:0] load_write;
  logic [3:0] load_refresh;
  logic [3:0] load_pick;

  assign load_write   = {1'b0, row_cycle};
  assign load_refresh = {1'b0, row_cycle} + 4'd1;
  assign load_pick    = {1'b0, row_cycle} + 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        timer[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (pick_valid && pick_mask[b]) begin
          timer[b] <= load_pick;
        end else if (refresh_mask[b]) begin
          timer[b] <= load_refresh;
        end else if (write_valid && write_bank == 3'(b)) begin
          timer[b] <= load_write;
        end else if (timer[b] != '0) begin
          timer[b] <= timer[b] - 4'd1;
        end
      end
    end
  end

  // free next cycle (write and refresh), free three cycles on (pick)
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      free_next[b] = timer[b] <= 4'd1;
      free_pick[b] = timer[b] <= 4'd3;
    end
  end

  // one command per bank per decision cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (pick_valid) begin
        a_pick_refresh: assert ((pick_mask & refresh_mask) == '0);
      end
      if (write_valid) begin
        a_pick_write: assert (!(pick_valid && pick_mask[write_bank]));
        a_refresh_write: assert (!refresh_mask[write_bank]);
      end
      a_refresh_one: assert ((refresh_mask & (refresh_mask - 8'd1)) == '0);
    end
  end

endmodule
