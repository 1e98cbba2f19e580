Fiesolen-SIC canceller specification
====================================

The canceller predicts the transmit leakage into one receive chain of a
4T4R full-duplex small cell and sends the prediction to the receive
combiner, which subtracts it. The prediction is a generalized memory
polynomial (GMP) of odd orders 1, 3 and 5 over lagged envelopes of the
combined downlink baseband. A refit engine captures a block of transmit
samples and receive residual, solves for a coefficient correction by
conjugate gradient (CG), and swaps the corrected coefficients in at a
sample boundary.

The block is ``sic_top``. It is closed flat on ASAP7 at 1.0 GHz. Ports
and registers are specified in the Fiesolen-SIC interface specification.
The Python model in ``model/`` is bit-exact to the arithmetic below, and
the testbench compares the RTL against vectors that the model writes.

Units
-----

=========================  ========================================  =======  ===========  ==========
unit                       function                                  planned  synthesized  area (um2)
=========================  ========================================  =======  ===========  ==========
input stage and basis      tx register, slot timer, capture tap,     10,000   13,860       1,614.3
                           envelopes, base terms, term delay line
array                      complex MACs, coefficient banks, lane     19,000   34,951       4,095.6
                           sum, round, saturate, output register
capture and Gram           capture control, capture SRAMs, serial    11,000   29,140       3,694.9
                           term generator, MAC lane, Gram SRAM,
                           block exponent
solver                     CG sequencer, reciprocal, CG SRAM,        5,000    10,823       1,228.3
                           update
register port and gating   AHB-Lite slave, bridge, register file,    3,000    1,795        218.4
                           clock-gate enables, interrupt
bus stages                 two register stages of the 257-bit DFE    1,500    1,028        172.4
                           bus
total                                                                49,500   91,597       11,023.8
=========================  ========================================  =======  ===========  ==========

Planned and synthesized figures are cells. The synthesized cells and
areas are from run 8, the synthesis of commit b9d8bc6 at ``TERMS`` = 16,
counted by ``make count_cells`` on its netlist. Each leaf cell counts
with the unit of its innermost module, so a clock gate counts with the
unit that it gates, and the reset synchronizers and the top level's
coefficient write select count with the register port. The input stage
is 301 of the first row's cells. The four SRAMs are left out, and areas
are the cells' LEF sizes.

The block is 1.85 times its plan, and most of the difference lies in
three places. The figures below come from the same netlist, counted by
instance and by cell type beyond what ``make count_cells`` prints.

- The MAC lane, four 24x24 products in three stages, is 13,450 cells by
  itself, more than the plan for all of capture and Gram. With the
  serial term generator (11,463 cells) that unit is 2.6 times its plan.
- The array's six multipliers, three for each complex MAC in the
  three-product form and each built as two registered partial products,
  take 2,674 cells apiece, 16,044 together. That is close to the whole
  planned array before the coefficient banks (5,975 cells) and the MACs'
  adders and operand registers are counted.
- The block holds 8,760 flops, 2,554 um2 or 23% of the cell area. The
  ASAP7 flop has only an inverted output, so synthesis pairs most flops
  with an inverter, which the bus stages show plainly with 514 flops and
  514 inverters. The term generator with its term history (1,938
  flops) and the coefficient banks (1,153 flops) hold the most.

The register port and the bus stages came in under their plans.

``TERMS`` is the synthesis parameter that sets the number of terms. It
is accepted from 12 to 20. The array has ``ceil(TERMS/8)`` complex MACs.

Number formats
--------------

All values are two's complement integers. A format QF means that the
integer ``v`` stands for ``v / 2**F``.

==================  ======  ======  =========================================
quantity            bits    format  notes
==================  ======  ======  =========================================
sample x, residual  16      Q15     I in bits 15:0, Q in bits 31:16 of a word
envelope e2         17      Q15     unsigned, 0 to 65536
envelope e4         17      Q15     unsigned, 0 to 131071
term phi            18      Q15     per part
coefficient c       18      Q15     per part, range -4 to 4
cancel sum          40      Q30     per part, wraps modulo 2**40
Gram entry          48      Q30     exact
solver values       24      varies  see Refit arithmetic
==================  ======  ======  =========================================

