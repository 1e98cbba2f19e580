Run 13: area recovery at its causes
===================================

Release 1.1 (run 12) held 12,606.3 um2 of standard cells on its final
database and 100,630 placed cells. Run 13 takes the RTL and synthesis
changes below from synthesis on, with the outline that the floorplan rule
gives for the new netlist. No function, precision, term or throughput is
cut, and ``TERMS`` stays 16.

Each lever was first measured on a synthesis of the whole netlist with the
flow's settings at the 1.0 GHz clock, read by unit with ``make unit-area``
(cells, um2, flops, and flops whose QN drives nothing but one inverter).
Figures in this section are synthesized area without the SRAMs.

Levers
------

===  ========================================  ==============  ==============  ========
no.  lever                                     before (um2)    after (um2)     taken
===  ========================================  ==============  ==============  ========
3    multipliers as Booth rows in carry-save   11,047.8        10,209.6        yes
     form
1    bus stage 2 holds the complement          10,209.6        10,187.1        yes
1    every flop stores the complement of D     10,187.1        10,085.9        no
1    multiplier words held inverted            10,187.1        10,198.8        no
3    Booth from the synthesis tool             309.2 (18x19)   340.7           no
2    lane products paired before stage 1       1,673.8 (lane)  1,643.0         no
2    lane with three products                  not built                       no
4    term history read again from the SRAM     not built                       no
5    downsizing in the ECO stage               12,606.3        12,589.4        no
===  ========================================  ==============  ==============  ========

The multiplier row is the whole netlist less the bus change, which was
measured in the same synthesis (``u_bus`` 172.3 to 149.8 um2). The
downsizing row is run 12's routed database, before its route stopped
(see below).

Multipliers
~~~~~~~~~~~

The basis, both MACs and the term generator held ten signed multipliers,
each two registered partial products (A x the low 9 bits of B and A x the
rest) with a carry-propagate adder apiece. Each now registers the sum and
carry words of radix-4 Booth rows, compressed 3:2 in a tree. Every caller
already added two words in its next stage, so the pipeline depth and the
callers' adders stay as they were.

- 18x19 (the MACs): 309.2 to 217.0 um2, 2,674 to 1,836 cells, 56 to 70
  flops.
- 18x18 (the basis): 284.3 to 197.5 um2, 2,447 to 1,632 cells, 55 to 66
  flops. The term generator's own multiplier, written inline before,
  became a fourth instance of this shape, for 38.8 um2 less in its unit.
- Booth rows from the synthesis tool (``synth -booth``) on the old
  structure made both larger, 340.7 and 301.8 um2, so that was not taken.

Flop output inverters
~~~~~~~~~~~~~~~~~~~~~

ASAP7's flops give only QN. Synthesis maps each register with an inverter
behind QN, which the logic that reads it can often absorb, but not where a
flop feeds another flop, a port or another module. Release 1.1 had 3,492
flops whose QN drove nothing but one inverter, 514 of them in the bus
stages, and 660 at the outputs of the ten multipliers.

- Bus stage 2 now holds the complement of stage 1, and the bus output is
  its inverse. Stage 1's QN then feeds stage 2's D and stage 2's QN feeds
  the port, so neither stage keeps an inverter: 172.3 to 149.8 um2 and
  1,028 to 514 cells. Taken.
- A flop map that makes every flop store the complement of its D
  (``$_DFF_P_`` to ``DFFHQNx1`` with the inverter ahead of D, where ABC
  takes it into the cone) gave 10,187.1 to 10,085.9 um2 and 83,613 to
  80,702 cells, with flops with an inverter alone falling from 3,012 to
  1,080. Sign-off's rtl check compares registers from matching start
  states, and on that netlist it read 8,002 of 8,708 registers and every
  output as different (a trial on run 13's first floorplan). The
  complement must therefore stand in the RTL, register by register. Not
  taken.
- Holding the multipliers' sum and carry words inverted, so their QN
  leaves the module directly, removed their 660 inverters but made each
  18x18 multiplier 6.6 um2 larger, 10,198.8 um2 in all. The inverted
  compressor outputs cost more than the inverters. Not taken.
- 3,012 flops with an inverter alone remain. The largest groups are the
  term generator (547), where each history slot feeds both the next slot
  and the term multiplexers, the basis (316), the coefficient banks
  (194) and the SRAM wrappers' read data registers (256). At 0.044 um2
  an inverter they hold about 130 um2.

MAC lane
~~~~~~~~

- Compressing each part's two products into one carry-save pair before
  the stage 1 register cut 180 flops and 30.8 um2. It was not taken. The
  lane's stage 1 paths were the second worst of release 1.1 at SS (+10.0
  ps at ``u_refit/u_lane/sum_1_im[22]``), and the pairing adds two
  full-adder levels to them.
- A lane of three products was not built. In square mode the four
  products form \|a\|^2 and \|b\|^2 in one slot, which packs the Gram
  diagonal. Three products give one of them a slot, so the diagonal would
  take 16 slots a sample instead of 8, 2,048 cycles more. The bench's
  refit takes 42,723 cycles, which would leave 229 of the 45,000, and the
  Gram schedule would change with it.

