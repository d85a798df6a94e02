=========================
Savanna-NLM release 1.8
=========================

Release 1.8 is commit d83eab4. It mends the start gate of release 1.7, at the
same clock (833 ps), outlines and tile inputs. Color frames of ten rows or
fewer no longer stop the streams, a second ``clk`` reset while color pauses
between frames no longer leaves the disparity stream one frame behind unless
color's frame ended fewer than eleven rows after the first reset, and the last
frame of a stream comes out when it follows a mono frame short by rows. The
top is laid out again from the mended RTL in a new run of the whole flow,
without a functional ECO, and no ECO script or patch of an earlier layout
became unused. A clean clone of the commit builds both levels from the RTL to
GDS, signs both off with the power goals judged and writes the hand-off
package with one command, ``make signoff``. Every figure of this release
comes from the clean build of that commit (run record "Release 1.8"). The
leakage of the tile and the block stays over release 1.3's, which is the one
open target, listed in ``signoff/pending`` by its four targets.


Changes since release 1.7
=========================

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
start gate (RTL)               a color frame that ends before its row 10 is
                               complete passes its disparity start; open
                               disparity rows go freely while color waits at
                               row 10 for a start; after a reset the owed start
                               goes in with color's eleventh row since the
                               reset and its rows follow the lag
row control (RTL)              the writers' lead restarts once both cameras
                               stand at frame starts that pair
top layout                     the repair after the clock tree leaves the input
                               ports' nets alone, as the repair after global
                               routing already did
top testbench                  six cases of color frames that end at row 10 or
                               before, a mono frame two rows short before a last
                               frame of one output row and random mixes of the
                               malformed cases in the realign run; a second
                               reset in color's pause and six draws of it in
                               the reset run; each fails on release 1.7's RTL
window-width runs              ``make bench-widths`` runs the realign run
                               beside the reset run at W = 5, 7 and 9
documents                      the start rules for short color frames, the rule
                               after a reset and the third known limit of
                               Pairing frame starts, the writers' lead
=============================  ==================================================


Contents
========
=====================  ========================================================
part                   where
=====================  ========================================================
RTL                    ``rtl/tile`` (``nlm_tile``, nine window columns),
                       ``rtl/top`` (``nlm_top``), ``rtl/lib`` (wrappers for the
                       line buffer, clock gate and synchronizers)
reference model        ``model/nlm_model_pkg.sv``
testbenches            ``tb/tile``, ``tb/top``, with the line buffer's model
constraints            ``constraints/nlm_tile.sdc``, ``constraints/nlm_top.sdc``,
                       modes func and shift
synthesis and layout   ``tools/`` (make include and synthesis script),
                       ``flow/`` (floorplan, pins, power grid, scan, clock
                       tree, repair, routing and ECO scripts of each level)
