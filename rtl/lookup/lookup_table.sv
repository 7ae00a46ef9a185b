// ----------------------------------------------------------------------------
// lookup_table.sv : two-bank cuckoo table with stash and parity
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module lookup_table #(
  parameter int SLOTS    = 2,
  parameter int WORDS    = 5,
  parameter int WIDTH    = 175,
  parameter int KEY_BITS = 152,
  parameter int PAY_BITS = 22
) (
  input  logic                     clk,
  input  logic                     rst,

  // reset sweep, every RAM of the table at once
  input  logic                     sweep,
  input  logic [8:0]               sweep_row,

  // read request at stage T, one cycle before the RAM read at R
  input  logic                     read_enable,
  input  logic [1:0][8:0]          read_row,
  input  logic [KEY_BITS-1:0]      key,

  // engine slot selection, held while its job is in flight
  input  logic                     select_bank,
  input  logic [3:0]               select_slot,
  input  logic                     select_stash,

  // writes at stage T, never in a read cycle
  input  logic                     write_slot,
  input  logic                     write_stash,
  input  logic                     write_row_clear,
  input  logic                     write_bank,
  input  logic [8:0]               write_row,
  input  logic [3:0]               write_index,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WORDS-1:0]         write_flip,

  // results, registered, at stage R+4, which is T+5
  output logic [1:0][SLOTS-1:0]    slot_valid,
  output logic [1:0][SLOTS-1:0]    slot_match,
  output logic [1:0][SLOTS-1:0]    slot_parity,
  output logic [3:0]               stash_match,
  output logic                     hit,
  output logic [PAY_BITS-1:0]      payload,
  output logic [1:0]               bank_parity,
  output logic [1:0][8:0]          rows,
  output logic [36*WORDS-1:0]      extract,
  output logic [WORDS-1:0]         extract_bad,

  // stash occupancy, current
  output logic [3:0]               stash_valid
);

  localparam int SPAN       = 35 * WORDS;
  localparam int LAST_LO    = 35 * (WORDS - 1);
  localparam int VALID_AT   = WIDTH - 1 - LAST_LO;
  localparam int PAY_AT     = KEY_BITS - LAST_LO;
  localparam int PLACES     = 2 * SLOTS;
  localparam int GROUPS     = (PLACES + 3) / 4;
  localparam int GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1;

  typedef logic [35:0] word_t;

  // ==========================================================================
  // Write data and parity
  // ==========================================================================
  // The engine holds its write data for the whole job, and at zero through
  // the sweep and every row clear, so the words are registered once here and
  // need no clear multiplexer.
  logic [SPAN-1:0]       write_span;
  word_t [WORDS-1:0]     write_word;
  logic [WIDTH-1:0]      stash_entry [4];
  logic                  write_stash_r;
  logic [1:0]            write_index_r;

  assign write_span = SPAN'(write_data);

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++)
      write_word[w] <= {^write_span[35*w +: 35] ^ write_flip[w], write_span[35*w +: 35]};
    write_stash_r <= write_stash && !sweep;
    write_index_r <= write_index[1:0];
  end

  // ==========================================================================
  // RAMs, one per bank, slot and word
  // ==========================================================================
  // Every slot position keeps its own copy of the address, enables and key,
  // so that the copies can be placed next to its RAMs.
  word_t               ram_out [PLACES][WORDS];
  logic [KEY_BITS-1:0] key_0;
  logic [KEY_BITS-1:0] key_near [PLACES];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       read_near, write_near;
      logic [8:0] read_address, write_address;

      (* keep *)
      always_ff @(posedge clk) begin
        read_near     <= read_enable;
        read_address  <= read_row[b];
        write_near    <= sweep || write_row_clear ||
                         (write_slot && write_bank == 1'(b) && write_index == 4'(s));
        write_address <= sweep ? sweep_row : write_row;
      end

      (* keep *)
      always_ff @(posedge clk)
        key_near[b*SLOTS+s] <= key_0;

      for (genvar w = 0; w < WORDS; w++) begin : g_word
        sdp_ram #(.WIDTH(36), .DEPTH(512)) u_ram (
          .clk           (clk),
          .write_enable  (write_near),
          .write_address (write_address),
          .write_data    (write_word[w]),
          .read_enable   (read_near),
          .read_address  (read_address),
          .read_data     (ram_out[b*SLOTS+s][w])
        );
      end
    end
  end

  // ==========================================================================
  // Stash, compared at stage R
  // ==========================================================================
  // A lookup compares the stash in the cycle in which it reads the RAMs, and
  // the engine writes it in the cycle in which it would write a RAM.
  always_ff @(posedge clk) begin
    if (rst || sweep) begin
      for (int e = 0; e < 4; e++)
        stash_entry[e] <= '0;
    end else if (write_stash_r) begin
      stash_entry[write_index_r] <= write_data;
    end
  end

  always_comb
    for (int e = 0; e < 4; e++)
      stash_valid[e] = stash_entry[e][WIDTH-1];

  // The stash compare is split like the RAM compare, in 7-bit equality
  // terms at stage R and their AND at R+1.
  localparam int TERMS = (KEY_BITS + 6) / 7;

  logic [TERMS-1:0]    stash_terms [4];
  logic [3:0]          stash_live;
  logic [3:0]          stash_hit [2:3];
  logic [PAY_BITS-1:0] stash_payload_1 [4];
  logic [PAY_BITS-1:0] stash_payload_2 [4];
  logic [PAY_BITS-1:0] stash_payload_c;
  logic [PAY_BITS-1:0] stash_payload_3;
  logic [1:0][8:0]     rows_d [0:3];

  always_comb begin
    stash_payload_c = '0;
    for (int e = 0; e < 4; e++)
      if (stash_hit[2][e])
        stash_payload_c = stash_payload_c | stash_payload_2[e];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      automatic logic [7*TERMS-1:0] stored = (7*TERMS)'(stash_entry[e][KEY_BITS-1:0]);
      automatic logic [7*TERMS-1:0] wanted = (7*TERMS)'(key_0);
      for (int t = 0; t < TERMS; t++)
        stash_terms[e][t] <= stored[7*t +: 7] == wanted[7*t +: 7];
      stash_live[e]         <= stash_valid[e];
      stash_payload_1[e]    <= stash_entry[e][KEY_BITS +: PAY_BITS];
      stash_hit[2][e]       <= stash_live[e] && &stash_terms[e];
    end
    stash_payload_2 <= stash_payload_1;
    stash_hit[3]    <= stash_hit[2];
    stash_payload_3 <= stash_payload_c;
    key_0     <= key;
    rows_d[0] <= read_row;
    rows_d[1] <= rows_d[0];
    rows_d[2] <= rows_d[1];
    rows_d[3] <= rows_d[2];
  end

  // ==========================================================================
  // Stage R+1, partial compare and parity next to each RAM
  // ==========================================================================
  // Only two LUT levels follow the RAM output, because its clock-to-output
  // delay takes most of the cycle. Each word leaves five 7-bit equality terms
  // and three 12-bit parity terms.
  logic [SPAN-1:0]     key_mask;
  logic [4:0]          equal_2  [PLACES][WORDS];
  logic [2:0]          parity_2 [PLACES][WORDS];
  logic                valid_2  [PLACES];
  logic [PAY_BITS-1:0] payload_2 [PLACES];

  assign key_mask = SPAN'({KEY_BITS{1'b1}});

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      automatic logic [SPAN-1:0] key_span = SPAN'(key_near[p]);
      for (int w = 0; w < WORDS; w++) begin
        for (int g = 0; g < 5; g++)
          equal_2[p][w][g] <= ((ram_out[p][w][7*g +: 7] ^ key_span[35*w+7*g +: 7])
                               & key_mask[35*w+7*g +: 7]) == '0;
        for (int k = 0; k < 3; k++)
          parity_2[p][w][k] <= ^ram_out[p][w][12*k +: 12];
      end
      valid_2[p]   <= ram_out[p][WORDS-1][VALID_AT];
      payload_2[p] <= ram_out[p][WORDS-1][PAY_AT +: PAY_BITS];
    end
  end

  // ==========================================================================
  // Stage R+2, per-slot match and parity
  // ==========================================================================
  logic [PLACES-1:0]   match_3, parity_3, valid_3;
  logic [PAY_BITS-1:0] payload_3 [PLACES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      automatic logic equal = valid_2[p];
      automatic logic bad   = 1'b0;
      for (int w = 0; w < WORDS; w++) begin
        equal = equal & (&equal_2[p][w]);
        bad   = bad | (^parity_2[p][w]);
      end
      match_3[p]   <= equal;
      parity_3[p]  <= bad;
      valid_3[p]   <= valid_2[p];
      payload_3[p] <= payload_2[p];
    end
  end

  // ==========================================================================
  // Stage R+3, reduction
  // ==========================================================================
  // Copies of one key are identical, so the payload is an AND-OR of every
  // matching slot rather than a priority select.
  logic [PAY_BITS-1:0] payload_c;

  always_comb begin
    payload_c = stash_payload_3;
    for (int p = 0; p < PLACES; p++)
      if (match_3[p])
        payload_c = payload_c | payload_3[p];
  end

  always_ff @(posedge clk) begin
    slot_valid  <= valid_3;
    slot_match  <= match_3;
    slot_parity <= parity_3;
    stash_match <= stash_hit[3];
    hit         <= |match_3 || |stash_hit[3];
    payload     <= payload_c;
    bank_parity <= {|parity_3[PLACES-1:SLOTS], |parity_3[SLOTS-1:0]};
    rows        <= rows_d[3];
  end

  // ==========================================================================
  // Slot extraction for the engine
  // ==========================================================================
  // A first rank of 4:1 multiplexers sits next to the RAMs at stage R+1, the
  // group or stash pick follows at R+2, and parity is checked at R+3. The
  // engine never uses the parity bits of a stash entry, so they read zero.
  logic [4:0]            select_place;
  logic [GROUP_BITS-1:0] select_group;
  logic                  select_stash_1, select_stash_2, select_stash_3;
  word_t [WORDS-1:0]     group_2 [GROUPS];
  word_t [WORDS-1:0]     stash_2;
  word_t [WORDS-1:0]     extract_3;
  logic  [SPAN-1:0]      stash_span;

  always_ff @(posedge clk) begin
    select_place   <= select_bank ? 5'(SLOTS) + 5'(select_slot) : 5'(select_slot);
    select_stash_1 <= select_stash;
    case (select_slot[1:0])
      2'd0:    stash_span <= SPAN'(stash_entry[0]);
      2'd1:    stash_span <= SPAN'(stash_entry[1]);
      2'd2:    stash_span <= SPAN'(stash_entry[2]);
      default: stash_span <= SPAN'(stash_entry[3]);
    endcase
  end

  assign select_group = GROUP_BITS'(select_place[4:2]);

  // places regrouped by four, the last group padded with zeros
  word_t [WORDS-1:0] ram_group [GROUPS][4];

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < WORDS; w++)
          ram_group[g][i][w] = 4 * g + i < PLACES ? ram_out[(4*g+i) % PLACES][w] : '0;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      case (select_place[1:0])
        2'd0:    group_2[g] <= ram_group[g][0];
        2'd1:    group_2[g] <= ram_group[g][1];
        2'd2:    group_2[g] <= ram_group[g][2];
        default: group_2[g] <= ram_group[g][3];
      endcase
    for (int w = 0; w < WORDS; w++)
      stash_2[w] <= {1'b0, stash_span[35*w +: 35]};
    select_stash_2 <= select_stash_1;
  end

  always_ff @(posedge clk) begin
    extract_3 <= stash_2;
    if (!select_stash_2)
      for (int g = 0; g < GROUPS; g++)
        if (select_group == GROUP_BITS'(g))
          extract_3 <= group_2[g];
    select_stash_3 <= select_stash_2;
  end

  always_ff @(posedge clk) begin
    extract <= extract_3;
    for (int w = 0; w < WORDS; w++)
      extract_bad[w] <= ^extract_3[w] && !select_stash_3;
  end

endmodule
