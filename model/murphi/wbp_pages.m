const
  PAGES: 2;
  DIES: 2;
  SLOTS: 3;
  ENTRIES: 2;
  CODEWORDS: 2;
  QUEUE_DEPTH: 2;
  READ_AHEAD: 2;
  READBACK_SLOTS: 2;
  IN_FLIGHT: 2;
  LANES: 2;
  LINES: 4;

  -- set to false to issue a read request while an earlier write-back of the
  -- page still has codewords to send
  READ_AFTER_WRITE: true;

  -- set to true to raise in_ready for any OPEN slot of the page with room,
  -- not only for its newest slot
  READY_ANY_OPEN: false;

  -- set to false to end a write-back while a line of its page is still on
  -- its way to the directory
  END_AFTER_FLIGHT: true;

  -- set to false to free a slot at the end of its write-back, before the
  -- merge has read the page's last line from the store
  FREE_AFTER_STORE_READ: true;

type
  page_t: 0..PAGES-1;
  die_t: 0..DIES-1;
  slot_t: scalarset(SLOTS);
  rank_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  fill_t: 0..ENTRIES;
  offset_t: 0..CODEWORDS-1;
  ptr_t: 0..CODEWORDS;
  lane_t: 0..LANES-1;
  position_t: 0..READ_AHEAD;
  version_t: 0..LINES;
  budget_t: 0..LINES;

  slot_state: enum { FREE, OPEN, CLOSED, QUEUED, ACTIVE, DRAINING };
  writeback_state: enum { WB_NONE, WB_QUEUED, WB_REQUESTED, WB_ACTIVE };

  field_t: record
    valid: boolean;
    index: entry_t;
  end;

  slot_rec: record
    state: slot_state;
    page: page_t;
    rank: rank_t;
    fill: fill_t;
    count: 0..CODEWORDS;
    store: array [entry_t] of version_t;
    field: array [offset_t] of field_t;
  end;

  update_rec: record
    slot: slot_t;
    page: page_t;
    offset: offset_t;
    index: entry_t;
  end;

  die_queue_rec: record
    count: 0..QUEUE_DEPTH;
    page: array [0..QUEUE_DEPTH-1] of page_t;
  end;

  request_rec: record
    page: page_t;
    image: array [offset_t] of version_t;
    arrived: array [offset_t] of boolean;
  end;

  fetch_rec: record
    page: page_t;
    offset: offset_t;
    request: position_t;
    hit: boolean;
    slot: slot_t;
    index: entry_t;
  end;

  lane_rec: record
    queued: boolean;
    fetch: fetch_rec;
  end;

  progress_t: record
    intake: 0..2*LINES+1;
    fields: 0..7*IN_FLIGHT + 6*SLOTS*CODEWORDS;
    slots: 0..5*SLOTS;
    pages: 0..2*PAGES;
    pipeline: 0..(READ_AHEAD+3)*CODEWORDS + LANES;
  end;

var
  slot: array [slot_t] of slot_rec;
  writeback: array [page_t] of writeback_state;
  unsent: array [page_t] of 0..2;

  held: boolean;
  held_page: page_t;
  held_offset: offset_t;
  budget: budget_t;

  flight_count: 0..IN_FLIGHT;
  flight: array [0..IN_FLIGHT-1] of update_rec;

  die_queue: array [die_t] of die_queue_rec;

  request_count: 0..READ_AHEAD+1;
  request: array [position_t] of request_rec;
  readback_used: 0..READBACK_SLOTS;

  merging: boolean;
  merge_page: page_t;
  merge_next: ptr_t;
  merge_done: boolean;
  draining: boolean;

  lane: array [lane_t] of lane_rec;
  output_lane: lane_t;

  flash: array [page_t] of array [offset_t] of version_t;
  newest: array [page_t] of array [offset_t] of version_t;

function die_of(p: page_t): die_t;
begin
  return p % DIES;
end;

function lane_of(f: offset_t): lane_t;
begin
  return f % LANES;
