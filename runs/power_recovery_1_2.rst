Power recovery at 833 ps
========================

This record follows the power work of release 1.2 from the breakdown of release 1.1 (run record
"Where the power goes in release 1.1") to the settings of the release. Every power figure is
sign-off's ``power_mw`` (TT, 833 ps, the level's workload) from ``signoff run signoff/<level>.toml
--only power,slack`` (with ``clocks``, ``electrical`` and ``sdc`` where the table says so), each
run with its own output folder, on layouts built with ``THREADS=4``. Slack is sign-off's: setup at
SS and hold at FF over both modes. The tree's figures are the tree builder's own report of the tree
stage (its log's buffers, latency, skew and largest slew at a register, at SS).

The tile
--------

Each build changes one thing against the row it names; "1.1" is commit a0cdecf, whose build equals
release 1.1 (sign-off read 8.987 mW on it again).

=====  ===========================================  ======  =====  =====  ======  ======  =====  ======
build  change                                       gates   tree   skew   slew    power   setup  hold
                                                            bufs.  (ps)   (ps)    (mW)    (ps)   (ps)
=====  ===========================================  ======  =====  =====  ======  ======  =====  ======
1.1    -                                            466     223    19.3   33.1    8.987   +8.5   +9.0
e1     1.1, leaves aim at 60 ps                     466     110    7.7    53.5    8.916   +16.1  +6.5
e3     1.1, gates of up to 32 bits                  91      270    8.9    33.4    7.922   +13.8  +5.0
e4     e1, strip registers gated (RTL)              575     50     12.0   58.3    7.546   +13.5  +4.4
e5     e4, gates of up to 32 bits                   112     95     15.8   59.5    6.303   +17.7  +7.7
e7     e4, gates of up to 64 bits                   64      165    12.3   59.9    6.157   +15.3  +8.2
t1     e7, one hold repair and chains by the tree,  64      153    11.1   60.2    5.908   +15.2  +7.6
       tile inputs' minimum delay, threshold
       recovery in the ECO stage (20 ps kept)
=====  ===========================================  ======  =====  =====  ======  ======  =====  ======

Sign-off's clocks check passed on e4, e5 and t1, and its electrical and sdc checks on t1; they were
not run on the others. The first release build (of b9dba90, record "Release 1.2") differs from t1 in the recovery, which
keeps 16 ps and takes back the swaps beside a failing path too: its tile draws 5.909 mW with +15.2 ps
of setup and +7.3 ps of hold in its whole sign-off, 64 gates, 162 tree cells, 743 hold buffers and
13.9% SLVT. The release build of 1ee7f6a sizes the tile's core at 58% inside the frozen die (record
"Tile core sized inside the frozen die"): 5.886 mW, +14.1 and +8.2 ps, 151 tree cells, 758 hold
buffers and 13.2% SLVT. The builds e1 to e7 ran on a working tree with the settings given on make's command line
(``CTS_ARGS``, ``CLOCK_GATE_MAX_BITS``) before they were committed.

What each step showed:

- The strip registers. The breakdown put 694 of the tile's 3,435 flops behind no gate, 650 of them
  the strip's port registers in ``u_input``, which loaded the bus in every cycle: 1.20 mW, 13% of the
  tile. The tile takes a row in about a third of the cycles of its workload (``strip_valid`` high
  0.89 of the time, ``hold`` 0.59). Loaded only with a transfer, they are gated, and the distance
  logic behind them holds still between rows: e4 against e1, 1.37 mW less.
- Gate granularity. Without a bank width synthesis cut every enable into gates of four to six flops
  by the gate's drive (466 gates, 0.87 mW, and each gate's clock pin toggles with the tree). With 32
  bits a gate, 91 gates and 1.07 mW less on the 1.1 netlist; on e4's, 32 bits gave 1.24 mW less and
  64 bits 1.39 mW less, with more buffers behind the gates but fewer and slower-toggling gate pins.
  64 is the most register clock pins that one leaf of the tree drives at the 60 ps aim, as
  the tree stage's log reports.
- The tree's leaf slew. Aimed at 60 ps in place of the libraries' 33 ps, the tree took half the
  buffers and a third of the skew, but only 0.07 mW less: its power is the load of the wires and the
  register clock pins, which the aim doesn't change. The aim stays for the smaller tree and skew.
  The tree's drivers are still SLVT (BUFx12f and BUFx6f); a tree of RVT drivers was not tried.
- Threshold recovery. The ECO stage's threshold recovery (below) took the tile's SLVT share from
  17.8% after synthesis to 13.2% after the ECO in t1, and its SS leakage down with it.
- Hold. t1 carries 743 hold buffers against 1,664 in 1.1 (see "Hold" below).

Threshold recovery
------------------

``repair_timing -recover_power 100 -setup_margin 12`` (with and without the layout tool's setting that
spends slack) changed no cell on e4's routed layout, so the ECO stage swaps thresholds itself
(``flow/common/eco.tcl``, ``recover_thresholds``). On e4's routed layout with a 14 ps margin, the
first version lost 5 to 7 ps of slack between the timing that the swaps were judged on and the last
extraction, on paths without a swapped cell. A path report before and after showed why: a carry
chain's slews grew from one full adder to the next (75.8 to 93.8 ps at one carry output) while its
own cells and loads were unchanged; the timer keeps the worst slew at each pin, and swapped drivers of
the adders' side inputs had slowed those edges. The take-back now covers every net of every cell on
a path under the margin, and the slack after recovery was 11.8 ps at its one worst end (7.0 ps
before), which one repair round closes.

Hold
----

