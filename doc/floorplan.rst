Floorplan and clocking
======================

``sic_top`` is placed flat on ASAP7 as one rectangle, landscape at a
height to width ratio of 1:1.6. The cancel path runs west to east along the
south half, the refit engine takes the north band with its four SRAMs, and
the 257-bit DFE bus crosses the middle between its pins on the west and
east edges. The register port sits at the south centre beside the AHB-Lite
pins. Every stage script finds its objects by master name and instance
path, so the same scripts serve any netlist of the RTL.

Outline
-------

The core holds the synthesized standard-cell area with its growth up to
the final database, the spare cells, the macros and the taps at 52%
utilization. The taps are counted as a share of the core::

    core area = (synthesized cell area x 1.106 + spare area + macro area)
                / (0.52 - 0.0033)

The die is the core plus a margin of 1.08 um (four rows) on every side,
with width = 1.6 x height. The floorplan stage solves for the height,
rounds it up to two rows (0.54 um) and rounds the width to the 54 nm site.

The growth and the tap share are run 13's. Its standard cells grew 10.6%
from synthesis (10,187.1 um2) to the final database (11,273.3 um2), and
its taps took 91 um2 of a 27,267 um2 core, 0.33%. Until run 13 the rule
allowed 15% growth and left the taps out, which put run 13's routed
layout at 50.44% instead of 52%. The spare area is that of the 108
groups that the spare stage places on run 13's outline (see Spare cells).

=============================  ==================  ==================
quantity                       run 13              run 14
=============================  ==================  ==================
synthesized cell area          10,188 um2          10,188 um2
growth allowed                 15%                 10.6%
spare area                     none                195 um2
macro area (four SRAMs)        2,388 um2           2,388 um2
core area by the rule          27,123 um2          26,806 um2
die                            211.680 x 132.300   209.952 x 131.220
                               um (28,005 um2)     um (27,550 um2)
core                           209.520 x 130.140   207.792 x 129.060
                               um                  um
routed utilization             50.44%              51.84%
=============================  ==================  ==================

Both outlines keep the bus band's bottom at 22 um above the core's
bottom edge, and the band ends under the capture SRAMs, so it loses only
the height that the die loses. The macros, pins, bus stage columns and
supply grid are placed by rule from the core box, so the floorplan stage
re-derives all of them with the outline. Global routing of runs 13 and
14 had no overflow on any layer.

Earlier outlines
~~~~~~~~~~~~~~~~

The first full netlist (run 1) synthesized to 11,577 um2 and gave a die
of 222.912 x 139.320 um by the 15% rule. Commit 374b208 synthesized to
10,979 um2, which gave a die of 218.592 x 136.620 um (29,864 um2), the
outline of runs 8 to 12. Routed, run 8 held 12,961 um2 of standard cells
and 98 um2 of taps, 18% over the synthesized area, which is 53.08% of the
core. A 52% outline of that area would have been about 30,500 um2, over
the 30,000 um2 die budget, so we kept the outline and shrank the cells
instead. Run 9 ordered the chains by clock leaf after the tree, which
took the hold buffers on scan inputs from 3,815 to 41 (see Scan).

Macros
------

All four SRAMs have their signal pins on one edge (M4) and their supplies
as M4 stripes across the full width. They sit with their top edges on the
north core edge. Origins snap to the 48 nm M4 grid, so each top edge is
rounded down to stay inside the core.

=================  ===================  ======  ==========================================
instance           macro                orient  place
=================  ===================  ======  ==========================================
``u_txcap_ram``    fakeram7_256x32      MY      flush with the north-west corner
``u_rescap_ram``   fakeram7_256x32      MY      12 um east of ``u_txcap_ram``
``u_cg_ram``       fakeregfile_128x64   MY      midway between ``u_rescap_ram`` and
                                                ``u_gram_ram``
``u_gram_ram``     fakeram_256x128      R0      flush with the north-east corner
=================  ===================  ======  ==========================================

- The capture SRAMs are mirrored so their pins face east, each into a
  channel of at least 10 um (12 um between them) that holds its capture
  logic. The term generator fills the space east of ``u_rescap_ram``.
- ``u_cg_ram`` faces east to the solver and the MAC lane, and
  ``u_gram_ram`` faces west to the same lane.
- Rows are cut 2.16 um (eight rows, 40 sites) around every macro, which is
  the keep-out. Cells that hold the SRAM inputs for hold (about five
  buffers an input) are placed just outside it.

