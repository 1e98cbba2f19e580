Verification
============

The top-level testbench ``tb/sic_tb.sv`` is written from the canceller
and interface specifications. It drives ``sic_top`` at its ports only,
carries its own cancel-path and refit references written from the
specification's arithmetic, and compares refits with the vectors that
``model/gen_cases.py`` writes from the bit-exact Python model. Each unit
also has a bench of its own under ``tests/unit/``.

Bench runs
----------

==================================  ================================================
run                                 what it checks
==================================  ================================================
``workload``                        full load, 16 terms with continuous refit and a
                                    leakage channel; every cancellation sample, the
                                    transmit interval and the latency; the activity
                                    for power
``refit``                           the five model refit cases, their SOLVE_INFO and
                                    STATUS, and the cancellation after the swap; solver
                                    corner cases from the bench's own refit reference
``partial``                         12 terms enabled, refit paused; mask changes while
                                    samples stream
``idle``                            transmit stopped, refit paused, register traffic
                                    only; the last sample's cancellation still leaves
``stalls``                          random ``cancel_tready``; data held until taken,
                                    order, discards and ``DISCARD_COUNT``
``registers``                       reset values, access types, W1C, every ERROR
                                    case, back-to-back transfers, ``irq`` without bus
                                    traffic
``reset_core``                      core reset alone at minimum length in traffic,
                                    swept over an AHB transfer, during a refit, then
                                    an access in the first cycle after
``reset_fabric``                    fabric reset alone, with transfers released by
                                    another slave in and just after the reset
``reset_both``                      both resets from random states, and a core reset
                                    after a long idle gap followed by an access
``bus``                             ``dl_out`` is ``dl_in`` two edges later in every
                                    cycle, through both resets
``capture``                         8 and 9 cycle jitter that differs between the
                                    streams, a transmit pause, a missing residual
                                    (restart), and swaps at every slot offset
``refit_repeat``                    three refits with no reset between, each compared
                                    in full with the bench's refit reference (one
                                    term, a capture that stops at the dq floor, then
                                    terms 0, 1 and 4 over random samples)
``bank_settling``                   a shadow write with its core access one to nine
                                    cycles after a refit's swap edge, one refit each,
                                    and the sample accepted on the swap edge
``continuous_gap``                  a ``SWAP`` and a shadow write on the cycle after
                                    the swap edge between two continuous refits
``start_settling``, seed 11         a ``START`` with its core access one to eight
                                    cycles after a refit's swap edge, twice on each
                                    offset, in a chain of 17 refits each compared
                                    with the bench's refit reference
``zero_iterations``, seed 12        refits with ``ITERATIONS`` 0 on the
                                    ``refit_typical`` model case and on a bank with
                                    values at both ends of the range; both banks,
                                    ``SOLVE_INFO``, ``STATUS`` and ``REFIT_COUNT``
``start_on_swap``, seed 13          a ``START`` with its core access on a refit's
                                    swap edge, in a chain of five refits each
                                    compared with the bench's refit reference
``start_after_settling``, seed 14   the same with the ``START`` nine cycles after
                                    the swap edge, once ``BUSY`` has fallen
==================================  ================================================

The ``bank_settling``, ``continuous_gap`` and ``start_settling`` runs
measure the delay from a START write's core access to the swap from the
cancellation samples of four refits, then plan each write's access edge
by stretching one fabric clock cycle by whole core periods. The first two
fail on the RTL of commit f005cb6, where ``BUSY`` falls on the swap edge.
There the writes one to eight cycles after the swap edge end with OKAY,
the writes one to five cycles after it change term 5 of the sample on the
swap edge, and both writes in the continuous gap are performed. Sign-off
takes at most twelve runs from ``design.json``, and its design check
fails with eighteen. The last six runs of the table come in as a second
bench of the same top (``[[extra_bench]]`` in ``signoff/sic_top.toml``),
so coverage and mutants run all eighteen. Its bench check, gate-level
simulation and a release run take only the twelve. ``make bench`` runs
all eighteen, and ``make test`` runs it. On the build machine one ``make -j3 bench``
took 20 s from an empty build folder and 4.1 s with the bench binary
up to date. ``start_settling`` is the longest run after ``refit``, at
141,428 core cycles.

