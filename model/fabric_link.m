-- -----------------------------------------------------------------------------
-- fabric_link.m : fabric link cells, credits and resets
-- -----------------------------------------------------------------------------

const
  PATHS        : 2;
  POOL         : 2;
  FIFO_CELLS   : 2;
  RX_CELLS     : 2;
  CELL_ENTRIES : 2;
  SEQ_MOD      : 3;     -- 7 in the chip
  WINDOW_MOD   : 4;     -- ghost window count, not a divisor of SEQ_MOD
  STRUCT_SEQ   : 7;

  -- Seeded faults, 0 for the design:
  --   1  line side keeps its credits across a fabric reset
  --   2  core writes before the transmit port acknowledges its flush
  --   3  line side follows the write pointer across a core reset
  --   4  no structure cell after a dropped payload
  --   5  no structure cells after a transmit FIFO flush
  --   6  egress keeps its structure across a receive flush
  --   7  fabric restores its pool without counting a cell on the wire
  FAULT        : 0;

type
  path_t     : scalarset(PATHS);
  seq_t      : 0..STRUCT_SEQ;
  data_seq_t : 0..SEQ_MOD-1;
  window_t   : 0..WINDOW_MOD-1;
  slot_t     : 0..FIFO_CELLS-1;
  pointer_t  : 0..2*FIFO_CELLS-1;
  entry_t    : 0..CELL_ENTRIES-1;
  credit_t   : 0..POOL;
  rx_index_t : 0..RX_CELLS-1;
  rx_count_t : 0..RX_CELLS;

  -- A control cell stands for path 511. Generation and window are ghost fields
  -- that no hardware carries. A path starts a new generation whenever it asks
  -- for a structure cell, and window is the true index of the data.
  cell_t : record
    control   : boolean;
    path      : path_t;
    seq       : seq_t;
    generation     : boolean;
    window    : window_t;
    described : data_seq_t;
  end;

-- The source's own sequence, window and generation of each path are held at
-- zero. Every step of a source counter is applied backwards to the copies in
-- flight and at the egress, so states that differ by a common offset merge.
var
  -- source core
  need_structure  : array [path_t] of boolean;

  -- transmit FIFO, core side
  tx_wr_ptr       : pointer_t;
  tx_wr_entry     : entry_t;
  tx_core_req     : boolean;

  -- transmit FIFO storage, never reset
  tx_store        : array [slot_t] of array [entry_t] of cell_t;

  -- transmit FIFO and port, line side
  line_held       : boolean;
  tx_rd_ptr       : pointer_t;
  tx_frozen_wr    : pointer_t;
  tx_line_req     : boolean;
  tx_entry        : 0..CELL_ENTRIES;
  tx_cell         : cell_t;

  -- credit count
  fabric_held     : boolean;
  credit_pending  : credit_t;
  credit_avail    : credit_t;
  credit_line_req : boolean;
  credit_fab_req  : boolean;

  -- switch fabric
  fabric_queue    : array [0..POOL-1] of cell_t;
  fabric_count    : credit_t;
  fabric_owed     : credit_t;
  fabric_entry    : entry_t;

  -- far end, fabric receive side
  rx_hunt         : boolean;
  rx_entry        : entry_t;
  rx_cell         : cell_t;
  rx_queue        : array [rx_index_t] of cell_t;
  rx_count        : rx_count_t;

  -- far end, egress contexts
  has_structure   : array [path_t] of boolean;
  expect_seq      : array [path_t] of data_seq_t;
  expect_window   : array [path_t] of window_t;
  expect_generation    : array [path_t] of boolean;

  resets_over     : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function ptr_distance(newer : pointer_t; older : pointer_t) : pointer_t;
begin
  return (newer + 2*FIFO_CELLS - older) % (2*FIFO_CELLS);
end;

function same_cell(a : cell_t; b : cell_t) : boolean;
begin
  if a.control | b.control then
    return a.control & b.control & a.seq = b.seq;
  end;
  if a.path != b.path | a.seq != b.seq then
    return false;
  end;
  if a.generation != b.generation | a.window != b.window then
    return false;
  end;
  if a.seq = STRUCT_SEQ then
    return a.described = b.described;
  end;
  return true;
