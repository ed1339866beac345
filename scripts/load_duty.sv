// Registers that the RTL loads in every cycle are counted under the enable
// that a gate would take. The names are those of the release 1.2 RTL, so
// this file builds only against it.

// ingress buffer entries
module ingress_loads (
  input logic       clk,
  input logic       alloc,
  input logic [1:0] wr_ptr,
  input logic       second_open,
  input logic [1:0] cell_entry
);
  for (genvar e = 0; e < 4; e++) begin : g_entry
    duty_count #(.GROUP("ingress_entries"), .FLOPS(163)) u_first (
      .clk (clk), .enable (alloc && wr_ptr == 2'(e)));
    duty_count #(.GROUP("ingress_entries"), .FLOPS(128)) u_second (
      .clk (clk), .enable (second_open && cell_entry == 2'(e)));
  end
endmodule

// scheduler contexts
module scheduler_loads (
  input logic       clk,
  input logic       admit_any,
  input logic [7:0] slot_pick,
  input logic [7:0] picked,
  input logic [7:0] switch_wait,
  input logic [7:0] land_here,
  input logic [7:0] have_next,
  input logic [7:0] req_free,
  input logic       read_next,
  input logic [7:0] ctx_valid,
  input logic [7:0] req_valid
);
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic admitted;
    logic switched;
    logic may_pick;

    assign admitted = admit_any && slot_pick[c];
    assign switched = switch_wait[c] && land_here[c];

    // The issue decision (picked) is too late for a gate, so the walk and
    // bank registers are also counted under a context that may be picked.
    assign may_pick = read_next && ctx_valid[c] && req_valid[c];

    duty_count #(.GROUP("scheduler_contexts"), .FLOPS(19)) u_admit (
      .clk (clk), .enable (admitted));
    duty_count #(.GROUP("scheduler_contexts"), .FLOPS(31)) u_walk (
      .clk (clk), .enable (admitted || picked[c] || switched));
    duty_count #(.GROUP("scheduler_contexts"), .FLOPS(45)) u_banks (
      .clk (clk), .enable (admitted || (picked[c] && req_free[c] && have_next[c]) || switched));
    duty_count #(.GROUP("scheduler_contexts"), .FLOPS(56)) u_landed (
      .clk (clk), .enable (land_here[c]));
    duty_count #(.GROUP("scheduler_contexts"), .FLOPS(8)) u_older (
      .clk (clk), .enable (admit_any));

    duty_count #(.GROUP("scheduler_contexts_early"), .FLOPS(19)) u_admit_early (
      .clk (clk), .enable (admitted));
    duty_count #(.GROUP("scheduler_contexts_early"), .FLOPS(31)) u_walk_early (
      .clk (clk), .enable (admitted || may_pick || switched));
    duty_count #(.GROUP("scheduler_contexts_early"), .FLOPS(45)) u_banks_early (
      .clk (clk), .enable (admitted || (may_pick && req_free[c]) || switched));
    duty_count #(.GROUP("scheduler_contexts_early"), .FLOPS(56)) u_landed_early (
      .clk (clk), .enable (land_here[c]));
    duty_count #(.GROUP("scheduler_contexts_early"), .FLOPS(8)) u_older_early (
      .clk (clk), .enable (admit_any));
  end
endmodule

