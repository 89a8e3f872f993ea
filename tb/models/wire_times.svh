// ============================================================================
// wire_times.svh : transmit wire reports and start counts against the wire
// ============================================================================

// Included in the body of a lane bench module, which defines check, BYTE_NS,
// CORE_HALF, TX_CYCLE, PREAMBLE_CYCLES, WIRE_LATE_BT, rst_tx, tx_starts and
// the probes probe_wire_start, probe_wire_end, probe_wire_starts, probe_t_pin,
// probe_excuse, probe_excuse_clear, probe_receive_bt and probe_excuse_late.
// The bench opens a frame at its first byte, marks it made and lower at the
// transmitter's report, passes each report as it reaches clk_core and closes
// the frame at its last byte with its true end.
//
// A reported value is turned into the time at which the time base reads it,
// from now_bt and its remainder at the clk_core edge before the sample,
// because now_bt alone lags by up to 2.4 byte times.

// ============================================================================
// Frame start count
// ============================================================================
// The card's MAC steps its count at the register cycle of the first preamble
// byte and upf_top registers it once more, so the lane sees the count step
// as that byte reaches TXD, PREAMBLE_CYCLES after the slice takes the first
// byte. A MAC model without a preamble starts its frame one cycle after its
// first byte, as the lane sees the count. A transmit reset returns the count
// to 0, which the log keeps as an entry without a frame (first < 0).
typedef struct {
  realtime     first;
  realtime     at;
  int          number;
  bit          timed;
  bit          reported;
  realtime     report_at;
  logic [15:0] start_bt;
  logic [15:0] end_bt;
} start_entry_t;

typedef struct {
  realtime due;
  int      number;
} start_step_t;

localparam int START_LOG     = 64;
localparam int EXCUSE_CYCLES = 4;

start_entry_t start_log [$];
start_step_t  start_steps [$];
int           start_number = 0;
realtime      start_reset_at = 0;
realtime      excuse_cleared_at = 0;

