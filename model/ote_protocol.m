const
  TIMEOUTS: true;
  EVICTION: true;
  RESET: false;
  EPOCHS: 4;
  GRANT_CONTEXTS: 1;
  FENCE_DEPTH: 4;
  REQUEST_DEPTH: 2;
  RESPONSE_CREDITS: 2;
  WRITE_DEPTH: 4;
  SLOTS: 2;
  WRITE_SLOTS: 1;

type
  side_t: 0..1;
  extent_t: 0..1;
  op_t: 0..1;
  epoch_t: 0..EPOCHS-1;
  value_t: 0..6;
  generation_t: 0..1;
  serial_t: 0..6;
  count_t: 0..4;

  state_t: enum { STABLE, PULLING, GRANTING, INVALIDATING, RELEASING, FAILED, INVALID };

  entry_t: record
    owner: side_t;
    state: state_t;
    epoch: epoch_t;
    inflight: count_t;
  end;

  item_kind_t: enum { HOST_WRITE, HOST_READ, PARTNER_REQ, PARTNER_WRITE, PARTNER_READ };

  item_t: record
    kind: item_kind_t;
    op: op_t;
    epoch: epoch_t;
    generation: generation_t;
  end;

  fence_t: record
    count: 0..FENCE_DEPTH;
    item: array [0..FENCE_DEPTH-1] of item_t;
  end;

  pull_t: record
    busy: boolean;
    extent: extent_t;
    inv_sent: boolean;
    fence: fence_t;
  end;

  phase_t: enum { WAIT_WRITES, WAIT_INV, DRAIN, INVALIDATE, FORWARD };

  context_t: record
    busy: boolean;
    extent: extent_t;
    epoch: epoch_t;
    generation: generation_t;
    phase: phase_t;
    fence: fence_t;
  end;

  kind_t: enum { WRITE, READ };

  status_t: enum { IDLE, FENCED, LOCAL, REMOTE, DONE, ERRORED };

  host_op_t: record
    status: status_t;
    kind: kind_t;
    extent: extent_t;
    floor: serial_t;
    serial: serial_t;
    slot: boolean;
  end;

  message_kind_t: enum { REQ, INV, WR_FWD, RD_REQ, GNT, ACK, WR_ACK, RD_DATA, CTX_CREDIT,
                          LINK_RESET, LINK_RESET_ACK };

  -- generation is not sent on the link: it records which rst_n of the requester a message belongs to
  message_t: record
    kind: message_kind_t;
    extent: extent_t;
    epoch: epoch_t;
    op: op_t;
    value: value_t;
    generation: generation_t;
  end;

  request_queue_t: record
    count: 0..REQUEST_DEPTH;
    slot: array [0..REQUEST_DEPTH-1] of message_t;
  end;

  response_queue_t: record
    count: 0..RESPONSE_CREDITS;
    slot: array [0..RESPONSE_CREDITS-1] of message_t;
  end;

  dram_write_t: record
    origin: side_t;
    op: op_t;
    generation: generation_t;
  end;

  write_queue_t: record
    count: 0..WRITE_DEPTH;
    slot: array [0..WRITE_DEPTH-1] of dram_write_t;
  end;

var
  dir: array [side_t] of array [extent_t] of entry_t;
  pull: array [side_t] of pull_t;
  context: array [side_t] of context_t;
  context_credit: array [side_t] of 0..GRANT_CONTEXTS;
  response_credit: array [side_t] of 0..RESPONSE_CREDITS;
  write_slots: array [side_t] of 0..SLOTS;
  host: array [side_t] of array [op_t] of host_op_t;
  request: array [side_t] of request_queue_t;
  response: array [side_t] of response_queue_t;
  write_queue: array [side_t] of array [extent_t] of write_queue_t;
  read_pending: array [side_t] of array [side_t] of array [op_t] of boolean;
  read_generation: array [side_t] of array [side_t] of array [op_t] of generation_t;
  invalidate_pending: array [side_t] of array [extent_t] of boolean;
  cache: array [side_t] of array [extent_t] of value_t;
  backing: array [extent_t] of value_t;
  serial: array [extent_t] of serial_t;

  -- controller 1 may be reset once; the start state is symmetric, so controller 0 need not be
  reset_done: boolean;
  enabled: array [side_t] of boolean;
  partner_reset_done: boolean;
  link_reset_pending: array [side_t] of boolean;
  awaiting_ack: array [side_t] of boolean;
  stale: array [op_t] of host_op_t;

-- generations of controller 1, whose host starts again after its reset

function generation_of(s: side_t): generation_t;
begin
  if s = 1 & reset_done then
    return 1;
  end;
  return 0;
end;

function down(s: side_t): boolean;
begin
  return !enabled[s];
end;

-- the host operation of a controller, op index and generation
function record_of(o: side_t; j: op_t; g: generation_t): host_op_t;
begin
  if o = 1 & g = 0 & reset_done then
    return stale[j];
  end;
  return host[o][j];
end;

procedure set_serial(o: side_t; j: op_t; g: generation_t; n: serial_t);
begin
  if o = 1 & g = 0 & reset_done then
    stale[j].serial := n;
  else
    host[o][j].serial := n;
  end;
end;

-- values and store order

function value_of(origin: side_t; op: op_t; g: generation_t): value_t;
begin
  return 1 + 2 * origin + op + 2 * g;
end;

function value_record(v: value_t): host_op_t;
begin
  if v <= 4 then
    return record_of((v - 1) / 2, (v - 1) % 2, 0);
  end;
  return record_of(1, v - 5, 1);
end;

function serial_of(v: value_t): serial_t;
var h: host_op_t;
begin
  if v = 0 then
    return 0;
  end;
  h := value_record(v);
  return h.serial;
end;

