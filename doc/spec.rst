gfprx receive mapper
====================

gfprx takes one 100G ODUC slice from the line-side FEC decoder on four
source-synchronous lanes and delivers the client packets of up to N_TRIB
ODUflex(GFP-F) tributaries as one 128-bit burst stream. It is built in ASAP7
for a core clock of 1.0625 GHz (941.18 ps), and from release 2.0 the same
layout is to serve a 1.2 GHz grade (833.33 ps) as well (Timing budget,
Speed grades). The 400G framer places four copies. The block is one flat
level, ``gfprx``, with 12 SRAM macros.

What is seen at the ports and registers is given in the interface
description (its own document). This note gives the internal structure, the
rules that every unit keeps, and the derivation of the main sizes and
margins.

Data flow
---------

At most one 16-byte word enters the core per cycle. The lanes carry
4 x 32 bits at 875 MHz, which is 0.824 words per core cycle, so about one core
cycle in six is idle. Every unit after the lane receivers passes a word with
its tributary number and a valid bit, and no unit can stall the one before
it. Only the burst output has back-pressure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Module
     - Clock
     - Job
   * - Lane receiver
     - u_lane0 to u_lane3
     - gfprx_lane_rx
     - laneN_clk, core_clk
     - capture at the pins, 16-entry dual-clock FIFO
   * - Deskew
     - u_deskew
     - gfprx_deskew
     - core_clk
     - marker alignment, merge into 128-bit words
   * - Slot demultiplexer
     - u_slot
     - gfprx_slot
     - core_clk
     - ODUC frame count, OH capture, calendar, GMP
   * - ODUflex framer
     - u_framer
     - gfprx_framer
     - core_clk
     - FAS hunt at 16 offsets, realignment, OH removal
   * - GFP-F delineator
     - u_gfp
     - gfprx_gfp
     - core_clk
     - cHEC hunt, header chain, descrambling
   * - Packet assembler
     - u_assembler
     - gfprx_assembler
     - core_clk
     - compaction, pages, buffer writes
   * - Burst scheduler
     - u_scheduler
     - gfprx_scheduler
     - core_clk
     - join queue, page lists, round robin, buffer reads, output FIFO
   * - Statistics
     - u_stats
     - gfprx_stats
     - core_clk
     - per-channel counters in two 64x64 RAMs
   * - Ring node
     - u_ring
     - gfprx_ring
     - ring_clk, core_clk
     - 8-bit register ring and register file

Lane N carries bytes 4N to 4N+3 of each word, byte 0 first, so a word is
``{lane0_data, lane1_data, lane2_data, lane3_data}`` with byte 0 in bits
127:120. This byte order holds on every internal bus. The FEC decoder raises
the marker on all four lanes with the word that starts an ODUC frame (one
word in 956), so the deskew alignment also gives the ODUC frame phase.

Word bus and aborts
~~~~~~~~~~~~~~~~~~~

From the slot demultiplexer to the packet assembler every unit passes the
same kind of bus, one entry per cycle::

   valid        a word is present
   trib[4:0]    its tributary (below N_TRIB)
   data[127:0]  the word
   abort[N_TRIB-1:0]

An abort bit ends everything that tributary had in flight: the framer goes
out of frame, the delineator goes to HUNT, and the assembler closes the open
packet with the error mark. The abort bits travel in the same pipeline
registers as the words, including cycles without a word, so every unit sees
an abort exactly between the last word before the event and the first word
after it. In a cycle that carries both, the abort applies first and the word
is the first after the gap. No unit acts on an abort before it reaches its
own stage. Each unit passes the abort bits it receives, ORed with those it
raises itself:

.. list-table::
   :header-rows: 1

   * - Raised by
     - Event
     - Tributaries
   * - u_slot
     - deskew re-hunt, ODUC frame loss, multiframe loss
     - all
   * - u_slot
     - calendar swap that changes the tributary's set of slots, enable
       included
     - each such tributary
   * - u_framer
     - in-frame to out-of-frame by FAS misses
     - that one
   * - u_gfp
     - SYNC to HUNT by a cHEC error
     - that one

A unit that raises an abort for a tributary passes no data of that
tributary in the same cycle.

Tributary contexts
~~~~~~~~~~~~~~~~~~

Framer, delineator and assembler keep their per-tributary state in flops,
N_TRIB entries each, behind one clock gate per entry. A unit registers the
incoming word first and reads the context of its tributary from that
register, so the update stage starts with the context in hand. The update
takes one stage. When two consecutive words belong to the same tributary the
new context is forwarded into the next update through a 2:1 mux. Words two
or more cycles apart read the written context. No loop spans more than one
cycle.

Lane receiver
-------------

The 34 capture flops of a lane (32 data, valid, marker) take the pins on the
lane clock and stand beside the pins. In the next lane cycle a captured valid
word (data and marker, 33 bits) is written into a 16-entry FIFO of flops,
one clock gate per entry. The write pointer crosses to core_clk in Gray code
through a two-flop synchronizer, and the read pointer crosses back the same
way. The read side shows the head entry combinationally from the FIFO flops.

A word that finds the FIFO full (as the lane side sees it) is dropped and
toggles an overflow flag. The core synchronizes the flag and raises a
one-cycle overflow event for every change it sees. Two drops within one
synchronizer window can therefore cancel out and raise no event.

The lane domain takes rst_n through its own two-flop reset synchronizer
with asynchronous clear. The core sees that synchronizer's output (lane
reset state) through a release synchronizer: two core_clk flops that the
lane reset clears at once and that release two core_clk edges after the
lane's release, so a lane reset that begins and ends while core_clk is held
is seen when core_clk runs again. While a lane is in reset, and until its
release has been seen in core_clk, the core holds that lane's read pointer
and its copy of the write pointer at zero and treats the lane as empty. The
lane also shows empty while the core is in reset. A lane whose clock stopped
with stale entries is then never read. A pop of an empty lane is ignored.

After its reset the lane writes no word, and counts no overflow, until it
sees the core's read pointer at zero together with either ``hold_seen`` (a
core flop set by each core_clk edge at which the core sees the lane in
reset and its release not yet) or the core's view of its release. From then
on it writes until its next reset. The three reach the lane through
synchronizers that are not reset with it, so they show the core as it is
at the release. With core_clk running, the core has clocked through the
lane reset, and the word after the release is written as before. After a
lane reset inside a hold of core_clk the lane waits until core_clk runs
again, whatever pointer the hold left. Both pointers therefore restart
together, and no entry written before the lane's reset is read.

The capture flops have no reset. A word captured at the lane clock edge that
releases the lane's reset synchronizer is written into the FIFO at the next
edge, like any other word.

Depth. Lane-to-lane skew is at most two lane cycles (2.29 ns). Pointer
synchronization costs about two cycles of the reading clock and one of the
writing clock, and the read adds one more. With the head held for two lane
cycles and three more cycles in flight, at most 6 entries are in use during
alignment, which leaves 10 of the 16 free.

Deskew
------

Deskew starts in HUNT. It reads each lane on its own (pops the head) until a
marker is at its head, and then holds that lane. When all four heads carry a
marker it goes to ALIGNED and from then on reads the four lanes together
whenever none is empty, and passes the merged word with ``sof`` set when the
markers are set. ALIGNED starts in the cycle after the four marker heads
are seen, and its first read takes the marker word. In HUNT, a lane that
overflows while it holds a marker drops that marker and hunts on, because
the markers of the other lanes are then a frame away from it. A set of heads
that shows a marker mismatch is neither popped nor passed, so the hunt starts
from it. No word is passed in the cycle of a re-hunt.

ALIGNED goes back to HUNT, raises a re-hunt event (an abort of every
tributary) and increments a counter, when:

* the four heads read together carry the marker on some lanes but not all
  (marker mismatch counter),
* a lane's FIFO overflows (overflow counter), or
* a lane goes into reset (lane reset counter).

Slot demultiplexer
------------------

ODUC frame
~~~~~~~~~~

The ODUC frame is 4 rows of 3,824 bytes, which is 4 x 239 words. Word 0 of
each row (columns 1 to 16) is overhead, and the other 238 words of a row are
payload, so a frame has 952 payload words. The frame counter is set to word 0
by a word with ``sof``. The frame is in sync from the first ``sof`` after
reset or loss. In sync, a word with ``sof`` at any index other than 0, or a
word at index 0 without ``sof``, is an ODUC frame loss: every tributary is
aborted, the multiframe is unlocked and the counter restarts at the next
``sof``. The word that shows the loss is dropped, even when it carries
``sof``, and sync returns with the next word that carries ``sof``. A deskew
re-hunt also ends frame sync and multiframe lock. A re-hunt and a word with
``sof`` in the same cycle take the re-hunt first, so that word starts the new
frame count.

The four OH words of each frame are captured, and the set is copied to the
registers when the row 4 OH word has been taken, so the registers always show
one whole frame.

Multiframe
~~~~~~~~~~

A frame holds 952 payload words and 952 mod 20 = 12, so the slot of a word
depends on the frame's place in the 20-frame OPUC multiframe. That place
comes from OMFI, in the row 4 OH word, byte 15 (bits 7:0, values 0 to 19).

* Unlocked: three consecutive frames whose OMFI values step by one (modulo
  20) lock the multiframe, at the row 4 OH word of the third. An OMFI of 20
  or more breaks the run, and so do a frame loss and a re-hunt. The frame
  after the third is predicted to carry the third's OMFI plus one.
* Locked: each frame's OMFI is compared with the prediction when its row 4 OH
  word arrives. A mismatch is a multiframe loss: every tributary is aborted
  and the lock restarts, with the frame that caused the loss as the first of
  the new run.
* While unlocked every payload word is idle. The payload words that follow
  the row 4 OH word of the locking frame are already numbered and passed.

Every payload word is numbered, locked or not. The first payload word of a
frame is slot 12m mod 20, where m is the predicted OMFI (the last frame's
OMFI plus one, modulo 20), and the following payload words count on modulo 20
(the OH words do not count). The multiframe starts with the first payload
word of the frame predicted to carry OMFI 0.

Calendar
~~~~~~~~

The calendar maps each of the 20 slots to a tributary number and an enable.
The ring writes a standby copy and then sets the commit bit. At the first
multiframe start after the commit, the standby copy becomes active and the
commit bit clears. The swap is made as the multiframe's first payload word
enters the calendar stage, and that word is mapped by the new copy. For each
tributary whose set of enabled slots differs between the old and new active
copies, an abort is sent with that first word of the multiframe, and its GMP
state (Cm, its pending value and the accumulator) is cleared. A multiframe
start needs lock, so no swap is made while the multiframe is unlocked. A write
of a tributary number of N_TRIB or more stores the entry with its enable
cleared.

GMP
~~~

Each tributary t with n_t enabled slots has the GMP period of one multiframe,
in which it owns P_t = 952 n_t slot words. Its justification control for the
next multiframe comes in the frame whose OMFI equals the lowest enabled slot
number of t: JC1, JC2 and JC3 are byte 15 of the row 1, row 2 and row 3 OH
words of that frame.

* ``Cm = {JC1[6:0], JC2[7:0]}`` (15 bits). JC3 is the CRC-8 of JC1 and JC2
  (generator x^8 + x^3 + x^2 + 1, register cleared at the start, bytes taken
  MSB first). JC1 bit 7 is sent as 0 and not checked.
* JC is taken only from a frame whose row 4 OH word leaves the multiframe
  locked (the locking frame included), and its owner is found from that
  frame's own OMFI.
* A JC whose CRC matches and whose Cm is at most P_t becomes the pending Cm,
  with P_t taken from the active calendar. Others are ignored and the last
  good value stays pending.
* At each multiframe start the pending Cm becomes the active Cm and every
  accumulator is cleared. After reset, and after a calendar change of the
  tributary, the active and pending Cm are 0, so the tributary carries no
  data until a JC has been received in one whole multiframe.
* Frame loss, multiframe loss and re-hunt leave Cm as it is. The place j of
  a word in the period is known from a multiframe start to the next loss of
  multiframe lock. After a relock in mid-multiframe a tributary whose active
  Cm is below P_t therefore passes no word until the next multiframe start,
  which clears its accumulator. One whose Cm equals P_t has every word as
  data and goes on at once.
* Each slot word of t adds Cm to the accumulator. If the sum reaches P_t the
  word is data and P_t is subtracted, otherwise the word is stuff. This is the
  data/stuff rule of ITU-T G.709 (generic mapping procedure annex), word j of
  the period being data when (j x Cm) mod P_t < Cm. A Cm of 0 never gives
  data, even for a tributary with no slots.

Stuff words are dropped here. Data words go on with their tributary number.

ODUflex framer
--------------

Each tributary's data words form an ODUflex byte stream: frames of 4 rows of
3,824 bytes (956 words), the frame alignment signal F6 F6 F6 28 28 28 in
columns 1 to 6 of row 1, at any byte offset relative to the 16-byte words.

* Search. A tributary's word and the last 5 bytes of its previous word are
  searched for the FAS at all 16 byte offsets. A FAS is found in the word
  that holds its last byte. The alignment ``a`` is the byte position of the
  FAS's first byte modulo 16. After reset or an abort the previous word's
  tail is not searched, so a FAS that spans the abort is not found.
* Out of frame (OOF). A FAS found at offset a is a candidate, and of several
  in one word the newest (ending on the highest byte) is taken. If the same
  offset shows the FAS exactly 956 words later, the framer goes in frame
  (IF), whatever else that check word holds. Otherwise the search goes on:
  any FAS found replaces the candidate, and a check word with no FAS drops
  it.
* In frame. Only the expected place of each frame's FAS is checked. Five
  consecutive misses take the framer OOF, and an abort is sent for the
  tributary. The word of the fifth miss is neither passed nor searched, the
  candidate is cleared, and the search starts with the next word. Its last 5
  bytes are searched with the next word. A FAS
  found resets the miss count.
* An abort received for the tributary takes the framer OOF at once and
  clears the candidate.
* In frame, words are realigned by the offset with the previous word's
  tail, so that each ODUflex row of 3,824 bytes is exactly 239 words. Word 0
  of each row (ODU and OPU overhead, columns 1 to 16) is removed, and the
  other 238 are passed on. The first frame passed is the one that starts with
  the FAS that took the framer in frame.
* The word that takes the framer in frame is not passed. It completes
  realigned word 0 of the new frame when the FAS ends on byte 0 to 5 of it,
  and word 955 of the frame before otherwise.

Nothing is passed while OOF. The realigned word whose first byte is stream
byte 16k + a is passed with the input word that completes it.

GFP-F delineator
----------------

The OPUflex payload carries GFP-F frames back to back, across rows and
frames. A frame is a 4-byte core header (PLI, 2 bytes, and cHEC, 2 bytes)
and a payload area of PLI bytes. cHEC and tHEC are the CRC-16 with generator
x^16 + x^12 + x^5 + 1, register cleared, bytes MSB first, over the two bytes
before them. The core header is sent XORed with B6 AB 31 E0. The payload
area is scrambled with the self-synchronous x^43 + 1 scrambler, bits MSB
first, which runs over payload areas only and holds its state across core
headers (ITU-T G.7041, payload area scrambling).

