# Bluebill-EVM

Bluebill-EVM is the carrier analyzer of a satellite monitoring receiver. One demodulator, shared in
time by up to 64 carriers, takes each carrier in blocks of 128 samples at two samples per symbol and
runs a cubic Farrow interpolator under Gardner timing recovery, a four-tap T/2 equalizer (CMA, then
DD-LMS), a decision-directed carrier loop, a QPSK to 32APSK slicer with per-carrier ring ratios and
error-vector statistics. Each carrier's loop state and MER sums live in five 64x64 SRAMs, and two
512x64 SRAMs hold per-point bins of up to 16 carriers. The block is one flat macro, `evm`, on IHP
SG13G2 at 120 MHz.

![routed layout](runs/layout.png)

The picture is the routed final database of run R13, release 1.2 (2137.5 x 1425 um): state
macros in the northwest, MER and bin macros in the southeast, the PLL keep-out in the
northeast corner.

## Status

Release 1.2 (run R13, figures recorded in commit de54997) is the signed-off release. R13 was
`make signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record` in a fresh clone of commit 8f152c3 with
`build/` linked to an empty folder, so every stage from synthesis on was built in the run. It
ended `SIGNOFF PASS evm: 30 passed; not applicable: frozen, levels, faults, record`, and every
script of the project passed: the four-state run, the scan shift of 8 chains, the floorplan
check, the loop report and the views check at both corners (15 ps slow, 5 ps fast). `signoff run signoff/evm.toml --release` on de54997 then ended
`SIGNOFF PASS evm: 31 passed; not applicable: frozen, levels, faults`, with the record at 17 of 17.
Record: `runs/R13_release.rst`.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 92468d4 | R6 | `SIGNOFF PASS evm: 30 passed`, with utilization (56.8%) open in `signoff/pending`; the floorplan check failed; no release run |
| 1.1 | 03e77e0, release run on 29cb294 | R11 | `SIGNOFF PASS evm: 31 passed` in `signoff run --release`; every project script passed; stages 1 to 4 taken from run R9 |
| 1.2 | de54997 (clean run of 8f152c3) | R13 | `SIGNOFF PASS evm: 31 passed` in `signoff run --release` on de54997; every project script passed; every stage built in the run |

Run R12 (98d081a), the first clean run for release 1.2, passed sign-off but failed the views
check at the slow corner (28 ps against 25), because an ECO delay cell drove
`s_axil_rdata[21]`; the ECO now leaves the nets of output ports untouched (runs R12, E15).

