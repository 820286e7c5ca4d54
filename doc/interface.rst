Sampit-SBT interface
====================

This is what you see at the ports and registers of ``sbt_top``, fully enough
to verify the block from. The arithmetic behind the records is in the
specification (doc/plan.rst).

Ports
-----

============================  ===  =====  =====  ===========================================
Port                          Dir  Width  Edge   Function
============================  ===  =====  =====  ===========================================
``clk``                       in   1      West   Core clock, 8.70 ns
``rst_n``                     in   1      West   Core reset, asynchronous, active low
``smp_valid``                 in   1      West   Sample valid
``smp_i``, ``smp_q``          in   12     West   Sample, two's complement
``rec_valid``                 out  1      East   Record valid
``rec_data``                  out  64     East   Record
``rec_ready``                 in   1      East   Decoder ready
``pclk``                      in   1      North  APB clock, 20 ns, asynchronous to ``clk``
``presetn``                   in   1      North  APB reset, asynchronous, active low
``apb_psel``                  in   1      North  APB select
``apb_penable``               in   1      North  APB enable
``apb_pwrite``                in   1      North  APB write
``apb_paddr``                 in   12     North  APB byte address
``apb_pwdata``                in   32     North  APB write data
``apb_prdata``                out  32     North  APB read data
``apb_pready``                out  1      North  APB ready
``apb_pslverr``               out  1      North  APB error
``scan_en``                   in   1      North  Scan shift enable, 0 in functional mode
``scan_mode``                 in   1      North  Scan mode, 0 in functional mode
``scan_in``                   in   8      North  Scan chain inputs
``scan_out``                  out  8      North  Scan chain outputs
============================  ===  =====  =====  ===========================================

