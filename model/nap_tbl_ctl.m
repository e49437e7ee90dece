-- SIZES
const
  ENTRIES: 2;
  CMAX: 1;                 -- saturation point of credits, stands for 16
  URGENT_WAIT: 7;          -- register waits before it takes priority
  REG_BOUND: 8;            -- cycles a register request may wait
  BYPASS1: true;           -- write of the access one ahead
  BYPASS2: true;           -- write of the access two ahead
  BYPASS3: true;           -- write of the access three ahead
  WRITE_FIRST: false;      -- macro returns new data on a same-cycle write
  RXT_OPS: 3;               -- receive kinds offered per entry
  RGT_OPS: 4;               -- register accesses offered per entry
  ONE_NEW: false;           -- at most one new request a cycle
  DATA: true;               -- accesses change the entries
  BUDGET: 0;                -- requests in all, 0 for no limit
  DRAIN_BOUND: 9;           -- cycles without requests to empty the pipeline
  RXT_CHOICES: ENTRIES * RXT_OPS;
  RGT_CHOICES: ENTRIES * RGT_OPS;

type
  Index: 0..ENTRIES-1;
  Credit: 0..CMAX;
  TxSeq: 0..3;             -- bit 0 in the low word, bit 1 in the high word
  RxSeq: 0..1;
  Tag: 0..5;
  Source: enum { SCRUB, RXT, TXL, CFL, RGT };
  Requester: enum { R_RXT, R_TXL, R_CFL, R_RGT };

  Entry: record
    valid: boolean;
    credits: Credit;
    tx_seq: TxSeq;
    rx_seq: RxSeq;
  end;

  Request: record
    valid: boolean;
    source: Source;
    write: boolean;
    index: Index;
    credit_flit: boolean;  -- receive only
    seq: RxSeq;            -- receive data only
    credits: Credit;       -- receive only
    half: 0..1;            -- register only
    wvalid: boolean;       -- register low word
    wcredits: Credit;
    wbit: 0..1;            -- register tx_seq bit of the word
    wrx: RxSeq;            -- register high word
    tag: Tag;              -- requester order
    order: Tag;            -- arbitration order
  end;

  Result: record
    valid: boolean;
    source: Source;
    tag: Tag;
    seq_ok: boolean;
    status: 0..2;
    tx_seq: TxSeq;
    entry_valid: boolean;
    half: 0..1;
    rvalid: boolean;       -- register read of the low word
    rcredits: Credit;
    rbit: 0..1;
    rrx: RxSeq;
  end;

  Write: record
    write: boolean;
    scrub: boolean;
    index: Index;
    data: Entry;
  end;

var
  -- requesters
  pending: array [Requester] of Request;              -- request held on valid
  outstanding: array [Requester] of Tag;                   -- requests in flight
  reg_busy: boolean;                                  -- register access in flight
  left: 0..BUDGET;                                    -- requests still to make
  quiet: 0..DRAIN_BOUND;                              -- cycles without a new request
  reg_waited: 0..REG_BOUND;

  -- controller
  scrub_busy: boolean;
  scrub_index: Index;
  scrub_done: boolean;
  rgt_wait: 0..URGENT_WAIT;
  s1: Request;
  s2: Request;
  s3: Request;
  s3_rd_data: Entry;
  s3_hit1: boolean;
  s3_hit2: boolean;
  s3_hit3: boolean;
  w1: Write;
  w2: Write;
  w3_data: Entry;
  done: Result;

  -- macro
  table: array [Index] of Entry;
  macro_out: Entry;

  -- reference
  reference: array [Index] of Entry;
  taken: Tag;                                         -- accesses in the pipeline
  expected: Result;


-- FUNCTIONS
function requester(s: Source): Requester;
begin
  switch s
  case RXT: return R_RXT;
  case TXL: return R_TXL;
  case CFL: return R_CFL;
  else return R_RGT;
  end;
end;

function cleared(): Entry;
var
  e: Entry;
