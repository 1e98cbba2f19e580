Run 9: frozen RTL, clock-ordered scan and the ECO route
========================================================

This run rebuilds the block from synthesis at the frozen RTL of commit
ad51c59 with every flow fix that run 8 asked for. Stages up to global
route ran with 8 threads, detailed route and the ECO with 12.

Synthesis and placement
-----------------------

- The Gram iterator's ``kind`` keeps its encoding (``kind[0]`` and
  ``kind[1]`` only in the netlist), and the lane operand groups have seven
  copies of ``solver_owns`` in ``sic_lane_select``. Synthesis took 2.5
  minutes.
- ``repair_design`` at global placement ran with the case analysis on
  ``scan_en`` lifted and buffered the enable with 157 buffers.
- The power grid's M5 to M8 stacks have eight rows of cuts (see the
  floorplan notes), which cost placement nothing.
- Detailed placement holds 97,473 cells and meets setup with ideal clocks
  (+0.54 ps at SS), against -0.24 ps in run 8.

Clock tree
----------

The tree is built with the default routing rule (``-apply_ndr none``).
Each SRAM clock pin gets a ``BUFx8`` of its own, a sibling of the nearest
flop's leaf buffer, so the CG SRAM's two pins no longer load a leaf net.

``flow/clock_balance.tcl`` now also moves late clock gates up the tree,
one level a round, and makes its buffers by odb. Three rounds took one
delay buffer out, made 53 moves and put five buffers ahead of early
gates. The branch means went from -19.4 to +47.2 ps around the
sink-weighted mean to -14.3 to +12.6 ps. The array's word-bank gates,
which stayed 20 to 40 ps late in run 8, are inside that band.

After the balance, ``flow/scan_order.tcl`` stitches every chain again in
clock order: the flops of a leaf net in a row, sibling leaves next to
each other, the branches of a gate together. Chains keep 578 or 579 core
flops and 83 fabric flops, and chain 15 ends on the second stage of the
acknowledge synchronizer. The chains now change leaf net 1,022 times.

==============================  ===========  ===========
hold buffers after the tree     run 8        run 9
==============================  ===========  ===========
on scan inputs                  3,815        41
on functional inputs            1,014        1,009
on SRAM inputs                  0            0
==============================  ===========  ===========

The counts come from ``scripts/hold_buffers.tcl`` on ``4_1_cts.odb``.

==============================  ===========  ===========  ===========
setup at SS, ``func``           tree built   balanced     repaired
==============================  ===========  ===========  ===========
worst (ps)                      -133.0       -102.2       -8.5
total (ps)                      -34,957.0    -18,305.1    -16.2
failing endpoints               456          404          2
==============================  ===========  ===========  ===========

Hold after repair is +19.1 ps at SS and +7.6 ps at FF.

Global and detailed route
-------------------------

Global route ends with no overflow, M2 at 56.6% of its derated
resources, and 660 mm of wire (run 8: 648 mm). Repair there leaves setup
at -0.4 ps on one endpoint and hold at +13.6 ps (SS) and +10.1 ps (FF).

On run 8 global route read setup at -1.2 ps and extraction at -20.9 ps,
all on lane endpoints. A comparison of both databases found the wire
estimate pessimistic, not optimistic (extracted over estimated,
capacitance 0.77 and resistance 0.79 over 105,204 nets). The loss was
clock skew on the lane branch:

- The lane gate drives 63 um of trunk with the builder's double-spaced
  rule, which extracted at 0.12 to 0.14 fF/um against the 0.19 that the
  estimate assumes.
- Routed, the lane registers' clock arrived 62 to 66 ps earlier than at
  global route, and their launching flops on the main tree only 25 to 34
  ps earlier, so 29 to 41 ps of skew went against setup.
- Fitted layer RC would have made global route less pessimistic still,
  so the layer RC stays as it is and the tree keeps the default rule.

Detailed route at 12 threads took 16 minutes (run 8: 57 minutes, 25 of
them in an antenna step that found nothing) and ends with 0 violations.
Its peak memory was 15 GB (run 8: 33 GB).

=====================  ===========
routed wire, layer     length (um)
=====================  ===========
M2                     119,418
M3                     153,978
M4                     168,151
M5                     24,948
M6                     47,484
M7                     267
total                  514,248
=====================  ===========

ECO
---

The ECO stage reads the routed database with its extracted parasitics at
both corners. It found what the earlier stages left::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.          (shift)
    [INFO RSZ-0046] Found 9 endpoints with hold violations.   (func)
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: 14 new, moved or resized cells, 352 cells beside them
    eco: 670 nets lose their wires

