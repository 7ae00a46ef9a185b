// ----------------------------------------------------------------------------
// ebr_ram.sv : block RAM with its output register in use
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module ebr_ram #(
  parameter int WIDTH      = 36,
  parameter int DEPTH      = 512,
  parameter int ADDR       = $clog2(DEPTH),
  parameter bit TWO_CLOCKS = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [ADDR-1:0]  write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [ADDR-1:0]  read_address,
  input  logic             output_enable,
  output logic [WIDTH-1:0] read_data
);

  // A row read with read_enable reaches read_data at the next read_clk edge
  // with output_enable high, normally the second edge. The output register
  // of the EBR takes the 5 ns clock-to-output delay of the array, so the
  // logic behind read_data can be placed away from the RAM row.

  // ==========================================================================
  // Tile shape
  // ==========================================================================
  // The 36-bit shape reads through both output halves of the block. Their
  // output registers are only used with one clock, so a memory between two
  // clocks takes 18-bit or narrower tiles.
  function automatic int tile_count(input int tile_width);
    int tile_depth = 16384 / (tile_width == 36 ? 32 : tile_width == 18 ? 16 : 8);
    return ((WIDTH + tile_width - 1) / tile_width) * ((DEPTH + tile_depth - 1) / tile_depth);
  endfunction

  function automatic int best_width();
    int best = 9;
    if (tile_count(18) <= tile_count(best))
      best = 18;
    if (!TWO_CLOCKS && tile_count(36) <= tile_count(best))
      best = 36;
    return best;
  endfunction

  localparam int TILE_WIDTH = best_width();
  localparam int TILE_DEPTH = 16384 / (TILE_WIDTH == 36 ? 32 : TILE_WIDTH == 18 ? 16 : 8);
  localparam int TILE_ADDR  = $clog2(TILE_DEPTH);
  localparam int COLUMNS    = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int ROWS       = (DEPTH + TILE_DEPTH - 1) / TILE_DEPTH;
  localparam int ROW_BITS   = ROWS > 1 ? $clog2(ROWS) : 1;

