R16: clean run of release 1.2 and revision 02 (release 1.3, not signed off)
============================================================================

``make signoff NUM_THREADS=10`` in a fresh clone of commit 9776ce7, with ``build/`` a
link to an empty folder, so both databases were built from synthesis on in the run
(1 hour 47 minutes in all). ``SIGNOFF_FLAGS=--record`` was left out, so that a failing run of
revision 02 would not write its figures.

Release 1.2
-----------

Stages 1 to 8 repeated runs R13 and R14 line for line (``final slow: setup WNS 0.067 ns,
TNS 0.000 ns, hold WNS 0.125 ns``, ``final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold
WNS 0.024 ns``). Sign-off of ``signoff/evm.toml`` ended `SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults`, with its record
check at 17 of 17 against R13's figures in ``runs/signoff.csv``.

Revision 02: changed registers and cones
----------------------------------------

``eco/cones.py`` compared the 6,270 registers of the two synthesized netlists with 8,192
random patterns and found 50 whose next state changed: ``u_input/block_count`` (16 bits),
``u_input/discard_count`` (16), ``u_input/malformed_count`` (16) and ``u_regs/rdata_q[0]``
and ``[1]``, the two bits in which 0x45564D02 differs from 0x45564D01. No output port and
no clock or reset pin changed. Their cones in the revision's netlist hold 533 cells
(buffers looked through: 103 inverters, 90 ``a22oi``, 86 ``nand2``, 71 ``nor2``, 44
``a21oi``, 34 ``xnor2`` and 105 others); the same registers' cones in release 1.2's
netlist hold 483. The cones read 336 leaves, 14 of them ports. The read-mux cone of
``rdata_q[0]`` and ``[1]`` gathers register outputs from across the die.

Revision 02: the ECO
--------------------

Times from the files' dates: synthesis of the patched RTL and the cones to 18:13, the ECO stage (apply, route, resize, fill, extraction and timing) 14 minutes to 18:28, final stage and views 5 minutes to 18:33. The tool's lines, from ``eco/apply.tcl``,
``eco/route.tcl``, ``eco/resize.tcl``, ``eco/fill.tcl``, the timing of each mode and
corner and the final stage::

   eco: 533 cells of the new cones, 50 registers reconnected
   eco: 274 cells swept
   eco: slow setup before repair WNS -2.291 ns, TNS -24.194 ns
   eco: 5 start cells resized by the design repair and restored: input22983 input22980 {u_input\/malformed_count\[0\]} {u_state\/fetch_word_q\[0\]} {u_state\/fetch_word_q\[1\]}
   eco: slow setup after design repair WNS -0.860 ns, TNS -26.731 ns
   eco: slow setup after repair WNS -0.322 ns, TNS -1.251 ns
   eco: 1083 nets to route again
   eco: 1083 nets routed again, 613 of them made again
   eco: every one of the 1083 touched nets has a wire
   eco: slow setup on the routed wires before resizing WNS -0.128 ns, TNS -0.185 ns, 4 endpoints
   eco: slow setup on the routed wires after resizing WNS 0.028 ns, TNS 0.000 ns, 0 endpoints
   eco: 3 cells resized or moved, 7 nets routed again
   eco: 116379 fill cells put back, 836 displaced by new cells
   eco: 1390 fill cells placed in the gaps
   eco 7_eco func slow: setup WNS 0.027 ns, TNS 0.000 ns, hold WNS 0.126 ns, TNS 0.000 ns, 0 hold endpoints
   eco 7_eco func fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.031 ns, TNS 0.000 ns, 0 hold endpoints
   eco 7_eco shift slow: setup WNS 3.839 ns, TNS 0.000 ns, hold WNS 0.126 ns, TNS 0.000 ns, 0 hold endpoints
   eco 7_eco shift fast: setup WNS 6.586 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns, 0 hold endpoints
   final slow: setup WNS 0.027 ns, TNS 0.000 ns, hold WNS 0.126 ns
   final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.031 ns
   final typ: worst clock-pin slew 0.135 ns at u_state/u_state_timing/u_gate_request/u_cell/CLK
   final typ: worst slew at the tree's buffer and diode pins 0.415 ns at clkbuf_leaf_228_clk_regs/A

