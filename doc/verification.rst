gfprx verification
==================

The top-level testbench ``gfprx_tb`` works gfprx through its ports alone. It
feeds the four lanes from a transmit model, acts as the ring master, takes
the burst output and compares every packet with the packets that a receive
model computes from the rules of the gfprx specification. Twelve runs,
chosen with ``+test=NAME``, cover sustained traffic first and then limits,
errors, resets and the channel enable.

Testbench
---------

* core_clk takes its period from ``+period_ns`` (941 ps at the bench's 1 ps
  resolution, and 833 ps in the 1.2 GHz configuration). The lane clocks run
  at 1143 ps and ring_clk at 4 ns. Each lane clock can be stopped and
  restarted with its own phase.
* A source steps once per lane cycle and queues the four parts of each word,
  one queue per lane. Each lane takes its part at the falling edge of its own
  clock, half a cycle away from the capture edge. A word skew is a number of
  idle entries at the head of a lane's queue.
* The ring master sends 8-byte packets with hop count 0 and waits at most 400
  ring_clk cycles for the packet to come back. It checks hop count FF, the
  done bit, the address and, for a write, the data.
* out_ready is driven and the outputs are read at the falling edge of
  core_clk.
* N_TRIB is read from CONFIG. The bench sets no parameter, reads no internal
  signal, uses no DPI and writes no file. Every run has a watchdog, and the
  last line is ``BENCH PASS`` only when no check failed.

Reference model
---------------

The model is a SystemVerilog package, written from the specification and
the interface description before the RTL.

* Transmit side. Per tributary, client packets become GFP-F frames (core
  header XORed with B6AB31E0, payload header with tHEC, payload area
  scrambled with x^43 + 1 across frames, idle frames when no packet waits).
  The frames fill the payload of ODUflex frames of 4 x 3824 bytes with the
  FAS in row 1. GMP places ODUflex words in the tributary's calendar slots
  with the Cm that the previous multiframe announced in JC1 to JC3, and the
  ODUC framer adds the OH words with OMFI in row 4, byte 15.
* Receive side. It takes the ODUC words as the slot demultiplexer sees them
  and applies frame sync, multiframe lock, calendar commits, GMP, the ODUflex
  framer, the GFP-F delineator with its descrambler history and the cut
  rule. It gives each channel's packets in order, with error marks and cut
  lengths, and each channel's counters.
* Test hooks on the transmit side place dropped frame types, bad cHEC or
  tHEC, corrupted FAS, gaps in a tributary's stream, a wrong OMFI, and a
  packet aimed so that a given number of its bytes precede an ODUflex frame.

Where only the DUT's timing decides the outcome, the model gives a window
in place of exact packets. Inside a window each packet sent may come whole,
may come cut to whole 16-byte words with out_error (where cuts are
allowed) or may be missing, but it must be a packet that was sent, in
order, and never spliced. Windows are used for:

* packets cut for lack of a free page under back-pressure,
* packets open at a deskew re-hunt, whose word of detection the
  specification does not fix,
* the restart after a loss of every tributary, where the DUT may relock up
  to three frames after the model,
* a tributary whose stream the test damages on purpose, until its framer
  goes out of frame.

The loop check ``model/gfprx_model_check.sv`` connects the transmit side to
the receive side without the DUT. It must print ``MODEL PASS``, with every
packet sent delivered once and in order, the dropped frames counted and the
cuts of a calendar change in place. With the descrambler's history removed
it reports 44 errors.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Packets
     - Each channel's packets equal the model's, byte for byte, with the
       same error mark. Every exact packet must arrive before the run ends.
   * - Model against sent
     - Each packet the model gives is a packet the transmit side sent, or its
       cut prefix. In workload, short_packets and long_frames no sent packet
       may be skipped after the first.
   * - Handshake
     - A word offered and not taken stays, unchanged, until it is taken.
       out_valid and, while it is high, every output are known after reset.
   * - Bursts
     - out_channel is below N_TRIB and with out_bytes is the same on each
       word of a burst. A burst has (out_bytes + 15) / 16 words, out_sop
       only on the first and out_eop only on the last. A burst without
       out_eop holds 256 bytes. out_error comes only with out_eop. The bytes
       after the last valid one are zero.
   * - Packet framing
     - No out_sop while a packet of the channel is open, and no burst
       without out_sop when none is open.
   * - Counters
     - Packets, bytes and error packets delivered equal the bench's own
       counts. Frames dropped, delineation losses and packets cut lie in the
       model's range. The high halves read 0.
   * - Resets
     - out_valid is low from the fifth core_clk edge of reset, and
       ring_out_valid is low in reset.
   * - Active calendar
     - Every enabled CAL_ACTIVE entry names a tributary below N_TRIB, read
       after each commit of the calendar run takes effect. Words reach the
       assembler only from enabled active slots, so no word of a tributary
       of N_TRIB or more can reach it.
   * - Assertions
     - The RTL's own assertions (no bank written twice in a cycle, the join
       queue never overflows, and others) are active in the four-state
       simulator.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Findings
   * - workload
     - Every lane valid in every cycle and out_ready high. Slot s belongs to
       tributary s mod N_TRIB, so every channel carries GFP-F traffic, with
       Cm 1 to 7 words below P and packets of 8 to 1518 bytes. The 40 frames
       count from the first multiframe with data on every tributary, then
       the traffic drains. Prints ``FIGURE throughput_pct`` (client bytes
       delivered over client bytes offered, for packets the model gives once
       every channel delivers) and ``FIGURE cycles``.
     - DR-2, DR-3, DR-11
   * - short_packets
     - One channel owns all 20 slots and carries 8-byte packets at the full
       rate of 0.82 per core cycle, then 8 to 16-byte packets. out_ready
       drops for ten cycles six times. Nothing may be lost. Then
       enable_traffic (Channel enable checks).
     - DR-2, DR-3, DR-4, DR-11, DR-E5, R2-1, R2-2
   * - deskew
     - Five lane set-ups with word skews of 0 to 2 cycles and clock phases of
       up to 2.3 ns, each locking at another OMFI (3, 8, 19, 12, 0). Each
       checks STATUS, the OMFI, the OH registers and that no re-hunt
       happened. Then traffic with word skews, a lane slip on the last word
       of a frame, and a flipped marker, each forcing a re-hunt that relocks
       at another OMFI. Packets across them end with out_error or are
       missing.
     - DR-1, DR-2, DR-3, DR-6, R2-4
   * - reset
     - The block first runs 3 us from power-up with no reset, random lane
       entries, random ring packets (SCRATCH, COMMIT and calendar writes
       among them) and out_ready at 50%. After rst_n for 16 ring_clk cycles
       every register with a stated reset value must read it. Then 50 more
       resets of that length during a SCRATCH write on the ring: rst_n falls
       in each core_clk cycle from 28 to 62 after the send starts (the
       request and acknowledge crossings lie between 35 and 55) and every
       fourth cycle elsewhere, up to the reply's end. Releases take turns:
       all together, ring first (core_clk held 10 ns) and core last (core_clk
       held 60 ns, until the first request waits in the core). The ring's
       first packet, in its first cycle, reads SCRATCH, which must be 0, so
       the cut access was neither completed nor replayed. The lanes offer
       marker words in reset and at the first lane_clk edge after rst_n
       rises, which must be ignored, and the first word of a frame at the
       second edge (the third where core_clk is held), which must give frame
       sync at once and no marker error. Then rst_n in a burst with about 90
       pages queued behind it, after which nothing old may come out and the
       channel counters read 0, and traffic again. ring_clk stops across
       rst_n twice with a SCRATCH write raised, the second time after one
       more access so that the request leaves the node's toggle at 1, and
       SCRATCH must read 0 after each.
     - DR-2, DR-3
   * - reset_lanes
     - A lane's FIFO is filled with marker words and its clock stopped while
       rst_n pulses. The clock restarts after the core's release for lanes 3
       and 1 and during reset for lanes 2 and 0. Then all four clocks stop
       with marker words in the FIFOs, STATUS must show no lane out of reset
       after rst_n, and the clocks restart after the core's release with
       other phases. No marker error, overflow or lane re-hunt may follow,
       and the OH registers must be right. Traffic follows.
     - DR-2, DR-3, DR-7
   * - errors
     - Frames of 0 to 7 client bytes, PLI 1 to 3, a bad tHEC, PTI and EXI
       other than 0, a frame of PLI 65,535 and a bad cHEC. Then a flipped
       marker, a lost marker on every lane (ODUC frame loss) and a wrong
       OMFI (multiframe loss) in a row, and a lane without valid words for
       1500 cycles, which overflows the others.
     - DR-2, DR-3, DR-4, DR-12
   * - long_frames
     - Four channels with packets of 257 to 271, 513 to 527, a mix of both,
       and 1000 to 16000 bytes. Then tributary 3 loses its slots
       mid-packet, and its cut packet must come out while it has none. Then
       enable_workload (Channel enable checks).
     - DR-2, DR-3, DR-5
   * - backpressure
     - out_ready low for 4000 cycles with channels 4 to 7 at full rate, so
       the buffer fills and packets are cut. The first four bursts afterwards
       must come from four channels. After a drain, one-page packets with
       out_ready low must fill 126 to 128 pages. Then channels 5 and 7 alone
       send packets of 64 to 1518 bytes while out_ready is low for 3200
       cycles. Each queues more than 40 pages on its two lists, the buffer
       never fills, and every packet must arrive exactly. Then channel 5
       alone queues about 100 pages and channel 7 the rest, and after the
       release 8-byte packets on channels 4 to 7 take every freed page while
       channel 5's lower pages still wait. Last, tributaries 4 to 7 move to
       five slots in a row with packets open, and twelve delineation losses
       of tributary 4, each followed by a short frame and packets of 8 to 40
       bytes, must leave the packets behind them whole.
     - DR-2, DR-3, DR-6, R2-3
   * - calendar
     - Standby writes across the start of multiframe 2 with no commit. A
       commit in multiframe 2 disables tributary 0 and swaps the slots of
       tributaries 1 and 2 mid-packet, with tributary numbers N_TRIB and 31
       refused. A commit in multiframe 3 enables tributary 0 again, and a
       standby write while it is pending gives tributary 3 another slot.
       Tributary 3 resumes after a gap of 247 words. All four must deliver
       again. After the commits of multiframes 2 and 3 take effect, no
       enabled CAL_ACTIVE entry may name a tributary of N_TRIB or more.
     - DR-2, DR-3, DR-6, DR-9, DR-10, R2-4, R2-5
   * - ring
     - Every register: reset values, SCRATCH, writes to read-only and
       unmapped addresses, CAL_STANDBY with refused numbers, COMMIT, STATUS,
       TRIB_STATUS, CAL_ACTIVE, the OH registers and every counter of every
       channel after traffic with dropped frames and a lost header. Frames
       of PLI 1 to 11 meet every byte offset of a word, and 64 words in a
       row each hold three idle frames and one with a bad cHEC, so that each
       word goes from HUNT to SYNC and raises a delineation loss. Frames
       dropped and delineation losses must match the model exactly. A packet
       for another node must come back with its hop count one lower, and a
       done packet must pass unchanged in one ring_clk cycle. Then
       enable_registers (Channel enable checks).
     - DR-2, DR-3, DR-10
   * - abort
     - Five corrupted FAS take tributary 0 out of frame when 264 bytes of a
       packet have arrived, so a full page is held and the packet ends as
       256 bytes with out_error. Tributary 1 loses 247 words of its stream
       and must go out of frame after five missed FAS. Then a re-hunt in the
       word after one that ends a packet, which must arrive whole.
     - DR-2, DR-3, DR-6, R2-3, R2-4, R2-6
   * - cuts
     - Channels 1 and 2 own slots 0 to 9 and 10 to 19. Each of 24 attempts
       holds out_ready low and sends, on one channel, one packet of 248
       bytes, 126 of 8 bytes and packet F, which takes the last page. A bad
       cHEC right after F's last byte aborts the channel in word L, a short
       frame at the start of L+1 takes the hunt to PRESYNC, and packet P of 8
       bytes lies wholly in L+2, followed by packet Q. F must arrive cut to
       its whole words (a full held page in half the attempts), P and Q are
       lost for lack of a page, and every channel counter must match
       exactly. When L, L+1 and L+2 reach the assembler back to back, the
       abort is still waiting as P arrives and one word queues two cuts.
       Three cuts an attempt on alternating channels place each second cut
       on a queue entry last written for the other channel.
     - DR-2, DR-3

