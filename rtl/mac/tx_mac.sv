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
  logic          last_byte;
  logic          more_words;
  logic [5:0]    sent_count;
  logic          bad;

  logic [31:0]   current_data;
  logic [1:0]    current_end;
  logic          current_error;

  logic          next_data;
  logic          next_last;
  logic          next_status;
  logic [31:0]   next_payload;
  logic [1:0]    next_end;
  logic          words_done;
  logic          status_valid;
  logic          status_ok;

  always_ff @(posedge clk) reset <= rst;

  // ==========================================================================
  // FIFO head
  // ==========================================================================
  // head_ready is a register, set for the cycles in which a word has a
  // place: the word slot, the status slot, a discard, or a stray STATUS
  // word between frames. It is set a cycle ahead from the same conditions,
  // and dropped for a cycle after a take unless the take itself opens the
  // next place.
  logic in_frame;
  logic next_empty;
  logic fetch_next;
  logic fetch_status;
  logic head_status;
  logic take_head;
  logic start;
  logic take_data;

  assign in_frame     = state == S_PREAMBLE || state == S_DATA;
  assign next_empty   = !next_data && !next_last && !next_status;
  assign fetch_next   = in_frame && next_empty && !words_done;
  assign fetch_status = in_frame && next_last && !status_valid;
  assign head_status  = head_word.kind == KIND_STATUS;
  assign take_head    = head_valid && head_ready;

  always_ff @(posedge clk) begin
    if (reset)
      head_ready <= 1'b0;
    else
      head_ready <= ((fetch_next || fetch_status) && !take_head)
                 || (take_head && fetch_next && head_word.kind == KIND_LAST)
                 || take_data
                 || (state == S_DISCARD && !(take_head && head_status))
                 || (state == S_IDLE && head_valid && head_status && !take_head);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && take_head && !(fetch_next || fetch_status || state == S_DISCARD
                                 || (state == S_IDLE && head_status)))
      $error("tx_mac %m: word of kind %0d taken without a place", head_word.kind);
  end
