# Savanna-NLM

Savanna-NLM is the non-local-means luma denoiser of the SoC's image signal processor. It fuses the
low-light color camera with the mono camera: every output pixel is the weighted mean of the centres
of 126 candidate patches, 63 from a 7-row by 9-column window of the color image and 63 from the same
window of the mono image at the stereo disparity. It is hardened in ASAP7 at 1.2 GHz (833 ps) as a
top level `nlm_top` with eight identical hardened tiles `nlm_tile` and 24 line buffers
(`fakeram_256x64`), and delivers eight pixels every 14 cycles (685.7 Mpixel/s).

<img src="runs/images/nlm_top.png" alt="nlm_top layout: eight tiles around the feeder spine, line buffers at both ends" width="600">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and the integration notes are [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst), and the project's own checks are described in [verify/](verify/README.rst).

## Targets and results

This is release 1.8, commit `d83eab4` ([doc/release.rst](doc/release.rst)). It mends the start
gate of release 1.7: color frames of ten rows or fewer no longer stop the streams, a second `clk`
reset while color pauses between frames no longer leaves the disparity stream one frame behind
except in the case named below, and the last frame of a stream comes out after a mono frame short
by rows. The top is laid out again from the mended RTL in a new run of the whole flow, whose repair
after the clock tree now leaves the input ports' nets alone; the tile's inputs are unchanged and its
sign-off figures equal release 1.7's. No ECO script or patch of an earlier layout became unused, so
none is kept outside the build. The 1.8 figures below come from one clean build, `make signoff` in
a clean clone of `d83eab4` (run record [Release 1.8](runs/release_1_8.rst)); the commits after
`d83eab4` add run records and documents. The 1.7 column gives release 1.7 (commit `2d3f6b8`) from
its own record.

| target (specification) | tile `nlm_tile`, 1.8 | top `nlm_top`, 1.8 | 1.7 (tile, top) |
|---|---|---|---|
| power at TT on the block's workload (the tile on its bench's workload run), 833 ps: tile at most 17.62 mW, block at most 208.9 mW (sign-off goals) | 17.234 mW | 201.51 mW | 17.234 mW, 201.36 mW |
| static IR drop at that power: tile 1.0%, top 2.0% per rail | 0.32% VDD, 0.33% VSS | 1.28% VDD, 1.46% VSS at the bump pads | same |
| leakage no higher than 1.3's, at TT and at SS (100 C) (own targets check) | 0.0491 mW at TT, 0.3359 mW at SS (**over 1.3's, open**) | 3.499 mW at TT, 5.924 mW at SS (**over 1.3's, open**) (tiles included) | 0.0491 / 0.3359 mW, 3.499 / 5.928 mW |
| hold buffers at most half of 1.1's: tile 832, top 1,547 (own targets check) | 736 | 826 | 736, 775 |
| SLVT share no higher than 1.1's (tile 15.7%), at most 25% (own targets check) | 14.0% (3,308 of 23,594) | none of the top's own 39,744 cells, 11.6% with the tiles | 14.0%, none |
| skew over the top's own registers at most 35 ps at SS, func (the stream input registers' designed lead of at most 40 ps apart) | | not measured (`make clock-tree-report` was not run); sign-off's port registers lie within 26.8 ps of the mean at SS (bound 41.65 ps) | 32.6 ps from the mean, skew not measured |
| clock gating throughout: the register port's 105 holding bits gated | | three gates, all 105 bits | same |
| clock 833 ps at SS, setup | +11.1 ps | +43.8 ps (the disparity FIFO's read pointer into the mono loader's offset select) | +11.1 ps, +34.1 ps |
| hold at FF | +8.6 ps | +3.2 ps (`mono_tdata[36]` into its port register) | +8.6 ps, +6.1 ps |
| register clock 5.0 ns, asynchronous; `reg_ack` at the 5th edge | | crossings check passes; register port timing check passes at the 350 ps bounds | same |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off | same |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes | same |
| tile square to 1.4:1, 58% utilization, M1 to M5 | die 68.742 x 95.310 um (1.39:1), core 66.582 x 83.970 um (1.26:1); 58.1% of the core in synthesized cells, 64.0% placed with taps, M1 to M5 | | same |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power | same |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 | same |
| tile latency at most 24 cycles | 18 cycles | | 18 cycles |
| throughput 685.7 Mpixel/s at 1.2 GHz | | 686 Mpixel/s at 833 ps | same |
| placed cells: tile 26,000 (band 22,989 to 29,011), top 38,046 (band 30,437 to 45,655) | 23,594 (-9.3%); 19,743 synthesized | 39,744 (+4.5%); 30,814 synthesized | 23,594, 39,456 |
| coverage at least 90% of lines and branches | 100%, 100% (nine runs) | 99.13%, 98.40% | 100%, 100%; 99.12%, 98.39% |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 28 of 30, 19 of 20 | same |
| every tile's accumulator loops met at both corners (flat timing) | | worst loop setup +19.78 ps at SS, hold +40.15 ps at FF, in all eight | same |

