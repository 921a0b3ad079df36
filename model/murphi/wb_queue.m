-- SIZES AND FAULT SELECTION
const
  BANKS: 2;
  ROWS: 2;
  COLS: 2;                              -- lines per row
  WQ_DEPTH: 3;
  RQ_DEPTH: 2;
  BUDGET: 4;                            -- requests between two self-refresh entries
  WATERMARK: 2;

  -- 0 none, 1 no auto-precharge flag, 2 no write-after-read check,
  -- 3 no read-after-write check, 4 no bank table lookup on entry,
  -- 5 self-refresh entry while write data is outstanding
  FAULT: 0;

type
  bank_t: scalarset(BANKS);
  row_t: scalarset(ROWS);
  col_t: scalarset(COLS);
  entry_t: scalarset(WQ_DEPTH);
  age_t: 0..WQ_DEPTH-1;
  read_slot_t: 0..RQ_DEPTH-1;
  seq_t: 0..BUDGET;
  budget_t: 0..BUDGET;

  entry_state_t: enum { FREE, FILLING, QUEUED, ISSUED };
  row_kind_t: enum { ACT, PRE, PREAB };

  entry_rec: record
    state: entry_state_t;
    bank: bank_t;
    row: row_t;
    col: col_t;
    seq: seq_t;                         -- data of the write
    page_open: boolean;
    reads_ahead: 0..RQ_DEPTH;           -- older reads of the line still queued
    age: age_t;                         -- 0 is the oldest occupied entry
  end;

  read_rec: record
    bank: bank_t;
    row: row_t;
    col: col_t;
    expect: seq_t;                      -- data the read must return
    writes_ahead: 0..WQ_DEPTH;          -- older writes of the line not yet sent
  end;

  bank_rec: record
    open: boolean;
    row: row_t;
  end;

  row_message: record
    valid: boolean;
    kind: row_kind_t;
    bank: bank_t;
    row: row_t;
  end;

  col_message: record
    valid: boolean;
    write: boolean;
    ap: boolean;
    bank: bank_t;
    row: row_t;
    col: col_t;
  end;

var
  entry: array [entry_t] of entry_rec;
  read_queue: array [read_slot_t] of read_rec;
  read_count: 0..RQ_DEPTH;
  bank_table: array [bank_t] of bank_rec;
  row_broadcast: row_message;
  col_broadcast: col_message;

  dram_bank: array [bank_t] of bank_rec;
  dram_data: array [bank_t] of array [row_t] of array [col_t] of seq_t;
  fabric_count: array [bank_t] of array [row_t] of array [col_t] of seq_t;
  budget: budget_t;
  sr_req: boolean;
  aged: boolean;                        -- some queued write has passed the age limit

-- QUEUE HELPERS

function occupied(): 0..WQ_DEPTH;
var n: 0..WQ_DEPTH;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function same_line(e: entry_t; b: bank_t; r: row_t; c: col_t): boolean;
begin
  return entry[e].bank = b & entry[e].row = r & entry[e].col = c;
end;

function filling_entry(): boolean;
begin
  for e: entry_t do
    if entry[e].state = FILLING then return true; endif;
  endfor;
  return false;
end;

function head_waits(): boolean;
begin
  return read_count > 0 & read_queue[0].writes_ahead > 0;
end;

function draining(): boolean;
begin
  return occupied() >= WATERMARK | head_waits() | sr_req | aged;
end;

function slice_idle(): boolean;
begin
  for e: entry_t do
    if FAULT = 5 then
      if entry[e].state = FILLING | entry[e].state = QUEUED then return false; endif;
    else
      if entry[e].state != FREE then return false; endif;
    endif;
  endfor;
  return read_count = 0;
end;

function bank_has_col_message(b: bank_t): boolean;
begin
  return col_broadcast.valid & col_broadcast.bank = b;
end;

function bank_has_row_message(b: bank_t): boolean;
begin
  return row_broadcast.valid & (row_broadcast.kind = PREAB | row_broadcast.bank = b);
end;

procedure free_entry(e: entry_t);
begin
  for other: entry_t do
    if entry[other].state != FREE & entry[other].age > entry[e].age then
      entry[other].age := entry[other].age - 1;
    endif;
  endfor;
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure pop_read();
begin
  for slot: read_slot_t do
    if slot < RQ_DEPTH - 1 then
      read_queue[slot] := read_queue[slot + 1];
    endif;
  endfor;
  undefine read_queue[RQ_DEPTH - 1];
  read_count := read_count - 1;
  if read_count < RQ_DEPTH - 1 then
    undefine read_queue[read_count];
  endif;
