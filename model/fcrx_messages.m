-- ----------------------------------------------------------------------------
--  fcrx_messages.m : line, core and host messages of FCRX
-- ----------------------------------------------------------------------------

-- ============================================================================
--  Sizes
-- ============================================================================

const
  CREDITS     : 1;    -- per port
  PAGE_WORDS  : 2;
  SHORT_WORDS : 1;
  FRAME_WORDS : 3;    -- maximum payload
  FRAME_PAGES : 2;    -- backing of one credit
  PAGES       : 8;
  ENTRIES     : 2;
  SEQ_FRAMES  : 2;
  SEQ_WORDS   : 6;
  CHAIN_PAGES : 3;
  QUEUE_DEPTH : 4;
  UPSETS      : 1;    -- bad ends, resets and timeouts of live sequences
  TRIGGER_1_1 : false;  -- segment trigger of release 1.1 in place of 1.2

type
  port_t      : scalarset(2);
  entry_t     : scalarset(ENTRIES);
  credit_t    : 0..CREDITS;
  size_t      : 0..FRAME_WORDS;
  taken_t     : 0..FRAME_PAGES;
  offset_t    : 0..SEQ_WORDS;
  word_t      : 0..SEQ_WORDS-1;
  frames_t    : 0..SEQ_FRAMES-1;
  tag_t       : 0..1;
  pages_t     : 0..PAGES;
  chain_t     : 0..CHAIN_PAGES;
  index_t     : 0..CHAIN_PAGES-1;
  slot_t      : 0..PAGE_WORDS-1;
  upsets_t    : 0..UPSETS;
  count_t     : 0..ENTRIES*CHAIN_PAGES+QUEUE_DEPTH*CHAIN_PAGES+PAGES;
  page_data_t : array [slot_t] of word_t;

-- ============================================================================
--  State
-- ============================================================================

  sender_t : record
    silent  : boolean;        -- never sends
    credits : credit_t;
    busy    : boolean;
    size    : size_t;
    sent    : size_t;
    last    : boolean;
    tag     : tag_t;
    frames  : frames_t;       -- frames sent of the open sequence
    offset  : offset_t;
  end;

  mode_t : enum { LINE_IDLE, LINE_FORWARD, LINE_DROP };

  line_t : record
    open : boolean;           -- link_open
    mode : mode_t;
    owed : credit_t;          -- R_RDYs owed for frames passed to the core
  end;

  frame_state_t : enum { FRAME_NONE, FRAME_STORE, FRAME_CUT, FRAME_DISCARD };

  frame_t : record
    state   : frame_state_t;
    first   : boolean;        -- allocated its entry
    matched : boolean;        -- has an entry, also when discarded
    entry   : entry_t;
    last    : boolean;
    offset  : offset_t;
    words   : size_t;
    taken   : taken_t;
  end;

  -- pages are held in chain order, so a page has no name and one owner
  entry_rec_t : record
    used      : boolean;
    closed    : boolean;
    busy      : boolean;      -- frame in flight
    port      : port_t;
    tag       : tag_t;
    next_off  : offset_t;
    start     : offset_t;
    pages     : chain_t;      -- committed; a frame's new pages follow
    data      : array [index_t] of page_data_t;
  end;

  descriptor_t : record
    entry : entry_t;
    final : boolean;
    pages : chain_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    slot  : array [0..QUEUE_DEPTH-1] of descriptor_t;
  end;

var
  sender     : array [port_t] of sender_t;
  line       : array [port_t] of line_t;
  frame      : array [port_t] of frame_t;
  withheld   : array [port_t] of credit_t;
  entry      : array [entry_t] of entry_rec_t;
  queue      : queue_t;
  host_pages : pages_t;
  stale      : pages_t;       -- pages the host held before a core reset
  line_reset : boolean;
  core_reset : boolean;
  core_ready : boolean;
  hold       : boolean;
  upsets     : upsets_t;

-- ============================================================================
--  Counts
-- ============================================================================

function used_pages() : count_t;
var total : count_t;
begin
  total := host_pages;
  for e : entry_t do
    if entry[e].used then total := total + entry[e].pages; end;
  end;
  for p : port_t do
    if frame[p].state != FRAME_NONE then total := total + frame[p].taken; end;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then total := total + queue.slot[i].pages; end;
  end;
  return total;
end;

