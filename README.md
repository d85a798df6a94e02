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

This is release 1.1, commit `bd12e5d` ([doc/release.rst](doc/release.rst)), the 1.2 GHz grade of the
design. Every 1.1 figure below comes from its clean build, `make signoff` in a clean clone of that
commit, recorded in [Release 1.1](runs/release_1_1.rst). The 1.0 figures are those of release 1.0
(commit `564af77`, [Release 1.0](runs/release.rst)), at 941 ps. The commits after `bd12e5d` add only
run records and documents, which the build does not read.

| target (specification) | tile `nlm_tile`, 1.1 | top `nlm_top`, 1.1 | 1.0 at 941 ps (tile, top) |
|---|---|---|---|
| compute clock 833 ps at SS (941 ps in 1.0), setup | +8.5 ps | +32.6 ps | +33.8 ps, +76.7 ps |
| hold at FF | +9.0 ps | +5.96 ps | +6.1 ps, +9.95 ps |
| register clock 5.0 ns, asynchronous | | crossings check passes | same |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off | same |
| SLVT at most 25% of cells | 15.7% | 0.002% of the top's own cells (1 cell), 13.1% with the tiles | 0.90%, 0.75% with the tiles |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes | same |
| tile square to 1.4:1, 58% utilization, M1 to M5 | 68.742 x 95.310 um (1.39:1), 58.6% of the core in synthesized cells, 65.1% placed (65.6% with taps), M1 to M5 | | 58.2%, 64.7% placed |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power | same |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 | same |
| static IR drop: tile 1.0%, top 2.0% per rail | 0.27% | 1.23% VDD, 1.23% VSS at the bump pads | 0.28%, 1.07% / 1.04% |
| tile latency at most 24 cycles | 19 cycles | | 19 cycles |
| throughput 685.7 Mpixel/s at 1.2 GHz (607 in 1.0) | | 686 Mpixel/s at 833 ps | 607.3 Mpixel/s |
| placed cells: tile 26,000, top 38,046 as counted at its first synthesis | 27,434 (+5.5%, band 22,989 to 29,011) | 44,303 (+16.4%, band 30,437 to 45,655); 32,652 synthesized | 27,050, 44,487 |
| power (typical corner, sustained workload) | 8.99 mW | 143.4 mW (line buffers estimated) | 7.65 mW, 129.2 mW |
| coverage at least 90% of lines and branches | 100%, 100% | 98.96%, 98.34% | same |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 | same |
| every tile's accumulator loops met at both corners (flat timing) | | setup +38.16 ps (25-bit) and +66.72 ps (15-bit) at SS, hold +47.66 and +32.73 ps at FF in all eight | +42.75 ps, +33.82 ps |

## Status

Release 1.1 is signed off at 833 ps. `make signoff` in a clean clone of commit `bd12e5d` gave
SIGNOFF PASS for the tile and then for the top, in both modes at every corner, with the outline goals
met and the tile's GDS judged by the tile's own run. All six own checks passed (targets, scan shift,
four-state, flat timing, view read-back, models against netlists), and the hand-off package was
written with its manifest. `signoff run --release` passed on both levels of that build with nothing open. The specification's limits, which are locked, still
state 941 ps as the floor; the constraints and design files carry 833 ps, and sign-off's sdc check
holds them to be no easier than the limits.

What the grade changed, each from a report of the run records "Release 1.0 timed at 833 ps" and
"The 1.2 GHz grade": the clock in the constraints and design files; the tile synthesized for 833 ps
with the constraints' own derate; the tile's layout keeping the SLVT cells that synthesis chose;
the divider's compare taken from its subtraction's borrow (the one RTL change, in
`nlm_tile_normalize`, bit for bit the same division); the top's layout constraints timing the scan
inputs as sign-off does. No pipeline stage was added and the accumulator loops are unchanged.

Closed in 1.1: the 1.2 GHz grade at both levels from one clean build; the scripted timing ECO after
detailed routing at each level, in every build, with its planted case (`make eco-case`, record
"Timing ECO after detailed routing"); timing models per mode and corner without the variation in
their arcs, and the own check that compares them with the netlists (record "Timing models per
mode"); `make mutant-proofs` run to completion on the release commit (16 minutes, all five verdicts as expected); the count of the DRC windows that the
draws reached (records "Mutant proofs and the reach of the DRC draws" and "Release 1.1").
[signoff/pending](signoff/pending) is empty.

Open, and listed here and in the release notes' known limits:
- Two mutants survive the benches (the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term). Both bars pass, and each mutant is proved equivalent to the RTL (`make mutant-proofs`,
  review table rows M1 and M2), the tile's under its protocol's driver rules.
- DRC runs on drawn windows. On the 1.1 layouts the draws reached 36 of the tile's 70 windows and
  314 of the top's 1,566; the rest are unchecked.
- The stream inputs and the scan paths still carry chains of hold buffers (657 and 1,774 of the top's
  3,095). The stream port registers already sit 25 to 30 ps from the mean clock arrival, against the
  clocks check's 41.65 ps, so their clock was not moved; the chains cost no failing path at 833 ps.
- The tile's setup margin at SS is 8.5 ps in its own sign-off and 15.5 ps in the flat timing.
- Power, the top's IR drop and the paths at the line buffers rest on the buffers' typical-only view,
  so they are estimates. The top counts each tile at the power of the tile's own bench, not of the
  top's workload.
- The integration notes compare the 1.1 timing models on the flow's extraction only; the comparison
  with models written from sign-off's extraction was made on the 1.0 layouts.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the tile's flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
layout check of floorplan and scan targets and the equivalence proof of that netlist against the RTL,
then `signoff run --early` on both levels. From a clean clone with an empty HOME it took 13 minutes
on this machine, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, with the timing ECO after detailed
routing at each level, runs the whole sign-off of the tile and then of the top, in both modes at
every corner, writes the top's views, runs the project's own checks (`make checks`: the targets that
sign-off does not measure, scan shift simulation, four-state simulation, flat timing across the
hierarchy, the read-back of the hand-off views and the timing models against their netlists), and
gathers the hand-off package under `build/handoff/` (`make handoff`, with a manifest of the commit,
the verdicts and a checksum of each file). On this machine it took 81 minutes with `THREADS=4 SIGNOFF_JOBS=8`. `make views` builds the levels' views alone,
`make eco-case` runs the ECO's planted case, and `make mutant-proofs` the proofs of the surviving
mutants. Every result lands under `build/`, which a clean checkout creates.

Release 1.0 stays buildable: `git checkout 564af77` and `make signoff` in a clean clone rebuild it at
941 ps with the same tools, and its layouts and figures are those of its record.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, Verilator 5, OpenROAD, KLayout and Python 3. Synthesis, layout, simulation and
equivalence run on the team's own tools; [tools/README.rst](tools/README.rst) names them, their
versions and which one runs each step. Only the `signoff` verdict SIGNOFF PASS counts as signed off.
