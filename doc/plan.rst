Sampit-SBT specification
========================

Sampit-SBT is the carrier tracker of a deep-space ground receiver's baseband
ASIC. It sits between the digital down-converter and the telemetry decoder and
tracks the upper (U) and lower (L) telemetry sidebands of a suppressed-carrier
downlink on three channels. Each channel takes every complex input sample, mixes
it down once per sideband arm with an open-loop predict NCO plus a Costas loop
NCO, integrates each arm over a dump of 512 samples, stores the arm prompts in a
history of 1,024 dumps, votes over that history to resolve the half-cycle
ambiguity between the two arms, and sends one 64-bit record per dump to the
decoder. Software loads Doppler predicts and loop settings and reads status
over APB.

The block is placed flat on IHP SG13G2 with six 512x64 single-port SRAM
macros (RM_IHPSG13_1P_512x64_c2_bm_bist), two for each channel's history. The core clock is 115 MHz (8.70 ns)
and the APB clock 50 MHz, asynchronous to it. Ports, registers and the timing
seen at the ports are given in the interface description (doc/interface.rst);
this document gives the arithmetic, the pipeline and the physical plan.

Units
-----

The channel count is the top-level parameter ``CHANNELS`` (3 to 5). The
planned size was the area of about 31,000 cells and eight macros, about
1.7 mm2, and ``CHANNELS`` is the count whose synthesized cell and macro area
comes nearest that. Trial synthesis gave 1.71 mm2 at 3 channels, 2.20 mm2 at 4
and 2.76 mm2 at 5 (runs/trial_synthesis.rst), so ``CHANNELS`` is 3 and the
planned cell count is corrected to about 54,000. There are ``2*CHANNELS`` arms
(6), ``ceil(CHANNELS/2)`` mixers (2) and ``2*CHANNELS`` history banks (6). The
RTL still elaborates at 3 to 5 channels.

==================  =========  ==============================================================
Unit                Instances  Function
==================  =========  ==============================================================
``sbt_sample_in``   1          Input register, sample spacing check, sample and dump
                               counters, dump sequencer, channel activity flags
``sbt_mixer``       2          Sine and cosine generation and pipelined 12x14 complex
                               multiply, one arm per cycle
``sbt_channel``     3          One channel under its own clock gate, holding the units below
``sbt_nco``         3          Predict and loop NCOs of both arms of a channel
``sbt_integrator``  6          Integrate-and-dump I and Q accumulators of one arm
``sbt_costas``      3          Phase detector, loop filter and lock detector of both arms
``sbt_combiner``    3          Phase latches and record assembly of one channel
``sbt_history``     1          Bank wrappers, write buses, bank read registers, 6:1 read mux
``sbt_voter``       1          Read schedule, two 16x16 multipliers, correlation, decisions
``sbt_records``     1          Record queue, valid/ready output, drop counters
``sbt_apb``         1          APB slave, register bank, predict staging, configuration mirror
``sbt_cdc``         1          Reset synchronizers, configuration and status handshakes,
                               core copies of configuration and pending predicts
Wrappers                       ``sbt_sram_512x64``, ``sbt_clock_gate``, ``sbt_sync``,
                               ``sbt_reset_sync``
==================  =========  ==============================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers.

Samples, dumps and the dump sequencer
-------------------------------------

``smp_valid``, ``smp_i`` and ``smp_q`` are registered at the port. A sample
whose ``smp_valid`` is sampled at a rising edge is accepted when no sample was
accepted at any of the three edges before it, and the core is out of reset.
Every channel takes every accepted sample. A ``smp_valid`` that is not
accepted is dropped for every channel and counted in the overrun counter
(16 bits, saturating). Gaps between samples are allowed.

Every 512 accepted samples form a dump. The dump count (16 bits, wrapping)
numbers the dumps from 0 after a core reset. Call the edge at which the last
(512th) sample of dump n is sampled at the port edge E(n). The accepted sample
is registered one edge later, and the clock cycle that starts at edge
E(n) + 1 + k is dump cycle k of the dump processing of dump n. The dump count
reads n + 1 from dump cycle 0 on. Every unit times its dump processing from
this sequencer, so all channels dump on the same sample:

================  ===================================================================
Dump cycle        Event
================  ===================================================================
0                 Dump event: channel activity flags, predicts and loop frequencies
                  switch to the new dump
up to 16          Prompts of every arm registered
16 to 24          Costas loop and lock detector update of every arm
24 + c            History write of channel c
40 + 256c + j     Voter address register loads read j (0 to 255) of channel c
44 + 256c + j     Voter data register loads that read
308 + 256c        Decision of channel c updated
312 + 256c        Record of channel c enters the record queue
================  ===================================================================

The next dump event comes at least 2,048 cycles later, so the voting of
every channel (768 read cycles at 3 channels, 1,280 at 5) ends well before the
next history write.

Channel activity
~~~~~~~~~~~~~~~~

Software enables channels in the ``CTRL`` register. At each dump event the
core's copy of ``CTRL`` decides which channels are active in the new dump. A
channel that becomes active starts from a cleared state: phases, frequencies,
loop state, lock filters, decision and fill count are zero, unless a predict
for that arm loads at the same dump event. A channel that is active in dump n
writes, votes and sends a record for dump n, even when it is disabled from
dump n + 1 on. An inactive channel holds its state with its clock stopped.

NCOs
----

Each arm a has a predict phase P, frequency F and rate R, and a loop phase
Lph and loop frequency Lf. Phases are 49 bits: a 48-bit fraction of a cycle
(bits 47:0) with one whole-cycle bit above it (bit 48), so a phase counts
modulo two cycles. Frequencies and rates are 48-bit two's-complement values in
units of 2^-48 cycle per sample, sign-extended to 49 bits where they are added
to a phase. All sums wrap.

For each accepted sample k, in order, of every active channel:

#. The arm phase used for the sample is theta = P + Lph (mod 2^49).
#. After the sample, P = P + F and Lph = Lph + Lf.
#. After the last sample of a dump, in this order: the record phase of the
   arm is latched as theta[48:32] of that last sample; F = F + R (mod 2^48);
   if a predict for the arm applies at the new dump, P, F and R take the
   predict's values instead; Lf takes the value that the loop computed from
   the dump before the one just ended.

The rate is added once a dump, which gives a rate step of 5.7 mHz/s. Predicts
are staged over APB with the dump count at which they apply, and they replace
P, F and R for the first sample of that dump, so software knows the sample
that a predict belongs to. A predict that arrives at the core when the dump
count already equals or has passed its target (target minus dump count, modulo
2^16, is 0 or at least 2^15) is refused and flagged. One predict can be
pending for each arm; a later one for the same arm replaces it, and a refused
one leaves it in place. A pending predict is used at its dump event if the
channel is active in the new dump, and discarded otherwise.

Every 48-bit or 49-bit addition completes within one cycle with no multicycle
exception. Each arm is updated at most once every four cycles, so the NCO
splits each addition into a low half of 25 bits and a high half of 24 bits
with a registered carry, and the next theta is ready before the next sample.

Sine and cosine
---------------

The phase index is p = theta[47:36], 12 bits, which stands for the angle
2 pi (p + 0.5) / 4096. A quarter-wave table holds
S(i) = round(8191 sin(2 pi (i + 0.5) / 4096)) for i = 0 to 1023 (round half
away from zero), 13 bits unsigned. With quadrant q = p[11:10] and index
i = p[9:0]:

======  ==============  ==============
q       sine            cosine
======  ==============  ==============
0       S(i)            S(1023 - i)
1       S(1023 - i)     -S(i)
2       -S(i)           -S(1023 - i)
3       -S(1023 - i)    S(i)
======  ==============  ==============

Sine and cosine are 14-bit two's-complement values. Each mixer holds two
copies of the table in logic, one for each index. The table module is
generated by a script that is committed beside it. Phase truncation to 12 bits
leaves spurs near -72 dBc.

Mixer
-----

Mixer m serves arms 4m to 4m + 3, which are channel 2m U, channel 2m L,
channel 2m + 1 U and channel 2m + 1 L, one arm per cycle in the four cycles
after a sample is accepted (slots 0 to 3). At 3 channels the second mixer
serves channel 2 in slots 0 and 1, and its slots 2 and 3 carry no arm. A mixer is clock-gated off when neither of its channels
is active.

