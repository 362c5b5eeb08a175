===============================================
tarakihi-evb Pixel Readout Hub: Specification
===============================================

1 Design
========

The hub is one LFE5U-85F-8BG381 image. It receives sixteen 320 Mb/s 8b/10b
front-end links, builds one event per bunch crossing that has hits, and sends
the events in multi-event packets (MEPs) over four gigabit Ethernet ports to
four receiving hosts. The telescope has four sensor planes of 1024 columns by
512 rows. Each plane is read by four links, one per region of 256 columns, so
link ``k`` carries region ``k mod 4`` of plane ``k div 4``.

Every link is phase aligned, deserialized and 8b/10b decoded in ``clk_link``
and written into its link FIFO. From the FIFO on, the data path runs in
``clk_core`` (80 MHz). A tree decoder per link checks each fragment and
expands its hit map into the link's fragment buffer, which keeps the hits
until the event-ID aligner takes them. The aligner walks the event IDs in
order, decides when every link has delivered or passed an event, and hands
each plane's fragments of the event to a plane lane. The lane labels the
clusters of the whole plane in one forward pass over its four regions, so a
cluster that straddles a region boundary needs no separate union, and at the
same time streams the hits backward to the plane's tree encoder, which writes
the plane record. The packer builds each event record, writes it into the
event store and collects records into MEPs, each bound for one host. Each MAC sends the MEPs of its own
store bank against the credits that its host returns.

The purpose of MEPs, credits and throttle follows the LHCb Trigger and Online
Upgrade Technical Design Report, Section 3.4 (timing and fast control) and
Section 3.5 (event building). The bits of every format are defined here.

2 Front-End Link
================

2.1 Characters
--------------

A link carries 8b/10b characters at 32 Mchar/s. The characters below are
used. Any other control character is treated as a code error.

.. table:: Link control characters

   =========  =====  ==================================================
   Character  Byte   Use
   =========  =====  ==================================================
   K28.5      0xBC   comma, sent while the front-end queue is empty
   K27.7      0xFB   start of fragment (SOF)
   K29.7      0xFD   end of fragment (EOF)
   K30.7      0xFE   written by the link receiver for a code or
                     running-disparity error, never sent
   =========  =====  ==================================================

A front end sends its fragments back to back, so the SOF of the next fragment
directly follows the EOF of the previous one while its queue holds data. It
sends commas only when its queue is empty. A comma therefore tells the hub
that the front end had nothing more to send at that moment.

The link receiver writes every data character, SOF, EOF and error marker into
the link FIFO. Of each run of commas it writes only the first, so that the
FIFO records that the link went idle without filling up with idle characters.

2.2 Fragment
------------

A fragment is sent for every bunch crossing in which the region has at least
one hit. All multi-byte fields are sent most significant byte first.

.. table:: Fragment layout

   ========  ==========  ===============================================
   Position  Field       Content
   ========  ==========  ===============================================
   0         SOF         K27.7
   1         H0          event ID bits 15 to 8
   2         H1          event ID bits 7 to 0
   3         H2          epoch (bits 7 to 5), plane (4 to 3),
                         region (2 to 1), truncated (0)
   4         H3          header CRC-8 over H0 to H2
   5 ...     payload     tree code (Section 3), most significant bit
                         first, zero padded to a whole byte
   n-2       C0          CRC-16 bits 15 to 8
   n-1       C1          CRC-16 bits 7 to 0
   n         EOF         K29.7
   ========  ==========  ===============================================

The header CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial
value of 0x00, no reflection and no final XOR. The fragment CRC-16 uses the
polynomial 0x1021, an initial value of 0xFFFF, no reflection and no final XOR,
and covers H0 to H3 and the payload.

The epoch is a 3-bit count of the event-ID resets that the front end has
applied, kept in step with the hub's reset count (Section 8.1). It replaces a
one-time resynchronization flag, because a flag carried by one fragment is
lost together with that fragment. The event ID is the low 16 bits of the front
end's bunch-crossing count since its last event-ID reset.

A front end sends at most 1,024 hits in one fragment. When a region has more
hits in one crossing, the front end sends the first 1,024 in tree order and
sets the truncated bit. The largest payload is 2,048 bytes (a full binary
tree over the top ten levels with 1,023 two-bit codes, and seven two-bit
single-child codes on each of the 1,024 paths below, 16,382 bits), so the
largest fragment is 2,056 characters.

2.3 Fragment Checks
-------------------

The decoder drops a fragment and counts the cause when any of the following
holds. A dropped fragment never closes an event.

.. table:: Fragment drop causes

   ====  ==================  ====================================================
   Code  Cause               Condition
   ====  ==================  ====================================================
   1     header CRC          H3 does not match, or a control character other
                             than SOF, or EOF, among H0 to H3
   2     source              plane or region in H2 differ from the link's own
   3     epoch               epoch is neither the current nor the previous one
   4     window              extended event ID outside the acceptance window
   5     payload CRC         C0, C1 do not match, or fewer than two bytes follow
                             the header
   6     code error          an error marker or a control character inside the
                             fragment
   7     cut off             SOF inside a fragment, or a FIFO reset inside it
   8     tree length         tree ends before the last payload byte, does not end
                             in it, or the padding bits are not zero
   9     too many hits       more than 1,024 hits decoded
   ====  ==================  ====================================================

An error marker taken between fragments, or a header dropped with cause 1,
opens a loss on its link. Every event from the last header published before
the loss to the first published after it, for which the link offers no
fragment, carries the link in its dropped field, because such an event may
have lost a fragment on that link. The link is not idle while the loss is
open. A marker inside a fragment that stands for whole fragments lost after
it is not seen as such, because the link receiver writes the same K30.7
marker for a code error and for a character lost to a full FIFO.

When several causes hold, the first in this order is reported: header CRC,
source, epoch, window, code error, cut off, payload CRC, tree length, too
many hits. A code error or a cut voids the CRC check, so a lost byte reports
as a code error. The first three, and a window drop whose extension falls
before the start of its epoch, are decided before the header is published,
so such a fragment is never seen by the aligner and never closes an event.
Any other window drop is published and ends dropped without its payload, so
it closes the earlier events of its link and flags its own event. A
SOF or a FIFO reset among H0 to H3 cuts the fragment before publication. A
fragment that fails a later check is published and then reported as dropped,
so that its event carries the dropped-fragment flag with the link. A control
character inside a fragment is not data and is left out of the CRC, and a
comma there does not make the link idle (Section 8.5). A character lost to a
full link FIFO is replaced by an error marker, so its fragment is dropped
with cause 6, or with cause 1 when the marker falls among H0 to H3.

