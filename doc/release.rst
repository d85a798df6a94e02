===========================
Savanna-NLM release 1.0
===========================

Release 1.0 is commit 564af77. A clean clone of it builds both levels from
the RTL to GDS, signs both off and writes the hand-off package with one
command, ``make signoff``, and every figure of this release comes from that
build (run record "Release 1.0").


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
                       tree, repair and routing hooks of each level)
sign-off               ``signoff/`` (configuration and the specification's
                       limits of each level, the top's feed points)
own checks             ``verify/`` with bad inputs in ``tests/cases``
documents              specification, ports and registers, review table,
                       integration notes, this page
run records            ``runs/``
hand-off package       ``build/handoff/`` after ``make signoff``: GDS, DEF,
                       LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
                       each mode and the pin orders of both levels, the flat
                       timing report and a manifest with checksums
=====================  ========================================================


How it was built and checked
============================

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
in a clean clone of the release commit, with an empty ``build/``. It
synthesizes and lays out the tile, signs it off, builds the top with the tile's
views, signs it off, writes the top's views, runs the project's own checks and
gathers the hand-off package. Then ``signoff run --release`` ran on each level,
each with its own output folder, and passed with nothing open.

==============================  ==========================================
check                           result
==============================  ==========================================
sign-off, ``nlm_tile``          SIGNOFF PASS
sign-off, ``nlm_top``           SIGNOFF PASS, the tile judged by its own run
release bars, both levels       pass, no open item
own check ``targets``           pass
own check ``scan_shift``        pass, 16 top chains and 4 tile chains
own check ``four_state``        pass
own check ``flat_timing``       pass, every tile's loops met at SS and FF
own check ``views``             pass, every LEF and Liberty read back
hand-off manifest               signed off, checksums of 23 files
CI (``make ci``)                pass from a clean clone with an empty HOME
==============================  ==========================================

The README's table gives the targets against the measured results.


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
- The DRC deck runs on drawn windows. At the top each draw covers 314 of the
  die's 1,566 windows of 10 um, and five draws (seeds 0 to 4) found no marker
  beyond the stock rules. At the tile each draw covers 36 of 70, and three
  draws found none. Windows that no draw reached were not checked.
- The flat timing across the hierarchy is the project's own check, not the
  sign-off's, which times the top against the tile's models.
- The timing models carry the 5% on-chip variation in their arcs and are
  written in the layout's mode, as the integration notes explain.
- Two limits of the frame-start pairing rule stand as specified: a stray frame
  of four rows or fewer is not caught, and frames whose cameras differ by more
  than four rows cost the next frame.
