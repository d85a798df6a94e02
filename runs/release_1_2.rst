Release 1.2
===========

Release 1.2 is the power recovery of the 1.2 GHz grade: the design of release 1.1 at 833 ps, with the
same function, outlines and benches. Its release commit is 1ee7f6a. The build is ``make signoff
THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of that commit with an empty
``build/``. It took 71 minutes (4,249 s), gave SIGNOFF PASS for the tile and then for the top with the power
goals and the outline goals judged, passed all six own checks and wrote the hand-off package, whose
manifest reads "signed off"; ``make signoff`` exited 0. ``signoff run --release`` then ran on each
level of that build, each with its own output folder, and passed.

The same command in a clean clone of commit a0ac71d, which differs from the release commit only in
the power breakdown script and its bad cases, ran before it (4,396 s, exit 0, every check passing). Its final DEFs
equal the release build's byte for byte, its GDS files differ only in the dates that each structure
record carries, and its sign-off figures are the same (below), so the measurements that read a build
(``make power-report``, ``make power-flat`` and the models from sign-off's extraction) ran on that
build, before the release build.

The run records "Where the power goes in release 1.1" and "Power recovery at 833 ps" give the causes
and the runs that led here, and "Tile core sized inside the frozen die" the last change of layout.
Commit 60d4c9a was first named release 1.2, on a clean build of commit b9dba90; its own targets check
failed on the tile's utilization (56.2%), and its figures are kept at the end of this record.

Sign-off
--------

From the build's log::

    cells resized: 6
    cells swapped to another threshold: 3794
    cells added: 0 ()
    SLVT cells: 3306 of 25134 (13.2%)
    eco func: closing check pass
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_latency_cycles=19 synth_cells=21865 die_area_um2=6551.8 core_area_um2=6022.3 cell_area_um2=3777.2 ... power_mw=5.8856 period_ns=0.833 setup_slack_ns=0.014068 hold_slack_ns=0.008211
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    cells resized: 6
    cells added: 4 (4 BUFx2_ASAP7_75t_R)
    SLVT cells: 0 of 41546 (0.0%)
    eco func: closing check pass
    PASS  drc          3 of 3 items passed, 2707 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mpixels_per_s=686 synth_cells=32612 die_area_um2=1.5213e+05 core_area_um2=1.5036e+05 cell_area_um2=7369.3 ... power_mw=114.49 period_ns=0.833 setup_slack_ns=0.030828 hold_slack_ns=0.005142
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    manifest: 29 files, signed off

The ECO lines are the tile's, then the top's. At the tile the ECO's first round lifted setup from
+4.7 ps (21 ends under its 12 ps margin) to +11.3 ps, and its threshold recovery then swapped 3,768
cells to a higher threshold (12,389 swaps taken back by slack), ending at +12.1 ps at SS and +8.3 ps of
hold at FF on its timing; with the repair rounds' own swaps 3,794 cells end on another threshold, and
the SLVT share after the ECO is 13.2% (17.8% after synthesis). At the top the ECO mended ten hold ends
that missed its 2 ps margin (-3.9 ps before it, +2.5 ps after, on its timing) with four buffers and
six resized cells. The tile's targets line::

    tile utilization: 58.1% of the 6,022.3 um2 core in 21,660 synthesized cells (3,498.1 um2); 62.7% with the layout's 3,475 added cells, 63.2% with taps too; limit 57% to 59% of the core in synthesized cells: pass

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of its record (commit bd12e5d).

=========================  =================  =================  =================  =================
figure                     tile, 1.1          tile, 1.2          top, 1.1           top, 1.2
=========================  =================  =================  =================  =================
power at TT (workload)     8.99 mW            5.886 mW           143.4 mW           114.49 mW
leakage at TT / SS         0.063 / 0.436 mW   0.050 / 0.345 mW   3.61 / 6.75 mW     3.51 / 6.02 mW
setup at SS (func)         +8.5 ps            +14.1 ps           +32.6 ps           +30.8 ps
hold at FF                 +9.0 ps            +8.2 ps            +5.96 ps           +5.1 ps
hold buffers               1,664              758                3,095              1,055
clock gates                466                64                 1,648              1,650
flops per gate             5.9                53.0               6.0                5.9
clock tree buffers         223                151                478                522
synthesized cells          22,592             21,865             32,652             32,612
placed logic cells         27,434 (+5.5%)     25,135 (-3.3%)     44,303 (+16.4%)    41,642 (+9.5%)
SLVT                       15.7%              13.2%              1 cell             none
die area                   6,551.8 um2        6,551.8 um2        152,126 um2        152,126 um2
core                       66.582 x 93.150    66.582 x 90.450    -                  -
utilization, synthesized   58.6%              58.1%              -                  -
IR drop                    0.27%              0.30%              1.23% / 1.23%      1.14% / 1.06%
throughput (bench)         -                  -                  686 Mpixel/s       686 Mpixel/s
tile latency               19 cycles          19 cycles          -                  -
coverage, lines/branches   100% / 100%        100% / 100%        98.96% / 98.34%    98.97% / 98.38%
mutants, all/control       30/30, 19/20       30/30, 19/20       29/30, 20/20       29/30, 20/20
=========================  =================  =================  =================  =================

The top's leakage counts its tiles; the leakage at SS is the project's own run (below). The hold
buffers, gates and tree buffers are counted in the final netlists by the breakdown script. The top's
IR drop is VDD / VSS. The tile's placed cells fell by 2,299, mostly clock gates (402 fewer) and hold
buffers (906 fewer). The top's hold buffers, 1,055, are above the 825 of the first 1.2 build and under
the target of 1,547: the top's hold repair follows the tile's models, which changed with the tile's
layout, and the stream inputs still carry most of them (Known limits of the release notes).

Power by class
--------------

``make power-report POWER_BUILD=<the build of a0ac71d>`` (the project's breakdown of sign-off's power
tables, with its own leakage run at SS) against the same report of release 1.1 (record "Where the
power goes in release 1.1"). TT figures are sign-off's own; SS leakage is the project's run. The
script stopped on the first try on one cell of the top's table with -0.7 pW of internal power, which
Liberty allows; commit 1ee7f6a takes it, and the tables below come from that script.

==========================  ========  ========  ==============  ==============
class (mW at TT)            tile 1.1  tile 1.2  top's own 1.1   top's own 1.2
==========================  ========  ========  ==============  ==============
flops                       3.271     2.576     6.399           6.071
logic                       2.269     1.862     2.949           3.291
clock tree                  1.903     0.899     5.307           5.738
clock gates                 0.869     0.144     1.987           1.920
repair buffers              0.312     0.177     8.342           7.277
hold buffers                0.236     0.104     0.331           0.168
port buffers                0.127     0.123     0.032           0.041
level's own cells           8.987     5.886     25.347          24.506
line buffers (Liberty)      -         -         22.204          18.897
line buffers (1.0 mW each)  -         -         24.000          24.000
eight tiles                 -         -         71.894          47.085
block                       -         -         143.444         114.487
leakage at TT               0.0632    0.0502    3.6137          3.5092
leakage at SS               0.4363    0.3454    6.7479          6.0172
==========================  ========  ========  ==============  ==============

The tile's flops fell by 0.70 mW and its logic by 0.41 mW with the strip registers gated; its clock
gates by 0.73 mW and its tree by 1.00 mW with 64-bit banks (the tree's buffers behind the gates now
toggle only when the gate is open). At the top the line buffers fell by 3.3 mW with the skipped reads
and the repair buffers by 1.1 mW; its logic rose by 0.34 mW and its tree by 0.43 mW. The top's leakage
counts the tiles' (eight times the tile's) and the line buffers' typical figure at both corners. The
tile's leakage is 0.0025 mW above the first 1.2 build's at TT and 0.019 mW at SS (its recovery swapped
3,768 cells there against 4,563; the cause was not traced further), and both stay under release 1.1's.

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

``make power-flat POWER_FLAT_FROM=<the build of a0ac71d> THREADS=2`` (the project's flat power run,
9 minutes and 3.7 GB, beside the layout steps of the first clean build of the release commit) simulated the top's sustained workload
on the final netlists of the top and its eight tiles and timed the power at TT with each level's flow
extraction:

================================  ========  ===========================
instance                          1.1 (mW)  1.2 (mW)
================================  ========  ===========================
each tile, top's workload         20.96     18.83 (18.826 to 18.835)
each tile, tile bench, this run   8.73      5.54
each tile, sign-off (tile bench)  8.99      5.89
top's own cells and line buffers  62.06     56.22
whole block (no 1.0 mW addition)  229.73    206.86
================================  ========  ===========================

Under the top's workload the block never holds a tile (``hold`` at 0, ``strip_valid`` high 99.3% of
the time, against 0.62 and 0.89 on the tile bench) and the strip bits toggle 0.433 times a cycle
against 0.126, so the tile's gated strip registers load in nearly every cycle there and save little;
a tile still draws 2.1 mW less than in 1.1 under that workload. Sign-off's figure of the block counts
each tile at 5.89 mW and stays as it is. The method read the tile bench's own run 6% below sign-off's
figure (5.54 against 5.89 mW; 3% in 1.1); the cause of that difference was not traced.

