-- -----------------------------------------------------------------------------
-- fabric_link.m : fabric link cells, credits and resets
-- -----------------------------------------------------------------------------

const
  PATHS        : 1;
  POOL         : 2;
  FIFO_CELLS   : 2;
  RX_CELLS     : 1;
  CELL_ENTRIES : 2;
  SEQ_MOD      : 3;     -- 7 in the chip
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
  lost_t     : 0..SEQ_MOD;
  slot_t     : 0..FIFO_CELLS-1;
  pointer_t  : 0..2*FIFO_CELLS-1;
  entry_t    : 0..CELL_ENTRIES-1;
  credit_t   : 0..POOL;
  rx_index_t : 0..RX_CELLS-1;
  rx_count_t : 0..RX_CELLS;

  -- A control cell stands for path 511. Generation and lost are ghost fields
  -- that no hardware carries. A path starts a new generation each time it asks
  -- for a structure cell. Lost counts the data cells of the same path and
  -- generation lost just ahead of this one, and SEQ_MOD means that many or more.
  cell_t : record
    control    : boolean;
    path       : path_t;
    seq        : seq_t;
    described  : data_seq_t;
    generation : boolean;
    lost       : lost_t;
  end;

-- The source's own sequence number and generation of each path are held at
-- zero. Each step of the source is applied backwards to the copies in flight
-- and at the egress, so states that differ by a common offset merge.
var
  -- source core
  need_structure    : array [path_t] of boolean;
  lost_run          : array [path_t] of lost_t;

  -- transmit FIFO, core side
  tx_wr_ptr         : pointer_t;
  tx_wr_entry       : entry_t;
  tx_core_req       : boolean;

  -- transmit FIFO storage, never reset
  tx_store          : array [slot_t] of array [entry_t] of cell_t;

  -- transmit FIFO and port, line side
  line_held         : boolean;
  tx_rd_ptr         : pointer_t;
  tx_frozen_wr      : pointer_t;
  tx_line_req       : boolean;
  tx_entry          : 0..CELL_ENTRIES;
  tx_cell           : cell_t;

  -- credit count
  fabric_held       : boolean;
  credit_pending    : credit_t;
  credit_avail      : credit_t;
  credit_line_req   : boolean;
  credit_fab_req    : boolean;

  -- switch fabric
  fabric_queue      : array [0..POOL-1] of cell_t;
  fabric_count      : credit_t;
  fabric_owed       : credit_t;
  fabric_entry      : entry_t;

  -- far end, fabric receive side
  rx_hunt           : boolean;
  rx_entry          : entry_t;
  rx_cell           : cell_t;
  rx_queue          : array [rx_index_t] of cell_t;
  rx_count          : rx_count_t;

  -- far end, egress contexts
  has_structure     : array [path_t] of boolean;
  expect_seq        : array [path_t] of data_seq_t;
  expect_generation : array [path_t] of boolean;

  resets_over       : boolean;

-- -----------------------------------------------------------------------------
-- Cells and pointers
-- -----------------------------------------------------------------------------

function ptr_distance(newer : pointer_t; older : pointer_t) : pointer_t;
begin
  return (newer + 2*FIFO_CELLS - older) % (2*FIFO_CELLS);
end;

function defined(cell : cell_t) : boolean;
begin
  return !isundefined(cell.control);
end;

function is_control(cell : cell_t) : boolean;
begin
  return defined(cell) & cell.control;
end;

function same_cell(a : cell_t; b : cell_t) : boolean;
begin
  if a.control | b.control then
    return a.control & b.control & a.seq = b.seq;
  end;
  if a.path != b.path | a.seq != b.seq | a.generation != b.generation then
    return false;
  end;
  if a.seq = STRUCT_SEQ then
    return a.described = b.described;
  end;
  return a.lost = b.lost;
end;

function add_lost(a : lost_t; b : lost_t) : lost_t;
begin
  return a + b >= SEQ_MOD ? SEQ_MOD : a + b;
end;

-- -----------------------------------------------------------------------------
-- Source counters
-- -----------------------------------------------------------------------------

-- Only the current generation is shifted, because sequence numbers are
-- compared within one generation alone.
procedure age_cell(var cell : cell_t; p : path_t; advance : boolean; relocate : boolean);
begin
  if !defined(cell) then
    return;
  end;
  if cell.control then
    return;
  end;
  if cell.path != p then
    return;
  end;
  if advance & !cell.generation then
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
      expect_seq[p] := (expect_seq[p] + SEQ_MOD - 1) % SEQ_MOD;
    end;
    if relocate then
      expect_generation[p] := !expect_generation[p];
    end;
  end;
end;

procedure request_structure(p : path_t);
begin
  if !need_structure[p] then
    age_path(p, false, true);
    need_structure[p] := true;
    lost_run[p]       := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Loss accounting (ghost)