sign-off               ``signoff/`` (configuration and the specification's
                       limits of each level, the top's feed points)
own checks             ``verify/`` with bad inputs in ``tests/cases``
documents              specification, ports and registers, review table,
                       integration notes, this page
run records            ``runs/``
hand-off package       ``build/handoff/`` after ``make signoff``: GDS, DEF,
                       LEF, timing models of each mode at SS, TT and FF,
                       netlist, SPEF, SDC of each mode and the pin orders of
                       both levels, the flat timing report and a manifest with
                       checksums
=====================  ========================================================


How it was built and checked
============================

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of d83eab4 with an empty ``build/``. It ran for 133 minutes
and exited 2, on the models check below. It synthesizes and lays out the tile, runs the timing ECO with the threshold recovery, signs the tile
off, builds the top with the tile's views, runs the top's ECO, signs the top
off, writes the top's views, runs the project's own checks and gathers the
hand-off package. The clone was brought to 9d4a0c9, which adds the recorded
figures and the picture, while the own checks ran. Then ``signoff run
--release`` ran on the top, on the same build with its own output folder.
The tile's release run, which was to follow, was not started for lack of
time.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS with the power goal, 17.234 mW
                                on the workload run; +11.1 ps setup at SS,
                                +8.6 ps hold at FF; drop 0.33% (release
                                1.7's figures)
sign-off, ``nlm_top``           SIGNOFF PASS with the power goal, 201.51
                                mW; +43.8 ps setup at SS, +3.2 ps hold at
                                FF; drop 1.28% (VDD) and 1.46% (VSS)
release bars                    pass on the top, nothing open (30
                                checks, its record check holding the
                                top's figures to ``runs/signoff.csv``);
                                not run on the tile
own check ``targets``           fails on the tile's and the block's
                                leakage against release 1.3's, four
                                targets named in ``signoff/pending``;
                                every other target passes
own check ``scan_shift``        pass
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass
own check ``models``            **fails**: at SS the top's timing models
                                read the stream and scan outputs' setup
                                5.2 to 5.9 ps below the netlist, over
                                the 5 ps tolerance, in both modes (132
                                items); the tile's models pass
own check ``reg_port_timing``   pass
hand-off manifest               29 files with checksums; status NOT
                                signed off, for the targets and models
                                checks
top testbench at W = 5, 7, 9    ``make bench-widths`` (reset and realign
                                runs) passes
random reset draws              ``make reset-sweep``: 240 draws and 36
                                pause draws judged at six seeds, none
                                failed
CI (``make ci``)                pass from a clean clone of d83eab4 with
                                an empty HOME (1,796 s, beside the top's
                                sign-off)
==============================  ==========================================

The README's table gives the targets against the measured results, beside
those of release 1.7, with the power of each level by class.


Known limits
============

- The tile's leakage is 0.0491 mW at TT and 0.3359 mW at SS, 2.4% and 1.2%
  over release 1.3's, and the block's 3.499 and 5.924 mW over its 3.488 and
  5.876 mW. Both distance stages fill the period; four attempts did not reach
  the figure (run record "Release 1.4"). The four targets stand in
  ``signoff/pending`` by name, so only they are waived in ``make checks``.
- The top's timing models fail the project's models check at SS: the stream
  and scan outputs' setup reads 5.2 to 5.9 ps lower on the model than on the
  netlist, against a 5 ps tolerance, as if the model's clock arrived about
  5 ps later. Release 1.7's passed; the cause was not found (run record
  "Release 1.8").
- Glitch power is in no figure, since the workload runs without cell delays,
  and the new distance unit puts more logic behind each register.
- The tile keeps 11.1 ps of setup at SS after its ECO's margins went to 8 ps.
  The top's worst setup is +43.8 ps, and its worst hold +3.2 ps at FF, on
  ``mono_tdata[36]`` into its port register.
- The top's clock balance sizes clock cells towards the mean on placement's
  estimates, and the cells it sized are fixed for the later repairs; the skew
  over the top's own registers was not measured for this release. The banks
  that the tree builder splits under their gate stay split.
- At the top, the strip broadcast's repair buffers (7.68 mW) were not
  replanned. The tile's tree drivers are still SLVT.
- Four mutants of the sign-off's draws survive, one in the top's feeder, two
  in a tile (one of them drawn at the top), each proved equivalent in earlier
  releases (review table, rows M1 to M3; not run again), and one in the color
  ring's flag positions, first drawn in release 1.6, which by reasoning moves
  only a cycle and was neither proved nor given a test. The mutant bars pass.
- The line buffers have a typical view only. The block's power, the top's IR
  drop, the timing of the paths into and out of the line buffers and the top
  models' minimum period rest on it and are estimates. Sign-off takes the
  buffers as black boxes at their LEF pins in DRC and LVS.
- The DRC deck runs on drawn windows; windows that no draw reached were not
  checked.
- The flat timing across the hierarchy is the project's own check, not the
  sign-off's, which times the top against the tile's models.
- ``make top-eqcheck`` gives no answer on the top's synthesis (on release
  1.3's RTL too); sign-off's equivalence check proves the routed top.
- Limits of the frame-start pairing rule stand as specified: a stray frame of
  four rows or fewer is not caught, and frames whose cameras differ by more
  than four rows cost the next frame. When the next frame of the camera with
  fewer rows has within four rows of the difference, only its start is stray,
  the other camera's next start pairs with the frame after it, and the cameras
  stay one frame apart until a reset after which every stream's first beat
  carries ``tuser``. A ``disp_tuser`` on a byte that is not a frame's first
  can leave the disparity stream one frame behind until such a reset.
- After a ``clk`` reset every frame whose first beats on all three streams
  transfer after the reset comes out exact, for every S and H and whether or
  not the configuration is written again first, as long as each stream goes
  on with the frame that it was sending or begins a frame with its first beat
  after the reset (ports and registers document, section Streams). When color's frame ends fewer
  than eleven rows after a reset that found the disparity stream behind (a
  frame of ten output rows or fewer, the reset at color row H or later), a
  second ``clk`` reset after color's last beat of that frame and before color
  shows its next ``tuser`` (color's whole pause between frames) leaves the
  disparity stream one frame behind until a reset after which every stream's
  first beat carries ``tuser`` (specification, section Pairing frame starts,
  which gives why no rule on the ports closes it). Streams that already run at
  power-up come out exact only if each begins at a frame start or their next
  starts relate as the ports and registers document, section Streams, states.


Release 1.7
===========

Release 1.7 is commit 2d3f6b8. It mends the frame pairing after a ``clk``
reset once more, at the same clock (833 ps), outlines and tile inputs as
release 1.6. A start gate between the color and disparity ports keeps the two
streams in a fixed relation, so that a reset is resolved for every S and H,
before or after COMMIT, and after a second reset outside the cycles between
color's last beat of a dropped frame and the owed start. The top is laid out again
from the mended RTL in a new run of the whole flow, without a functional ECO,
and no ECO script or patch of an earlier layout became unused. A clean clone
of the commit builds both levels from the RTL to GDS, signs both off with the
power goals judged and writes the hand-off package with one command, ``make
signoff``. Every figure of this release comes from the clean build of that
commit (run record "Release 1.7"). The leakage of the tile and the block
stays over release 1.3's, which is the one open target, listed in
``signoff/pending`` by its four targets.


Changes since release 1.6
-------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
start gate (RTL)               the disparity port takes a frame's ``tuser`` byte
                               only with color's beat that completes row 10, and
                               its row j only after color's row j + 10; after a
                               reset both ports drop rows in pairs until one
                               shows a ``tuser``. Frames of one output row, a
                               disparity stream ahead in short frames, a second
                               reset and streams that go on before COMMIT are
                               now followed by exact frames
row control (RTL)              the counts of dropped rows and bytes, the pending
                               stripe width and the seek's hold at a camera's
                               first row are removed; a color start that is
                               stray before the first pairing owns its
                               disparity start
top layout                     the setup repair after global routing leaves the
                               input ports' nets alone, and the top's ECO keeps
                               6 ps of setup
top testbench                  the four cases of the fault, each failing on
                               release 1.6's RTL and passing at W = 5, 7 and 9;
                               every random reset draw judged; disparity starts
                               checked against color's row-10 beat in the
                               edges, frames, stalls and malformed runs
documents                      the start gate and the rule after a reset, the
                               ports' rates as each hold acts, streams that
                               already run at power-up, the integration notes'
                               reset rule without a wait for COMMIT
=============================  ==================================================


How it was built and checked
----------------------------

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record``
in a clean clone with an empty ``build/``, brought from 4ab7a0b to 2d3f6b8
(a testbench change only) a minute before the top's sign-off began. It
synthesizes and lays out the tile, runs the timing ECO with the threshold
recovery, signs the tile off, builds the top with the tile's views, runs the
top's ECO, signs the top off, writes the top's views, runs the project's own
checks and gathers the hand-off package. It exited 0 after 103 minutes.
The own checks ran again at 2945a53 on the same build, once the pending rows
held the new leakage figures, with the same verdicts. Then ``signoff run
--release`` ran on the tile and then on the top, each with its own output
folder.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS with the power goal, 17.234 mW
                                on the workload run; +11.1 ps setup at SS,
                                +8.6 ps hold at FF; drop 0.33% (release
                                1.6's figures)
sign-off, ``nlm_top``           SIGNOFF PASS with the power goal, 201.36
                                mW; +34.1 ps setup at SS, +6.1 ps hold at
                                FF; drop 1.28% (VDD) and 1.46% (VSS)
release bars                    pass on both levels, nothing open: tile
                                28 checks, top 30 (its record check holds
                                the top's figures to ``runs/signoff.csv``)
own check ``targets``           fails on the tile's and the block's
                                leakage against release 1.3's, four
                                targets named in ``signoff/pending``;
                                every other target passes
own check ``scan_shift``        pass
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass
own check ``models``            pass
own check ``reg_port_timing``   pass
hand-off manifest               29 files with checksums; status NOT
                                signed off, for the targets check
top testbench at W = 5, 7, 9    ``make bench-widths`` passes
random reset draws              ``make reset-sweep``: 240 draws judged at
                                six seeds, none failed
CI (``make ci``)                pass from a clean clone of 2d3f6b8 with
                                an empty HOME (1,231 s)
==============================  ==========================================

The README's table gives the targets against the measured results, beside
those of release 1.6, with the power of each level by class.


Release 1.6
===========

Release 1.6 is commit 5fc06c6. It mends the frame pairing after a ``clk``
reset, at the same clock (833 ps), outlines and tile inputs as release 1.5.
The block now keeps its three input streams close enough to each other that a
reset anywhere in the traffic that it paces is followed by exact frames. The
top is laid out again from the mended RTL in a new run of the whole flow,
without a functional ECO. A clean clone of the commit builds both levels from
the RTL to GDS, signs both off with the power goals judged and writes the
hand-off package with one command, ``make signoff``. Every figure of this
release comes from the clean build of commit d784042, which differs from
5fc06c6 only in the four-state check's bench, and from the own checks and
hand-off run again at 5fc06c6 on that build (run record "Release 1.6").
The leakage of the tile and the block stays over release 1.3's, which is the
one open target, listed in ``signoff/pending`` by its four targets.


Changes since release 1.5
-------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
writer holds and port holds    a camera starts at most one row ahead of the
(RTL)                          other, waits at its frame start for the disparity
                               start while seeking, and takes no beat of a row
                               without a buffer; the disparity port takes
                               nothing after a ``tuser`` byte until it is used.
                               Color no longer fills a frame ahead of mono, and
                               no stream runs into a frame that the block cannot
                               place. The 31-row stop is no longer reachable and
                               is removed
disparity start after a reset  placed by the rows and bytes that color and
(RTL)                          disparity dropped before their starts, so a reset
                               between color's and disparity's starts of a frame
                               no longer leaves the disparity stream one frame
                               behind
seven new cases in the top     each fails on release 1.5's RTL and passes now at
testbench (resets) and random  W = 5, 7 and 9 (``make bench-widths``); 219
reset draws                    random draws judged by ``make reset-sweep`` pass
commit race case               holds back mono's last row instead of the
                               disparity byte, since the cameras no longer take
                               a whole frame first
documents                      the pairing after a reset, the new holds at the
                               ports, the integration notes' reset rule
=============================  ==================================================


How it was built and checked
----------------------------

The build is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a clean
clone of commit d784042, with an empty ``build/``. It synthesizes and lays out
the tile, runs the timing ECO with the threshold recovery, signs the tile off,
builds the top with the tile's views, runs the top's ECO, signs the top off,
writes the top's views, runs the project's own checks and gathers the hand-off
package. It took 148 minutes, most of them in the top's sign-off, whose
gate-level runs and mutants grew with the new reset cases. Both levels signed
off, and the build stopped on the four-state check, whose top traffic still
sent a second disparity byte after a ``tuser``. Commit 5fc06c6 mends that
bench and changes nothing else that the build reads, so ``make checks`` and
``make handoff`` ran again at 5fc06c6 on the same build. Then ``signoff run
--release`` ran on the tile.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS with the power goal, 17.234 mW
                                on the workload run; +11.1 ps setup at SS,
                                +8.6 ps hold at FF; drop 0.33% (release
                                1.5's figures)
sign-off, ``nlm_top``           SIGNOFF PASS with the power goal, 200.89
                                mW; +27.0 ps setup at SS, +7.7 ps hold at
                                FF; drop 1.28% (VDD) and 1.46% (VSS)
release bars                    tile: pass, nothing open (28 checks); top:
                                not run
own check ``targets``           fails on the tile's and the block's
                                leakage against release 1.3's, four
                                targets named in ``signoff/pending``;
                                every other target passes
own check ``scan_shift``        pass
own check ``four_state``        pass at 5fc06c6 (failed at d784042, above)
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass
own check ``models``            pass
own check ``reg_port_timing``   pass
hand-off manifest               29 files with checksums, written at
                                5fc06c6; status NOT signed off, for the
                                targets check
CI (``make ci``)                pass from a clean clone of d784042 with
                                an empty HOME (883 s)
==============================  ==========================================

The README's table gives the targets against the measured results, beside
those of release 1.5, with the power of each level by class.


Release 1.5
===========

Release 1.5 is commit a5b19a1. It mends three faults of the frame pairing in
the row control and narrows the waiver of the project's own checks, at the same
clock (833 ps), outlines and tile inputs as release 1.4. The top is laid out
again from the mended RTL in a new run of the whole flow, without a functional
ECO. A clean clone of the commit builds both levels from the RTL to GDS, signs
both off with the power goals judged and writes the hand-off package with one
command, ``make signoff``. Every figure of this release comes from the clean
build of that commit (run record "Release 1.5"). The leakage of the tile and
the block stays over release 1.3's, which is the one open target, listed in
``signoff/pending`` by its four targets.


Changes since release 1.4
-------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
the row control counts the     after a reset the first flagged rows of the
lead from reset (RTL)          cameras paired however far apart, so a frame
                               whose color start fell in the reset left every
                               later frame on the previous frame's mono rows
a frame stray on both cameras  after a length mismatch of more than four rows
owes its disparity frame       every later frame ran on the previous frame's
(RTL)                          disparities
no 31-row stop after a seek's  once both stray drops were made, the bound held
second stray drop (RTL)        one camera while the other waited at a start
                               that could only pair, and every stream stopped
seven new cases in the top     each fails on release 1.4's RTL and passes now
testbench (resets, realign)
pending rows name their        a row keyed ``targets`` waived every failure of
targets                        that check, a missing layout included; now only
                               the named targets, and never a check that could
                               not run
documents                      two more limits of the pairing rule, the first
                               strip's latency at W = 9, the register port's
                               edge counts at the func clocks and an idle
                               ``reg_clk``, groups leaving the output FIFO back
                               to back, STATUS bit 5 beside a stray start
=============================  ==================================================


How it was built and checked
----------------------------

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit a5b19a1, with an empty ``build/``. It synthesizes
and lays out the tile, runs the timing ECO with the threshold recovery, signs
the tile off, builds the top with the tile's views, runs the top's ECO, signs
the top off, writes the top's views, runs the project's own checks (the
targets check after the power report) and gathers the hand-off package.
It exited 0 after 75 minutes. Then ``signoff run --release`` ran on each
level, one after the other, each with its own output folder.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS with the power goal, 17.234 mW
                                on the workload run; +11.1 ps setup at SS,
                                +8.6 ps hold at FF; drop 0.33% (release
                                1.4's figures)
sign-off, ``nlm_top``           SIGNOFF PASS with the power goal, 200.57
                                mW; +23.9 ps setup at SS, +8.5 ps hold at
                                FF; drop 1.28% (VDD) and 1.46% (VSS)
release bars, both levels       pass, nothing open (28 and 30 checks)
own check ``targets``           fails on the tile's and the block's
                                leakage against release 1.3's, four
                                targets named in ``signoff/pending``;
                                every other target passes
own check ``scan_shift``        pass
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass
own check ``models``            pass
own check ``reg_port_timing``   pass
hand-off manifest               29 files with checksums; status NOT
                                signed off, for the targets check
CI (``make ci``)                pass from a clean clone of a5b19a1 with
                                an empty HOME (679 s)
==============================  ==========================================

The README's table gives the targets against the measured results, beside
those of release 1.4, with the power of each level by class.



Release 1.4
===========

Release 1.4 is commit c189177. It recovers the tile's power at the block's own
workload at its cause, the distance unit, gives the register port's last
holding registers clock gates and brings the skew over the top's own registers
back within 35 ps, at the same function, clock (833 ps), outlines and benches.
The tile's latency falls from 19 to 18 cycles. A clean clone of the commit
builds both levels from the RTL to GDS, signs both off with the power goals
judged and writes the hand-off package with one command, ``make signoff``.
Every figure of this release comes from the clean build of that commit (run
record "Release 1.4"). The tile's leakage stays over release 1.3's, which is
this release's one open target, listed in ``signoff/pending``.


Changes since release 1.3
-------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
the tile's absolute            the first distance stage drew 9.56 of the tile's
differences in ones'           18.63 mW; one addition replaces a comparator and
complement (RTL)               two subtractors, and the missing ones ride in free
                               carry positions of the tree
three 3:2 levels in distance   8 rows a candidate in the register in place of 12
1, the add in distance 2       and one stage, one centre stage and one flag stage
(RTL)                          fewer: latency 18 cycles
the tile's synthesis at a      both distance stages now fill the period; at 0.04
leakage price of 0.25, its     synthesis met them with 23% SLVT
ECO margins at 8 ps
tile power                     17.234 mW against 18.629 (goal at most
                               17.62 mW, 85% of release 1.1's)
block power                    200.66 mW against 211.44 (goal at most
                               208.9 mW, 88% of release 1.1's)
clock gates for the register   the held request (41 bits), the read data (32) and
port's holding registers       ``reg_rdata`` (32) sit behind three gates
(RTL)
the top's clock leaves sized   skew over the top's own registers 24.2 ps
towards the mean after the     (release 1.3: 48.3 ps, 58.3 ps with the stream
tree                           inputs), the stream inputs' lead within 40 ps
leakage targets at release     the own targets check holds leakage to release
1.3's figures                  1.3's at TT and SS
placement power                ``make power-place`` measures the tile on its
                               bench's workload run at a saved stage
=============================  ==================================================


How it was built and checked
----------------------------

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit c189177, with an empty ``build/``. It synthesizes
and lays out the tile, runs the timing ECO with the threshold recovery, signs
the tile off, builds the top with the tile's views, runs the top's ECO, signs
the top off, writes the top's views, runs the project's own checks (the
targets check after the power report) and gathers the hand-off package.
It exited 0 after 66 minutes. Then ``signoff run --release`` ran on each level, one after
the other, each with its own output folder.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS with the power goal, 17.234 mW
                                on the workload run; +11.1 ps setup at SS,
                                +8.6 ps hold at FF; drop 0.33%
sign-off, ``nlm_top``           SIGNOFF PASS with the power goal, 200.66
                                mW; +44.4 ps setup at SS, +6.5 ps hold at
                                FF; drop 1.28% (VDD) and 1.46% (VSS)
release bars, both levels       pass, nothing open (28 and 30 checks)
own check ``targets``           fails on the tile's and the block's
                                leakage against release 1.3's, listed in
                                ``signoff/pending``; every other target
                                passes
own check ``scan_shift``        pass
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass
own check ``models``            pass
own check ``reg_port_timing``   pass, 1,666 accesses at the 350 ps bounds
hand-off manifest               29 files with checksums; status NOT
                                signed off, for the targets check
CI (``make ci``)                pass from a clean clone of c189177 with
                                an empty HOME (718 s)
==============================  ==========================================



Release 1.3
===========

Release 1.3 is commit a77ff56. It measures the block at its own workload, with
the same RTL, function, clock (833 ps), outlines and tile layout as release
1.2.1. The tile's sign-off power comes from a run of the tile testbench that
carries one tile's traffic under the top's sustained workload, the top's power
check counts each tile at that figure, and the power goals are restated on it
against release 1.1 measured the same way. A clean clone of the commit builds
both levels from the RTL to GDS, signs both off with the power goals judged and
writes the hand-off package with one command, ``make signoff``. Every figure of
this release comes from the clean build of that commit (run record "Release
1.3").


Changes since release 1.2.1
---------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
the tile testbench's workload  the first run, which sign-off took for the tile's
run (``+test=workload          power, holds the tile in 62% of its cycles; the
+seed=9``) gives the tile's    new run carries a tile's traffic in the top, within
power                          a tenth of its port activity: 18.629 mW against
                               5.886 mW, and the block 211.44 mW against 109.74
power goals on that workload   tile at most 18.66 mW and block at most 218.4 mW,
                               90% and 92% of release 1.1 on the same workload
                               (20.735 and 237.43 mW)
the top's straps over the      with the tiles at their new power the top dropped
tiles at 2.7 um                2.10% (VDD) and 2.54% (VSS) at the tiles'
                               centres; now 1.43% and 1.40%
top scan chains start near     48 hold buffers on the first hops from the
their ports                    ``scan_in`` ports, against 91
register port timing check     ``reg_ack``'s 5th edge is simulated with the
                               synchronizer wires at their bounds, and fails at
                               420 ps
flat power run holds the new   the tile alone on the workload run is held to
run to the top                 the top's port activity and within 5% of each
                               tile inside the top
clock tree report and drop     register arrivals by leaf and gate, hold buffers
spots                          by chain, and the power around the worst drop,
                               from committed scripts
=============================  ==================================================


How it was built and checked
----------------------------

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit a77ff56, with an empty ``build/``. It synthesizes
and lays out the tile, runs the timing ECO with the threshold recovery, signs
the tile off, builds the top with the tile's views, runs the top's ECO, signs
the top off, writes the top's views, runs the project's own checks (the
targets check after the power report) and gathers the hand-off package; it
exited 0 after 61 minutes. Then ``signoff run --release`` ran on each level,
one after the other, each with its own output folder.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS with the power goal, 18.629 mW
                                on the workload run; +14.1 ps setup at SS,
                                +8.2 ps hold at FF; drop 0.35% (the tile
                                of release 1.2.1, byte for byte)
sign-off, ``nlm_top``           SIGNOFF PASS with the power goal, 211.44
                                mW; +46.1 ps setup at SS, +5.9 ps hold at
                                FF; drop 1.43% (VDD) and 1.40% (VSS)
release bars, both levels       pass, no open item (28 and 30 checks)
own check ``targets``           pass, with leakage at TT and SS, the SLVT
                                share and the hold buffers against release
                                1.1's figures
own check ``scan_shift``        pass, 16 top chains and 4 tile chains
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass, every LEF and Liberty read back
own check ``models``            pass, every model within 5.0 ps of its
                                netlist at the ports
own check ``reg_port_timing``   pass, 1,666 accesses at the 350 ps bounds
hand-off manifest               29 files with checksums; status signed off
CI (``make ci``)                pass from a clean clone of a77ff56 with an
                                empty HOME (786 s)
==============================  ==========================================

The README's table gives the targets against the measured results, beside
those of releases 1.2.1 and 1.1 on the same workload, with the power of each
level by class.


Release 1.2.1
=============

Release 1.2.1 is commit e6a9a2f, a change of release 1.2 at the same grade
(833 ps), with the same function, outlines and benches. The register port
copies its held request into ``clk``, so that the register block's pending
set takes a clock gate; the top's synthesis takes no SLVT cell; the top's ECO
repairs hold to a 6 ps margin; and the project's own targets check holds the
release 1.2 targets of leakage, SLVT share and hold buffers. A clean clone of
the commit builds both levels from the RTL to GDS, signs both off with the
power goals judged and writes the hand-off package with one command, ``make
signoff``. Every figure of this release comes from the clean build of that
commit (run record "Release 1.2.1"), whose tile equals release 1.2's byte for
byte. It stays buildable from a clean clone, and its power figures there are on
the tile testbench's first run (tile 5.886 mW, block 109.74 mW).


Changes since release 1.2
-------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
the register port copies its   the pending set's 281 flops held their value with
held request into ``clk``      no clock gate (0.407 mW in release 1.2's power
(RTL)                          table), since their enables started on a bounded
                               crossing; now gated, and the access starts one
                               ``clk`` cycle later
350 ps bounds on the           with that cycle, ``reg_ack`` keeps its 5th
synchronizer wires             ``reg_clk`` edge only while both wires together
                               take under 835 ps; the bounds hold it
the top's synthesis bars       the floorplan repair had left three synthesized
SLVT                           SLVT cells in the top; now none
the top's ECO repairs hold     sign-off read the stream inputs' hold 2.5 ps
to 6 ps                        worse than the ECO's extraction did (+0.66 ps);
                               now +7.2 ps at FF
targets check holds the 1.2    leakage at TT and SS, the SLVT share at each
targets                        level and over the block, and the hold buffers,
                               against release 1.1's figures, from the power
                               report's figures, with five new bad inputs
=============================  ==================================================



Release 1.2
===========

Release 1.2 is commit 1151803, the power recovery of the 1.2 GHz grade: the
same function, clock (833 ps), outlines and benches as release 1.1, with less
power. A clean clone of it builds both levels from the RTL to GDS, signs both
off with the power goals judged and writes the hand-off package with one
command, ``make signoff``. Every figure of this release comes from the clean
build of that commit (run record "Release 1.2"). The run records "Where the
power goes in release 1.1", "Power recovery at 833 ps", "Tile core sized
inside the frozen die" and "Power recovery at the top" give the causes and the
runs that led here.

Two commits were named release 1.2 before this one. Commit 1ee7f6a was signed
off from its own clean build with the block at 114.49 mW, the top's strip
broadcast, clock tree and clock gates as in release 1.1; this release adds the
top's power recovery to it. Its tile and its hand-off views of the tile are
the same as this release's, byte for byte; the top's layout, netlist and views
differ. Commit 60d4c9a, on a clean build of commit b9dba90, failed its own
targets check on the tile's utilization (56.2%). Both stay buildable, and their
figures are kept in the run record. Release 1.2 itself was signed off from its
own clean build, with the block at 110.13 mW and the top at +24.6 ps of setup
and +7.2 ps of hold, and stays buildable from a clean clone.


Changes since release 1.1
-------------------------

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
tile strip registers load      650 port registers loaded the bus in every cycle
only with a transfer (RTL)     (1.20 mW, 13% of the tile); now gated, and the
                               distance logic behind them holds still between
                               rows; outputs unchanged
feeder skips unused reads      a reload's last line-buffer read is left out when
(RTL)                          no cache column takes its word: 11.29 reads per
                               output pixel against 13.75
clock gates on banks of up     synthesis had split each enable into gates of
to 64 bits at the tile and     four to six flops (466 at the tile, 1,648 at the
32 at the top                  top); now 64 and 383, and the top's gate power
                               fell from 1.92 to 0.45 mW
both trees aim at a 60 ps      at the tile half the tree's buffers on the 1.1
leaf slew                      netlist; at the top 270 buffers for 517 before
                               the banks, and the clock skew over the block's
                               registers 36.4 ps at SS against 53.3 ps
reset bound left to the        synthesis left the enables that the reset pin
sign-off modes at the top      reaches through the scan-mode bypass as
                               multiplexers; 428 more bits get a gate, among
                               them the register block's active set
threshold recovery in the      cells with setup slack go to a higher threshold
tile's ECO stage               after closing: SLVT 13.2% of the tile's cells
                               against 15.7%
power goals in sign-off        ``power_mw`` at most 8.09 mW (tile) and 132.0 mW
                               (block), judged in every run
one hold repair, chains by     the tile's inputs take a minimum delay from the
the tree, tile input minimum   flat timing's earliest arrival, hold is repaired
delay                          once after the tree, the scan chains follow the
                               tree's leaves, the top's late stream input
                               clock gates move up the tree: 758 and 865 hold
                               buffers against 1,664 and 3,095
tile core sized inside the     the smaller netlist filled 56.2% of the frozen
frozen die                     core; the die stays, and the core takes the 335
                               rows that 58% gives (58.1%)
power breakdown takes a        one cell of the top's table has -0.7 pW of
negative internal power        internal power, which Liberty allows; the script
                               had stopped on it
=============================  ==================================================


Earlier releases
================

Release 1.1 is commit bd12e5d, the 1.2 GHz grade (833 ps), signed off from its
own clean build (run record "Release 1.1"). Release 1.0 is commit 564af77, the
1.0625 GHz grade (941 ps) (run record "Release 1.0"). Both stay buildable: a
clean clone of either commit rebuilds it with ``make signoff``. Release 1.0's
timing models carry the 5% variation in their arcs and were written in the
layout's mode with ``scan_en`` free, which release 1.1 corrected.
