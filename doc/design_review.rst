Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part
in it. They worked concrete cases through it and reported faults with a
failing case each. A second reading of the plan added cases 11 to 14. The
table keeps each case, its severity, the fix that the specification now
carries, and the test or run that covers it. "Bench" runs are those of the
top-level testbench, listed in tb/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A step-size or phase write over AHB lands on a compute cycle that
       depends on the clock phases, so vectors made before the run can't stay
       bit-exact. Snapshots would hold tiles at crossing-dependent times too.
     - high
     - Output-affecting writes go to shadow registers and every command
       commits when the cycle counter equals a host-written apply cycle.
       Every hold, read and write of an operation is given in cycles from
       it. The design records the commit cycle and a sticky late flag.
     - bench runs qpsk_startup, qam16_mma, commands (late apply), wrap
   * - 2
     - A synchronizer on ``hresetn`` keeps the slave in reset for two cycles
       after the master may start, so a first-cycle transfer is lost.
     - high
     - ``hresetn`` is used directly as a synchronous reset and timed with the
       AHB input budget.
     - bench run resets: a read and a write in the first cycle after
       ``hresetn``
   * - 3
     - A reset of one domain clears held crossing data that the other domain
       is still sampling, so the host gets zero with OKAY or a torn write.
     - medium
     - Only request, acknowledge and their state machines are reset. Held
       address, write data and read data have no reset. The minimum
       ``rst_n`` length lets the fabric drop its request first.
     - bench run resets: each reset in each cycle of a crossing transfer
   * - 4
     - A register behind a clock gate gets no edge during reset while its
       enable is low, so it keeps its power-up value.
     - medium
     - The gate of every register that has a reset is opened by that reset.
     - four-state simulation after reset, gate-level runs from random starts
   * - 5
     - At an even ``TAPS`` a seed reversed about the last tap puts the Y main
       tap on the other sample phase.
     - medium
     - Reversal about D = 2 floor((TAPS-1)/2), taps outside the window zero.
     - model tests of the seed at ``TAPS`` 5 and 6, bench run qpsk_startup
   * - 6
     - One IR source point per bump read 2.7% of drop on M8 and M9, above the
       top's share.
     - medium
     - Bumps of each rail at most 50 um apart, sites over the capture column,
       each modelled as the strap area under a 16 um pad. Shares of 0.4% in
       the tile and 2.6% at the top.
     - ``ir`` check at both levels
   * - 7
     - ``TAPS`` = 7 needs 17,136 bits for four snapshots and the startup set,
       against 16,384.
     - medium
     - ``TAPS`` is bounded to 3 to 6.
     - trial synthesis record in doc/plan.rst
   * - 8
     - A 6-bit conjugate of -32j wraps, so the gradient has the wrong sign on
       a full-scale sample.
     - low
     - The gradient is formed from the sample parts.
     - model test, bench run neg32
   * - 9
     - Row 0's inputs face the south strip, which had no room for its
       feeders and coefficient registers.
     - low
     - A band of the south strip under row 0 is kept for them.
     - floorplan check in CI
   * - 10
     - A registered ``scan_en`` at the tile boundary sits on a chain or
       delays shift, and every capture is lost.
     - low
     - ``clk``, ``scan_en`` and ``test_mode`` are not registered at the tile
       boundary.
     - scan shift simulation through every chain
   * - 11
     - Opening every gate during a fabric reset reloads the held crossing
       registers from ``haddr`` and ``hwdata`` while the compute side still
       uses them, and the mirror case changes read data under the fabric.
     - medium
     - A gate opens in reset only for registers that have a reset. The load
       enable of a held crossing register is forced low during its own
       domain's reset.
     - bench run resets: each reset in each cycle of a crossing transfer
   * - 12
     - The per-axis MMA error depends on carrier phase, which is still
       rotating ahead of carrier recovery, so MMA degrades 16QAM.
     - medium
     - The MMA error is radius directed, e = y (R - \|y\|^2) with R the
       nearest of three programmable squared radii, which is phase
       invariant.
     - model test of the ring decision, bench run qam16_mma with a rotating
       carrier
   * - 13
     - With only the release of ``rst_n`` synchronized, its assertion reaches
       the compute registers untimed, so an SRAM address can clear while its
       write enable stays set and a snapshot word is overwritten.
     - medium
     - Both edges of ``rst_n`` pass through the two-flop synchronizer, and
       the minimum reset length includes its delay.
     - bench run resets (``rst_n`` during an operation, memory read back),
       the crossings check
   * - 14
     - A late request could either wait for a counter wrap or apply at once,
       and a magnitude compare calls an apply cycle across the wrap late.
     - medium
     - Late is (counter - apply) mod 2^32 in 1 to 2^31-1, a late request
       commits at once with the late flag, and scheduling is limited to
       2^31-1 cycles ahead.
     - model tests of the rule, bench runs commands and wrap
