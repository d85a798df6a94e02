Release 1.4
===========

Release 1.4 recovers the tile's power at the block's own workload, where release 1.3 met its goal by
0.03 mW. The tile's distance unit takes its absolute differences in ones' complement and does its
carry-propagate add in its second stage, so one pipeline stage goes and the tile's latency falls from
19 to 18 cycles. The register port's last holding registers get clock gates, and the top's clock
leaves are sized towards the mean arrival after the tree. The tile's leakage stays over release 1.3's,
which is the one open item.

The release commit is c189177. The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of that commit with an empty ``build/``. It took 66 minutes (3,933 s) and
exited 0. It gave SIGNOFF PASS for the tile and then for the top with the power goals of release 1.4,
passed six of the seven own checks, and wrote the hand-off package. The targets check fails on the
tile's and the block's leakage against release 1.3's, the one open item, which ``signoff/pending``
lists; ``make checks`` therefore passes, and the package's manifest reads "NOT signed off" with that
check's verdict in it. ``runs/signoff.csv`` and the pictures in ``images/`` come from this build (the
pictures from the first build's DEFs, which equal it).

A first clean build, of 5cd7812, gave SIGNOFF PASS at both levels but stopped in the targets check:
the power report found no role for the buffers that the top's clock balance step inserts
(``power breakdown: FAIL (no role for clock_balance13545 (BUFx6f_ASAP7_75t_L))``), so the hand-off
manifest could not read the check's verdict and ``make signoff`` failed. c189177 counts them as clock tree cells and changes
nothing else that the build reads; the two builds' final DEFs are the same byte for byte, and the
figures below that come from the first build (the flat power run, the models and the clock tree
report) say so.

Sign-off
--------

From the build's log::

    PASS  power        3 of 3 items passed, 217 s
    figures: ... power_mw=17.234 period_ns=0.833 setup_slack_ns=0.011091 hold_slack_ns=0.008645 ...
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 919 s
    figures: bench_mpixels_per_s=686 synth_cells=30388 ... power_mw=200.66 period_ns=0.833 setup_slack_ns=0.044392 hold_slack_ns=0.006478 ...
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's goal is ``power_mw`` at most 17.62 mW and the top's at most 208.9 mW. The record check is
not applicable in this run, since ``--record`` writes the figures that later runs are held to. The own
checks::

    targets: FAIL (tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS)
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    reg_port_timing: pass
    manifest: 29 files, NOT signed off

The targets check's leakage lines::

    tile leakage at TT: 0.04910 mW, the tile's own cells; limit at most 0.04795 mW, release 1.3's: FAIL
    tile leakage at SS: 0.33588 mW, the tile's own cells at 0.63 V and 100 C; limit at most 0.3318 mW, release 1.3's: FAIL
    block leakage at TT: 3.49730 mW, the top with its line buffers and tiles; limit at most 3.48796 mW, release 1.3's: FAIL
    block leakage at SS: 5.91099 mW, the top with its line buffers and tiles at 0.63 V and 100 C; limit at most 5.87622 mW, release 1.3's: FAIL

Its other 20 targets pass, among them the tile's SLVT share (3,308 of 23,594 logic cells, 14.021%,
against 15.700%), the tile's placed cells (23,594, -9.3% against the planned 26,000, inside 22,989 to
29,011) and both levels' hold buffers (736 and 816 against 832 and 1,547). The flat timing's worst
setup is +12.53 ps at SS (inside a tile, first distance stage to distance register), its worst hold
+6.46 ps at FF, and every tile's loops meet (+19.78 and +42.90 ps setup, +40.15 and +46.31 ps hold).

Where the tile's power went
---------------------------

