// ----------------------------------------------------------------------------
// stats.sv : tenant and port counters, drop log
// ----------------------------------------------------------------------------
module stats
  import vtep_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  frame_report_t report        [4],
  input  logic [3:0]    report_valid,
  output logic [3:0]    report_ready,

  input  port_events_t  port_events   [8],
  input  logic [3:0]    return_drop,
  input  logic [63:0]   timestamp,

  input  logic          request,
  input  logic          write,
  input  logic [15:0]   address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   write_data,     // LOG_POP takes any value
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          done,
  output logic [31:0]   read_data,

  output logic          log_not_empty,
  output logic          ready
);

  localparam int TENANT_SLICES = 11;      // 18-bit slices of a 198-bit row
  localparam int EVENT_SLOTS   = 10;      // per port: 9 events, return drop
  localparam int LOG_ENTRIES   = 64;
  localparam int LOG_PERIOD    = 32;      // cycles between log entries

  localparam logic [15:0] ADDR_LOG_STATUS   = 16'h0040;
  localparam logic [15:0] ADDR_LOG_POP      = 16'h0041;
  localparam logic [15:0] ADDR_LOG_OVERFLOW = 16'h0042;

  typedef enum logic [1:0] {
    TENANT_NONE,
    TENANT_PASS,
    TENANT_DROP
  } tenant_op_t;

  // ==========================================================================
  // Reset and clearing
  // ==========================================================================
  // Every tenant row and port counter is written with zero after the reset,
  // one row per cycle in all RAMs at once, before ready rises.
  logic       rst_q;
  logic       clearing;
  logic [9:0] clear_row;

  always_ff @(posedge clk)
    rst_q <= rst;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clearing  <= 1'b1;
      clear_row <= '0;
      ready     <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 10'd1;
      if (&clear_row) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  typedef enum logic [2:0] {
    READ_ZERO,
    READ_TENANT,
    READ_PORT,
    READ_LOG,
    READ_LOG_STATUS,
    READ_LOG_OVERFLOW
  } read_kind_t;

  function automatic read_kind_t decode(logic [15:0] a);
    if (a[15:13] == 3'b010)
      return a[2:0] < 3'd6 ? READ_TENANT : READ_ZERO;
    if (a[15:7] == 9'h002 || a[15:6] == 10'h008)
      return READ_PORT;
    if (a[15:5] == 11'h004)
      return READ_LOG;
    if (a == ADDR_LOG_STATUS)
      return READ_LOG_STATUS;
    if (a == ADDR_LOG_OVERFLOW)
      return READ_LOG_OVERFLOW;
    return READ_ZERO;
  endfunction

  function automatic logic [7:0] port_row_of(logic drops, logic [6:0] a);
    return drops ? {2'b10, a[5:0]} : {1'b0, a};
  endfunction

  logic        read_now;
  logic        stage_raw;
  logic        stage_select;
  logic [15:0] read_address_q;
  read_kind_t  access_kind;
  read_kind_t  read_kind_q;
  logic        tenant_collide;
  logic        port_collide;
  logic        collide;
  logic        forward_q;
  logic        log_pop;

  // The RAM outputs are registered before any selection, because the block
  // RAM clock-to-output delay leaves no room for logic in the same cycle.
  assign access_kind = ready ? decode(address) : READ_ZERO;
  assign read_now    = request && !write;
  assign log_pop     = request && write && address == ADDR_LOG_POP && ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_raw    <= 1'b0;
      stage_select <= 1'b0;
      done         <= 1'b0;
    end else begin
      stage_raw    <= read_now;
      stage_select <= stage_raw;
      done         <= (request && write) || stage_select;
    end
  end

  // ==========================================================================
  // Report arbitration
  // ==========================================================================
  logic       [3:0] is_pass;
  logic       [3:0] log_eligible;
  logic       [3:0] port_op;
  logic       [7:0] port_row   [4];
  tenant_op_t       tenant_op  [4];
  logic       [3:0] hazard;

  logic             s1_move;
  logic             s1_free;
  tenant_op_t       s1_tenant_op, s2_tenant_op, s3_tenant_op, s4_tenant_op;
  logic       [9:0] s1_tenant,    s2_tenant,    s3_tenant,    s4_tenant;
  logic      [15:0] s1_length,    s2_length,    s3_length;
  logic             s1_port_op,   s2_port_op,   s3_port_op,   s4_port_op;
  logic       [7:0] s1_port_row,  s2_port_row,  s3_port_row,  s4_port_row;
  logic       [3:0] s1_amount,    s2_amount,    s3_amount;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      is_pass[p]      = report[p].reason == REASON_PASS;
      log_eligible[p] = !is_pass[p] && !report[p].bypassed;
      port_op[p]      = report[p].bypassed || (!is_pass[p] && !report[p].tenant_valid);
      port_row[p]     = report[p].bypassed
                      ? {1'b0, 1'b0, 2'(p), is_pass[p] ? 4'd9 : 4'd10}
                      : {2'b10, 2'(p), report[p].reason};
      if (report[p].bypassed || !report[p].tenant_valid)
        tenant_op[p] = TENANT_NONE;
      else
        tenant_op[p] = is_pass[p] ? TENANT_PASS : TENANT_DROP;

      hazard[p] = (tenant_op[p] != TENANT_NONE
                   && ((s1_tenant_op != TENANT_NONE && s1_tenant == report[p].tenant)
                    || (s2_tenant_op != TENANT_NONE && s2_tenant == report[p].tenant)
                    || (s3_tenant_op != TENANT_NONE && s3_tenant == report[p].tenant)))
               || (port_op[p]
                   && ((s1_port_op && s1_port_row == port_row[p])
                    || (s2_port_op && s2_port_row == port_row[p])
                    || (s3_port_op && s3_port_row == port_row[p])));
    end
  end

  logic       [1:0] round_robin;
  logic       [1:0] candidate;
  logic             candidate_valid;
  logic             start_log;
  logic             accept;
  logic             log_free;
  logic             scan_cycle;
  logic             log_active;
  logic             log_written;
  logic       [1:0] log_port;
  logic       [6:0] log_count;
  logic       [4:0] log_timer;

  // A report being copied into the log stays with its parser until the copy
  // is complete, and is then taken ahead of the others.
  always_comb begin
    candidate       = round_robin;
    candidate_valid = 1'b0;
    if (log_written) begin
      candidate       = log_port;
      candidate_valid = report_valid[log_port];
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (report_valid[2'(round_robin + 2'(i))]
            && !(log_active && log_port == 2'(round_robin + 2'(i)))) begin
          candidate       = 2'(round_robin + 2'(i));
          candidate_valid = 1'b1;
        end
      end
    end
  end

  assign s1_move  = !read_now;
  assign s1_free  = (s1_tenant_op == TENANT_NONE && !s1_port_op) || s1_move;
  assign log_free = !log_active && !log_written && log_timer == '0
                 && log_count != 7'(LOG_ENTRIES);

  assign start_log = ready && candidate_valid && !log_written
                  && log_eligible[candidate] && log_free;
  assign accept    = ready && candidate_valid && !start_log && s1_free
                  && !hazard[candidate] && !(port_op[candidate] && scan_cycle);

  always_comb begin
    report_ready = '0;
    report_ready[candidate] = accept;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      round_robin <= '0;
    else if (accept || start_log)
      round_robin <= candidate + 2'd1;
  end

  // ==========================================================================
  // Port event scanner
  // ==========================================================================
  // Events are summed per line and a scanner adds each sum to its counter
  // through the same read-modify-write pipeline as the report counters.
  logic [3:0] pending [8*EVENT_SLOTS];
  logic [8*EVENT_SLOTS-1:0] scan_select;
  logic [2:0] scan_port;
  logic [3:0] scan_slot;
  logic [3:0] scan_amount;
  logic       scan_issue;
  logic [7:0] scan_row;
  logic [8*EVENT_SLOTS-1:0] event_line;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 9; k++)
        event_line[EVENT_SLOTS*p + k] = port_events[p][8 - k];
      event_line[EVENT_SLOTS*p + 9] = p >= 4 ? return_drop[p % 4] : 1'b0;
    end
  end

  always_comb begin
    scan_amount = '0;
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      scan_amount |= scan_select[l] ? pending[l] : 4'h0;
  end
  assign scan_row    = {1'b0, scan_port, scan_slot == 4'd9 ? 4'd11 : scan_slot};
  // The scanner owns the port slot of S1 on alternate cycles, which keeps
  // it independent of the report arbitration.
  always_ff @(posedge clk) begin
    if (rst_q)
      scan_cycle <= 1'b0;
    else
      scan_cycle <= !scan_cycle;
  end

  // A visited line moves its sum into the hold register, which waits for a
  // slot, so the slot decision never depends on the line multiplexer.
  logic       hold_valid;
  logic [3:0] hold_amount;
  logic [7:0] hold_row;
  logic       scan_advance;

  assign scan_issue   = ready && s1_free && scan_cycle && hold_valid;
  assign scan_advance = !hold_valid || scan_issue;

  always_ff @(posedge clk) begin
    if (rst_q)
      hold_valid <= 1'b0;
    else if (scan_advance)
      hold_valid <= scan_amount != '0;
    if (scan_advance) begin
      hold_amount <= scan_amount;
      hold_row    <= scan_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      scan_port   <= '0;
      scan_slot   <= '0;
      scan_select <= (8*EVENT_SLOTS)'(1);
    end else if (scan_advance) begin
      scan_select <= {scan_select[8*EVENT_SLOTS-2:0], scan_select[8*EVENT_SLOTS-1]};
      if (scan_slot == 4'(EVENT_SLOTS - 1)) begin
        scan_slot <= '0;
        scan_port <= scan_port + 3'd1;
      end else
        scan_slot <= scan_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      if (rst_q)
        pending[l] <= '0;
      else if (scan_advance && scan_select[l])
        pending[l] <= 4'(event_line[l]);
      else
        pending[l] <= pending[l] + 4'(event_line[l]);
  end

  // ==========================================================================
  // Counter pipeline
  // ==========================================================================
  // S1 reads both RAMs, S2 has the RAM data, S3 adds the low halves and S4
  // adds the high halves and writes. A report whose tenant or port counter is
  // in S1 to S3 waits, so no read sees a row before its pending write.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TENANT_SLICES*18-1:0] tenant_read;       // top six bits are padding
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]                 port_read;
  logic [191:0]                s3_row;
  logic [31:0]                 s3_port_value;
  logic [31:0]                 s4_low       [3];
  logic [31:0]                 s4_high      [3];
  logic [2:0]                  s4_carry;
  logic [31:0]                 s4_port_value;
  logic [3:0]                  s4_amount;
  logic [191:0]                tenant_sum;
  logic [31:0]                 port_sum;
  logic [31:0]                 increment    [3];

  logic [9:0]  candidate_tenant;
  logic [15:0] candidate_length;

  always_comb begin
    unique case (candidate)
      2'd0:    {candidate_tenant, candidate_length} = {report[0].tenant, report[0].length};
      2'd1:    {candidate_tenant, candidate_length} = {report[1].tenant, report[1].length};
      2'd2:    {candidate_tenant, candidate_length} = {report[2].tenant, report[2].length};
      default: {candidate_tenant, candidate_length} = {report[3].tenant, report[3].length};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s1_tenant_op <= TENANT_NONE;
      s1_port_op   <= 1'b0;
    end else if (s1_free) begin
      s1_tenant_op <= accept ? tenant_op[candidate] : TENANT_NONE;
      s1_tenant    <= candidate_tenant;
      s1_length    <= candidate_length;
      s1_port_op   <= (accept && port_op[candidate]) || scan_issue;
      s1_port_row  <= accept && port_op[candidate] ? port_row[candidate] : hold_row;
      s1_amount    <= accept && port_op[candidate] ? 4'd1 : hold_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s2_tenant_op <= TENANT_NONE;
      s3_tenant_op <= TENANT_NONE;
      s4_tenant_op <= TENANT_NONE;
      s2_port_op   <= 1'b0;
      s3_port_op   <= 1'b0;
      s4_port_op   <= 1'b0;
    end else begin
      s2_tenant_op <= s1_move ? s1_tenant_op : TENANT_NONE;
      s2_port_op   <= s1_move && s1_port_op;
      s3_tenant_op <= s2_tenant_op;
      s3_port_op   <= s2_port_op;
      s4_tenant_op <= s3_tenant_op;
      s4_port_op   <= s3_port_op;
    end
  end

  always_ff @(posedge clk) begin
    s2_tenant     <= s1_tenant;
    s2_length     <= s1_length;
    s2_port_row   <= s1_port_row;
    s2_amount     <= s1_amount;
    s3_tenant     <= s2_tenant;
    s3_length     <= s2_length;
    s3_port_row   <= s2_port_row;
    s3_amount     <= s2_amount;
    s3_row        <= tenant_read[191:0];
    s3_port_value <= port_read;
    s4_tenant     <= s3_tenant;
    s4_port_row   <= s3_port_row;
    s4_amount     <= clearing ? '0 : s3_amount;
    s4_port_value <= clearing ? '0 : s3_port_value;
  end

  always_comb begin
    increment[0] = s3_tenant_op == TENANT_PASS ? 32'd1 : 32'd0;
    increment[1] = s3_tenant_op == TENANT_PASS ? 32'(s3_length) : 32'd0;
    increment[2] = s3_tenant_op == TENANT_DROP ? 32'd1 : 32'd0;
  end

  // S4 is held at zero while clearing, so the sums are the clearing data.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (clearing) begin
        s4_carry[c] <= 1'b0;
        s4_low[c]   <= '0;
        s4_high[c]  <= '0;
      end else begin
        {s4_carry[c], s4_low[c]} <= {1'b0, s3_row[64*c +: 32]} + {1'b0, increment[c]};
        s4_high[c]               <= s3_row[64*c + 32 +: 32];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++)
      tenant_sum[64*c +: 64] = {s4_high[c] + 32'(s4_carry[c]), s4_low[c]};
  end

  assign port_sum = s4_port_value + 32'(s4_amount);

  // ==========================================================================
  // Counter RAMs
  // ==========================================================================
  logic                        tenant_read_enable;
  logic [9:0]                  tenant_read_row;
  logic                        tenant_write_enable;
  logic [9:0]                  tenant_write_row;
  logic [TENANT_SLICES*18-1:0] tenant_write_data;
  logic                        port_read_enable;
  logic [7:0]                  port_read_row;
  logic                        port_write_enable;
  logic [7:0]                  port_write_row;
  logic [31:0]                 port_write_data;

  assign tenant_write_enable = clearing || s4_tenant_op != TENANT_NONE;
  assign tenant_write_row    = clearing ? clear_row : s4_tenant;
  assign tenant_write_data   = {6'd0, tenant_sum};
  assign port_write_enable   = clearing || s4_port_op;
  assign port_write_row      = clearing ? clear_row[7:0] : s4_port_row;
  assign port_write_data     = port_sum;

  // A register read of the row being written in the same cycle takes the
  // write data instead of the RAM.
  assign tenant_collide = access_kind == READ_TENANT && s4_tenant_op != TENANT_NONE
                       && s4_tenant == address[12:3];
  assign port_collide   = access_kind == READ_PORT && s4_port_op
                       && s4_port_row == port_row_of(address[9], address[6:0]);
  assign collide        = tenant_collide || port_collide;

  assign tenant_read_enable = read_now ? access_kind == READ_TENANT && !collide
                                       : s1_tenant_op != TENANT_NONE;
  assign tenant_read_row    = read_now ? address[12:3] : s1_tenant;
  assign port_read_enable   = read_now ? access_kind == READ_PORT && !collide
                                       : s1_port_op;
  assign port_read_row      = read_now ? port_row_of(address[9], address[6:0]) : s1_port_row;

  for (genvar i = 0; i < TENANT_SLICES; i++) begin : g_tenant_ram
    sdp_ram #(.WIDTH(18), .DEPTH(1024)) u_ram (
      .clk            (clk),
      .write_enable   (tenant_write_enable),
      .write_address  (tenant_write_row),
      .write_data     (tenant_write_data[18*i +: 18]),
      .read_enable    (tenant_read_enable),
      .read_address   (tenant_read_row),
      .read_data      (tenant_read[18*i +: 18])
    );
  end

  sdp_ram #(.WIDTH(32), .DEPTH(256)) u_port_ram (
    .clk            (clk),
    .write_enable   (port_write_enable),
    .write_address  (port_write_row),
    .write_data     (port_write_data),
    .read_enable    (port_read_enable),
    .read_address   (port_read_row),
    .read_data      (port_read)
  );

  // ==========================================================================
  // Drop log
  // ==========================================================================
  // Each entry is 32 words in 8 rows of four banks, bank = word[1:0]. The
  // copy takes 8 cycles, while a new entry is taken only every 32 cycles.
  logic [5:0]  log_head;
  logic [5:0]  log_tail;
  logic [2:0]  log_step;
  logic [63:0] log_time;
  logic [31:0] log_overflow;
  logic        log_commit;
  logic [31:0] log_write_data [4];
  logic [31:0] log_read       [4];

  assign log_commit = log_active && log_step == 3'd7;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      log_active   <= 1'b0;
      log_written  <= 1'b0;
      log_step     <= '0;
      log_port     <= '0;
      log_timer    <= '0;
      log_head     <= '0;
      log_tail     <= '0;
      log_count    <= '0;
      log_overflow <= '0;
    end else begin
      if (log_timer != '0)
        log_timer <= log_timer - 5'd1;

      if (start_log) begin
        log_active <= 1'b1;
        log_step   <= '0;
        log_port   <= candidate;
        log_time   <= timestamp;
        log_timer  <= 5'(LOG_PERIOD - 1);
      end else if (log_active) begin
        log_step <= log_step + 3'd1;
        if (log_commit) begin
          log_active  <= 1'b0;
          log_written <= 1'b1;
          log_tail    <= log_tail + 6'd1;
        end
      end

      if (accept && log_written)
        log_written <= 1'b0;
      else if (accept && log_eligible[candidate])
        log_overflow <= log_overflow + 32'd1;

      if (log_pop && log_count != '0)
        log_head <= log_head + 6'd1;
      log_count <= log_count + 7'(log_commit) - 7'(log_pop && log_count != '0);
    end
  end

  always_ff @(posedge clk)
    log_not_empty <= log_count != '0 && !rst_q;

  // The bypass flag has no place in an entry, since bypassed frames are
  // never logged.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] entry_word(frame_report_t f, int w);
    if (w == 0)
      return {1'b0, f.inner_found, f.endpoint_valid, f.endpoint,
              f.tenant_valid, f.tenant, f.reason, 2'b00, f.port};
    if (w == 1)
      return {6'd0, f.source_valid, f.vni_valid, f.vni};
    if (w >= 2 && w <= 5)
      return f.source[32*(w - 2) +: 32];
    if (w == 6)
      return {16'd0, f.length};
    if (w >= 16)
      return f.capture[32*(w - 16) +: 32];
    return '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Every word position is fixed per bank and row, so the copy is a port
  // multiplexer followed by a row multiplexer.
  // Explicit selects keep synthesis from building a shifter with a stride of
  // one report.
  frame_report_t log_report;

  always_comb begin
    unique case (log_port)
      2'd0:    log_report = report[0];
      2'd1:    log_report = report[1];
      2'd2:    log_report = report[2];
      default: log_report = report[3];
    endcase
  end

  for (genvar b = 0; b < 4; b++) begin : g_log_bank
    logic [31:0] row_word [8];

    for (genvar r = 0; r < 8; r++) begin : g_row
      if (4*r + b == 7) begin : g_time_low
        assign row_word[r] = log_time[31:0];
      end else if (4*r + b == 8) begin : g_time_high
        assign row_word[r] = log_time[63:32];
      end else begin : g_entry
        assign row_word[r] = entry_word(log_report, 4*r + b);
      end
    end

    assign log_write_data[b] = row_word[log_step];

    sdp_ram #(.WIDTH(32), .DEPTH(LOG_ENTRIES * 8)) u_ram (
      .clk            (clk),
      .write_enable   (log_active),
      .write_address  ({log_tail, log_step}),
      .write_data     (log_write_data[b]),
      .read_enable    (read_now && access_kind == READ_LOG),
      .read_address   ({log_head, address[4:2]}),
      .read_data      (log_read[b])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // Reading a low word keeps the high word of the same counter, which the
  // next read of that high word returns.
  logic [191:0] forward_row;
  logic [31:0]  forward_port;
  logic [191:0] tenant_raw;
  logic [31:0]  port_raw;
  logic [31:0]  log_raw [4];
  logic [191:0] tenant_source;
  logic [31:0]  tenant_word;
  logic [31:0]  tenant_high;
  logic [31:0]  snapshot_high;
  logic [15:0]  snapshot_address;
  logic [2:0]   word_index;

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_address_q <= address;
      read_kind_q    <= access_kind;
      forward_q      <= collide;
      forward_row    <= tenant_sum;
      forward_port   <= port_sum;
    end
    if (stage_raw) begin
      tenant_raw <= tenant_read[191:0];
      port_raw   <= port_read;
      log_raw    <= log_read;
    end
  end

  assign tenant_source = forward_q ? forward_row : tenant_raw;
  assign word_index    = read_address_q[2:0];

  always_comb begin
    unique case (word_index[2:1])
      2'd0:    {tenant_high, tenant_word} = tenant_source[63:0];
      2'd1:    {tenant_high, tenant_word} = tenant_source[127:64];
      default: {tenant_high, tenant_word} = tenant_source[191:128];
    endcase
    if (word_index[0])
      tenant_word = tenant_high;
  end

  // Reading a low word keeps the high word of the same counter, which the
  // next read of that high word returns.
  always_ff @(posedge clk) begin
    if (stage_select) begin
      read_data <= '0;
      unique case (read_kind_q)
        READ_TENANT:
          if (word_index[0] && read_address_q == snapshot_address)
            read_data <= snapshot_high;
          else
            read_data <= tenant_word;
        READ_PORT:         read_data <= forward_q ? forward_port : port_raw;
        READ_LOG:
          if (log_count != '0)
            unique case (read_address_q[1:0])
              2'd0:    read_data <= log_raw[0];
              2'd1:    read_data <= log_raw[1];
              2'd2:    read_data <= log_raw[2];
              default: read_data <= log_raw[3];
            endcase
        READ_LOG_STATUS:   read_data <= {25'd0, log_count};
        READ_LOG_OVERFLOW: read_data <= log_overflow;
        default:           read_data <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      snapshot_address <= '0;
    else if (stage_select && read_kind_q == READ_TENANT && !word_index[0]) begin
      snapshot_high    <= tenant_high;
      snapshot_address <= read_address_q + 16'd1;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      if (!rst_q && event_line[l] && pending[l] == '1 && !(scan_advance && scan_select[l]))
        $error("stats: event count of port %0d line %0d overflowed",
               l / EVENT_SLOTS, l % EVENT_SLOTS);
  end
`endif

endmodule
