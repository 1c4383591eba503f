Loupe-AWB specification
=======================

Loupe-AWB is the multi-illuminant white-balance map engine of the image
signal processor. It takes demosaiced RGB pixels one per cycle, estimates for
every pixel how much of each of ``K`` illuminants lights it, smooths those
weights with an edge-aware recursive filter in two directions, and applies the
weighted blend of ``K`` colour matrices to the pixel. The block is one flat
hardened macro, ``loupe_awb``, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C).

This document is the plan and the specification. It defines every unit's
arithmetic exactly enough for the bit-exact reference model in ``model/``,
and the pipeline, memories, resets, floorplan and clocking. Ports and
registers are tabulated in the interface specification
(``doc/interface.rst``).

Sizes and names
---------------

=========================  ==============================================
Item                       Value
=========================  ==============================================
Top module and level       ``loupe_awb``, one flat level
Illuminants                ``K`` = 2 by default, legal 2 to 4, never
                           overridden from outside the RTL
Core clock                 ``clk``, 850 MHz, 1176 ps
AXI4-Lite clock            ``axi_clk``, 425 MHz, 2352 ps, divided by two
                           from ``clk`` outside the block
Modes                      ``func``, ``shift`` (scan shift, both clocks at
                           10 ns)
Resets                     ``rst_n`` (``clk``), ``axi_rst_n``
                           (``axi_clk``), both active low
Stripe width               ``W_MIN`` = 16 to 2048 pixels
Latency                    31 cycles, fixed
Grid SRAMs                 2 x ``fakeram7_256x32``
Line SRAMs                 4 x ``fakeram_256x64`` (8 at ``K`` = 4)
=========================  ==============================================

The default K comes from trial synthesis of the complete RTL at each legal
value (run record ``runs/01_trial_k.rst``): 51,132 cells at K = 2, 66,519 at
K = 3 and 82,435 at K = 4, against a plan of about 50,000 placed cells. K = 2
comes nearest. At K = 2 one weight is stored and the line memory keeps its
four macros.

Data flow
---------

Pixels move west to east through one pipeline that advances on a single
enable, ``adv``. Each stage register group carries a valid bit. A stage with
no pixel carries a bubble, and every piece of recursive state holds its value
over bubbles. Every pipeline register group is clocked through its own clock
gate (``loupe_icg``), enabled by ``adv`` and the valid bit of the pixel that
enters it. The valid bits themselves are clocked by ``adv`` alone.

=====================  ===============  ======  ==========================
Unit                   Instance         Stages  Edges after acceptance 
=====================  ===============  ======  ==========================
input skid             ``u_in``         1       0
chroma front end       ``u_front``      4       1 to 4
tile interpolator      ``u_tile``       4       5 to 8
weight unit            ``u_weight``     9       9 to 17
horizontal smoother    ``u_smooth_h``   2       18, 19
vertical smoother      ``u_smooth_v``   3       20 to 22
gain unit              ``u_gain``       7       23 to 29
output skid            ``u_out``        1       30
=====================  ===============  ======  ==========================

The table gives the edge, counted from the acceptance edge *t* (the edge
at which ``pix_in_valid`` and ``pix_in_ready`` are both high), at which each
unit's registers take the pixel. The output register of ``u_out`` takes it at
*t* + 30, and it leaves the block at the output transfer at *t* + 31. The
latency is therefore 31 cycles, counted from the input transfer to the output
transfer with ``pix_in_valid`` and ``pix_out_ready`` held high. The limit is
32.

The input RGB, SOF and EOL flags travel beside the pipeline in the delay line
``u_delay``, from the output of ``u_in`` to the gain unit, on the same enable.

Pixel position
~~~~~~~~~~~~~~

``u_in`` gives every pixel a position (*x*, *y*) as it leaves the skid
buffer. A pixel with ``sof`` set is at (0, 0). The pixel after one with
``eol`` set is at (0, *y* + 1). Any other pixel is at (*x* + 1, *y*). After
reset the next pixel is at (0, 0) even without ``sof``. *x* saturates at 2047
and *y* at 4095. Rows of one frame must have the same width, else the output
is unspecified. Widths may change from frame to frame.

Two error bits are set in STATUS, and stay set until written with 1:

* ``err_narrow``: a pixel with ``eol`` at *x* < ``W_MIN`` - 1.
* ``err_wide``: a pixel that would be at *x* = 2048.

Each bit is set at the edge at which the offending pixel enters ``u_front``.
After either error the colour values of the output are unspecified until the
next frame start. Every pixel still leaves once, in order, with its own SOF and
EOL flags, and the block keeps its pixel rate and never stops accepting input.

