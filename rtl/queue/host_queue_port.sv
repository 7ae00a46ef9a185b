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
  input  logic                    tx_ready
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
  (* ram_style = "distributed" *) logic       descriptor_ok   [DESCRIPTORS];

  logic [INDEX_BITS:0]     tail;
  logic [INDEX_BITS:0]     head;
  logic [INDEX_BITS:0]     used;
  logic                    release_frame;
  logic [7:0]              release_rows;
  logic [INDEX_BITS-1:0]   status_index;
  logic                    status_write;
  logic                    status_value;
  logic [INDEX_BITS-1:0]   status_index_q;
  logic                    status_write_q;
  logic                    status_value_q;

  always_ff @(posedge clk) begin
    status_write_q <= status_write && !rst_q;
    status_index_q <= status_index;
    status_value_q <= status_value;
    if (admit)
      descriptor_rows[tail[INDEX_BITS-1:0]] <= admit_rows;
    if (status_write_q)
      descriptor_ok[status_index_q] <= status_value_q;
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================
  logic [ADDRESS_BITS:0] alloc_next;

  assign alloc_next       = {1'b0, alloc_address} + (ADDRESS_BITS+1)'(admit_rows);
  assign tail_index       = tail[INDEX_BITS-1:0];
  assign descriptors_full = used[INDEX_BITS];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tail          <= '0;
      used          <= '0;
      alloc_address <= '0;
      free_rows     <= ADDRESS_BITS'(BUFFER_ROWS);
    end else begin
      if (admit) begin
        tail          <= tail + 1'b1;
        alloc_address <= (alloc_next >= (ADDRESS_BITS+1)'(BUFFER_ROWS))
                         ? ADDRESS_BITS'(alloc_next - (ADDRESS_BITS+1)'(BUFFER_ROWS))
                         : alloc_next[ADDRESS_BITS-1:0];
      end
      used      <= used + (INDEX_BITS+1)'(admit) - (INDEX_BITS+1)'(release_frame);
      free_rows <= free_rows
                   - (admit         ? ADDRESS_BITS'(admit_rows)   : '0)
                   + (release_frame ? ADDRESS_BITS'(release_rows) : '0);
    end
  end

  // ==========================================================================
  // Row writes
  // ==========================================================================
  // Round-robin over the writers with a row for this queue. The row is
  // copied in the next cycle, while the writer still holds it, into one
  // register stage in front of the RAM.
  logic [1:0]              row_pointer;
  logic [1:0]              row_choice;
  logic [1:0]              row_choice_q;
  logic                    row_any;
  logic                    row_any_q;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [71:0]             write_data;

  // Grant lines come straight from the requests and the pointer, which
  // keeps them shallow.
  always_comb begin
    logic [3:0] rotated;
    logic [3:0] first;
    rotated   = 4'({row_request, row_request} >> row_pointer);
    first[0]  = rotated[0];
    first[1]  = rotated[1] && !rotated[0];
    first[2]  = rotated[2] && !rotated[1] && !rotated[0];
    first[3]  = rotated[3] && !rotated[2] && !rotated[1] && !rotated[0];
    row_taken = 4'(({first, first} << row_pointer) >> 4);
  end

  assign row_any    = |row_request;
  assign row_choice = {row_taken[3] | row_taken[2], row_taken[3] | row_taken[1]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      row_pointer  <= '0;
      row_any_q    <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      row_any_q    <= row_any;
      write_enable <= row_any_q;
      if (row_any)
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
  // write itself is registered.
  always_comb begin
    status_taken = '0;
    status_index = writer_index[0];
    status_value = status_ok[0];
    for (int p = 3; p >= 0; p--) begin
      if (status_request[p]) begin
        status_taken = '0;
        status_taken[p] = 1'b1;
        status_index = writer_index[p];
        status_value = status_ok[p];
      end
    end
  end

  assign status_write = |status_request;

  // ==========================================================================
  // Buffer
  // ==========================================================================
  // Three banks of 512 rows, each captured in its own register. The EBR
  // output arrives about 5 ns after the clock, which leaves no time for the
  // bank multiplexer in the same cycle. Captures of banks not read are
  // cleared, so the banks are merged with an OR.
  localparam int BANK_ROWS = 512;
  localparam int BANKS     = BUFFER_ROWS / BANK_ROWS;
  localparam int BANK_BITS = ADDRESS_BITS - 9;

  logic [BANKS-1:0]        read_enable_bank;
  logic [8:0]              read_address;
  logic [71:0]             bank_data    [BANKS];
  logic [71:0]             capture      [BANKS];
  logic [BANKS-1:0]        read_bank;
  logic [71:0]             read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sdp_ram #(
      .WIDTH (72),
      .DEPTH (BANK_ROWS)
    ) u_ram (
      .clk           (clk),
      .write_enable  (write_enable && write_address[ADDRESS_BITS-1:9] == BANK_BITS'(bank)),
      .write_address (write_address[8:0]),
      .write_data    (write_data),
      .read_enable   (read_enable_bank[bank]),
      .read_address  (read_address),
      .read_data     (bank_data[bank])
    );

    always_ff @(posedge clk) begin
      read_bank[bank] <= read_enable_bank[bank];
      if (read_bank[bank])
        capture[bank] <= bank_data[bank];
      else
        capture[bank] <= '0;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < BANKS; bank++)
      read_data = read_data | capture[bank];
  end

  // ==========================================================================
  // Head snapshot
  // ==========================================================================
  // The head frame's state is registered once, so every decision of the
  // reader sees it one cycle late. After the head moves, the reader waits a
  // cycle for a fresh copy.
  logic [3:0] head_match;
  logic [7:0] head_written;
  logic       snap_fresh;
  logic       snap_present;
  logic       snap_known;
  logic       snap_ok;
  logic [7:0] snap_rows;
  logic [7:0] snap_limit;

  for (genvar p = 0; p < 4; p++) begin : g_match
    assign head_match[p] = writer_busy[p] && writer_queue[p] == 2'(QUEUE)
                           && writer_index[p] == head[INDEX_BITS-1:0];
  end

  always_comb begin
    head_written = '0;
    for (int p = 0; p < 4; p++)
      if (head_match[p])
        head_written = head_written | writer_written[p];
  end

  always_ff @(posedge clk) begin
    snap_present <= head != tail;
    snap_known   <= !(|head_match);
    snap_ok      <= descriptor_ok[head[INDEX_BITS-1:0]];
    snap_rows    <= descriptor_rows[head[INDEX_BITS-1:0]];
    snap_limit   <= (|head_match) ? head_written : descriptor_rows[head[INDEX_BITS-1:0]];
    snap_fresh   <= !release_frame && !rst_q;
  end

  // ==========================================================================
  // Port down
  // ==========================================================================
  // While the port is down every queued frame is dropped. The tail seen last
  // while down marks the frames still to drop once it is back up.
  // The decision is registered like the head snapshot and so matches it.
  logic                up_q;
  logic                flush_active;
  logic [INDEX_BITS:0] flush_mark;
  logic                drop_head;

  always_ff @(posedge clk) begin
    up_q <= host_up;
    if (rst_q) begin
      flush_active <= 1'b0;
      drop_head    <= 1'b0;
    end else begin
      flush_active <= !up_q || (flush_active && head != flush_mark);
      drop_head    <= !up_q || (flush_active && head != flush_mark);
    end
    if (!up_q)
      flush_mark <= tail;
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  // Captured rows go into a two-row prefetch FIFO. Rows past the LAST word
  // can be prefetched, and the FIFO is cleared when the frame ends.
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
  logic [71:0]             prefetch [2];
  logic [1:0]              prefetch_last [2];
  logic                    prefetch_head;
  logic                    prefetch_tail;
  logic [1:0]              prefetch_count;
  logic                    in_flight;
  logic                    captured;
  logic                    half;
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
  logic                    issue;
  logic                    frame_end;
  logic                    force_end;
  logic                    clear;
  logic [ADDRESS_BITS:0]   base_next;

  assign row          = prefetch[prefetch_head];
  assign current      = half ? row[71:36] : row[35:0];
  assign current_last = prefetch_last[prefetch_head][half];
  assign output_free  = !tx_valid || tx_ready;

  // head frame start: discard a bad or dropped frame, else cut through
  assign start = read_state == READ_IDLE && snap_fresh && snap_present
                 && !drop_head && !(snap_known && !snap_ok) && snap_limit != 0;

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

  always_ff @(posedge clk) begin
    row_ok_now  <= read_row < snap_limit;
    row_ok_next <= (start ? 8'd1 : read_row + 8'd1) < snap_limit;
  end

  assign row_ok = in_flight ? row_ok_next : row_ok_now;

  assign issue_next = read_state == READ_SEND && !reading_done && up_q && !status_next && row_ok
                      && 3'(prefetch_count) + 3'(in_flight) + 3'(captured) < 3'd2;
  assign issue      = start || issue_next;

  // bank enables from one-hot registers, off the address multiplexer
  assign read_enable_bank = (start ? base_bank : '0) | (issue_next ? next_bank : '0);
  assign read_address     = start ? base[8:0] : next_address[8:0];
  assign address_after    = (next_address == ADDRESS_BITS'(BUFFER_ROWS - 1)) ? '0 : next_address + 1'b1;
  assign base_next    = {1'b0, base} + (ADDRESS_BITS+1)'(snap_rows);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_state     <= READ_IDLE;
      head           <= '0;
      base           <= '0;
      prefetch_head  <= 1'b0;
      prefetch_tail  <= 1'b0;
      prefetch_count <= '0;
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
        prefetch_head  <= 1'b0;
        prefetch_tail  <= 1'b0;
        prefetch_count <= '0;
      end else begin
        if (captured)
          prefetch_tail <= !prefetch_tail;
        if (pop)
          prefetch_head <= !prefetch_head;
        prefetch_count <= prefetch_count + 2'(captured) - 2'(pop);
      end
      if (pop || clear || start)
        half <= 1'b0;
      else if (take)
        half <= 1'b1;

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

endmodule
