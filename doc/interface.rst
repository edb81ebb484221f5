Setebos-LRP interface
=====================

The chip takes timestamps from the receiver on the west edge and sends one
18-byte result record per pixel on the east edge. A host configures it and
reads its status through an SPI port on the south edge, and an interrupt line
reports records and drops. The algorithm behind the records is given in the
plan. This document gives what is seen at the pins, which is what the testbench
checks.

The derivative ``lrp_chip_1k`` stores 1,024 words per pixel. It differs from the
released chip at the pins only as its own section at the end of this document
states.

Speed grades
------------

The chip comes in two speed grades, 120 MHz and 150 MHz, made from the same die
with the same pads, function and registers. Only CLK, and RES_CLK with it,
run faster in the 150 MHz grade. Every delay below that is given in CLK cycles
holds at both grades, so it is shorter in time at 150 MHz. REVISION reads the
same in both grades, so the board must be built for the grade it holds.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - item
     - 120 MHz grade
     - 150 MHz grade
   * - CLK period
     - 8.333 ns
     - 6.667 ns
   * - RES_CLK period, one record byte
     - 16.667 ns
     - 13.333 ns
   * - shortest record with its gap (19 RES_CLK cycles)
     - 317 ns
     - 253 ns
   * - idle time-out at the reset IDLE_CYCLES of 1,024
     - 8.53 us
     - 6.83 us
   * - longest idle time-out (IDLE_CYCLES = 65,535)
     - 546 us
     - 437 us
   * - SPI read fetch (21 CLK cycles) and WT_DATA write (35 CLK cycles)
     - 175 ns and 292 ns
     - 140 ns and 233 ns
   * - TS_CLK, SCLK, scan clock
     - 100, 25, 25 MHz at most
     - the same

A host that keeps one idle time-out in time across grades scales IDLE_CYCLES
with the CLK frequency, for example 1,280 at 150 MHz for the 8.53 us of the
reset value at 120 MHz. The board budgets of the RES port (7.5 ns before the
next RES_CLK rising edge, 1.0 ns between data and clock at the pads) are the
same at both grades.

Ports
-----

All digital pads are 3.3 V. Loads are 10 pF. Leads refer to the 80-lead QFN, as
in the plan's pad list and bond map.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 12 48

   * - pad
     - dir
     - side
     - lead
     - clock
     - function
   * - CLK
     - in
     - south
     - 31
     - own
     - core clock, 120 or 150 MHz by speed grade; 25 MHz scan clock in the
       test modes
   * - RST_N
     - in
     - south
     - 29
     - none
     - chip reset, active low, asserts asynchronously
   * - TS_CLK
     - in
     - west
     - 10
     - own
     - 100 MHz timestamp clock, asynchronous to CLK
   * - TS_VLD
     - in
     - west
     - 12
     - TS_CLK
     - a timestamp word is present on TS_D
   * - TS_D[15:0]
     - in
     - west
     - 1 to 8, 13 to 20
     - TS_CLK
     - timestamp word; scan-in of chains 0 to 7 on TS_D[7:0] in the test modes
   * - RES_CLK
     - out
     - east
     - 50
     - own
     - result clock, CLK divided by two (60 or 75 MHz)
   * - RES_VLD
     - out
     - east
     - 56
     - RES_CLK
     - a record byte is present on RES_D
   * - RES_D[7:0]
     - out
     - east
     - 45 to 48, 52 to 55
     - RES_CLK
     - record byte; scan-out of chains 0 to 7 in the test modes
   * - IRQ
     - out
     - east
     - 42
     - CLK
     - interrupt, active high level
   * - SCLK
     - in
     - south
     - 33
     - own
     - SPI clock, at most 25 MHz, asynchronous to CLK
   * - SPI_CS_N
     - in
     - south
     - 34
     - SCLK
     - SPI select, active low
   * - SPI_MOSI
     - in
     - south
     - 35
     - SCLK
     - SPI data in
   * - SPI_MISO
     - out
     - south
     - 36
     - SCLK
     - SPI data out, 0 outside read data
   * - TEST_MODE
     - in
     - south
     - 25
     - static
     - 1 selects the scan modes
   * - SCAN_EN
     - in
     - south
     - 26
     - CLK
     - 1 shifts the scan chains when TEST_MODE is 1
   * - MON_A, MON_B
     - analog
     - north
     - 69, 68
     - none
     - process and temperature monitor, straight to the monitor block

TEST_MODE must be 0 and SCAN_EN 0 in operation. Supply pads are listed in the
plan.

Timestamp port
--------------

A word ``TS_D[15:0] = {pixel_start, period_id[1:0], bin[12:0]}`` is taken on
every TS_CLK rising edge at which TS_VLD is 1. TS_D and TS_VLD change between
1.0 ns and 4.5 ns after a TS_CLK rising edge and are sampled on the next one.
TS_VLD may stay high for any number of cycles, one word per cycle.

Words are framed into pixels as follows:

- A word with ``pixel_start`` set closes the open pixel, if any, and opens a new
  one. It does so even when its own bin fails the range check.
- A word whose bin is not below the length of its period (``bin >= PERIODp``)
  is dropped and counted in CNT_RANGE.
