const
  WORDS: 2;
  ENTRIES: 2;
  QUEUE_DEPTH: 2;
  OPERATIONS: 4;
  ERRORS: 1;
  COUNT_MAX: 3;
  WRITE_LIMIT: 3;

type
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MAX;
  budget_t: 0..OPERATIONS;
  outstanding_t: 0..WRITE_LIMIT;

  state_t: enum { STABLE, INVALIDATING, RELEASING };
  ecc_t: enum { CLEAN, CORRECTABLE, UNCORRECTABLE };

  -- an uncorrectable entry holds raw bits, so its fields stay undefined
  directory_entry_t: record
    ecc: ecc_t;
    owner: 0..1;
    state: state_t;
    epoch: 0..1;
    inflight: count_t;
  end;

  data_word_t: array [entry_t] of directory_entry_t;

  op_kind_t: enum { HOST_WRITE, WRITE_RESPONSE, COMMIT, INVALIDATE, RELEASE, CLOSE };

  operation_t: record
    valid: boolean;
    kind: op_kind_t;
    word: word_t;
    entry: entry_t;
  end;

var
  cycle: 0..1;
  macro: array [word_t] of data_word_t;

  queue: array [0..QUEUE_DEPTH-1] of operation_t;
  queue_count: 0..QUEUE_DEPTH;

  -- macro output during the odd cycle after a read
  issue_op: operation_t;
  macro_out: data_word_t;

  read_op: operation_t;
  read_reg: data_word_t;

  write_op: operation_t;
  write_reg: data_word_t;
  write_pending: boolean;

  -- reference directory, updated in operation order at the modify stage
  reference: array [word_t] of data_word_t;

  issued: budget_t;
  errors_left: 0..ERRORS;
  outstanding: outstanding_t;
  awaiting_response: array [word_t] of array [entry_t] of count_t;

-- sec-ded abstraction

function decode(e: directory_entry_t): directory_entry_t;
var d: directory_entry_t;
begin
  d := e;
  if d.ecc = CORRECTABLE then
    d.ecc := CLEAN;
  end;
  return d;
end;

procedure apply(var e: directory_entry_t; kind: op_kind_t);
begin
  switch kind
  case HOST_WRITE:
    assert e.inflight < COUNT_MAX "in-flight count wrapped";
    e.inflight := e.inflight + 1;
  case WRITE_RESPONSE:
    assert e.inflight > 0 "in-flight count underflow";
    e.inflight := e.inflight - 1;
  case COMMIT:
    e.owner := 0;
    e.epoch := 1 - e.epoch;
    e.state := INVALIDATING;
  case INVALIDATE:
    e.owner := 1;
    e.epoch := 1 - e.epoch;
    e.state := RELEASING;
  case RELEASE:
    e.state := RELEASING;
  case CLOSE:
    e.state := STABLE;
  end;
end;

-- decode all entries, act on the addressed one, encode the word for write-back
function modify(w: data_word_t; op: operation_t): data_word_t;
var out: data_word_t;
begin
  for j: entry_t do
    if w[j].ecc = UNCORRECTABLE then
      out[j] := w[j];
    else
      out[j] := decode(w[j]);
      if j = op.entry then
        apply(out[j], op.kind);
      end;
    end;
  end;
  return out;
end;

-- the reference acts on one entry at a time, apart from the pipeline's word encode
procedure reference_update(op: operation_t);
begin
  if reference[op.word][op.entry].ecc != UNCORRECTABLE then
    reference[op.word][op.entry].ecc := CLEAN;
    apply(reference[op.word][op.entry], op.kind);
  end;
  for j: entry_t do
    if reference[op.word][j].ecc = CORRECTABLE then
      reference[op.word][j].ecc := CLEAN;
    end;
  end;
end;

function same_entry(a: directory_entry_t; b: directory_entry_t): boolean;
begin
  if a.ecc = UNCORRECTABLE | b.ecc = UNCORRECTABLE then
    return a.ecc = b.ecc;
  end;
  return a.owner = b.owner & a.state = b.state & a.epoch = b.epoch & a.inflight = b.inflight;
end;

function word_busy(w: word_t): boolean;
begin
  return (issue_op.valid & issue_op.word = w)
       | (read_op.valid & read_op.word = w)
       | (write_op.valid & write_op.word = w);
end;

function idle(): boolean;
begin
  return queue_count = 0 & !issue_op.valid & !read_op.valid & !write_op.valid;
end;

procedure enqueue(kind: op_kind_t; w: word_t; e: entry_t);
begin
  queue[queue_count].valid := true;
  queue[queue_count].kind := kind;
  queue[queue_count].word := w;
  queue[queue_count].entry := e;
  queue_count := queue_count + 1;
  issued := issued + 1;
end;

