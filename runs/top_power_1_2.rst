Power recovery at the top
=========================

Release 1.2 at commit 1ee7f6a recovered power mostly in the tile: its clean build gave the block
114.49 mW, of which the top's own cells drew 24.51 mW against 25.35 mW in release 1.1. The top's
strip broadcast, its clock tree and its clock gates were left as they were (that record's known
limits). This record takes those three classes at the top, each from a report line, with the tile,
the RTL and the benches unchanged.

All five runs below are layouts of the top alone (``make -o tile-views -o tile-route top-route
THREADS=4``) in scratch worktrees of commit 009d998 with the changes named, each on a copy of the
release build's tile folder (the tile of 1ee7f6a, byte for byte). Each was then timed and powered by
``signoff run signoff/nlm_top.toml -j 4 --only parasitics,slack,clocks,electrical,power``, and split by
class by the project's breakdown (``verify/power/breakdown.py``) with each tile at its sign-off figure
of 5.886 mW. The run that was taken (E) is what commits 7e11d8f and 1151803 hold.

Causes
------

Registers without a gate. The breakdown of the release build counts 1,015 of the top's 10,683 flops
behind no gate, 571 of them in ``u_registers``, which hold their values between register writes. The
synthesis log showed no reason: it counted 9,668 bits in 1,626 gates, 1 bit in small sets and none
with a late or untimed enable (the line is in the tools' document "Log excerpts").

Synthesis of the top alone (about five seconds a run, outside the flow) with one part of the
constraints left out at a time found the cause: without the bound on ``rst_n``'s path to its
synchronizer, 10,096 bits got gates, among them the register block's active set (281 bits). Leaving
out the register port's crossing bounds as well gated the pending set too, but missed the clock by
309 ps, since those paths then count as one-cycle paths; those bounds stay. Leaving out the crossing
bounds alone gated none of the register block's bits. ``rst_n`` reaches every
enable behind a synchronous reset through the reset synchronizer's scan-mode bypass, which case
analysis holds off in the flow mode. Commit 7e11d8f keeps that bound in the sign-off modes only; the
flow mode, which synthesis and the layout read, times the wire as a plain one-period input path,
which is stricter. The tools' README says which synthesis behaviour is behind it.

The clock tree. The release build's tree step aimed its leaves at the libraries' pace, a slew of
37.5 ps at the registers, with 64 pins at most on a leaf (the tree step's line is in the tools'
document "Log excerpts")::

    [INFO CTS-0018]     Created 517 clock buffers.
    [INFO CTS-0901]  Latency 361.6 - 534.0 ps, skew 172.4 ps, largest slew at a register 45.5 ps, wire 26917 um

The tile's tree has aimed at 60 ps, sign-off's limit at the typical corner, since release 1.2.

Clock gates. Synthesis split each enable of the top into gates of about six flops by the gate's drive
(1,650 gates, 5.9 flops a gate, 1.92 mW). The tile's 64-bit banks had raised the top's hold buffers
over the target in an earlier build, at the libraries' leaf aim.

The strip broadcast. The repair buffers are 7.28 mW of the top's own power, and a scratch script
that follows each buffer back through buffers and inverters to the register that drives its tree
puts 6.19 mW of them (3,592 buffers; 0.61 mW internal, 5.58 mW switching) on the trees of the 1,000
bits of ``u_feeder.u_strip.strip_data``, which every tile reads. The activity of sign-off's power run
gives those bits 0.30 toggles a cycle. In run E below the same trees hold 3,664 buffers and draw
6.43 mW (0.68 mW internal, 5.76 mW switching). A second scratch script summed the routed wire of those
trees from the final DEF of run E: 5,458 nets and 216 mm, against 414 mm for every other signal net,
by layer:

=====  ===========  =======  ===========================
layer  strip trees  others   capacitance (fF/um, flow)
=====  ===========  =======  ===========================
M2     18.7%        12.4%    0.185
M3     10.2%        13.1%    0.154
M4     20.2%        24.6%    0.189
M5     12.7%        13.1%    0.172
M6     24.9%        30.0%    0.176
M7     13.3%        6.8%     0.147
=====  ===========  =======  ===========================

The capacitances are those of the platform's layer settings. By these figures (an estimate, not a
run: 37.5 pF of wire at 0.7 V and 3.6e8 toggles a second) the wire draws about 3.3 mW of the 5.8 mW of
switching power on those trees, and the tiles' and buffers' input pins the rest. No layer is more
than 22% below another, so even all of these trees on M7 would take some 0.5 mW off the wire, and the
buffers' own internal power is 0.68 mW. The broadcast's structure and the strip's coding are the tiles' frozen interface. No
buffering plan was run; the two repair settings of runs C and D below are the closest that was tried.

