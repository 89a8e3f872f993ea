// ============================================================================
// upf_dpi.svh : DPI-C imports of the reference model
// ============================================================================
`ifndef UPF_DPI_SVH
`define UPF_DPI_SVH

localparam int UPF_DPI_WORDS = 512;

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------
import "DPI-C" function void upf_model_reset();
import "DPI-C" function void upf_set_port(input int port, input longint mac, input int ipv4,
                                          input int enable, input int pcp_to_class,
                                          input int residence_limit_ns, input int fixed_latency_ns);
import "DPI-C" function void upf_set_port_threshold(input int port, input int cls,
                                                    input int green_words, input int yellow_words);
import "DPI-C" function void upf_set_session(input int index, input int valid, input int blocked,
                                             input int teid_tag, input int remote_teid,
                                             input int peer, input int ul_meter);
import "DPI-C" function void upf_set_flow(input int index, input int slot, input int valid,
                                          input int qfi, input int cls, input int dscp);
import "DPI-C" function void upf_set_peer(input int index, input int ipv4, input longint mac);
import "DPI-C" function void upf_set_profile(input int index, input int cir, input int pir,
                                             input int cbs, input int pbs);
import "DPI-C" function void upf_set_meter(input int meter, input int tc, input int tp,
                                           input int profile, input int now_us);
import "DPI-C" function void upf_set_counters(input int port, input int ident, input int sequence_number);

// ----------------------------------------------------------------------------
// Stream table
// ----------------------------------------------------------------------------
import "DPI-C" function int upf_set_chain_max(input int chain_max);
import "DPI-C" function int upf_stream_insert(input longint key, input int session, input int qf,
                                              input int meter, input int blocked, input int handle,
                                              output int reads, output int writes, output int moves);
import "DPI-C" function int upf_stream_delete(input longint key);
import "DPI-C" function int upf_stream_modify(input longint key, input int session, input int qf,
                                              input int meter, input int blocked, input int handle);
import "DPI-C" function int upf_stream_block(input longint key, input int blocked);
import "DPI-C" function int upf_stream_lookup(input longint key, output int blocked,
                                              output int session, output int qf,
                                              output int meter, output int handle);
import "DPI-C" function longint upf_sram_word(input int address);
import "DPI-C" function longint upf_make_key(input longint mac, input int vid, input int pcp);
import "DPI-C" function int upf_hash(input longint key, input int way);
import "DPI-C" function longint upf_hash_mix(input longint key);

// ----------------------------------------------------------------------------
// Meters and counters
// ----------------------------------------------------------------------------
import "DPI-C" function int upf_meter_op(input int meter, input int bytes, input int now_us);
import "DPI-C" function void upf_meter_state(input int meter, output int tc, output int tp,
                                             output int last_us, output int profile);
import "DPI-C" function longint upf_stream_counter(input int handle, input int word);
import "DPI-C" function int upf_port_drops(input int port, input int reason);
import "DPI-C" function void upf_count_aged(input int port, input int wire_bytes);

// ----------------------------------------------------------------------------
// Frames
// ----------------------------------------------------------------------------
import "DPI-C" function int upf_downlink(input int lane, input bit [31:0] words [UPF_DPI_WORDS],
                                         input int length, input int now_us,
                                         input int ring_fill_words, input longint last_byte_ns,
                                         input longint backlog_end_ns, input int flags,
                                         output bit [31:0] out_words [UPF_DPI_WORDS],
                                         input int out_capacity_words, output int out_length,
                                         output int color, output int cls, output int handle);
import "DPI-C" function int upf_uplink(input int lane, input bit [31:0] words [UPF_DPI_WORDS],
                                       input int length, input int now_us,
                                       input int ring_fill_words, input longint last_byte_ns,
                                       input longint backlog_end_ns, input int flags,
                                       output bit [31:0] out_words [UPF_DPI_WORDS],
                                       input int out_capacity_words, output int out_length,
                                       output int color, output int cls, output int out_port);
import "DPI-C" function void upf_frame_clear();
import "DPI-C" function void upf_frame_push(input int data);
import "DPI-C" function int upf_downlink_pushed(input int lane, input int now_us,
                                                input int ring_fill_words, input longint last_byte_ns,
                                                input longint backlog_end_ns, input int flags);
import "DPI-C" function int upf_uplink_pushed(input int lane, input int now_us,
                                              input int ring_fill_words, input longint last_byte_ns,
                                              input longint backlog_end_ns, input int flags);
import "DPI-C" function int upf_result_length();
import "DPI-C" function int upf_result_byte(input int index);
import "DPI-C" function int upf_result_forwarded();
import "DPI-C" function int upf_result_reply();
import "DPI-C" function int upf_result_color();
import "DPI-C" function int upf_result_class();
import "DPI-C" function int upf_result_out_port();
import "DPI-C" function int upf_result_ring_words();
import "DPI-C" function longint upf_result_departure_ns();

`endif
