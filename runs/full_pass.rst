First full pass of both levels
==============================

This record covers the layout changes that the first whole sign-off of the top and the project's own
checks called for, and the sign-off of both levels from one clean build. Each build is ``make signoff
THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone with an empty ``build/``, of
commit 1d57ba7 (run 1) and of commit 1a44c4a (run 2). It synthesizes and lays out the tile, signs it
off, builds the top to GDS, signs it off, writes the top's hand-off views and runs the own checks, in
that order. The trial builds in between ran ``make top-route THREADS=4`` in clean clones.

DRC at the line buffers
-----------------------

The top's first whole sign-off (route 1, record "First routed top and its first sign-off") was cut
inside the DRC deck. Reading its window reports with a script of our own showed M4.S.2 and M4.W.5
markers at the line buffers' pins. Each buffer's abstract has 24 nm square pins on M4, and 35 of them
end 24 nm from the end of one of the buffer's own M4 supply rails (M4.S.2 asks 40 nm). The unused read
bits (``rd_out[63:60]`` of every buffer, 96 pins) also had no wire, so the pin alone was shorter than
M4's 44 nm (M4.W.5).

The top's flow now gives each unrouted pin a stub of its own net before detailed routing
(``flow/nlm_top/buffer_pin_stubs.tcl``). At 72 nm the router flagged all 96 as Min Area (M4 needs
0.002 um2), so the stubs are 96 nm long. A sign-off run of drc, lvs, routing, structure, crossings
and equiv on that layout (commit 73c052a) found no DRC marker outside the stock rules. Its drc check
failed only on the pending row for the top's drc, which then had nothing under it, and the other
five passed. The sign-off does not judge the gaps inside the buffers' outlines that our reading had
counted. Whether it would have judged the bare 24 nm pins was
not tried without the stubs.

Scan chains
-----------

The scan shift simulation traced the top's 15 ``clk`` chains at 1,720 to 3,297 flops. The stitching
cut the die into stripes by a running weight in which a tile chain counted 1,000 flops, where the
routed tile's chains hold 858 and 859, and a tile chain at a stripe's end overfilled it. The stitching
now counts a quarter of the routed tile's scan flops for each tile chain, shares out the 32 tile chains
first, two or three to a stripe in order of x, and fills each stripe with the top's own flops to its
share of the total. The chains then hold 2,499 to 2,579 flops, and the ``reg_clk`` chain its 80.

Tile channels
-------------

The targets check measured the six channels between neighbouring tiles at 10.026 um, over the
requirements' 10 um. ``place_macro`` puts a tile's pins on the M4 (36 nm) and M5 (48 nm) tracks, so
tiles move in steps of 144 nm, and the pitch of 78.742 um was rounded up. The pitch is now a whole
number of those steps, rounded down (78.624 um), and the channels are 9.882 um. The floorplan script
stops if a channel is wider than ``TILE_CHANNEL``; its first version, which assumed a 48 nm step, did.

RTL changes
-----------

The four-state simulation of the final top found ``luma_tuser`` and ``luma_tlast`` unknown in every
cycle after reset until the first beat. They are now reset with ``luma_tvalid``. The top bench's case
of a mono ``tuser`` in mid-row five rows before the frame's end failed: both parts of the split row
counted in the frame-start lead, which reached only four, so the five-row stray frame paired with the
good one and the good frame lost two rows. A row that a mid-row ``tuser`` ends no longer counts. The
case passes and runs in the bench again. The RTL was then frozen.

Run 1
-----

The first ``make signoff``, on commit 1d57ba7, took 58 minutes. The tile gave SIGNOFF PASS with the
figures of its first sign-off, every own check passed, and the top failed three checks::

    FAIL  routing      5 of 6 items passed, 1781 s
            fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _11313_ and net15096 at 467.284 72.084 um
    FAIL  levels       0 of 1 items passed, 0 s
            fail nlm_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row nlm_top:record: remove the row
    SIGNOFF FAIL nlm_top (not signed off): 27 passed; failed: routing, levels, record

``_11313_`` is the stub on ``rd_out[61]`` of ``u_mono_buffer8``. The stubs lie off the router's M4
tracks, so the tracks above and below touch them, and the router ended the scan-enable net
``net15096`` on the track below, 42 nm short of the stub's corner. It holds corner spacing against
routed wires and blockages but not against fixed special wires, so it reported no violation.
Blockages that overlapped or touched the stub, came within 40 nm of its end, or stood 48 nm off it at
three times its height were reported by the router as shorts or as end-of-line, corner-spacing or
spacing misses (96 to 384 in four trials). A blockage of the stub's height on its own track routed
clean but left that wire where it was. Blockages on the two neighbouring tracks, one to three pitches short of each
stub's end, routed with no violation, moved that wire's end 260 nm away and left the slack at
+79.5 ps. A sign-off run of routing alone on that layout passed (6 of 6 items).

