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

This is release 1.2, commit `1151803` ([doc/release.rst](doc/release.rst)), the power recovery of
the 1.2 GHz grade: the design of release 1.1 at the same clock, outlines and benches, with less power.
Every 1.2 figure below comes from one clean build, `make signoff` in a clean clone of commit
`1151803`, recorded in [Release 1.2](runs/release_1_2.rst), and from `make power-report` on that
build; the flat power run and the top's models from sign-off's extraction ran on the layout of run E
of [Power recovery at the top](runs/top_power_1_2.rst), whose final DEFs equal the build's byte for
byte. The commits after the release commit add only run records and documents. Two commits were named
release 1.2 before it: `1ee7f6a`, signed off, which this one takes on with the top's power recovery
that it had left open (the tile is the same, byte for byte), and `60d4c9a`, whose own targets check
failed on the tile's utilization (see Status). The 1.1 figures are those of release 1.1 (commit
`bd12e5d`, [Release 1.1](runs/release_1_1.rst)).

| target (specification) | tile `nlm_tile`, 1.2 | top `nlm_top`, 1.2 | 1.1 (tile, top) |
|---|---|---|---|
| power at TT, each level's workload, 833 ps: tile at most 8.09 mW, block at most 132.0 mW (sign-off goals) | 5.886 mW | 110.13 mW | 8.99 mW, 143.4 mW |
| leakage no higher than 1.1, at TT and at SS (100 C) | 0.0502 mW at TT, 0.345 mW at SS | 3.51 mW at TT, 5.99 mW at SS (tiles included) | 0.0632 / 0.436 mW, 3.61 / 6.75 mW |
| hold buffers at most half of 1.1's: tile 832, top 1,547 | 758 | 865 | 1,664, 3,095 |
| SLVT share no higher than 1.1's (tile 15.7%), at most 25% | 13.2% | 1 of the top's own 39,928 cells, 11.0% with the tiles | 15.7%, 1 cell |
| clock 833 ps at SS, setup | +14.1 ps | +24.6 ps | +8.5 ps, +32.6 ps |
| hold at FF | +8.2 ps | +7.2 ps | +9.0 ps, +5.96 ps |
| register clock 5.0 ns, asynchronous | | crossings check passes | same |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off | same |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes | same |
| tile square to 1.4:1, 58% utilization, M1 to M5 | die 68.742 x 95.310 um (1.39:1), core 66.582 x 90.450 um (1.36:1); 58.1% of the core in synthesized cells, 63.2% placed with taps, M1 to M5 | | 58.6%, 65.1% placed |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power | same |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 | 6,551.8 um2, 152,126 um2 |
| static IR drop: tile 1.0%, top 2.0% per rail | 0.30% | 1.09% VDD, 0.98% VSS at the bump pads | 0.27%, 1.23% / 1.23% |
| tile latency at most 24 cycles | 19 cycles | | 19 cycles |
| throughput 685.7 Mpixel/s at 1.2 GHz | | 686 Mpixel/s at 833 ps | 686 Mpixel/s |
| placed cells: tile 26,000, top 38,046 as counted at its first synthesis | 25,135 (-3.3%) | 39,928 (+4.9%, band 30,437 to 45,655); 30,953 synthesized | 27,434, 44,303 |
| coverage at least 90% of lines and branches | 100%, 100% | 98.97%, 98.38% | 100%, 100%; 98.96%, 98.34% |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | 30 of 30, 19 of 20; 29 of 30, 20 of 20 |
| every tile's accumulator loops met at both corners (flat timing) | | setup +23.76 ps (25-bit) and +51.42 ps (15-bit) at SS, hold +42.08 and +32.93 ps at FF in all eight | +38.16 / +66.72 ps setup, +47.66 / +32.73 ps hold |

Power by class at TT (mW), from the project's breakdown of sign-off's power table (`make
power-report`, run records "Where the power goes in release 1.1" and "Release 1.2"; the top's own
column of `1ee7f6a` beside it):

