-- -----------------------------------------------------------------------------
-- retry_link.m: retry, ack and link reset between two adapters
-- -----------------------------------------------------------------------------

-- Sizes
-- SEQ and WINDOW keep the design's ratio of 256 to 128, so the gap and
-- duplicate ranges of the receiver and the stale-ack test split the sequence
-- space as in the design. Side 0 fills its window and side 1 sends a few
-- flits back. The reset run sets RESETS to 1 and REVERSE_FLITS to 0.
const
  SEQ:           4;
  WINDOW:        2;
  RX_SLOTS:      1;
  DEPTH:         1;
  RESETS:        0;
  RETRAINS:      0;
  REVERSE_FLITS: 2;
  EPOCHS:        4;

  -- Rule variants for the failing runs
  -- 0 rules as corrected
  -- 2 no init rule, the partner keeps its sequence state
  -- 4 every good TRAIN flit in ACTIVE retrains and applies the init rule
  VARIANT:       0;

type
  Side:    0..1;
  Seq:     0..SEQ-1;
  Tag:     0..2*SEQ-1;
  Slot:    0..WINDOW-1;
  Epoch:   0..EPOCHS;
  Count:   0..DEPTH+1;
  Index:   0..DEPTH;
  Phase:   enum { TRAIN, ALIGN, ACTIVE };
  Kind:    enum { IDLE, DATA, TRAINING, PATTERN, BAD };

  -- tag and epoch are checker-only fields that name the payload
  Flit: record
    kind:     Kind;
    seq:      Seq;
    tag:      Tag;
    epoch:    Epoch;
    ack:      boolean;
    ack_seq:  Seq;
    nak:      boolean;
    aligned:  boolean;
    init:     boolean;
    early:    boolean;
  end;

  Channel: record
    count: Count;
    flit:  array [Index] of Flit;
  end;

  Adapter: record
    phase:        Phase;
    fresh:        boolean;
    rx_aligned:   boolean;
    partner_ok:   boolean;
    pattern_out:  boolean;

    next_tag:     Tag;
    tx_oldest:    Seq;
    retry:        array [Slot] of Tag;
    replaying:    boolean;
    replay_ptr:   Seq;

    rx_expected:  Seq;
    rx_count:     0..RX_SLOTS;
    nak_out:      boolean;
    nak_pending:  boolean;

    resets_left:  0..RESETS;
    retrains_left: 0..RETRAINS;
    epoch:        Epoch;
    rx_epoch:     Epoch;
    rx_tag:       Tag;
  end;

var
  adapter: array [Side] of Adapter;
  channel: array [Side] of Channel;
  frozen:  boolean;
  reverse_left: 0..REVERSE_FLITS;

-- ============================================================================
-- Helpers
-- ============================================================================

function tx_next(a: Adapter): Seq;
begin
  return a.next_tag % SEQ;
end;

function outstanding(a: Adapter): 0..SEQ-1;
begin
  return (a.next_tag % SEQ + SEQ - a.tx_oldest) % SEQ;
end;

function room(s: Side; limit: Count): boolean;
begin
  return channel[s].count < limit;
end;

procedure push(s: Side; f: Flit);
begin
  assert channel[s].count <= DEPTH "channel overflow";
  channel[s].flit[channel[s].count] := f;
  channel[s].count := channel[s].count + 1;
end;

procedure pop(s: Side);
begin
  for i: Index do
    if i < DEPTH then
      channel[s].flit[i] := channel[s].flit[i + 1];
    end;
  end;
  undefine channel[s].flit[DEPTH];
  channel[s].count := channel[s].count - 1;
end;

procedure request_nak(var a: Adapter);
begin
  if !a.nak_pending then
    a.nak_pending := true;
    a.nak_out := true;
  end;
end;

-- Header fields added after the scheduler, for every flit that leaves
procedure stamp(var f: Flit; var a: Adapter);
begin
  f.ack := (a.phase = ACTIVE);
  if f.ack then
    f.ack_seq := (a.rx_expected + SEQ - 1) % SEQ;
  end;
  f.nak := a.nak_out;
  a.nak_out := false;
  f.early := false;
end;

procedure start_replay(var a: Adapter);
begin
  if outstanding(a) > 0 then
    a.replaying := true;
    a.replay_ptr := a.tx_oldest;
  end;
end;

procedure new_epoch(var a: Adapter);
begin
  assert a.epoch < EPOCHS "sequence state cleared repeatedly without a reset";
  a.epoch := a.epoch + 1;
end;

-- Sequence, acknowledgement and retry state cleared
procedure clear_sequence(var a: Adapter);
begin
  new_epoch(a);
  a.next_tag := 0;
  a.tx_oldest := 0;
  undefine a.retry;
  a.replaying := false;
  undefine a.replay_ptr;
  a.rx_expected := 0;
  a.nak_out := false;
  a.nak_pending := false;
  a.fresh := true;
