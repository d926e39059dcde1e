// North port register for mesh write beats, with the beat count of each request.
module ingress
  import bowerbird_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_enable,

  // MESH REQUESTS
  input  logic                 mesh_req_valid,
  output logic                 mesh_req_ready,
  input  logic [127:0]         mesh_req_header,
  input  logic [511:0]         mesh_req_data,
  input  logic [63:0]          mesh_req_byte_enable,

  input  logic                 ports_open,

  // BEAT TO THE SPLITTER
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic                 beat_coherent,
  output logic [LINE_BITS-1:0] beat_line,
  output logic [15:0]          beat_tag,
  output logic [511:0]         beat_data,
  output logic [63:0]          beat_byte_enable,
  output logic                 beat_capture,
  output logic [PARTIAL_TAG_BITS-1:0] beat_next_tag,  // partial tag of the beat being captured
  input  logic                 beat_issue
);

  logic        in_request;         // the next beat continues a request
  logic [6:0]  beats_left;         // beats of the request after the one held
  logic        capture;
  logic        first;
  logic [12:0] span;
  logic [6:0]  remaining;
  logic        beat_clk;
  logic        byte_enable_clk;

  // HANDSHAKE
  // The register takes a beat when it is empty or its beat leaves in this cycle.
  assign mesh_req_ready = reset_n && ports_open && (!beat_valid || beat_issue);
  assign capture = mesh_req_valid && mesh_req_ready;
  assign beat_capture = capture;

  // BEAT COUNT
  assign first = !in_request;
  assign span = {7'd0, mesh_req_header[5:0]} + {1'b0, mesh_req_header[51:40]};
  assign remaining = first ? span[12:6] : beats_left - 7'd1;
  assign beat_next_tag = first ? mesh_req_header[6 +: PARTIAL_TAG_BITS] : beat_line[PARTIAL_TAG_BITS-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      in_request <= 1'b0;
    end else if (capture) begin
      beat_valid <= 1'b1;
      in_request <= remaining != 7'd0;
    end else if (beat_issue) begin
      beat_valid <= 1'b0;
    end
  end

  // BEAT REGISTER
  // The register is clocked through one gate per write-buffer column, one for the byte enables and one for the
  // request fields, all on one enable. A single gate for all 636 registers got a subtree four buffers deep along
  // the spine, which clocked them about 190 ps after the free registers.
  for (genvar column = 0; column < 8; column++) begin : data_column
    logic column_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_enable),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk)
      beat_data[64 * column +: 64] <= mesh_req_data[64 * column +: 64];
  end

  clock_gate u_byte_enable_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (byte_enable_clk)
  );

  always_ff @(posedge byte_enable_clk)
    beat_byte_enable <= mesh_req_byte_enable;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beats_left <= remaining;
    beat_first <= first;
    beat_last <= remaining == 7'd0;
    beat_coherent <= first ? mesh_req_header[52] : beat_coherent;
    beat_line <= first ? mesh_req_header[39:6] : beat_line + 1'b1;
    beat_tag <= mesh_req_header[71:56];
  end

endmodule