| class | tile 1.1 | tile 1.2 | top's own 1.1 | top's own, `1ee7f6a` | top's own 1.2 |
|---|---|---|---|---|---|
| flops | 3.271 | 2.576 | 6.399 | 6.071 | 5.551 |
| logic | 2.269 | 1.862 | 2.949 | 3.291 | 3.041 |
| clock tree | 1.903 | 0.899 | 5.307 | 5.738 | 3.462 |
| clock gates | 0.869 | 0.144 | 1.987 | 1.920 | 0.448 |
| repair buffers | 0.312 | 0.177 | 8.342 | 7.277 | 7.459 |
| hold buffers | 0.236 | 0.104 | 0.331 | 0.168 | 0.143 |
| port buffers | 0.127 | 0.123 | 0.032 | 0.041 | 0.035 |
| total of the level's own cells | 8.987 | 5.886 | 25.347 | 24.506 | 20.139 |
| line buffers, their Liberty | | | 22.204 | 18.897 | 18.903 |
| line buffers, sign-off's fixed 1.0 mW each | | | 24.000 | 24.000 | 24.000 |
| eight tiles, at the tile bench's figure | | | 71.894 | 47.085 | 47.085 |
| block | | | 143.444 | 114.487 | 110.128 |

Sign-off counts each tile at its own bench's power. Under the top's sustained workload, a flat power
run of the whole block (`make power-flat`, the project's own) gives each tile 18.83 mW (1.1: 20.96
mW): the top never holds a tile, and its strips carry about three times the bench's data activity.
That run gives the whole block 202.57 mW without sign-off's 1.0 mW per line buffer (206.86 mW at
`1ee7f6a`, 229.73 mW in 1.1).

## Status

Release 1.2 is signed off at 833 ps. `make signoff` in a clean clone of commit `1151803` gave SIGNOFF
PASS for the tile and then for the top, in both modes at every corner, with the power goals (tile at
most 8.09 mW, block at most 132.0 mW) and the outline goals met; all six own checks passed, and the
hand-off package's manifest reads "signed off". `signoff run --release` passed on both levels of that
build with nothing open (28 and 30 checks). [signoff/pending](signoff/pending) is empty.

Commit `1ee7f6a` was signed off as release 1.2 first, with the top's strip broadcast, clock tree and
clock gates as in 1.1. This release takes those on at the top alone ([Power recovery at the
top](runs/top_power_1_2.rst)): the top's clock gates take banks of up to 32 bits (383 gates for
1,706), its tree aims at the tile's 60 ps leaf slew, and the top's flow constraints time the reset
pin's path to its synchronizer in one period, so that synthesis gates the 428 register bits behind
the synchronous reset that it had left as multiplexers. The top's own cells went from 24.51 to 20.14
mW and its hold buffers from 1,055 to 865; the tile, the RTL and the benches are unchanged. Before
`1ee7f6a`, commit `60d4c9a` was named release 1.2 on a clean build of commit `b9dba90` that failed the
own targets check on the tile's utilization (56.2% of the frozen core in synthesized cells, against
the band of 57% to 59%): the die stays frozen, and the core takes the rows that 58% of the netlist
needs (335 rows for 345, 58.1%; [Tile core sized inside the frozen die](runs/tile_core_1_2.rst)).
The specification's limits, which are locked, still state 941 ps as the floor; the constraints and
design files carry 833 ps, and sign-off's sdc check holds them to be no easier than the limits.

What the release changed, each from a report of the run records "Where the power goes in release
1.1", "Power recovery at 833 ps" and "Power recovery at the top": the tile's strip registers load only
with a transfer (RTL, 650 bits that had loaded in every cycle); the feeder leaves out a reload's last
line-buffer read where no cache column takes its word (RTL); clock gates take banks of up to 64 bits
at the tile (64 gates for 466) and 32 at the top (383 for 1,706); both trees aim at a 60 ps leaf
slew; the top's flow constraints leave the reset pin's bound to the sign-off modes; the tile's ECO
stage moves cells with setup slack to higher thresholds once the layout closes; hold is repaired
once, after the tree, the scan chains follow the tree's leaves, the top's late stream input clock
gates move one level up the tree, and the tile's inputs carry a 13 ps minimum delay from the flat
timing's earliest arrival. The tile's core is sized at 58% of the smaller netlist inside the frozen
die. The power breakdown takes a cell's negative internal power, which Liberty allows. No pipeline
stage, loop or port changed, and the locked benches pass unchanged.