`ifdef SYNTHESIS
  // ==========================================================================
  // Tiles
  // ==========================================================================
  localparam int LOW_BITS = TILE_WIDTH == 36 ? 5 : TILE_WIDTH == 18 ? 4 : 3;

  logic [COLUMNS*TILE_WIDTH-1:0] write_wide;
  logic [COLUMNS*TILE_WIDTH-1:0] tile_data [ROWS];

  assign write_wide = (COLUMNS*TILE_WIDTH)'(write_data);

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic       row_write;
    logic [13:0] address_a;
    logic [13:0] address_b;

    if (ROWS > 1) begin : g_select
      assign row_write = write_enable && write_address[ADDR-1:TILE_ADDR] == row;
    end else begin : g_single
      assign row_write = write_enable;
    end

    // The low address bits carry the byte enables of the write port.
    assign address_a = {TILE_ADDR'(write_address), LOW_BITS'(0)}
                     | (TILE_WIDTH == 36 ? 14'h000f : TILE_WIDTH == 18 ? 14'h0003 : 14'h0000);
    assign address_b = {TILE_ADDR'(read_address), LOW_BITS'(0)};

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [35:0] data_in;
      logic [35:0] data_out;

      assign data_in = 36'(write_wide[column*TILE_WIDTH +: TILE_WIDTH]);
      assign tile_data[row][column*TILE_WIDTH +: TILE_WIDTH] = data_out[TILE_WIDTH-1:0];

      if (TILE_WIDTH == 36) begin : g_wide
        // Write port A and read port B, each 36 bits over both halves.
        DP16KD #(
          .DATA_WIDTH_A        (36),
          .DATA_WIDTH_B        (36),
          .REGMODE_A           ("OUTREG"),
          .REGMODE_B           ("OUTREG"),
          .RESETMODE           ("SYNC"),
          .ASYNC_RESET_RELEASE ("SYNC"),
          .CSDECODE_A          ("0b000"),
          .CSDECODE_B          ("0b000"),
          .WRITEMODE_A         ("NORMAL"),
          .WRITEMODE_B         ("NORMAL"),
          .GSR                 ("DISABLED")
        ) u_block (
          .CLKA (write_clk), .CEA (row_write), .OCEA (output_enable), .WEA (1'b1), .RSTA (1'b0),
          .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
          .ADA0 (address_a[0]), .ADA1 (address_a[1]), .ADA2 (address_a[2]),
          .ADA3 (address_a[3]), .ADA4 (address_a[4]), .ADA5 (address_a[5]),
          .ADA6 (address_a[6]), .ADA7 (address_a[7]), .ADA8 (address_a[8]),
          .ADA9 (address_a[9]), .ADA10 (address_a[10]), .ADA11 (address_a[11]),
          .ADA12 (address_a[12]), .ADA13 (address_a[13]),
          .DIA0 (data_in[0]), .DIA1 (data_in[1]), .DIA2 (data_in[2]),
          .DIA3 (data_in[3]), .DIA4 (data_in[4]), .DIA5 (data_in[5]),
          .DIA6 (data_in[6]), .DIA7 (data_in[7]), .DIA8 (data_in[8]),
          .DIA9 (data_in[9]), .DIA10 (data_in[10]), .DIA11 (data_in[11]),
          .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]),
          .DIA15 (data_in[15]), .DIA16 (data_in[16]), .DIA17 (data_in[17]),
          .CLKB (read_clk), .CEB (read_enable), .OCEB (output_enable), .WEB (1'b0), .RSTB (1'b0),
          .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
          .ADB0 (address_b[0]), .ADB1 (address_b[1]), .ADB2 (address_b[2]),
          .ADB3 (address_b[3]), .ADB4 (address_b[4]), .ADB5 (address_b[5]),
          .ADB6 (address_b[6]), .ADB7 (address_b[7]), .ADB8 (address_b[8]),
          .ADB9 (address_b[9]), .ADB10 (address_b[10]), .ADB11 (address_b[11]),
          .ADB12 (address_b[12]), .ADB13 (address_b[13]),
          .DIB0 (data_in[18]), .DIB1 (data_in[19]), .DIB2 (data_in[20]),
          .DIB3 (data_in[21]), .DIB4 (data_in[22]), .DIB5 (data_in[23]),
          .DIB6 (data_in[24]), .DIB7 (data_in[25]), .DIB8 (data_in[26]),
          .DIB9 (data_in[27]), .DIB10 (data_in[28]), .DIB11 (data_in[29]),
          .DIB12 (data_in[30]), .DIB13 (data_in[31]), .DIB14 (data_in[32]),
          .DIB15 (data_in[33]), .DIB16 (data_in[34]), .DIB17 (data_in[35]),
          .DOA0 (data_out[0]), .DOA1 (data_out[1]), .DOA2 (data_out[2]),
          .DOA3 (data_out[3]), .DOA4 (data_out[4]), .DOA5 (data_out[5]),
          .DOA6 (data_out[6]), .DOA7 (data_out[7]), .DOA8 (data_out[8]),
          .DOA9 (data_out[9]), .DOA10 (data_out[10]), .DOA11 (data_out[11]),
          .DOA12 (data_out[12]), .DOA13 (data_out[13]), .DOA14 (data_out[14]),
          .DOA15 (data_out[15]), .DOA16 (data_out[16]), .DOA17 (data_out[17]),
          .DOB0 (data_out[18]), .DOB1 (data_out[19]), .DOB2 (data_out[20]),
          .DOB3 (data_out[21]), .DOB4 (data_out[22]), .DOB5 (data_out[23]),
          .DOB6 (data_out[24]), .DOB7 (data_out[25]), .DOB8 (data_out[26]),
          .DOB9 (data_out[27]), .DOB10 (data_out[28]), .DOB11 (data_out[29]),
          .DOB12 (data_out[30]), .DOB13 (data_out[31]), .DOB14 (data_out[32]),
          .DOB15 (data_out[33]), .DOB16 (data_out[34]), .DOB17 (data_out[35])
        );
      end else begin : g_narrow
        // Write through port A and read through port B, 18 or 9 bits each.
        DP16KD #(
          .DATA_WIDTH_A        (TILE_WIDTH),
          .DATA_WIDTH_B        (TILE_WIDTH),
          .REGMODE_A           ("NOREG"),
          .REGMODE_B           ("OUTREG"),
          .RESETMODE           ("SYNC"),
          .ASYNC_RESET_RELEASE ("SYNC"),
          .CSDECODE_A          ("0b000"),
          .CSDECODE_B          ("0b000"),
          .WRITEMODE_A         ("NORMAL"),
          .WRITEMODE_B         ("NORMAL"),
          .GSR                 ("DISABLED")
        ) u_block (
          .CLKA (write_clk), .CEA (row_write), .OCEA (1'b1), .WEA (row_write), .RSTA (1'b0),
          .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
          .ADA0 (address_a[0]), .ADA1 (address_a[1]), .ADA2 (address_a[2]),
          .ADA3 (address_a[3]), .ADA4 (address_a[4]), .ADA5 (address_a[5]),
          .ADA6 (address_a[6]), .ADA7 (address_a[7]), .ADA8 (address_a[8]),
          .ADA9 (address_a[9]), .ADA10 (address_a[10]), .ADA11 (address_a[11]),
          .ADA12 (address_a[12]), .ADA13 (address_a[13]),
          .DIA0 (data_in[0]), .DIA1 (data_in[1]), .DIA2 (data_in[2]),
          .DIA3 (data_in[3]), .DIA4 (data_in[4]), .DIA5 (data_in[5]),
          .DIA6 (data_in[6]), .DIA7 (data_in[7]), .DIA8 (data_in[8]),
          .DIA9 (data_in[9]), .DIA10 (data_in[10]), .DIA11 (data_in[11]),
          .DIA12 (data_in[12]), .DIA13 (data_in[13]), .DIA14 (data_in[14]),
          .DIA15 (data_in[15]), .DIA16 (data_in[16]), .DIA17 (data_in[17]),
          .CLKB (read_clk), .CEB (read_enable), .OCEB (output_enable), .WEB (1'b0), .RSTB (1'b0),
          .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
          .ADB0 (address_b[0]), .ADB1 (address_b[1]), .ADB2 (address_b[2]),
          .ADB3 (address_b[3]), .ADB4 (address_b[4]), .ADB5 (address_b[5]),
          .ADB6 (address_b[6]), .ADB7 (address_b[7]), .ADB8 (address_b[8]),
          .ADB9 (address_b[9]), .ADB10 (address_b[10]), .ADB11 (address_b[11]),
          .ADB12 (address_b[12]), .ADB13 (address_b[13]),
          .DIB0 (1'b0), .DIB1 (1'b0), .DIB2 (1'b0), .DIB3 (1'b0), .DIB4 (1'b0),
          .DIB5 (1'b0), .DIB6 (1'b0), .DIB7 (1'b0), .DIB8 (1'b0), .DIB9 (1'b0),
          .DIB10 (1'b0), .DIB11 (1'b0), .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0),
          .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
          .DOA0 (), .DOA1 (), .DOA2 (), .DOA3 (), .DOA4 (), .DOA5 (), .DOA6 (),
          .DOA7 (), .DOA8 (), .DOA9 (), .DOA10 (), .DOA11 (), .DOA12 (), .DOA13 (),
          .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),
          .DOB0 (data_out[0]), .DOB1 (data_out[1]), .DOB2 (data_out[2]),
          .DOB3 (data_out[3]), .DOB4 (data_out[4]), .DOB5 (data_out[5]),
          .DOB6 (data_out[6]), .DOB7 (data_out[7]), .DOB8 (data_out[8]),
          .DOB9 (data_out[9]), .DOB10 (data_out[10]), .DOB11 (data_out[11]),
          .DOB12 (data_out[12]), .DOB13 (data_out[13]), .DOB14 (data_out[14]),
          .DOB15 (data_out[15]), .DOB16 (data_out[16]), .DOB17 (data_out[17])
        );
        assign data_out[35:18] = '0;
      end
    end
  end

  // ==========================================================================
  // Row select behind the output registers
  // ==========================================================================
  if (ROWS > 1) begin : g_rows
    logic [ROW_BITS-1:0] row_read;
    logic [ROW_BITS-1:0] row_held;

    always_ff @(posedge read_clk) begin
      if (read_enable)
        row_read <= read_address[ADDR-1:TILE_ADDR];
      if (output_enable)
        row_held <= row_read;
    end

    assign read_data = WIDTH'(tile_data[row_held]);
  end else begin : g_one_row
    assign read_data = WIDTH'(tile_data[0]);
  end

`else
  // ==========================================================================
  // Behavioural model
  // ==========================================================================
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge write_clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable)
      array_data <= memory[read_address];
    if (output_enable)
      read_data <= array_data;
  end

  // A block RAM read of the row being written returns undefined data, so
  // every user must keep the two apart. With two clocks only the user's
  // pointers can show this.
  if (!TWO_CLOCKS) begin : g_collision
    always_ff @(posedge read_clk) begin
      if (write_enable && read_enable && write_address == read_address) begin
        $error("ebr_ram %m: read and write of row %0d in one cycle", read_address);
        array_data <= 'x;
      end
    end
  end

  // The tile arithmetic is checked here, where simulation can report it.
  initial begin
    if (TILE_WIDTH * COLUMNS < WIDTH || TILE_DEPTH * ROWS < DEPTH
        || (1 << TILE_ADDR) != TILE_DEPTH || (1 << ROW_BITS) < ROWS)
      $fatal(1, "ebr_ram %m: %0d x %0d tiles do not hold %0d x %0d", COLUMNS, ROWS, WIDTH, DEPTH);
  end
`endif

endmodule