end;

-- A write that becomes QUEUED takes the bank table and then any broadcast still
-- in flight, because the table is written only when the broadcast is delivered.
function initial_page_open(b: bank_t; r: row_t): boolean;
var open: boolean;
begin
  if FAULT = 4 then
    open := false;
  else
    open := bank_table[b].open & bank_table[b].row = r;
  endif;
  if row_broadcast.valid then
    if row_broadcast.kind = ACT & row_broadcast.bank = b then
      open := row_broadcast.row = r;
    elsif row_broadcast.kind = PREAB | row_broadcast.bank = b then
      open := false;
    endif;
  endif;
  if col_broadcast.valid & col_broadcast.bank = b then
    if col_broadcast.ap then
      open := false;
    elsif col_broadcast.row = r then
      open := true;
    endif;
  endif;
  return open;
end;

-- DRAM

procedure dram_act(b: bank_t; r: row_t);
begin
  assert !dram_bank[b].open "ACT to an open bank";
  dram_bank[b].open := true;
  dram_bank[b].row := r;
end;

procedure dram_column(b: bank_t; r: row_t);
begin
  assert dram_bank[b].open "column command to a closed bank";
  assert dram_bank[b].row = r "column command to the wrong row";
end;

-- STARTSTATE

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  endfor;
  undefine read_queue;
  read_count := 0;
  for b: bank_t do
    undefine bank_table[b];
    bank_table[b].open := false;
    undefine dram_bank[b];
    dram_bank[b].open := false;
    for r: row_t do
      for c: col_t do
        dram_data[b][r][c] := 0;
        fabric_count[b][r][c] := 0;
      endfor;
    endfor;
  endfor;
  undefine row_broadcast;
  row_broadcast.valid := false;
  undefine col_broadcast;
  col_broadcast.valid := false;
  budget := BUDGET;
  sr_req := false;
  aged := false;
end;

-- FABRIC REQUESTS

ruleset b: bank_t; r: row_t; c: col_t do

  rule "write beat 0"
    budget > 0 & !sr_req & !filling_entry() & occupied() < WQ_DEPTH
  ==>
  var chosen: entry_t;
  begin
    for e: entry_t do
      if entry[e].state = FREE then chosen := e; endif;
    endfor;
    fabric_count[b][r][c] := fabric_count[b][r][c] + 1;
    budget := budget - 1;
    entry[chosen].state := FILLING;
    entry[chosen].bank := b;
    entry[chosen].row := r;
    entry[chosen].col := c;
    entry[chosen].seq := fabric_count[b][r][c];
    entry[chosen].age := occupied() - 1;
    entry[chosen].reads_ahead := 0;
    if FAULT != 2 then
      for slot: read_slot_t do
        if slot < read_count then
          if read_queue[slot].bank = b & read_queue[slot].row = r & read_queue[slot].col = c then
            entry[chosen].reads_ahead := entry[chosen].reads_ahead + 1;
          endif;
        endif;
      endfor;
    endif;
  end;

  rule "read"
    budget > 0 & !sr_req & !filling_entry() & read_count < RQ_DEPTH
  ==>
  begin
    budget := budget - 1;
    read_queue[read_count].bank := b;
    read_queue[read_count].row := r;
    read_queue[read_count].col := c;
    read_queue[read_count].expect := fabric_count[b][r][c];
    read_queue[read_count].writes_ahead := 0;
    if FAULT != 3 then
      for e: entry_t do
        if (entry[e].state = FILLING | entry[e].state = QUEUED) & same_line(e, b, r, c) then
          read_queue[read_count].writes_ahead := read_queue[read_count].writes_ahead + 1;
        endif;
      endfor;
    endif;
    read_count := read_count + 1;
  end;

endruleset;

ruleset e: entry_t do
  rule "write beat 1"
    entry[e].state = FILLING
  ==>
  begin
    entry[e].state := QUEUED;
    entry[e].page_open := initial_page_open(entry[e].bank, entry[e].row);
  end;
endruleset;

rule "self-refresh request"
  !sr_req
==>
begin
  sr_req := true;
end;

