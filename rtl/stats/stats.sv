// ----------------------------------------------------------------------------
// stats.sv : tenant and port counters, drop log
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module stats
  import vtep_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  report_count_t report        [4],
  input  logic [3:0]    report_valid,
  output logic [3:0]    report_ready,
  output logic [2:0]    log_row,        // to report_rows
  input  logic [127:0]  log_words     [4],

  input  port_events_t  port_events   [8],
  input  logic [3:0]    return_drop,
  input  logic [3:0]    queue_discard,
  input  logic [10:0]   queue_discard_bytes [4],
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
    COUNT_NONE,
    COUNT_PASS,
    COUNT_DROP,
    COUNT_PORT
  } count_t;

  // ==========================================================================
  // Reset and clearing
  // ==========================================================================
  // Every tenant row and port counter is written with zero after the reset,
  // one row per cycle in all RAMs at once, before ready rises.
  (* keep *) logic       rst_q;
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
  read_kind_t  access_kind;
  logic        log_pop;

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
  // Report grant
  // ==========================================================================
  // report_ready comes straight from a register. The grant for the next
  // cycle is decided from registered state and the valid flags, which the
  // parsers hold until their report is taken.
  logic [3:0] log_eligible;

  always_comb begin
    for (int p = 0; p < 4; p++)
      log_eligible[p] = report[p].reason != REASON_PASS && !report[p].bypassed;
  end

  logic       op_valid;
  logic       op_free;
  logic [1:0] round_robin;
  logic [3:0] waiting;
  logic [3:0] pick;
  logic [3:0] pick_q;
  logic [3:0] chosen;
  logic [1:0] candidate;
  logic       grant_copy;
  logic       grant_new;
  logic       start_log;
  logic [1:0] grant_port;
  logic       grant_logged;
  logic       taken;

  logic       log_active;
  logic       log_written;
  logic [3:0] log_hold;
  logic       log_free;
  logic [1:0] log_port;
  logic [6:0] log_count;
  logic       log_full;
  logic [4:0] log_timer;

  // The round-robin pick is registered and checked again against the grant
  // and copy state of its cycle, which keeps the wide pick logic off the
  // grant decision. log_hold marks the port whose report is being copied or
  // waits for its grant after the copy.
  assign waiting = report_valid & ~report_ready & ~log_hold;

  always_comb begin
    pick = '0;
    for (int i = 3; i >= 0; i--)
      if (waiting[2'(round_robin + 2'(i))]) begin
        pick = '0;
        pick[2'(round_robin + 2'(i))] = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      pick_q <= '0;
    else
      pick_q <= pick;
  end

  assign chosen    = pick_q & waiting;
  assign candidate = {chosen[3] || chosen[2], chosen[3] || chosen[1]};

  // A report taken in this cycle still fills the op register, so a grant
  // waits until the register is empty and no grant is open.
  assign op_free    = !op_valid && report_ready == '0;
  assign log_free   = !log_active && !log_written && log_timer == '0 && !log_full;

  assign grant_copy = ready && log_written && op_free;
  assign start_log  = ready && !grant_copy && log_free && |(chosen & log_eligible);
  assign grant_new  = ready && !grant_copy && !start_log && chosen != '0 && op_free;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      report_ready <= '0;
      log_hold     <= '0;
      round_robin  <= '0;
      grant_logged <= 1'b0;
    end else begin
      report_ready <= grant_copy ? log_hold : grant_new ? chosen : 4'b0000;
      if (start_log)
        log_hold <= chosen;
      else if (grant_copy)
        log_hold <= '0;
      grant_logged <= grant_copy;
      if (start_log || grant_new)
        round_robin <= candidate + 2'd1;
    end
  end

  always_ff @(posedge clk)
    grant_port <= grant_copy ? log_port : candidate;

  assign taken = |(report_ready & report_valid);

  // ==========================================================================
  // Counter operation of the taken report
  // ==========================================================================
  count_t      op_kind;
  logic [9:0]  op_index;
  logic [15:0] op_amount;
  reason_t     granted_reason;
  logic        granted_bypassed;
  logic        granted_known;
  logic [9:0]  granted_tenant;
  logic [15:0] granted_length;
  logic        granted_pass;
  count_t      granted_kind;
  logic [9:0]  granted_index;

  always_comb begin
    unique case (grant_port)
      2'd0:    {granted_reason, granted_bypassed, granted_known, granted_tenant, granted_length}
                 = {report[0].reason, report[0].bypassed, report[0].tenant_valid,
                    report[0].tenant, report[0].length};
      2'd1:    {granted_reason, granted_bypassed, granted_known, granted_tenant, granted_length}
                 = {report[1].reason, report[1].bypassed, report[1].tenant_valid,
                    report[1].tenant, report[1].length};
      2'd2:    {granted_reason, granted_bypassed, granted_known, granted_tenant, granted_length}
                 = {report[2].reason, report[2].bypassed, report[2].tenant_valid,
                    report[2].tenant, report[2].length};
      default: {granted_reason, granted_bypassed, granted_known, granted_tenant, granted_length}
                 = {report[3].reason, report[3].bypassed, report[3].tenant_valid,
                    report[3].tenant, report[3].length};
    endcase
  end

  assign granted_pass = granted_reason == REASON_PASS;

  always_comb begin
    granted_kind  = COUNT_NONE;
    granted_index = granted_tenant;
    if (granted_bypassed) begin
      granted_kind  = COUNT_PORT;
      granted_index = {2'b00, 2'b00, grant_port, granted_pass ? 4'd9 : 4'd10};
    end else if (granted_known)
      granted_kind  = granted_pass ? COUNT_PASS : COUNT_DROP;
    else if (!granted_pass) begin
      granted_kind  = COUNT_PORT;
      granted_index = {2'b00, 2'b10, grant_port, granted_reason};
    end
  end

  logic report_busy;
  logic issue_report;

  always_ff @(posedge clk) begin
    if (rst_q)
      op_valid <= 1'b0;
    else if (taken)
      op_valid <= granted_kind != COUNT_NONE;
    else if (issue_report)
      op_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      op_kind   <= granted_kind;
      op_index  <= granted_index;
      op_amount <= granted_kind == COUNT_PASS ? granted_length : 16'd1;
    end
  end

  // ==========================================================================
  // Discard counters
  // ==========================================================================
  // Kept in registers, because a flush can discard a frame in every host
  // queue at once while bypass reports arrive. A bypassed frame longer than
  // its reservation never leaves whole, so its report counts it here, and
  // the queue leaves it out because its status is bad.
  localparam logic [15:0] BYPASS_N_MAX = 16'(MAX_INNER_BYTES + 4);

  logic [3:0]  bypass_discard;
  logic [3:0]  queue_discard_q;
  logic [10:0] queue_discard_bytes_q [4];
  logic [1:0]  frame_step            [4];
  logic [11:0] byte_step             [4];
  logic [31:0] discarded_frames      [4];
  logic [31:0] discarded_bytes       [4];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (rst_q) begin
        bypass_discard[h]   <= 1'b0;
        queue_discard_q[h]  <= 1'b0;
        frame_step[h]       <= '0;
        byte_step[h]        <= '0;
        discarded_frames[h] <= '0;
        discarded_bytes[h]  <= '0;
      end else begin
        bypass_discard[h]   <= taken && grant_port == 2'(h) && granted_bypassed && granted_pass
                               && granted_length > BYPASS_N_MAX;
        queue_discard_q[h]  <= queue_discard[h];
        frame_step[h]       <= 2'(bypass_discard[h]) + 2'(queue_discard_q[h]);
        byte_step[h]        <= (bypass_discard[h]  ? 12'(MAX_INNER_BYTES)          : 12'd0)
                             + (queue_discard_q[h] ? 12'(queue_discard_bytes_q[h]) : 12'd0);
        discarded_frames[h] <= discarded_frames[h] + 32'(frame_step[h]);
        discarded_bytes[h]  <= discarded_bytes[h] + 32'(byte_step[h]);
      end
      queue_discard_bytes_q[h] <= queue_discard_bytes[h];
    end
  end

  // ==========================================================================
  // Port event scanner
  // ==========================================================================
  // Events are summed per line and a scanner issues each sum to the counter
  // pipeline in every cycle that no report operation takes.
  logic [3:0] pending [8*EVENT_SLOTS];
  (* keep *) logic [8*EVENT_SLOTS-1:0] scan_select;
  (* keep *) logic [8*EVENT_SLOTS-1:0] scan_local;
  logic [8*EVENT_SLOTS-1:0] event_line;
  logic [2:0] scan_port;
  logic [3:0] scan_slot;
  logic [3:0] port_pick   [8];
  logic [3:0] port_amount [8];
  logic [3:0] scan_amount;
  logic [7:0] scan_row;
  logic       scan_issue;
  logic       scan_run;
  (* keep *) logic scan_advance;
  logic       scan_new;
  logic       hold_valid;
  logic       hold_take;
  logic [3:0] hold_amount;
  logic [7:0] hold_row;
  logic [2:0] spare_full;
  logic [2:0] spare_next;
  logic [3:0] spare_amount [3];
  logic [7:0] spare_row    [3];
  logic [3:0] new_amount;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 9; k++)
        event_line[EVENT_SLOTS*p + k] = port_events[p][8 - k];
      event_line[EVENT_SLOTS*p + 9] = p >= 4 ? return_drop[p % 4] : 1'b0;
    end
  end

  // The visited line is taken into a register of its port, and the eight
  // port registers are merged in the next cycle, which splits the 80-line
  // selection over two cycles. The merged sum is handed over in that cycle
  // only, flagged by scan_new. The lines read a kept copy of the ring,
  // loaded from the ring itself, so that the ring can lie anywhere and reach
  // each copy without logic.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_pick[p] = '0;
      for (int k = 0; k < EVENT_SLOTS; k++)
        port_pick[p] |= scan_local[EVENT_SLOTS*p + k] ? pending[EVENT_SLOTS*p + k] : 4'h0;
    end
  end

  // The ring and each port's lines advance on kept copies of scan_run,
  // loaded from that register alone, one cycle after the decision. The
  // decision waits on the register bus, and the flag fans out to all 80
  // lines across the device, so the two are a register apart.
  logic [7:0] port_advance;

  for (genvar p = 0; p < 8; p++) begin : g_port_advance
    (* keep *) logic advance;

    always_ff @(posedge clk)
      advance <= scan_run;

    assign port_advance[p] = advance;
  end

  always_ff @(posedge clk) begin
    scan_advance <= scan_run;
    scan_new     <= !rst_q && scan_advance;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      if (rst_q)
        port_amount[p] <= '0;
      else if (port_advance[p])
        port_amount[p] <= port_pick[p];
    if (scan_advance)
      scan_row <= {1'b0, scan_port, scan_slot == 4'd9 ? 4'd11 : scan_slot};
  end

  always_comb begin
    scan_amount = '0;
    for (int p = 0; p < 8; p++)
      scan_amount |= port_amount[p];
  end

  // A new sum goes to the hold register, or behind the sums already in the
  // three spare registers, which pass on to the hold in scan order, and an
  // empty hold is passed over. A spare counts as full even when it holds an
  // empty sum, so the scan stops on flags and never on a sum's value.
  assign hold_valid = hold_amount != '0;
  assign hold_take  = !hold_valid || scan_issue;
  assign new_amount = scan_new ? scan_amount : 4'd0;

  always_comb begin
    if (hold_take)
      spare_next = {1'b0, spare_full[2:1]} | (spare_full & {3{scan_new}});
    else
      spare_next = spare_full | ({spare_full[1:0], 1'b1} & {3{scan_new}});
  end

  // Up to two sums are on their way when scan_run is decided, the ones of
  // scan_advance and of scan_run, so the scan runs on only while the spares
  // have room for them and its own.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      spare_full <= '0;
      scan_run   <= 1'b0;
    end else begin
      spare_full <= spare_next;
      scan_run   <= !spare_next[2] && !(spare_next[1] && (scan_advance || scan_run))
                 && !(spare_next[0] && scan_advance && scan_run);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      hold_amount <= '0;
    else if (hold_take)
      hold_amount <= spare_full[0] ? spare_amount[0] : new_amount;
  end

  always_ff @(posedge clk) begin
    if (hold_take)
      hold_row <= spare_full[0] ? spare_row[0] : scan_row;
    for (int s = 0; s < 2; s++)
      if (hold_take) begin
        spare_amount[s] <= spare_full[s + 1] ? spare_amount[s + 1] : new_amount;
        spare_row[s]    <= spare_full[s + 1] ? spare_row[s + 1]    : scan_row;
      end else if (!spare_full[s]) begin
        spare_amount[s] <= new_amount;
        spare_row[s]    <= scan_row;
      end
    if (hold_take || !spare_full[2]) begin
      spare_amount[2] <= new_amount;
      spare_row[2]    <= scan_row;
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

  always_ff @(posedge clk)
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      if (rst_q)
        scan_local[l] <= l == 0;
      else if (port_advance[l / EVENT_SLOTS])
        scan_local[l] <= scan_select[(l + 8*EVENT_SLOTS - 1) % (8*EVENT_SLOTS)];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      if (rst_q)
        pending[l] <= '0;
      else if (port_advance[l / EVENT_SLOTS] && scan_local[l])
        pending[l] <= 4'(event_line[l]);
      else
        pending[l] <= pending[l] + 4'(event_line[l]);
  end

  // ==========================================================================
  // Counter pipeline
  // ==========================================================================
  // An operation reads its row in the issue cycle, has it in the EBR output
  // register in S3, where it is added, and writes in S4. Only one report
  // operation is in flight at a time, and a scanner line comes back only
  // after a full sweep, so no read ever meets a pending write of its own row
  // and no address compare is needed. Every register read defers a tenant
  // write due in its cycle by one cycle, which keeps the row compare off the
  // write enable of the 11 EBR, so a read of that row returns the value
  // before the update. A register read of the port row being written takes
  // the write data instead.
  count_t      s2_kind,   s3_kind;
  logic [9:0]  s2_index,  s3_index;
  logic [15:0] s2_amount, s3_amount;
  logic        s2_report, s3_report;
  logic        tenant_pending;
  logic [9:0]  tenant_row;
  logic        port_pending;
  logic [7:0]  port_row;
  logic        tenant_collide;
  logic        port_collide;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TENANT_SLICES*18-1:0] tenant_read;       // top six bits are padding
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  port_read;
  logic [191:0] row_data;
  logic [31:0]  port_data;
  logic [191:0] tenant_sum;
  logic [31:0]  port_sum;
  logic [63:0]  increment [3];

  assign issue_report = op_valid && !report_busy && !read_now;
  assign scan_issue   = hold_valid && ready && !read_now && !(op_valid && !report_busy);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      s2_kind        <= COUNT_NONE;
      s3_kind        <= COUNT_NONE;
      s2_report      <= 1'b0;
      s3_report      <= 1'b0;
      report_busy    <= 1'b0;
      tenant_pending <= 1'b0;
      port_pending   <= 1'b0;
    end else begin
      s2_kind        <= issue_report ? op_kind : scan_issue ? COUNT_PORT : COUNT_NONE;
      s2_report      <= issue_report;
      s3_kind        <= s2_kind;
      s3_report      <= s2_report;
      tenant_pending <= s3_kind == COUNT_PASS || s3_kind == COUNT_DROP
                     || (tenant_pending && read_now);

      // a report in S2 to S4 or a tenant write still to come
      report_busy    <= issue_report || s2_report || s3_report
                     || s3_kind == COUNT_PASS || s3_kind == COUNT_DROP
                     || (tenant_pending && read_now);
      port_pending   <= s3_kind == COUNT_PORT;
    end
  end

  always_ff @(posedge clk) begin
    s2_index  <= issue_report ? op_index : {2'b00, hold_row};
    s2_amount <= issue_report ? op_amount : {12'd0, hold_amount};
    s3_index  <= s2_index;
    s3_amount <= s2_amount;
    if (s3_kind == COUNT_PASS || s3_kind == COUNT_DROP)
      tenant_row <= s3_index;
    port_row <= s3_index[7:0];
  end

  // The EBR output registers hold the rows two cycles after the read, for
  // the adders and for register reads alike.
  assign row_data  = tenant_read[191:0];
  assign port_data = port_read;

  always_comb begin
    increment[0] = s3_kind == COUNT_PASS ? 64'd1 : 64'd0;
    increment[1] = s3_kind == COUNT_PASS ? 64'(s3_amount) : 64'd0;
    increment[2] = s3_kind == COUNT_DROP ? 64'd1 : 64'd0;
  end

  // The sums are held at zero while clearing, so they are the clearing data.
  always_ff @(posedge clk) begin
    if (clearing) begin
      tenant_sum <= '0;
      port_sum   <= '0;
    end else begin
      if (s3_kind == COUNT_PASS || s3_kind == COUNT_DROP)
        for (int c = 0; c < 3; c++)
          tenant_sum[64*c +: 64] <= row_data[64*c +: 64] + increment[c];
      port_sum <= port_data + 32'(s3_amount);
    end
  end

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
  logic                        issue_tenant;
  logic [9:0]                  issue_index;

  assign tenant_collide = read_now && access_kind == READ_TENANT && tenant_pending
                       && tenant_row == address[12:3];
  assign port_collide   = read_now && access_kind == READ_PORT && port_pending
                       && port_row == port_row_of(address[9], address[6:0]);

  assign tenant_write_enable = clearing || (tenant_pending && !read_now);
  assign tenant_write_row    = clearing ? clear_row : tenant_row;
  assign tenant_write_data   = {6'd0, tenant_sum};
  assign port_write_enable   = clearing || port_pending;
  assign port_write_row      = clearing ? clear_row[7:0] : port_row;
  assign port_write_data     = port_sum;

  assign issue_tenant = op_kind == COUNT_PASS || op_kind == COUNT_DROP;
  assign issue_index  = op_valid && !report_busy ? op_index : {2'b00, hold_row};

  assign tenant_read_enable = read_now ? access_kind == READ_TENANT
                                       : issue_report && issue_tenant;
  assign tenant_read_row    = read_now ? address[12:3] : issue_index;
  assign port_read_enable   = read_now ? access_kind == READ_PORT && !port_collide
                                       : (issue_report && !issue_tenant) || scan_issue;
  assign port_read_row      = read_now ? port_row_of(address[9], address[6:0])
                                       : issue_index[7:0];

  for (genvar i = 0; i < TENANT_SLICES; i++) begin : g_tenant_ram
    ebr_ram #(.WIDTH(18), .DEPTH(1024)) u_ram (
      .write_clk      (clk),
      .write_enable   (tenant_write_enable),
      .write_address  (tenant_write_row),
      .write_data     (tenant_write_data[18*i +: 18]),
      .read_clk       (clk),
      .read_enable    (tenant_read_enable),
      .read_address   (tenant_read_row),
      .output_enable  (1'b1),
      .read_data      (tenant_read[18*i +: 18])
    );
  end

  ebr_ram #(.WIDTH(32), .DEPTH(256)) u_port_ram (
    .write_clk      (clk),
    .write_enable   (port_write_enable),
    .write_address  (port_write_row),
    .write_data     (port_write_data),
    .read_clk       (clk),
    .read_enable    (port_read_enable),
    .read_address   (port_read_row),
    .output_enable  (1'b1),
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
  logic        log_active_d;
  logic        log_commit_d;
  logic [2:0]  log_step_d;
  logic [8:0]  log_row_d;
  logic        log_write;
  logic        log_stored;
  logic [8:0]  log_write_row;
  logic [31:0] log_write_data [4];
  logic [31:0] log_raw        [4];
  logic        log_pop_head;

  assign log_commit   = log_active && log_step == 3'd7;
  assign log_pop_head = log_pop && log_count != '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      log_active   <= 1'b0;
      log_written  <= 1'b0;
      log_active_d <= 1'b0;
      log_commit_d <= 1'b0;
      log_write    <= 1'b0;
      log_stored   <= 1'b0;
      log_step     <= '0;
      log_timer    <= '0;
      log_head     <= '0;
      log_tail     <= '0;
      log_count    <= '0;
      log_full     <= 1'b0;
      log_overflow <= '0;
    end else begin
      if (log_timer != '0)
        log_timer <= log_timer - 5'd1;

      // log_step wraps to zero after the last row, ready for the next copy
      if (start_log) begin
        log_active <= 1'b1;
        log_timer  <= 5'(LOG_PERIOD - 1);
      end else if (log_active) begin
        log_step <= log_step + 3'd1;
        if (log_commit) begin
          log_active  <= 1'b0;
          log_written <= 1'b1;
          log_tail    <= log_tail + 6'd1;
        end
      end

      if (grant_copy)
        log_written <= 1'b0;
      if (taken && log_eligible[grant_port] && !grant_logged)
        log_overflow <= log_overflow + 32'd1;

      // report_rows answers a row one cycle after it is asked for, so the
      // write and the commit follow the step by one cycle.
      log_active_d <= log_active;
      log_commit_d <= log_commit;
      log_write    <= log_active_d;
      log_stored   <= log_commit_d;

      if (log_pop_head)
        log_head <= log_head + 6'd1;
      log_count <= log_count + 7'(log_stored) - 7'(log_pop_head);
      log_full  <= log_count + 7'(log_stored) - 7'(log_pop_head) == 7'(LOG_ENTRIES);
    end
  end

  // The port and time follow the candidate until a copy starts, which keeps
  // start_log off their enables.
  always_ff @(posedge clk) begin
    if (!log_active && !log_written) begin
      log_port <= candidate;
      log_time <= timestamp;
    end
  end

  always_ff @(posedge clk)
    log_not_empty <= log_count != '0 && !rst_q;

  // The row asked of report_rows is the step; the answer comes back one
  // cycle later, beside log_step_d. Each bank takes the word of the port
  // being copied (log_hold is one-hot for the whole copy), or the timestamp
  // in words 7 and 8. The data is registered ahead of the RAM.
  assign log_row = log_step;

  always_ff @(posedge clk) begin
    log_step_d <= log_step;
    log_row_d  <= {log_tail, log_step};
  end

  for (genvar b = 0; b < 4; b++) begin : g_log_bank
    logic [31:0] selected;

    always_comb begin
      selected = '0;
      for (int p = 0; p < 4; p++)
        selected |= log_words[p][32*b +: 32] & {32{log_hold[p]}};
      if (b == 3 && log_step_d == 3'd1)
        selected = log_time[31:0];
      if (b == 0 && log_step_d == 3'd2)
        selected = log_time[63:32];
    end

    always_ff @(posedge clk)
      log_write_data[b] <= selected;

    ebr_ram #(.WIDTH(32), .DEPTH(LOG_ENTRIES * 8)) u_ram (
      .write_clk      (clk),
      .write_enable   (log_write),
      .write_address  (log_write_row),
      .write_data     (log_write_data[b]),
      .read_clk       (clk),
      .read_enable    (read_now && access_kind == READ_LOG && log_count != '0),
      .read_address   ({log_head, address[4:2]}),
      .output_enable  (1'b1),
      .read_data      (log_raw[b])
    );
  end

  always_ff @(posedge clk)
    log_write_row <= log_row_d;

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [15:0]  read_address_q;
  read_kind_t   read_kind_q;
  logic         forward_q;
  logic [31:0]  forward_port;
  logic [2:0]   word_index;
  logic         discard_read;
  logic [5:0]   select_tenant;
  logic         select_snapshot;
  logic         select_port;
  logic         select_forward;
  logic [3:0]   select_log;
  logic [31:0]  status_word;
  logic [31:0]  selected_word;
  logic [31:0]  tenant_high;
  logic [31:0]  snapshot_high;
  logic [15:0]  snapshot_address;

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_address_q <= address;
      read_kind_q    <= access_kind == READ_LOG && log_count == '0 ? READ_ZERO : access_kind;
      forward_q      <= port_collide;
      forward_port   <= port_sum;
    end
  end

  assign word_index = read_address_q[2:0];
  assign discard_read = !read_address_q[9] && read_address_q[6] && read_address_q[3:1] == 3'b110;

  // The source of the word is chosen one-hot in the cycle before the RAM
  // data arrives, so the EBR outputs pass only an AND-OR into read_data.
  // Reading a low word keeps the high word of the same counter, which the
  // next read of that high word returns.
  always_ff @(posedge clk) begin
    if (stage_raw) begin
      select_tenant   <= '0;
      select_snapshot <= 1'b0;
      select_port     <= 1'b0;
      select_forward  <= 1'b0;
      select_log      <= '0;
      status_word     <= '0;
      unique case (read_kind_q)
        READ_TENANT:
          if (word_index[0] && read_address_q == snapshot_address)
            select_snapshot <= 1'b1;
          else
            select_tenant[word_index] <= 1'b1;
        READ_PORT:
          if (discard_read)
            status_word <= read_address_q[0] ? discarded_bytes[read_address_q[5:4]]
                                             : discarded_frames[read_address_q[5:4]];
          else if (forward_q)
            select_forward <= 1'b1;
          else
            select_port <= 1'b1;
        READ_LOG:          select_log[read_address_q[1:0]] <= 1'b1;
        READ_LOG_STATUS:   status_word <= {25'd0, log_count};
        READ_LOG_OVERFLOW: status_word <= log_overflow;
        default: ;
      endcase
    end
  end

  always_comb begin
    selected_word = status_word
                  | (snapshot_high & {32{select_snapshot}})
                  | (port_data     & {32{select_port}})
                  | (forward_port  & {32{select_forward}});
    tenant_high   = '0;
    for (int w = 0; w < 6; w++)
      selected_word |= row_data[32*w +: 32] & {32{select_tenant[w]}};
    for (int b = 0; b < 4; b++)
      selected_word |= log_raw[b] & {32{select_log[b]}};
    for (int c = 0; c < 3; c++)
      tenant_high |= row_data[64*c + 32 +: 32] & {32{select_tenant[2*c]}};
  end

  always_ff @(posedge clk) begin
    if (stage_select)
      read_data <= selected_word;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      snapshot_address <= '0;
    else if (stage_select && (select_tenant[0] || select_tenant[2] || select_tenant[4])) begin
      snapshot_high    <= tenant_high;
      snapshot_address <= read_address_q + 16'd1;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================
  logic        scan_reset_seen;
  logic        scan_run_past;
  int unsigned scan_balance;
  int unsigned scan_held;

  initial scan_reset_seen = 1'b0;

  // Events not yet issued, against the sums held in the lines, the new sum,
  // the hold and the spares
  always_comb begin
    scan_held = 32'(new_amount) + 32'(hold_amount);
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      scan_held += 32'(pending[l]);
    for (int s = 0; s < 3; s++)
      if (spare_full[s])
        scan_held += 32'(spare_amount[s]);
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8*EVENT_SLOTS; l++)
      if (!rst_q && event_line[l] && pending[l] == '1 && !(scan_advance && scan_select[l]))
        $error("stats: event count of port %0d line %0d overflowed",
               l / EVENT_SLOTS, l % EVENT_SLOTS);
    scan_reset_seen <= scan_reset_seen || rst_q;
    scan_run_past   <= scan_run;
    if (rst_q)
      scan_balance <= 0;
    else
      scan_balance <= scan_balance + 32'($countones(event_line))
                    - (scan_issue ? 32'(hold_amount) : 32'd0);
    if (scan_reset_seen && !rst_q && scan_local != scan_select)
      $error("stats: the scan select copy differs from the ring");
    if (scan_reset_seen && !rst_q && port_advance != {8{scan_advance}})
      $error("stats: a port's copy of the scan advance differs from it");
    if (scan_reset_seen && !rst_q && scan_advance != scan_run_past)
      $error("stats: the scan advance does not follow scan_run by one cycle");
    if (!rst_q && scan_new && !hold_take && spare_full[2])
      $error("stats: a scan sum arrived with every spare full");
    if (scan_reset_seen && !rst_q && scan_balance != scan_held)
      $error("stats: %0d port events not issued, %0d held by the scanner",
             scan_balance, scan_held);
    if (tenant_collide && tenant_write_enable)
      $error("stats: tenant row %0d written in the cycle a register read takes it", tenant_row);
  end
`endif

endmodule
