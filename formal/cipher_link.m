-- Cipher link message model

const
  CHANS: 3;
  TAGS: 3;
  CHUNKS: 4;
  CAP: 2;
  SHARED: 1;
  MAXRES: 2;
  SEQS: 3;
  QLEN: 3;
  FIFO: 2;

type
  chan_t: 0..CHANS-1;
  tag_t: scalarset(TAGS);
  chunk_t: scalarset(CHUNKS);
  seq_t: 0..SEQS-1;
  size_t: 1..MAXRES;
  part_t: 0..MAXRES-1;
  count_t: 0..MAXRES;
  qindex_t: 0..QLEN-1;
  qcount_t: 0..QLEN;
  findex_t: 0..FIFO-1;
  fcount_t: 0..FIFO;

  packet_t: record
    chan: chan_t;
    seq: seq_t;
    size: size_t;
  end;

  word_t: record
    chan: chan_t;
    seq: seq_t;
    part: part_t;
  end;

  tag_state_t: enum { T_FREE, T_ISSUED, T_RETURNED, T_SENDING };

  tag_entry_t: record
    state: tag_state_t;
    pkt: packet_t;
    chunk: array [part_t] of chunk_t;
    bursts: count_t;
    bad: boolean;
    shared: boolean;
  end;

  cluster_entry_t: record
    busy: boolean;
    chan: chan_t;
    seq: seq_t;
  end;

  burst_t: record
    chan: chan_t;
    data: word_t;
    last: boolean;
    replay: boolean;
  end;

  egress_t: record
    busy: boolean;
    tag: tag_t;
    next: count_t;
    acked: count_t;
    rewind: boolean;
    replay: boolean;
  end;

  msg_t: enum { M_ACK, M_RETRY };

var
  -- complete packets in arrival order
  queue: array [qindex_t] of packet_t;
  queued: qcount_t;
  arrival_seq: array [chan_t] of seq_t;

  -- tag table, pending chunks, cluster
  tags: array [tag_t] of tag_entry_t;
  owner: array [chunk_t] of tag_t;
  store: array [chunk_t] of word_t;
  cluster: array [tag_t] of cluster_entry_t;

  -- egress and merge
  egress: array [chan_t] of egress_t;
  release_seq: array [chan_t] of seq_t;
  fifo: array [findex_t] of burst_t;
  fifo_count: fcount_t;
  discard: array [chan_t] of boolean;

  -- far end
  far_xoff: array [chan_t] of boolean;
  part_xoff: array [chan_t] of boolean;
  held: array [chan_t] of boolean;

  -- own places
  own: array [chan_t] of boolean;
  far_seq: array [chan_t] of seq_t;
  far_part: array [chan_t] of count_t;