Every row ends with ``eol``, the last row of a frame too. The pixels of a row
that a frame start cuts short are unspecified.

Chroma front end (``u_front``)
------------------------------

From the input R, G and B (12-bit unsigned) the front end forms the guide
luma and two log-chroma values.

Guide::

    Y = (77*R + 150*G + 29*B + 128) >> 8                      (12 bit)

Base-2 logarithm of a channel value *c* in Q4.7, where *c* = 0 is taken as
1::

    n    = index of the leading one of c                      (0 to 11)
    f    = ((c << (11 - n)) - 2048) >> 4                      (7 bit)
    corr = (f * (128 - f) * 11) >> 12                         (0 to 11)
    L(c) = 128*n + f + corr                                   (0 to 1535)

L(c) lies within 3.1 of 128 log2(c), and the correction term within 1.95 of
128 (log2(1 + f/128) - f/128). Chroma, signed 10 bit, with ``>>>`` an
arithmetic shift::

    u = sat10((L(G) - L(R)) >>> 1)
    v = sat10((L(G) - L(B)) >>> 1)

``sat10`` clamps to -512 to 511. One step of *u* or *v* is 1/64 of an octave.

Tile interpolator (``u_tile``)
------------------------------

The firmware loads one chromaticity estimate per tile: *u* and *v* (signed
10 bit) and a confidence *c* (unsigned 8 bit). The grid has up to 16 x 16
tiles, each a power of two from 8 to 128 pixels wide and high. The estimate
of tile (*i*, *j*) is taken at the tile's top-left pixel, and every pixel is
interpolated bilinearly from the four tiles whose top-left corners surround
it, clamped at the right and bottom of the grid.

GEOMETRY gives ``cols_m1``, ``rows_m1``, ``tw_sel`` and ``th_sel``::

    sw  = 3 + min(tw_sel, 4)           sh  = 3 + min(th_sel, 4)
    tx  = min(x >> sw, cols_m1)        ty  = min(y >> sh, rows_m1)
    tx1 = min(tx + 1, cols_m1)         ty1 = min(ty + 1, rows_m1)
    ax  = (x mod 2^sw) << (7 - sw)     ay  = (y mod 2^sh) << (7 - sh)

For each field *E* of the estimate (signed for *u* and *v*, unsigned for
*c*), with ``E[ty][tx]`` the word at grid address 16*ty + tx::

    top = E[ty][tx]  * (128 - ax) + E[ty][tx1]  * ax
    bot = E[ty1][tx] * (128 - ax) + E[ty1][tx1] * ax
    Et  = (top * (128 - ay) + bot * ay + 8192) >>> 14

The results *ut*, *vt* and *ct* keep the widths of their fields. Until the
first grid swap after ``rst_n`` the interpolator outputs *ut* = *vt* = *ct* =
0, and reads the other bank only for the frame start window of a pending
commit.

Grid memory and window
~~~~~~~~~~~~~~~~~~~~~~

The grid is double buffered in ``u_grid_ram0`` and ``u_grid_ram1``, one word
per tile: *u* in bits 9:0, *v* in bits 19:10, *c* in bits 27:20, bits 31:28
unused. The active bank is read only by the interpolator. AXI writes to the
GRID window go to the other bank. The interpolator keeps every estimate it
needs in registers beside it, and uses at most one read per cycle:

* the window of the current row: tile columns *tx* and *tx1* and the next
  column, each for rows *ty* and *ty1* (6 words);
* the start window of the next row, tiles (0, 1) x (*ty'*, *ty1'*) of the
  row after the current one (4 words), fetched during the current row;
* the start window of the frame, tiles (0, 1) x (0, 1) (4 words), kept for
  the next frame start;
* while a commit is pending, the frame start window of the other bank
  (4 words), read from that bank, which AXI can't write while the commit is
  pending.

A new tile column comes at most every 8 pixels and needs 2 reads. The next
row's window needs 4 reads. A row of ``W_MIN`` = 16 pixels needs at most
2 x 2 + 4 = 8 reads, so the input never stalls at a row or frame boundary.

Weight unit (``u_weight``)
--------------------------

The pixel chroma is blended with the tile estimate by its confidence::

    ub = (u * (256 - ct) + ut * ct + 128) >>> 8
    vb = (v * (256 - ct) + vt * ct + 128) >>> 8