- A word that arrives when no pixel is open (before the first ``pixel_start``
  after a reset or a soft reset, or after an idle close) is dropped and counted
  in CNT_RANGE.
- The first 512 words of a pixel that pass the range check are stored. Later
  ones are dropped and counted in CNT_CAP, and the record's ``cap_overflow``
  flag is set. The range check comes first, so an out-of-range word never
  counts as a cap drop.
- An open pixel is closed when ``IDLE_CYCLES`` CLK cycles pass with no word.
  IDLE_CYCLES = 0 disables the time-out. A new IDLE_CYCLES value acts at once
  on the open pixel, which then closes at some cycle from the write to
  IDLE_CYCLES cycles after it, unless a word comes first (the order is free). A gap within a few CLK cycles of the
  limit may fall on either side of it, because it is measured after the clock
  crossing.
- Every word dropped by the range check, by the cap or outside a pixel sets
  IRQ_STATUS.WORD_DROP, also when its counter is saturated. CNT_RANGE and
  CNT_CAP change within one CLK cycle of that bit.

Every pixel start, including that of a pixel dropped for lack of a bank, takes
the next 16-bit pixel number. The number is 0 after RST_N or a soft reset,
counts up by one per pixel start and wraps from 65,535 to 0. Each record
carries its pixel's number, so a gap in the numbers shows a dropped pixel.

TS_CLK must run for at least 4 cycles after RST_N rises before the first word,
and for at least 3 cycles after the last word of a burst. A word held back by a
stopped TS_CLK is taken when the clock runs again.

The port accepts a word every TS_CLK cycle without limit. Pixels, however, must
not arrive faster on average than the engine processes them (see the plan's
throughput section), or the timestamp banks fill and whole pixels are dropped.

Result port
-----------

A record is 18 bytes, sent one byte per RES_CLK cycle, most significant byte
first within each field.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - bytes
     - field
     - contents
   * - 0, 1
     - pixel number
     - 16 bits
   * - 2, 3
     - range A
     - fine pass 2 winner of peak A (from ``c1``), in bins
   * - 4 to 7
     - score A
     - 25 bits, zero-extended to 32
   * - 8, 9
     - range B
     - fine pass 2 winner of peak B (from ``c2``), in bins
   * - 10 to 13
     - score B
     - 25 bits, zero-extended to 32
   * - 14, 15
     - background
     - level ``B`` of the pixel, 0 to 510
   * - 16, 17
     - flags
     - ``{empty, cap_overflow, table_index[3:0], word_count[9:0]}``

In the flags word, ``empty`` (bit 15) is 1 when the pixel has no stored word,
``cap_overflow`` (bit 14) is 1 when words beyond 512 were dropped,
``table_index`` (bits 13:10) is the weight table used, and ``word_count``
(bits 9:0) is the number of stored words, 0 to 512. An empty pixel runs no pass
and gives ranges 0 and scores 0. Its background is 0 and its table index 0.

RES_VLD is 1 for exactly the 18 byte cycles of a record. At least one RES_CLK
cycle with RES_VLD at 0 separates records, so a record takes at least 19
RES_CLK cycles (38 CLK cycles). RES_D is 0 while RES_VLD is 0.

Records leave in pixel-number order, one for every pixel that was not dropped.
A record can therefore wait for work on the next pixel. While both have work,
the engine alternates the coarse passes of one pixel with the fine passes of the
one before, so when pixel n+1 is already waiting, the fine passes of pixel n,
and with them its record, follow the 52 coarse passes of n+1. Behind a
512-word pixel that is up to 26,624 CLK cycles beyond the pixel's own cost.

RES_D and RES_VLD change on the same internal edge that leaves as RES_CLK
rising. At the pads they may lead or lag RES_CLK by at most 1.0 ns, and they are
valid at least 7.5 ns before the next RES_CLK rising edge, at which the board
samples them.

SPI port
--------

The SPI port runs in mode 0 (SCLK idles low) at up to 25 MHz. SPI_CS_N falls
while SCLK is low. The slave samples SPI_MOSI and SPI_CS_N on SCLK rising edges,
and the master changes SPI_MOSI on falling edges. SPI_MISO changes after SCLK
rising edges and the master samples it on the next rising edge. Input and
output delays are 18 ns against SCLK.

Bits are numbered from 1 in the order of the rising edges of a frame and are
sent most significant first. Every frame starts with a command byte, whose bit
7 is 1 for a read and 0 for a write and whose bits 6:0 are the register
address. A frame carries one access.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - frame
     - bits 1 to 8
     - bits 9 to 16
     - bits 17 to 32
   * - write
     - ``0, address[6:0]``
     - data[15:8]
     - data[7:0] in bits 17 to 24; nothing after
   * - read
     - ``1, address[6:0]``
     - turnaround, SPI_MISO 0
     - data[15:0] on SPI_MISO

A write takes effect when bit 24 is sampled. The register changes within 11 CLK
cycles of that rising edge, and a weight SRAM write through WT_DATA completes
within 35 CLK cycles.

