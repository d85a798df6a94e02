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

This is release 1.3, commit `a77ff56` ([doc/release.rst](doc/release.rst)), which measures the block at
its own workload: the tile's sign-off power comes from a run of the tile bench that carries one
tile's traffic under the top's sustained workload (`+test=workload +seed=9`), the top's power check
counts each tile at that figure, and the power goals are restated on it against release 1.1 measured
the same way. At that power the top's straps over the tiles run at half their former pitch, so that
the static drop stays inside its limit. Every 1.3 figure below comes from one clean build, `make
signoff` in a clean clone of commit `a77ff56`, recorded in [Release 1.3](runs/release_1_3.rst); the
commits after the release commit add only run records, documents and the drop-spot script. The RTL
and the tile's layout are release 1.2.1's, byte for byte. The 1.2.1 column gives release 1.2.1
(commit `e6a9a2f`) on the same workload, from sign-off runs on its clean build recorded in the same
record; its own release figures, on the tile bench's first run, are in [Release 1.2.1](runs/release_1_2_1.rst).

| target (specification) | tile `nlm_tile`, 1.3 | top `nlm_top`, 1.3 | 1.2.1 (tile, top) | 1.1 (tile, top) |
|---|---|---|---|---|
| power at TT on the block's workload (the tile on its bench's workload run), 833 ps: tile at most 18.66 mW, block at most 218.4 mW (sign-off goals) | 18.629 mW | 211.44 mW | 18.629 mW, 211.69 mW | 20.735 mW, 237.43 mW |
| static IR drop at that power: tile 1.0%, top 2.0% per rail | 0.35% | 1.43% VDD, 1.40% VSS at the bump pads | 0.35%, 2.10% / 2.54% | not run |
| leakage no higher than 1.1, at TT and at SS (100 C) (own targets check) | 0.0479 mW at TT, 0.332 mW at SS | 3.49 mW at TT, 5.88 mW at SS (tiles included) | 0.0502 / 0.345 mW, 3.51 / 5.98 mW (first run) | 0.0632 / 0.436 mW, 3.61 / 6.75 mW |
| hold buffers at most half of 1.1's: tile 832, top 1,547 (own targets check) | 758 | 692 | 758, 853 | 1,664, 3,095 |
| SLVT share no higher than 1.1's (tile 15.7%), at most 25% (own targets check) | 13.2% | none of the top's own 39,112 cells, 11.0% with the tiles | 13.2%, none | 15.7%, 1 cell |
| clock 833 ps at SS, setup | +14.1 ps | +46.1 ps | +14.1 ps, +54.1 ps | +8.5 ps, +32.6 ps |
| hold at FF | +8.2 ps | +5.9 ps | +8.2 ps, +7.2 ps | +9.0 ps, +5.96 ps |
| register clock 5.0 ns, asynchronous; `reg_ack` at the 5th edge | | crossings check passes; register port timing check passes at the 350 ps bounds | crossings | same |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off | same | same |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes | same | same |
| tile square to 1.4:1, 58% utilization, M1 to M5 | die 68.742 x 95.310 um (1.39:1), core 66.582 x 90.450 um (1.36:1); 58.1% of the core in synthesized cells, 63.2% placed with taps, M1 to M5 | | same | 58.6%, 65.1% placed |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power | same | same |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 | same | same |
| tile latency at most 24 cycles | 19 cycles | | 19 cycles | 19 cycles |
| throughput 685.7 Mpixel/s at 1.2 GHz | | 686 Mpixel/s at 833 ps | same | 686 Mpixel/s |
| placed cells: tile 26,000, top 38,046 as counted at its first synthesis | 25,135 (-3.3%) | 39,112 (+2.8%, band 30,437 to 45,655); 30,534 synthesized | 25,135, 39,386 | 27,434, 44,303 |
| coverage at least 90% of lines and branches | 100%, 100% (nine runs) | 98.98%, 98.39% | 100%, 100%; 98.98%, 98.39% | 100%, 100%; 98.96%, 98.34% |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | same | same |
| every tile's accumulator loops met at both corners (flat timing) | | setup +23.76 ps (25-bit) and +51.42 ps (15-bit) at SS, hold +42.08 and +32.93 ps at FF in all eight | same | +38.16 / +66.72 ps setup, +47.66 / +32.73 ps hold |

Power by class at TT on the block's workload (mW), from the project's breakdown of sign-off's power
tables (`make power-report` on the release build, run record "Release 1.3"):

| class | tile | top's own cells |
|---|---|---|
| flops | 7.402 | 5.115 |
| logic | 7.805 | 2.904 |
| clock tree | 1.856 | 3.088 |
| clock gates | 0.255 | 0.450 |
| repair buffers | 0.601 | 7.760 |
| hold buffers | 0.322 | 0.132 |
| port buffers | 0.387 | 0.036 |
| total of the level's own cells | 18.629 | 19.485 |
| line buffers, their Liberty | | 18.923 |
| line buffers, sign-off's fixed 1.0 mW each | | 24.000 |
| eight tiles at the tile's figure | | 149.034 |
| block | | 211.442 |

