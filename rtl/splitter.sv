// Splitter that turns each beat into one fragment with a write-buffer slot and a request index.
module splitter
  import bowerbird_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // BEAT FROM INGRESS
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic                              beat_last,
  input  logic                              beat_coherent,
  input  logic [LINE_BITS-1:0]              beat_line,
  input  logic [15:0]                       beat_tag,
  output logic                              beat_issue,

  // SLOTS
  input  logic [SLOTS-1:0]                  slot_live,
  output logic                              slot_set,
  output logic                              slot_spare,           // slot_set_index names a free slot
  output logic [6:0]                        slot_set_index,
  output logic [PARTIAL_TAG_BITS-1:0]       slot_set_tag,
  output logic [3:0]                        slot_set_request,

  // REQUEST TRACKER
  input  logic                              request_full,
  input  logic [3:0]                        request_next,
  output logic                              request_allocate,
  output logic                              request_beat,
  output logic                              request_last,
  output logic [3:0]                        request_index,
  output logic [15:0]                       request_tag,

  // SLICE CREDITS
  input  logic [SLICES-1:0]                 slice_open,
  output logic [SLICES-1:0]                 send,

  // HELD UPDATE
  input  logic                              starving,
  input  logic [PARTIAL_TAG_BITS-1:0]       starving_tag,
  output logic [1:0]                 parked_valid,
  output logic [1:0][6:0]            parked_slot,

  // FRAGMENT TO THE SLICES
  output logic [SLICES-1:0]                 frag_valid,
  output logic                              frag_coherent,
  output logic [LINE_BITS-1:0]              frag_line,
  output logic [6:0]                        frag_slot,

  // WRITE BUFFER PORT
  output logic                              write_enable,
  output logic [6:0]                        write_slot
);

  logic                  spare_valid;          // prefetched free slot
  logic [6:0]            spare_slot;
  logic [3:0]            current_request;
  logic [1:0]            slice;
  logic [PARTIAL_TAG_BITS-1:0] tag;
  logic                  ready;
  logic                  divert;
  logic                  park;
  logic                  park_send;
  logic                  issue;
  logic [1:0]            park_slice;
  logic [1:0][LINE_BITS-1:0] parked_line;
  logic [1:0]     parked_coherent;
  logic [SLOTS-1:0]      spare_mask;
  logic [SLOTS-1:0]      free;
  logic [7:0]            search;

  // LOWEST FREE SLOT
  // A balanced tree keeps the search to seven mux levels.
  function automatic logic [7:0] lowest_set(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] found;
    logic [6:0]       index [SLOTS];
    found = bits;
    for (int node = 0; node < SLOTS; node++)
      index[node] = '0;
    for (int level = 1; level <= 7; level++) begin
      for (int node = 0; node < (SLOTS >> level); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : index[2 * node + 1] | 7'(1 << (level - 1));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // ISSUE
  // A beat with the partial tag of an update that has waited 16 cycles, or of a parked beat, is parked. It
  // takes its slot, write-buffer line and request as any beat does, so the mesh port goes on, but its fragment
  // leaves only once the update has been taken, so the update reaches the filter ahead of the beat's lookup.
  // With both places taken such a beat stays in the ingress register.
  assign slice = beat_line[3:2];
  assign tag = beat_line[PARTIAL_TAG_BITS-1:0];
  assign ready = beat_valid && spare_valid && !(beat_first && request_full);

  assign divert = (starving && tag == starving_tag)
                  || (parked_valid[0] && parked_line[0][PARTIAL_TAG_BITS-1:0] == tag)
                  || (parked_valid[1] && parked_line[1][PARTIAL_TAG_BITS-1:0] == tag);

  assign park_slice = parked_line[0][3:2];
  assign park_send = parked_valid[0] && !(starving && parked_line[0][PARTIAL_TAG_BITS-1:0] == starving_tag)
                     && slice_open[park_slice];
  assign park = ready && divert && !parked_valid[1];
  assign issue = ready && !divert && slice_open[slice] && !park_send;
  assign beat_issue = issue || park;

  always_comb begin
    send = '0;
    send[slice] = issue;
    if (park_send)
      send[park_slice] = 1'b1;
  end

  // PARKED BEATS
  // Oldest first, so the fragments of one line leave in arrival order.
  always_ff @(posedge clk) begin
    if (!reset_n)
      parked_valid <= '0;
    else if (park && !park_send)
      parked_valid <= {parked_valid[0], 1'b1};
    else if (park_send && !park)
      parked_valid <= {1'b0, parked_valid[1]};
  end

  // A send and a park in one cycle find at most one place taken, so the new beat goes to the head.
  always_ff @(posedge clk) begin
    if (park && (park_send || !parked_valid[0])) begin
      parked_line[0] <= beat_line;
      parked_coherent[0] <= beat_coherent;
      parked_slot[0] <= spare_slot;
    end else if (park_send) begin
      parked_line[0] <= parked_line[1];
      parked_coherent[0] <= parked_coherent[1];
      parked_slot[0] <= parked_slot[1];
    end

    if (park && !park_send && parked_valid[0]) begin
      parked_line[1] <= beat_line;
      parked_coherent[1] <= beat_coherent;
      parked_slot[1] <= spare_slot;
    end
  end

  // REQUEST INDEX
  assign request_allocate = beat_issue && beat_first;
  assign request_beat = beat_issue;
  assign request_last = beat_last;
  assign request_index = beat_first ? request_next : current_request;
  assign request_tag = beat_tag;

  always_ff @(posedge clk) begin
    if (request_allocate)
      current_request <= request_next;
  end

  // SLOT PREFETCH
  always_comb begin
    spare_mask = '0;
    spare_mask[spare_slot] = spare_valid;
  end

  assign free = ~slot_live & ~spare_mask;
  assign search = lowest_set(free);

  always_ff @(posedge clk) begin
    if (!reset_n)
      spare_valid <= 1'b0;
    else if (!spare_valid || beat_issue)
      spare_valid <= search[7];
  end

  always_ff @(posedge clk) begin
    if (!spare_valid || beat_issue)
      spare_slot <= search[6:0];
  end

  assign slot_set = beat_issue;
  assign slot_spare = spare_valid;
  assign slot_set_index = spare_slot;
  assign slot_set_tag = beat_line[PARTIAL_TAG_BITS-1:0];
  assign slot_set_request = request_index;

  // WRITE BUFFER PORT
  // The ingress register drives the macro write port, so the line is written in the cycle the fragment issues.
  assign write_enable = beat_issue;
  assign write_slot = spare_slot;

  // FRAGMENT REGISTER
  // It drives the slice input ports directly, one spine cycle away.
  always_ff @(posedge clk) begin
    if (!reset_n)
      frag_valid <= '0;
    else
      frag_valid <= send;
  end

  always_ff @(posedge clk) begin
    frag_coherent <= park_send ? parked_coherent[0] : beat_coherent;
    frag_line <= park_send ? parked_line[0] : beat_line;
    frag_slot <= park_send ? parked_slot[0] : spare_slot;
  end

endmodule
