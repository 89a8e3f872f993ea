// ============================================================================
// tb_frame_pkg.sv : Ethernet frames, FCS and stream keys
// ============================================================================

package tb_frame_pkg;

  typedef byte unsigned bytes_t[$];

  localparam logic [15:0] TB_ETHERTYPE = 16'h88B5;
  localparam logic [15:0] TB_MAGIC     = 16'h7462;

  // Uplink frames carry their serial number after these two bytes: an N3
  // frame in its Ethernet source (which a reply takes as its destination),
  // an inner frame in its own source.
  localparam logic [15:0] TB_N3_MARK    = 16'h0272;
  localparam logic [15:0] TB_INNER_MARK = 16'h0275;

  // --------------------------------------------------------------------------
  // Frame record
  // --------------------------------------------------------------------------
  class tb_frame;
    bytes_t      data;          // DA to end of payload, no FCS
    int          serial    = -1;
    int          port      = -1;
    bit          bad_fcs   = 0;
    int          rx_er_at  = -1; // byte index after the SFD, or -1
    int          lead_er_at = -1; // byte index from the first preamble byte, or -1
    int          gap       = 12; // idle bytes ahead of the preamble
    int          preamble  = 7;
    bit          aborted   = 0;
    bit          fcs_ok    = 0;
    realtime     t_first   = 0;  // first DA nibble on the wire
    realtime     t_last    = 0;  // last FCS nibble on the wire
    logic [62:0] key;
    int          cls       = -1;
    int          lane      = -1;
    int          stream    = -1;
    int          reason    = -1; // model verdict, -1 until known
    int          color     = -1;
    int          handle    = -1;
    bit          seen      = 0;
    realtime     t_out     = 0;
    string       note;
    int          session   = -1; // uplink: session named by the TEID
    int          meant     = -1; // uplink: reason the test means the frame to get
    bit          may_lose  = 0;  // lost to a reset of its own domain

    function int wire_length();
      return data.size() + 4;
    endfunction

    function bit rx_error();
      return rx_er_at >= 0 || lead_er_at >= 0;
    endfunction

    function bit errored();
      return bad_fcs || rx_error() || aborted;
    endfunction

    function string describe();
      return $sformatf("frame %0d port %0d len %0d key %016h%s%s%s", serial, port,
                       wire_length(), key, bad_fcs ? " bad_fcs" : "",
                       rx_error() ? " rx_er" : "", aborted ? " aborted" : "");
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Kept as static methods so that each exists once in the simulator; plain
  // package functions would be copied into every caller.
  class frame_util;
    static function automatic logic [31:0] crc32(input bytes_t data, int first = 0,
                                                 int count = -1);
      logic [31:0] crc = 32'hFFFF_FFFF;
      int last = (count < 0) ? data.size() : first + count;
      for (int i = first; i < last; i++) begin
        crc = crc ^ 32'(data[i]);
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
      return ~crc;
    endfunction

    // The serial number follows a magic word, so that an encapsulated copy
    // can be traced back to the frame it came from.
    static function automatic tb_frame make_tagged(logic [47:0] da, logic [47:0] sa,
                                                   logic [11:0] vid, logic [2:0] pcp,
                                                   int wire_length, int serial, int port);
      tb_frame frame;
      int      length = wire_length - 4;
      frame = new();
      frame.serial = serial;
      frame.port   = port;
      frame.key    = {da, vid, pcp};
      for (int i = 5; i >= 0; i--) frame.data.push_back(da[8*i +: 8]);
      for (int i = 5; i >= 0; i--) frame.data.push_back(sa[8*i +: 8]);
      frame.data.push_back(8'h81);
      frame.data.push_back(8'h00);
      frame.data.push_back({pcp, 1'b0, vid[11:8]});
      frame.data.push_back(vid[7:0]);
      frame.data.push_back(TB_ETHERTYPE[15:8]);
      frame.data.push_back(TB_ETHERTYPE[7:0]);
      frame.data.push_back(TB_MAGIC[15:8]);
      frame.data.push_back(TB_MAGIC[7:0]);
      for (int i = 3; i >= 0; i--) frame.data.push_back(serial[8*i +: 8]);
      while (frame.data.size() < length)
        frame.data.push_back(8'(frame.data.size() * 7 + serial));
      while (frame.data.size() > length) void'(frame.data.pop_back());
      return frame;
    endfunction

    // Serial number of a tagged frame found at a byte offset, or -1
    static function automatic int find_serial(input bytes_t data, int offset);
      if (data.size() < offset + 20) return -1;
      if (data[offset + 12] != 8'h81 || data[offset + 13] != 8'h00) return -1;
      if ({data[offset + 16], data[offset + 17]} != TB_ETHERTYPE) return -1;
      if ({data[offset + 18], data[offset + 19]} != TB_MAGIC) return -1;
      if (data.size() < offset + 24) return -1;
      return int'({data[offset + 20], data[offset + 21], data[offset + 22], data[offset + 23]});
    endfunction

    // ------------------------------------------------------------------------
    // Uplink frames
    // ------------------------------------------------------------------------
    static function automatic void put(ref bytes_t data, input logic [63:0] value, int count);
      for (int i = count - 1; i >= 0; i--) data.push_back(value[8*i +: 8]);
    endfunction

    static function automatic logic [31:0] get(input bytes_t data, int offset, int count);
      logic [31:0] value = 0;
      for (int i = 0; i < count; i++) value = {value[23:0], data[offset + i]};
      return value;
    endfunction

    static function automatic void set(ref bytes_t data, input int offset, logic [31:0] value,
                                       int count);
      for (int i = 0; i < count; i++) data[offset + i] = value[8*(count - 1 - i) +: 8];
    endfunction

    // Header checksum of the IPv4 header at byte 14, made right again
    static function automatic void ipv4_fix(ref bytes_t data);
      logic [31:0] sum = 0;
      set(data, 24, 0, 2);
      for (int i = 14; i < 34; i += 2) sum += get(data, i, 2);
      sum = sum[15:0] + sum[31:16];
      sum = sum[15:0] + sum[31:16];
      set(data, 24, ~sum[15:0], 2);
    endfunction

    // Outer Ethernet and IPv4 of an uplink frame from the gNB of lane n,
    // with total and UDP length for a payload of udp_payload bytes
    static function automatic void put_outer(ref bytes_t data, input logic [47:0] port_mac,
                                             logic [31:0] port_ipv4, int serial, int lane,
                                             int udp_payload, logic [15:0] source_port);
      put(data, port_mac, 6);
      put(data, {TB_N3_MARK, 32'(serial)}, 6);
      put(data, 16'h0800, 2);
      put(data, {8'h45, 8'h00}, 2);
      put(data, 28 + udp_payload, 2);
      put(data, serial, 2);
      put(data, 16'h0000, 2);
      put(data, {8'd64, 8'd17}, 2);
      put(data, 16'h0000, 2);
      put(data, 32'h0A09_0001 + 32'(lane), 4);
      put(data, port_ipv4, 4);
      ipv4_fix(data);
      put(data, source_port, 2);
      put(data, 16'd2152, 2);
      put(data, 8 + udp_payload, 2);
      put(data, 16'h0000, 2);
    endfunction

    static function automatic tb_frame make_gpdu(logic [47:0] port_mac, logic [31:0] port_ipv4,
                                                 logic [31:0] teid, logic [5:0] qfi,
                                                 int inner_length, int serial, int lane);
      tb_frame frame = new();
      frame.serial = serial;
      frame.lane   = lane;
      frame.port   = 4 + lane;
      put_outer(frame.data, port_mac, port_ipv4, serial, lane, 16 + inner_length, 16'd2152);
      put(frame.data, {8'h34, 8'hFF}, 2);
      put(frame.data, 8 + inner_length, 2);
      put(frame.data, teid, 4);
      put(frame.data, {16'h0000, 8'h00, 8'h85}, 4);
      put(frame.data, {8'h01, 8'h10, 2'b00, qfi, 8'h00}, 4);

      // Inner frame to the N6 host of the lane
      put(frame.data, 48'h02_66_00_00_00_00 | 48'(lane), 6);
      put(frame.data, {TB_INNER_MARK, 32'(serial)}, 6);
      put(frame.data, TB_ETHERTYPE, 2);
      while (frame.data.size() < 58 + inner_length)
        frame.data.push_back(8'(frame.data.size() * 13 + serial));
      while (frame.data.size() < 60) frame.data.push_back(8'h00);
      return frame;
    endfunction

    static function automatic tb_frame make_arp(logic [47:0] da, logic [31:0] port_ipv4,
                                                int serial, int lane);
      tb_frame frame = new();
      frame.serial = serial;
      frame.lane   = lane;
      frame.port   = 4 + lane;
      put(frame.data, da, 6);
      put(frame.data, {TB_N3_MARK, 32'(serial)}, 6);
      put(frame.data, 16'h0806, 2);
      put(frame.data, {16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0001}, 8);
      put(frame.data, {TB_N3_MARK, 32'(serial)}, 6);
      put(frame.data, 32'h0A09_0001 + 32'(lane), 4);
      put(frame.data, 48'h0, 6);
      put(frame.data, port_ipv4, 4);
      while (frame.data.size() < 60) frame.data.push_back(8'h00);
      return frame;
    endfunction

    // A request with a recovery element has an IPv4 total length of 42, one
    // without it 40
    static function automatic tb_frame make_echo(logic [47:0] port_mac, logic [31:0] port_ipv4,
                                                 int serial, int lane, bit recovery);
      tb_frame frame = new();
      frame.serial = serial;
      frame.lane   = lane;
      frame.port   = 4 + lane;
      put_outer(frame.data, port_mac, port_ipv4, serial, lane, recovery ? 14 : 12,
                16'(30000 + serial % 20000));
      put(frame.data, {8'h32, 8'h01}, 2);
      put(frame.data, recovery ? 6 : 4, 2);
      put(frame.data, 32'h0, 4);
      put(frame.data, {serial[15:0], 8'h00, 8'h00}, 4);
      if (recovery) put(frame.data, 16'h0E00, 2);
      while (frame.data.size() < 60) frame.data.push_back(8'h00);
      return frame;
    endfunction

    // Serial number behind a mark at a byte offset, or -1
    static function automatic int marked_serial(input bytes_t data, int offset,
                                                logic [15:0] mark);
      if (data.size() < offset + 6 || get(data, offset, 2) != 32'(mark)) return -1;
      return int'(get(data, offset + 2, 4));
    endfunction

    static function automatic string hex_bytes(input bytes_t data, int first, int count);
      string text = "";
      for (int i = first; i < first + count && i < data.size(); i++)
        text = {text, $sformatf("%02x", data[i])};
      return text;
    endfunction

    // First differing byte, or -1 when equal
    static function automatic int first_difference(input bytes_t actual, input bytes_t expected);
      int count = actual.size() < expected.size() ? actual.size() : expected.size();
      for (int i = 0; i < count; i++)
        if (actual[i] != expected[i]) return i;
      return (actual.size() == expected.size()) ? -1 : count;
    endfunction
  endclass

  `include "fcs_forge.svh"

  function automatic logic [31:0] crc32(input bytes_t data, int first = 0, int count = -1);
    return frame_util::crc32(data, first, count);
  endfunction

  function automatic tb_frame make_tagged(logic [47:0] da, logic [47:0] sa, logic [11:0] vid,
                                          logic [2:0] pcp, int wire_length, int serial, int port);
    return frame_util::make_tagged(da, sa, vid, pcp, wire_length, serial, port);
  endfunction

  function automatic int find_serial(input bytes_t data, int offset);
    return frame_util::find_serial(data, offset);
  endfunction

  function automatic string hex_bytes(input bytes_t data, int first, int count);
    return frame_util::hex_bytes(data, first, count);
  endfunction

  function automatic int first_difference(input bytes_t actual, input bytes_t expected);
    return frame_util::first_difference(actual, expected);
  endfunction

  function automatic tb_frame make_gpdu(logic [47:0] port_mac, logic [31:0] port_ipv4,
                                        logic [31:0] teid, logic [5:0] qfi, int inner_length,
                                        int serial, int lane);
    return frame_util::make_gpdu(port_mac, port_ipv4, teid, qfi, inner_length, serial, lane);
  endfunction

  function automatic int marked_serial(input bytes_t data, int offset, logic [15:0] mark);
    return frame_util::marked_serial(data, offset, mark);
  endfunction

  function automatic logic [62:0] stream_key(logic [47:0] da, logic [11:0] vid, logic [2:0] pcp);
    return {da, vid, pcp};
  endfunction

endpackage
