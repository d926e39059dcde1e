// South write port with one result queue per slice, the dirty-line merge on the read side and eviction writebacks.
module egress
  import bowerbird_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_enable,

  // RESULTS
  input  logic [SLICES-1:0]                     result_valid,
  input  logic [SLICES-1:0]                     result_eviction,
  input  logic [SLICES-1:0][6:0]                result_slot,
  input  logic [SLICES-1:0][1:0]                result_index,
  input  logic [SLICES-1:0]                     result_dirty,
  input  logic [SLICES-1:0][EVICTIONS-1:0][1:0] eviction_map,
  input  logic [1:0]                            preferred,       // slice served first

  // WRITE BUFFER READ PORT
  output logic                                  read_enable,
  output logic [6:0]                            read_slot,
  input  logic [511:0]                          read_data,
  input  logic [63:0]                           read_byte_enable,

  // MERGE BUFFER
  input  logic [MERGE_LINES-1:0]                merge_valid,
  input  logic [MERGE_LINES-1:0][7:0]           merge_key,
  input  logic [MERGE_LINES-1:0][511:0]         merge_data,
  output logic [MERGE_LINES-1:0]                merge_release,

  // LINE LOOKUP
  output logic [6:0]                            slot_lookup_index,
  input  logic [PARTIAL_TAG_BITS-1:0]           slot_lookup_tag,
  input  logic [3:0]                            slot_lookup_request,
  output logic [REQUESTS-1:0]                   request_lookup_select,  // one-hot
  input  logic [LINE_BITS-1:0]                  request_lookup_line,
  output logic [3:0]                            eviction_lookup_index,
  input  logic [LINE_BITS-1:0]                  eviction_lookup_line,

  // RELEASES
  output logic                                  slot_clear,
  output logic [6:0]                            slot_clear_index,
  output logic                                  eviction_clear,
  output logic [3:0]                            eviction_clear_index,
  output logic [SLICES-1:0]                     fragment_retired,

  // SOUTH PORT
  output logic                                  mem_wr_valid,
  output logic [63:0]                           mem_wr_command,
  output logic [511:0]                          mem_wr_data,
  output logic [63:0]                           mem_wr_mask,
  input  logic                                  mem_wr_credit
);

  localparam int DEPTH = FRAGMENT_LIMIT + EVICTIONS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // Line and request are rebuilt from the live-line table, keyed by the slot or the eviction id.
  typedef struct packed {
    logic       eviction;
    logic       dirty;
    logic [6:0] id;          // slot, or top eviction id for an eviction
  } result_entry_t;

  result_entry_t                          queue [SLICES][DEPTH];
  logic [SLICES-1:0][POINTER_BITS-1:0]    write_pointer;
  logic [SLICES-1:0][POINTER_BITS-1:0]    next_pointer;    // the entry after the head register's
  logic [SLICES-1:0][POINTER_BITS:0]      fill;
  result_entry_t [SLICES-1:0]             arriving;
  result_entry_t [SLICES-1:0]             head;
  logic [SLICES-1:0]                      releasable;      // head is an eviction whose line has gone
  logic [SLICES-1:0]                      release_head;
  logic [SLICES-1:0]                      pop;
  logic                                   release_valid;
  logic [3:0]                             release_index;
  logic [SLICES-1:0]                      writeback_pending;   // the head eviction's dirty line is still held
  logic [SLICES-1:0]                      eligible;
  logic [SLICES-1:0]                      grant;
  logic [1:0]                             last;
  logic [1:0]                             chosen;
  logic                                   send;

  logic [MERGE_LINES-1:0]                 writeback_busy;      // line granted and not yet released
  logic [MERGE_LINES-1:0]                 writeback_ready;
  logic [1:0]                             writeback_line;
  logic [7:0]                             writeback_key;
  logic                                   writeback_grant;
  result_entry_t                          writeback_entry;
  logic [1:0]                             writeback_slice;
  logic [4:0]                             credits;
  logic [4:0]                             credits_next;
  logic                                   credit_held;     // credits != 0, registered
  logic                                   credit_taken;
  logic                                   credit_in;

  logic                                   stage_b_valid;
  logic [1:0]                             stage_b_slice;
  result_entry_t                          stage_b;
  logic [7:0]                             stage_b_key;
  logic [MERGE_LINES-1:0]                 stage_b_hit;

  logic                                   stage_c_valid;
  logic [1:0]                             stage_c_slice;
  result_entry_t                          stage_c;
  logic [MERGE_LINES-1:0]                 stage_c_hit;
  logic [PARTIAL_TAG_BITS-1:0]            stage_c_tag;
  logic [3:0]                             stage_c_request;
  logic [REQUESTS-1:0]                    stage_c_request_select;
  logic                                   wrapped;
  logic [LINE_BITS-1:0]                   fragment_line;
  logic [LINE_BITS-1:0]                   write_line;
  logic [511:0]                           dirty_line;
  logic [511:0]                           write_data;
  logic [63:0]                            write_mask;
  logic [7:0]                             write_tag;

  logic                                   port_valid;

  // RESULT QUEUES
  // Each queue holds every fragment its slice may have outstanding plus the slice's evictions, so a result
  // always finds room. An eviction's result writes nothing, so it leaves without a credit, because a dirty
  // answer to a back-invalidate is written south from the merge buffer as soon as it is in (WRITEBACKS).
  // The pointers wrap at DEPTH, which need not be a power of two.
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_queue
    result_entry_t after_head;
    assign arriving[slice].eviction = result_eviction[slice];
    assign arriving[slice].dirty = result_dirty[slice] && !result_eviction[slice];
    assign arriving[slice].id = result_eviction[slice] ? {5'd0, eviction_map[slice][result_index[slice]]} : result_slot[slice];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
      logic          gated_clk;
      result_entry_t result;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid[slice] && write_pointer[slice] == POINTER_BITS'(entry)),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk)
        result <= arriving[slice];

      assign queue[slice][entry] = result;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[slice] <= '0;
        next_pointer[slice] <= POINTER_BITS'(1);
        fill[slice] <= '0;
      end else begin
        if (result_valid[slice])
          write_pointer[slice] <= write_pointer[slice] == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer[slice] + 1'b1;
        if (pop[slice])
          next_pointer[slice] <= next_pointer[slice] == POINTER_BITS'(DEPTH - 1) ? '0 : next_pointer[slice] + 1'b1;
        fill[slice] <= fill[slice] + (POINTER_BITS + 1)'(result_valid[slice]) - (POINTER_BITS + 1)'(pop[slice]);
      end
    end

    // HEAD REGISTER
    // The head is loaded a cycle ahead, so the grant does not wait for the 40-entry read mux. It takes the
    // next entry when the head leaves, which may be written in this cycle, and the arriving result when the
    // queue is empty.
    assign after_head = (result_valid[slice] && write_pointer[slice] == next_pointer[slice]) ? arriving[slice]
                      : queue[slice][next_pointer[slice]];

    always_ff @(posedge clk) begin
      if (pop[slice])
        head[slice] <= after_head;
      else if (fill[slice] == '0 && result_valid[slice])
        head[slice] <= arriving[slice];
    end

    // An eviction's result frees its id and live-line entry, so it waits until its dirty line, if any, has
    // left the merge buffer. Later writes of the line follow it in this queue. It writes nothing, so it
    // leaves beside the grant of stage A.
    always_comb begin
      writeback_pending[slice] = 1'b0;
      for (int entry = 0; entry < MERGE_LINES; entry++)
        if (merge_valid[entry] && merge_key[entry] == {1'b1, 3'd0, 2'(slice), head[slice].id[1:0]})
          writeback_pending[slice] = 1'b1;
    end

    assign releasable[slice] = fill[slice] != '0 && head[slice].eviction && !writeback_pending[slice];
    assign eligible[slice] = fill[slice] != '0 && !head[slice].eviction && credit_held;
    assign pop[slice] = grant[slice] || release_head[slice];
    assign fragment_retired[slice] = grant[slice];
  end

  // WRITEBACKS
  // A dirty answer to a back-invalidate is written south at once, after the preferred slice and ahead of the
  // others. Its eviction can still await a clean answer from a target that the read tracker invalidated when
  // a fill passed the eviction, and the merge line would otherwise be held until that answer, which
  // snoop_rsp_ready can hold off. The preferred slice goes first because it is the one near its fragment limit.
  for (genvar entry = 0; entry < MERGE_LINES; entry++) begin : writeback_line_ready
    assign writeback_ready[entry] = merge_valid[entry] && !writeback_busy[entry] && merge_key[entry][7];
  end

  assign writeback_line = writeback_ready[0] ? 2'd0 : writeback_ready[1] ? 2'd1 : writeback_ready[2] ? 2'd2 : 2'd3;
  assign writeback_key = merge_key[writeback_line];
  assign writeback_grant = writeback_ready != '0 && credit_held && !eligible[preferred];
  assign writeback_slice = writeback_key[3:2];
  assign writeback_entry.eviction = 1'b1;
  assign writeback_entry.dirty = 1'b1;
  assign writeback_entry.id = {5'd0, writeback_key[1:0]};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MERGE_LINES; entry++) begin
      if (!reset_n)
        writeback_busy[entry] <= 1'b0;
      else if (writeback_grant && writeback_line == 2'(entry))
        writeback_busy[entry] <= 1'b1;
      else if (merge_release[entry])
        writeback_busy[entry] <= 1'b0;
    end
  end

  // EVICTION RELEASE
  // One eviction a cycle, lowest slice first.
  always_comb begin
    release_head = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--)
      if (releasable[slice]) begin
        release_head = '0;
        release_head[slice] = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      release_valid <= 1'b0;
    else
      release_valid <= release_head != '0;
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++)
      if (release_head[slice])
        release_index <= {2'(slice), head[slice].id[1:0]};
  end

  // STAGE A: PREFERRED SLICE, THEN WRITEBACK, THEN ROUND ROBIN
  always_comb begin
    grant = '0;
    chosen = last;
    for (int step = SLICES; step >= 1; step--) begin
      if (eligible[2'(last + 2'(step))]) begin
        grant = '0;
        grant[2'(last + 2'(step))] = 1'b1;
        chosen = 2'(last + 2'(step));
      end
    end
    if (writeback_grant)
      grant = '0;
    if (eligible[preferred]) begin
      grant = '0;
      grant[preferred] = 1'b1;
      chosen = preferred;
    end
  end

  assign send = grant != '0 || writeback_grant;

  always_ff @(posedge clk) begin
    if (!reset_n)
      last <= 2'd3;
    else if (grant != '0)
      last <= chosen;
  end

  // CREDITS
  assign credit_taken = send;
  assign credits_next = credits + 5'(credit_in) - 5'(credit_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits <= '0;
      credit_held <= 1'b0;
    end else begin
      credit_in <= mem_wr_credit;
      credits <= credits_next;
      credit_held <= credit_in || credits > 5'd1 || (credits == 5'd1 && !credit_taken);
    end
  end

  // STAGE B: SLOT READ, MERGE AND LINE LOOKUP
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_b_valid <= 1'b0;
    else
      stage_b_valid <= send;
  end

  always_ff @(posedge clk) begin
    stage_b_slice <= writeback_grant ? writeback_slice : chosen;
    stage_b <= writeback_grant ? writeback_entry : head[chosen];
  end

  assign read_enable = stage_b_valid && !stage_b.eviction;
  assign read_slot = stage_b.id;
  assign slot_lookup_index = stage_b.id;
  assign stage_b_key = stage_b.eviction ? {1'b1, 3'd0, stage_b_slice, stage_b.id[1:0]} : {1'b0, stage_b.id};

  always_comb begin
    for (int entry = 0; entry < MERGE_LINES; entry++)
      stage_b_hit[entry] = stage_b.dirty && merge_valid[entry] && merge_key[entry] == stage_b_key;
  end

  // STAGE C: MERGE
  // Read data arrives 218 ps into this cycle and passes three mux levels to the port register.
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_c_valid <= 1'b0;
    else
      stage_c_valid <= stage_b_valid;
  end

  always_ff @(posedge clk) begin
    stage_c_slice <= stage_b_slice;
    stage_c <= stage_b;
    stage_c_hit <= stage_b_hit;
    stage_c_tag <= slot_lookup_tag;
    stage_c_request <= slot_lookup_request;
    stage_c_request_select <= REQUESTS'(1) << slot_lookup_request;
  end

  always_comb begin
    dirty_line = '0;
    for (int entry = 0; entry < MERGE_LINES; entry++)
      dirty_line = dirty_line | (merge_data[entry] & {512{stage_c_hit[entry]}});
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (stage_c.eviction || (stage_c.dirty && !read_byte_enable[byte_index]))
        write_data[8 * byte_index +: 8] = dirty_line[8 * byte_index +: 8];
      else
        write_data[8 * byte_index +: 8] = read_data[8 * byte_index +: 8];
    end
  end

  assign write_mask = stage_c.eviction || stage_c.dirty ? '1 : read_byte_enable;

  // WRITE TAG
  // Bits 3:0 name the request of a fragment write. Bit 7 marks an eviction writeback, with slice and top
  // eviction id in bits 3:0, and its acknowledgement counts toward no request.
  assign write_tag = stage_c.eviction ? {1'b1, 3'd0, stage_c_slice, stage_c.id[1:0]} : {4'd0, stage_c_request};

  // LINE REBUILD
  // A fragment's line is its request's first line plus at most 64, so its low 12 bits are the slot's partial
  // tag and the upper bits are the first line's, plus one where the low bits wrapped.
  assign request_lookup_select = stage_c_request_select;
  assign eviction_lookup_index = {stage_c_slice, stage_c.id[1:0]};
  assign wrapped = stage_c_tag < request_lookup_line[PARTIAL_TAG_BITS-1:0];
  assign fragment_line = {request_lookup_line[LINE_BITS-1:PARTIAL_TAG_BITS] + (LINE_BITS - PARTIAL_TAG_BITS)'(wrapped),
                          stage_c_tag};
  assign write_line = stage_c.eviction ? eviction_lookup_line : fragment_line;

  // RELEASES
  // Slot, live-line entry and merge line are freed in the cycle the write enters the port register. An
  // eviction's id and live-line entry are freed the cycle after its result leaves its queue, which is after
  // its writeback has entered the port register.
  assign slot_clear = stage_c_valid && !stage_c.eviction;
  assign slot_clear_index = stage_c.id;
  assign eviction_clear = release_valid;
  assign eviction_clear_index = release_index;
  assign merge_release = stage_c_valid ? stage_c_hit : '0;

  // SOUTH PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= stage_c_valid;
  end

  always_ff @(posedge clk) begin
    mem_wr_command[42:0] <= {stage_c.eviction, write_tag, write_line};
    mem_wr_data <= write_data;
    mem_wr_mask <= write_mask;
  end

  assign mem_wr_command[63:43] = '0;
  assign mem_wr_valid = reset_n && port_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int slice = 0; slice < SLICES; slice++)
        assert (!result_valid[slice] || fill[slice] != (POINTER_BITS + 1)'(DEPTH) || pop[slice]);
      assert (!stage_b_valid || !stage_b.eviction || stage_b.dirty == (stage_b_hit != '0));
    end
  end

endmodule