Inside the tile the distance unit draws 12.34 mW (66%) and the input stage 3.30 mW (18%); at the top
the feeder draws 16.79 mW, most of it the strip broadcast's repair buffers. Up to release 1.2.1 the
tile was counted on its bench's first run, which holds the tile in 62% of its cycles: there the
tile drew 5.886 mW (1.1: 8.987 mW) and the block 109.74 mW (1.1: 143.444 mW). Those figures are history
and no longer a power of the block.

## Status

Release 1.3 is signed off at 833 ps. `make signoff` in a clean clone of commit `a77ff56` gave SIGNOFF
PASS for the tile and then for the top, in both modes at every corner, with the power goals judged
on the block's workload (tile at most 18.66 mW, block at most 218.4 mW), the IR limits and the outline
goals met; all seven own checks passed, and the hand-off package's manifest reads "signed off".
`signoff run --release` passed on both levels of that build with nothing open (28 and 30 checks).
[signoff/pending](signoff/pending) is empty.

Closed in 1.3: the tile's sign-off power on a bench run that carries a tile's traffic under the top's
sustained workload, held to the top's port activity and to the flat power run within 5%; the power
goals restated on it, with release 1.1's figures measured the same way; the static drop of both levels
at that power, with the top's grid redesigned over the tiles; the project's breakdown on the new
workload; `reg_ack`'s 5th edge as an own check with its bad input; each top scan chain's first flop
chosen near its port by the tree's arrivals; the causes of 1.2.1's rise of the top's drop and skew
traced with committed scripts (`make ir-spots`, `make clock-tree-report`).

Open, and listed here and in the release notes' known limits:
- The tile meets its goal by 0.03 mW (18.629 against 18.66 mW). The tile is unchanged since release
  1.2, whose power work aimed at the bench's first run; on the block's workload its flops and logic
  are 82% of it and its clock gates are open in every cycle. One change of the distance unit's
  absolute differences was tried and not taken (run record "Release 1.3").
- The skew over the top's own registers is 58.3 ps at SS (1.2.1: 51.6 ps, 1.2: 34.6 ps). Its early
  end is the stream input gates moved up the tree on placement's estimates, its late end in 1.2.1 the
  banks split under their gates; the moves' check on routed arrivals was not built.
- The strip broadcast's repair buffers (7.76 mW of the top's own power) were not replanned, and a
  cluster of them is the top's worst spot among its own cells (9.73 mV).
- Registers that hold their value stay without a gate where their outputs start the register port's
  bounded crossings: the held request (41 bits, `reg_clk`) and the `clk` side's read data (32 bits);
  the read data returned on `reg_clk` (32 bits) got none for a reason not found.
- The chains' first hops from the `scan_in` ports still take 48 hold buffers, and the stream inputs'
  hold chains are not half of 1.1's. The tile keeps its chains as in 1.2.1.
- The tile's tree drivers are still SLVT, and threshold recovery runs at the tile only.
- Two mutants survive the benches (the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term). Both bars pass, and each mutant is proved equivalent to the RTL (`make mutant-proofs`,
  review table rows M1 and M2); the proofs were not run again for this release, whose RTL is 1.2.1's.
- DRC runs on drawn windows; the rest are unchecked (run record "Release 1.3").
- Power, IR drop and the paths at the line buffers rest on the buffers' typical-only view, so they
  are estimates. The tile bench's workload run takes its configuration and image from the top bench's
  workload as drawn by the simulator; if that workload changes, the flat power run's port check would
  show it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the tile's flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
layout check of floorplan and scan targets and the equivalence proof of that netlist against the RTL,
then `signoff run --early` on both levels. From a clean clone of the release commit with an empty HOME it passed in 13 minutes (786 s) on
this machine, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the timing ECO after detailed
routing at each level (and the tile's threshold recovery in it), runs the whole sign-off of the tile
and then of the top, in both modes at every corner and with the power goals, writes the top's views,
runs the project's own checks (`make checks`: the targets that sign-off does not measure, scan shift
simulation, four-state simulation, flat timing across the hierarchy, the read-back of the hand-off
views, the timing models against their netlists and the register port's timing with delays on its
synchronizer wires; the targets check runs `make power-report` first), and gathers the hand-off
package under `build/handoff/` (`make handoff`, with a manifest of the commit, the verdicts and a
checksum of each file). On this machine it took 61 minutes with
`THREADS=4 SIGNOFF_JOBS=8`; layouts repeat exactly at a fixed thread count. `make views` builds
the levels' views alone, `make eco-case` runs the ECO's planted case, and `make mutant-proofs` the
proofs of the surviving mutants. Two measurements stand beside the build: `make power-report` splits
sign-off's power tables by cell role and unit and runs the leakage at SS (`POWER_BUILD` names the
build it reads), `make power-flat` runs the whole block's workload on the final netlists, times each
tile's power under it and holds the tile bench's workload run to it, `make clock-tree-report` gives
each register's clock arrival by leaf and gate and each hold buffer's chain, and `make ir-spots` the
worst static drop of each level with the power drawn around it. Every result lands under `build/`,
which a clean checkout creates.

Earlier releases stay buildable: a clean clone at commit `e6a9a2f` (release 1.2.1), `1151803`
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
