Release 1.3
===========

Release 1.3 measures the block at its own workload. The tile's sign-off power now comes from a new
run of the tile bench that carries one tile's traffic under the top's sustained workload, the top's
power check counts each tile at that figure, and the power goals of release 1.2 are restated on it
against release 1.1 measured the same way. At that power the top's static drop was over its limit, so
the top's straps over the tiles run at half their pitch. The top's scan chains start at the
earliest-clocked flop near their ``scan_in`` ports, and the register port's timing is a check of the
project. The RTL and the tile's layout are those of release 1.2.1, byte for byte (final DEF).

The release commit is a77ff56. The build is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of that commit with an empty ``build/``. It took 61 minutes,
gave SIGNOFF PASS for the tile and then for the top with the power goals judged on the new workload,
passed all seven own checks and wrote the hand-off package, whose manifest reads "signed off"; ``make
signoff`` exited 0. ``runs/signoff.csv`` and the pictures in ``images/`` come from this build.

Sign-off
--------

From the build's log::

    PASS  power        3 of 3 items passed
    figures: ... power_mw=18.629 period_ns=0.833 setup_slack_ns=0.014068 hold_slack_ns=0.008211 ...
    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 1176 s
    figures: bench_mpixels_per_s=686 ... power_mw=211.44 period_ns=0.833 setup_slack_ns=0.046067 hold_slack_ns=0.005886 ...
    SIGNOFF PASS nlm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in this run, since ``--record`` writes the figures that later runs
