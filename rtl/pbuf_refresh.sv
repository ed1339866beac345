module pbuf_refresh (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] interval,
  input  logic        interval_set,
  input  logic        read_next,

  input  logic [7:0]  free_next,
  input  logic [7:0]  pending_mask,
  input  logic [7:0]  head_mask,

  output logic [7:0]  protect,
  output logic        refresh_valid,
  output logic [2:0]  refresh_bank,
  output logic [7:0]  refresh_mask,
  output logic        ev_forced
);

  // round state, seen from the slot decided in this cycle
  logic [15:0] cycles_left;
  logic        counting;
  logic [7:0]  unrefreshed;
  logic        forced;

  logic        round_start;
  logic [15:0] left_now;
  logic [7:0]  unrefreshed_now;
  logic [7:0]  unrefreshed_after;
  logic [3:0]  unrefreshed_count;
  logic [4:0]  slots_needed;
  logic        forced_next;

  logic [7:0]  claimable;
  logic [7:0]  preferred;
  logic [7:0]  choice;
  logic [7:0]  choice_onehot;

  // A change of the interval register starts a new round, so a shorter
  // interval takes effect at once. Both terms come from flops, which keeps
  // the round's start off the long way to the bank timers.
  assign round_start     = !counting || interval_set;
  assign left_now        = round_start ? interval : cycles_left;
  assign unrefreshed_now = round_start ? 8'hFF : unrefreshed;

  always_comb begin
    unrefreshed_count = '0;
    for (int b = 0; b < 8; b++) begin
      unrefreshed_count = unrefreshed_count + 4'(unrefreshed_now[b]);
    end
  end

  // The force is decided in the write slot before each read slot, where
  // left_now counts from the write slot, so floor(left_now / 2) read slots
  // are left. It starts three read slots early, which covers banks still
  // held by commands issued before it (up to a read at a row cycle of six).
  assign slots_needed = {unrefreshed_count, 1'b1} + 5'd6;
  assign forced_next  = !read_next && unrefreshed_count != '0 && left_now != 16'd1
                     && left_now <= 16'(slots_needed);

  // While forced, the banks still to refresh take no new read or write, and
  // each read slot refreshes one that is free. Otherwise the refresh keeps
  // off every bank that the pick or the next admission may need, so the two
  // never meet.
  assign claimable = protect & free_next;
  assign preferred = unrefreshed_now & free_next & ~pending_mask & ~head_mask;
  assign choice    = forced ? claimable : preferred;

  assign choice_onehot = choice & (~choice + 8'd1);

  always_comb begin
    refresh_bank = '0;
    for (int b = 7; b >= 0; b--) begin
      if (choice_onehot[b]) begin
        refresh_bank = 3'(b);
      end
    end
  end

  assign refresh_valid     = read_next && choice != '0;
  assign refresh_mask      = read_next ? choice_onehot : '0;
  assign unrefreshed_after = refresh_valid ? unrefreshed_now & ~choice_onehot : unrefreshed_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_left   <= '0;
      counting      <= 1'b0;
      unrefreshed   <= '0;
      forced        <= 1'b0;
      protect       <= '0;
      ev_forced     <= 1'b0;
    end else begin
      cycles_left   <= left_now - 16'd1;
      counting      <= left_now != 16'd1;
      unrefreshed   <= unrefreshed_after;
      ev_forced     <= refresh_valid && forced;
      if (!read_next) begin
        forced  <= forced_next;
        protect <= forced_next ? unrefreshed_now : '0;
      end else begin
        protect <= forced ? unrefreshed_after : '0;
      end
    end
  end

  // the round counter's flag follows the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_counting: assert (counting == (cycles_left != '0));
    end
  end

endmodule
