Top clock skew for release 1.4
==============================

Release 1.4 holds the clock of the top's own registers within 35 ps at SS in
func mode, with the stream input registers leading by at most 40 ps
(specification, section Clock tree at the top). Release 1.3's layout, rebuilt
from commit 67648eb, gave the same figures as its record: 58.27 ps over all
10,669 own registers, and 48.27 ps without the 94 stream input registers that
lead. Every figure below is from ``make clock-tree-report`` unless a line says
otherwise.

Causes
------

The early end is the two ``u_color_input`` gates that ``port_clock.tcl`` hangs
one level higher, 32.5 ps before the mean after routing. They lead on purpose,
and the specification now states that lead with its bound. Without them the
early end was a leaf of nine ``u_registers`` flops on a ``BUFx2`` at 417.0 ps.

The late end was the line buffers. Each one is clocked through its own gate
(``ICGx1``) and a ``BUFx8`` that the tree puts under the gate, and that buffer
takes about 50 ps into the macro's 25 fF clock pin, where a gate's leaf of 32
flops takes about 40 ps. The 24 line buffers spread from 433.7 to 465.3 ps,
depending on the leaf that their gate hangs on. Behind them came the collector's
27-bit bank (``clockgate$_33``, up to 461.6 ps), whose two leaves sit 50 um apart
on one gate output, and feeder banks that the tree split into an inverter under
the gate and up to seven leaf inverters (291 registers, up to +19 ps).

Fix
---

``flow/nlm_top/clock_balance.tcl`` runs after ``port_clock.tcl`` in the tree
stage, before hold repair, on placement's estimates. It takes the mean arrival
of the registers of ``clk`` (line buffers included, the moved gates' registers
and the tiles left out) and, for each leaf more than 4 ps off it, picks the size
of the leaf's driver that brings the leaf nearest the mean, then the size of the
gate above a buffered leaf (a line buffer's ``ICGx1``), then sizes each branch
whose leaves are off together. A leaf still early gets one buffer ahead of its
driver. No size may take a register's clock slew over the tree's 60 ps aim. The
cells that it touches are kept from later repairs.

Attempts
--------

=====================================  ===========================================================
attempt                                result
=====================================  ===========================================================
banks under one leaf: the inverter     on estimates the collapsed banks spread from -12 to +20 ps
under the gate made a buffer that      inside their one leaf, since their flops lie up to 40 um
drives the whole bank                  apart; not kept
late gates moved one level up through  each move loads the upper tree net with a long wire, and the
a buffer of their own                  siblings on it came 25 ps later; not kept
sizing without a slew bound, leaves    31.29 ps on sign-off's extraction, but 104 register clock
held to 6 ps                           pins reached 70.1 ps at TT and the clocks check failed
sizing within the 60 ps slew aim,      33.19 ps on the flow's extraction
6 ps
sizing within the 60 ps slew aim,      29.56 ps on the flow's extraction, kept
4 ps
=====================================  ===========================================================

The tree builder's own ``repair_clock_tree -no_timing -max_skew 20`` was tried
on the built tree. It counts the tiles' clock pins in its skew (75.6 ps), and
its one round made that worse and was undone.

Results
-------

Sign-off's SS extraction of each build (``signoff run signoff/nlm_top.toml
--only slack,clocks,electrical``):

======================================  =====================  =====================
figure                                  before (67648eb)       after
======================================  =====================  =====================
own registers less the leading ones     10,575                 10,585
midway arrival, min to max              416.99 to 465.26 ps    423.44 to 454.30 ps
skew of those (limit 35 ps)             48.27 ps               30.87 ps
earliest group                          ``u_registers`` leaf   ``clockgate$_81``
latest group                            ``u_mono_buffer0``     ``clockgate$_33``
stream input lead (limit 40 ps)         32.56 ps               32.81 ps
all own registers                       58.27 ps               47.52 ps
line buffers                            433.67 to 465.26 ps    431.84 to 446.32 ps
setup slack at SS                       +46.07 ps              +45.37 ps
hold slack at FF                        +5.89 ps               +5.97 ps
hold buffers                            692                    +5.97 psBUF
slack, clocks, electrical               pass                   pass
======================================  =====================  =====================

After the fix the early end is a feeder gate of four flops (``clockgate$_81``,
an ``ICGx1``) at 423.4 ps and the late end the collector's bank at 454.3 ps, on
the same leaf that was late before. The mono input gates that ``port_clock.tcl``
moves now lead by 10.7 to 12.7 ps, and the color ones by 32.0 to 32.8 ps, inside
the bound. The report line of the result::

    arrival  clk  balanced  10585  423.44  439.77  454.30  30.87

Not checked
-----------

The whole sign-off of the top was not run on this layout, nor the own checks.
The flow was run with the tile of this commit; a tile change moves the tiles'
pins and the tree with them, so the figures need a new run then. The banks that
the tree splits under their gates are still split (291 registers); they are
sized back towards the mean instead. The estimates put the leaves within 4 ps,
while the routed layout spreads them over about 30 ps, so the margin to 35 ps
rests on the step from estimates to extraction.