Power by class at TT on the block's workload (mW), from the project's breakdown of sign-off's power
tables (`make power-report` on the release build, run record "Release 1.8"):

| class | tile, 1.8 and 1.7 | top's own cells, 1.8 | top's own cells, 1.7 |
|---|---|---|---|
| flops | 6.232 | 5.075 | 5.088 |
| logic | 7.959 | 3.100 | 3.139 |
| clock tree | 1.601 | 4.179 | 3.951 |
| clock gates | 0.252 | 0.459 | 0.469 |
| repair buffers | 0.534 | 7.680 | 7.709 |
| hold buffers | 0.266 | 0.133 | 0.147 |
| port buffers | 0.390 | 0.042 | 0.044 |
| total of the level's own cells | 17.234 | 20.668 | 20.546 |
| line buffers, their Liberty | | 18.966 | 18.944 |
| line buffers, sign-off's fixed 1.0 mW each | | 24.000 | 24.000 |
| eight tiles at the tile's figure | | 137.872 | 137.872 |
| block | | 201.506 | 201.362 |

Inside the tile the distance unit draws 10.94 mW and the input stage 3.36 mW.

## Status

Release 1.8 is signed off at 833 ps, with one own target and the own models check open. `make signoff` in a clean clone of
`d83eab4` gave SIGNOFF PASS for the tile and then for the top, in both modes at every corner, with
the power goals (tile at most 17.62 mW, block at most 208.9 mW), the IR limits and the outline goals
met. The build ran for 133 minutes and exited 2: of the project's own checks, five
passed, the targets check fails on the four leakage targets only, which [signoff/pending](signoff/pending)
lists by name, and the models check fails, since at SS the top's timing models read the stream and
scan outputs' setup 5.2 to 5.9 ps below the netlist, over its 5 ps tolerance (the tile's models
pass). The hand-off manifest therefore reads "NOT signed off", with both verdicts in it. `signoff run --release` then passed on the top (30 checks, its record check included) on the same
build at `9d4a0c9`; it was not run on the tile, whose layout and figures equal release 1.7's, for
lack of time.

Closed in 1.8, each with a case in the top testbench that fails on release 1.7's RTL and passes now
at W = 5, 7 and 9 (`make bench-widths`, which now runs the realign run beside the reset run):
- A color frame that ends before its row 10 is complete (ten rows or fewer, a lost `tlast`, a stray
  color `tuser` in row 10 or right after row 9, frames of ten rows while a COMMIT waits) no longer
  stops every stream: its disparity start goes in alone, and open disparity rows go freely while
  color waits at row 10 for the start behind them. The next frames come out exact, and random mixes
  of the malformed cases run through.
- After a `clk` reset that finds the disparity stream behind, the owed start goes in with color's
  beat that completes the eleventh row since the reset, which is row 10 or later of color's frame,
  and its rows follow the lag. A second reset in color's pause between frames then leaves frames
  exact (the case of S = 64, H = 14 and draws at S = 64 to 120, H = 12 to 20 with pauses of 100 to
  2,000 cycles; `make reset-sweep`: 240 reset draws and 36 pause draws judged at six seeds, none
  failed).
- After a mono frame short by rows, a last frame of one output row comes out: the writers' lead
  restarts once both cameras stand at frame starts that pair.

Open, and listed here and in the release notes' known limits:
- Every frame whose first beats on all three streams transfer after a `clk` reset comes out exact
  when each stream goes on with the frame that it was sending or begins a frame with its first beat
  after the reset; a sender that abandons its frames otherwise can leave the disparities one frame
  off (ports and registers document, section Streams).
- When color's frame ends fewer than eleven rows after a `clk` reset that found the disparity stream
  behind (a frame of ten output rows or fewer, the reset at color row H or later), the owed start is
  taken only when color shows its next `tuser`, and a second reset in color's pause before that
  leaves the disparity stream one frame behind until a reset after which every stream's first beat
  carries `tuser`. The specification (section Pairing frame starts) gives why no rule on the ports
  closes it. Streams already running at power-up give exact frames only under the condition that the
  ports and registers document states (section Streams); otherwise they run one frame apart until
  such a reset.
- When a length mismatch is followed by a frame whose length is within four rows of the difference,
  the cameras stay one frame apart until such a reset; a `disp_tuser` on a byte that is not a frame's
  first can leave the disparity stream one frame behind (ports and registers document, Frames and
  malformed input).
- The tile's leakage is 0.0491 mW at TT and 0.3359 mW at SS, 2.4% and 1.2% over release 1.3's, and
  so is the block's (3.499 and 5.924 mW against 3.488 and 5.876 mW). Both distance stages fill the
  period, and four attempts at the cause did not reach the figure (run record "Release 1.4").