end;

function core_may_write() : boolean;
begin
  return !tx_core_req | FAULT = 2;
end;

function core_may_open() : boolean;
begin
  return core_may_write()
       & tx_wr_entry = 0
       & ptr_distance(tx_wr_ptr, tx_rd_ptr) < FIFO_CELLS;
end;

-- Write pointer as the line side sees it
function line_wr_view() : pointer_t;
begin
  if tx_core_req & FAULT != 3 then
    return tx_frozen_wr;
  end;
  return tx_wr_ptr;
end;

function sending() : credit_t;
begin
  return tx_entry > 0 ? 1 : 0;
end;

function fabric_free_buffers() : credit_t;
begin
  if FAULT = 7 then
    return POOL - fabric_count;
  end;
  return POOL - fabric_count - sending();
end;

-- Shift one cell of path p back by one window, or into the previous generation.
-- Only the current generation is shifted, because counts are compared within
-- one generation alone.
procedure age_cell(var cell : cell_t; p : path_t; advance : boolean; relocate : boolean);
begin
  if isundefined(cell.control) then
    return;
  end;
  if cell.control then
    return;
  end;
  if cell.path != p then
    return;
  end;
  if advance & !cell.generation then
    cell.window := (cell.window + WINDOW_MOD - 1) % WINDOW_MOD;
    if cell.seq = STRUCT_SEQ then
      cell.described := (cell.described + SEQ_MOD - 1) % SEQ_MOD;
    else
      cell.seq := (cell.seq + SEQ_MOD - 1) % SEQ_MOD;
    end;
  end;
  if relocate then
    cell.generation := !cell.generation;
  end;
end;

procedure age_path(p : path_t; advance : boolean; relocate : boolean);
begin
  for s : slot_t do
    for e : entry_t do
      age_cell(tx_store[s][e], p, advance, relocate);
    end;
  end;
  age_cell(tx_cell, p, advance, relocate);
  for i : 0..POOL-1 do
    age_cell(fabric_queue[i], p, advance, relocate);
  end;
  age_cell(rx_cell, p, advance, relocate);
  for i : rx_index_t do
    age_cell(rx_queue[i], p, advance, relocate);
  end;

  if has_structure[p] then
    if advance & !expect_generation[p] then
      expect_seq[p]    := (expect_seq[p] + SEQ_MOD - 1) % SEQ_MOD;
      expect_window[p] := (expect_window[p] + WINDOW_MOD - 1) % WINDOW_MOD;
    end;
    if relocate then
      expect_generation[p] := !expect_generation[p];
    end;
  end;
end;

function is_control(cell : cell_t) : boolean;
begin
  return !isundefined(cell.control) & cell.control;
end;

function control_in_flight() : boolean;
begin
  for s : slot_t do
    if is_control(tx_store[s][0]) then
      return true;
    end;
  end;
  if is_control(tx_cell) | is_control(rx_cell) then
    return true;
  end;
  for i : 0..POOL-1 do
    if is_control(fabric_queue[i]) then
      return true;
    end;
  end;
  for i : rx_index_t do
    if is_control(rx_queue[i]) then
      return true;
    end;
  end;
  return false;
end;

procedure request_structure(p : path_t);
begin
  if !need_structure[p] then
    age_path(p, false, true);
    need_structure[p] := true;
  end;
end;

procedure open_cell(cell : cell_t);
begin
  tx_store[tx_wr_ptr % FIFO_CELLS][0] := cell;
  tx_wr_entry := 1;
end;

procedure drop_open_cell();
begin
  if tx_wr_entry > 0 then
    for e : entry_t do
      undefine tx_store[tx_wr_ptr % FIFO_CELLS][e];
    end;
  end;
  tx_wr_entry := 0;
end;

procedure clear_transmit_fifo();
begin
  tx_wr_ptr   := 0;
  tx_wr_entry := 0;
  tx_rd_ptr   := 0;
  if tx_core_req then
    tx_frozen_wr := 0;
  end;
  undefine tx_store;