3 Tree Code
===========

3.1 Region Tree
---------------

A region has 256 columns and 512 rows. A hit address is 17 bits, the column
(8 bits) above the row (9 bits). The tree splits on the address bits from the
most significant down, so column bits come first and the leaves are visited
in column order and then row order. Level 0 is the root, level ``d`` splits on
address bit ``16 - d``, and the leaves are at level 17.

Each occupied node at levels 0 to 16 carries one code for its two children.

.. table:: Node codes

   ======  ========================================
   Code    Children present
   ======  ========================================
   0       lower child only (address bit 0)
   10      upper child only (address bit 1)
   11      both children
   ======  ========================================

The codes are written in depth-first order, a node before its lower subtree
and its lower subtree before its upper one. An empty tree is never sent. The
code set is complete, so every code string that decodes to a finished tree
re-encodes to exactly the same bits.

3.2 Plane Tree
--------------

The merged plane uses the same code on 19 address bits. The plane address is
the region (2 bits) above the 17-bit region address, so levels 0 and 1 of the
plane tree split on the region number and the subtree of region ``r`` below
level 2 is the region tree of that region. Hit order in a plane is tree order.

3.3 Decoder Rate
----------------

Because the code of every node is one or two bits and no code depends on the
tree state, the code boundaries in a payload follow from the bits alone. The
decoder resolves, from a five-bit window head, as many codes as fit, up to
four, stopping as soon as four or more bits are used. Every cycle therefore
consumes four or five bits until the end of the payload, which is above the
3.2 bits per cycle that a link delivers at full load (256 Mb/s at 80 MHz)
for any content.

4 Clusters
==========

A cluster is a set of hits in one plane joined through an edge or a corner
(8-connectivity) in plane coordinates, so a cluster may cross a region
boundary. The merged hit map alone fixes every cluster. Clusters are numbered
in tree order of their first hit, which is their hit with the lowest plane
address.

The cluster list of a plane gives, for every cluster in that order, the step
from the previous cluster's first hit and the cluster's hit count. Both are
counted in hits of the plane's tree order. The first cluster always starts at
hit 0, so its step is not written.

Both values are written with the order-0 exponential Golomb code ``EG(n)``,
which writes ``n + 1`` in binary preceded by one zero fewer than its number of
bits (``EG(0)`` is ``1``, ``EG(1)`` is ``010``, ``EG(3)`` is ``00100``).

.. table:: Cluster list entry

   =====  ===================================  ==============================
   Order  Field                                Code
   =====  ===================================  ==============================
   1      step, all clusters but the first     ``EG(zigzag(step - count of
                                               previous cluster))``
   2      hit count                            ``EG(count - 1)``
   =====  ===================================  ==============================

``zigzag(v)`` is ``2v`` for ``v >= 0`` and ``-2v - 1`` for ``v < 0``. When
clusters do not interleave in tree order, each step equals the previous
cluster's count and costs one bit. The list ends when the counts add up to the
plane's hit count. Its cost grows with the number of clusters only.

5 Event Record
==============

5.1 Layout
----------

An event record is written for every event ID that has at least one published
fragment, dropped or not. It is a whole number of 64-bit words, each sent most
significant byte first.

.. table:: Event record header word

   ======  ===========  =======================================================
   Bits    Field        Content
   ======  ===========  =======================================================
   63:50   length       record length in 64-bit words, this word included
   49      source       0 for beam, 1 for a calibration crossing
   48      truncated    a fragment of this event had its truncated bit set
   47:44   planes       plane mask, bit ``p`` set when plane ``p`` has hits
   43      incomplete   event closed incomplete
   42      link         a link was missing or untrained
   41      dropped      a fragment of this event was dropped, or may have been
                        lost (link word bits 31:16)
   40      store        an uncorrectable store error in this record
   39:0    event ID     extended event ID (Section 8.1)
   ======  ===========  =======================================================

When any of bits 48 and 43 to 41 is set, a second word follows with the links
concerned.

.. table:: Event record link word

   ======  ====================================================
   Bits    Content
   ======  ====================================================
   63:48   links that had not closed the event (incomplete)
   47:32   links missing or untrained when the event closed
   31:16   links whose fragment for this event was dropped, or
           that lost a header or characters between the
           fragments around this event
   15:0    links whose fragment had its truncated bit set
   ======  ====================================================

The plane records follow, in plane order, for the planes in the mask. Each is
the plane's tree code (Section 3.2) followed by its cluster list (Section 4),
zero padded to a whole byte. The plane records are packed byte after byte, and
the record is zero padded to a whole 64-bit word. A plane record has no
header. A host decodes the tree to learn the hit count and then reads cluster
entries until their counts add up to it.

The store bit is set by the transmit path when a word of the record had a
double-bit error in the store (Section 9.4). It concerns no link. The length
is counted in words because the largest event (sixteen fragments of 1,024
hits) needs up to 35,848 bytes (4,481 words), more than a 15-bit byte count
holds. Every record up to that size is delivered, in parts where it is
longer than a MEP (Section 6.2).

5.2 Source
----------

The source bit is taken from the timing commands. A calibration command at
crossing ``C`` makes the front ends inject pulses whose hits carry event ID
``C + D_cal`` (Section 10.1), so the record of crossing ``C + D_cal`` is
marked as calibration.

6 Multi-Event Packet
====================

6.1 Layout
----------

One UDP datagram carries one MEP: a three-word header and whole event
records, or the part of one record that continues from the previous MEP to the
same host.

.. table:: MEP header

   ====  ======  ================================================
   Word  Bits    Content
   ====  ======  ================================================
   0     63:56   version, 0x01
   0     55:48   source, the hub number register
   0     47:32   flags (table below)
   0     31:0    sequence number of this MEP for its host
   1     63:48   MEP length in bytes, header included
   1     47:32   number of records that start in this MEP
   1     31:16   host epoch of the last grant accepted before
                 the MEP is offered
   1     15:0    zero
   2     63:40   zero
   2     39:0    event ID of the first record that starts here
   ====  ======  ================================================

.. table:: MEP flags

   ===  ====================================================
   Bit  Meaning
   ===  ====================================================
   0    header only, no records (Section 7.3)
   1    at least one record has its store bit set
   2    closed at an event-ID resynchronization
   3    closed by age
   4    the last record continues in the next MEP
   5    the first bytes continue a record of the previous MEP
   ===  ====================================================

6.2 Size and Closing
--------------------