Flat timing and the clock tree
------------------------------

The flat timing check timed the top with its eight tiles on sign-off's netlists and extraction. Every
tile's accumulator loops are met at both corners, and the eight rows are the same:

=========  ======================  ======================  ================  ================
tile       25-bit loop setup (SS)  15-bit loop setup (SS)  25-bit hold (FF)  15-bit hold (FF)
=========  ======================  ======================  ================  ================
u_tile0-7  +23.76 ps               +51.42 ps               +42.08 ps         +32.93 ps
=========  ======================  ======================  ================  ================

The 25-bit loop keeps less setup than in 1.1 (+38.16 ps) and the 15-bit loop less (+66.72 ps), since
the tile's threshold recovery gives slack above its margin back. The whole block has +14.30 ps of setup
at SS and +4.52 ps of hold at FF in func mode (1.1: +15.48 and +5.72); the worst hold is a disparity
stream input's port register, the top's own. The data paths across the tile edges keep 110.94 ps of
setup and 11.10 ps of hold (1.1: 77.56 and 39.14), the tile inputs carrying their 13 ps minimum delay;
the scan links 142.23 ps of setup at SS and 18.43 ps of hold at FF. On the flow's extraction the whole
block reads +7.37 ps of setup at SS.

``clk`` reaches its 38,107 registers 438.04 to 491.30 ps after the pin at SS (skew 53.26 ps; 1.1: 58.8)
and 245.77 to 303.89 ps at FF (58.12 ps; 1.1: 69.2). Within one tile the skew is 26.62 ps at SS and
21.39 ps at FF, and the tiles' registers are clocked 16.80 ps (SS) and 29.71 ps (FF) after the top's
own on average. ``reg_clk`` reaches its 80 registers at 90.69 to 92.28 ps (SS). The top's tree has 522
cells and the tile's 151 (breakdown); the tile's tree builder reported 151 buffers, latency 158.3 to
171.7 ps, a 60.2 ps largest slew at a register at SS and 13.4 ps of skew, and sign-off's clocks check
passed at both levels.

