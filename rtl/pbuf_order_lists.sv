module pbuf_order_lists (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // header writes on the map store's write port
  input  logic             pin_header,
  input  logic [7:0]       pin_addr,
  input  logic [1:0]       pin_port,
  output logic             link_valid,
  output logic [7:0]       link_addr,
  output logic [7:0]       link_packet,

  // header reads
  output logic             list_req,
  output logic [7:0]       list_addr,
  output logic [1:0]       list_tag,
  input  logic             list_grant,
  input  logic             land_list,
  input  logic [2:0]       land_tag,
  input  logic [7:0]       land_word,
  input  logic [63:0]      land_data,

  // head packets toward the scheduler
  input  logic [3:0]       pop,
  output logic [3:0]       head_valid,
  output logic [3:0][7:0]  head_word,
  output logic [3:0][6:0]  head_tag,
  output logic [3:0][10:0] head_length,
  output logic [3:0][7:0]  head_next,
  output logic [3:0][29:0] head_banks,
  output logic [3:0][5:0]  head_cells,
  output logic [7:0]       head_bank_mask,
  output logic [3:0]       list_nonempty
);

  // header fields kept per buffered packet
  typedef struct packed {
    logic [7:0]  word;
    logic [6:0]  tag;
    logic [10:0] length;
    logic [7:0]  next;
    logic [29:0] banks;
    logic [5:0]  cells;
  } header_t;

  logic [3:0][7:0] tail;
  logic [3:0][7:0] fetch_ptr;
  logic [3:0]      fetch_pend;
  logic [3:0]      inflight;
  logic [3:0]      held0;
  logic [3:0]      held1;
  header_t         entry0 [4];
  header_t         entry1 [4];

  logic            append_valid;
  logic [1:0]      append_port;
  logic [7:0]      append_packet;

  header_t         landed;
  logic [3:0]      land_port;
  logic [3:0]      chain_on;
  logic [7:0]      chain_next;
  logic            fast_req;
  logic [3:0]      restart;
  logic [3:0]      restart_pick;
  logic [3:0]      caught_up;
  logic [3:0]      appended;
  logic            append_clk;
  logic            pending_same;
  logic            unused_tag;

  assign unused_tag = land_tag[2];

  // landed header
  assign landed.word   = land_word;
  assign landed.tag    = land_data[63:57];
  assign landed.length = land_data[56:46];
  assign landed.next   = land_data[45:38];
  assign landed.banks  = land_data[29:0];
  assign landed.cells  = land_data[56:51] + 6'd1;
  assign chain_next    = land_data[37:30];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      land_port[k] = land_list && land_tag[1:0] == 2'(k);
      chain_on[k]  = land_port[k] && land_word != tail[k];
    end
  end

  // The next header is read straight from the landed one while the port's
  // buffer is empty, which keeps one header every two cycles for a single
  // queue of one-cell packets. Otherwise the pointer is kept for a restart.
  assign fast_req = (chain_on & ~held0) != '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      restart[k] = fetch_pend[k] && !inflight[k] && !held1[k];
    end
    restart_pick = restart & (~restart + 4'd1);
  end

  always_comb begin
    list_req  = fast_req || restart != '0;
    list_addr = chain_next;
    list_tag  = land_tag[1:0];
    if (!fast_req) begin
      list_addr = '0;
      list_tag  = '0;
      for (int k = 0; k < 4; k++) begin
        if (restart_pick[k]) begin
          list_addr = fetch_ptr[k];
          list_tag  = 2'(k);
        end
      end
    end
  end

  // links and appends
  assign pending_same = append_valid && append_port == pin_port;
  assign link_valid   = pin_header && (list_nonempty[pin_port] || pending_same);
  assign link_addr    = pending_same ? append_packet : tail[pin_port];
  assign link_packet  = pin_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= pin_header;
    end
  end

  pbuf_clock_gate u_append_gate (
    .clk     (clk),
    .enable  (!rst_n || pin_header),
    .scan_en (scan_en),
    .gclk    (append_clk)
  );

  always_ff @(posedge append_clk or negedge rst_n) begin
    if (!rst_n) begin
      append_port   <= '0;
      append_packet <= '0;
    end else begin
      append_port   <= pin_port;
      append_packet <= pin_addr;
    end
  end

  // The append takes effect at the edge that performs its link write, so a
  // header read that lands before it still sees the old tail.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      caught_up[k] = (!fetch_pend[k] && !inflight[k]) || (land_port[k] && !chain_on[k]);
      appended[k]  = append_valid && append_port == 2'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pend <= '0;
      inflight   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (land_port[k]) begin
          if (chain_on[k] && !held0[k] && list_grant) begin
            inflight[k] <= 1'b1;
          end else begin
            inflight[k] <= 1'b0;
            if (chain_on[k]) begin
              fetch_pend[k] <= 1'b1;
            end
          end
        end else if (!fast_req && restart_pick[k] && list_grant) begin
          inflight[k]   <= 1'b1;
          fetch_pend[k] <= 1'b0;
        end

        if (appended[k] && caught_up[k]) begin
          fetch_pend[k] <= 1'b1;
        end
      end
    end
  end

  // tail and fetch pointer of each port
  for (genvar k = 0; k < 4; k++) begin : g_pointer
    logic       tail_clk;
    logic       fetch_clk;
    logic [7:0] tail_packet;
    logic [7:0] fetch_packet;

    pbuf_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (!rst_n || (appended[k])),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_packet <= '0;
      end else begin
        tail_packet <= append_packet;
      end
    end

    // The gate opens on every landing of the port, and the read grant only
    // picks the data, since the grant settles too late for an enable.
    pbuf_clock_gate u_fetch_gate (
      .clk     (clk),
      .enable  (!rst_n || (land_port[k] || appended[k])),
      .scan_en (scan_en),
      .gclk    (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_packet <= '0;
      end else if (appended[k] && caught_up[k]) begin
        fetch_packet <= append_packet;
      end else if (chain_on[k] && (held0[k] || !list_grant)) begin
        fetch_packet <= chain_next;
      end
    end

    assign tail[k]      = tail_packet;
    assign fetch_ptr[k] = fetch_packet;
  end

  // two headers buffered per port, the head first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held0 <= '0;
      held1 <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (pop[k]) begin
          held0[k] <= held1[k] || land_port[k];
          held1[k] <= held1[k] && land_port[k];
        end else if (land_port[k]) begin
          held0[k] <= 1'b1;
          held1[k] <= held0[k];
        end
      end
    end
  end

  // The head entry stays on the free clock, since it loads on the
  // scheduler's admission, which settles too late for a gate's enable.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pop[k]) begin
        if (held1[k]) begin
          entry0[k] <= entry1[k];
        end else begin
          entry0[k] <= landed;
        end
      end else if (land_port[k] && !held0[k]) begin
        entry0[k] <= landed;
      end
    end
  end

  // The second entry is read only while held1 is set, so it takes a header
  // only when one lands behind a held head.
  for (genvar k = 0; k < 4; k++) begin : g_second
    logic    second_clk;
    header_t second;

    pbuf_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (land_port[k] && held0[k]),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second <= landed;
    end

    assign entry1[k] = second;
  end

  always_comb begin
    head_bank_mask = '0;
    for (int k = 0; k < 4; k++) begin
      head_valid[k]  = held0[k];
      head_word[k]   = entry0[k].word;
      head_tag[k]    = entry0[k].tag;
      head_length[k] = entry0[k].length;
      head_next[k]   = entry0[k].next;
      head_banks[k]  = entry0[k].banks;
      head_cells[k]  = entry0[k].cells;
      if (held0[k]) begin
        head_bank_mask[entry0[k].banks[2:0]] = 1'b1;
      end
      list_nonempty[k] = held0[k] || inflight[k] || fetch_pend[k];
    end
  end

  // buffer never overflows and pops only a held head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int k = 0; k < 4; k++) begin
        a_pop_held: assert (!(pop[k] && !held0[k]));
        a_buffer_room: assert (!(land_port[k] && held1[k] && !pop[k]));
      end
    end
  end

endmodule
