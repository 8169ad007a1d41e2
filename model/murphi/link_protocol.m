-- Pass, tile and frame protocol of the links, frame manager and display

-- Two links share a two-tile grid. Link 0 sends tile t from node slot t,
-- link 1 sends tile 1 from node slot 0, so their claims meet on tile 1.
-- Nodes number frames from house sync, and link 1 may lag one frame. A run
-- lasts RUN house frames with one deadline each. The frame number of the
-- first frame and of the restart after every link was lost is free, so the
-- modulo wrap is covered. Steps that the hardware does in a few clocks
-- without another event in between (claim and answer, close and the
-- closing of tiles that need no write) are one rule. A pixel reset may come
-- at any point, also while a handover or a release is crossing, and between
-- the steps of a core reset as the pixel side sees them. COUNT_BITS false
-- gives the release 1.0 video unit, whose pixel reset empties the release
-- queue and the crossing, and whose releases carry no sequence bit.
-- COPY_SURVIVES false gives the release 1.1 copy of the waiting frame, which
-- the core reset clears and which follows the waiting frame again only once
-- that reset has ended. Up to STALLS times the nodes skip frame numbers, as
-- after a render stall, and a claim that finds its frame more than WINDOW
-- from the last closed one either way starts the numbering again.
-- JUMP_RESTART false gives the release 1.2 candidate, which answers such a
-- claim stale_frame. JUMP_RETRY false gives the release 1.2 frame manager,
-- which answers stale_frame when the claim finds a frame open. The current
-- one answers retry, keeps the pass, and frees the records and buffers of
-- the frames it discards at once. JUMP_FREES false gives release 1.3, whose
-- discarded frames keep their records until their tiles are written and
-- whose claims without room are answered retry meanwhile. The writer sends
-- a tile whose frame no longer holds its buffer to the spare region, and
-- WRITER_CHECK false gives a writer that puts it into the image anyway.

const
  LINKS:       2;
  NSLOTS:      2;
  LSLOTS:      3;
  TILES:       2;
  PASSES:      2;
  LAST_PASS:   1;
  MODULUS:     8;
  WINDOW:      2;
  RUN:         3;
  RESETS:      0;
  LOSSES:      0;
  PIXEL_RESETS: 0;
  STALLS:      0;
  COUNT_BITS:  true;
  COPY_SURVIVES: true;
  JUMP_RESTART: true;
  JUMP_RETRY:  true;
  JUMP_FREES:  true;
  WRITER_CHECK: true;
  RESTART_STEP: 4;
  ENTRIES:     2;
  STORES:      4;
  QUEUE:       4;

type
  link_t:        0..LINKS-1;
  nslot_t:       0..NSLOTS-1;
  lslot_t:       scalarset(LSLOTS);
  tile_t:        0..TILES-1;
  pass_t:        0..PASSES-1;
  frame_t:       0..MODULUS-1;
  house_t:       0..RUN-1;
  resets_t:      0..RESETS;
  losses_t:      0..LOSSES;
  pixel_resets_t: 0..PIXEL_RESETS;
  stalls_t:      0..STALLS;
  entry_t:       scalarset(ENTRIES);
  store_t:       scalarset(STORES);
  lslot_count_t: 0..LSLOTS;

  status_t: enum { CLAIM_OK, CLAIM_STALE, CLAIM_FULL, CLAIM_DUPLICATE, CLAIM_RETRY };

  -- scheduler
  lstate_t: enum { L_FREE, L_OPEN, L_CLOSED };

  descriptor_t: record
    frame: frame_t;
    tile:  tile_t;
    nslot: nslot_t;
    pass:  pass_t;
  end;

  node_slot_t: record
    open:  boolean;
    lslot: lslot_t;
    last:  pass_t;
  end;

  lane_slot_t: record
    state:   lstate_t;
    frame:   frame_t;
    tile:    tile_t;
    store:   store_t;
    applied: pass_t;        -- last pass written while open, ghost
    stale:   boolean;       -- its frame was freed by a jump, ghost
  end;

  scheduler_t: record
    waiting: descriptor_t;  -- pass waiting for a free lane slot or a retry
    nslot:   array [nslot_t] of node_slot_t;
    lslot:   array [lslot_t] of lane_slot_t;
  end;

  -- frame manager
  estate_t: enum { E_FREE, E_OPEN, E_CLOSING, E_DRAINING, E_DONE };
  bstate_t: enum { B_FREE, B_OPEN, B_VIDEO, B_UNKNOWN };

  entry_rec_t: record
    state:   estate_t;
    frame:   frame_t;
    store:   store_t;
    claimed: array [tile_t] of boolean;
    written: array [tile_t] of boolean;
    flushed: boolean;       -- discarded, after every link was lost or a jump
    jump:    boolean;       -- discarded by a jump, claims wait for its record
    epoch:   losses_t;      -- losses before it opened, ghost
  end;

  manager_t: record
    entry:         array [entry_t] of entry_rec_t;
    buffer:        array [store_t] of bstate_t;
    last_closed:   frame_t;
    newest_eof:    frame_t;
    last_handed:   frame_t;
    handed_epoch:  losses_t;    -- ghost
    holds_pending: boolean;
    flush_pending: boolean;
    closing:       frame_t;
    handover:      store_t;
  end;

  -- video unit; releases and holds reports share one ordered crossing
  vkind_t: enum { V_RELEASE, V_HOLDS };

  video_msg_t: record
    kind:     vkind_t;
    store:    store_t;
    skipped:  boolean;
    sequence: boolean;
    holds:    array [store_t] of boolean;
    taken:    boolean;          -- count bit of handovers taken
  end;

  release_t: record
    store:   store_t;
    skipped: boolean;
  end;

  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  -- A core reset as the pixel side sees it: asserted, which empties the
  -- release queue and holds it and the crossings in reset, then seen by the
  -- copy of the waiting frame, released, and the copy running freely again.
  core_phase_t: enum { CORE_RUNNING, CORE_ASSERTED, CORE_SEEN, CORE_RELEASED };

  -- pixel side
  video_t: record
    shown:          store_t;
    waiting:        store_t;
    kept:           store_t;    -- copy of the waiting frame
    core:           core_phase_t;
    queue:          array [queue_index_t] of release_t;
    count:          queue_count_t;
    head_sent:      boolean;
    release_parity: boolean;
    taken_parity:   boolean;
    report_pending: boolean;
  end;

  -- core side, with both crossings
  video_core_t: record
    handover:         store_t;  -- sent, not yet taken by the pixel side
    message:          video_msg_t;
    awaiting:         boolean;
    sent_parity:      boolean;
    sent_store:       store_t;
    sent_released:    boolean;
    release_expected: boolean;
  end;

