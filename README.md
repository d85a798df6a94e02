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
[runs/](runs/README.rst).

## Targets and results

Figures of the tile come from its whole sign-off run (commit `0d5201f`, run record
[First sign-off of the tile](runs/tile_signoff.rst)). Figures of the top come from its first routed
layout (run record [First routed top and its first sign-off](runs/top_first_route.rst), route 3,
whose netlist is byte for byte the synthesis of the RTL at commit `893f6af`, which is unchanged since) and from the bench run of commit `dde2861`
([Top bench and the sustained workload](runs/top_bench_workload.rst)).

| target (specification) | tile `nlm_tile` | top `nlm_top` |
|---|---|---|
| compute clock 941 ps at SS, setup | +33.8 ps (sign-off) | +30.9 ps (layout flow); sign-off slack passed on route 1 |
| hold at FF | +6.1 ps (sign-off) | +10.3 ps (layout flow) |
| register clock 5.0 ns, asynchronous | | crossings check passes on route 3 |
| modes func and shift, uncertainty 28/8 ps, 5% OCV | sdc check passes | sdc check passes |
| SLVT at most 25% of cells | 0.9% | 0.7% at synthesis |
| top I/O budgets 376/424/471/376 ps, register port 2.0 ns | | sdc check passes |
| tile square to 1.4:1, 58% utilization, M1 to M5 | 58% at floorplan (65% routed), 68.7 x 95.3 um die, M1 to M5 | |
| top about 2:1, channels at most 10 um, M1 to M7, M8/M9 power | | 537.6 x 283.0 um (1.90:1), 10 um channels |
| static IR drop: tile 1.0%, top 2.0% per rail | 0.28% | 1.05% VDD, 0.92% VSS at the bumps (single check on route 3) |
| tile latency at most 24 cycles | 19 cycles | |
| throughput at least 607 Mpixel/s | | 607.3 Mpixel/s |
| size: tile about 26,000 placed cells, top as counted at first synthesis | 27,050 placed | 33,246 synthesized, 45,702 placed |

## Status

The tile is signed off: its whole sign-off run gave SIGNOFF PASS at commit `0d5201f`, and its RTL
has not changed since. The top is **not signed off**. Its one whole sign-off run (route 1) passed every
check that finished except structure, crossings, equiv and rtl, which the changes after it mend (each
passes on route 3 in a run of that check alone); its drc check did not finish, and the windows read
show M4.S.2 and M4.W.5 markers at the line buffers' M4 pins. The open items, each with its figure,
are in [signoff/pending](signoff/pending).

Closed so far: the trial netlist (specification, reference model, full-size RTL at nine window
columns, both benches with coverage and mutants in CI, constraints by mode, both levels placed within
5% of the period) and the first routed pass of both levels. Open: the top's DRC, a whole sign-off
of the top on a layout of the current RTL, one failing bench case of the frame realignment, three
surviving mutants at the top and one at the tile (the bars pass; the top's last CI run caught 28 of 30
and 19 of 20 in control logic), the project's own scripts (scan shift
simulation, four-state simulation, flat timing across the hierarchy, the targets that the command
does not measure), the RTL freeze and the hand-off views.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's function checks at both levels (`signoff run ... --only
lock,design,bench,coverage,mutants`), the tile's flow through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
layout check of floorplan and scan targets and the equivalence proof of that netlist against the RTL,
then `signoff run --early` on both levels. From a clean clone with an empty HOME it took 12 minutes
on this machine, with make running its steps three at a time.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off, the tile
first. `make views` builds the hand-off views. Every result lands under `build/`, which a clean
checkout creates.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, Verilator 5, OpenROAD, KLayout and Python 3. Synthesis, layout, simulation and
equivalence run on the team's own tools; [tools/README.rst](tools/README.rst) names them, their
versions and which one runs each step. Only the `signoff` verdict SIGNOFF PASS counts as signed off.
