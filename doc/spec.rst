Caph-FXS specification
======================

Caph-FXS is the sub-rate FlexE receive PHY adaptation unit of one 400G line port. It takes the 66-bit
block stream of a 400GBASE-R PCS, or of four 100GBASE-R members, removes the FlexE overhead and pad
blocks, and writes whole calendar rows of eight slots into a two-clock row buffer. On the core side
each row is read, its unavailable slots are dropped, the slots of failed members are replaced with
error-control blocks, and the kept blocks are packed into full rows of eight for the client demux.
An AHB-Lite slave holds configuration, status, alarms, counters and the two slot-mask memories.

The block is built in ASAP7 as one flat level, ``caph_fxs``, of about 50,000 instances and eleven
SRAM macros. The chip carries four of them, one per 400G line port. What you see at the ports and
registers is given in the Caph-FXS interface, which you need to verify the block.
This document gives the function, the structure and the derivation of the main figures.

Function
--------

The input sustains eight blocks per phy_clk cycle, 6.25 G blocks/s. Position p of every row, after
the lanes are arranged, belongs to FlexE instance p mod 4, so the four 100G instances always sit in
the same lanes. The overhead unit locks on each instance's overhead, checks it and chooses the
calendar (A or B) of every row. Each row carries its calendar row number r, its calendar bit, the
fail flags of the four instances and a discontinuity flag in a 48-bit sideband.

Each calendar row has a 28-bit mask word in the mask memory of its calendar. The unavailable-slot
mask decides which positions are kept. The failed-member mask and the row's fail flags decide which
kept positions are replaced by the error-control (EC) block. The compactor packs the kept blocks to
the low lanes and appends them to a residual accumulator, which emits a row whenever eight blocks are
present. A partial row is flushed, with its empty lanes filled by EC blocks under the reserved tag
127, only when its oldest block would otherwise miss the latency bound of 9 core cycles.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Unit
     - Instance
     - Clock
     - Work
   * - PHY port
     - ``u_phy_port``
     - phy_clk
     - Input register, lane arrangement, block classification, half-row removal, row writer
   * - Overhead unit
     - ``u_ovh``
     - phy_clk
     - Alignment, frame lock per instance, CRC-16, group, instance and PHY map checks, calendar
       choice, fail flags
   * - Row buffer
     - ``u_row_buffer``
     - phy_clk, core_clk
     - Nine ``fakeregfile_128x64`` macros behind ``ram_2c_128x64``, Gray pointers
   * - Slot masks
     - ``u_slot_masks``
     - core_clk
     - Two ``fakeram7_64x28`` macros behind ``ram_sp_64x28``, datapath and software ports
   * - Compactor
     - ``u_compactor``
     - core_clk
     - Keep and replace, popcount, compress, residual accumulator, flush
   * - Client port
     - ``u_client_port``
     - core_clk
     - Registered ready, two-row skid buffer, output registers
   * - Registers
     - ``u_regs``
     - hclk
     - AHB-Lite slave, configuration, status, alarms, snapshots, interrupt
   * - Statistics
     - ``u_phy_stat``, ``u_core_stat``
     - phy_clk, core_clk
     - Counters, alarm hand-off, core half of the mask bridge
   * - Resets
     - ``u_resets``
     - all
     - Reset synchronizers, combined row-buffer reset, test bypass
   * - Clock control
     - ``u_occ_core``, ``u_occ_phy``, ``u_hclk_mux``
     - per domain
     - OCC A and B, test clock mux for hclk

Clock gates, synchronizers, reset synchronizers and macros stand behind the wrappers ``clk_gate``,
``sync_bit``, ``rst_sync``, ``ram_2c_128x64`` and ``ram_sp_64x28``.

The register block exists in three revisions. Revision 1 is that of release 1.0. Revision 2, that of
releases 1.1, 1.2 and 2.0, adds the read-only IRQ_STATUS register, which shows the alarms that IRQ_ENABLE passes to
ahb_irq, and gives ID a new value. IRQ_STATUS is decoded from ALARM and IRQ_ENABLE in the hclk domain
and holds no state, so revision 2 adds no flop, port or clock. Revision 3, that of release 2.1,
fails an instance that is out of service and gives ID a third value, as section Revision 3 states.
The Caph-FXS interface gives every revision, in sections Register map and Revisions.

FlexE formats
-------------

The block receives the FlexE structure of the "Flex Ethernet 2.1 Implementation Agreement" (OIF,
IA OIF-FLEXE-02.1), referred to below as the FlexE agreement. Where this specification gives its own
layout, the block follows this specification and not the agreement.

Blocks
~~~~~~

A 66-bit block holds the sync header in bits [1:0], with the header's first bit in bit 1, and the
payload in bits [65:2], whose bit 0 is sent first. The block types,
O codes and the EC block are listed in the Caph-FXS interface, section Block format.

Overhead frame
~~~~~~~~~~~~~~

Each of the four 100G instances carries an overhead frame of eight blocks, one block per overhead
period, as in the section of the FlexE agreement on the FlexE overhead frame and multiframe. Block j
of the frame (j = 0 to 7) uses these fields:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - j
     - Kind
     - Fields (payload bits)
   * - 0
     - control
     - Block type 8'h4B, [8] C, [9] OMF, [10] RPF, [31:12] group number, [35:32] O code 4'h5, other
       bits 0
   * - 1
     - data
     - [0] C, [15:8] PHY map slice, [23:16] instance number
   * - 2
     - data
     - [0] C, [63:48] CRC-16
   * - 3 to 7
     - data
     - Management channel, ignored

Blocks 1 and 2 are checked by their payload whatever their sync header.

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021) with a start value of 0 and no final
inversion. It runs over 176 bits in this order: block 0 payload[63:0], block 1 payload[63:0] and
block 2 payload[47:0], bit 0 of each first. For each bit d, the feedback is d XOR crc[15] and the
register shifts left by one, XORed with 0x1021 when the feedback is 1. The result is placed in block 2
payload[63:48] with crc[0] at payload[48].

A multiframe has 32 frames. OMF is 1 in frames 0 to 15 and 0 in frames 16 to 31, so the first frame
with OMF 1 after a frame with OMF 0 is frame 0. Frame k carries bits [8k+7:8k] of the 256-bit PHY map.
The calendar bit C (0 = A, 1 = B) of a frame is the majority of its three copies.

The agreement's calendar gives each 100G instance 20 slots of 5G, repeated OH_PERIOD times between
overhead blocks (1023 in the agreement, see its section on the FlexE calendar). Each data half row
carries one slot of every instance, so a calendar cycle is 20 half rows, or 10 rows.

400G stream and pad blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

In 400G mode the four instances are interleaved block by block, as in the section of the FlexE
agreement on 400GBASE-R instance interleaving and PAD blocks. The block locates instance 0 from the
overhead group and rotates the lanes by 0 to 3 positions. A pad group is four pad blocks, one per
instance, in one half row after rotation. In member mode member m arrives on input blocks 2m and 2m+1
and a fixed permutation gives the same order. The lane mapping of both modes is given in the Caph-FXS
interface, section Lane arrangement.

Simplifications
~~~~~~~~~~~~~~~

This specification simplifies the FlexE agreement as follows. You must keep these limits in mind when
the block meets real line traffic.

* The overhead field positions above are this specification's own simplified layout.
* Only the first three blocks of the overhead frame are checked, and the CRC-16 covers them in the
  order given above.
* The management channel is ignored.
* A pad block is recognized by its block type and O code only.
* The calendar switch follows the C bit by vote, without the CR and CA handshake.
* Member skew is removed upstream, in the PCS.

Overhead unit
-------------

Alignment
~~~~~~~~~

The unit starts in SEARCH. It looks for a half row of four frame-start blocks, at any of the eight
offsets over a two-cycle window in 400G mode, or at positions 0 to 3 or 4 to 7 in member mode. When
it finds one, it knows the rotation and that this half row is overhead group j = 0, and it goes to
ALIGNED. A frame-start block may also pass as data, so two offsets of the window can each hold four.
The earliest is then taken for the lanes and the rotation alike, and every block of the first row
and of the group passes as it came in. No row is written in SEARCH.

Once aligned, a period counter predicts the overhead groups. After an overhead group come OH_PERIOD x
20 data half rows, pad groups not counted, and then the next overhead group. A predicted group is removed
whatever it holds, except that a pad group is always removed as a pad: when a pad group falls where
the overhead group is due, the overhead group is expected in the next half row.

The unit returns to SEARCH when the group at j = 0 is incomplete for three frames in a row. In 400G
mode the four instances share one offset, so the group is incomplete when any of its four positions
lacks a frame start. An offset wrong by one to three blocks, after a slip of the stream or after
alignment on a frame-start block that passes as data, always leaves such a gap. So does an instance
whose frame starts stop, which then takes the unit back to SEARCH together with its loss of lock, and
the unit aligns again once all four instances show their frame starts. In member mode a failed
member must not take the others down, so the group is incomplete only when no member shows a frame
start. The decision is taken on the registered overhead group, so the unit is still aligned in
the two phy_clk cycles after that group has been taken at the input. The rows that complete there are
still written, MISALIGN is raised and pad groups are counted there. The search then starts again,
and a group that begins within the first three phy_clk cycles after the deciding group may or may not
be found.

In 400G mode the unit therefore leaves a wrong offset at the third j = 0 group after the slip or the
false alignment, aligns on the next true group at j = 0, a frame later, and locks every instance at
the j = 0 group after that. Every instance is locked on the true groups at most six frames after the
event, and rows are written on the wrong offset for up to three frames.

Frame lock and checks
~~~~~~~~~~~~~~~~~~~~~

An instance locks after two consecutive frames with a frame start at j = 0 and unlocks after three
consecutive frames without one. For every frame with a frame start while aligned, the unit checks at
j = 2 the CRC-16, the group number against GROUP_ID, the instance number against the INST_ID byte of
its position, and, once the instance's multiframe position is known, the PHY map slice against the
PHY map. A frame is valid when its frame start was seen and the CRC, group and instance checks pass,
and only a valid frame lets its instance vote on the calendar. Every failed check raises its alarm
and counts against the instance for its fail flag, so a PHY map mismatch alone fails the instance
under AUTO_FAIL but does not take its vote away. The multiframe position is found from the first
frame with OMF = 1 after a frame with OMF = 0, and is lost on a missing frame start or on an OMF that
disagrees with it, so an instance that loses lock must find it again before its map is checked. A
frame-start block at a data position of instance i raises MISALIGN[i] and passes as data.

Calendar switch
~~~~~~~~~~~~~~~

At the j = 2 group of each frame, the deciding group, an instance votes when it is in service
(CTRL.IN_SERVICE), locked and its frame was valid. The active calendar changes only when at least one instance votes and the C bit of
every voting instance differs from the active calendar. With no voting instance the calendar stays.
The new calendar applies from the first row written after the deciding overhead group, and every row
carries its calendar bit in the sideband, so rows in flight keep the calendar they were written with.
A switch raises CAL_SWITCH. After a PHY reset the active calendar is A.

In revisions 1 and 2 the fail flag of instance i is FORCE_FAIL[i], or AUTO_FAIL and IN_SERVICE[i]
together with the instance unlocked or its last frame invalid. A frame's result takes effect at its
j = 2 group, where a frame without a frame start counts as invalid. In revision 3 it is also set while
IN_SERVICE[i] is low. An unlocked member does not hold back the switch that moves the clients off
it, because it does not vote.

Row buffer
----------

The nine macros are written together at one address on phy_clk and read together on core_clk. Macro
k (k = 0 to 8) holds row bits [64k+63:64k], so macro 8 holds block bits 527:512 and the sideband. The
write and read pointers have eight bits, seven address bits and a wrap bit, and cross in Gray code
through two-flop synchronizers. A row is read only after its write pointer has crossed, so the two
ports of a macro never meet on one address in the same window. When the buffer is full the incoming
row is dropped and counted, and the next written row carries the discontinuity flag.

Stage 0 issues a read when the pipeline advances and a row is available. Stage 1 registers the macro
outputs beside the macros. The macro models hold their read data while they are not read.

Slot masks
----------

Each macro holds one calendar. The datapath reads the word at address r of the macro that the row's
sideband names, in stage 2, and holds it in a register until stage 3 has used it. A stall followed by
a software access to the same macro cannot then change the word of a waiting row.

Software reaches the calendar A and calendar B macros at their own addresses, so a calendar switch
never changes which word an access reaches, and you can fail a member on the calendar in use at
once. The bridge has a half in each domain. The hclk half passes the request to the core half, which
does the access in a core cycle in which the datapath does not read that macro, and words are written
whole. A row therefore sees either the old word or the new one. Both halves see both core_rst_n and
hresetn, so a reset on either side can never leave the other half waiting.

A parity error keeps and replaces every slot of the row and is counted. The mask word format is given
in the Caph-FXS interface, section Mask words.

Compactor and client port
-------------------------

Pipeline
~~~~~~~~

Stage c works in the core cycle that ends at edge c, counted from the edge that takes the row-buffer
read (edge 0).

=====  =========  =========================================================================
Stage  Name       Work
=====  =========  =========================================================================
0      read       Read enable and address to the nine macros
1      capture    Macro outputs registered beside each macro
2      transport  Row registered at the compactor, mask read issued from r and the calendar
                  bit
3      keep       Keep and replace masks, EC substitution, popcount and prefix counts of the
                  keep mask, slot tags
