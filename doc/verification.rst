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

=============================  ================================================
run                            what it checks
=============================  ================================================
``workload``                   full load, 16 terms with continuous refit and a
                               leakage channel; every cancellation sample, the
                               transmit interval and the latency; the activity
                               for power
``refit``                      the five model refit cases, their SOLVE_INFO and
                               STATUS, and the cancellation after the swap; solver
                               corner cases from the bench's own refit reference
``partial``                    12 terms enabled, refit paused; mask changes while
                               samples stream
``idle``                       transmit stopped, refit paused, register traffic
                               only; the last sample's cancellation still leaves
``stalls``                     random ``cancel_tready``; data held until taken,
                               order, discards and ``DISCARD_COUNT``
``registers``                  reset values, access types, W1C, every ERROR
                               case, back-to-back transfers, ``irq`` without bus
                               traffic
``reset_core``                 core reset alone at minimum length in traffic,
                               swept over an AHB transfer, during a refit, then
                               an access in the first cycle after
``reset_fabric``               fabric reset alone, with transfers released by
                               another slave in and just after the reset
``reset_both``                 both resets from random states, and a core reset
                               after a long idle gap followed by an access
``bus``                        ``dl_out`` is ``dl_in`` two edges later in every
                               cycle, through both resets
``capture``                    8 and 9 cycle jitter that differs between the
                               streams, a transmit pause, a missing residual
                               (restart), and swaps at every slot offset
``refit_repeat``               two refits back to back with no reset between
=============================  ================================================

Every run also checks, in every cycle, the bus delay, the slot timer,
``rx_tready``, and that port outputs change only on an edge of their own
clock. The resets are held for the specification's minimum length of
24 ns.

Figures
-------

From ``signoff run signoff/sic_top.toml --only lock,design,bench,coverage,mutants``
at commit 271394a, on a clean clone:

=================================  ==========  ==========  ============
figure                             measured    limit       run
=================================  ==========  ==========  ============
``refit_cycles``                   42,723      45,000      ``refit``
``cancel_latency_cycles``          14          24          ``workload``
``tx_interval_cycles``             8           8           ``workload``
``bus_latency_cycles``             2           exactly 2   ``bus``
line coverage                      99.0%       90%
branch coverage                    98.2%       90%
mutants caught, all modules        28 of 30    26 of 30
mutants caught, control logic      20 of 20    14 of 20
=================================  ==========  ==========  ============

Surviving mutants
-----------------

Two mutants survive. The first cannot change an output, and we found no
input that makes the second change one.

- Bit 10 of the serial term generator's ``square_i + product`` sum
  inverted. The envelope is bits 31:15 of that sum plus ``2**14``, which
  depend only on bits 31:14 of the sum. Inverting bit 10 leaves those
  bits as they are, so the mutant is equivalent.
- ``contribute[0]`` in the array inverted on its flop. The flop then
  toggles, but its only reader samples it exactly four edges after it is
  loaded, when it holds the right value. We found no input that shows it,
  by reading the RTL and by running it, but did not prove it.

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
- A shadow write in the five core cycles after a refit ends, and a
  ``SWAP`` in continuous mode's one-cycle ``BUSY`` gap (interface
  specification, requests that meet).
