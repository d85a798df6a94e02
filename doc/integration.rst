==============================
Savanna-NLM integration notes
==============================

Savanna-NLM is delivered as one hardened block, ``nlm_top``, which contains
eight hardened ``nlm_tile`` instances and 24 ``fakeram_256x64`` line buffers,
with a window of nine columns (``WINDOW_COLUMNS`` at its default).
The SoC instantiates it once, between the ISP's color and mono luma streams, the
stereo engine's disparity stream and the ISP stage that takes the denoised luma.
Its ports and registers are specified in the Savanna-NLM ports and registers
document.

Sign-off status: both levels are signed off at W = 9 and ``clk`` at 833 ps
from one clean build of commit a77ff56, release 1.3 (SIGNOFF PASS for the
tile and then for the top, with the power goals on the block's own workload;
run record "Release 1.3"). Figures below come from it unless they name another
run. Releases 1.2.1 (commit e6a9a2f), 1.2 (commit 1151803), 1.1 (commit
bd12e5d, 833 ps) and 1.0 (commit 564af77, 941 ps) stay buildable.


Clocks
======

=========  ==========  ===========  ======================================
clock      func        shift        note
=========  ==========  ===========  ======================================
clk        833 ps      10 ns        streams, compute
reg_clk    5.0 ns      10 ns        register port, asynchronous to clk
=========  ==========  ===========  ======================================

Both clocks enter on the west edge. The SoC may run them from unrelated sources,
because the block carries its only crossing (the register handshake) through
its own synchronizers. ``clk`` drives one tree at the top, which ends at the
top's own registers, the line buffers and each tile's ``clk`` pin, and each
tile continues it with a tree of its own. ``reg_clk`` clocks the 80 registers
of the register port alone.