function free_pages() : pages_t;
begin
  assert used_pages() <= PAGES "more pages owned than exist";
  return PAGES - used_pages();
end;

-- pages in queued or host-owned descriptors
function delivered_pages() : pages_t;
var total : pages_t;
begin
  total := host_pages;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then total := total + queue.slot[i].pages; end;
  end;
  return total;
end;

function in_flight(p : port_t) : credit_t;
begin
  if frame[p].state = FRAME_NONE then return 0; else return 1; end;
end;

function held(p : port_t) : credit_t;
begin
  assert withheld[p] + in_flight(p) <= CREDITS "core counts more frames than credits";
  return CREDITS - withheld[p] - in_flight(p);
end;

-- free pages beyond the reserve, negative while backing is short
function spare() : -2*CREDITS*FRAME_PAGES..PAGES;
var reserve : 0..2*CREDITS*FRAME_PAGES;
begin
  reserve := 0;
  for p : port_t do
    reserve := reserve + FRAME_PAGES * held(p);
    if frame[p].state != FRAME_NONE then
      reserve := reserve + FRAME_PAGES - frame[p].taken;
    end;
  end;
  return free_pages() - reserve;
end;

-- release 1.1: a segment while (F - R) + D is short of one frame
function trigger_1_1() : boolean;
begin
  return spare() + delivered_pages() < FRAME_PAGES;
end;

-- release 1.2: a segment while F + D is short of the backing of all credits
-- and one frame, less the pages that the frames in flight hold
function trigger_1_2() : boolean;
var need : 0..FRAME_PAGES*(2*CREDITS+1);
begin
  need := FRAME_PAGES * (2 * CREDITS + 1);
  for p : port_t do
    if frame[p].state != FRAME_NONE then need := need - frame[p].taken; end;
  end;
  return free_pages() + delivered_pages() < need;
end;

function segment_needed() : boolean;
begin
  if TRIGGER_1_1 then return trigger_1_1(); else return trigger_1_2(); end;
end;

function free_entries() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if !entry[e].used then count := count + 1; end;
  end;
  return count;
end;

function withheld_total() : 0..2*CREDITS;
var total : 0..2*CREDITS;
begin
  total := 0;
  for p : port_t do total := total + withheld[p]; end;
  return total;
end;

function final_waiting() : boolean;
begin
  return exists e : entry_t do entry[e].used & entry[e].closed end;
end;

function matches(e : entry_t; p : port_t; tag : tag_t) : boolean;
begin
  return entry[e].used & !entry[e].closed & entry[e].port = p & entry[e].tag = tag;
end;

function chain_words(e : entry_t) : offset_t;
begin
  return entry[e].next_off - entry[e].start;
end;

function full_pages(e : entry_t) : chain_t;
begin
  return chain_words(e) / PAGE_WORDS;
end;

function cut_candidate(e : entry_t) : boolean;
begin
  return entry[e].used & !entry[e].closed & !entry[e].busy & full_pages(e) > 0;
end;

-- the sender is still inside the sequence of this entry
function live(e : entry_t) : boolean;
var p : port_t;
begin
  p := entry[e].port;
  return sender[p].tag = entry[e].tag & (sender[p].busy | sender[p].frames != 0);
end;

-- chain position of the frame's next word
function position(p : port_t) : offset_t;
begin
  return frame[p].offset + frame[p].words - entry[frame[p].entry].start;
end;

function forwarding(p : port_t) : boolean;
begin
  return line[p].open & line[p].mode = LINE_FORWARD & core_ready;
end;

-- ============================================================================
--  Entries and descriptors
-- ============================================================================

procedure clear_entry(e : entry_t);
begin
  undefine entry[e];
  entry[e].used := false;
end;

procedure clear_frame(p : port_t);
begin
  undefine frame[p];
  frame[p].state := FRAME_NONE;
end;

-- Data is checked as a descriptor is queued, since the queue keeps its order
-- and nothing writes a queued page.
procedure enqueue(e : entry_t; final : boolean; pages : chain_t; words : offset_t);
var d : descriptor_t;
begin
  assert queue.count < QUEUE_DEPTH "descriptor queue overflow";
  assert pages = (words + PAGE_WORDS - 1) / PAGE_WORDS "page count does not match the byte count";
  for i : index_t do
    if i < pages then
      for s : slot_t do
        if i * PAGE_WORDS + s < words then
          assert !isundefined(entry[e].data[i][s]) "descriptor word missing";
          assert entry[e].data[i][s] = entry[e].start + i * PAGE_WORDS + s "descriptor data out of order";
        else
          assert isundefined(entry[e].data[i][s]) "descriptor data beyond its byte count";
        end;
      end;
    end;
  end;
  d.entry := e;
  d.final := final;
  d.pages := pages;
  queue.slot[queue.count] := d;
  queue.count := queue.count + 1;