The breakdown of release 1.3 on the workload run (``make power-report``), split further by register
group with a copy of the breakdown script outside the repository, put 9.56 of the tile's 18.63 mW in
the first distance stage: its logic 5.62 mW (11,417 cells), its 1,125 flops 2.68 mW, their clock tree
0.70 mW, repair buffers 0.47 mW and gates 0.10 mW. The 225 absolute differences of a row each took a
comparator and two subtractors with a multiplexer, about 45 cells, and the comparator's ripple filled
half of the stage's period, so only two 3:2 levels fitted behind it. The second stage (five levels)
and the third (a 15-bit ripple add) were full as well, and the centre pixels travelled through three
distance registers and one more in the weight stage (360 flops, 0.90 mW). The strip registers
(1.95 mW) load in every cycle of this workload and are the tile's input boundary, and the products
unit drew 1.55 mW. The distance unit was therefore the place to recover.

The changes, each measured on its own layout (``THREADS=4``), at placement with ``make power-place``
(ideal clocks, no tree, no hold buffers) and then with sign-off's power and slack checks on the routed
and ECO'd layout (``signoff run signoff/nlm_tile.toml --only power,slack`` with its own ``--out``).
Each row adds to the one above it unless it says otherwise; "price" is synthesis's leakage price,
"margin" the ECO's setup margin and recovery margin.

=====  ===============================================  =========  ========  ======  ======  ==========  ===========
step   change                                           placement  sign-off  setup   hold    SLVT        leakage TT
                                                        (mW)       (mW)      (ps)    (ps)    (cells)     (mW)
=====  ===============================================  =========  ========  ======  ======  ==========  ===========
1.3    release 1.3 (price 0.04, margins 12 and 16)      17.672     18.629    +14.1   +8.2    3,306       0.0479
A      ones' complement differences, missing ones in    17.365     18.424    +12.9   +6.1    3,183       0.0429
       free carry positions, two levels in stage 1
B      A with three levels in stage 1                   16.854     17.788    +13.7   +7.1    4,104       0.0558
C04    B with the add in stage 2 (two stages)           16.074     17.141    +15.4   +9.0    5,017       0.0698
C25    C04 at a price of 0.25                           16.464     17.283    +15.7   +8.2    3,623       0.0538
C25/8  C25 with margins of 8 ps (the release)           16.464     17.234    +11.1   +8.6    3,308       0.0491
=====  ===============================================  =========  ========  ======  ======  ==========  ===========

The placement figure leaves out the clock tree (1.8 to 1.9 mW at sign-off) and the hold buffers, and
reads the same for C25 and C25/8, whose difference is in the ECO. SLVT counts are the ECO's logic
cells. What each step did:

- A removes the comparator and one subtraction from each difference (synthesized cells 21,865 to
  17,786). A positive difference then lacks a 1; the 25 missing ones of a candidate go into bit 0 of
  the tree's carry rows, which is otherwise always 0, and into one extra row. The stage's logic fell
  from 5.62 to 4.70 mW, but the missing ones that the later levels take ride through the stage-1
  register (90 flops) and filled carry positions widen it (1,206 flops against 1,125), so the tile
  gained only 0.21 mW.
- B uses the time that the comparator left: three levels in stage 1 leave 8 rows a candidate in the
  register in place of 12 (846 flops and 54 for the missing ones), 0.64 mW less. Synthesis met the
  stage with SLVT, 18.1% of the cells against release 1.1's 15.7%.
- C04 moves the 15-bit add into stage 2, behind its four levels, so the distance register of stage 3,
  one centre stage and one flag stage go (228 flops), 0.65 mW less. Both stages now fill the period,
  and SLVT rose to 23.4%.
- C25 prices leakier cells higher in synthesis (0.25 against 0.04, the tile only): 8.5% SLVT from
  synthesis, 15.4% after layout, at 0.14 mW more.
- C25/8 lets the ECO's threshold recovery keep 8 ps of setup in place of 16: 315 fewer SLVT cells.

The tile bench and the model pass on every step (bench 12 of 12 in sign-off, latency 19 for A and B,
18 for C). Removing the tile's port buffers on B (17.765 mW) gained 0.02 mW and was not kept.

The tile's leakage
~~~~~~~~~~~~~~~~~~

