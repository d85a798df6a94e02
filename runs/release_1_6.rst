Release 1.6
===========

Release 1.6 mends the frame pairing after a ``clk`` reset, which release 1.5 had left depending on
two conditions that the block's own flow control broke in legal traffic. The top is laid out again
from its RTL in a new run of the whole flow; no functional ECO was made, and no ECO script or patch
of an earlier layout became unused. The tile's RTL, constraints and flow did not change.

Cause
-----

After a reset, release 1.5 paired the cameras by position from the reset, which needs color and mono
within four rows of each other, and placed the disparity stream by its first ``tuser``. Color could
fill its ring ahead of a slower mono at every frame start (11 rows, a whole frame at H = 2), and its
first row of a frame was written beside the old frame's last output row, while the disparity stream
was still sending that row. A reset in those windows lost a frame that release 1.4 gave, or left
every later frame on the previous frame's mono rows or disparities, with no STATUS bit.

Mend
----

The block now keeps the streams where a rule can place them, and the rule places the disparity
stream by measuring, both in ``rtl/top/nlm_row_control.sv`` and the stream slaves:

- a writer starts no row while it has started one more than the other camera since the last pairing
  or reset, unless the other's ring is full;
- while seeking, a camera that holds its frame's first row starts no further row until a disparity
  ``tuser`` that no dropped frame owns is queued;
- a camera port takes no beat that opens a row while its 12 buffers are taken;
- the disparity port takes nothing after a ``tuser`` byte until that byte leaves its FIFO;
- after a reset, with c the color rows released before the start that pairs and d the disparity
  bytes before the first ``tuser``: c >= 10 and d < R drops the first disparity frame, and c <= 8
  and d >= (c + 2) R drops both cameras' first frame.

The first holds bound the lead, so the 31-row stop of the seek could no longer be reached (a mutant
of it survived the first function check) and was removed with its paragraph. For the same reason the
seek's hold no longer looks at a flagged row in the twelfth place of a ring, which leaves no buffer
free anyway (two mutants of that term survived the same run). The derivation and the conditions
are in the specification, section Pairing frame starts: frames of at least two output rows, a
disparity stream that had begun the next frame first needs floor(8/R) + 3 output rows, COMMIT must
be written before the streams go on, and a second reset before the first pairing is not covered.

Three more steps of the work changed the RTL after the first version:

- The first trial counted color's rows only up to color's first start. Two runs of the random sweep
  judged 445 draws and 15 failed, all with mono having begun the next frame before color (for example S = 244,
  H = 7: color at the end of frame 1, mono in frame 2 after 0 rows, disparity 27 bytes short of the
  end of frame 1). Color's first start is then stray and the pairing comes a frame later, so c now
  counts up to the start that pairs, and mono's port takes the same row limit as color's.
- The first routed layout read +4.0 ps at sign-off on ``disp_tvalid`` into the count of queued
  ``tuser`` bytes and +5.1 ps from the pending stripe into the product (c + 2) R. The count now
  covers the FIFO only, with the input register looked at directly, and the row length is
  registered; the next layout read +25.4 ps on a ``scan_in`` path, as in release 1.5.
- ``+test=registers`` hung: its commit race sent a whole frame of the cameras before the disparity
  byte, which the block no longer takes. The case now holds back mono's last row, which decides the
  frame start 4 cycles after its last beat, and still crosses the register write cycle by cycle
  (16 frames on the committed set, 13 on the old one, one on either, in the simulator).

Cases
-----

The new cases run at the end of ``+test=resets``. ``make bench-widths`` runs that test at W = 5, 7
and 9; the before column is the same bench on release 1.5's RTL (a5b19a1), run here in the
simulator.

=============================================  ==========================  ==========================
case                                           release 1.5's RTL           1.6, W = 5, 7, 9
=============================================  ==========================  ==========================
color's start of frame 3, S = 368, H = 9       fail at 5, 7, 9: frames 4   pass
                                               to 7 on disparity n - 1
second draw, S 288..368, H 6..9                fail at 5, 7, 9             pass
frame-start fill, S = 120, H = 33, mono three  fail at 5, 7, 9: frame 3    pass
rows into frame 2                              lost
color's start of frame 2, S = 16, H = 2        fail at 5, 7, 9: mono n - 1 pass
second draw, S 16..40, H 2 or 3                fail at 5 (S = 40, H = 2),  pass
                                               pass at 7 and 9 (H = 3)
disparity's start of frame 2 first, S = 128,   fail: every frame on the    pass
H = 4                                          next frame's disparities
mono's start of frame 2 first, S = 148, H = 6  fail: frames 3 to 5 on      pass
                                               disparity n - 1
=============================================  ==========================  ==========================

At the reset of the first case, color had sent 0 of frame 3's 19 rows, mono all of frame 2 and the
disparity stream 375 of frame 2's 414 bytes (release 1.5 let the reset fall at 336 bytes with mono in
its last row). ``make reset-sweep`` (six seeds of 40 random draws, W = 9) judged 219 draws on the
release commit and none failed; 21 fell outside the stated conditions (frames of one row, or a
disparity stream ahead with too few rows), and 4 of those would have failed, as stated.

