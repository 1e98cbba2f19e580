Fiesolen-SIC interface specification
====================================

This note gives what is seen at the ports and registers of ``sic_top``,
fully enough to verify the block from it. The arithmetic and the refit
algorithm are in the Fiesolen-SIC canceller specification.

Every outcome below is what the RTL does, and we name the module that
does it. Where a check exists we name it too. Runs of the top-level
testbench are named by their ``+test=`` argument (``workload``,
``registers`` and so on). The unit benches under ``tests/unit/`` are
named by their unit: the register port, the cancel path and the refit
engine.

Ports
-----

Samples are two's complement with I in bits 15:0 and Q in bits 31:16.
The reset column gives the value of an output while the synchronized
reset of its domain is asserted. An output marked "none" has no reset
and holds whatever it held.

=================  ====  =====  ============  =============  =======================================
port               dir   width  clock         reset          function
=================  ====  =====  ============  =============  =======================================
``core_clk``       in    1                                   core clock, 1.0 GHz
``fabric_clk``     in    1                                   fabric clock, 250 MHz, asynchronous
                                                             to ``core_clk``
``core_rst_n``     in    1      async                        core reset, active low, synchronized
                                                             into both domains
``fabric_rst_n``   in    1      async                        fabric reset, active low,
                                                             synchronized into both domains
``tx_tdata``       in    32     core_clk                     transmit sample
``tx_tvalid``      in    1      core_clk                     transmit sample valid
``tx_tready``      out   1      core_clk      0              transmit sample accepted, high while
                                                             the slot timer is idle
``rx_tdata``       in    32     core_clk                     receive residual sample
``rx_tvalid``      in    1      core_clk                     residual valid
``rx_tready``      out   1      core_clk      0              residual accepted, high whenever the
                                                             core is out of reset
``cancel_tdata``   out   32     core_clk      none           cancellation sample
``cancel_tvalid``  out   1      core_clk      0              cancellation sample valid
``cancel_tready``  in    1      core_clk                     combiner accepts
``dl_in_data``     in    256    core_clk                     DFE downlink bus in
``dl_in_valid``    in    1      core_clk                     DFE downlink valid in
``dl_out_data``    out   256    core_clk      none           ``dl_in_data`` two edges earlier
``dl_out_valid``   out   1      core_clk      none           ``dl_in_valid`` two edges earlier
``hsel``           in    1      fabric_clk                   slave select
``haddr``          in    12     fabric_clk                   byte address
``htrans``         in    2      fabric_clk                   transfer type
``hwrite``         in    1      fabric_clk                   1 write, 0 read
``hsize``          in    3      fabric_clk                   transfer size, only word (010)
``hburst``         in    3      fabric_clk                   ignored
``hprot``          in    4      fabric_clk                   ignored
``hwdata``         in    32     fabric_clk                   write data, first data-phase cycle
``hready``         in    1      fabric_clk                   bus ready, qualifies the address phase
``hrdata``         out   32     fabric_clk    none           read data
``hreadyout``      out   1      fabric_clk    1              slave ready
``hresp``          out   1      fabric_clk    0              0 OKAY, 1 ERROR
``irq``            out   1      fabric_clk    0              interrupt, level, active high
``scan_en``        in    1      static                       scan shift enable, 0 in function
``scan_in``        in    16     see below                    scan chain inputs
``scan_out``       out   16     see below     see below      scan chain outputs
=================  ====  =====  ============  =============  =======================================

- Every output changes only just after a rising edge of its own clock,
  in reset too, since the resets are synchronized in assertion as well
  as release (``sic_reset_sync``). Every run checks this in every cycle.
- ``hreadyout`` and ``hresp`` come from the two ERROR response flops of
  ``sic_ahb_slave``, which have no reset. They reach 1 and 0 within the
  minimum reset length unless a transfer is addressed in the reset.
- Chains 0 to 14 are on ``core_clk`` and chain 15 on ``fabric_clk``. The
  RTL drives ``scan_out`` low. After stitching, each ``scan_out`` is
  driven from the last flop of its chain, so in function its value has no
  meaning. With ``scan_en`` high every clock gate is open
  (``sic_clock_gate``).

Streams
-------

``tx_``, ``rx_`` and ``cancel_`` follow AXI4-Stream. A transfer happens
on a rising edge of ``core_clk`` with valid and ready both high.

