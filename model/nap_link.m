-- SIZES
const
  SENDERS: 2;
  RECEIVER: SENDERS;       -- node index of the receiver port
  PACKETS: 2;              -- packets per flow, one flow each way per sender
  GRANT: 1;                -- end-to-end credits of each table entry
  MAX_LEN: 2;              -- payload flits per packet
  RX_DEPTH: 2;             -- receive slots per VC
  ROUTER_DEPTH: 2;         -- router input slots per VC
  CUT_THROUGH: false;      -- true releases a packet before its last flit is in
  EARLY_STOP: false;       -- a flow may stop before its last packet
  FABRIC_STOP: false;      -- one fabric may stop mid-frame for good
  FABRIC_STEPS: false;     -- the fabric gives flits one at a time
  RETURN_FLOWS: 1;         -- senders that the receiver sends data to
  CREDIT_MID_PACKET: false; -- credit flits may cut into a packet
  SLOTS: 2;                -- largest of the two depths

type
  Node: 0..SENDERS;
  Count: 0..PACKETS;
  Seq: 0..PACKETS-1;
  Credit: 0..GRANT;
  Len: 1..MAX_LEN;
  Fill: 0..MAX_LEN;
  Vc: enum { DATA_VC, CREDIT_VC };
  Kind: enum { DATA, CREDIT };

  Flit: record
    header: boolean;
    tail: boolean;
    kind: Kind;            -- header only
    src: Node;
    dst: Node;             -- header only
    seq: Seq;              -- data only
    len: Len;              -- header only, stands for keep
    index: 0..MAX_LEN-1;   -- payload only
    credits: Credit;       -- header only
  end;

  Fifo: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of Flit;
  end;

  Packet: record
    valid: boolean;
    dst: Node;
    len: Len;
    have: Fill;            -- payload flits given by the fabric
    granted: boolean;
    seq: Seq;
    sent: Fill;            -- payload flits sent
  end;

  Entry: record
    src: Node;
    seq: Seq;
    len: Len;
    got: Fill;
  end;

  Reassembly: record
    count: 0..SENDERS*GRANT;
    entry: array [0..SENDERS*GRANT-1] of Entry;
  end;

var
  togo: array [Node] of array [Node] of Count;        -- packets still to make
  credits: array [Node] of array [Node] of Credit;    -- send credits of the entry
  pending: array [Node] of array [Node] of Credit;    -- returns not yet sent
  tx_seq: array [Node] of array [Node] of Count;      -- packets granted
  rx_seq: array [Node] of array [Node] of Count;      -- expected receive seq
  delivered: array [Node] of array [Node] of Count;
  store: array [Node] of Packet;                      -- packet filling or waiting
  current: array [Node] of Packet;                    -- packet on the link
  stopped: array [Node] of boolean;                   -- fabric stopped mid-frame
  tx_count: array [Node] of array [Vc] of 0..ROUTER_DEPTH;
  router_in: array [Node] of array [Vc] of Fifo;
  router_busy: array [Node] of boolean;               -- input holds a packet
  router_dst: array [Node] of Node;
  owned: array [Node] of boolean;                     -- output data VC locked
  owner: array [Node] of Node;
  out_count: array [Node] of array [Vc] of 0..RX_DEPTH;
  rx_open: array [Node] of boolean;                   -- next data flit is payload
  rx_buf: array [Node] of array [Vc] of Fifo;
  reassembly: array [Node] of Reassembly;

-- FUNCTIONS
function peer(n: Node; p: Node): boolean;
begin
  return (n = RECEIVER) != (p = RECEIVER);
end;

function capacity(n: Node): 0..SENDERS*GRANT;
begin
  if n = RECEIVER then
    return SENDERS * GRANT;
  end;
  return GRANT;
end;

procedure push(var f: Fifo; depth: 0..SLOTS; x: Flit);
begin
  if f.count >= depth then
    error "flit without link credit";
  end;
  f.slot[f.count] := x;
  f.count := f.count + 1;
