=======================================
Kinglet-D2D retry and link-reset models
=======================================

1 Design
========

The retry, acknowledgement and link-reset rules of the adapter are
model-checked in two Murphi models before the retry RTL is written. Both are
run by rumur, whose generated C is compiled with ``cc -O2 -mcx16``.

``model/retry_link.m`` holds two adapters joined by a channel in each
direction. Each adapter has the link states TRAIN, ALIGN and ACTIVE, the
``fresh`` bit, the transmitter (``tx_next``, ``tx_oldest``, a retry buffer
indexed by sequence number modulo the window, a replay pointer and a replay
timer) and the receiver (``rx_expected``, a receive buffer, the nak request
and ``nak_pending``). The retry buffer stores the sequence number and payload
only. The ack fields are stamped on every flit as it leaves, so a replayed flit
carries the current acknowledgement. A channel is a FIFO that can drop or
corrupt any flit, and a corrupted flit is received as bad. The lane patterns of TRAIN
travel in the same FIFO and are never lost. The protocol layers drain the
receive buffers nondeterministically, and a link reset (``rst_link_n``) can hit
one die alone. Every payload carries a checker tag (its index modulo twice the
sequence space) and an epoch that counts the clears of the sender's sequence
state, so the checks see which flit was sent under which number.

``model/retry_pipeline.m`` is the transmit side of one adapter, cycle by
cycle, one half-flit per ``clk_flit`` cycle. A half-flit passes the
``fdi_tx`` register, the sequence stage (a number is assigned to the first
half), one or two write stages and the scheduler, which writes it to the retry
buffer at ``{seq mod window, half}`` as it leaves. ``fdi_tx_ready`` is a
register. In every cycle the receive path may deliver an ack for any flit
already sent and may request a replay (a nak or the replay timer). A replay
starts at the next flit boundary, reads the retry buffer from ``tx_oldest``
and makes new flits wait in the pipeline. The model has only the stalls and
bypasses named in section 5, and no bypass of ``tx_oldest`` into the same
cycle.

2 Sizes
=======

Both models keep the design's ratio of sequence space to window (256 to 128).
With that ratio the receiver's gap range (1 to half the space minus 1), its
duplicate range (half the space and above) and the stale-ack test divide the
sequence space exactly as in the design, and the retry buffer is indexed by
the number modulo the window, so slot reuse and number reuse both occur within
a few flits. The checker tag counts modulo twice the sequence space, so a flit
taken for another one exactly one wrap away is seen. The sizes used are
listed below.

============================  ===========  ==================  ====================
Size                          Design       ``retry_link``      ``retry_pipeline``
============================  ===========  ==================  ====================
Sequence space                256          4                   8
Window (max outstanding)      128          2                   4
Retry buffer slots            128          2                   4
Receive buffer                2 flits      1 flit              none
Channel                       latency      1 flit + patterns   none
Write stages after number     1 or 2       none                1 and 2
============================  ===========  ==================  ====================

A first version of the link model at 8 and 4, with a two-flit receive buffer
and a two-flit channel, had explored 36 million states without finishing when
it reached five minutes, so the model was cut to 4 and 2. A receive buffer of one flit still fills
and still makes the next expected flit a full-buffer discard. The link model
is run in two configurations, listed in the following table, because both
together exceed five minutes.

====================  ==============================================================
Run                   Environment
====================  ==============================================================
``link_retry``        no reset, side 0 sends without limit, side 1 sends two flits
``link_reset``        one ``rst_link_n`` on each side, side 1 sends no data
====================  ==============================================================

3 Properties
============

The checks below are assertions inside the rules, invariants and one liveness
property. Any flit kind or state combination that a rule does not expect ends
the run with an error.

===========  ==================================================================
Property     Check
===========  ==================================================================
Data         A delivered flit carries the tag of the flit sent with that
             number in the same epoch.
Order        Delivery is in order with no duplicate and no gap. A new epoch
             starts at the first flit sent after the clear, so flits are only
             lost across a clear, and these are counted by ``LOST_FLITS`` or
             by the die's own reset.
Ack          Every flit freed by an ack has been delivered. A good DATA flit
             discarded as a duplicate really is one.
Ownership    No retry slot is written while it holds an unacknowledged flit,
             ``tx_oldest`` only moves forward, the outstanding count never
             exceeds the window, no number is assigned outside the window,
             and a replay reads only slots that hold the flit it sends.
