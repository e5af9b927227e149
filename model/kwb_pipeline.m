-- SIZES
const
  LINE_LIMIT: 3;                    -- lines handed over in one run
  READ_LIMIT: 2;                    -- reads handed over in one run
  SLOTS: 2;
  READ_ENTRIES: 2;
  ADDRESSES: 2;                     -- both in bank 0
  CREDIT_LIMIT: 2;                  -- two picks in a row

-- DEFECTS
-- Each one set to 1 makes a known mistake, so that the checks are seen to fail. All are 0
-- in the design.
const
  FAULT_ALLOCATE_AT_R2: 0;          -- read entry searchable by lines only from R2
  FAULT_NO_RETIRE_BYPASS: 0;        -- line search counts an entry that retires in its cycle
  FAULT_SEARCH_NEW_READ: 0;         -- line search counts the read that enters R0 with it
  FAULT_NO_READ_HOLD: 0;            -- bank pick ignores a read in R0 to the head's address
  FAULT_READ_FIRST: 0;              -- top may hand over an older read with a younger line
  FAULT_DRAIN_STAGE: 0;             -- one more drain register between D2 and the port

-- CHECKS
-- CHECK_BIT_AGE set to 0 lets a mask bit for a younger read pass the invariant, so that
-- its deadlock reaches the liveness check.
const
  CHECK_BIT_AGE: 1;

type
  address_t: 0 .. ADDRESSES - 1;
  address_input_t: 0 .. ADDRESSES;  -- ADDRESSES means no request
  line_t: 0 .. LINE_LIMIT - 1;
  read_t: 0 .. READ_LIMIT - 1;
  read_input_t: 0 .. READ_LIMIT;    -- READ_LIMIT means no return
  line_count_t: 0 .. LINE_LIMIT;
  read_count_t: 0 .. READ_LIMIT;
  slot_t: 0 .. SLOTS - 1;
  entry_t: 0 .. READ_ENTRIES - 1;
  credit_t: 0 .. CREDIT_LIMIT;

  read_phase_t: enum { READ_PIPELINE, READ_WAITING, READ_READY, READ_RETURNED };

  line_record_t: record
    address: address_t;
    slot: slot_t;
    drained: boolean;               -- seen on the drain port in an earlier cycle
  end;

  read_record_t: record
    address: address_t;
    lines_before: line_count_t;     -- lines older than the read
    phase: read_phase_t;
    slot: slot_t;                   -- named slot while waiting
  end;

  line_stage_t: record
    valid: boolean;
    line: line_t;
    slot: slot_t;
  end;

  verdict_stage_t: record
    valid: boolean;
    read: read_t;
    hit: boolean;
    slot: slot_t;
  end;

  address_entry_t: record
    valid: boolean;
    address: address_t;
    line: line_t;
    youngest: boolean;
    mask: array [entry_t] of boolean;
  end;

  read_entry_t: record
    valid: boolean;
    address: address_t;
    read: read_t;
    searchable: boolean;
  end;

var
  -- GHOST RECORDS
  lines_handed: line_count_t;
  reads_handed: read_count_t;
  lines: array [line_t] of line_record_t;
  reads: array [read_t] of read_record_t;
  verdicts_seen: read_count_t;

  -- LINE PATH
  p0_valid: boolean;
  p0_line: line_t;
  p0_address: address_t;
  p0_slot: slot_t;
  address_table: array [slot_t] of address_entry_t;
  bank_count: 0 .. SLOTS;
  bank_queue: array [slot_t] of slot_t;

  -- READ PATH
  read_table: array [entry_t] of read_entry_t;
  r0_valid: boolean;
  r0_read: read_t;
  r0_address: address_t;
  r0_entry: entry_t;
  r1: verdict_stage_t;
  r2: verdict_stage_t;
  r1_entry: entry_t;                -- only with FAULT_ALLOCATE_AT_R2
  verdict_port: verdict_stage_t;

  -- DRAIN PATH
  read_hold: boolean;               -- bank head is to the address of the read in R0
  d1: line_stage_t;
  d2: line_stage_t;
  d3: line_stage_t;                 -- only with FAULT_DRAIN_STAGE
  drain_port: line_stage_t;
  credits: credit_t;
  credits_owed: credit_t;           -- drains seen by the controller, credit not yet sent

-- HELPERS
function free_slot(): slot_t;
begin
  for s: slot_t do
    if !address_table[s].valid & !(p0_valid & p0_slot = s) then
      return s;
    end;
  end;
  error "no free slot";
  return 0;
end;

function free_entry(): entry_t;
begin
  for e: entry_t do
    if !read_table[e].valid then
      return e;
    end;
  end;
  error "no free read entry";
  return 0;
