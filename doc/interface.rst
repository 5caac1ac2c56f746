.. ----------------------------------------------------------------------------
.. interface.rst : Wiarton-LOGO ports, protocols and registers
.. ----------------------------------------------------------------------------

==========================================
Wiarton-LOGO interface specification
==========================================

1 Ports
=======

The block's ports, their clocks and die edges are listed below. Budgets are
the external input and output delays that the constraints apply.

==================  =====  =====  ========  =====  ================================
Port                Dir    Bits   Clock     Edge   Budget
==================  =====  =====  ========  =====  ================================
clk_core            in     1      none      west
rst_core_n          in     1      async     west
pix_valid           in     1      clk_core  west   3.4 ns input
pix_sof             in     1      clk_core  west   3.4 ns input
pix_eol             in     1      clk_core  west   3.4 ns input
pix_cur             in     20     clk_core  west   3.4 ns input
pix_prv             in     20     clk_core  west   3.4 ns input
fmb_in              in     288    clk_core  west   4.6 ns input
mask_valid          out    1      clk_core  east   3.8 ns output
mask_sof            out    1      clk_core  east   3.8 ns output
mask_eol            out    1      clk_core  east   3.8 ns output
mask_class          out    4      clk_core  east   3.8 ns output
fmb_out             out    288    clk_core  east   4.2 ns output
me_valid            in     1      clk_core  north  4.2 ns input
me_result           in     36     clk_core  north  4.2 ns input
me_ready            out    1      clk_core  north  4.2 ns output
clk_cfg             in     1      none      south
rst_cfg_n           in     1      async     south
cfg_req             in     1      clk_cfg   south  15 ns input
cfg_we              in     1      clk_cfg   south  15 ns input
cfg_addr            in     8      clk_cfg   south  15 ns input
cfg_wdata           in     32     clk_cfg   south  15 ns input
cfg_ack             out    1      clk_cfg   south  15 ns output
cfg_rdata           out    32     clk_cfg   south  15 ns output
scan_en             in     1      both      south  shift mode only
test_mode           in     1      static    south  shift mode only
scan_in             in     16     both      south  shift mode only
scan_out            out    16     both      south  shift mode only
==================  =====  =====  ========  =====  ================================

2 Protocols
===========

2.1 Pixel input
---------------

The pixel input has no back-pressure. A pair is taken on every rising edge of
``clk_core`` at which ``pix_valid`` is high. The frame format (pair layout,
``pix_sof``, ``pix_eol``, line period and blanking) is defined in the
Wiarton-LOGO block specification, section 2. Pairs are ignored while the core
is in reset, during the clearing sweep that follows it, and from a malformed
line up to the next ``pix_sof``.

2.2 Mask output
---------------

``mask_valid`` is high for one clock per mask pair. ``mask_sof`` is set on pair
0 of row 0 and ``mask_eol`` on the last pair of every row. ``mask_sof``,
``mask_eol`` and ``mask_class`` are low whenever ``mask_valid`` is low. ``mask_class`` carries two
2-bit classes, the even pixel in bits [1:0]. The receiver has no way to stall
the mask. ``mask_valid`` is low during a core reset.

2.3 Motion-estimator link
-------------------------

A result is transferred on a rising edge of ``clk_core`` at which both
``me_valid`` and ``me_ready`` are high. ``me_result`` must stay stable while
``me_valid`` is high and ``me_ready`` is low. The fields are given below.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
[35]       first       Block 0 of a frame
[34:27]    mv_y        Vertical candidate vector, two's complement, pixels
[26:18]    mv_x        Horizontal candidate vector, two's complement, pixels
[17:0]     sad         Candidate SAD over the block's real rows
=========  ==========  =====================================================

For a block cut by the bottom edge of the frame, ``sad`` must cover only the
rows that lie inside the frame, the same rows as the block's zero-vector SAD.
``me_ready`` is low during a core reset. Whether a result is used or dropped is
defined in the block specification, section 3.5. A dropped result is still
transferred, so a surplus, stale or late result never stalls the link.

