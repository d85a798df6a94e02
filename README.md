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

This is release 1.4, commit `c189177` ([doc/release.rst](doc/release.rst)). It recovers the tile's
power at the block's own workload at its cause, the distance unit: each absolute difference takes one
addition in ones' complement in place of a comparator and two subtractors, and the carry-propagate
add moves into the second distance stage, so one pipeline stage goes and the tile's latency falls
from 19 to 18 cycles. The register port's held request and read data get clock gates, and the top's
clock leaves are sized towards the mean arrival after the tree. Every 1.4 figure below comes from one
clean build, `make signoff` in a clean clone of commit `c189177`, recorded in
[Release 1.4](runs/release_1_4.rst); the commits after the release commit add only run records, documents and
the proof of one surviving mutant. The 1.3 column gives release 1.3 (commit `a77ff56`) from its own record.

| target (specification) | tile `nlm_tile`, 1.4 | top `nlm_top`, 1.4 | 1.3 (tile, top) |
|---|---|---|---|
| power at TT on the block's workload (the tile on its bench's workload run), 833 ps: tile at most 17.62 mW, block at most 208.9 mW (sign-off goals; 1.3: 18.66 and 218.4 mW) | 17.234 mW | 200.66 mW | 18.629 mW, 211.44 mW |
| static IR drop at that power: tile 1.0%, top 2.0% per rail | 0.32% VDD, 0.33% VSS | 1.28% VDD, 1.46% VSS at the bump pads | 0.35%, 1.43% / 1.40% |
| leakage no higher than 1.3's, at TT and at SS (100 C) (own targets check) | 0.0491 mW at TT, 0.3359 mW at SS (**over 1.3's, open**) | 3.497 mW at TT, 5.911 mW at SS (**over 1.3's, open**) (tiles included) | 0.0479 / 0.332 mW, 3.49 / 5.88 mW |
| hold buffers at most half of 1.1's: tile 832, top 1,547 (own targets check) | 736 | 816 | 758, 692 |
| SLVT share no higher than 1.1's (tile 15.7%), at most 25% (own targets check) | 14.0% (3,308 of 23,594) | none of the top's own 39,433 cells, 11.6% with the tiles | 13.2%, none |
| skew over the top's own registers at most 35 ps at SS, func (the stream input registers' designed lead of at most 40 ps apart) | | 24.2 ps (43.3 ps with the stream inputs, which lead by at most 32.5 ps) | 48.3 ps (58.3 ps with the stream inputs) |
| clock gating throughout: the register port's 105 holding bits gated | | three gates, all 105 bits | ungated |
| clock 833 ps at SS, setup | +11.1 ps | +44.4 ps | +14.1 ps, +46.1 ps |
| hold at FF | +8.6 ps | +6.5 ps | +8.2 ps, +5.9 ps |
| register clock 5.0 ns, asynchronous; `reg_ack` at the 5th edge | | crossings check passes; register port timing check passes at the 350 ps bounds | same |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off | same |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes | same |
| tile square to 1.4:1, 58% utilization, M1 to M5 | die 68.742 x 95.310 um (1.39:1), core 66.582 x 83.970 um (1.26:1); 58.1% of the core in synthesized cells, 64.0% placed with taps, M1 to M5 | | core 66.582 x 90.450 um, 58.1% |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power | same |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 | same |
| tile latency at most 24 cycles | 18 cycles | | 19 cycles |
| throughput 685.7 Mpixel/s at 1.2 GHz | | 686 Mpixel/s at 833 ps | same |
| placed cells: tile 26,000 (band 22,989 to 29,011), top 38,046 (band 30,437 to 45,655) | 23,594 (-9.3%); 19,743 synthesized | 39,433 (+3.6%); 30,388 synthesized | 25,135, 39,112 |
| coverage at least 90% of lines and branches | 100%, 100% (nine runs) | 98.98%, 98.37% | 100%, 100%; 98.98%, 98.39% |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20; 29 of 30, 20 of 20 |
| every tile's accumulator loops met at both corners (flat timing) | | setup +19.78 ps (25-bit) and +42.90 ps (15-bit) at SS, hold +40.15 and +46.31 ps at FF in all eight | +23.76 / +51.42 ps setup, +42.08 / +32.93 ps hold |

Power by class at TT on the block's workload (mW), from the project's breakdown of sign-off's power
tables (`make power-report` on the release build, run record "Release 1.4"):

| class | tile, 1.4 | tile, 1.3 | top's own cells, 1.4 | top's own cells, 1.3 |
|---|---|---|---|---|
| flops | 6.232 | 7.402 | 4.978 | 5.115 |
| logic | 7.959 | 7.805 | 3.035 | 2.904 |
| clock tree | 1.601 | 1.856 | 3.544 | 3.088 |
| clock gates | 0.252 | 0.255 | 0.451 | 0.450 |
| repair buffers | 0.534 | 0.601 | 7.723 | 7.760 |
| hold buffers | 0.266 | 0.322 | 0.146 | 0.132 |
| port buffers | 0.390 | 0.387 | 0.031 | 0.036 |
| total of the level's own cells | 17.234 | 18.629 | 19.908 | 19.485 |
| line buffers, their Liberty | | | 18.882 | 18.923 |
| line buffers, sign-off's fixed 1.0 mW each | | | 24.000 | 24.000 |
| eight tiles at the tile's figure | | | 137.872 | 149.034 |
| block | | | 200.661 | 211.442 |

