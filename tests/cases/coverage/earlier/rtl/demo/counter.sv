// ----------------------------------------------------------------------------
// counter.sv : step counter for the cause carry self-tests
// ----------------------------------------------------------------------------
module counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       step,
  input  logic [1:0] mode,
  output logic [7:0] count,
  output logic       wrapped
);

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= '0;
      wrapped <= 1'b0;
    end else if (step) begin
      case (mode)
        2'd0: count <= count + 8'd1;
        2'd1: count <= count - 8'd1;
        2'd2: count <= '0;
        default: count <= count;
      endcase
      if (count == 8'hff)
        wrapped <= 1'b1;
    end
  end

  // hold check
  always_ff @(posedge clk)
    if (!rst && step && mode == 2'd3)
      $error("counter: step in the hold mode");

endmodule
