// ----------------------------------------------------------------------------
// tb_ebr_ram.sv : ebr_ram netlist against its behavioural model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_ebr_ram;

  localparam int SHAPES = 6;
  localparam int CYCLES = 4000;
  localparam int MIN_COMPARED = 1000;

  function automatic int depth_of(input int shape);
    case (shape)
      0:       return 1536;
      1:       return 512;
      2, 3:    return 1024;
      default: return 2048;
    endcase
  endfunction

  function automatic int width_of(input int shape);
    case (shape)
      0:       return 64;
      1:       return 36;
      2, 3:    return 18;
      default: return 9;
    endcase
  endfunction

  function automatic bit two_clocks(input int shape);
    return shape % 2 == 1;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Rising edges at 5 + 10k ns and 1.3 + 7.4m ns never coincide, so a
  // write and a read in the other clock are ordered alike in both models.
  logic clock_a = 1'b0;
  logic clock_b = 1'b0;

  always #5 clock_a = ~clock_a;

  initial begin
    #1.3;
    forever begin
      clock_b = 1'b1;
      #3.7;
      clock_b = 1'b0;
      #3.7;
    end
  end

  // ==========================================================================
  // Both models
  // ==========================================================================
  logic [5:0]   write_enable  = '0;
  logic [65:0]  write_address = '0;
  logic [383:0] write_data    = '0;
  logic [5:0]   read_enable   = '0;
  logic [65:0]  read_address  = '0;
  logic [5:0]   output_enable = '0;
  logic [383:0] model_data;
  logic [383:0] netlist_data;

  ebr_shapes u_model (
    .clock_a, .clock_b, .write_enable, .write_address, .write_data,
    .read_enable, .read_address, .output_enable, .read_data (model_data)
  );

  ebr_shapes_netlist u_netlist (
    .clock_a, .clock_b, .write_enable, .write_address, .write_data,
    .read_enable, .read_address, .output_enable, .read_data (netlist_data)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Every row is written once before the first read, so known data comes
  // out of both models and every later sample can be compared.
  bit filled = 1'b0;
  bit done   = 1'b0;

  task automatic drive_read(input int shape);
    int address;
    address = $urandom_range(depth_of(shape) - 1);
    read_enable[shape] = $urandom_range(99) < 60;
    output_enable[shape] = $urandom_range(99) < 70;
    // a one-clock read of the row being written is undefined in the EBR
    if (!two_clocks(shape) && write_enable[shape] && address == write_address[11*shape +: 11])
      address = (address + 1) % depth_of(shape);
    read_address[11*shape +: 11] = 11'(address);
  endtask

  initial begin
    @(posedge clock_a);
    for (int row = 0; row < 2048; row++) begin
      #1;
      for (int shape = 0; shape < SHAPES; shape++) begin
        write_enable[shape] = row < depth_of(shape);
        write_address[11*shape +: 11] = 11'(row);
        for (int word = 0; word < 2; word++)
          write_data[64*shape + 32*word +: 32] = $urandom;
      end
      @(posedge clock_a);
    end
    filled = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int shape = 0; shape < SHAPES; shape++) begin
        write_enable[shape] = $urandom_range(99) < 50;
        write_address[11*shape +: 11] = 11'($urandom_range(depth_of(shape) - 1));
        for (int word = 0; word < 2; word++)
          write_data[64*shape + 32*word +: 32] = $urandom;
        if (!two_clocks(shape))
          drive_read(shape);
      end
      @(posedge clock_a);
    end
    done = 1'b1;
  end

  always @(posedge clock_b) begin
    if (filled && !done) begin
      #1;
      for (int shape = 1; shape < SHAPES; shape += 2)
        drive_read(shape);
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================
  int compared   [SHAPES];
  int mismatched [SHAPES];

  task automatic compare(input int shape);
    logic [63:0] model;
    logic [63:0] netlist;
    model   = model_data[64*shape +: 64];
    netlist = netlist_data[64*shape +: 64];
    if (!filled || $isunknown(model))
      return;
    compared[shape]++;
    if (model !== netlist) begin
      mismatched[shape]++;
      if (mismatched[shape] <= 3)
        $display("INFO shape %0d at %0d ns: model %h, netlist %h", shape, $time, model, netlist);
    end
  endtask

  always @(negedge clock_a)
    for (int shape = 0; shape < SHAPES; shape += 2)
      compare(shape);

  always @(negedge clock_b)
    for (int shape = 1; shape < SHAPES; shape += 2)
      compare(shape);

  // ==========================================================================
  // Summary
  // ==========================================================================
  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    wait (done);
    #20;
    for (int shape = 0; shape < SHAPES; shape++) begin
      if (mismatched[shape] == 0 && compared[shape] >= MIN_COMPARED) begin
        $display("PASS shape %0d (%0d x %0d, %0s): %0d samples agree", shape, width_of(shape),
                 depth_of(shape), two_clocks(shape) ? "two clocks" : "one clock", compared[shape]);
        passed++;
      end else begin
        $display("FAIL shape %0d (%0d x %0d, %0s): %0d of %0d samples differ", shape,
                 width_of(shape), depth_of(shape), two_clocks(shape) ? "two clocks" : "one clock",
                 mismatched[shape], compared[shape]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
