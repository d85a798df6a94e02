Release 1.2.1
=============

Release 1.2.1 is a change of release 1.2 (commit 1151803) at the same grade, 833 ps: the register
port copies its held request into ``clk`` so that the register block's pending set gets a clock gate,
the top's synthesis takes no SLVT cell, the top's ECO repairs hold to a 6 ps margin, and the project's
own targets check holds the release 1.2 targets of leakage, SLVT share and hold buffers. Its release
commit is e6a9a2f. The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of that commit with an empty ``build/``. It took 79 minutes, gave SIGNOFF PASS for the tile
and then for the top with the power goals and the outline goals judged, passed all six own checks and
wrote the hand-off package, whose manifest reads "signed off"; ``make signoff`` exited 0.
``signoff run --release`` then ran on each level of that build, each with its own output folder
(below). The tile of this build equals release 1.2's byte for byte (final DEF), and so do its
sign-off figures; the top's final DEF equals that of run D below.

Causes
------

The register block's pending set. Sign-off's power table of the release 1.2 build
(``power/instances.tsv`` of the top) gives the 281 flops of ``u_registers.pending_*`` 0.407 mW at TT,
against 0.0008 mW for the 281 flops of the active set, which sit behind clock gates; a scratch script
summed the table's rows by instance name. The run record "Power recovery at the top" had found the
cause: synthesis leaves a register's enable as a multiplexer, with no gate, where the enable starts on
a pin with a bounded crossing, and the pending set's write enables started on the held request
``u_reg_port.hold_*`` of the ``reg_clk`` domain. The ``clk`` side now copies the held request in the
first cycle of the synchronized request (``copy_write``, ``copy_addr``, ``copy_wdata``) and starts the
access from the copy one cycle later, so the register block's enables start from ``clk`` registers
alone. Synthesis of the top alone (outside the flow, without a bank width) then counted 10,418 gated
bits in 1,766 gates, against 10,096 in 1,706 before the change; the flow's 32-bit banks put the same
10,418 bits behind 395 gates (the synthesis lines are in the tools' document "Log excerpts"). In the
second run's netlist every flop of the pending set and of the copy is clocked by a gate's output, and
the 41 bits of the held request, the 32 of the ``clk`` side's read data and the 32 of ``reg_rdata`` are
not (a scratch script read each flop's clock net).

The review of the change (review table row C1) worked the ports and registers document through case by
case. Every row of the reset-during-access table, the first access after each reset and the withdrawal
of a waiting write held, but the 5th ``reg_clk`` edge of ``reg_ack`` did not: with the extra ``clk``
cycle, the request's and the acknowledge's wires into their synchronizers may take 835 ps together
(5.0 ns less five ``clk`` periods), and the constraints allowed 833 ps on each. A simulation outside the
repository with 420 ps on each wire took the 6th edge in 6 of 400 accesses. Each wire is now bounded at
350 ps in func, and the documents name the registers without reset that keep an access from running
twice.

The top's SLVT cells. The top's layout bars SLVT, but the floorplan repair left three of the SLVT cells
that synthesis had chosen (``AO22x2``, ``AND4x1``, ``OAI21x1``) in the first layout of the new RTL,
where release 1.1's top had one. The top's synthesis now bars SLVT too; it then chose 586 LVT cells and
no SLVT cell, and met its estimate of the layout with 3 ps to spare.

The top's hold margin. On the layout with the 350 ps bounds the top's ECO read +3.2 ps of hold at FF,
above its 2 ps margin, and changed nothing; sign-off read +0.66 ps on the same paths (the
``disp_tdata`` and ``disp_tvalid`` input registers, whose clock arrives 44 ps after the register that
the port budgets count from). The ECO's extraction read these paths 2.5 ps better than sign-off's,
where in release 1.2 it had read the top's worst hold 0.3 ps worse. The top's ECO now repairs hold to
6 ps; on that layout it added one buffer and changed one cell's threshold, and sign-off read +7.2 ps.

Runs
----

Each run laid out the top alone from the release 1.2 build's tile (``make -o tile-views -o tile-route
top-route THREADS=4`` in a worktree), and ran the partial sign-off ``--only
parasitics,slack,clocks,electrical,power`` (run C with crossings, constrained, exceptions and sdc
too). The top's bench, coverage and mutant checks ran once on the new RTL (``--only
lock,design,bench,coverage,mutants``): 16 of 16 bench items, the coverage bars, and 29 of 30 and 20
of 20 mutants caught, as in release 1.2; one drawn mutant moved (the new ``access_write`` term,
caught), and the feeder's survivor is now number 14. Crossings, structure, equiv, rtl, gatesim,
constrained, exceptions and sdc passed on run A's layout.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         1.2         A           B           C           D
=============================  ==========  ==========  ==========  ==========  ==========
register-port copy             no          yes         yes         yes         yes
top synthesis bars SLVT        no          no          yes         yes         yes
350 ps synchronizer bounds     no          no          no          yes         yes
top ECO hold margin (ps)       2           2           2           2           6
top's SLVT cells               1           3           0           0           0
ECO setup at SS (ps)           +19.5       +31.5       +51.5       +38.7       +38.7
ECO hold at FF (ps)            +6.9        +9.3        +7.2        +3.2        +8.6
sign-off setup at SS (ps)      +24.6       +21.7       not run     +54.1       +54.1
sign-off hold at FF (ps)       +7.2        +8.6        not run     +0.66       +7.2
block power (mW)               110.13      109.99      not run     109.74      109.74
=============================  ==========  ==========  ==========  ==========  ==========

