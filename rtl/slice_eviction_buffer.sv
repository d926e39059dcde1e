// Victims awaiting their back-invalidate responses.
module slice_eviction_buffer
  import bowerbird_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ALLOCATION
  input  logic                 allocate,
  input  logic [LINE_BITS-1:0] allocate_line,
  input  logic [SOCKETS-1:0]   allocate_targets,
  output logic [1:0]           allocate_index,
  output logic                 allocate_follows,    // an older eviction of the line is ahead

  // LINE MATCH
  input  logic [LINE_BITS-1:0] match_line,
  output logic [EVICTIONS-1:0] match,

  // DEFERRED SNOOPS
  output logic                 owed,
  output logic [1:0]           owed_index,
  input  logic                 owed_taken,

  // SNOOP READ
  input  logic [1:0]           snoop_index,
  output logic [LINE_BITS-1:0] snoop_line,
  output logic [SOCKETS-1:0]   snoop_targets,

  // RESPONSES
  input  logic                 response_valid,
  input  logic [1:0]           response_index,
  input  logic [2:0]           response_socket,
  input  logic                 response_dirty,

  // RESULTS
  output logic [EVICTIONS-1:0] done,
  input  logic                 retire,
  input  logic [1:0]           retire_index,
  output logic                 retire_dirty
);

  // Packed, so that synthesis does not map the entries as a memory.
  logic [EVICTIONS-1:0]                entry_valid;
  logic [EVICTIONS-1:0][LINE_BITS-1:0] entry_line;
  logic [EVICTIONS-1:0][SOCKETS-1:0]   entry_waiting;
  logic [EVICTIONS-1:0][EVICTIONS-1:0] entry_follows;   // older evictions of the line still ahead
  logic [EVICTIONS-1:0]                entry_dirty;
  logic [EVICTIONS-1:0]                entry_owed;      // back-invalidate not yet handed to the snoop unit

  logic [SOCKETS-1:0]   response_bit;
  logic [EVICTIONS-1:0] same_line;
  logic [EVICTIONS-1:0] retiring;
  logic [EVICTIONS-1:0] owed_ready;

  // FREE ENTRY
  always_comb begin
    allocate_index = '0;
    for (int entry = EVICTIONS - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry])
        allocate_index = 2'(entry);
    end
  end

  // ENTRIES
  assign response_bit = SOCKETS'(1) << response_socket;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVICTIONS; entry++) begin
      if (!rst_n)
        entry_valid[entry] <= 1'b0;
      else if (allocate && allocate_index == 2'(entry))
        entry_valid[entry] <= 1'b1;
      else if (retire && retire_index == 2'(entry))
        entry_valid[entry] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVICTIONS; entry++) begin
      if (allocate && allocate_index == 2'(entry)) begin
        entry_line[entry] <= allocate_line;
        entry_waiting[entry] <= allocate_targets;
        entry_dirty[entry] <= 1'b0;
      end else if (response_valid && response_index == 2'(entry)) begin
        entry_waiting[entry] <= entry_waiting[entry] & ~response_bit;
        entry_dirty[entry] <= entry_dirty[entry] | response_dirty;
      end
    end
  end

  // OLDER EVICTIONS OF THE LINE
  // A new eviction leaves only after the older evictions of its line. A
  // noncoherent fragment parked behind one of those leaves the line's entry in
  // place, so the line can be evicted again, and the result arbiter lets every
  // finished fragment go ahead of an eviction.
  assign retiring = retire ? (EVICTIONS'(1) << retire_index) : '0;

  for (genvar entry = 0; entry < EVICTIONS; entry++) begin : g_same_line
    assign same_line[entry] = entry_valid[entry] & (entry_line[entry] == allocate_line);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVICTIONS; entry++) begin
      if (allocate && allocate_index == 2'(entry))
        entry_follows[entry] <= same_line & ~retiring;
      else
        entry_follows[entry] <= entry_follows[entry] & ~retiring;
    end
  end

  assign allocate_follows = (same_line & ~retiring) != '0;

  for (genvar entry = 0; entry < EVICTIONS; entry++) begin : g_done
    assign done[entry] = entry_valid[entry] & (entry_waiting[entry] == '0) & (entry_follows[entry] == '0)
                       & ~entry_owed[entry];
  end

  // DEFERRED SNOOPS
  // An eviction behind an older one of its line sends its back-invalidate
  // only after that one has retired, so a dirty answer never holds a merge
  // line while it waits for the older eviction's answers.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVICTIONS; entry++) begin
      if (!rst_n)
        entry_owed[entry] <= 1'b0;
      else if (allocate && allocate_index == 2'(entry))
        entry_owed[entry] <= allocate_follows;
      else if (owed_taken && owed_index == 2'(entry))
        entry_owed[entry] <= 1'b0;
    end
  end

  for (genvar entry = 0; entry < EVICTIONS; entry++) begin : g_owed
    assign owed_ready[entry] = entry_valid[entry] & entry_owed[entry] & (entry_follows[entry] == '0);
  end

  assign owed = owed_ready != '0;
  assign owed_index = owed_ready[0] ? 2'd0 : owed_ready[1] ? 2'd1 : owed_ready[2] ? 2'd2 : 2'd3;

  // LINE MATCH
  for (genvar entry = 0; entry < EVICTIONS; entry++) begin : g_match
    assign match[entry] = entry_valid[entry] & (entry_line[entry] == match_line);
  end

  // READ PORTS
  assign snoop_line = entry_line[snoop_index];
  assign snoop_targets = entry_waiting[snoop_index];
  assign retire_dirty = entry_dirty[retire_index];

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || !entry_valid[allocate_index]);
  assert property (@(posedge clk) disable iff (!rst_n) !owed_taken || owed_ready[owed_index]);

endmodule
