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
  output logic         event_overflow,
  output logic         event_unwritten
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
  logic [7:0]   in_byte;
  logic         in_dv;
  logic         in_er;
  logic         in_sfd_low;
  logic         in_sfd_high;
  logic [2:0]   preamble_count;
  logic         preamble_last;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic         crc_match;
  logic [15:0]  byte_count;
  logic         count_full;
  logic         error_seen;
  logic         dropped;
  logic         truncated;
  logic         counted;
  logic         accepting;
  logic         frame_open;
  logic [1:0]   fill;
  logic [23:0]  partial;
  logic [31:0]  held;
  logic         held_valid;
  logic         status_pending;
  logic         reached_min;
  logic         byte_is_min;
  logic         byte_is_limit;
  logic         byte_is_over;
  logic         over_max;
  logic         room_for_frame;
  logic         room_for_data;
  logic         runt_seen;
  logic         overflow_seen;

  always_ff @(posedge clk) reset <= rst;

  // Input register
  // The port's pin registers can be placed far from the MAC, so their bits
  // enter a register of the MAC before any logic. The SFD compare is split
  // by nibble so that it takes one LUT on the way.
  always_ff @(posedge clk) begin
    in_byte     <= rx_byte;
    in_dv       <= rx_dv;
    in_er       <= rx_er;
    in_sfd_low  <= rx_byte[3:0] == SFD[3:0];
    in_sfd_high <= rx_byte[7:4] == SFD[7:4];
  end

  crc32_byte u_crc (
    .crc_in   (crc),
    .data     (in_byte),
    .crc_out  (crc_next)
  );

  // The residue compare is registered. The cycle after a frame's last byte
  // holds the final CRC, so the flag is valid with the STATUS word.
  always_ff @(posedge clk) crc_match <= crc == CRC_RESIDUE;

  // Free space flags, one cycle old. A frame start tolerates the two words
  // of the previous frame that they do not show yet.
  always_ff @(posedge clk) begin
    room_for_frame <= write_free >= 10'(START_FREE);
    room_for_data  <= write_free >= 10'(DATA_FREE);
  end

  // Length compares, one cycle early. In a frame every cycle carries a byte,
  // so the count a cycle before is the present count less one. Outside a
  // frame the flags are cleared, which also covers the first byte, whose
  // count was not advanced in the cycle before.
  always_ff @(posedge clk) begin
    byte_is_min   <= state == S_FRAME && byte_count == 16'(MIN_BYTES - 2);
    byte_is_limit <= state == S_FRAME && byte_count == 16'(MAX_BYTES - 2);
    byte_is_over  <= state == S_FRAME && byte_count == 16'(MAX_BYTES - 1);
  end

  // ==========================================================================
  // End of frame classification
  // ==========================================================================
  // Every frame flag but the CRC is final in the frame's end cycle. They are
  // sorted into classes there, and the CRC flag completes the class in the
  // cycle of the STATUS word.
  logic       class_rx_er;
  logic       class_runt;
  logic       class_oversize;
  logic       class_checked;
  logic       class_whole;
  logic       class_truncated;
  logic [6:0] error_bits;

  always_ff @(posedge clk) begin
    class_rx_er     <= error_seen;
    class_runt      <= !error_seen && !reached_min;
    class_oversize  <= !error_seen && reached_min && over_max;
    class_checked   <= !error_seen && reached_min && !over_max;
    class_whole     <= !error_seen && reached_min && !over_max && !truncated;
    class_truncated <= !error_seen && reached_min && !over_max && truncated;
  end

  always_comb begin
    error_bits               = '0;
    error_bits[ST_RX_ER]     = class_rx_er;
    error_bits[ST_RUNT]      = class_runt;
    error_bits[ST_OVERSIZE]  = class_oversize;
    error_bits[ST_FCS]       = class_checked && !crc_match;
    error_bits[ST_TRUNCATED] = class_truncated && crc_match;
    error_bits[ST_OK]        = class_whole && crc_match;
  end

  // ==========================================================================
  // Frame state machine
  // ==========================================================================
  // accepting: in a frame that still takes bytes (not dropped, truncated or
  //            at the length limit)
  // counted: in a frame that has bytes
  // frame_open: counted and not dropped
  // A held word always has fill zero, so fill need not be checked with it.
  logic frame_end;
  logic store_byte;
  logic flush_held;
  logic frame_start;

  assign frame_start = in_dv && in_sfd_low && in_sfd_high
                    && (state == S_IDLE || state == S_PREAMBLE);
  assign frame_end   = frame_open && !in_dv;
  assign flush_held  = accepting && in_dv && held_valid;
  assign store_byte  = accepting && in_dv && !(held_valid && !room_for_data);

  always_ff @(posedge clk) begin
    runt_seen      <= 1'b0;
    overflow_seen  <= 1'b0;

    if (reset) begin
      state          <= S_WAIT_IDLE;
      status_pending <= 1'b0;
      truncated      <= 1'b0;
      dropped        <= 1'b0;
      counted        <= 1'b0;
      accepting      <= 1'b0;
      frame_open     <= 1'b0;
      error_seen     <= 1'b0;
      preamble_count <= '0;
      preamble_last  <= 1'b0;
      reached_min    <= 1'b0;
      over_max       <= 1'b0;
    end else begin
      status_pending <= 1'b0;

      if (frame_start) begin
        dropped   <= !room_for_frame;
        accepting <= room_for_frame;
      end

      case (state)
        S_WAIT_IDLE: begin
          if (!in_dv)
            state <= S_IDLE;
        end

        S_IDLE: begin
          error_seen     <= in_er;
          preamble_count <= 3'd1;
          preamble_last  <= 1'b0;
          if (in_dv)
            state <= S_PREAMBLE;
          if (frame_start)
            state <= S_FRAME;
          counted     <= 1'b0;
          reached_min <= 1'b0;
          over_max    <= 1'b0;
          truncated   <= 1'b0;
        end

        S_PREAMBLE: begin
          error_seen     <= error_seen || in_er;
          preamble_count <= preamble_count + 3'd1;
          preamble_last  <= preamble_count == 3'd6;
          if (!in_dv) begin
            runt_seen <= 1'b1;
            state     <= S_IDLE;
          end else if (frame_start) begin
            state <= S_FRAME;
          end else if (preamble_last) begin
            runt_seen <= 1'b1;
            state     <= S_WAIT_IDLE;
          end
        end

        S_FRAME: begin
          if (in_dv) begin
            error_seen <= error_seen || in_er;
            counted    <= 1'b1;
            frame_open <= !dropped;
            if (byte_is_min)
              reached_min <= 1'b1;
            if (byte_is_limit)
              accepting <= 1'b0;
            if (byte_is_over)
              over_max <= 1'b1;
          end else begin
            state      <= S_IDLE;
            accepting  <= 1'b0;
            frame_open <= 1'b0;
            if (!counted)
              runt_seen <= 1'b1;
            else if (dropped)
              overflow_seen <= 1'b1;
            else
              status_pending <= 1'b1;
          end

          if (flush_held && !room_for_data) begin
            truncated <= 1'b1;
            accepting <= 1'b0;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // CRC and byte count
  // Both are loaded in the idle state before every frame, so they need no
  // reset. The count stops at its largest value.
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      crc        <= '1;
      byte_count <= '0;
      count_full <= 1'b0;
    end else if (state == S_FRAME && in_dv) begin
      crc <= crc_next;
      if (!count_full)
        byte_count <= byte_count + 16'd1;
      if (byte_count == 16'hFFFE)
        count_full <= 1'b1;
    end
  end

  // Word packing
  // One full word is held back until the frame goes on. Fill and the held
  // flag clear when RX_DV falls, which ends every frame.
  always_ff @(posedge clk) begin
    if (reset || !in_dv) begin
      fill       <= '0;
      held_valid <= 1'b0;
    end else if (accepting) begin
      if (held_valid)
        held_valid <= !room_for_data;
      else if (fill == 2'd3)
        held_valid <= 1'b1;
      if (store_byte)
        fill <= fill + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (store_byte) begin
      case (fill)
        2'd0:    partial[7:0]   <= in_byte;
        2'd1:    partial[15:8]  <= in_byte;
        2'd2:    partial[23:16] <= in_byte;
        default: held           <= {in_byte, partial};
      endcase
    end
  end

  // ==========================================================================
  // FIFO write
  // ==========================================================================
  // The word is loaded in every cycle and qualified by write_valid alone, so
  // the strobe logic stays out of the data path. Once a frame has stored a
  // byte, a held word means fill is zero and the reverse, so held_valid
  // selects the DATA and LAST contents and fill less one is the LAST count.
  always_ff @(posedge clk) begin
    write_valid <= !reset
                && (status_pending || frame_end || (flush_held && room_for_data));

    if (status_pending) begin
      write_word.kind       <= KIND_STATUS;
      write_word.last_bytes <= 2'd0;
      write_word.data       <= {byte_count, 9'd0, error_bits};
    end else begin
      write_word.kind       <= frame_end ? KIND_LAST : KIND_DATA;
      write_word.last_bytes <= fill - 2'd1;
      write_word.data       <= held_valid ? held : {8'h00, partial};
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  // Each event has one flip-flop of its own, outside the state machine's
  // reset and strobe logic. A runt or overflow found by the state machine
  // leaves a cycle after it is found, in step with the STATUS word's events,
  // so the two never fall in the same cycle. event_unwritten marks a frame
  // after its SFD that ends without a word, in step with its event.
  logic unwritten_seen;

  always_ff @(posedge clk) begin
    unwritten_seen <= !reset && state == S_FRAME && !in_dv && (!counted || dropped);
  end

  always_ff @(posedge clk) begin
    event_good      <= !reset && status_pending && error_bits[ST_OK];
    event_fcs       <= !reset && status_pending && error_bits[ST_FCS];
    event_oversize  <= !reset && status_pending && error_bits[ST_OVERSIZE];
    event_rx_er     <= !reset && status_pending && error_bits[ST_RX_ER];
    event_runt      <= runt_seen
                    || (!reset && status_pending && error_bits[ST_RUNT]);
    event_overflow  <= overflow_seen
                    || (!reset && status_pending && error_bits[ST_TRUNCATED]);
    event_unwritten <= unwritten_seen;
  end

endmodule
