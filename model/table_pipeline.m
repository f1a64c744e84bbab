-- sizes, two rows of one map macro and one row of one state macro
const
  WORDS : 3;
  HOLD_CYCLES : 2;

  -- set any one to bring back a hazard that the design removed
  ADMIT_AT_HOLD : false;
  WRITE_ON_DOUBLE : false;
  WRITE_DELAY : 0;

type
  WordNo : 0..WORDS-1;
  MacroNo : 0..1;
  RowNo : 0..1;
  EntryNo : 0..1;
  Bit : 0..1;
  -- bit 0 entry 0, bit 1 entry 1, bit 2 spare (1 = formatted)
  Data : 0..7;
  Errors : 0..2;
  Age : 0..7;

  Stored : record
    data : Data;
    err : Errors;
  end;

  Op : enum { READ, WRITE, REBASE, FORMAT, DBG_READ, DBG_WRITE, DBG_FLIP };

  Request : record
    valid : boolean;
    op : Op;
    word : WordNo;
    entry : EntryNo;
    data : Data;
  end;

  WrapperIn : record
    men : boolean;
    wen : boolean;
    row : RowNo;
    din : Stored;
  end;

  Latch : record
    valid : boolean;
    value : Stored;
  end;

  WriteStage : record
    valid : boolean;
    wait : 0..2;
    every : boolean;
    debug : boolean;
    macro : MacroNo;
    row : RowNo;
    din : Stored;
  end;

  Response : record
    valid : boolean;
    entry : Bit;
    corrected : boolean;
    uncorr : boolean;
    unformatted : boolean;
  end;

  Mode : enum { FREE, WAIT, HOLD, IDLE };

  RequestChoice : 0..23;
  DebugChoice : 0..15;

var
  mem : array [MacroNo] of array [RowNo] of Stored;
  ref : array [WordNo] of Data;
  wrapper : array [MacroNo] of WrapperIn;
  macro_out : array [MacroNo] of Latch;
  dout : array [MacroNo] of Latch;

  op : Request;
  s1 : boolean;
  s2 : boolean;
  s3 : boolean;
  wr : WriteStage;
  formatting : boolean;
  rsp : Response;
  dbg_done : boolean;
  dbg_raw : Stored;

  mode : Mode;
  tbl : Request;
  pending : Request;
  age : Age;
  hold_left : 0..HOLD_CYCLES;
  last_read : WordNo;
  last_corrected : boolean;
  checked_read : boolean;
  gap : 0..1;
  spi_age : Age;

  dbg : Request;
  spi_wait : boolean;
  spi_pending : Request;

function macro_of(w : WordNo) : MacroNo;
begin
  return w / 2;
end;

function row_of(w : WordNo) : RowNo;
begin
  return w % 2;
end;

function bit_of(d : Data; b : 0..2) : Bit;
begin
  return (d >> b) % 2;
end;

function with_bit(d : Data; b : EntryNo; v : Bit) : Data;
begin
  if bit_of(d, b) = v then
    return d;
  end;
  return d ^ (1 << b);
end;

function stored_word(w : WordNo) : Stored;
begin
  return mem[macro_of(w)][row_of(w)];
end;

function stored_err(w : WordNo) : Errors;
begin
  return mem[macro_of(w)][row_of(w)].err;
end;

function stored_data(w : WordNo) : Data;
begin
  return mem[macro_of(w)][row_of(w)].data;
end;

function reads_first(o : Op) : boolean;
begin
  return o = READ | o = WRITE | o = REBASE | o = DBG_READ | o = DBG_FLIP;
end;

function is_debug(o : Op) : boolean;
begin
  return o = DBG_READ | o = DBG_WRITE | o = DBG_FLIP;
end;

function engine_busy() : boolean;
begin
  return s1 | s2 | s3 | wr.valid | formatting;
end;

function write_pending() : boolean;
begin
  return wrapper[0].men & wrapper[0].wen | wrapper[1].men & wrapper[1].wen;
end;

procedure clear_request(var r : Request);
begin
  r.valid := false;
  undefine r.op;
  undefine r.word;
  undefine r.entry;
  undefine r.data;
end;

procedure idle_wrapper(var w : WrapperIn);
begin
  w.men := false;
  w.wen := false;
  undefine w.row;
  undefine w.din;
end;

procedure clear_response(var r : Response);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.corrected;
  undefine r.uncorr;
  undefine r.unformatted;
end;

procedure clear_write(var s : WriteStage);
begin
  s.valid := false;
  s.wait := 0;
  s.every := false;
  s.debug := false;
  undefine s.macro;
  undefine s.row;
  undefine s.din;
end;