- ``tx_tready`` is high when the slot timer is idle and the core is out
  of reset, the first cycle after a reset included. After a transfer it is
  low for seven cycles, so transfers are at least eight cycles apart.
  With ``tx_tvalid`` held high the gap is exactly eight cycles
  (``sic_input_stage``, ``workload``, ``FIGURE tx_interval_cycles 8``).
- ``rx_tready`` is high whenever the core is out of reset
  (``sic_capture``). A residual sample is used only as the first one in
  a capture window and is otherwise dropped.
- Each accepted transmit sample gives exactly one cancellation sample,
  in order, unless it is discarded or a core reset intervenes.
- With ``cancel_tready`` high, the cancellation sample of a transmit
  sample accepted on edge E is presented from edge E + 13, so the first
  edge that can take it is E + 14. The latency is 14 cycles for every
  sample and every ``TERM_MASK`` (``sic_array``, ``sic_output_stage``,
  ``workload`` at commit 271394a, ``FIGURE cancel_latency_cycles 14``).
- Once ``cancel_tvalid`` is high, it and ``cancel_tdata`` hold until a
  transfer. If the next cancellation sample is ready while one waits,
  the newer one is discarded on the edge on which it is ready (E + 13
  for the sample accepted on E). ``DISCARD_COUNT`` counts it and
  ``STATUS.DISCARD`` is set on the next core edge, since the output
  stage registers its discard flag (``sic_output_stage``,
  ``sic_register_file``, ``stalls``).

DFE bus
-------

``dl_out_data`` and ``dl_out_valid`` equal ``dl_in_data`` and
``dl_in_valid`` of two ``core_clk`` edges earlier, in every cycle
(``sic_bus_stages``). The bus has no ready, no reset, no masking and no
functional clock gate, and keeps running during either reset. The
``bus`` run checks every cycle through both resets
(``FIGURE bus_latency_cycles 2``).

AHB-Lite slave
--------------

The slave supports 32-bit accesses to word-aligned addresses. Each
access crosses to the core domain and back, so its data phase lasts
several fabric cycles with ``hreadyout`` low. It ends with OKAY or with
the two-cycle ERROR response (first cycle ``hreadyout`` low and
``hresp`` high, second cycle both high).

- An address phase is a cycle with ``hsel``, ``htrans[1]`` and ``hready``
  high. IDLE and BUSY transfers get a zero-wait OKAY. NONSEQ and SEQ are
  handled alike, and ``hburst`` and ``hprot`` are ignored.
- ``hsize`` other than word, a misaligned address, or an address that is
  not in the register map ends with ERROR without reaching the core, and
  a write then has no effect.
- ``hwdata`` is taken in the first data-phase cycle.
- Read data is on ``hrdata`` in the cycle in which ``hreadyout`` is high
  with OKAY, and stays until the core answers the next access that
  reaches it, which can be in the first cycle of an ERROR response.
  After a write, ``hrdata`` has no meaning.
- ``hreadyout`` is high whenever no transfer is pending, in reset too.
- Reserved bits read as zero and ignore writes.

Registers
---------

Offsets are byte addresses on ``haddr``. Access types:

- RO, read only. A write answers OKAY and changes nothing.
- RW, read and write.
- W1P, writing 1 gives a one-cycle pulse in the core. Reads 0.
- W1C, sticky, writing 1 clears.
- RO/WC, read only, and any write clears the whole field.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 8 10 34

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - function and side effects
   * - 0x000
     - ``ID``
     - 31:8
     - ``PREFIX``
     - RO
     - 0x51C000
     - block identifier
   * -
     -
     - 7:0
     - ``TERMS``
     - RO
     - ``TERMS``
     - number of terms built in (16)
   * - 0x004
     - ``CTRL``
     - 0
     - ``START``
     - W1P
     - 0
     - starts a refit if none is busy, else ignored and not queued
   * -
     -
     - 1
     - ``CONTINUOUS``
     - RW
     - 0
     - while 1, a refit starts whenever none is busy, so one follows
       each swap. Clearing it lets the running refit finish.
   * -
     -
     - 2
     - ``SWAP``
     - W1P
     - 0
     - exchanges the active and shadow banks. The banks swap on the core
       edge after the access edge, so a sample accepted on that edge
       still uses the old active bank. Refused with ERROR while a refit
       is busy, and then no bit of the write takes effect.
   * - 0x008
     - ``STATUS``
     - 0
     - ``BUSY``
     - RO
     - 0
     - a refit is running, or its swap edge is less than eight core
       edges back
   * -
     -
     - 1
     - ``DONE``
     - W1C
     - 0
     - set when a refit swaps the banks
   * -
     -
     - 2
     - ``RESTART``
     - W1C
     - 0
     - set on the second core edge after the last edge of a capture
       window that closes without a residual sample
   * -
     -
     - 3
     - ``DISCARD``
     - W1C
     - 0
     - set on the core edge after each discard of a cancellation sample
   * -
     -
     - 4
     - ``BREAKDOWN``
     - W1C
     - 0
     - set with ``DONE`` when the solve applied fewer than
       ``ITERATIONS`` iterations
   * - 0x00C
     - ``IRQ_ENABLE``
     - 4:1
     - ``ENABLE``
     - RW
     - 0
     - interrupt enables for ``STATUS[4:1]``. Bit 0 reads 0.
   * - 0x010
     - ``TERM_MASK``
     - ``TERMS``-1:0
     - ``MASK``
     - RW
     - all ones
     - term enables. The cancel path takes the mask with each accepted
       sample, a refit takes it at its start.
   * - 0x014
     - ``LOOP_DELAY``
     - 7:0
     - ``DELAY``
     - RW
     - 0
     - delay of the residual window in core cycles. The window of a
       transmit sample accepted on edge E spans edges E + ``DELAY`` to
       E + ``DELAY`` + 7. Set to the loop delay less four. Taken at refit
       start.
   * - 0x018
     - ``ITERATIONS``
     - 4:0
     - ``COUNT``
     - RW
     - 16
     - CG iterations a refit, 0 to 31. Taken at refit start.
   * - 0x01C
     - ``DISCARD_COUNT``
     - 15:0
     - ``COUNT``
     - RO/WC
     - 0
     - discarded cancellation samples, each counted on the core edge
       after its discard, saturating at 65,535
   * - 0x020
     - ``REFIT_COUNT``
     - 15:0
     - ``COUNT``
     - RO
     - 0
     - completed refits, wrapping
   * - 0x024
     - ``SOLVE_INFO``
     - 5:0
     - ``SHIFT``
     - RO
     - 0
     - block shift ``s`` of the last solve
   * -
     -
     - 12:8
     - ``APPLIED``
     - RO
     - 0
     - iterations applied in the last solve
   * - 0x100 + 8t
     - ``ACTIVE_I[t]``
     - 17:0
     - ``VALUE``
     - RO
     - 0
     - active coefficient of term ``t``, I part, read sign-extended to
       32 bits
   * - 0x104 + 8t
     - ``ACTIVE_Q[t]``
     - 17:0
     - ``VALUE``
     - RO
     - 0
     - Q part of the same
   * - 0x200 + 8t
     - ``SHADOW_I[t]``
     - 17:0
     - ``VALUE``
     - RW
     - 0
     - shadow coefficient of term ``t``, I part, read sign-extended. A
       write changes this half only. Refused with ERROR while a refit is
       busy.
   * - 0x204 + 8t
     - ``SHADOW_Q[t]``
     - 17:0
     - ``VALUE``
     - RW
     - 0
     - Q part of the same

``t`` runs from 0 to ``TERMS - 1``. Coefficient addresses at ``TERMS``
and above, the words from 0x028 to 0x0FC, the range from 0x300 and every
address with ``haddr[11:10]`` not zero are not in the map
(``sic_ahb_slave``). The ``registers`` run and the register port unit
bench check the reset values, the access types, the writes to read-only
registers and every ERROR case.

Register side effects
~~~~~~~~~~~~~~~~~~~~~

- No field changes on a read. The map has no clear-on-read field.
- A refit that reaches its swap has written every shadow word below
  ``TERMS`` with its result. On one core edge, the swap edge, the banks
  swap, ``STATUS.DONE`` is set (with ``BREAKDOWN`` when it applies) and
  ``REFIT_COUNT`` increments. ``SOLVE_INFO`` changes one edge earlier
  (``sic_refit``). Afterwards ``ACTIVE`` holds the result and ``SHADOW``
  holds the coefficients that were active before.
- ``BUSY`` rises on the core edge after the access edge of the write
  that sets ``START`` or ``CONTINUOUS``. It stays high for eight core
  cycles after the swap edge and falls on the eighth edge after it, since
  the sample accepted on the swap edge still reads the old bank, now the
  shadow, for seven edges. In continuous mode the next refit starts on
  the cycle after the swap edge, so ``BUSY`` stays high between refits
  (``sic_refit``).
