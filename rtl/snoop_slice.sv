// Snoop-filter slice: one quarter of the line address space.
module snoop_slice
  import bowerbird_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // FRAGMENTS
  input  logic                         frag_valid,
  input  logic                         frag_coherent,
  input  logic [LINE_BITS-1:0]         frag_line,
  input  logic [6:0]                   frag_slot,
  output logic                         frag_credit,

  // UPDATES
  input  logic                         update_valid,
  output logic                         update_ready,
  input  logic [1:0]                   update_kind,
  input  logic [2:0]                   update_socket,
  input  logic [LINE_BITS-1:0]         update_line,

  // SNOOPS
  output logic                         snoop_valid,
  input  logic                         snoop_ready,
  output logic                         snoop_eviction,
  output logic [LINE_BITS-1:0]         snoop_line,
  output logic [SOCKETS-1:0]           snoop_targets,
  output logic [4:0]                   snoop_index,
  output logic [6:0]                   snoop_slot,

  // RESPONSES
  input  logic                         response_valid,
  input  logic                         response_eviction,
  input  logic [4:0]                   response_index,
  input  logic [2:0]                   response_socket,
  input  logic                         response_dirty,

  // RESULTS
  output logic                         result_valid,
  output logic                         result_eviction,
  output logic [6:0]                   result_slot,
  output logic [1:0]                   result_index,
  output logic                         result_dirty,

  // BIST
  input  logic                         bist_start,
  output logic                         bist_ready,
  output logic                         bist_done,
  output logic [WAYS-1:0]              bist_fail,

  // TEST
  input  logic                         test_mode,
  input  logic                         scan_enable,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // INPUT PORT REGISTERS
  logic                         frag_valid_q;
  logic                         frag_coherent_q;
  logic [LINE_BITS-1:0]         frag_line_q;
  logic [6:0]                   frag_slot_q;
  logic                         update_valid_q;
  logic [1:0]                   update_kind_q;
  logic [2:0]                   update_socket_q;
  logic [LINE_BITS-1:0]         update_line_q;
  logic                         snoop_ready_q;
  logic                         response_valid_q;
  logic                         response_eviction_q;
  logic [4:0]                   response_index_q;
  logic [2:0]                   response_socket_q;
  logic                         response_dirty_q;
  logic                         bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
      snoop_ready_q <= 1'b0;
      response_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      frag_valid_q <= frag_valid;
      update_valid_q <= update_valid;
      snoop_ready_q <= snoop_ready;
      response_valid_q <= response_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    frag_coherent_q <= frag_coherent;
    frag_line_q <= frag_line;
    frag_slot_q <= frag_slot;
    update_kind_q <= update_kind;
    update_socket_q <= update_socket;
    update_line_q <= update_line;
    response_eviction_q <= response_eviction;
    response_index_q <= response_index;
    response_socket_q <= response_socket;
    response_dirty_q <= response_dirty;
  end

  // INIT SWEEP
  logic       sweep_active;
  logic [7:0] sweep_address;
  logic       sweep_last;
  logic       init_done;

  slice_init_sweep u_init_sweep (
    .clk     (clk),
    .rst_n   (rst_n),
    .active  (sweep_active),
    .address (sweep_address),
    .last    (sweep_last),
    .done    (init_done)
  );

  // BIST ENGINE
  logic                            bist_running;
  logic                            bist_finished;
  logic [WAYS-1:0]                 bist_failed;
  logic                            collar_active;
  logic                            collar_enable;
  logic                            collar_write;
  logic [7:0]                      collar_address;
  logic [ENTRY_BITS-1:0]           collar_data;
  logic [WAYS-1:0][ENTRY_BITS-1:0] way_read_data;
  logic                            idle;

  assign idle = init_done & ~bist_running;

  slice_bist_engine u_bist_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bist_start_q & idle),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .collar_active  (collar_active),
    .collar_enable  (collar_enable),
    .collar_write   (collar_write),
    .collar_address (collar_address),
    .collar_data    (collar_data),
    .read_data      (way_read_data),
    .running        (bist_running),
    .done           (bist_finished),
    .fail           (bist_failed)
  );

  // INPUT QUEUE
  logic                 head_valid;
  logic                 head_update;
  logic                 head_coherent;
  logic [LINE_BITS-1:0] head_line;
  logic [6:0]           head_slot;
  logic [1:0]           head_kind;
  logic [2:0]           head_socket;
  logic                 issue;
  logic                 credit;
  logic                 update_room;

  slice_input_queue u_input_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .update_valid    (update_valid_q),
    .update_kind     (update_kind_q),
    .update_socket   (update_socket_q),
    .update_line     (update_line_q),
    .frag_valid      (frag_valid_q),
    .frag_coherent   (frag_coherent_q),
    .frag_line       (frag_line_q),
    .frag_slot       (frag_slot_q),
    .head_valid      (head_valid),
    .head_update     (head_update),
    .head_coherent   (head_coherent),
    .head_line       (head_line),
    .head_slot       (head_slot),
    .head_kind       (head_kind),
    .head_socket     (head_socket),
    .issue           (issue),
    .initial_credits (sweep_last),
    .credit          (credit),
    .update_room     (update_room)
  );

  // LOOKUP PIPELINE
  logic                 fragment_match;
  logic [4:0]           fragment_match_youngest;
  logic [EVICTIONS-1:0] eviction_match;
  logic                 hold;
  logic                 fragment_retire;
  logic [4:0]           fragment_retire_index;
  logic                 eviction_retire;
  logic [1:0]           eviction_retire_index;
  logic                 fill_room;
  logic [7:0]           nru_read_set;
  logic [WAYS-1:0]      nru_read_bits;
  logic                 lookup_nru_write;
  logic [7:0]           lookup_nru_set;
  logic [WAYS-1:0]      lookup_nru_bits;
  logic                 action_result;
  logic                 action_allocate;
  logic                 action_snoop;
  logic [EVICTIONS-1:0] action_evictions;
  logic                 action_follows;
  logic [4:0]           action_predecessor;
  logic                 action_deferred;
  logic                 action_evict;
  logic [LINE_BITS-1:0] action_line;
  logic [6:0]           action_slot;
  logic [SOCKETS-1:0]   action_targets;

  // Only an update waits at the head for an older fragment of its line. A fragment with an older fragment
  // or an eviction of its line ahead takes a fragment-queue entry that follows them instead of waiting here
  // for a whole snoop round trip. An update does not wait for an eviction of its line, because its fill was
  // sent only after the tracker had settled every other copy, so the eviction can no longer bring back
  // dirty data that the fill would miss.
  logic line_blocked;

  assign line_blocked = head_update & fragment_match;

  slice_lookup u_lookup (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .enable                 (idle),
    .head_valid             (head_valid),
    .head_update            (head_update),
    .head_coherent          (head_coherent),
    .head_line              (head_line),
    .head_slot              (head_slot),
    .head_kind              (head_kind),
    .head_socket            (head_socket),
    .head_evictions         (eviction_match),
    .head_follows           (fragment_match),
    .head_predecessor       (fragment_match_youngest),
    .line_blocked           (line_blocked),
    .hold                   (hold),
    .issue                  (issue),
    .fill_arrival           (update_valid_q & ~update_kind_q[1]),
    .fill_room              (fill_room),
    .fragment_release       (fragment_retire),
    .fragment_release_index (fragment_retire_index),
    .eviction_release       (eviction_retire),
    .eviction_release_index (eviction_retire_index),
    .nru_read_set           (nru_read_set),
    .nru_read_bits          (nru_read_bits),
    .nru_write              (lookup_nru_write),
    .nru_write_set          (lookup_nru_set),
    .nru_write_bits         (lookup_nru_bits),
    .collar_active          (collar_active),
    .collar_enable          (collar_enable),
    .collar_write           (collar_write),
    .collar_address         (collar_address),
    .collar_data            (collar_data),
    .read_data              (way_read_data),
    .action_result          (action_result),
    .action_allocate        (action_allocate),
    .action_snoop           (action_snoop),
    .action_evictions       (action_evictions),
    .action_follows         (action_follows),
    .action_predecessor     (action_predecessor),
    .action_deferred        (action_deferred),
    .action_evict           (action_evict),
    .action_line            (action_line),
    .action_slot            (action_slot),
    .action_targets         (action_targets)
  );

  // NRU ARRAY
  // Every collar write of the init sweep or BIST clears the NRU word of its
  // address, so both leave the bits clear.
  logic            nru_clear;
  logic            nru_write;
  logic [7:0]      nru_write_set;
  logic [WAYS-1:0] nru_write_bits;

  assign nru_clear = collar_active & collar_enable & collar_write;
  assign nru_write = nru_clear | lookup_nru_write;
  assign nru_write_set = nru_clear ? collar_address : lookup_nru_set;
  assign nru_write_bits = nru_clear ? '0 : lookup_nru_bits;

  slice_nru_array u_nru_array (
    .clk        (clk),
    .read_set   (nru_read_set),
    .read_bits  (nru_read_bits),
    .write      (nru_write),
    .write_set  (nru_write_set),
    .write_bits (nru_write_bits)
  );

  // FRAGMENT QUEUE
  logic [4:0]                      fragment_allocate_index;
  logic [4:0]                      fragment_snoop_index;
  logic [LINE_BITS-1:0]            fragment_snoop_line;
  logic [SOCKETS-1:0]              fragment_snoop_targets;
  logic [6:0]                      fragment_snoop_slot;
  logic [FRAGMENT_QUEUE_DEPTH-1:0] fragment_done;
  logic [6:0]                      fragment_retire_slot;
  logic                            fragment_retire_dirty;
  logic                            fragment_owed;
  logic [4:0]                      fragment_owed_index;
  logic                            fragment_owed_taken;

  slice_fragment_queue u_fragment_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .allocate              (action_allocate),
    .allocate_line         (action_line),
    .allocate_slot         (action_slot),
    .allocate_targets      (action_targets),
    .allocate_evictions    (action_evictions),
    .allocate_follows      (action_follows),
    .allocate_predecessor  (action_predecessor),
    .allocate_deferred     (action_deferred),
    .allocate_index        (fragment_allocate_index),
    .eviction_retire       (eviction_retire),
    .eviction_retire_index (eviction_retire_index),
    .match_line            (head_line),
    .match                 (fragment_match),
    .match_youngest        (fragment_match_youngest),
    .owed                  (fragment_owed),
    .owed_index            (fragment_owed_index),
    .owed_taken            (fragment_owed_taken),
    .snoop_index           (fragment_snoop_index),
    .snoop_line            (fragment_snoop_line),
    .snoop_targets         (fragment_snoop_targets),
    .snoop_slot            (fragment_snoop_slot),
    .response_valid        (response_valid_q & ~response_eviction_q),
    .response_index        (response_index_q),
    .response_socket       (response_socket_q),
    .response_dirty        (response_dirty_q),
    .done                  (fragment_done),
    .retire                (fragment_retire),
    .retire_index          (fragment_retire_index),
    .retire_slot           (fragment_retire_slot),
    .retire_dirty          (fragment_retire_dirty)
  );

  // EVICTION BUFFER
  logic [1:0]           eviction_allocate_index;
  logic [1:0]           eviction_snoop_index;
  logic [LINE_BITS-1:0] eviction_snoop_line;
  logic [SOCKETS-1:0]   eviction_snoop_targets;
  logic [EVICTIONS-1:0] eviction_done;
  logic                 eviction_retire_dirty;
  logic                 eviction_allocate_follows;
  logic                 eviction_owed;
  logic [1:0]           eviction_owed_index;
  logic                 eviction_owed_taken;

  slice_eviction_buffer u_eviction_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .allocate         (action_evict),
    .allocate_line    (action_line),
    .allocate_targets (action_targets),
    .allocate_index   (eviction_allocate_index),
    .allocate_follows (eviction_allocate_follows),
    .owed             (eviction_owed),
    .owed_index       (eviction_owed_index),
    .owed_taken       (eviction_owed_taken),
    .match_line       (head_line),
    .match            (eviction_match),
    .snoop_index      (eviction_snoop_index),
    .snoop_line       (eviction_snoop_line),
    .snoop_targets    (eviction_snoop_targets),
    .response_valid   (response_valid_q & response_eviction_q),
    .response_index   (response_index_q[1:0]),
    .response_socket  (response_socket_q),
    .response_dirty   (response_dirty_q),
    .done             (eviction_done),
    .retire           (eviction_retire),
    .retire_index     (eviction_retire_index),
    .retire_dirty     (eviction_retire_dirty)
  );

  // SNOOP UNIT
  logic                 snoop_send;
  logic                 snoop_send_eviction;
  logic [LINE_BITS-1:0] snoop_send_line;
  logic [SOCKETS-1:0]   snoop_send_targets;
  logic [4:0]           snoop_send_index;
  logic [6:0]           snoop_send_slot;

  slice_snoop_unit u_snoop_unit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ready                 (snoop_ready_q),
    .fragment_snoop        (action_snoop),
    .fragment_index        (fragment_allocate_index),
    .eviction_snoop        (action_evict & ~eviction_allocate_follows),
    .eviction_index        (eviction_allocate_index),
    .action_line           (action_line),
    .action_slot           (action_slot),
    .action_targets        (action_targets),
    .fragment_owed         (fragment_owed),
    .fragment_owed_index   (fragment_owed_index),
    .fragment_owed_taken   (fragment_owed_taken),
    .eviction_owed         (eviction_owed),
    .eviction_owed_index   (eviction_owed_index),
    .eviction_owed_taken   (eviction_owed_taken),
    .fragment_read_index   (fragment_snoop_index),
    .fragment_read_line    (fragment_snoop_line),
    .fragment_read_targets (fragment_snoop_targets),
    .fragment_read_slot    (fragment_snoop_slot),
    .eviction_read_index   (eviction_snoop_index),
    .eviction_read_line    (eviction_snoop_line),
    .eviction_read_targets (eviction_snoop_targets),
    .send                  (snoop_send),
    .send_eviction         (snoop_send_eviction),
    .send_line             (snoop_send_line),
    .send_targets          (snoop_send_targets),
    .send_index            (snoop_send_index),
    .send_slot             (snoop_send_slot)
  );

  // RESULT ARBITER
  logic                 result_next;
  logic                 result_next_eviction;
  logic [6:0]           result_next_slot;
  logic [1:0]           result_next_index;
  logic                 result_next_dirty;

  slice_result_arbiter u_result_arbiter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .action_result         (action_result),
    .action_slot           (action_slot),
    .fragment_done         (fragment_done),
    .fragment_retire       (fragment_retire),
    .fragment_retire_index (fragment_retire_index),
    .fragment_slot         (fragment_retire_slot),
    .fragment_dirty        (fragment_retire_dirty),
    .eviction_done         (eviction_done),
    .eviction_retire       (eviction_retire),
    .eviction_retire_index (eviction_retire_index),
    .eviction_dirty        (eviction_retire_dirty),
    .result                (result_next),
    .result_eviction       (result_next_eviction),
    .result_slot           (result_next_slot),
    .result_index          (result_next_index),
    .result_dirty          (result_next_dirty),
    .hold                  (hold)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_credit <= 1'b0;
      update_ready <= 1'b0;
      snoop_valid <= 1'b0;
      result_valid <= 1'b0;
      bist_ready <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      frag_credit <= credit;
      update_ready <= idle & update_room & fill_room;
      snoop_valid <= snoop_send;
      result_valid <= result_next;
      bist_ready <= idle;
      bist_done <= bist_finished;
      bist_fail <= bist_failed;
    end
  end

  always_ff @(posedge clk) begin
    snoop_eviction <= snoop_send_eviction;
    snoop_line <= snoop_send_line;
    snoop_targets <= snoop_send_targets;
    snoop_index <= snoop_send_index;
    snoop_slot <= snoop_send_slot;
    result_eviction <= result_next_eviction;
    result_slot <= result_next_slot;
    result_index <= result_next_index;
    result_dirty <= result_next_dirty;
  end

  // TEST
  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