For each illuminant *k* = 0 to K - 1 with center (``cu[k]``, ``cv[k]``)::

    d2[k]  = (ub - cu[k])^2 + (vb - cv[k])^2                  (21 bit)
    idx[k] = min(d2[k] >> dist_shift, 63)
    e[k]   = EXP[idx[k]]                                      (16 bit)
    S      = e[0] + ... + e[K-1]

The K - 1 stored weights are 10-bit fractions of 1024, rounded to nearest and
saturated at 1023::

    w[k] = min((e[k] * 1024 + (S >> 1)) / S, 1023)      for k < K - 1, S > 0
    w[k] = 1024 / K                                      for k < K - 1, S = 0

Division is integer division (truncating). The weight of the last illuminant
is never stored; wherever it is needed it is 1024 minus the sum of the
stored weights, carried as a signed value, so the K weights always total 1024
even when rounding has pushed the stored sum past 1024.

Horizontal smoother (``u_smooth_h``)
------------------------------------

The edge coefficient of a pixel comes from the edge table, by the step in the
guide from its left neighbour::

    ah = EDGE[min(|Y(x, y) - Y(x - 1, y)| >> edge_shift, 63)]     (8 bit)

For every stored weight, left to right along the row::

    h[k](0, y) = w[k](0, y)
    h[k](x, y) = (ah * h[k](x - 1, y) + (256 - ah) * w[k](x, y) + 128) >> 8

The result stays within 0 to 1023. The loop register is ``h_weight_q``. The
edge table lookup alone takes most of a cycle, so the first stage registers
*ah* and ``w + 128`` only. The second stage holds the loop. It forms the
product and its complement as nine rows of one carry-save tree, row *i*
being ``h << i`` where bit *i* of *ah* is set and ``w << i`` where it is
clear, plus the row ``w + 128``::

    sum(i = 0..7) (ah[i] ? h : w) * 2^i + w + 128
        = ah * h + (255 - ah) * w + w + 128

followed by the final adder. At *x* = 0 every row selects *w*. The loop is
not split and carries no timing exception.

Vertical smoother (``u_smooth_v``)
----------------------------------

The same recursion runs top to bottom against the previous row's result and
guide, which the line memory holds::

    av = EDGE[min(|Y(x, y) - Y(x, y - 1)| >> edge_shift, 63)]
    v[k](x, 0) = h[k](x, 0)
    v[k](x, y) = (av * v[k](x, y - 1) + (256 - av) * h[k](x, y) + 128) >> 8

Row 0 of a frame reads no line memory. The stages split the work the same
way: the first registers the line entry and the guide step, the second looks
up *av* and forms ``h + 128``, the third forms the blend in one carry-save
tree. The stored weights that leave the smoother, ``v[0]`` to ``v[K-2]``, go
to the gain unit.

Line memory
~~~~~~~~~~~

A line entry is the guide *Y* (12 bit) and the K - 1 results *v* (10 bit
each) of one pixel: 32 bits at K = 3, 22 at K = 2, 42 at K = 4. One 64-bit
word holds pixel pair *p* (columns 2p and 2p + 1), the even column in the
low half. Pair *p* is stored in macro *p* mod 4 (``u_line_ram0`` to
``u_line_ram3``) at word *p* / 4. At K = 4 a pair takes a macro pair, and the
eight macros are ``u_line_ram0`` to ``u_line_ram7``, the upper halves in 4 to
7.

* A read of pair *p* is issued as pixel (2p, y) enters the loop stage of
  ``u_smooth_h``, for *y* > 0. The word is captured one cycle later, and the
  odd pixel's half is kept for pixel (2p + 1, y).
* A write of pair *p* enters the write buffer as pixel (2p + 1, y) enters the
  last stage of ``u_smooth_v``, or as the last pixel of a row of odd width
  does (upper half zero).
* The write buffer has two entries. Each entry is written at the first edge
  at which no read uses its macro. A read whose macro and word match an entry
  takes that entry's data, the newest first.

Within a row consecutive reads and consecutive writes go to different macros,
and a write that enters the buffer meets reads of later pairs only, so it is
written at the next edge. Across a row end the writes of the last pairs meet
the reads of pairs 0 and 1 of the next row. With *W* = 19, pixel 17 brings the
write of pair 8 (macro 0). If a bubble lets pixel 0 of the next row read pair
0 at the next edge, that write waits, and pixel 18, the last of the row,
brings the write of pair 9 at the same edge. A one-entry buffer would
overflow there, so the buffer has two entries.

Minimum stripe width
~~~~~~~~~~~~~~~~~~~~