A read is requested when bit 8 is sampled. The CLK side fetches the value
within 21 CLK cycles (175 ns, weight SRAM waits included). The answer returns
through a two-flop synchronizer on SCLK and is loaded into the shift register
at bit 16, so it must arrive before bit 14. At 25 MHz that leaves 6 SCLK
cycles (240 ns), which is why SCLK must not run faster. The value returned is
the register's value at some cycle between bit 8 and bit 14. Data bit 15 is
driven from the rising edge of bit 16 and sampled by the master at bit 17.
SPI_MISO is 0 outside the read data.

Frames of other lengths:

- A write frame cut before bit 24 (SPI_CS_N rises) writes nothing.
- Bits after 24 in a write frame and after 32 in a read frame are ignored until
  SPI_CS_N rises.
- A read frame cut after bit 8 has made its access. A read of WT_DATA therefore
  still advances WT_ADDR. A read frame cut before bit 8 does nothing.

SPI_CS_N must stay high for at least 40 ns between frames. A read that follows
a write returns the written value, because the write completes within 35 CLK
cycles (292 ns), less than the time from the write's bit 24 to the next frame's
bit 8.

Every CLK cycle count above also holds when CLK runs below 120 MHz (at
bring-up, for example). SCLK must then be slow enough that a read's answer (21
CLK cycles after bit 8) arrives before bit 14, which takes an SCLK period of at
least 3.5 CLK periods (70 ns at 50 MHz), and a frame that follows a write must
leave the write its completion time (11 CLK cycles after bit 24, or 35 for
WT_DATA) before its own bit 8. Writes alone need no other relation between SCLK
and CLK, because the held request does not change after bit 24, however long
the frame runs on.

Registers
---------

Registers are 16 bits wide at 7-bit addresses. Unused bits read 0 and ignore
writes. Other addresses read 0 and ignore writes. Reset values are those after
RST_N.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 10 56

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0x4C52
     - constant
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - [0] SOFT_RESET: writing 1 gives one soft reset; [1] CLEAR_COUNTERS:
       writing 1 clears CNT_RANGE, CNT_CAP, CNT_PIXDROP and CNT_RECORD, in
       parts that read REVISION 0x0402 or 0x0403; both read 0
   * - 0x02
     - STATUS
     - RO
     - none
     - [0] busy: a pixel in flight or ``ts_fifo`` not empty; [1] result buffer
       full; [2] a pixel is open at ingest. A pixel dropped for lack of a bank
       counts as open, and keeps bits 0 and 2 set, until its next start word or
       its idle close.
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [0] RECORD: a record has left the RES port; [1] PIXEL_DROP; [2]
       WORD_DROP (range check, cap or outside a pixel)
   * - 0x04
     - IRQ_MASK
     - RW
     - 0x0000
     - [2:0] enables of the IRQ_STATUS bits
   * - 0x05
     - REVISION
     - RO
     - 0x0400
     - [15:8] BASE_REVISION; [7:4] metal revision of ``lrp_lanes``; [3:0]
       metal revision of the chip. The value depends on the part's masks.
       Release 1.4's masks give 0x0400, and the revision table gives the
       others.
   * - 0x08 to 0x0B
     - PERIOD0 to PERIOD3
     - RW
     - 0x1FFF
     - [12:0] period length in bins; writes below 1,024 store 1,024
   * - 0x0C
     - IDLE_CYCLES
     - RW
     - 0x0400
     - [15:0] CLK cycles without a word that close a pixel; 0 disables the
       time-out
   * - 0x0D
     - SEP
     - RW
     - 0x0010
     - [8:0] separation of ``c2`` from ``c1`` in coarse steps; writes of 0 store
       1
   * - 0x10 to 0x13
     - BG_K0 to BG_K3
     - RW
     - 0x0010
     - [7:0] background weight ``K[p]`` of each period
   * - 0x20 to 0x2E
     - BG_THR0 to BG_THR14
     - RW
     - 0xFFFF
     - [15:0] background thresholds
   * - 0x30
     - WT_ADDR
     - RW
     - 0x0000
     - [7:0] weight SRAM address ``{table[3:0], entry[3:0]}``
   * - 0x31
     - WT_DATA
     - RW
     - none
     - write: ``SRAM[WT_ADDR] <= data``, then WT_ADDR += 1; read:
       ``SRAM[WT_ADDR]``, then WT_ADDR += 1
   * - 0x38
     - CNT_RANGE
     - RO
     - 0
     - words dropped by the range check or outside a pixel, saturating at
       0xFFFF; cleared by RST_N and CLEAR_COUNTERS
   * - 0x39
     - CNT_CAP
     - RO
     - 0
     - words dropped beyond 512 in a pixel, saturating; cleared by RST_N and
       CLEAR_COUNTERS
   * - 0x3A
     - CNT_PIXDROP
     - RO
     - 0
     - pixels dropped whole for lack of a bank, saturating; cleared by RST_N
       and CLEAR_COUNTERS
   * - 0x3B
     - CNT_RECORD
     - RO
     - 0
     - records sent, wrapping; cleared by RST_N and CLEAR_COUNTERS

CLEAR_COUNTERS exists in parts that read REVISION 0x0402 or 0x0403 (releases
1.5 and 1.6, chip metal revisions 2 and 3). Parts that read 0x0400 or 0x0401,
like those of earlier releases, ignore CTRL bit 1 as they ignore every unused
bit, so a host reads REVISION before it relies on the clear. The revision table
says which parts have it.