`endif

  // The start threshold is registered and lags the count by a cycle. Only a
  // frame that reaches an empty FIFO after the gap has run out starts a
  // cycle later because of it.
  logic enough_words;

  always_ff @(posedge clk)
    enough_words <= read_count >= 10'(START_WORDS);

  assign start = state == S_IDLE && gap_count >= 4'(GAP_BYTES - 1)
              && head_valid && !head_status && (frame_ready || enough_words);

  // ==========================================================================
  // Word boundary
  // ==========================================================================
  // last_byte marks the last preamble byte or the last byte of a word, a
  // cycle ahead, so the boundary decisions start from registers.
  logic       boundary;
  logic       take_last;
  logic       end_good;
  logic       end_error;
  logic       end_discard;
  logic       end_words;
  logic [3:0] mark;

  assign boundary    = last_byte && more_words;
  assign take_data   = boundary && next_data;
  assign take_last   = boundary && next_last && status_valid;
  assign end_error   = boundary && !take_data && !take_last;
  assign end_discard = end_error && !next_status;
  assign end_words   = last_byte && !more_words;
  assign end_good    = state == S_FCS && step[1:0] == 2'd3;

  // TX_ER marks on the serial byte and the three bytes before it. On an
  // error end they cover the last four bytes sent. On a network port a bad
  // status also marks the bytes of the word before LAST that fall in the
  // last four.
  always_comb begin
    mark = '0;
    if (end_error)
      mark = 4'b1111;
    else if (!APPEND_FCS && take_last && !status_ok && state == S_DATA) begin
      mark[0] = next_end <= 2'd2;
      mark[1] = next_end <= 2'd1;
      mark[2] = next_end == 2'd0;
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
      next_data    <= 1'b0;
      next_last    <= 1'b0;
      next_status  <= 1'b0;
      status_valid <= 1'b0;
      words_done   <= 1'b0;
      bad          <= 1'b0;
      step         <= '0;
      last_byte    <= 1'b0;
      more_words   <= 1'b0;
    end else begin
      if (state == S_IDLE || state == S_DISCARD) begin
        if (gap_count != 4'hF)
          gap_count <= gap_count + 4'd1;
      end else
        gap_count <= '0;

      // Word and status slots
      if (take_head && fetch_next) begin
        next_data   <= head_word.kind == KIND_DATA;
        next_last   <= head_word.kind == KIND_LAST;
        next_status <= head_status;
        words_done  <= head_word.kind != KIND_DATA;
      end
      if (take_head && fetch_status) begin
        status_valid <= 1'b1;
        status_ok    <= head_word.data[ST_OK];
      end

      if (state == S_DATA || state == S_PAD) begin
        if (sent_count != 6'(MIN_BYTES))
          sent_count <= sent_count + 6'd1;
      end

      case (state)
        S_IDLE: begin
          step         <= '0;
          last_byte    <= 1'b0;
          more_words   <= 1'b1;
          sent_count   <= '0;
          bad          <= 1'b0;
          next_data    <= 1'b0;
          next_last    <= 1'b0;
          next_status  <= 1'b0;
          status_valid <= 1'b0;
          words_done   <= 1'b0;
          if (start)
            state <= S_PREAMBLE;
        end

        S_PREAMBLE, S_DATA: begin
          step      <= step + 3'd1;
          last_byte <= state == S_PREAMBLE ? step == 3'd6 : step[1:0] + 2'd1 == current_end;
          if (take_data || take_last) begin
            step          <= '0;
            last_byte     <= take_last && next_end == 2'd0;
            more_words    <= take_data;
            current_error <= take_last && !APPEND_FCS && !status_ok;
            next_data     <= 1'b0;
            next_last     <= 1'b0;
            bad           <= take_last && !status_ok;
            state         <= S_DATA;
          end else if (end_error) begin
            last_byte   <= 1'b0;
            event_error <= 1'b1;
            state       <= end_discard ? S_DISCARD : S_IDLE;
          end else if (end_words) begin
            step      <= '0;
            last_byte <= 1'b0;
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
          if (take_head && head_status)
            state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Word registers, rotated a byte at a time
  // Neither register loads a constant, so synthesis gives them no reset
  // input: a reset net from the state logic would hold them by the MAC,
  // while their data come from the FIFO's block RAM.
  always_ff @(posedge clk) begin
    if (take_head && fetch_next) begin
      next_payload <= head_word.data;
      next_end     <= head_word.last_bytes | {2{head_word.kind != KIND_LAST}};
    end
    if (take_data || take_last) begin
      current_data <= next_payload;
      current_end  <= next_end;
    end else if (state == S_DATA)
      current_data <= {current_data[7:0], current_data[31:8]};
  end

  // ==========================================================================
  // Serial byte stage
  // ==========================================================================
  // The byte leaves the state machine through a register, and the CRC
  // follows that register, so neither the state decode nor the byte
  // multiplexer lies in front of the CRC. FCS bytes are filled in from
  // the CRC one stage later.
  logic [7:0]  serial_byte;
  logic        serial_en;
  logic        serial_er;
  logic        serial_crc;
  logic        serial_fcs;
  logic [1:0]  serial_index;
  logic [3:0]  serial_mark;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] fcs;

  always_ff @(posedge clk) begin
    serial_byte  <= 8'h00;
    serial_crc   <= 1'b0;
    serial_fcs   <= 1'b0;
    serial_index <= step[1:0];
    case (state)
      S_PREAMBLE: serial_byte <= last_byte ? 8'hD5 : 8'h55;
      S_DATA: begin
        serial_byte <= current_data[7:0];
        serial_crc  <= 1'b1;
      end
      S_PAD:      serial_crc <= 1'b1;
      S_FCS:      serial_fcs <= 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      serial_en   <= 1'b0;
      serial_er   <= 1'b0;
      serial_mark <= '0;
    end else begin
      serial_en   <= state == S_PREAMBLE || state == S_DATA || state == S_PAD || state == S_FCS;
      serial_er   <= (state == S_DATA && current_error) || (state == S_FCS && bad);
      serial_mark <= mark;
    end
  end

  crc32_byte u_crc (
    .crc_in   (crc),
    .data     (serial_byte),
    .crc_out  (crc_next)
  );

  assign fcs = ~crc;

  always_ff @(posedge clk) begin
    if (state == S_IDLE)
      crc <= '1;
    else if (serial_crc)
      crc <= crc_next;
  end

  // ==========================================================================
  // Output delay line
  // ==========================================================================
  // Four bytes deep, so that the last four bytes of a frame can still take
  // TX_ER once its status is known.
  logic [7:0] line_byte [4];
  logic [3:0] line_en;
  logic [3:0] line_er;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_en <= '0;
      line_er <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
    end else begin
      line_en <= {line_en[2:0], serial_en};
      line_er <= {line_er[2:0] | serial_mark[3:1], serial_er | serial_mark[0]};
      tx_en   <= line_en[3];
      tx_er   <= line_er[3];
    end
  end

  always_ff @(posedge clk) begin
    line_byte[0] <= serial_fcs ? fcs[8*serial_index +: 8] : serial_byte;
    for (int i = 1; i < 4; i++)
      line_byte[i] <= line_byte[i-1];
    tx_byte <= line_byte[3];
  end

endmodule