Three rounding rules are used.

- ``rhu(v, s)`` rounds half up: ``(v + 2**(s-1)) >> s`` for ``s > 0``,
  ``v`` for ``s = 0`` and ``v << -s`` for ``s < 0``. Here ``>>`` is an
  arithmetic shift, so ``rhu`` rounds a tie towards plus infinity.
- ``rhe(v, s)`` rounds half to even: ``v / 2**s`` rounded to the nearest
  integer, a tie going to the even one.
- ``floor(v, s)`` is ``v >> s``.

``sat(v, n)`` clamps ``v`` to ``-2**(n-1)`` and ``2**(n-1) - 1``.

Term table
----------

A term is ``phi(k, m, l)(n) = x(n-m) * |x(n-m-l)|**(k-1)``. The term
table below is ordered. ``TERMS`` takes its first entries, and term
index ``t`` is the row number. Every entry has ``m + l >= 0``, so no term
needs a sample later than ``x(n)``. The lag of a term is
``max(m, m+l)``, the oldest sample that it reads.

====  ===  ===  ===  =====  ===========================
t     k    m    l    lag    term
====  ===  ===  ===  =====  ===========================
0     1    0    0    0      x(n)
1     1    1    0    1      x(n-1)
2     3    0    0    0      x(n)|x(n)|^2
3     1    2    0    2      x(n-2)
4     3    1    0    1      x(n-1)|x(n-1)|^2
5     5    0    0    0      x(n)|x(n)|^4
6     3    0    1    1      x(n)|x(n-1)|^2
7     3    1    -1   1      x(n-1)|x(n)|^2
8     1    3    0    3      x(n-3)
9     3    2    0    2      x(n-2)|x(n-2)|^2
10    5    1    0    1      x(n-1)|x(n-1)|^4
11    3    0    2    2      x(n)|x(n-2)|^2
12    5    0    1    1      x(n)|x(n-1)|^4
13    5    1    -1   1      x(n-1)|x(n)|^4
14    3    1    1    2      x(n-1)|x(n-2)|^2
15    3    2    -1   2      x(n-2)|x(n-1)|^2
16    3    3    0    3      x(n-3)|x(n-3)|^2
17    5    2    0    2      x(n-2)|x(n-2)|^4
18    3    2    1    3      x(n-2)|x(n-3)|^2
19    5    0    2    2      x(n)|x(n-2)|^4
====  ===  ===  ===  =====  ===========================

The basis computes, for each new sample, only the terms that read
``x(n)`` or its envelope: rows with ``m = 0`` and rows with
``m = 1, l = -1``. Every other term is the same base term of an earlier
sample, ``phi(k, m, l)(n) = phi(k, m-j, l)(n-j)``, and is taken from the
term delay line. With all 20 rows this needs 19 real products a sample.

Term arithmetic
~~~~~~~~~~~~~~~

For a sample ``x = (I, Q)``:

- ``e2 = rhu(I*I + Q*Q, 15)``, from 0 to 65536.
- ``e4 = min(rhu(e2*e2, 15), 131071)``. Only ``e2 = 65536`` reaches the
  clamp.
- For ``k = 1`` the term is ``(I, Q)``, sign-extended to 18 bits.
- For ``k = 3`` the term is ``(rhu(I*e, 15), rhu(Q*e, 15))`` with
  ``e = e2`` of sample ``n-m-l``. For ``k = 5``, ``e = e4``.

Every result fits 18 bits, so no term saturates. Samples before the
first one accepted after a core reset read as zero, so the first
cancellation samples after a reset are fully defined.

Cancel path
-----------

Normal operation
~~~~~~~~~~~~~~~~