Pipeline     No half-flit is accepted on ``fdi_tx`` without room in the
             ``fdi_tx`` register. The full window is reachable (cover).
Progress     Liveness (rumur: from every reachable state a state with the
             property is reachable) of: the environment has gone quiet, both
             sides are ACTIVE, nothing is outstanding, no replay runs and both
             receive buffers are empty.
===========  ==================================================================

The environment may go quiet in any state, after which it makes no reset, no
retrain request, no channel error and no new flit. The liveness property is
therefore checked from the quiet copy of every reachable state, so it holds
only if the link can finish its work from there with a fair channel and fair
draining. In the quiet state side 0's protocol layer takes a flit from
``fdi_rx`` only while its ``fdi_tx_ready`` is high, as valid/ready allows, and
side 1's drains on its own. A state with no enabled rule is also an error.

4 Runs
======

All runs are made by ``make -f model/model.mk model`` (rumur 2025.02.02,
four threads), which builds and runs each configuration and fails if a passing
run reports an error, gives no verdict or exceeds 300 s. The figures are shown
below.

========================  ===========  ========  ==========
Run                       States       Seconds   Memory
========================  ===========  ========  ==========
``link_retry``            1,382,810    44        84 MB
``link_reset``            2,235,144    80        140 MB
``pipeline_w1``           1,805        0.04      2 MB
``pipeline_w2``           2,819        0.05      2 MB
========================  ===========  ========  ==========

The same target runs five variants with one rule set back to its draft form
and requires each to stop on the expected error. Their results are listed in
the following table. A failing run stops at its first error, so its state
count varies from run to run with four threads.

==========================  =========================================  ==========
Variant                     Error reported                             States
==========================  =========================================  ==========
``link_no_init``            new flit discarded as a duplicate          183,794
``link_train_in_active``    sequence state cleared repeatedly          5,544
                            without a reset
``pipeline_margin0``        sequence number assigned outside the       764
                            window
``pipeline_replay_end``     replay reads an address that does not      251
                            hold the flit
``pipeline_ready_stall``    half-flit accepted with no room in the     120
                            fdi_tx register
==========================  =========================================  ==========

5 Rules
=======

Each rule below is either a correction of the drafted retry rules, backed by
a counterexample, or a decision that the models needed and that the RTL must
follow. The test case ids refer to section 7.

5.1 Link-up tail (corrected, RM7)
---------------------------------

The drafted rule lets a side go ACTIVE on the partner's TRAIN flit with
``aligned=1``, and retrains an ACTIVE side on any good TRAIN flit. The partner
keeps sending TRAIN flits until its own link-up, which is later by up to a
round trip, so the side that goes ACTIVE first always receives TRAIN flits in
ACTIVE. Worse, they still carry ``init=1``, so the init rule clears the state
again. Counterexample ``link_train_in_active``: side 0 is reset, the environment
then goes quiet, both sides train, side 0 goes ACTIVE on side 1's ``aligned=1``, then side 1's next TRAIN
flit (``init=1``) clears side 0 and retrains it, and the same happens in every
later link-up, so the link never comes up.

Corrected rule: in ACTIVE, a good TRAIN flit with ``aligned=1`` is the tail of
the partner's link-up and is ignored apart from its ack fields (no retrain and
no init rule). A good TRAIN flit with ``aligned=0`` retrains. The init rule
applies only outside ACTIVE or to a TRAIN flit with ``aligned=0``.

5.2 Init rule (needed, RM6)
---------------------------

Without the init rule (the partner keeps its sequence state when one die is
reset), ``link_no_init`` shows the loss of the reset review: side 1 had
accepted flit 0, side 0 is reset and restarts at 0, and side 1 discards the
new flit 0 as a duplicate. The drafted init rule passes.

5.3 Repeated clear (decision, RM8)
----------------------------------

A side that goes ACTIVE and then retrains before the partner is ACTIVE can
still receive the partner's ``init=1`` tail flits in TRAIN or ALIGN. It then
applies the init rule a second time for one partner reset. An exploratory run
with one retrain request per side found this. The clear is safe, because the
partner has accepted nothing since its own clear, but the flits sent in the
short ACTIVE phase are counted in ``LOST_FLITS`` and ``PARTNER_RESET`` is
raised. The specification must say that ``LOST_FLITS`` counts flits that may
have been lost and that a retrain during link-up can raise ``PARTNER_RESET``.
The runs in section 4 leave retrain requests out (section 6).