Resets against the requirements
-------------------------------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run and step
   * - rst_n at the minimum length (16 ring_clk cycles) alone
     - reset, the 50 resets in a ring access, each timed from the fall
   * - at the minimum length with lane clocks stopped
     - reset_lanes, one lane at a time and all four at once
   * - at the minimum length in mid-traffic
     - reset, in a burst with pages queued, and the resets in a ring access
   * - at the minimum length from a random start state
     - reset, the first reset after 3 us without one
   * - in each cycle of a ring transfer between clocks
     - reset, each core_clk cycle of the request and acknowledge crossings
   * - all domains together, in each release order
     - reset, together, ring first and core last
   * - an access in the first cycle after release, ring
     - reset, a SCRATCH read in the ring's first cycle after every reset
   * - an access in the first cycle after release, lanes
     - reset, words at the first lane_clk edge ignored and the frame's first
       word at the second taken
   * - an access in the first cycle after release, core
     - reset, core last: the SCRATCH request already waits when core_clk
       restarts, and out_valid must stay low with out_ready high
   * - no port accepts a transfer in reset
     - reset and reset_lanes, marker words offered in reset, ring packets
       sent into a ring in reset, and the out_valid and ring_out_valid
       checks
   * - a ring request raised while ring_clk stops across rst_n
     - reset, two resets with ring_clk stopped, the second with the node's
       request toggle left at 1

The core's reset is synchronous, so it needs core_clk running, and a reset
of the core alone is not defined. The interface gives no reset value for
the calendar copies, so they are not checked after reset.

The reset run stops ring_clk across rst_n twice with a SCRATCH write raised
in the ring node. The node's flops keep the request until ring_clk runs
again, and its request toggle resets to 0 like the core's acknowledge. A
stale request therefore differs from the acknowledge only when it left the
toggle at 1, and the first of the two steps leaves it at 0, which is why a
core that takes a request before it has seen the ring's release passed that
step. The second step makes one more access first, so its request leaves
the toggle at 1. In a copy of the RTL without the wait for the ring's
release, SCRATCH then reads 5A5A0002 where 0 is expected, and the run fails.

Choices the specification leaves open
-------------------------------------

The model settles these, and a different choice in the RTL shows as a
failing run rather than a silent pass.

* Multiframe lock counts from the frame after the third stepping OMFI, and
  JC is taken only in lock. Runs start at OMFI 17 and announce Cm 0 in the
  first multiframe, so either reading gives data from the second multiframe
  start.
* A frame is counted as dropped when its header (PLI 1 to 11) or its payload
  header (type or tHEC) is checked. A packet is counted as cut when at least
  one of its client bytes has arrived.
* The framer and delineator keep their tails across an abort. The framer
  searches for a new FAS from the word after the one that showed the fifth
  miss.
* The frame after an idle frame that started delineation is read with an
  empty descrambler history, so it is normally dropped and counted.
* One cycle of ring latency is read as a byte that is sampled at a rising
  edge of ring_clk and leaves at that same edge.

Known weaknesses
----------------

* The counters never pass 2^32 in a run, so COUNT_HI reads 0 and the latching
  of the high half is only checked for that value.
* Re-hunt recovery is checked against a three-frame allowance and through
  windows, not against exact packet lists.
* The content of packets in a damaged stream (a gap with no abort) is not
  checked until the framer goes out of frame.
* Round-robin order is checked once, on the first four bursts after a long
  stall.
* Verilator does not run the RTL's concurrent assertions in the sign-off
  build. They run in the four-state simulator (see tools/).
* The cuts run reaches two cuts from one word in 6 of its 24 attempts (seen
  in a copy of the RTL with a display on the push, outside the repository),
  but no run has more than two cuts waiting. A waiting abort is applied in
  any cycle without a word in the assembler, unless a lower-numbered
  tributary also waits, so each two-cut word needs its own loss word and
  hunt word just before it. Four waiting cuts would need three such words
  in consecutive cycles. A cut queue that overwrites its next entry in every
  cycle therefore goes unseen, because the entry it overwrites is read in
  that same cycle unless the queue is full.
* Some mutants change nothing that the ports show in a zero-delay
  simulation, so no run can catch them. The table under Mutant survivors
  gives the reason for each: a lane FIFO entry written half a lane cycle
  early, a buffer bank read captured again in idle cycles, the second
  header of the chain table entry for offset 12, a statistics take in the
  zeroing pass after reset, the framer's miss count cleared while out of
  frame, the reset value of an output FIFO entry's last-word flag, the page
  link register file read in every cycle, and the register file's copy of a
  request taken one cycle early.

Channel enable checks
---------------------

CHANNEL_ENABLE and DISCARDS (interface description, Channel enable) are
checked by three tests, each of which runs after a release 1.0 test inside
one of the twelve runs. They therefore bind at a release and run on the
synthesized and final netlists like the rest of the bench. Each can still be
run alone with ``+test=NAME``. Between the two tests of a run the lanes go
idle, and the second test starts with its own reset and stream.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
   * - enable_registers
     - ring, after the register test
   * - enable_traffic
     - short_packets, after the short packet test
   * - enable_workload
     - long_frames, after the long frame test

The workload run is unchanged and keeps every channel enabled, so its
figures stay those of release 1.0. The N_TRIB = 20 build has a bench of its
own in the sign-off configuration (an extra bench, in
``signoff/gfprx_common.toml`` from release 2.0), which sets the define
``GFPRX_N_TRIB`` that gives the top its default N_TRIB, because a bench may
not override the top's parameters. It runs enable_registers and
enable_traffic. Extra benches count for coverage and mutants but not at a
release, and gatesim does not run them.

.. list-table::
   :header-rows: 1

   * - Release 1.1 run
     - Release 1.2 run
   * - the twelve 1.0 runs (workload to cuts)
     - the run of the same name
   * - enable_registers, N_TRIB = 8
     - ring
   * - enable_registers, N_TRIB = 20
     - extra bench at N_TRIB = 20, ``test=enable_registers``
   * - enable_traffic
     - short_packets, and the extra bench at N_TRIB = 20,
       ``test=enable_traffic``
   * - enable_workload
     - long_frames

Judging the write window
~~~~~~~~~~~~~~~~~~~~~~~~

The packets of a channel whose enable a test changes are held by the
scoreboard in the order they arrive, and the model gives that channel's
packets as if it were always enabled. At the end of the test each of the
model's packets is given its outcome from the lane time of its reference
word (interface description, Write window).

* At each lane 0 edge the bench notes the source word made since the last
  edge, with the packets whose first client byte it holds and the packets
  whose reference word it is. The edge that takes that word at the pins
  times them. Lane 0's count of valid words names the word, and the bench
  compares the word's lane 0 data with the note. The lanes have no skew in
  these tests, so all four take the word at that edge.
* The first client byte is placed in the tributary's stream from the GFP
  frame in progress at the end of its word or of the word before. A packet
  that is neither fills its data word exactly, which is checked. The
  reference word is the data word that holds the last byte of the
  realigned 16-byte word, which is aligned to the ODUflex frame.
* A write is timed at the ring pins by the ring_clk edge R0 that takes byte 0
  of the request.

We derive the window from the specification (Channel enable, Enable depth
and Write timing), with T the core_clk period, L the lane period and E the
core_clk edge at which the write takes effect.

* The core takes the request toggle at the first core_clk edge after R0 + 8
  ring_clk cycles (32 ns), or at the one after where its synchronizer
  resolves late, and loads the enable 3 core_clk cycles later. E therefore
  lies after R0 + 32 ns + 3T and no later than R0 + 32 ns + 5T.
* A packet start is loaded into the assembler's input register more than
  L + 21T and at most L + 23T after the lane edge that takes its reference
  word. These are the stage table's counts with the skew row at 0, because
  these tests have no lane skew, and with 0 to 2 core_clk cycles for the
  first synchronizer flop.
* A start takes the new value only when it is loaded at an edge after E.

A packet keeps the old value when its reference word is taken at or before
R0 + 32 ns + 3T - L - 23T, and takes the new value when it is taken at or
after R0 + 32 ns + 5T - L - 21T. At the bench's periods (941 ps and 1143 ps)
these are **R0 + 12.037 ns and R0 + 15.801 ns**, a window of four core_clk
cycles (3.76 ns). Inside it either value is allowed, but no packet may take
the old value after one of the same window took the new value. The interface
alone bounds the window by 25.41 ns before R0 and by the reply's first byte,
at least 51 ns after it.

The simulator has no late synchronizer, so the RTL switches two to three
core_clk cycles above the window's lower edge and one to two below its upper
edge. A write that takes effect 3 core_clk cycles late therefore fails at
every packet placed just after the window (see Aimed writes). One that takes
effect 3 cycles early fails at a packet placed just before the window only
where the phase of core_clk against ring_clk moves the switch below that
packet, as in the fault case of the bad inputs, and one 4 cycles early fails
at every such packet.

The delivered packets must be the model's packets less those discarded,
whole, unchanged and in order. Since every outcome inside a window is seen,
DISCARDS must equal the number discarded exactly. A discarded packet that
the model cuts is counted as a discard and not as a cut (k = 5). The ring
master sends a request only after the last reply, so two windows never meet.

Aimed writes
~~~~~~~~~~~~

A packet is placed so that its reference word reaches the lane pins at a
chosen time after the R0 of a write. The bench predicts the word numbers of
the channel's next data words from the calendar (the channel runs at full
rate, so every slot word is a data word), inserts a spacer packet whose
length puts the next packet's first client byte in the wanted data word, and
sends the write so that a ring_clk edge meets the wanted R0. Each write is
aimed at one of three places:

* just before the window, 0.1 ns to one core cycle below its lower edge,
* just after it, 0.1 ns to one core cycle above its upper edge,
* inside it, at least 0.2 ns from both edges.

The test fails when an aimed packet's reference word comes at another time
than predicted, when a write's byte 0 is not taken at the aimed edge, and
when, for a toggled channel, no reference word lies within one core cycle
outside its windows on each side.

Reference words after the first byte
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 1 has alignment 0, so its reference word is always the word of the
first byte. Channel 4 has alignment 8 and owns every fifth slot (2, 7, 12
and 17). A packet of channel 4 whose first client byte lies in bytes 0 to 7
of its realigned word has it in the earlier of two data words, and its
reference word is the channel's next data word, five ODUC words (5.71 ns)
later or six (6.86 ns) across a row's overhead word. Its aimed writes all
place such a packet, and its other packets are judged by the same rule, so
a bench that timed packets by the first byte's word fails (see the table of
bad inputs). The test counts these packets within one core cycle of a
window and inside one, and fails below 12 and 4.

