Bluebill-EVM verification
=========================

The reference model (``model/evm_model.py``) is bit exact and untimed. It is written
from the specification, processes a scenario script block by block, and writes the
testbench's stimulus and expected results into ``tests/cases/``. The generator
(``model/make_cases.py``) is committed with the files it writes, and each case
folder says that it is generated. The self-checking testbench (``tb/evm_tb.sv``)
runs the scripts against the RTL and compares every output beat and every read
value with the model's.

Channel
-------

Each carrier is a continuous stream of random symbols of its modulation at two
samples per symbol, shaped by a root raised cosine filter (roll-off 0.35). The
channel applies, per carrier, a fixed timing offset and a small drift, a carrier
frequency offset and phase noise, a short multipath response, AM/AM and AM/PM
compression and white noise, then scales and rounds to 10 bits. The stream is cut
into blocks of 128 samples, and blocks of several carriers are interleaved.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with three files. Numbers are
hexadecimal without a prefix.

``beats.hex``, one input beat a line, 40 bits:

=======  ==========================================
bits     field
=======  ==========================================
39:32    idle cycles before the beat is offered
31       TLAST
29:24    TID
23:0     TDATA (I in 9:0, Q in 21:12)
=======  ==========================================

``expect.hex``, one output beat a line, 38 bits, in output order:

=======  ==========================================
bits     field
=======  ==========================================
37       TLAST
36:31    TID
30:24    TUSER
23:0     TDATA
=======  ==========================================

``script.txt``, one command a line, run in order:

==============  ===================================================================
command         action
==============  ===================================================================
``w A D``       AXI4-Lite write of D at A, response OKAY
``r A D``       AXI4-Lite read at A, expect D with OKAY
``v A D``       AXI4-Lite write of D at A, expect SLVERR
``e A``         AXI4-Lite read at A, expect SLVERR
``b N``         send the next N beats of ``beats.hex``
``q``           wait until every beat sent is processed and every expected beat
                so far has been seen (the pipeline is idle)
``#`` text      comment
==============  ===================================================================

A MER fetch returns the carrier's word as last written back, and a block's word is
written back only when the next block's token reaches the stats unit (interface
document, Host reads of sums and bins). The model therefore tracks the macro contents
apart from the live state, and the expected values of ``r`` lines follow that rule.

Runs
----

The testbench has at most twelve runs, each with a watchdog, under 40 seconds
together. Each ends with ``BENCH PASS`` or ``BENCH FAIL``.

=================  ========================================================================
run                what it shows
=================  ========================================================================
workload           many carriers of all four modulations and one carrier of noise alone
                   (its timing integrator at the clamp), sustained input at full rate,
                   ``FIGURE block_cycles`` and ``FIGURE carrier_loop_cycles``, activity for
                   power; then the cases ``throughput`` (six noise carriers back to back) and
                   ``rate`` (noise carriers in round robin, the worst pair of blocks found)
acquisition        CMA to DD for each modulation, MER read back; then the case ``decisions``:
                   loops frozen by gains of 31, symbols exactly on and next to each ring
                   threshold and angle constant in every quadrant, saturation of taps and
                   frequency, the timing clamp at both ends, the block counter at 255
gaps               input gaps and timing stuffs, bit exact (R1)
short_blocks       blocks of 1 to 8 and 12 samples between full blocks, A-B-A, with and
                   without pauses (R3)
mer                one carrier streamed continuously, cleared mid-stream, exact sums, stop at
                   the sum and count limits via MER_PRESET, a clear and a restart of all 64
                   carriers (R2)
bins               slot assignment, freeze, read, self-stop, clear and reuse, MER and bin
                   fetches interleaved
restart            restart of one carrier returns it to CMA and initial taps
malformed          long blocks without TLAST, disabled carriers, TID changes within a
                   block, unaligned, unmapped and read-only accesses
reset_core         core reset alone in mid-block, with the next block's first beat offered
                   from inside the reset and taken after the sweep (case
                   ``reset_core_traffic``, configuration kept), a write and a MER fetch in
                   the first cycle after the reset ends, sweep reads answer SLVERR, pending
                   restarts and MER clears dropped, and a second reset in the cycle after
                   an AR (R4)
reset_ctl          control reset alone in mid-block with requests held through it, a
                   discarded block whose first beat is offered as it ends, then after an
                   AR with a fetch, a write and a one-beat block in the first cycle after
                   it ends, pending restarts and MER clears of idle carriers kept (R4)