The input stage accepts a transmit sample on the ``tx_tvalid`` and
``tx_tready`` handshake. The slot timer then holds ``tx_tready`` low for
seven cycles, so one sample is accepted in eight cycles at most. This
holds at any ``TERMS``. The transmit stream at 122.88 Msps delivers a
sample every 8 or 9 cycles, so the DFE never waits for more than one
cycle in normal operation.

For each accepted sample ``n`` the array computes, per part,

::

   acc_I = sum over enabled t of (cI[t]*phiI[t] - cQ[t]*phiQ[t])
   acc_Q = sum over enabled t of (cI[t]*phiQ[t] + cQ[t]*phiI[t])
   y     = sat(rhe(acc, 15), 16)

Products are exact (36 bits). Each sum is kept modulo ``2**40`` and read
as a 40-bit signed value before rounding. The largest possible sum, 20
terms at their largest with coefficients of -4, is about 1.5 x 2**38, so
the sum never actually wraps and the 40 bits hold it exactly for any
``TERMS`` up to 20. Large sums saturate at the output. A term whose bit
in ``TERM_MASK`` is 0 contributes nothing. The mask and the coefficient
bank are sampled at the sample's acceptance and are used for all of its
terms.

MAC ``j`` handles rows ``8j`` to ``8j+7``, one term a cycle. Terms of
older samples are multiplied first and terms of the newest sample last,
so the sum does not wait for the whole slot.

Latency
~~~~~~~

The cancellation latency is counted in ``core_clk`` cycles from the edge
that accepts a transmit sample to the first edge at which its
cancellation sample is presented with ``cancel_tvalid`` high, with
``cancel_tready`` held high. The budget is 24 cycles. The planned stages
are below.

===========================================  ======
cancel path stage, from the accepting edge   cycles
===========================================  ======
input register                               1
``|x|^2``                                    2
``|x|^4`` and ``x|x|^2`` products            2
``x|x|^4`` product, term register            3
MAC multiply (2 stages) and accumulate       3
lane sum, round, saturate, output register   3
total (budget 24)                            14
===========================================  ======

The measured latency is constant for every sample and every
``TERM_MASK``. It is stated in the interface specification.

Output back-pressure
~~~~~~~~~~~~~~~~~~~~

A presented cancellation sample keeps ``cancel_tvalid`` high and
``cancel_tdata`` stable until ``cancel_tready`` takes it. If the next
cancellation sample is ready while one is still waiting, the newer one
is discarded, ``DISCARD_COUNT`` counts it, and ``STATUS.DISCARD`` is set.
Accepted cancellation samples are therefore always in order and never
repeated, and every sample is either delivered or counted.

Coefficient banks
~~~~~~~~~~~~~~~~~

The array holds an active and a shadow bank of ``TERMS`` complex
coefficients. Samples use the active bank. A swap exchanges the two
banks in one cycle. The bank select is sampled with each sample at its
acceptance and travels down the MAC pipeline with that sample's first
term, so one sample never mixes banks, whatever cycle the swap falls in.
Both banks are cleared by a core reset.

Refit engine
------------

A refit runs capture, Gram, normalization, CG and update in order, then
swaps the banks. It starts on ``CTRL.START``, or again after each swap
while ``CTRL.CONTINUOUS`` is 1. ``TERM_MASK``, ``LOOP_DELAY`` and
``ITERATIONS`` are sampled when the refit starts.

The refit fits the first ``K`` terms, where ``K`` is one more than the
index of the highest set bit of ``TERM_MASK`` (0 for an empty mask).
Terms below ``K`` whose mask bit is 0 are treated as zero throughout.
``L`` is the largest lag among the first ``K`` rows of the term table
(3 for ``K`` from 9 to 20).

Capture
~~~~~~~

Capture stores 256 transmit samples in ``u_txcap_ram`` and the 256
matching residual samples in ``u_rescap_ram``, each at its index ``i``.

