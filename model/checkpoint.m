-- sizes
const
  PAGES : 3;
  WORDS : 4;

  -- set either one to bring back a structure that the design removed
  SHARED_RESULT : false;
  SINGLE_WALKER : false;

type
  CopyId : 0..2;
  Chan : 0..1;
  PageNo : 0..PAGES-1;
  WordSel : 0..WORDS-1;
  WordValue : 0..7;
  Bit : 0..1;
  StepNo : 0..7;
  Phase : enum { RUN, WAIT_READ, WAIT_WRITE, AT_CKPT };
  TableOp : enum { TABLE_READ, TABLE_WRITE };

  TableMsg : record
    valid : boolean;
    op : TableOp;
    page : PageNo;
    data : Bit;
  end;

  ChanMsg : record
    valid : boolean;
    chan : Chan;
    page : PageNo;
    block : Bit;
  end;

  AckMsg : record
    valid : boolean;
    chan : Chan;
  end;

  -- walked words, in order: pages issued plus one (0 when idle), completions (channel 0 in
  -- bits 2:1, channel 1 in bit 0), block of the page outstanding on each channel, and the
  -- pages done status register
  Controller : record
    word : array [WordSel] of WordValue;
    phase : Phase;
    looked : boolean;
    block : Bit;
    tbl : TableMsg;
    cmd : ChanMsg;
    ack : AckMsg;
    done : boolean;
    host : boolean;
    rsp_valid : boolean;
    rsp_data : Bit;
    entry : array [Chan] of boolean;
  end;

  Walker : record
    step : StepNo;
    hold : boolean;
    sel : WordSel;
    load : boolean;
    ckpt_clear : boolean;
  end;

  Boundary : record
    hold : boolean;
    sel : WordSel;
    load : boolean;
    ckpt_clear : boolean;
  end;

  Engine : record
    busy : boolean;
    fresh : boolean;
    op : TableOp;
    page : PageNo;
  end;

  Channel : record
    busy : boolean;
    page : PageNo;
    held : boolean;
  end;

  UpsetNo : 0..88;

var
  copy : array [CopyId] of Controller;
  gold : Controller;
  walker : array [CopyId] of Walker;
  gwalker : Walker;
  engine : Engine;
  chan : array [Chan] of Channel;
  upset_used : boolean;
  walk_upset : array [CopyId] of boolean;

-- word fields
function is_busy(c : Controller) : boolean;
begin
  return c.word[0] != 0;
end;

function issued(c : Controller) : 0..7;
begin
  if c.word[0] = 0 then
    return 0;
  end;
  return c.word[0] - 1;
end;

function done_on(c : Controller; ch : Chan) : 0..3;
begin
  if ch = 0 then
    return c.word[1] / 2;
  end;
  return c.word[1] % 2;
end;

function issued_on(c : Controller; ch : Chan) : 0..4;
begin
  return (issued(c) + 1 - ch) / 2;
end;

function outstanding(c : Controller; ch : Chan) : boolean;
begin
  return issued_on(c, ch) > done_on(c, ch);
end;

function block_on(c : Controller; ch : Chan) : Bit;
begin
  if ch = 0 then
    return c.word[2] % 2;
  end;
  return (c.word[2] / 2) % 2;
end;

function lookup(p : PageNo) : Bit;
begin
  return (p / 2) % 2;
end;

-- bitwise votes
function bit_of(x : WordValue; b : 0..2) : Bit;
begin
  return (x >> b) % 2;
end;

function vote_value(a : WordValue; b : WordValue; c : WordValue) : WordValue;
var r : WordValue;
begin
  r := 0;
  for i : 0..2 do
    if bit_of(a, i) + bit_of(b, i) + bit_of(c, i) >= 2 then
      r := r + (1 << i);
    end;
  end;
  return r;
end;

function vote_bool(a : boolean; b : boolean; c : boolean) : boolean;
begin
  return (a & b) | (a & c) | (b & c);
end;

function same_table(a : TableMsg; b : TableMsg) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.op = b.op & a.page = b.page & a.data = b.data);
end;

function same_cmd(a : ChanMsg; b : ChanMsg) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.chan = b.chan & a.page = b.page & a.block = b.block);
end;

function same_ack(a : AckMsg; b : AckMsg) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | a.chan = b.chan;
end;