// write wheel map collection
module wheel_loads (
  input logic       clk,
  input logic       write_valid,
  input logic       cell_valid,
  input logic       cell_last,
  input logic       push0,
  input logic       push1,
  input logic [1:0] q_wr,
  input logic [3:0] released,
  input logic [2:0] r_wr
);
  logic [2:0] place [4];

  always_comb begin
    place[0] = r_wr;
    for (int i = 1; i < 4; i++)
      place[i] = place[i - 1] + 3'(released[i - 1]);
  end

  duty_count #(.GROUP("wheel_collection"), .FLOPS(38)) u_cell (
    .clk (clk), .enable (write_valid));
  duty_count #(.GROUP("wheel_collection"), .FLOPS(109)) u_collect (
    .clk (clk), .enable (cell_valid));
  duty_count #(.GROUP("wheel_collection"), .FLOPS(75)) u_header (
    .clk (clk), .enable (cell_valid && cell_last));

  for (genvar i = 0; i < 4; i++) begin : g_queue
    duty_count #(.GROUP("wheel_collection"), .FLOPS(75)) u_entry (
      .clk (clk), .enable ((push0 && q_wr == 2'(i)) || (push1 && q_wr + 2'd1 == 2'(i))));
  end

  for (genvar i = 0; i < 8; i++) begin : g_release
    logic hit;

    always_comb begin
      hit = 1'b0;
      for (int j = 0; j < 4; j++)
        hit = hit || (released[j] && place[j] == 3'(i));
    end

    duty_count #(.GROUP("wheel_collection"), .FLOPS(8)) u_entry (
      .clk (clk), .enable (hit));
  end
endmodule

// order lists entries and tails
module order_loads (
  input logic       clk,
  input logic [3:0] pop,
  input logic [3:0] land_port,
  input logic [3:0] held0,
  input logic       append_valid,
  input logic [1:0] append_port
);
  for (genvar k = 0; k < 4; k++) begin : g_port
    duty_count #(.GROUP("order_entries"), .FLOPS(62)) u_entry0 (
      .clk (clk), .enable (pop[k] || (land_port[k] && !held0[k])));
    duty_count #(.GROUP("order_entries"), .FLOPS(62)) u_entry1 (
      .clk (clk), .enable (pop[k] || (land_port[k] && held0[k])));
    duty_count #(.GROUP("order_entries"), .FLOPS(8)) u_tail (
      .clk (clk), .enable (append_valid && append_port == 2'(k)));
  end
endmodule

// register file
module regfile_loads (
  input logic       clk,
  input logic       write_now,
  input logic [5:0] word,
  input logic       ev_cell_in,
  input logic [3:0] ev_cell_out,
  input logic       ev_drop_long,
  input logic       ev_drop_framing,
  input logic       ev_drop_bytes,
  input logic       ev_drop_limit,
  input logic       ev_forced_refresh
);
  duty_count #(.GROUP("register_file"), .FLOPS(2)) u_ctrl (
    .clk (clk), .enable (write_now && word == 6'h00));
  duty_count #(.GROUP("register_file"), .FLOPS(3)) u_row_cycle (
    .clk (clk), .enable (write_now && word == 6'h01));
  duty_count #(.GROUP("register_file"), .FLOPS(16)) u_refresh_interval (
    .clk (clk), .enable (write_now && word == 6'h02));

  for (genvar k = 0; k < 4; k++) begin : g_limit
    duty_count #(.GROUP("register_file"), .FLOPS(9)) u_port_limit (
      .clk (clk), .enable (write_now && word == 6'(3 + k)));
  end

  // counters, under their events
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_cells_in (
    .clk (clk), .enable (ev_cell_in));
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_cells_out (
    .clk (clk), .enable (ev_cell_out != '0));
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_drop_long (
    .clk (clk), .enable (ev_drop_long));
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_drop_framing (
    .clk (clk), .enable (ev_drop_framing));
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_drop_bytes (
    .clk (clk), .enable (ev_drop_bytes));
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_drop_limit (
    .clk (clk), .enable (ev_drop_limit));
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_forced_refresh (
    .clk (clk), .enable (ev_forced_refresh));
endmodule

// register port read data
module reg_port_loads (
  input logic clk,
  input logic reg_access
);
  duty_count #(.GROUP("register_file"), .FLOPS(32)) u_read_data (
    .clk (clk), .enable (reg_access));
endmodule

// map store
module map_store_loads (
  input logic clk,
  input logic link_valid,
  input logic word_valid,
  input logic list_grant,
  input logic sched_grant,
  input logic sampled_list,
  input logic sampled_sched
);
  duty_count #(.GROUP("map_store"), .FLOPS(139)) u_write (
    .clk (clk), .enable (link_valid || word_valid));
  duty_count #(.GROUP("map_store"), .FLOPS(11)) u_sampled (
    .clk (clk), .enable (list_grant || sched_grant));
  duty_count #(.GROUP("map_store"), .FLOPS(75)) u_land (
    .clk (clk), .enable (sampled_list || sampled_sched));
endmodule

// read-return repeater beat
module repeat_loads (
  input logic clk,
  input logic mine
);
  duty_count #(.GROUP("repeaters"), .FLOPS(141)) u_beat (
    .clk (clk), .enable (mine));
endmodule

// RLDRAM pipe
module rld_pipe_loads (
  input logic       clk,
  input logic       tx_load,
  input logic       issue_read,
  input logic [3:0] tag_wr,
  input logic       rld_rdata_valid
);
  duty_count #(.GROUP("rld_pipe"), .FLOPS(128)) u_wdata (
    .clk (clk), .enable (tx_load));
  duty_count #(.GROUP("rld_pipe"), .FLOPS(128)) u_north (
    .clk (clk), .enable (rld_rdata_valid));

  for (genvar i = 0; i < 16; i++) begin : g_tag
    duty_count #(.GROUP("rld_pipe"), .FLOPS(14)) u_entry (
      .clk (clk), .enable (issue_read && tag_wr == 4'(i)));
  end
endmodule

// slice input beat
module cell_in_loads (
  input logic clk,
  input logic cell_valid
);
  duty_count #(.GROUP("cell_in_beat"), .FLOPS(141)) u_beat (
    .clk (clk), .enable (cell_valid));