Runs
----

All at THREADS=4; "after tree" is the hold repair's own count in the tree step's log, "final" the
hold buffers of the final netlist; the ECO's setup and hold are on its own timing after its rounds.

=====================================  ======  ======  ======  ======  ======  ======
figure                                 1.2     A       B       C       D       E
=====================================  ======  ======  ======  ======  ======  ======
reset bound in flow mode               yes     no      no      no      no      no
tree leaf aim (ps)                     37.5    60      60      60      60      60
gate bank width (bits)                 none    none    16      16      16      32
repair setting                         -       -       -       spend   power   -
clock gates                            1,650   1,730   707     707     707     407
tree buffers (tree step, clk)          517     270     325     255     223     722
hold buffers after tree                1,028   1,052   946     1,098   1,077   853
hold buffers, final                    1,055   1,098   963     1,102   1,124   865
ECO setup at SS (ps)                   -       +27.3   +21.1   +22.5   +0.3    +19.5
ECO hold at FF (ps)                    -       +5.3    +2.2    +4.7    +3.3    +6.9
sign-off setup at SS (ps)              +30.8   +33.3   +29.9   +29.5   +22.9   +24.6
sign-off hold at FF (ps)               +5.1    +2.7    +1.5    +8.7    +3.4    +7.2
block power (mW)                       114.49  112.84  110.42  110.31  110.43  110.13
=====================================  ======  ======  ======  ======  ======  ======

"spend" is ``set_opt_config -spend_slack 1`` and "power" ``set_opt_config -area_per_power 1``, each
in the top's layout settings (``tools/nlm_top_layout.tcl``) of that run alone. The 1.2 column is the
release build's; its ECO figures are in record "Release 1.2". Every run passed the five checks that it
ran; runs A and B also asked for the goals check, which stopped on the figures that a partial run
does not measure. Run D's ECO started from -3.8 ps of setup at SS (4 ends) and closed it.

The top's own power by class (mW at TT, breakdown; the line buffers' Liberty power in "macros"):

==============  =======  =======  =======  =======  =======  =======
class           1.2      A        B        C        D        E
==============  =======  =======  =======  =======  =======  =======
flops           6.071    5.445    5.475    5.481    5.478    5.551
clock gates     1.920    2.018    1.200    1.221    1.234    0.448
clock tree      5.738    4.469    3.012    2.836    2.707    3.462
hold buffers    0.168    0.168    0.168    0.184    0.211    0.143
repair buffers  7.277    7.493    7.357    7.302    7.617    7.459
port buffers    0.041    0.038    0.034    0.035    0.045    0.035
logic           3.291    3.235    3.184    3.252    3.176    3.041
own cells       24.506   22.866   21.430   21.311   21.426   20.139
macros          18.897   18.889   18.908   18.913   18.879   18.903
==============  =======  =======  =======  =======  =======  =======