Release 1.4 holds leakage to release 1.3's. At C25/8 the tile leaks 0.04910 mW at TT and 0.33588 mW at
SS against 0.04795 and 0.33180 mW (``make power-report``), 2.4% and 1.2% over. By role, its flops leak
0.0204 mW against 0.0171 with fewer flops (2,882 against 3,435), and its logic 0.0201 against 0.0174:
both distance stages fill the period, so their launch and capture flops and much of their logic sit
on SLVT and LVT. Attempts, each on its own layout:

==========================================================  ========  ======  ===========  ======
attempt                                                     sign-off  setup   leakage TT   SLVT
                                                            (mW)      (ps)    (mW)         cells
==========================================================  ========  ======  ===========  ======
C25/8, the release                                          17.234    +11.1   0.0491       3,308
margins of 5 ps                                             17.218    +7.4    0.0483       3,241
synthesis price 0.5 (margins 8)                             18.256    +16.7   not read     3,674
clock tree of LVT buffers (``-buf_list``), margins 6        17.318    +6.1    0.0517       3,626
clock network's SLVT cells swapped to LVT in the ECO        -         -9.0    -            -
the tree builder's useful skew of 30 ps (margins 8)         not run   +8.1    not read     3,308
strip and reference gates one level up the tree (C25)       not run   +12.1   not read     3,870
==========================================================  ========  ======  ===========  ======

The swap of the clock network's 147 SLVT cells after routing left 33 endpoints failing by up to 9 ps;
the ECO's repair rounds left two of them under the margin, so the threshold recovery did not run and
the layout was not signed off. The LVT tree moved the misses into the data paths. With the tree
builder's useful skew the ECO ended with the same figures as C25/8 (setup, SLVT count), so it bought
nothing; setup figures in this table without a sign-off figure are the ECO's own. Clocking
the strip and reference registers one level earlier, to give stage 1 time from the port paths,
raised the SLVT count from 3,623 to 3,870 at price 0.25 and margins of 16 ps. A margin of 5 ps comes
within 0.7% at TT but leaves 7.4 ps of setup, and the flat timing has read the tiles' worst paths up to
5.4 ps below the tile's own sign-off, so the release keeps 8 ps. The item stays in ``signoff/pending`` with the clean build's figures.

The tile's design review
~~~~~~~~~~~~~~~~~~~~~~~~

The change was worked through as an architecture change before it was built into the release (review
table rows D1 to D5): the arithmetic by hand and by an exhaustive simulation of the distance unit
outside the repository (every pair of pixel values, and 200,000 random rows with hold), hold and reset
in the tile bench, timing at SS on the C25 layout, the top's dependence on the tile's latency, and the
cell count. Its findings were a missing synthesis setting (now committed), the leakage above, the
mutant proof's miter, the documents' latency and four lint warnings. The mutant proof of the tile's
hold term ran again on the new RTL, all nine groups in 35 s, and its bad input fails in group 1. The
tile's new mutant draw keeps the same survivor (number 106). Placed logic cells are 23,594,
inside the band of 22,989 to 29,011.

The register port's clock gates
-------------------------------

The held request (``hold_write``, ``hold_addr``, ``hold_wdata``, 41 bits on ``reg_clk``), the read data
on ``clk`` (32 bits) and ``reg_rdata`` (32 bits on ``reg_clk``) now sit behind ``u_hold_gate``,
``u_read_data_gate`` and ``u_reg_rdata_gate`` (run record "Register port clock gates"); the last opens
during the synchronous reset too. The four handshake flags stay ungated, since a gate's clock pin would
load the clock more than the flop that it stops. Sign-off's crossings check passes with the gated
sources: in the release build it passed 7 of 7 items at the top, with the
41 held-request bits and the 32 read-data bits matched to their listed crossings and nothing unlisted
(shift mode not searched). ``make check-reg_port_timing`` passed at the 350 ps bounds (1,666 accesses,
every ``reg_ack`` at the 5th edge), and the register port draws 0.087 mW against 0.143 mW in release
1.3's breakdown.