-- -----------------------------------------------------------------------------

-- Running count of lost data cells of path p. A lost structure cell clears it,
-- because the data behind that cell belong to a later generation.
procedure count_loss(cell : cell_t; p : path_t; var n : lost_t);
begin
  if defined(cell) then
    if !cell.control & cell.path = p then
      if cell.seq = STRUCT_SEQ then
        n := 0;
      else
        n := add_lost(n, add_lost(cell.lost, 1));
      end;
    end;
  end;
end;

-- Cell held in a FIFO slot, whichever entries are still there
function slot_cell(s : slot_t) : cell_t;
begin
  if defined(tx_store[s][0]) then
    return tx_store[s][0];
  end;
  return tx_store[s][CELL_ENTRIES-1];
end;

-- Offer n lost cells to one cell upstream of the loss. The walk stops at the
-- first cell of path p: a data cell takes the count, a structure cell ends it.
procedure offer_loss(var cell : cell_t; p : path_t; n : lost_t; var done : boolean);
begin
  if !done & defined(cell) then
    if !cell.control & cell.path = p then
      if cell.seq != STRUCT_SEQ then
        cell.lost := add_lost(cell.lost, n);
      end;
      done := true;
    end;
  end;
end;

procedure offer_loss_to_slot(s : slot_t; p : path_t; n : lost_t; var done : boolean);
var
  cell  : cell_t;
  taken : boolean;
begin
  cell  := slot_cell(s);
  taken := done;
  offer_loss(cell, p, n, taken);
  if taken & !done then
    if cell.seq != STRUCT_SEQ then
      for e : entry_t do
        if defined(tx_store[s][e]) then
          tx_store[s][e].lost := cell.lost;
        end;
      end;
    end;
    done := true;
  end;
end;

procedure offer_loss_to_source(p : path_t; n : lost_t; done : boolean);
begin
  if !done & !need_structure[p] & n > 0 then
    lost_run[p] := add_lost(lost_run[p], n);
  end;
end;

-- Cells lost at the receive side hand their count upstream
procedure pass_receive_loss(p : path_t; n : lost_t);
var
  done  : boolean;
  taken : boolean;
  count : pointer_t;
begin
  done := n = 0;

  for i : 0..POOL-1 do
    if i < fabric_count & (i > 0 | fabric_entry = 0) then
      offer_loss(fabric_queue[i], p, n, done);
    end;
  end;

  -- the entries still in the FIFO keep the copy of the cell being sent
  if tx_entry > 0 then
    taken := done;
    offer_loss(tx_cell, p, n, taken);
    if taken & !done then
      if tx_cell.seq != STRUCT_SEQ then
        for e : entry_t do
          if defined(tx_store[tx_rd_ptr % FIFO_CELLS][e]) then
            tx_store[tx_rd_ptr % FIFO_CELLS][e].lost := tx_cell.lost;
          end;
        end;
      end;
      done := true;
    end;
  end;

  count := ptr_distance(tx_core_req ? tx_frozen_wr : tx_wr_ptr, tx_rd_ptr);
  for k : 0..FIFO_CELLS-1 do
    if k < count & (k > 0 | tx_entry = 0) then
      offer_loss_to_slot((tx_rd_ptr + k) % FIFO_CELLS, p, n, done);
    end;
  end;
  if tx_wr_entry > 0 then
    offer_loss_to_slot(tx_wr_ptr % FIFO_CELLS, p, n, done);
  end;

  offer_loss_to_source(p, n, done);
end;

-- A line reset cuts the cell on the wire and flushes the transmit FIFO
procedure lose_transmit_side();
var
  n     : lost_t;
  count : pointer_t;
begin
  count := ptr_distance(tx_wr_ptr, tx_rd_ptr);
  for p : path_t do
    n := 0;
    if tx_entry > 0 then
      count_loss(tx_cell, p, n);
    end;
    for k : 0..FIFO_CELLS-1 do
      if k < count & (k > 0 | tx_entry = 0) then
        count_loss(slot_cell((tx_rd_ptr + k) % FIFO_CELLS), p, n);
      end;
    end;
    if tx_wr_entry > 0 then
      count_loss(tx_store[tx_wr_ptr % FIFO_CELLS][0], p, n);
    end;
    offer_loss_to_source(p, n, false);
  end;
end;

-- -----------------------------------------------------------------------------
-- Transmit FIFO and receive side
-- -----------------------------------------------------------------------------

-- The core also stops at a line flush request. Cells written in the few cycles
-- before it sees the request are flushed, which the model counts as dropped.
function core_may_write() : boolean;
begin
  return (!tx_core_req | FAULT = 2) & !tx_line_req;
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

function control_in_flight() : boolean;
begin
  for s : slot_t do
    for e : entry_t do
      if is_control(tx_store[s][e]) then
        return true;
      end;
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
var
  n : lost_t;
