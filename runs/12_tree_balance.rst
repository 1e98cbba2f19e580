Run 12: clock slew at its cause and a balance that does not overshoot
=====================================================================

Run 11 passed sign-off, but ``make clock-slew`` read 61.2 ps at SS on six
array bank word gates' clock pins against the SDC's 60 ps, and core_clk
skew read 63.1 ps at SS against the 42 ps budget of the floorplan notes.
Run 12 is the frozen RTL of commit ad51c59 with the tree stage of commit
d3324f2, restarted from run 11's placement. Synthesis and placement are
run 11's, since none of their inputs changed.

Clock slew
----------

The six pins hung on ``delaynet_28_core_clk``, a delay chain net driven by
a ``BUFx12`` onto which the branch balance had moved their gates. Two
causes lay in the tree stage:

- Its repair could only grow a driver, and a ``BUFx12`` cannot grow.
- Its target of 54 ps (0.9 of the limit) was set without a measure of
  the placement estimate's error. The estimate read these pins at 54.6
  ps and the final extraction at 61.2 ps.

``make clock-slew-error`` now gives that error for each clock net, from
the tree stage's estimate at SS (``4_1_cts.odb``, the tree stage's wire
settings) and the extraction that ``make clock-slew`` made of the final
database, at the worst pin of each net. On run 11, over 1,304 clock
nets, the error ran from -6.1 to +11.7 ps. Large errors belong to small
slews, and on the nets estimated at 40 ps or more the ratio reached
1.154::

    clock nets: 1304, error of the worst pin from -6.1 to +11.7 ps, ratio from 0.804 to 1.459
    nets estimated at 30 ps or more: 111, ratio up to 1.225
    nets estimated at 40 ps or more: 18, ratio up to 1.154
    nets estimated at 50 ps or more: 4, ratio up to 1.120

The fixes:

- The target is the limit over 1.16, 51.7 ps (``CLOCK_SLEW_ESTIMATE_ERROR``).
- A ``BUFx12`` still over the target splits its loads with a twin of the
  same size on its input net. The loads are cut in two halves along
  their wider spread, each driver stands at the centroid of its half, and
  the half with the next delay chain buffer stays on the original driver.
- The repair runs in passes until one changes nothing, and it reads a
  pin's slew again before it acts, since an earlier repair in the pass
  can have mended it. A first try without that reading split the
  ``core_clk`` root buffer on a stale figure.

In run 12 no driver had to split. After the balance, which still moved
some bank gates onto delay chain nets, no clock pin stood over the target
on its estimate, and the tree stage ends at 50.7 ps
(``clkbuf_0_u_refit/lane_clk/A``). The split ran only in a trial of the
tree stage on the same placement, where it parted two leaf drivers'
loads without an error. No finished run has a twin driver yet.

The ten worst clock nets at SS on the final extraction, with the tree
stage's estimate of the same pin (``make clock-slew-error``):

======================================  ========  =======  ======
run 11 net (worst pin)                  estimate  final    error
======================================  ========  =======  ======
``delaynet_28_core_clk`` (bank gate)    54.6      61.2     +6.6
``clknet_leaf_8_core_clk`` (bank gate)  51.4      54.1     +2.7
``clknet_3_2_0_core_clk_regs``          50.0      53.7     +3.7
``delaynet_6_core_clk`` (bank gate)     45.6      52.6     +7.0
``clknet_3_1_0_core_clk_regs``          46.5      49.4     +3.0
MAC 1 ``clknet_2_1_0`` leaf driver      48.1      46.8     -1.4
``u_refit/lane_clk``                    50.7      46.4     -4.3
solver ``clknet_3_5__leaf``             47.6      44.6     -3.0
``clknet_3_3_0_core_clk_regs``          44.9      44.1     -0.8
bank ``g_entry[3].word_a`` leaf         36.5      43.4     +6.9
======================================  ========  =======  ======

======================================  ========  =======  ======
run 12 net (worst pin)                  estimate  final    error
======================================  ========  =======  ======
``clknet_3_2_0_core_clk_regs``          50.0      53.5     +3.5
bank ``g_entry[3].word_a`` leaf         36.5      53.1     +16.6
``clknet_3_1_0_core_clk_regs``          46.5      50.0     +3.6
``u_refit/lane_clk``                    50.7      48.3     -2.4
MAC 1 ``clknet_2_1_0`` leaf driver      48.1      47.1     -1.0
output gate on ``delaynet_2_core_clk``  50.2      44.7     -5.4
``clknet_3_3_0_core_clk_regs``          44.9      44.4     -0.6
``delaynet_7_core_clk`` (bank gate)     41.8      44.0     +2.2
bank ``g_entry[2].word_a`` leaf         27.4      43.6     +16.2
bank ``g_entry[7].word_a`` leaf         40.0      42.8     +2.8
======================================  ========  =======  ======

