Testbench, coverage and mutants
===============================

The top-level bench (``tb/sbt_tb.sv``) compares ``rec_valid`` and
``rec_data`` with the reference model (``model/sbt_model.sv``) at every
``clk`` edge and checks every APB response against the interface
description. It was written from the specification, independently of the RTL.
Twelve runs take 9 to 12 s together in Verilator and pass in both simulators.

``signoff run signoff/sbt.toml --only lock,design,bench,coverage,mutants``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        lines 100% (618), branches 100% (257)
    PASS  mutants      2 of 2 items passed        29 of 30 caught, control 18 of 20

Before the last round of tests the default draw left mutant 21 (a core write
started while the core-reset flag was set) alive; core writes are now fired
while the flag falls, which catches it. With ``--seed 2`` the bench caught 25
of 30 and all 20 control mutants after tests for mutants 107 (OVERRUN snapshot
loading every cycle) and 92 (LOCK snapshot loading every cycle) were added.

Survivors that stand, with their reasons:

=======  ========================================================  ==============================================
Draw     Mutant                                                    Why no short test catches it
=======  ========================================================  ==============================================
default  15: drop counter saturates at 0xFFBF                      needs about 65,000 dropped records
default  90: NCO carry register loads without a sample             phase and frequency never change in the cycle
                                                                   before a sample, so the result is the same
default  102: one history bank read on every read                  its data is never selected for output
seed 2   7: mixer 1 phase register of slot 2 or 3                   those slots carry no arm at 3 channels
seed 2   8: fill count compared with a bit that cannot differ      equivalent below 1,024 entries
seed 2   10: clock inverted at a clock gate cell                   not visible in zero-delay simulation
seed 2   15: mixer 1 clock kept on while channel 2 is idle          costs only power
seed 2   28: shorter settle wait after an APB reset                the stale acknowledge it guards against needs
                                                                   real delays
=======  ========================================================  ==============================================

Not covered by any run: fill-count saturation at 1,024 with a vote over all
256 entries (the longest run stops at dump 520), saturation of ``DROPS`` and
``OVERRUN``, and an OKAY write that a short core reset leaves applied (the
fixed clock phases of the bench give 6 PSLVERR and 6 OKAY-and-cleared writes).
``scan_en`` high is covered by the scan shift check, not by the bench.

Full history and read latency
-----------------------------

The ``history`` run now takes all three channels from dump 1 to dump 1,063
(2,180,344 ``clk`` cycles), so every channel fills its history, holds its fill
count at 1,024, wraps its write pointer from bank 2c + 1 row 511 to bank 2c
row 0 at dump 1,024 and votes over all 256 entries while the oldest ones are
still read. The records are compared with the model at every edge as in the
other runs. The full-history item of the list above is now covered.

The arms of channel 1 turn an eighth of a cycle apart each dump, so its
entries four dumps apart alternate in sign and its vote stays small. From dump
1,020 both arms sit on their tones with the tones raised to 950, from dump
1,028 the lower arm is half a cycle off and from dump 1,044 it is back. The
channel's threshold is half an aligned product, so its decision moves only
when one kind of entry outweighs the other by more than one. The run fails
unless the decision is clear in the four records before the offset, set in the
last four records of the offset and clear in the last four records of the run,
unless ``LOCK`` shows it set and then clear over APB, and unless ``FILL`` reads
1,024 on every channel from dump 1,025 on.

Because the vote and the record are timed by the dump sequencer, a slower read
path moves no record. With one more read stage the records still arrive at
E(n) + 313 + 256c and only their decisions change, so the bench measures the
read latency from the decisions. For each candidate L from 1 to 8 cycles it
forms the vote that the voter would make if its data register, which loads at
dump cycle 44 + 256c + j, held the entry that the read path held L cycles
before. Until one candidate is left, each channel's threshold is set to part
the fewest candidates from the specified one, and each record's decision rules
out the candidates that would have decided otherwise. ``workload`` and
``history`` print ``FIGURE history_read_cycles`` and fail when the figure
exceeds 4 or more than one candidate is left at the end. When a record differs
from the model while several candidates are left, the run stops comparing,
measures on for at most 64 dumps and then fails with the figure.

