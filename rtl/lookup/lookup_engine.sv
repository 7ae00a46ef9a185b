// ----------------------------------------------------------------------------
// lookup_engine.sv : table command engine, stash and scrub
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module lookup_engine
  import vtep_pkg::*;
#(
  parameter int SCRUB_ROW_CYCLES = 65_536
)
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ready,

  input  command_t          command,
  input  logic              command_valid,
  output logic              command_ready,
  input  logic [3:0]        result_address,
  output logic [31:0]       result_data,
  output logic              result_available,
  input  logic              result_pop,
  output logic              busy,

  // pipeline jobs, fields held from request to done
  output logic              job_request,
  output logic [2:0]        job_kind,
  output logic [1:0]        job_table,
  output logic [223:0]      job_entry,
  output logic              job_bank,
  output logic [8:0]        job_row,
  output logic [3:0]        job_slot,
  output logic              job_stash,
  output logic [5:0]        job_flip,
  output logic              job_report,
  output logic [1:0]        job_report_source,
  input  logic              job_grant,
  input  logic              job_done,

  input  logic [1:0][9:0]   probe_valid_in,
  input  logic [1:0][9:0]   probe_match_in,
  input  logic [1:0][9:0]   probe_parity_in,
  input  logic [3:0]        probe_stash_match_in,
  input  logic [1:0][8:0]   probe_rows_in,
  input  logic [215:0]      probe_extract_in,
  input  logic [5:0]        probe_extract_bad_in,
  input  logic [2:0][3:0]   stash_valid    // by table code
);

  localparam logic [2:0] JOB_HASH      = 3'd0;
  localparam logic [2:0] JOB_DIRECT    = 3'd1;
  localparam logic [2:0] JOB_WRITE     = 3'd2;
  localparam logic [2:0] JOB_STASH     = 3'd3;
  localparam logic [2:0] JOB_CLEAR_ROW = 3'd4;

  localparam int SCRUB_BITS = $clog2(SCRUB_ROW_CYCLES + 1);

  (* keep *) logic rst_q;
  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Table geometry
  // ==========================================================================
  function automatic logic [3:0] slots_of(input logic [1:0] code);
    case (code)
      TABLE_ENDPOINT: slots_of = 4'(EP_SLOTS);
      TABLE_BIND4:    slots_of = 4'(B4_SLOTS);
      default:        slots_of = 4'(B6_SLOTS);
    endcase
  endfunction

  function automatic logic [3:0] words_of(input logic [1:0] code);
    case (code)
      TABLE_ENDPOINT: words_of = 4'(EP_WORDS);
      TABLE_BIND4:    words_of = 4'(B4_WORDS);
      default:        words_of = 4'(B6_WORDS);
    endcase
  endfunction

  localparam logic [223:0] EP_MASK = 224'({(EP_DATA_BITS-1){1'b1}});
  localparam logic [223:0] B4_MASK = 224'({(B4_DATA_BITS-1){1'b1}});
  localparam logic [223:0] B6_MASK = 224'({(B6_DATA_BITS-1){1'b1}});
  localparam logic [223:0] EP_VALID = 224'(1) << (EP_DATA_BITS - 1);
  localparam logic [223:0] B4_VALID = 224'(1) << (B4_DATA_BITS - 1);
  localparam logic [223:0] B6_VALID = 224'(1) << (B6_DATA_BITS - 1);

  // entry bits of a table, valid bit set by the engine
  function automatic logic [223:0] entry_mask(input logic [1:0] code, input logic [223:0] data);
    case (code)
      TABLE_ENDPOINT: entry_mask = (data & EP_MASK) | EP_VALID;
      TABLE_BIND4:    entry_mask = (data & B4_MASK) | B4_VALID;
      default:        entry_mask = (data & B6_MASK) | B6_VALID;
    endcase
  endfunction

  // raw RAM words to entry bits
  function automatic logic [223:0] raw_entry(input logic [215:0] raw);
    raw_entry = '0;
    for (int w = 0; w < 6; w++)
      raw_entry[35*w +: 35] = raw[36*w +: 35];
  endfunction

  // lowest set bit of five, the fifth taken when the first four are clear
  function automatic logic [2:0] lowest_of_five(input logic [3:0] vector);
    lowest_of_five = vector[0] ? 3'd0 : vector[1] ? 3'd1 : vector[2] ? 3'd2 :
                     vector[3] ? 3'd3 : 3'd4;
  endfunction

  // Lowest set bit, {found, index}. Each half is encoded alone and the two
  // are joined, which keeps it to three LUT levels.
  function automatic logic [4:0] lowest(input logic [9:0] vector);
    logic [2:0] low, high;
    low  = lowest_of_five(vector[3:0]);
    high = lowest_of_five(vector[8:5]);
    lowest = {vector != '0, vector[4:0] != '0 ? {1'b0, low} : 4'd5 + 4'(high)};
  endfunction

  function automatic logic [9:0] slot_mask(input logic [1:0] code);
    slot_mask = 10'((1 << slots_of(code)) - 1);
  endfunction

  // ==========================================================================
  // Command FIFO, 64 records of eight words in one RAM
  // ==========================================================================
  logic [255:0] hold;
  logic         hold_valid;
  logic [2:0]   hold_word;
  logic [5:0]   command_tail, command_head;
  logic [6:0]   command_count;
  logic         command_read;
  logic [8:0]   command_read_address;
  logic [31:0]  command_word;
  logic         command_taken;

  assign command_ready = ready && !hold_valid && command_count < 7'd64;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold_valid    <= 1'b0;
      hold_word     <= '0;
      command_tail  <= '0;
      command_head  <= '0;
      command_count <= '0;
    end else begin
      if (command_valid && command_ready) begin
        hold       <= command;
        hold_valid <= 1'b1;
        hold_word  <= '0;
      end else if (hold_valid) begin
        hold_word <= hold_word + 3'd1;
        if (hold_word == 3'd7) begin
          hold_valid   <= 1'b0;
          command_tail <= command_tail + 6'd1;
        end
      end
      if (command_taken)
        command_head <= command_head + 6'd1;
      command_count <= command_count + 7'(hold_valid && hold_word == 3'd7) - 7'(command_taken);
    end
  end

  // The command RAM reads through the block's output register, so a word
  // read in one cycle is in command_word two cycles later, and the RAM can
  // lie away from the engine.
  ebr_ram #(.WIDTH(32), .DEPTH(512)) u_command_ram (
    .write_clk     (clk),
    .write_enable  (hold_valid),
    .write_address ({command_tail, hold_word}),
    .write_data    (hold[32*hold_word +: 32]),
    .read_clk      (clk),
    .read_enable   (command_read),
    .read_address  (command_read_address),
    .output_enable (1'b1),
    .read_data     (command_word)
  );

  // ==========================================================================
  // Result FIFO, 32 records in 16-word slots
  // ==========================================================================
  logic [4:0]   result_tail, result_head;
  logic [5:0]   result_count;
  logic         result_write;
  logic [3:0]   result_word;
  logic [31:0]  result_write_data;
  logic         result_commit;
  logic [31:0]  result_read;
  logic         result_pop_q;

  assign result_pop_q = result_pop && result_count != '0;

  assign result_available = result_count != '0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      result_tail  <= '0;
      result_head  <= '0;
      result_count <= '0;
    end else begin
      if (result_commit)
        result_tail <= result_tail + 5'd1;
      if (result_pop_q)
        result_head <= result_head + 5'd1;
      result_count <= result_count + 6'(result_commit) - 6'(result_pop_q);
    end
  end

  // The block RAM lies away from the engine, so its write is registered: a
  // word reaches the RAM one cycle after S_COMMIT chose it. The last word is
  // written in the cycle result_commit is high, one edge before the count
  // makes the slot readable. The head slot is read only while it holds a
  // result, so it never meets the slot being written.
  logic         result_ram_write;
  logic [8:0]   result_ram_address;
  logic [31:0]  result_ram_data;

  always_ff @(posedge clk) begin
    result_ram_write   <= result_write && !rst_q;
    result_ram_address <= {result_tail, result_word};
    result_ram_data    <= result_write_data;
  end

  sdp_ram #(.WIDTH(32), .DEPTH(512)) u_result_ram (
    .clk           (clk),
    .write_enable  (result_ram_write),
    .write_address (result_ram_address),
    .write_data    (result_ram_data),
    .read_enable   (result_available),
    .read_address  ({result_head, result_address}),
    .read_data     (result_read)
  );

  always_ff @(posedge clk)
    result_data <= result_read;

  // ==========================================================================
  // Scrub timer
  // ==========================================================================
  logic [SCRUB_BITS-1:0] scrub_timer;
  logic                  scrub_tick;
  logic                  scrub_due;
  logic                  scrub_taken;
  logic                  scrub_clear;
  logic [8:0]            scrub_row;

  // Both ends of the scrub flag are registered: the timer's end sets it and
  // the sequencer's registered take clears it, so the flag has no loop
  // through the sequencer and can sit beside it. A tick wins over the
  // clear, which serves only the ticks before the take.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      scrub_timer <= SCRUB_BITS'(SCRUB_ROW_CYCLES - 1);
      scrub_tick  <= 1'b0;
      scrub_due   <= 1'b0;
    end else begin
      scrub_tick <= scrub_timer == '0;
      if (scrub_timer == '0)
        scrub_timer <= SCRUB_BITS'(SCRUB_ROW_CYCLES - 1);
      else if (ready)
        scrub_timer <= scrub_timer - 1'b1;
      if (scrub_clear)
        scrub_due <= 1'b0;
      if (scrub_tick)
        scrub_due <= 1'b1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  typedef enum logic [5:0] {
    S_IDLE, S_FETCH, S_DECODE, S_ISSUE, S_WAIT, S_SETTLE, S_CLEAN_LOOK, S_CLEAN,
    S_INSERT_CAPTURE, S_INSERT_DECIDE,
    S_SEARCH_HEAD, S_SEARCH_EXTRACT, S_SEARCH_OCCUPANT, S_SEARCH_HASH, S_SEARCH_OTHER,
    S_SEARCH_CHECK, S_MOVE_FIRST, S_MOVE_PARENT, S_MOVE_SECOND, S_MOVE_UNDO, S_MOVE_NEW,
    S_INSERT_RESTART, S_INSERT_STASH,
    S_FIND_CAPTURE, S_FIND_DECIDE, S_FIND_EXTRACT, S_FIND_REMOVE,
    S_SLOT_READ,
    S_CLEAR_ROW, S_CLEAR_STASH,
    S_STASH_LOOK, S_STASH_NEXT, S_STASH_ADVANCE, S_STASH_ENTRY, S_STASH_PROBE, S_STASH_BANK0, S_STASH_BANK1,
    S_STASH_FREE,
    S_SCRUB_NEXT, S_SCRUB_CAPTURE,
    S_RESULT, S_COMMIT
  } state_t;

  localparam int STATES = int'(S_COMMIT) + 1;

  function automatic logic [STATES-1:0] hot(input state_t code);
    hot = STATES'(1) << code;
  endfunction

  // The state is one-hot, and so are the states to return to, so every
  // state decode is a register of its own. The state is kept because
  // without the attribute synthesis folded the clears of its bits into a
  // synchronous reset seven LUT levels deep, against five with it.
  (* keep *) logic [STATES-1:0] state;
  logic [STATES-1:0] after, clean_return;

  // command
  logic [223:0] command_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  op_word;     // reserved bits [15:6] are ignored
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   fetch_index;
  logic [3:0]   opcode;
  logic [1:0]   table_code;
  logic [3:0]   location_slot;
  logic [8:0]   location_row;
  logic         location_bank;
  logic         location_stash;
  logic [3:0]   location_word;
  logic         command_bad, op_insert, op_find, op_clear;
  // Opcode flags read after S_DECODE. op_word lies by the command and result
  // RAMs, so the sequencer reads only these registered flags.
  logic         op_delete, op_read_slot, op_clear_slot;

  assign opcode         = op_word[3:0];
  assign table_code     = op_word[5:4];
  assign location_slot  = command_data[3:0];
  assign location_row   = command_data[12:4];
  assign location_bank  = command_data[13];
  assign location_stash = command_data[14];
  assign location_word  = command_data[19:16];

  // working state
  logic [223:0]    work;
  logic [223:0]    mover;
  logic [1:0][9:0] bucket_valid;
  logic [1:0][9:0] bucket_match;
  logic [1:0][9:0] clean_mask;
  logic [1:0]      clean_source;
  logic [3:0]      stash_hit;
  logic [1:0][8:0] bucket_row;
  logic            cleared;
  logic [2:0]      reinsert;
  logic [9:0]      table_slots;
  logic [4:0]      pick0, pick1, pick_stash, free0, free1;

  // breadth-first queue: two roots, then the depth-1 buckets
  localparam int CHILDREN = 2 * B4_SLOTS;

  logic [1:0][8:0] root_row;
  logic [8:0]      child_row    [CHILDREN];
  logic            child_parent [CHILDREN];
  logic [3:0]      child_slot   [CHILDREN];
  logic [4:0]      child_count, head_index;
  logic            head_bank, head_deep, head_parent;
  logic [8:0]      head_row;
  logic [3:0]      head_parent_slot;
  logic [3:0]      search_slot;
  logic [223:0]    next_entry;
  logic            next_ok;
  logic            free_bank;
  logic [8:0]      free_row;
  logic [3:0]      free_slot;
  logic [3:0]      last_slot;

  // Table shape, registered. The engine sets its table at least two cycles
  // before a state that reads these.
  always_ff @(posedge clk) begin
    table_slots <= slot_mask(job_table);
    last_slot   <= slots_of(job_table) - 4'd1;
  end

  // Search limits, registered. S_SEARCH_CHECK is entered only through
  // S_SEARCH_OTHER and S_CLEAN, at least two cycles after the slot, head or
  // child count last changed.
  logic slot_last, head_last;

  always_ff @(posedge clk) begin
    slot_last <= search_slot == last_slot;
    head_last <= head_index == child_count + 5'd1 + 5'(!head_deep);
  end

  // result record
  logic [3:0]      result_status;
  logic [15:0]     result_location;
  logic [7:0]      result_moves;
  logic [223:0]    result_entry;

  logic [1:0]      stash_index;
  logic            stash_again;
  logic [1:0]      scrub_table;
  logic            start_reinsert, start_command, start_scrub;

  assign job_request   = state[S_ISSUE];
  assign command_read  = state[S_FETCH] && fetch_index < 4'd8;
  assign command_read_address = {command_head, fetch_index[2:0]};
  assign command_taken = state[S_FETCH] && fetch_index == 4'd8;
  // Command and result occupancy, registered for the start decision. The
  // engine takes a command only in S_FETCH, long before it returns to
  // S_IDLE, and a result commit is counted from S_COMMIT on, so neither
  // flag is ever late in the engine's favour.
  logic command_waiting, result_room;

  always_ff @(posedge clk) begin
    command_waiting <= command_count != '0;
    result_room     <= result_count + 6'(result_commit) + 6'(state[S_COMMIT]) < 6'd32;
  end

  // reinsert_waiting is registered from the next value of reinsert
  logic reinsert_waiting;

  assign start_reinsert = ready && reinsert_waiting;
  assign start_command  = ready && !start_reinsert && command_waiting && result_room;
  assign start_scrub    = ready && !start_reinsert && !start_command && scrub_due && !scrub_clear;
  assign scrub_taken    = state[S_IDLE] && start_scrub;

  // The flag falls a cycle after its take, so start_scrub ignores it in
  // that cycle. A tick in the cycle of the take is left standing for a row
  // of its own.
  always_ff @(posedge clk)
    scrub_clear <= scrub_taken && !scrub_tick;

  // busy is registered, so that STATUS reads it from a register beside the
  // engine. It follows its terms by one cycle: it rises one cycle after a
  // command word is held, and falls one cycle after the engine returns to
  // S_IDLE, which is the cycle in which the result count takes the committed
  // result. A check at the end asserts that busy never reads low while a
  // result is on its way.
  always_ff @(posedge clk)
    busy <= !rst_q && (command_count != '0 || hold_valid || !state[S_IDLE] || reinsert != '0);

  // The probe results, registered by the lookup at a job's done, are
  // registered once more here, beside the logic that reads them. The engine
  // passes S_SETTLE after every job's done, so the copies are current in the
  // state that follows; a check at the end asserts it.
  logic [1:0][9:0] probe_valid, probe_match, probe_parity, probe_usable;
  logic [3:0]      probe_stash_match;
  logic [1:0][8:0] probe_rows;
  logic [215:0]    probe_extract;
  logic [5:0]      probe_extract_bad;
  logic [1:0]      parity_flagged;
  logic            extract_flagged;

  always_ff @(posedge clk) begin
    parity_flagged[0] <= probe_parity_in[0] != '0;
    parity_flagged[1] <= probe_parity_in[1] != '0;
    extract_flagged   <= probe_extract_bad_in != '0;
    probe_valid       <= probe_valid_in;
    probe_match       <= probe_match_in;
    probe_parity      <= probe_parity_in;
    probe_usable      <= probe_match_in & ~probe_parity_in;
    probe_stash_match <= probe_stash_match_in;
    probe_rows        <= probe_rows_in;
    probe_extract     <= probe_extract_in;
    probe_extract_bad <= probe_extract_bad_in;
  end

  // The stash occupancy of the job's table is selected here, and its lowest
  // free entry is found a cycle ahead of use: stash_here serves
  // S_STASH_NEXT, which is entered only from S_STASH_LOOK with the same
  // table and index, and stash_free serves S_INSERT_STASH, entered between
  // jobs from S_SEARCH_CHECK, while the stash does not change.
  logic [3:0] stash_table;
  logic       stash_here;
  logic [4:0] stash_free;

  assign stash_table = job_table == TABLE_ENDPOINT ? stash_valid[0] :
                       job_table == TABLE_BIND4    ? stash_valid[1] : stash_valid[2];

  always_ff @(posedge clk) begin
    stash_here <= stash_table[stash_index];
    stash_free <= lowest({6'b0, ~stash_table});
  end

  // The lowest flagged slot, bank 0 first, is registered. A capture that
  // loads the whole probe parity into clean_mask enters S_CLEAN next, so in
  // its cycle the pick is taken from the probe parity, which capturing
  // marks from S_SETTLE on. A capture of one bank enters S_CLEAN through
  // S_CLEAN_LOOK, and S_CLEAN returns to itself three cycles after a clear,
  // so the pick is current wherever it is read.
  logic            clean_any, clean_bank, capturing;
  logic [3:0]      clean_pick;
  logic [1:0][9:0] pick_mask;

  always_ff @(posedge clk)
    capturing <= state[S_SETTLE] && (after[S_INSERT_CAPTURE] || after[S_FIND_CAPTURE]
                                     || after[S_SEARCH_OTHER] || after[S_SCRUB_CAPTURE]);

  assign pick_mask = capturing ? probe_parity : clean_mask;

  always_ff @(posedge clk) begin
    automatic logic [4:0] first0 = lowest(pick_mask[0]);
    automatic logic [4:0] first1 = lowest(pick_mask[1]);
    clean_any  <= first0[4] || first1[4];
    clean_bank <= !first0[4];
    clean_pick <= first0[4] ? first0[3:0] : first1[3:0];
  end

  // Lowest picks of the captured buckets, registered. In the cycle of a
  // capture they are taken from the probe results, so that the placement
  // below is current when S_INSERT_DECIDE or S_FIND_DECIDE follows S_CLEAN
  // at once. Every other reader is entered at least two cycles after the
  // bucket registers change.
  logic            capturing_match;
  logic [1:0][9:0] match_source, valid_source;
  logic [3:0]      stash_source;

  always_ff @(posedge clk)
    capturing_match <= state[S_SETTLE] && (after[S_INSERT_CAPTURE] || after[S_FIND_CAPTURE]);

  assign match_source = capturing_match ? probe_usable : bucket_match;
  assign stash_source = capturing_match ? probe_stash_match : stash_hit;
  assign valid_source = capturing ? probe_valid : bucket_valid;

  always_ff @(posedge clk) begin
    pick0      <= lowest(match_source[0]);
    pick1      <= lowest(match_source[1]);
    pick_stash <= lowest({6'b0, stash_source});
    free0      <= lowest(~valid_source[0] & table_slots);
    free1      <= lowest(~valid_source[1] & table_slots);
  end

  // Placement of an INSERT or a FIND, registered from the picks: a matching
  // slot first, then a matching stash entry, then a free slot.
  typedef struct packed {
    logic       match;
    logic       stash;
    logic       free;
    logic       bank;
    logic [8:0] row;
    logic [3:0] slot;
  } place_t;

  function automatic place_t place_of(input logic [4:0] match0, input logic [4:0] match1,
                                      input logic [4:0] stash, input logic [4:0] empty0,
                                      input logic [4:0] empty1, input logic [1:0][8:0] rows);
    place_of.match = match0[4] || match1[4];
    place_of.stash = stash[4];
    place_of.free  = empty0[4] || empty1[4];
    if (match0[4] || match1[4]) begin
      place_of.bank = !match0[4];
      place_of.row  = match0[4] ? rows[0] : rows[1];
      place_of.slot = match0[4] ? match0[3:0] : match1[3:0];
    end else if (stash[4]) begin
      place_of.bank = 1'b0;
      place_of.row  = '0;
      place_of.slot = stash[3:0];
    end else begin
      place_of.bank = !empty0[4];
      place_of.row  = empty0[4] ? rows[0] : rows[1];
      place_of.slot = empty0[4] ? empty0[3:0] : empty1[3:0];
    end
  endfunction

  place_t place;

  always_ff @(posedge clk)
    place <= place_of(pick0, pick1, pick_stash, free0, free1, bucket_row);

  // ==========================================================================
  // Wide loads
  // ==========================================================================
  // A state picks the source of a wide register and the register is loaded
  // in the next cycle from registered one-hot selects, which keeps the
  // sequencer's decisions off the 224-bit enables. The job entry is thus
  // loaded in the first cycle of S_ISSUE, before the earliest grant, and the
  // check at the end asserts that no load is pending at a grant.
  localparam logic [5:0] LOAD_CLEAR   = 6'b000001;
  localparam logic [5:0] LOAD_WORK    = 6'b000010;
  localparam logic [5:0] LOAD_MOVER   = 6'b000100;
  localparam logic [5:0] LOAD_NEXT    = 6'b001000;
  localparam logic [5:0] LOAD_EXTRACT = 6'b010000;
  localparam logic [5:0] LOAD_RAW     = 6'b100000;

  logic [5:0]   load_entry, load_result, load_mover;
  logic [223:0] extract_entry;

  assign extract_entry = raw_entry(probe_extract);

  function automatic logic [223:0] taken(input logic [5:0] load, input logic [5:0] source,
                                         input logic [223:0] value);
    taken = (load & source) != '0 ? value : '0;
  endfunction

  // the table sweep after a reset writes the cleared job entry
  always_ff @(posedge clk) begin
    if (rst_q)
      job_entry <= '0;
    else if (load_entry != '0)
      job_entry <= taken(load_entry, LOAD_WORK, work) | taken(load_entry, LOAD_MOVER, mover)
                 | taken(load_entry, LOAD_EXTRACT, extract_entry);

    if (load_result != '0)
      result_entry <= taken(load_result, LOAD_WORK, work)
                    | taken(load_result, LOAD_EXTRACT, extract_entry)
                    | taken(load_result, LOAD_RAW, 224'(probe_extract));

    if (load_mover != '0)
      mover <= taken(load_mover, LOAD_NEXT, next_entry)
             | taken(load_mover, LOAD_EXTRACT, extract_entry);
  end

  function automatic logic [15:0] location_of(input logic bank, input logic [8:0] row,
                                              input logic [3:0] slot, input logic stash);
    location_of = {1'b1, stash, bank, row, slot};
  endfunction

  // job_kind is loaded from a sum of one-hot terms, one for each state and
  // condition in which the sequencer sets it, rather than through the
  // sequencer's case statement, whose form put six LUT levels in front of
  // the register. The lookup reads it from the grant until the job's done.
  // The sequencer still computes the same value in its own form, as
  // job_kind_ref, which synthesis drops; a check at the end asserts that
  // the two are equal in every cycle from the first job after a reset. Both
  // have no reset, so they agree only once loaded together.
  logic [2:0] job_kind_ref;
  logic       kind_load;
  logic [2:0] kind_value;

  // The last row of a CLEAR, registered. job_row changes only in S_DECODE
  // and S_CLEAR_ROW, and S_CLEAR_ROW is entered through a job of at least
  // three cycles, so the flag is current there; a check at the end asserts
  // it.
  logic clear_row_last;

  always_ff @(posedge clk)
    clear_row_last <= job_row == 9'd511;

  always_comb begin
    automatic logic [21:0] term;
    automatic logic [2:0]  value [22];
    term[0]  = state[S_DECODE] && !command_bad;
    value[0] = op_insert || op_find ? JOB_HASH : op_clear ? JOB_CLEAR_ROW : JOB_DIRECT;
    term[1]  = state[S_CLEAN] && clean_any;
    value[1] = JOB_WRITE;
    term[2]  = state[S_INSERT_DECIDE];
    value[2] = !place.match && place.stash ? JOB_STASH : JOB_WRITE;
    term[3]  = state[S_SEARCH_EXTRACT];
    value[3] = JOB_DIRECT;
    term[4]  = state[S_SEARCH_HASH];
    value[4] = JOB_HASH;
    term[5]  = state[S_MOVE_FIRST];
    value[5] = JOB_WRITE;
    term[6]  = state[S_MOVE_PARENT];
    value[6] = JOB_DIRECT;
    term[7]  = state[S_MOVE_SECOND] && !parity_flagged[head_parent];
    value[7] = JOB_WRITE;
    term[8]  = state[S_MOVE_UNDO];
    value[8] = JOB_WRITE;
    term[9]  = state[S_MOVE_NEW];
    value[9] = JOB_WRITE;
    term[10]  = state[S_INSERT_RESTART];
    value[10] = JOB_HASH;
    term[11]  = state[S_INSERT_STASH] && stash_free[4];
    value[11] = JOB_STASH;
    term[12]  = state[S_FIND_DECIDE];
    value[12] = JOB_DIRECT;
    term[13]  = state[S_FIND_REMOVE];
    value[13] = job_stash ? JOB_STASH : JOB_WRITE;
    term[14]  = state[S_SLOT_READ] && !op_read_slot && (!op_clear_slot || extract_flagged);
    value[14] = JOB_WRITE;
    term[15]  = state[S_CLEAR_ROW] && clear_row_last;
    value[15] = JOB_STASH;
    term[16]  = state[S_STASH_NEXT] && stash_here;
    value[16] = JOB_DIRECT;
    term[17]  = state[S_STASH_ENTRY];
    value[17] = JOB_HASH;
    term[18]  = state[S_STASH_BANK0] && free0[4];
    value[18] = JOB_WRITE;
    term[19]  = state[S_STASH_BANK1] && free1[4];
    value[19] = JOB_WRITE;
    term[20]  = state[S_STASH_FREE];
    value[20] = JOB_STASH;
    term[21]  = state[S_SCRUB_NEXT] && scrub_table != 2'd3;
    value[21] = JOB_DIRECT;
    kind_load  = term != '0;
    kind_value = '0;
    for (int t = 0; t < 22; t++)
      kind_value = kind_value | (value[t] & {3{term[t]}});
  end

  always_ff @(posedge clk)
    if (kind_load)
      job_kind <= kind_value;

  always_ff @(posedge clk) begin
    automatic logic [STATES-1:0] next_state = '0;
    automatic logic [2:0]        reinsert_next = reinsert;

    result_write  <= 1'b0;
    result_commit <= 1'b0;
    load_entry    <= '0;
    load_result   <= '0;
    load_mover    <= '0;

    unique case (1'b1)
      // ----------------------------------------------------------------------
      state[S_IDLE]: begin
        job_report <= 1'b0;
        if (!ready) begin
          next_state = hot(S_IDLE);
        end else if (start_reinsert) begin
          job_table    <= reinsert[0] ? TABLE_ENDPOINT : reinsert[1] ? TABLE_BIND4 : TABLE_BIND6;
          stash_index <= '0;
          stash_again <= 1'b0;
          next_state = hot(S_STASH_LOOK);
        end else if (start_command) begin
          fetch_index <= '0;
          next_state = hot(S_FETCH);
        end else if (start_scrub) begin
          scrub_table <= '0;
          next_state = hot(S_SCRUB_NEXT);
        end else begin
          next_state = hot(S_IDLE);
        end
      end

      // The command is checked and its opcode decoded in the cycle after the
      // last word, so that S_DECODE acts on registered flags.
      state[S_FETCH]: begin
        fetch_index <= fetch_index + 4'd1;
        if (fetch_index == 4'd9)
          op_word <= command_word;
        else if (fetch_index >= 4'd2 && fetch_index < 4'd9)
          command_data <= {command_word, command_data[223:32]};
        command_bad <= opcode < OP_INSERT || opcode > OP_INJECT || table_code == 2'd3
                       || ((opcode == OP_READ_SLOT || opcode == OP_CLEAR_SLOT || opcode == OP_INJECT)
                           && (location_stash || location_slot >= slots_of(table_code)))
                       || (opcode == OP_INJECT && location_word >= words_of(table_code));
        op_insert <= opcode == OP_INSERT;
        op_find   <= opcode == OP_DELETE || opcode == OP_FIND;
        op_clear  <= opcode == OP_CLEAR;
        op_delete     <= opcode == OP_DELETE;
        op_read_slot  <= opcode == OP_READ_SLOT;
        op_clear_slot <= opcode == OP_CLEAR_SLOT;
        next_state = fetch_index == 4'd10 ? hot(S_DECODE) : hot(S_FETCH);
      end

      // ----------------------------------------------------------------------
      state[S_DECODE]: begin
        result_status   <= RESULT_OK;
        result_location <= '0;
        result_moves    <= '0;
        load_result     <= LOAD_CLEAR;
        cleared         <= 1'b0;
        clean_source    <= 2'd1;
        job_table       <= table_code;
        job_report      <= 1'b0;
        job_flip        <= '0;
        job_stash       <= 1'b0;
        work            <= entry_mask(table_code, command_data);
        load_entry      <= LOAD_WORK;
        job_bank        <= location_bank;
        job_row         <= location_row & {9{!op_clear}};   // CLEAR sweeps from row 0
        job_slot        <= location_slot;
        if (command_bad) begin
          result_status <= RESULT_BAD_COMMAND;
          next_state = hot(S_RESULT);
        end else if (op_insert) begin
          job_kind_ref <= JOB_HASH;
          after    <= hot(S_INSERT_CAPTURE);
          next_state = hot(S_ISSUE);
        end else if (op_find) begin
          job_kind_ref <= JOB_HASH;
          after    <= hot(S_FIND_CAPTURE);
          next_state = hot(S_ISSUE);
        end else if (op_clear) begin
          job_kind_ref <= JOB_CLEAR_ROW;
          load_entry <= LOAD_CLEAR;
          after      <= hot(S_CLEAR_ROW);
          next_state = hot(S_ISSUE);
        end else begin
          result_location <= location_of(location_bank, location_row, location_slot, 1'b0);
          job_kind_ref    <= JOB_DIRECT;
          after           <= hot(S_SLOT_READ);
          next_state = hot(S_ISSUE);
        end
      end

      // ----------------------------------------------------------------------
      state[S_ISSUE]:
        next_state = job_grant ? hot(S_WAIT) : hot(S_ISSUE);

      state[S_WAIT]:
        next_state = job_done ? hot(S_SETTLE) : hot(S_WAIT);

      state[S_SETTLE]:
        next_state = after;

      // the clean pick is registered from this cycle's mask
      state[S_CLEAN_LOOK]:
        next_state = hot(S_CLEAN);

      // Clear every flagged slot, bank 0 first, and treat it as free.
      state[S_CLEAN]: begin
        job_report <= 1'b0;
        if (clean_any) begin
          job_kind_ref      <= JOB_WRITE;
          load_entry        <= LOAD_CLEAR;
          job_flip          <= '0;
          job_stash         <= 1'b0;
          job_bank          <= clean_bank;
          job_row           <= bucket_row[clean_bank];
          job_slot          <= clean_pick;
          job_report        <= 1'b1;
          job_report_source <= clean_source;
          clean_mask[clean_bank][clean_pick]   <= 1'b0;
          bucket_valid[clean_bank][clean_pick] <= 1'b0;
          bucket_match[clean_bank][clean_pick] <= 1'b0;
          cleared           <= 1'b1;
          after             <= hot(S_CLEAN);
          next_state = hot(S_ISSUE);
        end else begin
          next_state = clean_return;
        end
      end

      // ======================================================================
      // INSERT
      // ======================================================================
      state[S_INSERT_CAPTURE]: begin
        bucket_valid <= probe_valid;
        bucket_match <= probe_usable;
        clean_mask   <= probe_parity;
        bucket_row   <= probe_rows;
        stash_hit    <= probe_stash_match;
        clean_return <= hot(S_INSERT_DECIDE);
        next_state = hot(S_CLEAN);
      end

      state[S_INSERT_DECIDE]: begin
        load_entry <= LOAD_WORK;
        job_flip  <= '0;
        job_kind_ref <= JOB_WRITE;
        after     <= hot(S_RESULT);
        next_state = hot(S_ISSUE);
        if (place.match) begin
          job_bank        <= place.bank;
          job_row         <= place.row;
          job_slot        <= place.slot;
          result_status   <= RESULT_REPLACED;
          result_location <= location_of(place.bank, place.row, place.slot, 1'b0);
          load_result     <= LOAD_WORK;
        end else if (place.stash) begin
          job_kind_ref    <= JOB_STASH;
          job_slot        <= place.slot;
          result_status   <= RESULT_REPLACED;
          result_location <= location_of(1'b0, '0, place.slot, 1'b1);
          load_result     <= LOAD_WORK;
        end else if (place.free) begin
          job_bank        <= place.bank;
          job_row         <= place.row;
          job_slot        <= place.slot;
          result_location <= location_of(place.bank, place.row, place.slot, 1'b0);
          load_result     <= LOAD_WORK;
        end else begin
          root_row        <= bucket_row;
          child_count     <= '0;
          head_index      <= '0;
          next_state = hot(S_SEARCH_HEAD);
        end
      end

      // Breadth-first search over buckets. A hash job reads the occupant's own
      // bucket again, which is the head bucket, so it also extracts the next
      // occupant and saves a read per slot.
      state[S_SEARCH_HEAD]: begin
        search_slot <= '0;
        if (head_index < 5'd2) begin
          head_bank <= head_index[0];
          head_row  <= root_row[head_index[0]];
          head_deep <= 1'b0;
        end else begin
          head_bank        <= !child_parent[head_index - 5'd2];
          head_row         <= child_row[head_index - 5'd2];
          head_parent      <= child_parent[head_index - 5'd2];
          head_parent_slot <= child_slot[head_index - 5'd2];
          head_deep        <= 1'b1;
        end
        next_state = hot(S_SEARCH_EXTRACT);
      end

      state[S_SEARCH_EXTRACT]: begin
        job_kind_ref <= JOB_DIRECT;
        job_bank  <= head_bank;
        job_row   <= head_row;
        job_slot  <= search_slot;
        job_stash <= 1'b0;
        after     <= hot(S_SEARCH_OCCUPANT);
        next_state = hot(S_ISSUE);
      end

      state[S_SEARCH_OCCUPANT]: begin
        load_mover <= LOAD_EXTRACT;
        bucket_row <= probe_rows;
        if (parity_flagged[head_bank]) begin
          clean_mask            <= '0;
          clean_mask[head_bank] <= probe_parity[head_bank];
          clean_return          <= hot(S_INSERT_RESTART);
          next_state = hot(S_CLEAN_LOOK);
        end else begin
          next_state = hot(S_SEARCH_HASH);
        end
      end

      state[S_SEARCH_HASH]: begin
        job_kind_ref <= JOB_HASH;
        load_entry <= LOAD_MOVER;
        job_bank  <= head_bank;
        job_slot  <= search_slot + 4'd1;
        after     <= hot(S_SEARCH_OTHER);
        next_state = hot(S_ISSUE);
      end

      state[S_SEARCH_OTHER]: begin
        bucket_valid <= probe_valid;
        bucket_row   <= probe_rows;
        next_entry   <= raw_entry(probe_extract);
        next_ok      <= probe_rows[head_bank] == head_row;
        clean_mask   <= probe_parity;
        clean_return <= parity_flagged != '0 ? hot(S_INSERT_RESTART) : hot(S_SEARCH_CHECK);
        next_state = hot(S_CLEAN);
      end

      state[S_SEARCH_CHECK]: begin
        automatic logic [4:0] free = head_bank ? free0 : free1;
        if (free[4]) begin
          free_bank <= !head_bank;
          free_row  <= bucket_row[!head_bank];
          free_slot <= free[3:0];
          next_state = hot(S_MOVE_FIRST);
        end else begin
          if (!head_deep) begin
            child_row[child_count]    <= bucket_row[!head_bank];
            child_parent[child_count] <= head_bank;
            child_slot[child_count]   <= search_slot;
            child_count               <= child_count + 5'd1;
          end
          if (!slot_last) begin
            search_slot <= search_slot + 4'd1;
            load_mover  <= LOAD_NEXT;
            next_state = next_ok ? hot(S_SEARCH_HASH) : hot(S_SEARCH_EXTRACT);
          end else if (head_last) begin
            next_state = hot(S_INSERT_STASH);
          end else begin
            head_index <= head_index + 5'd1;
            next_state = hot(S_SEARCH_HEAD);
          end
        end
      end

      // Moves run from the free end backwards, each entry written to its new
      // slot before its old slot is overwritten.
      state[S_MOVE_FIRST]: begin
        job_kind_ref <= JOB_WRITE;
        load_entry   <= LOAD_MOVER;
        job_flip     <= '0;
        job_bank     <= free_bank;
        job_row      <= free_row;
        job_slot     <= free_slot;
        result_moves <= 8'd1;
        after        <= head_deep ? hot(S_MOVE_PARENT) : hot(S_MOVE_NEW);
        next_state = hot(S_ISSUE);
      end

      state[S_MOVE_PARENT]: begin
        job_kind_ref <= JOB_DIRECT;
        job_bank <= head_parent;
        job_row  <= root_row[head_parent];
        job_slot <= head_parent_slot;
        after    <= hot(S_MOVE_SECOND);
        next_state = hot(S_ISSUE);
      end

      // A parent slot that now fails parity is never copied. It is cleared,
      // the first move is undone by clearing the old copy, and the INSERT
      // starts again.
      state[S_MOVE_SECOND]: begin
        bucket_row <= probe_rows;
        if (parity_flagged[head_parent]) begin
          clean_mask              <= '0;
          clean_mask[head_parent] <= probe_parity[head_parent];
          clean_return            <= hot(S_MOVE_UNDO);
          next_state = hot(S_CLEAN_LOOK);
        end else begin
          job_kind_ref <= JOB_WRITE;
          load_entry   <= LOAD_EXTRACT;
          job_bank     <= head_bank;
          job_row      <= head_row;
          job_slot     <= search_slot;
          result_moves <= 8'd2;
          head_bank    <= head_parent;
          head_row     <= root_row[head_parent];
          search_slot  <= head_parent_slot;
          after        <= hot(S_MOVE_NEW);
          next_state = hot(S_ISSUE);
        end
      end

      state[S_MOVE_UNDO]: begin
        job_kind_ref <= JOB_WRITE;
        load_entry <= LOAD_CLEAR;
        job_flip   <= '0;
        job_report <= 1'b0;
        job_bank   <= head_bank;
        job_row    <= head_row;
        job_slot   <= search_slot;
        after      <= hot(S_INSERT_RESTART);
        next_state = hot(S_ISSUE);
      end

      state[S_MOVE_NEW]: begin
        job_kind_ref    <= JOB_WRITE;
        load_entry      <= LOAD_WORK;
        job_bank        <= head_bank;
        job_row         <= head_row;
        job_slot        <= search_slot;
        result_location <= location_of(head_bank, head_row, search_slot, 1'b0);
        load_result     <= LOAD_WORK;
        after           <= hot(S_RESULT);
        next_state = hot(S_ISSUE);
      end

      // A slot cleared during the search may lie on the path already taken,
      // so the INSERT begins again from its first read.
      state[S_INSERT_RESTART]: begin
        job_kind_ref <= JOB_HASH;
        load_entry   <= LOAD_WORK;
        job_stash    <= 1'b0;
        job_report   <= 1'b0;
        result_moves <= '0;
        after        <= hot(S_INSERT_CAPTURE);
        next_state = hot(S_ISSUE);
      end

      state[S_INSERT_STASH]: begin
        automatic logic [4:0] free = stash_free;
        if (free[4]) begin
          job_kind_ref    <= JOB_STASH;
          load_entry      <= LOAD_WORK;
          job_slot        <= free[3:0];
          result_status   <= RESULT_STASHED;
          result_location <= location_of(1'b0, '0, free[3:0], 1'b1);
          load_result     <= LOAD_WORK;
          after           <= hot(S_RESULT);
          next_state = hot(S_ISSUE);
        end else begin
          result_status <= RESULT_FULL;
          next_state = hot(S_RESULT);
        end
      end

      // ======================================================================
      // FIND and DELETE
      // ======================================================================
      state[S_FIND_CAPTURE]: begin
        bucket_valid <= probe_valid;
        bucket_match <= probe_usable;
        clean_mask   <= probe_parity;
        bucket_row   <= probe_rows;
        stash_hit    <= probe_stash_match;
        clean_return <= hot(S_FIND_DECIDE);
        next_state = hot(S_CLEAN);
      end

      state[S_FIND_DECIDE]: begin
        job_kind_ref <= JOB_DIRECT;
        after    <= hot(S_FIND_EXTRACT);
        if (place.match) begin
          job_bank        <= place.bank;
          job_row         <= place.row;
          job_slot        <= place.slot;
          job_stash       <= 1'b0;
          result_location <= location_of(place.bank, place.row, place.slot, 1'b0);
          next_state = hot(S_ISSUE);
        end else if (place.stash) begin
          job_slot        <= place.slot;
          job_stash       <= 1'b1;
          result_location <= location_of(1'b0, '0, place.slot, 1'b1);
          next_state = hot(S_ISSUE);
        end else begin
          result_status <= RESULT_NOT_FOUND;
          next_state = hot(S_RESULT);
        end
      end

      state[S_FIND_EXTRACT]: begin
        load_result  <= LOAD_EXTRACT;
        next_state = op_delete ? hot(S_FIND_REMOVE) : hot(S_RESULT);
      end

      state[S_FIND_REMOVE]: begin
        job_kind_ref <= job_stash ? JOB_STASH : JOB_WRITE;
        load_entry <= LOAD_CLEAR;
        job_flip  <= '0;
        after     <= hot(S_RESULT);
        next_state = hot(S_ISSUE);
      end

      // ======================================================================
      // READ_SLOT, CLEAR_SLOT and INJECT_ERROR
      // ======================================================================
      state[S_SLOT_READ]: begin
        next_state = hot(S_RESULT);
        if (op_read_slot) begin
          load_result   <= LOAD_RAW;
          result_status <= extract_flagged ? RESULT_PARITY : RESULT_OK;
        end else if (op_clear_slot) begin
          if (extract_flagged) begin
            job_kind_ref <= JOB_WRITE;
            load_entry <= LOAD_CLEAR;
            job_flip  <= '0;
            cleared   <= 1'b1;
            after     <= hot(S_RESULT);
            next_state = hot(S_ISSUE);
          end else begin
            result_status <= RESULT_NOT_CLEARED;
          end
        end else begin
          // INJECT_ERROR: rewrite every word as read, with one parity bit
          // inverted
          job_kind_ref <= JOB_WRITE;
          load_entry <= LOAD_EXTRACT;
          job_flip  <= probe_extract_bad ^ 6'(1 << location_word);
          after     <= hot(S_RESULT);
          next_state = hot(S_ISSUE);
        end
      end

      // ======================================================================
      // CLEAR
      // ======================================================================
      // The stash is cleared from entry 3 down, and the 3 is taken from the
      // last row rather than written as a constant, which keeps a
      // synchronous reset and its enable logic off job_slot. For the same
      // reason a stash index is loaded into the low two bits of job_slot
      // alone, since the tables read no more of it for a stash job.
      state[S_CLEAR_ROW]: begin
        if (clear_row_last) begin
          job_kind_ref <= JOB_STASH;
          load_entry <= LOAD_CLEAR;
          job_slot[1:0] <= job_row[1:0];
          after      <= hot(S_CLEAR_STASH);
          next_state = hot(S_ISSUE);
        end else begin
          job_row <= job_row + 9'd1;
          next_state = hot(S_ISSUE);
        end
      end

      state[S_CLEAR_STASH]: begin
        if (job_slot[1:0] == 2'd0) begin
          next_state = hot(S_RESULT);
        end else begin
          job_slot[1:0] <= job_slot[1:0] - 2'd1;
          next_state = hot(S_ISSUE);
        end
      end

      // ======================================================================
      // Stash re-insertion, lowest entry first, repeated while slots clear
      // ======================================================================
      // stash_here is registered from the table and index of this state
      state[S_STASH_LOOK]:
        next_state = hot(S_STASH_NEXT);

      state[S_STASH_NEXT]: begin
        job_report   <= 1'b0;
        clean_source <= 2'd1;
        if (stash_here) begin
          job_kind_ref <= JOB_DIRECT;
          job_stash <= 1'b1;
          job_slot[1:0] <= stash_index;
          after     <= hot(S_STASH_ENTRY);
          next_state = hot(S_ISSUE);
        end else begin
          next_state = hot(S_STASH_ADVANCE);
        end
      end

      state[S_STASH_ADVANCE]: begin
        next_state = hot(S_STASH_LOOK);
        if (stash_index != 2'd3) begin
          stash_index <= stash_index + 2'd1;
        end else if (stash_again) begin
          stash_index <= '0;
          stash_again <= 1'b0;
        end else begin
          reinsert_next[job_table] = 1'b0;
          next_state = hot(S_IDLE);
        end
      end

      state[S_STASH_ENTRY]: begin
        load_mover <= LOAD_EXTRACT;
        load_entry <= LOAD_EXTRACT;
        job_stash <= 1'b0;
        job_kind_ref <= JOB_HASH;
        after     <= hot(S_STASH_PROBE);
        next_state = hot(S_ISSUE);
      end

      state[S_STASH_PROBE]: begin
        bucket_valid    <= probe_valid;
        bucket_row      <= probe_rows;
        clean_mask      <= '0;
        clean_mask[0]   <= probe_parity[0];
        cleared         <= 1'b0;
        clean_return    <= hot(S_STASH_BANK0);
        next_state = hot(S_CLEAN_LOOK);
      end

      state[S_STASH_BANK0]: begin
        automatic logic [4:0] free = free0;
        if (cleared)
          stash_again <= 1'b1;
        if (free[4]) begin
          job_kind_ref <= JOB_WRITE;
          load_entry <= LOAD_MOVER;
          job_flip  <= '0;
          job_bank  <= 1'b0;
          job_row   <= bucket_row[0];
          job_slot  <= free[3:0];
          after     <= hot(S_STASH_FREE);
          next_state = hot(S_ISSUE);
        end else begin
          clean_mask[1] <= probe_parity[1];
          cleared       <= 1'b0;
          clean_return  <= hot(S_STASH_BANK1);
          next_state = hot(S_CLEAN_LOOK);
        end
      end

      state[S_STASH_BANK1]: begin
        automatic logic [4:0] free = free1;
        if (cleared)
          stash_again <= 1'b1;
        if (free[4]) begin
          job_kind_ref <= JOB_WRITE;
          load_entry <= LOAD_MOVER;
          job_flip  <= '0;
          job_bank  <= 1'b1;
          job_row   <= bucket_row[1];
          job_slot  <= free[3:0];
          after     <= hot(S_STASH_FREE);
          next_state = hot(S_ISSUE);
        end else begin
          next_state = hot(S_STASH_ADVANCE);
        end
      end

      // the entry now sits in its slot, so the stash copy can go
      state[S_STASH_FREE]: begin
        job_kind_ref <= JOB_STASH;
        load_entry <= LOAD_CLEAR;
        job_slot[1:0] <= stash_index;
        after     <= hot(S_STASH_ADVANCE);
        next_state = hot(S_ISSUE);
      end

      // ======================================================================
      // Scrub, one row of every table
      // ======================================================================
      state[S_SCRUB_NEXT]: begin
        job_report <= 1'b0;
        if (scrub_table == 2'd3) begin
          scrub_row <= scrub_row + 9'd1;
          next_state = hot(S_IDLE);
        end else begin
          job_table    <= scrub_table;
          job_kind_ref <= JOB_DIRECT;
          job_row      <= scrub_row;
          job_stash    <= 1'b0;
          clean_source <= 2'd2;
          cleared      <= 1'b0;
          after        <= hot(S_SCRUB_CAPTURE);
          next_state = hot(S_ISSUE);
        end
      end

      state[S_SCRUB_CAPTURE]: begin
        bucket_valid <= probe_valid;
        bucket_row   <= probe_rows;
        clean_mask   <= probe_parity;
        scrub_table  <= scrub_table + 2'd1;
        clean_return <= hot(S_SCRUB_NEXT);
        next_state = hot(S_CLEAN);
        if (parity_flagged != '0)
          reinsert_next[job_table] = 1'b1;
      end

      // ======================================================================
      // Result record
      // ======================================================================
      state[S_RESULT]: begin
        job_report  <= 1'b0;
        result_word <= '0;
        next_state = hot(S_COMMIT);
        if (((op_delete || op_clear_slot) && result_status != RESULT_BAD_COMMAND)
            || cleared)
          reinsert_next[job_table] = 1'b1;
      end

      state[S_COMMIT]: begin
        result_write <= 1'b1;
        result_word  <= result_write ? result_word + 4'd1 : result_word;
        if (result_write && result_word == 4'd8) begin
          result_write  <= 1'b0;
          result_commit <= 1'b1;
          next_state = hot(S_IDLE);
        end else begin
          next_state = hot(S_COMMIT);
        end
      end

      default: ;
    endcase

    if (rst_q) begin
      load_entry    <= '0;
      load_result   <= '0;
      load_mover    <= '0;
      job_flip      <= '0;
      scrub_row     <= '0;
      job_report    <= 1'b0;
      result_write  <= 1'b0;
      result_commit <= 1'b0;
      next_state    = hot(S_IDLE);
      reinsert_next = '0;
    end

    state            <= next_state;
    reinsert         <= reinsert_next;
    reinsert_waiting <= reinsert_next != '0;
  end

`ifndef SYNTHESIS
  logic [4:0] mask_first0, mask_first1;

  assign mask_first0 = lowest(clean_mask[0]);
  assign mask_first1 = lowest(clean_mask[1]);

  logic reset_seen, kind_started;

  initial reset_seen = 1'b0;
  initial kind_started = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || rst_q;
    if (reset_seen && !rst_q && !$onehot(state))
      $error("engine: the state is not one-hot (%b)", state);
    if (!rst_q && !state[S_SETTLE]
        && (probe_valid != probe_valid_in || probe_match != probe_match_in
            || probe_parity != probe_parity_in || probe_stash_match != probe_stash_match_in
            || probe_usable != (probe_match_in & ~probe_parity_in)
            || probe_rows != probe_rows_in || probe_extract != probe_extract_in
            || probe_extract_bad != probe_extract_bad_in
            || parity_flagged != {probe_parity_in[1] != '0, probe_parity_in[0] != '0}
            || extract_flagged != (probe_extract_bad_in != '0)))
      $error("engine: a probe copy is stale outside S_SETTLE");
    if (!rst_q && state[S_STASH_NEXT] && stash_here != stash_table[stash_index])
      $error("engine: stash_here is stale in S_STASH_NEXT");
    if (!rst_q && state[S_SEARCH_CHECK]
        && (slot_last != (search_slot == last_slot)
            || head_last != (head_index == child_count + 5'd1 + 5'(!head_deep))))
      $error("engine: a search limit is stale in S_SEARCH_CHECK");
    if (!rst_q && (state[S_INSERT_DECIDE] || state[S_FIND_DECIDE])
        && place != place_of(lowest(bucket_match[0]), lowest(bucket_match[1]),
                             lowest({6'b0, stash_hit}), lowest(~bucket_valid[0] & table_slots),
                             lowest(~bucket_valid[1] & table_slots), bucket_row))
      $error("engine: the placement is stale in a decide state");
    if (!rst_q && (state[S_SEARCH_CHECK] || state[S_STASH_BANK0] || state[S_STASH_BANK1])
        && {free0, free1} != {lowest(~bucket_valid[0] & table_slots),
                              lowest(~bucket_valid[1] & table_slots)})
      $error("engine: a free pick is stale where it is read");
    if (!rst_q && state[S_INSERT_STASH] && stash_free != lowest({6'b0, ~stash_table}))
      $error("engine: stash_free is stale in S_INSERT_STASH");
    kind_started <= !rst_q && (kind_started || kind_load);
    if (!rst_q && state[S_CLEAR_ROW] && clear_row_last != (job_row == 9'd511))
      $error("engine: clear_row_last is stale in S_CLEAR_ROW");
    if (!rst_q && (kind_started || state[S_ISSUE]) && job_kind !== job_kind_ref)
      $error("engine: job_kind differs from the sequencer's job_kind_ref");
    if (!rst_q && !busy && (result_commit || (command_waiting && command_count != '0)))
      $error("engine: busy is low while a command or its result is on its way");
    if (!rst_q && reinsert_waiting != (reinsert != '0))
      $error("engine: reinsert_waiting differs from the reinsert flags");
    if (!rst_q && state[S_IDLE] && start_command
        && (command_count == '0 || result_count + 6'(result_commit) >= 6'd32))
      $error("engine: a command starts without a command or without result room");
    if (!rst_q && job_grant && load_entry != '0)
      $error("engine: the job entry is still to be loaded at its grant");
    if (!rst_q && (load_entry & LOAD_MOVER) != '0 && load_mover != '0)
      $error("engine: the job entry takes the mover while the mover is loaded");
    if (!rst_q && state[S_COMMIT] && load_result != '0)
      $error("engine: the result entry is still to be loaded in S_COMMIT");
    if (!rst_q && state[S_CLEAN]
        && {clean_any, clean_bank, clean_pick} != {mask_first0[4] || mask_first1[4], !mask_first0[4],
                                                   mask_first0[4] ? mask_first0[3:0] : mask_first1[3:0]})
      $error("engine: the clean pick is stale in S_CLEAN");
  end

  // Scrub rows against timer ticks, from the state one cycle late. A tick
  // that meets a row owed and not started in its own cycle merges with it,
  // so at most one row is owed. A row must start only when one is owed,
  // and the idle engine with nothing else to start must start it.
  int unsigned scrub_ticks, scrub_starts, scrub_merged;
  logic        tick_before, idle_before, free_before, reset_before;

  always_ff @(posedge clk) begin
    automatic logic        started = idle_before && state[S_SCRUB_NEXT];
    automatic int unsigned owed    = scrub_ticks - scrub_starts - scrub_merged;
    tick_before  <= scrub_tick;
    idle_before  <= state[S_IDLE];
    free_before  <= state[S_IDLE] && ready && !start_reinsert && !start_command;
    reset_before <= rst_q;
    if (!reset_seen || rst_q || reset_before) begin
      scrub_ticks  <= 0;
      scrub_starts <= 0;
      scrub_merged <= 0;
    end else begin
      if (started && owed == 0)
        $error("engine: a scrub row starts with no timer tick owed (%0d ticks, %0d rows)",
               scrub_ticks, scrub_starts);
      if (free_before && owed != 0 && !started)
        $error("engine: a timer tick is owed and the idle engine starts no scrub row");
      scrub_ticks  <= scrub_ticks + 32'(tick_before);
      scrub_starts <= scrub_starts + 32'(started);
      scrub_merged <= scrub_merged + 32'(tick_before && owed != 0 && !started);
    end
  end
`endif

  always_comb begin
    case (result_word)
      4'd0:    result_write_data = {6'b0, op_word[5:4], op_word[3:0], result_status, op_word[31:16]};
      4'd1:    result_write_data = {8'b0, result_moves, result_location};
      default: result_write_data = result_entry[32*(int'(result_word)-2) +: 32];
    endcase
  end

endmodule
