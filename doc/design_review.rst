Loupe-AWB design review
=======================

The plan was reviewed before design work from the requirements and the plan
alone, and again whenever later work changed the architecture. Each row is a
fault that a concrete case shows, the fix that the specification now carries,
and the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - ``pix_out_ready``, ``s_axi_bready`` or ``s_axi_rready`` captured in a
       flop with nothing behind it. With ready at 1, 1, 0, 1 the output
       register moves past a pixel that was not taken and then repeats the
       next one. A master with ``bready`` tied high gets two responses for one
       write.
     - The three readies drive their channel's output register load enable
       and skid read pointer in their own cycle. Only their registered copies
       feed the pipeline enable.
     - ``stalls``: random bubbles and backpressure with single-cycle ready
       drops, and an AXI master with ``bready`` and ``rready`` tied high,
       counting every pixel and response.
   * - DR-2
     - high
     - A pixel on center 1 with the other centers far away gives
       e = (e1, 0, 0) and a weight of 1024, which a 10-bit field stores as 0.
       The implied weight becomes 1024 and the wrong matrix is applied.
     - Each stored weight saturates at 1023.
     - ``weights``: chroma on each center with the others far away.
   * - DR-3
     - high
     - K = 3, a = 128, previous (511, 513), current (512, 512). Both outputs
       round up to (512, 513), so the stored sum is 1025 and an unsigned
       implied weight wraps.
     - The last weight is 1024 minus the stored sum, carried signed, and the
       blended coefficients saturate.
     - ``weights``: (511, 513)/(512, 512) and (2, 1022)/(1, 1023) in both
       smoothers, found through the model's trace, at K = 3 and 4 through
       ``tests/run_bench_k.sh``. At the default K = 2 one weight is stored
       and the case can't occur; the run takes that weight to 1023 and 0
       instead.
   * - DR-4
     - high
     - Stripe width 511 at full rate with the macro chosen by high address
       bits. One macro then needs 256 reads and 256 writes in 511 cycles and
       the write buffer overflows by the third row.
     - Pixel pair p goes to macro p mod 4 at word p / 4.
     - ``widths``: 511, 17, 16 and 2048, back-to-back rows at full rate.
   * - DR-5
     - high
     - After an odd number of AXI accesses ``rst_n`` alone clears the
       ``clk``-side toggle copy but not the slave's toggle. On release the last
       access, a commit for example, runs again. ``axi_rst_n`` alone is the
       mirror case.
     - The four toggle registers are reset by either domain's synchronized
       reset, and an access answered with SLVERR flips no toggle.
     - ``reset_core``, ``reset_axi``: each reset alone after an odd number of
       accesses, readback, and an access in the first cycle after it ends.
   * - DR-6
     - high
     - ``rst_n`` falls just after an edge. ``pix_in_ready``, a flop with a
       synchronous reset, stays high one more cycle, and the pixel taken then
       is dropped by the reset. The AXI readies behave alike.
     - Resets are synchronized, and every handshake output is ANDed with its
       domain's synchronized reset after its flop.
     - ``reset_core``, ``reset_axi``: no handshake completes at or after the
       edge at which a domain enters reset.
   * - DR-7
     - medium
     - Firmware writes 30 matrix and center registers while a frame start
       passes. With shadows loaded at every frame start, one frame runs with a
       mix of old and new settings.
     - Staged settings take effect together with the grid swap at the first
       frame start after a commit.
     - ``commit``: settings written across a frame start and committed once;
       every frame matches exactly one set.
   * - DR-8
     - medium
     - M7 straps 96 nm wide between reserved tracks. The technology LEF allows
       only some widths, needs 72 nm beside a wire wider than 33 nm and keeps
       right-way wires on the track grid, so the strap is illegal and blocks
       the reserved track.
     - M7 straps are 32 nm wires on free tracks, VDD on the first after a
       reserved track and VSS on the second.
     - Floorplan check on the placed database; the reserved-track check, the
       routing, DRC and drop checks on the routed one.
   * - DR-9
     - high
     - Settings of frame N are committed and its first pixel swaps the grid at
       the tile interpolator. Output backpressure then holds that pixel up to
       18 stages short of the gain unit. Firmware sees the swap, writes the
       matrices of frame N+1, and the gain unit copies those. Frame N runs with
       its own grid and centers and the next frame's matrices.
     - The swap flag travels with the first pixel of the frame, and the commit
       stays pending until the gain unit has taken its copy. Writes to staged
       registers, the grid and COMMIT answer SLVERR while it is pending.
     - ``commit``: matrix writes right after the swap under backpressure get
       SLVERR while STATUS shows the commit pending; frames of one 16-pixel
       row back to back, whose later frame starts enter the interpolator
       while the commit is still pending, swap the banks once.
   * - DR-10
     - high
     - 257 accesses after reset (256 grid writes and a commit) leave both
       request toggles at 1. ``axi_rst_n`` alone clears the ``clk``-side copy
       one ``clk`` cycle before the ``axi_clk``-side toggle. In between they
       differ, the register bank sees a new request with the old address and
       data, commits again, and the next frame start swaps back to the old
       grid.
     - The ``clk`` side ignores the request toggle while the synchronized
       ``axi_rst_n`` is asserted, and the ``axi_clk`` side ignores the
       acknowledge toggle while the synchronized ``rst_n`` is asserted.
     - ``reset_axi``: 257 accesses ending in a commit that has taken effect,
       then ``axi_rst_n`` alone; the following frames keep the grid.
   * - DR-11
     - high
     - K = 3 and a strongly coloured pixel far from every center. All three
       distances select the last exponent entry, which rounds to 0. The sum is
       0, and divider, reciprocal and model would each give other weights.
     - With a zero sum every stored weight is 1024 / K, rounded down, in the
       specification, the model and the RTL.
     - ``weights``: an all-zero exponent sum.
   * - DR-12
     - high
     - ``axi_clk`` reaches its port 40 ps after ``clk``. A read-data path from
       a ``clk`` flop to an ``axi_clk`` flop that meets hold with the 8 ps
       uncertainty misses it by 32 ps. Neither the block's run, which takes the
       ports as aligned, nor the chip's, which sees no path inside the block,
       shows it.
     - The integration keeps the two clock ports within 20 ps of each other.
       The block's constraints add 20 ps to the setup and hold uncertainty of
       every path between the two clocks.
     - ``constraints/func.sdc``; sign-off timing in ``func`` at both corners.
   * - DR-13
     - medium
     - The obstructions that reserve every third M7 track are exported with
       the abstract LEF as OBS shapes. The chip router then sees metal on
       exactly the tracks kept free for the statistics buses and can't cross
       the block, while the block's own check passes.
     - The obstructions are removed after the last routing or ECO step and
       before the abstract is written. A check holds the LEF to no M7 shape
       on a reserved track while it still covers the block's own M7 wires.
     - ``scripts/check_abstract.py`` in ``make signoff``: passed on the
       abstract of the routed build of commit 28f780d, which is written
       without bloat, because the default bloat merged M7 wires into
       2,269 obstructions over reserved tracks.
   * - DR-14
     - medium
     - Stripe width 19 with a bubble at the row end. Pixel 17 brings the write
       of pair 8 to macro 0. Pixel 0 of the next row reads pair 0, also in
       macro 0, at the next edge, so the write waits, and at that edge pixel
       18 brings the write of pair 9. A one-entry write buffer overflows. The
       plan's count of one read and one write per macro in eight pixels is
       true, but says nothing of two writes that arrive while one waits.
     - The write buffer has two entries, each written at the first edge at
       which its macro is free, with bypass from both.
     - ``widths`` at 17, 19 and 511 with bubbles, and an assertion on write
       buffer overflow in ``u_smooth_v``.
   * - DR-15
     - medium
     - The plan precomputes ``(256 - a) * w + 128`` in the stage before the
       horizontal loop. That stage also holds the edge table lookup, which
       took 0.83 to 1.03 ns on its own at SS in trial synthesis and
       placement, so the product does not fit behind it in a 1176 ps cycle.
     - The first stage registers *a* and ``w + 128``. The loop stage forms
       ``a * h + (256 - a) * w + 128`` as nine selected rows of one
       carry-save tree and the final adder, which equals the plan's product
       and keeps the loop in one cycle with no exception.
     - ``scripts/loop_slack.tcl`` on every placed and routed database;
       ``weights`` and ``widths`` against the model.
