First sign-off of the tile
==========================

The tile was built at ``WINDOW_COLUMNS = 9`` from a clean stage list with ``make -f tools/tools.mk
THREADS=4 tile-views`` (synthesis, layout to GDS and the views at SS, TT and FF), then signed off
whole with ``signoff run signoff/nlm_tile.toml -j 4``. The layout is the one of the run record "Tile
timing at nine window columns" (row ``nlm_tile``).

First run
---------

Four checks failed::

    FAIL  structure    5 of 6 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  equiv        4 of 5 items passed
            fail registers: 1 of 3435 registers' next states differ from the synthesised netlist: u_products.u_first.g_row[3].kept[18]
    FAIL  rtl          4 of 5 items passed
            fail registers: 1 of 3435 registers' next states differ from the RTL: u_products.u_first.g_row[3].kept[18]
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for nlm_tile: run once with --record, and commit it

The first three have one cause. Synthesis drives ``scan_out[0]`` from a tie cell whose net also feeds
a constant flop (``kept[18]``). The chain stitching moves the port onto the buffer at the end of its
chain, but the old tie net kept the name ``scan_out[0]``. The DEF keeps that name, and sign-off, which
reads the layout flat, joins the net to the port bit, so the tie and the chain's buffer drive one
net and the constant flop seems to load the chain's value. The netlist that the flow writes renames
such a net (``net_scan_out_0_``), which is why the equivalence proof of the placed netlist in CI
passed.

The stitching now renames the old net (``scan_out_old_0``), and the layout check fails on any net that
carries a port's name without its pin. It failed so on the first run's database::

    FAIL net scan_out[0] is not the net of the port of that name

``record`` fails because ``runs/signoff.csv`` holds no row for the tile yet.

Second run
----------

With the rename in place (placement onward rerun, same figures), every check passed but ``record``.
A third whole run on the same build, with ``--record``, wrote the 13 main figures to
``runs/signoff.csv`` and ended::

    SIGNOFF PASS nlm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``record`` compares nothing in the run that writes the file, so it is first judged in the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - failed checks
     - structure, equiv, rtl, record
     - record
   * - setup slack, func SS (ps)
     - +33.8
     - +33.8, ``u_input.row_data[350]`` to ``u_distance.g_candidate[5].u_first.g_row[4].kept[9]``
   * - hold slack, func FF (ps)
     - +6.1
     - +6.1, ``strip_data[379]`` to ``u_input.reference[179]``
   * - hold slack, func SS and TT (ps)
     - +24.1, +12.7
     - +24.1, +12.7
   * - clock latency, skew, slew
     -
     - 198 ps at SS, 24 ps skew, 25.6 ps slew at TT
   * - placed cells, cell area
     - 27,050, 4,013.6 um2
     - 27,050, 4,013.6 um2 (65.2% of the core)
   * - die
     - 68.742 x 95.31 um
     - 68.742 x 95.31 um
   * - router violations, DRC, opens, shorts
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - power, IR drop
     - 7.65 mW
     - 7.65 mW at TT, 0.28% on VDD (limit 1%)
   * - latency
     - 19 cycles
     - 19 cycles

Open points
-----------

- The rtl check proved all but 3 of 10,316 compare points and ran those (``product_sum[16]`` to
  ``[18]``) for 20,000 random cycles. The equivalence check of the tool layer proves the
  synthesized netlist equal to the RTL, and sign-off's ``equiv`` proves the final netlist equal to the
  synthesized one, so the chain of proofs is whole, but the rtl check alone is not.
- The DRC deck ran on 36 of the die's 70 windows; the other windows are unchecked.
- Hold at the strip ports is 6.1 ps at FF. Flat timing across the top may take some picoseconds of
  that, so the top's flat report must be read for these paths.
- One control mutant survived (the check still passed at 95%): ``u_input.hold`` stuck at 0 in
  ``u_input.transfer`` (``rtl/tile/nlm_tile_input.sv``, line 27). That is for the tile bench.
