Timing ECO after detailed routing
=================================

The flow had no ECO step, so a setup, hold, slew or capacitance miss that the router left behind
could only be mended by laying the level out again. Both levels now run a timing ECO between
detailed routing and the fillers (``flow/common/eco.tcl``, run by ``make tile-route`` and ``make
top-route`` and so by ``make signoff``). It extracts the routed database, times it at SS and FF in
``func`` and in ``shift`` with the level's constraints, mends each failing class by sizing,
threshold swaps and buffers, routes the touched nets again incrementally, and reports what it
changed. Where nothing fails it writes nothing. The runs below were made on four threads from the
release 1.0 layouts, copied into a build folder of their own, with the commits named in each
section. Sign-off's figures come from ``signoff run ... --only slack,electrical -j 4``, each run with
its own ``--out`` folder.

Release 1.0 layouts at 941 ps
-----------------------------

``make tile-route`` and ``make top-route`` at a9194d0 found nothing to mend at either level. The
router's database, the final DEF and the final GDS of both levels kept their SHA-256 sums from
before the stage existed, and both targets printed ``final layout ... unchanged``. The stage took
2.6 s (``func``) and 2.2 s (``shift``) on the tile and 7.2 s and 6.0 s on the top. Its figures::

    before   mode   corner   setup ps  failing    hold ps < margin   slew    cap
    before   func   SS           25.2        0       25.0        0      0      0
    before   func   FF          187.4        0        5.9        0      0      0
    eco func: no violations, nothing changed
    eco func: closing check pass

Against sign-off on the same layouts the ECO reads setup worse and hold about the same. The tile's
sign-off figures are from this run's build, the top's from the release run, whose top layout is the
same byte for byte.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - ECO (ps)
     - sign-off (ps)
     - ECO less sign-off (ps)
   * - tile
     - setup func SS
     - +25.2
     - +33.8
     - -8.6
   * - tile
     - hold func SS
     - +25.0
     - +24.1
     - +0.9
   * - tile
     - hold func FF
     - +5.9
     - +6.1
     - -0.2
   * - top
     - setup func SS
     - +69.3
     - +76.7
     - -7.4
   * - top
     - setup shift SS
     - +203.9
     - +222.4
     - -18.5
   * - top
     - hold func FF
     - +10.4
     - +9.95
     - +0.45

Because the ECO can read hold better than sign-off does, it counts a hold end as failing below 2 ps
(``ECO_HOLD_MARGIN``) and pads those ends to that margin.

The case
--------

``make eco-case`` (at a9194d0) plants violations in a copy of the tile's routed database and routes
that copy again (``tests/cases/eco/plant.tcl``): the cells of the three worst setup paths at SS
become their slowest twins, the three worst hold paths at FF lose their hold buffers, and the timed
net with the most buffered loads takes all its loads directly::

    plant: 9 cells weakened on setup paths, 3 hold buffers removed, _07410_ takes 70 loads after
    2 buffers removed, from OR2x2_ASAP7_75t_R in place of OR2x6_ASAP7_75t_SL

The stage then mended it in two rounds of the ``func`` session; ``shift`` found nothing left, and the
two closing sessions passed::

    eco func: failing before: setup 79, hold 8, limits 90
    round 1  func   SS          -21.5        1       25.0        0      0      0
    round 2  func   SS            0.6        0       25.0        0      0      0
    cells resized: 74
    cells swapped to another threshold: 7
    cells added: 41 (16 BUFx3_ASAP7_75t_L, 3 BUFx6f_ASAP7_75t_L, 3 BUFx4_ASAP7_75t_R, ...)
    nets routed anew: 252
    SLVT cells: 242 of 27085 (0.9%)
    routing: 0 violations, 0 antenna violations, every net routed
    eco func: closing check pass
    eco shift: closing check pass
    eco case: pass

The plant took 4.4 s and the stage 17 s (``func`` 9.9 s, ``shift`` 2.3 s, closing 2.5 s and 2.9 s).
To judge the result, the planted copy was finished to DEF and GDS twice in scratch build folders,
once through ``make tile-route`` with the ECO and once with ``ECO_EDITS=0``, and each was signed off
on slack and electrical at 941 ps.

.. list-table::
   :header-rows: 1

   * - check
     - ECO before
     - sign-off before
     - ECO after
     - sign-off after
   * - setup func SS
     - -193.1 ps, 79 ends
     - -181.7 ps, 77 ends
     - +0.6 ps
     - +10.3 ps
   * - hold func SS
     - -9.5 ps, 4 ends
     - -10.1 ps, 4 ends
     - +25.0 ps
     - +22.5 ps
   * - hold func FF
     - -10.7 ps, 4 ends
     - -10.8 ps, 4 ends
     - +6.0 ps
     - +6.7 ps
   * - slew SS
     - 90 pins
     - 90 pins
     - 0
     - 0
   * - verdict
     - closing check FAIL
     - slack and electrical FAIL
     - closing check pass
     - slack and electrical PASS

The case with the edits held back, ``make eco-case ECO_EDITS=0``, failed as it must (make exit 2)::

    eco func: closing check FAIL, 177 violations
    eco shift: closing check FAIL, 98 violations
    eco case: FAIL

The same plant and stage were also run by hand on a copy of the top's routed database at 941 ps,
with the top's libraries and layers. The plant left setup at -1,454 ps at SS (1,214 ends over both
corners), 707 pins over the slew and capacitance limits and 2 hold ends; one round with 1 cell
resized, 2 swapped and 8 buffers added closed it at +74.1 ps setup (SS) and +2.9 ps hold (FF), in
36 s. Finished to DEF and GDS in a scratch build folder and signed off on slack and electrical, it
passed at +82.9 ps setup and +2.54 ps hold, so the ECO read hold 0.36 ps better than sign-off there.
That run is no committed case.

The tile at 833 ps
------------------

With the clock at 833 ps in a scratch copy of the tile's constraints, the stage ran on the 1.0
tile's routed database (at 9a090fa) and did not close it, as expected: three rounds gained 11.5 ps
and then stalled, after 128 cells resized, 80 swapped and 2 buffers added. Sign-off of the result,
finished to DEF and GDS in a scratch build folder with the same scratch constraints, against
sign-off of the 1.0 layout at 833 ps:

.. list-table::
   :header-rows: 1

   * - 833 ps, setup func SS
     - ECO
     - sign-off
   * - before
     - -82.8 ps, 1,350 ends
     - -74.2 ps, 1,272 ends, -40.26 ns in all
   * - after
     - -71.3 ps, 1,343 ends
     - -63.7 ps, 1,245 ends, -36.2 ns in all

Hold at FF went from +6.1 to +5.8 ps at sign-off. The worst paths run through chains of full
adders in the products and distance stages, which sizing and threshold swaps shorten little.

What went unchecked
-------------------

- Sign-off judged slack and electrical only, not routing, DRC, antennas or LVS, on the ECO's
  layouts. The ECO counts the router's violations, antenna violations and open nets after each round
  (none in these runs), but no DRC deck ran on them.
- The top's planted run was signed off on slack and electrical alone; the hand-off views of a level
  were not rebuilt from any ECO'd layout.
- The ECO's hold read up to 2.5 ps better than sign-off's at SS (the tile's case after the ECO) and
  up to 0.45 ps at FF (the top); its setup read 7 to 19 ps worse. The hold margin of 2 ps covers the
  FF gap seen so far, not the SS one, where hold has over 20 ps in hand. The top's planted run passed
  sign-off with 2.54 ps of hold, little more than that margin.
- The case covers the tile at 941 ps. It needs a routed tile that is clean at its constraints, and
  fails otherwise.
