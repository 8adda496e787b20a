..
   ==========================================================================
   interface.rst : ports, packets and visible behaviour
   ==========================================================================

=====================================
Window fetch unit: interface
=====================================

1 Ports
=======

The block ``window_fetch`` has one core clock domain and one fabric clock
domain. The ports are listed below. Every output is driven from a register
of its own domain, except ``scan_out``, which is tied low in the RTL and
rewired by scan insertion.

.. table:: Clock, reset and test ports

   ============== ===== ===== ==========================================================
   Port           Dir   Width Description
   ============== ===== ===== ==========================================================
   core_clk       in    1     core clock, 115 MHz (8.695 ns)
   core_rst_n     in    1     core reset, asynchronous assertion, active low
   fabric_clk     in    1     fabric (AXI) clock, 133 MHz (7.518 ns), asynchronous to core_clk
   fabric_rst_n   in    1     fabric reset, asynchronous assertion, active low
   scan_en        in    1     scan shift enable, 0 in functional mode
   test_mode      in    1     test mode, 0 in functional mode
   scan_in        in    8     scan chain inputs, chains 0 to 5 on core_clk, 6 and 7 on fabric_clk
   scan_out       out   8     scan chain outputs (tied low before scan insertion)
   ============== ===== ===== ==========================================================

.. table:: Command port (core_clk, west edge)

   ============== ===== ===== ==========================================================
   Port           Dir   Width Description
   ============== ===== ===== ==========================================================
   cmd_valid      in    1     command word valid
   cmd_ready      out   1     command word accepted when both are high at a rising edge
   cmd_data       in    64    partition command or configuration packet (section 2)
   ============== ===== ===== ==========================================================

.. table:: Pixel port (core_clk, east edge)

   ============== ===== ===== ==========================================================
   Port           Dir   Width Description
   ============== ===== ===== ==========================================================
   pix_valid      out   1     output beat valid
   pix_ready      in    1     output beat accepted when both are high at a rising edge
   pix_data       out   256   bytes 0 to 15 are list 0 (bits 127:0), bytes 16 to 31 list 1
   pix_tag        out   20    beat tag (section 4.3)
   ============== ===== ===== ==========================================================

.. table:: AXI4 read master (fabric_clk, north edge)

   ============== ===== ===== ==========================================================
   Port           Dir   Width Description
   ============== ===== ===== ==========================================================
   m_axi_arid     out   4     always 0
   m_axi_araddr   out   32    byte address, a multiple of 8
   m_axi_arlen    out   8     beats minus one, 0 to 3
   m_axi_arsize   out   3     always 3 (8 bytes a beat)
   m_axi_arburst  out   2     always 1 (INCR)
   m_axi_arcache  out   4     always 4'b0011 (normal, non-cacheable, bufferable)
   m_axi_arprot   out   3     always 0
   m_axi_arvalid  out   1     address valid
   m_axi_arready  in    1     address accepted
   m_axi_rid      in    4     ignored
   m_axi_rdata    in    64    read data, byte 0 in bits 7:0 at the lowest address
   m_axi_rresp    in    2     response; any value other than OKAY (0) sets the error flag
   m_axi_rlast    in    1     last beat of a burst; the master counts beats itself
   m_axi_rvalid   in    1     read beat valid
   m_axi_rready   out   1     read beat accepted
   ============== ===== ===== ==========================================================

The AXI master uses one ID, so beats return in the order of the requests.
Every burst is INCR of 8-byte beats and never crosses a 4 KB boundary. The
number of outstanding bursts is bounded only by the return buffer (section
6), and ``m_axi_rready`` is high from the fourth ``fabric_clk`` edge after
``fabric_rst_n`` rises, at the latest, until ``fabric_rst_n`` falls, because
space for every beat is reserved before its burst is issued.

2 Command words
===============

Every word on ``cmd_data`` is either a partition command (bit 63 low) or a
configuration packet (bit 63 high). Both kinds are queued in arrival order in
one 256-word queue.

2.1 Partition command
---------------------

A partition command asks for the reference pixels of one partition in one
reference list. A bi-predicted partition is sent as two consecutive commands,
list 0 first and list 1 second, both with ``bi`` set. The two commands must
have equal ``mb_x``, ``mb_y``, ``blk_x``, ``blk_y``, ``width`` and
``height``. The fields are given in the following table.

