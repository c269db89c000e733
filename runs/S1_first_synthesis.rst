S1: first synthesis and the tap count
=====================================

The first synthesis took the whole RTL at six taps (commit 5d14581). Each unit was
mapped to the slow library by ``scripts/unit_cells.sh``, which runs the flow's
coarse synthesis and a plain ABC mapping without ABC's buffering.

=============  ======  ======  =========
unit           cells   flops   area um2
=============  ======  ======  =========
evm_input       2,477     443     42,537
evm_timing     13,204   1,512    205,857
evm_state       1,349     402     31,101
evm_equalizer  18,139   1,602    261,960
evm_carrier     7,392     471     93,584
evm_slicer      1,987     193     28,033
evm_stats       4,710     761     76,932
evm_regs        4,522   1,314    108,025
evm_clocks         23      13        738
total          53,803   6,711    848,767
=============  ======  ======  =========

The flow's own synthesis of the same commit (``make synth``) gave 130,666 cells, of
which about 68,000 were buffers that ABC's ``buffer -c`` step added.

Diagnosis
---------

The planned 33,000 placed cells assumed about 700 cells for a 12 by 12 product. A
registered product costs 730 to 790 cells here, and the block has 37 of them
(equalizer 12, timing 10, carrier 4 shared, CMA and statistics the rest). The
equalizer alone holds 18,100 cells, and the timing unit 13,200, of which about
9,000 are its ten multipliers. The register file holds 991 configuration flops,
each with a hold multiplexer because no clock gate was used yet.

Decision
--------

* The tap count goes from six to four, the fewest of the four to eight taps that
  the requirements accept, which comes nearest to 33,000. A trial of the equalizer
  at four taps gave about 5,000 cells less.
* The Farrow and Gardner products of the timing unit are shared between I and Q,
  because interpolants come at most once every two cycles on average.
* Configuration groups, tap registers, the bins path and the state capture
  registers move behind clock gates, as the plan asks, which removes their hold
  multiplexers.
* The synthesis flow drops ABC's buffering and leaves buffering to placement.

The figures after these changes are in the record of the next synthesis.
