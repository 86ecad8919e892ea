-- Kedge-ESP partition write pipeline, cycle by cycle
--
-- Each rule firing is one core_clk cycle. The destination table is read in
-- S1 and written at the end of S3, with a bypass from S2 and S3 into S1.
-- Slot A carries lane beats (first, middle and last beats of a row, with
-- pauses). Slot B carries the seal scan, which visits one destination per
-- cycle and is dropped when slot A holds the same destination in S1.
-- A tick marks every destination's page as timed out (timeout of 1 tick),
-- and the next operation on that destination seals it.
--
-- Size: two destinations, three pages of three beats (page cap 2), rows of
-- one to three beats, two banks (beat i in bank i mod 2) with a write
-- buffer of two entries each, one read engine.
-- Left out: resets, settings beats (a threshold reached is a free choice at
-- a row's last beat), byte counts, headers and trailers, the lane credits
-- and input FIFO (a stalled first beat holds the lane), egress stalls (a
-- granted page is read one beat per cycle from the next cycle on), the free
-- list order (the lowest free page is taken) and the spine's grant rules
-- beyond "idle engine and head_valid set". Timeout marks are cleared while
-- a destination has no open page, which changes no behaviour and keeps the
-- state count down.

const
  DESTS: 2;
  PAGES: 3;
  PAGE_CAP: PAGES - (DESTS - 1);
  PAGE_BEATS: 3;
  ROW_BEATS: 3;
  BANKS: 2;
  WRITE_DEPTH: 2;

type
  dest_t: 0..DESTS-1;
  page_t: 0..PAGES-1;
  beat_t: 0..PAGE_BEATS-1;
  fill_t: 0..PAGE_BEATS;
  length_t: 1..ROW_BEATS;
  left_t: 0..ROW_BEATS-1;
  bank_t: 0..BANKS-1;

  entry_r: record
    open: boolean;
    page: page_t;
    fill: fill_t;
    left: left_t;
  end;

  -- an operation past S1: its table result, a beat to write and a seal
  op_r: record
    valid: boolean;
    dest: dest_t;
    entry: entry_r;
    opened: boolean;
    write: boolean;
    write_page: page_t;
    write_beat: beat_t;
    seal: boolean;
    seal_page: page_t;
  end;

  write_r: record
    page: page_t;
    beat: beat_t;
  end;

  bank_fifo_r: record
    count: 0..WRITE_DEPTH;
    entry: array [0..WRITE_DEPTH-1] of write_r;
  end;

  page_state_t: enum { FREE, OPEN, SEALING, LISTED, READING };

  -- page bookkeeping; all but state and dest are checker state
  page_r: record
    state: page_state_t;
    dest: dest_t;
    fill: fill_t;
    written: array [beat_t] of boolean;
    row_open: boolean;
    ticked: boolean;
  end;

  list_r: record
    count: 0..PAGE_CAP;
    page: array [0..PAGE_CAP-1] of page_t;
  end;

var
  -- lane
  row_active: boolean;
  row_dest: dest_t;
  row_left: left_t;
  stalled: boolean;
  stalled_dest: dest_t;
  stalled_length: length_t;

  -- destination table and pipeline
  table: array [dest_t] of entry_r;
  timed_out: array [dest_t] of boolean;
  a2: op_r;
  a3: op_r;
  b2: op_r;
  b3: op_r;
  scan: dest_t;

  -- page manager
  page: array [page_t] of page_r;
  held: array [dest_t] of 0..PAGE_CAP;
  sealing: array [dest_t] of list_r;
  listed: array [dest_t] of list_r;
  head_valid: array [dest_t] of boolean;

  -- write buffer and read engine
  bank: array [bank_t] of bank_fifo_r;
  reading: boolean;
  read_page: page_t;
  read_beat: beat_t;

  -- checker: the table as if every operation wrote it at once
  latest: array [dest_t] of entry_r;


-- bypass: S2 before S3 before the table

function view(d: dest_t): entry_r;
begin
  if a2.valid & a2.dest = d then return a2.entry; endif;
  if b2.valid & b2.dest = d then return b2.entry; endif;
  if a3.valid & a3.dest = d then return a3.entry; endif;
  if b3.valid & b3.dest = d then return b3.entry; endif;
  return table[d];
end;

-- a page opened by an operation still in flight has not seen a tick
function timed_out_view(d: dest_t): boolean;
begin
  if a2.valid & a2.dest = d & a2.opened then return false; endif;
  if a3.valid & a3.dest = d & a3.opened then return false; endif;
  return timed_out[d];
end;

function in_write_buffer(p: page_t): boolean;
begin
  for b: bank_t do
    for i := 0 to WRITE_DEPTH - 1 do
      if i < bank[b].count & bank[b].entry[i].page = p then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function free_pages(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if page[p].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function same_entry(x: entry_r; y: entry_r): boolean;
begin
  if x.open != y.open | x.left != y.left then return false; endif;
  if x.open then
    return x.page = y.page & x.fill = y.fill;
  endif;
  return true;
end;

function can_take_page(d: dest_t): boolean;
begin
  return free_pages() > 0 & held[d] < PAGE_CAP;
end;

-- the free list hands out its lowest page
function lowest_free_page(): page_t;
begin
  for p: page_t do
    if page[p].state = FREE then return p; endif;
  endfor;
  error "no free page";
end;

procedure clear_op(var op: op_r);
begin
  undefine op;
  op.valid := false;
end;

procedure list_push(var list: list_r; p: page_t);
begin
  list.page[list.count] := p;
  list.count := list.count + 1;
end;

procedure list_pop(var list: list_r);
begin
  for i := 0 to PAGE_CAP - 2 do
    if i + 1 < list.count then
      list.page[i] := list.page[i + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.page[list.count];
end;

-- seal decided in S1; timeout_only marks a seal by the timeout alone
procedure seal_in_s1(var e: entry_r; var op: op_r; timeout_only: boolean);
var p: page_t;
begin
  p := e.page;
  assert page[p].state = OPEN "seal of a page that is not open";
  assert !page[p].row_open "page sealed with a row in progress";
  assert !timeout_only | page[p].ticked "timeout seal before a tick";
  page[p].state := SEALING;
  undefine page[p].row_open;
  undefine page[p].ticked;
  op.seal := true;
  op.seal_page := p;
  e.open := false;
  undefine e.page;
  undefine e.fill;
end;

procedure write_in_s1(var e: entry_r; var op: op_r; first: boolean; last: boolean);
var p: page_t;
begin
  p := e.page;
  assert page[p].state = OPEN & page[p].dest = op.dest "beat written to a page that is not open for it";
  assert e.fill < PAGE_BEATS "beat past the end of the page";
  assert e.fill = page[p].fill "beat written out of place";
  if first then
    assert !page[p].row_open "first beat while a row is in progress";
  else
    assert page[p].row_open "row beat without a row in progress";
  endif;
  op.write := true;
  op.write_page := p;
  op.write_beat := e.fill;
  page[p].fill := page[p].fill + 1;
  page[p].row_open := !last;
  e.fill := e.fill + 1;
end;


-- one cycle
--   beat: a lane beat arrives (the next of the row, or the first of a new row)
--   d, length: destination and length of a new row
--   threshold: the row's bytes reach the threshold at its last beat
--   tick, grant, grant_dest: timeout tick and read grant

ruleset beat: boolean; d: dest_t; length: length_t; threshold: boolean;
        tick: boolean; grant: boolean; grant_dest: dest_t do
  rule "cycle"
    -- inputs that matter in this state only, so no two firings are the same
    (!beat | !stalled)
    & ((beat & !row_active & !stalled) | (d = 0 & length = 1))
    & (threshold -> ((beat & ((!row_active & length = 1) | (row_active & row_left = 1)))
                     | (stalled & stalled_length = 1)))
    & (grant -> (!reading & head_valid[grant_dest]))
    & (!grant -> grant_dest = 0)
  ==>
  var first: boolean;
      last: boolean;
      od: dest_t;
      olength: length_t;
      s1: boolean;
      e: entry_r;
      na: op_r;
      nb: op_r;
      wait: boolean;
      read_bank: bank_t;
      read_now: boolean;
      w: write_r;
      p: page_t;
      timeout: boolean;
      new_page: page_t;
  begin
    clear_op(na);
    clear_op(nb);

    -- S1, slot A: the stalled first beat, else the lane beat
    s1 := false;
    if stalled then
      s1 := true;
      first := true;
      od := stalled_dest;
      olength := stalled_length;
    elsif beat then
      s1 := true;
      if row_active then
        first := false;
        od := row_dest;
        undefine olength;
      else
        first := true;
        od := d;
        olength := length;
      endif;
    endif;

    if s1 then
      e := view(od);
      if !same_entry(e, latest[od]) then
        error "table update lost in the bypass";
      endif;
      timeout := timed_out_view(od);
      na.valid := true;
      na.dest := od;
      na.opened := false;
      na.write := false;
      na.seal := false;
      wait := false;

      if first then
        last := olength = 1;
        if e.left != 0 then
          error "first beat while the table shows a row in progress";
        endif;
        if e.open & (e.fill + olength > PAGE_BEATS | timeout) then
          seal_in_s1(e, na, e.fill + olength <= PAGE_BEATS);
        endif;
        if !e.open then
          if can_take_page(od) then
            new_page := lowest_free_page();
            page[new_page].state := OPEN;
            page[new_page].dest := od;
            page[new_page].fill := 0;
            for i: beat_t do page[new_page].written[i] := false; endfor;
            page[new_page].row_open := false;
            page[new_page].ticked := false;
            held[od] := held[od] + 1;
            e.open := true;
            e.page := new_page;
            e.fill := 0;
            na.opened := true;
            timeout := false;
          else
            wait := true;
          endif;
        endif;
        if !wait then
          write_in_s1(e, na, true, last);
          e.left := olength - 1;
        endif;
      else
        if !e.open | e.left = 0 then
          error "row beat while the table shows no row in progress";
        endif;
        last := e.left = 1;
        write_in_s1(e, na, false, last);
        e.left := e.left - 1;
      endif;

      -- end of a row: full, threshold, or a timeout that waited for it
      if !wait & last then
        if e.fill = PAGE_BEATS | threshold | timeout then
          seal_in_s1(e, na, !(e.fill = PAGE_BEATS | threshold));
        endif;
      endif;

      na.entry := e;
      latest[od] := e;
      if !na.write & !na.seal then
        clear_op(na);
      endif;
    endif;

    -- S1, slot B: seal scan, dropped on a clash with slot A
    if !(s1 & od = scan) then
      e := view(scan);
      if e.open & e.left = 0 & timed_out_view(scan) then
        nb.valid := true;
        nb.dest := scan;
        nb.opened := false;
        nb.write := false;
        seal_in_s1(e, nb, true);
        nb.entry := e;
        latest[scan] := e;
      endif;
    endif;
    scan := (scan + 1) % DESTS;

    -- read engine: a read takes its bank, and a write to that bank waits
    read_now := reading;
    if read_now then
      read_bank := read_beat % BANKS;
      if !page[read_page].written[read_beat] then
        error "page beat read before it was written";
      endif;
    else
      undefine read_bank;
    endif;

    for b: bank_t do
      if bank[b].count > 0 & !(read_now & read_bank = b) then
        w := bank[b].entry[0];
        assert page[w.page].state = OPEN | page[w.page].state = SEALING "beat written to a sealed or freed page";
        page[w.page].written[w.beat] := true;
        for i := 0 to WRITE_DEPTH - 2 do
          if i + 1 < bank[b].count then
            bank[b].entry[i] := bank[b].entry[i + 1];
          endif;
        endfor;
        bank[b].count := bank[b].count - 1;
        undefine bank[b].entry[bank[b].count];
      endif;
    endfor;

    -- S2 beats enter the write buffer (the SRAM input register)
    if a2.valid & a2.write then
      w.page := a2.write_page;
      w.beat := a2.write_beat;
      if bank[w.beat % BANKS].count = WRITE_DEPTH then
        error "write buffer overflow";
      endif;
      bank[w.beat % BANKS].entry[bank[w.beat % BANKS].count] := w;
      bank[w.beat % BANKS].count := bank[w.beat % BANKS].count + 1;
    endif;

    if read_now then
      if read_beat + 1 = page[read_page].fill then
        -- the freed page can be taken from the next cycle
        held[page[read_page].dest] := held[page[read_page].dest] - 1;
        undefine page[read_page];
        page[read_page].state := FREE;
        reading := false;
        undefine read_page;
        undefine read_beat;
      else
        read_beat := read_beat + 1;
      endif;
    endif;

    -- grant from the spine: the oldest listed page of the destination
    if grant then
      if listed[grant_dest].count = 0 then
        error "grant for a destination with no listed page";
      endif;
      p := listed[grant_dest].page[0];
      list_pop(listed[grant_dest]);
      assert page[p].state = LISTED "granted page not listed";
      page[p].state := READING;
      reading := true;
      read_page := p;
      read_beat := 0;
    endif;

    -- S3: table write, and seals go to the page manager
    if a3.valid then
      table[a3.dest] := a3.entry;
      if a3.opened then timed_out[a3.dest] := false; endif;
      if a3.seal then list_push(sealing[a3.dest], a3.seal_page); endif;
    endif;
    if b3.valid then
      table[b3.dest] := b3.entry;
      if b3.seal then list_push(sealing[b3.dest], b3.seal_page); endif;
    endif;

    -- a sealed page enters its list, in seal order, once the write buffer
    -- holds none of its beats
    for dd: dest_t do
      if sealing[dd].count > 0 then
        p := sealing[dd].page[0];
        if !in_write_buffer(p) then
          list_pop(sealing[dd]);
          page[p].state := LISTED;
          list_push(listed[dd], p);
        endif;
      endif;
    endfor;

    -- tick: a page counts it once its first row is in the table
    if tick then
      for dd: dest_t do
        if !(a3.valid & a3.dest = dd & a3.opened) then
          timed_out[dd] := true;
        endif;
      endfor;
      for pp: page_t do
        if page[pp].state = OPEN
           & !(a2.valid & a2.opened & a2.write_page = pp)
           & !(a3.valid & a3.opened & a3.write_page = pp) then
          page[pp].ticked := true;
        endif;
      endfor;
    endif;

    -- pipeline advance
    a3 := a2;
    a2 := na;
    b3 := b2;
    b2 := nb;

    -- lane
    if s1 then
      if wait then
        stalled := true;
        stalled_dest := od;
        stalled_length := olength;
      else
        stalled := false;
        undefine stalled_dest;
        undefine stalled_length;
        if last then
          row_active := false;
          undefine row_dest;
          row_left := 0;
        else
          row_active := true;
          row_dest := od;
          row_left := e.left;
        endif;
      endif;
    endif;

    -- A timeout mark matters only while a page is open, so drop it
    -- otherwise to keep equal states equal.
    for dd: dest_t do
      head_valid[dd] := listed[dd].count > 0;
      if !latest[dd].open then
        timed_out[dd] := false;
      endif;
    endfor;
  end;
end;


startstate "after reset"
begin
  row_active := false;
  undefine row_dest;
  row_left := 0;
  stalled := false;
  undefine stalled_dest;
  undefine stalled_length;

  for d: dest_t do
    undefine table[d];
    table[d].open := false;
    table[d].left := 0;
    latest[d] := table[d];
    timed_out[d] := false;
    held[d] := 0;
    undefine sealing[d];
    sealing[d].count := 0;
    undefine listed[d];
    listed[d].count := 0;
    head_valid[d] := false;
  endfor;
  clear_op(a2);
  clear_op(a3);
  clear_op(b2);
  clear_op(b3);
  scan := 0;

  for p: page_t do
    undefine page[p];
    page[p].state := FREE;
  endfor;
  for b: bank_t do
    undefine bank[b];
    bank[b].count := 0;
  endfor;
  reading := false;
  undefine read_page;
  undefine read_beat;
end;


-- the table agrees with the checker wherever nothing is in flight

invariant "table never loses an update"
  forall d: dest_t do
    (!(a2.valid & a2.dest = d) & !(a3.valid & a3.dest = d)
     & !(b2.valid & b2.dest = d) & !(b3.valid & b3.dest = d))
    -> same_entry(table[d], latest[d])
  endforall;

invariant "page cap"
  forall d: dest_t do held[d] <= PAGE_CAP endforall;

invariant "a listed or read page has every beat written"
  forall p: page_t do
    (page[p].state = LISTED | page[p].state = READING)
    -> forall i: beat_t do i < page[p].fill -> page[p].written[i] endforall
  endforall;


-- reachability of the collisions

cover "a write waits behind a read of its bank"
  reading & exists b: bank_t do bank[b].count = WRITE_DEPTH endexists;

cover "a sealed page waits for the write buffer"
  exists d: dest_t do sealing[d].count > 0 & in_write_buffer(sealing[d].page[0]) endexists;

cover "a first beat waits for a page"
  stalled;

cover "the scan seals a page"
  b2.valid;

cover "back-to-back operations on one destination"
  a2.valid & a3.valid & a2.dest = a3.dest;