end;

-- request of the ACTIVE page, behind the one of a write-back whose lanes
-- still read
function first_open(): position_t;
begin
  return draining ? 1 : 0;
end;

function used_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_free(): boolean;
begin
  return exists s: slot_t do slot[s].state = FREE end;
end;

function owned(s: slot_t; p: page_t): boolean;
begin
  return slot[s].state != FREE & slot[s].page = p;
end;

function is_newest(s: slot_t; p: page_t): boolean;
begin
  return owned(s, p) &
         forall t: slot_t do !owned(t, p) | slot[t].rank <= slot[s].rank end;
end;

function accepting(s: slot_t): boolean;
begin
  return slot[s].fill < ENTRIES &
         (slot[s].state = OPEN |
          (slot[s].state = ACTIVE & !(merging & merge_page = slot[s].page & merge_done)));
end;

-- the slot that takes the next line of page p without opening a new one
function target_exists(p: page_t): boolean;
begin
  return exists s: slot_t do is_newest(s, p) & accepting(s) end;
end;

function in_ready(p: page_t): boolean;
begin
  if has_free() then
    return true;
  end;
  if exists s: slot_t do
       is_newest(s, p) & accepting(s) & (slot[s].state = OPEN | draining)
     end then
    return true;
  end;
  if READY_ANY_OPEN then
    return exists s: slot_t do
      owned(s, p) & slot[s].state = OPEN & slot[s].fill < ENTRIES
    end;
  end;
  return false;
end;

function valid_fields(s: slot_t): 0..CODEWORDS;
var n: 0..CODEWORDS;
begin
  n := 0;
  for f: offset_t do
    if slot[s].field[f].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function page_in_flight(p: page_t): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do i < flight_count & flight[i].page = p end;
end;

function slot_in_flight(s: slot_t): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do i < flight_count & flight[i].slot = s end;
end;

procedure check_free(s: slot_t);
begin
  assert slot[s].count = 0 "slot freed with a valid directory field";
  assert !slot_in_flight(s) "slot freed while a line update for it is in flight";
  for f: offset_t do
    assert !slot[s].field[f].valid "slot freed with a valid directory field";
  end;
end;

procedure free_slot(s: slot_t);
var r: rank_t;
begin
  check_free(s);
  assert !exists l: lane_t do
            lane[l].queued & lane[l].fetch.hit & lane[l].fetch.slot = s
          end
    "slot freed before the merge has read its lines from the store";

  r := slot[s].rank;
  for t: slot_t do
    if slot[t].state != FREE & slot[t].rank > r then
      slot[t].rank := slot[t].rank - 1;
    end;
  end;

  slot[s].state := FREE;
  undefine slot[s].page;
  undefine slot[s].rank;
  undefine slot[s].fill;
  undefine slot[s].count;
  undefine slot[s].store;
  undefine slot[s].field;
end;

procedure close_page(p: page_t);
begin
  for s: slot_t do
    if owned(s, p) & slot[s].state = OPEN then
      slot[s].state := CLOSED;
    end;
  end;
end;

function open_slots(p: page_t): boolean;
begin
  return exists s: slot_t do owned(s, p) & slot[s].state = OPEN end;
end;

function oldest_open(p: page_t): boolean;
begin
  return exists s: slot_t do
    owned(s, p) & slot[s].state = OPEN &
    forall t: slot_t do
      slot[t].state != OPEN | slot[t].rank >= slot[s].rank
    end
  end;
end;

function quiet(): boolean;
begin
  return !held & flight_count = 0 & request_count = 0 &
         !merging & !draining &
         (forall l: lane_t do !lane[l].queued end) &
         (forall d: die_t do die_queue[d].count = 0 end) &
         (forall s: slot_t do slot[s].state = FREE | slot[s].state = OPEN end);
end;

function drained(): boolean;
begin
  return quiet() & forall s: slot_t do slot[s].state = FREE end;
end;

