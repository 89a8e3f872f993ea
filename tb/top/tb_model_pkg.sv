// ============================================================================
// tb_model_pkg.sv : reference model calls through DPI-C
// ============================================================================

package tb_model_pkg;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  import "DPI-C" function void tb_model_reset();
  import "DPI-C" function void tb_model_port(input int port, input longint mac, input int ipv4,
                                             input int pcp_to_class, input int limit_ns,
                                             input int fixed_ns);
  import "DPI-C" function void tb_model_peer(input int index, input int ipv4, input longint mac);
  import "DPI-C" function void tb_model_session(input int index, input int valid, input int blocked,
                                                input int teid_tag, input int remote_teid,
                                                input int peer, input int ul_meter,
                                                input int flow0, input int flow1,
                                                input int flow2, input int flow3);
  import "DPI-C" function void tb_model_profile(input int index, input int cir, input int pir,
                                                input int cbs, input int pbs);
  import "DPI-C" function void tb_model_meter_write(input int meter, input int tc, input int tp,
                                                    input int profile, input int now);
  import "DPI-C" function void tb_model_session_keep(input int index);

  // --------------------------------------------------------------------------
  // Stream table
  // --------------------------------------------------------------------------
  import "DPI-C" function int tb_model_insert(input longint key, input int session, input int qf,
                                              input int meter, input int blocked, input int handle);
  import "DPI-C" function int tb_model_delete(input longint key);
  import "DPI-C" function int tb_model_block(input longint key, input int blocked);
  import "DPI-C" function longint tb_model_find_moving_key(input int seed);
  import "DPI-C" function int tb_model_slot(input longint key, input int way);
  import "DPI-C" function longint tb_model_occupant(input longint key, input int way);
  import "DPI-C" function int tb_model_last_moves();
  import "DPI-C" function longint tb_model_sram_word(input int address);
  import "DPI-C" function int tb_model_table_size();

  // --------------------------------------------------------------------------
  // Frames and meters
  // --------------------------------------------------------------------------
  import "DPI-C" function void tb_model_frame_clear();
  import "DPI-C" function void tb_model_frame_byte(input byte unsigned value);
  import "DPI-C" function byte unsigned tb_model_out_byte(input int index);
  import "DPI-C" function int tb_model_downlink(input int lane, input int serial,
                                                input int rx_error, input int bad_fcs,
                                                input int now, output int color, output int cls,
                                                output int meter, output int handle,
                                                output int session);
  import "DPI-C" function int tb_model_encapsulate(input int serial, input int ident,
                                                   input int seq_number);
  import "DPI-C" function int tb_model_uplink_probe(input int lane, input int previous,
                                                    output int meter, output int bytes);
  import "DPI-C" function int tb_model_uplink(input int lane, input int serial, input int rx_error,
                                              input int bad_fcs, input int now, input int previous,
                                              output int color, output int cls, output int meter,
                                              output int bytes, output int reply);
  import "DPI-C" function int tb_model_uplink_expected(input int serial);
  import "DPI-C" function void tb_model_uplink_forget(input int serial);
  import "DPI-C" function int tb_model_meter_op(input int meter, input int bytes, input int now);
  import "DPI-C" function void tb_model_meter_state(input int meter, output int tc, output int tp,
                                                    output int last, output int profile);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  import "DPI-C" function void tb_model_stream_counter(input int handle, output longint forwarded,
                                                       output int dropped, output int reason);
  import "DPI-C" function int tb_model_port_drop(input int port, input int reason);

  localparam int COLOR_GREEN  = 0;
  localparam int COLOR_YELLOW = 1;
  localparam int COLOR_RED    = 2;
  localparam int COLOR_NONE   = 3;

  localparam int DROP_NONE     = 0;
  localparam int DROP_RX_ERROR = 1;
  localparam int DROP_LENGTH   = 2;
  localparam int DROP_MISS     = 4;
  localparam int DROP_BLOCKED  = 5;
  localparam int DROP_METER    = 7;
  localparam int DROP_QUEUE    = 8;
  localparam int DROP_LATE     = 9;
  localparam int DROP_AGED     = 10;
  localparam int DROP_HEADER   = 11;
  localparam int DROP_TEID     = 12;
  localparam int DROP_QFI      = 13;

  // Frame bytes cross one at a time, because open arrays do not cross DPI here
  function automatic void model_frame(tb_frame_pkg::bytes_t data);
    tb_model_frame_clear();
    foreach (data[i]) tb_model_frame_byte(data[i]);
  endfunction

  function automatic tb_frame_pkg::bytes_t model_output(int length);
    tb_frame_pkg::bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(tb_model_out_byte(i));
    return data;
  endfunction

endpackage
