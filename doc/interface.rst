Bluebill-EVM interface
======================

The block has one clock input, two resets, a sample stream in, a symbol stream out,
an AXI4-Lite control port on the divided clock and eight scan chains. Arithmetic,
state and loop rules are in the specification (doc/plan.rst).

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
write (AW and W together) and one read at a time. A read and a write accepted in the
same cycle are independent, and a read of the address being written returns the old
value. ``wstrb`` is ignored and every write is a full word.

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
0x048   MER_DATA_HI      RO    bits 63:32 of the word fetched by the last
                               MER_DATA_LO read
0x04C   BIN_ADDR         RW    8:5 slot, 4:0 point
0x050   BIN_DATA0        RO    fetches the addressed bin, returns bin_lo 31:0
0x054   BIN_DATA1        RO    bin_lo 63:32 of the bin fetched last
0x058   BIN_DATA2        RO    bin_hi 31:0
0x05C   BIN_DATA3        RO    bin_hi 63:32
0x060   BIN_CLEAR        W1S   15:0 write 1 to clear a stopped slot's bins;
                               reads the clears not yet done; a clear of a
                               running slot is ignored
0x064   BIN_STOPPED      RO    15:0 slot stopped (self-stop or freeze)
0x080   SLOT_CTRL0..15   RW    5:0 carrier, 8 enable, 9 freeze; at 0x080 + 4s
0x100   PROFILE0         RW    eight words a profile, at 0x100 + 0x20p, p = 0..3
======  ===============  ====  =================================================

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

Status counters
---------------

The three counters of BLOCK_COUNT and MALFORMED_COUNT are kept in the core. Each
adds one for every block or beat of its kind and stops at 0xFFFF, where it stays
until a core reset clears it. A control reset leaves them as they are. A host that
polls them slowly therefore reads 0xFFFF once a count has reached its limit, never a
small value after a wrap.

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

* A MER fetch returns the word as written back at the carrier's last block start,
  so it holds whole blocks only.
* A bin fetch of a slot that is not stopped answers SLVERR and fetches nothing.
* During a core reset or the sweep (STATUS bit 0), or from the core isolation of a
  reset that starts while the fetch waits, a fetch answers SLVERR at once and does
  not touch the core.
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
* Requested restarts, MER clears and bin clears wait in the core. A core reset drops
  them, and a control reset keeps them, so RESTART, MER_CLEAR and BIN_CLEAR read the
  same requests before and after it.
* Outside a reset, an idle slave takes a request at the second control edge after it
  is offered, because its ready outputs are registered.

Both inputs low together reset both domains at once and stop the control clock. Either
input may then rise first, and the rules above apply to the domain whose input rose.

Where requests meet
-------------------

==============================================  =========================================
requests                                        outcome
==============================================  =========================================
configuration write and a block start           the block uses the values whose write
                                                response the host saw before its first
                                                beat; a write in flight then may or may
                                                not be seen (order free)
SLOT_CTRL or freeze write and a bin update      symbols that reach the stats unit after
in flight                                       the write takes effect follow it; an
                                                update already read completes
host bin fetch and a bin update                 the fetch waits for a free port cycle
                                                and returns the bin with every earlier
                                                update written (slot stopped)
bin clear and a bin update                      a clear runs only on a stopped slot,
                                                which takes no updates
MER clear and the carrier's write-back          the clear applies at the next block
                                                start, after the write-back of the
                                                block before
MER fetch and the carrier's write-back          the fetch returns the word before or
                                                after the write-back (order free), never
                                                a mix
restart and a block of that carrier in flight   applies at the carrier's next block start
AXI4-Lite read and write in one cycle           independent; the read returns the old
                                                value of the written register
any access during a control reset               ready signals low, no transfer
host fetch during a core reset or the sweep     SLVERR at once
stream beat during a core reset or the sweep    ``s_axis_tready`` low, no transfer
==============================================  =========================================