In ``start_settling`` each refit after the first is started by a START
one to eight cycles after the swap edge of the refit before. The bench
computes each refit's result from the samples that it captured and the
residuals sent with them, and compares the active and shadow banks,
``SOLVE_INFO``, ``REFIT_COUNT`` and ``STATUS``, which must show ``BUSY``
from the next refit. A probe sample sees each swap edge. In the first
sweep of the offsets it is planned on the swap edge and must use only the
old bank, in the second one edge later and must use only the new one. The
run fails unless every offset is confirmed from both sides. Each refit is
seen from one side only, so the exact edge of one refit rests on the
measured delay being the same for every refit.

``start_on_swap`` and ``start_after_settling`` run the same chain at one
offset, with four STARTs, so each probe side is taken twice. In
``start_on_swap`` the START's core access edge is the swap edge itself.
Its start pulse reaches the refit one edge later, when the refit has
already stopped running, so the START must begin the next refit, just
as continuous mode does on the cycle after the swap edge. In
``start_after_settling`` the access comes nine cycles after the swap
edge, the first access cycle in which ``BUSY`` is low, and the START
must begin a refit as from idle. The last line of each run gives the
cancellation samples and the register reads that it compared, each
coefficient word of a bank check counting as one read. From ``make bench``
with the bench of the commit that adds the two runs:

==========================  ========  ============  ==============  ===========  ======
run                         refits    cancellation  register reads  core cycles  result
                            compared  samples       compared
==========================  ========  ============  ==============  ===========  ======
``start_settling``          17        5,927         1,140           141,428      pass
``start_on_swap``           5         2,843         336             64,784       pass
``start_after_settling``    5         2,843         336             64,820       pass
==========================  ========  ============  ==============  ===========  ======

Each run also drives the four refits of its delay measurement, which
are not compared with the reference (see Not checked).

``zero_iterations`` sets ``ITERATIONS`` to 0 for the ``refit_typical``
model case, after loading the shadow bank with other values. The expected
result is the model case's input bank in both banks, ``SOLVE_INFO`` with
``APPLIED`` 0 and the model's block shift, and ``STATUS.DONE`` without
``BREAKDOWN``. The ``refit`` function of ``model/sic_model.py`` gives the
same for these vectors with 0 iterations. The samples sent before the
swap are compared with the model's vectors, and all samples with the
bench's reference. A second refit copies a bank with both range limits
in a fitted, a masked and an unfitted term.

Each new run was seen to fail once on a copy with one fault, built outside
the repository with the bench's Verilator command and run with the
arguments of ``make bench``:

- ``sic_refit`` starting on ``(start & ~busy) | (continuous & ~running)``,
  so that START is ignored while ``BUSY`` is high. ``start_settling``
  fails, first on ``STATUS`` reading 00000002 where 00000003 is expected
  after the first refit of the chain. The other fifteen runs pass.
- ``sic_solver`` without its ``ITERATIONS`` of 0 test. ``zero_iterations``
  fails, first on ``STATUS`` reading 00000012 (``BREAKDOWN`` set), then
  ``SOLVE_INFO`` 00000e0e for 0000000e and moved coefficients. The other
  fifteen runs pass.
- The bench planning each START one cycle late. ``start_settling`` fails
  on all eight offsets of the first sweep, whose probes on the planned
  swap edge use the new bank.

The two single-offset runs were seen to fail the same way, with the
bench of the commit that adds them, in which ``make bench`` runs
eighteen runs:

- ``sic_refit`` clearing its running state one edge after the swap edge
  instead of on it. ``start_on_swap`` fails, first on ``STATUS`` reading
  00000002 where 00000003 is expected after the first refit of its
  chain, since the START on the swap edge is ignored. The other
  seventeen runs pass (see Not checked).
