-- SIZES
const
  LINE_LIMIT: 3;                    -- lines accepted in one run
  READ_LIMIT: 2;                    -- reads accepted in one run
  LANDING_DEPTH: 2;
  READ_QUEUE_DEPTH: 1;
  STEER_DEPTH: 2;
  SLOTS: 2;
  READ_ENTRIES: 2;
  CREDIT_LIMIT: 1;
  ADDRESSES: 3;                     -- the last one in partition 1, the others in partition 0
  SECOND_BANK: 0;                   -- bank of address 1, address 0 is in bank 0
  ORDER_DEPTH: LINE_LIMIT + READ_LIMIT;
  SOUTH_DEPTH: READ_LIMIT + CREDIT_LIMIT;
  NORTH_DEPTH: READ_LIMIT + SLOTS;

-- DEFECTS
-- Each one set to 1 makes a known mistake, so that the checks are seen to fail. All are 0
-- in the design.
const
  FAULT_LANE_ORDER: 0;              -- lines enter a steering queue in lane order only
  FAULT_READ_COUNT: 0;              -- a read is released by per-lane counts of lines handed over
  FAULT_OLDEST_SLOT: 0;             -- the verdict names the oldest pending line

type
  lane_t: 0 .. 1;
  port_t: 0 .. 1;
  partition_t: 0 .. 1;
  bank_t: 0 .. 1;
  address_t: 0 .. ADDRESSES - 1;
  line_t: 0 .. LINE_LIMIT - 1;
  read_t: 0 .. READ_LIMIT - 1;
  line_count_t: 0 .. LINE_LIMIT;
  read_count_t: 0 .. READ_LIMIT;
  slot_t: 0 .. SLOTS - 1;
  entry_t: 0 .. READ_ENTRIES - 1;
  credit_t: 0 .. CREDIT_LIMIT;

  source_t: enum { LANE0, LANE1, PORT0, PORT1 };
  read_phase_t: enum { READ_TOP, READ_PARTITION, READ_WAITING, READ_READY, READ_RETURNED };
  slot_phase_t: enum { SLOT_FREE, SLOT_QUEUED, SLOT_FETCHING, SLOT_FULL };
  south_kind_t: enum { VERDICT, FETCH, DRAIN };
  north_kind_t: enum { READ_RETURN, FETCH_RETURN };

  line_record_t: record
    address: address_t;
    partial: boolean;
    sequence: line_count_t;         -- lines to the address accepted up to this one
  end;

  read_record_t: record
    address: address_t;
    older: line_count_t;            -- lines to the address accepted before the read
    phase: read_phase_t;
    slot: slot_t;                   -- named slot while waiting
    lane_lines: array [lane_t] of line_count_t;
  end;

  line_queue_t: record
    count: 0 .. LANDING_DEPTH;
    entry: array [0 .. LANDING_DEPTH - 1] of line_t;
  end;

  steer_queue_t: record
    count: 0 .. STEER_DEPTH;
    entry: array [0 .. STEER_DEPTH - 1] of line_t;
  end;

  read_queue_t: record
    count: 0 .. READ_QUEUE_DEPTH;
    entry: array [0 .. READ_QUEUE_DEPTH - 1] of read_t;
  end;

  order_queue_t: record
    count: 0 .. ORDER_DEPTH;
    entry: array [0 .. ORDER_DEPTH - 1] of source_t;
  end;

  slot_record_t: record
    phase: slot_phase_t;
    line: line_t;
    fetched: line_count_t;          -- DRAM contents returned by the fetch
    mask: array [entry_t] of boolean;
  end;

  bank_queue_t: record
    count: 0 .. SLOTS;
    entry: array [slot_t] of slot_t;
  end;

  table_entry_t: record
    valid: boolean;
    read: read_t;
    address: address_t;
  end;

  south_event_t: record
    kind: south_kind_t;
    read: read_t;
    hit: boolean;
    slot: slot_t;
    line: line_t;
    fetched: line_count_t;
  end;

  north_event_t: record
    kind: north_kind_t;
    read: read_t;
    slot: slot_t;
    data: line_count_t;
  end;

