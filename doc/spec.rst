.. ----------------------------------------------------------------------------
.. spec.rst : Wiarton-LOGO block specification
.. ----------------------------------------------------------------------------

=====================================
Wiarton-LOGO block specification
=====================================

1 Design
========

Wiarton-LOGO is the logo and caption detector of a 1080p frame-rate converter.
It marks static overlays (station logos, captions) in the luma stream, so that
the interpolator does not drag them along motion vectors. Each ``clk_core``
cycle it takes two current-frame luma samples and the two co-located samples of
the previous frame, and it sustains two pixels per clock. For every pixel of
the pair that entered four lines earlier it returns a 2-bit class.

The block classifies every 16 x 16 block of the frame from three kinds of
evidence: the zero-vector SAD of the block, the candidate vector and SAD that
the motion estimator sends for the block, and a histogram of edge orientations
inside the block. A 6-bit confidence per block rises while the block looks
static and edged, and falls otherwise. The mask of a frame is drawn from the
classes that the previous frame left, with each block boundary moved onto the
strongest luma edge near it.

A 288-bit frame-memory read bus from the memory controller to the
interpolator crosses the block in exactly two register stages of its own. It
takes no part in detection.

The block is implemented flat as one level, ``wiarton_logo``, on IHP SG13G2
with eight RM_IHPSG13_1P_512x64_c2_bm_bist single-port SRAMs. The port and
register definitions that verification needs are in the Wiarton-LOGO
interface specification, and the floorplan, power grid and budgets in the
Wiarton-LOGO physical plan. This document defines the function, the
memories, clocking and modes.

2 Frame format
==============

2.1 Pairs, lines and frames
---------------------------

A pair carries pixels ``x = 2p`` (bits [9:0]) and ``x = 2p + 1`` (bits [19:10])
of one line. Samples are unsigned 10-bit luma. A frame starts with the pair
that has ``pix_sof`` set, which must be the first pair of a line. Within a line
``pix_valid`` is high on every clock from the first pair up to and including
the pair with ``pix_eol``. The frame's width ``W`` is twice the number of pairs
of its first line. Its height ``H`` is the number of lines received before
vertical blanking begins.

The geometry limits are given below.

=========================  ======================  ==========================
Quantity                   Range                   Note
=========================  ======================  ==========================
Width W                    64 to 1,920, step 16    taken from the first line
Height H                   32 to 1,080             any value in the range
Line period P              W/2 + 16 to 65,535      first pair to first pair
Block columns BC           W / 16                  at most 120
Block rows BR              ceil(H / 16)            at most 68
Blocks                     BC x BR                 at most 8,160
=========================  ======================  ==========================

The line period ``P`` is measured from the first pair of line 0 to the first
pair of line 1. Every later line of the frame must start at least
``W/2 + 16`` and at most ``P`` clocks after the start of the line before it,
so at least 16 idle clocks separate the last pair of a line from the first
pair of the next. A line that starts later than ``P`` ends the frame
(section 2.2), and one that follows fewer than 16 idle clocks is malformed
(section 2.3).

2.2 Vertical blanking and flush lines
-------------------------------------

When ``P`` clocks pass after the start of a line without a new line, the frame
has ended and vertical blanking begins. The block then generates four flush
lines on its own, starting ``P``, ``2P``, ``3P`` and ``4P`` clocks after the
start of the last line. Flush line ``f`` stands for input row ``H - 1 + f`` and
carries the samples of row ``H - 1``. Flush lines produce mask rows ``H - 4``
to ``H - 1`` and complete the last row of gradients. They add nothing to the
SAD.

The next ``pix_sof`` must come at least ``5P`` clocks after the start of the
frame's last line. The motion estimator must also have delivered every result
of the frame by then, each early enough to be taken up by the edge that
samples that ``pix_sof`` (section 3.5). A 1080p60 stream has 45 lines of
vertical blanking, which meets both.

2.3 Malformed frames
--------------------

The conditions below make a frame malformed. A frame is counted once, under
its first condition, in MALFORMED or, for short blanking, in SHORT_BLANKING
(interface specification, section 3.2).

- The first line is not a multiple of 16 pixels, is shorter than 64 or
  longer than 1,920 pixels. A ``pix_sof`` on a pair that also carries
  ``pix_eol`` starts a frame whose first line is shorter than 64 pixels.
- A later line is shorter or longer than the first, or ``pix_valid`` falls
  inside a line.
