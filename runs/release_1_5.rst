Release 1.5
===========

Release 1.5 mends three faults of the row control's frame pairing and one of ``make checks``, and
states two more limits of the pairing rule. The top is laid out again from its RTL in a new run of
the whole flow; no functional ECO was made. The tile's RTL, constraints and flow did not change, and
its sign-off figures equal release 1.4's.

The release commit is a5b19a1. The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of that commit with an empty ``build/``. It took 75 minutes (4,501 s) and
exited 0. It gave SIGNOFF PASS for the tile and then for the top with the power goals, passed six of
the seven own checks, and wrote the hand-off package. The targets check fails on the four leakage
targets, which ``signoff/pending`` names, so ``make checks`` passes and the manifest reads "NOT signed
off". ``runs/signoff.csv`` and the pictures in ``images/`` come from this build.

A first clean build, of 57c6754, gave the same SIGNOFF PASS at both levels but stopped in the targets
check: the function that writes its last line was shadowed by the target loop's variable, so the check
ended in ``TypeError: 'str' object is not callable``. The waiver and the hand-off manifest both refused
the log, as they must for a crash, and ``make signoff`` failed. a5b19a1 renames the variable and
carries the new block leakage into ``signoff/pending``; the two builds' final DEFs are the same byte
for byte.

Sign-off
--------

From the build's log::

    PASS  power        3 of 3 items passed, 327 s
    figures: ... power_mw=17.234 period_ns=0.833 setup_slack_ns=0.011091 hold_slack_ns=0.008645 ...
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 1310 s
    figures: bench_mpixels_per_s=686 synth_cells=30417 ... power_mw=200.57 period_ns=0.833 setup_slack_ns=0.023863 hold_slack_ns=0.008516 ...
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    targets: FAIL (tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS)
        waived by /work/rel15b/signoff/pending: tile leakage at TT, tile leakage at SS, block leakage at TT, block leakage at SS
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    reg_port_timing: pass
    manifest: 29 files, NOT signed off

After the build, ``signoff run --release`` ran on the tile and then on the top of that build, each
with its own ``--out``. Beside the tile's run ran CI and ``make pictures``, and beside the top's run
only ``make clock-tree-report`` on the same build (one timer, a few minutes)::

    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run`` with an empty HOME, in a clean clone of a5b19a1) passed in 679 s.

The tile's sign-off figures equal release 1.4's (17.234 mW, +11.1 ps setup, +8.6 ps hold, 23,594 cells).
The top against release 1.4, from sign-off, ``make power-report``, ``make clock-tree-report`` and the
flat timing check on this build:

==============================================  ===============  ===============
figure                                          1.5              1.4
==============================================  ===============  ===============
power on the workload (mW)                      200.57           200.66
top's own cells (mW)                            19.865           19.908
setup at SS (ps)                                +23.9            +44.4
hold at FF (ps)                                 +8.5             +6.5
drop VDD / VSS                                  1.28% / 1.46%    1.28% / 1.46%
placed cells (synthesized)                      39,793 (30,417)  39,433 (30,388)
hold buffers                                    1,035            816
skew over own registers, with stream inputs     24.9 ps          43.3 ps
stream inputs against the mean                  5.8 to 12.0 ps   up to 32.5 ps
                                                after            before
global router's congestion count                78               45
block leakage TT / SS (mW)                      3.499 / 5.925    3.497 / 5.911
flat timing setup / hold (ps)                   +12.53 / +8.53   +12.53 / +6.46
==============================================  ===============  ===============

The worst setup path is now ``mono_tvalid`` to its input register, a port path: the stream input
registers no longer lead the mean, so the input budget has less room. The worst path between the
top's own registers is +72.4 ps (the color ring's base to the mono ring's count). The new run's
clock tree also takes more hold buffers. Both stay inside their limits, and neither was worked on.


Frame pairing
-------------

Each fault got a case in the top testbench, run first on the RTL of release 1.4 and then on the
mended RTL, in the simulator (seeds 8 and 11; the reset case also with seeds 1 to 9 after the mend),
with the frames that each run of wrong rows was computed from printed by the bench.

