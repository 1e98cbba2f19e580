Fiesolen-SIC interface specification
====================================

This note gives what is seen at the ports and registers of ``sic_top``,
fully enough to verify the block from it. The arithmetic and the refit
algorithm are in the Fiesolen-SIC canceller specification.

Ports
-----

Samples are two's complement with I in bits 15:0 and Q in bits 31:16.

=====================  ====  =====  ===========  ========================================
port                   dir   width  clock        function
=====================  ====  =====  ===========  ========================================
``core_clk``           in    1                   core clock, 1.0 GHz
``fabric_clk``         in    1                   fabric clock, 250 MHz, asynchronous
``core_rst_n``         in    1      async        core reset, active low
``fabric_rst_n``       in    1      async        fabric reset, active low
``tx_tdata``           in    32     core_clk     transmit sample
``tx_tvalid``          in    1      core_clk     transmit sample valid
``tx_tready``          out   1      core_clk     transmit sample accepted
``rx_tdata``           in    32     core_clk     receive residual sample
``rx_tvalid``          in    1      core_clk     residual valid
``rx_tready``          out   1      core_clk     residual accepted, high out of reset
``cancel_tdata``       out   32     core_clk     cancellation sample
``cancel_tvalid``      out   1      core_clk     cancellation sample valid
``cancel_tready``      in    1      core_clk     combiner accepts
``dl_in_data``         in    256    core_clk     DFE downlink bus in
``dl_in_valid``        in    1      core_clk     DFE downlink valid in
``dl_out_data``        out   256    core_clk     bus out, two cycles later
``dl_out_valid``       out   1      core_clk     valid out, two cycles later
``hsel`` ...           in           fabric_clk   AHB-Lite slave inputs
``hrdata``             out   32     fabric_clk   read data
``hreadyout``          out   1      fabric_clk   slave ready
``hresp``              out   1      fabric_clk   0 OKAY, 1 ERROR
``irq``                out   1      fabric_clk   interrupt, level, active high
``scan_en``            in    1                   scan shift enable, 0 in function
``scan_in``            in    16                  scan chain inputs
``scan_out``           out   16                  scan chain outputs
=====================  ====  =====  ===========  ========================================

The AHB-Lite inputs are ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
``hwdata[31:0]`` and ``hready``.

Streams
-------

``tx_``, ``rx_`` and ``cancel_`` follow AXI4-Stream. A transfer happens
on a rising edge of ``core_clk`` with valid and ready both high.

- ``tx_tready`` is high when the slot timer is idle and the core is out
  of reset. After a transfer it is low for seven cycles, so transfers
  are at least eight cycles apart. With ``tx_tvalid`` held high, the gap
  between accepted samples is exactly eight cycles.
- ``rx_tready`` is high whenever the core is out of reset. Residual
  samples are used only during a capture window and are otherwise
  dropped.
- Each accepted transmit sample gives exactly one cancellation sample,
  in order, unless it is discarded (below). With ``cancel_tready`` high
  the cancellation sample is presented a fixed number of cycles after
  the accepting edge, at most 24.
- Once ``cancel_tvalid`` is high, it and ``cancel_tdata`` hold until a
  transfer. If the next cancellation sample is ready while one waits,
  the newer one is discarded and counted in ``DISCARD_COUNT``, and
  ``STATUS.DISCARD`` is set.

DFE bus
-------

``dl_out_data`` and ``dl_out_valid`` equal ``dl_in_data`` and
``dl_in_valid`` of two ``core_clk`` edges earlier, in every cycle. The bus
has no ready, no reset and no masking, and keeps running during either
reset.

AHB-Lite slave
--------------

The slave supports 32-bit accesses to word-aligned addresses. Every
access waits for the core (``hreadyout`` low) while it crosses the
bridge, and ends with OKAY or with the two-cycle ERROR response (first
cycle ``hreadyout`` low and ``hresp`` high, second cycle both high).

- IDLE and BUSY transfers get a zero-wait OKAY.
- NONSEQ and SEQ transfers are handled alike. ``hburst`` and ``hprot``
  are ignored.
- ``hsize`` other than word, a misaligned address, or an address that is
  not in the register map ends with ERROR, and a write then has no
  effect.
- A transfer addressed while the slave is in reset, or while the fabric
  copy of the core reset is active, ends with ERROR and has no effect.
  This includes the cycles after ``fabric_rst_n`` rises while the
  synchronizer still holds the slave in reset.
- ``hreadyout`` is high whenever no transfer is pending, in reset too.
- Read data is valid in the cycle in which ``hreadyout`` is high with
  OKAY. Reserved bits read as zero and ignore writes.

