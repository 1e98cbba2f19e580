Run 11: the tree stage closes setup, clock slew and utilization
================================================================

Run 10 ended with setup 2.8 ps short at SS, one clock pin at 75.1 ps,
52.28% utilization and 58.2 ps of core_clk skew. Run 11 is the frozen
RTL of commit ad51c59 with the tree stage of commit 42a14b8, built from
a clean checkout by ``make signoff``. Synthesis and placement came out as
run 10's (placed setup +0.54 ps, 14,690 um2), since no input of theirs
changed but the clock-path limit in the SDCs.

Clock slew
----------

No SDC limited clock-path slew, so the tree and its repair never saw
sign-off's 60 ps, and ``scripts/clock_slew.tcl`` measured nothing. Both
SDCs now set ``set_max_transition -clock_path 60`` (derived in the
floorplan notes). With a limit to read, the reworked own check on run
10's final database found more than sign-off reports, which reads the
register clock pins only::

    SS  186.4 ps  clkbuf_0_u_refit/lane_clk/A   (register pins: 81.9 ps, tap_valid)
    TT  118.6 ps  clkbuf_0_u_refit/lane_clk/A   (register pins: 75.1 ps, tap_valid)

The tree stage now does three things before the branch balance:

- A flop on a trunk net moves to the nearest leaf. Run 11 moved two,
  ``u_cancel/u_input/tap_valid`` (33.1 um from its new leaf driver) and
  ``u_cancel/u_array/contribute[0]``.
- A clock driver with a pin over 54 ps at SS grows one size at a time.
  The lane gate went from ``ICGx1`` to ``ICGx5``, 190.7 ps to 51.3 ps at
  its loads, 55 um apart.
- ``core_clk`` gets a root buffer beside its pin, since the port's net
  ran 55 um into the core (62.2 ps to 31.1 ps).

After the balance one leaf buffer went from ``BUFx8`` to ``BUFx12`` for a
bank gate's clock pin (67.0 ps to 56.2 ps). The tree stage ends with its
worst clock pin at 54.9 ps at SS on placement estimates. Sign-off reads
36.6 ps at TT on the final layout.

Setup at the transmit input
---------------------------

The two endpoints that failed in run 10 were the array's fetch gate
enables behind ``tx_tvalid``. Hold repair inserts its buffer at the first
driver of a failing path whose setup slack allows it, which for an input
is the port net ahead of the port buffer, so the input stage's hold
buffers stood in front of the enables too. Before hold repair, an input
port buffer whose loads mix setup-critical pins (under 100 ps) and hold
misses now gets a twin on the port net for the setup-critical pins. Run
11 split two ports::

    cancel_tready: 2 setup-critical loads on input326_setup, 1 loads missing hold stay on input326
    tx_tvalid: 1 setup-critical loads on input702_setup, 3 loads missing hold stay on input702

Hold repair also keeps ``SETUP_SLACK_MARGIN`` of setup on the paths it
delays. Sign-off reads +5.6 ps of setup at SS in ``func``, with no
endpoint behind ``tx_tvalid`` among the worst.

Area
----

The tree builder's dummy loads were 843 cells and 100.7 um2 in run 10.
They only even out the leaves' loads, and the branch balance measures
arrivals as built, so the tree is now built without them. Fewer hold
buffers came with the new tree. Standard-cell area by class, from
``make area-classes`` (um2, taps, fill and SRAMs apart):

==================  ======  =====  ==========  ======  =====  ========  ========  =======
stage               clock   hold   electrical  timing  scan   rest      cells     util
==================  ======  =====  ==========  ======  =====  ========  ========  =======
run 10, placed      0.0     0.0    112.7       4.6     640.2  11,446.9  12,204.4  50.5%
run 10, tree        346.8   130.3  112.9       24.4    640.2  11,454.6  12,709.1  52.2%
run 10, final       346.8   131.7  116.0       35.4    640.2  11,459.3  12,729.3  52.28%
run 11, placed      0.0     0.0    112.7       4.6     640.2  11,446.9  12,204.4  50.5%
run 11, tree        243.2   101.3  112.7       16.8    640.2  11,449.9  12,564.1  51.7%
run 11, route       243.2   103.6  116.2       29.7    640.2  11,455.7  12,588.6  51.8%
run 11, ECO         243.2   105.0  116.9       29.7    640.2  11,455.7  12,590.8  51.8%
==================  ======  =====  ==========  ======  =====  ========  ========  =======

- Utilization counts cells, 97.9 um2 of taps and 2,387.6 um2 of SRAMs
  over the 29,101.4 um2 core, as sign-off does (51.81% on run 11).
- Scan is what the 8,766 scan flops take over plain flops, plus the
  output buffers. Timing is rebuffering and cloning, and the cells that
  were resized add their growth to their own class.
- Hold buffers after the tree: 521 in ``shift`` and 868 in ``func``
  (run 10: 592 and 1,195).
