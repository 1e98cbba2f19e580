Run 14: the tree stage at run 13's causes
=========================================

Run 13 signed off, but its tree stage left four findings: hold cells on
the term generator's history, hold cells on the bus inputs, a clock pin at
57.6 ps of slew at SS and 58.8 ps of core_clk skew. This note takes each
to its cause in the tree stage and measures the fixes on run 13's
placement. It is a draft for run 14, whose placement will differ.

Runs
----

Every run restarts the tree stage from run 13's ``1_synth.v`` and
``3_3_detail_place.odb`` at two threads, each from a copy of its own
checkout, so that no run reads a script edited while it ran.

=======  ========================================  ========================================
run      flow                                      database
=======  ========================================  ========================================
before   commit 1da5c85, the flow of run 13        ``4_1_cts.odb`` of ``build_base``, byte
                                                   for byte as run 13's
trial 1  nested branches held to the common mean,  ``4_1_cts.odb`` of ``build_trial1``
         and the gate buffer
trial 3  commit 7836348                            ``4_1_cts.odb`` and
                                                   ``5_1_global_route.odb`` of
                                                   ``build_trial3``
=======  ========================================  ========================================

Trial 3 ran the flow scripts of commit 7836348 before one comment in
``flow/clock_balance.tcl`` was reworded. Trial 2, held to the branch
above without the split change, was stopped after eight minutes.

Figures come from ``make hold-classes`` with ``FINAL_SPEF=estimate`` (FF,
both modes, the tree stage's estimates), ``make tree-figures`` (each
corner in a session of its own, same estimates) and the stage's log.
Arrivals are midway between early and late, as the port budgets count
them.

History branch
--------------

The term generator's history gate (``u_history_clock_gate``) is clocked
from the lane gate's branch. Its 864 slot flops and 64 residual flops load
from 640 staging flops on the lane branch, most of them directly.

- The builder takes the history gate for a macro sink of ``lane_clk`` and
  hangs it two ``BUFx12`` below the lane gate. Below the gate it built an
  H-tree of 116 clusters, four levels deep, where run 12's log shows
  110 clusters and three levels.
- The branch balance traced each gate to the clock port through buffers
  only. A gate behind another gate was therefore no branch, and its flops
  were no part of the lane branch either, so nothing measured or moved it.
- The capture side (history flops) thus ended after the launch side
  (staging flops) on direct flop to flop paths, and hold repair buffered
  621 of those endpoints.

The fix, in ``flow/clock_balance.tcl``:

- A gate clocked from another gate's branch is a branch of its own, held
  to the mean of the branch above it, whose flops launch into its own.
- It waits while the gate above it acts in the same round.
- A tree buffer that a move leaves without loads is removed at once.

In trial 3 the history gate waited three rounds for the lane gate, then
moved up one level, 23.9 ps earlier.

History branch against the registers that launch into it (medians,
``make tree-figures``), and the hold cells that ``make hold-classes``
traces to the term generator:

======  ==========================  ==========================
corner  before                      trial 3
======  ==========================  ==========================
SS      +11.7 ps                    -9.8 ps
TT      +9.2 ps                     -7.2 ps
FF      +8.2 ps                     -4.9 ps
======  ==========================  ==========================

- Before, the history branch stood +10.5 to +22.9 ps from the mean at SS
  and held the latest flop of the tree. In trial 3 it stands -15.0 to
  -2.6 ps.
- Hold cells on the term generator's own paths: 638 on 621 endpoints
  (median skew 10.5 ps at FF) before, none in trials 1 and 3.

Bus inputs
----------

Run 13's note read the bus stage 1 flops as clocked about 35 ps after the
mean arrival that the input delays count from. They are not late. On the
``before`` database, midway between early and late:

======  ======================  ======================
corner  bus stage 1 less mean   bus stage 2 less mean
======  ======================  ======================
SS      -22.5 to -5.5 ps        -26.3 to -4.3 ps
TT      -15.6 to -3.3 ps        -17.7 to -1.8 ps
FF      -10.8 to -0.2 ps        -12.1 to +0.3 ps
======  ======================  ======================

The skew that ``make hold-classes`` gives a port path is the capture
flop's late arrival less the reference register's early arrival. On the
tightest path into ``u_bus/stage1_data[17]`` at FF the reference register
(``u_refit/u_capture/delay_line[116]``, the one nearest the mean) is
clocked at 261.3 ps early and the bus flop at 290.8 ps late, 29.5 ps
apart. Midway they stand at 275.1 and 277.0 ps, 1.9 ps apart. The other
27.6 ps are the 5% early and late derates on some 276 ps of insertion,
and the two clock paths part right after the root buffer, so pessimism
removal gives nothing back.