function same_state(a : Controller; b : Controller) : boolean;
begin
  if a.word != b.word | a.phase != b.phase | a.looked != b.looked then
    return false;
  end;
  return !a.looked | a.block = b.block;
end;

-- idle fields stay undefined
procedure clear_outputs(var c : Controller);
begin
  c.tbl.valid := false;
  undefine c.tbl.op;
  undefine c.tbl.page;
  undefine c.tbl.data;
  c.cmd.valid := false;
  undefine c.cmd.chan;
  undefine c.cmd.page;
  undefine c.cmd.block;
  c.ack.valid := false;
  undefine c.ack.chan;
  c.done := false;
end;

procedure reset_controller(var c : Controller);
begin
  for w : WordSel do
    c.word[w] := 0;
  end;
  c.phase := RUN;
  c.looked := false;
  undefine c.block;
  clear_outputs(c);
  c.host := false;
  c.rsp_valid := false;
  undefine c.rsp_data;
  for ch : Chan do
    c.entry[ch] := false;
  end;
end;

procedure reset_walker(var w : Walker);
begin
  w.step := 0;
  w.hold := false;
  w.sel := 0;
  w.load := false;
  w.ckpt_clear := false;
end;

-- walk controller, one load cycle per word and then one clear cycle
procedure step_walker(var n : Walker; o : Walker; ckpt_vote : boolean);
begin
  n.load := false;
  n.ckpt_clear := false;
  n.sel := 0;
  if o.step = 0 then
    if ckpt_vote then
      n.step := 1;
      n.load := true;
    end;
  elsif o.step < WORDS then
    n.step := o.step + 1;
    n.sel := o.step;
    n.load := true;
  elsif o.step = WORDS then
    n.step := WORDS + 1;
    n.ckpt_clear := true;
  else
    n.step := 0;
  end;
  n.hold := n.step != 0;
end;

function boundary_of(a : Walker; b : Walker; c : Walker) : Boundary;
var r : Boundary;
begin
  if SINGLE_WALKER then
    r.hold := a.hold;
    r.sel := a.sel;
    r.load := a.load;
    r.ckpt_clear := a.ckpt_clear;
  else
    r.hold := vote_bool(a.hold, b.hold, c.hold);
    r.sel := vote_value(a.sel, b.sel, c.sel);
    r.load := vote_bool(a.load, b.load, c.load);
    r.ckpt_clear := vote_bool(a.ckpt_clear, b.ckpt_clear, c.ckpt_clear);
  end;
  return r;
end;

function own_boundary(w : Walker) : Boundary;
var r : Boundary;
begin
  r.hold := w.hold;
  r.sel := w.sel;
  r.load := w.load;
  r.ckpt_clear := w.ckpt_clear;
  return r;
end;

function same_boundary(a : Boundary; b : Boundary) : boolean;
begin
  return a.hold = b.hold & a.load = b.load & a.ckpt_clear = b.ckpt_clear & (!a.load | a.sel = b.sel);
end;

-- one controller copy for one cycle, from its own input registers and its boundary
procedure step_controller(var n : Controller; o : Controller; bnd : Boundary; load_word : WordValue);
var p : 0..7;
var ch : Chan;
var took : boolean;
begin
  clear_outputs(n);
  if bnd.ckpt_clear then
    n.phase := RUN;
    n.looked := false;
    undefine n.block;
  elsif bnd.hold then
    if bnd.load & o.word[bnd.sel] != load_word then
      n.word[bnd.sel] := load_word;
    end;
  else
    switch o.phase
    case RUN:
      if !is_busy(o) then
        if o.host then
          n.word[0] := 1;
          n.word[1] := 0;
          n.word[2] := 0;
          n.word[3] := 0;
        end;
      elsif o.looked then
        p := issued(o);
        if p < PAGES then
          ch := p % 2;
          n.cmd.valid := true;
          n.cmd.chan := ch;
          n.cmd.page := p;
          n.cmd.block := o.block;
          if ch = 0 then
            n.word[2] := (o.word[2] / 2) * 2 + o.block;
          else
            n.word[2] := (o.word[2] % 2) + 2 * o.block + (o.word[2] / 4) * 4;
          end;
          n.word[0] := o.word[0] + 1;
        end;
        n.looked := false;
        undefine n.block;
      else
        took := false;
        for c : Chan do
          if !took & o.entry[c] & outstanding(o, c) then
            took := true;
            n.ack.valid := true;
            n.ack.chan := c;
            n.tbl.valid := true;
            n.tbl.op := TABLE_WRITE;
            p := 2 * done_on(o, c) + c;
            if p < PAGES then
              n.tbl.page := p;
            else
              n.tbl.page := PAGES - 1;
            end;
            n.tbl.data := block_on(o, c);
            if c = 0 then
              n.word[1] := (o.word[1] + 2) % 8;
            else
              n.word[1] := (o.word[1] / 2) * 2 + 1;
            end;
            n.word[3] := (o.word[3] + 1) % 8;
            n.phase := WAIT_WRITE;
          end;
        end;
        if !took then
          p := issued(o);
          if p < PAGES then
            if !outstanding(o, p % 2) then
              n.tbl.valid := true;
              n.tbl.op := TABLE_READ;
              n.tbl.page := p;
              n.tbl.data := 0;
              n.phase := WAIT_READ;
            end;
          elsif p = PAGES & done_on(o, 0) + done_on(o, 1) = PAGES then
            n.done := true;
            n.word[0] := 0;
          end;
        end;
      end;
    case WAIT_READ:
      if o.rsp_valid then
        n.looked := true;
        n.block := o.rsp_data;
        n.phase := RUN;
      end;
    case WAIT_WRITE:
      if o.rsp_valid then
        n.phase := AT_CKPT;
      end;
    case AT_CKPT:
    end;
  end;