WT_ADDR wraps from 0xFF to 0x00. The weight SRAM is not cleared by any reset
and its contents after power-up are unknown, so the host writes every table
that a pixel can select before sending timestamps.

The background level of a pixel is ``B = (sum of n[p] * K[p]) >> 8``, where
``n[p]`` counts the pixel's stored words of period ``p``. Because at most 512
words are stored and ``K[p]`` is at most 255, ``B`` is at most 510, so no
saturation is needed and a threshold above 510 is never passed. The table index
is the number of thresholds BG_THRi (``i`` = 0 to 14) with ``BG_THRi < B``.
With the reset thresholds every pixel uses table 0.

Configuration registers (PERIOD, IDLE_CYCLES, SEP, BG_K, BG_THR) should be
written while STATUS.busy is 0. A write while busy takes effect at once, the
results of pixels in flight may use the old or the new value, and every such
pixel still gives exactly one record.

Revision
--------

REVISION tells the host which masks the part was made with. BASE_REVISION is a
constant of the RTL and changes with a revision that changes every layer. The
metal revision changes with a revision that changes metal and via layers only.
Each of its eight bits is driven by one cell of its own pair of tie cells (one
high, one low), and a metal-only change moves the bit's net to the other cell.
Bits [3:0] are the chip's own (``u_core/u_reg_file/u_metal_bit_0`` to ``_3``),
and bits [7:4] come from the partition (``u_lanes/u_metal_bit_0`` to ``_3``, on
its ``metal_revision[3:0]`` port), so a metal-only change of either level
shows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 16 16

   * - release
     - BASE_REVISION
     - partition metal revision
     - chip metal revision
     - REVISION reads
     - CLEAR_COUNTERS
   * - 1.1
     - 0x01
     - 0x0
     - 0x0
     - 0x0100
     - no
   * - 1.2
     - 0x02
     - 0x0
     - 0x0
     - 0x0200
     - no
   * - 1.3 (both speed grades)
     - 0x03
     - 0x0
     - 0x0
     - 0x0300
     - no
   * - 1.4 (both speed grades)
     - 0x04
     - 0x0
     - 0x0
     - 0x0400
     - no
   * - 1.4, metal revision 1
     - 0x04
     - 0x0
     - 0x1
     - 0x0401
     - no
   * - 1.5, which is 1.4 with metal revision 2 (both speed grades)
     - 0x04
     - 0x0
     - 0x2
     - 0x0402
     - yes
   * - 1.6, which is 1.4 with metal revision 3 (both speed grades)
     - 0x04
     - 0x0
     - 0x3
     - 0x0403
     - yes
   * - derivative ``lrp_chip_1k`` (120 MHz)
     - 0x05
     - 0x0
     - 0x0
     - 0x0500
     - yes

Metal revisions 1 to 3 are each made from the masks of release 1.4, so none
contains another. Metal revision 1 changes REVISION alone, metal revision 2
adds CLEAR_COUNTERS, and metal revision 3 has the same clear and holds the
weight SRAM's inputs steady while RST_N asserts. A metal revision is therefore
a number and not a set of changes, and a host compares the whole REVISION value
rather than single bits. In parts that read 0x0402 or below, a WT_DATA write
whose bit 24 comes less than 35 CLK cycles before RST_N falls can also change
another weight entry.

REVISION holds its value through every reset, and writes to it are ignored.

Interrupt
---------

An IRQ_STATUS bit is set by its event and cleared by writing 1 to it. Writing 0
leaves it unchanged. RECORD is set at the RES_CLK rising edge after the one at
which RES_VLD falls after a record,
PIXEL_DROP when a pixel is dropped whole, and WORD_DROP when a word is dropped.
The IRQ pin is ``|(IRQ_STATUS & IRQ_MASK)``, registered in CLK, active high.
CNT_RECORD counts up in the same cycle as RECORD is set. CNT_RANGE, CNT_CAP and
CNT_PIXDROP change within one CLK cycle of the matching IRQ_STATUS bit, so a
host that reads a counter right after seeing the bit over SPI always reads the
new count.

A write of 1 to CTRL bit 1 (CLEAR_COUNTERS) clears the four counters. The
register file takes the write in one CLK cycle and clears the counters in the
next, the clear cycle, which therefore begins on the edge at which a register
written by the same frame would change, within 11 CLK cycles of bit 24. The
counters are forced to 0 just after the edge that begins the clear cycle and
held there until just after the edge that ends it. A count on either of these
two edges is lost, and the first count kept is on the edge one cycle after the
clear cycle. Seen from the pins, a drop caused by a word sampled on TS_D (at the
TS_CLK rising edge that takes it) more than 16 CLK cycles before bit 24 of the
write is cleared, one caused by a word sampled more than 16 CLK cycles after it
is counted, and one in between may go
either way (the order is free). The same holds for a record by the RES_CLK
rising edge at which RES_VLD falls after the record. The clear does not touch IRQ_STATUS, so an
event whose count is lost still sets its bit.