Run B's partial sign-off was stopped for run C, whose constraints it lacked. By class, the top's own
cells at TT (mW, the project's breakdown):

==============  =======  =======  =======
class           1.2      A        D
==============  =======  =======  =======
flops           5.551    5.219    5.105
logic           3.041    2.859    2.905
clock tree      3.462    3.402    3.176
clock gates     0.448    0.470    0.505
repair buffers  7.459    7.825    7.854
hold buffers    0.143    0.170    0.157
port buffers    0.035    0.032    0.038
level's own     20.139   19.987   19.740
==============  =======  =======  =======

The flops fell by 0.45 mW and the logic by 0.14 mW as the pending set took its gates and lost its
multiplexers. The repair buffers drew 0.40 mW more in D with about as many cells (7,373 against 7,415;
7,754 in A), with no change to their settings: each new netlist places differently, and the strip
broadcast's buffering follows the placement. The tree builder made 722 buffers for ``clk`` in release
1.2, 977 in A and 755 in D.

Sign-off
--------

From the build's log (the tile's lines, then the top's)::

    SLVT cells: 3306 of 25134 (13.2%)
    figures: bench_latency_cycles=19 synth_cells=21865 ... power_mw=5.8856 period_ns=0.833 setup_slack_ns=0.014068 hold_slack_ns=0.008211
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    cells added: 1 (1 BUFx2_ASAP7_75t_R)
    SLVT cells: 0 of 39290 (0.0%)
    eco func: closing check pass
    PASS  drc          3 of 3 items passed, 2935 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_mpixels_per_s=686 synth_cells=30534 ... power_mw=109.74 period_ns=0.833 setup_slack_ns=0.054111 hold_slack_ns=0.007232
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    manifest: 29 files, signed off

The own targets check now holds the release 1.2 targets too::

    tile SLVT share against release 1.1: 3,306 SLVT of 25,135 logic cells (13.153%); limit at most 15.700%, release 1.1's 4,307 of 27,433: pass
    top SLVT share against release 1.1: 0 SLVT of 39,386 logic cells (0.0000%), the top's own; limit at most 0.0023%, release 1.1's 1 of 44,303: pass
    block SLVT share against release 1.1: 26,448 SLVT of 240,466 logic cells (10.999%), the top with its 8 tiles; limit at most 13.063%, release 1.1's 34,457 of 263,767: pass
    tile leakage at TT: 0.05018 mW, the tile's own cells; limit at most 0.0632 mW, release 1.1's: pass
    tile leakage at SS: 0.34540 mW, the tile's own cells at 0.63 V and 100 C; limit at most 0.4363 mW, release 1.1's: pass
    block leakage at TT: 3.50562 mW, the top with its line buffers and tiles; limit at most 3.6137 mW, release 1.1's: pass
    block leakage at SS: 5.98376 mW, the top with its line buffers and tiles at 0.63 V and 100 C; limit at most 6.7479 mW, release 1.1's: pass
    tile hold buffers: 758 among the tile's cells, as the power report counts them; limit at most 832, half of release 1.1's 1,664: pass
    top hold buffers: 853 among the top's own cells, as the power report counts them; limit at most 1,547, half of release 1.1's 3,095: pass

Its 25 bad inputs (``make check-targets-cases``, six of them new) each failed the targets that they
name, on run D's layout, which equals the build's.

Release 1.2 against release 1.2.1
---------------------------------

==========================  ====================  ===============  ===============
figure                      tile (1.2 and 1.2.1)  top, 1.2         top, 1.2.1
==========================  ====================  ===============  ===============
power at TT (workload)      5.886 mW              110.13 mW        109.74 mW
leakage at TT / SS          0.050 / 0.345 mW      3.51 / 5.99 mW   3.51 / 5.98 mW
setup at SS (func)          +14.1 ps              +24.6 ps         +54.1 ps
hold at FF                  +8.2 ps               +7.2 ps          +7.2 ps
hold buffers                758                   865              853
clock gates                 64                    407              419
flops behind no gate        41                    587              307
clock tree buffers          151                   727              760
synthesized cells           21,865                30,953           30,534
placed logic cells          25,135 (-3.3%)        39,928 (+4.9%)   39,386 (+3.5%)
SLVT                        13.2%                 1 cell           none
IR drop                     0.30%                 1.09% / 0.98%    1.38% / 1.20%
clock skew, top's own (SS)  -                     34.6 ps          51.7 ps
coverage, lines/branches    100% / 100%           98.97% / 98.38%  98.98% / 98.39%
mutants, all/control        30/30, 19/20          29/30, 20/20     29/30, 20/20
==========================  ====================  ===============  ===============

The top's leakage counts its tiles; the IR drop is VDD / VSS. Of the top's 853 hold buffers, 396 sit on
the stream inputs' chains (437 in 1.2) and 91 on the chains' first hops from the ``scan_in`` ports (108
in 1.2), as a scratch script counts them by each chain's driver in the final netlist. The flops behind no gate are counted
by the breakdown; at the top the 307 left are the register block's nine flops that load in every
cycle, the register port's 117 (the held request, the read data on both sides, the synchronizers,
the flags and the new flag that marks the request as seen, which loads in every cycle) and 181 more
across the design, as in release 1.2. The top's IR drop rose to 1.38% at a
repair buffer beside the feeder (9.65 mV at ``load_slew16245``, against 7.61 mV in release 1.2 at
another repair buffer there), under the top's 2.0%; the top's own cells draw 0.4 mW less, so the rise
is one of place, and it was not traced further. The skew over the top's own registers rose with this
netlist's tree: sign-off's clocks check puts the earliest port register, ``u_mono_input``'s, 29.3 ps
before the mean of the port registers at SS (limit 41.65 ps; 1.2: its figure was 23.6 ps). Its
cause in the tree was not traced.

