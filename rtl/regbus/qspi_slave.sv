// ----------------------------------------------------------------------------
// qspi_slave.sv : QSPI framing and toggle handshake to core
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module qspi_slave (
  input  logic        sck,
  input  logic        cs_n,
  inout  wire  [3:0]  io,

  input  logic        clk,
  input  logic        rst,
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_DATA,
    PHASE_IGNORE
  } phase_t;

  // ==========================================================================
  // I/O cells
  // ==========================================================================
  // The input registers sample on the rising edge and hold the newest nibble.
  // The output and enable registers load on the falling edge and are cleared
  // while cs_n is high or the bus is blanked.
  logic [3:0]  io_q;
  logic [3:0]  out_next;
  logic        drive_next;
  logic        output_clear;
  logic        blanking;

  assign output_clear = cs_n || blanking;

  for (genvar i = 0; i < 4; i++) begin : g_io
    ecp5_io_cell u_cell (
      .pin       (io[i]),
      .clk       (sck),
      .clear     (output_clear),
      .in_q      (io_q[i]),
      .out_d     (out_next[i]),
      .enable_d  (drive_next)
    );
  end

  // ==========================================================================
  // Framing, rising edge
  // ==========================================================================
  // cs_n clears the phase and nibble count asynchronously, in both directions,
  // because there is no sck edge to synchronize to. The first rising edge
  // after cs_n falls must respect the recovery time (CS-to-SCK setup). The
  // state names the nibble that the coming edge samples, and the command is
  // decoded one edge later, from the input registers.
  phase_t      phase;
  logic [2:0]  nibble;
  logic        reading;
  logic [27:0] shift;
  logic [31:0] word;
  logic [7:0]  command;

  assign word    = {shift, io_q};
  assign command = word[7:0];

