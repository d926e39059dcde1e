// Fragments that hit, held until every snooped socket has answered.
module slice_fragment_queue
  import bowerbird_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // ALLOCATION
  input  logic                            allocate,
  input  logic [LINE_BITS-1:0]            allocate_line,
  input  logic [6:0]                      allocate_slot,
  input  logic [SOCKETS-1:0]              allocate_targets,
  input  logic [EVICTIONS-1:0]            allocate_evictions,
  input  logic                            allocate_follows,       // an older fragment of the line is ahead
  input  logic [4:0]                      allocate_predecessor,
  input  logic                            allocate_deferred,      // snoop held until nothing of the line is ahead
  output logic [4:0]                      allocate_index,

  // EVICTIONS OF THE SAME LINE
  input  logic                            eviction_retire,
  input  logic [1:0]                      eviction_retire_index,

  // LINE MATCH
  input  logic [LINE_BITS-1:0]            match_line,
  output logic                            match,
  output logic [4:0]                      match_youngest,

  // DEFERRED SNOOPS
  output logic                            owed,
  output logic [4:0]                      owed_index,
  input  logic                            owed_taken,

  // SNOOP READ
  input  logic [4:0]                      snoop_index,
  output logic [LINE_BITS-1:0]            snoop_line,
  output logic [SOCKETS-1:0]              snoop_targets,
  output logic [6:0]                      snoop_slot,

  // RESPONSES
  input  logic                            response_valid,
  input  logic [4:0]                      response_index,
  input  logic [2:0]                      response_socket,
  input  logic                            response_dirty,

  // RESULTS
  output logic [FRAGMENT_QUEUE_DEPTH-1:0] done,
  input  logic                            retire,
  input  logic [4:0]                      retire_index,
  output logic [6:0]                      retire_slot,
  output logic                            retire_dirty
);

  localparam int DEPTH = FRAGMENT_QUEUE_DEPTH;

  // The entries are packed vectors, so that synthesis keeps one register for
  // each entry and bit. An unpacked array is mapped as a memory and widened to
  // several entries a word, and its register names then no longer follow the
  // RTL.
  logic [DEPTH-1:0]                entry_valid;
  logic [DEPTH-1:0][LINE_BITS-1:0] entry_line;
  logic [DEPTH-1:0][6:0]           entry_slot;
  logic [DEPTH-1:0][SOCKETS-1:0]   entry_waiting;     // targets not yet answered
  logic [DEPTH-1:0][EVICTIONS-1:0] entry_evictions;   // evictions of the line still ahead
  logic [DEPTH-1:0]                entry_dirty;
  logic [DEPTH-1:0]                entry_youngest;    // last fragment of its line to arrive
  logic [DEPTH-1:0]                entry_follows;     // older fragment of the line still ahead
  logic [DEPTH-1:0][4:0]           entry_predecessor;
  logic [DEPTH-1:0]                entry_owed;        // snoop not yet handed to the snoop unit

  logic [SOCKETS-1:0]   response_bit;
  logic [EVICTIONS-1:0] retiring;
  logic [DEPTH-1:0]     line_match;
  logic [DEPTH-1:0]     ahead;
  logic [DEPTH-1:0]     owed_ready;

  // FREE ENTRY
  always_comb begin
    allocate_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry])
        allocate_index = 5'(entry);
    end
  end

  // ENTRIES
  assign response_bit = SOCKETS'(1) << response_socket;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!rst_n)
        entry_valid[entry] <= 1'b0;
      else if (allocate && allocate_index == 5'(entry))
        entry_valid[entry] <= 1'b1;
      else if (retire && retire_index == 5'(entry))
        entry_valid[entry] <= 1'b0;
    end
  end

  // The waiting vector starts as the snoop's targets, and the snoop unit
  // reads the targets from it. No response can come before the snoop has
  // left, so the vector is still whole when it is read.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (allocate && allocate_index == 5'(entry)) begin
        entry_line[entry] <= allocate_line;
        entry_slot[entry] <= allocate_slot;
        entry_waiting[entry] <= allocate_targets;
        entry_dirty[entry] <= 1'b0;
      end else if (response_valid && response_index == 5'(entry)) begin
        entry_waiting[entry] <= entry_waiting[entry] & ~response_bit;
        entry_dirty[entry] <= entry_dirty[entry] | response_dirty;
      end
    end
  end

  // A fragment that follows an eviction of its line is done only after that
  // eviction's result has left, so memory sees the writeback first.
  assign retiring = eviction_retire ? (EVICTIONS'(1) << eviction_retire_index) : '0;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (allocate && allocate_index == 5'(entry))
        entry_evictions[entry] <= allocate_evictions & ~retiring;
      else
        entry_evictions[entry] <= entry_evictions[entry] & ~retiring;
    end
  end

  // OLDER FRAGMENTS OF THE LINE
  // A fragment records the youngest older fragment of its line, so the
  // fragments of one line form a chain, and each is done only from the cycle
  // after the one ahead of it has retired. The result arbiter grants by
  // position, so this keeps results of one line in arrival order.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (allocate && allocate_index == 5'(entry)) begin
        entry_youngest[entry] <= 1'b1;
        entry_follows[entry] <= allocate_follows && !(retire && retire_index == allocate_predecessor);
        entry_predecessor[entry] <= allocate_predecessor;
      end else begin
        if (allocate && allocate_follows && allocate_predecessor == 5'(entry))
          entry_youngest[entry] <= 1'b0;
        if (retire && retire_index == entry_predecessor[entry])
          entry_follows[entry] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_done
    assign ahead[entry] = entry_follows[entry] | (entry_evictions[entry] != '0);
    assign done[entry] = entry_valid[entry] & (entry_waiting[entry] == '0) & ~ahead[entry] & ~entry_owed[entry];
  end

  // DEFERRED SNOOPS
  // A hit that has something of its line ahead sends its snoop only once
  // nothing is left ahead. Its dirty answer then never holds a merge line
  // while it waits for another answer.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!rst_n)
        entry_owed[entry] <= 1'b0;
      else if (allocate && allocate_index == 5'(entry))
        entry_owed[entry] <= allocate_deferred;
      else if (owed_taken && owed_index == 5'(entry))
        entry_owed[entry] <= 1'b0;
    end
  end

  assign owed_ready = entry_valid & entry_owed & ~ahead;
  assign owed = owed_ready != '0;

  always_comb begin
    owed_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (owed_ready[entry])
        owed_index = 5'(entry);
    end
  end

  // LINE MATCH
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign line_match[entry] = entry_valid[entry] & (entry_line[entry] == match_line);
  end

  assign match = line_match != '0;

  always_comb begin
    match_youngest = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (line_match[entry] && entry_youngest[entry])
        match_youngest = 5'(entry);
    end
  end

  // READ PORTS
  always_comb begin
    snoop_line = '0;
    snoop_targets = '0;
    snoop_slot = '0;
    retire_slot = '0;
    retire_dirty = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (snoop_index == 5'(entry)) begin
        snoop_line = entry_line[entry];
        snoop_targets = entry_waiting[entry];
        snoop_slot = entry_slot[entry];
      end
      if (retire_index == 5'(entry)) begin
        retire_slot = entry_slot[entry];
        retire_dirty = entry_dirty[entry];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || (entry_valid & (DEPTH'(1) << allocate_index)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !match || ((line_match & entry_youngest) != '0 &&
    ((line_match & entry_youngest) & ((line_match & entry_youngest) - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !owed_taken || owed_ready[owed_index]);

endmodule
