Release 1.7
===========

Release 1.7 mends the frame pairing after a ``clk`` reset once more. Release 1.6 resolved a reset
from counts that four kinds of legal traffic broke: short frames in which the disparity stream had
begun the next frame first, frames of one output row, a second reset before the first pairing, and
streams that went on while software wrote the configuration again. The top is laid out again from
its RTL in a new run of the whole flow; no functional ECO was made, and no ECO script or patch of
an earlier layout became unused. The tile's RTL, constraints and flow did not change.

Cause
-----

Release 1.6 placed the disparity stream after a reset from c, the color rows dropped before the
start that pairs, and d, the disparity bytes dropped before the first ``tuser``, with R = ceil(S/8)
from the committed width. The disparity port took a frame's ``tuser`` byte as soon as the previous
one had left its FIFO, so in short frames the disparity stream could begin a frame that color had
not begun, and the c and d that followed equalled those of a reset in step. With one output row a
disparity frame is R bytes, so d < R held in step too. A second reset counted c and d again from
where the first seek had left the streams, and before COMMIT R came from the reset width. Each
left every later frame one frame apart on the disparity stream.

Mend
----

A start gate between the color and disparity ports (``rtl/top/nlm_start_gate.sv``) keeps one
relation between the two streams at every cycle, and a reset is resolved from that relation alone,
without S, H or COMMIT:

- the disparity port takes a ``tuser`` byte only in the same cycle as the color beat that completes
  row 10 of color's frame; color holds that beat, which row 9's length marks, and the disparity
  port takes a byte only after it has been on the port for a cycle;
- the disparity port completes its row j only once color has completed row j + 10 of the frame;
- with c and t the rows that color and the disparity stream have left before their next ``tuser``,
  c <= t exactly when the disparity stream has begun color's frame;
- after a reset both ports are shown beat by beat and a color row ends only in the same cycle as a
  disparity row, so c - t keeps its value until one stream shows a ``tuser``, and that stream
  decides. A disparity start found to belong to the frame that color drops is taken as owed once
  color shows its own ``tuser``;
- a color start that is stray before the first pairing after a reset owns its disparity start.

The c/d rule and its registers, the pending stripe width in the registers and the seek's hold at a
camera's first row are gone; the gate replaces them. A second reset that falls in the cycles between
color's last beat of a dropped frame and the owed start being taken finds both streams at frame
starts, as streams in step are, and leaves the disparity stream one frame behind; it is the
specification's new third known limit (section Pairing frame starts). The ports and registers
document now states what streams that already run at power-up need.

Four more steps of the work changed the RTL or the flow after the first version, each found on a
layout or a sweep of the working tree:

- The first layout of the gate counted the lag from the ports and missed 833 ps by 102 ps at
  ``disp_tvalid``. Each port's beat is now registered before the other port acts on it, and the
  gate's counters follow the input registers; the next layout met the period after global route.
- On that layout the setup repair after global routing joined an AND gate straight to
  ``color_tvalid``, and sign-off's port buffer check failed ("ports meet logic with no buffer or pad
  between: color_tvalid"). The top's own global-route setup (``flow/nlm_top/global_route_setup.tcl``)
  now keeps the input ports' nets out of that repair. Sign-off then read ``mono_tvalid`` into
  ``u_mono_input.ready_q`` at -0.2 ps where the ECO's own extraction read +4.7 ps; the top's ECO
  keeps 6 ps of setup now, and the timing group passed at +4.4 ps.
- ``make reset-sweep`` judged 120 draws at seeds 101 to 103 and 2 failed, with a third at seed 104,
  all at S = 8 with the sources going on through the reset: until COMMIT the active width is 1,456,
  so the first output row wants 182 disparity rows, and the port held their ends for color rows
  that the row's own buffers kept out. A running row that waits for bytes with the FIFO empty now
  lets the port complete a row whatever the lag.
- The layout of that RTL missed 833 ps by 16.3 ps after its ECO at
  ``u_mono_input.g_row_limit.queued_rows_q``, with ``mono_tvalid`` through an add and subtract. The
  count with and without the opened row is now formed from registers and the port's bits only
  choose; the ECO's before and after read +22.0 ps setup at SS and +6.5 ps hold at FF.

