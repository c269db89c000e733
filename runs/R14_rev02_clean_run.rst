R14: first clean run of release 1.2 and revision 02 (ECO routing failed)
=========================================================================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
21dd82f, with ``build/`` a link to an empty folder. The run took 1 hour 40 minutes
(real time, from the shell's ``time``; 627 minutes of user time).

Release 1.2
-----------

Stages 1 to 8 repeated run R13 line for line, from ``placed slow: setup WNS -0.844 ns,
TNS -14.110 ns, hold WNS -0.698 ns`` to ``final slow: setup WNS 0.067 ns, TNS 0.000 ns,
hold WNS 0.125 ns`` and ``final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.024
ns``. The sign-off run of ``signoff/evm.toml`` compared its figures with R13's rows in
``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults

Its figures equal R13's: setup 0.066601 ns, hold 0.024434 ns, cell area 941,510 um2,
wire 3.4905e+06 um, power 50.278 mW. The project's scripts passed on release 1.2's
database: four-state run, scan shift of 8 chains, floorplan check, loop report and the
views check at both corners.

Revision 02
-----------

The ECO stage repeated run E16's lines (50 changed registers, 533 cone cells, 274 swept,
setup -2.291 ns before repair, 5 start cells restored, 1,083 nets to route again; 116,385
fill cells put back, 830 displaced, 1,377 placed). The project's scripts passed on its
database, and the views comparison printed ``compare views: LEF and pin list match.
Liberty arcs moved by more than 1 ps: slow 233, fast 219, largest change +860.33 ps``.
The sign-off run of ``signoff/evm_rev02.toml`` failed::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 613 of 61567 loaded nets have no or partial parasitics (unrouted or open?): rev02_net_529, ...
   FAIL  routing      5 of 6 items passed
         fail opens: 613 of 61628 signal nets open: rev02_net_530 (rev02_cell_531/A2 on Metal1 at 704.140 270.100 um does not reach rev02_cell_530/Y), ...
   FAIL  lvs          10 of 11 items passed
   SIGNOFF FAIL evm_rev02 (not signed off): 28 passed; failed: routing, lvs, parasitics; not applicable: levels, faults, record

Every other check passed, equivalence with the revision's synthesized netlist, gate
simulation (24 of 24), frozen (7 of 7) and goals (8 of 8) among them.

Cause: of the 1,083 nets that ``eco/route.tcl`` handed to the incremental router, the
470 start nets got wires, and all 613 nets that ``eco/apply.tcl`` had created (533 of
the cones and 80 of the design repair) got none. They had no wire to destroy, and taking
one pin off and putting it back did not make the router route them. The detailed router
reported 0 violations, and the flow's timing after the ECO (``eco 7_eco func slow: setup
WNS 0.063 ns``) timed those nets without wires. Run E16 used the same script, so its
database had the same opens and its figures carry the same fault.

Fix (commit c31baef): ``eco/route.tcl`` makes each such net again inside the incremental
route, with the same name, type and pins, and fails if a touched net has no wire after
routing. On R14's placed ECO database it routed all 1,083 nets with 0 violations in 18.5
minutes at four threads on a loaded machine, and the router's total wire length came to
3,554,475 um (sign-off had read 3.4932e+06 um without those nets, and release 1.2 has
3.4905e+06 um). The same check, run on R14's routed ECO database, stopped with ``613 of
1083 touched nets have no wire after routing: rev02_net_529 rev02_net_523 ...``. The revision's figures that ``--record`` wrote in this run were not kept.
