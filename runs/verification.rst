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

Still not covered: saturation of ``DROPS`` and ``OVERRUN``, and an OKAY write
that a short core reset leaves applied. The candidates other than 4 rest on
two facts that the specification states in its Voter section: only the
entries that take part are read, and the read path holds the last entry read
between reads. If the RTL broke either, the specified latency would still be
measured correctly, but a wrong one could be left undecided rather than named.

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