The block holds two results. A result is taken up one clock after its
transfer, and a result that is dropped leaves at that edge. ``me_ready``
falls only when both places are taken, that is while the first result
waits for its block or while its block is classified. A result offered
while the block holds no result therefore sees ``me_ready`` low for at
most two clocks. Result sequencing goes on in a frame stopped by a
malformed condition (block specification, section 2.3). A result of that
frame whose block can no longer complete is held until the next
``pix_sof``, and one more result then holds ``me_ready`` low until that
edge. Up to release 1.1 the block stopped sequencing at the condition, so
that the first two results after it held ``me_ready`` low until the next
``pix_sof`` whatever their kind (block specification, section 6).

2.4 Register port
-----------------

The register port runs on ``clk_cfg``. The host raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until it samples
``cfg_ack`` high. ``cfg_ack`` is high for exactly one clock per transfer, and a
read returns ``cfg_rdata`` in that clock. ``cfg_rdata`` is zero in every other
clock. The block acknowledges a transfer no earlier than the clock after it
first samples ``cfg_req`` high. A request sampled high in the clock of an
acknowledge belongs to the transfer just acknowledged, so a request that
stays high starts the next transfer one clock after the acknowledge. ``cfg_ack`` is low during a cfg reset,
and a transfer open at the reset is lost and must be repeated.

Addresses are word addresses. A read of an unlisted address returns zero. A
write to it, or to a read-only register, is acknowledged, changes no register
and sets write_ignored in STATUS (section 3.1). Up to ECO 1 such a write had no
effect at all.

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. Configuration registers (R/W) return the value
last written, or the default after a cfg reset.

=======  ==================  ====  ==========  ========================================
Address  Name                Type  Reset       Fields
=======  ==================  ====  ==========  ========================================
0x00     ID                  RO    0x574C4732  Constant, 0x574C4731 up to ECO 1
0x02     GRAD_THRESHOLD      RW    256         [12:0] edge magnitude threshold
0x03     SAD_MARGIN          RW    512         [17:0] margin added to the estimator SAD
0x04     EDGE_MIN            RW    16          [8:0] least edge pixels in a block
0x05     DOMINANCE           RW    3           [3:0] least peak share in eighths
0x06     CONFIDENCE_STEP     RW    0x0204      [5:0] CONF_INC, [13:8] CONF_DEC
0x07     CLASS_LEVELS        RW    0x2810      [5:0] CAND_LEVEL, [13:8] OVERLAY_LEVEL
0x08     STATUS              RO    none        See below
0x09     SNAPSHOT            WO    none        Any write requests a counter snapshot
0x10     FRAMES              RO    none        Frames completed
0x11     GEOMETRY            RO    none        [10:0] width, [26:16] height
0x12     LINE_PERIOD         RO    none        [15:0] clocks
0x13     MALFORMED           RO    none        Malformed frames
0x14     SHORT_BLANKING      RO    none        Frames cut short by pix_sof
0x15     LATE_RESULTS        RO    none        Results dropped as late
0x16     DROPPED_RESULTS     RO    none        Results dropped otherwise
0x17     CLASSIFIED          RO    none        Blocks classified
=======  ==================  ====  ==========  ========================================

The STATUS bits are given below.

=====  ====================  ====================================================
Bit    Name                  Meaning
=====  ====================  ====================================================
0      config_pending        A written configuration has not yet been taken by
                             the core
1      snapshot_busy         A snapshot is open
2      snapshot_error        The last snapshot was closed by a core reset, or
                             requested while the core was in reset
3      snapshot_valid        Counter registers hold a completed snapshot
4      core_in_reset         The core, or its crossing, is in reset or settling
5      write_ignored         A write was acknowledged to an address that holds
                             no writable register (from ECO 2 on)
=====  ====================  ====================================================

write_ignored is set by an acknowledged write to any address other than
0x02 to 0x07 and SNAPSHOT (0x09), that is to ID, STATUS, a counter register
or an unlisted address. It is cleared by a cfg reset and by an acknowledged
read of STATUS, which returns the value from before the clear. A core reset
leaves it as it is. A set needs an acknowledged write and a clear an
acknowledged read, and one ``clk_cfg`` clock acknowledges at most one
transfer, so a set and a clear never fall in the same clock.

3.2 Counters
------------

The counters live on ``clk_core``. They are 32 bits wide, wrap, and are
cleared by a core reset only. GEOMETRY and LINE_PERIOD give the last frame
that ended without a malformed condition. FRAMES counts such frames. CLASSIFIED
counts every block that was classified.