end;

function slot_free_exists(): boolean;
begin
  return exists s: slot_t do !address_table[s].valid & !(p0_valid & p0_slot = s) end;
end;

function entry_free_exists(): boolean;
begin
  return exists e: entry_t do !read_table[e].valid end;
end;

function mask_clear(s: slot_t): boolean;
begin
  return forall e: entry_t do !address_table[s].mask[e] end;
end;

-- The controller's DRAM read holds exactly the older lines to the read's address.
function dram_exact(r: read_t): boolean;
begin
  return forall l: line_t do
    l >= lines_handed | lines[l].address != reads[r].address
    | (lines[l].drained = (l < reads[r].lines_before))
  end;
end;

function quiescent(): boolean;
begin
  return !p0_valid & !r0_valid & !r1.valid & !r2.valid & !verdict_port.valid
       & !d1.valid & !d2.valid & !d3.valid & !drain_port.valid & bank_count = 0
       & (forall s: slot_t do !address_table[s].valid end)
       & (forall e: entry_t do !read_table[e].valid end);
end;

startstate "reset"
begin
  undefine lines;
  undefine reads;
  lines_handed := 0;
  reads_handed := 0;
  verdicts_seen := 0;

  p0_valid := false;
  undefine p0_line;
  undefine p0_address;
  undefine p0_slot;
  for s: slot_t do
    undefine address_table[s];
    address_table[s].valid := false;
  end;
  bank_count := 0;
  undefine bank_queue;

  for e: entry_t do
    undefine read_table[e];
    read_table[e].valid := false;
  end;
  r0_valid := false;
  undefine r0_read;
  undefine r0_address;
  undefine r0_entry;
  undefine r1;
  undefine r2;
  undefine r1_entry;
  undefine verdict_port;
  r1.valid := false;
  r2.valid := false;
  verdict_port.valid := false;

  read_hold := false;
  undefine d1;
  undefine d2;
  undefine d3;
  undefine drain_port;
  d1.valid := false;
  d2.valid := false;
  d3.valid := false;
  drain_port.valid := false;
  credits := CREDIT_LIMIT;
  credits_owed := 0;
end;

-- ONE CLOCK CYCLE
-- The parameters are the inputs of the cycle: the addresses of the line and the read handed
-- over at its end (ADDRESSES for none), the read whose return the partition takes
-- (READ_LIMIT for none) and a drain credit sent back.
ruleset line_in: address_input_t; read_in: address_input_t; retire: read_input_t;
        credit: boolean; read_first: boolean do
rule "clock"
  (line_in = ADDRESSES | lines_handed < LINE_LIMIT & slot_free_exists())
  & (read_in = ADDRESSES | reads_handed < READ_LIMIT & entry_free_exists())
  & (retire = READ_LIMIT | retire < reads_handed & reads[retire].phase = READ_READY)
  & (!credit | credits_owed > 0)
  & (!read_first | FAULT_READ_FIRST = 1 & line_in != ADDRESSES & read_in != ADDRESSES)
==>
var
  retiring: boolean;
  retire_entry: entry_t;
  search: array [entry_t] of boolean;
  lookup_hit: boolean;
  lookup_slot: slot_t;
  pick: boolean;
  picked: slot_t;
  head_inserted: boolean;           -- the P0 line became the bank head
  l: line_t;
  r: read_t;
  e: entry_t;
  s: slot_t;
