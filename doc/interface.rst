Loupe-AWB interface
===================

This document gives everything that is seen at the ports and in the register
map. The arithmetic behind the pixel output is in the specification.

Ports
-----

=====================  ===  =====  =======  ==========================================
Port                   Dir  Width  Clock    Function
=====================  ===  =====  =======  ==========================================
``clk``                in   1      --       core clock, 850 MHz
``rst_n``              in   1      --       core reset, active low, held >= 4 cycles
``axi_clk``            in   1      --       AXI clock, ``clk`` / 2, rising edges aligned
``axi_rst_n``          in   1      --       AXI reset, active low, held >= 4 cycles
``pix_in_valid``       in   1      clk      input pixel valid
``pix_in_ready``       out  1      clk      input pixel ready, a flop output
``pix_in_sof``         in   1      clk      first pixel of a frame
``pix_in_eol``         in   1      clk      last pixel of a row
``pix_in_r/g/b``       in   12     clk      input pixel, unsigned
``pix_out_valid``      out  1      clk      output pixel valid, a flop output
``pix_out_ready``      in   1      clk      output pixel ready
``pix_out_sof``        out  1      clk      first pixel of a frame
``pix_out_eol``        out  1      clk      last pixel of a row
``pix_out_r/g/b``      out  12     clk      output pixel, unsigned
``s_axi_awvalid``      in   1      axi_clk  write address valid
``s_axi_awready``      out  1      axi_clk  write address ready
``s_axi_awaddr``       in   12     axi_clk  write byte address
``s_axi_wvalid``       in   1      axi_clk  write data valid
``s_axi_wready``       out  1      axi_clk  write data ready
``s_axi_wdata``        in   32     axi_clk  write data
``s_axi_wstrb``        in   4      axi_clk  write strobes, must be all ones
``s_axi_bvalid``       out  1      axi_clk  write response valid
``s_axi_bready``       in   1      axi_clk  write response ready
``s_axi_bresp``        out  2      axi_clk  OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in   1      axi_clk  read address valid
``s_axi_arready``      out  1      axi_clk  read address ready
``s_axi_araddr``       in   12     axi_clk  read byte address
``s_axi_rvalid``       out  1      axi_clk  read data valid
``s_axi_rready``       in   1      axi_clk  read data ready
``s_axi_rdata``        out  32     axi_clk  read data
``s_axi_rresp``        out  2      axi_clk  OKAY (0) or SLVERR (2)
``scan_en``            in   1      --       scan shift enable; 0 in functional mode
``scan_in``            in   24     --       scan chain inputs
``scan_out``           out  24     --       scan chain outputs; 0 while ``scan_en`` is 0
=====================  ===  =====  =======  ==========================================

Pixel stream
~~~~~~~~~~~~

A transfer happens at a ``clk`` edge at which valid and ready are both high.
Both streams follow the usual valid/ready rules: valid, once high, stays high
with stable data until the transfer, and ready may change at any cycle. The
block samples ``pix_in_*`` in a register every cycle, and accepts the pixel
only if ``pix_in_ready`` was high in that cycle. ``pix_out_ready`` acts in its
own cycle: a pixel leaves at every edge at which it is high with
``pix_out_valid``, and the next one is presented at that edge.

With ``pix_in_valid`` and ``pix_out_ready`` held high the block takes and
gives one pixel every cycle, and each pixel leaves 31 cycles after it was
taken. Bubbles at the input leave the latency at 31 cycles. Backpressure at
the output lengthens it. Neither changes the values or the order.

AXI4-Lite
~~~~~~~~~

The slave handles one access at a time. The AW and W channels are captured
independently, each in the cycle after its valid is seen with its ready high,
and a write starts once both are held. A read starts once AR is held. Ready
stays low on a channel from its capture until the response of that access has
been taken. ``s_axi_bready`` and ``s_axi_rready`` act in their own cycle, so
a master may tie them high. Every access has exactly one response.

Addresses are byte addresses of 32-bit registers, bits 1:0 are ignored. A
write whose ``s_axi_wstrb`` is not 4'b1111 completes with SLVERR and has no
effect. Bits of a register that the map does not name read as 0 and ignore
writes.

Register map
------------

=========  ==========  ====  ==========================================================
Address    Name        Kind  Contents
=========  ==========  ====  ==========================================================
0x000      ID          RO    0x4157_0100 + K
0x004      STATUS      mix   0: commit pending (RO), 1: active grid bank (RO),
                             2: grid valid (RO), 8: ``err_narrow`` (W1C),
                             9: ``err_wide`` (W1C)
0x008      COMMIT      W     0: write 1 to request a grid and settings swap; reads
                             return the pending bit
