-- SIZES AND FAULT SELECTION
const
  WQ_DEPTH: 3;                          -- one entry for each of the three groups
  RQ_DEPTH: 2;
  WM_MARGIN: 1;
  DRAIN_BATCH: 1;
  READ_BATCH: 1;
  AGE_LIMIT: 4;                         -- cycles with writes queued and no WR
  READ_BOUND: 20;                       -- longest head-read wait is 18 cycles
  WRITE_BOUND: 8;

  -- 0 none, 1 no auto-precharge flag, 2 no bank table lookup on entry,
  -- 3 no spare entry for a credit from before a shrink, 4 drain without batches,
  -- 5 no write-after-read check, 6 one broadcast register for both channels
  FAULT: 0;

type
  bank_t: scalarset(2);
  row_t: scalarset(2);
  entry_t: 0..WQ_DEPTH-1;
  size_t: 1..WQ_DEPTH;
  read_slot_t: 0..RQ_DEPTH-1;
  ticket_t: 0..WQ_DEPTH;

  entry_state_t: enum { FREE, FILLING, QUEUED, ISSUED };
  row_kind_t: enum { ACT, PRE, PREAB };
  input_t: enum { IDLE, READ, WRITE, BEAT1, SHRINK, GROW, SR_REQ };

  entry_rec: record
    state: entry_state_t;
    bank: bank_t;
    row: row_t;
    page_open: boolean;
    reads_ahead: 0..RQ_DEPTH;
    ticket: ticket_t;                   -- checker: older writes of the line not yet sent
    reads_before: 0..RQ_DEPTH;          -- checker: older reads of the line not yet sent
  end;

  read_rec: record
    bank: bank_t;
    row: row_t;
    waits: boolean;
    wait_entry: entry_t;                -- youngest older write of the line
    ticket: ticket_t;                   -- checker
  end;

  bank_rec: record
    open: boolean;
    row: row_t;
  end;

  row_register: record
    valid: boolean;
    kind: row_kind_t;
    bank: bank_t;
    row: row_t;
  end;

  col_register: record
    valid: boolean;
    write: boolean;
    ap: boolean;
    bank: bank_t;
    row: row_t;
  end;

  request_rec: record
    kind: input_t;
    bank: bank_t;
    row: row_t;
  end;

var
  entry: array [entry_t] of entry_rec;
  older: array [entry_t] of array [entry_t] of boolean;
  read_queue: array [read_slot_t] of read_rec;
  read_count: 0..RQ_DEPTH;
  bank_table: array [bank_t] of bank_rec;
  row_broadcast: row_register;
  col_broadcast: col_register;

  size: size_t;
  credits: 0..WQ_DEPTH;                 -- held by the top
  watermark_drain: boolean;
  batch_writes: 0..DRAIN_BATCH;
  batch_reads: 0..READ_BATCH;
  write_idle: 0..WRITE_BOUND;
  read_wait: 0..READ_BOUND;
  sr_req: boolean;

  dram_bank: array [bank_t] of bank_rec;

-- HELPERS

function pending(e: entry_t): boolean;
begin
  return entry[e].state = FILLING | entry[e].state = QUEUED;
end;

function occupied(): 0..WQ_DEPTH;
var n: 0..WQ_DEPTH;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function filling(): boolean;
begin
  for e: entry_t do
    if entry[e].state = FILLING then return true; endif;
  endfor;
  return false;
end;

function any_queued(): boolean;
begin
  for e: entry_t do
    if entry[e].state = QUEUED then return true; endif;
  endfor;
  return false;
end;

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

-- ONE CYCLE

procedure cycle(request: request_rec);
var
  page_now: array [entry_t] of boolean;
  eligible: array [entry_t] of boolean;
  head_blocked: boolean;
  read_waiting: boolean;
  wait_drain: boolean;
  age_drain: boolean;
  drain: boolean;
  writes_first: boolean;
  rd_ok: boolean;
  col_pick: enum { COL_NONE, COL_RD, COL_WR };
  wr_entry: entry_t;
  wr_ap: boolean;
  row_pick: enum { ROW_NONE, ROW_ACT, ROW_PRE, ROW_PREAB };
  row_bank: bank_t;
  row_row: row_t;
  found: boolean;
  found_wr: boolean;
  candidate: entry_t;
  blocker: entry_t;
  has_blocker: boolean;
  chosen: entry_t;
  allocated: boolean;
  count: 0..WQ_DEPTH;
  b: bank_t;
  r: row_t;
