// ----------------------------------------------------------------------------
// cdc_fifo.sv : Gray-pointer asynchronous FIFO on block RAM
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR  = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_mark,
  output logic             write_ready,
  output logic [ADDR:0]    write_free,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  input  logic             read_mark,
  output logic [ADDR:0]    read_count,
  output logic             read_marked
);

  localparam int MARK_BITS = 4;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    value[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [MARK_BITS-1:0] mark_to_gray(input logic [MARK_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [MARK_BITS-1:0] mark_from_gray(input logic [MARK_BITS-1:0] gray);
    logic [MARK_BITS-1:0] value;
    value[MARK_BITS-1] = gray[MARK_BITS-1];
    for (int i = MARK_BITS - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================
  // Two clocks on one array, so sdp_ram cannot be used here. The pointers
  // never let the read port address the row being written.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [ADDR:0]    write_pointer;
  logic [ADDR:0]    read_pointer;
  logic             write_accept;
  logic             ram_read;
  logic [WIDTH-1:0] ram_data;

  always_ff @(posedge write_clk) begin
    if (write_accept)
      memory[write_pointer[ADDR-1:0]] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (ram_read)
      ram_data <= memory[read_pointer[ADDR-1:0]];
  end

  // ==========================================================================
  // Write side
  // ==========================================================================
  (* keep *) logic                 write_reset;
  logic                 write_running;
  logic                 read_running;
  logic                 peer_read_running;
  logic [ADDR:0]        write_gray;
  logic [ADDR:0]        read_gray;
  logic [ADDR:0]        read_gray_sync;
  logic [ADDR:0]        read_pointer_sync;
  logic [ADDR:0]        write_used;
  logic [MARK_BITS-1:0] write_marks;
  logic [MARK_BITS-1:0] write_mark_gray;

  always_ff @(posedge write_clk) write_reset <= write_rst;

  sync_bit u_read_running (
    .clk  (write_clk),
    .rst  (write_rst),
    .d    (read_running),
    .q    (peer_read_running)
  );

  for (genvar i = 0; i <= ADDR; i++) begin : g_read_gray
    sync_bit u_sync (
      .clk  (write_clk),
      .rst  (write_rst),
      .d    (read_gray[i]),
      .q    (read_gray_sync[i])
    );
  end

  assign write_accept = write_valid && write_ready;

  // The fill level is registered, so free count and ready are two cycles
  // old. Subtracting the two writes they cannot show keeps both exact or
  // pessimistic, and keeps the write handshake off the carry chains.
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_running     <= 1'b0;
      write_pointer     <= '0;
      write_gray        <= '0;
      write_ready       <= 1'b0;
      write_free        <= '0;
      write_used        <= '0;
      write_marks       <= '0;
      write_mark_gray   <= '0;
      read_pointer_sync <= '0;
    end else begin
      write_running     <= 1'b1;
      write_pointer     <= write_pointer + (ADDR+1)'(write_accept);
      write_gray        <= to_gray(write_pointer);
      read_pointer_sync <= from_gray(read_gray_sync);
      write_used        <= write_pointer - read_pointer_sync;
      if (!write_running || !peer_read_running) begin
        write_ready <= 1'b0;
        write_free  <= '0;
      end else begin
        write_ready <= write_used <= (ADDR+1)'(DEPTH - 3);
        write_free  <= (write_used <= (ADDR+1)'(DEPTH - 2)) ? (ADDR+1)'(DEPTH - 2) - write_used : '0;
      end
      write_marks       <= write_marks + MARK_BITS'(write_accept && write_mark);
      write_mark_gray   <= mark_to_gray(write_marks);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  (* keep *) logic                 read_reset;
  logic                 peer_write_running;
  logic [ADDR:0]        write_gray_sync;
  logic [ADDR:0]        write_pointer_sync;
  logic [MARK_BITS-1:0] write_mark_gray_sync;
  logic [MARK_BITS-1:0] write_marks_sync;
  logic [MARK_BITS-1:0] read_marks;
  logic                 stage_valid;
  logic                 output_valid;
  logic                 output_take;
  logic                 stage_move;

  always_ff @(posedge read_clk) read_reset <= read_rst;

  sync_bit u_write_running (
    .clk  (read_clk),
    .rst  (read_rst),
    .d    (write_running),
    .q    (peer_write_running)
  );

  for (genvar i = 0; i <= ADDR; i++) begin : g_write_gray
    sync_bit u_sync (
      .clk  (read_clk),
      .rst  (read_rst),
      .d    (write_gray[i]),
      .q    (write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < MARK_BITS; i++) begin : g_mark_gray
    sync_bit u_sync (
      .clk  (read_clk),
      .rst  (read_rst),
      .d    (write_mark_gray[i]),
      .q    (write_mark_gray_sync[i])
    );
  end

  assign read_valid         = output_valid && peer_write_running;
  assign output_take        = read_valid && read_ready;
  assign stage_move         = stage_valid && (!output_valid || output_take);
  // The RAM is read only from registered state, so the consumer's ready
  // never reaches the pointer logic. This gives two words in three cycles.
  assign ram_read           = read_running && peer_write_running
                           && read_pointer != write_pointer_sync
                           && (!stage_valid || !output_valid);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_running       <= 1'b0;
      read_pointer       <= '0;
      read_gray          <= '0;
      stage_valid        <= 1'b0;
      output_valid       <= 1'b0;
      read_marks         <= '0;
      read_count         <= '0;
      read_marked        <= 1'b0;
      write_marks_sync   <= '0;
      write_pointer_sync <= '0;
    end else begin
      read_running       <= 1'b1;
      read_pointer       <= read_pointer + (ADDR+1)'(ram_read);
      read_gray          <= to_gray(read_pointer);
      write_pointer_sync <= from_gray(write_gray_sync);
      write_marks_sync   <= mark_from_gray(write_mark_gray_sync);
      read_marked        <= write_marks_sync != read_marks;
      if (ram_read)
        stage_valid <= 1'b1;
      else if (stage_move)
        stage_valid <= 1'b0;
      if (stage_move)
        output_valid <= 1'b1;
      else if (output_take)
        output_valid <= 1'b0;
      read_marks   <= read_marks + MARK_BITS'(output_take && read_mark);
      read_count   <= (write_pointer_sync - read_pointer)
                    + (ADDR+1)'(stage_valid) + (ADDR+1)'(output_valid);
    end
  end

  always_ff @(posedge read_clk) begin
    if (stage_move)
      read_data <= ram_data;
  end

endmodule