are held to. The tile's goal is ``power_mw`` at most 18.66 mW and the top's at most 218.4 mW
(``[[goal]]`` in each level's configuration). The own checks::

    targets: pass
    scan_shift: pass
    four_state: pass
    flat_timing: pass
    views: pass
    models: pass
    reg_port_timing: pass
    manifest: 29 files, signed off

Power and drop at both workloads
--------------------------------

Every figure is sign-off's (TT, 833 ps). The tile's on the workload run come from ``signoff run
signoff/nlm_tile.toml --only power`` with the release's ``[power]`` lines, on release 1.1's clean build
(bd12e5d, whose bench and model equal this release's but for the new run) and on release 1.2.1's;
the figures on the bench's first run (``test=random,seed=1``) and the top's with each tile at a given
figure come from a copy of the level's configuration in which only the ``[power]`` lines differ
(``workload = "test=random,seed=1"`` for the tile, ``macro_mw.nlm_tile`` for the top), run with ``--only
power,ir``. Release 1.1's block on the new workload is the sum that the top's check makes, 143.444 -
8 x 8.987 + 8 x 20.735; its drops on the new workload were not run.

===========================================  ===========  ===========  ===========
figure                                       1.1          1.2.1        1.3
===========================================  ===========  ===========  ===========
tile, bench's first run (mW)                 8.987        5.886        5.886
tile, workload run (mW)                      20.735       18.629       18.629
block, tiles at the first run (mW)           143.444      109.74       109.50
block, tiles at the workload run (mW)        237.43       211.69       211.44
tile drop, first run                         0.27%        0.30%        0.30%
tile drop, workload run                      not run      0.35%        0.35%
top drop VDD / VSS, tiles at the first run   1.23 / 1.23% 1.38 / 1.20% 1.37 / 1.14%
top drop VDD / VSS, tiles at workload run    not run      2.10 / 2.54% 1.43 / 1.40%
===========================================  ===========  ===========  ===========

The goals follow: the tile at most 90% of 20.735 mW (18.66 mW) and the block at most 92% of 237.43 mW
(218.4 mW). Release 1.2.1 already met both on the new workload (89.8% and 89.2%), so its power was
not recovered further; release 1.3 stands at 89.8% and 89.1%. The tile's margin is 0.03 mW.

The drop
~~~~~~~~

On release 1.2.1's layout with each tile at 18.629 mW, sign-off's IR check failed::

    fail drop/VDD: 2.1041 % (at most 2), 14.7 mV at u_tile3 (229.992, 55.168)
    fail drop/VSS: 2.5427 % (at most 2), 17.8 mV at u_tile4 (308.424, 227.778)

Both worst points are tiles, at their centres. A tile's current enters the top's grid only through
the vias where the tile's M5 straps (5.4 um apart) cross the top's M6 straps over the tile, which ran
at 5.4 um too, and rises through M7 to the mesh on M8 and M9. The top's own worst cell is at 9.79 mV
on VDD (``make ir-spots`` on that run), so the tiles' current sets the drop. Three changes of the grid
were compared outside the project, in scratch runs of the router's static analysis on regridded
copies of the 1.2.1 layout that reused the instance powers and feed points of sign-off's IR step
(its script from the run folder), and their figures are not kept here: wider M8 and M9 straps changed little, wider M6 and M7
straps over the tiles somewhat more, and twice as many M6 and M7 straps over the tiles the most,
which points at the vias under the tiles. The top's straps over the tiles now run at 2.7 um
(``flow/nlm_top/pdn.tcl``). In the global router's final report of the release build against release
1.2.1's, M6 has 6% less resource (2,719,888 against 2,891,628) and M7 6% less, their use is 19.1% and
7.0% (18.6% and 7.1%), the congestion count is 30 against 28, and detailed routing ended with no
violation. The top's ECO stage read +43.7 ps of setup at SS and -2.7 ps of hold at
FF on one path before its round, and +6.5 ps after one buffer. The release build's drop is 1.43% (VDD) and 1.40%
(VSS), again at the tiles::

    VDD: worst drop 10.03 mV (1.43%) at u_tile3 (229.992, 55.168)
      worst cell of the level's own: 9.73 mV at FILLER_381_4658 (252.639, 103.950)
      within 20 um: 5866 instances, 1.261 mW (rebuffer 0.867, synthesis cells 0.220, clkbuf_leaf 0.113, load_slew 0.030)
    VSS: worst drop 9.82 mV (1.40%) at u_tile4 (308.424, 227.778)
      worst cell of the level's own: 8.01 mV at rebuffer13682 (257.445, 104.220)

The tile's own worst drop at 18.629 mW is 2.42 mV (0.35%) on VDD at the clock leaf buffer
``clkbuf_leaf_6_clk`` (47.6, 68.9 um), against 2.10 mV at 5.886 mW at the same buffer. Its pins are its
M5 straps, which sign-off feeds as ideal sources, so only the rails and vias between the straps carry
the drop, and the clock leaf buffers that draw the most there switch in every cycle on both workloads
(``make ir-spots``: 0.057 mW of the 0.094 mW within 5 um).

Why the top's drop rose in release 1.2.1. ``make ir-spots`` on the sign-off folders of the 1.2 and
1.2.1 builds puts the worst VDD point of both among the strip broadcast's repair buffers just north of
the lower tile row (y = 104 um), at x = 248 um in 1.2 and x = 237 um in 1.2.1. The cells within 5 um
of it draw 0.198 mW in 1.2 and 0.268 mW in 1.2.1 (repair buffers 0.140 and 0.205 mW), and within 20
um 1.169 and 1.343 mW: the 1.2.1 placement packed more of the broadcast's buffers into one spot,
which the core grid's M6 and M7 straps, 10.8 um apart there, feed. With the tiles at their workload
power the tiles set the top's drop, and this spot (9.73 mV in 1.3) is second.

The tile bench's workload run
-----------------------------

The tile bench gains a ninth run, ``+test=workload +seed=9``. It loads the nine configuration words
that the top's feeder loads into each tile on the sustained workload, the last of which (address 8,
``0x00000015``) stays on the bus, and sends one frame of the top's image surface (offset 197, slopes 5
and 2, noise 21, mono shift 7) with the top's stripe of 1,456 pixels, four output rows, disparity mix
and strip order, strips back to back with ``hold`` low. Every result is checked against the model. The
run prints ``FIGURE workload_start_ns 68.723`` at the edge of its first strip, and the tile's sign-off
takes its power from there to the run's end (``[power] workload`` and ``from_ns`` in
``signoff/nlm_tile.toml``). The eight old runs are unchanged: against e6a9a2f the bench gains 147
lines and loses one, the unconditional call of the latency check, which now runs in every test but the
workload run::

    $ git diff --stat e6a9a2f -- tb/tile/nlm_tile_tb.sv
     tb/tile/nlm_tile_tb.sv | 148 ++++++++++++++++++++++++++++++++++++++++++++++++-
     1 file changed, 147 insertions(+), 1 deletion(-)

The old runs' logs are line for line those of e6a9a2f's bench. The nine runs take 2.4 s of simulation
together, against the bench's 40 s.

The flat power run now simulates the tile alone on this run and holds it to the top's workload.
``make power-flat POWER_FLAT_FROM=`` the release build passed (``power_flat: pass``), with every row
of the table below passing and the whole block at 202.02 mW without sign-off's 1.0 mW per line
buffer (release 1.2.1: 202.24 mW). Duty is the share
of time at 1, toggles are counted per bit and clock cycle, the top's figures over its eight tiles:

============  =========  ============  ==================  =====================
port          top duty   workload run  top toggles/cycle   workload run toggles
============  =========  ============  ==================  =====================
strip_valid   0.993      0.994         0.000               0.000
strip_first   0.078      0.077         0.142               0.142
strip_mono    0.496      0.497         0.142               0.142
strip_last    0.071      0.071         0.142               0.142
strip_data    0.508      0.510         0.433               0.434
hold          0          0             0                   0
cfg_valid     0          0             0                   0
cfg_addr      0.250      0.250         0                   0
cfg_data      0.094      0.094         0                   0
result_valid  0.071      0.071         0.142               0.142
result_data   0.503      0.501         0.031               0.031
============  =========  ============  ==================  =====================