begin
  -- BROADCAST COMPARE
  for e: entry_t do
    if entry[e].state = QUEUED then
      page_now[e] := entry[e].page_open;
      if row_broadcast.valid then
        if row_broadcast.kind = PREAB then
          page_now[e] := false;
        elsif row_broadcast.bank = entry[e].bank then
          if row_broadcast.kind = ACT then
            assert !(entry[e].page_open & entry[e].row != row_broadcast.row) "ACT to a bank that an entry holds open";
            page_now[e] := entry[e].row = row_broadcast.row;
          else
            page_now[e] := false;
          endif;
        endif;
      endif;
      if col_broadcast.valid & col_broadcast.bank = entry[e].bank then
        if col_broadcast.ap & FAULT != 1 then
          page_now[e] := false;
        elsif col_broadcast.row = entry[e].row then
          page_now[e] := true;
        else
          assert !entry[e].page_open "column command to another row of a page-open bank";
        endif;
      endif;
    else
      page_now[e] := false;
    endif;
  endfor;

  -- An RD on the column register releases writes of its line, including one
  -- that took its beat 0 in the cycle of that RD.
  if col_broadcast.valid & !col_broadcast.write then
    for e: entry_t do
      if pending(e) & entry[e].bank = col_broadcast.bank & entry[e].row = col_broadcast.row & entry[e].reads_ahead > 0 then
        entry[e].reads_ahead := entry[e].reads_ahead - 1;
      endif;
    endfor;
  endif;

  -- READ WAITS
  for slot: read_slot_t do
    if slot < read_count then
      if read_queue[slot].waits then
        if !pending(read_queue[slot].wait_entry) then
          read_queue[slot].waits := false;
          undefine read_queue[slot].wait_entry;
        endif;
      endif;
    endif;
  endfor;
  head_blocked := read_count > 0 & read_queue[0].waits;
  read_waiting := read_count > 0 & !head_blocked;

  -- DRAIN STATE
  if occupied() >= size - WM_MARGIN & occupied() > 0 then
    watermark_drain := true;
  elsif occupied() <= size / 2 then
    watermark_drain := false;
  endif;
  wait_drain := head_blocked;
  age_drain := write_idle >= AGE_LIMIT;
  drain := watermark_drain | wait_drain | age_drain | sr_req;
  if !drain | !read_waiting then
    batch_writes := 0;
    batch_reads := 0;
  endif;
  if FAULT = 4 then
    writes_first := drain;
  else
    writes_first := wait_drain | sr_req | (drain & (!read_waiting | batch_writes < DRAIN_BATCH));
  endif;

  -- OLDEST PAGE-OPEN WRITE
  for e: entry_t do
    eligible[e] := entry[e].state = QUEUED & page_now[e] & entry[e].reads_ahead = 0;
  endfor;
  found := false;
  for e: entry_t do
    if eligible[e] & !found then
      if !(exists other: entry_t do eligible[other] & older[other][e] endexists) then
        wr_entry := e;
        found := true;
      endif;
    endif;
  endfor;
  found_wr := found;
  rd_ok := read_waiting & bank_table[read_queue[0].bank].open & bank_table[read_queue[0].bank].row = read_queue[0].row;

  -- DRAIN CANDIDATE
  -- A write that waits for an older read is no candidate. Opening its row would
  -- fight the head read for the bank, and the write could not issue anyway.
  has_blocker := false;
  if head_blocked then
    blocker := read_queue[0].wait_entry;
    has_blocker := entry[blocker].state = QUEUED & !page_now[blocker];
  endif;
  found := false;
  if drain then
    for e: entry_t do
      if entry[e].state = QUEUED & !page_now[e] & entry[e].reads_ahead = 0 & !found then
        if (has_blocker & e = blocker) |
           (!has_blocker & !(exists other: entry_t do
                              entry[other].state = QUEUED & !page_now[other] & entry[other].reads_ahead = 0 &
                              older[other][e] &
                              !(writes_first & found_wr & entry[other].bank = entry[wr_entry].bank)
                            endexists)) then
          if !(writes_first & found_wr & entry[e].bank = entry[wr_entry].bank) then
            candidate := e;
            found := true;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- COLUMN PICK
  -- In the write phase of a drain the head read leaves the column slot to a
  -- bank that the drain must precharge, or a read stream to another row of
  -- that bank would hold it open for good.
  col_pick := COL_NONE;
  if writes_first & found_wr then
    col_pick := COL_WR;
  elsif rd_ok & !(writes_first & found & entry[candidate].bank = read_queue[0].bank) then
    col_pick := COL_RD;
  elsif found_wr then
    col_pick := COL_WR;
  endif;
  if found & col_pick = COL_RD & entry[candidate].bank = read_queue[0].bank then
    found := false;
  endif;
  if found & col_pick = COL_WR & entry[candidate].bank = entry[wr_entry].bank then
    found := false;
  endif;

  -- ROW PICK
  -- A drain may close a row whose page-open writes all wait for older reads.
  row_pick := ROW_NONE;
  if read_waiting & !rd_ok & !(writes_first & found) then
    b := read_queue[0].bank;
    if !(col_pick = COL_WR & entry[wr_entry].bank = b) then
      row_bank := b;
      row_row := read_queue[0].row;
      if bank_table[b].open then
        if !writes_first | !(exists e: entry_t do eligible[e] & entry[e].bank = b endexists) then
          row_pick := ROW_PRE;
        endif;
      else
        row_pick := ROW_ACT;
      endif;
    endif;
  endif;
  if row_pick = ROW_NONE & found then
    b := entry[candidate].bank;
    row_bank := b;
    row_row := entry[candidate].row;
    if !bank_table[b].open then
      row_pick := ROW_ACT;
    elsif bank_table[b].row != entry[candidate].row &
          !(exists e: entry_t do eligible[e] & entry[e].bank = b endexists) then
      row_pick := ROW_PRE;
    endif;
  endif;
  if sr_req & occupied() = 0 & read_count = 0 & col_pick = COL_NONE &
     exists x: bank_t do bank_table[x].open endexists then
    row_pick := ROW_PREAB;
  endif;

  -- COLUMN COMMAND
  if col_pick = COL_RD then
    b := read_queue[0].bank;
    r := read_queue[0].row;
    dram_column(b, r);
    assert read_queue[0].ticket = 0 "read sent before an older write of its line";
    for e: entry_t do
      if pending(e) & entry[e].bank = b & entry[e].row = r & entry[e].reads_before > 0 then
        entry[e].reads_before := entry[e].reads_before - 1;
      endif;
    endfor;
    for slot: read_slot_t do
      if slot < RQ_DEPTH - 1 then
        read_queue[slot] := read_queue[slot + 1];
      endif;
    endfor;
    undefine read_queue[RQ_DEPTH - 1];
    read_count := read_count - 1;
    col_broadcast.valid := true;
    col_broadcast.write := false;
    col_broadcast.ap := false;
    col_broadcast.bank := b;
    col_broadcast.row := r;
    if read_waiting & drain & !writes_first & batch_reads < READ_BATCH then
      batch_reads := batch_reads + 1;
      if batch_reads = READ_BATCH then
        batch_writes := 0;
        batch_reads := 0;
      endif;
    endif;
  elsif col_pick = COL_WR then
    b := entry[wr_entry].bank;
    r := entry[wr_entry].row;
    dram_column(b, r);
    assert entry[wr_entry].ticket = 0 "writes to one line out of order";
    assert entry[wr_entry].reads_before = 0 "write sent before an older read of its line";
    wr_ap := true;
    for e: entry_t do
      if e != wr_entry & entry[e].state = QUEUED & entry[e].bank = b & entry[e].row = r then
        wr_ap := false;
      endif;
      if e != wr_entry & pending(e) & entry[e].bank = b & entry[e].row = r & entry[e].ticket > 0 then
        entry[e].ticket := entry[e].ticket - 1;
      endif;
    endfor;
    for slot: read_slot_t do
      if slot < read_count then
        if read_queue[slot].bank = b & read_queue[slot].row = r & read_queue[slot].ticket > 0 then
          read_queue[slot].ticket := read_queue[slot].ticket - 1;
        endif;
      endif;
    endfor;
    if wr_ap then
      dram_bank[b].open := false;
      undefine dram_bank[b].row;
    endif;
    col_broadcast.valid := true;
    col_broadcast.write := true;
    col_broadcast.ap := wr_ap;
    col_broadcast.bank := b;
    col_broadcast.row := r;
    if writes_first & read_waiting & batch_writes < DRAIN_BATCH then
      batch_writes := batch_writes + 1;
    endif;
  else
    undefine col_broadcast;
    col_broadcast.valid := false;
  endif;

  -- ROW COMMAND
  if row_pick = ROW_ACT then
    dram_act(row_bank, row_row);
  elsif row_pick = ROW_PRE then
    dram_bank[row_bank].open := false;
    undefine dram_bank[row_bank].row;
  elsif row_pick = ROW_PREAB then
    for x: bank_t do
      undefine dram_bank[x];
      dram_bank[x].open := false;
    endfor;
  endif;
  if row_pick = ROW_NONE | (FAULT = 6 & col_pick != COL_NONE) then
    undefine row_broadcast;
    row_broadcast.valid := false;
  else
    row_broadcast.valid := true;
    switch row_pick
    case ROW_ACT:
      row_broadcast.kind := ACT;
      row_broadcast.bank := row_bank;
      row_broadcast.row := row_row;
    case ROW_PRE:
      row_broadcast.kind := PRE;
      row_broadcast.bank := row_bank;
      undefine row_broadcast.row;
    case ROW_PREAB:
      row_broadcast.kind := PREAB;
      undefine row_broadcast.bank;
      undefine row_broadcast.row;
    endswitch;
  endif;

  -- SELF-REFRESH ENTRY AND EXIT
  if sr_req & occupied() = 0 & read_count = 0 & col_pick = COL_NONE & row_pick = ROW_NONE &
     forall x: bank_t do !bank_table[x].open endforall then
    for e: entry_t do
      assert entry[e].state = FREE "SRE with a write in the queue";
    endfor;
    for x: bank_t do
      assert !dram_bank[x].open "SRE with a bank open";
    endfor;
    sr_req := false;
  endif;

  -- BANK TABLE
  if col_pick = COL_WR & wr_ap then
    undefine bank_table[entry[wr_entry].bank];
    bank_table[entry[wr_entry].bank].open := false;
  endif;
  if row_pick = ROW_ACT then
    bank_table[row_bank].open := true;
    bank_table[row_bank].row := row_row;
  elsif row_pick = ROW_PRE then
    undefine bank_table[row_bank];
    bank_table[row_bank].open := false;
  elsif row_pick = ROW_PREAB then
    for x: bank_t do
      undefine bank_table[x];
      bank_table[x].open := false;
    endfor;
  endif;

  -- ENTRY STATE
  for e: entry_t do
    if entry[e].state = ISSUED then
      undefine entry[e];
      entry[e].state := FREE;
      for other: entry_t do
        older[e][other] := false;
        older[other][e] := false;
      endfor;
    elsif entry[e].state = QUEUED then
      entry[e].page_open := page_now[e];
    endif;
  endfor;
  if col_pick = COL_WR then
    entry[wr_entry].state := ISSUED;
    undefine entry[wr_entry].page_open;
  endif;

  -- PROGRESS COUNTERS
  if col_pick = COL_WR | !any_queued() then
    write_idle := 0;
  else
    assert write_idle < WRITE_BOUND - 1 "queued writes make no progress";
    write_idle := write_idle + 1;
  endif;
  if col_pick = COL_RD | read_count = 0 then
    read_wait := 0;
  else
    assert read_wait < READ_BOUND - 1 "head read makes no progress";
    read_wait := read_wait + 1;
  endif;

  -- REQUEST
  switch request.kind
  case READ:
    b := request.bank;
    r := request.row;
    read_queue[read_count].bank := b;
    read_queue[read_count].row := r;
    read_queue[read_count].waits := false;
    undefine read_queue[read_count].wait_entry;
    count := 0;
    for e: entry_t do
      if pending(e) & entry[e].bank = b & entry[e].row = r then
        count := count + 1;
        if !(exists other: entry_t do pending(other) & entry[other].bank = b & entry[other].row = r & older[e][other] endexists) then
          read_queue[read_count].waits := true;
          read_queue[read_count].wait_entry := e;
        endif;
      endif;
    endfor;
    read_queue[read_count].ticket := count;
    read_count := read_count + 1;

  case WRITE:
    b := request.bank;
    r := request.row;
    credits := credits - 1;
    allocated := false;
    for e: entry_t do
      if entry[e].state = FREE & e < size & !allocated then
        chosen := e;
        allocated := true;
      endif;
    endfor;
    if FAULT != 3 then
      for e: entry_t do
        if entry[e].state = FREE & !allocated then
          chosen := e;
          allocated := true;
        endif;
      endfor;
    endif;
    assert allocated "credited write finds no free entry";
    count := 0;
    for e: entry_t do
      if pending(e) & entry[e].bank = b & entry[e].row = r then
        count := count + 1;
      endif;
      if entry[e].state != FREE then
        older[e][chosen] := true;
      endif;
    endfor;
    entry[chosen].state := FILLING;
    entry[chosen].bank := b;
    entry[chosen].row := r;
    entry[chosen].ticket := count;
    entry[chosen].reads_ahead := 0;
    entry[chosen].reads_before := 0;
    -- The count includes a read whose RD is in this cycle. The RD on the column
    -- register in the next cycle takes it off again.
    for slot: read_slot_t do
      if slot < read_count then
        if read_queue[slot].bank = b & read_queue[slot].row = r then
          entry[chosen].reads_before := entry[chosen].reads_before + 1;
        endif;
      endif;
    endfor;
    if col_pick = COL_RD & col_broadcast.bank = b & col_broadcast.row = r then
      entry[chosen].reads_ahead := 1;
    endif;
    if FAULT != 5 then
      entry[chosen].reads_ahead := entry[chosen].reads_ahead + entry[chosen].reads_before;
    else
      entry[chosen].reads_ahead := 0;
    endif;

  case BEAT1:
    for e: entry_t do
      if entry[e].state = FILLING then
        entry[e].state := QUEUED;
        b := entry[e].bank;
        if FAULT = 2 then
          entry[e].page_open := false;
        else
          entry[e].page_open := bank_table[b].open & bank_table[b].row = entry[e].row;
        endif;
      endif;
    endfor;

  case SHRINK:
    size := size - 1;

  case GROW:
    size := size + 1;

  case SR_REQ:
    sr_req := true;

  case IDLE:
  endswitch;

  -- CREDITS
  if credits + occupied() < size then
    credits := credits + 1;
  endif;