Requests that meet
------------------

These are all the places where two requests can meet on one address or
resource, with the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource
     - outcome
   * - weight SRAM: table loader and SPI access
     - The loader wins a request in the same cycle, once. The SPI access then
       goes first, so it waits at most one CLK cycle, and a WT_DATA access
       completes within the frame bounds above.
   * - weight tables: host write and passes in flight
     - A host write takes effect from the next table load. The loader fills the
       shadow table before each pass and keeps its copy for a following pass
       with the same table, and any host write to the weight SRAM discards that
       copy. A pixel whose passes have begun may therefore use the old or the
       new table in each of its later passes (the order is free). Hosts write
       tables between bursts, while STATUS.busy is 0. A table that no pixel in
       flight uses can be written at any time without effect on results.
   * - WT_ADDR: SPI and table loader
     - The loader has its own address and never changes WT_ADDR. WT_ADDR
       changes only by an SPI write to it or by the increment after each WT_DATA
       access, in frame order.
   * - timestamp banks
     - Each bank has one role at a time. A pixel start while no bank is free
       drops the pixel whole. CNT_PIXDROP counts it and PIXEL_DROP is set. Its
       words, the start word included and also when they fail the range
       check, up to the next pixel start or idle close are discarded, are
       counted in neither CNT_RANGE nor CNT_CAP and set no WORD_DROP. Its pixel number is used up,
       and no record is sent for it. A bank freed while such a pixel is arriving
       is not given to it.
   * - score buffers and lane score registers
     - The drain of one pixel and the peak search of another never use the
       same buffer, and a pass starts only when its scores cannot overwrite
       undrained ones (plan, start rule). Nothing is seen at the ports except
       through the records.
   * - result buffer (two records)
     - When both places are full, the engine holds the next record until one is
       free. No record is lost. STATUS bit 1 shows the full state. In operation
       the port sends a record in 38 CLK cycles, far faster than pixels are
       processed, so the buffer does not fill.
   * - ``ts_fifo`` (16 words)
     - The CLK side reads one word per CLK cycle, faster than TS_CLK can write
       one. Ingest closes a pixel and claims the next bank in the same cycle.
       Only a start word that arrives in the cycle of a bank claim waits one
       CLK cycle, and claims need free banks, so at most four such waits come
       together. The FIFO does not overflow while CLK runs at speed, even with
       one-word pixels back to back. CLK must not stop while timestamps
       arrive.
   * - IRQ_STATUS: write 1 to clear and a new event in the same cycle
     - The event wins and the bit stays set.
   * - counters: increment and SPI read in the same cycle
     - The read returns the value before or after the increment (the order is
       free). A counter and its IRQ_STATUS bit may differ for one CLK cycle.
   * - CTRL.SOFT_RESET and a running SPI access
     - The soft reset does not touch the SPI logic, the registers or a pending
       weight SRAM access. A running access completes normally.
   * - soft reset and words arriving
     - Words in ``ts_fifo`` when the soft reset takes effect are discarded
       uncounted. A word sampled on TS_D within 16 CLK cycles of the write's
       bit 24 may be discarded or taken (the order is free). From then on every
       word is taken.
   * - CLEAR_COUNTERS and counter events
     - A count on the edge that begins or ends the clear cycle is lost
       (Interrupt). CNT_RECORD counts on the edge that sets RECORD, so a
       record whose RECORD bit is set on either of these edges is left out of
       the count after the clear, and one set on a later edge is counted.
       CNT_RANGE, CNT_CAP and CNT_PIXDROP count within one CLK cycle of their
       bit. A drop whose WORD_DROP or PIXEL_DROP is set on or before the edge
       that begins the clear cycle is left out, one set on the edge that ends
       it or on the next edge may be counted or not (the order is free), and
       one set later is counted. Every IRQ_STATUS bit is set as usual.
   * - CTRL = 0x0003: soft reset and CLEAR_COUNTERS together
     - Both come from the one write in the same CLK cycle, and each acts as it
       would alone. The datapath is reset as by SOFT_RESET and the counters
       are cleared. Words that the soft reset discards from ``ts_fifo`` are
       never counted, and a drop after the clear cycle (a word before the next
       pixel start, for example) is counted.
   * - CLEAR_COUNTERS and an SPI read of a counter in the next frame
     - The read returns 0 plus the counts made after the clear cycle. Its bit 8
       comes at least 320 ns after the write's bit 24 (SPI_CS_N high for 40 ns,
       then 7 SCLK periods at 25 MHz), and the clear cycle begins within 11 CLK
       cycles of bit 24 (91.7 ns at 120 MHz, 73.3 ns at 150 MHz), which leaves
       at least 228 ns and 246 ns. With CLK below 120 MHz the rule of the SPI
       port section for a frame that follows a write covers the clear as well.
   * - CLEAR_COUNTERS and a saturated or zero counter
     - A counter at 0xFFFF clears to 0 and counts again from the edge one cycle
       after the clear cycle. A counter at 0 is not changed. CNT_RECORD clears
       from any value and wraps as before.
   * - CLEAR_COUNTERS after RST_N or a soft reset
     - A CTRL write in the first frame after RST_N clears the counters if the
       SPI port takes the frame, and does nothing if it ignores it (Resets).
       The counters are 0 after RST_N either way, apart from counts made since.
       A soft reset leaves the counters as they are, so a clear in the frame
       that follows it acts as usual, and drops after the clear cycle, such as
       words before the next pixel start, are counted.
   * - CLEAR_COUNTERS and the test modes
     - While TEST_MODE is 1 no clear reaches the counters, whether from a CTRL
       write or from the scan data, in shift and in capture. The counters shift
       and capture like every other flop, and RST_N clears them. The register
       that holds the clear pulse is on no scan chain, so its value in the test
       modes is unknown, and TEST_MODE keeps it off the counters.