Term history
~~~~~~~~~~~~

The term generator's 1,938 flops are not a sample history. Its slots hold
base terms, products of a sample and an older envelope, 26 slots of 36
bits, and 16 staging words in which the next pair is formed while the Gram
unit reads the current one.

- Without the slots, every term of both samples of a pair must still be
  held while the Gram unit reads them in any order over the pair's 288
  lane slots: 32 words of 36 bits, 1,152 flops, against 936 in the slots
  now. Forming the next pair at the same time needs another 1,152, more
  than today's 1,512 in all.
- Forming the next pair only after the current one is read saves the
  staging, but it costs about 44 cycles a pair (19 products a sample,
  fetch and pipeline), 5,632 cycles over 128 pairs, against 2,277 left
  under 45,000.

So reading the lagged samples again from the capture SRAM does not pay,
and the history stays.

Downsizing
~~~~~~~~~~

A downsizing step in the ECO stage was tried on run 12's routed database
(``runs/12_hold_and_downsize.rst``). Counted against the drives that the
flow may use, run 12's 7,325.8 um2 of cells with more than 100 ps of
setup slack stood only 26.9 um2 above their smallest drive, not the 416
um2 that the old area report gave with the excluded sizes. The step
resized 554 cells for 16.9 um2, rerouted 15,649 nets around them and
stopped in detailed routing with DRT-1231. Not taken.

Area by unit
------------

Synthesized, from ``make unit-area`` on release 1.1 (run 12) and run 13:

================  =========  ==========  =========  ==========  ========
unit              cells 1.1  um2 1.1     cells 13   um2 13      change
================  =========  ==========  =========  ==========  ========
array             35,025     4,100.2     30,133     3,561.2     -539.0
MAC lane          13,450     1,673.8     13,450     1,673.8     0.0
basis             13,557     1,575.6     11,112     1,315.2     -260.4
term generator    11,489     1,453.7     11,155     1,414.9     -38.8
solver            10,823     1,228.2     10,785     1,228.1     -0.1
Gram              1,961      271.9       1,961      271.9       0.0
capture           1,604      230.3       1,604      230.3       0.0
bus stages        1,028      172.3       514        149.8       -22.5
rest              2,899      342.4       2,899      342.4       0.0
total             91,836     11,047.8    83,613     10,187.1    -860.7
================  =========  ==========  =========  ==========  ========

The array holds the coefficient banks, both MACs with their six
multipliers and the output stage. The multipliers account for 838.2 um2
of the change, the bus stages for the rest.

Area by class
-------------

Final database, from ``make area-classes``:

==========  ==========  ==========  ========
class       1.1 (um2)   13 (um2)    change
==========  ==========  ==========  ========
clock       245.7       257.2       +11.5
hold        116.0       151.8       +35.8
electrical  117.1       117.0       -0.1
timing      31.0        10.5        -20.5
scan        640.2       649.8       +9.6
rest        11,456.3    10,087.1    -1,369.2
total       12,606.3    11,273.3    -1,333.0
==========  ==========  ==========  ========

- The total is 10.57% below release 1.1, against the 10% target (at most
  11,345 um2).
- ``rest`` is the synthesized logic as placement left it. It fell by 508.5
  um2 more than synthesis did: in run 12 placement's repair grew it by
  398.2 um2 over the synthesized area, in run 13 it ended 106.7 um2
  below. We did not break that difference down by path.
- Scan grows with the 131 more flops of the carry-save words.
- Timing repair after the tree added 10.5 um2 instead of 31.0.

Hold cells
~~~~~~~~~~

``make hold-classes`` on run 13's final database: 2,082 hold cells, all
``BUFx2_ASAP7_75t_R``, 151.8 um2, against 1,591 and 116.0 um2 in run 12.
Medians of the tightest hold path through each cell at FF:

==============  =====  =====  =========  =======  =========  ==========
endpoint        cells  um2    endpoints  skew     hold time  data delay
==============  =====  =====  =========  =======  =========  ==========
scan SI         61     4.4    27         32.4 ps  4.8 ps     61.5 ps
SRAM input      595    43.4   220        12.9 ps  50.0 ps    56.3 ps
functional D    1,426  104.0  995        27.0 ps  4.5 ps     52.0 ps
==============  =====  =====  =========  =======  =========  ==========

- Inside the term generator, 659 cells on 628 endpoints, against 33 in run
  12: flop to flop paths of the term history with a median data delay of
  19.5 ps and a median skew of 15.4 ps. The RTL of that history did not
  change, so the cause lies in the tree that run 13 built for its gated
  clock. This is where the hold class grew.
- Input ports: 537 cells on the 257 bus inputs (727 in run 12), 145 on
  the capture inputs, 76 on the other ports. The minimum input delay of 0
  ps counts from the register nearest the mean clock arrival, and the bus
  stage 1 flops take their clock about 35 ps later.
- SRAM inputs: 595 cells for the macros' 50 ps hold time, which rests on
  typical-only models.

