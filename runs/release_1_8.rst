Release 1.8
===========

Release 1.8 mends the start gate of release 1.7 and one interplay of it with the row control. Every
stream stopped after a color frame of ten rows or fewer, a second ``clk`` reset while color paused
between frames left the disparity stream one frame behind for good, and the last frame of a stream
did not come out when it had one output row and followed a mono frame short by rows. The top is
laid out again from its RTL in a new run of the whole flow; no functional ECO was made, and no ECO
script or patch of an earlier layout became unused. The tile's RTL, constraints and flow did not
change.

Cause
-----

A color frame of ten rows. A disparity start goes in with color's beat that completes row 10, or
alone through ``pass_q``, which was set when color's next ``tuser`` transferred with
``color_rows_q < START_ROW``. A frame of exactly ten rows leaves ``color_rows_q == START_ROW``, so
neither happened, and the row control's seek waited for a disparity ``tuser`` that the gate never
let in. A lost ``tlast`` that leaves ten rows, a stray color ``tuser`` in row 10 or right after row
9, and frames of ten rows on both cameras while a COMMIT waits all end the same way. With the
comparison widened, a second stop remained (case 1a below): the start that goes in alone after
color has begun its next frame restarted the lag from that frame's rows, so the rows of the old
disparity frame waited for a lag of 11 that color, holding its row-10 beat for the next start queued
behind them, could never give.

A second reset in color's pause. After a reset that finds the disparity stream behind, the owed
start went in only when color showed its next ``tuser``. Until then the ports show color at a frame
start and the disparity stream at a frame start, as two streams in step do, so a second reset in
color's pause between frames paired the owed start with color's next frame, and every later reset
kept the offset.

The last frame after a short mono frame. The writers' lead, which keeps each camera within one
started row of the other, counted from the last pairing. After a mono frame two rows short it stood
at +2 for color. The next frame pairs only once color has written its row 10 (the disparity start
comes with that row), and in a frame of 11 rows the mono ring never fills to release color's
writer, so color's row 10 waited for mono's next frame. A random mix of the malformed cases found
this at W = 5; it stops release 1.7 too.

Mend
----

- ``pass_q`` is now set for a color ``tuser`` with ``color_rows_q <= START_ROW``, that is for every
  frame that ends before its row 10 is complete.
- While color waits at row 10 for a start (``start_needed`` and ``start_row``), the disparity port
  completes any open row freely. Such a row belongs to a frame that color has left; in well-formed
  traffic the disparity stream shows the next ``tuser`` there, so nothing changes.
- After a reset, the gate counts the color rows completed since the reset. Color had completed at
  most ten rows of the frame that the disparity stream had not begun, so the eleventh row since the
  reset is row 10 or later. Once the stream is found behind and ten rows have completed, color's
  beat that completes the next row is held and goes in with the owed start, as a coupling does, and
  the owed frame's rows follow the lag as a running frame's. c stays at most t from there, and a
  later reset reads the streams as in step with the owed frame begun. A frame that ends before that
  row still takes the owed start when color shows its ``tuser``.
- The row control restarts the writers' lead from the rows that each ring holds as soon as both
  base rows are flagged starts within the pairing slack, not only at the pairing. In well-formed
  traffic the value is the one that the old count had.

The remaining window is the specification's third known limit of Pairing frame starts: when color's
frame ends fewer than eleven rows after the first reset (a frame of ten output rows or fewer, the
reset at color row H or later), a second reset in color's pause still leaves the disparity stream one
frame behind. No rule on the ports closes it. Between a frame of one output row whose reset fell at
its last row and one of eleven output rows whose reset fell at its first, the ports show the same
beats up to color's next row end. A start taken there leaves the second frame with c greater than t
and one disparity row, which a reset reads exactly as a running frame's row 0 before the disparity
start; a start not taken leaves the first frame in the pause. An earlier take would close the window
for frames of two output rows or more (three at S = 8) only by opening one for frames of one row
during color's whole dropped frame, which release 1.7 handled, so the take stays at the eleventh row.

Cases
-----

The first seven cases run in ``+test=realign``, each with the table 255 - 7i, both shifts 4 and
self weight 100, and each followed by two well-formed frames of H = 1 to 3 that must come out
exact (the last case by the one frame after it). The Fault 2 case and its draws run at the end of
``+test=resets``. ``make bench-widths`` now runs both tests at W = 5, 7 and 9.

