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

This is release 1.2.1, commit `e6a9a2f` ([doc/release.rst](doc/release.rst)), a change of release 1.2
at the 1.2 GHz grade: the register port copies its held request into `clk` so that the register
block's pending set takes a clock gate, the top's synthesis takes no SLVT cell, the top's ECO repairs
hold to a 6 ps margin, and the project's own targets check holds the release 1.2 targets. Every 1.2.1
figure below comes from one clean build, `make signoff` in a clean clone of commit `e6a9a2f`, recorded
in [Release 1.2.1](runs/release_1_2_1.rst); the flat power run and the top's models from sign-off's
extraction ran on the layout of its run D, whose final DEF equals the build's byte for byte. The
commits after the release commit add only run records and documents. The tile is release 1.2's, byte
for byte. The 1.2 figures are those of release 1.2 (commit `1151803`, [Release 1.2](runs/release_1_2.rst)),
and the 1.1 figures those of release 1.1 (commit `bd12e5d`, [Release 1.1](runs/release_1_1.rst)).

| target (specification) | tile `nlm_tile`, 1.2.1 (as 1.2) | top `nlm_top`, 1.2.1 | top, 1.2 | 1.1 (tile, top) |
|---|---|---|---|---|
| power at TT, each level's workload, 833 ps: tile at most 8.09 mW, block at most 132.0 mW (sign-off goals) | 5.886 mW | 109.74 mW | 110.13 mW | 8.99 mW, 143.4 mW |
| leakage no higher than 1.1, at TT and at SS (100 C) (own targets check) | 0.0502 mW at TT, 0.345 mW at SS | 3.51 mW at TT, 5.98 mW at SS (tiles included) | 3.51 / 5.99 mW | 0.0632 / 0.436 mW, 3.61 / 6.75 mW |
| hold buffers at most half of 1.1's: tile 832, top 1,547 (own targets check) | 758 | 853 | 865 | 1,664, 3,095 |
| SLVT share no higher than 1.1's (tile 15.7%), at most 25% (own targets check) | 13.2% | none of the top's own 39,386 cells, 11.0% with the tiles | 1 cell | 15.7%, 1 cell |
| clock 833 ps at SS, setup | +14.1 ps | +54.1 ps | +24.6 ps | +8.5 ps, +32.6 ps |
| hold at FF | +8.2 ps | +7.2 ps | +7.2 ps | +9.0 ps, +5.96 ps |
| register clock 5.0 ns, asynchronous | | crossings check passes | same | same |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off | same | same |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes | same | same |
| tile square to 1.4:1, 58% utilization, M1 to M5 | die 68.742 x 95.310 um (1.39:1), core 66.582 x 90.450 um (1.36:1); 58.1% of the core in synthesized cells, 63.2% placed with taps, M1 to M5 | | | 58.6%, 65.1% placed |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power | same | same |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 | same | 6,551.8 um2, 152,126 um2 |
| static IR drop: tile 1.0%, top 2.0% per rail | 0.30% | 1.38% VDD, 1.20% VSS at the bump pads | 1.09% / 0.98% | 0.27%, 1.23% / 1.23% |
| tile latency at most 24 cycles | 19 cycles | | | 19 cycles |
| throughput 685.7 Mpixel/s at 1.2 GHz | | 686 Mpixel/s at 833 ps | same | 686 Mpixel/s |
| placed cells: tile 26,000, top 38,046 as counted at its first synthesis | 25,135 (-3.3%) | 39,386 (+3.5%, band 30,437 to 45,655); 30,534 synthesized | 39,928 (+4.9%) | 27,434, 44,303 |
| coverage at least 90% of lines and branches | 100%, 100% | 98.98%, 98.39% | 98.97%, 98.38% | 100%, 100%; 98.96%, 98.34% |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | same | 30 of 30, 19 of 20; 29 of 30, 20 of 20 |
| every tile's accumulator loops met at both corners (flat timing) | | setup +23.76 ps (25-bit) and +51.42 ps (15-bit) at SS, hold +42.08 and +32.93 ps at FF in all eight | same | +38.16 / +66.72 ps setup, +47.66 / +32.73 ps hold |

Power by class at TT (mW), from the project's breakdown of sign-off's power table (`make
power-report`, run records "Where the power goes in release 1.1", "Release 1.2" and "Release 1.2.1"):