Tests
~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus and checks
   * - enable_registers, at N_TRIB = 8 and 20
     - CHANNEL_ENABLE reads all N_TRIB bits set and DISCARDS reads 0 after
       reset, and 000E and 0022 read 0. Seven patterns are written and read
       back with the bits from N_TRIB up clear, and a write of those bits
       alone reads 0. A CHANNEL_ENABLE write with bit 0 set leaves COMMIT and
       the pending bit of STATUS clear, and SCRATCH and CHANNEL_ENABLE do not
       disturb each other. Writes to DISCARDS and its neighbours change
       nothing. Then rst_n for 16 ring_clk cycles with channels disabled, in
       each release order, and the ring's first packet, in its first cycle,
       reads CHANNEL_ENABLE as all ones (with the core released last, that
       request already waits when core_clk restarts). Last, rst_n falls in
       every third core_clk cycle of a write of 0, from 28 to 61 after the
       send starts, and CHANNEL_ENABLE must read all ones after each.
   * - enable_traffic, at N_TRIB = 8 and 20
     - Channel 1 is disabled, rst_n pulses with the core released last and
       the first access reads CHANNEL_ENABLE, and the stream that follows
       must deliver channel 1 in full. Channel 1 owns 8 slots and channel 4
       owns 4, both with packets of 8 to 40 bytes, and channels 0, 2 and 3
       carry 64 to 1518 bytes on the other 8 slots. Twelve aimed writes
       toggle each of channels 1 and 4, in turn, just before, just after and
       inside the window, and every packet of both is judged against the
       windows. Then channel 1 is disabled while a 2000-byte packet is open
       across pages, which must arrive whole. While it stays disabled, a bad
       cHEC right after the last byte of a 300-byte packet aborts it in its
       last word, followed by a short frame, a bad tHEC and a reserved PLI.
       Nothing is cut or counted as cut, counters k = 3 and 4 follow the
       model, and TRIB_STATUS shows the channel in frame and in SYNC.
       Channel 0 then takes every page, as in the cuts run, while channel 1
       sends discarded packets of 500 to 1500 bytes, so channel 0's cut and
       lost packets come out exactly only if channel 1 takes no page.
       Channel 1 is enabled again and must deliver. Every counter of
       channels 0 to 4 and DISCARDS are checked exactly, and channels 0, 2
       and 3 are checked packet by packet throughout.
   * - enable_workload
     - The workload's traffic on every channel, with the last channel
       disabled before the first word, through the model's own enable. Over
       6 frames after every other channel delivers, those channels must
       deliver every client byte that the model gives (100%) and the
       disabled channel none, while it stays in SYNC. DISCARDS must equal the
       model's count. Then rst_n in mid-traffic, with pages queued behind
       out_ready and a burst open, and the first access reads CHANNEL_ENABLE
       as all ones. DISCARDS and the disabled channel's counters read 0, and
       no burst comes out after the reset.

In the short_packets run the aimed reference words came 11.25 to 11.90 ns
after byte 0 for the writes aimed before the window, 15.92 to 16.64 ns for
those aimed after it and 12.51 to 14.39 ns for those aimed inside it.
Channel 1 delivered 2,172 packets and discarded 363, and of the 8 packets in
its windows 4 were delivered and 4 discarded. Channel 4 delivered 944 and
discarded 95, with 3 delivered and 1 discarded in its windows. In every
window but one the packets inside kept the old value, and in the window of
write 23 the packet at 14.39 ns took the new value. DISCARDS read 458.
Channel 4 had 12 packets with a later reference word within a core cycle of
a window, 4 of them inside one. In the long_frames run, enable_workload's
enabled channels delivered 84,086 of 84,086 client bytes, and channel 7
discarded 14 packets.

Bad inputs
~~~~~~~~~~

Each check was seen to fail on a bad input. The bad inputs are copies of the
testbench with one expected value or one step changed, and copies of the RTL
with the enable write moved, made in the build folder. ``make
enable-window-test`` repeats the rows of the window's two edges and of the
reference word timing. Rows marked 1.1 were seen on the release 1.1 bench
and stimulus, and the code of those checks is unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
     - Seen on
   * - Register reset values, write and read, unmapped bits
     - 1.0 RTL, and at N_TRIB = 8 an expected mask one bit wider
     - CHANNEL_ENABLE after reset reads 0, expected FF; reads FF after
       writing FFFFFFFF, expected 1FF
     - 1.1
   * - First access after each reset, reset in a write
     - rst_n left high in the reset step, and the 1.0 RTL
     - CHANNEL_ENABLE in the ring's first cycle reads 5A, expected FF; after a
       write cut at 28 it reads 0
     - 1.1
   * - Lane timing of packet starts
     - one bit of a noted word, and the word count off by one
     - lane 0 carries 666294BC as word 5000, noted 666294BD; word 4001 was
       never noted
     - 1.1
   * - Upper edge of the window
     - RTL with the enable write strobe passed through three more flops in
       the assembler (3 core_clk cycles late)
     - channel 1: packet 2436 entered the lanes at 39810.119 ns
       (reference word 16.119 ns after byte 0 of write 2, window 12.037 to
       15.801 ns), enabled, and was not delivered (12 errors)
     - 1.2
   * - Lower edge of the window
     - RTL whose register file loads the enable at the first core_clk edge
       after the ring node's request toggle (3 core_clk cycles early)
     - channel 1: packet 2399 entered the lanes at 39581.519 ns
       (reference word 11.519 ns after byte 0 of write 0, window 12.037 to
       15.801 ns), enabled, and was not delivered (7 errors)
     - 1.2
   * - Reference word timing
     - packets judged by the lane time of their first byte's word
     - channel 4: packet 1206 entered the lanes at 39916.418 ns
       (reference word 16.133 ns after byte 0 of write 3, window 12.037 to
       15.801 ns), disabled, and was delivered (7 errors)
     - 1.2
   * - One switch in a window
     - the old and new outcomes swapped
     - channel 1: packet 2400 took the old enable after an earlier packet
       took the new one
     - 1.2
   * - Whole packets in order
     - last byte of every fiftieth held packet removed
     - channel 1: packet 527 entered the lanes at 28959.620 ns, enabled, and
       was not delivered (packet 527 of 10 bytes came)
     - 1.2
   * - Both edges exercised
     - 0.01 ns in place of one core cycle
     - channel 1: no reference word within a core cycle outside a window
       (0.295 ns before, 0.318 ns after)
     - 1.2
   * - Aimed packets placed as predicted
     - the data word predicted one lane cycle late
     - channel 1: aimed packet 2399 has its reference word at 39588.377 ns,
       predicted 39589.520 ns
     - 1.2
   * - Later reference words reached
     - channel 4 at alignment 0
     - channel 4: too few packets with a later reference word near the
       windows
     - 1.2
   * - Packet open across pages completes
     - the open packet expected discarded, and the write sent 400 words
       after its start or at once
     - packet 2315 disabled and delivered; the long packet ended before its
       channel was disabled; it started within the window
     - 1.1
   * - DISCARDS exact
     - one more expected, in enable_traffic and in enable_workload
     - DISCARDS reads 451, expected 452 (1.2); 15 against 16 (1.1)
     - 1.2, 1.1
   * - No cut counted for a discarded packet
     - the model's cut left in the expected count
     - channel 1 counter 5 reads 0, expected 1
     - 1.1
   * - Aborted packet placed in its last word
     - the packet one byte longer
     - model: cut at 309 bytes, aimed at 310
     - 1.1
   * - Disabled channel in SYNC
     - PRESYNC expected
     - TRIB_STATUS reads 1DC00021, expected 11 under mask 31
     - 1.1
   * - No page taken by a discarded packet
     - channel 1 enabled during the page shortage, and the 1.0 RTL
     - the watchdog expires, as the shortage step never drains
     - 1.1
   * - Ring timing of writes
     - a stale request time
     - CHANNEL_ENABLE write was not timed at the ring pins
     - 1.1
   * - Workload bytes and discards
     - one byte more expected, the model left unaware of the write, and the
       1.0 RTL
     - enabled channels lost client bytes; model: 0 to 0 discards; channel 7:
       unexpected packet 21
     - 1.1
   * - Nothing after a reset in mid-traffic
     - rst_n left high in the reset step
     - 56 bursts came out after the reset; DISCARDS after reset reads
       00000012
     - 1.1

Weaknesses of the channel enable checks:

* The window assumes no lane skew, as these tests have none. The enable
  depth's allowance of two lane cycles for skew, and the first-lane rule of
  the old-value bound, are not exercised with a write in flight.
* The simulator never resolves a synchronizer late, so the allowance of one
  core cycle on each side of the window is never used. A write that takes
  effect one or two core cycles late, or up to three early, can still pass.
* The aimed writes depend on full-rate GMP and a fixed calendar, and run at
  one set of clock periods and phases. Channel 4 reaches a reference word
  after its first byte with alignment 8 only, and its later data word is
  always five or six ODUC words away.
* DISCARDS never comes near 2^32, so its wrap is not seen.
* The N_TRIB = 20 bench runs enable_registers and enable_traffic only, not
  enable_workload, and as an extra bench it is not run on netlists.

Mutants in the new logic. Release 1.1's own draw put 2 of its mutants in
the logic of the channel enable. The stuck discard input of the DISCARDS
adder was caught by enable_traffic, and ``in_trib < N_TRIB`` stuck at 1 in
the enable select was set aside. A focused run (see Mutant survivors) put
six mutants in the new logic: the DISCARDS adder and its reset value, the
reset qualifier of the discard, the enable write strobe and the enable
select stuck at 0 are caught by the design's bench, which now holds the
enable tests, and the survivor is again ``in_trib < N_TRIB`` stuck at 1.
That mutant needs a word of a tributary of N_TRIB or more at the
assembler, and the calendar stores such a tributary with its enable clear,
so no such word reaches it. The focused run also left seven survivors in
the release 1.0 logic of those modules. Mutant survivors gives the steps
that now catch four of them and the reason the other three cannot be seen
at the ports.


Mutant survivors
----------------

Three mutant runs are used here, each from ``signoff run`` with the
mutants check. The 1.0 draw is the design's own draw on the release 1.0
RTL. The 1.1 focused run is the same check on the RTL with the channel
enable, with every module that release 1.1 leaves unchanged under
[[mutants.keep]], so that the draw falls in gfprx, gfprx_assembler,
gfprx_regs and gfprx_ring. The 1.2 draw is the design's own draw on the RTL
with the channel enable folded in. All three ran with the twelve runs of
the design's bench, and the 1.2 draw and the focused run ran again after
the steps below were added.

