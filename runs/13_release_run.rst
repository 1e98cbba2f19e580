Release 1.2: the clean run of run 13
====================================

Release 1.2 is run 13's build: the RTL of commit 0220ecc through the flow
of commit 6abf058. The candidate is commit 1da5c85, the newest main on
which the build inputs were still run 13's. We ran ``make signoff`` and
then ``make views`` from a clean clone of it, with ``build/`` linked to a
new empty folder. The run did not sign the release off. Its tree stage
mirrored one cell other than run 13's did, every later result followed
from that, and sign-off's ``rebuilt`` check found the committed Liberty
views (run 13's) more than 1% away from the ones just built.

Candidate
---------

Commits after 6abf058 and up to 1da5c85 that change a file the build
reads:

=======  ==================================  ======================================
commit   files                               effect on the build
=======  ==================================  ======================================
d71214d  ``scripts/hold_buffers.tcl``,       own check ``hold-classes`` added,
         ``scripts/break_hold.tcl``,         reads the final database only
         ``scripts/scripts.mk``
85e6ee6  ``scripts/area_classes.tcl``        report, not run by ``make signoff``
c070172  ``views/*``                         run 13's views, compared by sign-off
8632a75  ``runs/signoff.csv``,               sign-off's record and pending rows
         ``signoff/pending``
2beb8b9  ``scripts/scripts.mk``              own check ``clock-slew-broken``
7bfb5e9  ``scripts/check_floorplan.tcl``     own floorplan check, reads only
=======  ==================================  ======================================

None of them touches ``rtl/``, ``constraints/``, ``flow/`` or the
settings, so the flow builds run 13's database from them. The other
commits change documents only.

Clean run
---------

=====================  =====================  ==============  ===========  ==================
target                 wall time              peak memory     exit status  verdict
=====================  =====================  ==============  ===========  ==================
``make signoff``       3 h 9 min (11,344 s)   15.3 GB in one  2            ``SIGNOFF FAIL``,
                                              process                      every own check and
                                                                           the views check pass
``make views``         5 s                    0.2 GB          0            views already built
=====================  =====================  ==============  ===========  ==================

Flow runs of the next release and tree stage trials shared the machine
for most of that time.

Every stage up to detailed placement wrote run 13's database byte for
byte (``1_synth.v`` to ``3_3_detail_place.odb``). The tree stage's
database was the first to differ.

Sign-off passed 29 checks and failed ``rebuilt``:

::

    FAIL  rebuilt      3 of 9 items passed, 1 s
    SIGNOFF FAIL sic_top (not signed off): 29 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels, faults

    fail views/sic_top_SS.lib 516 entries differ from build/flow/views/sic_top_SS.lib:
      sic_top/core_rst_n/capacitance (0.8982 against 0.8628), ...

The LEF and both mode SDCs were equal. The six Liberty views differed in
430 to 518 entries, on pin capacitances and port timing, by more than the
check's 1%.

================================  ==================  ==================
figure (sign-off)                 run 13 (recording)  clean run
================================  ==================  ==================
setup, func, SS / TT / FF         +15.8 / +170.5 /    +13.5 / +171.6 /
                                  +256.7 ps           +257.9 ps
setup, shift, SS / TT / FF        +750.1 / +832.0 /   +750.3 / +832.1 /
                                  +876.1 ps           +876.1 ps
hold, SS / TT / FF                +27.3 / +14.6 /     +28.6 / +14.2 /
                                  +5.2 ps             +4.4 ps
core_clk skew at SS               58.8 ps             57.5 ps
port skew at SS                   33.8 ps             32.9 ps
placed cells                      86,461              86,467
standard-cell area                11,273.3 um2        11,274.0 um2
wire length                       482,272 um          482,354 um
power, all instances, TT          61.39 mW            61.38 mW
static IR drop                    2.02%               2.02%
================================  ==================  ==================

Why the build did not repeat
----------------------------

The two tree stage databases hold the same cells at the same places. One
orientation differs:

::

    run 13      u_refit/u_lane/_20149_ XNOR2x2_ASAP7_75t_L 131922 88290 R180
    clean run   u_refit/u_lane/_20149_ XNOR2x2_ASAP7_75t_L 131922 88290 MX

The two logs differ in one line, the count of the stage's last
``optimize_mirroring`` (``DPL-0020 Mirrored 25786 instances`` against
25,785). The global route, the ECO stage's reroute (three attempts in the
clean run, two in run 13) and everything after it then followed apart.

``optimize_mirroring`` collects the nets in a hash map keyed by their
addresses, sorts them by half-perimeter with an unstable sort, and then
mirrors each candidate cell greedily in that order. Nets of equal
half-perimeter therefore come in the order of their addresses, and a
session that has run eight threads leaves its nets at addresses that
change from run to run. Four sessions that read run 13's tree database
and ran ``optimize_mirroring`` at one thread gave the same 4,280 mirrored
cells each time.

The flow now mirrors in a session of its own (``flow/mirroring.tcl`` and
``flow/mirror.tcl``): the stage saves its database, a new session at one
thread reads it and mirrors, and the stage applies the orientations that
it reports. The detail placement stage, whose mirroring happened to
repeat here, does the same. The fix changes the build, so it makes a new
candidate, which needs its own build, views and clean run.

Checksums
---------

============================  ====================================================================
file                          SHA-256
============================  ====================================================================
``6_final.gds``, run 13       ``0c578ae91b3a59ec296d805b37bac43974c1314944bd9d17fb6b6cb4bde3a21b``
``6_final.gds``, clean run    ``b8daa7c1b7d7156c14ffcef1886e4799abcc086f86727f7944439740c5536aff``
``6_final.v``, run 13         ``fa0347e3ddda633480794deeeeea2d352b3fd1b2d4331f66d347c24134e5524b``
``6_final.v``, clean run      ``fedd795af15d95305893b780a4f23ca9c9cf81e4fae23076ebc2b94b8c67a5f5``
SPEF, run 13                  ``dafaac62a25ac06cd1b7b5592dd1c6a17dc925e030b5d5847c2489d78e81f1ed``
SPEF, clean run               ``717ee28abdc15e5f3f8de3a85d7413a2571b957aa578f06f6419ba631faf91e3``
============================  ====================================================================

The SPEF is the same file for SS, TT and FF in each build.

No sum repeats. Run 13's sums came from one build, the clean run's from
another, and the two differ from the tree stage on.

ECO slew count against sign-off
-------------------------------

The ECO session of run 12 counted 24 pins over the slew limit after its
own repair, while sign-off's electrical check passed the final database.
We read both sides on runs 12 and 13 with ``scripts/slew_reading.tcl``,
which loads corners, parasitics and constraints as the ECO stage does,
counts the pins over the limit, and counts again after ``repair_design``:

=================================  ===========================  ===========================
                                   ECO stage                    sign-off ``electrical``
=================================  ===========================  ===========================
database                           ``5_2_detail_route.odb``     final database
parasitics                         the flow's extraction of     its own extraction of the
                                   the routed database, before  final database, with cut
                                   the ECO                      resistances set
corners                            SS and FF in one session     SS, TT and FF, one a session
limit                              320 ps, the libraries'       320 ps, the libraries'
                                   ``max_transition``           ``max_transition``
=================================  ===========================  ===========================

==========================================  ==============  ==============
pins over 320 ps                            run 12          run 13
==========================================  ==============  ==============
ECO session, SS, before its repair          26              17
ECO session, FF, before its repair          20              31
ECO session, SS, after ``repair_design``    20 (333.3 ps)   0 (315.6 ps)
ECO session, FF, after ``repair_design``    0               0 (305.0 ps)
final database, sign-off's SS parasitics    0 (317.5 ps)    0 (315.6 ps)
==========================================  ==============  ==============

- The limits agree. Both read the 320 ps ``max_transition`` of the
  libraries, since the SDC sets only the clock-path limit of 60 ps.
- The extractions agree. On run 13's final database the flow's SPEF and
  sign-off's give the same worst pins, 315.63 ps at SS and 304.96 ps at
  FF.
- The count differs on the nets that ``repair_design`` buffers inside the
  ECO session. Run 12's 20 pins lie on five array bank word flops' output
  nets, each now driving a new ``wire`` buffer. The session still holds
  those nets' extracted parasitics from before the split, so the driver
  sees the whole old wire, while the repair judged the split on
  estimates (``EST-0027``). The reroute and the final extraction clear
  them, and sign-off reads none.
- The ECO session does not load TT. Sign-off's worst pin at TT (300.8 ps
  on run 13) lies between SS and FF.

The run 12 record counted 24 in a session that went on to setup and hold
repair; the reading above stops after ``repair_design``. No flow change
follows from it.
