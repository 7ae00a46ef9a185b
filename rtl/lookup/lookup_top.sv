// ----------------------------------------------------------------------------
// lookup_top.sv : chained endpoint and binding lookup pipeline
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module lookup_top
  import vtep_pkg::*;
  import vtep_hash_pkg::*;
#(
  parameter int SCRUB_ROW_CYCLES = 65_536
)
(
  input  logic              clk,
  input  logic              rst,

  input  request_word_t     request        [4],   // from request_halves
  input  logic [3:0]        request_valid,
  output logic [3:0]        request_ready,
  output lookup_response_t  response,
  output logic [3:0]        response_valid,
  output logic [3:0]        response_valid_next,

  input  command_t          command,
  input  logic              command_valid,
  output logic              command_ready,
  input  logic [3:0]        result_address,
  output logic [31:0]       result_data,
  output logic              result_available,
  input  logic              result_pop,
  output logic              busy,

  output parity_report_t    parity_report,
  output logic              parity_valid,
  output logic              ready
);

  // engine job kinds
  localparam logic [2:0] JOB_HASH      = 3'd0;
  localparam logic [2:0] JOB_DIRECT    = 3'd1;
  localparam logic [2:0] JOB_WRITE     = 3'd2;
  localparam logic [2:0] JOB_STASH     = 3'd3;
  localparam logic [2:0] JOB_CLEAR_ROW = 3'd4;

  // ==========================================================================
  // Reset and table sweep
  // ==========================================================================
  (* keep *) logic       rst_q;
  logic       sweep;
  logic [8:0] sweep_row;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst_q) begin
      sweep     <= 1'b1;
      sweep_row <= '0;
      ready     <= 1'b0;
    end else if (sweep) begin
      sweep_row <= sweep_row + 9'd1;
      if (sweep_row == 9'd511) begin
        sweep <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // The sweep writes only once the reset has released, because a table read
  // can still be in flight in the first cycles of the reset.
  logic sweep_write;

  assign sweep_write = sweep && !rst_q;

  // Each table takes the sweep flag from a kept register of its own, equal
  // in every cycle to sweep_write, so that the clear of each table's stash
  // is a gate beside that table rather than one gate of some 1,900 loads
  // across all three. A check below asserts the equality.
  (* keep *) logic sweep_endpoint, sweep_bind4, sweep_bind6;
  logic            sweep_next;

  assign sweep_next = !rst && (rst_q || (sweep && sweep_row != 9'd511));

  always_ff @(posedge clk) begin
    sweep_endpoint <= sweep_next;
    sweep_bind4    <= sweep_next;
    sweep_bind6    <= sweep_next;
  end

`ifndef SYNTHESIS
  logic sweep_reset_seen;

  initial sweep_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    sweep_reset_seen <= sweep_reset_seen || rst_q;
    if (sweep_reset_seen && {sweep_endpoint, sweep_bind4, sweep_bind6} != {3{sweep_write}})
      $error("lookup: a table's sweep flag differs from sweep_write");
  end
`endif

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic                  job_request;
  logic [2:0]            job_kind;
  logic [1:0]            job_table;
  // verilator lint_off UNUSEDSIGNAL
  logic [223:0]          job_entry;   // bits above the widest entry stay zero
  // verilator lint_on UNUSEDSIGNAL
  logic                  job_bank;
  logic [8:0]            job_row;
  logic [3:0]            job_slot;
  logic                  job_stash;
  logic [5:0]            job_flip;
  logic                  job_report;
  logic [1:0]            job_report_source;
  logic                  job_grant;
  logic                  job_done;

  logic [1:0][9:0]       probe_valid, probe_match, probe_parity;
  logic [3:0]            probe_stash_match;
  logic [1:0][8:0]       probe_rows;
  logic [215:0]          probe_extract;
  logic [5:0]            probe_extract_bad;
  logic [2:0][3:0]       stash_valid;

  lookup_engine #(
    .SCRUB_ROW_CYCLES (SCRUB_ROW_CYCLES)
  ) u_engine (
    .clk               (clk),
    .rst               (rst),
    .ready             (ready),
    .command           (command),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .result_address    (result_address),
    .result_data       (result_data),
    .result_available  (result_available),
    .result_pop        (result_pop),
    .busy              (busy),
    .job_request       (job_request),
    .job_kind          (job_kind),
    .job_table         (job_table),
    .job_entry         (job_entry),
    .job_bank          (job_bank),
    .job_row           (job_row),
    .job_slot          (job_slot),
    .job_stash         (job_stash),
    .job_flip          (job_flip),
    .job_report        (job_report),
    .job_report_source (job_report_source),
    .job_grant         (job_grant),
    .job_done          (job_done),
    .probe_valid_in    (probe_valid),
    .probe_match_in    (probe_match),
    .probe_parity_in   (probe_parity),
    .probe_stash_match_in (probe_stash_match),
    .probe_rows_in     (probe_rows),
    .probe_extract_in  (probe_extract),
    .probe_extract_bad_in (probe_extract_bad),
    .stash_valid       (stash_valid)
  );

  logic job_probe;
  assign job_probe = job_kind == JOB_HASH || job_kind == JOB_DIRECT;

  // ==========================================================================
  // Engine job fields, one registered copy for each table
  // ==========================================================================
  // The tables lie across the device, so each takes its own copy of the
  // engine's slot selection and write data, which lags the engine by one
  // cycle. The engine sets its job fields as it raises job_request and holds
  // them until job_done, and a table first uses them at stage 4, three
  // cycles after the earliest grant, so no table uses a stale copy. The
  // check at the end of this unit asserts it in every cycle of an engine job.
  typedef struct packed {
    logic       bank;
    logic [8:0] row;
    logic [3:0] slot;
    logic       stash;
    logic [5:0] flip;
  } job_place_t;

  job_place_t                       job_place;
  (* keep *) job_place_t            ep_place, b4_place, b6_place;
  (* keep *) logic [EP_DATA_BITS-1:0] ep_data;
  (* keep *) logic [B4_DATA_BITS-1:0] b4_data;
  (* keep *) logic [B6_DATA_BITS-1:0] b6_data;

  assign job_place = '{bank: job_bank, row: job_row, slot: job_slot, stash: job_stash,
                       flip: job_flip};

  // The pipeline takes the job's table from a copy of its own, which leaves
  // the engine's register beside the engine's stash logic. The engine sets
  // the table at least a cycle before the grant, so the copy is current from
  // the grant to the job's done.
  (* keep *) logic [1:0] pipe_table;

  always_ff @(posedge clk) begin
    pipe_table <= job_table;
    ep_place   <= job_place;
    b4_place   <= job_place;
    b6_place   <= job_place;
    ep_data    <= job_entry[EP_DATA_BITS-1:0];
    b4_data    <= job_entry[B4_DATA_BITS-1:0];
    b6_data    <= job_entry[B6_DATA_BITS-1:0];
  end

  // ==========================================================================
  // Arbiter, round robin over four requesters and the engine
  // ==========================================================================
  logic [4:0] candidates;
  logic [4:0] choice;
  logic [4:0] grant;        // registered, the requester served in this cycle
  logic       granting;     // registered, |grant, for the arbiter alone
  logic [4:0] after_last;   // requesters after the last grant, in turn
  logic [1:0] grant_port;   // registered, index of grant[3:0], for the request multiplexer
  logic [4:0] masked;

  function automatic logic [4:0] first_of(input logic [4:0] vector);
    first_of = '0;
    for (int i = 4; i >= 0; i--)
      if (vector[i])
        first_of = 5'(1) << i;
  endfunction

  // Every table read takes two cycles, so a grant is followed by a free
  // cycle. The next grant is chosen in that free cycle and registered, so
  // the ready flags, the engine's grant and the request multiplexer's select
  // all come from registers. A requester holds its valid flag until it is
  // served, so the one chosen is still waiting when its grant arrives. The
  // wide request multiplexer takes a registered index of the grant, and the
  // arbiter keeps its own copy of whether a grant is out. The turn moves in
  // the free cycle, from the registered grant: no choice is made in that
  // cycle, so the turn is the same in every cycle that reads it, and it no
  // longer waits on the choice's own LUTs.
  assign candidates = ready && !granting ? {job_request, request_valid} : 5'b0;
  assign masked     = candidates & after_last;
  assign choice     = masked != '0 ? first_of(masked) : first_of(candidates);

  assign request_ready = grant[3:0];
  assign job_grant     = grant[4];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      grant      <= '0;
      granting   <= 1'b0;
      grant_port <= '0;
      after_last <= 5'b11111;
    end else begin
      grant      <= choice;
      granting   <= choice != '0;
      grant_port <= {choice[3] || choice[2], choice[3] || choice[1]};
      if (granting)
        after_last <= {|grant[3:0], |grant[2:0], |grant[1:0], grant[0], 1'b0};
    end
  end

`ifndef SYNTHESIS
  // The turn moved at once on a choice, as it was before, must equal the
  // turn in every cycle that has a candidate.
  logic [4:0] after_direct;

  always_ff @(posedge clk) begin
    if (rst_q)
      after_direct <= 5'b11111;
    else if (choice != '0)
      after_direct <= {|choice[3:0], |choice[2:0], |choice[1:0], choice[0], 1'b0};
    if (!rst_q && candidates != '0 && after_last != after_direct)
      $error("lookup: the arbiter's turn differs from its direct update");
  end
`endif

  // ==========================================================================
  // Stage 1, request
  // ==========================================================================
  localparam int LAST = 20;

  logic [LAST:1]  stage_valid;
  logic [LAST:1]  stage_engine;
  logic [1:0]     stage_port [1:LAST];
  lookup_kind_t   stage_kind [1:LAST];

  logic [127:0]   source_1;
  logic [23:0]    vni_1;
  logic [9:0]     tenant_1, endpoint_1;

  logic [1:0]    stage_port_next;
  /* verilator lint_off UNUSEDSIGNAL */
  request_head_t head;        // the spare bits are zero
  /* verilator lint_on UNUSEDSIGNAL */
  request_tail_t tail;

  assign stage_port_next = grant_port;
  assign head            = request_head_t'(request[stage_port_next]);
  assign tail            = request_tail_t'(request[stage_port[1]]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= |grant;
    end
    stage_engine[1] <= grant[4];
    stage_port[1]   <= stage_port_next;
    stage_kind[1]   <= grant[4] ? lookup_kind_t'(pipe_table) : head.kind;
    source_1        <= head.source;
    vni_1           <= head.vni;
    tenant_1        <= head.tenant;
    endpoint_1      <= head.endpoint;
  end

  // The engine key joins at stage 2 rather than in the request multiplexer,
  // which it may do because the engine holds its job fields until done.
  // The tail of a request arrives one cycle after its head, straight from
  // the request bus, so the binding key is registered at stage 2 and mixed
  // at stage 3, one stage behind the endpoint key. The carry ring takes it
  // one stage later and gives it back at stage 11 all the same.
  logic [127:0]   source_k, address_k;
  logic [23:0]    vni_k;
  logic [47:0]    mac_k;
  logic [9:0]     tenant_k;

  always_comb begin
    if (stage_engine[1]) begin
      source_k  = job_entry[127:0];
      vni_k     = job_entry[151:128];
      mac_k     = job_entry[47:0];
      address_k = pipe_table == TABLE_BIND4 ? {96'b0, job_entry[79:48]} : job_entry[175:48];
      tenant_k  = pipe_table == TABLE_BIND4 ? job_entry[89:80] : job_entry[185:176];
    end else begin
      source_k  = source_1;
      vni_k     = vni_1;
      mac_k     = tail.mac;
      address_k = tail.address;
      tenant_k  = tenant_1;
    end
  end

  // ==========================================================================
  // Stage 2, key mix
  // ==========================================================================
  logic [151:0]   ep_mixed_2;
  logic [127:0]   source_2, address_2;
  logic [23:0]    vni_2;
  logic [47:0]    mac_2;
  logic [9:0]     tenant_2, endpoint_2;

  always_ff @(posedge clk) begin
    ep_mixed_2 <= ep_mix({vni_k, source_k});
    source_2   <= source_k;
    vni_2      <= vni_k;
    mac_2      <= mac_k;
    address_2  <= address_k;
    tenant_2   <= tenant_k;
    endpoint_2 <= endpoint_1;
  end

  // ==========================================================================
  // Stage 3, fold in quarters
  // ==========================================================================
  // The folds are linear, so each quarter of the mixed key is folded alone
  // and the four parts are combined in the next stage.
  function automatic logic [151:0] ep_quarter(input logic [151:0] value, input int q);
    ep_quarter = '0;
    ep_quarter[38*q +: 38] = value[38*q +: 38];
  endfunction

  function automatic logic [79:0] b4_quarter(input logic [79:0] value, input int q);
    b4_quarter = '0;
    b4_quarter[20*q +: 20] = value[20*q +: 20];
  endfunction

  function automatic logic [175:0] b6_quarter(input logic [175:0] value, input int q);
    b6_quarter = '0;
    b6_quarter[44*q +: 44] = value[44*q +: 44];
  endfunction

  logic [1:0][3:0][8:0] ep_part_3;
  logic [127:0]         source_3, address_3;
  logic [23:0]          vni_3;
  logic [47:0]          mac_3;
  logic [9:0]           tenant_3, endpoint_3;
  logic [79:0]          b4_mixed_3;
  logic [175:0]         b6_mixed_3;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      for (int q = 0; q < 4; q++)
        ep_part_3[b][q] <= ep_fold(1'(b), ep_quarter(ep_mixed_2, q));
    b4_mixed_3 <= b4_mix({address_2[31:0], mac_2});
    b6_mixed_3 <= b6_mix({address_2, mac_2});
    source_3   <= source_2;
    vni_3      <= vni_2;
    mac_3      <= mac_2;
    address_3  <= address_2;
    tenant_3   <= tenant_2;
    endpoint_3 <= endpoint_2;
  end

  // binding folds, one stage behind the endpoint's
  logic [1:0][3:0][8:0] b4_part_4, b6_part_4;
  logic [127:0]         address_4;
  logic [47:0]          mac_4;
  logic [9:0]           tenant_4, endpoint_4;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      for (int q = 0; q < 4; q++) begin
        b4_part_4[b][q] <= b4_fold(1'(b), b4_quarter(b4_mixed_3, q));
        b6_part_4[b][q] <= b6_fold(1'(b), b6_quarter(b6_mixed_3, q));
      end
    mac_4      <= mac_3;
    address_4  <= address_3;
    tenant_4   <= tenant_3;
    endpoint_4 <= endpoint_3;
  end

  // ==========================================================================
  // Stage 4, endpoint address and key terms
  // ==========================================================================
  logic [1:0][8:0] ep_row_4;
  logic [151:0]    ep_key_4;
  logic            ep_read_4, ep_write_4, ep_stash_4, ep_clear_4;

  logic stage3_engine_ep;
  assign stage3_engine_ep = stage_valid[3] && stage_engine[3] && pipe_table == TABLE_ENDPOINT;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ep_row_4[b] <= ep_part_3[b][0] ^ ep_part_3[b][1] ^ ep_part_3[b][2] ^ ep_part_3[b][3];
      if (stage_engine[3] && job_kind == JOB_DIRECT)
        ep_row_4[b] <= job_row;
    end
    ep_key_4 <= {vni_3, source_3};

    ep_read_4  <= stage_valid[3] && (stage_engine[3] ? stage3_engine_ep && job_probe
                                                    : stage_kind[3] != LOOKUP_TARGET6);
    ep_write_4 <= stage3_engine_ep && job_kind == JOB_WRITE;
    ep_stash_4 <= stage3_engine_ep && job_kind == JOB_STASH;
    ep_clear_4 <= stage3_engine_ep && job_kind == JOB_CLEAR_ROW;
  end

  // ==========================================================================
  // Binding key carry, stage 3 to stage 11
  // ==========================================================================
  // The binding terms and key wait seven cycles for the tenant. The pipeline
  // never stalls, so they are written to a 16-entry distributed RAM at stage
  // 4, which saves a register chain. They are read six writes later into a
  // register for stage 11, so no RAM read lies in front of the tenant fold.
  // The tenant and endpoint of a binding-only request travel with them.
  typedef struct packed {
    logic [1:0][8:0] b4_term;
    logic [1:0][8:0] b6_term;
    logic [127:0]    address;
    logic [47:0]     mac;
    logic [9:0]      tenant;
    logic [9:0]      endpoint;
  } carry_t;

  carry_t     carry_4, carry_11;
  carry_t     carry_ring [16];
  logic [3:0] carry_write, carry_read;

  always_comb begin
    carry_4.address  = address_4;
    carry_4.mac      = mac_4;
    carry_4.tenant   = tenant_4;
    carry_4.endpoint = endpoint_4;
    for (int b = 0; b < 2; b++) begin
      carry_4.b4_term[b] = b4_part_4[b][0] ^ b4_part_4[b][1] ^ b4_part_4[b][2] ^ b4_part_4[b][3];
      carry_4.b6_term[b] = b6_part_4[b][0] ^ b6_part_4[b][1] ^ b6_part_4[b][2] ^ b6_part_4[b][3];
    end
  end

  always_ff @(posedge clk) begin
    carry_ring[carry_write] <= carry_4;
    carry_11    <= carry_ring[carry_read];
    carry_write <= carry_write + 4'd1;
    carry_read  <= carry_read + 4'd1;
    if (rst_q) begin
      carry_write <= 4'd0;
      carry_read  <= 4'd10;
    end
  end


  // ==========================================================================
  // Stage control pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_q)
      stage_valid[LAST:2] <= '0;
    else
      stage_valid[LAST:2] <= stage_valid[LAST-1:1];
    stage_engine[LAST:2] <= stage_engine[LAST-1:1];
    for (int s = 2; s <= LAST; s++) begin
      stage_port[s] <= stage_port[s-1];
      stage_kind[s] <= stage_kind[s-1];
    end
  end

  // ==========================================================================
  // Endpoint table, read at stage 4, results at stage 11
  // ==========================================================================
  logic [1:0][1:0]  ep_valid, ep_match, ep_parity;
  logic [3:0]       ep_stash_match, ep_stash_valid;
  logic             ep_hit;
  logic [21:0]      ep_payload;
  logic [1:0]       ep_bank_parity;
  logic [1:0][8:0]  ep_rows;
  logic [179:0]     ep_extract;
  logic [4:0]       ep_extract_bad;

  lookup_table #(
    .SLOTS (EP_SLOTS), .WORDS (EP_WORDS), .WIDTH (EP_DATA_BITS),
    .KEY_BITS (152), .PAY_BITS (22)
  ) u_endpoint (
    .clk             (clk),
    .rst             (rst_q),
    .sweep           (sweep_endpoint),
    .sweep_row       (sweep_row),
    .read_enable     (ep_read_4),
    .read_row        (ep_row_4),
    .key             (ep_key_4),
    .select_bank     (ep_place.bank),
    .select_slot     (ep_place.slot),
    .select_stash    (ep_place.stash),
    .write_slot      (ep_write_4),
    .write_stash     (ep_stash_4),
    .write_row_clear (ep_clear_4),
    .write_bank      (ep_place.bank),
    .write_row       (ep_place.row),
    .write_index     (ep_place.slot),
    .write_data      (ep_data),
    .write_flip      (ep_place.flip[EP_WORDS-1:0]),
    .slot_valid      (ep_valid),
    .slot_match      (ep_match),
    .slot_parity     (ep_parity),
    .stash_match     (ep_stash_match),
    .hit             (ep_hit),
    .payload         (ep_payload),
    .bank_parity     (ep_bank_parity),
    .rows            (ep_rows),
    .extract         (ep_extract),
    .extract_bad     (ep_extract_bad),
    .stash_valid     (ep_stash_valid)
  );

  // ==========================================================================
  // Stage 11, binding address
  // ==========================================================================
  // The tenant term, three 4-input tables and their XOR, and one more XOR are
  // all that lie between the endpoint result and the registered binding
  // address. An engine job and a binding-only request (LOOKUP_TARGET6) take
  // the tenant from the carry instead, and that select is decoded at stage 10
  // into a register, so that it adds no logic to this path.
  logic             carried_tenant_11, target_11;
  logic [9:0]       lookup_tenant;
  logic [1:0][8:0]  b4_row_12, b6_row_12;
  logic [89:0]      b4_key_12;
  logic [185:0]     b6_key_12;
  logic             b4_read_12, b4_write_12, b4_stash_12, b4_clear_12;
  logic             b6_read_12, b6_write_12, b6_stash_12, b6_clear_12;
  logic             stage11_engine, stage11_direct;

  always_ff @(posedge clk) begin
    carried_tenant_11 <= stage_engine[10] || stage_kind[10] == LOOKUP_TARGET6;
    target_11         <= !stage_engine[10] && stage_kind[10] == LOOKUP_TARGET6;
  end

  assign lookup_tenant  = carried_tenant_11 ? carry_11.tenant : ep_payload[9:0];
  assign stage11_engine = stage_valid[11] && stage_engine[11];
  assign stage11_direct = stage_engine[11] && job_kind == JOB_DIRECT;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      b4_row_12[b] <= stage11_direct ? job_row
                      : carry_11.b4_term[b] ^ b4_tenant_fold(1'(b), lookup_tenant, carry_11.b4_term[1-b]);
      b6_row_12[b] <= stage11_direct ? job_row
                      : carry_11.b6_term[b] ^ b6_tenant_fold(1'(b), lookup_tenant, carry_11.b6_term[1-b]);
    end
    b4_key_12 <= {lookup_tenant, carry_11.address[31:0], carry_11.mac};
    b6_key_12 <= {lookup_tenant, carry_11.address, carry_11.mac};

    b4_read_12  <= stage_valid[11] && stage_kind[11] == LOOKUP_BIND4 && (!stage_engine[11] || job_probe);
    b6_read_12  <= stage_valid[11] && stage_kind[11] inside {LOOKUP_BIND6, LOOKUP_TARGET6}
                   && (!stage_engine[11] || job_probe);
    b4_write_12 <= stage11_engine && stage_kind[11] == LOOKUP_BIND4 && job_kind == JOB_WRITE;
    b4_stash_12 <= stage11_engine && stage_kind[11] == LOOKUP_BIND4 && job_kind == JOB_STASH;
    b4_clear_12 <= stage11_engine && stage_kind[11] == LOOKUP_BIND4 && job_kind == JOB_CLEAR_ROW;
    b6_write_12 <= stage11_engine && stage_kind[11] == LOOKUP_BIND6 && job_kind == JOB_WRITE;
    b6_stash_12 <= stage11_engine && stage_kind[11] == LOOKUP_BIND6 && job_kind == JOB_STASH;
    b6_clear_12 <= stage11_engine && stage_kind[11] == LOOKUP_BIND6 && job_kind == JOB_CLEAR_ROW;
  end

  // Endpoint result, carried to the response. A binding-only request has
  // not read the endpoint table, whose outputs then hold an older lookup's
  // result, so its own tenant and endpoint are loaded as a clean hit.
  logic [21:0]     ep_payload_r [12:LAST];
  logic            ep_hit_r     [12:LAST];
  logic [1:0]      ep_bank_r    [12:LAST];
  logic [1:0][8:0] ep_rows_r    [12:LAST];

  always_ff @(posedge clk) begin
    ep_payload_r[12] <= target_11 ? {2'b00, carry_11.endpoint, carry_11.tenant} : ep_payload;
    ep_hit_r[12]     <= target_11 || ep_hit;
    ep_bank_r[12]    <= target_11 ? 2'b00 : ep_bank_parity;
    ep_rows_r[12]    <= ep_rows;
    for (int s = 13; s <= LAST; s++) begin
      ep_payload_r[s] <= ep_payload_r[s-1];
      ep_hit_r[s]     <= ep_hit_r[s-1];
      ep_bank_r[s]    <= ep_bank_r[s-1];
      ep_rows_r[s]    <= ep_rows_r[s-1];
    end
  end

  // ==========================================================================
  // Binding tables, read at stage 12, results at stage 20 behind a RAM stage
  // ==========================================================================
  logic [1:0][9:0]  b4_valid, b4_match, b4_parity;
  logic [1:0][1:0]  b6_valid, b6_match, b6_parity;
  logic [3:0]       b4_stash_match, b4_stash_valid, b6_stash_match, b6_stash_valid;
  logic             b4_hit, b6_hit;
  logic [9:0]       b4_payload, b6_payload;
  logic [1:0]       b4_bank_parity, b6_bank_parity;
  logic [1:0][8:0]  b4_rows, b6_rows;
  logic [107:0]     b4_extract;
  logic [215:0]     b6_extract;
  logic [2:0]       b4_extract_bad;
  logic [5:0]       b6_extract_bad;

  lookup_table #(
    .SLOTS (B4_SLOTS), .WORDS (B4_WORDS), .WIDTH (B4_DATA_BITS),
    .KEY_BITS (90), .PAY_BITS (10), .RAM_STAGE (1'b1)
  ) u_bind4 (
    .clk             (clk),
    .rst             (rst_q),
    .sweep           (sweep_bind4),
    .sweep_row       (sweep_row),
    .read_enable     (b4_read_12),
    .read_row        (b4_row_12),
    .key             (b4_key_12),
    .select_bank     (b4_place.bank),
    .select_slot     (b4_place.slot),
    .select_stash    (b4_place.stash),
    .write_slot      (b4_write_12),
    .write_stash     (b4_stash_12),
    .write_row_clear (b4_clear_12),
    .write_bank      (b4_place.bank),
    .write_row       (b4_place.row),
    .write_index     (b4_place.slot),
    .write_data      (b4_data),
    .write_flip      (b4_place.flip[B4_WORDS-1:0]),
    .slot_valid      (b4_valid),
    .slot_match      (b4_match),
    .slot_parity     (b4_parity),
    .stash_match     (b4_stash_match),
    .hit             (b4_hit),
    .payload         (b4_payload),
    .bank_parity     (b4_bank_parity),
    .rows            (b4_rows),
    .extract         (b4_extract),
    .extract_bad     (b4_extract_bad),
    .stash_valid     (b4_stash_valid)
  );

  lookup_table #(
    .SLOTS (B6_SLOTS), .WORDS (B6_WORDS), .WIDTH (B6_DATA_BITS),
    .KEY_BITS (186), .PAY_BITS (10), .RAM_STAGE (1'b1)
  ) u_bind6 (
    .clk             (clk),
    .rst             (rst_q),
    .sweep           (sweep_bind6),
    .sweep_row       (sweep_row),
    .read_enable     (b6_read_12),
    .read_row        (b6_row_12),
    .key             (b6_key_12),
    .select_bank     (b6_place.bank),
    .select_slot     (b6_place.slot),
    .select_stash    (b6_place.stash),
    .write_slot      (b6_write_12),
    .write_stash     (b6_stash_12),
    .write_row_clear (b6_clear_12),
    .write_bank      (b6_place.bank),
    .write_row       (b6_place.row),
    .write_index     (b6_place.slot),
    .write_data      (b6_data),
    .write_flip      (b6_place.flip[B6_WORDS-1:0]),
    .slot_valid      (b6_valid),
    .slot_match      (b6_match),
    .slot_parity     (b6_parity),
    .stash_match     (b6_stash_match),
    .hit             (b6_hit),
    .payload         (b6_payload),
    .bank_parity     (b6_bank_parity),
    .rows            (b6_rows),
    .extract         (b6_extract),
    .extract_bad     (b6_extract_bad),
    .stash_valid     (b6_stash_valid)
  );

  // ==========================================================================
  // Engine probe capture
  // ==========================================================================
  // An endpoint job ends at stage 11 and a binding job at stage 20. Only one
  // engine job is in flight, and the tail of an endpoint job that has ended
  // does nothing in the later stages. The done flags steer the 216-bit probe
  // registers, so they are decoded a stage early and registered, with the
  // reset that clears the stage valid flags.
  logic ep_done, b4_done, b6_done, bind_done;

  always_ff @(posedge clk) begin
    ep_done <= !rst_q && stage_valid[10] && stage_engine[10]
               && stage_kind[10] == LOOKUP_ENDPOINT_ONLY;
    b4_done <= !rst_q && stage_valid[LAST-1] && stage_engine[LAST-1]
               && stage_kind[LAST-1] == LOOKUP_BIND4;
    b6_done <= !rst_q && stage_valid[LAST-1] && stage_engine[LAST-1]
               && stage_kind[LAST-1] != LOOKUP_ENDPOINT_ONLY && stage_kind[LAST-1] != LOOKUP_BIND4;
  end

  assign bind_done = b4_done || b6_done;
  assign job_done  = ep_done || bind_done;

  always_ff @(posedge clk) begin
    if (ep_done) begin
      probe_valid       <= {8'b0, ep_valid[1], 8'b0, ep_valid[0]};
      probe_match       <= {8'b0, ep_match[1], 8'b0, ep_match[0]};
      probe_parity      <= {8'b0, ep_parity[1], 8'b0, ep_parity[0]};
      probe_stash_match <= ep_stash_match;
      probe_rows        <= ep_rows;
      probe_extract     <= 216'(ep_extract);
      probe_extract_bad <= 6'(ep_extract_bad);
    end else if (b4_done) begin
      probe_valid       <= b4_valid;
      probe_match       <= b4_match;
      probe_parity      <= b4_parity;
      probe_stash_match <= b4_stash_match;
      probe_rows        <= b4_rows;
      probe_extract     <= 216'(b4_extract);
      probe_extract_bad <= 6'(b4_extract_bad);
    end else if (b6_done) begin
      probe_valid       <= {8'b0, b6_valid[1], 8'b0, b6_valid[0]};
      probe_match       <= {8'b0, b6_match[1], 8'b0, b6_match[0]};
      probe_parity      <= {8'b0, b6_parity[1], 8'b0, b6_parity[0]};
      probe_stash_match <= b6_stash_match;
      probe_rows        <= b6_rows;
      probe_extract     <= b6_extract;
      probe_extract_bad <= b6_extract_bad;
    end
  end

  // Each table's stash occupancy is registered once more on its way to the
  // engine. A stash changes only by a write of an engine job, which lands at
  // least five cycles before that job's done, and the engine reads the
  // occupancy only between jobs, so it never sees a stale copy; the check at
  // the end of this unit asserts that the copies are current between jobs.
  logic [3:0] ep_stash_q, b4_stash_q, b6_stash_q;

  always_ff @(posedge clk) begin
    ep_stash_q <= ep_stash_valid;
    b4_stash_q <= b4_stash_valid;
    b6_stash_q <= b6_stash_valid;
  end

  // the engine selects its table's copy itself
  assign stash_valid = {b6_stash_q, b4_stash_q, ep_stash_q};

  // The engine report leaves at stage 20 for every table, where no lookup
  // can meet it, so its fields are taken at stage 11 while the job is current.
  // The job's bank and row are read at stage 12 from the IPv6 binding
  // table's copy of the job, which is loaded from them in the same cycle.
  logic           report_r      [12:LAST];
  table_t         report_table_12;
  logic [1:0]     report_source_12;
  parity_report_t report_data_r [13:LAST];

  always_ff @(posedge clk) begin
    report_r[12]      <= stage_engine[11] && job_report;
    report_table_12   <= table_t'(pipe_table);
    report_source_12  <= job_report_source;
    report_data_r[13] <= '{table_id: report_table_12, bank: b6_place.bank, row: b6_place.row,
                          source: report_source_12};
    for (int s = 13; s <= LAST; s++)
      report_r[s] <= report_r[s-1];
    for (int s = 14; s <= LAST; s++)
      report_data_r[s] <= report_data_r[s-1];
  end

  // ==========================================================================
  // Stage 20, verdict terms
  // ==========================================================================
  logic            lookup_done, engine_report;
  logic [1:0]      done_port;
  logic            endpoint_only;
  logic            endpoint_bad, endpoint_found, bind_bad, bind_found, bind_other;
  logic [21:0]     endpoint_payload;
  logic            endpoint_bank, bind_bank;
  logic [8:0]      endpoint_row, bind_row;
  table_t          bind_table;
  parity_report_t  engine_data;

  always_ff @(posedge clk) begin
    automatic logic bind6 = stage_kind[LAST] inside {LOOKUP_BIND6, LOOKUP_TARGET6};

    lookup_done      <= stage_valid[LAST] && !stage_engine[LAST] && !rst_q;
    engine_report    <= stage_valid[LAST] && stage_engine[LAST] && report_r[LAST] && !rst_q;
    engine_data      <= report_data_r[LAST];
    done_port        <= stage_port[LAST];
    endpoint_only    <= stage_kind[LAST] == LOOKUP_ENDPOINT_ONLY;
    endpoint_bad     <= |ep_bank_r[LAST];
    endpoint_found   <= ep_hit_r[LAST];
    endpoint_payload <= ep_payload_r[LAST];
    endpoint_bank    <= !ep_bank_r[LAST][0];
    endpoint_row     <= ep_bank_r[LAST][0] ? ep_rows_r[LAST][0] : ep_rows_r[LAST][1];
    bind_table       <= bind6 ? TABLE_BIND6 : TABLE_BIND4;
    bind_bad         <= bind6 ? |b6_bank_parity : |b4_bank_parity;
    bind_found       <= bind6 ? b6_hit : b4_hit;
    bind_other       <= (bind6 ? b6_payload : b4_payload) != ep_payload_r[LAST][19:10];
    if (bind6) begin
      bind_bank <= !b6_bank_parity[0];
      bind_row  <= b6_bank_parity[0] ? b6_rows[0] : b6_rows[1];
    end else begin
      bind_bank <= !b4_bank_parity[0];
      bind_row  <= b4_bank_parity[0] ? b4_rows[0] : b4_rows[1];
    end
  end

  // ==========================================================================
  // Stage 21, response and parity report
  // ==========================================================================
  // next value of response_valid, for the parsers' local copies
  assign response_valid_next = rst_q || !lookup_done ? 4'b0 : 4'b0001 << done_port;

  always_ff @(posedge clk) begin
    response_valid <= '0;
    parity_valid   <= 1'b0;

    if (lookup_done) begin
      response_valid[done_port] <= 1'b1;
      response.tenant_valid <= 1'b0;
      response.tenant       <= '0;
      response.endpoint     <= '0;
      response.host_port    <= '0;
      if (endpoint_bad) begin
        response.reason <= REASON_PARITY;
      end else if (!endpoint_found) begin
        response.reason <= REASON_ENDPOINT_MISS;
      end else begin
        response.tenant_valid <= 1'b1;
        response.tenant       <= endpoint_payload[9:0];
        response.endpoint     <= endpoint_payload[19:10];
        response.host_port    <= endpoint_payload[21:20];
        if (endpoint_only)
          response.reason <= REASON_PASS;
        else if (bind_bad)
          response.reason <= REASON_PARITY;
        else if (!bind_found)
          response.reason <= REASON_BINDING_MISS;
        else if (bind_other)
          response.reason <= REASON_ENDPOINT_MISMATCH;
        else
          response.reason <= REASON_PASS;
      end
    end

    // one report per lookup, endpoint bank 0, bank 1, then the binding banks
    parity_report.source <= 2'd0;
    if (lookup_done && endpoint_bad) begin
      parity_valid            <= 1'b1;
      parity_report.table_id  <= TABLE_ENDPOINT;
      parity_report.bank      <= endpoint_bank;
      parity_report.row       <= endpoint_row;
    end else if (lookup_done && endpoint_found && !endpoint_only && bind_bad) begin
      parity_valid            <= 1'b1;
      parity_report.table_id  <= bind_table;
      parity_report.bank      <= bind_bank;
      parity_report.row       <= bind_row;
    end else if (engine_report) begin
      parity_valid            <= 1'b1;
      parity_report           <= engine_data;
    end

    if (rst_q) begin
      response_valid <= '0;
      parity_valid   <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================
  // An engine job is in flight from the cycle after its grant to the cycle of
  // its done, and in all of them every table's copy equals the engine's job.
  logic job_in_flight;

  always_ff @(posedge clk) begin
    if (rst_q || job_done)
      job_in_flight <= 1'b0;
    else if (job_grant)
      job_in_flight <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_q && (job_in_flight || job_done)
        && (ep_place != job_place || b4_place != job_place || b6_place != job_place
            || ep_data != job_entry[EP_DATA_BITS-1:0] || b4_data != job_entry[B4_DATA_BITS-1:0]
            || b6_data != job_entry[B6_DATA_BITS-1:0]))
      $error("lookup: a table's copy of the engine job differs from the engine's job");
    if (!rst_q && (job_grant || job_in_flight || job_done) && pipe_table != job_table)
      $error("lookup: the pipeline's copy of the job table differs from the engine's");
  end

  always_ff @(posedge clk) begin
    if (!rst_q && {ep_done, b4_done, b6_done} != {
          stage_valid[11] && stage_engine[11] && stage_kind[11] == LOOKUP_ENDPOINT_ONLY,
          stage_valid[LAST] && stage_engine[LAST] && stage_kind[LAST] == LOOKUP_BIND4,
          stage_valid[LAST] && stage_engine[LAST] && stage_kind[LAST] == LOOKUP_BIND6})
      $error("lookup: a registered done flag differs from its stage");
  end

  // The decodes of stage_kind take kind 3 for a binding-only request, so an
  // engine job must never carry it.
  always_ff @(posedge clk)
    if (!rst_q && stage_valid[1] && stage_engine[1] && stage_kind[1] == LOOKUP_TARGET6)
      $error("lookup: an engine job carries the binding-only request kind");

  // A requester holds its valid flag until its grant, because the grant is
  // registered from the request of the cycle before.
  logic [3:0] request_waiting;

  always_ff @(posedge clk) begin
    request_waiting <= rst_q ? 4'b0 : request_valid & ~request_ready;
    if (!rst_q && (request_waiting & ~request_valid) != '0)
      $error("lookup: a request was withdrawn before its grant (ports %b)",
             request_waiting & ~request_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_q && ready && !job_in_flight && !job_done
        && (ep_stash_q != ep_stash_valid || b4_stash_q != b4_stash_valid
            || b6_stash_q != b6_stash_valid))
      $error("lookup: the engine's copy of a stash occupancy is stale between jobs");
  end
`endif

endmodule
