=========================
Savanna-NLM design review
=========================

Before design work started, the plan was checked against the requirements alone.
Concrete cases were worked through it step by step, and its budgets for area,
pins, timing, clocks and power were recomputed. Only faults that could be shown
with a failing case were kept. A second reading of the fixed plan found five
more (R11 to R15). Every fix below is part of the Savanna-NLM specification and
of the ports and registers document, and no requirement was eased.

The last column names the run that covers each case and says whether the case
is closed. Testbench runs are named by their plusargs. Every top testbench run
named below passed at W = 9 in the sign-off bench run of the run record "Top
bench and the sustained workload" (15 of 15 items, all eleven runs), whose RTL
and testbench match commit cffe7d6 file for file, and again in a sign-off run on
that commit. Every tile testbench run passed in the tile's sign-off (run record
"First sign-off of the tile"), which gave SIGNOFF PASS with 100% line and branch
coverage, 30 of 30 mutants and 19 of 20 control mutants caught. A run marked
"planned" has not run. The failing cases are described at the W of the plan (7)
unless they name W.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The top's cell budget counted caches, strip flops and selection but not
       the rotation of 12 buffers onto 11 cache rows (about 5,800 cells), the
       word alignment (2,600), hold buffers on some 360 SRAM inputs, shift-path
       hold buffers, strip repeaters and the clock tree. The top comes to about
       29,000 placed cells, not 17,000, and W cannot close the gap because the
       60-bit word sizes the load path.
     - high
     - The top is budgeted at about 29,000 cells. The cheapest structure that
       meets timing is taken, counted per unit at the first synthesis, and the
       planned size is corrected to that count.
     - Closed. The first synthesis counted 38,046 cells, which is now the
       planned size of the top, and the targets check holds the placed count
       to it within 20% (Savanna-NLM specification, section Sizes and
       margins). The signed-off top holds 44,487 placed logic cells (33,185
       from synthesis, 11,785 added by the layout, 8,688 of them in the spine
       on the nets into the tiles), 16.9% above the plan, in run 2 of the run
       record "First full pass of both levels". Its synthesized count is
       below the specification's cell limit of 34,000, which bounds synthesis.
   * - R2
     - An output stall froze the whole feeder. A read issued the cycle before
       the freeze came out of the SRAM while the cache did not take it, and the
       next cycle without chip enable left the read data unknown, so 66 pixels
       of a cache were stale and a whole group came out wrong. Reads are in
       flight in about 10 of every 14 cycles.
     - medium
     - SRAM reads and cache reloads never stop for ``hold``. A reload always
       fills the cache that is not being broadcast. Only the strip sequencer,
       the strip register and the tiles freeze. The testbenches' SRAM model
       gives unknown read data after a cycle without chip enable.
     - ``nlm_top_tb +test=stalls`` (random ``luma_tready`` stalls of 1 to 40
       cycles at every phase of a group), passes. Closed.
   * - R3
     - A color row that loses its ``tlast`` makes a frame one row short. The
       feeder then keeps ten buffers for an output row that never completes,
       the next frame fills the two free buffers, and every stream stops until
       reset. A frame of fewer than 11 input rows does the same.
     - medium
     - A color ``tuser`` starts a new frame. Output rows that can no longer
       complete are abandoned and their buffers freed, data left over on the
       other streams is dropped up to their ``tuser``, a row longer than a
       buffer is cut at word 255, and sticky STATUS bits record each event.
     - ``nlm_top_tb +test=malformed`` (short frame, frame of eight rows, lost
       ``tlast``, long rows, unequal row counts, short row, stray color
       ``tuser``, each followed by a good frame), passes, with the stray start
       found and dropped (Savanna-NLM specification, section Pairing frame
       starts). ``+test=realign`` adds stray mono ``tuser`` beats in mid-row and
       at a row start, a stray start in mid-row five rows before the frame's
       end on mono and on color (caught since the split row no longer counts
       in the lead), and a long stray mono frame while color arrives slowly.
       Closed for these cases. Not covered: the two known limits of the
       pairing rule (a stray frame of four rows or fewer is not caught, and
       frames that differ by more than four rows cost the next frame).
   * - R4
     - The ``clk`` side has carried out a read and raised its acknowledge when
       ``rst_n`` falls alone. The reset clears the read data about 3 ns later,
       while the ``reg_clk`` side, which learns of the reset no sooner than of
       the acknowledge, returns ``reg_rdata = 0``.
     - medium
     - The read-data register has no reset, so an access carried out before the
       reset completes with its data. No access starts while the ``clk`` domain
       is in reset, and a ``clk`` reset returns the configuration to its
       defaults.
     - ``nlm_top_tb +test=resets`` (``rst_n`` at each cycle of a read and a
       write, an access in the first cycle after each reset), passes. Closed.
   * - R5
     - An update is about ten writes (250 ns). A frame start inside that window
       runs a whole frame with part of the table new and part old. The input
       ``tuser`` is also the wrong instant, because the old frame's last row is
       still being computed then.
     - medium
     - The COMMIT bit. The pending set is copied to the active set only at the
       feeder's frame start with COMMIT set, which clears it. CONTROL reads 1
       while a commit waits.
     - ``nlm_top_tb +test=frames`` (a new table committed in every phase of a
       frame start, each frame checked against one configuration), passes.
       Closed.
   * - R6
     - The SRAM's Liberty charges 1.345 pJ per clock edge, 2.86 mW per buffer
       with a free-running clock and 69 mW for all 24, against the 1.0 mW per
       buffer that the IR budget assumes.
     - medium
     - Each buffer's clock passes its own clock gate, enabled by its chip
       enable. The IR analysis counts each buffer at its Liberty power plus
       1.0 mW, which is at least the assumption.
     - The top's sign-off (run record "First full pass of both levels")
       passes power and IR with this count: 129.2 mW at TT on the workload
       and 1.07% of drop on VDD. Closed. The per-buffer power of its instance
       report was not read out, and the buffers' view is typical only, so the
       figures are estimates.
   * - R7
     - The throughput claim was wrong in three places. A frame start waits for
       ten input rows of each camera (3,840 cycles at S = 1,460). At S = 8 a
       mono row takes 21 beats against a 14-cycle output row (405 Mpixel/s).
       At S = 1,460 the half group gives 605.5 Mpixel/s.
     - medium
     - The specification states these figures. Full rate (607.1 Mpixel/s)
       holds within a frame for S a multiple of 8 and at least 16, and
       ``mpixels_per_s`` is measured at S = 1,456 from the second output row to
       the end of the frame.
     - ``nlm_top_tb +test=workload`` (goal at least 607) and
       ``nlm_top_tb +test=edges`` (S = 8 and S = 1,460), both pass. The
       workload measures 607.3 Mpixel/s over whole group periods, and the edges
       run reads 605.6 Mpixel/s at S = 1,460 (run record "Top bench and the
       sustained workload"). Closed.
   * - R8
     - ``tready`` is a registered output. In the cycle in which the synchronous
       reset first acts it is still 1, a beat transfers at that edge, and the
       same edge clears the input register, so the beat is accepted by a port
       whose logic is in reset.
     - low
     - The stream port registers take the synchronized reset one cycle before
       the rest of the domain.
     - ``nlm_top_tb +test=resets``, with assertions that no beat transfers
       while the domain is in reset, passes. Closed.
   * - R9
     - At S = 1,460 and d = 63 the half-full last group needs mono column 1,536,
       which is word 256 and does not exist. At W = 9 it reaches column 1,538,
       and the loader's fifth word is word 257.
     - low
     - The word address wraps at 8 bits there, and the four results that use
       those pixels are dropped whatever their value.
     - ``nlm_top_tb +test=edges`` (S = 1,460, d = 63), passes in the two-state
       simulator. The four-state run, with no unknown value on any output, is
       planned, so the case is partly covered.
   * - R10
     - The tile's port places were counted as about 700 against 714 ports at
       W = 9, so W = 9 seemed not to fit.
     - low
     - Every other track on M3 and M5 along 68 um gives 944 and 708 places, so
       every W fits. W is now 9, and the tile's 67 um edge gives 930 and 697.
     - The tile's layout check (every signal port one pin on M3 or M5 at the
       south edge, in the order of the pin-order file), run at every stage of
       the layout of the run record "First sign-off of the tile", passes.
       Closed.
   * - R11
     - A mono frame three or more rows short, or a disparity stream several rows
       short, leaves the feeder waiting for data of the current frame that will
       never come, while that stream already waits at the next frame's
       ``tuser``. The block hangs until reset.
     - medium
     - When the feeder needs a mono row or disparity of the current frame and
       that stream has already delivered its next ``tuser``, the rest of the
       frame is abandoned, its buffers are freed, the other streams are dropped
       up to their next ``tuser``, and STATUS bit 0 is set.
     - ``nlm_top_tb +test=malformed``, cases "mono frame three rows short"
       and "disparity three rows short", each followed by a good frame, both
       pass with STATUS bit 0. Closed for those lengths. A mono frame more than
       four rows short is a known limit of the pairing rule (R3).
   * - R12
     - The feeder sends the nine configuration words at a frame start while the
       collector may still hold ``hold`` high for the old frame's last results.
       A tile that freezes ``cfg_`` with ``hold`` loses those words, and the
       frame runs with part of the old configuration.
     - medium
     - ``cfg_`` ignores ``hold`` at both ends.
     - ``nlm_tile_tb +test=config`` (all nine words written while ``hold`` is
       high, and with ``hold`` toggling around them), passes. Closed at the
       tile. At the top, ``nlm_top_tb +test=stalls`` commits new sets while
       the luma port stalls, but the bench does not confirm that ``hold`` is
       high during a tile load, so the top side is only partly covered.
   * - R13
     - A color stream running ahead delivers the next frame's ``tuser`` while
       the old frame's last output rows still need mono rows and disparities.
       Discarding mono and disparity on a color ``tuser``, as first planned,
       drops data that a legal frame needs.
     - high
     - Data that remaining rows of the old frame still use is kept. Only what is
       left over once the old frame has ended is dropped.
     - Partly covered. ``nlm_top_tb +test=frames`` and ``+test=stalls`` send
       frames back to back, and a color row is about a third as long as a mono
       row, so the color stream reaches the next frame's ``tuser`` while the
       old frame's last output rows still wait for mono rows. Every row of the
       old frame comes out exact, so no data they use was dropped. The bench
       does not force this order or check that it happened, and it never has
       mono or disparity ahead of color. ``nlm_top_tb +test=malformed`` case
       "unequal row counts" (two extra mono and disparity rows) passes and
       covers the other half of the fix, the drop of what is left over, with
       STATUS bit 4.
   * - R14
     - The ``clk`` side has carried out an access and raised its acknowledge
       when ``rst_n`` falls. The reset clears the acknowledge while the request
       is still high, and after the reset the ``clk`` side sees a new request
       and carries out the access a second time.
     - medium
     - The ``clk`` side's acknowledge has no reset and falls only when the
       synchronized request falls. The minimum reset lengths cover the
       handshake's return to idle.
     - ``nlm_top_tb +test=resets`` (``rst_n`` in each cycle of a transfer
       between the clocks, at the minimum length, with a check that the access
       runs once), passes. Closed.
   * - R15
     - Software writes part of an update while COMMIT is set from an earlier
       update. The next frame start copies the pending set with half of the
       new writes in it. A write during the copy and tile load can do the same.
     - medium
     - A write to any pending register clears COMMIT, so software must set it
       again, and register writes wait while the copy and the tile load are in
       progress.
     - ``nlm_top_tb +test=frames`` and ``+test=registers``, both pass. Their
       cancelled-commit case sets COMMIT, checks that writing 0 or 1 to CONTROL
       and writes to unused words, ID and STATUS leave it set, writes one TABLE
       word, checks that COMMIT reads 0, and checks that the next frame uses the
       old set and the frame after a new COMMIT the new one. The frames runs
       also write partial updates while an earlier COMMIT may still wait, and
       accept either set per frame. A write that lands during the copy and tile
       load is not aimed at, so that half of the fix is only partly covered.
   * - M1
     - Mutant 14 of the top's mutant check (12 and 13 in earlier draws)
       survives the testbench. It clears
       ``u_feeder.cfg_checked_q`` in every idle cycle of the configuration
       sequence, where the RTL clears it only when a row starts
       (``rtl/top/nlm_feeder.sv``, line 190).
     - low
     - None. The mutant is equivalent to the RTL, so no test can catch it. The
       flag is set as the sequence returns to idle, and in that first idle
       cycle the row starts and clears it in both designs. The mutant stays a
       survivor of the mutant check, and neither the design nor the draw is
       changed.
     - Proved by ``make mutant-proofs`` (runs ``feeder_lemma`` and
       ``top_checked_clear``): a k-induction on the RTL shows that no reachable
       cycle is idle, checked and without a row start (SBY, smtbmc with Z3,
       5 s), and a step check shows that both units' next states and outputs
       agree in every other cycle (Yosys SAT, 503 s on the RTL of release
       1.1). The unit is the
       registers, disparity input, row writers, row control and feeder, with
       free inputs. Its bad input, control mutant 103, ends with a
       counterexample. Verdicts::

         [feeder_lemma] summary: successful proof by k-induction.
         [feeder_lemma] DONE (PASS, rc=0)
         SAT proof finished - no model found: SUCCESS!

   * - M2
     - Control mutant 108 of the tile's mutant check (107 at release 1.0)
       survives the testbench. It
       drops ``~hold`` from ``u_input.transfer``
       (``rtl/tile/nlm_tile_input.sv``, line 27), so the input register takes
       a strip and its reference patch while ``hold`` is high.
     - low
     - None. The mutant is equivalent to the RTL under the tile protocol, so no
       legal stimulus can catch it. A row taken under hold is never used, and
       the driver keeps the strip on the port, so the RTL loads the same
       reference when it transfers. A stimulus that replaces a waiting row-0
       strip before it transfers does tell them apart, but it breaks the
       protocol. The mutant stays a survivor, and neither the design nor the
       draw is changed.
     - Proved by ``make mutant-proofs`` (runs ``tile_hold_term``): the RTL
       tile against the mutated copy from reset, every output, with only the
       two driver rules of the tile protocol assumed (a strip under hold stays
       on the port, and the first strip after a reset is a row 0). SBY
       k-induction with smtbmc and Yices, in ten groups of 10 to 54 s each
       on the RTL of release 1.1. Its bad input, tile mutant 5, ends with a counterexample. Verdict
       of each group::

         summary: engine_0 (smtbmc yices) returned pass for basecase
         summary: engine_0 (smtbmc yices) returned pass for induction
         DONE (PASS, rc=0)
   * - M3
     - Surviving mutant of release 1.4's draw at the top, control mutant 101:
       one register of a tile's first distance stage (``u_tile0``, candidate
       7, row 2 of ``u_first``) loads under ``hold`` too. While a tile is
       held its strip and reference registers keep their values, so the
       register reloads what it holds, and the top's benches cannot tell.
     - low
     - None needed: the mutant is equivalent to the RTL. The benches are
       locked for this release, and neither the design nor the draw is
       changed.
     - Proved by ``make mutant-proofs`` (runs ``tile_stage_enable``): the
       tile miter of row M2 on the mutated copy, all nine groups in 56 s on
       the release 1.4 RTL; its bad input, tile mutant 5, still ends with a
       counterexample (mutant proofs document, Results).
   * - C1
     - Change of release 1.2.1 to the register port's crossing. The register
       block's pending set (281 flops) held its value with no clock gate,
       0.407 mW in release 1.2's sign-off power table, because its write enables
       started on the held request, a bounded crossing, which synthesis leaves
       as multiplexers. The ``clk`` side now copies the held request in the
       first cycle of the synchronized request and runs the access from the
       copy one cycle later. Worked through the ports and registers document
       case by case, the change held every row of the reset-during-access
       table, the first access after each reset, the withdrawal of a waiting
       write and the reset lengths, but not the 5th ``reg_clk`` edge of
       ``reg_ack``: with the extra cycle, the request's and acknowledge's wires
       may take 835 ps together, and the 833 ps bound on each allowed more (a
       simulation with 420 ps on each took the 6th edge in 6 of 400 accesses,
       and 833 ps on each in all). The documents also credited the
       acknowledge and the read data alone with keeping a ``clk`` reset from
       running an access twice.
     - low
     - Each synchronizer wire is bounded at 350 ps in func, which leaves 135
       ps of the 835. The specification and the ports and registers document
       name the flag that marks the synchronized request as seen, which has
       no reset and keeps an access from running twice, and the copy, whose
       lack of reset lets a waiting access run on its own address after a
       ``clk`` reset.
     - ``nlm_top_tb`` runs ``+test=registers`` and ``+test=resets`` pass in
       the sign-off bench run of the RTL (16 of 16 items), with the top's
       coverage and mutant bars; the bounds are held by sign-off's slack
       check. Sign-off's crossings check finds the 41 copied bits qualified
       and nothing unlisted. Closed in the clean build of release 1.2.1 (run
       record "Release 1.2.1"). From release 1.3 the own check "Register port
       timing" (``make check-reg_port_timing``) puts the delays on both wires
       in simulation and takes every phase of ``clk`` against ``reg_clk`` in
       1,666 accesses: at the 350 ps bounds every ``reg_ack`` rises at the 5th
       edge, and at 420 ps, its bad input, 12 rise at the 6th and the check
       fails.
   * - D1
     - Change of release 1.4 to the tile's distance unit (ones' complement
       differences, three 3:2 levels in distance 1, the add in distance 2).
       The synthesis setting that the change rests on was not part of it. At
       the common leakage price of 0.04, synthesis of the new unit takes
       21.7% SLVT and the layout 23.4%, over release 1.1's 15.7%, and the
       flow's own check only stops synthesis above 25%.
     - high
     - The tile is synthesized at a leakage price of its own, 0.25 (8.5% SLVT
       from synthesis), committed with the change; the top keeps 0.04.
     - The SLVT share of the clean build of release 1.4 in the own targets
       check (run record "Release 1.4").
   * - D2
     - Same change. Leakage rose above release 1.3's at TT and SS (0.0538
       against 0.0479 mW at TT in sign-off's table, about 13% at SS), and the
       tile held more SLVT cells than in 1.3 (3,623 against 3,306), because
       both distance stages now fill the period.
     - medium
     - The ECO's setup margin and threshold recovery keep 8 ps in place of 12
       and 16. Three further attempts did not reach 1.3's figure: a leakage
       price of 0.5 (18.26 mW), a clock tree of LVT buffers, built so or
       swapped after routing, and useful skew from the tree builder. The miss
       stays listed with its figure.
     - Open. The own targets check holds the tile and the block to release
       1.3's leakage, and signoff/pending lists the miss with the figures of
       the clean build (run record "Release 1.4").
   * - D3
     - Same change. The tile's mutant proof read ``partial_centre`` and a
       third distance stage, which no longer exist, so ``make
       mutant-proofs`` could not compile its miter.
     - medium
     - The miter follows the two stages, in nine groups.
     - ``tile_hold_term`` proved all nine groups on the new RTL, and the bad
       input ``tile_valid_inverted`` gave its counterexample in group 1
       (mutant proofs document, Results).
   * - D4
     - Same change. The specification, the ports and registers document and
       the README still gave a latency of 19 cycles, while the testbench
       prints 18.
     - low
     - Every statement of the latency gives 18 cycles from release 1.4.
     - Tile testbench runs, ``FIGURE latency_cycles 18`` in the tile's
       sign-off bench run (run record "Release 1.4").
   * - D5
     - Same change. An unnamed generate block renamed the compressor's
       registers, a lint run with every warning on reported four warnings
       (the unnamed block and three inputs that some instances leave unused),
       and a header comment still named a third stage.
     - low
     - The block is named, the unused inputs are marked in the RTL, and the
       comment is corrected.
     - A lint run with every warning on is clean on the tile.

Not reached
===========

These questions were not worked through and stay open: hold across the tile
boundary at the fast corner, the joins between tile and top chains in shift
mode, and IR drop over the tiles with real power figures (release 1.3 judges
it with each tile at its power under the top's workload). Disparity rows whose
byte count does not match the row were reached only as far as R11 and the
STATUS bit for a misplaced ``disp_tlast``.