rule "age limit passes"
  !aged & occupied() > 0
==>
begin
  aged := true;
end;

-- SCHEDULER ROW COMMANDS

ruleset b: bank_t; r: row_t do

  rule "ACT"
    !row_broadcast.valid & !bank_has_col_message(b) & !bank_table[b].open &
    ((read_count > 0 & !head_waits() & read_queue[0].bank = b & read_queue[0].row = r) |
     (draining() & exists e: entry_t do
        entry[e].state = QUEUED & !entry[e].page_open & entry[e].bank = b & entry[e].row = r
      endexists))
  ==>
  begin
    dram_act(b, r);
    row_broadcast.valid := true;
    row_broadcast.kind := ACT;
    row_broadcast.bank := b;
    row_broadcast.row := r;
  end;

  -- A drain may close a row whose page-open writes all wait for older reads.
  -- Otherwise such a write holds its bank while the head read waits on a write
  -- to another row of the same bank, and neither can move.
  rule "PRE"
    !row_broadcast.valid & !bank_has_col_message(b) & bank_table[b].open & bank_table[b].row != r &
    ((read_count > 0 & !head_waits() & read_queue[0].bank = b & read_queue[0].row = r) |
     (draining() &
      (exists e: entry_t do
         entry[e].state = QUEUED & !entry[e].page_open & entry[e].bank = b & entry[e].row = r
       endexists) &
      !(exists e: entry_t do
         entry[e].state = QUEUED & entry[e].page_open & entry[e].reads_ahead = 0 & entry[e].bank = b
       endexists)))
  ==>
  begin
    dram_bank[b].open := false;
    row_broadcast.valid := true;
    row_broadcast.kind := PRE;
    row_broadcast.bank := b;
    undefine row_broadcast.row;
  end;

endruleset;

rule "PREab"
  sr_req & slice_idle() & !row_broadcast.valid & !col_broadcast.valid &
  exists b: bank_t do bank_table[b].open endexists
==>
begin
  for b: bank_t do
    dram_bank[b].open := false;
    undefine dram_bank[b].row;
  endfor;
  row_broadcast.valid := true;
  row_broadcast.kind := PREAB;
  undefine row_broadcast.bank;
  undefine row_broadcast.row;
end;

-- Self-refresh exit and the next run are folded into the entry rule.
rule "SRE"
  sr_req & slice_idle() & !row_broadcast.valid & !col_broadcast.valid &
  forall b: bank_t do !bank_table[b].open endforall
==>
begin
  for b: bank_t do
    assert !dram_bank[b].open "SRE with a bank open";
  endfor;
  for e: entry_t do
    assert entry[e].state = FREE "SRE with a write in the queue";
  endfor;
  assert read_count = 0 "SRE with a read in the queue";
  for b: bank_t do
    for r: row_t do
      for c: col_t do
        assert dram_data[b][r][c] = fabric_count[b][r][c] "write lost before SRE";
        dram_data[b][r][c] := 0;
        fabric_count[b][r][c] := 0;
      endfor;
    endfor;
  endfor;
  budget := BUDGET;
  sr_req := false;
end;

-- SCHEDULER COLUMN COMMANDS

rule "RD"
  !col_broadcast.valid & read_count > 0 & !head_waits() &
  !bank_has_row_message(read_queue[0].bank) &
  bank_table[read_queue[0].bank].open & bank_table[read_queue[0].bank].row = read_queue[0].row
==>
var b: bank_t; r: row_t; c: col_t;
begin
  b := read_queue[0].bank;
  r := read_queue[0].row;
  c := read_queue[0].col;
  dram_column(b, r);
  assert dram_data[b][r][c] = read_queue[0].expect "read returns data of the wrong write";
  for e: entry_t do
    if (entry[e].state = FILLING | entry[e].state = QUEUED) & same_line(e, b, r, c) & entry[e].reads_ahead > 0 then
      entry[e].reads_ahead := entry[e].reads_ahead - 1;
    endif;
  endfor;
  pop_read();
  col_broadcast.valid := true;
  col_broadcast.write := false;
  col_broadcast.ap := false;
  col_broadcast.bank := b;
  col_broadcast.row := r;
  col_broadcast.col := c;
end;

