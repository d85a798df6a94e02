Top bench and the sustained workload
====================================

``signoff run signoff/nlm_top.toml --only bench`` on commit ``dde2861`` with the bench's rate window
changed as below (the data-path RTL then also held the frame-realignment work in progress). All 15
items passed in 77 s: the build and the eleven runs of ``design.json``.

The first version of the workload ended its window at the frame's last luma beat and read
608.7 Mpixel/s, above the 607.3 Mpixel/s that 8 pixels per 14 cycles allow at 941 ps. The two beats of a
group leave in consecutive cycles, so a window from a row's first beat to the frame's last beat is 13
cycles short of whole group periods (about 0.27% over two rows). The window now runs between the first
beats of the second and the last output row, over four rows at S = 1,456.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - figure
   * - ``+test=workload``, three output rows
     - first beat of row 1 to last beat of the frame
     - 608.7 Mpixel/s
   * - ``+test=workload``, four output rows
     - first beat of row 1 to first beat of row 3
     - 607.3 Mpixel/s

::

    PASS  bench        15 of 15 items passed, 77 s
    figures: bench_mpixels_per_s=607.3
    rate at S=8: 436.0 Mpixel/s
    rate at S=1460: 605.6 Mpixel/s

The S = 8 rate is above the 405 Mpixel/s that the mono input sets once the frame-start lead is used
up: the edges run sends a short frame, and rows written during the fill are still ahead of the feeder.
Coverage, mutants and gate-level runs of the top were not part of this run.
