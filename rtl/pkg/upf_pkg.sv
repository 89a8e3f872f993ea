// ============================================================================
// upf_pkg.sv : shared types and constants of the card
// ============================================================================

package upf_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int PORTS        = 8;
  localparam int SESSIONS     = 4096;
  localparam int PEERS        = 256;
  localparam int METERS       = 8192;
  localparam int PROFILES     = 256;
  localparam int HANDLES      = 32768;
  localparam int SLOTS        = 65536;
  localparam int CORE_MHZ     = 90;
  localparam int HEADER_BYTES = 58;
  localparam int HEADER_WORDS = 15;

  // --------------------------------------------------------------------------
  // Lane word
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        err;
    logic [1:0]  mty;
    logic [1:0]  starts;
    logic [31:0] data;
  } lane_word_t;

  // --------------------------------------------------------------------------
  // Stream key and slot
  // --------------------------------------------------------------------------
  typedef logic [62:0] stream_key_t;

  typedef struct packed {
    logic        spare;
    logic [14:0] handle;
    logic        blocked;
    logic [12:0] meter;
    logic [1:0]  qf;
    logic [11:0] session;
    logic        valid;
    stream_key_t key;
  } stream_slot_t;

  localparam logic [19:0] COUNTER_BASE = 20'h80000;

  // --------------------------------------------------------------------------
  // Meter colors
  // --------------------------------------------------------------------------
  localparam logic [1:0] GREEN  = 2'd0;
  localparam logic [1:0] YELLOW = 2'd1;
  localparam logic [1:0] RED    = 2'd2;

  // --------------------------------------------------------------------------
  // Drop reasons
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    DROP_NONE      = 4'd0,
    DROP_RX_ERROR  = 4'd1,
    DROP_LENGTH    = 4'd2,
    DROP_UNTAGGED  = 4'd3,
    DROP_MISS      = 4'd4,
    DROP_BLOCKED   = 4'd5,
    DROP_SESSION   = 4'd6,
    DROP_METER_RED = 4'd7,
    DROP_QUEUE     = 4'd8,
    DROP_LATE      = 4'd9,
    DROP_AGED      = 4'd10,
    DROP_HEADER    = 4'd11,
    DROP_TEID      = 4'd12,
    DROP_QFI       = 4'd13,
    DROP_OVERFLOW  = 4'd14
  } drop_reason_t;

  // --------------------------------------------------------------------------
  // GTP-U constants
  // --------------------------------------------------------------------------
  localparam logic [15:0] GTPU_PORT      = 16'd2152;
  localparam logic [7:0]  GTPU_FLAGS     = 8'h36;
  localparam logic [7:0]  GTPU_GPDU      = 8'hFF;
  localparam logic [7:0]  GTPU_EXT_PDU   = 8'h85;
  localparam logic [7:0]  IPV4_TTL       = 8'd64;

endpackage