The read of column *x* in row *y* must come after the write of column *x* in
row *y* - 1 has entered the write buffer. The write of pair *p* enters as
pixel (2p + 1, y - 1) enters the last stage of ``u_smooth_v``, three stages
after the read point. At that edge the pixel entering the read point is at
most 3 pixels later in the stream. The read of pair *p* in row *y* is at
pixel (2p, y), which is *W* - 1 pixels after (2p + 1, y - 1). So the write
comes first when *W* - 1 > 3, that is *W* >= 5. The tile interpolator's read
schedule needs *W* >= 16 (8 reads in a row of 16). ``W_MIN`` is therefore
16, and the smallest legal odd width is 17.

Gain unit (``u_gain``)
----------------------

The K weights are the stored ones and the signed last weight::

    w[K-1] = 1024 - (w[0] + ... + w[K-2])                     (12 bit signed)

Each of the nine coefficients *j* of the blended matrix, with ``m[k][j]``
signed 12-bit with 8 fraction bits, is rounded half up and saturated::

    M[j] = sat12((w[0]*m[0][j] + ... + w[K-1]*m[K-1][j] + 512) >>> 10)

``sat12`` clamps to -2048 to 2047. The matrix is applied to the delayed input
pixel, row-major (``M[0]`` to ``M[2]`` give R)::

    R' = satu12((M[0]*R + M[1]*G + M[2]*B + 128) >>> 8)
    G' = satu12((M[3]*R + M[4]*G + M[5]*B + 128) >>> 8)
    B' = satu12((M[6]*R + M[7]*G + M[8]*B + 128) >>> 8)

``satu12`` clamps to 0 to 4095. The output carries the input pixel's SOF and
EOL flags.

Configuration
-------------

The register bank ``u_regs`` in the ``clk`` domain holds every setting. The
AXI4-Lite slave ``u_axi`` on ``axi_clk`` hands each access over to it.

Shadowed settings and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

GEOMETRY, SHIFTS, CENTER and MATRIX registers are staged: writes change the
register that AXI reads back, and nothing else. A write of 1 to COMMIT makes
the commit pending. At the first frame start after that, the staged settings
and the grid bank take effect together:

1. The interpolator reads the frame start window of the other bank (four
   reads). It is ready eight cycles after the commit becomes pending.
2. The first pixel with ``sof`` that enters ``u_tile`` while the commit is
   pending and ready swaps the banks, and carries a swap flag down the
   pipeline. ``u_tile`` takes its copy of GEOMETRY at that edge.
3. Each later unit takes its copy of the staged settings as that pixel enters
   it: ``u_weight`` the centers and ``dist_shift``, ``u_smooth_h`` and
   ``u_smooth_v`` ``edge_shift``, ``u_gain`` the matrices.
4. When ``u_gain`` has taken its copy the commit is no longer pending.

While the commit is pending, writes to the staged registers, to the GRID
window and to COMMIT complete with SLVERR and have no effect, so every unit
copies the same values and no frame mixes settings. A frame whose ``sof``
pixel enters ``u_tile`` less than eight cycles after the commit became
pending may run with either set, but never with a mix. Firmware that needs a
given frame to change waits for its B response at least 40 ``clk`` cycles
before that frame's first pixel.

Tables
~~~~~~

The edge table (64 x 8 bit) and the exponent table (64 x 16 bit) are not
staged. A write changes the entry in the ``clk`` cycle in which ``u_regs``
performs it. Each pixel reads each table in one fixed stage and uses the
entry that is there in that cycle, so a table written while pixels are in
flight may act on part of a frame. Write tables between frames with the
pipeline empty. The exponent table sits in ``u_weight``, which needs K read
ports, and the edge table in ``u_smooth_h``, whose second read port serves
``u_smooth_v``.

Reset values
~~~~~~~~~~~~

Every setting and table entry resets to 0, except MATRIX, which resets to
the identity (256 on the diagonal of every matrix), and GEOMETRY, which
resets to a grid of 16 x 16 tiles of 128 x 128 pixels. With these values
every sum *S* is 0, every weight is 1024 / K, and the output equals the
input. The active copies in the units reset to the same values. The grid
banks are not reset, and the interpolator reads none until the first swap.
The active bank resets to 0, so the first grid written after reset goes to
bank 1 and the first swap makes bank 1 active.

Clocks and resets
-----------------

