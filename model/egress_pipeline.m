-- -----------------------------------------------------------------------------
-- egress_pipeline.m : egress context loop, cycle by cycle
-- -----------------------------------------------------------------------------

const
  PATHS           : 2;
  STORE           : 4;     -- bytes per path, 32 in the chip
  CELL_BYTES      : 2;     -- 16
  NOMINAL         : 2;     -- 16
  PENDING         : 2;     -- cell writes waiting for the store port

  -- Older results searched by a younger operation of the same path: 3 is the
  -- design (S2 register, then two written results), 0 switches forwarding off.
  FORWARD_SOURCES : 3;
  PENDING_SEARCH  : true;

type
  path_t    : scalarset(PATHS);
  pointer_t : 0..2*STORE-1;
  address_t : 0..STORE-1;
  kind_t    : enum { BYTE_OP, CELL_OP, GAP_OP };

  -- 96-bit context, reduced to the fields that the loop must keep right
  word_t : record
    write_ptr   : pointer_t;    -- cell group
    restart_req : boolean;      -- cell group
    read_ptr    : pointer_t;    -- line group
    restart_ack : boolean;      -- line group
  end;

  stage_t : record
    valid       : boolean;
    kind        : kind_t;
    path        : path_t;
    word        : word_t;       -- read data in S1 and S2, new word in S3
    collided    : boolean;      -- read met a write on the same edge
    store_read  : boolean;      -- byte operation reads the elastic store
    read_at     : pointer_t;
    store_write : boolean;      -- cell operation writes the elastic store
    write_at    : pointer_t;
  end;

  result_t : record
    valid : boolean;
    path  : path_t;
    word  : word_t;
  end;

  pending_t : record
    path     : path_t;
    write_at : pointer_t;
  end;

var
  context       : array [path_t] of word_t;
  golden        : array [path_t] of word_t;    -- ghost: in issue order

  -- Each byte holds the lap in which it was written, so a byte from the
  -- previous pass through the store is told apart from the current one.
  store         : array [path_t] of array [address_t] of boolean;
  pending       : array [0..PENDING-1] of pending_t;
  pending_count : 0..PENDING;

  stage1        : stage_t;     -- read sampled at the last edge
  stage2        : stage_t;     -- data registered
  stage3        : stage_t;     -- new fields registered, write presented
  history       : array [0..1] of result_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function lap(at : pointer_t) : boolean;
begin
  return at >= STORE;
end;

function depth(word : word_t) : pointer_t;
begin
  return (word.write_ptr + 2*STORE - word.read_ptr) % (2*STORE);
end;

function is_kind(stage : stage_t; kind : kind_t) : boolean;
begin
  return stage.valid & stage.kind = kind;
end;

function is_cell(stage : stage_t) : boolean;
begin
  return is_kind(stage, CELL_OP) | is_kind(stage, GAP_OP);
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_result(var result : result_t);
begin
  undefine result;
  result.valid := false;
end;

-- Line rate is one byte per 1.5 core cycles, and cells come far apart
function may_issue(kind : kind_t) : boolean;
begin
  if kind = BYTE_OP then
    return !(is_kind(stage1, BYTE_OP) & is_kind(stage2, BYTE_OP));
  end;
  return !is_cell(stage1) & !is_cell(stage2);
end;

-- -----------------------------------------------------------------------------
-- S2: new fields from the newest word of the path
-- -----------------------------------------------------------------------------

procedure check_input(stage : stage_t; input : word_t);
var
  truth : word_t;
begin
  truth := golden[stage.path];
  if stage.kind = BYTE_OP then
    assert input.read_ptr = truth.read_ptr & input.restart_ack = truth.restart_ack
      "byte operation missed the newest line group";
    assert input.write_ptr = truth.write_ptr & input.restart_req = truth.restart_req
      "byte operation missed the newest cell group";
  else
    assert input.write_ptr = truth.write_ptr & input.restart_req = truth.restart_req
      "cell operation missed the newest cell group";
    assert input.read_ptr = truth.read_ptr & input.restart_ack = truth.restart_ack
      "cell operation missed the newest line group";
  end;
end;

procedure compute(var stage : stage_t; input : word_t);
var
  word : word_t;
begin
  word := input;
  stage.store_read  := false;
  stage.store_write := false;
  undefine stage.read_at;
  undefine stage.write_at;

  if stage.kind = BYTE_OP then
    -- restart asked for by a cell operation
    if word.restart_req != word.restart_ack then
      word.read_ptr    := (word.write_ptr + 2*STORE - NOMINAL) % (2*STORE);
      word.restart_ack := word.restart_req;
    end;

    -- depth 0 is an underflow, sent as AIS-V
    if depth(word) > 0 then
      stage.store_read := true;
      stage.read_at    := word.read_ptr;
      word.read_ptr    := (word.read_ptr + 1) % (2*STORE);
    end;
  else
    if depth(word) + CELL_BYTES > STORE then
      -- overflow: the cell is dropped and the store restarted
      if word.restart_req = word.restart_ack then
        word.restart_req := !word.restart_ack;
      end;
    else
      stage.store_write := true;
      stage.write_at    := word.write_ptr;
      word.write_ptr    := (word.write_ptr + CELL_BYTES) % (2*STORE);
      if stage.kind = GAP_OP & word.restart_req = word.restart_ack then
        word.restart_req := !word.restart_ack;
      end;
    end;
  end;

  assert depth(word) <= STORE "depth out of range";
  stage.word         := word;
  stage.collided     := false;
  golden[stage.path] := word;