Resets
------

There are four resets. Each can act alone.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - keeps
   * - RST_N
     - every register of every domain: configuration to its reset values,
       counters to 0, IRQ_STATUS and IRQ_MASK to 0, WT_ADDR to 0, pixel number
       to 0, FIFO pointers, bank roles, passes, result buffer, SPI shift state
       and request; RES_VLD, RES_D, IRQ and SPI_MISO go to 0
     - contents of the weight SRAM; the timestamp and score SRAMs hold
       nothing that is read after a reset before it is written
   * - soft reset (CTRL.SOFT_RESET)
     - the CLK-domain datapath: open pixel (no record), bank roles, passes in
       flight and their records, background counts, pixel number to 0,
       contents of ``ts_fifo``
     - registers and counters, IRQ_STATUS, WT_ADDR, the SPI logic, the TS_CLK
       capture registers and FIFO write pointer, SRAM contents, and the
       result buffer, whose records are still sent whole
   * - SPI_CS_N high
     - the SPI shift state (bit count, shift register, SPI_MISO to 0)
     - a write request already made and its held data, all registers
   * - CLEAR_COUNTERS (CTRL bit 1)
     - CNT_RANGE, CNT_CAP, CNT_PIXDROP and CNT_RECORD to 0
     - every other register, IRQ_STATUS included, the SPI logic, and all that
       a soft reset clears (open pixel, pixel number, passes, ``ts_fifo``)

RST_N is asserted asynchronously. It must stay low for at least 4 CLK cycles
and 4 TS_CLK cycles with both clocks running, 40 ns at the nominal rates. SCLK
need not run. A WT_DATA write whose bit 24 comes less than 35 CLK cycles before
RST_N falls may or may not be written (the order is free), and no other entry
changes. Every register whose value matters after reset either has an
asynchronous reset or is loaded from reset values within those cycles. After
RST_N rises the domains leave reset as follows.

- The CLK domain and the lanes leave reset after two CLK rising edges.
- The TS_CLK domain leaves reset after two TS_CLK rising edges. The first word
  may be sent on the fifth TS_CLK rising edge after RST_N rises (at least
  40 ns). It must also wait until the third TS_CLK rising edge after the third
  CLK rising edge after RST_N rises, by which the write side of ``ts_fifo`` has
  seen its CLK side leave reset. At 150 MHz the fifth edge always comes later,
  and at 120 MHz the second rule can add one TS_CLK cycle. The host sends no
  word before that.
- The SPI port ignores frames until ``spi_lock`` clears. The lock clears once
  the CLK domain has seen SPI_CS_N high after RST_N rises, at most 8 CLK
  cycles after RST_N rises. A frame that was in progress when RST_N rose is
  therefore ignored entirely.
- A frame that begins (SPI_CS_N falling) at least 8 CLK cycles after RST_N
  rises, with SPI_CS_N high for at least 40 ns and at least three CLK periods
  before it, is taken. A host that needs its first frame must wait that long.
- A frame begun earlier is either taken whole or ignored whole. An ignored write
  changes no register. An ignored read returns 0 on SPI_MISO for all its bits
  and makes no access, so a read of WT_DATA does not step WT_ADDR. The frame
  samples the lock once, at its 7th SCLK rising edge, through a synchronizer
  on SCLK, so the outcome never depends on where in the frame the lock clears.
  Its bits are counted from the first SCLK rising edge in either case.

The soft reset is a single-cycle pulse inside the chip, taken within 11 CLK
cycles of bit 24 of the CTRL write. The datapath is out of reset 16 CLK cycles
after that bit, and a pixel start may be sent from then on. SPI frames may
follow at once.

The counter clear is a single-cycle pulse as well, made in the same cycle as a
soft reset by the same write would be. It resets the counters' flops alone,
with no pipeline or handshake behind them, so one CLK cycle is long enough.
SPI frames may follow at once.

SPI_CS_N high resets the shift state at once and releases it on its falling
edge. Its minimum length is the 40 ns between frames. In the test modes
SPI_CS_N does not reset the SPI state.

No port accepts a transfer while the logic behind it, or on the far side of its
crossing, is in reset.

- The timestamp port ignores TS_VLD while the TS_CLK domain is in reset.
- The SPI port ignores a frame that RST_N low has cut, and a frame that finds
  ``spi_lock`` set at its 7th SCLK rising edge.
- The RES port sends nothing while the CLK domain is in reset.
- The lanes see no pass while the CLK domain is in reset.

Test modes
----------