==============================================  ===============================  ==========
case                                            release 1.7's RTL                1.8
==============================================  ===============================  ==========
color frame three rows short, S = 36, paced:    fail: 3 output rows missing,     pass
10 color, 13 mono, 3 disparity rows             inputs not accepted (color 251,
                                                mono 671, disparity 29 beats
                                                left)
frame too short for an output row, S = 8:       fail: 6 output rows missing      pass
10 color, 6 mono, no disparity
lost ``tlast`` leaves ten color rows, S = 16    fail: 4 output rows missing      pass
color ``tuser`` at the start of row 10          fail: 4 output rows missing      pass
color ``tuser`` in row 10                       fail: 6 output rows missing      pass
ten-row frame while COMMIT waits                fail: 3 output rows missing      pass
mono two rows short, then a frame of one        fail: 1 output row missing,      pass
output row, S = 44, full rate                   color 9 beats left
two random mixes of four malformed frames,      fail, both                       pass
each before a well-formed frame
second reset in color's pause, S = 64, H = 14   fail: frames 5 to 8 give no      pass
                                                row, 111 disparity bytes not
                                                taken
six draws of it, S = 64..120, H = 12..20,       fail, 6 of 6                     pass
pauses 100..2,000 cycles
==============================================  ===============================  ==========

Each row holds at W = 5, 7 and 9; the messages are those at W = 9. The before column is the bench of ad08025 (for the mono case, 16fd4d3's) on the RTL of 0ca1b33
(release 1.7) in the simulator, with ``make bench-widths`` or its two runs at each width by hand. The rows out of the Fault 2 case
on release 1.7 came from color n, mono n and disparity n - 1, as the fault reads. The mono case came
from a mix that failed on the mended gate before the row control's change, at W = 5 and S = 44;
cut down to its last two frames it failed on release 1.7 as well. The mixes at seed 11 draw other
frames since that case was added; six further realign runs at seeds 21 and 22 (W = 5, 7, 9, the
bench of ad08025, whose RTL is 16fd4d3's) drew twelve mixes, and all passed.

``make reset-sweep`` (six seeds of 40 draws, W = 9, each seed also running the six pause draws)
judged 240 reset draws and 36 pause draws on the RTL of 51e484c with the bench of ad08025, and none
failed. Every bench run passed in the sign-off's function checks on that commit, and its draw of
mutants left the three survivors of release 1.7 and no other.

Layout
------

The first clean build, of 993a668 brought to 16fd4d3 (a testbench change) before any step read the
testbench, signed the tile off with release 1.7's figures and laid the top out to +35.5 ps setup at
SS and +6.9 ps hold at FF after its ECO. Its top sign-off failed one check::

    FAIL  electrical   12 of 13 items passed, 606 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mono_tvalid

Placement had put an inverter pair behind ``mono_tvalid``; the repair after the clock tree
(``flow/common/post_cts.tcl``) removed it and joined the port to an AND gate (``_34746_``, which
feeds the port's clock gate enable). Release 1.7 had met the same check at ``color_tvalid`` after the
repair that follows global routing and kept the input ports' nets out of that repair. The wrapper
now lives in ``flow/nlm_top/port_nets.tcl``, and the top's own ``flow/nlm_top/post_cts.tcl`` sources
it before the common step, so both repairs leave the ports' nets alone. That run was stopped, and
the release build below is a new clean clone of d83eab4.

Build and sign-off
------------------

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of
d83eab4 with an empty ``build/``. It ran from 17:32 to 19:45 (133 minutes) and exited 2 on the models check, the top's
sign-off 86 minutes of it with CI (``.ci/run``, empty HOME, a clean clone of d83eab4, passed in
1,796 s) beside it. The clone was brought to 9d4a0c9, which adds ``runs/signoff.csv`` and the
picture from this build, while the own checks ran. From the build's log::

    figures: ... power_mw=17.234 period_ns=0.833 setup_slack_ns=0.011091 hold_slack_ns=0.008645 ...
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 721 s
    PASS  gatesim      24 of 24 items passed, 2768 s
    PASS  mutants      2 of 2 items passed, 4013 s
    PASS  drc          3 of 3 items passed, 5045 s
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
    figures: bench_mpixels_per_s=686 synth_cells=30814 ... power_mw=201.51 period_ns=0.833 setup_slack_ns=0.043765 hold_slack_ns=0.003189 ...
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: FAIL (tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS)
        waived by /work/rel18/signoff/pending: tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: FAIL (nlm_top func SS: color_tready output setup slack -320.27 on the model, -314.79 on the netlist (-5.48 ps); 131 more)
    reg_port_timing: pass
    manifest: 29 files, NOT signed off

The models check compares the hand-off's timing models with their netlists port by port. At SS the
top's stream and scan outputs read 5.2 to 5.9 ps less setup on the model (worst -5.85 ps at
``luma_tdata[11]``) and the stream inputs up to 4.7 ps apart, against a tolerance of 5 ps, in both
modes; at FF the outputs differ by up to 4.0 ps, and the tile's models by under 1 ps. The pattern is
that of a clock that arrives about 5 ps later on the model. Release 1.7's models passed, and the
change of this release that reaches the top's clock network is the repair after the clock tree,
which now leaves every input port's net alone, ``clk`` among them. A rebuild with ``clk`` left out
of that wrapper, in a copy of this build, did not redo the top's layout (its final DEF stayed
byte-identical) and so decided nothing, and a new layout and sign-off did not fit in the time left;
the check stays failed and its cause open.

Then ``signoff run --release -j 11`` ran on the top at 9d4a0c9 on the same build, with its own
output folder, in 79 minutes::

    PASS  gatesim      24 of 24 items passed, 2896 s
    PASS  mutants      2 of 2 items passed, 3815 s
    PASS  drc          3 of 3 items passed, 4766 s
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run was to follow and was not started, for lack of time; the tile's layout and
figures equal release 1.7's, whose release run passed.

The top's ECO found 46 hold ends below its margin on the routed database (worst -77.4 ps at SS,
-35.2 ps at FF in its own extraction). The first build's ECO, before the change to the repair after
the clock tree, had found 24 (worst -5.1 ps at FF). The ends were not listed one by one here. Two
rounds closed them with 50 buffers (+35.3 ps setup at SS, +6.3 ps hold at FF in its own
extraction), and sign-off read +3.2 ps hold at FF on ``mono_tdata[36]`` into its port register.

