R10: leaf merge (stopped in routing)
====================================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout of commit eb99e0f,
which merges sibling clock leaves (run C2, trial E10). The build folder was seeded with
stages 1 to 4 of run R9 (synthesis to placement), whose inputs had the same hashes, so
``make`` began at the clock tree stage.

The tree stage repeated trial E10 to the last digit::

   clock tree: 94 leaves merged into their siblings, 56 dummy loads removed
   clock tree slow: setup WNS 0.052 ns, TNS 0.000 ns, hold WNS 0.069 ns
   clock tree fast: setup WNS 3.471 ns, TNS 0.000 ns, hold WNS 0.051 ns
   [INFO RSZ-0046] Found 357 endpoints with hold violations.   (global routes; R9: 432)

It held 937,560 um2 of cells after the tree (R9: 940,921) and 1,253 delay cells. The run
was stopped during the repair on the global routes, when commit 03e77e0 (trials E11 and
E12) had shown the larger cause of the delay cells; run R11 carries the leaf merge on.

Not run: routing to the end, the ECO, sign-off and the project's own scripts.