function in_flight(c: chan_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if tags[t].state != T_FREE & tags[t].pkt.chan = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for k: chunk_t do
    if isundefined(owner[k]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function queued_on(c: chan_t): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for i: qindex_t do
    if i < queued & queue[i].chan = c then
      n := n + 1;
    end;
  end;
  return n;
end;

-- packets in flight on shared places
function shared_in_use(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if tags[t].state != T_FREE then
      if tags[t].shared then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function own_free(c: chan_t): boolean;
begin
  return !own[c] & !part_xoff[c];
end;

-- head of its channel in the queue, channel under its cap, and a place for the packet
function eligible(i: qindex_t): boolean;
var c: chan_t;
begin
  if i >= queued then
    return false;
  end;
  c := queue[i].chan;
  for j: qindex_t do
    if j < i & queue[j].chan = c then
      return false;
    end;
  end;
  return in_flight(c) < CAP & (own_free(c) | shared_in_use() < SHARED);
end;

function oldest_eligible(): 0..QLEN;
begin
  for i: qindex_t do
    if eligible(i) then
      return i;
    end;
  end;
  return QLEN;
end;

-- the R2-3 barrier keeps freed chunks for the oldest eligible packet
function pick(): 0..QLEN;
begin
  return oldest_eligible();
end;

function tag_available(): boolean;
begin
  return exists t: tag_t do tags[t].state = T_FREE end;
end;

procedure release_tag(t: tag_t);
var c: chan_t; was_shared: boolean;
begin
  c := tags[t].pkt.chan;
  was_shared := tags[t].shared;
  for p: part_t do
    if p < tags[t].pkt.size then
      undefine store[tags[t].chunk[p]];
      undefine owner[tags[t].chunk[p]];
    end;
  end;
  undefine tags[t];
  tags[t].state := T_FREE;
  if !was_shared then
    own[c] := false;
  end;
end;

-- take one ack or retry in egress
procedure merge_message(c: chan_t; m: msg_t);
var t: tag_t;
begin
  if !egress[c].busy then
    error "merge message for an idle channel";
  end;
  if egress[c].rewind | egress[c].acked >= egress[c].next then
    error "merge message with no burst outstanding";
  end;
  t := egress[c].tag;
  if m = M_ACK then
    egress[c].acked := egress[c].acked + 1;
    if egress[c].acked = tags[t].bursts then
      release_seq[c] := (release_seq[c] + 1) % SEQS;
      release_tag(t);
      undefine egress[c];
      egress[c].busy := false;
    end;
  else
    egress[c].next := egress[c].acked;
    egress[c].rewind := true;
  end;
end;

startstate
begin
  undefine queue;
  queued := 0;
  undefine tags;
  for t: tag_t do
    tags[t].state := T_FREE;
    cluster[t].busy := false;
    undefine cluster[t].chan;
    undefine cluster[t].seq;
  end;
  undefine owner;
  undefine store;
  undefine fifo;
  fifo_count := 0;
  for c: chan_t do
    arrival_seq[c] := 0;
    release_seq[c] := 0;
    far_seq[c] := 0;
    far_part[c] := 0;
    far_xoff[c] := false;
    part_xoff[c] := false;
    held[c] := false;
    own[c] := false;
    discard[c] := false;
    undefine egress[c];
    egress[c].busy := false;
  end;
  held[1] := true;
  far_xoff[1] := true;
  part_xoff[1] := true;
end;

-- complete a packet in reassembly; only channel 2 carries long packets, channel 1 has one packet and channel 0 two
ruleset c: chan_t; s: size_t do
  rule "packet complete"
    queued < QLEN & queued_on(c) = 0 & (c = 2 | s = 1) & (c != 1 | arrival_seq[1] = 0) & (c != 0 | arrival_seq[0] < 2)
  ==>
  begin
    queue[queued].chan := c;
    queue[queued].seq := arrival_seq[c];
    queue[queued].size := s;
    queued := queued + 1;
    arrival_seq[c] := (arrival_seq[c] + 1) % SEQS;
  end;
end;

-- issue the oldest eligible packet once its return fits
rule "issue request"
  pick() < QLEN & tag_available() & free_chunks() >= queue[pick()].size
==>
var i: qindex_t; t: tag_t; n: count_t; found: boolean;
begin
  i := pick();
  found := false;
  for u: tag_t do
    if !found & tags[u].state = T_FREE then
      t := u;
      found := true;
    end;
  end;
  for j: qindex_t do
    if j < i & eligible(j) then
      error "younger packet reserved past an older eligible one";
    end;
  end;
  assert !cluster[t].busy "tag reused while the cluster holds it";
  tags[t].shared := !own_free(queue[i].chan);
  if !tags[t].shared then
    own[queue[i].chan] := true;
  end;
  tags[t].state := T_ISSUED;
  tags[t].pkt := queue[i];
  tags[t].bad := false;
  tags[t].bursts := 0;
  n := 0;
  for k: chunk_t do
    if n < queue[i].size & isundefined(owner[k]) then
      owner[k] := t;
      tags[t].chunk[n] := k;
      n := n + 1;
    end;
  end;
  cluster[t].busy := true;
  cluster[t].chan := queue[i].chan;
  cluster[t].seq := queue[i].seq;
  for j: qindex_t do
    if j >= i & j + 1 < queued then
      queue[j] := queue[j + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- return in any order, filling its reservation
ruleset t: tag_t do
  rule "cluster return"
    cluster[t].busy
  ==>
  begin
    if tags[t].state != T_ISSUED then
      error "return for a tag without a request";
    end;
    for p: part_t do
      if p < tags[t].pkt.size then
        store[tags[t].chunk[p]].chan := cluster[t].chan;
        store[tags[t].chunk[p]].seq := cluster[t].seq;
        store[tags[t].chunk[p]].part := p;
      end;
    end;
    tags[t].bursts := tags[t].pkt.size;
    tags[t].bad := false;
    tags[t].state := T_RETURNED;
    cluster[t].busy := false;
    undefine cluster[t].chan;
    undefine cluster[t].seq;
  end;
end;

-- release the next packet of a channel, or drop a failed one
ruleset c: chan_t; t: tag_t do
  rule "release in channel order"
    !egress[c].busy & tags[t].state = T_RETURNED
    & tags[t].pkt.chan = c & tags[t].pkt.seq = release_seq[c]
  ==>
  begin
    if tags[t].bad then
      assert far_seq[c] = tags[t].pkt.seq & far_part[c] = 0 "drop out of order";
      far_seq[c] := (far_seq[c] + 1) % SEQS;
      release_seq[c] := (release_seq[c] + 1) % SEQS;
      release_tag(t);
    else
      tags[t].state := T_SENDING;
      egress[c].busy := true;
      egress[c].tag := t;
      egress[c].next := 0;
      egress[c].acked := 0;
      egress[c].rewind := false;
      egress[c].replay := false;
    end;
  end;
end;

-- send one burst to the merge
ruleset c: chan_t do
  rule "egress burst"
    egress[c].busy & !egress[c].rewind & !part_xoff[c]
    & egress[c].next < tags[egress[c].tag].bursts & fifo_count < FIFO
  ==>
  var t: tag_t;
  begin
    t := egress[c].tag;
    fifo[fifo_count].chan := c;
    fifo[fifo_count].data := store[tags[t].chunk[egress[c].next]];
    fifo[fifo_count].last := egress[c].next + 1 = tags[t].bursts;
    fifo[fifo_count].replay := egress[c].replay;
    fifo_count := fifo_count + 1;
    egress[c].next := egress[c].next + 1;
    egress[c].replay := false;
  end;
end;

-- check XOFF at the head burst, then send, discard or retry
rule "merge head"
  fifo_count > 0
==>
var b: burst_t; c: chan_t;
begin
  b := fifo[0];
  c := b.chan;
  for i: findex_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  if discard[c] & !b.replay then
    -- dropped silently until the replayed burst arrives
  elsif far_xoff[c] then
    discard[c] := true;
    merge_message(c, M_RETRY);
  else
    discard[c] := false;
    if b.data.chan != c | b.data.seq != far_seq[c] | b.data.part != far_part[c] then
      error "far end received the wrong burst";
    end;
    if b.last then
      far_seq[c] := (far_seq[c] + 1) % SEQS;
      far_part[c] := 0;
    else
      far_part[c] := far_part[c] + 1;
    end;
    merge_message(c, M_ACK);
  end;
end;

-- resume a rewound channel after XON
ruleset c: chan_t do
  rule "egress replay"
    egress[c].busy & egress[c].rewind & !part_xoff[c]
  ==>
  begin
    egress[c].rewind := false;
    egress[c].replay := true;
  end;
end;

-- far end flow control
ruleset c: chan_t do
  rule "far end toggles XOFF"
    c = 2
  ==>
  begin
    far_xoff[c] := !far_xoff[c];
  end;

  rule "flow-control update"
    part_xoff[c] != far_xoff[c]
  ==>
  begin
    part_xoff[c] := far_xoff[c];
  end;
end;

-- channel 0 may be held while it has a packet in flight; channel 1 is held from the start
rule "far end holds channel 0 in XOFF"
  !held[0] & in_flight(0) > 0
==>
begin
  held[0] := true;
  far_xoff[0] := true;
end;

invariant "each chunk has one owner"
  forall t: tag_t do
    tags[t].state != T_FREE ->
      forall p: part_t do
        p < tags[t].pkt.size -> (!isundefined(owner[tags[t].chunk[p]]) & owner[tags[t].chunk[p]] = t)
      end
  end
  & forall k: chunk_t do
    !isundefined(owner[k]) ->
      (tags[owner[k]].state != T_FREE
       & exists p: part_t do p < tags[owner[k]].pkt.size & tags[owner[k]].chunk[p] = k end)
  end;

invariant "each sending tag has one channel"
  forall t: tag_t do
    tags[t].state = T_SENDING ->
      (egress[tags[t].pkt.chan].busy & egress[tags[t].pkt.chan].tag = t)
  end
  & forall c: chan_t do
    egress[c].busy -> (tags[egress[c].tag].state = T_SENDING & tags[egress[c].tag].pkt.chan = c)
  end;

invariant "pending cap"
  forall c: chan_t do in_flight(c) <= CAP end;

invariant "shared places"
  shared_in_use() <= SHARED;

invariant "one packet on each own place"
  forall c: chan_t do
    own[c] = (exists t: tag_t do tags[t].state != T_FREE & tags[t].pkt.chan = c & !tags[t].shared end)
  end;

liveness "channel 2 delivers (a)" far_seq[2] = 0;
liveness "channel 2 delivers (b)" far_seq[2] = 2;
liveness "channel 0 delivers all it has received unless held"
  held[0] | (far_seq[0] = arrival_seq[0] & queued_on(0) = 0 & in_flight(0) = 0);

