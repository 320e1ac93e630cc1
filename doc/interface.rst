Inula-PMA interface
===================

This note gives what is seen at the ports and registers of ``inula_pma`` and
``pma_tile``, fully enough to verify the block from. Functions, formats and
pipeline depths are in *Inula-PMA specification*.

Top ports
---------

=====================  ===  ====  ======  =====================================
Port                   Dir  Bits  Clock   Description
=====================  ===  ====  ======  =====================================
clk                    in   1     -       Compute clock, 7.52 ns
rst_n                  in   1     async   Compute reset, active low
hclk                   in   1     -       Fabric clock, 20 ns
hresetn                in   1     hclk    Fabric reset, active low, released
                                          synchronously to ``hclk``
sample_data            in   192   clk     Sixteen 12-bit samples, channel
                                          ``c`` in bits ``12c+11 : 12c``
sample_valid           in   1     clk     Qualifies all sixteen samples
cmd_data               out  16    clk     Saturated phase command
cmd_channel            out  4     clk     Channel of the command
cmd_valid              out  1     clk     One command per cycle
hsel                   in   1     hclk    AHB-Lite slave select
haddr                  in   14    hclk    Byte address
htrans                 in   2     hclk    IDLE, BUSY, NONSEQ, SEQ
hwrite                 in   1     hclk    Write when 1
hsize                  in   3     hclk    Must be 2 (word)
hwdata                 in   32    hclk    Write data
hready                 in   1     hclk    Transfer of the bus may proceed
hreadyout              out  1     hclk    This slave's ready
hresp                  out  1     hclk    0 OKAY, 1 ERROR
hrdata                 out  32    hclk    Read data
scan_en                in   1     -       Scan shift enable
test_mode              in   1     -       Test mode: reset synchronizers
                                          bypassed
scan_in                in   9     -       Chains 0 to 7 on ``clk``, 8 on
                                          ``hclk``
scan_out               out  9     -       Chain outputs
=====================  ===  ====  ======  =====================================

The sample bus is on the west edge (input delay 3.4 ns), the command bus on
the east edge (output delay 3.8 ns) and AHB-Lite on the north edge (9 ns
input and output delay). All are counted from the mean clock arrival at the
port registers.

Sample port
~~~~~~~~~~~

A sample is taken on every rising ``clk`` edge with ``sample_valid`` high,
once the compute domain is out of reset. There is no back-pressure. Gaps of
any length are allowed. The frame position counts valid samples only.

Command port
~~~~~~~~~~~~

``cmd_data``, ``cmd_channel`` and ``cmd_valid`` come straight from the
command port register. A frame's commands come on sixteen consecutive cycles:
the reference channel first, then the others in rising channel order. The
reference's command is on the port in cycle 45 after the frame's last sample
was on the sample port (see *Inula-PMA specification*, Pipeline depths). In a frame whose
hold bit is set, ``cmd_valid`` stays low. ``cmd_data`` and ``cmd_channel``
are 0 while ``cmd_valid`` is low.

AHB-Lite slave
--------------

The slave follows AHB-Lite. It decodes ``haddr[13:2]`` and ignores
``haddr[1:0]``. Only word transfers are supported.

Every register and trace access crosses to the compute domain by a toggle
handshake and completes with wait states: a transfer holds ``hreadyout``
low for at least three ``hclk`` cycles. The write data is held until the
compute side acknowledges. ``STATUS`` is on the ``hclk`` side and completes
with no wait state.

ERROR is the two-cycle response: ``hreadyout`` low with ``hresp`` high, then
``hreadyout`` and ``hresp`` high. A transfer ends with ERROR when:

* ``hsize`` is not 2,
* the compute domain is in reset, as seen by the ``hclk`` side, and the
  address is not ``STATUS``,
* ``rst_n`` asserts while the transfer is waiting for the compute side,
  before the third ``hclk`` edge ahead of the edge that would complete it.

``rst_n`` that asserts after that edge can be too late to end the transfer,
since ``READY`` falls two ``hclk`` edges after it. The transfer then
completes with OKAY. A read returns the word that the compute side read,
and a write takes effect until the reset clears it.

