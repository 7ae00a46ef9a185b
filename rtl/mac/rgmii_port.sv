// ----------------------------------------------------------------------------
// rgmii_port.sv : one RGMII port, MACs, FIFOs and port state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rgmii_port
  import vtep_pkg::*;
#(
  parameter bit APPEND_FCS     = 1'b0,
  parameter int PORT_UP_CYCLES = 100_000
) (
  input  logic         rxc,
  input  logic         rx_ctl,
  input  logic [3:0]   rxd,
  output logic         txc,
  output logic         tx_ctl,
  output logic [3:0]   txd,
  output logic         phy_rst_n,

  input  logic         osc_clk,
  input  logic         rst_async_n,
  input  logic         phy_release,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         core_clk,
  input  logic         core_rst,

  output stream_word_t rx_word,
  output logic         rx_valid,
  input  logic         rx_ready,
  input  stream_word_t tx_word,
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic         tx_source_rst,

  input  logic         flush,
  input  logic [6:0]   rx_delay,
  output logic         port_up,
  output port_events_t events
);

  // ==========================================================================
  // Port-local resets
  // ==========================================================================
  // The shared resets cross the die to eight ports, so each port takes its
  // own synchronized copies and drives its logic from them.
  logic tx_rst_local;
  logic core_rst_local;
  (* keep *) logic tx_source_rst_q;

  reset_sync u_tx_reset_local (
    .clk        (tx_clk),
    .rst_async  (tx_rst),
    .rst        (tx_rst_local)
  );

  reset_sync u_core_reset_local (
    .clk        (core_clk),
    .rst_async  (core_rst),
    .rst        (core_rst_local)
  );

  always_ff @(posedge core_clk) tx_source_rst_q <= tx_source_rst;

  localparam int START_WORDS   = 8;
  localparam int RX_DELAY_TAPS = 0;

  // Registers between the DDR cells and the MACs in each direction. The
  // port's FIFO EBR and MAC logic can be placed far from its pins, so the
  // pin bits cross that distance in three register steps.
  localparam int PIN_STAGES    = 3;

  // ==========================================================================
  // Receive delay control
  // ==========================================================================
  // The DELAYF cells have no clock, so each tap is one MOVE pulse with
  // DIRECTION held steady for a whole phase before, during and after it.
  // LOADN returns the cells to RX_DELAY_TAPS in the global reset.
  localparam int DELAY_PHASE_CYCLES = 4;

  typedef enum logic [1:0] {
    DELAY_IDLE,
    DELAY_SETUP,
    DELAY_PULSE,
    DELAY_HOLD
  } delay_state_t;

  delay_state_t delay_state;
  logic [1:0]   delay_wait;
  logic [6:0]   delay_taps;
  logic         delay_load_n;
  logic         delay_move;
  logic         delay_direction;
  logic         delay_moving;

  assign delay_moving = delay_state != DELAY_IDLE || delay_taps != rx_delay;

  always_ff @(posedge core_clk) begin
    if (core_rst_local) begin
      delay_state     <= DELAY_IDLE;
      delay_wait      <= '0;
      delay_taps      <= 7'(RX_DELAY_TAPS);
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_load_n <= 1'b1;
      delay_wait   <= delay_wait - 2'd1;

      unique case (delay_state)
        DELAY_IDLE:
          if (delay_taps != rx_delay) begin
            delay_state     <= DELAY_SETUP;
            delay_wait      <= 2'(DELAY_PHASE_CYCLES - 1);
            delay_direction <= rx_delay < delay_taps;
          end
        DELAY_SETUP:
          if (delay_wait == '0) begin
            delay_state <= DELAY_PULSE;
            delay_wait  <= 2'(DELAY_PHASE_CYCLES - 1);
            delay_move  <= 1'b1;
          end
        DELAY_PULSE:
          if (delay_wait == '0) begin
            delay_state <= DELAY_HOLD;
            delay_wait  <= 2'(DELAY_PHASE_CYCLES - 1);
            delay_move  <= 1'b0;
            delay_taps  <= delay_direction ? delay_taps - 7'd1 : delay_taps + 7'd1;
          end
        DELAY_HOLD:
          if (delay_wait == '0) begin
            delay_state     <= delay_taps != rx_delay ? DELAY_SETUP : DELAY_IDLE;
            delay_wait      <= 2'(DELAY_PHASE_CYCLES - 1);
            delay_direction <= delay_taps != rx_delay ? rx_delay < delay_taps
                                                      : delay_direction;
          end
        default:
          delay_state <= DELAY_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Receive pins
  // ==========================================================================
  // The PHY's internal delay centres RXC in the data eye, so the delay
  // starts at RX_DELAY_TAPS until the board's clock insertion is known.
  logic [4:0] pin_delayed;
  logic [4:0] pin_rise;
  logic [4:0] pin_fall;

  for (genvar i = 0; i < 5; i++) begin : g_rx_pin
    ecp5_delay #(
      .VALUE  (RX_DELAY_TAPS)
    ) u_delay (
      .d          (i < 4 ? rxd[i % 4] : rx_ctl),
      .load_n     (delay_load_n),
      .move       (delay_move),
      .direction  (delay_direction),
      .q          (pin_delayed[i])
    );

    ecp5_iddr u_iddr (
      .clk     (rxc),
      .d       (pin_delayed[i]),
      .q_rise  (pin_rise[i]),
      .q_fall  (pin_fall[i])
    );
  end

  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;
  logic [9:0] rx_pipe [PIN_STAGES];

  always_ff @(posedge rxc) begin
    rx_pipe[0] <= {pin_rise[4] ^ pin_fall[4], pin_rise[4], pin_fall[3:0], pin_rise[3:0]};
    for (int s = 1; s < PIN_STAGES; s++)
      rx_pipe[s] <= rx_pipe[s-1];
  end

  assign {rx_er, rx_dv, rx_byte} = rx_pipe[PIN_STAGES-1];

  // ==========================================================================
  // Receive resets
  // ==========================================================================
  // The global receive reset keeps the clock check and event counts. The
  // receive drain halts the MAC from the core domain, and the FIFO's write
  // side is reset with its read side.
  logic rx_global_rst;
  logic rx_start_rst;
  logic rx_mac_rst;
  logic rx_write_rst;

  // The FIFO's reset is registered beside it, because the port state and
  // the local core reset come from logic by the pins while the FIFO's EBR
  // may lie across the device. The write side's reset synchronizer takes a
  // kept copy of its own, so the crossing starts by the pins.
  (* keep *) logic rx_fifo_reset;
  (* keep *) logic rx_write_flush;
  (* keep *) logic rx_halt;

  reset_sync u_rx_global_reset (
    .clk        (rxc),
    .rst_async  (!rst_async_n),
    .rst        (rx_global_rst)
  );

  // The halt resets the frame start check and the MAC at once, with or
  // without receive clock edges. The MAC takes its reset through a register
  // of its own and sees each byte four cycles after the check, so it is
  // released three cycles later, and both take up the stream at one byte.
  reset_sync u_rx_start_reset (
    .clk        (rxc),
    .rst_async  (!rst_async_n || rx_halt),
    .rst        (rx_start_rst)
  );

  reset_sync u_rx_mac_reset (
    .clk        (rxc),
    .rst_async  (rx_start_rst),
    .rst        (rx_mac_rst)
  );

  reset_sync u_rx_write_reset (
    .clk        (rxc),
    .rst_async  (!rst_async_n || rx_write_flush),
    .rst        (rx_write_rst)
  );

  // ==========================================================================
  // Port state
  // ==========================================================================
  // The port is held down while its PHY is in reset or its delay moves.
  logic link_down;
  logic phy_ready;
  logic hold_down;

  sync_bit u_phy_ready (
    .clk  (core_clk),
    .rst  (core_rst_local),
    .d    (phy_rst_n),
    .q    (phy_ready)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst_local)
      hold_down <= 1'b1;
    else
      hold_down <= flush || !phy_ready || delay_moving;
  end

  port_monitor #(
    .PORT_UP_CYCLES (PORT_UP_CYCLES)
  ) u_monitor (
    .rx_clk     (rxc),
    .rx_rst     (rx_global_rst),
    .rx_nibble  (rx_byte[3:0]),
    .rx_dv      (rx_dv),
    .rx_er      (rx_er),
    .core_clk   (core_clk),
    .core_rst         (core_rst_local),
    .flush      (hold_down),
    .port_up    (port_up),
    .link_down  (link_down)
  );

  // ==========================================================================
  // Receive MAC and FIFO
  // ==========================================================================
  logic         rx_write_valid;
  logic         rx_write_enable;
  stream_word_t rx_write_word;
  logic [9:0]   rx_write_free;
  logic [5:0]   rx_event;
  logic         rx_unwritten;
  logic         rx_fifo_valid;
  stream_word_t rx_fifo_word;
  logic         rx_fifo_ready;

  rx_mac u_rx_mac (
    .clk              (rxc),
    .rst              (rx_mac_rst),
    .rx_byte          (rx_byte),
    .rx_dv            (rx_dv),
    .rx_er            (rx_er),
    .write_valid      (rx_write_valid),
    .write_word       (rx_write_word),
    .write_free       (rx_write_free),
    .event_good       (rx_event[0]),
    .event_fcs        (rx_event[1]),
    .event_runt       (rx_event[2]),
    .event_oversize   (rx_event[3]),
    .event_rx_er      (rx_event[4]),
    .event_overflow   (rx_event[5]),
    .event_unwritten  (rx_unwritten)
  );

  logic [9:0] rx_fifo_count;
  logic       rx_fifo_more;

  // The MAC takes up its reset a cycle late, so the words and events it has
  // registered are gated here by the reset itself. A halt with the receive
  // clock stopped then lets none of them leave when the clock starts again.
  assign rx_write_enable = rx_write_valid && !rx_mac_rst;

  cdc_fifo #(
    .WIDTH  (36),
    .DEPTH  (512)
  ) u_rx_fifo (
    .write_clk    (rxc),
    .write_rst    (rx_write_rst),
    .write_valid  (rx_write_enable),
    .write_data   (rx_write_word),
    .write_mark   (1'b0),
    .write_ready  (),
    .write_free   (rx_write_free),
    .read_clk     (core_clk),
    .read_rst     (rx_fifo_reset),
    .read_valid   (rx_fifo_valid),
    .read_data    (rx_fifo_word),
    .read_ready   (rx_fifo_ready),
    .read_mark    (1'b0),
    .read_count   (rx_fifo_count),
    .read_marked  (),
    .read_more    (rx_fifo_more)
  );

  // ==========================================================================
  // Frame start check
  // ==========================================================================
  // A frame cut by the halt is closed by the drain even when none of its
  // words reached the FIFO, as when the receive clock stops within its
  // first dozen bytes. This check applies the MAC's preamble and SFD rules
  // to the input cells' outputs, four bytes ahead of the MAC, and counts
  // the frames that the MAC will take. A frame counts as ended when its
  // STATUS word reaches the write pointer that the read side sees, or when
  // the MAC ends it without a word.
  //
  // The SFD reaches a register only at the second edge after it, so a run
  // whose seventh byte is preamble is taken as begun until its next byte is
  // seen. A clock that stops right after the SFD then still leaves a frame
  // to close, and a run whose next byte is no SFD drops the flag again.
  typedef enum logic [1:0] {
    START_WAIT_IDLE,
    START_IDLE,
    START_PREAMBLE,
    START_FRAME
  } start_state_t;

  start_state_t start_state;
  logic [2:0]   start_count;
  logic         start_last;
  logic         early_dv;
  logic         early_start;
  logic         early_pending;
  logic         status_written;
  logic [1:0]   frames_begun;
  logic [1:0]   frames_ended;
  logic [1:0]   frames_ended_next;
  logic         frame_begun_rx;

  assign early_dv    = pin_rise[4];
  assign early_start = early_dv && !rx_start_rst
                    && pin_rise[3:0] == 4'h5 && pin_fall[3:0] == 4'hD
                    && (start_state == START_IDLE || start_state == START_PREAMBLE);
  assign early_pending = early_dv && !rx_start_rst && !early_start
                      && start_state == START_PREAMBLE && start_count == 3'd6;

  always_ff @(posedge rxc) begin
    if (rx_start_rst) begin
      start_state <= START_WAIT_IDLE;
      start_count <= '0;
      start_last  <= 1'b0;
    end else begin
      unique case (start_state)
        START_WAIT_IDLE:
          if (!early_dv)
            start_state <= START_IDLE;
        START_IDLE: begin
          start_count <= 3'd1;
          start_last  <= 1'b0;
          if (early_start)
            start_state <= START_FRAME;
          else if (early_dv)
            start_state <= START_PREAMBLE;
        end
        START_PREAMBLE: begin
          start_count <= start_count + 3'd1;
          start_last  <= start_count == 3'd6;
          if (!early_dv)
            start_state <= START_IDLE;
          else if (early_start)
            start_state <= START_FRAME;
          else if (start_last)
            start_state <= START_WAIT_IDLE;
        end
        default:
          if (!early_dv)
            start_state <= START_IDLE;
      endcase
    end
  end

  // Frame counts
  // A STATUS word is written in the cycle after write_valid and its pointer
  // leaves a cycle later, when the count takes it. Both counts clear with
  // the FIFO's write side, and the halt leaves them as they are.
  assign frames_ended_next = frames_ended + 2'(status_written) + 2'(rx_unwritten && !rx_mac_rst);

  always_ff @(posedge rxc or posedge rx_write_rst) begin
    if (rx_write_rst) begin
      status_written <= 1'b0;
      frames_begun   <= '0;
      frames_ended   <= '0;
      frame_begun_rx <= 1'b0;
    end else begin
      status_written <= rx_write_enable && rx_write_word.kind == KIND_STATUS;
      frames_begun   <= frames_begun + 2'(early_start);
      frames_ended   <= frames_ended_next;
      frame_begun_rx <= early_start || early_pending || frames_begun != frames_ended_next;
    end
  end

`ifndef SYNTHESIS
  // The check must see every frame start of the MAC four cycles ahead.
  logic [3:0] start_trail;

  always_ff @(posedge rxc) begin
    start_trail <= {start_trail[2:0], early_start};
    if (!rx_mac_rst && !u_rx_mac.reset && start_trail[3] != u_rx_mac.frame_start)
      $error("rgmii_port %m: frame start check %0d, MAC %0d", start_trail[3], u_rx_mac.frame_start);
  end
`endif

  // ==========================================================================
  // Receive drain
  // ==========================================================================
  // At port down the MAC runs on for HALT_CYCLES, so a frame whose last byte
  // reached the pins before the port went down still has its STATUS word
  // written. The drain then halts the MAC, which stops it at once even with
  // the receive clock stopped. The FIFO is read out before it is reset, so
  // every frame whose STATUS word was written leaves whole. A frame still
  // open at the reader, or begun with no word read, is then closed with an
  // aborted STATUS word, and FIFO words that arrive after that are flushed.
  //
  // A halted MAC writes nothing, but a pointer written at the receive edge
  // before a clock stop leaves at the next edge. The drain trusts an empty
  // count SETTLE_CYCLES after the halt, which covers that edge down to a
  // receive clock of about 4 MHz. The flush then holds both sides in reset
  // for FLUSH_CYCLES at least, so the write side is reset even when the
  // port is up again by then.
  localparam int HALT_CYCLES   = 8;
  localparam int SETTLE_CYCLES = 32;
  localparam int FLUSH_CYCLES  = 16;

  // The frame flag takes BEGUN_DELAY cycles more than its synchronizer, so
  // that when a STATUS word leaves at a late receive edge the flag falls
  // only after the word is in the count (5 cycles at least) and before the
  // reader can have taken it (8 cycles at most).
  localparam int BEGUN_DELAY   = 6;

  if (HALT_CYCLES > 8 || SETTLE_CYCLES > 64 || FLUSH_CYCLES > 16) begin : g_count_check
    $error("HALT_CYCLES, SETTLE_CYCLES or FLUSH_CYCLES exceeds its counter");
  end

  // An empty FIFO is drained within the time the port needs to come up
  // again, so the receive path runs when port_up is seen.
  if (PORT_UP_CYCLES < HALT_CYCLES + SETTLE_CYCLES + FLUSH_CYCLES + 2) begin : g_check
    $error("PORT_UP_CYCLES must be at least HALT_CYCLES + SETTLE_CYCLES + FLUSH_CYCLES + 2");
  end

  typedef enum logic [1:0] {
    RX_RUN,
    RX_DRAIN,
    RX_CLOSE,
    RX_FLUSH
  } rx_state_t;

  (* keep *) logic core_reset;
  (* keep *) logic port_up_rx;
  rx_state_t       rx_state;
  rx_state_t       rx_state_next;
  logic [3:0]      halt_count;
  logic [6:0]      settle_count;
  logic [4:0]      flush_count;
  logic            rx_fifo_empty;
  logic            rx_drained;
  logic            rx_pass;
  logic            frame_open;
  logic            frame_begun_sync;
  logic [BEGUN_DELAY-1:0] frame_begun_delay;
  logic            frame_begun;
  logic            abort_pending;

  always_ff @(posedge core_clk) core_reset <= core_rst_local;

  // The drain takes the port state through a kept register of its own
  // beside the FIFO's read side, because port_up also goes to the register
  // block, the host queues and the return path across the device.
  always_ff @(posedge core_clk) port_up_rx <= port_up && !core_rst_local;

  sync_bit u_frame_begun (
    .clk  (core_clk),
    .rst  (core_rst_local),
    .d    (frame_begun_rx),
    .q    (frame_begun_sync)
  );

  always_ff @(posedge core_clk)
    frame_begun_delay <= {frame_begun_delay[BEGUN_DELAY-2:0], frame_begun_sync};

  assign frame_begun = frame_begun_delay[BEGUN_DELAY-1];

  // Wait counters
  // Each counter is held at its start outside its own phase and stops when
  // its top bit sets, so the state logic reads that bit alone. The empty
  // flag is a cycle old, which is safe because the count only falls once
  // the drain has settled.
  always_ff @(posedge core_clk) begin
    if (rx_state != RX_DRAIN)
      halt_count <= 4'(8 - HALT_CYCLES);
    else if (!halt_count[3])
      halt_count <= halt_count + 4'd1;

    if (rx_state != RX_DRAIN || !rx_halt)
      settle_count <= 7'(64 - SETTLE_CYCLES);
    else if (!settle_count[6])
      settle_count <= settle_count + 7'd1;

    if (rx_state != RX_FLUSH)
      flush_count <= 5'(16 - FLUSH_CYCLES);
    else if (!flush_count[4])
      flush_count <= flush_count + 5'd1;

    rx_fifo_empty <= rx_fifo_count == '0;
  end

  assign rx_drained = rx_state == RX_DRAIN && settle_count[6] && rx_fifo_empty;

  always_comb begin
    rx_state_next = rx_state;
    unique case (rx_state)
      RX_RUN:
        if (!port_up_rx)
          rx_state_next = RX_DRAIN;
      RX_DRAIN:
        if (rx_drained)
          rx_state_next = frame_open || frame_begun ? RX_CLOSE : RX_FLUSH;
      RX_CLOSE:
        if (rx_ready)
          rx_state_next = RX_FLUSH;
      default:
        if (flush_count[4] && port_up_rx)
          rx_state_next = RX_RUN;
    endcase
    if (core_rst_local)
      rx_state_next = RX_FLUSH;
  end

  always_ff @(posedge core_clk) begin
    rx_state       <= rx_state_next;
    rx_halt        <= rx_state_next != RX_RUN
                   && (rx_state_next != RX_DRAIN || rx_halt || halt_count[3]);
    rx_fifo_reset  <= rx_state_next == RX_FLUSH;
    rx_write_flush <= rx_state_next == RX_FLUSH;
    rx_pass        <= rx_state_next == RX_RUN || rx_state_next == RX_DRAIN;
    abort_pending  <= rx_state_next == RX_CLOSE;
  end

  // ==========================================================================
  // Abort insertion
  // ==========================================================================
  // A DATA word leaves only once a word lies behind it, so a reader may
  // count on at least one byte after every DATA word. The MAC writes a DATA
  // word only when the frame's next byte has come, so this holds for every
  // frame that the MAC ends. A frame that the drain ends has no word behind
  // its last one: once the drain has settled, that word leaves as a LAST
  // word of four bytes. The closing STATUS word carries the bytes delivered
  // so far, zero for a frame that the reader has not opened.
  logic [15:0] delivered;
  logic        abort_event;
  logic        rx_settled;
  logic        rx_cut_word;
  logic        rx_head_ok;

  assign rx_settled    = rx_state == RX_DRAIN && settle_count[6];
  assign rx_cut_word   = rx_fifo_word.kind == KIND_DATA && !rx_fifo_more;
  assign rx_head_ok    = !rx_cut_word || rx_settled;
  assign rx_valid      = abort_pending || (rx_fifo_valid && rx_pass && rx_head_ok);
  assign rx_fifo_ready = rx_ready && rx_pass && rx_head_ok;

  always_comb begin
    rx_word = rx_fifo_word;
    if (rx_cut_word) begin
      rx_word.kind       = KIND_LAST;
      rx_word.last_bytes = 2'd3;
    end
    if (abort_pending) begin
      rx_word.kind       = KIND_STATUS;
      rx_word.last_bytes = 2'd0;
      rx_word.data       = {delivered, 16'(1 << ST_ABORTED)};
    end
  end

  always_ff @(posedge core_clk) begin
    abort_event <= 1'b0;
    if (core_reset) begin
      frame_open <= 1'b0;
      delivered  <= '0;
    end else if (abort_pending) begin
      if (rx_ready) begin
        frame_open  <= 1'b0;
        delivered   <= '0;
        abort_event <= 1'b1;
      end
    end else if (rx_valid && rx_ready) begin
      frame_open <= rx_word.kind != KIND_STATUS;
      case (rx_word.kind)
        KIND_DATA:   delivered <= delivered + 16'd4;
        KIND_LAST:   delivered <= delivered + 16'(rx_word.last_bytes) + 16'd1;
        default:     delivered <= '0;
      endcase
    end
  end

  // ==========================================================================
  // Transmit FIFO and MAC
  // ==========================================================================
  logic         fifo_head_valid;
  stream_word_t fifo_head_word;
  logic         fifo_head_ready;
  logic [9:0]   fifo_read_count;
  logic         fifo_frame_ready;
  logic         tx_head_valid;
  stream_word_t tx_head_word;
  logic         tx_head_ready;
  logic [9:0]   tx_read_count;
  logic         tx_frame_ready;
  logic [7:0]   tx_byte;
  logic         tx_en;
  logic         tx_er;
  logic [1:0]   tx_event;

  // A reset of the writer alone would leave its frame open in the FIFO, and
  // the MAC would then discard the next frame as that frame's rest, so the
  // open frame is closed here with an aborted status.
  logic         tx_open;
  logic         tx_write_valid;
  logic         tx_write_ready;
  stream_word_t tx_write_word;

  always_ff @(posedge core_clk) begin
    if (core_rst_local)
      tx_open <= 1'b0;
    else if (tx_write_valid && tx_write_ready)
      tx_open <= tx_write_word.kind != KIND_STATUS;
  end

  assign tx_write_valid = tx_source_rst_q ? tx_open : tx_valid;
  assign tx_write_word  = tx_source_rst_q ? '{kind: KIND_STATUS, last_bytes: 2'd0, data: 32'(1) << ST_ABORTED}
                                        : tx_word;
  assign tx_ready       = !tx_source_rst_q && tx_write_ready;

  cdc_fifo #(
    .WIDTH  (36),
    .DEPTH  (512)
  ) u_tx_fifo (
    .write_clk    (core_clk),
    .write_rst    (core_rst_local),
    .write_valid  (tx_write_valid),
    .write_data   (tx_write_word),
    .write_mark   (tx_write_word.kind == KIND_STATUS),
    .write_ready  (tx_write_ready),
    .write_free   (),
    .read_clk     (tx_clk),
    .read_rst     (tx_rst_local),
    .read_valid   (fifo_head_valid),
    .read_data    (fifo_head_word),
    .read_ready   (fifo_head_ready),
    .read_mark    (fifo_head_word.kind == KIND_STATUS),
    .read_count   (fifo_read_count),
    .read_marked  (fifo_frame_ready),
    .read_more    ()
  );

  // Transmit head stage
  // The FIFO's output registers and the MAC can be placed far apart, and
  // the MAC's ready used to reach the FIFO's queue enables in the cycle
  // that the FIFO's valid reached the MAC. The stage between them turns
  // that loop into single crossings. The MAC takes a word every fourth
  // cycle at most, so a stage at half rate serves. Its word still counts
  // toward the MAC's start threshold. The FIFO's whole-frame flag needs no
  // such term, because a frame starts only from a word other than STATUS in
  // the stage, with its own STATUS word still in the FIFO.
  stream_hold #(.WIDTH($bits(stream_word_t))) u_tx_head_stage (
    .clk        (tx_clk),
    .rst        (tx_rst_local),
    .in_data    (fifo_head_word),
    .in_valid   (fifo_head_valid),
    .in_ready   (fifo_head_ready),
    .out_data   (tx_head_word),
    .out_valid  (tx_head_valid),
    .out_ready  (tx_head_ready)
  );

  assign tx_read_count  = fifo_read_count + 10'(tx_head_valid);
  assign tx_frame_ready = fifo_frame_ready;

  tx_mac #(
    .APPEND_FCS   (APPEND_FCS),
    .START_WORDS  (START_WORDS)
  ) u_tx_mac (
    .clk          (tx_clk),
    .rst          (tx_rst_local),
    .head_valid   (tx_head_valid),
    .head_word    (tx_head_word),
    .head_ready   (tx_head_ready),
    .read_count   (tx_read_count),
    .frame_ready  (tx_frame_ready),
    .tx_byte      (tx_byte),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .event_frame  (tx_event[0]),
    .event_error  (tx_event[1])
  );

  // ==========================================================================
  // Transmit pins
  // ==========================================================================
  // The MAC's output registers are the first of the PIN_STAGES steps. The
  // control bits are reset with the MAC, so the pins stay idle in reset.
  logic [7:0] pin_byte;
  logic       pin_en;
  logic       pin_ctl_fall;
  logic [7:0] tx_byte_pipe [1:PIN_STAGES-1];
  logic [1:0] tx_ctl_pipe  [1:PIN_STAGES-1];

  always_ff @(posedge tx_clk) begin
    tx_byte_pipe[1] <= tx_byte;
    for (int s = 2; s < PIN_STAGES; s++)
      tx_byte_pipe[s] <= tx_byte_pipe[s-1];
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) begin
      for (int s = 1; s < PIN_STAGES; s++)
        tx_ctl_pipe[s] <= '0;
    end else begin
      tx_ctl_pipe[1] <= {tx_en ^ tx_er, tx_en};
      for (int s = 2; s < PIN_STAGES; s++)
        tx_ctl_pipe[s] <= tx_ctl_pipe[s-1];
    end
  end

  assign pin_byte                = tx_byte_pipe[PIN_STAGES-1];
  assign {pin_ctl_fall, pin_en}  = tx_ctl_pipe[PIN_STAGES-1];

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ecp5_oddr u_oddr (
      .clk     (tx_clk),
      .d_rise  (pin_byte[i]),
      .d_fall  (pin_byte[i+4]),
      .q       (txd[i])
    );
  end

  ecp5_oddr u_tx_ctl (
    .clk     (tx_clk),
    .d_rise  (pin_en),
    .d_fall  (pin_ctl_fall),
    .q       (tx_ctl)
  );

  ecp5_oddr u_txc (
    .clk     (tx_clk),
    .d_rise  (1'b1),
    .d_fall  (1'b0),
    .q       (txc)
  );

  // ==========================================================================
  // PHY reset
  // ==========================================================================
  always_ff @(posedge osc_clk or negedge rst_async_n) begin
    if (!rst_async_n)
      phy_rst_n <= 1'b0;
    else
      phy_rst_n <= phy_release;
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  logic [5:0] rx_event_core;
  logic [1:0] tx_event_core;
  logic       abort_held;

  for (genvar i = 0; i < 6; i++) begin : g_rx_event
    pulse_sync u_sync (
      .source_clk         (rxc),
      .source_rst         (rx_global_rst),
      .source_pulse       (rx_event[i] && !rx_mac_rst),
      .destination_clk    (core_clk),
      .destination_rst    (core_rst_local),
      .destination_pulse  (rx_event_core[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_tx_event
    pulse_sync u_sync (
      .source_clk         (tx_clk),
      .source_rst         (tx_rst_local),
      .source_pulse       (tx_event[i]),
      .destination_clk    (core_clk),
      .destination_rst    (core_rst_local),
      .destination_pulse  (tx_event_core[i])
    );
  end

  // An abort waits for a cycle without a receive overflow. Overflows can
  // come in consecutive cycles while a backlog drains, but that ends within
  // a few cycles, and the next abort needs the port up again first.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      events        <= '0;
      abort_held    <= 1'b0;
    end else begin
      abort_held             <= (abort_held || abort_event) && rx_event_core[5];
      events.rx_good         <= rx_event_core[0];
      events.rx_fcs_error    <= rx_event_core[1];
      events.rx_runt         <= rx_event_core[2];
      events.rx_oversize     <= rx_event_core[3];
      events.rx_rx_er        <= rx_event_core[4];
      events.rx_overflow     <= rx_event_core[5] || abort_held || abort_event;
      events.tx_frame        <= tx_event_core[0];
      events.tx_error        <= tx_event_core[1];
      events.link_down       <= link_down;
    end
  end

endmodule
