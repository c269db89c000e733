E17 to E20: revision 02 with fewer rerouted nets
================================================

Run R16 failed revision 02's goal of at most 1,600 rerouted nets with 1,884: 613 new
nets, 274 nets of swept cells, 470 start nets whose pins changed, and 528 start nets that
the ECO had not touched but that the detailed router moved. These runs were made by hand
on release 1.2's database rebuilt by ``make final NUM_THREADS=10`` (commit fbc7004,
repeating R13: ``final slow: setup WNS 0.067 ns``, hold 0.125 ns; fast hold 0.024 ns), with
the ECO stages run by ``make eco-views`` or stage by stage, in ``build/eco``.

Held neighbours (not kept)
--------------------------

Every routed signal net but the 1,083 touched ones was held for the routers: its wire
detached, its shapes copied as special wires (60,484 nets, 806,460 shapes) and the net
marked special, with the global and detailed routers run on the rest and the wires given
back afterwards. Two findings:

- From the ``.odb``, the detailed router crashed (signal 11) in
  ``drt::io::Writer::updateDbAccessPoints`` / ``dbITerm::setAccessPoint`` when it wrote
  its result. With every instance pin's preferred access points cleared and the block's
  8,265 access points destroyed before routing, it wrote its result without a crash.
- It did not converge: 4,790 violations after the first pass, 1,189 after the ninth
  (983 shorts and 197 spacing violations on Metal2, 8 on Metal3). After four passes, 1,019
  of 1,368 markers were shorts between a touched net and a held net on Metal2, on 445 held
  nets; none was between two held nets. The new cells sit in the gaps between start
  cells, under Metal2 wires of their neighbours: 459 held nets had Metal2 right over a
  pin of a new cell. The new cells' pins can only be reached by moving those wires, so
  holding them all cannot work, and the try was stopped.

The router's moves scale with the number of new cells, so the next runs cut the cells.

E17: cones that reuse release nets, random match
------------------------------------------------

``eco/cones.py`` evaluated every cell output of the release's netlist on the same 8,192
patterns as the changed-register search, and took a cone net from a release cell of equal
value, copying only the cells behind the nets that matched nothing: 74 nets taken, 158
cells copied of the 533. ECO: 158 new cells, 127 swept, 328 touched nets, routed with 0
violations; slow setup on the routed wires 0.067 ns, the release's own. Sign-off
(``signoff run signoff/evm_rev02.toml -j 14`` into its own folder) failed:

- equiv: 9 of 6,181 registers' next states differ from the synthesized netlist
  (``u_input.block_count[10]`` to ``[14]`` and 4 more); rtl: ``u_input.block_count[9]``
  and ``u_input.discard_count[14]``;
- gatesim: test ``saturate`` read 0x3fff01ff for BLOCK_COUNT with both counts at the
  limit, 0xffffffff expected;
- frozen: 147 except names matched no change (the list held E16's 274 swept cells).

Equal values on random patterns are not a proof: nets that differ only near a full count
were taken. Every other check passed, routing and LVS among them.

E18: reuse proved
-----------------

A candidate is now taken only when both nets depend on the same cut points, at most 22,
and agree on every assignment of them (``Exhaustive`` and ``Prover`` in
``eco/cones.py``; 57 s for the whole search). 117 nets taken, 50 candidates of equal
random value rejected by the proof, 252 cells copied. ECO: 252 new cells, 166 swept, 523
touched nets, 0 violations after routing. The added loads slowed release paths that run
through the reused nets: slow setup on the routed wires -0.413 ns, 30 endpoints, all of
them start cells (``u_input/beat_read_q`` to ``u_state/u_state_timing/wdata_q[42]``
through ``_148427_`` with 85 fF where the release had about 30). Start cells may not be
resized, so the stage could not repair it.

E19: a buffer on each reused net
--------------------------------

The new loads of each reused net hang on a ``sg13g2_buf_1`` of their own. ECO: 369 new
cells (117 buffers), 166 swept, 621 touched nets, 0 violations after routing. Slow setup
on the routed wires -0.043 ns on 2 endpoints (``wdata_q[42]``, ``wdata_q[19]`` of the
timing state macro, the same path through ``_148690_``). Placed by wire length, the
buffers sat towards the new cones and drew the reused nets after them.

E20: buffers on their drivers
-----------------------------

Each reuse buffer starts on its driver's place after global placement, and the legalizer
puts it on the nearest free site (commit 940ed2d). ECO: 369 new cells (117 buffers), 166
swept, 622 touched nets, 0 violations after routing; slow setup on the routed wires
+0.062 ns before resizing, no endpoint below it (release 1.2: +0.067 ns); the resize
stage still changed 2 cells and routed 4 nets again at its 0.1 ns margin. Timing of the
ECO stage::

   eco 7_eco func slow: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.126 ns
   eco 7_eco func fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.026 ns
   eco 7_eco shift slow: setup WNS 3.844 ns, TNS 0.000 ns, hold WNS 0.126 ns
   eco 7_eco shift fast: setup WNS 6.590 ns, TNS 0.000 ns, hold WNS 0.052 ns

``signoff run signoff/evm_rev02.toml -j 5`` into its own folder:
``SIGNOFF FAIL evm_rev02 (not signed off): 31 passed; failed: record; not applicable:
levels, faults``. The record check fails because ``runs/signoff.csv`` has no row of
revision 02 yet. Goals: cells added 381 (at most 1,549), removed 166 (at most 1,258),
resized 0, moved 0, nets rerouted 1,106 (at most 1,600). Equivalence, rtl, gate
simulation (24 of 24), frozen (0 except names without a change), routing, DRC, LVS and
timing passed; setup +0.062 ns, hold +0.026 ns, power 50.287 mW, 3.523e6 um of wire (sign-off's figures).
The clean run of this commit is R18.
