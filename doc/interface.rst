Bluebill-EVM interface
======================

The block has one clock input, two resets, a sample stream in, a symbol stream out,
an AXI4-Lite control port on the divided clock and eight scan chains. Arithmetic,
state and loop rules are in the Bluebill-EVM specification.

Ports
-----

=================  ====  =====  ===========  ==============================================
port               dir   bits   clock        description
=================  ====  =====  ===========  ==============================================
clk                in    1                   core clock, 120 MHz
rst_n              in    1      async        core reset, active low
ctl_rst_n          in    1      async        control reset, active low
s_axis_tvalid      in    1      clk          sample valid
s_axis_tready      out   1      clk          sample accepted, at most every second cycle
s_axis_tdata       in    24     clk          I in bits 9:0, Q in bits 21:12, others ignored
s_axis_tid         in    6      clk          carrier, taken from the block's first beat
s_axis_tlast       in    1      clk          last beat of a block
m_axis_tvalid      out   1      clk          symbol valid, at most once in four cycles
m_axis_tdata       out   24     clk          derotated z: I in bits 11:0, Q in bits 23:12
m_axis_tuser       out   7      clk          point index in bits 4:0, modulation code in bits 6:5
m_axis_tid         out   6      clk          carrier
m_axis_tlast       out   1      clk          last valid symbol of the block
ctl_phase          out   1      clk          high in the core cycle that ends with a ``ctl_clk`` edge
s_axil_aw*         in    12     ctl_clk      write address (awvalid, awready, awaddr)
s_axil_w*          in    32     ctl_clk      write data (wvalid, wready, wdata, wstrb)
s_axil_b*          out   2      ctl_clk      write response (bvalid, bready, bresp)
s_axil_ar*         in    12     ctl_clk      read address (arvalid, arready, araddr)
s_axil_r*          out   32     ctl_clk      read data (rvalid, rready, rdata, rresp)
scan_en            in    1      clk          scan shift enable
scan_mode          in    1      clk          scan mode, holds the internal resets released
scan_in            in    8      clk          chain inputs
scan_out           out   8      clk          chain outputs
=================  ====  =====  ===========  ==============================================

The output has no TREADY and the sink must accept every beat. A block produces one
beat for each valid symbol, so a block with fewer than two symbols produces no
beat and no TLAST.

Control port
------------

The AXI4-Lite slave runs on ``ctl_clk``, which is ``clk`` divided by two inside the
block. A host on ``clk`` drives its inputs and samples its outputs only at the
``clk`` edges that end a cycle in which ``ctl_phase`` is high. The slave takes one
write (AW and W together) and one read at a time. A transfer is taken at the ``clk``
edge that samples its VALID and READY high, and the rules below count cycles between
such edges. A read and a write accepted in the same cycle are independent, and a read
of the address being written returns the old value. ``wstrb`` is ignored and every
write is a full word.

Unmapped or unaligned addresses and writes to read-only registers answer SLVERR
and change nothing. Reads of unmapped or unaligned addresses return 0 with SLVERR
and fetch nothing.

Register map
------------

Byte addresses. RW registers reset to 0 on a control reset unless stated.

======  ===============  ====  =================================================
offset  name             type  fields
======  ===============  ====  =================================================
0x000   ID               RO    0x45564D02
0x004   STATUS           RO    0: core busy (core reset or sweep), 1: control
                               isolation seen by the core (always 0 when read)
0x008   BLOCK_COUNT      RO    15:0 blocks with a token, 31:16 blocks discarded
                               (carrier disabled); each holds at 0xFFFF, core
                               reset clears
0x00C   MALFORMED_COUNT  RO    15:0 beats discarded after a forced block end;
                               holds at 0xFFFF, core reset clears
0x010   ENABLE_LO        RW    carrier enable bits, carriers 0 to 31
0x014   ENABLE_HI        RW    carriers 32 to 63
0x018   PROFILE_SEL0     RW    2 bits a carrier, carrier 16j+i in bits 2i+1:2i,
0x01C   PROFILE_SEL1           at offsets 0x018 + 4j
0x020   PROFILE_SEL2
0x024   PROFILE_SEL3
0x028   RESTART_LO       W1S   write 1 to request a restart of carriers 0 to 31;
                               reads the requests not yet applied
0x02C   RESTART_HI       W1S   carriers 32 to 63
0x030   MER_CLEAR_LO     W1S   write 1 to request a MER clear; reads pending
0x034   MER_CLEAR_HI     W1S   carriers 32 to 63
0x038   MER_PRESET_LO    RW    word loaded by a clear, bits 31:0
0x03C   MER_PRESET_HI    RW    bits 63:32
0x040   MER_SELECT       RW    5:0 carrier for MER reads
0x044   MER_DATA_LO      RO    fetches the selected carrier's MER word, returns
                               bits 31:0