By class, at TT (mW; ``make power-report`` of the build, run within ``make checks``):

==========================  =====================  ===============  ===============
class                       tile (1.2 and 1.2.1)   top's own 1.2    top's own 1.2.1
==========================  =====================  ===============  ===============
flops                       2.576                  5.551            5.105
logic                       1.862                  3.041            2.905
clock tree                  0.899                  3.462            3.176
clock gates                 0.144                  0.448            0.505
repair buffers              0.177                  7.459            7.854
hold buffers                0.104                  0.143            0.157
port buffers                0.123                  0.035            0.038
level's own cells           5.886                  20.139           19.740
line buffers (Liberty)      -                      18.903           18.918
line buffers (1.0 mW each)  -                      24.000           24.000
eight tiles                 -                      47.085           47.085
block                       -                      110.128          109.744
leakage at TT               0.0502                 3.5060           3.5056
leakage at SS               0.3454                 5.9873           5.9838
==========================  =====================  ===============  ===============

Each tile under the top's workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-flat THREADS=2`` (the project's flat power run, 9 minutes, beside the release build's top
sign-off) ran in the worktree of run D, whose top's final DEF equals the build's, with release 1.2's
tile, which equals the build's:

================================  ========  ========
instance                          1.2 (mW)  1.2.1 (mW)
================================  ========  ========
each tile, top's workload         18.83     18.83 (18.827 to 18.834)
each tile, tile bench, this run   5.54      5.54
each tile, sign-off (tile bench)  5.89      5.89
top's own cells and line buffers  51.93     51.59
whole block (no 1.0 mW addition)  202.57    202.24
================================  ========  ========

Flat timing and the clock tree
------------------------------