power_on           each reset released first at power-on, then an AXI4-Lite access (R7)
=================  ========================================================================

Revision 02 adds a twelfth run, ``saturate``, which is described under Revision 02
below.

The AXI4-Lite host of the testbench runs on ``clk`` and uses only ``ctl_phase``
(R5). Every run also checks the port rules: at most one accepted beat every two
cycles, at most one output beat in four, no unknown output after reset, and every
pair of consecutive full blocks within 264 cycles. The reset rules of the interface
document (Resets) are checked to the cycle. Every ready of a domain is low from the
fifth edge of its lone reset, ``s_axis_tready`` stays low until edge 517 after
``rst_n`` rises and a waiting beat is taken at edge 518. AXI4-Lite requests offered
as a reset ends are taken at edge 8 after ``ctl_rst_n`` rises and at edge 4 after
``rst_n`` rises, and a beat offered as ``ctl_rst_n`` rises is taken by edge 2.

Figures
-------

``block_cycles`` is the largest number of cycles between the TLAST handshakes of
two consecutive full blocks while the source offers beats at full rate.
``carrier_loop_cycles`` is the smallest number of cycles between the output beats of
symbols ``m`` and ``m + 3`` of one block. The error of symbol ``m`` reaches the
phase of symbol ``m + 3``, and outputs that match the model bit for bit show that
it did so in every case, so the loop closed within that spacing.

Surviving mutants
-----------------

The mutants check of the sign-off command was run with the bench and coverage checks
on commit 692b62b (``signoff run signoff/evm.toml --only bench,mutants,coverage -j 6``).
It caught 28 of the 30 mutants drawn over all modules (93.3%, bar 85%) and 18 of the
20 in control logic (90%, bar 70%). All 14 bench items passed in 45 s, and coverage
reached 98.5% of lines and 96.7% of branches. Four mutants survive, and no bench item
kills them. Each one changes internal state that no port shows for any input the
specification allows, so no test at the ports can catch it.

======  ============================  ==================================  ================================================
number  line                          mutation                            why no port sees it
======  ============================  ==================================  ================================================
5       ``rtl/evm_equalizer.sv:101``  the output of ``out_last``          The register is loaded at a symbol start and
                                      inverted for every reader, its own  read only four cycles later, in stage 3 of the
                                      hold path included                  symbol, by ``middle_last`` and by the carrier
                                                                          unit. Slots come on the four-cycle grid of the
                                                                          timing unit, so the hold path inverts the
                                                                          register three times between load and read, and
                                                                          the inverted read gives back the loaded value.
18      ``rtl/evm_carrier.sv:124``    the output of bit 1 of              The register is loaded at every symbol and token
                                      ``prior_valid`` inverted, its hold  and read only at the next symbol, a multiple of
                                      path included                       four cycles later, so the inversions cancel as
                                                                          for mutant 5. Every block starts with its token,
                                                                          which clears the register on the grid, also
                                                                          after a core reset.
95      ``rtl/evm_timing.sv:274``     a strobe also waits for a free      A strobe held this way belongs to a symbol whose
                                      queue entry (``!credit_need``       mid could not be issued before the next pop
                                      stuck at 0)                         anyway. Strobe and mid are then issued in the
                                                                          cycles after that pop, while the three entries
                                                                          already in the queue or in flight take the next
                                                                          three slots, so no slot, output beat or input
                                                                          handshake moves. This rests on the runs below
                                                                          and is not proved.
99      ``rtl/evm_stats.sv:99``       ``issue_symbol_q`` loses its reset  The register takes ``symbol`` in every cycle,
                                                                          and ``symbol`` is low once the result registers
                                                                          are reset, so it can differ only in the first
                                                                          cycle of a reset. Its readers are
                                                                          ``capture_symbol_q``, held in reset, and the
                                                                          clock gate of the power registers, which every
                                                                          symbol loads again before the capture stage
                                                                          reads them.
======  ============================  ==================================  ================================================

