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
condition up to the next ``pix_sof``. A ``pix_sof`` is taken when it is
sampled at least 512 ``clk_core`` clocks after the first edge that samples
``rst_core_n`` high (two synchronizer clocks and the 510-clock sweep), and an
earlier one is ignored with its frame.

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
``me_ready`` is low during a core reset. Whether a result is used or dropped,
and when it leaves, is defined in the block specification, section 3.5. A
dropped result is still transferred, so a surplus, stale or late result never
stalls the link.

The block holds two results, and ``me_ready`` falls only when both places are
held. At a frame close, a result whose block is in flight keeps its place
until the state write of its block, at most 13 clocks after the closing edge,
and while it waits a second result held with it keeps ``me_ready`` low (block
specification, section 3.5). In a frame stopped by a malformed condition, a
result whose block can no longer complete keeps its place until the next
``pix_sof``, so a second result then holds ``me_ready`` low until that edge
(block specification, section 2.3).

2.4 Register port
-----------------

The register port runs on ``clk_cfg``. The host raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until it samples
``cfg_ack`` high. ``cfg_ack`` is high for exactly one clock per transfer, and a
read returns ``cfg_rdata`` in that clock. ``cfg_rdata`` is zero in every other
clock. A transfer other than a counter read stalled by an open snapshot is
acknowledged in the clock after the block first samples ``cfg_req`` high. A
read returns the values held at the edge that raises ``cfg_ack``. A request
sampled high in the clock of an acknowledge belongs to the transfer just
acknowledged, so a request that stays high starts the next transfer one clock
after the acknowledge. ``cfg_ack`` is low during a cfg reset, and a transfer
open at the reset is lost and must be repeated.

Addresses are word addresses. A read of an unlisted address returns zero. A
write to it, or to a read-only register, is acknowledged, changes no register
and sets write_ignored in STATUS (section 3.1).

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. Configuration registers (RW) return their
fields as last written, or their defaults after a cfg reset, with every other
bit zero.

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
0x09     SNAPSHOT            WO    none        Any write requests a snapshot, reads 0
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
2      snapshot_error        The last snapshot was requested while
                             core_in_reset was set, or was open when a core
                             reset arrived
3      snapshot_valid        Counter registers hold a completed snapshot
4      core_in_reset         A reset is asserted, or the crossing is settling
                             after the later release (see below)
5      write_ignored         A write was acknowledged to an address that holds
                             no writable register (from ECO 2 on)
=====  ====================  ====================================================

core_in_reset is set while either reset, as the cfg side sees it, is asserted,
and until one ``clk_cfg`` clock after the cfg side's start delay that follows
the later release has ended (section 4.2). A read of STATUS acknowledged 11 or
more ``clk_cfg`` clocks after the first edge that samples the later reset pin
high returns it clear (two synchronizer clocks, the 8-clock start delay and
one clock), and an earlier read returns it set. A cfg reset alone therefore
sets it.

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

The edge at which the block decides the event of each counter is given below.
Every counter takes its event at the second ``clk_core`` edge after that
edge, so a snapshot that the core copies at the third edge or later holds it.

================  ==========================================================
Counter           Deciding edge
================  ==========================================================
FRAMES            ``5P`` clocks after the edge that samples the first pair
                  of the frame's last line
MALFORMED         the edge that detects the condition (block specification,
                  section 2.3)
SHORT_BLANKING    the edge that samples the early ``pix_sof``
LATE_RESULTS      the edge that drops the result
DROPPED_RESULTS   the edge that drops the result
CLASSIFIED        the state write of the block
================  ==========================================================

A write to SNAPSHOT copies every counter, in one ``clk_core`` clock, into a
held register that the counter registers (0x10 to 0x17) read. The snapshot is
open (snapshot_busy set) from the edge that raises ``cfg_ack`` for the write
and completes at the third ``clk_cfg`` edge after it, or the fourth where a
synchronizer resolves late. A counter read while a snapshot is open is stalled
(``cfg_ack`` stays low) until the snapshot completes, and is acknowledged at
the next edge with the new value. A snapshot requested while core_in_reset is
set, or open when a core reset arrives, completes at once with snapshot_error
set. Counter registers read 0 whenever snapshot_valid is clear, which is the
case after either reset and after an error. A write to SNAPSHOT while one is
open is acknowledged and has no further effect.

Once the core has copied the counters, its acknowledge and a core reset reach
``clk_cfg`` through synchronizers of their own, and either can arrive first,
so the snapshot then ends normally or with snapshot_error set. A core reset
asserted before the third ``clk_cfg`` edge after the one that raises
``cfg_ack`` for the SNAPSHOT write always sets snapshot_error, and one
asserted after snapshot_busy has cleared never does.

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
