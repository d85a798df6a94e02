Release 1.2
===========

Release 1.2 is the power recovery of the 1.2 GHz grade: the design of release 1.1 at 833 ps, with the
same function, outlines and benches. Its release commit is 1151803. The build is ``make signoff
THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of that commit with an empty
``build/``. It took 78 minutes (4,660 s), gave SIGNOFF PASS for the tile and then for the top with the
power goals and the outline goals judged, passed all six own checks and wrote the hand-off package,
whose manifest reads "signed off"; ``make signoff`` exited 0. ``signoff run --release`` then ran on
each level of that build, each with its own output folder (below).

The run records "Where the power goes in release 1.1", "Power recovery at 833 ps", "Tile core sized
inside the frozen die" and "Power recovery at the top" give the causes and the runs that led here.
Two commits were named release 1.2 before this one, and their figures are kept at the end of this
record: 1ee7f6a, signed off from its own clean build, with the top's clock network and strip
broadcast as in 1.1, and 60d4c9a, whose own targets check failed on the tile's utilization. The tile
of this build equals that of 1ee7f6a's build byte for byte (final DEF and timing views), and its
sign-off figures are the same; the top's final DEF equals that of run E of "Power recovery at the
top", so the flat power run and the top's models from sign-off's extraction ran on run E's layout.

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
    eco func: closing check pass
    eco shift: closing check pass
    PASS  drc          3 of 3 items passed, 3190 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mpixels_per_s=686 synth_cells=30953 die_area_um2=1.5213e+05 core_area_um2=1.5036e+05 cell_area_um2=7000.2 ... power_mw=110.13 period_ns=0.833 setup_slack_ns=0.024643 hold_slack_ns=0.007176
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    manifest: 29 files, signed off

The ECO lines are the tile's, then the top's. At the tile the ECO is that of 1ee7f6a's build: its first
round lifted setup from +4.7 ps (21 ends under its 12 ps margin) to +11.3 ps, and its threshold
recovery then swapped 3,768 cells to a higher threshold, ending at +12.1 ps at SS and +8.3 ps of hold at
FF on its timing; with the repair rounds' own swaps 3,794 cells end on another threshold, and the SLVT
share after the ECO is 13.2%. At the top the ECO found nothing under its margins (+19.5 ps of setup at
SS and +6.9 ps of hold at FF on its timing) and changed nothing. The own targets check::

    tile utilization: 58.1% of the 6,022.3 um2 core in 21,660 synthesized cells (3,498.1 um2); 62.7% with the layout's 3,475 added cells, 63.2% with taps too; limit 57% to 59% of the core in synthesized cells: pass
    top SLVT share: 1 SLVT of 39,928 logic cells (0.003%), 264,107 fill, decap and tap cells not counted; 10.974% over the whole block with its 8 tiles; limit at most 25%: pass
    top placed cells: 39,928 placed logic cells, +4.9% against the planned 38,046; limit 30,437 to 45,655: pass

The top's one SLVT cell is an ``OA331x1`` that synthesis chose and the floorplan repair left (synthesis
chose 354); release 1.1 had one too.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of its record (commit bd12e5d); the column of 1ee7f6a is the top of
that build, whose tile is this release's.

=========================  =================  =================  =================  =================  =================
figure                     tile, 1.1          tile, 1.2          top, 1.1           top, 1ee7f6a       top, 1.2
=========================  =================  =================  =================  =================  =================
power at TT (workload)     8.99 mW            5.886 mW           143.4 mW           114.49 mW          110.13 mW
leakage at TT / SS         0.063 / 0.436 mW   0.050 / 0.345 mW   3.61 / 6.75 mW     3.51 / 6.02 mW     3.51 / 5.99 mW
setup at SS (func)         +8.5 ps            +14.1 ps           +32.6 ps           +30.8 ps           +24.6 ps
hold at FF                 +9.0 ps            +8.2 ps            +5.96 ps           +5.1 ps            +7.2 ps
hold buffers               1,664              758                3,095              1,055              865
clock gates                466                64                 1,648              1,650              407
flops per gate             5.9                53.0               6.0                5.9                26.4
flops behind no gate       694                41                 1,015              1,015              587
clock tree buffers         223                151                478                522                727
synthesized cells          22,592             21,865             32,652             32,612             30,953
placed logic cells         27,434 (+5.5%)     25,135 (-3.3%)     44,303 (+16.4%)    41,642 (+9.5%)     39,928 (+4.9%)
SLVT                       15.7%              13.2%              1 cell             none               1 cell
die area                   6,551.8 um2        6,551.8 um2        152,126 um2        152,126 um2        152,126 um2
core                       66.582 x 93.150    66.582 x 90.450    -                  -                  -
utilization, synthesized   58.6%              58.1%              -                  -                  -
IR drop                    0.27%              0.30%              1.23% / 1.23%      1.14% / 1.06%      1.09% / 0.98%
throughput (bench)         -                  -                  686 Mpixel/s       686 Mpixel/s       686 Mpixel/s
tile latency               19 cycles          19 cycles          -                  -                  -
coverage, lines/branches   100% / 100%        100% / 100%        98.96% / 98.34%    98.97% / 98.38%    98.97% / 98.38%
mutants, all/control       30/30, 19/20       30/30, 19/20       29/30, 20/20       29/30, 20/20       29/30, 20/20
=========================  =================  =================  =================  =================  =================

