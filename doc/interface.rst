=====================================
Kinglet-D2D interface specification
=====================================

This document specifies what is seen at the ports and registers of the die-to-die adapter ``d2d_adapter`` and of its partition ``d2d_module``. It is written to be verified from. Clocks, units and floorplan are described in the design specification (*Kinglet-D2D design specification*).

1 Top-level ports
=================

The adapter has the ports below. Every port on a divided clock is registered at the boundary. Buses are little-endian: bit 0 of a half-flit is bit 0 of byte 0.

.. table:: Top-level ports of ``d2d_adapter``

   ============================  =====  ==========  ============================================================================
   port                          dir    clock       function
   ============================  =====  ==========  ============================================================================
   ``clk_link``                  in     -           link clock, 1.125 GHz
   ``rst_n``                     in     async       full reset, active low
   ``rst_link_n``                in     async       link reset, active low
   ``rst_mgmt_n``                in     async       management reset, active low
   ``phyM_rx_data[135:0]``       in     clk_link    received lanes of PHY module M (M = 0 to 3)
   ``phyM_rx_valid``             in     clk_link    received word valid
   ``phyM_tx_data[135:0]``       out    clk_link    transmitted lanes of PHY module M
   ``phyM_tx_valid``             out    clk_link    transmitted word valid
   ``fdi_tx_data[1023:0]``       in     clk_flit    half-flit from the protocol layer
   ``fdi_tx_valid``              in     clk_flit    transmit valid
   ``fdi_tx_ready``              out    clk_flit    transmit ready
   ``fdi_rx_data[1023:0]``       out    clk_flit    half-flit to the protocol layer
   ``fdi_rx_valid``              out    clk_flit    receive valid
   ``fdi_rx_ready``              in     clk_flit    receive ready
   ``fdi_phase``                 out    clk_flit    toggles on every ``clk_flit`` rising edge
   ``reg_req``                   in     clk_mgmt    register request
   ``reg_write``                 in     clk_mgmt    1 for a write
   ``reg_addr[15:0]``            in     clk_mgmt    byte address, bits [1:0] ignored
   ``reg_wdata[31:0]``           in     clk_mgmt    write data
   ``reg_ack``                   out    clk_mgmt    acknowledge, one cycle
   ``reg_rdata[31:0]``           out    clk_mgmt    read data, valid with ``reg_ack``
   ``reg_phase``                 out    clk_mgmt    toggles on every ``clk_mgmt`` rising edge
   ``scan_clk``                  in     -           scan shift clock, 100 MHz
   ``scan_mode``                 in     -           0 in function, 1 in shift
   ``scan_en``                   in     -           0 in function, 1 in shift
   ``scan_in[39:0]``             in     scan_clk    chain inputs; bit 8M+K is chain K of module M, bits [39:32] the top's chains
   ``scan_out[39:0]``            out    scan_clk    chain outputs, numbered as ``scan_in``
   ============================  =====  ==========  ============================================================================

The divided clocks are not ports. ``clk_flit`` (562.5 MHz) and ``clk_mgmt`` (281.25 MHz) rise with ``clk_link``. Outside logic finds their phase from ``fdi_phase`` and ``reg_phase``: a port on ``clk_flit`` is sampled and driven on the ``clk_link`` rising edges after which ``fdi_phase`` has changed, and likewise for ``clk_mgmt`` with ``reg_phase``, also while a reset is asserted. While the internal reset of ``rst_n`` is asserted, ``fdi_phase`` is 0 from the first ``clk_flit`` edge on and ``reg_phase`` from the second ``clk_mgmt`` edge on (section 8.2), and ``clk_flit`` and ``clk_mgmt`` make their first rising edge after it on the same ``clk_link`` edge. The phase outputs start to toggle once the internal reset has ended. Counting the first ``clk_link`` rising edge after ``rst_n`` rises as edge 1, ``fdi_phase`` first rises at edge 18 and ``reg_phase`` at edge 20, or one edge later where the reset synchronizer resolves late, apart from the one change of section 8.2: after an acknowledgement at the last ``clk_mgmt`` edge before the internal reset, ``reg_phase`` changes at that reset's first ``clk_mgmt`` edge, which can come after a short ``rst_n`` has risen, and is 0 again from the next ``clk_mgmt`` edge; that change is not its first rise.

2 Partition ports
=================

The partition ``d2d_module`` has the ports below. Its ``half_`` and ``cfg_`` ports are on ``mod_half``, the partition's own divide-by-2 clock, which is edge-aligned with the top's ``clk_flit``.

