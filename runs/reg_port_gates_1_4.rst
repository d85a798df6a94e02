Register port clock gates
=========================

Clock gating throughout is a target, and synthesis leaves the register port's last holding registers
with multiplexers: the held request (``hold_write``, ``hold_addr``, ``hold_wdata``, 41 bits on ``reg_clk``),
the ``clk`` side's read data (``read_data``, 32 bits) and ``reg_rdata`` (32 bits on ``reg_clk``).
Commit 4fcb4ae gives them three gates of their own in ``nlm_reg_port`` (specification, section
Register port clock gates), and commit 5e34c12 lets the register port timing check read the gate
wrapper and the kit's model of the gate cell. The registers keep their names, so the constraints and
sign-off's crossing list are unchanged. Every run below is on the RTL of 4fcb4ae, or on release
1.3's RTL (5e34c12) where it says so, in one build folder with THREADS=4.

Clock gates
-----------

Synthesis of the top (``make top-synth``) on release 1.3's RTL and on 4fcb4ae, and the final netlist
of ``make top-route`` on 4fcb4ae. A scratch script followed each register's clock pin back through
buffers to its gate.

==================================================  ===============  ===============  ==============
figure                                              release 1.3      4fcb4ae          4fcb4ae, final
                                                    synthesis        synthesis        netlist
==================================================  ===============  ===============  ==============
clock gates at the top                              419              422              422
gates that synthesis infers (SEQ-011)               395              395
bits behind the inferred gates                      10,418           10,418
port registers behind a gate (of 105)               0                105              105
synthesized cells                                   30,534           30,420
==================================================  ===============  ===============  ==============

The 24 line buffers' gates make up the rest. In the final netlist the hold gate is an ``ICGx3``, the
read data's an ``ICGx5`` and ``reg_rdata``'s an ``ICGx4`` (all LVT), each with ``SE`` on the
``scan_en`` tree. The read data's gate hangs on a leaf of the ``clk`` tree, and the two ``reg_clk``
gates on ``reg_clk`` itself. The four one-bit flags ``request``, ``reg_ack``, ``ack`` and
``in_flight`` stay on the free clocks. The synthesized cells fell by 114, about the 105 multiplexers
that the gates replace. The power of the change was not measured.

Function and the register port's timing
---------------------------------------

``signoff run signoff/nlm_top.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/ci/nlm_top.function`` (its lock check was not applicable, with no locked copy beside that working
tree)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 726 s
            note: survivor 14 (all): rtl/top/nlm_feeder.sv:190: the value after 'cfg_checked_q <= 1'b0;' stuck at 0, in the logic of u_feeder.cfg_checked_q

Coverage is 98.98% of lines (778 of 786) and 98.37% of branches (362 of 368), against 98.98% and
98.39% in release 1.3, since the branch on ``hold_write`` around ``reg_rdata`` is now the gate's
enable. 29 of 30 mutants and 20 of 20 control mutants are caught, and the one survivor is release
1.3's, the feeder's ``cfg_checked_q`` clear. One mutant of this draw lands in the port
(``access_write`` inverted) and is caught. The workload reads 686 Mpixel/s.

``make check-reg_port_timing`` passes with 1,666 of 1,666 accesses at edge 5, and ``make
check-reg_port_timing-cases`` fails its 420 ps case with 12 accesses at edge 6, as before. Every row
of the results table in the check's own document came out the same on 4fcb4ae. With the read data's
gate held shut outside reset, or the hold gate held shut, in a working copy, the check failed with
1,076 and 2,742 failures, so it sees the gates.

Layout, crossings, constraints and clocks
-----------------------------------------

``make top-route THREADS=4`` reached the final layout with no routing violation. The flow's own
finish report reads +32.4 ps of setup and +8.0 ps of hold, with a congestion count of 39 in the global
router's final report (release 1.3: 30); these are the flow's figures, not sign-off's. The feed points
under the bump pads equal ``signoff/nlm_top_power.toml``. Then ``signoff run signoff/nlm_top.toml
--only crossings,sdc,clocks -j 4 --out build/signoff/nlm_top_cdc``::

    PASS  crossings    7 of 7 items passed, 51 s
    PASS  clocks       16 of 16 items passed, 500 s
    PASS  sdc          21 of 21 items passed, 500 s

The crossings check paired all 41 bits of the gated held request with their ``clk`` copy
(``qualified/u_reg_port.hold_addr``, 41 crossings) and all 32 bits of the gated read data with the
gated ``reg_rdata`` (``qualified/u_reg_port.read_data``, 32 crossings), and found no unlisted crossing
in func mode. The 75 port registers on ``reg_clk`` (76 in shift) spread by at most 1.7 ps at any
corner in either mode.

Equivalence, scan and reset
---------------------------

``signoff run signoff/nlm_top.toml --only equiv,rtl -j 4 --out build/signoff/nlm_top_equiv`` proved
the final netlist equal to the synthesized one and to the RTL, with ``scan_en``, ``scan_mode`` and
the tiles' ``scan_in`` at 0 and the scan outputs left out::

    PASS  equiv        6 of 6 items passed, 30 s
    PASS  rtl          6 of 6 items passed, 325 s

Each check proved 79 of 79 outputs, 10,749 of 10,749 registers' next states, 10,725 of 10,725
registers' clocks and edges and their resets, and 7,392 of 7,392 macro inputs.

``make top-eqcheck`` ended without an answer (exit 2, "no relation between the registers was found")
after 192 s. The same job on release 1.3's RTL and its synthesis, and the job with ``scan_en`` held at
0, ended the same way, with the same diagnosis in the collector's output registers, so the top's
synthesis equivalence job gives no answer on this machine whatever the port does. It is not mended
here, and the proofs above stand in for it.

``make check-scan_shift`` shifted every chain of the final netlists (``scan_shift: pass``), the
``reg_clk`` chain of 80 flops through the three gates included (2,643 bits checked, 0 wrong, 0
unknown, with the resets low and released). ``make check-four_state`` passed, and ``reg_ack`` and
``reg_rdata`` were unknown in 0 ``reg_clk`` cycles after reset, so the reset reaches ``reg_rdata``
through its gate in the netlist.

Not checked
-----------

- Sign-off's slack, electrical, power, IR, gate-level simulation, structure, DRC and LVS were not run
  on this layout, nor the own checks targets, flat_timing, views and models.
- The power that the gates save was not measured.
- The lock check had nothing to compare, since that working tree had no locked copy beside it.
- The final netlist of release 1.3 was not built here, so its gate count comes from synthesis only.
