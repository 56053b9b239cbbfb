Caph-FXS interface
==================

Caph-FXS takes eight 66-bit blocks per phy_clk cycle from a 400GBASE-R PCS, or from four 100GBASE-R
members, and gives the client demux full rows of eight kept blocks with their slot tags. An AHB-Lite
slave holds configuration, status, alarms, counters and the two slot-mask memories. This document
gives what you see at the ports and in the registers, so that you can verify the block from it. The
function, the FlexE formats and the derivation of the figures are in the Caph-FXS specification.

Times are counted in rising edges of the named clock. Edge 0 is the edge named as the start, and
"within N cycles" means at or before edge N.

Ports
-----

Every input is sampled and every output driven on the rising edge of the clock given in the table.

====================  ====  =====  ========  =====================================================
Port                  Dir   Width  Clock     Meaning
====================  ====  =====  ========  =====================================================
``core_clk``          in    1                Core clock, 1.0 GHz (1.2 GHz in release 3.0)
``phy_clk``           in    1                PCS clock, 781.25 MHz, asynchronous to core_clk
``hclk``              in    1                AHB clock, 250 MHz, asynchronous to both
``scan_clk``          in    1                Tester clock, 100 MHz, test only
``core_rst_n``        in    1      async     Core domain reset, active low
``phy_rst_n``         in    1      async     PHY domain reset, active low
``hresetn``           in    1      async     AHB domain reset, active low
``phy_rx_data``       in    528    phy_clk   Eight blocks, block b in bits [66b+65:66b], block 0
                                             earliest
``phy_rx_valid``      in    1      phy_clk   The cycle carries eight blocks. When low,
                                             phy_rx_data is ignored.
``cli_data``          out   528    core_clk  Output row, lane l in bits [66l+65:66l], lane 0
                                             earliest
``cli_tag``           out   56     core_clk  Slot tag of lane l in bits [7l+6:7l]
``cli_cal``           out   8      core_clk  Calendar of lane l in bit l (0 = A, 1 = B)
``cli_valid``         out   1      core_clk  An output row is offered
``cli_ready``         in    1      core_clk  The client takes the offered row
``ahb_sel``           in    1      hclk      HSEL
``ahb_addr``          in    16     hclk      HADDR, byte address
``ahb_trans``         in    2      hclk      HTRANS
``ahb_write``         in    1      hclk      HWRITE
``ahb_size``          in    3      hclk      HSIZE, only 3'b010 is legal
``ahb_wdata``         in    32     hclk      HWDATA
``ahb_ready``         in    1      hclk      HREADY from the fabric
``ahb_readyout``      out   1      hclk      HREADYOUT
``ahb_resp``          out   1      hclk      HRESP, 1 = ERROR
``ahb_rdata``         out   32     hclk      HRDATA
``ahb_irq``           out   1      hclk      Interrupt, active high, from a register
``test_mode``         in    1      static    Test mode, low in functional operation
``scan_en``           in    1      scan_clk  Scan shift enable, low in functional operation
``test_pulses_core``  in    2      static    Capture pulses of the core_clk OCC (0, 1 or 2)
``test_pulses_phy``   in    2      static    Capture pulses of the phy_clk OCC (0, 1 or 2)
``scan_in``           in    32     scan_clk  Scan chain inputs
``scan_out``          out   32     scan_clk  Scan chain outputs, low in the RTL because the
                                             chains are stitched in layout
====================  ====  =====  ========  =====================================================

In functional operation you must hold test_mode and scan_en low. test_pulses_core, test_pulses_phy and
scan_in are then ignored, and scan_out carries no meaning: it is low in the RTL, and in the laid-out
netlist each stitched chain port follows the last flop of its chain. The test modes are described in
the Caph-FXS specification.

PHY input
---------

Block format
~~~~~~~~~~~~