``READY`` reads 0 from the second ``hclk`` edge after ``rst_n`` asserts,
and 1 from the second ``hclk`` edge after the compute domain leaves reset.
It also reads 0 for the first two ``hclk`` cycles after ``hresetn`` rises,
while its synchronizer refills. A transfer accepted then waits until
``READY`` is known, and ends with ERROR if ``READY`` reads 0. Otherwise it
completes normally. Transfers wait six or seven ``hclk`` cycles in normal
operation, and up to eight for a trace read that meets the trace write.

Writes to read-only registers, to unmapped addresses and to the trace
window are ignored with OKAY. A write that ends with ERROR has no effect.
Reads of unmapped addresses return 0 with OKAY.

Register map
~~~~~~~~~~~~

===========  ==============  ======  =========  ===============================
Address      Name            Access  Reset      Fields
===========  ==============  ======  =========  ===============================
0x000        STATUS          RO      0          [0] READY: compute domain out of
                                                reset, as seen on the ``hclk``
                                                side
0x004        CTRL            RW      0          [0] HOLD, [1] FREEZE,
                                                [7:4] REF_SEL
0x008        MASTER_FREQ     RW      0          [23:0] master LO frequency word
0x00C        TILE_GAIN       RW      0          [15:0] KP, [31:16] KI (Q1.15)
0x010        ACT_GAIN        RW      0          [15:0] KP, [31:16] KI (Q1.15)
0x014        RESTART         W1S     0          [15:0] restart channel ``c``
                                                with the next frame; reads give
                                                the bits not yet taken
0x018        TRACE_STATUS    RO      0          [7:0] LAST, [8] WRITTEN,
                                                [9] FROZEN
0x01C        RECORD_VALID    RO      0          [15:0] record flag per channel
0x020        CMD_LIMIT       RW      0x8000     [15:0] LIMIT, the largest
                                                command magnitude, unsigned
0x040-0x07C  SETPOINT0-15    RW      0          [15:0] signed setpoint, a
                                                fraction of a turn
0x2000-      TRACE           RO      -          See below
0x3FFC
===========  ==============  ======  =========  ===============================

Unused bits read 0. ``STATUS`` is the only register on the ``hclk`` side.
All others exist once, in the compute domain, and are reset by ``rst_n``
alone. ``hresetn`` does not change them.

``MASTER_FREQ`` is loaded by the feeder at each frame's last sample.
``TILE_GAIN`` is loaded by the tiles with each frame's last sample. ``CTRL``
(except HOLD's path to the lanes), ``ACT_GAIN``, ``SETPOINT``, ``RESTART``
and ``CMD_LIMIT`` are latched as frame settings at the reference issue. HOLD
also reaches the lanes three cycles after it changes.

``CMD_LIMIT`` sets the range of every channel's command (see *Inula-PMA specification*,
Actuator). Its reset value gives release 1.1's full range. Note that a read
of 0x020 after reset returns 0x8000, where release 1.1 returned 0 for an
unmapped address. While the register holds its reset value, this read is
the only difference from release 1.1 at the ports.

``TRACE_STATUS.WRITTEN`` is set by the first trace write after reset. ``LAST``
is the trace address of the newest frame written. Written frames take
consecutive addresses, the first written after ``rst_n`` address 0, and
frames issued while frozen take none. Once 256 frames have been written
since ``rst_n``, the rows from ``LAST + 1`` round to ``LAST`` hold the 256
newest, oldest first. Until then rows 0 to ``LAST`` hold every frame
written since ``rst_n``, oldest first, and the other rows keep what they
held. ``FROZEN`` is defined in *Inula-PMA specification*, Trace.

Trace window
~~~~~~~~~~~~

The word at ``0x2000 + 32*a + 4*w`` (``a`` = 0 to 255, ``w`` = 0 to 7)
holds the relative phases of channels ``2w`` (bits 15:0) and ``2w+1`` (bits
31:16) at trace address ``a``. Both halves come from the same frame.

Tile ports
----------

All tile pins are on the tile's north edge, with ``clk`` at its centre.