The sample x = I + jQ (12-bit two's complement each) is multiplied by the
conjugate oscillator cos - j sin:

* mixed I = (I cos + Q sin + 512) >>> 10
* mixed Q = (Q cos - I sin + 512) >>> 10

The products are 26 bits and their sums 27 bits. The magnitude of the sums is
at most 2048 sqrt(2) x 8191, so the 16-bit results never overflow and are not
saturated. The mixer has two register stages for sine and cosine and two for
the multiply, and a fixed latency.

Integrate and dump
------------------

Each arm adds its mixed I and Q into 25-bit accumulators over the 512 samples
of a dump. At the end of the dump the prompts are I = accI >>> 9 and
Q = accQ >>> 9 (16 bits, floor), and the accumulators restart with the first
sample of the next dump.

Costas loop
-----------

The loop of each arm runs once a dump, on the prompts of the dump just ended,
for channels that were active in it. The design follows the multiplier-free
loop filter of the reference document (FPGA based Telecommand Receiver Module
for Microsatellites, section 3): every gain is an arithmetic right shift.

* Detector: e = Q when I >= 0, else e = -Q (17 bits).
* Error scale: E = e << 24, as a 48-bit signed value.
* Second integrator: i2 = i2 + (E >>> k3).
* First integrator: i1 = i1 + (E >>> k2) + i2, with the new i2.
* Loop frequency: Lf_next = i1 + (E >>> k1), with the new i1.

i1, i2 and Lf_next are 48 bits and wrap. The two filter integrators and the
loop NCO's phase accumulator are the three integrators of a third-order loop.
The shifts k1, k2 and k3 (0 to 31) are programmable for each channel and
apply to both of its arms. Lf_next becomes the arm's Lf at the next dump
event, so the loop frequency computed from dump n is used for every sample of
dump n + 2.

The lock detector filters d = abs(I) - abs(Q) (18 bits) as
lk = lk + ((d - lk) >>> kl) with an 18-bit lk, and the arm is locked while
lk > LOCK_T, a 16-bit signed threshold of the channel. kl (0 to 15) is
programmable for each channel.

History
-------

Each channel's history is 1,024 entries of 64 bits, {I_U, Q_U, I_L, Q_L}
from bit 63 down, the prompts as integrated. Entry k of channel c lies in
bank 2c + k[9] at row k[8:0]. At dump cycle 24 + c, channel c writes the
entry n mod 1024 of dump n if it was active in dump n, and its fill count
(11 bits) increases by one up to 1,024. The fill count is cleared when the
channel becomes active and at a core reset.

The banks of each macro block share one write bus, since writes never overlap
reads. Each bank has a bank read register beside its pins, clocked only when
its bank is read. The read path has four register stages from the voter's
address register to its data register:

====  ========================================================  ====================
Edge  Register                                                  Place
====  ========================================================  ====================
0     Voter address register (bank, row, valid)                 Voter
1     Addressed macro samples A_ADDR, A_MEN and A_REN            Macro
2     A_DOUT captured in the bank read register                 Beside the macro
3     4:1 select within a block, then 2:1 between blocks         Mux register
4     Voter data register                                       Voter
====  ========================================================  ====================

The macro's A_DLY is tied to 1, its bit mask to ones and its BIST inputs to 0.
While ``scan_en`` is high the wrapper holds A_MEN low, so shifting never
writes a macro.

Voter
-----

For channel c, active in dump n, the voter reads entries n, n - 4, ...,
n - 1020 (mod 1024), one a cycle, j = 0 to 255. Entry n - 4j takes part only
when 4j is less than the channel's fill count after this dump's write. Only the
entries that take part are read. Between reads the voter's address register
and the bank read registers keep their values, so the read path holds the last
entry read. The correlation is

C = sum over those entries of (I_U I_L + Q_U Q_L)

in a 42-bit signed accumulator. With T = 256 x ``VOTE_T`` (unsigned), the
decision is set when C < -T, cleared when C > T, and held otherwise. The
decision is cleared when the channel becomes active and at a core reset. A
set decision adds half a cycle to the lower arm's phase before the combiner,
because the two loops have then settled half a cycle apart.

Records
-------

At dump cycle 312 + 256c the combiner of channel c, if active in dump n,
forms its record from the latched record phases phi_U and phi_L (17 bits
each), the prompts, the lock flags after this dump's update and the decision
d just updated:

* phi_L' = phi_L + 2^15 x d (mod 2^17), I_L' = -I_L when d is set, else I_L
* carrier = ((phi_U + phi_L') mod 2^17) >> 1
* subcarrier = ((phi_U - phi_L') mod 2^17) >> 1
* combined = (I_U + I_L') >>> 1

Because the phases keep their whole-cycle bit, carrier and subcarrier phase
move continuously when an arm's fraction wraps. The record layout is given in
the interface description. The record queue holds 2 x ``CHANNELS`` records,
which covers two dumps of backpressure.

Configuration and status crossings
----------------------------------

APB registers live in the ``pclk`` domain. Configuration reaches the core
through a four-phase request/acknowledge handshake with the data held stable
(a qualified crossing), and status returns through a snapshot handshake that
the APB side repeats continuously. The held-data registers of both handshakes
take no reset and load only when their own side starts a transfer. The
request and acknowledge synchronizers take no reset either, so that after a
reset of one side they show the other side's true level within two cycles. A
sender's reset clears only its request or acknowledge, and the receiver loads
only on the rising edge of its synchronized request. A sender leaving reset
starts a transfer only once it sees the synchronized acknowledge low.

The core holds its own copy of every configuration register and the pending
predicts. The APB side keeps a mirror of the core copies, updated when the core
acknowledges a write, reloaded from the first status snapshot after an APB
reset, and set to the reset values when the core-reset flag is seen. Until the
reload is done, accesses to core registers wait.

Resets
------

Each domain has an asynchronous reset with a synchronized release. A reset
clears only its own domain.

* ``rst_n`` resets the core. Its internal reset is released 2 cycles after
  ``rst_n`` rises plus 16 more, so even a short pulse gives at least 16 clock
  cycles of internal reset. The APB side therefore always sees the core-reset
  flag and withdraws a waiting write before the core leaves reset. A core reset
  returns every channel to idle and clears the sample and dump counters, the
  fill counts, the record queue, the decisions and the core copies of the
  configuration. While the core is in reset ``smp_valid`` is ignored and
  ``rec_valid`` is low.
* ``presetn`` resets the APB side. The core keeps running on its last
  configuration.

In ``scan_mode`` each reset synchronizer passes its reset pin straight
through, so shifting through its flops never resets the domain.

Clocks, modes and test
----------------------

==========  ==========  =======================  ===================
Clock       Port        Period                   Domain
==========  ==========  =======================  ===================
``clk``     ``clk``     8.70 ns                  Core, macros
``pclk``    ``pclk``    20 ns, asynchronous       APB
==========  ==========  =======================  ===================

In mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both
are 1 and both clocks run at 25 MHz (40 ns). Setup uncertainty is 0.26 ns and
hold uncertainty 0.05 ns in both modes. Every flop is a scan flop. Chains 0 to
6 hold the ``clk`` flops, balanced, and chain 7 the ``pclk`` flops, so no
chain changes clock. Chains are stitched by location after the first global
placement and never end on a synchronizer's first stage. Clock gates are
sg13g2_slgcp_1 cells with their test enable on ``scan_en``: one per channel,
one per mixer (on when either of its channels is active) and one per bank read
register.

Read path margin
~~~~~~~~~~~~~~~~

The binding stage of the history read is edge 1 to 2. A_CLK to A_DOUT is
6.49 ns at the slow corner, 6.81 ns with the 5% derate. With 0.26 ns of
uncertainty and the 0.30 ns setup of a scan flop, 8.70 - 6.81 - 0.26 - 0.30 =
1.33 ns are left for wire and clock skew. The bank read registers must
therefore sit within about 50 um of their macro's pins, and their clock must
arrive no earlier than their macro's A_CLK and at most 0.3 ns after it. A_DOUT
changes at least 2.3 ns after A_CLK at the fast corner, so hold is safe.
Edges 0 to 1 and 2 to 3 have over 5 ns to spare for the long wires.

Floorplan
---------

With A_std the standard-cell area of the synthesized netlist, every flop
counted at its scan flop's area, and 900,614 um2 of macros
(6 x 784.48 x 191.34 um), the core area is (A_std + 900,614) / 0.52 with a
width of 1.5 times the height. Trial synthesis gave A_std = 922,451 um2, so the
core is about 2,290 x 1,527 um. The outline is fixed at RTL freeze.

Each channel's two banks form a facing pair: two macros, one above the other,
whose pin edges face each other across a pin channel about 80 um high. The
bank read registers and the port mux of the pair sit in that channel under
its pins. Channels 0 and 1 form the north block, two pairs side by side with a
60 um column gap, against the north edge. Channel 2 forms the south block, one
pair against the south edge, centred under the north block's column gap. Each
block selects among its banks inside its pin channel and shares one write bus,
so only about 160 signals cross between a block and the middle band. The north
block starts about 500 um from the west edge, which leaves a west region for
the sample input, the mixers and the APB register bank. The middle band, about
600 um high, holds the channels, the voter and the record queue. The APB and
test pins sit on the north edge over the west region, and the record pins on
the east edge in the middle band.

The power grid uses Metal1 rails, TopMetal1 vertical straps over the whole
core, which are also the block's supply pins, and Metal5 horizontal straps
over the macros that cross their Metal4 supply stripes. TopMetal2 is left to
the chip. Signals route on Metal1 to Metal5.

The clock enters at mid-height on the west edge. Insertion delay must stay
within 2.7 ns and skew within 0.6 ns at the slow corner over every register
and macro clock pin, because both neighbors' trees are balanced to that
insertion delay. From release 1.1 the clock runs through the trunk described
for the derivative below, because the tree builder alone from the pin spread
the insertion of one design over 0.5 to 0.8 ns between placements. Each
bank's read registers are clocked 0 to 0.3 ns after its macro's ``A_CLK`` at
every corner.

Four-channel derivative
-----------------------

The derivative, level ``sbt4``, is the same RTL at ``CHANNELS`` = 4, with the
ports, pin order, clocks, modes and budgets of ``sbt``. It has eight arms, two
mixers and eight history banks, and its history select is 8:1. The record
queue holds eight records. Each channel still writes one entry and reads 256 a
dump, so the voter takes 1,024 read cycles of the 2,048 of a dump, the last
read address leaves at dump cycle 1,063 and channel 3's record enters the
queue at 1,080. The first synthesis at four channels gave 65,638 cells, 9,775
flops and 2.20 mm2 with the macros (runs/sbt4_first_pass.rst), so the planned
size of the derivative is corrected to about 66,000 cells. The cell ceiling
of the specification stays at 62,000, which sign-off allows 1.5 times.

The outline follows from that synthesis by the rule above: a core of 2,596.80
x 1,731.24 um and a die of 2,616.96 x 1,753.92 um (4,589,938 um2). It was
fixed at that synthesis, because the RTL was already frozen.

The macros form two blocks of four. Channels 0 and 1 (banks 0 to 3) form the
north block against the north edge and channels 2 and 3 (banks 4 to 7) the
south block against the south edge, each two facing pairs side by side. The
south block mirrors the north one: its outer row is MX on the south edge and
its inner row R0. Both blocks start 500 um from the west edge, and their
column gaps, 72 um wide, lie one above the other. Each gap carries its block's
read, write and address wires to the middle band, about 800 um high, and keeps
30 um of its mouth on the band free of cells. The 64-bit mux register sits
halfway between the two mouths under the gaps, so the 2:1 select between the
blocks sees read buses of equal length. The read path keeps its five edges
and four cycles.

The clock enters at mid-height on the west edge. Two sg13g2_buf_16 carry it
east along the middle band, one beside the pin and the root at the core's
centre, on wires of double width and spacing. Every clock net above the
sinks' own nets routes on Metal4 and Metal5, and the tree builder balances all
leaves below the root, clock gates included, with a buffer at least every
900 um. ``sbt`` takes the same trunk. The limits on insertion, skew and the
bank read registers' offset are those of ``sbt``.

The power grid is that of ``sbt`` over the larger core. At about 82 mW the
chip's TopMetal2 straps carry about 6.2 mA each across the 2,597 um width, so
the straps over the derivative must be fed from both ends (integration
notes).

Functional ECO 1: loss-of-lock flags
------------------------------------

``sbt4_eco1`` is ``sbt4`` with a sticky loss-of-lock flag for each arm in
``STATUS`` and version 2 in ``ID`` (interface description, section
Loss-of-lock flags). The flags live in the ``pclk`` domain beside
``CORE_WAS_RESET`` and are fed from the status snapshot, so no crossing
changes and the core domain is untouched. An arm's flag is set by a snapshot
update that shows its lock at 0 where the snapshot held 1, qualified by the
channel's fill count above 0, because a channel start clears lock and fill
count at one core edge. A lock changes at most once a dump (17.8 us) and the
status updates come within the bound of the interface description (section
Register map), so every fall reaches the snapshot.

The change is made on the released routed ``sbt4`` database, not by a new
implementation. The frozen RTL, bench, constraints, synthesis and flow scripts
of ``sbt4`` stay as they are, so that make rebuilds the release, and the ECO
stops before any edit unless the rebuilt ``6_final.def`` and ``6_final.v``
match the release's checksums (eco/sbt4_start.sha256). The RTL, bench and
model changes are patches in eco/, which make applies to a copy in the build
folder. The patched RTL is synthesized by the frozen synthesis script for the
equivalence check.

=====================  ==========================================================
Part                   Where it is made
=====================  ==========================================================
Flag registers         Eight scan flops beside the APB slave, on ``pclk`` leaves
                       within the fanout limit of 8, one new leaf buffer, spliced
                       into the ``pclk`` chain (720 to 728 registers)
Decode                 ``STATUS`` and ``ID`` reads and ``STATUS`` writes, from the
                       APB inputs behind their port buffers and the ready register
Read data              At each read data register input 8 to 15: the old input, or
                       a ``STATUS`` read and the flag. Bit 8 cleared and bit 9 set
                       on an ``ID`` read
Placement and routing  New cells legalized with every old cell locked, then
                       incremental global and detailed routing, antennas and fill
=====================  ==========================================================

Its sign-off configuration carries the locked limits of ``sbt4``, a frozen
table against the released DEF (pins, pin order, outline, placement and clock
tree) and goals on the change's size from a trial run of the ECO script with
20% margin: at most 102 cells added, 264 nets rerouted, and no cell removed
or moved.

Compact four-channel derivative
-------------------------------

``sbt4_compact`` is the four-channel block for the next chip's slot, a die of
at most 3.70 mm2 with the shape, edges and pin order of ``sbt4``. Its function
is release 1.2's: the frozen RTL and bench with the patches in eco/, which make
applies to a copy, synthesized and laid out from the start, so ``ID`` reads
version 2 and the loss-of-lock flags are there. Ports, clocks, modes,
constraints and every budget are those of ``sbt4``.

The outline follows from the first synthesis of the patched sources by the rule
above, at 65% starting utilization instead of 52%: 65,736 cells and 1,140,674
um2 of standard cells with scan flops give a core of 2,324.64 x 1,549.80 um and
a die of 2,344.80 x 1,572.48 um (3,687,151 um2, 80% of ``sbt4``'s). It was
fixed at that synthesis, and the sign-off configuration holds it as a goal.

The macros keep the topology of ``sbt4``. The two columns with their 72 um gap
take 1,641 um of the core's width. The blocks start 470 um from the west core
edge, which keeps the 101 north pins at their 4.32 um pitch and positions from
the west corner, and leave 212 um for the east region. The middle band is 620
um high. The placer fills the core outside the macros to about 57%, against
38% at ``sbt4``, and a soft blockage keeps cells out of the middle of each pin
channel, 16 um clear of the macros, so that the read registers stand alone in
the two rows beside the pins.

The clock trunk, tree and grid are those of ``sbt4``. The root stays at the
core's centre, and the farthest sinks lie only 2 to 8% nearer to it, so
insertion is expected near ``sbt4``'s. The TopMetal1 straps keep their 151.2 um
pitch. With the same power over 80% of the core, each strap carries about 12%
more current and the cells draw up to 37% more a rail length, which is expected
to take the static drop from 0.17% to about 0.25% of the supply, far inside
the block's 2%.

Timing repair differs from ``sbt4`` in three settings of the level, each
removing cells that no limit needs: the floorplan's repair on wire load models
is left out, repair after the tree and on the global route changes only the
cells of failing paths, and the macros' tied pins share a tie cell, eight pins
a cell.

Low-power compact derivative
----------------------------

``sbt4_lp`` is ``sbt4_compact`` with the load enables of its registers turned
into clock gates by synthesis. The sources, function, ports, pin positions,
die, grid, supply pins, clock trunk and floorplan windows are those of
``sbt4_compact``, so the chip can place either block in the same slot. Sign-off
measures its power on ``sbt4_compact``'s workload, window and corner, and the
locked limit is 59.4 mW, three quarters of ``sbt4_compact``'s 79.15 mW.

Gating
~~~~~~

Synthesis puts each group of registers that share a load enable behind an
sg13g2_slgcp_1, the cell of the RTL's own gates, and the hold multiplexer of
each register in the group goes. The group sizes follow from the cell and its
clock tree:

==============================  =========================  ===================
Per gate or register            Figure                     Source
==============================  =========================  ===================
Gate area                       30.84 um2                  typical Liberty
Hold multiplexer area           18.14 um2 (sg13g2_mux2_1)  typical Liberty
Gate clock pin capacitance      5.0 fF                     typical Liberty
Register clock pin capacitance  2.9 fF                     typical Liberty
Gate power, mostly shut         1.8 uW internal            ``sbt4_compact``'s
                                                           power report
Register clock pin power        4.9 uW internal            the same report,
                                                           median flop
==============================  =========================  ===================

A gate in front of one register costs more area than the multiplexer it
saves and loads the tree more than the register's own clock pin, so the
smallest group is two bits. The largest is eight, the fanout limit of the
library's cells, which also sets the tree's leaf clusters. The tree builder
then grows one leaf buffer behind each gate, so a gated branch is one gate
deeper than a free one. A larger group needs a second level behind its gate,
which deepens that branch again and takes the same time from the gate's enable
path.

These registers keep their enables:

- the synchronizer and reset synchronizer stages, whose clocks must run while
  a crossing settles
- the bank read registers, which are behind the bank gates already and aligned
  to ``A_CLK``
- the registers that drive the enables of the RTL's own gates
  (``chan_active``, ``chan_done``, ``sample_last``, ``enable_request``,
  ``mixer_enable`` and ``read_sampled``), which would otherwise be clocked
  through a gate of their own

Synthesis takes no register whose clear it cannot time, and every clear in
the block is its domain's synchronized reset, which passes the reset pin
straight through when ``scan_mode`` is set. For synthesis alone, a small
constraints file times the reset and test pins to their clocks, so that the
enables in the core can be gated. Layout and sign-off read the block's
constraints unchanged. Synthesis chooses gates by the enables and their timing
and is given no activity.

Every inferred gate has its test enable on ``scan_en``, moved there at the
scan swap, so every flop shifts in ``shift`` mode and in capture the gates
follow their enables. The floorplan and scan check counts the inferred gates
and refuses one whose test enable is elsewhere.

Timing and clock
~~~~~~~~~~~~~~~~

A gate samples its enable before the rising edge at its own clock pin, one
gate delay earlier than its registers' clock. With at most eight registers a
gate and one buffer behind it, the tree builder balances the gated branches
with the free ones from the root at the core's centre.
Insertion must stay under 2.7 ns and skew under 0.6 ns over every register and
macro clock pin at the slow corner. The bank read registers take no inferred
gate and keep their window of 0 to 0.3 ns after ``A_CLK``.

The multiplexers go, so cell area falls and the die, which stays
``sbt4_compact``'s, is less full. Routing congestion is judged at global route
as at ``sbt4_compact``.
