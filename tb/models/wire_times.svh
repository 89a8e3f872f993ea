// ============================================================================
// wire_times.svh : transmit wire report times against the wire
// ============================================================================

// Included in the body of a lane bench module, which defines check, BYTE_NS,
// WIRE_LATE_BT, probe_wire_start and probe_wire_end. The bench adds a frame
// at its first byte, marks it made and lower at the transmitter's report,
// passes each report as it reaches clk_core and closes the frame at its last
// byte with its true end.
//
// A reported value is turned into the time at which the time base reads it,
// from now_bt and its remainder at the clk_core edge before the sample,
// because now_bt alone lags by up to 2.4 byte times.

typedef struct {
  realtime preamble;
  bit      timed;
  bit      made;
  bit      lower;
  bit      reported;
  bit      cut;
  realtime start_at;
  realtime end_at;
} wire_time_t;

wire_time_t wire_times [$];
int         times_checked = 0;
real        start_late_least = 1.0e9;
real        start_late_most = -1.0e9;
real        end_late_least = 1.0e9;
real        end_late_most = -1.0e9;

function automatic realtime base_time(logic [15:0] value, realtime base_at, logic [15:0] base_bt,
                                      real fraction);
  return base_at + (real'(int'($signed(value - base_bt))) - fraction) * BYTE_NS;
endfunction

function automatic void open_wire_time(realtime preamble, bit timed);
  wire_times.push_back('{preamble: preamble, timed: timed, default: 0});
endfunction

function automatic void mark_wire_time(bit lower);
  if (wire_times.size() == 0 || wire_times[$].made) return;
  wire_times[$].made  = 1;
  wire_times[$].lower = lower;
endfunction

// A frame cut by a transmit reset is not judged, but a report that it made
// still crosses and is taken for it
function automatic void cut_wire_times();
  wire_times = wire_times.find(x) with (x.made && !x.reported);
  foreach (wire_times[i]) wire_times[i].cut = 1;
endfunction

function automatic void take_wire_time(realtime base_at, logic [15:0] base_bt, real fraction);
  int open [$] = wire_times.find_first_index(x) with (!x.reported);
  if (open.size() == 0) begin
    check(0, "wire report with no frame on the wire waiting for it");
    return;
  end
  if (wire_times[open[0]].cut) begin
    wire_times.delete(open[0]);
    return;
  end
  wire_times[open[0]].reported = 1;
  wire_times[open[0]].start_at = base_time(probe_wire_start, base_at, base_bt, fraction);
  wire_times[open[0]].end_at   = base_time(probe_wire_end, base_at, base_bt, fraction);
endfunction

function automatic void close_wire_time(realtime gap_end, int bytes, bit lower);
  wire_time_t entry;
  real        start_late;
  real        end_late;
  if (wire_times.size() == 0) return;
  entry = wire_times.pop_front();
  check(entry.made && entry.reported,
        $sformatf("frame of %0d bytes from %0.1f ns has no wire report", bytes, entry.preamble));
  if (!entry.made || !entry.reported) return;
  check(entry.lower == lower, $sformatf("wire report of the frame of %0d bytes from %0.1f ns says lower %0d",
                                        bytes, entry.preamble, entry.lower));
  if (!entry.timed) return;

  start_late = (entry.start_at - entry.preamble) / BYTE_NS;
  end_late   = (entry.end_at - gap_end) / BYTE_NS;
  times_checked++;
  if (start_late < start_late_least) start_late_least = start_late;
  if (start_late > start_late_most) start_late_most = start_late;
  if (end_late < end_late_least) end_late_least = end_late;
  if (end_late > end_late_most) end_late_most = end_late;
  check(start_late >= 0.0 && start_late <= WIRE_LATE_BT,
        $sformatf("wire_start of the frame of %0d bytes is %0.2f byte times after its preamble at %0.1f ns",
                  bytes, start_late, entry.preamble));
  check(end_late >= 0.0 && end_late <= WIRE_LATE_BT,
        $sformatf("wire_end of the frame of %0d bytes is %0.2f byte times after its end at %0.1f ns",
                  bytes, end_late, gap_end));
endfunction

function automatic void show_wire_times();
  $display("wire reports of %0d frames: wire_start %0.2f to %0.2f and wire_end %0.2f to %0.2f byte times late",
           times_checked, start_late_least, start_late_most, end_late_least, end_late_most);
endfunction