-- newest line of (p, f) still waiting in a slot, or 0
function pending_version(p: page_t; f: offset_t): version_t;
var best: version_t;
var best_rank: rank_t;
var found: boolean;
begin
  found := false;
  best := 0;
  undefine best_rank;
  for s: slot_t do
    if owned(s, p) & slot[s].field[f].valid then
      if !found | slot[s].rank > best_rank then
        found := true;
        best_rank := slot[s].rank;
        best := slot[s].store[slot[s].field[f].index];
      end;
    end;
  end;
  return best;
end;

-- progress measure
-- every rule except at rest must lower this tuple in lexicographic order.
-- the state graph then has no cycle, and the stuck-state check of the
-- verifier also rules out a livelock.

function field_weight(s: slot_t; f: offset_t): 0..7;
begin
  if !slot[s].field[f].valid then
    return 0;
  end;
  switch slot[s].state
  case OPEN:
    return 5;
  case CLOSED:
    return 4;
  case QUEUED:
    return 3;
  case ACTIVE:
    if merge_done | f < merge_next then
      return 6;
    end;
    return 1;
  else
    return 6;
  end;
end;

function progress(): progress_t;
var m: progress_t;
begin
  m.intake := 2 * budget + (held ? 0 : 1);

  m.fields := 7 * flight_count;
  m.slots := 0;
  for s: slot_t do
    if slot[s].state != FREE then
      for f: offset_t do
        m.fields := m.fields + field_weight(s, f);
      end;
    end;
    switch slot[s].state
    case OPEN:
      m.slots := m.slots + 5;
    case CLOSED:
      m.slots := m.slots + 4;
    case QUEUED:
      m.slots := m.slots + 3;
    case ACTIVE:
      m.slots := m.slots + 2;
    case DRAINING:
      m.slots := m.slots + 1;
    end;
  end;

  m.pages := 0;
  for p: page_t do
    if writeback[p] = WB_QUEUED then
      m.pages := m.pages + 2;
    elsif writeback[p] = WB_REQUESTED then
      m.pages := m.pages + 1;
    end;
  end;

  m.pipeline := 0;
  for l: lane_t do
    if lane[l].queued then
      m.pipeline := m.pipeline + 1;
    end;
  end;
  for i: position_t do
    if i < request_count then
      for f: offset_t do
        if !request[i].arrived[f] then
          m.pipeline := m.pipeline + 1;
        end;
      end;
    end;
  end;
  if merging & !merge_done then
    m.pipeline := m.pipeline + 2 * (CODEWORDS - merge_next);
  end;
  return m;
end;

procedure check_progress(before: progress_t);
var after: progress_t;
begin
  after := progress();
  if after.intake != before.intake then
    assert after.intake < before.intake "no progress";
  elsif after.fields != before.fields then
    assert after.fields < before.fields "no progress";
  elsif after.slots != before.slots then
    assert after.slots < before.slots "no progress";
  elsif after.pages != before.pages then
    assert after.pages < before.pages "no progress";
  else
    assert after.pipeline < before.pipeline "no progress";
  end;
end;

startstate
begin
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].page;
    undefine slot[s].rank;
    undefine slot[s].fill;
    undefine slot[s].count;
    undefine slot[s].store;
    undefine slot[s].field;
  end;

  for p: page_t do
    writeback[p] := WB_NONE;
    unsent[p] := 0;
    for f: offset_t do
      flash[p][f] := 0;
      newest[p][f] := 0;
    end;
  end;

  held := false;
  undefine held_page;
  undefine held_offset;
  budget := LINES;

  flight_count := 0;
  undefine flight;

  for d: die_t do
    die_queue[d].count := 0;
    undefine die_queue[d].page;
  end;

  request_count := 0;
  undefine request;
  readback_used := 0;

  merging := false;
  undefine merge_page;
  undefine merge_next;
  merge_done := false;
  draining := false;

  for l: lane_t do
    lane[l].queued := false;
    undefine lane[l].fetch;
  end;
  output_lane := 0;
end;

-- line intake