``axi_clk`` is divided by two from ``clk`` outside the block, and its rising
edges coincide with rising edges of ``clk``. Both clocks enter as ports and
are defined as clocks on them. Every path between them is an ordinary
synchronous path of one ``clk`` period, with no exception and no
synchronizer. The integration must keep the arrival difference between the
two clock ports within 20 ps. The block's constraints add those 20 ps to the
setup and hold uncertainty of every path between the clocks, and the two
trees inside arrive within 30 ps of each other at their registers.

Only the AXI4-Lite slave runs on ``axi_clk``. It hands each accepted access
to ``u_regs`` by a request toggle, and takes back an acknowledge toggle with
the read data and response. A level held for one ``axi_clk`` cycle spans
exactly two ``clk`` cycles, so each toggle is seen once.

Each reset is sampled by a two-stage synchronizer wrapper (``loupe_sync``)
in its own domain, so it is asserted and released synchronously. It must be
held for at least four cycles of its clock with the clock running. Behind the
synchronizers every register has a synchronous reset, because the kit's scan
flops have no asynchronous one. Handshake outputs are ANDed with their
domain's synchronized reset after their flops, so no transfer completes at
the edge where a domain enters reset.

``rst_n`` alone
  The pipeline, the skid buffers, every setting and table, the grid swap
  state and STATUS return to their reset values. ``pix_in_ready`` and
  ``pix_out_valid`` are low. The ``axi_clk`` side answers every access to the
  register map with SLVERR, including one that was handed over before the
  reset and not yet answered; its effect is as the interface, section
  Responses, gives.

``axi_rst_n`` alone
  The slave's ready and valid outputs are low, and any access in progress is
  dropped without a response. The ``clk`` domain is untouched. An access that
  the slave handed over to ``u_regs`` before the synchronized ``axi_rst_n`` was
  asserted is still performed. Read the register back, or STATUS bit 0 after a
  COMMIT, to learn its outcome.

The four toggle registers (request and its copy, acknowledge and its copy)
are reset by either domain's synchronized reset, so releasing either reset
alone creates no phantom access. An access answered with SLVERR because
``rst_n`` is asserted flips no toggle. The ``clk`` side ignores a difference
between the request toggle and its copy while the synchronized ``axi_rst_n``
is asserted, because the ``axi_clk`` toggle clears one ``clk`` cycle after
its copy does. The ``axi_clk`` side likewise ignores the acknowledge toggle
while the synchronized ``rst_n`` is asserted.

Clock trees
-----------

Each clock gets a buffered tree of BUFx4, BUFx8 and BUFx12 cells, built on M4
to M7 and estimated on M5, whose resistance (19 ohm/um) is well below the
kit's default clock wire. The tree builder clusters the registers into
leaves of at most 16 within 40 um and balances the ungated registers against
the branches behind the clock gates. Further steps follow it:

- The SRAM clock pins are taken off the net before the tree is built. Each
  SRAM then gets a BUFx8 beside its clock pin, fed from the core-tree buffer
  whose arrival lies about 100 ps ahead of the registers' mean. An early
  SRAM clock covers the 50 ps hold time of every SRAM input and lengthens
  the read paths, the longest from any register, while the write paths keep
  most of a period.
- Every clock net that drives only registers and clock gates is checked for
  spread loads. The tree builder gives a net with few sinks one buffer
  however far apart they lie, so a gated branch whose registers are spread
  across the core saw slow clock edges at its far end. A net whose loads span
  more than 40 um is cut into groups of at most 16 within 40 um, each with a
  BUFx4 at its centre.
- The AXI tree, with 89 registers, is delayed at its root by BUFx4 cells of
  about 24 ps each, and its finer setting swaps single delay cells between
  their LVT and SLVT versions, about 4 ps each.

The AXI root delay is set from routed figures, because the trees do not keep
their estimated balance. In the build of commit 28f780d the AXI tree's mean
arrival was 11.6 ps ahead of the core tree's by placement estimate after the
tree stage and 55.9 ps behind it once routed and extracted, a shift of
67.5 ps. In the closure build of commit 31299df, with the clock nets split
into groups, the tree stage set the AXI tree 64.7 ps ahead and extraction
found it 14.3 ps ahead, a shift of 50.4 ps. The tree stage therefore sets the
AXI tree to lead the core tree by 50 ps by estimate, the later figure. The
repairs before routing add the same 50 ps to ``axi_clk`` as source latency,
so that they time the paths between the clocks as they will be once routed.
After routing, the ECO stage measures both trees on the extracted database
and swaps delay cells until the means lie within 2 ps of each other, half of
one swap's step, which changes no wire.