The table gives the insertion delay (latency from the clock pin to a
register's clock pin, midway between the early and late analysis) and the
skew over every register of the block in func mode, from the flat timing of
the top with its eight tiles on sign-off's extraction. Clock gates and line
buffers are left out of the counts.

===========  ======  ==============  ======  =========================  =========
clock        corner  registers       count   min / mean / max (ps)      skew (ps)
===========  ======  ==============  ======  =========================  =========
``clk``      SS      every register  33,725  409.5 / 444.6 / 464.2      54.6
``clk``      SS      the top's own   10,669  409.5 / 441.8 / 452.6      43.1
``clk``      SS      each tile's     2,882   427.3 to 464.2 over all 8  14.1
``reg_clk``  SS      every register  80      68.3 / 74.5 / 75.5         7.2
``clk``      FF      every register  33,725  245.0 / 265.2 / 285.5      40.5
``clk``      FF      the top's own   10,669  245.0 / 257.5 / 274.4      29.4
``clk``      FF      each tile's     2,882   251.3 to 285.5 over all 8  12.0
``reg_clk``  FF      every register  80      36.2 / 40.9 / 42.3         6.2
===========  ======  ==============  ======  =========================  =========

Under the 5% variation the earliest and latest arrivals of ``clk`` are 378.2
and 498.0 ps at SS, and 226.9 and 305.5 ps at FF. The tile's ``clk`` pins see
the clock 264.4 to 324.5 ps after the block's pin at SS and 152.3 to 195.6 ps
at FF (the earliest early and latest late arrival), with a slew of 41 to 47 ps
at SS. The tile's timing view states the latency from its pin to its registers
as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, 140
and 165 ps at SS (87 and 104 ps at FF) at those slews, without variation. Times
0.95 and 1.05 they come within 0.77 ps of the flat latency.

The top's own registers span 43.1 ps at SS. Their earliest are the 42 stream
input registers behind two of ``u_color_input``'s clock gates, which the flow
clocks one level up the tree so that they need less hold delay; the
specification allows them a lead of at most 40 ps, and they lead the mean by
32.5 ps. Without the stream input registers the top's own span 24.2 ps
(``make clock-tree-report`` on sign-off's extraction, run record "Release
1.4"). ``reg_clk``'s 80 registers span 7.2 ps, since the register port's three
gates on ``reg_clk`` sit ahead of its tree. The tiles' registers are clocked 4.0
ps after the top's own on average at SS and 11.3 ps after them at FF. The paths
across the tile edges keep their margin: the worst setup is a data input of
``u_tile1`` with 86.4 ps left at SS, and the worst hold a data input of
``u_tile3`` with 36.1 ps left at FF (36.3 ps for a scan link out of
``u_tile6``). The tiles' inputs are constrained with a minimum delay of 13 ps
from the mean clock arrival (their earliest arrival in the flat timing of
release 1.1, 23.3 ps, less 10 ps), which the flat timing above meets.

The port budgets below count from the mean arrival at the top's own port
registers. The flat timing gives 441.8 ps (``clk``) and 74.5 ps (``reg_clk``)
at SS over all the top's own registers. These figures come from the flat
timing of the release build of release 1.4 (own check ``flat_timing``).


Resets
======

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
asynchronously and independently. Each is synchronized inside the block, and
every register behind them resets synchronously, so both clocks must run during
any reset.

===========================  ====================================================
reset                        minimum length at the pin
===========================  ====================================================
``rst_n`` alone              3 ``clk`` cycles
``reg_rst_n`` alone          4 ``reg_clk`` cycles (20 ns)
power-up, or both together   both low together for at least 20 ns, with
                             ``rst_n`` rising no earlier than 20 ns after
                             ``reg_rst_n`` falls
===========================  ====================================================

At power-up both resets must be asserted, because the register handshake's
``clk`` side becomes known only through the ``reg_clk`` reset. The derivation
is in the Savanna-NLM specification, section Reset lengths, and what each reset
does alone in its section Resets. After ``rst_n`` the configuration is back at
its defaults, so software must write it again. The streams may go on through
``rst_n`` and while software writes the configuration, and frames that begin
before COMMIT run on the configuration that is active then. A frame that had
begun on any stream before the reset may be lost. When each stream goes on
with the frame that it was sending, or begins a frame with its first beat after
the reset, every frame whose first beats on all streams come after the reset
comes out exact (Savanna-NLM ports and registers document, section Streams,
which also gives what follows otherwise and what streams that are already
running at power-up need). ``scan_mode`` must be 0 in operation,
because it makes both resets follow their pins directly.


Port budgets
============

Budgets are the external delay the block allows in each ``clk`` or ``reg_clk``
period, against the mean clock arrival at its port registers. Every port is
timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

===========================  =========  ==========  ==========
ports                        mode       input       output
===========================  =========  ==========  ==========
``color_*``                  func       376 ps      376 ps
``mono_*``                   func       424 ps      424 ps
``disp_*``                   func       471 ps      471 ps
``luma_*``                   func       376 ps      376 ps
``reg_*``                    func       2.0 ns      2.0 ns
clock, reset and test ports  func       470 ps      470 ps
every port                   shift      2.5 ns      2.5 ns
===========================  =========  ==========  ==========

Minimum delays are 0 on every port. Every stream port is registered at the edge,
so no path runs through the block from one port to another.


Pin orders
==========

Every stream port sits on the south edge, in the order of the ISP neighbours
from west to east: color, disparity, luma, mono. Color enters under the color
line buffers, mono under the mono buffers, and disparity and luma share the
channel in the middle of the south tile row. Within an input stream the order
from west to east is ``tdata[0]`` to the top bit, then ``tuser``, ``tlast``,
``tvalid`` and ``tready``. The luma stream runs the other way round,
``tready``, ``tvalid``, ``tlast``, ``tuser``, then ``tdata[0]`` upward.

On the west edge, the register port sits above the color buffers, from north to
south ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``, ``reg_ack``, ``reg_rdata``, then ``scan_in[15]`` and
``scan_out[15]`` (the chain of the ``reg_clk`` domain). Below the color buffers
come ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` and the pairs ``scan_in[k]``,
``scan_out[k]`` for k = 0 to 14. The placement script flow/nlm_top/pins.tcl
places every pin from these rules and the macro positions. The package's
``nlm_top_pins.txt`` gives every pin with its edge, layer and centre, read from
the final DEF (the streams on M5 at the south edge, 144 nm apart within a
stream, color from x = 8.1 um), and the LEF carries the same shapes.

The tile's ports all sit on its south edge in the strip bus's bit order, written
by flow/nlm_tile/pin_order.py into flow/nlm_tile/pin_order.txt from the default
of ``WINDOW_COLUMNS``, and the package holds it as ``nlm_tile_pin_order.txt``.
This matters only to the top's layout.


Power
=====

The block has one supply rail pair (VDD, VSS). Its grid ends in straps on M9,
and the SoC feeds it from bumps over those straps: one 16 um pad per rail every
50 um, over the whole die. The pad positions used in sign-off are the feed
points of signoff/nlm_top_power.toml, which flow/nlm_top/bumps.py writes from
the final DEF, and each pad must land on M9 straps of its own rail.

The static IR drop limit of 3% per rail is shared as 2.0% in the top and 1.0% in
each tile. Sign-off counts each line buffer at its Liberty power plus 1.0 mW.

For the SoC's power budget, take the block at its own workload: 200.66 mW at TT
and 833 ps. That workload is the top testbench's sustained one
(``+test=workload``): a frame of 1,456 by 4 output rows of a smooth image
surface with noise (offset 197, slopes 5 and 2, noise amplitude 21), color,
mono and disparity streams with no stall, so that a strip enters each tile in
99% of the cycles and the tiles are never held. The strip data toggle 0.43
times per bit and cycle, and the block delivers 686 Mpixel/s. Sign-off counts
each tile at its power on the tile testbench's run that carries this traffic,
which lies within a tenth of a tile's port activity in the top and within 5%
of its flat power there (run record "Release 1.4").

================  ==========================================
figure            value
================  ==========================================
block power       200.66 mW at TT on the sustained workload at 833 ps (goal at most 208.9 mW; release 1.3: 211.44 mW; release 1.1: 237.43 mW)
tile power        17.234 mW at TT on the tile testbench's workload run (goal at most 17.62 mW; release 1.3: 18.629 mW; release 1.1: 20.735 mW)
leakage, block    3.497 mW at TT, 5.911 mW at SS (100 C), tiles included (1.3: 3.488 and 5.876 mW)
leakage, tile     0.0491 mW at TT, 0.3359 mW at SS (1.3: 0.0479 and 0.3318 mW)
IR drop, top      1.28% (VDD), 1.46% (VSS) at that power, worst at the tiles
IR drop, tile     0.33% at that power
================  ==========================================

The power figures are sign-off's (TT), with glitch power left out, since the
workload runs without cell delays; the leakage at SS is the project's own run
of the final netlists at SS with sign-off's activity (``make power-report``).
Glitch power matters more from release 1.4, whose tile adds more 3:2 levels and
the carry-propagate add behind one register, so real silicon will draw more in
the distance logic than these figures say; by how much was not estimated. By
class, at TT (mW):

==========================  ========  ==============
class                       tile      top's own cells
==========================  ========  ==============
flops                       6.232     4.978
logic                       7.959     3.035
clock tree                  1.601     3.544
clock gates                 0.252     0.451
repair buffers              0.534     7.723
hold buffers                0.266     0.146
port buffers                0.390     0.031
level's own cells           17.234    19.908
line buffers (Liberty)      -         18.882
line buffers (1.0 mW each)  -         24.000
eight tiles                 -         137.872
==========================  ========  ==============

Real frames can differ from this workload in two ways. Almost all of the
tiles' power follows the strips' data activity and the share of cycles with a
strip: a noisier or sharper image toggles more bits than 0.43 per cycle and
draws more, a flat one less, and frames with stalls, blanking or held tiles
draw less per second. The tile testbench's first run, which holds a tile in
62% of its cycles and toggles its strip bits 0.13 times per cycle, draws 5.886
mW per tile and 109.74 mW for the block (release 1.2.1's sign-off), which
shows how much idle-heavy traffic saves. No frame of a real camera was run.

The line buffers have a typical timing and power view only, so every figure that
rests on them is an estimate.


Scan
====

Scan is full muxed-D. Layout swaps every flop for an ASAP7 SDFH scan flop,
which has only QN, so a chain inverts at each flop, and it stitches the chains
by location. Every clock gate takes ``scan_en`` on its SE pin, so shift passes
every clock.

==================  ==========================================================
port                use
==================  ==========================================================
``scan_en``         1 to shift, 0 to capture and in operation
``scan_mode``       1 in every test mode, where both synchronized resets
                    follow their pins, and 0 in operation
``scan_in[15:0]``   chain inputs, sampled on ``clk`` (chain 15 on ``reg_clk``)
``scan_out[15:0]``  chain outputs
==================  ==========================================================

The top has 16 chains. Chains 0 to 14 run on ``clk`` and hold 2,504 to 2,579
flops each, the top's own flops and the 32 chains of the eight tiles (four of
858 or 859 flops per tile) shared out among them. Chain 15 holds the 80 flops
of the ``reg_clk`` domain alone, so no chain mixes clocks, and none holds a
lockup latch. Chains 0, 5, 10, 11, 12, 13 and 14 come out inverted, since
every flop inverts and their count of flops is odd. A full load takes 2,579 shift cycles. Shift runs
both clocks at 100 MHz (10 ns), with every port budgeted at 2.5 ns, and is
signed off in mode ``shift``. The own check ``scan_shift`` shifts a pattern
through every chain of the final netlists with the resets released and held
low.


Hand-off package
================

``make handoff`` gathers the package from the last build, and ``make signoff``
ends with it. It lays nothing out again and fails, naming the file, if an
input is missing. Everything lies under ``build/handoff/``:

===================================  ========================================================
file                                 contents
===================================  ========================================================
``manifest.txt``                     commit, build, both sign-off verdicts, the own checks'
                                     results, and the size and SHA-256 of every file
                                     (``sha256sum -c`` reads them)
``<level>/<level>.gds``              final layout, the top's with the tile inside
``<level>/<level>.def``              final placed and routed design
``<level>/<level>.lef``              abstract with pins and obstructions
``<level>/<level>_func_SS.lib``,     timing models in mode func at SS (0.63 V, 100 C),
``_func_TT.lib``, ``_func_FF.lib``   TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``<level>/<level>_shift_SS.lib``,    timing models in mode shift at the same corners
``_shift_TT.lib``,
``_shift_FF.lib``
``<level>/<level>.v``                final netlist of the layout
``<level>/<level>.spef``             parasitics of the final layout
``<level>/<level>_func.sdc``,        constraints of each mode, written by the timer on the
``_shift.sdc``                       final netlist, self-contained
``nlm_tile/nlm_tile_pin_order.txt``  tile ports west to east along its south edge
``nlm_top/nlm_top_pins.txt``         every top pin with its direction, edge, layer and centre
``nlm_top/nlm_top_flat_timing.rpt``  flat timing across the hierarchy
===================================  ========================================================

The manifest refuses a package file that differs from what sign-off judged,
and a build whose sources differ from the checkout. The own check ``views``
reads each LEF and Liberty back alone and holds its pins, directions and bus
widths to the final netlist's ports.

The constraints files carry the clocks with their latency to the port
registers as ``-reference_pin`` of the port delays, the driving cells and
loads, the 5% variation and the line buffers' 10% derate, the mode's case
analysis, and the bounded crossings of the register port. Times are in ps and
capacitances in fF.


Sign-off variation and uncertainty
==================================

Both levels were signed off in both modes, at SS, TT and FF, with the
variation and uncertainty below. The timing models hold none of the variation,
so the SoC applies its own once, over the block's models as over its own logic.

==========================  =====================  ==========================================
item                        value                  applies to
==========================  =====================  ==========================================
on-chip variation           0.95 early, 1.05 late  cell and net delays, both levels
line buffers' derate        0.90 early, 1.10 late  cell delays of ``fakeram_256x64``, whose
                                                   view is typical only
setup uncertainty           28 ps                  ``clk`` and ``reg_clk``, both modes
hold uncertainty            8 ps                   ``clk`` and ``reg_clk``, both modes
==========================  =====================  ==========================================

The setup uncertainty is in the models' minimum period only (28 ps of it) and
in no arc. A SoC that derates cell delays reaches the models' clock-to-output
and clock tree arcs, but not their setup and hold checks, which carry the paths
from each input to its registers without variation. The block's own sign-off
timed those paths with the 5% against the port budgets of section Port
budgets. With the 5% inside, as in the models of release 1.0, the tile's hold
checks were up to 22 ps larger at SS and the top's up to 43 ps (run record
"Timing models per mode").


Timing models
=============

Each model is one extracted cell per level, mode and corner, six a level: func
and shift at SS, TT and FF. Each is written in a session of its own with one
corner loaded, from the level's own constraints in that mode without the
``set_driving_cell`` and ``set_timing_derate`` lines, so that no port driver
is counted twice and no variation sits inside an arc. The period is whatever
the constraints give when the models are built. The parasitics are the flow's
extraction of the final layout, which the package delivers as
``<level>.spef``.

=====  ======  ============================  ====================================
level  corner  ``clk`` minimum period (ps)   ``clk`` tree, min / max at 5 ps slew
                                             (ps)
=====  ======  ============================  ====================================
tile   SS      786.1 (release 1.3: 778.5)    133.6 / 158.4 (126.8 / 163.5)
tile   TT      570.8 (567.1)                 102.3 / 119.7 (96.9 / 125.2)
tile   FF      460.2 (458.7)                 84.2 / 100.9 (80.2 / 106.0)
top    SS      751.2 (734.5)                 365.0 / 442.5 (371.8 / 448.1)
top    TT      527.4 (531.4)                 275.2 / 335.5 (279.9 / 341.9)
top    FF      455.4 (465.1)                 223.1 / 276.7 (223.1 / 282.6)
=====  ======  ============================  ====================================

These are the func models of the hand-off package of release 1.4's release
build, from the flow's extraction, read from the Liberty files with a short
script outside the repository; release 1.3's figures in parentheses are read
the same way from its release build's package. The minimum period includes the
28 ps of setup uncertainty. The top's counts only its own paths, with the
tiles as the package's models. Release 1.4's models were not written again
from sign-off's extraction. In release 1.2.1 those gave the tile a period 1.8
to 5.7 ps shorter than the flow's, with tree arcs within 0.5 ps, and the top a
period 7.4 and 3.5 ps shorter at SS and TT and 1.9 ps longer at FF, with tree
arcs 1.4 to 5.7 ps later.

The models hold the boundary only:

- setup and hold checks against the rising clock at every data input (697 at
  the tile, 158 at the top);
- clock-to-output arcs at every output (15 and 95);
- the clock tree's minimum and maximum path from each clock pin, minimum
  pulse width and minimum period;
- pin capacitances, the slew and load limits, area, and the VDD and VSS
  supply pins.

They leave out power, crosstalk and paths inside the block, except as the
minimum period. No path runs from port to port.

Both modes hold ``scan_en``, and at the top ``scan_mode``, by case analysis (0
in func, 1 in shift), so neither model has an arc at those pins. The SoC holds
them in the same way in each mode. Every other pin has its arcs in both modes.
The scan flops' checks on their scan input carry no condition on the scan
enable, so the func models keep the ``scan_in`` checks and the ``scan_out``
arcs, and the shift models keep the checks of the functional inputs. The
tile's func and shift models of release 1.0 differed by at most 0.22 ps in any
table. The top's differ at the reset pins, because ``scan_mode`` at 1 makes
both resets follow their pins: in the release 1.0 models the setup check of
``rst_n`` was 221.6 ps at SS in shift and -369.6 ps in func, the latter to the
first stage of its synchronizer alone. In func the
block's own constraints give each reset pin a bound of one period beyond its
budget and no hold check, which the model can't hold: the SoC may time the
reset pins as asynchronous in the same way.

The top's layout flow and its sign-off read the tile's func models, one a
corner. Sign-off times func and shift with one Liberty a corner, and since
both modes hold ``scan_en``, the func model gives every arc that the top times
in either mode, the tiles' scan ports included. The top's layout flow leaves
``scan_en`` free and so no longer times it into the tiles, where the release
1.0 model had a check of 1,474 ps at SS at the top. Sign-off never timed it,
since both modes hold it.

The line buffers have a typical view only, which the top's models use at every
corner, now without the 10% derate. No port arc of the top passes a line buffer
(a search at SS found no path from an input to a line buffer or from one to an
output), so the line buffers enter only the top's minimum period, which is then
an estimate.

The top's models time the tiles by the tile's own models. The flat timing
report in the package times the block flat instead.

Models against their netlists
-----------------------------

The own check ``models`` (``make check-models``) times each level's model and
its final netlist from the package on the package's SPEF, under the same
constraints, in both modes at SS and FF. It compares the worst setup and hold
slack of every port, and of each port group, between the two. The groups are
``color_``, ``mono_``, ``disp_``, ``luma_``, ``reg_``, scan and reset at the top,
and ``strip_``, ``hold``, ``cfg_``, ``result_``, scan and reset at the tile.

The constraints are the level's own in that mode, with the driving cells and
loads, read before the clock tree counts, so that the port budgets count from
the clock edge at the block's clock pin: the model has no registers to take a
mean arrival over. The variation is left out, as it is from the models, and so
are the exceptions that name objects inside the block (the register port's
crossings and the reset bounds), which the model can't hold. The slacks are
therefore not sign-off's. An input's hold slack is negative by about the
clock's insertion delay, since the external launch counts from the clock pin.

The check fails where any port or group differs by more than 5.0 ps. That
tolerance comes from what the model cannot hold, in three terms:

- The clock tree is one latency. The model holds it as a table of the clock
  pin's slew behind that pin's capacitance, where the netlist sees the clock
  net's resistance, and its registers are clocked 1 to 2 ps late. Every input
  then differs by that offset one way and every output the other way.
- The tables are read between their points. For the outputs, the error of
  reading an 8-point table of slew and load between its points is bounded by
  h\ :sup:`2`/8 times the table's second difference, at the slew of the
  ``BUFx4`` driver into a pin (10 to 15 ps) and the 5 fF load. The bound is
  largest on the top's ``tready`` and ``luma_tvalid`` outputs.
- Each port net is lumped into its pin's capacitance, which moves each input's
  figure about the offset.

The offset is the median difference over all inputs, and the input term the
largest departure from it, each the larger of both extractions and both
corners, on the release 1.0 layouts. The bound is computed at SS, where it is larger (0.3 and 0.9 ps at
FF).

=============================================  =========  ========
term (ps)                                      tile       top
=============================================  =========  ========
clock tree as one latency, offset              1.4        1.8
table interpolation, outputs                   0.9        1.9
port nets lumped, inputs                       1.0        2.4
an output: offset and interpolation            2.3        3.7
an input: offset and port net                  2.4        4.2
=============================================  =========  ========

The tolerance is the largest of these, the top's 4.2 ps, rounded up to 5.0 ps.

On the release 1.3 layouts the largest difference at any port is 0.52 ps at
the tile (``scan_in[3]``, input setup) and 3.34 ps at the top
(``luma_tdata[32]``, output setup at SS), on the package's extraction
(release 1.2.1: 0.52 and 4.11 ps).
A model whose ``luma_`` tables are 5% too large fails at every ``luma_``
output by up to 40 ps at SS and 22 ps at FF, and at ``luma_tready`` by 7 to
17 ps (run record "Timing models per mode"). An error of one arc under 5 ps
passes.


Flat timing across the hierarchy
================================

``nlm_top/nlm_top_flat_timing.rpt`` times the top flat with its eight tiles,
each from the tile's final netlist and sign-off's extraction read under its
instance path, in both modes at SS and FF. It gives each tile's accumulator
loops (the 25-bit and 15-bit running sums), the worst paths of each clock, the
clock latencies of the section Clocks, the paths across the tile edges, and
the same figures on the flow's extraction for comparison.

=============================  ==============  =============
figure (func mode)             setup at SS     hold at FF
=============================  ==============  =============
whole block                    +14.3 ps        +6.4 ps
25-bit loop, every tile        +23.8 ps        +42.1 ps
15-bit loop, every tile        +51.4 ps        +32.9 ps
data paths across tile edges   +121.3 ps       +19.4 ps
=============================  ==============  =============

The block's worst setup path lies inside a tile, and its worst hold is the
first hop of a top scan chain (``scan_in[14]`` into ``u_color_writer``), which
in func mode is a data path of the flop's scan input. On the flow's extraction
the block's worst setup is 6.9 ps lower (7.4 ps). The tile alone at its own sign-off has 14.1 ps of setup at
SS. The 25-bit loop keeps less setup than in release 1.1 (+38.2 ps) and the
15-bit loop less (+66.7 ps), since the threshold recovery of the tile's ECO
gives slack above its margin back.


Estimates
=========

The line buffers' view is typical-only. These figures rest on it and are
estimates: the block's power, the static IR drop of the top, the top's timing
of the paths into and out of the line buffers (derated by 10% at every
corner) and the top's minimum period in its models.