By the same method the tile draws 18.866 mW on the workload run against 18.831 mW, the mean of the
eight tiles inside the top (+0.2%, within the 5% that the run allows). Its bad input, the old
``+test=random +seed=1`` from time 0, fails on 15 port figures and on power (5.538 mW, -70.6%).

Where the power goes at the block's workload
--------------------------------------------

``make power-report`` on the release build (the targets check runs it) splits sign-off's power tables
by cell role and unit; the tile counts at its sign-off figure inside the top. At TT, in mW:

==============  ===============  ========================  =====================
class           tile, workload   top's own, sustained      tile, first run
                run              workload                  (release 1.2.1)
==============  ===============  ========================  =====================
flops           7.402            5.115                     2.576
logic           7.805            2.904                     1.862
clock tree      1.856            3.088                     0.899
clock gates     0.255            0.450                     0.144
repair buffers  0.601            7.760                     0.177
hold buffers    0.322            0.132                     0.104
port buffers    0.387            0.036                     0.123
level's cells   18.629           19.485                    5.886
==============  ===============  ========================  =====================

The block's 211.44 mW are the eight tiles' 149.03 mW (70.5%), the line buffers' 18.92 mW of Liberty
power and sign-off's fixed 24.00 mW (20.3% together), and the top's own 19.49 mW (9.2%), of which the
feeder draws 16.79 mW (its strip broadcast's repair buffers most of it). Inside the tile the distance
unit draws 12.34 mW (66.2%), the input stage 3.30 mW (17.7%, 2.07 mW of it in the 650 strip
registers, which load in every cycle of this workload), the products 1.55 mW and the weights 0.92 mW.
Flops and logic are 81.6% of the tile, and the clock gates' enables are high in every cycle of the
workload (mean enable duty 1.000 in the distance unit), so gating saves nothing here. The largest
classes of the block as it runs are therefore the tiles' distance logic and flops, then the line
buffers, then the top's broadcast.

One change for the next job was tried and not taken. The distance unit's 225 absolute differences
each take a comparator and two subtractors. In a working tree, each took one subtractor and a ones'
complement, with the missing 1 of each negative difference fed into free carry positions of the
compressor tree; the bench passed, synthesis gave 17,713 cells against 21,865, and sign-off's power
check on the workload run read 18.477 mW with the first stage's two 3:2 levels (15.2% SLVT), or 18.212
mW with three levels, whose synthesis needed 25.3% SLVT and whose layout kept 18.4%, over the 15.7%
target. The logic's 0.96 mW less went mostly to the registers that carry the late carries and to
repair, and the change is not in the repository.

The top's own registers' skew
-----------------------------

``make clock-tree-report`` (``verify/clock_tree/``) reads a level's final netlist with sign-off's SS
extraction and gives each register's clock arrival (midway between early and late) by leaf driver
and clock gate. Over the top's own 10,669 registers:

=======  ===================  ======  =============================================================
build    span (ps)            skew    earliest and latest groups
=======  ===================  ======  =============================================================
1.2      448.23 to 482.79     34.56   four stream input gates moved up the tree (-23.6 ps from the
                                      mean); 31 registers two buffer levels under their gate
1.2.1    429.05 to 480.69     51.64   two ``u_mono_input`` gates, 42 flops at 429.05 (-29.3 ps);
                                      25 feeder and collector banks (737 registers) two levels
                                      under their gates, up to +20.1 ps
1.3      406.99 to 465.26     58.27   two ``u_color_input`` gates, 42 flops at 407.0 (-32.5 ps);
                                      a line buffer's gated clock at +25.7 ps
=======  ===================  ======  =============================================================

About a third of 1.2.1's rise is at the early end and two thirds at the late end. The early end is
the stream input gates that ``flow/nlm_top/port_clock.tcl`` moves one level up the tree, so that the
stream inputs' registers are clocked early and need less hold delay; the script allows a move that
leaves a gate at most 30 ps ahead on placement's estimates, while after routing the moved gates are the
earliest registers of the level, 29 to 33 ps before the mean. The late end in 1.2.1 is the banks that the tree builder split into two
buffer levels under their gate, which 1.2.1's placement spread wider than 1.2's. Two settings of the
tree builder were tried in flow runs on 1.2.1's placement (figures from the report on the flow's
extraction) and did not restore the skew: ``-max_skew 40`` left the tree as it was (the builder sees its own skew as
23.8 ps), and a sink clustering diameter of 120 um cut the two-level registers from 737 to 292 but
left the skew at 54.05 ps. In 1.3 the tree's mean arrival fell by 18.9 ps (458.38 to 439.54 ps) with
the new placement, the early gates moved with it and the late end is a line buffer. The skew stays
inside sign-off's clock checks, and the paths that it touches are timed: the flat timing's worst
setup is +14.30 ps inside a tile and its worst hold +6.37 ps at FF. Restoring it would take the
move's check on routed arrivals and banks kept under one leaf; neither was built.

