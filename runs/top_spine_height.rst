Height of the top's feeder spine
================================

The first floorplan of the top has a feeder spine about 45 um tall between the two tile rows,
with 95 um tiles in a 250 um die. Global routing showed the spine crowded, so we tried taller
spines, first with the first routed tile (W = 7, 62.1 x 86.1 um) and then with the W = 9 tile
(68.7 x 95.3 um). Each run synthesized the top with the tile's timing views as a macro, then ran
floorplan, placement, clock tree with repair and global routing on four threads. All runs used a
scratch copy of ``nlm_top.sv`` with the parameter override on the tile instances removed, since
synthesis refuses a parameter on a macro; nothing else differed. Overflow is the router's last
count after its incremental passes.

.. list-table::
   :header-rows: 1

   * - W
     - spine
     - die
     - global-route overflow
     - die above 100%
     - WNS after the tree, SS
     - hold after the tree
   * - 7
     - 45 um
     - 480 x 250 um
     - 10,735 tracks on 9,689 edges
     - 2.9%
     - +33.5 ps
     - +5.5 ps
   * - 7
     - 56 um
     - 480 x 250 um
     - 7,587 tracks on 7,323 edges
     - 2.1%
     - +61.4 ps
     - +3.9 ps
   * - 7
     - 64 um
     - 480 x 250 um
     - 2,679 tracks on 2,663 edges
     - 0.6%
     - +31.0 ps
     - +4.4 ps
   * - 9
     - 56 um
     - 492.0 x 258.9 um
     - 13,660 tracks on 12,688 edges
     - 2.8%
     - +52.5 ps
     - +10.0 ps
   * - 9
     - 70 um
     - 518.7 x 273.0 um
     - 5,509 tracks on 5,025 edges
     - 1.3%
     - +35.6 ps
     - +10.0 ps

The crowding sits on the horizontal layers (M2, M4, M6) along the tiles' port edges in the
middle of the spine, where the strip bus and the line-buffer read data run east to west and turn
into the tiles' pins. At W = 9 with a 56 um spine the router warned twice that the die is unlikely
to close (up to 151% near (223.4, 157.3) um and 156% near (295.3, 157.3) um, both on the north
tiles' port edge). A taller spine gives the bus more horizontal tracks and the feeder more rows,
and timing after the tree stayed within the spread between runs (a second run at 70 um gave
3,182 tracks and +27.4 ps).

The die is now sized from the views by ``flow/nlm_top/die_size.py``: two tile rows around a 70 um
spine, 5 um from the die edge, the line-buffer groups at the ends, and at least 1.9:1. That makes
it 518.7 x 273.0 um, 8% longer and 9% taller than the first floorplan's 480 x 250 um. None of
these runs reached detailed routing, so the remaining overflow is still to be judged there.

::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 151% near (223.4, 157.3) um. ... it is unlikely to close
    [INFO GRT-9010] 12688 gcell edges exceed the adjusted capacity by 13660 tracks; all have free tracks.
    [INFO GRT-9010] 5025 gcell edges exceed the adjusted capacity by 5509 tracks; all have free tracks.
