/* ============================================================================
 * dpi_demo.c : plain C caller of the model's DPI-C entry points
 * ============================================================================ */
#include <stdio.h>
#include <string.h>

#include "upf_dpi.h"

int main(void) {
  svBitVecVal frame[512], out[512];
  int out_length = 0, color = 0, cls = 0, handle = 0;
  int reads = 0, writes = 0, moves = 0;
  long long key = upf_make_key(0x0200C0FFEE01LL, 100, 5);

  upf_model_reset();
  upf_set_port(4, 0x02000000A004LL, 0x0A000004, 1, 0xFFFF, 2000, 1000);
  upf_set_peer(7, 0x0A000107, 0x02000000B007LL);
  upf_set_session(42, 1, 0, 0x12345, 0x0BADCAFE, 7, 0);
  upf_set_flow(42, 1, 1, 9, 2, 46);
  upf_set_profile(0, 32000, 32000, 20000, 20000);
  upf_set_meter(3, 20000 << 8, 20000 << 8, 0, 0);
  if (upf_stream_insert(key, 42, 1, 3, 0, 77, &reads, &writes, &moves) != 0) {
    fprintf(stderr, "dpi_demo: insert failed\n");
    return 1;
  }

  /* 60-byte tagged frame to 02:00:c0:ff:ee:01, VLAN 100, PCP 5 */
  memset(frame, 0, sizeof frame);
  frame[0] = 0x0200C0FF;
  frame[1] = 0xEE010200;
  frame[2] = 0x00000001;
  frame[3] = 0x8100A064;
  frame[4] = 0x88B50000;
  int reason = upf_downlink(0, frame, 60, 10, 0, 0, 0, 0, out, 512, &out_length, &color, &cls,
                            &handle);

  printf("reason %d length %d color %d class %d handle %d (insert reads %d writes %d)\n", reason,
         out_length, color, cls, handle, reads, writes);
  printf("first words %08x %08x %08x %08x\n", out[0], out[1], out[2], out[3]);
  return reason == 0 && out_length == 122 && handle == 77 && reads == 6 && writes == 3 ? 0 : 1;
}