ruleset p: page_t; f: offset_t do
  rule "line offered"
    !held & budget > 0
  ==>
  var before: progress_t;
  begin
    before := progress();

    held := true;
    held_page := p;
    held_offset := f;

    check_progress(before);
  end;
end;

ruleset s: slot_t do
  rule "line accepted"
    held & flight_count < IN_FLIGHT & in_ready(held_page) &
    (is_newest(s, held_page) & accepting(s) |
     !target_exists(held_page) & slot[s].state = FREE)
  ==>
  var before: progress_t;
  var p: page_t;
  var index: entry_t;
  begin
    before := progress();

    cover "ACTIVE slot takes a line while the lanes read the page before"
      slot[s].state = ACTIVE & draining & !has_free();

    p := held_page;
    if slot[s].state = FREE then
      slot[s].page := p;
      slot[s].rank := used_slots();
      slot[s].fill := 0;
      slot[s].count := 0;
      for f: offset_t do
        slot[s].field[f].valid := false;
      end;
      if merging & merge_page = p & !merge_done then
        slot[s].state := ACTIVE;
      else
        slot[s].state := OPEN;
      end;
    end;

    newest[p][held_offset] := newest[p][held_offset] + 1;
    index := slot[s].fill;
    slot[s].store[index] := newest[p][held_offset];
    slot[s].fill := slot[s].fill + 1;

    flight[flight_count].slot := s;
    flight[flight_count].page := p;
    flight[flight_count].offset := held_offset;
    flight[flight_count].index := index;
    flight_count := flight_count + 1;

    budget := budget - 1;
    held := false;
    undefine held_page;
    undefine held_offset;

    check_progress(before);
  end;
end;

rule "line without a slot"
  held & flight_count < IN_FLIGHT & in_ready(held_page) &
  !target_exists(held_page) & !has_free()
==>
begin
  error "accepted line finds neither a slot with room nor a FREE slot";
end;

rule "directory update"
  flight_count > 0
==>
var before: progress_t;
var u: update_rec;
begin
  before := progress();

  u := flight[0];
  for i: 0..IN_FLIGHT-2 do
    if i + 1 < flight_count then
      flight[i] := flight[i+1];
    else
      undefine flight[i];
    end;
  end;
  undefine flight[IN_FLIGHT-1];
  flight_count := flight_count - 1;

  if slot[u.slot].state = FREE | slot[u.slot].page != u.page then
    error "directory update for a slot that the page does not own";
  end;
  if !slot[u.slot].field[u.offset].valid then
    slot[u.slot].count := slot[u.slot].count + 1;
  end;
  slot[u.slot].field[u.offset].valid := true;
  slot[u.slot].field[u.offset].index := u.index;

  check_progress(before);
end;

-- page close

ruleset p: page_t do
  rule "idle or flush close"
    open_slots(p)
  ==>
  var before: progress_t;
  begin
    before := progress();

    close_page(p);

    check_progress(before);
  end;

  rule "close oldest page"
    held & !in_ready(held_page) & !has_free() & oldest_open(p)
  ==>
  var before: progress_t;
  begin
    before := progress();

    close_page(p);

    check_progress(before);
  end;

  rule "page queued"
    writeback[p] = WB_NONE &
    die_queue[die_of(p)].count < QUEUE_DEPTH &
    exists s: slot_t do owned(s, p) & slot[s].state = CLOSED end
  ==>
  var before: progress_t;
  var d: die_t;
  begin
    before := progress();

    d := die_of(p);
    die_queue[d].page[die_queue[d].count] := p;
    die_queue[d].count := die_queue[d].count + 1;
    writeback[p] := WB_QUEUED;
    for s: slot_t do
      if owned(s, p) & slot[s].state = CLOSED then
        slot[s].state := QUEUED;
      end;
    end;

    check_progress(before);
  end;
end;

-- read requests and read-back