4      compress   Kept blocks packed to the low lanes with their tags and calendar bits
5      append     Lanes rotated by the fill count into the accumulator, fill updated
6      emit       Full row, or a flushed partial row, moved to the output registers
7      port       cli_valid, cli_data, cli_tag and cli_cal driven from registers
=====  =========  =========================================================================

Stages 0 to 6 stall together on one registered enable from the client port, which drives their clock
gates. cli_ready is registered at the port, and the two-row skid buffer takes the rows that are in
flight when the enable falls.

The fill update is a one-cycle loop whose result steers all 528 bits. The popcount and prefix counts
are registered in stage 3, so the loop in stage 5 is a 4-bit add of a registered count to the fill.
The fill is also kept one-hot and replicated for each group of accumulator positions, so the steering
does not hang on one adder output.

Flush
~~~~~

The compactor keeps the age of the oldest accumulated block in cycles in which the pipeline advances.
The emit stage flushes in the last cycle that still lets that block meet the bound of 9, and only when
the blocks in stages 3 and 4 cannot complete the partial row in time. A block that completes a row is
therefore never sent in a flushed row, each input row causes at most one flush, and with every slot
available no flush happens. A stall never adds to the age, so backpressure never causes a flush. An
assertion in the compactor checks the bound.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========  =========  ========================================  ==========================
Clock     Period     Source                                    Relation
========  =========  ========================================  ==========================
core_clk  1.000 ns   Core PLL through OCC A                    Asynchronous to the others
phy_clk   1.280 ns   PCS at the 400G line rate through OCC B   Asynchronous to the others
hclk      4.000 ns   Fabric, test mux to scan_clk              Asynchronous to the others
scan_clk  10.000 ns  Tester                                    Test only
========  =========  ========================================  ==========================

Every crossing goes through ``sync_bit`` (single bits and Gray pointers) or a request and
acknowledge handshake (alarms, snapshots, mask accesses). The fail and service controls, which
software may change in traffic, cross through ``sync_bit`` one by one. The mode, the overhead period
and the expected group, instance and PHY map are read in the PHY domain as static values, which
software writes only while phy_rst_n is held low.

Modes
~~~~~

The modes are ``func``, ``shift`` and ``capture``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Mode
     - test_mode, scan_en
     - Clocks
   * - func
     - 0, 0
     - Each domain runs on its functional clock.
   * - shift
     - 1, 1
     - scan_clk reaches every flop through the OCC bypass and the hclk mux. Macro enables are held
       off.
   * - capture
     - 1, 0
     - One OCC gives 0, 1 or 2 functional-rate pulses, as set on its test_pulses input, one domain per
       pattern.

Each OCC has three parts. A glitch-free mux selects the functional clock or the test path and is
switched only by test_mode, which is static during a test. In the test path a clock gate passes
exactly the programmed number of functional pulses, counted on the functional clock and started when
the synchronized scan_en falls, and then stays closed until scan_en rises. A plain mux selected by
scan_en joins the gated clock with scan_clk. Both inputs of that mux are low whenever scan_en
changes, because the tester holds scan_clk low around the capture window and the gate is closed. No
phase shorter than 45% of a period therefore reaches a flop, and the pulse count does not depend on
the edges of scan_clk. The hclk mux selects scan_clk whenever test_mode is high.

Scan chains stay within one domain and hold at most 400 flops each. About 10,500 flops need at least
27 chains of 400, and 28 chains of about 375 flops are planned, within the 32 chain ports of the top.

Mode changes
~~~~~~~~~~~~

test_mode and scan_en reach the clock or reset pins of most flops by two paths that act against
each other, such as the select and the inverted select of a clock mux. A change of either could
therefore make a short phase at such a pin, or clock a flop at the instant that the registers it
reads change. The rules below keep that from happening in silicon. Each holds for the RTL as written.

.. list-table::
   :header-rows: 1
   :widths: 20 54 26

   * - Place
     - Why no short phase or race reaches a flop
     - Check
   * - OCC test mux, selected by scan_en. In test mode it clocks every core and PHY flop, clock gate
       and macro.
     - Both inputs of the mux are low whenever scan_en changes. scan_clk is low because the tester
       holds it low from before scan_en falls until after it rises. The pulse gate is closed when
       scan_en falls, because it opens only once the synchronized scan_en is low, and the first pulse
       comes at the fourth functional clock edge after the fall at the earliest. It is closed again
       when scan_en rises if the window lasts at least seven cycles of the pulsed domain's clock (9 ns
       for phy_clk), by which time the second pulse has passed. In functional mode test_on keeps the
       test path off the clock.
     - OCC simulation (``make occ-sim``), on the RTL and the placed netlist, with scan_clk held low
       and running. Its bad input, a mux cell that pulses at every select change, fails.
   * - Clock gate and macro enables, which take scan_en directly.
     - They change only with scan_en, so while the clock behind the OCC is low, and more than three
       functional cycles pass before the first capture pulse. The latch of a clock gate is open while
       its clock is low, so the gated clock stays low.
     - Capture testbench (test=core and test=phy), which counts the rows that each capture window
       moves at the client port and takes at the PHY port.
   * - OCC mode mux enables (func_on, test_on), which clock every flop behind the OCC.
     - Both change only at a falling edge of the functional clock, and test_on also when test_mode
       falls. Both clock inputs of the mode mux are low then, because the tester must hold scan_clk
       low while test_mode changes and the pulse gate is closed. A change of an enable therefore never
       makes an edge of the domain clock, and the flops behind the OCC are clocked only by edges of
       the functional clock or of the test path. Each enable turns on only after the other has been
       off for at least half a functional cycle.
     - OCC simulation, at every change between func, shift and capture.
   * - Reset synchronizers of the core, PHY and pointer resets. Their clear is the reset port (both
       ports for the pointers) ANDed with a term that test_mode holds high, and their clock comes
       through an OCC.
     - test_mode is static in function and through a test. When it rises a clear can only be released,
       and in test mode ``rst_sync`` passes the port through, so what its flops take has no effect.
       When it falls a clear can only be asserted, which needs no clock edge.
     - No simulation changes test_mode with a reset port low. The capture testbench changes it with
       every reset port high.
   * - hclk test mux, selected by test_mode. It clocks every hclk flop.
     - It is a plain mux. With scan_clk held low, a rise of test_mode while hclk is high ends that
       high phase early, and a fall of test_mode while hclk is high starts a short one. The first
       shift after entry replaces the state of every scan flop. When you leave test mode, hold hresetn
       low across the fall of test_mode and for at least eight hclk edges after it, as at power-up, so
       that every flop that the short phase can disturb is reset or loaded before it is read.
     - None. The simulations have no delays, so they cannot show a short phase.

Resets
~~~~~~

Each domain has its own reset port (core_rst_n, phy_rst_n, hresetn). An ``rst_sync`` with
asynchronous clear captures the assertion, and two plain flops follow it, so that every unit sees a
reset that asserts and releases on its own clock edge. ASAP7 scan flops have no asynchronous reset,
so only ``rst_sync``, the reset unit and the OCCs hold flops with an asynchronous clear. In test_mode
the reset port drives the domain reset directly, for scan.

hresetn is the AHB-Lite reset, which the fabric releases just after an hclk edge. Its assertion goes
the same way as the others', through ``rst_sync`` and two flops, and a run register (h_run) then
resets the hclk logic. Its release is taken from the port itself, timed as an AHB input, once the
logic has been held for three edges, so the hclk logic runs from the first edge after the port rises
and serves a transfer in that cycle. For two edges after a release the synchronizer's old low level
is ignored. A new fall keeps it low for longer, so that fall is still seen.

hresetn resets the whole block. h_run is ANDed with core_rst_n and with phy_rst_n ahead of the core,
PHY and pointer ``rst_sync``, so no domain can run behind a register block that has been reset
without it. This makes every output known after hresetn alone.

MEMBER_MODE, OH_PERIOD, GROUP_ID, INST_ID and PHY_MAP reach the PHY domain without a synchronizer,
so the register block changes them only while the PHY logic is in reset. It accepts their writes only
while it sees phy_rst_n low, resets them one hclk edge after it has dropped the PHY reset input
(the PHY logic is in reset within three phy_clk edges, 3.84 ns, well inside the 4 ns hclk period),
and holds the PHY domain in reset through a second register, phy_allow, until it sees phy_rst_n high
and no such write is in its data phase.

The row-buffer pointers of both sides have one combined reset. Either core_rst_n or phy_rst_n asserts
it in both domains, however short the pulse. Each side passes it through its own capture flop and two
plain flops before use, so its assertion is synchronous too. Each side is released only after its own
synchronizer releases and after it has seen, through a synchronizer, that the other side's pointer
reset was asserted during this reset. Both pointers are then zero before either side runs again, and
the reader never sees a write pointer from before the reset against a read pointer from after it. The
writer drops rows, and counts them, while its side holds.

A reset of one domain alone does the following. No port accepts a transfer while the logic behind it
is in reset. The timing at the ports and the first access after each reset are given in the Caph-FXS
interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - core_rst_n
     - Clears the core pipeline, the accumulator, the client port and the core counters, and empties
       the row buffer. cli_valid is low. AHB accesses to core resources return ERROR and a pending mask
       access ends with ERROR. The PHY side keeps alignment, lock and the active calendar, and drops
       and counts the rows that complete during the combined reset.
   * - phy_rst_n
     - Clears the PHY port, the overhead unit and the PHY counters, so every lock is lost and the unit
       searches. Empties the row buffer. Rows already read (stages 1 to 6) are delivered, and the
       blocks left in the accumulator leave by the bounded flush. AHB accesses to PHY resources return
       ERROR.
   * - hresetn
     - Returns every register to its reset value and clears the alarms and snapshots, and resets
       the core and PHY domains and the row buffer as their own ports do. An access in progress is
       abandoned, and no new core access starts until the old request and reply handshake with the
       core half has cleared.

Timing targets
~~~~~~~~~~~~~~

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Setup uncertainty
     - 30 ps core_clk, 25 ps phy_clk, 100 ps hclk
   * - Hold uncertainty
     - 8 ps
   * - PHY input delay
     - 550 ps, in func and capture
   * - Client output delay, cli_ready input delay
     - 500 ps, 450 ps, in func and capture
   * - AHB input delay, output delay
     - 1.8 ns, 1.6 ns, in func
   * - Skew per domain
     - 80 ps, macro clock pins included
   * - Insertion delay
     - 350 ps, OCC included, in func and capture
   * - SLVT cells
     - At most 32%
   * - Static IR drop
     - At most 3% per rail

Port delays count from the mean clock arrival at the port registers. At-speed capture is closed at
full rate in both fast domains.

Floorplan and clocking
----------------------

Floorplan
~~~~~~~~~

The outline is a rectangle of 1.3:1, wide east-west, at 48% starting utilization, because the
compactor is wire-bound. Signals use up to M7, and M8 and M9 carry power. The PHY port is on the west
edge, the client port on the east and AHB on the south. Clocks, resets and test ports enter at the
south-west corner, under the chip's clock spine.

The row buffer fills the north side in two rows, five macros against the top edge and four below
them with a 4 um gap. The macros stand upright with their pins on one long edge (M4). They are placed
in facing pairs, one of each pair mirrored, so that each pair shares a channel of at least 16 um
between its pin edges, where the write and read registers of both macros sit. Both rows start about
10 um from the west edge, which leaves a column for the PHY input registers beside their pins. The
macro that holds the sideband is at the east end of the band, nearest the mask read.

The compactor takes the east strip, about 60 um wide over the full height, with the mask macros at
mid-height and the output registers along the east edge. The rest of the PHY port and the overhead
unit lie south-west, below the band, and the registers south of the centre. The OCCs sit in the
south-west corner beside the clock pins.

Clock trees
~~~~~~~~~~~

Both fast clocks enter at the south-west corner. Each runs from its OCC on a buffered M7 trunk, at
double width and spacing, to the centre of its own sinks, where an H-tree of order one or two, sized
to those sinks, feeds local trees built by the clock tree builder. The H-tree spans the sink region,
not the die. The clock cells are SLVT and count against the SLVT limit. In shift mode the three trees
share scan_clk, so their insertion delays are balanced to within the hold margin, and hold buffers fix
what remains at FF.

core_clk, with about 6,700 sinks, gets an H-tree of order two with 16 taps, and phy_clk, with about
3,500, one of order one with 4 taps. hclk, with about 500 sinks at 4 ns, takes the builder's own tree.
The tree builder does not balance a branch behind a clock gate against the free branches, so each
gate is copied once for every cluster of at most 20 of its registers, and each copy drives its
cluster directly at the depth of a leaf buffer. The macros' clock pins join the register tree after
it is built, at the nearest leaf, or through a buffer of their own where the leaf is far, because
the west row-buffer macros lie far from the core registers in the compactor strip. The local trees
below the taps are built one by one and not balanced against each other, and a macro pin on a leaf
slows that leaf, so every branch (the registers and macro pins on one clock net) is then brought
within 20 ps of its domain's median arrival: an early branch gets a copy of its driver ahead of its
loads, and a late macro pin moves one level up the tree. Each OCC's own control registers run on a
buffer of their own from the clock pin, ahead of the OCC's mux. In shift mode
delay cells on the scan_clk branch of the phy_clk and hclk controllers bring all three trees to the
insertion of the core_clk tree.

Power plan
----------

