Integration notes
=================

``sic_top`` is one flat hard block. The SoC places four of them, one for
each receive chain, each between its chain's DFE output, its receive
combiner and the AHB-Lite fabric. These notes give what chip integration
needs beyond the interface specification.

Clocks
------

=================  =========  ===============================================
clock              period     notes
=================  =========  ===============================================
``core_clk``       1.0 ns     the DFE's core clock; the DFE bus, the three
                              streams and all refit logic run on it
``fabric_clk``     4.0 ns     asynchronous to ``core_clk``; only the AHB-Lite
                              slave and its half of the bridge use it
=================  =========  ===============================================

- Both clocks must run while either reset is asserted, for the reset to
  take effect (the resets are synchronized in assertion and release).
- Scan shift runs both clocks at 10 ns with ``scan_en`` high.
- The block builds its own trees from the two clock pins on the south
  edge. Port timing is referred to the mean clock arrival at the port
  registers.

Resets
------

- ``core_rst_n`` and ``fabric_rst_n`` are active low, may be asserted and
  released at any time, and must be held low for at least 24 ns.
- Either reset can be applied alone. A core reset stops the streams and
  clears the coefficients, and the DFE bus keeps running. A fabric reset
  stops only the bus slave, and the canceller keeps cancelling.
- No sequencing between the two resets is needed.

Streams and the DFE bus
-----------------------

- ``tx_`` is accepted at most once in eight cycles, so the DFE at
  122.88 Msps waits at most one cycle for ``tx_tready``.
- ``cancel_`` reaches the combiner 14 cycles after the transmit sample
  was accepted (budget 24), as measured by the testbench's workload run.
- ``rx_tready`` is high out of reset, so the residual source never
  stalls.
- ``dl_out_*`` is ``dl_in_*`` two ``core_clk`` edges later, in every cycle.
  The two stages belong to the DFE and have no reset.

Software
--------

A typical start-up after reset:

#. Write the coefficients into ``SHADOW_I`` and ``SHADOW_Q`` and set
   ``CTRL.SWAP``.
#. Write ``TERM_MASK``, ``LOOP_DELAY`` (measured loop delay in core
   cycles, less four) and ``ITERATIONS``.
#. Set ``IRQ_ENABLE.DONE`` and ``CTRL.CONTINUOUS``, or start single refits
   with ``CTRL.START`` and wait for ``irq``.

An AHB-Lite access takes 6 to 7 fabric cycles, since every access crosses
to the core. A refit of 16 terms with 16 iterations takes about 42,700
core cycles, about 43 us.

Physical
--------

- The outline, pin edges and macro placement are in the floorplan notes.
  The outline of the first full netlist is a trial outline and is final
  only after the first routed pass.
- Signals use M1 to M7. The block's grid ends in an M8 and M9 mesh with
  its supply pins on M9, where the SoC grid connects.
- The static IR-drop budget inside the block is 3% a rail, with the
  SRAMs counted at 3 mW for each 256x32, 6 mW for the 256x128 and 3 mW
  for the 128x64.
- The SRAMs have typical-only views, so their timing carries a 10%
  derate and power figures that include them are estimates.

Hand-off
--------

The block is handed over as GDS, LEF, a Liberty model per corner, the
netlist, SPEF and the SDC of each mode. The make targets that write the
views from the final database are listed in the README, together with
what is signed off and what is still open.