The default largest MEP is 8,000 bytes of UDP payload. A register selects
1,472 bytes instead. A MEP closes when the next record does not fit, when the
programmed age has passed since the write of its first record, or at an
event-ID resynchronization. A record that does not fit an empty MEP (more than
7,976 or 1,448 bytes) starts a new MEP and continues in the following MEPs of
the same host, with flags 4 and 5 marking the parts. Every part but the last
fills its MEP. Such a record keeps the host for the MEPs it needs and waits
for room in its bank. If the host is skipped for starvation (Section 7.3),
disabled or loses its PHY link before the last part is written, the rest of
the record is read and discarded and counted in ``LONG_DISCARDED``, the MEP
holding its last written part is closed as it stands, with flag 4 set, and the
host choice goes on. A written part is queued for its host only while the
host's MEP queue has room. A part that is written but not yet queued when the
host becomes unusable, and finds the queue full, is given up with the rest of
the record, even when the whole record is already written. Its words are
returned to the bank, whose write pointer goes back to the end of the last
part queued, and the record is counted once in ``LONG_DISCARDED``. No part
therefore waits for room that only an unusable host can free. The host drops
such an unfinished record when the next MEP does not continue it. A stopped host is recognized only through the
starvation time, so at its reset value the other hosts wait up to 100 ms. A
MEP holds either whole records or one part of such
a record. A MEP that carries only a continuing part has a record count of 0
and a first event ID of 0, and so has a header-only MEP.

7 Credits
=========

7.1 Grants
----------

Each host grants credit by sending the highest MEP sequence number that it can
accept. The hub sends MEP ``s`` to a host only when ``grant - s``, taken as a
32-bit signed number, is zero or more. A grant replaces the previous one only
when it is newer in serial-number order, so a lost, repeated or reordered
grant neither creates nor destroys credit, and a MEP lost on the wire leaks
none. A grant equal to or older than the current one is ignored. A grant more
than 64 ahead of the next sequence number is ignored and counted, because a
host cannot hold that many MEPs. After configuration the hub holds no grant
and no epoch for a host, and it accepts the first grant whatever its epoch
and without the serial-number test. Each host's next sequence number, grant
and epoch are kept through every domain reset, so a host never has to be
restarted after a reset of the hub. MEPs lost with the store contents in a
core reset keep their sequence numbers used, and the host gives them up as
missing. The 64-ahead limit applies to every grant,
the first one and those of a new epoch included. The epoch written into a
MEP header is that of the last grant accepted before the MEP is offered.

The credit message is laid out as below, every field most significant byte
first.

.. table:: Credit message, UDP payload to port 50001

   =====  =====  ===================================================
   Bytes  Field  Content
   =====  =====  ===================================================
   0-1    type   0x0001
   2-3    epoch  host epoch, incremented at every host restart
   4-7    grant  highest acceptable MEP sequence number
   =====  =====  ===================================================

7.2 Host Restart
----------------

A grant with a newer host epoch (``epoch - current`` in 1 to 32,767 as a
16-bit number) replaces the epoch and the grant without the serial-number
test, but is still subject to the 64-ahead limit. A grant with an older
epoch is ignored and counted. The hub learns the host's MAC address, IPv4
address and UDP port from the latest credit message that passes its port's
receive checks, whether or not its grant is accepted.

7.3 Starved Host
----------------

A host that has had no usable credit for the programmed starvation time is
reported and skipped by the host choice until a grant gives it credit again.
While skipped it is sent one header-only MEP per starvation time, while it is
enabled and its PHY link is up. A header-only MEP carries the sequence number of the next MEP
the host will get and does not use it, so that a restarted host learns where
to grant from. It carries epoch 0 before the first grant. Until its port has
accepted a grant since configuration, a header-only MEP goes to the Ethernet
and IPv4 broadcast addresses (``ff:ff:ff:ff:ff:ff``, ``255.255.255.255``) and
UDP port 50000. The time without usable credit is counted in microseconds
for each host, whether or not MEPs wait, and is compared with the current
starvation time at every microsecond tick, so a new value applies from the
tick after its write and a host is skipped between ``STARVE_TIME - 1`` and
``STARVE_TIME`` us after its credit ran out. A starvation time of
0 never skips a host, and a host without usable credit is then sent one
header-only MEP every 1,024 us.

7.4 Host Behaviour
------------------

The protocol is safe and live only with hosts that follow these rules, which
the credit model of the protocol models document checks:

* a host grants the sequence number of the last MEP it consumed or gave up
  plus its number of buffers, with its current epoch
* it sends that grant after every MEP it consumes or gives up and on every
  header-only MEP, so a lost grant is replaced by the next one
* it uses a header-only MEP only to find its place and ignores its epoch
* it drops MEPs of an older epoch and late copies, and may give up a missing
  MEP once a later one is buffered
* a restarted host grants nothing until it has seen a header-only MEP

8 Event Building
================

8.1 Event IDs
-------------

The hub counts bunch crossings in ``clk_bx``. At every event-ID reset command
the count restarts from zero and the reset count, an 8-bit number, is
incremented. The extended event ID is the reset count (bits 39 to 32) above
the low 32 bits of the crossing count. A fragment's 3-bit epoch is the low
three bits of the reset count under which its front end counted.

The reset count is zero after configuration and no domain reset changes it,
and the hub has no other way to set it. The front ends must therefore start
counting their epoch from zero together with the hub. Whenever the hub is
configured, or a front end is configured or restarted while the hub runs,
the hub must be configured and every front end restarted with epoch 0 before
the next event-ID reset. Otherwise the epochs can differ, and every
fragment of a front end out of step is then dropped with cause 3.

The crossing count wraps after 2^32 crossings (107 s) without a change of
the reset count, so extended event IDs would repeat within an epoch. The
timing system must send an event-ID reset at least once every 2^32
crossings.

8.2 Extension and Window
------------------------

When a header is parsed, its 16-bit event ID is extended with ``T - L`` as the
reference, where ``T`` is the hub's crossing count for the fragment's epoch
and ``L`` is the link's latency (Section 8.4). The extended ID is the largest
value not above ``T - L + M``, and never above ``T``, whose low 16 bits equal
the fragment's ID, with the margin ``M`` a register (default 16). The fragment
is accepted only when this value is at least ``T - L - W``, with ``W`` the
programmed completion window (default 4,096, at most 60,000). The programmed
maximum latency must be at least ``M``, and together with ``W`` at most
65,536, because the distance is taken on 16 bits. A fragment outside the
window is dropped with cause 4. Its header is published (Section 2.3), so it
closes the earlier events of its link and its own event, if still open,
flags the link as dropped.

8.3 Epochs
----------