Cases
-----

The four cases of the fault run at the end of ``+test=resets``, each with the table 255 - 7i, both
shifts 4, self weight 100, back-to-back frames and ``rst_n`` low for 3 cycles. ``make bench-widths``
runs that test at W = 5, 7 and 9.

=============================================  ==========================  ==========================
case                                           release 1.6's RTL           1.7
=============================================  ==========================  ==========================
disparity stream ahead in short frames,        fail: the rows out match    pass
S = 24, H = 2, and a second draw at S 16..32   no frame from 2 on, frames
                                               4 to 7 give no row
frames of one output row, S = 64, then 80 or   fail: the same, frames 4    pass
104                                            to 6
second reset before the first pairing,         fail: the same, 238         pass
S = 96, H = 20                                 disparity bytes not taken
sources going on through the reset and the     fail: frames 5 to 9 give    pass
configuration writes, S = 80, H = 15           no row, inputs not taken
between the frame starts (changed case)        fail: the port took frame   pass
                                               2's start with color after
                                               12 rows of frame 1
disparity's frame start waiting, S = 128,      fail: the port took frame   pass
H = 4 (changed case)                           2's start 1 cycle after it
                                               was offered
=============================================  ==========================  ==========================

Each row holds at W = 5, 7 and 9. The before column is the release bench (2d3f6b8) on 5fc06c6's
RTL, run here with ``make bench-widths``; the messages are those at W = 5. The bench of e3646ba gave
the same verdicts for the four cases at each width, with later frames on disparity n + 1 in cases 1,
2 and 4 and n - 1 in case 3, and failed the two changed cases at W = 9. On 5fc06c6's RTL at W = 7
and 9, release 1.6's own case at S = 368 also failed after the changed case before it, with unknown
luma data.

The random reset draws now judge every draw: S = 8 and H = 1 stay in the mix, one draw in six adds
a second reset before the first pairing and another one in six lets the sources go on through the
reset and the configuration writes. ``make reset-sweep`` (six seeds of 40 draws, W = 9) judged 240
draws on the RTL of 25627a7 with the bench of a05058c and none failed; it had found the hang at
S = 8 above. The release bench draws other points, since its new port monitor moves the simulator's
random streams. On 2d3f6b8 the same six seeds judged 240 draws and none failed; 41 of them had a
second reset before the first pairing, 45 let the sources go on through the reset, 24 ran at S = 8
and 21 at H = 1.

A draw of 150 mutants on 4ab7a0b (``signoff run --only lock,design,mutants``) left two of the
start gate alive: ``color_beats_q == '0`` stuck at 0 in ``last_after_row``, which only matters for
single-beat color rows, and ``color_length_q`` loaded from a beat that waits on the port, which only
matters for a row 10 shorter than row 9. The bench now counts disparity starts taken with color's
row-10 beat, starts taken alone and row-10 beats taken alone. Every start in ``+test=edges`` (four at
S = 8, one at S = 1,460) and in the frames and stalls runs must be coupled, and two new malformed
cases send one-beat color rows 9 and 10 into an open port (both starts coupled) and a short row 10
whose last beat waits behind a full FIFO (that start alone). On hand-made copies of the gate each
mutant fails its own malformed case and passes the edges, frames and stalls runs (the other runs were
not tried on the copies), and the coupled-start checks failed on two more copies (the peek forced
off, the disparity start always allowed). The build's draw catches both in
the malformed run.