end;

procedure pop(var f: Fifo);
begin
  for i := 1 to SLOTS-1 do
    if i < f.count then
      f.slot[i - 1] := f.slot[i];
    end;
  end;
  undefine f.slot[f.count - 1];
  f.count := f.count - 1;
end;

procedure add_credits(n: Node; p: Node; c: Credit);
begin
  if credits[n][p] + c > GRANT then
    error "credit return with no outstanding packet";
  end;
  credits[n][p] := credits[n][p] + c;
end;

procedure clear_packet(var x: Packet);
begin
  undefine x;
  x.valid := false;
end;

function in_flight_returns(q: Node; p: Node): 0..4*SLOTS*GRANT;
var
    total: 0..4*SLOTS*GRANT;
begin
  total := 0;
  for v: Vc do
    for i := 0 to SLOTS-1 do
      if i < router_in[q][v].count
         & router_in[q][v].slot[i].header & router_in[q][v].slot[i].dst = p then
        total := total + router_in[q][v].slot[i].credits;
      end;
      if i < rx_buf[p][v].count
         & rx_buf[p][v].slot[i].header & rx_buf[p][v].slot[i].src = q then
        total := total + rx_buf[p][v].slot[i].credits;
      end;
    end;
  end;
  return total;
end;

function flow_done(p: Node; q: Node): boolean;
begin
  return togo[p][q] = 0
       & !(store[p].valid & store[p].dst = q)
       & !(current[p].valid & current[p].dst = q)
       & tx_seq[p][q] = delivered[q][p]
       & credits[p][q] = GRANT
       & pending[q][p] = 0;
end;

-- A flow from a node whose fabric stopped mid-frame is excused.
function flow_settled(p: Node; q: Node): boolean;
begin
  return stopped[p] | flow_done(p, q);
end;

function all_settled(): boolean;
begin
  return forall p: Node do forall q: Node do
           !peer(p, q) | flow_settled(p, q)
         end end;
end;

function links_home(): boolean;
begin
  return forall n: Node do
           (forall v: Vc do
              tx_count[n][v] = ROUTER_DEPTH & out_count[n][v] = RX_DEPTH
            end)
           & !rx_open[n] & reassembly[n].count = 0
         end;
end;

function fabric_stopped(): boolean;
begin
  return exists n: Node do stopped[n] end;
end;

-- RECEIVE
-- Framing is by position at the input. Headers take a slot like any flit and
-- are decoded at the head of the buffer.
procedure receive_data(m: Node; x: Flit);
begin
  if !rx_open[m] & !x.header then
    error "payload flit on a VC with no open packet";
  end;
  if rx_open[m] & x.header then
    error "header inside an open packet";
  end;
  push(rx_buf[m][DATA_VC], RX_DEPTH, x);
  rx_open[m] := !x.tail;
end;

-- TRANSMIT
ruleset n: Node; p: Node; len: Len do
  rule "fabric starts a packet"
    peer(n, p) & togo[n][p] > 0 & !store[n].valid & !stopped[n]
  ==>
  begin
    togo[n][p] := togo[n][p] - 1;
    store[n].valid := true;
    store[n].dst := p;
    store[n].len := len;
    store[n].have := FABRIC_STEPS ? 1 : len;
    store[n].granted := false;
  end;
end;

ruleset n: Node; p: Node do
  rule "flow stops"
    EARLY_STOP & peer(n, p) & togo[n][p] > 0
  ==>
  begin
    togo[n][p] := 0;
  end;
end;