end;

-- the whole chain goes out as the final descriptor
procedure close_entry(e : entry_t);
begin
  entry[e].closed := true;
  enqueue(e, true, entry[e].pages, chain_words(e));
  entry[e].pages := 0;
  undefine entry[e].data;
  entry[e].start := entry[e].next_off;
end;

-- new pages back to the free list, committed tail restored
procedure roll_back(p : port_t);
var e : entry_t;
begin
  e := frame[p].entry;
  for i : index_t do
    for s : slot_t do
      if i * PAGE_WORDS + s >= chain_words(e) then undefine entry[e].data[i][s]; end;
    end;
  end;
  frame[p].taken := 0;
  if frame[p].first then
    clear_entry(e);
  else
    entry[e].busy := false;
  end;
end;

procedure commit(p : port_t);
var e : entry_t;
begin
  e := frame[p].entry;
  entry[e].pages := entry[e].pages + frame[p].taken;
  entry[e].next_off := frame[p].offset + frame[p].words;
  entry[e].busy := false;
  if frame[p].last then close_entry(e); end;
end;

-- ============================================================================
--  Core: messages from the line
-- ============================================================================

procedure core_header(p : port_t);
var tag : tag_t;
    hit : boolean;
    h : entry_t;
    found : boolean;
    e : entry_t;
begin
  if frame[p].state != FRAME_NONE then error "header while a frame is in flight"; end;

  tag := sender[p].tag;
  frame[p].last := sender[p].last;
  frame[p].offset := sender[p].offset;
  frame[p].words := 0;
  frame[p].taken := 0;
  frame[p].first := false;
  frame[p].matched := false;

  hit := false;
  found := false;
  for x : entry_t do
    if matches(x, p, tag) then
      if hit then error "two open entries match one key"; end;
      hit := true;
      h := x;
    elsif !entry[x].used then
      found := true;
      e := x;
    end;
  end;

  if hit then
    if entry[h].busy then error "header for an entry that has a frame in flight"; end;
    frame[p].entry := h;
    frame[p].matched := true;
    entry[h].busy := true;
    if sender[p].offset = entry[h].next_off then
      frame[p].state := FRAME_STORE;
    else
      -- sequence error, the entry is marked
      cover "frame discarded for a sequence error" true;
      frame[p].state := FRAME_DISCARD;
    end;

  elsif found then
    entry[e].used := true;
    entry[e].closed := false;
    entry[e].busy := true;
    entry[e].port := p;
    entry[e].tag := tag;
    entry[e].next_off := sender[p].offset;
    entry[e].start := sender[p].offset;
    entry[e].pages := 0;
    frame[p].state := FRAME_STORE;
    frame[p].entry := e;
    frame[p].first := true;
    frame[p].matched := true;

  else
    cover "first frame discarded, table full" true;
    frame[p].state := FRAME_DISCARD;
  end;
end;

procedure core_word(p : port_t);
var e : entry_t;
    pos : offset_t;
    index : 0..CHAIN_PAGES;
begin
  if frame[p].state = FRAME_NONE then error "payload word outside a frame"; end;
  if frame[p].state = FRAME_STORE then
    e := frame[p].entry;
    pos := position(p);
    index := pos / PAGE_WORDS;

    if pos % PAGE_WORDS = 0 then
      if free_pages() = 0 then
        -- no free page: cut off, rolled back at the end
        cover "frame cut off for want of a page" true;
        frame[p].state := FRAME_CUT;
      else
        frame[p].taken := frame[p].taken + 1;
      end;
    end;

    if frame[p].state = FRAME_STORE then
      assert index + 1 = entry[e].pages + frame[p].taken "word placed off the working tail";
      assert isundefined(entry[e].data[index][pos % PAGE_WORDS]) "word overwrites stored data";
      entry[e].data[index][pos % PAGE_WORDS] := frame[p].offset + frame[p].words;
      frame[p].words := frame[p].words + 1;
    end;
  end;
end;

