-- -----------------------------------------------------------------------------
-- retry_pipeline.m: transmit pipeline against the retry window
-- -----------------------------------------------------------------------------

-- One rule firing is one clk_flit cycle, which carries one half-flit.
-- SEQ and WINDOW keep the design's ratio of 256 to 128.
const
  SEQ:         8;
  WINDOW:      4;
  WRITE_DELAY: 2;
  MARGIN:      1;

  -- Rule variants for the failing runs
  -- 0 rules as corrected
  -- 1 replay runs to tx_next-1, as drafted
  -- 2 ready ignores the replay stall
  VARIANT:     0;

  LAST:        1 + WRITE_DELAY;

type
  Seq:    0..SEQ-1;
  Half:   0..1;
  Stage:  0..LAST;
  Slot:   0..WINDOW-1;

  Entry: record
    valid: boolean;
    half:  Half;
    seq:   Seq;
  end;

var
  ready:        boolean;
  next_half:    Half;
  pipe:         array [Stage] of Entry;

  tx_next:      Seq;
  tx_oldest:    Seq;
  sent_next:    Seq;
  mid_flit:     boolean;

  -- checker copy of the sequence number held at each retry address; an ack
  -- leaves the data in place, as the SRAM does
  retry:        array [Slot] of array [Half] of Seq;

  replay_req:   boolean;
  replaying:    boolean;
  replay_ptr:   Seq;
  replay_half:  Half;
  replay_end:   Seq;

-- ============================================================================
-- Helpers
-- ============================================================================

function distance(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ - b) % SEQ;
end;

function unacknowledged(s: Seq; oldest: Seq; next: Seq): boolean;
begin
  return distance(s, oldest) < distance(next, oldest);
end;

function pipe_busy(): boolean;
begin
  return exists i: Stage do pipe[i].valid end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after link reset"
  undefine pipe;
  for i: Stage do
    pipe[i].valid := false;
  end;
  undefine retry;
  ready := true;
  next_half := 0;
  tx_next := 0;
  tx_oldest := 0;
  sent_next := 0;
  mid_flit := false;
  replay_req := false;
  replaying := false;
  undefine replay_ptr;
  undefine replay_half;
  undefine replay_end;
end;

-- ============================================================================
-- One clk_flit cycle
-- ============================================================================

-- valid: the protocol layer offers a half-flit on fdi_tx
-- ack_step: flits freed by an ack from the receive path in this cycle
-- nak: a nak or the replay timer asks for a replay in this cycle
ruleset valid: boolean; ack_step: 0..WINDOW; nak: boolean do
rule "clock"
  ack_step <= distance(sent_next, tx_oldest)
==>
var
  oldest:   Seq;
  next:     Seq;
  taken:    boolean;
  seq:      Seq;
  half:     Half;
begin
  -- Registered values seen by every stage in this cycle
  oldest := tx_oldest;
  next := tx_next;

  -- Scheduler output
  taken := false;
  if replaying then
    assert !isundefined(retry[replay_ptr % WINDOW][replay_half])
           & retry[replay_ptr % WINDOW][replay_half] = replay_ptr
      "replay reads an address that does not hold the flit";
    if replay_half = 1 then
      replay_ptr := (replay_ptr + 1) % SEQ;
      if replay_ptr = replay_end then
        replaying := false;
        undefine replay_ptr;
        undefine replay_end;
      end;
    end;
    if replaying then
      replay_half := 1 - replay_half;
    else
      undefine replay_half;
    end;
  elsif pipe[LAST].valid then
    seq := pipe[LAST].seq;
    half := pipe[LAST].half;
    if !isundefined(retry[seq % WINDOW][half]) then
      assert !unacknowledged(retry[seq % WINDOW][half], oldest, next)
        "write hits an address that holds an unacknowledged flit";
    end;
    retry[seq % WINDOW][half] := seq;
    if half = 1 then
      sent_next := (seq + 1) % SEQ;
    end;
    mid_flit := (half = 0);
    pipe[LAST].valid := false;
    undefine pipe[LAST].half;
    undefine pipe[LAST].seq;
    taken := true;
  end;

  -- Acknowledgement from the receive path
  if ack_step > 0 then
    tx_oldest := (oldest + ack_step) % SEQ;

    -- Replay pointer skips flits freed under it
    if replaying then
      if distance(replay_ptr, oldest) < ack_step then
        if tx_oldest = replay_end then
          replaying := false;
          undefine replay_ptr;
          undefine replay_half;
          undefine replay_end;
        elsif replay_half = 0 then
          replay_ptr := tx_oldest;
        end;
      end;
    end;
  end;

  -- Replay request; the replay starts at the next flit boundary
  if nak & distance(sent_next, tx_oldest) > 0 then
    replay_req := true;
  end;
  if replay_req & !mid_flit & (!replaying | replay_half = 0) then
    replay_req := false;
    if distance(sent_next, tx_oldest) > 0 then
      replaying := true;
      replay_ptr := tx_oldest;
      replay_half := 0;
      if VARIANT = 1 then
        replay_end := tx_next;
      else
        replay_end := sent_next;
      end;
    end;
  end;

  -- New-flit pipeline moves up where the next stage is free
  for j: 1..LAST do
    if true then
      alias here: pipe[LAST - j]; there: pipe[LAST - j + 1] do
        if here.valid & !there.valid then
          there.valid := true;
          there.half := here.half;
          if j = LAST then
            -- sequence number assigned in the stage after the fdi_tx register
            if here.half = 0 then
              assert distance(next, oldest) < WINDOW
                "sequence number assigned outside the window";
              there.seq := next;
              tx_next := (next + 1) % SEQ;
            else
              there.seq := (next + SEQ - 1) % SEQ;
            end;
          else
            there.seq := here.seq;
          end;
          here.valid := false;
          undefine here.half;
          undefine here.seq;
        end;
      end;
    end;
  end;

  -- fdi_tx transfer
  if valid & ready then
    assert !pipe[0].valid "half-flit accepted with no room in the fdi_tx register";
    pipe[0].valid := true;
    pipe[0].half := next_half;
    next_half := 1 - next_half;
  end;

  -- fdi_tx_ready for the next cycle, from this cycle's registers
  ready := distance(next, oldest) + MARGIN < WINDOW
           & (VARIANT = 2 | !(replaying | replay_req));
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "outstanding never exceeds the window"
  distance(tx_next, tx_oldest) <= WINDOW;

invariant "every sent flit is in the retry buffer"
  forall s: Seq do
    !unacknowledged(s, tx_oldest, sent_next)
    | (!isundefined(retry[s % WINDOW][0]) & !isundefined(retry[s % WINDOW][1])
       & retry[s % WINDOW][0] = s & retry[s % WINDOW][1] = s)
  end;

cover "full window reached"
  distance(tx_next, tx_oldest) = WINDOW;
