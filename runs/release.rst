Release 1.0
===========

This record covers the closure of the design at its frozen outlines and the release build. The
build is ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit
564af77 with an empty ``build/``. It took 54 minutes (3,243 s) and gave SIGNOFF PASS for the tile and
then for the top, with the outline goals judged, passed all five own checks and wrote the hand-off
package. ``signoff run --release`` then ran on each level of that build, each with its own output
folder. The RTL and the layout scripts are those of commit 1a44c4a (run 2 of the record "First
full pass of both levels"), and the final DEFs of both levels are byte for byte the same as that
build's, so every layout figure repeats.

What changed since the first full pass
--------------------------------------

- The specification's limits carry each frozen outline as a goal on the die area (tile at most
  6,552 um2, top at most 152,127 um2). Both goals pass: 6,551.8 and 152,126.1 um2.
- The targets check holds each level's placed logic cells to its planned size (tile 26,000 within
  3,011, top 38,046 within 20%, section Sizes and margins of the specification).
- The top bench has the stray color ``tuser`` in mid-row five rows before a frame's end, and its
  realign cases require the dropped-disparity bit. Both benches exit non-zero on a failure. The first
  version of that change printed BENCH FAIL after BENCH PASS in Verilator, which runs on after
  ``$finish`` to the end of the block, and the sign-off's bench check failed every run (tile 0 of 8).
  The two endings are now arms of one ``if``, and both benches pass again.
- The flat timing check reads sign-off's own extraction, reports the clock tree across the hierarchy
  and writes the hand-off report. ``make signoff`` ends with the hand-off package, whose views the
  new own check ``views`` reads back.

Sign-off
--------

From the build's log::

    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_latency_cycles=19 synth_cells=22157 die_area_um2=6551.8 ... setup_slack_ns=0.033842 hold_slack_ns=0.006122
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_mpixels_per_s=607.3 synth_cells=33185 die_area_um2=1.5213e+05 ... setup_slack_ns=0.076693 hold_slack_ns=0.00995
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    manifest: 23 files, signed off

=========================  =====================  =====================  =====================
figure                     tile, first full pass  tile, release          top, release
=========================  =====================  =====================  =====================
setup at SS (func)         +33.8 ps               +33.8 ps               +76.7 ps
hold at FF                 +6.1 ps                +6.1 ps                +9.95 ps
die area                   6,551.8 um2            6,551.8 um2, goal met  152,126 um2, goal met
placed logic cells         27,050                 27,050 (+4.0%)         44,487 (+16.9%)
IR drop                    0.28%                  0.28%                  1.07%
power at TT                7.65 mW                7.65 mW                129.2 mW
coverage, lines/branches   100% / 100%            100% / 100%            98.96% / 98.34%
mutants, all/control       30/30, 19/20           30/30, 19/20           29/30, 20/20
DRC beyond stock           0                      0                      0
=========================  =====================  =====================  =====================

The record check had nothing to compare, since ``--record`` wrote the figures, and
``runs/signoff.csv`` came out byte for byte as committed.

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

Both reports say ``"release": true``. The release runs drew the same windows and mutants as the
whole run (seed 0) and gave the same figures, the simulation times aside. ``make pictures`` on the
release build wrote the same layout pictures as those committed, byte for byte.

DRC on further windows
----------------------

The deck runs on a drawn share of each die's 10 um windows: 314 of the top's 1,566 and 36 of the
tile's 70. The drc check ran alone on the final layouts of the 1a44c4a build, whose DEFs equal the
release build's, with further seeds, four at the top and two at the tile side by side, each with its
own ``--out`` (``signoff run signoff/NAME.toml --only drc --seed N``). Every draw passed. The stock
markers are those of rules that stock blocks break too, which the check does not judge.