Rails run on M1 and M2 and straps on M5 and M6, with a macro grid of M5 over each macro's M4 pins. A
mesh on M7, M8 and M9 completes the grid, and M8 and M9 carry power only. M8 and M9 are widened over
the row-buffer band and the compactor strip. The chip feeds the block from a bump array with each
rail's bumps 50 um apart and pads 16 um wide. The power sources for sign-off are the M9 straps under
each pad, because a single point per bump overstates the drop (about 5% at this power density). The
drop is checked at the floorplan with the estimated power, before placement, and on the routed
design at sign-off. The block is one flat level, so the whole 3% is shared between its own layers as
derived below. The drop in the chip's bumps and grid above M9 adds to it and belongs to the chip's
budget.

Sizes and margins
-----------------

Figures marked (est.) rest on the abstract macro views or on the typical-only Liberty model of the
fakeram macros, and are estimates until the routed design is measured.

Area and outline
~~~~~~~~~~~~~~~~

===================================  ======  ===============  ==========
Item                                 Count   Unit area (um2)  Area (um2)
===================================  ======  ===============  ==========
Scan flops (SDFHx1)                  10,500  0.365            3,833
Logic cells (average)                36,000  0.085            3,060
Row-buffer macros, 8.36 x 33.6 um    9       280.9            2,528
Mask macros, 14.63 x 6.0 um          2       87.8             176
Total (est.)                                                  9,597
===================================  ======  ===============  ==========

At 48% the core area is 9,597 / 0.48 = 19,994 um2, about 20,000 um2. At 1.3:1 the width is the square
root of 1.3 x 20,000, 161 um, and the height 20,000 / 161 = 124 um.

The outline is fixed from the RTL freeze synthesis (run signoff_pass). Its cells take 5,958.8 um2,
the scan swap of 10,751 flops adds 782.0 um2, the taps 103.1 um2 and the macros 2,703.6 um2, in all
9,547.5 um2. At 48% that needs a core of 19,891 um2. With a margin of 2.16 um on every side and an
outline of 1.3:1, the core is 456 rows of 0.27 um by 2,993 sites of 0.054 um, 161.622 x 123.120 um
(19,898.9 um2), and the die is 165.942 x 127.440 um, 21,148 um2. The floorplan stage writes these
figures as they are and reports the starting utilization of each new synthesis against 48%.

The macro band is 2 x 33.6 + 4 = 71.2 um high. The top row, five macros in two facing pairs and one
single macro with its own channel, is 5 x 8.36 + 3 x 16 = 89.8 um wide. The lower row, two facing
pairs, is 4 x 8.36 + 2 x 16 = 65.4 um wide. Starting 10 um from the west edge, the top row ends near
100 um, which leaves 161 - 100 = 61 um for the compactor strip (60 um planned). The strip of 60 x 124
= 7,440 um2 holds the compactor's 4,800 flops (1,752 um2) and its steering logic at about 45%.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

======================================  ===========
Part                                    Budget (ps)
======================================  ===========
Port buffer, OCC clock gate and muxes   85
M7 trunk from the corner                60
H-tree and local trees                  185
Total, against 350                      330
======================================  ===========

The budget leaves 350 - 330 = 20 ps. The OCC path alone costs about 84 ps in SLVT and 125 ps in RVT
at SS, and the whole path about 310 ps with SLVT clock cells, so the budget holds only with SLVT
clock cells.

Static IR drop
~~~~~~~~~~~~~~

The macros draw 9 x 2.5 + 2 x 0.6 = 23.7 mW, about 24 mW of the estimated 60 mW (est.). Over the
0.020 mm2 core this is 60 / 0.020 = 3.0 W/mm2. The drop with the strap sources is estimated at 2.4%
(est.). The 3% per rail (18.9 mV at 0.63 V) is shared out between the layers:

=============================  =====  ============
Layers                         Share  mV at 0.63 V
=============================  =====  ============
M9 and M8                      1.5%   9.45
M7 to M5 with the macro grid   0.9%   5.67
M1 and M2 rails                0.6%   3.78
Total                          3.0%   18.9
=============================  =====  ============

Row-buffer depth
~~~~~~~~~~~~~~~~

At full input rate one row arrives every phy_clk cycle. With the client stalled, 128 rows fill in
128 x 1.280 ns = 163.8 ns, so the buffer absorbs about 164 ns of client backpressure before a row is
dropped. The rows in the pipeline stages and the skid buffer add a few cycles to this.

Accumulator depth
~~~~~~~~~~~~~~~~~

A position holds 74 bits (66-bit block, 7-bit tag, calendar bit). After an emit at most 7 blocks are
left, and an append brings at most 8. When the emit of a full row and the next append act on the
accumulator in the same cycle, 7 + 8 = 15 positions sustain eight blocks per cycle (1,110 flops).
When the emit is decided from the registered fill a cycle ahead, one full row can wait for its emit
while the next append arrives, and 7 + 8 + 8 = 23 positions are needed (1,702 flops). The later
decision gives the fill loop and the stall enable a cycle of slack. The parameter ACC_DEPTH takes 15
or 23. The first synthesis counts cells at both depths, and the depth nearest 50,000 instances that
meets timing is kept. No depth with positions that can never fill is built. The trial synthesis gave
32,904 cells at 15 and 37,721 at 23, and the placed design at 23 meets core_clk, so ACC_DEPTH is 23
(the run record of the trial synthesis has the figures).

Latency
~~~~~~~

A block that completes its output row passes stages 0 to 7 and transfers at edge 7 with 15
positions. With 23 positions the emit is decided a cycle ahead, so such a block transfers at edge 8,
or at edge 7 when the bound forces its row out. The bound of 9
core cycles, which the client demux needs because it applies a calendar switch a fixed time after its
marker, leaves a leftover block two cycles in the accumulator, in which the blocks of the two rows
behind it (stages 3 and 4) can complete its row. The flush covers every other case.

At the ports the bound adds the PHY port's 6 phy_clk cycles (the RTL takes 4: two edges to the row
writer and two more to the macro write), 4 core_clk cycles for the write pointer
to cross, and one phy_clk cycle of queueing: 7 x 1.28 + (4 + 9) x 1.0 = 21.96 ns.

Throughput
~~~~~~~~~~

The input brings 8 blocks per phy_clk cycle, 8 x 781.25 MHz = 6.25 G blocks/s, or one row every 1.28
ns. The core drains up to 8 blocks per core cycle, 8 G blocks/s, one row per cycle. Rows arrive at
most 1 / 1.28 = 0.78 times per core cycle, which leaves 22% of the core cycles for the bubbles of the
pipeline and for flushed rows. The sustained workload measures the input side and must show 8 blocks
per phy_clk cycle.

Mask access wait
~~~~~~~~~~~~~~~~

A mask access waits only while the datapath reads that macro in every cycle, which happens while the
core drains a backlog from the row buffer. If the input stopped, a full buffer would drain in 128
cycles plus the two rows in stages 1 and 2, about 130 core cycles. At full input rate the backlog
shrinks only by the difference of the rates, 1 - 0.78 = 0.22 rows per core cycle, so a full buffer
takes 130 / 0.22 = about 595 core cycles to drain. The request and the reply each cross in up to 3
cycles of the receiving clock. An access therefore waits at most about 620 ns, 155 hclk cycles, and
the interface gives a bound of 170 hclk cycles. The bound is the same for both calendars, and an
access to the macro of the calendar not in use does not wait.

Compact derivative
------------------

Release 2.0 is a derivative of the block for the next chip, which carries four Caph-FXS and needs
area back from each. It has revision 2's function (the register block of release 1.1) and is laid
out anew from synthesis on, on an outline of at most 85% of release 1.0's die, with spare cells in
its base layers so that later fixes can be made in the metal layers alone. Releases 1.0, 1.1 and 1.2
stay as they are. What this section does not change stands as given in Floorplan, Clock trees,
Power plan and Sizes and margins, whose figures are release 1.x's. The 48% starting utilization of
the outline is release 1.x's too: the derivative's outline is set by the chip's area, and its
utilization follows from it.

Outline
~~~~~~~

The die may take at most 85% of release 1.0's 21,148 um2, 17,976 um2, still at 1.3:1 and wide
east-west. With release 1.0's margin of 2.16 um on every side, the core is 419 rows of 0.27 um by
2,750 sites of 0.054 um, 148.500 x 113.130 um (16,799.8 um2), and the die 152.820 x 117.450 um,
17,948.7 um2 at 1.301 to 1.

Revision 2 synthesizes with release 1.0's sizing parameter (ACC_DEPTH 23), constraints and
synthesis settings to the same netlist as release 1.1. Its cells take 5,981.7 um2, the scan swap of
10,764 flops adds 783.3 um2, the taps 93.4 um2, the macros 2,703.6 um2 and the spare cells
86.5 um2, 9,648.5 um2 in all (floorplan stage, run compact_b), so the derivative starts at
9,648.5 / 16,799.8 = 57.4%. Release 1.0's present synthesis has the same 10,764 flops; the 10,751
of the freeze figures in Area and outline predate the RTL changes after freeze, and revision 2 adds
no flop. A smaller sizing parameter is no answer: ACC_DEPTH 15 would start near 53%, and it changes
the design.

Wire-bound risk
~~~~~~~~~~~~~~~

The compactor is wire-bound: its 4,800 flops steer 66-bit blocks between every pair of lanes.
Release 1.0 gave it a strip of 61.6 x 123.1 um (7,582 um2) east of the band, placed at 44.2% (run
place_first), within the floorplan check's allowance of 45% plus or minus 8%. Scaled into the
smaller core with release 1.0's band, the strip would be only 48.5 um wide and about 61% dense; at
53%, the top of the allowance, that outline would need about 19,250 um2 of die. The floorplan is
therefore drawn again, not scaled:

* The macro band is 9 um narrower. Both macro rows start 5 um from the core's west edge (10 um in
  release 1.x), and the sideband macro's channel towards the compactor is 12 um (16 um). The facing
  channels between the pairs keep 16 um, since narrower channels between facing macros are where pin
  access failed in run route_first. The strip's west edge moves from 102.2 um to 93.3 um, and the
  strip is 57.4 x 113.1 um, 6,493 um2.
* Global placement holds the strip to a density bound of 70% (a placement blockage with that bound,
  taken away before legalization), which leaves it at 45.3%. A bound of 50% (run compact_a) spread
  the strip to 36% and pushed its logic west, where the channels and the lower core rose to 70%.
* The strip must start within 45% plus or minus 8%, and the whole core at most at release 1.x's
  60% after placement. The project's floorplan check holds the placed design to these figures.

Regions and densities
~~~~~~~~~~~~~~~~~~~~~

The table gives the cell density of the free rows in each region, without macros and fill
(``scripts/region_density.py``), at placement and in the final layout of run compact_c, against
release 1.0's final layout.

========================  ========================  ==========  ========  ===========
Region                    Extent (um)               Placed      Final     Release 1.0
========================  ========================  ==========  ========  ===========
Compactor strip           x 93.3 to 150.7, full     44.4%       46.3%     45.1%
                          height
Band with its channels    x 2.2 to 93.3, y 42 to    62.2%       68.1%     50.5%
and west column           115.3
Lower core                x 2.2 to 93.3, y 2.2      62.1%       64.9%     46.1%
                          to 42
========================  ========================  ==========  ========  ===========

The strip holds the compactor, the mask macros at mid-height and the client output registers on
the east edge. The band's channels hold the write and read registers of the facing macros, and the
west column the PHY input registers beside their pins. The lower core holds the rest of the PHY port,
the overhead unit, the register block south of the centre and the OCCs in the south-west corner.
The lower core lost 10 um of height to the outline, so the regions west of the strip carry the
area that the derivative gave up, at about 65% to 69% against release 1.0's 46% to 51%; the
global route must show no overflow there before detailed routing.

The west column is 5 um wide, half of release 1.x's. The band covers the upper 71 um of the west
edge, so about 320 of the 528 phy_rx pins lie beside it. Their registers (about 117 um2) fill the
column and the mouths of the lowest channel, and their nets run south on M3, M5 and M7 beside the
macros or over them on M5 and M7, which the macros leave free.

Macros and pins
~~~~~~~~~~~~~~~

The macros keep release 1.x's arrangement: five upright macros against the top edge and four below
them with a 4.032 um gap, on the M4 track grid and clear of the M5 tracks, in facing pairs with one
of each pair mirrored, the sideband macro at the east end with its pins facing east, and the two
mask macros stacked at mid-height on the strip's west side, 1 um east of the sideband channel, their
pins facing east. Each macro keeps a 1 um keep-out without rows, and soft blockages 3 um deep keep
cells out of the mouths of the shared channels.

The pins keep their sides, and the pin placer sets each one beside its logic within its side's
range, as in release 1.x. In the final layout of run compact_c the 529 phy_rx pins on the west edge
(M4) span 9.5 to 109.3 um, 0.19 um apart on average (release 1.0: 28.7 to 103.1 um, 0.14 um), the
594 client pins on the east edge span 11.3 to 113.1 um (34.5 to 110.7 um), and the 91 AHB pins on
the south edge 48.0 to 89.0 um (48.0 to 90.3 um). Clocks stand at 3 to 6 um from the south-west
corner on M5, and resets and test ports from 8 to 44 um. Signals route on M2 to M7, and M8 and M9
carry power only.

M6 over the band
~~~~~~~~~~~~~~~~

The macros block M1 to M4, so the nets that cross the band east-west go on M6, which was the hottest
layer over the lower macro row in run route_first and routed clean only with a 10% reserve. The
band keeps its height (71.2 um) and so release 1.x's number of M6 tracks. Over the band the global
route uses M6 at release 1.0's peak and slightly more on average:

==========================================  ===========  ==========  ==========
M6 over the band (scripts/band_demand.py)   Release 1.0  compact_b   compact_c
==========================================  ===========  ==========  ==========
Wire (um)                                   21,500       23,161      23,289
Mean share of the tracks                    0.28         0.30        0.30
Worst 2.16 um bin                           0.78         0.77        0.77
Bins above half the tracks                  128          160         170
==========================================  ===========  ==========  ==========

The rise is local wiring of the fuller channels, not the crossing nets: it stayed at 0.30 with a
density bound of 80% over the strip (run compact_d), and a reserve of 20% on M6 lowered only the
peak, to 0.71 (run compact_e).

Power grid
~~~~~~~~~~

The grid is release 1.x's: rails on M1 and M2, straps on M5 and M6, a macro grid of M5 over each
macro's M4 pins, and a mesh on M7, M8 and M9, with the M8 straps widened over the band and the M9
straps over the strip. The chip's bumps keep their pitch of 50 um for each rail and their 16 um
pads, and are taken as centred on the core, as for release 1.x. Release 1.x's feed points lie partly
outside the new die, so the derivative's floorplan writes its own under its own bumps (72 points for
VDD and 63 for VSS), and its sign-off takes those; releases 1.0 to 1.2 keep theirs.

At the floorplan the estimated 60 mW (est.), now over 0.0168 mm2 (3.6 W/mm2 against 3.0), drops as
follows, against release 1.0's floorplan figures (the shares are those of Static IR drop):

=============================  =====  ===============  ===============
Layers                         Share  Compact VDD/VSS  Release 1.0
=============================  =====  ===============  ===============
M9 and M8                      1.5%   0.49% / 0.84%    0.45% / 0.36%
M7 to M5 with the macro grid   0.9%   0.43% / 0.33%    0.50% / 0.44%
M1 and M2 rails                0.6%   0.46% / 0.39%    0.21% / 0.14%
Total                          3.0%   1.38% / 1.56%    1.16% / 0.94%
=============================  =====  ===============  ===============

The estimate of 2.4% in Static IR drop was made before release 1.0's grid existed; release 1.0's
measured floorplan figures are the ones to scale from, and the rails' share grew with the power
density as expected. The phase of the bumps matters on the smaller die: with the bump array moved
25 um east of the core's centre, VDD drops 2.59% at the floorplan, 1.70% of it in M8 and M9, over
that group's share (run compact_bumps). The chip's bump map must therefore keep the bumps centred on
each instance's core, or the drop must be measured again at its phase.

Clock trees and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in Clock trees, from the sinks as placed. In run compact_c core_clk's
registers span 52.0 to 148.9 um by 2.8 to 114.6 um (the middle 98%), reached by 138.7 um of trunk in
three buffers (149.6 um in release 1.0), and phy_clk's by 82.1 um in two (85.7 um). The macros'
clock pins join the trees afterwards, as in release 1.x. The functional clock gates and the leaf
buffers are LVT from the start, which release 1.2 chose after routing to save their internal power,
so that the tree builder balances the tree with the cells that it keeps. The leaves stop at BUFx6f
and each gate copy drives up to 20 registers, as in release 1.x: built in LVT with larger leaves
and copies of 16 registers, the tree drew 0.76 mW more (run compact_power). A few LVT gates and
leaves with long wires then drive clock pins over the sign-off's slew limit of 60 ps at TT, as in
release 1.2, where 36 gates stayed SLVT. The ECO stage gives each LVT clock cell whose clock pins
read over 82 ps at SS (the flow reads 1.43 to 1.48 times the TT slew there) its SLVT twin, which
has the same footprint and pins: 38 cells in run compact_c. The OCCs' cells and the trunk and
H-tree buffers stay SLVT for the insertion budget, and so do hclk's controller and the delay cells
that balance the three trees on scan_clk in shift mode:

======================================  ===========  ==================
Part                                    Budget (ps)  Release 1.x (ps)
======================================  ===========  ==================
Port buffer, OCC clock gate and muxes   85           85
M7 trunk from the corner                55           60
H-tree and local trees, LVT leaves      195          185
Total, against 350                      335          330
======================================  ===========  ==================

At the tree stage of run compact_c core_clk's registers and macros were clocked 254.0 to 288.6 ps
after the port in func at SS, and phy_clk's 186.2 to 212.4 ps; in the final layout the worst
insertion delay is 314.9 ps (capture, core_clk, SS, make check-clocks). The trees of the three clocks mix
threshold classes, so the shift-mode balance is checked at every corner by the sign-off's hold in
shift mode.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix of the logic be made in the metal layers only, on the same base
layers, which is why they are in the design without serving its present function. They are
clusters of combinational cells, each in one row: two NAND2x1, two NOR2x1, two INVx2, one INVx4, one
BUFx2, one BUFx4, one AOI21x1 and one OAI21x1, all RVT, with one TIELOx1 that holds every input low,
and their outputs open. No register is among them, since a spare register would be an unclocked
endpoint. Every instance is named spare_*.

The clusters stand on grids of 12 x 12 um over the compactor strip and over the register block (x
45 um to the strip, y up to 40 um), where fixes are most likely, and then on a grid of 20 x 16 um
over the whole core, whose points fall where the finer grids left room. A point whose cluster
would meet a macro's keep-out, a blockage or another cluster is left out. The floorplan places
them after the macros and the taps and before the logic, and fixes them, so that placement works
round them; they count in the utilization. Runs compact_b and compact_c have 86 clusters, 1,032 spare cells and 86.5
um2, 1.3% of the other cells' area: 33 from the strip's grid, 12 from the register block's and 41
from the coarse grid. A signal in the strip or the register block is at most about 12 um from a
cluster, and elsewhere at most about 18 um.

A metal-only change can disconnect spare inputs from their tie cell and wire them to signals
nearby, and wire a spare output to the loads of a net that it cuts: an inverted or buffered copy of
a signal, an added term of two or three inputs (NAND, NOR, AOI21, OAI21), a changed decode of a
register bit, some tens of picoseconds of delay on a hold path, or a stronger driver for a long net.
It cannot add a register, a latch or a clock gate, change a macro, or size or swap the threshold of
an existing cell, since those change the base layers. The spares are RVT and the wire to them adds
delay, so a change on a path of the compactor with little setup slack may not close; a change that
needs more gates than one cluster holds takes neighbouring clusters at the cost of wire.

Hold and power closure
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 learned on release 1.1's routed layout where the power goes, and the derivative applies
it from the start:

* The repairs may take the delay cells HB1xp67 to HB4xp67. The platform bars every cell of a
  fractional drive from synthesis and repair; these are slow, and on a hold path their delay is what
  is wanted, at a fraction of a buffer chain's area and power. Release 1.2 used 2,146 of them, and
  its layout routed clean and passed the sign-off's DRC and LVS (run power1). In run compact_c hold
  repair placed 3,569 of them and setup repair 477 HB1xp67, to take side loads off critical nets;
  every other barred cell stays barred. The derivative's layout routed clean at its own density and
  passed the sign-off's DRC and LVS (runs compact_b and compact_c).
* The clock gates and leaf buffers take their LVT class at clock tree synthesis, as above.
* Repair sizes cells up only on the paths that miss their margins; no cell is sized up off the
  critical paths.

The flow's own timing and the sign-off's differ by extraction and by how each treats the corners.
At the derivative's first routed layout (run compact_b) the flow read setup 16.4 ps below the
sign-off in func and capture at SS, and hold 0.3 ps above it at FF in every mode. Its ECO stage
therefore keeps 30 ps of setup, which the sign-off reads as about 46 ps against the goal of 45 ps,
and 12 ps of hold, which covers the 0.3 ps and leaves 1.7 ps for a layout whose gap is wider
(release 1.0's first layout read shift hold 3.9 ps lower at sign-off than in the flow). Run
compact_power gives the comparison by mode and corner.

Revision 3
----------

Release 2.1 carries revision 3 of the function. Release 2.0's base layers (its cells, their places
and the fill) are the next chip's, so revision 3 is made on release 2.0's final layout in the metal
layers alone, through the spare cells that release 2.0 placed for that purpose. Releases 1.0 to 2.0
keep their revisions and their layouts.

Function
~~~~~~~~

The fail flag of instance i is FORCE_FAIL[i], or IN_SERVICE[i] low, or AUTO_FAIL with instance i
unlocked or its last frame invalid. In revision 2 an instance taken out of service is no longer
checked, and while the mask still keeps its slots the client receives their content as data. In
revision 3 its kept slots are replaced by EC blocks, as for any failed member, STATUS.FAILED shows it
and BLOCKS_REPLACED counts them. The vote is unchanged, and an instance out of service still does
not vote.

IN_SERVICE resets to 4'hF. In revision 2 its four synchronizers in the PHY domain reset to 0, which
is harmless there because the fail term ANDs them with the instance's other conditions. With the new
term such a reset value would raise every fail flag for the first phy_clk cycles after each PHY
reset, and STATUS.FAILED could read 0xF in the first served reads. In revision 3 the IN_SERVICE
synchronizers therefore reset to 1, IN_SERVICE's own value, as FORCE_FAIL's and AUTO_FAIL's reset to
theirs. The fail flags still reset to 0, so the new term is gated by the PHY reset like the old one.

ID reads 0x4658_5303, where revision 2 reads 0x4658_5302, so only bit 0 of ID changes.

A write of IN_SERVICE in traffic keeps revision 2's timing. Each bit reaches the PHY domain through
its own synchronizer within 4 phy_clk cycles after the data phase that writes it, bits that change
together can take effect in different cycles, and the change applies to the rows written from then
on. A write that takes an instance out of service and sets its FORCE_FAIL bit, or one that takes it
out while it loses lock under AUTO_FAIL, sets its flag whichever term arrives first, so its rows are
replaced from the first cycle that either term reaches and no row in between is passed as data. A
write that puts an instance back in service and clears FORCE_FAIL in the same data phase clears the
flag only when both bits have arrived; rows written in between are still replaced. A write that
swaps one cause for another (FORCE_FAIL cleared as the instance is taken out of service, IN_SERVICE
set as FORCE_FAIL is set, or AUTO_FAIL changed with IN_SERVICE on an unlocked instance) leaves the
flag set before and after, but the two bits can arrive a cycle apart, so rows written within the
synchronizers' window can carry either value. Rows outside the window carry the flag of the final
state. To keep every row of such an instance replaced, set the new cause in one write and clear the
old one in a later write, at least 4 phy_clk cycles and two hclk cycles after the first.

Registers that change
~~~~~~~~~~~~~~~~~~~~~

Revision 3's function changes the next state of thirteen registers, and its corrections those
that section Corrections lists. rst is the PHY domain's reset, high while the domain
runs, and every other register keeps its next state, which the sign-off's equivalence check proves
against revision 3's synthesized RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - Revision 2 next state
     - Revision 3 next state
   * - ``u_ovh.g_control_sync[i].u_in_service_sync.stage[0]`` and ``stage[1]`` (8)
     - rst AND d
     - d OR NOT rst
   * - ``u_ovh.sts_failed[i]`` (4)
     - rst AND (F OR A)
     - rst AND (F OR A OR NOT s), with s the synchronized IN_SERVICE[i]
   * - ``u_regs.rdata_q[0]`` (1)
     - D
     - D OR (R AND I)

F is the synchronized FORCE_FAIL[i], A the automatic term, D the read data bit of revision 2, R
the read data enable of a served read and I the decode of the ID word (address bits 15 to 2 all 0).

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

Each new next state is built from signals that release 2.0's netlist already carries, with the
reset term inside it, and drives the pins that the old next state fed.

* A synchronizer stage takes one NAND of the previous flop's inverted output and rst (the
  low-active reset, high while the domain runs): a NAND2, an AOI21 with B tied low or an OAI21 with
  A2 tied low. The stage-0 gate
  drives the head of the stage's existing chain of hold buffers. One INVx2 in cluster 54 makes rst
  from net4519, a high-active copy of the PHY reset (NOT rst) that runs on M1 to M4, for all eight
  stages.
* Revision 2 ends each fail flag's logic in NOR2(NOT rst, X), where X is the AO332 output, the
  inverse of F OR A. Revision 3 is AOI21(X, s, NOT rst), with s from an inverter on the stage-1
  flop's output QN: two cells. Flag 2 takes an inverter on X and two NOR2 instead (three cells),
  since cluster 53's one AOI21 serves flag 0. The reset term stays in every flag, so it holds 0
  while the PHY reset is asserted.
* The ID bit takes a NAND2 of the two terms of the ID decode, a NOR2 of that with the inverted
  read enable (net2793) and a NOR2 of the result with the old bit, followed by an inverter: four
  cells.

The function takes twenty-three spare cells in seven clusters. The synchronizers, the ID bit and flag 3 lie
in the register block, where clusters 37, 38 and 41 stand on its 12 um grid and clusters 54 and 55
on the coarse grid. Flags 0 to 2 lie further west, where the spare grid is 20 x 16 um. The flags and
stages take clusters 53, 54, 37, 41 and 60 by the count of cells that each needs. Flag 1's AOI21
stands in cluster 60, 10 um further off than cluster 53, and stage 1 of instance 0 in cluster 37, 6
um further off than cluster 54. The longest new net, rev3_in_service1, runs about 36 um from
cluster 54 to cluster 60.

