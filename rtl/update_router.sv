// East port for read-tracker updates, which holds each update until no write or eviction of its line is live.
module update_router
  import bowerbird_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // EAST PORT
  input  logic                        tracker_update_valid,
  output logic                        tracker_update_ready,
  input  logic [63:0]                 tracker_update_data,

  input  logic                        ports_open,

  // HAZARD CHECK
  output logic [PARTIAL_TAG_BITS-1:0] compare_tag,
  input  logic                        table_match,
  input  logic                        beat_valid,
  input  logic [PARTIAL_TAG_BITS-1:0] beat_tag,
  input  logic                        beat_capture,
  input  logic [PARTIAL_TAG_BITS-1:0] beat_next_tag,
  input  logic                        eviction_set,
  input  logic [PARTIAL_TAG_BITS-1:0] eviction_set_tag,
  output logic                        starving,

  // UPDATES TO THE SLICES
  input  logic [SLICES-1:0]           slice_update_ready,
  output logic [SLICES-1:0]           update_valid,
  output logic [1:0]                  update_kind,
  output logic [2:0]                  update_socket,
  output logic [LINE_BITS-1:0]        update_line,

  output logic                        update_taken
);

  logic                 offered;         // port register holds a valid update
  logic [LINE_BITS-1:0] line;
  logic [2:0]           socket;
  logic [1:0]           kind;
  logic                 taken;           // the update in the port register was taken last cycle
  logic                 ready;
  logic [4:0]           wait_cycles;
  logic                 waiting;
  logic                 beat_equal;      // the ingress register's beat has the update's partial tag
  logic                 beat_match;
  logic                 eviction_close;
  logic                 transfer;
  logic                 forward;

  // PORT REGISTER
  // The tracker holds an offered update steady, so the register always shows the update on offer.
  always_ff @(posedge clk) begin
    if (!reset_n)
      offered <= 1'b0;
    else
      offered <= tracker_update_valid;
  end

  always_ff @(posedge clk) begin
    line <= tracker_update_data[33:0];
    socket <= tracker_update_data[36:34];
    kind <= tracker_update_data[38:37];
  end

  assign waiting = offered && !taken;
  assign compare_tag = line[PARTIAL_TAG_BITS-1:0];

  // STARVATION
  // After 16 cycles of waiting, the splitter parks the beats of the same partial tag, and the parked beats no
  // longer hold the update back. Cycles in which the slice is not ready do not count, because a fill that
  // waits for eviction room would otherwise hold the beats of its line.
  always_ff @(posedge clk) begin
    if (!reset_n || !waiting)
      wait_cycles <= '0;
    else if (!wait_cycles[4] && slice_update_ready[line[3:2]])
      wait_cycles <= wait_cycles + 5'd1;
  end

  assign starving = waiting && wait_cycles[4];

  // BEAT COMPARE
  // The beat's partial tag is compared a cycle ahead, with the tags that both registers load, which keeps the
  // compare off the combinational path to tracker_update_ready.
  always_ff @(posedge clk)
    beat_equal <= (beat_capture ? beat_next_tag : beat_tag) == tracker_update_data[PARTIAL_TAG_BITS-1:0];

  // ACCEPT
  // The compare covers the live-line table and the beat in the ingress register. A beat taken in the cycle
  // before the transfer is not in the registered compare, so it closes the port directly. So does a
  // back-invalidate in the west port register, whose live-line entry is set in the cycle the compare is
  // made; that compare is made a cycle ahead too, when the entry is set and the port register loads the
  // update. Ready is high for one cycle only, because after a transfer the port register shows the next
  // update a cycle late.
  assign beat_match = beat_valid && beat_equal && !starving;

  always_ff @(posedge clk) begin
    if (!reset_n)
      eviction_close <= 1'b0;
    else
      eviction_close <= eviction_set && eviction_set_tag == tracker_update_data[PARTIAL_TAG_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= waiting && !ready && !table_match && !beat_match && ports_open && slice_update_ready[line[3:2]];
  end

  assign tracker_update_ready = reset_n && ports_open && ready && !beat_match && !eviction_close;
  assign transfer = tracker_update_valid && tracker_update_ready;
  assign forward = transfer && kind != 2'b11;
  assign update_taken = forward;

  always_ff @(posedge clk) begin
    if (!reset_n)
      taken <= 1'b0;
    else
      taken <= transfer;
  end

  // TO THE SLICE
  // Reserved kinds are taken and dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= '0;
      update_valid[line[3:2]] <= forward;
    end
  end

  always_ff @(posedge clk) begin
    update_kind <= kind;
    update_socket <= socket;
    update_line <= line;
  end

endmodule