0x048   MER_DATA_HI      RO    bits 63:32 of the word of the last MER fetch
                               that answered OKAY
0x04C   BIN_ADDR         RW    8:5 slot, 4:0 point
0x050   BIN_DATA0        RO    fetches the addressed bin, returns bin_lo 31:0
0x054   BIN_DATA1        RO    bin_lo 63:32 of the last bin fetch that
                               answered OKAY
0x058   BIN_DATA2        RO    bin_hi 31:0
0x05C   BIN_DATA3        RO    bin_hi 63:32
0x060   BIN_CLEAR        W1S   15:0 write 1 to clear a stopped slot's bins;
                               reads the clears not yet done; a clear of a
                               running slot is ignored
0x064   BIN_STOPPED      RO    15:0 slot stopped (self-stop or freeze)
0x080   SLOT_CTRL0..15   RW    5:0 carrier, 8 enable, 9 freeze; at 0x080 + 4s
0x100   PROFILE0         RW    eight words a profile, at 0x100 + 0x20p, p = 0..3
======  ===============  ====  =================================================

Bits outside the fields read 0, and writes to them have no effect.

Profile words, at ``0x100 + 0x20p + offset``:

======  ===========  ====================================================
offset  name         fields
======  ===========  ====================================================
0x00    MODE_R0      1:0 modulation code, 27:16 R0
0x04    R1_R2        11:0 R1, 27:16 R2
0x08    TH01         23:0 ring 0/1 threshold on z_i^2 + z_q^2
0x0C    TH12         23:0 ring 1/2 threshold
0x10    CMA_R2       23:0 CMA radius squared
0x14    CMA_BLOCKS   7:0 blocks in CMA before DD
0x18    GAINS0       4:0 TIMING_KP, 12:8 TIMING_KI, 20:16 CARRIER_KP,
                     28:24 CARRIER_KF
0x1C    GAINS1       4:0 EQ_SHIFT_CMA, 12:8 EQ_SHIFT_DD
======  ===========  ====================================================

R0, R1, R2, TH01, TH12 and CMA_R2 are unsigned.

Status counters
---------------

The three counters of BLOCK_COUNT and MALFORMED_COUNT are kept in the core. Each
adds one for every block or beat of its kind and stops at 0xFFFF, where it stays
until a core reset clears it. A control reset leaves them as they are. A host that
polls them slowly therefore reads 0xFFFF once a count has reached its limit, never a
small value after a wrap.

A block is counted when it starts. A BLOCK_COUNT read taken no later than the edge
that takes the block's first beat does not show it, and a read taken after the block's
first output beat does. With the stream idle before the block, a read taken 5 cycles
or more after its first beat shows it.

This is revision 02 of the register map. Revision 01, the RTL of release 1.2, reads
ID 0x45564D01, and its three counters wrap from 0xFFFF to 0. The two revisions differ
in nothing else at the ports.

Host reads of sums and bins
---------------------------

A read of MER_DATA_LO or BIN_DATA0 fetches a whole word from the core into a
holding register and returns its low part. The other data registers return parts of
the held word, so a 64-bit MER word or a 128-bit bin is always read whole. The
fetch uses a free port cycle of the macro and takes a few core cycles, and RVALID
waits for it.

* A fetch uses MER_SELECT or BIN_ADDR as set by the writes taken before it. A write
  taken at the same edge as the fetch is not seen.
* A MER fetch returns the carrier's word as last written back, so it holds whole
  blocks only. The word of a block is written back when the token of the next block,
  of any carrier, reaches the stats unit, which is before that block's first output
  beat. A fetch taken after the first output beat of a later block therefore includes
  the block, and while no block follows, the macro holds the word from before it.
* A bin fetch of a slot that is not stopped answers SLVERR and fetches nothing.
* During a core reset or the sweep (STATUS bit 0), or from the core isolation of a
  reset that starts while the fetch waits, a fetch answers SLVERR at once and does
  not touch the core.
* A fetch that answers SLVERR returns 0 and leaves the holding registers as they are.
  MER_DATA_HI and BIN_DATA1 to BIN_DATA3 read 0 after a control reset, power-on
  included, until a fetch loads them, and a core reset leaves them as they are.
* A control reset discards a fetch in progress. The first fetch after the reset is
  answered fresh.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each is synchronized to
``clk``, and what a lone reset does inside the block is given in the specification
(Clocks and resets). At the ports we count the rising edges of ``clk`` from the first
one that samples the reset input at its new level, which is edge 1.