- Transmit sample ``i`` is the ``i``-th sample accepted on ``tx_`` from
  the refit start. The first is the first sample accepted on the second
  core edge after the refit starts, or later. A refit starts on the edge
  after the access edge of the write that starts it, or in continuous
  mode on the edge after the previous swap edge.
- Its residual is the first sample accepted on ``rx_`` on edges E +
  ``LOOP_DELAY`` to E + ``LOOP_DELAY`` + 7, where E is the edge that
  accepted transmit sample ``i``. ``LOOP_DELAY`` is in ``core_clk``
  cycles (0 to 255), and software sets it to the loop delay less four
  cycles, so that the window is centred on the residual.
- Windows of successive samples never overlap, since transmit samples
  are at least eight cycles apart.
- A window closes on its last edge. If it closes without a residual
  sample, the capture restarts at index 0 on that edge, and the transmit
  sample accepted on that edge is not captured. A restart drops the
  windows still pending. ``STATUS.RESTART`` is set on the second core
  edge after the window's last edge, and the Gram starts again.

``rx_tready`` is high whenever the core is out of reset. Residual
samples outside a window are accepted and dropped, so the residual
source never stalls and no stale sample can be paired.

The pairing depends only on when each transmit sample was accepted, so
a transmit pause during capture shifts no pair. The terms of a captured
sample are formed from the captured samples before it, which are the
samples that the cancel path used for it.

Gram
~~~~

The Gram unit sums, over captured samples ``n = L`` to ``255``, for the
first ``K`` terms,

::

   R[a][b] = sum over n of conj(phi[a](n)) * phi[b](n)     for a <= b
   p[a]    = sum over n of conj(phi[a](n)) * e(n)

where ``e(n)`` is residual sample ``n`` as an 18-bit complex value.
Samples below ``L`` have terms that would reach before the capture, and
are left out. Every product is exact and every sum is exact in 48 bits
per part. ``R[a][a]`` is real. A term whose mask bit is 0 is zero here.

The Gram unit regenerates the terms of each captured sample with a
serial term generator that uses the term arithmetic above, so they equal
the cancel path's terms. Samples are taken in pairs (``L`` and ``L+1``,
then ``L+2`` and ``L+3``, and so on). An odd last sample is paired with
nothing. Each Gram word is read once per pair, receives the two
samples' products, and is written once. The first pair writes without
reading.

Gram SRAM layout (``u_gram_ram``, 256 words of 128 bits):

================================  ===========================================
words                             contents
================================  ===========================================
0 to ``K(K-1)/2 - 1``             ``R[a][b]``, ``a < b``, row by row
                                  (``a`` = 0, ``b`` = 1 to ``K-1``, then
                                  ``a`` = 1, and so on)
next ``ceil(K/2)`` words          diagonal pairs, word ``j`` holds
                                  ``R[2j][2j]`` and ``R[2j+1][2j+1]``
next ``K`` words                  ``p[a]``
================================  ===========================================

A complex entry holds the real part in bits 47:0 and the imaginary part
in bits 95:48. A diagonal word holds ``R[2j][2j]`` in bits 47:0 and
``R[2j+1][2j+1]`` in bits 95:48. Bits 127:96 are written as zero. For
``K = 16`` the Gram uses 120 + 8 + 16 = 144 words.

Block normalization
~~~~~~~~~~~~~~~~~~~

Let ``M`` be the bitwise OR, over every stored part ``v`` of ``R`` and
``p``, of ``v XOR (v >> 47)``. That is the magnitude in ones' complement,
and the OR has the bit length of the largest one. The block shift is
``s = max(0, bitlength(M) - 23)``. The solver reads every entry as
``A = floor(R, s)`` and ``b = floor(p, s)``, which then fits 24 bits. All
entries share the shift, so the solution is unchanged in scale. ``A`` and
``b`` are read as Q23.

Conjugate gradient
~~~~~~~~~~~~~~~~~~