- ``sic_refit`` feeding the last settling stage back into the first, so
  that ``BUSY`` never falls after a swap. ``start_after_settling`` fails
  on its last ``STATUS`` read, 00000003 where 00000002 is expected. Ten
  other runs fail as well.
- The START of the chain planned one cycle early. ``start_on_swap`` and
  ``start_after_settling`` fail, both first on a ``STATUS`` read that
  shows no refit busy after a START, and so does ``start_settling``.
- The fault that ``start_settling`` was shown with, a START ignored
  while ``BUSY`` is high. ``start_settling`` and ``start_on_swap`` fail,
  both first on ``STATUS`` reading 00000002 where 00000003 is expected.
  The other sixteen runs pass, ``start_after_settling`` among them,
  since ``BUSY`` has fallen before its access.

The floor refit of ``refit_repeat`` leaves the coefficients unchanged
and reports no step and a shift of 0, which is also what a Gram of
zeros gives. The third refit therefore uses five terms with two masked,
so that its Gram phase needs the lane's conjugate-product and square
modes, and its reference takes four steps that move the coefficients.
Without it, no run sees the lane's valid, mode and accumulate stay with
the solver after the first solve.

Every run also checks, in every cycle, the bus delay, the slot timer,
``rx_tready``, and that port outputs change only on an edge of their own
clock. The resets are held for the specification's minimum length of
24 ns.

Figures
-------

From ``signoff run signoff/sic_top.toml --only lock,design,bench,coverage,mutants``
at commit 271394a, on a clean clone:

=================================  ==========  ==========  ===================================
figure                             measured    limit       run
=================================  ==========  ==========  ===================================
``refit_cycles``                   42,723      45,000      ``refit``, case ``refit_typical``,
                                                           which applies 14 of its 16
                                                           iterations. With all 16 applied
                                                           the cycle model gives 43,466.
``cancel_latency_cycles``          14          24          ``workload``
``tx_interval_cycles``             8           8           ``workload``
``bus_latency_cycles``             2           exactly 2   ``bus``
line coverage                      99.0%       90%
branch coverage                    98.2%       90%
mutants caught, all modules        28 of 30    26 of 30
mutants caught, control logic      20 of 20    14 of 20
=================================  ==========  ==========  ===================================

``refit_cycles`` is the longest refit of the ``refit`` run with all 16
terms and ``ITERATIONS`` 16, counted from the core edge on which the
``START`` write completes to the one on which ``irq`` rises. Three model
cases qualify, and ``refit_typical`` is the longest. Its solve stops
after 14 iterations (``SOLVE_INFO.APPLIED`` 14, ``BREAKDOWN`` set). The
cycle model's 43,466 (``make model``) is its budget from refit start to
swap for 256 samples.

On the frozen RTL of commit ad51c59, the first full sign-off run of run 9
left a third survivor, mutant 19 of its draw. With the bench of the
commit that adds the third refit to ``refit_repeat``,
``signoff run signoff/sic_top.toml --only mutants`` drew the same mutants
and caught 28 of 30 and 20 of 20, with the two survivors below. Mutant 19 of that draw, which
sets ``solver_owns`` of ``u_select_control`` again at the solver's done
instead of clearing it, is caught by the third refit of ``refit_repeat``.

Surviving mutants
-----------------

Two mutants survive, and neither can change an output. Sign-off still
counts both as survivors, since its own proof on the whole design left
them undecided (empty proof logs in the mutants report). ``make formal``
proves both equivalent, each in a proof of its own module.

- Bit 10 of the serial term generator's ``square_i + product`` sum
  inverted (the Yosys ``$add`` of ``square_i`` and ``product[31:0]``,
  pin Y, bit 10 of 32). The envelope is bits 31:15 of that sum plus
  ``2**14``, which depend only on bits 31:14 of the sum. Inverting bit
  10 leaves those bits as they are, so no flop and no output sees it.
