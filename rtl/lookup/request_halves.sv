// ----------------------------------------------------------------------------
// request_halves.sv : a requester's lookup request in two 176-bit halves
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
// The lookup takes one request every two cycles, so each requester sends
// its request over a bus of half the width: the endpoint half while it
// waits for the grant, and the binding half, held from the grant, in the
// cycle after it. This unit sits beside its requester, and the lookup's
// request multiplexer takes 176 bits from each port instead of 330.
module request_halves
  import vtep_pkg::*;
(
  input  logic            clk,
  input  lookup_request_t request,
  input  logic            ready,      // the grant; the lookup grants only a valid request
  output request_word_t   word
);

  logic         second;
  request_tail_t tail;

  always_ff @(posedge clk) begin
    second <= ready;
    if (ready)
      tail <= '{mac: request.mac, address: request.address};
  end

  assign word = second ? request_word_t'(tail)
                       : request_word_t'(request_head_t'{spare:    '0,
                                                         endpoint: request.endpoint,
                                                         tenant:   request.tenant,
                                                         kind:     request.kind,
                                                         vni:      request.vni,
                                                         source:   request.source});

endmodule