Inside the tile the distance unit draws 10.94 mW (12.34 mW in 1.3) and the input stage 3.36 mW. The
top's clock tree draws 0.46 mW more than in 1.3 for the sized leaves that bring its skew back.

## Status

Release 1.4 is signed off at 833 ps, with one own target open. `make signoff` in a clean clone of
commit `c189177` gave SIGNOFF PASS for the tile and then for the top, in both modes at every corner,
with the power goals of release 1.4 (tile at most 17.62 mW, block at most 208.9 mW), the IR limits
and the outline goals met. Of the seven own checks, six passed; the targets check fails on leakage
only, which [signoff/pending](signoff/pending) lists, so `make checks` passes and the hand-off
manifest reads "NOT signed off", with that check's verdict in it. `signoff run --release` passed on both levels of that build with nothing open (28 and 30 checks).

Closed in 1.4: the tile's power at the cause on the block's workload (the distance unit's absolute
differences in ones' complement, three 3:2 levels in its first stage, the carry-propagate add in its
second, a higher leakage price in the tile's synthesis and 8 ps ECO margins), reviewed as an
architecture change (review table rows D1 to D5); the register port's held request, read data and
`reg_rdata` behind clock gates; the top's skew over its own registers within 35 ps, with the stream
inputs' lead stated and bounded; the placement power measurement `make power-place`; the top's timing
model periods in the integration notes; the mutant proofs run again on the new RTL, and the new
survivor proved.

Open, and listed here and in the release notes' known limits:
- The tile's leakage is 0.0491 mW at TT and 0.3359 mW at SS, 2.4% and 1.2% over release 1.3's, and
  so is the block's (3.497 and 5.911 mW against 3.488 and 5.876 mW). Both distance stages now fill
  the period, and four attempts at the cause did not reach the figure (run record "Release 1.4").
- Glitch power is in no figure: the activity comes from runs without cell delays, and the new
  distance unit puts more logic behind each register.
- The tile's setup margin at SS is 11.1 ps (14.1 ps in 1.3), since its ECO keeps 8 ps.
- The top's clock balance sizes clock cells on placement's estimates and fixes them; the banks that
  the tree builder splits under their gate stay split, and the stream inputs' lead (32.5 ps) is 9 ps
  inside sign-off's bound for port registers. `reg_clk`'s spread rose to 7.2 ps with the port's gates.
- The strip broadcast's repair buffers (7.72 mW of the top's own power) were not replanned; the
  tile's tree drivers are still SLVT.
- Three mutants survive the benches (the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term, and a tile's first-stage register that loads under hold, drawn at the top). The bars
  pass, and each mutant is proved equivalent to the RTL (`make mutant-proofs`, review table rows M1
  to M3); M1's proof was not run again, since its modules did not change.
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
then `signoff run --early` on both levels. From a clean clone of the release commit with an empty HOME it passed in 12 minutes (718 s) on
this machine, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the timing ECO after detailed
routing at each level (and the tile's threshold recovery in it), runs the whole sign-off of the tile
and then of the top, in both modes at every corner and with the power goals, writes the top's views,
runs the project's own checks (`make checks`: the targets that sign-off does not measure, scan shift
simulation, four-state simulation, flat timing across the hierarchy, the read-back of the hand-off
views, the timing models against their netlists and the register port's timing with delays on its
synchronizer wires; the targets check runs `make power-report` first), and gathers the hand-off
package under `build/handoff/` (`make handoff`, with a manifest of the commit, the verdicts and a
checksum of each file). On this machine it took 66 minutes with
`THREADS=4 SIGNOFF_JOBS=8`; layouts repeat exactly at a fixed thread count. `make views` builds
the levels' views alone, `make eco-case` runs the ECO's planted case, and `make mutant-proofs` the
proofs of the surviving mutants. Two measurements stand beside the build: `make power-report` splits
sign-off's power tables by cell role and unit and runs the leakage at SS (`POWER_BUILD` names the
build it reads), `make power-place` gives the tile's power on its bench's workload run at a saved
stage of its flow (the placed one by default), `make power-flat` runs the whole block's workload on the final netlists, times each
tile's power under it and holds the tile bench's workload run to it, `make clock-tree-report` gives
each register's clock arrival by leaf and gate, the stream inputs' lead against its 40 ps bound and
each hold buffer's chain, and `make ir-spots` the
worst static drop of each level with the power drawn around it. Every result lands under `build/`,
which a clean checkout creates.

Earlier releases stay buildable: a clean clone at commit `a77ff56` (release 1.3), `e6a9a2f` (release 1.2.1), `1151803`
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