.. list-table::
   :header-rows: 1

   * - Module
     - Mutant
     - Draw
     - Test step or reason
     - Outcome
   * - gfprx_assembler
     - bit 3 of the sweep grant's adder stuck at 0, so tributary 3 is never
       swept while it is the lowest waiting
     - 1.1 focused run
     - long_frames, tributary 3 loses its slots mid-packet, and its cut
       packet must come out while it has none
     - caught: channel 3 lost its slots and 1 of its packets did not come
       out
   * - gfprx_assembler
     - bit 6 of the pending aborts stuck at 0
     - 1.1 focused run
     - backpressure, tributaries 4 to 7 move to five slots in a row with
       packets open, so their aborts reach the assembler without a word of
       their own
     - caught: channel 6 expected a packet of 1280 bytes with error, got
       one of 1946 bytes
   * - gfprx_assembler
     - bit 5 of the page number in the free map compare of page 76 inverted,
       so freeing page 108 also frees page 76
     - 1.1 focused run
     - backpressure, channel 5 alone takes the lower 100 pages and channel 7
       the rest, and 8-byte packets on every channel take each page freed
       after the release
     - caught: packet 634 of channel 4 fits no packet sent (and the
       scheduler's assertion desc_channel fails first in a build with
       assertions)
   * - gfprx_assembler
     - bit 4 of the word in the update stage stuck at 0 in the pending
       aborts, so an abort that a word of tributary 4 applied stays pending
     - 1.1 focused run
     - backpressure, after the move to five slots in a row, twelve
       delineation losses of tributary 4, each followed by a short frame and
       packets of 8 to 40 bytes, so that a packet opens in the same run of
       words
     - caught: channel 4 expected packet 1251 of 29 bytes, got packet 1252
       of 33 bytes
   * - gfprx_assembler
     - the two-cut enable of the cut queue stuck at 1
     - 1.0 draw, 1.1 focused run, 1.2 draw
     - needs four cuts waiting (see Known weaknesses)
     - survives
   * - gfprx_assembler
     - ``in_trib < N_TRIB`` stuck at 1 in the enable select
     - 1.1 focused run (set aside in the 1.2 draw)
     - the active calendar check of the calendar run holds the condition
       under which it cannot be seen. A copy of the RTL whose calendar
       accepts tributary N_TRIB fails it (CAL_ACTIVE[17] reads 00000108, an
       enabled slot of tributary 8 with N_TRIB 8)
     - survives, the condition is checked
   * - gfprx
     - page link read enable stuck at 1 at the register file
     - 1.1 focused run
     - not seen at the ports. The scheduler uses the link read data only in
       the cycle in which a read lands, so the extra reads are never used.
     - survives
   * - gfprx_regs
     - the pending request inverted in the copy of the request's address and
       data
     - 1.1 focused run
     - not seen at the ports. The copy is then taken in every idle cycle
       without a request, the last time in the cycle before the synchronized
       toggle shows. The ring node holds the fields from the toggle's edge to
       the acknowledge, so that copy already holds the request.
     - survives
   * - gfprx_regs
     - the discard register stuck at 0 in the DISCARDS adder, and three more
       mutants of the channel enable (the discard's reset qualifier, the
       enable write strobe, bit 6 of DISCARDS' reset value)
     - 1.1 focused run, and the first also in the 1.2 draw
     - enable_traffic, enable_workload and enable_registers, now in the
       short_packets, long_frames and ring runs
     - caught, for example DISCARDS reads 0, expected 614
   * - gfprx_buffer_bank
     - the read select stuck at 1 in the read capture of bank 7
     - 1.0 draw, 1.2 draw
     - not seen at the ports. The macro's read port changes only on a read,
       and every read is captured in the next cycle, so an extra capture
       loads the value already held.
     - survives
   * - gfprx_gfp_chain
     - bit 3 of the second header of table entry 15 inverted
     - 1.0 draw, 1.2 draw
     - not seen at the ports. Entry 15 is the header at byte 12, so the
       next header lies in the next word, its second-header flag is always 0
       and every use of the pointer is gated by that flag.
     - survives
   * - gfprx_clock_gate
     - the clock of the gate of lane 1's FIFO entry 2 inverted
     - 1.0 draw, 1.2 draw
     - not seen at the ports. The entry then takes the capture flops' word at
       the falling edge before its own rising edge. The capture flops hold
       that word for the whole lane cycle, and the write pointer moves only
       at the rising edge, so no read can reach the entry early.
     - survives
   * - gfprx_stats
     - take_valid stuck at 1 in the take decode
     - 1.0 draw, 1.2 draw
     - not seen at the ports. Outside the zeroing pass a take without valid
       names only channels of N_TRIB and above. In the 64 cycles of the
       zeroing pass every accumulator is already 0 and no event can arrive,
       because frame sync and multiframe lock come first.
     - survives
   * - gfprx_framer
     - the candidate bit stuck at 1 in the clear of the miss count on a
       confirm
     - 1.0 draw, 1.2 draw
     - not seen at the ports. The miss count is only read while locked, and
       lock is only entered through a confirm, which clears it.
     - survives
   * - gfprx_scheduler
     - the reset value of the output FIFO entries' last-word flag inverted
     - 1.0 draw, 1.2 draw
     - not seen at the ports. The flag only forms the burst event of a pop,
       and after reset every entry is written before it is popped.
     - survives

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all modules
     - Before, control
     - After, all modules
     - After, control
   * - 1.0 draw
     - 27 of 30
     - 16 of 20
     - not run
     - not run
   * - 1.1 focused run
     - 24 of 30
     - 14 of 20
     - 28 of 30
     - 14 of 20
   * - 1.2 draw
     - 27 of 30
     - 15 of 20
     - 27 of 30
     - 16 of 20

In the focused run the new steps catch four mutants of the 1.0 logic. Its
other survivors are the page link read enable, the register file's copy of
a request, the cut queue's two-cut enable, ``in_trib < N_TRIB`` and four
mutants of the channel enable that only the enable runs reach. The 1.2 draw
holds none of the mutants that the new steps catch. With the channel
enable runs in the design's bench it catches the DISCARDS adder as well
(16 of 20 in control logic, commit b9879f1), and its one catchable
survivor is the cut queue's two-cut enable. The others are the bank read
capture, the chain table entry, the lane FIFO clock gate, the statistics
take, the framer's miss count and ``in_trib < N_TRIB``. The new steps add about 2 s to
the twelve runs, measured one run at a time (backpressure from 1.2 s to
3.0 s, calendar from 2.6 s to 2.7 s, long_frames and reset unchanged
within 0.2 s). The workload run is unchanged and still gives 84,293 cycles
and 100% throughput. The changed runs also pass in the four-state
simulator.

Running
-------

``signoff run signoff/gfprx.toml --only design,bench`` builds the bench
with Verilator and runs all twelve runs, which took 22.9 s together on the
full design (workload 1.9 s, short_packets with enable_traffic 2.5 s,
long_frames with enable_workload 2.5 s, ring with enable_registers 1.3 s,
calendar 3.4 s and the other seven 1.2 to 2.1 s each), against 18.8 s for
the twelve 1.0 tests alone. The bench's budget in design.json is 30 s.
Coverage and mutants also build the N_TRIB = 20 bench and run its two runs.
The loop check of the model runs with ``verilator --binary --top-module
gfprx_model_check model/gfprx_model_pkg.sv model/gfprx_model_check.sv``.
The four-state runs are described in tools/. ``make enable-window-test``
builds the bench on the three fault copies of the table above and runs
enable_traffic on each, in about 4 minutes with 3 jobs.

The function checks (``--only lock,design,bench,coverage,mutants``) pass.
Coverage is 99.88% of lines and 99.68% of branches (1,697 of 1,699 and 627
of 629), and 99.9% and 99.7% by the design's bench alone, which is what
binds at a release. The mutants check caught 27 of 30 and 16 of 20 in
control logic, every one of them with the design's bench alone. On the
synthesized netlist gatesim passes every run, the folded tests included,
from three random starts and from all ones. Its runs on the final routed
netlist have not been made yet.

Release 1.3
-----------

Release 1.3 adds clock gates at the same function. The locked bench and
model are those of 1.2, so power is measured on the same workload, and the
tests that the gated logic needs are in an extra bench (``tb_power``,
top ``gfprx_power_tb``), judged at the ports only, since sign-off's mutant
check runs it on a flattened netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Seen to fail on
   * - commit_sweep
     - a calendar commit written in each core cycle from -3 to +3 around
       multiframe starts goes active exactly once, never cleared without a
       swap (DR-P2)
     - an active calendar loaded from an enable formed a cycle early
   * - bank_reads
     - held and sparse output reads, every packet against the model
     - an output FIFO gate left open one cycle after its push
   * - register_hold
     - SCRATCH, CHANNEL_ENABLE, the calendar and counters hold over idle
       gaps, other writes and traffic
     - SCRATCH loaded on any register write
   * - reset_hold
     - every reset value after resets in three orders, both calendars
       included, and the first access in the ring's first cycle
     - CHANNEL_ENABLE loaded in the first cycle after reset (DR-P6); the
       standby calendar and Cm gates without their reset term
   * - reset_counts (N_TRIB = 8 and 20)
     - every channel carries short packets, the port drains a backlog at
       one word a cycle, rst_n falls in mid-burst, and after a new start
       every counter equals the port's counts exactly
     - the statistics accumulator gates of 18 channels without their reset
       term, the channel list gates of channels 8 to 19 a cycle late (first
       caught by this run in the enable mutant draw)
   * - event_counts
     - a wrong marker on one lane, a lost marker on all, a wrong OMFI and a
       dead lane raise MARKER_ERRORS, FRAME_LOSSES, MULTIFRAME_LOSSES and
       OVERFLOWS, which read 0 after a reset
     - the OVERFLOWS, FRAME_LOSSES and MULTIFRAME_LOSSES gates without
       their reset term (MARKER_ERRORS' is caught first by the locked
       reset_lanes run)
   * - reset_calendar
     - the source runs on across a reset, so a tributary that lost its
       slots meets its old JC frame before the first multiframe start; its
       active Cm must read 0
     - the size gate without its reset term
   * - rehunt_joins (N_TRIB = 8 and 20)
     - ten re-hunts under packets of 260 to 600 bytes, 50 frames apart,
       fill the scheduler's join queue with cut joins; every packet and
       counter against the model
     - each of the ten join queue entry gates that exist only at
       N_TRIB = 20 stuck open

All runs pass on the 1.2 and 1.3 RTL, in the simulator and in sign-off's
coverage check (commit b2a4c1a). The bench drives each lane's valid and
marker, so that one lane can go dead or carry a wrong marker, and tells the
model of a re-hunt in order with the words. ``make lockstep`` runs 1.2's
RTL (from history) and 1.3's side by side under the twelve runs, the two at
N_TRIB = 20 and the ten of ``tb_power``, and compares every port output
after the first reset: 24 runs, 4,359,778 cycles, no difference (commit
6c4bd1d). Until that commit the lockstep named the design bench's top for
every run, so the extra bench's runs did not elaborate and ``make signoff``
ended in LOCKSTEP FAIL after sign-off had passed (release run R4). Its
fault test fails it on a changed ID register, an error flag on every end of
packet, a broken source and a run that compares nothing. It stands in for
the equivalence proof, which the gated macro clocks rule out (tools/).

In runs S5, R4 and R6 the bench, coverage, mutants and gatesim checks
pass. Coverage is 99.88% of lines and, in R6, 99.68% of branches (616 of
618), the same two uncovered branches as 1.2 (627 of 629). S5 read 99.52%:
1.3 clocks the standby calendar only in reset and with a calendar write,
which needs a slot below 20, so the write's implicit hold branch has no
input that reaches it, and the sign-off configuration now excludes it with
that reason (``signoff/gfprx_common.toml`` from release 2.0). The mutant draw (a new draw, since the RTL changed) caught 26 of 30
and 16 of 20 in control logic, against 27 and 16 in 1.2. Two survivors are in the new logic, and both are
equivalent at the ports:

* a buffer bank's ``read`` stuck at 1 in ``read && !write0`` (``read_q``,
  which opens the read capture gate in every cycle without a write): the
  macro's read port changes only on a read, and every read is captured in
  the next cycle, so a capture in any other cycle loads the word already
  held;
* ``state == IDLE`` stuck at 1 in the ring registers' access gate enable:
  the ring node holds address, data and direction from its request toggle
  until it sees the acknowledge, so a load while the request is pending
  gives the values already held, and in IDLE nothing that loads reads the
  access registers.

No port-level test can tell either apart; they cost only clock power. A
third survivor is an inverted bit of ``out_second`` in the delineator's
header chain and a fourth an inverted clock at one lane FIFO gate, logic
that 1.3 did not change.

``make enable-mutants`` is the draw over the new gate enables that design
review row DR-P6 asks for. Every elaborated copy of a gate added since 1.2
gets its enable stuck at 1, its reset term removed, or, for a macro or read
capture gate, its enable a cycle late or closed on one kind of access, one
mutant at a time, under every bench run that builds the copy. A copy is
named by its path below the bench's top. The first script named it with
the top, so each copy was mutated once under the design bench and once
under the extra bench, each twin seeing only its own bench's runs: 410
entries for 241 mutants, 100 survivors. Counted once per copy, the same
tests left 14 survivors; the runs above and five reasons then bring the
draw (commit 6fe9831, 1,202 s with four mutants at a time) to:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Mutants
   * - caught
     - 157
   * - equivalent by construction (reason in the script)
     - 80
   * - out of reach of a short run
     - 2
   * - survived
     - 2