startstate "reset"
begin
  for m : MacroNo do
    for r : RowNo do
      mem[m][r].data := 4;
      mem[m][r].err := 0;
    end;
    idle_wrapper(wrapper[m]);
    macro_out[m].valid := false;
    undefine macro_out[m].value;
    dout[m].valid := false;
    undefine dout[m].value;
  end;
  for w : WordNo do
    ref[w] := 4;
  end;
  clear_request(op);
  s1 := false;
  s2 := false;
  s3 := false;
  clear_write(wr);
  formatting := false;
  clear_response(rsp);
  dbg_done := false;
  undefine dbg_raw;
  mode := FREE;
  clear_request(tbl);
  clear_request(pending);
  age := 0;
  hold_left := 0;
  undefine last_read;
  undefine last_corrected;
  checked_read := true;
  undefine gap;
  undefine spi_age;
  clear_request(dbg);
  spi_wait := false;
  clear_request(spi_pending);
end;

-- requester choices are 1..6 read, 7..18 write, 19 rebase, 20 format, 21 hold, 22 idle, 23 leave idle
function request_of(c : RequestChoice) : Request;
var r : Request;
var i : 0..23;
begin
  r.valid := true;
  r.entry := 0;
  r.data := 0;
  if c <= 6 then
    i := c - 1;
    r.op := READ;
    r.word := i / 2;
    r.entry := i % 2;
  elsif c <= 18 then
    i := c - 7;
    r.op := WRITE;
    r.word := i / 4;
    r.entry := (i / 2) % 2;
    r.data := i % 2;
  elsif c = 19 then
    r.op := REBASE;
    r.word := 2;
  else
    r.op := FORMAT;
    r.word := 0;
  end;
  return r;
end;

-- debug choices are 1..3 raw read, 4..12 encoded write, 13..15 bit flip
function debug_of(c : DebugChoice) : Request;
var r : Request;
var i : 0..15;
begin
  r.valid := true;
  r.entry := 0;
  r.data := 0;
  if c <= 3 then
    r.op := DBG_READ;
    r.word := c - 1;
  elsif c <= 12 then
    i := c - 4;
    r.op := DBG_WRITE;
    r.word := i / 3;
    switch i % 3
    case 0: r.data := 4;
    case 1: r.data := 7;
    else r.data := 0;
    end;
  else
    r.op := DBG_FLIP;
    r.word := c - 13;
  end;
  return r;
end;

function request_allowed(c : RequestChoice) : boolean;
begin
  if c = 0 then
    return true;
  end;
  if mode = IDLE then
    return c = 23 & !spi_wait;
  end;
  if mode != FREE | tbl.valid then
    return false;
  end;
  return c <= 22;
end;

function debug_allowed(c : DebugChoice) : boolean;
begin
  if c = 0 then
    return true;
  end;
  if spi_wait | dbg.valid then
    return false;
  end;
  if !(mode = IDLE | (ADMIT_AT_HOLD & mode = HOLD)) then
    return false;
  end;
  return true;
end;

ruleset rc : RequestChoice; dc : DebugChoice do
rule "cycle"
  request_allowed(rc) & debug_allowed(dc) & !(rc = 23 & dc != 0)
