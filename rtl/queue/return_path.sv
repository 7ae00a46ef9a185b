// ----------------------------------------------------------------------------
// return_path.sv : host receive to network transmit frame forwarder
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module return_path
  import vtep_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_global,
  input  logic         net_up,

  // host port receive FIFO
  input  stream_word_t rx_word,
  input  logic         rx_valid,
  output logic         rx_ready,

  // network port transmit FIFO
  output stream_word_t tx_word,
  output logic         tx_valid,
  input  logic         tx_ready,

  output logic         drop
);

  localparam int DEPTH       = 1024;
  localparam int POINTER     = 10;
  localparam int ROOM        = 501;   // 2,000 bytes and a status word
  localparam int START_WORDS = 16;

  (* keep *) logic rst_q;
  (* keep *) logic rst_global_q;
  logic up_q;

  always_ff @(posedge clk) begin
    rst_q        <= rst;
    rst_global_q <= rst_global;
    up_q         <= net_up;
  end

  // ==========================================================================
  // Input stage beside the buffer
  // ==========================================================================
  // The host stream arrives from a stage at the host port, across the
  // device, so it is registered once more here before it reaches the write
  // decision. Like the far stage, this one takes only the global reset, so
  // a core reset never drops a word of the host stream. The status flag is
  // decoded on the way in and registered beside the word, so the write
  // decision takes a flip-flop of its own and not the word's kind bits,
  // which load the buffer's data register.
  stream_word_t near_word;
  logic         near_status;
  logic         near_valid;
  logic         near_ready;

  stream_slice #(.WIDTH($bits(stream_word_t) + 1)) u_near_slice (
    .clk       (clk),
    .rst       (rst_global),
    .in_data   ({rx_word.kind == KIND_STATUS, rx_word}),
    .in_valid  (rx_valid),
    .in_ready  (rx_ready),
    .out_data  ({near_status, near_word}),
    .out_valid (near_valid),
    .out_ready (near_ready)
  );

  // ==========================================================================
  // Buffer
  // ==========================================================================
  logic               store;
  logic               store_status;
  logic               write_enable;
  logic [POINTER-1:0] write_pointer;
  stream_word_t       write_word;
  (* keep *) logic    read_enable;
  (* keep *) logic    ram_read_enable;
  logic [POINTER-1:0] read_pointer;
  stream_word_t       read_data;
  logic [POINTER:0]   used;
  logic [POINTER:0]   complete;
  logic               status_written;
  logic               status_sent;
  logic               room;
  logic               full;
  logic               take_q;   // take and status_sent one cycle late
  logic               sent_q;
  logic [1:0]         in_flight;

  // The accepted word, its write enable and its status flag are registered,
  // so a word is written a cycle after it is accepted, and the write
  // decision drives no EBR input and no count.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_enable   <= 1'b0;
      status_written <= 1'b0;
    end else begin
      write_enable   <= store;
      status_written <= store_status;
    end
    write_word <= near_word;
  end

  // The buffer is two 18-bit halves of one tile each. As one memory of two
  // 36-bit tiles, which differ only in their row, the static placer kept
  // both tiles on one site for over 6,000 iterations.
  for (genvar half = 0; half < 2; half++) begin : g_buffer
    ebr_ram #(
      .WIDTH (18),
      .DEPTH (DEPTH)
    ) u_ram (
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (write_pointer),
      .write_data    (write_word[18*half +: 18]),
      .read_clk      (clk),
      .read_enable   (ram_read_enable),
      .read_address  (read_pointer),
      .output_enable (1'b1),
      .read_data     (read_data[18*half +: 18])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      complete      <= '0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;
      if (read_enable)
        read_pointer <= read_pointer + 1'b1;
      used     <= used + (POINTER+1)'(write_enable) - (POINTER+1)'(read_enable);
      complete <= complete + (POINTER+1)'(status_written) - (POINTER+1)'(sent_q);
    end
  end

  // Room and full are taken on the occupancy, the words in the buffer and
  // the one being written (used + write_enable), so the word in flight is
  // counted before it reaches used. Each flag comes from compares of the
  // occupancy in the cycle before, chosen by its change since (this cycle's
  // write less the last cycle's read), which keeps the count's carry chain
  // off the write decision.
  localparam int LIMIT = DEPTH - ROOM;

  logic [3:0] room_used;    // used at most LIMIT + 1 down to LIMIT - 2
  logic [2:0] full_used;    // used equal to DEPTH down to DEPTH - 2
  logic [2:0] room_after;   // the occupancy rose, stayed or fell by one
  logic [1:0] full_after;
  logic       rose;
  logic       fell;

  assign room_used = {used <= (POINTER+1)'(LIMIT + 1), used <= (POINTER+1)'(LIMIT),
                      used <= (POINTER+1)'(LIMIT - 1), used <= (POINTER+1)'(LIMIT - 2)};
  assign full_used = {used == (POINTER+1)'(DEPTH), used == (POINTER+1)'(DEPTH - 1),
                      used == (POINTER+1)'(DEPTH - 2)};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      room_after <= '1;
      full_after <= '0;
    end else begin
      room_after <= write_enable ? room_used[2:0] : room_used[3:1];
      full_after <= write_enable ? full_used[1:0] : full_used[2:1];
    end
  end

  // in_flight[0] is the read enable of the cycle before
  assign rose = write_enable && !in_flight[0];
  assign fell = in_flight[0] && !write_enable;
  assign room = rose ? room_after[0] : fell ? room_after[2] : room_after[1];
  assign full = rose ? full_after[0] : !fell && full_after[1];

  // ==========================================================================
  // Input
  // ==========================================================================
  // A frame is admitted or discarded whole at its first word. A stray status
  // word between frames is discarded without a drop.
  typedef enum logic [1:0] {
    IN_IDLE,
    IN_PASS,
    IN_DISCARD
  } in_state_t;

  in_state_t in_state;
  logic      accept;
  logic      first;
  logic      admit;
  logic      host_open;

  assign near_ready = !rst_q && (in_state != IN_PASS || !full);
  assign accept     = near_valid && near_ready;
  assign first      = accept && in_state == IN_IDLE && !near_status;
  assign admit      = first && up_q && room;

  assign store        = accept && (in_state == IN_PASS || admit);
  assign store_status = store && near_status;

  // The host stream and its input stage keep running through a core reset,
  // so a frame cut by one continues after it. host_open follows the stream
  // under the global reset alone, and the rest of a cut frame is discarded
  // without a drop. Its start has been ended with a transmit error by the
  // network port, or was never sent.
  always_ff @(posedge clk) begin
    if (rst_global_q)
      host_open <= 1'b0;
    else if (accept)
      host_open <= !near_status;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_state <= host_open ? IN_DISCARD : IN_IDLE;
      drop     <= 1'b0;
    end else begin
      drop <= first && !admit;
      if (first)
        in_state <= admit ? IN_PASS : IN_DISCARD;
      else if (accept && near_status)
        in_state <= IN_IDLE;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  // A read reaches read_data two cycles later, from the EBR output register,
  // and goes straight into a four-word prefetch FIFO. Every decision looks
  // only at that FIFO. claimed counts its words and the reads in flight, so
  // a read is issued only when its word has a place. Prefetch runs across
  // frame boundaries. The start rule counts every held word, which at a
  // boundary all belong to the next frame or later ones.
  localparam int PREFETCH = 4;

  typedef enum logic {
    OUT_IDLE,
    OUT_SEND
  } out_state_t;

  out_state_t       out_state;
  stream_word_t     prefetch      [PREFETCH];
  logic [3:0]       prefetch_last;
  logic [1:0]       prefetch_head;
  logic [1:0]       prefetch_tail;
  logic [2:0]       prefetch_count;
  logic [2:0]       claimed;
  logic [2:0]       claimed_next;
  logic             used_many;
  logic             used_one;
  logic             reading_next;
  logic [POINTER:0] held;
  logic             head_last;
  logic             output_free;
  logic             start;
  logic             take;
  stream_word_t     send_word;
  logic             send_valid;
  logic             send_ready;

  assign head_last   = prefetch_last[prefetch_head];
  assign output_free = !send_valid || send_ready;

  // held and complete lie beside the buffer's write side, far from the
  // output logic, so they take the output's take and status flags one
  // cycle late, from registers between the two. In that cycle each is one
  // above the true count, and the start rule subtracts the late flag, so it
  // starts a frame in the same cycle as with the true counts. take and
  // status_sent are zero in OUT_IDLE, so only the first cycle of OUT_IDLE
  // sees a late flag.
  assign start = out_state == OUT_IDLE
                 && (held >= (POINTER+1)'(START_WORDS + 1)
                     || (held == (POINTER+1)'(START_WORDS) && !take_q)
                     || complete != (POINTER+1)'(sent_q));

  // FCS hold: a LAST word leaves only with its status word right behind it,
  // held or arriving from the EBR in this cycle
  assign take  = out_state == OUT_SEND && output_free && prefetch_count != '0
                 && (!head_last || prefetch_count >= 3'd2 || in_flight[1]);

  assign status_sent = take && prefetch[prefetch_head].kind == KIND_STATUS;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_state      <= OUT_IDLE;
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
      claimed        <= '0;
      in_flight      <= '0;
      held           <= '0;
      take_q         <= 1'b0;
      sent_q         <= 1'b0;
      send_valid     <= 1'b0;
    end else begin
      if (start)
        out_state <= OUT_SEND;
      else if (status_sent)
        out_state <= OUT_IDLE;

      in_flight <= {in_flight[0], read_enable};
      if (in_flight[1])
        prefetch_tail <= prefetch_tail + 1'b1;
      if (take)
        prefetch_head <= prefetch_head + 1'b1;
      prefetch_count <= prefetch_count + 3'(in_flight[1]) - 3'(take);
      claimed        <= claimed_next;
      take_q         <= take;
      sent_q         <= status_sent;
      held           <= held + (POINTER+1)'(write_enable) - (POINTER+1)'(take_q);

      if (output_free)
        send_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight[1]) begin
      prefetch[prefetch_tail]      <= read_data;
      prefetch_last[prefetch_tail] <= read_data.kind == KIND_LAST;
    end
    if (take)
      send_word <= prefetch[prefetch_head];
  end

  // ==========================================================================
  // Read enable
  // ==========================================================================
  // The read enable comes from two registers, one beside the EBR and one
  // for the counters here, because the EBR may be placed across the device
  // and a gate of the read decision placed beside it fed the counters back
  // in the same cycle. Both load the value that used != 0 && !claimed[2]
  // takes in the next cycle, found from the changes of the two counts.
  assign used_many    = used[POINTER:1] != '0;
  assign used_one     = used == (POINTER+1)'(1);
  assign claimed_next = claimed + 3'(read_enable) - 3'(take);
  assign reading_next = (write_enable || used_many || (used_one && !read_enable))
                        && !claimed_next[2];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_enable     <= 1'b0;
      ram_read_enable <= 1'b0;
    end else begin
      read_enable     <= reading_next;
      ram_read_enable <= reading_next;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================
  // The network port lies across the device, so take loads only the local
  // send registers, and a stage that loads from registers alone, with a
  // registered in_ready, sits between them and the port. When the port
  // takes a LAST word, its STATUS word is still offered in the next cycle.
  stream_slice #(.WIDTH($bits(stream_word_t))) u_out_slice (
    .clk       (clk),
    .rst       (rst),
    .in_data   (send_word),
    .in_valid  (send_valid),
    .in_ready  (send_ready),
    .out_data  (tx_word),
    .out_valid (tx_valid),
    .out_ready (tx_ready)
  );

`ifndef SYNTHESIS
  // the true counts, taking each stored word, take and status_sent in their
  // own cycle
  logic [POINTER:0] held_ref;
  logic [POINTER:0] complete_ref;
  logic [POINTER:0] occupancy_ref;
  logic [POINTER:0] held_written;
  logic [POINTER:0] complete_written;
  logic             reset_seen;
  logic             checked;

  // the flags hold no value before the first reset
  initial reset_seen = 1'b0;

  assign checked          = reset_seen && !rst_q;
  assign held_written     = held_ref - (POINTER+1)'(write_enable);
  assign complete_written = complete_ref - (POINTER+1)'(status_written);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reset_seen    <= 1'b1;
      held_ref      <= '0;
      complete_ref  <= '0;
      occupancy_ref <= '0;
    end else begin
      held_ref      <= held_ref + (POINTER+1)'(store) - (POINTER+1)'(take);
      complete_ref  <= complete_ref + (POINTER+1)'(store_status)
                       - (POINTER+1)'(status_sent);
      occupancy_ref <= occupancy_ref + (POINTER+1)'(store) - (POINTER+1)'(read_enable);
    end
    if (checked && (held + (POINTER+1)'(write_enable) - (POINTER+1)'(take_q) != held_ref
                    || complete + (POINTER+1)'(status_written) - (POINTER+1)'(sent_q)
                       != complete_ref
                    || used + (POINTER+1)'(write_enable) != occupancy_ref))
      $error("return_path %m: a late count differs from its true count");
    if (checked && POINTER'(write_pointer - read_pointer) != POINTER'(used))
      $error("return_path %m: the buffer pointers differ from the used count");
    if (checked && (occupancy_ref > (POINTER+1)'(DEPTH)
                    || full != (occupancy_ref == (POINTER+1)'(DEPTH))
                    || room != (occupancy_ref <= (POINTER+1)'(LIMIT))))
      $error("return_path %m: full or room differs from the occupancy %0d", occupancy_ref);
    if (checked && start != (out_state == OUT_IDLE
                             && (held_written >= (POINTER+1)'(START_WORDS)
                                 || complete_written != '0)))
      $error("return_path %m: start differs from the rule on the true counts");
  end

  // both read enables against the rule on the counts of their own cycle
  logic primed;
  initial primed = 1'b0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    if (primed && ram_read_enable != read_enable)
      $error("return_path %m: the EBR read enable differs from its local copy");
    if (primed && !rst_q && read_enable != (used != '0 && !claimed[2]))
      $error("return_path %m: read_enable differs from used != 0 && !claimed[2]");
  end
`endif

endmodule