- ``ITERATIONS`` of 0 gives a refit that copies the active coefficients
  into the shadow bank unchanged and swaps, with ``APPLIED`` 0 and no
  ``BREAKDOWN`` (``sic_solver``). The ``zero_iterations`` run checks
  this on a model case and on a bank with values at both ends of the
  range, masked terms and terms above the highest enabled one.
- ``irq`` is high while any bit of ``STATUS[4:1] & IRQ_ENABLE[4:1]`` is
  high. The core registers that AND one cycle after the change, and it
  crosses through a two-flop synchronizer to the ``irq`` flop, so ``irq``
  follows within four fabric cycles, with no bus traffic needed
  (``sic_register_file``, ``sic_bridge_fabric``, ``registers``).

Timing of a refit
~~~~~~~~~~~~~~~~~

The core performs the ``CTRL`` write before it acknowledges it, so a
refit has started, and its capture is armed, before the write completes
on the bus. The start pulse follows the core's access edge by one cycle.
The capture takes the first transmit sample accepted on the third core
edge after the access edge or later (``sic_register_file``,
``sic_refit``, ``sic_capture``). A testbench that holds ``tx_tvalid`` low
from before the write until the write completes therefore knows that the
next sample it sends is captured sample 0.

With the bridge idle, a write reaches the core on the fourth core edge
after the fabric edge that ends its second data-phase cycle, and a read
on the fourth core edge after the end of its first (``sic_ahb_slave``,
``sic_bridge_fabric``, ``sic_bridge_core``). The bridge is idle unless a
read is addressed in the last data-phase cycle of a previous access to
the core that ended with OKAY. A request rises only after the fabric side
has seen the acknowledge of the previous access fall, so that read
reaches the core one fabric cycle later, on the fourth core edge after
the end of its second data-phase cycle. Writes, and a read addressed in
the last cycle of an ERROR response, are never delayed this way. The
``bank_settling``, ``continuous_gap``, ``start_settling``,
``start_on_swap`` and ``start_after_settling`` runs plan their writes by
this rule, and the ERROR boundary eight cycles after the swap edge
confirms it.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one
register, bank or memory in the same cycle, or one request can meet a
reset. "Cannot meet" means the RTL keeps the two apart, for the reason
given.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - requests
     - outcome
     - RTL
     - checked by
   * - a transfer while another is in its data phase
     - ``hreadyout`` is low until the first ends, so the next address
       phase waits. One access at a time reaches the core, and two core
       accesses are at least nine core cycles apart.
     - ``sic_ahb_slave``, ``sic_bridge_core``
     - ``registers`` (back-to-back around another slave), register port
       unit bench
   * - a read and a hardware update of the read register
     - Order fixed. A read returns the register as it stands after the
       core's access edge, so a field that changes on that edge reads its
       new value. The register table gives the edge on which each status
       bit and counter changes. Coefficient words are read as they stand
       before it.
     - ``sic_register_file``, ``sic_bridge_core``
     - not checked at the edge
   * - a ``STATUS`` clearing write whose access edge is the edge on which
       its event sets the bit (for ``DISCARD`` the edge after the
       discard, for ``RESTART`` the second edge after the window's last)
     - The bit stays set, and ``irq`` stays high if enabled. A clear on
       the next edge takes effect. No event is lost.
     - ``sic_register_file``
     - register port unit bench (same-cycle events)
   * - a ``DISCARD_COUNT`` write whose access edge is the edge after a
       discard, on which the discard is counted
     - The write wins and the count reads 0. ``STATUS.DISCARD`` is still
       set by the discard. A write whose access edge is the discard edge
       itself clears first, and the count then reads 1. No discard is
       lost or counted twice.
     - ``sic_register_file``
     - register port unit bench (same-cycle events), ``stalls``
   * - an ``IRQ_ENABLE`` write and a ``STATUS`` event on one core edge
     - Order free. The AND that drives ``irq`` is registered from both
       after the edge.
     - ``sic_register_file``
     - register port unit bench (``irq`` after each change, not at the
       edge)
   * - a write of ``TERM_MASK``, ``LOOP_DELAY`` or ``ITERATIONS`` and a
       refit start on one core edge
     - The refit takes the old value, and holds what it took until its
       swap.
     - ``sic_refit``
     - not checked at the edge

Refit control
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - requests
     - outcome
     - RTL
     - checked by
   * - ``START`` while a refit is busy
     - Ignored while the refit runs, not queued, and the write ends with
       OKAY. In the eight cycles after the swap edge, while ``BUSY`` is
       still high, ``START`` starts a refit, since the start test uses the
       refit's own running state. So does a ``START`` whose access edge is
       the swap edge, on the cycle after it.
     - ``sic_refit``
     - ``registers`` (ignored while running), ``start_settling`` (a
       start one to eight cycles after the swap edge, each refit compared
       with the bench's refit reference), ``start_on_swap`` (on the swap
       edge), ``start_after_settling`` (nine cycles after it)
   * - ``START`` and ``CONTINUOUS`` together, or ``CONTINUOUS`` set with
       no refit busy
     - One refit starts at once, and another follows each swap.
     - ``sic_refit``
     - ``registers``, ``workload`` (continuous refits)
   * - a write clearing ``CONTINUOUS`` near the end of a refit
     - The next refit starts on the cycle after the swap edge. A write
       whose access edge is no later than the swap edge prevents it. A
       later one finds the next refit started, and that refit runs to its
       swap. ``BUSY`` does not fall between the two refits.
     - ``sic_refit``
     - ``registers`` (the running refit finishes), ``continuous_gap``
       (cleared after the next refit started, which runs to its swap)
   * - ``SWAP`` or a shadow write while a refit is busy
     - ERROR, and nothing of the write is performed. Busy is tested in
       the core's access cycle. An access on any of the eight core cycles
       after the swap edge is refused too, and so is one on the cycle
       after the swap edge in continuous mode, when the next refit starts.
     - ``sic_register_file``, ``sic_refit``
     - ``registers``, register port unit bench (refused while busy),
       ``bank_settling`` (a shadow write one to nine cycles after the
       swap edge), ``continuous_gap`` (a ``SWAP`` and a shadow write on
       the cycle after the swap edge)
   * - ``START`` and ``SWAP`` in one write, no refit busy
     - The swap and the start fall on one edge. The refit captures with
       the swapped-in bank and adds its correction to it.
     - ``sic_register_file``, ``sic_refit``
     - register port unit bench (pulses only)
   * - a core reset during a refit
     - The refit is abandoned with no swap, and both banks clear.
     - ``sic_refit``, ``sic_coefficient_banks``
     - ``reset_core`` (reset in the solver)

Coefficient banks
~~~~~~~~~~~~~~~~~

A sample reads its coefficients from the bank that was active in its
acceptance cycle, one term a cycle on its accepting edge and the seven
edges after it (``sic_array``). Writes go only to the shadow bank.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - requests
     - outcome
     - RTL
     - checked by
   * - a swap on a sample's accepting edge
     - The sample uses the bank active before the edge and the next
       sample the new one. No sample mixes banks.
     - ``sic_array``
     - ``capture`` (swaps at every slot offset), cancel path unit bench
   * - a shadow write while a sample reads
     - A write reaches a sample only when it lands within six edges after
       a swap that made the sample's bank the shadow. A register swap and
       a register write are at least nine core cycles apart, the refit
       writes only before its swap, and ``BUSY`` refuses a register shadow
       write for eight core cycles after a refit's swap edge, so none can.
       No sample mixes banks.
     - ``sic_array``, ``sic_coefficient_banks``, ``sic_refit``
     - ``bank_settling`` (a write of term 5, which a sample reads last,
       one to nine cycles after the swap edge, and the sample accepted on
       the swap edge against the old bank). The cancel path unit bench
       keeps its writes eight cycles clear of swaps.
   * - a shadow write and a swap on one edge
     - The write lands in the bank that becomes active. At the top level
       they cannot meet, for the reasons in the row above.
     - ``sic_coefficient_banks``
     - cancel path unit bench
   * - a refit write and a register write in one cycle
     - Cannot meet. The refit writes only while busy, and a register
       write lands one cycle after a busy test that passed. If they did,
       the refit's write would be taken.
     - ``sic_top``, ``sic_register_file``
     - cannot be driven from the ports
   * - reads of the banks by the cancel path, the refit and the register
       port in one cycle
     - Order free. Each has its own read multiplexer.
     - ``sic_coefficient_banks``
     - cancel path unit bench (both read ports every cycle)

Streams and capture
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - requests
     - outcome
     - RTL
     - checked by
   * - a new cancellation sample while one waits
     - With ``cancel_tready`` high on that edge, the waiting sample
       transfers and the new one is presented in the next cycle. With it
       low, the new one is discarded.
     - ``sic_output_stage``
     - ``stalls``, cancel path unit bench
   * - a ``TERM_MASK`` write on a sample's accepting edge
     - The sample uses the old mask and the next sample the new one.
     - ``sic_input_stage``, ``sic_array``
     - cancel path unit bench. ``partial`` accepts either mask.
   * - several residual samples in one window
     - The first is paired with the transmit sample. The others, and
       every residual outside a window, are accepted and dropped.
     - ``sic_capture``
     - ``capture`` (stray residuals), refit unit bench
   * - a window closing empty on the edge that accepts a transmit sample
     - A window closes on its last edge, E + ``LOOP_DELAY`` + 7, and an
       empty one restarts the capture at index 0 on that edge. The sample
       accepted on that edge is not captured, and the next one is sample
       0. The restart drops the windows still pending, so the samples
       captured before it neither take a residual nor restart the capture
       again. ``STATUS.RESTART`` is set two edges later.
     - ``sic_capture``
     - refit unit bench (case ``k16_same_edge``)
   * - a capture write and a term generator read of a capture SRAM in one
       cycle
     - The write wins and the read is retried in the next cycle.
     - ``sic_capture``
     - refit unit bench (Gram words against its reference)
   * - the Gram unit and the solver on the Gram SRAM and the lane
     - Cannot meet. The Gram unit owns both until its done, then the
       solver until its done. Within the Gram phase the SRAM reads on
       even cycles and writes on odd ones.
     - ``sic_gram``, ``sic_refit``
     - refit unit bench (no Gram read and write in one cycle)

Reset
-----

Both resets are active low, may change at any time and must be held
low for at least 24 ns with both clocks running. What each reset alone
does is specified in the canceller specification, section Clocks and
resets. Seen at the ports:

====================  =====================================  ============================
port                  core reset                             fabric reset
====================  =====================================  ============================
``tx_tready``         low                                    unaffected
``rx_tready``         low                                    unaffected
``cancel_tvalid``     low, samples in flight lost            unaffected
``dl_out_*``          unaffected, two cycles behind          unaffected
``hreadyout``         accesses end with ERROR                high unless an ERROR is
                                                             being answered
``irq``               low (status cleared)                   low
====================  =====================================  ============================

The ports change only on a clock edge of their own domain, two or three
edges after the reset input falls or rises.

.. list-table::
   :header-rows: 1
   :widths: 24 40 16 20

   * - requests
     - outcome
     - RTL
     - checked by
   * - a stream handshake as the synchronized core reset asserts
     - Ready and valid are low in every cycle in which the synchronized
       reset is high, so no handshake completes at the end of such a
       cycle. A handshake on the edge that raises it, or on an earlier
       one, is a transfer. Transmit samples whose cancellation has not
       been presented by then are lost.
     - ``sic_input_stage``, ``sic_capture``, ``sic_output_stage``
     - ``reset_core``, ``reset_both`` (every cycle)
   * - a transfer addressed while the slave is in reset or the fabric copy
       of the core reset is active, including the cycles after the input
       rises while the synchronizer still holds it
     - Two-cycle ERROR with no effect.
     - ``sic_ahb_slave``
     - ``reset_fabric``, ``reset_core``, register port unit bench
   * - a core reset while an access waits for the core
     - ERROR. Whatever the core performed is cleared by the reset.
     - ``sic_ahb_slave``
     - ``reset_core`` (swept over one write and one read)
   * - a fabric reset while an access waits for the core
     - ERROR. The core may already have performed it, so a write leaves
       either the old or the new value. An access that ends with OKAY was
       performed.
     - ``sic_ahb_slave``, ``sic_bridge_core``
     - ``reset_fabric`` (swept over one write), register port unit bench
   * - a request still high when a reset of either domain ends
     - The core ignores it until it has fallen once.
     - ``sic_bridge_core``
     - register port unit bench (stale request)
   * - an access or a stream transfer in the first cycle after a reset
     - Served normally. ``tx_tready`` and ``rx_tready`` are high in that
       cycle.
     - ``sic_input_stage``, ``sic_ahb_slave``
     - ``reset_core``, ``reset_fabric``, ``reset_both``, register port
       unit bench
   * - a fabric reset while ``irq`` is high
     - ``irq`` is low during the reset and rises again after it if its
       ``STATUS`` bit is still set and enabled. The registers keep their
       values.
     - ``sic_bridge_fabric``
     - ``reset_fabric``