var
  -- ADAPTER AND GHOST RECORDS
  lines_accepted: line_count_t;
  reads_accepted: read_count_t;
  lines: array [line_t] of line_record_t;
  reads: array [read_t] of read_record_t;
  accepted: array [address_t] of line_count_t;
  lane_accepted: array [lane_t] of line_count_t;
  lane_handed: array [lane_t] of line_count_t;

  -- TOP
  landing: array [lane_t] of line_queue_t;
  read_queue: array [port_t] of read_queue_t;
  order: array [partition_t] of order_queue_t;
  steering: array [partition_t] of steer_queue_t;
  line_lane: array [line_t] of lane_t;  -- only with FAULT_READ_COUNT

  -- PARTITION 0
  slots: array [slot_t] of slot_record_t;
  bank_queue: array [bank_t] of bank_queue_t;
  read_table: array [entry_t] of table_entry_t;
  credits: credit_t;
  south_count: 0 .. SOUTH_DEPTH;
  south: array [0 .. SOUTH_DEPTH - 1] of south_event_t;
  north_count: 0 .. NORTH_DEPTH;
  north: array [0 .. NORTH_DEPTH - 1] of north_event_t;

  -- CONTROLLER
  dram: array [address_t] of line_count_t;
  outstanding: credit_t;            -- drains and fetches in flight
  verdicts_seen: read_count_t;

-- ADDRESS MAP
function partition_of(address: address_t): partition_t;
begin
  if address = ADDRESSES - 1 then
    return 1;
  end;
  return 0;
end;

function bank_of(address: address_t): bank_t;
begin
  if address = 1 then
    return SECOND_BANK;
  end;
  return 0;
end;

function lane_source(lane: lane_t): source_t;
begin
  if lane = 0 then return LANE0; end;
  return LANE1;
end;

function port_source(port: port_t): source_t;
begin
  if port = 0 then return PORT0; end;
  return PORT1;
end;

function is_lane(source: source_t): boolean;
begin
  return source = LANE0 | source = LANE1;
end;

-- ORDER QUEUE
procedure push_order(partition: partition_t; source: source_t);
begin
  assert order[partition].count < ORDER_DEPTH "order queue overflow";
  order[partition].entry[order[partition].count] := source;
  order[partition].count := order[partition].count + 1;
end;

procedure remove_order(partition: partition_t; position: 0 .. ORDER_DEPTH - 1);
begin
  for i: 0 .. ORDER_DEPTH - 2 do
    if i >= position & i + 1 < order[partition].count then
      order[partition].entry[i] := order[partition].entry[i + 1];
    end;
  end;
  order[partition].count := order[partition].count - 1;
  undefine order[partition].entry[order[partition].count];
end;

-- The next line of a partition to enter its steering queue is the first order entry
-- from a lane that is not already in the queue.
function next_to_steer(partition: partition_t): source_t;
var
  seen: 0 .. ORDER_DEPTH;
begin
  seen := 0;
  for i: 0 .. ORDER_DEPTH - 1 do
    if i < order[partition].count then
      if is_lane(order[partition].entry[i]) then
        if seen = steering[partition].count then
          return order[partition].entry[i];
        end;
        seen := seen + 1;
      end;
    end;
  end;
  error "no order entry for a line in a landing FIFO";
  return LANE0;
end;

function first_read_position(partition: partition_t; source: source_t): 0 .. ORDER_DEPTH - 1;
begin
  for i: 0 .. ORDER_DEPTH - 1 do
    if i < order[partition].count then
      if order[partition].entry[i] = source then
        return i;
      end;
    end;
  end;
  error "no order entry for a read in a read queue";
  return 0;
end;

function first_read(partition: partition_t): source_t;
begin
  for i: 0 .. ORDER_DEPTH - 1 do
    if i < order[partition].count then
      if !is_lane(order[partition].entry[i]) then
        return order[partition].entry[i];
      end;
    end;
  end;
  return LANE0;