Pins
----

==========================================  ======  ======  ==============================
interface                                   edge    layer   place
==========================================  ======  ======  ==============================
``tx_*``                                    west    M4      below the bus band, in order
``dl_in_*``                                 west    M6      bus band, 0.128 um pitch
``cancel_*``                                east    M4      below the bus band, in order
``dl_out_*``                                east    M6      bus band, same heights as
                                                            ``dl_in_*``
``rx_*``                                    north   M5      30 um east of ``u_rescap_ram``
AHB-Lite, ``irq``                           south   M5      within 32 um of the centre
``core_clk``, ``fabric_clk``, resets,       south   M5      within 3 um of the centre
``scan_en``
``scan_in[i]``, ``scan_out[i]``, i < 15     south   M5      under the i-th of 15 columns
``scan_in[15]``, ``scan_out[15]``           south   M5      36 um east of the centre
==========================================  ======  ======  ==============================

Bus band
--------

The bus band runs from 22 um above the core's bottom edge, the top of the
output stage, to the 2.16 um keep-out under the lowest north SRAM. In run 1
that is 23.1 um to 94.1 um in die coordinates. The 257 input and output
bits sit at identical heights on M6, two M6 tracks apart, centred in the
band, so each bit runs straight across. East of stage 2 the band passes
over ``u_gram_ram``, whose obstructions stop at M4, which is why the east
pins are on M6.

The two register stages are fenced by exclusive placement regions, each
8.64 um wide and as tall as the band: stage 1 at one third of the core
width, stage 2 at two thirds. Stage 1 flops are those whose D comes straight
from a ``dl_in`` port, and stage 2 flops are the rest of ``u_bus``.

Power grid
----------

- M1 and M2 rails on every row.
- M5 straps (0.12 um) and M6 straps (0.288 um), VDD and VSS every 10.8 um.
  Against the platform's 2.16 um and 4.32 um pitches this keeps most of the
  M6 tracks that the bus needs.
- An M8 and M9 mesh of 1.6 um straps every 21.6 um. The M9 straps are the
  block's supply pins.
- Stacked vias from M5 to M8 at every crossing, cut pitch 78 nm, and M8 to
  M9 at a cut pitch of 114 nm. pdngen's default arrays break the V6 and V8
  spacing rules.
- The M5 to M8 stacks have eight rows of cuts. A stack across the whole
  1.6 um M8 strap left an M6 landing 1.536 um long across M6's direction,
  over the 640 nm limit (M6.W.2), and V7 end cuts outside their M7
  landing (V7.M7.EN.1). Run 8's 58 sampled DRC markers were all of these.
  Eight rows give a 600 nm landing and raise the estimated static drop
  from 2.05% to 2.42% on run 8's database.
- Over each SRAM a macro grid of M5 straps every 2.16 um picks up the M4
  supply stripes and joins the M6 and M8 straps above.

Signals are routed on M2 to M7 (M1 inside cells only), so M8 and M9 carry
nothing but the grid. Sign-off reads a static drop of 2.05% (14.3 mV) on
the worst rail, fed from the ten M9 straps of each rail (run 8).

Scan
----

After the grid, every ``DFFHQN`` flop is rebuilt as the ``SDFH`` flop of the
same drive and threshold voltage, with SE on ``scan_en`` and SI open. The
eight flops of the four ``sic_reset_sync`` instances stay plain and off the
chains, since scan data must never reach the reset of a whole domain.
Synthesis uses no ``DFFHQx4``, which has no scan twin. ``SDFH`` has only
QN, so every chain inverts from one flop to the next.

After global placement the flops are stitched into 16 chains by location:

- The core flops are sorted west to east and cut into 15 columns of equal
  flop count. Each chain goes up the west half of its column and comes down
  the east half, so it starts and ends at the south edge beside its pins.
- Chain 15 holds every fabric flop, ordered the same way.
- The two flops of each ``sic_sync`` travel as one unit, first stage then
  second, so a first stage feeds only its own second stage and never ends
  a chain.
- The tie that the RTL puts on each ``scan_out`` is removed, and a buffer
  beside the last flop drives the port.

After the tree and its balance, ``flow/scan_order.tcl`` stitches every
chain again in clock order, since a hop between flops on different clock
branches needs 30 to 40 ps of hold delay at its scan input:

- The units of each domain are grouped by leaf net, the leaves by the
  tree buffer that drives them, and those by clock gate, each group in
  order of its mean position west to east. Within a leaf the units follow
  the nearest neighbour.
