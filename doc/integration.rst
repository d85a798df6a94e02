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
from one clean build of commit bd12e5d (SIGNOFF PASS for the tile and then for
the top), and release 1.1 is that build (run record "Release 1.1"). Figures
below come from it unless they name another run. Release 1.0 (commit 564af77,
941 ps) stays buildable.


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
``clk``      SS      every register  38,107  427.6 / 456.8 / 486.5      58.8
``clk``      SS      the top's own   10,627  427.6 / 447.9 / 482.6      54.9
``clk``      SS      each tile's     3,435   438.1 to 486.5 over all 8  24.1
``reg_clk``  SS      every register  80      96.8 / 97.8 / 98.5         1.7
``clk``      FF      every register  38,107  235.1 / 271.6 / 304.3      69.2
``clk``      FF      the top's own   10,627  235.1 / 252.9 / 284.6      49.6
``clk``      FF      each tile's     3,435   262.9 to 304.3 over all 8  17.5
``reg_clk``  FF      every register  80      54.3 / 54.9 / 55.4         1.1
===========  ======  ==============  ======  =========================  =========

Under the 5% variation the earliest and latest arrivals of ``clk`` are 396.9
and 521.9 ps at SS, and 218.8 and 325.9 ps at FF. The tile's ``clk`` pins see
the clock 305.1 to 329.3 ps after the block's pin at SS and 177.4 to 201.2 ps
at FF (the mean of early and late), with a slew of 26 to 41 ps at SS. The
tile's timing view states the latency from its pin to its registers as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``, 129 to 132
and 163 to 165 ps at SS (83 to 85 and 106 to 107 ps at FF) at those slews,
without variation. Times 0.95 and 1.05 they come within 0.8 ps of the flat
latency.

The tiles' registers are clocked 12.3 ps (SS) and 25.9 ps (FF) after the top's
own on average. The paths across the tile edges keep their margin: the worst
setup is a data input of ``u_tile4`` with 77.6 ps left at SS, and the worst
hold a scan link out of ``u_tile2`` with 33.4 ps left at FF (39.1 ps for a data
path). The scan link out of ``u_tile7`` is captured 26.1 ps earlier than it is
launched at SS and keeps 171.7 ps of setup. The mean arrivals at the eight
tiles' pins spread over 24.2 ps at SS and 23.9 ps at FF.

The port budgets below count from the mean arrival at the top's own port
registers. The flat timing gives 447.9 ps (``clk``) and 97.8 ps (``reg_clk``)
at SS over the top's own registers, and sign-off reports 448.0 and 97.9 ps.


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
does alone in its section Resets. After ``rst_n`` the configuration is back at its defaults, so software
must write it again. ``scan_mode`` must be 0 in operation, because it makes both
resets follow their pins directly.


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

================  ==========================================
figure            value
================  ==========================================
block power       143.4 mW at TT on the sustained workload at 833 ps, run record "Release 1.1"
IR drop, top      1.23% (VDD), 1.23% (VSS), same run
IR drop, tile     0.26% (VDD), 0.27% (VSS), same run
================  ==========================================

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

The top has 16 chains. Chains 0 to 14 run on ``clk`` and hold 2,499 to 2,579
flops each, the top's own flops and the 32 chains of the eight tiles (four of
858 or 859 flops per tile) shared out among them. Chain 15 holds the 80 flops
of the ``reg_clk`` domain alone, so no chain mixes clocks, and none holds a
lockup latch. Chains 1, 3, 4, 6, 8, 9, 12, 13 and 14 come out inverted, since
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

=====  ======  ======================  ========================================
level  corner  ``clk`` minimum period  ``clk`` tree, min / max at 5 ps slew (ps)
               (ps)
=====  ======  ======================  ========================================
tile   SS      778.8                   125.2 / 158.5
tile   TT      569.7                   97.8 / 123.1
tile   FF      461.8                   81.4 / 104.0
top    SS      731.6                   389.9 / 464.8
top    TT      530.3                   281.7 / 357.0
top    FF      477.6                   218.8 / 294.4
=====  ======  ======================  ========================================

These are the func models of the release 1.1 layouts on the flow's extraction,
and the minimum period includes the 28 ps of setup uncertainty. The top's
counts only its own paths, with the tiles as their models. ``reg_clk``'s is
586.0 ps at SS in func. The same models were not written from sign-off's
extraction for release 1.1. On the release 1.0 layouts they differed from the
flow's by at most 9.5 ps in minimum period and 4.9 ps in the tree arcs (run
record "Timing models per mode").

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

On the release 1.1 layouts the largest difference at any port is 0.8 ps at the
tile (``strip_first``, input setup at SS) and 3.2 ps at the top
(``luma_tdata[5]``, output setup at SS), on the package's extraction.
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
whole block                    +15.5 ps        +5.7 ps
25-bit loop, every tile        +38.2 ps        +47.7 ps
15-bit loop, every tile        +66.7 ps        +32.7 ps
data paths across tile edges   +77.6 ps        +39.1 ps
=============================  ==============  =============

The block's worst setup path lies inside a tile (``u_tile5``), and its worst
hold path runs from ``scan_in[15]`` into the register port on ``reg_clk``. The
worst hold inside a tile is 9.0 ps at FF. On the flow's extraction the tiles'
worst setup is 6.3 ps lower (9.2 ps). The tile alone at its own sign-off has
8.5 ps of setup at SS, less than the flat timing gives it.


Estimates
=========

The line buffers' view is typical-only. These figures rest on it and are
estimates: the block's power, the static IR drop of the top, the top's timing
of the paths into and out of the line buffers (derated by 10% at every
corner) and the top's minimum period in its models.