end;

-- PARTITION HELPERS
function free_slot_exists(): boolean;
begin
  return exists s: slot_t do slots[s].phase = SLOT_FREE end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !read_table[e].valid end;
end;

function mask_clear(s: slot_t): boolean;
begin
  return forall e: entry_t do !slots[s].mask[e] end;
end;

procedure push_south(event: south_event_t);
begin
  assert south_count < SOUTH_DEPTH "south channel overflow";
  south[south_count] := event;
  south_count := south_count + 1;
end;

procedure push_north(event: north_event_t);
begin
  assert north_count < NORTH_DEPTH "north channel overflow";
  north[north_count] := event;
  north_count := north_count + 1;
end;

procedure pop_south();
begin
  for i: 0 .. SOUTH_DEPTH - 2 do
    if i + 1 < south_count then
      south[i] := south[i + 1];
    end;
  end;
  south_count := south_count - 1;
  undefine south[south_count];
end;

procedure pop_north();
begin
  for i: 0 .. NORTH_DEPTH - 2 do
    if i + 1 < north_count then
      north[i] := north[i + 1];
    end;
  end;
  north_count := north_count - 1;
  undefine north[north_count];
end;

procedure pop_bank(bank: bank_t);
begin
  for i: 0 .. SLOTS - 2 do
    if i + 1 < bank_queue[bank].count then
      bank_queue[bank].entry[i] := bank_queue[bank].entry[i + 1];
    end;
  end;
  bank_queue[bank].count := bank_queue[bank].count - 1;
  undefine bank_queue[bank].entry[bank_queue[bank].count];
end;

-- CONTROLLER DRAM READ
procedure controller_read(r: read_t);
begin
  assert dram[reads[r].address] = reads[r].older
    "controller read does not see exactly the lines older than the read";
  reads[r].phase := READ_READY;
  undefine reads[r].slot;
end;

function quiescent(): boolean;
begin
  return landing[0].count = 0 & landing[1].count = 0
       & read_queue[0].count = 0 & read_queue[1].count = 0
       & steering[0].count = 0 & steering[1].count = 0
       & order[0].count = 0 & order[1].count = 0
       & south_count = 0 & north_count = 0
       & (forall s: slot_t do slots[s].phase = SLOT_FREE end)
       & (forall e: entry_t do !read_table[e].valid end)
       & (forall r: read_t do r >= reads_accepted | reads[r].phase = READ_RETURNED end);
end;

startstate "reset"
begin
  undefine lines;
  undefine reads;
  undefine landing;
  undefine read_queue;
  undefine order;
  undefine steering;
  undefine line_lane;
  undefine slots;
  undefine bank_queue;
  undefine read_table;
  undefine south;
  undefine north;

  lines_accepted := 0;
  reads_accepted := 0;
  for a: address_t do accepted[a] := 0; dram[a] := 0; end;
  for k: lane_t do
    lane_accepted[k] := 0;
    lane_handed[k] := 0;
    landing[k].count := 0;
  end;
  for k: port_t do read_queue[k].count := 0; end;
  for p: partition_t do
    order[p].count := 0;
    steering[p].count := 0;
  end;
  for s: slot_t do slots[s].phase := SLOT_FREE; end;
  for b: bank_t do bank_queue[b].count := 0; end;
  for e: entry_t do read_table[e].valid := false; end;
  credits := CREDIT_LIMIT;
  south_count := 0;
  north_count := 0;
  outstanding := 0;
  verdicts_seen := 0;
end;