always @(posedge clk_tx or posedge rst_tx)
  if (rst_tx) begin
    tx_starts <= '0;
    start_steps.delete();
    start_number = 0;
    while (start_log.size() != 0 && start_log[$].at > $realtime) void'(start_log.pop_back());
    if (start_log.size() == 0 || start_log[$].first >= 0) begin
      start_reset_at = $realtime;
      start_log.push_back('{first: -1.0, at: start_reset_at, default: 0});
    end
  end else begin
    while (start_steps.size() != 0 && start_steps[0].due < $realtime + TX_CYCLE / 2) begin
      tx_starts <= 2'(start_steps[0].number);
      void'(start_steps.pop_front());
    end
  end

always @(posedge clk_core)
  if (probe_excuse_clear) excuse_cleared_at = $realtime;

// Count of the frames started on TXD at or before a time. A start counts
// however close before that time it lies and not at all after it, which
// settles every start within a byte time of a last byte.
function automatic logic [1:0] starts_at(realtime at);
  for (int i = start_log.size() - 1; i >= 0; i--)
    if (start_log[i].at <= at) return 2'(start_log[i].number);
  return '0;
endfunction

// Log entry of the frame that a stamp names, the last one started at or
// before the last byte, or -1 when a reset or nothing lies between
function automatic int named_start(realtime last_byte, logic [1:0] stamp);
  for (int i = start_log.size() - 1; i >= 0; i--)
    if (start_log[i].at <= last_byte)
      return start_log[i].first >= 0 && 2'(start_log[i].number) == stamp ? i : -1;
  return -1;
endfunction

// First byte taken of that frame, the key of the benches' own wire logs
function automatic realtime named_first(realtime last_byte, logic [1:0] stamp);
  int i = named_start(last_byte, stamp);
  return i < 0 ? -1.0 : start_log[i].first;
endfunction

// ============================================================================
// Wire report times
// ============================================================================
typedef struct {
  realtime preamble;
  realtime first;
  int      number;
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
int         counts_checked = 0;
real        start_late_least = 1.0e9;
real        start_late_most = -1.0e9;
real        end_late_least = 1.0e9;
real        end_late_most = -1.0e9;

function automatic realtime base_time(logic [15:0] value, realtime base_at, logic [15:0] base_bt,
                                      real fraction);
  return base_at + (real'(int'($signed(value - base_bt))) - fraction) * BYTE_NS;
endfunction

// Called at the clk_tx edge that takes a frame's first byte. A frame of the
// card's MAC model is timed.
// The time is taken into a variable first, because $realtime inside an
// assignment pattern is truncated to whole nanoseconds in this simulator.
function automatic void open_wire_time(bit card);
  realtime first = $realtime;
  realtime at = first + (card ? PREAMBLE_CYCLES : 1) * TX_CYCLE;
  start_number++;
  start_log.push_back('{first: first, at: at, number: start_number, timed: card, default: 0});
  if (start_log.size() > START_LOG) void'(start_log.pop_front());
  start_steps.push_back('{due: at, number: start_number});
  wire_times.push_back('{preamble: at, first: first, number: start_number, timed: card,
                         default: 0});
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
  int         open [$] = wire_times.find_first_index(x) with (!x.reported);
  int         logged [$];
  wire_time_t entry;
  logic [1:0] count;
  if (open.size() == 0) begin
    check(0, "wire report with no frame on the wire waiting for it");
    return;
  end
  entry = wire_times[open[0]];
  count = 2'(entry.number);
  counts_checked++;
  check(probe_wire_starts == count,
        $sformatf("wire report of the frame started at %0.1f ns carries start count %0d, the MAC's is %0d",
                  entry.first, probe_wire_starts, count));

  // Report as class0_excuse keeps it
  logged = start_log.find_last_index(x) with (x.first == entry.first);
  if (logged.size() != 0) begin
    start_log[logged[0]].reported  = 1;
    start_log[logged[0]].report_at = $realtime;
    start_log[logged[0]].timed     = entry.timed && !entry.cut;
    start_log[logged[0]].start_bt  = probe_wire_start;
    start_log[logged[0]].end_bt    = probe_wire_end;
  end
  if (entry.timed && !entry.cut) note_report($realtime - entry.preamble);

  if (entry.cut) begin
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
  $display("wire reports of %0d frames: wire_start %0.2f to %0.2f and wire_end %0.2f to %0.2f byte times late, start count of %0d checked",
           times_checked, start_late_least, start_late_most, end_late_least, end_late_most,
           counts_checked);
  check(times_checked != 0 && counts_checked != 0, "wire reports timed and their start counts checked");
endfunction

// ============================================================================
// Report against the admission step
// ============================================================================
// A frame that has started by a class 0 frame's last byte is excused only if
// its report is in class0_excuse EXCUSE_CYCLES clk_core edges before the
// admission step samples the excuse: one to keep it, one each for the
// candidate, the pair and the best. The shortest time from a last byte to
// the admission step, less those edges, must exceed the longest time from a
// first preamble byte to its report.
int  reports_timed = 0;
int  admissions_timed = 0;
real report_most = -1.0e9;
real admission_least = 1.0e9;

function automatic void note_report(realtime delay);
  reports_timed++;
  if (delay / BYTE_NS > report_most) report_most = delay / BYTE_NS;
endfunction

function automatic logic [15:0] later_bt(logic [15:0] a, logic [15:0] b);
  return $signed(a - b) > 0 ? a : b;
endfunction

// Called at the clk_core edge at which the admission step samples the
// excuse, for a class 0 frame stamped at last_byte. With timed clear the
// bench has not modelled that time on RXD, and it is not measured.
function automatic void judge_admission(string name, realtime last_byte, logic [1:0] stamp,
                                        bit timed);
  int          named = named_start(last_byte, stamp);
  realtime     cutoff = $realtime - (EXCUSE_CYCLES * 2 - 1) * CORE_HALF;
  logic [15:0] wanted = probe_t_pin;
  int          open [$];

  if (timed) begin
    admissions_timed++;
    if (($realtime - last_byte) / BYTE_NS < admission_least)
      admission_least = ($realtime - last_byte) / BYTE_NS;
  end

  // The excuse of the frame that the stamp names, as class0_excuse holds it
  if (named >= 0) begin
    start_entry_t entry = start_log[named];
    if (entry.reported && entry.report_at <= cutoff && entry.report_at > excuse_cleared_at &&
        $signed(entry.start_bt - probe_t_pin) <= $signed(16'(probe_receive_bt)))
      wanted = later_bt(entry.end_bt - 16'(probe_excuse_late), probe_t_pin);
    open = wire_times.find_first_index(x) with (x.first == entry.first && !x.reported);
    if (!entry.reported || entry.report_at > cutoff)
      check(!(entry.reported ? entry.timed : open.size() != 0 && wire_times[open[0]].timed &&
                                             !wire_times[open[0]].cut),
            $sformatf("%s: the frame started on TXD %0.2f byte times before the last byte is %0s, and the admission step %0.2f byte times after it sees reports up to %0.2f",
                      name, (last_byte - entry.at) / BYTE_NS,
                      entry.reported ? $sformatf("reported %0.2f byte times after it",
                                                 (entry.report_at - last_byte) / BYTE_NS) : "not reported yet",
                      ($realtime - last_byte) / BYTE_NS, (cutoff - CORE_HALF - last_byte) / BYTE_NS));
  end
  check(probe_excuse == wanted,
        $sformatf("%s: excuse %0d at the admission step with t_pin %0d, stamp %0d, expected %0d from the frame started at %0.1f ns",
                  name, probe_excuse, probe_t_pin, stamp, wanted,
                  named >= 0 ? start_log[named].at : -1.0));
endfunction

function automatic void show_report_margin();
  real seen = admission_least - EXCUSE_CYCLES * 2 * CORE_HALF / BYTE_NS;
  $display("class 0 last FCS byte to the admission step: at least %0.2f byte times over %0d frames, %0.2f to the last report it sees",
           admission_least, admissions_timed, seen);
  $display("first preamble byte to wire_started in clk_core: at most %0.2f byte times over %0d reports",
           report_most, reports_timed);
  check(admissions_timed != 0 && reports_timed != 0 && seen > report_most,
        $sformatf("reports reach class0_excuse before the admission step: %0.2f byte times from a last byte, %0.2f from a first preamble byte",
                  seen, report_most));
endfunction