- ``contribute[0]`` in the array inverted on its flop (the Yosys
  ``$dff`` of ``contribute``, pin Q, bit 0). The inverter also feeds the
  flop's hold path, so the flop takes the inverse of ``contribute_next``
  at the end of a slot and then toggles on every edge. Slots end at least
  eight edges apart, and the output stage samples the flop only with
  ``sum_load`` (``drain[3]``), four edges after the load. By then it has
  toggled three times and holds the right value.

Proof of the envelope sum mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SymbiYosys proof in ``tests/formal/square_sum/`` compares
``sic_term_generator`` as written with a copy that carries the mutant.
Both come from the RTL in the same Yosys run.

- Yosys reads the module once and copies it. On the copy,
  ``mutate -mode inv`` inverts the cell, pin and bit that the mutants
  check lists. The script stops unless it finds exactly one ``$add`` of
  ``square_i`` at that place in the RTL and adds exactly one inverter.
- Every flop of both copies is cut into an input for its present value
  and an output for its next value (Yosys ``expose -evert-dff``). The
  history clock gate is read as a black box and cut the same way at its
  pins. The two copies share every input, so the miter has no state,
  and the script stops if a flop, latch or memory is left.
- The miter asserts that every output, the next value and clock of
  every flop and every input of the clock gate are equal in both copies.
  A pass therefore holds from any state that the two copies share and for
  any input, so from any common start the two modules give the same
  outputs in every cycle.
- The term and operation tables, which Yosys reads as ROMs, are mapped
  to logic first, since the contents of a ROM would be free in the
  induction step.
- The 32-bit sum itself is not compared. It differs in bit 10 by
  construction, and the proof shows that no flop or output depends on
  that bit.
- The ``reach`` task runs the mutated copy alone, with our clock-gate
  model from ``sim/`` and a clock that is free in every solver step,
  from a start of zeros. A checker bound into the module recomputes the
  sum as written, for the covers only.

==========  =============================  ==============================  =========
task        what it runs                   result                          wall time
==========  =============================  ==============================  =========
``prove``   k-induction on smtbmc z3 over  PASS, by induction in step 1    under 1 s
            the miter, base case 1 step
``reach``   covers on the mutated copy,    all 3 reached, the last in      2 s
            24 steps                       step 13
``broken``  the same proof with bit 14 of  FAIL, counterexample in step 0  under 1 s
            the sum inverted               (an envelope load with
                                           ``square_i`` ee0f8001 and
                                           ``product`` 11800000 gives
                                           1ff1f as written and 1ff20)
==========  =============================  ==============================  =========

The covers show an envelope load in which the mutated sum differs from
the sum as written, a load of a nonzero envelope, and a nonzero load that
rounds up through bit 14, the bit that the broken copy inverts. The
``prove`` task was also run outside the repository on copies of the
script with other bits inverted. Bits 0, 9, 11 and 13 pass, and bits 14,
15, 20 and 31 fail on a counterexample, as the argument above predicts.

The proof runs at the module's default ``TERMS`` of 16, which is the
design's. The clock gate's own logic is outside it. Both copies use the
same gate, and the proof shows that its inputs are equal.

Proof of the contribute mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SymbiYosys proof in ``tests/formal/contribute/`` runs on the RTL of
the array, its coefficient banks, clock gates and output stage, with
our clock-gate model from ``sim/``.

- The mutation is applied with Yosys ``mutate -mode inv`` on the same
  cell, pin and bit that the mutants check lists.
- A checker bound into the array holds the register as written and a
  second ``sic_output_stage`` that reads it. Every other input of that
  stage is shared with the array's own, so the miter duplicates only the
  flop and its reader.
- It asserts in every step that ``cancel_tdata``, ``cancel_tvalid`` and
  ``discard`` equal the reference, and that the mutated flop equals the
  reference whenever ``sum_load`` is high. The script stops if the flop
  reaches any port other than ``cancel_tdata``. The other ports of the
  array are the same wires in both.
- The two MACs are cut out. Their sums are free in every step and read
  by both output stages, which covers any product the MACs can make.