-- ADAPTER
ruleset lane: lane_t; address: address_t; partial: boolean do
  rule "adapter sends line"
    lines_accepted < LINE_LIMIT & landing[lane].count < LANDING_DEPTH
    & (partition_of(address) = 0 | !partial)
  ==>
  var
    l: line_t;
  begin
    l := lines_accepted;
    accepted[address] := accepted[address] + 1;
    lines[l].address := address;
    lines[l].partial := partial;
    lines[l].sequence := accepted[address];
    if FAULT_READ_COUNT = 1 then
      line_lane[l] := lane;
    end;
    landing[lane].entry[landing[lane].count] := l;
    landing[lane].count := landing[lane].count + 1;
    push_order(partition_of(address), lane_source(lane));
    if FAULT_READ_COUNT = 1 then
      lane_accepted[lane] := lane_accepted[lane] + 1;
    end;
    lines_accepted := lines_accepted + 1;
  end;
end;

ruleset port: port_t; address: address_t do
  rule "adapter sends read"
    reads_accepted < READ_LIMIT & read_queue[port].count < READ_QUEUE_DEPTH
    & partition_of(address) = 0
  ==>
  var
    r: read_t;
  begin
    r := reads_accepted;
    reads[r].address := address;
    reads[r].older := accepted[address];
    reads[r].phase := READ_TOP;
    undefine reads[r].slot;
    for k: lane_t do
      if FAULT_READ_COUNT = 1 then
        reads[r].lane_lines[k] := lane_accepted[k];
      else
        undefine reads[r].lane_lines[k];
      end;
    end;
    read_queue[port].entry[read_queue[port].count] := r;
    read_queue[port].count := read_queue[port].count + 1;
    push_order(0, port_source(port));
    reads_accepted := reads_accepted + 1;
  end;
end;

-- TOP STEERING
ruleset lane: lane_t do
  rule "top steers line"
    landing[lane].count > 0
    & steering[partition_of(lines[landing[lane].entry[0]].address)].count < STEER_DEPTH
    & (FAULT_LANE_ORDER = 1
       | next_to_steer(partition_of(lines[landing[lane].entry[0]].address)) = lane_source(lane))
  ==>
  var
    l: line_t;
    p: partition_t;
  begin
    l := landing[lane].entry[0];
    p := partition_of(lines[l].address);
    steering[p].entry[steering[p].count] := l;
    steering[p].count := steering[p].count + 1;
    if landing[lane].count = 2 then
      landing[lane].entry[0] := landing[lane].entry[1];
    end;
    landing[lane].count := landing[lane].count - 1;
    undefine landing[lane].entry[landing[lane].count];
  end;
end;

-- A line leaves the top when every older request to its partition has left.
ruleset p: partition_t do
  rule "top hands over line"
    steering[p].count > 0 & order[p].count > 0 & is_lane(order[p].entry[0])
    & (p = 1 | free_slot_exists())
  ==>
  var
    l: line_t;
    s: slot_t;
    found: boolean;
  begin
    l := steering[p].entry[0];
    for i: 0 .. STEER_DEPTH - 2 do
      if i + 1 < steering[p].count then
        steering[p].entry[i] := steering[p].entry[i + 1];
      end;
    end;
    steering[p].count := steering[p].count - 1;
    undefine steering[p].entry[steering[p].count];
    remove_order(p, 0);
    if FAULT_READ_COUNT = 1 then
      lane_handed[line_lane[l]] := lane_handed[line_lane[l]] + 1;
      undefine line_lane[l];
    end;

    -- partition 1 only takes lines, so a line there just leaves
    if p = 1 then
      undefine lines[l];
    else
      found := false;
      for i: slot_t do
        if !found & slots[i].phase = SLOT_FREE then
          s := i;
          found := true;
        end;
      end;
      slots[s].phase := SLOT_QUEUED;
      slots[s].line := l;
      undefine slots[s].fetched;
      for e: entry_t do
        slots[s].mask[e] := read_table[e].valid
                          & read_table[e].address = lines[l].address;
      end;
      alias queue: bank_queue[bank_of(lines[l].address)] do
        queue.entry[queue.count] := s;
        queue.count := queue.count + 1;
      end;
    end;
  end;
end;