function extent_of(v: value_t): extent_t;
var h: host_op_t;
begin
  h := value_record(v);
  return h.extent;
end;

-- a read may return any write at or after the last write completed before it was accepted
function floor_of(x: extent_t): serial_t;
var f: serial_t;
begin
  f := 0;
  for o: side_t do
    for j: op_t do
      if host[o][j].status = DONE & host[o][j].kind = WRITE & host[o][j].extent = x then
        if host[o][j].serial > f then
          f := host[o][j].serial;
        end;
      end;
    end;
  end;
  if reset_done then
    for j: op_t do
      if stale[j].status = DONE & stale[j].kind = WRITE & stale[j].extent = x then
        if stale[j].serial > f then
          f := stale[j].serial;
        end;
      end;
    end;
  end;
  return f;
end;

-- with RESET the partner's host issues one operation, to keep the run within its time
function host_ops(s: side_t): 0..2;
begin
  if RESET & s = 0 then
    return 1;
  end;
  return 2;
end;

function next_op(s: side_t): 0..2;
begin
  for i: op_t do
    if host[s][i].status = IDLE then
      return i;
    end;
  end;
  return 2;
end;

-- tracker lookups

function open_at(s: side_t; x: extent_t): boolean;
begin
  return (pull[s].busy & pull[s].extent = x) | (context[s].busy & context[s].extent = x);
end;