end;

-- voted outputs
function vote_table(a : TableMsg; b : TableMsg; c : TableMsg) : TableMsg;
begin
  if same_table(a, b) | same_table(a, c) then
    return a;
  end;
  assert same_table(b, c) "no two copies agree on the table request";
  return b;
end;

function vote_cmd(a : ChanMsg; b : ChanMsg; c : ChanMsg) : ChanMsg;
begin
  if same_cmd(a, b) | same_cmd(a, c) then
    return a;
  end;
  assert same_cmd(b, c) "no two copies agree on the channel command";
  return b;
end;

function vote_ack(a : AckMsg; b : AckMsg; c : AckMsg) : AckMsg;
begin
  if same_ack(a, b) | same_ack(a, c) then
    return a;
  end;
  assert same_ack(b, c) "no two copies agree on the acknowledge";
  return b;
end;

function phase_index(p : Phase) : 0..3;
begin
  switch p
  case RUN: return 0;
  case WAIT_READ: return 1;
  case WAIT_WRITE: return 2;
  else return 3;
  end;
end;

function phase_at(i : 0..3) : Phase;
begin
  switch i
  case 0: return RUN;
  case 1: return WAIT_READ;
  case 2: return WAIT_WRITE;
  else return AT_CKPT;
  end;
end;

-- upset numbers are 0 for none, 1..36 a state bit of a copy, 37..60 another register of a
-- copy, 61..84 a register of a walk controller, 85..87 a copy's result register, and 88 the
-- single result register of the SHARED_RESULT structure
procedure apply_upset(u : UpsetNo; walking : boolean);
var k : CopyId;
var r : 0..88;
begin
  if u = 0 then
    return;
  end;
  upset_used := true;
  r := u - 1;
  if r < 36 then
    k := r / 12;
    r := r % 12;
    copy[k].word[r / 3] := copy[k].word[r / 3] ^ (1 << (r % 3));
    walk_upset[k] := walk_upset[k] | walking;
    return;
  end;
  r := r - 36;
  if r < 24 then
    k := r / 8;
    r := r % 8;
    if r < 3 then
      copy[k].phase := phase_at((phase_index(copy[k].phase) + r + 1) % 4);
    elsif r = 3 then
      copy[k].looked := !copy[k].looked;
      if copy[k].looked then
        copy[k].block := 0;
      else
        undefine copy[k].block;
      end;
    elsif r = 4 then
      copy[k].host := !copy[k].host;
    elsif r = 5 then
      copy[k].rsp_valid := !copy[k].rsp_valid;
      if copy[k].rsp_valid then
        copy[k].rsp_data := 0;
      else
        undefine copy[k].rsp_data;
      end;
    else
      copy[k].entry[r - 6] := !copy[k].entry[r - 6];
    end;
    walk_upset[k] := walk_upset[k] | walking;
    return;
  end;
  r := r - 24;
  if r < 24 then
    k := r / 8;
    r := r % 8;
    if r < 3 then
      walker[k].step := walker[k].step ^ (1 << r);
    elsif r < 5 then
      walker[k].sel := walker[k].sel ^ (1 << (r - 3));
    elsif r = 5 then
      walker[k].hold := !walker[k].hold;
    elsif r = 6 then
      walker[k].load := !walker[k].load;
    else
      walker[k].ckpt_clear := !walker[k].ckpt_clear;
    end;
    return;
  end;
  r := r - 24;
  if r < 3 then
    copy[r].rsp_data := 1 - copy[r].rsp_data;
    walk_upset[r] := walk_upset[r] | walking;
    return;
  end;
  for j : CopyId do
    copy[j].rsp_data := 1 - copy[j].rsp_data;
  end;
