==========================================
kingaroy-jb2 interface
==========================================

1 Ports
=======

The chip has 52 signal pads. The table lists them by edge with their clock
and timing budget at the pin. Inputs are driven by the board through a
sg13g2_buf_4 equivalent and every output carries 5 pF.

.. table:: Signal ports

   =============== ====== ====== ========== ================================================
   Port            Dir.   Edge   Clock      Timing at the pin
   =============== ====== ====== ========== ================================================
   comp_clk        in     north  comp_clk   10.0 ns, from the image processor
   comp_data[15:0] in     north  comp_clk   input delay 4.5 ns
   comp_valid      in     north  comp_clk   input delay 4.5 ns
   comp_ready      out    north  comp_clk   output delay 2.0 ns
   code_clk        out    east   code_clk   comp_clk forwarded
   code_data[15:0] out    east   code_clk   output delay 5.0 ns
   code_valid      out    east   code_clk   output delay 5.0 ns
   code_ready      in     east   code_clk   input delay 4.5 ns
   core_clk        in     south  core_clk   8.0 ns to 8.474 ns, westmost pad
   rst_n           in     south  none       asynchronous, low active
   spi_sclk        in     south  spi_sclk   50 ns or slower, runs in frames only
   spi_cs_n        in     south  spi_sclk   input delay 20 ns, also an asynchronous clear
   spi_mosi        in     south  spi_sclk   input delay 20 ns
   spi_miso        out    south  spi_sclk   output delay 25 ns, falling edge to falling edge
   irq             out    south  none       asynchronous level, high active
   scan_en         in     south  none       static in functional mode, timed in shift mode
   test_mode       in     south  none       static
   jtag_tck        in     south  jtag_tck   100 ns or slower
   jtag_tms        in     south  jtag_tck   input delay 20 ns
   jtag_tdi        in     south  jtag_tck   input delay 20 ns
   jtag_trst_n     in     south  none       asynchronous, low active
   jtag_tdo        out    south  jtag_tck   output delay 25 ns, changes on the falling edge
   =============== ====== ====== ========== ================================================

In test mode (test_mode high) comp_data[k] is the scan input and
code_data[k] the scan output of chain k, for k from 0 to 13, and scan_en
selects shift (1) or capture (0). The tester drives core_clk, comp_clk and
spi_sclk in phase with a period of 40 ns or more, and jtag_tck as in
functional mode. spi_sclk must be high for the first 30 ns of each 40 ns
cycle. Chain 13 starts on a falling-edge flip-flop, which then takes scan
data and scan_en 10 ns after their input delay has ended. The scan inputs and
scan_en have an input delay of 20 ns and the scan outputs an output delay of
25 ns, against the clock of their chain (scan_en against core_clk). Every
other timed port has 20 ns in and 25 ns out in shift mode, and the code
port keeps code_clk as its reference in every mode.

jtag_trst_n clears the TAP at once and releases it without a synchronizer,
so jtag_tms must be high while jtag_trst_n rises. The TAP then stays in
Test-Logic-Reset, with IDCODE selected, until jtag_tms is low at a rising
edge of jtag_tck.

1.1 Component and code ports
----------------------------

A word moves on the component port at a rising edge of comp_clk at which
comp_valid and comp_ready are both high. The sender may raise comp_valid at
any time and must hold comp_data until the word moves. comp_ready is low
while any logic behind it is in reset, while CTRL.PORT_EN is clear and while
STATUS.BIST_LOCK is set. Every reset of the stream path clears PORT_EN
(specification, section 5), so the host sets PORT_EN again once the image
processor has been restarted at a record boundary.

A word moves on the code port at a rising edge of code_clk at which
code_valid and code_ready are both high. code_data and code_valid change
only after such an edge or while code_valid is low, and code_valid is low
while any logic behind it is in reset and while STATUS.BIST_LOCK is set.
code_ready may change at any edge.