begin
  e.valid := false;
  e.credits := 0;
  e.tx_seq := 0;
  e.rx_seq := 0;
  return e;
end;

function garbage(): Entry;
var
  e: Entry;
begin
  e.valid := true;
  e.credits := CMAX;
  e.tx_seq := 3;
  e.rx_seq := 1;
  return e;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_result(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

-- ATOMIC REFERENCE
-- One access applied whole, as the requester table of the specification says.
procedure reference_access(r: Request; var e: Entry; var x: Result);
var
  sum: 0..2*CMAX;
  before: Entry;
begin
  before := e;
  clear_result(x);
  if r.source = SCRUB then
    e := cleared();
    return;
  end;
  x.valid := true;
  x.source := r.source;
  x.tag := r.tag;
  switch r.source
  case RXT:
    sum := e.credits + r.credits;
    e.credits := (sum > CMAX) ? CMAX : sum;
    if !r.credit_flit then
      x.seq_ok := e.rx_seq = r.seq;
      e.rx_seq := (r.seq + 1) % 2;
    else
      x.seq_ok := true;
    end;
  case TXL:
    x.tx_seq := e.tx_seq;
    if !e.valid then
      x.status := 1;
    elsif e.credits = 0 then
      x.status := 2;
    else
      x.status := 0;
      e.credits := e.credits - 1;
      e.tx_seq := (e.tx_seq + 1) % 4;
    end;
  case CFL:
    x.entry_valid := e.valid;
  case RGT:
    x.half := r.half;
    if r.half = 0 then
      x.rvalid := e.valid;
      x.rcredits := e.credits;
      x.rbit := e.tx_seq % 2;
    else
      x.rbit := e.tx_seq / 2;
      x.rrx := e.rx_seq;
    end;
    if r.write then
      if r.half = 0 then
        e.valid := r.wvalid;
        e.credits := r.wcredits;
        e.tx_seq := (e.tx_seq / 2) * 2 + r.wbit;
      else
        e.tx_seq := r.wbit * 2 + e.tx_seq % 2;
        e.rx_seq := r.wrx;
      end;
    end;
  end;
if !DATA then
    e := before;
  end;
end;


function same_result(a: Result; b: Result): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if a.source != b.source | a.tag != b.tag then
    return false;
  end;
  switch a.source
  case RXT: return a.seq_ok = b.seq_ok;
  case TXL: return a.status = b.status & a.tx_seq = b.tx_seq;
  case CFL: return a.entry_valid = b.entry_valid;
  case RGT:
    if a.half != b.half | a.rbit != b.rbit then
      return false;
    end;
    if a.half = 0 then
      return a.rvalid = b.rvalid & a.rcredits = b.rcredits;
    end;
    return a.rrx = b.rrx;
  else return true;
  end;
end;

-- CONTROLLER
-- Modify stage as the pipeline builds it: bypassed entry, then the update of
-- its source and the registered results.
procedure modify(var update: Entry; var x: Result);
var
  e: Entry;
  sum: 0..2*CMAX;
  granted: boolean;
begin
  clear_result(x);
  if s3.source = SCRUB then
    update := cleared();
    return;
  end;
  if s3_hit1 then
    e := w1.data;
  elsif s3_hit2 then
    e := w2.data;
  elsif s3_hit3 then
    e := w3_data;
  else
    e := s3_rd_data;
  end;

  x.valid := true;
  x.source := s3.source;
  x.tag := s3.tag;
  update := e;
  switch s3.source
  case RXT:
    sum := e.credits + s3.credits;
    update.credits := (sum > CMAX) ? CMAX : sum;
    if !s3.credit_flit then
      update.rx_seq := (s3.seq + 1) % 2;
    end;
    x.seq_ok := s3.credit_flit | e.rx_seq = s3.seq;
  case TXL:
    granted := e.valid & e.credits != 0;
    if granted then
      update.credits := e.credits - 1;
      update.tx_seq := (e.tx_seq + 1) % 4;
    end;
    x.status := !e.valid ? 1 : (!granted ? 2 : 0);
    x.tx_seq := e.tx_seq;
  case CFL:
    x.entry_valid := e.valid;
  case RGT:
    if s3.write then
      if s3.half = 0 then
        update.valid := s3.wvalid;
        update.credits := s3.wcredits;
        update.tx_seq := (e.tx_seq / 2) * 2 + s3.wbit;
      else
        update.tx_seq := s3.wbit * 2 + e.tx_seq % 2;
        update.rx_seq := s3.wrx;
      end;
    end;
    x.half := s3.half;
    if s3.half = 0 then
      x.rvalid := e.valid;
      x.rcredits := e.credits;
      x.rbit := e.tx_seq % 2;
    else
      x.rbit := e.tx_seq / 2;
      x.rrx := e.rx_seq;
    end;
  end;
if !DATA then
    update := e;
  end;
end;


-- REQUEST CHOICES
-- Receive: 0 none, else index and one of a data header with seq 0 and no
-- credit, a data header with seq 1 and one credit, or a credit flit.
procedure make_rxt(c: 1..RXT_CHOICES; var r: Request);
var
  k: 0..2;
begin
  clear_request(r);
  r.valid := true;
  r.source := RXT;
  r.write := true;
  r.index := (c - 1) / RXT_OPS;
  k := (c - 1) % RXT_OPS;
  r.credit_flit := k = 2;
  if k < 2 then
    r.seq := k;
    r.credits := k;
  else
    r.credits := 1;
  end;
end;

procedure make_index(s: Source; c: 1..ENTRIES; var r: Request);
begin
  clear_request(r);
  r.valid := true;
  r.source := s;
  r.write := s = TXL;
  r.index := c - 1;
end;

-- Register: per entry a write of the low word (valid, one credit, bit 1), a
-- read of the low word, a read of the high word and a write of the high word
-- (bit 1, rx_seq 1).
procedure make_rgt(c: 1..RGT_CHOICES; var r: Request);
var
  k: 0..3;
begin
  clear_request(r);
  r.valid := true;
  r.source := RGT;
  r.index := (c - 1) / RGT_OPS;
  k := (c - 1) % RGT_OPS;
  r.write := k = 0 | k = 3;
  r.half := (k >= 2) ? 1 : 0;
  if r.write then
    r.wbit := 1;
    if k = 0 then
      r.wvalid := true;
      r.wcredits := 1;
    else
      r.wrx := 1;
    end;
  end;
end;

-- Tags and order numbers are kept relative to the oldest access, so that
-- the state holds no absolute count.
procedure retire_tag(q: Requester);
begin
  if pending[q].valid then
    pending[q].tag := pending[q].tag - 1;
  end;
  if s1.valid & s1.source != SCRUB & requester(s1.source) = q then
    s1.tag := s1.tag - 1;
  end;
  if s2.valid & s2.source != SCRUB & requester(s2.source) = q then
    s2.tag := s2.tag - 1;
  end;
  if s3.valid & s3.source != SCRUB & requester(s3.source) = q then
    s3.tag := s3.tag - 1;
  end;
  outstanding[q] := outstanding[q] - 1;
end;

procedure retire_order();
begin
  if s1.valid then
    s1.order := s1.order - 1;
  end;
  if s2.valid then
    s2.order := s2.order - 1;
  end;
  taken := taken - 1;
end;

procedure enqueue(r: Requester);
begin
  pending[r].tag := outstanding[r];
  outstanding[r] := outstanding[r] + 1;
end;

function drained(): boolean;
begin
  return scrub_done & !s1.valid & !s2.valid & !s3.valid & !done.valid
         & forall r: Requester do !pending[r].valid end;
end;

function new_requests(nr: 0..RXT_CHOICES; nt: 0..ENTRIES; nc: 0..ENTRIES;
                      ng: 0..RGT_CHOICES): 0..4;
begin
  return (nr = 0 ? 0 : 1) + (nt = 0 ? 0 : 1) + (nc = 0 ? 0 : 1) + (ng = 0 ? 0 : 1);
end;

-- CYCLE
ruleset nr: 0..RXT_CHOICES; nt: 0..ENTRIES; nc: 0..ENTRIES; ng: 0..RGT_CHOICES do
  rule "clk_div2 cycle"
    (nr = 0 | !pending[R_RXT].valid)
    & (nt = 0 | !pending[R_TXL].valid)
    & (nc = 0 | !pending[R_CFL].valid)
    & (ng = 0 | (!pending[R_RGT].valid & !reg_busy))
    & (!ONE_NEW | new_requests(nr, nt, nc, ng) <= 1)
    & (BUDGET = 0 | new_requests(nr, nt, nc, ng) <= left)
  ==>
  var
    rgt_urgent: boolean;
    take: array [Requester] of boolean;
    ready: array [Requester] of boolean;
    next_s1: Request;
    update: Entry;
    result: Result;
    macro_next: Entry;
    hit1: boolean;
    hit2: boolean;
    hit3: boolean;
    q: Requester;
  begin
    -- results of the last modify, checked against the reference
    if done.valid then
      q := requester(done.source);
      if done.tag != 0 then
        error "result out of requester order";
      end;
      if !same_result(done, expected) then
        error "result differs from the atomic result";
      end;
      retire_tag(q);
      if q = R_RGT then
        reg_busy := false;
      end;
    end;

    -- new requests of this cycle
    if BUDGET != 0 then
      left := left - new_requests(nr, nt, nc, ng);
    end;
    if nr != 0 then
      make_rxt(nr, pending[R_RXT]);
      enqueue(R_RXT);
    end;
    if nt != 0 then
      make_index(TXL, nt, pending[R_TXL]);
      enqueue(R_TXL);
    end;
    if nc != 0 then
      make_index(CFL, nc, pending[R_CFL]);
      enqueue(R_CFL);
    end;
    if ng != 0 then
      make_rgt(ng, pending[R_RGT]);
      enqueue(R_RGT);
    end;

    -- modify stage and its reference
    clear_result(result);
    if s3.valid then
      if s3.order != 0 then
        error "access modified out of arbitration order";
      end;
      retire_order();
      modify(update, result);
      reference_access(s3, reference[s3.index], expected);
      if s3.write & update != reference[s3.index] then
        error "update differs from the atomic update";
      end;
      if !s3.write & update != reference[s3.index] then
        error "read sees a stale entry";
      end;
    else
      clear_result(expected);
    end;

    -- arbitration
    rgt_urgent := pending[R_RGT].valid & rgt_wait = URGENT_WAIT;
    ready[R_RXT] := !scrub_busy & !rgt_urgent;
    ready[R_TXL] := !scrub_busy & !rgt_urgent & !pending[R_RXT].valid;
    ready[R_CFL] := !scrub_busy & !rgt_urgent & !pending[R_RXT].valid
                    & !pending[R_TXL].valid;
    ready[R_RGT] := !scrub_busy
                    & (rgt_urgent | !(pending[R_RXT].valid | pending[R_TXL].valid
                                      | pending[R_CFL].valid));
    for r: Requester do
      take[r] := pending[r].valid & ready[r];
    end;

    if exists a: Requester do exists b: Requester do
         a != b & take[a] & take[b] end end then
      error "two requests taken in one cycle";
    end;
    if !scrub_busy & (exists r: Requester do pending[r].valid end)
       & !(exists r: Requester do take[r] end) then
      error "cycle lost with a request waiting";
    end;

    -- register starvation bound, counted outside the clear
    if pending[R_RGT].valid & !take[R_RGT] & !scrub_busy then
      if reg_waited + 1 >= REG_BOUND then
        error "register request starved";
      end;
      reg_waited := reg_waited + 1;
    else
      reg_waited := 0;
    end;

    clear_request(next_s1);
    if scrub_busy then
      next_s1.valid := true;
      next_s1.source := SCRUB;
      next_s1.write := true;
      next_s1.index := scrub_index;
    else
      for r: Requester do
        if take[r] then
          next_s1 := pending[r];
          clear_request(pending[r]);
          if r = R_RGT then
            reg_busy := true;
          end;
        end;
      end;
    end;
    if next_s1.valid then
      next_s1.order := taken;
      taken := taken + 1;
    end;

    if !pending[R_RGT].valid | take[R_RGT] then
      rgt_wait := 0;
    elsif rgt_wait != URGENT_WAIT then
      rgt_wait := rgt_wait + 1;
    end;

    -- bypass compares for the access now in s2
    hit1 := s2.valid & s3.valid & s3.write & s3.index = s2.index & BYPASS1;
    hit2 := s2.valid & w1.write & w1.index = s2.index & BYPASS2;
    hit3 := s2.valid & w2.write & w2.index = s2.index & BYPASS3;

    -- macro at the end of the cycle, read of s1 and write of w1
    undefine macro_next;
    if s1.valid & s1.source != SCRUB then
      macro_next := table[s1.index];
      if WRITE_FIRST & w1.write & w1.index = s1.index then
        macro_next := w1.data;
      end;
    end;
    if w1.write then
      table[w1.index] := w1.data;
    end;

    -- scrub progress
    if w1.write & w1.scrub & w1.index = ENTRIES - 1 then
      scrub_done := true;
    end;
    if scrub_busy then
      if scrub_index = ENTRIES - 1 then
        scrub_busy := false;
        undefine scrub_index;
      else
        scrub_index := scrub_index + 1;
      end;
    end;

    -- registers move, keeping w3 only when the next modify uses it
    if hit3 then
      w3_data := w2.data;
    else
      undefine w3_data;
    end;
    w2 := w1;
    undefine w1;
    w1.write := s3.valid & s3.write;
    w1.scrub := s3.valid & s3.source = SCRUB;
    if s3.valid then
      w1.index := s3.index;
      w1.data := update;
    end;
    done := result;

    -- data read at the end of the previous cycle reach s3 from the mid register
    if s2.valid & s2.source != SCRUB & !hit1 & !hit2 & !hit3 then
      s3_rd_data := macro_out;
    else
      undefine s3_rd_data;
    end;
    s3_hit1 := hit1;
    s3_hit2 := hit2;
    s3_hit3 := hit3;
    s3 := s2;
    s2 := s1;
    s1 := next_s1;
    macro_out := macro_next;

    -- every request is served once the requesters fall silent
    if new_requests(nr, nt, nc, ng) != 0 | drained() then
      quiet := 0;
    else
      if quiet + 1 >= DRAIN_BOUND then
        error "pipeline does not drain";
      end;
      quiet := quiet + 1;
    end;
  end;
end;

-- START
-- The array holds garbage until the clear has written every entry.
startstate
begin
  for r: Requester do
    clear_request(pending[r]);
    outstanding[r] := 0;
  end;
  reg_busy := false;
  reg_waited := 0;
  left := BUDGET;
  quiet := 0;
  scrub_busy := true;
  scrub_index := 0;
  scrub_done := false;
  rgt_wait := 0;
  clear_request(s1);
  clear_request(s2);
  clear_request(s3);
  undefine s3_rd_data;
  s3_hit1 := false;
  s3_hit2 := false;
  s3_hit3 := false;
  undefine w1;
  w1.write := false;
  w1.scrub := false;
  undefine w2;
  w2.write := false;
  w2.scrub := false;
  undefine w3_data;
  clear_result(done);
  for i: Index do
    table[i] := DATA ? garbage() : cleared();
    reference[i] := DATA ? garbage() : cleared();
  end;
  undefine macro_out;
  taken := 0;
  clear_result(expected);
end;

-- PROPERTIES
-- Array plus the write in flight to it equals the reference of every access
-- that has passed the modify stage.
invariant "no update lost"
  forall i: Index do
    (w1.write & w1.index = i) ? w1.data = reference[i] : table[i] = reference[i]
  end;

invariant "table is clear once the clear is done"
  scrub_done -> !scrub_busy;
