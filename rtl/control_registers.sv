// Core-domain registers behind the APB crossing.
module control_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  // ACCESS FROM THE CROSSING
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [2:0]  access_register,    // offset bits 4:2
  input  logic        access_bit,         // write data bit 0
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        access_error,

  // BIST
  output logic        start_request,
  input  logic        start_done,
  input  logic        start_refused,
  input  logic        init_done,
  input  logic        bist_busy,
  input  logic        bist_ended,
  input  logic [31:0] fail_slices,
  input  logic [8:0]  fail_top,
  input  logic [15:0] cycles,

  input  logic        update_taken,
  output logic        update_seen
);

  localparam logic [2:0] CONTROL = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] BIST_FAIL_SLICES = 3'd3;
  localparam logic [2:0] BIST_FAIL_TOP = 3'd4;
  localparam logic [2:0] BIST_CYCLES = 3'd5;

  logic        bist_pass;
  logic        start_write;
  logic [31:0] read_value;
  logic        answer_clk;

  // UPDATE SEEN
  always_ff @(posedge clk) begin
    if (!reset_n)
      update_seen <= 1'b0;
    else if (update_taken)
      update_seen <= 1'b1;
  end

  // READ DATA
  assign bist_pass = bist_ended && fail_slices == '0 && fail_top == '0;

  always_comb begin
    case (access_register)
      STATUS:           read_value = {27'd0, update_seen, bist_pass, bist_ended, bist_busy, init_done};
      BIST_FAIL_SLICES: read_value = fail_slices;
      BIST_FAIL_TOP:    read_value = {23'd0, fail_top};
      BIST_CYCLES:      read_value = {16'd0, cycles};
      default:          read_value = '0;
    endcase
  end

  // ACCESS
  // A start write waits for the BIST controller's check, every other access ends in its first cycle.
  assign start_write = access_valid && access_write && access_register == CONTROL && access_bit;
  assign start_request = start_write;

  always_ff @(posedge clk) begin
    if (!reset_n)
      access_done <= 1'b0;
    else
      access_done <= (access_valid && !start_write) || start_done;
  end

  // ANSWER
  // Read data and error have no reset and load only for an access that the crossing offers, which it
  // never does in reset. They stay steady from access_done until the next access, because the APB side
  // can still complete an access with them for up to two apb_clk cycles after rst_n falls.
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk)
    access_read_data <= access_write ? '0 : read_value;

  always_ff @(posedge clk) begin
    if (access_valid)
      access_error <= 1'b0;
    else if (start_done)
      access_error <= start_refused;
  end

endmodule
