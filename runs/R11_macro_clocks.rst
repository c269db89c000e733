R11: SRAMs clocked ahead, gate roots and leaf merge
===================================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout of commit 03e77e0.
The build folder was seeded with stages 1 to 4 of run R9 (synthesis to placement),
whose inputs have the same hashes and which were made at the same thread count, so
``make`` began at the clock tree stage; a clean build gives the same placement (runs R7,
R8 and R9 each placed 876,268 um2 of cells from a clean build). Against run R9 the commit
changes the clock tree stage alone (run C2, trials E10 to E12):

* sibling leaves with 8 flops or fewer within 120 um are merged, and their dummy loads
  removed;
* a gated net's root buffer more than 50 um from its clock gate stands beside the gate;
* each SRAM's clock buffer is fed from the nearest net of the register tree whose clock
  arrives 0.9 to 1.2 ns before the median flop (slow corner, placement estimate).

The tree stage repeated trial E12 to the last digit. Lines from the stage logs::

   clock tree: 94 leaves merged into their siblings, 56 dummy loads removed
   clock tree: u_state\/u_state_eq_a\/u_sram fed from delaynet_63_clk (clock 1.441 ns, flops 2.431 ns), 622 um away
   clock tree: u_stats\/u_bin_hi\/u_sram fed from delaynet_4_clk (clock 1.387 ns, flops 2.431 ns), 205 um away
   [INFO RSZ-0032] Inserted 439 hold buffers.       (tree, two corners; R9: 968)
   [INFO RSZ-0032] Inserted 102 hold buffers.       (tree, ctl_clk, slow corner)
   [INFO RSZ-0032] Inserted 197 hold buffers.       (tree, ctl_clk, fast corner)
   clock tree slow: setup WNS 0.039 ns, TNS 0.000 ns, hold WNS 0.056 ns
   [INFO RSZ-0046] Found 138 endpoints with hold violations.   (global routes; R9: 432)
   time repair on global routes: 636 s                          (R9: 4419 s)
   routed slow: setup WNS 0.151 ns, TNS 0.000 ns, hold WNS 0.105 ns
   routed fast: setup WNS 3.495 ns, TNS 0.000 ns, hold WNS -0.061 ns
   eco: 87 of 196 delay cells with hold slack over 0.35 ns recovered
   eco: 137 of 494 delay cells with hold slack over 0.2 ns made buffers
   eco: cells added sg13g2_dlygate4sd3_1 24 sg13g2_buf_2 6 sg13g2_buf_4 1
   eco 7_eco shift fast: setup WNS 6.648 ns, TNS 0.000 ns, hold WNS 0.015 ns
   final slow: setup WNS 0.153 ns, TNS 0.000 ns, hold WNS 0.177 ns
   final fast: setup WNS 3.496 ns, TNS 0.000 ns, hold WNS 0.039 ns

The routing stage took 57 minutes (R9: 133), the ECO about 30 and the sign-off run
about 52, nearly all of it the DRC deck (3,100 s), which runs beside the other checks.

=========================  ===========  ===========  ===========  ===========
stage                      R9 cells     R9 delay     R11 cells    R11 delay
=========================  ===========  ===========  ===========  ===========
placement                  876,268      0            876,268      0
clock tree                 940,921      1,263        929,269      738
routing                    955,918      1,653        939,710      847
ECO and final              954,717      1,500        937,597      647
utilization, final         55.19%                    54.57%
=========================  ===========  ===========  ===========  ===========

Area by kind on the final databases (um2; counts in brackets):

==============  =================  =================  =================
kind            R7                 R9                 R11
==============  =================  =================  =================
flops           393,208 (6,181)    393,195 (6,181)    393,208 (6,181)
logic           380,561 (37,620)   380,549 (37,620)   380,587 (37,620)
buffers         81,245 (9,126)     80,262 (9,186)     80,207 (9,159)
delay cells     41,771 (2,558)     24,494 (1,500)     10,565 (647)
clock tree      42,027 (2,016)     43,867 (2,094)     40,759 (1,931)
inverters       28,833 (4,843)     28,834 (4,843)     28,836 (4,843)
tie cells       3,048 (420)        3,048 (420)        3,048 (420)
antenna diodes  not counted        468 (86)           386 (71)
==============  =================  =================  =================