The equivalent ones are open macro and read capture gates (the macro's own
enable pins decide every access, its read port holds), open gates whose
registers keep their own load conditions, the ring's access gate stuck
open (above), the output FIFO's control fields without reset (the port's
control outputs count only with out_valid, and an entry is offered only
after its push has loaded it; the reset keeps them known for the four-state
check), the size gate a cycle late (sizes are read at a multiframe start
only for a tributary that the swap changed, whose Cm is then 0) and the
LANE_RESETS counter without reset (a lane goes into reset only with
rst_n, whose core reset reaches the counter in the cycle that the event
would, so the counter never leaves 0). Out of reach: the latched high half
stuck open or without reset, which differs only after a per-channel counter
reaches 2^32 (4.3 GB on one channel, 0.34 s at 100 Gb/s). The two survivors
were misses at release 1.3: the statistics accumulators of channels 8 and 9
without their reset term, at N_TRIB = 20. reset_counts catches the other 18
copies. A probe of the run showed why: the core reset arrived while the
sweeper was taking channel 8's three entries and then channel 9's, so both
channels' accumulators were empty when the reset reached them. The check
therefore ended in ENABLE MUTANTS FAIL and was not part of ``make signoff``
in release 1.3.

A probe also found that with re-hunts 25 frames apart at N_TRIB = 20 the
RTL counts two cut packets on a channel where the model's range allows one,
in 1.2's RTL and 1.3's alike, with every delivered packet matching.
rehunt_joins therefore spaces its re-hunts by 50 frames. Release 1.4 below
settles both items and the lockstep from a random start.

Release 1.4
-----------

Release 1.4 keeps the RTL, the locked bench and the locked model of 1.3.
Three items open at 1.3 are closed or listed here, with two new runs of the
extra bench:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Seen to fail on
   * - reset_sweep (N_TRIB = 20)
     - every channel carries one-word packets, so each ends a burst about
       every 30 core cycles. rst_n falls four times in traffic, each time at
       another phase (8, 24, 40, 56) of the core cycles counted from the last
       release, which is the sweeper's entry. After each reset, the zeroing
       pass and one whole sweep, all 120 per-channel counters must read 0
     - the statistics accumulator gates of channels 8 and 9 without their
       reset term (EM1)
   * - rehunt_close (N_TRIB = 20)
     - the ten re-hunts of rehunt_joins at 25 frames apart
     - fails on the RTL, a listed miss (below)

The interface description gives the per-channel counters by the events they
count (Register ring), and the specification has the sweeper zero both RAMs
after reset before it counts (Statistics), so a counter read after a reset
with no traffic since must be 0. The register table of the interface
description gives that reset value for COUNT_LO and COUNT_HI.

Re-hunts 25 frames apart
~~~~~~~~~~~~~~~~~~~~~~~~

Run F1 is rehunt_close in the simulator with a copy of the extra bench that
also prints the model's tributary state, the RTL's framer state, multiframe
lock and cut events (outside the repository). Every channel has one of the
20 slots, so it receives 47.6 words per ODUC frame and one ODUflex frame of
956 words takes 20.08 ODUC frames (21.95 us). After a re-hunt the RTL needs
a FAS candidate and its confirmation one ODUflex frame later before a
channel delivers again, so most re-hunts 25 frames apart find every framer
still out of frame. Channel 0 of F1, with frames counted from the first
source word (1.093 us each):

.. list-table::
   :header-rows: 1

   * - Time (us)
     - Frame
     - RTL
     - Model
     - Packets cut, RTL / model range
   * - 50.25
     - 46.0
     - re-hunt 1 cuts the open packet
     - cuts its open packet of 17 bytes
     - 1 / 1 to 1
   * - 78.0 to 218.06
     - 71.4 to 199.6
     - re-hunts 2 to 7 find the framer out of frame
     - the same
     - 1 / 1 to 1
   * - 221.86
     - 203.0
     - multiframe locked again, tributary words pass
     - holds every tributary (resync_slack = 3)
     -
   * - 223.06
     - 204.1
     - FAS candidate
     - still holding, the FAS is not seen
     -
   * - 224.32
     - 205.3
     -
     - restarts the tributaries, framer searching
     -
   * - 245.01
     - 224.2
     - FAS confirmed 956 words later, in frame, then SYNC and a packet open
     - first FAS candidate since the restart
     -
   * - 246.34
     - 225.4
     - re-hunt 8 cuts the open packet (128 bytes delivered with out_error)
     - framer out of frame, nothing open, nothing counted
     - 2 / 1 to 1

The same sequence holds on 17 of the 20 channels, all in frame between
244.96 and 245.09 us. Channels 9, 16 and 19 had no client byte of a packet
at re-hunt 8 and count 1. The bench reads counter 5 as 2 where the model
allows at most 1 (0 to 1 on channel 2), and every packet matches, because
the packets after re-hunt 1 fall in the model's window, where a cut packet
is allowed.

We judge the RTL right by the specification's rules:

* A re-hunt ends frame sync and multiframe lock, and the words after the row
  4 OH word of the locking frame are numbered and passed (Multiframe). Cm
  and the accumulators go on from their values (GMP), so the tributary's
  data words flow again from the relock, 3.5 frames after the re-hunt.
* The abort takes the framer out of frame and clears its candidate, and the
  search goes on with the next data word. A FAS found again at the same
  offset 956 words later takes it in frame (ODUflex framer). The candidate
  at 223.06 us is therefore valid, and the framer is in frame at 245.01 us.
* The interface description cuts a packet from its first client byte on
  when its tributary is aborted and counts it once as a packet cut (Burst
  output, and counter k = 5 under Register ring). The packet open at re-hunt
  8 had 128 client bytes or more, so the second cut is required.

The model holds every tributary for three frames after its own relock
(``resync_slack``), because the DUT may relock up to three frames after it.
A FAS that falls in those frames is seen by the RTL and not by the model,
whose framer then goes in frame one ODUflex frame later. The window covers
the packets of that difference, but the cut range grows only when the model
itself has a packet open, so the locked model is wrong here. The correction
for the model: a loose abort (``abort_loose`` with ``cut_exact`` 0) of a
tributary whose channel window is still open, with no exact packet since the
last loss of every tributary, raises ``cuts_max`` of that channel by one even
when the model holds no open packet. The ranges of frames dropped and
delineation losses follow the same rule where a run has them. The run stays
in and fails (``make rehunt-close``), listed in signoff/pending with its
figure. It is not an extra bench of the sign-off configuration, because
sign-off's coverage and mutant checks need every run to pass unmutated and
end in ERROR on a failing one (seen with rehunt_close there: ``error run:
run test=rehunt_close of gfprx_power_tb does not pass``). rehunt_joins keeps
its 50 frames.

Enable mutants
~~~~~~~~~~~~~~

Run EM1 is ``make enable-mutants`` on commit 83a0c29 with one simulator
thread a run and four runs at a time, on a machine shared with layout runs:

.. list-table::
   :header-rows: 1

   * - Outcome
     - 1.3 (commit 6fe9831)
     - 1.4 (EM1)
   * - mutants
     - 241
     - 241
   * - caught
     - 157
     - 159
   * - equivalent by construction
     - 80
     - 80
   * - out of reach of a short run
     - 2
     - 2
   * - survived
     - 2
     - 0
   * - time
     - 1,202 s
     - 1,394 s

EM1 ended in ``ENABLE MUTANTS PASS with 2 survivors out of reach of a short
run``. The two former survivors are caught by reset_sweep in its first
reset, at phase 8:

.. code-block:: text

   u_stats.g_acc[8].u_gate  reset term removed  CAUGHT by reset_sweep_gfprx_n_trib_20: ERROR: 60124000: channel 8 counter 0 reads 1, expected 0
   u_stats.g_acc[9].u_gate  reset term removed  CAUGHT by reset_sweep_gfprx_n_trib_20: ERROR: 61452000: channel 9 counter 0 reads 2, expected 0

A probe of reset_sweep (outside the repository) listed the channels whose
packet or byte accumulator held a count when the reset reached the
statistics. The four resets left out channels 0, 13, 15 and 18 in the first,
1 to 7 in the second, 7 in the third and 12, 13, 15 to 17 in the fourth, so
every channel held counts in at least two of them. The out-of-reach pair,
the latched high half stuck open or without reset, keeps its reason.
``make signoff`` now runs the draw among its own checks.

Lockstep from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run LS1, the lockstep with random starts from seeds 3 and 11, failed both
start runs with every output equal (84,208 core cycles, no mismatch) and the
bench passing. The simulator reported 11 failed assertions of the
assembler, the scheduler and the statistics of 1.3's RTL from seed 3, and
14 of the assembler and the scheduler of 1.2's RTL from seed 11, all at
941 ps, the second core_clk edge. Each unit arms its assertions at its first reset cycle. From
a random start the reset pipeline can hold a 1 ahead of a 0, so the
internal reset pulses for one cycle before rst_n has reached it, the
assertions arm, and the next cycle checks a random state. The fault is in
the harness, not in the RTL, whose arming relies on the unknown start of a
four-state run.

The lockstep now holds both revisions' assertions off (``$assertoff``) until
rst_n has been low and is high again, and the random starts from seeds 3
and 11 run by default. In run LS2, ``make lockstep`` against release 1.2's
RTL passed 27 runs (the 25 bench runs and the two random starts), 4,963,004
cycles, with no mismatch. Its fault test runs both random starts against the
RTL's own copy, which must pass, and a reference whose write order assertion
fails in every cycle, which must fail from seed 3 after the reset. It passed
with that case failing as planned.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

Run SF1 is ``signoff run signoff/gfprx.toml --only
lock,design,bench,coverage,mutants -j 6`` on commit eedaeba, with reset_sweep
among the extra bench's runs, on a machine shared with layout runs. The lock
check had no lock folder beside the work tree and judged nothing (N/A). The
other four passed, and neither figure dropped against release run R6:

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (1.3)
     - SF1 (1.4)
   * - Lines covered
     - 99.88%
     - 99.88%
   * - Branches covered
     - 99.68%
     - 99.68%
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30 (86.7%)
   * - Mutants caught, control logic
     - 16 of 20
     - 16 of 20 (80.0%)

The RTL is that of 1.3, so the draw is the same. The two uncovered branches
are those of 1.3, and the eight survivors are the four of the 1.3 draw
described above and, in control logic, the statistics take, the cut queue's
two-cut enable, the framer's miss count and ``in_trib < N_TRIB``, each with
its reason under Mutant survivors. The
design's bench took 40.5 s in SF1, against 32.0 s in S4 on a loaded machine,
with the same runs. Coverage took 444 s, the bench 452 s and the mutants
1,061 s.

Spare cells
~~~~~~~~~~~

The spare groups are judged by the floorplan check, on the globally placed
database in CI and on the final database in ``make signoff``, and by the
runs that take the netlist as it stands:

.. list-table::
   :header-rows: 1

   * - Item
     - Holds
   * - scan/coverage
     - every scan flop but the planned 109 spare flops is in exactly one
       chain, and no spare flop is on a chain
   * - spares/groups, spares/flops
     - 109 groups and 109 spare flops, the counts that the flow settings
       plan
   * - spares/cluster
     - each group has its 13 planned cells and masters within two rows and
       3.3 um, every input on the group's own tie net from its tie cell,
       every output open and the flop clocked by core_clk
   * - spares/unchanged
     - every spare cell of the floorplan is in the later database with the
       same master, place and orientation, and none is added
   * - spares/distance/REGION
     - the farthest standard cell of the region is within 15 um of a spare
       of each kind, centre to centre. Regions are the core, each gap of
       under 40 um between neighbouring macros and each lane's quarter of
       the west strip, where the flop distance counts only core_clk flops.
       Cells that global placement leaves over a macro or its halo are
       left out and counted, and none is left out on the final database