var
  up:      boolean;
  house:   house_t;
  base:    frame_t;
  resets:  resets_t;
  losses:  losses_t;
  pixel_resets: pixel_resets_t;
  stalls:  stalls_t;
  sched:   array [link_t] of scheduler_t;
  fm:      manager_t;
  video:   video_t;
  vcore:   video_core_t;
  content: array [store_t] of array [tile_t] of boolean;   -- ghost
  owed:    array [store_t] of boolean;   -- ghost, handed over, not yet shown or counted

-- frame order

function distance(a: frame_t; b: frame_t): frame_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function newer(a: frame_t; b: frame_t): boolean;
var d: frame_t;
begin
  d := distance(a, b);
  return d >= 1 & d < MODULUS / 2;
end;

-- F is the last closed frame or up to WINDOW behind it
function behind(f: frame_t; last: frame_t): boolean;
var d: frame_t;
begin
  d := distance(f, last);
  return d = 0 | d >= MODULUS - WINDOW;
end;

-- the nodes' numbers have moved more than WINDOW either way
function jumped(f: frame_t; last: frame_t): boolean;
var d: frame_t;
begin
  d := distance(f, last);
  return d > WINDOW & d < MODULUS - WINDOW;
end;

function node_frame(late: boolean): frame_t;
begin
  if late then
    return (base + house + MODULUS - 1) % MODULUS;
  else
    return (base + house) % MODULUS;
  end;
end;

-- a closing or complete frame counts as open until it is discarded
function frame_open(): boolean;
begin
  return exists e: entry_t do fm.entry[e].state != E_FREE & !fm.entry[e].flushed end;
end;

function video_holds(b: store_t): boolean;
begin
  return (!isundefined(video.shown) & video.shown = b) |
         (!isundefined(video.waiting) & video.waiting = b);
end;

function crossing(b: store_t): boolean;
begin
  return !isundefined(vcore.handover) & vcore.handover = b;
end;

function queued(b: store_t): boolean;
begin
  return (exists i: queue_index_t do i < video.count & video.queue[i].store = b end)
         | (!isundefined(vcore.message.kind) & vcore.message.kind = V_RELEASE
            & vcore.message.store = b);
end;

-- the release queue and the pixel side of the crossings are in reset
function queue_in_reset(): boolean;
begin
  return video.core = CORE_ASSERTED | video.core = CORE_SEEN;
end;

-- the copy holds a frame dropped by a pixel reset until the core reset ends
function copy_held(): boolean;
begin
  return COPY_SURVIVES & (video.core = CORE_SEEN | video.core = CORE_RELEASED);
end;

-- the release 1.1 copy is empty from the core reset until it follows again
function copy_follows(): boolean;
begin
  return COPY_SURVIVES | video.core = CORE_RUNNING;
end;

function dropped(): boolean;
begin
  return !isundefined(video.kept) & isundefined(video.waiting);
end;

-- frame manager steps

procedure note_closed(f: frame_t);
begin
  if isundefined(fm.last_closed) then
    fm.last_closed := f;
  elsif newer(f, fm.last_closed) then
    fm.last_closed := f;
  end;
end;

procedure forget_numbers();
begin
  undefine fm.last_closed;
  undefine fm.newest_eof;
  undefine fm.last_handed;
  undefine fm.handed_epoch;
end;

-- Every frame not yet handed over is discarded once drained. Open frames
-- take no more claims, and are closed as soon as no other close is pending.
-- A loss of every link clears the jump mark of frames a jump discarded
-- earlier, as the frame manager does.
procedure discard_frames(jump: boolean);
begin
  for e: entry_t do
    if fm.entry[e].state != E_FREE then
      if !jump | !fm.entry[e].flushed then
        fm.entry[e].jump := jump;
      end;
      fm.entry[e].flushed := true;
    end;
    if fm.entry[e].state = E_OPEN then
      fm.flush_pending := true;
    end;
  end;
  forget_numbers();
end;

-- A buffer may be freed only when no tile of it is left in a lane slot,
-- except tiles of a frame that a jump discarded.
procedure free_buffer(b: store_t);
begin
  for l: link_t do
    for k: lslot_t do
      if sched[l].lslot[k].state != L_FREE then
        assert sched[l].lslot[k].store != b | sched[l].lslot[k].stale
          "buffer freed with a tile in a lane slot";
      end;
    end;
  end;
  fm.buffer[b] := B_FREE;
  for t: tile_t do
    content[b][t] := false;
  end;
