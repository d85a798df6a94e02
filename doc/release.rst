===========================
Savanna-NLM release 1.1
===========================

Release 1.1 is commit bd12e5d, the 1.2 GHz grade of Savanna-NLM: the same design
as release 1.0, closed at 833 ps at SS. A clean clone of it builds both levels
from the RTL to GDS, signs both off and writes the hand-off package with one
command, ``make signoff``, and every figure of this release comes from that
build (run record "Release 1.1").


Changes since release 1.0
=========================

=============================  ==================================================
change                         reason and effect
=============================  ==================================================
``clk`` at 833 ps              the grade's period, in the constraints and design
                               files; throughput 685.7 Mpixel/s at 1.2 GHz
divider compare from the       one carry chain in the remainder loop in place of
subtraction's borrow (RTL)     two; the division is unchanged bit for bit
tile synthesis for 833 ps      constraints' own 5% late derate in place of 10%,
                               so the tile keeps 58% of its frozen core
tile layout keeps SLVT         the floorplan repair no longer swaps the SLVT of
                               synthesis for slower cells; the share stays under
                               25%
scan inputs timed in the       the top's layout constraints time the flops' SI
layout constraints             pins as sign-off does in function
timing ECO after detailed      at each level, in every build; repairs what
routing                        fails, changes nothing otherwise (``make
                               eco-case`` shows it on planted violations)
timing models per mode         func and shift at SS, TT and FF, without the
                               variation in their arcs; own check ``models``
                               compares them with the netlists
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

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a clean clone of the release commit, with an empty ``build/``. It
synthesizes and lays out the tile, runs the timing ECO, signs the tile off,
builds the top with the tile's views, runs the top's ECO, signs the top off,
writes the top's views, runs the project's own checks and gathers the hand-off
package. Then ``signoff run --release`` ran on each level, each with its own
output folder.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS, +8.5 ps setup at SS, +9.0 ps
                                hold at FF
sign-off, ``nlm_top``           SIGNOFF PASS, the tile judged by its own
                                run, +32.6 ps setup at SS, +5.96 ps hold
                                at FF
release bars, both levels       pass, no open item (28 and 30 checks)
own check ``targets``           pass
own check ``scan_shift``        pass, 16 top chains and 4 tile chains
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass, every LEF and Liberty read back
own check ``models``            pass, every model within 5.0 ps of its
                                netlist at the ports
hand-off manifest               signed off, checksums of 29 files
CI (``make ci``)                pass from a clean clone with an empty HOME
                                (commit ffe58df, 13 minutes)
==============================  ==========================================

The README's table gives the targets against the measured results, beside
those of release 1.0.


Known limits
============

- Two mutants of the sign-off's draw survive, one in the top's feeder and one
  in the tile's input stage. The mutant bars pass, and each mutant is proved
  equivalent to the RTL (review table, rows M1 and M2), the tile's under the
  tile protocol's driver rules.
- The line buffers have a typical view only. The block's power, the top's IR
  drop, the timing of the paths into and out of the line buffers and the top
  models' minimum period rest on it and are estimates. Sign-off takes the
  buffers as black boxes at their LEF pins in DRC and LVS.
- The DRC deck runs on drawn windows. On the 1.1 layouts the draws reached 36
  of the tile's 70 windows of 10 um and 314 of the top's 1,566, and found no
  marker beyond the stock rules. Windows that no draw reached were not
  checked.
- The flat timing across the hierarchy is the project's own check, not the
  sign-off's, which times the top against the tile's models. The models carry
  no variation in their setup and hold checks, so the top's sign-off counts
  none on the tile's side of a boundary path; the flat timing does.
- The tile meets 833 ps with 8.5 ps of setup at SS in its own sign-off (15.5
  ps in the flat timing), after the ECO. It holds 15.7% SLVT cells, which
  synthesis chose and layout kept.
- The stream inputs and scan paths of the top carry chains of hold buffers
  (657 and 1,774). No path fails for them at 833 ps.
- Two limits of the frame-start pairing rule stand as specified: a stray frame
  of four rows or fewer is not caught, and frames whose cameras differ by more
  than four rows cost the next frame.


Release 1.0
===========

Release 1.0 is commit 564af77, the 1.0625 GHz grade (941 ps), signed off from
its own clean build (run record "Release 1.0"). It stays buildable: a clean
clone of that commit rebuilds it with ``make signoff``. Its timing models
carry the 5% variation in their arcs and were written in the layout's mode with
``scan_en`` free, which release 1.1 corrects.