procedure core_end(p : port_t; good : boolean);
var e : entry_t;
begin
  if frame[p].state = FRAME_NONE then error "frame end outside a frame"; end;
  if frame[p].matched then e := frame[p].entry; end;

  if good & frame[p].state = FRAME_STORE then
    commit(p);
  elsif good & frame[p].state = FRAME_DISCARD & frame[p].matched & frame[p].last then
    -- a discarded End_Sequence frame with a good end closes its sequence
    cover "discarded End_Sequence frame closes its sequence" true;
    entry[e].busy := false;
    close_entry(e);
  elsif frame[p].state = FRAME_STORE | frame[p].state = FRAME_CUT then
    cover "rollback of a frame that wrote into the committed tail"
      frame[p].state = FRAME_STORE & chain_words(e) % PAGE_WORDS != 0 & frame[p].words > 0;
    roll_back(p);
  elsif frame[p].matched then
    entry[e].busy := false;
  end;

  withheld[p] := withheld[p] + 1;
  clear_frame(p);
end;

-- the core sees the line go down
procedure core_flush();
begin
  for p : port_t do
    if frame[p].state = FRAME_STORE | frame[p].state = FRAME_CUT then
      roll_back(p);
    elsif frame[p].state = FRAME_DISCARD & frame[p].matched then
      entry[frame[p].entry].busy := false;
    end;
    clear_frame(p);
    withheld[p] := 0;
  end;
end;

procedure core_clear();
begin
  for p : port_t do
    clear_frame(p);
    withheld[p] := 0;
  end;
  for e : entry_t do clear_entry(e); end;
  undefine queue;
  queue.count := 0;
  stale := stale + host_pages;
  host_pages := 0;
  hold := true;
end;

-- ============================================================================
--  Sender and front end
-- ============================================================================

procedure give_credit(p : port_t);
begin
  if sender[p].credits = CREDITS then error "R_RDY beyond the sender's credits"; end;
  sender[p].credits := sender[p].credits + 1;
end;

procedure sender_next(p : port_t);
begin
  if sender[p].last then
    sender[p].frames := 0;
    sender[p].offset := 0;
    sender[p].tag := 1 - sender[p].tag;
  else
    sender[p].frames := sender[p].frames + 1;
    sender[p].offset := sender[p].offset + sender[p].size;
  end;
  sender[p].busy := false;
  undefine sender[p].size;
  undefine sender[p].sent;
  undefine sender[p].last;
end;

-- words up to the end of the frame or the next page boundary
procedure send_words(p : port_t);
var count : size_t;
begin
  count := sender[p].size - sender[p].sent;
  if forwarding(p) & frame[p].state = FRAME_STORE then
    if count > PAGE_WORDS - position(p) % PAGE_WORDS then
      count := PAGE_WORDS - position(p) % PAGE_WORDS;
    end;
  end;
  for i : 1..FRAME_WORDS do
    if i <= count then
      if forwarding(p) then core_word(p); end;
      sender[p].sent := sender[p].sent + 1;
    end;
  end;
end;

procedure end_frame(p : port_t; good : boolean);
begin
  if forwarding(p) then core_end(p, good); end;
  line[p].mode := LINE_IDLE;
  sender_next(p);
end;

-- ============================================================================
--  Start
-- ============================================================================

-- With no upsets to spend, draining to idle needs no reset or timeout. With
-- one sender silent, the other must not depend on it to get its credits.
ruleset budget : 0..UPSETS; quiet : boolean do

startstate "power on"
var first : boolean;
begin
  first := true;
  for p : port_t do
    undefine sender[p];
    sender[p].silent := quiet & first;
    first := false;
    sender[p].credits := CREDITS;
    sender[p].busy := false;
    sender[p].tag := 0;
    sender[p].frames := 0;
    sender[p].offset := 0;
    line[p].open := false;
    line[p].mode := LINE_IDLE;
    line[p].owed := 0;
  end;
  host_pages := 0;
  stale := 0;
  core_clear();
  line_reset := false;
  core_reset := false;
  core_ready := false;
  upsets := budget;
end;

end;

-- ============================================================================
--  Sender and line receive
-- ============================================================================