.. table:: Partition command fields

   ========= ======== ===============================================================
   Bits      Field    Meaning
   ========= ======== ===============================================================
   63        kind     0
   62        bi       1 on both commands of a bi-predicted partition
   61        list     reference list, 0 or 1
   60:57     slot     reference slot, index into the base-address table
   56        field    1 for a field partition (rows of one parity only)
   55        parity   field parity, 0 top (even picture rows), 1 bottom (odd rows)
   54:48     mb_y     macroblock row, 0 to 67, inside ``FRAME``; for a field
                      partition, twice the macroblock row in the field (for a
                      field macroblock pair, twice the pair's row)
   47:41     mb_x     macroblock column, 0 to 119, inside ``FRAME``
   40:39     blk_x    partition left edge inside the macroblock, in 4-pixel units
   38:37     blk_y    partition top edge inside the macroblock, in 4-pixel units
   36:35     width    0: 4 pixels, 1: 8 pixels, 2: 16 pixels (3 is treated as 2)
   34:33     height   0: 4 rows, 1: 8 rows, 2: 16 rows (3 is treated as 2)
   32        opposite 1 for a field partition predicted from the field of the
                      other parity (H.264 field picture or field macroblock), 0 for
                      one of the same parity and for MPEG-2 field prediction;
                      ignored for a frame partition (section 3.2)
   31:26     --       reserved, must be 0, ignored
   25:12     mv_x     horizontal vector, two's complement, quarter luma pixels
   11:0      mv_y     vertical vector, two's complement, quarter luma pixels
   ========= ======== ===============================================================

Each accepted partition is given a partition index, which counts partitions
(a bi-predicted pair counts once) modulo 256 from 0 after ``core_rst_n``
is released. Configuration packets take no index.

2.2 Configuration packet
------------------------

A configuration packet writes one register. Bits 62:59 select the register,
and the packet's remaining fields are given in the following table.
Reserved bits are ignored. A packet with an unlisted register number writes
no register and is a barrier like any packet.

.. table:: Configuration registers

   ====== ============ ============= =========================================================
   Reg    Name         Reset value   Fields
   ====== ============ ============= =========================================================
   0      FRAME        120, 68       6:0 picture width in macroblocks, 14:8 picture height in
                                     macroblocks, at most 120 by 68 macroblocks
   1      STRIDE       1920          15:0 line stride in bytes, a multiple of 32 and at least
                                     the picture width rounded up to a multiple of 32
   2      WINDOW       0, 0          3:0 window slot of list 0, 7:4 window slot of list 1
   3      LUMA_BASE    0             35:32 slot, 31:0 luma base address, a multiple of 32
   4      CHROMA_BASE  0             35:32 slot, 31:0 chroma base address, a multiple of 32
   ====== ============ ============= =========================================================

A configuration packet is a barrier. It takes effect only after every output
beat of every earlier partition has been accepted on the pixel port, and no
later partition is fetched, from the window or from DRAM, before it has taken
effect. Applying a packet empties both windows, so a later partition never
sees data loaded under an older configuration. Only a packet empties the
windows, so when the buffer of a slot receives a new picture, a packet (for
example the slot's ``LUMA_BASE`` written again, even with the same address)
must come between the last partition that reads the old picture and the
first that reads the new one. The buffer may receive the new picture once
the last beat of the last partition before the packet has been accepted.
Configuration registers return
to their reset values on ``core_rst_n`` only.

The base-address table has ``REF_SLOTS`` entries. Where ``REF_SLOTS`` is
below 16, the slot fields are taken modulo ``REF_SLOTS`` in both packets and
commands. The picture must be at least 64 rows (4 macroblock rows) high and
8 pixels wide. The chroma plane is interleaved Cb/Cr (Cb at even bytes),
has the luma plane's stride and width in bytes, and half its rows.

3 Reference rectangles
======================

3.1 Luma
--------

For a partition of ``w`` by ``h`` pixels (w, h = 4, 8 or 16) the luma
rectangle includes the six-tap filter's margin of two pixels on the left and
top and three on the right and bottom, so it is ``w + 5`` pixels wide and
``h + 5`` rows high, whatever the fractional part of the vector. With
``>>>`` an arithmetic shift, its left column is

    ``x0 = 16 * mb_x + 4 * blk_x + (mv_x >>> 2) - 2``

and its top row is

    ``y0 = 16 * mb_y + 4 * blk_y + (mv_y >>> 2) - 2`` for a frame partition,
    ``f0 = 8 * mb_y + 4 * blk_y + (mv_y >>> 2) - 2`` for a field partition,
    where ``f0`` counts rows of the field.

Pixel ``(x, r)`` of the rectangle, for ``x`` from ``x0`` to ``x0 + w + 4``
and row ``r`` from 0 to ``h + 4``, is the byte at

    ``LUMA_BASE[slot] + Y * STRIDE + X``

where ``X = clamp(x, 0, W - 1)``, ``W = 16 * width_mb``, and ``Y`` is
``clamp(y0 + r, 0, H - 1)`` for a frame partition or
``2 * clamp(f0 + r, 0, H / 2 - 1) + parity`` for a field partition, with
``H = 16 * height_mb``. Pixels outside the picture therefore repeat the
nearest edge pixel of the picture (frame) or of the field.

3.2 Chroma
----------

The chroma rectangle has ``w / 2 + 1`` Cb/Cr pairs by ``h / 2 + 1`` rows
(bilinear filter). Its left pair and top row are

    ``cx0 = 8 * mb_x + 2 * blk_x + (mv_x >>> 3)``
    ``cy0 = 8 * mb_y + 2 * blk_y + (mv_y >>> 3)`` (frame)
    ``cf0 = 4 * mb_y + 2 * blk_y + ((mv_y + d) >>> 3)`` (field)

where ``d`` is 0 when ``opposite`` is 0, +2 when ``opposite`` is 1 and
``parity`` is 0 (a bottom field predicted from the top field), and -2 when
``opposite`` is 1 and ``parity`` is 1 (a top field predicted from the bottom
field). This is the offset of the vertical chroma vector in field coding
mode of H.264, section 8.4.1.4, in eighths of a chroma row, so the rectangle
holds rows ``yIntC`` and ``yIntC + 1`` of the bilinear filter for every
output row. The rectangle's size, and the beat counts of section 4.1, are
the same for every ``d``.

Byte ``j`` of row ``r`` (``j`` from 0 to ``w + 1``) is the byte at

    ``CHROMA_BASE[slot] + CY * STRIDE + 2 * clamp(cx0 + j / 2, 0, W / 2 - 1) + j % 2``

with ``CY = clamp(cy0 + r, 0, H / 2 - 1)`` (frame) or
``2 * clamp(cf0 + r, 0, H / 4 - 1) + parity`` (field).

4 Pixel output
==============

4.1 Order
---------

Partitions leave in the order of their commands. A partition's beats are its
luma rows from row 0 to row ``h + 4``, then its chroma rows from row 0 to row
``h / 2``. A row of up to 16 bytes is one beat and a longer row (21 luma
pixels, or 18 chroma bytes) is two. This gives the beat counts below, which
are the same for both lists.

.. table:: Beats per partition

   ========= ========== ========== ============ ============ =========================
   Width     Luma width Luma beats Chroma bytes Chroma beats Total
   ========= ========== ========== ============ ============ =========================
   4         9          1 a row    6            1 a row      h + 5 + h / 2 + 1
   8         13         1 a row    10           1 a row      h + 5 + h / 2 + 1
   16        21         2 a row    18           2 a row      2 (h + 5) + 2 (h / 2 + 1)
   ========= ========== ========== ============ ============ =========================

4.2 Data
--------

In beat ``b`` (0 or 1) of a row, byte ``k`` of a list's half carries
rectangle byte ``16 * b + k`` of that row (pixel ``x0 + 16 * b + k`` for
luma, byte ``j = 16 * b + k`` for chroma), or 0 where that byte lies beyond
the row's width. A bi-predicted partition carries both lists' rows in the
same beats. A partition of one list carries zeros in the other list's half.

4.3 Tag
-------

Every beat carries the tag below.

.. table:: pix_tag fields

   ======= ========= =========================================================
   Bits    Field     Meaning
   ======= ========= =========================================================
   7:0     index     partition index (section 2.1)
   9:8     lists     bit 0 set when list 0's half is valid, bit 1 for list 1
   10      chroma    1 for chroma rows
   15:11   row       row number within the luma or chroma rectangle
   16      beat      beat number within the row
   17      last      1 on the partition's last beat
   19:18   error     bit L set when a beat holding a byte of this row of list L
                     was answered other than OKAY, and may also be set when
                     another beat of the same 32-byte line was
   ======= ========= =========================================================

The error bit is the same on both beats of a row. Bit L is set when a beat
holding a byte of this row of list L (section 3) was answered other than
OKAY, and may also be set when another beat of the same 32-byte line was.

4.4 Handshake
-------------

``pix_valid`` stays high and ``pix_data`` and ``pix_tag`` stay unchanged
from the cycle a beat is offered until ``pix_ready`` accepts it. While
``pix_valid`` is low, ``pix_data`` and ``pix_tag`` carry no beat and their
values are not defined.
``cmd_ready`` may fall in any cycle. A command word is taken exactly once,
in the cycle that ``cmd_valid`` and ``cmd_ready`` are both high.

5 Window and fallback
=====================

Apart from the error bit that section 4.3 allows but does not require, the
output of section 4 does not depend on whether a partition is served from
the window or from DRAM, so the rules below bound performance only.

A column is 16 luma pixels, or 16 chroma bytes (8 Cb/Cr pairs), wide, and
column ``c`` of a picture starts at pixel ``16 * c``. Each list has a window
of 8 columns by 64 luma rows and 32 chroma rows of the slot that ``WINDOW``
names. Its rows start at ``wy0 = clamp(16 * mb_y - 24, 0, H - 64)``, and its columns are
four 32-pixel column pairs, from the oldest pair ``p0`` to ``p0 + 3``. A
window is started for a macroblock row when the first partition of that
list, with its ``WINDOW`` slot, and row reaches classification, whether or
not its other list hits, with ``p0 = max(0, mb_x - 3) / 2``,
once every partition of the list's old window has been read and every line
requested for it has been consumed.
The loader fills pairs in increasing order, one 32-byte line for each luma
row and each chroma row of the pair, up to the list's demand column. The demand column is four columns right
of the rightmost macroblock of any partition of that list with its
``WINDOW`` slot classified in the window's row, whether or not its other
list hits, the partition being classified included, and never beyond the
picture's last column, so it only moves right while a window lasts.

A partition is a window hit when every list it uses is in its window: the
slot equals that list's ``WINDOW`` slot, ``mb_y`` equals the window's row,
every clamped row lies in the window's rows and every clamped column lies
between column ``2 * p0`` and the demand column. A hit whose right column
lies beyond the four pairs waits in classification until the window has
advanced far enough to hold it. Any other partition is fetched row by row
from DRAM by the fallback unit.
The oldest pair is overwritten only when no partition in flight in that
list, and none being classified in that cycle with the window's slot and
row, has its left column in it or left of it.

A window hit with an empty queue, an idle output and its columns loaded
presents its first beat at most 12 core cycles after its command's
handshake (for a bi-predicted partition, the handshake of its list-1
command): if the handshake is at clock edge ``t``, ``pix_valid`` is high
after edge ``t + 12`` at the latest.

6 Memory traffic
================

Window lines are fetched as bursts of 4 beats at
``base + row * STRIDE + 32 * pair``. A fallback row is fetched as the 8-byte
beats that cover its clamped bytes (at most 4 for a luma row and 3 for a
chroma row), split into two bursts where it would cross a 4 KB boundary.
A fallback partition's rows are fetched in the order of its output rows
(section 4.1), list 0 before list 1 in each row, and a row split at 4 KB in
address order. Outside the replay after a fabric reset, the two loaders and
the fallback unit issue their bursts in turn. The return buffer holds 96
beats for each list's loader and 64 beats for the fallback unit, and a burst
is issued only when its beats are reserved.

7 Resets
========

Each domain has its own reset, which is asserted asynchronously and released
through a two-stage synchronizer of that domain. A reset of one domain alone
is held low for at least four cycles of the other domain's clock and three of
its own, and both clocks keep running, because the other domain samples the
reset pin to clear its side of the crossings and the domain clears the
pointers it sends three of its own cycles into the reset. Each clock's period
must be less than twice the other's. No port accepts a transfer
while the logic behind it is in reset: ``cmd_ready`` and ``pix_valid`` are
low while the core domain is in reset, and ``m_axi_arvalid`` and
``m_axi_rready`` are low while the fabric domain is in reset.

After every release of ``core_rst_n``, at power-up, after a core reset alone
and after both resets, ``cmd_ready`` rises no later than the fourth core
clock edge after ``core_rst_n`` rises.

7.1 Core reset alone
--------------------

A core reset discards every queued command, every partition in flight, both
windows and the configuration. The next command accepted after the reset
gets partition index 0 and sees the reset configuration. The fabric domain
keeps ``m_axi_rready`` high and completes the handshake of an address already
offered. It samples ``core_rst_n`` through two stages of its own, so it may
still offer requests that the core domain queued before the reset at the
first three ``fabric_clk`` edges after ``core_rst_n`` falls, and none after.
It discards the beats of every burst issued before it stopped. The core
domain issues its first new burst only after the fabric domain reports that
no burst is outstanding. A command offered from the first cycle after the
reset is taken exactly once.

7.2 Fabric reset alone
----------------------

A fabric reset loses no output. The AXI port that the block is connected to
must be reset with ``fabric_rst_n`` and drop every read outstanding at the
reset, so beats of bursts issued before the reset are never returned. The
block uses one ID, so it could not tell such beats from those of the bursts
it issues again after the reset. The core domain keeps accepting commands
until its queue is full and holds the output once the rows already returned
are used up. After the fabric reset ends, every burst whose beats the core
domain had not fully used is issued again, for the beats not yet used, so
that no row is sent twice and none is missing. The sequence of output beats
is the same as without the reset, only later.

7.3 Both resets
---------------

Both resets low together for at least four cycles of each clock, with both
clocks running, start the block as after power-up, whichever falls or rises
first.

8 Test mode
===========

In functional mode ``scan_en`` and ``test_mode`` are held at 0. With
``scan_en`` high every SRAM is disabled (no read or write), every flip-flop
shifts along its chain, and every clock gate is open. Chains 0 to 5 hold
only ``core_clk`` flip-flops and chains 6 and 7 only ``fabric_clk``
flip-flops.

``test_mode`` must change only while both ``core_rst_n`` and
``fabric_rst_n`` are low, because it selects the source of the crossing
resets. Scan capture must pulse one clock at a time. The specification's
section 5.4 gives the reasons.

9 ECO revision
==============

The ECO revision (specification, section 7) has the ports, command words,
rectangles, output order, data, tags, handshakes and reset rules of
sections 1 to 8. Inside the block, while a list's loader lags its demand
column by two or more columns and a read keeps one of its beats waiting, the
list's read engine is held for one cycle in four so that its banks take
loader writes. What this changes at the ports is given below.

.. table:: Differences between the revisions at the ports

   ================= ================================================================
   Port              ECO revision against the base
   ================= ================================================================
   Pixel port        The same beats, in the same order, with the same ``pix_data``
                     and ``pix_tag``. Only the cycles in which ``pix_valid`` offers
                     each beat may differ.
   Command port      The same words are taken, in the same order. The cycles in
                     which ``cmd_ready`` is high may differ, as the queue drains at
                     another pace.
   AXI read master   The rules of section 6 hold. The timing of requests, the
                     interleaving of the two lists' line requests and fallback rows,
                     and the number of lines a loader fetches before a window
                     restart may differ, as they can in the base with another DRAM
                     latency.
   Clock, reset and  No difference.
   test ports
   ================= ================================================================

A trace of the pixel port's transfers is therefore compared between the
revisions in order, tag and data, and not cycle by cycle. In a run in which
no list's loader lags by two or more columns while a read of that list keeps
a beat of a pair inside the window waiting, no read is held and both
revisions give the same traces, cycle for cycle, at every port.

The window-hit latency limit of section 5 holds in the ECO revision: a hold
delays a row's reads by at most one cycle, and a window hit presents its
first beat at most 12 cycles after the handshake that section 5 names.

The lag's phase counter belongs to the core domain. A core reset clears it,
a fabric reset alone leaves it counting, and a configuration packet clears
it by ending the window, from the second cycle after the packet is applied
(specification, section 7.3). The reset rules of section 7 are unchanged,
including a transfer offered from the first cycle after either reset, and so
is the configuration barrier of section 2.2.
