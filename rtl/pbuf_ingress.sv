module pbuf_ingress #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES),
  parameter int QW     = QB + 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_data,
  input  logic             in_start,
  input  logic             in_end,
  input  logic [5:0]       in_bytes,
  input  logic [QW-1:0]    in_queue,

  input  logic             cfg_enable,
  input  logic [35:0]      cfg_port_limit,

  // map words
  input  logic [3:0][8:0]  port_words,
  input  logic             prefetch_valid,
  input  logic [7:0]       prefetch_word,
  input  logic [8:0]       free_count,
  output logic             take,
  output logic             count_add,
  output logic [1:0]       count_add_port,
  output logic             count_sub,
  output logic [1:0]       count_sub_port,
  output logic [2:0]       count_sub_words,
  output logic [3:0]       release_valid,
  output logic [3:0][7:0]  release_word,

  // oldest complete cell toward the write wheel
  output logic             head_valid,
  output logic [7:0]       head_word,
  output logic [3:0]       head_slot,
  output logic [5:0]       head_index,
  output logic             head_last,
  output logic [5:0]       head_bytes,
  output logic [6:0]       head_tag,
  input  logic             head_pop,

  // write data, loaded into the command port's data register
  output logic             tx_load,
  output logic [127:0]     tx_data,

  output logic             ev_drop_long,
  output logic             ev_drop_framing,
  output logic             ev_drop_bytes,
  output logic             ev_drop_limit
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DROP,
    DISCARD
  } mode_t;

  typedef struct packed {
    logic [7:0] word;
    logic [3:0] slot;
    logic [5:0] index;
    logic       last;
    logic [5:0] bytes;
    logic [6:0] tag;
    logic [2:0] seq;
  } cell_t;

  // input register
  logic            beat_valid;
  logic [127:0]    beat_data;
  logic            beat_start;
  logic            beat_end;
  logic [5:0]      beat_bytes;
  logic [QW-1:0]   beat_queue;

  // packet state
  mode_t           mode;
  logic            second;
  logic            cell_end;
  logic [5:0]      next_index;
  logic [1:0]      port;
  logic [7:0]      word_head;
  logic [7:0]      word_cont [3];
  logic [2:0]      seq;
  logic [1:0]      cell_entry;
  logic [2:0]      open_count;
  logic            packet_clk;

  // cell buffer
  logic [3:0]      entry_used;
  logic [3:0]      entry_done;
  logic [3:0]      entry_void;
  cell_t           entry_cell  [4];
  logic [127:0]    entry_beat0 [4];
  logic [127:0]    entry_beat1 [4];
  logic [1:0]      wr_ptr;
  logic [1:0]      rd_ptr;
  logic [2:0]      used;
  logic [2:0]      used_down;
  logic [2:0]      used_up;
  logic [1:0]      tx_entry;
  logic [1:0]      tx_left;

  // beat decisions
  logic            bytes_bad;
  logic [1:0]      new_port;
  logic [8:0]      open_words;
  logic [3:0]      limit_plain;
  logic [3:0]      limit_less;
  logic            start_new;
  logic            framing_old;
  logic            limit_bad;
  logic            new_ok;
  logic            first_open;
  logic            second_open;
  logic            long_bad;
  logic            cell_bad;
  logic            cont_ok;
  logic            boundary;
  logic            drop_open;
  logic            reuse;
  logic            alloc;
  cell_t           new_cell;
  logic            skip;

  mode_t           mode_next;
  mode_t           mode_plain;
  logic            second_next;
  logic            cell_end_next;
  logic [5:0]      next_index_next;

  // readiness
  logic            accepted;
  logic            may_alloc;
  logic            pin_alloc;
  logic            pin_bytes_bad;
  logic            room;
  logic            relief;
  logic            ready_next;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end   <= 1'b0;
      beat_bytes <= '0;
      beat_queue <= '0;
    end else begin
      beat_valid <= in_valid && in_ready;
      beat_start <= in_start;
      beat_end   <= in_end;
      beat_bytes <= in_bytes;
      beat_queue <= in_queue;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // checks on the registered beat
  assign bytes_bad = beat_bytes == '0 || beat_bytes > 6'd32 || (!beat_end && beat_bytes != 6'd32);
  assign new_port  = beat_queue[QW-1:QW-2];

  assign open_words = 9'(open_count);

  assign start_new   = beat_valid && beat_start;
  assign framing_old = start_new && mode == OPEN;

  // Words of a packet dropped in this beat no longer count for its port.
  // Both outcomes are compared ahead of the port select.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      limit_plain[k] = port_words[k] >= cfg_port_limit[9 * k +: 9];
      limit_less[k]  = port_words[k] - open_words >= cfg_port_limit[9 * k +: 9];
    end
  end

  assign limit_bad = (framing_old && port == new_port) ? limit_less[new_port] : limit_plain[new_port];
  assign new_ok    = start_new && !limit_bad && !bytes_bad;

  assign first_open  = beat_valid && !beat_start && mode == OPEN && !second;
  assign second_open = beat_valid && !beat_start && mode == OPEN && second;
  assign long_bad    = first_open && next_index == 6'd48;
  assign cell_bad    = first_open && !long_bad && bytes_bad;
  assign cont_ok     = first_open && !long_bad && !bytes_bad;
  assign boundary    = next_index == 6'd10 || next_index == 6'd26 || next_index == 6'd42;

  assign drop_open = framing_old || long_bad || cell_bad;
  assign reuse     = framing_old && new_ok;
  assign alloc     = new_ok || cont_ok;
  assign take      = (new_ok && !framing_old) || (cont_ok && boundary);

  // word counts per port
  assign count_add       = new_ok || (cont_ok && boundary);
  assign count_add_port  = new_ok ? new_port : port;
  assign count_sub       = drop_open;
  assign count_sub_port  = port;
  assign count_sub_words = open_count;

  // words of a dropped packet go back to the free map, the header unless a
  // packet that starts in the same beat takes it over
  assign release_valid[0] = drop_open && !reuse;
  assign release_valid[1] = drop_open && next_index > 6'd10;
  assign release_valid[2] = drop_open && next_index > 6'd26;
  assign release_valid[3] = drop_open && next_index > 6'd42;
  assign release_word[0]  = word_head;
  assign release_word[1]  = word_cont[0];
  assign release_word[2]  = word_cont[1];
  assign release_word[3]  = word_cont[2];

  // the new cell
  always_comb begin
    new_cell.last  = beat_end;
    new_cell.bytes = beat_bytes;
    if (start_new) begin
      new_cell.word  = reuse ? word_head : prefetch_word;
      new_cell.slot  = '0;
      new_cell.index = '0;
      new_cell.tag   = {new_port, 5'(beat_queue[QB-1:0])};
      new_cell.seq   = seq + 3'd1;
    end else begin
      new_cell.index = next_index;
      new_cell.tag   = '0;
      new_cell.seq   = seq;
      if (next_index < 6'd10) begin
        new_cell.word = word_head;
        new_cell.slot = next_index[3:0];
      end else if (next_index < 6'd26) begin
        new_cell.word = next_index == 6'd10 ? prefetch_word : word_cont[0];
        new_cell.slot = 4'(next_index - 6'd10);
      end else if (next_index < 6'd42) begin
        new_cell.word = next_index == 6'd26 ? prefetch_word : word_cont[1];
        new_cell.slot = 4'(next_index - 6'd26);
      end else begin
        new_cell.word = next_index == 6'd42 ? prefetch_word : word_cont[2];
        new_cell.slot = 4'(next_index - 6'd42);
      end
    end
  end

  // framing, first for a beat without a start
  always_comb begin
    mode_plain      = mode;
    second_next     = second;
    cell_end_next   = cell_end;
    next_index_next = next_index;
    if (start_new) begin
      second_next     = 1'b1;
      cell_end_next   = beat_end;
      next_index_next = 6'd1;
    end else if (beat_valid) begin
      case (mode)
        IDLE: begin
          mode_plain = DISCARD;
        end
        OPEN, DROP: begin
          if (second) begin
            second_next = 1'b0;
            if (cell_end) begin
              mode_plain = IDLE;
            end
          end else begin
            second_next   = 1'b1;
            cell_end_next = beat_end;
            if (mode == OPEN) begin
              if (long_bad || cell_bad) begin
                mode_plain = DROP;
              end else begin
                next_index_next = next_index + 6'd1;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign mode_next = start_new ? (new_ok ? OPEN : DROP) : mode_plain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= IDLE;
      second     <= 1'b0;
      cell_end   <= 1'b0;
      next_index <= '0;
      cell_entry <= '0;
    end else begin
      mode       <= mode_next;
      second     <= second_next;
      cell_end   <= cell_end_next;
      next_index <= next_index_next;
      if (alloc) begin
        cell_entry <= wr_ptr;
      end
    end
  end

  // Packet words and sequence. The gate opens on every start and word
  // boundary, and the drop checks, too late for an enable, select the loads.
  // It also stays open in reset, as does every gate here with reset flops
  // behind it, since a simulation can start the synchronized reset low with
  // no falling edge to act on.
  pbuf_clock_gate u_packet_gate (
    .clk     (clk),
    .enable  (!rst_n || start_new || (first_open && boundary)),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      port       <= '0;
      word_head  <= '0;
      word_cont  <= '{default: '0};
      seq        <= '0;
      open_count <= '0;
    end else begin
      if (new_ok) begin
        open_count <= 3'd1;
      end else if (cont_ok && boundary) begin
        open_count <= open_count + 3'd1;
      end
      if (new_ok) begin
        port      <= new_port;
        word_head <= new_cell.word;
        seq       <= seq + 3'd1;
      end
      if (cont_ok && next_index == 6'd10) begin
        word_cont[0] <= prefetch_word;
      end
      if (cont_ok && next_index == 6'd26) begin
        word_cont[1] <= prefetch_word;
      end
      if (cont_ok && next_index == 6'd42) begin
        word_cont[2] <= prefetch_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_drop_long    <= 1'b0;
      ev_drop_framing <= 1'b0;
      ev_drop_bytes   <= 1'b0;
      ev_drop_limit   <= 1'b0;
    end else begin
      ev_drop_long    <= long_bad;
      ev_drop_framing <= framing_old || (beat_valid && !beat_start && mode == IDLE);
      ev_drop_bytes   <= cell_bad || (start_new && !limit_bad && bytes_bad);
      ev_drop_limit   <= start_new && limit_bad;
    end
  end

  // cell buffer
  assign head_valid = entry_used[rd_ptr] && entry_done[rd_ptr] && !entry_void[rd_ptr];
  assign head_word  = entry_cell[rd_ptr].word;
  assign head_slot  = entry_cell[rd_ptr].slot;
  assign head_index = entry_cell[rd_ptr].index;
  assign head_last  = entry_cell[rd_ptr].last;
  assign head_bytes = entry_cell[rd_ptr].bytes;
  assign head_tag   = entry_cell[rd_ptr].tag;

  // both outcomes of the count ahead of the beat checks
  assign used_down = used - 3'(head_pop || skip);
  assign used_up   = used_down + 3'd1;

  // cells of a dropped packet are skipped without a write
  assign skip = entry_used[rd_ptr] && entry_void[rd_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_used <= '0;
      entry_done <= '0;
      entry_void <= '0;
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      used       <= '0;
      tx_entry   <= '0;
      tx_left    <= '0;
    end else begin
      if (drop_open) begin
        for (int e = 0; e < 4; e++) begin
          if (entry_cell[e].seq == seq) begin
            entry_void[e] <= 1'b1;
          end
        end
      end
      if (second_open) begin
        entry_done[cell_entry] <= 1'b1;
      end
      if (head_pop || skip) begin
        entry_used[rd_ptr] <= 1'b0;
        rd_ptr             <= rd_ptr + 2'd1;
      end
      if (alloc) begin
        entry_used[wr_ptr] <= 1'b1;
        entry_done[wr_ptr] <= 1'b0;
        entry_void[wr_ptr] <= 1'b0;
        wr_ptr             <= wr_ptr + 2'd1;
      end
      used <= alloc ? used_up : used_down;

      if (head_pop) begin
        tx_entry <= rd_ptr;
        tx_left  <= 2'd2;
      end else if (tx_left != '0) begin
        tx_left <= tx_left - 2'd1;
      end
    end
  end

  // An entry's first gate opens for every first beat, ahead of the drop
  // checks, which still select the cell's load. The first beat is written
  // even for a dropped cell, into the free entry at the write pointer, which
  // the room count keeps free and unread until a cell takes it.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         first_clk;
    logic         second_clk;
    cell_t        info;
    logic [127:0] beat0;
    logic [127:0] beat1;

    pbuf_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (!rst_n || (may_alloc && wr_ptr == 2'(e))),
      .scan_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        info <= '0;
      end else if (alloc) begin
        info <= new_cell;
      end
    end

    always_ff @(posedge first_clk) begin
      beat0 <= beat_data;
    end

    pbuf_clock_gate u_second_gate (
      .clk     (clk),
      .enable  (second_open && cell_entry == 2'(e)),
      .scan_en (scan_en),
      .gclk    (second_clk)
    );

    always_ff @(posedge second_clk) begin
      beat1 <= beat_data;
    end

    assign entry_cell[e]  = info;
    assign entry_beat0[e] = beat0;
    assign entry_beat1[e] = beat1;
  end

  // An entry is free again once popped. Its beats are still read in the two
  // cycles that follow, which is safe because a new cell writes its first
  // beat one cycle and its second beat two cycles after taking the entry.
  assign tx_load = tx_left != '0;
  assign tx_data = tx_left == 2'd2 ? entry_beat0[tx_entry] : entry_beat1[tx_entry];

  // in_ready for the next cycle. Room is kept for every cell that may start
  // before the next beat is processed, and a map word must be at hand unless
  // that beat provably needs none. Both are bounded without the packet
  // checks of this cycle, to keep them off this path.
  assign accepted      = in_valid && in_ready;
  assign may_alloc     = beat_valid && (beat_start || (mode == OPEN && !second));
  assign pin_alloc     = accepted && (in_start || !second_next);
  assign pin_bytes_bad = in_bytes == '0 || in_bytes > 6'd32 || (!in_end && in_bytes != 6'd32);
  assign room          = used + 3'(may_alloc) + 3'(pin_alloc) <= 3'd3;

  always_comb begin
    relief = 1'b0;
    if (mode_plain == OPEN && !start_new) begin
      if (accepted) begin
        if (in_start) begin
          relief = 1'b0;
        end else if (second_next) begin
          relief = !cell_end_next && next_index_next != 6'd10 && next_index_next != 6'd26 && next_index_next != 6'd42;
        end else begin
          relief = !pin_bytes_bad && next_index_next != 6'd48;
        end
      end else if (second_next) begin
        relief = 1'b1;
      end else begin
        relief = next_index_next != 6'd10 && next_index_next != 6'd26 && next_index_next != 6'd42;
      end
    end
  end

  assign ready_next = cfg_enable && room && (free_count >= 9'd2 || relief);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_word_at_hand: assert (!take || prefetch_valid);
      a_room: assert (!alloc || used < 3'd4 || head_pop || skip);
      a_pop_head: assert (!head_pop || head_valid);
    end
  end

endmodule