end;

function upset_allowed(u : UpsetNo) : boolean;
begin
  if u = 0 then
    return true;
  end;
  if upset_used then
    return false;
  end;
  if u <= 84 then
    return true;
  end;
  if u <= 87 then
    return copy[u - 85].rsp_valid;
  end;
  return SHARED_RESULT & copy[0].rsp_valid;
end;

startstate "reset"
begin
  for k : CopyId do
    reset_controller(copy[k]);
    reset_walker(walker[k]);
    walk_upset[k] := false;
  end;
  reset_controller(gold);
  reset_walker(gwalker);
  engine.busy := false;
  engine.fresh := false;
  undefine engine.op;
  undefine engine.page;
  for c : Chan do
    chan[c].busy := false;
    chan[c].held := false;
    undefine chan[c].page;
  end;
  upset_used := false;
end;

ruleset respond : boolean; finish0 : boolean; finish1 : boolean; host : boolean; u : UpsetNo do
rule "cycle"
  (!respond | (engine.busy & !engine.fresh)) &
  (!finish0 | (chan[0].busy & !chan[0].held)) &
  (!finish1 | (chan[1].busy & !chan[1].held)) &
  (!host | (!is_busy(gold) & gold.phase = RUN & !gold.host)) &
  upset_allowed(u)
==>
var ncopy : array [CopyId] of Controller;
var ngold : Controller;
var nwalker : array [CopyId] of Walker;
var ngwalker : Walker;
var nengine : Engine;
var nchan : array [Chan] of Channel;
var bnd : Boundary;
var gbnd : Boundary;
var tbl : TableMsg;
var cmd : ChanMsg;
var ack : AckMsg;
var load_word : WordValue;
var ckpt_vote : boolean;
var finish : array [Chan] of boolean;
begin
  apply_upset(u, gwalker.hold);
  finish[0] := finish0;
  finish[1] := finish1;

  -- voter
  tbl := vote_table(copy[0].tbl, copy[1].tbl, copy[2].tbl);
  cmd := vote_cmd(copy[0].cmd, copy[1].cmd, copy[2].cmd);
  ack := vote_ack(copy[0].ack, copy[1].ack, copy[2].ack);

  -- table engine
  nengine := engine;
  nengine.fresh := false;
  if respond then
    nengine.busy := false;
    undefine nengine.op;
    undefine nengine.page;
  end;
  if tbl.valid then
    if engine.busy then
      error "table request while one is outstanding";
    end;
    nengine.busy := true;
    nengine.fresh := true;
    nengine.op := tbl.op;
    nengine.page := tbl.page;
  end;

  -- channels and the held completions
  nchan := chan;
  for c : Chan do
    if ack.valid & ack.chan = c then
      if !chan[c].held then
        error "acknowledge with no completion held";
      end;
      nchan[c].held := false;
      nchan[c].busy := false;
      undefine nchan[c].page;
    end;
    if finish[c] then
      nchan[c].held := true;
    end;
    if cmd.valid & cmd.chan = c then
      if chan[c].busy then
        error "channel command while one is outstanding";
      end;
      nchan[c].busy := true;
      nchan[c].page := cmd.page;
    end;
  end;

  -- copies
  bnd := boundary_of(walker[0], walker[1], walker[2]);
  load_word := vote_value(copy[0].word[bnd.sel], copy[1].word[bnd.sel], copy[2].word[bnd.sel]);
  for k : CopyId do
    ncopy[k] := copy[k];
    step_controller(ncopy[k], copy[k], bnd, load_word);
  end;
  gbnd := own_boundary(gwalker);
  ngold := gold;
  step_controller(ngold, gold, gbnd, gold.word[gbnd.sel]);

  -- unexpected messages at the fault-free copy
  if gold.rsp_valid & gold.phase != WAIT_READ & gold.phase != WAIT_WRITE then
    error "table response with no request waiting";
  end;
  if gold.rsp_valid & gbnd.hold then
    error "table response during a walk";
  end;

  -- a restored copy equals the fault-free one
  if bnd.ckpt_clear then
    for k : CopyId do
      if !walk_upset[k] & !same_state(ncopy[k], ngold) then
        error "restored copy differs";
      end;
      walk_upset[k] := false;
    end;
  end;

  -- walk controllers
  ckpt_vote := vote_bool(copy[0].phase = AT_CKPT, copy[1].phase = AT_CKPT, copy[2].phase = AT_CKPT);
  for k : CopyId do
    nwalker[k] := walker[k];
    step_walker(nwalker[k], walker[k], ckpt_vote);
  end;
  ngwalker := gwalker;
  step_walker(ngwalker, gwalker, gold.phase = AT_CKPT);

  -- input registers of each copy
  for k : CopyId do
    ncopy[k].host := host;
    ncopy[k].rsp_valid := respond;
    undefine ncopy[k].rsp_data;
    if respond then
      if engine.op = TABLE_READ then
        ncopy[k].rsp_data := lookup(engine.page);
      else
        ncopy[k].rsp_data := 0;
      end;
    end;
    for c : Chan do
      ncopy[k].entry[c] := chan[c].held;
    end;
  end;
  ngold.host := host;
  ngold.rsp_valid := respond;
  undefine ngold.rsp_data;
  if respond then
    if engine.op = TABLE_READ then
      ngold.rsp_data := lookup(engine.page);
    else
      ngold.rsp_data := 0;
    end;
  end;
  for c : Chan do
    ngold.entry[c] := chan[c].held;
  end;

  copy := ncopy;
  gold := ngold;
  walker := nwalker;
  gwalker := ngwalker;
  engine := nengine;
  chan := nchan;