``make history-figure-bad`` runs both against a copy of the history with
``tests/cases/history_extra_stage.sed`` applied, in both simulators, and passes
only when each run fails with the figure 5. The unit bench of ``make
history-latency`` stays for what the top-level bench cannot give: it follows
every read alone from the address register to the voter's data register on
every bank and row, so a stage added to one bank's path shows as that bank's
latency, where the top-level bench sees only records that differ.

=====================================  ===================================================
Run                                    Result
=====================================  ===================================================
``make bench`` (Verilator, RTL)        12 of 12 pass in 20.4 s together, ``history`` 17.3 s
Four-state simulator, RTL              12 of 12 pass in 9.0 s together, ``history`` 4.5 s
``history``                            channel 1 decision set at dump 1,036, cleared at
                                       dump 1,052, ``FILL`` 1,024 on every channel
``workload``, ``history``              ``FIGURE history_read_cycles 4``, decided at dump 5
                                       from 2 parting thresholds
``make history-figure-bad``            both runs fail with ``FIGURE history_read_cycles 5``
                                       in both simulators, 10 min with the Verilator build
``history`` on the synthesized         passes in 247 s in Verilator, against 94 s for the
netlist, cells from Liberty            run to dump 520
=====================================  ===================================================

``signoff run signoff/sbt.toml --only lock,design,bench,coverage,mutants``
with this bench, on the RTL after the mixer change (commit 869cc85)::

    PASS  bench        16 of 16 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 616 s
    figures: bench_cycles_per_sample=4 bench_history_read_cycles=4

Coverage is 100% of lines (619) and branches (259). The default draw catches
29 of 30 and 18 of 20 control mutants, with the survivors 15, 90 and 102 of the
table above. ``--seed 2`` now catches 26 of 30 and all 20 control mutants. Its
survivors are 7 (the fill count compared with bit 2 stuck at 0, which could act
only at a count of 1,028 that the count never reaches, so the full history does
not catch it either), 10 (a clock gate's clock inverted), 15 (channel 2's
clock kept on) and 28 (the settle wait after an APB reset). The mixer survivor
of the earlier ``--seed 2`` draw left with the mixer change, which accounts for
the gain from 25 to 26.

The gate-level time was measured once, on ``build/synth/sbt_top.v`` of the
reference build with cells read from the typical Liberty, and not on the final
netlist. Sign-off's gate simulation repeats each run on two netlists from four
starts, so the longer run adds about 20 minutes of processor time to it.

Still not covered: saturation of ``DROPS``, which no affordable run reaches.
``OVERRUN`` saturation and the OKAY write are now tested (section Mutant
survivors at both levels). The candidates other than 4 rest on two facts that
the specification states in its Voter section: only the entries that take part
are read, and the read path holds the last entry read between reads. If the
RTL broke either, the specified latency would still be measured correctly, but
a wrong one could be left undecided rather than named.

Random start in the simulator
-----------------------------