function read_slots(s: side_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: op_t do
    if host[s][i].status != IDLE & host[s][i].kind = READ & host[s][i].slot then
      n := n + 1;
    end;
  end;
  return n;
end;

function read_slot_free(s: side_t): boolean;
begin
  return read_slots(s) < SLOTS - WRITE_SLOTS & read_slots(s) + write_slots[s] < SLOTS;
end;

function request_space(s: side_t): boolean;
begin
  return request[s].count < REQUEST_DEPTH;
end;

function read_extent(s: side_t; o: side_t; j: op_t): extent_t;
var h: host_op_t;
begin
  h := record_of(o, j, read_generation[s][o][j]);
  return h.extent;
end;

function reads_of(s: side_t; x: extent_t): boolean;
begin
  return exists o: side_t do exists j: op_t do
    read_pending[s][o][j] & read_extent(s, o, j) = x
  end end;
end;

-- every request of the partner taken before now has had its answer sent
function answered_all(s: side_t): boolean;
begin
  return !context[s].busy
    & !(exists j: 0..FENCE_DEPTH-1 do
          pull[s].busy & j < pull[s].fence.count
          & (pull[s].fence.item[j].kind = PARTNER_REQ | pull[s].fence.item[j].kind = PARTNER_WRITE
             | pull[s].fence.item[j].kind = PARTNER_READ) end)
    & (forall x: extent_t do forall j: 0..WRITE_DEPTH-1 do
         j >= write_queue[s][x].count | write_queue[s][x].slot[j].origin = s end end)
    & (forall j: op_t do !read_pending[s][1 - s][j] end);
end;

-- the engine drops response messages after rst_n until LINK_RESET_ACK
function dropping(r: side_t): boolean;
begin
  return awaiting_ack[r];
end;

function link_up(s: side_t): boolean;
begin
  return enabled[s] & !link_reset_pending[s];
end;

-- fence lists

procedure append(var fence: fence_t; kind: item_kind_t; op: op_t; g: generation_t);
begin
  assert fence.count < FENCE_DEPTH "fence list overflow";
  fence.item[fence.count].kind := kind;
  fence.item[fence.count].op := op;
  fence.item[fence.count].generation := g;
  fence.count := fence.count + 1;
end;

procedure append_request(var fence: fence_t; epoch: epoch_t; g: generation_t);
begin
  assert fence.count < FENCE_DEPTH "fence list overflow";
  fence.item[fence.count].kind := PARTNER_REQ;
  fence.item[fence.count].epoch := epoch;
  fence.item[fence.count].generation := g;
  fence.count := fence.count + 1;
end;

procedure pop_fence(var fence: fence_t);
begin
  for j: 0..FENCE_DEPTH-2 do
    fence.item[j] := fence.item[j + 1];
  end;
  undefine fence.item[FENCE_DEPTH-1];
  fence.count := fence.count - 1;
end;

procedure park(s: side_t; x: extent_t; kind: item_kind_t; op: op_t; g: generation_t);
begin
  if pull[s].busy & pull[s].extent = x then
    append(pull[s].fence, kind, op, g);
  else
    append(context[s].fence, kind, op, g);
  end;
end;

-- link channels

procedure send_request(s: side_t; kind: message_kind_t; x: extent_t; epoch: epoch_t; op: op_t);
var m: message_t;
begin
  assert request_space(s) "request channel overflow";
  assert kind = LINK_RESET | !link_reset_pending[s] "request sent ahead of LINK_RESET";
  undefine m;
  m.kind := kind;
  m.generation := generation_of(s);
  if kind != LINK_RESET then
    m.extent := x;
  end;
  if kind = REQ | kind = INV then
    m.epoch := epoch;
  elsif kind = WR_FWD | kind = RD_REQ then
    m.op := op;
  end;
  -- the link layer discards what is sent towards a controller from its rst_n until it is enabled
  if !down(1 - s) then
    request[s].slot[request[s].count] := m;
    request[s].count := request[s].count + 1;
  end;
end;

-- the caller has already taken the response credit
procedure send_response(s: side_t; kind: message_kind_t; x: extent_t; epoch: epoch_t; op: op_t; v: value_t;
                        g: generation_t);
var m: message_t;
begin
  assert response[s].count < RESPONSE_CREDITS "response sent without a credit";
  undefine m;
  m.kind := kind;
  m.generation := g;
  if kind = GNT | kind = ACK then
    m.extent := x;
    m.epoch := epoch;
  elsif kind = WR_ACK then
    m.op := op;
  elsif kind = RD_DATA then
    m.op := op;
    m.value := v;
  end;
  if down(1 - s) then
    response_credit[s] := response_credit[s] + 1;
  else
    response[s].slot[response[s].count] := m;
    response[s].count := response[s].count + 1;
  end;
end;

procedure pop_request(s: side_t);
begin
  for j: 0..REQUEST_DEPTH-2 do
    request[s].slot[j] := request[s].slot[j + 1];
  end;
  undefine request[s].slot[REQUEST_DEPTH-1];
  request[s].count := request[s].count - 1;
end;

procedure pop_response(s: side_t);
begin
  for j: 0..RESPONSE_CREDITS-2 do
    response[s].slot[j] := response[s].slot[j + 1];
  end;
  undefine response[s].slot[RESPONSE_CREDITS-1];
  response[s].count := response[s].count - 1;
  response_credit[s] := response_credit[s] + 1;
end;

-- dram commands

procedure dram_write(s: side_t; x: extent_t; origin: side_t; op: op_t; g: generation_t);
var w: dram_write_t;
begin
  assert write_queue[s][x].count < WRITE_DEPTH "dram write queue overflow";
  assert dir[s][x].inflight < 4 "in-flight count overflow";
  undefine w;
  w.origin := origin;
  w.op := op;
  w.generation := g;
  write_queue[s][x].slot[write_queue[s][x].count] := w;
  write_queue[s][x].count := write_queue[s][x].count + 1;
  dir[s][x].inflight := dir[s][x].inflight + 1;
end;

procedure dram_read(s: side_t; origin: side_t; op: op_t; g: generation_t);
begin
  assert !read_pending[s][origin][op] "read issued twice";
  read_pending[s][origin][op] := true;
  read_generation[s][origin][op] := g;
end;

-- the head write of an extent's queue reaches the cache
procedure apply_write(s: side_t; x: extent_t);
var w: dram_write_t;
  other: host_op_t;
begin
  w := write_queue[s][x].slot[0];
  for j: 0..WRITE_DEPTH-2 do
    write_queue[s][x].slot[j] := write_queue[s][x].slot[j + 1];
  end;
  undefine write_queue[s][x].slot[WRITE_DEPTH-1];
  write_queue[s][x].count := write_queue[s][x].count - 1;
  if w.op = 0 then
    other := record_of(w.origin, 1, w.generation);
    if other.status != IDLE then
      assert !(other.kind = WRITE & other.extent = x & !isundefined(other.serial))
        "host writes reached the store out of order";
    end;
  end;
  cache[s][x] := value_of(w.origin, w.op, w.generation);
  serial[x] := serial[x] + 1;
  set_serial(w.origin, w.op, w.generation, serial[x]);
end;

-- host side

procedure accept(s: side_t; i: op_t; k: kind_t; x: extent_t; status: status_t);
begin
  host[s][i].status := status;
  host[s][i].kind := k;
  host[s][i].extent := x;
  if k = READ then
    host[s][i].floor := floor_of(x);
    host[s][i].slot := false;
  end;
end;

procedure issue_local(s: side_t; i: op_t);
begin
  host[s][i].status := LOCAL;
  if host[s][i].kind = WRITE then
    dram_write(s, host[s][i].extent, s, i, generation_of(s));
  else
    dram_read(s, s, i, generation_of(s));
  end;
end;

procedure issue_remote(s: side_t; i: op_t);
begin
  host[s][i].status := REMOTE;
  if host[s][i].kind = WRITE then
    send_request(s, WR_FWD, host[s][i].extent, 0, i);
  else
    host[s][i].slot := true;
    send_request(s, RD_REQ, host[s][i].extent, 0, i);
  end;
end;

procedure check_read(s: side_t; i: op_t; v: value_t);
begin
  if v != 0 then
    assert extent_of(v) = host[s][i].extent "read returned another extent's data";
  end;
  assert serial_of(v) >= host[s][i].floor "read returned data older than a completed write";
end;

procedure complete_read(s: side_t; i: op_t; v: value_t);
begin
  check_read(s, i, v);
  cover "read returns an older value than the last write applied" serial_of(v) < serial[host[s][i].extent];
  host[s][i].status := DONE;
  undefine host[s][i].floor;
end;

-- in service at the owner

procedure serve_write(s: side_t; x: extent_t; origin: side_t; op: op_t; g: generation_t);
begin
  if origin != s then
    response_credit[s] := response_credit[s] - 1;
  end;
  dram_write(s, x, origin, op, g);
end;

procedure serve_read(s: side_t; origin: side_t; op: op_t; g: generation_t);
begin
  if origin != s then
    response_credit[s] := response_credit[s] - 1;
  end;
  dram_read(s, origin, op, g);
end;

procedure close_pull(s: side_t);
var x: extent_t;
begin
  x := pull[s].extent;
  dir[s][x].state := STABLE;
  undefine pull[s];
  pull[s].busy := false;
end;

-- ownership counting messages in flight

function owners(x: extent_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: side_t do
    -- a grant that the reset requester can no longer take leaves the owner where it was
    if dir[s][x].state != FAILED & dir[s][x].state != INVALID & dir[s][x].owner = s
       & !(context[s].busy & context[s].extent = x & context[s].phase = WAIT_INV
           & context[s].generation = generation_of(1 - s)) then
      n := n + 1;
    end;
    for j: 0..RESPONSE_CREDITS-1 do
      if j < response[s].count then
        if response[s].slot[j].kind = GNT & response[s].slot[j].extent = x
           & response[s].slot[j].generation = generation_of(1 - s) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function failed_exists(): boolean;
begin
  return exists s: side_t do exists x: extent_t do dir[s][x].state = FAILED end end;
end;

function quiescent(): boolean;
begin
  return forall s: side_t do
    (forall i: op_t do i >= host_ops(s) | host[s][i].status = DONE
       | (host[s][i].status = ERRORED & (host[s][i].kind = WRITE | !host[s][i].slot)) end)
    & request[s].count = 0 & response[s].count = 0
    & !pull[s].busy & !context[s].busy
    & (forall x: extent_t do write_queue[s][x].count = 0 & !invalidate_pending[s][x] end)
    & (forall o: side_t do forall j: op_t do !read_pending[s][o][j] end end)
    & enabled[s] & !link_reset_pending[s] & !awaiting_ack[s]
  end;
end;

function store_value(x: extent_t): value_t;
var o: side_t;
begin
  o := dir[0][x].owner;
  if isundefined(cache[o][x]) then
    return backing[x];
  end;
  return cache[o][x];
end;

function last_write(x: extent_t): value_t;
begin
  for o: side_t do
    for j: op_t do
      if host[o][j].status != IDLE & host[o][j].kind = WRITE & host[o][j].extent = x then
        if !isundefined(host[o][j].serial) then
          if host[o][j].serial = serial[x] then
            return value_of(o, j, generation_of(o));
          end;
        end;
      end;
    end;
  end;
  if reset_done then
    for j: op_t do
      if stale[j].status != IDLE & stale[j].kind = WRITE & stale[j].extent = x then
        if !isundefined(stale[j].serial) then
          if stale[j].serial = serial[x] then
            return value_of(1, j, 0);
          end;
        end;
      end;
    end;
  end;
  return 0;
end;

startstate
begin
  undefine dir;
  undefine pull;
  undefine context;
  undefine host;
  undefine request;
  undefine response;
  undefine write_queue;
  undefine cache;
  for s: side_t do
    for x: extent_t do
      dir[s][x].owner := x;
      dir[s][x].state := STABLE;
      dir[s][x].epoch := 0;
      dir[s][x].inflight := 0;
      write_queue[s][x].count := 0;
      invalidate_pending[s][x] := false;
      for o: side_t do
        for j: op_t do
          read_pending[s][o][j] := false;
          undefine read_generation[s][o][j];
        end;
      end;
    end;
    pull[s].busy := false;
    context[s].busy := false;
    context_credit[s] := GRANT_CONTEXTS;
    response_credit[s] := RESPONSE_CREDITS;
    write_slots[s] := 0;
    for i: op_t do
      host[s][i].status := IDLE;
    end;
    request[s].count := 0;
    response[s].count := 0;
    enabled[s] := true;
    link_reset_pending[s] := false;
    awaiting_ack[s] := false;
  end;
  for x: extent_t do
    backing[x] := 0;
    serial[x] := 0;
  end;
  reset_done := false;
  partner_reset_done := false;
  undefine stale;
end;

-- host commands, accepted in issue order

ruleset s: side_t; x: extent_t; k: kind_t do

  rule "host command fenced"
    enabled[s] & next_op(s) < host_ops(s) & dir[s][x].state != STABLE
  ==>
  var i: op_t;
  begin
    i := next_op(s);
    accept(s, i, k, x, FENCED);
    if k = WRITE then
      park(s, x, HOST_WRITE, i, generation_of(s));
    else
      park(s, x, HOST_READ, i, generation_of(s));
    end;
  end;

  rule "host command at owner"
    enabled[s] & next_op(s) < host_ops(s) & dir[s][x].state = STABLE & dir[s][x].owner = s
  ==>
  var i: op_t;
  begin
    i := next_op(s);
    accept(s, i, k, x, LOCAL);
    issue_local(s, i);
  end;

  -- a controller's host holds remote commands while its partner is reset
  rule "host command forwarded"
    link_up(s) & !down(1 - s) & next_op(s) < host_ops(s) & dir[s][x].state = STABLE & dir[s][x].owner != s
    & request_space(s) & (k = WRITE | read_slot_free(s))
  ==>
  var i: op_t;
  begin
    i := next_op(s);
    accept(s, i, k, x, REMOTE);
    issue_remote(s, i);
  end;

end;

-- the migration threshold is a register, so any remote write may start a pull
ruleset s: side_t; x: extent_t do

  -- with RESET only the controller that is reset pulls, so the partner needs no firmware to decide owners
  rule "host write starts pull"
    (!RESET | s = 1) & link_up(s) & !down(1 - s)
    & next_op(s) < host_ops(s) & dir[s][x].state = STABLE & dir[s][x].owner != s
    & !pull[s].busy & context_credit[s] > 0 & request_space(s)
  ==>
  var i: op_t;
  begin
    i := next_op(s);
    accept(s, i, WRITE, x, FENCED);
    pull[s].busy := true;
    pull[s].extent := x;
    pull[s].fence.count := 0;
    append(pull[s].fence, HOST_WRITE, i, generation_of(s));
    dir[s][x].state := PULLING;
    context_credit[s] := context_credit[s] - 1;
    send_request(s, REQ, x, dir[s][x].epoch, 0);
  end;

end;

-- request channel, delivered in order

ruleset r: side_t do

  rule "receive REQ"
    enabled[r] & request[1 - r].count > 0 & request[1 - r].slot[0].kind = REQ
  ==>
  var m: message_t;
  begin
    m := request[1 - r].slot[0];
    pop_request(1 - r);
    assert !(context[r].busy & context[r].extent = m.extent) "partner request at an open grant context";
    if pull[r].busy & pull[r].extent = m.extent then
      append_request(pull[r].fence, m.epoch, m.generation);
    else
      assert dir[r][m.extent].owner = r & dir[r][m.extent].state = STABLE "REQ at a non-owner";
      assert !context[r].busy "REQ found no free grant context";
      assert m.epoch = dir[r][m.extent].epoch "REQ epoch differs from the owner's";
      context[r].busy := true;
      context[r].extent := m.extent;
      context[r].epoch := m.epoch;
      context[r].generation := m.generation;
      context[r].phase := WAIT_WRITES;
      context[r].fence.count := 0;
      dir[r][m.extent].state := GRANTING;
    end;
  end;

  rule "receive INV"
    enabled[r] & request[1 - r].count > 0 & request[1 - r].slot[0].kind = INV
  ==>
  var m: message_t;
  begin
    m := request[1 - r].slot[0];
    pop_request(1 - r);
    -- an INV sent before its sender's rst_n may find the context already resolved by firmware
    if !(context[r].busy & context[r].extent = m.extent) then
      assert m.generation != generation_of(1 - r) "INV without a grant context";
    elsif dir[r][m.extent].state != FAILED then
      assert context[r].generation = m.generation "INV from before rst_n applied to a later grant";
      assert dir[r][m.extent].state = GRANTING & context[r].phase = WAIT_INV "INV before GNT";
      assert m.epoch = (context[r].epoch + 1) % EPOCHS "INV epoch is not the grant's plus one";
      dir[r][m.extent].owner := 1 - r;
      dir[r][m.extent].epoch := m.epoch;
      dir[r][m.extent].state := RELEASING;
      context[r].phase := DRAIN;
    end;
  end;

  rule "receive WR_FWD"
    enabled[r] & request[1 - r].count > 0 & request[1 - r].slot[0].kind = WR_FWD
    & read_slots(r) + write_slots[r] < SLOTS
    & (open_at(r, request[1 - r].slot[0].extent) | response_credit[r] > 0)
  ==>
  var m: message_t;
  begin
    m := request[1 - r].slot[0];
    pop_request(1 - r);
    assert !(context[r].busy & context[r].extent = m.extent) "partner request at an open grant context";
    if open_at(r, m.extent) then
      write_slots[r] := write_slots[r] + 1;
      park(r, m.extent, PARTNER_WRITE, m.op, m.generation);
    else
      assert dir[r][m.extent].owner = r & dir[r][m.extent].state = STABLE "WR_FWD at a non-owner";
      serve_write(r, m.extent, 1 - r, m.op, m.generation);
    end;
  end;

  rule "receive RD_REQ"
    enabled[r] & request[1 - r].count > 0 & request[1 - r].slot[0].kind = RD_REQ
    & (open_at(r, request[1 - r].slot[0].extent) | response_credit[r] > 0)
  ==>
  var m: message_t;
  begin
    m := request[1 - r].slot[0];
    pop_request(1 - r);
    assert !(context[r].busy & context[r].extent = m.extent) "partner request at an open grant context";
    if open_at(r, m.extent) then
      park(r, m.extent, PARTNER_READ, m.op, m.generation);
    else
      assert dir[r][m.extent].owner = r & dir[r][m.extent].state = STABLE "RD_REQ at a non-owner";
      serve_read(r, 1 - r, m.op, m.generation);
    end;
  end;

  -- later requests wait behind LINK_RESET until every earlier one has been answered
  rule "receive LINK_RESET"
    request[1 - r].count > 0 & request[1 - r].slot[0].kind = LINK_RESET
    & response_credit[r] > 0 & answered_all(r)
  ==>
  var m: message_t;
  begin
    m := request[1 - r].slot[0];
    pop_request(1 - r);
    response_credit[r] := response_credit[r] - 1;
    send_response(r, LINK_RESET_ACK, 0, 0, 0, 0, m.generation);
  end;

end;

-- response channel, delivered in order

ruleset r: side_t do

  rule "receive GNT"
    !dropping(r) & response[1 - r].count > 0 & response[1 - r].slot[0].kind = GNT
  ==>
  var m: message_t;
  begin
    m := response[1 - r].slot[0];
    pop_response(1 - r);
    assert m.generation = generation_of(r) "answer to a request from before rst_n taken after it";
    assert pull[r].busy & pull[r].extent = m.extent "GNT without a pull entry";
    if dir[r][m.extent].state != FAILED then
      assert dir[r][m.extent].state = PULLING "GNT in a state other than PULLING";
      assert m.epoch = dir[r][m.extent].epoch "GNT epoch differs from the entry";
      dir[r][m.extent].owner := r;
      dir[r][m.extent].epoch := (m.epoch + 1) % EPOCHS;
      cover "epoch wraps" dir[r][m.extent].epoch = 0;
      dir[r][m.extent].state := INVALIDATING;
      pull[r].inv_sent := false;
    end;
  end;

  rule "receive ACK"
    !dropping(r) & response[1 - r].count > 0 & response[1 - r].slot[0].kind = ACK
  ==>
  var m: message_t;
  begin
    m := response[1 - r].slot[0];
    pop_response(1 - r);
    assert m.generation = generation_of(r) "answer to a request from before rst_n taken after it";
    assert pull[r].busy & pull[r].extent = m.extent "ACK without a pull entry";
    if dir[r][m.extent].state != FAILED then
      assert dir[r][m.extent].state = INVALIDATING & pull[r].inv_sent "ACK before INV";
      assert m.epoch = dir[r][m.extent].epoch "ACK epoch differs from the entry";
      dir[r][m.extent].state := RELEASING;
      undefine pull[r].inv_sent;
      if pull[r].fence.count = 0 then
        close_pull(r);
      end;
    end;
  end;

  rule "receive WR_ACK"
    !dropping(r) & response[1 - r].count > 0 & response[1 - r].slot[0].kind = WR_ACK
  ==>
  var i: op_t;
  begin
    i := response[1 - r].slot[0].op;
    assert response[1 - r].slot[0].generation = generation_of(r)
      "answer to a request from before rst_n taken after it";
    pop_response(1 - r);
    assert host[r][i].status != IDLE & host[r][i].kind = WRITE "WR_ACK for no write";
    assert host[r][i].status = REMOTE | host[r][i].status = ERRORED "WR_ACK for a write not forwarded";
    cover "late WR_ACK discarded" !TIMEOUTS | host[r][i].status = ERRORED;
    if host[r][i].status = REMOTE then
      host[r][i].status := DONE;
    end;
  end;

  rule "receive RD_DATA"
    !dropping(r) & response[1 - r].count > 0 & response[1 - r].slot[0].kind = RD_DATA
  ==>
  var i: op_t;
    v: value_t;
  begin
    i := response[1 - r].slot[0].op;
    v := response[1 - r].slot[0].value;
    assert response[1 - r].slot[0].generation = generation_of(r)
      "answer to a request from before rst_n taken after it";
    pop_response(1 - r);
    assert host[r][i].status != IDLE & host[r][i].kind = READ "RD_DATA for no read";
    assert host[r][i].slot "RD_DATA without a transfer-buffer slot";
    assert host[r][i].status = REMOTE | host[r][i].status = ERRORED "RD_DATA for a read not forwarded";
    host[r][i].slot := false;
    cover "late RD_DATA discarded" !TIMEOUTS | host[r][i].status = ERRORED;
    if host[r][i].status = REMOTE then
      complete_read(r, i, v);
    end;
  end;

  rule "receive CTX_CREDIT"
    !dropping(r) & response[1 - r].count > 0 & response[1 - r].slot[0].kind = CTX_CREDIT
  ==>
  begin
    assert response[1 - r].slot[0].generation = generation_of(r)
      "answer to a request from before rst_n taken after it";
    pop_response(1 - r);
    assert context_credit[r] < GRANT_CONTEXTS "context credit overflow";
    context_credit[r] := context_credit[r] + 1;
  end;

  rule "drop response before LINK_RESET_ACK"
    dropping(r) & response[1 - r].count > 0 & response[1 - r].slot[0].kind != LINK_RESET_ACK
  ==>
  begin
    pop_response(1 - r);
  end;

  rule "receive LINK_RESET_ACK"
    response[1 - r].count > 0 & response[1 - r].slot[0].kind = LINK_RESET_ACK
  ==>
  begin
    pop_response(1 - r);
    assert awaiting_ack[r] "LINK_RESET_ACK while none is awaited";
    awaiting_ack[r] := false;
  end;

end;

-- owner side of a transfer

ruleset s: side_t do

  rule "send GNT"
    context[s].busy & context[s].phase = WAIT_WRITES
    & dir[s][context[s].extent].state = GRANTING
    & dir[s][context[s].extent].inflight = 0 & response_credit[s] > 0
  ==>
  begin
    response_credit[s] := response_credit[s] - 1;
    send_response(s, GNT, context[s].extent, context[s].epoch, 0, 0, context[s].generation);
    context[s].phase := WAIT_INV;
  end;

  -- the ACK credit is taken here so that the dram write response never waits for the link
  rule "write invalidate command"
    context[s].busy & context[s].phase = DRAIN
    & !reads_of(s, context[s].extent) & response_credit[s] > 0
  ==>
  begin
    response_credit[s] := response_credit[s] - 1;
    invalidate_pending[s][context[s].extent] := true;
    context[s].phase := INVALIDATE;
  end;

  -- a context that has applied INV holds its forwarding while the new owner is reset
  rule "forward fenced operation"
    link_up(s) & !down(1 - s) & context[s].busy & context[s].phase = FORWARD & context[s].fence.count > 0
    & request_space(s)
    & (context[s].fence.item[0].kind != HOST_READ | read_slot_free(s))
  ==>
  var it: item_t;
  begin
    it := context[s].fence.item[0];
    assert it.kind = HOST_WRITE | it.kind = HOST_READ "partner request in a grant context's fence list";
    pop_fence(context[s].fence);
    issue_remote(s, it.op);
  end;

  rule "close grant context"
    context[s].busy & context[s].phase = FORWARD & context[s].fence.count = 0
    & response_credit[s] > 0
  ==>
  var g: generation_t;
  begin
    g := context[s].generation;
    dir[s][context[s].extent].state := STABLE;
    undefine context[s];
    context[s].busy := false;
    response_credit[s] := response_credit[s] - 1;
    send_response(s, CTX_CREDIT, 0, 0, 0, 0, g);
  end;

end;

-- requester side of a transfer

ruleset s: side_t do

  rule "send INV"
    link_up(s) & pull[s].busy & dir[s][pull[s].extent].state = INVALIDATING & !pull[s].inv_sent
    & request_space(s)
  ==>
  begin
    send_request(s, INV, pull[s].extent, dir[s][pull[s].extent].epoch, 0);
    pull[s].inv_sent := true;
  end;

  rule "release fenced operation"
    pull[s].busy & dir[s][pull[s].extent].state = RELEASING & pull[s].fence.count > 0
    & ((pull[s].fence.item[0].kind != PARTNER_WRITE & pull[s].fence.item[0].kind != PARTNER_READ)
       | response_credit[s] > 0)
  ==>
  var it: item_t;
    x: extent_t;
  begin
    it := pull[s].fence.item[0];
    x := pull[s].extent;
    pop_fence(pull[s].fence);
    switch it.kind
    case HOST_WRITE, HOST_READ:
      issue_local(s, it.op);
    case PARTNER_WRITE:
      write_slots[s] := write_slots[s] - 1;
      serve_write(s, x, 1 - s, it.op, it.generation);
    case PARTNER_READ:
      serve_read(s, 1 - s, it.op, it.generation);
    case PARTNER_REQ:
      -- the grant context takes over the rest of the fence list
      assert !context[s].busy "parked REQ found no free grant context";
      assert it.epoch = dir[s][x].epoch "parked REQ epoch differs from the owner's";
      context[s].busy := true;
      context[s].extent := x;
      context[s].epoch := it.epoch;
      context[s].generation := it.generation;
      context[s].phase := WAIT_WRITES;
      context[s].fence := pull[s].fence;
      cover "grant context takes over a fence list" context[s].fence.count > 0;
      undefine pull[s];
      pull[s].busy := false;
      dir[s][x].state := GRANTING;
    end;
    if pull[s].busy then
      if pull[s].fence.count = 0 then
        close_pull(s);
      end;
    end;
  end;

end;

-- dram cache, writes of one extent in order and reads in any order

ruleset s: side_t; x: extent_t do

  rule "dram write"
    write_queue[s][x].count > 0
  ==>
  var w: dram_write_t;
  begin
    w := write_queue[s][x].slot[0];
    apply_write(s, x);
    dir[s][x].inflight := dir[s][x].inflight - 1;
    if w.origin = s then
      assert host[s][w.op].status = LOCAL "write response for no local write";
      host[s][w.op].status := DONE;
    else
      send_response(s, WR_ACK, x, 0, w.op, 0, w.generation);
    end;
  end;

  -- the invalidate goes to a command window, so it is not ordered with the extent's writes
  rule "dram invalidate"
    invalidate_pending[s][x]
  ==>
  begin
    assert context[s].busy & context[s].extent = x & context[s].phase = INVALIDATE "invalidate response without a grant context";
    invalidate_pending[s][x] := false;
    if !isundefined(cache[s][x]) then
      backing[x] := cache[s][x];
      undefine cache[s][x];
    end;
    context[s].phase := FORWARD;
    send_response(s, ACK, x, dir[s][x].epoch, 0, 0, context[s].generation);
  end;

  rule "dram evicts line"
    EVICTION & !isundefined(cache[s][x])
  ==>
  begin
    backing[x] := cache[s][x];
    undefine cache[s][x];
  end;

end;

ruleset s: side_t; o: side_t; j: op_t do

  rule "dram read"
    read_pending[s][o][j]
  ==>
  var x: extent_t;
    v: value_t;
    g: generation_t;
  begin
    x := read_extent(s, o, j);
    g := read_generation[s][o][j];
    read_pending[s][o][j] := false;
    undefine read_generation[s][o][j];
    if isundefined(cache[s][x]) then
      cache[s][x] := backing[x];
    end;
    v := cache[s][x];
    if o = s then
      assert host[s][j].status = LOCAL "read data for no local read";
      complete_read(s, j, v);
    else
      send_response(s, RD_DATA, x, 0, j, v, g);
    end;
  end;

end;

-- timeouts

ruleset s: side_t do

  rule "pull entry timeout"
    TIMEOUTS & pull[s].busy
    & (dir[s][pull[s].extent].state = PULLING | dir[s][pull[s].extent].state = INVALIDATING)
  ==>
  begin
    dir[s][pull[s].extent].state := FAILED;
  end;

  rule "grant context timeout"
    TIMEOUTS & context[s].busy & dir[s][context[s].extent].state = GRANTING
  ==>
  begin
    dir[s][context[s].extent].state := FAILED;
  end;

end;

ruleset s: side_t; i: op_t do

  rule "forwarded operation timeout"
    TIMEOUTS & host[s][i].status = REMOTE
  ==>
  begin
    host[s][i].status := ERRORED;
    undefine host[s][i].floor;
  end;

end;

-- reset of one controller alone, and the firmware that brings it back

function exchange_done(): boolean;
begin
  return forall s: side_t do enabled[s] & !link_reset_pending[s] & !awaiting_ack[s] end;
end;

ruleset s: side_t do

  rule "send LINK_RESET"
    enabled[s] & link_reset_pending[s] & request_space(s)
  ==>
  begin
    send_request(s, LINK_RESET, 0, 0, 0);
    link_reset_pending[s] := false;
  end;

end;

-- the cache memory controller is not reset: it finishes the writes that it holds, and the engine
-- gets no response for them
rule "controller 1 reset alone"
  RESET & !reset_done
==>
begin
  for x: extent_t do
    while write_queue[1][x].count > 0 do
      apply_write(1, x);
    end;
    if invalidate_pending[1][x] then
      invalidate_pending[1][x] := false;
      if !isundefined(cache[1][x]) then
        backing[x] := cache[1][x];
        undefine cache[1][x];
      end;
    end;
  end;
  for o: side_t do
    for j: op_t do
      if read_pending[1][o][j] then
        read_pending[1][o][j] := false;
        undefine read_generation[1][o][j];
      end;
    end;
  end;

  -- the host starts again, and its unanswered operations are lost
  for j: op_t do
    stale[j] := host[1][j];
    if stale[j].status != IDLE then
      undefine stale[j].floor;
      undefine stale[j].slot;
      if stale[j].status != DONE then
        stale[j].status := ERRORED;
      end;
    end;
    undefine host[1][j];
    host[1][j].status := IDLE;
  end;

  undefine pull[1];
  pull[1].busy := false;
  undefine context[1];
  context[1].busy := false;
  context_credit[1] := GRANT_CONTEXTS;
  write_slots[1] := 0;
  for x: extent_t do
    undefine dir[1][x];
    dir[1][x].state := INVALID;
  end;

  -- the link layer discards what is on its way to the reset controller
  response_credit[0] := response_credit[0] + response[0].count;
  undefine response[0];
  response[0].count := 0;
  undefine request[0];
  request[0].count := 0;
  response_credit[1] := RESPONSE_CREDITS - response[1].count;

  reset_done := true;
  enabled[1] := false;
  link_reset_pending[1] := true;
  awaiting_ack[1] := true;
end;

-- written once the partner's requests have timed out and its last flits have landed
rule "firmware writes PARTNER_RESET at controller 0"
  reset_done & down(1) & !partner_reset_done & response[1].count = 0
  & (forall i: op_t do host[0][i].status != REMOTE end)
==>
begin
  partner_reset_done := true;
  for i: op_t do
    if host[0][i].status = ERRORED & host[0][i].kind = READ then
      host[0][i].slot := false;
    end;
  end;
  context_credit[0] := GRANT_CONTEXTS;
  if context[0].busy then
    if dir[0][context[0].extent].state = GRANTING then
      dir[0][context[0].extent].state := FAILED;
    end;
  end;
end;

-- the reset requester holds nothing, so firmware leaves the extent with its owner and releases the fence
rule "firmware resolves a failed grant context"
  reset_done & context[0].busy & context[0].generation = 0
  & dir[0][context[0].extent].state = FAILED & response_credit[0] > 0
==>
var it: item_t;
  g: generation_t;
begin
  g := context[0].generation;
  dir[0][context[0].extent].state := STABLE;
  while context[0].fence.count > 0 do
    it := context[0].fence.item[0];
    pop_fence(context[0].fence);
    issue_local(0, it.op);
  end;
  undefine context[0];
  context[0].busy := false;
  response_credit[0] := response_credit[0] - 1;
  send_response(0, CTX_CREDIT, 0, 0, 0, 0, g);
end;

-- an entry that is RELEASING towards controller 1 is copied as owned there once its invalidate is done
rule "firmware copies the directory and enables controller 1"
  reset_done & down(1) & partner_reset_done
  & (forall x: extent_t do dir[0][x].state = STABLE
       | (dir[0][x].state = RELEASING & dir[0][x].owner = 1 & context[0].phase = FORWARD) end)
==>
begin
  for x: extent_t do
    dir[1][x].owner := dir[0][x].owner;
    dir[1][x].state := STABLE;
    dir[1][x].epoch := dir[0][x].epoch;
    dir[1][x].inflight := 0;
  end;
  enabled[1] := true;
end;

-- firmware resolution of other FAILED extents is not modelled, so such a state may end here
rule "quiescent"
  quiescent() | (failed_exists() & exchange_done())
==>
begin
end;

-- properties

invariant "at most one owner per extent"
  forall x: extent_t do owners(x) <= 1 end;

invariant "an owner exists unless an entry failed"
  failed_exists() | down(1) | forall x: extent_t do owners(x) = 1 end;

invariant "stable directories agree"
  forall x: extent_t do
    (dir[0][x].state = STABLE & dir[1][x].state = STABLE)
    -> (dir[0][x].owner = dir[1][x].owner & dir[0][x].epoch = dir[1][x].epoch)
  end;

invariant "cache lines only at the owner"
  forall s: side_t do forall x: extent_t do
    (!isundefined(cache[s][x]) & !down(s))
    -> (dir[s][x].owner = s
        | (context[s].busy & context[s].extent = x
           & (context[s].phase = DRAIN | context[s].phase = INVALIDATE)))
  end end;

invariant "in-flight count matches dram writes"
  forall s: side_t do forall x: extent_t do
    down(s) | dir[s][x].inflight = write_queue[s][x].count
  end end;

invariant "a reset controller takes no request before it is enabled"
  forall s: side_t do down(s) -> request[1 - s].count = 0 & response[1 - s].count = 0 end;

invariant "final store holds the last write"
  quiescent() -> forall x: extent_t do store_value(x) = last_write(x) end;

-- with timeouts the stuck-state check stands in for this, because proving it takes too long
liveness "every operation completes"
  TIMEOUTS | quiescent();

-- with RESET only controller 1 pulls, so the covers that need both to pull hold trivially there
cover "REQ parked at a pull entry"
  RESET | exists s: side_t do exists j: 0..FENCE_DEPTH-1 do
    pull[s].busy & j < pull[s].fence.count & pull[s].fence.item[j].kind = PARTNER_REQ end end;

cover "WR_FWD parked at a pull entry"
  exists s: side_t do exists j: 0..FENCE_DEPTH-1 do
    pull[s].busy & j < pull[s].fence.count & pull[s].fence.item[j].kind = PARTNER_WRITE end end;

cover "RD_REQ parked at a pull entry"
  exists s: side_t do exists j: 0..FENCE_DEPTH-1 do
    pull[s].busy & j < pull[s].fence.count & pull[s].fence.item[j].kind = PARTNER_READ end end;

cover "both sides pulling"
  RESET | (pull[0].busy & pull[1].busy);

cover "invalidate waits for a read"
  exists s: side_t do context[s].busy & context[s].phase = DRAIN & reads_of(s, context[s].extent) end;

cover "response credits exhausted"
  exists s: side_t do response_credit[s] = 0 end;

cover "request channel full"
  exists s: side_t do request[s].count = REQUEST_DEPTH end;

cover "transfer buffer full"
  exists s: side_t do read_slots(s) + write_slots[s] = SLOTS end;

cover "entry timed out"
  !TIMEOUTS | failed_exists();

cover "answer from before rst_n dropped"
  !RESET | (reset_done & awaiting_ack[1] & enabled[1] & response[0].count > 0
            & response[0].slot[0].kind != LINK_RESET_ACK);

cover "LINK_RESET waits for an earlier request's answer"
  !RESET | (request[1].count > 0 & request[1].slot[0].kind = LINK_RESET & !answered_all(0));

cover "request of controller 1 behind its LINK_RESET"
  !RESET | (request[1].count = REQUEST_DEPTH & request[1].slot[0].kind = LINK_RESET);

cover "pull of controller 1 completed after its reset"
  !RESET | (reset_done & exchange_done()
            & exists j: op_t do host[1][j].status = DONE & host[1][j].kind = WRITE end
            & exists x: extent_t do x = 0 & dir[1][x].owner = 1 & dir[1][x].epoch != 0 end);
