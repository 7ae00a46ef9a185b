// ----------------------------------------------------------------------------
// host_queue_port.sv : one host queue, ring buffer and cut-through reader
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module host_queue_port
  import vtep_pkg::*;
#(
  parameter int QUEUE        = 0,
  parameter int BUFFER_ROWS  = 1536,
  parameter int ADDRESS_BITS = 11,
  parameter int INDEX_BITS   = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    host_up,

  // admission
  input  logic                    admit,
  input  logic [7:0]              admit_rows,
  input  logic [2:0]              admit_tail,
  output logic [INDEX_BITS-1:0]   tail_index,
  output logic [ADDRESS_BITS-1:0] alloc_address,
  output logic [ADDRESS_BITS-1:0] free_rows,
  output logic                    descriptors_full,

  // writers
  input  logic [3:0]              writer_busy,
  input  logic [1:0]              writer_queue   [4],
  input  logic [INDEX_BITS-1:0]   writer_index   [4],
  input  logic [7:0]              writer_written [4],
  input  logic [3:0]              row_request,
  input  logic [71:0]             row_data       [4],
  input  logic [ADDRESS_BITS-1:0] row_address    [4],
  output logic [3:0]              row_taken,
  input  logic [3:0]              status_request,
  input  logic [3:0]              status_ok,
  output logic [3:0]              status_taken,

  // transmit FIFO
  output stream_word_t            tx_word,
  output logic                    tx_valid,
  input  logic                    tx_ready,

  // good frames that did not leave whole
  output logic                    discard,
  output logic [10:0]             discard_bytes
);

  localparam int DESCRIPTORS = 1 << INDEX_BITS;

  (* keep *) logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  // Reservation and status of each admitted frame, in distributed RAM with
  // one write port each. Completion is not stored, because a frame is
  // complete once no writer holds its index.
  (* ram_style = "distributed" *) logic [7:0] descriptor_rows [DESCRIPTORS];
  (* ram_style = "distributed" *) logic [2:0] descriptor_tail [DESCRIPTORS];
  (* ram_style = "distributed" *) logic       descriptor_ok   [DESCRIPTORS];

  logic [INDEX_BITS:0]     tail;
  logic [INDEX_BITS:0]     head;
  logic [INDEX_BITS:0]     used;
  logic                    release_frame;
  logic [7:0]              release_rows;
  logic [INDEX_BITS-1:0]   status_index;
  logic                    status_value;
  logic [3:0]              status_pick;
  logic [INDEX_BITS-1:0]   status_index_q;
  logic                    status_write_q;
  logic                    status_value_q;

  always_ff @(posedge clk) begin
    if (admit) begin
      descriptor_rows[tail[INDEX_BITS-1:0]] <= admit_rows;
      descriptor_tail[tail[INDEX_BITS-1:0]] <= admit_tail;
    end
    if (status_write_q)
      descriptor_ok[status_index_q] <= status_value_q;
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // A released frame's rows and descriptor return a cycle after the
  // release, which keeps the reader's decision off the adders. Admission
  // sees a little less room for that cycle.
  logic [ADDRESS_BITS:0] alloc_next;
  logic                  released;
  logic [7:0]            released_rows;

  assign alloc_next       = {1'b0, alloc_address} + (ADDRESS_BITS+1)'(admit_rows);
  assign tail_index       = tail[INDEX_BITS-1:0];
  assign descriptors_full = used[INDEX_BITS];

  always_ff @(posedge clk) begin
    released_rows <= release_rows;
    if (rst_q) begin
      tail          <= '0;
      used          <= '0;
      alloc_address <= '0;
      free_rows     <= ADDRESS_BITS'(BUFFER_ROWS);
      released      <= 1'b0;
    end else begin
      released <= release_frame;
      if (admit) begin
        tail          <= tail + 1'b1;
        alloc_address <= (alloc_next >= (ADDRESS_BITS+1)'(BUFFER_ROWS))
                         ? ADDRESS_BITS'(alloc_next - (ADDRESS_BITS+1)'(BUFFER_ROWS))
                         : alloc_next[ADDRESS_BITS-1:0];
      end
      used      <= used + (INDEX_BITS+1)'(admit) - (INDEX_BITS+1)'(released);
      free_rows <= free_rows
                   - (admit    ? ADDRESS_BITS'(admit_rows)    : '0)
                   + (released ? ADDRESS_BITS'(released_rows) : '0);
    end
  end

  // ==========================================================================
  // Row writes
  // ==========================================================================
  // The grant is registered from the requests of the cycle before, and the
  // row is copied at the end of the cycle in which the grant is seen, while
  // the writer still holds it. A writer just served still shows its old
  // request, so it is left out for one cycle. A writer makes at most one
  // row every two cycles, so this costs nothing.
  logic [3:0]              row_open;
  logic [3:0]              row_pick;
  logic [1:0]              row_pointer;
  logic [1:0]              row_choice;
  logic [1:0]              row_choice_q;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [71:0]             write_data;

  assign row_open = row_request & ~row_taken;

  always_comb begin
    logic [3:0] rotated;
    logic [3:0] first;
    rotated  = 4'({row_open, row_open} >> row_pointer);
    first[0] = rotated[0];
    first[1] = rotated[1] && !rotated[0];
    first[2] = rotated[2] && !rotated[1] && !rotated[0];
    first[3] = rotated[3] && !rotated[2] && !rotated[1] && !rotated[0];
    row_pick = 4'(({first, first} << row_pointer) >> 4);
  end

  assign row_choice = {row_pick[3] | row_pick[2], row_pick[3] | row_pick[1]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      row_taken    <= '0;
      row_pointer  <= '0;
      write_enable <= 1'b0;
    end else begin
      row_taken    <= row_pick;
      write_enable <= |row_taken;
      if (|row_open)
        row_pointer <= row_choice + 2'd1;
    end
    row_choice_q  <= row_choice;
    write_address <= row_address[row_choice_q];
    write_data    <= row_data[row_choice_q];
  end

  // ==========================================================================
  // Status writes
  // ==========================================================================
  // Fixed priority is enough, because a writer asks once per frame. The
  // grant is registered like the row grant, and the descriptor is written
  // at the edge that ends the grant cycle, when the writer stops being busy.
  always_comb begin
    status_pick  = '0;
    status_index = writer_index[0];
    status_value = status_ok[0];
    for (int p = 3; p >= 0; p--) begin
      if (status_request[p] && !status_taken[p]) begin
        status_pick    = '0;
        status_pick[p] = 1'b1;
        status_index   = writer_index[p];
        status_value   = status_ok[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      status_taken   <= '0;
      status_write_q <= 1'b0;
    end else begin
      status_taken   <= status_pick;
      status_write_q <= |status_pick;
    end
    status_index_q <= status_index;
    status_value_q <= status_value;
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================
  // Three banks of 512 rows. Each EBR output register takes the array's
  // clock-to-output delay, and the bank multiplexer sits behind it, so a
  // row reaches read_data two cycles after its read. The banks are kept as
  // separate RAMs with their own read enables, because the static placer
  // left the EBRs of one 1,536-row RAM, whose tiles share every input,
  // overlapping and never finished.
  localparam int BANK_ROWS = 512;
  localparam int BANKS     = BUFFER_ROWS / BANK_ROWS;
  localparam int BANK_BITS = ADDRESS_BITS - 9;

  logic                    issue;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [BANKS-1:0]        read_enable_bank;
  logic [BANKS-1:0]        read_bank;
  logic [BANKS-1:0]        output_bank;
  logic [71:0]             bank_data [BANKS];
  logic [71:0]             read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ebr_ram #(
      .WIDTH (72),
      .DEPTH (BANK_ROWS)
    ) u_ram (
      .write_clk     (clk),
      .write_enable  (write_enable && write_address[ADDRESS_BITS-1:9] == BANK_BITS'(bank)),
      .write_address (write_address[8:0]),
      .write_data    (write_data),
      .read_clk      (clk),
      .read_enable   (read_enable_bank[bank]),
      .read_address  (read_address[8:0]),
      .output_enable (1'b1),
      .read_data     (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_bank   <= read_enable_bank;
    output_bank <= read_bank;
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (output_bank[bank])
        read_data = read_data | bank_data[bank];
  end

  // ==========================================================================
  // Head snapshot
  // ==========================================================================
  // The head frame's state is sampled in one cycle (look) and decided on in
  // the next (snap), so every decision of the reader sees it two cycles
  // late. Both stages take their inputs from the same cycle, so the head,
  // tail, writer state and descriptor always agree. After the head moves,
  // the reader waits two cycles for a fresh copy.
  logic       look_present;
  logic [3:0] look_match;
  logic [7:0] look_written [4];
  logic       look_ok;
  logic [7:0] look_rows;
  logic [2:0] look_tail;
  logic       look_drop;
  logic [7:0] head_written;
  logic       release_q;
  logic       snap_fresh;
  logic       snap_present;
  logic       snap_known;
  logic       snap_ok;
  logic [7:0] snap_rows;
  logic [2:0] snap_tail;
  logic [7:0] snap_limit;
  logic       snap_any;
  logic       drop_head;

  // While the port is down every queued frame is dropped. The tail seen
  // last while down marks the frames still to drop once it is back up.
  logic                up_q;
  logic                flush_active;
  logic [INDEX_BITS:0] flush_mark;

  always_ff @(posedge clk) begin
    up_q <= host_up;
    if (rst_q)
      flush_active <= 1'b0;
    else
      flush_active <= !up_q || (flush_active && head != flush_mark);
    if (!up_q)
      flush_mark <= tail;
  end

  always_ff @(posedge clk) begin
    look_present <= head != tail;
    for (int p = 0; p < 4; p++) begin
      look_match[p]   <= writer_busy[p] && writer_queue[p] == 2'(QUEUE)
                         && writer_index[p] == head[INDEX_BITS-1:0];
      look_written[p] <= writer_written[p];
    end
    look_ok   <= descriptor_ok[head[INDEX_BITS-1:0]];
    look_rows <= descriptor_rows[head[INDEX_BITS-1:0]];
    look_tail <= descriptor_tail[head[INDEX_BITS-1:0]];
    look_drop <= !up_q || (flush_active && head != flush_mark);
  end

  always_comb begin
    head_written = '0;
    for (int p = 0; p < 4; p++)
      if (look_match[p])
        head_written = head_written | look_written[p];
  end

  always_ff @(posedge clk) begin
    snap_present <= look_present;
    snap_known   <= !(|look_match);
    snap_ok      <= look_ok;
    snap_rows    <= look_rows;
    snap_tail    <= look_tail;
    snap_limit   <= (|look_match) ? head_written : look_rows;
    snap_any     <= (|look_match) ? head_written != '0 : look_rows != '0;
    release_q    <= release_frame || rst_q;
    snap_fresh   <= !release_frame && !release_q && !rst_q;
    if (rst_q)
      drop_head <= 1'b0;
    else
      drop_head <= look_drop;
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  // Rows read go into a prefetch FIFO of three, which covers the five
  // cycles from a read to the pop of its row at one word a cycle. Rows past
  // the LAST word can be prefetched, and the FIFO is cleared when the frame
  // ends.
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SEND,
    READ_DRAIN
  } read_state_t;

  read_state_t             read_state;
  logic [7:0]              read_row;
  logic [ADDRESS_BITS-1:0] base;
  logic [ADDRESS_BITS-1:0] next_address;
  logic [ADDRESS_BITS-1:0] base_second;
  logic [BANKS-1:0]        base_bank;
  logic [BANKS-1:0]        base_second_bank;
  logic [BANKS-1:0]        next_bank;
  logic                    issue_next;
  logic [ADDRESS_BITS-1:0] address_after;
  (* ram_style = "logic" *)
  logic [71:0]             prefetch [3];
  logic [1:0]              prefetch_last [3];
  (* keep *) logic [1:0]   prefetch_head;
  logic [1:0]              prefetch_tail;
  logic [1:0]              prefetch_count;
  logic                    in_flight;
  logic                    captured;
  (* keep *) logic         half;
  logic                    reading_done;
  logic                    status_next;
  logic                    forced_bad;

  logic [71:0]             row;
  stream_word_t            current;
  logic                    current_last;
  logic                    output_free;
  logic                    take;
  logic                    pop;
  logic                    start;
  logic                    frame_end;
  logic                    force_end;
  logic                    clear;
  logic [ADDRESS_BITS:0]   base_next;

  // The word multiplexer takes kept copies of the head and half registers,
  // so that the originals stay by the take logic while the copies follow
  // the prefetch rows, which can lie far from the port. The originals are
  // kept too, because synthesis otherwise folds each into its copy.
  (* keep *) logic [1:0] head_data;
  (* keep *) logic       half_data;

  assign row          = prefetch[head_data];
  assign current      = half_data ? row[71:36] : row[35:0];
  assign current_last = prefetch_last[prefetch_head][half];
  assign output_free  = !tx_valid || tx_ready;

  // head frame start: discard a bad or dropped frame, else cut through
  assign start = read_state == READ_IDLE && snap_fresh && snap_present
                 && !drop_head && !(snap_known && !snap_ok) && snap_any;

  assign release_rows  = snap_rows;
  assign release_frame = (read_state == READ_IDLE && snap_fresh && snap_present && snap_known
                          && (drop_head || !snap_ok))
                      || (read_state == READ_DRAIN && snap_known)
                      || (frame_end && snap_known);

  // FCS hold: the LAST word waits for the frame's status
  assign take      = read_state == READ_SEND && output_free && !status_next && up_q
                     && prefetch_count != '0 && (!current_last || snap_known);
  assign pop       = take && (half || current_last);
  assign frame_end = read_state == READ_SEND && output_free && status_next;
  assign force_end = read_state == READ_SEND && output_free && !status_next && !up_q;
  assign clear     = frame_end || force_end;

  // The row limit is compared a cycle ahead for the row now due and the
  // one after it, which keeps the carry chain off the EBR enable. A row
  // read after the LAST row lies inside the reservation and is dropped with
  // the FIFO.
  logic row_ok;
  logic row_ok_now;
  logic row_ok_next;

  // The start case compares with 1 by an OR, so that start selects between
  // two finished results instead of feeding the carry chain.
  always_ff @(posedge clk) begin
    row_ok_now  <= read_row < snap_limit;
    row_ok_next <= start ? |snap_limit[7:1] : read_row + 8'd1 < snap_limit;
  end

  assign row_ok = in_flight ? row_ok_next : row_ok_now;

  assign issue_next = read_state == READ_SEND && !reading_done && up_q && !status_next && row_ok
                      && 3'(prefetch_count) + 3'(in_flight) + 3'(captured) < 3'd3;
  assign issue      = start || issue_next;

  // bank enables from one-hot registers, off the address multiplexer
  assign read_enable_bank = (start ? base_bank : '0) | (issue_next ? next_bank : '0);
  assign read_address     = start ? base : next_address;
  assign address_after    = (next_address == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : next_address + 1'b1;
  assign base_next    = {1'b0, base} + (ADDRESS_BITS+1)'(snap_rows);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_state     <= READ_IDLE;
      head           <= '0;
      base           <= '0;
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
      head_data      <= '0;
      in_flight      <= 1'b0;
      captured       <= 1'b0;
      status_next    <= 1'b0;
      tx_valid       <= 1'b0;
    end else begin
      // frame release
      if (release_frame) begin
        head <= head + 1'b1;
        base <= (base_next >= (ADDRESS_BITS+1)'(BUFFER_ROWS))
                ? ADDRESS_BITS'(base_next - (ADDRESS_BITS+1)'(BUFFER_ROWS))
                : base_next[ADDRESS_BITS-1:0];
      end

      // read issue
      in_flight <= issue;
      captured  <= in_flight && !clear;
      if (start) begin
        read_row     <= 8'd1;
        next_address <= base_second;
        next_bank    <= base_second_bank;
      end else if (issue) begin
        read_row     <= read_row + 8'd1;
        next_address <= address_after;
        for (int bank = 0; bank < BANKS; bank++)
          next_bank[bank] <= address_after[ADDRESS_BITS-1:9] == BANK_BITS'(bank);
      end

      // prefetch FIFO
      if (clear) begin
        prefetch_head  <= '0;
        prefetch_tail  <= '0;
        prefetch_count <= '0;
        head_data      <= '0;
      end else begin
        if (captured)
          prefetch_tail <= (prefetch_tail == 2'd2) ? 2'd0 : prefetch_tail + 2'd1;
        if (pop)
          prefetch_head <= (prefetch_head == 2'd2) ? 2'd0 : prefetch_head + 2'd1;
        if (pop)
          head_data <= (prefetch_head == 2'd2) ? 2'd0 : prefetch_head + 2'd1;
        prefetch_count <= prefetch_count + 2'(captured) - 2'(pop);
      end
      if (pop || clear || start) begin
        half      <= 1'b0;
        half_data <= 1'b0;
      end else if (take) begin
        half      <= 1'b1;
        half_data <= 1'b1;
      end

      if (start) begin
        read_state   <= READ_SEND;
        reading_done <= 1'b0;
        forced_bad   <= 1'b0;
      end

      // output word
      if (frame_end) begin
        tx_valid    <= 1'b1;
        status_next <= 1'b0;
        read_state  <= snap_known ? READ_IDLE : READ_DRAIN;
      end else if (force_end) begin
        // port went down inside the frame: end it now with a bad status
        tx_valid     <= 1'b1;
        status_next  <= 1'b1;
        forced_bad   <= 1'b1;
        reading_done <= 1'b1;
      end else if (take) begin
        tx_valid <= 1'b1;
        if (current_last) begin
          status_next  <= 1'b1;
          reading_done <= 1'b1;
        end
      end else if (output_free)
        tx_valid <= 1'b0;

      if (read_state == READ_DRAIN && snap_known)
        read_state <= READ_IDLE;
    end
  end

  // data path
  always_ff @(posedge clk) begin
    base_second <= (base == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : base + 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      base_bank[bank]        <= base[ADDRESS_BITS-1:9] == BANK_BITS'(bank);
      base_second_bank[bank] <= ((base == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : base + 1'b1)
                                >> 9 == ADDRESS_BITS'(bank);
    end

    // LAST flags decoded on the way in, to keep them off the take path
    if (captured && !clear) begin
      prefetch[prefetch_tail]      <= read_data;
      prefetch_last[prefetch_tail] <= {read_data[71:70] == KIND_LAST, read_data[35:34] == KIND_LAST};
    end

    if (frame_end) begin
      tx_word.kind       <= KIND_STATUS;
      tx_word.last_bytes <= 2'd0;
      tx_word.data       <= 32'(snap_ok && !forced_bad && up_q) << ST_OK;
    end else if (force_end) begin
      tx_word.kind       <= KIND_LAST;
      tx_word.last_bytes <= 2'd0;
      tx_word.data       <= '0;
    end else if (take)
      tx_word <= current;
  end

  // ==========================================================================
  // Discard count
  // ==========================================================================
  // A frame with a good status counts when it is released without having
  // been sent with that status. Frames with a bad status are never counted
  // here, because their tenant or port did not count them as passed.
  logic sent_good;

  assign sent_good = frame_end && snap_ok && !forced_bad && up_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      discard <= 1'b0;
    else
      discard <= release_frame && snap_ok && !sent_good;
    discard_bytes <= {snap_rows - 8'd1, 3'b000} + ((snap_tail == 3'd0) ? 11'd8 : 11'(snap_tail));
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Multicycle checks
  // ==========================================================================
  // Writer counts and completion reach the reader only through the snapshot,
  // two cycles late. The row and status writes behind them must have landed
  // by then, or the reader would send a stale row or a stale status.
  logic row_stored    [BUFFER_ROWS];
  logic status_stored [DESCRIPTORS];
  logic look_stored;
  logic snap_stored;
  logic copies_reset;
  logic copies_set;

  initial begin
    copies_reset = 1'b0;
    copies_set   = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      for (int n = 0; n < 256; n++)
        if (n < int'(admit_rows))
          row_stored[(int'(alloc_address) + n) % BUFFER_ROWS] <= 1'b0;
      status_stored[tail[INDEX_BITS-1:0]] <= 1'b0;
    end
    if (write_enable)
      row_stored[write_address] <= 1'b1;
    if (status_write_q)
      status_stored[status_index_q] <= 1'b1;

    look_stored <= status_stored[head[INDEX_BITS-1:0]];
    snap_stored <= look_stored;

    copies_reset <= copies_reset || rst_q;
    copies_set   <= copies_reset && !rst_q && (copies_set || start);
    if (copies_set && (half_data !== half || head_data !== prefetch_head))
      $error("host_queue_port %m: a word select copy differs from its original");

    if (!rst_q && issue && !snap_known && !row_stored[read_address])
      $error("host_queue_port %m: row %0d read before it was written", read_address);
    if (!rst_q && snap_fresh && snap_present && snap_known && !snap_stored)
      $error("host_queue_port %m: frame %0d seen complete before its status", head);
  end
`endif

endmodule