- A line follows fewer than 16 idle clocks, that is its first pair comes
  less than 17 clocks after the last pair of the line before it.
- No second line starts within 65,535 clocks of the first, so no line
  period can be measured. This is detected at the edge 65,535 clocks after
  the one that samples the first pair of line 0, where that edge samples no
  first pair of line 1.
- A 1,081st line starts.
- A line without ``pix_sof`` starts after the flush lines have begun, at
  most ``5P`` clocks after the start of the last line.
- The frame ends (blanking detected) with fewer than 32 lines.
- The next ``pix_sof`` comes less than ``5P`` clocks after the start of the
  last line (short blanking).

An early ``pix_sof`` after a frame already stopped by a condition is not
short blanking. A line without ``pix_sof`` that starts more than ``5P``
clocks after the start of the last line leaves the frame counted in FRAMES,
and it is counted once as malformed.

Mask pairs launched up to and including the edge that detects the condition
(the edge that samples its pair, or at which the period runs out) are those
of a normal frame, and none is launched after it. Statistics of pixels
received before the condition finish, so every block complete before it
stays complete (section 3.3), and nothing received after it is accumulated.
Input is ignored until the next ``pix_sof``. A ``pix_sof`` sampled before
the clearing sweep after a core reset has finished is ignored, and so is the
frame that it starts, which is not counted (interface specification,
section 2.1).

Result sequencing (section 3.5) goes on unchanged after the condition. A
result that it drops is dropped at once, a result whose block completed
before the condition is classified, and a result whose block can no longer
complete keeps its place until the next ``pix_sof``, where it is dropped as
late.

3 Function
==========

3.1 Sample access at frame edges
--------------------------------

``P(x, y)`` denotes the current-frame sample at column ``x`` and row ``y``.
Every computation below reads samples with clamped coordinates: a column below
0 reads column 0, a column at or beyond ``W`` reads column ``W - 1``, a row
below 0 reads row 0, and a row at or beyond ``H`` reads row ``H - 1``.

3.2 Gradient and orientation
----------------------------

For every pixel ``(x, r)`` of the frame the block computes the 3 x 3 Sobel
gradients and their L1 magnitude:

.. code-block:: text

   Gx  = P(x+1,r-1) + 2 P(x+1,r) + P(x+1,r+1) - P(x-1,r-1) - 2 P(x-1,r) - P(x-1,r+1)
   Gy  = P(x-1,r+1) + 2 P(x,r+1) + P(x+1,r+1) - P(x-1,r-1) - 2 P(x,r-1) - P(x+1,r-1)
   mag = |Gx| + |Gy|

``Gx`` and ``Gy`` lie in -4,092 to 4,092 and ``mag`` in 0 to 8,184. A pixel is
an edge pixel when ``mag`` is greater than ``GRAD_THRESHOLD``.

The orientation of an edge pixel is quantized to eight bins over 180 degrees.
The vector is first folded into the upper half plane: when ``Gy < 0``, or
``Gy = 0`` and ``Gx < 0``, both components are negated. With ``gx`` and
``gy`` the folded components, ``ax = |gx|`` and ``ay = gy``, the bin is chosen
as follows. The constant 106/256 approximates tan 22.5 degrees.

===============  ====================================  ======================
First true test  Bin when gx >= 0                      Bin when gx < 0
===============  ====================================  ======================
256 ay < 106 ax  0                                     7
ay < ax          1                                     6
106 ay < 256 ax  2                                     5
otherwise        3                                     4
===============  ====================================  ======================

The gradient of row ``r`` needs row ``r + 1``, so it is computed while input
row ``r + 1`` streams in. The gradient of the last row ``H - 1`` is computed
during flush line 1.

3.3 Block statistics
--------------------

Block ``(c, k)`` covers columns ``16c`` to ``16c + 15`` and the real rows
``16k`` to ``min(16k + 15, H - 1)``. For each block the block statistics unit
accumulates the quantities below.

==============  =======  ==================================================
Quantity        Bits     Definition
==============  =======  ==================================================
zero_sad        18       sum of ``|cur - prv|`` over the block's real pixels
count[b]        9        number of edge pixels of bin ``b`` (0 to 7) in the
                         block's real rows
==============  =======  ==================================================

A block cut by the bottom edge of the frame counts only its real rows in both
quantities. The motion estimator must send, for such a block, a SAD taken over
the same real rows (Wiarton-LOGO interface specification, motion-estimator
link). Padding rows would otherwise enter one SAD and not the other.