end;

-- STARTSTATE

startstate "reset"
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    for other: entry_t do
      older[e][other] := false;
    endfor;
  endfor;
  undefine read_queue;
  read_count := 0;
  for x: bank_t do
    undefine bank_table[x];
    bank_table[x].open := false;
    undefine dram_bank[x];
    dram_bank[x].open := false;
  endfor;
  undefine row_broadcast;
  row_broadcast.valid := false;
  undefine col_broadcast;
  col_broadcast.valid := false;
  size := WQ_DEPTH;
  credits := 0;
  watermark_drain := false;
  batch_writes := 0;
  batch_reads := 0;
  write_idle := 0;
  read_wait := 0;
  sr_req := false;
end;

-- INPUTS

rule "idle"
  !filling()
==>
var request: request_rec;
begin
  undefine request;
  request.kind := IDLE;
  cycle(request);
end;

ruleset b: bank_t; r: row_t do
  rule "read"
    !filling() & !sr_req & read_count < RQ_DEPTH
  ==>
  var request: request_rec;
  begin
    request.kind := READ;
    request.bank := b;
    request.row := r;
    cycle(request);
  end;

  rule "write beat 0"
    !filling() & !sr_req & credits > 0
  ==>
  var request: request_rec;
  begin
    request.kind := WRITE;
    request.bank := b;
    request.row := r;
    cycle(request);
  end;