0x00C      GEOMETRY    RW s  3:0 ``cols_m1``, 7:4 ``rows_m1``, 10:8 ``tw_sel``,
                             14:12 ``th_sel``; reset 0x4_4FF
0x010      SHIFTS      RW s  3:0 ``dist_shift``, 11:8 ``edge_shift``; reset 0
0x020+4k   CENTER k    RW s  9:0 ``cu[k]``, 25:16 ``cv[k]``, signed; k < K; reset 0
0x040+     MATRIX k j  RW s  11:0 ``m[k][j]``, signed, 8 fraction bits, at
0x40k+4j                     0x040 + 0x40*k + 4*j, k < K, j = 0 to 8 row-major;
                             reset 0x100 for j = 0, 4, 8, else 0
0x200+4i   EDGE i      RW    7:0, i = 0 to 63; reset 0
0x300+4i   EXP i       RW    15:0, i = 0 to 63; reset 0
0x400+4n   GRID n      WO    27:0 of word n of the inactive grid bank, n = 16*ty + tx;
                             reads return 0
=========  ==========  ====  ==========================================================

RW s marks a staged register (see Shadowed settings and commit in the
specification). Every other address, and a CENTER or MATRIX of an illuminant
k >= K, completes with SLVERR, reads 0 and has no effect.

Responses
~~~~~~~~~

============================================================  ==========
Access                                                        Response
============================================================  ==========
any access while ``rst_n`` is asserted (synchronized)          SLVERR
write with a strobe other than 4'b1111                         SLVERR
unmapped address, or an illuminant k >= K                      SLVERR
write to a staged register, GRID or COMMIT while pending       SLVERR
write to ID                                                    SLVERR
any other access                                               OKAY
============================================================  ==========

An access that completes with SLVERR has no effect, except a GRID write that
``rst_n`` meets after its hand-over.

Where requests meet
-------------------

======================================================  ========================================================
Case                                                    Outcome
======================================================  ========================================================
AR and a complete write held in the same cycle          the write is performed first; the read returns the
                                                        value written
read and write of one register, in sequence             in the order of their responses
grid write against a commit                             a grid write performed before the commit goes to the
                                                        bank that the swap makes active; one after it, while
                                                        the commit is pending, completes with SLVERR
grid write against a swap                               never meet: a swap happens only while the commit is
                                                        pending, when grid writes are refused
staged register write against a unit taking its copy    never meet: the copy happens only while the commit is
                                                        pending, when those writes are refused
commit near a frame start                               the frame whose ``sof`` pixel enters ``u_tile`` eight
                                                        or more cycles after the commit was performed uses the
                                                        new set; a closer one uses the old or the new set,
                                                        never a mix; the B response comes after the commit is
                                                        performed
table write against a pixel reading the table           the pixel uses the entry present in the cycle of its
                                                        read; order within a frame in flight is free, so
                                                        tables are written with the pipeline empty
line memory read against a write to the same macro      the read goes first; the write waits in the write
                                                        buffer, and a read of the same word takes the buffered
                                                        data
STATUS W1C write against an error being set             the error set in the same cycle stays set
access while ``rst_n`` is asserted                      SLVERR, no effect, no toggle flipped; judged at the
                                                        ``axi_clk`` edge at which the slave starts the access,
                                                        the first after its last channel is captured and the
                                                        previous response taken; an access started after the
                                                        reset ends is performed normally
access handed over, then ``rst_n`` asserted             SLVERR; the reset undoes its effect, except that a
                                                        GRID write may already be in the inactive bank, which
                                                        the reset does not clear
access in the first cycle after ``rst_n`` ends          performed normally (OKAY), on reset values
access while ``axi_rst_n`` is asserted                  not accepted: all slave readies are low
access in the first cycle after ``axi_rst_n`` ends      accepted; the readies are high in that cycle
pixel while ``rst_n`` is asserted                       not accepted: ``pix_in_ready`` is low
pixel in the first cycle after ``rst_n`` ends           not accepted; ``pix_in_ready`` rises one cycle after
                                                        the synchronized reset is released
======================================================  ========================================================

Resets
~~~~~~

Each reset is synchronized in its own domain by two flops, so its effect
starts two or three edges after the port falls and ends two or three edges
after it rises. Hold each for at least four cycles of its clock. The outcome
of each reset alone is given in the specification, section Clocks and resets.

Integration
-----------

* ``axi_clk`` must arrive at its port within 20 ps of ``clk``, at every
  corner. The block's timing allows for 20 ps on every path between the two
  clocks, and for nothing more.
* ``scan_en`` is 0 in functional mode. The scan chains shift at up to
  100 MHz, with both clocks driven by the tester.
* Every third M7 track, starting at the block's west edge, is free for
  routing over the block.