The solver runs up to ``ITERATIONS`` CG iterations on ``A x = b`` from
``x = 0``, where ``x`` is the coefficient correction. ``A[i][j]`` for
``i > j`` is ``conj(A[j][i])``. Vectors are complex with 24-bit parts.

================  ======  ==============================================
value             format  width
================  ======  ==============================================
``r``, ``d``      Q23     24 bits a part
``q``             Q20     24 bits a part
``x``             Q20     24 bits a part
``rho``           Q46     exact sum, up to 52 bits
``dq``            Q43     exact sum, signed
================  ======  ==============================================

Scalars use a short floating-point form. For an integer ``v > 0`` with
bit length ``k``, ``norm(v)`` is the mantissa ``m = floor(v, k-23)``
(``v << (23-k)`` when ``k < 23``), in ``2**22`` to ``2**23 - 1``, and the
exponent ``e = k - 23``, so that ``v`` is about ``m * 2**e``.

The reciprocal of a mantissa ``m`` (Q23, 0.5 to 1) is ``y`` in Q21:

- seed: ``i = (m >> 16) & 63`` and ``y = floor(2**29 / (129 + 2*i))``;
- two Newton-Raphson steps, each ``t = (2**45 - m*y) >> 22`` (Q22) and
  then ``y = (y*t) >> 22``.

The quotient ``u / v`` of two positive integers, with a scale exponent
``z``, is ``(mq, eq)`` where ``(mu, eu) = norm(u)``, ``(mv, ev) =
norm(v)``, ``mq = (mu * recip(mv)) >> 22`` (Q22, 0.5 to 2) and ``eq = eu -
ev + z``. It stands for ``mq / 2**22 * 2**eq``.

One solve, with ``stopped`` false at the start:

::

   r = b;  d = b;  x = 0;  rho = sum |r_i|^2
   repeat ITERATIONS times, unless stopped:
       q_i = sat(rhu(sum_j A[i][j]*d_j, 26), 24)          per part
       dq  = sum_i (dI_i*qI_i + dQ_i*qQ_i)
       if rho < RHO_FLOOR or dq <= (rho >> DQ_SHIFT): stop and leave the loop
       (ma, ea) = quotient(rho, dq, -3)                  alpha
       r_i = sat(r_i - rhu(ma*q_i, 19 - ea), 24)          per part
       rho_new = sum |r_i|^2
       if rho_new < RHO_FLOOR: beta = 0 and stopped = true
       else (mb, eb) = quotient(rho_new, rho, 0)          beta
       x_i = sat(x_i + rhu(ma*d_i, 25 - ea), 24)          per part
       d_i = sat(r_i + rhu(mb*d_i, 22 - eb), 24)          per part, new r_i
       rho = rho_new

with ``RHO_FLOOR = 2**20`` and ``DQ_SHIFT = 19``. With ``beta = 0`` the
term ``rhu(mb*d_i, ...)`` is zero. ``dq <= (rho >> 19)`` means that
``alpha`` would be at least ``2**16``, which only rounding residue can
give. A stop leaves ``x`` as it is, so the remaining iterations are
skipped, not computed. ``SOLVE_INFO`` reports the number of iterations
whose ``x`` update was applied. A solve has broken down when that number
is below ``ITERATIONS``. This includes a solve that converged under the
floor early, but not one that reaches the floor in its last iteration.

This rule settles the two cases that break fixed-point CG.

- An all-zero capture gives ``b = 0`` and ``rho = 0``, so the solve stops
  before its first update and ``x`` stays 0. The coefficients are
  unchanged.
- A single tone gives ``A`` of rank one. The first iteration solves that
  direction and leaves ``r`` at rounding level, so ``rho_new`` falls
  under the floor, or the next ``dq`` falls under ``rho >> 19``. The
  solve stops before any step along rounding residue.

Known limits of the fixed-point solve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refit is defined by the arithmetic above alone. The residual levels in
this section are examples, not limits. The model shows two weaknesses of
the solve that we accept for now.