Block ``(c, k)`` is complete once pair ``8c + 8`` of input row ``16k + 16``
has been sampled (pair ``W/2 - 1``, the row's last within the width, for the
last block column, and flush line 1 for the last block row). A waiting result is taken up at most 18
clocks later, and a malformed condition after that pair leaves the block
complete.

The statistics of block row ``k`` are kept until the SAD accumulation of block
row ``k + 2`` begins, at the first pair of input row ``16k + 32``. The block
row has expired for a result taken up (section 3.5) more than one clock after
the edge that samples that pair. A result transferred at that edge and taken
up at the next one still finds the statistics.

3.4 Classification
------------------

Every block holds a 6-bit confidence and a 2-bit class, both zero after the
clearing sweep. Block ``i = k BC + c`` is classified from the ``i``-th motion
estimator result of the frame, ``{first, mv_y, mv_x, sad}``, and its own
statistics:

.. code-block:: text

   total    = sum of count[0..7]
   peak     = max of count[0..7]
   dominant = lowest b with count[b] = peak
   static   = (mv_x = 0 and mv_y = 0) or (zero_sad <= sad + SAD_MARGIN)
   edged    = (total >= EDGE_MIN) and (8 peak >= DOMINANCE total)
   if static and edged:  confidence = min(confidence + CONF_INC, 63)
   else:                 confidence = max(confidence - CONF_DEC, 0)
   class    = 0 if confidence < CAND_LEVEL
              1 if confidence < OVERLAY_LEVEL
              3 if dominant is 0, 3, 4 or 7
              2 otherwise

Class 0 is background, 1 a candidate overlay, 2 a logo and 3 a caption, whose
strokes give mostly horizontal or vertical edges. Bins 0 and 7 hold
gradients near the horizontal axis (vertical edges), and bins 3 and 4 those
near the vertical axis (horizontal edges). ``zero_sad <= sad +
SAD_MARGIN`` is evaluated without overflow.

3.5 Result sequencing
---------------------

Results are taken in raster order of blocks. The classifier is in one of three
states.

=============  ==============================================================
State          Handling of a result
=============  ==============================================================
Idle           Dropped and counted as dropped. Entered at a core reset.
Waiting        A result with ``first`` clear is dropped and counted as
               dropped. A result with ``first`` set is block 0 of the frame,
               and the classifier becomes active with ``i = 0``.
Active         A result with ``first`` set is dropped and counted as dropped.
               A result with ``i >= BC x BR`` is dropped and counted as
               dropped once the frame's last block row is complete. Until
               then, and in a frame stopped before its width or height is
               known, it waits like any other result. Otherwise the result
               waits until block ``i`` is complete. If block ``i`` has
               expired, the result is dropped and counted as late. Else
               block ``i`` is classified. In every case but the first, ``i``
               advances by one.
=============  ==============================================================

The block holds two results, in the order of their transfer. The older one is
judged by the rules above from the clock edge after its transfer, or after the
result before it left. No result is judged at the edge after a closing edge.
The older result is taken up at the edge at which the rules drop it or start
the classification of its block. A result that makes the classifier
active is judged against block 0 from the next edge. A result dropped at
take-up, as late or otherwise, leaves at that edge. A classified result keeps
its place until the state write of its block, and the next one is judged from
the edge after that write. The filter's fetch can delay the write by at most
15 clocks (section 4).

Each ``pix_sof`` of a frame that the block takes closes classification of the
previous frame at the edge that samples it, and the classifier enters the
waiting state. A result whose block is in flight at the close is finished
with the previous frame's thresholds and counted as classified. The latest
such result is taken up at the closing edge itself, after a transfer one clock
earlier to an empty link. Its state is written at most 13 clocks after the
closing edge, and the classifier takes no result of the new frame before that
write. Every result not yet taken up at the close, and one transferred at the
closing edge, is dropped and counted as late. A result transferred at a later edge belongs to the new
frame. A block whose result did not arrive keeps its confidence and class.
Configuration written to the registers reaches the classifier only at a frame
close, so one frame is judged with one set of thresholds.

3.6 Boundary filter and mask
----------------------------

The mask of frame ``N`` is drawn from ``C``, the classes of every block as
they stood when classification of frame ``N - 1`` closed, with the blocks in
flight at the close (section 3.5) included (all zero for the first frame after
a core reset). The filter moves each block boundary of
``C`` onto the strongest luma edge among the candidate offsets ``D``, which
the top-level parameter ``NUM_OFFSETS`` sets.