.. table:: Ports of ``d2d_module``

   ==========================  =====  ==========  ==========================================================================
   port                        dir    clock       function
   ==========================  =====  ==========  ==========================================================================
   ``clk_link``                in     -           link clock
   ``rst_link_n``              in     clk_link    link reset, synchronous, active low
   ``rst_cfg_n``               in     clk_link    configuration reset, synchronous, active low
   ``phy_rx_data[135:0]``      in     clk_link    received lanes, lane P in bits [4P+3:4P]
   ``phy_rx_valid``            in     clk_link    received word valid
   ``phy_tx_data[135:0]``      out    clk_link    transmitted lanes
   ``phy_tx_valid``            out    clk_link    transmitted word valid
   ``half_rx_data[255:0]``     out    mod_half    received slice: first link word in [127:0]
   ``half_rx_valid``           out    mod_half    slice valid, one cycle per slice
   ``half_tx_data[255:0]``     in     mod_half    slice to send: first link word in [127:0]
   ``half_tx_valid``           in     mod_half    slice valid
   ``half_tx_mode``            in     mod_half    0 data, 1 lane pattern
   ``cfg_req``                 in     mod_half    register request
   ``cfg_write``               in     mod_half    1 for a write
   ``cfg_addr[7:0]``           in     mod_half    byte address, bits [1:0] ignored
   ``cfg_wdata[31:0]``         in     mod_half    write data
   ``cfg_ack``                 out    mod_half    acknowledge, one cycle
   ``cfg_rdata[31:0]``         out    mod_half    read data, valid with ``cfg_ack``
   ``ctl_clk_en``              in     clk_link    clock enable of the whole partition
   ``ctl_div_sync``            in     clk_link    divider load enable
   ``ctl_phase``               in     clk_link    value that ``mod_half`` takes at the next edge while ``ctl_div_sync`` is 1
   ``ctl_dsk_arm``             in     clk_link    0 empties the deskew buffer, 1 hunts for the marker and then holds lock
   ``ctl_dsk_go``              in     clk_link    deskew read enable, one word
   ``ctl_dsk_seen``            out    clk_link    one cycle for each word written from the marker on
   ``ctl_dsk_err``             out    clk_link    deskew overflow, held until ``ctl_dsk_arm`` falls
   ``scan_clk``                in     -           scan shift clock
   ``scan_mode``               in     -           0 in function, 1 in shift
   ``scan_en``                 in     -           0 in function, 1 in shift
   ``scan_in[7:0]``            in     scan_clk    chain inputs
   ``scan_out[7:0]``           out    scan_clk    chain outputs
   ==========================  =====  ==========  ==========================================================================

The ``ctl_`` inputs are driven by ``clk_link`` registers of the top. ``ctl_dsk_seen`` and ``ctl_dsk_err`` are registers of the partition. The partition registers ``cfg_req`` at a ``mod_half`` rising edge and raises ``cfg_ack`` at the next one, so ``cfg_ack`` is 1 in the second ``mod_half`` cycle after the first cycle in which ``cfg_req`` is 1. It takes no new request until ``cfg_req`` has been 0 at one edge. After a deskew overflow the partition writes no further word and pulses ``ctl_dsk_seen`` no more until ``ctl_dsk_arm`` falls. ``ctl_div_sync`` may change the phase of ``mod_half`` only while ``rst_link_n`` has been asserted for at least two link cycles, because the receive gearbox pairs words by that phase.

While ``scan_mode`` is 1, every register of the partition, those on ``mod_half`` included, is clocked at the rising edge of ``scan_clk`` whatever ``ctl_clk_en`` is. With ``scan_en`` at 0 each register captures its functional input, so ``cfg_ack`` is 1 in the second ``scan_clk`` cycle after ``cfg_req`` and every output changes only after a rising edge of ``scan_clk``.

3 Lanes, words and lane patterns
================================

3.1 Lanes
---------

A PHY module has 34 physical lanes of 4 bits per link cycle. Physical lane P is carried in bits [4P+3:4P] of ``phy_rx_data`` and ``phy_tx_data``, bit 4P earliest in time. After the lane repair remap, the partition works on 32 logical lanes: logical lane J is bits [4J+3:4J] of a 128-bit link word.

3.2 Lane repair
---------------

Up to two failed physical lanes are removed by shifting the lanes above each failed one. Each direction has its own repair register (section 9.2) with two entries, ``fail0`` and ``fail1``, each a physical lane number and an enable bit. An enabled entry marks its lane as failed. Entry ``fail1`` counts only when ``fail0`` is also enabled and ``fail1`` is greater than ``fail0``; otherwise it is ignored.

The receive remap gives logical lane J the J-th physical lane that is not failed, counted from 0. The transmit remap is the inverse: each not-failed physical lane in ascending order carries the next logical lane, and a failed or unused physical lane carries 0 in data mode. With no lane failed, logical lane J is physical lane J, and physical lanes 32 and 33 are unused.

3.3 Lane patterns
-----------------

While ``half_tx_mode`` is 1, every physical lane carries its own PRBS-23 sequence (x^23 + x^18 + 1) instead of data, after the transmit remap, so spare and failed lanes carry a pattern too. The generator of physical lane P holds the last 23 bits sent, H[0] being the latest. Each next bit is H[22] xor H[17]; four bits are sent per link cycle, the first in bit 4P. While ``half_tx_mode`` is 0, each generator is loaded with the seed 0x0A5A5A + P, which is taken as H. Words are sent in pattern mode at the same pace as data: two link words for each ``half_tx_valid`` slice.

Each physical lane has a checker, enabled by ``PATTERN_CTRL.check_en``. It is self-synchronizing: it keeps the last 23 received bits of its lane from valid words, and from the 24th received bit on it predicts each bit as above. A valid word counts one error when any of its four bits differs from the prediction, or when the 23 bits held after its four bits are taken are all 0 (a lane stuck at 0). The lane's 16-bit error counter saturates at 0xFFFF. Clearing ``check_en`` empties the history and keeps the counters.

4 Half-flits, markers and flits
===============================

4.1 Striping
------------

A half-flit is 1,024 bits. With four modules active, one half-flit is sent in one ``clk_flit`` cycle, and module M carries slice M, bits [256M+255:256M]. With two modules active (modules 0 and 1), a half-flit takes two cycles: slices 0 and 1 in the first, slices 2 and 3 in the second. In each module, the slice's bits [127:0] are sent in the first link cycle and bits [255:128] in the second.