-- A read leaves the top at the head of its partition's order, or with FAULT_READ_COUNT
-- once per-lane counts of lines handed over reach the counts taken at its acceptance.
ruleset port: port_t do
  rule "top hands over read"
    read_queue[port].count > 0 & free_entry_exists()
    & (FAULT_READ_COUNT = 0 & order[0].count > 0 & order[0].entry[0] = port_source(port)
       | FAULT_READ_COUNT = 1 & first_read(0) = port_source(port)
         & (forall k: lane_t do
              lane_handed[k] >= reads[read_queue[port].entry[0]].lane_lines[k] end))
  ==>
  var
    r: read_t;
    e: entry_t;
    found: boolean;
    hit: boolean;
    named: slot_t;
    bank: bank_t;
    event: south_event_t;
  begin
    r := read_queue[port].entry[0];
    read_queue[port].count := 0;
    undefine read_queue[port].entry[0];
    remove_order(0, first_read_position(0, port_source(port)));

    -- verdict from the pending lines of the bank, oldest first
    bank := bank_of(reads[r].address);
    hit := false;
    for i: slot_t do
      if i < bank_queue[bank].count then
        if lines[slots[bank_queue[bank].entry[i]].line].address = reads[r].address then
          if !hit | FAULT_OLDEST_SLOT = 0 then
            named := bank_queue[bank].entry[i];
          end;
          hit := true;
        end;
      end;
    end;
    undefine event;
    event.kind := VERDICT;
    event.read := r;
    event.hit := hit;
    if hit then
      event.slot := named;
    else
      event.slot := 0;
    end;
    push_south(event);

    found := false;
    for i: entry_t do
      if !found & !read_table[i].valid then
        e := i;
        found := true;
      end;
    end;
    read_table[e].valid := true;
    read_table[e].read := r;
    read_table[e].address := reads[r].address;
    reads[r].phase := READ_PARTITION;
  end;
end;

-- PARTITION DRAIN AND FETCH
ruleset bank: bank_t do
  rule "partition sends fetch"
    bank_queue[bank].count > 0 & credits > 0
    & slots[bank_queue[bank].entry[0]].phase = SLOT_QUEUED
    & lines[slots[bank_queue[bank].entry[0]].line].partial
  ==>
  var
    event: south_event_t;
  begin
    undefine event;
    event.kind := FETCH;
    event.slot := bank_queue[bank].entry[0];
    event.line := slots[bank_queue[bank].entry[0]].line;
    push_south(event);
    slots[bank_queue[bank].entry[0]].phase := SLOT_FETCHING;
    credits := credits - 1;
    outstanding := outstanding + 1;
  end;

  rule "partition sends drain"
    bank_queue[bank].count > 0 & credits > 0
    & (slots[bank_queue[bank].entry[0]].phase = SLOT_FULL
       | slots[bank_queue[bank].entry[0]].phase = SLOT_QUEUED
         & !lines[slots[bank_queue[bank].entry[0]].line].partial)
    & mask_clear(bank_queue[bank].entry[0])
  ==>
  var
    s: slot_t;
    event: south_event_t;
  begin
    s := bank_queue[bank].entry[0];
    undefine event;
    event.kind := DRAIN;
    event.slot := s;
    event.line := slots[s].line;
    if lines[slots[s].line].partial then
      event.fetched := slots[s].fetched;
    end;
    push_south(event);
    pop_bank(bank);
    undefine slots[s];
    slots[s].phase := SLOT_FREE;
    credits := credits - 1;
    outstanding := outstanding + 1;
  end;
end;

-- PARTITION RETURNS
rule "partition takes return"
  north_count > 0
==>
var
  found: boolean;
begin
  alias event: north[0] do
    if event.kind = READ_RETURN then
      found := false;
      for e: entry_t do
        if read_table[e].valid then
          if read_table[e].read = event.read then
            found := true;
            undefine read_table[e];
            read_table[e].valid := false;
            for s: slot_t do
              if slots[s].phase != SLOT_FREE then
                slots[s].mask[e] := false;
              end;
            end;
          end;
        end;
      end;
      assert found "read return for no pending read";
    else
      assert slots[event.slot].phase = SLOT_FETCHING "fetch return for a slot that is not fetching";
      slots[event.slot].phase := SLOT_FULL;
      slots[event.slot].fetched := event.data;
    end;
  end;
  pop_north();
