gfprx interface
===============

gfprx has four lane inputs on the west edge, the burst output on the east
edge, and the register ring, clocks, reset and scan on the south edge. This
note gives everything that can be seen at those ports and through the
registers. The internal structure is in the gfprx specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - lane0_clk to lane3_clk
     - in
     - 1
     -
     - forwarded lane clocks, 875 MHz
   * - laneN_data
     - in
     - 32
     - laneN_clk
     - bytes 4N to 4N+3 of a word, byte 4N in bits 31:24
   * - laneN_valid
     - in
     - 1
     - laneN_clk
     - the lane carries a word in this cycle
   * - laneN_marker
     - in
     - 1
     - laneN_clk
     - with valid, the word starts an ODUC frame
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0625 GHz, or 1.2 GHz in the speed grade of release
       2.0
   * - rst_n
     - in
     - 1
     - core_clk
     - reset, active low
   * - out_valid
     - out
     - 1
     - core_clk
     - a burst word is offered
   * - out_ready
     - in
     - 1
     - core_clk
     - the word is taken in this cycle if out_valid is high
   * - out_data
     - out
     - 128
     - core_clk
     - burst word, byte 0 in bits 127:120
   * - out_channel
     - out
     - 5
     - core_clk
     - channel (tributary number) of the burst
   * - out_sop
     - out
     - 1
     - core_clk
     - first word of a packet
   * - out_eop
     - out
     - 1
     - core_clk
     - last word of a packet
   * - out_error
     - out
     - 1
     - core_clk
     - with out_eop, the packet is damaged or cut
   * - out_bytes
     - out
     - 9
     - core_clk
     - bytes in the burst, 1 to 256, on every word of it
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 250 MHz
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - ring_clk
     - ring bytes to the next node
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 13
     -
     - scan chain inputs
   * - scan_out
     - out
     - 13
     -
     - scan chain outputs, no data in functional use

Lane inputs
-----------

Each lane is sampled on the rising edge of its own clock. A word is taken
when laneN_valid is high. The marker is set on all four lanes with the word
that starts an ODUC frame. The four lanes may be skewed against each other by
up to two lane cycles, with clock phases up to 2.3 ns apart. The block never
holds the lanes back. While a lane's domain is in reset its inputs are
ignored. After a one-word slip of one lane, or a single stray marker, the
lanes are aligned again (STATUS bit 0) within three ODUC frames.

A word is the ODUC stream's next 16 bytes. A frame is 956 words (4 rows of
239), word 0 of each row is overhead, and byte 15 of the row 4 overhead word
is the OMFI. The gfprx specification gives the multiframe, calendar, GMP,
ODUflex and GFP-F rules that decide which client bytes are delivered.

Burst output
------------

The output carries bursts. A burst is one page of one channel: 1 to 16 words
holding 1 to 256 bytes of one packet, in order. A word is transferred in
each cycle in which out_valid and out_ready are both high. out_valid stays
high, with the word unchanged, until the word is taken. out_ready may change
at any time.

* out_data carries 16 bytes, byte 0 in bits 127:120. The last word of a
  burst carries (out_bytes - 1) mod 16 + 1 bytes from bit 127 down, and the
  rest of it is zero.
* out_channel and out_bytes are the same on every word of a burst.
* out_sop is high on the first word of a packet's first burst, and out_eop on
  the last word of its last burst. out_error is high only with out_eop, and
  marks a packet that was cut.
* Bursts of one channel come in packet order, and a packet's bursts come in
  byte order. Bursts of other channels may come between them.
* The words of a burst are consecutive transfers.
* Channels with a queued page are served round robin, one burst each.

The output carries one word per core_clk cycle. Loads that need more, such
as back-to-back 17 or 18-byte client frames on one tributary at the full
lane rate at 1.0625 GHz (about 1.05 and 1.01 words per cycle), run out of
pages, and the packets that meet no free page are cut. Back-to-back frames
of any other single size fit, and at 1.2 GHz these two need 0.93 and 0.90
words per cycle.

A packet is cut, and ends with out_eop and out_error, when its tributary is
aborted (see the specification) or when no free page is left for it. A packet
can be cut from its first client byte on, so an abort while no packet is open,
or while a frame's headers are still arriving, cuts nothing. A cut packet
carries exactly the whole 16-byte words of it that were written before the
cut, and the burst of its last page has 16 bytes for every word written to
that page (256 for a full page). After an abort, that is 16 x floor(n / 16)
bytes of the n client bytes received. After a page shortage the word that
found no page is lost with the rest of the packet. A packet cut before its
first word was written is not delivered at all. Both are counted once as
packets cut, and a packet cut for lack of a page is not counted again when its
tributary is aborted.

Register ring
-------------

