The 1.2 GHz grade
=================

The run record "Release 1.0 timed at 833 ps" found the tile 74.2 ps short in every stage and the
top 31.3 ps short at its stream inputs. This record follows the runs that closed both levels at
833 ps. Each ran ``make tile-route`` (or ``top-route``) on four threads in a build folder of its own,
with ``signoff run ... --only slack,electrical`` on the result where the flow's timing came near.
Figures are setup at SS in func mode; "flow" is the layout flow's own extraction and "sign-off" is
sign-off's slack check.

Tile
----

A first synthesis at 833 ps (with the 941 ps grade's synthesis derate of 1.10) met every register
path by its own estimate. Its loop adders came out wider than at 941 ps: the 25-bit accumulator
dropped out of the failing paths once the layout kept the synthesized cells. It used 4,114 SLVT
cells (17.5%), and the floorplan repair of the layout flow, with SLVT barred, swapped all but 258 of
them for slower ones::

    [INFO RSZ-0051] Resized 12914 instances: 110 up, 0 up match, 0 down, 12804 VT

The routed tile then missed by 92.6 ps (flow), worse than the 1.0 layout. With SLVT allowed in the
tile's layout (``TILE_LAYOUT_SLVT = 1``), the same netlist routed at -3.4 ps (flow) and passed
sign-off's slack check at +7.9 ps, with 18.1% SLVT. It had two faults. It took 60.7% of the frozen
core in synthesized cells against the specification's 58%, and 29,909 placed cells, over the planned
band's 29,011.

The synthesis derate of 1.10 had been chosen at 941 ps to make up for the SLVT that layout removed.
With the SLVT kept, the constraints' own 1.05 is the honest figure. That synthesis gives 22,562 cells
in 58.4% of the core, and the tile placed 27,287 cells, inside its band. It routed at -9.5 ps (flow)
and -2.4 ps in sign-off, on one endpoint.

The remaining misses sat mostly in the divider's remainder loop, which the 1.0 layout at 833 ps had
already shown at -67.6 ps. That loop compared the 16-bit remainder with the divisor beside the 15-bit
trial subtraction, two carry chains feeding one choice. The compare is the subtraction's borrow,
so the RTL now takes it from there (``nlm_tile_normalize``), and the loop has one chain. With that
change the tile routed with no failing endpoint in the flow and +3.8 ps setup, +9.0 ps hold in
sign-off.

One setting was tried and dropped: a setup margin of 10 ps for the flow's repairs gave -11.7 ps in
sign-off, within the run-to-run spread of some 20 ps that placement shows on this tile.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow (ps)
     - sign-off (ps)
     - placed cells
     - SLVT
     - core in synthesized cells
   * - 1
     - synthesis at 833 ps, derate 1.10, SLVT barred in layout
     - -92.6
     - not run
     - 29,072
     - 0.9%
     - 60.6%
   * - 2
     - run 1 with SLVT kept in layout
     - -3.4
     - +7.9
     - 29,909
     - 18.1%
     - 60.7%
   * - 3
     - run 2 with synthesis derate 1.20
     - synthesis stopped at 29.8% SLVT
     -
     -
     -
     -
   * - 4
     - run 2 with synthesis derate 1.05
     - -9.5
     - -2.4
     - 27,287
     - 15.0%
     - 58.4%
   * - 5
     - run 2 with leakage priced at half
     - -13.9
     - not run
     - not counted
     - 23.0% in synthesis
     - 61.2%
   * - 6
     - run 4 with a 10 ps setup margin in the flow's repairs
     - -15.6
     - -11.7
     - not counted
     - not counted
     - 58.4%
   * - 7
     - run 4 with the divider's compare from the borrow
     - 0 failing
     - +3.8
     - 27,433
     - 16.4% in synthesis
     - 58.4%
   * - 8
     - run 7 with the ECO aiming at 12 ps of setup
     - +12.4 (ECO)
     - +8.5
     - 27,434
     - 15.7%
     - 58.6%

The flat timing of release 1.0 had read the tiles' worst paths 5.4 ps below the tile's own sign-off,
so +3.8 ps left too little. The ECO stage now counts setup under a level's margin as failing, and the
tile's margin is 12 ps. On run 7's layout it found 18 endpoints under it, resized 16 cells, swapped 21
to another threshold and added one buffer, and sign-off read +8.5 ps (run 8, the layout of release
1.1). In the release build the flat timing read the tiles at +15.5 ps, so that margin was not needed
there after all.

Top
---

The top's stream inputs missed because the flow's hold repair lengthened their paths well beyond
what hold needs at FF, and the paths from ``scan_in`` because the layout constraints bounded the
flops' SI pins at 7.5 ns while sign-off times them in function. With the SI bound removed and the
tile of run 2, the top's first route at 833 ps missed by 10.3 ps on 19 stream-input endpoints in
sign-off, and the tile's view gave a minimum period 2.6 ps over 833 ps. With the tile of run 7 and its
timing models, which no longer carry the variation in their arcs (run record "Timing models per
mode"), the top routed with no failing endpoint in the flow.