==>
var a : Request;
var drive : array [MacroNo] of WrapperIn;
var nwrapper : array [MacroNo] of WrapperIn;
var nmacro_out : array [MacroNo] of Latch;
var ndout : array [MacroNo] of Latch;
var nmem : array [MacroNo] of array [RowNo] of Stored;
var nop : Request;
var nwr : WriteStage;
var nrsp : Response;
var ndbg_done : boolean;
var ndbg_raw : Stored;
var ns1 : boolean;
var nformatting : boolean;
var word_in : Stored;
var decoded : Data;
var merged : Data;
var corrected : boolean;
var uncorr : boolean;
var unformatted : boolean;
var merge_ok : boolean;
var m : MacroNo;
var w : WordNo;
begin
  -- request stage (E0 to E1)
  if tbl.valid & dbg.valid then
    error "controller request and debug access in one cycle";
  end;
  if tbl.valid then
    a := tbl;
  else
    a := dbg;
  end;
  if a.valid & engine_busy() then
    error "access while the engine is busy";
  end;

  -- wrapper inputs driven in this cycle
  for k : MacroNo do
    idle_wrapper(drive[k]);
  end;
  if a.valid & reads_first(a.op) then
    m := macro_of(a.word);
    drive[m].men := true;
    drive[m].wen := false;
    drive[m].row := row_of(a.word);
  end;
  if wr.valid & wr.wait = 0 then
    for k : MacroNo do
      if wr.every | k = wr.macro then
        if drive[k].men then
          error "two accesses to one macro in one cycle";
        end;
        drive[k].men := true;
        drive[k].wen := true;
        drive[k].row := wr.row;
        drive[k].din := wr.din;
      end;
    end;
  end;

  -- macros and wrapper registers
  nmem := mem;
  for k : MacroNo do
    ndout[k] := macro_out[k];
    nmacro_out[k].valid := false;
    undefine nmacro_out[k].value;
    if wrapper[k].men then
      if wrapper[k].wen then
        if k = 0 | wrapper[k].row = 0 then
          nmem[k][wrapper[k].row] := wrapper[k].din;
        end;
      else
        nmacro_out[k].valid := true;
        nmacro_out[k].value := mem[k][wrapper[k].row];
      end;
    end;
    nwrapper[k] := drive[k];
  end;

  -- operation register and read stages
  nop := op;
  if a.valid then
    nop := a;
  end;
  ns1 := a.valid & reads_first(a.op);

  -- decode and correct (E3 to E4)
  nwr := wr;
  if wr.valid then
    if wr.wait > 0 then
      nwr.wait := wr.wait - 1;
    elsif !wr.every then
      clear_write(nwr);
    end;
  end;
  clear_response(nrsp);
  ndbg_done := false;
  ndbg_raw := dbg_raw;
  nformatting := formatting;
  if s3 then
    m := macro_of(op.word);
    if !dout[m].valid then
      error "no read data at the decode stage";
    end;
    word_in := dout[m].value;
    corrected := word_in.err = 1;
    uncorr := word_in.err = 2;
    if uncorr then
      decoded := word_in.data ^ 3;
    else
      decoded := word_in.data;
    end;
    unformatted := !uncorr & bit_of(decoded, 2) = 0;
    merge_ok := !uncorr & !unformatted | WRITE_ON_DOUBLE & uncorr;
    merged := decoded;
    if op.op = WRITE & merge_ok then
      merged := with_bit(decoded, op.entry, op.data);
    elsif op.op = REBASE & merge_ok then
      merged := (decoded / 4) * 4;
    end;
    if !is_debug(op.op) then
      nrsp.valid := true;
      nrsp.entry := bit_of(merged, op.entry);
      nrsp.corrected := corrected;
      nrsp.uncorr := uncorr;
      nrsp.unformatted := unformatted;
      if corrected | (op.op != READ & merge_ok) then
        nwr.valid := true;
        nwr.wait := WRITE_DELAY;
        nwr.every := false;
        nwr.debug := false;
        nwr.macro := m;
        nwr.row := row_of(op.word);
        nwr.din.data := merged;
        nwr.din.err := 0;
      end;
    else
      ndbg_done := true;
      ndbg_raw := word_in;
      if op.op = DBG_FLIP then
        nwr.valid := true;
        nwr.wait := 0;
        nwr.every := false;
        nwr.debug := true;
        nwr.macro := m;
        nwr.row := row_of(op.word);
        nwr.din.data := word_in.data;
        if word_in.err < 2 then
          nwr.din.err := word_in.err + 1;
        else
          nwr.din.err := 2;
        end;
      end;
    end;
  end;

  -- debug write and format go straight to the write stage
  if a.valid & a.op = DBG_WRITE then
    nwr.valid := true;
    nwr.wait := 0;
    nwr.every := false;
    nwr.debug := true;
    nwr.macro := macro_of(a.word);
    nwr.row := row_of(a.word);
    nwr.din.data := a.data;
    nwr.din.err := 0;
  end;
  if wr.valid & wr.debug & !s3 & wr.wait = 0 & op.op = DBG_WRITE then
    ndbg_done := true;
  end;
  if formatting then
    if wr.row = 1 then
      clear_write(nwr);
      nformatting := false;
      nrsp.valid := true;
      nrsp.entry := 0;
      nrsp.corrected := false;
      nrsp.uncorr := false;
      nrsp.unformatted := false;
    else
      nwr.row := wr.row + 1;
    end;
  end;
  if a.valid & a.op = FORMAT then
    nformatting := true;
    nwr.valid := true;
    nwr.wait := 0;
    nwr.every := true;
    nwr.debug := false;
    undefine nwr.macro;
    nwr.row := 0;
    nwr.din.data := 4;
    nwr.din.err := 0;
  end;

  -- response into the controllers' input registers (E5)
  if rsp.valid then
    if mode != WAIT then
      error "table response with no request waiting";
    end;
    if pending.op = READ & age + 1 != 5 then
      error "lookup not five cycles from request to copies";
    end;
    w := pending.word;
    if pending.op = READ | pending.op = WRITE | pending.op = REBASE then
      if rsp.uncorr != (stored_err(w) = 2) then
        error "uncorrectable flag wrong";
      end;
      if rsp.unformatted != (!rsp.uncorr & bit_of(ref[w], 2) = 0) then
        error "unformatted flag wrong";
      end;
    end;
    if pending.op = READ & !rsp.uncorr & rsp.entry != bit_of(ref[w], pending.entry) then
      error "lookup returned stale or wrong data";
    end;
    if !rsp.uncorr & !rsp.unformatted then
      if pending.op = WRITE then
        ref[w] := with_bit(ref[w], pending.entry, pending.data);
      elsif pending.op = REBASE then
        ref[w] := (ref[w] / 4) * 4;
      end;
    end;
    if pending.op = FORMAT then
      for v : WordNo do
        ref[v] := 4;
      end;
      undefine last_read;
      undefine last_corrected;
      checked_read := true;
    else
      last_read := w;
      last_corrected := rsp.corrected;
      checked_read := false;
    end;
    gap := 0;
    mode := FREE;
    clear_request(pending);
    age := 0;
  elsif mode = WAIT then
    if age = 7 then
      error "response overdue";
    end;
    age := age + 1;
  end;
  if !rsp.valid & !isundefined(gap) then
    if gap = 0 then
      gap := 1;
    else
      undefine gap;
    end;
  end;

  -- controllers' next request (E0) or mode change
  clear_request(tbl);
  if mode = HOLD then
    if hold_left = 0 then
      mode := FREE;
    else
      hold_left := hold_left - 1;
    end;
  end;
  if rc >= 1 & rc <= 20 then
    tbl := request_of(rc);
    pending := tbl;
    mode := WAIT;
    age := 0;
  elsif rc = 21 then
    mode := HOLD;
    hold_left := HOLD_CYCLES;
  elsif rc = 22 then
    mode := IDLE;
  elsif rc = 23 then
    mode := FREE;
  end;

  -- debug port in the register file
  if dbg_done then
    if !spi_wait then
      error "debug done with no access waiting";
    end;
    if spi_pending.op = DBG_READ & (dbg_raw.data != stored_data(spi_pending.word) | dbg_raw.err != stored_err(spi_pending.word)) then
      error "raw read returned another word";
    end;
    if spi_pending.op = DBG_WRITE then
      ref[spi_pending.word] := spi_pending.data;
    end;
    spi_wait := false;
    clear_request(spi_pending);
    undefine spi_age;
  elsif spi_wait then
    if spi_age = 7 then
      error "debug access overdue";
    end;
    spi_age := spi_age + 1;
  end;
  clear_request(dbg);
  if dc != 0 then
    spi_age := 0;
    checked_read := true;
    undefine last_read;
    undefine last_corrected;
    dbg := debug_of(dc);
    spi_pending := dbg;
    spi_wait := true;
  end;

  mem := nmem;
  wrapper := nwrapper;
  macro_out := nmacro_out;
  dout := ndout;
  op := nop;
  wr := nwr;
  formatting := nformatting;
  rsp := nrsp;
  s3 := s2;
  s2 := s1;
  s1 := ns1;
  dbg_done := ndbg_done;
  dbg_raw := ndbg_raw;
  if !s1 & !s2 & !s3 & !dbg_done then
    undefine dbg_raw;
  end;
  if !engine_busy() & !rsp.valid & !dbg_done & !tbl.valid & !dbg.valid then
    clear_request(op);
  end;

  -- a word found with one error has been written back once the engine settles
  if !checked_read & !engine_busy() & !write_pending() & !rsp.valid then
    if stored_err(last_read) = 1 then
      error "single error not written back";
    end;
    checked_read := true;
  end;
  if checked_read & isundefined(gap) then
    undefine last_read;
    undefine last_corrected;
  end;
end;
end;

-- a settled table holds what was written, and a word found with one error was written back
invariant "table matches reference"
  (engine_busy() | write_pending() | rsp.valid) |
  (forall w : WordNo do
     stored_err(w) = 2 | stored_data(w) = ref[w]
   end);

cover "lookup right after a write-back of the same word"
  tbl.valid & tbl.op = READ & !isundefined(gap) & gap = 1 &
  !isundefined(last_corrected) & last_corrected & last_read = tbl.word;

cover "write right after a write-back of the same word"
  tbl.valid & tbl.op = WRITE & !isundefined(gap) & gap = 1 &
  !isundefined(last_corrected) & last_corrected & last_read = tbl.word;

cover "double error found by a write"
  rsp.valid & rsp.uncorr & pending.op = WRITE;