Fixes at these causes belong to the tree stage (the history branch, and
the input stage registers clocked no later than the mean arrival) or to
the integration budgets, and were not made in this release.

Run 13
------

Run 13 takes the RTL of commit 0220ecc from synthesis to GDS. The
floorplan rule gives a die of 211.680 x 132.300 um (28,005 um2) for the
10,188 um2 netlist, against run 12's 218.592 x 136.620 um. Every stage
after synthesis is the flow of release 1.1, with the ECO route changed as
below.

=============  ========  ======  ========  ==========
stage          WNS (ps)  hold    overflow  area (um2)
=============  ========  ======  ========  ==========
detail_place   +0.3      n/a     n/a       10,845.1
cts            +4.6      +9.1    n/a       11,257.2
global_route   +5.0      +10.1   0         11,269.7
detail_route   n/a       n/a     0         11,269.7
eco            +14.1     +5.2    n/a       11,273.3
=============  ========  ======  ========  ==========

- Global routing had no overflow on any layer, in the bus band and the
  array region as elsewhere. M2 carried 55% of its capacity and M3 and M4
  36% and 35%.
- Detailed routing ended with no violation at 12 threads.
- The ECO stage added one buffer for slew and 44 hold buffers, 2 in
  shift and 42 in func at 29 endpoints, most of them SRAM inputs. Its
  route stopped with DRT-1231 on the SE pin of
  ``u_refit/u_gram/u_gram_ram/read_data[32]``, whose net it had not
  touched. A second route in the same session, after freeing the nets
  within 3 um of that flop, kept 510 violations through 64 repair passes.
  The stage now routes in a session of its own and starts a new one for
  each retry (``flow/eco_route.tcl``). The second session routed to zero
  violations.

Sign-off
~~~~~~~~

``signoff run --record`` on the final database ends in ``SIGNOFF PASS``
with 29 checks passed (frozen, antenna, levels, faults and record not
applicable):

==============  ==========  ==========  ==========
slack (ps)      SS          TT          FF
==============  ==========  ==========  ==========
setup, func     +15.8       +170.5      +256.7
setup, shift    +750.1      +832.0      +876.1
hold, both      +27.3       +14.6       +5.2
==============  ==========  ==========  ==========

- Clock slew at every clock pin (``make clock-slew``): 57.6 ps at SS
  (``clkbuf_0_u_refit/lane_clk/A``), 44.1 ps at TT and 40.8 ps at FF,
  against 60 ps.
- core_clk skew as sign-off reads it: 58.8 ps at SS, against run 12's
  50.9 ps and the 42 ps budget. The tree stage's branch means end at
  -14.8 to +9.7 ps. Run 13 changed no tree setting, and the row stays in
  ``signoff/pending``.
- Port skew 33.8 ps, static IR drop 2.02% (14.1 mV), SLVT 1.4% of cells,
  utilization 50.44%.
- Routed utilization is 50.44% instead of about 52%, since the cells grew
  10.6% from synthesis to the final database against the rule's 15%. A
  52% outline of run 13's area would be about 3% smaller still.

Power
~~~~~

``make power-ratios`` on the final database, standard cells at TT with
extracted parasitics and the bench's activity (``runs/13_power.txt``):

==========  =============  =============  ===========
load        run 13 (mW)    release 1.1    ratio
==========  =============  =============  ===========
full        35.71          39.26          100%
partial     17.71          20.85          49.6%
idle        2.68           3.23           7.5%
==========  =============  =============  ===========

Full load falls by 3.55 mW, 3.06 mW of it in the cancel path, where the
multipliers are the only change.

Own checks
~~~~~~~~~~

On run 13's final database ``make own-checks`` ran scan shift, four-state
simulation, design figures, clock insertion, clock slew, power ratios and
hold classes, each with its broken copy. All passed but
``clock-slew-broken``, whose edited leaf net passed at ten times its
length. That twin now edits the leaf net with the most capacitance, and
it then failed on that net's 13 pins alone, as it must. ``make
views-check`` and ``views-check-broken`` passed, with the models within
0.20 ps of the block at every corner.

Checksums
~~~~~~~~~

SHA-256 sums of run 13's build (``make views-checksums``). No second
build has been made to show that they repeat:

============================  ====================================================================
file                          SHA-256
============================  ====================================================================
``6_final.gds``               ``0c578ae91b3a59ec296d805b37bac43974c1314944bd9d17fb6b6cb4bde3a21b``
``6_final.v``                 ``fa0347e3ddda633480794deeeeea2d352b3fd1b2d4331f66d347c24134e5524b``
``sic_top_{SS,TT,FF}.spef``   ``dafaac62a25ac06cd1b7b5592dd1c6a17dc925e030b5d5847c2489d78e81f1ed``
============================  ====================================================================

Not done
--------

``make signoff`` from a clean checkout of a release 1.2 commit, with
``build/`` empty and ``make views`` after it, has not been run. Run 13's
own build took about 3 hours from synthesis through its own checks, so
release 1.2 is not yet signed off and release 1.1 stays the signed-off
release.
