// ============================================================================
// tb_frame_pkg.sv : Ethernet frames, FCS and stream keys
// ============================================================================

package tb_frame_pkg;

  typedef byte unsigned bytes_t[$];

  localparam logic [15:0] TB_ETHERTYPE = 16'h88B5;
  localparam logic [15:0] TB_MAGIC     = 16'h7462;

  // --------------------------------------------------------------------------
  // Frame record
  // --------------------------------------------------------------------------
  class tb_frame;
    bytes_t      data;          // DA to end of payload, no FCS
    int          serial    = -1;
    int          port      = -1;
    bit          bad_fcs   = 0;
    int          rx_er_at  = -1; // byte index after the SFD, or -1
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

    function int wire_length();
      return data.size() + 4;
    endfunction

    function bit errored();
      return bad_fcs || rx_er_at >= 0 || aborted;
    endfunction

    function string describe();
      return $sformatf("frame %0d port %0d len %0d key %016h%s%s%s", serial, port,
                       wire_length(), key, bad_fcs ? " bad_fcs" : "",
                       rx_er_at >= 0 ? " rx_er" : "", aborted ? " aborted" : "");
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

  function automatic logic [62:0] stream_key(logic [47:0] da, logic [11:0] vid, logic [2:0] pcp);
    return {da, vid, pcp};
  endfunction

endpackage