end;

procedure flush_receive();
begin
  rx_hunt  := fabric_entry != 0;
  rx_entry := 0;
  undefine rx_cell;
  undefine rx_queue;
  rx_count := 0;
end;

procedure clear_egress_path(p : path_t);
begin
  has_structure[p] := false;
  undefine expect_seq[p];
  undefine expect_window[p];
  undefine expect_generation[p];
end;

procedure fabric_restore();
begin
  if !line_held & !fabric_held then
    fabric_owed := fabric_free_buffers();
  end;
end;

-- Egress decoding of one whole cell
procedure egress_cell(cell : cell_t);
var
  p      : path_t;
  gap    : data_seq_t;
  window : window_t;
begin
  if cell.control then
    if cell.seq != 0 then
      error "control cell with a nonzero sequence";
    end;
    return;
  end;

  p := cell.path;
  if cell.seq = STRUCT_SEQ then
    has_structure[p] := true;
    expect_seq[p]    := cell.described;
    expect_window[p] := cell.window;
    expect_generation[p]  := cell.generation;
  elsif cell.seq < SEQ_MOD then
    if has_structure[p] then
      gap    := (cell.seq + SEQ_MOD - expect_seq[p]) % SEQ_MOD;
      window := (expect_window[p] + gap) % WINDOW_MOD;
      assert cell.generation = expect_generation[p] "data placed under a stale structure";
      assert window = cell.window "data placed at the wrong window";
      expect_seq[p]    := (cell.seq + 1) % SEQ_MOD;
      expect_window[p] := (window + 1) % WINDOW_MOD;
    end;
  else
    error "data cell sequence out of range";
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "links up"
begin
  for p : path_t do
    need_structure[p] := true;
    clear_egress_path(p);
  end;

  tx_core_req     := false;
  clear_transmit_fifo();
  undefine tx_frozen_wr;
  line_held       := false;
  tx_line_req     := false;
  tx_entry        := 0;
  undefine tx_cell;

  fabric_held     := false;
  credit_pending  := 0;
  credit_avail    := 0;
  credit_line_req := false;
  credit_fab_req  := false;

  undefine fabric_queue;
  fabric_count    := 0;
  fabric_owed     := POOL;
  fabric_entry    := 0;

  flush_receive();
  resets_over     := false;
end;

-- -----------------------------------------------------------------------------
-- Source core: cellizer and transmit FIFO write side
-- -----------------------------------------------------------------------------

ruleset p : path_t do
  rule "structure cell opened"
    core_may_open() & need_structure[p]
  ==>
  var cell : cell_t;
  begin
    cell.control   := false;
    cell.path      := p;
    cell.seq       := STRUCT_SEQ;
    cell.generation     := false;
    cell.window    := 0;
    cell.described := 0;
    open_cell(cell);
    need_structure[p] := false;
  end;

  rule "data cell opened"
    core_may_open() & !need_structure[p]
  ==>
  var cell : cell_t;
  begin
    cell.control := false;
    cell.path   := p;
    cell.seq    := 0;
    cell.generation  := false;
    cell.window := 0;
    undefine cell.described;
    open_cell(cell);
    age_path(p, true, false);
  end;

  -- A payload that cannot leave within one round is dropped. Once a structure
  -- cell is queued, the cells in flight are all older than it, so the window
  -- count is not aged and later drops change nothing.
  rule "payload dropped"
    !core_may_open() & tx_wr_entry = 0
  ==>
  begin
    if FAULT = 4 then
      age_path(p, true, false);
    else
      request_structure(p);
    end;
  end;

  -- New pointer or NDF at the ingress
  rule "V5 relocated"
    !need_structure[p]
  ==>
  begin
    request_structure(p);
  end;
end;

-- One control cell at a time, as from a controller that waits for each response
rule "control cell opened"
  core_may_open() & !control_in_flight()
==>
var cell : cell_t;
begin
  cell.control := true;
  undefine cell.path;
  cell.seq  := 0;
  undefine cell.generation;
  undefine cell.window;
  undefine cell.described;
  open_cell(cell);
