-- ============================================================================
-- rmw_pipeline.m : meter pipeline and counter engine, cycle by cycle
-- ============================================================================

-- Values are kept mod 4. Every operation is checked against a ghost copy that
-- applies the same operations one at a time in grant order. The meter
-- pipeline and the counter engine share no state, so they are checked in
-- separate runs (CHECK_METERS true, then false) to avoid a product of their
-- state spaces.
const
  NUM_METERS    : 2;
  NUM_WORDS     : 2;
  MODULUS       : 4;
  READ_LATENCY  : 3;
  FORWARD_WRITE : true;
  FORWARD_BACK  : true;
  MERGE_PENDING : true;
  SHADOW_WRITES : true;
  CHECK_METERS  : true;

type
  value_t : 0..MODULUS-1;
  meter_t : 0..NUM_METERS-1;
  word_t  : 0..NUM_WORDS-1;
  depth_t : 1..READ_LATENCY;

  meter_kind_t : enum { MK_FRAME, MK_REFRESH, MK_HOST };

  meter_op_r : record
    valid    : boolean;
    kind     : meter_kind_t;
    meter    : meter_t;
    argument : value_t;
    operand  : value_t;
    result   : value_t;
  end;

  shadow_t : enum { SH_EMPTY, SH_HIGH, SH_FULL };

  read_r : record
    valid : boolean;
    word  : word_t;
  end;

  -- pending-write table entry, one per counter word at this size
  pending_r : record
    valid         : boolean;
    known         : boolean;
    value         : value_t;
    delta         : value_t;
    cleared       : boolean;
    report_wait   : boolean;
    report_delta  : value_t;
    write_pending : boolean;
    write_value   : value_t;
    dirty         : boolean;
  end;

  counter_kind_t : enum { CK_NONE, CK_INCREMENT, CK_CLEAR, CK_REPORT };

var
  -- meter state EBR and pipeline
  meter_ram    : array [meter_t] of value_t;
  read_stage   : meter_op_r;
  compute_stage : meter_op_r;
  write_stage  : meter_op_r;
  back_stage   : meter_op_r;
  meter_ghost  : array [meter_t] of value_t;

  -- host shadow register, two halves of the state
  shadow       : shadow_t;
  shadow_meter : meter_t;
  shadow_value : value_t;

  -- counter engine
  sram         : array [word_t] of value_t;
  read_pipe    : array [depth_t] of read_r;
  pending      : array [word_t] of pending_r;
  counter_ghost : array [word_t] of value_t;
  report_count : array [word_t] of 0..2;
  report_queue : array [word_t] of array [0..1] of value_t;

-- ============================================================================
-- Meter arithmetic
-- ============================================================================

function meter_next(kind : meter_kind_t; state : value_t; argument : value_t) : value_t;
begin
  switch kind
  case MK_FRAME:   return (state + 1) % MODULUS;
  case MK_REFRESH: return (state + 2) % MODULUS;
  case MK_HOST:    return argument;
  endswitch;
end;

function idle_meter_op() : meter_op_r;
var op : meter_op_r;
begin
  op.valid := false;
  undefine op.kind;
  undefine op.meter;
  undefine op.argument;
  undefine op.operand;
  undefine op.result;
  return op;
end;

-- ============================================================================
-- Counter arithmetic
-- ============================================================================

function idle_entry() : pending_r;
var entry : pending_r;
begin
  entry.valid := false;
  undefine entry.known;
  undefine entry.value;
  undefine entry.delta;
  undefine entry.cleared;
  undefine entry.report_wait;
  undefine entry.report_delta;
  undefine entry.write_pending;
  undefine entry.write_value;
  undefine entry.dirty;
  return entry;
end;

procedure report_out(word : word_t; value : value_t);
begin
  if report_count[word] = 0 then error "report with none expected"; endif;
  assert report_queue[word][0] = value "report value differs from sequential count";
  if report_count[word] = 2 then
    report_queue[word][0] := report_queue[word][1];
    undefine report_queue[word][1];
  else
    undefine report_queue[word][0];
  endif;
  report_count[word] := report_count[word] - 1;
end;

procedure post_write(word : word_t);
begin
  pending[word].write_pending := true;
  pending[word].write_value := pending[word].value;
  pending[word].dirty := false;
end;

