R18: clean run of release 1.2 and revision 02 (release 1.3, signed off)
========================================================================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 940ed2d,
with ``build/`` a link to an empty folder, so both databases were built from synthesis on
in the run (23:19 to 01:08, 1 hour 49 minutes). The make target ended with exit status 0.
Revision 02's figures were written to ``runs/signoff.csv`` by the run and committed in
01fb0ae.

Release 1.2
-----------

Stages 1 to 8 repeated runs R13, R14 and R16 line for line (``final slow: setup WNS 0.067
ns, TNS 0.000 ns, hold WNS 0.125 ns``, ``final fast: setup WNS 3.544 ns, TNS 0.000 ns,
hold WNS 0.024 ns``). Sign-off of ``signoff/evm.toml`` ended ``SIGNOFF PASS evm: 31
passed; not applicable: frozen, levels, faults``, with its record check at 17 of 17
against R13's figures.

Revision 02: changed registers and cones
----------------------------------------

``cones: 50 changed registers, 533 cells in their new cones, 483 in the release's; 117
nets taken from release cells proved equal (50 candidates rejected), 252 cells copied``.
The registers are those of runs E16 to R16: ``u_input/block_count``,
``u_input/discard_count`` and ``u_input/malformed_count`` (16 bits each) and
``u_regs/rdata_q[0]`` and ``[1]``.

Revision 02: the ECO
--------------------

The lines of ``eco/apply.tcl``, ``eco/route.tcl``, ``eco/resize.tcl``, ``eco/fill.tcl``,
the timing of each mode and corner and the final stage::

   eco: 369 cells of the new cones, 117 of them buffers on reused nets, 50 registers reconnected
   eco: 166 cells swept
   eco: slow setup before repair WNS -0.460 ns, TNS -2.064 ns
   eco: 0 start cells resized by the design repair and restored
   eco: slow setup after design repair WNS -0.322 ns, TNS -0.974 ns
   eco: slow setup after repair WNS -0.322 ns, TNS -0.974 ns
   eco: 622 nets to route again
   eco: 622 nets routed again, 381 of them made again
   eco: every one of the 622 touched nets has a wire
   eco: slow setup on the routed wires before resizing WNS 0.062 ns, TNS 0.000 ns, 0 endpoints
   eco: slow setup on the routed wires after resizing WNS 0.062 ns, TNS 0.000 ns, 0 endpoints
   eco: 2 cells resized or moved, 4 nets routed again
   eco: 116688 fill cells put back, 527 displaced by new cells
   eco: 752 fill cells placed in the gaps
   eco 7_eco func slow: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.126 ns, TNS 0.000 ns, 0 hold endpoints
   eco 7_eco func fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.026 ns, TNS 0.000 ns, 0 hold endpoints
   eco 7_eco shift slow: setup WNS 3.844 ns, TNS 0.000 ns, hold WNS 0.126 ns, TNS 0.000 ns, 0 hold endpoints
   eco 7_eco shift fast: setup WNS 6.590 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns, 0 hold endpoints
   final slow: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.126 ns
   final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.026 ns

Times from the files' dates: synthesis of the patched RTL done at 00:21, the cones at
00:22 (the search with its proofs takes about a minute), the ECO stage (apply, route,
resize, fill, extraction and timing) 12 minutes to 00:35, the final stage 2 minutes and
the views 4 minutes, to 00:41.

The design repair inserted 12 buffers on 15 nets and resized 9 new cells. Before repair
the worst path was a new cone (``u_input/beat_read_q`` through ``rev02_reuse_buf_11`` to
``u_input/discard_count[4]``); after it, the worst was the equalizer path that the
placement estimates read at -0.322 ns in release 1.2's database too. The resize stage
found no endpoint below zero on the routed wires and resized 2 new cells at its 0.1 ns
margin. The ECO stage printed the same lines as run E20, which ran it at 4 threads.

Revision 02: sign-off
---------------------

``signoff run signoff/evm_rev02.toml -j 7 --record``: ``SIGNOFF PASS evm_rev02: 31
passed; not applicable: levels, faults, record`` (record: 15 figures written, not
compared). Frozen: ports, pins, pin order, outline, clock tree and placement unchanged but
for the 166 listed cells, no listed name without a change. Goals (set from the synthesized
cones before the first ECO run, record E16):