- The 15 core chains are cut from that order at equal flop counts, between
  units, and chain 15 keeps the fabric flops. Each chain keeps its
  ``scan_in`` net and its output buffer, which moves beside the new last
  flop.
- Buffers that repair had put on the old scan nets are left without load
  and removed.

In run 9 the 15 core chains hold 578 or 579 flops each and the fabric chain
holds 83, and the chains change leaf net 1,022 times.

Spare cells
-----------

The next release makes its functional change in the metal layers only,
so the block carries spare cells from the detail placement stage on.
``flow/spare_cells.tcl`` inserts them ahead of that stage's repair, in
groups on a grid over the standard-cell area, and ``make spare-cells``
checks them against the stage's insertion record
(``3_3_detail_place.spare_cells.txt``).

Mix
~~~

The mix follows the functions of run 13's final netlist (``6_final.v``,
86,461 cells), all drives and threshold voltages together, folded into
the functions that a spare of each kind can build with an inverter or two:

=============  ==================================================  ======  =====
spare          functions of the netlist                            cells   share
=============  ==================================================  ======  =====
flop           SDFH (all ``SDFHx1_ASAP7_75t_L``)                    8,897   10.3%
inverter       INV                                                  9,348   10.9%
buffer         BUF                                                 10,188   11.8%
NAND2          NAND2, AND2, NAND3, AND3, AND4, AND5                12,294   14.3%
NOR2           NOR2, OR2, NOR3, OR3, OR4, OR5                       6,668    7.7%
AOI            AO21, AOI21, AO211, AOI211, AO22, AOI22, AO32,      16,571   19.2%
               AO221, AOI221, AO222, AO31, AO33
OAI            OA21, OAI21, OA211, OA22, OAI22, OA31, OA222,        9,923   11.5%
               OA33, OA221
XNOR2          XNOR2, XOR2                                          9,064   10.5%
majority       MAJ                                                  3,163    3.7%
=============  ==================================================  ======  =====

Tie cells (293), clock gates (44) and the eight plain flops of the reset
synchronizers are left out of the shares. Fourteen cells a group are
shared out by the largest remainder, which gives the majority gate no
cell. The AOI and OAI shares go to the two-level gates that the spares
can build most of their functions from: AOI21 twice and AOI22 once,
OAI21 and OAI22 once each. Each flop gets one inverter more: ``SDFH`` has only QN, so a spare
flop that joins a chain flips the polarity of the rest of the chain
unless an inverter follows it, and a flop used in logic needs the same
inverter for Q.

=========================  =====  ===========================================
master                     group  note
=========================  =====  ===========================================
``SDFHx1_ASAP7_75t_L``     1      the functional flop, same master and drive
``INVx1_ASAP7_75t_R``      3      one of them for the flop's polarity
``BUFx2_ASAP7_75t_R``      2
``NAND2x1_ASAP7_75t_R``    2
``NOR2x1_ASAP7_75t_R``     1
``AOI21x1_ASAP7_75t_R``    2
``AOI22x1_ASAP7_75t_R``    1
``OAI21x1_ASAP7_75t_R``    1
``OAI22x1_ASAP7_75t_R``    1
``XNOR2x1_ASAP7_75t_R``    1
``TIELOx1_ASAP7_75t_R``    2      18 spare inputs a tie, 34 inputs a group
=========================  =====  ===========================================

- The gates are RVT, the netlist's most common flavour (51,405 of run
  13's 82,917 placed cells), at the smallest drive that the flow may use. A threshold voltage can't change in metal,
  so a spare keeps the flavour it was placed with.
- A group holds 17 cells, 1.81 um2.
- ``SPARE_MIX``, ``SPARE_TIE_CELL`` and ``SPARE_TIE_FANOUT`` in
  ``flow/config.mk`` set the mix.

Grid
~~~~

Every standard cell must lie within 15 um of a group that holds a flop.
We measure that distance as Manhattan distance between cell centres,
which is the safe reading for routing:

- Circles of Manhattan radius r around the points of a staggered grid,
  pitch r with every other point left out, tile the plane. Every point of
  the core is then within r of a grid point, with half the points of a
  square grid of the same bound.
- r is the 15 um bound less a 2 um margin, 13 um. The coverage pass
  below samples every other row at 0.5 um, so a cell's centre lies
  within 0.52 um of a sample, and legalizing may move a group's flop
  another 1.48 um from its point. In the spare insertion run it moved
  1.16 um at most.