5.4 Lane patterns and the round trip (decision, RM9)
----------------------------------------------------

The link model needs two facts that the drafted rules leave implicit. A side
that receives the partner's lane patterns while ACTIVE retrains (16
consecutive bad flits, so ``TRAIN_LEN`` must be at least 16 flit-clock cycles
plus the pattern checker's lock time), and in ALIGN it loses its alignment and
must take a new good flit. A side also leaves TRAIN only after its own
patterns have reached the partner and every flit that the partner sent before
seeing them has arrived, so ``TRAIN_LEN`` must exceed the round trip. The
receiver's aligned flag and the partner's latest flit are cleared on leaving
TRAIN. With both facts, every flit that a side takes in ALIGN from a fresh
partner carries ``init=1``, which is what makes the init rule sufficient. Both
are modelled as assumptions and no failing run demonstrates them. The design
differs from the model in the first fact. Its receiver keeps its alignment in
ALIGN until it leaves ALIGN, whatever it receives, the partner's lane patterns
included (*Kinglet-D2D interface specification*, section 6.1).

5.5 Receive buffer through rst_link_n (decision, RM6)
-----------------------------------------------------

A flit in the receive buffer has already been acknowledged, so the partner
has freed it. ``rst_link_n`` must keep the receive buffer and ``fdi_rx`` and
deliver their flits, or count them as lost on the die's own side. The model
keeps them.

5.6 Acks of discarded flits (decision, RM5)
-------------------------------------------

The ack and nak fields of every good flit are processed whatever happens to
its payload (full buffer, gap, duplicate, or not ACTIVE). With side 0's
protocol layer holding ``fdi_rx_ready`` while its window is full, the
liveness check passes. A variant that drops the ack of a full-buffer discard
did not fail, because an idle flit carries the same ack as soon as no replay
runs, so the failure of the reset review needs a partner that never sends an
idle flit. The testbench must cover it (RM5). The case in which both protocol
layers wait on ``fdi_tx_ready`` was not checked.

5.7 Replay pointer (decision, RM4)
----------------------------------

When an ack frees flits at or beyond the replay pointer, the pointer moves to
``tx_oldest`` at the next flit boundary, and the replay ends when nothing is
outstanding. This avoids sending flits that the partner has acknowledged. A
flit is never split.

5.8 Replay end (corrected, RM2)
-------------------------------

The drafted rule replays ``tx_oldest`` to ``tx_next-1``, but a number is
assigned two or three stages before its flit is written. Counterexample
``pipeline_replay_end``: flit 0 is sent, flit 1 has its number but is still in
the write stages when a nak arrives, and the replay reads the retry address
of flit 1, which holds nothing. Corrected rule: a replay ends after the last
flit that has been written (sent) in full. Flits that hold a number but are
still in the pipeline leave afterwards as new flits.

5.9 Ready during a replay (corrected, RM3)
------------------------------------------

New flits wait during a replay, so the pipeline stalls. Counterexample
``pipeline_ready_stall``: with ``fdi_tx_valid`` high in every cycle a nak
arrives, the pipeline fills, and the registered ``fdi_tx_ready`` accepts one
more half-flit into a full ``fdi_tx`` register. Corrected rule:
``fdi_tx_ready`` for the next cycle is low while a replay is requested or
running.

5.10 Ready margin (derived, RM1)
--------------------------------

``fdi_tx_ready`` for the next cycle is computed from the registers of the
current cycle as ``(tx_next - tx_oldest) mod 256 + 1 < 128``, that is, low
when 127 or more numbers are outstanding. The margin of one flit is the
smallest that holds. With no margin (``pipeline_margin0``) and no acks, the
flit accepted in the cycle in which the last free number is assigned gets
number 128 with ``tx_oldest`` at 0. The margin does not depend on one or two
write stages, because the count includes numbers assigned to flits not yet
written. With this margin the full window of 128 is still reached (the cover
is hit), so no window is wasted. An ack that arrives in the same cycle as an
assignment takes effect in the next cycle.

5.11 Replay timer (decision)
----------------------------

``REPLAY_TIMEOUT`` must exceed the ack round trip. The model lets the timer
expire only when no flit is in flight, which is what a timeout longer than the
round trip gives. A shorter timeout only adds replays.

