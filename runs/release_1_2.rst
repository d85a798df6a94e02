Release 1.2
===========

Release 1.2 is the power recovery of the 1.2 GHz grade: the design of release 1.1 at 833 ps, with the
same function, outlines and benches. The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit b9dba90 with an empty ``build/``. It took
76 minutes (4,564 s). It gave SIGNOFF PASS for the tile and then for the top, with the power goals
and the outline goals judged. Five of the six own checks passed; the targets check failed on the tile's
utilization, and the hand-off manifest then stopped on make's error line in that check's log, so
``make signoff`` exited 2. Commit e062dd9 mends the manifest and commit 60d4c9a, the release, lists the
utilization as pending; at 60d4c9a, on the same build, ``make checks`` and ``make handoff`` ran: ``make checks`` passed, the targets check's failure being the pending row, and ``make handoff`` wrote the package of 29 files, whose manifest (commit 60d4c9a, working tree clean) reads "NOT signed off", since it counts every own check's verdict and the targets check failed. ``signoff
run --release`` then ran on each level of that build, each with its own output folder. The run records
"Where the power goes in release 1.1" and "Power recovery at 833 ps" give the causes and the runs that
led here.

Sign-off
--------

From the build's log::

    cells resized: 7
    cells swapped to another threshold: 4579
    cells added: 1 (1 BUFx2_ASAP7_75t_R)
    SLVT cells: 3633 of 26092 (13.9%)
    eco func: closing check pass
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_latency_cycles=19 synth_cells=21865 die_area_um2=6551.8 ... power_mw=5.9093 period_ns=0.833 setup_slack_ns=0.015217 hold_slack_ns=0.007254
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    cells resized: 1
    cells added: 1 (1 BUFx4_ASAP7_75t_R)
    SLVT cells: 0 of 41208 (0.0%)
    eco func: closing check pass
    PASS  drc          3 of 3 items passed, 2998 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mpixels_per_s=686 synth_cells=32813 die_area_um2=1.5213e+05 ... power_mw=114.45 period_ns=0.833 setup_slack_ns=0.016999 hold_slack_ns=0.006797
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tile utilization: 56.2% of the 6,202.1 um2 core in 21,539 synthesized cells (3,485.9 um2); 61.8% with the layout's 4,554 added cells, 62.3% with taps too; limit 57% to 59% of the core in synthesized cells: FAIL
    targets: FAIL (tile utilization)
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    manifest.py: /work/rel12/build/checks/targets.log ends in an unparsed line: make[2]: *** [verify/targets/rules.mk:21: check-targets] Error 1

The ECO lines are the tile's, then the top's. At the tile the ECO's threshold recovery swapped 4,563
cells to a higher threshold (11,950 swaps taken back by slack), and with the repair rounds' own swaps
4,579 cells end on another threshold; the SLVT share after the ECO is 13.9% (17.8% after synthesis). At the top the ECO mended two
hold ends that missed its 2 ps margin (-6.2 ps before it, +4.6 ps after, on its timing).

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of its record (commit bd12e5d).

=========================  =================  =================  =================  =================
figure                     tile, 1.1          tile, 1.2          top, 1.1           top, 1.2
=========================  =================  =================  =================  =================
power at TT (workload)     8.99 mW            5.909 mW           143.4 mW           114.45 mW
leakage at TT / SS         0.063 / 0.436 mW   0.048 / 0.326 mW   3.61 / 6.75 mW     3.49 / 5.85 mW
setup at SS (func)         +8.5 ps            +15.2 ps           +32.6 ps           +17.0 ps
hold at FF                 +9.0 ps            +7.3 ps            +5.96 ps           +6.8 ps
hold buffers               1,664              743                3,095              825
clock gates                466                64                 1,648              1,650
flops per gate             5.9                53.0               6.0                5.9
clock tree buffers         223                162                478                481
synthesized cells          22,592             21,865             32,652             32,813
placed logic cells         27,434 (+5.5%)     26,093 (+0.4%)     44,303 (+16.4%)    41,304 (+8.6%)
SLVT                       15.7%              13.9%              1 cell             none
die area                   6,551.8 um2        6,551.8 um2        152,126 um2        152,126 um2
IR drop                    0.27%              0.30%              1.23% / 1.23%      1.27% / 1.05%
throughput (bench)         -                  -                  686 Mpixel/s       686 Mpixel/s
tile latency               19 cycles          19 cycles          -                  -
coverage, lines/branches   100% / 100%        100% / 100%        98.96% / 98.34%    98.97% / 98.38%
mutants, all/control       30/30, 19/20       30/30, 19/20       29/30, 20/20       29/30, 20/20
=========================  =================  =================  =================  =================

The top's leakage counts its tiles; the leakage at SS is the project's own run (below). The hold
buffers, gates and tree buffers are counted in the final netlists by the breakdown script (gates and
tree) and by cell name (hold). The top's IR drop is VDD / VSS. The tile's placed cells fell by 1,341,
mostly clock gates (402 fewer) and hold buffers (921 fewer).