The top's clock tree
--------------------

``flow/nlm_top/clock_balance.tcl`` sizes each clock leaf (and then each gate) more than 4 ps off the
mean arrival towards it after the tree, within the tree's 60 ps slew aim (run record "Top clock skew
for release 1.4"). ``make clock-tree-report`` on sign-off's SS extraction of the release build against
release 1.3's:

=================================  =====================================  =====================================
figure (SS, func)                  release 1.3 (a77ff56)                  release 1.4
=================================  =====================================  =====================================
own registers, span                406.99 to 465.26 ps, 58.27 ps          409.33 to 452.67 ps, 43.34 ps
without the stream input leads     416.99 to 465.26 ps, 48.27 ps          428.45 to 452.67 ps, 24.22 ps
stream input leads (bound 40 ps)   ``clockgate$_381`` 32.56 ps,           ``clockgate$_381`` 32.49 ps,
                                   ``$_380`` 32.39, ``$_378`` 17.33,      ``$_380`` 32.18, ``$_378`` 13.22,
                                   ``$_379`` 15.90 ps                     ``$_379`` 12.83 ps
earliest other leaf                ``clkbuf_leaf_123_clk`` (BUFx2, 5      ``clkbuf_leaf_91_clk`` (BUFx2, 2
                                   ``u_registers`` flops) 417.06 ps       ``u_registers`` flops) 429.12 ps
latest leaf                        ``u_mono_buffer0``'s gate and BUFx8    ``clockgate$_23``'s BUFx10 (27
                                   into the line buffer, 465.26 ps        ``u_collector`` flops) 451.01 ps,
                                                                          up to 452.67 ps
line buffers                       433.67 to 465.26 ps                    inside the span above
``reg_clk``'s 80 registers          2.04 ps                               7.20 ps (three gates ahead of its
                                                                          tree)
hold buffers at the top            692 (48 on the first scan hops)        816 (59)
=================================  =====================================  =====================================