end;

-- CONTROLLER
rule "controller takes event"
  south_count > 0
==>
var
  reply: north_event_t;
begin
  alias event: south[0] do
    switch event.kind
    case VERDICT:
      assert reads[event.read].phase = READ_PARTITION "verdict for a read that is not pending";
      assert event.read = verdicts_seen "verdicts out of acceptance order";
      verdicts_seen := verdicts_seen + 1;
      if event.hit then
        reads[event.read].phase := READ_WAITING;
        reads[event.read].slot := event.slot;
      else
        controller_read(event.read);
      end;

    case FETCH:
      assert outstanding > 0 "fetch without a credit";
      outstanding := outstanding - 1;
      credits := credits + 1;
      undefine reply;
      reply.kind := FETCH_RETURN;
      reply.slot := event.slot;
      reply.data := dram[lines[event.line].address];
      push_north(reply);

    case DRAIN:
      assert outstanding > 0 "drain without a credit";
      outstanding := outstanding - 1;
      credits := credits + 1;
      alias line: lines[event.line] do
        assert dram[line.address] + 1 = line.sequence "lines to one address drain out of order";
        if line.partial then
          assert event.fetched + 1 = line.sequence "partial line merged with stale DRAM data";
        end;
        dram[line.address] := line.sequence;
      end;
      undefine lines[event.line];
      for r: read_t do
        if r < reads_accepted then
          if reads[r].phase = READ_WAITING then
            if reads[r].slot = event.slot then
              controller_read(r);
            end;
          end;
        end;
      end;
    end;
  end;
  pop_south();
end;

ruleset r: read_t do
  rule "controller returns read"
    r < reads_accepted & reads[r].phase = READ_READY & north_count < NORTH_DEPTH
  ==>
  var
    reply: north_event_t;
  begin
    undefine reply;
    reply.kind := READ_RETURN;
    reply.read := r;
    push_north(reply);
    undefine reads[r];
    reads[r].phase := READ_RETURNED;
  end;
end;

-- The run ends here. The rule only keeps the final state from being reported as stuck.
rule "finished"
  lines_accepted = LINE_LIMIT & reads_accepted = READ_LIMIT & quiescent()
==>
begin
end;

-- PROPERTIES
invariant "drain credits"
  credits + outstanding = CREDIT_LIMIT;

-- Every rule moves a request on, so every run ends. A run that ends anywhere but in the
-- finished state is reported as a deadlock.

-- COLLISIONS REACHED
cover "verdict names the younger of two pending lines"
  south_count > 0 & south[0].kind = VERDICT & south[0].hit
  & exists s: slot_t do
      slots[s].phase != SLOT_FREE & s != south[0].slot
      & lines[slots[s].line].address = reads[south[0].read].address end;

cover "line waits for an older read"
  exists s: slot_t do slots[s].phase != SLOT_FREE & !mask_clear(s) end;

cover "read waits for a fetching line"
  exists r: read_t do r < reads_accepted & reads[r].phase = READ_WAITING
    & slots[reads[r].slot].phase = SLOT_FETCHING end;

cover "two lanes hold lines to one address"
  landing[0].count > 0 & landing[1].count > 0
  & lines[landing[0].entry[0]].address = lines[landing[1].entry[0]].address;

cover "line waits behind a line to the other partition"
  exists k: lane_t do
    landing[k].count = 2
    & partition_of(lines[landing[k].entry[0]].address)
      != partition_of(lines[landing[k].entry[1]].address) end;

cover "read waits for an older line in the top"
  order[0].count > 1 & is_lane(order[0].entry[0])
  & read_queue[0].count + read_queue[1].count > 0;