procedure clear_op(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

-- one core_clk cycle
procedure clock();
var input: data_word_t;
  op: operation_t;
begin
  if cycle = 0 then

    -- modify and encode into the write register
    if read_op.valid then
      op := read_op;
      if write_op.valid & write_op.word = op.word then
        input := write_reg;
      else
        input := read_reg;
      end;

      for j: entry_t do
        assert same_entry(decode(input[j]), decode(reference[op.word][j])) "operation missed an earlier update";
      end;
      cover "back to back on one entry" write_op.valid & write_op.word = op.word & write_op.entry = op.entry;
      cover "back to back on two entries of one word" write_op.valid & write_op.word = op.word & write_op.entry != op.entry;
      cover "back to back on two words" write_op.valid & write_op.word != op.word;
      cover "uncorrectable neighbour written back raw"
        input[op.entry].ecc != UNCORRECTABLE & input[1 - op.entry].ecc = UNCORRECTABLE;
      cover "command on an uncorrectable entry" input[op.entry].ecc = UNCORRECTABLE;
      cover "correctable entry written back corrected"
        exists j: entry_t do input[j].ecc = CORRECTABLE end;

      write_reg := modify(input, op);
      reference_update(op);
      write_op := op;
      write_pending := true;

      if op.kind = HOST_WRITE then
        if input[op.entry].ecc = UNCORRECTABLE then
          outstanding := outstanding - 1;
        else
          awaiting_response[op.word][op.entry] := awaiting_response[op.word][op.entry] + 1;
        end;
      end;

      clear_op(read_op);
      undefine read_reg;
    else
      -- the bypass only takes an operation that was in the modify stage one slot earlier
      clear_op(write_op);
      undefine write_reg;
    end;

    -- read issue
    if queue_count > 0 then
      issue_op := queue[0];
      macro_out := macro[queue[0].word];
      for j: 0..QUEUE_DEPTH-2 do
        queue[j] := queue[j + 1];
      end;
      clear_op(queue[QUEUE_DEPTH-1]);
      queue_count := queue_count - 1;
    end;

    cycle := 1;
  else

    -- write
    if write_pending then
      macro[write_op.word] := write_reg;
      write_pending := false;
    end;

    -- read data registered beside the macro
    if issue_op.valid then
      read_op := issue_op;
      read_reg := macro_out;
      clear_op(issue_op);
      undefine macro_out;
    end;

    cycle := 0;
  end;
end;

startstate
begin
  cycle := 0;
  undefine macro;
  undefine reference;
  for w: word_t do
    for e: entry_t do
      macro[w][e].ecc := CLEAN;
      macro[w][e].owner := w % 2;
      macro[w][e].state := STABLE;
      macro[w][e].epoch := 0;
      macro[w][e].inflight := 0;
      awaiting_response[w][e] := 0;
    end;
  end;
  reference := macro;
  undefine queue;
  for j: 0..QUEUE_DEPTH-1 do
    queue[j].valid := false;
  end;
  queue_count := 0;
  clear_op(issue_op);
  undefine macro_out;
  clear_op(read_op);
  undefine read_reg;
  clear_op(write_op);
  undefine write_reg;
  write_pending := false;
  issued := 0;
  errors_left := ERRORS;
  outstanding := 0;
end;

rule "cycle"
  !idle() | issued < OPERATIONS
==>
begin
  clock();
end;

ruleset k: op_kind_t; w: word_t; e: entry_t do
  rule "cycle with a new operation"
    issued < OPERATIONS & queue_count < QUEUE_DEPTH
    & (k != HOST_WRITE | outstanding < WRITE_LIMIT)
    & (k != WRITE_RESPONSE | awaiting_response[w][e] > 0)
  ==>
  begin
    if k = HOST_WRITE then
      outstanding := outstanding + 1;
    elsif k = WRITE_RESPONSE then
      awaiting_response[w][e] := awaiting_response[w][e] - 1;
      outstanding := outstanding - 1;
    end;
    enqueue(k, w, e);
    clock();
  end;
end;

-- errors appear only in a word with no operation in flight, so that no write in flight can repair them
ruleset w: word_t; e: entry_t; kind: ecc_t do
  rule "macro error"
    errors_left > 0 & kind != CLEAN & macro[w][e].ecc = CLEAN & !word_busy(w)
  ==>
  begin
    errors_left := errors_left - 1;
    macro[w][e].ecc := kind;
    reference[w][e].ecc := kind;
    if kind = UNCORRECTABLE then
      undefine macro[w][e].owner;
      undefine macro[w][e].state;
      undefine macro[w][e].epoch;
      undefine macro[w][e].inflight;
      undefine reference[w][e].owner;
      undefine reference[w][e].state;
      undefine reference[w][e].epoch;
      undefine reference[w][e].inflight;
    end;
  end;
end;

rule "done"
  idle() & issued = OPERATIONS
==>
begin
end;

invariant "no update lost"
  idle() -> forall w: word_t do forall e: entry_t do
    same_entry(macro[w][e], reference[w][e]) & macro[w][e].ecc = reference[w][e].ecc
  end end;

invariant "uncorrectable entry never re-encoded as valid"
  forall w: word_t do forall e: entry_t do
    reference[w][e].ecc = UNCORRECTABLE
    -> (macro[w][e].ecc = UNCORRECTABLE
        & (!write_op.valid | write_op.word != w | write_reg[e].ecc = UNCORRECTABLE))
  end end;

invariant "one operation every two cycles"
  (issue_op.valid -> cycle = 1) & (read_op.valid -> cycle = 0);

cover "write limit reached"
  outstanding = WRITE_LIMIT;

cover "count at its maximum"
  exists w: word_t do exists e: entry_t do
    reference[w][e].ecc != UNCORRECTABLE & reference[w][e].inflight = COUNT_MAX end end;