Closed in 1.2: both power goals, leakage at TT and SS, the SLVT share and both hold-buffer targets,
each against its 1.1 figure in the table above; the project's power breakdown by role and unit with
the clock-gating figures (`make power-report`, records "Where the power goes in release 1.1" and
"Release 1.2"); each tile's power under the top's workload (`make power-flat`); the review findings
of 1.1 (the tile's boundary share at 833 ps in its constraints, the top's `scan_en` comment, the
models from sign-off's extraction in the integration notes); the tile's utilization (above); the
top's tree aim and gate banks; and the whole `make mutant-proofs` target, which passed alone at commit
`0759aeb`, whose RTL, miter and patches equal the release's.

Open, and listed here and in the release notes' known limits:
- The top's sign-off counts each tile at its own bench's power (5.89 mW). Under the top's sustained
  workload a tile draws 18.83 mW (flat power run), since the top never holds a tile and its strips
  toggle about three times as often; the block's power under its own workload (202.57 mW in that
  run, without sign-off's 1.0 mW per line buffer) is therefore well above sign-off's figure.
- The strip broadcast's repair buffers (7.46 mW of the top's own power) were not replanned. Their
  power is mostly the switching of 216 mm of wire and of the tiles' pins on the 1,000 broadcast bits;
  by the layers' capacitance a layer plan could take some 0.5 mW off the wire and the buffers' own
  internal power is 0.68 mW (estimates in the record); no buffering plan was run, and the
  broadcast's structure is the tiles' frozen interface.
- Registers that hold their value stay without a gate where the register port's crossing bounds
  touch their enables or outputs: the register block's pending set (281 bits) and the register
  port's held request and read data. The port's four one-bit handshake flags are too small a set for
  a gate, and the read data that it returns on `reg_clk` (32 bits) got none for a reason not found
  (record "Power recovery at the top"). A gate instantiated in the RTL would serve; the mutant proofs read the register
  block without a model of the kit's gate cell, and it was not made. One 4-flop gate (the strip
  sequencer's flags) is open in every cycle of the workload.
- The stream inputs' hold chains fell by 36% (682 in 1.1 to 437 buffers, counted by chain driver
  in the final netlist), not by half, since their registers sit near the mean clock arrival and still
  need about 30 ps of hold delay at FF. The chains' first hops from the `scan_in` ports take 108 hold
  buffers, since each chain keeps the first flop that stitching by location gave it.
- The tile's tree drivers are still SLVT (0.0023 mW of the tile's 0.0502 mW of leakage at TT), and
  threshold recovery runs at the tile only; the top's own cells leak 0.011 mW at TT.
- Two mutants survive the benches (the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term). Both bars pass, and each mutant is proved equivalent to the RTL (`make mutant-proofs`,
  review table rows M1 and M2), the tile's under its protocol's driver rules, with the input stage's
  relation rewritten for the gated strip registers.
- DRC runs on drawn windows. On the 1.2 layouts the draws reached 36 of the tile's 70 windows and
  314 of the top's 1,566, and found nothing beyond the stock rules; the rest are unchecked.
- The own `targets` check does not hold the release 1.2 targets of leakage, SLVT share and hold
  buffers; they are measured by `make power-report` and the counts in the run records, and stated in
  the table above.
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
HOME it passed in 13 minutes (752 s) on this machine, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the timing ECO after detailed
routing at each level (and the tile's threshold recovery in it), runs the whole sign-off of the tile
and then of the top, in both modes at every corner and with the power goals, writes the top's views,
runs the project's own checks (`make checks`: the targets that sign-off does not measure, scan shift
simulation, four-state simulation, flat timing across the hierarchy, the read-back of the hand-off
views and the timing models against their netlists), and gathers the hand-off package under
`build/handoff/` (`make handoff`, with a manifest of the commit, the verdicts and a checksum of each
file). On this machine it took 78 minutes with `THREADS=4 SIGNOFF_JOBS=8`; layouts repeat exactly
at a fixed thread count. `make views` builds
the levels' views alone, `make eco-case` runs the ECO's planted case, and `make mutant-proofs` the
proofs of the surviving mutants. Two measurements stand beside the build: `make power-report` splits
sign-off's power tables by cell role and unit and runs the leakage at SS (`POWER_BUILD` names the
build it reads), and `make power-flat` runs the whole block's workload on the final netlists and
times each tile's power under it. Every result lands under `build/`, which a clean checkout creates.

Earlier releases stay buildable: a clean clone at commit `bd12e5d` (release 1.1, 833 ps) or `564af77`
(release 1.0, 941 ps), then `make signoff`, rebuilds that release with the same tools, and its layouts
and figures are those of its record. So do the two commits first named release 1.2: `1ee7f6a`,
signed off with the top's clock network and strip broadcast as in 1.1 (114.49 mW), and `60d4c9a`, whose own targets check
fails on the tile's utilization (record "Release 1.2").

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, Verilator 5, OpenROAD and OpenSTA, KLayout and Python 3. Synthesis, layout,
simulation and equivalence run on the team's own tools; [tools/README.rst](tools/README.rst) names
them, their versions and which one runs each step. Only the `signoff` verdict SIGNOFF PASS counts as
signed off.