=============  ===================  =========================
NUM_OFFSETS    Offsets D            Order of preference
=============  ===================  =========================
3              -1 to +1             0, -1, +1
4              -2 to +1             0, -1, +1, -2
5              -2 to +2             0, -1, +1, -2, +2
=============  ===================  =========================

The winner is found by taking the offsets in the order of preference: the
first is the winner so far, and a later offset replaces it only when its
strength is strictly greater. Strengths use clamped samples.

.. code-block:: text

   horizontal boundary k (1 <= k < BR), segment c (block column):
     Sh(d) = sum over x = 16c .. 16c+15 of |P(x, 16k+d) - P(x, 16k+d-1)|
     dh(k, c) = winning d

   vertical boundary k (1 <= k < BC), row y:
     Sv(d) = |P(16k+d, y) - P(16k+d-1, y)|
     dv(k, y) = winning d

The class of pixel ``(x, y)`` is found in two steps, with ``c0 = x div 16``
and ``r0 = y div 16``:

.. code-block:: text

   r = r0
   if r0 >= 1     and dh(r0, c0) > 0     and y <  16 r0 + dh(r0, c0):        r = r0 - 1
   if r0 + 1 < BR and dh(r0+1, c0) < 0   and y >= 16 (r0+1) + dh(r0+1, c0):  r = r0 + 1
   c = c0
   if c0 >= 1     and dv(c0, y) > 0      and x <  16 c0 + dv(c0, y):         c = c0 - 1
   if c0 + 1 < BC and dv(c0+1, y) < 0    and x >= 16 (c0+1) + dv(c0+1, y):   c = c0 + 1
   class(x, y) = C[r][c]

The mask pair for pixels ``2p`` and ``2p + 1`` of row ``y`` carries
``class(2p, y)`` in ``mask_class[1:0]`` and ``class(2p + 1, y)`` in
``mask_class[3:2]``.

3.7 Mask timing
---------------

Mask row ``y`` is produced while input row ``y + 4`` streams in, or flush line
``y + 5 - H`` for the last four rows. Mask pair ``(p, y)`` is sent exactly
``L`` clocks after input pair ``(p, y + 4)`` was sampled at the pins, with the
same ``L`` for every pair and ``L <= 12``. Flush rows keep the same spacing
from the start of their flush line.

A horizontal boundary at row ``B = 16k`` needs rows ``B - 3`` to ``B + 2``.
It is decided while output row ``B - 2`` is produced, from input row
``B + 2``, once the last pair of the segment on that row has arrived. The
decision is held for each segment until output row ``B + 1``. The first pair
of a segment therefore waits seven clocks for the segment's last pair, which
leaves five clocks of the twelve for the input register, the edge sums, the
comparison, the class look-up and the output register.

4 Memories
==========

The eight macros are used as listed below. Each is a
RM_IHPSG13_1P_512x64_c2_bm_bist behind the ``sram_512x64`` wrapper, with its
BIST inputs inactive, ``A_DLY`` tied to 1, and its enable forced off while
``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Instance
     - Contents
     - Words
     - Accesses
   * - u_line_buffer.u_ram_0 to u_ram_4
     - One line, six samples per word
     - 320
     - One read per 3 clocks, and for the oldest row one write per 3 clocks,
       read before write at each address
   * - u_block_stats.u_ram
     - SAD word and count word per block, two block rows (parity of k)
     - 480
     - Two reads and two writes per block column and row (8 clocks), with
       classifier reads in the free slots
   * - u_state_store.u_ram_0, u_ram_1
     - Confidence and class, one byte per block
     - 510
     - Classifier read and byte-masked write per block, filter fetch of 15
       words per block row, clearing sweep

Line buffer word ``n`` holds samples ``6n`` to ``6n + 5`` of its line, sample
``6n + j`` in bits ``[10j + 9 : 10j]``. The five macros rotate by line: while
input row ``r`` streams in they hold rows ``r - 5`` to ``r - 1``, and the macro
holding row ``r - 5`` is overwritten by row ``r``.

Block ``(c, k)`` of the statistics macro uses words ``4c + 2 (k mod 2)`` (SAD,
bits [17:0]) and ``4c + 2 (k mod 2) + 1`` (counts, byte ``b`` for
``count[b]``). A count of 256 is possible only when every other count is
zero, so it is written as 255 in byte ``b`` and in byte ``(b + 1) mod 8``,
a pair that no other set of counts can give.

