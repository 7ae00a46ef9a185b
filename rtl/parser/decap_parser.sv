// ----------------------------------------------------------------------------
// decap_parser.sv : tunnel decapsulation parser and realigner
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module decap_parser
  import vtep_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ready,
  input  logic             bypass,

  input  stream_word_t     rx_word,
  input  logic             rx_valid,
  output logic             rx_ready,

  output lookup_request_t  lookup_request,
  output logic             lookup_request_valid,
  input  logic             lookup_request_ready,
  input  lookup_response_t lookup_response,
  input  logic             lookup_response_valid,

  output admit_request_t   admit_request,
  output logic             admit_valid,
  input  logic             admit_done,
  input  logic             admit_granted,
  input  reason_t          admit_reason,

  output stream_word_t     out_word,
  output logic             out_valid,
  input  logic             out_ready,

  output frame_report_t    report,
  output logic             report_valid,
  input  logic             report_ready
);

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam logic [15:0] PORT_VXLAN   = 16'd4789;
  localparam logic [15:0] PORT_GENEVE  = 16'd6081;
  localparam logic [10:0] BYPASS_BYTES = 11'(MAX_INNER_BYTES);
  localparam logic [15:0] BYPASS_N_MAX = 16'(MAX_INNER_BYTES + 4);

  typedef enum logic [2:0] {
    S_PARSE,
    S_REQUEST,
    S_WAIT,
    S_ADMIT,
    S_STREAM,
    S_DISCARD,
    S_REPORT
  } state_t;

  // evaluation after a word that completes a group of fields
  typedef enum logic [2:0] {
    CHECK_NONE,
    CHECK_ETHER,
    CHECK_NEXT,
    CHECK_HEADER,
    CHECK_PORT,
    CHECK_TUNNEL,
    CHECK_INNER
  } check_t;

  typedef enum logic [1:0] {
    FAMILY_OTHER,
    FAMILY_IPV4,
    FAMILY_IPV6,
    FAMILY_ARP
  } family_t;

  // ==========================================================================
  // Reset copy
  // ==========================================================================
  (* keep *) logic reset_q;

  always_ff @(posedge clk) reset_q <= rst;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  (* fsm_encoding = "one-hot" *)
  state_t             state;
  check_t             check;
  logic               check_wait;
  logic               check_idle;
  logic               frame_reset;

  // frame progress
  logic               started;
  logic               not_ready;
  logic               frame_done;
  logic               in_ended;
  logic [31:0]        rx_status;

  // outer result
  logic               ip_ok;
  logic               source_done;
  logic               tunnel_ok;
  logic               tunnel;
  logic               bypassed;
  reason_t            outer_reason;

  // lookup and admission
  logic               requested;
  logic               lookup_pending;
  logic               response_seen;
  lookup_kind_t       request_kind;
  lookup_response_t   response;
  logic               inner_fail;
  reason_t            inner_reason;
  reason_t            admit_result;

  // realigner position
  logic [4:0]         word_index;
  logic [1:0]         shift;
  logic signed [7:0]  base;
  logic signed [7:0]  base_prev;
  logic signed [17:0] remaining;
  logic signed [4:0]  remaining_near;
  logic signed [4:0]  remaining_ahead;
  logic signed [10:0] position;
  logic               past_start;
  logic               at_start;
  logic [6:0]         avail;
  logic [31:0]        hold;

  // output sequencing
  logic               replaying;
  logic [3:0]         replay_index;
  logic               output_ended;
  logic               pend_flush;
  logic [1:0]         flush_top;
  logic               pend_status;
  logic               status_sent;
  logic               stage_valid;
  stream_word_t       stage_word;
  logic [15:0]        out_bytes;
  logic [2:0]         pushed_bytes;

  // picked fields
  family_t            family;
  logic [7:0]         version_byte;
  logic               total_length_ok;
  logic [16:0]        ip_end;
  logic [16:0]        frame_end;
  logic               tunnel_length_ok;
  logic               length_fail;
  logic               fragment_ok;
  logic [7:0]         protocol;
  logic [19:0]        checksum;
  logic [127:0]       source;
  logic [15:0]        udp_port;
  logic               vxlan_flag;
  logic [1:0]         geneve_version;
  logic [1:0]         geneve_critical;
  logic               protocol_type_ok;
  logic [8:0]         inner_start;
  logic [23:0]        vni;
  logic [16:0]        inner_length;

  logic [511:0]       capture;

  // ==========================================================================
  // Input word
  // ==========================================================================
  logic        take;
  logic        take_data;
  logic        take_status;
  logic        take_last;
  logic [1:0]  top_lane;
  logic [7:0]  in_byte [4];
  logic [15:0] half_low;
  logic [15:0] half_high;

  assign take        = rx_valid && rx_ready;
  assign take_status = take && rx_word.kind == KIND_STATUS;
  assign take_data   = take && rx_word.kind != KIND_STATUS;
  assign take_last   = take && rx_word.kind == KIND_LAST;
  assign top_lane    = rx_word.kind == KIND_LAST ? rx_word.last_bytes : 2'd3;

  for (genvar l = 0; l < 4; l++) begin : g_in_byte
    assign in_byte[l] = rx_word.data[8*l +: 8];
  end

  assign half_low  = {in_byte[0], in_byte[1]};
  assign half_high = {in_byte[2], in_byte[3]};

  // ==========================================================================
  // Outer field picking
  // ==========================================================================
  logic       is_v6;
  logic       is_geneve;
  logic [4:0] tunnel_word;

  assign is_v6       = family == FAMILY_IPV6;
  assign is_geneve   = udp_port == PORT_GENEVE;
  assign tunnel_word = is_v6 ? 5'd15 : 5'd10;

  always_ff @(posedge clk) begin
    if (take_data) begin
      case (word_index)
        5'd3: begin
          case (half_low)
            16'h0800: family <= FAMILY_IPV4;
            16'h86dd: family <= FAMILY_IPV6;
            16'h0806: family <= FAMILY_ARP;
            default:  family <= FAMILY_OTHER;
          endcase
          version_byte <= in_byte[2];
          checksum     <= {4'd0, half_high};
        end
        5'd4: begin
          total_length_ok <= half_low >= 16'd20;
          ip_end          <= is_v6 ? 17'd54 + 17'(half_high) : 17'd14 + 17'(half_low);
          frame_end       <= is_v6 ? 17'd58 + 17'(half_high) : 17'd18 + 17'(half_low);
          checksum        <= checksum + 20'(half_low) + 20'(half_high);
        end
        5'd5: begin
          fragment_ok <= in_byte[0][5:0] == 6'd0 && in_byte[1] == 8'd0;
          protocol    <= is_v6 ? in_byte[0] : in_byte[3];
          checksum    <= checksum + 20'(half_low) + 20'(half_high);
          if (is_v6)
            source[127:112] <= half_high;
        end
        5'd6: begin
          checksum <= checksum + 20'(half_low) + 20'(half_high);
          if (is_v6)
            source[111:80] <= {half_low, half_high};
          else begin
            source[127:32] <= {80'd0, 16'hffff};
            source[31:16]  <= half_high;
          end
        end
        5'd7: begin
          checksum <= checksum + 20'(half_low) + 20'(half_high);
          if (is_v6)
            source[79:48] <= {half_low, half_high};
          else
            source[15:0] <= half_low;
        end
        5'd8: begin
          checksum <= checksum + 20'(half_low);
          if (is_v6)
            source[47:16] <= {half_low, half_high};
        end
        5'd9: begin
          if (is_v6)
            source[15:0] <= half_low;
          else
            udp_port <= half_low;
        end
        5'd14: begin
          if (is_v6)
            udp_port <= half_low;
        end
        default: ;
      endcase

      // tunnel header, U in lane 2 of the first tunnel word
      if (word_index == tunnel_word) begin
        vxlan_flag        <= in_byte[2][3];
        geneve_version    <= in_byte[2][7:6];
        geneve_critical   <= in_byte[3][7:6];
        inner_start       <= (is_v6 ? 9'd70 : 9'd50)
                           + (is_geneve ? {1'b0, in_byte[2][5:0], 2'b00} : 9'd0);
      end
      if (word_index == tunnel_word + 5'd1) begin
        protocol_type_ok <= half_low == 16'h6558;
        tunnel_length_ok <= ip_end >= 17'(inner_start) + 17'd14;
        vni[23:8]        <= half_high;
      end
      if (word_index == tunnel_word + 5'd2)
        vni[7:0] <= in_byte[0];
    end
  end

  // ==========================================================================
  // Outer checks
  // ==========================================================================
  logic        checksum_ok;
  logic        header_v4_ok;
  logic        next_is_extension;
  logic        source_mapped;
  logic        source_multicast;
  logic        port_is_tunnel;
  logic        tunnel_header_ok;

  // The ones' complement sum of the ten header words is 0xffff exactly
  // when their plain sum is a non-zero multiple of 0xffff, which avoids two
  // end-around carry adders in the checkpoint cycle.
  always_comb begin
    checksum_ok = 1'b0;
    for (int k = 1; k <= 10; k++)
      if (checksum == 20'(k * 65535))
        checksum_ok = 1'b1;
  end

  assign header_v4_ok = version_byte == 8'h45 && total_length_ok && fragment_ok && checksum_ok;

  always_comb begin
    case (protocol)
      8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60,
      8'd135, 8'd139, 8'd140, 8'd253, 8'd254: next_is_extension = 1'b1;
      default:                                next_is_extension = 1'b0;
    endcase
  end

  assign source_mapped    = source[127:32] == {80'd0, 16'hffff};
  assign source_multicast = source[127:120] == 8'hff;
  assign port_is_tunnel   = udp_port == PORT_VXLAN || udp_port == PORT_GENEVE;

  assign tunnel_header_ok = (is_geneve ? geneve_version == 2'd0 && geneve_critical == 2'd0
                                         && protocol_type_ok
                                       : vxlan_flag)
                         && tunnel_length_ok;

  // lanes of the checkpoint word that its fields need
  logic   ether_present;
  check_t check_next;

  assign ether_present = top_lane >= 2'd1;

  always_comb begin
    check_next = CHECK_NONE;
    if (!tunnel_ok) begin
      case (word_index)
        5'd3:  if (ether_present)                check_next = CHECK_ETHER;
        5'd5:  if (is_v6)                        check_next = CHECK_NEXT;
        5'd8:  if (!is_v6 && ether_present)      check_next = CHECK_HEADER;
        5'd9:  if (!is_v6 && ether_present)      check_next = CHECK_PORT;
        5'd14: if (is_v6 && ether_present)       check_next = CHECK_PORT;
        default: ;
      endcase
      if (word_index == tunnel_word + 5'd1 && ether_present)
        check_next = CHECK_TUNNEL;
    end
  end

  // ==========================================================================
  // Realigner position
  // ==========================================================================
  // Byte k of the output frame (inner frame, or received frame when
  // bypassed) is in capture word k/4. The rotated input word carries its
  // upper part (lanes below 4 - shift) for aligned word base and its lower
  // part for aligned word base - 1.
  logic [31:0] rotated;
  logic [3:0]  lane_ok;
  logic [3:0]  lane_ok_rotated;
  logic [3:0]  upper_lane;
  logic [31:0] merged;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rotated[8*q +: 8]  = rx_word.data[8*((q + 32'(shift)) % 4) +: 8];
      lane_ok[q]         = 2'(q) <= top_lane && remaining_near > 5'(q);
      upper_lane[q]      = q + 32'(shift) < 4;
    end
    for (int q = 0; q < 4; q++)
      lane_ok_rotated[q] = lane_ok[(q + 32'(shift)) % 4];
    for (int q = 0; q < 4; q++)
      merged[8*q +: 8] = upper_lane[q] ? hold[8*q +: 8] : rotated[8*q +: 8];
  end

  localparam logic [6:0] INNER_MARKS [6] = '{7'd14, 7'd20, 7'd28, 7'd30, 7'd32, 7'd38};

  logic [7:0]         avail_sum;
  logic [6:0]         avail_next;
  logic               inner_crossing;
  logic signed [10:0] position_next;

  assign avail_sum     = 8'(avail) + 8'(top_lane) + 8'd1;
  assign position_next = position + 11'sd4;

  // the word holding the inner start has its inner bytes in lanes shift to 3
  always_comb begin
    if (past_start)
      avail_next = avail_sum[7] ? 7'd127 : avail_sum[6:0];
    else if (at_start)
      avail_next = top_lane >= shift ? 7'(top_lane - shift) + 7'd1 : 7'd0;
    else
      avail_next = 7'd0;
  end

  // Inner checkpoints at the ends of the inner fields. A word of top_lane + 1
  // bytes reaches mark T when avail lies in [T - 1 - top_lane, T - 1]. The
  // word holding the inner start brings at most four bytes, below every mark.
  always_comb begin
    inner_crossing = 1'b0;
    foreach (INNER_MARKS[i])
      for (int t = 0; t < 4; t++)
        if (past_start && top_lane == 2'(t)
            && avail <= INNER_MARKS[i] - 7'd1 && avail >= INNER_MARKS[i] - 7'(t + 1))
          inner_crossing = 1'b1;
  end

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic        confirm_armed;
  logic        tunnel_confirm;
  logic [15:0] capture_write [4];
  logic        clear_pending;
  logic [3:0]  clear_keep;

  assign tunnel_confirm = take_data && confirm_armed;

  always_comb
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++)
        capture_write[q][k] = take_data && lane_ok_rotated[q]
                           && (upper_lane[q] ? base == 8'(k) : base_prev == 8'(k));

  // The clear runs one cycle late, in a cycle without a take, so it needs no
  // priority against a write. Bytes that the confirming word wrote into word 0
  // are kept.
  always_ff @(posedge clk) begin
    clear_pending <= frame_reset || reset_q || tunnel_confirm;
    for (int q = 0; q < 4; q++)
      clear_keep[q] <= tunnel_confirm && capture_write[q][0];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++) begin
        if (clear_pending && !(k == 0 && clear_keep[q]))
          capture[32*k + 8*q +: 8] <= 8'd0;
        else if (capture_write[q][k])
          capture[32*k + 8*q +: 8] <= rotated[8*q +: 8];
      end
  end

  // ==========================================================================
  // Inner checks
  // ==========================================================================
  logic [15:0] inner_type;
  logic        inner_ipv4;
  logic        inner_ipv6;
  logic        inner_arp;
  logic        arp_header_ok;
  logic        arp_sender_ok;
  logic        inner_short;
  logic        inner_long;
  logic        inner_fail_now;
  reason_t     inner_reason_now;
  logic        key_done;

  assign inner_type    = {capture[8*12 +: 8], capture[8*13 +: 8]};
  assign inner_ipv4    = inner_type == 16'h0800;
  assign inner_ipv6    = inner_type == 16'h86dd;
  assign inner_arp     = inner_type == 16'h0806;
  assign arp_header_ok = capture[8*14 +: 48] == 48'h0406_0008_0100;
  assign arp_sender_ok = capture[8*22 +: 48] == capture[8*6 +: 48];
  logic below_ipv4;
  logic below_ipv6;
  logic below_arp;

  always_ff @(posedge clk) begin
    below_ipv4 <= inner_length < 17'd34;
    below_ipv6 <= inner_length < 17'd54;
    below_arp  <= inner_length < 17'd42;
    inner_long <= inner_length > 17'(MAX_INNER_BYTES);
  end

  assign inner_short = inner_ipv4 ? below_ipv4 : inner_ipv6 ? below_ipv6 : below_arp;

  always_comb begin
    inner_fail_now   = 1'b0;
    inner_reason_now = REASON_INNER_TYPE;
    key_done         = 1'b0;
    if (avail >= 7'd14) begin
      if (!(inner_ipv4 || inner_ipv6 || inner_arp) || inner_short)
        inner_fail_now = 1'b1;
      else if (!inner_arp) begin
        if (inner_long) begin
          inner_fail_now   = 1'b1;
          inner_reason_now = REASON_INNER_LENGTH;
        end
      end else if (avail >= 7'd20) begin
        if (!arp_header_ok)
          inner_fail_now = 1'b1;
        else if (inner_long) begin
          inner_fail_now   = 1'b1;
          inner_reason_now = REASON_INNER_LENGTH;
        end else if (avail >= 7'd28 && !arp_sender_ok) begin
          inner_fail_now   = 1'b1;
          inner_reason_now = REASON_ARP_SENDER;
        end
      end
      key_done = inner_ipv4 ? avail >= 7'd30 : inner_ipv6 ? avail >= 7'd38 : avail >= 7'd32;
    end
  end

  logic    inner_fail_q;
  reason_t inner_reason_q;
  logic    inner_ipv6_q;

  always_ff @(posedge clk) begin
    inner_fail_q   <= inner_fail_now;
    inner_reason_q <= inner_reason_now;
    inner_ipv6_q   <= inner_ipv6;
  end

  // ==========================================================================
  // Output word generation
  // ==========================================================================
  logic room;

  // End of the output within a taken word, from the clamped remaining count,
  // the word's last lane and the shift. The results are tabulated a cycle
  // ahead for a data word and for each last lane, so that the taken word
  // only selects a row.
  typedef struct packed {
    logic       has;
    logic       last;
    logic [1:0] top;
    logic       flush;
    logic [1:0] flush_top;
    logic       trailer;
  } live_t;

  function automatic live_t live_flags(input logic signed [4:0] near, input logic last_word,
                                       input logic [1:0] top, input logic raw,
                                       input logic [1:0] rotation);
    logic signed [4:0] word_end;
    logic signed [4:0] limit;
    logic signed [4:0] offset;
    word_end            = last_word ? 5'(top) + 5'sd1 - (raw ? 5'sd4 : 5'sd0) : 5'sd7;
    limit               = near < word_end ? near : word_end;
    offset              = 5'(rotation);
    live_flags.has       = limit + 5'sd4 > offset;
    live_flags.last      = limit <= offset;
    live_flags.top       = 2'(limit - offset + 5'sd3);
    live_flags.flush     = limit > offset && limit <= 5'sd4;
    live_flags.flush_top = 2'(limit - offset - 5'sd1);
    live_flags.trailer   = near + 5'sd4 <= $signed({3'd0, last_word ? top : 2'd3});
  endfunction

  logic signed [4:0] remaining_step;
  live_t             live_table [5];
  live_t             live;
  logic              live_has;
  logic              live_last;
  logic              live_flush;
  logic [1:0]        live_top;
  logic [1:0]        live_flush_top;
  logic              trailer;

  // clamped remaining count of the word after next
  assign remaining_step = remaining > 18'sd15 ? 5'sd7
                        : remaining < 18'sd0  ? -5'sd8
                        : 5'(remaining - 18'sd8);

  // both candidates are formed, the taken word only picks one
  live_t live_stay [5];
  live_t live_step [5];

  always_comb
    for (int row = 0; row < 5; row++) begin
      live_stay[row] = live_flags(remaining_near,  row < 4, 2'(row), bypassed, shift);
      live_step[row] = live_flags(remaining_ahead, row < 4, 2'(row), bypassed, shift);
    end

  always_ff @(posedge clk)
    for (int row = 0; row < 5; row++)
      live_table[row] <= take_data ? live_step[row] : live_stay[row];

  assign live           = rx_word.kind == KIND_LAST ? live_table[{1'b0, top_lane}] : live_table[4];
  assign live_has       = live.has;
  assign live_last      = live.last;
  assign live_top       = live.top;
  assign live_flush     = live.flush;
  assign live_flush_top = live.flush_top;
  assign trailer        = live.trailer;

  // replay of words taken before the verdict
  logic signed [7:0] known_bytes;
  logic signed [7:0] replay_start;
  logic              replay_last;
  logic [1:0]        replay_top;

  assign known_bytes  = 8'(avail) - (bypassed ? 8'sd4 : 8'sd0);
  assign replay_start = 8'({replay_index, 2'b00});
  assign replay_last  = in_ended && replay_start + 8'sd4 >= known_bytes;
  assign replay_top   = 2'(known_bytes - replay_start - 8'sd1);

  // status word
  logic [31:0] status_data;

  always_comb begin
    status_data            = '0;
    status_data[31:16]     = out_bytes + 16'(pushed_bytes);
    status_data[ST_LENGTH] = 1'b1;
    if (frame_done) begin
      status_data[ST_LENGTH]          = length_fail;
      status_data[ST_ABORTED:ST_FCS]  = rx_status[ST_ABORTED:ST_FCS];
      status_data[ST_OK]              = rx_status[ST_OK] && !length_fail;
    end
  end

  logic         push;
  stream_word_t push_word;

  // Live words wait one cycle in the stage, ahead of any flush or status
  // word that their own take scheduled.
  logic         stage_load;
  stream_word_t live_word;

  assign stage_load = state == S_STREAM && take_data && !output_ended && live_has;
  assign live_word  = '{kind:       live_last ? KIND_LAST : KIND_DATA,
                        last_bytes: live_last ? live_top : 2'd0,
                        data:       merged};

  always_comb begin
    push      = 1'b0;
    push_word = stage_word;
    if (state == S_STREAM) begin
      if (stage_valid)
        push = room;
      else if (pend_flush) begin
        push      = room;
        push_word = '{kind: KIND_LAST, last_bytes: flush_top, data: hold};
      end else if (pend_status) begin
        push      = room;
        push_word = '{kind: KIND_STATUS, last_bytes: 2'd0, data: status_data};
      end else if (replaying) begin
        push      = room;
        push_word = '{kind:       replay_last ? KIND_LAST : KIND_DATA,
                      last_bytes: replay_last ? replay_top : 2'd0,
                      data:       capture[32*replay_index +: 32]};
      end
    end
  end

  // ==========================================================================
  // Receive handshake
  // ==========================================================================
  always_comb begin
    case (state)
      S_PARSE:   rx_ready = check_idle && !clear_pending;
      S_DISCARD: rx_ready = !frame_done;
      S_STREAM:  rx_ready = !frame_done && !replaying && !pend_flush && !pend_status
                         && (!stage_valid || room);
      default:   rx_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Checkpoint evaluation
  // ==========================================================================
  logic    eval_ip_ok;
  logic    eval_bypass;
  logic    eval_drop;
  reason_t eval_reason;
  logic    eval_tunnel;
  logic    eval_request;
  logic    eligible;

  always_comb begin
    eval_ip_ok   = 1'b0;
    eligible     = 1'b0;
    eval_drop    = 1'b0;
    eval_reason  = REASON_OUTER_HEADER;
    eval_tunnel  = 1'b0;
    eval_request = 1'b0;
    case (check)
      CHECK_ETHER: begin
        case (family)
          FAMILY_ARP:   eligible  = 1'b1;
          FAMILY_OTHER: begin
            eval_drop   = 1'b1;
            eval_reason = REASON_NOT_TUNNEL;
          end
          FAMILY_IPV6:  eval_drop = version_byte[7:4] != 4'd6;
          default: ;
        endcase
      end
      CHECK_NEXT: begin
        eval_drop  = next_is_extension;
        eval_ip_ok = !next_is_extension;
        eligible   = !next_is_extension && protocol != 8'd17;
      end
      CHECK_HEADER: begin
        eval_drop  = !header_v4_ok;
        eval_ip_ok = header_v4_ok;
        eligible   = header_v4_ok && protocol != 8'd17;
      end
      CHECK_PORT: begin
        eligible  = !port_is_tunnel;
        eval_drop = port_is_tunnel && is_v6 && (source_mapped || source_multicast);
      end
      CHECK_TUNNEL: begin
        eval_drop   = !tunnel_header_ok;
        eval_tunnel = tunnel_header_ok;
      end
      CHECK_INNER:
        eval_request = inner_fail_now || key_done;
      default: ;
    endcase
    if (eligible && !bypass) begin
      eval_drop   = 1'b1;
      eval_reason = REASON_NOT_TUNNEL;
    end
    eval_bypass = eligible && bypass;
  end

  // Every checkpoint takes two cycles: the decision is registered first and
  // acted on in the second cycle, to keep the field compares off the state.
  logic    eval_ip_ok_q;
  logic    eval_bypass_q;
  logic    eval_drop_q;
  reason_t eval_reason_q;
  logic    eval_tunnel_q;
  logic    eval_request_q;

  always_ff @(posedge clk) begin
    eval_ip_ok_q   <= eval_ip_ok;
    eval_bypass_q  <= eval_bypass;
    eval_drop_q    <= eval_drop;
    eval_reason_q  <= eval_reason;
    eval_tunnel_q  <= eval_tunnel;
    eval_request_q <= eval_request;
  end

  // ==========================================================================
  // Frame control
  // ==========================================================================
  assign frame_reset = state == S_REPORT && report_ready;

  always_ff @(posedge clk) begin
    if (reset_q || frame_reset) begin
      state          <= S_PARSE;
      check          <= CHECK_NONE;
      check_wait     <= 1'b0;
      check_idle     <= 1'b1;
      stage_valid    <= 1'b0;
      started        <= 1'b0;
      not_ready      <= 1'b0;
      frame_done     <= 1'b0;
      in_ended       <= 1'b0;
      ip_ok          <= 1'b0;
      source_done    <= 1'b0;
      tunnel_ok      <= 1'b0;
      tunnel         <= 1'b0;
      confirm_armed  <= 1'b0;
      bypassed       <= 1'b0;
      outer_reason   <= REASON_OUTER_HEADER;
      requested      <= 1'b0;
      response_seen  <= 1'b0;
      inner_fail     <= 1'b0;
      inner_reason   <= REASON_INNER_TYPE;
      admit_result   <= REASON_PASS;
      word_index     <= 5'd0;
      shift          <= 2'd0;
      base           <= 8'sd0;
      base_prev      <= -8'sd1;
      remaining      <= 18'(MAX_INNER_BYTES);
      remaining_near <= 5'sd7;
      remaining_ahead <= 5'sd7;
      position       <= 11'sd0;
      past_start     <= 1'b1;
      at_start       <= 1'b0;
      avail          <= 7'd0;
      replaying      <= 1'b0;
      replay_index   <= 4'd0;
      output_ended   <= 1'b0;
      pend_flush     <= 1'b0;
      pend_status    <= 1'b0;
      status_sent    <= 1'b0;
      out_bytes      <= 16'd0;
      pushed_bytes   <= 3'd0;
      if (reset_q)
        lookup_pending <= 1'b0;
    end else begin

      // position of every taken word
      if (take_data) begin
        if (word_index != 5'd31)
          word_index <= word_index + 5'd1;
        if (base != 8'sd64) begin
          base      <= base + 8'sd1;
          base_prev <= base;
        end
        if (position < 11'sd256)
          position <= position_next;
        past_start <= past_start || at_start || position_next >= 0;
        at_start   <= !past_start && !at_start && position_next < 0 && position_next >= -11'sd3;
        if (remaining > -18'sd65536)
          remaining <= remaining - 18'sd4;
        remaining_near  <= remaining_ahead;
        remaining_ahead <= remaining_step;
        avail <= avail_next;
        if (take_last)
          in_ended <= 1'b1;
        if (word_index == 5'd7 && !is_v6 || word_index == 5'd9 && is_v6)
          if (ether_present)
            source_done <= 1'b1;
        if (tunnel_confirm) begin
          tunnel        <= 1'b1;
          confirm_armed <= 1'b0;
        end
      end
      if (take)
        started <= 1'b1;
      if (take_status) begin
        frame_done  <= 1'b1;
        rx_status   <= rx_word.data;
        length_fail <= tunnel ? 17'(rx_word.data[31:16]) != frame_end
                              : rx_word.data[31:16] > BYPASS_N_MAX;
      end

      // lookup response, any state
      if (lookup_response_valid && lookup_pending) begin
        lookup_pending <= 1'b0;
        response_seen  <= 1'b1;
      end

      case (state)

        // --------------------------------------------------------------------
        S_PARSE: begin
          if (take && !started && !ready) begin
            not_ready    <= 1'b1;
            outer_reason <= REASON_NOT_READY;
            state        <= take_status ? S_REPORT : S_DISCARD;
          end else if (take_status) begin
            if (tunnel && !requested) begin
              request_kind <= LOOKUP_ENDPOINT_ONLY;
              state        <= S_REQUEST;
            end else
              state <= S_REPORT;
          end else if (take_data) begin
            if (tunnel_ok) begin
              check      <= (tunnel || tunnel_confirm) && inner_crossing ? CHECK_INNER : CHECK_NONE;
              check_idle <= !((tunnel || tunnel_confirm) && inner_crossing);
            end else begin
              check      <= check_next;
              check_idle <= check_next == CHECK_NONE;
            end
            check_wait <= 1'b1;
          end

          // evaluation cycle, no word is taken
          if (check != CHECK_NONE && check_wait)
            check_wait <= 1'b0;
          else if (check != CHECK_NONE) begin
            check      <= CHECK_NONE;
            check_idle <= 1'b1;
            if (eval_ip_ok_q)
              ip_ok <= 1'b1;
            if (eval_bypass_q) begin
              bypassed <= 1'b1;
              state    <= S_ADMIT;
            end else if (eval_drop_q) begin
              outer_reason <= eval_reason_q;
              state        <= S_DISCARD;
            end else if (eval_tunnel_q) begin
              tunnel_ok    <= 1'b1;
              confirm_armed <= 1'b1;
              inner_length <= ip_end - 17'(inner_start);
              shift        <= inner_start[1:0];
              base         <= 8'(word_index) - 8'(inner_start[8:2]);
              base_prev    <= 8'(word_index) - 8'(inner_start[8:2]) - 8'sd1;
              remaining    <= 18'(ip_end) - 18'({word_index, 2'b00});
              remaining_near <= 5'sd7;
              remaining_ahead <= 5'sd7;
              position     <= 11'({word_index, 2'b00}) - 11'(inner_start);
              past_start   <= 1'b0;
              at_start     <= 11'({word_index, 2'b00}) + 11'sd3 >= 11'(inner_start);
              avail        <= 7'd0;
            end else if (eval_request_q) begin
              inner_fail   <= inner_fail_q;
              inner_reason <= inner_reason_q;
              request_kind <= inner_fail_q ? LOOKUP_ENDPOINT_ONLY
                            : inner_ipv6_q ? LOOKUP_BIND6
                            :                LOOKUP_BIND4;
              state        <= S_REQUEST;
            end
          end
        end

        // --------------------------------------------------------------------
        S_REQUEST: begin
          if (lookup_request_ready) begin
            requested      <= 1'b1;
            lookup_pending <= 1'b1;
            state          <= request_kind == LOOKUP_ENDPOINT_ONLY ? S_DISCARD : S_WAIT;
          end
        end

        // --------------------------------------------------------------------
        S_WAIT: begin
          if (lookup_response_valid && lookup_pending)
            state <= lookup_response.reason == REASON_PASS ? S_ADMIT : S_DISCARD;
        end

        // --------------------------------------------------------------------
        S_ADMIT: begin
          if (admit_done) begin
            if (admit_granted) begin
              replaying    <= 1'b1;
              replay_index <= 4'd0;
              state        <= S_STREAM;
            end else begin
              admit_result <= admit_reason;
              state        <= S_DISCARD;
            end
          end
        end

        // --------------------------------------------------------------------
        S_STREAM: begin
          // byte count lags one cycle, the status word adds the last step
          out_bytes    <= out_bytes + 16'(pushed_bytes);
          pushed_bytes <= !push                         ? 3'd0
                        : push_word.kind == KIND_DATA   ? 3'd4
                        : push_word.kind == KIND_LAST   ? 3'(push_word.last_bytes) + 3'd1
                        :                                 3'd0;

          if (stage_valid) begin
            if (room)
              stage_valid <= 1'b0;
          end else if (pend_flush) begin
            if (room)
              pend_flush <= 1'b0;
          end else if (pend_status) begin
            if (room) begin
              pend_status <= 1'b0;
              status_sent <= 1'b1;
            end
          end else if (replaying) begin
            if (room) begin
              replay_index <= replay_index + 4'd1;
              if (replay_last) begin
                replaying    <= 1'b0;
                output_ended <= 1'b1;
              end else if (!in_ended && $signed({4'd0, replay_index}) + 8'sd1 >= base_prev)
                replaying <= 1'b0;
            end
          end

          if (stage_load)
            stage_valid <= 1'b1;

          if (take_data) begin
            if (!output_ended && (live_last || live_flush))
              output_ended <= 1'b1;
            if (!output_ended && live_flush) begin
              pend_flush <= 1'b1;
              flush_top  <= live_flush_top;
            end
            if (trailer && !status_sent)
              pend_status <= 1'b1;
          end

          // A frame that ends with no byte left for a last word gets one
          // with the held upper lanes, so the host queue always closes it.
          if (take_status) begin
            if (!output_ended) begin
              pend_flush   <= 1'b1;
              flush_top    <= 2'd3 - shift;
              output_ended <= 1'b1;
            end
            if (!status_sent)
              pend_status <= 1'b1;
          end

          if (frame_done && status_sent && !pend_flush && !pend_status && !stage_valid)
            state <= S_REPORT;
        end

        // --------------------------------------------------------------------
        S_DISCARD: begin
          if ((frame_done || take_status) && !lookup_pending)
            state <= S_REPORT;
        end

        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Datapath registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (take_data)
      hold <= rotated;
    if (stage_load)
      stage_word <= live_word;
    if (lookup_response_valid && lookup_pending)
      response <= lookup_response;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // Two entries keep rx_ready free of out_ready.
  stream_word_t slot [2];
  logic [1:0]   slot_count;
  logic         pop;

  assign room      = !slot_count[1];
  assign pop       = out_valid && out_ready;
  assign out_valid = slot_count != 2'd0;
  assign out_word  = slot[0];

  always_ff @(posedge clk) begin
    if (reset_q)
      slot_count <= 2'd0;
    else
      slot_count <= slot_count + 2'(push) - 2'(pop);

    if (pop)
      slot[0] <= slot[1];
    if (push) begin
      if (slot_count == 2'd0 || slot_count == 2'd1 && pop)
        slot[0] <= push_word;
      else
        slot[1] <= push_word;
    end
  end

  // ==========================================================================
  // Lookup request and admission
  // ==========================================================================
  assign lookup_request_valid   = state == S_REQUEST;
  assign lookup_request.kind    = request_kind;
  assign lookup_request.source  = source;
  assign lookup_request.vni     = vni;
  assign lookup_request.mac     = byte_swap48(capture[8*6 +: 48]);
  assign lookup_request.address = inner_ipv6 ? byte_swap128(capture[8*22 +: 128])
                                : {96'd0, byte_swap32(inner_arp ? capture[8*28 +: 32] : capture[8*26 +: 32])};

  assign admit_valid             = state == S_ADMIT;
  assign admit_request.host_port = bypassed ? 2'(PORT) : response.host_port;
  assign admit_request.length    = bypassed ? BYPASS_BYTES : inner_length[10:0];

  // ==========================================================================
  // Report
  // ==========================================================================
  reason_t final_reason;
  logic    tenant_known;

  assign tenant_known = response_seen && response.tenant_valid;

  always_comb begin
    if (not_ready)
      final_reason = REASON_NOT_READY;
    else if (!rx_status[ST_OK])
      final_reason = REASON_RX_ERROR;
    else if (tunnel) begin
      if (length_fail)
        final_reason = REASON_OUTER_LENGTH;
      else if (response.reason == REASON_ENDPOINT_MISS
               || response.reason == REASON_PARITY && !response.tenant_valid)
        final_reason = response.reason;
      else if (inner_fail)
        final_reason = inner_reason;
      else if (response.reason != REASON_PASS)
        final_reason = response.reason;
      else
        final_reason = admit_result;
    end else if (bypassed)
      final_reason = admit_result;
    else
      final_reason = outer_reason;
  end

  assign report_valid          = state == S_REPORT;
  assign report.port           = 2'(PORT);
  assign report.reason         = final_reason;
  // A bypassed frame with a bad receive status is an RX_ERROR drop of the
  // port, logged, and not a bypass count.
  assign report.bypassed       = bypassed && final_reason != REASON_RX_ERROR;
  assign report.tenant_valid   = tenant_known;
  assign report.tenant         = tenant_known ? response.tenant : 10'd0;
  assign report.endpoint_valid = tenant_known;
  assign report.endpoint       = tenant_known ? response.endpoint : 10'd0;
  assign report.vni_valid      = tunnel;
  assign report.vni            = tunnel ? vni : 24'd0;
  assign report.source_valid   = ip_ok && source_done;
  assign report.source         = ip_ok && source_done ? source : 128'd0;
  assign report.inner_found    = tunnel;
  assign report.length         = tunnel ? inner_length[15:0] : rx_status[31:16];
  assign report.capture        = capture;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // Capture bytes are in stream lane order; request fields are integers.
  function automatic logic [31:0] byte_swap32(input logic [31:0] value);
    for (int i = 0; i < 4; i++)
      byte_swap32[8*i +: 8] = value[8*(3 - i) +: 8];
  endfunction

  function automatic logic [47:0] byte_swap48(input logic [47:0] value);
    for (int i = 0; i < 6; i++)
      byte_swap48[8*i +: 8] = value[8*(5 - i) +: 8];
  endfunction

  function automatic logic [127:0] byte_swap128(input logic [127:0] value);
    for (int i = 0; i < 16; i++)
      byte_swap128[8*i +: 8] = value[8*(15 - i) +: 8];
  endfunction

endmodule