The arguments rest on internal properties: ``out_last`` and ``prior_valid`` change
only in the cycle after a slot, a pending strobe whose samples are in the line is
issued, and ``issue_symbol_q`` is low while the core is in reset. The testbench cannot
hold the design to them in a way that the mutants check sees. The check simulates the
design as one flattened Yosys netlist with generated net names (``mutated.v`` in the
run's mutants folder), so a hierarchical reference from the testbench does not
resolve there, and an assertion bound to ``evm_equalizer``, ``evm_carrier``,
``evm_timing`` or ``evm_stats`` finds no instance to bind to. Assertions in the RTL are
left out of the mutants too. The same testbench also runs on the synthesized and final
netlists in the gate simulation, and the sign-off command keeps it at the ports of
``dut``. The four mutants therefore stay standing, which the bars allow.

Outside the repository, each mutation was written by hand into a copy of the RTL, as
the check applies it. The testbench, with one added line that prints the cycle of
every accepted input beat and every output beat, was built with Verilator 5.046 and
the kit's SRAM models and run with the eleven runs of ``design.json``:

.. code-block:: text

   verilator --binary --timing -DFUNCTIONAL --assert --top-module evm_tb \
       SRAM_MODELS tb/clock_gate_model.sv COPY/rtl/*.sv COPY/evm_tb.sv
   obj_dir/Vevm_tb +cases=tests/cases +test=NAME [+case=...] +period_ns=8.333

* On each of the four mutants every run passed, and the port trace of every run
  matched that of the unmodified RTL line for line.
* For mutant 95 the cases ``rate``, ``throughput``, ``gaps``, ``short_blocks`` and
  ``acquisition`` were also run in four variants each with random idle cycles before
  the beats (none before 70% of the beats, 1 to 3 before 25%, 4 to 40 before 5%).
  The expected outputs do not depend on timing, so the case's own ``expect.hex``
  applies. All 20 passed with the same port traces as the unmodified RTL. A counter
  bound into ``evm_timing`` of the unmodified RTL found a strobe that the mutant holds
  in 0 (``mer``) to 4,478 (``workload``) cycles of a run.
* Checkers of the internal properties, bound into the units in these builds only and
  with every register starting at zero, passed on the unmodified RTL and failed on
  the mutants: ``out_last changed without a symbol start`` on mutant 5 and
  ``prior_valid changed without a slot`` on mutant 18, within the first 121 ns of
  every run, and ``pending strobe not issued`` on mutant 95 in 10 of the 11 runs (not
  in ``mer``). The checker for mutant 99 never failed in these runs. It can fail only
  when a symbol reaches the stats unit in the first cycle of a reset, and no run was
  made to arrange that.

In one of these scratch builds every register also started at a random value
(Verilator ``--x-initial unique`` with ``+verilator+rand+reset+2``). The unmodified
RTL then failed 4 ns into the run: assertions of ``evm_stats`` fired, the bench
reported the AXI4-Lite ready high during a control reset at cycle 4, and with seed 2
a MER read in ``reset_ctl`` and ``power_on`` returned ``00c5b0c5`` where ``001fa40f``
was expected.

A later scratch build of the same kind, with seeds 1 to 12, traced all three to the
simulator's event model. Each reset synchronizer's stages start at a random value, and
where the last stage starts low, the internal reset (``core_reset_n`` or
``ctl_reset_n``) is low from time zero and never falls. Verilator runs an
asynchronous reset branch only on a falling edge or a clock edge, so registers on
clocks that are stopped or gated off during reset keep their random start:

* ``read_ready_q`` in ``evm_regs`` starts high, and ``ctl_clk`` does not run while both
  resets are low, so the ready is high during the control reset.
* The MER registers of ``evm_stats`` (``mer_live_q``, ``mer_carrier_q``, the sums and
  the count) sit on a gated clock and stayed at live 1 and carrier 48 with seed 2. The
  first token after the sweep wrote that word back, and carrier 48's read returned it.
* ``token_q``, ``add_symbol_q`` and ``issue_symbol_q`` keep random values until the first
  ``clk`` edge, and the ``evm_stats`` assertions, which are not qualified by the reset
  and tolerate unknown values but not random ones, fire there.

Silicon clears these registers by the level of the reset, as the specification
(Clocks and resets) requires. In a control build that held the synchronizers' stages
at their released value until 0.5 ns, so that the internal resets fell at 1 ns with
the ports, every run passed (22 runs with seeds 1 and 2, 30 with seeds 3 to 12 on
``power_on``, ``reset_ctl`` and ``reset_core``). With that control the SRAMs also
started random and read zero after the sweeps, and no SRAM read before a sweep was
seen. We therefore count the failure as a property of the simulation, not of the
design. Sign-off's gate simulations start the synthesized and final netlists from
random values and from ones, and pass (run R13). Two weaknesses stay listed: the
``evm_stats`` assertions are not qualified by the reset, and the RTL runs of the bench
start every register at zero, so at RTL they cannot show a register that the reset
fails to clear. No four-state run was made of these
cases, and seeds beyond 12 were not tried.

Own checks
----------

The sign-off command runs no four-state simulator and does not trace scan chains,
so two short checks of our own cover these. Both run in CI, on the RTL and on the
placed database.

``make xcheck`` runs ``scripts/run_xcheck.sh``, a four-state simulation in Icarus of
``tb/evm_xcheck_tb.sv`` with the kit's SRAM models and the kit's model of the clock
gate. Icarus cannot parse the RTL's assignment patterns, so Yosys elaborates the RTL
into plain Verilog first, without optimization. Conditions then become ``?:``
muxes, which give an unknown result for an unknown select where an ``if`` would take
its else branch, so the check is stricter than a simulation of the RTL text. The
bench holds both resets low for 8 cycles with every other input low, releases them,
writes ``GAINS0`` and ``ENABLE_LO``, reads ``ID``, sends one block of 24 beats on
carrier 0 once the sweep has ended and fetches the carrier's MER word. From the
fourth cycle after the resets fall, every output port is sampled once a cycle, and
the first X or Z on a port is printed with its time and fails the run.

``make scan-sim`` runs ``scripts/scan_shift.sh`` on the placed database (``SCAN_DB``
selects another one). The script writes the netlist and traces each chain from
``scan_in[i]`` to ``scan_out[i]`` through buffers and delay cells. A chain that forks
or breaks, and a scan flop in no chain, stop it there. Verilator then simulates
``tb/evm_scan_tb.sv`` on the netlist, with cell models that Yosys writes from the
kit's slow Liberty and the clock gate model in ``tb/clock_gate_model.sv``, which that
Liberty does not describe. ``scan_en`` and ``scan_mode`` are held high. A random
pattern 64 bits longer than the longest chain is shifted in, a different bit on
each chain, and ``scan_out[i]`` must show every bit exactly as many cycles later as
the traced length of chain ``i``. Note that a shift alone cannot see two flops of a
chain in swapped order, because the chain is still a shift register of the same
length.

``scripts/compare_views.py`` compares the hand-off views of an ECO release with those of
the release it was made from, the abstract shape by shape and the pin list row by row,
and lists every Liberty arc whose largest table change exceeds 1 ps with its old and new
values. It exits with status 1 on a difference of the abstract or the pin list, or on a
Liberty pin, arc or table index that changed or exists on one side only, and with status
2 when a file is missing or cannot be parsed, while moved arcs alone do not fail. On the
views of run R12 against those of run R13 it exited with status 0, and 48 arcs moved at
the slow corner and 2 at the fast one, the largest being the clock to output of
``s_axil_rdata[21]`` (+72.25 ps slow, +24.83 ps fast).

On the RTL, ``make xcheck`` prints ``XCHECK PASS 701 cycles, 10 output beats`` in
2 s. On a placed database of the frozen RTL, with 8 chains of 734 and 735 flops,
``scripts/scan_shift.sh`` prints ``SCAN PASS 8 chains`` with 799 bits through every
chain in 50 s. Each check was seen to fail on a bad input made from a copy:

====================  ======================================  =====================================================
check                 bad input                               failure
====================  ======================================  =====================================================
``make xcheck``       RTL with the reset of ``rvalid_q``      ``XCHECK unknown s_axil_rvalid = x at 33.336 ns,
                      removed from ``evm_regs``               cycle 4``, then ``XCHECK FAIL read of 000 got no AR
                                                              handshake at 3579.453 ns``, exit status 1
``make scan-sim``     netlist with the scan input of flop     ``SCAN chain 5: 376 of 799 bits wrong for a length of
                      301 of chain 5                          734, pattern seen after no delay``, then ``SCAN FAIL
                      (``u_equalizer/strobe_q[35]``) tied     1 of 8 chains``, exit status 1
                      high
``check_floorplan``   placed database with the die set to     ``FAIL outline is 1.4250 times as wide as tall, not
                      2137.5 x 1500 um                        1.5``, exit status 1
``report_loops``      final database of run R2 with its       ``3 loop groups at the slow corner have negative
                      slow and fast SPEF files                slack``, exit status 1; a missing SPEF gives ``no
                                                              parasitics for the slow corner``
``pin_list``          a copy of the functional SDC without    ``FAIL ctl_phase has no input or output delay in the
                      ``ctl_phase`` in the stream-out group   func constraints``, exit status 1
``check_views``       the slow Liberty checked against the    333 arcs off by up to 4.2 ns, exit status 1
                      fast corner
``compare_views``     views of run R13 with the rectangle     ``PIN clk lost Metal3 RECT 0 802.94 0.72 803.14``
                      of ``clk`` in the abstract moved up by  and ``gained ... 803.94 0.72 804.14``, then
                      1 um                                    ``compare views: FAIL LEF 2 differences``, exit
                                                              status 1
``compare_views``     views of run R13 with the slow Liberty  ``compare views: ERROR .../evm_slow.lib line 2324:
                      view cut off at 80,000 bytes            the string is not closed``, exit status 2
``eco/cones.py``      revision 02's synthesized netlist       ``cones: no register changed``, exit status 1
                      given as both the release's and the
                      revision's
``eco/route.tcl``     wire check: the routed ECO database     ``613 of 1083 touched nets have no wire after
                      of run R14, whose 613 nets made by      routing: rev02_net_529 rev02_net_523 ...``, the
                      the ECO were left unrouted              session stops with an error
``eco/cones.py``      reuse proof: the release cells whose    ``117 nets taken from release cells proved equal
                      outputs equal a cone net on the 8,192   (50 candidates rejected)``; taken without the
                      random patterns (run E18)               proof (run E17), 9 registers failed sign-off's
                                                              equivalence check
====================  ======================================  =====================================================

The bad inputs were run with the scripts as they stand, on a copy of the RTL and on an
edited copy of the written netlist:

.. code-block:: text

   scripts/run_xcheck.sh COPY/rtl COPY/xcheck
   SCAN_NETLIST=COPY/evm_netlist.v scripts/scan_shift.sh 4_place.odb COPY/scan

``make check`` runs ``scripts/check_floorplan.tcl``, which holds the placed database
to the floorplan and scan targets (outline ratio, keep-out blockages, pin edges,
macro orientations, eight chains, routing layers), and ``scripts/report_loops.tcl``,
which reports the one-cycle loop registers on their own at both corners. The final
database of run R1 passes ``make scan-sim`` as well.

Revision 02
-----------

Revision 02 changes the status counters and the ID (interface document, Status
counters) and leaves the release sources as they are. Its RTL, model, benches and
cases are the release files patched by ``eco/rev02.patch``, which
``scripts/eco_source.sh`` applies to a copy in ``build/eco/src``, and
``eco/design.json`` names that copy. The bench of revision 02 is therefore the
release bench patched by ``eco/rev02.patch``. Besides the two RTL changes, the patch
holds:

* the model with ID 0x45564D02 and the three counters held at 0xFFFF, and tests in
  ``model/test_model.py`` that read the ID and drive each counter past its limit,
  clear it by a core reset and count again,
* the cases ``malformed``, ``reset_traffic`` and ``reset_ctl_traffic``, written again
  by ``model/make_cases.py``. Only their ID read changed. No case comes near a counter
  limit (the most blocks in one case are 268, in ``decisions``), so no other line of
  any case moved,
* the ID in ``tb/evm_tb.sv`` and ``tb/evm_xcheck_tb.sv``, and the ``saturate`` run.

``saturate`` reads no case files. It drives the counters at the ports with carrier 9
enabled and carrier 10 disabled, and fails on any output beat, since a one-beat block
yields no symbol. Each pair of reads follows an idle input:

====  ===========================================================  ===========  ===============
step  stimulus                                                     BLOCK_COUNT  MALFORMED_COUNT
====  ===========================================================  ===========  ===============
1     65,535 one-beat blocks of carrier 9, then 65,535 of          0xFFFFFFFF   0x00000000
      carrier 10
2     two more blocks of each                                      0xFFFFFFFF   0x00000000
3     128 beats of carrier 10 without TLAST, which end a block,    0xFFFFFFFF   0x0000FFFF
      and 65,535 beats after them
4     two more beats, the last with TLAST                          0xFFFFFFFF   0x0000FFFF
5     core reset for 8 cycles, then the end of the sweep           0x00000000   0x00000000
6     one block of carrier 9                                       0x00000001   0x00000000
7     128 beats of carrier 10 without TLAST and one with TLAST     0x00010001   0x00000001
====  ===========================================================  ===========  ===============

Only one token is ever between the input and the stats unit, so a block with a token
starts no sooner than the token of the block before it arrives there. In a scratch
build of the bench, 256 blocks of each length from 1 to 6 beats were sent, of one
carrier and of two in turn, and in every case each block after the first few took
32 cycles. One-beat blocks are therefore as fast as any, and the shortest to send.
Discarded blocks and malformed beats go at the port's limit of one beat in two
cycles. The run takes 2,362,506 cycles, 89% of them for the blocks with a token.

The figures come from two runs on the sources as patched. The function checks were
``signoff run signoff/evm_rev02.toml --only lock,design,bench,coverage,mutants -j 4``.
The gate simulation (``--only gatesim -j 4``) used a configuration outside the
repository. It was the same as ``signoff/evm_rev02.toml`` but took the release's
``build/evm/8_final.odb`` as its database, because revision 02 had no routed database
yet, and its design file kept only the ``workload`` and ``saturate`` runs:

==========================================  ================  ================================
figure                                      value             run
==========================================  ================  ================================
cycles a block with a token                 32.01             function checks, bench
cycles of the run                           2,362,506         function checks, bench
RTL wall time of ``saturate``               25.2 s            function checks, bench
RTL wall time of all twelve runs            27.9 s            function checks, bench
gate-level wall time, synthesized netlist   113 to 176 s      gate simulation, four starts
gate-level wall time of ``workload``        3.2 to 7.4 s      gate simulation, eight runs
==========================================  ================  ================================

The machine was shared, so wall times vary. An earlier bench check of the same
stimulus took 16.1 s for ``saturate`` (19.3 s for all twelve runs), and a scratch
build 26.9 s. At gate level ``saturate`` takes about 20 times as long as
``workload``. The run passed on the synthesized netlist of revision 02
(``build/eco/1_synth.v``) from all four starts. On the release's final netlist,
whose counters wrap, it failed from all four starts at step 2 with ``BENCH FAIL
BLOCK_COUNT after two blocks of each kind more: read of 008 gave 00010001``, which
was expected.

The function checks passed. All twelve runs passed, and coverage reached 98.5% of
lines (1769 of 1796) and 96.8% of branches (894 of 924), both arms of each of the
three limit tests included. The mutants check caught 28 of the 30 mutants drawn over
all modules (93.3%, bar 85%) and 18 of the 20 in control logic (90%, bar 70%). Its
survivors are the four of the release, mutants 5, 18, 95 and 99 under Surviving
mutants, with the same arguments. The model tests (``python3 -m pytest -q
build/eco/src/model``) passed, 18 of 18, and ``scripts/run_xcheck.sh`` with the
patched RTL and bench printed ``XCHECK PASS 701 cycles, 10 output beats``.

The check drew no mutant in the three limit tests of ``evm_input``. Each test was
therefore removed by hand in a copy of the patched RTL, with the counter left to wrap
as in revision 01, and ``saturate`` was run on it. The bench was built with the options of the
bench check, the RTL files in the order of ``eco/design.json``:

.. code-block:: text

   verilator --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique \
       --x-assign unique --cc --main --exe --build --top-module evm_tb -o bench \
       SRAM_MODELS COPY/rtl/FILES build/eco/src/tb/evm_tb.sv
   obj_dir/bench +verilator+seed+1 +test=saturate +cases=build/eco/src/tests/cases \
       +period_ns=8.333

===================  ========================================================================
limit test removed   failure
===================  ========================================================================
``block_count``      ``BENCH FAIL BLOCK_COUNT after two blocks of each kind more: read of 008
                     gave ffff0001 response 0, expected ffffffff under mask ffffffff``
``discard_count``    ``BENCH FAIL BLOCK_COUNT after two blocks of each kind more: read of 008
                     gave 0001ffff response 0, expected ffffffff under mask ffffffff``
``malformed_count``  ``BENCH FAIL MALFORMED_COUNT after two malformed beats more: read of 00c
                     gave 00000001 response 0, expected 0000ffff under mask ffffffff``
===================  ========================================================================

No other run reaches a limit, so ``saturate`` is the only run that tells the two
revisions apart by their counters.

In run R18, ``make signoff`` from a fresh checkout, revision 02's sign-off passed the
bench (15 of 15 items: every run of release 1.2's bench and ``saturate`` on the patched
RTL), the gate simulation (24 of 24: the twelve runs on the synthesized netlist and on the
ECO's final netlist, from four starts each), coverage, mutants and equivalence, and the
four-state run of the patched RTL and bench passed (record R18).