- Synthesis gave 11,048.7 um2 of cells. Of the final cells, 7,327.9 um2
  have more than 100 ps of setup slack at SS in ``func``, and the
  smallest drive of each would save about 417 um2. No downsizing was
  needed for the 52% outline, so none was done.

Skew
----

The floorplan notes now derive a skew budget of 42 ps at SS from hold at
FF. Run 11's tree is the third attempt at it, and it did not get there:

=====  =================================================  ==========
run    tree stage                                         skew at SS
=====  =================================================  ==========
8      delay chain trimmed, buffers ahead of early gates  91.4 ps
10     late gates also move up the tree                   58.2 ps
11     no dummy loads, lane gate grown to ``ICGx5``       63.1 ps
=====  =================================================  ==========

The larger lane gate made the lane branch (2,314 flops) 70 ps earlier
before the balance, which then moved many gates up. After five rounds
the branch means lie from -31.0 to +13.5 ps around the weighted mean
(run 10: -14.3 to +12.6). The early one is the MAC 1 gate, which moved up
twice and overshot, and a gate that has moved is never delayed, so that
rounds cannot undo each other. Hold repair covers the skew (+5.0 ps at
FF), and the row stays in ``signoff/pending``.

Route and ECO
-------------

- Global route: no overflow, setup -1.5 ps on two MAC product endpoints,
  hold +19.4 ps (SS) and +8.6 ps (FF).
- Detailed route at 12 threads: 9.7 minutes, 14.7 GB peak, 0
  violations, 510.3 mm of wire (run 10: 511.9 mm).
- ECO: 6 slew violations took 7 buffers, setup had no violation, and 15
  hold endpoints took 19 buffers. The 26 changed cells and the 662
  beside them lost the wires of 1,155 nets, which routed again to 0
  violations. The ECO's own extraction reads setup +5.6 ps and hold
  +26.2 ps (SS) and +4.9 ps (FF).

Sign-off
--------

``signoff run --record`` on run 11's final database, with the views built
from it:

==============================  ==================  ==================
figure                          run 10              run 11
==============================  ==================  ==================
setup, func SS (ps)             -2.8                +5.6
setup, func TT and FF (ps)      +162.4, +253.5      +188.3, +270.4
setup, shift SS (ps)            +724.8              +724.4
hold, SS, TT and FF (ps)        +9.3, +10.7, +2.8   +26.8, +13.3, +5.0
clock slew at TT (ps)           75.1                36.6
core_clk skew at SS (ps)        58.2                63.1
port skew (ps)                  26.1                31.7
cell area (um2)                 12,729              12,591
routed utilization              52.28%              51.81%
placed cells                    101,721             100,444
static IR drop                  2.50%               2.36%
sign-off power (mW)             66.3                64.5
wire length (mm)                511.9               510.3
==============================  ==================  ==================

The recording run ends in ``SIGNOFF PASS`` with 28 checks passed. It ran
in a copy of the checkout outside the project's folder, where the lock
comparison has nothing to compare (N/A); the release run below compares
it.

Own checks
----------

``make own-checks`` on run 11's final database:

- Scan shift through all 16 chains, four-state, design figures (SLVT
  share, macro orientation, utilization 51.81%), clock insertion and
  power ratios pass, and each check's broken copy fails as it must.
- Clock slew fails at SS in both modes, on six array bank word gates'
  clock pins at 60.1 to 61.2 ps against the SDC's 60 ps. They hang on
  ``delaynet_28_core_clk``, a delay chain net driven by a ``BUFx12``, onto
  which the branch balance moved them. The tree stage read them at 54.9
  ps on placement estimates and could not grow the driver. TT (49.4 ps)
  and FF (45.5 ps) pass, and sign-off's register clock pins read 36.6 ps
  at TT. The row is in ``signoff/pending``.

======  ===============  =========  ================================
corner  every clock pin  registers  worst pin
======  ===============  =========  ================================
SS      61.2 ps          43.4 ps    a bank word gate's ``CLK``
TT      49.4 ps          36.6 ps    the same gate pin
FF      45.5 ps          34.5 ps    ``clkbuf_leaf_25_core_clk_regs/A``
======  ===============  =========  ================================

Power at TT, standard cells with extracted parasitics and the bench's
activity (``runs/11_power.txt``): full load 39.09 mW, partial load
20.72 mW (53.0%), idle 3.08 mW (7.9%). Run 10 read 40.72, 21.49 and
3.38 mW. The clock tree fell from 7.27 to 5.90 mW at full load without
its dummy loads.

Clean checkout
--------------

``make signoff`` from a clean checkout of commit a9e1f4a, with the lock
folder beside it and ``build/`` empty, rebuilt run 11 in one go in 2 h
31 min (peak 18.4 GB in one process). Every stage came out as in the
first build of the flow (the routed SPEF is the same text but for its
date). Sign-off ends in ``SIGNOFF PASS`` with 30 checks passed, the lock
and record checks among them. The own checks and the views check
passed but for ``clock-slew`` at SS, as above, so the target exited with
an error.
