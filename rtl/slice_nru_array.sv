// Not-recently-used bits of every set, one per way, in flops.
module slice_nru_array
  import bowerbird_pkg::*;
(
  input  logic            clk,

  // READ
  input  logic [7:0]      read_set,
  output logic [WAYS-1:0] read_bits,

  // WRITE
  input  logic            write,
  input  logic [7:0]      write_set,
  input  logic [WAYS-1:0] write_bits
);

  logic [SETS-1:0][WAYS-1:0] bits;   // packed, so that synthesis does not map a memory

  // The init sweep clears every set, so the bits need no reset.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (write && write_set == 8'(set))
        bits[set] <= write_bits;
    end
  end

  assign read_bits = bits[read_set];

endmodule