`ifndef SYNTHESIS
  // A cs_n that is high from power-up holds the framing clear in the
  // device, but has no rise for the clear of simulation to act on.
  initial begin
    phase   = PHASE_COMMAND;
    nibble  = '0;
    reading = 1'b0;
  end
`endif

  always_ff @(posedge sck or posedge cs_n) begin
    if (cs_n) begin
      phase   <= PHASE_COMMAND;
      nibble  <= '0;
      reading <= 1'b0;
    end else begin
      nibble <= nibble + 3'd1;
      unique case (phase)
        PHASE_COMMAND:
          if (nibble[0]) begin
            nibble <= '0;
            phase  <= PHASE_ADDRESS;
          end
        PHASE_ADDRESS: begin
          if (nibble == 3'd0) begin
            if (command == COMMAND_READ)
              reading <= 1'b1;
            else if (command != COMMAND_WRITE)
              phase <= PHASE_IGNORE;
          end
          if (nibble == 3'd3) begin
            nibble <= '0;
            phase  <= reading ? PHASE_DUMMY : PHASE_DATA;
          end
        end
        PHASE_DUMMY:
          if (nibble == 3'd7)
            phase <= PHASE_DATA;
        default: ;
      endcase
    end
  end

  always_ff @(posedge sck)
    shift <= word[27:0];

  // ==========================================================================
  // Load-pending flags, rising edge
  // ==========================================================================
  // The edge that samples the last nibble of the address or of a word sets
  // its flag, and the falling edge after it loads the holding registers.
  // cs_n clears neither the flags nor the nibbles, so a controller that
  // raises cs_n with its last falling edge still passes the last word. A
  // read fetch is set at the end of the address and at the first rising
  // edge of every data word, one word ahead of the word being shifted out.
  logic address_done;
  logic word_done;
  logic address_pending;
  logic load_pending;
  logic pending_write;

  assign address_done = phase == PHASE_ADDRESS && nibble == 3'd3;
  assign word_done    = phase == PHASE_DATA && (reading ? nibble == 3'd0 : nibble == 3'd7);

  always_ff @(posedge sck) begin
    address_pending <= address_done;
    load_pending    <= (address_done && reading) || word_done;
    pending_write   <= !reading;
  end

  // ==========================================================================
  // Requests, falling edge
  // ==========================================================================
  logic [15:0] next_address;
  logic [15:0] address_source;
  logic        request_toggle;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_data;

  assign address_source = address_pending ? word[15:0] : next_address;

  always_ff @(negedge sck) begin
    if (address_pending || load_pending)
      next_address <= address_source + {15'd0, load_pending};
    if (load_pending) begin
      hold_write   <= pending_write;
      hold_address <= address_source;
      hold_data    <= word;
    end
  end

  // The toggle takes the global reset only, never cs_n, so a word passed on
  // the last falling edge reaches the core exactly once. It does not change
  // while the bus is blanked.
  always_ff @(negedge sck or posedge rst) begin
    if (rst)
      request_toggle <= 1'b0;
    else if (load_pending && !blanking)
      request_toggle <= !request_toggle;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  (* keep *) logic        rst_q;
  logic        request_synced;
  logic        request_seen;
  logic        read_pending;
  logic        acknowledge_toggle;
  logic [31:0] read_hold;
  logic        select_idle;

  // The sck side takes rst as an asynchronous reset and the core side a
  // registered copy of it.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    rst_q <= rst;
  /* verilator lint_on SYNCASYNCNET */

  sync_bit u_request_sync (
    .clk  (clk),
    .rst  (rst),
    .d    (request_toggle),
    .q    (request_synced)
  );

  // request_seen clears with the toggle and its synchronizer, so that no
  // request is seen in the first cycle of the reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  // The holding registers settled before the toggle left the sck domain and
  // stay unchanged until the next word, at least seven sck periods later.
  assign bus_request    = request_synced != request_seen;
  assign bus_write      = hold_write;
  assign bus_address    = hold_address;
  assign bus_write_data = hold_data;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pending       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (bus_request)
        read_pending <= !hold_write;
      else if (bus_done)
        read_pending <= 1'b0;
      if (bus_done)
        acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_done && read_pending)
      read_hold <= bus_read_data;
  end

  // ==========================================================================
  // Blanking
  // ==========================================================================
  // The global reset sets the flag at once. The cs_n synchronizer is kept
  // out of the reset, so that it still shows an idle bus at the release and
  // a transaction that starts in the next cycle is served. The flag clears
  // only within three cycles of cs_n being high, long before the first word
  // of a transaction is passed on the sixth falling edge.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_select_sync (
    .clk  (clk),
    .rst  (1'b0),
    .d    (cs_n),
    .q    (select_idle)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      blanking <= 1'b1;
    else if (select_idle)
      blanking <= 1'b0;
  end

  // ==========================================================================
  // Read data, falling edge
  // ==========================================================================
  // read_hold is taken without a synchronizer. A fetch passed on a falling
  // edge is shifted out from the falling edge seven sck periods later
  // (140 ns at 50 MHz), or eight for the first word. The toggle reaches
  // bus_request within 30 ns, registers answer within 4 core cycles and
  // read_hold is loaded one cycle later, 80 ns in all.
  logic [27:0] out_rest;
  logic        load_word;

  assign load_word  = phase == PHASE_DATA && nibble == 3'd0 && reading;
  assign out_next   = load_word ? read_hold[31:28] : out_rest[27:24];
  assign drive_next = phase == PHASE_DATA && reading;

  always_ff @(negedge sck) begin
    if (load_word)
      out_rest <= read_hold[27:0];
    else
      out_rest <= {out_rest[23:0], 4'h0};
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Handshake checks
  // ==========================================================================
  // The acknowledge is brought back only for these checks, which flag a core
  // answer later than the read budget or a word passed before the previous
  // one was acknowledged.
  logic [1:0] acknowledge_sync;

  always_ff @(posedge sck or posedge rst) begin
    if (rst)
      acknowledge_sync <= '0;
    else
      acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};
  end

  always_ff @(negedge sck) begin
    if (load_word && !blanking && acknowledge_sync[1] != request_toggle)
      $error("qspi_slave: read word %h not answered in time", hold_address);
    if (load_pending && !blanking && acknowledge_sync[1] != request_toggle)
      $error("qspi_slave: word passed before the previous one was acknowledged");
  end
`endif

endmodule