4.2 Pacing
----------

The transmitter sends in a cycle of nine ``clk_flit`` cycles. Cycles 0 to 7 can each carry a slice on every active module, and cycle 8 carries none (``half_tx_valid`` and ``phyM_tx_valid`` low). A flit starts only in cycles 0, 2, 4 and 6 with four modules, and in cycles 0 and 4 with two, so the empty cycle always falls between two flits. At the line rate this is 8 flits in 18 ``clk_flit`` cycles. A cycle in which the transmitter has nothing to send carries no slice.

4.3 Alignment marker
--------------------

The marker is a half-flit whose every slice holds ``MARKER_WORD0`` (the byte 0xB5 sixteen times) in bits [127:0] and ``MARKER_WORD1`` (the byte 0x4A sixteen times) in bits [255:128]. It is sent only in the ALIGN state, once every 16 flits, in cycle 0 or 4 of the pacing cycle; the slot after it carries no slice, so the next half-flit is the first half of a flit. A marker takes the place of one flit, so 15 TRAIN flits lie between two markers, and the first marker comes at most 16 flits after the start of ALIGN. A receiver in ALIGN takes the marker to set its half-flit phase. A receiver in ACTIVE recognizes and drops markers, which a partner still in ALIGN can send, without changing its phase.

4.4 Flit format
---------------

A flit is two half-flits, sent first half first. The header lies in bits [31:0] of the first half, and each half ends with its CRC. The fields are given in the table below.

.. table:: Flit fields

   ====================  =============  ===============================================================
   field                 bits           meaning
   ====================  =============  ===============================================================
   ``type``              H0[1:0]        0 IDLE, 1 DATA, 2 TRAIN, 3 reserved (the flit counts as bad)
   ``ack``               H0[2]          ``ack_seq`` is valid, 0 until the sender's receiver has
                                        accepted a DATA flit since its link reset or the clear of
                                        section 6.4
   ``nak``               H0[3]          the sender asks for a replay from ``ack_seq`` + 1
   ``aligned``           H0[4]          the sender's receiver is aligned and has taken a good flit,
                                        set in TRAIN flits only and 0 in IDLE and DATA flits, which
                                        no rule reads
   ``init``              H0[5]          the sender's sequence state is new since its last link reset
   reserved              H0[7:6]        0
   ``seq``               H0[15:8]       sequence number of a DATA flit, 0 otherwise
   ``ack_seq``           H0[23:16]      last sequence number accepted by the sender's receiver,
                                        0xFF while ``ack`` is 0
   reserved              H0[31:24]      0
   ``crc``               Hn[1023:1008]  CRC of bits [1007:0] of the same half
   ====================  =============  ===============================================================

The CRC is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, without reflection or final inversion, over bytes 0 to 125 of the half, byte 0 first and the most significant bit of each byte first. Byte 126 (bits [1015:1008]) holds CRC bits [15:8] and byte 127 (bits [1023:1016]) holds CRC bits [7:0]. For bytes 0x31 to 0x39 followed by 117 zero bytes the CRC is 0x5A85. A flit is good when both halves check and its type is not reserved.

The protocol layer's payload is the flit less these 8 bytes: bytes 4 to 125 of the first half and bytes 0 to 125 of the second, 248 bytes in all. On ``fdi_tx`` the reserved bytes are ignored; on ``fdi_rx`` they read as 0.

5 Protocol side
===============

5.1 Transmit
------------

A transfer happens in a ``clk_flit`` cycle in which ``fdi_tx_valid`` and ``fdi_tx_ready`` are both 1. Transfers come in pairs: the first transfer after any reset of the link is the first half of a flit, and halves alternate from then on. ``fdi_tx_ready`` is a register and is 0 while the link is not ACTIVE, while a replay is under way, while 128 flits minus the flits already in the transmit pipeline are unacknowledged, and in reset. Once ``fdi_tx_valid`` is 1 it need not stay so; data is taken only in transfer cycles. In steady state with acknowledgements flowing, ``fdi_tx_ready`` allows 16 transfers in every 18 cycles with four modules (8 in 18 with two).

5.2 Receive
-----------

``fdi_rx`` delivers only the payload of good DATA flits accepted in order, each exactly once. A half-flit shown with ``fdi_rx_valid`` = 1 stays unchanged until it is taken (``fdi_rx_ready`` = 1); ``fdi_rx_valid`` never falls without a transfer, except by reset. The first half of a flit is shown only after both halves have checked, and the second half follows it. ``fdi_rx_ready`` may change in any cycle, including between the two halves.

5.3 Latency
-----------

With no skew between modules, four modules active and ``fdi_rx_ready`` held at 1, the last half of a flit is on ``fdi_rx`` at most 10 ``clk_flit`` cycles after the flit's first link word is on the PHY inputs, at either phase of the marker.

6 Link operation
================

6.1 States
----------

The link state machine has the states below. Its state is visible in ``LINK_STATUS.state``.

.. table:: Link states

   ========  ============================================================================================
   state     transmitter
   ========  ============================================================================================
   RESET     silent (``phyM_tx_valid`` = 0); entered by any link reset or while ``LINK_CTRL.enable`` is 0
   TRAIN     lane patterns on every active module, paced as in section 4.2
   ALIGN     a marker every 16 flits, the flits between them TRAIN flits
   ACTIVE    DATA flits, replays and IDLE flits
   ========  ============================================================================================

The transitions are as follows:

- RESET to TRAIN when ``LINK_CTRL.enable`` is 1 and no reset is asserted.
- TRAIN to ALIGN after ``TRAIN_LEN`` ``clk_flit`` cycles, counted once ``LINK_CTRL.hold_train`` is 0.
- ALIGN to ACTIVE when the receiver is aligned (every active module has locked on a marker, the receiver has taken the marker half-flit and then a good flit) and the partner's latest good flit either has ``aligned`` = 1 or is an IDLE or DATA flit. Once aligned, the receiver stays aligned until the link leaves ALIGN, whatever it receives.
- ALIGN to TRAIN when the receiver is not aligned 1,024 ``clk_flit`` cycles after entering ALIGN, or on a deskew error.
- ACTIVE to TRAIN (retrain) on a write of 1 to ``LINK_CTRL.retrain``, on a change of ``LINK_CTRL.narrow``, on a deskew error, after 16 bad flits in a row, when no good flit has arrived for 64 ``clk_flit`` cycles, or on a good TRAIN flit from the partner with ``aligned`` = 0. A TRAIN flit with ``aligned`` = 1 is one that the partner sent before it saw this side's first flit in ACTIVE, so it does not retrain the link.
- Any state to RESET when ``LINK_CTRL.enable`` is 0.

A retrain keeps the sequence and retry state, and so does ``LINK_CTRL.enable`` = 0. Flits not acknowledged before either are replayed once the link is ACTIVE again, so every flit is delivered once and in order across a retrain, a width change or a period with ``enable`` at 0.

6.2 Alignment
-------------

From ALIGN on, the top sets ``ctl_dsk_arm`` for every active module, all in the same link cycle, and keeps it set in ACTIVE, so the partitions hold their lock. A partition with ``ctl_dsk_arm`` = 1 writes nothing until it receives a valid word equal to ``MARKER_WORD0`` after the receive remap. It writes that word and every later valid word into its deskew buffer of ``DESKEW_DEPTH`` entries, and pulses ``ctl_dsk_seen`` one cycle after each write. The top counts the pulses of each active module and sets ``ctl_dsk_go`` for all active modules in the cycle after every count is nonzero, which reads one word from each. With this round trip of two link cycles, a skew between modules of up to ``DESKEW_DEPTH`` minus 2 link cycles of valid words is absorbed.

A write to a full buffer sets ``ctl_dsk_err``. Where ``ctl_dsk_arm`` rises within the skew of a marker, some modules lock on that marker and the others on the next one, 16 flits later, and a buffer overflows. The first overflow before the first ``ctl_dsk_go`` since ``ctl_dsk_arm`` rose is therefore not a deskew error. The top clears ``ctl_dsk_arm`` of every active module for 4 link cycles and then sets it again, once per entry into ALIGN. This second hunt starts well before the next marker, so every module locks on the same one. A skew of up to ``DESKEW_DEPTH`` minus 2 link cycles thus gives no deskew error, whatever the link cycle in which ``ctl_dsk_arm`` rises, and a larger skew gives one after the second hunt. With two modules, each module receives a marker half-flit as two ``MARKER_WORD0`` and ``MARKER_WORD1`` pairs, and an arm that rises between the two ``MARKER_WORD0`` words locks the modules on the second one. Nothing overflows, but the receiver then finds a lower pair of marker words that no upper pair of marker words follows, before it has taken a marker in ALIGN. It starts the same second hunt on that, and its pairing starts again from the lower pair. The second hunt is made once per entry into ALIGN, for the split or the late lock, whichever comes first.

An overflow after the second hunt or after the first ``ctl_dsk_go`` is a deskew error. The top clears ``ctl_dsk_arm`` for at least four link cycles and returns the link to TRAIN. The link does not wait for the receive timeout, because the overflowing module has lost a word and every later slice is misaligned. In ACTIVE the deskew error is a retrain, so it sets both ``EVENTS.deskew_error`` and ``EVENTS.retrain``. The flits received between the overflow and the entry into TRAIN can be bad, and each is counted in ``CRC_ERRORS``. Unacknowledged flits are replayed once the link is ACTIVE again (section 7.1). The overflowing write replaces the oldest word, so the buffer occupancy in ``DESKEW_STATUS`` never exceeds ``DESKEW_DEPTH``.

Words read in lockstep are paired from the marker on into slices, which leave the partition on ``half_rx`` in the same ``mod_half`` cycle in every active module.

6.3 Width change
----------------

``LINK_CTRL.narrow`` = 1 runs the link on modules 0 and 1. A change of the bit retrains the link at the new width. The flit under way when the bit changes can leave at either width or off the pacing grid of section 4.2. The partner takes it as bad, and if it is a DATA flit it is replayed after ALIGN. While the bit is 1, the clocks of modules 2 and 3 are stopped (``ctl_clk_en`` = 0); each stops only once its ``cfg_`` handshake is idle, and the register block starts no access to a module whose stop is pending. After a restart, ``ctl_div_sync`` is held for 8 link cycles, so the module's ``mod_half`` is back in phase before its first ``cfg_`` access; an access to the module in those cycles waits. The clocks of stopped modules run while any reset is asserted, so that every partition sees the reset, and stop again afterwards. ``ctl_clk_en`` changes at the link edge that ends a flit-start cycle, so a stopped ``mod_half`` stops and restarts low. Both dies must be given the same width by their own software.

6.4 Link reset of one side
--------------------------