endmodule

// slice egress
module egress_loads (
  input logic clk,
  input logic fetch_valid,
  input logic read_valid,
  input logic out_load,
  input logic refill,
  input logic issue,
  input logic direct,
  input logic take_pending,
  input logic advance,
  input logic walking,
  input logic second,
  input logic take,
  input logic out_free,
  input logic pick
);
  duty_count #(.GROUP("egress_registers"), .FLOPS(148)) u_data (
    .clk (clk), .enable (fetch_valid));
  duty_count #(.GROUP("egress_registers"), .FLOPS(20)) u_fetch (
    .clk (clk), .enable (read_valid));
  duty_count #(.GROUP("egress_registers"), .FLOPS(148)) u_out (
    .clk (clk), .enable (out_load && refill));
  duty_count #(.GROUP("egress_registers"), .FLOPS(14)) u_read (
    .clk (clk), .enable (issue));
  duty_count #(.GROUP("egress_registers"), .FLOPS(32)) u_walk (
    .clk (clk), .enable (direct || take_pending || advance));
  duty_count #(.GROUP("egress_registers"), .FLOPS(8)) u_cell (
    .clk (clk), .enable (walking && !second));
  duty_count #(.GROUP("egress_registers"), .FLOPS(7)) u_freed_cell (
    .clk (clk), .enable (take && out_free));
  duty_count #(.GROUP("egress_registers"), .FLOPS(5)) u_pending_queue (
    .clk (clk), .enable (pick && walking));
  duty_count #(.GROUP("egress_registers"), .FLOPS(5)) u_last_pick (
    .clk (clk), .enable (pick));
endmodule