The scan chains are then reordered by clock leaf (see below), the SDC is
read again so that the port budgets count from each tree's mean arrival, and
setup is repaired at SS and hold at FF with ``scan_en`` free, which times the
scan links as well. A second session repairs hold with the shift-mode
constraints, which give ``scan_in`` a hold check that the functional ones do
not.

Scan and clock gating
---------------------

Full scan uses 24 chains balanced to within one flop. ``scan_en`` drives the
test pin of every clock gate and blocks every SRAM's chip enable inside its
wrapper (``loupe_sram_256x32``, ``loupe_sram_256x64``). The RTL holds the
scan ports, with ``scan_out`` tied low until the chains are stitched. The
kit's scan flop has only an inverted output, so every flop inverts and a
chain of odd length returns its data inverted. Each ``scan_out`` is the last
flop of its chain ANDed with ``scan_en``, because most chains end on a data
flop without a reset, and the output is then low and known in functional
mode.

The chains are stitched by location after global placement, and stitched
again after the clock trees are built. The second order groups the flops by
the clock leaf that drives them, takes the leaves in the same location order
and, within a leaf, each next flop nearest the last one. Consecutive flops on
one leaf see no skew between them, so far fewer scan links need hold
buffers. The AXI flops lead the first chain, so exactly one link changes
clock, from ``axi_clk`` to ``clk``. That link is timed and repaired like any
other, because the clocks are synchronous and their skew is bounded, and it
needs no lock-up latch. No chain ends on a synchronizer's first stage. The
final order is in ``reports/scan_chains_cts.txt`` of the build.

Floorplan
---------

The outline is a 3:2 rectangle sized for a starting utilization of 53%. The
macros sit flush with the north edge, in N and FN orientation only, with
their pins facing their channels:

================  ======================================================
Region            Contents
================  ======================================================
north, west       grid SRAMs, mirrored so that their pins face one shared
                  channel, above the tile interpolator
north, middle     line SRAMs in two mirrored pairs, each pair's pins facing
                  its own channel, above the vertical smoother
west              input skid, chroma front end, pixel input pins (M4)
middle band       tile interpolator, weight unit, horizontal and vertical
                  smoothers in data-flow order
east third        gain unit and output skid, pixel output pins (M4)
south band        AXI slave, register bank, delay line; AXI, reset, clock
                  and scan pins (M5)
================  ======================================================

Channels between macros leave room for about five hold buffers on every SRAM
input, because the SRAM models need 50 ps of hold at every corner.

Each SRAM group is centred on a fixed fraction of the core width, 0.20 for the
grid SRAMs and 0.56 for the line SRAMs, with its west edge rounded to the
54 nm site grid. Within a group the SRAMs follow from west to east with the
channel widths below and abut where their pinless sides meet. Every SRAM's
top edge lies on the north core edge at 114.480 um, and its signal pins lie
on the M4 tracks.

================================  ===============  ===============  ===========
SRAM                              Master           Origin (um)      Orientation
================================  ===============  ===============  ===========
``u_tile.u_grid_ram0.u_mem``      fakeram7_256x32  25.380, 72.480   FN
``u_tile.u_grid_ram1.u_mem``      fakeram7_256x32  40.220, 72.480   N
``u_smooth_v.u_line_ram0.u_mem``  fakeram_256x64   57.618, 72.480   FN
``u_smooth_v.u_line_ram1.u_mem``  fakeram_256x64   82.978, 72.480   N
``u_smooth_v.u_line_ram2.u_mem``  fakeram_256x64   99.698, 72.480   FN
``u_smooth_v.u_line_ram3.u_mem``  fakeram_256x64   125.058, 72.480  N
================================  ===============  ===============  ===========

=====================  ==========================================================
Keep-out               Size and place
=====================  ==========================================================
Grid channel           6.48 um (12 sites) between the two grid SRAMs
Line channels          8.64 um (16 sites) within each line SRAM pair
Halo                   a hard placement blockage 1.08 um (2 sites) wide around
                       each SRAM
Channel blockage       a soft placement blockage in each channel, from halo to
                       halo across and over the SRAM height, so that global
                       placement leaves the channel to the hold buffers
=====================  ==========================================================

Five BUFx2 cells on each of the 42 or 74 data, address and control inputs of
an SRAM need 2.89 um of grid channel and 3.45 um of line channel over the
SRAM height. The channels are about twice that, for the repair buffers of
the other nets that cross them.

