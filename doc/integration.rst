Integration notes
=================

``sic_top`` is one flat hard block. The SoC places four of them, one for
each receive chain, each between its chain's DFE output, its receive
combiner and the AHB-Lite fabric. These notes give what chip integration
needs beyond the interface specification. Figures come from run 14 (RTL
of commit 0220ecc, flow of commit 32db386, final database ``6_final.odb``
from the ECO stage with fill) unless a row names another run. Release
1.3's clean run (run 15, commit edaa087) rebuilt that database, its GDS,
netlist, SPEF and views byte for byte. Release 1.1
(run 12, commit 247cbcf) and run 13 had larger outlines with the same pin
order.

Outline and pins
----------------

The die is 209.952 x 131.220 um (27,550 um2), landscape at 1:1.6. The four
SRAMs line the north edge, and the DFE bus crosses the middle from west to
east. Every pin stands wholly inside the die on a track of its layer.

==========================================  ======  ======  ==============================
interface                                   edge    layer   place
==========================================  ======  ======  ==============================
``tx_*``                                    west    M4      below the bus band, in order
``dl_in_*``                                 west    M6      bus band, 0.128 um pitch
``cancel_*``                                east    M4      below the bus band, in order
``dl_out_*``                                east    M6      at the heights of ``dl_in_*``
``rx_*``                                    north   M5      between the capture SRAMs
                                                            and the CG SRAM
AHB-Lite, ``irq``                           south   M5      within 32 um of the centre
``core_clk``, ``fabric_clk``, resets,       south   M5      within 3 um of the centre
``scan_en``
``scan_in[i]``, ``scan_out[i]``             south   M5      under the chain's column
``VDD``, ``VSS``                            top     M9      10 straps each, 1.6 um wide,
                                                            21.6 um pitch, full height
==========================================  ======  ======  ==============================

The ``dl_in_*`` and ``dl_out_*`` bits of one index sit at the same height,
so four blocks side by side chain the bus in straight M6 runs.

Placement of four instances
---------------------------

- The blocks may abut east to west, and the DFE bus then passes straight
  through. North to south, leave a channel for the ``rx_*`` pins on the
  north edge and the AHB-Lite pins on the south edge.
- Mirroring about the vertical axis swaps the bus edges, so the bus of a
  mirrored copy enters from the east. Mirrored copies must sit on the
  same M5 and M6 track offsets.
- The LEF blocks M1 to M7 over the whole block and M8 where the block's
  own straps run. The SoC grid connects on the M9 straps and may cross
  the block on M8 between the block's M8 straps only.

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
  registers, so the SoC balances its tree to the block's pin and the
  Liberty models carry the block's insertion delay.

The insertion delay runs from the rising edge at the clock pin to the flop
and SRAM clock pins. We read it at each corner on run 14's ``6_final.odb``
with its extracted parasitics (``make clock-insertion``), and it equals the
clock tree paths that the Liberty models carry. The clock gates' own pins
are not sinks.

=================  ============  ============  ============
clock              SS (ps)       TT (ps)       FF (ps)
=================  ============  ============  ============
``core_clk``       427 to 487    316 to 363    253 to 292
``fabric_clk``     124 to 136    91 to 102     73 to 83
=================  ============  ============  ============

Like the models' clock tree paths, these figures leave out the block's
5% derates, which widen each end of the range by about 20 to 25 ps at SS.
The spread of ``core_clk`` is 61 ps at SS, 47 ps at TT and 40 ps at FF,
and sign-off reads 43.1 ps of skew between timed pairs at SS. The
earliest sink is a MAC lane flop and the latest the transmit capture
SRAM's clock at every corner. Each SRAM clock pin has a buffer of its own
beside it, and ``core_clk`` has a root buffer beside its pin.

Resets
------

- ``core_rst_n`` and ``fabric_rst_n`` are active low, may be asserted and
  released at any time, and must be held low for at least 24 ns.