The top's leakage counts its tiles; the leakage at SS is the project's own run (below). The hold
buffers, gates and tree buffers are counted in the final netlists by the breakdown script; the top's
tree has more buffers than at 1ee7f6a since the tree builder buffers behind each 32-bit bank, yet
draws 2.28 mW less. The top's IR drop is VDD / VSS.

Power by class
--------------

``make power-report POWER_BUILD=<the release build>`` (the project's breakdown of sign-off's power
tables, with its own leakage run at SS) against the same report of release 1.1 (record "Where the
power goes in release 1.1") and of the build of 1ee7f6a's layouts. TT figures are sign-off's own; SS
leakage is the project's run.

==========================  ========  ========  ==============  ==============  ==============
class (mW at TT)            tile 1.1  tile 1.2  top's own 1.1   top, 1ee7f6a    top's own 1.2
==========================  ========  ========  ==============  ==============  ==============
flops                       3.271     2.576     6.399           6.071           5.551
logic                       2.269     1.862     2.949           3.291           3.041
clock tree                  1.903     0.899     5.307           5.738           3.462
clock gates                 0.869     0.144     1.987           1.920           0.448
repair buffers              0.312     0.177     8.342           7.277           7.459
hold buffers                0.236     0.104     0.331           0.168           0.143
port buffers                0.127     0.123     0.032           0.041           0.035
level's own cells           8.987     5.886     25.347          24.506          20.139
line buffers (Liberty)      -         -         22.204          18.897          18.903
line buffers (1.0 mW each)  -         -         24.000          24.000          24.000
eight tiles                 -         -         71.894          47.085          47.085
block                       -         -         143.444         114.487         110.128
leakage at TT               0.0632    0.0502    3.6137          3.5092          3.5060
leakage at SS               0.4363    0.3454    6.7479          6.0172          5.9873
==========================  ========  ========  ==============  ==============  ==============

The tile's flops fell by 0.70 mW and its logic by 0.41 mW with the strip registers gated; its clock
gates by 0.73 mW and its tree by 1.00 mW with 64-bit banks (the tree's buffers behind the gates now
toggle only when the gate is open). At the top the line buffers fell by 3.3 mW with the skipped reads;
against 1ee7f6a the top's clock network (tree and gates) fell by 3.75 mW with the 60 ps leaf aim and
the 32-bit banks, and its flops by 0.52 mW with the 428 bits that the reset constraints let synthesis
gate; its repair buffers rose by 0.18 mW. The top's leakage counts the tiles' (eight times the
tile's) and the line buffers' typical figure at both corners; the top's own cells leak 0.011 mW at TT
and 0.131 mW at SS. Both levels stay under release 1.1's leakage at both corners.

Clock gating
~~~~~~~~~~~~

From the breakdown (each gate's enable duty is its enable pin's static probability in sign-off's
activity of the level's workload):

===============================  ========  ========  ========  ========  ========
figure                           tile 1.1  tile 1.2  top 1.1   1ee7f6a   top 1.2
===============================  ========  ========  ========  ========  ========
gates                            466       64        1,648     1,650     407
flops behind a gate              2,741     3,394     9,668     9,668     10,096
flops behind no gate             694       41        1,015     1,015     587
flops per gate, mean             5.9       53.0      6.0       5.9       26.4
mean enable duty                 0.317     0.288     0.169     0.156     0.147
gates open over 0.9 of the time  0         0         0         0         1
===============================  ========  ========  ========  ========  ========

The top's gates count the 24 that clock a line buffer alone. The gate that is open in every cycle
clocks the strip sequencer's four flags, whose enable is "not held", and the feeder never holds on
the sustained workload. Of the top's 587 flops behind no gate, 290 are in the register block (its
pending set of 281 and nine that load in every cycle) and 116 in the register port (record "Power
recovery at the top").

Each tile under the top's workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-flat POWER_FLAT_FROM=<run E's build> THREADS=2`` (the project's flat power run, 10
minutes, beside the release build's top sign-off) simulated the top's sustained workload on the
final netlists of the top and its eight tiles, which equal the release build's, and timed the power at
TT with each level's flow extraction:

================================  ========  ==========  ===========================
instance                          1.1 (mW)  1ee7f6a     1.2 (mW)
================================  ========  ==========  ===========================
each tile, top's workload         20.96     18.83       18.83 (18.825 to 18.832)
each tile, tile bench, this run   8.73      5.54        5.54
each tile, sign-off (tile bench)  8.99      5.89        5.89
top's own cells and line buffers  62.06     56.22       51.93
whole block (no 1.0 mW addition)  229.73    206.86      202.57
================================  ========  ==========  ===========================

Under the top's workload the block never holds a tile (``hold`` at 0, ``strip_valid`` high 99.3% of
the time, against 0.62 and 0.89 on the tile bench) and the strip bits toggle 0.433 times a cycle
against 0.126, so the tile's gated strip registers load in nearly every cycle there and save little;
a tile still draws 2.1 mW less than in 1.1 under that workload. Sign-off's figure of the block counts
each tile at 5.89 mW and stays as it is. The method read the tile bench's own run 6% below sign-off's
figure (5.54 against 5.89 mW; 3% in 1.1); the cause of that difference was not traced.

Flat timing and the clock tree
------------------------------

The flat timing check timed the top with its eight tiles on sign-off's netlists and extraction. Every
tile's accumulator loops are met at both corners, and the eight rows are the same, as at 1ee7f6a:

=========  ======================  ======================  ================  ================
tile       25-bit loop setup (SS)  15-bit loop setup (SS)  25-bit hold (FF)  15-bit hold (FF)
=========  ======================  ======================  ================  ================
u_tile0-7  +23.76 ps               +51.42 ps               +42.08 ps         +32.93 ps
=========  ======================  ======================  ================  ================

The 25-bit loop keeps less setup than in 1.1 (+38.16 ps) and the 15-bit loop less (+66.72 ps), since
the tile's threshold recovery gives slack above its margin back. The whole block has +14.30 ps of setup
at SS (inside ``u_tile0``) and +5.66 ps of hold at FF in func mode (1ee7f6a: +14.30 and +4.52; 1.1:
+15.48 and +5.72); the worst hold is the top's own ``luma_tready`` input register. The data paths
across the tile edges keep 97.60 ps of setup and 37.78 ps of hold (1ee7f6a: 110.94 and 11.10), the
tile inputs carrying their 13 ps minimum delay; the scan links into the tiles 222.63 ps of setup at SS
and 31.60 ps of hold at FF. On the flow's extraction the whole block reads +7.37 ps of setup at SS.

``clk`` reaches its 38,107 registers 448.34 to 484.70 ps after the pin at SS (skew 36.36 ps; 1ee7f6a:
53.26, 1.1: 58.8) and 258.59 to 298.47 ps at FF (39.87 ps; 1ee7f6a: 58.12, 1.1: 69.2). Within one tile
the skew is 26.62 ps at SS and 21.39 ps at FF, and the tiles' registers are clocked 0.64 ps before the
top's own at SS and 13.74 ps after them at FF on average (1ee7f6a: 16.80 and 29.71 ps after).
``reg_clk`` reaches its 80 registers at 88.25 to 91.62 ps (SS). The top's tree builder reported 722
buffers for ``clk``, latency 352.8 to 528.3 ps, a 60.0 ps largest slew at a register and 175.5 ps of
skew over its sinks, among them the gates, the line buffers and the tiles' clock pins; the tile's reported 151
buffers, latency 158.3 to 171.7 ps, a 60.2 ps largest slew and 13.4 ps of skew. Sign-off's clocks check
passed at both levels.

Timing models from sign-off's extraction
----------------------------------------

The func models were written again from sign-off's extraction of each corner, one corner a run
(``make top-views-only`` with ``VIEW_MODES=func`` and ``TOP_VIEWS_SPEF`` set to that corner's
``parasitics/<corner>.spef``, the top with the package's tile models), and compared with the models
from the flow's extraction, which the package holds. The top's ran in the worktree of run E, whose
final DEF and flow models equal the release build's byte for byte, on its partial sign-off's
extraction; the tile's are those of 1ee7f6a's build, whose tile is this one. ``clk`` minimum period;
the tree arcs' rising edge at 5 ps of input slew:

=====  ======  ================================  ===================================
level  corner  minimum period, flow / sign-off   tree min / max, flow; sign-off (ps)
=====  ======  ================================  ===================================
tile   SS      778.5 / 772.8                     126.8 / 163.5; 126.4 / 163.4
tile   TT      567.1 / 564.5                     96.9 / 125.2; 96.8 / 125.4
tile   FF      458.7 / 456.9                     80.2 / 106.0; 80.3 / 106.5
top    SS      728.4 / 723.1                     407.3 / 467.4; 415.6 / 471.9
top    TT      544.6 / 530.5                     307.2 / 352.8; 310.0 / 356.8
top    FF      477.0 / 472.6                     241.4 / 289.0; 244.0 / 294.8
=====  ======  ================================  ===================================

At the tile sign-off's extraction gives a period 1.8 to 5.7 ps shorter and tree arcs within 0.5 ps.
At the top it gives a period 5.3, 14.1 and 4.4 ps shorter at SS, TT and FF and tree arcs 2.6 to 8.3
ps later (at 1ee7f6a the top's period was 4.9 ps shorter at SS but 4.2 and 4.9 ps longer at TT and
FF). The own check ``models`` held the package's models to their netlists within its 5.0 ps bar: the
largest difference at one port was 0.52 ps at the tile and 3.31 ps at the top. The figures were read
from the Liberty files by a scratch script, not a committed one.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` ran on the release build, the
tile first and then the top, each alone as a whole sign-off::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3188 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and give the whole run's slacks and power (tile +14.1 and +8.2 ps,
5.886 mW; top +24.6 and +7.2 ps, 110.13 mW). The tile's run took 508 s, beside the project's
breakdown run at SS; the top's took 3,213 s at 24.5 GB, alone, after the tile's had ended, most of it
the DRC. The record check held each run's figures to ``runs/signoff.csv`` as the release build's
``--record`` wrote it.

Mutant proofs
-------------

The whole ``make mutant-proofs`` target passed alone on a worktree of commit 0759aeb, whose RTL,
miter and patches equal the release's (the commits since change no RTL) (record "Tile core sized inside the frozen die"): the two
survivors' proofs, the feeder lemma, and the two bad inputs that must give a counterexample. The
survivors are the same two mutants as in release 1.1 (top 13 in this draw, the feeder's
``cfg_checked_q`` clear; tile control 108, the input stage's hold term).

DRC windows
-----------

The release build's draw (seed 0) checked 36 of the tile's 70 windows and 314 of the top's 1,566, and
found nothing beyond the stock rules (11,567 stock markers at the tile, 227,852 at the top; 225,747 on
1ee7f6a's top). The release runs draw the same seed. The other windows were not checked on the 1.2
layouts.

The second release commit, 1ee7f6a
-----------------------------------

A clean ``make signoff`` of commit 1ee7f6a (4,249 s) gave SIGNOFF PASS at both levels with the power
goals (tile 5.886 mW, +14.1 ps, +8.2 ps; top 114.49 mW, +30.8 ps, +5.1 ps), passed all six own checks,
and ``signoff run --release`` passed on both levels (28 and 30 checks; the top's run 2,535 s at 24.5
GB). Its top's figures stand in the column "top, 1ee7f6a" above; its tile is this release's. Its
flat timing gave the block +14.30 ps of setup at SS and +4.52 ps of hold at FF, the tile edges 110.94
and 11.10 ps, and ``clk`` 53.26 ps of skew at SS. It stays buildable from a clean clone.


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

The five runs of "Power recovery at the top" came before the release build; the release build's top
equals run E's byte for byte. For 1ee7f6a a first clean build stopped in the top's sign-off when the
kernel's out-of-memory killer ended the sign-off's process while CI ran beside it; since then CI runs
after the release runs and never beside a top sign-off. CI (``.ci/run``) passed on a clean clone of
the release commit 1151803 with an empty HOME in 13 minutes (752 s), after the release runs.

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
- Sign-off's rtl check at the tile proves 3,419 of the 3,435 registers' next states and leaves 16
  (bits of ``u_products.middle_weights``) to 64 random runs of 20,000 cycles, as at 1ee7f6a; its equiv
  check proves the layout equal to the synthesized netlist in full.
- The flat power run and the top's models from sign-off's extraction ran on run E's layout, which
  equals the release build's, not on the release build itself.
