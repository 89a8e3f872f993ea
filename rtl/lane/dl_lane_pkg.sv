// ============================================================================
// dl_lane_pkg.sv : record formats inside the downlink lane
// ============================================================================

package dl_lane_pkg;

  // --------------------------------------------------------------------------
  // Frame record, written at frame end
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  epoch;
    logic [1:0]  cls;
    logic [9:0]  start;
    logic [10:0] finish;
    logic [8:0]  footprint;
    logic [10:0] length;
    logic [15:0] t_last;
    logic [1:0]  starts;
    logic        err;
    logic [3:0]  err_reason;
    logic        oversize;
    logic        untagged;
    logic        looked_up;
    logic        cut;
  } frame_t;

  // --------------------------------------------------------------------------
  // Lookup and session results
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        hit;
    logic        blocked;
    logic [12:0] meter;
    logic [14:0] handle;
    logic [15:0] stamp;
  } lookup_t;

  typedef struct packed {
    logic        session_valid;
    logic        blocked;
    logic        flow_valid;
    logic [5:0]  qfi;
    logic [5:0]  dscp;
    logic [31:0] remote_teid;
    logic [31:0] peer_ipv4;
    logic [47:0] peer_mac;
  } session_t;

  // --------------------------------------------------------------------------
  // Egress descriptor
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [9:0]  start;
    logic [8:0]  words;
    logic [10:0] length;
    logic        send;
    logic [15:0] stamp;
  } descriptor_t;

  localparam int MAX_WORDS    = 380;
  localparam int MIN_LENGTH   = 60;
  localparam int MAX_LENGTH   = 1518;
  localparam int WIRE_EXTRA   = 82;

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------
  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

endpackage
