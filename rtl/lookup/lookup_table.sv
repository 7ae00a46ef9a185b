// ----------------------------------------------------------------------------
// lookup_table.sv : two-bank cuckoo table with stash and parity
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module lookup_table #(
  parameter int SLOTS    = 2,
  parameter int WORDS    = 5,
  parameter int WIDTH    = 175,
  parameter int KEY_BITS = 152,
  parameter int PAY_BITS = 22,
  parameter bit RAM_STAGE = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,

  // reset sweep, every RAM of the table at once
  input  logic                     sweep,
  input  logic [8:0]               sweep_row,

  // read request at stage T, one cycle before the first RAM read at R,
  // never in two consecutive cycles
  input  logic                     read_enable,
  input  logic [1:0][8:0]          read_row,
  input  logic [KEY_BITS-1:0]      key,

  // engine slot selection, held while its job is in flight
  input  logic                     select_bank,
  input  logic [3:0]               select_slot,
  input  logic                     select_stash,

  // writes at stage T, never in a read cycle, with the same free cycle
  input  logic                     write_slot,
  input  logic                     write_stash,
  input  logic                     write_row_clear,
  input  logic                     write_bank,
  input  logic [8:0]               write_row,
  input  logic [3:0]               write_index,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WORDS-1:0]         write_flip,

  // results, registered, at stage R+6, which is T+7, or a cycle later with
  // RAM_STAGE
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
  localparam int LATE       = RAM_STAGE ? 1 : 0;

  typedef logic [35:0] word_t;
  typedef logic [17:0] half_t;

  // ==========================================================================
  // Write data and parity
  // ==========================================================================
  // The engine holds its write data for the whole job, and at zero through
  // the sweep and every row clear, so the halves are registered here and
  // need no clear multiplexer. A slot write sends the low half at R and the
  // high half at R+1.
  logic [SPAN-1:0]       write_span;
  half_t [WORDS-1:0]     write_half;
  logic [WIDTH-1:0]      stash_entry [4];
  logic                  write_stash_r;
  logic [1:0]            write_index_r;
  logic                  write_first;
  logic                  write_any;

  assign write_span = SPAN'(write_data);
  assign write_any  = sweep || write_row_clear || write_slot;

  always_ff @(posedge clk) begin
    write_first <= write_slot && !sweep;
    for (int w = 0; w < WORDS; w++) begin
      automatic word_t word = {^write_span[35*w +: 35] ^ write_flip[w], write_span[35*w +: 35]};
      write_half[w] <= write_first ? word[35:18] : word[17:0];
    end
    write_stash_r <= write_stash && !sweep;
    write_index_r <= write_index[1:0];
  end

  // ==========================================================================
  // RAMs, one per bank, slot and word
  // ==========================================================================
  // A word is kept as two 18-bit halves at addresses {row, 0} and {row, 1}.
  // A slot write stores them through port A at R and R+1, and the sweep and
  // row clears, whose data is zero, store both in one cycle with port B
  // writing constant zero. A read takes the low half at R and the high half
  // at R+1 through port B. Only 18 data inputs and 18 data outputs of every
  // RAM reach the fabric.
  logic  read_first, read_second, read_third, read_low;
  half_t ram_out  [PLACES][WORDS];
  half_t ram_data [PLACES][WORDS];

  always_ff @(posedge clk) begin
    read_first  <= read_enable;
    read_second <= read_first;
    read_third  <= read_second;
  end

  assign read_low = RAM_STAGE ? read_third : read_second;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic       read_near, second_near, clear_near, select_near, slot_near, tail_near;
      logic [8:0] port_a_row, port_b_row;

      // The slot select is registered a cycle ahead of the write strobe,
      // which is safe because the engine holds its job fields from request
      // to done.
      always_ff @(posedge clk) begin
        read_near   <= read_enable || read_first;
        second_near <= read_first;
        clear_near  <= sweep || write_row_clear;
        select_near <= write_bank == 1'(b) && write_index == 4'(s);
        slot_near   <= write_slot && !sweep && select_near;
        tail_near   <= slot_near;
        port_a_row  <= sweep ? sweep_row : write_row;
        if (read_enable)
          port_b_row <= read_row[b];
        else if (write_any)
          port_b_row <= sweep ? sweep_row : write_row;
      end

      for (genvar w = 0; w < WORDS; w++) begin : g_word
        lookup_ram u_ram (
          .clk            (clk),
          .port_a_write   (clear_near || slot_near || tail_near),
          .port_a_address ({port_a_row, tail_near}),
          .port_a_data    (write_half[w]),
          .port_b_enable  (clear_near || read_near),
          .port_b_write   (clear_near),
          .port_b_address ({port_b_row, second_near || clear_near}),
          .port_b_data    (18'b0),
          .read_data      (ram_out[b*SLOTS+s][w])
        );
      end
    end
  end

  // ==========================================================================
  // RAM output stage
  // ==========================================================================
  // With RAM_STAGE the RAM halves pass a fabric register before the compare,
  // parity and extraction logic, which lets that logic sit away from the
  // EBR row. Every stage below then lies one cycle later than its name.
  if (RAM_STAGE) begin : g_ram_stage
    always_ff @(posedge clk)
      ram_data <= ram_out;
  end else begin : g_ram_direct
    assign ram_data = ram_out;
  end

  // ==========================================================================
  // Stash, compared at stage R
  // ==========================================================================
  // A lookup compares the stash in the cycle of its first RAM read, and the
  // engine writes it in the cycle in which it would write a RAM.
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
  // terms at stage R and their AND at R+1, and is then delayed to meet the
  // RAM results.
  localparam int TERMS = (KEY_BITS + 6) / 7;

  logic [KEY_BITS-1:0] key_delay [4];
  logic [TERMS-1:0]    stash_terms [4];
  logic [3:0]          stash_live;
  logic [3:0]          stash_hit [2:5+LATE];
  logic [PAY_BITS-1:0] stash_payload_1 [4];
  logic [PAY_BITS-1:0] stash_payload_2 [4];
  logic [PAY_BITS-1:0] stash_payload_c;
  logic [PAY_BITS-1:0] stash_payload_d [3:5+LATE];
  logic [1:0][8:0]     rows_d [0:5+LATE];

  always_comb begin
    stash_payload_c = '0;
    for (int e = 0; e < 4; e++)
      if (stash_hit[2][e])
        stash_payload_c = stash_payload_c | stash_payload_2[e];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      automatic logic [7*TERMS-1:0] stored = (7*TERMS)'(stash_entry[e][KEY_BITS-1:0]);
      automatic logic [7*TERMS-1:0] wanted = (7*TERMS)'(key_delay[0]);
      for (int t = 0; t < TERMS; t++)
        stash_terms[e][t] <= stored[7*t +: 7] == wanted[7*t +: 7];
      stash_live[e]         <= stash_valid[e];
      stash_payload_1[e]    <= stash_entry[e][KEY_BITS +: PAY_BITS];
      stash_hit[2][e]       <= stash_live[e] && &stash_terms[e];
    end
    stash_payload_2    <= stash_payload_1;
    stash_payload_d[3] <= stash_payload_c;
    for (int d = 3; d <= 5 + LATE; d++)
      stash_hit[d] <= stash_hit[d-1];
    for (int d = 4; d <= 5 + LATE; d++)
      stash_payload_d[d] <= stash_payload_d[d-1];
    key_delay[0] <= key;
    for (int d = 1; d < 4; d++)
      key_delay[d] <= key_delay[d-1];
    rows_d[0] <= read_row;
    for (int d = 1; d <= 5 + LATE; d++)
      rows_d[d] <= rows_d[d-1];
  end

  // ==========================================================================
  // Stage R+2 and R+3, partial compare and parity of each half
  // ==========================================================================
  // The key half register follows the RAM halves, low half for R+2 and high
  // half for R+3. Each half leaves three 6-bit equality terms and two 9-bit
  // parity terms.
  logic [SPAN-1:0]     key_mask;
  logic [SPAN-1:0]     key_span_low, key_span_high;
  half_t [WORDS-1:0]   key_half, mask_half;
  logic [2:0]          equal_2  [PLACES][WORDS];
  logic [1:0]          parity_2 [PLACES][WORDS];
  half_t               last_low [PLACES];

  assign key_mask      = SPAN'({KEY_BITS{1'b1}});
  assign key_span_low  = SPAN'(key_delay[1 + LATE]);
  assign key_span_high = SPAN'(key_delay[2 + LATE]);

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (read_low) begin
        key_half[w]  <= key_span_low[35*w +: 18];
        mask_half[w] <= key_mask[35*w +: 18];
      end else begin
        key_half[w]  <= {1'b0, key_span_high[35*w+18 +: 17]};
        mask_half[w] <= {1'b0, key_mask[35*w+18 +: 17]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int g = 0; g < 3; g++)
          equal_2[p][w][g] <= ((ram_data[p][w][6*g +: 6] ^ key_half[w][6*g +: 6])
                               & mask_half[w][6*g +: 6]) == '0;
        for (int k = 0; k < 2; k++)
          parity_2[p][w][k] <= ^ram_data[p][w][9*k +: 9];
      end
      last_low[p] <= ram_data[p][WORDS-1];
    end
  end

  // ==========================================================================
  // Stage R+4, low half result held
  // ==========================================================================
  logic                match_low [PLACES];
  logic [WORDS-1:0]    parity_low [PLACES];
  logic                valid_2   [PLACES];
  logic [PAY_BITS-1:0] payload_2 [PLACES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      automatic logic [35:0] last_word = {ram_data[p][WORDS-1], last_low[p]};
      automatic logic        equal     = 1'b1;
      for (int w = 0; w < WORDS; w++) begin
        equal            = equal & (&equal_2[p][w]);
        parity_low[p][w] <= ^parity_2[p][w];
      end
      match_low[p] <= equal;
      valid_2[p]   <= last_word[VALID_AT];
      payload_2[p] <= last_word[PAY_AT +: PAY_BITS];
    end
  end

  // ==========================================================================
  // Stage R+4, per-slot match and parity
  // ==========================================================================
  logic [PLACES-1:0]   match_3, parity_3, valid_3;
  logic [PAY_BITS-1:0] payload_3 [PLACES];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      automatic logic equal = valid_2[p] && match_low[p];
      automatic logic bad   = 1'b0;
      for (int w = 0; w < WORDS; w++) begin
        equal = equal & (&equal_2[p][w]);
        bad   = bad | (parity_low[p][w] ^ (^parity_2[p][w]));
      end
      match_3[p]   <= equal;
      parity_3[p]  <= bad;
      valid_3[p]   <= valid_2[p];
      payload_3[p] <= payload_2[p];
    end
  end

  // ==========================================================================
  // Stage R+5, reduction
  // ==========================================================================
  // Copies of one key are identical, so the payload is an AND-OR of every
  // matching slot rather than a priority select.
  logic [PAY_BITS-1:0] payload_c;

  always_comb begin
    payload_c = stash_payload_d[5+LATE];
    for (int p = 0; p < PLACES; p++)
      if (match_3[p])
        payload_c = payload_c | payload_3[p];
  end

  always_ff @(posedge clk) begin
    slot_valid  <= valid_3;
    slot_match  <= match_3;
    slot_parity <= parity_3;
    stash_match <= stash_hit[5+LATE];
    hit         <= |match_3 || |stash_hit[5+LATE];
    payload     <= payload_c;
    bank_parity <= {|parity_3[PLACES-1:SLOTS], |parity_3[SLOTS-1:0]};
    rows        <= rows_d[5+LATE];
  end

  // ==========================================================================
  // Slot extraction for the engine
  // ==========================================================================
  // A first rank of 4:1 multiplexers takes each RAM half at R+2 and R+3, the
  // group pick follows one cycle later, and the two halves are joined and
  // checked at R+5. The engine holds the select for the whole job, and never
  // uses the parity bits of a stash entry, so they read zero.
  logic [4:0]            select_place;
  logic [GROUP_BITS-1:0] select_group;
  logic                  select_stash_1, select_stash_2;
  half_t [WORDS-1:0]     group_2 [GROUPS];
  half_t [WORDS-1:0]     extract_half, extract_low;
  word_t [WORDS-1:0]     extract_join, stash_2;
  logic  [SPAN-1:0]      stash_span;

  always_ff @(posedge clk) begin
    select_place   <= select_bank ? 5'(SLOTS) + 5'(select_slot) : 5'(select_slot);
    select_stash_1 <= select_stash;
    select_stash_2 <= select_stash_1;
    case (select_slot[1:0])
      2'd0:    stash_span <= SPAN'(stash_entry[0]);
      2'd1:    stash_span <= SPAN'(stash_entry[1]);
      2'd2:    stash_span <= SPAN'(stash_entry[2]);
      default: stash_span <= SPAN'(stash_entry[3]);
    endcase
    for (int w = 0; w < WORDS; w++)
      stash_2[w] <= {1'b0, stash_span[35*w +: 35]};
  end

  assign select_group = GROUP_BITS'(select_place[4:2]);

  // places regrouped by four, the last group padded with zeros
  half_t [WORDS-1:0] ram_group [GROUPS][4];

  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 4; i++)
        for (int w = 0; w < WORDS; w++)
          ram_group[g][i][w] = 4 * g + i < PLACES ? ram_data[(4*g+i) % PLACES][w] : '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] select_near;

    always_ff @(posedge clk) begin
      select_near <= select_place[1:0];
      case (select_near)
        2'd0:    group_2[g] <= ram_group[g][0];
        2'd1:    group_2[g] <= ram_group[g][1];
        2'd2:    group_2[g] <= ram_group[g][2];
        default: group_2[g] <= ram_group[g][3];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    extract_half <= group_2[0];
    for (int g = 1; g < GROUPS; g++)
      if (select_group == GROUP_BITS'(g))
        extract_half <= group_2[g];
    extract_low <= extract_half;
  end

  always_comb
    for (int w = 0; w < WORDS; w++)
      extract_join[w] = {extract_half[w], extract_low[w]};

  always_ff @(posedge clk) begin
    extract <= select_stash_2 ? stash_2 : extract_join;
    for (int w = 0; w < WORDS; w++)
      extract_bad[w] <= ^extract_join[w] && !select_stash_2;
  end

`ifndef SYNTHESIS
  // The second RAM access of a request or slot write uses the cycle after
  // it, so requests and writes must leave a cycle free.
  always_ff @(posedge clk)
    if ((read_first || write_first) && (read_enable || write_any))
      $error("lookup_table %m: request in the cycle after a read request");

  // The registered slot select needs the slot held a cycle before the write.
  logic [4:0] select_last;

  always_ff @(posedge clk) begin
    select_last <= {write_bank, write_index};
    if (write_slot && !sweep && {write_bank, write_index} != select_last)
      $error("lookup_table %m: slot changed in the cycle of its write");
  end
`endif

endmodule

// ----------------------------------------------------------------------------
// lookup_ram : 1024 x 18 dual-port block RAM, registered output
// ----------------------------------------------------------------------------
module lookup_ram (
  input  logic        clk,

  input  logic        port_a_write,
  input  logic [9:0]  port_a_address,
  input  logic [17:0] port_a_data,

  input  logic        port_b_enable,
  input  logic        port_b_write,
  input  logic [9:0]  port_b_address,
  input  logic [17:0] port_b_data,
  output logic [17:0] read_data
);

`ifdef SYNTHESIS
  // The output register of the block is used, so that the 5 ns
  // clock-to-output delay of the array ends in a register and the logic
  // behind it can be placed away from the RAM row.
  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           ("OUTREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) u_block (
    .CLKA (clk), .CEA (port_a_write), .OCEA (1'b1), .WEA (port_a_write), .RSTA (1'b0),
    .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
    .ADA0 (1'b1), .ADA1 (1'b1), .ADA2 (1'b0), .ADA3 (1'b0),
    .ADA4 (port_a_address[0]), .ADA5 (port_a_address[1]), .ADA6 (port_a_address[2]),
    .ADA7 (port_a_address[3]), .ADA8 (port_a_address[4]), .ADA9 (port_a_address[5]),
    .ADA10 (port_a_address[6]), .ADA11 (port_a_address[7]), .ADA12 (port_a_address[8]),
    .ADA13 (port_a_address[9]),
    .DIA0 (port_a_data[0]), .DIA1 (port_a_data[1]), .DIA2 (port_a_data[2]),
    .DIA3 (port_a_data[3]), .DIA4 (port_a_data[4]), .DIA5 (port_a_data[5]),
    .DIA6 (port_a_data[6]), .DIA7 (port_a_data[7]), .DIA8 (port_a_data[8]),
    .DIA9 (port_a_data[9]), .DIA10 (port_a_data[10]), .DIA11 (port_a_data[11]),
    .DIA12 (port_a_data[12]), .DIA13 (port_a_data[13]), .DIA14 (port_a_data[14]),
    .DIA15 (port_a_data[15]), .DIA16 (port_a_data[16]), .DIA17 (port_a_data[17]),
    .CLKB (clk), .CEB (port_b_enable), .OCEB (1'b1), .WEB (port_b_write), .RSTB (1'b0),
    .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
    .ADB0 (1'b1), .ADB1 (1'b1), .ADB2 (1'b0), .ADB3 (1'b0),
    .ADB4 (port_b_address[0]), .ADB5 (port_b_address[1]), .ADB6 (port_b_address[2]),
    .ADB7 (port_b_address[3]), .ADB8 (port_b_address[4]), .ADB9 (port_b_address[5]),
    .ADB10 (port_b_address[6]), .ADB11 (port_b_address[7]), .ADB12 (port_b_address[8]),
    .ADB13 (port_b_address[9]),
    .DIB0 (port_b_data[0]), .DIB1 (port_b_data[1]), .DIB2 (port_b_data[2]),
    .DIB3 (port_b_data[3]), .DIB4 (port_b_data[4]), .DIB5 (port_b_data[5]),
    .DIB6 (port_b_data[6]), .DIB7 (port_b_data[7]), .DIB8 (port_b_data[8]),
    .DIB9 (port_b_data[9]), .DIB10 (port_b_data[10]), .DIB11 (port_b_data[11]),
    .DIB12 (port_b_data[12]), .DIB13 (port_b_data[13]), .DIB14 (port_b_data[14]),
    .DIB15 (port_b_data[15]), .DIB16 (port_b_data[16]), .DIB17 (port_b_data[17]),
    .DOA0 (), .DOA1 (), .DOA2 (), .DOA3 (), .DOA4 (), .DOA5 (), .DOA6 (), .DOA7 (),
    .DOA8 (), .DOA9 (), .DOA10 (), .DOA11 (), .DOA12 (), .DOA13 (), .DOA14 (),
    .DOA15 (), .DOA16 (), .DOA17 (),
    .DOB0 (read_data[0]), .DOB1 (read_data[1]), .DOB2 (read_data[2]),
    .DOB3 (read_data[3]), .DOB4 (read_data[4]), .DOB5 (read_data[5]),
    .DOB6 (read_data[6]), .DOB7 (read_data[7]), .DOB8 (read_data[8]),
    .DOB9 (read_data[9]), .DOB10 (read_data[10]), .DOB11 (read_data[11]),
    .DOB12 (read_data[12]), .DOB13 (read_data[13]), .DOB14 (read_data[14]),
    .DOB15 (read_data[15]), .DOB16 (read_data[16]), .DOB17 (read_data[17])
  );
`else
  logic [17:0] memory [1024];
  logic [17:0] array_data;

  always_ff @(posedge clk) begin
    if (port_a_write)
      memory[port_a_address] <= port_a_data;
    if (port_b_enable && port_b_write)
      memory[port_b_address] <= port_b_data;
    else if (port_b_enable)
      array_data <= memory[port_b_address];
    read_data <= array_data;
  end

  // A read of the address being written returns undefined data, so every
  // user keeps the two apart.
  always_ff @(posedge clk) begin
    if (port_a_write && port_b_enable && port_a_address == port_b_address) begin
      $error("lookup_ram %m: both ports at address %0d in one cycle", port_a_address);
      array_data <= 'x;
    end
  end
`endif

endmodule