The hub keeps two epoch contexts, current and previous. At an event-ID reset
the current one becomes the previous one, whose crossing count keeps running
on from where it stood, and a new current context starts at zero. Fragments of
the previous epoch are still accepted and built under their old IDs. The
aligner finishes the previous epoch when every link has published a header of
the current epoch or has gone idle, or when the previous epoch's events have
all reached ``T - L - W``. It then walks on from event 0 of the current epoch.
Event-ID resets must be at least the programmed maximum latency apart, so
that the fragments of an epoch arrive before the next reset but one and the
3-bit epoch cannot alias. A fragment of any other epoch is dropped with
cause 3. A published fragment
of the previous epoch that reaches the walk after it has finished that epoch
is counted as out of step, and not as late (Section 8.5).

8.4 Latency
-----------

``L`` is kept per link. It is loaded with the programmed maximum latency at
every event-ID reset and then lowered to ``T - ID + M`` whenever a header
arrives sooner than that, with the distance taken on 16 bits. The header that
lowers ``L`` is extended with the new value. An extension that falls before
the start of its epoch is refused as a window drop. Only an idle link (Section 8.5) uses ``L``, and an
idle front end sends its next fragment within that time of the crossing.

8.5 Closing an Event
--------------------

The aligner holds one event-ID pointer ``X`` that advances by at most one per
cycle. For each link it compares the link's next published header with
``X``. Link ``k`` has closed ``X`` when one of these holds:

* its next header is later than ``X``, or is of the current epoch while ``X``
  is of the previous one
* it is idle and ``T - L_k`` is at or past ``X``
* it is missing (disabled) or untrained, in which case the record flags
  it, so a disabled link is flagged in every record

A link is idle when its FIFO is empty, its decoder is outside a fragment and a
comma has followed its last EOF. Between back-to-back fragments the link is
not idle, because the next SOF follows the EOF without a comma. An event still
open when ``T - L - W`` passes it is closed incomplete, with the links that
had not closed it flagged. A fragment for an event that is already closed is
dropped and counted.

8.6 Timing Loss
---------------

When the timing clock stops, the supervisor switches ``clk_core`` to the local
PLL and holds the link domain in reset (Section 12.2). In the same cycle the
aligner marks every event up to the current crossing count as closed, and each
of those that is still open is closed incomplete with every link flagged that
had not closed it. Their records then leave at the normal rate. While the
loss lasts, the aligner sees every link's usable and idle state as it was
four cycles before the loss reached ``clk_core``, so these events still take
the fragments that were published before the link domain was reset. After the
timing clock returns and ``PLL_T`` has held lock for the programmed time,
``clk_core`` switches back, the links realign, and data is accepted again
from the next event-ID reset command on every link that has realigned. A
link that realigns after that event-ID reset loses the fragments its front
end sent before its first comma, so it is flagged missing in every earlier
event for which it delivers no fragment, until its first fragment is built
into an event. An event whose fragments all came over such links has no
record. For every link to take part from the first event of the new epoch,
the event-ID reset must come after the end of the link reset by more than
the longest busy period of a front end.

9 Store, Packer and Host Choice
===============================

9.1 Banks
---------

The event store holds four banks of 32 KB, one per host. Each bank is a ring
of whole MEPs, written by the packer and read by its MAC, and freed in
transmit order once sent. A MEP that its MAC took but had not reported sent
when a ``clk_eth`` reset came is sent again after the reset, in its order and
with its header unchanged, so a host drops a copy it already consumed.

9.2 Host Choice
---------------

A MEP's host is chosen when the MEP opens, by round robin over the hosts that
are enabled, whose PHY link is up, that are not skipped for starvation and
whose bank has room for a whole MEP. The round robin starts after the host of
the last MEP, which after a long record is the host of its last part. A MEP is
sent only against a credit.

The dispatcher reads a host's grant, next sequence number and epoch in its
first stage and writes the next sequence number in its third. The first stage
never chooses a host that has a MEP in the second or third stage. This
interlock limits a host to one MEP per three cycles, far above the rate of
its port. The grant path writes only the grant and epoch fields and the send
path writes only the sequence number, so a grant that arrives in the cycle of
a send is never lost. The dispatcher model of the protocol models document
shows a duplicate sequence number without the interlock and a lost grant with
a whole-word write-back.

9.3 Throttle
------------

Throttle is computed from the room of the usable banks only, that is banks
whose host is enabled, whose PHY link is up and which is not skipped. The
room of a bank is the space of the whole MEPs of the current largest size
(997 or 181 record words) that can still open in its free space. A MEP opens
only where its capacity rounded up to 64 words (1,024 or 192) is free. The
room summed over the banks is at most 40 cycles old (184 with 1,472-byte
MEPs). Throttle is raised when the room of the
usable banks falls below the in-flight reserve of 32 KB and released when it
reaches 48 KB or when every usable bank is empty. The retained contents of a
skipped bank do not count, so a working host keeps the hub running, and the
reserve is always kept in banks that can drain and in pieces in which a MEP
can open. With no usable bank the room is zero and throttle is raised.

9.4 Error Protection
--------------------

Every 64-bit store word carries an 8-bit extended Hamming code. A single-bit
error is corrected and counted. A double-bit error is counted and sets the
store bit of the record that contains the word and flag 1 of its MEP. The
transmit path reads a whole MEP into its transmit buffer before it starts the
frame, so that these bits can be set before the header leaves. A
double-bit error in the part of a record that continues from an earlier MEP
sets only flag 1 of its MEP, because the record's header has already been
sent, and one in a record header makes the rest of that MEP count as the
same record.

10 Timing Input and Front-End Commands
======================================

10.1 Timing Stream
------------------

``ttc_clk`` is the 40 MHz bunch-crossing clock. ``ttc_data`` is sampled on
both edges of it, so each crossing carries two bits, the rising-edge bit
first. The line idles at zero. A command is eight bits over four crossings:
a start bit of one, a 3-bit type and a 4-bit parameter, most significant bit
first. The crossing of a command is the crossing that carries its start bit.

.. table:: Timing commands

   ====  ==================  ===============================================
   Type  Command             Action in the hub
   ====  ==================  ===============================================
   0     none                no action
   1     event-ID reset      crossing count restarts (Section 8.1)
   2     calibration pulse   crossing ``C + D_cal`` is a calibration event
   3     front-end reset     relayed only
   4-7   reserved            relayed only, counted
   ====  ==================  ===============================================

