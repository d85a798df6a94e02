Release 1.1
===========

Release 1.1 is the 1.2 GHz grade: the design of release 1.0 closed at 833 ps at SS. The build is
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit bd12e5d
with an empty ``build/``. It took 81 minutes (4,860 s), partly beside other runs on the same machine.
It gave SIGNOFF PASS for the tile and then for the top, with the outline goals judged, passed all
six own checks and wrote the hand-off package. ``signoff run --release`` then ran on each level of
that build, each with its own output folder. The run records "Release 1.0 timed at 833 ps" and "The
1.2 GHz grade" give the causes and the runs that led here.

Sign-off
--------

From the build's log::

    cells resized: 16
    cells swapped to another threshold: 21
    cells added: 1 (1 BUFx2_ASAP7_75t_R)
    nets routed anew: 136
    SLVT cells: 4307 of 27433 (15.7%)
    eco func: closing check pass
    figures: bench_latency_cycles=19 synth_cells=22592 die_area_um2=6551.8 ... power_mw=8.9868 period_ns=0.833 setup_slack_ns=0.008463 hold_slack_ns=0.008998
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    eco func: no violations, nothing changed
    PASS  drc          3 of 3 items passed, 3488 s
    figures: bench_mpixels_per_s=686 synth_cells=32652 die_area_um2=1.5213e+05 ... power_mw=143.44 period_ns=0.833 setup_slack_ns=0.032595 hold_slack_ns=0.005961
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    manifest: 29 files, signed off

The ECO lines are the tile's. It aims at 12 ps of setup in its own timing, found 18 endpoints of
func mode below that, and closed them in one round. At the top the ECO found nothing to repair
(+23.4 ps setup at SS, +6.7 ps hold at FF in its timing) and left the routed database as it was.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its record (commit 564af77, 941 ps).

=========================  =================  =================  =================  =================
figure                     tile, 1.0          tile, 1.1          top, 1.0           top, 1.1
=========================  =================  =================  =================  =================
period (func)              941 ps             833 ps             941 ps             833 ps
setup at SS (func)         +33.8 ps           +8.5 ps            +76.7 ps           +32.6 ps
hold at FF                 +6.1 ps            +9.0 ps            +9.95 ps           +5.96 ps
synthesized cells          22,157             22,592             33,185             32,652
placed logic cells         27,050 (+4.0%)     27,434 (+5.5%)     44,487 (+16.9%)    44,303 (+16.4%)
core in synthesized cells  58.2%              58.6%              -                  -
SLVT                       0.90%              15.7%              1 cell             1 cell
die area                   6,551.8 um2        6,551.8 um2        152,126 um2        152,126 um2
power at TT (workload)     7.65 mW            8.99 mW            129.2 mW           143.4 mW
IR drop                    0.28%              0.27%              1.07% / 1.04%      1.23% / 1.23%
throughput (bench)         -                  -                  607.3 Mpixel/s     686 Mpixel/s
tile latency               19 cycles          19 cycles          -                  -
coverage, lines/branches   100% / 100%        100% / 100%        98.96% / 98.34%    98.96% / 98.34%
mutants, all/control       30/30, 19/20       30/30, 19/20       29/30, 20/20       29/30, 20/20
clk skew over the level    24.2 ps (SS)       24.1 ps (SS)       49.7 ps (SS)       54.9 ps (SS)
DRC beyond stock           0                  0                  0                  0
=========================  =================  =================  =================  =================

The top's IR drop is VDD / VSS. The skew figures are those of the flat timing report over each
level's own registers. Power rose by about the clock's ratio (941 / 833 = 1.13), and the tile's by a
little more, since it now holds 4,307 SLVT cells.

Flat timing and the clock tree
------------------------------

The flat timing check timed the top with its eight tiles on sign-off's netlists and extraction.
Every tile's accumulator loops are met at both corners, and the eight rows are the same:

=========  ======================  ======================  ================  ================
tile       25-bit loop setup (SS)  15-bit loop setup (SS)  25-bit hold (FF)  15-bit hold (FF)
=========  ======================  ======================  ================  ================
u_tile0-7  +38.16 ps               +66.72 ps               +47.66 ps         +32.73 ps
=========  ======================  ======================  ================  ================

