Where the power goes in release 1.1
===================================

This record splits the power of release 1.1 by cell role and by unit, at both levels, so that the
power work of release 1.2 starts from measured classes. It reads the build of release 1.1 (a clean
clone of commit bd12e5d, ``make signoff``) and changes nothing in it. The run was
``make power-report POWER_BUILD=<that build>`` with the scripts of commit b83ac47, which wrote
``build/power/nlm_tile_breakdown.rst`` and ``build/power/nlm_top_breakdown.rst``. It took about four
minutes, most of it in the two leakage runs at SS.

Every TT figure below is sign-off's own, from the power table of its power check (TT, 833 ps, the
tile bench's workload and the top's sustained workload). The script only regroups it. Logic cells
carry no unit in their names, because synthesis is flat, so each takes the unit of the registers
that it feeds (or, where it feeds none, of those that feed it). At the tile 23,973 of the 27,434
cells took their unit from the registers that they feed and 26 from those that feed them. At the
top it was 27,045 and 6,421 of 44,335, and 35 cells (0.18 mW) reach no register either way.

The leakage at SS (0.63 V, 100 C, the standby case) comes from our own run of the static timer on
the final netlist with the SS libraries of all three thresholds and sign-off's activity file. The
same script with the TT libraries gave sign-off's TT leakage back: 0.0632 mW at the tile, the same
in every instance, and 14.37 uW against 14.37 uW for the top's own cells (the largest difference
1.1 nW, on ``rebuffer`` cells).

The tile
--------

The tile draws 8.987 mW. Flops, clock gates and clock tree together take 6.04 mW, two thirds of
it, and logic takes a quarter.

======================  ======  ========  =========  ==========  ========  =====  ==========
role                    cells   internal  switching  leakage TT  total     share  leakage SS
                                (mW)      (mW)       (mW)        (mW)             (mW)
======================  ======  ========  =========  ==========  ========  =====  ==========
flops                   3,435   2.860     0.394      0.0168      3.271     36.4%  0.1128
clock gates             466     0.519     0.346      0.0035      0.869     9.7%   0.0262
clock tree              223     0.690     1.211      0.0028      1.903     21.2%  0.0176
hold buffers            1,664   0.186     0.049      0.0002      0.236     2.6%   0.0022
repair buffers          2,427   0.042     0.252      0.0173      0.312     3.5%   0.1146
port buffers            709     0.058     0.069      0.0003      0.127     1.4%   0.0023
logic                   18,510  0.976     1.271      0.0224      2.269     25.3%  0.1607
fill, tap and decap     25,463  0         0          0           0         0      0
total                   52,897  5.331     3.592      0.0632      8.987     100%   0.4363
======================  ======  ========  =========  ==========  ========  =====  ==========

The flops are 1,327 SDFHx1 RVT (1.216 mW), 828 SDFHx1 LVT (0.911 mW), 789 SDFHx2 RVT (0.595 mW),
331 SDFHx1 SLVT (0.387 mW) and 160 others. The clock tree's power sits in its SLVT drivers: 28
BUFx12f (0.555 mW) and 42 BUFx6f (0.509 mW).

===============  ======  ========  =========  ==========  ========  =====  ==========
unit             cells   internal  switching  leakage TT  total     share  leakage SS
                         (mW)      (mW)       (mW)        (mW)             (mW)
===============  ======  ========  =========  ==========  ========  =====  ==========
u_distance       17,663  3.029     2.441      0.0331      5.503     61.2%  0.2327
u_input          3,306   1.606     0.659      0.0136      2.278     25.4%  0.0898
u_products       2,688   0.230     0.172      0.0041      0.406     4.5%   0.0307
u_weight         2,605   0.212     0.135      0.0078      0.355     4.0%   0.0510
u_config         562     0.153     0.122      0.0031      0.278     3.1%   0.0211
u_normalize      346     0.049     0.035      0.0010      0.085     0.9%   0.0066
u_accumulate     264     0.052     0.028      0.0006      0.081     0.9%   0.0044
===============  ======  ========  =========  ==========  ========  =====  ==========

The clock tree's trunk feeds every unit, and the rule gives each trunk buffer to the unit with the
most flops below it, which is ``u_distance``. Its share therefore includes most of the trunk.

The top
-------

The block draws 143.444 mW. Half of it is the eight tiles, each counted at the tile bench's
8.987 mW as sign-off counts it, and 46.2 mW is the line buffers (22.2 mW from their Liberty and the
24.0 mW that sign-off adds from the locked limits). The top's own cells draw 25.35 mW.

