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
  logic                    row_valid_next;
  logic                    status_valid_next;
  logic                    closing;
  logic                    releasing;
  logic                    seen_last;
  logic                    overflow;
  logic                    low_force;
  logic [7:0]              remaining;
  logic [ADDRESS_BITS-1:0] address_next;
  logic                    row_written;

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
  // steers is either reset or a data register.
  assign in_ready    = !rst_q && !(low_valid && row_valid);
  assign accept      = in_valid && !(low_valid && row_valid);
  assign word_status = in_word.kind == KIND_STATUS;
  assign word_last   = in_word.kind == KIND_LAST;

  // Words after the LAST word, or after the reservation is full, are dropped.
  assign keep        = busy && !closing && !seen_last && !word_status;
  assign low_flush   = low_valid && (low.kind == KIND_LAST || low_force) && !row_valid;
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
  always_ff @(posedge clk) begin
    if (pair || low_flush) begin
      row_data[35:0] <= {low_force ? KIND_LAST : low.kind, low.last_bytes, low.data};
      if (force_last)
        row_data[71:36] <= {KIND_LAST, 2'd3, in_word.data};
      else
        row_data[71:36] <= in_word;
    end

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
      releasing      <= 1'b0;
      row_written    <= 1'b0;
      status_request <= '0;
      low_valid      <= 1'b0;
      row_valid      <= 1'b0;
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
      row_request <= row_valid_next ? 4'(1 << queue) : 4'b0000;
      if (pair || low_flush) begin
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

      // row written, a cycle after the queue took it
      row_written <= row_taken;
      if (row_written)
        written <= written + 8'd1;

      // The queue writes the status one cycle after taking it, so the
      // frame stays busy until then and is never seen complete without it.
      status_request <= status_valid_next ? 4'(1 << queue) : 4'b0000;
      releasing      <= status_taken;
      if (releasing) begin
        busy    <= 1'b0;
        closing <= 1'b0;
      end
    end
  end

  assign row_valid_next    = (pair || low_flush) || (row_valid && !row_taken);
  assign status_valid_next = busy && closing && !low_valid && !row_valid
                             && !status_taken && !releasing;

  // ==========================================================================
  // Row address
  // ==========================================================================
  // The queue reads the address in the cycle after it takes the row, so the
  // address moves on only then. The next address is kept ready.
  always_ff @(posedge clk) begin
    if (start) begin
      row_address  <= start_address;
      address_next <= (start_address == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : start_address + 1'b1;
    end else if (row_written) begin
      row_address  <= address_next;
      address_next <= (address_next == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : address_next + 1'b1;
    end
  end

endmodule
