// ----------------------------------------------------------------------------
// host_queue_writer.sv : parser stream packing into host queue rows
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module host_queue_writer
  import vtep_pkg::*;
#(
  parameter int BUFFER_ROWS  = 1536,
  parameter int ADDRESS_BITS = 11,
  parameter int INDEX_BITS   = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // frame start, from admission
  input  logic                    start,
  input  logic [1:0]              start_queue,
  input  logic [INDEX_BITS-1:0]   start_index,
  input  logic [ADDRESS_BITS-1:0] start_address,
  input  logic [7:0]              start_rows,

  // parser stream
  input  stream_word_t            in_word,
  input  logic                    in_valid,
  output logic                    in_ready,

  // rows to the queue, one request line per queue
  output logic [3:0]              row_request,
  output logic [71:0]             row_data,
  output logic [ADDRESS_BITS-1:0] row_address,
  input  logic                    row_taken,

  // frame status to the queue
  output logic [3:0]              status_request,
  output logic                    status_ok,
  input  logic                    status_taken,

  // frame in progress
  output logic                    busy,
  output logic [1:0]              queue,
  output logic [INDEX_BITS-1:0]   index,
  output logic [7:0]              written
);

  (* keep *) logic                    rst_q;
  stream_word_t            low;
  logic                    low_valid;
  logic                    row_valid;
  logic [71:0]             spare_data;
  logic                    spare_valid;
  logic [71:0]             formed;
  logic                    push;
  logic                    pop;
  logic                    row_valid_next;
  logic                    status_valid_next;
  logic                    closing;
  logic                    seen_last;
  logic                    overflow;
  logic                    low_force;
  logic [7:0]              remaining;
  logic [ADDRESS_BITS-1:0] address_next;

  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Input decode
  // ==========================================================================
  logic accept;
  logic word_status;
  logic word_last;
  logic keep;
  logic low_flush;
  logic pair;
  logic final_row;
  logic force_last;

  // The reset is left out of the internal accept, since every register it
  // steers is either reset or a data register. Ready comes from registers
  // only: a word is refused only while the low half and the spare row are
  // both full.
  assign in_ready    = !rst_q && !(low_valid && spare_valid);
  assign accept      = in_valid && !(low_valid && spare_valid);
  assign word_status = in_word.kind == KIND_STATUS;
  assign word_last   = in_word.kind == KIND_LAST;

  // Words after the LAST word, or after the reservation is full, are dropped.
  assign keep        = busy && !closing && !seen_last && !word_status;
  assign low_flush   = low_valid && (low.kind == KIND_LAST || low_force) && !spare_valid;
  assign pair        = accept && keep && low_valid;
  assign final_row   = remaining == 8'd1;

  // A frame longer than its reservation gets a LAST word in its final row,
  // so the reader always finds the end inside the reservation.
  assign force_last  = pair && final_row && !word_last;

  // ==========================================================================
  // Row formation
  // ==========================================================================
  // A status word without a LAST word before it turns the word held in
  // the low half, or the status word itself, into a LAST word.
  assign formed[35:0]  = {low_force ? KIND_LAST : low.kind, low.last_bytes, low.data};
  assign formed[71:36] = force_last ? {KIND_LAST, 2'd3, in_word.data} : in_word;

  // Rows queue in two places: row_data, offered to the queue, and the
  // spare. The grant is registered, so a row stays offered for at least two
  // cycles, and the spare holds the next row meanwhile.
  assign push = pair || low_flush;
  assign pop  = row_valid && row_taken;

  // Each row register loads in every cycle in which it holds no row to keep
  // (row_data also in the cycle of its grant), so its enable comes from
  // flip-flops and not from the push decision. A row loaded without a push
  // is never offered. This relies on two rules, checked below: the spare is
  // full only while a row is offered, and no push comes while the spare is
  // full, because the input then stops.
  always_ff @(posedge clk) begin
    if (pop || !row_valid)
      row_data <= spare_valid ? spare_data : formed;

    if (!spare_valid)
      spare_data <= formed;

    if (accept && !low_valid)
      low <= in_word;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy           <= 1'b0;
      closing        <= 1'b0;
      status_request <= '0;
      low_valid      <= 1'b0;
      row_valid      <= 1'b0;
      spare_valid    <= 1'b0;
      row_request    <= '0;
    end else begin
      if (start) begin
        busy      <= 1'b1;
        closing   <= 1'b0;
        seen_last <= 1'b0;
        overflow  <= 1'b0;
        low_force <= 1'b0;
        remaining <= start_rows;
        written   <= '0;
        queue     <= start_queue;
        index     <= start_index;
      end

      // pack
      row_valid   <= row_valid_next;
      spare_valid <= !pop && (spare_valid || (push && row_valid));
      row_request <= row_valid_next ? 4'(1 << queue) : 4'b0000;
      if (push) begin
        low_valid <= 1'b0;
        low_force <= 1'b0;
        remaining <= remaining - 8'd1;
      end

      if (accept && keep && !low_valid)
        low_valid <= 1'b1;

      if (accept && keep && word_last)
        seen_last <= 1'b1;
      if (force_last) begin
        seen_last <= 1'b1;
        overflow  <= 1'b1;
      end

      // status word
      if (accept && word_status && busy && !closing) begin
        closing   <= 1'b1;
        status_ok <= in_word.data[ST_OK] && !overflow && seen_last;
        if (!seen_last) begin
          low_valid <= 1'b1;
          low_force <= 1'b1;
        end
      end

      // The count runs a cycle ahead of the queue's RAM write. The head
      // snapshot in the queue is two cycles old, which covers it.
      if (pop)
        written <= written + 8'd1;

      // The queue writes the status at the edge that ends its grant, the
      // same edge at which the frame stops being busy.
      status_request <= status_valid_next ? 4'(1 << queue) : 4'b0000;
      if (status_taken) begin
        busy    <= 1'b0;
        closing <= 1'b0;
      end
    end
  end

  // A spare row means a row is offered, and pop leaves the spare empty.
  assign row_valid_next    = push || spare_valid || (row_valid && !row_taken);
  assign status_valid_next = busy && closing && !low_valid && !row_valid && !spare_valid
                             && !status_taken;

  // ==========================================================================
  // Row address
  // ==========================================================================
  // The queue copies the address with the row, at the end of the grant
  // cycle, so the address moves on with the pop. The next one is kept ready.
  always_ff @(posedge clk) begin
    if (start) begin
      row_address  <= start_address;
      address_next <= (start_address == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : start_address + 1'b1;
    end else if (pop) begin
      row_address  <= address_next;
      address_next <= (address_next == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : address_next + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Handshake checks
  // ==========================================================================
  // The grants are registered from requests a cycle old, so the queue must
  // mask a writer it has just served. A grant to an empty writer would copy
  // a stale row.
  always_ff @(posedge clk) begin
    if (!rst_q && row_taken && !row_valid)
      $error("host_queue_writer %m: row grant without a row");
    if (!rst_q && status_taken && !(busy && closing && status_request != '0))
      $error("host_queue_writer %m: status grant without a status");
    if (!rst_q && ((spare_valid && !row_valid) || (push && spare_valid)))
      $error("host_queue_writer %m: a spare row without an offered row, or a push onto it");
  end
`endif

endmodule
