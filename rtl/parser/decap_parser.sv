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
  input  logic             lookup_response_valid_next,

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
  input  logic             report_ready,
  input  logic [1:0]       capture_row,
  output logic [127:0]     capture_words
);

  // ==========================================================================
  // Constants and types
  // ==========================================================================
  localparam logic [15:0] PORT_VXLAN   = 16'd4789;
  localparam logic [15:0] PORT_GENEVE  = 16'd6081;
  localparam logic [15:0] TPID_VLAN    = 16'h8100;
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
  logic [1:0]         check_wait;
  logic               settle;
  logic               check_idle;
  logic               check_decides;
  logic               next_known;
  logic               field_ok;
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

  // outer tag
  logic               outer_tag;
  logic               tag_found;
  logic [11:0]        outer_vid;

  // lookup and admission
  logic               requested;
  logic               lookup_pending;
  logic               main_response;
  logic               response_seen;
  lookup_kind_t       request_kind;
  logic               request_admits;
  logic               key_check;
  logic [2:0]         key_need;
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
  logic [3:0]         replay_next;
  logic [31:0]        replay_word;
  logic               output_ended;
  logic               pend_flush;
  logic               flush_wait;
  logic [1:0]         flush_top;
  logic               pend_status;
  logic               status_sent;
  logic               stage_valid;
  stream_word_t       stage_word;
  logic [2:0]         stage_bytes;
  logic [15:0]        out_bytes;
  logic [2:0]         push_bytes;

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

  // late checks
  logic               late_active;
  logic               late_start;
  logic               late_done;
  logic               late_fail;
  reason_t            late_reason;
  logic               late_probe;
  logic [127:0]       late_target;
  logic [7:0]         late_icmp_type;
  logic               late_type_valid;
  logic               late_target_valid;
  logic               late_final;
  logic               late_dropped;
  logic               late_wait;

  // target probe and held STATUS word
  logic               target_wait;
  logic               target_wait_flag;
  logic               target_taken;
  logic               request_raised;
  logic               request_granted;
  logic               target_out;
  logic               target_out_flag;
  (* keep *) logic    target_out_copy;
  (* keep *) logic    response_valid_local;
  logic               target_seen;
  logic               target_pass;
  logic [47:0]        target_mac;
  reason_t            target_result;
  logic               status_held;
  logic [31:0]        held_data;

  // report register
  logic               report_load;
  logic               report_full;
  logic               report_waiting;
  logic               report_resolve;

  // ==========================================================================
  // Input word
  // ==========================================================================
  logic        take;
  logic        take_data;
  logic        take_status;
  logic        take_last;
  logic [1:0]  top_lane;

  // The offered kind is decoded beside rx_ready, which joins it last.
  logic data_offered;
  logic status_offered;

  assign data_offered   = rx_valid && rx_word.kind != KIND_STATUS;
  assign status_offered = rx_valid && rx_word.kind == KIND_STATUS;

  assign take        = rx_valid && rx_ready;
  assign take_status = status_offered && rx_ready;
  assign take_data   = data_offered && rx_ready;
  assign take_last   = take && rx_word.kind == KIND_LAST;
  assign top_lane    = rx_word.kind == KIND_LAST ? rx_word.last_bytes : 2'd3;

  // ==========================================================================
  // Pick stage
  // ==========================================================================
  // Every outer field loads from these registers in the cycle after the take,
  // so the taken word drives no field decode across the parser.
  logic        pick_valid;
  logic [4:0]  pick_index;
  logic [1:0]  pick_top;
  logic [31:0] pick_raw;
  logic [7:0]  pick_byte [4];
  logic [15:0] pick_low;
  logic [15:0] pick_high;

  always_ff @(posedge clk) begin
    pick_valid <= take_data;
    pick_index <= word_index;
    pick_top   <= top_lane;
    pick_raw   <= rx_word.data;
  end

  for (genvar l = 0; l < 4; l++) begin : g_pick_byte
    assign pick_byte[l] = pick_raw[8*l +: 8];
  end

  assign pick_low  = {pick_byte[0], pick_byte[1]};
  assign pick_high = {pick_byte[2], pick_byte[3]};

  // A first 0x8100 in word 3, all four tag bytes present, is the outer tag.
  logic tag_word;

  assign tag_word = !outer_tag && pick_low == TPID_VLAN && pick_top == 2'd3;

  // ==========================================================================
  // Outer field picking
  // ==========================================================================
  logic       is_v6;
  logic       is_geneve;
  logic [4:0] tunnel_word;

  assign is_v6       = family == FAMILY_IPV6;
  assign tunnel_word = is_v6 ? 5'd15 : 5'd10;

  // the UDP port word is a checkpoint, so the tunnel word comes later
  always_ff @(posedge clk)
    is_geneve <= udp_port == PORT_GENEVE;

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      case (pick_index)
        5'd3: begin
          tag_found <= tag_word;
          if (!outer_tag)
            outer_vid <= pick_high[11:0];

          // The tag word's lanes 2 and 3 hold the TCI, not IP bytes 0 and 1,
          // so it must not load a header field or a checksum term.
          if (!tag_word) begin
            case (pick_low)
              16'h0800: family <= FAMILY_IPV4;
              16'h86dd: family <= FAMILY_IPV6;
              16'h0806: family <= FAMILY_ARP;
              default:  family <= FAMILY_OTHER;
            endcase
            version_byte <= pick_byte[2];
            checksum     <= {4'd0, pick_high};
          end
        end
        5'd4: begin
          total_length_ok <= pick_low >= 16'd20;
          ip_end          <= is_v6 ? 17'd54 + 17'(pick_high) : 17'd14 + 17'(pick_low);
          frame_end       <= (is_v6 ? 17'd58 + 17'(pick_high) : 17'd18 + 17'(pick_low))
                           + 17'({outer_tag, 2'b00});
          checksum        <= checksum + 20'(pick_low) + 20'(pick_high);
        end
        5'd5: begin
          fragment_ok <= pick_byte[0][5:0] == 6'd0 && pick_byte[1] == 8'd0;
          protocol    <= is_v6 ? pick_byte[0] : pick_byte[3];
          checksum    <= checksum + 20'(pick_low) + 20'(pick_high);
          if (is_v6)
            source[127:112] <= pick_high;
        end
        5'd6: begin
          checksum <= checksum + 20'(pick_low) + 20'(pick_high);
          if (is_v6)
            source[111:80] <= {pick_low, pick_high};
          else begin
            source[127:32] <= {80'd0, 16'hffff};
            source[31:16]  <= pick_high;
          end
        end
        5'd7: begin
          checksum <= checksum + 20'(pick_low) + 20'(pick_high);
          if (is_v6)
            source[79:48] <= {pick_low, pick_high};
          else
            source[15:0] <= pick_low;
        end
        5'd8: begin
          checksum <= checksum + 20'(pick_low);
          if (is_v6)
            source[47:16] <= {pick_low, pick_high};
        end
        5'd9: begin
          if (is_v6)
            source[15:0] <= pick_low;
          else
            udp_port <= pick_low;
        end
        5'd14: begin
          if (is_v6)
            udp_port <= pick_low;
        end
        default: ;
      endcase

      // tunnel header, U in lane 2 of the first tunnel word
      if (pick_index == tunnel_word) begin
        vxlan_flag        <= pick_byte[2][3];
        geneve_version    <= pick_byte[2][7:6];
        geneve_critical   <= pick_byte[3][7:6];
        inner_start       <= (is_v6 ? 9'd70 : 9'd50)
                           + (is_geneve ? {1'b0, pick_byte[2][5:0], 2'b00} : 9'd0);
      end
      if (pick_index == tunnel_word + 5'd1) begin
        protocol_type_ok <= pick_low == 16'h6558;
        tunnel_length_ok <= ip_end >= 17'(inner_start) + 17'd14;
        vni[23:8]        <= pick_high;
      end
      if (pick_index == tunnel_word + 5'd2)
        vni[7:0] <= pick_byte[0];
    end
  end

  // ==========================================================================
  // Outer checks
  // ==========================================================================
  // Every field is loaded in the cycle after its word is taken, so the checks
  // are registered in the cycle after that and read by the evaluation next.
  logic        checksum_ok;
  logic        header_fields_ok;
  logic        next_is_extension;
  logic        protocol_udp;
  logic        source_mapped;
  logic        source_multicast;
  logic        port_is_tunnel;
  logic        tunnel_header_ok;
  logic        checksum_match;
  logic        extension_match;

  // The ones' complement sum of the ten header words is 0xffff exactly
  // when their plain sum is a non-zero multiple of 0xffff, which avoids two
  // end-around carry adders.
  always_comb begin
    checksum_match = 1'b0;
    for (int k = 1; k <= 10; k++)
      if (checksum == 20'(k * 65535))
        checksum_match = 1'b1;
  end

  always_comb begin
    case (protocol)
      8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60,
      8'd135, 8'd139, 8'd140, 8'd253, 8'd254: extension_match = 1'b1;
      default:                                extension_match = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    checksum_ok       <= checksum_match;
    header_fields_ok  <= version_byte == 8'h45 && total_length_ok && fragment_ok;
    next_is_extension <= extension_match;
    protocol_udp      <= protocol == 8'd17;
    source_mapped     <= source[127:32] == {80'd0, 16'hffff};
    source_multicast  <= source[127:120] == 8'hff;
    port_is_tunnel    <= udp_port == PORT_VXLAN || udp_port == PORT_GENEVE;
    tunnel_header_ok  <= (is_geneve ? geneve_version == 2'd0 && geneve_critical == 2'd0
                                      && protocol_type_ok
                                    : vxlan_flag)
                      && tunnel_length_ok;
  end

  logic header_v4_ok;

  assign header_v4_ok = header_fields_ok && checksum_ok;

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
  // Data end at a checkpoint
  // ==========================================================================
  // A byte at frame position p is data only when the frame has p + 5 bytes,
  // so a checkpoint's fields are known to end before the FCS only from the
  // word after the checkpoint word. No word is taken during a checkpoint, so
  // the offered word is that next word. A data word brings five bytes or
  // more, because the port offers it only with a byte of its frame behind
  // it, a last word top_lane + 1, and a STATUS word none.
  logic [2:0] offered_bytes;
  logic [2:0] check_need;

  assign offered_bytes = rx_word.kind == KIND_STATUS ? 3'd0
                       : rx_word.kind == KIND_LAST   ? 3'(rx_word.last_bytes) + 3'd1
                       :                               3'd5;

  // bytes the decision needs from the next word, the VNI's last byte included
  always_comb
    case (check)
      CHECK_ETHER:  check_need = tag_found ? 3'd4 : 3'd2;
      CHECK_NEXT:   check_need = 3'd1;
      CHECK_TUNNEL: check_need = 3'd5;
      default:      check_need = 3'd2;
    endcase

  always_ff @(posedge clk) begin
    next_known <= rx_valid;
    field_ok   <= rx_valid && offered_bytes >= check_need;
  end

  // ==========================================================================
  // Realigner position
  // ==========================================================================
  // Byte k of the output frame (inner frame, or received frame when
  // bypassed) is in capture word k/4. The rotated input word carries its
  // upper part (lanes below 4 - shift) for aligned word base and its lower
  // part for aligned word base - 1.
  logic [31:0] rotated;
  logic [3:0]  lane_present;
  logic [3:0]  upper_lane;
  logic [31:0] merged;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rotated[8*q +: 8] = rx_word.data[8*((q + 32'(shift)) % 4) +: 8];
      lane_present[q]   = rx_word.kind != KIND_LAST
                       || 2'((q + 32'(shift)) % 4) <= rx_word.last_bytes;
      upper_lane[q]     = q + 32'(shift) < 4;
    end
    for (int q = 0; q < 4; q++)
      merged[8*q +: 8] = upper_lane[q] ? hold[8*q +: 8] : rotated[8*q +: 8];
  end

  localparam int MARK_TYPE  = 14;
  localparam int MARK_IPV4  = 30;
  localparam int MARK_IPV6  = 38;
  localparam int MARK_ARP   = 32;
  localparam int MARK_PROBE = 42;

  // The tables ahead of a take load the stepped row on a take. They load the
  // row for the same position only in the cycle after a reset, a realigner
  // load or a bypass verdict, which never has a take, so the take drives
  // clock enables alone.
  logic               realign_refresh;
  logic [6:0]         avail_choice [4];
  logic               inner_crossing;
  logic signed [10:0] position_next;

  assign position_next = position + 11'sd4;

  // After a word of top_lane + 1 bytes at position p, avail is p + top_lane
  // + 1, held at 0 below and at 127 from 65 up. This also covers the word
  // holding the inner start, whose inner bytes are in lanes shift to 3, since
  // p is then -shift. The four outcomes are registered a cycle ahead, like
  // the capture selects. The longest replay is a tagged IPv6 frame bypassed
  // at its UDP port word, 64 bytes, and no mark needs more.
  function automatic logic [6:0] avail_held(input logic signed [10:0] bytes);
    return bytes[10] ? 7'd0
         : |bytes[9:7] || bytes[6] && |bytes[5:0] ? 7'd127
         : bytes[6:0];
  endfunction

  logic [6:0] avail_stay [4];
  logic [6:0] avail_step [4];

  always_comb
    for (int t = 0; t < 4; t++) begin
      avail_stay[t] = avail_held(position + 11'(t + 1));
      avail_step[t] = avail_held(position + 11'(t + 5));
    end

  always_ff @(posedge clk)
    if (take_data || realign_refresh)
      for (int t = 0; t < 4; t++)
        avail_choice[t] <= realign_refresh ? avail_stay[t] : avail_step[t];

  // Inner checkpoints at the ends of the inner fields. A word of top_lane + 1
  // bytes reaches mark T when avail lies in [T - 1 - top_lane, T - 1]. The
  // word holding the inner start brings at most four bytes, below every mark.
  // Both outcomes for the next word are tabulated from avail, one for this
  // avail and one for avail after a full word, and registered a cycle ahead.
  function automatic logic [511:0] crossing_rom(input int lead, input int mark);
    for (int t = 0; t < 4; t++)
      for (int a = 0; a < 128; a++)
        crossing_rom[128*t + a] = a + lead <= mark - 1 && a + lead >= mark - 1 - t;
  endfunction

  localparam logic [511:0] TYPE_NOW  = crossing_rom(0, MARK_TYPE);
  localparam logic [511:0] TYPE_NEXT = crossing_rom(4, MARK_TYPE);
  localparam logic [511:0] IPV4_NOW  = crossing_rom(0, MARK_IPV4);
  localparam logic [511:0] IPV4_NEXT = crossing_rom(4, MARK_IPV4);
  localparam logic [511:0] IPV6_NOW  = crossing_rom(0, MARK_IPV6);
  localparam logic [511:0] IPV6_NEXT = crossing_rom(4, MARK_IPV6);
  localparam logic [511:0] ARP_NOW   = crossing_rom(0, MARK_ARP) | crossing_rom(0, MARK_PROBE);
  localparam logic [511:0] ARP_NEXT  = crossing_rom(4, MARK_ARP) | crossing_rom(4, MARK_PROBE);

  // After the type mark only the marks of the inner type are checkpoints,
  // and the type registers select them when a table is loaded. ARP has a
  // second mark at byte 42, where the key of an ARP probe ends. The word
  // after the type word ends below 22 bytes, short of every type's mark, and
  // the table for any later word is loaded after the type registers hold the
  // type.
  logic       type_ipv4;
  logic       type_ipv6;
  logic       type_arp;
  logic [3:0] crossing;
  logic [3:0] crossing_stay;
  logic [3:0] crossing_step;

  always_comb
    for (int t = 0; t < 4; t++) begin
      crossing_stay[t] = past_start && (TYPE_NOW[128*t + 32'(avail)]
                                        || type_ipv4 && IPV4_NOW[128*t + 32'(avail)]
                                        || type_ipv6 && IPV6_NOW[128*t + 32'(avail)]
                                        || type_arp  && ARP_NOW[128*t + 32'(avail)]);
      crossing_step[t] = past_start && (TYPE_NEXT[128*t + 32'(avail)]
                                        || type_ipv4 && IPV4_NEXT[128*t + 32'(avail)]
                                        || type_ipv6 && IPV6_NEXT[128*t + 32'(avail)]
                                        || type_arp  && ARP_NEXT[128*t + 32'(avail)]);
    end

  always_ff @(posedge clk)
    if (take_data || realign_refresh)
      crossing <= realign_refresh ? crossing_stay : crossing_step;

  assign inner_crossing = crossing[top_lane];

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic        confirm_armed;
  logic        tunnel_confirm;
  logic [15:0] capture_write [4];
  logic        clear_pending;

  assign tunnel_confirm = take_data && confirm_armed;

  // Word and lane selects are decoded a cycle ahead, for the same position
  // and for the position after a take, so the taken word only gates them.
  logic [15:0] capture_select [4];
  logic [15:0] select_stay [4];
  logic [15:0] select_step [4];

  always_comb
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++) begin
        select_step[q][k] = remaining_ahead > $signed(5'((q + 32'(shift)) % 4))
                         && (upper_lane[q] ? base == 8'(k - 1) : base == 8'(k));
        select_stay[q][k] = remaining_near > $signed(5'((q + 32'(shift)) % 4))
                         && (upper_lane[q] ? base == 8'(k) : base_prev == 8'(k));
      end

  always_ff @(posedge clk)
    if (take_data || realign_refresh)
      for (int q = 0; q < 4; q++)
        capture_select[q] <= realign_refresh ? select_stay[q] : select_step[q];

  // The lanes of an offered data word are decoded apart from the take, which
  // then joins each enable in its last LUT.
  (* keep *) logic [3:0] lane_data;

  for (genvar q = 0; q < 4; q++) begin : g_lane_data
    assign lane_data[q] = rx_word.kind != KIND_STATUS && lane_present[q];
  end

  always_comb
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++)
        capture_write[q][k] = take && lane_data[q] && capture_select[q][k];

  // The taken word's bytes and byte enables wait in the pick stage and are
  // written one cycle later.
  logic [31:0] pick_rotated;
  logic [15:0] pick_write [4];

  always_ff @(posedge clk) begin
    pick_rotated <= rotated;
    pick_write   <= capture_write;
  end

  // The clear runs one cycle after a reset, a frame's end or a tunnel
  // confirm. The confirming word is written in that same cycle, and its
  // bytes win against the clear.
  logic clear_frame;

  always_ff @(posedge clk) begin
    clear_pending <= frame_reset || reset_q || tunnel_confirm;
    clear_frame   <= frame_reset || reset_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++) begin
        if (pick_write[q][k] && !clear_frame)
          capture[32*k + 8*q +: 8] <= pick_rotated[8*q +: 8];
        else if (clear_pending)
          capture[32*k + 8*q +: 8] <= 8'd0;
      end
  end

  // The replay reads the capture's words from a copy in distributed RAM,
  // one RAM of 16 bytes for each lane, written with the capture. A lane's
  // select is one-hot over the words, so the copy takes its encoded index,
  // registered beside the pick stage. The copy is never cleared: a replayed
  // byte was always written after the last clear, and the lanes past a
  // frame's last byte are not read downstream. The copy takes the place of
  // a 16-to-1 multiplexer of the capture's words.
  logic [3:0]  select_word [4];
  logic [3:0]  copy_address [4];
  logic [3:0]  copy_write;
  logic [3:0]  replay_address;
  logic [31:0] replay_read;

  always_comb
    for (int q = 0; q < 4; q++) begin
      select_word[q] = 4'd0;
      for (int k = 0; k < 16; k++)
        if (capture_select[q][k])
          select_word[q] = select_word[q] | 4'(k);
    end

  always_ff @(posedge clk)
    for (int q = 0; q < 4; q++) begin
      copy_address[q] <= select_word[q];
      copy_write[q]   <= |capture_write[q];
    end

  for (genvar q = 0; q < 4; q++) begin : g_replay_copy
    (* ram_style = "distributed" *) logic [7:0] copy_bytes [16];

    always_ff @(posedge clk)
      if (copy_write[q] && !clear_frame)
        copy_bytes[copy_address[q]] <= pick_rotated[8*q +: 8];

    assign replay_read[8*q +: 8] = copy_bytes[replay_address];
  end

  // ==========================================================================
  // Report copy of the capture
  // ==========================================================================
  // The drop log reads the reported frame's capture from a second copy in
  // distributed RAM, while the next frame is captured. The copy has two
  // halves that swap when the report loads. The RAM of bank b and lane q
  // holds the bytes of words 4r + b, so one address gives a whole row of the
  // log. The copy is never cleared. A written mask, set and cleared like the
  // capture's bytes and taken into the report at its load, reads the bytes
  // that the frame never wrote as zero.
  logic        capture_half;
  logic [63:0] written;
  logic [63:0] report_written;

  always_ff @(posedge clk)
    if (reset_q)
      capture_half <= 1'b0;
    else if (report_load)
      capture_half <= !capture_half;

  // The mask is written as logic rather than through clock enables, because
  // an enable for each bit gave 64 flip-flops of a control set of their own.
  logic [63:0] written_set;

  always_comb
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++)
        written_set[4*k + q] = pick_write[q][k] && !clear_frame;

  always_ff @(posedge clk)
    written <= written & ~{64{clear_pending}} | written_set;

  for (genvar b = 0; b < 4; b++) begin : g_report_bank
    for (genvar q = 0; q < 4; q++) begin : g_lane
      (* ram_style = "distributed" *) logic [7:0] report_bytes [8];

      always_ff @(posedge clk)
        if (copy_write[q] && !clear_frame && copy_address[q][1:0] == 2'(b))
          report_bytes[{capture_half, copy_address[q][3:2]}] <= pick_rotated[8*q +: 8];

      assign capture_words[32*b + 8*q +: 8] = report_bytes[{!capture_half, capture_row}]
                                            & {8{report_written[16*capture_row + 4*b + q]}};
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
  logic        arp_probe;
  logic [3:0]  source_zero;
  logic        source_unspecified;

  assign inner_type = {capture[8*12 +: 8], capture[8*13 +: 8]};
  assign inner_ipv4 = inner_type == 16'h0800;
  assign inner_ipv6 = inner_type == 16'h86dd;
  assign inner_arp  = inner_type == 16'h0806;

  // Like the outer checks, the capture compares are registered in the
  // cycle after the capture is written and combined in the cycle after that.
  logic [6:0] avail_at;

  always_ff @(posedge clk) begin
    type_ipv4     <= inner_ipv4;
    type_ipv6     <= inner_ipv6;
    type_arp      <= inner_arp;
    arp_header_ok <= capture[8*14 +: 48] == 48'h0406_0008_0100;
    arp_sender_ok <= capture[8*22 +: 48] == capture[8*6 +: 48];
    arp_probe     <= capture[8*20 +: 16] == 16'h0100 && capture[8*28 +: 32] == 32'd0;
    avail_at      <= {avail >= 7'd42, avail >= 7'd38, avail >= 7'd32, avail >= 7'd30,
                      avail >= 7'd28, avail >= 7'd20, avail >= 7'd14};
  end

  // source of ::, in four parts
  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      source_zero[i] <= capture[8*22 + 32*i +: 32] == 32'd0;

  logic below_ipv4;
  logic below_ipv6;
  logic below_arp;

  always_ff @(posedge clk) begin
    below_ipv4 <= inner_length < 17'd34;
    below_ipv6 <= inner_length < 17'd54;
    below_arp  <= inner_length < 17'd42;
    inner_long <= inner_length > 17'(MAX_INNER_BYTES);
  end

  assign inner_short = type_ipv4 ? below_ipv4 : type_ipv6 ? below_ipv6 : below_arp;

  always_comb begin
    inner_fail_now   = 1'b0;
    inner_reason_now = REASON_INNER_TYPE;
    key_done         = 1'b0;
    if (avail_at[0]) begin
      if (!(type_ipv4 || type_ipv6 || type_arp) || inner_short)
        inner_fail_now = 1'b1;
      else if (!type_arp) begin
        if (inner_long) begin
          inner_fail_now   = 1'b1;
          inner_reason_now = REASON_INNER_LENGTH;
        end
      end else if (avail_at[1]) begin
        if (!arp_header_ok)
          inner_fail_now = 1'b1;
        else if (inner_long) begin
          inner_fail_now   = 1'b1;
          inner_reason_now = REASON_INNER_LENGTH;
        end else if (avail_at[2] && !arp_sender_ok) begin
          inner_fail_now   = 1'b1;
          inner_reason_now = REASON_LLADDR;
        end
      end
      key_done = type_ipv4 ? avail_at[3]
               : type_ipv6 ? avail_at[5]
               :             avail_at[4] && (!arp_probe || avail_at[6]);
    end
  end

  logic    inner_fail_q;
  reason_t inner_reason_q;
  logic    inner_ipv6_q;

  // bytes of the next word that the key needs, from the key's end mark
  logic [6:0] key_mark;
  logic [2:0] key_need_now;

  assign key_mark     = type_ipv4 ? 7'(MARK_IPV4) : type_ipv6 ? 7'(MARK_IPV6)
                      : arp_probe ? 7'(MARK_PROBE) : 7'(MARK_ARP);
  assign key_need_now = 3'(7'd4 + key_mark - avail);

  always_ff @(posedge clk) begin
    inner_fail_q       <= inner_fail_now;
    inner_reason_q     <= inner_reason_now;
    inner_ipv6_q       <= type_ipv6;
    source_unspecified <= &source_zero;
  end

  // ==========================================================================
  // Output word generation
  // ==========================================================================
  logic room;

  // End of the output within a taken word, from the clamped remaining count,
  // the word's last lane and the shift. The results are tabulated a cycle
  // ahead for a data word and for each last lane, so that the taken word
  // only selects a row. A bypassed frame's limit that ends in a data word
  // defers its flush to the next word: a last word of fewer than four bytes
  // puts part of this word in the FCS, so the output ends at the lesser of
  // the limit and N - 4.
  typedef struct packed {
    logic       has;
    logic       last;
    logic [1:0] top;
    logic       flush;
    logic       defer;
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
    live_flags.flush     = limit > offset && limit <= 5'sd4 && !(raw && !last_word);
    live_flags.defer     = limit > offset && limit <= 5'sd4 && raw && !last_word;
    live_flags.flush_top = 2'(limit - offset - 5'sd1);
    live_flags.trailer   = near + 5'sd4 <= $signed({3'd0, last_word ? top : 2'd3});
  endfunction

  logic signed [4:0] remaining_step;
  live_t             live_table [5];
  live_t             live;
  logic              live_has;
  logic              live_last;
  logic              live_flush;
  logic              live_defer;
  logic [1:0]        live_top;
  logic [1:0]        live_flush_top;
  logic              trailer;

  // clamped remaining count of the word after next
  assign remaining_step = remaining[17]          ? -5'sd8
                        : |remaining[16:4]       ? 5'sd7
                        : {~remaining[3], ~remaining[3], remaining[2:0]};

  // both candidates are formed, the taken word only picks one
  live_t live_stay [5];
  live_t live_step [5];

  // The flags are tabulated over the bypass flag, the shift and the clamped
  // count, seven bits, so that no adder or compare is built for them.
  function automatic logic [9*5*128-1:0] live_rom();
    for (int row = 0; row < 5; row++)
      for (int index = 0; index < 128; index++)
        live_rom[9*(128*row + index) +: 9] = live_flags({index[3], 4'(index)}, row < 4, 2'(row),
                                                        index[6], 2'(index >> 4));
  endfunction

  localparam logic [9*5*128-1:0] LIVE_ROM = live_rom();

  always_comb
    for (int row = 0; row < 5; row++) begin
      live_stay[row] = LIVE_ROM[9*(128*row + 32'({bypassed, shift, remaining_near[3:0]})) +: 9];
      live_step[row] = LIVE_ROM[9*(128*row + 32'({bypassed, shift, remaining_ahead[3:0]})) +: 9];
    end

  always_ff @(posedge clk)
    if (take_data || realign_refresh)
      for (int row = 0; row < 5; row++)
        live_table[row] <= realign_refresh ? live_stay[row] : live_step[row];

  assign live           = rx_word.kind == KIND_LAST ? live_table[{1'b0, top_lane}] : live_table[4];
  assign live_has       = live.has;
  assign live_last      = live.last;
  assign live_top       = live.top;
  assign live_flush     = live.flush;
  assign live_defer     = live.defer;
  assign live_flush_top = live.flush_top;
  assign trailer        = live.trailer;

  // Replay of words taken before the verdict. Nothing is taken during the
  // admission or the replay, so the bytes and words left are set up in
  // S_ADMIT and then counted down, which keeps compares off the push.
  logic signed [7:0] known_bytes;
  logic signed [7:0] replay_left;
  logic signed [7:0] replay_gap;
  logic              replay_last;
  logic              replay_stop;
  logic              replay_step;
  logic [1:0]        replay_top;

  assign known_bytes = 8'(avail) - (bypassed ? 8'sd4 : 8'sd0);
  assign replay_top  = 2'(replay_left[1:0] - 2'd1);
  assign replay_step = state == S_STREAM && replaying && room
                    && !stage_valid && !pend_flush && !pend_status;

  assign replay_address = state == S_ADMIT ? 4'd0 : replay_next;

  always_ff @(posedge clk) begin
    if (state == S_ADMIT) begin
      replay_word <= replay_read;
      replay_next <= 4'd1;
      replay_left <= known_bytes;
      replay_gap  <= base_prev;
      replay_last <= in_ended && known_bytes <= 8'sd4;
      replay_stop <= !in_ended && base_prev <= 8'sd1;
    end else if (replay_step) begin
      replay_word <= replay_read;
      replay_next <= replay_next + 4'd1;
      replay_left <= replay_left - 8'sd4;
      replay_gap  <= replay_gap - 8'sd1;
      replay_last <= in_ended && replay_left <= 8'sd8;
      replay_stop <= !in_ended && replay_gap <= 8'sd2;
    end
  end

  // status word
  logic [31:0] status_data;
  logic        status_good;
  logic        status_go;
  logic        status_defer;
  logic [31:0] held_word;

  assign status_good  = frame_done && rx_status[ST_OK] && !length_fail;
  assign status_go    = !status_good || late_final;
  assign status_defer = status_good && late_wait;

  always_comb begin
    status_data            = '0;
    status_data[31:16]     = out_bytes;
    status_data[ST_LENGTH] = 1'b1;
    if (frame_done) begin
      status_data[ST_LENGTH]          = length_fail;
      status_data[ST_ABORTED:ST_FCS]  = rx_status[ST_ABORTED:ST_FCS];
      status_data[ST_OK]              = status_good && !late_dropped;
      status_data[ST_LATE]            = status_good && late_dropped;
    end
  end

  // The held word was good when it was deferred, so the probe decides it.
  always_comb begin
    held_word          = held_data;
    held_word[ST_OK]   = held_data[ST_OK] && target_pass;
    held_word[ST_LATE] = !target_pass;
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
        push      = room && status_go;
        push_word = '{kind: KIND_STATUS, last_bytes: 2'd0, data: status_data};
      end else if (replaying) begin
        push      = room;
        push_word = '{kind:       replay_last ? KIND_LAST : KIND_DATA,
                      last_bytes: replay_last ? replay_top : 2'd0,
                      data:       replay_word};
      end
    end else if (status_held && target_seen) begin
      push      = room;
      push_word = '{kind: KIND_STATUS, last_bytes: 2'd0, data: held_word};
    end
  end

  // bytes of the pushed word, from registers only
  always_comb begin
    push_bytes = 3'd0;
    if (state == S_STREAM && room) begin
      if (stage_valid)
        push_bytes = stage_bytes;
      else if (pend_flush)
        push_bytes = 3'(flush_top) + 3'd1;
      else if (!pend_status && replaying)
        push_bytes = replay_last ? 3'(replay_top) + 3'd1 : 3'd4;
    end
  end

  // ==========================================================================
  // Receive handshake
  // ==========================================================================
  // The terms of rx_ready are registered a cycle ahead in two flip-flops,
  // each low outside its states, so the take is two LUTs deep: plain_go is
  // check_idle && !clear_pending && !settle in S_PARSE and !frame_done in
  // S_DISCARD, and stream_take is the S_STREAM product with room for a word
  // in the output stage. A discarded frame loses one cycle on entry.
  logic plain_go;
  logic stream_take;
  logic parse_go_next;
  logic discard_go_next;
  logic stream_go_next;
  logic checkpoint_now;

  assign checkpoint_now = tunnel_ok ? (tunnel || confirm_armed) && inner_crossing
                                    : check_next != CHECK_NONE;

  assign rx_ready = plain_go || stream_take;

  // ==========================================================================
  // Checkpoint evaluation
  // ==========================================================================
  logic    eval_ip_ok;
  logic    eval_bypass;
  logic    eval_drop;
  reason_t eval_reason;
  logic    eval_tunnel;
  logic    eval_request;
  logic    eval_tag;
  logic    eligible;

  always_comb begin
    eval_ip_ok   = 1'b0;
    eligible     = 1'b0;
    eval_drop    = 1'b0;
    eval_reason  = REASON_OUTER_HEADER;
    eval_tunnel  = 1'b0;
    eval_request = 1'b0;
    eval_tag     = 1'b0;
    case (check)
      CHECK_ETHER: begin
        if (tag_found)
          eval_tag = 1'b1;
        else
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
        eligible   = !next_is_extension && !protocol_udp;
      end
      CHECK_HEADER: begin
        eval_drop  = !header_v4_ok;
        eval_ip_ok = header_v4_ok;
        eligible   = header_v4_ok && !protocol_udp;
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

  // Every checkpoint takes four cycles without a take: the fields load from
  // the pick stage, the field checks are registered, then the decision, which
  // is acted on in the fourth cycle, to keep the field compares off the state.
  logic    eval_ip_ok_q;
  logic    eval_bypass_q;
  logic    eval_drop_q;
  reason_t eval_reason_q;
  logic    eval_tunnel_q;
  logic    eval_request_q;
  logic    eval_tag_q;

  always_ff @(posedge clk) begin
    eval_tag_q     <= eval_tag;
    eval_ip_ok_q   <= eval_ip_ok;
    eval_bypass_q  <= eval_bypass;
    eval_drop_q    <= eval_drop;
    eval_reason_q  <= eval_reason;
    eval_tunnel_q  <= eval_tunnel;
    eval_request_q <= eval_request;
    check_decides  <= eval_bypass || eval_tunnel || eval_tag
                   || eval_drop && eval_reason == REASON_NOT_TUNNEL;
  end

  // go flags of the receive handshake
  logic acted_open;

  assign acted_open = check_wait == 2'd0 && !eval_bypass_q && !eval_drop_q
                   && !eval_tunnel_q && !eval_request_q && (!check_decides || field_ok);

  always_comb begin
    if (state != S_PARSE || take && !started && !ready || take_status)
      parse_go_next = 1'b0;
    else if (take_data)
      parse_go_next = !checkpoint_now && !confirm_armed;
    else if (check != CHECK_NONE)
      parse_go_next = acted_open;
    else
      parse_go_next = 1'b1;

    discard_go_next = state == S_DISCARD && !frame_done && !take_status;

    stream_go_next = state == S_STREAM && !frame_done && !take_status
                  && !(replaying && !(replay_step && (replay_last || replay_stop)))
                  && !(pend_flush && !(room && !stage_valid))
                  && !(pend_status && !(room && !stage_valid && !pend_flush))
                  && !(take_data && !output_ended && live_flush)
                  && !(take_data && flush_wait)
                  && !(take_data && trailer && !status_sent);
  end

  always_ff @(posedge clk) begin
    if (reset_q || frame_reset)
      plain_go <= 1'b0;
    else
      plain_go <= parse_go_next || discard_go_next;
  end

  // realigner start for a tunnel checkpoint, ready before it is acted on
  logic signed [7:0]  base_load;
  logic signed [17:0] remaining_load;
  logic signed [10:0] position_load;
  logic               at_start_load;
  logic [16:0]        inner_length_load;

  always_ff @(posedge clk) begin
    base_load         <= 8'(word_index) - 8'(inner_start[8:2]);
    remaining_load    <= 18'(ip_end) - 18'({word_index, 2'b00});
    position_load     <= 11'({word_index, 2'b00}) - 11'(inner_start);
    at_start_load     <= 11'({word_index, 2'b00}) + 11'sd3 >= 11'(inner_start);
    inner_length_load <= ip_end - 17'(inner_start);
  end

  // ==========================================================================
  // Realigner step
  // ==========================================================================
  // Every register that a taken word moves has its stepped value and its
  // load value decoded from registers. A take never meets a load, and a
  // reset overrides it, so the take drives clock enables alone.
  logic               tunnel_load;
  logic               bypass_load;
  logic               tag_load;
  logic               realign_clear;
  logic [4:0]         word_index_stepped;
  logic signed [7:0]  base_stepped;
  logic signed [7:0]  base_prev_stepped;
  logic signed [10:0] position_stepped;
  logic               past_start_stepped;
  logic               at_start_stepped;
  logic signed [17:0] remaining_stepped;

  assign tunnel_load   = state == S_PARSE && check != CHECK_NONE && check_wait == 2'd0
                      && !eval_bypass_q && !eval_drop_q && eval_tunnel_q && field_ok;
  assign bypass_load   = state == S_PARSE && check != CHECK_NONE && check_wait == 2'd0
                      && eval_bypass_q && field_ok;
  assign tag_load      = state == S_PARSE && check != CHECK_NONE && check_wait == 2'd0
                      && eval_tag_q && field_ok;
  assign realign_clear = reset_q || frame_reset;

  assign word_index_stepped = word_index == 5'd31 ? word_index : word_index + 5'd1;
  assign base_stepped       = base == 8'sd64 ? base : base + 8'sd1;
  assign base_prev_stepped  = base == 8'sd64 ? base_prev : base;
  assign remaining_stepped  = remaining - 18'sd4;

  // bit tests for position below 256, in [-4, -1] and in [-7, -5]
  assign position_stepped   = position[10] || position[9:8] == 2'd0 ? position_next : position;
  assign past_start_stepped = past_start || at_start || !position[10] || &position[10:2];
  assign at_start_stepped   = !past_start && !at_start && &position[10:3] && !position[2]
                           && position[1:0] != 2'd0;

  always_ff @(posedge clk) begin
    // The word after the tag is taken as word 3 again, so every later field
    // keeps its word. Only the word index is held, and the capture position
    // still counts the tag.
    if (realign_clear)
      word_index <= 5'd0;
    else if (tag_load)
      word_index <= 5'd3;
    else if (take_data)
      word_index <= word_index_stepped;

    if (realign_clear || tunnel_load)
      avail <= 7'd0;
    else if (take_data)
      avail <= avail_choice[top_lane];

    if (realign_clear) begin
      base            <= 8'sd0;
      base_prev       <= -8'sd1;
      remaining       <= 18'(MAX_INNER_BYTES);
      remaining_near  <= 5'sd7;
      remaining_ahead <= 5'sd7;
      position        <= 11'sd0;
      past_start      <= 1'b1;
      at_start        <= 1'b0;
    end else if (take_data || tunnel_load) begin
      base            <= tunnel_load ? base_load : base_stepped;
      base_prev       <= tunnel_load ? base_load - 8'sd1 : base_prev_stepped;
      remaining       <= tunnel_load ? remaining_load : remaining_stepped;
      remaining_near  <= tunnel_load ? 5'sd7 : remaining_ahead;
      remaining_ahead <= tunnel_load ? 5'sd7 : remaining_step;
      position        <= tunnel_load ? position_load : position_stepped;
      past_start      <= !tunnel_load && past_start_stepped;
      at_start        <= tunnel_load ? at_start_load : at_start_stepped;
    end
  end

  always_ff @(posedge clk)
    realign_refresh <= realign_clear || tunnel_load || bypass_load;

  // ==========================================================================
  // Frame control
  // ==========================================================================
  assign frame_reset = report_load;

  // The end of the stream phase arms the report load, so a delivered frame
  // spends one cycle in S_REPORT.
  logic stream_done;

  assign stream_done = state == S_STREAM && frame_done && status_sent && !pend_flush && !flush_wait
                    && !pend_status && !stage_valid;

  always_ff @(posedge clk) begin
    if (reset_q || frame_reset) begin
      state          <= S_PARSE;
      check          <= CHECK_NONE;
      check_wait     <= 2'd0;
      settle         <= 1'b0;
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
      outer_tag      <= 1'b0;
      outer_reason   <= REASON_OUTER_HEADER;
      requested      <= 1'b0;
      request_admits <= 1'b0;
      key_check      <= 1'b0;
      response_seen  <= 1'b0;
      late_active    <= 1'b0;
      inner_fail     <= 1'b0;
      inner_reason   <= REASON_INNER_TYPE;
      admit_result   <= REASON_PASS;
      shift          <= 2'd0;
      replaying      <= 1'b0;
      output_ended   <= 1'b0;
      pend_flush     <= 1'b0;
      flush_wait     <= 1'b0;
      pend_status    <= 1'b0;
      status_sent    <= 1'b0;
      out_bytes      <= 16'd0;
      if (reset_q)
        lookup_pending <= 1'b0;
    end else begin

      // position of every taken word
      if (take_data) begin
        if (take_last)
          in_ended <= 1'b1;
        if (tunnel_confirm) begin
          tunnel        <= 1'b1;
          confirm_armed <= 1'b0;
        end
      end
      if (take)
        started <= 1'b1;
      // The header is known to end before the FCS only from the next word on.
      if (pick_valid && (pick_index == 5'd9 && !is_v6 || pick_index == 5'd10 && is_v6)
          && pick_top >= 2'd1)
        source_done <= 1'b1;
      if (take_status) begin
        frame_done  <= 1'b1;
        rx_status   <= rx_word.data;
        length_fail <= tunnel ? 17'(rx_word.data[31:16]) != frame_end
                              : rx_word.data[31:16] > BYPASS_N_MAX;
      end

      // lookup response, any state
      if (main_response) begin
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
              request_kind   <= LOOKUP_ENDPOINT_ONLY;
              request_admits <= 1'b0;
              state          <= S_REQUEST;
            end else
              state <= S_REPORT;
          end else if (take_data) begin
            if (tunnel_ok)
              check <= checkpoint_now ? CHECK_INNER : CHECK_NONE;
            else
              check <= check_next;
            check_idle <= !checkpoint_now;
            check_wait <= 2'd3;
          end

          // evaluation cycle, no word is taken
          settle <= 1'b0;
          // A decision waits for the next word, and a field that runs into
          // the FCS leaves the frame to step 8.
          if (check != CHECK_NONE && check_wait != 2'd0)
            check_wait <= check_wait - 2'd1;
          else if (check != CHECK_NONE && check_decides && !field_ok) begin
            if (next_known) begin
              check        <= CHECK_NONE;
              check_idle   <= 1'b1;
              outer_reason <= REASON_OUTER_HEADER;
              state        <= S_DISCARD;
            end
          end else if (check != CHECK_NONE) begin
            check      <= CHECK_NONE;
            check_idle <= 1'b1;
            if (eval_ip_ok_q)
              ip_ok <= 1'b1;
            if (eval_tag_q)
              outer_tag <= 1'b1;
            if (eval_bypass_q) begin
              bypassed <= 1'b1;
              state    <= S_ADMIT;
            end else if (eval_drop_q) begin
              outer_reason <= eval_reason_q;
              state        <= S_DISCARD;
            end else if (eval_tunnel_q) begin
              tunnel_ok       <= 1'b1;
              confirm_armed   <= 1'b1;
              settle          <= 1'b1;
              inner_length    <= inner_length_load;
              shift           <= inner_start[1:0];
            end else if (eval_request_q) begin
              // A source of :: is admitted on its endpoint alone, and its
              // late checks decide it.
              inner_fail     <= inner_fail_q;
              inner_reason   <= inner_reason_q;
              request_kind   <= inner_fail_q       ? LOOKUP_ENDPOINT_ONLY
                              : !inner_ipv6_q      ? LOOKUP_BIND4
                              : source_unspecified ? LOOKUP_ENDPOINT_ONLY
                              :                      LOOKUP_BIND6;
              request_admits <= !inner_fail_q;
              key_check      <= !inner_fail_q;
              key_need       <= key_need_now;
              state          <= S_REQUEST;
            end
          end
        end

        // --------------------------------------------------------------------
        S_REQUEST: begin
          // The binding key is read only when it ends before the FCS, and
          // the offered word, which is the next one, tells.
          if (key_check && rx_valid) begin
            key_check <= 1'b0;
            if (offered_bytes < key_need) begin
              request_kind   <= LOOKUP_ENDPOINT_ONLY;
              request_admits <= 1'b0;
            end
          end
          if (request_granted && !target_wait) begin
            requested      <= 1'b1;
            lookup_pending <= 1'b1;
            state          <= request_admits ? S_WAIT : S_DISCARD;
          end
        end

        // --------------------------------------------------------------------
        S_WAIT: begin
          if (main_response)
            state <= lookup_response.reason == REASON_PASS ? S_ADMIT : S_DISCARD;
        end

        // --------------------------------------------------------------------
        S_ADMIT: begin
          if (admit_done) begin
            if (admit_granted) begin
              replaying    <= 1'b1;
              late_active  <= !bypassed && type_ipv6;
              state        <= S_STREAM;
            end else begin
              admit_result <= admit_reason;
              state        <= S_DISCARD;
            end
          end
        end

        // --------------------------------------------------------------------
        S_STREAM: begin
          out_bytes <= out_bytes + 16'(push_bytes);

          if (stage_valid) begin
            if (room)
              stage_valid <= 1'b0;
          end else if (pend_flush) begin
            if (room)
              pend_flush <= 1'b0;
          end else if (pend_status) begin
            if (room && status_go || status_defer) begin
              pend_status <= 1'b0;
              status_sent <= 1'b1;
            end
          end else if (replaying) begin
            if (room) begin
              if (replay_last) begin
                replaying    <= 1'b0;
                output_ended <= 1'b1;
              end else if (replay_stop)
                replaying <= 1'b0;
            end
          end

          if (stage_load)
            stage_valid <= 1'b1;

          if (take_data) begin
            if (!output_ended && (live_last || live_flush || live_defer))
              output_ended <= 1'b1;
            if (!output_ended && live_flush) begin
              pend_flush <= 1'b1;
              flush_top  <= live_flush_top;
            end
            if (!output_ended && live_defer) begin
              flush_wait <= 1'b1;
              flush_top  <= live_flush_top;
            end
            // the last word's bytes end the data at its own top lane in
            // the held word
            if (flush_wait) begin
              flush_wait <= 1'b0;
              pend_flush <= 1'b1;
              if (rx_word.kind == KIND_LAST && rx_word.last_bytes < flush_top)
                flush_top <= rx_word.last_bytes;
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
            if (flush_wait) begin
              flush_wait <= 1'b0;
              pend_flush <= 1'b1;
            end
            if (!status_sent)
              pend_status <= 1'b1;
          end

          if (stream_done)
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
  // stream_take takes the room from the next values of the stage and the
  // slot count, so the slot count, which lies near the host queues in the
  // full device, reaches no capture enable.
  logic       stage_valid_next;
  logic [1:0] slot_count_next;

  assign stage_valid_next = stage_load || stage_valid && !(state == S_STREAM && room);

  always_ff @(posedge clk) begin
    if (reset_q || frame_reset)
      stream_take <= 1'b0;
    else
      stream_take <= stream_go_next && (!stage_valid_next || !slot_count_next[1]);
  end

  always_ff @(posedge clk) begin
    if (take_data && !flush_wait)
      hold <= rotated;
    if (stage_load) begin
      stage_word  <= live_word;
      stage_bytes <= live_last ? 3'(live_top) + 3'd1 : 3'd4;
    end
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

  assign slot_count_next = slot_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset_q)
      slot_count <= 2'd0;
    else
      slot_count <= slot_count_next;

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
  // Late checks
  // ==========================================================================
  // The unit starts in the first cycle of the stream phase of an admitted
  // inner IPv6 frame and takes every pushed data word a cycle later, so no
  // word meets the start. Its frame inputs are capture and frame registers,
  // which hold until the report is loaded.
  logic        late_valid;
  logic        late_last;
  logic [1:0]  late_top;
  logic [31:0] late_data;
  logic        late_at_end;
  logic        late_cut;
  logic [2:0]  late_cut_age;
  logic        late_quiet;

  always_ff @(posedge clk) begin
    late_start <= !reset_q && state == S_ADMIT && admit_done && admit_granted
               && !bypassed && type_ipv6;
    late_valid <= !reset_q && late_active && state == S_STREAM && push
               && push_word.kind != KIND_STATUS;
    late_last  <= push_word.kind == KIND_LAST;
    late_top   <= push_word.last_bytes;
    late_data  <= push_word.data;
  end

  // A frame that ends before L closes its output early, and its last word
  // is passed as a data word. The outcome is then step 8's, and only a
  // probe already decided counts. Such a frame is not done, so the report
  // waits 7 cycles for a probe that its last word may still raise, which
  // the unit does within 4.
  assign late_at_end = out_bytes == inner_length[15:0];
  assign late_cut    = late_valid && late_last && !late_at_end;

  always_ff @(posedge clk) begin
    if (reset_q || late_start)
      late_cut_age <= 3'd0;
    else if (late_cut || late_cut_age != 3'd0 && late_cut_age != 3'd7)
      late_cut_age <= late_cut_age + 3'd1;
  end

  assign late_quiet = !late_active || late_done || late_cut_age == 3'd7;

  // data end
  logic signed [9:0] data_base;
  logic [8:0]        data_words;

  // Inner word k's lane 1 is received lane 3 of the word that holds its
  // lanes 0 and 1, because every inner frame starts in lane 2. That byte is
  // data exactly when the next word is full, so a full word taken at base b
  // shows it for every inner word below b. data_base is base without its
  // limit at 64, and data_words holds the inner words shown so far.
  always_ff @(posedge clk) begin
    if (realign_clear)
      data_base <= 10'sd0;
    else if (tunnel_load)
      data_base <= 10'(base_load);
    else if (take_data)
      data_base <= data_base + 10'sd1;

    if (realign_clear)
      data_words <= 9'd0;
    else if (take_data && tunnel_ok && top_lane == 2'd3 && !data_base[9])
      data_words <= data_base[8:0];
  end

  late_checks u_late (
    .clk          (clk),
    .rst          (reset_q),
    .start        (late_start),
    .length       (inner_length[10:0]),
    .source_mac   (byte_swap48(capture[8*6 +: 48])),
    .source       (byte_swap128(capture[8*22 +: 128])),
    .unspecified  (source_unspecified),
    .word         (late_data),
    .word_valid   (late_valid),
    .word_last    (late_last && late_at_end),
    .word_top     (late_top),
    .data_words   (data_words),
    .data_final   (in_ended),
    .done         (late_done),
    .fail         (late_fail),
    .reason       (late_reason),
    .probe        (late_probe),
    .target       (late_target),
    .icmp_type    (late_icmp_type),
    .type_valid   (late_type_valid),
    .target_valid (late_target_valid)
  );

  // The outputs still hold the last frame's result in the start cycle, so
  // they count from the cycle after it.
  logic late_decided;

  assign late_decided = late_active && !late_start && late_done;

  always_ff @(posedge clk) begin
    late_final   <= !late_active || late_decided && (late_fail || !late_probe || target_seen);
    late_dropped <= late_decided && (late_fail || late_probe && target_seen && !target_pass);
    late_wait    <= late_decided && !late_fail && late_probe && !target_seen;
  end

  // ==========================================================================
  // Target probe
  // ==========================================================================
  // Responses to a port come in request order. The target probe is granted
  // after its frame's first verdict has returned, and the next frame's first
  // lookup is held back until the probe is granted, so the first response
  // after the probe's grant is its own. The probe keeps its own copy of the
  // MAC, because the frame may end and clear the capture before the grant.
  logic late_probe_q;
  logic target_raise;

  assign target_raise  = late_active && late_probe && !late_probe_q;
  assign main_response = response_valid_local && lookup_pending && !target_out;
  assign target_pass   = target_result == REASON_PASS;

  // The probe's grant is taken into target_taken, whose only input from
  // the lookup is the grant itself, and the two flags change from that
  // register a cycle later. Each flag's loop then reads parser registers
  // alone, and the long net from the lookup's grant ends on target_taken's
  // input, with no loop through it. target_taken needs no term of its own:
  // the offer drops in the cycle after every grant, so it cannot be set
  // twice for one probe. Seen from outside, target_wait and target_out
  // change in the same cycles as flags that read the grant directly; the
  // simulation checks below compare them with such flags in every cycle.
  assign target_wait = target_wait_flag && !target_taken;
  assign target_out  = target_out_flag || target_taken;

  always_ff @(posedge clk) begin
    late_probe_q <= late_probe;
    if (reset_q) begin
      target_wait_flag <= 1'b0;
      target_taken     <= 1'b0;
      target_out_flag  <= 1'b0;
      target_seen      <= 1'b0;
    end else begin
      target_taken <= target_wait_flag && request_granted;
      if (target_taken)
        target_wait_flag <= 1'b0;
      if (target_raise)
        target_wait_flag <= 1'b1;
      if (target_taken)
        target_out_flag <= 1'b1;
      if (response_valid_local && target_out) begin
        target_out_flag <= 1'b0;
        target_seen     <= 1'b1;
      end else if (late_start)
        target_seen <= 1'b0;
    end
    if (target_raise)
      target_mac <= byte_swap48(capture[8*6 +: 48]);
  end

  // The parser's own flags take the response valid from a kept register of
  // their own, loaded from the lookup's next value and so equal to the
  // lookup's register in every cycle. Their loops then stay beside the
  // parser, and the long net ends on this register's input.
  always_ff @(posedge clk)
    response_valid_local <= lookup_response_valid_next;

  // The response registers are placed by the lookup's response output, so
  // their enables take a copy of target_out that clears itself there. The
  // original stays with the parser's own logic, whose loop it closes.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      target_out_copy <= 1'b0;
    end else begin
      if (target_wait && request_granted)
        target_out_copy <= 1'b1;
      if (lookup_response_valid && target_out_copy)
        target_out_copy <= 1'b0;
    end
    if (lookup_response_valid && target_out_copy)
      target_result <= lookup_response.reason;
    if (lookup_response_valid && lookup_pending && !target_out_copy)
      response <= lookup_response;
  end

  // ==========================================================================
  // Held STATUS word
  // ==========================================================================
  // A good STATUS word whose frame waits only for its target probe is held
  // here, and the parser goes on with the next frame, whose admission waits
  // until the word has left. No other word can be pushed meanwhile.
  logic status_deferred;
  logic held_push;

  assign status_deferred = state == S_STREAM && !stage_valid && !pend_flush && pend_status
                        && status_defer;
  assign held_push       = state != S_STREAM && status_held && target_seen && room;

  always_ff @(posedge clk) begin
    if (reset_q)
      status_held <= 1'b0;
    else if (status_deferred)
      status_held <= 1'b1;
    else if (held_push)
      status_held <= 1'b0;
    if (status_deferred)
      held_data <= status_data;
  end

  // ==========================================================================
  // Lookup request and admission
  // ==========================================================================
  logic [127:0] key_address;
  logic [31:0]  key_ipv4;

  assign key_ipv4    = !inner_arp ? capture[8*26 +: 32]
                     : arp_probe  ? capture[8*38 +: 32]
                     :              capture[8*28 +: 32];
  assign key_address = inner_ipv6 ? byte_swap128(capture[8*22 +: 128])
                                  : {96'd0, byte_swap32(key_ipv4)};

  // The request is offered from a register one cycle after the parser
  // raises it, so the lookup's arbiter sees a flip-flop rather than the
  // state and target decode across the device. The offer drops for a cycle
  // after each grant, and the request itself holds until its grant.
  assign request_raised  = state == S_REQUEST && (!key_check || rx_valid) || target_wait;
  assign request_granted = lookup_request_valid && lookup_request_ready;

  always_ff @(posedge clk)
    lookup_request_valid <= !reset_q && request_raised && !request_granted;

  assign lookup_request.kind     = target_wait ? LOOKUP_TARGET6 : request_kind;
  assign lookup_request.source   = source;
  assign lookup_request.vni      = vni;
  assign lookup_request.tenant   = target_wait ? response.tenant : 10'd0;
  assign lookup_request.endpoint = target_wait ? response.endpoint : 10'd0;
  assign lookup_request.mac      = target_wait ? target_mac : byte_swap48(capture[8*6 +: 48]);
  assign lookup_request.address  = target_wait ? late_target : key_address;

  assign admit_valid             = state == S_ADMIT && !status_held && !report_waiting;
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

  // late outcome of a delivered frame, rows 1 to 6 before the probe
  logic    late_applies;
  logic    load_wait;
  reason_t load_reason;
  reason_t target_reason;

  assign target_reason = target_result == REASON_PARITY ? REASON_PARITY
                       : target_pass                   ? REASON_PASS
                       :                                 REASON_ND_TARGET;
  assign late_applies  = late_active && final_reason == REASON_PASS;

  // Every input of the decision is final in the cycle that arms the load,
  // so the decision is registered there and the load takes it a cycle
  // later. A probe response in between is taken by the resolve step.
  logic load_bypassed;

  always_ff @(posedge clk) begin
    load_wait     <= late_applies && !late_fail && late_probe && !target_seen;
    load_reason   <= !late_applies             ? final_reason
                   : late_fail                 ? late_reason
                   : late_probe && target_seen ? target_reason
                   :                             REASON_PASS;
    load_bypassed <= bypassed && final_reason != REASON_RX_ERROR;
  end

  // The register is loaded in one cycle, once the late checks are done and
  // any target probe has been raised. A frame that waits for its probe
  // response is offered when the response is in.
  logic load_next;
  logic resolve_next;

  assign load_next    = !reset_q && (stream_done || state == S_REPORT && !report_load)
                     && !report_full && late_quiet && !target_raise;
  assign resolve_next = !reset_q && report_waiting && target_seen && !report_resolve;

  always_ff @(posedge clk) begin
    report_load    <= load_next;
    report_resolve <= resolve_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      report_full    <= 1'b0;
      report_valid   <= 1'b0;
      report_waiting <= 1'b0;
    end else if (report_load) begin
      report_full    <= 1'b1;
      report_valid   <= !load_wait;
      report_waiting <= load_wait;
    end else if (report_resolve) begin
      report_valid   <= 1'b1;
      report_waiting <= 1'b0;
    end else if (report_valid && report_ready) begin
      report_full    <= 1'b0;
      report_valid   <= 1'b0;
    end
  end

  logic         report_bypassed;
  logic         report_tenant_valid;
  logic [9:0]   report_tenant;
  logic [9:0]   report_endpoint;
  logic         report_tunnel;
  logic [23:0]  report_vni;
  logic         report_source_valid;
  logic [127:0] report_source;
  logic         report_tag;
  logic [11:0]  report_vid;
  logic [15:0]  report_length;
  reason_t      report_reason;
  logic         report_late;
  logic         report_type_valid;
  logic [7:0]   report_type;
  logic         report_target_valid;
  logic [127:0] report_target;

  // A bypassed frame with a bad receive status is an RX_ERROR drop of the
  // port, logged, and not a bypass count.
  always_ff @(posedge clk) begin
    if (report_load) begin
      report_bypassed     <= load_bypassed;
      report_tenant_valid <= tenant_known;
      report_tenant       <= tenant_known ? response.tenant : 10'd0;
      report_endpoint     <= tenant_known ? response.endpoint : 10'd0;
      report_tunnel       <= tunnel;
      report_vni          <= tunnel ? vni : 24'd0;
      report_source_valid <= ip_ok && source_done;
      report_source       <= ip_ok && source_done ? source : 128'd0;
      report_tag          <= outer_tag;
      report_vid          <= outer_tag ? outer_vid : 12'd0;
      report_length       <= tunnel ? inner_length[15:0] : rx_status[31:16];
      report_written      <= written;
    end
  end

  // The late fields load with the report, and again when a waiting frame's
  // probe response arrives. The late checks hold their outputs until then,
  // because the next frame is not admitted before. Their write enable and
  // the flag that keeps them are registered a cycle ahead, since each
  // drives 139 flip-flops.
  logic late_write;
  logic late_given;

  always_ff @(posedge clk) begin
    late_write <= load_next || resolve_next;
    late_given <= load_next ? late_applies && (late_fail || late_probe && target_seen && !target_pass)
                            : !target_pass;
  end

  always_ff @(posedge clk) begin
    if (late_write) begin
      report_reason       <= report_load ? load_reason : target_reason;
      report_late         <= late_given;
      report_type_valid   <= late_given && late_type_valid;
      report_type         <= late_given && late_type_valid ? late_icmp_type : 8'd0;
      report_target_valid <= late_given && late_target_valid;
      report_target       <= late_given && late_target_valid ? late_target : 128'd0;
    end
  end

  assign report = '{port:            2'(PORT),
                    reason:          report_reason,
                    bypassed:        report_bypassed,
                    tenant_valid:    report_tenant_valid,
                    tenant:          report_tenant,
                    endpoint_valid:  report_tenant_valid,
                    endpoint:        report_endpoint,
                    vni_valid:       report_tunnel,
                    vni:             report_vni,
                    source_valid:    report_source_valid,
                    source:          report_source,
                    inner_found:     report_tunnel,
                    outer_tag:       report_tag,
                    outer_vid:       report_vid,
                    length:          report_length,
                    late:            report_late,
                    icmp_type_valid: report_type_valid,
                    icmp_type:       report_type,
                    target_valid:    report_target_valid,
                    target:          report_target};

`ifndef SYNTHESIS
  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every value registered a cycle ahead must equal its direct decode in each
  // cycle that uses it.
  logic [3:0]  lane_direct;
  logic        crossing_direct;
  logic [7:0]  avail_direct;
  logic [3:0]  replay_index;
  logic        replay_same;
  logic [15:0] write_direct [4];
  logic [15:0] write_direct_q [4];
  int          direct_marks [3];
  logic        frame_reset_q;
  logic        pick_any;
  logic        target_wait_ref;
  logic        target_out_ref;

  // The target flags as they were before target_taken: each reads the
  // lookup's grant in the cycle of the grant.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      target_wait_ref <= 1'b0;
      target_out_ref  <= 1'b0;
    end else begin
      if (target_raise)
        target_wait_ref <= 1'b1;
      if (target_wait_ref && request_granted) begin
        target_wait_ref <= 1'b0;
        target_out_ref  <= 1'b1;
      end
      if (response_valid_local && target_out_ref)
        target_out_ref <= 1'b0;
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++)
      lane_direct[q] = 2'((q + 32'(shift)) % 4) <= top_lane
                    && remaining_near > 5'(int'((q + 32'(shift)) % 4));
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 4; q++)
        write_direct[q][k] = take_data && lane_direct[q]
                          && (upper_lane[q] ? base == 8'(k) : base_prev == 8'(k));

    pick_any = 1'b0;
    for (int q = 0; q < 4; q++)
      pick_any = pick_any || |pick_write[q];

    // marks of the type now in the capture
    direct_marks[0] = MARK_TYPE;
    direct_marks[1] = inner_ipv4 ? MARK_IPV4 : inner_ipv6 ? MARK_IPV6
                    : inner_arp  ? MARK_ARP  : MARK_TYPE;
    direct_marks[2] = inner_arp  ? MARK_PROBE : MARK_TYPE;
    crossing_direct = 1'b0;
    foreach (direct_marks[i])
      if (past_start && int'(avail) <= direct_marks[i] - 1
          && int'(avail) >= direct_marks[i] - int'(top_lane) - 1)
        crossing_direct = 1'b1;

    if (past_start)
      avail_direct = 8'(avail) + 8'(top_lane) + 8'd1;
    else if (at_start)
      avail_direct = top_lane >= shift ? 8'(top_lane - shift) + 8'd1 : 8'd0;
    else
      avail_direct = 8'd0;

    replay_index = replay_next - 4'd1;

    // the bytes of the replayed word that are pushed, against the capture
    replay_same = 1'b1;
    for (int l = 0; l < 4; l++)
      if ((!replay_last || 2'(l) <= replay_top)
          && replay_word[8*l +: 8] != capture[32*replay_index + 8*l +: 8])
        replay_same = 1'b0;
  end

  // realigner registers by their plain priority decode
  logic               shadow_valid;
  logic [4:0]         word_index_direct;
  logic signed [7:0]  base_direct;
  logic signed [7:0]  base_prev_direct;
  logic signed [17:0] remaining_direct;
  logic signed [4:0]  remaining_near_direct;
  logic signed [4:0]  remaining_ahead_direct;
  logic signed [10:0] position_direct;
  logic               past_start_direct;
  logic               at_start_direct;
  logic [6:0]         avail_next_direct;

  always_ff @(posedge clk) begin
    if (reset_q || frame_reset) begin
      shadow_valid           <= 1'b1;
      word_index_direct      <= 5'd0;
      base_direct            <= 8'sd0;
      base_prev_direct       <= -8'sd1;
      remaining_direct       <= 18'(MAX_INNER_BYTES);
      remaining_near_direct  <= 5'sd7;
      remaining_ahead_direct <= 5'sd7;
      position_direct        <= 11'sd0;
      past_start_direct      <= 1'b1;
      at_start_direct        <= 1'b0;
      avail_next_direct      <= 7'd0;
    end else if (tag_load) begin
      word_index_direct      <= 5'd3;
    end else if (take_data) begin
      if (word_index != 5'd31)
        word_index_direct <= word_index + 5'd1;
      if (base != 8'sd64) begin
        base_direct      <= base + 8'sd1;
        base_prev_direct <= base;
      end
      if (position < 11'sd256)
        position_direct <= position + 11'sd4;
      past_start_direct      <= past_start || at_start || position >= -11'sd4;
      at_start_direct        <= !past_start && !at_start && position >= -11'sd7
                             && position <= -11'sd5;
      remaining_direct       <= remaining - 18'sd4;
      remaining_near_direct  <= remaining_ahead;
      remaining_ahead_direct <= remaining < 18'sd0 ? -5'sd8 : remaining > 18'sd15 ? 5'sd7
                              : 5'(remaining - 18'sd8);
      avail_next_direct      <= avail_direct <= 8'd64 ? 7'(avail_direct) : 7'd127;
    end else if (state == S_PARSE && check != CHECK_NONE && check_wait == 2'd0
                 && !eval_bypass_q && !eval_drop_q && eval_tunnel_q && field_ok) begin
      base_direct            <= base_load;
      base_prev_direct       <= base_load - 8'sd1;
      remaining_direct       <= remaining_load;
      remaining_near_direct  <= 5'sd7;
      remaining_ahead_direct <= 5'sd7;
      position_direct        <= position_load;
      past_start_direct      <= 1'b0;
      at_start_direct        <= at_start_load;
      avail_next_direct      <= 7'd0;
    end
  end

  // S_DISCARD opens from its second cycle
  logic discard_open;

  always_ff @(posedge clk) begin
    discard_open   <= state == S_DISCARD;
    write_direct_q <= write_direct;
    frame_reset_q  <= frame_reset;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      if (plain_go != (state == S_PARSE && check_idle && !clear_pending && !settle
                       || state == S_DISCARD && !frame_done && discard_open))
        $error("decap_parser %m: plain_go differs from its terms");
      if (stream_take != (state == S_STREAM && !frame_done && !replaying && !pend_flush
                          && !pend_status && (!stage_valid || room)))
        $error("decap_parser %m: stream_take differs from its terms");
      if (frame_reset_q && pick_any)
        $error("decap_parser %m: capture write meets the clear at a frame's end");
      if (pick_write != write_direct_q)
        $error("decap_parser %m: capture enables differ from their direct decode");
      if (take_data && inner_crossing != crossing_direct)
        $error("decap_parser %m: inner checkpoint differs from its direct decode");
      if (take_data && avail_choice[top_lane] != (avail_direct <= 8'd64 ? 7'(avail_direct) : 7'd127))
        $error("decap_parser %m: byte count differs from its direct sum");
      if (take_data && live != live_flags(remaining_near, rx_word.kind == KIND_LAST, top_lane,
                                          bypassed, shift))
        $error("decap_parser %m: output flags differ from their direct decode");
      if (replay_step
          && (replay_last != (in_ended && 8'({replay_index, 2'b00}) + 8'sd4 >= known_bytes)
              || replay_stop != (!in_ended && $signed({4'd0, replay_index}) + 8'sd1 >= base_prev)
              || !replay_same))
        $error("decap_parser %m: replay state differs from its direct decode");
      if (shadow_valid
          && (word_index != word_index_direct || base != base_direct
              || base_prev != base_prev_direct || remaining != remaining_direct
              || remaining_near != remaining_near_direct
              || remaining_ahead != remaining_ahead_direct || position != position_direct
              || past_start != past_start_direct || at_start != at_start_direct
              || avail != avail_next_direct))
        $error("decap_parser %m: realigner registers differ from their priority decode");
      if (take && (realign_refresh || tunnel_load || tag_load))
        $error("decap_parser %m: take in a realigner load or refresh cycle");
      if (state == S_ADMIT && avail > 7'd64)
        $error("decap_parser %m: replay of more than 64 bytes");
    end
  end

  // fields read against the data end, N - 4
  logic [16:0] frame_bytes;
  logic [16:0] tag_bytes;

  assign frame_bytes = 17'(rx_word.data[31:16]);
  assign tag_bytes   = 17'({outer_tag, 2'b00});

  always_ff @(posedge clk) begin
    if (!reset_q && take_status) begin
      if (tunnel && frame_bytes < (is_v6 ? 17'd73 : 17'd53) + tag_bytes)
        $error("decap_parser %m: tunnel frame whose VNI ends in the FCS");
      if (requested && request_admits
          && frame_bytes < 17'(inner_start) + 17'(key_mark) + 17'd4 + tag_bytes)
        $error("decap_parser %m: binding key read from the FCS");
    end
  end

  // The target's last byte is inner byte 4 * tail_word + 1.
  logic       probe_made;
  logic [8:0] probe_tail;

  always_ff @(posedge clk) begin
    if (reset_q || report_load)
      probe_made <= 1'b0;
    else if (target_raise) begin
      probe_made <= 1'b1;
      probe_tail <= u_late.tail_word;
    end
    if (!reset_q && report_load && probe_made
        && 17'(rx_status[31:16]) < 17'(inner_start) + 17'({probe_tail, 2'b00}) + 17'd6 + tag_bytes)
      $error("decap_parser %m: target probe made on a target read from the FCS");
  end

  // late checks, target probe and report register
  logic            request_open;
  lookup_request_t request_q;
  reason_t         base_q;
  logic            report_load_q;

  // the report copy of the capture against a register of the whole capture
  logic [511:0] report_capture;

  always_ff @(posedge clk)
    if (report_load)
      report_capture <= capture;

  always_ff @(posedge clk) begin
    request_open  <= lookup_request_valid && !lookup_request_ready;
    request_q     <= lookup_request;
    base_q        <= final_reason;
    report_load_q <= report_load;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      if (status_held && push && state == S_STREAM)
        $error("decap_parser %m: word of another frame pushed while a STATUS word is held");
      if (lookup_response_valid && !target_out && !lookup_pending)
        $error("decap_parser %m: lookup response without a request");
      if (report_load && report_full)
        $error("decap_parser %m: report register loaded while full");
      if (report_valid && capture_words != report_capture[128*capture_row +: 128])
        $error("decap_parser %m: report copy of the capture differs from the capture");
      if (request_open && !(lookup_request_valid && lookup_request == request_q))
        $error("decap_parser %m: lookup request changed or dropped before its grant");
      if (report_load_q && base_q != REASON_PASS && report_reason != base_q)
        $error("decap_parser %m: late outcome applied to a dropped frame");
      if (target_out_copy != target_out)
        $error("decap_parser %m: copy of target_out differs from it");
      if (target_wait != target_wait_ref || target_out != target_out_ref)
        $error("decap_parser %m: target flags differ from flags that read the grant directly");
      if (target_taken && lookup_request_valid)
        $error("decap_parser %m: probe offered again in the cycle after its grant");
      if (response_valid_local != lookup_response_valid)
        $error("decap_parser %m: local copy of the response valid differs from the lookup's");
      if (target_raise && (target_wait || target_out))
        $error("decap_parser %m: second target probe while one is outstanding");
      if (late_start && (target_wait || target_out || status_held || report_waiting))
        $error("decap_parser %m: late checks started while the last frame waits");
      if (late_active && late_start && late_probe && !late_probe_q)
        $error("decap_parser %m: probe rose in the start cycle");
      if (state == S_STREAM && push && push_word.kind == KIND_STATUS && push_word.data[ST_OK]
          && late_active && !(late_decided && !late_fail && (!late_probe || target_seen && target_pass)))
        $error("decap_parser %m: good STATUS word pushed before the late outcome");
    end
  end
`endif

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