No SRAM clock pin was over 70 ps at SS, so no SRAM buffer was added.
The nets of the cells within 1 um of each new or moved cell lose their
wires too, since run 8's ECO route stopped with DRT-1231 on an untouched
neighbour's pin. The incremental route went from 2,364 violations to 0
in six passes and 5.5 minutes. On its own extraction the ECO database
reads +6.1 ps of setup at SS and +6.9 ps (SS) and +4.9 ps (FF) of hold in
``func``. The final stage now reads ``5_3_eco.odb``.

First sign-off and run 10
-------------------------

Sign-off on run 9 stopped in yosys on the final netlist::

    ERROR: Cannot add cell `\clock_balance_1' because a signal with the
    same name was already created

and read no parasitics for the five ``clock_balance`` nets, since the
balance buffers and their nets shared names. Everything that did not
need the netlist passed, among them slack (setup +6.1 ps, hold +2.8 ps),
electrical, DRC in its 62 sampled windows (no marker outside the stock
classes) and clocks but for one pin. Run 10 is run 9 again from the tree
on, with the nets named apart. Its tree, routes and repairs came out as
run 9's.

The one clock pin over the limit is ``u_cancel/u_input/tap_valid`` at
75.1 ps at TT (81.9 ps at SS, where the next worst pin reads 51.9 ps).
The tree builder hung this flop on a trunk net 60 um long. Two ECO fixes
were tried on run 10 and both taken back:

- A ``BUFx12`` beside the flop made its clock 65 ps later than the
  mean, and its port input ``tx_tvalid`` missed hold by 20.9 ps at FF.
- Moving the pin to the nearest leaf net met hold, but the hold buffers
  went onto the ``tx_tvalid`` port net, which also feeds an array clock
  gate's enable, and that path missed setup by 41.2 ps at SS.

The fix belongs in the tree stage, before hold repair. It is listed.

Sign-off on run 10
------------------

``make signoff`` on run 10 ends in ``SIGNOFF FAIL`` with 24 checks
passed. Slack and clocks are open on their pending rows, rtl, drc and
electrical failed only because their run 8 rows no longer had anything
to cover, and record because the wire length is 2.5% over run 8's
recorded figure::

    OPEN  slack   setup/func/SS: -0.002783 ns (at least 0), tx_tvalid to
                  u_cancel/u_array/g_mac[0].u_fetch_gate/u_icg/ENA; 2 of 17838 endpoints miss
    OPEN  clocks  slew/func/TT: 75.06 ps (at most 60), u_cancel/u_input/tap_valid$_SDFF_PP0_/CLK;
                  1 of 8774 pins over

==============================  ===========  ===========
figure                          run 8        run 10
==============================  ===========  ===========
setup, func SS (ps)             -20.9        -2.8
hold, worst (ps)                -6.0         +2.8
core_clk skew at SS (ps)        91.4         58.2
clock slew at TT (ps)           96.7         75.1
scan_en slew misses             8,806        0
DRC markers, sampled            58           0
static IR drop                  2.05%        2.50%
cell area with taps (um2)       13,059       12,827
routed utilization              53.08%       52.28%
placed cells                    105,480      101,721
wire length (mm)                499.3        511.9
==============================  ===========  ===========

The ECO had repaired setup to a margin of 0 on the extracted parasitics
of the routed database. Rerouting its touched nets and their neighbours
took that path to -1.0 ps in the ECO's own extraction and -2.8 ps in
sign-off's.

A trial of the ECO with a setup margin of 10 ps on run 10's routed
database, in a copy of the build, ended at the same -1.0 ps after the
reroute. Its setup repair changed one cell's threshold voltage, since
most of the path's delay sits in three hold buffers on the ``tx_tvalid``
port net ahead of the port buffer, which serve the hold of the input
stage's flops and which setup repair leaves alone. The trial was not
kept. The fix is to put that hold delay on the branches to the input
stage's flops, after the port net splits.

Own checks on run 10
--------------------

``make signoff`` then ran the project's own checks on the final database.
Scan shift through all 16 chains, four-state, clock insertion, clock
slew (no SDC limit to measure) and power ratios pass, and each broken
copy fails as it must. Design figures fail on utilization only (52.28%).
``views-check`` fails at every corner on ``scan_out[7]`` alone, whose
model clock to output is 8.6 to 10.7 ps short of the block's against a
5 ps bound. ``flow/scan_order.tcl`` moves each chain's output buffer
beside the new last flop, and chain 7 now ends far from its pin, so the
long wire to the pin sits after the buffer, where the model leaves it
out. The buffer should stay beside the pin.