With TEST_MODE at 1 the TS_CLK and SCLK domains take CLK, which runs at up to
25 MHz. SCAN_EN at 1 selects shift and 0 selects capture. Chain ``i`` is
scanned in on TS_D[i] and out on RES_D[i]. RES_D[i] carries the scan-out in both
test modes. RES_CLK and RES_VLD keep their function, with RES_CLK_DIV divided
from CLK. RST_N resets every domain through its test-mode path, and SPI_CS_N
does not reset the SPI state. CLEAR_COUNTERS is held off while TEST_MODE is 1.

In the test modes RST_N clears every register at once and needs no clock edge,
so a tester may pulse it between capture clocks with CLK stopped. Only the
words stored in ``ts_fifo`` and the SRAM contents are kept, and no word, record,
count or FIFO pointer acts after such a pulse. The 4-cycle minimum of the
Resets section applies in operation.

A tester applies each input at a programmed time in the cycle, to within its
edge placement accuracy, and strobes each output at a programmed time. The
window for each data pin, taken from the constraints of the test modes, is
given in the board timing sheet of each grade (section Test ports). TEST_MODE
stays at 1 for the whole test, and RST_N is asserted after it, before the part
is used: every register then holds scan data, and the register that makes the
counter clear is on no chain and may hold a clear when TEST_MODE falls.
Shift and capture also write the SRAMs wherever the shifted registers enable
them, so after a test the host writes the weight tables again, as after
power-up, before it sends timestamps. SCAN_EN and RST_N are constant within shift
and within capture, so the timing of those modes does not cover their changes.
They may change only from 2 ns after a CLK rising edge at the pins to 24 ns
before the next one, whether or not CLK stops between them. On the layout of
release 1.4 at slow, a SCAN_EN change reaches some scan flops 1.21 ns before
the edge that it follows does and must come 10.2 ns ahead of the next, and an
RST_N release needs 1.50 ns after an edge (removal) and 4.9 ns before the next
(recovery), timed with both pins left free (design review F8).

Derivative lrp_chip_1k
----------------------

``lrp_chip_1k`` stores up to 1,024 timestamp words per pixel where the released
chip stores 512, and it has the counter clear in every part. Its pads and bond
map, ports and port timing, clocks, SPI frames, register map and reset values,
interrupt, resets and test modes are those of the released chip. Every rule of
this specification holds for it, except where this section gives another. It
is made in one speed grade, 120 MHz, so the 120 MHz column of the Speed grades
table applies.

Words and pixels
~~~~~~~~~~~~~~~~

The first 1,024 words of a pixel that pass the range check are stored. Word
1,025 and every later word of the pixel are dropped, counted in CNT_CAP and set
WORD_DROP, and they set ``cap_overflow`` in the pixel's record, as word 513
does in the released chip.

Result record
~~~~~~~~~~~~~

The record keeps its 18 bytes and its field order. The scores, the background
and the flags word change.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bytes
     - field
     - contents in ``lrp_chip_1k``
   * - 0, 1
     - pixel number
     - as in the released record
   * - 2, 3
     - range A
     - as in the released record
   * - 4 to 7
     - score A
     - 26 bits, zero-extended to 32, at most 67,107,840
   * - 8, 9
     - range B
     - as in the released record
   * - 10 to 13
     - score B
     - 26 bits, zero-extended to 32, at most 67,107,840
   * - 14, 15
     - background
     - level ``B`` of the pixel, 0 to 1,020
   * - 16, 17
     - flags
     - ``{cap_overflow, table_index[3:0], word_count[10:0]}``

.. list-table:: Flags word of ``lrp_chip_1k``
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - meaning
   * - 15
     - ``cap_overflow``
     - 1 when words beyond 1,024 were dropped
   * - 14:11
     - ``table_index``
     - the weight table used
   * - 10:0
     - ``word_count``
     - number of stored words, 0 to 1,024

The released flags word has an ``empty`` bit at bit 15, which ``lrp_chip_1k``
does not have, since ``word_count`` needs 11 bits. A pixel with no stored word
gives ``word_count`` = 0. It runs no pass, and its record has ranges 0, scores
0, background 0 and table index 0, as in the released chip. A host that serves
both chips reads REVISION to choose the layout of the flags word.

Background and tables
~~~~~~~~~~~~~~~~~~~~~

``B`` is formed as in the released chip from up to 1,024 stored words, so it
ranges from 0 to 1,020. The table index is the number of thresholds BG_THRi
with ``BG_THRi < B``, compared on 16 bits with ``B`` zero-extended. A threshold
from 510 to 1,019 can therefore be passed, and one of 1,020 or more never is.

Throughput
~~~~~~~~~~

A pixel of ``T`` words costs at most ``56 * T + 200`` CLK cycles, as in the
released chip, which is 57,544 cycles for 1,024 words (the plan's section on
the derivative). A record can wait behind the next pixel's 52 coarse passes,
as the Result port section describes, and behind a 1,024-word pixel that wait
is up to 52 x 1,024 = 53,248 CLK cycles beyond the pixel's own cost.

Registers
~~~~~~~~~