=================  ===  ====  ===============================================
Port               Dir  Bits  Description
=================  ===  ====  ===============================================
clk                in   1     Compute clock
rst_n              in   1     Compute reset from the top's synchronizer
in_sample          in   48    Lane ``l`` in bits ``12l+11 : 12l``
in_valid           in   1     Sample valid, low on the first two ``clk``
                              edges after ``rst_n`` rises
in_frame_last      in   1     Last sample of a frame, high only with
                              ``in_valid``
in_master_phase    in   24    Master phase ``M[n]`` paired with the sample
in_hold            in   1     Loop hold
in_kp              in   16    Tile loop KP, taken with ``in_frame_last``
in_ki              in   16    Tile loop KI, taken with ``in_frame_last``
res_valid          out  1     Result of one lane
res_lane           out  2     Its lane
res_i              out  18    Filtered I
res_q              out  18    Filtered Q
res_phase          out  24    Offset phase at the group delay, ``R[m]``,
                              with its whole turns in bits 23:16
scan_en            in   1     Scan shift enable
test_mode          in   1     Test mode
scan_in            in   4     Chain inputs
scan_out           out  4     Chain outputs
=================  ===  ====  ===============================================

Every functional input is captured by the tile input register, and every
output comes from the tile result register. ``res_lane``, ``res_i``,
``res_q`` and ``res_phase`` are defined only while ``res_valid`` is high. ``res_valid`` is high for four consecutive
cycles per frame, lanes 0 to 3 in order, with lane 0 in cycle 24 after the
frame's last sample was on the top's sample port.

The top's broadcast register takes ``TILE_GAIN`` beside the samples, so the
gains that reach the tile with ``in_frame_last`` are those in force when the
broadcast register took the frame's last sample.

The tile's port budgets, counted from the mean clock arrival, are 3.0 ns for
inputs (the top's broadcast register above the tile and the wire to the
pin) and 3.8 ns for outputs (the wire to the collector register in the
middle of the top).

Where requests meet
-------------------

=======================================  ======================================
Case                                     Outcome
=======================================  ======================================
AHB trace read in the cycle of a trace   The write goes first. The read waits
write                                    one cycle and returns the new frame's
                                         data. A word never mixes two frames.
Setting written mid-frame                It takes effect from the next frame
                                         whose reference is issued after the
                                         compute side has written it. A
                                         frame never mixes old and new
                                         settings.
``CMD_LIMIT`` written on the issue       The frame issued in that cycle keeps
cycle                                    the old limit, and the next frame
                                         takes the new one. A write
                                         mid-frame follows the row above.
Restart bit written on the issue cycle   The bit is kept for the next frame.
Hold written mid-frame                   Lanes: from the next commit cycle
                                         that sees it; all lanes alike.
                                         Actuator: from the next frame issue.
State bank read against write            Cannot meet: frames are 32 cycles or
                                         more apart and each write follows its
                                         read within 12 cycles. An RTL
                                         assertion checks it.
Access while ``rst_n`` is asserted       ERROR, except ``STATUS``.
Access waiting when ``rst_n`` asserts    ERROR if ``rst_n`` asserts before the
                                         third ``hclk`` edge ahead of the
                                         completing edge. Later, OKAY with
                                         the word that the compute side read.
Access after ``rst_n`` rises, while      ERROR, except ``STATUS``.
``STATUS.READY`` still reads 0
Access while ``hresetn`` is asserted     Not accepted; ``hreadyout`` is high.
Access on the first ``hclk`` edge after  Accepted. It waits until ``READY`` is
``hresetn`` rises                        known, then ends with ERROR if
                                         ``READY`` reads 0 and completes
                                         normally if it reads 1.
``hresetn`` during a crossing write      The compute side writes the register
                                         completely or not at all.
``rst_n`` alone                          Configuration returns to reset
                                         values; records become invalid.
``hresetn`` alone                        Configuration, loops, records and
                                         trace are unchanged.
Freeze written mid-frame                 Frames issued after the write are
                                         not written to the trace.
                                         ``FROZEN`` rises once the last
                                         frame issued before it is written.
=======================================  ======================================
