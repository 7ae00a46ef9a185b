// ----------------------------------------------------------------------------
// registers.sv : register map, soft reset, interrupts and timestamp
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module registers
  import vtep_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           bus_request,
  input  logic           bus_write,
  input  logic [15:0]    bus_address,
  input  logic [31:0]    bus_write_data,
  output logic           bus_done,
  output logic [31:0]    bus_read_data,

  input  logic           core_in_reset,
  input  logic           ready,
  output logic           soft_reset,
  output logic [3:0]     bypass,
  output logic [7:0]     port_flush,
  output logic [6:0]     rx_delay [8],
  input  logic [7:0]     port_up,

  output command_t       command,
  output logic           command_valid,
  input  logic           command_ready,
  output logic [3:0]     result_address,
  input  logic [31:0]    result_data,
  input  logic           result_available,
  output logic           result_pop,
  input  logic           engine_busy,
  input  parity_report_t parity_report,
  input  logic           parity_valid,

  output logic           stats_request,
  output logic           stats_write,
  output logic [15:0]    stats_address,
  output logic [31:0]    stats_write_data,
  input  logic           stats_done,
  input  logic [31:0]    stats_read_data,
  input  logic           log_not_empty,

  output logic [63:0]    timestamp,
  output logic           irq
);

  // ==========================================================================
  // Addresses
  // ==========================================================================
  localparam logic [31:0] ID_VALUE         = 32'h5654_0001;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h0004;
  localparam logic [15:0] ADDR_DISCARDED    = 16'h0005;
  localparam logic [15:0] ADDR_TIME_LOW     = 16'h0006;
  localparam logic [15:0] ADDR_TIME_HIGH    = 16'h0007;
  localparam logic [15:0] ADDR_CMD_OP       = 16'h0017;
  localparam logic [15:0] ADDR_CMD_DROPPED  = 16'h0018;
  localparam logic [15:0] ADDR_RESULT_POP   = 16'h0029;
  localparam logic [15:0] ADDR_PARITY_INFO  = 16'h0030;
  localparam logic [15:0] ADDR_PARITY_COUNT = 16'h0031;

  localparam logic [6:0] RX_DELAY_RESET    = 7'd0;

  localparam int SOFT_RESET_CYCLES = 16;
  localparam int COMMAND_TIMEOUT   = 8;
  localparam int STATS_TIMEOUT     = 4;
  localparam int RESULT_LATENCY    = 3;

  (* keep *) logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic       is_cmd_data;
  logic       is_result;
  logic       is_stats;
  logic       is_rx_delay;
  logic       accessible;
  logic       soft_active;
  logic       take_write;
  logic       take_read;
  logic       discard;

  assign is_cmd_data = bus_address >= 16'h0010 && bus_address <= 16'h0016;
  assign is_result   = bus_address >= 16'h0020 && bus_address <= 16'h0028;
  assign is_rx_delay = bus_address >= 16'h0050 && bus_address <= 16'h0057;
  assign is_stats    = (bus_address >= 16'h0040 && bus_address <= 16'h03FF && !is_rx_delay)
                    || (bus_address >= 16'h4000 && bus_address <= 16'h5FFF);

  // Everything behind the bus is closed from the soft reset write until the
  // core reports ready again. CONTROL stays open in both directions.
  // The core reset is registered here because it reaches the write
  // enables of the whole register file.
  logic core_in_reset_q;

  always_ff @(posedge clk) core_in_reset_q <= core_in_reset;

  // The ready flag comes from the lookup in the middle of the device, so it
  // is registered here, beside the write enables it reaches.
  (* keep *) logic ready_q;

  always_ff @(posedge clk) ready_q <= ready;

  assign accessible = !core_in_reset_q && ready_q && !soft_active;
  assign take_write = bus_request && bus_write
                   && (accessible || bus_address == ADDR_CONTROL);
  assign take_read  = bus_request && !bus_write;
  assign discard    = bus_request && bus_write && !take_write;

  // ==========================================================================
  // Timestamp
  // ==========================================================================
  // The high half steps on a registered carry to keep the adders short.
  logic [31:0] time_low;
  logic [31:0] time_high;
  logic        time_carry;
  logic [31:0] time_snapshot;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      time_low   <= '0;
      time_high  <= '0;
      time_carry <= 1'b0;
    end else begin
      time_low   <= time_low + 32'd1;
      time_carry <= time_low == 32'hFFFF_FFFE;
      if (time_carry)
        time_high <= time_high + 32'd1;
    end
  end

  assign timestamp = {time_high, time_low};

  // ==========================================================================
  // Soft reset
  // ==========================================================================
  typedef enum logic [1:0] {
    SOFT_IDLE,
    SOFT_ASSERT,
    SOFT_WAIT
  } soft_state_t;

  soft_state_t soft_state;
  logic [4:0]  soft_count;
  logic        soft_seen;

  assign soft_active = soft_state != SOFT_IDLE;

  // The bit leaves the wait only after the core reset has been seen, because
  // ready is still high for a few cycles after the write.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      soft_state <= SOFT_IDLE;
      soft_count <= '0;
      soft_seen  <= 1'b0;
      soft_reset <= 1'b0;
    end else begin
      unique case (soft_state)
        SOFT_IDLE:
          if (take_write && bus_address == ADDR_CONTROL && bus_write_data[0]) begin
            soft_state <= SOFT_ASSERT;
            soft_count <= 5'(SOFT_RESET_CYCLES - 1);
            soft_seen  <= 1'b0;
            soft_reset <= 1'b1;
          end
        SOFT_ASSERT: begin
          soft_count <= soft_count - 5'd1;
          soft_seen  <= soft_seen || core_in_reset_q;
          if (soft_count == '0) begin
            soft_state <= SOFT_WAIT;
            soft_reset <= 1'b0;
          end
        end
        SOFT_WAIT: begin
          soft_seen <= soft_seen || core_in_reset_q;
          if (soft_seen && !core_in_reset_q && ready_q)
            soft_state <= SOFT_IDLE;
        end
        default:
          soft_state <= SOFT_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Control and command registers
  // ==========================================================================
  logic [31:0] command_data [7];
  logic [31:0] command_op;
  logic [3:0]  command_wait;
  logic [31:0] command_dropped;
  logic [31:0] discarded;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bypass     <= '0;
      port_flush <= '0;
    end else if (take_write && bus_address == ADDR_CONTROL) begin
      bypass     <= bus_write_data[7:4];
      port_flush <= bus_write_data[23:16];
    end
  end

  // A delay write while the port's flush bit is clear is ignored.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int p = 0; p < 8; p++)
        rx_delay[p] <= RX_DELAY_RESET;
    end else if (take_write && is_rx_delay && port_flush[bus_address[2:0]]) begin
      rx_delay[bus_address[2:0]] <= bus_write_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int i = 0; i < 7; i++)
        command_data[i] <= '0;
      command_op <= '0;
    end else if (take_write) begin
      if (is_cmd_data)
        command_data[bus_address[2:0]] <= bus_write_data;
      if (bus_address == ADDR_CMD_OP)
        command_op <= bus_write_data;
    end
  end

  always_comb begin
    command.op_word = command_op;
    for (int i = 0; i < 7; i++)
      command.data[32*i +: 32] = command_data[i];
  end

  // A command the engine does not take within the timeout is dropped and
  // counted, so a full command queue never stalls the bus.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      command_valid   <= 1'b0;
      command_wait    <= '0;
      command_dropped <= '0;
    end else if (take_write && bus_address == ADDR_CMD_OP) begin
      command_valid <= 1'b1;
      command_wait  <= '0;
    end else if (command_valid) begin
      command_wait <= command_wait + 4'd1;
      if (command_ready)
        command_valid <= 1'b0;
      else if (command_wait == 4'(COMMAND_TIMEOUT - 1)) begin
        command_valid   <= 1'b0;
        command_dropped <= command_dropped + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      discarded <= '0;
    else if (discard)
      discarded <= discarded + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      result_pop <= 1'b0;
    else
      result_pop <= take_write && bus_address == ADDR_RESULT_POP;
  end

  // ==========================================================================
  // Parity reports
  // ==========================================================================
  logic [13:0] parity_info;
  logic [31:0] parity_count;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      parity_info  <= '0;
      parity_count <= '0;
    end else if (parity_valid) begin
      parity_info  <= {parity_report.source, parity_report.row,
                       parity_report.bank, parity_report.table_id};
      parity_count <= parity_count + 32'd1;
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================
  // Bit 1 follows the log level. Bit 0 is set on a new head result, which is
  // a rise of result_available or a result still waiting after a pop.
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic       result_seen;
  logic [7:0] port_up_seen;

  // The port states come from registers in the eight ports around the
  // device, which the host queues, the return paths and the receive gating
  // read too. The interrupt and STATUS logic read them through a kept
  // register of their own, so that no port's register is pulled between
  // distant loads and no net crosses the device into this logic. STATUS
  // and the interrupt follow each port one cycle later. The reset keeps
  // this register apart in synthesis from the other copies of port_up,
  // which take it with no reset or with another one.
  (* keep *) logic [7:0] port_up_q;

  always_ff @(posedge clk) port_up_q <= rst_q ? '0 : port_up;

  logic [2:0] pop_delay;
  logic       result_event;
  logic       irq_write;

  assign result_event = (result_available && !result_seen)
                     || (pop_delay == 3'd1 && result_available);
  assign irq_write    = take_write && bus_address == ADDR_IRQ_STATUS;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      irq_status   <= '0;
      irq_enable   <= '0;
      result_seen  <= 1'b0;
      port_up_seen <= '0;
      pop_delay    <= '0;
      irq          <= 1'b0;
    end else begin
      result_seen  <= result_available;
      port_up_seen <= port_up_q;
      if (result_pop)
        pop_delay <= 3'd4;
      else if (pop_delay != '0)
        pop_delay <= pop_delay - 3'd1;

      irq_status[0] <= (irq_status[0] && !(irq_write && bus_write_data[0])) || result_event;
      irq_status[1] <= log_not_empty;
      irq_status[2] <= (irq_status[2] && !(irq_write && bus_write_data[2])) || parity_valid;
      irq_status[3] <= (irq_status[3] && !(irq_write && bus_write_data[3]))
                    || port_up_q != port_up_seen;

      if (take_write && bus_address == ADDR_IRQ_ENABLE)
        irq_enable <= bus_write_data[3:0];

      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read and completion
  // ==========================================================================
  // Local registers answer in the next cycle, results three cycles after the
  // request and stats four. Every answer is within the four-cycle
  // read budget of the QSPI slave.
  logic [31:0]          local_data;
  logic                 local_done;
  logic [31:0]          read_value;
  logic                 status_read;
  logic [RESULT_LATENCY-1:0] result_stage;
  logic                 stats_wait;
  logic [2:0]           stats_age;

  always_comb begin
    read_value = '0;
    if (bus_address[15:6] == '0) begin
      unique case (bus_address[5:0])
        ADDR_ID[5:0]:           read_value = ID_VALUE;
        ADDR_CONTROL[5:0]:      read_value = {8'h00, port_flush, 8'h00, bypass, 3'b000, soft_active};
        ADDR_STATUS[5:0]:       read_value = {16'h0000, port_up_q, 4'h0, log_not_empty,
                                              result_available, engine_busy, accessible};
        ADDR_IRQ_STATUS[5:0]:   read_value = {28'h0, irq_status};
        ADDR_IRQ_ENABLE[5:0]:   read_value = {28'h0, irq_enable};
        ADDR_DISCARDED[5:0]:    read_value = discarded;
        ADDR_TIME_LOW[5:0]:     read_value = time_low;
        ADDR_TIME_HIGH[5:0]:    read_value = time_snapshot;
        6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16:
                                read_value = command_data[bus_address[2:0]];
        ADDR_CMD_DROPPED[5:0]:  read_value = command_dropped;
        ADDR_PARITY_INFO[5:0]:  read_value = {18'h0, parity_info};
        ADDR_PARITY_COUNT[5:0]: read_value = parity_count;
        default:                read_value = '0;
      endcase
    end else if (is_rx_delay) begin
      read_value = {25'h0, rx_delay[bus_address[2:0]]};
    end
  end

  assign status_read = bus_address == ADDR_STATUS || bus_address == ADDR_CONTROL;

  always_ff @(posedge clk) begin
    if (rst_q)
      time_snapshot <= '0;
    else if (take_read && bus_address == ADDR_TIME_LOW && accessible)
      time_snapshot <= time_high;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      local_done     <= 1'b0;
      local_data     <= '0;
      result_stage   <= '0;
      result_address <= '0;
      stats_request  <= 1'b0;
      stats_wait     <= 1'b0;
      stats_age      <= '0;
    end else begin
      local_done    <= 1'b0;
      local_data    <= '0;
      stats_request <= 1'b0;
      result_stage  <= {result_stage[RESULT_LATENCY-2:0], 1'b0};

      if (take_read && accessible && is_result) begin
        result_address  <= bus_address[3:0];
        result_stage[0] <= 1'b1;
      end else if ((take_read || take_write) && accessible && is_stats) begin
        stats_request <= 1'b1;
        stats_wait    <= 1'b1;
        stats_age     <= '0;
      end else if (bus_request) begin
        local_done <= 1'b1;
        if (take_read && (accessible || status_read))
          local_data <= read_value;
      end

      // A stats access cut short by a soft reset ends with zero data.
      if (stats_wait) begin
        stats_age <= stats_age + 3'd1;
        if (stats_done)
          stats_wait <= 1'b0;
        else if (stats_age == 3'(STATS_TIMEOUT - 1)) begin
          stats_wait <= 1'b0;
          local_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_read || take_write) begin
      stats_write      <= bus_write;
      stats_address    <= bus_address;
      stats_write_data <= bus_write_data;
    end
  end

  assign bus_done      = local_done || result_stage[RESULT_LATENCY-1]
                      || (stats_wait && stats_done);
  assign bus_read_data = result_stage[RESULT_LATENCY-1] ? result_data
                       : stats_wait                     ? stats_read_data
                       : local_data;

endmodule