end;

procedure enter_train(s: Side);
var
  f: Flit;
begin
  adapter[s].phase := TRAIN;
  adapter[s].rx_aligned := false;
  adapter[s].partner_ok := false;
  adapter[s].pattern_out := true;
  undefine f;
  f.kind := PATTERN;
  f.early := false;
  push(s, f);
end;

-- Epochs are only compared, so each direction's epochs are shifted down to
-- start at 0, which keeps the state space finite and small.
procedure normalize_epochs();
var
  low: boolean;
begin
  for s: Side do
    low := adapter[s].epoch = 0 | adapter[1 - s].rx_epoch = 0;
    for i: Index do
      if i < channel[s].count & channel[s].flit[i].kind = DATA then
        low := low | channel[s].flit[i].epoch = 0;
      end;
    end;
    if !low then
      adapter[s].epoch := adapter[s].epoch - 1;
      adapter[1 - s].rx_epoch := adapter[1 - s].rx_epoch - 1;
      for i: Index do
        if i < channel[s].count & channel[s].flit[i].kind = DATA then
          channel[s].flit[i].epoch := channel[s].flit[i].epoch - 1;
        end;
      end;
    end;
  end;
end;

-- Partner's receiver must have taken every flit freed by an ack
procedure check_delivered(s: Side; tag: Tag);
begin
  alias r: adapter[1 - s] do
    assert r.rx_epoch = adapter[s].epoch
      & (r.rx_tag + 2*SEQ - tag) % (2*SEQ) >= 1
      & (r.rx_tag + 2*SEQ - tag) % (2*SEQ) <= WINDOW
      "acknowledged flit was never delivered";
  end;
end;

procedure process_ack(s: Side; ack_seq: Seq);
var
  freed: 0..SEQ;
  ptr_distance: 0..SEQ;
begin
  alias a: adapter[s] do
    freed := (ack_seq + 1 + SEQ - a.tx_oldest) % SEQ;
    if freed <= outstanding(a) & freed > 0 then
      if a.replaying then
        ptr_distance := (a.replay_ptr + SEQ - a.tx_oldest) % SEQ;
      end;
      for i: 0..SEQ-1 do
        if i < freed then
          assert !isundefined(a.retry[(a.tx_oldest + i) % SEQ % WINDOW]) "freeing an empty slot";
          check_delivered(s, a.retry[(a.tx_oldest + i) % SEQ % WINDOW]);
          undefine a.retry[(a.tx_oldest + i) % SEQ % WINDOW];
        end;
      end;
      a.tx_oldest := (a.tx_oldest + freed) % SEQ;

      -- Replay pointer skips flits freed under it, since their slots are empty
      if a.replaying then
        if outstanding(a) = 0 then
          a.replaying := false;
          undefine a.replay_ptr;
        elsif ptr_distance < freed then
          a.replay_ptr := a.tx_oldest;
        end;
      end;
    end;
  end;
end;

-- Order and data of every delivered flit
procedure check_accept(s: Side; f: Flit);
begin
  alias a: adapter[s] do
    assert f.epoch >= a.rx_epoch "flit from an earlier sequence epoch delivered";
    if f.epoch = a.rx_epoch then
      assert f.tag = a.rx_tag "delivered flit out of order or with wrong payload";
    else
      assert f.tag = 0 "first flit after a partner reset is not the first one sent";
    end;
    a.rx_epoch := f.epoch;
    a.rx_tag := (f.tag + 1) % (2*SEQ);
  end;
end;

procedure check_duplicate(s: Side; f: Flit);
begin
  alias a: adapter[s] do
    assert f.epoch <= a.rx_epoch "new flit discarded as a duplicate";
    if f.epoch = a.rx_epoch then
      assert (a.rx_tag + 2*SEQ - f.tag) % (2*SEQ) >= 1
        & (a.rx_tag + 2*SEQ - f.tag) % (2*SEQ) <= SEQ / 2
        "new flit discarded as a duplicate";
    end;
  end;
end;

procedure receive_data(s: Side; f: Flit);
var
  distance: Seq;
begin
  alias a: adapter[s] do
    distance := (f.seq + SEQ - a.rx_expected) % SEQ;
    if distance = 0 then
      if a.rx_count < RX_SLOTS then
        check_accept(s, f);
        a.rx_count := a.rx_count + 1;
        a.rx_expected := (a.rx_expected + 1) % SEQ;
        a.nak_pending := false;
      else
        -- buffer full is a new error, so a new nak
        a.nak_pending := true;
        a.nak_out := true;
      end;
    elsif distance < SEQ / 2 then
      request_nak(a);
    else
      check_duplicate(s, f);
    end;
  end;
