const
  PAGES: 2;
  SLOTS: 2;
  WORDS: 2;
  ENTRIES: 2;
  LINES: 5;
  RESETS: 1;

  MERGE_SLOT_0: 0;
  INTAKE_READ: 1;
  MERGE_SLOT_2: 2;
  INTAKE_WRITE: 3;

  -- an intake write in the cycle after a merge read of the same word is
  -- forwarded into the merge's read register
  FORWARD_INTAKE_TO_MERGE: true;

  -- a merge clear in the cycle after an intake read of the same word is
  -- forwarded into the intake's read register
  FORWARD_CLEAR_TO_INTAKE: true;

  -- set to true to raise in_ready for a line whose page's newest slot is
  -- ACTIVE with room at any time, not only while the write-back before it
  -- waits for its last store read
  READY_ON_ACTIVE: false;

  -- set to false to let the merge make its last directory read while the
  -- write-back before it still waits for its last store read
  LAST_READ_AFTER_DRAIN: true;

  -- set to true to end a write-back only when no line of its page at all
  -- is in flight, not only no line bound for its ACTIVE slots
  END_WAITS_FOR_PAGE: false;

  -- the slot tracker seals a write-back on the registered last read and
  -- then waits eight cycles, so the end falls ten cycles after that read
  END_DELAY: 10;

type
  page_t: 0..PAGES-1;
  slot_t: scalarset(SLOTS);
  rank_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  pointer_t: 0..WORDS;
  entry_t: 0..ENTRIES-1;
  fill_t: 0..ENTRIES;
  phase_t: 0..3;
  age_t: 0..6;

  slot_state: enum { FREE, OPEN, ACTIVE, DRAINING };

  field_t: record
    valid: boolean;
    index: entry_t;
  end;

  word_rec: array [slot_t] of field_t;

  slot_rec: record
    state: slot_state;
    page: page_t;
    rank: rank_t;
    fill: fill_t;
    count: 0..WORDS;
  end;

  line_rec: record
    stage: 0..4;
    page: page_t;
    word: word_t;
    slot: slot_t;
    index: entry_t;
    data: word_rec;
  end;

  merge_read_rec: record
    stage: 0..2;
    word: word_t;
    data: word_rec;
    due: array [slot_t] of boolean;
    due_index: array [slot_t] of entry_t;
  end;

  ghost_rec: record
    live: boolean;
    index: entry_t;
    age: age_t;
  end;

var
  phase: phase_t;
  sweeping: boolean;
  sweep_word: word_t;
  resets: 0..RESETS;
  budget: 0..LINES;

  directory: array [word_t] of word_rec;
  expected: array [word_t] of word_rec;

  slot: array [slot_t] of slot_rec;

  held: boolean;
  held_page: page_t;
  held_word: word_t;
  ready: boolean;

  line_busy: boolean;
  line: line_rec;

  merging: boolean;
  merge_page: page_t;
  merge_next: pointer_t;
  last_read: boolean;
  merge_read_busy: boolean;
  merge_read: merge_read_rec;
  seal_wait: 0..END_DELAY;
  drain_wait: boolean;

  ghost: array [slot_t] of array [word_t] of ghost_rec;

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
         (slot[s].state = OPEN | slot[s].state = ACTIVE & !last_read);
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

function valid_fields(s: slot_t): 0..WORDS;
var n: 0..WORDS;
begin
  n := 0;
  for w: word_t do
    if directory[w][s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a line still to be written into one of the page's ACTIVE slots
function bound_for_active(p: page_t): boolean;
begin
  if !line_busy | line.page != p then
    return false;
  end;
  if END_WAITS_FOR_PAGE then
    return true;
  end;
  return line.stage >= 2 & slot[line.slot].state = ACTIVE;
end;

procedure reset_core();
begin
  phase := 0;
  sweeping := true;
  sweep_word := 0;

  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].page;
    undefine slot[s].rank;
    undefine slot[s].fill;
    undefine slot[s].count;
    for w: word_t do
      ghost[s][w].live := false;
      undefine ghost[s][w].index;
      undefine ghost[s][w].age;
    end;
  end;

  held := false;
  undefine held_page;
  undefine held_word;
  ready := false;

  line_busy := false;
  undefine line;

  merging := false;
  undefine merge_page;
  undefine merge_next;
  last_read := false;
  merge_read_busy := false;
  undefine merge_read;
  undefine seal_wait;
  drain_wait := false;
end;

procedure check_free(s: slot_t);
begin
  assert slot[s].count = 0 "slot freed with a valid field";
  assert valid_fields(s) = 0 "slot freed with a valid field";
  assert !(line_busy & line.stage >= 2 & line.slot = s)
    "slot freed while a line update for it is in flight";
end;

procedure free_slot(s: slot_t);
var r: rank_t;
begin
  check_free(s);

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
  for f: word_t do
    ghost[s][f].live := false;
    undefine ghost[s][f].index;
    undefine ghost[s][f].age;
  end;
end;