end;

-- -----------------------------------------------------------------------------
-- S3: masked write-back and elastic store
-- -----------------------------------------------------------------------------

procedure write_back(stage : stage_t);
begin
  if stage.kind = BYTE_OP then
    context[stage.path].read_ptr    := stage.word.read_ptr;
    context[stage.path].restart_ack := stage.word.restart_ack;
  else
    context[stage.path].write_ptr   := stage.word.write_ptr;
    context[stage.path].restart_req := stage.word.restart_req;
  end;
end;

-- The newest pending write to the byte's address wins over the store
procedure read_byte(stage : stage_t);
var
  value  : boolean;
  found  : boolean;
  offset : address_t;
begin
  value := store[stage.path][stage.read_at % STORE];
  found := false;
  if PENDING_SEARCH then
    for i := PENDING-1 to 0 by -1 do
      if !found & i < pending_count then
        if pending[i].path = stage.path then
          offset := (stage.read_at + STORE - pending[i].write_at % STORE) % STORE;
          if offset < CELL_BYTES then
            value := lap((pending[i].write_at + offset) % (2*STORE));
            found := true;
          end;
        end;
      end;
    end;
  end;
  assert value = lap(stage.read_at) "byte read before its cell's write landed";
end;

procedure land_pending();
var
  at : pointer_t;
begin
  for b : 0..CELL_BYTES-1 do
    at := (pending[0].write_at + b) % (2*STORE);
    store[pending[0].path][at % STORE] := lap(at);
  end;
  for i : 0..PENDING-1 do
    if i < PENDING - 1 then
      pending[i] := pending[i+1];
    end;
  end;
  undefine pending[PENDING-1];
  pending_count := pending_count - 1;
end;

-- -----------------------------------------------------------------------------
-- One core clock
-- -----------------------------------------------------------------------------

procedure clock(issue : boolean; p : path_t; kind : kind_t);
var
  next3 : stage_t;
  next1 : stage_t;
  input : word_t;
  found : boolean;
begin
  -- S2: forwarding, newest older result of the path first
  next3 := stage2;
  if stage2.valid then
    found := false;
    if FORWARD_SOURCES >= 1 & stage3.valid & stage3.path = stage2.path then
      input := stage3.word;
      found := true;
    end;
    if !found & FORWARD_SOURCES >= 2
       & history[0].valid & history[0].path = stage2.path then
      input := history[0].word;
      found := true;
    end;
    if !found & FORWARD_SOURCES >= 3
       & history[1].valid & history[1].path = stage2.path then
      input := history[1].word;
      found := true;
    end;
    if !found then
      assert !stage2.collided "context read met a write on the same edge";
      input := stage2.word;
    end;
    check_input(stage2, input);
    compute(next3, input);
  end;

  -- S0: read sampled at this edge, before the write on the same edge
  clear_stage(next1);
  if issue then
    next1.valid    := true;
    next1.kind     := kind;
    next1.path     := p;
    next1.word     := context[p];
    next1.collided := stage3.valid & stage3.path = p;
  end;

  -- S3: the store port serves a byte read first, else one pending cell write
  if is_kind(stage3, BYTE_OP) then
    if stage3.store_read then
      read_byte(stage3);
    end;
  elsif pending_count > 0 then
    land_pending();
  end;
  if stage3.valid then
    write_back(stage3);
    if is_cell(stage3) & stage3.store_write then
      assert pending_count < PENDING "pending store writes overflow";
      pending[pending_count].path     := stage3.path;
      pending[pending_count].write_at := stage3.write_at;
      pending_count := pending_count + 1;
    end;
  end;

  -- history of written results
  history[1] := history[0];
  if stage3.valid then
    history[0].valid := true;
    history[0].path  := stage3.path;
    history[0].word  := stage3.word;
  else
    clear_result(history[0]);
  end;

  stage3 := next3;
  stage2 := stage1;
  stage1 := next1;
end;

-- -----------------------------------------------------------------------------
-- Start and clocks
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for p : path_t do
    context[p].write_ptr   := 0;
    context[p].restart_req := false;
    context[p].read_ptr    := 0;
    context[p].restart_ack := false;
    golden[p] := context[p];
    for a : address_t do
      store[p][a] := true;
    end;
  end;
  undefine pending;
  pending_count := 0;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_result(history[0]);
  clear_result(history[1]);
end;

ruleset p : path_t; kind : kind_t do
  rule "issue"
    may_issue(kind)
  ==>
  begin
    clock(true, p, kind);
  end;
end;

ruleset p : path_t do
  rule "no issue"
    true
  ==>
  begin
    clock(false, p, BYTE_OP);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

ruleset p : path_t do
  invariant "depth within the store"
    depth(golden[p]) <= STORE;

  invariant "context settles to the newest word"
    (stage1.valid & stage1.path = p)
    | (stage2.valid & stage2.path = p)
    | (stage3.valid & stage3.path = p)
    | context[p] = golden[p];
end;