ruleset n: Node do
  rule "fabric gives a flit to the store"
    store[n].valid & store[n].have < store[n].len & !stopped[n]
  ==>
  begin
    store[n].have := store[n].have + 1;
  end;

  rule "fabric gives a flit to the link"
    current[n].valid & current[n].have < current[n].len & !stopped[n]
  ==>
  begin
    current[n].have := current[n].have + 1;
  end;

  rule "fabric stops mid-frame"
    FABRIC_STOP & !fabric_stopped()
    & ((store[n].valid & store[n].have < store[n].len)
       | (current[n].valid & current[n].have < current[n].len))
  ==>
  begin
    stopped[n] := true;
  end;

  rule "table grants a credit"
    store[n].valid & !store[n].granted & credits[n][store[n].dst] > 0
  ==>
  var
    p: Node;
  begin
    p := store[n].dst;
    credits[n][p] := credits[n][p] - 1;
    store[n].seq := tx_seq[n][p];
    tx_seq[n][p] := tx_seq[n][p] + 1;
    store[n].granted := true;
  end;

  rule "link sends a data header"
    store[n].valid & store[n].granted
    & (CUT_THROUGH | store[n].have = store[n].len)
    & !current[n].valid & tx_count[n][DATA_VC] > 0
  ==>
  var
    x: Flit;
    p: Node;
  begin
    p := store[n].dst;
    undefine x;
    x.header := true;
    x.tail := false;
    x.kind := DATA;
    x.src := n;
    x.dst := p;
    x.seq := store[n].seq;
    x.len := store[n].len;
    x.credits := pending[n][p];
    pending[n][p] := 0;
    tx_count[n][DATA_VC] := tx_count[n][DATA_VC] - 1;
    push(router_in[n][DATA_VC], ROUTER_DEPTH, x);
    current[n] := store[n];
    current[n].sent := 0;
    clear_packet(store[n]);
  end;

  rule "link sends a payload flit"
    current[n].valid & current[n].sent < current[n].have
    & tx_count[n][DATA_VC] > 0
  ==>
  var
    x: Flit;
  begin
    undefine x;
    x.header := false;
    x.tail := current[n].sent + 1 = current[n].len;
    x.src := n;
    x.seq := current[n].seq;
    x.index := current[n].sent;
    tx_count[n][DATA_VC] := tx_count[n][DATA_VC] - 1;
    push(router_in[n][DATA_VC], ROUTER_DEPTH, x);
    current[n].sent := current[n].sent + 1;
    if x.tail then
      clear_packet(current[n]);
    end;
  end;
end;

-- Credit flits leave between packets only, whenever the batch or the wait
-- limit allows, so any time with returns pending.
ruleset n: Node; p: Node do
  rule "link sends a credit flit"
    peer(n, p) & pending[n][p] > 0 & (CREDIT_MID_PACKET | !current[n].valid)
    & tx_count[n][CREDIT_VC] > 0
  ==>
  var
    x: Flit;
  begin
    undefine x;
    x.header := true;
    x.tail := true;
    x.kind := CREDIT;
    x.src := n;
    x.dst := p;
    x.credits := pending[n][p];
    pending[n][p] := 0;
    tx_count[n][CREDIT_VC] := tx_count[n][CREDIT_VC] - 1;
    push(router_in[n][CREDIT_VC], ROUTER_DEPTH, x);
  end;
end;