ruleset p : port_t; size : SHORT_WORDS..FRAME_WORDS; last : boolean do

  rule "sender starts a frame"
    (size = SHORT_WORDS | size = FRAME_WORDS) &
    !sender[p].silent & !line_reset & !sender[p].busy & sender[p].credits > 0 &
    (last | sender[p].frames < SEQ_FRAMES - 1) &
    (line[p].open | core_reset)
  ==>
  begin
    sender[p].credits := sender[p].credits - 1;
    sender[p].busy := true;
    sender[p].size := size;
    sender[p].sent := 0;
    sender[p].last := last;
    if line[p].open then
      line[p].owed := line[p].owed + 1;
      line[p].mode := LINE_FORWARD;
      if core_ready then core_header(p); end;
    else
      -- the front end returns the credit of a dropped frame itself
      line[p].mode := LINE_DROP;
      give_credit(p);
    end;
  end;

end;

ruleset p : port_t do

  rule "sender sends words"
    !line_reset & sender[p].busy & sender[p].sent < sender[p].size
  ==>
  begin
    send_words(p);
  end;

  rule "sender ends a frame"
    !line_reset & sender[p].busy & sender[p].sent = sender[p].size
  ==>
  begin
    end_frame(p, true);
  end;

  -- EOFa, EOFni, CRC error or a cut-off at the line
  rule "sender ends a frame bad"
    upsets > 0 & !line_reset & sender[p].busy & sender[p].sent = sender[p].size
  ==>
  begin
    upsets := upsets - 1;
    end_frame(p, false);
  end;

end;

-- ============================================================================
--  Credit return and link state
-- ============================================================================

ruleset p : port_t do

  -- the release count and the line's R_RDY in one step
  rule "core releases a credit"
    core_ready & withheld[p] > 0 &
    spare() >= FRAME_PAGES &
    (!final_waiting() | free_entries() >= 2 * CREDITS + 1 - withheld_total())
  ==>
  begin
    withheld[p] := withheld[p] - 1;
    if line[p].open then
      if line[p].owed = 0 then error "release without an owed credit"; end;
      line[p].owed := line[p].owed - 1;
      give_credit(p);
    end;
  end;

  -- a Gray count that returns to zero can be sampled half changed
  rule "line sends an R_RDY on a count seen mid-reset"
    line[p].open & core_reset & line[p].owed > 0
  ==>
  begin
    cover "R_RDY on a count seen mid-reset" true;
    line[p].owed := line[p].owed - 1;
    give_credit(p);
  end;

  rule "link opens"
    !line_reset & core_ready & !line[p].open
  ==>
  begin
    assert line[p].owed = 0 "link opens with credits owed to the core";
    line[p].open := true;
  end;

  -- every owed credit is returned by the front end
  rule "link closes"
    line[p].open & !core_ready
  ==>
  begin
    line[p].open := false;
    for i : 1..CREDITS do
      if i <= line[p].owed then give_credit(p); end;
    end;
    line[p].owed := 0;
    if line[p].mode = LINE_FORWARD then line[p].mode := LINE_DROP; end;
  end;

end;

-- ============================================================================
--  Core: segments and timeout
-- ============================================================================

ruleset e : entry_t do

  rule "core cuts a segment"
    segment_needed() &
    cut_candidate(e) &
    forall other : entry_t do
      !cut_candidate(other) | full_pages(other) <= full_pages(e)
    end
  ==>
  var full : chain_t;
      tail : page_data_t;
  begin
    cover "segment cut with a frame in flight" exists p : port_t do frame[p].state != FRAME_NONE end;
    cover "segment cut keeps a part-filled tail page" chain_words(e) % PAGE_WORDS != 0;
    -- the 1.2 trigger is on whenever the 1.1 trigger is, so this is only
    -- reached with 1.2 and is taken as hit with 1.1
    cover "segment cut that the 1.1 trigger would not make" TRIGGER_1_1 | !trigger_1_1();
    full := full_pages(e);
    enqueue(e, false, full, full * PAGE_WORDS);
    if entry[e].pages > full then
      -- the part-filled tail page heads the new chain
      tail := entry[e].data[full];
      undefine entry[e].data;
      entry[e].data[0] := tail;
    else
      undefine entry[e].data;
    end;
    entry[e].pages := entry[e].pages - full;
    entry[e].start := entry[e].start + full * PAGE_WORDS;
  end;

  rule "core times out an idle sequence"
    entry[e].used & !entry[e].closed & !entry[e].busy &
    (!live(e) | upsets > 0)
  ==>
  begin
    cover "timeout of a sequence that is still sending" live(e);
    if live(e) then upsets := upsets - 1; end;
    close_entry(e);
  end;