``D_cal`` is a register (default 32 crossings). The hub's crossing count is
zero in the crossing after the one that carries the end of an event-ID reset
command. Every command is relayed on ``fe_cmd`` in the same format a fixed
number of crossings later, and the front ends apply it on receipt, so their
counts run behind the hub's and every header arrives with a positive
latency.

10.2 Throttle Output
--------------------

``throttle`` is a level in ``clk_bx``, one while throttle is raised.

11 Register Access and Ethernet
===============================

11.1 Addresses
--------------

Port ``n`` has the MAC address ``02:54:4B:00:00:0n`` and the IPv4 address
held in its register (default ``192.168.100.10 + n``). It answers ARP requests
for its own address and ignores every other ARP packet. Frames to other MAC
addresses, other EtherTypes, IPv4 packets with options or fragments, and
packets with a bad FCS or IPv4 header checksum are dropped and counted.

.. table:: UDP ports

   =====  =========  ===========================================
   Port   Direction  Use
   =====  =========  ===========================================
   50000  to host    MEPs, from this port to the addresses and
                     UDP port learned from the host's credit
                     messages (Section 7.2), or to the broadcast
                     addresses and port 50000 before the first
                     grant (Section 7.3)
   50001  to hub     credit messages (Section 7)
   50002  both       register access, port 0 only
   =====  =========  ===========================================

Outgoing IPv4 headers carry no options, TTL 64, the don't-fragment bit and an
identification kept per port, which steps by one at every IPv4 datagram that
the port sends. The UDP checksum is zero. MEPs of 8,000 bytes need jumbo
frames (8,046 bytes with FCS).

11.2 Register Protocol
----------------------

A request and its response are one UDP datagram each, on port 0 only, laid
out as below with every field most significant byte first.

.. table:: Register request and response

   =====  =========  ==================================================
   Bytes  Field      Content
   =====  =========  ==================================================
   0-1    type       0x0010 read, 0x0011 write, 0x0012 open;
                     the response sets bit 15
   2-3    sequence   request sequence number
   4-7    address    register byte address
   8-11   data       write data, or read data in the response
   12-13  status     response only: 0 done, 1 target domain in reset,
                     2 no such register, 3 time-out
   =====  =========  ==================================================

The hub keeps the sequence number and the response of the last request it
executed, and the session number of the last open. A request whose sequence
number equals the kept one is answered with the kept response and is not
executed again, so a retried write is applied once. A request whose sequence
number is the kept one plus one is executed. Any other request is dropped and
counted, because it is either an old copy still in the network or from a host
that lost its place.

An open request carries a session number in its data field. It is executed
when no open has been executed since reset or when its session number
differs from the kept one. It then sets the kept sequence number to its own
and keeps its session number, without touching any register. Any other open
follows the sequence rule above. Until the first open after reset, every
other request is dropped and counted. A control host uses a new session
number whenever it reopens after a restart or after giving up on a request,
and waits for the longest lifetime of a datagram in the network before it
does. A request answered with a nonzero status was not applied and is
repeated as a new request with the next sequence number. The host accepts a
response only when both its sequence number and its type match the request
it has outstanding. The replay model of the protocol models document shows a
write applied twice when every open is executed.

12 Clocks and Resets
====================

12.1 Clocks
-----------

The clocks are listed below. ``PLL_T`` locks to the timing clock. ``PLL_L``
and ``PLL_F`` lock to the 25 MHz local oscillator.

.. table:: Clock domains

   ==============  ==========  ===================================  ====================================
   Clock           Frequency   Source                               Used by
   ==============  ==========  ===================================  ====================================
   clk_bx          40 MHz      PLL_T                                timing decoder, command relay
   clk_link        160 MHz     PLL_T                                link front ends, front-end clocks
   clk_core        80 MHz      switch of PLL_T and PLL_F            link FIFO read side to event store
   clk_eth         125 MHz     PLL_L                                MAC transmit, UDP and register
                                                                    packets
   clk_eth_90      125 MHz     PLL_L, 90 degrees                    RGMII TXC output cells only
   clk_rx0 to 3    125 MHz     PHY RXC pins                         MAC receive front ends
   clk_ctrl        62.5 MHz    PLL_L                                register bus, supervisor, flash,
                                                                    I2C, MDIO
   ==============  ==========  ===================================  ====================================

In simulation the PLL models derive their outputs from their input. Each
locks after 400 (``PLL_T``) or 250 (``PLL_L``, ``PLL_F``) input periods
within 250 ps of nominal, and loses lock at the first period outside that
band or when an input edge is 1.5 periods late. The outputs follow the
measured input period and stop one period after the input stops.

12.2 Resets
-----------

Each domain has its own reset, asserted asynchronously and released
synchronously. Every reset follows power-up (1,024 oscillator cycles) and the
lock of the PLL that clocks its domain, and each can be requested alone
through the register bus. The table below gives what each reset clears and
what it keeps. Because a clk_ctrl reset returns every register to its reset
value, the control host writes its configuration again after one.

.. table:: Domain resets

   ============  ==============================================  ==============================================
   Reset         Clears                                          Keeps
   ============  ==============================================  ==============================================
   rst_bx_n      command decoder, relay line, throttle output    crossing count, reset count, epoch base and
                                                                 command counters
   rst_link_n    link receivers' character alignment and FIFO    the chosen input delay taps, and the FIFO
                 write sides                                     read sides, which flush the FIFOs when the
                                                                 reset ends
   rst_core_n    FIFO read sides, decoders, fragment buffers,    each host's next sequence number, grant,
                 aligner, lanes, encoders, packer, store          epoch and accepted-grant flag; the hub time
                 pointers, starvation counts and the clk_core     waits for the next event-ID reset
                 hub time
   rst_eth_n     transmit paths, UDP and register packet logic   MAC and IPv4 address registers (clk_ctrl),
                                                                 the learned host addresses, and the MEPs
                                                                 taken but not reported sent, which are sent
                                                                 again
   rst_ctrl_n    register bus, every register, MDIO, I2C,        the clock supervisor, the clock switch
                 flash                                           sequencer and ``phy_reset_n``, which follow
                                                                 only the power-up reset (and PHY_CONTROL)
   rst_rxN_n     receive front end of port N                     everything else; released only once the PHY
                                                                 clock runs
   ============  ==============================================  ==============================================

Each plane takes its own copy of ``rst_link_n`` from a two-stage reset
synchronizer placed with the plane. The copy asserts with ``rst_link_n``,
also while ``clk_link`` is stopped, releases two ``clk_link`` cycles after
it, and resets the plane's link receivers, shared decoder and loss window,
whose periods count from its release.