The RTL is frozen with the content of commit cf6b642, the last commit that
changed ``rtl/``. No result of the first full pass through global routing
called for an RTL change: gate simulation, equivalence and the RTL
comparison passed on the global-routed netlist, and the two faults found
(the reset path to the pixel outputs and the unknown scan outputs) were
fixed in the flow. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test. The frozen netlist has 48,868 cells with
6,353.4 um2 of cell area, 505.3 um2 more once the flops are scan flops, and
3,511.2 um2 of SRAM. At 53.0% these give the outline:

=====================  ==============================
Die                    178.518 x 119.012 um, 21,246 um2
Core                   174.150 x 112.320 um, 19,561 um2
Core corners           (2.160, 2.160) and (176.310, 114.480) um
=====================  ==============================

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power from above. M7 is vertical
with a 64 nm pitch, and every third M7 track across the outline, the first
one of the die and every third after it, is reserved for the statistics buses
of the image signal processor. Each gets a routing obstruction along its full
height before placement. These obstructions are removed again after the last
routing step. The abstract LEF covers M1 to M6 and M8 over the whole block
and, on M7, only the free tracks that carry the block's own M7 shapes, so
every reserved track stays open in it.

The grid has M1 and M2 follow-pins, M5 and M6 straps at a 5.4 um pitch,
minimum-width (32 nm) M7 straps on free tracks that join M6 to M8, VDD on the
first free track after a reserved track and VSS on the second, and M8 and M9
straps. A wider M7 wire would need 72 nm of spacing and block the reserved
track beside it.

==========  ========  ========  ==========================================
Layer       Width     Pitch     Reason
==========  ========  ========  ==========================================
M7          32 nm     4.992 um  takes two of every 52 free tracks
M8, M9      1.8 um    5.6 um    below the 1.805 um above which a via from
                                M7 needs two cuts, 1.0 um apart
==========  ========  ========  ==========================================

The supply is fed at points on M9 that stand for the chip's bumps, one per
rail every 50 um in both directions on the rail's nearest M9 strap (see the
integration notes), and the static drop limit is 3% per rail. M8 and M9 have
0.4 ohm a square and set most of the drop. On the routed build of commit
28f780d the old grid (M8 and M9 1.6 um wide at a 10 um pitch, M7 at
9.984 um) dropped 3.56% on VDD at the north edge beside the SRAMs. The
widened M8 and M9 straps alone gave 2.17%, and with the M7 pitch halved
2.03%.

Timing repair
~~~~~~~~~~~~~

Setup is repaired at SS and hold at FF, with both corners loaded, after the
clock trees and again on the global routes, first with the functional
constraints and then, in a session of its own, with the shift constraints.
Each hold repair keeps a margin of 10 ps, and paths from the input ports
20 ps more. The repairs before routing see the trees through estimated
wires. On the build of commit 28f780d the worst hold fell from +4.1 ps at
global routing to -14.3 ps once routed and extracted, mostly from the AXI
tree's routed shift that the source latency above now models. On the closure
build of commit 31299df, with a 10 ps margin everywhere, register paths lost
up to 8 ps from global-route estimate to extraction besides the AXI trim, and
the scan inputs' port paths in shift mode up to 26 ps, which then missed by
up to 16.2 ps. Port paths run from a pin on the die's edge over long wires,
whose delay the estimate misses most. The repairs before routing therefore
lower every budgeted input's minimum delay from 0 to -20 ps, which the
sign-off constraints do not do, so that port paths keep 30 ps of margin and
register paths 10 ps. Hold misses left on the extracted database are repaired
in the ECO by swapping SLVT cells on their data paths to LVT while setup
stays met.

After the last timing repair on the global routes, the leaf nets of the reset
distribution are cut into groups of at most 24 loads within 40 um, each with
a BUFx4, and slew and capacitance are repaired on the final routes, followed
by setup and hold. Without this the timing repairs had left one BUFx24
driving 57 pixel output gates over 51 um at 484 ps of slew. That last
electrical repair keeps a margin of 20% on slew and 10% on capacitance. In
the closure build, five nets on which one SLVT INVx1 drives gates over
111 um met the 320 ps limit by estimate and reached 393 ps once extracted,
and one pin reached 23.69 fF against 23.04. In the ECO, the LVT driver of a
net still over a limit is swapped to its SLVT twin where hold allows.

Routed-design ECO
~~~~~~~~~~~~~~~~~