=====  ====  =====================  ======  =============  ========
level  seed  windows checked        result  stock markers  time
=====  ====  =====================  ======  =============  ========
tile   0     36 of 70               pass    11,821         299 s
tile   1     36 of 70               pass    11,700         1,509 s
tile   2     36 of 70               pass    12,010         1,388 s
top    0     314 of 1,566           pass    226,248        2,422 s
top    1     314 of 1,566           pass    225,482        4,626 s
top    2     314 of 1,566           pass    226,530        4,644 s
top    3     314 of 1,566           pass    226,362        4,679 s
top    4     314 of 1,566           pass    225,992        4,636 s
=====  ====  =====================  ======  =============  ========

Seed 0 is the draw of the release build's own run. The draws overlap, and how many distinct windows
they reached together was not counted, so the windows that no draw reached went unchecked. No marker
was found, so no layout script changed.

Flat timing and the clock tree
------------------------------

The flat timing check timed the top with its eight tiles on sign-off's netlists and extraction.
Every tile's accumulator loops are met at both corners, and each of the eight rows is the same:

=========  ======================  ======================  ================  ================
tile       25-bit loop setup (SS)  15-bit loop setup (SS)  25-bit hold (FF)  15-bit hold (FF)
=========  ======================  ======================  ================  ================
u_tile0-7  +42.75 ps               +132.36 ps              +33.82 ps         +43.20 ps
=========  ======================  ======================  ================  ================

The worst setup path at SS is inside ``u_tile3`` (``u_input.row_data[231]`` to a kept register of
the distance stage, +28.79 ps), and the worst hold path at FF is a scan link inside ``u_tile3``
(+9.70 ps). On the flow's extraction the same run gives +23.38 and +10.25 ps. The tile alone at its
sign-off has +33.8 ps of setup. The flat timer counts the inputs of a gate that switch together,
which sign-off's timer does not, and that costs the tiles about 5 ps of setup.

``clk`` reaches its 38,107 registers 463.2 to 517.3 ps after the pin at SS (skew 54.1 ps) and 267.0
to 301.2 ps at FF (34.2 ps). Within one tile the skew is 24.2 and 15.4 ps, and the tiles' registers
are clocked 9.4 ps (SS) and 5.9 ps (FF) after the top's own on average. The latency that the tile's
view states, times the 5% variation, comes within 1.3 ps of the flat latency from each tile's pin.
``reg_clk`` reaches its 80 registers at 96.7 to 98.0 ps (SS). The worst path across a tile edge keeps
139.3 ps of setup (a scan link that the skew costs 23.8 ps) and 32.0 ps of hold, so nothing needs
recovering. The integration notes give the full table.

Surviving mutants
-----------------

The release build's mutant checks leave the same two survivors as the first full pass: top mutant
12 (the feeder's ``cfg_checked_q`` cleared in every idle cycle of the configuration sequence) and
tile control mutant 107 (``~hold`` dropped from the input stage's transfer). No test at the ports was
found for either. Each was then proved equivalent to the RTL with SBY and Yosys (``make
mutant-proofs``, outside the sign-off). The top's proof is a k-induction lemma on the RTL and a step
check of the feeder's unit with free inputs; the tile's is the whole tile against its mutated copy
from reset over every output, with the two driver rules of the tile protocol assumed. Each proof's
bad input (another mutant) ends with a counterexample. The review table (rows M1 and M2) gives the
verdicts, and both mutants stay listed as survivors. The bars pass: 29 of 30 and 20 of 20 at the
top, 30 of 30 and 19 of 20 at the tile.

What went unchecked
-------------------

- DRC windows that no draw reached.
- The line buffers' insides (black boxes at their LEF pins) and their timing and power at corners
  other than typical. Power, the top's IR drop and the paths at the line buffers are estimates.
- The hand-off views' timing values against the layout, beyond what the top's sign-off reads from
  the tile's views. The read-back holds only pins, directions and bus widths.
- The two surviving mutants at the ports; they are covered by proofs, not by tests.