======================  =======  ========  =========  ==========  ========  =====  ==========
role                    cells    internal  switching  leakage TT  total     share  leakage SS
                                 (mW)      (mW)       (mW)        (mW)             (mW)
======================  =======  ========  =========  ==========  ========  =====  ==========
tiles (8)               8        42.652    28.737     0.5057      71.894    50.1%  3.4907
line buffers            24       18.492    0.618      3.0936      22.204    15.5%  3.0936
line buffer addition    24       -         -          -           24.000    16.7%  -
repair buffers          8,353    1.015     7.325      0.0025      8.342     5.8%   0.0293
flops                   10,683   5.214     1.182      0.0037      6.399     4.5%   0.0450
clock tree              478      1.623     3.684      0.0001      5.307     3.7%   0.0020
logic                   19,808   0.826     2.118      0.0044      2.949     2.1%   0.0495
clock gates             1,648    1.334     0.650      0.0033      1.987     1.4%   0.0332
hold buffers            3,095    0.238     0.092      0.0003      0.331     0.2%   0.0042
port buffers            238      0.017     0.015      0.0000      0.032     0.0%   0.0005
fill, tap and decap     264,458  0         0          0           0         0      0
total                   308,817  71.410    44.421     3.6137      143.444   100%   6.7479
======================  =======  ========  =========  ==========  ========  =====  ==========

The repair buffers are 7,815 ``rebuffer`` cells (7.695 mW, 6.78 mW of it switching) and 538
``load_slew`` cells (0.646 mW). The clock tree is all RVT, and its 105 BUFx12f draw 2.53 mW.

========================  =======  ========  =========  ==========  ========  =====  ==========
unit                      cells    internal  switching  leakage TT  total     share  leakage SS
                                   (mW)      (mW)       (mW)        (mW)             (mW)
========================  =======  ========  =========  ==========  ========  =====  ==========
``u_tile0`` to ``7``      8        42.652    28.737     0.5057      71.894    50.1%  3.4907
line buffer addition      24       -         -          -           24.000    16.7%  -
u_feeder                  33,537   7.586     13.175     0.0102      20.770    14.5%  0.1178
u_color_buffer0 to 11     72       9.240     0.335      1.5468      11.122    7.8%   1.5471
u_mono_buffer0 to 11      71       9.273     0.291      1.5468      11.111    7.7%   1.5471
u_registers               2,094    0.970     0.280      0.0005      1.251     0.9%   0.0058
u_color_writer            1,237    0.236     0.380      0.0003      0.617     0.4%   0.0035
u_mono_writer             1,226    0.231     0.385      0.0003      0.616     0.4%   0.0040
u_row_control             1,951    0.289     0.158      0.0014      0.449     0.3%   0.0137
u_mono_input              788      0.254     0.186      0.0003      0.441     0.3%   0.0029
u_color_input             909      0.241     0.165      0.0003      0.406     0.3%   0.0039
u_collector               1,523    0.197     0.182      0.0006      0.380     0.3%   0.0071
no register either way    35       0.086     0.090      0.0000      0.177     0.1%   0.0001
u_reg_port                613      0.102     0.027      0.0003      0.129     0.1%   0.0030
u_disparity_input         256      0.041     0.026      0.0001      0.068     0.0%   0.0011
u_reset_sync              6        0.007     0.003      0.0000      0.010     0.0%   0.0001
the top's own registers   9        0.001     0.000      0.0000      0.001     0.0%   0.0000
========================  =======  ========  =========  ==========  ========  =====  ==========

The feeder holds 20.8 mW of the top's own 25.35 mW, and 7.89 mW of that is repair buffers
(``rebuffer`` 7.26 mW, ``load_slew`` 0.63 mW). Buffers that drive only tile pins reach no register
forward, so the rule gives them the unit of the registers that drive them.

Leakage
-------

==============  =========  =========  =========  =========
threshold       tile, TT   tile, SS   top, TT    top, SS
                (mW)       (mW)       (mW)       (mW)
==============  =========  =========  =========  =========
RVT             0.0015     0.0201     0.0061     0.0830
LVT             0.0094     0.0906     0.0082     0.0805
SLVT            0.0523     0.3257     0.0000     0.0001
line buffers    -          -          3.0936     3.0936
tiles           -          -          0.5057     3.4907
total           0.0632     0.4363     3.6137     6.7479
==============  =========  =========  =========  =========

At the tile the SLVT cells, 15.7% of them, leak 82.7% at TT and 74.6% at SS. The 949 SLVT
``rebuffer`` cells alone leak 0.0170 mW at TT, as much as all 3,435 flops. The top's own cells leak
little at either corner. Its leakage is the line buffers' and the tiles'.