Delineation (ITU-T G.7041 core header delineation, DELTA = 1, no error
correction):

* HUNT. Every byte offset is a candidate. The first offset of a word whose
  descrambled header has a matching cHEC moves the state to PRESYNC, and the
  chain is followed from it. A word in which the chain then meets a bad cHEC
  goes back to HUNT, and the rest of that word (offsets -3 to 12) is not
  searched again. The next word searches all its offsets, -3 to -1 included.
* PRESYNC. The next header, 4 + PLI bytes on, must check. If it does the state
  is SYNC, otherwise HUNT.
* SYNC. Every header on the chain must check. A bad one takes the state to
  HUNT, raises a delineation loss (counted per channel) and sends an abort for
  the tributary, with no data of that word.
* An abort received for the tributary takes the state to HUNT.

Frames are delivered only in SYNC: the first is the frame whose header moved
PRESYNC to SYNC.

HUNT to PRESYNC, PRESYNC to SYNC and SYNC to HUNT can each happen within one
word. A loss needs SYNC to have been reached before the bad header, so a word
that goes from HUNT through PRESYNC back to HUNT raises none. The abort bit
and the loss event of a loss word leave in that word's output cycle. A word
whose chain meets a bad cHEC passes no data, in any state, and the hunt
resumes with the next word. A word that ends in HUNT delivers nothing and
counts no drops.

After reset or an abort received for the tributary, the tail is invalid and
offsets -3 to -1 of the tributary's next word are not candidates. After the
delineator's own loss or a failure in PRESYNC the tail is kept. A word whose
tributary number is N_TRIB or more updates no context and is treated as in
HUNT.

The loop. A 100G tributary sends words back to back, a word can hold four
headers (idle frames are 4 bytes), and each header is placed by the PLI of
the one before. The chain is kept out of the per-tributary loop:

* Stage 1 works from the word and the context's 3-byte tail alone. For each
  of the 16 header offsets -3 to 12 whose four bytes are present (a negative
  offset is a header that began in the previous word), it removes the core
  header scrambling, checks the cHEC and gives the next header offset,
  entry + 4 + PLI.
* Stage 2 follows every entry through the word by pointer doubling. For each
  entry it gives the offset at which the chain leaves the word, the header
  count and whether every cHEC on the chain was good.
* Stage 3 is the loop. From the carried position (bytes from the word's
  start to the next header, 17 bits, since a header at offset 12 with PLI
  65,535 places the next one 65,551 bytes on) and the state, it selects one
  entry of those tables and computes the next position. The loop is a 16:1
  select, a 17-bit subtract and a compare.

Later stages mark each byte as core header, payload area or idle, remove
the core headers by byte compaction, and descramble the payload area as one
stream with the tributary's 43-bit history. The history starts from zero at
the first payload-area byte after HUNT to PRESYNC and then holds the last 43
payload-area bits. When the PRESYNC frame carries fewer than 43 payload-area
bits (an idle frame, for example), the first SYNC frame is descrambled partly
against zeros. It will usually fail its tHEC and is then dropped and counted.
Only after descrambling is the payload header checked:

* The payload header is the first 4 payload-area bytes: type (PTI 15:13, PFI
  12, EXI 11:8, UPI 7:0) and tHEC over the type.
* PLI 0 is an idle frame. PLI 1 to 3 is reserved, PLI 4 to 11 leaves fewer
  than 8 client bytes, and a tHEC error, a PTI other than 000 or an EXI other
  than 0000 marks an unsupported frame. All of these are dropped and counted
  (frames dropped, per channel). Idle frames are not counted.
* A frame that passes has PLI - 4 client bytes, which follow the payload
  header and include a pFCS when PFI is set. The pFCS is not checked.

Because a frame has at least 8 client bytes, a packet's tail, 8 header bytes
and 8 client bytes exceed 16 bytes, and one input word ends at most one
client packet.

Output to the assembler, per cycle, besides the word bus's valid, trib and
abort: the client bytes compacted from byte 0, first those of the open packet
(``len_a``, 0 to 16, with ``eop_a`` when the packet ends), then those of a new
packet (``sop_b``, ``len_b``, and ``eop_b`` when it also ends in this word).
``eop_a`` implies ``len_a`` > 0, and ``sop_b`` is only given when no packet
stays open after the first part. A packet ends, with its eop, in the word
that holds the last byte of its frame, although the next core header may only
be checked in the following word.

Packet assembler and buffer
---------------------------

The packet buffer is eight fakeram_256x128 (single port, 32 KB) holding 128
pages of 256 bytes. Each page has a start bank b, kept in its descriptor:
word w (0 to 15) of page p is in bank (b + w) mod 8 at address 2p + w/8.

* Payload bytes are appended to the channel's partial word (up to 15 bytes,
  in the context) and full words are written to the buffer. When a packet
  ends its last full word and its final partial word can be written in the
  same cycle. A word ends at most one packet, and the start of the next packet
  stays in its partial word, so these two writes are always consecutive words
  of one packet and fall in different banks.
* A packet's first page starts one bank after the last word written to the
  buffer by any channel. A continuation page keeps the start bank of the page
  before it, which is one bank after that page's word 15. Writes of
  consecutive packets, and of short packets of one channel, so spread over all
  banks. The last bank written is recorded as 0 at reset, so the first packet
  after reset starts in bank 1.
* A page is taken from the free map when its first word is written. Two free
  pages are kept ready, because one word can need two new pages. The free map
  gives the lowest free page number first and refills one ready slot per
  cycle. A page returned to the free map in the last two cycles cannot yet be
  taken.
* A page that ends its packet joins the channel's queue at once, with eop.
  A page that fills (word 15 written) while its packet goes on is held, and
  joins when the packet's next word has been written to the next page, or
  when the packet ends or is cut. The packet's last written page is therefore
  always at hand to be marked.
* With no free page for a packet's next word (both ready slots empty), the
  packet is cut: the held or open page joins with eop and the error mark, and
  the rest of the packet is dropped and counted (packets cut, per channel).
* An abort for the tributary cuts its open packet the same way and clears
  the partial word. A packet with no written word is dropped and counted, and
  takes no page.
* An abort for a tributary that has no word in the update stage is applied
  before that tributary's next word, or sooner in a cycle with no word in the
  update stage. Its cut join and cut event therefore follow the abort bit by
  a few cycles, in order with the channel's other joins.

The assembler gives the scheduler up to two page joins per cycle, in order,
each with channel, page, byte count (1 to 256), sop, eop, error and start
bank. A single join always takes the first place, and a held page joins ahead
of the page of the current word. A word can cut two packets of its tributary
(an abort, then a new packet that finds no page), so cut events pass a
4-entry queue to the statistics, one per cycle.

Channel enable
--------------

CHANNEL_ENABLE and DISCARDS (interface description, Channel enable) came in
release 1.1 as an ECO of the routed 1.0 database with added cells only, so
the RTL change was held to 41 new registers at N_TRIB = 8 and an added term
in the next state of two existing ones. Release 1.2 carries the same RTL in
rtl/ and lays it out with the flow. No state machine, port or other register
changes.

* u_assembler holds ``channel_enable[N_TRIB-1:0]``, reset to all ones with
  the core. The register file raises ``enable_write`` in its ACCESS state
  for a write to 0021 and gives ``access_wdata[N_TRIB-1:0]`` as the value, so
  a write takes effect at the core_clk edge that ends ACCESS, the edge at
  which the acknowledge toggles.
