-- Kedge-ESP page and credit protocol of one partition, message by message
--
-- Size: two destinations, two row ports sharing the partition lane, two
-- transport ports and three pages, so the page cap is 3 - (2 - 1) = 2.
-- A page holds two beats and a row is one or two beats, which is enough for
-- the fit, full, threshold and timeout seals and for a row in mid-write.
-- Transport holds two credits per destination and the counter saturates at
-- two, which stands for the 255 rule at this size.
-- The lane merges both row ports into one row stream, so row order is
-- checked per destination at the lane, which implies order per port.
-- Left out: resets, configuration rows, the byte count (a threshold seal,
-- and a timeout that fell in mid-row, are one free choice at a row's last
-- beat), the map (a row names its destination), the grant message (the read
-- engine takes a grant in the step that makes it), the seal arbiter's round
-- robin (any legal grant may be taken) and the order of the free list (any
-- free page may be taken).

const
  DESTS: 2;
  PORTS: 2;
  PAGES: 3;
  PAGE_CAP: PAGES - (DESTS - 1);
  PAGE_BEATS: 2;
  ROW_BEATS: 2;
  LEDGER: 2;
  CREDIT_MAX: LEDGER;
  ROW_MOD: 2;
  SEQ_MOD: 4;
  PORT_FIFO: 2;

type
  dest_t: scalarset(DESTS);
  port_t: scalarset(PORTS);
  tx_port_t: scalarset(PORTS);
  page_t: scalarset(PAGES);
  fill_t: 0..PAGE_BEATS;
  slot_t: 0..PAGE_BEATS-1;
  length_t: 1..ROW_BEATS;
  row_seq_t: 0..ROW_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  credit_t: 0..LEDGER;

  row_t: record
    dest: dest_t;
    seq: row_seq_t;
  end;

  page_state_t: enum { FREE, OPEN, SEALED, READING };

  page_r: record
    state: page_state_t;
    dest: dest_t;
    fill: fill_t;
    rows: fill_t;
    row: array [slot_t] of row_t;
    seq: seq_t;
  end;

  -- row on the partition lane, held for the whole row
  lane_r: record
    busy: boolean;
    port: port_t;
    row: row_t;
    length: length_t;
    taken: 0..ROW_BEATS-1;
  end;

  dest_r: record
    open: boolean;
    page: page_t;
    row_left: 0..ROW_BEATS-1;
    held: 0..PAGE_CAP;
    seq: seq_t;
  end;

  sealed_r: record
    count: 0..PAGE_CAP;
    page: array [0..PAGE_CAP-1] of page_t;
  end;

  -- frame messages on a transport port
  frame_kind_t: enum { HEAD, TAIL };
  frame_r: record
    kind: frame_kind_t;
    dest: dest_t;
    seq: seq_t;
  end;

  fifo_r: record
    count: 0..PORT_FIFO;
    entry: array [0..PORT_FIFO-1] of frame_r;
  end;

var
  -- row ports and the lane
  next_row: array [dest_t] of row_seq_t;
  lane: lane_r;

  -- partition
  page: array [page_t] of page_r;
  dest: array [dest_t] of dest_r;
  sealed: array [dest_t] of sealed_r;
  reading: boolean;
  read_page: page_t;
  read_port: tx_port_t;
  read_expect: array [dest_t] of row_seq_t;

  -- seal arbiter and credits
  credit: array [dest_t] of credit_t;

  -- transport
  fifo: array [tx_port_t] of fifo_r;
  owed: array [dest_t] of credit_t;
  used: array [dest_t] of credit_t;
  frame_open: array [dest_t] of boolean;
  expect_seq: array [dest_t] of seq_t;


-- helpers