end;

-- Every flit from the partner, one at a time
procedure receive(s: Side; f: Flit);
begin
  alias a: adapter[s] do
    switch f.kind
    case PATTERN:
      adapter[1 - s].pattern_out := false;
      for i: Index do
        if i < channel[s].count then
          channel[s].flit[i].early := true;
        end;
      end;
      switch a.phase
      case ACTIVE:
        enter_train(s);
      case ALIGN:
        a.rx_aligned := false;
      case TRAIN:
      else
        error "pattern in unexpected phase";
      end;

    case BAD:
      request_nak(a);

    case IDLE, DATA, TRAINING:
      -- In ACTIVE a TRAIN flit with aligned=1 is the tail of the partner's
      -- own link-up, which was sent before it saw our flits, so it is ignored.
      if f.kind = TRAINING & f.init & !a.fresh & VARIANT != 2
         & (a.phase != ACTIVE | !f.aligned | VARIANT = 4) then
        clear_sequence(a);
        if a.phase = ACTIVE then
          enter_train(s);
        end;
      end;

      -- ack and nak count even when the payload is discarded
      if f.ack then
        process_ack(s, f.ack_seq);
      end;
      if f.nak then
        start_replay(a);
      end;

      if a.phase != ACTIVE then
        a.rx_aligned := true;
      end;
      if a.phase != ACTIVE then
        a.partner_ok := (f.kind != TRAINING | f.aligned);
      end;

      switch f.kind
      case DATA:
        if a.phase = ACTIVE then
          receive_data(s, f);
        end;
      case TRAINING:
        if a.phase = ACTIVE & (!f.aligned | VARIANT = 4) then
          enter_train(s);
        end;
      case IDLE:
      else
        error "unexpected flit kind";
      end;

    else
      error "unexpected flit kind";
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "both fresh in ALIGN"
  undefine adapter;
  undefine channel;
  for s: Side do
    alias a: adapter[s] do
      a.phase := ALIGN;
      a.fresh := true;
      a.rx_aligned := false;
      a.partner_ok := false;
      a.pattern_out := false;
      a.next_tag := 0;
      a.tx_oldest := 0;
      a.replaying := false;
      a.rx_expected := 0;
      a.rx_count := 0;
      a.nak_out := false;
      a.nak_pending := false;
      a.resets_left := RESETS;
      a.retrains_left := RETRAINS;
      a.epoch := 0;
      a.rx_epoch := 0;
      a.rx_tag := 0;
    end;
    channel[s].count := 0;
  end;
  frozen := false;
  reverse_left := REVERSE_FLITS;
end;

-- ============================================================================
-- Adapter rules
-- ============================================================================