end;

rule "cell entry written"
  tx_wr_entry > 0 & core_may_write()
==>
var slot : slot_t;
begin
  slot := tx_wr_ptr % FIFO_CELLS;
  tx_store[slot][tx_wr_entry] := tx_store[slot][0];
  if tx_wr_entry = CELL_ENTRIES - 1 then
    tx_wr_entry := 0;
    tx_wr_ptr   := (tx_wr_ptr + 1) % (2*FIFO_CELLS);
  else
    tx_wr_entry := tx_wr_entry + 1;
  end;
end;

-- The line side stops following the write pointer until it acknowledges, so
-- the jump to zero is never seen. Storage keeps the cells already committed.
rule "core reset"
  !resets_over
==>
begin
  for p : path_t do
    request_structure(p);
  end;
  drop_open_cell();
  if !tx_core_req then
    tx_frozen_wr := tx_wr_ptr;
  end;
  tx_wr_ptr   := 0;
  tx_core_req := true;
end;

rule "core sees line flush"
  tx_line_req
==>
begin
  clear_transmit_fifo();
  tx_line_req := false;
  if FAULT != 5 then
    for p : path_t do
      request_structure(p);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Transmit port, line clock
-- -----------------------------------------------------------------------------

rule "cell started"
  !line_held & !tx_line_req & !credit_line_req
  & tx_entry = 0 & credit_avail > 0
  & ptr_distance(line_wr_view(), tx_rd_ptr) > 0
==>
var slot : slot_t;
begin
  slot := tx_rd_ptr % FIFO_CELLS;
  assert !isundefined(tx_store[slot][0].control) "transmit port read an empty entry";
  tx_cell := tx_store[slot][0];
  undefine tx_store[slot][0];
  credit_avail := credit_avail - 1;
  tx_entry     := 1;
end;

rule "cell entry sent"
  tx_entry > 0
==>
var slot : slot_t;
begin
  slot := tx_rd_ptr % FIFO_CELLS;
  assert !isundefined(tx_store[slot][tx_entry].control) "transmit port read an empty entry";
  assert same_cell(tx_store[slot][tx_entry], tx_cell) "cell corrupted in the transmit FIFO";
  undefine tx_store[slot][tx_entry];

  if tx_entry = CELL_ENTRIES - 1 then
    assert fabric_count < POOL "cell sent without a credit";
    fabric_queue[fabric_count] := tx_cell;
    fabric_count := fabric_count + 1;
    undefine tx_cell;
    tx_entry  := 0;
    tx_rd_ptr := (tx_rd_ptr + 1) % (2*FIFO_CELLS);
  else
    tx_entry := tx_entry + 1;
  end;
end;

-- The fabric drops the runt of a cut cell
rule "line reset"
  !resets_over
==>
begin
  line_held       := true;
  tx_entry        := 0;
  undefine tx_cell;
  tx_rd_ptr       := 0;
  tx_line_req     := true;
  credit_avail    := 0;
  credit_line_req := true;
  fabric_owed     := 0;
end;

rule "line released"
  line_held & !tx_line_req & !credit_line_req
==>
begin
  line_held := false;
  fabric_restore();
end;

-- The port finishes a started cell before it acknowledges
rule "line sees core flush"
  tx_core_req & tx_entry = 0
==>
begin
  clear_transmit_fifo();
  tx_core_req := false;
  undefine tx_frozen_wr;
end;

-- -----------------------------------------------------------------------------
-- Credit count, fabric receive clock to line clock
-- -----------------------------------------------------------------------------

rule "fabric reset"
  !resets_over
==>
begin
  fabric_held    := true;
  credit_pending := 0;
  credit_fab_req := true;
  fabric_owed    := 0;
end;

rule "fabric released"
  fabric_held & !credit_fab_req
==>
begin
  fabric_held := false;
  fabric_restore();
end;

rule "fabric side sees line flush"
  credit_line_req
==>
begin
  credit_pending  := 0;
  credit_line_req := false;
end;

rule "line side sees fabric flush"
  credit_fab_req