end;

-- A buffer back from the video unit. A frame that was never shown must come
-- back counted as skipped, and a frame is counted once.
procedure take_back(b: store_t; skipped: boolean);
begin
  if skipped then
    assert owed[b] "frame counted as skipped after it was shown or counted";
  else
    assert !owed[b] "frame freed without being shown or counted as skipped";
  end;
  owed[b] := false;
  free_buffer(b);
end;

procedure free_entry(e: entry_t);
begin
  undefine fm.entry[e];
  fm.entry[e].state := E_FREE;
end;

procedure hand_over(e: entry_t);
var newest: boolean;
begin
  if fm.entry[e].flushed then
    free_buffer(fm.entry[e].store);
    free_entry(e);
    return;
  end;
  if isundefined(fm.last_handed) then
    newest := true;
  else
    newest := newer(fm.entry[e].frame, fm.last_handed);
  end;
  if !newest then
    assert fm.handed_epoch = fm.entry[e].epoch
      "complete frame skipped against a frame number from before every link was lost";
  end;
  if newest then
    fm.handover := fm.entry[e].store;
    fm.last_handed := fm.entry[e].frame;
    fm.handed_epoch := fm.entry[e].epoch;
    fm.buffer[fm.entry[e].store] := B_VIDEO;
    owed[fm.entry[e].store] := true;
  else
    free_buffer(fm.entry[e].store);
  end;
  free_entry(e);
end;

-- close done from every scheduler once no tile named by the close waits for
-- resolve, then every drained frame is finished
procedure update_frames();
begin
  if !isundefined(fm.closing) then
    if forall l: link_t do forall k: lslot_t do
         sched[l].lslot[k].state = L_CLOSED -> newer(sched[l].lslot[k].frame, fm.closing)
       end end then
      for e: entry_t do
        if fm.entry[e].state = E_CLOSING then
          fm.entry[e].state := E_DRAINING;
        end;
      end;
      undefine fm.closing;
    end;
  end;

  for e: entry_t do
    if (fm.entry[e].state = E_DRAINING
        & forall t: tile_t do fm.entry[e].claimed[t] -> fm.entry[e].written[t] end)
       | (fm.entry[e].state = E_OPEN & forall t: tile_t do fm.entry[e].written[t] end) then
      if (forall t: tile_t do fm.entry[e].written[t] end) & !fm.entry[e].flushed then
        -- a frame complete before its deadline counts as closed, so a late
        -- pass for it is stale and cannot open it again
        if fm.entry[e].state = E_OPEN then
          note_closed(fm.entry[e].frame);
        end;
        fm.entry[e].state := E_DONE;
      else
        free_buffer(fm.entry[e].store);
        free_entry(e);
      end;
    end;
  end;

  for e: entry_t do
    if fm.entry[e].state = E_DONE & isundefined(fm.handover) then
      hand_over(e);
    end;
  end;

  -- A pending discard whose frames have gone, their tiles all written, has
  -- nothing left to close. The frame manager discards at once, so claims
  -- stop waiting for it here.
  if !exists e: entry_t do fm.entry[e].state = E_OPEN & fm.entry[e].flushed end then
    fm.flush_pending := false;
  end;
end;

-- scheduler steps

-- an open or closing frame of the tile's number holds the tile's buffer
function store_live(f: frame_t; b: store_t): boolean;
begin
  return exists e: entry_t do
    fm.entry[e].state != E_FREE & !fm.entry[e].flushed
    & fm.entry[e].frame = f & fm.entry[e].store = b
  end;
end;

-- Resolve reads the slot and frees it, and the writer puts the tile into the
-- frame store and reports it written. A tile that fails the writer's check
-- goes to the spare region, which no frame reads.
procedure write_tile(l: link_t; k: lslot_t);
var found: boolean;
begin
  alias w: sched[l].lslot[k] do
    if store_live(w.frame, w.store) | !WRITER_CHECK then
      if w.stale & fm.buffer[w.store] != B_FREE then
        error "tile of a discarded frame written into a buffer another frame holds";
      end;
      if video_holds(w.store) then
        error "frame-store buffer written while the video holds it";
      end;
      if (!isundefined(fm.handover) & fm.handover = w.store) | crossing(w.store) then
        error "frame-store buffer written while it is handed over";
      end;
      content[w.store][w.tile] := true;
    end;

    found := false;
    for e: entry_t do
      if fm.entry[e].state != E_FREE & !found then
        if fm.entry[e].frame = w.frame & fm.entry[e].store = w.store then
          found := true;
          if fm.entry[e].state = E_DONE then
            error "written tile for a complete frame";
          end;
          if !fm.entry[e].claimed[w.tile] then
            error "written tile was never claimed";
          end;
          if fm.entry[e].written[w.tile] then
            error "tile written twice in one frame";
          end;
          fm.entry[e].written[w.tile] := true;
        end;
      end;
    end;
    if !found & !w.stale then
      error "written tile for a frame that is not open";
    end;
    undefine w;
    w.state := L_FREE;
  end;
end;

-- link 1 writes a closed tile at once, which keeps its interleavings out
procedure close_tile(l: link_t; s: nslot_t);
var k: lslot_t;
begin
  k := sched[l].nslot[s].lslot;
  sched[l].lslot[k].state := L_CLOSED;

  -- only an open slot checks its passes, and dropping the last one here
  -- halves the states with closed tiles waiting
  undefine sched[l].lslot[k].applied;

  undefine sched[l].nslot[s];
  sched[l].nslot[s].open := false;
  if l = 1 then
    write_tile(l, k);
  end;