The ring is 8 bits wide on ring_clk. A packet is 8 bytes on 8 consecutive
cycles with ring_in_valid high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - command: bit 0 write (1) or read (0), bit 7 done
   * - 2, 3
     - register address, high byte first
   * - 4 to 7
     - data, bits 31:24 first

A packet with command bit 7 set (a reply) passes unchanged, whatever its hop
count. Of the others, a node forwards a packet that arrives with a nonzero hop
count, with the count decreased by one and two ring_clk cycles from its input
pins to its output pins, and claims a packet that arrives with hop count 0.
The master therefore reaches the k-th copy on the ring with hop count k. A
claimed packet does not leave at once: after the register access the node
sends it on with hop count FF, command bit 7 set and bits 6:0 as received, and
for a read the register's value in bytes 4 to 7 (for a write, the data as
written). The ring master has one packet in flight and sends the next only
when the last has come back. Valid is low for at least one cycle between
packets, and a packet that arrives while the node holds a claimed one is
dropped, whatever its hop count and command (this only follows a master
time-out). While the ring domain is in
reset ring_out_valid is low and the inputs are ignored. After reset the node
neither takes nor forwards a packet until ring_in_valid has been low for one
cycle (during the reset or after it), so the tail of a packet cut by the reset
is ignored. A
packet claimed when rst_n falls is lost.

Registers
---------

Registers are 32 bits, addressed by register number. Writes to read-only or
unmapped registers are ignored, and unmapped registers read 0. Bits that the
table does not name read 0. Within the
ranges of the table, slots 20 to 31 of CAL_STANDBY and CAL_ACTIVE (0054 to
005F, 0074 to 007F), TRIB_STATUS of t from N_TRIB up, and COUNT_LO and
COUNT_HI of c from N_TRIB up or of k = 6 and 7 are unmapped. A read of an
unmapped COUNT_LO leaves the latched high half as it was. DISCARDS and
CHANNEL_ENABLE belong to release 1.1, and release 1.0 treats 000D and 0021
as unmapped. The revision in CONFIG and bit 21 of STATUS came with release
1.5, and earlier releases read both as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0000
     - ID
     - RO
     - 4750_5258
   * - 0001
     - CONFIG
     - RO
     - bits 4:0 N_TRIB, bits 11:8 revision (2 from release 2.0, 1 in
       release 1.5, 0 before)
   * - 0002
     - SCRATCH
     - RW
     - any value, 0 after reset
   * - 0003
     - STATUS
     - RO, bit 21 W1C
     - bit 0 deskew aligned, bit 1 ODUC frame in sync, bit 2 multiframe
       locked, bits 12:8 bits 4:0 of the last frame's OMFI byte (0 after
       reset), bits 19:16 lane N out of reset (as seen by the core), bit 20
       calendar commit pending, bit 21 alignment lost (see Alignment
       lost), 0 after reset
   * - 0008
     - MARKER_ERRORS
     - RO
     - re-hunts by marker mismatch
   * - 0009
     - OVERFLOWS
     - RO
     - re-hunts by lane FIFO overflow
   * - 000A
     - LANE_RESETS
     - RO
     - re-hunts by a lane going into reset
   * - 000B
     - FRAME_LOSSES
     - RO
     - ODUC frame losses
   * - 000C
     - MULTIFRAME_LOSSES
     - RO
     - multiframe losses
   * - 000D
     - DISCARDS
     - RO
     - release 1.1: packets discarded by a disabled channel, all channels
       together (see Channel enable)
   * - 0010 to 001F
     - OH
     - RO
     - OH words of the last whole frame: 0010 + 4r + i holds bytes 4i to
       4i+3 of row r+1's OH word, byte 4i in bits 31:24. All read 0 after
       reset until the first row 4 OH word is taken.
   * - 0020
     - COMMIT
     - RW
     - write with bit 0 set to commit the standby calendar, reads 1 while
       pending. Writing 0 has no effect.
   * - 0021
     - CHANNEL_ENABLE
     - RW
     - release 1.1: bit t enables channel t (t below N_TRIB), all ones after
       reset. Bits from N_TRIB up read 0 and ignore writes.
   * - 0040 + s
     - CAL_STANDBY[s]
     - RW
     - slot s (0 to 19): bits 4:0 tributary, bit 8 enable. A tributary of
       N_TRIB or more is stored as written, with the enable clear. 0 after
       reset.
   * - 0060 + s
     - CAL_ACTIVE[s]
     - RO
     - active entry of slot s, same layout, 0 after reset
   * - 0080 + t
     - TRIB_STATUS[t]
     - RO
     - tributary t below N_TRIB: bit 0 framer in frame, bits 5:4 delineation
       state (0 HUNT, 1 PRESYNC, 2 SYNC), bits 30:16 active Cm
   * - 1000 + 16c + 2k
     - COUNT_LO[c][k]
     - RO
     - bits 31:0 of counter k of channel c (c below N_TRIB), and latches
       bits 63:32. 0 after reset.
   * - 1000 + 16c + 2k + 1
     - COUNT_HI[c][k]
     - RO
     - bits 63:32 latched by the last COUNT_LO read of any counter, 0 after
       reset until the first COUNT_LO read