The early end is still the two ``u_color_input`` gates that the flow clocks one level up the tree
for hold; the specification now states that lead as designed, with a bound of 40 ps that the report
checks, inside the 41.65 ps that sign-off allows a port register. The late end was the line buffers'
gated clocks (a BUFx8 under each ``ICGx1`` into the macro's 25 fF pin) and banks under two leaves;
the balance step sized those drivers and gates back towards the mean. The sizing costs clock power at
the top (clock tree 3.544 mW against 3.088), and the top's hold buffers rose from 692 to 816, inside
the 1,547 allowed. ``reg_clk``'s spread rose from 2.0 to 7.2 ps because the port's new gates sit on
``reg_clk`` ahead of its tree; sign-off's clocks check passes.

Block power and drop
--------------------

The top counts each tile at 17.234 mW. By class, at TT (mW), from ``make power-report`` on the
release builds (the tile's by unit beside):

==============  ==========  ==========  ===============  ===============
class           tile 1.3    tile 1.4    top's own, 1.3   top's own, 1.4
==============  ==========  ==========  ===============  ===============
flops           7.402       6.232       5.115            4.978
logic           7.805       7.959       2.904            3.035
clock tree      1.856       1.601       3.088            3.544
clock gates     0.255       0.252       0.450            0.451
repair buffers  0.601       0.534       7.760            7.723
hold buffers    0.322       0.266       0.132            0.146
port buffers    0.387       0.390       0.036            0.031
level's cells   18.629      17.234      19.485           19.908
==============  ==========  ==========  ===============  ===============

==============  ==========  ==========
tile unit       1.3         1.4
==============  ==========  ==========
u_distance      12.338      10.938
u_input         3.296       3.355
u_products      1.548       1.580
u_weight        0.920       0.824
u_accumulate    0.213       0.220
u_normalize     0.172       0.174
u_config        0.141       0.143
==============  ==========  ==========

=====================  ==========  ==========
top unit (own cells)   1.3         1.4
=====================  ==========  ==========
u_feeder               16.788      16.975
u_mono_buffer*         9.592       9.571
u_color_buffer*        9.356       9.339
u_mono_writer          0.540       0.542
u_color_writer         0.501       0.540
u_row_control          0.433       0.529
u_mono_input           0.303       0.336
u_color_input          0.288       0.321
u_collector            0.205       0.273
u_reg_port             0.143       0.087
u_registers            0.122       0.151
u_disparity_input      0.055       0.052
=====================  ==========  ==========

The line-buffer units include each buffer's Liberty power. The top's clock tree draws 0.46 mW more
after the balance step, which shows in the units whose leaves it sized; the rises were not split
further by cell. The register port draws 0.056 mW less with its gates.

The block is 200.66 mW: eight tiles 137.87 mW, the line buffers' 18.88 mW of Liberty power and
sign-off's fixed 24.00 mW, and the top's own 19.91 mW, of which the feeder draws 16.98 mW. Its static
drop is 1.28% on VDD and 1.46% on VSS at the tiles (release 1.3: 1.43% and 1.40%), and the tile's own
0.32% and 0.33% (0.35%).

The flat power run (``make power-flat POWER_FLAT_FROM=`` the first build of 5cd7812, whose layouts are
those of the release build) passed: the tile alone on its bench's workload run draws 17.452 mW
against 17.421 mW, the mean of the eight tiles inside the top (+0.2%), every port row within its
bound, and the whole block 191.20 mW without sign-off's 1.0 mW per line buffer (release 1.3: 202.02
mW).

Timing models
-------------

The minimum period of the ``clk`` models of the hand-off package (flow's extraction), read from
the Liberty files with a short script outside the repository: tile 786.1, 570.8 and 460.2 ps at SS,
TT and FF (release 1.3: 778.5, 567.1, 458.7); top 751.2, 527.4 and 455.4 ps (release 1.3, not read
for its record: 734.5, 531.4 and 465.1). The integration notes give them with the tree arcs. Models
from sign-off's extraction were not written for this release.

Release bars
------------

``signoff run signoff/NAME.toml --release -j 8 --out build/release/NAME`` ran on the release build,
the tile first::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's, alone after the build::

    PASS  drc          3 of 3 items passed, 2558 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 6 minutes and the top's 43. The leakage item is the project's own row in
``signoff/pending``, so the sign-off's release bars do not see it.

What ran side by side
---------------------

The first clean build (of 5cd7812) ran beside CI on the same commit, which passed in 718 s, and
the flat power run on its layouts ran beside its top sign-off. The release build of c189177 ran
beside CI on c189177 (``.ci/run`` from a clean clone with an empty HOME, 718 s, exit 0), a proof of
the new mutant, and the power report, clock tree report, targets check and pictures on the first
build's folders, none of them a sign-off run. The tile's ``--release``
run started once the build's top sign-off had ended, beside the build's views and own checks; the
top's ran alone after the build. Memory stayed under 25 GB of 47 and the disk under half full, with
the build folders of abandoned variants removed as they were given up.

Not checked
-----------

- The tile's leakage at TT and SS, and with it the block's, stays over release 1.3's (above, and
  ``signoff/pending``).
- Glitch power is not in any figure: sign-off's and the project's activity come from runs without
  cell delays, and the new tile puts more 3:2 levels and the add behind one register.
- The mutant proofs of the top's feeder (review table row M1) did not run again; its modules did not
  change. The tile's (M2) and the new one (M3) ran on the release RTL.
- The ECO stage's planted case (``make eco-case``) did not run again, although the tile's ECO margins
  changed.
- ``make top-eqcheck`` (the flow's own equivalence run of the top's synthesis, outside CI and ``make
  signoff``) gives no answer, on release 1.3's RTL too; sign-off's equivalence check proves the routed
  top.
- DRC ran on the release build's draw of windows (seed 0) only; the other windows were not checked.
- The top's models were not written from sign-off's extraction, and the tile's design review's
  exhaustive test of the distance unit ran outside the repository.
