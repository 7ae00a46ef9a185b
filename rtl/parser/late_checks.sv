// ----------------------------------------------------------------------------
// late_checks.sv : inner IPv6 extension chain and ND checks
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module late_checks
  import vtep_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [10:0]  length,
  input  logic [47:0]  source_mac,
  input  logic [127:0] source,
  input  logic         unspecified,

  input  logic [31:0]  word,
  input  logic         word_valid,
  input  logic         word_last,
  input  logic [1:0]   word_top,
  input  logic [8:0]   data_words,
  input  logic         data_final,

  output logic         done,
  output logic         fail,
  output reason_t      reason,
  output logic         probe,
  output logic [127:0] target,
  output logic [7:0]   icmp_type,
  output logic         type_valid,
  output logic         target_valid
);

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam logic [10:0] CHAIN_START = 11'd54;

  // The chain starts at inner byte 54, and every header, fixed part and
  // option length is a multiple of 4 bytes. Every item therefore starts in
  // lane 2 of its word (byte 0 in lane 2, byte 1 in lane 3), which fixes
  // every byte lane below and lets the walk count in words.
  typedef enum logic [2:0] {
    ITEM_NONE,
    ITEM_EXTENSION,
    ITEM_AUTH,
    ITEM_FRAGMENT,
    ITEM_ICMP,
    ITEM_OPTION
  } item_t;

  function automatic item_t header_item(input logic [7:0] next_header);
    case (next_header)
      8'd0, 8'd43, 8'd60, 8'd135,
      8'd139, 8'd140, 8'd253, 8'd254: return ITEM_EXTENSION;
      8'd44:                          return ITEM_FRAGMENT;
      8'd51:                          return ITEM_AUTH;
      8'd58:                          return ITEM_ICMP;
      default:                        return ITEM_NONE;
    endcase
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // input stage
  logic [31:0]        in_data;
  logic [7:0]         in_byte [4];
  logic               in_valid;
  logic               in_last;
  logic [2:0]         head_count;
  logic               in_word4;
  logic               in_word5;

  // payload end
  logic [10:0]        length_past;
  logic [15:0]        payload_length;
  logic               payload_longer;
  logic               payload_over;
  logic [10:0]        end_bytes;
  logic [1:0]         init_step;

  // walk
  item_t              item;
  logic signed [10:0] gap;
  logic               at_item;
  logic signed [10:0] room_end;
  logic signed [10:0] room_first;
  logic               walking;
  logic               reach;
  logic               open;
  logic               hit;

  // two-cycle step
  logic               step;
  logic [9:0]         step_words;
  item_t              step_item;
  logic               step_fragment;
  logic [9:0]         words_now;
  item_t              item_now;
  logic signed [10:0] room_end_next;

  // fragment header
  logic               fragment_wait;
  logic               fragment_check;
  logic               offset_zero;
  logic               fragment_ends;
  logic               first_fragment;

  // ICMPv6 header
  logic               nd_type;
  logic               solicitation;
  logic               target_compare;
  logic               target_fits;
  logic [5:0]         target_phase;
  logic [15:0]        target_head;
  logic [31:0]        target_body1;
  logic [31:0]        target_body2;
  logic [31:0]        target_body3;
  logic [15:0]        target_tail;
  logic               target_last;
  logic               low_equal;
  logic [3:0]         high_equal;

  // data end of the target
  logic [8:0]         word_count;
  logic [8:0]         tail_word;
  logic               target_ready;
  logic               target_held;
  logic               target_data;
  logic               target_open;
  logic               probe_now;
  logic               probe_held;

  // link-layer options
  logic [1:0]         link_phase;
  logic               link_high_equal;
  logic [31:0]        mac_high;
  logic [15:0]        mac_low;

  // result
  logic               type_fail;
  logic               type_fail_now;
  logic               lladdr_fail;
  logic [1:0]         finish;
  logic               walked;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  always_ff @(posedge clk) begin
    in_data <= word;
    in_last <= word_last;
    if (rst || start) begin
      in_valid   <= 1'b0;
      in_word4   <= 1'b0;
      in_word5   <= 1'b0;
      head_count <= 3'd0;
    end else begin
      in_valid <= word_valid;
      in_word4 <= word_valid && head_count == 3'd4;
      in_word5 <= word_valid && head_count == 3'd5;
      if (word_valid && head_count != 3'd6)
        head_count <= head_count + 3'd1;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_in_byte
    assign in_byte[l] = in_data[8*l +: 8];
  end

  // ==========================================================================
  // Payload end
  // ==========================================================================
  // Q - 54 is the smaller of the payload length and L - 54. It is ready two
  // cycles after word 4, long before the walk reaches word 13.
  assign payload_longer = payload_length > 16'(length_past);

  always_ff @(posedge clk) begin
    length_past <= length - CHAIN_START;
    if (in_word4)
      payload_length <= {in_byte[2], in_byte[3]};
    payload_over <= payload_longer;
    end_bytes    <= payload_longer ? length_past : payload_length[10:0];
    init_step    <= {init_step[0], in_word4};
  end

  // ==========================================================================
  // Walk
  // ==========================================================================
  // gap counts the words still to enter the input stage before the current
  // item's word. room_end is the number of words the item start may move on
  // and still end the previous item at or before Q, so it goes negative on
  // an overrun. room_first goes negative one step earlier, when byte 0 of
  // the item would lie at or past Q.
  assign walking = item != ITEM_NONE && !type_fail;
  assign reach   = in_valid && at_item && walking;
  assign open    = !room_first[10];
  assign hit     = reach && open;

  // ICMPv6 type check
  assign nd_type = in_byte[2] >= 8'd133 && in_byte[2] <= 8'd137;

  // step length in words and the next item
  always_comb begin
    words_now = 10'd0;
    item_now  = ITEM_NONE;
    case (item)
      ITEM_EXTENSION: begin
        words_now = {9'(in_byte[3]) + 9'd1, 1'b0};
        item_now  = header_item(in_byte[2]);
      end
      ITEM_AUTH: begin
        words_now = 10'(in_byte[3]) + 10'd2;
        item_now  = header_item(in_byte[2]);
      end
      ITEM_FRAGMENT: begin
        words_now = 10'd2;
        item_now  = header_item(in_byte[2]);
      end
      ITEM_ICMP: begin
        if (nd_type && !first_fragment) begin
          item_now = ITEM_OPTION;
          case (in_byte[2])
            8'd133:  words_now = 10'd2;
            8'd134:  words_now = 10'd4;
            8'd137:  words_now = 10'd10;
            default: words_now = 10'd6;
          endcase
        end
      end
      ITEM_OPTION: begin
        words_now = {1'b0, in_byte[3], 1'b0};
        item_now  = ITEM_OPTION;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    step_words <= words_now;
    step_item  <= item_now;
  end

  // first step
  always_ff @(posedge clk) begin
    if (rst || start) begin
      step          <= 1'b0;
      step_fragment <= 1'b0;
    end else begin
      step          <= hit;
      step_fragment <= hit && item == ITEM_FRAGMENT;
    end
  end

  // second step
  assign room_end_next = room_end - 11'(step_words);

  always_ff @(posedge clk) begin
    if (rst || start)
      item <= ITEM_NONE;
    else if (in_word5)
      item <= header_item(in_byte[0]);
    else if (reach && !open || fragment_ends)
      item <= ITEM_NONE;
    else if (step)
      item <= step_item;
  end

  // byte 54 is in word 13, eight words after word 5
  always_ff @(posedge clk) begin
    if (in_word5) begin
      gap     <= 11'sd7;
      at_item <= 1'b0;
    end else begin
      gap     <= gap + (step ? 11'(step_words) : 11'sd0) - 11'(in_valid);
      at_item <= step ? step_words == 10'd2 && in_valid
                      : gap == (in_valid ? 11'sd1 : 11'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (init_step[1]) begin
      room_end   <= 11'(end_bytes[10:2]);
      room_first <= 11'(end_bytes[10:2]) - 11'(end_bytes[1:0] == 2'd0);
    end else if (step) begin
      room_end   <= room_end_next;
      room_first <= room_first - 11'(step_words);
    end
  end

  // ==========================================================================
  // Fragment header
  // ==========================================================================
  // The offset is in the word after the header's first word, which may come
  // after a gap, so the check waits for it.
  assign offset_zero    = in_byte[0] == 8'd0 && in_byte[1][7:3] == 5'd0;
  assign fragment_check = in_valid && (step_fragment || fragment_wait);
  assign fragment_ends  = fragment_check && !offset_zero;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fragment_wait  <= 1'b0;
      first_fragment <= 1'b0;
    end else begin
      if (step_fragment && !in_valid)
        fragment_wait <= 1'b1;
      else if (fragment_check)
        fragment_wait <= 1'b0;
      if (fragment_check && offset_zero)
        first_fragment <= 1'b1;
    end
  end

  // ==========================================================================
  // ICMPv6 header and target
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (hit && item == ITEM_ICMP)
      icmp_type <= in_byte[2];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      type_valid     <= 1'b0;
      solicitation   <= 1'b0;
      target_compare <= 1'b0;
      target_fits    <= 1'b0;
    end else if (hit && item == ITEM_ICMP) begin
      type_valid     <= 1'b1;
      solicitation   <= in_byte[2] == 8'd135 && !first_fragment;
      target_compare <= (in_byte[2] == 8'd136 || in_byte[2] == 8'd137) && !first_fragment;
      target_fits    <= room_end >= 11'sd6;
    end
  end

  // target words 2 to 6 after the ICMPv6 header's first word
  always_ff @(posedge clk) begin
    if (rst || start)
      target_phase <= 6'd0;
    else if (hit && item == ITEM_ICMP)
      target_phase <= 6'd1;
    else if (in_valid)
      target_phase <= {target_phase[4:0], 1'b0};
  end

  // The parts are separate registers because Verilator 5.046 at -O2
  // corrupts these partial writes when they go to one 128-bit register.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (target_phase[1])
        target_head  <= {in_byte[2], in_byte[3]};
      if (target_phase[2])
        target_body1 <= {in_byte[0], in_byte[1], in_byte[2], in_byte[3]};
      if (target_phase[3])
        target_body2 <= {in_byte[0], in_byte[1], in_byte[2], in_byte[3]};
      if (target_phase[4])
        target_body3 <= {in_byte[0], in_byte[1], in_byte[2], in_byte[3]};
      if (target_phase[5])
        target_tail  <= {in_byte[0], in_byte[1]};
    end
  end

  assign target = {target_head, target_body1, target_body2, target_body3, target_tail};

  // Only the last two target bytes are compared on the input word. The rest
  // of the target is complete a cycle earlier and compared in four parts.
  always_ff @(posedge clk) begin
    low_equal     <= {in_byte[0], in_byte[1]} == source[15:0];
    high_equal[0] <= target[31:16]   == source[31:16];
    high_equal[1] <= target[63:32]   == source[63:32];
    high_equal[2] <= target[95:64]   == source[95:64];
    high_equal[3] <= target[127:96]  == source[127:96];
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      target_last <= 1'b0;
    else
      target_last <= in_valid && target_phase[5];
  end

  // ==========================================================================
  // Target against the data end
  // ==========================================================================
  // The target is read only when its last byte lies before N - 4. That byte
  // is lane 1 of its word, and the parser counts in data_words the words
  // whose lane 1 is known to be data. The count can come after the target,
  // so the target then waits for it or for the frame's end.
  always_ff @(posedge clk) begin
    if (rst || start)
      word_count <= 9'd0;
    else if (in_valid)
      word_count <= word_count + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (in_valid && target_phase[5])
      tail_word <= word_count;
  end

  assign target_ready = target_last && target_fits && (solicitation || target_compare);
  assign target_data  = data_words > tail_word;
  assign target_open  = (target_ready || target_held) && !target_data && !data_final;
  assign probe_now    = target_compare && !(low_equal && &high_equal) || solicitation && unspecified;

  always_ff @(posedge clk) begin
    if (target_ready)
      probe_held <= probe_now;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      target_held  <= 1'b0;
      target_valid <= 1'b0;
      probe        <= 1'b0;
    end else begin
      target_held <= target_open;
      if ((target_ready || target_held) && target_data) begin
        target_valid <= 1'b1;
        probe        <= target_ready ? probe_now : probe_held;
      end
    end
  end

  // ==========================================================================
  // Link-layer options
  // ==========================================================================
  // Option bytes 2 to 5 fill the next word and bytes 6 and 7 lanes 0 and 1
  // of the one after.
  assign mac_high = {source_mac[23:16], source_mac[31:24], source_mac[39:32], source_mac[47:40]};
  assign mac_low  = {source_mac[7:0], source_mac[15:8]};

  always_ff @(posedge clk) begin
    if (rst || start)
      link_phase <= 2'd0;
    else if (hit && item == ITEM_OPTION && (in_byte[2] == 8'd1 || in_byte[2] == 8'd2))
      link_phase <= 2'b01;
    else if (in_valid)
      link_phase <= {link_phase[0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (in_valid && link_phase[0])
      link_high_equal <= in_data == mac_high;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      lladdr_fail <= 1'b0;
    else if (in_valid && link_phase[1] && !(link_high_equal && in_data[15:0] == mac_low))
      lladdr_fail <= 1'b1;
  end

  // ==========================================================================
  // Rows 1 to 4
  // ==========================================================================
  always_comb begin
    type_fail_now = 1'b0;
    if (reach && !open)
      case (item)
        ITEM_EXTENSION, ITEM_AUTH, ITEM_FRAGMENT: type_fail_now = 1'b1;
        ITEM_ICMP:                                type_fail_now = first_fragment;
        default: ;
      endcase
    if (hit && item == ITEM_ICMP && nd_type && (first_fragment || payload_over))
      type_fail_now = 1'b1;
    if (hit && item == ITEM_OPTION && in_byte[3] == 8'd0)
      type_fail_now = 1'b1;
    if (step && room_end_next[10])
      type_fail_now = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      type_fail <= 1'b0;
    else if (type_fail_now)
      type_fail <= 1'b1;
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  // Every flag is final two cycles after the last word enters the input
  // stage, when a step on that word has run its second cycle. A target that
  // still waits for the data end holds done back.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      finish <= 2'd0;
      walked <= 1'b0;
      done   <= 1'b0;
      fail   <= 1'b0;
      reason <= REASON_PASS;
    end else begin
      finish <= {finish[0], in_valid && in_last};
      if (finish[1])
        walked <= 1'b1;
      if ((finish[1] || walked) && !done && !target_open) begin
        done <= 1'b1;
        fail <= type_fail || lladdr_fail || unspecified && !solicitation;
        if (type_fail)
          reason <= REASON_INNER_TYPE;
        else if (lladdr_fail)
          reason <= REASON_LLADDR;
        else if (unspecified && !solicitation)
          reason <= REASON_BINDING_MISS;
        else
          reason <= REASON_PASS;
      end
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================
  // A step takes two cycles and every item is at least two words long, so
  // the next item's word can never arrive during a step, nor before the
  // fragment offset that precedes it.
  int   word_index;
  logic ended;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      word_index <= 0;
      ended      <= 1'b0;
    end else if (word_valid) begin
      word_index <= word_index + 1;
      ended      <= ended || word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (reach && step)
        $error("late_checks %m: item word during a step");
      if (reach && fragment_wait)
        $error("late_checks %m: item word before the fragment offset");
      if (start && word_valid)
        $error("late_checks %m: word in the start cycle");
      if (word_valid && ended && !start)
        $error("late_checks %m: word after the last word");
      if (word_valid && word_last && 4 * word_index + int'(word_top) + 1 != int'(length))
        $error("late_checks %m: last word does not end at L");
    end
  end
`endif

endmodule