ruleset d: die_t do
  rule "read request"
    die_queue[d].count > 0 & request_count - first_open() < READ_AHEAD &
    (!READ_AFTER_WRITE | unsent[die_queue[d].page[0]] = 0)
  ==>
  var before: progress_t;
  var p: page_t;
  begin
    before := progress();

    p := die_queue[d].page[0];
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < die_queue[d].count then
        die_queue[d].page[i] := die_queue[d].page[i+1];
      else
        undefine die_queue[d].page[i];
      end;
    end;
    undefine die_queue[d].page[QUEUE_DEPTH-1];
    die_queue[d].count := die_queue[d].count - 1;

    if writeback[p] != WB_QUEUED then
      error "read request for a page that is not queued";
    end;
    writeback[p] := WB_REQUESTED;

    request[request_count].page := p;
    for f: offset_t do
      request[request_count].image[f] := flash[p][f];
      request[request_count].arrived[f] := false;
    end;
    request_count := request_count + 1;

    check_progress(before);
  end;
end;

ruleset i: position_t; f: offset_t do
  rule "read-back codeword"
    i < request_count & readback_used < READBACK_SLOTS &
    !request[i].arrived[f] &
    forall j: position_t do
      j >= i | forall g: offset_t do request[j].arrived[g] end
    end
  ==>
  var before: progress_t;
  begin
    before := progress();

    request[i].arrived[f] := true;
    readback_used := readback_used + 1;

    check_progress(before);
  end;
end;

-- merge

function page_fetching(i: position_t): boolean;
begin
  return exists l: lane_t do lane[l].queued & lane[l].fetch.request = i end;
end;

procedure drop_first_request();
begin
  for i: 0..READ_AHEAD-1 do
    if i + 1 < request_count then
      request[i] := request[i+1];
    else
      undefine request[i];
    end;
  end;
  undefine request[READ_AHEAD];
  request_count := request_count - 1;

  for l: lane_t do
    if lane[l].queued then
      lane[l].fetch.request := lane[l].fetch.request - 1;
    end;
  end;
end;

rule "write-back start"
  !merging & request_count > first_open()
==>
var before: progress_t;
var p: page_t;
begin
  before := progress();

  p := request[first_open()].page;
  if writeback[p] != WB_REQUESTED then
    error "write-back start for a page that was not requested";
  end;
  cover "write-back starts while the lanes still read the page before" draining;

  writeback[p] := WB_ACTIVE;
  unsent[p] := unsent[p] + 1;
  merging := true;
  merge_page := p;
  merge_next := 0;
  merge_done := false;
  for s: slot_t do
    if owned(s, p) & slot[s].state != DRAINING then
      slot[s].state := ACTIVE;
    end;
  end;

  check_progress(before);
end;

-- each lane queues the lines of its own codewords and takes up the next
-- page only after its last line of the page before
rule "merge directory read"
  merging & !merge_done & !lane[lane_of(merge_next)].queued
==>
var before: progress_t;
var f: offset_t;
var l: lane_t;
var found: boolean;
var best: slot_t;
begin
  before := progress();

  f := merge_next;
  l := lane_of(f);
  found := false;
  undefine best;
  for s: slot_t do
    if owned(s, merge_page) & slot[s].field[f].valid then
      if !found | slot[s].rank > slot[best].rank then
        found := true;
        best := s;
      end;
    end;
  end;

  cover "merge read over two slots of the page"
    exists s: slot_t do exists t: slot_t do
      s != t & owned(s, merge_page) & owned(t, merge_page)
    end end;

  lane[l].queued := true;
  lane[l].fetch.page := merge_page;
  lane[l].fetch.offset := f;
  lane[l].fetch.request := first_open();
  lane[l].fetch.hit := found;
  if found then
    lane[l].fetch.slot := best;
    lane[l].fetch.index := slot[best].field[f].index;
  else
    undefine lane[l].fetch.slot;
    undefine lane[l].fetch.index;
  end;

  for s: slot_t do
    if owned(s, merge_page) & slot[s].field[f].valid then
      slot[s].field[f].valid := false;
      undefine slot[s].field[f].index;
      slot[s].count := slot[s].count - 1;
    end;
  end;

  if merge_next = CODEWORDS - 1 then
    merge_done := true;
    undefine merge_next;
  else
    merge_next := merge_next + 1;
  end;

  check_progress(before);