.. list-table::
   :header-rows: 1
   :widths: 10 18 44 28

   * - Cluster
     - Centre (um)
     - Cells taken
     - Serves
   * - 38
     - 64.6, 20.2
     - NAND2 0, NOR2 2
     - ID decode and read enable
   * - 55
     - 73.7, 26.2
     - NOR2 2, INVx2 4
     - rdata_q[0]
   * - 54
     - 53.7, 26.2
     - INVx2 4, INVx2 5, BUFx2 7, NAND2 0 and 1, AOI21, OAI21
     - reset, stage 0 of instances 0 to 3, s of instances 1 and 2
   * - 37
     - 53.7, 20.2
     - NAND2 0
     - stage 1 of instance 0
   * - 41
     - 53.7, 32.1
     - NAND2 0 and 1, OAI21, INVx2 4, AOI21
     - stage 1 of instances 1 to 3, flag 3
   * - 53
     - 33.7, 26.2
     - INVx2 4 and 5, AOI21, NOR2 2 and 3
     - flags 0 and 2
   * - 60
     - 33.7, 42.1
     - AOI21
     - flag 1

The change list, eco/rev3/spare_changes.csv, gives every pin that moves: each spare taken, its
type and cluster, the net that each of its pins takes and, for an output, the pins that move onto
it. Pins that it does not name stay on their tie net. Its content is as follows, with the nets of
release 2.0's netlist and new nets named rev3_*.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Spare
     - Inputs
     - Output and its loads
   * - spare_38_0_nand2x1
     - A _30430_, B _30446_ (ID decode)
     - rev3_id_word_n
   * - spare_38_2_nor2x1
     - A net2793 (NOT R), B rev3_id_word_n
     - rev3_id_read
   * - spare_55_2_nor2x1
     - A _30657_ (D), B rev3_id_read
     - rev3_rdata0_next_n
   * - spare_55_4_invx2
     - A rev3_rdata0_next_n
     - rev3_rdata0_next to rdata_q[0]/D
   * - spare_54_4_invx2
     - A net4519 (NOT rst)
     - rev3_phy_rst_n
   * - spare_54_0_nand2x1, spare_54_9_aoi21x1, spare_54_1_nand2x1, spare_54_10_oai21x1
     - IN_SERVICE[i] register QN (_08500_ to _08503_), rev3_phy_rst_n
     - rev3_in_service{i}_stage0_next to the first hold buffer of stage 0 (hold7862, hold7869,
       hold7857, hold7875)
   * - spare_37_0_nand2x1, spare_41_1_nand2x1, spare_41_10_oai21x1, spare_41_0_nand2x1
     - stage-0 QN of instance i (_07756_, _07758_, _07760_, _07762_), rev3_phy_rst_n
     - rev3_in_service{i}_stage1_next to stage[1]/D
   * - spare_53_4_invx2, spare_54_5_invx2, spare_41_4_invx2
     - stage-1 QN of instances 0, 1 and 3 (_07757_, _07759_, _07763_)
     - rev3_in_service0, 1 and 3 (s)
   * - spare_54_7_bufx2
     - stage-1 QN of instance 2 (_07761_)
     - rev3_in_service2_n
   * - spare_53_9_aoi21x1, spare_60_9_aoi21x1, spare_41_9_aoi21x1
     - A1 X of flag 0, 1, 3 (_27144_, _27370_, _27795_), A2 s, B NOT rst (net3998, net3998, net4519)
     - rev3_failed{i}_next to sts_failed[i]/D
   * - spare_53_5_invx2, spare_53_2_nor2x1, spare_53_3_nor2x1
     - X of flag 2 (_27581_), rev3_in_service2_n, NOT rst (net3998)
     - rev3_failed2_next to hold9377/A, the hold buffer in front of sts_failed[2]/D

The gates that fed the changed registers keep their places and inputs: the four AND2 of stage 0
(_57304_, _57307_, _57310_, _57313_), the four NOR2 of stage 1 (_57305_, _57308_, _57311_, _57314_)
and the four NOR2 of the flags (_54315_, _54541_, _54748_, _54959_). Their outputs lose every load,
so their output nets are removed and the outputs left open, as a spare's are. Their inputs still
load their nets, which the timing includes.

Corrections
~~~~~~~~~~~

Revision 3's sources also carry three corrections, which section Alignment and the Caph-FXS
interface (section Resets) describe: at a search hit the lanes take the earliest offset, in 400G mode
the loss of alignment counts a group at j = 0 that is not whole, and a SNAPSHOT write takes a domain
reset seen at its last edge. Release 3.0 is synthesized from these sources, release 2.1 takes them
in its metal layers like the rest of revision 3, and release 4.0 takes them in the metal layers of
its own layout (section 64-word register files). Their registers change as follows, with M
the member mode, H a search hit, R[r] the rotation register, FS the four frame starts at j = 0, F the
registered SNAPSHOT failure, and P and C the PHY and core domains seen down.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - Before
     - With the corrections
   * - ``u_phy_port.a_data``, ``a_start``, ``a_pad`` (538)
     - lane r taken when NOT M AND (H ? found_select[r] : R[r])
     - lane r taken when NOT M AND (H ? first_select[r] : R[r])
   * - ``u_ovh.empty_frames[1:0]`` and ``u_ovh.realign`` (3)
     - a group at j = 0 counts when NOT OR(FS)
     - a group at j = 0 counts when NOT W, with W = M ? OR(FS) : AND(FS)
   * - ``u_regs.state[2]``, ``readyout_q``, ``resp_q`` (3)
     - in DATA_SNAPSHOT, once both copies are done, F ? ERROR : DONE
     - in DATA_SNAPSHOT, once both copies are done, (F OR P OR C) ? ERROR : DONE

Release 2.1 takes nine more spares in five clusters, and four input pins of existing gates move onto
existing nets. The rotation register's next state already carries first_select's terms of rotations 1
to 3 (_28627_, _30165_ and _30170_), so the lane select of rotations 1 to 3 takes them in place of
its hit terms (pins _55791_/A1, _55795_/A1 and A2, and _55801_/A3). Rotation 0 takes a NAND2 of the
first two terms and a NOR2 of that with the third, in cluster 52 at (13.7, 26.2) um, on pin
_55786_/B3, so the found_select[0] gate _55784_ loses its load. In cluster 46 at (33.7, 10.2) um two
NOR2 and a NAND2 make NOT AND(FS) from the four inverted frame starts, and in cluster 53 a NAND2 of
member mode (_28599_) and any frame start (_37584_) and a NAND2 of the two give W on pin _64718_/A,
which took any frame start. A NOR2 of the two domains seen down (_30473_, _30475_) in cluster 38 and
a NAND2 of that with the inverted failure (_10741_) in cluster 55 give the SNAPSHOT error on pin
_64877_/A1. Thirty-two spares in nine clusters are taken in all, and 1,000 are left. The longest new
net, rev3_frame_starts_all_n, runs 16.5 um from cluster 46 to cluster 53. The change list gives every
row.

Masks
~~~~~

The change may alter M1, V1, M2, V2, M3, V3 and M4: fewer masks cost less, and every connection is
local. Every base layer, V0, V4 to V8, M5 to M9 and the pin and label layers keep their shapes. A net
that only gains a load keeps its wiring and takes a branch, so the mapping reads the copies of the
reset (net3998 on M1 to M3, net4519 on M1 to M4), the read enable (net2793) and the decode that
run on the lower layers rather than the upper branches of their trees. The stage-1 outputs of instances 1 and 2 run on M5 towards the fail flags, so a spare inverter
or buffer beside the flop takes each of them, which keeps the branch short and on the lower layers,
and the new net carries the signal on. The nets that lose a pin (the old gates' outputs, the spares'
tie nets and _30657_) run on M1 to M3 in release 2.0 and are routed again there. Every net that
the change routes again or creates is held to M2 to M4 (M1 for pin access), and a net that keeps
wiring on M5 may not take new wiring above M5. The sign-off's [frozen] table fails on any change of
M5 to M9, V4 to V8 and the base layers, and a per-layer comparison of the two releases' GDS gives
the masks that change, which are the next chip's mask order. Antenna repair may add metal only: a
diode would be a new cell.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The new paths stay inside their clock domains and add one to four gates and up to about 36 um of
wire each.

* phy_clk (1.28 ns in func and capture): stage 0 to stage 1 through one NAND, stage 1 to a fail flag
  through an inverter and an AOI21 (a buffer and two NOR2 for flag 2), a flag's revision 2 term
  through the AOI21 in place of the old NOR2 (an inverter and two NOR2 for flag 2), and the reset
  through an inverter and a NAND. The fail flags end deep CRC and lock logic, so they carry the
  smallest slack of the change.
* hclk (4 ns in func), and scan_clk in capture: the read enable and the ID decode through four
  gates to rdata_q[0], and the old bit through a NOR2 and an inverter.
* IN_SERVICE's register to stage 0 is an asynchronous crossing in func and capture. Its setup is
  bounded by the crossings' maximum delay of the shorter period, which keeps the 4-cycle latency,
  and it has no hold check there, as in revision 2.
* In shift mode every register runs on scan_clk, so each new path is timed for hold at FF, the
  crossing into stage 0 (with its chain of hold buffers, now driven by a NAND2x1) included.

The ECO stage reports setup at SS and hold at FF for every mode at the D pins of the thirteen
changed registers.

A trial route of the change list on release 2.0's final layout (run metal1_trial) routed clean and
read, in the flow's timing at SS, setup 58.0 ps on phy_clk at sts_failed[2], against 90.8 ps on
release 2.0's CRC paths and the flow's guard of 30 ps. Hold at FF stayed at release 2.0's worst
figures, 14.6 ps in func, capture and shift. The sign-off reads setup about 16 ps above the flow at
SS (section Hold and power closure).

Speed grade
-----------

The chip's faster product runs its core PLL, and with it the client demux, at 1.2 GHz. The demux
takes rows on core_clk and counts the latency bound in its own cycles, so the block's core_clk must
run at 1.2 GHz too, and the layouts of releases 1.0 to 2.1, closed at 1.0 GHz, cannot serve that
product. Release 3.0 is the speed grade for it. It carries revision 3 (release 2.1's function and
registers, ID 0x4658_5303) and is synthesized and laid out anew with core_clk at 0.833 ns. Releases
1.0 to 2.1 keep their clock, constraints and layouts.

Every other figure of this specification stays as written, in absolute terms. phy_clk, hclk and
scan_clk keep their periods, and the uncertainties, port delays, skew, insertion delay, SLVT share,
IR drop, macro power and scan limits keep their values. A bound given in core_clk cycles keeps its
count and so changes in ns, as derived below. The floorplan keeps release 1.0's structure on an
outline of its own, and the spare cells follow release 2.0's practice.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Release 3.0
     - Releases 1.0 to 2.1
     - Modes
   * - core_clk
     - 0.833 ns (1.2 GHz)
     - 1.000 ns
     - func, capture
   * - phy_clk
     - 1.280 ns
     - 1.280 ns
     - func, capture
   * - hclk
     - 4.000 ns
     - 4.000 ns
     - func
   * - scan_clk
     - 10.000 ns
     - 10.000 ns
     - shift, capture

The constraints of each mode take core_clk's period in ps from the variable CORE_CLK_PERIOD_PS,
which is 1,000 unless the run sets it, so releases 1.0 to 2.1 read the same values as before. The
grade's synthesis, layout and sign-off set it to 833. The sign-off's limits give the period as
0.8333 ns, the 1.2 GHz period to four places, and the constraints' 833 ps lies 0.3 ps inside it.

A port path gets the period less the setup uncertainty and the outside delay, counted from the mean
clock arrival at the port registers. Only the client port loses time.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 26 16

   * - Port
     - Clock
     - Outside delay
     - Left inside at 1.2 GHz
     - At 1.0 GHz
   * - cli_data, cli_tag, cli_cal, cli_valid (out)
     - core_clk
     - 500 ps, 60% of the period
     - 833 - 30 - 500 = 303 ps
     - 470 ps
   * - cli_ready (in)
     - core_clk
     - 450 ps, 54%
     - 833 - 30 - 450 = 353 ps
     - 520 ps
   * - phy_rx_data, phy_rx_valid (in)
     - phy_clk
     - 550 ps, 43%
     - 1,280 - 25 - 550 = 705 ps
     - 705 ps
   * - AHB inputs and hresetn
     - hclk
     - 1,800 ps, 45%
     - 4,000 - 100 - 1,800 = 2,100 ps
     - 2,100 ps
   * - AHB outputs
     - hclk
     - 1,600 ps, 40%
     - 4,000 - 100 - 1,600 = 2,300 ps
     - 2,300 ps

The row-buffer and mask macros have a typical view only, which every corner reads with 10% more
delay late and 10% less early in the constraints, as in releases 1.0 to 2.1, so figures on
paths through the macros are estimates. Their Liberty minimum period of 157 ps lies far below
833 ps.

The client port loses 167 ps on each side. Its outputs leave the output registers on the east edge
and cli_ready is registered at the port (section Pipeline), so each of these paths is one register,
a port buffer and the wire to the pin. An output register clocked later than the mean arrival, or a
cli_ready register clocked earlier, loses the difference from these figures. The minimum delays of
0 and the hold uncertainty of 8 ps are unchanged.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing is bounded by the shorter period of its two clocks, with clock latency ignored, and
has no hold check (section Clocks). The bounds that involve core_clk shrink by 167 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clocks, either direction
     - Modes
     - Release 3.0
     - Releases 1.0 to 2.1
   * - core_clk and phy_clk
     - func, capture
     - 833 ps
     - 1,000 ps
   * - core_clk and hclk
     - func
     - 833 ps
     - 1,000 ps
   * - core_clk and scan_clk
     - capture
     - 833 ps
     - 1,000 ps
   * - phy_clk and hclk
     - func
     - 1,280 ps
     - 1,280 ps
   * - phy_clk and scan_clk
     - capture
     - 1,280 ps
     - 1,280 ps