Each side keeps a bit ``fresh``, set by its own link reset and cleared on entering ACTIVE, and sends it as ``init`` in its TRAIN flits. A side that is not fresh and takes a good TRAIN flit with ``init`` = 1, outside ACTIVE or with ``aligned`` = 0, clears its sequence, acknowledgement and retry state, counts its unacknowledged flits in ``LOST_FLITS``, sets ``EVENTS.partner_reset``, sets ``fresh`` and retrains if it was ACTIVE. The clear is applied before the acknowledgement fields of the same flit, which then find no unacknowledged flit and have no effect. After the clear, the side sends ``ack`` = 0 until its receiver has accepted a DATA flit. Flits already in its receive buffer are kept. No DATA flit is sent until both sides have entered ACTIVE after this exchange, so both restart from sequence number 0.

7 Retry
=======

7.1 Transmitter
---------------

DATA flits get 8-bit sequence numbers in order from 0 after a link reset. At most 128 flits are unacknowledged. Each half of a DATA flit is written to the retry buffer at address {``seq``[6:0], half} as it goes out, without its ``ack``, ``nak``, ``ack_seq`` and CRC fields, and no write ever hits an address that holds an unacknowledged flit. Every flit that leaves, whether new, replayed, IDLE or TRAIN, carries the current ``ack``, ``nak`` and ``ack_seq`` and a fresh CRC.

A good flit of any type with ``ack`` = 1 acknowledges every unacknowledged flit up to ``ack_seq``. An ``ack_seq`` outside the unacknowledged window is stale and ignored, so acknowledgements only move forward. A good flit with ``nak`` = 1 starts a replay from the oldest unacknowledged flit, after its acknowledgement has been taken. A nak during a replay restarts the replay. ``REPLAY_TIMEOUT`` ``clk_flit`` cycles with flits unacknowledged and no acknowledgement progress also start a replay. The timer restarts at every replay start, so without acknowledgement progress a replay starts every ``REPLAY_TIMEOUT`` cycles. A replay sends again, in order and ahead of new flits, every unacknowledged flit that has been written to the retry buffer; flits already numbered but still in the transmit pipeline leave after it as new flits. Acknowledgements that arrive during a replay move its start past the freed flits at the next flit boundary. ``fdi_tx_ready`` is 0 while a replay is requested or running.

7.2 Receiver
------------

The receiver expects the sequence numbers in order and acknowledges the last accepted one in every flit it sends. A good DATA flit with the expected number is accepted when the two-flit receive buffer has room; otherwise it is discarded and a nak is sent. A good DATA flit ahead of the expected number (by 1 to 127) is discarded and a nak is sent; one behind it (a duplicate from a replay) is discarded silently. A bad flit is discarded and a nak is sent. The acknowledgement fields of every good flit are taken, even when its payload is discarded, and IDLE and TRAIN flits never occupy the receive buffer. A nak is sent in exactly one flit; no further nak is sent until the expected flit has been received good, except that a good expected flit that finds the buffer full sends a new one. A nak requested before an earlier one has left goes out in the same flit. A side that is not ACTIVE discards DATA flits without a nak.

When the link leaves ACTIVE, an outstanding nak is cleared and a nak requested but not yet placed in a flit header is dropped, so no TRAIN flit carries a nak. After any return to ACTIVE, the first DATA flit ahead of the expected number gets a nak, so the flits owed are replayed without waiting for the partner's replay timer.

The acknowledgement or nak of a received flit leaves at most 22 link cycles after the flit's last link word is on the PHY inputs with four modules, and at most 26 with two. The time is counted from that word, on the module that receives it last, to the first link word of the answering flit on the PHY outputs. The partner's ``REPLAY_TIMEOUT`` and retry buffer must allow for it.

7.3 CRC error injection
-----------------------

``LINK_CTRL.inject_crc`` lets software show, in a running link and without a faulty channel, that the partner's CRC check, its nak and this side's replay work. It is part of the design from release 1.2, where it was added to the layout as an ECO.

A write of ``LINK_CTRL`` rewrites the whole register, so software reads it, sets bit 4 and writes it back, which also rewrites ``enable``, ``hold_train`` and ``narrow``. A write with bit 4 = 1 arms one injection, and bit 4 reads 1 from the next access on while the injection is armed. A write with bit 4 = 0 has no effect on it, and a write of 1 while armed arms no second injection. An injection can be armed in any state in which ``enable`` is 1, TRAIN and ALIGN included.

An armed injection falls on the next new DATA flit that the transmitter plans once the link is ACTIVE and a good IDLE or DATA flit has been received in ACTIVE, which shows that the partner is ACTIVE too. The flit is chosen when it is planned, not by the link state at the output, because flits of ALIGN still leave a few cycles after the state becomes ACTIVE. A replayed flit, an IDLE flit, a marker, a TRAIN flit and a flit whose header carries a nak are never corrupted: a partner answers a bad flit with a nak only while it has none outstanding, and a nak leads to a replay only while flits are unacknowledged. A flit passed over for a nak leaves the injection armed for the next new DATA flit.

The injection inverts bit 32 of the first half, the first payload bit, after that half's CRC has been computed and ahead of the striping register. Bit 32 lies in slice 0, so it leaves on module 0 at both widths. The retry buffer holds flits without their CRC, so the replayed copy of the flit is good. The outcome of one injection is one bad flit in the partner's ``CRC_ERRORS``, one nak from the partner, one replay here (``REPLAYS`` plus 1, ``NAKS_SENT`` unchanged), and every protocol flit delivered once and in order.

An armed injection is dropped, and bit 4 reads 0 again, on any of the following:

- a link reset (``rst_n`` or ``rst_link_n``);
- the link leaving ACTIVE (a retrain, a width change or a deskew error);
- ``enable`` written 0;
- ``rst_mgmt_n``, which clears both ends of the request.

``rst_mgmt_n`` also clears ``enable``, but only at the ``clk_mgmt`` edge after the reset, which can come one ``clk_flit`` cycle later than the reset reaches ``clk_flit``. The drop therefore does not wait for ``enable``. Take the internal management reset, the synchronized ``rst_mgmt_n`` as the register block and the status unit receive it: after the second ``clk_flit`` rising edge at which it is low, nothing is armed and nothing fires, at any ``clk_mgmt`` phase. A half that fires in the cycle that ends at that second edge is still corrupted (it enters the striping register at that edge and leaves in the next cycle), so one flit can be corrupted after the reset has reached ``clk_flit``; no later flit is.

A write that sets ``inject_crc`` together with ``retrain``, or that changes ``narrow``, arms nothing, because the same write takes the link out of ACTIVE.

The request crosses from ``clk_mgmt`` to ``clk_flit`` as a pulse, and the flit side arms only on its first ``clk_flit`` cycle, which follows the ``clk_mgmt`` edge that ends the write. Both ends are reset by ``rst_mgmt_n``, so a reset of the register side alone can never arm an injection. The armed state comes back to ``clk_mgmt`` through one register for the read. A register access follows the previous one by at least two ``clk_mgmt`` cycles, so a read right after the arming write returns 1.

From release 2.1, ``EVENTS[5]`` (``injected``, write 1 to clear) tells software that an armed injection has fallen on a flit, which ``inject_crc`` reading 0 alone does not, since it also reads 0 after a drop. The bit is set at the ``clk_flit`` edge at which the injection fires, that is, at which the inverted bit 32 enters the striping register, when the half that carries it leaves: the transmit path is out of link reset, the link state is not RESET and the half is valid, the terms that set ``phyM_tx_valid`` for the next cycle. Each case:

- an injection that fires on a new DATA flit sets the bit, at both widths;
- an injection dropped without firing leaves the bit as it was, for every drop above;
- a firing in the same ``clk_flit`` cycle as a drop by ``enable`` written 0 or by the link leaving ACTIVE sets the bit, because the drop clears the armed state at that edge while the corrupted half still leaves;
- a firing in a cycle in which ``rst_link_n`` or ``rst_n`` holds the transmit path in reset does not set it, because that half never leaves;
- ``rst_n`` and ``rst_mgmt_n`` clear the bit, and ``rst_link_n`` keeps it, as for the other ``EVENTS`` bits; a reset wins over a firing in the same cycle;
- under ``rst_mgmt_n``, the one flit that the drop rule above lets be corrupted after the reset has reached ``clk_flit`` is not recorded: the bit is held cleared by the same reset and reads 0 after it;
- a write of 1 to the bit clears it as for the other ``EVENTS`` bits, and a firing at either ``clk_flit`` edge of the clear's ``clk_mgmt`` cycle wins.

.. table:: Outcome of an armed injection by case

   ==========================================  ==============================================================================
   case                                        outcome
   ==========================================  ==============================================================================
   four modules                                bit 32 of slice 0 inverted; one partner CRC error, nak and replay
   two modules                                 the same, in the first of the half's two cycles (slices 0 and 1)
   armed in TRAIN or ALIGN                     stays armed; falls on the first new DATA flit after a good IDLE or DATA
                                               flit in ACTIVE
   armed in ACTIVE with no traffic             stays armed until the protocol side sends a flit
   armed during a replay                       waits for the first new DATA flit after the replay
   nak pending                                 the nak-carrying flit is passed over; the next new DATA flit is corrupted
   retry window full                           waits until acknowledgements let a new DATA flit go
   scan shift                                  the registers shift with their chains; a reset must follow the test
   ==========================================  ==============================================================================

8 Resets
========

8.1 Reset table
---------------

Each reset input is synchronized to ``clk_link`` once at the top. The synchronized reset is held inside for 16 further link cycles after the input is released, which covers the register stages that carry the reset to the partitions. Every register resets synchronously. Under ``rst_n`` the dividers run on for 8 link cycles after the reset is synchronized, so that every register on ``clk_flit`` and ``clk_mgmt`` takes the reset, and then hold until 9 link cycles after the synchronized release, when all five divided clocks start together. The effect of each reset is given in the table below.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 50 38

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - everything; the dividers restart together when it is released
     - nothing
   * - ``rst_link_n``
     - link state, datapaths, retry and sequence state, deskew, and the partitions' ``rst_link_n``
     - dividers, registers, repair maps, counters, ``EVENTS`` and the receive buffer
   * - ``rst_mgmt_n``
     - register block, every configuration register and counter, and the partitions' ``rst_cfg_n``
     - dividers; the link state until it sees ``LINK_CTRL.enable`` = 0

The minimum length of each reset input is 4 ``clk_link`` cycles (3.6 ns). Any shorter pulse may be ignored. Resets may overlap in any way.

8.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. During ``rst_n`` or ``rst_link_n`` and the stretch that follows, ``fdi_tx_ready`` and ``phyM_tx_valid`` are 0, and during ``rst_n`` or ``rst_mgmt_n``, ``reg_ack`` is 0. Counting the first ``clk_link`` rising edge after the reset input falls as edge 1, each of these outputs is 0 from edge 7 on, or from edge 8 where the reset synchronizer resolves late. A ``LINK_STATUS`` read sampled before that edge can return some fields from before the reset and some from after it.

