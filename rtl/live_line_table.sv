// Live-line table: the partial tags that hold back updates and the records that rebuild each write's line.
module live_line_table
  import bowerbird_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_enable,

  // SLOTS
  input  logic                        slot_set,
  input  logic                        slot_spare,              // slot_set_index names a free slot
  input  logic [6:0]                  slot_set_index,
  input  logic [PARTIAL_TAG_BITS-1:0] slot_set_tag,
  input  logic [3:0]                  slot_set_request,
  input  logic                        slot_clear,
  input  logic [6:0]                  slot_clear_index,
  output logic [SLOTS-1:0]            slot_live,

  // REQUESTS
  input  logic                        request_full,
  input  logic [3:0]                  request_set_index,       // next request entry
  input  logic [LINE_BITS-1:0]        request_set_line,        // first line of the request

  // EVICTIONS
  input  logic                        eviction_set,
  input  logic [3:0]                  eviction_set_index,      // {slice, top eviction id}
  input  logic [LINE_BITS-1:0]        eviction_set_line,
  input  logic                        eviction_clear,
  input  logic [3:0]                  eviction_clear_index,

  // COMPARE
  input  logic [PARTIAL_TAG_BITS-1:0] compare_tag,
  input  logic [1:0]                  hidden_valid,            // parked slots left out of the compare
  input  logic [1:0][6:0]             hidden_slot,
  output logic                        match,

  // EGRESS LOOKUP
  input  logic [6:0]                  slot_lookup_index,
  output logic [PARTIAL_TAG_BITS-1:0] slot_lookup_tag,
  output logic [3:0]                  slot_lookup_request,
  input  logic [REQUESTS-1:0]         request_lookup_select,   // one-hot
  output logic [LINE_BITS-1:0]        request_lookup_line,
  input  logic [3:0]                  eviction_lookup_index,   // {slice, top eviction id}
  output logic [LINE_BITS-1:0]        eviction_lookup_line
);

  localparam int EVICTION_ENTRIES = SLICES * EVICTIONS;

  logic [EVICTION_ENTRIES-1:0] eviction_live;
  logic [PARTIAL_TAG_BITS-1:0] slot_tag [SLOTS];
  logic [3:0]                  slot_request [SLOTS];
  logic [LINE_BITS-1:0]        request_line [REQUESTS];
  logic [LINE_BITS-1:0]        eviction_line [EVICTION_ENTRIES];
  logic [SLOTS-1:0]            slot_match;
  logic [EVICTION_ENTRIES-1:0] eviction_match;

  // SLOT ENTRIES
  // A slot is set from the free list and cleared from egress, so both never name one slot together.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n)
        slot_live[slot] <= 1'b0;
      else if (slot_set && slot_set_index == 7'(slot))
        slot_live[slot] <= 1'b1;
      else if (slot_clear && slot_clear_index == 7'(slot))
        slot_live[slot] <= 1'b0;
    end
  end

  // The free slot that the splitter holds ready loads in every cycle, which keeps the issue decision off its gate's
  // enable. The slot is not live, so nothing reads what it holds before its fragment issues, and it stops loading
  // with that fragment, since the splitter then holds another slot.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_entry
    logic                        gated_clk;
    logic [PARTIAL_TAG_BITS-1:0] tag;
    logic [3:0]                  request;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_spare && slot_set_index == 7'(slot)),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag <= slot_set_tag;
      request <= slot_set_request;
    end

    assign slot_tag[slot] = tag;
    assign slot_request[slot] = request;
  end

  // REQUEST ENTRIES
  // The next free entry loads in every cycle in the same way, and keeps the first line of the request that
  // allocates it. An entry is free again only once its request has completed, so egress never reads a later line.
  for (genvar entry = 0; entry < REQUESTS; entry++) begin : request_entry
    logic                 gated_clk;
    logic [LINE_BITS-1:0] line;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!request_full && request_set_index == 4'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      line <= request_set_line;

    assign request_line[entry] = line;
  end

  // EVICTION ENTRIES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVICTION_ENTRIES; entry++) begin
      if (!reset_n)
        eviction_live[entry] <= 1'b0;
      else if (eviction_set && eviction_set_index == 4'(entry))
        eviction_live[entry] <= 1'b1;
      else if (eviction_clear && eviction_clear_index == 4'(entry))
        eviction_live[entry] <= 1'b0;
    end
  end

  for (genvar entry = 0; entry < EVICTION_ENTRIES; entry++) begin : eviction_entry
    logic                 gated_clk;
    logic [LINE_BITS-1:0] line;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (eviction_set && eviction_set_index == 4'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      line <= eviction_set_line;

    assign eviction_line[entry] = line;
  end

  // COMPARE
  // Only line bits 11:0 take part, so a false match delays an update and never lets one through.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_compare
    assign slot_match[slot] = slot_live[slot] && slot_tag[slot] == compare_tag
                              && !(hidden_valid[0] && hidden_slot[0] == 7'(slot))
                              && !(hidden_valid[1] && hidden_slot[1] == 7'(slot));
  end

  for (genvar entry = 0; entry < EVICTION_ENTRIES; entry++) begin : eviction_compare
    assign eviction_match[entry] = eviction_live[entry] && eviction_line[entry][PARTIAL_TAG_BITS-1:0] == compare_tag;
  end

  assign match = |slot_match || |eviction_match;

  // EGRESS LOOKUP
  assign slot_lookup_tag = slot_tag[slot_lookup_index];
  assign slot_lookup_request = slot_request[slot_lookup_index];

  // The request's first line is read through a one-hot select, which egress registers decoded, so that each
  // select bit reaches 34 registers rather than every index bit 544.
  always_comb begin
    request_lookup_line = '0;
    for (int entry = 0; entry < REQUESTS; entry++)
      request_lookup_line = request_lookup_line | (request_line[entry] & {LINE_BITS{request_lookup_select[entry]}});
  end
  assign eviction_lookup_line = eviction_line[eviction_lookup_index];

endmodule
