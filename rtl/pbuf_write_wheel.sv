module pbuf_write_wheel (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            read_next,
  input  logic [7:0]      free_next,
  input  logic [7:0]      protect,

  // oldest complete cell
  input  logic            head_valid,
  input  logic [7:0]      head_word,
  input  logic [3:0]      head_slot,
  input  logic [5:0]      head_index,
  input  logic            head_last,
  input  logic [5:0]      head_bytes,
  input  logic [6:0]      head_tag,
  output logic            head_pop,

  // write command for the next cycle
  output logic            write_valid,
  output logic [2:0]      write_bank,
  output logic [11:0]     write_addr,
  output logic            ev_cell_in,

  // map words toward the map store
  output logic            word_valid,
  output logic [7:0]      word_addr,
  output logic [63:0]     word_data,
  output logic            word_header,
  output logic [1:0]      word_port,
  input  logic            word_pop,

  // free map and word counts
  input  logic            take,
  input  logic            count_add,
  input  logic [1:0]      count_add_port,
  input  logic            count_sub,
  input  logic [1:0]      count_sub_port,
  input  logic [2:0]      count_sub_words,
  input  logic [3:0]      release_valid,
  input  logic [3:0][7:0] release_word,
  input  logic            read_free,
  input  logic [7:0]      read_free_word,
  input  logic [1:0]      read_free_port,
  output logic            prefetch_valid,
  output logic [7:0]      prefetch_word,
  output logic [8:0]      free_count,
  output logic [3:0][8:0] port_words
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] data;
    logic        header;
    logic [1:0]  port;
  } write_t;

  // bank choice
  logic [2:0]  last_bank;
  logic [7:0]  usable;
  logic [15:0] wrapped;
  logic [2:0]  offset;
  logic        found;
  logic [2:0]  pushes;
  logic        space;

  // cell written, seen by the builder in the next cycle
  logic        cell_valid;
  logic [7:0]  cell_word;
  logic [3:0]  cell_slot;
  logic [5:0]  cell_index;
  logic        cell_last;
  logic [5:0]  cell_bytes;
  logic [6:0]  cell_tag;
  logic [2:0]  cell_bank;

  // map word builder
  logic [7:0]  head_addr;
  logic [6:0]  tag;
  logic [29:0] head_banks;
  logic [7:0]  head_next;
  logic [7:0]  cont_addr;
  logic [47:0] cont_banks;

  logic [29:0] head_banks_now;
  logic [7:0]  head_addr_now;
  logic [6:0]  tag_now;
  logic [7:0]  head_next_now;
  logic [7:0]  cont_addr_now;
  logic [47:0] cont_banks_now;
  logic        cont_start;
  logic [10:0] length_m1;
  logic        push_full;
  logic        push_last;
  write_t      full_word;
  logic        last_word_ready;
  write_t      last_word;

  logic        header_pend;
  write_t      header_word;

  logic        head_start;
  logic        head_fill;
  logic        next_known;
  logic        cont_open;
  logic        cont_fill;
  logic        header_load;
  logic        head_clk;
  logic        head_next_clk;
  logic        cont_addr_clk;
  logic        header_clk;

  // write queue
  write_t      queue [DEPTH];
  logic [1:0]  q_wr;
  logic [1:0]  q_rd;
  logic [2:0]  q_count;
  logic        push0;
  logic        push1;
  write_t      push0_word;
  write_t      push1_word;

  // free map
  logic [255:0] free_map;
  logic [63:0]  any_1;
  logic [1:0]   idx_1 [64];
  logic [15:0]  any_2;
  logic [3:0]   idx_2 [16];
  logic [3:0]   any_3;
  logic [5:0]   idx_3 [4];
  logic [7:0]   lowest;
  logic         map_any;

  logic [7:0]  release_fifo [8];
  logic [2:0]  r_wr;
  logic [2:0]  r_rd;
  logic [3:0]  r_count;
  logic [2:0]  r_pushes;
  logic [2:0]  r_place [4];
  logic [3:0]      released;
  logic [3:0][7:0] released_word;

  // word count events, applied a cycle late to keep the adders off the
  // ingress decision
  logic        taken;
  logic        added;
  logic [1:0]  added_port;
  logic        subbed;
  logic [1:0]  subbed_port;
  logic [2:0]  subbed_words;
  logic [3:0][8:0] port_held;
  logic        r_pop;

  // first free bank after the last one written
  assign usable  = free_next & ~protect;
  assign wrapped = {usable, usable} >> (last_bank + 3'd1);

  always_comb begin
    offset = '0;
    found  = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (wrapped[i]) begin
        offset = 3'(i);
        found  = 1'b1;
      end
    end
  end

  // room for every map word this cell may finish, the header a cycle late
  assign pushes = 3'(head_index == 6'd26 || head_index == 6'd42)
                + 3'(head_last && head_index >= 6'd10)
                + 3'(head_last);
  assign space  = 4'(q_count) + 4'(header_pend) + 4'(pushes) <= 4'(DEPTH);

  assign write_valid = !read_next && head_valid && found && space;
  assign write_bank  = last_bank + 3'd1 + offset;
  assign write_addr  = {head_word, head_slot};
  assign head_pop    = write_valid;

  // The written cell stays on the free clock, since write_valid settles
  // late, after the bank choice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bank  <= 3'd7;
      ev_cell_in <= 1'b0;
      cell_valid <= 1'b0;
      cell_word  <= '0;
      cell_slot  <= '0;
      cell_index <= '0;
      cell_last  <= 1'b0;
      cell_bytes <= '0;
      cell_tag   <= '0;
      cell_bank  <= '0;
    end else begin
      ev_cell_in <= write_valid;
      cell_valid <= write_valid;
      if (write_valid) begin
        last_bank  <= write_bank;
        cell_word  <= head_word;
        cell_slot  <= head_slot;
        cell_index <= head_index;
        cell_last  <= head_last;
        cell_bytes <= head_bytes;
        cell_tag   <= head_tag;
        cell_bank  <= write_bank;
      end
    end
  end

  // builder: the header is held until the packet's last cell, a
  // continuation word until it is full and the next one is known
  assign cont_start = cell_index == 6'd10 || cell_index == 6'd26 || cell_index == 6'd42;

  always_comb begin
    head_banks_now = head_banks;
    head_addr_now  = head_addr;
    tag_now        = tag;
    head_next_now  = head_next;
    cont_addr_now  = cont_addr;
    cont_banks_now = cont_banks;
    if (cell_index == '0) begin
      head_banks_now = {27'd0, cell_bank};
      head_addr_now  = cell_word;
      tag_now        = cell_tag;
    end else if (cell_index < 6'd10) begin
      // decoded per slot, since Yosys writes a variable part-select on the
      // left as a partly out-of-range select, which Verilator reads as zero
      for (int i = 0; i < 10; i++) begin
        if (cell_slot == 4'(i)) begin
          head_banks_now[3 * i +: 3] = cell_bank;
        end
      end
    end
    if (cell_index == 6'd10) begin
      head_next_now = cell_word;
    end
    if (cont_start) begin
      cont_addr_now  = cell_word;
      cont_banks_now = {45'd0, cell_bank};
    end else if (cell_index > 6'd10) begin
      for (int i = 0; i < 16; i++) begin
        if (cell_slot == 4'(i)) begin
          cont_banks_now[3 * i +: 3] = cell_bank;
        end
      end
    end
  end

  assign length_m1 = {cell_index[5:0], 5'd0} + 11'(cell_bytes) - 11'd1;

  assign push_full        = cell_valid && (cell_index == 6'd26 || cell_index == 6'd42);
  assign full_word.addr   = cont_addr;
  assign full_word.data   = {cell_word, 8'd0, cont_banks};
  assign full_word.header = 1'b0;
  assign full_word.port   = '0;

  assign last_word_ready  = cell_last && cell_index >= 6'd10;
  assign push_last        = cell_valid && last_word_ready;
  assign last_word.addr   = cont_addr_now;
  assign last_word.data   = {16'd0, cont_banks_now};
  assign last_word.header = 1'b0;
  assign last_word.port   = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pend <= 1'b0;
    end else begin
      header_pend <= cell_valid && cell_last;
    end
  end

  // map collection, gated by the fields each cell writes
  assign head_start  = cell_valid && cell_index == '0;
  assign head_fill   = cell_valid && cell_index < 6'd10;
  assign next_known  = cell_valid && cell_index == 6'd10;
  assign cont_open   = cell_valid && cont_start;
  assign cont_fill   = cell_valid && cell_index > 6'd10;
  assign header_load = cell_valid && cell_last;

  pbuf_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (!rst_n || head_start),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_addr <= '0;
      tag       <= '0;
    end else begin
      head_addr <= head_addr_now;
      tag       <= tag_now;
    end
  end

  // A packet's first cell clears the slots behind it, so every slot's gate
  // opens on cell 0 as well as on its own cell.
  for (genvar i = 0; i < 10; i++) begin : g_head_bank
    logic       head_bank_clk;
    logic [2:0] bank;

    pbuf_clock_gate u_head_bank_gate (
      .clk     (clk),
      .enable  (!rst_n || (head_start || (head_fill && cell_slot == 4'(i)))),
      .scan_en (scan_en),
      .gclk    (head_bank_clk)
    );

    always_ff @(posedge head_bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= head_banks_now[3 * i +: 3];
      end
    end

    assign head_banks[3 * i +: 3] = bank;
  end

  pbuf_clock_gate u_head_next_gate (
    .clk     (clk),
    .enable  (!rst_n || next_known),
    .scan_en (scan_en),
    .gclk    (head_next_clk)
  );

  always_ff @(posedge head_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_next <= '0;
    end else begin
      head_next <= head_next_now;
    end
  end

  pbuf_clock_gate u_cont_addr_gate (
    .clk     (clk),
    .enable  (!rst_n || cont_open),
    .scan_en (scan_en),
    .gclk    (cont_addr_clk)
  );

  always_ff @(posedge cont_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      cont_addr <= '0;
    end else begin
      cont_addr <= cont_addr_now;
    end
  end

  // a new continuation word clears its slots, as cell 0 does for the header
  for (genvar i = 0; i < 16; i++) begin : g_cont_bank
    logic       cont_bank_clk;
    logic [2:0] bank;

    pbuf_clock_gate u_cont_bank_gate (
      .clk     (clk),
      .enable  (!rst_n || (cont_open || (cont_fill && cell_slot == 4'(i)))),
      .scan_en (scan_en),
      .gclk    (cont_bank_clk)
    );

    always_ff @(posedge cont_bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= cont_banks_now[3 * i +: 3];
      end
    end

    assign cont_banks[3 * i +: 3] = bank;
  end

  pbuf_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (!rst_n || header_load),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= '0;
    end else begin
      header_word.addr   <= head_addr_now;
      header_word.data   <= {tag_now, length_m1, (cell_index >= 6'd10) ? head_next_now : 8'd0, 8'd0, head_banks_now};
      header_word.header <= 1'b1;
      header_word.port   <= tag_now[6:5];
    end
  end

  // write queue, filled by the builder and emptied by the map store
  always_comb begin
    push0      = push_full || push_last || header_pend;
    push1      = push_full && push_last;
    push0_word = header_word;
    push1_word = last_word;
    if (push_full) begin
      push0_word = full_word;
    end else if (push_last) begin
      push0_word = last_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_wr    <= '0;
      q_rd    <= '0;
      q_count <= '0;
    end else begin
      q_wr    <= q_wr + 2'(push0) + 2'(push1);
      q_rd    <= q_rd + 2'(word_pop);
      q_count <= q_count + 3'(push0) + 3'(push1) - 3'(word_pop);
    end
  end

  // one gate per entry, filled by either push
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   entry_clk;
    logic   first;
    logic   second;
    write_t entry;

    assign first  = push0 && q_wr == 2'(e);
    assign second = push1 && q_wr + 2'd1 == 2'(e);

    pbuf_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (first || second),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= first ? push0_word : push1_word;
    end

    assign queue[e] = entry;
  end

  assign word_valid  = q_count != '0;
  assign word_addr   = queue[q_rd].addr;
  assign word_data   = queue[q_rd].data;
  assign word_header = queue[q_rd].header;
  assign word_port   = queue[q_rd].port;

  // words of dropped packets return one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released      <= '0;
      released_word <= '0;
    end else begin
      released      <= release_valid;
      released_word <= release_word;
    end
  end

  always_comb begin
    r_pushes = '0;
    for (int i = 0; i < 4; i++) begin
      r_pushes = r_pushes + 3'(released[i]);
    end
  end

  assign r_pop = r_count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_wr    <= '0;
      r_rd    <= '0;
      r_count <= '0;
    end else begin
      r_wr    <= r_wr + r_pushes;
      r_rd    <= r_rd + 3'(r_pop);
      r_count <= r_count + 4'(r_pushes) - 4'(r_pop);
    end
  end

  always_comb begin
    r_place[0] = r_wr;
    for (int i = 1; i < 4; i++) begin
      r_place[i] = r_place[i - 1] + 3'(released[i - 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (released[i]) begin
        release_fifo[r_place[i]] <= released_word[i];
      end
    end
  end

  // lowest free word, found by a tree of four-way stages
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      any_1[i] = free_map[4 * i +: 4] != '0;
      idx_1[i] = free_map[4 * i]     ? 2'd0 :
                 free_map[4 * i + 1] ? 2'd1 :
                 free_map[4 * i + 2] ? 2'd2 : 2'd3;
    end
    for (int i = 0; i < 16; i++) begin
      any_2[i] = any_1[4 * i +: 4] != '0;
      if (any_1[4 * i]) begin
        idx_2[i] = {2'd0, idx_1[4 * i]};
      end else if (any_1[4 * i + 1]) begin
        idx_2[i] = {2'd1, idx_1[4 * i + 1]};
      end else if (any_1[4 * i + 2]) begin
        idx_2[i] = {2'd2, idx_1[4 * i + 2]};
      end else begin
        idx_2[i] = {2'd3, idx_1[4 * i + 3]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      any_3[i] = any_2[4 * i +: 4] != '0;
      if (any_2[4 * i]) begin
        idx_3[i] = {2'd0, idx_2[4 * i]};
      end else if (any_2[4 * i + 1]) begin
        idx_3[i] = {2'd1, idx_2[4 * i + 1]};
      end else if (any_2[4 * i + 2]) begin
        idx_3[i] = {2'd2, idx_2[4 * i + 2]};
      end else begin
        idx_3[i] = {2'd3, idx_2[4 * i + 3]};
      end
    end
    if (any_3[0]) begin
      lowest = {2'd0, idx_3[0]};
    end else if (any_3[1]) begin
      lowest = {2'd1, idx_3[1]};
    end else if (any_3[2]) begin
      lowest = {2'd2, idx_3[2]};
    end else begin
      lowest = {2'd3, idx_3[3]};
    end
  end

  assign map_any = any_3 != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map       <= '1;
      prefetch_valid <= 1'b0;
      prefetch_word  <= '0;
    end else begin
      if (take) begin
        free_map[prefetch_word] <= 1'b0;
        prefetch_valid          <= 1'b0;
      end else if (!prefetch_valid) begin
        prefetch_valid <= map_any;
        prefetch_word  <= lowest;
      end
      if (read_free) begin
        free_map[read_free_word] <= 1'b1;
      end
      if (r_pop) begin
        free_map[release_fifo[r_rd]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken        <= 1'b0;
      added        <= 1'b0;
      added_port   <= '0;
      subbed       <= 1'b0;
      subbed_port  <= '0;
      subbed_words <= '0;
      free_count   <= 9'd256;
      for (int k = 0; k < 4; k++) begin
        port_held[k] <= '0;
      end
    end else begin
      taken        <= take;
      added        <= count_add;
      added_port   <= count_add_port;
      subbed       <= count_sub;
      subbed_port  <= count_sub_port;
      subbed_words <= count_sub_words;
      free_count   <= free_count + 9'(read_free) + 9'(r_pop) - 9'(taken);
      for (int k = 0; k < 4; k++) begin
        port_held[k] <= port_words[k] - 9'(read_free && read_free_port == 2'(k));
      end
    end
  end

  // counts as of this cycle, with the pending event folded in
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_words[k] = port_held[k]
                    + 9'(added && added_port == 2'(k))
                    - ((subbed && subbed_port == 2'(k)) ? 9'(subbed_words) : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_take_ready: assert (!take || prefetch_valid);
      a_queue_room: assert (4'(q_count) + 4'(push0) + 4'(push1) <= 4'(DEPTH));
      a_release_room: assert (r_count + 4'(r_pushes) <= 4'd8);
      a_read_free_used: assert (!read_free || !free_map[read_free_word]);
      a_release_used: assert (!r_pop || !free_map[release_fifo[r_rd]]);
    end
  end

endmodule