Power by class
--------------

``make power-report POWER_BUILD=<the release build>`` (the project's breakdown of sign-off's power
tables, with its own leakage run at SS) against the same report of release 1.1 (record "Where the
power goes in release 1.1"). TT figures are sign-off's own; SS leakage is the project's run.

==========================  ========  ========  ==============  ==============
class (mW at TT)            tile 1.1  tile 1.2  top's own 1.1   top's own 1.2
==========================  ========  ========  ==============  ==============
flops                       3.271     2.531     6.399           6.075
logic                       2.269     1.853     2.949           3.425
clock tree                  1.903     0.937     5.307           5.422
clock gates                 0.869     0.149     1.987           1.930
repair buffers              0.312     0.207     8.342           7.253
hold buffers                0.236     0.105     0.331           0.150
port buffers                0.127     0.128     0.032           0.036
level's own cells           8.987     5.909     25.347          24.291
line buffers (Liberty)      -         -         22.204          18.887
line buffers (1.0 mW each)  -         -         24.000          24.000
eight tiles                 -         -         71.894          47.274
block                       -         -         143.444         114.451
leakage at TT               0.0632    0.0477    3.6137          3.4878
leakage at SS               0.4363    0.3263    6.7479          5.8531
==========================  ========  ========  ==============  ==============

The tile's flops fell by 0.74 mW and its logic by 0.42 mW with the strip registers gated; its clock
gates by 0.72 mW and its tree by 0.97 mW with 64-bit banks (the tree's buffers behind the gates now
toggle only when the gate is open). At the top the line buffers fell by 3.3 mW with the skipped reads
and the repair buffers by 1.1 mW; its logic rose by 0.48 mW. The top's leakage counts the tiles' (eight
times the tile's) and the line buffers' typical figure at both corners.

Clock gating
~~~~~~~~~~~~

From the breakdown (each gate's enable duty is its enable pin's static probability in sign-off's
activity of the level's workload):

===============================  ========  ========  ========  ========
figure                           tile 1.1  tile 1.2  top 1.1   top 1.2
===============================  ========  ========  ========  ========
gates                            466       64        1,648     1,650
flops behind a gate              2,741     3,394     9,668     9,668
flops behind no gate             694       41        1,015     1,015
flops per gate, mean             5.9       53.0      6.0       5.9
mean enable duty                 0.317     0.288     0.169     0.156
gates open over 0.9 of the time  0         0         0         0
===============================  ========  ========  ========  ========

Each tile under the top's workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-flat POWER_FLAT_FROM=<the release build> THREADS=2`` (the project's flat power run,
about 15 minutes beside the release run) simulated the top's sustained workload on the final netlists
of the top and its eight tiles and timed the power at TT with each level's flow extraction:

================================  ========  ===========================
instance                          1.1 (mW)  1.2 (mW)
================================  ========  ===========================
each tile, top's workload         20.96     18.85 (18.848 to 18.860)
each tile, tile bench, this run   8.73      5.56
each tile, sign-off (tile bench)  8.99      5.91
top's own cells and line buffers  62.06     56.15
whole block (no 1.0 mW addition)  229.73    206.97
================================  ========  ===========================

Under the top's workload the block never holds a tile (``hold`` at 0, ``strip_valid`` high 99.3% of
the time, against 0.62 and 0.89 on the tile bench) and the strip bits toggle 0.433 times a cycle
against 0.126, so the tile's gated strip registers load in nearly every cycle there and save little
there; a tile still draws 2.1 mW less than in 1.1 under that workload. Sign-off's figure of the block
counts each tile at 5.91 mW and stays as it is. The method read the tile bench's own run 6% below
sign-off's figure (5.56 against 5.91 mW; 3% in 1.1); the cause of that difference was not traced.

Flat timing and the clock tree
------------------------------

The flat timing check timed the top with its eight tiles on sign-off's netlists and extraction. Every
tile's accumulator loops are met at both corners, and the eight rows are the same:

=========  ======================  ======================  ================  ================
tile       25-bit loop setup (SS)  15-bit loop setup (SS)  25-bit hold (FF)  15-bit hold (FF)
=========  ======================  ======================  ================  ================
u_tile0-7  +27.17 ps               +38.89 ps               +40.44 ps         +34.61 ps
=========  ======================  ======================  ================  ================

The loops keep less setup than in 1.1 (+38.16 and +66.72 ps), because the tile's threshold recovery
gives slack above its margin back. The whole block has +16.89 ps of setup at SS and +6.74 ps of hold at
FF in func mode (1.1: +15.48 and +5.72). The data paths across the tile edges keep 114.74 ps of setup
and 26.24 ps of hold (1.1: 77.56 and 39.14), the tile inputs now carrying their 13 ps minimum delay;
the scan links 166.74 ps of setup at SS and 35.02 ps of hold at FF. On the flow's extraction the whole
block reads +7.74 ps of setup at SS.

``clk`` reaches its 38,107 registers 441.3 to 484.9 ps after the pin at SS (skew 43.6 ps; 1.1: 58.8)
and 251.5 to 291.8 ps at FF (40.4 ps; 1.1: 69.2). Within one tile the skew is 24.1 ps at SS and 17.3
ps at FF. ``reg_clk`` reaches its 80 registers at 100.2 to 101.7 ps (SS). The top's tree has 481 cells
and the tile's 162 (breakdown); the tile's tree builder reported 153 buffers, a 60.2 ps largest slew at
a register at SS and 11.1 ps of skew, and sign-off's clocks check passed at both levels.

Timing models from sign-off's extraction
----------------------------------------

The func models of both levels were written again from sign-off's extraction of each corner, in a copy
of the release build (``make tile-views-only`` and ``make top-views-only`` with ``TILE_VIEWS_SPEF`` and
``TOP_VIEWS_SPEF`` set to ``build/signoff/<level>/parasitics/<corner>.spef``), and compared with the
package's models, which come from the flow's extraction. The integration notes give the table: the
minimum period is 2.4 to 6.4 ps shorter on sign-off's extraction, and the clock tree arcs differ by at
most 0.9 ps at the tile and 6.8 ps at the top. The own check ``models`` held the package's models to
their netlists within 1.0 ps at the tile and 3.3 ps at the top.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 10 --out build/release/NAME`` ran on the release build, the
tile first and then the top, each alone as a whole sign-off::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and give the whole run's slacks and power (tile +15.2 and +7.3 ps,
5.909 mW; top +17.0 and +6.8 ps, 114.45 mW). They took 335 s (tile) and 2,780 s (top), most of it the
top's DRC. The tile's release run noted that 19 of 10,316 compare points of its equivalence check
(``u_products.middle_weights`` bits) rest on 20,000 random cycles rather than a proof; the build's run
of the same check proved every point.

