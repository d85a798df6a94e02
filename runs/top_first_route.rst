First routed top and its first sign-off
=======================================

This is the first top that went through detailed routing to a merged GDS, with the settings of
the record on the spine's crowding (80 um spine, crosstalk cures off, scan inputs bounded in the
layout constraints, 15% of M5 to M7 held back). It was built by ``make top-route`` on four
threads from the same netlist as those runs (33,146 synthesized cells), the tile's views and GDS
from the tile's W = 9 route (``build/nlm_tile/views``, ``build/nlm_tile/final/nlm_tile.gds``).
The whole flow from synthesis to GDS took about three minutes, and detailed routing 45 seconds.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 537.6 x 283.0 um (1.90:1)
   * - overflow at global route
     - 180 tracks on 178 gcell edges, all within the layers' raw capacity
   * - detailed routing
     - 0 violations
   * - WNS, TNS (layout flow, final)
     - +39.7 ps, 0
   * - hold (layout flow, final)
     - +10.4 ps
   * - logic cells
     - 47,614 (33,146 from synthesis), 20,112 taps and end caps, 32 macros
   * - cell area
     - 8,414 um2 of standard cells, 69,268 um2 of macros
   * - strip bus
     - 4,776 buffers and inverters (350 um2) on 1,006 nets to 5,232 tile pins

After the sign-off run had started, the flow was run twice more with the same settings: once with
the stitching fix below (route 2, same netlist, same figures), and once from the RTL as it then
stood, commit cffe7d6 with a working-copy change to ``nlm_row_control.sv`` (route 3, 33,246
synthesized cells). Route 3 is the layout now in ``build/nlm_top/final``.

.. list-table::
   :header-rows: 1

   * - figure
     - route 1 (the sign-off run)
     - route 3 (in build/nlm_top/final)
   * - overflow at global route
     - 180 tracks
     - 94 tracks
   * - detailed routing
     - 0 violations
     - 0 violations
   * - WNS, TNS
     - +39.7 ps, 0
     - +30.9 ps, 0
   * - hold
     - +10.4 ps
     - +10.3 ps
   * - logic cells, cell area
     - 47,614, 8,414 um2
     - 45,702, 8,293 um2
   * - strip bus buffers
     - 4,776
     - 4,745

The layout went to detailed routing with 180 tracks still over the global router's adjusted
capacity. They lie in the middle of the spine on M2 and M4, where the platform keeps its 25%
reserve, and the detailed router closed them. A scratch run with 20% on M2 to M4 left 43 tracks,
so the reserve was kept rather than cut further to reach zero.

Sign-off
--------

``signoff run signoff/nlm_top.toml -j 4 --out build/flow_top2/signoff`` ran on route 1. The
configuration then had no ``[[crossing]]`` entries and no power sources.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and action
   * - structure
     - FAIL, ``scan_out[0]``: drivers that can fight
     - The constant net that fed the scan outputs in synthesis also feeds the line buffers'
       unused write bits and kept the name ``scan_out[0]`` after stitching moved the port to its
       own net, so the netlist read a tie cell and the chain's buffer on one port. The stitching
       script now renames that net (routes 2 and 3). Not signed off again.
   * - equiv, rtl
     - FAIL, 33 of 7,392 macro inputs differ
     - The 32 tile scan inputs, which the RTL ties to 0 and the chains drive, and
       ``u_mono_buffer10.u_ram/wd_in[60]`` on the misnamed constant net above. The tile scan
       inputs need an entry under ``[[inserted]]`` in the top's sign-off configuration.
   * - rtl
     - FAIL, 5 of 10,681 registers undecided
     - ``u_row_control.mono_dropped_q[1:0]``, ``seeking_q`` and both rings' ``row_short``,
       in the row control that was being changed at the time. Not looked into further.
   * - crossings
     - FAIL, no ``[[crossing]]`` entries
     - The check's draft names the register port's request and acknowledge synchronizers, the
       two reset synchronizers, and the held address, write data and read data.
   * - drc
     - running
     - Read by us after 203 of the 314 windows. GCUT.AUX.1, M5.W.5, M6.W.5, M2.A.1 and
       V1.M2.EN.2 markers all lie in the 0.6 um margin that the check cuts around each window,
       where a wire that only reaches the margin is left out and the patch beside it stands
       alone; the check does not count those. Inside the windows two rules that stock blocks
       keep remain: M4.S.2 (222 markers, most of them among the line buffers' M4 pins, which
       the check leaves to the abstract, and 12 in the spine near (210, 110) um) and M4.W.5
       (16, router patches 27 nm long beside a via from M4 to M5). The verdict is the check's.
   * - lock, size, design, placement, grid, lvs, coverage, corners, slack, power, ir, bench
     - PASS
     -
   * - clocks, constrained, exceptions, sdc, gatesim, routing
     - PASS
     -

Single checks were then run on route 3. structure passed, so the renamed net cured the fight.
equiv (6 of 6) and rtl (6 of 6, no register left undecided) passed with a scratch copy of the
configuration whose ``[[inserted]]`` entry also holds ``"nlm_tile/scan_in*" = 0``. In function
``scan_en`` is 0, and the tile's own equivalence check (its netlist against RTL that reads no
scan input, with ``scan_en`` at 0) shows that its scan inputs then reach none of its outputs.
``ports`` cannot name them, since it takes only the top's ports. crossings passed (7 of 7)
once the configuration had the five ``[[crossing]]`` entries that its draft proposed, with their
reasons.

The ir check passed with each rail fed over all 99 of its M9 straps. Fed at the bump pads
instead, ir also passed on route 3: ``flow/nlm_top/bumps.py`` writes the pads' feed points into
``build/nlm_top/final/nlm_top_power.toml`` (66 power and 50 ground pads, 16 um on a 50 um pitch
per rail with the ground pads in the middle of each square of power pads, a point every 3 um
along each strap under a pad: 870 and 650 points), and a scratch copy of the configuration that
includes it gave these drops:

::

    drop/VDD  1.046 % (at most 2), 7.32 mV at rebuffer2236 (295.623, 103.95)
    drop/VSS  0.91786 % (at most 2), 6.42 mV at rebuffer13015 (231.903, 104.22)

Not checked
-----------

The checks not listed above (electrical, parasitics, mutants, levels, goals, record) had not
ended when this record was written, and drc had checked 203 of its 314 windows. Routes 2 and 3
have not been signed off. The flat timing across the hierarchy is outside this run.