Run A's gates lowered the flops' power by 0.63 mW (the active set and the other gated bits no longer
clock in every cycle) and its tree aim the tree's by 1.27 mW. Banks of 16 then took 1,023 gates out
and 0.82 mW of gate power, and 1.46 mW of tree power, since fewer gates load the tree; banks of 32
took the gates' power to 0.45 mW, and their tree grew to 722 buffers, most of them behind the banks,
for 0.45 mW more than at 16. Banks also cut the hold buffers after the tree (946 and 853 against
1,052). The two repair settings moved the total by 0.1 mW or less and raised the hold buffers, and
run D spent its setup; neither was kept. Run E gave the least power and the fewest hold buffers, with
+24.6 ps of setup and +7.2 ps of hold at sign-off, and was taken.

Run E's partial sign-off::

    PASS  electrical   13 of 13 items passed, 457 s
    PASS  parasitics   3 of 3 items passed, 459 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  power        4 of 4 items passed, 518 s
    PASS  clocks       16 of 16 items passed, 754 s
    figures: power_mw=110.13 period_ns=0.833 setup_slack_ns=0.024643 hold_slack_ns=0.007176

It ends "SIGNOFF PARTIAL nlm_top (not signed off)", since the other checks were not run; the clean
build of the release commit then gave the same figures in its whole sign-off (record "Release 1.2").

Hold buffers of run E by chain driver, counted in its final netlist by a scratch script: 307 inside
the top, 211 on the color stream inputs, 196 on mono, 30 on disparity, 121 on scan inputs (108 of them
on the chains' first hop from the ``scan_in`` ports). The stream inputs carry 437 (515 in the release
build, 682 in release 1.1). In the release build of 1ee7f6a the worst hold before repair, after the
tree, was -113.2 ps on a scan input of a color input register, against -80.0 ps in the first 1.2
build, and its chains' first hops took 137 buffers against 65: the rise of the top's hold buffers from
825 to 1,055 between those builds sits mostly on those hops and inside the top (280 to 397).

Flat timing of run E
--------------------

The project's flat timing check (``make check-flat_timing THREADS=8``, on the partial sign-off's
netlist and extraction) passed on run E::

    ps            setup WNS  setup TNS   hold WNS   hold TNS edge setup  edge hold scan setup  scan hold loop setup  loop hold
    func_SS           14.30       0.00      16.94       0.00      97.60      74.46     187.51      85.72      23.76      78.36
    func_FF          194.01       0.00       5.66       0.00     443.69      37.78     475.73      31.60     356.76      32.93
    flat_timing: pass

The scan shift simulation passed on it too. The other own checks, the whole sign-off and the release
bars ran on the clean build of the release commit (record "Release 1.2").

Not done
--------

- The register block's pending set (281 bits) and the register port's held request and read data stay
  without a gate: their enables or outputs are on the crossing bounds (synthesis of the top alone
  gated the held request's 41 bits once its bound was left out, and the read data's 32 once theirs
  was). Of the rest of the register port's 116 ungated registers, the six synchronizer flops load in
  every cycle, and the four one-bit handshake flags (``request``, ``reg_ack``, ``in_flight``,
  ``ack``) fall among the small sets that synthesis leaves without a gate; the 32 bits of
  ``reg_rdata`` got no gate even with every bound of the register port and its reset left out, and
  why was not found. A gate instantiated in the RTL would
  serve; it was not made, since the mutant proofs read the register block without a model of the
  kit's gate cell.
- No buffering plan of the strip broadcast was run (above).
- The chains' first hops from the ``scan_in`` ports still take 108 hold buffers; the chains keep the
  first flop that stitching by location gave them.
- One gate of four flops (the strip sequencer's flags, enabled unless the feeder holds) is open in
  every cycle of the workload.
- The tile's tree keeps its SLVT drivers: by the breakdown its tree leaks 0.0023 of the tile's 0.0502
  mW at TT, so no more than that could come back.
- The top has one SLVT cell and its own cells leak 0.011 mW at TT in run E (0.015 mW at 1ee7f6a), so
  it has no threshold recovery.
- The runs' figures come from partial sign-offs; the whole sign-off ran on the release build.