Slews in ps at SS. On run 12 the nets estimated at 40 ps or more read
up to 1.077 times their estimate, inside the 1.16 that the target allows.
Two bank word leaves estimated low read 16 ps above their estimate
(ratio up to 1.60), and the word leaf of ``g_entry[3]`` is the worst
register clock pin at 53.1 ps. The estimate's ratio is therefore not
bounded for small slews, and a leaf estimated under 40 ps has no margin
of its own in the tree stage. It has 6.9 ps left to the limit in run 12.

Branch balance
--------------

Run 11's balance moved each late gate up one level a round and never
delayed a gate that had moved. The MAC 1 gate moved twice and ended 31 ps
early, and the delay chain's last buffers came out under gates that had
moved onto the chain, so those gates went early as well.

The balance now acts on a branch more than 12 ps from the sink-weighted
mean only where the arrival that a step was measured to give brings the
mean nearer:

- a move up one level gives the arrival at its driver's input,
- a balance buffer gives the mean delay of the balance buffers in place
  (29.9 to 31.6 ps at SS in run 12),
- a late gate whose move alone would overshoot moves and gets a balance
  buffer, a late gate behind a balance buffer loses it, and an early
  gate gets one more,
- a gate behind the chain buffer that goes out in the same round is left
  for that round.

It runs up to eight rounds, the slews are repaired, and up to three more
rounds measure the branches again. Branch means at SS around the
weighted mean, 43 branches of core_clk, from the tree stage's log:

=========================  ================  =================  ===============
measured                   run 11            run 12             run 12, next round
=========================  ================  =================  ===============
before the balance         -69.9 to +68.5    -69.9 to +68.5     chain buffer out, 36 moves, 1 buffer
after round 1              -38.7 to +75.2    -45.3 to +62.2     chain buffer out, 38 moves, 5 buffers
after round 2              -13.8 to +62.0    -20.8 to +53.4     12 moves, 1 buffer, 1 taken back
after round 3              -24.2 to +31.7    -14.2 to +15.0     11 moves, 11 buffers
after round 4              -33.0 to +18.5    -12.9 to +10.3     none needed
after the slew repair      -31.0 to +13.5    -13.2 to +10.2     none needed
=========================  ================  =================  ===============

Ten branch readings were left where they were, since no step could bring
them nearer. The widest two are the MAC 1 gate at -13.2 ps and a bank
word gate at -12.6 ps, whose next balance buffer (30 ps) would put them
17 ps late. The lane branch (2,314 flops) ends at -0.2 ps, the basis
branch at +10.2 ps and the ungated registers at +3.1 ps.

Skew
----

The floorplan notes derive a skew budget of 42 ps at SS from hold at FF,
against the skew that sign-off reads between timed pairs
(``clock_skew_ns``). Run 12 is the fourth attempt, and the best so far,
but it did not get there:

=====  =================================================  ==========
run    tree stage                                         skew at SS
=====  =================================================  ==========
8      delay chain trimmed, buffers ahead of early gates  91.4 ps
10     late gates also move up the tree                   58.2 ps
11     no dummy loads, lane gate grown to ``ICGx5``       63.1 ps
12     each balance step measured before it is taken      50.9 ps
=====  =================================================  ==========

The branch means now lie within 23.4 ps of each other, so most of what
is left lies inside the branches and at the SRAM clock pins. ``make
clock-insertion`` reads the spread of insertion delay over every flop
and SRAM clock pin as 62.9 ps at SS, 49.3 ps at TT and 43.6 ps at FF. The
earliest pin is a MAC 1 product flop at 406.8 ps (its branch mean is
-13.2 ps) and the latest the CG SRAM's read clock at 469.7 ps, behind its
own buffer. Hold repair covers the skew (+5.3 ps at FF), and the row
stays in ``signoff/pending``. A fifth attempt would have to even out the
leaves within each branch and bring the SRAM clock buffers level with
their flops, which the branch means do not see.

Area
----

Standard-cell area by class, from ``make area-classes`` (um2, taps, fill
and SRAMs apart):

==================  ======  =====  ==========  ======  =====  ========  ========  =======
stage               clock   hold   electrical  timing  scan   rest      cells     util
==================  ======  =====  ==========  ======  =====  ========  ========  =======
run 11, tree        243.2   101.3  112.7       16.8    640.2  11,449.9  12,564.1  51.7%
run 11, ECO         243.2   105.0  116.9       29.7    640.2  11,455.7  12,590.8  51.81%
run 12, placed      0.0     0.0    112.7       4.6     640.2  11,446.9  12,204.4  50.5%
run 12, tree        245.7   115.1  112.7       19.2    640.2  11,451.6  12,584.5  51.8%
run 12, route       245.7   115.6  116.2       31.0    640.2  11,456.3  12,605.0  51.9%
run 12, ECO         245.7   116.0  117.1       31.0    640.2  11,456.3  12,606.3  51.86%
==================  ======  =====  ==========  ======  =====  ========  ========  =======

