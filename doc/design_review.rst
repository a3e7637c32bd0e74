gfprx design review
===================

The plan was reviewed before design work by reviewers who had no part in
it. They had only the requirements and the plan, and they worked concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Every finding below was shown with a failing case, and the plan
was fixed before the specification was written from it.

Rows DR-1 to DR-15 come from that first review. Rows R2-1 to R2-6 come from
a second review of the plan after the page handling and the abort path had
changed, and their fixes are stated in the gfprx specification under the
sections named. Rows R3-1 to R3-4 are cases found after RTL freeze in the
documents and in sign-off run S2. Rows DR-E1 to DR-E5 come from the review
of the plan of release 1.1, the channel enable made as an ECO on the routed
1.0 database, before that change was written. Release 1.2 carries the
channel enable in the RTL and lays it out with the flow, so the rows that
concern the ECO's placement were last judged on release 1.1 (run E2), and
their tests now run in the design's bench and sign-off. Rows DR-P1 to
DR-P6 come from the review of the plan of release 1.3, the power recovery
by clock gates, and were fixed in the plan before the RTL change. Rows
DR-S1 to DR-S4 come from the review of the plan of release 1.4, the spare
cells, and were fixed before the flow change. Rows DR-M1 to DR-M6 come from
the review of the plan of release 1.5, the metal-only change on the spare
cells, and were fixed before the ECO was written; their outcomes are
those of the ECO runs and of record run S10. Rows DR-G1 to DR-G5 come from
the review of the plan of release 2.0, step 1, which folds release 1.5 into
the sources and measures a 1.2 GHz grade of core_clk on the same layout.
They were fixed in the plan before the constraints and the 1.2 GHz
sign-off configuration were written, and their outcomes come from runs G1,
G2 and S11. Tests are
testbench runs (``+test=NAME``), assertions in the RTL, or checks of the
flow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Deskew can lock on any ODUC frame. A lock on the frame with OMFI 1
       numbered its first payload word slot 0 instead of 12, so every word
       went to the wrong tributary and GMP read JC from the wrong frames.
     - serious
     - The multiframe locks on three frames whose OMFI steps by one, and the
       first payload word of the frame with OMFI m is slot 12m mod 20. Every
       tributary is idle until lock (Slot demultiplexer).
     - deskew, calendar
   * - DR-2
     - An idle frame's core header arrives as B6 AB 31 E0. Checked as
       received, its CRC-16 is B02A instead of 31E0 and the PLI reads
       46,763, so HUNT never ends and nothing is delivered.
     - serious
     - Stage 1 removes the B6AB31E0 pattern at every candidate offset before
       the cHEC check and the PLI add.
     - workload, short_packets, long_frames
   * - DR-3
     - The payload header was taken off before the x^43+1 descrambler,
       although it is scrambled with the payload. Read scrambled, EXI is
       nonzero in about 15 frames of 16, and the missing 32 bits of history
       corrupt the first 43 client bits of every packet.
     - serious
     - The payload area, header included, is descrambled as one stream. Only
       then are the tHEC, the type and the header handled.
     - workload, long_frames
   * - DR-4
     - Packet A ends with 2 bytes of a word in which packet B (PLI 10, 6
       client bytes) ends at byte 15. A's word 8 and B's word 0 both fall in
       bank 0, a single-port macro that cannot stall, and with a 15-byte
       partial word the word needs three writes. PLI 4 gave an empty packet.
     - serious
     - Frames with fewer than 8 client bytes (PLI below 12) are dropped and
       counted. A word then ends at most one packet, and its two writes are
       consecutive words of that packet in different banks.
     - short_packets, errors, assertion "no bank written twice in a cycle"
   * - DR-5
     - A 260-byte packet whose partial word holds bytes 240 to 247 fills one
       page and ends on the next in the same word. Two descriptors and two
       links must then be written in one cycle into RAMs with one write
       port, which happens for about three packets in four of 257 to 271
       bytes.
     - serious
     - Joins pass through a queue in flops of N_TRIB + 2 entries that writes
       one descriptor and at most one link per cycle. The scheduler counts a
       page only once its entries are written.
     - long_frames, assertion "join queue never overflows"
   * - DR-6
     - A tributary disabled in mid-packet left its open page outside both the
       queue and the free map, so after about 110 such events every packet
       was truncated. The packet had sop without eop, and on re-enable the
       delineator, still in SYNC, finished it with new bytes. A deskew
       re-hunt spliced bytes in the same way.
     - serious
     - An abort ends the tributary's open packet with eop and the error
       mark, clears the partial word and sends the delineator to HUNT. R2-3
       to R2-6 complete this fix (Word bus and aborts).
     - abort, calendar, deskew, with all 128 pages free after the drain
   * - DR-7
     - Lane 3's clock stops with both pointers at 9 and rst_n pulses. The
       core clears its read pointer, still sees write pointer 9 and reads 9
       stale words. When the clock returns, the pointer reset changes three
       Gray bits at once, and the writer sees a full FIFO and drops live
       words.
     - serious
     - The core synchronizes each lane's reset state. Until it has seen the
       lane's release it holds that lane's read pointer and write pointer
       copy at zero and treats the lane as empty (Lane receiver).
     - reset_lanes, reset
   * - DR-8
     - ASAP7's clock gate samples its enable before the rising edge. A word
       and bank select launched at edge k would open a gate on the
       falling-edge SRAM input registers at k+1, and capture at k+1.5
       whatever is then on their inputs. Static timing passes this.
     - serious
     - These registers are not gated. The macros' ce_in and we_in select
       the access.
     - workload and short_packets on the synthesized and routed netlists
   * - DR-9
     - A calendar change takes about four ring writes (0.4 us) and a
       multiframe lasts 21.9 us, so about one change in 50 straddles a
       multiframe start and a half-written calendar goes active.
     - minor
     - The standby copy goes active at the first multiframe start after the
       commit bit is set.
     - calendar
   * - DR-10
     - A calendar entry naming tributary 25 at N_TRIB = 20 indexes past the
       context arrays and corrupts another tributary's state.
     - minor
     - A tributary number of N_TRIB or more is stored with its enable
       cleared.
     - calendar, ring
   * - DR-11
     - Packets of 8 to 16 bytes arrive at up to 0.82 per cycle, but each
       one-word burst took two output cycles, so the buffer filled.
     - minor
     - Descriptors and links are read two bursts ahead (see also R2-2).
     - short_packets
   * - DR-12
     - A header at offset 12 of a word with PLI 65,535 places the next
       header 65,551 bytes from the word's start, which wraps a 16-bit
       position.
     - minor
     - The carried position is 17 bits wide.
     - long_frames
   * - DR-13
     - In R0 and MY the buffer macros' address and control pins sit at the
       north end of the macro row, about 255 um from the scheduler on a
       half-cycle path.
     - minor
     - The east macro of each pair is MX and the west one R180, which brings
       these pins to the channel's south mouth.
     - floorplan check script (macro orientation)
   * - DR-14
     - Counted with scan flops the cells take about 7,500 um2, which puts a
       225 x 150 um core at 58.6% instead of 56%.
     - minor
     - The core is sized at 56% from the netlist after the scan swap (about
       230 x 153 um).
     - floorplan check script (utilization)
   * - DR-15
     - SDFHx1 LVT at SS costs 90 to 115 ps of clock to output and setup, not
       the 75 ps assumed, which overstated the logic depth of a stage.
     - minor
     - The budget was corrected to about 770 ps of logic and wire per stage
       (Timing budget).
     - placed timing at SS
   * - R2-1
     - Every packet started in bank 0. One channel of 8-byte packets then
       writes and reads a single-port macro at 0.82 words per cycle each,
       so the reads fall behind and the pages run out.
     - serious
     - Each page has its own start bank, kept in its descriptor. A packet's
       first page starts one bank after the last word written by any
       channel, and a continuation page keeps the start bank of the page
       before it (Packet assembler and buffer).
     - short_packets, assertion "no bank written twice in a cycle"
   * - R2-2
     - Following a page link took two cycles per page, so one busy channel
       could dequeue only 0.5 pages per cycle against up to 0.82 arriving.
     - serious
     - Each channel's queue is two linked lists used alternately, each with
       its own head, tail and count. A link names the page two places later,
       and two link reads overlap (Burst scheduler and output).
     - short_packets
   * - R2-3
     - A full page joined the queue as soon as the packet's next byte
       arrived. That byte was still in the partial word, so a packet cut
       afterwards had no page left to mark and ended without eop.
     - serious
     - A full page is held until the packet's next word has been written to
       the next page, or until the packet ends or is cut (Packet assembler
       and buffer).
     - abort, backpressure
   * - R2-4
     - After a gap of 8 words modulo 239 the framer stayed in frame on its
       old alignment and removed a payload word in place of the overhead
       word. A packet over that place passed with 16 foreign and 16 missing
       bytes and no error.
     - serious
     - An abort takes the framer out of frame at once and clears its
       candidate, so it must find the FAS again (ODUflex framer).
     - deskew, abort
   * - R2-5
     - Two enabled tributaries swapped between slots by a calendar commit
       stayed enabled, so no abort was raised. A packet open at the swap
       ended with the other client's data and no error.
     - serious
     - An abort is raised for every tributary whose set of enabled slots
       differs between the old and new active calendars, and its GMP state
       is cleared (Calendar).
     - calendar
   * - R2-6
     - The abort ran as a direct signal and overtook older words of the
       tributary still in the pipeline. A packet could then open after the
       abort and be spliced with data from after the gap.
     - serious
     - Abort bits travel in the same pipeline registers as the words, also
       in cycles without a word, so every unit sees an abort between the
       last word before the event and the first word after it (Word bus and
       aborts).
     - abort
   * - R3-1
     - The integration notes gave the outline as about 230 x 153 um, the
       planned size. The frozen die is 257.58 x 171.99 um, so a parent
       floorplan laid out from the notes would leave each copy 27.6 um too
       narrow and 19.0 um too short.
     - minor
     - The notes give the frozen die and core (253.26 x 167.67 um), as in
       the specification under RTL freeze.
     - none for the text. The die itself is held by sign-off's die area
       goal (S2).
   * - R3-2
     - The README picture showed the standard cells and the filler cells in
       one grey, so no unit could be told from another and the placement
       could not be read against the data flow.
     - minor
     - The standard cells are coloured by unit over the macros, with a
       legend below the die. ``make picture-routed`` draws the picture from
       the final DEF, and the README names the run (S2).
     - ``make picture-routed`` on S2, which stops when a unit matches no cell
   * - R3-3
     - Hold is closed by buffers rather than by structure. S2 holds 2,849
       hold buffers (711 at the clock trees and 2,138 after global route)
       for a worst hold slack of +1.8 ps at FF.
     - minor
     - After the trees are built, each scan chain is ordered by clock leaf,
       since 2,614 of the buffers sat on QN to SI hops between leaves. The
       layout of commit 93ad3b8 (L15) holds 606 hold buffers: 250 at the
       changes of leaf along the chains and 352 on short functional paths
       between gated and free branches of the core tree.
     - hold buffer record (L15), scan shift simulation of the final netlist
   * - R3-4
     - The lane insertion target of 120 ps was read at the 34 capture flops
       only (104.3 to 116.7 ps at SS in S2). Over every sink of a lane domain
       the insertion is 121.4 to 134.7 ps at SS, above the target.
     - serious
     - The clock report judges the insertion over all 585 sinks of each lane
       as well as at the capture flops. SLVT lane gates and root buffers,
       root buffers kept in their lane region and each gate at its flops'
       centre give 96.0 to 102.1 ps at SS and 60.8 to 64.3 ps at FF (L15).
     - clock report, lane clock record (L12 to L15)
   * - DR-E1
     - The 1.0 ECO stage, run on a functional ECO, would move and mirror
       1.0 cells, remove them in repair and read the 1.0 router's report
       instead of the ECO's own.
     - serious
     - The ECO places new cells only, with every 1.0 instance FIRM and
       dont_touch. The 1.0 stage's queries run on the ECO's route and its
       own router report as a check that must find nothing to change.
     - release 1.1: sign-off frozen check of the ECO and its goals
       cells_moved, cells_removed and cells_resized (0), and the ECO's
       check stage (run E2). Release 1.2 has no functional ECO; its ECO
       stage repairs timing only.
   * - DR-E2
     - New flops hung on existing leaves would load them past the TT slew
       limit and move 1.0 sinks, and a flop on a gated leaf would miss
       register writes while the gate is off.
     - serious
     - Each group has its own leaf buffer, of its neighbours' cell, on the
       parent net of the nearest ungated core_clk leaf, at the group's
       centre.
     - release 1.1: ECO leaf report (slew, insertion against the sibling
       leaves at SS, TT and FF, run E2). Release 1.2: the tree builder
       clocks the enable flops with the rest, judged by sign-off's clocks
       check at TT and the clock report
   * - DR-E3
     - An enable copied later in the assembler would not keep the context
       update loop as it is, and a register that exists only in the layout
       fails equivalence.
     - serious
     - The enable masks sop_b at the input register, and the ECO builds
       exactly the registers of the RTL patch, named as its synthesis names
       them.
     - sign-off equiv and rtl checks; the RTL equivalence of release 1.2's
       synthesized netlist with release 1.1's patched RTL; enable_registers
       and enable_traffic in the ring and short_packets runs, on the RTL
       and in gate-level simulation
   * - DR-E4
     - A rising-edge flop put among the falling-edge flops at the head of a
       chain shortens the chain's latency by half a cycle.
     - minor
     - Each group is one run between two rising-edge core flops whose QN
       drives the next SI directly.
     - release 1.1: scan shift simulation of the ECO's final netlist (run
       E2). Release 1.2 stitches every flop by the flow's scan scripts, and
       the scan shift simulation of the final netlist runs every chain
   * - DR-E5
     - Without a stated window, a write of CHANNEL_ENABLE in mid-traffic
       cannot be checked at the ports, since the enable is sampled deep in
       the pipeline.
     - serious
     - The interface description bounds the window by the reply at
       ring_out and by the enable depth of 27 core cycles, which the
       specification derives.
     - enable_traffic in the short_packets run, judged against the window
       that the specification's stage counts give
   * - DR-P1
     - Falling-edge data and address registers of a bank behind a gate
       opened by the bank's access load a cycle late, because the gate
       latches its enable before the rising edge on which the access is
       decided. A word then lands on another packet's address.
     - serious
     - The falling-edge input registers of the banks and register files
       load in every cycle, as in 1.2. Only the macro clocks are gated, by
       the falling-edge ce, wen or ren that the macro samples on the same
       edge.
     - workload and short_packets on the RTL and in gate-level simulation
       of both netlists (run S5); lockstep against 1.2 over every bench
       run
   * - DR-P2
     - A gated group whose enable is formed a cycle early and an ungated
       flag that change on one decision can disagree: a commit bit clears
       while the active calendar keeps its old value.
     - serious
     - The active calendar and its commit bit stay on the free clock. The
       slot's Cm and size gates take the multiframe start from the one
       flop that also clears the accumulators, and every enable is formed
       in the cycle of its load.
     - commit_sweep in the extra bench for the gated logic (a commit
       written in each core cycle around a multiframe start); calendar
   * - DR-P3
     - A group whose D is a bare copy of registers on another branch loses
       the hold margin of the removed multiplexer at FF.
     - serious
     - The active calendar, the overhead words and capture registers and
       the scratch register are not gated. The core_clk skew bound was set
       from the functional hold buffer count at global route (runs V1 to
       V4), so that gating adds no hold buffers.
     - functional hold buffer count of the final netlist against 486
       (``make hold-buffers``, run S5)
   * - DR-P4
     - The named candidates alone could not reach a 15% cut of
       standard-cell power.
     - serious
     - The goal is 10% (34.6 mW). The bank, register file and statistics
       read capture, the scheduler's queues and output FIFO and the ring's
       counters were added to the candidates, and the first synthesized
       netlist was counted on the workload before layout.
     - ``make power-estimate`` on the first netlist (31.6 mW predicted),
       sign-off's power on the routed layout and ``make power-breakdown``
       (run S5)
   * - DR-P5
     - New enable flops change the chains, and a chain list taken from
       another netlist disagrees with it.
     - minor
     - The flow stitches the chains after global placement from the
       netlist it holds, balanced, and writes the chain list from it. One
       new flop (the slot's delayed multiframe start) was added.
     - scan shift simulation through all 13 chains of the final netlist;
       floorplan check in CI
   * - DR-P6
     - A registered enable forced open by the group's own reset stays open
       in the first cycle after reset and loads a value formed from reset
       state.
     - serious
     - No enable is registered. Each is the group's load condition in the
       same cycle, with ``rst`` in it where the group has a reset value.
     - reset runs of the locked bench; reset_hold, reset_counts,
       event_counts and reset_calendar in the extra bench for the gated
       logic; the four-state reset check on the final netlist (runs S5,
       R4); and ``make enable-mutants``, which left 2 of 241 mutants
       uncaught in 1.3, both reset terms at N_TRIB = 20, and none in 1.4
       with the reset_sweep run (runs EM1, S6; verification plan, Release
       1.4).
   * - DR-S1
     - The scan stitch takes every scan flop on a clock port, so the spare
       flops on core_clk would fall into the core chains. With SE tied low
       a spare flop loads 0 in shift and breaks its chain, and if the
       stitch only skips them the scan coverage check fails on flops in no
       chain.
     - serious
     - Spare instances are named ``spare_g*``. The stitch leaves them out
       and counts them, and the floorplan check's scan coverage expects
       exactly the planned number of unchained spare flops (109), none on a
       chain, and no other unchained flop.
     - floorplan check in CI on the globally placed database (13 chains
       with the flop totals of 1.3) and on the final one; scan shift
       simulation through all 13 chains of the final netlist (runs S6, R7)
   * - DR-S2
     - The tree builder reconnects every core_clk sink's clock pin to a
       leaf net, which the database refuses on a dont_touch instance, so
       spare flops that are dont_touch before the tree stop clock tree
       synthesis.
     - serious
     - Spare gates, tie cells and tie nets are dont_touch from their
       placement. The flops become dont_touch in the first step after the
       tree is built, ahead of every repair.
     - the tree step runs without the refusal; the clock report puts the
       spare sinks inside 80 ps of skew and 350 ps of insertion; the spare
       list, written from the final database, finds all 1,417 spare cells
       FIRM and dont_touch, and the floorplan check finds every one where
       the floorplan put it, with its master (runs S6, R7)
   * - DR-S3
     - A 20 um grid falls into only some of the four 14 um bank channels, so
       a read capture register in a channel the grid misses would be about
       30 um from the nearest group, across a macro.
     - serious
     - Every gap narrower than 40 um between neighbouring macros of a row
       gets its own columns of groups: the four bank channels, the gap
       between the middle pairs and the three channels between two-port
       macros. Grid points that fall in a channel or a halo move to free
       rows of their own grid cell. The floorplan check bars the distance
       from every cell to each spare kind at 15 um, per region.
     - the floorplan check's distance figures per region on the globally
       placed database (CI) and on the final one (runs S6, R7)
   * - DR-S4
     - The lane strip groups have no flop, so a fix to a lane's core_clk
       read pointer or synchronizer near the pins would be 25 to 30 um
       from the nearest spare flop.
     - minor
     - The plan's fix, one group with a flop at each strip's east edge,
       left the write pointer synchronizers, which the placer puts near
       the pins, 17 to 20 um from a spare flop on a globally placed
       trial database (run P1). The strip therefore gets two staggered columns of full
       groups whose flops are on core_clk, and no spare flop on a lane
       clock.
     - the same distance figure, with each lane's quarter of the west
       strip reported as its own region and the flop distance taken over
       its core_clk flops (runs S6, R7)
   * - DR-M1
     - An ordinary incremental route changes the upper masks: the detailed
       router reroutes neighbours and the core_clk trunks beside the ring
       pins, whatever their wire type, so M5 and M6 would differ from 1.4.1
       and clock arrivals on paths with +7.0 ps of hold at FF would move.
     - serious
     - Every net outside the ECO's table is held as special wiring in a
       scratch session from the 1.4.1 DEF, the table's nets are routed on
       M2 and M3 alone and spliced into the patched database, and a net
       that does not fit takes another group. [frozen] names M1, M4 to M7
       and V3 to V6, and nets_rerouted is bounded by the table's nets.
     - sign-off's frozen check in S10: base_layers, pins, pin order,
       outline, M1, M4 to M7 and V3 to V6 pass, the table's 27 nets named
       under except for their new VIA12 on cell pins (run FX2); goals: 27
       nets rerouted, no cell added, removed, moved or resized; the GDS
       layer comparison changes only V1, M2, V2 and M3 (runs E9, E16, S10)
   * - DR-M2
     - dont_touch stops the reconnection of a spare pin or tie net.
     - minor
     - The ECO clears dont_touch on the used cells and their tie nets for
       the edit only, sets it again, and ends with a query that finds every
       spare cell and tie net dont_touch.
     - the ECO stage's log: 1,417 spare cells and 109 tie nets dont_touch
       after the edit (runs E7, E16, S10)
   * - DR-M3
     - The floorplan check fails on the used spares and overstates what is
       left.
     - minor
     - The check reads the ECO's table, holds the used cells to it, keeps
       the tied rules for the rest, counts the used flop as the one listed
       unchained functional flop and gives the distance over unused spares
       only.
     - ``make floorplan-check-eco2`` passes with 12 used cells and 41 pins
       held to the table; its fault cases (a used input back on its tie
       net, an unused spare input moved) fail as they must (runs EC1, E17,
       S10). The distance over unused spares, 20.93 um in the core, is
       reported and not barred
   * - DR-M4
     - A re-hunt in the cycle of the clearing write cannot be placed from
       the ports.
     - minor
     - The outcome is stated at the ports as a window with two bounds, and
       the core-level rule (set wins) stays in the specification.
     - alignment_window in the release 1.5 bench, 15 re-hunts around a
       clearing write against both bounds (run AL1); set wins is not seen
       at the ports
   * - DR-M5
     - The lane-reset cause cannot be seen at the ports, so its mutant
       would survive.
     - minor
     - The set term leaves the lane reset event out, and the interface says
       that a lane reset comes only with a core reset.
     - alignment_events and alignment_overflow (runs AL1, AL2). With
       core_clk held a lane reset alone is possible; the interface says
       that such a re-hunt does not set the bit
   * - DR-M6
     - Signal wires on M1 bring back a notch error that only a cell move
       mends.
     - minor
     - The ECO's nets are routed from M2 up, and M1 is among the unchanged
       layers.
     - routing and DRC of the joined layout: 0 markers (run E16); the GDS
       M1 layer is unchanged (layer comparison, E16 and S10); sign-off's
       routing and DRC checks pass on the ECO layout (E18, S10)
   * - DR-G1
     - The crossing bounds from core_clk into the lane and ring domains
       stay at 941.18 ps at the faster grade. At 833.33 ps the read pointer
       steps on two core edges 833.33 ps apart. With bit 0 on a 900 ps path
       and bit 1 on a 50 ps path, a lane edge between their arrivals
       samples a pointer two steps off, the full test sees two extra free
       entries, and a write overwrites an unread entry without an overflow
       count. Sign-off checks that a bound exists, not its value.
     - serious
     - The bound from core_clk into the lane and ring clocks is one core
       period and takes the same period variable as the clock. The bound
       into core_clk stays at 941.18 ps, under the lane and ring periods
       that launch it, which do not change. The specification derives both
       for both grades (Timing budget, Crossing bounds).
     - sign-off's timing of gfprx_1200 with the constraints as read (run
       G1): the bound from core_clk reads 833.33 ps and its worst path has
       +596.3 ps, the bound into core_clk +394.3 ps (class report G1c);
       the specification's derivation
   * - DR-G2
     - One design description gives both sign-off configurations the
       1.0625 GHz bench period. The command gives every bench run the
       period of the description's first clock, so the bench, throughput
       figure and power workload of gfprx_1200 would run at 941.18 ps, and
       833.33 ps would never be simulated.
     - serious
     - gfprx_1200 reads its own design description, design_1200.json, which
       is design.json but for core_clk's period and target at 0.83333 ns.
     - the workload log of gfprx_1200 prints ``core_clk period 0.83333 ns``
       and counts 95,264 core cycles (run G1p), and its bench gives
       throughput 100% at 95,265 cycles (run G1b, where run test=reset
       misses on the locked bench's own limit, run RD1);
       ``make grade-design-check`` in CI and in ``make signoff``, which also
       refuses three altered copies of the description
   * - DR-G3
     - Release 1.4.1 fills the frozen 42,464 um2 core to 55.80%, so 56%
       leaves about 85 um2 (about 230 scan flops). Two retimed stages of the
       128-bit word with channel and valid (about 98 um2) would pass it, and
       so would a netlist synthesized for 833.33 ps whose cells grow by more
       than about 0.7%.
     - serious
     - Step 1 measures the floorplan utilization of the netlist synthesized
       for the grade, and step 2 gives all netlist growth that room, with
       retiming inside it or area recovered elsewhere in the netlist. SLVT
       swaps and sizing after the floorplan do not count toward it
       (specification, RTL freeze).
     - the floorplan check's utilization of the netlist of run G2 at the
       floorplan: 55.81%, about 4 of the 85 um² (55.78% for the folded
       sources at 941.18 ps, run L16), and of every later 2.0 run
   * - DR-G4
     - Port registers must lie within 5% of the period of the mean core_clk
       arrival, 47 ps at 1.0625 GHz and 41.7 ps at 1.2 GHz. Delaying the
       out_ready capture registers by 45 ps to ease the 416.14 ps input
       budget would pass gfprx and fail gfprx_1200.
     - minor
     - The project's clock report holds port registers to 5% of the core
       period of the build (47 ps at 941.18 ps, 41.7 ps at 833.33 ps), the
       specification states both bars, and port registers stay out of
       useful skew (Clock trees).
     - sign-off's clocks check in gfprx_1200 passes, with the 606 core
       port registers within 6.6 ps of their mean arrival at SS against
       41.7 ps (run G1); the clock report's bar
   * - DR-G5
     - The plan printed rst_n's budget at 1.2 GHz as 398.4 ps, under the
       limit of 47.81% of 833.33 ps (398.415 ps). Constraints built from
       the rounded shares would give 424.94, 469.93 and 449.98 ps at
       941.18 ps, under gfprx's locked 425, 470 and 450 ps.
     - minor
     - The constraints compute each budget as its 1.0625 GHz value times
       period / 941.18 ps, which is exactly 425, 470 and 450 ps at
       941.18 ps and 376.30, 416.14 and 398.43 ps at 833.33 ps. The
       specification derives them (Timing budget, Core port budgets).
     - sign-off's sdc check passes in gfprx, 25 of 25 items (run S11), and
       in gfprx_1200, 25 of 25 (run G1)

Not judged
----------

The static IR drop limit of 2% per rail could not be judged, because the
plan gave no width or pitch for the M7 straps before the grid was sized. It
is now covered by sign-off's ir check, run with the feed points that the
gfprx specification gives under Floorplan, where a parent's M8 straps at a
20 um pitch cross the block's M7 power pins.
