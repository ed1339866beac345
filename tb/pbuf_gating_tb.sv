module pbuf_gating_tb;
  import pbuf_tb_pkg::*;

  localparam bit [7:0] CTRL             = 8'h00;
  localparam bit [7:0] ROW_CYCLE        = 8'h04;
  localparam bit [7:0] REFRESH_INTERVAL = 8'h08;
  localparam bit [7:0] PORT_LIMIT0      = 8'h0c;
  localparam bit [7:0] CELLS_IN         = 8'h20;
  localparam bit [7:0] DROP_LIMIT       = 8'h34;
  localparam bit [7:0] FORCED_REFRESH   = 8'h38;
  localparam bit [7:0] STATUS           = 8'h3c;
  localparam bit [7:0] OCCUPANCY        = 8'h40;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  logic           in_valid;
  logic           in_ready;
  logic [127:0]   in_data;
  logic           in_start;
  logic           in_end;
  logic [5:0]     in_bytes;
  logic [QW-1:0]  in_queue;

  logic           eg_valid [4];
  logic           eg_ready [4];
  logic [127:0]   eg_data [4];
  logic           eg_start [4];
  logic           eg_end [4];
  logic [4:0]     eg_bytes [4];
  logic [QB-1:0]  eg_queue [4];

  logic           rld_cmd_valid;
  logic           rld_cmd_write;
  logic [2:0]     rld_cmd_bank;
  logic [11:0]    rld_cmd_addr;
  logic           rld_ref_valid;
  logic [2:0]     rld_ref_bank;
  logic [127:0]   rld_wdata;
  logic           rld_rdata_valid;
  logic [127:0]   rld_rdata;

  logic [143:0]   pt_out;

  logic           cfg_req;
  logic           cfg_write;
  logic [7:0]     cfg_addr;
  logic [31:0]    cfg_wdata;
  logic           cfg_ack;
  logic [31:0]    cfg_rdata;

  logic [20:0]    scan_out;

  pbuf dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_start        (in_start),
    .in_end          (in_end),
    .in_bytes        (in_bytes),
    .in_queue        (in_queue),
    .eg0_valid       (eg_valid[0]),
    .eg0_ready       (eg_ready[0]),
    .eg0_data        (eg_data[0]),
    .eg0_start       (eg_start[0]),
    .eg0_end         (eg_end[0]),
    .eg0_bytes       (eg_bytes[0]),
    .eg0_queue       (eg_queue[0]),
    .eg1_valid       (eg_valid[1]),
    .eg1_ready       (eg_ready[1]),
    .eg1_data        (eg_data[1]),
    .eg1_start       (eg_start[1]),
    .eg1_end         (eg_end[1]),
    .eg1_bytes       (eg_bytes[1]),
    .eg1_queue       (eg_queue[1]),
    .eg2_valid       (eg_valid[2]),
    .eg2_ready       (eg_ready[2]),
    .eg2_data        (eg_data[2]),
    .eg2_start       (eg_start[2]),
    .eg2_end         (eg_end[2]),
    .eg2_bytes       (eg_bytes[2]),
    .eg2_queue       (eg_queue[2]),
    .eg3_valid       (eg_valid[3]),
    .eg3_ready       (eg_ready[3]),
    .eg3_data        (eg_data[3]),
    .eg3_start       (eg_start[3]),
    .eg3_end         (eg_end[3]),
    .eg3_bytes       (eg_bytes[3]),
    .eg3_queue       (eg_queue[3]),
    .rld_cmd_valid   (rld_cmd_valid),
    .rld_cmd_write   (rld_cmd_write),
    .rld_cmd_bank    (rld_cmd_bank),
    .rld_cmd_addr    (rld_cmd_addr),
    .rld_ref_valid   (rld_ref_valid),
    .rld_ref_bank    (rld_ref_bank),
    .rld_wdata       (rld_wdata),
    .rld_rdata_valid (rld_rdata_valid),
    .rld_rdata       (rld_rdata),
    .pt_in           (144'd0),
    .pt_out          (pt_out),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  pbuf_in_driver u_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_start (in_start),
    .in_end   (in_end),
    .in_bytes (in_bytes),
    .in_queue (in_queue)
  );

  for (genvar k = 0; k < 4; k++) begin : g_sink
    pbuf_eg_sink #(.PORT(k)) u_sink (
      .clk   (clk),
      .rst_n (rst_n),
      .valid (eg_valid[k]),
      .ready (eg_ready[k]),
      .data  (eg_data[k]),
      .start (eg_start[k]),
      .last  (eg_end[k]),
      .bytes (eg_bytes[k]),
      .queue (eg_queue[k])
    );
  end

  pbuf_rld_phy u_phy (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (rld_cmd_valid),
    .cmd_write   (rld_cmd_write),
    .cmd_bank    (rld_cmd_bank),
    .cmd_addr    (rld_cmd_addr),
    .ref_valid   (rld_ref_valid),
    .ref_bank    (rld_ref_bank),
    .wdata       (rld_wdata),
    .rdata_valid (rld_rdata_valid),
    .rdata       (rld_rdata)
  );

  pbuf_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // clocks

  real clk_period = 7.407;
  real reg_period = 40.0;
  real last_clk_rise = 0.0;
  real last_reg_rise = 0.0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    #1.3;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #7.9;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge reg_clk)
    last_reg_rise = $realtime;

  always @(negedge clk)
    cycle++;

  // queue of each packet as its first beat is taken, per port
  int served [4][$];

  // model follows the core reset
  real core_reset_ns = -1.0;

  always @(negedge rst_n)
    if (model != null) begin
      core_reset_ns = $realtime;
      model.core_reset();
      eg_enable_known = 1;
      u_in.disabled_known = 0;
      rld_interval = 2048;
      rld_trc = 3;
      foreach (served[p])
        served[p].delete();
    end

  always @(posedge clk)
    if (rst_n === 1'b1)
      for (int k = 0; k < 4; k++)
        if (eg_valid[k] === 1'b1 && eg_ready[k] === 1'b1 && eg_start[k] === 1'b1)
          served[k].push_back(int'(eg_queue[k]));

  // egress fields hold while valid is low

  typedef struct packed {
    logic [127:0]  data;
    logic          start;
    logic          last;
    logic [4:0]    bytes;
    logic [QB-1:0] queue;
  } eg_fields_t;

  eg_fields_t eg_held [4];
  bit reset_seen = 0;
  bit last_judged = 0;
  int settle = 0;
  longint hold_checks = 0;

  // no packet starts while egress is stopped

  // Egress counts as stopped from the acknowledge of a write that clears
  // CTRL.eg_enable to the request of a write that sets it. A core reset sets
  // the bit, and an acknowledge seen during one is taken as wiped by it.
  bit eg_stopped = 0;
  bit stopped_at_launch = 0;
  bit eg_pending [4];
  longint stop_checks = 0;
  int stop_count = 0;

  always @(posedge cfg_ack)
    if (rst_n === 1'b1 && cfg_req === 1'b1 && cfg_write === 1'b1 && cfg_addr[7:2] == 6'h00 &&
        cfg_wdata[1] === 1'b0) begin
      if (!eg_stopped)
        stop_count++;
      eg_stopped = 1;
    end

  always @(posedge cfg_req)
    if (cfg_write === 1'b1 && cfg_addr[7:2] == 6'h00 && cfg_wdata[1] === 1'b1)
      eg_stopped = 0;

  always @(negedge rst_n)
    eg_stopped = 0;

  function automatic string changed_fields(eg_fields_t held, eg_fields_t seen);
    string names;
    names = "";
    if (seen.data !== held.data)
      names = {names, " data"};
    if (seen.start !== held.start)
      names = {names, " start"};
    if (seen.last !== held.last)
      names = {names, " end"};
    if (seen.bytes !== held.bytes)
      names = {names, " bytes"};
    if (seen.queue !== held.queue)
      names = {names, " queue"};
    return names;
  endfunction

  // Each rising edge judges the cycle before it. The edges in reset and the
  // two after it are left out, as in the sinks and the PHY model, and a cycle
  // is compared only with a judged cycle just before it.
  always @(posedge clk) begin
    bit judged;
    if (rst_n !== 1'b1) begin
      reset_seen = 1;
      settle = 2;
    end
    judged = reset_seen && rst_n === 1'b1 && settle == 0;
    if (rst_n === 1'b1 && settle > 0)
      settle--;

    for (int k = 0; k < 4; k++) begin
      eg_fields_t seen;
      seen = '{eg_data[k], eg_start[k], eg_end[k], eg_bytes[k], eg_queue[k]};
      if (judged && last_judged && eg_valid[k] !== 1'b1) begin
        hold_checks++;
        if (seen !== eg_held[k])
          fail($sformatf("eg%0d:%s changed at an edge after which valid is low", k,
                         changed_fields(eg_held[k], seen)));
      end
      eg_held[k] = seen;
    end

    // A first beat is one with start that the port did not already offer
    // in the cycle before. It is judged against the stop as it stood at the
    // edge that launched it, so a start offered before the acknowledge may
    // wait for its sink.
    for (int k = 0; k < 4; k++) begin
      bit first_beat;
      first_beat = eg_valid[k] === 1'b1 && eg_start[k] === 1'b1 && !eg_pending[k];
      if (judged && last_judged && stopped_at_launch) begin
        stop_checks++;
        if (first_beat)
          fail($sformatf("eg%0d: packet on queue %0d starts while CTRL.eg_enable is cleared", k,
                         eg_queue[k]));
      end
      eg_pending[k] = eg_valid[k] === 1'b1 && eg_ready[k] !== 1'b1;
    end
    stopped_at_launch = eg_stopped;
    last_judged = judged;
  end

  string test;
  int seed;
  pbuf_random stim;
  int next_cell_id = 1;
  longint limit_cycles = 30000;

  // stimulus

  function automatic bit [QW-1:0] make_tag(int port, int queue);
    return {2'(port), QB'(queue)};
  endfunction

  function automatic void push_packet(bit [QW-1:0] tag, int cells, int last_bytes, int bad_cell = -1,
                                      int bad_bytes = 0);
    for (int c = 0; c < cells; c++)
      for (int b = 0; b < 2; b++) begin
        in_beat_t beat;
        beat.data = stim.data();
        beat.start = c == 0 && b == 0;
        beat.tag = beat.start ? tag : QW'(stim.next());
        if (b == 0) begin
          beat.data[31:0] = next_cell_id;
          next_cell_id++;
          beat.last = c == cells - 1;
          beat.bytes = c == bad_cell ? 6'(bad_bytes) : (c == cells - 1 ? 6'(last_bytes) : 6'd32);
        end else begin
          beat.last = stim.chance(50);
          beat.bytes = 6'(stim.next());
        end
        beat.gap = 0;
        in_beats.push_back(beat);
      end
  endfunction

  function automatic void sinks(int percent);
    foreach (sink_ready_percent[p])
      sink_ready_percent[p] = percent;
  endfunction

  // resets, released away from both clocks' edges

  function automatic bit near_edge();
    real since_clk;
    real since_reg;
    since_clk = $realtime - last_clk_rise;
    since_reg = $realtime - last_reg_rise;
    return since_clk < 0.3 || clk_period - since_clk < 0.3 || since_reg < 0.3 ||
           reg_period - since_reg < 0.3;
  endfunction

  task automatic clear_of_edges();
    while (near_edge())
      #0.25;
  endtask

  task automatic release_resets();
    clear_of_edges();
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real length_ns);
    clear_of_edges();
    rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  // register port

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    bit in_core_reset;
    if (address[7:2] == 0 && !data[1]) begin
      eg_enable_known = 0;
      foreach (model.waiting[p])
        for (int i = 0; i < model.waiting[p].size(); i++)
          model.waiting[p][i].eligible = 0;
    end
    if (address[7:2] == 0 && data[0])
      u_in.disabled_known = 0;
    do
      u_reg.access(1, address, data, unused, done, in_core_reset);
    while (!done);
    if (!in_core_reset && core_reset_ns < u_reg.last_ack_ns) begin
      model.reg_write(address, data);
      if (address[7:2] == REFRESH_INTERVAL[7:2])
        rld_interval = int'(model.refresh_interval);
      if (address[7:2] == 0 && data[1])
        eg_enable_known = 1;
      if (address[7:2] == 0 && !data[0])
        u_in.disabled_known = 1;
    end
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit done;
    bit in_core_reset;
    do
      u_reg.access(0, address, 0, data, done, in_core_reset);
    while (!done);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] value, bit [31:0] mask);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", model.reg_name(address), data & mask,
                     value & mask));
  endtask

  task automatic reg_check(bit [7:0] address);
    bit [31:0] value;
    bit [31:0] mask;
    bit known;
    model.reg_expect(address, value, mask, known);
    if (known)
      reg_expect(address, value, mask);
  endtask

  // every register at its reset value
  task automatic check_reset_values();
    reg_expect(CTRL, 32'h3, 32'hffff_ffff);
    reg_expect(ROW_CYCLE, 32'd3, 32'hffff_ffff);
    reg_expect(REFRESH_INTERVAL, 32'd2048, 32'hffff_ffff);
    for (int p = 0; p < 4; p++)
      reg_expect(PORT_LIMIT0 + 8'(4 * p), 32'd256, 32'hffff_ffff);
    for (bit [7:0] address = CELLS_IN; address <= FORCED_REFRESH; address += 4)
      reg_expect(address, 0, 32'hffff_ffff);
    reg_expect(STATUS, 32'h100, 32'h000f_01ff);
    reg_expect(OCCUPANCY, 0, 32'hffff_ffff);
  endtask

  // waits

  task automatic next_cycle();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      next_cycle();
  endtask

  task automatic wait_drained(int timeout = 20000);
    int waited;
    waited = 0;
    while (in_busy || in_beats.size() > 0 || model.outstanding() > 0 || reads_outstanding > 0) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d packets never left egress", model.outstanding()));
        return;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_occupancy(bit [31:0] expected);
    bit [31:0] data;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(OCCUPANCY, data);
      if (data == expected)
        return;
    end
    fail($sformatf("OCCUPANCY stays at 0x%08h, expected 0x%08h", data, expected));
  endtask

  task automatic final_checks();
    wait_drained();
    for (bit [7:0] address = CELLS_IN; address <= DROP_LIMIT; address += 4)
      reg_check(address);
    reg_expect(STATUS, 32'h100, 32'h000f_01ff);
    reg_expect(OCCUPANCY, 0, 32'hffff_ffff);
    $display("packets accepted %0d, delivered %0d, dropped %0d; cells in %0d, out %0d",
             model.accepted_packets, model.delivered_packets, model.dropped_packets,
             model.cells_in, model.cells_out);
  endtask

  // Every packet of the port was complete before egress was enabled, so
  // between two packets of one queue a round robin serves no other queue
  // twice and passes over none that still has a packet left. The start and
  // direction of the round are not judged.
  function automatic void check_round_robin(int port, int packets);
    int order[$];
    order = served[port];
    if (order.size() != packets) begin
      fail($sformatf("eg%0d: %0d packets served, %0d sent", port, order.size(), packets));
      return;
    end
    for (int i = 0; i < order.size(); i++) begin
      int next;
      int count[int];
      next = -1;
      for (int j = i + 1; j < order.size() && next < 0; j++)
        if (order[j] == order[i])
          next = j;
      if (next < 0)
        continue;
      for (int j = i + 1; j < next; j++) begin
        if (count.exists(order[j]))
          count[order[j]]++;
        else
          count[order[j]] = 1;
        if (count[order[j]] > 1) begin
          fail($sformatf("eg%0d: queue %0d served twice between packets %0d and %0d of the port (queue %0d)",
                         port, order[j], i, next, order[i]));
          return;
        end
      end
      for (int j = next + 1; j < order.size(); j++)
        if (order[j] != order[i] && !count.exists(order[j])) begin
          fail($sformatf("eg%0d: queue %0d passed over between packets %0d and %0d of the port (queue %0d)",
                         port, order[j], i, next, order[i]));
          return;
        end
    end
  endfunction

  task automatic start_up();
    wait_cycles(8);
    clear_of_edges();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #400.0;
    release_resets();
    wait_cycles(8);
  endtask

  // tests

  // every queue of every port backlogged, egress held off until the slices are full
  task automatic test_backlog();
    int cells [3];
    int ready;
    cells = '{1, 2, 1};
    limit_cycles = 12000;
    rld_latency = 8;
    ready = seed % 2 == 0 ? 70 : 100;
    sinks(ready);
    start_up();
    reg_write(CTRL, 32'h1);

    // 128 cells a port, the whole slice
    foreach (cells[r])
      for (int queue = 0; queue < QUEUES; queue++)
        for (int port = 0; port < 4; port++)
          push_packet(make_tag(port, queue), cells[r], stim.range(1, 32));
    wait_occupancy(32'h8080_8080);
    reg_expect(STATUS, 32'h100, 32'h000f_01ff);
    reg_write(CTRL, 32'h3);
    final_checks();
    for (int port = 0; port < 4; port++)
      check_round_robin(port, 3 * QUEUES);
  endtask

  // a few queues a port, each with its own number of packets
  task automatic test_rounds();
    int packets [4];
    int used [4];
    bit [QUEUES-1:0] chosen;
    limit_cycles = 12000;
    rld_latency = 12;
    sinks(80);
    start_up();
    reg_write(CTRL, 32'h1);
    for (int port = 0; port < 4; port++) begin
      packets[port] = 0;
      used[port] = 0;
      chosen = '0;
      for (int n = 0; n < 6; n++) begin
        int queue;
        int count;
        do
          queue = stim.range(0, QUEUES - 1);
        while (chosen[queue]);
        chosen[queue] = 1'b1;
        count = stim.range(2, 5);
        for (int i = 0; i < count; i++) begin
          int length;
          length = stim.range(1, 3);
          push_packet(make_tag(port, queue), length, stim.range(1, 32));
          packets[port]++;
          used[port] += length;
        end
      end
    end
    wait_occupancy({8'(used[3]), 8'(used[2]), 8'(used[1]), 8'(used[0])});
    reg_write(CTRL, 32'h3);
    final_checks();
    for (int port = 0; port < 4; port++)
      check_round_robin(port, packets[port]);
  endtask

  // reset values from power-up, then again after traffic, register writes and a core reset
  task automatic test_reset_values();
    limit_cycles = 8000;
    rld_latency = 6;
    sinks(100);
    wait_cycles(60);
    release_resets();
    wait_cycles(8);
    check_reset_values();

    for (int i = 0; i < 12; i++)
      push_packet(make_tag(i % 4, stim.range(0, QUEUES - 1)), stim.range(1, 6), stim.range(1, 32));
    push_packet(make_tag(2, 7), 3, 20, 1, 12);
    wait_drained();
    for (bit [7:0] address = CELLS_IN; address <= DROP_LIMIT; address += 4)
      reg_check(address);
    reg_write(CTRL, 32'h2);
    reg_write(ROW_CYCLE, 5);
    reg_write(REFRESH_INTERVAL, 300);
    for (int p = 0; p < 4; p++)
      reg_write(PORT_LIMIT0 + 8'(4 * p), 32'(40 + p));

    pulse_core_reset(400.0);
    wait_cycles(8);
    check_reset_values();
  endtask

  // egress stopped behind a stalled sink

  task automatic wait_offered(int port);
    int waited;
    waited = 0;
    while (eg_valid[port] !== 1'b1 || eg_start[port] !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("eg%0d: no packet offered", port));
        return;
      end
    end
  endtask

  task automatic wait_left(int port, int packets);
    int waited;
    waited = 0;
    while (model.outstanding_port(port) > packets) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("eg%0d: the packet offered before the stop never completed", port));
        return;
      end
    end
  endtask

  function automatic void expect_left(int port, int packets);
    if (model.outstanding_port(port) != packets)
      fail($sformatf("eg%0d: %0d packets left while egress is stopped, expected %0d", port,
                     model.outstanding_port(port), packets));
  endfunction

  // A 48-cell packet waits at port 1 for its stalled sink while one-cell
  // packets of queues 1 to 3 complete behind it. Egress is stopped and the
  // sink released 90 cycles later, so only the long packet may leave.
  task automatic test_stop_long();
    limit_cycles = 6000;
    rld_latency = 4;
    sinks(100);
    sink_ready_percent[1] = 0;
    start_up();
    push_packet(make_tag(1, 0), 48, 32);
    for (int queue = 1; queue < 4; queue++)
      push_packet(make_tag(1, queue), 1, 32);
    wait_occupancy(32'h0000_3300);
    wait_offered(1);
    $display("eg1: queue %0d offered to the stalled sink", eg_queue[1]);

    reg_write(CTRL, 32'h1);
    wait_cycles(90);
    sink_ready_percent[1] = 100;
    wait_left(1, 3);
    wait_cycles(200);
    expect_left(1, 3);

    reg_write(CTRL, 32'h3);
    final_checks();
  endtask

  // One-beat packets of seven queues wait behind the packet that each of
  // ports 0, 2 and 3 holds for its stalled sink (one beat at ports 0 and 2,
  // two cells at port 3), while port 1 streams one-beat packets. Port 0's
  // sink is released at the acknowledge, port 2's three cycles later and
  // port 3's, ready half the time, once the write is done.
  task automatic test_stop_short();
    int held [4];
    int stalled [3];
    limit_cycles = 6000;
    rld_latency = 6;
    stalled = '{0, 2, 3};
    held = '{5, 0, 17, 30};
    sinks(100);
    foreach (stalled[i])
      sink_ready_percent[stalled[i]] = 0;
    start_up();

    push_packet(make_tag(0, held[0]), 1, 9);
    push_packet(make_tag(2, held[2]), 1, 16);
    push_packet(make_tag(3, held[3]), 2, 12);
    foreach (stalled[i])
      wait_offered(stalled[i]);
    for (int n = 1; n <= 7; n++)
      foreach (stalled[i])
        push_packet(make_tag(stalled[i], (held[stalled[i]] + n) % QUEUES), 1, stim.range(1, 16));
    wait_occupancy(32'h0908_0008);

    for (int n = 0; n < 16; n++)
      push_packet(make_tag(1, n), 1, stim.range(1, 16));
    wait_cycles(30);
    fork
      reg_write(CTRL, 32'h1);
      begin
        @(posedge cfg_ack);
        sink_ready_percent[0] = 100;
        wait_cycles(3);
        sink_ready_percent[2] = 100;
      end
    join
    sink_ready_percent[3] = 50;
    foreach (stalled[i])
      wait_left(stalled[i], 7);
    wait_cycles(150);
    foreach (stalled[i])
      expect_left(stalled[i], 7);

    reg_write(CTRL, 32'h3);
    sinks(100);
    final_checks();
  endtask

  // random traffic on every port while the sinks stall and egress is
  // stopped and started at random moments
  task automatic test_stop_random();
    bit done;
    int ready [5];
    limit_cycles = 8000;
    rld_latency = stim.range(1, 12);
    ready = '{0, 0, 30, 70, 100};
    done = 0;
    start_up();
    fork
      begin
        for (int n = 0; n < 100; n++) begin
          int cells;
          cells = stim.chance(8) ? stim.range(11, 48) : stim.range(1, 3);
          push_packet(make_tag(stim.range(0, 3), stim.range(0, 7)), cells,
                      stim.chance(50) ? stim.range(1, 16) : stim.range(17, 32));
          if (stim.chance(25))
            wait_cycles(stim.range(1, 40));
        end
        while (in_busy || in_beats.size() > 0)
          next_cycle();
        done = 1;
      end
      while (!done) begin
        foreach (sink_ready_percent[p])
          sink_ready_percent[p] = ready[stim.range(0, 4)];
        wait_cycles(stim.range(10, 120));
      end
      while (!done) begin
        wait_cycles(stim.range(0, 80));
        reg_write(CTRL, 32'h1);
        wait_cycles(stim.range(0, 80));
        reg_write(CTRL, 32'h3);
      end
    join
    sinks(100);
    final_checks();
  endtask

  // watchdog
  initial begin
    wait (limit_cycles > 0);
    while (cycle < limit_cycles)
      next_cycle();
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit_cycles));
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    // both resets fall before the first clock and are held from then on
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycle = 0;
    error_count = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "backlog";
    stim = new(longint'(seed));
    if (model == null)
      model = new();
    eg_enable_known = 1;

    case (test)
      "backlog":      test_backlog();
      "rounds":       test_rounds();
      "reset_values": test_reset_values();
      "stop_long":    test_stop_long();
      "stop_short":   test_stop_short();
      "stop_random":  test_stop_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    $display("egress fields held in %0d port cycles with valid low", hold_checks);
    $display("egress stops %0d, no packet started in %0d port cycles", stop_count, stop_checks);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