end;

procedure close_older(l: link_t; f: frame_t);
begin
  for s: nslot_t do
    if sched[l].nslot[s].open then
      if !newer(sched[l].lslot[sched[l].nslot[s].lslot].frame, f) then
        close_tile(l, s);
      end;
    end;
  end;
end;

-- the lane writes the accepted pass; its pipeline is in lane_slots.m
procedure accumulate(l: link_t; k: lslot_t; d: descriptor_t; first: boolean);
begin
  alias ls: sched[l].lslot[k] do
    if ls.state != L_OPEN then
      error "lane write to a slot that is not accumulating";
    end;
    if first then
      assert isundefined(ls.applied) "first pass into a slot that has sums";
    else
      assert !isundefined(ls.applied) "later pass into an empty slot";
      assert d.pass > ls.applied "passes out of order in a slot";
    end;
    ls.applied := d.pass;
  end;
  if d.pass = LAST_PASS then
    close_tile(l, d.nslot);
  end;
end;

function slot_limit(l: link_t): lslot_count_t;
begin
  if l = 0 then return LSLOTS; else return 1; end;
end;

function busy_slots(l: link_t): lslot_count_t;
var n: lslot_count_t;
begin
  n := 0;
  for k: lslot_t do
    if sched[l].lslot[k].state != L_FREE then n := n + 1; end;
  end;
  return n;
end;

-- a frame discarded by a jump still holds its record
function jump_held(): boolean;
begin
  return exists e: entry_t do
    fm.entry[e].state != E_FREE & fm.entry[e].flushed & fm.entry[e].jump
  end;
end;

-- A free buffer does not open for the frame that a jump freed it from while
-- tiles of that frame are still on their way to it.
function reopens(b: store_t; f: frame_t): boolean;
begin
  if fm.buffer[b] != B_FREE then
    return false;
  end;
  return forall l: link_t do forall k: lslot_t do
    sched[l].lslot[k].state = L_FREE
    | sched[l].lslot[k].frame != f | sched[l].lslot[k].store != b
  end end;
end;

-- a record or buffer kept by a frame that a jump discarded (release 1.3)
function jump_keeps(e: entry_t): boolean;
begin
  if fm.entry[e].state = E_FREE then
    return false;
  end;
  return fm.entry[e].flushed & fm.entry[e].jump;
end;

-- Frame F would open if the frames a jump discarded kept nothing. A holds
-- report or a discard's close still to come blocks it anyway.
function room_besides_jumps(f: frame_t): boolean;
begin
  return !fm.holds_pending & !fm.flush_pending
         & (exists e: entry_t do fm.entry[e].state = E_FREE | jump_keeps(e) end)
         & (exists b: store_t do
              reopens(b, f)
              | exists e: entry_t do jump_keeps(e) & fm.entry[e].store = b end
            end);
end;

-- The jump frees the records and buffers of the frames it discards at once
-- and closes their open tiles. Their tiles still on the way are written
-- later.
procedure free_jumped();
var f: frame_t; b: store_t; newest: frame_t; any: boolean;
begin
  any := false;
  for e: entry_t do
    if fm.entry[e].state != E_FREE & !fm.entry[e].flushed then
      f := fm.entry[e].frame;
      b := fm.entry[e].store;
      if fm.entry[e].state = E_OPEN then
        if !any then
          newest := f;
        elsif newer(f, newest) then
          newest := f;
        end;
        any := true;
      end;
      for l: link_t do
        for k: lslot_t do
          if sched[l].lslot[k].state != L_FREE then
            if sched[l].lslot[k].frame = f & sched[l].lslot[k].store = b then
              sched[l].lslot[k].stale := true;
            end;
          end;
        end;
      end;
      fm.buffer[b] := B_FREE;
      for t: tile_t do
        content[b][t] := false;
      end;
      free_entry(e);
    end;
  end;
  forget_numbers();

  if any then
    for l: link_t do
      close_older(l, newest);
    end;
  end;
end;

-- A new tile takes a free lane slot, then asks the frame manager, which
-- answers at once. A pass answered retry waits in the scheduler and goes
-- again.
procedure claim(l: link_t; d: descriptor_t; waited: boolean);
var f: frame_t; t: tile_t; status: status_t; e: entry_t; k: lslot_t;
    found: boolean; jump: boolean; any_open: boolean; late: boolean;
