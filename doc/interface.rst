Trieste-EQ interface specification
==================================

Trieste-EQ equalizes one digital subcarrier of a dual-polarization coherent
receiver. Every compute cycle it takes 8 samples of each polarization at two
samples per symbol and delivers 4 equalized symbols of each polarization. Eight
tiles each compute one output symbol stream (four lanes times two output
polarizations) with a 2x2 complex FIR filter whose taps adapt by the constant
modulus algorithm (CMA) and then by a radius-directed multimodulus error
(MMA). A host on AHB-Lite configures the slice, schedules every change on a
compute cycle, moves taps through the coefficient memory and reads a
256-cycle capture of the input.

This document is the reference for the RTL, the reference model and the
testbench. Every number that verification needs is given here once.

Sizing parameter
----------------

``TAPS`` is the number of taps of each sub-filter. It is set once in the
package ``eq_pkg`` and is 3, the value that brings the tile nearest its
planned size (see the implementation plan, section Sizing). Derived sizes:

=========================  ==========================  ============
name                       value                       at TAPS = 3
=========================  ==========================  ============
taps per tile              ``2*TAPS`` complex          6
window bits per pol.       ``12*TAPS``                 36
words per tile ``WPT``     ``ceil(72*TAPS/64)``        4
seed centre ``D``          ``2*floor((TAPS-1)/2)``     2
=========================  ==========================  ============

Clocks and cycle numbering
--------------------------

=========  ============  ===========================================
port       func period   use
=========  ============  ===========================================
``clk``    1.0 ns        compute: datapath, control, memories
``hclk``   2.5 ns        fabric: AHB-Lite slave, asynchronous to clk
=========  ============  ===========================================

The two clocks may run at any ratio, with periods no shorter than those
above. ``hclk`` may stop while no transfer is in progress, and ``irq`` then
holds its level.

A free-running 32-bit cycle counter runs in the compute domain. Cycle *c* is
the clock period in which the counter holds *c*. Cycle 0 is the first period
after the compute domain leaves reset. If *E* is the first rising edge of
``clk`` at which ``rst_n`` is sampled high, the domain leaves reset at edge
*E+1*, and edge *E+2* ends cycle 0. "The edge ending cycle c" is written
edge(c) below. A register loaded at edge(c) holds its new value in cycle c+1.

Until a ``SET_COUNTER`` command, counter value and cycle number are equal. The
counter wraps at 2^32.

Ports
-----

Top level ``trieste_eq``:

=====================  ===  =====  ============================================
port                   dir  clock  description
=====================  ===  =====  ============================================
``clk``                in          compute clock
``rst_n``              in          compute reset, active low, asynchronous
``in_valid``           in   clk    input valid
``in_data[191:0]``     in   clk    16 samples, format below
``out_valid``          out  clk    output valid
``out_data[127:0]``    out  clk    8 symbols, format below
``hclk``               in          fabric clock
``hresetn``            in   hclk   fabric reset, active low, synchronous
``hsel``               in   hclk   AHB-Lite slave select
``haddr[15:0]``        in   hclk   byte address
``htrans[1:0]``        in   hclk   transfer type
``hwrite``             in   hclk   write
``hsize[2:0]``         in   hclk   transfer size, 2 only
``hwdata[31:0]``       in   hclk   write data
``hready``             in   hclk   previous transfer complete
``hrdata[31:0]``       out  hclk   read data
``hreadyout``          out  hclk   transfer done
``hresp``              out  hclk   1 for ERROR
``irq``                out  hclk   interrupt, active high
``test_mode``          in          test mode, static in a test
``scan_en``            in          scan shift enable
``scan_in[20:0]``      in          scan chain inputs
``scan_out[20:0]``     out         scan chain outputs
=====================  ===  =====  ============================================

Tile ``eq_tile``. Every input and output is registered inside the tile except
``clk``, ``scan_en`` and ``test_mode``:

=========================  ===  ============================================
port                       dir  description
=========================  ===  ============================================
``clk``                    in   compute clock
``rst_n``                  in   synchronous reset from the top, active low
``win_valid``              in   window valid
``win_x[12*TAPS-1:0]``     in   own-polarization window, element i at 12i
``win_y[12*TAPS-1:0]``     in   cross-polarization window
``cfg_adapt``              in   adapt bit
``cfg_mma``                in   1 for the MMA error
``cfg_mu[2:0]``            in   step size shift
``cfg_r_cma[15:0]``        in   CMA radius
``cfg_r_mma0[15:0]``       in   MMA radii, ascending
``cfg_r_mma1[15:0]``       in
``cfg_r_mma2[15:0]``       in
``coef_sel``               in   this tile is accessed
``coef_we``                in   write
``coef_addr[2:0]``         in   word 0 to WPT-1
``coef_wdata[63:0]``       in   write data
``coef_rdata[63:0]``       out  read data, zero when not read
``y_valid``                out  output valid
``y_data[15:0]``           out  Q in [15:8], I in [7:0]
``scan_en``                in   scan shift enable
``test_mode``              in   test mode
``scan_in[1:0]``           in   two chains
``scan_out[1:0]``          out  two chains
=========================  ===  ============================================

In the tile of lane k and polarization p, ``win_x`` carries polarization p and
``win_y`` polarization 1-p, so "x" and "z" in the arithmetic below are
``win_x`` and ``win_y``.

Sample and symbol formats
-------------------------

``in_data`` and ``in_valid`` are sampled at edge(c) and form the input of
cycle c. Samples are 6-bit two's complement.

==================  ==============================  ========================
bits                field                           notes
==================  ==============================  ========================
``12n+5 : 12n``     X sample n, I                   n = 0..7, 0 is earliest
``12n+11 : 12n+6``  X sample n, Q
``96+12n+5 ...``    Y sample n, I and Q likewise
==================  ==============================  ========================

Symbol k (k = 0..3) of cycle c is the sample at index 2k of that cycle. Its
window is the ``TAPS`` samples at indices 2k, 2k-1, ... 2k-TAPS+1 of each
polarization. Window element i (tap i) is the sample at index 2k-i. Negative
indices are taken from the last earlier cycle in which ``in_valid`` was high
(index -1 is its sample 7). Before any valid cycle since reset those samples
are zero. A cycle with ``in_valid`` low changes no history.

``out_data`` and ``out_valid`` for input cycle c are driven in cycle c+8 (the
consumer samples them at edge(c+8)). ``out_valid`` in cycle c+8 equals
``in_valid`` of cycle c. While ``out_valid`` is low, ``out_data`` keeps its
last value. Both are zero after a compute reset.

==================  ============================  =========
bits                field
==================  ============================  =========
``16k+7 : 16k``     X symbol k, I                 k = 0..3
``16k+15 : 16k+8``  X symbol k, Q
``64+16k ...``      Y symbol k, I and Q likewise
==================  ============================  =========

Tiles
-----

Tile index j = 2k + p computes symbol k (lane k) of output polarization p
(0 = X, 1 = Y). Its own polarization is p and its cross polarization q = 1-p.
The top builds both windows of a lane and drives them to the lane's two tiles.

Arithmetic
----------

All values are two's complement unless noted. ``floor`` rounds towards minus
infinity, so ``floor(v / 2^s)`` is an arithmetic right shift. ``sat_n(v)``
clips v to [-2^(n-1), 2^(n-1)-1].

Taps
  Each of the ``2*TAPS`` complex taps of a tile is an 18-bit I and an 18-bit
  Q accumulator. Taps 0 to TAPS-1 are the own taps ``h_own[i]``, taps TAPS to
  2*TAPS-1 the cross taps ``h_cross[i]``.

Coefficient
  Each tap part T gives an 8-bit coefficient ``c = sat_8(floor((T + 512) /
  1024))``, so T = 131071 gives 127.