``tests/check_floorplan.sh`` moves one spare inverter 30 um off its group,
which must fail exactly spares/cluster and spares/unchanged, and removes
one whole group with its tie net, which must fail spares/groups and nothing
outside the spare and scan coverage items. Both cases failed as they must
in ``make floorplan-check`` on the placed database of run T1, and run in
CI. spares/cluster also failed on a placed trial database
whose spare flops were unclocked (run P1). Scan shift through all 13 chains,
the four-state reset check, the equivalence of the placed netlist to the RTL
and sign-off's gate-level simulation of both netlists all run with the
spares present.

Open after release 1.4
~~~~~~~~~~~~~~~~~~~~~~

* rehunt_close fails on the locked model's range of packets cut until the
  model is corrected as above.
* No run reads a counter during the zeroing pass after a reset, or
  COUNT_HI before the first COUNT_LO read after a reset. The counter reads
  after a reset in reset, enable_workload, register_hold, reset_hold and
  reset_sweep all follow other register accesses, by which time the pass
  has ended.
* The out-of-reach enable mutants (the latched high half) stay unseen.
* Releasing assertions at the end of rst_n assumes that every unit leaves
  reset within a few cycles of it, which holds for the specification's
  reset pipeline of three stages.

Release 1.4.1
-------------

Release 1.4.1 keeps the RTL, netlist and layout of 1.4 and corrects the
reference model's range of packets cut after a re-hunt. The testbench and
the limits stay locked, and model/ and tb/ stay as they are from 1.4.1 on,
until release 2.0 folds release 1.5 into model/ (Release 2.0, step 1).

What the model got wrong
~~~~~~~~~~~~~~~~~~~~~~~~

After a loss of every tributary the model restarts the tributaries
``resync_slack`` frames (three in every re-hunt run) after its own
multiframe relock, because the DUT may relock anywhere in those frames. The
DUT passes the tributary words from its own relock, so a FAS among the held
words can take its framer in frame one ODUflex frame before the model's
(Re-hunts 25 frames apart, above). The window that the re-hunt opened covers
the packets of that difference. The cut range did not, because the model
raised ``cuts_max`` only for a packet that it held open itself, so a
re-hunt that met a channel in this state allowed no cut where the DUT must
cut one. rehunt_close showed it on 17 of the 20 channels (run F1 at 1.4).

The correction
~~~~~~~~~~~~~~

Each tributary counts the words that it holds back after the relock
(``held_words``). The DUT may lead the model when the held words alone hold
more than one ODUflex frame (956 words), or when the model's FAS candidate,
or the candidate that took it in frame, lies less than 956 words after the
start of the held words, so that the FAS before it fell among them. A
re-hunt (``abort_loose`` with ``cut_exact`` 0) of a tributary that holds no
open packet in the model, whose channel window is still open with no exact
packet since the last loss of every tributary, and which may lead in this
way, raises that channel's ``cuts_max`` by one. An enabled channel only is
counted, since a discarded packet is not cut. Frame and multiframe losses
(``cut_exact`` 1) and every other range are as before.

The model cannot follow the FAS in the held frames exactly. Whether the DUT
sees it depends on where in those frames the DUT relocked, which is set by
the deskew's marker timing and is not known to the word. Following it would
pick one of two outcomes that are both right, so one more allowed cut is the
narrowest correct range.

Frames dropped and delineation losses follow the same rule where a run has
them. No run has a dropped frame or a delineation loss in a stretch where
the DUT may lead, so the model leaves those ranges as they were, and every
run passes with them (run MR1 below). A run that damaged the stream there
would need them widened too.

Ranges that the correction widens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run MR1 is ``make model-ranges`` on commit 4bfe65f. It runs every run of
the design's bench and of the three extra benches (26 runs) under 1.4's
model (commit bdda343) and under the corrected one, with a copy of each
bench that prints each per-channel counter read with the model's range, and
compares the 1,460 reads of the 24 runs that read counters
(``scripts/bench_sweep.py``). Under 1.4's model only rehunt_close failed.
Under the corrected model all 26 runs pass, and only these ranges changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Counter
     - 1.4 model
     - Corrected model
     - Channels (value read)
   * - rehunt_close (N_TRIB = 20)
     - packets cut
     - 1 to 1
     - 1 to 2
     - 0, 1, 3 to 8, 10 to 15, 17, 18 (2), 9, 16, 19 (1)
   * - rehunt_close (N_TRIB = 20)
     - packets cut
     - 0 to 1
     - 0 to 2
     - 2 (2)

Every other range of every run is unchanged: workload, short_packets,
deskew, reset, reset_lanes, errors, long_frames, backpressure, calendar,
ring, abort, cuts, enable_traffic at N_TRIB = 20, the eight runs of the
gated-logic bench, and reset_counts, reset_sweep and rehunt_joins at
N_TRIB = 20. enable_registers reads no per-channel counter.

Cut count faults
~~~~~~~~~~~~~~~~

``make cut-count-test`` (in ``make signoff``) runs the bench on copies of
rtl/ with one change each and needs a failing run on counter 5. It runs
cuts, abort, errors, deskew, rehunt_joins and rehunt_close at N_TRIB = 20,
reset_lanes and short_packets, and stops at the first failure. A full run
of all 26 runs on each copy (run CF1) gave:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Runs that fail
   * - cut_without_packet
     - every abort counts a cut, whether the word or the abort sweep applies
       it and whether or not a packet is open
     - 21 of 26, rehunt_close included (cuts: counter 5 reads 37 where 36
       is exact)
   * - cut_twice
     - a cut adds two to its accumulator
     - 13 of 26, rehunt_close included (cuts: 72 where 36 is exact)

A first form of cut_without_packet changed only the word's abort and
passed every run, because an abort of a tributary with no word in the
assembler is applied by the sweep. The case was changed to cover both.

rehunt_close now runs in the third extra bench of the sign-off
configuration at N_TRIB = 20, so it counts in coverage and mutants, and
``make rehunt-close`` and its row in signoff/pending are gone.

Run SF2 is ``make signoff-function`` on commit 4bfe65f, with rehunt_close
in the third extra bench, on a machine shared with layout runs. Lock,
design, bench, coverage and mutants passed in 17 min 13 s. Coverage stays at
99.88% of lines and 99.68% of branches, and the draw at 26 of 30 mutants
(80% of control, 16 of 20), as in SF1, since the RTL is that of 1.3.

Sign-off's mutant check builds the design once, at its default of
N_TRIB = 8, and runs every extra bench against that build, although it
passes each bench's define to the compiler. In S8 its copy of rehunt_close
reported 8 channels, where the coverage check's copy reported 20. The
N_TRIB = 20 runs therefore add 8-channel runs to the mutant check, and the
channels above 7 are judged for mutants only by ``make enable-mutants``,
which builds each run with its own define. Coverage and the bench run at
both sizes as configured.

Release 1.5
-----------

Release 1.5 adds STATUS bit 21 (alignment lost) and the CONFIG revision as
a metal-only change. The make targets and files that this section names
are those of its release commit, 50ad589, and release 2.0 folds the runs
into tb_power/ (Release 2.0, step 1). rtl/, model/, tb/ and tb_power/ stay
as in release 1.4.1, and eco/ holds the changes as patches, which ``make
eco2-source`` applies to a copy in build/eco2/src with no fuzz. The model
patch gives the model the revision, the sticky bit and a window for a
clearing write in flight (``status_write_start`` and
``status_write_end``), in the way the channel enable's write window is
held. The new runs stand in a patch to the
copy of the gated-logic bench, which the ECO configuration
(signoff/gfprx_eco2.toml) runs as an extra bench at N_TRIB = 8. The
revision run at N_TRIB = 20 stands in eco/size_bench.toml, for the reason
given under Running. The bench copy also gains a lane clock that can stop,
a frame loss and a dead lane that the model is told of, and a re-hunt
placed on a chosen lane edge or on the first word after a reply starts. The
locked bench needs no patch, because its CONFIG and STATUS reads mask the
new bits.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Seen to fail on the 1.4.1 RTL (run AL2)
   * - alignment_events
     - four channels in traffic: an ODUC frame loss and a multiframe loss
       leave the bit clear, with FRAME_LOSSES and MULTIFRAME_LOSSES as the
       model counts them and no re-hunt counted. A marker mismatch sets it
       and MARKER_ERRORS reads 1. A STATUS write of all ones but bit 21,
       bit 21 written to nine other addresses (0001, 0002, 0004, 0007, 0013,
       0083, 0103, 1003, 8003) and a STATUS read whose data bytes carry bit
       21 leave it, and bits 0 to 2 and 16 to 20 do not move. A write with
       bit 21 clears it, and all ones or 0 written to the clear bit leave it
       clear. A second mismatch sets it again. Every packet and counter
       against the model
     - after a marker mismatch: STATUS reads 000f1100, alignment lost
       expected 1
   * - alignment_overflow
     - lane 1 carries no word for 1500 words in traffic. Halfway through,
       the deskew is hunting, OVERFLOWS has counted, MARKER_ERRORS and
       LANE_RESETS read 0, and the bit is set. After the lanes lock again a
       clearing write leaves it clear for 12 frames with no new count.
       Every packet and counter against the model
     - alignment lost not set by the overflow: STATUS reads 000f0400
   * - alignment_window
     - 15 re-hunts placed around a clearing write, judged by the model's
       window and by both of the interface's bounds (below). MARKER_ERRORS
       reads 15
     - trial 3: re-hunt word taken 32.039 ns after byte 0, alignment lost
       reads 0, expected 1
   * - alignment_resets
     - the bit set before each reset. A core reset with the domains released
       together and one with the core released last clear it, a ring reset
       alone keeps it, and a core reset after that clears it. The ring's
       first packet after each reset, in its first cycle, reads STATUS.
       After the ring reset alone MARKER_ERRORS, LANE_RESETS and SCRATCH
       keep their values
     - first stream, after the re-hunt: STATUS reads 001f1200, alignment
       lost expected 1
   * - revision, at N_TRIB = 8 and 20
     - CONFIG reads revision 1 and N_TRIB, taken from the define that sets
       the top's default, after reset, after writes of all ones and of 0,
       and as the first access after a reset in both release orders
     - CONFIG after reset (0001) reads 00000008, expected 00000108 (and
       00000014, expected 00000114, at N_TRIB = 20)

A re-hunt is made by lane 0's marker on a word between frame starts. The
word lies at least 24 words after a frame start and 26 before the next.
Lane 0 then overflows while it holds the stray marker and drops it, and the
deskew locks once, at the next frame start (specification, Deskew). Nearer
the next start, lane 0 would not overflow in time, the deskew would lock on
the stray marker and count a second mismatch. MARKER_ERRORS reads exactly
one count a re-hunt in alignment_events and alignment_window.

Judging the clear window
~~~~~~~~~~~~~~~~~~~~~~~~

We derive the window from the specification (Alignment depth, Clear timing,
Write timing), with T the core_clk period, L the lane period, R0 the
ring_clk edge that takes byte 0 of the clearing write and C the lane edge
that takes the re-hunt's word.

* The request toggles at R0 + 8 ring_clk cycles (32 ns). The core's first
  synchronizer flop takes it at the next core_clk edge, or at the one after
  where it resolves late, and the clear takes effect 3 core_clk cycles later,
  at E. E therefore lies after R0 + 32 ns + 3T and no later than R0 + 32 ns
  + 5T.
* The bit is set at S, more than L + 4T and at most L + 6T after C. These
  are the stage table's counts with the skew row at 0, because these runs
  have no lane skew.
* The bit stays set when S is at or after E, since the set wins at one
  edge.

