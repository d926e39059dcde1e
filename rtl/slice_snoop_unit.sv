// Snoops for hits and evictions, sent in the order in which they were made.
module slice_snoop_unit
  import bowerbird_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready,

  // NEW SNOOPS
  input  logic                 fragment_snoop,
  input  logic [4:0]           fragment_index,
  input  logic                 eviction_snoop,
  input  logic [1:0]           eviction_index,
  input  logic [LINE_BITS-1:0] action_line,
  input  logic [6:0]           action_slot,
  input  logic [SOCKETS-1:0]   action_targets,

  // DEFERRED SNOOPS
  input  logic                 fragment_owed,
  input  logic [4:0]           fragment_owed_index,
  output logic                 fragment_owed_taken,
  input  logic                 eviction_owed,
  input  logic [1:0]           eviction_owed_index,
  output logic                 eviction_owed_taken,

  // WAITING SNOOPS
  output logic [4:0]           fragment_read_index,
  input  logic [LINE_BITS-1:0] fragment_read_line,
  input  logic [SOCKETS-1:0]   fragment_read_targets,
  input  logic [6:0]           fragment_read_slot,
  output logic [1:0]           eviction_read_index,
  input  logic [LINE_BITS-1:0] eviction_read_line,
  input  logic [SOCKETS-1:0]   eviction_read_targets,

  // SNOOP OUT
  output logic                 send,
  output logic                 send_eviction,
  output logic [LINE_BITS-1:0] send_line,
  output logic [SOCKETS-1:0]   send_targets,
  output logic [4:0]           send_index,
  output logic [6:0]           send_slot
);

  localparam int WAITING = FRAGMENT_QUEUE_DEPTH + EVICTIONS;
  localparam int POINTER_BITS = $clog2(WAITING);
  localparam int COUNT_BITS = $clog2(WAITING + 1);

  // Packed, so that synthesis does not map the queue as a memory.
  logic [WAITING-1:0]      waiting_eviction;
  logic [WAITING-1:0][4:0] waiting_index;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  logic       fresh;
  logic [4:0] fresh_index;
  logic       pending;
  logic       push;
  logic       pop;
  logic       head_eviction;
  logic [4:0] head_index;

  // ORDER
  // A new snoop goes straight out when nothing waits and the port is ready.
  // Otherwise its entry index joins the queue, and the payload is read back
  // from the fragment queue or the eviction buffer when its turn comes.
  assign fresh = fragment_snoop | eviction_snoop;
  assign fresh_index = eviction_snoop ? {3'b000, eviction_index} : fragment_index;
  assign pending = count != '0;
  assign pop = ready & pending;

  // A deferred snoop always joins the queue, and only in a cycle without a
  // new snoop, as the queue takes one index a cycle.
  logic       deferred;
  logic       deferred_eviction;
  logic [4:0] deferred_index;

  assign deferred = ~fresh & (fragment_owed | eviction_owed);
  assign deferred_eviction = eviction_owed;
  assign deferred_index = eviction_owed ? {3'b000, eviction_owed_index} : fragment_owed_index;
  assign eviction_owed_taken = deferred & eviction_owed;
  assign fragment_owed_taken = deferred & ~eviction_owed;
  assign push = (fresh & (pending | ~ready)) | deferred;

  always_ff @(posedge clk) begin
    if (push) begin
      waiting_eviction[write_pointer] <= fresh ? eviction_snoop : deferred_eviction;
      waiting_index[write_pointer] <= fresh ? fresh_index : deferred_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(WAITING - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(WAITING - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_eviction = waiting_eviction[read_pointer];
  assign head_index = waiting_index[read_pointer];
  assign fragment_read_index = head_index;
  assign eviction_read_index = head_index[1:0];

  // SNOOP OUT
  assign send = ready & (pending | fresh);

  always_comb begin
    if (pending) begin
      send_eviction = head_eviction;
      send_index = head_index;
      send_line = head_eviction ? eviction_read_line : fragment_read_line;
      send_targets = head_eviction ? eviction_read_targets : fragment_read_targets;
      send_slot = head_eviction ? 7'd0 : fragment_read_slot;
    end else begin
      send_eviction = eviction_snoop;
      send_index = fresh_index;
      send_line = action_line;
      send_targets = action_targets;
      send_slot = eviction_snoop ? 7'd0 : action_slot;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(fragment_snoop & eviction_snoop));
  assert property (@(posedge clk) disable iff (!rst_n) !push || count < COUNT_BITS'(WAITING));

endmodule