* The enable is applied at the assembler's input register:
  ``in_q_sop_b <= in_sop_b && enable_sel``, where ``enable_sel`` is
  ``channel_enable[in_trib]``, or 1 for a tributary number of N_TRIB or more.
  The delineator gives ``sop_b`` only in the word that holds the packet's
  first client byte, so each packet start is sampled once.
* A masked start never opens the context, which stays IDLE (or DROP after a
  cut for lack of a page). The packet's later part-a bytes, its eop, an abort
  and a page shortage then meet a context with no open packet and do nothing,
  which is the 1.0 behaviour for bytes of an unknown packet. The context loop
  gains no logic.
* A start that finds its channel disabled raises ``discard = in_valid &&
  in_sop_b && !enable_sel`` (with in_valid qualified by the assembler's reset,
  as for in_q_valid). The register file takes it into ``discard_q`` and adds
  that to the 32-bit ``discards`` counter beside the global counters, two
  core_clk edges after the start enters the input register.
* The read multiplexer gains CHANNEL_ENABLE and DISCARDS. Both terms are zero
  at every 1.0 address.

Enable depth
~~~~~~~~~~~~

The write window at the ports needs the longest time from a word's capture
at the lane pins to the assembler's input register. No unit after the lane
FIFOs stalls, so this is a count of register stages, with three allowances:
lane-to-lane skew, a synchronizer that resolves late, and the framer's
realignment.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Cycles
   * - Lane-to-lane skew, first to last lane of one word
     - laneN_clk
     - 2
   * - Capture flops of the last lane (the reference edge)
     - laneN_clk
     - 0
   * - FIFO entry and write pointer
     - laneN_clk
     - 1
   * - Write pointer synchronizer, first flop: the next core_clk edge, or
       the one after when it resolves late
     - core_clk
     - 2
   * - Write pointer synchronizer, second flop
     - core_clk
     - 1
   * - Deskew output register
     - core_clk
     - 1
   * - Slot demultiplexer: frame, calendar, update and output stages
     - core_clk
     - 4
   * - Framer: input, context and output stages
     - core_clk
     - 3
   * - Delineator: input, header candidates, two chain table stages,
       delineation, two byte map stages, compaction, descrambler, payload
       headers, output
     - core_clk
     - 11
   * - Assembler input register
     - core_clk
     - 1

The sum is 3 lane cycles and 23 core cycles, 3 x 1,142.86 + 23 x 941.18 =
25,076 ps or 26.64 core cycles. The enable depth is therefore **27 core_clk
cycles** (25.41 ns), counted from the lane clock edge at which the first
lane captures the packet's reference word to the core_clk edge that loads
the assembler's input register. In the 1.2 GHz grade the sum is
3 x 1,142.86 + 23 x 833.33 = 22,595 ps or 27.11 core cycles, so the enable
depth is **28 core_clk cycles** (23.33 ns).

* Deskew reads the four lanes in the cycle in which the last of them shows
  the word. The core reads faster than a lane writes, so in ALIGNED the last
  lane's FIFO keeps no backlog. Only the first words after ALIGNED is reached
  can wait longer, up to about 1.3 ns while that backlog drains, and they
  belong to the ODUC frame at which alignment starts. No payload word is
  passed before the multiframe locks in the third frame after it, so no
  packet starts in them.
* The count holds for the reference word (interface description, Write
  window), the data word that completes the realigned word holding the
  packet's first client byte. When that realigned word spans two data words,
  the framer holds its first part until the completing word arrives, and
  that wait depends on the calendar and GMP, not on the pipeline.
* The delineator passes a client byte with the word that holds it, and the
  stages above hold no other bytes back.

We checked the count on the 1.0 testbench with a probe that records the
lane clock edge at which each FIFO entry was captured and follows the word
through the deskew, slot demultiplexer and framer registers to the
assembler's input register. Every stage matched the delays above, with no
mismatch. The simulator has no late synchronizer, and the testbench's
periods are 1.143 ns and 0.941 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Words
     - Last lane to input register
     - First lane to input register
   * - workload
     - 30,192
     - 20.905 to 21.845 ns
     - the same (no skew)
   * - short_packets
     - 6,096
     - 20.905 to 21.845 ns
     - the same (no skew)
   * - calendar
     - 28,883
     - 20.905 to 21.845 ns
     - the same (no skew)
   * - deskew
     - 12,218
     - 20.905 to 21.845 ns
     - 23.191 to 25.274 ns

The last-lane figures are one lane cycle and 21 to 22 core cycles, as the
table gives without the late synchronizer cycle. In the deskew run a lane
slip on top of a two-word skew leaves three lane cycles between the first
and last lane, one more than the interface allows, and the 25.274 ns that
follows is still within the enable depth.

Write timing
~~~~~~~~~~~~

The ring node takes byte 0 of a request at a ring_clk edge R0 and toggles
the request at R8, after byte 7. The core takes the toggle through two flops
(the first core_clk edge after R8, or the one after), enters ACCESS at the
next edge and loads ``channel_enable`` at the edge after that. A write
therefore takes effect no sooner than 8 ring_clk cycles and 3 core_clk
cycles after R0 (34.82 ns, 37 core_clk cycles), and a read samples its
register at the same edge. That is at least 8 cycles more than the enable
depth with the two edges into DISCARDS, so the interface's old-value bound
and its DISCARDS read bound hold. In the 1.2 GHz grade it is 34.50 ns, more
than 41 core_clk cycles, and the margin over the depth grows to 11 cycles.
The acknowledge toggles at the same edge and crosses two ring_clk flops, and
the node drives the reply's first byte no sooner than the third ring_clk
edge after it, so a write has always taken effect before its reply leaves.
In simulation of the patched RTL, 40 writes to CHANNEL_ENABLE at phases
spread over a core cycle took effect 34.83 to 35.76 ns after R0, and each
reply's first byte left at least 16.2 ns after the write took effect.

Alignment lost
--------------

STATUS bit 21 and the CONFIG revision (interface description, Alignment
lost) belong to the register file in u_ring (gfprx_regs). No port, state
machine or other register takes part.

* ``alignment_lost`` is an ordinary register of the core domain, reset by
  the core reset only, so a reset of the ring domain alone (rst_n with
  core_clk held) leaves it. The flow swaps it for a scan flop and stitches
  it into a core chain like any other register.
* It is set by ``alignment_set = event_q[0] || event_q[1]``. These are the
  registered marker mismatch and overflow events that open the clock gates
  of MARKER_ERRORS and OVERFLOWS, so the bit is set at the core_clk edge at
  which either counter counts.
* It is cleared by ``alignment_clear = state == ACCESS && ring_ready_sync &&
  access_write && status_hit && access_wdata[21]``, where ``status_hit`` is the STATUS decode
  ``low_page && offset == 8'h03``. The clear takes effect at the edge that
  ends ACCESS, at which the acknowledge toggles.
* A set and a clear at the same edge leave the bit set, so a re-hunt is
  never lost to a clear. The next state is ``!rst && (alignment_set ||
  alignment_lost && !alignment_clear)``.
* The lane reset event (``event_q[2]``) is left out. With every clock
  running its re-hunt comes only with the core's reset, which clears the
  bit. After a reset of the ring domain alone it leaves the bit as it was.
* The read multiplexer gives the bit in STATUS bit 21. CONFIG gives
  ``REVISION`` in bits 11:8 beside N_TRIB in bits 7:0, whose bits 7:5 read
  0 at every accepted N_TRIB. ``REVISION`` is a constant of gfprx_regs: 0
  before release 1.5, 1 for its metal revision of the 1.4.1 base layers,
  and 2 for the base layers of release 2.0.

