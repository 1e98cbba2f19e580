Design review
=============

The plan was reviewed before design work by working concrete cases
through it. Each finding below is kept with its failing case, its
severity, the fix or the reason for none, and the bench run or flow run
that covers it. Bench runs are named by their ``+test=`` argument. A
second set of cases, S1 to S4, came from a later reading of the plan
against the requirements.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The CPU starts a refit and waits for ``irq`` without bus traffic.
       A gated fabric clock never clocks the interrupt flop, and the
       fabric copy of the core reset never releases.
     - serious
     - Synchronizers and the ``irq`` flop are on the ungated
       ``fabric_clk`` branch. Only the slave's data registers are gated.
     - ``registers`` (refit with no access, waits for ``irq``),
       ``reset_both`` (access right after a core reset that follows a
       long idle gap)
   * - R2
     - The kit's fakeram models OR the new word into the old one and
       return X when not enabled, so a Gram word holding 3 written with
       4 reads 7.
     - serious
     - Own behavioural models of the three macro types with a plain
       write, behind the SRAM wrappers.
     - ``make macro-tests`` (one word written twice and read back, for
       each wrapper), ``refit`` against the model
   * - R3
     - ``cancel_tvalid`` rises while ``cancel_tready`` is low and the
       sample is dropped, so TVALID falls without a transfer.
     - serious
     - A presented sample holds until taken. A newer one is discarded
       and counted in ``DISCARD_COUNT`` and ``STATUS.DISCARD``.
     - ``stalls``
   * - R4
     - A term ``x(n)|x(n+1)|^2`` waits for the next sample and breaks the
       24-cycle latency. Leading-envelope products were not counted.
     - serious
     - The term table has ``m + l >= 0`` everywhere, and the basis forms
       every term that reads ``x(n)`` or its envelope (19 products).
     - ``workload`` (``FIGURE cancel_latency_cycles``), ``idle`` (the
       last sample's cancellation leaves with transmit stopped)
   * - R5
     - A core reset of minimum length during a paused refit leaves a
       gated solver with its state. ``tx_tready`` stays high as reset
       starts.
     - serious
     - The synchronized reset opens every clock gate of its domain, and
       the gate latency counts in the minimum length. Port masking uses
       the synchronized reset (see S3).
     - ``reset_core``
   * - R6
     - A single tone makes CG divide rounding residue by rounding
       residue. An all-zero capture gives 0/0.
     - serious
     - Floors on ``r^H r`` and on ``d^H q`` relative to ``r^H r`` stop
       the solve before such a step.
     - ``refit`` (cases ``refit_tone`` and ``refit_zero``, compared with
       the model)
   * - R7
     - The locked ``cells = 100000`` lets the size check pass up to
       150,000 synthesized cells.
     - serious
     - No change. The size is held by choosing ``TERMS`` at the first
       synthesis and recording each unit's count.
     - first synthesis record in the run records
   * - R8
     - ``set_max_delay -datapath_only`` is not an OpenSTA option.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` in CI
   * - R9
     - A swap at the slot boundary gives the last term of a sample the
       new bank.
     - minor
     - The bank select travels with each sample's first term.
     - ``capture`` (swap at every cycle offset of a slot)
   * - R10
     - One chain per domain cannot balance within 5%.
     - minor
     - 15 balanced core chains and one short fabric chain.
     - floorplan and scan check in CI
   * - R11
     - A 256-sample capture has no history for its first samples.
     - minor
     - The Gram sums only samples ``n >= L``.
     - model, ``refit``
   * - R12
     - The refit table undercounted the first terms and the CG start.
     - minor
     - Table corrected to 43,466 cycles.
     - cycle model, ``refit`` (``FIGURE refit_cycles``)
   * - R13
     - An outline sized at first placement ends above 52% once cells
       grow by 8 to 24% to routing.
     - minor
     - The trial outline allows 15% growth. The final outline comes from
       the routed area.
     - utilization check on the routed layout
   * - S1
     - Pairing transmit and residual by count slips by one sample when
       the two streams' 8 or 9 cycle gaps fall differently, and a
       transmit pause shifts every later pair.
     - serious
     - ``LOOP_DELAY`` is in core cycles from each transmit acceptance,
       with an 8-cycle window centred on the residual. ``rx_tready`` is
       high out of reset. An empty window restarts the capture.
     - ``capture``
   * - S2
     - A core reset ANDs ``dl_out_valid`` low and gates the bus stages, so
       the DFE loses words that it cannot stall.
     - serious
     - The bus stages are free-running with no reset, masking or
       functional clock gate.
     - ``bus`` (every cycle, through both resets)
   * - S3
     - Ready and valid ANDed with the raw reset fall inside the setup
       window of the neighbour's flops.
     - serious
     - Both resets are synchronized in assertion and release, and ports,
       state and clock-gate enables take the synchronized reset on the
       same edge.
     - ``reset_core`` (port changes only just after ``core_clk`` edges)
   * - S4
     - A write addressed while the synchronizer still holds the slave in
       reset is accepted by the bus and ends with OKAY, yet is lost.
     - serious
     - An address-phase monitor without reset answers any transfer
       addressed in reset with the two-cycle ERROR response, and
       ``hreadyout`` is high when nothing is pending.
     - ``reset_fabric``