- Either reset can be applied alone. A core reset stops the streams and
  clears the coefficients, and the DFE bus keeps running. A fabric reset
  stops only the bus slave, and the canceller keeps cancelling.
- No sequencing between the two resets is needed.

Port budgets
------------

Each interface's external delay is the neighbour's share of the cycle,
and the locked limits and the ``func`` constraints apply it as the ports'
input and output delays. It is measured from the mean clock arrival at
the block's port registers. An input must be at the block's pin within the
neighbour's share after that arrival. An output leaves the pin within the
block's share, and the neighbour must take it to its capture within its
own share before the next arrival. The block was closed on the rest of
the cycle less its setup uncertainty, 30 ps on ``core_clk`` and 120 ps on
``fabric_clk``.

===================================  =========  ===============  ============
ports                                direction  neighbour's      block's
                                                share            share
===================================  =========  ===============  ============
``tx_tdata``, ``tx_tvalid``          in         400 ps           570 ps
``tx_tready``                        out        400 ps           570 ps
``cancel_tdata``, ``cancel_tvalid``  out        450 ps           520 ps
``cancel_tready``                    in         450 ps           520 ps
``rx_tdata``, ``rx_tvalid``          in         500 ps           470 ps
``rx_tready``                        out        500 ps           470 ps
``dl_in_*``                          in         400 ps           570 ps
``dl_out_*``                         out        400 ps           570 ps
AHB-Lite inputs                      in         1.8 ns           2.08 ns
AHB-Lite outputs, ``irq``            out        1.8 ns           2.08 ns
===================================  =========  ===============  ============

The minimum delays are zero, so an input must not change before the mean
clock arrival at the port registers, and the block's outputs do not
change before it.

The two DFE bus stages inside the block belong to the DFE: they are its
pipeline, free-running with no reset, masking or clock gate, and the
block's own logic does not read them.

Streams and the DFE bus
-----------------------

- ``tx_`` is accepted at most once in eight cycles, so the DFE at
  122.88 Msps waits at most one cycle for ``tx_tready``.
- ``cancel_`` reaches the combiner 14 cycles after the transmit sample
  was accepted (budget 24), as measured by the testbench's workload run.
- ``rx_tready`` is high out of reset, so the residual source never
  stalls.
- ``dl_out_*`` is ``dl_in_*`` two ``core_clk`` edges later, in every cycle.

Software
--------

A typical start-up after reset:

#. Write the coefficients into ``SHADOW_I`` and ``SHADOW_Q`` and set
   ``CTRL.SWAP``.
#. Write ``TERM_MASK``, ``LOOP_DELAY`` (measured loop delay in core
   cycles, less four) and ``ITERATIONS``.
#. Set ``IRQ_ENABLE.DONE`` and ``CTRL.CONTINUOUS``, or start single refits
   with ``CTRL.START`` and wait for ``irq``.

An access to the core has a data phase of 6 fabric cycles for a read and
7 for a write. A read addressed in the last data-phase cycle of an access
that the core answered with OKAY takes one more, and so does a write that
the core refuses with ERROR. A refit of 16 terms that applies all 16
iterations takes 43,466 core cycles by the cycle model's budget for 256
samples (``make model``), about 43 us.

Write the shadow bank only after reading ``STATUS.BUSY`` low. ``BUSY``
stays high for eight core cycles after a refit's swap and refuses shadow
writes and ``SWAP`` with ERROR meanwhile, so a write cannot reach the
sample that still reads the old bank (interface specification,
coefficient banks).

Power and supplies
------------------

The supply is one 0.7 V rail pair, ``VDD`` and ``VSS``, on the M9 straps.
Power per instance at TT with the bench's activity, standard cells only,
with the bus stage flops and their clock cells left out:

==================  ============  ======================================
state               power         ratio to full load
==================  ============  ======================================
full load           35.74 mW      100%
partial load        17.84 mW      49.9% (limit 60%)
idle                2.74 mW       7.7% (limit 15%)
SRAMs               15 mW         from the locked limits (3, 3, 6, 3 mW)
==================  ============  ======================================

The figures are ``make power-ratios`` on run 14's final database with
extracted parasitics and the bench's activity. Full load is the
``workload`` run from 1,265 to 46,102 ns (16 terms, continuous refit),
partial load the ``partial`` run from 3,832 to 9,832 ns (12 terms, refit
paused) and idle the ``idle`` run from 2,787 to 7,632 ns (transmit
stopped, refit paused). At full load 20.17 mW is internal, 15.51 mW
switching and 0.06 mW leakage.

==================  ==========  ==========  ==========
unit (mW)           full load   partial     idle
==================  ==========  ==========  ==========
cancel path         15.15       13.17       0.28
refit engine        12.95       0.14        0.14
register port       0.07        0.07        0.09
clock tree          6.11        3.12        0.95
port buffers        1.45        1.34        1.29
==================  ==========  ==========  ==========

Of the refit engine, the MAC lane takes 7.61 mW and the term generator
2.54 mW. The DFE bus's port and hold buffers, which stay counted, take
1.16 mW in every state. With the bus stages (2.02 mW) and the SRAMs at
their locked powers, one block draws 52.8 mW at full load, and the SoC's
four blocks 211.0 mW. The spare cells count among the other cells of the
power report. The static IR drop budget
inside the block is 3% a rail with the SRAMs at the locked powers. Fed
from all its M9 straps, the block drops 2.16% (15.1 mV) on its worst rail
at the sign-off workload (run 14). The block takes that share of the
SoC's drop budget, so the SoC grid must deliver the supply to the straps
within the rest.

Hand-off views
--------------

``make views`` writes them from the final database, and
``make views-check`` reads them as an integrator would.

==================  =========================================================
view                notes
==================  =========================================================
GDS                 the kit's layer map; the four SRAM cells are empty, since
                    the platform ships no layout for them
LEF                 ``views/sic_top.lef``, committed
Liberty             ``views/sic_top_{SS,TT,FF}.lib`` (late) and
                    ``views/sic_top_{SS,TT,FF}_early.lib`` (early), both
                    models of a corner from one OpenROAD session, from the
                    func SDC without ``set_driving_cell`` and ``set_load``
netlist             ``6_final.v``, the same text from any checkout
SPEF                one extraction serves all corners, since the kit gives one
                    set of RC rules
SDC                 ``views/sic_top.func.sdc`` and ``views/sic_top.shift.sdc``
==================  =========================================================

- Read the late model for setup and the early model for hold. The late
  one gives the longest clock to output, the early one the shortest, each
  with the block's derates (5% on cells and nets, 10% on the SRAMs) on its
  side. Both carry the same setup and hold values, derated the worst way.
  Do not derate the block's arcs again.
- The clock-to-output tables are timed with the load on the block's pin,
  so they hold the block's wire from each output buffer to its pin. The
  output pins declare no capacitance of their own.
- The clock tree paths are the insertion delay without derates, as in
  Clocks above.
- The arcs are timed at ideal edges at the ports. With the slowest edge of
  a ``BUFx4_ASAP7_75t_R`` at the heaviest input pin (80 ps at SS), setup
  rises by up to 27.3 ps, and hold and the late clock to output by up to
  21.6 ps (``views/README.rst`` gives all corners).

On run 14's final database, ``views-check`` finds LEF and
Liberty agreeing on every pin, direction and bus width, and both models'
setup, hold and clock-to-output arcs within 0.2 ps of the block's derated
timing at every corner, over all 343 outputs and 29 sampled inputs
(bound 5 ps). ``views-check-broken`` shows the check failing on a flipped
pin, on a 50 ps shift of a long and of a short clock-to-output arc, and on
setup and hold values 50 ps short.

