module pbuf #(
  parameter int QUEUES = 32,
  parameter int QB     = $clog2(QUEUES),
  parameter int QW     = 2 + $clog2(QUEUES)
) (
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,
  input  logic          in_start,
  input  logic          in_end,
  input  logic [5:0]    in_bytes,
  input  logic [QW-1:0] in_queue,

  output logic          eg0_valid,
  input  logic          eg0_ready,
  output logic [127:0]  eg0_data,
  output logic          eg0_start,
  output logic          eg0_end,
  output logic [4:0]    eg0_bytes,
  output logic [QB-1:0] eg0_queue,

  output logic          eg1_valid,
  input  logic          eg1_ready,
  output logic [127:0]  eg1_data,
  output logic          eg1_start,
  output logic          eg1_end,
  output logic [4:0]    eg1_bytes,
  output logic [QB-1:0] eg1_queue,

  output logic          eg2_valid,
  input  logic          eg2_ready,
  output logic [127:0]  eg2_data,
  output logic          eg2_start,
  output logic          eg2_end,
  output logic [4:0]    eg2_bytes,
  output logic [QB-1:0] eg2_queue,

  output logic          eg3_valid,
  input  logic          eg3_ready,
  output logic [127:0]  eg3_data,
  output logic          eg3_start,
  output logic          eg3_end,
  output logic [4:0]    eg3_bytes,
  output logic [QB-1:0] eg3_queue,

  output logic          rld_cmd_valid,
  output logic          rld_cmd_write,
  output logic [2:0]    rld_cmd_bank,
  output logic [11:0]   rld_cmd_addr,
  output logic          rld_ref_valid,
  output logic [2:0]    rld_ref_bank,
  output logic [127:0]  rld_wdata,
  input  logic          rld_rdata_valid,
  input  logic [127:0]  rld_rdata,

  input  logic [143:0]  pt_in,
  output logic [143:0]  pt_out,

  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata
);

  // resets
  logic core_rst_n;
  logic reg_rst_n_sync;

  // register file
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cfg_enable;
  logic        cfg_eg_enable;
  logic [2:0]  cfg_row_cycle;
  logic [15:0] cfg_refresh_interval;
  logic        cfg_interval_set;
  logic [35:0] cfg_port_limit;
  logic        ev_cell_in;
  logic        ev_drop_long;
  logic        ev_drop_framing;
  logic        ev_drop_bytes;
  logic        ev_drop_limit;
  logic        ev_forced_refresh;
  logic [31:0] st_occupancy;

  // slot phase
  logic        read_next;

  // ingress to write wheel
  logic             take;
  logic             count_add;
  logic [1:0]       count_add_port;
  logic             count_sub;
  logic [1:0]       count_sub_port;
  logic [2:0]       count_sub_words;
  logic [3:0]       release_valid;
  logic [3:0][7:0]  release_word;
  logic             prefetch_valid;
  logic [7:0]       prefetch_word;
  logic [8:0]       free_count;
  logic [3:0][8:0]  port_words;
  logic             head_valid;
  logic [7:0]       head_word;
  logic [3:0]       head_slot;
  logic [5:0]       head_index;
  logic             head_last;
  logic [5:0]       head_bytes;
  logic [6:0]       head_tag;
  logic             head_pop;
  logic             tx_load;
  logic [127:0]     tx_data;

  // commands
  logic             write_valid;
  logic [2:0]       write_bank;
  logic [11:0]      write_addr;
  logic [7:0]       free_next;
  logic [7:0]       free_pick;
  logic             pick_valid;
  logic [7:0]       pick_mask;
  logic [7:0]       pending_mask;
  logic [7:0]       head_bank_mask;
  logic [7:0]       protect;
  logic             refresh_valid;
  logic [2:0]       refresh_bank;
  logic [7:0]       refresh_mask;

  // map store
  logic             word_valid;
  logic [7:0]       word_addr;
  logic [63:0]      word_data;
  logic             word_header;
  logic [1:0]       word_port;
  logic             word_pop;
  logic             link_valid;
  logic [7:0]       link_addr;
  logic [7:0]       link_packet;
  logic             pin_header;
  logic [7:0]       pin_addr;
  logic [1:0]       pin_port;
  logic             list_req;
  logic [7:0]       list_addr;
  logic [1:0]       list_tag;
  logic             list_grant;
  logic             sched_req;
  logic [7:0]       sched_addr;
  logic [2:0]       sched_tag;
  logic             sched_grant;
  logic             land_list;
  logic             land_sched;
  logic [2:0]       land_tag;
  logic [7:0]       land_word;
  logic [63:0]      land_data;

  // order lists to scheduler
  logic [3:0]       pop;
  logic [3:0]       list_head_valid;
  logic [3:0][7:0]  list_head_word;
  logic [3:0][6:0]  list_head_tag;
  logic [3:0][10:0] list_head_length;
  logic [3:0][7:0]  list_head_next;
  logic [3:0][29:0] list_head_banks;
  logic [3:0][5:0]  list_head_cells;
  logic [3:0]       list_nonempty;

  // picked read
  logic             rd_valid;
  logic [2:0]       rd_bank;
  logic [11:0]      rd_addr;
  logic [1:0]       rd_port;
  logic [QB-1:0]    rd_queue;
  logic             rd_end;
  logic [5:0]       rd_bytes;
  logic             rd_free;
  logic [7:0]       rd_free_word;
  logic             read_free;
  logic [7:0]       read_free_word;
  logic [1:0]       read_free_port;

  // read return
  logic             ret_valid;
  logic [1:0]       ret_slice;
  logic             ret_first;
  logic [127:0]     ret_data;
  logic [QB-1:0]    ret_queue;
  logic             ret_end;
  logic [5:0]       ret_bytes;

  // slice boundary
  logic [3:0]          cell_valid;
  logic [3:0]          cell_first;
  logic [3:0][127:0]   cell_data;
  logic [3:0][QB-1:0]  cell_queue;
  logic [3:0]          cell_end;
  logic [3:0][5:0]     cell_bytes;
  logic [3:0]          ctl_eg_enable;
  logic [3:0]          credit_return;
  logic [3:0][7:0]     stat_cells_used;
  logic [3:0]          credit;
  logic [3:0][7:0]     cells_used;
  logic [3:0]          eg_valid;
  logic [3:0]          eg_ready;
  logic [3:0][127:0]   eg_data;
  logic [3:0]          eg_start;
  logic [3:0]          eg_end;
  logic [3:0][4:0]     eg_bytes;
  logic [3:0][QB-1:0]  eg_queue;
  logic [15:0]         slice_scan_out;
  logic [4:0]          unused_scan_in;

  pbuf_rst_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  pbuf_rst_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_rst_n_sync)
  );

  // register port and file
  pbuf_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n_sync),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .reg_access (reg_access),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  assign st_occupancy = {cells_used[3], cells_used[2], cells_used[1], cells_used[0]};

  pbuf_regfile u_regfile (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .reg_access           (reg_access),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .cfg_enable           (cfg_enable),
    .cfg_eg_enable        (cfg_eg_enable),
    .cfg_row_cycle        (cfg_row_cycle),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_interval_set     (cfg_interval_set),
    .cfg_port_limit       (cfg_port_limit),
    .ev_cell_in           (ev_cell_in),
    .ev_cell_out          (credit),
    .ev_drop_long         (ev_drop_long),
    .ev_drop_framing      (ev_drop_framing),
    .ev_drop_bytes        (ev_drop_bytes),
    .ev_drop_limit        (ev_drop_limit),
    .ev_forced_refresh    (ev_forced_refresh),
    .st_free_words        (free_count),
    .st_list_nonempty     (list_nonempty),
    .st_occupancy         (st_occupancy)
  );

  // write side
  pbuf_ingress #(
    .QUEUES (QUEUES)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_start        (in_start),
    .in_end          (in_end),
    .in_bytes        (in_bytes),
    .in_queue        (in_queue),
    .cfg_enable      (cfg_enable),
    .cfg_port_limit  (cfg_port_limit),
    .port_words      (port_words),
    .prefetch_valid  (prefetch_valid),
    .prefetch_word   (prefetch_word),
    .free_count      (free_count),
    .take            (take),
    .count_add       (count_add),
    .count_add_port  (count_add_port),
    .count_sub       (count_sub),
    .count_sub_port  (count_sub_port),
    .count_sub_words (count_sub_words),
    .release_valid   (release_valid),
    .release_word    (release_word),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_slot       (head_slot),
    .head_index      (head_index),
    .head_last       (head_last),
    .head_bytes      (head_bytes),
    .head_tag        (head_tag),
    .head_pop        (head_pop),
    .tx_load         (tx_load),
    .tx_data         (tx_data),
    .ev_drop_long    (ev_drop_long),
    .ev_drop_framing (ev_drop_framing),
    .ev_drop_bytes   (ev_drop_bytes),
    .ev_drop_limit   (ev_drop_limit)
  );

  pbuf_write_wheel u_write_wheel (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_next       (read_next),
    .free_next       (free_next),
    .protect         (protect),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_slot       (head_slot),
    .head_index      (head_index),
    .head_last       (head_last),
    .head_bytes      (head_bytes),
    .head_tag        (head_tag),
    .head_pop        (head_pop),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .ev_cell_in      (ev_cell_in),
    .word_valid      (word_valid),
    .word_addr       (word_addr),
    .word_data       (word_data),
    .word_header     (word_header),
    .word_port       (word_port),
    .word_pop        (word_pop),
    .take            (take),
    .count_add       (count_add),
    .count_add_port  (count_add_port),
    .count_sub       (count_sub),
    .count_sub_port  (count_sub_port),
    .count_sub_words (count_sub_words),
    .release_valid   (release_valid),
    .release_word    (release_word),
    .read_free       (read_free),
    .read_free_word  (read_free_word),
    .read_free_port  (read_free_port),
    .prefetch_valid  (prefetch_valid),
    .prefetch_word   (prefetch_word),
    .free_count      (free_count),
    .port_words      (port_words)
  );

  // bank map store and order lists
  pbuf_map_store u_map_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_header (word_header),
    .word_port   (word_port),
    .word_pop    (word_pop),
    .link_valid  (link_valid),
    .link_addr   (link_addr),
    .link_packet (link_packet),
    .pin_header  (pin_header),
    .pin_addr    (pin_addr),
    .pin_port    (pin_port),
    .list_req    (list_req),
    .list_addr   (list_addr),
    .list_tag    (list_tag),
    .list_grant  (list_grant),
    .sched_req   (sched_req),
    .sched_addr  (sched_addr),
    .sched_tag   (sched_tag),
    .sched_grant (sched_grant),
    .land_list   (land_list),
    .land_sched  (land_sched),
    .land_tag    (land_tag),
    .land_word   (land_word),
    .land_data   (land_data)
  );

  pbuf_order_lists u_order_lists (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pin_header     (pin_header),
    .pin_addr       (pin_addr),
    .pin_port       (pin_port),
    .link_valid     (link_valid),
    .link_addr      (link_addr),
    .link_packet    (link_packet),
    .list_req       (list_req),
    .list_addr      (list_addr),
    .list_tag       (list_tag),
    .list_grant     (list_grant),
    .land_list      (land_list),
    .land_tag       (land_tag),
    .land_word      (land_word),
    .land_data      (land_data),
    .pop            (pop),
    .head_valid     (list_head_valid),
    .head_word      (list_head_word),
    .head_tag       (list_head_tag),
    .head_length    (list_head_length),
    .head_next      (list_head_next),
    .head_banks     (list_head_banks),
    .head_cells     (list_head_cells),
    .head_bank_mask (head_bank_mask),
    .list_nonempty  (list_nonempty)
  );

  // read side
  pbuf_scheduler #(
    .QUEUES (QUEUES)
  ) u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_next    (read_next),
    .head_valid   (list_head_valid),
    .head_word    (list_head_word),
    .head_tag     (list_head_tag),
    .head_length  (list_head_length),
    .head_next    (list_head_next),
    .head_banks   (list_head_banks),
    .head_cells   (list_head_cells),
    .pop          (pop),
    .credit_in    (credit),
    .free_pick    (free_pick),
    .protect      (protect),
    .pick_valid   (pick_valid),
    .pick_mask    (pick_mask),
    .pending_mask (pending_mask),
    .sched_req    (sched_req),
    .sched_addr   (sched_addr),
    .sched_tag    (sched_tag),
    .sched_grant  (sched_grant),
    .land_sched   (land_sched),
    .land_tag     (land_tag),
    .land_data    (land_data),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_port      (rd_port),
    .rd_queue     (rd_queue),
    .rd_end       (rd_end),
    .rd_bytes     (rd_bytes),
    .rd_free      (rd_free),
    .rd_free_word (rd_free_word)
  );

  pbuf_bank_timers u_bank_timers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .row_cycle     (cfg_row_cycle),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .pick_valid    (pick_valid),
    .pick_mask     (pick_mask),
    .refresh_mask  (refresh_mask),
    .free_next     (free_next),
    .free_pick     (free_pick)
  );

  pbuf_refresh u_refresh (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .interval      (cfg_refresh_interval),
    .interval_set  (cfg_interval_set),
    .read_next     (read_next),
    .free_next     (free_next),
    .pending_mask  (pending_mask),
    .head_mask     (head_bank_mask),
    .protect       (protect),
    .refresh_valid (refresh_valid),
    .refresh_bank  (refresh_bank),
    .refresh_mask  (refresh_mask),
    .ev_forced     (ev_forced_refresh)
  );

  pbuf_rld_pipe #(
    .QUEUES (QUEUES)
  ) u_rld_pipe (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_next       (read_next),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_port         (rd_port),
    .rd_queue        (rd_queue),
    .rd_end          (rd_end),
    .rd_bytes        (rd_bytes),
    .rd_free         (rd_free),
    .rd_free_word    (rd_free_word),
    .refresh_valid   (refresh_valid),
    .refresh_bank    (refresh_bank),
    .tx_load         (tx_load),
    .tx_data         (tx_data),
    .rld_cmd_valid   (rld_cmd_valid),
    .rld_cmd_write   (rld_cmd_write),
    .rld_cmd_bank    (rld_cmd_bank),
    .rld_cmd_addr    (rld_cmd_addr),
    .rld_ref_valid   (rld_ref_valid),
    .rld_ref_bank    (rld_ref_bank),
    .rld_wdata       (rld_wdata),
    .rld_rdata_valid (rld_rdata_valid),
    .rld_rdata       (rld_rdata),
    .read_free       (read_free),
    .read_free_word  (read_free_word),
    .read_free_port  (read_free_port),
    .ret_valid       (ret_valid),
    .ret_slice       (ret_slice),
    .ret_first       (ret_first),
    .ret_data        (ret_data),
    .ret_queue       (ret_queue),
    .ret_end         (ret_end),
    .ret_bytes       (ret_bytes)
  );

  // repeaters above the slices
  pbuf_return_repeat #(
    .QUEUES (QUEUES),
    .SLICE  (2'd0)
  ) u_repeat0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_slice       (ret_slice),
    .ret_first       (ret_first),
    .ret_data        (ret_data),
    .ret_queue       (ret_queue),
    .ret_end         (ret_end),
    .ret_bytes       (ret_bytes),
    .eg_enable       (cfg_eg_enable),
    .cell_valid      (cell_valid[0]),
    .cell_first      (cell_first[0]),
    .cell_data       (cell_data[0]),
    .cell_queue      (cell_queue[0]),
    .cell_end        (cell_end[0]),
    .cell_bytes      (cell_bytes[0]),
    .ctl_eg_enable   (ctl_eg_enable[0]),
    .credit_return   (credit_return[0]),
    .stat_cells_used (stat_cells_used[0]),
    .credit          (credit[0]),
    .cells_used      (cells_used[0])
  );

  pbuf_return_repeat #(
    .QUEUES (QUEUES),
    .SLICE  (2'd1)
  ) u_repeat1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_slice       (ret_slice),
    .ret_first       (ret_first),
    .ret_data        (ret_data),
    .ret_queue       (ret_queue),
    .ret_end         (ret_end),
    .ret_bytes       (ret_bytes),
    .eg_enable       (cfg_eg_enable),
    .cell_valid      (cell_valid[1]),
    .cell_first      (cell_first[1]),
    .cell_data       (cell_data[1]),
    .cell_queue      (cell_queue[1]),
    .cell_end        (cell_end[1]),
    .cell_bytes      (cell_bytes[1]),
    .ctl_eg_enable   (ctl_eg_enable[1]),
    .credit_return   (credit_return[1]),
    .stat_cells_used (stat_cells_used[1]),
    .credit          (credit[1]),
    .cells_used      (cells_used[1])
  );

  pbuf_return_repeat #(
    .QUEUES (QUEUES),
    .SLICE  (2'd2)
  ) u_repeat2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_slice       (ret_slice),
    .ret_first       (ret_first),
    .ret_data        (ret_data),
    .ret_queue       (ret_queue),
    .ret_end         (ret_end),
    .ret_bytes       (ret_bytes),
    .eg_enable       (cfg_eg_enable),
    .cell_valid      (cell_valid[2]),
    .cell_first      (cell_first[2]),
    .cell_data       (cell_data[2]),
    .cell_queue      (cell_queue[2]),
    .cell_end        (cell_end[2]),
    .cell_bytes      (cell_bytes[2]),
    .ctl_eg_enable   (ctl_eg_enable[2]),
    .credit_return   (credit_return[2]),
    .stat_cells_used (stat_cells_used[2]),
    .credit          (credit[2]),
    .cells_used      (cells_used[2])
  );

  pbuf_return_repeat #(
    .QUEUES (QUEUES),
    .SLICE  (2'd3)
  ) u_repeat3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ret_valid       (ret_valid),
    .ret_slice       (ret_slice),
    .ret_first       (ret_first),
    .ret_data        (ret_data),
    .ret_queue       (ret_queue),
    .ret_end         (ret_end),
    .ret_bytes       (ret_bytes),
    .eg_enable       (cfg_eg_enable),
    .cell_valid      (cell_valid[3]),
    .cell_first      (cell_first[3]),
    .cell_data       (cell_data[3]),
    .cell_queue      (cell_queue[3]),
    .cell_end        (cell_end[3]),
    .cell_bytes      (cell_bytes[3]),
    .ctl_eg_enable   (ctl_eg_enable[3]),
    .credit_return   (credit_return[3]),
    .stat_cells_used (stat_cells_used[3]),
    .credit          (credit[3]),
    .cells_used      (cells_used[3])
  );

  // slices
  assign eg_ready = {eg3_ready, eg2_ready, eg1_ready, eg0_ready};

  pbuf_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (slice_scan_out[3:0]),
    .cell_valid      (cell_valid[0]),
    .cell_first      (cell_first[0]),
    .cell_data       (cell_data[0]),
    .cell_queue      (cell_queue[0]),
    .cell_end        (cell_end[0]),
    .cell_bytes      (cell_bytes[0]),
    .credit_return   (credit_return[0]),
    .ctl_eg_enable   (ctl_eg_enable[0]),
    .stat_cells_used (stat_cells_used[0]),
    .eg_valid        (eg_valid[0]),
    .eg_ready        (eg_ready[0]),
    .eg_data         (eg_data[0]),
    .eg_start        (eg_start[0]),
    .eg_end          (eg_end[0]),
    .eg_bytes        (eg_bytes[0]),
    .eg_queue        (eg_queue[0])
  );

  pbuf_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (slice_scan_out[7:4]),
    .cell_valid      (cell_valid[1]),
    .cell_first      (cell_first[1]),
    .cell_data       (cell_data[1]),
    .cell_queue      (cell_queue[1]),
    .cell_end        (cell_end[1]),
    .cell_bytes      (cell_bytes[1]),
    .credit_return   (credit_return[1]),
    .ctl_eg_enable   (ctl_eg_enable[1]),
    .stat_cells_used (stat_cells_used[1]),
    .eg_valid        (eg_valid[1]),
    .eg_ready        (eg_ready[1]),
    .eg_data         (eg_data[1]),
    .eg_start        (eg_start[1]),
    .eg_end          (eg_end[1]),
    .eg_bytes        (eg_bytes[1]),
    .eg_queue        (eg_queue[1])
  );

  pbuf_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (slice_scan_out[11:8]),
    .cell_valid      (cell_valid[2]),
    .cell_first      (cell_first[2]),
    .cell_data       (cell_data[2]),
    .cell_queue      (cell_queue[2]),
    .cell_end        (cell_end[2]),
    .cell_bytes      (cell_bytes[2]),
    .credit_return   (credit_return[2]),
    .ctl_eg_enable   (ctl_eg_enable[2]),
    .stat_cells_used (stat_cells_used[2]),
    .eg_valid        (eg_valid[2]),
    .eg_ready        (eg_ready[2]),
    .eg_data         (eg_data[2]),
    .eg_start        (eg_start[2]),
    .eg_end          (eg_end[2]),
    .eg_bytes        (eg_bytes[2]),
    .eg_queue        (eg_queue[2])
  );

  pbuf_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (slice_scan_out[15:12]),
    .cell_valid      (cell_valid[3]),
    .cell_first      (cell_first[3]),
    .cell_data       (cell_data[3]),
    .cell_queue      (cell_queue[3]),
    .cell_end        (cell_end[3]),
    .cell_bytes      (cell_bytes[3]),
    .credit_return   (credit_return[3]),
    .ctl_eg_enable   (ctl_eg_enable[3]),
    .stat_cells_used (stat_cells_used[3]),
    .eg_valid        (eg_valid[3]),
    .eg_ready        (eg_ready[3]),
    .eg_data         (eg_data[3]),
    .eg_start        (eg_start[3]),
    .eg_end          (eg_end[3]),
    .eg_bytes        (eg_bytes[3]),
    .eg_queue        (eg_queue[3])
  );

  assign {eg0_valid, eg0_data, eg0_start, eg0_end, eg0_bytes, eg0_queue} =
         {eg_valid[0], eg_data[0], eg_start[0], eg_end[0], eg_bytes[0], eg_queue[0]};
  assign {eg1_valid, eg1_data, eg1_start, eg1_end, eg1_bytes, eg1_queue} =
         {eg_valid[1], eg_data[1], eg_start[1], eg_end[1], eg_bytes[1], eg_queue[1]};
  assign {eg2_valid, eg2_data, eg2_start, eg2_end, eg2_bytes, eg2_queue} =
         {eg_valid[2], eg_data[2], eg_start[2], eg_end[2], eg_bytes[2], eg_queue[2]};
  assign {eg3_valid, eg3_data, eg3_start, eg3_end, eg3_bytes, eg3_queue} =
         {eg_valid[3], eg_data[3], eg_start[3], eg_end[3], eg_bytes[3], eg_queue[3]};

  pbuf_pass_through u_pass (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Chains are stitched in the layout. The slices' outputs are carried
  // through so that their partition pins stay connected.
  assign scan_out       = {5'd0, slice_scan_out};
  assign unused_scan_in = scan_in[20:16];

endmodule
