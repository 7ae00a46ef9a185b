//      // verilator_coverage annotation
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
        
 009000   always_ff @(posedge clk) begin
 009000     if (rst) begin
 000020       count   <= '0;
 000020       wrapped <= 1'b0;
 008980     end else if (step) begin
 003000       case (mode)
 002000         2'd0: count <= count + 8'd1;
 000500         2'd1: count <= count - 8'd1;
 000500         2'd2: count <= '0;
%000000         default: count <= count;
              endcase
 003000       if (count == 8'hff)
~003000         wrapped <= 1'b1;
            end
          end
        
          // hold check
 009000   always_ff @(posedge clk)
~009000     if (!rst && step && mode == 2'd3)
%000000       $error("counter: step in the hold mode");
        
        endmodule
        