A write to SNAPSHOT copies every counter, in one ``clk_core`` clock, into a
held register that the counter registers (0x10 to 0x17) read. A counter read
while a snapshot is open is stalled (``cfg_ack`` stays low) until the snapshot
completes, and then returns the new value. A snapshot requested while the core
is in reset, or open when a core reset arrives, completes at once with
snapshot_error set. Counter registers read 0 whenever snapshot_valid is clear,
which is the case after either reset and after an error. A write to SNAPSHOT
while one is open is acknowledged and has no further effect.

3.3 Configuration transfer
--------------------------

A write to a configuration register sets config_pending. When no transfer is
open and the core is out of reset, the cfg side copies all configuration
registers into the held bundle and toggles its request. The core takes the
bundle into a pending copy, acknowledges, and applies it at the next frame
close (section 3.5 of the block specification). Writes that arrive while a
transfer is open are sent by the next transfer. The core's applied
configuration therefore always equals a set of values that the registers held
at one moment. Two writes to one register are taken in order, and the later
value wins. A write and a frame close in the same period are ordered by the
transfer: a bundle acknowledged before the ``pix_sof`` is applied at it, a
later one at the next.

The cfg side starts a transfer at the ``clk_cfg`` edge at which the host
samples the acknowledge of a configuration write, when no transfer is open and
core_in_reset is clear, and otherwise at the first edge at which both hold.
At that edge the bundle takes the registers' values and the request toggles.
The core's synchronizer passes the toggle in two ``clk_core`` edges, counted
from the first edge that samples it, and the pending copy takes the bundle at
the third. The first of these edges comes within one ``clk_core`` period of
the toggle, or two where the synchronizer resolves late, so the pending copy
holds the bundle within four periods (33.7 ns) and before the next
``clk_cfg`` edge. A cfg reset that the core sees before the second edge
cancels the capture (section 4.2). A cfg reset asserted less than one
``clk_core`` period after the toggle therefore always leaves the pending copy
as it was, and one asserted after the next ``clk_cfg`` edge always finds the
new bundle taken.

After a core reset the core applies the defaults and requests one full
reload. The cfg side answers by sending the bundle as if every register had
been written, so the core's configuration matches what the registers read
back before the first frame that it takes.

4 Crossings and resets
======================

4.1 Handshakes
--------------

Each of the three handshakes (configuration bundle and counter snapshot from
``clk_cfg`` to ``clk_core``, reload request from ``clk_core`` to ``clk_cfg``)
uses a request toggle on the source side and an acknowledge toggle on the
destination side. A transfer is open on the source side while its request
differs from the synchronized acknowledge. The destination captures when the
synchronized request differs from its acknowledge, and then sets its
acknowledge equal to the request.

4.2 Reset of one side
---------------------

Each side holds a synchronized copy of the other side's reset, asserted
asynchronously by the other side's reset pin and released through two flops
of its own clock, so that a pulse of any length is seen. Two windows follow
each release that a side sees, its own or the other side's, counted in its
own clocks.

============  ==========  ==========  ==================================================
Window        clk_core    clk_cfg     Behaviour
============  ==========  ==========  ==================================================
Follow        4 clocks    2 clocks    A destination sets its acknowledge equal to the
                                      synchronized request each clock and captures
                                      nothing.
Start delay   64 clocks   8 clocks    A source starts no transfer. After its own
                                      release it sets its request equal to the
                                      synchronized acknowledge.
============  ==========  ==========  ==================================================

While the copy of the other side's reset is asserted, a destination follows
and a source starts nothing and closes an open transfer (a snapshot ends with
snapshot_error set).

The windows are sized so that a source's start delay always outlasts the
other side's follow window and the synchronizer delays on both paths. After
a release on the core side, the cfg side follows until at most 185 ns later
(three clk_cfg clocks to see it and two to follow) and its acknowledge is
back on clk_core by 210 ns, while the core starts nothing for 539 ns. After a
release on the cfg side, the core follows until at most 60 ns later and its
acknowledge is back on clk_cfg by 170 ns, while the cfg side starts nothing
for 296 ns. A destination therefore never follows a request that carries a
real transfer, and a source never reads an acknowledge that a reset
produced.

A configuration write made while the core is in reset stays pending and is
sent after the start delay. Because a core reset always ends with a full
reload, a closed configuration transfer is never lost.