To take those hold cells away by the clock, stage 1 would have to be
clocked about 30 ps before the reference at FF and about 50 ps at SS. We
did not do that:

- Stage 1 feeds stage 2 from QN to D with no logic between, so the hold
  cells would move onto those 257 paths, unless stage 2 moved as well.
- Stage 2 drives the bus outputs, whose minimum output delay of 0 counts
  from the same mean. Moved early, their hold would then need the cells.
- Sign-off already reads bus stage 2 as the port register farthest from
  the mean, 33.8 ps early at SS in run 13, against 50 ps. Stage 1 at 50
  ps early would stand at the limit.

The 518 hold cells on the bus inputs (257 endpoints) therefore stay.
Fewer would need less insertion delay, since the derate part grows with
it.

Trial 3 did not hold stage 1 to this. Its stage 1 flops spread from -15.1
to +9.7 ps around the mean at SS (median -3.8 ps) and from -8.0 to +10.5
ps at FF, since the ungated branch moved with the balance, and 510 hold
cells stood on the bus inputs.

Clock slew
----------

The tree stage repairs clock pins to the 60 ps limit over 1.16, 51.7 ps
at SS on its estimates. In run 13 the lane gate, at ``ICGx5``, drove the
history gate's ``BUFx12`` 55 um away, and ``clkbuf_0_u_refit/lane_clk/A``
ended at 53.8 ps. The repair grows a gate but cannot split one, so it left
the pin over its target, and sign-off's extraction read 57.6 ps.

- A gate at ``ICGx5`` with a pin still over the target now hands its loads
  to a ``BUFx12`` beside it (``clock_gate_buffer_1``). That pin fell to
  32.1 ps.
- In trial 1 the new balance left other gates on the delay chain nets,
  and five splits ran up the chain. Each moved the split driver to the
  centroid of the loads that it kept, which stretched its own input net,
  and ``delaybuf_4_core_clk/A`` ended at 60.9 ps. A split now leaves the
  original driver where it stands and places only the twin.

Worst clock pin at each corner, the tree stage's estimate, each corner
in a session of its own:

======  ======================  ======================  ======================
corner  before                  trial 1                 trial 3
======  ======================  ======================  ======================
SS      53.8 ps, lane gate      60.9 ps, delay chain    48.7 ps, output gate
TT      41.1 ps                 52.5 ps                 40.9 ps
FF      38.1 ps                 49.1 ps                 37.8 ps
======  ======================  ======================  ======================

``make clock-slew-error`` on run 13's tree stage against its final
extraction gave, over 1,391 clock nets, errors of -7.0 to +10.1 ps at the
worst pin of each net, and ratios up to 1.151 for nets estimated at 30 ps
or more and 1.070 at 40 ps or more. The ``CLOCK_SLEW_ESTIMATE_ERROR`` of
0.16, from run 11's 1.154, still covers that, so the target stays. A pin
at the target would extract at 55.3 ps by run 13's ratio and 59.7 ps by
run 11's. A pin estimated under 40 ps ends under 56.6 ps with the
largest error yet seen, +16.6 ps on a bank word leaf in run 12.

Skew
----

Sign-off reads core_clk skew between timed pairs on the final layout,
which the tree stage cannot. Two figures of the tree stage bound it from
below: the spread of arrival over every flop, and the largest arrival
difference on any flop endpoint's worst setup path.

======  ===================  ===================  ===================  ===================
corner  flop spread before   flop spread trial 3  worst pair before    worst pair trial 3
======  ===================  ===================  ===================  ===================
SS      49.3 ps              39.2 ps              +28.6 ps             -26.7 ps
TT      32.0 ps              29.7 ps              +21.2 ps             -22.0 ps
FF      22.7 ps              26.5 ps              -18.6 ps             -21.6 ps
======  ===================  ===================  ===================  ===================

- At SS, where the budget stands, the spread fell by 10.1 ps. Before, the
  latest flop was a history slot (+22.9 ps) and the earliest a bus stage
  2 flop (-26.3 ps). In trial 3 they are a MAC 1 product flop (-20.1 ps)
  and ``u_refit/block_shift[0]`` (+19.1 ps).
- At FF the spread grew by 3.8 ps, with the history flops now the
  earliest (-11.2 ps).
- The worst setup pair changed little at any corner.
- The branch means at the end of the balance lie from -16.1 to +14.9 ps
  around the weighted mean in trial 3, 44 branches, against -14.8 to
  +16.7 ps for 43 branches before.