Release 1.5 made this change as a metal-only change of the routed 1.4.1
database, with twelve spare cells beside the register file. Its RTL change
was held to the one register and a few gates, which ORed bits 21 and 8 into
``ack_rdata`` after the count multiplexer, and the flop stayed off the scan
chains. Release 2.0 folds the change into the RTL. The two terms join the
read multiplexer itself, the flop is scanned, and the revision is 2. The
fold is checked by proving the folded RTL, with its revision set to 1,
equal to release 1.5's RTL, and at 2 the two must differ at read data bits
8 and 9 alone (verification plan, Release 2.0, step 1).

Alignment depth
~~~~~~~~~~~~~~~

The clear window at the ports needs the longest time from the capture of a
re-hunt's cause at the lane pins to the edge that sets the bit. For a marker
mismatch this is a count of register stages with the same allowances as
the enable depth, lane-to-lane skew and a synchronizer that resolves late:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Cycles
   * - Lane-to-lane skew, first to last lane of one word
     - laneN_clk
     - 2
   * - Capture flops of the last lane
     - laneN_clk
     - 0
   * - FIFO entry and write pointer
     - laneN_clk
     - 1
   * - Write pointer synchronizer, first flop: the next core_clk edge, or
       the one after when it resolves late
     - core_clk
     - 2
   * - Write pointer synchronizer, second flop
     - core_clk
     - 1
   * - Deskew event register (``marker_error_event``)
     - core_clk
     - 1
   * - Register file event register (``event_q``)
     - core_clk
     - 1
   * - Counter and ``alignment_lost``
     - core_clk
     - 1

The sum is 3 lane cycles and 6 core cycles, 3 x 1,142.86 + 6 x 941.18 =
9,076 ps or 9.64 core cycles. The alignment depth is therefore **10
core_clk cycles** (9.41 ns), counted from the lane clock edge at which the
first lane captures the cause to the core_clk edge that sets the bit. In
the 1.2 GHz grade the sum is 3 x 1,142.86 + 6 x 833.33 = 8,429 ps or 10.11
core cycles, so the alignment depth is **11 core_clk cycles** (9.17 ns).

* In ALIGNED the last lane's FIFO keeps no backlog (Enable depth), so the
  deskew sees a mismatch in the cycle in which the second synchronizer
  flop shows the word on the last lane.
* The word that finds a FIFO full toggles the lane's overflow flag at the
  next lane edge, and the flag crosses two flops like the pointer. The
  overflow path is 1 lane cycle and 6 core cycles (6.79 ns), within the
  depth.

Clear timing
~~~~~~~~~~~~

A clearing write takes effect at the edge that ends ACCESS, no sooner than
8 ring_clk cycles and 3 core_clk cycles after the edge R0 that takes its
byte 0 (Write timing), which is 37 core cycles (41 in the 1.2 GHz grade).
A re-hunt whose cause was captured more than the alignment depth before R0
has set the bit by R0, so the write clears it. The acknowledge toggles at
the same edge, and the reply's first byte leaves no sooner than the third
ring_clk edge after it, so a re-hunt whose cause reaches the pins after
that byte is counted after the clear and leaves the bit set. These are the
interface's two bounds. The verification plan (Release 1.5) derives the
narrower window that the bench's clocks give.

Burst scheduler and output
--------------------------

u_page_link and u_burst_desc (fakeregfile_128x64) hold the next page and the
descriptor of each page, with the other bits of the 64-bit word written as
zero:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Descriptor
     - 2:0
     - start bank
   * - Descriptor
     - 3
     - error
   * - Descriptor
     - 4
     - eop
   * - Descriptor
     - 5
     - sop
   * - Descriptor
     - 14:6
     - byte count
   * - Descriptor
     - 19:15
     - channel
   * - Link
     - 6:0
     - next page

Each RAM has one write port, and two pages can join in one cycle, so joins
pass through a queue in flops of N_TRIB + 2 entries that writes one descriptor
and at most one link per cycle. A channel's queue is two linked lists used
alternately, each with its own head, tail and count, so a link names the page
two places later in the channel's order and the reads of two links overlap. A
page is counted only once its entries are written. A link is read only when
its list holds two pages or more, and a link written in the previous cycle is
forwarded, so a read never meets a write of the same entry.

Round robin runs over the channels with a queued page, one page per burst, and
resumes after the last channel served. Up to five chosen bursts, with their
descriptors read, wait ahead of the read engine, so bursts follow without a
gap even when each is one word long. A buffer read that meets a write on its
bank retries every cycle until the bank is free. A page returns to the free
map in the cycle after the read request of its last word. A 4-entry output
FIFO at the east edge decouples the read pipeline from out_ready, which is
used in the same cycle only to pop it. On an empty pipe a word reaches
out_valid about 14 cycles after it enters the assembler.

Statistics
----------

Six counters per channel, 64 bits, in two fakeregfile_64x64, three per RAM
at entry 3c + k, so 20 channels need 60 of 64 entries. Events add into
narrow accumulators in flops. A sweeper does one read-modify-write per RAM
per cycle and visits each entry every 64 cycles. After reset the sweeper
zeroes both RAMs in one pass before it counts, and events of that pass wait
in the accumulators. A ring read of a counter is served from the sweeper's
write-back of that entry, so it never contends for a RAM port.

The first take of an accumulator after reset waits for the zeroing pass, so
it can cover 63 + 3 N_TRIB cycles of events, which is longer than the
64-cycle sweep. The byte accumulator must hold 16 bytes per cycle over that
window plus up to 240 bytes of a burst whose first words were taken before
it, that is 16 x (78 + 3 N_TRIB). Its width therefore follows N_TRIB: 11 bits
up to N_TRIB = 16 and 12 bits above.

Ring node
---------

