// ============================================================================
// ul_lane_pkg.sv : record formats inside the uplink lane
// ============================================================================

package ul_lane_pkg;

  // --------------------------------------------------------------------------
  // Reply kinds
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    REPLY_NONE = 2'd0,
    REPLY_ARP  = 2'd1,
    REPLY_ECHO = 2'd2
  } reply_kind_t;

  // --------------------------------------------------------------------------
  // Frame record, written after the last word
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  epoch;
    logic [1:0]  cls;
    logic [10:0] start;
    logic [8:0]  footprint;
    logic [10:0] length;
    logic [12:0] meter;
    logic [15:0] t_last;
    logic [1:0]  starts;
    logic        err;
    logic [3:0]  err_reason;
    logic        runt;
    logic        giant;
    logic        truncated;
    logic [3:0]  reason;
    reply_kind_t reply;
    logic        reserved;
  } ul_frame_t;

  // --------------------------------------------------------------------------
  // Reply request fields
  // --------------------------------------------------------------------------
  // ARP: peer is the sender hardware address and address the sender IPv4.
  // Echo: peer holds the IPv4 source and UDP source port, and address the
  // sequence number in its upper half.
  typedef struct packed {
    reply_kind_t kind;
    logic [47:0] source_mac;
    logic [47:0] peer;
    logic [31:0] address;
  } ul_reply_t;

  localparam int MIN_INNER    = 14;
  localparam int MAX_INNER    = 1518;
  localparam int INNER_OFFSET = 44;
  localparam int ECHO_LENGTH  = 40;
  localparam int REPLY_WORDS  = 15;

endpackage
