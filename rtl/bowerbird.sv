// Home-agent write splitter: top level with the four snoop-filter slices.
module bowerbird
  import bowerbird_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // MESH REQUESTS
  input  logic                   mesh_req_valid,
  output logic                   mesh_req_ready,
  input  logic [127:0]           mesh_req_header,
  input  logic [511:0]           mesh_req_data,
  input  logic [63:0]            mesh_req_byte_enable,

  // MESH COMPLETIONS
  output logic                   mesh_cpl_valid,
  input  logic                   mesh_cpl_ready,
  output logic [63:0]            mesh_cpl_data,

  // PEER SNOOPS
  output logic                   snoop_valid,
  output logic [95:0]            snoop_data,
  input  logic                   snoop_credit,
  input  logic                   snoop_rsp_valid,
  output logic                   snoop_rsp_ready,
  input  logic [95:0]            snoop_rsp_header,
  input  logic [511:0]           snoop_rsp_data,

  // MEMORY WRITES
  output logic                   mem_wr_valid,
  output logic [63:0]            mem_wr_command,
  output logic [511:0]           mem_wr_data,
  output logic [63:0]            mem_wr_mask,
  input  logic                   mem_wr_credit,
  input  logic                   mem_ack_valid,
  output logic                   mem_ack_ready,
  input  logic [31:0]            mem_ack_data,

  // READ TRACKER UPDATES
  input  logic                   tracker_update_valid,
  output logic                   tracker_update_ready,
  input  logic [63:0]            tracker_update_data,

  // APB
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // PASS-THROUGH
  input  logic [575:0]           pass_in,
  output logic [575:0]           pass_out
);

  // RESETS
  logic                                  core_reset_n;
  logic                                  apb_reset_n;
  logic [SLICES-1:0]                     slice_reset_n;

  // BEAT AND FRAGMENT
  logic                                  beat_valid;
  logic                                  beat_first;
  logic                                  beat_last;
  logic                                  beat_coherent;
  logic [LINE_BITS-1:0]                  beat_line;
  logic [15:0]                           beat_tag;
  logic [511:0]                          beat_data;
  logic [63:0]                           beat_byte_enable;
  logic                                  beat_issue;
  logic [SLICES-1:0]                     send;
  logic [SLICES-1:0]                     slice_open;
  logic [SLICES-1:0]                     frag_valid;
  logic                                  frag_coherent;
  logic [LINE_BITS-1:0]                  frag_line;
  logic [6:0]                            frag_slot;
  logic [SLICES-1:0]                     frag_credit;

  // WRITE BUFFER
  logic                                  write_enable;
  logic [6:0]                            write_slot;
  logic                                  read_enable;
  logic [6:0]                            read_slot;
  logic [511:0]                          read_data;
  logic [63:0]                           read_byte_enable;

  // LIVE LINES
  logic [SLOTS-1:0]                      slot_live;
  logic                                  slot_set;
  logic                                  slot_spare;
  logic [6:0]                            slot_set_index;
  logic [PARTIAL_TAG_BITS-1:0]           slot_set_tag;
  logic [3:0]                            slot_set_request;
  logic                                  slot_clear;
  logic [6:0]                            slot_clear_index;
  logic                                  eviction_set;
  logic [3:0]                            eviction_set_index;
  logic [LINE_BITS-1:0]                  eviction_set_line;
  logic                                  eviction_clear;
  logic [3:0]                            eviction_clear_index;
  logic [PARTIAL_TAG_BITS-1:0]           compare_tag;
  logic                                  table_match;
  logic [SLICES-1:0][EVICTIONS-1:0][1:0] eviction_map;
  logic [6:0]                            slot_lookup_index;
  logic [PARTIAL_TAG_BITS-1:0]           slot_lookup_tag;
  logic [3:0]                            slot_lookup_request;
  logic [REQUESTS-1:0]                   request_lookup_select;
  logic [LINE_BITS-1:0]                  request_lookup_line;
  logic [3:0]                            eviction_lookup_index;
  logic [LINE_BITS-1:0]                  eviction_lookup_line;

  // REQUESTS
  logic                                  request_allocate;
  logic                                  request_beat;
  logic                                  request_last;
  logic [3:0]                            request_index;
  logic [15:0]                           request_tag;
  logic                                  request_full;
  logic [3:0]                            request_next;
  logic                                  requests_idle;
  logic                                  ack_valid;
  logic [3:0]                            ack_request;

  // UPDATES
  logic                                  starving;
  logic                                  beat_capture;
  logic [PARTIAL_TAG_BITS-1:0]           beat_next_tag;
  logic [1:0]                            parked_valid;
  logic [1:0][6:0]                       parked_slot;
  logic [SLICES-1:0]                     slice_update_ready;
  logic [SLICES-1:0]                     update_valid;
  logic [1:0]                            update_kind;
  logic [2:0]                            update_socket;
  logic [LINE_BITS-1:0]                  update_line;
  logic                                  update_taken;
  logic                                  update_seen;

  // SNOOPS AND RESPONSES
  logic [SLICES-1:0]                     slice_snoop_valid;
  logic [SLICES-1:0]                     slice_snoop_ready;
  logic [SLICES-1:0]                     slice_snoop_eviction;
  logic [SLICES-1:0][LINE_BITS-1:0]      slice_snoop_line;
  logic [SLICES-1:0][SOCKETS-1:0]        slice_snoop_targets;
  logic [SLICES-1:0][4:0]                slice_snoop_index;
  logic [SLICES-1:0][6:0]                slice_snoop_slot;
  logic [SLICES-1:0]                     response_valid;
  logic                                  response_eviction;
  logic [4:0]                            response_index;
  logic [2:0]                            response_socket;
  logic                                  response_dirty;
  logic [MERGE_LINES-1:0]                merge_valid;
  logic [MERGE_LINES-1:0][7:0]           merge_key;
  logic [MERGE_LINES-1:0][511:0]         merge_data;
  logic [MERGE_LINES-1:0]                merge_release;

  // RESULTS
  logic [SLICES-1:0]                     slice_result_valid;
  logic [SLICES-1:0]                     slice_result_eviction;
  logic [SLICES-1:0][6:0]                slice_result_slot;
  logic [SLICES-1:0][1:0]                slice_result_index;
  logic [SLICES-1:0]                     slice_result_dirty;
  logic [SLICES-1:0]                     result_valid;
  logic [SLICES-1:0]                     result_eviction;
  logic [SLICES-1:0][6:0]                result_slot;
  logic [SLICES-1:0][1:0]                result_index;
  logic [SLICES-1:0]                     result_dirty;
  logic [SLICES-1:0]                     fragment_retired;
  logic [1:0]                            fullest_slice;

  // CONTROL AND BIST
  logic                                  ports_open;
  logic                                  init_done;
  logic                                  request;
  logic [2:0]                            request_register;
  logic                                  request_write;
  logic                                  request_bit;
  logic                                  acknowledge;
  logic                                  access_valid;
  logic                                  access_write;
  logic [2:0]                            access_register;
  logic                                  access_bit;
  logic                                  access_done;
  logic [31:0]                           access_read_data;
  logic                                  access_error;
  logic                                  start_request;
  logic                                  start_done;
  logic                                  start_refused;
  logic                                  bist_busy;
  logic                                  bist_ended;
  logic [31:0]                           fail_slices;
  logic [8:0]                            fail_top;
  logic [15:0]                           bist_cycles;
  logic                                  slice_bist_start;
  logic [SLICES-1:0]                     slice_bist_ready;
  logic [SLICES-1:0]                     slice_bist_done;
  logic [SLICES-1:0][WAYS-1:0]           slice_bist_fail;
  logic                                  top_bist_start;
  logic                                  top_bist_done;
  logic [8:0]                            top_bist_fail;
  logic                                  bist_active;
  logic                                  bist_write;
  logic                                  bist_read;
  logic [6:0]                            bist_address;
  logic                                  bist_value;

  logic [575:0]                          pass_middle;

  // RESET SYNCHRONIZERS
  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_apb_reset (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // SLICE RESETS
  // One spine register per slice, placed toward its slice. The keep attributes stop synthesis from merging
  // the four into one flop, which a keep on the vector alone does not do.
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_reset
    (* keep *) logic reset_n;

    (* keep *)
    always_ff @(posedge clk)
      reset_n <= core_reset_n;

    assign slice_reset_n[slice] = reset_n;
  end

  // PASS-THROUGH
  pass_through u_pass_north (
    .clk      (clk),
    .data_in  (pass_in),
    .data_out (pass_middle)
  );

  pass_through u_pass_south (
    .clk      (clk),
    .data_in  (pass_middle),
    .data_out (pass_out)
  );

  // INGRESS AND SPLITTER
  ingress u_ingress (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_enable),
    .mesh_req_valid       (mesh_req_valid),
    .mesh_req_ready       (mesh_req_ready),
    .mesh_req_header      (mesh_req_header),
    .mesh_req_data        (mesh_req_data),
    .mesh_req_byte_enable (mesh_req_byte_enable),
    .ports_open           (ports_open),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_coherent        (beat_coherent),
    .beat_line            (beat_line),
    .beat_tag             (beat_tag),
    .beat_data            (beat_data),
    .beat_byte_enable     (beat_byte_enable),
    .beat_capture         (beat_capture),
    .beat_next_tag        (beat_next_tag),
    .beat_issue           (beat_issue)
  );

  splitter u_splitter (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_coherent     (beat_coherent),
    .beat_line         (beat_line),
    .beat_tag          (beat_tag),
    .beat_issue        (beat_issue),
    .slot_live         (slot_live),
    .slot_set          (slot_set),
    .slot_spare        (slot_spare),
    .slot_set_index    (slot_set_index),
    .slot_set_tag      (slot_set_tag),
    .slot_set_request  (slot_set_request),
    .request_full      (request_full),
    .request_next      (request_next),
    .request_allocate  (request_allocate),
    .request_beat      (request_beat),
    .request_last      (request_last),
    .request_index     (request_index),
    .request_tag       (request_tag),
    .slice_open        (slice_open),
    .send              (send),
    .starving          (starving),
    .starving_tag      (compare_tag),
    .parked_valid      (parked_valid),
    .parked_slot       (parked_slot),
    .frag_valid        (frag_valid),
    .frag_coherent     (frag_coherent),
    .frag_line         (frag_line),
    .frag_slot         (frag_slot),
    .write_enable      (write_enable),
    .write_slot        (write_slot)
  );

  fragment_router u_fragment_router (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .send             (send),
    .frag_credit      (frag_credit),
    .fragment_retired (fragment_retired),
    .slice_open       (slice_open),
    .fullest          (fullest_slice)
  );

  // WRITE BUFFER
  write_buffer u_write_buffer (
    .clk               (clk),
    .bist_active       (bist_active),
    .write_enable      (write_enable),
    .write_slot        (write_slot),
    .write_data        (beat_data),
    .write_byte_enable (beat_byte_enable),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_data         (read_data),
    .read_byte_enable  (read_byte_enable),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_value        (bist_value)
  );

  // LIVE-LINE TABLE
  live_line_table u_live_line_table (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_enable),
    .slot_set              (slot_set),
    .slot_spare            (slot_spare),
    .slot_set_index        (slot_set_index),
    .slot_set_tag          (slot_set_tag),
    .slot_set_request      (slot_set_request),
    .slot_clear            (slot_clear),
    .slot_clear_index      (slot_clear_index),
    .slot_live             (slot_live),
    .request_full          (request_full),
    .request_set_index     (request_next),
    .request_set_line      (beat_line),
    .eviction_set          (eviction_set),
    .eviction_set_index    (eviction_set_index),
    .eviction_set_line     (eviction_set_line),
    .eviction_clear        (eviction_clear),
    .eviction_clear_index  (eviction_clear_index),
    .compare_tag           (compare_tag),
    .hidden_valid          (parked_valid & {2{starving}}),
    .hidden_slot           (parked_slot),
    .match                 (table_match),
    .slot_lookup_index     (slot_lookup_index),
    .slot_lookup_tag       (slot_lookup_tag),
    .slot_lookup_request   (slot_lookup_request),
    .request_lookup_select (request_lookup_select),
    .request_lookup_line   (request_lookup_line),
    .eviction_lookup_index (eviction_lookup_index),
    .eviction_lookup_line  (eviction_lookup_line)
  );

  // COMPLETION AND ACKNOWLEDGE
  completion_unit u_completion_unit (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_enable),
    .slice_result_valid    (slice_result_valid),
    .slice_result_eviction (slice_result_eviction),
    .slice_result_slot     (slice_result_slot),
    .slice_result_index    (slice_result_index),
    .slice_result_dirty    (slice_result_dirty),
    .result_valid          (result_valid),
    .result_eviction       (result_eviction),
    .result_slot           (result_slot),
    .result_index          (result_index),
    .result_dirty          (result_dirty),
    .request_allocate      (request_allocate),
    .request_beat          (request_beat),
    .request_last          (request_last),
    .request_index         (request_index),
    .request_tag           (request_tag),
    .request_full          (request_full),
    .request_next          (request_next),
    .requests_idle         (requests_idle),
    .ack_valid             (ack_valid),
    .ack_request           (ack_request),
    .mesh_cpl_valid        (mesh_cpl_valid),
    .mesh_cpl_ready        (mesh_cpl_ready),
    .mesh_cpl_data         (mesh_cpl_data)
  );

  acknowledge u_acknowledge (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .mem_ack_valid (mem_ack_valid),
    .mem_ack_ready (mem_ack_ready),
    .mem_ack_data  (mem_ack_data),
    .ack_valid     (ack_valid),
    .ack_request   (ack_request)
  );

  // UPDATES
  update_router u_update_router (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .tracker_update_valid (tracker_update_valid),
    .tracker_update_ready (tracker_update_ready),
    .tracker_update_data  (tracker_update_data),
    .ports_open           (ports_open),
    .compare_tag          (compare_tag),
    .table_match          (table_match),
    .beat_valid           (beat_valid),
    .beat_tag             (beat_line[PARTIAL_TAG_BITS-1:0]),
    .beat_capture         (beat_capture),
    .beat_next_tag        (beat_next_tag),
    .eviction_set         (eviction_set),
    .eviction_set_tag     (eviction_set_line[PARTIAL_TAG_BITS-1:0]),
    .starving             (starving),
    .slice_update_ready   (slice_update_ready),
    .update_valid         (update_valid),
    .update_kind          (update_kind),
    .update_socket        (update_socket),
    .update_line          (update_line),
    .update_taken         (update_taken)
  );

  // SNOOPS AND RESPONSES
  snoop_arbiter u_snoop_arbiter (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_enable),
    .slice_snoop_valid    (slice_snoop_valid),
    .slice_snoop_ready    (slice_snoop_ready),
    .slice_snoop_eviction (slice_snoop_eviction),
    .slice_snoop_line     (slice_snoop_line),
    .slice_snoop_targets  (slice_snoop_targets),
    .slice_snoop_index    (slice_snoop_index),
    .slice_snoop_slot     (slice_snoop_slot),
    .snoop_valid          (snoop_valid),
    .snoop_data           (snoop_data),
    .snoop_credit         (snoop_credit),
    .eviction_set         (eviction_set),
    .eviction_set_index   (eviction_set_index),
    .eviction_set_line    (eviction_set_line),
    .eviction_free        (eviction_clear),
    .eviction_free_index  (eviction_clear_index),
    .eviction_map         (eviction_map)
  );

  response_unit u_response_unit (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_enable),
    .snoop_rsp_valid   (snoop_rsp_valid),
    .snoop_rsp_ready   (snoop_rsp_ready),
    .snoop_rsp_header  (snoop_rsp_header),
    .snoop_rsp_data    (snoop_rsp_data),
    .response_valid    (response_valid),
    .response_eviction (response_eviction),
    .response_index    (response_index),
    .response_socket   (response_socket),
    .response_dirty    (response_dirty),
    .merge_valid       (merge_valid),
    .merge_key         (merge_key),
    .merge_data        (merge_data),
    .merge_release     (merge_release)
  );

  // EGRESS
  egress u_egress (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_enable),
    .result_valid          (result_valid),
    .result_eviction       (result_eviction),
    .result_slot           (result_slot),
    .result_index          (result_index),
    .result_dirty          (result_dirty),
    .eviction_map          (eviction_map),
    .preferred             (fullest_slice),
    .read_enable           (read_enable),
    .read_slot             (read_slot),
    .read_data             (read_data),
    .read_byte_enable      (read_byte_enable),
    .merge_valid           (merge_valid),
    .merge_key             (merge_key),
    .merge_data            (merge_data),
    .merge_release         (merge_release),
    .slot_lookup_index     (slot_lookup_index),
    .slot_lookup_tag       (slot_lookup_tag),
    .slot_lookup_request   (slot_lookup_request),
    .request_lookup_select (request_lookup_select),
    .request_lookup_line   (request_lookup_line),
    .eviction_lookup_index (eviction_lookup_index),
    .eviction_lookup_line  (eviction_lookup_line),
    .slot_clear            (slot_clear),
    .slot_clear_index      (slot_clear_index),
    .eviction_clear        (eviction_clear),
    .eviction_clear_index  (eviction_clear_index),
    .fragment_retired      (fragment_retired),
    .mem_wr_valid          (mem_wr_valid),
    .mem_wr_command        (mem_wr_command),
    .mem_wr_data           (mem_wr_data),
    .mem_wr_mask           (mem_wr_mask),
    .mem_wr_credit         (mem_wr_credit)
  );

  // APB AND CONTROL
  apb_slave u_apb_slave (
    .apb_clk          (apb_clk),
    .reset_n          (apb_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_reset_n     (core_reset_n),
    .request          (request),
    .request_register (request_register),
    .request_write    (request_write),
    .request_bit      (request_bit),
    .acknowledge      (acknowledge),
    .read_data        (access_read_data),
    .error            (access_error)
  );

  register_crossing u_register_crossing (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .request          (request),
    .request_register (request_register),
    .request_write    (request_write),
    .request_bit      (request_bit),
    .acknowledge      (acknowledge),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_register  (access_register),
    .access_bit       (access_bit),
    .access_done      (access_done)
  );

  control_registers u_control_registers (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_enable),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_register  (access_register),
    .access_bit       (access_bit),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .start_request    (start_request),
    .start_done       (start_done),
    .start_refused    (start_refused),
    .init_done        (init_done),
    .bist_busy        (bist_busy),
    .bist_ended       (bist_ended),
    .fail_slices      (fail_slices),
    .fail_top         (fail_top),
    .cycles           (bist_cycles),
    .update_taken     (update_taken),
    .update_seen      (update_seen)
  );

  // BIST
  bist_controller u_bist_controller (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_enable),
    .start_request    (start_request),
    .start_done       (start_done),
    .start_refused    (start_refused),
    .requests_idle    (requests_idle),
    .ingress_idle     (!beat_valid),
    .update_seen      (update_seen),
    .ports_open       (ports_open),
    .init_done        (init_done),
    .slice_bist_ready (slice_bist_ready),
    .slice_bist_start (slice_bist_start),
    .slice_bist_done  (slice_bist_done),
    .slice_bist_fail  (slice_bist_fail),
    .top_bist_start   (top_bist_start),
    .top_bist_done    (top_bist_done),
    .top_bist_fail    (top_bist_fail),
    .bist_busy        (bist_busy),
    .bist_ended       (bist_ended),
    .fail_slices      (fail_slices),
    .fail_top         (fail_top),
    .cycles           (bist_cycles)
  );

  top_bist_engine u_top_bist_engine (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_enable),
    .start            (top_bist_start),
    .done             (top_bist_done),
    .fail             (top_bist_fail),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_value       (bist_value),
    .read_data        (read_data),
    .read_byte_enable (read_byte_enable)
  );

  // SLICES
  // Slice s serves lines with addr[9:8] = s. The east pair is mirrored in the floorplan, not in the netlist.
  snoop_slice u_slice_nw (
    .clk               (clk),
    .rst_n             (slice_reset_n[0]),
    .frag_valid        (frag_valid[0]),
    .frag_coherent     (frag_coherent),
    .frag_line         (frag_line),
    .frag_slot         (frag_slot),
    .frag_credit       (frag_credit[0]),
    .update_valid      (update_valid[0]),
    .update_ready      (slice_update_ready[0]),
    .update_kind       (update_kind),
    .update_socket     (update_socket),
    .update_line       (update_line),
    .snoop_valid       (slice_snoop_valid[0]),
    .snoop_ready       (slice_snoop_ready[0]),
    .snoop_eviction    (slice_snoop_eviction[0]),
    .snoop_line        (slice_snoop_line[0]),
    .snoop_targets     (slice_snoop_targets[0]),
    .snoop_index       (slice_snoop_index[0]),
    .snoop_slot        (slice_snoop_slot[0]),
    .response_valid    (response_valid[0]),
    .response_eviction (response_eviction),
    .response_index    (response_index),
    .response_socket   (response_socket),
    .response_dirty    (response_dirty),
    .result_valid      (slice_result_valid[0]),
    .result_eviction   (slice_result_eviction[0]),
    .result_slot       (slice_result_slot[0]),
    .result_index      (slice_result_index[0]),
    .result_dirty      (slice_result_dirty[0]),
    .bist_start        (slice_bist_start),
    .bist_ready        (slice_bist_ready[0]),
    .bist_done         (slice_bist_done[0]),
    .bist_fail         (slice_bist_fail[0]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[TOP_SCAN_CHAINS + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  snoop_slice u_slice_sw (
    .clk               (clk),
    .rst_n             (slice_reset_n[1]),
    .frag_valid        (frag_valid[1]),
    .frag_coherent     (frag_coherent),
    .frag_line         (frag_line),
    .frag_slot         (frag_slot),
    .frag_credit       (frag_credit[1]),
    .update_valid      (update_valid[1]),
    .update_ready      (slice_update_ready[1]),
    .update_kind       (update_kind),
    .update_socket     (update_socket),
    .update_line       (update_line),
    .snoop_valid       (slice_snoop_valid[1]),
    .snoop_ready       (slice_snoop_ready[1]),
    .snoop_eviction    (slice_snoop_eviction[1]),
    .snoop_line        (slice_snoop_line[1]),
    .snoop_targets     (slice_snoop_targets[1]),
    .snoop_index       (slice_snoop_index[1]),
    .snoop_slot        (slice_snoop_slot[1]),
    .response_valid    (response_valid[1]),
    .response_eviction (response_eviction),
    .response_index    (response_index),
    .response_socket   (response_socket),
    .response_dirty    (response_dirty),
    .result_valid      (slice_result_valid[1]),
    .result_eviction   (slice_result_eviction[1]),
    .result_slot       (slice_result_slot[1]),
    .result_index      (slice_result_index[1]),
    .result_dirty      (slice_result_dirty[1]),
    .bist_start        (slice_bist_start),
    .bist_ready        (slice_bist_ready[1]),
    .bist_done         (slice_bist_done[1]),
    .bist_fail         (slice_bist_fail[1]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[TOP_SCAN_CHAINS + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  snoop_slice u_slice_ne (
    .clk               (clk),
    .rst_n             (slice_reset_n[2]),
    .frag_valid        (frag_valid[2]),
    .frag_coherent     (frag_coherent),
    .frag_line         (frag_line),
    .frag_slot         (frag_slot),
    .frag_credit       (frag_credit[2]),
    .update_valid      (update_valid[2]),
    .update_ready      (slice_update_ready[2]),
    .update_kind       (update_kind),
    .update_socket     (update_socket),
    .update_line       (update_line),
    .snoop_valid       (slice_snoop_valid[2]),
    .snoop_ready       (slice_snoop_ready[2]),
    .snoop_eviction    (slice_snoop_eviction[2]),
    .snoop_line        (slice_snoop_line[2]),
    .snoop_targets     (slice_snoop_targets[2]),
    .snoop_index       (slice_snoop_index[2]),
    .snoop_slot        (slice_snoop_slot[2]),
    .response_valid    (response_valid[2]),
    .response_eviction (response_eviction),
    .response_index    (response_index),
    .response_socket   (response_socket),
    .response_dirty    (response_dirty),
    .result_valid      (slice_result_valid[2]),
    .result_eviction   (slice_result_eviction[2]),
    .result_slot       (slice_result_slot[2]),
    .result_index      (slice_result_index[2]),
    .result_dirty      (slice_result_dirty[2]),
    .bist_start        (slice_bist_start),
    .bist_ready        (slice_bist_ready[2]),
    .bist_done         (slice_bist_done[2]),
    .bist_fail         (slice_bist_fail[2]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  snoop_slice u_slice_se (
    .clk               (clk),
    .rst_n             (slice_reset_n[3]),
    .frag_valid        (frag_valid[3]),
    .frag_coherent     (frag_coherent),
    .frag_line         (frag_line),
    .frag_slot         (frag_slot),
    .frag_credit       (frag_credit[3]),
    .update_valid      (update_valid[3]),
    .update_ready      (slice_update_ready[3]),
    .update_kind       (update_kind),
    .update_socket     (update_socket),
    .update_line       (update_line),
    .snoop_valid       (slice_snoop_valid[3]),
    .snoop_ready       (slice_snoop_ready[3]),
    .snoop_eviction    (slice_snoop_eviction[3]),
    .snoop_line        (slice_snoop_line[3]),
    .snoop_targets     (slice_snoop_targets[3]),
    .snoop_index       (slice_snoop_index[3]),
    .snoop_slot        (slice_snoop_slot[3]),
    .response_valid    (response_valid[3]),
    .response_eviction (response_eviction),
    .response_index    (response_index),
    .response_socket   (response_socket),
    .response_dirty    (response_dirty),
    .result_valid      (slice_result_valid[3]),
    .result_eviction   (slice_result_eviction[3]),
    .result_slot       (slice_result_slot[3]),
    .result_index      (slice_result_index[3]),
    .result_dirty      (slice_result_dirty[3]),
    .bist_start        (slice_bist_start),
    .bist_ready        (slice_bist_ready[3]),
    .bist_done         (slice_bist_done[3]),
    .bist_fail         (slice_bist_fail[3]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // SCAN
  // The flow stitches the top's own chains (bits 35:0 and 100) after synthesis. Bits 36 to 99 are the slices' chains.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

endmodule
