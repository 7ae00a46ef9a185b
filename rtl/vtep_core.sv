// ----------------------------------------------------------------------------
// vtep_core.sv : core clock domain units and their wiring
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module vtep_core
  import vtep_pkg::*;
#(
  parameter int SCRUB_ROW_CYCLES = 65_536
)
(
  input  logic         clk,
  input  logic         rst_global,
  input  logic         rst,

  // network ports
  input  stream_word_t net_rx_word  [4],
  input  logic [3:0]   net_rx_valid,
  output logic [3:0]   net_rx_ready,
  output stream_word_t net_tx_word  [4],
  output logic [3:0]   net_tx_valid,
  input  logic [3:0]   net_tx_ready,

  // host ports
  input  stream_word_t host_rx_word [4],
  input  logic [3:0]   host_rx_valid,
  output logic [3:0]   host_rx_ready,
  output stream_word_t host_tx_word [4],
  output logic [3:0]   host_tx_valid,
  input  logic [3:0]   host_tx_ready,

  // port state, network ports 0-3 then host ports 4-7
  input  logic [7:0]   port_up,
  input  port_events_t port_events  [8],
  output logic [7:0]   port_flush,
  output logic [6:0]   rx_delay     [8],

  // register bus core side
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_done,
  output logic [31:0]  bus_read_data,

  output logic         soft_reset,
  output logic         irq
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic              ready;
  logic [3:0]        bypass;

  lookup_request_t   lookup_request        [4];
  request_word_t     lookup_word           [4];
  logic [3:0]        lookup_request_valid;
  logic [3:0]        lookup_request_ready;
  lookup_response_t  lookup_response;
  logic [3:0]        lookup_response_valid;
  logic [3:0]        lookup_response_valid_next;

  admit_request_t    admit_request         [4];
  logic [3:0]        admit_valid;
  logic [3:0]        admit_done;
  logic [3:0]        admit_granted;
  reason_t           admit_reason          [4];

  stream_word_t      inner_word            [4];
  logic [3:0]        inner_valid;
  logic [3:0]        inner_ready;
  stream_word_t      parser_word           [4];
  logic [3:0]        parser_valid;
  logic [3:0]        parser_ready;
  stream_word_t      queue_word            [4];
  logic [3:0]        queue_valid;
  logic [3:0]        queue_ready;

  stream_word_t      return_in_word        [4];
  logic [3:0]        return_in_valid;
  logic [3:0]        return_in_ready;
  stream_word_t      queue_tx_word         [4];
  logic [3:0]        queue_tx_valid;
  logic [3:0]        queue_tx_ready;
  stream_word_t      return_out_word       [4];
  logic [3:0]        return_out_valid;
  logic [3:0]        return_out_ready;

  frame_report_t     report                [4];
  logic [3:0]        report_valid;
  logic [3:0]        report_ready;
  report_count_t     report_count          [4];
  logic [3:0]        report_count_valid;
  logic [127:0]      report_words          [4];
  logic [127:0]      capture_words         [4];
  logic [2:0]        log_row;

  command_t          command;
  logic              command_valid;
  logic              command_ready;
  logic [3:0]        result_address;
  logic [31:0]       result_data;
  logic              result_available;
  logic              result_pop;
  logic              engine_busy;
  parity_report_t    parity_report;
  logic              parity_valid;
  logic              tables_ready;

  logic              stats_request;
  logic              stats_write;
  logic [15:0]       stats_address;
  logic [31:0]       stats_write_data;
  logic              stats_done;
  logic [31:0]       stats_read_data;
  logic              log_not_empty;
  logic              stats_ready;
  logic [3:0]        return_drop;
  logic [3:0]        queue_discard;
  logic [10:0]       queue_discard_bytes   [4];
  logic [63:0]       timestamp;

  assign ready = tables_ready && stats_ready;

  // ==========================================================================
  // Parsers
  // ==========================================================================
  for (genvar p = 0; p < 4; p++) begin : g_parser
    // The receive FIFO's words reach the parser through a registered stage,
    // which extends the FIFO and so takes only the global reset.
    stream_slice #(.WIDTH($bits(stream_word_t))) u_rx_slice (
      .clk                     (clk),
      .rst                     (rst_global),
      .in_data                 (net_rx_word[p]),
      .in_valid                (net_rx_valid[p]),
      .in_ready                (net_rx_ready[p]),
      .out_data                (parser_word[p]),
      .out_valid               (parser_valid[p]),
      .out_ready               (parser_ready[p])
    );

    // The tables' ready flag comes from the lookup in the middle of the
    // device and reaches the parser through a register of its own, kept apart
    // from the other parsers' copies. The flag rises once after the table
    // sweep and falls only in reset, so a frame that starts in the one cycle
    // of delay is dropped as NOT_READY, as during the sweep.
    (* keep *) logic parser_ready_q;

    always_ff @(posedge clk)
      parser_ready_q <= ready;

    decap_parser #(.PORT(p)) u_parser (
      .clk                     (clk),
      .rst                     (rst),
      .ready                   (parser_ready_q),
      .bypass                  (bypass[p]),
      .rx_word                 (parser_word[p]),
      .rx_valid                (parser_valid[p]),
      .rx_ready                (parser_ready[p]),
      .lookup_request          (lookup_request[p]),
      .lookup_request_valid    (lookup_request_valid[p]),
      .lookup_request_ready    (lookup_request_ready[p]),
      .lookup_response         (lookup_response),
      .lookup_response_valid   (lookup_response_valid[p]),
      .lookup_response_valid_next (lookup_response_valid_next[p]),
      .admit_request           (admit_request[p]),
      .admit_valid             (admit_valid[p]),
      .admit_done              (admit_done[p]),
      .admit_granted           (admit_granted[p]),
      .admit_reason            (admit_reason[p]),
      .out_word                (inner_word[p]),
      .out_valid               (inner_valid[p]),
      .out_ready               (inner_ready[p]),
      .report                  (report[p]),
      .report_valid            (report_valid[p]),
      .report_ready            (report_ready[p]),
      .capture_row             (log_row[1:0]),
      .capture_words           (capture_words[p])
    );

    // The inner frame crosses from the parser to the host queues.
    stream_slice #(.WIDTH($bits(stream_word_t))) u_inner_slice (
      .clk                     (clk),
      .rst                     (rst),
      .in_data                 (inner_word[p]),
      .in_valid                (inner_valid[p]),
      .in_ready                (inner_ready[p]),
      .out_data                (queue_word[p]),
      .out_valid               (queue_valid[p]),
      .out_ready               (queue_ready[p])
    );

    request_halves u_halves (
      .clk                     (clk),
      .request                 (lookup_request[p]),
      .ready                   (lookup_request_ready[p]),
      .word                    (lookup_word[p])
    );

    report_rows u_rows (
      .clk                     (clk),
      .rst                     (rst),
      .report                  (report[p]),
      .report_valid            (report_valid[p]),
      .report_ready            (report_ready[p]),
      .count                   (report_count[p]),
      .count_valid             (report_count_valid[p]),
      .row                     (log_row),
      .capture_words           (capture_words[p]),
      .words                   (report_words[p])
    );
  end

  // ==========================================================================
  // Chained lookup and update engine
  // ==========================================================================
  lookup_top #(
    .SCRUB_ROW_CYCLES (SCRUB_ROW_CYCLES)
  ) u_lookup (
    .clk                   (clk),
    .rst                   (rst),
    .request               (lookup_word),
    .request_valid         (lookup_request_valid),
    .request_ready         (lookup_request_ready),
    .response              (lookup_response),
    .response_valid        (lookup_response_valid),
    .response_valid_next   (lookup_response_valid_next),
    .command               (command),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .result_address        (result_address),
    .result_data           (result_data),
    .result_available      (result_available),
    .result_pop            (result_pop),
    .busy                  (engine_busy),
    .parity_report         (parity_report),
    .parity_valid          (parity_valid),
    .ready                 (tables_ready)
  );

  // ==========================================================================
  // Host output queues
  // ==========================================================================
  host_queues u_queues (
    .clk                   (clk),
    .rst                   (rst),
    .host_up               (port_up[7:4]),
    .admit_request         (admit_request),
    .admit_valid           (admit_valid),
    .admit_done            (admit_done),
    .admit_granted         (admit_granted),
    .admit_reason          (admit_reason),
    .in_word               (queue_word),
    .in_valid              (queue_valid),
    .in_ready              (queue_ready),
    .tx_word               (queue_tx_word),
    .tx_valid              (queue_tx_valid),
    .tx_ready              (queue_tx_ready),
    .discard               (queue_discard),
    .discard_bytes         (queue_discard_bytes)
  );

  // The host queues sit in the middle of the die and the host ports at its
  // edge. A registered stage by each port keeps the queue's take logic, which
  // waits for the port's ready, from crossing the die twice in one cycle.
  // Its half rate, 200 MB/s, is above the port's 125 MB/s.
  for (genvar q = 0; q < 4; q++) begin : g_host_out
    stream_hold #(.WIDTH($bits(stream_word_t))) u_out_stage (
      .clk                 (clk),
      .rst                 (rst),
      .in_data             (queue_tx_word[q]),
      .in_valid            (queue_tx_valid[q]),
      .in_ready            (queue_tx_ready[q]),
      .out_data            (host_tx_word[q]),
      .out_valid           (host_tx_valid[q]),
      .out_ready           (host_tx_ready[q])
    );
  end

  // ==========================================================================
  // Return path
  // ==========================================================================
  // A host port's frames cross the device to the network port of the same
  // number, so the return path has a registered stage on each side. The
  // input stage extends the host port's receive FIFO and, like the FIFO's
  // core side, takes only the global reset, so a soft reset never drops a
  // word from the middle of the host stream.
  for (genvar p = 0; p < 4; p++) begin : g_return
    stream_slice #(.WIDTH($bits(stream_word_t))) u_in_slice (
      .clk                 (clk),
      .rst                 (rst_global),
      .in_data             (host_rx_word[p]),
      .in_valid            (host_rx_valid[p]),
      .in_ready            (host_rx_ready[p]),
      .out_data            (return_in_word[p]),
      .out_valid           (return_in_valid[p]),
      .out_ready           (return_in_ready[p])
    );

    return_path u_return (
      .clk                 (clk),
      .rst                 (rst),
      .rst_global          (rst_global),
      .net_up              (port_up[p]),
      .rx_word             (return_in_word[p]),
      .rx_valid            (return_in_valid[p]),
      .rx_ready            (return_in_ready[p]),
      .tx_word             (return_out_word[p]),
      .tx_valid            (return_out_valid[p]),
      .tx_ready            (return_out_ready[p]),
      .drop                (return_drop[p])
    );

    stream_slice #(.WIDTH($bits(stream_word_t))) u_out_slice (
      .clk                 (clk),
      .rst                 (rst),
      .in_data             (return_out_word[p]),
      .in_valid            (return_out_valid[p]),
      .in_ready            (return_out_ready[p]),
      .out_data            (net_tx_word[p]),
      .out_valid           (net_tx_valid[p]),
      .out_ready           (net_tx_ready[p])
    );
  end

  // ==========================================================================
  // Counters and drop log
  // ==========================================================================
  stats u_stats (
    .clk                   (clk),
    .rst                   (rst),
    .report                (report_count),
    .report_valid          (report_count_valid),
    .report_ready          (report_ready),
    .log_row               (log_row),
    .log_words             (report_words),
    .port_events           (port_events),
    .return_drop           (return_drop),
    .queue_discard         (queue_discard),
    .queue_discard_bytes   (queue_discard_bytes),
    .timestamp             (timestamp),
    .request               (stats_request),
    .write                 (stats_write),
    .address               (stats_address),
    .write_data            (stats_write_data),
    .done                  (stats_done),
    .read_data             (stats_read_data),
    .log_not_empty         (log_not_empty),
    .ready                 (stats_ready)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  registers u_registers (
    .clk                   (clk),
    .rst                   (rst_global),
    .bus_request           (bus_request),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_done              (bus_done),
    .bus_read_data         (bus_read_data),
    .core_in_reset         (rst),
    .ready                 (ready),
    .soft_reset            (soft_reset),
    .bypass                (bypass),
    .port_flush            (port_flush),
    .rx_delay              (rx_delay),
    .port_up               (port_up),
    .command               (command),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .result_address        (result_address),
    .result_data           (result_data),
    .result_available      (result_available),
    .result_pop            (result_pop),
    .engine_busy           (engine_busy),
    .parity_report         (parity_report),
    .parity_valid          (parity_valid),
    .stats_request         (stats_request),
    .stats_write           (stats_write),
    .stats_address         (stats_address),
    .stats_write_data      (stats_write_data),
    .stats_done            (stats_done),
    .stats_read_data       (stats_read_data),
    .log_not_empty         (log_not_empty),
    .timestamp             (timestamp),
    .irq                   (irq)
  );

endmodule