function read_outstanding(word : word_t) : boolean;
begin
  return exists d : depth_t do read_pipe[d].valid & read_pipe[d].word = word endexists;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for m : meter_t do
    meter_ram[m] := 0;
    meter_ghost[m] := 0;
  endfor;
  read_stage := idle_meter_op();
  compute_stage := idle_meter_op();
  write_stage := idle_meter_op();
  back_stage := idle_meter_op();
  shadow := SH_EMPTY;
  undefine shadow_meter;
  undefine shadow_value;

  for w : word_t do
    sram[w] := 0;
    counter_ghost[w] := 0;
    pending[w] := idle_entry();
    report_count[w] := 0;
    undefine report_queue[w];
  endfor;
  for d : depth_t do
    read_pipe[d].valid := false;
    undefine read_pipe[d].word;
  endfor;
end;

-- ============================================================================
-- Host shadow writes
-- ============================================================================

-- The two halves are separate register writes. Frames keep running between
-- them and never see the shadow.
ruleset m : meter_t; high : 0..1 do
  rule "host writes shadow high half"
    CHECK_METERS & SHADOW_WRITES & shadow = SH_EMPTY
  ==>
  begin
    shadow := SH_HIGH;
    shadow_meter := m;
    shadow_value := high * 2;
  end;
endruleset;

ruleset low : 0..1 do
  rule "host writes shadow low half"
    shadow = SH_HIGH
  ==>
  begin
    shadow := SH_FULL;
    shadow_value := shadow_value + low;
  end;
endruleset;

-- Without the shadow a host half lands in the EBR at once, under any
-- operation of the same meter that is still in flight.
ruleset m : meter_t; value : value_t do
  rule "host writes meter state directly"
    CHECK_METERS & !SHADOW_WRITES
  ==>
  begin
    meter_ram[m] := value;
    meter_ghost[m] := value;
  end;
endruleset;

-- ============================================================================
-- Meter pipeline clock
-- ============================================================================

-- choice 0 is an idle cycle, 1 a frame, 2 a refresh, 3 the host commit
ruleset choice : 0..3; m : meter_t do
  rule "clk_core cycle"
    CHECK_METERS & (choice = 1 | choice = 2 | m = 0) & (choice != 3 | shadow = SH_FULL)
  ==>
  var
    entering : meter_op_r;
    operand  : value_t;
    read_data : value_t;
  begin
    -- write stage against the sequential state
    if write_stage.valid then
      meter_ghost[write_stage.meter] :=
        meter_next(write_stage.kind, meter_ghost[write_stage.meter], write_stage.argument);
      assert write_stage.result = meter_ghost[write_stage.meter] "meter update lost or doubled";
    endif;

    -- compute stage with forwarding from write and write-back
    if compute_stage.valid then
      operand := compute_stage.operand;
      if FORWARD_BACK & back_stage.valid & back_stage.meter = compute_stage.meter then
        operand := back_stage.result;
      endif;
      if FORWARD_WRITE & write_stage.valid & write_stage.meter = compute_stage.meter then
        operand := write_stage.result;
      endif;
      compute_stage.operand := operand;
      compute_stage.result := meter_next(compute_stage.kind, operand, compute_stage.argument);
    endif;

    -- EBR read sees the memory before this cycle's write
    if read_stage.valid then
      read_data := meter_ram[read_stage.meter];
    endif;
    if write_stage.valid then
      meter_ram[write_stage.meter] := write_stage.result;
    endif;

    -- grant and ghost
    entering := idle_meter_op();
    if choice != 0 then
      entering.valid := true;
      switch choice
      case 1: entering.kind := MK_FRAME;   entering.meter := m; entering.argument := 0;
      case 2: entering.kind := MK_REFRESH; entering.meter := m; entering.argument := 0;
      case 3: entering.kind := MK_HOST;    entering.meter := shadow_meter;
              entering.argument := shadow_value;
              shadow := SH_EMPTY;
              undefine shadow_meter;
              undefine shadow_value;
      endswitch;
    endif;

    -- advance
    back_stage := write_stage;
    if back_stage.valid then
      undefine back_stage.kind;
      undefine back_stage.argument;
    endif;
    write_stage := compute_stage;
    if write_stage.valid then
      undefine write_stage.operand;
    endif;
    compute_stage := read_stage;
    if compute_stage.valid then
      compute_stage.operand := read_data;
    endif;
    read_stage := entering;
  end;
endruleset;

-- ============================================================================
-- Counter engine clock
-- ============================================================================

