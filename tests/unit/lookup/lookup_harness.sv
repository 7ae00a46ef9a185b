// ----------------------------------------------------------------------------
// lookup_harness.sv : pin-light wrapper for in-context place and route
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module lookup_harness
  import vtep_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] stimulus,
  output logic [3:0] observe
);

  // ==========================================================================
  // Stimulus shift registers
  // ==========================================================================
  localparam int REQUEST_BITS = $bits(lookup_request_t);
  localparam int COMMAND_BITS = $bits(command_t);

  logic [4*REQUEST_BITS-1:0] request_chain;
  logic [COMMAND_BITS+9:0]   command_chain;

  always_ff @(posedge clk) begin
    request_chain <= {request_chain[4*REQUEST_BITS-3:0], stimulus[1:0]};
    command_chain <= {command_chain[COMMAND_BITS+7:0], stimulus[3:2]};
  end

  lookup_request_t  request [4];
  logic [3:0]       request_valid, request_ready;
  lookup_response_t response;
  logic [3:0]       response_valid;
  logic [31:0]      result_data;
  logic             command_ready, result_available, busy, parity_valid, ready;
  parity_report_t   parity_report;

  always_comb
    for (int i = 0; i < 4; i++)
      request[i] = request_chain[REQUEST_BITS*i +: REQUEST_BITS];

  assign request_valid = command_chain[3:0];

  request_word_t    request_word [4];

  for (genvar p = 0; p < 4; p++) begin : g_halves
    request_halves u_halves (
      .clk     (clk),
      .request (request[p]),
      .ready   (request_ready[p]),
      .word    (request_word[p])
    );
  end

  lookup_top u_lookup (
    .clk              (clk),
    .rst              (rst),
    .request          (request_word),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .response         (response),
    .response_valid   (response_valid),
    .command          (command_chain[COMMAND_BITS+9:10]),
    .command_valid    (command_chain[4]),
    .command_ready    (command_ready),
    .result_address   (command_chain[8:5]),
    .result_data      (result_data),
    .result_available (result_available),
    .result_pop       (command_chain[9]),
    .busy             (busy),
    .parity_report    (parity_report),
    .parity_valid     (parity_valid),
    .ready            (ready)
  );

  // ==========================================================================
  // Output reduction
  // ==========================================================================
  logic [3:0] observe_q;

  always_ff @(posedge clk) begin
    observe_q[0] <= ^{response, response_valid, request_ready};
    observe_q[1] <= ^result_data;
    observe_q[2] <= ^{command_ready, result_available, busy, ready};
    observe_q[3] <= ^{parity_report, parity_valid};
    observe     <= observe_q;
  end

endmodule