begin
  f := d.frame;
  t := d.tile;

  found := false;
  for i: entry_t do
    if !found & fm.entry[i].state != E_FREE & !fm.entry[i].flushed then
      if fm.entry[i].frame = f then
        found := true;
        e := i;
      end;
    end;
  end;
  any_open := frame_open();
  jump := false;
  if !isundefined(fm.last_closed) then
    jump := jumped(f, fm.last_closed);
  end;

  -- its frame has closed since, so the pass is late
  late := false;
  if found then
    late := fm.entry[e].state != E_OPEN;
  end;
  if !isundefined(fm.last_closed) then
    late := late | behind(f, fm.last_closed);
  end;

  -- a closing or complete frame takes no more claims
  if found then
    if fm.entry[e].state != E_OPEN then
      status := CLAIM_STALE;
    elsif fm.entry[e].claimed[t] then
      status := CLAIM_DUPLICATE;
    else
      status := CLAIM_OK;
    end;
  elsif !isundefined(fm.last_closed) & !JUMP_RESTART
        & (!newer(f, fm.last_closed) | distance(f, fm.last_closed) > WINDOW) then
    status := CLAIM_STALE;
  elsif !isundefined(fm.last_closed) & behind(f, fm.last_closed) then
    status := CLAIM_STALE;
  elsif jump & any_open then
    if JUMP_RETRY then
      status := CLAIM_RETRY;
    else
      status := CLAIM_STALE;
    end;
    if JUMP_RETRY & JUMP_FREES then
      free_jumped();
    else
      discard_frames(true);
    end;
  elsif fm.holds_pending | fm.flush_pending
        | !(exists i: entry_t do fm.entry[i].state = E_FREE end)
        | !(exists b: store_t do reopens(b, f) end) then
    -- In release 1.3, while a frame discarded by a jump holds its record and
    -- fewer than two frames are open, a claim without room waits for the
    -- record instead of dropping its pass.
    if JUMP_RETRY & !JUMP_FREES & jump_held()
       & exists i: entry_t do fm.entry[i].state = E_FREE | fm.entry[i].flushed end then
      status := CLAIM_RETRY;
    else
      status := CLAIM_FULL;
    end;
  else
    status := CLAIM_OK;
    if jump then
      forget_numbers();
    end;
    if !isundefined(fm.last_handed) then
      assert f != fm.last_handed "a frame opened again after it was handed over";
    end;
    found := false;
    for i: entry_t do
      if !found & fm.entry[i].state = E_FREE then
        found := true;
        e := i;
      end;
    end;
    found := false;
    for b: store_t do
      if !found & reopens(b, f) then
        found := true;
        fm.entry[e].store := b;
        fm.buffer[b] := B_OPEN;
      end;
    end;
    fm.entry[e].state := E_OPEN;
    fm.entry[e].frame := f;
    fm.entry[e].flushed := false;
    fm.entry[e].jump := false;
    fm.entry[e].epoch := losses;
    for i: tile_t do
      fm.entry[e].claimed[i] := false;
      fm.entry[e].written[i] := false;
    end;
  end;

  -- Nodes that jumped more than WINDOW frames must not be locked out until
  -- their numbers come round again. Without a frame open nothing of the old
  -- numbering is left to protect.
  if jump & !any_open then
    assert status != CLAIM_STALE "claim stale with no frame open after the frame numbers jumped";
  end;

  -- The pass that finds a jump with a frame open is the first pass of the
  -- newest frame. It is stale only once its frame has closed, and a frame
  -- that the jump discarded never makes it frame_full. Buffers with the
  -- video or a record held by another frame may. Every pass that waited,
  -- for a retry or a lane slot, is held to the same, which takes in that
  -- first pass when it claims again without a ghost bit to mark it.
  if JUMP_RESTART & (waited | (jump & any_open)) then
    assert (status != CLAIM_STALE | late) & (status != CLAIM_FULL | !jump_held())
      "first pass of the newest frame refused after a jump with a frame open";
  end;

  -- Nor may the frames a jump discarded hold that pass back once the
  -- discard has run, whether by a retry or by frame_full, so it never
  -- waits for their tiles to be written.
  if JUMP_RESTART & (waited | (jump & any_open))
     & (status = CLAIM_FULL | (status = CLAIM_RETRY & !(jump & any_open))) then
    assert !room_besides_jumps(f)
      "first pass of the newest frame held back by frames a jump discarded";
  end;

  if status = CLAIM_RETRY then
    sched[l].waiting := d;
  end;

  if status = CLAIM_OK then
    fm.entry[e].claimed[t] := true;
    found := false;
    for i: lslot_t do
      if !found & sched[l].lslot[i].state = L_FREE then
        found := true;
        k := i;
      end;
    end;
    alias ls: sched[l].lslot[k] do
      ls.state := L_OPEN;
      ls.frame := f;
      ls.tile := t;
      ls.store := fm.entry[e].store;
      ls.stale := false;
    end;
    if sched[l].nslot[d.nslot].open then
      error "node slot still open at claim";
    end;
    sched[l].nslot[d.nslot].open := true;
    sched[l].nslot[d.nslot].lslot := k;
    sched[l].nslot[d.nslot].last := d.pass;
    accumulate(l, k, d, true);
  end;
end;

procedure new_tile(l: link_t; d: descriptor_t);
begin
  if busy_slots(l) < slot_limit(l) then
    claim(l, d, false);
  else
    sched[l].waiting := d;
  end;
end;

procedure clear_scheduler(l: link_t);
begin
  undefine sched[l];
  for s: nslot_t do
    sched[l].nslot[s].open := false;
  end;
  for k: lslot_t do
    sched[l].lslot[k].state := L_FREE;
  end;
end;

procedure clear_manager();
begin
  undefine fm;
  for e: entry_t do
    fm.entry[e].state := E_FREE;
  end;
  fm.holds_pending := false;
  fm.flush_pending := false;
end;

procedure start_close(f: frame_t);
begin
  if !isundefined(fm.closing) then
    error "close while one is pending";
  end;
  fm.closing := f;
  for l: link_t do
    close_older(l, f);
  end;
end;

-- video steps

-- a queue in reset takes nothing
procedure queue_release(b: store_t; skipped: boolean);
begin
  if queue_in_reset() then
    return;
  end;
  if video.count = QUEUE then
    error "release queue overflow";
  end;
  video.queue[video.count].store := b;
  video.queue[video.count].skipped := skipped;
  video.count := video.count + 1;
end;

procedure pop_release();
begin
  for i: queue_index_t do
    if i + 1 < video.count then
      video.queue[i] := video.queue[i + 1];
    end;
  end;
  video.count := video.count - 1;
  undefine video.queue[video.count];