-- ROUTER
ruleset n: Node do
  rule "router forwards a data header"
    router_in[n][DATA_VC].count > 0 & router_in[n][DATA_VC].slot[0].header
    & !owned[router_in[n][DATA_VC].slot[0].dst]
    & out_count[router_in[n][DATA_VC].slot[0].dst][DATA_VC] > 0
  ==>
  var
    x: Flit;
    m: Node;
  begin
    x := router_in[n][DATA_VC].slot[0];
    m := x.dst;
    pop(router_in[n][DATA_VC]);
    tx_count[n][DATA_VC] := tx_count[n][DATA_VC] + 1;
    router_busy[n] := true;
    router_dst[n] := m;
    owned[m] := true;
    owner[m] := n;
    out_count[m][DATA_VC] := out_count[m][DATA_VC] - 1;
    receive_data(m, x);
  end;

  rule "router forwards a payload flit"
    router_in[n][DATA_VC].count > 0 & !router_in[n][DATA_VC].slot[0].header
    & router_busy[n] & out_count[router_dst[n]][DATA_VC] > 0
  ==>
  var
    x: Flit;
    m: Node;
  begin
    x := router_in[n][DATA_VC].slot[0];
    m := router_dst[n];
    if !owned[m] | owner[m] != n then
      error "payload flit on an output it does not hold";
    end;
    pop(router_in[n][DATA_VC]);
    tx_count[n][DATA_VC] := tx_count[n][DATA_VC] + 1;
    out_count[m][DATA_VC] := out_count[m][DATA_VC] - 1;
    if x.tail then
      router_busy[n] := false;
      undefine router_dst[n];
      owned[m] := false;
      undefine owner[m];
    end;
    receive_data(m, x);
  end;

  rule "router forwards a credit flit"
    router_in[n][CREDIT_VC].count > 0
    & out_count[router_in[n][CREDIT_VC].slot[0].dst][CREDIT_VC] > 0
  ==>
  var
    x: Flit;
  begin
    x := router_in[n][CREDIT_VC].slot[0];
    pop(router_in[n][CREDIT_VC]);
    tx_count[n][CREDIT_VC] := tx_count[n][CREDIT_VC] + 1;
    out_count[x.dst][CREDIT_VC] := out_count[x.dst][CREDIT_VC] - 1;
    push(rx_buf[x.dst][CREDIT_VC], RX_DEPTH, x);
  end;
end;

-- RECEIVE PLACEMENT AND DELIVERY
procedure free_slot(n: Node; v: Vc);
begin
  pop(rx_buf[n][v]);
  if out_count[n][v] >= RX_DEPTH then
    error "link credit above the receive depth";
  end;
  out_count[n][v] := out_count[n][v] + 1;
end;

ruleset n: Node do
  rule "data header is decoded"
    rx_buf[n][DATA_VC].count > 0 & rx_buf[n][DATA_VC].slot[0].header
  ==>
  var
    x: Flit;
    src: Node;
  begin
    x := rx_buf[n][DATA_VC].slot[0];
    free_slot(n, DATA_VC);
    if x.kind != DATA then
      error "credit flit on a data VC";
    end;
    if x.dst != n then
      error "header for another port";
    end;
    src := x.src;
    if x.seq != rx_seq[n][src] then
      error "header out of sequence";
    end;
    rx_seq[n][src] := rx_seq[n][src] + 1;
    add_credits(n, src, x.credits);
    if reassembly[n].count >= capacity(n) then
      error "header finds no free packet slot";
    end;
    reassembly[n].entry[reassembly[n].count].src := src;
    reassembly[n].entry[reassembly[n].count].seq := x.seq;
    reassembly[n].entry[reassembly[n].count].len := x.len;
    reassembly[n].entry[reassembly[n].count].got := 0;
    reassembly[n].count := reassembly[n].count + 1;
  end;

  rule "payload flit leaves the receive buffer"
    rx_buf[n][DATA_VC].count > 0 & !rx_buf[n][DATA_VC].slot[0].header
  ==>
  var
    x: Flit;
    i: 0..SENDERS*GRANT;
  begin
    x := rx_buf[n][DATA_VC].slot[0];
    free_slot(n, DATA_VC);
    i := 0;
    while i < reassembly[n].count
          & reassembly[n].entry[i].got = reassembly[n].entry[i].len do
      i := i + 1;
    end;
    if i = reassembly[n].count then
      error "payload flit with no packet to join";
    end;
    if x.src != reassembly[n].entry[i].src
       | x.seq != reassembly[n].entry[i].seq
       | x.index != reassembly[n].entry[i].got then
      error "payload flit joins the wrong packet";
    end;
    if x.tail != (reassembly[n].entry[i].got + 1 = reassembly[n].entry[i].len) then
      error "tail flit at the wrong place";
    end;
    reassembly[n].entry[i].got := reassembly[n].entry[i].got + 1;
  end;

  rule "credit flit is decoded"
    rx_buf[n][CREDIT_VC].count > 0
  ==>
  var
    x: Flit;
  begin
    x := rx_buf[n][CREDIT_VC].slot[0];
    free_slot(n, CREDIT_VC);
    if !x.header | !x.tail | x.kind != CREDIT then
      error "data flit on the credit VC";
    end;
    if x.dst != n then
      error "credit flit for another port";
    end;
    add_credits(n, x.src, x.credits);
  end;