Hold buffers were counted in each build's ``6_final.v`` (cells named ``hold*``) and classed by what
their chain ends on or starts from, with a short script outside the repository. Each step keeps the
tile's own sign-off and the flat timing in view; the figures are from builds on the 1.1 netlist,
before the power changes.

- The tile's inputs had a minimum delay of 0 ps from the mean clock arrival. The flat timing of
  release 1.1 (sign-off's netlists and extraction) against the tile timed alone gives, for every
  input pin of the eight tiles, the external minimum delay that the tile really sees: 23.30 ps at
  the earliest (``u_tile5`` ``strip_data[603]``, FF, both modes). The inputs other than ``scan_en``
  now carry that less 10 ps, 13 ps, in the constraints and in the sign-off configuration's port
  entries alike. Tile hold buffers 1,664 to 931 (strip inputs 1,373 to 664, ``cfg_`` 19 to 0).
- Hold was repaired after the tree and again after global routing, on the same paths. The repair
  after the tree, on propagated clocks with 10 ps of margin, is now the only one
  (``flow/common/global_route_setup.tcl`` holds the one after global routing to setup). Moving the
  only repair to after global routing left the tile 67 ps short of setup before the ECO, so it stays
  after the tree. Tile 931 to 812.
- The chains were stitched by location before the tree, so hops ran between branches. After the tree
  ``flow/common/scan_order.tcl`` orders each chain's middle by a walk of the tree, latest branch first;
  hops on one leaf net went from 616 to 2,790 of 3,431 at the tile. Tile 812 to 654 (scan-in paths
  169 to 19); top 1,939 to 1,159 with the other two steps.
- The top's stream input registers sit behind clock gates that the tree balances as sinks; the mono
  ones were clocked about 28 ps after the color ones and carried 7.6 hold buffers a bit. After the
  tree, ``flow/nlm_top/port_clock.tcl`` moves each such gate whose output is clocked after the mean
  arrival one level up the tree, unless that puts it over 30 ps ahead of the mean. Seven of sixteen
  moved; top 1,159 to 834, and the top's sign-off setup went from +13.4 to +35.0 ps at SS. For a while
  the step was left out on a wrong reading (below), and is back in the release.

The stream inputs' chains fell by about 40%, not by half: the color and disparity registers already
sit at the mean clock arrival and still need about 30 ps of hold delay at FF, and the repair on
placement estimates pads one buffer a bit more than the routed extraction needs (16 to 24 ps of hold
left at FF against the 10 ps margin).

The top
-------

The top takes the tile's views, one hold repair, the chains by the tree and the feeder's skipped reads.
Its clock gates were first given the tile's 64-bit banks too. On the layout of the t1 tile, sign-off's
power check then gave the top's own cells 21.58 mW and the line buffers 18.87 mW of Liberty power,
against 25.35 and 22.20 mW in 1.1, and its slack and clocks checks passed with +13.6 ps of setup at SS
and +2.1 ps of hold at FF. That run had no tile sign-off folder beside it and counted the tiles at
0 mW (64.445 mW in all).

=====================  ===========  ============
top's own class        1.1 (mW)     t1 (mW)
=====================  ===========  ============
repair buffers         7.69         7.29
flops                  6.40         5.97
clock tree             5.31         4.05
logic                  2.95         2.98
clock gates            1.99         0.23
load-slew buffers      0.65         0.67
hold buffers           0.33         0.20
line buffers           22.20        18.87
=====================  ===========  ============

The 1.1 column comes from the breakdown of release 1.1; the t1 column groups sign-off's power table by
cell name and master with a short script outside the repository, so its classes follow the names
(``rebuffer``, ``load_slew``, ``hold``, ``clkbuf``) and not the breakdown's rules.

The banks cost hold buffers at the top. Counted in the final netlists:

=====================================================  =======  ============  =============
top build                                              gates    after tree    final netlist
=====================================================  =======  ============  =============
no banks, t1's tile (t0)                               1,650    946           948
64-bit banks, t1's tile (t1)                           231      1,055         1,102
64-bit banks, the release's tile (a first clean        231      1,690         1,827
build of commit 35acbba, stopped during the top's
sign-off)
the same, with the stream clock gates moved up         231      1,698         1,871
the same, hold repair margin 5 ps for 10 ps            231      1,405         1,660
=====================================================  =======  ============  =============

("after tree" is the repair's own count in the tree stage's log; the final count adds the few of the setup repair and
the ECO.) With the banks the stream input registers (663 buffers on their D pins in the clean build,
against 506 in t1) and the feeder's (214 against 35) took most of the rise. The target is at most 1,547,
so the top keeps synthesis's own split of its gates, as in 1.1, and its gate power with it; the tile
keeps its banks. The step that moves the stream clock gates was first blamed for the rise, by comparing
1,698 with t1's 1,055 across two different tiles, and left out; on the same tile it moved the count by
8, and it is back. On t0 the ECO stage found nothing to repair (+34.7 ps of setup at SS and +4.4 ps of
hold at FF on its timing); t0 was not signed off.

Not done
--------

- The strip broadcast's repair buffers (7.3 mW at the top) were not replanned: no buffering plan of
  the spine and tile edges was tried, and the structure is unchanged.
- The top's tree keeps the libraries' slew aim, and its clock gates their 1.1 split (above).
- The top's 571 registers of ``u_registers`` and 116 of ``u_reg_port`` that no gate clocks in 1.1 were
  not looked into; why synthesis gave them no gate is not known.
- The tree's drivers are SLVT at both levels; RVT drivers were not tried.
- The threshold recovery runs at the tile only.