The ring node forwards other nodes' packets through an input and an output
register, and claims its own (interface description, register ring). Both
registers are needed because a reply must pass unchanged, and the forwarded
hop byte depends on the command byte behind it, which is at the input while
the hop byte waits in the input register. A claimed packet is held while the
access crosses to core_clk: a request toggle with held address, command and
data, and an acknowledge toggle back with held read data, each through a
two-flop synchronizer. The node then sends the packet on with the read data
and the done bit. A claimed packet raises the request only while the
acknowledge that the node sees equals its request toggle, and otherwise
waits for that in a state of its own (Resets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup, hold uncertainty
     - Sinks (estimate)
   * - core_clk
     - core_clk
     - 941.18 ps, or 833.33 ps in the 1.2 GHz grade
     - 28 ps, 8 ps
     - 10,000 flops, 12 SRAMs
   * - lane0_clk to lane3_clk
     - laneN_clk
     - 1142.86 ps
     - 30 ps, 8 ps
     - 580 flops each
   * - ring_clk
     - ring_clk
     - 4.0 ns
     - 30 ps, 8 ps
     - 400 flops

All six clocks are asynchronous to each other. The lane clocks share a source
but differ in phase by up to 2.3 ns, and the design does not rely on their
relation. The crossings are the lane FIFO pointers and read data, the lane
reset state and overflow flags, the ring request and acknowledge toggles with
their held data, the ring reset state, and rst_n into the lane and ring
domains. The lane and ring reset states reach core_clk as the asynchronous
clear of the core's release synchronizers, and the core's view of each lane
reset goes back into its lane clock. ring_clk takes the
lanes' uncertainty, because the requirements give none for it.

The modes are ``func`` and ``shift``. In shift every clock port carries
200 MHz (5 ns), scan_en is held high and rst_n high.

Resets
------

rst_n is the only reset, active low.

* Core. rst_n is registered at the south edge, timed at 450 ps on core_clk
  (398.43 ps in the 1.2 GHz grade, Core port budgets), and spread as a
  pipelined synchronous reset of three stages. Every core flop with a reset
  is cleared by the fifth core_clk edge after rst_n falls.
* Lanes and ring. Each takes rst_n through its own two-flop synchronizer with
  asynchronous clear, and its flops have a synchronous reset from it. The
  core sees each of these five resets through a release synchronizer of two
  core_clk flops that the reset clears asynchronously. Their clear reaches
  the core flops behind them at any point of a core_clk cycle, so those may
  take it a cycle apart; rst_n resets the core within five core_clk edges
  anyway, and inside a hold of core_clk no edge comes. These twenty flops
  are the only ones without scan, since ASAP7's scan flops have no
  asynchronous reset, and every other flop has a synchronous reset or none.
* A lane clock that stops keeps its domain in reset from rst_n until it runs
  again. The core treats that lane as empty until it sees the release.

Minimum length. rst_n must stay low for 16 ring_clk cycles (64 ns) with all
clocks running. The reset and release synchronizers assert at once. The
core needs five core_clk edges (4.7 ns) to clear its flops, each lane one
lane_clk edge (1.1 ns), and the ring side one ring_clk edge to clear its
flops and then two more (8 ns) until its acknowledge synchronizer shows the
core's cleared acknowledge, 13 ns in all. The longest is the ring's 13 ns,
so 64 ns leaves room for a clock at its slowest. In the 1.2 GHz grade the
core's five edges take 4.2 ns, and the length is unchanged.

Release order is free. The domains leave reset in any order and each copes:

* A lane released before the core writes words into its FIFO. The core's
  read side, still held at zero, sees them once its release and the lane's
  have both been seen, and deskew hunts for a marker whatever the order.
* A lane released after the core is treated as empty until then.
* A ring released first may send a request toggle to a core in reset. The
  core's toggle synchronizer is cleared with the core and takes the request
  after its release. A request in flight when rst_n falls is lost, and the
  ring master times out.
* The core's view of the ring domain's reset is a release synchronizer that
  the ring's reset clears at once. From then until it has seen the ring's
  release the core ignores the request toggle, holds its acknowledge toggle
  at 0, the node's toggle after reset, and ends an access in progress. A
  ring_clk that stopped across rst_n then cannot make the core replay a
  stale access.

Reset of the ring domain alone. rst_n low while core_clk is held resets the
ring and lane domains, and with them the core's release synchronizers, but
not the core. The core sees both resets when core_clk runs again:

* Each lane's pointers restart as above. Deskew, if aligned, re-hunts once,
  counted by LANE_RESETS. With the lane clocks running the lane FIFOs fill
  and overflow while core_clk is held; that episode ends with the lanes'
  reset and is not counted. Packets in flight are cut by the re-hunt.
* The node, after its release, raises a request only while the acknowledge
  that it sees equals its own request toggle, and its acknowledge
  synchronizer is not reset with it. A packet claimed while the core still
  holds an acknowledge of 1 waits in the node until the core returns it to
  0, and is then served once, by a register access. The core never starts
  an access that the master did not send.
* The register file keeps its state, STATUS bit 21 included.

No port accepts a transfer while its domain is in reset: lane words are
ignored, out_valid and ring_out_valid are low.

Clock gates and wrappers
------------------------

Clock gates (gfprx_clock_gate, an ICGx1 cell) sit on each tributary's
context registers, each FIFO entry, each SRAM clock pin and every register
group listed below. Their test enable is scan_en, so every gated flop shifts
in the shift mode.

A gate's enable is the group's load condition in the same cycle, formed from
flops by a few gates, and the group's always block has no hold branch. Where
the group has a reset value, ``rst`` is part of the enable, so the reset
value loads through the gate in every reset cycle and the gate closes in the
first cycle after it. No enable is registered ahead. Where one gate serves
registers with different conditions (a channel's list heads and tails, the
statistics accumulators of a channel, Cm active and pending), each register
keeps its own condition under the gated clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Enable
   * - SRAM clock (each bank, each register file's wclk and rclk)
     - 16 pins
     - the falling-edge ce, wen or ren that the macro samples on the same edge
   * - Bank and register file read capture
     - 1,024 + 148
     - the registered read done
   * - Scheduler join queue entries, append stage, write data
     - 270 + 27 + 142
     - the entry's write, a pop, an append
   * - Scheduler descriptor queue and output FIFO entries
     - 135 + 584
     - the entry's push, with ``rst`` for the FIFO's control fields
   * - Scheduler channel list heads and tails (one gate a channel)
     - 224
     - an append to or a link read for the channel
   * - Slot calendar standby copy, sizes and periods, Cm
     - 120 + 208 + 240
     - a calendar write, a multiframe start and the cycle after, a JC word
   * - Statistics accumulators (one gate a channel), sum and write data
     - 384 + 148
     - an event or a take for the channel, an add
   * - Ring registers: access, six global counters, latched high half,
       read data
     - 49 + 192 + 32 + 32
     - an access start, the counter's registered event, the count reply

The falling-edge SRAM input registers are not gated, because the gate
samples its enable before the rising edge on which the access is decided.
Groups whose D is a bare copy of registers on another clock branch (the
active calendar, the overhead words and capture registers, SCRATCH) stay on
the free clock, since without the multiplexer their hold margin at FF is one
clock-to-output delay against the skew between the branches.

Every SRAM input is driven by a falling-edge register beside the macro's
pins (gfprx_buffer_bank, gfprx_regfile_2p). Each SRAM output is captured by a
rising-edge register in the same wrapper. A read requested in cycle k (from
flops) is latched at the falling edge, done at edge k+1, and its data is in
the capture register in cycle k+2. Synchronizers are gfprx_sync (two flops)
and gfprx_reset_sync (two flops with asynchronous clear).

Timing budget
-------------

A core stage has 941 ps, less 28 ps of uncertainty, 90 to 115 ps of scan
flop overhead at SS (SDFHx1 LVT clock to QN 68 to 88 ps, setup 20 to 27 ps)
and the 5% derate, which leaves about 770 ps of logic and wire. That is
roughly 24 LVT gates at SS, and every loop above must fit in it. SLVT is
used on the worst paths only, up to 35% of the cells.

The fakeram and fakeregfile Liberty views are typical only, so sign-off
derates them by 10%, giving 240 ps from clock to output and 55 ps of setup
and of hold. A falling-edge register beside the pins gives the local path
half a period for setup and 470 ps of hold margin, where rising-edge
registers would need four or five delay cells at FF on each of about 1,700
SRAM inputs. The path into these registers is a half cycle: after
uncertainty, setup, clock to output and clock derate about 315 ps remain, so
the write-select logic sits under the channels and every address and control
leaves a flop. At about 0.7 ps/um of repeated wire, 180 um costs about
130 ps.

Lane window. Data is valid from 250 ps before to 250 ps after each rising
lane clock edge at the pins, so the inputs take ``set_input_delay -max
892.86`` ps and ``-min 250`` ps against the clock pin. With clock insertion
Dc and data path Dd to a capture flop, setup slack is 250 - (Dd - Dc) -
setup - 30 ps and hold slack is 250 + (Dd - Dc) - hold - 8 ps. Dd is kept
short and Dc at most 120 ps, and data delay is added only if hold fails at
FF.

Speed grades
~~~~~~~~~~~~

Release 2.0 is to be the base revision for a framer that clocks its core at
1.2 GHz (833.33 ps), while its FEC decoder and control ring stay as they
are. One layout must meet core_clk at 833.33 ps and still serve the
1.0625 GHz framer, on the frozen outline, pins, macro placement and power
grid. The lanes and their pin windows, ring_clk, scan shift, the uncertainties and
every other target are the same in both grades. The func constraints take
the core_clk period from one variable (CORE_PERIOD_PS, 941.18 ps when
unset), and every figure below that depends on it is derived from it.

At 833.33 ps a core stage has 833 ps, less 28 ps of uncertainty, 90 to
115 ps of scan flop overhead and the 5% derate, which leaves about 670 ps of
logic and wire, about 21 LVT gates at SS. The half-cycle path into the
falling-edge SRAM input registers loses 54 ps and keeps about 260 ps. The
hold margin from a rising-edge launch to those registers is half a period,
so it falls by 54 ps to about 416 ps. No other hold check depends on the
period.

The levers, cheapest first, are SLVT on the worst paths (2.45% of the
cells in release 1.4.1, run S8, against the 35% allowed), sizing and useful
skew within the core_clk targets (port registers excepted, Clock trees),
placing the half-cycle write-select logic nearer the channels, and RTL
retiming of a class of paths that the flow cannot close. Retiming must fit
the room at the floorplan that RTL freeze gives.

Core port budgets
~~~~~~~~~~~~~~~~~

The parent's registers run on the same core_clk, so each budget on core_clk
keeps its share of the period. It is its 1.0625 GHz value times
period / 941.18 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - 941.18 ps
     - 833.33 ps
     - 1.2 GHz limit (share, rounded down)
   * - out_valid, out_data, out_channel, out_sop, out_eop, out_error,
       out_bytes
     - output delay
     - 425 ps
     - 376.30 ps
     - 45.15%, 376.248 ps
   * - out_ready
     - input delay
     - 470 ps
     - 416.14 ps
     - 49.93%, 416.082 ps
   * - rst_n
     - input delay
     - 450 ps
     - 398.43 ps
     - 47.81%, 398.415 ps

The constraints compute each budget from its 1.0625 GHz value and never
from a rounded share. At 941.18 ps the scale is then exactly 1, and the
budgets are the locked 425, 470 and 450 ps. The shares would give 424.94,
469.93 and 449.98 ps there, under the locked values, and sign-off's
constraint check would fail them. At 833.33 ps the exact values lie just
above the rounded-down shares of the 1.2 GHz limits, so they meet them.
Every minimum is 0. The lane window and the ring's 1.6 ns do not depend on
core_clk.

Crossing bounds
~~~~~~~~~~~~~~~

A Gray pointer steps at most once per edge of the clock that launches it.
If every bit reaches the far side within one period of that clock, the
change launched at edge k arrives no later than edge k+1, and the change
launched at edge k+1 arrives after it. The far side then never sees the
pointer more than one step off, and held data stays ahead of the toggle or
pointer that qualifies it. The bounds ignore clock latency, and the
crossings have no hold relation.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - 941.18 ps grade
     - 833.33 ps grade
   * - core_clk (read pointers, acknowledge toggle, held read data)
     - lane clocks, ring_clk
     - 941.18 ps
     - 833.33 ps
   * - lane clocks, ring_clk (write pointers, overflow flags, reset
       states, request toggle, held request)
     - core_clk
     - 941.18 ps
     - 941.18 ps
   * - rst_n
     - lane and ring reset synchronizers
     - 1142.86 ps
     - 1142.86 ps

* The bound from core_clk is one core period and takes the period
  variable. Left at 941.18 ps it would fail at 833.33 ps. The read pointer
  can step on two core edges 833.33 ps apart. With bit 0 on a 900 ps path
  (legal under 941.18 ps) and bit 1 on a 50 ps path, bit 1's change arrives
  883 ps after the first edge, before bit 0's at 900 ps. A lane edge
  between the two samples a pointer two steps off, the full test sees two
  extra free entries, and a write overwrites an unread entry without an
  overflow count.
* The bound into core_clk is set by the launching clocks, the lanes
  (1142.86 ps) and the ring (4000 ps), whose periods do not change with the
  grade. 941.18 ps lies under both, so it stays in both grades.
* rst_n clears the lane and ring synchronizers asynchronously. One lane
  period keeps the assertion well inside the minimum reset length in both
  grades.

Sign-off checks that each crossing has a bound, not its value, so these
values rest on the constraints and on this derivation.

Clock trees
-----------

* core_clk is rooted at the middle of the south edge, with at most 350 ps of
  insertion and 80 ps of skew over all flops and SRAM clock pins. Each SRAM
  clock gate stands beside its macro's clock pin and hangs on the register
  tree, fed from the leaf of the registers that drive the macro. Port
  registers (out_*, out_ready, rst_n) must lie within 5% of the core_clk
  period of the mean arrival, which is 47 ps at 941.18 ps and 41.7 ps at
  833.33 ps. One layout must meet both bars, so port registers take no
  useful skew. Delaying the out_ready capture registers by 45 ps to ease
  their 416.14 ps budget at 1.2 GHz, for example, would pass at 1.0625 GHz
  and fail at 1.2 GHz.
* Each lane clock pin is in the middle of its lane's pins. The lane domain is
  placed in a region beside the pins, and its tree is balanced over all of
  it. Insertion is at most 120 ps, and skew over the 34 capture flops at most
  20 ps.
* ring_clk has a small tree beside the ring node. The ring inputs are
  captured by flops and the ring outputs leave flops, so a copy joined
  directly to the next has the whole period between them.
* Clock nets are routed on M5 and above with double width and spacing.

Floorplan
---------

* The die is a 3:2 rectangle with its long edges north and south, and
  the block uses M1 to M7. Signals route on M2 to M7, and M1 carries the
  cells' pins and the rails. Utilization (standard cells, taps and macros over
  the core area) is 56% at the floorplan, with the synthesized netlist after
  the scan swap.
* The macros take 12,266 um2 (8 x 1,404.5, 2 x 280.9 and 2 x 234.1). The
  plan assumed about 7,500 um2 of cells including scan flops, a core of about
  35,350 um2 (230 x 153 um). The synthesized netlist at N_TRIB = 8 has
  9,649 um2 of cells, and 11,276 um2 after the scan swap, so the core is
  253.3 x 167.7 um (die 257.6 x 172.0 um) at 56.0%. The outline is computed
  from the netlist by the floorplan script until RTL freeze, and fixed then.
* The eight buffer macros (16.72 x 84 um, pins on the west edge in M4) stand
  in a row along the north edge from x = 30 um to the east edge, as four
  facing pairs. Both pin edges of a pair face a 15 um channel between them.
  The east macro of each pair is MX and the west one R180, so that the
  address and control pins come to the channel's south mouth, next to the
  logic, and rd_out goes to the north end. Each channel holds its two banks'
  falling-edge input registers and read capture registers. Rows under 14 um
  beside a macro get no taps, hence 15 um. The width that the larger outline
  leaves in the row (about 31 um) lies between the two middle pairs, because
  it is too narrow to widen all three gaps between pairs to a full channel.
* The west strip (x below 30 um) holds the four lane receivers, lane 0 at the
  south and lane 3 at the north, each in a region beside its pins.
* In the band south of the macros the deskew and slot demultiplexer are at
  the west, the framer and delineator in the middle, the assembler under the
  channels and the scheduler with its output FIFO at the east edge.
* The four two-port macros sit along the south edge east of the middle, pins
  facing west, beside the assembler and the scheduler.
* Pins: west edge the lanes (35 pins each, clock in the middle), east edge
  the burst output in the 60 um below the macro row, south edge core_clk,
  ring_clk, rst_n, the ring and scan. The north edge has none.
* Power: M1 and M2 rails, M5 vertical and M6 horizontal straps, and M7
  vertical straps that are the block's power pins. M5 straps reach the
  macros' M4 supply pins. Static IR drop is judged with feed points where a
  parent's M8 straps at a 20 um pitch cross the M7 pins. The drops of the
  block and its parent add, so the block's grid is sized for 1% per rail at
  those feed points and leaves the other 1% of the 2% budget to the parent.

Scan
----

Every flop but the twenty reset and release synchronizer flops becomes a
scan flop (SDFH, SDFL). The spare flops are scan flops too, but stay off the
chains. Chains stay inside one clock domain, so they need no lockup latches: 8 core
chains, one per lane and one for the ring, 13 in all. From release 2.0 the
alignment-lost flop is on a core chain, so the core chains of a 2.0 layout
hold one flop more than those of 1.4.1.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
   * - 0 to 7
     - scan_in[7:0], scan_out[7:0]
     - core_clk
   * - 8 to 11
     - scan_in[11:8], scan_out[11:8]
     - lane0_clk to lane3_clk
   * - 12
     - scan_in[12], scan_out[12]
     - ring_clk

Falling-edge flops come first in their chains. Chains are stitched by
location after global placement, and once the clock trees stand, the flops
of each chain are ordered again so that those on one clock leaf follow each
other, with the leaves in the order of the first stitch. A QN to SI hop
then sees the skew between two leaves only where the chain changes leaf.
No chain ends on a synchronizer's first stage. The RTL declares the scan ports and ties scan_out low. After
stitching, scan_out follows the last flop of its chain in func too, and
carries no data there.

Spare cells
-----------

From release 1.4 the standard-cell area holds groups of spare cells in the
base layers, so that a fix of a few gates and one register needs new metal
and via masks only. Each group is two rows high and about 2.9 um wide, and
holds these LVT cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inv
     - INVx1
     - 2
   * - buf
     - BUFx2
     - 1
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
   * - aoi22, oai21, xor2
     - AOI22x1, OAI21x1, XOR2x1
     - 1 each
   * - ao22
     - AO22x1, with one of the inverters on the select as a 2:1
       multiplexer, since the kit has none
     - 1
   * - flop
     - SDFHx1 on core_clk
     - 1
   * - tie
     - TIELOx1
     - 1

The 13 cells take 1.49 um2. Groups stand on these sites:

* a grid of 13 columns and 9 rows over the core (19.48 x 18.63 um), one
  point at the centre of each grid cell. A point that falls in a macro, its
  row halo or a channel moves to the nearest free rows of its own grid cell,
  clear of the groups placed before it, or is dropped if there are none.
* a column down each gap narrower than 40 um between neighbouring macros of
  a row, one group for each 20 um of its length: the four bank channels,
  the 30 um gap between the middle pairs (two columns, one for each 24 um of
  width) and the three channels between the two-port macros.
* two staggered columns in the west strip, at a quarter and three quarters
  of its width. Their flops are on core_clk like the synchronizers and read
  pointers there. No spare flop is on a lane clock, because a lane fix
  clocked by its own lane clock would move that lane's capture balance.

This gives 109 groups, 1,417 cells and 162 um2, with 109 spare flops.
Utilization at the floorplan rises from 55.46% to 55.80%. Every standard
cell lies within 15 um of a spare of each kind (about 10 ps of wire at SS).

The groups are placed before the taps, as FIRM cells snapped to rows and
sites, after the rows are cut round the macros and clear of the places
that the taps take, so the taps are those of release 1.3. Every spare
instance name starts with ``spare_g`` and its group number. Every input is
tied to the group's tie-low cell and every output is left open. The flop's
clock pin is a sink of the core_clk tree from the start. The gates, tie
cells and tie nets are dont_touch from their placement, and the flops from
the moment the tree is built, because the tree builder must reconnect
their clock pins. A metal-only change takes its cells from the spare list
of the hand-off (Integration).

Sizing
------

N_TRIB sets the tributary contexts and channels, within 8 to 20, and
throughput does not depend on it. It was set at the first synthesis to come
nearest the estimate of about 48,000 standard cells. Channel numbers are 5
bits wide for any N_TRIB.

The first synthesis of the whole RTL gave 73,931 cells at N_TRIB = 14, and
63,068 at N_TRIB = 8, against the plan's 43,800 at 10. The delineator
(21,200 cells at 14, with 5,100 flops carrying words and chain tables through
eleven stages), the slot demultiplexer (11,300, mostly enabled flops for the
overhead words and GMP state) and the buffer wrappers (6,500, half of them
the write-data and read-capture flops) are the main excess. Every value of
N_TRIB is above the estimate, so N_TRIB is 8, the end of the range nearest to
it.

The planned size is therefore corrected to the synthesized netlist at
N_TRIB = 8, 63,047 standard cells (the 12 macros not counted), on which the
56% utilization and the frozen outline are built. The estimate of 48,000 is
not a limit. The sign-off size check holds the same netlist, without its
buffers and tie cells, to a ceiling of 96,000 cells, twice the estimate,
because synthesis settings alone move the count by about half.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit f4fb7b9, which the first whole sign-off runs
used. Its outline is fixed with it: die 257.58 x 171.99 um (44,301 um2) and
core 253.26 x 167.67 um (42,464 um2). Later RTL changes need a reason from a
report, a review or a failing test.

Release 1.1 left rtl/ as frozen and made its RTL change (Channel enable)
as a patch that the build applied to a copy, with the layout change as an
ECO on the routed 1.0 database. Release 1.2 folds that change into rtl/, for
the reason given by design review rows DR-E1 to DR-E5, and keeps the
outline. Its synthesized netlist is equivalent to that of release 1.1's
patched RTL (proved again after the equivalence step's reference fault was
fixed in release 1.3). The floorplan takes the frozen core (``FROZEN_CORE_UM`` in the
flow settings) and stops if the cells would fill it more than one point
above the target utilization. The cells of release 1.2 would have sized the
core at 253.42 x 167.67 um, and fill the frozen one to 56.03% at the
floorplan.

Release 1.3 changes the RTL for power, at the same function, ports and
outline (Clock gates and wrappers). Removing the load multiplexers shrinks
the cells, so the frozen core is filled to 55.46% at the floorplan.

Release 1.4 keeps the RTL and the synthesized netlist of release 1.3 and
adds the spare groups (Spare cells), which fill the frozen core to 55.80%
at the floorplan.

Release 1.4.1 keeps the RTL, the netlist and the layout of release 1.4 and
corrects the reference model. The model held every tributary for three
frames after its relock and allowed a cut only for a packet that it held
open itself, so it missed the cut that a re-hunt makes when the DUT has gone
in frame from a FAS in those frames, one ODUflex frame before the model. It
now allows one more cut in that case, and the re-hunt run 25 frames apart
passes. The verification plan (Release 1.4.1) gives the rule, the ranges
that widen and the runs that show them. The cut rules of this specification
are unchanged.

Release 1.5 left rtl/ as in release 1.4.1, so that the flow rebuilt the
1.4.1 database, and made its RTL change (Alignment lost) as a patch that
the build applied to a copy, laid out as a metal-only change with the spare
cells.

Release 2.0 folds that change into rtl/ with the revision at 2 and keeps the
frozen outline for both speed grades (Speed grades). Utilization at the
floorplan stays at most 56%. Release 1.4.1 fills the 42,464 um2 core to
55.80% (run S6), which leaves about 85 um2, or about 230 scan flops, for all
growth of the synthesized netlist. Two retimed stages of the 128-bit word
with its channel and valid (about 98 um2) would not fit, nor would a netlist
synthesized for 833.33 ps whose cells grow by more than about 0.7%. A
netlist synthesized for 833.33 ps is therefore measured at the floorplan
before any closure work (run G2), and retiming must fit the room or recover
area elsewhere in the netlist. SLVT swaps keep their footprint, and sizing
and buffering after the floorplan do not count toward it.