Shift mode has scan_clk alone and no crossing. The three shorter bounds cover the row-buffer
pointers and the combined pointer reset between the core and PHY sides, and the mask bridge and the
core domain's alarm and snapshot handshakes towards the register block, which runs on scan_clk in
capture. The reason for the bound still holds at 833 ps. A Gray pointer settles within one cycle of
its receiver, and held data settles before the synchronized request that qualifies it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Inputs
     - Modes
     - Release 3.0
     - Releases 1.0 to 2.1
   * - core_rst_n, phy_rst_n
     - func
     - 833 ps
     - 1,000 ps
   * - test_pulses_core, test_pulses_phy
     - every mode
     - 833 ps
     - 1,000 ps
   * - hresetn
     - func
     - AHB input, 1,800 ps
     - AHB input, 1,800 ps
   * - PHY and client ports, held by the PCS and the client demux
     - shift
     - 4,000 ps
     - 4,000 ps
   * - AHB ports and resets, held by the fabric and the tester
     - shift, capture
     - 4,000 ps
     - 4,000 ps

The reason for the reset and static-input bound is one core period, so it follows
CORE_CLK_PERIOD_PS. Both domain resets share it, and phy_rst_n is therefore held to 833 ps as well,
although its own registers run on phy_clk. The held ports keep the longest functional period,
hclk's. The PHY and client ports keep their port delays in capture, so at-speed capture is timed
at those ports too.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency bound stays 9 core cycles from the row-buffer read to the client port, because the
client demux counts it in its own cycles, and 9 of them are now 7.5 ns. The pipeline keeps its eight
stages and ACC_DEPTH 23, so every figure of section Latency keeps its count and is tighter in ns.

.. list-table::
   :header-rows: 1
   :widths: 24 26 18 16 16

   * - From
     - To
     - Cycles
     - 1.2 GHz
     - 1.0 GHz
   * - Read edge of a row
     - Transfer of a kept block that completes its output row
     - 8 core (7 when the bound forces the row out)
     - 6.67 ns (5.83 ns)
     - 8.00 ns (7.00 ns)
   * - Read edge of a row
     - Transfer of any kept block
     - 9 core
     - 7.50 ns
     - 9.00 ns
   * - Write edge of a row, buffer otherwise empty
     - Read edge of the row
     - 4 core
     - 3.33 ns
     - 4.00 ns
   * - phy_clk edge that takes the last block of a row
     - Write edge of the row
     - 6 phy_clk
     - 7.68 ns
     - 7.68 ns
   * - phy_clk edge that takes the last block of a row, buffer otherwise empty
     - Transfer of any kept block of that row
     - 7 phy_clk + 13 core
     - 8.96 + 13 x 0.833 = 19.79 ns
     - 21.96 ns

The Caph-FXS interface gives the 1.0 GHz figure of 21.96 ns for the last line. For release 3.0 the
bound at the ports is 19.79 ns.

The input still brings one row per phy_clk cycle, 781.25 M rows/s, and the core drains one row per
cycle, now 1.2 G rows/s (9.6 G blocks/s). Rows therefore arrive at most 1 / (1.28 x 1.2) = 1 / 1.536
= 0.65 times per core cycle, which leaves 35% of the core cycles for pipeline bubbles and flushed
rows, against 22% at 1.0 GHz. The sustained workload must still show 8 blocks per phy_clk cycle.
With the client stalled, the 128 rows still fill in 163.8 ns, which is now about 197 core cycles of
backpressure (164 at 1.0 GHz).

Each input row causes at most one flush (section Flush), so flushed rows come at most 0.65 times per
core cycle. The client port never offers more rows than arrive either. The blocks of one input row,
eight at most, are appended together and leave in order, so the output row that starts with a row's
first block holds all of that row's blocks, and no input row starts two output rows. Rows therefore
leave at most 0.65 times per core cycle, 781.25 M rows/s, as at 1.0 GHz.

A sparse calendar flushes more often than at 1.0 GHz with the same traffic. A leftover block can
wait two core cycles, now 1.67 ns, for the rows in stages 3 and 4 to complete its row (section
Latency). With the buffer otherwise empty, rows are read as they arrive, on average 1.536 core
cycles apart, so the second row behind a leftover comes 3.07 cycles later and normally only one row
can join it in time. At 1.0 GHz the second row came 2.56 cycles later, within the two cycles in
about 44% of the windows. A leftover that needs two more rows to complete its row is therefore
flushed where at 1.0 GHz it was sometimes completed. The bound and the limit of one flush per input
row still hold, and FLUSHES shows the rate.

Mask access wait
~~~~~~~~~~~~~~~~

A mask access waits at most while a full buffer drains at the full input rate (section Mask access
wait). The backlog of about 130 rows shrinks by 1 - 0.651 = 0.349 rows per core cycle, so it drains
in 130 / 0.349 = about 373 core cycles, 310 ns, against about 595 core cycles and 595 ns at 1.0
GHz. The request crosses into core_clk in up to 3 core cycles (2.5 ns) and the reply into hclk in up
to 3 hclk cycles (12 ns). An access therefore waits at most about 325 ns, 82 hclk cycles. The
interface's bound of 170 hclk cycles stays, and it is looser at 1.2 GHz, since the wait falls both
in ns and in hclk cycles. The interface's estimate of about 600 core cycles for the drain becomes
about 373.

Clocks in test and the trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees keep their structure and their budget in ps (sections Clock trees and Clock
insertion delay), which become larger shares of the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Limit or budget
     - Share at 1.2 GHz
     - Share at 1.0 GHz
   * - Insertion delay, OCC included, func and capture
     - 350 ps
     - 42.0%
     - 35.0%
   * - Insertion budget
     - 330 ps
     - 39.6%
     - 33.0%
   * - Skew per domain, macro clock pins included
     - 80 ps
     - 9.6%
     - 8.0%

The grade takes release 2.0's LVT clock gates and leaf buffers (ICGx2, BUFx4 and BUFx6f), whose
insertion budget is 335 ps (section Compact derivative, Clock trees and insertion delay). The outline
is 10% wider and taller than release 2.0's, which adds a few ps of trunk, still inside 350 ps.
Port delays count from the mean clock arrival and the crossing bounds ignore clock latency, so the
larger share of insertion delay costs no budget. Skew is taken from the 833 - 30 = 803 ps that a
register path has after the setup uncertainty.

OCC A now gives its capture pulses at 1.2 GHz, and at-speed capture is closed at full rate in both
fast domains. The OCC simulation runs with core_clk at 0.833 ns and checks exactly the programmed
pulse count and every phase against 45% of the new period. The windows of section Mode changes,
which count functional cycles, become:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - core_clk at 1.2 GHz
     - core_clk at 1.0 GHz
     - phy_clk
   * - Spacing of two capture pulses (launch to capture)
     - 833 ps
     - 1,000 ps
     - 1,280 ps
   * - Shortest phase allowed, 45% of the period
     - 375 ps
     - 450 ps
     - 576 ps
   * - Fall of scan_en to the first pulse, more than 3 cycles
     - 2.50 ns
     - 3.00 ns
     - 3.84 ns
   * - Capture window after which the gate is closed when scan_en rises, 7 cycles
     - 5.83 ns
     - 7.00 ns
     - 8.96 ns
   * - One mode-mux enable off before the other turns on, half a cycle
     - 417 ps
     - 500 ps
     - 640 ps

A tester window of 9 ns, set for phy_clk, still covers core_clk. The scan_en net must reach the core
domain's clock gates and macro enables within the 2.5 ns before the first pulse, where it had 3 ns.
No mode times this net, because scan_en is a constant in each. The project's own check therefore
reports the arrival of scan_en at every load on the final layout at SS, and holds it to 2.0 ns, the
2.5 ns window less 0.5 ns for the OCC's synchronizer and the tester's edge (make check-scan-enable).

Bounds in core cycles
~~~~~~~~~~~~~~~~~~~~~

Every other bound that this specification or the Caph-FXS interface gives in core_clk cycles keeps
its count and is tighter in ns:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Bound
     - Cycles
     - 1.2 GHz
     - 1.0 GHz
   * - core_rst_n falls, core logic in reset
     - 3 edges
     - 2.50 ns
     - 3.00 ns
   * - core_rst_n rises, core logic running
     - 6 edges
     - 5.00 ns
     - 6.00 ns
   * - Both domains out of reset, core side of the pointer reset released
     - 8
     - 6.67 ns
     - 8.00 ns
   * - Fourth hclk edge after hresetn falls, core logic in reset
     - 3 edges
     - 2.50 ns
     - 3.00 ns
   * - hresetn rises, core logic running after the hclk logic
     - 6 edges
     - 5.00 ns
     - 6.00 ns
   * - Full buffer drained with the input stopped
     - 130
     - 108 ns
     - 130 ns

Bounds in hclk cycles that contain steps in the core domain keep their counts and gain margin, so
they are looser: the mask access wait of 170 hclk cycles, an alarm set within 10 hclk cycles, and
the first served core access after core_rst_n (sixth hclk edge) or hresetn (third hclk edge). Bounds
in phy_clk cycles do not change.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC of each mode (func, capture and shift) is written from that mode's constraints
read with CORE_CLK_PERIOD_PS at 833, so every figure in it is a number and it reads no variable. You
can therefore time the unit and its crossings at 1.2 GHz from it alone. It contains:

* core_clk with a period of 833 ps in func and capture, phy_clk with 1,280 ps in func and capture,
  hclk with 4,000 ps in func and scan_clk with 10,000 ps in shift and capture, each with the
  uncertainties of section Timing targets.
* The port delays of the port table above, counted from the mean clock arrival.
* The crossing bounds of the crossing table, 833 ps between core_clk and every other clock and
  1,280 ps between phy_clk and hclk or scan_clk, without hold checks.
* 833 ps on core_rst_n and phy_rst_n in func and on the test pulse inputs in every mode, and
  4,000 ps on the ports held in test.
* The case analysis of the mode, the boundary drive, load and derates and the 250 ps slew limit,
  as for releases 1.0 to 2.1.

The read-back of the views checks the period of every create_clock against this list.

Sign-off limits
~~~~~~~~~~~~~~~

The grade is signed off against limits of its own, which are those of this specification with
core_clk at 0.8333 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Limit
     - Value
   * - core_clk period
     - 0.8333 ns in func and capture
   * - phy_clk, hclk and scan_clk periods
     - 1.28 ns in func and capture, 4.0 ns in func, 10.0 ns in shift and capture
   * - Setup uncertainty, at least
     - 30 ps core_clk, 25 ps phy_clk, 100 ps hclk
   * - Hold uncertainty, at least
     - 8 ps
   * - PHY input delay
     - 0 to 0.55 ns, in func and capture
   * - cli_ready input delay, client output delay
     - 0 to 0.45 ns, 0 to 0.5 ns, in func and capture
   * - AHB input delay, output delay
     - 0 to 1.8 ns, 0 to 1.6 ns, in func
   * - Static IR drop
     - At most 3% per rail, with 2.5 mW per row-buffer macro and 0.6 mW per mask macro
   * - Routing layers
     - Signals up to M7, power up to M9
   * - Cells
     - At most 100,000
   * - Sustained input
     - At least 8 blocks per phy_clk cycle
   * - Die area
     - At most 23,260 um2

The grade's sign-off goals go further. Setup and hold slack must be at least 10 ps in every mode and
corner, the margin that release 1.0 closed hold to, and the ECO stage works to 30 ps of setup and
14 ps of hold, which covers the 3.9 ps by which release 1.0's shift hold read lower at sign-off than
in the flow, the die at most the outline derived below (21,587.3 um2, written as 21,588 in the goal), and the power at most
107.5 mW (section Power budget). The project's own checks hold the starting utilization,
the strip density, skew, insertion delay, the SLVT share, the scan chains and the OCC simulation to
the figures above.

Outline
~~~~~~~

The outline is derived as release 1.0's was (section Area and outline), from the grade's synthesis
at its RTL freeze with the scan swap, taps, macros and spare cells counted, at 48% starting
utilization and 1.3:1, wide east-west, with a margin of 2.16 um on every side. Release 1.0's outline
cannot be kept. It started at 9,547.5 / 19,898.9 = 47.98%, release 2.0's 86.5 um2 of spare cells
alone take it to 48.4%, and the synthesis at 0.833 ns adds logic area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Cells of the freeze synthesis at 0.833 ns
     - 6,097.7
   * - Scan swap of 10,864 flops
     - 790.5
   * - Taps
     - 103.9
   * - Spare cells, 780 cells in 65 clusters
     - 65.4
   * - Macros
     - 2,703.6
   * - Total
     - 9,761.1

At 48% the core needs 9,761.1 / 0.48 = 20,336 um2. In whole rows of 0.27 um and
sites of 0.054 um at 1.3:1 it is 461 rows by 3,024 sites, 163.296 x 124.470 um,
and the die is 167.616 x 128.790 um, 21,587.3 um2, 1.301 to 1, which the floorplan stage reports at
48.02% starting utilization. The outline stays fixed from the freeze on, and the floorplan stage
reports the starting utilization of every new synthesis against 48%. The trial placements before
the freeze used release 1.0's outline, on which the first synthesis at 0.833 ns started at 48.1%.