endruleset;

rule "write beat 1"
  filling()
==>
var request: request_rec;
begin
  undefine request;
  request.kind := BEAT1;
  cycle(request);
end;

rule "shrink"
  !filling() & size > 1
==>
var request: request_rec;
begin
  undefine request;
  request.kind := SHRINK;
  cycle(request);
end;

rule "grow"
  !filling() & size < WQ_DEPTH
==>
var request: request_rec;
begin
  undefine request;
  request.kind := GROW;
  cycle(request);
end;

rule "self-refresh request"
  !filling() & !sr_req
==>
var request: request_rec;
begin
  undefine request;
  request.kind := SR_REQ;
  cycle(request);
end;

-- PROPERTIES

invariant "page-open entry matches the DRAM"
  forall e: entry_t do
    (entry[e].state = QUEUED & entry[e].page_open & !row_broadcast.valid & !col_broadcast.valid) ->
      (dram_bank[entry[e].bank].open & dram_bank[entry[e].bank].row = entry[e].row)
  endforall;

invariant "credits fit the queue"
  credits + occupied() <= WQ_DEPTH;

cover "row and column broadcast in one cycle"
  row_broadcast.valid & col_broadcast.valid;

cover "write queued after the last command to its open row"
  !row_broadcast.valid & !col_broadcast.valid &
  exists e: entry_t do entry[e].state = QUEUED & entry[e].page_open endexists;

cover "write queued in the cycle of a WR with auto-precharge to its row"
  col_broadcast.valid & col_broadcast.write & col_broadcast.ap &
  exists e: entry_t do
    entry[e].state = QUEUED & entry[e].bank = col_broadcast.bank & entry[e].row = col_broadcast.row
  endexists;

cover "shrink with credits outstanding"
  credits > 0 & credits + occupied() > size;

cover "forced drain under a read stream"
  watermark_drain & read_count = RQ_DEPTH;

cover "read waiting behind a write batch"
  batch_writes = DRAIN_BATCH & read_count > 0;
