// Core side of the four-phase request and acknowledge crossing from APB.
module register_crossing (
  input  logic       clk,
  input  logic       reset_n,

  // APB SIDE
  input  logic       request,
  input  logic [2:0] request_register,
  input  logic       request_write,
  input  logic       request_bit,
  output logic       acknowledge,

  // CORE REGISTERS
  output logic       access_valid,
  output logic       access_write,
  output logic [2:0] access_register,
  output logic       access_bit,
  input  logic       access_done
);

  logic request_seen;
  logic busy;

  synchronizer u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // HANDSHAKE
  // The APB side holds the access fields from the rise of request until acknowledge falls, so they are
  // read directly once request_seen is high. A reset clears acknowledge while request can still be high,
  // so no access is offered in reset, where it would overwrite the answer that the APB side may be reading.
  assign access_valid = reset_n && request_seen && !acknowledge && !busy;
  assign access_write = request_write;
  assign access_register = request_register;
  assign access_bit = request_bit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      busy <= 1'b1;
    end else if (access_done) begin
      busy <= 1'b0;
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
