/* ============================================================================
 * upf_dpi.h : C prototypes of the model's DPI-C entry points
 * ============================================================================ */
#ifndef UPF_DPI_H
#define UPF_DPI_H

#include <stdint.h>

#if defined(__has_include)
#if __has_include("svdpi.h")
#include "svdpi.h"
#define UPF_HAVE_SVDPI 1
#endif
#endif
#ifndef UPF_HAVE_SVDPI
typedef uint32_t svBitVecVal;
#endif

#ifdef __cplusplus
extern "C" {
#endif

/* Configuration */
void upf_model_reset(void);
void upf_set_port(int port, long long mac, int ipv4, int enable, int pcp_to_class,
                  int residence_limit_ns, int fixed_latency_ns);
void upf_set_port_threshold(int port, int cls, int green_words, int yellow_words);
void upf_set_session(int index, int valid, int blocked, int teid_tag, int remote_teid, int peer,
                     int ul_meter);
void upf_set_flow(int index, int slot, int valid, int qfi, int cls, int dscp);
void upf_set_peer(int index, int ipv4, long long mac);
void upf_set_profile(int index, int cir, int pir, int cbs, int pbs);
void upf_set_meter(int meter, int tc, int tp, int profile, int now_us);
void upf_set_counters(int port, int ident, int sequence);

/* Stream table */
int     upf_set_chain_max(int chain_max);
int     upf_stream_insert(long long key, int session, int qf, int meter, int blocked, int handle,
                          int* reads, int* writes, int* moves);
int     upf_stream_delete(long long key);
int     upf_stream_modify(long long key, int session, int qf, int meter, int blocked, int handle);
int     upf_stream_block(long long key, int blocked);
int     upf_stream_lookup(long long key, int* blocked, int* session, int* qf, int* meter, int* handle);
long long upf_sram_word(int address);
long long upf_make_key(long long mac, int vid, int pcp);
int     upf_hash(long long key, int way);
long long upf_hash_mix(long long key);

/* Meters and counters */
int     upf_meter_op(int meter, int bytes, int now_us);
void    upf_meter_state(int meter, int* tc, int* tp, int* last_us, int* profile);
long long upf_stream_counter(int handle, int word);
int     upf_port_drops(int port, int reason);
void    upf_count_aged(int port, int wire_bytes);

/* Frames as word arrays */
int upf_downlink(int lane, const svBitVecVal* words, int length, int now_us, int ring_fill_words,
                 long long last_byte_ns, long long backlog_end_ns, int flags, svBitVecVal* out_words,
                 int out_capacity_words, int* out_length, int* color, int* cls, int* handle);
int upf_uplink(int lane, const svBitVecVal* words, int length, int now_us, int ring_fill_words,
               long long last_byte_ns, long long backlog_end_ns, int flags, svBitVecVal* out_words,
               int out_capacity_words, int* out_length, int* color, int* cls, int* out_port);

/* Frames byte by byte */
void    upf_frame_clear(void);
void    upf_frame_push(int byte);
int     upf_downlink_pushed(int lane, int now_us, int ring_fill_words, long long last_byte_ns,
                            long long backlog_end_ns, int flags);
int     upf_uplink_pushed(int lane, int now_us, int ring_fill_words, long long last_byte_ns,
                          long long backlog_end_ns, int flags);
int     upf_result_length(void);
int     upf_result_byte(int index);
int     upf_result_forwarded(void);
int     upf_result_reply(void);
int     upf_result_color(void);
int     upf_result_class(void);
int     upf_result_out_port(void);
int     upf_result_ring_words(void);
long long upf_result_departure_ns(void);

#ifdef __cplusplus
}
#endif

#endif
