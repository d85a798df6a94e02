Tile core sized inside the frozen die
=====================================

Why
---

The clean build of release 1.2 (record "Release 1.2", commit b9dba90) failed one target of the own
targets check::

    tile utilization: 56.2% of the 6,202.1 um2 core in 21,539 synthesized cells (3,485.9 um2); 61.8% with the layout's 4,554 added cells, 62.3% with taps too; limit 57% to 59% of the core in synthesized cells: FAIL

The specification sizes the tile at 58% utilization (section Floorplan), and the floorplan script
had sized it so at the RTL freeze: 3,585.5 um2 of cells with scan twins in a core of 66.582 by 93.150
um. From then on the core was frozen together with the die. Release 1.2's power work made the
netlist smaller: 64 clock gates in place of 466 (105 um2 less) and the rest of the logic 30 um2 less.
The floorplan script counted 3,489.4 um2 with scan twins against 3,624.7 in release 1.1, which fills
the frozen core to 56.3%.

Diagnosis
---------

What the integration depends on is the die, not the core: the outline goal (die area at most
6,552 um2), the top's tile pitch and channels, and the ports' places on the south edge, which the
pin script spreads over the core's width. The core's height inside the die is free. The rule that
sized the floorplan, 58% of the netlist, can therefore hold again with the die frozen, if the core
keeps its width and gives up rows at the north edge, away from the ports.

Change
------

- ``flow/common/floorplan_size.py --die W H`` (commit 2d7bca8): the core keeps the die's width less
  the 1.08 um margins and takes the fewest whole rows that hold the netlist's area at 58%, from the
  south margin up; the script fails when the frozen die can't hold them.
- The build passes the frozen die, 68.742 by 95.310 um (commit 0759aeb).
- The layout check's planned 1.4:1 applies to the die, which keeps the outline (1.386:1), while the
  core is held to the specification's square to 1.4:1. Its new bad case
  ``tests/cases/layout_checks/die_short.tcl`` (the die cut to the core's north edge) fails it::

      case: tests/cases/layout_checks/die_short.tcl
      FAIL die is 1.332 high to 1 wide, short of the planned 1.4
      layout checks: 1 failed

Run
---

Build ``u1``: a copy of the release 1.2 build folder, rebuilt at commit 0759aeb with
``make tile-views THREADS=4`` (synthesis gave the same netlist, and every stage from the floorplan on
ran again), then ``make signoff-tile THREADS=4 SIGNOFF_JOBS=8``, the top's flow from synthesis
(``make top-route THREADS=4``) and the top's sign-off checks of layout, timing and power
(``--only slack,electrical,corners,power,ir,grid,lvs,goals,placement,size,structure``).

The first tile run of this copy is not counted: the ECO stage's record of its last result named the
routed database by the old clone's path, where the old database still lay, so the stage took the
copy's old pre-ECO database and replaced the new routed one with the ECO of the old layout (345
rows in the final layout where the floorplan had made 335). The stage's saved input was removed and
the tile routed again; tools/eco.mk now records the checksum of the database's content alone
(commit f2149a7), and a clean build never meets the case.

From the floorplan log and the checks::

    [INFO IFP-0001] Added 335 rows of 1233 site asap7sc7p5t.
    [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 67.662 91.530 ) um
    core 66.58 x 90.45 um (1.358 to 1), utilization 62.7%, SLVT 13.2% of 25134 cells, 714 ports, chains 858 859 859 859, supplies on M1 M2 M3 M5
    layout checks: pass
    tile utilization: 58.1% of the 6,022.3 um2 core in 21,660 synthesized cells (3,498.1 um2); 62.7% with the layout's 3,475 added cells, 63.2% with taps too; limit 57% to 59% of the core in synthesized cells: pass
    tile aspect ratio: die 68.742 x 95.310 um, 1.386:1; core 66.582 x 90.450 um, 1.358:1; limit square to 1.4:1, die and core: pass
    targets: pass

Global routing left 3 gcell edges over their adjusted capacity, each with free tracks (release 1.2:
one), and the router ended with 0 violations. The tile's ECO::

    cells resized: 6
    cells swapped to another threshold: 3794
    cells added: 0 ()
    SLVT cells: 3306 of 25134 (13.2%)
    eco func: closing check pass
    eco shift: closing check pass

The tile's sign-off::

    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       14 of 15 items passed, 0 s
            fail core_area_um2: 6022.3, recorded as 6202.1 (within 124)
    SIGNOFF FAIL nlm_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check holds a run to the last recorded whole run within 2%, and the core is 2.9% smaller
by design; the release build records anew. The top's checks on its new layout (the tile's new views)::

    PASS  electrical   13 of 13 items passed, 212 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  corners      11 of 11 items passed, 215 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  power        4 of 4 items passed, 542 s
    PASS  ir           2 of 2 items passed, 839 s
    figures: synth_cells=32612 die_area_um2=1.5213e+05 core_area_um2=1.5036e+05 cell_area_um2=7369.3 power_mw=114.49 period_ns=0.833 setup_slack_ns=0.030828 hold_slack_ns=0.005142

The goals check of that run failed only because ``--only`` left out the bench, which measures the
throughput goal.

============================  ======================  ======================
figure (tile)                 release 1.2, b9dba90    u1, 0759aeb
============================  ======================  ======================
core                          66.582 x 93.150 um      66.582 x 90.450 um
utilization, synthesized      56.2%                   58.1%
placed logic cells            26,093                  25,135
cells that layout added       4,554                   3,475
power at TT (sign-off)        5.909 mW                5.886 mW
leakage at TT (sign-off)      0.0477 mW               0.0502 mW
setup at SS / hold at FF      +15.2 / +7.3 ps         +14.1 / +8.2 ps
SLVT share                    13.9%                   13.2%
IR drop                       0.30%                   0.30%
top power (sign-off)          114.45 mW               114.49 mW
top setup / hold              +17.0 / +6.8 ps         +30.8 / +5.1 ps
============================  ======================  ======================

Mutant proofs
-------------

With no job beside it, ``/usr/bin/time -v make mutant-proofs MUTANT_PROOF_JOBS=3`` ran on a worktree
of commit 0759aeb (the RTL, miter and patches of release 1.2) with an empty ``build/``, and the whole
target passed in 13 minutes at 15.1 GB::

    tile_hold_term: pass (proved, as expected, 56 s)
    tile_valid_inverted: pass (counterexample, as expected, 58 s)
    feeder_lemma: pass (proved, as expected, 5 s)
    top_checked_clear: pass (proved, as expected, 338 s)
    top_frame_end_unseen: pass (counterexample, as expected, 337 s)
    mutant-proofs: pass

Not run here: the top's whole sign-off and the own checks other than targets on this layout; the
release build runs them.
