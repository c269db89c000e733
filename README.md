# Bluebill-EVM

Bluebill-EVM is the carrier analyzer of a satellite monitoring receiver. One demodulator, shared in
time by up to 64 carriers, takes each carrier in blocks of 128 samples at two samples per symbol and
runs a cubic Farrow interpolator under Gardner timing recovery, a four-tap T/2 equalizer (CMA, then
DD-LMS), a decision-directed carrier loop, a QPSK to 32APSK slicer with per-carrier ring ratios and
error-vector statistics. Each carrier's loop state and MER sums live in five 64x64 SRAMs, and two
512x64 SRAMs hold per-point bins of up to 16 carriers. The block is one flat macro, `evm`, on IHP
SG13G2 at 120 MHz.

![routed layout](runs/layout.png)

The picture is the routed final database of run R6, release 1.0 (2137.5 x 1425 um): state macros
in the northwest, MER and bin macros in the southeast, the PLL keep-out in the northeast corner.

## Status

Release 1.0 is run R6, built by `make signoff NUM_THREADS=8` in a clean checkout. Its sign-off run
on commit 92468d4 ended `SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults,
record`, and its figures are recorded in `runs/signoff.csv`. The macro is **not signed off**,
because one of the project's own checks fails: the floorplan check reads 56.8% utilization against
the specification's 54% (53% to 55% allowed), and `make signoff` therefore fails. Every other own
script passes. The first pass of R6, on commit f5eb202, stopped on a name that the ECO gave to both
a buffer and a net. Stages up to routing were kept from that pass, and the ECO, final stage, views
and checks were made again on 92468d4 (record `runs/R6_release.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 120 MHz, setup met with 5% OCV | met: +0.004 ns (`u_input/beat_read_q` to `u_input/token_q[38]`) | R6 signoff, 92468d4 |
| hold, slow and fast corners | met | met: +0.069 ns slow, +0.045 ns fast; output hold +0.027 ns in shift mode | R6 signoff, 92468d4 |
| one-cycle loop paths | positive at both corners | worst setup +0.437 ns slow, worst hold +0.165 ns fast (table below) | R6, 92468d4 |
| clock-pin slew | 150 ps at typical | 57.9 ps | R6 signoff, 92468d4 |
| slew, capacitance | Liberty and SDC limits | pass; SRAM inputs up to 0.561 ns (0.595 allowed), SRAM outputs up to 55.1 fF (64 allowed) | R6 signoff, 92468d4 |
| sustained rate | one block in 264 cycles | 257 cycles (`bench_block_cycles`) | R6 signoff, 92468d4 |
| carrier loop | 12 cycles or fewer | 12 cycles (`bench_carrier_loop_cycles`) | R6 signoff, 92468d4 |
| bench, gate simulation | every run passes | 14 of 14 bench items on RTL; gate simulation 22 of 22 (11 runs on each of the synthesized and final netlists) | R6 signoff, 92468d4 |
| mutants, coverage | limits of the sign-off configuration | pass; 98.5% lines, 96.7% branches, 93.3% of mutants (four survivors explained in the bench) | R6 signoff, 92468d4 |
| equivalence, crossings, structure | | pass | R6 signoff, 92468d4 |
| constraints | both modes, every budget | sdc, constrained, exceptions pass | R6 signoff, 92468d4 |
| static IR drop | 3% per rail | 0.079% (0.95 mV) on VDD, 0.074% on VSS, fed at the TopMetal2 crossings | R6 signoff, 92468d4 |
| power | | 50.3 mW at typical on the workload | R6 signoff, 92468d4 |
| routing, antennas, DRC, LVS | clean | pass: 0 router violations, 0 antenna violations, KLayout deck 0 violations (862 rules), LVS pass | R6 signoff, 92468d4 |
| outline | 1.5:1, 2137.5 x 1425 um | 2137.5 x 1425 um | R6, 92468d4 |
| utilization | 54% after tree and repair | **56.8%** final, 52.7% placed (53% to 55% allowed by the check); best 55.8% in R7, not taken | R6, 92468d4; R7, 5e426c0 |
| keep-out, pin edges, layers, scan | as specified | floorplan check passes but for utilization; 8 chains of 772 and 773 flops shift 837 bits each | R6, 92468d4 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, pin list | built by `make signoff`; Liberty within 17 ps (slow) and 6 ps (fast) of the layout at the ports | R6, 92468d4 |
| size | about 39,000 logic cells at four taps (specification, Size) | 48,644 logic cells (buffers and ties aside) and 65,280 placed cells; 103,016 mapped before buffer removal | R6 signoff, 92468d4 |

The flow runs at a fixed thread count, and R6 repeated the figures of runs R4 and R5 to the last
digit. Figures come from the records in `runs/`.

### Loop paths (run R6, final database, extracted parasitics)

| group | setup slow ns | hold slow ns | setup fast ns | hold fast ns |
|---|---|---|---|---|
| carrier phase | 0.437 | 0.557 | 5.113 | 0.189 |
| carrier frequency | 0.527 | 0.600 | 5.117 | 0.234 |
| carrier phase shift | 0.984 | 0.713 | 5.328 | 0.257 |
| carrier frequency shift | 1.003 | 0.757 | 5.321 | 0.273 |
| carrier restored | 5.695 | 0.557 | 7.171 | 0.189 |
| carrier forwarded | 0.478 | 0.879 | 5.117 | 0.312 |
| carrier updated | 0.771 | 0.967 | 5.210 | 0.353 |
| timing integrator | 2.488 | 0.609 | 5.956 | 0.219 |
| timing NCO | 1.841 | 0.498 | 5.633 | 0.165 |
| timing restored | 4.667 | 0.498 | 6.808 | 0.165 |
| timing forwarded | 1.841 | 0.764 | 5.633 | 0.275 |
| timing updated | 1.928 | 0.609 | 5.667 | 0.219 |

### Open

- `utilization` (signoff/pending): 56.8% against 54%. Hold repair leaves 3,473 delay cells
  (0.057 mm2) and every tied pin has its own tie cell (0.014 mm2). Run R7 shared the tie cells,
  lowered the hold margin after the tree and removed surplus delay cells in the ECO, and reached
  55.8%, but its ECO hold repair broke setup by 0.009 ns and a merged net reached 395 fF, so the
  flow went back to R6's. The flops, logic and repair buffers alone take 0.855 mm2, so 54% also
  needs 0.049 mm2 out of them.
- `signoff run --release` was not run, since the utilization item is open.
- The MER fetch register and the bin write logic are not in the pin-channel regions; the ECO
  works around the SRAM pins they drive or load.
- Four mutants survive that no port test can tell apart (see the bench's notes).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), pin list (`evm_pins.rst`, generated), verification plan, design review, integration and flow notes |
| `rtl/` | SystemVerilog, one module a file; `evm_sine_table.sv` and `evm_point_table.sv` are generated by `scripts/gen_tables.py` |
| `model/` | bit-exact reference model, channel, case generator and its tests |
| `tests/cases/` | stimulus and expected results, generated by `model/make_cases.py` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with NumPy and pytest, and the IHP SG13G2 PDK under
`$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`.

## Use

The test command is `make ci`. It runs the model's tests, the four-state run, `signoff run
signoff/evm.toml --only lock,design,bench,mutants,coverage`, and the flow through placement with
`signoff --early`, the floorplan check, the loop report and the scan shift. CI calls it from
`.ci/run` (about 12 minutes).

| command | what it does |
|---|---|
| `make ci` | the test command |
| `make place` | synthesis, scan flops, floorplan, grid and placement in `build/evm/` |
| `make views` | every stage to the final database, ECO included, and the hand-off views in `build/evm/views/` |
| `make signoff` | `make views`, the IR feed points, `signoff run signoff/evm.toml` and the project's own scripts; fails if any fails (hours); `SIGNOFF_FLAGS=--record` records the run's figures |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `make picture` | `runs/layout.png` from the routed final database |
| `make pin-doc` | `doc/evm_pins.rst` from the views |