startstate
begin
  reset_core();
  resets := RESETS;
  budget := LINES;
  undefine directory;
  undefine expected;
end;

function newest_open(p: page_t): boolean;
begin
  return exists s: slot_t do
    is_newest(s, p) & slot[s].fill < ENTRIES &
    (slot[s].state = OPEN |
     slot[s].state = ACTIVE & !last_read & (drain_wait | READY_ON_ACTIVE))
  end;
end;

-- a page is requested again only after its earlier codewords have left,
-- which is after the last store read of that write-back
function may_start(p: page_t): boolean;
begin
  return (exists s: slot_t do owned(s, p) & slot[s].state = OPEN end) &
         !(exists s: slot_t do owned(s, p) & slot[s].state = DRAINING end);
end;

-- one clock cycle

ruleset offer: 0..PAGES; offer_word: word_t; go: boolean; start: 0..PAGES;
        drained: boolean do
  rule "clock"
    (offer = PAGES | !held & budget > 0) &
    (offer < PAGES | offer_word = 0) &
    (start = PAGES | !merging & !sweeping & may_start(start)) &
    (!go | merging & !last_read & !sweeping &
           (phase = MERGE_SLOT_0 | phase = MERGE_SLOT_2) &
           (!merge_read_busy | merge_read.stage = 2) &
           (!LAST_READ_AFTER_DRAIN | merge_next < WORDS - 1 | !drain_wait)) &
    (!drained | drain_wait)
  ==>
  var ready_next: boolean;
  var end_now: boolean;
  var w: word_t;
  var data: word_rec;
  var found: boolean;
  var best: slot_t;
  var cleared: boolean;
  var target: slot_t;
  var placed: boolean;
  begin
    -- decisions taken from registered state
    ready_next := phase = MERGE_SLOT_2 & !sweeping &
                  ((exists s: slot_t do slot[s].state = FREE end) |
                   held & newest_open(held_page));
    end_now := merging & last_read & seal_wait = 0 & !bound_for_active(merge_page);

    cover "ACTIVE slot raises in_ready while the page before drains"
      ready_next & drain_wait &
      !(exists s: slot_t do slot[s].state = FREE end) &
      !(exists s: slot_t do is_newest(s, held_page) & slot[s].state = OPEN end);

    -- new line on the port
    if offer < PAGES then
      held := true;
      held_page := offer;
      held_word := offer_word;
    end;

    -- slot tracker places the line accepted in the previous cycle
    if line_busy & line.stage = 1 then
      placed := false;
      undefine target;
      for s: slot_t do
        if is_newest(s, line.page) & accepting(s) then
          placed := true;
          target := s;
        end;
      end;
      if !placed then
        for s: slot_t do
          if !placed & slot[s].state = FREE then
            placed := true;
            target := s;
            slot[s].page := line.page;
            slot[s].rank := used_slots();
            slot[s].fill := 0;
            slot[s].count := 0;
            if merging & merge_page = line.page & !last_read then
              slot[s].state := ACTIVE;
            else
              slot[s].state := OPEN;
            end;
          end;
        end;
      end;
      if !placed then
        error "accepted line finds neither a slot with room nor a FREE slot";
      end;
      line.slot := target;
      line.index := slot[target].fill;
      slot[target].fill := slot[target].fill + 1;
      ghost[target][line.word].live := true;
      ghost[target][line.word].index := line.index;
      ghost[target][line.word].age := 1;
    end;

    -- clearing sweep
    if sweeping then
      for s: slot_t do
        directory[sweep_word][s].valid := false;
        undefine directory[sweep_word][s].index;
      end;
      expected[sweep_word] := directory[sweep_word];
      if sweep_word = WORDS - 1 then
        sweeping := false;
        undefine sweep_word;
      else
        sweep_word := sweep_word + 1;
      end;

    -- merge slot
    elsif phase = MERGE_SLOT_0 | phase = MERGE_SLOT_2 then
      cleared := false;
      if merge_read_busy & merge_read.stage = 2 then
        w := merge_read.word;
        data := merge_read.data;

        found := false;
        undefine best;
        for s: slot_t do
          if owned(s, merge_page) then
            cover "merge read checks an older line" merge_read.due[s];
            if merge_read.due[s] then
              assert data[s].valid & data[s].index = merge_read.due_index[s]
                "line accepted six cycles before the merge read is not visible";
            end;
            if data[s].valid then
              if !found | slot[s].rank > slot[best].rank then
                found := true;
                best := s;
              end;
            end;
          end;
        end;

        -- clear every field of the page in this word
        if found then
          for s: slot_t do
            if owned(s, merge_page) & data[s].valid then
              if expected[w][s].valid & expected[w][s].index = data[s].index then
                expected[w][s].valid := false;
                undefine expected[w][s].index;
              end;
              if ghost[s][w].live & ghost[s][w].index = data[s].index then
                ghost[s][w].live := false;
                undefine ghost[s][w].index;
                undefine ghost[s][w].age;
              end;
              data[s].valid := false;
              undefine data[s].index;
              slot[s].count := slot[s].count - 1;
            end;
          end;
          directory[w] := data;
          cleared := true;

          if FORWARD_CLEAR_TO_INTAKE & line_busy & line.stage = 3 & line.word = w then
            cover "clear forwarded to the intake" true;
            line.data := data;
          end;
        end;

        merge_read_busy := false;
        undefine merge_read;
      end;

      if !cleared & go then
        w := merge_next;
        merge_read_busy := true;
        merge_read.stage := 0;
        merge_read.word := w;
        merge_read.data := directory[w];
        for s: slot_t do
          merge_read.due[s] := ghost[s][w].live & ghost[s][w].age >= 6;
          if merge_read.due[s] then
            merge_read.due_index[s] := ghost[s][w].index;
          else
            undefine merge_read.due_index[s];
          end;
        end;
        if merge_next = WORDS - 1 then
          last_read := true;
          seal_wait := END_DELAY;
          undefine merge_next;
        else
          merge_next := merge_next + 1;
        end;
      end;

    -- intake read
    elsif phase = INTAKE_READ then
      if line_busy then
        assert line.stage = 2 "intake read out of schedule";
        line.data := directory[line.word];
      end;

    -- intake write
    else
      if line_busy then
        assert line.stage = 4 "intake write out of schedule";
        if slot[line.slot].state = FREE | slot[line.slot].page != line.page then
          error "directory write for a slot that the page does not own";
        end;
        w := line.word;
        data := line.data;
        if !data[line.slot].valid then
          slot[line.slot].count := slot[line.slot].count + 1;
        end;
        data[line.slot].valid := true;
        data[line.slot].index := line.index;
        directory[w] := data;
        expected[w][line.slot] := data[line.slot];

        if FORWARD_INTAKE_TO_MERGE & merge_read_busy & merge_read.stage = 1 & merge_read.word = w then
          cover "intake write forwarded to the merge" true;
          merge_read.data := data;
        end;

        line_busy := false;
        undefine line;
      end;
    end;

    -- intake handshake
    if phase = INTAKE_WRITE & ready & held then
      assert !line_busy "intake line overtaken";
      line_busy := true;
      line.stage := 0;
      line.page := held_page;
      line.word := held_word;
      held := false;
      undefine held_page;
      undefine held_word;
      budget := budget - 1;
    end;
    ready := ready_next;

    -- last store read of the write-back before
    if drained then
      for s: slot_t do
        if slot[s].state = DRAINING then
          free_slot(s);
        end;
      end;
      drain_wait := false;
    end;

    -- end of the write-back
    -- slots without a valid field stay held until the merge's last store
    -- read of the page, because a FREE slot is refilled from entry 0
    if end_now then
      for s: slot_t do
        if owned(s, merge_page) & slot[s].state = ACTIVE then
          if slot[s].count > 0 then
            cover "late line returns its slot to OPEN" true;
            slot[s].state := OPEN;
          else
            check_free(s);
            slot[s].state := DRAINING;
          end;
        end;
      end;
      drain_wait := true;
      merging := false;
      undefine merge_page;
      last_read := false;
      undefine seal_wait;
    elsif merging & last_read then
      if seal_wait = 0 then
        error "write-back does not end ten cycles after its last directory read";
      end;
      seal_wait := seal_wait - 1;
    end;

    -- write-back start
    if start < PAGES then
      cover "write-back starts while the page before drains" drain_wait;
      for s: slot_t do
        if owned(s, start) & slot[s].state = OPEN then
          slot[s].state := ACTIVE;
        end;
      end;
      merging := true;
      merge_page := start;
      merge_next := 0;
      last_read := false;
    end;

    -- advance one cycle
    for s: slot_t do
      for f: word_t do
        if ghost[s][f].live & ghost[s][f].age < 6 then
          ghost[s][f].age := ghost[s][f].age + 1;
        end;
      end;
    end;
    if line_busy then
      line.stage := line.stage + 1;
    end;
    if merge_read_busy then
      merge_read.stage := merge_read.stage + 1;
    end;
    phase := (phase + 1) % 4;
  end;
end;

rule "core reset"
  resets > 0
==>
begin
  reset_core();
  resets := resets - 1;
  undefine expected;
end;

-- properties

invariant "directory holds every accepted field and nothing cleared"
  sweeping |
  forall f: word_t do forall s: slot_t do
    directory[f][s].valid = expected[f][s].valid &
    (!directory[f][s].valid | directory[f][s].index = expected[f][s].index)
  end end;

invariant "valid count equals the valid fields"
  sweeping |
  forall s: slot_t do
    slot[s].state = FREE & valid_fields(s) = 0 |
    slot[s].state != FREE & slot[s].count = valid_fields(s)
  end;

invariant "ports stay low during the sweep"
  !sweeping | !ready & !line_busy & !merging;

cover "core reset during a write-back"
  merging & resets = 0;

liveness "every line can be written back and every slot freed"
  budget = 0 & !held & !line_busy & !merging & !sweeping &
  forall s: slot_t do slot[s].state = FREE end;