The register map is the released one. These registers read or act otherwise:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - address
     - name
     - in ``lrp_chip_1k``
   * - 0x01
     - CTRL
     - [1] CLEAR_COUNTERS is present in every part and reads 0, with the
       outcomes below
   * - 0x05
     - REVISION
     - 0x0500: BASE_REVISION 0x05, partition and chip metal revisions 0
   * - 0x20 to 0x2E
     - BG_THR0 to BG_THR14
     - compared with ``B`` up to 1,020
   * - 0x39
     - CNT_CAP
     - words dropped beyond 1,024 in a pixel, saturating; cleared by RST_N
       and CLEAR_COUNTERS

No part of the released chip reads REVISION 0x0500, so a host tells the two
chips apart by it.

Counter clear
~~~~~~~~~~~~~

A CTRL write with data bit 1 set gives one clear cycle, in which a register of
the register file holds the clear pulse. The clear cycle is the cycle in which
the same write gives its soft reset when bit 0 is set. It begins on the edge at
which a register written by the same frame changes, within 11 CLK cycles of
bit 24. On the CLK edge that ends the clear cycle, CNT_RANGE, CNT_CAP,
CNT_PIXDROP and CNT_RECORD load 0. The clear touches no other register,
IRQ_STATUS included, and neither WT_ADDR nor the datapath.

Inside the chip the counters keep counting through the clear cycle and load 0
at its end, where metal revisions 2 and 3 hold them at 0 through it. Seen at the
pins the outcome is the same, and the windows of the Interrupt section around
bit 24 of the write hold for ``lrp_chip_1k`` unchanged. In the test modes,
however, the clear of ``lrp_chip_1k`` acts in capture, where that of the metal
revisions is held off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - the clear meets
     - outcome in ``lrp_chip_1k``
   * - a record, for CNT_RECORD
     - CNT_RECORD counts on the edge that sets RECORD. A record whose RECORD
       bit is set on the edge that begins the clear cycle or on the edge that
       ends it is left out of the count after the clear, and one set on the
       next edge counts 1.
   * - a dropped word or pixel, for CNT_RANGE, CNT_CAP and CNT_PIXDROP
     - Each of these counts within one CLK cycle of its IRQ_STATUS bit,
       WORD_DROP for a word that fails the range check or arrives outside a
       pixel (CNT_RANGE) and for word 1,025 or later (CNT_CAP), PIXEL_DROP for
       a pixel dropped whole (CNT_PIXDROP). A drop whose bit is set on or
       before the edge that begins the clear cycle is left out, one whose bit
       is set on the edge that ends it or on the next edge may be counted or
       not (the order is free), and one whose bit is set later is counted.
   * - every event
     - IRQ_STATUS bits are set as usual, also for an event whose count the
       clear removes.
   * - CTRL = 0x0003
     - The one write gives the soft reset and the clear in the same cycle, and
       each acts as it would alone. The soft reset leaves the counters as they
       are, and the clear loads 0 at the end of the cycle. Words that the soft
       reset discards from ``ts_fifo`` are never counted, and a drop after the
       clear cycle (a word before the next pixel start, for example) is
       counted.
   * - an SPI read of a counter
     - A read returns the counter's value at some cycle between its bit 8 and
       its bit 14 (SPI port), so a read whose fetch meets the clear cycle
       returns the value before the clear or after it (the order is free). At
       120 MHz a read in the frame that follows the clearing write cannot meet
       it. That frame's bit 8 comes after the clear cycle (Requests that meet),
       so the read returns 0 plus the counts made since. With CLK slower, the
       SPI port section's rule for a frame that follows a write covers the
       clear.
   * - a saturated counter or a counter at 0
     - A counter at 0xFFFF loads 0 and counts again from the edge after the
       clear cycle. A counter at 0 stays 0. CNT_RECORD loads 0 from any value
       and wraps as before.
   * - the first cycle after RST_N
     - RST_N clears the pulse register, so no clear is pending when the CLK
       domain leaves reset. A CTRL write in the first frame that the SPI port
       takes after RST_N (Resets) clears the counters as usual, also when its
       clear cycle is the first CLK cycle out of reset. The counters are 0
       after RST_N either way, apart from counts made since.
   * - the first cycle after a soft reset
     - A soft reset clears neither the counters nor the pulse register. A
       clear cycle in the first CLK cycle after a soft reset, or in any later
       one, clears as usual, and drops after the clear cycle, such as words
       before the next pixel start, are counted.
   * - scan shift
     - The counters and the pulse register shift with their chains. No clear
       acts.
   * - capture
     - A capture edge loads 0 into the four counters whenever the pulse
       register holds 1. A scan load can put the 1 there, so scan tests the
       clear. With the pulse register at 0 the counters capture as in
       operation.
   * - the end of a test
     - Every register holds scan data when TEST_MODE falls, the pulse register
       included, and RST_N is applied before the part is used (Test modes).

The Resets table's row for CLEAR_COUNTERS holds for ``lrp_chip_1k``, with the
counters loaded 0 synchronously rather than reset through their flops' reset
pins. One CLK cycle is long enough, and SPI frames may follow at once. In the
Test modes section, CLEAR_COUNTERS is not held off in ``lrp_chip_1k``, and the
register that makes the clear is on a scan chain.