2 Contention
============

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Requests that meet

   ====================================== ===============================================================
   Requests                               Outcome
   ====================================== ===============================================================
   reference read of any bank, bank 5     The reference read takes that bank's port for one cycle. The
   included, during a search              candidate broadcast and all six lanes stall in that cycle,
                                          whichever bank is read, so scores and the order of results
                                          are unchanged
   context write-back and the next        The write-back takes effect first; the read returns the new
   decision's read of the same word       state
   SYMBOL record between a PAGE record    Written at once, whether or not the coder is still clearing its
   and the page's first COMPONENT, CODE   contexts. The PAGE record was held until the pipeline was empty
   or END record                          and no COMPONENT or CODE record has been taken since, so no
                                          search and no reference read can run
   SYMBOL record for any bank, bank 5     The header is taken and the rows wait in the input queue until
   included, while a search, a coding     the search is idle, no component holds a candidate buffer and
   job or a reference read of that bank   the coder and emitter are idle. Only then are the bank and its
   is under way (encode page)             size table written, so a load never meets a lane's read or a
                                          reference read and never shares the bank port with one.
                                          Components taken before the record are searched and coded
                                          without the new symbol, those after it with it. Symbol
                                          numbering continues: the symbol takes the next index i and
                                          goes to bank i mod 6, slot i div 6. While the record waits,
                                          STATUS.BUSY reads 1, SYMBOLS keeps its value and comp_ready
                                          falls once the input queue is full. SYMBOLS rises by one when
                                          the symbol is stored. A record that finds SYMBOLS at a power
                                          of two (1 to 128) would lengthen SBSYMCODELEN, so it is
                                          dropped and sets IRQ_STATUS.OVERFLOW (specification, section
                                          3.1), and every ID of the region keeps one length
   SYMBOL record after the first CODE     The record waits until the coder is idle, which in decode is
   record of a decode page                only once the region has been decoded. If the decoder still
                                          needs code words behind the record, neither can go on and the
                                          stream stops until a datapath reset or rst_n. The host must
                                          send no SYMBOL record between a decode page's first CODE
                                          record and its END record
   END record and the region's last       From release 3.1. The END record waits in the coder's slot. If
   code byte (decode page)                the decoder still holds the byte, it takes it first and then
                                          reads 1 bits. The parser passes END on only once both bytes of
                                          the last code word have gone, so no byte can follow it
   END record and the region's last       From release 3.1. The region ends on its last decision as
   decision (decode page)                 usual, and the END record is taken once the coder is idle.
                                          The decoder's stop clears data_end and wins over its set in
                                          the same cycle, so the next region starts with data_end clear
   Any reset in the cycle that the coder  From release 3.1. data_end is cleared with the decoder, the
   takes END or that data_end is set      slot and the parser. The region and its END record are lost,
                                          END_DONE is not set and the page must be sent again
   SYMBOL record with 192 symbols loaded  The record is held as the rows above give for its place in the
                                          page, then its words are read and dropped and
                                          IRQ_STATUS.OVERFLOW is set (specification, section 3.1)
   PAGE record behind components still    The record is held until every earlier record is coded and its
   being coded                            output is in the output queue; then contexts and the
                                          loaded-symbol count are cleared
   THRESHOLD write during a page          The value is sampled when a component's search starts. A
                                          component whose search started before the write (taken four
                                          core_clk cycles after the frame's last rising edge) keeps
                                          the old value
   CTRL.PORT_EN cleared inside a record   comp_ready falls within three comp_clk cycles; words in flight
                                          are kept and the record continues once PORT_EN is set again
   IRQ_STATUS write of 1 in the cycle of  The event wins and its bit stays set
   a new event on the same bit
   CTRL.DP_RESET written while a reset    The running reset is not restarted; the write is ignored
   is running
   MBIST_CTRL update while BIST is busy   The running test and MBIST_STATUS are unchanged and no test
                                          follows. MBIST_CTRL reads back the new selection
   BIST entry during traffic              BIST_LOCK is set at the start. comp_ready and code_valid fall
                                          within three comp_clk cycles; a word offered on code_data is
                                          held until the lock is cleared by a datapath reset, which
                                          also drops it. Queue and memory contents are lost
   Any reset inside a record              As the reset table of the specification: the stream path on
                                          both sides returns to a record boundary with empty queues and
                                          PORT_EN clear
   spi_cs_n raised inside a frame         The frame is dropped. A write frame whose 24th rising edge has
                                          passed is completed
   ====================================== ===============================================================

3 Symbol IDs at or above SYMBOLS
================================

In decode the symbol ID of each instance is read in SBSYMCODELEN bits, the
bit length of SYMBOLS - 1, and none at all when SYMBOLS is 0 or 1. Every ID
from 0 to 2^SBSYMCODELEN - 1 can therefore be decoded, and an ID at or above
SYMBOLS names no loaded symbol. Such an ID comes only from a stream that was
coded against another dictionary or is malformed, since the chip's encoder
codes only loaded symbols. The chip decodes the instance regardless, as
given below, and sets IRQ_STATUS.ID_RANGE (bit 3). Releases before 2.2
decode it in the same way and do not report it. Encode pages never set the
bit, because only the decoder forms INSTANCE headers.

3.1 Instance and region
-----------------------

The instance is decoded and written like any other. The outcome of each
part is listed below. W and H are the width and height of the unrefined
size, 1 x 1 here.

.. table:: Outcome of an ID at or above SYMBOLS

   ==================== ==================================================================
   Part                 Outcome
   ==================== ==================================================================
   Symbol word          The decoded ID, in bits [7:0]
   Size, unrefined      1 x 1 (header bits [9:0] zero). The size table of bank ID mod 6 is
                        addressed at slot (ID div 6) mod 32, but its entry is replaced by
                        zero because the ID is not below SYMBOLS
   Size, refined        ((RDW mod 32) + 1) x ((RDH mod 32) + 1). For any refined instance
                        the width is ((W - 1 + RDW) mod 32) + 1, and the height likewise
   Reference            All 32 rows and columns of slot (ID div 6) mod 32 of bank
                        ID mod 6, as that slot holds them, with GRREFERENCEDX =
                        floor(RDW / 2) + RDX and GRREFERENCEDY = floor(RDH / 2) + RDY
                        from the unreduced RDW and RDH. Pixels outside the slot read as
                        zero. The zeroed size entry masks nothing
   S and T              As decoded. CURS then advances by the width minus one as written
                        in the header, which is 0 for an unrefined instance and
                        RDW mod 32 for a refined one
   Rest of the region   Decoded as usual after an unrefined instance. After a refined one
                        the decoded fields are unspecified (section 3.5)
   IRQ_STATUS.ID_RANGE  Set for the instance, once (section 3.3)
   ==================== ==================================================================

The modulo rule gives sizes that T.88 does not. With RDW = -1, for example,
T.88 gives a width of 0 and a CURS step of -1. The chip writes a width of
32 (header bits [9:5] = 31), advances CURS by 31, and reads the reference
with GRREFERENCEDX = -1 + RDX.

A SYMBOL record writes all 32 rows of its slot. Rows beyond the symbol's
height and pixels beyond its width are written as zero, so the reference of
a loaded symbol reads as zero outside the symbol. A slot below 32 whose
symbol index is at or above SYMBOLS holds the last symbol that a SYMBOL
record wrote there, from any earlier page and through any datapath reset.
After a BIST run it holds the last pattern of March C-, and after power-up
its content is unknown. An ID of 192 or more wraps to slot (ID div 6) - 32,
which holds symbol ID - 192 when that symbol is loaded.

The testbench checks the refined bitmap, and every field after it, only
where the slot that the ID reads was written by a SYMBOL record earlier in
the run. It checks nothing that depends on a slot last written by BIST or
not written since power-up.

3.2 Cases by SYMBOLS
--------------------

The loaded-symbol count decides which IDs can be out of range, as listed
below for 6 banks. The last column gives the unrefined size.

.. table:: IDs at or above SYMBOLS

   ============= ============ =================== ==============================================
   SYMBOLS       ID bits      IDs out of range    Unrefined size and the reference that they
                                                  read
   ============= ============ =================== ==============================================
   0             0            ID 0, every         1 x 1, slot 0 of bank 0, left by an earlier
                              instance            page
   1             0            none                (ID 0 is symbol 0)
   2^k, such as  k            none                (every k-bit ID is loaded)
   2, 64 or 128
   129 to 191    8            SYMBOLS to 255      1 x 1. IDs below 192 read their own slot, left
                                                  by an earlier page. IDs 192 to 255 read slots
                                                  0 to 10, which hold symbols 0 to 63
   192           8            192 to 255          1 x 1, slot (ID div 6) - 32 of bank ID mod 6,
                                                  which holds symbol ID - 192
   other counts  bit length   SYMBOLS to          1 x 1, their own slot, left by an earlier page
   from 3 to 127 of SYMBOLS-1 2^bits - 1
   ============= ============ =================== ==============================================

At 192 symbols, ID 192 therefore reads slot 0 of bank 0 (symbol 0), ID 250
slot 9 of bank 4 (symbol 58) and ID 255 slot 10 of bank 3 (symbol 63). A
decode page with no SYMBOL record is accepted, and every instance in it has
ID 0 and sets the bit.

3.3 Report
----------

The report follows the rules of the other IRQ_STATUS bits (specification,
section 5). The coder forms each INSTANCE header exactly once, in one
core_clk cycle, and a stall of the output holds the decision before the
header, never the header itself. The report is registered with the
header, so IRQ_STATUS.ID_RANGE is set one core_clk cycle after the header
is written to the coder's output register and irq one cycle after the bit.
The header's first word enters the output queue two cycles after the bit
at the earliest. The outcomes are listed below.

.. table:: IRQ_STATUS.ID_RANGE

   ==================================== ===========================================================
   Event                                Outcome
   ==================================== ===========================================================
   INSTANCE header formed for an ID at  The bit is set before the header's first word enters the
   or above SYMBOLS                     output queue, and irq rises one core_clk cycle after the bit
                                        if IRQ_ENABLE.ID_RANGE is set. At the pins the order of irq
                                        and the header on code_data is not specified
   Last report of a page                Before the page's END record is formed, so the bit is set
                                        before END_DONE of the same page
   Header held by code_ready low or a   Set once. The held header does not set the bit again after
   full output queue                    a write of 1 has cleared it
   Further such instances               The bit stays set. The symbol words of the INSTANCE records
                                        show which instances they are
   IRQ_ENABLE.ID_RANGE clear            The bit is set and reads back as usual, and irq stays low
                                        for it
   Write of 1 to bit 3 of IRQ_STATUS    The bit is cleared. Writes of 0 and the other bits leave it
   Such a write in the same cycle as a  The report wins and the bit stays set
   new report
   Datapath reset asserted within one   The report is lost with the instance's record
   core_clk cycle after the header is
   written
   Datapath reset asserted later        The bit is set, whether or not the record leaves the chip
   Datapath reset, new PAGE record      A set bit is left set
   rst_n                                Cleared, with IRQ_ENABLE.ID_RANGE, whenever it starts
   Encode page                          Never set
   STATUS register                      Unchanged, no STATUS bit shows ID_RANGE
   ==================================== ===========================================================

A datapath reset clears the coder's report register asynchronously, while
IRQ_STATUS is cleared only by rst_n. A report still in that register when
the reset is asserted therefore never reaches IRQ_STATUS.

3.4 Symbol count during a page
------------------------------

The comparison reads SYMBOLS, the same count from which SBSYMCODELEN is
formed. A PAGE record sets SYMBOLS to 0 and each stored symbol raises it by
one. The count cannot change between a decode page's first CODE record and
its END record, for two reasons given by the rules of section 2:

* A PAGE record is held until the search and the coder are idle. The coder
  is idle only once the END record of the page before has entered the
  output queue, which is also when that page's END_DONE is set. The next
  page's PAGE and SYMBOL records can therefore wait behind an END record
  without reaching the count.
* A SYMBOL record after the first CODE record of a decode page waits until
  the coder is idle, which is after the last INSTANCE header of the region.
  A SYMBOL record placed after the last CODE record and before END is then
  stored, raises SYMBOLS and has no effect on the region. One placed
  between CODE records stops the stream, as section 2 gives.

Every report of a page is therefore made against that page's own count.

3.5 End of a region
-------------------

The decoder decodes SBNUMINSTANCES instances and then one more IADS
decision, which closes the strip. The region ends after that decision,
whether or not it decodes OOB. Every instance takes a bounded number of
decisions, since an integer takes at most 38 and a refined bitmap at most
32 x 32 pixels. An END record does not end the decoding, and the decoder
takes every bit from the CODE records.

Once the decoder has read a marker (0xFF followed by a byte above 0x8F), it
reads 1 bits without taking more bytes, as T.88 annex E gives. Coded data
that ends with a marker, as the chip's own encoder writes (0xFF 0xAC),
therefore always completes the region, and the chip writes its
SBNUMINSTANCES INSTANCE records and its END record whatever the data
decodes to.

From release 3.1 (REVISION reads 1) the END record ends the coded data as
a marker does. Coded data without a marker that runs out before the region
is decoded leaves the decoder waiting until the END record reaches the
coder. The decoder then takes the bytes that it holds and reads 1 bits from
there, the region completes with its SBNUMINSTANCES INSTANCE records, the
END record is written and END_DONE is set. Every field decoded from bits
past the last byte is unspecified within the bounds above, and the number
of INSTANCE records is exactly SBNUMINSTANCES. END after a region that has
ended, END in encode, END before any CODE record and an empty CODE record
are handled as before (specification, section 15.1). Data that lacks only
its marker decodes exactly, provided that a pad byte of odd-length data is
0xFF. END ends the data only at a record boundary and only when no SYMBOL
record stands between the last CODE record and END. On release 3.0 and
earlier the END record waits behind the decoder, so no END record is
written and END_DONE is not set until a datapath reset or rst_n.

After a refined instance whose reference differs from the one that the
encoder used, the decoder's arithmetic state no longer follows the
encoder. Every field decoded after that instance in the region, the number
of strips included, is unspecified beyond the bounds above. This is the
case for a refined ID at or above SYMBOLS unless the encoder coded it
against exactly the slot content of section 3.1.

3.6 Host procedure
------------------

The driver reads REVISION (0x09) once after rst_n. It reads 1 from release
3.1 on and 0 on every earlier release. A part of release 2.2 or later is
found by writing 0x0008 to IRQ_ENABLE and reading it back. Bit 3 reads 1
from release 2.2 on and 0 on earlier releases, whose ID register holds the
same 0x4A32. The driver must then restore IRQ_ENABLE. For every decode
page the host takes the following steps:

1. End the coded data with a marker, or with the END record where REVISION
   reads 1 or more (section 3.5). A driver that holds data without a
   marker can add one on every release: it fills an open CODE record with
   0xFFFF words and sends a CODE record of the one word 0xFFAC before END.
   Only a driver that cannot do this must run a time-out and start a
   datapath reset when it expires.
2. Keep the count of SYMBOL records that it sent for the page, up to 192.
3. On END_DONE, read IRQ_STATUS. Because every report of a page precedes
   its END_DONE, a clear ID_RANGE bit means that the page had no ID at or
   above its count.
4. If ID_RANGE is set, look for INSTANCE symbol words at or above the
   count of step 2. SYMBOLS must not be used, because it may already hold
   the next page's count. Treat an unrefined instance so found as a blank
   1 x 1 instance, and every field after a refined one as invalid
   (section 3.5).
5. Clear ID_RANGE with a write of 1 before the next page's first CODE
   record.

With the next page's records already queued, that page can report before
step 5, so the bit alone does not name the page. The symbol words do. A
host that needs the bit itself to belong to one page sends the next PAGE
record only after step 5. After a datapath reset the host clears ID_RANGE
before it restarts the page, because the bit can hold a report of the
abandoned page.
