Mutant proofs and the reach of the DRC draws
============================================

This record covers two items left open at release 1.0. The first is a complete run of the mutant
proofs, which had run to completion only once. The second is a count of the distinct DRC windows
that release 1.0's draws reached together at each level. Nothing in the design, the flow or the
proofs changed.

Mutant proofs
-------------

We ran ``/usr/bin/time -v make mutant-proofs MUTANT_PROOF_JOBS=3`` in a clean worktree of commit
641ce1f, whose RTL is that of release 1.0 (commit 564af77), with an empty ``build/``. It exited 0
after 14 min 42 s (882 s, and 1,335 s of CPU). The largest process was the step check at 15.1 GB. All
five runs gave the verdict they expect::

    tile_hold_term: pass (proved, as expected, 55 s)
    tile_valid_inverted: pass (counterexample, as expected, 59 s)
    feeder_lemma: pass (proved, as expected, 5 s)
    top_checked_clear: pass (proved, as expected, 370 s)
    top_frame_end_unseen: pass (counterexample, as expected, 391 s)
    mutant-proofs: pass

=========================  ===================================  ==================================  =====
run                        engine and solver                    verdict                             time
=========================  ===================================  ==================================  =====
``tile_hold_term``         SBY 0.68, k-induction at depth 3,    all ten groups proved (base case    55 s
                           smtbmc with Yices 2.7.0              and induction)
``tile_valid_inverted``    the same                             group 1 fails its base case at      59 s
                                                                step 2, the other nine prove
``feeder_lemma``           SBY 0.68, k-induction at depth 3,    proved (base case and induction)    5 s
                           smtbmc with Z3 4.13.3
``top_checked_clear``      Yosys 0.69 ``sat -prove-asserts``    no model found                      370 s
                           with MiniSat
``top_frame_end_unseen``   the same                             model found (counterexample)        391 s
=========================  ===================================  ==================================  =====

The tile's ten groups ran three at a time and took 8 to 35 s each, groups 2 and 6 the longest in
both tile runs. The step check of ``top_checked_clear`` gave the solver 174,535 variables and
518,323 clauses. The first complete run had taken about 1.5 min for each tile run and 417 s for the
step check, and gave no time for the step check's bad input.

DRC windows reached by the draws
--------------------------------

The drc check cuts each die into a grid of windows of about 10 um, with ceil(width / 10 um) columns
and ceil(height / 10 um) rows of equal size. That gives the tile 7 by 10 windows of 9.820 by
9.531 um and the top 54 by 29 windows of 9.956 by 9.757 um, the totals of 70 and 1,566 that the
check's note prints. Each drawn window is written to ``drc/windowN.gds``, flattened, with every shape
that touches the window (and a short margin) kept whole and the nearest tap added. N is only the
window's place in its own draw, so the same window has other numbers in other draws.

We name a window by its square in the grid, column and row counted from the die's lower left
corner, so that its box is (column x width / columns, row x height / rows) to the next grid lines.
A window file's square is the one that holds the most shape centres, the die boundary (layer 235)
left out. In every file that square holds at least 10 times as many centres as any other at the
tile, and at least 2.2 times at the top. As a check that does not depend on geometry, we also hash
each file's content after its structure name, which leaves the date stamps out. Equal hashes go
with equal squares and different hashes with different squares throughout (59 hashes and 59 squares
at the tile, 722 and 722 at the top), and each draw gives 36 or 314 distinct squares.

All eight draws were made on the same layout. Every report lists the hashes of its inputs, and the
DEFs are the same in all of them. The GDS hashes differ between the release build (commit 564af77)
and the earlier build of commit 1a44c4a on which the further seeds ran, because each GDS carries
the date it was written. ``strmcmp`` of the two builds' final GDS finds no difference at either
level (exit 0), and a record by record comparison shows that only the library and structure headers
differ, which hold the dates (1 and 176 records of 3,490,253 at the tile, 1 and 241 of 16,211,402
at the top). The windows that both builds drew are identical in content, too.

=====  ==================  ===========  ==============  =======  ======  ============
level  draws               per draw     union reached   windows  share   never drawn
=====  ==================  ===========  ==============  =======  ======  ============
tile   seeds 0, 1 and 2    36           59              70       84.3%   11
top    seeds 0 to 4        314          722             1,566    46.1%   844
=====  ==================  ===========  ==============  =======  ======  ============

Seed 0 is the release build's own run. Each further seed added fewer new windows:

=====  ====  ===========  =====
level  seed  new windows  union
=====  ====  ===========  =====
tile   0     36           36
tile   1     14           50
tile   2     9            59
top    0     314          314
top    1     139          453
top    2     97           550
top    3     90           640
top    4     82           722
=====  ====  ===========  =====

