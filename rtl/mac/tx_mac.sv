// ----------------------------------------------------------------------------
// tx_mac.sv : transmit MAC, preamble, padding and FCS
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tx_mac
  import vtep_pkg::*;
#(
  parameter bit APPEND_FCS  = 1'b0,
  parameter int START_WORDS = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         head_valid,
  input  stream_word_t head_word,
  output logic         head_ready,
  input  logic [9:0]   read_count,
  input  logic         frame_ready,

  output logic [7:0]   tx_byte,
  output logic         tx_en,
  output logic         tx_er,

  output logic         event_frame,
  output logic         event_error
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREAMBLE,
    S_DATA,
    S_PAD,
    S_FCS,
    S_DISCARD
  } state_t;

  state_t        state;
  (* keep *) logic          reset;
  logic [3:0]    gap_count;
  logic [2:0]    step;
  logic [31:0]   crc;
  logic [31:0]   crc_next;
  logic [5:0]    sent_count;
  logic          bad;

  logic [31:0]   current_data;
  logic [1:0]    current_end;
  logic          current_last;
  logic          current_error;

  logic          next_valid;
  stream_word_t  next_word;
  logic          words_done;
  logic          status_valid;
  logic          status_ok;

  logic [7:0]    line_byte [4];
  logic [3:0]    line_en;
  logic [3:0]    line_er;

  always_ff @(posedge clk) reset <= rst;

  // ==========================================================================
  // FIFO head
  // ==========================================================================
  logic in_frame;
  logic fetch_next;
  logic fetch_status;
  logic drop_head;
  logic start;

  assign in_frame     = state == S_PREAMBLE || state == S_DATA;
  assign fetch_next   = in_frame && !next_valid && !words_done;
  assign fetch_status = in_frame && words_done && !status_valid && head_word.kind == KIND_STATUS;
  assign drop_head    = state == S_DISCARD || (state == S_IDLE && head_word.kind == KIND_STATUS);
  assign head_ready   = head_valid && (fetch_next || fetch_status || drop_head);

  assign start = state == S_IDLE && gap_count >= 4'(GAP_BYTES - 1)
              && head_valid && head_word.kind != KIND_STATUS
              && (frame_ready || read_count >= 10'(START_WORDS));

  // ==========================================================================
  // Serializer byte
  // ==========================================================================
  logic [7:0]  serial_byte;
  logic        serial_en;
  logic        serial_er;
  logic [31:0] fcs;

  assign fcs = ~crc;

  always_comb begin
    serial_byte = 8'h00;
    serial_en   = 1'b1;
    serial_er   = 1'b0;
    case (state)
      S_PREAMBLE: serial_byte = (step == 3'd7) ? 8'hD5 : 8'h55;
      S_DATA: begin
        serial_byte = current_data[8*step[1:0] +: 8];
        serial_er   = current_error;
      end
      S_PAD:      serial_byte = 8'h00;
      S_FCS: begin
        serial_byte = fcs[8*step[1:0] +: 8];
        serial_er   = bad;
      end
      default:    serial_en = 1'b0;
    endcase
  end

  crc32_byte u_crc (
    .crc_in   (crc),
    .data     (serial_byte),
    .crc_out  (crc_next)
  );

  // ==========================================================================
  // Word boundary
  // ==========================================================================
  logic       boundary;
  logic       take_data;
  logic       take_last;
  logic       end_good;
  logic       end_error;
  logic       end_discard;
  logic [3:0] mark;

  assign boundary  = (state == S_PREAMBLE && step == 3'd7)
                  || (state == S_DATA && step[1:0] == current_end);
  assign take_data = boundary && !(state == S_DATA && current_last)
                  && next_valid && next_word.kind == KIND_DATA;
  assign take_last = boundary && !(state == S_DATA && current_last)
                  && next_valid && next_word.kind == KIND_LAST && status_valid;
  assign end_error = boundary && !(state == S_DATA && current_last) && !take_data && !take_last;
  assign end_discard = end_error && !(next_valid && next_word.kind == KIND_STATUS);
  assign end_good  = state == S_FCS && step[1:0] == 2'd3;

  // TX_ER marks on the serial byte and the three bytes before it. On an
  // error end they cover the last four bytes sent. On a network port a bad
  // status also marks the bytes of the word before LAST that fall in the
  // last four.
  always_comb begin
    mark = '0;
    if (end_error)
      mark = 4'b1111;
    else if (!APPEND_FCS && take_last && !status_ok && state == S_DATA) begin
      mark[0] = next_word.last_bytes <= 2'd2;
      mark[1] = next_word.last_bytes <= 2'd1;
      mark[2] = next_word.last_bytes == 2'd0;
    end
  end

  // ==========================================================================
  // Frame state machine
  // ==========================================================================
  always_ff @(posedge clk) begin
    event_frame <= 1'b0;
    event_error <= 1'b0;

    if (reset) begin
      state        <= S_IDLE;
      gap_count    <= '0;
      next_valid   <= 1'b0;
      status_valid <= 1'b0;
      words_done   <= 1'b0;
      bad          <= 1'b0;
      step         <= '0;
    end else begin
      if (state == S_IDLE || state == S_DISCARD) begin
        if (gap_count != 4'hF)
          gap_count <= gap_count + 4'd1;
      end else
        gap_count <= '0;

      if (head_ready && fetch_next) begin
        next_valid <= 1'b1;
        next_word  <= head_word;
        words_done <= head_word.kind != KIND_DATA;
      end
      if (head_ready && fetch_status) begin
        status_valid <= 1'b1;
        status_ok    <= head_word.data[ST_OK];
      end

      if (state == S_DATA || state == S_PAD) begin
        crc <= crc_next;
        if (sent_count != 6'(MIN_BYTES))
          sent_count <= sent_count + 6'd1;
      end

      case (state)
        S_IDLE: begin
          step         <= '0;
          crc          <= '1;
          sent_count   <= '0;
          bad          <= 1'b0;
          next_valid   <= 1'b0;
          status_valid <= 1'b0;
          words_done   <= 1'b0;
          if (start)
            state <= S_PREAMBLE;
        end

        S_PREAMBLE, S_DATA: begin
          step <= step + 3'd1;
          if (take_data || take_last) begin
            step          <= '0;
            current_data  <= next_word.data;
            current_end   <= take_last ? next_word.last_bytes : 2'd3;
            current_last  <= take_last;
            current_error <= take_last && !APPEND_FCS && !status_ok;
            next_valid    <= 1'b0;
            bad           <= take_last && !status_ok;
            state         <= S_DATA;
          end else if (end_error) begin
            event_error <= 1'b1;
            state       <= end_discard ? S_DISCARD : S_IDLE;
          end else if (boundary && state == S_DATA && current_last) begin
            step <= '0;
            if (!APPEND_FCS) begin
              event_frame <= !bad;
              event_error <= bad;
              state       <= S_IDLE;
            end else if (sent_count < 6'(MIN_BYTES - 1))
              state <= S_PAD;
            else
              state <= S_FCS;
          end
        end

        S_PAD: begin
          if (sent_count == 6'(MIN_BYTES - 1))
            state <= S_FCS;
        end

        S_FCS: begin
          step <= step + 3'd1;
          if (end_good) begin
            event_frame <= !bad;
            event_error <= bad;
            state       <= S_IDLE;
          end
        end

        S_DISCARD: begin
          if (head_ready && head_word.kind == KIND_STATUS)
            state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Output delay line
  // ==========================================================================
  // Four bytes deep, so that the last four bytes of a frame can still take
  // TX_ER once its status is known.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_en <= '0;
      line_er <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
    end else begin
      line_en <= {line_en[2:0], serial_en};
      line_er <= {line_er[2:0] | mark[3:1], serial_er | mark[0]};
      tx_en   <= line_en[3];
      tx_er   <= line_er[3];
    end
  end

  always_ff @(posedge clk) begin
    line_byte[0] <= serial_byte;
    for (int i = 1; i < 4; i++)
      line_byte[i] <= line_byte[i-1];
    tx_byte <= line_byte[3];
  end

endmodule