- ``b`` shares the block shift with ``R``, so it sits near 0.05 of full
  scale, and ``q`` in Q20 keeps only 7 to 10 significant bits after a
  few iterations. One refit of the ``refit_typical`` case brings the
  residual from -23.9 to -56.1 dBFS, where a floating-point CG with the
  same 16 iterations reaches -65 to -74 dBFS.
- Repeated refits on one capture level off near -65.5 dBFS, about
  10 dB above the stimulus noise floor, because ``rho`` of the small
  remaining residual falls under ``RHO_FLOOR``. A floor of ``2**16``
  reached -71 to -73 dBFS on the two seeds tried. We keep ``2**20`` until
  the solver's shift ranges have been rechecked for the lower floor.

Coefficient update and swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each term ``t < TERMS``, the shadow bank receives
``sat(c[t] + rhu(x[t], 5), 18)`` per part, where ``c`` is the active bank
and ``x[t]`` is 0 for ``t >= K`` and for masked terms. The banks are then
swapped, ``STATUS.DONE`` is set and ``REFIT_COUNT`` increments. While a
refit is busy the active bank cannot change, since software swaps and
shadow writes are refused (interface specification, registers).

Refit schedule
~~~~~~~~~~~~~~

The Gram unit starts as soon as the first pair and its history are
stored, and trails the capture, which is about 18 times faster. One
complex MAC lane with 24x24 real products, pipelined in 3 stages, is
shared by the Gram unit and the solver. The Gram SRAM is single-port and
alternates read and write every cycle. In diagonal cycles the four lane
multipliers form two ``|phi|^2`` values.

========================================================  ==========
refit phase, ``TERMS`` = 16, 16 iterations                cycles
========================================================  ==========
first pair stored (history of 5 samples), terms formed    110
Gram, at most 256 samples at 120 + 8 + 16 = 144 slots      36,864
lane drain and block exponent                             20
CG start, ``r = d = b`` written                           32
CG, about 400 an iteration (q 272, passes 80, other 48)   6,400
coefficient update and swap                               40
planned total (budget 45,000)                             43,466
========================================================  ==========

With ``L = 3`` the Gram sums 253 samples in 127 pairs, so the Gram phase
takes 127 x 288 = 36,576 cycles. The cycle model in ``model/`` gives
both figures. Without the packed diagonal the Gram phase alone would
take 38,912 cycles for 256 samples and the total would exceed 45,000.

Clocks and resets
-----------------

Clock domains
~~~~~~~~~~~~~

``core_clk`` (1.0 GHz) clocks everything except the AHB-Lite slave and
its half of the bridge, which are on ``fabric_clk`` (250 MHz,
asynchronous to the core).

Each core unit has its own clock gate (``ICGx1`` behind
``sic_clock_gate``, test enable on ``scan_en``):

====================  ==================================================
gate                  open while
====================  ==================================================
basis                 a sample is in the basis pipeline
MAC ``j``             the next cycle's term of MAC ``j`` is enabled
                      (decoded one cycle ahead from ``TERM_MASK`` and the
                      slot counter); a disabled term's operands are held
capture               a capture is running
Gram lane             the Gram unit or the solver uses the lane
solver                the solver runs or updates coefficients
register file         a bridge access is in progress
MAC fetch             the next cycle's term of that MAC is enabled, one
                      cycle ahead of its operand load