end;

-- the write-back ends after its last directory read, while its lanes may still
-- have to read lines from the store and the read-back buffer
rule "write-back end"
  merging & merge_done & (!END_AFTER_FLIGHT | !page_in_flight(merge_page))
==>
var before: progress_t;
var p: page_t;
var fetching: boolean;
begin
  before := progress();

  assert !draining "write-back ends while the lanes still read the page before";
  p := merge_page;
  fetching := page_fetching(0);
  for s: slot_t do
    if owned(s, p) & slot[s].state = ACTIVE then
      if slot[s].count > 0 then
        cover "late line returns its slot to OPEN" true;
        slot[s].state := OPEN;
      elsif FREE_AFTER_STORE_READ & fetching then
        check_free(s);
        slot[s].state := DRAINING;
      else
        free_slot(s);
      end;
    end;
  end;

  writeback[p] := WB_NONE;
  merging := false;
  undefine merge_page;
  merge_done := false;

  if fetching then
    draining := true;
  else
    drop_first_request();
  end;

  check_progress(before);
end;

-- codeword output

-- a lane reads its line from the store or the read-back buffer in the step
-- that sends its codeword, in codeword order. the RTL reads earlier, but a
-- held slot never rewrites an entry, so only the release of the slot and of
-- the buffer slot comes later here.
rule "codeword accepted"
  lane[output_lane].queued &
  request[lane[output_lane].fetch.request].arrived[lane[output_lane].fetch.offset]
==>
var before: progress_t;
var u: fetch_rec;
var version: version_t;
begin
  before := progress();

  u := lane[output_lane].fetch;
  lane[output_lane].queued := false;
  undefine lane[output_lane].fetch;
  output_lane := (output_lane + 1) % LANES;
  if u.hit then
    version := slot[u.slot].store[u.index];
  else
    version := request[u.request].image[u.offset];
  end;
  readback_used := readback_used - 1;

  -- last store read of an ended write-back
  if draining & !page_fetching(0) then
    cover "slot waits for the last store read"
      exists s: slot_t do slot[s].state = DRAINING end;
    for s: slot_t do
      if slot[s].state = DRAINING then
        free_slot(s);
      end;
    end;
    draining := false;
    drop_first_request();
  end;

  if version < flash[u.page][u.offset] then
    error "flash line overwritten by an older version";
  end;
  flash[u.page][u.offset] := version;

  if u.offset = CODEWORDS - 1 then
    if unsent[u.page] = 0 then
      error "page_sent for a page without a write-back";
    end;
    unsent[u.page] := unsent[u.page] - 1;
  end;

  check_progress(before);
end;

rule "at rest"
  budget = 0 & drained()
==>
begin
end;

-- properties

invariant "slot ranks are distinct"
  forall s: slot_t do forall t: slot_t do
    s = t | slot[s].state = FREE | slot[t].state = FREE |
    slot[s].rank != slot[t].rank
  end end;

invariant "valid count matches the fields"
  forall s: slot_t do
    slot[s].state = FREE | slot[s].count = valid_fields(s)
  end;

invariant "one write-back a page"
  forall p: page_t do
    writeback[p] != WB_NONE |
    forall s: slot_t do !owned(s, p) | slot[s].state != QUEUED & slot[s].state != ACTIVE end
  end;

invariant "newest line reaches flash or waits in a slot"
  !quiet() |
  forall p: page_t do forall f: offset_t do
    flash[p][f] = newest[p][f] | pending_version(p, f) = newest[p][f]
  end end;

cover "two pages requested ahead"
  request_count = READ_AHEAD;

cover "page queued again while its codewords are unsent"
  exists p: page_t do writeback[p] = WB_QUEUED & unsent[p] > 0 end;