The top against release 1.7, from sign-off, ``make power-report`` (in the targets check) and the
flat timing check:

==============================================  ===============  ===============
figure                                          1.8              1.7
==============================================  ===============  ===============
power on the workload (mW)                      201.51           201.36
top's own cells (mW)                            20.668           20.546
setup at SS (ps)                                +43.8            +34.1
hold at FF (ps)                                 +3.2             +6.1
drop VDD / VSS                                  1.28% / 1.46%    1.28% / 1.46%
placed cells (synthesized)                      39,744 (30,814)  39,456 (30,814)
hold buffers                                    826              775
port registers against the mean at SS           26.8 ps          32.6 ps
block leakage TT / SS (mW)                      3.499 / 5.924    3.499 / 5.928
flat timing setup / hold (ps)                   +12.54 / +3.12  +12.53 / +3.55
coverage lines / branches                       99.13% / 98.40%  99.12% / 98.39%
mutants caught, all / control                   28 / 19          28 / 19
==============================================  ===============  ===============

The worst setup path is ``u_disparity_input.u_slave.read_pointer_q[2]`` into
``u_feeder.u_mono_loader.offset_select_q[4]`` (+43.8 ps); the stream input paths that led release 1.7
no longer do. The same three mutants survive as in release 1.7, and none in the start gate or the row
control's new logic. The rates read as before: the workload 686 Mpixel/s, S = 1,460 684.1 and the
one-row reading at S = 8 480.2 Mpixel/s (the bench runs of the release build's sign-off).

Not done or not checked
-----------------------

- The remaining window of the second reset (a color frame that ends fewer than eleven rows after the
  first reset) has no case in the bench; it is stated, with the reasoning above, not tested.
- Three mutants of the top's draw survive as in release 1.7 (review table rows M1 and M3, proofs not
  run again, and the color ring's bit-3 constant, with no proof and no test).
- ``make clock-tree-report``, ``make top-eqcheck``, ``make eco-case`` and ``make mutant-proofs`` were
  not run. The DRC deck ran on the draw's windows only.
- The sweeps never change the stripe width across a reset and never stall the output during one. The
  random mixes are two per realign run at each seed; twelve more ran at seeds 21 and 22.
- The top's clock tree draws 4.18 mW against 3.95 mW in release 1.7; the cause was not looked into.