=========================================================  ==============================================  ========
case (bench run)                                           release 1.4 RTL                                 mended
=========================================================  ==============================================  ========
``rst_n`` between the frame starts (resets)                frames 3 to 6 from color n, mono n-1,           pass
                                                           disparity n
mono frame five rows short, 16/11/6 rows (realign)         h from disparity g, i from h, j from i           pass
color frame five rows short, 11/16/6                       h row 0 from disparity f, then one frame behind  pass
color frame five rows long, 21/16/6                        one frame behind on disparity                   pass
mono frame five rows long, 16/21/6                         one frame behind on disparity                   pass
mono frame 35 rows short, 60/25/50, then H = 40            f's 15 rows, then every stream stopped          pass
mono five rows short, then g of 60/13/3, then H = 2        f's row, then every stream stopped              pass
=========================================================  ==============================================  ========

- The lead was not counted after a reset until the first pairing, and both stray rules were off, so
  the first flagged rows of the cameras paired however far apart. The row control now counts from
  reset as from a pairing. In the reset case, color's start of frame 2 falls in the reset while mono
  still sends frame 1, so mono's start of frame 2 is stray, and frames 3 to 6 come out exact.
- A frame dropped as stray on both cameras kept its disparity frame at the head, so each later frame
  ran on the previous frame's disparities. Such a frame now owes its disparity frame, which the seek
  drops after any owed by an early frame end.
- After a seek's second stray drop the starts pair whatever the lead, but the 31-row bound still
  held the camera that was ahead while the other waited at a start that could only pair. The bound
  and the count now apply only while a stray drop is left.

Two probes of the reset case were run on the mended RTL from a copy of the bench outside the
repository, and both are now known limits in the specification (section Pairing frame starts):

- The disparity stream had not yet sent frame 2's first byte when the reset fell: frame 3 came out
  from color 3, mono 3 and disparity 2, and frame 4 from disparity 3. After the reset the block sees
  the same bytes as when the disparity stream had sent all of frame 2 before it, so no rule on the
  disparity stream alone can tell the two apart at this stripe width (2 bytes a row).
- The reset falls as soon as color's first beat of frame 2 is taken. With the case's pacing color has
  then filled its ring and FIFO, and mono still has 246 to 250 of frame 1's 276 beats to send. With
  4 or fewer mono rows left at the reset the case passes; with 5 to 7, frame 3 is lost too and frames
  4 to 6 come out from color n and mono n-1; with 8 to 11, the same as the old RTL. Pairing by
  position after a reset needs color and mono within four rows of each other in their streams, and
  the committed case resets with mono in its last two rows of frame 1.

The mended RTL passed every bench run before the build (``signoff run signoff/nlm_top.toml --only
lock,design,bench,coverage,mutants``: bench 16 of 16, coverage and mutants pass). The mutant draw
leaves the same two survivors as release 1.4 (the feeder's ``cfg_checked_q`` clear and a tile's
first-stage register that loads under hold, review table rows M1 and M3).

Own checks' waiver
------------------

``make checks`` took any failure of the targets check as waived while ``signoff/pending`` had a row
keyed ``targets``. In a clean clone with an empty ``build/`` and the figure files pointed at an empty
file, ``make checks OWN_CHECKS=targets`` printed make's error and exited 0. Now each row names one
target as the check prints it, ``verify/pending/waiver.py`` waives a failure only when every failed
target has its row, and a could-not-run verdict (a missing layout, a crash, a target that could not be
measured) is never waived. The same run now ends::

    targets: FAIL (could not run: cannot read DEF .../build/nlm_tile/final/nlm_tile.def: ...)
        not waived: a check that could not run is never waived

and exits 2. ``make check-pending-cases`` judges 15 inputs (``pending cases: pass (15 cases)``),
among them an SLVT share over 25% and a swapped pin order beside the leakage rows, which are not
waived. A copy of the script with the old rule missed 9 of the 15 cases.
