E14: ctl_clk hold rounds on run R9's databases
==============================================

Run R9 (commit a26eb89) failed sign-off on hold: scan links from ``ctl_clk`` flops
(``u_regs/bin_hold_q``) into ``u_stats/fetch_data_q`` missed by 0.48 ns after routing.
Its flow repaired paths that start or end at ``ctl_clk`` only in the clock tree stage, one
corner at a time on placement wires, and left them out on the global routes and in the
ECO. Commit cdcae04 repairs them on the routed database too: one session per corner on
the global routes, and ECO control rounds, one corner and mode a session, on the
extracted wires, at the 0.05 ns margin of the ``clk`` paths.

The ECO control rounds of cdcae04 (``flow/eco.tcl`` with ``TIMING_CORNER`` and
``ECO_MODE``, then ``eco_extract.tcl``, as the Makefile runs them) were run on a copy of
R9's ECO database and its SPEF files, at four threads. Each round's log:

::

   eco: control round func slow: hold WNS -0.480 ns, 55 endpoints under zero
   eco: control round func slow: hold WNS 0.097 ns after repair
   eco: cells added sg13g2_dlygate4sd3_1 56
   eco: control round func fast: hold WNS 0.046 ns, 0 endpoints under zero
   eco: cells added sg13g2_dlygate4sd3_1 1
   eco: control round shift slow: hold WNS 0.052 ns, nothing under the margin
   eco: control round shift fast: hold WNS 0.038 ns, 0 endpoints under zero
   eco: cells added sg13g2_dlygate4sd3_1 19

The database was extracted after each round with edits and timed in one session per
corner and mode (``eco_timing.tcl``):

=========================  ========================  ================
figure                     R9 ECO database           after the rounds
=========================  ========================  ================
hold WNS, func, slow       -0.480 ns (55 endpoints)  +0.052 ns
hold WNS, func, fast       -0.178 ns (9 endpoints)   +0.050 ns
hold WNS, shift, slow      -0.480 ns (55 endpoints)  +0.052 ns
hold WNS, shift, fast      -0.178 ns (9 endpoints)   +0.050 ns
setup WNS, func, slow      +0.101 ns                 +0.101 ns
setup WNS, shift, slow     +4.010 ns                 +4.010 ns
delay cells added          n/a                       76
router and antenna errors  0                         0
=========================  ========================  ================

Three rounds had work, and each cost an incremental detailed route of 8 to 20 minutes
at four threads, mostly the router's pin access. Not run on this database: the final
stage and sign-off.

The global-route part of the routing stage of cdcae04 (``flow/route.tcl``) was also run
on R9's clock tree database, at four threads. After the two-corner repair on the global
routes, the session of the slow corner found R9's failing scan link, and the fast one
found one endpoint under the margin:

::

   routed slow: control hold WNS -0.461 ns on the global routes
           0 |       0 |       0 |            0 |    +0.0% |  -0.461 |  -1.104 | u_stats/fetch_data_q[63]/SCD
       final |       0 |       7 |            0 |    +0.0% |   0.116 |   0.000 | u_stats/fetch_data_q[109]/SCD
   routed fast: control hold WNS 0.048 ns on the global routes
   [INFO RSZ-0032] Inserted 1 hold buffers.

That database was not routed in detail.