function page_count(d: dest_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if page[p].state != FREE & page[p].dest = d then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fifo_has_room(q: tx_port_t): boolean;
begin
  return fifo[q].count < PORT_FIFO;
end;

procedure fifo_push(q: tx_port_t; m: frame_r);
begin
  fifo[q].entry[fifo[q].count] := m;
  fifo[q].count := fifo[q].count + 1;
end;

procedure fifo_pop(q: tx_port_t);
begin
  for i := 0 to PORT_FIFO - 2 do
    if i + 1 < fifo[q].count then
      fifo[q].entry[i] := fifo[q].entry[i + 1];
    endif;
  endfor;
  fifo[q].count := fifo[q].count - 1;
  undefine fifo[q].entry[fifo[q].count];
end;

procedure seal(d: dest_t);
var p: page_t;
begin
  assert dest[d].open "seal without an open page";
  p := dest[d].page;
  assert page[p].state = OPEN & page[p].dest = d "sealed page not open for its destination";
  assert dest[d].row_left = 0 "page sealed with a row in progress";
  assert page[p].fill > 0 "empty page sealed";
  page[p].state := SEALED;
  page[p].seq := dest[d].seq;
  dest[d].seq := (dest[d].seq + 1) % SEQ_MOD;
  sealed[d].page[sealed[d].count] := p;
  sealed[d].count := sealed[d].count + 1;
  dest[d].open := false;
  undefine dest[d].page;
end;

-- End of a row: full, threshold, or a timeout that fell in mid-row and
-- waited for the last beat. The last two are one free choice here.
procedure row_end(d: dest_t; threshold: boolean);
begin
  if page[dest[d].page].fill = PAGE_BEATS | threshold then
    seal(d);
  endif;
end;

procedure write_beat(d: dest_t; r: row_t; first: boolean);
var p: page_t;
begin
  p := dest[d].page;
  assert page[p].state = OPEN & page[p].dest = d "beat written to a page that is not open for it";
  assert page[p].fill < PAGE_BEATS "beat past the end of the page";
  if first then
    page[p].row[page[p].rows] := r;
    page[p].rows := page[p].rows + 1;
  endif;
  page[p].fill := page[p].fill + 1;
end;


-- row ports: a port takes the free lane for a whole row

ruleset port: port_t; d: dest_t; length: length_t do
  rule "row port starts a row"
    !lane.busy
  ==>
  begin
    lane.busy := true;
    lane.port := port;
    lane.row.dest := d;
    lane.row.seq := next_row[d];
    lane.length := length;
    lane.taken := 0;
    next_row[d] := (next_row[d] + 1) % ROW_MOD;
  end;
end;

procedure lane_advance();
begin
  if lane.taken + 1 = lane.length then
    undefine lane;
    lane.busy := false;
  else
    lane.taken := lane.taken + 1;
  endif;
end;


-- partition write side

rule "fit seal at a first beat"
  lane.busy & lane.taken = 0
  & dest[lane.row.dest].open
  & page[dest[lane.row.dest].page].fill + lane.length > PAGE_BEATS
==>
begin
  seal(lane.row.dest);
end;

ruleset p: page_t; threshold: boolean do
  rule "first beat opens a page"
    lane.busy & lane.taken = 0
    & !dest[lane.row.dest].open
    & page[p].state = FREE
    & dest[lane.row.dest].held < PAGE_CAP
    & (threshold -> lane.length = 1)
  ==>
  var d: dest_t;
  begin
    d := lane.row.dest;
    page[p].state := OPEN;
    page[p].dest := d;
    page[p].fill := 0;
    page[p].rows := 0;
    dest[d].open := true;
    dest[d].page := p;
    dest[d].held := dest[d].held + 1;
    write_beat(d, lane.row, true);
    dest[d].row_left := lane.length - 1;
    if lane.length = 1 then
      row_end(d, threshold);
    endif;
    lane_advance();
  end;
end;

ruleset threshold: boolean do
  rule "first beat joins the open page"
    lane.busy & lane.taken = 0
    & dest[lane.row.dest].open
    & page[dest[lane.row.dest].page].fill + lane.length <= PAGE_BEATS
    & (threshold -> lane.length = 1)
  ==>
  var d: dest_t;
  begin
    d := lane.row.dest;
    if dest[d].row_left != 0 then
      error "first beat while a row is in progress";
    endif;
    write_beat(d, lane.row, true);
    dest[d].row_left := lane.length - 1;
    if lane.length = 1 then
      row_end(d, threshold);
    endif;
    lane_advance();
  end;

  rule "next beat of a row"
    lane.busy & lane.taken > 0
    & (threshold -> lane.taken + 1 = lane.length)
  ==>
  var d: dest_t;
  begin
    d := lane.row.dest;
    if !dest[d].open | dest[d].row_left = 0 then
      error "row beat without a row in progress";
    endif;
    write_beat(d, lane.row, false);
    dest[d].row_left := dest[d].row_left - 1;
    if lane.taken + 1 = lane.length then
      if dest[d].row_left != 0 then
        error "last beat before the row's length";
      endif;
      row_end(d, threshold);
    endif;
    lane_advance();
  end;
end;

ruleset d: dest_t do
  rule "timeout seals an idle page"
    dest[d].open & dest[d].row_left = 0
  ==>
  begin
    seal(d);
  end;
end;


-- seal arbiter and read engine: a sealed page, a credit, an idle partition
-- and a port. A partition whose frame is still in a port's FIFO is granted
-- only that port. The grant is taken in the same step.

ruleset d: dest_t; q: tx_port_t do
  rule "seal arbiter grants and the read engine starts"
    sealed[d].count > 0 & credit[d] > 0 & !reading & fifo_has_room(q)
    & forall r: tx_port_t do (r != q -> fifo[r].count = 0) endforall
  ==>
  var p: page_t;
      m: frame_r;
      r: row_t;
  begin
    credit[d] := credit[d] - 1;
    used[d] := used[d] + 1;

    p := sealed[d].page[0];
    for i := 0 to PAGE_CAP - 2 do
      if i + 1 < sealed[d].count then
        sealed[d].page[i] := sealed[d].page[i + 1];
      endif;
    endfor;
    sealed[d].count := sealed[d].count - 1;
    undefine sealed[d].page[sealed[d].count];

    assert page[p].state = SEALED & page[p].dest = d "granted page not sealed for its destination";
    assert !(dest[d].open & dest[d].page = p) "page read while it is written";
    page[p].state := READING;
    reading := true;
    read_page := p;
    read_port := q;

    -- Rows leave in page order, so row order is checked here and frame
    -- order at transport. The lane merges both row ports into one stream,
    -- so order per destination at the lane implies order per port.
    for i: slot_t do
      if i < page[p].rows then
        r := page[p].row[i];
        if r.dest != d then
          error "row in a page of another destination";
        endif;
        if r.seq != read_expect[d] then
          error "row lost, repeated or out of order";
        endif;
        read_expect[d] := (r.seq + 1) % ROW_MOD;
      endif;
    endfor;

    m.kind := HEAD;
    m.dest := d;
    m.seq := page[p].seq;
    fifo_push(q, m);
    undefine page[p].row;
    undefine page[p].seq;
    undefine page[p].fill;
    undefine page[p].rows;
  end;
end;

rule "read engine sends the trailer and frees the page"
  reading & fifo_has_room(read_port)
==>
var m: frame_r;
    d: dest_t;
begin
  d := page[read_page].dest;
  undefine m;
  m.kind := TAIL;
  m.dest := d;
  fifo_push(read_port, m);
  dest[d].held := dest[d].held - 1;
  undefine page[read_page];
  page[read_page].state := FREE;
  reading := false;
  undefine read_page;
  undefine read_port;
end;


-- transport: accepts frames, checks their order and returns credits

ruleset q: tx_port_t do
  rule "transport accepts a beat"
    fifo[q].count > 0
  ==>
  var m: frame_r;
  begin
    m := fifo[q].entry[0];
    fifo_pop(q);
    switch m.kind
    case HEAD:
      if frame_open[m.dest] then
        error "header before the trailer of the destination's previous frame";
      endif;
      if m.seq != expect_seq[m.dest] then
        error "frame out of sequence";
      endif;
      expect_seq[m.dest] := (expect_seq[m.dest] + 1) % SEQ_MOD;
      frame_open[m.dest] := true;
    case TAIL:
      if !frame_open[m.dest] then
        error "trailer without a header";
      endif;
      frame_open[m.dest] := false;
      used[m.dest] := used[m.dest] - 1;
      owed[m.dest] := owed[m.dest] + 1;
    endswitch;
  end;
end;

ruleset d: dest_t do
  rule "transport returns a credit"
    owed[d] > 0
  ==>
  begin
    owed[d] := owed[d] - 1;
    if credit[d] = CREDIT_MAX then
      error "credit counter saturated, credit lost";
    endif;
    credit[d] := credit[d] + 1;
  end;
end;


startstate "after reset"
begin
  for d: dest_t do
    next_row[d] := 0;
  endfor;
  undefine lane;
  lane.busy := false;

  for p: page_t do
    undefine page[p];
    page[p].state := FREE;
  endfor;
  for d: dest_t do
    undefine dest[d];
    dest[d].open := false;
    dest[d].row_left := 0;
    dest[d].held := 0;
    dest[d].seq := 0;
    undefine sealed[d];
    sealed[d].count := 0;
    credit[d] := 0;
    owed[d] := LEDGER;
    used[d] := 0;
    frame_open[d] := false;
    expect_seq[d] := 0;
    read_expect[d] := 0;
  endfor;
  reading := false;
  undefine read_page;
  undefine read_port;

  for q: tx_port_t do
    undefine fifo[q];
    fifo[q].count := 0;
  endfor;
end;


-- ownership

invariant "a destination holds at most the page cap"
  forall d: dest_t do
    dest[d].held = page_count(d) & dest[d].held <= PAGE_CAP
  endforall;

invariant "a free page belongs to no destination"
  forall p: page_t do
    page[p].state = FREE
    -> (isundefined(page[p].dest)
        & forall d: dest_t do !(dest[d].open & dest[d].page = p) endforall
        & !(reading & read_page = p))
  endforall;

invariant "an open page is the open page of exactly its destination"
  forall p: page_t do
    page[p].state = OPEN
    -> (dest[page[p].dest].open & dest[page[p].dest].page = p
        & forall d: dest_t do (d != page[p].dest -> !(dest[d].open & dest[d].page = p)) endforall)
  endforall;

invariant "a sealed page is listed once for its destination"
  forall p: page_t do
    page[p].state = SEALED
    -> forall d: dest_t do
         (exists i: 0..PAGE_CAP-1 do i < sealed[d].count & sealed[d].page[i] = p endexists)
         = (d = page[p].dest)
       endforall
  endforall;

invariant "a read page is the read engine's page"
  forall p: page_t do
    page[p].state = READING -> (reading & read_page = p)
  endforall;

-- credits: counter, returns in flight, owed and used add up to the ledger

invariant "credits are conserved"
  forall d: dest_t do
    credit[d] + owed[d] + used[d] = LEDGER
  endforall;

-- progress: from every state the block can drain completely

liveness "everything can drain"
  !lane.busy & !reading
  & forall p: page_t do page[p].state = FREE endforall
  & forall q: tx_port_t do fifo[q].count = 0 endforall;

-- reachability of the collisions

cover "a row waits at the page cap"
  lane.busy & lane.taken = 0 & dest[lane.row.dest].held = PAGE_CAP & !dest[lane.row.dest].open;

cover "a row waits for an empty free list"
  lane.busy & lane.taken = 0 & !dest[lane.row.dest].open
  & forall p: page_t do page[p].state != FREE endforall;

cover "a frame is granted behind an unaccepted frame on its port"
  exists q: tx_port_t do
    fifo[q].count = 2 & fifo[q].entry[0].kind = TAIL & fifo[q].entry[1].kind = HEAD
  endexists;

cover "two frames of one destination in flight"
  exists d: dest_t do used[d] = 2 endexists;

cover "credit counter at its maximum"
  exists d: dest_t do credit[d] = CREDIT_MAX endexists;

cover "fit seal leaves a row waiting for a page"
  lane.busy & lane.taken = 0 & !dest[lane.row.dest].open & lane.length = 2
  & exists p: page_t do page[p].state = SEALED & page[p].dest = lane.row.dest & page[p].fill = 1 endexists;