The eye-scan training runs in ``clk_core`` but is reset only by the first core
reset after configuration, so a later core reset, a link reset or a timing
loss keeps each link's chosen tap and the link realigns at the first comma
after the link reset instead of repeating a scan of several milliseconds. A
busy front end sends a comma only when its queue is empty, so at 80% load the
realignment can take tens of microseconds. The link reset is also held by the
supervisor during a timing loss. The core reset follows the lock of ``PLL_F``
and is never asserted by a timing loss. After configuration ``clk_core`` runs
on ``PLL_F``, ``TIMING_STATUS`` reads 7 while the timing clock runs, and the
link domain is held in reset until ``PLL_T`` has held lock for ``LOCK_HOLD``
(1.02 ms at its reset value). ``clk_core`` then switches to ``PLL_T``, without
a timing loss being counted. No port accepts a transfer while the logic behind
it is in reset, and a register request to a domain in reset is answered with
status 1.

One trainer serves the four links of a plane and scans them one after
another, so training after configuration takes about four times a single
scan (12.9 ms per plane with the default settings in the four-link
testbench of the link receiver area run record, Section 4.1). A link that is lost
or asked to retrain waits for a scan in progress on another link of its
plane, and a link whose scan fails goes to the back of the queue so that a
dead link never blocks the others. ``link_trained`` falls within a few
``clk_core`` cycles of the link reset or of lost character alignment, even
while ``clk_link`` is stopped, and rises at the next comma found at the kept
tap. A trained link is declared lost after ``LOSS_ERRORS`` faults within one
period of ``5 * LOSS_CHARS`` ``clk_link`` cycles.

12.3 Timing Loss Budget
-----------------------

The supervisor samples the timing clock through a toggle flop in
``clk_ctrl`` and declares a loss after seven samples without an edge. It
starts in the lost state after configuration (Section 12.2). The
steps and their bounds are listed below. The switch completes whether the
old clock stopped high, stopped low or slowed, and the worst case is about
650 ns against the 1 us that the board requires.

.. table:: Timing loss sequence

   ==================================================  ================
   Step                                                Bound
   ==================================================  ================
   last edge seen, seven quiet samples, state change   176 ns
   PLL_T gate closed, clock still running at 12.5 MHz  400 ns more
   or faster
   PLL_T gate closed, clock stopped (forced clear)     288 ns after its
                                                       last edge
   local gate open, ``timing_loss`` in ``clk_core``    about 90 ns
   ==================================================  ================

The switch assumes three device behaviours that are not proven: a LUT4 output
does not glitch when an input it does not depend on changes, the skew
between a gate register and the output LUT on one clock net is under 0.8 ns,
and a PLL that has lost its reference either stops or runs no faster than
about 1.5 times ``clk_ctrl``. nextpnr-ecp5 0.11.1 cannot route the DCSC
primitive, so the switch is built from DCCA gates and one kept LUT4.

12.4 Clock Crossings
--------------------

Every crossing is listed below with its synchronizer and the routed delay
it needs. nextpnr does not time paths between unrelated clocks, so each
bound is read from the routed delays of the full placement. The held-word
handshakes and the Gray-pointer FIFOs sample each domain reset in one
flip-flop of that domain before it decides a transfer, so a crossing sees a
reset one cycle after its domain does. Their handshake and pointer registers
have no reset and are cleared only by configuration. The transmit framer and
MEP reader of each port, and the port's ``clk_core`` grant and sent-report
logic, sample their domain reset in the same way.

.. table:: Clock crossings

   ==========================================  =================================  ==============================  ==================
   Crossing                                    From, to                           Synchronizer                    Routed bound
   ==========================================  =================================  ==============================  ==================
   link FIFO, 16 instances                     clk_link, clk_core                 Gray pointers, read-side reset  one clk_core period
   link status and training flags              clk_link, clk_core                 two-stage, short running        one clk_core period
                                                                                  counts
   plane copies of the link reset, 4           rst_link_n, clk_link               reset synchronizer              one clk_link period
   link reset seen by the trained flag         plane copy of rst_link_n,          three-stage                     one clk_core period
                                               clk_core
   MEP transmit buffer, 4 instances            clk_core, clk_eth                  Gray pointers                   one clk_eth period
   MEP sent reports, 4 instances               clk_eth, clk_core                  held-word handshake             one clk_core period
   credit grants, 4 instances                  clk_eth, clk_core                  held-word handshake             one clk_core period
   receive FIFO, 4 instances                   clk_rxN, clk_eth                   Gray pointers                   one clk_eth period
   register requests and responses             clk_eth, clk_ctrl                  held-word handshake             one clk_ctrl period
   register bus, 4 domains                     clk_ctrl, each domain              held-word handshake, reset      one destination
                                                                                  aware                           period
   crossing count                              clk_bx, clk_core                   32-bit Gray count               12.5 ns
   event-ID resets                             clk_bx, clk_core                   4-deep async FIFO               12.5 ns
   calibration marks                           clk_bx, clk_core                   16-deep async FIFO              12.5 ns
   throttle                                    clk_core, clk_bx                   two-stage                       25 ns
   timing clock toggle, PLL_T lock             ttc_clk, clk_ctrl                  two-stage                       16 ns
   clock switch gates and requests             clk_ctrl, gate clocks              two-stage, reset sync           12.5 ns
   domain resets                               condition, each domain             reset synchronizer              one period
   reset states                                each domain, clk_ctrl              two-stage                       16 ns
   bx counters                                 clk_bx, clk_ctrl                   32-bit Gray count               16 ns
   timing loss                                 clk_ctrl, clk_core                 two-stage                       12.5 ns
   calibration delay                           clk_ctrl, clk_bx                   two equal samples               25 ns
   ==========================================  =================================  ==============================  ==================

12.5 Flash Layout and Update Rule
---------------------------------

The configuration flash holds a golden image at address 0, an update region
and a boot pointer sector, laid out in the register map document, Section
3.4. The flash controller refuses every page program and sector erase in the
golden region in hardware, whatever the registers hold, so the golden image
is never overwritten. An update is written to the update region, read back
by the controller and compared with the CRC-32 that the host writes. Only
while that check has passed may the boot pointer sector be erased and
programmed, so an update that fails its check never becomes the boot image.
Any write to the update region or to the expected length or CRC withdraws
the check.

Every figure about the device's dual boot is assumed and must be confirmed
before an update is run on a board: that the device starts from the image
named by the boot pointer sector and falls back to the golden image when
that image fails or the sector is blank, that the flash has 64 KB sectors
and 256-byte pages, and that an LFE5U-85F bitstream fits in 4 MB.

13 Unit Interfaces
==================