| class | tile 1.1 | tile 1.2 and 1.2.1 | top's own 1.1 | top's own 1.2 | top's own 1.2.1 |
|---|---|---|---|---|---|
| flops | 3.271 | 2.576 | 6.399 | 5.551 | 5.105 |
| logic | 2.269 | 1.862 | 2.949 | 3.041 | 2.905 |
| clock tree | 1.903 | 0.899 | 5.307 | 3.462 | 3.176 |
| clock gates | 0.869 | 0.144 | 1.987 | 0.448 | 0.505 |
| repair buffers | 0.312 | 0.177 | 8.342 | 7.459 | 7.854 |
| hold buffers | 0.236 | 0.104 | 0.331 | 0.143 | 0.157 |
| port buffers | 0.127 | 0.123 | 0.032 | 0.035 | 0.038 |
| total of the level's own cells | 8.987 | 5.886 | 25.347 | 20.139 | 19.740 |
| line buffers, their Liberty | | | 22.204 | 18.903 | 18.918 |
| line buffers, sign-off's fixed 1.0 mW each | | | 24.000 | 24.000 | 24.000 |
| eight tiles, at the tile bench's figure | | | 71.894 | 47.085 | 47.085 |
| block | | | 143.444 | 110.128 | 109.744 |

Sign-off counts each tile at its own bench's power. Under the top's sustained workload, a flat power
run of the whole block (`make power-flat`, the project's own) gives each tile 18.83 mW (1.1: 20.96
mW): the top never holds a tile, and its strips carry about three times the bench's data activity.
That run gives the whole block 202.24 mW without sign-off's 1.0 mW per line buffer (202.57 mW in 1.2,
229.73 mW in 1.1).

## Status

Release 1.2.1 is signed off at 833 ps. `make signoff` in a clean clone of commit `e6a9a2f` gave SIGNOFF
PASS for the tile and then for the top, in both modes at every corner, with the power goals (tile at
most 8.09 mW, block at most 132.0 mW) and the outline goals met; all six own checks passed, the
targets check now with the release 1.2 targets of leakage, SLVT share and hold buffers, and the
hand-off package's manifest reads "signed off". `signoff run --release` passed on both levels of that
build with nothing open (28 and 30 checks). [signoff/pending](signoff/pending) is empty.

