// ----------------------------------------------------------------------------
// rx_mac.sv : receive MAC, FCS check and word packing
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rx_mac
  import vtep_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [7:0]   rx_byte,
  input  logic         rx_dv,
  input  logic         rx_er,

  output logic         write_valid,
  output stream_word_t write_word,
  input  logic [9:0]   write_free,

  output logic         event_good,
  output logic         event_fcs,
  output logic         event_runt,
  output logic         event_oversize,
  output logic         event_rx_er,
  output logic         event_overflow
);

  localparam logic [7:0]  SFD          = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB_20E3;
  localparam int          MIN_BYTES    = 64;
  localparam int          MAX_BYTES    = 2000;

  // A frame starts only with this many free words: its LAST and STATUS
  // words plus two words of the previous frame that the free count may not
  // show yet.
  localparam int          START_FREE   = 4;
  // A DATA word is written only when LAST and STATUS still fit after it.
  localparam int          DATA_FREE    = 3;

  typedef enum logic [1:0] {
    S_WAIT_IDLE,
    S_IDLE,
    S_PREAMBLE,
    S_FRAME
  } state_t;

  state_t       state;
  (* keep *) logic         reset;
  logic [2:0]   preamble_count;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [15:0]  byte_count;
  logic         error_seen;
  logic         dropped;
  logic         truncated;
  logic [1:0]   fill;
  logic [23:0]  partial;
  logic [31:0]  held;
  logic         held_valid;
  logic         status_pending;
  logic         reached_min;
  logic         counted;        // byte_count != 0, registered
  logic         at_max;
  logic         over_max;
  logic         room_for_frame;
  logic         room_for_data;

  always_ff @(posedge clk) reset <= rst;

  crc32_byte u_crc (
    .crc_in   (crc),
    .data     (rx_byte),
    .crc_out  (crc_next)
  );

  // Free space flags, one cycle old. A frame start tolerates the two words
  // of the previous frame that they do not show yet.
  always_ff @(posedge clk) begin
    room_for_frame <= write_free >= 10'(START_FREE);
    room_for_data  <= write_free >= 10'(DATA_FREE);
  end

  // ==========================================================================
  // End of frame classification
  // ==========================================================================
  // Evaluated in the cycle after the end, while every frame register still
  // holds its final value.
  logic [6:0] error_bits;

  always_comb begin
    error_bits = '0;
    if (error_seen)
      error_bits[ST_RX_ER] = 1'b1;
    else if (!reached_min)
      error_bits[ST_RUNT] = 1'b1;
    else if (over_max)
      error_bits[ST_OVERSIZE] = 1'b1;
    else if (crc != CRC_RESIDUE)
      error_bits[ST_FCS] = 1'b1;
    else if (truncated)
      error_bits[ST_TRUNCATED] = 1'b1;
    else
      error_bits[ST_OK] = 1'b1;
  end

  // ==========================================================================
  // Frame state machine
  // ==========================================================================
  logic frame_end;
  logic store_byte;
  logic flush_held;

  assign frame_end  = state == S_FRAME && !rx_dv && counted && !dropped;
  assign flush_held = state == S_FRAME && rx_dv && held_valid && fill == 2'd0
                   && !truncated && !at_max;
  assign store_byte = state == S_FRAME && rx_dv && !dropped && !at_max
                   && !truncated && !(flush_held && !room_for_data);

  always_ff @(posedge clk) begin
    event_runt     <= 1'b0;
    event_overflow <= 1'b0;
    write_valid    <= 1'b0;

    if (reset) begin
      state          <= S_WAIT_IDLE;
      status_pending <= 1'b0;
      held_valid     <= 1'b0;
      fill           <= '0;
      truncated      <= 1'b0;
      dropped        <= 1'b0;
      error_seen     <= 1'b0;
      byte_count     <= '0;
      counted        <= 1'b0;
      preamble_count <= '0;
      reached_min    <= 1'b0;
      at_max         <= 1'b0;
      over_max       <= 1'b0;
    end else begin
      status_pending <= 1'b0;

      case (state)
        S_WAIT_IDLE: begin
          if (!rx_dv)
            state <= S_IDLE;
        end

        S_IDLE: begin
          error_seen     <= rx_er;
          preamble_count <= 3'd1;
          if (rx_dv)
            state <= S_PREAMBLE;
          if (rx_dv && rx_byte == SFD) begin
            state   <= S_FRAME;
            dropped <= !room_for_frame;
          end
          crc         <= '1;
          byte_count  <= '0;
          counted     <= 1'b0;
          reached_min <= 1'b0;
          at_max      <= 1'b0;
          over_max    <= 1'b0;
          fill       <= '0;
          held_valid <= 1'b0;
          truncated  <= 1'b0;
        end

        S_PREAMBLE: begin
          error_seen     <= error_seen || rx_er;
          preamble_count <= preamble_count + 3'd1;
          if (!rx_dv) begin
            event_runt <= 1'b1;
            state      <= S_IDLE;
          end else if (rx_byte == SFD) begin
            state   <= S_FRAME;
            dropped <= !room_for_frame;
          end else if (preamble_count == 3'd7) begin
            event_runt <= 1'b1;
            state      <= S_WAIT_IDLE;
          end
        end

        S_FRAME: begin
          if (rx_dv) begin
            error_seen <= error_seen || rx_er;
            crc        <= crc_next;
            if (byte_count != '1)
              byte_count <= byte_count + 16'd1;
            counted <= 1'b1;
            if (byte_count == 16'(MIN_BYTES - 1))
              reached_min <= 1'b1;
            if (byte_count == 16'(MAX_BYTES - 1))
              at_max <= 1'b1;
            if (byte_count == 16'(MAX_BYTES))
              over_max <= 1'b1;
          end else begin
            state <= S_IDLE;
            if (!counted)
              event_runt <= 1'b1;
            else if (dropped)
              event_overflow <= 1'b1;
            else
              status_pending <= 1'b1;
          end

          // Word packing, one full word held back until the frame goes on
          if (flush_held) begin
            if (room_for_data) begin
              write_valid           <= 1'b1;
              write_word.kind       <= KIND_DATA;
              write_word.last_bytes <= 2'd3;
              write_word.data       <= held;
              held_valid            <= 1'b0;
            end else
              truncated <= 1'b1;
          end

          if (store_byte) begin
            fill <= fill + 2'd1;
            case (fill)
              2'd0: partial[7:0]   <= rx_byte;
              2'd1: partial[15:8]  <= rx_byte;
              2'd2: partial[23:16] <= rx_byte;
              default: begin
                held       <= {rx_byte, partial};
                held_valid <= 1'b1;
              end
            endcase
          end

          if (frame_end) begin
            write_valid           <= 1'b1;
            write_word.kind       <= KIND_LAST;
            write_word.last_bytes <= (fill == 2'd0) ? 2'd3 : fill - 2'd1;
            write_word.data       <= (fill == 2'd0) ? held : {8'h00, partial};
            held_valid            <= 1'b0;
          end
        end

        default: state <= S_IDLE;
      endcase

      if (status_pending) begin
        write_valid           <= 1'b1;
        write_word.kind       <= KIND_STATUS;
        write_word.last_bytes <= 2'd0;
        write_word.data       <= {byte_count, 9'd0, error_bits};
        event_runt            <= error_bits[ST_RUNT];
        event_overflow        <= error_bits[ST_TRUNCATED];
      end
    end
  end

  // The status events have one source each, kept out of the state machine
  // so that their flip-flops take no share of its reset and strobe logic.
  always_ff @(posedge clk) begin
    event_good     <= !reset && status_pending && error_bits[ST_OK];
    event_fcs      <= !reset && status_pending && error_bits[ST_FCS];
    event_oversize <= !reset && status_pending && error_bits[ST_OVERSIZE];
    event_rx_er    <= !reset && status_pending && error_bits[ST_RX_ER];
  end

endmodule
