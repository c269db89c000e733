R13: clean run for release 1.2
===============================

``make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
8f152c3, with ``build/`` a link to an empty folder, so every stage from synthesis on was
built in the run (3 h 27 min on 15 cores). The sign-off command and every script of the
project passed, and the run's figures were written to ``runs/signoff.csv``::

   PASS signoff: SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record
   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   PASS floorplan: floorplan check passed on build/evm/8_final.odb (200 signal pins, 7 macros)
   PASS loops: loop report: every group closes at both corners
   PASS views-slow: check views slow: PASS
   PASS views-fast: check views fast: PASS