- The grid starts at the core's lower left corner. Points outside the
  core move onto its edge, which only brings them nearer to its cells.
- A point inside a macro's halo or a bus stage column moves to the
  nearest free spot beside it when that is within half a pitch, and is
  dropped otherwise. A point within half a pitch of one already kept is
  dropped.
- The rows are then sampled. A sample beyond r of every
  point gets a point of its own, moved out of a column if it falls in
  one, until every sample is covered. This closes the gaps along the
  SRAMs and the columns.

The script reads the core box, the macros, their halo and the placement
regions from the database, so the grid follows any outline that the
floorplan gives. On run 13's outline it keeps 98 grid points and adds
11 for coverage, 109 groups. On run 14's smaller outline it keeps 85 and
adds 18, 103 groups of 1,751 cells (186.2 um2), and the largest distance
from a standard cell of the final database to a spare flop is 13.39 um.

Placement
~~~~~~~~~

- Each group's cells stand in three rows around its point, the flop in
  the middle of the centre row. The whole design is then legalized, and
  the spares are set FIRM. Every later ``detailed_placement`` keeps them,
  and the ECO stage's locking touches only PLACED and LOCKED cells.
- Every spare input goes to a tie cell of its own group, and no spare
  output is connected.
- Spare gates, ties and tie nets are dont_touch, so repair, resizing and
  buffering leave them. Spare flops are not: the tree builder stops on a
  dont_touch flop (ODB-0370). Their clock, data and scan pins are tied,
  so neither the tree nor timing repair reaches them, and the chain
  stitching of the tree stage skips every ``spare_*`` flop.
- Names are ``spare_<group>_<function>_<n>``, ties included
  (``spare_g017_tielo_1``), and tie nets ``spare_<group>_tie_<n>``.

Measured on run 13's scan-stitched database (``3_2_scan_stitch.odb``):
the spare insertion run took it through detail placement, the tree and
global routing with the spares, against run 13's own stages.

=====================================  ================  ================
figure                                 run 13            with spares
=====================================  ================  ================
spare cells                            none              1,853 in 109
                                                         groups
largest distance to a spare flop       none              13.23 um
cells after detail placement           82,917            84,770
area after detail placement            13,324 um2        13,521 um2
worst setup, detail placement          0.34 ps           0.36 ps
worst setup at SS, tree stage          4.6 ps            -0.1 ps
area after the tree stage              13,736 um2        13,954 um2
worst setup at SS, global route        5.0 ps            4.4 ps
worst hold at SS and FF, global route  32.8 and 10.1 ps  32.0 and 10.0 ps
area after global route                13,749 um2        13,969 um2
SLVT cells after global route          1,224             1,648
wire length, first global route        619,340 um        623,041 um
global route overflow                  0                 0
=====================================  ================  ================

Areas are those of ``report_design_area``, SRAMs included, and slacks
the placement estimate of each stage.

In detail placement repair added as many cells of the same area with
spares as without, so the 197 um2 there are the spares alone, 1.5% of
the standard-cell area. The tree and global route stages then added
23 um2 more than run 13's, and 424 more SLVT cells, for 0.6 ps less
setup slack at global route. We take the cause to be the free sites that
the spares hold beside the logic, but did not measure it. Wire length
grew 0.6%, tie nets and moved cells together.
``make area-classes`` counts them as a class of their own, ``spare``, so
the other classes can be held to the area target without them.

Clocks and constraints
----------------------

There is one SDC a mode, ``func`` and ``shift``, in ps and fF, arranged by
clock and interface.

==============  ==========  ==========  ==================  ===========
clock           func        shift       uncertainty setup   hold
==============  ==========  ==========  ==================  ===========
``core_clk``    1,000 ps    10,000 ps   30 ps               8 ps
``fabric_clk``  4,000 ps    10,000 ps   120 ps              8 ps
==============  ==========  ==========  ==================  ===========

- Port delays count from the mean clock arrival at the registers
  (``at_mean_arrival``), so the same SDC serves before and after the clock
  tree. Sourced again with ``::clock_tree_built`` set to 1, it propagates
  the clocks and takes a reference pin.
- Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
  with 5 fF.
- Cells and nets carry 5% derates early and late. The three SRAM types
  carry 10% on their cell delays, since their views are typical only, so
  every slack through an SRAM is an estimate.
