Chondrite-OSI interface
=======================

This document lists what is seen at the ports and registers of
``chondrite_osi`` and of its slice partition ``osi_slice``. Behaviour behind
them is in the specification (doc/spec.rst).

Top ports
---------

Slice *k* owns bits ``k*W`` to ``k*W+W-1`` of each packed vector, where *W*
is the width of the slice's port.

==============  =====  ====  ========  ==========================================
port            dir    W     clock     meaning
==============  =====  ====  ========  ==========================================
core_clk        in     1               core clock, 941 ps
core_rst_n      in     1     async     core reset, active low
reg_clk         in     1               register port clock, 8 ns
reg_rst_n       in     1     async     register port reset, active low
in_valid        in     1     core_clk  beat valid
in_sof          in     1     core_clk  first beat of a frame
in_chan         in     6     core_clk  channel
in_just         in     2     core_clk  justification code, read on SOF beats
in_data         in     256   core_clk  beat, lane 0 in bits [7:0]
out_valid       out    1     core_clk  beat valid, ten cycles after ingress
out_sof         out    1     core_clk  first beat of a frame
out_chan        out    6     core_clk  channel
out_data        out    256   core_clk  beat with overhead and tag bytes
iv_valid        out    1     core_clk  counter block valid
iv_chan         out    6     core_clk  channel of the counter block
iv_assoc        out    1     core_clk  association number for the engine's key
iv_data         out    128   core_clk  ``{nonce, counter[47:0], 16'h0000}``
iv_ready        in     1     core_clk  engine takes the counter block
tag_valid       in     1     core_clk  tag valid
tag_chan        in     6     core_clk  channel of the tag
tag_data        in     128   core_clk  tag, byte 0 in bits [127:120]
tag_ready       out    1     core_clk  slice takes the tag
reg_req         in     1     reg_clk   request level (four-phase)
reg_write       in     1     reg_clk   1 for a write
reg_addr        in     16    reg_clk   byte address, word aligned
reg_wdata       in     32    reg_clk   write data
reg_ack         out    1     reg_clk   acknowledge level
reg_rdata       out    32    reg_clk   read data, valid while ``reg_ack`` is high
scan_en         in     1               shift enable
test_mode       in     1               test mode
scan_in         in     40    shift     chains 0 to 31 in the slices (4 each),
                                       32 to 39 in the top
scan_out        out    40    shift     chain outputs
==============  =====  ====  ========  ==========================================

A transfer on the IV and tag ports happens in a cycle in which valid and
ready are both high. The valid side holds its fields until then. ``tag_ready``
and ``iv_valid`` are low during a core reset. Outside a core reset
``tag_ready`` is never low in two cycles in a row, so an offered tag waits at
most one cycle. While tags are offered back to back, the top takes one every
two cycles, the rate at which the slice writes them, after a first run of up
to three in consecutive cycles while its two-entry tag register slice fills.

The register port is a four-phase handshake: ``reg_req`` rises with the fields
stable, ``reg_ack`` rises when the access is done, ``reg_req`` falls and then
``reg_ack`` falls. The master keeps the fields stable while ``reg_req`` is
high, and starts the next request only after ``reg_ack`` has fallen.

Slice ports
-----------

The slice has the data ports above at one slice's width (``in_*``, ``out_*``,
``iv_*``, ``tag_*``), ``core_clk``, ``core_rst_n`` (synchronous to
``core_clk``), ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``,
and these west-edge ports from the top:

==============  =====  ====  ==================================================
port            dir    W     meaning
==============  =====  ====  ==================================================
cfg_req         in     1     one-cycle request pulse
cfg_write       in     1     1 for a write
cfg_addr        in     12    slice register byte address
cfg_wdata       in     32    write data
cfg_ack         out    1     one-cycle acknowledge pulse, one per request
cfg_rdata       out    32    read data, valid with ``cfg_ack``
mf_frames       in     2     frames per multiframe code (``MF_CONFIG``)
ks_valid        in     1     a key switchover is pending for this slice
ks_chan         in     6     its channel
ks_assoc        in     1     its association number
ks_nonce        in     64    its nonce
ks_done         out    1     one-cycle pulse: the pending switchover was applied
==============  =====  ====  ==================================================

The slice registers ``core_rst_n`` before its units use it. Its outputs are
therefore low from the second edge at which ``core_rst_n`` is sampled low.
The inputs at the first edge at which it is sampled high are still ignored,
and the first taken are those at the second edge. ``tag_ready`` rises at
that second edge, so the first tag taken is the one offered at the third.
Outside a reset ``tag_ready`` is low only in the cycle after each cycle in
which a tag is taken.

With an empty IV queue, ``iv_valid`` rises at the third edge after the edge
that takes the multiframe's first beat at the slice's pins.

The top sends a new ``cfg_req`` only after the ``cfg_ack`` of the previous
one. A register write takes effect at the edge at which its ``cfg_ack``
rises. ``ks_*`` hold while ``ks_valid`` is high, and ``ks_valid`` falls in the
cycle after ``ks_done`` and stays low for at least two cycles. A request that
replaces a pending one drops ``ks_valid`` for one cycle and raises it with the
new fields. The slice applies a switchover once for each rise of
``ks_valid``.

Register map
------------

Addresses are byte addresses of 32-bit registers. ``reg_addr[15:12]`` selects
the top (0) or slice *k* (*k* + 1); 9 to 15 are unused. A write to a read-only
or unused address is acknowledged and ignored, and a read of an unused address
returns 0. Fields not listed read 0.

Top registers
~~~~~~~~~~~~~