begin
  -- ghost: the receive FIFO and a cell half received are lost
  for p : path_t do
    n := 0;
    for i : rx_index_t do
      if i < rx_count then
        count_loss(rx_queue[i], p, n);
      end;
    end;
    if fabric_entry != 0 & !rx_hunt then
      count_loss(fabric_queue[0], p, n);
    end;
    pass_receive_loss(p, n);
  end;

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
  undefine expect_generation[p];
end;

procedure fabric_restore();
begin
  if !line_held & !fabric_held then
    if FAULT = 7 then
      fabric_owed := POOL - fabric_count;
    else
      fabric_owed := POOL - fabric_count - sending();
    end;
  end;
end;

-- Only one domain is in reset or in a flush handshake at a time
function resets_may_start() : boolean;
begin
  return !resets_over & !line_held & !fabric_held
       & !tx_core_req & !tx_line_req & !credit_line_req & !credit_fab_req;
end;

-- Egress decoding of one whole cell
procedure egress_cell(cell : cell_t);
var
  p   : path_t;
  gap : data_seq_t;
begin
  if cell.control then
    if cell.seq != 0 then
      error "control cell with a nonzero sequence";
    end;
    return;
  end;

  p := cell.path;
  if cell.seq = STRUCT_SEQ then
    has_structure[p]     := true;
    expect_seq[p]        := cell.described;
    expect_generation[p] := cell.generation;
  elsif cell.seq < SEQ_MOD then
    if has_structure[p] then
      assert cell.generation = expect_generation[p] "data placed under a stale structure";
      gap := (cell.seq + SEQ_MOD - expect_seq[p]) % SEQ_MOD;
      assert gap = cell.lost "lost cells not seen in the sequence";
      expect_seq[p] := (cell.seq + 1) % SEQ_MOD;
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
    lost_run[p]       := 0;
    clear_egress_path(p);
  end;

  undefine tx_store;
  undefine tx_cell;
  undefine fabric_queue;
  undefine rx_cell;
  undefine rx_queue;
  undefine tx_frozen_wr;

  tx_wr_ptr       := 0;
  tx_wr_entry     := 0;
  tx_core_req     := false;
  line_held       := false;
  tx_rd_ptr       := 0;
  tx_line_req     := false;
  tx_entry        := 0;

  fabric_held     := false;
  credit_pending  := 0;
  credit_avail    := 0;
  credit_line_req := false;
  credit_fab_req  := false;

  fabric_count    := 0;
  fabric_owed     := POOL;
  fabric_entry    := 0;

  rx_hunt         := false;
  rx_entry        := 0;
  rx_count        := 0;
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
    cell.control    := false;
    cell.path       := p;
    cell.seq        := STRUCT_SEQ;
    cell.described  := 0;
    cell.generation := false;
    undefine cell.lost;
    open_cell(cell);
    need_structure[p] := false;
    lost_run[p]       := 0;
  end;

  rule "data cell opened"
    core_may_open() & !need_structure[p]
  ==>
  var cell : cell_t;
  begin
    cell.control    := false;
    cell.path       := p;
    cell.seq        := 0;
    undefine cell.described;
    cell.generation := false;
    cell.lost       := lost_run[p];
    open_cell(cell);
    lost_run[p] := 0;
    age_path(p, true, false);
  end;

  -- A payload that cannot leave within one round is dropped. Its sequence
  -- number is used up, and the structure cell asked for here resynchronizes
  -- the egress, so later drops before that cell leaves change nothing.
  rule "payload dropped"
    !core_may_open() & tx_wr_entry = 0
  ==>
  begin
    if FAULT = 4 then
      lost_run[p] := add_lost(lost_run[p], 1);
      age_path(p, true, false);
    else
      request_structure(p);
    end;
  end;

  -- New pointer, NDF, alarm change or rotation at the ingress
  rule "structure event"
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
  cell.seq     := 0;
  undefine cell.described;
  undefine cell.generation;
  undefine cell.lost;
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
  resets_may_start()
==>
begin
  for p : path_t do
    request_structure(p);
  end;
  drop_open_cell();
  tx_frozen_wr := tx_wr_ptr;
  tx_wr_ptr    := 0;
  tx_core_req  := true;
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
  assert defined(tx_store[slot][0]) "transmit port read an empty entry";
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
  assert defined(tx_store[slot][tx_entry]) "transmit port read an empty entry";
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
  resets_may_start()
==>
begin
  lose_transmit_side();
  undefine tx_store;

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
  resets_may_start()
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
  resets_may_start()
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
  resets_may_start()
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

-- After this no reset can mask a lost credit or a stuck path
rule "resets end"
  resets_may_start()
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
    & rx_queue[0].seq < SEQ_MOD & has_structure[p];
end;