=================  ===========  =============
figure             bound        revision 02
=================  ===========  =============
cells added        1,549        381
cells removed      1,258        166
cells resized      0            0
cells moved        0            0
nets rerouted      1,600        1,106
=================  ===========  =============

Timing: setup +0.062 ns slow (``u_equalizer/tap_i[38]`` to
``u_equalizer/fir_product[94]``), hold +0.026 ns fast (output ``scan_out[4]``), shift
+3.844 ns setup and +0.052 ns hold; ``ctl_clk`` registers +0.648 ns setup slow (release
1.2 +1.447). Clock-pin slew 112.49 ps. Power 50.29 mW (clock 14.30 mW), IR 0.0865% VDD
and 0.154% VSS, 3,522,976 um of wire, 943,156 um2 of cells. DRC 862 rules with 0 markers
(density not checked, SRAMs as black boxes), LVS, routing and antennas clean. Bench 15 of
15, gate simulation 24 of 24, mutants 93.333% (28 of 30), coverage 98.497% lines and
96.753% branches, equivalence 6,181 of 6,181 registers, rtl 7 of 7.

Setup and hold by clock, mode and corner, worst slack in ns from sign-off's timing in this
run: before is release 1.2 (``signoff/evm.toml``), after is revision 02. "SRAM and gate
pins" are the SRAM data pins and clock-gate enables, all on ``clk``.

======  =======  ======================  =========  =========  =========  =========
mode    corner   endpoints               setup      setup      hold       hold
                                         before     after      before     after
======  =======  ======================  =========  =========  =========  =========
func    slow     SRAM and gate pins      +0.910     +0.849     +0.232     +0.236
func    slow     ``clk`` registers       +0.067     +0.062     +0.125     +0.126
func    slow     ``ctl_clk`` registers   +1.447     +0.648     +0.344     +0.348
func    slow     output ports            +3.005     +3.006     +0.150     +0.154
func    fast     SRAM and gate pins      +5.366     +5.343     +0.052     +0.053
func    fast     ``clk`` registers       +3.714     +3.713     +0.052     +0.052
func    fast     ``ctl_clk`` registers   +5.428     +5.369     +0.101     +0.109
func    fast     output ports            +3.544     +3.544     +0.024     +0.026
shift   slow     SRAM and gate pins      +5.096     +5.086     +0.232     +0.236
shift   slow     ``clk`` registers       +4.402     +4.398     +0.125     +0.126
shift   slow     output ports            +30.256    +30.255    +0.170     +0.174
shift   fast     SRAM and gate pins      +7.044     +7.040     +0.052     +0.053
shift   fast     ``clk`` registers       +6.821     +6.810     +0.052     +0.052
shift   fast     output ports            +31.079    +31.079    +0.062     +0.063
======  =======  ======================  =========  =========  =========  =========

Project scripts
---------------

Every script passed on both databases::

   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   PASS floorplan: floorplan check passed on build/evm/8_final.odb (200 signal pins, 7 macros)
   PASS loops: loop report: every group closes at both corners
   PASS views-slow: check views slow: PASS
   PASS views-fast: check views fast: PASS
   PASS rev02-xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS rev02-scan-sim: SCAN PASS 8 chains
   PASS rev02-floorplan: floorplan check passed on build/eco/8_final.odb (200 signal pins, 7 macros)
   PASS rev02-loops: loop report: every group closes at both corners
   PASS rev02-views-slow: check views slow: PASS
   PASS rev02-views-fast: check views fast: PASS
   PASS rev02-compare-views: compare views: LEF and pin list match. Liberty arcs moved by more than 1 ps: slow 193, fast 176, largest change +523.87 ps

Revision 02's utilization is 54.8% (floorplan check: cells 943,156 um2, macros 552,650
um2, core less keep-out 2,731,048 um2). Views: slow Liberty within 15 ps of the layout,
fast within 5 ps.

Release run
-----------

``signoff run signoff/evm_rev02.toml --release -j 14`` on commit 01fb0ae, in the same
clone after ``git pull``, from 01:08 to 01:18: ``SIGNOFF PASS evm_rev02: 32 passed; not
applicable: levels, faults``. Its record check compared the figures with the ones this run
recorded, 17 of 17. It ran 590 DRC rules (the kit's extra rules are left out above 10,000
cells), 0 markers; density was not checked, and the SRAMs are black boxes.