The design repair added 80 buffers on 45 nets and resized 36 cells; the 5 start cells
that it had resized got their masters back. ``final typ`` gives the flow's count of clock
pins, which includes clock-gate inputs; release 1.2's final stage prints the same line,
and sign-off reads 112.49 ps for both databases.

Frozen figures against the goals (set from the synthesized cones before the first ECO
run, record E16):

=================  ===========  ================================================================
figure             bound        revision 02
=================  ===========  ================================================================
cells added        1,549        613 (within)
cells removed      1,258        274 (within)
cells resized      0            0 (within)
cells moved        0            0 (within)
nets rerouted      1,600        1,884 (over)
=================  ===========  ================================================================

Fill is not counted. From the DEF files of the frozen check: new 613, changed start 998, removed 274, changed untouched 528. The untouched
nets that changed are those that the detailed router ripped up and routed again around
the new wires, 65 of them clock nets; the clock tree's cells, places and sinks
are unchanged.

Setup and hold by clock, mode and corner
----------------------------------------

Worst slack in ns from the two sign-off runs of R16; before is release 1.2, after is
revision 02. "SRAM and gate pins" are SRAM data pins and clock-gate enables, on ``clk``.

======  =======  ======================  ========  ========  ========  ========
mode    corner   endpoints               setup     setup     hold      hold
                                         before    after     before    after
======  =======  ======================  ========  ========  ========  ========
func    slow     SRAM and gate pins      +0.910    +0.687    +0.150    +0.167
func    slow     ``clk`` registers       +0.067    +0.062    +0.125    +0.126
func    slow     ``ctl_clk`` registers   +1.447    +0.027    +0.344    +0.385
func    fast     SRAM and gate pins      +3.544    +3.544    +0.024    +0.031
func    fast     ``clk`` registers       +3.714    +3.714    +0.052    +0.052
func    fast     ``ctl_clk`` registers   +5.428    +5.147    +0.101    +0.114
shift   slow     SRAM and gate pins      +5.096    +5.078    +0.170    +0.176
shift   slow     ``clk`` registers       +4.402    +4.393    +0.125    +0.126
shift   fast     SRAM and gate pins      +7.044    +7.037    +0.052    +0.053
shift   fast     ``clk`` registers       +6.821    +6.805    +0.052    +0.052
======  =======  ======================  ========  ========  ========  ========

Power on the bench's workload: 50.32 mW at typical (release 1.2 50.28 mW), clock 14.30 mW.

Sign-off and scripts
--------------------

Revision 02's sign-off ended `SIGNOFF FAIL evm_rev02 (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults`.

::

   FAIL  goals: nets_rerouted: 1884 (at most 1600)
   ERROR record: run: runs/signoff.csv has no row for evm_rev02: run once with --record, and commit it

The end of ``make signoff``::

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
   PASS rev02-compare-views: compare views: LEF and pin list match. Liberty arcs moved by more than 1 ps: slow 244, fast 238, largest change +437.91 ps
   PASS signoff: SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults
   FAIL rev02-signoff: SIGNOFF FAIL evm_rev02 (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults
   logs in build/evm/checks and build/eco/checks
   make signoff failed: rev02-signoff

Views: compare views: LEF and pin list match. Liberty arcs moved by more than 1 ps: slow 244, fast 238, largest change +437.91 ps. The LEF and the pin list equal release 1.2's; the moved Liberty arcs
are listed in the integration notes (Revision 02).

``signoff run signoff/evm_rev02.toml --release`` was not run, because the whole run
failed.

Failed tries
------------

* Run E16 (by hand on R13's database) set the method; its routed database left 613 nets
  without wires, which no check of that run looked at.
* Run R14 (clean run of 21dd82f): release 1.2 passed and repeated R13; revision 02 failed
  on the 613 unrouted nets (routing, LVS, parasitics). Fixed in c31baef.
* On R14's placed ECO database with every net routed, by hand: slow setup -0.128 ns on
  ``u_regs/rdata_q[1]`` (from ``u_stats/write_hi_q[56]``, through seven wire buffers) and
  -0.042 ns on ``u_input/block_count[9]``, and 1,884 nets rerouted. ``eco/resize.tcl``
  (commit 9776ce7) resized 3 cells and took setup to +0.027 ns; the sign-off run of that
  database (``--out`` of its own) passed every check but goals and record.
