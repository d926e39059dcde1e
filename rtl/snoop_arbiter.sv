// West snoop port, which buffers each slice's snoops and sends one per cycle on peer credits.
module snoop_arbiter
  import bowerbird_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_enable,

  // SNOOPS FROM THE SLICES
  input  logic [SLICES-1:0]                     slice_snoop_valid,
  output logic [SLICES-1:0]                     slice_snoop_ready,
  input  logic [SLICES-1:0]                     slice_snoop_eviction,
  input  logic [SLICES-1:0][LINE_BITS-1:0]      slice_snoop_line,
  input  logic [SLICES-1:0][SOCKETS-1:0]        slice_snoop_targets,
  input  logic [SLICES-1:0][4:0]                slice_snoop_index,
  input  logic [SLICES-1:0][6:0]                slice_snoop_slot,

  // WEST PORT
  output logic                                  snoop_valid,
  output logic [95:0]                           snoop_data,
  input  logic                                  snoop_credit,

  // EVICTION BOOKKEEPING
  output logic                                  eviction_set,
  output logic [3:0]                            eviction_set_index,
  output logic [LINE_BITS-1:0]                  eviction_set_line,
  input  logic                                  eviction_free,
  input  logic [3:0]                            eviction_free_index,
  output logic [SLICES-1:0][EVICTIONS-1:0][1:0] eviction_map   // slice entry to top eviction id
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic                 eviction;
    logic [LINE_BITS-1:0] line;
    logic [SOCKETS-1:0]   targets;
    logic [4:0]           index;
    logic [6:0]           slot;
  } snoop_entry_t;

  snoop_entry_t                           buffer [SLICES][DEPTH];
  logic [SLICES-1:0][1:0]                 write_pointer;
  logic [SLICES-1:0][1:0]                 read_pointer;
  logic [SLICES-1:0][2:0]                 fill;
  logic [SLICES-1:0][2:0]                 fill_next;
  snoop_entry_t [SLICES-1:0]              head;
  logic [SLICES-1:0]                      head_eviction;   // registered copy of the head's kind
  logic [SLICES-1:0][1:0]                 head_index;      // and of its eviction-buffer entry
  logic [SLICES-1:0]                      take_id;
  logic [SLICES-1:0][EVICTIONS-1:0]       pool;            // free top eviction ids
  logic [SLICES-1:0][1:0]                 pool_first;
  logic [SLICES-1:0]                      head_eviction_next;
  logic [SLICES-1:0][EVICTIONS-1:0]       pool_next;
  logic [SLICES-1:0]                      eligible_next;   // eligible in the next cycle
  logic [SLICES-1:0]                      grant;           // registered, chosen a cycle ahead
  logic [SLICES-1:0]                      grant_next;
  logic [1:0]                             last;
  logic [1:0]                             last_next;
  logic [1:0]                             chosen;          // registered with the grant
  logic [1:0]                             chosen_next;
  logic [4:0]                             credits;
  logic [4:0]                             credits_next;
  logic                                   credit_held;     // credits != 0, registered
  logic                                   credit_held_next;
  logic                                   credit_in;
  logic                                   send;
  logic                                   sent;
  logic [20:0]                            tag;
  snoop_entry_t                           selected;

  // SLICE BUFFERS
  // snoop_ready stays high only while three more snoops fit, which covers the snoops already on their way.
  // An eviction snoop waits at the head for a free top eviction id of its slice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_buffer
    snoop_entry_t arriving;
    snoop_entry_t after_head;
    logic [1:0]   following;
    for (genvar entry = 0; entry < DEPTH; entry++) begin : buffer_entry
      logic         gated_clk;
      snoop_entry_t snoop;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_snoop_valid[slice] && write_pointer[slice] == 2'(entry)),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk)
        snoop <= arriving;

      assign buffer[slice][entry] = snoop;
    end

    assign arriving = {slice_snoop_eviction[slice], slice_snoop_line[slice], slice_snoop_targets[slice],
                       slice_snoop_index[slice], slice_snoop_slot[slice]};
    assign head[slice] = buffer[slice][read_pointer[slice]];

    // The kind and entry of the head are registered, so that the grant and the eviction ids do not wait for
    // the buffer's read mux. They are loaded from the entry after the read pointer when the head leaves, which
    // may be written in this cycle, and from the arriving snoop when the buffer is empty.
    assign following = read_pointer[slice] + 2'd1;
    assign after_head = (slice_snoop_valid[slice] && write_pointer[slice] == following) ? arriving
                      : buffer[slice][following];

    assign head_eviction_next[slice] = grant[slice] ? after_head.eviction
                                     : (fill[slice] == 3'd0 && slice_snoop_valid[slice]) ? arriving.eviction
                                     : head_eviction[slice];

    always_ff @(posedge clk) begin
      head_eviction[slice] <= head_eviction_next[slice];
      if (grant[slice])
        head_index[slice] <= after_head.index[1:0];
      else if (fill[slice] == 3'd0 && slice_snoop_valid[slice])
        head_index[slice] <= arriving.index[1:0];
    end

    assign fill_next[slice] = fill[slice] + 3'(slice_snoop_valid[slice]) - 3'(grant[slice]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[slice] <= '0;
        read_pointer[slice] <= '0;
        fill[slice] <= '0;
        slice_snoop_ready[slice] <= 1'b0;
      end else begin
        write_pointer[slice] <= write_pointer[slice] + 2'(slice_snoop_valid[slice]);
        read_pointer[slice] <= read_pointer[slice] + 2'(grant[slice]);
        fill[slice] <= fill_next[slice];
        slice_snoop_ready[slice] <= fill_next[slice] <= 3'd1;
      end
    end

    assign pool_first[slice] = pool[slice][0] ? 2'd0 : pool[slice][1] ? 2'd1 : pool[slice][2] ? 2'd2 : 2'd3;
    assign take_id[slice] = grant[slice] && head_eviction[slice];
    // A slice is eligible when its buffer holds a snoop, a credit is held and, for an eviction, a top
    // eviction id is free. This is read from the values that the registers load, for the next cycle's grant.
    assign eligible_next[slice] = fill_next[slice] != 3'd0 && credit_held_next &&
                                  (!head_eviction_next[slice] || pool_next[slice] != '0);
  end

  // ROUND ROBIN
  // The grant is chosen a cycle ahead, from the state that the registers load, and registered: the buffers'
  // read mux, the west port register and the eviction bookkeeping then start from a register. It is the
  // grant that the registers' state selects in its own cycle.
  assign last_next = send ? chosen : last;

  always_comb begin
    grant_next = '0;
    chosen_next = last_next;
    for (int step = SLICES; step >= 1; step--) begin
      if (eligible_next[2'(last_next + 2'(step))]) begin
        grant_next = '0;
        grant_next[2'(last_next + 2'(step))] = 1'b1;
        chosen_next = 2'(last_next + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant <= '0;
      chosen <= 2'd3;
      last <= 2'd3;
    end else begin
      grant <= grant_next;
      chosen <= chosen_next;
      last <= last_next;
    end
  end

  assign send = grant != '0;
  assign selected = head[chosen];

  // CREDITS
  assign credits_next = credits + 5'(credit_in) - 5'(send);
  assign credit_held_next = credit_in || credits > 5'd1 || (credits == 5'd1 && !send);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
      credits <= '0;
      credit_held <= 1'b0;
    end else begin
      credit_in <= snoop_credit;
      credits <= credits_next;
      credit_held <= credit_held_next;
    end
  end

  // EVICTION IDS
  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_pool
    for (genvar id = 0; id < EVICTIONS; id++) begin : pool_entry
      assign pool_next[slice][id] = (eviction_free && eviction_free_index == {2'(slice), 2'(id)}) ? 1'b1
                                  : (take_id[slice] && pool_first[slice] == 2'(id)) ? 1'b0
                                  : pool[slice][id];

      always_ff @(posedge clk) begin
        if (!reset_n)
          pool[slice][id] <= 1'b1;
        else
          pool[slice][id] <= pool_next[slice][id];
      end

      always_ff @(posedge clk) begin
        if (take_id[slice] && head_index[slice] == 2'(id))
          eviction_map[slice][id] <= pool_first[slice];
      end
    end
  end

  assign eviction_set = take_id != '0;
  assign eviction_set_index = {chosen, pool_first[chosen]};
  assign eviction_set_line = selected.line;

  // SNOOP TAG
  // Bits 1:0 slice, bit 2 kind, bits 7:3 slice index, bits 14:8 slot or, for an eviction, top eviction id.
  assign tag = {6'd0, selected.eviction ? {5'd0, pool_first[chosen]} : selected.slot, selected.index,
                selected.eviction, chosen};

  // WEST PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      sent <= 1'b0;
    else
      sent <= send;
  end

  always_ff @(posedge clk)
    snoop_data[63:0] <= {tag, selected.eviction, selected.targets, selected.line};

  assign snoop_data[95:64] = '0;
  assign snoop_valid = reset_n && sent;

endmodule