The simulator's two-state mode from a random start (``--two-state=random:3``
on ``sbt_top``) fails ``workload`` and ``history`` on channel 2's first record
(prompt 6005 against the model's 6019), and ``random:1`` fails the same way
(6020), while ``random:2`` passes. The registers of the second mixer and of
the channels have asynchronous resets, and their clock gates are closed
during a core reset. When the internal core reset starts low, it has no
falling edge in a two-state run, so those registers keep their random start
values until their clock first runs, and the mixer then sends a product that
no sample made. Giving every register of the mixer a reset changed nothing,
which points at the missing edge rather than at a register without reset. In
silicon the clear is level-sensitive and acts while the reset is low, so this
is a weakness of event-driven simulation of the reset, not of the design.
Verilator's RTL bench from six random starts (``+verilator+rand+reset+2``)
and sign-off's gate simulation from three random starts and all ones pass.
Opening the clock gates during a core reset would remove the dependence on
the edge, and is listed here as a change to consider at the next RTL release.

Mutant survivors at both levels
-------------------------------

The mutants check was run at three channels (``signoff/sbt.toml``) and at four
(``signoff/sbt4.toml``), each on the default draw and with ``--seed 2``, as
``signoff run CONFIG --only design,bench,mutants -j 4``. Both levels run the
same bench, built with ``SBT_CHANNELS`` from the level's design file. The
default draw left the drop counter, carry register and bank read enable
survivors at both levels. Two runs now check more (``gaps`` and
``short_reset``), and every survivor was traced to its cause. No run that fits
the bench's time can show a drawn survivor at a port. The four-channel mutant
7 of the second draw is the one exception, and the bench already catches it in
the form that its report gives. The counts did not move.

``OVERRUN`` saturation
~~~~~~~~~~~~~~~~~~~~~~

After its comparison the ``gaps`` run now holds ``smp_valid`` high, with every
channel enabled, until the model's overrun count reaches 0xFFFF. It reads
``OVERRUN`` there and again 4,096 cycles later and fails unless both reads
show 0xFFFF. Three edges in four drop a sample, so the count saturates after
about 87,400 cycles, and the run ends after 69,274 dropped samples at three
channels (69,271 at four). The run's status polls compare every ``OVERRUN``
read with the model on the way, and the run takes about 1 s longer.

Two changes to a copy of ``rtl/sbt_sample_in.sv`` make it fail at both levels,
where the bench before this change passed the first::

    saturation compare with bit 6 of the count stuck at 1
    BENCH FAIL gaps: read 0x014: status 0x0000ffbf, model held 0x0000ffcb@932870.6 ...
    saturation compare removed
    BENCH FAIL gaps: read 0x014: status 0x00000010, model held 0x0000ffed@933270.8 ...

OKAY write and a short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface description (section Where requests meet) allows two outcomes
for a core write that a core reset meets. The write ends PSLVERR with no
effect, or it ends OKAY because the core took it before the reset, and the
reset then clears the word, sets ``CORE_WAS_RESET`` and leaves the mirror at
the reset value. The ``short_reset`` run also accepted an OKAY that left the
written value in the mirror, which is no outcome of the specification. That is
now a failure, and the run also fails unless at least one of its 12 writes
ends OKAY and cleared. At both levels, in Verilator and in the four-state
simulator, 6 writes end PSLVERR and 6 end OKAY and cleared (resets 67.3 to
120.8 ns after the setup phase).

A copy of the APB side that keeps the mirror of a word acknowledged before the
reset fails the new check, and a copy of the bench whose resets all fall within
22 ns of the setup phase fails the count::

    BENCH FAIL short_reset: write of 0xa5c30006 ended OKAY before a core reset but the mirror shows 0xa5c30006
    BENCH FAIL short_reset: no write ended OKAY before the core reset cleared it

NCO carry register
~~~~~~~~~~~~~~~~~~

Mutant 90 loads ``phase_carry`` at every clocked edge without a sample
(``advance`` low) and holds it at a sample's edge. The carry is used only at
the edge after a sample, where ``phase_high`` adds it into the high half. The
mutant then adds the carry of the low halves as they stood one edge before the
sample, where the design adds it as they stood at the sample. The two differ
only if ``phase[24:0]`` or ``frequency[24:0]`` changed at the edge before a
sample, or if the channel clock did not run there, and neither can happen:

* The sample input accepts a sample only after three edges without one, so the
  edge before a sample takes no sample and no dump step. ``dump_event`` is the
  last sample of a dump itself, so that edge takes no predict and no channel
  start either, and nothing else writes the low halves.
* ``chan_active`` changes only at the edge that ends dump cycle 0, which is a
  sample's edge, so it is the same at the edge before a sample and the channel
  clock runs there.
* A core reset clears ``sample_valid`` and ``chan_active`` at once, and the
  channel takes no sample again until a channel start has cleared its NCO.

Gaps, early and held ``smp_valid``, predicts at any dump, channels enabled or
disabled mid-dump and core resets only lengthen the stretches of edges without
a sample, and the bench already drives each of them (``gaps``, ``predict``,
``enable``, ``core_reset``). No input sequence brings the mutant to a port.
Applied to every channel in a copy of the RTL, it passes all 12 runs at both
levels, and it stays as a survivor that no test can catch.

Bank read enable
~~~~~~~~~~~~~~~~

Mutant 102 at three channels and 107 at four stick the bank compare of one
bank at 1, so that bank's macro is read, and its bank read register clocked,
at every read of any bank. The voter takes ``read_data`` only at the fourth
edge after a valid read (``read_pending``). For a read of bank k loaded into
the voter's address register at edge e, both designs load bank k's register at
e + 2 with the same word, and the mux register takes it at e + 3. The extra
reads only fill the stuck bank's register with words of other rows, and that
register is selected again only after a read of its own bank has loaded it
afresh, because the voter holds its address between reads. Writes (dump cycle
24 + c) never meet reads (from dump cycle 40), so the extra enable never
reaches a write. ``read_data`` is the same at every edge, and only the macros'
read energy grows. With every bank's compare stuck at 1 in a copy of the RTL,
all 12 runs pass at both levels.

``DROPS`` saturation
~~~~~~~~~~~~~~~~~~~~

Mutant 15 sticks bit 6 of the count at 1 in the saturation compare, which
stops ``DROPS`` at 0xFFBF, 65,471 drops. A channel sends at most one record a
dump, a dump takes at least 2,048 cycles and only a core reset clears the
count, so the first difference needs at least 134.1 million cycles with
``rec_ready`` low. The ``history`` run covers 2,180,344 cycles in 10.5 to
18.2 s in Verilator, so such a run would take 11 to 19 minutes, against 40 s
for all twelve runs. It stays as a survivor. Applied to every channel in a
copy of the RTL, the change passes all 12 runs at both levels.

Second draw
~~~~~~~~~~~

The draw ``--seed 2`` leaves these survivors at the two levels:

==========  ======================================================  ============================================================
Level       Mutant                                                  Reason it stays
==========  ======================================================  ============================================================
sbt         7: fill count compared with bit 2 stuck at 0            acts only at a count of 1,028, which the count never reaches
both        10: ``clk`` inverted at mixer 0's clock gate cell       see below
sbt         15: mixer 1 kept running while channel 2 is idle        see below
both        28: settle wait after an APB reset, bit 1 stuck at 1    see below
sbt4        7: mixer 1 phase register of slot 3, bit 11 inverted    see below
==========  ======================================================  ============================================================

With its clock inverted, every register of mixer 0 takes, half a cycle early,
the value that it would take at the next rising edge, because nothing changes
between rising edges in zero-delay simulation. The mixes reach the channels
one edge earlier. The integrators restart after the last mix of each dump, and
their prompts are read from dump cycle 16 on, so they are the same. Only the
prompt register of a channel that starts at that dump event can differ, and it
is written again before it is used. The half-cycle paths would show in the
layout's timing, not in the bench.

Mixer 1 stops one edge after it takes the last sample of a dump, with that
sample part-processed. When channel 2 starts again, the stopped mixer hands it
the rest of that sample and the running one hands it the sample of the dump
event. In both cases each arm's last stale mix is the last of a dump, so the
integrator restarts from zero at the channel's first sample. Only power
changes.

The shorter settle wait raises the first snapshot request 4 ``pclk`` edges
after the APB reset synchronizer releases, where the design waits 8, so at
least 100 ns after ``presetn`` falls. The acknowledge of a request cut by the
reset has fallen within three ``clk`` edges of ``presetn`` falling and has left
the APB side's synchronizer two ``pclk`` edges later, 66 ns at most. At the
specified clocks in zero-delay simulation the wait never matters, and only
longer synchronizer delays in silicon would show the mutant.

The four-channel mutant 7 inverts the phase index bit 11 of channel 3's lower
arm in mixer 1, which negates its mixes and so its vote. Applied to a copy of
the RTL as the report describes it, the change fails 10 of the 12 runs at four
channels, the first at channel 3's first record in ``workload``. The sign-off
command's own bench for that run, started with ``+signoff_mutant=7``, passes,
so the mutant that the command applies is not the change that its report
names. It is left as a question on the command, not on the bench.

Results
~~~~~~~

Each run below is ``signoff run CONFIG --only design,bench,mutants -j 4``
with the draw given, before and after the bench changes. Caught counts are
main and control mutants:

=====  =========  ==================  ==================  ===================
Level  Draw       Before              After               Survivors after
=====  =========  ==================  ==================  ===================
sbt    default    29 of 30, 18 of 20  29 of 30, 18 of 20  15, 90, 102
sbt    seed 2     26 of 30, 20 of 20  26 of 30, 20 of 20  7, 10, 15, 28
sbt4   default    29 of 30, 18 of 20  29 of 30, 18 of 20  15, 90, 107
sbt4   seed 2     27 of 30, 20 of 20  27 of 30, 20 of 20  7, 10, 28
=====  =========  ==================  ==================  ===================

Every run ended ``PASS  mutants  2 of 2 items passed``, with the bars at 26
of 30 and 14 of 20. One line from each default draw after the change::

    sbt:  survivor 90 (control): rtl/sbt_nco.sv:115: g_channel[0].u_channel.u_nco.advance inverted
          as the condition of 'phase_carry[arm] <= phase_low_sum[arm][25];'
    sbt4: survivor 107 (control): rtl/sbt_history.sv:47: 'read_bank == BANK_BITS'(b)' stuck at 1,
          in the logic of u_history.bank_read

The 12 runs were timed one at a time in Verilator, built as ``make bench``
builds them, on a machine shared with other work, where ``history`` alone
varied between 10.5 and 18.2 s. Two rounds gave:

=====  ===============  ===============  ===========  ==========
Level  All runs before  All runs after   gaps before  gaps after
=====  ===============  ===============  ===========  ==========
sbt    12.9 and 14.4 s  14.0 and 16.3 s  0.2 s        1.2 s
sbt4   16.4 and 18.1 s  19.4 and 22.4 s  0.3 s        1.6 s
=====  ===============  ===============  ===========  ==========

All 12 runs also pass at both levels in the four-state simulator, in 9.1 s
together at three channels and 9.2 s at four. ``signoff run signoff/sbt4.toml
--only design,bench,coverage -j 4`` with the new bench reaches 100% of lines
(620) and of branches (258).

Default-draw mutant 5
---------------------

The default draw counts mutant 5 as equivalent at both levels, so it is left
out of the caught count::

    5,all,equivalent,,"rtl/sbt_nco.sv:115: g_channel[0].u_channel.u_nco.phase_carry[1] stuck at 0
    in 'phase_carry[arm] <= phase_low_sum[arm][25];', in the logic of g_channel[0].u_channel.u_nco.phase_carry"

``phase_carry[1]`` is the registered carry out of the low half of the lower
arm's predict phase in channel 0's NCO. At a sample's edge it takes bit 25 of
``phase[1][24:0] + frequency[1][24:0]``, and at the next edge of the channel
clock ``phase_high[1]`` adds it into ``phase[1][48:25]``. The low half carries
at a share of about F[24:0] / 2^25 of the samples, so any lower-arm frequency
with low bits set makes the carry 1 within a few samples. Channel 0's lower
arm runs at such a frequency in every run of the bench that sends records.

The report's wording fits two changes, and they behave differently:

=================================  ===============================================  ================================
Change in channel 0 only           What the ports show                              Bench at 3 and 4 channels
=================================  ===============================================  ================================
Carry never 1                      the lower arm loses 2^-23 cycle at each carry,   11 of 12 runs fail at channel
                                   which moves its phase index, record phase,       0's first compared record
                                   prompts, history entries, lock and decision
Carry cleared at every channel     nothing                                          12 of 12 runs pass
clock edge without a sample
=================================  ===============================================  ================================

Sign-off applies the second. In the mutated netlist of both sign-off runs the
register's next value is ``advance ? phase_low_sum[1][25] : phase_carry[1] &
~select``, while the adder of the high half still reads the register itself.
The command's own bench, started with ``+signoff_mutant=5`` on that netlist,
passes all 12 runs at both levels (``history`` in the sign-off runs, the other
11 by hand on the same build).

The second change can never reach a port. The carry is read only by the
high-half adder, and its sum is written only at an edge where
``phase_high[1]`` is 1. ``phase_high[1]`` is 1 at an edge of the channel clock
only when that clock's previous edge took a sample (``advance``), and at that
previous edge both designs load the carry with the same bit. The mutant
changes the register only at edges without a sample, and every such edge also
clears ``phase_high[1]``. So the carry holds the same value in both designs at
every edge where it is used, and all other registers follow. Because the
argument needs only the order of two registers on one clock, gaps, clock
gating, ``scan_en``, predicts, channel starts and core resets make no
difference. The register is not visible by itself either, because ``scan_out``
is tied low in the RTL. This is the logic of control mutant 90 (section NCO
carry register), which inverts the condition of the same register.

Both changes were applied by hand at commit 2f25bbd to copies of
``rtl/sbt_nco.sv`` and ``rtl/sbt_channel.sv``, in which ``sbt_nco`` takes a
parameter that only channel 0 (``INDEX`` 0) sets and that acts on arm 1 only.
You can repeat the runs with ``make bench`` and the four-state simulator's
bench target (tools/sim.mk), with ``RTL_FILES`` set to the design's list with the two copies in place of the
originals and ``SIM_DIR`` set to a folder of their own. The runs gave these
verdicts:

=====================  =====  ================  ======================
RTL                    Level  Verilator         Four-state simulator
=====================  =====  ================  ======================
as designed            sbt    12 of 12 pass     12 of 12 pass
as designed            sbt4   12 of 12 pass     12 of 12 pass
carry cleared without  sbt    12 of 12 pass     12 of 12 pass
a sample
carry cleared without  sbt4   12 of 12 pass     12 of 12 pass
a sample
carry never 1          sbt    1 of 12 pass      1 of 12 pass
carry never 1          sbt4   1 of 12 pass      1 of 12 pass
=====================  =====  ================  ======================

With the carry never 1, the only run that passes is ``registers``, which sends
no record. The first failure of ``phase`` is the same at both levels and in
both simulators::

    BENCH FAIL phase: rec_data 0x1801e58de8f00000 (ch0 lock 11 dec 0 dump 1 carrier 0xe58d subcarrier 0xe8f0 prompt 0),
    model 0x1801e58de8ef0000 (ch0 lock 11 dec 0 dump 1 carrier 0xe58d subcarrier 0xe8ef prompt 0)

The mutant stays counted as equivalent, and no test was added, because no
port can show the change that sign-off makes. The bench already catches the
change that the wording suggests. No formal proof was run, so the equivalence
rests on the argument above and the runs. The report's wording is left as a
question on the command, not on the bench.

Products left to random cycles
------------------------------

Sign-off's ``rtl`` check compares the routed netlist with the RTL register by
register, and rests whatever its proof leaves open on 64 random runs of 20,000
cycles. It passes at ``sbt4_eco1`` and ``sbt4``, but at both levels it leaves
the middle bits of the multiplier products in the two mixers and the voter to
the random runs, which found no difference. The first names in its note are
products of the in-phase sample with the cosine. The cosine registers
themselves (``cosine`` and ``cosine_magnitude``) are proved.

Each run below was ``signoff run signoff/LEVEL.toml --only rtl -j 4`` at
commit b543af1, on the routed layouts of the build at hand, with its output
folder outside the build:

=========  ===  ============================  ===========================  =====
Level      Run  Points left to random cycles  Register next states proved  Time
=========  ===  ============================  ===========================  =====
sbt4_eco1  1    421 of 31,720                 9,362 of 9,783               322 s
sbt4_eco1  2    251 of 31,720                 9,532 of 9,783               301 s
sbt4_eco1  3    251 of 31,720                 9,532 of 9,783               316 s
sbt4       1    249 of 31,696                 9,526 of 9,775               308 s
=========  ===  ============================  ===========================  =====

Every other item was proved in every run: the 99 outputs, each register's
clock, edge, reset and set, and the 2,272 macro inputs. From run 1 at
``sbt4_eco1``::

    PASS  rtl          7 of 7 items passed, 322 s
            note: not a full proof: 421 of 31720 compare points rest on 20000 random cycles
            (g_mixer[0].u_mixer.i_cosine_high[10], g_mixer[0].u_mixer.i_cosine_high[11],
            g_mixer[0].u_mixer.i_cosine_high[12] and 418 more)

The check lists the open points in ``points.txt`` in its folder. In runs 2
and 3 at ``sbt4_eco1`` and at ``sbt4`` they are products and two or three
bits of the mixers' rounded sums:

===============================================  =====  =====  ===================  ===================
Registers                                        Count  Width  Open at sbt4_eco1    Open at sbt4
===============================================  =====  =====  ===================  ===================
Mixer products ``*_high`` (sample bits 11 to 6)  8      19     88, in bits 6 to 17  86, in bits 6 to 16
Mixer products ``*_low`` (sample bits 5 to 0)    8      20     91, in bits 6 to 17  90, in bits 6 to 17
Mixer outputs ``mix_i``, ``mix_q``               4      16     2                    3
Voter ``partial_i_high``, ``partial_q_high``     2      24     36, in bits 6 to 23  36, in bits 6 to 23
Voter ``partial_i_low``, ``partial_q_low``       2      25     34, in bits 6 to 22  34, in bits 6 to 22
===============================================  =====  =====  ===================  ===================

Run 1 at ``sbt4_eco1`` left the same registers from bit 4 up, all 64 bits of
the mixers' outputs, bits 10 to 32 of the voter's ``term``, three bits of
``decision`` and ``read_row[8]``.

Why the products stay open
~~~~~~~~~~~~~~~~~~~~~~~~~~

No open register is a table output, a sign fold or a register that synthesis
merged or stored inverted. The quarter-wave tables feed ``sine_magnitude``
and ``cosine_magnitude``, whose bits have cones of 144 to 628 cells in the
synthesized netlist, and the sign stage feeds ``sine`` and ``cosine``. All of
them are proved. Synthesis's record of its registers keeps every mixer and
voter register under its own name and polarity, and the 164 registers that
it stores inverted (the loop gains and ``dump_cycle``) are proved as well.

What the open registers share is a multiplier. Each mixer forms eight
products of a 6- or 7-bit half of the sample with the 14-bit sine or cosine,
and the voter forms four of a 16-bit word with an 8- or 9-bit half.
Synthesis lowers every multiply and sum to arrays of full adders that end in
one carry-propagate adder. In that step the 20 multiplies and the additions,
subtractions and compares around them become 1,976 full adders and 187
carry-propagate adders, and the voter's four partial products are added into
``term`` by one carry-save tree with the sign extensions folded into
constants. Sign-off builds its own gates from the RTL's operators, so the two
sides reach the same sums by different structures and share few internal
signals. Its log shows that each SAT call of the proof stops at 3,000
conflicts. The most partial products and carries meet in the middle columns
of a product. In runs 2 and 3 the lowest six bits of every product are
proved, as are the top bits of most, and the bits between are not. Size alone
is not the cause. Bit 6 of mixer 0's ``i_cosine_low`` has a cone of 129 cells
and stays open in every run, while table bits of up to 628 cells are proved.

The boundary is set by the solver's budget, not by the logic. The routed
netlists of ``sbt4`` and ``sbt4_eco1`` differ only in the ECO's 85 cells and
nine rewired APB read data registers, and the mixer and voter RTL is the same
at both levels, yet 249 and 251 points are left. In run 1 at ``sbt4_eco1``
the last proof step wrote neither its log nor its list of remaining points.
In runs 2 and 3 it took about 115 s on an input that differed only in its
time stamp. The note of run 1 counted 421 points, which include all 251 of the
later runs, and did not say that the step had not finished.

Proof by the equivalence checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence step that CI runs at every level (``make equivalence``)
proves the placed netlist against the RTL. ``make equivalence-routed`` runs
the same recipe on the routed netlist that sign-off's ``rtl`` check reads.
Both were run at both levels with ``THREADS=4``, each in a folder of its own
outside the build (the placed runs with the recipe of ``make equivalence``
pointed at such a folder), and every one ended with a proof:

=========  ===============  ======  ============
Level      Netlist          Result  Checker time
=========  ===============  ======  ============
sbt4_eco1  placed ECO       proved  39.7 s
sbt4_eco1  routed           proved  39.8 s
sbt4       placed           proved  38.7 s
sbt4       routed           proved  43.8 s
=========  ===============  ======  ============

The checker compares the 99 outputs and the 2,272 macro input pins over
every input sequence, with ``scan_en`` held low and the RTL free to start in
whatever state serves. Registers are not paired one to one. Every one of
the 421 registers of run 1 reaches an output or a macro input in the
synthesized netlist, so any difference in them that could ever be seen is
ruled out by these proofs. The products are not proved register by register,
though. A run that paired the registers by name ended without an answer,
because the reference's register names do not pair with the netlist's. The
proof does not depend on synthesis's intermediate netlists, since it also
passed without them on the placed ECO netlist (20.8 s).

``make equivalence-routed`` fails on a copy of the routed ECO database in
which an ``sg13g2_nor2_1`` was swapped for an ``sg13g2_nand2_1``. It feeds
the xor gate that drives the D input of
``g_mixer[0].u_mixer.i_cosine_high[10]``. The checker gave no answer after
769 s, and the target failed, because only a proof passes it.

The ``rtl`` check passes, so nothing is pending in sign-off. Its proof of the
mixer and voter products stays incomplete at both levels that were run, and
the number of open points moves between runs on the same input. This is an
open item of sign-off's check, not of the design, and the equivalence
checker's proof of the routed netlist (``make equivalence-routed``) stands in
for the part that rests on random cycles. CI does not run that target, but
every whole ``make signoff`` runs it after sign-off among the project's own
checks. ``sbt`` was not run alone, because its routed layout was not built for
these runs.

At ``sbt4_compact`` the record run (``make signoff-record
LEVEL=sbt4_compact`` at commit 2b37779) left 419 of 31,720 compare points to
the random cycles, again first in ``g_mixer[0].u_mixer.i_cosine_high``, and
its own ``make equivalence-routed`` proved the routed netlist::

    note: not a full proof: 419 of 31720 compare points rest on 20000 random cycles (g_mixer[0].u_mixer.i_cosine_high[10], ...
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

Compact level
-------------

The bench, coverage and mutants at ``sbt4_compact`` run on the patched
sources, as at ``sbt4_eco1``. In the record run:

==========================  =================================================
Check                       Result
==========================  =================================================
Bench                       12 of 12 runs, on RTL and both netlists
Coverage                    100% of lines and branches
Mutants, default draw       29 of 30, 18 of 20 in control logic
History latency             10,916 reads in 4 cycles, in both simulators
Scan shift                  all 8 chains of the routed netlist
Four-state reset            45,141 checks, every output known after reset
==========================  =================================================

The three survivors of the default draw are those of the other four-channel
levels' draws and are discussed above: ``DROPS`` saturation
(``drop_count != 16'hffff`` stuck at 1), the NCO's carry register with its
advance inverted, and the stuck bank read enable.

Low-power level
---------------

``sbt4_lp`` shares the patched sources and bench of ``sbt4_compact``, and
its netlists hold 1,036 clock gates that synthesis inferred. In the record
run (``make signoff-record LEVEL=sbt4_lp`` at commit d20d336):

==========================  =================================================
Check                       Result
==========================  =================================================
Bench                       12 of 12 runs, on RTL and both netlists
Coverage                    100% of lines and branches
Mutants, default draw       29 of 30, 18 of 20 in control logic
RTL comparison              passes; 250 of 31,720 compare points left to
                            random cycles, 9,533 of 9,783 next states proved,
                            every clock, edge, reset and set proved
Equivalence, routed         the routed netlist equals the RTL, the gates taken
                            as the enables they replace
History latency             in 4 cycles, in both simulators
Scan shift                  all 8 chains of the routed netlist
Four-state reset            45,141 checks on the RTL and on the gated
                            synthesized netlist, every output known after
                            reset
==========================  =================================================

The survivors of the default draw are the same three as at ``sbt4_compact``.
The sign-off RTL comparison proves every register's clock with the gates in
front of it, and the points left to random cycles are again mixer and voter
products.