Spare cells and metal-only changes
----------------------------------

The block carries groups of spare cells for a functional change in the
metal layers only, 103 groups of 17 cells on run 14's outline.
``views/sic_top.spares.csv`` lists every spare by instance, master,
origin and group, and the floorplan notes give the mix and the grid. The
grid holds every standard cell within 15 um (Manhattan, centre to centre)
of a group's flop, and ``make spare-cells`` measures it: 13.39 um at most
on run 14's final database.

========================  =====  ============================================
master                    group  use
========================  =====  ============================================
``SDFHx1_ASAP7_75t_L``    1      register on a ``core_clk`` or ``fabric_clk``
                                 leaf
``INVx1_ASAP7_75t_R``     3      logic, one for the flop's polarity or Q
``BUFx2_ASAP7_75t_R``     2      buffering, hold delay
``NAND2x1_ASAP7_75t_R``   2      logic
``NOR2x1_ASAP7_75t_R``    1      logic
``AOI21x1_ASAP7_75t_R``   2      logic
``AOI22x1_ASAP7_75t_R``   1      logic
``OAI21x1_ASAP7_75t_R``   1      logic
``OAI22x1_ASAP7_75t_R``   1      logic
``XNOR2x1_ASAP7_75t_R``   1      logic
``TIELOx1_ASAP7_75t_R``   2      hold every spare input of the group low
========================  =====  ============================================

A change uses the spares so:

- Take the gates from the groups nearest to the logic that changes.
  A spare's name says its group (``spare_g041_nand2_1``).
- Lift dont_touch from each spare used and from its tie net. odb refuses
  to reconnect either while it is set (ODB-0372).
- Cut the used inputs from the group's tie net, and connect inputs and
  output to the changed nets. Inputs left unused stay on the tie.
- A spare flop takes ``CLK`` from the nearest clock leaf net of its
  domain, and ``D`` from the new logic. Left off the chains, ``SE`` and
  ``SI`` stay tied low. Put on a chain, ``SE`` goes to ``scan_en``,
  ``SI`` to the previous flop's ``QN``, and the group's spare inverter
  follows ``QN``, so the rest of the chain keeps its polarity.
- Route in metal only: start an incremental global route, destroy the
  wires of every net whose pins changed, end the incremental route, and
  route those nets in detail.

What must not change:

- No cell moves, is added or resized. Spares are FIRM from the detail
  placement stage on, and the ECO stage's own locking leaves them.
- The spares keep their masters. A threshold voltage or drive change
  is a base-layer change.

Spare gates, ties and tie nets carry dont_touch, so repair, resizing and
buffering in every later stage leave them as placed. Spare flops carry
none, since the tree builder stops on a dont_touch flop (ODB-0370).
Their clock, data and scan pins are tied, so no clock tree, chain or
timing path reaches them, and ``make spare-cells`` fails if one is
resized or moved.

After a change, ``make spare-cells`` fails on the spares that were used,
since their inputs leave the tie and their outputs are loaded. The check
has no list of used spares yet, so those failures are read by hand.

Known limits
------------

- Sign-off passes on run 14's recording run, which these views come
  from. No clean run of it has been made, release 1.2's clean run failed
  on the views it rebuilt, and release 1.1 (run 12) remains the
  signed-off release. One of the project's own budgets is missed and
  stands in the README and ``signoff/pending``: core_clk skew (43.1 ps at
  SS against 42 ps), which hold repair covers.
- The SRAM views are typical only, so their timing carries a 10% derate,
  and power that includes them is an estimate.
- The setup and hold values are scalars and the clock-to-output tables
  follow the load only, all at ideal port edges. At the slowest driver
  edge the port budgets allow, the block moves up to 27.3 ps from them at
  SS (``views/README.rst``), and the SoC timing must allow for it.
- The block holds 1.75 times the planned cells (87,660 placed), so its
  area and power are those of the full-size design, not of the plan.