end;

-- ============================================================================
--  Host
-- ============================================================================

rule "host accepts a descriptor"
  !core_reset & !hold & queue.count > 0
==>
var d : descriptor_t;
begin
  d := queue.slot[0];
  if !entry[d.entry].used then error "descriptor of a free entry"; end;
  host_pages := host_pages + d.pages;
  if d.final then
    if !entry[d.entry].closed then error "final descriptor of an open entry"; end;
    clear_entry(d.entry);
  end;
  for i : 0..QUEUE_DEPTH-2 do queue.slot[i] := queue.slot[i+1]; end;
  undefine queue.slot[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

rule "host returns a page"
  !core_reset & host_pages > 0
==>
begin
  if hold then error "host-owned page in HOLD"; end;
  host_pages := host_pages - 1;
end;

-- returns in HOLD are ignored, so dropping and returning look alike
rule "host drops a page from before the core reset"
  stale > 0
==>
begin
  stale := stale - 1;
end;

rule "software writes CTRL.RESUME"
  !core_reset & hold & stale = 0
==>
begin
  hold := false;
end;

-- ============================================================================
--  Resets
-- ============================================================================

rule "line reset asserts"
  !line_reset & upsets > 0
==>
begin
  upsets := upsets - 1;
  line_reset := true;
  for p : port_t do
    if sender[p].busy then sender_next(p); end;
    sender[p].credits := CREDITS;
    line[p].open := false;
    line[p].mode := LINE_IDLE;
    line[p].owed := 0;
  end;
end;

rule "core sees the line down"
  core_ready & line_reset
==>
begin
  core_ready := false;
  core_flush();
end;

-- held until the core has seen it
rule "line reset releases"
  line_reset & !core_ready
==>
begin
  line_reset := false;
end;

rule "core reset asserts"
  !core_reset & upsets > 0
==>
begin
  upsets := upsets - 1;
  core_reset := true;
  core_ready := false;
  core_clear();
end;

-- held until both links have closed
rule "core reset releases"
  core_reset & forall p : port_t do !line[p].open end
==>
begin
  core_reset := false;
end;

rule "core sees the line up"
  !core_reset & !core_ready & !line_reset
==>
begin
  core_ready := true;
end;

-- ============================================================================
--  Properties
-- ============================================================================

invariant "credit conservation"
  forall p : port_t do
    sender[p].credits + line[p].owed = CREDITS
  end;

invariant "core credit count matches the line"
  forall p : port_t do
    !(line[p].open & core_ready) |
    withheld[p] + in_flight(p) = line[p].owed
  end;

invariant "page ownership"
  used_pages() <= PAGES;

invariant "one open entry per sequence"
  forall a : entry_t do forall b : entry_t do
    a = b | !(entry[b].used & !entry[b].closed) | !matches(a, entry[b].port, entry[b].tag)
  end end;

invariant "frame in flight holds its entry"
  forall p : port_t do
    !(frame[p].state != FRAME_NONE & frame[p].matched) |
    (entry[frame[p].entry].used & entry[frame[p].entry].busy & entry[frame[p].entry].port = p)
  end;

invariant "committed chain length"
  forall e : entry_t do
    !entry[e].used | entry[e].closed |
    entry[e].pages = (chain_words(e) + PAGE_WORDS - 1) / PAGE_WORDS
  end;

invariant "stale pages only in HOLD"
  stale = 0 | hold;

cover "credit held back by the page backing"
  exists p : port_t do core_ready & withheld[p] > 0 & spare() < FRAME_PAGES end;

cover "credit held back by the entry backing"
  exists p : port_t do
    core_ready & withheld[p] > 0 & spare() >= FRAME_PAGES &
    final_waiting() & free_entries() < 2 * CREDITS + 1 - withheld_total()
  end;

cover "cut candidate with no segment needed"
  !segment_needed() & exists e : entry_t do cut_candidate(e) end;

cover "backing short after a line reset"
  spare() < 0;

cover "HOLD with pages from before the core reset"
  stale > 0;

liveness "traffic drains to idle"
  !hold & host_pages = 0 & queue.count = 0 &
  forall p : port_t do
    !sender[p].busy & sender[p].credits = CREDITS & line[p].open
  end &
  forall e : entry_t do !entry[e].used end;