``levels`` failed because the top's build rewrote the tile's GDS after the tile's sign-off had judged
it: the flow merges the GDS again on every call and stamps new dates into it. The final DEF and GDS of
each level are now replaced only when the DEF's content changes. ``record`` asked for the pending row
of the top's missing record to go, since this run wrote the row.

Run 2
-----

The second ``make signoff``, on commit 1a44c4a in a new clean clone, took 58 minutes and exited 0.
Both levels gave SIGNOFF PASS, the top's hand-off views were written, and every own check passed::

    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 2552 s
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
            pass nlm_tile: build/signoff/nlm_tile/report.json says PASS
    PASS  ir           2 of 2 items passed, 1589 s
            pass drop/VDD: 1.0724 % (at most 2), 7.51 mV at load_slew17697 (296.379, 103.95)
            pass drop/VSS: 1.0437 % (at most 2), 7.31 mV at u_tile4 (308.424, 229.128)
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass

The tile's figures equal those of its first sign-off at commit 0d5201f. The top's layout differs from
that of run 1 (and of the trial build of commit 1ba4b6a) only by the blockages and the wires they
moved, and its sign-off slack equals run 1's.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, run 2
     - top, run 1
     - top, run 2
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, levels, record)
     - SIGNOFF PASS
   * - setup at SS, func
     - +33.8 ps
     - +76.7 ps
     - +76.7 ps
   * - hold at FF, func
     - +6.1 ps
     - +9.95 ps
     - +9.95 ps
   * - router rule violations
     - 0
     - 1 (Corner Spacing, M4)
     - 0
   * - DRC beyond the stock rules
     - 0
     - 0
     - 0
   * - IR drop, VDD / VSS
     - 0.28% / 0.23%
     - 1.06% / 0.91%
     - 1.07% / 1.04%
   * - power at TT, workload
     - 7.65 mW
     - 68.0 mW
     - 129.2 mW
   * - synthesized / placed cells
     - 22,157 / 27,050
     - 33,185 / 44,487
     - 33,185 / 44,487
   * - cell area
     - 4,014 um2
     - 7,633 um2
     - 7,633 um2
   * - coverage, lines / branches
     - 100% / 100%
     - 98.96% / 98.34%
     - 98.96% / 98.34%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The top's power and IR drop rose in run 2 because its levels check passed, and the sign-off then
counts each tile at the 7.647 mW of the tile's own run, where run 1 counted only what the tile's
Liberty view states. Run 2's 129.2 mW is the block's figure. The line buffers count at their Liberty
power plus 1.0 mW each, from a typical-only view, so both figures are estimates.

The own checks, on run 2's final layouts:

======================  =======================================================================
check                   result
======================  =======================================================================
targets                 SLVT 0.90% (tile), 0.002% (top's own cells), 0.75% (whole block); tile
                        utilization 58.2% in synthesized cells, 1.39:1; top 1.90:1; tile
                        channels 9.882 um; every pin on its edge and in its order
scan_shift              4 tile chains of 858 and 859 flops; 15 clk chains of 2,499 to 2,579
                        flops and one reg_clk chain of 80; every bit out in its traced length
four_state              no control output unknown after reset at either level
flat_timing             func SS setup +23.4 ps, func FF hold +10.3 ps, shift SS setup +203.4 ps;
                        tile edges +144.8 ps setup (SS), +50.3 ps hold (FF); accumulator loops
                        +37.8 ps setup (SS), +34.4 ps hold (FF) in every instance
======================  =======================================================================

The flat timing reads the flow's own parasitics of the tile, which give the tile 24.6 ps of setup
where sign-off's extraction gives 33.8 ps, so its setup figure inside the tiles is the lower one.

What failed or went unchecked
-----------------------------

- One top mutant survives (the feeder's ``cfg_checked_q`` clear stuck at 0). The commit race of the
  registers run now sweeps 30 one-cycle steps and still does not catch it; we know of no stimulus at
  the ports that can.
- The top bench has no case of a stray color ``tuser`` in mid-row five rows before a frame's end, the
  color side of the split-row fix.
- The DRC deck ran on 314 of the top's 1,566 windows, as the sign-off draws them. Whether the
  sign-off judges a bare 24 nm line-buffer pin was not tried, since the stubs went in first.
- The scan shift simulation runs without timing, so hold at the shift clock rests on sign-off's shift
  mode. The four-state run never produces a luma beat, so ``luma_tdata`` while valid is not checked
  there.
- The locked size limits stay pending as a misstatement (row ``limits-planned-cells``).