- ``func`` holds ``scan_en`` at 0 and ``shift`` at 1 by case analysis.
- In ``shift`` the functional ports keep their ``func`` budgets, so every
  endpoint stays constrained. The locked limits give port budgets for
  ``func`` only, and ``signoff run --early`` fails these ``shift`` delays
  until the configuration gives them ``[[timing.port]]`` entries.
- Scan ports keep 30% of their chain's clock period in each mode: 300 ps
  (core) and 1,200 ps (fabric) in ``func``, 3,000 ps in ``shift``.
- Both resets and both directions of the core to fabric crossing are
  bounded by ``set_max_delay 1000 -ignore_clock_latency`` with
  ``set_false_path -hold``. There are no other exceptions.

Stages
------

Synthesis runs the platform's Yosys script at the slow corner with an empty
adder map, ``-noabc`` for the coarse pass and ``DFFHQx4`` excluded, and
keeps every module as its own hierarchy, so cells carry their RTL path and
``flow/count_cells`` can count them per unit. The libraries are
``LVT RVT SLVT``, but synthesis maps to LVT and RVT only. SLVT enters by
timing repair on the paths that need it, which holds its share under 25% of
the cells. The
later stages are our own OpenROAD scripts, each reading its predecessor's
database from ``build/flow/results`` and writing its own:

==============  =============================  ==========================================
target          database                       content
==============  =============================  ==========================================
synth           ``1_synth.v``                  netlist and its module map
floorplan       ``2_1_floorplan.odb``          outline, rows, tracks, tie cells
place_macros    ``2_2_place_macros.odb``       SRAMs, cut rows, taps
place_pins      ``2_3_place_pins.odb``         every port
pdn             ``2_4_pdn.odb``                supply grid
scan_swap       ``2_5_scan_swap.odb``          scan flops
global_place    ``3_1_global_place.odb``       bus regions, port buffers, placement,
                                               repair, legalization, checks
scan_stitch     ``3_2_scan_stitch.odb``        16 chains
detail_place    ``3_3_detail_place.odb``       spare cells, repair, timing repair, legal
                                               placement
cts             ``4_1_cts.odb``                clock tree, branch balance, setup and
                                               hold repair
global_route    ``5_1_global_route.odb``       global route, setup and hold repair
detail_route    ``5_2_detail_route.odb``       detailed route at 12 threads
eco             ``5_3_eco.odb``                setup and hold on extracted parasitics,
                                               reroute of touched nets and neighbours
final           ``6_final.odb``                fill, DEF, netlist, SPEF, GDS
==============  =============================  ==========================================

A stage reruns when the content of its inputs changes. Each keeps a stamp
with a hash of its input files and of the settings that its scripts read,
so a fresh checkout with new file dates reuses its results, and a routing
setting leaves synthesis alone.

Clock tree
----------

The tree builder takes each clock gate for a macro sink and delays the
ungated registers with a chain of delay buffers that overshoots by about
150 ps. ``flow/clock_balance.tcl`` measures each branch's mean arrival at
SS after the tree, and acts on every branch more than 12 ps from the
sink-weighted mean:

- The ungated registers, when late, lose the last buffer of the chain.
- A late gate loses the balance buffer ahead of it, or moves up one tree
  level onto the input net of its driver. Where the move alone would
  overshoot, the gate also gets a balance buffer ahead of it.
- An early gate gets one more ``BUFx4`` ahead of it.

Each step is taken only where the arrival that it is measured to give
(the arrival at the driver's input for a move, the mean delay of the
balance buffers in place for a buffer) brings the branch mean nearer the
target. Run 11 moved gates without that test, and its MAC 1 gate ended
31 ps early. The balance runs up to eight rounds, the slews are repaired,
and up to three more rounds measure the branches again.

- A gate clocked from another gate's branch, such as the term generator's
  history gate under the lane gate, is a branch of its own. It waits
  while the gate above it acts in the same round, since its arrival moves
  with that gate's. Until run 14 such a gate was no branch, and in run 13
  its flops ended 11.7 ps after the lane flops that feed them.
- A tree buffer that a move leaves without loads is removed at once, so
  that it no longer loads the net above it in the next round.

- The tree keeps the default routing rule. The builder's double-spaced
  nets extracted at 0.12 to 0.14 fF/um against the 0.19 that global route
  estimates, which cost run 8 about 20 ps of setup between global route
  and extraction.
- The SRAM clock pins come off before the tree. After it each gets a
  buffer of its own, a sibling of the nearest flop's leaf buffer, so the
  SRAMs are clocked with the flops that exchange data with them and no
  leaf carries an SRAM pin.
