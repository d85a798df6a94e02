Tile timing at nine window columns
==================================

With ``WINDOW_COLUMNS = 9`` and the settings of the first layout runs, the tile placed at -42.1 ps
(TNS -240 ps) at SS. The worst paths ended in the 25-bit weighted accumulator, then in the first
stage of the product tree and the product row sum. All runs below used the same RTL (W = 9), four
threads, and the flow as committed but for the setting named in each row. They were run at
``make tile-place`` or further, with ``make tile-report TILE_STAGE=...`` for the figures.

Cause
-----

Synthesis judged the clock met with 2 ps to spare. Timed on the synthesized netlist without wires,
the accumulator path from ``product_sum[0]`` to ``weighted[24]`` arrives at 782.8 ps. After
placement the same cells arrive at 924.3 ps. Two things account for the 142 ps.

The floorplan stage of the flow repairs timing under wire-load models before any of our hooks runs,
and without the dont-use list. Its log reads::

    [INFO RSZ-0051] Resized 12971 instances: 3410 up, 0 up match, 0 down, 9561 VT

That repair took the SLVT share from 9.9% to 2.4% and swapped the ripple's SLVT majority cells for LVT
ones (27 ps a stage became 34 ps). It also brought in 2,297 of the platform's barred small cells
(``INVxp33``, ``NOR2xp67``, ``NAND2xp67`` and the like). A W = 7 global placement from before this
fix holds 1,763 of them too. The scan swap adds about 11 ps at the start of the path (``SDFHx1`` against ``DFFHQNx1``).

Synthesis, for its part, leaves no room: it builds each path just fast enough for its own estimate,
so it built the loop adder as a ripple of full adders and majority cells::

    Startpoint: u_products.product_sum[0]$_DFFE_PP_
    Endpoint: u_accumulate.weighted[24]$_DFFE_PP_
       71.7 v u_products.product_sum[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      368.9 v _27547_/Y (MAJx2_ASAP7_75t_L)
      ...
      924.3 v u_accumulate.weighted[24]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
      882.2   data required time
      -42.1   slack (VIOLATED)

Fixes
-----

The tile's footprint hook (``flow/nlm_tile/footprint.tcl``) now sets the dont-use list before it places
the pins, so the floorplan repair can no longer pick barred cells or SLVT. After it, no barred cell is
left in the layout.

Synthesis now times late cell delays with a derate of 1.10, 5% over the constraints' 1.05. The loss
from the estimate to placement on the loop was 44 ps of an 880 ps path, which is 5%, and the
synthesis tool's own notes give the same figure for a margin of this kind. With it the accumulator
places at +41 ps and drops out of the worst paths. The worst paths are then the first level of the
product tree (``u_products.u_first``), the weight row sum (``middle_weights``) and one distance
register, all of which the repair after the tree closes.

We also tried letting layout repair use SLVT (``LAYOUT_SLVT = 1``). It helped at placement, but after
the tree it gained only 2 ps (+21.4 against +19.1 ps) for 12.5% SLVT against 1.0%. SLVT therefore stays
barred in layout, and the share is checked at every saved stage (``SLVT`` in the layout check's line).

Note that placement slack moves by some 20 ps between runs that differ only in settings the timing
cannot see: the same netlist placed at -10.0 ps in a core of 66.47 um and at -32.0 ps in one of
66.58 um. Placement figures rank these settings only roughly, and the decision rests on the figures
after the tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - placed WNS / TNS (ps)
     - after the tree WNS (ps)
     - cells after the tree
     - SLVT (synthesis, tree)
   * - w9_base
     - first-round settings
     - -42.1 / -240.2
     - not run
     - 25,424 placed
     - 9.9%, 1.2% placed
   * - base_sl
     - SLVT allowed in layout
     - -34.2 / -311.2
     - not run
     - 25,194 placed
     - 9.9%, 11.1% placed
   * - margin_nosl
     - derate 1.10
     - -51.2 / -566.6
     - +18.3
     - 27,066
     - 9.7%, 1.5%
   * - margin_sl
     - derate 1.10, SLVT allowed
     - -20.2 / -147.3
     - +23.9
     - 26,488
     - 9.7%, 11.4%
   * - fpdu_nosl
     - derate 1.10, dont-use before the floorplan repair
     - -10.0 / -21.0
     - +19.1
     - 26,105
     - 9.7%, 1.0%
   * - fpdu_sl
     - as fpdu_nosl, SLVT allowed
     - -46.7 / -284.2
     - +21.4
     - 26,031
     - 9.7%, 12.5%
   * - nlm_tile
     - committed flow (fpdu_nosl with the core at most 1.4 high to 1 wide)
     - -32.0 / -72.6
     - +23.1
     - 26,896
     - 9.7%, 0.9%

In the committed flow the SLVT share is 9.7% of cells after synthesis, 1.7% after the floorplan, 1.0%
at global and detailed placement and 0.9% after the tree and after routing. The committed flow routed
with no violation, and its final report at SS with extracted parasitics
gives +24.6 ps setup and +26.8 ps hold, 27,049 cells and 4,044 um2 (65% of the core). Sign-off's
figures for that layout are in the run record "First sign-off of the tile".

Not checked here: hold and setup at FF, which only sign-off times, and whether the 5% margin still
suffices once the tile's RTL changes its stage boundaries.