end;

ruleset n: Node; i: 0..SENDERS*GRANT-1 do
  rule "packet is delivered to the fabric"
    i < reassembly[n].count
    & reassembly[n].entry[i].got = reassembly[n].entry[i].len
    & forall j: 0..SENDERS*GRANT-1 do
        j >= i | reassembly[n].entry[j].src != reassembly[n].entry[i].src
      end
  ==>
  var
    src: Node;
  begin
    src := reassembly[n].entry[i].src;
    if reassembly[n].entry[i].seq != delivered[n][src] then
      error "packet delivered out of order";
    end;
    delivered[n][src] := delivered[n][src] + 1;
    if pending[n][src] >= GRANT then
      error "more returns than credits granted";
    end;
    pending[n][src] := pending[n][src] + 1;
    for j := 0 to SENDERS*GRANT-1 do
      if j >= i & j + 1 < reassembly[n].count then
        reassembly[n].entry[j] := reassembly[n].entry[j + 1];
      end;
    end;
    undefine reassembly[n].entry[reassembly[n].count - 1];
    reassembly[n].count := reassembly[n].count - 1;
  end;
end;

-- Every flow has finished or is held by a stopped fabric. Stuck states that
-- fail this are deadlocks.
rule "settled"
  all_settled()
==>
begin
end;

-- START
startstate
begin
  undefine togo;
  undefine credits;
  undefine pending;
  undefine tx_seq;
  undefine rx_seq;
  undefine delivered;
  for n: Node do
    for p: Node do
      togo[n][p] := (peer(n, p) & (n != RECEIVER | p < RETURN_FLOWS)) ? PACKETS : 0;
      credits[n][p] := peer(n, p) ? GRANT : 0;
      pending[n][p] := 0;
      tx_seq[n][p] := 0;
      rx_seq[n][p] := 0;
      delivered[n][p] := 0;
    end;
    clear_packet(store[n]);
    clear_packet(current[n]);
    stopped[n] := false;
    for v: Vc do
      tx_count[n][v] := ROUTER_DEPTH;
      undefine router_in[n][v];
      router_in[n][v].count := 0;
    end;
    router_busy[n] := false;
    undefine router_dst[n];
    owned[n] := false;
    undefine owner[n];
    rx_open[n] := false;
    for v: Vc do
      out_count[n][v] := RX_DEPTH;
      undefine rx_buf[n][v];
      rx_buf[n][v].count := 0;
    end;
    undefine reassembly[n];
    reassembly[n].count := 0;
  end;
end;

-- PROPERTIES
invariant "router input slots and link credits balance"
  forall n: Node do forall v: Vc do
    tx_count[n][v] + router_in[n][v].count = ROUTER_DEPTH
  end end;

invariant "receive slots and router credits balance"
  forall n: Node do forall v: Vc do
    out_count[n][v] + rx_buf[n][v].count = RX_DEPTH
  end end;

invariant "end-to-end credits balance"
  forall p: Node do forall q: Node do
    !peer(p, q)
    | credits[p][q] + (tx_seq[p][q] - delivered[q][p]) + pending[q][p]
      + in_flight_returns(q, p) = GRANT
  end end;

invariant "receiver holds no more packets than granted"
  forall n: Node do reassembly[n].count <= capacity(n) end;

invariant "settled flows leave nothing in flight"
  (all_settled() & !fabric_stopped()) -> links_home();

invariant "at most one open packet per output"
  forall m: Node do
    owned[m] -> (router_busy[owner[m]] & router_dst[owner[m]] = m)
  end;

liveness "every flow settles and every credit comes home"
  all_settled() & (fabric_stopped() | links_home());