The whole block has +15.48 ps of setup at SS and +5.72 ps of hold at FF in func mode. The paths
across the tile edges keep 77.56 ps of setup and 39.14 ps of hold, and the scan paths 171.73 ps of
setup at SS and 33.44 ps of hold at FF. On the flow's extraction the whole block reads +9.17 ps of
setup at SS.

``clk`` reaches its 38,107 registers 427.6 to 486.5 ps after the pin at SS (skew 58.8 ps) and 235.1
to 304.3 ps at FF (69.2 ps). Within one tile the skew is 24.1 ps at SS and 17.5 ps at FF. ``reg_clk``
reaches its 80 registers at 96.8 to 98.5 ps (SS). Sign-off's clocks check holds the top's stream port
registers within 25.2 ps of the mean arrival at SS and 29.9 ps at TT, against 41.65 ps (5% of 833
ps).

Timing ECO and timing models
----------------------------

The ECO stage ran at both levels, as every build runs it. Its planted case and the figures of each
repair are in the record "Timing ECO after detailed routing"; the case was not run in this build.
The timing models of both levels were written per mode and corner without variation, and the own
check ``models`` held each model to its netlist with the delivered parasitics within the 5.0 ps
tolerance of the integration notes.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 10 --out build/release/NAME`` ran on the release build,
the tile first and then the top, after the whole run above. A release runs every check, fails on any
open item and holds the figures to ``runs/signoff.csv`` within 2%. Both passed, with the pending list
empty::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``, and both gave the whole run's slacks (+8.5 and +9.0 ps at the
tile, +32.6 and +5.96 ps at the top). The runs took about 10 minutes (tile) and 61 minutes (top),
most of it the top's DRC.

Mutant proofs
-------------

``/usr/bin/time -v make mutant-proofs MUTANT_PROOF_JOBS=3`` ran on a worktree of the release commit
bd12e5d with an empty ``build/`` and exited 0 after 16 min 10 s, with 15.1 GB at most in one process::

    tile_hold_term: pass (proved, as expected, 78 s)
    tile_valid_inverted: pass (counterexample, as expected, 67 s)
    feeder_lemma: pass (proved, as expected, 5 s)
    top_checked_clear: pass (proved, as expected, 407 s)
    top_frame_end_unseen: pass (counterexample, as expected, 410 s)
    mutant-proofs: pass

A first run on the release commit, beside the top's release run, lost ``top_checked_clear`` to the
out-of-memory killer (its solver process had been marked to go first, so that the release run would
not), and reported it as no answer, a failure. The run above repeats it alone. An earlier complete
run on commit 6d87907, whose RTL and proofs equal the release's, also passed all five in 18 min 31 s.
The survivors are the same two mutants as in release 1.0 (top 12, tile control 108, numbered 107
in release 1.0's draw).

DRC windows
-----------

The deck runs on a drawn share of each die's 10 um windows. The release build's draw (seed 0)
checked 36 of the tile's 70 windows and 314 of the top's 1,566, and found nothing beyond the stock
rules (11,629 stock markers at the tile, 228,552 at the top). The release runs draw the same seed,
so on the 1.1 layouts the draws together reached those 36 and 314 windows, 51% and 20%. Two more
tile seeds were started beside the top's sign-off and stopped unfinished when the machine ran short
of memory, so they checked nothing. The further draws of release 1.0 (59 of 70 and 722 of 1,566
windows together, record "Mutant proofs and the reach of the DRC draws") were on the 1.0 layouts
and say nothing of these.

Other runs of this release
--------------------------

A trial ``make signoff`` of commit 6d87907 in the working build, before the ECO's setup margin,
passed the tile's sign-off (record aside, since it ran without ``--record``) and every check of the
top that had reported, then lost the top's sign-off process to the kernel's out-of-memory killer while
the release build and two DRC seeds ran beside it. Its own checks of ``views`` and ``models`` failed
for want of the top's report. The release build ran alone from then on, and nothing in it was killed.

CI (``.ci/run``) passed on a clean clone of commit ffe58df, which builds as bd12e5d does, with an
empty HOME in 13 minutes.

What went unchecked
-------------------

- DRC windows that no draw reached: 34 of the tile's 70 and 1,252 of the top's 1,566 on the 1.1
  layouts.
- The line buffers' insides and their timing and power at corners other than typical. Power, the
  top's IR drop and the paths at the line buffers are estimates.
- The ECO's planted case on this build's databases.
- The two surviving mutants at the ports; they are covered by proofs, not by tests.
