// ----------------------------------------------------------------------------
// vtep_pkg.sv : shared types, codes and field layouts
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
package vtep_pkg;

  // ==========================================================================
  // Stream words
  // ==========================================================================
  // Byte k of a frame travels in lane k % 4, bits [8*(k%4)+7 : 8*(k%4)].

  typedef enum logic [1:0] {
    KIND_DATA   = 2'd0,
    KIND_LAST   = 2'd1,
    KIND_STATUS = 2'd2
  } word_kind_t;

  typedef struct packed {
    word_kind_t  kind;
    logic [1:0]  last_bytes;   // valid bytes minus one, on KIND_LAST
    logic [31:0] data;
  } stream_word_t;             // 36 bits, one FIFO word

  // status word data
  localparam int ST_OK        = 0;
  localparam int ST_FCS       = 1;
  localparam int ST_RX_ER     = 2;
  localparam int ST_RUNT      = 3;
  localparam int ST_OVERSIZE  = 4;
  localparam int ST_TRUNCATED = 5;
  localparam int ST_ABORTED   = 6;
  localparam int ST_LENGTH    = 7;
  localparam int ST_LATE      = 8;   // a late check of the inner frame failed
  // bits [31:16] hold the frame's byte count, FCS included

  // ==========================================================================
  // Drop reasons
  // ==========================================================================
  typedef enum logic [3:0] {
    REASON_PASS              = 4'd0,
    REASON_NOT_READY         = 4'd1,
    REASON_RX_ERROR          = 4'd2,
    REASON_NOT_TUNNEL        = 4'd3,
    REASON_OUTER_HEADER      = 4'd4,
    REASON_OUTER_LENGTH      = 4'd5,
    REASON_ENDPOINT_MISS     = 4'd6,
    REASON_PARITY            = 4'd7,
    REASON_INNER_TYPE        = 4'd8,
    REASON_INNER_LENGTH      = 4'd9,
    REASON_LLADDR            = 4'd10,
    REASON_BINDING_MISS      = 4'd11,
    REASON_ENDPOINT_MISMATCH = 4'd12,
    REASON_HOST_DOWN         = 4'd13,
    REASON_QUEUE_FULL        = 4'd14,
    REASON_ND_TARGET         = 4'd15
  } reason_t;

  // ==========================================================================
  // Tables
  // ==========================================================================
  typedef enum logic [1:0] {
    TABLE_ENDPOINT = 2'd0,
    TABLE_BIND4    = 2'd1,
    TABLE_BIND6    = 2'd2
  } table_t;

  localparam int ROWS          = 512;
  localparam int ROW_BITS      = 9;
  localparam int STASH_ENTRIES = 4;

  localparam int EP_SLOTS  = 2;   // per bucket
  localparam int B4_SLOTS  = 10;
  localparam int B6_SLOTS  = 2;

  localparam int EP_WORDS  = 5;   // 36-bit RAM words per slot
  localparam int B4_WORDS  = 3;
  localparam int B6_WORDS  = 6;

  localparam int EP_DATA_BITS = 175;
  localparam int B4_DATA_BITS = 101;
  localparam int B6_DATA_BITS = 197;

  // endpoint slot data
  typedef struct packed {
    logic         valid;       // [174]
    logic [1:0]   host_port;   // [173:172]
    logic [9:0]   endpoint;    // [171:162]
    logic [9:0]   tenant;      // [161:152]
    logic [23:0]  vni;         // [151:128]
    logic [127:0] source;      // [127:0]
  } ep_entry_t;

  // IPv4 binding slot data
  typedef struct packed {
    logic         valid;       // [100]
    logic [9:0]   endpoint;    // [99:90]
    logic [9:0]   tenant;      // [89:80]
    logic [31:0]  address;     // [79:48]
    logic [47:0]  mac;         // [47:0]
  } b4_entry_t;

  // IPv6 binding slot data
  typedef struct packed {
    logic         valid;       // [196]
    logic [9:0]   endpoint;    // [195:186]
    logic [9:0]   tenant;      // [185:176]
    logic [127:0] address;     // [175:48]
    logic [47:0]  mac;         // [47:0]
  } b6_entry_t;

  // ==========================================================================
  // Lookup request and response
  // ==========================================================================
  typedef enum logic [1:0] {
    LOOKUP_ENDPOINT_ONLY = 2'd0,
    LOOKUP_BIND4         = 2'd1,
    LOOKUP_BIND6         = 2'd2,
    LOOKUP_TARGET6       = 2'd3    // binding only, tenant and endpoint given
  } lookup_kind_t;

  typedef struct packed {
    lookup_kind_t kind;
    logic [127:0] source;      // outer source, IPv4 in mapped form
    logic [23:0]  vni;
    logic [47:0]  mac;         // inner source MAC
    logic [127:0] address;     // inner source address, IPv4 in [31:0]
    logic [9:0]   tenant;      // LOOKUP_TARGET6 only
    logic [9:0]   endpoint;    // LOOKUP_TARGET6 only
  } lookup_request_t;

  // A request crosses to the lookup in two halves on one 176-bit word: the
  // head while it waits for the grant, and the tail in the next cycle.
  typedef struct packed {
    logic [1:0]   spare;       // zero
    logic [9:0]   endpoint;    // zero unless LOOKUP_TARGET6
    logic [9:0]   tenant;      // zero unless LOOKUP_TARGET6
    lookup_kind_t kind;
    logic [23:0]  vni;
    logic [127:0] source;
  } request_head_t;

  typedef struct packed {
    logic [47:0]  mac;
    logic [127:0] address;
  } request_tail_t;

  typedef logic [175:0] request_word_t;

  typedef struct packed {
    reason_t      reason;      // PASS, ENDPOINT_MISS, PARITY, BINDING_MISS or ENDPOINT_MISMATCH
    logic         tenant_valid;
    logic [9:0]   tenant;
    logic [9:0]   endpoint;
    logic [1:0]   host_port;
  } lookup_response_t;

  typedef struct packed {
    table_t       table_id;
    logic         bank;
    logic [8:0]   row;
    logic [1:0]   source;      // 0 lookup, 1 command, 2 scrub
  } parity_report_t;

  // ==========================================================================
  // Host queue admission
  // ==========================================================================
  localparam int MAX_INNER_BYTES = 1514;

  typedef struct packed {
    logic [1:0]   host_port;
    logic [10:0]  length;      // bytes without FCS; 1514 for a bypassed frame
  } admit_request_t;

  // ==========================================================================
  // Frame report, one per frame received on a network port
  // ==========================================================================
  typedef struct packed {
    logic [1:0]   port;
    reason_t      reason;      // PASS for a delivered frame
    logic         bypassed;
    logic         tenant_valid;
    logic [9:0]   tenant;
    logic         endpoint_valid;
    logic [9:0]   endpoint;
    logic         vni_valid;
    logic [23:0]  vni;
    logic         source_valid;
    logic [127:0] source;
    logic         inner_found;
    logic         outer_tag;   // outer 802.1Q tag present
    logic [11:0]  outer_vid;   // its VID, zero when untagged
    logic [15:0]  length;      // inner bytes, or received bytes with FCS
    // The late fields are zero unless the late checks gave the reason.
    logic         late;
    logic         icmp_type_valid;
    logic [7:0]   icmp_type;
    logic         target_valid;
    logic [127:0] target;      // ND target, network order as an integer
  } frame_report_t;

  // The part of a frame report that the counters take. The drop log takes
  // the rest in rows of four words from report_rows beside each parser.
  typedef struct packed {
    reason_t      reason;
    logic         bypassed;
    logic         tenant_valid;
    logic [9:0]   tenant;
    logic [15:0]  length;
  } report_count_t;

  // ==========================================================================
  // Table commands
  // ==========================================================================
  typedef enum logic [3:0] {
    OP_INSERT     = 4'd1,
    OP_DELETE     = 4'd2,
    OP_FIND       = 4'd3,
    OP_READ_SLOT  = 4'd4,
    OP_CLEAR_SLOT = 4'd5,
    OP_CLEAR      = 4'd6,
    OP_INJECT     = 4'd7
  } opcode_t;

  typedef enum logic [3:0] {
    RESULT_OK          = 4'd0,
    RESULT_REPLACED    = 4'd1,
    RESULT_STASHED     = 4'd2,
    RESULT_NOT_FOUND   = 4'd3,
    RESULT_FULL        = 4'd4,
    RESULT_PARITY      = 4'd5,
    RESULT_NOT_CLEARED = 4'd6,
    RESULT_BAD_COMMAND = 4'd7
  } result_status_t;

  // command record: data words D0 to D6, then the opcode word
  typedef struct packed {
    logic [31:0]  op_word;     // [3:0] opcode, [5:4] table, [31:16] tag
    logic [223:0] data;        // D6..D0, entry data or slot location
  } command_t;

  localparam int RESULT_WORDS = 9;

  // ==========================================================================
  // Port counters, core domain events
  // ==========================================================================
  typedef struct packed {
    logic rx_good;
    logic rx_fcs_error;
    logic rx_runt;
    logic rx_oversize;
    logic rx_rx_er;
    logic rx_overflow;
    logic tx_frame;
    logic tx_error;
    logic link_down;
  } port_events_t;

endpackage
