Crowding of the top's spine at W = 9
====================================

With the W = 9 tile and a 70 um spine the top still left 5,509 tracks over capacity at global
route, and placement added 18,611 buffers, 8,899 of them on the strip bus into the tiles. We
looked at the placed paths, the global route's congestion report and a picture of the estimated
congestion, then tried one change at a time on scratch copies of the flow, each run through
floorplan, placement, clock tree and global routing on four threads. Every run took the same
netlist, synthesized from ``rtl/top`` at commit 0d01a99 with the working copy's changes to
``nlm_row_control.sv`` and ``nlm_row_ring.sv`` (33,146 cells), and the W = 9 tile views.

Causes
------

The crowding sits on the horizontal layers in the middle third of the spine (x = 200 to 330 um),
and most of all where the strip bus turns into the tiles' port edges. Every strip bit feeds the
color-or-mono select in the middle of the spine from both ends of the die, and the 600 bits of
strip columns 4 to 15 then run to tiles on both sides of the middle, about 200 um each with five
tile pins. That load is set by the architecture. Three further causes were ours to mend:

- The layout tool's repair also buffers every net into or over a hardened block against crosstalk,
  which no limit of the specification asks for. At global route that added 27,273 buffers on
  26,141 nets (2.8% area), and the rebuffered nets took the spine's last free tracks. With these
  cures turned off in the tool layer, global route adds 40 to 60 buffers and the strip bus keeps
  about 4,800 buffers (4.8 per strip register bit) from placement on.
- In the layout flow the scan inputs were timed at 941 ps, although they take data only in shift
  at 10 ns. The chain hops from the east end of the die back to the scan ports on the west edge
  then failed setup at placement (``u_color_input.entry_q[2][9]/SI`` at -46 ps) and were repaired
  for speed. The layout constraints now bound paths into scan inputs by the same 7.5 ns as
  ``scan_en``; their hold checks stay, and sign-off's function and shift modes are unchanged.
- The spine had too few horizontal tracks. 80 um instead of 70 um cut the overflow to a fifth, and
  90 um gained little more.

The rest is held back capacity. The platform reserves 25% of every layer, while M5 to M7 carry
no cell pins in the spine and over the tiles. With 15% on those layers (25% stays on M2 to M4)
the last overflow fell to a few hundred tracks, all within the layers' raw capacity.

The ``cfg_`` broadcast to ``u_tile7`` (-60 ps at placement in the earlier 70 um layout) is no longer among the
worst placed paths. The worst placed paths now run through the mono row ring's count logic
(``u_row_control.u_mono_ring.base_q[1]`` to ``count_q[2]``, 20 cells, -159 ps before the tree),
which repair after the tree closes. A denser or sparser placement did not help.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - spine
     - change
     - buffers added at global route
     - WNS at global route
     - hold
     - overflow
     - logic cells
   * - base
     - 70 um
     - none
     - 27,273
     - +10.4 ps
     - +10.0 ps
     - 3,083 tracks
     - 78,736
   * - noise
     - 70 um
     - crosstalk cures off
     - 44
     - +64.4 ps
     - +10.2 ps
     - 1,741 tracks
     - 45,625
   * - si
     - 70 um
     - and scan-input bound
     - 112
     - +38.6 ps
     - +10.1 ps
     - 1,646 tracks
     - 44,806
   * - d45
     - 70 um
     - noise, density 0.45
     - 37
     - +55.3 ps
     - +11.1 ps
     - 2,845 tracks
     - 46,004
   * - d65
     - 70 um
     - si, density 0.65
     - 57
     - +47.7 ps
     - +10.2 ps
     - 1,993 tracks
     - 44,919
   * - spine80
     - 80 um
     - si
     - 38
     - +40.4 ps
     - +10.0 ps
     - 311 tracks
     - 45,341
   * - spine90
     - 90 um
     - si
     - 60
     - +25.7 ps
     - +7.5 ps
     - 275 tracks
     - 45,768

WNS and hold are the layout flow's own figures after repair at global route (slow corner for
setup, both corners for hold). Timing moved by up to 40 ps between runs that differ only in
placement, so the timing column ranks nothing. Hold repair added 1,800 to 3,000 buffers in each
run, most of them on scan hops between neighbouring flops.

A further scratch run (spine 80 um with 15% on M5 to M7) went through detailed routing with no
violations, but its routing-layer script had left out the signal layers, so 48 um of wire went
onto M8 and M9. The committed script sets the layers, and the committed flow's own run is in
the record of the first routed top.

Settings kept: crosstalk cures off (``tools/nlm_top_layout.tcl``), the scan-input bound in
``constraints/nlm_top.sdc``, ``SPINE_HEIGHT = 80`` and ``flow/nlm_top/fastroute.tcl``. The die
grows from 518.7 x 273.0 um to 537.6 x 283.0 um.

Strip bus and the RTL
---------------------

A copy of the strip register in each tile column would shorten each strip net from about 200 um
to one tile pair. It would take 4 x 700 = 2,800 flops in place of the 1,000 (1,800 more clock sinks and about
660 um2 of SDFHx1) to save most of the 4,776 repeaters (350 um2 in the first routed top), and it would add a
pipeline stage between the strip register and the tiles that ``hold`` would have to match. With
the repeater count at 4.8 per bit, no timing miss on the bus and no overflow left from it, we do
not ask for that change.

Not checked
-----------

None of the runs above went through detailed routing with the committed settings; the first
routed top has its own record. The congestion picture is the estimate from the placed cells (the
viewer's RUDY map); the global router's own map was read from its report.