The scan chains' first hops
---------------------------

The first hop of each top chain runs from a ``scan_in`` port, whose data count from the mean clock
arrival, to the chain's first flop, and the timer gives that path no credit for the clock path that
it shares with the flop, so its hold check sets the port's early arrival against the flop's late
clock. Each chain now starts at the flop with the earliest clock within 100 um of its port, taken
from any chain of the same clock, which gets the old first flop in exchange
(``flow/common/scan_order.tcl``, at the top only, where ``SCAN_FIRST_NEAR_PORT`` is set). On release
1.2.1's placement and tree this gave 67 first-hop hold buffers in place of 91 (834 in all) and 8.6 ps
less setup slack in the flow; in the release build the clock tree report counts 48 of 692 (1.2.1: 91
of 853). The rest pay for the 5% variation on about 450 ps of latency, since the earliest flop near a
port is clocked only 6 to 10 ps before the old one. The tile keeps its chains, which have 8
first-hop hold buffers, since its layout carries the signed-off figures of release 1.2.1.

The register port's timing
--------------------------

The own check ``reg_port_timing`` (``make check-reg_port_timing``, ``verify/reg_port_timing/``)
simulates the register port with the register block behind it, with transport delays on the
request's wire into the ``clk`` synchronizer and on the acknowledge's wire into the ``reg_clk`` one,
at the 350 ps bound that the constraints set. Each access moves ``clk``'s phase against ``reg_clk``,
over every phase in 1 ps steps for a read and for a write (1,666 accesses). It passed in the release
build: every ``reg_ack`` rose at the 5th ``reg_clk`` edge and fell at the 2nd edge after ``reg_req``
fell, with the right data. Its bad input, 420 ps on each wire, fails with 12 accesses at the 6th edge
(phases 415 to 420 ps); 417 ps on each passes and 417 plus 418 fails, which matches the 835 ps that
the specification allows the two wires together. This replaces the simulation outside the repository
that release 1.2.1 relied on.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran on the release build, the tile
first and then the top::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and give the whole run's slacks and power (tile +14.1 and +8.2 ps,
18.629 mW; top +46.1 and +5.9 ps, 211.44 mW). The tile's run took 6 minutes, beside the flat power run and the top's first start; the top's
last start took 24 minutes alone.

The record check held each run's figures to ``runs/signoff.csv`` as the release build's ``--record``
wrote it. The top's run was started three times. The first stopped when the machine's disk filled
(its bench runs printed no verdict), the second was killed by the system for memory after 6 minutes
beside the flat power run, the drop runs on the first workload and the second DRC draw, and the third
ran alone from an empty folder.

CI and the bad inputs
---------------------

``.ci/run`` passed in a clean clone of a77ff56 with an empty HOME in 786 s (``ci 786.32 s``,
``exit 0``), with the tile bench's nine runs in its function checks, beside the second DRC draw. It
passed again, alone, in a clean clone of d1b118d, the commit that adds this record's documents (657
s).

The own checks' bad inputs that this release added ran once each when they were added: the flat power run's ``tile_random_run``
case failed on 15 port figures and on power, the register port timing's ``wires_420ps`` failed with
12 accesses at the 6th edge, the clock tree report's four cases failed for their reasons (``make
clock-tree-cases`` on release 1.2.1's build), and ``make ir-spots-cases`` failed its one case as it
must.

DRC windows
-----------

The release build's draw (seed 0) checked 36 of the tile's 70 windows and 314 of the top's 1,566, and
found nothing beyond the stock rules. Since the top's straps over the tiles are new, the top's deck ran
once more with ``--seed 1`` on the same build (``signoff run signoff/nlm_top.toml --only drc --seed
1``, 53 minutes): it passed on another draw of 314 windows and found nothing
beyond the stock rules. The windows that neither draw reached were not checked.

Not checked
-----------

- ``make mutant-proofs`` did not run again: the RTL is release 1.2.1's, where it passed.
- The ECO stage's planted case (``make eco-case``) did not run again: the tile's routed database and
  the stage are release 1.2.1's.
- Release 1.1's drop on the new workload, and the top's models' period and tree arcs on sign-off's
  extraction, were not run.
- The tile's power on the workload run is the simulated traffic of one frame of the top bench's
  image; no real camera frame was run.
- The grid variants that led to the 2.7 um straps were compared outside the project, and only the
  chosen grid has sign-off figures.