The flat timing check (on sign-off's netlists and extraction) gives every tile's loops as in release
1.2 (+23.76 and +51.42 ps of setup at SS, +42.08 and +32.93 ps of hold at FF, in all eight). The whole
block has +14.30 ps of setup at SS (inside ``u_tile0``, as in 1.2) and +7.25 ps of hold at FF (1.2:
+5.66). The data paths across the tile edges keep 84.20 ps of setup and 27.97 ps of hold (1.2: 97.60
and 37.78), the scan links 129.36 ps of setup and 27.02 ps of hold. ``clk`` reaches its 38,149
registers 429.10 to 482.66 ps after the pin at SS (skew 53.56 ps; 1.2: 36.36) and 248.02 to 294.52 ps at
FF (46.50 ps; 1.2: 39.87); the top's own 10,669 registers span 51.73 ps at SS and 25.41 ps at FF, and
the tiles' registers are clocked 3.66 ps after the top's own at SS and 17.06 ps after them at FF on
average. ``reg_clk`` reaches its 80 registers at 81.18 to 82.49 ps at SS. The top's tree builder
reported::

    [INFO CTS-0018]     Created 755 clock buffers.
    [INFO CTS-0901]  Latency 347.7 - 522.5 ps, skew 174.8 ps, largest slew at a register 60.9 ps, wire 40240 um

Timing models from sign-off's extraction
----------------------------------------

The top's func models were written again from sign-off's extraction of each corner, one corner a run
(``make top-views-only VIEW_MODES=func VIEW_CORNERS=<corner>`` with ``TOP_VIEWS_SPEF`` set to that
corner's ``parasitics/<corner>.spef`` of run D's partial sign-off, whose DEF equals the build's), and
compared with the build's models from the flow's extraction, which the package holds. The tile's are
those of release 1.2, since the tile is the same. ``clk`` minimum period; the tree arcs' rising edge at
5 ps of input slew (read by a scratch script):

=====  ======  ================================  ===================================
level  corner  minimum period, flow / sign-off   tree min / max, flow; sign-off (ps)
=====  ======  ================================  ===================================
top    SS      732.9 / 725.5                     389.5 / 466.7; 395.2 / 468.1
top    TT      546.0 / 542.5                     295.3 / 351.3; 300.6 / 354.0
top    FF      475.2 / 477.1                     231.3 / 287.8; 233.9 / 290.7
=====  ======  ================================  ===================================

At SS and TT sign-off's extraction gives a period 7.4 and 3.5 ps shorter, at FF 1.9 ps longer; the
tree arcs come 1.4 to 5.7 ps later. The package's models are therefore not the more pessimistic at FF,
where the period has 356 ps to spare. The own check ``models`` held the package's models to their
netlists within its 5.0 ps bar: the largest difference at one port was 0.52 ps at the tile and 4.11
ps at the top (``luma_tdata[21]``, output setup at SS).

Release bars
------------

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` ran on the release build, the
tile first and then the top, each alone as a whole sign-off::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2855 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and give the whole run's slacks and power (tile +14.1 and +8.2 ps,
5.886 mW; top +54.1 and +7.2 ps, 109.74 mW). The tile's run ran beside CI; the top's took 51 minutes,
alone, after both had ended, most of it the DRC. The record check held each run's figures to
``runs/signoff.csv`` as the release build's ``--record`` wrote it.

Mutant proofs
-------------

The whole ``make mutant-proofs`` target passed on a worktree at commit e6a9a2f itself, beside the
release build's tile stage (16 minutes 21 s, 15.1 GB): both survivors' proofs, the feeder lemma and
the two bad inputs that must give a counterexample. The proofs read the register block and not the
register port, whose RTL is the only one that changed.

DRC windows
-----------

The release build's draw (seed 0) checked 36 of the tile's 70 windows and 314 of the top's 1,566, and
found nothing beyond the stock rules (229,211 stock markers at the top). The other windows were not
checked on the 1.2.1 layouts.

The ECO's planted case
----------------------

``make eco-case`` on the release build planted violations in a copy of the tile's routed database
and passed; ``make eco-case ECO_EDITS=0``, its bad input, failed as it must::

    eco func: failing before: setup 200, hold 3, limits 152
    eco case: pass
    eco func: failing before: setup 200, hold 3, limits 152
    eco case: FAIL

CI and the pictures
-------------------

CI (``.ci/run`` with ``env -i`` and a HOME that did not exist) passed on a clean clone of the release
commit e6a9a2f in 744 s, beside the tile's release run and after the release build.

``runs/signoff.csv`` is the one that the release build's ``--record`` wrote, and the picture of the
top in ``runs/images/`` comes from ``make pictures`` on the build's final DEF.

What went unchecked
-------------------

- DRC windows that no draw reached: 34 of the tile's 70 and 1,252 of the top's 1,566.
- The line buffers' insides and their timing and power at corners other than typical. Power, the
  top's IR drop and the paths at the line buffers are estimates.
- The 5th-edge timing of ``reg_ack`` rests on the crossing bounds and on a simulation outside the
  repository; no bench case measures it against wire delays.
- The cause of the top's higher IR drop and clock skew in this layout.
- The flat power run and the top's models from sign-off's extraction ran on run D's layout, which
  equals the release build's, not on the release build itself.
- Sign-off's rtl check at the tile leaves 16 registers' next states to random runs, as in release 1.2.