The units exchange data through the ports below. Every transfer uses a valid
and ready pair and takes place in a cycle in which both are high. All ports
are in ``clk_core`` unless stated.

13.1 Link Receiver to Decoder
-----------------------------

.. table:: Link FIFO read port, one per link

   ============  ===  =====  ============================================
   Signal        Dir  Width  Meaning
   ============  ===  =====  ============================================
   char_valid    out  1      a character is at the FIFO head
   char_ready    in   1      pop the head
   char_k        out  1      control character
   char_data     out  8      character byte (0xFE with char_k for an
                             8b/10b or disparity error)
   link_trained  out  1      eye found by the scan, character aligned
                             and the link reset released
   flush         in   1      read-side reset request, level
   flush_done    out  1      pointers cleared and write side released
   ============  ===  =====  ============================================

13.2 Decoder to Fragment Buffer
-------------------------------

The decoder reports each fragment in order as a header, up to two hits per
cycle in tree order, and an end. A data output is defined only while its
valid is asserted. A fragment that is dropped before its header
is published produces nothing. One that is dropped later, a window drop
included, ends with ``end_dropped``.

.. table:: Decoder output, one per link

   ==============  ===  =====  ==============================================
   Signal          Dir  Width  Meaning
   ==============  ===  =====  ==============================================
   head_valid      out  1      a checked header is offered
   head_ready      in   1
   head_id         out  40     extended event ID
   head_previous   out  1      fragment of the previous epoch
   head_truncated  out  1      truncated bit of H2
   hit_valid       out  2      lanes holding a hit, lane 0 first in order
   hit_ready       in   1      both lanes taken
   hit_addr0/1     out  17     region hit address
   end_valid       out  1      fragment finished
   end_ready       in   1
   end_dropped     out  1      fragment failed a check after its header
   end_cause       out  4      drop cause code of Section 2.3
   lost            out  1      pulse, an error marker taken between
                               fragments or a header dropped with cause 1
   ==============  ===  =====  ==============================================

13.3 Fragment Buffer to Aligner and Plane Lane
----------------------------------------------

The fragment buffer keeps the hits of its link's fragments in arrival order
and offers the oldest fragment that the aligner has not yet claimed. The
aligner claims a fragment when its ID walk reaches it, and only once the
fragment is done. The plane lane reads the claimed fragments in claim order
through two read ports, forward for labelling and backward for the encoder,
and releases each after both ports have read it. Each port carries two hits
per beat and at least one hit per cycle on average when its ready is held
high. The buffer holds at least 1,024 hits, the largest fragment, and at
least 128 fragments, so that the differences in latency between links are
taken up in the buffer rather than in the link FIFO.

.. table:: Fragment offer and claim, one per link

   ==============  ===  =====  ==============================================
   Signal          Dir  Width  Meaning
   ==============  ===  =====  ==============================================
   next_valid      out  1      an unclaimed fragment header is published
   next_id         out  40     its extended event ID
   next_previous   out  1      of the previous epoch
   next_done       out  1      all its hits are in, or it was dropped
   next_dropped    out  1
   next_window     out  1      dropped by the window check (cause 4), so
                               counted only as a drop when claimed late
   next_hits       out  11     hit count
   next_truncated  out  1
   next_lost       out  1      a loss lies between the last fragment taken
                               and the next header published
   claim           in   1      pulse, the walk takes the published fragment
   link_idle       out  1      FIFO empty, no fragment in progress, a
                               comma seen after the last EOF and no loss
                               open
   ==============  ===  =====  ==============================================

A start pulse on a read port starts that port on the next claimed fragment
that it has not yet read, and the port streams that fragment once. The two
ports are independent, so the forward port can run ahead on the next event
while the backward port finishes the current one. Release frees the oldest
claimed fragment once both ports have finished it. A dropped fragment is
released without being read.

.. table:: Fragment read ports, one per link

   ===============  ===  =====  ===========================================
   Signal           Dir  Width  Meaning
   ===============  ===  =====  ===========================================
   forward_start    in   1      pulse, stream the next fragment in tree
                                order
   forward_valid    out  2      lanes holding a hit, lane 0 the earlier hit
   forward_ready    in   1      both lanes taken
   forward_addr0/1  out  17     region hit address
   read_start       in   1      pulse, stream the next fragment backward
   read_valid       out  2      lanes holding a hit, lane 0 the later hit
   read_ready       in   1      both lanes taken
   read_addr0/1     out  17     region hit address
   read_release     in   1      pulse, free the oldest claimed fragment
   ===============  ===  =====  ===========================================

Within a port, lane 1 holds a hit only when lane 0 does, and the last beat
of a fragment with an odd hit count holds one hit.

13.4 Plane Lane to Tree Encoder
-------------------------------

For every event that has hits in the plane, the lane sends a start word, the
plane's hits region by region in increasing region order and, inside each
region, in decreasing tree order, then the plane's cluster list entries in
order, then an end. The cluster entries come from the lane's own labelling
of the forward stream, in which the plane's hits arrive in tree order across
all four regions.

.. table:: Plane lane, one per plane

   ===============  ===  =====  ==============================================
   Signal           Dir  Width  Meaning
   ===============  ===  =====  ==============================================
   lane_valid       out  1
   lane_ready       in   1
   lane_kind        out  2      0 start, 1 hits, 2 cluster entry, 3 end
   lane_regions     out  4      start: regions present
   lane_count       out  2      hits: number of hits in this beat, 1 or 2
   lane_addr0/1     out  19     hits: plane address, lane 0 the later hit
   lane_region_end  out  1      hits: last beat of a region
   lane_step        out  13     cluster entry: step in hits (0 for the first)
   lane_size        out  13     cluster entry: hit count
   ===============  ===  =====  ==============================================

13.5 Tree Encoder to Packer
---------------------------

.. table:: Plane record output, one per plane

   ==============  ===  =====  ==============================================
   Signal          Dir  Width  Meaning
   ==============  ===  =====  ==============================================
   rec_valid       out  1
   rec_ready       in   1
   rec_data        out  64     plane record bytes, first byte in bits 63:56
   rec_bytes       out  4      valid bytes in this word, 1 to 8
   rec_last        out  1      last word of the plane record
   ==============  ===  =====  ==============================================

The packer takes each plane's record words into a queue of its own of 512
words, whose ``rec_ready`` depends only on the queue's count. The record
stage reads the queues in event order and, inside an event, in plane order,
one word per cycle. An encoder can therefore write the records of later
events while the stage takes another plane, and the four encoders work side
by side. The MEP builder issues one store word per cycle, so a one-hit
event (a header word and one record word) takes two cycles, which allows 40
million events a second at 80 MHz.

