// ----------------------------------------------------------------------------
// return_path.sv : host receive to network transmit frame forwarder
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module return_path
  import vtep_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         net_up,

  // host port receive FIFO
  input  stream_word_t rx_word,
  input  logic         rx_valid,
  output logic         rx_ready,

  // network port transmit FIFO
  output stream_word_t tx_word,
  output logic         tx_valid,
  input  logic         tx_ready,

  output logic         drop
);

  localparam int DEPTH       = 1024;
  localparam int POINTER     = 10;
  localparam int ROOM        = 501;   // 2,000 bytes and a status word
  localparam int START_WORDS = 16;

  (* keep *) logic rst_q;
  logic up_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    up_q  <= net_up;
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================
  logic               write_enable;
  logic [POINTER-1:0] write_pointer;
  logic               read_enable;
  logic [POINTER-1:0] read_pointer;
  stream_word_t       read_data;
  logic [POINTER:0]   used;
  logic [POINTER:0]   complete;
  logic               status_written;
  logic               status_sent;

  sdp_ram #(
    .WIDTH ($bits(stream_word_t)),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (rx_word),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      complete      <= '0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;
      if (read_enable)
        read_pointer <= read_pointer + 1'b1;
      used     <= used + (POINTER+1)'(write_enable) - (POINTER+1)'(read_enable);
      complete <= complete + (POINTER+1)'(status_written) - (POINTER+1)'(status_sent);
    end
  end

  // ==========================================================================
  // Input
  // ==========================================================================
  // A frame is admitted or discarded whole at its first word. A stray status
  // word between frames is discarded without a drop.
  typedef enum logic [1:0] {
    IN_IDLE,
    IN_PASS,
    IN_DISCARD
  } in_state_t;

  in_state_t in_state;
  logic      accept;
  logic      first;
  logic      admit;
  logic      room;

  assign room     = used <= (POINTER+1)'(DEPTH - ROOM);
  assign rx_ready = !rst_q && (in_state != IN_PASS || used != (POINTER+1)'(DEPTH));
  assign accept   = rx_valid && rx_ready;
  assign first    = accept && in_state == IN_IDLE && rx_word.kind != KIND_STATUS;
  assign admit    = first && up_q && room;

  assign write_enable   = accept && (in_state == IN_PASS || admit);
  assign status_written = write_enable && rx_word.kind == KIND_STATUS;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_state <= IN_IDLE;
      drop     <= 1'b0;
    end else begin
      drop <= first && !admit;
      if (first)
        in_state <= admit ? IN_PASS : IN_DISCARD;
      else if (accept && rx_word.kind == KIND_STATUS)
        in_state <= IN_IDLE;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  // The EBR output is slow, so read words go straight into a four-word
  // prefetch FIFO, and every decision looks only at that FIFO. Prefetch runs
  // across frame boundaries. The start rule counts every held word, which at
  // a boundary all belong to the next frame or later ones.
  localparam int PREFETCH = 4;

  typedef enum logic {
    OUT_IDLE,
    OUT_SEND
  } out_state_t;

  out_state_t       out_state;
  stream_word_t     prefetch [PREFETCH];
  logic [1:0]       prefetch_head;
  logic [1:0]       prefetch_tail;
  logic [2:0]       prefetch_count;
  logic             in_flight;
  logic [POINTER:0] held;
  stream_word_t     head_word;
  logic             head_last;
  logic             output_free;
  logic             start;
  logic             take;

  assign head_word   = prefetch[prefetch_head];
  assign head_last   = head_word.kind == KIND_LAST;
  assign output_free = !tx_valid || tx_ready;

  assign start = out_state == OUT_IDLE
                 && (held >= (POINTER+1)'(START_WORDS) || complete != '0);

  // FCS hold: a LAST word leaves only with its status word right behind it
  assign take  = out_state == OUT_SEND && output_free && prefetch_count != '0
                 && (!head_last || prefetch_count >= 3'd2);

  assign read_enable = used != '0 && 3'(prefetch_count + 3'(in_flight)) < 3'(PREFETCH);
  assign status_sent = take && head_word.kind == KIND_STATUS;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_state      <= OUT_IDLE;
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
      in_flight      <= 1'b0;
      held           <= '0;
      tx_valid       <= 1'b0;
    end else begin
      if (start)
        out_state <= OUT_SEND;
      else if (status_sent)
        out_state <= OUT_IDLE;

      in_flight <= read_enable;
      if (in_flight)
        prefetch_tail <= prefetch_tail + 1'b1;
      if (take)
        prefetch_head <= prefetch_head + 1'b1;
      prefetch_count <= prefetch_count + 3'(in_flight) - 3'(take);
      held           <= held + (POINTER+1)'(write_enable) - (POINTER+1)'(take);

      if (output_free)
        tx_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight)
      prefetch[prefetch_tail] <= read_data;
    if (take)
      tx_word <= head_word;
  end

endmodule
