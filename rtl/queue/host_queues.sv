// ----------------------------------------------------------------------------
// host_queues.sv : four host output queues with shared admission
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module host_queues
  import vtep_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic [3:0]     host_up,

  // admission, one request per parser
  input  admit_request_t admit_request [4],
  input  logic [3:0]     admit_valid,
  output logic [3:0]     admit_done,
  output logic [3:0]     admit_granted,
  output reason_t        admit_reason  [4],

  // parser streams
  input  stream_word_t   in_word       [4],
  input  logic [3:0]     in_valid,
  output logic [3:0]     in_ready,

  // host transmit FIFOs
  output stream_word_t   tx_word       [4],
  output logic [3:0]     tx_valid,
  input  logic [3:0]     tx_ready,

  // good frames that did not leave whole
  output logic [3:0]     discard,
  output logic [10:0]    discard_bytes [4]
);

  localparam int BUFFER_ROWS  = 1536;
  localparam int ADDRESS_BITS = 11;
  localparam int INDEX_BITS   = 8;

  (* keep *) logic       rst_q;
  logic [3:0] up_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    up_q  <= host_up;
  end

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic [3:0]              writer_start;
  logic [1:0]              start_queue;
  logic [INDEX_BITS-1:0]   start_index;
  logic [ADDRESS_BITS-1:0] start_address;
  logic [7:0]              start_rows;

  logic [3:0]              writer_busy;
  logic [1:0]              writer_queue   [4];
  logic [INDEX_BITS-1:0]   writer_index   [4];
  logic [7:0]              writer_written [4];
  logic [3:0]              row_request    [4];
  logic [3:0]              queue_rows     [4];
  logic [71:0]             row_data       [4];
  logic [ADDRESS_BITS-1:0] row_address    [4];
  logic [3:0]              row_taken;
  logic [3:0]              status_request [4];
  logic [3:0]              queue_status   [4];
  logic [3:0]              status_ok;
  logic [3:0]              status_taken;

  logic [3:0]              queue_admit;
  logic [INDEX_BITS-1:0]   tail_index     [4];
  logic [ADDRESS_BITS-1:0] alloc_address  [4];
  logic [ADDRESS_BITS-1:0] free_rows      [4];
  logic [3:0]              descriptors_full;
  logic [3:0]              taken_rows     [4];
  logic [3:0]              taken_status   [4];

  // ==========================================================================
  // Admission
  // ==========================================================================
  // Requests are registered and checked for room, one is picked in
  // round-robin order, its fields are selected in the next cycle, and the
  // selection is applied in the cycle after. Each queue takes its admission
  // a cycle after the grant, from registers of its own, and the room check
  // is a cycle old, so no pick follows until the queue has applied the grant,
  // which leaves one grant in five cycles. A request waits while its parser's previous frame
  // is still being written.
  logic          request_valid  [4];
  logic          request_ready  [4];
  logic          picked;
  logic [1:0]    picked_parser;
  logic          applied;
  logic          admitted;
  logic [1:0]    request_queue  [4];
  logic [10:0]   request_length [4];
  logic [3:0]    eligible;
  logic          fit            [4];
  logic [7:0]    request_rows   [4];
  logic [1:0]    rr_pointer;
  logic          pick_any;
  logic [1:0]    pick;

  logic          select_valid;
  logic [1:0]    select_parser;
  logic [1:0]    select_queue;
  logic [7:0]    select_rows;
  logic [2:0]    select_tail;
  logic          select_fit;
  logic          select_room;
  logic          select_up;
  logic          grant;
  logic [7:0]    need_rows;

  // A request longer than any frame is reserved at the maximum, and the
  // writer ends the frame at its reservation.
  for (genvar p = 0; p < 4; p++) begin : g_request
    always_ff @(posedge clk) begin
      if (rst_q) begin
        request_valid[p] <= 1'b0;
        request_ready[p] <= 1'b0;
      end else begin
        request_valid[p] <= admit_valid[p] && !admit_done[p];
        request_ready[p] <= request_valid[p] && !admit_done[p];
      end
      request_queue[p]  <= admit_request[p].host_port;
      request_length[p] <= (admit_request[p].length > 11'(MAX_INNER_BYTES))
                           ? 11'(MAX_INNER_BYTES) : admit_request[p].length;

      // room check as length <= 8 * free rows, so no rounding is needed
      fit[p]          <= {3'b000, request_length[p]} <= {free_rows[request_queue[p]], 3'b000};
      request_rows[p] <= (request_length[p][10:3] + 8'(request_length[p][2:0] != 3'd0))
                         | 8'(request_length[p] == '0);
    end

    assign eligible[p] = request_ready[p] && !admit_done[p] && !writer_busy[p];
  end

  always_comb begin
    pick_any = 1'b0;
    pick     = rr_pointer;
    for (int step = 0; step < 4; step++) begin
      if (!pick_any && eligible[2'(rr_pointer + 2'(step))]) begin
        pick_any = 1'b1;
        pick     = 2'(rr_pointer + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      picked       <= 1'b0;
      select_valid <= 1'b0;
      applied      <= 1'b0;
      admitted     <= 1'b0;
      rr_pointer   <= '0;
      admit_done   <= '0;
    end else begin
      picked       <= !picked && !select_valid && !applied && !admitted && pick_any;
      select_valid <= picked;
      applied      <= select_valid;
      admitted     <= applied;
      if (!picked && !select_valid && !applied && !admitted && pick_any)
        rr_pointer <= pick + 2'd1;
      admit_done <= '0;
      if (select_valid)
        admit_done[select_parser] <= 1'b1;
    end

    picked_parser <= pick;
    select_parser <= picked_parser;
    select_queue  <= request_queue[picked_parser];
    select_rows   <= request_rows[picked_parser];
    select_tail   <= request_length[picked_parser][2:0];
    select_fit    <= fit[picked_parser];
    select_room   <= !descriptors_full[request_queue[picked_parser]];
    select_up     <= up_q[request_queue[picked_parser]];

    if (select_valid) begin
      admit_granted[select_parser] <= grant;
      admit_reason[select_parser]  <= select_up ? REASON_QUEUE_FULL : REASON_HOST_DOWN;
    end
  end

  assign grant     = select_valid && select_up && select_fit && select_room;
  assign need_rows = select_rows;

  always_comb begin
    writer_start = '0;
    queue_admit  = '0;
    writer_start[select_parser] = grant;
    queue_admit[select_queue]   = grant;
  end

  assign start_queue   = select_queue;
  assign start_index   = tail_index[select_queue];
  assign start_address = alloc_address[select_queue];
  assign start_rows    = need_rows;

  // ==========================================================================
  // Parser inputs
  // ==========================================================================
  for (genvar p = 0; p < 4; p++) begin : g_writer
    always_comb begin
      row_taken[p]    = 1'b0;
      status_taken[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        row_taken[p]    = row_taken[p]    | taken_rows[q][p];
        status_taken[p] = status_taken[p] | taken_status[q][p];
      end
    end

    host_queue_writer #(
      .BUFFER_ROWS  (BUFFER_ROWS),
      .ADDRESS_BITS (ADDRESS_BITS),
      .INDEX_BITS   (INDEX_BITS)
    ) u_writer (
      .clk            (clk),
      .rst            (rst),
      .start          (writer_start[p]),
      .start_queue    (start_queue),
      .start_index    (start_index),
      .start_address  (start_address),
      .start_rows     (start_rows),
      .in_word        (in_word[p]),
      .in_valid       (in_valid[p]),
      .in_ready       (in_ready[p]),
      .row_request    (row_request[p]),
      .row_data       (row_data[p]),
      .row_address    (row_address[p]),
      .row_taken      (row_taken[p]),
      .status_request (status_request[p]),
      .status_ok      (status_ok[p]),
      .status_taken   (status_taken[p]),
      .busy           (writer_busy[p]),
      .queue          (writer_queue[p]),
      .index          (writer_index[p]),
      .written        (writer_written[p])
    );
  end

  // ==========================================================================
  // Queues
  // ==========================================================================
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic       admit_q;
    logic [7:0] admit_rows_q;
    logic [2:0] admit_tail_q;

    always_ff @(posedge clk) begin
      admit_q      <= queue_admit[q];
      admit_rows_q <= need_rows;
      admit_tail_q <= select_tail;
    end

    for (genvar p = 0; p < 4; p++) begin : g_lines
      assign queue_rows[q][p]   = row_request[p][q];
      assign queue_status[q][p] = status_request[p][q];
    end

    host_queue_port #(
      .QUEUE        (q),
      .BUFFER_ROWS  (BUFFER_ROWS),
      .ADDRESS_BITS (ADDRESS_BITS),
      .INDEX_BITS   (INDEX_BITS)
    ) u_queue (
      .clk              (clk),
      .rst              (rst),
      .host_up          (host_up[q]),
      .admit            (admit_q),
      .admit_rows       (admit_rows_q),
      .admit_tail       (admit_tail_q),
      .tail_index       (tail_index[q]),
      .alloc_address    (alloc_address[q]),
      .free_rows        (free_rows[q]),
      .descriptors_full (descriptors_full[q]),
      .writer_busy      (writer_busy),
      .writer_queue     (writer_queue),
      .writer_index     (writer_index),
      .writer_written   (writer_written),
      .row_request      (queue_rows[q]),
      .row_data         (row_data),
      .row_address      (row_address),
      .row_taken        (taken_rows[q]),
      .status_request   (queue_status[q]),
      .status_ok        (status_ok),
      .status_taken     (taken_status[q]),
      .tx_word          (tx_word[q]),
      .tx_valid         (tx_valid[q]),
      .tx_ready         (tx_ready[q]),
      .discard          (discard[q]),
      .discard_bytes    (discard_bytes[q])
    );
  end

endmodule