Timing models from sign-off's extraction
----------------------------------------

The func models of both levels were written again from sign-off's extraction of each corner, in a
scratch build folder that links the layouts of the build of a0ac71d (``make top-views-only`` and
``make tile-views-only`` with ``VIEW_MODES=func``, ``TOP_VIEWS_SPEF`` and ``TILE_VIEWS_SPEF`` set to
``build/signoff/<level>/parasitics/<corner>.spef``, one corner a run, the top with the package's tile
models), and compared with the package's models, which come from the flow's extraction (``clk``
minimum period; the tree arcs' rising edge at 5 ps of input slew):

=====  ======  ==============================  ===================================
level  corner  minimum period, flow / sign-off  tree min / max, flow; sign-off (ps)
=====  ======  ==============================  ===================================
tile   SS      778.5 / 772.8                   126.8 / 163.5; 126.4 / 163.4
tile   TT      567.1 / 564.5                   96.9 / 125.2; 96.8 / 125.4
tile   FF      458.7 / 456.9                   80.2 / 106.0; 80.3 / 106.5
top    SS      736.2 / 731.3                   392.1 / 476.0; 401.3 / 482.3
top    TT      545.1 / 549.3                   294.2 / 361.9; 297.2 / 367.5
top    FF      475.5 / 480.4                   228.4 / 297.5; 229.9 / 302.6
=====  ======  ==============================  ===================================

At the tile sign-off's extraction gives a period 1.8 to 5.7 ps shorter and tree arcs within 0.5 ps.
At the top it gives a period 4.9 ps shorter at SS but 4.2 and 4.9 ps longer at TT and FF, and tree
arcs 1.5 to 9.2 ps later; in the first 1.2 build it gave the top 2.4 to 6.4 ps shorter periods at
every corner. The own check ``models`` held the package's models to their netlists within its 5.0 ps bar: the largest difference at one port was 0.52 ps at the tile and 2.87 ps at the top.
The figures were read from the Liberty files by a scratch script, not a committed one.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` ran on the release build, the
tile first and then the top, each alone as a whole sign-off::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2514 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and give the whole run's slacks and power (tile +14.1 and +8.2 ps,
5.886 mW; top +30.8 and +5.1 ps, 114.49 mW). The tile's run took 377 s at 4.2 GB, while the build laid
out the top, and its equivalence check proved every compare point; the top's took 2,535 s at 24.5 GB,
alone, after the build had ended, most of it the DRC.

Mutant proofs
-------------

The whole ``make mutant-proofs`` target passed alone on a worktree of commit 0759aeb, whose RTL,
miter and patches equal the release's (record "Tile core sized inside the frozen die"): the two
survivors' proofs, the feeder lemma, and the two bad inputs that must give a counterexample. The
survivors are the same two mutants as in release 1.1 (top 13 in this draw, the feeder's
``cfg_checked_q`` clear; tile control 108, the input stage's hold term).

DRC windows
-----------

The release build's draw (seed 0) checked 36 of the tile's 70 windows and 314 of the top's 1,566, and
found nothing beyond the stock rules (11,567 stock markers at the tile, 225,747 at the top). The
release runs draw the same seed. The other windows were not checked on the 1.2 layouts.

The first release commit, 60d4c9a
---------------------------------

A clean ``make signoff`` of commit b9dba90 (4,564 s) gave SIGNOFF PASS at both levels with the power
goals (tile 5.909 mW, +15.2 ps, +7.3 ps; top 114.45 mW, +17.0 ps, +6.8 ps), and ``signoff run
--release`` passed on both; but the own targets check failed::

    tile utilization: 56.2% of the 6,202.1 um2 core in 21,539 synthesized cells (3,485.9 um2); 61.8% with the layout's 4,554 added cells, 62.3% with taps too; limit 57% to 59% of the core in synthesized cells: FAIL
    targets: FAIL (tile utilization)

and the hand-off manifest then stopped on make's error line in that check's log. Commit e062dd9 mended
the manifest and commit 60d4c9a listed the utilization as pending and was named release 1.2, though no
clean build of it ran. Its layouts differ from this release's in the tile's core (345 rows) and
everything that follows from it: 26,093 placed tile cells, 743 hold buffers at the tile and 825 at the
top, 0.0477 and 0.326 mW of tile leakage at TT and SS. It stays buildable from a clean clone.

Other runs of this release
--------------------------

A first clean build of the release commit stopped in the top's sign-off: the kernel's out-of-memory
killer ended the sign-off's process (17.5 GB) while CI ran beside it, after the tile had passed and the
top's layout equalled the build of a0ac71d byte for byte. That build was deleted, and the release
build above started again from a new clone with nothing beside its sign-offs. CI (``.ci/run``) passed
on a clean clone of the release commit 1ee7f6a with an empty HOME in 13 minutes (772 s), the run
that ended that first build, and before it on a clean clone of a0ac71d (731 s).

``runs/signoff.csv`` is the one that the release build's ``--record`` wrote, and the pictures in
``runs/images/`` come from ``make pictures`` on final DEFs that equal the release build's byte for byte.

What went unchecked
-------------------

- DRC windows that no draw reached: 34 of the tile's 70 and 1,252 of the top's 1,566.
- The line buffers' insides and their timing and power at corners other than typical. Power, the
  top's IR drop and the paths at the line buffers are estimates.
- The ECO's planted case on this build's databases.
- The two surviving mutants at the ports; they are covered by proofs, not by tests.
- In the own targets check, the release's targets of leakage, SLVT share and hold buffers, which are
  counted in this record instead.
- The block's power under its own workload is the project's flat run, not sign-off's.
