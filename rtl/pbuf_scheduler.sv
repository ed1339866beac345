module pbuf_scheduler #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_next,

  // head packets
  input  logic [3:0]       head_valid,
  input  logic [3:0][7:0]  head_word,
  input  logic [3:0][6:0]  head_tag,
  input  logic [3:0][10:0] head_length,
  input  logic [3:0][7:0]  head_next,
  input  logic [3:0][29:0] head_banks,
  input  logic [3:0][5:0]  head_cells,
  output logic [3:0]       pop,

  // credits returned by the slices
  input  logic [3:0]       credit_in,

  // bank state and the decisions that follow the pick
  input  logic [7:0]       free_pick,
  input  logic [7:0]       protect,
  output logic             pick_valid,
  output logic [7:0]       pick_mask,
  output logic [7:0]       pending_mask,

  // continuation words
  output logic             sched_req,
  output logic [7:0]       sched_addr,
  output logic [2:0]       sched_tag,
  input  logic             sched_grant,
  input  logic             land_sched,
  input  logic [2:0]       land_tag,
  input  logic [63:0]      land_data,

  // picked read, held until its read slot
  output logic             rd_valid,
  output logic [2:0]       rd_bank,
  output logic [11:0]      rd_addr,
  output logic [1:0]       rd_port,
  output logic [QB-1:0]    rd_queue,
  output logic             rd_end,
  output logic [5:0]       rd_bytes,
  output logic             rd_free,
  output logic [7:0]       rd_free_word
);

  // packet contexts
  logic [7:0]       ctx_valid;
  logic [1:0]       ctx_port       [8];
  logic [QB-1:0]    ctx_queue      [8];
  logic [5:0]       ctx_last       [8];
  logic [5:0]       ctx_last_bytes [8];
  logic [5:0]       ctx_index      [8];
  logic [1:0]       ctx_word_index [8];
  logic [7:0]       ctx_word       [8];
  logic [3:0]       ctx_slot       [8];

  logic [7:0]       req_valid;
  logic [2:0]       req_bank       [8];
  logic [7:0]       req_end;
  logic [7:0]       req_free;
  logic [7:0]       switch_wait;

  logic [7:0]       next_need;
  logic [7:0]       next_busy;
  logic [7:0]       next_valid;
  logic [7:0]       next_word      [8];
  logic [47:0]      next_banks     [8];
  logic [7:0]       next_link      [8];

  // older[c][j]: context j entered the window before context c
  logic [7:0]       older          [8];

  logic [3:0][7:0]  credit;
  logic [1:0]       last_port;
  logic [3:0][7:0]  credit_kept;
  logic [3:0][7:0]  credit_spent;

  // admission
  logic [3:0]       queue_busy;
  logic [3:0]       port_ready;
  logic [3:0]       turn;
  logic [3:0]       admit;
  logic             admit_any;
  logic             offered;
  logic [1:0]       admit_port;
  logic [7:0]       slot_free;
  logic [7:0]       slot_pick;
  logic [2:0]       slot_index;
  logic [5:0]       admit_cells;

  // pick
  logic [7:0]       eligible;
  logic [7:0]       picked;

  // next request of each context
  logic [5:0]       step_index     [8];
  logic [7:0]       step_end;
  logic [7:0]       step_free;
  logic [7:0]       land_here;
  logic [7:0]       have_next;
  logic [47:0]      next_banks_now [8];
  logic [7:0]       next_link_now  [8];
  logic [7:0]       more_words;

  logic [7:0]       fetch;
  logic [7:0]       fetch_pick;
  logic [7:0]       unused_gap;

  logic             admission_clk;
  logic             read_clk;

  // continuation bits 55:48 are zero
  assign unused_gap = land_data[55:48];

  // admission: one head a cycle, ports in turn
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_busy[k] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (ctx_valid[c] && ctx_port[c] == 2'(k) && ctx_queue[c] == head_tag[k][QB-1:0]) begin
          queue_busy[k] = 1'b1;
        end
      end
      port_ready[k] = head_valid[k] && !queue_busy[k] && credit[k] >= 8'(head_cells[k]);
    end
  end

  always_comb begin
    turn = '0;
    for (int n = 4; n >= 1; n--) begin
      if (port_ready[2'(last_port + 2'(n))]) begin
        turn = '0;
        turn[2'(last_port + 2'(n))] = 1'b1;
      end
    end
  end

  assign slot_free = ~ctx_valid;
  assign slot_pick = slot_free & (~slot_free + 8'd1);
  assign admit_any = turn != '0 && slot_free != '0;
  assign admit     = admit_any ? turn : '0;
  assign pop       = admit;

  always_comb begin
    admit_port  = '0;
    admit_cells = '0;
    for (int k = 0; k < 4; k++) begin
      if (turn[k]) begin
        admit_port  = 2'(k);
        admit_cells = head_cells[k];
      end
    end
    slot_index = '0;
    for (int c = 0; c < 8; c++) begin
      if (slot_pick[c]) begin
        slot_index = 3'(c);
      end
    end
  end

  // credit per slice, both outcomes summed ahead of the admission
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_kept[k]  = credit[k] + 8'(credit_in[k]);
      credit_spent[k] = credit[k] - 8'(head_cells[k]) + 8'(credit_in[k]);
    end
  end

  // Credit counters, gated per slice. Like every gate here with reset flops
  // behind it, the gate stays open during reset, because the synchronized
  // reset can start low in simulation with no falling edge to act on.
  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic       credit_clk;
    logic [7:0] count;

    pbuf_clock_gate u_credit_gate (
      .clk     (clk),
      .enable  (!rst_n || credit_in[k] || (head_valid[k] && slot_free != '0)),
      .scan_en (scan_en),
      .gclk    (credit_clk)
    );

    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 8'd128;
      end else begin
        count <= admit[k] ? credit_spent[k] : credit_kept[k];
      end
    end

    assign credit[k] = count;
  end

  // oldest request whose bank is free at the slot
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      eligible[c] = read_next && ctx_valid[c] && req_valid[c] && free_pick[req_bank[c]] && !protect[req_bank[c]];
    end
    for (int c = 0; c < 8; c++) begin
      picked[c] = eligible[c] && (eligible & older[c]) == '0;
    end
  end

  assign pick_valid = eligible != '0;

  always_comb begin
    pick_mask    = '0;
    pending_mask = '0;
    for (int c = 0; c < 8; c++) begin
      if (picked[c]) begin
        pick_mask[req_bank[c]] = 1'b1;
      end
      if (ctx_valid[c] && req_valid[c]) begin
        pending_mask[req_bank[c]] = 1'b1;
      end
    end
  end

  // next request of every context, ready before it is picked
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      step_index[c] = ctx_index[c] + 6'd1;
      step_end[c]   = step_index[c] == ctx_last[c];
      step_free[c]  = step_end[c] || step_index[c] == 6'd9 || step_index[c] == 6'd25 || step_index[c] == 6'd41;
      land_here[c]  = land_sched && land_tag == 3'(c);
      have_next[c]  = next_valid[c] || land_here[c];
      next_banks_now[c] = land_here[c] ? land_data[47:0] : next_banks[c];
      next_link_now[c]  = land_here[c] ? land_data[63:56] : next_link[c];
      // a word after the one being entered
      case (ctx_word_index[c])
        2'd0:    more_words[c] = ctx_last[c] >= 6'd26;
        2'd1:    more_words[c] = ctx_last[c] >= 6'd42;
        default: more_words[c] = 1'b0;
      endcase
    end
  end

  // continuation fetch, lowest context first
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      fetch[c] = ctx_valid[c] && next_need[c];
    end
    fetch_pick = fetch & (~fetch + 8'd1);
    sched_req  = fetch != '0;
    sched_addr = '0;
    sched_tag  = '0;
    for (int c = 0; c < 8; c++) begin
      if (fetch_pick[c]) begin
        sched_addr = next_word[c];
        sched_tag  = 3'(c);
      end
    end
  end

  // No gate's enable uses the pick, which must settle in one cycle. A
  // context's request state is clocked in every read decision in which it
  // has a request pending, and the pick selects the load.
  assign offered = head_valid != '0;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic          enter;
    logic          late_switch;

    logic          packet_clk;
    logic          request_clk;
    logic          word_clk;
    logic          landing_clk;

    logic [1:0]    port;
    logic [QB-1:0] queue;
    logic [5:0]    last;
    logic [5:0]    last_bytes;

    logic          valid;
    logic          pending;
    logic          waiting;
    logic [5:0]    index;
    logic          request_end;
    logic          request_free;
    logic [3:0]    slot;
    logic [2:0]    bank;

    logic [7:0]    word;
    logic [1:0]    word_index;
    logic [47:0]   banks;
    logic [7:0]    link;
    logic          need;
    logic          busy;
    logic          fetched;

    logic [47:0]   fetched_banks;
    logic [7:0]    fetched_link;

    assign enter       = admit_any && slot_pick[c];
    assign late_switch = switch_wait[c] && land_here[c];

    // packet fields
    pbuf_clock_gate u_packet_gate (
      .clk     (clk),
      .enable  (!rst_n || (slot_pick[c] && offered)),
      .scan_en (scan_en),
      .gclk    (packet_clk)
    );

    // The slot offered to the heads loads them whether or not one is
    // admitted, since nothing reads a free context.
    always_ff @(posedge packet_clk or negedge rst_n) begin
      if (!rst_n) begin
        port       <= '0;
        queue      <= '0;
        last       <= '0;
        last_bytes <= '0;
      end else begin
        port       <= admit_port;
        queue      <= head_tag[admit_port][QB-1:0];
        last       <= admit_cells - 6'd1;
        last_bytes <= {1'b0, head_length[admit_port][4:0]} + 6'd1;
      end
    end

    // request state
    pbuf_clock_gate u_request_gate (
      .clk     (clk),
      .enable  (!rst_n || (slot_pick[c] && offered) || (read_next && ctx_valid[c] && req_valid[c]) || late_switch),
      .scan_en (scan_en),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid        <= 1'b0;
        pending      <= 1'b0;
        waiting      <= 1'b0;
        index        <= '0;
        request_end  <= 1'b0;
        request_free <= 1'b0;
        slot         <= '0;
        bank         <= '0;
      end else if (enter) begin
        valid        <= 1'b1;
        pending      <= 1'b1;
        waiting      <= 1'b0;
        index        <= '0;
        request_end  <= admit_cells == 6'd1;
        request_free <= admit_cells == 6'd1;
        slot         <= '0;
        bank         <= head_banks[admit_port][2:0];
      end else if (picked[c]) begin
        index        <= step_index[c];
        request_end  <= step_end[c];
        request_free <= step_free[c];
        if (request_end) begin
          valid   <= 1'b0;
          pending <= 1'b0;
        end else if (request_free && have_next[c]) begin
          slot <= '0;
          bank <= next_banks_now[c][2:0];
        end else if (request_free) begin
          pending <= 1'b0;
          waiting <= 1'b1;
        end else begin
          slot <= slot + 4'd1;
          bank <= banks[3 * (slot + 4'd1) +: 3];
        end
      end else if (late_switch) begin
        // the word came late, so the switch is made as it lands
        pending <= 1'b1;
        waiting <= 1'b0;
        slot    <= '0;
        bank    <= land_data[2:0];
      end
    end

    // current and next map word
    pbuf_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (!rst_n || (slot_pick[c] && offered) || fetch[c] || land_here[c] ||
                (read_next && ctx_valid[c] && req_valid[c] && req_free[c] && next_valid[c])),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word       <= '0;
        word_index <= '0;
        link       <= '0;
        need       <= 1'b0;
        busy       <= 1'b0;
        fetched    <= 1'b0;
      end else begin
        if (sched_grant && fetch_pick[c]) begin
          need <= 1'b0;
          busy <= 1'b1;
        end
        if (land_here[c]) begin
          busy    <= 1'b0;
          fetched <= 1'b1;
        end

        if (enter) begin
          word       <= head_word[admit_port];
          word_index <= '0;
          link       <= head_next[admit_port];
          need       <= admit_cells > 6'd10;
          busy       <= 1'b0;
          fetched    <= 1'b0;
        end else if (picked[c]) begin
          if (!request_end && request_free && have_next[c]) begin
            word       <= link;
            word_index <= word_index + 2'd1;
            link       <= next_link_now[c];
            fetched    <= 1'b0;
            need       <= more_words[c];
          end
        end else if (late_switch) begin
          word       <= link;
          word_index <= word_index + 2'd1;
          link       <= land_data[63:56];
          fetched    <= 1'b0;
          need       <= more_words[c];
        end
      end
    end

    always_ff @(posedge word_clk) begin
      if (enter) begin
        banks <= {18'd0, head_banks[admit_port]};
      end else if (picked[c] && request_free && have_next[c]) begin
        banks <= next_banks_now[c];
      end else if (late_switch) begin
        banks <= land_data[47:0];
      end
    end

    // landed continuation word
    pbuf_clock_gate u_landing_gate (
      .clk     (clk),
      .enable  (land_here[c]),
      .scan_en (scan_en),
      .gclk    (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      fetched_banks <= land_data[47:0];
      fetched_link  <= land_data[63:56];
    end

    assign ctx_port[c]       = port;
    assign ctx_queue[c]      = queue;
    assign ctx_last[c]       = last;
    assign ctx_last_bytes[c] = last_bytes;
    assign ctx_valid[c]      = valid;
    assign req_valid[c]      = pending;
    assign switch_wait[c]    = waiting;
    assign ctx_index[c]      = index;
    assign req_end[c]        = request_end;
    assign req_free[c]       = request_free;
    assign ctx_slot[c]       = slot;
    assign req_bank[c]       = bank;
    assign ctx_word[c]       = word;
    assign ctx_word_index[c] = word_index;
    assign next_word[c]      = link;
    assign next_need[c]      = need;
    assign next_busy[c]      = busy;
    assign next_valid[c]     = fetched;
    assign next_banks[c]     = fetched_banks;
    assign next_link[c]      = fetched_link;
  end

  // Age matrix and port turn, open while a head is offered to a free slot.
  // The offered slot's row and column are written in every such cycle, not
  // only on an admission, since no valid context reads them until the slot
  // is taken.
  pbuf_clock_gate u_admission_gate (
    .clk     (clk),
    .enable  (!rst_n || (offered && slot_free != '0)),
    .scan_en (scan_en),
    .gclk    (admission_clk)
  );

  always_ff @(posedge admission_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        older[c] <= '0;
      end
      last_port <= 2'd3;
    end else begin
      // a new context is younger than every valid one
      for (int c = 0; c < 8; c++) begin
        if (slot_pick[c]) begin
          older[c] <= ctx_valid;
        end else begin
          older[c][slot_index] <= 1'b0;
        end
      end
      if (admit_any) begin
        last_port <= admit_port;
      end
    end
  end

  // picked read, held until its slot
  pbuf_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (!rst_n || read_next),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid     <= 1'b0;
      rd_bank      <= '0;
      rd_addr      <= '0;
      rd_port      <= '0;
      rd_queue     <= '0;
      rd_end       <= 1'b0;
      rd_bytes     <= '0;
      rd_free      <= 1'b0;
      rd_free_word <= '0;
    end else begin
      rd_valid <= pick_valid;
      for (int c = 0; c < 8; c++) begin
        if (picked[c]) begin
          rd_bank      <= req_bank[c];
          rd_addr      <= {ctx_word[c], ctx_slot[c]};
          rd_port      <= ctx_port[c];
          rd_queue     <= ctx_queue[c];
          rd_end       <= req_end[c];
          rd_bytes     <= req_end[c] ? ctx_last_bytes[c] : 6'd32;
          rd_free      <= req_free[c];
          rd_free_word <= ctx_word[c];
        end
      end
    end
  end

  // one pick at most, credit within a slice, words land only when asked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_one_pick: assert ((picked & (picked - 8'd1)) == '0);
      for (int k = 0; k < 4; k++) begin
        a_credit_range: assert (credit[k] <= 8'd128);
        if (head_valid[k]) begin
          a_head_port: assert (head_tag[k][6:5] == 2'(k));
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (land_here[c]) begin
          a_word_asked: assert (next_busy[c]);
        end
      end
    end
  end

endmodule