end;

procedure clear_queue();
begin
  undefine video.queue;
  video.count := 0;
  video.head_sent := false;
end;

procedure video_take(b: store_t);
begin
  if video_holds(b) then
    error "handover of a buffer the video holds";
  end;
  if !isundefined(video.waiting) then
    queue_release(video.waiting, true);
  end;
  video.waiting := b;
  if copy_follows() then
    video.kept := b;
  end;
  if COUNT_BITS then
    video.taken_parity := !video.taken_parity;
  end;
end;

-- a frame dropped by a pixel reset is queued as skipped unless the copy
-- holds it
procedure queue_dropped();
begin
  if COUNT_BITS & dropped() & !copy_held() then
    queue_release(video.kept, true);
    undefine video.kept;
  end;
end;

-- frame manager side of a release and a holds report

procedure manager_release(b: store_t; skipped: boolean);
begin
  if fm.buffer[b] != B_VIDEO & fm.buffer[b] != B_UNKNOWN then
    error "release of a buffer the video does not hold";
  end;
  take_back(b, skipped);
end;

-- a holds report frees every other buffer given to the video, except a
-- handover not yet sent
procedure manager_holds();
begin
  for b: store_t do
    if vcore.message.holds[b] then
      if fm.buffer[b] != B_VIDEO & fm.buffer[b] != B_UNKNOWN then
        error "holds report names a buffer the video was not given";
      end;
      fm.buffer[b] := B_VIDEO;
    elsif (fm.buffer[b] = B_VIDEO | fm.buffer[b] = B_UNKNOWN)
          & (isundefined(fm.handover) | fm.handover != b) then
      take_back(b, false);
    end;
  end;
  fm.holds_pending := false;
end;

-- nodes

ruleset l: link_t; late: boolean; t: tile_t; s: nslot_t; p: pass_t do
  rule "node sends a pass"
    up & isundefined(sched[l].waiting.frame)
    & ((l = 0 & !late & s = t) | (l = 1 & s = 0 & t = TILES - 1))
  ==>
  var d: descriptor_t; k: lslot_t;
  begin
    d.frame := node_frame(late);
    d.tile := t;
    d.nslot := s;
    d.pass := p;

    if sched[l].nslot[s].open then
      k := sched[l].nslot[s].lslot;
      if sched[l].lslot[k].frame = d.frame & sched[l].lslot[k].tile = t then
        if p > sched[l].nslot[s].last then
          sched[l].nslot[s].last := p;
          accumulate(l, k, d, false);
        end;
      else
        close_tile(l, s);
        new_tile(l, d);
      end;
    else
      new_tile(l, d);
    end;
    update_frames();
  end;
end;

ruleset l: link_t; late: boolean do
  rule "node ends its frame"
    up & isundefined(sched[l].waiting.frame) & (l = 1 | !late)
  ==>
  var f: frame_t;
  begin
    f := node_frame(late);
    close_older(l, f);
    if isundefined(fm.newest_eof) then
      fm.newest_eof := f;
    elsif newer(f, fm.newest_eof) | (JUMP_RESTART & jumped(f, fm.newest_eof)) then
      fm.newest_eof := f;
    end;
    update_frames();
  end;
end;

-- A single lost link only stops its packets, which the nodes can do anyway,
-- so we model the loss of every link at once. The frame count restarts.
rule "every link is lost"
  up & losses < LOSSES
==>
begin
  up := false;
  losses := losses + 1;
  discard_frames(false);
end;

-- the nodes come back at a frame count moved by a multiple of RESTART_STEP
ruleset f: frame_t do
  rule "links are restored"
    !up & f % RESTART_STEP = 0
  ==>
  begin
    up := true;
    base := (base + f) % MODULUS;
  end;
end;

-- A render stall of k frame periods that brings the nodes back more than
-- WINDOW frames from the last closed one. It starts once every pass sent has
-- been written and every frame up to the newest end of frame has closed, as
-- the deadlines during the stall would do. Passes of the old numbering after
-- the stall, and a stall before any frame has closed, are left out.
ruleset k: 1..MODULUS-1 do
  rule "nodes skip frame numbers"
    up & stalls < STALLS & forall l: link_t do isundefined(sched[l].waiting.frame) end
    & forall l: link_t do busy_slots(l) = 0 end
    & !isundefined(fm.last_closed) & !isundefined(fm.newest_eof)
    & (forall e: entry_t do
         (fm.entry[e].state = E_OPEN & !fm.entry[e].flushed)
           -> newer(fm.entry[e].frame, fm.newest_eof)
       end)
    & jumped((node_frame(false) + k) % MODULUS, fm.last_closed)
  ==>
  begin
    stalls := stalls + 1;
    base := (base + k) % MODULUS;
  end;
end;

-- scheduler and writer

ruleset l: link_t do
  rule "scheduler claims a waiting pass"
    !isundefined(sched[l].waiting.frame) & busy_slots(l) < slot_limit(l)
  ==>
  var d: descriptor_t;
  begin
    d := sched[l].waiting;
    undefine sched[l].waiting;
    claim(l, d, true);
    update_frames();
  end;
end;

ruleset k: lslot_t do
  rule "tile is resolved and written"
    sched[0].lslot[k].state = L_CLOSED
  ==>
  begin
    write_tile(0, k);
    update_frames();
  end;
end;

-- frame manager

-- The house frame ends with the deadline, and a deadline during a close
-- waits for it to end. Discarded frames are left to their own close, so
-- their numbers never become the last closed one.
rule "deadline"
  isundefined(fm.closing)
