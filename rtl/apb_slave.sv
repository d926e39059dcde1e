// APB slave on apb_clk with the ID register and the APB side of the core-register crossing.
module apb_slave (
  input  logic        apb_clk,
  input  logic        reset_n,            // synchronized apb_rst_n

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING
  input  logic        core_reset_n,       // core domain
  output logic        request,
  output logic [2:0]  request_register,
  output logic        request_write,
  output logic        request_bit,
  input  logic        acknowledge,        // core domain
  input  logic [31:0] read_data,          // core domain, steady from acknowledge until the next request
  input  logic        error               // core domain, steady from acknowledge until the next request
);

  localparam logic [31:0] ID = 32'h4248_0001;

  logic core_running;
  logic acknowledge_seen;
  logic access;
  logic id_access;
  logic core_access;
  logic invalid;
  logic complete;

  synchronizer u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  synchronizer u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // DECODE
  assign access = apb_psel && apb_penable;
  assign id_access = apb_paddr == 12'h000;
  assign core_access = apb_paddr == 12'h004 || apb_paddr == 12'h008 || apb_paddr == 12'h00C
                       || apb_paddr == 12'h010 || apb_paddr == 12'h014;
  assign invalid = !id_access && !core_access;

  // REQUEST
  // A new request waits until the acknowledge of the last one has fallen. While the core is in reset the
  // request is held low, and the core clears its own side with the reset.
  always_ff @(posedge apb_clk) begin
    if (!reset_n || !core_running)
      request <= 1'b0;
    else if (request && acknowledge_seen)
      request <= 1'b0;
    else if (access && core_access && !acknowledge_seen)
      request <= 1'b1;
  end

  always_ff @(posedge apb_clk) begin
    if (!request) begin
      request_register <= apb_paddr[4:2];
      request_write <= apb_pwrite;
      request_bit <= apb_pwdata[0];
    end
  end

  // RESPONSE
  // ID and unknown offsets answer in the first access cycle. A core register answers once its acknowledge is
  // seen, or at once with an error while the core is in reset.
  assign complete = access && core_access && core_running && request && acknowledge_seen;
  assign apb_pready = access && (id_access || invalid || !core_running || complete);
  assign apb_pslverr = access && (invalid || (core_access && !core_running) || (complete && error));

  always_comb begin
    if (access && id_access)
      apb_prdata = ID;
    else if (complete)
      apb_prdata = read_data;
    else
      apb_prdata = '0;
  end

endmodule