==============  ===========  ====  ==============================================
address         name         type  fields
==============  ===========  ====  ==============================================
0x0000          TOP_ID       RO    [7:0] slices (8), [23:16] channels per slice
                                   (64)
0x0004          MF_CONFIG    RW    [1:0] frames per multiframe: 0 = 4, 1 = 8,
                                   2 = 16, 3 = 16; reset 0
0x0100+0x10k    KS_NONCE_LO  RW    nonce[31:0] of slice *k*'s switchover
0x0104+0x10k    KS_NONCE_HI  RW    nonce[63:32]
0x0108+0x10k    KS_CONTROL   RW    write: [5:0] channel, [8] association number,
                                   [16] request, [17] cancel. Read: [5:0]
                                   channel, [8] association, [16] pending, [18]
                                   applied
==============  ===========  ====  ==============================================

A write of ``KS_CONTROL`` with [16] set makes the switchover pending with its
channel, association number and the current nonce registers, and clears
applied. The request is taken only if a nonce register has been written since
the last application or the last core reset; otherwise it is ignored, so that
no nonce is applied twice. Software therefore writes a nonce before every
request, also when several channels of a slice are switched in turn. A request
dropped so leaves the channel and association fields unchanged. With [17]
set (and [16] clear) it cancels a pending switchover. The
channel and association fields are written only with [16] set. While a
switchover is pending, writes to ``KS_NONCE_LO`` and ``KS_NONCE_HI`` are
ignored. Applied is set when the slice applies the switchover. A cancel or a
new request that reaches the controller within two core cycles of an
application at the slice is too late to stop it: the switchover is applied and
applied reads 1. A new request that meets an application stays pending only if
its nonce registers were written after the application began; otherwise it is
ignored, and ``KS_CONTROL`` reads pending 0, applied 1. The top's registers are reset by ``core_rst_n``, except the nonce
registers, which hold data and are not reset.

Slice registers (base ``0x1000*(k+1)``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===============  =====  ======================================
offset           name             type   fields
===============  ===============  =====  ======================================
0x000            CAPABILITY       RO     [5:0] insertion lanes *N*,
                                         [22:16] channels (64)
0x004            LANE_OVERFLOW    RC     [15:0] beats with more than *N* bytes
0x008            TAG_MISSING      RC     [15:0] swaps without a tag
0x00C            TAG_LATE         RC     [15:0] stale tags dropped, and
                                         tags lost to a swap or disable
                                         during their write
0x010            TAG_DUPLICATE    RC     [15:0] tags dropped at a full buffer
                                         or with no IV owed
0x014            IV_DROPPED       RC     [15:0] IVs dropped at a full queue
0x018            JUST_RESERVED    RC     [15:0] SOF beats with code 3
0x040+0x10p+4b   OH_MASK          RW     profile *p*, nominal positions
                                         32b to 32b+31 (bit 0 = 32b)
0x080+0x10p+4b   TAG_MASK         RW     the same for the tag mask
0x0C0+4p         AN_BYTE          RW     [4:0] template byte index, [7] enable
0x100+4w         TEMPLATE_STAGE   RW     template bytes 4w to 4w+3, byte 4w in
                                         [7:0]
0x120            TEMPLATE_COMMIT  WO     [5:0] channel, acknowledged once the
                                         row is written. Reads 0.
0x400+4c         CHANNEL          RW/RO  RW: [0] enable, [2:1] profile.
                                         RO: [8] running, [9] keyed,
                                         [10] exhausted, [11] placing buffer,
                                         [12] tag arrived, [13] association
0x800+8c         COUNTER_LO       RO     counter[31:0] of channel *c*
0x804+8c         COUNTER_HI       RO     [15:0] counter[47:32], [19:16] frame
===============  ===============  =====  ======================================

RC counters stop at 65,535 and clear on any write. Masks, ``AN_BYTE`` and the
staging register are not reset. ``CHANNEL``, the counters and the flags are
reset to 0. A counter read of a channel that has never run returns whatever
the memory holds.

Requests that meet
------------------

=========================================  ====================================
requests                                   outcome
=========================================  ====================================
template commit and an overhead beat read  the beat reads; the commit waits for
of the template in one cycle               a cycle with no template read
template commit for a channel inside its   the commit waits until that channel
overhead beats                             has no overhead beat left in the
                                           frame
tag of channel *c* finishing in the cycle  the swap wins: the buffer becomes
of *c*'s swap                              placing without a tag (0x00 bytes),
                                           and the tag counts late and missing
two tags for one arriving buffer           the first is kept, the second dropped
switchover request at *c*'s multiframe     the application uses the request
start                                      at the slice's pins in that cycle; a
                                           cancel that has not reached the
                                           pins by then is too late, and
                                           ``KS_CONTROL`` shows applied
switchover request for a disabled channel  applied at once, within four core
                                           cycles of the register write
enable written while the channel's beats   the channel starts at its next SOF
are in flight                              that reaches S2 after the write
disable written while the channel's beats  beats in S3 and later keep their
are in flight                              insertion, later beats pass unchanged
profile written mid-frame                  takes effect at the next SOF of the
                                           channel
counter read while channel *c* runs        the read takes the state memory's
                                           read port in a cycle with no
                                           overhead beat;
                                           it shows every beat that entered the
                                           slice three or more cycles earlier,
                                           and the order with the last two is
                                           free
register transfer during a core reset      either done before the reset takes
                                           hold (and then cleared by it) or
                                           carried out after the reset; the
                                           order is free, and the transfer is
                                           acknowledged once
register-port reset during a transfer      the access takes effect whole or not
                                           at all; the master must read back
counter clear written as the counter       the clear wins
counts
=========================================  ====================================

A counter read, like a template commit, waits without bound under an
unbroken stream of overhead beats.