ruleset s: Side do

  -- Transmit
  -- Side 1 sends at most REVERSE_FLITS new flits, one outstanding at a time,
  -- which is enough to fill side 0's receive buffer and to carry acks on
  -- replays.
  rule "send new flit"
    adapter[s].phase = ACTIVE & !adapter[s].replaying & !frozen
    & (s = 0 | (outstanding(adapter[s]) = 0 & reverse_left > 0))
    & outstanding(adapter[s]) < WINDOW & room(s, DEPTH)
  ==>
  var
    f: Flit;
  begin
    alias a: adapter[s] do
      assert isundefined(a.retry[tx_next(a) % WINDOW]) "write to a slot that holds an unacknowledged flit";
      a.retry[tx_next(a) % WINDOW] := a.next_tag;
      undefine f;
      f.kind := DATA;
      f.seq := tx_next(a);
      f.tag := a.next_tag;
      f.epoch := a.epoch;
      stamp(f, a);
      a.next_tag := (a.next_tag + 1) % (2*SEQ);
      push(s, f);
      if s = 1 then
        reverse_left := reverse_left - 1;
      end;
    end;
  end;

  rule "send replayed flit"
    adapter[s].phase = ACTIVE & adapter[s].replaying & room(s, DEPTH)
  ==>
  var
    f: Flit;
  begin
    alias a: adapter[s] do
      assert !isundefined(a.retry[a.replay_ptr % WINDOW]) "replay of an empty slot";
      undefine f;
      f.kind := DATA;
      f.tag := a.retry[a.replay_ptr % WINDOW];
      f.seq := f.tag % SEQ;
      assert f.seq = a.replay_ptr "stored header does not match the replay pointer";
      f.epoch := a.epoch;
      stamp(f, a);
      a.replay_ptr := (a.replay_ptr + 1) % SEQ;
      if a.replay_ptr = tx_next(a) then
        a.replaying := false;
        undefine a.replay_ptr;
      end;
      push(s, f);
    end;
  end;

  -- Idle and training flits only into an empty channel: acks are cumulative,
  -- so a second one in flight adds only states.
  rule "send idle flit"
    adapter[s].phase = ACTIVE & !adapter[s].replaying & room(s, 1)
  ==>
  var
    f: Flit;
  begin
    undefine f;
    f.kind := IDLE;
    stamp(f, adapter[s]);
    push(s, f);
  end;

  rule "send training flit"
    adapter[s].phase = ALIGN & room(s, 1)
  ==>
  var
    f: Flit;
  begin
    undefine f;
    f.kind := TRAINING;
    f.aligned := adapter[s].rx_aligned;
    f.init := adapter[s].fresh;
    stamp(f, adapter[s]);
    push(s, f);
  end;

  -- Link state
  -- Leaving TRAIN waits for the round trip: the own patterns have arrived and
  -- so has every flit that the partner sent before it saw them.
  rule "training patterns done"
    adapter[s].phase = TRAIN
    & !adapter[s].pattern_out
    & forall i: Index do i >= channel[1 - s].count | !channel[1 - s].flit[i].early end
  ==>
  begin
    adapter[s].phase := ALIGN;
    adapter[s].rx_aligned := false;
    adapter[s].partner_ok := false;
  end;

  rule "link up"
    adapter[s].phase = ALIGN & adapter[s].rx_aligned & adapter[s].partner_ok
  ==>
  begin
    alias a: adapter[s] do
      a.phase := ACTIVE;
      a.fresh := false;
      start_replay(a);
    end;
  end;

  rule "retrain request"
    adapter[s].phase = ACTIVE & adapter[s].retrains_left > 0 & !frozen
    & room(s, DEPTH + 1)
  ==>
  begin
    adapter[s].retrains_left := adapter[s].retrains_left - 1;
    enter_train(s);
  end;

  -- rst_link_n on this die alone; the receive buffer is kept
  rule "link reset"
    adapter[s].phase != TRAIN & adapter[s].resets_left > 0 & !frozen
    & room(s, DEPTH + 1)
  ==>
  begin
    alias a: adapter[s] do
      a.resets_left := a.resets_left - 1;
      clear_sequence(a);
      enter_train(s);
    end;
    normalize_epochs();
  end;

  -- Receive
  rule "receive flit"
    channel[1 - s].count > 0
  ==>
  var
    f: Flit;
  begin
    f := channel[1 - s].flit[0];
    pop(1 - s);
    receive(s, f);
    normalize_epochs();
  end;

  -- Side 0's protocol layer may hold fdi_rx_ready low while fdi_tx_ready is
  -- low, as valid/ready allows. Side 1's drains on its own.
  rule "protocol layer takes a flit"
    adapter[s].rx_count > 0
    & (!frozen | s = 1 | outstanding(adapter[s]) < WINDOW)
  ==>
  begin
    adapter[s].rx_count := adapter[s].rx_count - 1;
  end;

  -- REPLAY_TIMEOUT is longer than the round trip, so the timer expires only
  -- when nothing is in flight that could still bring an ack.
  rule "replay timer expires"
    adapter[s].phase = ACTIVE & outstanding(adapter[s]) > 0
    & channel[0].count = 0 & channel[1].count = 0
  ==>
  begin
    adapter[s].replaying := true;
    adapter[s].replay_ptr := adapter[s].tx_oldest;
  end;

  -- Channel errors
  rule "corrupt flit"
    channel[s].count > 0 & channel[s].flit[0].kind != PATTERN
    & channel[s].flit[0].kind != BAD & !frozen
  ==>
  var
    early: boolean;
  begin
    early := channel[s].flit[0].early;
    undefine channel[s].flit[0];
    channel[s].flit[0].kind := BAD;
    channel[s].flit[0].early := early;
    normalize_epochs();
  end;

  rule "drop flit"
    channel[s].count > 0 & channel[s].flit[0].kind != PATTERN & !frozen
  ==>
  begin
    pop(s);
    normalize_epochs();
  end;

end;

-- From here on no reset, no retrain request, no channel error and no new
-- flit, so the check below asks whether the link can always finish its work.
rule "environment quiet"
  !frozen
==>
begin
  frozen := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "window never exceeded"
  forall s: Side do outstanding(adapter[s]) <= WINDOW end;

invariant "retry slots match the window"
  forall s: Side do forall i: Slot do
    isundefined(adapter[s].retry[i])
    = ((i + WINDOW - adapter[s].tx_oldest % WINDOW) % WINDOW >= outstanding(adapter[s]))
  end end;

liveness "link can always drain and acknowledge everything"
  frozen & forall s: Side do
    adapter[s].phase = ACTIVE & outstanding(adapter[s]) = 0
    & adapter[s].rx_count = 0 & !adapter[s].replaying
  end;