The sign-off's limits hold the die to 23,260 um2, 10% over release 1.0's 21,148 um2. At 1.3:1 the
largest such die is 173.988 x 133.650 um (23,253.5 um2), whose core of 479 rows by 3,142 sites is
169.668 x 129.330 um (21,943.2 um2). At 48% that core holds 10,532.7 um2, so the grade's total may
exceed release 1.0's freeze figure of 9,547.5 um2 by at most 985 um2, 10.3%. A freeze total above
10,532.7 um2 must be brought down in synthesis or in the RTL before layout. The grade's total lies
771.6 um2 below it.

The floorplan keeps release 1.0's structure (section Floorplan). The row buffer stands in two rows
of facing pairs on the north side, starting 10 um from the west edge, and the compactor strip lies
east of it, with the mask macros at mid-height and the output registers on the east edge. The PHY
port is on the west edge, AHB on the south, and the clocks enter with their OCCs at the south-west
corner. Signals use up to M7, and M8 and M9 carry power. The band keeps its size, so the strip and
the lower core take the added width and height. The strip is 63.3 x 124.5 um, and the floorplan
check holds it to 45% plus or minus 8% after placement, as for release 2.0.

The spare cells follow release 2.0's practice (section Spare cells). They are clusters of RVT
combinational cells with their inputs tied low and their outputs open, placed and fixed before the
logic, and they take about 1% of the other cells' area (1.3% in release 2.0). They stand denser over
the register block, where fixes are most likely, on a grid of 10 x 10 um against 18 x 14 um in the
rest of the core west of the strip. The wire-bound compactor strip takes a 24 x 16 um grid, so it holds no more than
its share of them in proportion to its part of the core area, which the floorplan check holds.
The grade places 65
clusters (65.4 um2, 0.95% of the other cells' area at placement), 20 of them over the register
block and 16 in the strip.

Power budget
~~~~~~~~~~~~

The grade's power is budgeted before layout from release 2.1's sign-off power, 95.86 mW at TT on
the sustained workload (run metal1), split by clock domain. Registers, clock gates, clock buffers
and the mask macros count with their clock, and logic with the domains of the registers and macros
that launch into it, shared equally where there are several. The row-buffer macros' dynamic power
is split between core_clk and phy_clk by the energy of their read and write clock pins at each
clock's rate. Ties, spares, fill and taps belong to no domain. core_clk's dynamic power is scaled by
1.2, and leakage and the other parts stay. The 23.7 mW that the limits add for the macros (9 x 2.5 +
2 x 0.6) is a fixed figure and is not scaled either. The repair of the faster paths (larger and
lower-threshold cells, buffers and added flops on core_clk paths) costs power of its own, which is
added as an expected figure from the grade's synthesis against release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 12 28

   * - Part
     - Release 2.1 (mW)
     - Factor
     - Release 3.0 (mW)
   * - core_clk
     - 44.16
     - 1.2 on dynamic power
     - 52.81
   * - phy_clk
     - 27.40
     - 1
     - 27.40
   * - hclk
     - 0.40
     - 1
     - 0.40
   * - No domain (ties, spares, fill, taps)
     - 0.21
     - 1
     - 0.21
   * - Macro figure of the limits
     - 23.7
     - 1
     - 23.7
   * - Repair of the faster paths, expected
     -
     -
     - 1.0
   * - Budget
     - 95.86
     -
     - 105.5

The split comes from the sign-off power table of release 2.1's final layout (95.86 mW, of which
72.16 mW in the table and the limits' 23.7 mW) with the script scripts/power_domains.py. The
row-buffer macros' clock pins give core_clk 56.1% of their dynamic power, and each row-buffer macro
draws 4.94 mW (5.49 mW scaled) and each mask macro 2.82 mW (3.36 mW scaled). The repair is taken
from the trial placement at 0.833 ns on release 1.0's outline, which placed 168 um2 (1.7%) more cell
area than release 1.0 at the same stage. Taken as core_clk logic, that is about 0.6 mW at the
scaled rate, and the budget doubles it for the hold buffers and the tree that follow.

The method errs high. The workload is limited by the input, which brings the same rows per second at
either clock, so only the clock network and the clock pins draw 1.2 times as much, while the data
part of core_clk's 44.16 mW switches at the same rate. It counts the macros' Liberty power and the
limits' 23.7 mW both, as the sign-off's power does, so the budget and the goal compare alike.

The goal of the grade's sign-off is the budget plus 2 mW, 107.5 mW, and never above
108 mW, the chip's allowance for the unit. The budget stays within 106 mW only while 0.2 x core_clk's dynamic power plus the repair
stays within 106 - 95.86 = 10.14 mW, which allows at most 50.7 mW of core_clk's dynamic power with
no repair. Above that the goal is 108 mW and the layout must save the difference.

The floorplan's drop estimate runs with this budget, not with the 60 mW of section Static IR drop,
before placement. Each macro carries its scaled power and the limits' figure, 7.98 mW for a
row-buffer macro and 3.96 mW for a mask macro, and the cells carry 25.7 mW. Each part is placed over the region of its domain: core_clk's over the compactor
strip, phy_clk's over the west column and the lower core west of the register block, hclk's over the
register block, the band's channel registers shared between the two fast clocks, the macros' power
on the macros, and the part of no domain evenly over the core. If the worse rail passes 2.7%, the M8
and M9 straps over the strip are widened and the estimate is run again before placement. The 0.3
points below the limit cover the estimate's error. Scaled from 60 mW to the sign-off's power, the
floorplan figures read 1.16 x 97.9 / 60 = 1.89% for release 1.0 against 2.10% at its sign-off, and
1.56 x 96.22 / 60 = 2.50% for release 2.0 against 2.52%. The bumps keep their 50 um pitch and 16 um
pads, centred on the core, and the grade's sign-off takes feed points of its own under them, as
release 2.0's does.

=============================  ===========  ===========  =====================
Layers                         Share (1.x)  Share (3.0)  Release 3.0 VDD/VSS
=============================  ===========  ===========  =====================
M9 and M8                      1.5%         0.8%         0.54 / 0.49%
M7 to M5 with the macro grid   0.9%         1.8%         1.61 / 1.42%
M1 and M2 rails                0.6%         0.5%         0.30 / 0.30%
Total                          3.0%         2.7%         2.45 / 2.21%
=============================  ===========  ===========  =====================

With release 1.0's grid the estimate read 3.07% on VDD and 2.85% on VSS, 2.19 points of VDD's in
M5 to M7 and the macro grid, under the macros' 79.8 mW. M8 and M9 over the strip and the band are
at their widest already (2.0 um, the layer's maximum), so widening them over the strip gains
nothing. The M7 straps run instead at 5.4 um, half release 1.0's pitch, which takes 10% of M7's
tracks, and the estimate reads 2.45% and 2.21% (table above). The grid over the strip stays as in
release 1.0.

The same estimate on release 2.1's outline with its own 95.86 mW read 2.78% on VDD and 3.30% on
VSS against 2.51% at its sign-off, so the domain-placed method errs high by about 31%, and 2.45%
stands for about 1.9% at sign-off. At the grade's power the macros carry three quarters of the
current through the macro grid and M5 to M7, so the floorplan check holds the grade's estimate by
group to its own shares: 2.7% in all, 0.8% in M8 and M9, 1.8% in M5 to M7 with the macro grid and
0.5% in the rails. The sign-off judges the whole 3%.

RTL
~~~

The grade's RTL is revision 3's, changed only where the placed paths at 0.833 ns show logic depth or
fan-out as their cause. The changes stand as patches of their own in eco/fast/, which make applies
to a copy of revision 3's sources for this grade alone, so releases 1.0 to 2.1 build from unchanged
sources. Each change keeps the behaviour at the ports and the stage table of section Pipeline
exactly: it may replicate or restructure logic within a stage, never add a stage or a register on
the stall enable. Revision 3's testbench passes unchanged with core_clk at 0.833 ns, and each change
names the path report that called for it. Drive and wire problems are fixed in the layout by
sizing, threshold within the SLVT limit, placement and buffering. Flops that a change adds join
their domain's scan chains, which keep at most 400 flops each within the top's 32 chain ports.
ACC_DEPTH stays 23. The accepted range is 15 to 24, but the accumulator is built only at 15 or 23
(section Accumulator depth), and 15 would take away the cycle of slack that 23 gives the fill loop
and the stall enable.

The first synthesis at 0.833 ns with release 1.0's settings gave 37,845 cells and 8,605.8 um2
(release 1.0: 37,756 cells, 8,591.7 um2). Placed on release 1.0's outline it met core_clk with
+49.3 ps behind an ideal tree, and 36 of the 41 core_clk paths under 100 ps ran from one copy of
the accumulator's append position (base) through a chain of repair buffers with nets of fan-out 10
to 23 to the steering of its four positions. The row-buffer read pointer, the worst path after
synthesis (-149.5 ps through an INVx1 with a fan-out of 12), was a drive problem that placement
repaired. The core statistics' snapshot load enable and the stall enable did not come near.

One change was made, eco/fast/acc_base_copies.patch: each copy of the append position and its
full flag serves two positions instead of four, which halves the fan-out. It adds 100 flops (10,884
in all, 37,845 to 38,679 cells, 8,724.9 um2), every chain keeps at most 396 flops, and the same
trial placement met core_clk with +70.5 ps with 16 paths under 100 ps. The RTL of the grade was
frozen with that change at commit c3b5488, and the outline above comes from its synthesis.

With revision 3's corrections the grade's synthesis built the test bypass of rst_core_n with a
redundant term, (NOT core_rst_n AND (test_mode OR NOT core_pipe[1])) OR (NOT test_mode AND NOT
core_pipe[1]), which connects core_rst_n to the core logic and the mask macros' enables with
test_mode low and fails the sign-off's crossing check of the reset scheme. A second change,
eco/fast/reset_bypass_cells.patch, builds the bypass of rst_core_n and of rst_phy_n from one AO22
cell each, with test_mode in both terms, as the clock muxes are built. The function is unchanged,
and releases 2.1 and 4.0, whose netlists keep test_mode in the port's term, do not take it.

64-word register files
----------------------

A second product of the chip is built with another memory library, whose two-clock register files
are at most 64 words deep. Release 4.0 is the derivative for it. For this product it departs from
two rules of the requirements, nine two-clock 128x64 macros in the row buffer and a row buffer in
two rows on the north side, because the library has no such macro and eighteen 64-word macros do not
fit two rows (section Outline and floorplan). It carries revision 3 (release
2.1's function and registers, ID 0x4658_5303, so the chip's software sees no difference) at core_clk
1.0 ns, and builds the row buffer from eighteen ``fakeregfile_64x64`` in place of nine
``fakeregfile_128x64``. It is synthesized and laid out anew on an outline of its own. Every other
figure of this specification stays as written, and releases 1.0 to 3.0 keep their sources and
layouts.

The macro
~~~~~~~~~

The 64-word register file has the pins of the 128-word one with one address bit less.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Size
     - 8.36 x 28.0 um, every signal pin on the west edge on M4, supply pins on M4
   * - Write port
     - wclk, wen_in, waddr_in[5:0], wdata_in[63:0], wmask_in[63:0]
   * - Read port
     - rclk, ren_in, raddr_in[5:0], rdata_out[63:0]
   * - Clock to output
     - 218 ps at every corner (one typical view, derated by the constraints)
   * - Clock pin energy
     - 1.345 pJ on every edge of wclk and of rclk, whatever the enables
   * - Leakage
     - 128.9 uW

The macro draws its power at its clock pins, so its power follows the toggle rate of the clocks
that reach it and not its accesses. Its timing rests on a typical-only view, so every figure that
comes from it is an estimate. The kit's Verilog model of this macro is a single-port memory (clk,
ce_in, we_in, addr_in, wd_in, rd_out) whose ports match neither its Liberty nor its LEF. The
project's own model (``rtl/models/banked/fakeregfile_64x64.sv``) is written from the Liberty's pins
and behaves as the 128-word model does: a write stores the masked bits on the rising edge of wclk
while wen_in is high, and a read loads rdata_out on the rising edge of rclk while ren_in is high and
holds it between reads.

Banks and the wrapper
~~~~~~~~~~~~~~~~~~~~~

Each of the nine lanes is a pair of banks. Rows 0 to 63 are in bank 0 and rows 64 to 127 in bank 1,
selected by bit 6 of the row address. The wrapper ``ram_2c_128x64`` keeps its ports and its read
timing, so the row buffer above it, its pointers, stage counts, latency and every port behaviour are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Write
     - Only the bank that bit 6 of wr_addr names gets a wclk pulse and wen_in, at waddr_in = wr_addr[5:0].
   * - Read
     - Only the bank that bit 6 of rd_addr names gets an rclk pulse and ren_in. The bank bit is
       registered on the same read edge, and a 2:1 mux after the two macros gives the row.
   * - Between reads
     - Both macro outputs and the bank bit hold, so the row holds, as the 128-word macro's output does.
   * - Rows 63 and 64 in turn
     - The read of row 64 loads bank 1's output and sets the bank bit on one edge. The bank bit
       changes at its clock-to-output, so the mux passes bank 1's previous row until bank 1's new row
       arrives 218 ps after the edge. The capture register takes row 63 on that same edge, so the bank
       bit's register adds a short hold path to the capture registers that one macro did not have,
       which the sign-off times at FF like every register path. A stall between the read and the
       capture leaves the row as read.
   * - Read and write in one cycle
     - Different banks are independent macros on their own clocks. In one bank the write and the read
       address different rows, because the pointers never let the reader reach a row before the edge
       that writes it.
   * - Reset of either domain
     - The bank bit has no reset, like the macro outputs that it selects. A row read just before a
       core or PHY reset is still taken from its own bank, and the pointer reset does not change it.
   * - Start-up
     - The bank bit is unknown until the first read, like the macro outputs. A capture register takes
       the row only after a read, so no unknown value leaves the row buffer.

Each bank's read and write clocks pass through a clock gate of its own (``clk_gate``), enabled by
that bank's access. In func mode a gate passes one clock pulse for each access of its bank. In shift
mode scan_en holds every gate open, so the macro clock pins see scan_clk like every register, while
the wrapper holds wen_in and ren_in low, as it does for the 128-word macro. In capture mode scan_en
is low, and the gates follow the accesses on the OCC's pulses. The bank bit is a core-domain scan
flop.

The derivative's sources are revision 3's copy (``build/metal1/src``) with the banked wrapper
(``rtl/banked/ram_2c_128x64.sv``) in place of the 128-word one, which make copies into
``build/banked/src`` alone. The model stands outside the folder of the earlier releases' models, so
no earlier release's source list takes either file.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is derived as release 1.0's was (section Area and outline), from the derivative's freeze
synthesis with the scan swap, taps, macros and spare cells counted, at 48% starting utilization and
1.3:1, wide east-west, with a margin of 2.16 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Cells of the freeze synthesis
     - 6,059.0
   * - Scan swap of 10,773 flops
     - 783.9
   * - Taps, 4,606 cells
     - 134.3
   * - Spare cells, 996 cells in 83 clusters
     - 83.5
   * - Macros, 18 x 8.36 x 28.0 and 2 x 14.63 x 6.0
     - 4,389.0
   * - Total
     - 11,449.7

At 48% the core needs 11,449.7 / 0.48 = 23,853 um2. In whole rows of 0.27 um and sites of 0.054 um
at 1.3:1 it is 500 rows by 3,274 sites, 176.796 x 135.000 um, and the die is 181.116 x 139.320 um,
25,233.1 um2, 1.300 to 1, which the floorplan stage reports at 48.0%. The limits hold the die to
26,200 um2, so the outline lies 967 um2 under them, and the sign-off's goal holds it to 25,234 um2.

Eighteen macros do not fit the north side in two rows. The project holds the channel between facing
macros to 16 um, because narrower ones failed pin access in release 1.0's first routed layout, and
two rows of nine with 16 um channels take about 165 um of the 176.8 um core width, which leaves no
strip. The row buffer therefore stands in three rows of three lanes in the north-west. Each lane's
two banks are a facing pair, bank 0 mirrored on the west and bank 1 on the east, around a 16 um
channel of its own. The channel holds the lane's write registers, bank mux, capture registers and
its clock gates, about 130 flops, so each channel faces the pins of two macros as in release 1.x.
The RTL gives each lane five gates (four bank gates and the stall gate of its capture registers),
and the tree stage splits the stall gate into copies of at most 20 registers, four for the 64
capture registers, so a channel holds eight gates after the tree.

=============================  ========================================
Item                           Value
=============================  ========================================
Top row, lanes                 0, 1, 2 (y 109.152 to 137.152 um)
Middle row, lanes              3, 4, 8 (y 77.088 um)
Bottom row, lanes              5, 6, 7 (y 45.024 um)
Pair                           8.36 + 16.0 + 8.36 um, pairs 0.1 um apart
Band                           x 12.15 to 110.61 um, y 45.02 to 137.15 um
Compactor strip                x 110.61 to 178.96 um, full height
=============================  ========================================

The coordinates are those that the floorplan stage places, which move every macro's pin edge just
off an M5 track (up to 48 nm a macro), so the band ends 0.1 um east of its nominal 110.51 um.

Three pairs and the 10 um column for the PHY input registers take about 108 um, and three rows with
4 um gaps 92 um. The sideband lane 8 stands at the east end of the middle row, nearest the mask
read. The compactor strip takes the east over the full height, 68.3 x 135.0 um (9,226 um2) against
release 1.0's 61.6 x 123.1 um (7,582 um2), and the floorplan check holds its placed density to
release 1.0's 45% plus or minus 8%. The mask macros stand at mid-height at the strip's west edge,
pins facing east, and the output registers on the east edge. The PHY port stays on the west edge,
AHB on the south and the clock entry with the OCCs at the south-west corner. The region below the
band, 42.9 um high, holds the PHY port, the overhead unit and the registers. Signals use up to M7,
and M8 and M9 carry power. Every macro and pin is found by query, and the stage scripts take the
row-buffer master, its count, the lanes of each row and the channel width from the plan file, with
release 1.x's band as the default.

The spare cells follow release 2.0's practice (section Spare cells), on release 3.0's grids (10 x 10
um over the register block, 18 x 14 um in the rest of the core west of the strip, 24 x 16 um over the
strip). The floorplan places 83 clusters of twelve cells (996 cells, 83.5 um2), 1.4% of the other cells'
area, 24 of them over the register block and 24 in the strip.

Power budget
~~~~~~~~~~~~

The derivative's power is budgeted from release 2.1's sign-off power, 95.86 mW at TT on the
sustained workload (run metal1), split by clock domain as in section Speed grade. In that workload
the row buffer reads 0.555 rows per core_clk cycle and writes as many rows per second, 0.555 x 10^9
each (the toggle rate of the read and write address's lowest bit, whose duty equals ren_in's and
wen_in's). Every read of a lane gives one pulse on one bank's rclk, and every write one pulse on one
bank's wclk, so a lane's banks together take 2 x 0.555 x 10^9 edges a second on each port, against
2.0 x 10^9 on rclk and 1.5625 x 10^9 on wclk for an ungated 128-word macro. At 1.345 pJ an edge a lane
draws 1.493 mW on each port, and its two banks leak 2 x 0.129 mW, 3.24 mW in all, against 4.94 mW
for one 128-word macro with its leakage.

The rate is the average over the whole workload run, whose pauses and drains take it below the
sustained 0.78 rows per ns (eight blocks per phy_clk cycle) that the run also measures. The
sign-off takes its power from the same run, so the budget and the sign-off figure compare alike.
At the sustained rate the banks would draw 2.10 mW per lane port, 37.8 mW in all, and the unit's own
power would be 68.3 mW, still within the allowance below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 2.1 (mW)
     - Change (mW)
     - Release 4.0 (mW)
   * - core_clk cells and mask macros
     - 19.18
     -
     - 19.18
   * - core_clk row-buffer macros (read ports)
     - 24.98
     - -11.54
     - 13.44
   * - phy_clk cells
     - 7.88
     -
     - 7.88
   * - phy_clk row-buffer macros (write ports)
     - 19.52
     - -6.08
     - 13.44
   * - hclk
     - 0.40
     -
     - 0.40
   * - No domain (ties, spares, fill, taps)
     - 0.21
     -
     - 0.21
   * - Row-buffer macro leakage, 18 x 0.129 mW (9 x 0.129 mW in release 2.1's rows above)
     -
     - +2.32
     - 2.32
   * - Bank logic (576 mux bits, 36 gates, 9 flops), expected
     -
     - +0.5
     - 0.5
   * - Macro figure of the limits
     - 23.7
     - +22.5
     - 46.2
   * - Budget
     - 95.86
     -
     - 103.57

The limits take 2.5 mW for every 64-word macro, because a bank can take every access of its lane for
64 rows in a row, and 0.6 mW for each mask macro, 18 x 2.5 + 2 x 0.6 = 46.2 mW. The sign-off adds
that figure to what the macros' models draw, so it rises by 22.5 mW while the unit's own draw falls
with the gated banks. The sign-off's goal is the budget plus 2 mW, 105.6 mW, well under the plan's
ceiling of 120.4 mW (release 2.1's figure with the added 22.5 mW and 2 mW). The unit's own power,
the sign-off figure less the limits' 46.2 mW, must stay at or below release 2.1's 72.2 mW, the
chip's allowance for the unit. The budget gives 57.37 mW, and ``make check-unit-power`` holds the
final figure to the allowance.

The budget first left out the 64-word macro's leakage, which its Liberty gives as 128.9 uW, and
read 101.25 mW with a goal of 103.3 mW. The first sign-off of the release (run banked_c) drew
1.63 mW in each bank, 0.129 mW of it leakage, and 105.54 mW in all, and the budget and the goal
were corrected to the figures above. The cells drew 30.0 mW against the budget's 28.2 mW, with
the SLVT clock leaves that the larger die needed. The gated banks save 15.3 mW against nine ungated macros, more than the
plan's first estimate of 4.1 mW, because the 128-word macros' clocks toggled on every cycle whatever
the accesses, while a gated bank's clock toggles only on the accesses of its own rows.

Drop estimate
~~~~~~~~~~~~~

The floorplan's drop estimate runs with this budget before placement, placed by domain as in
section Speed grade. Each 64-word macro carries 1.493 + 2.5 = 3.993 mW and each mask macro 2.821 +
0.6 = 3.421 mW. The macros' leakage, 0.129 mW each, was left out of the estimate, 2.3 mW or 5% of
the macros' 75.6 mW. The channel registers (576 write registers of phy_clk and 576 capture registers of core_clk,
about 2.5 mW) and the bank logic stand over the band, so 1.25 mW of each fast clock's cell power is
placed there with the bank logic's 0.5 mW. The cells then carry 12.29 mW of core_clk over the strip,
3.0 mW over the band, 6.63 mW of phy_clk over the west column (x below 45 um), 0.40 mW of hclk over
the register block and 0.21 mW over the whole core. The grid is release 3.0's, with M7 straps at 5.4 um, and the
bumps keep their 50 um pitch and 16 um pads centred on the core.

=============================  ===========  =====================
Layers                         Share (3.0)  Release 4.0 VDD/VSS
=============================  ===========  =====================
M9 and M8                      0.8%         0.47 / 0.53%
M7 to M5 with the macro grid   1.8%         1.21 / 1.23%
M1 and M2 rails                0.5%         0.26 / 0.28%
Total                          2.7%         1.94 / 2.04%
=============================  ===========  =====================

Every group stays within release 3.0's share and the total under 2.7%, so the grid is not
strengthened. M7, then M5 and M6, over the band would be the first to take more metal if a group
passed its share. Release 3.0's calibration (the method errs high by about 31%) puts the sign-off
figure near 1.6%.

Clocks
~~~~~~

The clock plan is release 3.0's, with LVT leaf buffers and clock gates (release 2.0's practice) and
the trunks and H-trees of section Clock trees. The macro clock pins now stand behind their bank
gates. Each bank gate drives one macro pin, and the tree stage places it beside the pin. Hung on a
leaf like a register, the gate would put its macro one gate delay behind the registers of that leaf,
against the rule of section Clock trees that every gate stands at a leaf buffer's depth. The tree
stage therefore feeds each gate that drives macro pins alone from the net above its leaf, and the
branch balancing delays it again where that makes it early. The 36 macro clock pins count in the
skew limit of 80 ps and in the insertion limit of 350 ps, in func and capture, and ``make
check-clocks`` counts them.

Release 3.0 measured 334.4 ps of insertion on a die of 21,587 um2. The derivative's die is 17% larger,
so the trunk from the corner and the H-tree grow by about 8%, a few ps each, and the insertion is
expected at 340 to 345 ps, with a margin of about 5 to 10 ps. If the first tree reads more than 345 ps,
the bank gates go to SLVT first, and then the leaf buffers, release 1.0's choice, which gave 312.4 ps
on release 1.0's die.

Timing
~~~~~~

The read path is the macro's 218 ps, the bank mux and a channel wire to the capture register,
within the 1.0 ns period. The bank bit's register feeds only the 64 mux selects of its lane. The
read address and the bank enables now reach eighteen macros over three rows instead of nine in one
band, so placement buffers them. The bank gate's enable comes from the read or write request of the
cycle before, like the macro's own enable, and must set up at the gate before the next rising edge.

RTL
~~~

The derivative's RTL is revision 3's with the banked wrapper, frozen at commit 1d4969c. Its
synthesis with release 1.0's settings gives 38,654 cells and 10,793 registers against revision 3's
37,346 and 10,784. The difference is the bank logic: nine bank flops, 576 mux bits, 36 clock gates
and their enables, and the inverters and buffers that synthesis adds for the doubled address load.
ACC_DEPTH stays 23.

Corrections
~~~~~~~~~~~

The derivative's layout is that of revision 3's RTL before the corrections of section Corrections,
and it takes them through its spare cells in the metal layers, as release 2.1 takes revision 3, so
its cells, their places and its clock trees stay as first laid out. Twelve spares in three clusters
are taken, and seven input pins of existing gates move onto other nets. The rotation register's
next state already carries the earliest offset: NOT first_select[1] (_20211_), and first_select[2]
and first_select[3] ANDed with NOT M (_31316_, _31319_). Rotations 2 and 3 take the last two on
their hit terms (pins _48045_/A3 and _48053_/A3), an INVx2 of the first gives rotation 1's (pins
_48038_/A2 and A3), and a NOR2, a NAND2 and an INVx2 give rotation 0's as none of the other three
(pin _48049_/A3), all in cluster 36 beside the lane select. In cluster 32 two NOR2 of the inverted
frame starts and a NAND2 give NOT AND(FS), an AOI21 whose third input stays on its tie gives NOT (M
AND OR(FS)), and a NAND2 of the two gives W on pin _66533_/A, which took OR(FS). In cluster 16 a NOR2
of the PHY domain's two down terms (_10528_, _10572_), a NAND2 of that with the inverted failure
(_10750_) and a NOR2 with the core domain's down term (_31624_) give NOT (F OR P OR C) on pin
_66744_/C, which took NOT F. New and rerouted nets keep to M2 to M4, and the two that gain a pin on
M5 keep to M5.
