Timing models per mode
======================

The release 1.0 models were written once a corner in the layout's own mode, at the functional clocks
with ``scan_en`` free, and from the constraints with their 5% variation. The top's model therefore
held a ``scan_en`` setup check of 1,474 ps at SS, more than a period, and every arc held the
variation, which a SoC applying its own counts twice. This run writes the models again from the same
layouts, in each mode and without the variation, and compares each level's model with its netlist.

Cause and fix
-------------

Both faults came from the one constraints file that the views read: the flow's mode leaves
``scan_en`` free, and the derates sat in it beside the clocks. ``flow/common/views.tcl`` now takes the
mode, and the make targets feed it the level's constraints without their ``set_driving_cell`` and
``set_timing_derate`` lines. The session writes the constraints back and stops if either is still
there. Six models a level are written, func and shift at SS, TT and FF, one corner a session. The
top's flow and sign-off read the tile's func models (integration notes, section Timing models).

All figures below are from the release 1.0 layouts (the build of commit 641ce1f), with the models
written by ``make tile-views-only top-views-only THREADS=3`` (15 s for the tile's six, 32 s for the
top's) from the flow's extraction, as the package delivers it.

Before and after
----------------

Same layouts, same extraction, SS, func. A check's figure is the middle entry of its fall table.

==========================================  ==============  ==============
figure                                      release 1.0     per mode
==========================================  ==============  ==============
top, ``scan_en`` setup at 0 ps slew         1,474.1 ps      no arc
tile, inputs with checks                    698             697
top, inputs with checks                     159             158
tile, minimum period                        916.4 ps        869.7 ps
top, minimum period of ``clk``              861.5 ps        812.5 ps
tile, ``strip_data[516]`` hold check        113.5 ps        97.2 ps
top, ``mono_tdata[27]`` hold check          243.8 ps        206.0 ps
==========================================  ==============  ==============

The minimum periods still hold the 28 ps of setup uncertainty: written without it, the tile's is
841.7 ps. The tile's func and shift models differ by at most 0.22 ps in any table. The top's differ
at the reset pins, where ``scan_mode`` decides what the pin reaches: ``rst_n`` setup is -369.6 ps in
func and 221.6 ps in shift at SS, and ``reg_clk``'s minimum period is 589.1 and 582.9 ps.

Model against netlist
---------------------

``make check-models THREADS=3`` took 20 s and passed. From ``build/checks/models/final/models.rpt``::

    nlm_top func SS (slack in ps; model less netlist)
    group     direction check  ports    netlist      model difference
    luma_     output    setup     43    -212.06    -215.44      -3.38
    luma_     output    hold      43     631.13     632.88      +1.74
    largest difference at one port: -3.38 ps, luma_tvalid output setup
    models: pass

The slacks count the port budgets from the clock edge at the block's pin, so they are not sign-off's.

=========  ======  ===========================  ===========================
level      corner  largest, flow's extraction   largest, sign-off's
=========  ======  ===========================  ===========================
nlm_tile   SS      1.61 ps                      1.91 ps
nlm_tile   FF      1.12 ps                      1.36 ps
nlm_top    SS      3.38 ps                      3.02 ps
nlm_top    FF      2.67 ps                      2.30 ps
=========  ======  ===========================  ===========================

The sign-off column times models written from sign-off's ``SS.spef`` against sign-off's own netlists.
The tolerance is 5.0 ps (derivation in the integration notes). ``make check-models-case`` (41 s) ran
both bad models. The top with its ``luma_`` tables 5% too large failed 88 port figures at SS in each
mode, by up to 40.21 ps, and no other group. The tile with its ``cfg_`` checks 10% short failed all 37
hold figures at SS, by up to 11.41 ps, but only 15 of 37 at FF, where 10% of a smaller check stays
near the tolerance.

Not checked
-----------

Top's sign-off on the tile's func models
----------------------------------------

``signoff run signoff/nlm_top.toml --only slack,constrained,electrical -j 3`` on the same top layout,
with the tile's func models in its ``[[macro]]``, passed all three checks (18 min)::

    PASS  slack        36 of 36 items passed, 374 s
    figures: period_ns=0.941 setup_slack_ns=0.076693 hold_slack_ns=0.00995 timed_endpoints=60360

The worst slacks are those of release 1.0 in every mode and corner, because they lie in the top's own
logic. The tiles' 32 ``scan_in`` pins are timed in both modes. The paths that end at a tile pin gain
what the 5% inside the old checks had cost:

=====================  ======================  ======================
paths into a tile      release 1.0 models      func models
=====================  ======================  ======================
setup, func SS         161.1 ps                177.2 ps
hold, func FF          52.9 ps                 60.3 ps
=====================  ======================  ======================

The top's sign-off no longer puts variation on the tile's side of those paths. The flat timing check,
which reads the tile's netlist rather than its model, still does.

Not checked
-----------

The models were built at the committed period of 941 ps. The TT models are written and read back by
the views check but not compared with the netlist. No whole sign-off of either level, and no run of
``make checks`` or ``make handoff`` as a whole, was made with the new models; the views check and the
manifest were not run on the new package.