The ECO stage works on the extracted routed database. It reads the
functional constraints once the extracted wires are in, so that the port
budgets count from the same register as at sign-off, and gives the scan
inputs the hold check of shift mode, which the functional constraints leave
out. It first trims the AXI root delay and swaps Vt twins, which changes no
wire. While setup, hold, slew or capacitance still miss, or a clock net's
registers see more than 57 ps of slew at SS, it then runs up to
``ECO_ROUNDS`` rounds (2 by default). Sign-off bounds clock-pin slew at TT
to 60 ps. The ECO times SS and FF only; on the worst clock net of the
rebuild (``runs/09_rebuild.rst``) the registers saw 71.2 ps at SS and
67.7 ps at TT, since
the wire sets the edge there, so 57 ps at SS stands for about 54 ps at TT.
A round first splits such clock nets into groups of at most 8 registers
within 12 um, each with a BUFx4, then repairs slew and capacitance, setup,
and hold with a 5 ps margin, legalizes only the new and resized cells with
every other cell locked, and removes the wires of every net whose pins
changed or whose cells were added, resized or moved.

Only those nets are routed again, in a second OpenROAD session read from a
DEF of the edited block. There every other net loses its guides and becomes
special wiring with its segments, vias and patches, so that the global and
detailed routers route the changed nets alone and keep clear of the rest.
The new wires are copied back into the block, and the router's own checker
runs in 15 um tiles along them, because it does not check its corner-spacing
rule against special wiring. On the routed block that checker already finds
markers that the router left and sign-off does not report (354 in the 26
tiles along the touched nets of the rebuild's first ECO round), so it also runs along the touched nets' old wires before they are
removed, and a marker counts as new only where none of the same type, layer
and box was there before. Each check reads a fresh copy of the database in
a session of its own, because the checker keeps the design it first read.
New markers are then classified against a GDS streamed from the block
(``scripts/router_markers.py``, below), and only those that the GDS does not
have in that form may stand. A net with any other marker is routed again
around a keep-out on the marker, six times at most. The held net of a marker
is not freed: routed again with the changed one, the freed nets came back
with more markers against other held nets than they had cleared. The one
exception is a keep-out that the router runs its wire into, as over the
only access to a pin: it is dropped for the rest of the run, and the held
nets of the marker that made it are freed, so that the next route can move
the held wire.
After the first route, each check covers only the tiles of the
nets routed since the last check, since no other wire has changed. The
round then compares every
untouched net's wires with those before the round, and fails if one
changed, places fill, and extracts again.

Run from the routed database itself, OpenROAD's detailed router walks the
whole die (34 minutes a pass for 119 nets at 6 threads), reports about 470
violations between untouched nets that sign-off does not see, and moves
their wires. Read from the routed database instead of a DEF, the scratch
session crashed at the end of detailed routing.

Router-marker repair
~~~~~~~~~~~~~~~~~~~~

The repair stage (``flow/repair.tcl``) works on the ECO's database. It runs
the router's own checker over the whole die in 30 um tiles
(``scripts/router_markers.tcl``), streams the database to GDS as the final
stage does, and classifies every marker against that GDS
(``scripts/router_markers.py``): not in the GDS in that form, meeting the
rules there, real, or unclear. A marker meets the rules only where neither
the deck's checks nor the technology LEF's rules flag the GDS at its box,
since sign-off's routing check holds the wires to the LEF, which asks more
than the deck in places (40 nm from corner to corner on M4, where the
deck's checks pass any gap between wires on adjacent tracks). The LEF's
width, spacing (with the spacing table's wide-metal values at any run
length), area, end-of-line spacing, end-of-line keep-out and corner spacing
are checked on the merged GDS metal, each at least as strictly as the LEF
states it, with end-of-line spacing measured to the edges that face the line
end, as the router measures it; a marker on a cut layer that meets the deck stays unclear, since
the LEF's cut rules are not checked. The nets of every real or unclear
marker lose their wires and are routed again by the ECO's scratch route,
which holds every other net, around a keep-out on each such marker, with the
markers along those nets recorded first less the real and unclear ones, so
that a real marker which the new wires keep counts as new. After each route
every marker along the rerouted nets that was not there before is
classified again, and only those not in the GDS in that form may stand, as
in the ECO route; the nets of the others are routed again around keep-outs,
three passes at most. The stage then compares every untouched net's wires
with those before, and fails if a marker names no signal net or an
untouched net changed. The final stage reads its database. The same checker
and classification run again over the final database as an own check of
``make signoff`` (``scripts/check_markers.sh``).

Verification
------------

The reference model ``model/loupe_awb_model.py`` follows this document
exactly. The test cases in ``tests/cases`` are written by
``tests/make_cases.py`` from the model. The top-level testbench
``tb/loupe_awb_tb.sv`` compares the DUT's output with them pixel by pixel.