The table gives run R13's figures, from sign-off where it was run; the release run on de54997
reported the same figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 120 MHz, setup met with 5% OCV | met: +0.067 ns (`u_equalizer/tap_i[38]` to `u_equalizer/fir_product[94]`); recovery +0.227 ns | R13 signoff |
| hold, slow and fast corners | met | met: +0.125 ns slow, +0.024 ns fast (`clk`), `ctl_clk` +0.344 ns slow and +0.102 ns fast; shift mode +0.052 ns fast | R13 signoff |
| one-cycle loop paths | positive at both corners | worst setup +0.498 ns slow, worst hold +0.235 ns fast (table below) | R13 |
| clock-pin slew | 150 ps at typical | 112.5 ps (`u_state/cap_eq_a[40]/CLK`, a register on an upper net of its gated tree; R11 58.3 ps) | R13 signoff |
| slew, capacitance | Liberty and SDC limits | pass; SRAM inputs up to 0.516 ns (0.595 allowed), SRAM outputs up to 37.9 fF (64 allowed) | R13 signoff |
| sustained rate | one block in 264 cycles | 257 cycles (`bench_block_cycles`) | R13 signoff |
| carrier loop | 12 cycles or fewer | 12 cycles (`bench_carrier_loop_cycles`) | R13 signoff |
| bench, gate simulation | every run passes | 14 of 14 bench items on RTL; gate simulation 22 of 22 (11 runs on each of the synthesized and final netlists) | R13 signoff |
| mutants, coverage | limits of the sign-off configuration | pass; 98.5% lines, 96.7% branches, 93.3% of mutants; four mutants survive, argued in the verification plan, and no test kills them | R13 signoff |
| equivalence, crossings, structure | | pass | R13 signoff |
| constraints | both modes, every budget | sdc, constrained, exceptions pass | R13 signoff |
| static IR drop | 3% per rail | 0.087% (1.04 mV) on VDD, 0.154% (1.85 mV) on VSS, fed at the TopMetal2 crossings | R13 signoff |
| power | | 50.3 mW at typical on the workload (clock 14.3 mW) | R13 signoff |
| routing, antennas, DRC, LVS | clean | pass: 0 router violations, 0 antenna violations, KLayout deck 0 violations (862 rules; the release run ran 590, the kit's extra rules left out); density was not checked by sign-off; LVS pass, SRAMs as black boxes | R13 signoff |
| outline | 1.5:1, 2137.5 x 1425 um | 2137.5 x 1425 um | R13 |
| utilization | 54% after tree and repair | 54.7% final (53% to 55% allowed by the check), 52.5% placed; 0.942 mm2 of cells, 546 hold delay cells | R13 |
| keep-out, pin edges, layers, scan | as specified | floorplan check passes; 8 chains of 772 and 773 flops shift 837 bits each | R13 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC, pin list | built by `make signoff`; Liberty within 15 ps of the layout at the slow corner and 5 ps at the fast one (25 allowed) | R13 |
| size | about 49,000 cells by the size check's rule (specification, Size) | 48,644 cells (buffers, delay cells and ties aside) in the synthesized netlist, 61,137 placed cells; 103,016 mapped | R13 signoff; run S2 |

All R13 figures are from commit 8f152c3's flow, recorded in de54997. The flow runs at a fixed
thread count: R13 repeated R12's stages 1 to 6 and E15's ECO line for line at ten threads.
The flow's one-corner figures after the ECO agree with sign-off's to the picosecond. Figures
come from the records in `runs/`.

### Loop paths (run R13, final database, extracted parasitics)

| group | setup slow ns | hold slow ns | setup fast ns | hold fast ns |
|---|---|---|---|---|
| carrier phase | 0.498 | 0.819 | 5.132 | 0.292 |
| carrier frequency | 0.592 | 0.882 | 5.143 | 0.336 |
| carrier phase shift | 1.022 | 0.696 | 5.317 | 0.254 |
| carrier frequency shift | 0.866 | 0.755 | 5.252 | 0.273 |
| carrier restored | 5.358 | 0.882 | 7.002 | 0.325 |
| carrier forwarded | 0.620 | 0.819 | 5.154 | 0.292 |
| carrier updated | 0.592 | 0.985 | 5.143 | 0.363 |
| timing integrator | 2.665 | 0.657 | 6.047 | 0.235 |
| timing NCO | 1.867 | 0.739 | 5.655 | 0.266 |
| timing restored | 4.492 | 0.869 | 6.776 | 0.307 |
| timing forwarded | 1.886 | 0.739 | 5.670 | 0.266 |
| timing updated | 1.867 | 0.657 | 5.655 | 0.235 |

### Changes since release 1.1

- Paths that start or end at `ctl_clk` get hold repair on the global routes and in ECO control
  rounds, one corner and mode a session, on the extracted wires, at the 0.05 ns margin of the
  `clk` paths. On run R9's databases these rounds take its 0.48 ns misses to +0.05 ns (run E14).
- Macros that share a far clock feed get a branch buffer of their own. The slew at the
  northwest macro buffers fell from 0.39-0.43 ns to 0.10-0.15 ns at typical (records P4, R12).
- The MER fetch register and the gates that drive the bin macros' pins stand in the pin-channel
  regions. The ECO's SRAM-pin step went from 31 inputs and 6 outputs to 4 and 0 (R12). The bin
  write registers stay free: in the regions they cost 2 ns of setup at placement (P4, trial A).
- The clock slew reports give register, clock-gate and macro clock pins apart from the tree's
  buffer and diode pins.
- Every ECO round leaves the nets of output ports untouched, so hold delay cells go ahead of
  the port buffers and the Liberty views keep within 25 ps of the layout (runs R12, E15).
- The size statement is counted as the size check counts it (run S2).
- The clock-pin slew rise since R11 is traced to one register on an upper tree net (R13).

### Open

- The sign-off clock-pin slew is 112.5 ps (R11 58.3 ps), within the 150 ps limit. The cause
  is one register, `u_state/cap_eq_a[40]`, which the tree builder hangs on an upper net of
  the gated `u_state/capture_clk` tree, and which the tree stage's split of long nets then
  gives a buffer that drives 219 um (record R13). No fix was tried.
- The southeast macros share one branch since R12 and take their clock 0.15 to 0.19 ns later than
  in R11, and the MER macro's buffer input sees 0.235 ns at typical (R11 0.105 ns).
- Four mutants survive. The verification plan gives the argument for each (`doc/verification.rst`,
  Surviving mutants); no test was found that kills them, and the bench cannot assert the internal
  properties in the mutants check, which simulates a flattened netlist.
- A scratch build with every register starting at a random value failed early on the unmodified
  RTL. The failures come from the simulator, where an internal reset that is low from time zero
  never falls, and pass once it does (verification plan). The `evm_stats` assertions are not
  qualified by the reset, and the RTL runs start every register at zero; both stay listed.
- Nothing is listed in `signoff/pending`.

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
`.ci/run` (about 15 minutes).

| command | what it does |
|---|---|
| `make ci` | the test command |
| `make place` | synthesis, scan flops, floorplan, grid and placement in `build/evm/` |
| `make views` | every stage to the final database, ECO included, and the hand-off views in `build/evm/views/` |
| `make signoff` | `make views`, the IR feed points, `signoff run signoff/evm.toml` and the project's own scripts; fails if any fails (hours); `SIGNOFF_FLAGS=--record` records the run's figures |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `make picture` | `runs/layout.png` from the routed final database |
| `make pin-doc` | `doc/evm_pins.rst` from the views |