Rates: the workload still reads 686.0 Mpixel/s, S = 1,460 684.1 and the one-row reading at S = 8
480.2 Mpixel/s, as in release 1.6 (the bench runs of the release build's sign-off).

Build and sign-off
------------------

The build is ``make signoff THREADS=4 SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` in a clean clone with
an empty ``build/``. The clone began at 4ab7a0b and was brought to 2d3f6b8, whose only change is the
top testbench, a minute before the top's sign-off began; the tile's build and sign-off and the top's
synthesis and layout read no file that differs between the two. The build exited 0 after 103
minutes, 64 of them in the top's sign-off. ``runs/signoff.csv`` and the top's picture in
``images/`` come from this build; the tile's figures and picture equal release 1.6's. ``make checks`` ran again on the same build at 2945a53, whose
pending rows hold the new block leakage, with the same seven verdicts.

From the build's log::

    figures: ... power_mw=17.234 period_ns=0.833 setup_slack_ns=0.011091 hold_slack_ns=0.008645 ...
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 2264 s
    PASS  mutants      2 of 2 items passed, 3446 s
    PASS  drc          3 of 3 items passed, 3849 s
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
    figures: bench_mpixels_per_s=686 synth_cells=30814 ... power_mw=201.36 period_ns=0.833 setup_slack_ns=0.034079 hold_slack_ns=0.006062 ...
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    targets: FAIL (tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS)
        waived by /work/rel17/signoff/pending: tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    reg_port_timing: pass
    manifest: 29 files, NOT signed off

Then ``signoff run --release`` ran on the tile and then on the top, each with its own output
folder, at 2945a53 on the same build::

    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 4025 s
    PASS  drc          3 of 3 items passed, 4687 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 80 minutes with ``-j 9``, beside ``make reset-sweep`` and ``make checks``.

CI (``.ci/run`` with an empty HOME, in a clean clone of 2d3f6b8) passed in 1,231 s, with the same
surviving mutants as the build's draw.

The top against release 1.6, from sign-off, ``make power-report`` (in the targets check) and the
flat timing check:

==============================================  ===============  ===============
figure                                          1.7              1.6
==============================================  ===============  ===============
power on the workload (mW)                      201.36           200.89
top's own cells (mW)                            20.546           20.065
setup at SS (ps)                                +34.1            +27.0
hold at FF (ps)                                 +6.1             +7.7
drop VDD / VSS                                  1.28% / 1.46%    1.28% / 1.46%
placed cells (synthesized)                      39,456 (30,814)  39,473 (30,821)
hold buffers                                    775              801
global route congestion count                   28               44
port registers against the mean at SS           32.6 ps          36.4 ps
block leakage TT / SS (mW)                      3.499 / 5.928    3.498 / 5.922
flat timing setup / hold (ps)                   +12.53 / +3.55   +12.53 / +7.71
coverage lines / branches                       99.12% / 98.39%  99.05% / 98.48%
mutants caught, all / control                   28 / 19          28 / 19
==============================================  ===============  ===============

The worst setup path is ``mono_tdata[24]`` into ``u_mono_input.input_data_q[24]`` (+34.1 ps), through
the port buffer and seven hold buffers, followed by the start gate's ``disp_last_q`` (+36.0 ps) and
the disparity port's ``ready_q`` (+37.5 ps). The worst hold is ``scan_in[7]`` into a register of the
color port's FIFO (+6.1 ps at FF). The top's clock tree draws 3.95 mW against 3.48 mW in release 1.6;
the cause was not looked into.

Not done or not checked
-----------------------

- Three mutants of the top's draw survive as in release 1.6: the feeder's ``cfg_checked_q`` clear
  and the tile's first-stage register under hold (review table rows M1 and M3, proved equivalent in
  earlier releases; the proofs were not run again), and bit 3 of the constant in ``4'(k) ==
  count_q`` in the color ring's flag positions, which by reasoning only moves a cycle and has no
  proof and no test. The two start gate mutants (``color_beats_q == '0`` stuck at 0 in
  ``last_after_row``, and ``color_length_q`` loaded from a beat that has not transferred) survived
  a draw on 4ab7a0b (``signoff run --only lock,design,mutants``) and are caught in the build's
  draw by the malformed run.
- The specification's new limit (a second reset in the two cycles before the owed start) has no
  case in the bench, and no bench starts the block with streams already in mid-frame at power-up;
  both are stated, not tested.
- The sweep never changes the stripe width across a reset and never stalls the output during one.
- ``make clock-tree-report``, ``make top-eqcheck``, ``make eco-case`` and ``make mutant-proofs``
  were not run. The DRC deck ran on the draw's windows only.
- The bench's new port checks were run on hand-made mutated copies of the gate in the simulator,
  not through the sign-off's own mutants, except as the build's draw shows above.