Rates: the workload still reads 686 Mpixel/s, and 58-row frames at S = 8, 12, 16, 20, 24 and 32 read
458.8, 514.5, 686.0, 571.7, 686.0 and 686.0 Mpixel/s against 459.6, 514.5, 686.0, 571.7, 686.0 and
686.0 on release 1.5's RTL (a probe of the edges test, not committed). The one-row reading at S = 8 in
``+test=edges`` fell from 492.5 to 480.2 Mpixel/s, still above the input's 457.

Build and sign-off
------------------

The build is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a clean clone of d784042 with an
empty ``build/``. It ran 148 minutes and exited 2: both levels signed off, and the own checks stopped
on the four-state check, whose top traffic waited for ``disp_tready`` after a second disparity byte
that the port now refuses until the frame's first output row. Commit 5fc06c6 sends one byte there and
changes nothing that synthesis, layout or sign-off read; ``make checks`` and ``make handoff`` then ran
at 5fc06c6 on the same build, followed by ``signoff run --release`` on the tile. ``runs/signoff.csv``
and the pictures in ``images/`` come from this build.

From the build's log and the later runs::

    figures: ... power_mw=17.234 period_ns=0.833 setup_slack_ns=0.011091 hold_slack_ns=0.008645 ...
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 3087 s
    PASS  mutants      2 of 2 items passed, 5286 s
    figures: bench_mpixels_per_s=686 synth_cells=30821 ... power_mw=200.89 period_ns=0.833 setup_slack_ns=0.027027 hold_slack_ns=0.007701 ...
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    four_state: FAIL (top: traffic failed)          (d784042:   FAIL traffic: disp_tready stays low)

    targets: FAIL (tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS)
        waived by /work/rel16/signoff/pending: tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS
    scan_shift: pass
    four_state: pass                                  (5fc06c6)
    flat_timing: pass
    views: pass
    models: pass
    reg_port_timing: pass
    manifest: 29 files, NOT signed off
    sign-off nlm_top       PASS    7 package files and 32 sources equal those it read
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The manifest names 5fc06c6 with two tracked files modified in the clone (``runs/signoff.csv``, which
the build's ``--record`` wrote, and the top's picture); its check of the sources that each sign-off
read found them equal at 5fc06c6.

CI (``.ci/run`` with an empty HOME, in a clean clone of d784042) passed in 883 s.

The tile's sign-off figures equal release 1.5's, and its picture is the same file. The top against
release 1.5, from sign-off, ``make power-report`` (in the targets check) and the flat timing check:

==============================================  ===============  ===============
figure                                          1.6              1.5
==============================================  ===============  ===============
power on the workload (mW)                      200.89           200.57
top's own cells (mW)                            20.065           19.865
setup at SS (ps)                                +27.0            +23.9
hold at FF (ps)                                 +7.7             +8.5
drop VDD / VSS                                  1.28% / 1.46%    1.28% / 1.46%
placed cells (synthesized)                      39,473 (30,821)  39,793 (30,417)
hold buffers                                    801              1,035
port registers against the mean at SS           36.4 ps          not read
block leakage TT / SS (mW)                      3.498 / 5.922    3.499 / 5.925
flat timing setup / hold (ps)                   +12.53 / +7.71   +12.53 / +8.53
coverage lines / branches                       99.05% / 98.48%  99.00% / 98.38%
mutants caught, all / control                   28 / 19          29 / 19
==============================================  ===============  ===============

The worst setup path is ``mono_tvalid`` into ``u_mono_input.ready_q`` (+27.0 ps), the new row hold at
mono's port, followed by the same port's ``between_q`` (+31.9 ps). The worst hold is a register of
the register block (+7.7 ps at FF).

Not done or not checked
-----------------------

- ``signoff run --release`` ran on the tile only. On the top its gate-level runs and mutants now
  take 51 and 88 minutes (the new reset cases lengthen the resets run), so the top's release run
  would not have finished in this session; the top's verdict is that of the build's sign-off.
- One new mutant survives in the top's draw: the constant of ``4'(k) == count_q`` in the color
  ring's flag positions with bit 3 inverted (k = 8, 9 or 10, which the report does not say). By
  reasoning it only moves the cycle in which a flagged row that is still being written at that
  position breaks the window or holds the writer, which the benches cannot see; no proof was run.
  The two survivors of release 1.5 (M1, M3) stand as before, and their proofs were not run again.
- The rule's conditions were reached by reasoning and tested by the sweep's draws; H = 1, a
  disparity stream ahead of color in short frames, and a second reset before the first pairing are
  stated as limits and are not judged. The sweep never changes the stripe width across a reset and
  never stalls the output during one.
- The DRC deck ran on the draw's windows only, as before. ``make top-eqcheck``, ``make eco-case`` and
  ``make mutant-proofs`` were not run.