13.6 Aligner to Packer
----------------------

.. table:: Event descriptor, one per event record

   ================  ===  =====  ============================================
   Signal            Dir  Width  Meaning
   ================  ===  =====  ============================================
   event_valid       out  1
   event_ready       in   1
   event_id          out  40
   event_source      out  1
   event_planes      out  4      planes with hits, whose records will follow
   event_incomplete  out  16     links that had not closed the event
   event_missing     out  16     links missing or untrained
   event_dropped     out  16     links whose fragment was dropped
   event_truncated   out  16     links whose fragment had its truncated bit
                                 set, dropped or not
   event_resync      out  1      first event after an epoch change
   ================  ===  =====  ============================================

13.7 Packer to Store and Store to MAC
-------------------------------------

.. table:: Store write port

   ============  ===  =====  ==============================================
   Signal        Dir  Width  Meaning
   ============  ===  =====  ==============================================
   write_valid   in   1      one word per cycle, no back pressure
   write_bank    in   2
   write_addr    in   12     word address in the bank
   write_data    in   64
   ============  ===  =====  ==============================================

.. table:: Store read port, one per bank

   ============  ===  =====  ==============================================
   Signal        Dir  Width  Meaning
   ============  ===  =====  ==============================================
   read_enable   in   1
   read_addr     in   12
   read_data     out  64     corrected word, three cycles after the address
   read_single   out  1      a single-bit error was corrected
   read_double   out  1      uncorrectable word
   ============  ===  =====  ==============================================

The packer keeps each bank's write and free pointers. The MAC's transmit path
reports each MEP it took with one ``sent_valid`` after the frame's FCS,
header-only MEPs included, and sends in the order offered, so the length of
each sent MEP is replayed from a queue of the offered lengths and the packer
then frees it. The transmit buffer and the commit state of each MAC are
written in ``clk_core`` and are not cleared by ``rst_eth_n``, so the MEPs taken
but not yet reported sent survive a ``clk_eth`` reset and are sent again after
it (Section 9.1). A frame on the wire when the reset comes is finished and
reported. A commit for a MEP already sent is acknowledged without a frame.
The packer offers each ready MEP to its MAC with ``mep_valid``, ``mep_addr``
and ``mep_words`` once it is closed and credited, and the MAC sends MEPs in
the order offered.

14 Reference Traffic
====================

14.1 Reference Profile
----------------------

Every budget is shown on the traffic defined here and produced by the
reference model's generator from a fixed seed. In each bunch crossing the
number of tracks is Poisson distributed with mean ``mu``, the occupancy knob.
A track has a straight path through the four planes. Its column in plane 0
is uniform over the 1,024 columns and its row uniform over the 512 rows, and
it moves by a slope drawn uniformly from -2 to +2 pixels per plane in each
direction. One track in ten is placed so that its cluster in every plane
starts within one column of a region boundary, spread evenly over the three
boundaries of a plane, so every boundary carries straddling clusters.

A track makes one cluster in each plane that it crosses inside the sensor.
Cluster sizes follow the table below. A cluster of size ``s`` grows from the
track's pixel by adding, ``s - 1`` times, a pixel drawn uniformly from the
free 8-neighbours of the pixels already in it.

.. table:: Cluster size distribution

   ====  ===========
   Size  Probability
   ====  ===========
   1     0.25
   2     0.25
   3     0.15
   4     0.12
   5     0.08
   6     0.06
   7     0.04
   8     0.03
   9     0.02
   ====  ===========

Each plane also has noise hits, each pixel firing with probability
``2e-7`` per crossing (about 0.1 noise hits per plane per crossing).

The link load is the share of a link's character slots that carry fragment
characters, 32 M slots per second. ``mu`` is set for a target load by the
model, which measures the mean fragment length on the profile.

14.2 Stress Profiles
--------------------

The high-multiplicity profile sends, in one crossing in 20, a burst of 17
tracks whose clusters are 3 by 3 pixels, and nothing else. The dense profile
sends, in one crossing in 16, ten 3 by 3 clusters in every plane. The
decoder's worst-case patterns are the trees with the most one-bit codes per
bit (a single hit at address 0, seventeen one-bit codes), two-bit codes only
(a full block), alternating one- and two-bit codes, and a random search over
small trees.

15 Rates and Budgets
====================

The rates below follow from the link rate and the formats. Derived figures
give their arithmetic, and measured ones name the reference model run that
gave them (``make model-budgets``, seed 1, 200,000 crossings unless stated,
recorded in the budget run record under ``runs/model``).

.. table:: Rates and budgets

   ===========================================  =================  ============================================
   Quantity                                     Value              Source
   ===========================================  =================  ============================================
   link payload rate                            256 Mb/s           320 Mb/s, 8b/10b
   link character slots                         32 M/s, 0.8 per    256 Mb/s over 8 bits, 40 MHz crossings
                                                crossing
   decoder input at full load                   3.2 bits/cycle     256 Mb/s at 80 MHz
   decoder rate, any content                    at least 4 bits/   Section 3.3
                                                cycle
   decoder rate, worst tree under the rule      3.40 bits/cycle    model, constructed trees and 200,000
                                                                   random trees
   occupancy for 80% and 100% load              mu 0.0928,         model, bisection
                                                0.1393
   mean fragment at 80% load                    12.96 characters   model
   output to input bytes, 80% / 100% load       0.871 / 0.820      model, budget at most 1.05
   output to input bytes, stress profiles       0.929 / 0.844      model, high multiplicity and dense
   busiest plane, hits per cycle, 80% / 100%    0.200 / 0.271      model, lanes carry 2
   store peak, 5 ms at 80% then 1 ms full       36.2 KB            model, 8,000-byte MEPs, high mark 96 KB
   store peak, same, 1,472-byte MEPs            8.2 KB             model
   load at which four ports run full            124% / 116%        model, 8,000 / 1,472-byte MEPs
   longest event build at full load             77.8 us            model, window 102.4 us
   store write rate                             5.12 Gb/s          one 64-bit word per 80 MHz cycle
   store high mark                              96 KB at most      128 KB less the 32 KB in-flight reserve,
                                                                   counted in whole MEPs (4 of 8,000 bytes
                                                                   or 22 of 1,472), so throttle can rise
                                                                   earlier; released at 48 KB (7 or 34
                                                                   MEPs) or empty banks (Section 9.3)
   ===========================================  =================  ============================================

Every budget is met on the reference traffic. The 1,472-byte option carries
the traffic up to 116% link load, so it supports full load.
