Run 14: spare cells, the outline at 52%, and the tree at its causes
===================================================================

Run 14 takes run 13's synthesis (RTL of commit 0220ecc, unchanged) from
the floorplan to GDS with three changes to the flow:

- 103 groups of spare cells for metal-only changes, placed by the detail
  placement stage (``flow/spare_cells.tcl``).
- The outline derived at 52% with the spares, the taps and run 13's
  measured growth of 10.6% in place of 15%.
- The tree stage's fixes of "Run 14: the tree stage at run 13's causes":
  the term generator's history gate balanced as a branch of the lane
  gate, and a buffer beside a clock gate that reaches ``ICGx5``.

On the way, two causes of a build that does not repeat were found and
fixed: ``optimize_mirroring`` now runs in a session of its own (see
"Release 1.2: the clean run of run 13"), and hold repair at global route
keeps the setup margin. The recording run on the final database ends in
``SIGNOFF PASS`` with 29 checks.

Stages
------

Run 14 went to global route once with the mirroring inside the tree
stage and without the setup margin at global route (14a in the run
table). It ended there at -0.6 ps of setup at SS on one endpoint, after
setup repair had reached +4.9 ps and hold repair without a margin had
taken the rest. Both fixes went in, and run 14 restarted from detail
placement:

===================  ==========================  ==========================
stage                run 13                      run 14
===================  ==========================  ==========================
detail place         +0.3 ps                     -1.1 ps (2 endpoints)
tree                 +4.6 ps, hold +9.1 ps       +6.6 ps, hold +8.4 ps
global route         +5.0 ps, no overflow        +4.1 ps, no overflow
detailed route       0 violations                0 violations
ECO                  +14.1 ps, hold +5.2 ps,     +1.3 ps, hold +5.4 ps,
                     routed in attempt 2         routed in attempt 1
===================  ==========================  ==========================

Every stage has been built twice with the same result. CI's build of
commit 2a401ca, from synthesis on in an empty folder, wrote run 14's
``3_3_detail_place.odb`` byte for byte. A second build from run 14's
placement, in a clean clone of commit 32db386 at the same thread counts,
wrote the same tree stage, global route and detailed route databases
and the same GDS, netlist and SPEF (``make views-checksums``):

============================  ====================================================================
file                          SHA-256, run 14 and its second build
============================  ====================================================================
``6_final.gds``               ``b569fd47a64b60c56659ba71f44b1b5daf721271c67a9afb4fd9f3391e9fa794``
``6_final.v``                 ``4490c6c3894018db47e37518fc8e97aaed6d21e1d86f7be45a5c93a987ecb493``
``sic_top_{SS,TT,FF}.spef``   ``580ffb796a60980273ab8548658ff8f9fb38be887d5a6d0fe3d90e066d018f40``
============================  ====================================================================

No one build went from an empty folder to GDS twice, so a clean run is
still the test of the whole.

Sign-off
--------

``signoff run signoff/sic_top.toml -j 8 --record`` on the final
database:

=================================  ======================  ======================
figure                             run 13                  run 14
=================================  ======================  ======================
setup, func, SS / TT / FF          +15.8 / +170.5 /        +1.3 / +192.8 /
                                   +256.7 ps               +279.9 ps
setup, shift, SS / TT / FF         +750.1 / +832.0 /       +764.7 / +839.6 /
                                   +876.1 ps               +882.0 ps
hold, SS / TT / FF                 +27.3 / +14.6 /         +24.2 / +13.9 /
                                   +5.2 ps                 +5.4 ps
core_clk skew at SS                58.8 ps                 43.1 ps
port skew at SS                    33.8 ps                 14.6 ps
clock slew at TT                   44.1 ps                 29.0 ps
static IR drop                     2.02%                   2.16%
placed cells                       86,461                  87,660
die                                28,005 um2              27,550 um2
routed utilization                 50.44%                  51.84%
wire length                        482,272 um              481,440 um
power, all instances, TT           61.39 mW                61.36 mW
=================================  ======================  ======================

Equivalence proved all 8,908 registers and 327 outputs against the
synthesized netlist, which has no spare cells, and LVS found no short
and no open on 86,777 nets. Neither needed an entry for the spares.

The setup margin at SS is thin. The ECO stage found no setup miss at its
zero margin and left the slack where the route put it, and the smaller
core holds the same logic 1.4 points denser than run 13's.

Spare cells
-----------

``make spare-cells`` on the final database:

::

    spare cells: 1751 in 103 groups
    cells a group: 17 to 17
    pass  groups with the whole mix: 103 of 103
    pass  spares resized since insertion: 0
    pass  spares moved since insertion: 0
    pass  spare inputs not tied to a tie of their group: 0
    pass  spare outputs loaded: 0
    pass  spare pins on a clock net or clock pins off their tie: 0
    pass  largest distance from 85909 standard cells to a spare flop: 13.39 um
    SPARE CELLS PASS

==========================  ======  =====  ==========
master                      group   cells  area (um2)
==========================  ======  =====  ==========
``SDFHx1_ASAP7_75t_L``      1       103    37.5
``INVx1_ASAP7_75t_R``       3       309    13.5
``BUFx2_ASAP7_75t_R``       2       206    15.0
``NAND2x1_ASAP7_75t_R``     2       206    18.0
``NOR2x1_ASAP7_75t_R``      1       103    9.0
``AOI21x1_ASAP7_75t_R``     2       206    24.0
``AOI22x1_ASAP7_75t_R``     1       103    15.0
``OAI21x1_ASAP7_75t_R``     1       103    12.0
``OAI22x1_ASAP7_75t_R``     1       103    15.0
``XNOR2x1_ASAP7_75t_R``     1       103    18.0
``TIELOx1_ASAP7_75t_R``     2       206    9.0
total                       17      1,751  186.2
==========================  ======  =====  ==========