The global counters (0008 to 000D) are 32 bits and wrap. A re-hunt is counted
once, by the first of LANE_RESETS, OVERFLOWS and MARKER_ERRORS whose cause is
present, and never as a frame or multiframe loss. Overflows and lane resets
while the lanes are not aligned are not counted. OVERFLOWS counts re-hunts,
not dropped words, and every overflow episode while the lanes are aligned is
counted at least once, but for one that a lane reset ends while core_clk is
held, whose re-hunt LANE_RESETS counts (Alignment lost).

The per-channel counters are 64 bits and wrap:

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counted when
   * - 0
     - packets delivered
     - a word with out_eop is taken
   * - 1
     - bytes delivered
     - the last word of a burst is taken (adds out_bytes)
   * - 2
     - packets delivered with error
     - a word with out_eop and out_error is taken
   * - 3
     - frames dropped
     - the delineator drops a frame whose core header was checked in SYNC,
       including the frame that moved PRESYNC to SYNC (reserved PLI, short,
       type, tHEC)
   * - 4
     - delineation losses
     - the delineator goes from SYNC to HUNT on a cHEC error
   * - 5
     - packets cut
     - a packet ends by abort or for lack of a page, delivered or not

A frame with PLI 1 to 11 is counted as dropped with the tributary word that
holds its core header, and a frame with a bad type or tHEC with the word that
holds the last byte of its payload header. A cut packet is counted when it is
cut, a few cycles after the abort or the page shortage, and not when its last
word is taken.

A COUNT_LO read returns the value that the next sweep of its counter writes
back. It includes every event counted up to and including the cycle in which
the request reaches the core, and may include later ones. The read waits in
the core for up to about 69 core_clk cycles, or about 130 just after reset.
A read that reaches the core while the counter RAMs are zeroed after reset
(specification, Statistics) waits for the end of that pass and never returns
what the RAMs held before. It returns the events counted since the reset
ended, so 0 when there were none.

Channel enable
--------------

Release 1.1 adds an enable for each channel. A disabled channel delivers no
new packet, while its framer and delineator go on working, so the channel
stays in SYNC and needs no hunt when it is enabled again. The release is an
ECO of the routed 1.0 block, and everything else at the ports and registers
is as in release 1.0.

* The enable is sampled once per packet, when the packet's first client byte
  enters the packet assembler.
* A packet that starts while its channel is disabled is discarded whole. None
  of its bytes is written to the buffer, it takes no page and joins nothing to
  the channel's queue, no burst of it is sent, and no per-channel counter
  moves for it. DISCARDS counts it once, when it starts, whether it later
  ends, is aborted or meets a page shortage.
* An abort or a page shortage during a discarded packet cuts nothing and is
  not counted as a packet cut (k = 5).
* A packet that is open when its bit is cleared completes and is delivered as
  in release 1.0, and is cut as in release 1.0 if an abort or a page shortage
  meets it.
* A packet that starts after the bit is set again is delivered. A packet is
  never delivered in part because of the enable.
* The framer, the delineator, TRIB_STATUS and counters k = 3 and 4 behave on
  a disabled channel as on an enabled one. Other channels are not affected.
* Reset enables every channel, so a host that never writes CHANNEL_ENABLE
  sees the behaviour of release 1.0.

Write window
~~~~~~~~~~~~

Whether a packet of a channel whose bit a write changes uses the old or the
new value depends on when its first client byte reaches the assembler. At
the ports this is bounded by two times.

* The new value is used by every packet whose first client byte is captured
  at the lane pins, on the lane that carries it, after the ring_clk edge that drives the
  first byte of the write's reply on ring_out_data.
* The old value is used by every packet whose reference word is captured at
  the lane pins, on the first lane to carry it, more than the enable depth
  before the ring_clk edge that takes byte 0 of the write request from
  ring_in. The enable depth is derived in the gfprx specification (Channel
  enable).
* In between, either value may be used. Packets of one channel are sampled in
  order, so after a single write, once a packet has used the new value every
  later packet of that channel uses it too.

The reference word of a packet is the ODUC word that carries the last byte of
the realigned 16-byte word holding the packet's first client byte. Realigned
words start at the frame alignment ``a`` of the tributary's ODUflex stream
(stream bytes 16k + a to 16k + a + 15, counted over the tributary's data
words), and the framer passes each one with the data word that completes it.
The reference word is therefore the tributary's data word that holds stream
byte 16k + a + 15. That is the word of the first byte itself when a = 0 or
when the first byte lies in the later of the two data words, and otherwise
the tributary's next data word, which the calendar and GMP can place many
words later.