Release 1.2.1 changes release 1.2 in four places, each from a report of the run record "Release
1.2.1": the register port copies its held request into `clk` and runs the access from the copy, so
that the register block's pending set (281 flops, 0.407 mW ungated in release 1.2's power table)
takes a clock gate (RTL; the top's flops and logic draw 0.58 mW less); the request's and acknowledge's
wires into their synchronizers are bounded at 350 ps, so that `reg_ack` keeps its 5th `reg_clk` edge
with the extra cycle (review table row C1); the top's synthesis bars SLVT as its layout does; and the
top's ECO repairs hold to 6 ps, since sign-off read the stream inputs' hold 2.5 ps worse than the
ECO did. The block draws 109.74 mW against 110.13 mW: the top's repair buffers, which follow the new
placement, drew 0.40 mW more. The tile, the benches and the pipeline are unchanged.

Release 1.2 (commit `1151803`) was the power recovery of the 1.2 GHz grade: the tile's strip
registers load only with a transfer and the feeder leaves out unused line-buffer reads (RTL), clock
gates take banks of up to 64 bits at the tile and 32 at the top, both trees aim at a 60 ps leaf slew,
the top's flow constraints leave the reset pin's bound to the sign-off modes, the tile's ECO moves
cells with setup slack to higher thresholds, hold is repaired once after the tree with the chains
ordered by its leaves, and the tile's inputs carry a 13 ps minimum delay from the flat timing's
earliest arrival ([doc/release.rst](doc/release.rst) and the run records "Where the power goes in
release 1.1", "Power recovery at 833 ps", "Tile core sized inside the frozen die", "Power recovery at
the top" and "Release 1.2"). Two commits were named release 1.2 before `1151803`: `1ee7f6a`, signed
off with the top's clock network and strip broadcast as in 1.1, and `60d4c9a`, whose own targets
check failed on the tile's utilization. The specification's limits, which are locked, still state 941
ps as the floor; the constraints and design files carry 833 ps, and sign-off's sdc check holds them to
be no easier than the limits.

Closed in 1.2 and 1.2.1: both power goals, leakage at TT and SS, the SLVT share and both hold-buffer
targets, each against its 1.1 figure in the table above and held by the own targets check since
1.2.1; the project's power breakdown by role and unit with the clock-gating figures (`make
power-report`); each tile's power under the top's workload (`make power-flat`); the review findings
of 1.1; the tile's utilization; the top's tree aim and gate banks; the register block's pending set
behind clock gates; and the whole `make mutant-proofs` target, which passed at the release commit.

Open, and listed here and in the release notes' known limits:
- The top's sign-off counts each tile at its own bench's power (5.89 mW). Under the top's sustained
  workload a tile draws 18.83 mW (flat power run), since the top never holds a tile and its strips
  toggle about three times as often; the block's power under its own workload (202.24 mW in that
  run, without sign-off's 1.0 mW per line buffer) is therefore well above sign-off's figure.
- The strip broadcast's repair buffers (7.85 mW of the top's own power) were not replanned. Their
  power is mostly the switching of the wire and of the tiles' pins on the 1,000 broadcast bits; by
  the layers' capacitance a layer plan could take some 0.5 mW off the wire (estimate in the record
  "Power recovery at the top"); no buffering plan was run, and the broadcast's structure is the
  tiles' frozen interface. The buffers' power moved by 0.4 mW between layouts of nearly the same
  netlist.
- Registers that hold their value stay without a gate where their outputs start the register port's
  bounded crossings: the held request (41 bits, `reg_clk`) and the `clk` side's read data (32 bits);
  synthesis gates no such register. The port's one-bit handshake flags are too small a set for a
  gate, and the read data that it returns on `reg_clk` (32 bits) got none for a reason not found. One
  4-flop gate (the strip sequencer's flags) is open in every cycle of the workload.
- The top's IR drop rose to 1.38% (VDD) and the skew over its own registers to 51.7 ps at SS with
  this release's layout (1.09% and 34.6 ps in 1.2), both within their limits; the causes were not
  traced.
- The stream inputs' hold chains hold 396 buffers (682 in 1.1, 437 in 1.2), not half of 1.1's, since
  their registers sit near the mean clock arrival and still need hold delay at FF. The chains' first
  hops from the `scan_in` ports take 91 hold buffers, since each chain keeps the first flop that
  stitching by location gave it.
- The tile's tree drivers are still SLVT (0.0023 mW of the tile's 0.0502 mW of leakage at TT), and
  threshold recovery runs at the tile only.
- Two mutants survive the benches (the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term). Both bars pass, and each mutant is proved equivalent to the RTL (`make mutant-proofs`,
  review table rows M1 and M2), the tile's under its protocol's driver rules.
- `reg_ack`'s 5th-edge timing rests on the crossing bounds and on a simulation outside the
  repository; no bench case measures it against wire delays.
- DRC runs on drawn windows. On the 1.2.1 layouts the draws reached 36 of the tile's 70 windows and
  314 of the top's 1,566, and found nothing beyond the stock rules; the rest are unchecked.
- Power, the top's IR drop and the paths at the line buffers rest on the buffers' typical-only view,
  so they are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the tile's flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
layout check of floorplan and scan targets and the equivalence proof of that netlist against the RTL,
then `signoff run --early` on both levels. From a clean clone of the release commit with an empty
HOME it passed in 12 minutes (744 s) on this machine, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the timing ECO after detailed
routing at each level (and the tile's threshold recovery in it), runs the whole sign-off of the tile
and then of the top, in both modes at every corner and with the power goals, writes the top's views,
runs the project's own checks (`make checks`: the targets that sign-off does not measure, scan shift
simulation, four-state simulation, flat timing across the hierarchy, the read-back of the hand-off
views and the timing models against their netlists; the targets check runs `make power-report`
first), and gathers the hand-off package under `build/handoff/` (`make handoff`, with a manifest of
the commit, the verdicts and a checksum of each file). On this machine it took 79 minutes with
`THREADS=4 SIGNOFF_JOBS=8`; layouts repeat exactly at a fixed thread count. `make views` builds
the levels' views alone, `make eco-case` runs the ECO's planted case, and `make mutant-proofs` the
proofs of the surviving mutants. Two measurements stand beside the build: `make power-report` splits
sign-off's power tables by cell role and unit and runs the leakage at SS (`POWER_BUILD` names the
build it reads), and `make power-flat` runs the whole block's workload on the final netlists and
times each tile's power under it. Every result lands under `build/`, which a clean checkout creates.

Earlier releases stay buildable: a clean clone at commit `1151803` (release 1.2), `bd12e5d` (release
1.1, 833 ps) or `564af77` (release 1.0, 941 ps), then `make signoff`, rebuilds that release with the
same tools, and its layouts and figures are those of its record. So do the two commits first named release 1.2: `1ee7f6a`,
signed off with the top's clock network and strip broadcast as in 1.1 (114.49 mW), and `60d4c9a`, whose own targets check
fails on the tile's utilization (record "Release 1.2").

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, Verilator 5, OpenROAD and OpenSTA, KLayout and Python 3. Synthesis, layout,
simulation and equivalence run on the team's own tools; [tools/README.rst](tools/README.rst) names
them, their versions and which one runs each step. Only the `signoff` verdict SIGNOFF PASS counts as
signed off.
