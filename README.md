# Savanna-NLM

Savanna-NLM is the non-local-means luma denoiser of the SoC's image signal processor. It fuses the
low-light color camera with the mono camera: every output pixel is the weighted mean of the centres
of 126 candidate patches, 63 from a 7-row by 9-column window of the color image and 63 from the same
window of the mono image at the stereo disparity. It is hardened in ASAP7 at 1.0625 GHz (941 ps) as a
top level `nlm_top` with eight identical hardened tiles `nlm_tile` and 24 line buffers
(`fakeram_256x64`), and delivers eight pixels every 14 cycles (607 Mpixel/s).

<img src="runs/images/nlm_top.png" alt="nlm_top layout: eight tiles around the feeder spine, line buffers at both ends" width="600">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst)
and the integration notes are [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst), and the project's own checks are described in [verify/](verify/README.rst).

## Targets and results

This is release 1.0, commit `564af77` ([doc/release.rst](doc/release.rst)). Every figure below
comes from its clean build, `make signoff` in a clean clone of that commit, recorded in
[Release 1.0](runs/release.rst). Its layouts are byte for byte those of the first full pass at
commit `1a44c4a`. The commits after `564af77` add only run records, documents and the proofs of the
two surviving mutants, none of which the build reads.

| target (specification) | tile `nlm_tile` | top `nlm_top` |
|---|---|---|
| compute clock 941 ps at SS, setup | +33.8 ps | +76.7 ps |
| hold at FF | +6.1 ps | +9.95 ps |
| register clock 5.0 ns, asynchronous | | crossings check passes |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | both modes signed off | both modes signed off |
| SLVT at most 25% of cells | 0.90% | 0.002% of the top's own cells (1 cell), 0.75% with the tiles |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes |
| tile square to 1.4:1, 58% utilization, M1 to M5 | 68.742 x 95.310 um (1.39:1), 58.2% of the core in synthesized cells, 64.7% placed (65.2% with taps), M1 to M5 | |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.624 x 282.960 um (1.90:1), 9.882 um tile channels, M1 to M7, M8/M9 power |
| die area at most the frozen outline: tile 6,552 um2, top 152,127 um2 | 6,551.8 um2 | 152,126 um2 |
| static IR drop: tile 1.0%, top 2.0% per rail | 0.28% | 1.07% VDD, 1.04% VSS at the bump pads |
| tile latency at most 24 cycles | 19 cycles | |
| throughput at least 607 Mpixel/s | | 607.3 Mpixel/s |
| placed cells: tile 26,000, top 38,046 as counted at its first synthesis | 27,050 (+4.0%, band 22,989 to 29,011) | 44,487 (+16.9%, band 30,437 to 45,655); 33,185 synthesized |
| power (typical corner, sustained workload) | 7.65 mW | 129.2 mW (line buffers estimated) |
| coverage at least 90% of lines and branches | 100%, 100% | 98.96%, 98.34% |
| mutants caught, at least 85% of 30 and 70% of 20 in control logic | 30 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| every tile's accumulator loops met at both corners (flat timing) | | setup +42.75 ps at SS, hold +33.82 ps at FF in all eight |

## Status

Release 1.0 is signed off. `make signoff` in a clean clone of commit `564af77` gave SIGNOFF PASS
for the tile and then for the top, in both modes at every corner, with the outline goals met and the
tile's GDS judged by the tile's own run. All five own checks passed (targets, scan shift, four-state,
flat timing, view read-back), and the hand-off package was written with its manifest.
`signoff run --release` passed on both levels of that build with nothing open.

RTL freeze stands (Savanna-NLM specification, section RTL freeze): the RTL is as it was at commit
`1a44c4a` (last changed in `1ba4b6a`), and a change needs a reason from a report, a review or a
failing test. The section records the south-edge stream order (color, disparity, luma, mono) and
both outlines.

Closed: the trial netlist, the first full pass, the RTL freeze, closure at the frozen outlines (die
area goals, planned sizes, the bench case of a stray color `tuser` in mid-row, DRC on four more
draws of windows at the top and two at the tile, the clock tree across the hierarchy), the hand-off
package and release 1.0. [signoff/pending](signoff/pending) is empty.

Open, and listed here and in the release notes' known limits:
- Two mutants survive the benches (the top feeder's `cfg_checked_q` clear, the tile input stage's
  hold term). Both bars pass, and each mutant is proved equivalent to the RTL (`make mutant-proofs`,
  review table rows M1 and M2), the tile's under its protocol's driver rules, so no legal stimulus
  catches either. A second full run of `make mutant-proofs` on the landed commit did not finish
  before landing, so the verdicts stand on the proofs' first runs only.
- Power, the top's IR drop and the paths at the line buffers rest on the buffers' typical-only view,
  so they are estimates.
- DRC runs on drawn windows, and the windows that no draw reached are unchecked.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the tile's flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
layout check of floorplan and scan targets and the equivalence proof of that netlist against the RTL,
then `signoff run --early` on both levels. From a clean clone with an empty HOME it took 12 minutes on this machine, with make running
its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of the tile
and then of the top, in both modes at every corner, writes the top's views, runs the
project's own checks (`make checks`: the targets that sign-off does not measure, scan shift
simulation, four-state simulation, flat timing across the hierarchy, the read-back of the
hand-off views and the timing models against their netlists), and gathers the hand-off package under `build/handoff/` (`make handoff`, with a
manifest of the commit, the verdicts and a checksum of each file). On this machine it took 54
minutes with `THREADS=4 SIGNOFF_JOBS=10`. `make views` builds the levels' views alone. Every result lands under
`build/`, which a clean checkout creates.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, Verilator 5, OpenROAD, KLayout and Python 3. Synthesis, layout, simulation and
equivalence run on the team's own tools; [tools/README.rst](tools/README.rst) names them, their
versions and which one runs each step. Only the `signoff` verdict SIGNOFF PASS counts as signed off.