begin
  -- VERDICT PORT CHECK
  -- Drained means seen on the drain port before this cycle.
  if verdict_port.valid then
    r := verdict_port.read;
    assert r = verdicts_seen "verdicts out of order";
    verdicts_seen := verdicts_seen + 1;
    for k: line_t do
      if k < reads[r].lines_before & lines[k].address = reads[r].address then
        assert !(drain_port.valid & drain_port.line = k)
          "an older line to the address drains in the verdict's cycle";
      end;
    end;
    if verdict_port.hit then
      assert exists k: line_t do
        k < reads[r].lines_before & lines[k].address = reads[r].address
        & !lines[k].drained & lines[k].slot = verdict_port.slot
        & forall j: line_t do
            !(j > k & j < reads[r].lines_before & lines[j].address = reads[r].address) end
      end "hit names a slot that is not the youngest older pending line";
      assert !(drain_port.valid & drain_port.slot = verdict_port.slot)
        "named slot drains in the verdict's cycle";
    else
      assert forall k: line_t do
        !(k < reads[r].lines_before & lines[k].address = reads[r].address & !lines[k].drained)
      end "miss with an older line to the address pending";
    end;
  end;

  -- CONTROLLER: DRAIN PORT
  -- A drain ends the wait of every read that named its slot in an earlier cycle.
  if drain_port.valid then
    l := drain_port.line;
    for older: line_t do
      if older < l & lines[older].address = lines[l].address then
        assert lines[older].drained "lines to one address drain out of order";
      end;
    end;
    for k: read_t do
      if k < reads_handed then
        if reads[k].phase != READ_RETURNED then
          assert !(reads[k].address = lines[l].address & reads[k].lines_before <= l)
            "line drains before the return of an older read to its address";
        end;
      end;
    end;
    lines[l].drained := true;
    credits_owed := credits_owed + 1;
    for k: read_t do
      if k < reads_handed then
        if reads[k].phase = READ_WAITING then
          if reads[k].slot = drain_port.slot then
            assert dram_exact(k) "controller read after the named drain misses or passes a line";
            reads[k].phase := READ_READY;
            undefine reads[k].slot;
          end;
        end;
      end;
    end;
  end;

  -- CONTROLLER: VERDICT PORT
  if verdict_port.valid then
    r := verdict_port.read;
    if verdict_port.hit then
      reads[r].phase := READ_WAITING;
      reads[r].slot := verdict_port.slot;
    else
      assert dram_exact(r) "controller read after a miss misses or passes a line";
      reads[r].phase := READ_READY;
    end;
  end;

  -- READ RETURN
  retiring := false;
  if retire != READ_LIMIT then
    for k: entry_t do
      if read_table[k].valid then
        if read_table[k].read = retire then
          retiring := true;
          retire_entry := k;
        end;
      end;
    end;
    assert retiring "return for a read with no table entry";
  end;

  -- P0 SEARCH OF THE READ TABLE
  -- A read entering R0 with the line is younger, and an entry retiring now is gone at the
  -- edge that writes the mask.
  if p0_valid then
    for k: entry_t do
      search[k] := read_table[k].valid & read_table[k].searchable
                 & read_table[k].address = p0_address;
      if search[k] & retiring & FAULT_NO_RETIRE_BYPASS = 0 then
        if k = retire_entry then
          search[k] := false;
        end;
      end;
      if search[k] & r0_valid & FAULT_SEARCH_NEW_READ = 0 then
        if k = r0_entry then
          search[k] := false;
        end;
      end;
    end;
    if retiring then
      cover "line searches in the cycle a read to its address retires"
        read_table[retire_entry].address = p0_address;
    end;
  end;

  -- R0 LOOKUP OF THE ADDRESS TABLE AND THE P0 LINE
  if r0_valid then
    lookup_hit := false;
    for k: slot_t do
      if address_table[k].valid then
        if address_table[k].address = r0_address & address_table[k].youngest then
          lookup_hit := true;
          lookup_slot := k;
        end;
      end;
    end;
    if p0_valid then
      if p0_address = r0_address then
        lookup_hit := true;
        lookup_slot := p0_slot;
        cover "read counts the line handed over with it" true;
      end;
    end;
  end;

  -- D0 BANK PICK
  -- The hold was set at the end of the previous cycle, as in the RTL.
  pick := false;
  if bank_count > 0 & credits > 0 then
    picked := bank_queue[0];
    if mask_clear(picked) then
      if read_hold & FAULT_NO_READ_HOLD = 0 then
        cover "read in R0 holds a head to its address" true;
      else
        pick := true;
        if r0_valid then
          cover "head to another address drains while a read is in R0"
            address_table[picked].address != r0_address;
        end;
      end;
    end;
  end;

  -- DRAIN PIPELINE AND PORT
  if FAULT_DRAIN_STAGE = 1 then
    drain_port := d3;
    d3 := d2;
  else
    drain_port := d2;
  end;
  d2 := d1;
  if pick then
    d1.valid := true;
    d1.line := address_table[picked].line;
    d1.slot := picked;
    credits := credits - 1;
  else
    undefine d1;
    d1.valid := false;
  end;
  if !drain_port.valid then
    undefine drain_port;
    drain_port.valid := false;
  end;

  -- LOOKUP PIPELINE AND PORT
  verdict_port := r2;
  r2 := r1;
  if FAULT_ALLOCATE_AT_R2 = 1 & r1.valid then
    read_table[r1_entry].searchable := true;
  end;
  if r0_valid then
    r1.valid := true;
    r1.read := r0_read;
    r1.hit := lookup_hit;
    if lookup_hit then
      r1.slot := lookup_slot;
    else
      r1.slot := 0;
    end;
    if FAULT_ALLOCATE_AT_R2 = 1 then
      r1_entry := r0_entry;
    end;
  else
    undefine r1;
    r1.valid := false;
    undefine r1_entry;
  end;

  -- ADDRESS TABLE UPDATE
  if pick then
    undefine address_table[picked];
    address_table[picked].valid := false;
    for k: 0 .. SLOTS - 2 do
      if k + 1 < bank_count then
        bank_queue[k] := bank_queue[k + 1];
      end;
    end;
    bank_count := bank_count - 1;
    undefine bank_queue[bank_count];
  end;

  -- RETIRE
  -- Entries are cleared before the P0 line is written, which takes its own search result.
  if retiring then
    for k: slot_t do
      if address_table[k].valid then
        address_table[k].mask[retire_entry] := false;
      end;
    end;
    undefine read_table[retire_entry];
    read_table[retire_entry].valid := false;
    undefine reads[retire];
    reads[retire].phase := READ_RETURNED;
  end;

  -- P0 INSERT
  head_inserted := p0_valid & bank_count = 0;
  if p0_valid then
    for k: slot_t do
      if address_table[k].valid then
        if address_table[k].address = p0_address then
          address_table[k].youngest := false;
        end;
      end;
    end;
    alias entry: address_table[p0_slot] do
      entry.valid := true;
      entry.address := p0_address;
      entry.line := p0_line;
      entry.youngest := true;
      for k: entry_t do
        entry.mask[k] := search[k];
      end;
    end;
    bank_queue[bank_count] := p0_slot;
    bank_count := bank_count + 1;
  end;

  -- HANDOVER FROM THE TOP
  -- A line and a read of one cycle enter P0 and R0 together, and the line is older.
  if line_in != ADDRESSES then
    l := lines_handed;
    s := free_slot();
    lines[l].address := line_in;
    lines[l].slot := s;
    lines[l].drained := false;
    p0_valid := true;
    p0_line := l;
    p0_address := line_in;
    p0_slot := s;
    lines_handed := lines_handed + 1;
  else
    p0_valid := false;
    undefine p0_line;
    undefine p0_address;
    undefine p0_slot;
  end;
  if read_in != ADDRESSES then
    r := reads_handed;
    e := free_entry();
    reads[r].address := read_in;
    reads[r].lines_before := lines_handed;
    if read_first then
      reads[r].lines_before := lines_handed - 1;
    end;
    reads[r].phase := READ_PIPELINE;
    undefine reads[r].slot;
    read_table[e].valid := true;
    read_table[e].address := read_in;
    read_table[e].read := r;
    read_table[e].searchable := (FAULT_ALLOCATE_AT_R2 = 0);
    r0_valid := true;
    r0_read := r;
    r0_address := read_in;
    r0_entry := e;
    reads_handed := reads_handed + 1;
    if line_in = read_in then
      cover "line and read to one address handed over together" true;
    end;
  else
    r0_valid := false;
    undefine r0_read;
    undefine r0_address;
    undefine r0_entry;
  end;

  -- HOLD FOR THE NEXT CYCLE
  -- The read entering R0 is compared with the head that the bank has after this cycle's pick
  -- and insert.
  read_hold := false;
  if read_in != ADDRESSES & bank_count > 0 then
    if address_table[bank_queue[0]].address = read_in then
      read_hold := true;
      cover "line from P0 that becomes the head is held for a read in R0" head_inserted;
      cover "line that a pick moves up to the head is held for a read in R0, with a credit left"
        pick & credits > 0;
    end;
  end;

  -- DRAIN CREDIT
  if credit then
    credits_owed := credits_owed - 1;
    credits := credits + 1;
  end;