``rst_n`` also empties the receive buffer, so ``fdi_rx_valid`` is 0 and a half-flit shown and not yet taken is dropped. Flits in the buffer, and flits accepted while the reset is on its way through the synchronizer, have already been acknowledged to the partner; they are lost with the reset, and the partner does not count them in its ``LOST_FLITS``. ``rst_link_n`` keeps the receive buffer and ``fdi_rx``, because the flits in it have already been acknowledged to the partner; they are delivered during and after the reset.

Under ``rst_n``, at the first ``clk_mgmt`` edge at which the internal reset is asserted, ``reg_phase`` changes as at any edge if ``reg_ack`` was 1 in the cycle before, and becomes 0 otherwise. After power-up the register block has not yet left a reset, so its ``reg_ack`` does not count, and ``reg_phase`` is 0 from the first ``clk_mgmt`` edge on. From the next ``clk_mgmt`` edge it is 0 until the reset has ended. Both edges come before the dividers stop. Under ``rst_mgmt_n`` alone, ``reg_phase`` keeps toggling. A register request that is held across a reset, or presented in the first cycle after it, is served once the reset has ended. ``rst_link_n`` alone leaves the register port working, so repair maps can be written while the link is held in reset. ``rst_mgmt_n`` alone clears ``LINK_CTRL.enable``, so the link goes to RESET a few cycles later. ``ctl_div_sync`` is held during ``rst_n`` and ``rst_link_n``; the partitions' dividers keep running during ``rst_link_n`` because they load ``ctl_phase``, which follows the top's divider.

9 Registers
===========

9.1 Register port
-----------------

The master holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``, which is 1 for one ``clk_mgmt`` cycle, and drops ``reg_req`` in the cycle after it. Each request is acknowledged once. Access times are counted in ``clk_mgmt`` rising edges from the edge that samples ``reg_req``. ``reg_ack`` rises at the first edge after it for any address outside the module registers (0x1000 to 0x13FF), at the fourth for a module register, and at the second for a module whose clock is stopped or whose stop is pending. A request that is held across ``rst_n`` or ``rst_mgmt_n``, or presented while either is asserted, is sampled by the first ``clk_mgmt`` rising edge from edge 18 on, counting the first ``clk_link`` rising edge after the reset input rises as edge 1. ``rst_link_n`` does not change these times. A master whose request was acknowledged at the last ``clk_mgmt`` edge before ``rst_n`` reached the register block drops ``reg_req`` at the change of ``reg_phase`` that follows (section 8.2), so the request is not served again. Unmapped addresses read 0 and ignore writes. The ``cfg_`` port of a partition follows the same handshake on ``mod_half``.

The top's registers are listed below. Bits outside the listed fields read 0 and ignore writes. Counters are 16 bits and saturate at 0xFFFF, and a write of any value to a counter clears that counter and no other.

.. table:: Top registers

   ========  ==================  ======  ======================================================================================
   address   name                access  fields
   ========  ==================  ======  ======================================================================================
   0x0000    ``ID``              RO      0x4B440001
   0x0004    ``LINK_CTRL``       RW      [0] ``enable``, [1] ``hold_train``, [2] ``narrow``, [3] ``retrain`` (write 1, reads 0),
                                         [4] ``inject_crc`` (write 1 arms one injection, reads 1 while armed, section 7.3)
   0x0008    ``LINK_STATUS``     RO      [1:0] ``state`` (0 RESET, 1 TRAIN, 2 ALIGN, 3 ACTIVE), [2] ``rx_aligned``,
                                         [3] ``partner_aligned``, [4] ``fresh``, [5] ``replaying``, [11:8] module clock running
   0x000C    ``EVENTS``          W1C     [0] ``crc_error``, [1] ``deskew_error``, [2] ``partner_reset``, [3] ``retrain``,
                                         [4] ``rx_full``, [5] ``injected`` (from release 2.1, section 7.3)
   0x0010    ``TRAIN_LEN``       RW      [15:0] TRAIN state length in ``clk_flit`` cycles, 64 after reset, 16 at least
   0x0014    ``REPLAY_TIMEOUT``  RW      [15:0] replay timer in ``clk_flit`` cycles, 512 after reset, 64 at least
   0x0018    ``CRC_ERRORS``      RC      bad flits received
   0x001C    ``NAKS_SENT``       RC      naks sent
   0x0020    ``REPLAYS``         RC      replays started
   0x0024    ``LOST_FLITS``      RC      flits unacknowledged when a partner's link reset was seen
   ========  ==================  ======  ======================================================================================

``LINK_STATUS.partner_aligned`` is 1 when the partner's latest good flit since the marker had ``aligned`` = 1 or was an IDLE or DATA flit, and it is 0 in RESET and TRAIN.

The ``EVENTS`` bits live on ``clk_flit``, and a write reaches them as a clear that lasts one ``clk_mgmt`` cycle, launched by the ``clk_mgmt`` edge that ends the write. From release 2.1 the clear acts only at the first ``clk_flit`` rising edge of that ``clk_mgmt`` cycle, the one half a ``clk_mgmt`` cycle after the launching edge: a bit written 1 is 0 after that edge unless an event comes at it. An event at that edge or at the cycle's second ``clk_flit`` edge, which is the next ``clk_mgmt`` edge, sets the bit, and the bit stays 1 (section 10). In release 2.0 the clear acted at both ``clk_flit`` edges, so an event at the first edge was lost for bits 0 to 4; the release notes, section 2.1, list this fault. A write of 0 to a bit, and a write to any other register, leaves it as it is. The counters' clears also last one ``clk_mgmt`` cycle and act at both ``clk_flit`` edges of it, so the write wins over an increment at either edge, as section 10 states.