==>
var any: boolean;
begin
  any := false;
  if !isundefined(fm.newest_eof) then
    for e: entry_t do
      if fm.entry[e].state = E_OPEN & !fm.entry[e].flushed then
        if !newer(fm.entry[e].frame, fm.newest_eof) then
          fm.entry[e].state := E_CLOSING;
          note_closed(fm.entry[e].frame);
          any := true;
        end;
      end;
    end;
    if any then
      start_close(fm.newest_eof);
    end;
  end;
  if house < RUN - 1 then
    house := house + 1;
  end;
  update_frames();
end;

rule "frame manager closes the discarded frames"
  fm.flush_pending & isundefined(fm.closing)
==>
var any: boolean; f: frame_t;
begin
  any := false;
  for e: entry_t do
    if fm.entry[e].state = E_OPEN & fm.entry[e].flushed then
      if !any then
        f := fm.entry[e].frame;
      elsif newer(fm.entry[e].frame, f) then
        f := fm.entry[e].frame;
      end;
      fm.entry[e].state := E_CLOSING;
      any := true;
    end;
  end;
  if any then
    start_close(f);
  end;
  fm.flush_pending := false;
  update_frames();
end;

-- video unit, core side

rule "video unit sends a handover"
  !isundefined(fm.handover) & isundefined(vcore.handover) & !vcore.awaiting
==>
begin
  vcore.handover := fm.handover;
  if COUNT_BITS then
    vcore.sent_parity := !vcore.sent_parity;
    vcore.sent_store := fm.handover;
  end;
  undefine fm.handover;
  update_frames();
end;

-- A copy of a release already taken is dropped by its sequence bit. At the
-- first report after a reset of the crossing, a count bit that differs from
-- ours means the last handover was lost, and it is released as skipped one
-- step before the report is taken.
rule "video unit takes a message"
  !isundefined(vcore.message.kind)
==>
begin
  alias m: vcore.message do
    if m.kind = V_RELEASE then
      if !COUNT_BITS | m.sequence = vcore.release_expected then
        if COUNT_BITS then
          vcore.release_expected := !vcore.release_expected;
          if !isundefined(vcore.sent_store) then
            if m.store = vcore.sent_store then
              vcore.sent_released := true;
            end;
          end;
        end;
        manager_release(m.store, m.skipped);
      end;
      undefine vcore.message;
    elsif COUNT_BITS & vcore.awaiting & m.taken != vcore.sent_parity & !vcore.sent_released then
      vcore.sent_parity := m.taken;
      manager_release(vcore.sent_store, true);
    else
      if COUNT_BITS & vcore.awaiting then
        vcore.sent_parity := m.taken;
      end;
      manager_holds();
      vcore.awaiting := false;
      undefine vcore.message;
    end;
  end;
end;

-- video unit, pixel side

rule "video takes a handover"
  !isundefined(vcore.handover)
==>
begin
  video_take(vcore.handover);
  undefine vcore.handover;
end;

rule "switch point"
  !isundefined(video.waiting)
==>
begin
  for t: tile_t do
    assert content[video.waiting][t] "displayed frame is not complete";
  end;
  if !isundefined(video.shown) then
    queue_release(video.shown, false);
  end;
  video.shown := video.waiting;
  owed[video.waiting] := false;
  undefine video.waiting;
  undefine video.kept;
end;

-- releases in order, then a pending holds report
-- a report waits while the copy holds a dropped frame
rule "video sends a message"
  isundefined(vcore.message.kind) & !video.head_sent & !queue_in_reset()
  & (video.count > 0 | (video.report_pending & !dropped()))
==>
begin
  if video.count > 0 then
    vcore.message.kind := V_RELEASE;
    vcore.message.store := video.queue[0].store;
    vcore.message.skipped := video.queue[0].skipped;
    vcore.message.sequence := video.release_parity;
    if COUNT_BITS then
      video.head_sent := true;
    else
      pop_release();
    end;
  else
    vcore.message.kind := V_HOLDS;
    for b: store_t do
      vcore.message.holds[b] := video_holds(b);
    end;
    vcore.message.taken := video.taken_parity;
    video.report_pending := false;
  end;
end;

rule "video sees its release answered"
  video.head_sent & isundefined(vcore.message.kind)
==>
begin
  pop_release();
  video.release_parity := !video.release_parity;
  video.head_sent := false;
end;

-- pixel reset

-- The handover and the message crossing are lost. The release queue, the
-- count bits and the waiting frame's copy outlive the reset, so the copy is
-- queued as skipped in the next clock, or held through a core reset, and a
-- release cut off in the crossing goes again. The release 1.0 unit empties
-- its queue and queues the waiting frame itself.
rule "pixel reset"
  pixel_resets < PIXEL_RESETS
==>
begin
  pixel_resets := pixel_resets + 1;

  undefine vcore.handover;
  undefine vcore.message;
  vcore.awaiting := true;
  vcore.sent_released := false;

  video.head_sent := false;
  if !COUNT_BITS then
    clear_queue();
    if !isundefined(video.waiting) then
      queue_release(video.waiting, true);
    end;
    undefine video.kept;
  end;
  undefine video.shown;
  undefine video.waiting;
  queue_dropped();
  video.report_pending := true;
end;

-- core reset

