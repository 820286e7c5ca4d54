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