6 Left out
==========

The models leave out the following, each to keep a run under five minutes or
because another check covers it.

- The link model has no half-flits, CRC or markers. A corrupted flit stands
  for any CRC failure.
- Retrain requests, the 16-bad-flit and ``RX_TIMEOUT`` retrains and
  ``hold_train`` are left out of the runs in section 4 (one retrain request
  per side makes the state space about 80 times larger). The constant
  ``RETRAINS`` enables them. Retrains caused by the partner's patterns and
  TRAIN flits are in.
- At most one ``rst_link_n`` per side, never during TRAIN, and the reset run
  has no data from side 1.
- Idle and TRAIN flits enter only an empty channel. Acks are cumulative, so a
  second one in flight adds only states.
- The pipeline model has no receive side and no idle flits. Acks and replay
  requests arrive nondeterministically.

7 Directed tests
================

Each test case below turns a rule of section 5 into a testbench run. A pass
needs the scoreboard to see every flit delivered whole, once and in order,
every flit on the PHY pins to check, acknowledgements only to move forward and
no retry write to an unacknowledged address.

=====  ==================================================================================
Id     Stimulus and expected result
=====  ==================================================================================
RM1    After link-up, the partner model withholds acks and ``fdi_tx_valid`` is high in
       every cycle. Exactly 128 flits (numbers 0 to 127) are accepted, and
       ``fdi_tx_ready`` is low in every cycle after one in which 127 numbers are
       outstanding. Then
       one ack with ``ack_seq`` 0 arrives in the same cycle as an assignment. Exactly
       one more flit is accepted, numbered 128, and written to ``{0, half}`` only
       after the ack.
RM2    Continuous traffic. A nak (``ack_seq`` = k-1) arrives in the cycle after the
       second half of flit k leaves the scheduler, while flit k+1 is in the write
       stages. The replay sends only k, then k+1 leaves once as a new flit. Repeat
       with one and with two write stages.
RM3    ``fdi_tx_valid`` high in every cycle, a nak arrives in each cycle of a flit in
       turn. ``fdi_tx_ready`` is low from the cycle after the request until the
       replay ends, and no half-flit is lost or taken twice on ``fdi_tx``.
RM4    Eight flits outstanding, a nak starts a replay from flit 0. While flit 0 is
       replayed, an ack for flit 3 arrives. The next replayed flit is 4, and no
       flit numbered 1 to 3 leaves again.
RM5    Side A has 128 unacknowledged flits and its protocol layer holds
       ``fdi_rx_ready`` low. Side B fills A's receive buffer with two flits, accepts
       all 128 of A's flits and then sends only DATA flits (replays and new flits, no
       idle flit). A frees its retry buffer from the acks of the discarded flits,
       ``fdi_tx_ready`` rises while ``fdi_rx_ready`` stays low, and each full-buffer
       discard sends one nak.
RM6    B has accepted A's flits up to 56 and has 20 of its own unacknowledged. A alone
       gets ``rst_link_n`` during traffic. B sets ``PARTNER_RESET`` and adds 20 to
       ``LOST_FLITS``, both restart at 0, B delivers A's new flits from 0 in order,
       no new flit is discarded as a duplicate, and the two flits in B's receive
       buffer are delivered. Repeat with the reset on B.
RM7    Both sides fresh, channel delay from B to A longer than from A to B by 20
       flit-clock cycles, so one side goes ACTIVE a round trip before the other. The
       first side receives TRAIN flits with ``aligned=1`` and ``init=1`` while
       ACTIVE, does not retrain and does not clear, and ``LOST_FLITS`` and
       ``PARTNER_RESET`` stay 0.
RM8    As RM7, with a retrain request on the first side one cycle after it goes
       ACTIVE and a flit accepted on its ``fdi_tx``. The link comes up, and any
       repeated clear is counted in ``LOST_FLITS`` and ``PARTNER_RESET`` with no flit
       delivered twice or out of order.
RM9    B is ACTIVE and sending DATA when A alone gets a ``rst_link_n`` pulse of 8
       flit-clock cycles. B retrains on A's lane patterns before A's first TRAIN flit
       arrives, applies the init rule to it, and A takes none of B's flits sent
       before B saw the patterns. Repeat at the longest channel delay.
=====  ==================================================================================