Filter
  With own window ``x[i]`` and cross window ``z[i]``::

    a_I = sum_i ( cI_own[i]*xI[i] - cQ_own[i]*xQ[i] + cI_cross[i]*zI[i] - cQ_cross[i]*zQ[i] )
    a_Q = sum_i ( cI_own[i]*xQ[i] + cQ_own[i]*xI[i] + cI_cross[i]*zQ[i] + cQ_cross[i]*zI[i] )
    y_I = sat_8(floor((a_I + 16) / 32))      y_Q likewise

  \|a\| is at most 16,384 times ``TAPS``, so ``a`` needs 17 bits at ``TAPS`` = 3
  and 18 bits at 5 and 6.

Error
  ``P = y_I^2 + y_Q^2`` (unsigned, at most 32,768). The radius R is 16 bits
  unsigned:

  - CMA: ``R = R_CMA``.
  - MMA: the nearest of three squared radii ``R_MMA0 <= R_MMA1 <= R_MMA2``:
    ``R = R_MMA0`` if ``2P < R_MMA0 + R_MMA1``, else ``R_MMA1`` if
    ``2P < R_MMA1 + R_MMA2``, else ``R_MMA2``. The sums are 17 bits wide.

  With ``d = R - P`` (18 bits signed)::

    e_I = sat_4(floor((y_I*d + 4096) / 8192))      e_Q likewise

  The error is phase invariant, so carrier rotation ahead of carrier recovery
  does not disturb it. Note that the host must keep the three MMA radii in
  ascending order. Otherwise the decision is still computed by the rule
  above.

Gradient
  For each tap, with the window sample s that the tap multiplies (x[i] for an
  own tap, z[i] for a cross tap)::

    g_I = e_I*sI + e_Q*sQ
    g_Q = e_Q*sI - e_I*sQ

  This is ``e * conj(s)`` formed from the sample parts, so a sample with
  sQ = -32 gives the correct sign. \|g\| <= 512, held in 11 bits.

Update
  ``T <- sat_18(T + g * 2^mu)`` for I and Q of every tap, with ``mu`` in 0..7.

Seeding
  For each lane the Y tile's taps are set from the X tile's:
  ``h_own_Y[n] = conj(h_own_X[D-n])`` and ``h_cross_Y[n] = -conj(h_cross_X[D-n])``
  for n = 0..TAPS-1. A tap whose D-n lies outside 0..TAPS-1 is zero. For an
  own tap (I, Q) becomes (I, sat_18(-Q)). For a cross tap (I, Q) becomes
  (sat_18(-I), Q). So -131072 becomes 131071 where it is negated and stays
  as it is elsewhere.

Tile timing
-----------

A tile holds the window of input cycle c in its window register in cycle
c+3. Call that tile cycle t. With ``scan_en`` low, a window register loads
only on a valid window, at an edge at which ``win_valid`` is high (edge(c+2)
for a valid input cycle c). Its gated clock must stay low at every other edge,
even where a load would only write the value already held. The stages are
fixed:

=====  ================================================  =============
stage  work                                              result held
=====  ================================================  =============
W      window register                                   t
M1     coefficient times sample, first reduction         t+1
M2     further reduction                                 t+2
A      adder tree to a carry-save pair                   t+3
Y      final add, round, saturate; drives ``y_data``     t+4
E1     P = \|y\|^2                                       t+5
E2     ring decision and d = R - P                       t+6
E3     y*d, first part                                   t+7
E4     round and saturate to 4 bits                      t+8
G      gradient products                                 t+9
U      taps updated at edge(t+9)                         t+10
C      coefficients of the taps                          t+11
=====  ================================================  =============

The loop delay is therefore exactly 12 cycles: the update from the window
held in W in cycle t first changes the M1 products held in cycle t+12, which
are those of the window held in W in cycle t+11. In model terms, with T(u)
the taps held in cycle u:

- the window held in W in cycle u uses the coefficients of T(u-1);
- T(u+1) = T(u) plus the update from the window held in W in cycle u-9, when
  that update is enabled in cycle u (below), else T(u), except for bus
  writes.