- The top's timing models miss the models check at SS: the stream and scan outputs' setup reads 5.2 to
  5.9 ps lower on the model than on the netlist, and the inputs' up to 4.7 ps apart, against a 5 ps
  tolerance, the same in both modes, as if the model's clock arrived about 5 ps later. Release 1.7's
  models passed. The cause was not found (run record "Release 1.8"); a partition that times the top from these models is
  pessimistic at its outputs by that much.
- Glitch power is in no figure: the activity comes from runs without cell delays.
- The tile's setup margin at SS is 11.1 ps, since its ECO keeps 8 ps. The top's worst hold is +3.2 ps
  at FF, `mono_tdata[36]` into its port register; the top's ECO closed 46 hold ends that the repair
  after the clock tree left with the input ports' nets untouched, and the stream input paths were
  not worked on further. The top's worst setup is +43.8 ps.
- The top's clock balance sizes clock cells on placement's estimates and fixes them; the banks that
  the tree builder splits under their gate stay split.
- The strip broadcast's repair buffers (7.68 mW of the top's own power) were not replanned; the
  tile's tree drivers are still SLVT.
- Four mutants survive the benches: the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term, and a tile's first-stage register that loads under hold, drawn at the top (review table
  rows M1 to M3, proved equivalent in earlier releases; the proofs were not run again), and the
  constant of `4'(k) == count_q` in the color ring's flag positions with bit 3 inverted, first drawn
  in release 1.6, which by reasoning only moves the cycle in which a flagged row still being written
  breaks the window or holds the writer; it was not proved and has no test. The bars pass.
- DRC runs on drawn windows; the rest are unchecked. `make top-eqcheck` gives no answer on the top's
  synthesis; sign-off's equivalence check proves the routed top.
- Power, IR drop and the paths at the line buffers rest on the buffers' typical-only view, so they
  are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the tile's flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
layout check of floorplan and scan targets and the equivalence proof of that netlist against the RTL,
then `signoff run --early` on both levels. From a clean clone of the release commit with an empty HOME it passed in 30 minutes (1,796 s) on
this machine beside the top's sign-off, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the timing ECO after detailed
routing at each level (and the tile's threshold recovery in it), runs the whole sign-off of the tile
and then of the top, in both modes at every corner and with the power goals, writes the top's views,
runs the project's own checks (`make checks`: the targets that sign-off does not measure, scan shift
simulation, four-state simulation, flat timing across the hierarchy, the read-back of the hand-off
views, the timing models against their netlists and the register port's timing with delays on its
synchronizer wires; the targets check runs `make power-report` first), and gathers the hand-off
package under `build/handoff/` (`make handoff`, with a manifest of the commit, the verdicts and a
checksum of each file). On this machine it took 133 minutes with
`THREADS=4 SIGNOFF_JOBS=10` (release 1.8's build); layouts repeat exactly at a fixed thread count. `make views` builds
the levels' views alone, `make eco-case` runs the ECO's planted case, and `make mutant-proofs` the
proofs of the surviving mutants, and `make check-pending-cases` judges the waivers of `signoff/pending` on bad inputs. `make bench-widths` runs the top testbench's reset and realign runs at W = 5, 7 and 9, and `make reset-sweep` runs the reset run with 40 random reset points at six seeds. Two measurements stand beside the build: `make power-report` splits
sign-off's power tables by cell role and unit and runs the leakage at SS (`POWER_BUILD` names the
build it reads), `make power-place` gives the tile's power on its bench's workload run at a saved
stage of its flow (the placed one by default), `make power-flat` runs the whole block's workload on the final netlists, times each
tile's power under it and holds the tile bench's workload run to it, `make clock-tree-report` gives
each register's clock arrival by leaf and gate, the stream inputs' lead against its 40 ps bound and
each hold buffer's chain, and `make ir-spots` the
worst static drop of each level with the power drawn around it. Every result lands under `build/`,
which a clean checkout creates.

Earlier releases stay buildable: a clean clone at commit `2d3f6b8` (release 1.7), `5fc06c6` (release 1.6, whose layouts were built at `d784042`), `a5b19a1` (release 1.5), `c189177` (release 1.4), `a77ff56` (release 1.3), `e6a9a2f` (release 1.2.1), `1151803`
(release 1.2), `bd12e5d` (release 1.1, 833 ps) or `564af77` (release 1.0, 941 ps), then `make
signoff`, rebuilds that release with the same tools, and its layouts and figures are those of its
record; up to release 1.2.1 the tile's power is that of its bench's first run. So do the two commits first named release 1.2: `1ee7f6a`,
signed off with the top's clock network and strip broadcast as in 1.1 (114.49 mW), and `60d4c9a`, whose own targets check
fails on the tile's utilization (record "Release 1.2").

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, Verilator 5, OpenROAD and OpenSTA, KLayout and Python 3. Synthesis, layout,
simulation and equivalence run on the team's own tools; [tools/README.rst](tools/README.rst) names
them, their versions and which one runs each step. Only the `signoff` verdict SIGNOFF PASS counts as
signed off.