-- The core side restarts at once. The pixel side sees the reset in four
-- steps, and a pixel reset may land between any two of them.
ruleset delivered: boolean do
  rule "core reset asserted"
    resets < RESETS & video.core = CORE_RUNNING
  ==>
  begin
    resets := resets + 1;

    -- a handover already crossing either lands before the reset ends or is
    -- lost, and both sides of the video crossings restart with their count
    -- bits and the release queue
    if delivered & !isundefined(vcore.handover) then
      video_take(vcore.handover);
    end;
    undefine vcore;
    vcore.awaiting := true;
    vcore.sent_parity := false;
    vcore.sent_released := false;
    vcore.release_expected := false;
    clear_queue();
    video.core := CORE_ASSERTED;
    video.release_parity := false;
    video.taken_parity := false;
    video.report_pending := true;
    if !COPY_SURVIVES then
      undefine video.kept;
    end;

    for l: link_t do
      clear_scheduler(l);
    end;
    clear_manager();
    for b: store_t do
      fm.buffer[b] := B_UNKNOWN;
    end;
    fm.holds_pending := true;
  end;
end;

-- Counters restart, so only frames that the video or the copy still holds
-- when the copy sees the reset are owed. A pixel reset before that frees
-- the waiting frame uncounted.
rule "the core reset reaches the copy"
  video.core = CORE_ASSERTED
==>
begin
  video.core := CORE_SEEN;
  for b: store_t do
    owed[b] := owed[b] & (video_holds(b) | (!isundefined(video.kept) & video.kept = b));
  end;
end;

rule "core reset released"
  video.core = CORE_SEEN
==>
begin
  video.core := CORE_RELEASED;
end;

rule "the copy follows the waiting frame again"
  video.core = CORE_RELEASED
==>
begin
  video.core := CORE_RUNNING;
  if COPY_SURVIVES then
    queue_dropped();
  elsif !isundefined(video.waiting) then
    video.kept := video.waiting;
  end;
end;

startstate
begin
  up := true;
  house := 0;
  base := 0;
  resets := 0;
  losses := 0;
  pixel_resets := 0;
  stalls := 0;
  for l: link_t do
    clear_scheduler(l);
  end;
  clear_manager();
  for b: store_t do
    fm.buffer[b] := B_FREE;
  end;
  undefine video;
  video.core := CORE_RUNNING;
  video.count := 0;
  video.head_sent := false;
  video.release_parity := false;
  video.taken_parity := false;
  video.report_pending := false;
  undefine vcore;
  vcore.awaiting := false;
  vcore.sent_parity := false;
  vcore.sent_released := false;
  vcore.release_expected := false;
  for b: store_t do
    for t: tile_t do
      content[b][t] := false;
    end;
    owed[b] := false;
  end;
end;

-- ownership

invariant "a lane slot has one owner"
  forall l: link_t do forall k: lslot_t do
    ((sched[l].lslot[k].state = L_OPEN)
       = exists s: nslot_t do sched[l].nslot[s].open & sched[l].nslot[s].lslot = k end)
    & (forall s1: nslot_t do forall s2: nslot_t do
         (s1 != s2 & sched[l].nslot[s1].open & sched[l].nslot[s2].open)
           -> sched[l].nslot[s1].lslot != sched[l].nslot[s2].lslot
       end end)
  end end;

invariant "every frame-store buffer has one owner"
  forall b: store_t do
    ((fm.buffer[b] = B_OPEN)
       = (exists e: entry_t do fm.entry[e].state != E_FREE & fm.entry[e].store = b end))
    & (forall e1: entry_t do forall e2: entry_t do
         (e1 != e2 & fm.entry[e1].state != E_FREE & fm.entry[e2].state != E_FREE)
           -> fm.entry[e1].store != fm.entry[e2].store
       end end)
    & (fm.buffer[b] = B_VIDEO
       -> (video_holds(b) | crossing(b) | queued(b) | vcore.awaiting
           | (!isundefined(fm.handover) & fm.handover = b)))
    & ((video_holds(b) | crossing(b) | (!isundefined(fm.handover) & fm.handover = b)
        | (dropped() & video.kept = b))
       -> (fm.buffer[b] = B_VIDEO | fm.buffer[b] = B_UNKNOWN))
  end;

-- a release leaves the queue only once it has been applied, and the head
-- alone may have been applied already
invariant "every queued release is applied once"
  forall i: queue_index_t do
    i < video.count
      -> (fm.buffer[video.queue[i].store] = B_VIDEO
          | fm.buffer[video.queue[i].store] = B_UNKNOWN
          | (COUNT_BITS & i = 0 & video.release_parity != vcore.release_expected))
  end;

invariant "a frame owed to the display is given to the video"
  forall b: store_t do
    owed[b] -> (fm.buffer[b] = B_VIDEO | fm.buffer[b] = B_UNKNOWN)
  end;

-- tiles of discarded frames go to the spare region
invariant "the written bitmap matches the buffer"
  forall e: entry_t do forall t: tile_t do
    (fm.entry[e].state != E_FREE & !fm.entry[e].flushed & fm.entry[e].written[t])
      -> content[fm.entry[e].store][t]
  end end;

liveness "every frame closes and every slot and buffer comes back"
  forall e: entry_t do fm.entry[e].state = E_FREE end
  & !fm.holds_pending
  & forall l: link_t do forall k: lslot_t do
      sched[l].lslot[k].state = L_FREE
    end end
  & isundefined(fm.handover) & isundefined(vcore.handover)
  & isundefined(vcore.message.kind) & video.count = 0
  & !video.report_pending & !vcore.awaiting
  & forall b: store_t do
      fm.buffer[b] = B_FREE | (fm.buffer[b] = B_VIDEO & video_holds(b))
    end;