The R7 column is from its record. For R9 and R11 the clock tree counts every cell named
``clkbuf``, ``clkload`` or ``delaybuf`` (tree, dummy loads, macro and slew buffers), and
buffers are the other ``sg13g2_buf`` cells, hold recovery's buffers among them.

Sign-off
--------

``make signoff`` passed: the sign-off run and every script of the project::

   PASS signoff: SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record
   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   PASS floorplan: floorplan check passed on build/evm/8_final.odb (200 signal pins, 7 macros)
   PASS loops: loop report: every group closes at both corners
   PASS views-slow: check views slow: PASS
   PASS views-fast: check views fast: PASS
   utilization 54.6% (cells 937597 um2, macros 552650 um2, core less keep-out 2731048 um2), 53% to 55% wanted after the tree

The run was made with ``--record``, and ``runs/signoff.csv`` holds its figures.
Flow and sign-off side by side (flow: one-corner sessions of the ECO and final stages
on their extracted parasitics):

=================================  ==========  ==========
figure                             flow        sign-off
=================================  ==========  ==========
setup, func, slow                  +0.153 ns   +0.153 ns
hold, func, slow                   +0.177 ns   +0.177 ns
hold, func, fast                   +0.039 ns   +0.039 ns
hold, shift, fast (output)         +0.015 ns   +0.015 ns
worst clock-pin slew, typical      0.239 ns    58.3 ps
=================================  ==========  ==========

The flow's clock-pin slew counts antenna diodes on clock nets (see below); sign-off's
58.3 ps is over register and macro clock pins. Other sign-off figures: setup
``u_stats/bin_hi_capture_q[33]`` to ``u_stats/write_hi_q[59]``; hold at the fast corner
``u_regs/command_q[25]`` to ``u_stats/mer_clear_pending_q[25]`` (+0.0389 ns); output hold
in shift mode ``u_regs/rdata_q[16]`` to ``s_axil_rdata[16]`` (+0.0146 ns); power 49.79 mW
at typical on the workload; static drop 0.090% on VDD and 0.082% on VSS; DRC 0 of 862
rules; LVS, routing, antennas, electrical (19 of 19) and clocks (13 of 13) pass.

Release run
-----------

``signoff run signoff/evm.toml --release -j 14 --out build/signoff/release`` was run in a
checkout of commit 29cb294, which adds to 03e77e0 this run's ``runs/signoff.csv``, its
layout picture, the records and an empty ``signoff/pending``, with R11's build folder.
It took 26 minutes and read::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults

The goals include the die area of at most 3,046,000 um2 (the outline is 3,045,937.5 um2).
Run R11 is release 1.1.

Weaknesses
----------

* The four northwest state macros hang their clock buffers on one net of the delay
  chain, ``delaynet_63_clk``, up to 622 um from its driver. On the routed database the
  slew at their buffer inputs is 0.41 ns at the typical corner (0.06 ns at the SRAM
  clock pins). It is within the library's 2.5 ns, but a repeater near the stack would
  make the macro clock less sensitive to the wire.
* Paths that start or end at ``ctl_clk`` get hold repair only in the tree stage, one
  corner at a time with 0.15 ns of margin, on the placement estimate. In run R9 scan
  links from ``u_regs/bin_hold_q`` into ``u_stats/fetch_data_q`` then missed hold by
  0.48 ns after routing. In R11 the worst such end is ``s_axil_rdata`` in shift mode at
  the fast corner, +0.015 ns in the flow.
* The flow's own clock-pin slew report takes antenna diodes on clock nets for clock
  pins (0.239 ns at ``ANTENNA_35/A`` at typical). Sign-off's clocks check passed with the
  diodes in place and reads 58.3 ps.