Register map
------------

====== =================== ====== ============ ============================================
offset name                access reset        fields
====== =================== ====== ============ ============================================
0x000  ``ID``              RO     see fields   [31:8] 0x51C0_00, [7:0] ``TERMS``
0x004  ``CTRL``            RW     0            [0] START (write 1 starts a refit, reads 0),
                                               [1] CONTINUOUS, [2] SWAP (write 1 swaps,
                                               reads 0)
0x008  ``STATUS``          RO/W1C 0            [0] BUSY (RO), [1] DONE, [2] RESTART,
                                               [3] DISCARD, [4] BREAKDOWN
0x00C  ``IRQ_ENABLE``      RW     0            [4:1] enables for STATUS[4:1]
0x010  ``TERM_MASK``       RW     all ones     [TERMS-1:0] term enables
0x014  ``LOOP_DELAY``      RW     0            [7:0] loop delay in core cycles, less four
0x018  ``ITERATIONS``      RW     16           [4:0] CG iterations a refit
0x01C  ``DISCARD_COUNT``   RO/W   0            [15:0] discarded cancellation samples,
                                               saturating; any write clears it
0x020  ``REFIT_COUNT``     RO     0            [15:0] completed refits, wrapping
0x024  ``SOLVE_INFO``      RO     0            [5:0] last block shift ``s``, [12:8]
                                               iterations applied in the last solve
0x100  ``ACTIVE_I[t]``     RO     0            at 0x100 + 8t, [17:0] active coefficient I,
                                               sign-extended to 32 bits
0x104  ``ACTIVE_Q[t]``     RO     0            at 0x104 + 8t, Q part
0x200  ``SHADOW_I[t]``     RW     0            at 0x200 + 8t, [17:0] shadow coefficient I,
                                               read sign-extended
0x204  ``SHADOW_Q[t]``     RW     0            at 0x204 + 8t, Q part
====== =================== ====== ============ ============================================

``t`` runs from 0 to ``TERMS - 1``. Coefficient addresses beyond
``TERMS`` are not in the map.

Register behaviour
~~~~~~~~~~~~~~~~~~

- ``STATUS`` bits 4:1 are sticky. Writing 1 clears a bit. If the event
  and the clearing write fall in the same core cycle, the bit stays set.
- ``irq`` is high while any bit of ``STATUS[4:1] & IRQ_ENABLE[4:1]`` is
  high, a few fabric cycles after the core sets it. It needs no bus
  traffic.
- ``CTRL.START`` while a refit is busy is ignored. ``CTRL.CONTINUOUS``
  starts a refit after each swap, and the first one at once if no refit
  is busy. Clearing it lets the running refit finish.
- ``CTRL.SWAP`` exchanges the banks at once. Samples already accepted
  keep the bank that they were accepted with. A write with SWAP set while
  a refit is busy ends with ERROR and changes nothing.
- A write to ``SHADOW_I`` or ``SHADOW_Q`` while a refit is busy ends with
  ERROR and changes nothing, since the refit owns the shadow bank until
  it swaps.
- ``TERM_MASK`` changes apply from the next accepted transmit sample. A
  refit uses the mask, ``LOOP_DELAY`` and ``ITERATIONS`` that it sampled
  at its start.
- ``DISCARD_COUNT`` and a discard in the same core cycle: the write wins
  and the count reads 0.
- A refit that reaches its swap sets ``STATUS.DONE``, increments
  ``REFIT_COUNT`` and updates ``SOLVE_INFO``. ``STATUS.BREAKDOWN`` is set
  when fewer than ``ITERATIONS`` iterations were applied, which includes
  a solve that converged under the floor early.
- ``STATUS.RESTART`` is set when a capture window closes without a
  residual sample.

Timing of a refit
~~~~~~~~~~~~~~~~~

A refit starts in the core a few cycles after the write to ``CTRL``
completes on the bus. The capture takes the first transmit sample
accepted at least two core cycles after that. A testbench that needs to
know the first captured sample holds ``tx_tvalid`` low from before the
write until at least 40 core cycles after it completes.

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
``cancel_tvalid``     low, waiting sample dropped            unaffected
``dl_out_*``          unaffected, two cycles behind          unaffected
``hreadyout``         accesses end with ERROR                high unless an ERROR is
                                                             being answered
``irq``               low (status cleared)                   low
====================  =====================================  ============================

The ports change only on a clock edge of their own domain, a few
cycles after the reset input falls or rises.