- Every register starts at zero, as in sign-off's own proofs. Reset,
  ``scan_en`` and every other input are free in every solver step. The
  clock inverts on every step (``multiclock on``), so the latches of the
  clock gates are modelled and inputs can change in either clock phase.

==========  =============================  ==============================  =========
task        what it runs                   result                          wall time
==========  =============================  ==============================  =========
``prove``   k-induction on smtbmc z3,      PASS, by induction over 7       9 s
            base case 32 steps (16         steps (4 clock edges)
            cycles)
``reach``   covers on the same model       all 4 reached, the last in      3 s
                                           step 26
``broken``  the same proof with            FAIL, counterexample in step    1 s
            ``contribute[0]`` stuck at 1   22 (``sum_load`` with MAC 0
                                           idle)
==========  =============================  ==============================  =========

``prove`` runs two z3 processes, the others one.
The covers show that the mutated flop differs from the reference just
after a load, that reads with and without MAC 0 occur, and that a
nonzero cancellation sample leaves. Without the assertion at ``sum_load``, the output
assertions alone still pass by induction over 11 steps.

The proof holds for ``TERMS`` = 16 (two MACs) only, and the reference
register is three lines taken from the array's RTL.

The wall times of both proofs are from one ``make formal formal-broken``
on the build machine, 20 s in all.

Found and fixed by the bench
----------------------------

- A refit started after another without a core reset read the sample
  count of the previous capture and put its sample 0 into the Gram. The
  ``refit_repeat`` run found it, and the Gram now clears again when the
  capture is armed.
- The four-state simulation showed ``hresp`` unknown after a 16 ns reset.
  The minimum reset length is now 24 ns.

Netlists
--------

On run 8, sign-off runs all 12 bench runs on the synthesized and the
final netlist, from three random starts and from all ones, and all pass.
It proves the final netlist equal to the synthesized one. Its rtl check
matches all but 15 registers by proof and random cycles, and those 15
are the Gram word iterator's ``kind``, ``row_term`` and ``column_term``,
whose state synthesis re-encoded. That item stays open until the RTL
keeps the encoding. The project's scan shift
through all 16 chains passes on the routed netlist.

Not checked
-----------

- ``DISCARD_COUNT`` saturation and ``REFIT_COUNT`` wrap, which need about
  500,000 cycles.
- An event and its clearing write in the same core cycle, at the top
  level (the register port's unit bench covers it).
- ``TERMS`` other than 16 at the top level (the unit benches run 12, 16
  and 20).
- The cycle count of a refit that applies all 16 of its 16 iterations.
  No timed bench case applies all 16, and the count given for it is the
  cycle model's budget. A trial of the refit unit bench on such a case,
  outside the committed benches, took 43,486 to 43,496 cycles from start
  to swap, 20 to 30 more than the budget and within the 45,000 limit.
- The refit unit bench (``tests/unit/refit/run.py``, run by ``make
  unit-tests`` and not by ``make test``) does not build on the frozen
  RTL, since its file list lacks ``sic_multiplier.v``. In a trial with
  the file added, every case failed one check, which expects ``BUSY`` low
  right after the swap and predates the eight edges that ``BUSY`` now
  holds. Where these notes or the interface specification name the refit
  unit bench, they rest on its runs on earlier RTL.
- The results of the refits that measure the swap delay in the five
  timed runs. The bench reads them back as the new active bank without
  comparing them with its refit reference.
- The cycle on which a continuous refit starts after the swap edge. With
  the running state cleared one edge late, continuous refits start two
  cycles after the swap edge, and every run but ``start_on_swap``
  passes.
- A START with its core access on the edge before the swap edge, which
  must be ignored. No run plans one there.
- A fault that touches only the access nine cycles after the swap edge.
  ``start_after_settling`` starts as from idle, so it failed only on the
  planted faults that break every start after a swap (the settling stage
  fed back, the START planned early), and a START ignored while ``BUSY``
  is high leaves it passing.