Values below the stated minimum of ``TRAIN_LEN`` and ``REPLAY_TIMEOUT`` are taken as the minimum, and both registers read back the value written. ``TRAIN_LEN`` must exceed the round trip to the partner and its lock time, and ``REPLAY_TIMEOUT`` the acknowledgement round trip; the values after reset meet both. ``LOST_FLITS`` counts flits that may have been lost: a retrain during link-up can apply the link reset rule twice, and the second time counts flits that the partner holds.

``REPLAYS`` counts every replay start (a nak, the replay timer, or a return to ACTIVE with numbered flits unacknowledged), also one that resends nothing because acknowledgements have freed every flit first. ``NAKS_SENT`` counts a nak when it is placed in a flit header, also when a reset or a change of state cuts that flit afterwards. ``LOST_FLITS`` counts every numbered flit not acknowledged, those still in the transmit pipeline included. ``EVENTS.crc_error`` and ``CRC_ERRORS`` take a bad flit at the same ``clk_flit`` edge.

9.2 Module registers
--------------------

Module M's registers lie at 0x1000 + 0x100 * M + offset and are carried over its ``cfg_`` port, where the offset is ``cfg_addr``. They are listed below; the reset values are 0.

.. table:: Module registers

   ===============  =================  ======  ======================================================================
   offset           name               access  fields
   ===============  =================  ======  ======================================================================
   0x00             ``RX_REPAIR``      RW      [5:0] ``fail0``, [6] ``fail0_en``, [13:8] ``fail1``, [14] ``fail1_en``
   0x04             ``TX_REPAIR``      RW      as ``RX_REPAIR``, for the transmit remap
   0x08             ``PATTERN_CTRL``   RW      [0] ``check_en``
   0x0C             ``DESKEW_STATUS``  RO      [0] locked, [1] error, [7:4] buffer occupancy
   0x40 + 4 * P     ``LANE_ERRORS``    RC      [15:0] error count of physical lane P, P = 0 to 33
   ===============  =================  ======  ======================================================================

An access to a module whose clock is stopped, or whose stop is pending, is answered by the top: reads return 0 and writes are ignored.

10 Collisions
=============

Where two requests can meet on one register, counter or resource in the same cycle, the outcome is given below.

.. list-table:: Outcomes of colliding requests
   :header-rows: 1
   :widths: 45 55

   * - collision
     - outcome
   * - register write and hardware increment of one counter
     - the write wins: the counter reads 0 and that increment is lost
   * - write of 1 to an ``EVENTS`` bit and a new event
     - the event wins: the bit stays 1
   * - access to a stopped module
     - answered by the top, read data 0, write ignored
   * - module stop and a ``cfg_`` handshake in flight
     - the stop waits until the handshake has ended
   * - access to a module whose stop is pending
     - answered by the top as for a stopped module
   * - nak received during a replay
     - the replay restarts from the oldest unacknowledged flit
   * - replay and new flits
     - the replay goes first; ``fdi_tx_ready`` is 0 during it
   * - good expected DATA flit and a full receive buffer
     - the flit is discarded and a nak sent; its acknowledgement is taken
   * - retrain or width change with flits in flight
     - unacknowledged flits are replayed after ALIGN; none is lost
   * - ``LINK_CTRL`` write during TRAIN or ALIGN
     - ``narrow`` and ``retrain`` restart TRAIN at the new width
   * - register request and ``rst_mgmt_n``
     - the request is served after the reset ends
   * - write of 1 to ``inject_crc`` whose request reaches ``clk_flit`` in the cycle in which the armed injection fires
     - no second injection is armed; the bit reads 0 afterwards
   * - write of 1 to ``inject_crc`` whose request reaches ``clk_flit`` in the last ``clk_flit`` cycle of ACTIVE or the first cycle after it
     - nothing is armed; the bit reads 0; a request one cycle later arms in TRAIN
   * - write of 1 to ``inject_crc`` together with ``retrain``, or with a change of ``narrow``
     - nothing is armed; the bit reads 0
   * - write of 1 to ``inject_crc`` with ``enable`` = 0 in the same write
     - nothing is armed; the bit reads 0
   * - ``rst_mgmt_n`` with an injection armed, at any ``clk_mgmt`` phase
     - the injection is dropped; ``LINK_CTRL`` reads 0 after the reset, and no flit is corrupted later
   * - write of 1 to an ``EVENTS`` bit and a new event at either ``clk_flit`` edge of the clear's ``clk_mgmt`` cycle (from release 2.1)
     - the event wins: the bit stays 1
   * - write of 1 to ``EVENTS.injected`` and a firing of the injection
     - the firing wins: the bit stays 1
   * - firing of the injection and a drop by ``enable`` written 0 or by the link leaving ACTIVE in the same ``clk_flit`` cycle
     - the half leaves corrupted and ``EVENTS.injected`` is set
   * - firing of the injection and ``rst_link_n`` holding the transmit path
     - no half leaves; ``EVENTS.injected`` is not set
   * - firing of the injection and ``rst_n`` or ``rst_mgmt_n`` in the same ``clk_flit`` cycle
     - the reset wins: ``EVENTS.injected`` reads 0
