// Sousaphone-HEX top

module sousaphone_hex #(
  parameter int EB_DEPTH = 12,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   rx_clk0,
  input  logic                   rx_rst_n0,
  input  logic [63:0]            rx_data0,
  input  logic                   rx_valid0,
  input  logic                   rx_start0,
  input  logic                   rx_skp0,
  input  logic                   rx_clk1,
  input  logic                   rx_rst_n1,
  input  logic [63:0]            rx_data1,
  input  logic                   rx_valid1,
  input  logic                   rx_start1,
  input  logic                   rx_skp1,
  input  logic                   rx_clk2,
  input  logic                   rx_rst_n2,
  input  logic [63:0]            rx_data2,
  input  logic                   rx_valid2,
  input  logic                   rx_start2,
  input  logic                   rx_skp2,
  input  logic                   rx_clk3,
  input  logic                   rx_rst_n3,
  input  logic [63:0]            rx_data3,
  input  logic                   rx_valid3,
  input  logic                   rx_start3,
  input  logic                   rx_skp3,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic [255:0]           tx_data,
  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic                   tx_replay_req,
  output logic [9:0]             tx_replay_seq,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int OCCUPANCY_BITS = $clog2(EB_DEPTH + 1);

  // Domain clock roots

  logic       core_clock;
  logic [3:0] rx_clock;
  logic       ahb_clock;

  hex_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (core_clock)
  );

  hex_clock_mux u_rx_clock_mux0 (
    .functional_clk (rx_clk0),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (rx_clock[0])
  );

  hex_clock_mux u_rx_clock_mux1 (
    .functional_clk (rx_clk1),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (rx_clock[1])
  );

  hex_clock_mux u_rx_clock_mux2 (
    .functional_clk (rx_clk2),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (rx_clock[2])
  );

  hex_clock_mux u_rx_clock_mux3 (
    .functional_clk (rx_clk3),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (rx_clock[3])
  );

  hex_clock_mux u_ahb_clock_mux (
    .functional_clk (hclk),
    .scan_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (ahb_clock)
  );

  // Core reset

  logic core_reset_synced;

  hex_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset_synced)
  );

  // Unit resets, one register each, all one cycle after the synchronizer.
  // Each copy is kept, because synthesis would merge equal registers into
  // one that drives every unit across the core again.
  logic deskew_reset;
  logic flit_check_reset;
  logic unpack_reset;
  logic tracker_reset;
  logic bank0_reset;
  logic bank1_reset;
  logic checker_reset;
  logic generator_reset;
  logic core_regs_reset;
  logic log_fifo_reset;

  (* keep *)
  always_ff @(posedge core_clock)
    deskew_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    flit_check_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    unpack_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    tracker_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    bank0_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    bank1_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    checker_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    generator_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    core_regs_reset <= core_reset_synced;

  (* keep *)
  always_ff @(posedge core_clock)
    log_fifo_reset <= core_reset_synced;

  // Lane slices

  logic                           lane_pop;
  logic                           flush_epoch;
  logic [3:0]                     lane_up;
  logic [3:0]                     head_valid;
  logic [3:0]                     head_start;
  logic [3:0]                     second_valid;
  logic [3:0][OCCUPANCY_BITS-1:0] occupancy;
  logic [3:0][63:0]               lane_data;
  logic [3:0]                     lane_start;
  logic [3:0]                     lane_valid;
  logic [3:0]                     lane_overflow;

  hex_lane_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane0 (
    .rx_clk       (rx_clock[0]),
    .rx_rst_n     (rx_rst_n0),
    .rx_data      (rx_data0),
    .rx_valid     (rx_valid0),
    .rx_start     (rx_start0),
    .rx_skp       (rx_skp0),
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .flush_epoch  (flush_epoch),
    .pop          (lane_pop),
    .lane_up      (lane_up[0]),
    .head_valid   (head_valid[0]),
    .head_start   (head_start[0]),
    .second_valid (second_valid[0]),
    .occupancy    (occupancy[0]),
    .read_data    (lane_data[0]),
    .read_start   (lane_start[0]),
    .read_valid   (lane_valid[0]),
    .overflow     (lane_overflow[0])
  );

  hex_lane_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane1 (
    .rx_clk       (rx_clock[1]),
    .rx_rst_n     (rx_rst_n1),
    .rx_data      (rx_data1),
    .rx_valid     (rx_valid1),
    .rx_start     (rx_start1),
    .rx_skp       (rx_skp1),
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .flush_epoch  (flush_epoch),
    .pop          (lane_pop),
    .lane_up      (lane_up[1]),
    .head_valid   (head_valid[1]),
    .head_start   (head_start[1]),
    .second_valid (second_valid[1]),
    .occupancy    (occupancy[1]),
    .read_data    (lane_data[1]),
    .read_start   (lane_start[1]),
    .read_valid   (lane_valid[1]),
    .overflow     (lane_overflow[1])
  );

  hex_lane_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane2 (
    .rx_clk       (rx_clock[2]),
    .rx_rst_n     (rx_rst_n2),
    .rx_data      (rx_data2),
    .rx_valid     (rx_valid2),
    .rx_start     (rx_start2),
    .rx_skp       (rx_skp2),
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .flush_epoch  (flush_epoch),
    .pop          (lane_pop),
    .lane_up      (lane_up[2]),
    .head_valid   (head_valid[2]),
    .head_start   (head_start[2]),
    .second_valid (second_valid[2]),
    .occupancy    (occupancy[2]),
    .read_data    (lane_data[2]),
    .read_start   (lane_start[2]),
    .read_valid   (lane_valid[2]),
    .overflow     (lane_overflow[2])
  );

  hex_lane_rx #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane3 (
    .rx_clk       (rx_clock[3]),
    .rx_rst_n     (rx_rst_n3),
    .rx_data      (rx_data3),
    .rx_valid     (rx_valid3),
    .rx_start     (rx_start3),
    .rx_skp       (rx_skp3),
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .flush_epoch  (flush_epoch),
    .pop          (lane_pop),
    .lane_up      (lane_up[3]),
    .head_valid   (head_valid[3]),
    .head_start   (head_start[3]),
    .second_valid (second_valid[3]),
    .occupancy    (occupancy[3]),
    .read_data    (lane_data[3]),
    .read_start   (lane_start[3]),
    .read_valid   (lane_valid[3]),
    .overflow     (lane_overflow[3])
  );

  // Deskew

  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_start;
  logic         aligned;
  logic         realign;

  hex_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew (
    .core_clk     (core_clock),
    .core_reset   (deskew_reset),
    .lane_up      (lane_up),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .second_valid (second_valid),
    .occupancy    (occupancy),
    .read_data    (lane_data),
    .read_start   (lane_start),
    .read_valid   (lane_valid),
    .overflow     (lane_overflow),
    .pop          (lane_pop),
    .flush_epoch  (flush_epoch),
    .beat_data    (beat_data),
    .beat_valid   (beat_valid),
    .beat_start   (beat_start),
    .aligned      (aligned),
    .realign      (realign)
  );

  // Core unit events and status

  logic        event_half_ok;
  logic        event_half_bad;
  logic        event_fec_nonzero;
  logic        event_replay;
  logic        event_read;
  logic        event_write;
  logic        event_conflict;
  logic [1:0]  event_drs;
  logic [1:0]  event_ndr;
  logic [1:0]  event_snoop;
  logic [2:0]  event_error;
  logic [2:0]  event_lost;
  logic        latency_valid;
  logic [7:0]  latency_cycles;
  logic        core_ready;
  logic        replay_pending;
  logic [8:0]  tags_in_flight;
  logic [31:0] cycle_count;

  // Configuration, counters and status

  logic              config_toggle;
  logic [160:0]      config_data;
  logic              config_seen;
  logic              config_request;
  logic              snapshot_toggle;
  logic              snapshot_seen;
  logic [13:0][31:0] snapshot_words;
  logic              status_toggle;
  logic              status_seen;
  logic [31:0]       status_word;
  logic              cfg_enable;
  logic [31:0]       cfg_seed;
  logic [7:0]        cfg_write_share;
  logic [22:0]       cfg_window_base;
  logic [23:0]       cfg_credit_init;
  logic [15:0]       cfg_replay_timeout;
  logic [8:0]        cfg_max_outstanding;
  logic [31:0]       cfg_issue_count;
  logic [15:0]       cfg_response_wait;
  logic              cfg_valid;
  logic              log_reset_seen;

  // Flit check

  logic         fc_valid;
  logic [255:0] fc_data;
  logic [2:0]   fc_index;
  logic [3:0]   fc_flit_id;
  logic         fc_drop;
  logic         fc_consumed;
  logic         verdict_valid;
  logic         verdict_half;
  logic [3:0]   verdict_flit_id;
  logic         verdict_accept;
  logic [7:0]   verdict_stamp;
  logic         credit_valid;
  logic [7:0]   credit_req;
  logic [7:0]   credit_rwd;
  logic [7:0]   credit_birsp;

  hex_flit_check u_flit_check (
    .core_clock         (core_clock),
    .core_reset         (flit_check_reset),
    .scan_en            (scan_en),
    .beat_data          (beat_data),
    .beat_valid         (beat_valid),
    .beat_start         (beat_start),
    .aligned            (aligned),
    .cfg_replay_timeout (cfg_replay_timeout),
    .fc_valid           (fc_valid),
    .fc_data            (fc_data),
    .fc_index           (fc_index),
    .fc_flit_id         (fc_flit_id),
    .fc_drop            (fc_drop),
    .fc_consumed        (fc_consumed),
    .verdict_valid      (verdict_valid),
    .verdict_half       (verdict_half),
    .verdict_flit_id    (verdict_flit_id),
    .verdict_accept     (verdict_accept),
    .verdict_stamp      (verdict_stamp),
    .credit_valid       (credit_valid),
    .credit_req         (credit_req),
    .credit_rwd         (credit_rwd),
    .credit_birsp       (credit_birsp),
    .event_half_ok      (event_half_ok),
    .event_half_bad     (event_half_bad),
    .event_fec_nonzero  (event_fec_nonzero),
    .event_replay       (event_replay),
    .replay_pending     (replay_pending),
    .tx_replay_req      (tx_replay_req),
    .tx_replay_seq      (tx_replay_seq),
    .cycle_count        (cycle_count)
  );

  // Unpack

  logic [1:0]      msg_valid;
  logic [1:0][3:0] msg_kind;
  logic [1:0][7:0] msg_tag;
  logic [1:0][1:0] msg_meta;
  logic [1:0][8:0] msg_line;
  logic [1:0]      msg_snoop_type;
  logic [1:0][7:0] msg_bi_id;
  logic [1:0][3:0] msg_flit_id;
  logic [1:0]      msg_half;
  logic [1:0][1:0] msg_drs_index;
  logic [1:0]      msg_first;
  logic            data_valid;
  logic [1:0]      data_drs_index;
  logic            data_part;
  logic [3:0]      data_flit_id;
  logic [255:0]    data_beat;

  hex_unpack u_unpack (
    .core_clock     (core_clock),
    .core_reset     (unpack_reset),
    .scan_en        (scan_en),
    .fc_valid       (fc_valid),
    .fc_data        (fc_data),
    .fc_index       (fc_index),
    .fc_flit_id     (fc_flit_id),
    .fc_drop        (fc_drop),
    .fc_consumed    (fc_consumed),
    .msg_valid      (msg_valid),
    .msg_kind       (msg_kind),
    .msg_tag        (msg_tag),
    .msg_meta       (msg_meta),
    .msg_line       (msg_line),
    .msg_snoop_type (msg_snoop_type),
    .msg_bi_id      (msg_bi_id),
    .msg_flit_id    (msg_flit_id),
    .msg_half       (msg_half),
    .msg_drs_index  (msg_drs_index),
    .msg_first      (msg_first),
    .data_valid     (data_valid),
    .data_drs_index (data_drs_index),
    .data_part      (data_part),
    .data_flit_id   (data_flit_id),
    .data_beat      (data_beat)
  );

  // Error log records

  logic        log_valid;
  logic [63:0] log_record;
  logic        log_full;
  logic        log_pop;
  logic [4:0]  log_count;
  logic [63:0] log_oldest;

  // Generator to tracker, banks and checker

  logic              issue_valid;
  logic [7:0]        issue_tag;
  logic [1:0]        issue_kind;
  logic [8:0]        issue_line;
  logic [1:0]        issue_meta;
  logic              issue_valid_bit;
  logic [7:0]        issue_write_count;
  logic              free_tag_valid;
  logic [7:0]        free_tag;
  logic [8:0]        query_line;
  logic              query_blocked;
  logic [1:0]        entry_busy;
  logic [1:0]        snoop_near_valid;
  logic [1:0][8:0]   snoop_near_line;
  logic              credit_overflow;
  logic              write_valid;
  logic [8:0]        write_line;
  logic [511:0]      write_data;
  logic [1:0]        write_ready;
  logic [1:0]        meta_request;
  logic [1:0]        meta_write;
  logic [1:0][7:0]   meta_row;
  logic [1:0][31:0]  meta_write_data;
  logic [1:0][31:0]  meta_read_data;

  // Checker to tracker and banks

  logic [1:0]        lookup_valid;
  logic [1:0][7:0]   lookup_tag;
  logic [1:0]        lookup_first;
  logic [1:0][3:0]   lookup_id;
  logic [1:0]        entry_valid;
  logic [1:0][3:0]   entry_id;
  logic [1:0][63:0]  entry_data;
  logic [7:0]        side_tag;
  logic              side_busy;
  logic [1:0]        side_kind;
  logic [8:0]        side_line;
  logic [8:0]        busy_line;
  logic              busy_value;
  logic [8:0]        state_line;
  logic [1:0]        state_value;
  logic [1:0]        retire_valid;
  logic [1:0][7:0]   retire_tag;
  logic [1:0]        retire_free;
  logic [1:0][8:0]   retire_line;
  logic              resolve_valid;
  logic [8:0]        resolve_line;
  logic              resolve_share;
  logic [3:0]        held_valid;
  logic [3:0][8:0]   held_line;
  logic [1:0]        check_valid;
  logic              check_part;
  logic [7:0]        check_row;
  logic [255:0]      check_data;
  logic [1:0]        result_valid;
  logic [1:0][1:0]   result_equal;

  // Checker to generator

  logic [1:0]        snoop_commit;
  logic [1:0][8:0]   snoop_line;
  logic [1:0]        snoop_type;
  logic [1:0][7:0]   snoop_bi_id;
  logic [1:0]        snoop_conflict;
  logic [1:0]        snoop_overflow;
  logic              ack_commit;
  logic [8:0]        ack_line;
  logic              ack_type;
  logic [7:0]        ack_bi_id;
  logic [1:0]        meta_update;
  logic [1:0][8:0]   meta_update_line;
  logic [1:0][1:0]   meta_update_state;

  // Tracker

  hex_tracker u_tracker (
    .core_clock        (core_clock),
    .core_reset        (tracker_reset),
    .scan_en           (scan_en),
    .cycle_count       (cycle_count[15:0]),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_kind        (issue_kind),
    .issue_line        (issue_line),
    .issue_meta        (issue_meta),
    .issue_valid_bit   (issue_valid_bit),
    .issue_write_count (issue_write_count),
    .free_tag_valid    (free_tag_valid),
    .free_tag          (free_tag),
    .tags_in_flight    (tags_in_flight),
    .query_line        (query_line),
    .query_blocked     (query_blocked),
    .held_valid        (held_valid),
    .held_line         (held_line),
    .update_valid      (meta_update),
    .update_line       (meta_update_line),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_first      (lookup_first),
    .lookup_id         (lookup_id),
    .entry_valid       (entry_valid),
    .entry_id          (entry_id),
    .entry_data        (entry_data),
    .entry_busy        (entry_busy),
    .side_tag          (side_tag),
    .side_busy         (side_busy),
    .side_kind         (side_kind),
    .side_line         (side_line),
    .state_line        (state_line),
    .state_value       (state_value),
    .busy_line         (busy_line),
    .busy_value        (busy_value),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_free       (retire_free),
    .retire_line       (retire_line),
    .resolve_valid     (resolve_valid),
    .resolve_line      (resolve_line),
    .resolve_share     (resolve_share)
  );

  // Shadow banks, line bit 0 picks the bank

  hex_shadow_bank #(
    .BANK (0)
  ) u_bank0 (
    .core_clock      (core_clock),
    .core_reset      (bank0_reset),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_ready     (write_ready[0]),
    .meta_request    (meta_request[0]),
    .meta_write      (meta_write[0]),
    .meta_row        (meta_row[0]),
    .meta_write_data (meta_write_data[0]),
    .meta_read_data  (meta_read_data[0]),
    .check_valid     (check_valid[0]),
    .check_part      (check_part),
    .check_row       (check_row),
    .check_data      (check_data),
    .result_valid    (result_valid[0]),
    .result_equal    (result_equal[0])
  );

  hex_shadow_bank #(
    .BANK (1)
  ) u_bank1 (
    .core_clock      (core_clock),
    .core_reset      (bank1_reset),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_ready     (write_ready[1]),
    .meta_request    (meta_request[1]),
    .meta_write      (meta_write[1]),
    .meta_row        (meta_row[1]),
    .meta_write_data (meta_write_data[1]),
    .meta_read_data  (meta_read_data[1]),
    .check_valid     (check_valid[1]),
    .check_part      (check_part),
    .check_row       (check_row),
    .check_data      (check_data),
    .result_valid    (result_valid[1]),
    .result_equal    (result_equal[1])
  );

  // Checker

  hex_checker u_checker (
    .core_clock        (core_clock),
    .core_reset        (checker_reset),
    .scan_en           (scan_en),
    .cycle_count       (cycle_count),
    .core_ready        (core_ready),
    .msg_valid         (msg_valid),
    .msg_kind          (msg_kind),
    .msg_tag           (msg_tag),
    .msg_meta          (msg_meta),
    .msg_line          (msg_line),
    .msg_snoop_type    (msg_snoop_type),
    .msg_bi_id         (msg_bi_id),
    .msg_flit_id       (msg_flit_id),
    .msg_half          (msg_half),
    .msg_drs_index     (msg_drs_index),
    .msg_first         (msg_first),
    .data_valid        (data_valid),
    .data_drs_index    (data_drs_index),
    .data_part         (data_part),
    .data_flit_id      (data_flit_id),
    .data_beat         (data_beat),
    .verdict_valid     (verdict_valid),
    .verdict_half      (verdict_half),
    .verdict_flit_id   (verdict_flit_id),
    .verdict_accept    (verdict_accept),
    .verdict_stamp     (verdict_stamp),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_kind        (issue_kind),
    .issue_line        (issue_line),
    .credit_overflow   (credit_overflow),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_first      (lookup_first),
    .lookup_id         (lookup_id),
    .entry_valid       (entry_valid),
    .entry_id          (entry_id),
    .entry_data        (entry_data),
    .entry_busy        (entry_busy),
    .side_tag          (side_tag),
    .side_busy         (side_busy),
    .side_kind         (side_kind),
    .side_line         (side_line),
    .state_line        (state_line),
    .state_value       (state_value),
    .busy_line         (busy_line),
    .busy_value        (busy_value),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_free       (retire_free),
    .retire_line       (retire_line),
    .resolve_valid     (resolve_valid),
    .resolve_line      (resolve_line),
    .resolve_share     (resolve_share),
    .held_valid        (held_valid),
    .held_line         (held_line),
    .check_valid       (check_valid),
    .check_part        (check_part),
    .check_row         (check_row),
    .check_data        (check_data),
    .result_valid      (result_valid),
    .result_equal      (result_equal),
    .snoop_commit      (snoop_commit),
    .snoop_line        (snoop_line),
    .snoop_type        (snoop_type),
    .snoop_bi_id       (snoop_bi_id),
    .snoop_conflict    (snoop_conflict),
    .snoop_overflow    (snoop_overflow),
    .ack_commit        (ack_commit),
    .ack_line          (ack_line),
    .ack_type          (ack_type),
    .ack_bi_id         (ack_bi_id),
    .meta_update       (meta_update),
    .meta_update_line  (meta_update_line),
    .meta_update_state (meta_update_state),
    .event_drs         (event_drs),
    .event_ndr         (event_ndr),
    .event_error       (event_error),
    .event_lost        (event_lost),
    .latency_valid     (latency_valid),
    .latency_cycles    (latency_cycles),
    .log_valid         (log_valid),
    .log_record        (log_record),
    .log_full          (log_full),
    .snoop_near_valid  (snoop_near_valid),
    .snoop_near_line   (snoop_near_line)
  );

  // Generator

  hex_generator u_generator (
    .core_clock          (core_clock),
    .core_reset          (generator_reset),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_valid           (cfg_valid),
    .cfg_seed            (cfg_seed),
    .cfg_write_share     (cfg_write_share),
    .cfg_window_base     (cfg_window_base),
    .cfg_credit_init     (cfg_credit_init),
    .cfg_max_outstanding (cfg_max_outstanding),
    .cfg_issue_count     (cfg_issue_count),
    .cfg_response_wait   (cfg_response_wait),
    .credit_valid        (credit_valid),
    .credit_req          (credit_req),
    .credit_rwd          (credit_rwd),
    .credit_birsp        (credit_birsp),
    .credit_overflow     (credit_overflow),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .issue_kind          (issue_kind),
    .issue_line          (issue_line),
    .issue_meta          (issue_meta),
    .issue_valid_bit     (issue_valid_bit),
    .issue_write_count   (issue_write_count),
    .free_tag_valid      (free_tag_valid),
    .free_tag            (free_tag),
    .tags_in_flight      (tags_in_flight),
    .query_line          (query_line),
    .query_blocked       (query_blocked),
    .snoop_near_valid    (snoop_near_valid),
    .snoop_near_line     (snoop_near_line),
    .write_valid         (write_valid),
    .write_line          (write_line),
    .write_data          (write_data),
    .write_ready         (write_ready),
    .meta_request        (meta_request),
    .meta_write          (meta_write),
    .meta_row            (meta_row),
    .meta_write_data     (meta_write_data),
    .meta_read_data      (meta_read_data),
    .snoop_commit        (snoop_commit),
    .snoop_line          (snoop_line),
    .snoop_type          (snoop_type),
    .snoop_bi_id         (snoop_bi_id),
    .snoop_conflict      (snoop_conflict),
    .snoop_overflow      (snoop_overflow),
    .ack_commit          (ack_commit),
    .ack_type            (ack_type),
    .ack_bi_id           (ack_bi_id),
    .meta_update         (meta_update),
    .meta_update_line    (meta_update_line),
    .meta_update_state   (meta_update_state),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .core_ready          (core_ready),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_conflict      (event_conflict)
  );

  // Count every committed BISnp, one a cycle at most
  assign event_snoop = snoop_commit;

  // Configuration copy and counters

  hex_core_regs u_core_regs (
    .core_clock          (core_clock),
    .core_reset          (core_regs_reset),
    .scan_en             (scan_en),
    .config_toggle       (config_toggle),
    .config_data         (config_data),
    .config_seen         (config_seen),
    .config_request      (config_request),
    .cfg_enable          (cfg_enable),
    .cfg_seed            (cfg_seed),
    .cfg_write_share     (cfg_write_share),
    .cfg_window_base     (cfg_window_base),
    .cfg_credit_init     (cfg_credit_init),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .cfg_max_outstanding (cfg_max_outstanding),
    .cfg_issue_count     (cfg_issue_count),
    .cfg_response_wait   (cfg_response_wait),
    .cfg_valid           (cfg_valid),
    .snapshot_toggle     (snapshot_toggle),
    .snapshot_seen       (snapshot_seen),
    .snapshot_words      (snapshot_words),
    .status_toggle       (status_toggle),
    .status_seen         (status_seen),
    .status_word         (status_word),
    .cycle_count         (cycle_count),
    .event_half_ok       (event_half_ok),
    .event_half_bad      (event_half_bad),
    .event_fec_nonzero   (event_fec_nonzero),
    .event_replay        (event_replay),
    .event_realign       (realign),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_conflict      (event_conflict),
    .event_drs           (event_drs),
    .event_ndr           (event_ndr),
    .event_snoop         (event_snoop),
    .event_error         (event_error),
    .event_lost          (event_lost),
    .latency_valid       (latency_valid),
    .latency_cycles      (latency_cycles),
    .log_reset_seen      (log_reset_seen),
    .lanes_aligned       (aligned),
    .lane_up             (lane_up),
    .core_ready          (core_ready),
    .replay_pending      (replay_pending),
    .tags_in_flight      (tags_in_flight)
  );

  // Error log

  hex_log_fifo u_log_fifo (
    .core_clock     (core_clock),
    .core_reset     (log_fifo_reset),
    .hclk           (ahb_clock),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .log_valid      (log_valid),
    .log_record     (log_record),
    .log_full       (log_full),
    .log_reset_seen (log_reset_seen),
    .log_pop        (log_pop),
    .log_count      (log_count),
    .log_oldest     (log_oldest)
  );

  // AHB-Lite registers

  hex_ahb_regs u_ahb_regs (
    .hclk            (ahb_clock),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .config_toggle   (config_toggle),
    .config_data     (config_data),
    .config_seen     (config_seen),
    .config_request  (config_request),
    .snapshot_toggle (snapshot_toggle),
    .snapshot_seen   (snapshot_seen),
    .snapshot_words  (snapshot_words),
    .status_toggle   (status_toggle),
    .status_seen     (status_seen),
    .status_word     (status_word),
    .log_pop         (log_pop),
    .log_count       (log_count),
    .log_oldest      (log_oldest)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