A re-hunt is therefore cleared when C is at or before R0 + 32 ns - L - 3T,
and left set when C is at or after R0 + 32 ns + T - L. At the bench's
periods (941 ps and 1143 ps) these are **R0 + 28.034 ns and R0 + 31.798
ns**, a window of four core_clk cycles. The interface alone bounds it by the
alignment depth, 9.41 ns before R0, and by the reply's first byte, which
left 48.0 ns after R0 in every trial. The model takes the window from these
two times: a re-hunt whose word is taken inside it may leave the bit either
way, and the others must give the one outcome.

Each trial clears the bit, places one re-hunt and writes STATUS with bit 21
set at a chosen ring_clk edge, and reads STATUS after the reply. A re-hunt
before the depth is placed first, and the write then goes at the first
ring_clk edge more than the depth after its word. A re-hunt after the reply
goes on the first suitable word that the source makes after the reply's
first byte. The others are aimed like the channel enable's writes, at a
ring_clk edge and a lane edge whose distance falls in the chosen range. The
run fails when a write's byte 0 or a re-hunt's word is not taken where it
was aimed. In run AL1:

.. list-table::
   :header-rows: 1

   * - Place
     - Trials
     - Word taken after byte 0 (ns)
     - Cleared
     - Left set
   * - more than the depth before
     - 2
     - -12.946, -12.837
     - 2
     - 0
   * - 0.1 ns to one core cycle below the window
     - 4
     - 27.195 to 27.709
     - 4
     - 0
   * - inside the window
     - 3
     - 29.726, 30.760, 30.866
     - 0
     - 3
   * - 0.1 ns to one core cycle above the window
     - 4
     - 32.039 to 32.417
     - 0
     - 4
   * - after the reply's first byte
     - 2
     - 53.320, 53.429
     - 0
     - 2

The simulator has no late synchronizer, so the RTL switches between 27.709
and 29.726 ns in this run, about one to two core_clk cycles above the lower
edge. A clear three core_clk cycles late fails the trials just above the
window, and one three cycles early fails the trials just below it (fault
cases below).

Resets
~~~~~~

A reset of the ring domain alone is rst_n for 16 ring_clk cycles while
core_clk and the lane clocks are held. The ring's first packet reads STATUS
while core_clk is still held, core_clk runs again 60 ns after rst_n rises,
and the lane clocks after the reply. Holding the lane clocks keeps the lanes
in reset until the core has seen it, so the core holds their pointers at
zero. The deskew is left hunting first, by stopping the source right after
a re-hunt, so that the core counts no re-hunt when it sees the lanes in
reset.

In release 1.5 the core's acknowledge toggle kept its value across a ring
reset alone, while the node's request toggle returned to 0, so the run
makes an even number of accesses after the last core reset before it. In a
copy of the bench that made the number odd and a copy of the RTL that
printed each access in the core (run AL5, outside the repository), the
STATUS read in the ring's first cycle returned 00000000, the data of the
last read before the reset (LANE_RESETS), and the core made no access for
it. The repairs of release 2.0 mend this, and domain_ring tries both
parities (Release 2.0, repairs).

Fault cases
~~~~~~~~~~~

``make eco2-fault-test`` copies the patched RTL, changes the register file
in one place and runs the run meant to catch it, which must end in BENCH
FAIL. Run AL4 caught all ten:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Run and first error
   * - frame_loss_sets
     - FRAME_LOSSES' event in the set term
     - alignment_events: after an ODUC frame loss, STATUS reads 002f0807
   * - multiframe_loss_sets
     - MULTIFRAME_LOSSES' event in the set term
     - alignment_events: after a multiframe loss, STATUS reads 002f0d07
   * - overflow_left_out
     - the set term without the overflow event
     - alignment_overflow: alignment lost not set by the overflow
   * - clear_on_read
     - the clear without the write strobe
     - alignment_events: after a STATUS read with bit 21 in its data,
       STATUS reads 000f0207
   * - clear_on_any_page
     - the clear decode without the page
     - alignment_events: after bit 21 written to other registers, STATUS
       reads 000f0207
   * - clear_without_bit
     - the clear without bit 21 of the data
     - alignment_events: STATUS reads 000f0107 after a write of ffdfffff
   * - clear_late
     - the clear through three more flops
     - alignment_window: trial 3, 32.039 ns after byte 0, reads 0
   * - clear_early
     - the clear at the first core_clk edge after the node's request toggle
     - alignment_window: trial 1, 27.195 ns after byte 0, reads 1
   * - no_core_reset
     - no reset of the bit
     - alignment_resets: after a core reset, STATUS reads 002f0000
   * - revision_two
     - revision 2
     - revision: CONFIG reads 00000208, expected 00000108

A first form of clear_early took the clear while the request waited in
IDLE, which holds it for three cycles up to one cycle before the real
clear. It passed the window run, and the script failed on it, as it must.

Two changes cannot be seen at the ports, and no case holds them. A clear
that wins over a set at the same edge needs a re-hunt counted in the cycle
of the clearing write, which no run can aim (both synchronizers decide it).
The lane reset event is left out of the set term, because with every clock
running its re-hunt comes only with the core's reset, which clears the bit.

Running
~~~~~~~

The runs below were made on commit 7c8ccde, on a machine shared with
layout runs, with two simulator threads a run and at most four runs or
sign-off jobs at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Outcome
   * - AL1
     - ``make eco2-bench``
     - 32 of 32 passed in 27 s in the four-state simulator: the twelve runs
       of the locked bench, the 14 runs of the sign-off configuration's
       three extra benches and the six new runs, all on the patched copy
       with the patched model
   * - AL2
     - ``make eco2-new-runs-fail``
     - each of the six new runs ended in BENCH FAIL on the 1.4.1 RTL, with
       the first errors in the table of runs above
   * - AL3
     - ``signoff run signoff/gfprx_eco2.toml --only design,bench``
     - PASS: design 14 of 14 items, bench 20 of 20 (the twelve locked runs
       on the patched copy, in Verilator, 92 s)
   * - AL4
     - ``make eco2-fault-test``
     - all ten fault cases caught, in 18 s
   * - AL5
     - the bench and RTL copies of the ring reset with an odd count
     - the stale reply described under Resets
   * - AL6
     - ``make eco2-function`` on commit 750c558, with the revision run at
       N_TRIB = 20 still among the configuration's extra benches
     - design, bench and coverage passed, mutants ended in ERROR (below)
   * - AL7
     - ``signoff run signoff/gfprx_eco2.toml --only mutants -j 4``
     - PASS, 1,962 s

``make eco2-model-check`` passes the patched model's loop check.

Coverage in AL6 is 99.88% of lines and 99.68% of branches (1,698 of 1,700
and 620 of 622). The two points not reached are those of release 1.4, and
every line and branch of the new logic is reached.

The mutant check of AL6 ended in ERROR before drawing a mutant: ``with no
mutant on, run test=revision of gfprx_power_tb does not pass on the RTL as
Yosys reads it: BENCH FAIL, after: ERROR: 264000: model: CONFIG 00000108,
expected 00000114``. The check reads the design once, without any bench's
defines, so in it every extra bench runs the design at N_TRIB = 8, the
N_TRIB = 20 benches of the sign-off configuration included. Those read
N_TRIB from CONFIG and pass at 8. The revision run compares CONFIG with the
define and fails, as it must. It therefore moved to eco/size_bench.toml,
which ``make eco2-bench`` and ``make eco2-new-runs-fail`` add, and the
mutant check was run again.

AL7 caught 26 of 30 (86.7%) and 15 of 20 in control logic (75.0%), one
more control mutant proved equivalent and one set aside. No mutant of the
draw fell in the new logic, which the fault cases cover instead. The
survivors are those of release 1.4 (the bank read capture, the ring
registers' access gate, the chain table's second header, the lane FIFO
clock gate, the statistics take, the cut queue's two-cut enable, the
framer's miss count and ``in_trib < N_TRIB``) and one that the changed draw
brings in: bit 5 of channel 3's page count increment in the scheduler stuck
at 0, which shows only with 32 pages or more queued for channel 3. It lies
outside the new logic and was not drawn in release 1.4. No run was sought
for it here, and it stays a listed survivor.

Record run S10 (make signoff on a fresh clone of commit e993903) ran all
of the above again as own checks of the ECO level, with the same outcomes
(32 of 32, each of the six new runs failing on 1.4.1, ten of ten fault
cases), and sign-off's checks of gfprx_eco2: equivalence of the ECO's
routed netlist with the patched copy's synthesized netlist, the locked
bench's twelve runs in gate-level simulation of the ECO's synthesized and
routed netlists (24 of 24 items), coverage as AL6, and the mutant draw as
AL7 with the same survivors. The release 1.5 runs themselves do not run on
the ECO's netlists. Scan shift and the four-state reset check on the
ECO's netlist are under Checks on the ECO database.

Weaknesses:

* These runs have no lane skew, so the alignment depth's two lane cycles
  of skew and its first-lane rule are not exercised with a clearing write
  in flight.
* The simulator never resolves a synchronizer late, so the allowance of one
  core_clk cycle on each side of the window is never used.
* The window trials use marker mismatches only. An overflow's cause is not
  aimed at a clearing write.
* A ring reset alone with the lane clocks running is not tried here. In
  release 1.5 the lanes would leave reset before core_clk runs again, and
  the core would not see their reset; from release 2.0 domain_lanes and
  domain_lanes_zero try it (Release 2.0, repairs).
* The new runs stand in extra benches, so they count for coverage and
  mutants but not at a release, and gatesim does not run them.

Checks on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own layout checks run on the ECO database in build/eco2 as
they run on the 1.4.1 final database, with these differences:

* The floorplan check reads the ECO table (``ECO_TABLE``). It finds the
  table's functional nets by the table's own queries, holds each used pin
  to its net and each new net (eco2_NAME here, eco_NAME in the scripts at the head) to exactly the table's pins, and
  keeps the tie and open rules for every other spare pin (item
  spares/eco_table, with spares/cluster for the rest).
* scan/coverage expects 108 unchained spare flops and the one listed
  functional flop, spare_g065_flop_1 (STATUS bit 21), which stays off the
  chains because stitching it by metal would change a chain's length and
  order.
* The distance figures count unused spares only and are printed as notes.
  The 15 um bar holds the spare placement, which spares/unchanged keeps,
  and is checked on the base database.
* Scan shift traces the ECO netlist against the 1.4.1 chain list, so every
  chain must keep its length and end flops.
* The spare list of the hand-off adds the columns used and function, and
  its script stops when the table and the database disagree.

The runs below were made on the ECO database of ``make eco2``, which the
table's unchained list left bit for bit as before (DEF and netlist), with 4
threads a tool run.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Outcome
   * - EC1
     - ``make floorplan-check-eco2``
     - FLOORPLAN PASS: 10 used cells and 36 pins held to the table, 11 of
       11 functional nets found, 10 new nets, 108 spare flops and 1 listed
       flop unchained
   * - EC2
     - ``make floorplan-check-eco2-test``
     - the 1.4.1 cases and two ECO cases fail exactly as they must:
       spare_g070_nor2_1/A moved back to its tie net fails spares/eco_table
       alone, and the unused spare_g070_flop_1/D moved onto
       eco2_access_write_n fails spares/eco_table and spares/cluster
   * - EC3
     - ``make scan-shift-eco2``
     - SCAN SHIFT PASS, 13 chains and 14,574 shift cycles, the lengths of
       1.4.1. With chain 12 given as 90 flops in a copy of the list it
       failed (the netlist trace gives 89)
   * - EC4
     - ``make reset-x-eco2``
     - RESET X PASS, 8 outputs known for 5,000 ns after a 64 ns reset
   * - EC5
     - ``make eco2-spares``
     - 1,417 spares listed, the 10 of the table marked used. The 1.4.1
       database with the table, and the ECO database with the table short
       of spare_g070_nor2_1, both stopped (FLW-0966)
   * - EC6
     - ``make eco2-views``
     - every view written in 2 min 53 s, the four timing model checks
       passing and CLOCK REPORT PASS at both corners. The LEF and both
       modes' SDC equal 1.4.1's byte for byte, and the lane figures equal
       1.4.1's at both corners

The distance figures over unused spares in EC1, against 1.4.1's over all
spares, in the core region (the other regions are unchanged):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.4.1 (um)
     - 1.5, unused only (um)
   * - ao22
     - 13.71
     - 20.93
   * - aoi22, oai21
     - 13.65, 13.71
     - 18.39, 18.39
   * - flop
     - 13.73
     - 18.37
   * - inv
     - 12.74
     - 18.13
   * - nand2, nor2, xor2, buf, tie
     - 12.91 to 13.73
     - the same

The farthest cell from an unused ao22 is u_slot._11846_ at (81.27, 30.11),
beside the three used groups, so the next fix near the register file must
take its ao22, flop and inverters from groups farther out.

Release 2.0, step 1
-------------------

Release 2.0 folds release 1.5 into the sources at commit 6f93b6c. rtl/
carries STATUS bit 21 and the revision, now 2, in the register file
(specification, Alignment lost). model/ takes release 1.5's model patch
unchanged and the revision value 2, and nothing else. tb_power/ takes the
release 1.5 runs from their patch, and the revision run expects the
model's value. tb/ does not change, because its CONFIG and STATUS reads
mask the new bits. The runs, their window and their fault cases are those
of Release 1.5 above.

* The five runs (alignment_events, alignment_overflow, alignment_window,
  alignment_resets and revision) stand in an extra bench that both sign-off
  configurations share, beside the other extra benches. Sign-off's coverage
  and mutant checks therefore count them. As extra benches they do not bind
  at a release, and gate-level simulation does not run them.
* The revision run at N_TRIB = 20 is a bench of its own (``make
  size-bench``). Sign-off's mutant check reads the design without a bench's
  defines, and the run compares CONFIG with the define, so it would fail
  there (run AL6).
* model/ and tb/ are locked again as they stand at the fold commit 6f93b6c,
  before the closure work of step 2 starts, so that no check moves with the
  design.

Fold checks
~~~~~~~~~~~

Each check ran in ``make signoff`` up to commit abf644e, and the check of
the design description also in ``make ci``. The repairs of release 2.0
(below) change the RTL on purpose, so the two fold equivalence checks no
longer hold at the head and have left the Makefile; they run at commit
abf644e. The others stay in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Why
   * - ``make fold-equivalence``
     - rtl/ with its revision constant set to 1, synthesized alone, is
       proved equal by the equivalence checker to release 1.5's RTL (the
       sources of its release commit 50ad589 with its RTL patch applied
       without fuzz)
     - The fold moved bit 21 and the revision from an OR after the count
       multiplexer into the read multiplexer, and the register is now a
       scan flop. At revision 1 nothing may differ.
   * - ``make fold-equivalence-test``
     - the same comparison at revision 2 must fail, with read data bits 8
       and 9 of the register file (``ack_rdata``) as its only differing
       points
     - Revisions 1 and 2 differ in those two bits alone, so the check shows
       that the proof sees the revision and that the fold changed nothing
       else.
   * - ``make lockstep``
     - rtl/ and release 1.5's RTL with its revision set to 2 run side by
       side under every run of the design's bench and of the shared extra
       benches, the release 1.5 runs among them, and from two random
       starts. out_* are compared at each core_clk edge and ring_out_* at
       each ring_clk edge
     - It holds the folded register file to 1.5's function cycle by cycle
       at the ports, in every run. Release 1.2's RTL stays the lockstep
       reference of the releases up to 1.5 (``LOCKSTEP_RTL=folder``), whose
       records stand. From the repairs on, the runs named in
       ``LOCKSTEP_DIFFER`` must differ instead, with their benches passing
       (Release 2.0, repairs).
   * - ``make alignment-fault-test``
     - the ten fault cases of Release 1.5 (Fault cases) on rtl/ in place
       of the patched copy, with revision_three (revision 3 in place of 2)
       in place of revision_two
     - The runs must still catch each change of the new terms now that
       they run on the folded RTL.
   * - ``make size-bench``
     - the revision run at N_TRIB = 20 on rtl/
     - The mutant check cannot run it (above).
   * - ``make grade-design-check``
     - design_1200.json is design.json but for core_clk's period and target
       at 0.83333 ns, and three altered copies of it are refused
     - The bench period of the 1.2 GHz configuration rests on that file
       alone (design review, DR-G2).

