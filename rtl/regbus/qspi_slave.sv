// ----------------------------------------------------------------------------
// qspi_slave.sv : QSPI framing and toggle handshake to core
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module qspi_slave (
  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_oe,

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
  // Framing, sck domain
  // ==========================================================================
  // cs_n clears the phase and nibble count asynchronously, in both directions,
  // because there is no sck edge to synchronize to. The first rising edge
  // after cs_n falls must respect the recovery time (CS-to-SCK setup).
  phase_t      phase;
  logic [2:0]  nibble;
  logic        reading;
  logic [27:0] shift;
  logic [31:0] word_in;

  assign word_in = {shift, io_in};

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
            if (word_in[7:0] == COMMAND_WRITE)
              phase <= PHASE_ADDRESS;
            else if (word_in[7:0] == COMMAND_READ) begin
              phase   <= PHASE_ADDRESS;
              reading <= 1'b1;
            end else
              phase <= PHASE_IGNORE;
          end
        PHASE_ADDRESS:
          if (nibble == 3'd3) begin
            nibble <= '0;
            phase  <= reading ? PHASE_DUMMY : PHASE_DATA;
          end
        PHASE_DUMMY:
          if (nibble == 3'd7)
            phase <= PHASE_DATA;
        default: ;
      endcase
    end
  end

  always_ff @(posedge sck)
    shift <= word_in[27:0];

  // ==========================================================================
  // Requests, sck domain
  // ==========================================================================
  // A write word is issued on its last nibble. A read is issued at the end of
  // the address and again on the first rising edge of every data word, one
  // word ahead of the word being shifted out.
  logic        issue;
  logic        issue_first_read;
  logic [15:0] next_address;
  logic        request_toggle;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_data;

  assign issue_first_read = phase == PHASE_ADDRESS && nibble == 3'd3 && reading;
  assign issue = issue_first_read
              || (phase == PHASE_DATA && !reading && nibble == 3'd7)
              || (phase == PHASE_DATA &&  reading && nibble == 3'd0);

  always_ff @(posedge sck) begin
    if (phase == PHASE_ADDRESS && nibble == 3'd3)
      next_address <= reading ? word_in[15:0] + 16'd1 : word_in[15:0];
    else if (issue)
      next_address <= next_address + 16'd1;
  end

  always_ff @(posedge sck) begin
    if (issue) begin
      hold_write   <= !reading;
      hold_address <= issue_first_read ? word_in[15:0] : next_address;
      hold_data    <= word_in;
    end
  end

  // The toggle takes the global reset only, never cs_n, so a word issued on
  // the last edge before cs_n rises still reaches the core exactly once. The
  // reset is released while sck is idle.
  always_ff @(posedge sck or posedge rst) begin
    if (rst)
      request_toggle <= 1'b0;
    else if (issue)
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

  always_ff @(posedge clk) begin
    if (rst_q)
      request_seen <= 1'b0;
    else
      request_seen <= request_synced;
  end

  // The holding registers settled before the toggle left the sck domain and
  // stay unchanged until the next word, at least eight sck periods later.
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
  // Read data, falling edge of sck
  // ==========================================================================
  // read_hold is taken without a synchronizer. A prefetch issued on the first
  // rising edge of a word must be answered before the falling edge 7.5 sck
  // periods later (150 ns at 50 MHz). The toggle reaches bus_request within
  // 30 ns, registers answers within 4 core cycles and read_hold is loaded one
  // cycle later, 80 ns in all, which leaves the acknowledge two sck periods
  // to come back for the check below.
  logic [31:0] out_word;
  logic        load_word;

  assign load_word = phase == PHASE_DATA && nibble == 3'd0;

  always_ff @(negedge sck) begin
    if (load_word)
      out_word <= read_hold;
    else
      out_word <= {out_word[27:0], 4'h0};
  end

  always_ff @(negedge sck or posedge cs_n) begin
    if (cs_n)
      io_oe <= '0;
    else if (phase == PHASE_DATA && reading)
      io_oe <= '1;
  end

  assign io_out = out_word[31:28];

`ifndef SYNTHESIS
  // ==========================================================================
  // Handshake checks
  // ==========================================================================
  // The acknowledge is brought back only for these checks, which flag a core
  // answer later than the read budget or a word issued before the previous
  // one was acknowledged.
  logic [1:0] acknowledge_sync;

  always_ff @(posedge sck or posedge rst) begin
    if (rst)
      acknowledge_sync <= '0;
    else
      acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};
  end

  always_ff @(negedge sck) begin
    if (load_word && reading && acknowledge_sync[1] != request_toggle)
      $error("qspi_slave: read word %h not answered in time", hold_address);
  end

  always_ff @(posedge sck) begin
    if (issue && acknowledge_sync[1] != request_toggle)
      $error("qspi_slave: word issued before the previous one was acknowledged");
  end
`endif

endmodule
