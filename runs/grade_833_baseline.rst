Release 1.0 timed at 833 ps
===========================

Before anything was laid out again for the 1.2 GHz grade, we timed the release 1.0 layouts (commit
564af77, the release's clean build) at 833 ps. The period was changed to 833 ps in a scratch copy of
both levels' constraints and design files, and sign-off's ``slack``, ``clocks``, ``electrical`` and
``sdc`` checks ran on the unchanged final DEFs with their own fresh extraction (``signoff run ...
--only slack,clocks,electrical,sdc``). The tile's boundary budgets stayed at the 1.0 split (565 ps
to the top). The failing endpoints were then grouped by their start and end registers, with bus
indices dropped, from a timing session on sign-off's own database and SS parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS (func)
     - failing endpoints
     - TNS
     - hold WNS at FF
     - other items
   * - tile
     - -74.2 ps
     - 1,272 of 7,335
     - -40.26 ns
     - +6.1 ps
     - none; electrical and sdc pass
   * - top
     - -31.3 ps
     - 39 of 30,085
     - -0.60 ns
     - +9.95 ps
     - ``min_period`` of the tile's clock pin -83.4 ps (the tile's view at 833 ps)

Neither level has a hold or electrical failure at 833 ps. Only the functional mode fails: shift runs
at 10 ns.

Tile classes
------------

Every stage of the datapath misses by about the same amount, which is what a pipeline balanced for
941 ps looks like at 833 ps. The two loops that the architecture fixes at one cycle, the 25-bit
accumulator and the divider's remainder, miss by as much as the open paths.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``u_input.row_data``
     - ``u_distance`` first carry-save level
     - 246
     - -74.2
   * - ``u_products.product_sum``
     - ``u_accumulate.weighted`` (loop)
     - 6
     - -73.9
   * - ``u_input.reference``
     - ``u_distance`` first carry-save level
     - 592
     - -73.8
   * - ``u_weight.weight``
     - ``u_products`` first level
     - 45
     - -73.6
   * - ``u_normalize.remainder``
     - ``u_normalize.remainder`` (loop)
     - 14
     - -67.6
   * - ``u_products`` first level
     - ``u_products.product_sum``
     - 4
     - -66.9
   * - ``u_accumulate.weighted``
     - ``u_normalize.remainder``
     - 1
     - -61.1
   * - ``u_weight.weight``, ``weight_centre``
     - ``u_products.middle_weights``, first level
     - 17
     - -54.6
   * - ``u_distance`` second level, ``stage_mono``, ``u_config.shift_mono``
     - ``u_distance.distance``, ``u_weight.weight``
     - 87
     - -52.4
   * - port ``rst_n``
     - clock gate enables, ``u_config.table_entries``, ``u_normalize``
     - 240
     - -47.0
   * - port ``hold``
     - clock gate enables
     - 18
     - -12.5

The accumulator's worst path is a ripple of eleven full adders and three majority cells, as the 1.0
sign-off showed. A second synthesis at 833 ps (with the same 1.10 synthesis derate) built a wider
carry network at the top of that adder and met every register path by its own estimate, with
4,114 SLVT cells (17.5%). Laid out with the 1.0 settings it still routed at -92.6 ps. Its floorplan
log reads::

    repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
    [INFO RSZ-0051] Resized 12914 instances: 110 up, 0 up match, 0 down, 12804 VT

With SLVT barred in layout, that repair swaps the SLVT cells that synthesis chose for slower ones,
and the routed tile kept 258 of the 4,114 (0.9%). The adder structure follows the clock that
synthesis is given, so the loss is in layout, not in the adders.

Top classes
-----------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
   * - ``mono_tdata``, ``mono_tvalid``
     - ``u_mono_input`` port registers
     - 7
     - -31.3
   * - ``scan_in``
     - ``u_color_input.entry_q`` (SI pins, timed in function)
     - 14
     - -27.1
   * - ``disp_tdata``, ``disp_tuser``, ``disp_tlast``, ``disp_tvalid``
     - ``u_disparity_input`` port registers
     - 11
     - -20.4
   * - ``u_disparity_input`` read pointer
     - ``u_feeder.u_mono_loader.read_address``
     - 4
     - -18.5
   * - ``luma_tready``
     - ``u_collector``
     - 3
     - -13.8

Every input class runs through a chain of hold buffers. The ``mono_tdata[27]`` path holds nine
``BUFx2``, 260 ps at SS, yet its hold slack at FF is +55 ps::

    Startpoint: mono_tdata[27] (input port clocked by clk)
    Endpoint: u_mono_input.input_data_q[27]$_DFFE_PP_
      0.4240    0.9511 v input external delay
      0.0295    0.9828 v hold16701/Y (BUFx2_ASAP7_75t_R)
      ...
      0.0290    1.2554 v hold18567/Y (BUFx2_ASAP7_75t_R)
                1.2242   data required time
               -0.0313   slack (VIOLATED)

At FF the port register's clock arrives 19 ps after the mean, and the 5% derates on about 270 ps of
tree add 27 ps, so the path needs some 40 ps at FF, four buffers. The layout flow's hold repair, in two
rounds at the tree and at global routing, added more than twice that. The scan inputs' paths were
worse still, because the layout constraints bounded them at 7.5 ns, so nothing held their hold
buffers back, while sign-off times the SI pins in function.

The ``min_period`` item is the tile's own timing, which its view carries to the top, and goes when the
tile meets 833 ps.

What went unchecked
-------------------

Only the four timing checks ran. The period was changed in a scratch copy, not in the repository, and
nothing was laid out again, so these layouts are release 1.0's.