- The clock class holds 17 balance buffers (1.7 um2) and 42 delay chain
  buffers.
- Hold repair after the tree inserted 999 buffers against run 11's
  1,389, yet the hold class grew by 13.8 um2 to 1,579 cells. We have not
  broken that class down by cell size.
- Of the final cells, 7,325.8 um2 have more than 100 ps of setup slack
  at SS in ``func``, and the smallest drive of each would save about
  416 um2. The 52% outline needs none of it.

Route and ECO
-------------

- Tree stage: setup +1.7 ps and hold +24.7 ps (SS) and +9.1 ps (FF) on
  estimates. Hold repair after the tree took 527 buffers in ``shift`` and
  472 in ``func`` (run 11: 521 and 868), since the branches sit closer.
- Global route: no overflow, setup -0.9 ps on one endpoint, hold +20.5
  ps (SS) and +10.1 ps (FF).
- Detailed route at 12 threads: 9.8 minutes, 14.5 GB peak, 0
  violations, 510.5 mm of wire (run 11: 510.3 mm).
- ECO: 8 slew violations took 9 buffers, setup had no violation, and 5
  hold endpoints took 5 buffers. The 14 changed cells and the 286 beside
  them lost the wires of 588 nets, which routed again to 0 violations.
  The ECO's own extraction reads setup +7.7 ps and hold +14.0 ps (SS)
  and +5.3 ps (FF).

Sign-off
--------

``signoff run --record`` on run 12's final database from the project's
checkout, with the views built from it and committed:

==============================  ==================  ==================
figure                          run 11              run 12
==============================  ==================  ==================
setup, func SS (ps)             +5.6                +7.7
setup, func TT and FF (ps)      +188.3, +270.4      +184.6, +254.6
setup, shift SS (ps)            +724.4              +729.0
hold, SS, TT and FF (ps)        +26.8, +13.3, +5.0  +13.8, +10.5, +5.3
clock slew at TT (ps)           36.6                47.4
core_clk skew at SS (ps)        63.1                50.9
port skew (ps)                  31.7                24.3
cell area (um2)                 12,591              12,606
routed utilization              51.81%              51.86%
placed cells                    100,444             100,630
SLVT share                      2.3%                2.9%
static IR drop                  2.36%               2.37%
sign-off power (mW)             64.5                64.7
wire length (mm)                510.3               510.5
==============================  ==================  ==================

The recording run ends in ``SIGNOFF PASS`` with 29 checks passed, the
lock among them. The record check itself is N/A in a recording run. The
worst register clock pin at TT moved from a bank gate to the word leaf of
``g_entry[3]`` (47.4 ps), the leaf whose estimate was 16.6 ps low.

Own checks
----------

``make own-checks`` on run 12's final database: scan shift through all
16 chains, four-state, design figures, clock insertion, clock slew and
power ratios pass, and each check's broken copy fails as it must.

- Design figures now read the routed layers. Signal wires lie on M1 to M7
  only (93 paths on M7), and the supply straps on M8 and M9, with rails
  and via stacks on M1 to M3, M5 and M6. The broken copy gets a signal
  wire on M8 and fails on it, beside the SLVT share and the mirrored
  Gram SRAM. SLVT is 2.9% of the standard cells.
- Clock slew passes in both modes at every corner:

======  ===============  =========  ========================================
corner  every clock pin  registers  worst pin
======  ===============  =========  ========================================
SS      53.5 ps          53.1 ps    ``clkbuf_leaf_25_core_clk_regs/A``
TT      47.4 ps          47.4 ps    bank ``g_entry[3].word_a[34]`` ``CLK``
FF      45.3 ps          45.3 ps    the same flop pin
======  ===============  =========  ========================================

Power at TT, standard cells with extracted parasitics and the bench's
activity (``runs/12_power.txt``): full load 39.26 mW, partial load
20.85 mW (53.1%), idle 3.23 mW (8.2%). Run 11 read 39.09, 20.72 and
3.08 mW.

Clean checkout
--------------

``make signoff`` from a clean checkout of commit 247cbcf, with the lock
folder beside it and ``build/`` empty, rebuilt run 12 in one go in 2 h 37
min (peak 18.5 GB in one process), and ``make views`` after it. GDS,
netlist and SPEF came out with the same SHA-256 as run 12's build, and a
``make`` of the GDS stage alone in a second empty folder from the
release's DEF gave the same GDS. Sign-off ends in ``SIGNOFF PASS`` with 30
checks passed, the lock and record checks among them. All own checks and
their broken copies and the views check passed, and both targets exited
with status 0.
