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
  output logic             read_marked,
  output logic             read_more
);

  localparam int MARK_BITS = 4;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction of the bits above it, so synthesis
  // builds shallow XOR trees instead of one chain through every bit.
  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] gray);
    logic [ADDR:0] value;
    for (int i = 0; i <= ADDR; i++)
      value[i] = ^(gray >> i);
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
  // The pointers never let the read port address the row being written.
  logic [ADDR:0]    write_pointer;
  logic [ADDR:0]    read_pointer;
  logic             write_accept;
  logic             ram_read;
  logic [WIDTH-1:0] ram_data;

  ebr_ram #(
    .WIDTH      (WIDTH),
    .DEPTH      (DEPTH),
    .ADDR       (ADDR),
    .TWO_CLOCKS (1'b1)
  ) u_ram (
    .write_clk      (write_clk),
    .write_enable   (write_accept),
    .write_address  (write_pointer[ADDR-1:0]),
    .write_data     (write_data),
    .read_clk       (read_clk),
    .read_enable    (ram_read),
    .read_address   (read_pointer[ADDR-1:0]),
    .output_enable  (1'b1),
    .read_data      (ram_data)
  );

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
  logic [ADDR:0]        read_gray_held;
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
  // pessimistic, and keeps the write handshake off the carry chains. Each
  // synchronized pointer is copied once more before it is decoded, so the
  // route from the synchronizer carries no logic.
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
      read_gray_held    <= '0;
      read_pointer_sync <= '0;
    end else begin
      write_running     <= 1'b1;
      write_pointer     <= write_pointer + (ADDR+1)'(write_accept);
      write_gray        <= to_gray(write_pointer);
      read_gray_held    <= read_gray_sync;
      read_pointer_sync <= from_gray(read_gray_held);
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
  logic [ADDR:0]        write_gray_held;
  logic [ADDR:0]        write_pointer_sync;
  logic [MARK_BITS-1:0] write_mark_gray_sync;
  logic [MARK_BITS-1:0] write_marks_sync;
  logic [MARK_BITS-1:0] read_marks;
  logic [ADDR:0]        read_pointer_plus;
  logic                 rows_pending;
  logic [1:0]           in_flight;
  logic                 landed;
  logic                 output_valid;
  logic                 output_take;
  logic                 output_free;
  logic [WIDTH-1:0]     queue [3];
  logic [1:0]           queue_count;
  logic [2:0]           held_words;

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

  // Read issue
  // A row read lands two cycles later, behind the EBR output register. Up to
  // four words are held past the RAM (output register, three queue words
  // and reads in flight), and the RAM is read only from registered state,
  // so the consumer's ready never reaches the pointer logic. Four is the
  // least that still streams one word a cycle.
  //
  // rows_pending compares the read pointer, for both outcomes of the issue,
  // with the write pointer of the cycle before, so only a multiplexer lies
  // between an issue and the next one. A new row waits one cycle longer,
  // which is always safe.
  assign landed       = in_flight[1];
  assign ram_read     = read_running && peer_write_running && rows_pending && !held_words[2];

  // Output register and queue
  assign read_valid   = output_valid && peer_write_running;

  // A word lies behind the output word: in the queue, in flight or in the
  // RAM. Each term is registered state that lags a write but never shows a
  // word that has left, so the flag can come late but is never wrong.
  assign read_more    = queue_count != '0 || in_flight != '0 || rows_pending;
  assign output_take  = read_valid && read_ready;
  assign output_free  = !output_valid || output_take;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_running       <= 1'b0;
      read_pointer       <= '0;
      read_pointer_plus  <= (ADDR+1)'(1);
      rows_pending       <= 1'b0;
      read_gray          <= '0;
      in_flight          <= '0;
      held_words         <= '0;
      output_valid       <= 1'b0;
      queue_count        <= '0;
      read_marks         <= '0;
      read_count         <= '0;
      read_marked        <= 1'b0;
      write_marks_sync   <= '0;
      write_gray_held    <= '0;
      write_pointer_sync <= '0;
    end else begin
      read_running       <= 1'b1;
      read_pointer       <= read_pointer + (ADDR+1)'(ram_read);
      read_pointer_plus  <= read_pointer_plus + (ADDR+1)'(ram_read);
      rows_pending       <= ram_read ? read_pointer_plus != write_pointer_sync
                                     : read_pointer != write_pointer_sync;
      read_gray          <= to_gray(read_pointer);
      in_flight          <= {in_flight[0], ram_read};
      held_words         <= held_words + 3'(ram_read) - 3'(output_take);
      write_gray_held    <= write_gray_sync;
      write_pointer_sync <= from_gray(write_gray_held);
      write_marks_sync   <= mark_from_gray(write_mark_gray_sync);
      read_marked        <= write_marks_sync != read_marks;

      if (output_free)
        output_valid <= queue_count != '0 || landed;
      queue_count <= queue_count + 2'(landed && !(output_free && queue_count == '0))
                                 - 2'(output_free && queue_count != '0);

      read_marks   <= read_marks + MARK_BITS'(output_take && read_mark);
      read_count   <= (write_pointer_sync - read_pointer) + (ADDR+1)'(held_words);
    end
  end

`ifndef SYNTHESIS
  // The issue rule counts the words held past the RAM in one register.
  always_ff @(posedge read_clk) begin
    if (!read_reset && held_words != 3'(queue_count) + 3'(output_valid)
                                    + 3'(in_flight[0]) + 3'(in_flight[1]))
      $error("cdc_fifo %m: %0d words held, %0d counted", 3'(queue_count) + 3'(output_valid)
             + 3'(in_flight[0]) + 3'(in_flight[1]), held_words);
    if (!read_reset && held_words > 3'd4)
      $error("cdc_fifo %m: %0d words held past the RAM", held_words);
  end
`endif

  // The queue shifts toward its head, so the output takes word 0 alone.
  always_ff @(posedge read_clk) begin
    if (output_free)
      read_data <= queue_count != '0 ? queue[0] : ram_data;

    if (output_free && queue_count != '0) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
      if (landed)
        queue[queue_count - 2'd1] <= ram_data;
    end else if (landed && !(output_free && queue_count == '0)) begin
      queue[queue_count] <= ram_data;
    end
  end

endmodule