- Clock buffers are ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, with clock
  wires estimated on M5.

- A flop that the builder hangs on a trunk net, one that drives two or
  more tree buffers, moves to the nearest leaf under the same top net
  right after the tree is built. Run 10 had one such flop 60 um from its
  driver, at 81.9 ps of clock slew at SS.
- A clock driver with a pin over the target at SS on placement estimates
  grows one size at a time, before the branch balance and after it, and a
  clock port whose net is over gets a root buffer beside its pin. A
  ``BUFx12`` that cannot grow splits its loads with a twin on the same
  input net, each at the centroid of its half, so that the loads keep
  their level in the tree and their arrival. A gate at ``ICGx5`` hands its
  loads to a ``BUFx12`` beside it.
- The target is the 60 ps limit over 1.16. ``make clock-slew-error``
  compares the tree stage's estimate of every clock pin at SS with the
  final extraction, and on run 11 the worst pin of a net estimated at 40
  ps or more read up to 1.154 times its estimate (``delaynet_28_core_clk``,
  54.6 ps estimated and 61.2 ps extracted).
- The tree is built without the builder's dummy loads, which only even
  out leaf loads and took 100.7 um2 in run 10.
- Before hold repair, an input's port buffer whose loads mix setup-critical
  pins (under 100 ps of setup slack) with pins that miss hold gets a twin
  on the port net for the setup-critical ones. Hold repair delays the first
  driver on a failing path, which for an input is the port net, so in run 10
  the input stage's hold buffers stood ahead of the array's fetch gate
  enables and cost them 2.8 ps of setup.

Clock slew and skew budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every register clock pin to 60 ps of slew at TT. Clock
nets are long and dominated by their wires, and the kit has one extraction
for all corners, so a pin's slew at SS is never below its slew at TT
(run 10's worst pin read 81.9 ps at SS and 75.1 ps at TT). Both SDCs set
``set_max_transition -clock_path 60`` on every clock, the tree stage
reports its worst clock pin against it, and ``make clock-slew`` reads
every pin of both trees at SS, TT and FF on the final layout.

The skew budget comes from hold at FF, which binds before setup at SS:

- The shortest functional register pair has one gate between its flops.
  At FF an ``SDFHx1`` gives 24.6 ps from clock to ``QN`` and an ``AND2x2``
  12.5 ps, unloaded, which is 35.2 ps with the 5% early derate.
- Less the 3.2 ps hold time and the 8 ps hold uncertainty, 24.0 ps remain
  for skew at FF before such a pair needs a hold buffer.
- Arrivals at FF are 0.57 of those at SS (run 10, mean core_clk arrival
  266 against 465 ps), so the budget is 24.0 / 0.57 = 42 ps of skew at
  SS, as sign-off measures it between timed pairs.
- At SS a skew costs setup only where the capturing flop is clocked
  first. Repair after the tree takes that back with sizing, and the
  longest paths lie within the array's gated branches, so setup sets no
  tighter bound.
- Scan pairs have no gate between their flops. The chains are stitched
  along the leaves after the tree, so those pairs share a leaf.

``repair_design`` at global placement and at global route runs with the
case analysis on ``scan_en`` lifted, so the enable's net of some 8,800
loads is buffered with every other net.

Global route leaves more of M2 free for pin access, with adjustments of
0.55 on M2, 0.4 on M3, 0.25 on M4 and 0.15 above.

The global placement stage stops on an SDC line that matches nothing, a
clock missing from a register, a timing loop, an illegal cell or macro,
and a cell off the supply grid. The scan stitch stage that follows it
stops on an unconstrained endpoint, once every ``SI`` pin is on its chain.
Before the stitch the open ``SI`` pins are some 8,900 unconstrained
endpoints by design. The reset synchronizers' first ``D`` pins pass as
bounded, since their only path is the SDC's ``set_max_delay`` from the
reset ports, which ``check_setup`` lists as unconstrained because the
bound names no ``-to`` pins. ``make check_floorplan`` holds the
placed design and the flow settings to this note: outline and
utilization, macro orientation, edges and keep-outs, pin edges and bus
heights, routing and grid layers, and the chains traced from every
``scan_in`` to its ``scan_out``. ``make check_floorplan_broken`` runs the
same check on a copy with the Gram SRAM turned and chain 3 cut, and passes
only if the check fails.
