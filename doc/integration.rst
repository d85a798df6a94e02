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

Sign-off status: both levels are signed off at W = 9 from one clean build
(SIGNOFF PASS for the tile and then for the top, run record "First full pass of
both levels").


Clocks
======

=========  ==========  ===========  ======================================
clock      func        shift        note
=========  ==========  ===========  ======================================
clk        941 ps      10 ns        streams, compute
reg_clk    5.0 ns      10 ns        register port, asynchronous to clk
=========  ==========  ===========  ======================================

Both clocks enter on the west edge. The SoC may run them from unrelated sources,
because the block carries its only crossing (the register handshake) through
its own synchronizers. The mean insertion delay from each clock pin to the
block's port registers is 486 ps (``clk``) and 98 ps (``reg_clk``) at SS, and
278 ps and 56 ps at FF (run record "First full pass of both levels"), and the
port budgets below count from that mean arrival.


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
places every pin from these rules and the macro positions, and the exact
positions are in the top's LEF.

The tile's ports all sit on its south edge in the strip bus's bit order, written
by flow/nlm_tile/pin_order.py into flow/nlm_tile/pin_order.txt from the default
of ``WINDOW_COLUMNS``. This matters only to the top's layout.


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
block power       129.2 mW at TT on the sustained workload, run record "First full pass of both levels"
IR drop, top      1.07% (VDD), 1.04% (VSS), same run
IR drop, tile     0.28% (VDD), 0.23% (VSS), run record "First sign-off of the tile"
================  ==========================================

The line buffers have a typical timing and power view only, so every figure that
rests on them is an estimate.


Hand-off views
==============

``make views`` builds every view from a clean checkout (``tile-views`` for the
tile, ``top-views`` for the top), and ``make signoff`` runs sign-off on both
levels, tile first, then writes the top's views and runs the project's own
checks. Each level's views are written under ``build/<level>/``.

==========  ================================  ================================
view        tile                              top
==========  ================================  ================================
GDS         ``nlm_tile/final/nlm_tile.gds``   ``nlm_top/final/nlm_top.gds``
LEF         ``nlm_tile/views/nlm_tile.lef``   ``nlm_top/views/nlm_top.lef``
Liberty     ``nlm_tile/views/nlm_tile_SS``,   ``nlm_top/views/nlm_top_SS``,
            ``_TT`` and ``_FF.lib``           ``_TT`` and ``_FF.lib``
netlist     ``nlm_tile/views/nlm_tile.v``     ``nlm_top/views/nlm_top.v``
SPEF        ``nlm_tile/views/nlm_tile.spef``  ``nlm_top/views/nlm_top.spef``
SDC         ``nlm_tile/views/``               ``nlm_top/views/``
            ``nlm_tile_views.sdc``            ``nlm_top_views.sdc``
DEF         ``nlm_tile/final/nlm_tile.def``   ``nlm_top/final/nlm_top.def``
==========  ================================  ================================

Paths are under ``build/``. The netlists and SPEF are the final ones of the
layout flow, and the synthesized netlists are ``build/<level>/synth/<level>.v``.
Each timing view is written in a session with one corner loaded, from the
constraints without ``set_driving_cell``, so that the fast view carries the fast
clock-to-output and no driver is counted twice. The tile's LEF allows the
mirror about the x axis (``SYMMETRY X``) that the top uses for its south row.
The top's views time the line buffers on their typical view at every corner,
so their figures are estimates. The flat timing across the hierarchy, with
every tile's accumulator loops at both corners, is the project's own check
``flat_timing``, described in the own checks' README under ``verify/``.