The grid of 13 um pitch on run 14's outline kept 85 points and added 18
for coverage along the SRAMs and the bus stage columns. The spares are
2.0% of the placed cells. The picture (``runs/layout.png``) marks each
group with a ring.

Area by class
-------------

``make area-classes`` on the final database, with spares as a class of
their own:

==========  ==========  ==========  ========
class       13 (um2)    14 (um2)    change
==========  ==========  ==========  ========
clock       257.2       262.2       +5.0
hold        151.8       108.5       -43.3
electrical  117.0       117.2       +0.2
timing      10.5        8.3         -2.2
scan        649.8       649.8       0.0
rest        10,087.1    10,090.7    +3.6
total       11,273.3    11,236.6    -36.7
spare       none        186.2
==========  ==========  ==========  ========

- Without the spares the standard cells hold 11,236.6 um2, 10.87% below
  release 1.1's 12,606.3 um2 and within the release 1.2 target of at
  most 11,345 um2. With them the final database holds 11,422.8 um2.
- The clock class counts the tree stage's twins, gate buffer and root
  buffer from this run on (``clock_split_N`` 7 cells, 1.6 um2). One
  repair cell named ``split`` (0.1 um2) stays in rest.
- Cells grew from 10,188.0 um2 at synthesis to 11,236.6 um2 without the
  spares, 10.3%, against the 10.6% that the outline allows, and the
  routed utilization is 51.84%.

Hold cells
----------

``make hold-classes`` on the final database at FF, its extracted
parasitics, both modes:

=================================  ==========  ==========
class or unit                      run 13      run 14
=================================  ==========  ==========
scan SI                            61          59
SRAM input                         595         652
functional D                       1,426       777
term generator to itself           659         0
port to ``u_bus``                  537         515
port to ``u_refit/u_capture``      145         155
port to ``u_cancel/u_input``       n/a         41
port to ``u_registers/u_slave``    n/a         39
total                              2,082       1,488
area                               151.8 um2   108.5 um2
=================================  ==========  ==========

Run 13's record lists its other port cells together (76); the rows
marked n/a are not in it.

- The history branch's hold cells are gone, as the tree stage study
  predicted (638 to none on run 13's placement).
- The bus inputs keep 515 cells on their 257 endpoints, for the reasons
  in the study: bus stage 1 is clocked before the mean (median -10.0 ps
  at SS on the tree stage), and what the cells cover is the 5% derate on
  both clock paths, which part at the root buffer.
- The SRAM inputs took 57 more, since the SRAM clock pins stand later
  after the mean than in run 13 (see Tree).

Tree
----

``make tree-figures`` on the tree stage's database, its own estimates:

=====================================  ===================  ===================
figure, SS                             run 13               run 14
=====================================  ===================  ===================
history branch less its launching      +11.7 ps             -9.4 ps
registers, medians
bus stage 1 less the mean, median      -9.9 ps              -10.0 ps
flop spread                            49.3 ps              33.7 ps
SRAM clock pins less the mean          +18.7 to +26.8 ps    +20.2 to +31.1 ps
worst clock pin slew, estimate         53.8 ps              50.7 ps
=====================================  ===================  ===================

Clock slew on the final database (``make clock-slew``, extracted, each
corner in a session of its own), worst pin of the tree:

======  ===================  ===================
corner  run 13               run 14
======  ===================  ===================
SS      57.6 ps              52.7 ps
TT      44.1 ps              45.4 ps
FF      40.8 ps              44.0 ps
======  ===================  ===================

The SRAM clock pins stand 20 to 31 ps after the mean at SS. Each SRAM
buffer is a ``BUFx8`` on the input net of its nearest flop's leaf
buffer, and it takes longer than the leaf buffer beside it. That is the
largest share of the skew that sign-off still reads and of the hold cells
on SRAM inputs, and it stays for a later run.

Own checks
----------

Every own check passes on the final database (``make own-checks``, and
``make views-check views-check-broken``). The first pass of
``design-figures-broken`` stopped while it built its broken copy: it
swaps every RVT cell for its SLVT twin, and odb refused to resize a
dont_touch spare tie (``ODB-0368``). The broken copy now leaves
dont_touch cells alone, and the check failed on it at the SLVT share,
the Gram SRAM's pins and the signal wire on M8, as it must.
``scan-shift`` counts 9,000 scan flops in the netlist and 8,897 on the
traced chains, the other 103 being the spare flops.

Not done
--------

- No clean run of this state has been made, and the sums above repeat
  only stage by stage (see Stages).
- The congestion map was not drawn. Global route ended without overflow
  on any layer (M2 56.1%, M3 36.3%, M4 35.9% used), and the spare groups
  were judged on the layout picture only.
- The bus input hold cells stay, for the reasons in "Run 14: the tree
  stage at run 13's causes".
- The SRAM clock buffers are unchanged (see Tree).
- core_clk skew is 1.1 ps over the 42 ps budget and stays pending.