The draws favour the same windows. At the tile 23 windows were drawn once, 23 twice and 13 by all
three draws. At the top 372 were drawn once, 120 twice, 56 three times, 80 four times and 94 by all
five. The tile's 11 windows never drawn are the squares (0, 8), (1, 6), (1, 9), (3, 9), (4, 1),
(4, 6), (5, 6), (5, 9), (6, 5), (6, 8) and (6, 9). At the top the reached windows crowd into the
band between the two rows of tiles. Of the 432 squares that lie wholly inside a tile's outline, 135
were reached, and of the other 1,134 squares, 587. Inside a tile's outline the layout is the tile's
own GDS, which the tile's draws cover at 59 of 70 windows, but what the top adds there is checked
only where a top draw reached.

How to count again
~~~~~~~~~~~~~~~~~~

The method reads only the sign-off's own folders, the sign-off run's ``build/signoff/NAME/drc``
and each seed run's ``OUT/drc``. Below, ``$WINDOWS`` stands for the window files of one level in
all of them, such as ``build/signoff/nlm_top/drc/window*.gds`` and
``build/drc_seeds/nlm_top_seed*/drc/window*.gds``.

1. Check the layout. Compare the ``inputs`` of every ``report.json``. Where the GDS hashes differ,
   ``strmcmp A.gds B.gds`` on the two GDS files must exit 0.
2. Read the die from the DEF (``DIEAREA``, in um), and take ceil(width / 10) columns and
   ceil(height / 10) rows. The product must equal the total in the check's note.
3. Hash each window file, without its date stamps::

       python3 -c '
       import sys, struct, hashlib
       for path in sys.argv[1:]:
           data, at = open(path, "rb").read(), 0
           while data[at + 2] != 6:
               at += struct.unpack(">H", data[at:at + 2])[0]
           at += struct.unpack(">H", data[at:at + 2])[0]
           print(hashlib.sha256(data[at:]).hexdigest()[:16], path)' $WINDOWS > hashes.txt

4. Find each file's square with a KLayout script, ``window_square.rb``::

       width, height, columns, rows = $grid.split(",").map(&:to_f)
       $files.split(",").each do |file|
         layout = RBA::Layout.new
         layout.read(file)
         count = Hash.new(0)
         layout.layer_indexes.each do |index|
           next if layout.get_info(index).layer == 235
           layout.top_cell.shapes(index).each do |shape|
             centre = shape.dbbox.center
             count[[[(centre.x / width * columns).floor, columns - 1].min, [(centre.y / height * rows).floor, rows - 1].min]] += 1
           end
         end
         (square, most), (_, next_most) = count.sort_by { |_, shapes| -shapes }
         puts "#{file} #{square.join('_')} #{most} #{next_most.to_i}"
       end

   It takes the die and the grid (``68.742,95.31,7,10`` for the tile) and a list of files. We ran it
   40 files to a call, two calls at a time, which took 15 minutes for the top's 1,570 files::

       ls $WINDOWS | xargs -n 40 -P 2 sh -c 'klayout -b -r window_square.rb \
           -rd grid=537.624,282.96,54,29 -rd files=$(echo "$@" | tr " " ,)' _ > squares.txt

5. Join the two lists and count::

       join <(awk '{print $2, $1}' hashes.txt | sort) <(awk '{print $1, $2}' squares.txt | sort) > joined.txt
       awk '{print $2}' joined.txt | sort -u | wc -l        # distinct contents
       awk '{print $3}' joined.txt | sort -u | wc -l        # distinct squares, the union
       awk '{print $2, $3}' joined.txt | sort -u | wc -l    # pairs, equal to both counts

Another draw is ``signoff run signoff/NAME.toml --only drc --seed N -j CORES --out
build/drc_seeds/NAME_seedN`` on the build that holds the final layouts, one ``--out`` per seed. The
release's further seeds took 1,388 to 1,509 s at the tile and 4,626 to 4,679 s at the top, with the
top's four seeds running side by side.

What was not checked
--------------------

- The 11 tile windows and 844 top windows that no draw reached have had no DRC. Since each seed adds
  fewer new windows than the one before (82 at the top's fifth draw), seeds alone will reach the
  rest of the top only slowly.
- The proofs ran on the RTL of release 1.0. They are not part of ``make signoff`` or CI, so a change
  of the tile's input stage or pipeline, or of the top's feeder unit, calls for another run (and
  possibly new patches and relations) on the commit of that change.
- The window count covers release 1.0's layouts only. New layouts need a new count with the same
  steps.