* After a reset input falls, transfers of its domain may still complete up to edge 4,
  where the domain's registers are reset. From edge 5 until the reset ends the domain
  completes no transfer, because ``s_axis_tready`` and ``m_axis_tvalid`` (core) or
  AWREADY, WREADY, ARREADY, BVALID and RVALID (control) are low. The response to a
  request that the slave took before is lost, and the host must not wait for it.
* After ``rst_n`` rises, the core leaves reset at edge 4 and runs the sweep for 512
  cycles. ``s_axis_tready`` stays low up to edge 517 and rises after it, so a beat
  that waits from the release on is taken at edge 518. STATUS bit 0 reads 1 until the
  sweep ends. The AXI4-Lite port takes requests as usual throughout, and MER and bin
  fetches answer SLVERR until STATUS bit 0 reads 0.
* After ``ctl_rst_n`` rises, the slave leaves reset at edge 4 and first acts on the
  control edge after it. ARREADY, AWREADY and WREADY rise at that edge for a request
  that is valid there, and the request is taken at the next control edge. A host that
  releases the reset just after a control edge therefore has its waiting requests
  taken at edge 8. Every register reads its reset value, and every carrier stays
  disabled until the host enables it again.
* A control reset does not touch the stream input. ``s_axis_tready`` keeps its usual
  timing through the reset and after it, and blocks that start meanwhile are discarded
  and counted in BLOCK_COUNT bits 31:16.
* Requested restarts, MER clears and bin clears wait in the core until they are
  applied. A core reset drops the pending ones together with every command that the
  slave takes up to edge 2 after ``rst_n`` rises, and these writes still answer OKAY.
  A restart written while ``rst_n`` is low therefore reads as not pending once the
  sweep has ended and is never applied, while one written during the sweep reads as
  pending and applies at the carrier's next block. A control reset drops none of
  them, and each is applied as usual. Bin clears go on during the reset, and a block
  that started before it applies a pending restart or MER clear.
* A lone reset needs no minimum width. Low at one ``clk`` edge, it acts as above,
  counted from that edge, and a core reset is followed by the sweep.
* Outside a reset, an idle slave takes a request at the second control edge after it
  is offered, because its ready outputs are registered.

Both inputs low together reset both domains at once and stop the control clock. Either
input may then rise first, and the rules above apply to the domain whose input rose.

Where requests meet
-------------------

Each bound below counts ``clk`` edges from an event at the ports. A block's first
beat is placed at the edge that takes it, and its first output beat at the first edge
that samples ``m_axis_tvalid`` high for the block. A block with fewer than two symbols
has no output beat.

==============================================  ====================================================
requests                                        outcome
==============================================  ====================================================
configuration write (ENABLE, PROFILE_SEL, a     the block takes these values at its start, which
profile word) and a block start                 waits for the token of the block before (about
                                                30 cycles after a short block). A write taken no
                                                later than the block's first beat is seen, and one
                                                taken after its first output beat, or after a
                                                BLOCK_COUNT read that counts the block, is not.
                                                The order is free between.
SLOT_CTRL or freeze write and a bin update      a symbol reaches the stats unit 4 cycles after its
                                                output beat. It follows a write taken up to 3
                                                cycles after that beat, and not one taken later.
                                                An update already read completes.
host bin fetch and a bin update                 the fetch waits for a free port cycle and returns
                                                the bin with every earlier update written (slot
                                                stopped)
host bin fetch and a bin clear of the same      the fetch returns the whole bin as it was before
slot                                            the clear, or zero (order free)
bin clear and a bin update                      a clear of a running slot is ignored, and a slot
                                                takes no updates until its clear is done
MER clear and a block of the carrier            the clear is applied when the token of the
                                                carrier's next block reaches the stats unit,
                                                after the block before is written back and before
                                                the block's first output beat. A clear taken no
                                                later than the block's first beat applies to it
                                                (or to an earlier block of the carrier still in
                                                flight), and one taken after its first output
                                                beat applies to a later block. The order is free
                                                between, and no block is cleared in part.
MER fetch and the carrier's write-back          the fetch returns the word before or after the
                                                write-back (order free), never a mix
restart and a block of that carrier in flight   applies at the carrier's next block start, with
                                                the bounds of a configuration write
AXI4-Lite read and write in one cycle           independent; the read returns the old value of
                                                the written register
any access during a control reset               ready signals low, no transfer
host fetch during a core reset or the sweep     SLVERR at once
stream beat during a core reset or the sweep    ``s_axis_tready`` low, no transfer
==============================================  ====================================================