ruleset e: entry_t do
  rule "WR"
    !col_broadcast.valid & entry[e].state = QUEUED & entry[e].page_open & entry[e].reads_ahead = 0 &
    !bank_has_row_message(entry[e].bank) &
    !(exists other: entry_t do
        entry[other].state = QUEUED & entry[other].page_open & entry[other].reads_ahead = 0 &
        entry[other].bank = entry[e].bank & entry[other].age < entry[e].age
      endexists)
  ==>
  var b: bank_t; r: row_t; c: col_t; ap: boolean;
  begin
    b := entry[e].bank;
    r := entry[e].row;
    c := entry[e].col;
    dram_column(b, r);
    assert entry[e].seq = dram_data[b][r][c] + 1 "writes to one line out of order";
    dram_data[b][r][c] := entry[e].seq;

    ap := true;
    for other: entry_t do
      if other != e & entry[other].state = QUEUED & entry[other].bank = b & entry[other].row = r then
        ap := false;
      endif;
    endfor;
    if ap then
      dram_bank[b].open := false;
      undefine dram_bank[b].row;
    endif;

    for slot: read_slot_t do
      if slot < read_count then
        if read_queue[slot].bank = b & read_queue[slot].row = r & read_queue[slot].col = c &
           read_queue[slot].writes_ahead > 0 then
          read_queue[slot].writes_ahead := read_queue[slot].writes_ahead - 1;
        endif;
      endif;
    endfor;

    entry[e].state := ISSUED;
    entry[e].page_open := false;
    col_broadcast.valid := true;
    col_broadcast.write := true;
    col_broadcast.ap := ap & FAULT != 1;
    col_broadcast.bank := b;
    col_broadcast.row := r;
    col_broadcast.col := c;
  end;

  rule "data read out"
    entry[e].state = ISSUED
  ==>
  begin
    free_entry(e);
    if occupied() = 0 then
      aged := false;
    endif;
  end;
endruleset;

-- BROADCAST DELIVERY

rule "row broadcast"
  row_broadcast.valid
==>
begin
  for e: entry_t do
    if entry[e].state = QUEUED then
      switch row_broadcast.kind
      case ACT:
        if entry[e].bank = row_broadcast.bank then
          assert !(entry[e].page_open & entry[e].row != row_broadcast.row) "ACT to a bank that an entry holds open";
          entry[e].page_open := entry[e].row = row_broadcast.row;
        endif;
      case PRE:
        if entry[e].bank = row_broadcast.bank then
          entry[e].page_open := false;
        endif;
      case PREAB:
        entry[e].page_open := false;
      endswitch;
    endif;
  endfor;

  switch row_broadcast.kind
  case ACT:
    bank_table[row_broadcast.bank].open := true;
    bank_table[row_broadcast.bank].row := row_broadcast.row;
  case PRE:
    bank_table[row_broadcast.bank].open := false;
    undefine bank_table[row_broadcast.bank].row;
  case PREAB:
    for b: bank_t do
      bank_table[b].open := false;
      undefine bank_table[b].row;
    endfor;
  endswitch;

  undefine row_broadcast;
  row_broadcast.valid := false;
end;

rule "column broadcast"
  col_broadcast.valid
==>
begin
  for e: entry_t do
    if entry[e].state = QUEUED & entry[e].bank = col_broadcast.bank then
      if col_broadcast.row != entry[e].row then
        assert !entry[e].page_open "column command to another row of a page-open bank";
      elsif col_broadcast.ap then
        entry[e].page_open := false;
      else
        entry[e].page_open := true;
      endif;
    endif;
  endfor;

  if col_broadcast.ap then
    bank_table[col_broadcast.bank].open := false;
    undefine bank_table[col_broadcast.bank].row;
  endif;

  undefine col_broadcast;
  col_broadcast.valid := false;
end;

-- PROPERTIES

invariant "page-open entry matches the DRAM"
  forall e: entry_t do
    (entry[e].state = QUEUED & entry[e].page_open &
     !bank_has_row_message(entry[e].bank) & !bank_has_col_message(entry[e].bank)) ->
      (dram_bank[entry[e].bank].open & dram_bank[entry[e].bank].row = entry[e].row)
  endforall;

invariant "ages form an order"
  forall e: entry_t do
    forall other: entry_t do
      (e != other & entry[e].state != FREE & entry[other].state != FREE) -> entry[e].age != entry[other].age
    endforall
  endforall;

liveness "queues can always empty"
  read_count = 0 & forall e: entry_t do entry[e].state = FREE endforall;