-- The report engine keeps one report per word outstanding. A second report
-- inside the read latency would be answered ahead of the first.
ruleset kind : counter_kind_t; w : word_t do
  rule "clk_sram cycle"
    !CHECK_METERS & (kind != CK_NONE | w = 0) & (kind != CK_REPORT | report_count[w] = 0)
  ==>
  var
    returning : read_r;
    data      : value_t;
    word      : word_t;
    hit       : boolean;
  begin
    -- read data returning after the read latency
    returning := read_pipe[READ_LATENCY];
    if returning.valid then
      word := returning.word;
      data := sram[word];
      if !pending[word].valid | pending[word].known then
        error "read data with no waiting entry";
      endif;
      if pending[word].report_wait then
        report_out(word, (data + pending[word].report_delta) % MODULUS);
        pending[word].value := pending[word].delta;
      elsif pending[word].cleared then
        pending[word].value := pending[word].delta;
      else
        pending[word].value := (data + pending[word].delta) % MODULUS;
      endif;
      pending[word].known := true;
      pending[word].report_wait := false;
      undefine pending[word].report_delta;
      undefine pending[word].delta;
      undefine pending[word].cleared;
      post_write(word);
    endif;

    for d := READ_LATENCY to 2 by -1 do
      read_pipe[d] := read_pipe[d-1];
    endfor;
    read_pipe[1].valid := false;
    undefine read_pipe[1].word;

    -- operation entering the engine
    if kind != CK_NONE then
      switch kind
      case CK_INCREMENT: counter_ghost[w] := (counter_ghost[w] + 1) % MODULUS;
      case CK_CLEAR:     counter_ghost[w] := 0;
      case CK_REPORT:
        if report_count[w] = 2 then error "report queue overrun"; endif;
        report_queue[w][report_count[w]] := counter_ghost[w];
        report_count[w] := report_count[w] + 1;
        counter_ghost[w] := 0;
      endswitch;

      hit := pending[w].valid & MERGE_PENDING;
      if hit & pending[w].known then
        switch kind
        case CK_INCREMENT: pending[w].value := (pending[w].value + 1) % MODULUS;
        case CK_CLEAR:     pending[w].value := 0;
        case CK_REPORT:    report_out(w, pending[w].value);
                           pending[w].value := 0;
        endswitch;
        if pending[w].write_pending then
          pending[w].dirty := true;
        else
          post_write(w);
        endif;
      elsif hit then
        switch kind
        case CK_INCREMENT: pending[w].delta := (pending[w].delta + 1) % MODULUS;
        case CK_CLEAR:     pending[w].cleared := true;
                           pending[w].delta := 0;
        case CK_REPORT:
          if pending[w].cleared then
            report_out(w, pending[w].delta);
          else
            pending[w].report_wait := true;
            pending[w].report_delta := pending[w].delta;
            pending[w].cleared := true;
          endif;
          pending[w].delta := 0;
        endswitch;
      else
        pending[w] := idle_entry();
        pending[w].valid := true;
        pending[w].known := false;
        pending[w].write_pending := false;
        pending[w].dirty := false;
        pending[w].report_wait := false;
        pending[w].cleared := kind != CK_INCREMENT;
        if kind = CK_INCREMENT then pending[w].delta := 1; else pending[w].delta := 0; endif;
        if kind = CK_REPORT then
          pending[w].report_wait := true;
          pending[w].report_delta := 0;
          pending[w].cleared := true;
        endif;
        read_pipe[1].valid := true;
        read_pipe[1].word := w;
      endif;
    endif;
  end;
endruleset;

-- Posted writes land after a delay set by the scheduler. The entry is
-- released only when no newer value waits behind the landed write.
ruleset w : word_t do
  rule "posted counter write lands"
    pending[w].valid & pending[w].write_pending
  ==>
  begin
    sram[w] := pending[w].write_value;
    if pending[w].dirty then
      post_write(w);
    elsif !read_outstanding(w) then
      pending[w] := idle_entry();
      assert sram[w] = counter_ghost[w] "counter differs from sequential count";
    else
      pending[w].write_pending := false;
      undefine pending[w].write_value;
    endif;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "idle counter word matches sequential count"
  forall w : word_t do
    !pending[w].valid -> (sram[w] = counter_ghost[w] & report_count[w] = 0)
  endforall;

invariant "idle meter matches sequential state"
  forall m : meter_t do
    (!read_stage.valid & !compute_stage.valid & !write_stage.valid)
    -> meter_ram[m] = meter_ghost[m]
  endforall;

liveness "both pipelines drain"
  !read_stage.valid & !compute_stage.valid & !write_stage.valid
  & forall w : word_t do !pending[w].valid endforall;