output stage          a cancellation sample is loaded or waiting
bank word             that coefficient word is written (one gate a word
                      in each bank, which is the word's write enable)
term history          the serial term generator moves to its next pair
====================  ==================================================

Every gate of the core domain is open while the core reset is active.
The bus stages have no functional clock gate. On ``fabric_clk`` only
the slave's data registers are gated. The synchronizers and the ``irq``
flop run on the ungated branch, so ``irq`` and reset release work without
any bus traffic.

Reset synchronization
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are active low and may change at any
time. Each reset is synchronized, in assertion as well as release, by
two ungated flops in each domain that it reaches. The synchronized reset
is the only reset that logic sees. Port masking, state clearing and the
clock-gate override all take it on the same edge, so an output that
goes to running logic changes only after a clock edge.

==============================  ==================  ==================
synchronized reset              domain              from
==============================  ==================  ==================
core reset                      core_clk            ``core_rst_n``
core reset, fabric copy         fabric_clk          ``core_rst_n``
fabric reset                    fabric_clk          ``fabric_rst_n``
fabric reset, core copy         core_clk            ``fabric_rst_n``
==============================  ==================  ==================

A transfer handshake that completes on an edge before the synchronized
reset asserts is a normal transfer. No port accepts or offers a transfer
on an edge where the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

- ``tx_tready``, ``rx_tready`` and ``cancel_tvalid`` are low from the
  edge that asserts the synchronized core reset to the edge that releases
  it. A waiting cancellation sample is dropped.
- Registers return to their reset values, both coefficient banks clear,
  a refit is abandoned, and the sample history reads zero.
- An AHB access that is waiting for the core, or that is addressed while
  the fabric copy of the core reset is active, ends with an ERROR
  response. The core ignores a bridge request until it has seen the
  request low once after its reset.
- The DFE bus keeps running. Its two stages have no reset, no output
  masking and no functional clock gate, so every word appears exactly two
  cycles later, during a core reset too.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The slave returns to idle and ``irq`` is low. The cancel path, the
  refit and the register contents carry on.
- A transfer addressed while the slave is in reset, including the cycles
  in which the synchronizer still holds it after ``fabric_rst_n`` rises,
  ends with the two-cycle ERROR response, so the master never takes a
  lost write for a success. A small address-phase monitor without reset
  does this, and ``hreadyout`` is high whenever no transfer is pending.
- The core side of the bridge is cleared by the core copy of the fabric
  reset. A register access that the core has already performed stays
  performed.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be held low for at least 24 ns with both clocks
running, which is 24 ``core_clk`` cycles and 6 ``fabric_clk`` cycles.

- The synchronizer takes 2 cycles to assert, the clock gates open on the
  next cycle, and state clears on the cycle after. In the core domain
  that is 4 cycles.
- In the fabric domain the synchronizer takes 2 cycles, the slave's
  transfer state clears on the third, and the two flops of the ERROR
  response, which have no reset, follow it on the fourth and fifth. That
  is 5 cycles, rounded up to 6, or 24 ns. A four-state simulation from
  an unknown start showed ``hresp`` unknown after a 16 ns reset, which
  gave this length.
- The copy of each reset in the other domain asserts and clears its
  half of the bridge within the same 24 ns.

Crossings
~~~~~~~~~

- Each AHB access crosses through one four-phase request and acknowledge
  bridge with two-flop synchronizers. The payload (address, write flag,
  write data one way, read data and error the other) is held stable from
  before the request rises until the acknowledge is seen, and is captured
  by the enable that the synchronized handshake gives.
- The interrupt is a level from the core, synchronized into the fabric
  domain ahead of the ``irq`` flop.
- Each reset is synchronized into the other domain.

Every crossing is timed with ``set_max_delay -ignore_clock_latency`` of
1.0 ns and ``set_false_path -hold``.

Scan
----

The block has full scan with 16 chains, each in one clock domain. The
15 core chains are balanced within 5% and the fabric chain holds the
fabric flops. Flops are swapped for ``SDFH`` cells after floorplan and
stitched by location after global placement. The reset synchronizer
flops stay off the chains, and no chain ends on a synchronizer's first
stage. The scan ports exist in the RTL with the outputs tied low.

Floorplan and power
-------------------

The floorplan and power grid are described in the floorplan notes. The
cancel path runs west to east along the south half, the refit engine
takes the north band with the four SRAMs, and the DFE bus crosses in a
horizontal band between them with its two stages near one third and two
thirds of the width.