A DISCARDS read includes every packet discarded whose reference word was
captured more than the enable depth before the read request's byte 0 was
taken from ring_in, and may include later ones.

Alignment lost
--------------

A sticky bit tells the host of a lane re-hunt without comparing the event
counters with earlier reads, and a revision field tells one revision of the
block's layers from another. Both came in release 1.5, a metal-only change
of the routed 1.4.1 block, and are part of the register map from then on.
Everything else at the ports and registers is as in release 1.4.1.

* STATUS bit 21 is set by every re-hunt that MARKER_ERRORS or OVERFLOWS
  counts. It stays set until the host writes STATUS with bit 21 set.
* A write to STATUS with bit 21 clear leaves the bit, and the other STATUS
  bits stay read-only. A write of bit 21 to any other register, and a read
  of STATUS whatever its data bytes, leave it too.
* An ODUC frame loss or a multiframe loss alone does not set it.
* The core's reset (rst_n with core_clk running) clears it. A re-hunt that
  LANE_RESETS counts does not set it.
* A reset of the ring domain alone leaves it, because the register file is
  in the core domain. The ring domain is reset alone by rst_n while core_clk
  is held, and the lanes go into reset with it. When rst_n falls while
  core_clk is held and the lane clocks run, the lane FIFOs overflow and the
  lanes go into reset. When core_clk runs again the re-hunt is counted once,
  by LANE_RESETS, and bit 21 is left as it was.
* CONFIG bits 11:8 give the revision: 2 from release 2.0, whose base
  layers are new, 1 in release 1.5, a metal revision of the 1.4.1 base
  layers, and 0 before. Bits 4:0 still give N_TRIB.

After a reset of the ring domain alone, a request that the node claims while
core_clk is still held waits in the node and is served once, by a register
access, when core_clk runs again, whatever the number of accesses since the
last core reset. The core carries out no access that the master did not
send.

Clear window
~~~~~~~~~~~~

Whether a re-hunt that meets a clearing write leaves the bit set depends on
when its cause reached the lane pins. The cause of a marker mismatch is the
word that carries the marker on some lanes but not all, and the cause of an
overflow is the word that finds a lane's FIFO full. At the ports the outcome
is bounded by two times.

* A re-hunt whose cause is captured at the lane pins, on the last lane to
  carry it, after the ring_clk edge that drives the first byte of the write's reply on
  ring_out_data leaves the bit set.
* A re-hunt whose cause is captured at the lane pins, on the first lane to
  carry it, more than the alignment depth before the ring_clk edge that
  takes byte 0 of the write request from ring_in is cleared by the write.
  The alignment depth is derived in the gfprx specification (Alignment
  lost).
* In between, either outcome may be seen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Buffer write and buffer read on one bank in one cycle
     - The write is done. The read retries every cycle until no write meets
       its bank. Throughput is unchanged at the ports.
   * - Two page joins in one cycle
     - Both are queued in order. The descriptor and link RAMs each take one
       write per cycle. A page is visible to the scheduler only once both are
       written.
   * - Link write and link read of one entry
     - Never in one cycle: a link is read only when its list holds two
       pages, and a link written in the previous cycle is forwarded.
   * - Sweeper and a ring counter read
     - The read is served from the sweeper's write-back of that entry and
       never takes a RAM port.
   * - Calendar commit and a multiframe start
     - A commit written before the multiframe's first payload word reaches the
       calendar is applied there, otherwise at the next start. A commit in
       that same cycle stays pending for the next start. The standby copy is
       copied whole.
   * - Calendar write while a commit is pending
     - The standby entry changes, and the swap copies the value it holds at
       the multiframe start. A write in the cycle of the swap is not part of
       it.
   * - Two page joins and an abort on one channel
     - Pages already joined are delivered as joined. The abort marks the
       packet's last written page.
   * - Abort and a packet end in one word
     - The abort comes first: the packet open before the abort is cut.
   * - Abort and the end of a page with no free page
     - The packet is cut once, on its last written page.
   * - CHANNEL_ENABLE write and the first client byte of a packet of that
       channel (release 1.1)
     - The packet uses the old or the new value, as the write window
       states. It is delivered or discarded whole.
   * - CHANNEL_ENABLE write that clears the bit of a channel with an open
       packet (release 1.1)
     - The open packet completes and is delivered as in release 1.0. The
       next packet of the channel is discarded if it starts after the write
       takes effect.
   * - Abort or page shortage and a discarded packet (release 1.1)
     - Nothing is cut or counted, and the channel's next packet is sampled
       as usual.
   * - STATUS write with bit 21 set and a re-hunt (release 1.5)
     - The bit is cleared or left set, as the clear window states. Inside the
       core a re-hunt counted at the edge of the clearing write leaves it
       set.
