E16: first ECO of revision 02 on release 1.2's database
=======================================================

Revision 02 (interface document, Status counters) made as an ECO on the final database of
run R13, stage by stage by hand in a checkout of the work that became commits 205a76a,
579b8ac and 21dd82f, with ``build/evm`` a copy of R13's build folder. This run set the
ECO's method and found its failures. The figures of revision 02's release come from run
R14, the clean run (record ``R14_rev02_release.rst``).

Synthesis and the changed registers
-----------------------------------

The patched RTL was synthesized with the release's ``flow/synth.tcl`` in 2 minutes. The
two netlists differ in structure well beyond the counters, since ABC maps the whole
design again, so the changed registers can only be found by function. ``eco/cones.py``
computes the next state of every register and every output port in both netlists from
the same random values on the cut points (register and macro outputs, input ports), 8,192
patterns at once, with the kit's Liberty functions. It found 50 registers whose next
state changed: ``u_input/block_count`` (16 bits), ``u_input/discard_count`` (16),
``u_input/malformed_count`` (16) and ``u_regs/rdata_q[0]`` and ``[1]`` (the two ID bits
that differ between 0x45564D01 and 0x45564D02 reach the read register through its read
mux). No output port and no clock or reset pin changed. Their cones in the revision's
netlist hold 533 cells, buffers looked through; the same registers' cones in the
release's netlist hold 483. The cones have 336 leaves, 14 of them ports.

The goals of ``signoff/evm_rev02.toml`` were set from these counts before the first ECO
database was made, each with its derivation in a comment there: cells added at most 1,549
(533 cone cells, a fill cell where each of the release's 483 cone cells stood, a fill cell
beside each new cell: 533 + 483 + 533), cells removed at most 1,258 (the release's 483
cone cells with half again for their repair cells, and one fill cell for each new cell:
724.5 + 533), no start cell resized or moved, and at most 1,600 nets rerouted (three for
each new cell: its output, a leaf and a neighbour, 1,599).

The ECO
-------

``eco/apply.tcl`` on R13's ``8_final.odb``, slow corner alone in the session::

   eco: 533 cells of the new cones, 50 registers reconnected
   eco: 274 cells swept
   eco: slow setup before repair WNS -2.291 ns
   eco: 5 start cells resized by the design repair and restored
   eco: slow setup after design repair WNS -0.860 ns
   eco: 1083 nets to route again

The design repair added 80 buffers on 45 nets and resized 36 cells; the setup repair
then resized 17 new cells. The 274 swept cells are 254 gates, 19 placement buffers and
one wire buffer of the old cones. After the repair the placement estimates still showed
misses, but only on release paths that the ECO did not touch; the new cones had +0.24 ns
at the slow corner. ``eco/route.tcl`` routed the 1,083 nets again (detailed routing
about 17 minutes, 0 violations) and ``eco/fill.tcl`` put back 116,385 of the release's
fill cells, left out 830 that new cells now cover, and placed 1,377 new fill cells in the
remaining gaps.

Note: run R14 later found that ``eco/route.tcl`` of this run left every net that
``eco/apply.tcl`` had created without wires (613 nets: 533 of the cones and 80 of the
design repair), although the detailed router reported 0 violations (record R14). The
timing, wire and rerouted-net figures of this run therefore leave those nets out.

Timing of the ECO database, extracted, one mode and corner a session
(``flow/eco_timing.tcl``), against R13's final figures:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup R13 ns    setup E16 ns    hold R13 ns     hold E16 ns
=====  ======  ==============  ==============  ==============  ==============
func   slow    +0.067          +0.063          +0.125          +0.126
func   fast    +3.544          +3.544          +0.024          +0.027
shift  slow                    +3.845                          +0.126
shift  fast                    +6.599                          +0.052
=====  ======  ==============  ==============  ==============  ==============

(R13's shift figures are in its sign-off report, not in its flow log.) The final stage
reported ``final typ: worst clock-pin slew 0.135 ns at
u_state/u_state_timing/u_gate_request/u_cell/CLK``. Release 1.2's final stage reports
the same line (run R14), while sign-off reads 112.5 ps for both databases (runs R13 and
R14's fix test), so the figure did not move with the ECO; the flow and sign-off differ
in which clock pins they count.

``signoff run signoff/evm_rev02.toml --only frozen,goals``: ports, pins, pin order,
outline and clock tree kept; placement failed on the 274 swept cells, which the
configuration did not yet list (they are in ``except`` since commit 21dd82f). Figures:
613 cells added (533 and 80 buffers), 274 removed, 0 resized, 0 moved, 908 nets
rerouted, fill not counted; all within the goals.

The whole sign-off runs of both configurations were started on this build and cut off
by a stop of the machine; they gave no verdict.

Failed tries
------------

* ``equiv_simple`` of Yosys between the two synthesized netlists, as a way to find the
  changed registers, did not finish on the multipliers.
* The first ``cones.py`` drew every pattern bit at 50%. It found 18 registers and missed
  ``block_count`` and ``discard_count``, whose limit tests need sixteen ones at once.
  Buses are now drawn free, near all ones or near all zeros in each pattern.
* The first ``apply.tcl`` crashed after the sweep freed a net that was still queued; nets
  are now queued by name.
* ``filler_placement`` overlapped the restored fill (DPL-0033). ``fill.tcl`` now fills the
  gaps itself, row-aligned, outside hard blockages and macro halos; its first list of the
  release's fill was written with NUL bytes, and its first gap fill placed cells outside
  the rows beside the macros, whose spans are not row-aligned.
* The first routed ECO placed the new cells only by relaxation and did not repair them:
  slow setup -2.42 ns on ``u_regs/rdata_q[0]`` and ``[1]`` and -0.50 ns on
  ``discard_count``, on unbuffered nets of fanout 16 with 1.84 ns slew, and 77 mm more
  wire. The placer now spreads the new cells among the locked start cells, and the design
  repair buffers them.
* ``repair_design`` and ``repair_timing`` with every start cell dont-touch stopped on
  RSZ-3006 (a net whose driver is held cannot be buffered). Start cells now stay open to
  the design repair, which resizes a few of them, and those get their masters back.
* Start flops resized by the first repair overlapped their locked neighbours (DPL-0033).
  That is why their masters are restored.