- The mean arrival at SS fell from 467.9 to 453.4 ps.

So the history branch is the one tree change measured here to help skew,
at SS and TT. Whether sign-off's 58.8 ps falls with it needs a routed
run, and the row stays pending.

Hold cells
----------

Hold cells at the tree stage, from ``make hold-classes`` at FF on the
stage's estimates, by the class of the endpoint protected and, for
functional endpoints, by launching and capturing unit:

====================================  ===========  ===========  ===========
class or unit                         before       trial 1      trial 3
====================================  ===========  ===========  ===========
scan SI                               54           47           49
SRAM input                            555          551          551
functional D                          1,381        745          727
term generator to term generator      638          0            0
port to ``u_bus``                     518          518          510
port to ``u_refit/u_capture``         142          135          123
port to ``u_cancel/u_input``          29           43           45
port to ``u_registers/u_slave``       39           39           39
port to basis and array               8            9            9
``u_cancel/u_input`` to capture       6            0            0
``u_refit`` to ``u_refit/u_solver``   1            1            1
total                                 1,990        1,343        1,327
area (um2)                            145.1        97.9         96.7
====================================  ===========  ===========  ===========

- The stage inserted 532 hold buffers in ``shift`` and 1,458 in ``func``
  before, 496 and 831 in trial 3.
- The port inputs of ``u_cancel/u_input`` took 16 more.
- Stage log, before and trial 3: setup +4.6 and +4.6 ps at SS, hold +18.6
  and +13.3 ps at SS and +9.1 and +9.1 ps at FF, design area 13,736 and
  13,690 um2 with the SRAMs.

Global route
------------

Global route on the ``before`` database and on trial 3's, two threads,
the flow's global route stage unchanged:

==============================  ===================  ===================
figure                          before               trial 3
==============================  ===================  ===================
overflow                        0                    0
M2, M3 and M4 usage             55.2, 35.8, 35.2%    55.4, 35.8, 34.9%
wire length                     619,340 um           618,998 um
setup at SS, after repair       +4.96 ps             +4.89 ps
hold buffers added              18 shift, 30 func    49 shift, 10 func
setup at SS, end of stage       +5.0 ps              +0.6 ps
hold at SS and FF               +32.8, +10.1 ps      +29.0, +9.6 ps
design area with SRAMs          13,749 um2           13,707 um2
==============================  ===================  ===================

- Setup repair ended at +4.89 ps, and the hold repair after it, which
  the stage runs without a setup margin, took trial 3 to +0.6 ps. The
  worst path runs from ``u_refit/u_select_a_im/solver_owns`` to
  ``u_refit/u_lane/sum_2_im[30]``, the kind of pair that gave the tree
  stage's worst setup skew at FF (launch late, capture early).
- The 49 endpoints of the ``shift`` hold repair all had positive slack
  under the 10 ps margin, and the endpoints its log names are all bus
  stage 1 flops. Those flops now spread to +9.7 ps after the mean at SS,
  against -5.5 ps before.

Not done
--------

- The SRAM clock pins stand 19 to 27 ps after the mean at SS on the
  ``before`` database. Each SRAM buffer is a ``BUFx8`` beside its pin on
  the input net of the nearest flop's leaf buffer, and it takes about 47
  ps where that leaf buffer takes about 30 ps. That is a likely share of
  the 555 hold cells on SRAM inputs. We did not change it here.
- The bus input hold cells stay, as above.
- Sign-off's core_clk skew was not read: no trial went past global route.
  The tree stage's two skew figures are lower bounds of it.
- ``make tree-figures`` gives figures and has no verdict, so it has no
  broken copy. ``make hold-classes-broken`` was not run with
  ``FINAL_SPEF=estimate``.
- Trials ran at two threads a stage, and the committed settings run the
  tree stage at ``NUM_CORES``. At two threads the ``before`` run gave run
  13's database byte for byte.

Risks for run 14
----------------

- The history branch is held to the lane branch within 12 ps. One tree
  level is about 24 ps at SS, so on another placement it may end up to 12
  ps after the staging flops, where some hold cells return.
- A split twin now stands at the centroid of its loads while the original
  driver stays. On a spread net the twin's input wire is longer than
  before. Trial 3 split four drivers without a pin over the target.
- Spare flops whose clock pin is tied off are reached from no clock net,
  so the trunk move, the SRAM buffers, the branches and
  ``make tree-figures`` leave them out, and ``cts.tcl`` needs no guard.
  The tree builder stops on a flop marked ``dont_touch`` (ODB-0370), so
  the spare flops must stay free of it.