Clock gating
------------

Each gate's flops were found by following its gated clock through buffers and inverters to flop
clock pins, and each enable duty is the static probability of the gate's ``ENA`` pin in sign-off's
activity file.

==========================================  ========  ========
figure                                      tile      top
==========================================  ========  ========
clock gates                                 466       1,648
gates that clock flops                      466       1,624
gates that clock one line buffer each       -         24
flops behind a gate                         2,741     9,668
flops not behind a gate                     694       1,015
flops per gate, mean                        5.9       6.0
flops per gate, median                      6         6
flops per gate, largest                     6         6
enable sources, after buffers               23        115
gates on the most shared enable             101       110
mean enable duty                            0.317     0.169
gates open more than 0.9 of the time        none      none
gates with one or two flops                 none      none
==========================================  ========  ========

============================  =============  =============
flops behind the gate         tile gates     top gates
============================  =============  =============
3 to 4                        1              4
5 to 6                        465            1,620
more than 6                   0              0
============================  =============  =============

No gate clocks more than six flops, so the gates are many, small and loaded alike. At the tile the
466 gates hang on only 23 enable sources, and one enable drives 101 of them. That count is an upper
bound on the distinct enables, since two copies of the same enable logic count twice. The line
buffers' 24 gates are open 0.195 to 0.256 of the time.

=========================  =====  =======  ======  ========  ======  ======
unit                       gates  enable   flops   flops     flops   mean
                                  sources  behind  per gate  not     enable
                                                             behind  duty
=========================  =====  =======  ======  ========  ======  ======
**tile**
u_distance                 297    6        1,780   6.0       0       0.407
u_config                   51     9        272     5.3       37      0.001
u_input                    42     2        250     6.0       655     0.023
u_weight                   27     3        162     6.0       0       0.407
u_products                 27     2        161     6.0       0       0.407
u_normalize                13     4        66      5.1       1       0.130
u_accumulate               9      2        50      5.6       1       0.257
**top**
u_feeder                   1,355  33       8,120   6.0       103     0.186
u_collector                95     11       550     5.8       23      0.022
u_row_control              48     24       264     5.5       116     0.000
u_color_input              35     5        210     6.0       9       0.137
u_mono_input               35     5        210     6.0       9       0.142
u_color_writer             19     2        112     5.9       26      0.229
u_mono_writer              19     2        112     5.9       26      0.239
u_disparity_input          18     9        90      5.0       12      0.011
u_color_buffer0 to 11      12     12       0       -         0       0.238
u_mono_buffer0 to 11       12     12       0       -         0       0.238
u_registers                0      0        0       -         571     -
u_reg_port                 0      0        0       -         116     -
u_reset_sync               0      0        0       -         3       -
the top's own registers    0      0        0       -         1       -
=========================  =====  =======  ======  ========  ======  ======

At the tile 655 of the 694 flops outside any gate are in ``u_input``, which draws 2.28 mW. At the
top, ``u_registers`` and ``u_reg_port`` run ungated on the register clock.

Checks of the script
--------------------

``make power-cases`` ran the three bad tables of ``tests/cases/power/``, and each failed for its
own reason::

    empty: failed as it must: power breakdown: FAIL (.../empty.tsv: empty table)
    no_role: failed as it must: power breakdown: FAIL (no role for _27177_ (AND5x9_ASAP7_75t_R))
    truncated: failed as it must: power breakdown: FAIL (.../truncated.tsv:5: unparsed line)
    power-cases: pass

A case whose failure did not match its reason made the target fail, and ``make power-report``
pointed at a folder without a build stopped at the first missing netlist.

Not measured
------------

- Each tile's power under the top's workload. The top counts every tile at the tile bench's figure,
  and no flat power run of the top with the tiles' netlists was made here.
- The line buffers have a typical view only, so their power is an estimate, and their SS leakage is
  the TT figure of that view. The tiles' SS leakage at the top is eight times the tile's own SS run.
- Dynamic power at SS or FF. The SS run is for leakage only.
- In the SS run, 4,939 of the top's 199,333 pins (the line buffers' and tiles' outputs and the
  inputs on their nets) are read by the timer from their drivers, not from the activity file. The
  TT run with the same script matched sign-off's leakage, which suggests that sign-off reads them
  the same way, but this was not checked inside sign-off.
- A cell's role rests on its Liberty and its name prefix, so a repair buffer that layout placed on a
  clock net would count as a repair buffer, not as clock tree. A walk back from every clock pin of
  the 1.1 layouts, made once outside the script, found only clock-tree cells on the clock nets (223
  at the tile, 478 at the top), but the script does not check this itself.