end;
end;

-- voted outputs equal the fault-free copy's
function table_agrees() : boolean;
var m : TableMsg;
begin
  m := vote_table(copy[0].tbl, copy[1].tbl, copy[2].tbl);
  return same_table(m, gold.tbl);
end;

function command_agrees() : boolean;
var m : ChanMsg;
begin
  m := vote_cmd(copy[0].cmd, copy[1].cmd, copy[2].cmd);
  return same_cmd(m, gold.cmd);
end;

function ack_agrees() : boolean;
var m : AckMsg;
begin
  m := vote_ack(copy[0].ack, copy[1].ack, copy[2].ack);
  return same_ack(m, gold.ack);
end;

function walk_agrees() : boolean;
var a : Boundary;
var b : Boundary;
begin
  a := boundary_of(walker[0], walker[1], walker[2]);
  b := own_boundary(gwalker);
  return same_boundary(a, b);
end;

invariant "voted table request"
  table_agrees();

invariant "voted channel command"
  command_agrees();

invariant "voted acknowledge"
  ack_agrees();

invariant "voted command done"
  vote_bool(copy[0].done, copy[1].done, copy[2].done) = gold.done;

invariant "voted status"
  vote_value(copy[0].word[3], copy[1].word[3], copy[2].word[3]) = gold.word[3];

invariant "voted checkpoint"
  vote_bool(copy[0].phase = AT_CKPT, copy[1].phase = AT_CKPT, copy[2].phase = AT_CKPT) = (gold.phase = AT_CKPT);

invariant "voted walk"
  walk_agrees();

-- every channel command carries a page of its channel
invariant "channel page"
  forall c : Chan do
    !chan[c].busy | chan[c].page % 2 = c
  end;

-- every run ends with the copies equal again and nothing lost
liveness "copies repaired and idle"
  !is_busy(gold) & !chan[0].busy & !chan[1].busy & !engine.busy &
  (forall k : CopyId do same_state(copy[k], gold) end);

cover "completion arrives during a walk"
  gwalker.hold & (chan[0].held | chan[1].held) & !gold.entry[0] & !gold.entry[1];

cover "copy restored by a walk"
  gwalker.ckpt_clear & (exists k : CopyId do !same_state(copy[k], gold) end);

cover "upset copy outvoted while the others run"
  upset_used & is_busy(gold) & (exists k : CopyId do !same_state(copy[k], gold) end);