Control reaches a tile through two registers (a distribution register in the
top and the tile's input register). ``cfg(u)``, the setting that a tile uses
in cycle u, is therefore the top's active value of cycle u-2. The error of the
window held in W in cycle t uses mode and radii from cfg(t+5). Its update at
edge(t+9) uses ``mu`` from cfg(t+9) and is enabled when all of these hold:

- the window was valid (``in_valid`` of its input cycle was high);
- the tile's adapt bit in cfg(t+9) is 1 (see Phases);
- the tile is not accessed on the coefficient bus in cycle t+9.

Coefficient bus
---------------

The top's control drives ``coef_sel`` (one bit a tile), ``coef_we``,
``coef_addr`` (word 0 to WPT-1) and ``coef_wdata[63:0]``. A bus access issued
in cycle u is held in the tile's input register in cycle u+2. A write then
sets the tap bits of that word at edge(u+2). A read returns the word of
T(u+2) in the tile's ``coef_rdata`` register in cycle u+3, and the top's
read register (the OR of all tiles, each zero when not selected) holds it in
cycle u+4. In both cases the tile is held: its update at edge(u+2) is
suppressed. A write may select several tiles at once. A read selects one.

A tile's ``coef_rdata`` register loads a word only at edge(u+2) of a read of
that tile issued in u, and holds it only in cycle u+3. In every other cycle it
is zero, also after a write to the tile. The top's read register is therefore
zero in every cycle except cycle u+4 of a read issued in u.

The taps of a tile pack into a 72*TAPS-bit vector: tap j (j = 0 to 2*TAPS-1)
at bits 36j+17:36j (I) and 36j+35:36j+18 (Q). Word w is bits 64w+63:64w.
Bits above 72*TAPS read as zero and are ignored on a write. A tap that spans
two words is written in two parts.

Memories
--------

===========  ====================  =====  =====================================
memory       macro                 count  contents
===========  ====================  =====  =====================================
capture      ``fakeram_256x64``    3      memory m holds ``in_data[64m+63:64m]``
coefficient  ``fakeram7_128x64``   2      256 words of 64 bits, address bit 7
                                          selects the macro
===========  ====================  =====  =====================================

Coefficient memory layout, in words:

====================  =================================  ============
contents              address                            at TAPS = 3
====================  =================================  ============
snapshot s, tile j    ``8*WPT*s + WPT*j + w``            0 to 127
startup X set         ``32*WPT + w``                     128 to 131
startup Y set         ``33*WPT + w``                     132 to 135
free                  above ``34*WPT - 1``               136 to 255
====================  =================================  ============

The memories keep their contents through either reset.

Control registers and commit
----------------------------

Host writes to the registers marked *shadow* land in a pending copy. They
reach the active copy, which the datapath uses, only at a commit. A write to
``COMMAND`` arms a commit with the current ``APPLY`` value and the command in
its data. A second write to ``COMMAND`` before the commit replaces the first.

The compute domain performs each host access in a single cycle, which can be
any cycle between its address phase and its response. A ``COMMAND`` write can
also be performed up to the second clk edge after its response. Let a be the
cycle in which the compute domain performs the ``COMMAND`` write. The request is late
when ``(counter(a) - APPLY) mod 2^32`` lies in 1 to 2^31-1. Otherwise it
commits in the cycle A at which the counter equals ``APPLY`` (A = a when they
are equal). A late request commits at once, in cycle a, and sets the sticky
``LATE`` flag. The host must not schedule more than 2^31-1 cycles ahead.

At a commit in cycle A, every active copy takes its pending value at edge(A),
``EFFECTIVE`` takes counter(A), and the command's first cycle is A+1.

Commands (``COMMAND[3:0]``, with ``COMMAND[5:4]`` the snapshot slot):

====  ===============  ==========================================================
code  name             action from cycle A+1
====  ===============  ==========================================================
0     ``NOP``          only the shadow registers are applied
1     ``START``        phase LOAD, then the startup sequence (see Phases)
2     ``STEP``         ends a CMA_X or CMA_ALL phase at once
3     ``STOP``         phase IDLE
4     ``SNAPSHOT``     copies all tiles' taps into slot ``COMMAND[5:4]``
5     ``RELOAD``       runs the LOAD operation (L = 2*WPT + 4), phase unchanged
6     ``SEED``         seeds every Y tile from its lane's X tile, phase unchanged
7     ``ARM``          captures the next 256 valid input cycles
8     ``SET_COUNTER``  counter(A+1) = ``COUNTER_PRESET``
====  ===============  ==========================================================

Codes 9 to 15 act as ``NOP``. The sequencer runs one memory operation (LOAD,
SNAPSHOT, SEED) at a time. ``START``, ``STEP``, ``STOP``, ``SNAPSHOT``,
``RELOAD`` and ``SEED`` committed while an operation runs are dropped: the
shadow registers are still applied and the sticky ``DROPPED`` flag is set.

Phases
------

============  ===========================  ===============  =====
phase (code)  adapt bit set for            error mode       ends
============  ===========================  ===============  =====
IDLE (0)      no tile                      CMA              by command
LOAD (1)      no tile                      CMA              after the LOAD operation
CMA_X (2)     X tiles (j even)             CMA              after ``DUR_X`` cycles or STEP
SEED (3)      no tile                      CMA              after the SEED operation
CMA_ALL (4)   all tiles                    CMA              after ``DUR_ALL`` cycles or STEP
MMA (5)       all tiles                    MMA              by command
============  ===========================  ===============  =====

A tile's adapt bit is also cleared while its bit in ``HOLD`` is set. The top's
active value for tile j in cycle c is ``adapt(phase(c), j) and not
HOLD_active(c)[j]``, and the error mode is that of phase(c).

After ``START`` committed in cycle A, phase LOAD holds from A+1 with the LOAD
operation starting in A+1. A phase entered in cycle b with duration N holds
in cycles b to b+N-1, and the next phase is entered in cycle b+N. A duration
of zero never ends. When a timed phase ends while a SNAPSHOT or RELOAD runs,
the next phase is entered in the cycle after the operation's last cycle. The
SEED phase runs the SEED operation from its first cycle and CMA_ALL is
entered in the cycle after its last. A phase's duration is taken from the
active ``DUR_X`` or ``DUR_ALL`` in the cycle the phase is entered. A timed
phase moves on only in a cycle in which no operation runs. A command that
changes the phase or starts an operation, committed in a phase's last cycle,
wins over the timer. Other commands leave the timer alone. ``STEP`` outside
CMA_X and CMA_ALL does nothing. ``STEP`` committed in cycle A ends the phase
at A: the next phase is entered in A+1.

Operations
----------

Each operation starts in cycle s and the sequencer is busy in cycles s to
s+L-1. "Issued" means held in the bus register in that cycle.

LOAD (L = 2*WPT + 4)
  Word n of the startup set (n = 0 to 2*WPT-1, X set first) is read from the
  memory at edge(s+n) and issued in cycle s+n+2 as a write of word n mod WPT
  to all X tiles (n < WPT) or all Y tiles. It is written at edge(s+n+4).

SNAPSHOT (L = 8*WPT + 4)
  Word w of tile j is issued as a read in cycle u = s + WPT*j + w and
  written to memory word ``8*WPT*slot + WPT*j + w`` at edge(u+4).

SEED (L = 8*WPT + 18)
  With lane period P = 2*WPT + 4, word w of X tile 2k is issued as a read in
  cycle s + k*P + w, and word w of the seeded taps is issued as a write to
  Y tile 2k+1 in cycle s + k*P + WPT + 4 + w.

Host accesses to the coefficient memory wait while an operation runs and then
take one memory cycle, so they never change an operation's timing.

Capture
-------

``ARM`` committed in cycle A clears ``CAP_DONE``, sets ``CAP_BUSY``, and writes
the next 256 input cycles at or after A+1 in which ``in_valid`` is high into
rows 0 to 255 of the capture memories. ``CAP_BUSY`` falls, ``CAP_DONE``
rises and the capture event is raised in the cycle after the 256th such input,
in which its row is written. An ``ARM`` committed in that cycle restarts the
capture with ``CAP_DONE`` clear, and the capture event is still raised.
``ARM`` during a capture restarts it at row 0. An ``ARM`` committed in the
cycle of the 256th input restarts the capture before that input is taken. No
capture event is then raised, and ``CAP_DONE`` stays clear. A host read of the
capture memories while ``CAP_BUSY`` is set ends with an ERROR response.

A capture memory is enabled only for its own accesses. Memory m is enabled in
every cycle that writes a captured input into the three memories, and in
exactly one cycle for each host read of memory m that is served. A host read
of another capture memory, a refused read and a cycle without either leave
memory m disabled.

AHB-Lite slave
--------------

The slave samples an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. Only word accesses are served: ``hsize`` other than 2
or ``haddr[1:0]`` other than 0 ends with ERROR. IDLE and BUSY transfers get a
zero-wait OKAY. Every served access crosses to the compute domain by a
request and acknowledge handshake and inserts wait states until it returns.
An ERROR response takes two cycles, with ``hreadyout`` low and then high and
``hresp`` high in both. Unmapped addresses and writes to the capture memories
end with ERROR. A size or alignment error is answered without wait states.
Any other ERROR may follow any number of wait states. Writes to read-only
registers are ignored with OKAY.

Register map (byte addresses):

==========  ==================  ======  ===========================================
address     name                access  contents
==========  ==================  ======  ===========================================
0x0000      ``ID``              RO      0x5445_0000 + TAPS*256 + WPT
0x0004      ``STATUS``          RO      [2:0] phase, [3] operation busy, [4] commit
                                        armed, [5] CAP_BUSY, [6] CAP_DONE
0x0008      ``COUNTER``         RO      counter in the cycle the read is performed
0x000C      ``EFFECTIVE``       RO      counter at the last commit
0x0010      ``APPLY``           RW      apply cycle
0x0014      ``COMMAND``         WO      [3:0] command, [5:4] slot; arms a commit
0x0018      ``COUNTER_PRESET``  RW      value for SET_COUNTER
0x0020      ``MU``              shadow  [2:0] step size shift
0x0024      ``HOLD``            shadow  [7:0] hold mask, bit j for tile j
0x0028      ``R_CMA``           shadow  [15:0]
0x002C      ``R_MMA0``          shadow  [15:0]
0x0030      ``R_MMA1``          shadow  [15:0]
0x0034      ``R_MMA2``          shadow  [15:0]
0x0038      ``DUR_X``           shadow  [31:0] CMA_X duration in cycles
0x003C      ``DUR_ALL``         shadow  [31:0] CMA_ALL duration in cycles
0x0040      ``IRQ_ENABLE``      RW      [3:0] event enables, immediate
0x0044      ``IRQ_STATUS``      RW1C    [0] operation done, [1] LATE, [2] DROPPED,
                                        [3] capture done
0x2000      coefficient mem.    RW      word a at 0x2000 + 8a: low half at +0,
                                        high half at +4
0x4000      capture mem.        RO      memory m, row r at 0x4000 + 0x800*m + 8r:
                                        low half at +0, high half at +4
==========  ==================  ======  ===========================================

Reading a shadow register returns its pending value. Unused bits read as
zero and are ignored on a write. Every register resets to zero. A read of
``COMMAND`` returns zero. ``IRQ_STATUS`` bits are set by their events and
cleared by writing 1. Bit 0 is set in the last cycle of every operation,
including those that the phase sequence runs. ``STATUS`` bit ``CAP_DONE`` is
separate from ``IRQ_STATUS`` bit 3 and is cleared only by ``ARM`` or a reset.
The commit armed bit is high from the cycle the ``COMMAND`` write is
performed through the commit cycle. ``SET_COUNTER`` uses ``COUNTER_PRESET``
as it stands at the commit. Addresses 0x2800 to 0x3FFF and from 0x5800 up are
unmapped. ``irq`` is high while any enabled ``IRQ_STATUS`` bit is set. It
changes at the second or third ``hclk`` edge after the ``clk`` edge that
follows the change of ``IRQ_STATUS`` or ``IRQ_ENABLE``.

The coefficient memory is 64 bits wide and has no write mask. A write of the
low half stores it in a staging register. A write of the high half writes the
high half with the staged low half to the word. Each read reads the word and
returns the half addressed. The host must write the low half first. The
staging register has no reset and keeps its value through either reset.

Where requests meet
-------------------

- Host and sequencer on the coefficient memory: the sequencer always wins,
  and the host access is performed in the first free cycle.
- Host read and capture on the capture memories: ERROR while a capture runs.
- A command during an operation: dropped, as above. ``NOP``, ``ARM`` and
  ``SET_COUNTER`` are never dropped.
- Two commits: a later ``COMMAND`` write replaces an armed one.
- Shadow writes after ``COMMAND`` and before the commit go into the same
  commit.
- ``IRQ_STATUS`` write and an event on the same bit in the same cycle: the
  event wins.

Resets
------

``rst_n`` resets the compute domain. Both edges pass through a two-flop
synchronizer on ``clk``, so the domain enters and leaves reset on timed
edges. If F is the first rising edge that samples ``rst_n`` low, the compute
registers take their reset values at edge F+2. The release is counted the
same way from edge E (see Clocks and cycle numbering). In ``test_mode`` the
synchronizer is bypassed and ``rst_n`` acts at the edge that samples it, so
cycle 0 then ends at edge E. ``hresetn`` resets the fabric domain. It is
synchronous to ``hclk`` and used directly.

Minimum lengths: ``rst_n`` low for at least 16 ``clk`` cycles and at least 8
``hclk`` cycles. ``hresetn`` low for at least 4 ``hclk`` cycles and 8 ``clk``
cycles. A reset may be asserted again at any time after its release. Both
clocks must run during either reset.

A compute reset alone clears every compute control register: phase IDLE,
taps zero, shadow and active registers, counter, flags, capture state, the
input history and every valid bit. ``out_valid`` and ``out_data`` are zero
from edge F+2 until the first output of the new cycle 0 arrives. The reset
reaches the tiles through the distribution register and the tile's input
register, so a tile enters and leaves reset two cycles after the top and
first runs in cycle 2. The memories keep their contents. The captured inputs
of the last four input cycles before edge F+2, and a snapshot word due at
that edge, may or may not be written.

An AHB access that needs the compute domain while it is in reset, or that is
waiting when it enters reset, ends with ERROR. An access performed before
edge F+2 may still end OKAY. A write that reached the compute domain before
its reset may or may not be performed. The slave sees the compute domain
leave reset at the second or third ``hclk`` edge after edge E+1. An access
sampled at or before that edge ends with ERROR, and one sampled later is
served.

A fabric reset alone clears the AHB slave, its handshake and ``irq``
(``irq`` returns once the compute side's level crosses again). An access in
progress is abandoned. A write abandoned by ``hresetn`` may or may not be
performed. If it is, it is performed within one ``hclk`` and six ``clk``
cycles of the ``hclk`` edge that samples ``hresetn`` low, or, on the
coefficient memory, in the first free cycle after the running operation. The
compute domain carries on unchanged. The host must not start a transfer
while ``hresetn`` is low, and the slave accepts one in the first cycle after
it rises.

The crossing registers that hold the address, write data and read data have
no reset, and their load enable is forced low while their own domain is in
reset, so a reset on one side never changes what the other side is sampling.

Scan
----

``test_mode`` high selects test mode and ``scan_en`` high shifts. The top has
21 chains: ``scan_in[2j+b]`` to ``scan_out[2j+b]`` is chain b of tile j, chains
16 to 19 are the top's ``clk`` registers and chain 20 its ``hclk`` registers.
Scan flops have output QN, so a chain may invert: the shift test accounts
for each chain's inversion. Synchronizer flops are not scanned.