Mutant proofs
-------------

``/usr/bin/time -v make mutant-proofs MUTANT_PROOF_JOBS=3`` ran on a worktree of commit b9dba90 (whose
RTL, miter and patches equal the release's) with an empty ``build/``, beside the release runs::

    tile_hold_term: pass (proved, as expected, 61 s)
    tile_valid_inverted: pass (counterexample, as expected, 71 s)
    feeder_lemma: pass (proved, as expected, 4 s)
    top_checked_clear: pass (proved, as expected, 405 s)
    top_frame_end_unseen: FAIL (no answer, expected counterexample, 109 s)
    mutant-proofs: FAIL

The kernel's out-of-memory killer stopped ``top_frame_end_unseen``'s solver (exit -9) while the top's
release run held most of the memory, so that run ended without an answer, a failure. The same proof,
run again alone with ``verify/mutant_proof/prove.py ... step --name top_frame_end_unseen`` once the
release runs had ended, gave its counterexample as expected (359 s). The make target as a whole was
not run again. The survivors are the same two mutants as in release 1.1 (top 13 in this draw, the
feeder's ``cfg_checked_q`` clear; tile control 108, the input stage's hold term). The tile's miter
relation was rewritten for the gated strip registers (commit 9cf3ad5): with the old relation the
proof gave a counterexample in group 1, an assumption that no longer held, and the bad input
``tile_valid_inverted`` still fails group 1 with the new one.

DRC windows
-----------

The release build's draw (seed 0) checked 36 of the tile's 70 windows and 314 of the top's 1,566, and
found nothing beyond the stock rules (11,623 stock markers at the tile, 225,054 at the top). The
release runs draw the same seed. The other windows were not checked on the 1.2 layouts.

Other runs of this release
--------------------------

A first clean ``make signoff`` of commit 35acbba (64-bit gate banks at the top) passed the tile's
whole sign-off, whose layout equals this build's byte for byte, and was stopped during the top's
sign-off once its top showed 1,827 hold buffers, over the target; clean builds of deecd0c and
d8cc61a before it, and of 0c26869 after it, were stopped in their tile phase when settings changed. CI (``.ci/run``) passed
on a clean clone of commit b9dba90 with an empty HOME in 13 minutes (793 s). ``make power-report``
and ``make power-flat`` ran on this build beside the top's release run.

What went unchecked
-------------------

- DRC windows that no draw reached: 34 of the tile's 70 and 1,252 of the top's 1,566.
- The line buffers' insides and their timing and power at corners other than typical. Power, the
  top's IR drop and the paths at the line buffers are estimates.
- The ECO's planted case on this build's databases.
- The two surviving mutants at the ports; they are covered by proofs, not by tests.
- The tile's utilization target (pending), and, in the own targets check, the release's targets of
  leakage, SLVT share and hold buffers, which are counted in this record instead.
- The block's power under its own workload is the project's flat run, not sign-off's.