==>
begin
  if FAULT != 1 then
    credit_avail := 0;
  end;
  credit_fab_req := false;
end;

rule "credit returned"
  fabric_owed > 0 & !fabric_held & !line_held
==>
begin
  assert credit_pending < POOL "credit count overflow";
  fabric_owed    := fabric_owed - 1;
  credit_pending := credit_pending + 1;
end;

rule "line samples credit count"
  credit_pending > 0 & !line_held & !credit_line_req & !credit_fab_req
==>
begin
  assert credit_avail + credit_pending <= POOL "credit counted twice";
  credit_avail   := credit_avail + credit_pending;
  credit_pending := 0;
end;

-- -----------------------------------------------------------------------------
-- Switch fabric to the far end
-- -----------------------------------------------------------------------------

-- The fabric holds the last entry while the receive FIFO is full, which stands
-- for the far core draining faster than the fabric delivers.
rule "fabric delivers entry"
  fabric_count > 0
  & (fabric_entry < CELL_ENTRIES - 1 | rx_count < RX_CELLS)
==>
var cell : cell_t;
begin
  cell := fabric_queue[0];

  -- receive port
  if rx_hunt & fabric_entry != 0 then
    -- dropped while hunting for a start of cell
  else
    if rx_entry = 0 then
      if fabric_entry != 0 then
        error "fabric receive: entry without start of cell";
      end;
      rx_cell := cell;
      rx_hunt := false;
    else
      if fabric_entry != rx_entry then
        error "fabric receive: entry out of order";
      end;
      if !same_cell(cell, rx_cell) then
        error "fabric receive: entries of two cells";
      end;
    end;

    if fabric_entry = CELL_ENTRIES - 1 then
      rx_queue[rx_count] := rx_cell;
      rx_count := rx_count + 1;
      undefine rx_cell;
      rx_entry := 0;
    else
      rx_entry := rx_entry + 1;
    end;
  end;

  -- fabric buffer
  if fabric_entry = CELL_ENTRIES - 1 then
    for i : 0..POOL-1 do
      if i < POOL - 1 then
        fabric_queue[i] := fabric_queue[i+1];
      end;
    end;
    undefine fabric_queue[POOL-1];
    fabric_count := fabric_count - 1;
    fabric_entry := 0;
    rx_hunt      := false;
    if !line_held & !fabric_held then
      fabric_owed := fabric_owed + 1;
    end;
  else
    fabric_entry := fabric_entry + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Far end: receive FIFO and egress
-- -----------------------------------------------------------------------------

rule "far fabric reset"
  !resets_over
==>
begin
  flush_receive();
  if FAULT != 6 then
    for p : path_t do
      clear_egress_path(p);
    end;
  end;
end;

rule "far core reset"
  !resets_over
==>
begin
  flush_receive();
  for p : path_t do
    clear_egress_path(p);
  end;
end;

rule "egress takes cell"
  rx_count > 0
==>
var cell : cell_t;
begin
  cell := rx_queue[0];
  for i : rx_index_t do
    if i < RX_CELLS - 1 then
      rx_queue[i] := rx_queue[i+1];
    end;
  end;
  undefine rx_queue[RX_CELLS-1];
  rx_count := rx_count - 1;
  egress_cell(cell);
end;

rule "resets end"
  !resets_over
==>
begin
  resets_over := true;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no credit counted twice"
  credit_avail + credit_pending + fabric_owed + fabric_count + sending() <= POOL;

invariant "credits conserved outside resets"
  line_held | fabric_held | credit_line_req | credit_fab_req
  | credit_avail + credit_pending + fabric_owed + fabric_count + sending() = POOL;

invariant "transmit FIFO within its size"
  tx_core_req | tx_line_req
  | ptr_distance(tx_wr_ptr, tx_rd_ptr) <= FIFO_CELLS;

-- A data cell of each path can always reach the egress with structure to place it
ruleset p : path_t do
  liveness "data keeps flowing"
    rx_count > 0 & !rx_queue[0].control & rx_queue[0].path = p
    & rx_queue[0].seq < SEQ_MOD
    & has_structure[p];
end;