Every input is sampled on the rising edge of its clock, and every output
changes only just after a rising edge of its clock, except at the assertion
of a reset: ``rec_valid`` falls as soon as ``rst_n`` falls, and
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` clear as soon as
``presetn`` falls. A ``scan_out`` bit shows the last flop of its chain, so it
also changes as soon as a reset falls if that flop takes the reset; which
flops end the chains depends on the layout. ``rec_*`` and ``smp_*`` belong to
``clk``, ``apb_*`` to ``pclk``.

The block is specified at the rated periods, 8.70 ns for ``clk`` and 20 ns
for ``pclk`` (40 ns for both in shift mode). You can stop ``pclk`` between APB
transfers, but not from the fall of ``rst_n`` until ``CORE_RESET`` has fallen
again, because the APB side learns of a core reset only while ``pclk`` runs.
The core runs on while ``pclk`` is stopped. A status read sooner than the
status age bound (section Register map) after ``pclk`` restarts may show a
value that the core held before the restart.

Samples
-------

A sample is offered by holding ``smp_valid`` high for one ``clk`` cycle. It is
accepted when no sample was accepted at any of the three edges before it and
the core is out of reset, so one sample every four cycles (28.75 Msps) is the
full rate. A sample that is not accepted is dropped for every channel and
counted in ``OVERRUN``. There is no ready signal and no stall. Every 512
accepted samples form a dump, and all channels dump on the same sample.

Records
-------

A channel that is active in dump n sends one record for it. Call E(n) the
``clk`` edge that samples the last (512th) accepted sample of dump n. The
record of channel c is written into the record queue at edge
E(n) + 313 + 256c.

========  =======  ===============================================================
Bits      Field    Meaning
========  =======  ===============================================================
63:61     CHANNEL  Channel number
60        LOCK_U   Upper arm locked
59        LOCK_L   Lower arm locked
58        DECIDE   Vote decision: the lower arm is taken half a cycle over
57:48     DUMP     Dump count n, low 10 bits
47:32     CARRIER  Carrier phase (U + L) / 2, 2^-16 cycle units
31:16     SUBCARR  Subcarrier phase (U - L) / 2, 2^-16 cycle units
15:0      PROMPT   Combined prompt (I_U + I_L) / 2, signed
========  =======  ===============================================================

The queue holds 2 x ``CHANNELS`` records (6). ``rec_valid`` is high while the
queue holds a record, and ``rec_data`` then shows the oldest one. A record
leaves the queue at an edge where ``rec_valid`` and ``rec_ready`` are both
high. At each edge the leaving record is taken first and the arriving record
is then written, so a record that arrives at the edge where a full queue
gives one up is kept. A record that finds the queue full is dropped and
counted in the channel's ``DROPS``. A record written into an empty queue at
an edge is on ``rec_data``, with ``rec_valid`` high, right after that edge.

APB
---

The APB slave takes 32-bit accesses at 12-bit byte addresses; ``apb_paddr``
bits 1:0 are ignored. Every output comes from a register, and the response
to an access is decided from its setup phase. Registers of the ``pclk``
domain (ID, STATUS and the predict staging) are read and written there, and
reads of the other registers are answered from the APB side's mirror or
snapshot. A write to ``CTRL``, ``VOTE_T``, ``GAIN``,
``LOCK_T`` or ``PRED_COMMIT`` that does not end in an error holds
``apb_pready`` low until the core acknowledges it. Every other access is
answered with no wait state, a write to a read-only register and an access
that ends in an error included, apart from the waits after an APB reset and a
write that was already waiting when the core-reset flag rose.

``apb_pready`` is low while ``presetn`` is low. An access whose setup phase
fell before the APB side left reset (its access phase is the first phase the
slave sees) gets one wait state and is then answered normally.

An access ends with ``apb_pslverr`` high, read data 0 and no effect:

* at an address that is not in the map,
* to a core register (every register but ID, STATUS and the staging) while
  the core-reset flag (``STATUS.CORE_RESET``) is set, or when the flag rises
  while a write waits for the core,
* a ``PRED_COMMIT`` write with a channel number of ``CHANNELS`` or more.

After an APB reset the mirror and the snapshot are reloaded from the core by
the first status update (section Register map). Until that is done
(``STATUS.MIRROR_VALID`` reads 0), accesses to core registers that do not end
in an error wait.

Register map
------------

=======================  ======  =====  ====  ====================================================
Register                 Offset  Kind   Rst   Fields
=======================  ======  =====  ====  ====================================================
``ID``                   0x000   RO           [31:16] 0x5342, [15:8] version 1, [7:0] ``CHANNELS``
``CTRL``                 0x004   RW C   0     [c] enable of channel c
``VOTE_T``               0x008   RW C   0     [31:0] vote threshold T / 256
``STATUS``               0x00C   RW P   0     [0] CORE_RESET (RO), [1] CORE_WAS_RESET (write 1 to
                                              clear), [2] MIRROR_VALID (RO)
``DUMP``                 0x010   RO S   0     [15:0] dump count of the dump being integrated
``OVERRUN``              0x014   RO S   0     [15:0] samples dropped for spacing, saturating
``LOCK``                 0x018   RO S   0     [2c] LOCK_U and [2c+1] LOCK_L of channel c,
                                              [16+c] decision of channel c
``PRED_STATUS``          0x01C   RO S   0     [c] LATE of channel c, [8+2c] U pending,
                                              [9+2c] L pending
``PRED_PHASE_LO``        0x040   RW P   0     [31:0] predict phase bits 31:0
``PRED_PHASE_HI``        0x044   RW P   0     [16:0] predict phase bits 48:32
``PRED_FREQ_LO``         0x048   RW P   0     [31:0] predict frequency bits 31:0
``PRED_FREQ_HI``         0x04C   RW P   0     [15:0] predict frequency bits 47:32
``PRED_RATE_LO``         0x050   RW P   0     [31:0] predict rate bits 31:0
``PRED_RATE_HI``         0x054   RW P   0     [15:0] predict rate bits 47:32
``PRED_COMMIT``          0x058   WO C         [15:0] target dump, [18:16] channel, [20] arm
                                              (0 U, 1 L); reads 0
=======================  ======  =====  ====  ====================================================

Each channel c has four registers at 0x100 + 0x20 c:

=============  ======  =====  ==========  =========================================================
Register       Offset  Kind   Rst         Fields
=============  ======  =====  ==========  =========================================================
``GAIN``       +0x0    RW C   0x0F1F1F1F  [4:0] k1, [12:8] k2, [20:16] k3, [27:24] kl
``LOCK_T``     +0x4    RW C   0           [15:0] lock threshold, signed
``DROPS``      +0x8    RO S   0           [15:0] records dropped, saturating
``FILL``       +0xC    RO S   0           [10:0] history fill count
=============  ======  =====  ==========  =========================================================

Kinds: P is held in the ``pclk`` domain and reset by ``presetn``. C is a core
register: the core holds it, a write goes to the core through the handshake
and completes when the core has taken it, and a read returns the APB side's
mirror. S is a status register that the core snapshots continuously: a read
shows a value that the core held at most 10 ``clk`` periods plus 12 ``pclk``
periods (327 ns) before the edge that ends its setup phase (the status age
bound), and the APB side takes a new snapshot (a status update) at least every
9 ``clk`` plus 8 ``pclk`` periods (238 ns). The first update after ``presetn``
rises comes at most 15 ``pclk`` plus 5 ``clk`` periods (344 ns) later if the
core is out of reset, and the first after the core's internal reset ends at
most 8 ``pclk`` plus 5 ``clk`` periods (204 ns) later, or 344 ns after
``presetn`` rises if that is later. These bounds count three edges of its
clock for each two-flop synchronizer of the snapshot handshake and one edge
for each registered step, with both clocks at their rated periods. Bits not
listed read 0 and ignore writes, and a write to a
read-only register ends OKAY with no effect. The response to a core register
access is decided from ``apb_psel`` and the slave's own ready register, so
``apb_penable`` is not needed and is not read.

``STATUS.CORE_RESET`` is 1 from at most 3 ``pclk`` periods after ``rst_n``
falls until at most 3 ``pclk`` periods after the internal reset ends.
``CORE_WAS_RESET`` is set at every ``pclk`` edge at which ``CORE_RESET`` is 1,
so a write of 1 clears it only once ``CORE_RESET`` is 0. After both resets it
reads 1 only if ``presetn`` rose while ``CORE_RESET`` was 1. ``MIRROR_VALID``
is 0 from the fall of ``presetn`` until the first snapshot after the release
has reloaded the mirror, and 1 otherwise. A core reset leaves it unchanged.

Predicts
~~~~~~~~

You stage a predict in the six ``PRED_*`` registers and send it to the core
with a ``PRED_COMMIT`` write naming the channel, the arm and the target dump.
The core takes it as pending for that arm and loads it at the dump event that
starts the target dump, so the predict applies from the first sample of that
dump. The target must still be ahead: when the core's dump count already
equals the target or has passed it, the predict is refused and
``PRED_STATUS.LATE`` of the channel is set. A refused predict changes nothing
but ``LATE``, and a predict pending for the arm stays pending. ``LATE`` is
cleared when a later predict for the channel is taken. The staging registers
keep their values, so the arms of a channel can share fields.

Where requests meet
-------------------

======================================================  =======================================================
Case                                                    Outcome
======================================================  =======================================================
Core register write while the previous one is still     The new write waits until the previous handshake has
finishing its handshake                                 returned to zero, then proceeds. Writes apply in order.
Any core register access while the core is in reset     PSLVERR, no effect.
A write waiting for the core when the core is reset     PSLVERR, no effect; the core never applies the word.
A core reset just after the core took a write           The write may still end OKAY, because the acknowledge
                                                        can reach the APB side before the core-reset flag.
                                                        The reset then clears the word with the rest of the
                                                        core, ``CORE_WAS_RESET`` is set and the mirror shows
                                                        the reset value.
Predict and loop update due at one dump event           Both apply: P, F and R take the predict, Lf takes the
                                                        loop's value. The loop phase is not changed.
Two predicts for one arm before its target              The later one replaces the earlier.
Predict for a channel inactive in its target dump       Discarded at the target dump event; not flagged.
History write and voter read                            Never on one bank in one cycle: writes end at dump
                                                        cycle 24 + c, reads start at dump cycle 40.
Record arrives at a full queue                          Dropped and counted, unless a record leaves at the
                                                        same edge.
``smp_valid`` less than 4 cycles after an accepted one  Dropped for every channel, counted in ``OVERRUN``.
Channel enabled mid-dump                                Active from the next dump event, cleared state, fill
                                                        count 0.
Channel disabled mid-dump                               Writes, votes and sends a record for the current dump,
                                                        then stops and holds its state.
``CTRL``, ``GAIN``, ``LOCK_T`` and ``VOTE_T`` timing    The core uses the value it holds at the event: ``CTRL``
                                                        at the dump event, ``GAIN`` and ``LOCK_T`` at dump cycle
                                                        16, ``VOTE_T`` at the decision of each channel.
======================================================  =======================================================

Resets
------

========================  ==============================================================================
Reset                     Effect
========================  ==============================================================================
``rst_n`` low             The core resets at once. Its internal reset ends 18 ``clk`` cycles after
                          ``rst_n`` rises. All channels go idle. Dump and sample counters, overrun and
                          drop counters, fill counts, decisions, the record queue and the core copies of
                          configuration and predicts are cleared. ``rec_valid`` is low and ``smp_valid``
                          is ignored until the internal reset ends: with R the first ``clk`` edge that
                          samples ``rst_n`` high, a sample can be accepted from edge R + 18 on.
                          On the APB side ``STATUS.CORE_RESET`` and ``STATUS.CORE_WAS_RESET`` are set,
                          as timed under the register map, and the mirror and the snapshot take the
                          reset values.
``presetn`` low           The APB side resets: staging, ``STATUS`` and the response registers. The core
                          keeps running and keeps its configuration. After the release the mirror and
                          snapshot are reloaded from the core before any core register access ends
                          without an error.
========================  ==============================================================================

Neither reset ever leaves the other side with part of a transfer: a
configuration word is either applied whole by the core or not at all, and a
snapshot is either taken whole or not at all.

Loss-of-lock flags
------------------

The level ``sbt4_eco1`` (release 1.2, the four-channel block after functional
ECO 1) adds a sticky loss-of-lock flag for each arm, so that a lock that falls
and recovers between two reads of ``LOCK`` is still seen. Everything else in
this document holds unchanged at that level. The levels ``sbt`` and ``sbt4``
have no flags and read version 1.

=============  ======  =====  ===  ==================================================================
Register       Offset  Kind   Rst  Fields at ``sbt4_eco1``
=============  ======  =====  ===  ==================================================================
``ID``         0x000   RO          [31:16] 0x5342, [15:8] version 2, [7:0] ``CHANNELS``
``STATUS``     0x00C   RW P   0    [0] CORE_RESET (RO), [1] CORE_WAS_RESET (write 1 to clear),
                                   [2] MIRROR_VALID (RO), [8+2c] LOST_U and [9+2c] LOST_L of
                                   channel c (write 1 to clear)
=============  ======  =====  ===  ==================================================================

The flags are set by status updates (section Register map, under the kinds of
register). ``LOST_U`` of channel c is set at the ``pclk`` edge that takes an
update in which ``LOCK_U`` of the channel is 0 while the snapshot before it
held 1, and in which the channel's ``FILL`` is above 0. ``LOST_L`` is set in
the same way from ``LOCK_L``. A flag stays set until you write 1 to its bit of
``STATUS`` or ``presetn`` is asserted. Writing 0 to a bit leaves it as it is.
A lock changes at most once a dump (17.8 us), so every fall of a lock that the
core held at a dump boundary reaches the snapshot and sets the flag. Like
every response, a ``STATUS`` access is decided at the edge that ends its setup
phase: a read returns the flags as they were just before that edge, and a
write clears at that edge. A flag set at that edge is therefore shown by the
next read.

To collect the flags, read ``STATUS`` and write back the value that you read,
which clears only the flags that you have seen. A fall of the same arm between
the read and the write is cleared with it, so poll no faster than you need.

A channel start (the dump event at which an enabled channel becomes active)
clears its lock and its fill count at one core edge, so the update that shows
the lock at 0 also shows ``FILL`` at 0 and sets nothing. The fill count leaves
0 at the channel's first dump and never returns to 0 while the channel runs,
so every real loss of lock is counted. A channel that you disable keeps its
lock and fill count until it is enabled again.

==========================================================  ====================================================
Case at ``sbt4_eco1``                                       Outcome
==========================================================  ====================================================
A flag is set at the edge that ends the setup phase of a    The flag stays set.
write of 1 to it
A write clears one flag while an update sets another        Each bit follows its own rule: the written one is
                                                            cleared, the other is set.
A flag is set at the edge that ends the setup phase of a    The read returns the flag at 0. The next read shows 1.
read of ``STATUS``
Lock falls with ``FILL`` at 0                               No flag. This is the channel start, not a loss.
Locked channel disabled, left idle, enabled again           No flag at the disable, while idle or at the channel
                                                            start. A loss of lock after the start sets the flag.
Both arms of a channel fall in one dump                     Both flags are set by the same update.
Lock falls and recovers within one dump                     Not seen, because the lock changes only at a dump.
==========================================================  ====================================================

================================  ==============================================================================
Reset at ``sbt4_eco1``            Effect on the flags
================================  ==============================================================================
``rst_n`` low                     No flag is set and none is cleared. The core reset clears the snapshot
                                  through the core-reset flag, not through an update, and
                                  ``CORE_WAS_RESET`` reports it. After the core leaves reset every lock
                                  is 0, so the next update shows no fall. A fall that the core made less
                                  than the status age bound before ``rst_n`` fell may be flagged or not,
                                  depending on whether its update completed.
``presetn`` low                   Every flag is cleared. The snapshot starts again at 0, so the first update
                                  after the release shows no fall. A lock that falls before the first update
                                  after the release, which comes within the bound given under the register
                                  map, may go unflagged: a fall before that update's capture in the core is
                                  never seen at 1, and a fall between the capture and the update is flagged
                                  by the next update.
Access in the first cycle after   After ``presetn``: the access is answered as described under APB, a
a reset ends                      ``STATUS`` read returns the flags at 0 and a write to it clears nothing.
                                  After the core's internal reset ends: ``STATUS`` and ``ID`` answer with no
                                  wait state and the flags are as they were before the core reset.
================================  ==============================================================================