// slice lists, per queue
module lists_loads (
  input logic       clk,
  input logic       append,
  input logic       arrive,
  input logic       beat_end,
  input logic [4:0] beat_queue,
  input logic       link_valid,
  input logic       finish,
  input logic       finish_last,
  input logic       finish_append,
  input logic [4:0] walk_queue,
  input logic       pick,
  input logic [4:0] pick_queue
);
  duty_count #(.GROUP("lists_queues"), .FLOPS(8)) u_link (
    .clk (clk), .enable (arrive));

  for (genvar q = 0; q < 32; q++) begin : g_queue
    logic appended;
    logic finished;
    logic completed;
    logic picked;

    assign appended  = append && beat_queue == 5'(q);
    assign finished  = finish && walk_queue == 5'(q);
    assign completed = appended && beat_end;
    assign picked    = pick && pick_queue == 5'(q);

    duty_count #(.GROUP("lists_queues"), .FLOPS(7)) u_tail (
      .clk (clk), .enable (appended));
    duty_count #(.GROUP("lists_queues"), .FLOPS(7)) u_head (
      .clk (clk), .enable ((appended && !link_valid) || (finished && (!finish_last || finish_append))));
    duty_count #(.GROUP("lists_queues"), .FLOPS(1)) u_occupied (
      .clk (clk), .enable (appended || finished));
    duty_count #(.GROUP("lists_queues"), .FLOPS(8)) u_count (
      .clk (clk), .enable (completed != picked));
  end
endmodule

bind pbuf_ingress ingress_loads u_loads (
  .clk (clk), .alloc (alloc), .wr_ptr (wr_ptr), .second_open (second_open), .cell_entry (cell_entry));

bind pbuf_scheduler scheduler_loads u_loads (
  .clk (clk), .admit_any (admit_any), .slot_pick (slot_pick), .picked (picked), .switch_wait (switch_wait),
  .land_here (land_here), .have_next (have_next), .req_free (req_free), .read_next (read_next),
  .ctx_valid (ctx_valid), .req_valid (req_valid));

bind pbuf_write_wheel wheel_loads u_loads (
  .clk (clk), .write_valid (write_valid), .cell_valid (cell_valid), .cell_last (cell_last), .push0 (push0),
  .push1 (push1), .q_wr (q_wr), .released (released), .r_wr (r_wr));

bind pbuf_order_lists order_loads u_loads (
  .clk (clk), .pop (pop), .land_port (land_port), .held0 (held0), .append_valid (append_valid),
  .append_port (append_port));

bind pbuf_regfile regfile_loads u_loads (
  .clk (clk), .write_now (write_now), .word (word), .ev_cell_in (ev_cell_in), .ev_cell_out (ev_cell_out),
  .ev_drop_long (ev_drop_long), .ev_drop_framing (ev_drop_framing), .ev_drop_bytes (ev_drop_bytes),
  .ev_drop_limit (ev_drop_limit), .ev_forced_refresh (ev_forced_refresh));

bind pbuf_reg_port reg_port_loads u_loads (
  .clk (clk), .reg_access (reg_access));

bind pbuf_map_store map_store_loads u_loads (
  .clk (clk), .link_valid (link_valid), .word_valid (word_valid), .list_grant (list_grant),
  .sched_grant (sched_grant), .sampled_list (sampled_list), .sampled_sched (sampled_sched));

bind pbuf_return_repeat repeat_loads u_loads (
  .clk (clk), .mine (mine));

bind pbuf_rld_pipe rld_pipe_loads u_loads (
  .clk (clk), .tx_load (tx_load), .issue_read (issue_read), .tag_wr (tag_wr),
  .rld_rdata_valid (rld_rdata_valid));

bind pbuf_slice_cell_in cell_in_loads u_loads (
  .clk (clk), .cell_valid (cell_valid));

bind pbuf_slice_egress egress_loads u_loads (
  .clk (clk), .fetch_valid (fetch_valid), .read_valid (read_valid), .out_load (out_load), .refill (refill),
  .issue (issue), .direct (direct), .take_pending (take_pending), .advance (advance), .walking (walking),
  .second (second), .take (take), .out_free (out_free), .pick (pick));

bind pbuf_slice_lists lists_loads u_loads (
  .clk (clk), .append (append), .arrive (arrive), .beat_end (beat_end), .beat_queue (beat_queue),
  .link_valid (link_valid), .finish (finish), .finish_last (finish_last), .finish_append (finish_append),
  .walk_queue (walk_queue), .pick (pick), .pick_queue (pick_queue));
