Tile size and the window-column count
=====================================

The specification sets ``WINDOW_COLUMNS`` at the first synthesis so that the tile comes
nearest 26,000 placed cells. We synthesized and placed the tile at W = 7 and at W = 9 with the
same scripts (synthesis at SS with LVT, RVT and SLVT, scan flops swapped in after the floorplan,
chains stitched after global placement, 58% utilization, four threads). The W = 9 run used a
scratch copy of the RTL with only the default changed and a pin order written for 650 strip bits.

.. list-table::
   :header-rows: 1

   * - W
     - synthesized cells
     - placed cells (logic + taps)
     - cell area
     - core
     - WNS at placement, SS
     - TNS
   * - 7
     - 17,617
     - 19,513 + 936 = 20,449
     - 3,090 um2
     - 59.9 x 84.0 um
     - -7.1 ps
     - -9.7 ps
   * - 9
     - 22,647
     - 25,424 + 1,047 = 26,471
     - 3,870 um2
     - 67.0 x 94.0 um
     - -42.1 ps
     - -240 ps

Placement adds about 16% to the synthesized count. W = 9 lands 471 cells above 26,000 and
W = 7 lands 5,551 below, so the default becomes W = 9. The tile's strip slice then has 650 bits
and the broadcast strip 1,000 bits. The tile has 50 x 13 + 64 = 714 ports.

At W = 9 the worst paths end in the 25-bit weighted accumulator. Synthesis built the loop's adder
as a ripple of full adders and majority gates (about 27 cells from ``product_sum[0]`` to
``weighted[24]``, 924 ps against 882 ps required), because its own estimate met the clock with no
room to spare and it trades spare time for area. The next run gives synthesis a margin on the
clock so that the loop gets a faster adder.

::

    Startpoint: u_products.product_sum[0]$_DFFE_PP_
    Endpoint: u_accumulate.weighted[24]$_DFFE_PP_
       71.7 v u_products.product_sum[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      125.8 v _27519_/CON (FAx1_ASAP7_75t_L)
      ...
      573.2 v _27575_/Y (MAJx2_ASAP7_75t_L)
      ...
      924.3 v u_accumulate.weighted[24]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
      882.2   data required time
      -42.1   slack (VIOLATED)