end;
end;

-- PROPERTIES
invariant "no stale write-after-read bit"
  forall s: slot_t do
    address_table[s].valid ->
      forall e: entry_t do
        address_table[s].mask[e] ->
          read_table[e].valid & read_table[e].address = address_table[s].address
          & (CHECK_BIT_AGE = 0 | reads[read_table[e].read].lines_before <= address_table[s].line)
      end
  end;

invariant "drain credits"
  credits + credits_owed
  + (d1.valid ? 1 : 0) + (d2.valid ? 1 : 0) + (d3.valid ? 1 : 0) + (drain_port.valid ? 1 : 0)
  = CREDIT_LIMIT;

liveness "every request can complete"
  quiescent();

-- COLLISIONS REACHED
cover "verdict names the younger of two pending lines"
  verdict_port.valid & verdict_port.hit
  & exists k: line_t do k < lines_handed & !lines[k].drained
      & lines[k].address = reads[verdict_port.read].address
      & lines[k].slot != verdict_port.slot end;

cover "named line is in the drain pipeline at its verdict"
  verdict_port.valid & verdict_port.hit
  & (d1.valid & d1.slot = verdict_port.slot | d2.valid & d2.slot = verdict_port.slot);

cover "slot reused while its earlier line drains"
  drain_port.valid & address_table[drain_port.slot].valid;