Block row ``k`` of the state store lies in macro ``k mod 2``, at word
``(k div 2) x 15 + c div 8``, byte ``c mod 8``. Bits [5:0] of the byte hold the
confidence and bits [7:6] the class. The classifier writes only its block's
byte through the bit mask, so two blocks of one word can be in flight without
a read-after-write hazard. The layout is fixed at 120 block columns, so it
does not depend on the frame's width.

The filter holds the classes of block rows ``k - 1`` to ``k + 1`` in registers
(3 x 120 x 2 = 720 bits). It fetches block row ``k + 1`` while output rows
``16k`` to ``16k + 13`` are produced, that is during input rows ``16k + 4``
to ``16k + 17``, because a boundary offset of -2 makes output row
``16k + 14`` use block row ``k + 1``. The slot it overwrites holds block row
``k - 2``, which no output row after ``16k - 15`` uses. The classifier cannot
update block row ``k + 1`` of the current frame before input row
``16k + 33``, so the filter always reads the previous frame's classes. Block
rows 0 and 1 are fetched no earlier than 52 clocks after the edge that samples
``pix_sof``, once the previous frame's classification is closed and the state
of a block in flight at the close is written. When the classifier and the filter
want the same macro in one clock, the filter is served and the classifier
waits (section 3.5).

A core reset clears both state macros with a sweep of 1,020 words (510 clocks,
both macros at once) before the first frame is taken.

The SRAM's clock-to-output is 6.42 to 6.66 ns at the slow corner, so every
read port drives a register directly, with no logic in front of it.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The two clocks are asynchronous to each other. Their targets are given below.

=========  ======  ==========  =========  ===================================
Clock      Mode    Frequency   Period     Uncertainty (hold, setup)
=========  ======  ==========  =========  ===================================
clk_core   func    118.8 MHz   8.4175 ns  50 ps, 250 ps
clk_cfg    func    27 MHz      37.037 ns  50 ps, 750 ps
both       shift   20 MHz      50 ns      as in func
=========  ======  ==========  =========  ===================================

118.8 MHz gives 1,760 clocks per 67.5 kHz 1080p60 line, of which 960 carry
pixels.

The 135 MHz speed grade runs clk_core at 7.4074 ns in mode func, 2,000
clocks per 67.5 kHz line, and bounds crossings and asynchronous inputs to
7.4 ns. Its other clock targets, uncertainties and port budgets in
nanoseconds are those above, since the chip's wiring does not get shorter
with the clock. Its function is that of release 1.8 (section 6).

5.2 Crossings
-------------

Configuration is staged in ``clk_cfg`` registers and moved to ``clk_core`` as a
held bundle behind a toggle handshake. Counters are copied on ``clk_core`` into
a held register on a request from ``clk_cfg`` and read there after the
acknowledge. A third handshake carries the reload request from ``clk_core``
after a core reset. Every signal that crosses is either a toggle through
``sync_2ff`` or a bundle that is stable while the other side samples it. The
crossings are bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of at most 8.4 ns, with ``set_false_path -hold``.

5.3 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through ``reset_sync`` in their own domain. In scan ``test_mode`` selects the
raw pin. Each domain also catches the other domain's reset through a
``reset_sync`` of its own, so that a pulse of any length is seen. The effects
of each reset alone are given below.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
Core        Clears the pipeline, counters and applied configuration (to the
            defaults), holds ``me_ready`` and ``mask_valid`` low, sweeps the
            state macros, and then requests one full configuration reload.
            The classifier is idle until the first frame taken.
Cfg         Returns the registers to their defaults and holds ``cfg_ack``
            low. The core keeps its applied configuration and its counters.
==========  ==================================================================

The handshake rules across a reset of one domain are given in the interface
specification (register port, crossings). No port accepts a transfer while
the logic behind it is in reset.

5.4 Modes
---------

In mode ``func`` ``scan_en`` and ``test_mode`` are held at 0. In mode ``shift``
``test_mode`` is held at 1, both clocks run at 50 ns, and ``scan_en`` is a
timed input with a 10 ns tester budget, so the switch between shift and
capture is timed at every scan-enable pin, clock-gate test enable and
macro-enable gate. Every flop is a scan flop. Sixteen chains are stitched by
location after the first global placement, each within one clock domain and
none ending on a synchronizer's first stage. Every register group with a
common enable is clocked through ``clock_gate``, whose test enable is
``scan_en``. Only the through bus, the port registers and the synchronizers
are ungated.