A block holds its sync header in bits [1:0], with the header's first bit in bit 1, and its 64-bit
payload in bits [65:2], so payload bit n is block bit n+2 and payload bit 0 is sent first. IEEE
802.3's data header 01 is therefore 2'b01 and its control header 10 is 2'b10, whose block type is
payload[7:0]. The client port gives its blocks in the same order. The block recognizes three control
blocks:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Block
     - Type
     - O code
     - Use
   * - Overhead frame start
     - 8'h4B
     - 4'h5
     - First overhead block of a FlexE instance's overhead frame
   * - Pad
     - 8'h4B
     - 4'h6
     - Pad block, every other payload bit 0
   * - Error control (EC)
     - 8'h1E
     -
     - Eight /E/ characters (7'h1E) in payload[63:8], sent in place of replaced slots

The O code is payload[35:32]. Every other block, including one with an invalid sync header, passes as
data and is never changed, except that a kept slot can be replaced by an EC block.

Lane arrangement
~~~~~~~~~~~~~~~~

After arrangement, position p of a row (0 to 7) always belongs to FlexE instance p mod 4.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - CTRL.MEMBER_MODE
     - Input
   * - 0 (400G)
     - One 400GBASE-R stream, block-interleaved instance 0, 1, 2, 3, 0, ... from any position. The
       rotation (0 to 3) is found from the overhead group, and blocks can be carried from one cycle
       into the next.
   * - 1 (member)
     - Four 100GBASE-R members. Member m arrives on input blocks 2m (earlier) and 2m+1. Position m
       takes input block 2m and position m+4 takes input block 2m+1. There is no rotation. Member
       skew must be removed before the port.

Positions 0 to 3 and 4 to 7 are half rows. A half row of four overhead blocks (an overhead group) and
a half row of four pad blocks (a pad group) are removed. The remaining half rows are paired into rows,
so that every row is one calendar row of the FlexE calendar. Positions 0 to 3 of row r carry slot 2r of
instances 0 to 3, and positions 4 to 7 carry slot 2r+1, with r from 0 to 9. A pad block in a half row
that also holds other blocks passes as data.

Nothing is written into the row buffer until the overhead unit has aligned on an overhead group.
Alignment, lock, the checks and the calendar switch are defined in the Caph-FXS specification,
sections Overhead frame and Overhead unit.

Row format
~~~~~~~~~~

A row is 576 bits. Bits [527:0] hold the eight blocks of the row, position p in bits [66p+65:66p].
Bits [575:528] hold the sideband sb[47:0].

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - sb[3:0]
     - r
     - Calendar row 0 to 9, also the mask word address
   * - sb[4]
     - calendar
     - Calendar of the row, 0 = A, 1 = B, fixed when the row is written
   * - sb[8:5]
     - fail
     - Fail flag of instances 0 to 3
   * - sb[9]
     - discontinuity
     - At least one row was lost between the previous written row and this one
   * - sb[47:10]
     - spare
     - Written as zero

The fail flag of instance i is FORCE_FAIL[i] or, when AUTO_FAIL is set and instance i is in service,
the instance being unlocked or its last frame invalid. A frame's result takes effect at its j = 2
group, and a frame without a frame start counts as invalid there. In revision 3 the flag is also set
while instance i is out of service, so that its kept slots are replaced by EC blocks. The
discontinuity flag is set in the first row written after alignment, after a row dropped because the
buffer was full, and in the first row written after the row buffer was emptied by a reset.

Client output
-------------

Output rows
~~~~~~~~~~~

Every output row has eight lanes. A kept block keeps its 66 bits unchanged unless it is replaced by an
EC block. Kept blocks leave in the order of their rows and, within a row, in ascending position. The
first kept block after a row is in the next lane, so an output row can hold blocks of several input
rows and of both calendars.

The slot tag of position p in row r is (p mod 4) x 20 + 2r + (1 if p >= 4, else 0), which is the
instance times 20 plus the instance's slot, from 0 to 79. A replaced block keeps its own tag. The tag
127 marks a filler lane.

cli_cal lane bit l is the calendar bit of the row that its block came from. A filler lane carries the
calendar bit of the block in the lane before it.

Keep, replace and flush
~~~~~~~~~~~~~~~~~~~~~~~

A row uses the mask word at address r of the mask memory named by its calendar bit (MASK_A or MASK_B).

* Position p is kept when the unavailable bit p of the word is 0, and dropped otherwise.
* A kept position is replaced by the EC block when the failed-member bit p of the word is 1 or the
  row's fail flag of instance p mod 4 is set.
* When the word fails its parity check, all eight positions are kept and replaced.

A flushed row holds n kept blocks in lanes 0 to n-1 and the EC block with tag 127 in lanes n to 7,
with n from 1 to 7. The emit stage flushes only when the oldest block in the accumulator would
otherwise miss the latency bound, and only when the blocks that can still join the partial row in
time do not fill it. A block that completes a row is therefore never sent in a flushed row. Each input
row causes at most one flush, and with every slot available no flush happens. The bound counts only
cycles in which the pipeline moves, so backpressure never causes a flush, and under backpressure the
order and grouping of the blocks stay as without it.

Valid and ready
~~~~~~~~~~~~~~~

A row transfers on a rising edge of core_clk at which cli_valid and cli_ready are both high. While
cli_valid is high and cli_ready is low, cli_valid, cli_data, cli_tag and cli_cal hold their values.
cli_valid never depends on cli_ready in the same cycle. You can change cli_ready in any cycle. While
cli_valid is low the other outputs carry no meaning. The only exception to the hold rule is a core
reset, which drops cli_valid without a transfer (see Resets).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The input sustains eight blocks every phy_clk cycle (6.25 G blocks/s) without loss while cli_ready is
high. The latency bounds below hold while cli_ready stays high from the read of the row to the
transfer. Under backpressure the pipeline stalls behind the rows held at the port, which the ports do
not show, so no bound is given then.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - From
     - To
     - Bound
   * - phy_clk edge that takes the last block of a row
     - phy_clk edge that writes the row
     - 6 phy_clk cycles
   * - phy_clk edge that writes the row, buffer otherwise empty
     - core_clk edge that reads it (edge 0 below)
     - 4 core_clk cycles
   * - Read edge of the row
     - Transfer of a kept block that completes its output row
     - 8 core_clk cycles (7 when the bound forces the row out)
   * - Read edge of the row
     - Transfer of any kept block
     - 9 core_clk cycles
   * - phy_clk edge that takes the last block of a row, buffer otherwise empty
     - Transfer of any kept block of that row
     - 7 phy_clk + 13 core_clk cycles (21.96 ns, 19.79 ns in release 3.0)

The last line includes one phy_clk cycle of queueing behind the row written before.

AHB-Lite slave
--------------

Transfers
~~~~~~~~~

A transfer starts when ahb_sel is high, ahb_trans is NONSEQ or SEQ and ahb_ready is high at a rising
edge of hclk (the address phase). IDLE and BUSY get a zero-wait OKAY response. Every SEQ beat is
decoded on its own address. Write data is taken in the data phase, and a register write takes effect
at the edge that ends the data phase, so a read that follows a write returns the written value.

Only aligned 32-bit transfers (ahb_size = 3'b010, ahb_addr[1:0] = 0) are legal. An illegal size, an
unaligned address, an address outside the register map and an access to a resource whose clock
domain is in reset all get the ERROR response, and the access has no effect.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Response
     - Data phase
   * - OKAY, no wait
     - One cycle with ahb_readyout high and ahb_resp low. All registers except those below.
   * - OKAY with waits
     - ahb_readyout low and ahb_resp low until the access is done, then one cycle with ahb_readyout
       high. Mask words and SNAPSHOT writes.
   * - ERROR
     - One cycle with ahb_readyout low and ahb_resp high, then one cycle with both high. An access
       with waits that ends with ERROR gives these two cycles after its wait states.

ahb_rdata carries data only in the last cycle of a read that completes with OKAY, and is 0 in
every other cycle. A write to a read-only
register is ignored with OKAY. Bits that a register does not define read as 0 and ignore writes.

Register map
~~~~~~~~~~~~

The domain column names the resource behind the register. An access to a register of the PHY or core
domain returns ERROR while that domain is in reset, and a SNAPSHOT access returns ERROR while either is.

================  ===================  ======  =========  ===========  ==============================
Address           Name                 Access  Domain     Reset        Content
================  ===================  ======  =========  ===========  ==============================
0x000             ID                   RO      hclk       by revision  Block identifier, 0x4658_5301
                                                                       in revision 1 (release 1.0),
                                                                       0x4658_5302 in revision 2
                                                                       (releases 1.1 to 2.0) and
                                                                       0x4658_5303 in revision 3
                                                                       (releases 2.1 and 3.0)
0x004             CTRL                 RW      hclk       0x0000_00F0  Mode and member control, below
0x008             OH_PERIOD            RW      hclk       0x0000_03FF  [9:0] calendar cycles between
                                                                       overhead groups. 0 acts as 1
                                                                       and reads back as 0.
0x00C             GROUP_ID             RW      hclk       0x0000_0000  [19:0] expected group number
0x010             INST_ID              RW      hclk       0x0302_0100  [8i+7:8i] expected instance
                                                                       number at position i
0x020 to 0x03C    PHY_MAP0 to 7        RW      hclk       0x0000_0000  PHY_MAPn holds bits
                                                                       [32n+31:32n] of the expected
                                                                       256-bit PHY map
0x040             STATUS               RO      PHY        live         Live state, below
0x044             ALARM                RW1C    hclk       0x0000_0000  Sticky alarms, below. Writing
                                                                       1 clears a bit.
0x048             IRQ_ENABLE           RW      hclk       0x0000_0000  [26:0] interrupt enable of
                                                                       each ALARM bit
0x04C             IRQ_STATUS           RO      hclk       0x0000_0000  [26:0] ALARM AND IRQ_ENABLE,
                                                                       from revision 2
0x050             SNAPSHOT             WO      PHY, core  none         A write copies every counter
                                                                       into its snapshot. A read
                                                                       returns 0.
0x060             ROWS_WRITTEN         RO      PHY        0x0000_0000  Counter snapshot
0x064             ROWS_DROPPED         RO      PHY        0x0000_0000  Counter snapshot
0x068             OH_GROUPS            RO      PHY        0x0000_0000  Counter snapshot
0x06C             PAD_GROUPS           RO      PHY        0x0000_0000  Counter snapshot
0x080             ROWS_READ            RO      core       0x0000_0000  Counter snapshot
0x084             BLOCKS_KEPT          RO      core       0x0000_0000  Counter snapshot
0x088             BLOCKS_REPLACED      RO      core       0x0000_0000  Counter snapshot
0x08C             FLUSHES              RO      core       0x0000_0000  Counter snapshot
0x090             PARITY_ERRORS        RO      core       0x0000_0000  Counter snapshot
0x094             GAPS                 RO      core       0x0000_0000  Counter snapshot
0x098             ROWS_OUT             RO      core       0x0000_0000  Counter snapshot
0x1000 + 4n       MASK_A[n]            RW      core       not reset    Calendar A mask word n
                                                                       (n = 0 to 63), with waits
0x1100 + 4n       MASK_B[n]            RW      core       not reset    Calendar B mask word n
                                                                       (n = 0 to 63), with waits
================  ===================  ======  =========  ===========  ==============================

Every other address returns ERROR.

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - MEMBER_MODE
     - 0
     - 0 = one 400GBASE-R stream, 1 = four 100GBASE-R members
   * - [1]
     - AUTO_FAIL
     - 0
     - Fail an in-service instance automatically while it is unlocked or its last frame was invalid
   * - [7:4]
     - IN_SERVICE
     - 4'hF
     - Instance i is in service, so it can vote on a calendar switch and fail automatically. In
       revision 3 an instance out of service is failed
   * - [11:8]
     - FORCE_FAIL
     - 0
     - Fail instance i, so its kept slots are replaced by EC blocks

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - LOCKED
     - Frame lock of instance i
   * - [4]
     - ALIGNED
     - The overhead unit is aligned on the overhead groups
   * - [5]
     - CAL_ACTIVE
     - Calendar given to newly written rows, 0 = A, 1 = B
   * - [7:6]
     - ROTATION
     - Position of instance 0's blocks within the input cycle, mod 4, in 400G mode. 0 in member
       mode
   * - [11:8]
     - FAILED
     - Fail flag of instance i as written in the sideband

STATUS is synchronized bit by bit, so it lags the PHY domain by up to 4 hclk cycles, and bits that
change together can be seen in different reads.

Mask words
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - UNAVAILABLE
     - Bit p set: position p of the row is dropped
   * - [15:8]
     - FAILED_MEMBER
     - Bit p set: position p, if kept, is replaced by an EC block
   * - [16]
     - PARITY_0
     - Even parity of [7:0], so that the XOR of [16] and [7:0] is 0
   * - [17]
     - PARITY_1
     - Even parity of [15:8]
   * - [27:18]
     - SPARE
     - Stored and read back as written, not used
   * - [31:28]
     -
     - Read as 0, writes ignored

Software computes the parity bits, and the block checks them only on the datapath read. A read over
AHB returns the stored word without a check. The datapath reads words 0 to 9. Words 10 to 63 are plain
storage. The macros are not reset and start with random content, so you must write words 0 to 9 of
both calendars before you release traffic, or rows will see parity errors. No reset changes a stored
word.

A mask access gets wait states until a core cycle in which the datapath does not read that macro. The
datapath reads the macro of each row's calendar once per row. An access waits at most about 600 core
cycles (about 373 in release 3.0) plus the crossing both ways, at most 170 hclk cycles in all. The derivation is in the Caph-FXS
specification, section Mask access wait.

Counters
~~~~~~~~

Every counter is 32 bits wide, wraps, counts in its own domain and is cleared by that domain's reset.
You read counters through their snapshots. A write to SNAPSHOT copies every counter into its snapshot,
in each domain on its own clock, and the write completes once both domains have copied, at most 14
hclk cycles after its address phase, since each domain first finishes the status exchange under way.
An event in the cycle of the copy is included in the snapshot. The PHY and core copies are not taken
at one instant. A snapshot reads 0 after hresetn or after a reset of its own domain, until the next SNAPSHOT.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Counter
     - Domain
     - Event counted
   * - ROWS_WRITTEN
     - PHY
     - A row written into the row buffer
   * - ROWS_DROPPED
     - PHY
     - A complete row not written, because the buffer was full or the PHY side of the row-buffer
       reset was held
   * - OH_GROUPS
     - PHY
     - A half row removed as an overhead group, including the group on which alignment is found
   * - PAD_GROUPS
     - PHY
     - A half row removed as a pad group while aligned
   * - ROWS_READ
     - core
     - A row read from the row buffer
   * - BLOCKS_KEPT
     - core
     - Kept positions of a row read, replaced ones included (0 to 8 per row)
   * - BLOCKS_REPLACED
     - core
     - Kept positions of a row replaced by EC blocks (0 to 8 per row)
   * - FLUSHES
     - core
     - An output row formed by a flush
   * - PARITY_ERRORS
     - core
     - A row whose mask word failed either parity check
   * - GAPS
     - core
     - A row read with the discontinuity flag set
   * - ROWS_OUT
     - core
     - A row transferred at the client port, flushed rows included

Blocks received while the overhead unit searches for alignment are discarded and counted nowhere.
When alignment is lost (the group at j = 0 incomplete for three frames in a row, as the Caph-FXS
specification gives in section Alignment), the unit is still aligned in the two phy_clk cycles after
the third such overhead group, so the rows that complete there are still written and counted, pad
groups there are counted and MISALIGN is raised there.
Rows still in the row buffer when a reset empties it are lost without a count, and the next written
row carries the discontinuity flag.

Alarms and interrupt
~~~~~~~~~~~~~~~~~~~~

.. list-table:: ALARM fields
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Set when
   * - [3:0]
     - LOCK_LOST
     - Instance i changes from locked to unlocked after three missing frame starts (a reset sets
       nothing)
   * - [7:4]
     - CRC_ERR
     - Instance i's frame fails its CRC-16 check
   * - [11:8]
     - GROUP_ERR
     - Instance i's group number differs from GROUP_ID
   * - [15:12]
     - INST_ERR
     - Instance i's instance number differs from INST_ID byte i
   * - [19:16]
     - MAP_ERR
     - Instance i's PHY map slice differs from the PHY map, once its multiframe position is known
   * - [23:20]
     - MISALIGN
     - An overhead frame-start block of instance i arrives at a data position while aligned
   * - [24]
     - CAL_SWITCH
     - The active calendar changes
   * - [25]
     - OVERFLOW
     - A row is dropped because the row buffer is full
   * - [26]
     - PARITY_ERR
     - A row's mask word fails a parity check

The lock rules and the frame checks are given in the Caph-FXS specification, section Overhead unit.
An alarm event in the PHY or core domain reaches ALARM through a handshake and sets its bit within 10
hclk cycles. Events that follow each other merge into the one sticky bit, and none is lost, except
that a reset of the event's own domain within those 10 hclk cycles can clear it before it is handed
over. When a write of 1 and a new event meet on one bit in the same cycle, the bit stays set.

ahb_irq is a register that is loaded at the same hclk edges as ALARM and IRQ_ENABLE, so from each edge
on it is high if and only if some bit is set in both registers. It rises at the edge that sets an
enabled ALARM bit, and a read of ALARM whose address phase is sampled at that edge already returns the
bit. It also rises at the edge that ends the data phase of an IRQ_ENABLE write enabling a bit that is
already set in ALARM. It falls at the edge that ends the data phase of an ALARM write clearing the
last bit that is set in both, or of an IRQ_ENABLE write disabling it. When an event sets a bit in the
cycle of the write that clears it, the bit stays set, and ahb_irq stays high if the bit is enabled.
While hresetn holds the block, ahb_irq is low as given in Resets.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

Configuration registers live in the hclk domain. FORCE_FAIL, AUTO_FAIL and IN_SERVICE may change in
traffic: each bit reaches the PHY domain through its own synchronizer within 4 phy_clk cycles after
the data phase that writes it, bits that change together can take effect in different cycles, and
they apply to the rows written from then on.

In revisions 1 and 2 an instance that is taken out of service is no longer checked: its flag then
follows FORCE_FAIL alone, and while the mask keeps its slots you receive their content as data. A
write that takes it out of service in the cycles in which it loses lock under AUTO_FAIL can set its
flag for the rows between the loss of lock and the arrival of IN_SERVICE, and clear it again. A
write that changes IN_SERVICE and FORCE_FAIL together can give rows with either bit's new value
alone in between.

In revision 3 an instance out of service is failed. A write that takes it out of service sets its
flag from the first cycle in which that bit has arrived, or FORCE_FAIL's if the same write sets it
and it arrives first, or the loss of lock's under AUTO_FAIL, so no row in between is passed as data.
A write that puts it back in service and clears FORCE_FAIL clears the flag once both bits have
arrived, and rows written in between are still replaced. A write that swaps one cause for another
(FORCE_FAIL cleared as IN_SERVICE is cleared, IN_SERVICE set as FORCE_FAIL is set, or AUTO_FAIL
changed with IN_SERVICE on an unlocked instance) leaves the flag set before and after, but rows
written in the 4 phy_clk cycles after the data phase can carry either value. To keep every row of
such an instance replaced, set the new cause first and clear the old one in a later write. The
IN_SERVICE synchronizers start at 1 on
every PHY reset, so STATUS.FAILED reads 0 in the first served reads after phy_rst_n or hresetn with
IN_SERVICE at its reset value, and shows an instance out of service from the cycle its flag rises.

The other registers that the PHY domain reads
(MEMBER_MODE, OH_PERIOD, GROUP_ID, INST_ID and PHY_MAP) are static: the PHY domain reads them without
a synchronizer, so the block changes them only while the PHY logic is held in reset.

* Write OH_PERIOD, GROUP_ID, INST_ID and PHY_MAP while phy_rst_n is low. A write is accepted when its
  address phase is sampled from the fourth hclk edge after phy_rst_n falls until the fourth hclk edge
  after it rises. A write at the third edge after the fall or the fifth after the rise gets exactly
  one of acceptance and ERROR, because the port is synchronized. Any other write to these registers
  returns ERROR and changes nothing.
* MEMBER_MODE changes only in a CTRL write that is accepted in the same window. A CTRL write outside
  it returns OKAY, updates AUTO_FAIL, IN_SERVICE and FORCE_FAIL, and leaves MEMBER_MODE as it was.
* The PHY logic leaves reset only after the last accepted write has taken effect, so every row after
  the reset is handled with the new values.

Reads of these registers are served at any time.

Resets
------

hresetn resets the whole block. phy_rst_n and core_rst_n each reset their own domain and empty the
row buffer. Each port is asserted asynchronously and is captured however short the pulse.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Port
     - Reaches the logic
     - Leaves the logic
   * - core_rst_n
     - At the third core_clk edge after the port falls.
     - From the sixth core_clk edge after the port rises, the core logic runs normally.
   * - phy_rst_n
     - At the third phy_clk edge after the port falls.
     - The register block sees the release within five hclk edges and then lets the PHY logic go,
       which runs normally from the sixth phy_clk edge after that. In all, the PHY logic runs at most
       32 ns after the port rises.
   * - hresetn
     - The hclk logic at the fourth hclk edge after the port falls, the core and PHY logic within
       three of their own clock edges after the third. A fall just before an hclk edge can be taken
       one edge later in silicon, and each of these edges then comes one hclk edge later. If the port
       falls again within two edges after it rose, each comes up to two hclk edges later.
     - The AHB fabric releases hresetn just after an hclk edge. The hclk logic runs normally from the
       first hclk edge after the port rises, if the port was low for at least seven hclk edges. After
       a pulse of one to six hclk edges, which still resets the whole block, it serves a transfer
       whose address phase is sampled at the seventh hclk edge after the port fell, or later. The
       core and PHY logic follow within six of their own clock edges.

The release of hresetn is timed as an AHB input (1.8 ns after hclk at most). At power-up, hold
hresetn low, with every clock running, for at least eight hclk edges. phy_rst_n and core_rst_n may
be high or low meanwhile, since hresetn also resets their domains. The domains exchange alarms and
counter snapshots by a handshake that each domain's own reset clears, so hresetn alone brings every
output of the block to a known value.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What the ports see
   * - core_rst_n
     - cli_valid falls after the second core_clk edge after the port falls, so a row can still
       transfer at the first two edges and never at a later one until the reset ends. A row offered
       but not taken by then is lost. cli_ready is ignored. The
       pipeline, the accumulator, the client port and the core counters and snapshots are cleared and
       the row buffer is emptied. AHB accesses to mask words, core counters and SNAPSHOT return
       ERROR, and a pending mask or SNAPSHOT access ends with ERROR. The PHY side keeps alignment,
       lock and the active calendar, and drops the rows that complete while its side of the row-buffer
       reset holds, counting them in ROWS_DROPPED.
   * - phy_rst_n
     - phy_rx_data is ignored from the third phy_clk edge after the port falls. The PHY port, the overhead unit and the PHY counters and snapshots are
       cleared, every instance is unlocked, the unit searches for alignment and the active calendar is
       A. The row buffer is emptied. Rows already read are delivered, and blocks left in the
       accumulator leave by the bounded flush. AHB accesses to STATUS, PHY counters and SNAPSHOT
       return ERROR, and a pending SNAPSHOT access ends with ERROR. Writes to the static
       configuration are accepted (see Configuration changes).
   * - hresetn
     - Every register returns to its reset value, ALARM and every snapshot are cleared, and the core
       and PHY domains are reset as by their own ports, so traffic stops, the row buffer is emptied
       and the PHY searches for alignment again with the reset configuration. From the fourth hclk
       edge after the port falls until the logic leaves reset, ahb_readyout is high, ahb_resp and
       ahb_irq are low and ahb_rdata is 0. A transfer whose address phase is sampled in that time is
       ignored. An access in progress is abandoned, and a pending mask write may or may not reach
       the macro. No new mask or SNAPSHOT access starts in the core domain until the old request and
       reply handshake has cleared, so the first such access can wait up to twice the mask wait
       bound.

After a reset ends, the first transfer at each port behaves as follows.

* PHY input: blocks are taken from the cycle in which the PHY logic leaves reset. Rows are written
  from the first row after alignment, and that row carries the discontinuity flag.
* Client port: cli_valid stays low until the first row read after the reset reaches the port. The
  row-buffer reset of each domain is released at most 8 cycles of that domain's clock after both
  domains have left reset, and the first row written after it carries the discontinuity flag.
* AHB after hresetn: a transfer whose address phase is sampled at the first hclk edge after hresetn
  rises, or later, is served. Registers of the hclk domain answer at once. An access to a core
  resource returns ERROR at the first and second edge and is served from the third. An access to a
  PHY resource returns ERROR at the first three edges and is served from the fourth.
* AHB after core_rst_n or phy_rst_n: an access to that domain's resources returns ERROR at the
  first four hclk edges after the port rises. It is served from the sixth hclk edge after core_rst_n
  rises, and from the ninth after phy_rst_n rises, once the PHY logic runs. In between it gets
  exactly one of ERROR and service, and served data is correct. After the port falls, such an access
  is accepted at the first two hclk edges, returns ERROR from the fourth, and gets one of the two at
  the third. These rules after the fall also apply to a pulse that rises before the second hclk
  edge after its fall, so a read accepted there can return the snapshot from before the pulse. A mask access
  (core_rst_n) or SNAPSHOT write still pending after the third hclk edge after the fall ends with
  ERROR (after the fourth where silicon takes the fall one edge later). A SNAPSHOT write that ends
  with ERROR this way may have copied the counters of the other domain. An access refused at its
  address phase has no effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AHB mask access and a datapath read of the same macro in one cycle
     - The datapath reads first. The access is done in a later cycle in which the datapath does not
       read that macro.
   * - AHB mask write and a row that needs that word
     - The word is written whole, so the row sees the old or the new word, never a mix. A row whose
       mask read is issued before the write sees the old word. The word read for a row is held until
       the row has used it, so a stall followed by a write cannot change it.
   * - AHB mask access and a calendar switch
     - Software addresses MASK_A and MASK_B directly, so a switch never changes which word an access
       reaches. Only the rows of the macro's calendar delay the access.
   * - Calendar switch and rows in flight
     - Each row carries its calendar bit in the sideband. The votes are counted at the j = 2 group of
       each frame, the deciding group. The new calendar applies from the first row written after it,
       and rows written before keep the old one.
   * - SNAPSHOT and a counter increment
     - An event in the cycle of the copy is included in the snapshot. Later events are not.
   * - ALARM clear and an alarm event
     - The bit stays set.
   * - Write to ALARM or IRQ_ENABLE and a read of IRQ_STATUS in its data phase
     - The read returns ALARM AND IRQ_ENABLE as they stand after the write.
   * - AHB access and a reset of the domain behind it
     - ERROR. For SNAPSHOT, ERROR when either domain is in reset.
   * - Write to OH_PERIOD, GROUP_ID, INST_ID or PHY_MAP while the PHY domain runs
     - ERROR, and the register keeps its value. A CTRL write keeps MEMBER_MODE.
   * - core_rst_n during a pending mask access
     - The access ends with ERROR. A write may or may not reach the macro.
   * - hresetn during a pending mask access
     - The access is abandoned and the core domain is reset. No new core access starts until the old
       request and reply have cleared.
   * - Flush and a block that completes the row
     - A block that completes a row is never sent in a flushed row. A flush happens only when the
       oldest accumulated block would otherwise miss the bound.
   * - Row buffer full and a new row
     - The row is dropped, ROWS_DROPPED and OVERFLOW count it, and the next written row carries the
       discontinuity flag.
   * - Configuration writes and the PHY domain's use of them
     - The order in which bits written within 4 phy_clk cycles take effect is free.

Revisions
---------

The register block has three revisions, which you can tell apart by ID. They differ only as the table
states.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Revision
     - Release
     - Change
   * - 1
     - 1.0
     - First revision. Address 0x04C is unmapped and returns ERROR.
   * - 2
     - 1.1, 1.2, 2.0
     - IRQ_STATUS is added at 0x04C and ID takes its new value. No other register, port or clock
       changes. Release 1.2 has release 1.1's function and lower power, and release 2.0 its function
       on a smaller outline; their ports behave alike.
   * - 3
     - 2.1, 3.0
     - An instance out of service is failed: its kept slots are replaced by EC blocks, STATUS.FAILED
       shows it and BLOCKS_REPLACED counts them. Its vote is unchanged. ID takes its third value.
       No register, port or clock is added. Release 2.1 is release 2.0's layout with the change
       made in its metal layers. Release 3.0 is the 1.2 GHz speed grade of revision 3, laid out
       anew with core_clk at 0.833 ns. Its ports behave as release 2.1's, every bound in core_clk
       cycles keeps its count, and every other clock and budget stays in ns (Caph-FXS
       specification, Speed grade).

Releases 2.1, 3.0 and 4.0 also carry three corrections of revision 3's function, which the sections
above describe: of two offsets that each hold four frame-start blocks the earliest is taken, the
loss of alignment in 400G mode follows the rule of the Caph-FXS specification, section Alignment, and
a SNAPSHOT write still pending when a reset is seen ends with ERROR. Releases 1.0 to 2.0 keep the
earlier behaviour. There the first row and the group taken from such a window are the OR of both
offsets, alignment is lost only when no instance shows a frame start at j = 0 for three frames in a
row, so an offset wrong by one to three blocks in 400G mode is held until a reset, and a SNAPSHOT
write whose copies end as the reset is seen can end with OKAY.