Run FQ1 is the fold equivalence and its test: at revision 1 the checker
proves rtl/ equal to release 1.5's RTL, and at revision 2 it lists
``ack_rdata[8]`` and ``[9]`` as the only differing points. Run FN1, the
function checks of the folded sources (``signoff run signoff/gfprx.toml
--only lock,design,bench,coverage,mutants``), passed at 99.88% of lines,
99.68% of branches, 86.7% of mutants and 75.0% of control mutants, with
throughput 100% (release 2.0 step 1 run record).

The 1.2 GHz configuration's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

gfprx_1200 reads design_1200.json, so the sign-off command gives every bench
run of that configuration, the extra benches included, ``+period_ns=0.83333``.
The bench sets core_clk to 833 ps, the nearest period at its 1 ps
resolution, and prints ``core_clk period 0.83333 ns`` at the start of each
run's log. The lanes stay at 1143 ps and ring_clk at 4 ns. The workload's
throughput figure and the power workload of gfprx_1200 then come at the
grade's period. Runs G1p and G1b gave them: throughput 100% at 95,265
core cycles, and 19 of the 20 bench items. Run test=reset misses at
833.33 ps, because its last phase seeds a new stream from the lane cycles
sent so far, which the faster core changes, and that stream gives a 6-slot
tributary a false GFP-F header whose PRESYNC outlasts the bench's ten-frame
limit; the RTL follows the model cycle for cycle (run RD1). The bench is
locked, and the correction is its owner's.

The bench computes its windows from its own core_clk period, so they move
with the grade. From the derivations under Judging the write window and
Judging the clear window:

.. list-table::
   :header-rows: 1

   * - Bound, after R0
     - 941 ps (gfprx)
     - 833 ps (gfprx_1200)
   * - CHANNEL_ENABLE write, old value at or before and new value at or
       after
     - 12.037 ns, 15.801 ns
     - 14.197 ns, 17.529 ns
   * - STATUS bit 21 clear, cleared at or before and left set at or after
     - 28.034 ns, 31.798 ns
     - 28.358 ns, 31.690 ns

Both windows stay four core_clk cycles wide. The interface's old-value
bounds follow the specification's depths, 27 and 10 core_clk cycles at
1.0625 GHz and 28 and 11 at 1.2 GHz (specification, Enable depth and
Alignment depth).

Weaknesses:

* alignment_window places its trials before the depth by 10 core_clk
  cycles of the bench's period, 8.33 ns at 833 ps, where the 1.2 GHz
  alignment depth is 11 cycles (9.17 ns). Those trials still lie far ahead
  of the derived window, so their outcome is fixed, but at 833 ps they are
  not placed beyond the interface's bound.
* The 1.2 GHz configuration has no power goal until the closure plan gives
  one, so its power workload is measured and not bounded.

Release 2.0, repairs
--------------------

Three defects of the head at abf644e delivered wrong data or lost a register
write with a good reply. Each is mended in the RTL at its cause
(specification, GMP, Lane receiver, Resets, Ring node), and each has runs in
the project's own bench (tb_power/) that fail on the RTL of abf644e and pass
after the mend. The runs stand in two extra benches that both sign-off
configurations share, so sign-off's coverage and mutant checks count them
and ``make ci`` runs them. As extra benches they do not bind at a release,
and gate-level simulation does not run them.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Checks
   * - relock_omfi, relock_frame, relock_marker
     - three channels on a random calendar, client frames of 8 to 500
       bytes, a word in about 94% of lane cycles, a new JC in every
       multiframe with Cm at 85% to 95% of P_t; once every channel
       delivers, one frame early in a multiframe carries a wrong OMFI
       (11 for 4), starts without its marker, or meets a stray marker on
       lane 2
     - the model's scoreboard, and every packet that leaves without
       out_error equal byte for byte to a client frame sent on its channel
       after the one it last matched; MULTIFRAME_LOSSES, FRAME_LOSSES and
       MARKER_ERRORS against the model; every channel delivers again after
       the next multiframe start
   * - domain_ring
     - a reset of the ring domain alone (core_clk stopped after an edge,
       rst_n low 50 ns later for 80 ns, core_clk again 400 ns after the
       edge) after an odd and an even number of accesses since a core
       reset, with a write and a read of SCRATCH sent in the node's first
       cycle while core_clk is held, and after one access once core_clk
       runs; then a clearing STATUS write as the odd last access, a stray
       marker after its reply and the same hold with the lane clocks
       stopped for 2 us
     - the reply leaves only after core_clk runs again, SCRATCH holds the
       value written and the read returns it; STATUS bit 21 is still set
       after the hold, with MARKER_ERRORS, OVERFLOWS and LANE_RESETS
   * - domain_lanes
     - four channels of 8 to 160-byte frames at Cm = P_t, and sixteen such
       holds about 20 us apart in traffic, with the lane clocks and data
       running, after the core has read frame words spread over the ODUC
       frame (0 to 955)
     - after each hold LANE_RESETS counts one, OVERFLOWS and MARKER_ERRORS
       none, and bit 21 stays clear; every packet is compared byte for byte
       with its client frame, a cut one as whole 16-byte words of it; the
       model follows each hold from the stage counts of the lane receiver
   * - domain_lanes_zero
     - six such holds, each at the core_clk edge after which every lane's
       read pointer is at zero; in three of them the first frame start
       after rst_n rises lies in the 16 words that the lanes capture from
       their release on. The source carries no word from 5 ns before
       core_clk runs again to 40 ns after it, so that the bench's count of
       words written stays exact
     - as domain_lanes, and FRAME_LOSSES the same before and after each
       hold; it fails on the lane receiver of commit 23bddfa, which
       started on the pointer alone, with FRAME_LOSSES counting at each of
       the three holds

On the RTL of abf644e: relock_* fail on every channel with packets of the
right length and without out_error whose bytes differ from those sent,
from the relock to shortly past the next multiframe start; domain_ring
fails with the reply to the odd-count write leaving while core_clk is
held, SCRATCH keeping the old value, the read returning a stale value and
bit 21 reading 0 after the hold; domain_lanes fails with each hold counted
by OVERFLOWS instead of LANE_RESETS, bit 21 set, and packets without
out_error whose last bytes differ from those sent. The lockstep against
release 1.5's RTL at revision 2 requires these six runs to differ
(``LOCKSTEP_DIFFER``), and holds every other run to it cycle for cycle.

Weaknesses:

* No run loses a JC while the multiframe is unlocked: the bench's
  generator moves to each new Cm whether or not the receiver took the JC,
  so the relock runs place every JC frame ahead of the event.
* The relock runs do not check that a tributary with Cm below P_t passes
  nothing between the relock and the next multiframe start, only that
  whatever passes is right, nor that one with Cm = P_t goes on at once
  (the model holds it within a window).
* domain_lanes moves the model past each hold by the stage counts of the
  lane receiver and the first frame start at least 40 ns after core_clk
  runs again, and leaves out hold words whose frame start would fall in
  the uncertain margins. Holds 11.6 us apart failed on a cut packet that
  the model's window after a re-hunt did not allow, which points at the
  model while a channel still relocks; that was not proved, and the runs
  keep the holds about 20 us apart.
* A hold of core_clk that begins after the core has clocked through a lane
  reset but before that lane's release (its clock stopped over the reset)
  lets the lane start writing when its clock runs, inside the hold. Its
  FIFO then fills and overflows as in any hold of core_clk with the lanes
  running. A probe of six such cases saw no effect on OVERFLOWS or
  FRAME_LOSSES, and no run covers it.

