E15: ECO with the output port nets untouched
============================================

Run R12 failed the views check at the slow corner: the ECO's shift-mode control round at
the fast corner put the delay cell ``hold28077`` between the port buffer of
``s_axil_rdata[21]`` and its pin, and the slow Liberty view, which drives the port from
that cell without the wire to the pin, gave a clock-to-output 28 ps earlier than the
layout (25 ps allowed). Commit 3193858 has every ECO round set the nets of the output
ports dont-touch.

The ECO stage of 3193858 was run again on R12's routed database (a copy of R12's build
folder up to the routing stage, same hashes, ten threads), followed by the final stage,
the views and ``make check-views``. The main round and the rounds that had work repeated
R12's lines, and the delay cells of the shift round went ahead of the port buffers::

   eco: control round func fast: hold WNS 0.028 ns, 0 endpoints under zero
   eco: cells added sg13g2_dlygate4sd3_1 3
   eco: control round shift fast: hold WNS 0.013 ns, 0 endpoints under zero
   eco: control round shift fast: hold WNS 0.052 ns after repair
   eco: cells added sg13g2_dlygate4sd3_1 32
   final slow: setup WNS 0.067 ns, TNS 0.000 ns, hold WNS 0.125 ns
   final fast: setup WNS 3.544 ns, TNS 0.000 ns, hold WNS 0.024 ns
   check views slow: 338 figures of evm_slow.lib compared, largest difference -0.015 ns (s_axil_rdata[0] rise clock to output: layout 3.181 ns, model 3.166 ns)
   check views fast: 338 figures of evm_fast.lib compared, largest difference -0.005 ns (s_axil_rdata[0] rise clock to output: layout 1.339 ns, model 1.334 ns)

==============================  ===========  ===========
figure                          R12          E15
==============================  ===========  ===========
outputs driven by a delay cell  1            0
views check, slow               28 ps        15 ps
views check, fast               10 ps        5 ps
setup WNS, slow (flow)          +0.067 ns    +0.067 ns
hold WNS, fast (flow)           +0.025 ns    +0.024 ns
hold WNS, shift, fast (flow)    +0.052 ns    +0.052 ns
==============================  ===========  ===========

``make signoff NUM_THREADS=10`` was then run on that build folder, without ``--record``,
in a checkout of 98d081a with the ECO script of 3193858::

   FAIL signoff: SIGNOFF FAIL evm (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   PASS xcheck: XCHECK PASS 701 cycles, 10 output beats
   PASS scan-sim: SCAN PASS 8 chains
   PASS floorplan: floorplan check passed on build/evm/8_final.odb (200 signal pins, 7 macros)
   PASS loops: loop report: every group closes at both corners
   PASS views-slow: check views slow: PASS
   PASS views-fast: check views fast: PASS

Every check but ``record`` passed. That checkout held release 1.1's ``runs/signoff.csv``,
and ``record`` compared E15 against R11's figures::

   fail excepted_endpoints: 52, recorded as 48 (within 0.02)
   fail wire_length_um: 3.4905e+06, recorded as 3.3769e+06 (within 6.75e+04)

Both differ from R11 because the flow changed, and R12 has the same values.

This is not a clean run: stages 1 to 6 are R12's, so E15 is no release.