5.5 Power
---------

Power is measured on the testbench's workload run at 8.4175 ns, at the
typical corner, from the final netlist with its extracted parasitics. The
layout that the chip takes in its next mask set (release 1.5) has a budget
of 47.8 mW, 10% below the 53.2 mW of the ECO 2 layout. The budget is a goal
of that layout's sign-off configuration.

5.6 Outline of the next mask set
--------------------------------

The chip's next mask set gives the block a slot of at most 2,040,000 um2,
5% below the released outline of 1,902.24 x 1,128.88 um (2,147,401 um2).
The low-power layout takes it. Every pin stays on the edge that it has in
the released outline, and the through bus runs along the long axis from
the west edge to the east edge. The aspect ratio of the die lies between
1.6 : 1 and 1.9 : 1. The slot is a goal of the low-power layout's sign-off
configuration.

The released outline started from 52% utilization (standard-cell area at
the floorplan over the core area less the SRAM footprints). That figure
cannot give the slot, because the released outline's through-bus corridor
holds only bus wires and a few repeaters. The slot is the corridor given
back at the density of the layout's other regions. The low-power layout
therefore starts from the utilization that the slot gives on its own
floorplan cell area, 461,897 um2 with the scan data gates, listed below.
The released layouts keep their outline and 52%.

=============================  ========================  ===============
Quantity                       Next mask set             Released
=============================  ========================  ===============
Die area                       at most 2,040,000 um2     2,147,401 um2
Aspect ratio                   1.6 : 1 to 1.9 : 1        1.69 : 1
Starting utilization           59.5%                     52.0%
=============================  ========================  ===============

6 Changes
=========

The changes to the block since release 1.0 are listed below.

==============  ===============================================================
Release         Change
==============  ===============================================================
1.2 (ECO 1)     Result sequencing goes on in a frame stopped by a malformed
                condition (section 2.3). The RTL of releases 1.0 and 1.1
                stopped it at the condition, so every later result of the
                frame was held until the next ``pix_sof`` and counted late
                there, and two such results held ``me_ready`` low until then.
                Section 2.3 did not say what sequencing does after the
                condition, and now does. Section 3.5 and the reference model
                are unchanged.
1.3 (ECO 2)     ID (0x00) reads 0x574C4732, so that software can tell the
                metal revision, and STATUS bit 5 (write_ignored) records an
                acknowledged write to an address that holds no writable
                register until a cfg reset or a read of STATUS (interface
                specification, sections 2.4 and 3.1). The change is drawn in
                metal alone, from spare cells of the release layout. The
                function of the detector is unchanged.
1.4 (speed      A second product of the block runs clk_core at 135 MHz
grade)          (section 5.1), with the function of release 1.3, the same
                pins, outline and SRAMs, and a layout of its own. The
                release and its ECO layouts are unchanged. Throughput stays
                2 pixels per clock, so the grade carries the 1,920 pixels
                of a 1080p line in 960 of its 2,000 clocks per line.
1.5 (low        A layout of the function of release 1.3 for the chip's next
power)          mask set, with a power budget of 47.8 mW (section 5.5). Its
                RTL gates the clocks of 337 more flops and holds the data
                inputs of 230 gated flops while their clocks are stopped.
                Every port and register reads and writes as before, in every
                clock. The released layouts are unchanged.
1.6 (next       The low-power layout moves into the next mask set's slot of
mask set)       at most 2,040,000 um2 (section 5.6), with every pin on its
                edge and a starting utilization of 59.5% in place of 52%.
                Its function and power budget are release 1.5's. The
                released layouts are unchanged.
1.7 (ECO 3)     A block in flight at a frame close is finished with the
                thresholds of its own frame and counted as classified
                (section 3.5). A ``pix_sof`` on a pair with ``pix_eol``
                starts a malformed frame, a second line 65,536 clocks after
                the first makes the frame malformed, and the statistics of
                pairs received before a malformed condition are completed
                (section 2.3). The 118.8 MHz product takes this function in
                a new layout with the same pins and outline, and the speed
                grade and the low-power layout take it too.
1.8 (ECO 4)     A line after the first ends at the width, so a line longer
                than the first leaves the block of its last pair within the
                width complete before its malformed condition (sections 2.3
                and 3.3). Every product takes this function in a new layout
                with the same pins and outlines as before.
==============  ===============================================================
