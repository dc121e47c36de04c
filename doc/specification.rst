==========================================
kingaroy-jb2 JBIG2 text-region codec
==========================================

1 Design
========

The kingaroy-jb2 is a coprocessor for archive scanners that codes the text
regions of JBIG2 pages. In encode mode it takes connected components of up to
32 by 32 pixels from the scanner's image processor, matches each one against a
per-page dictionary of up to 192 symbols, and codes every matched component as
a symbol instance with one MQ arithmetic coder, as the text region decoding
procedure of ITU-T T.88 (Information technology, Coded representation of
picture and audio information, Lossy/lossless coding of bi-level images),
section 6.4, expects with arithmetic integer coding. An inexact match is also
coded by generic refinement, template 1 (T.88 section 6.3), against the
matched symbol. A component that matches nothing is returned to the host
unchanged for generic-region coding. In decode mode the same coder decodes a
text region against the loaded dictionary and returns instance records, with
the refined bitmap of every refined instance.

The chip has six match lanes (N_LANES = 6), each with its own dictionary
bank of 32 symbols, so the dictionary holds 192 symbols. Four to six lanes
are allowed, and the count was set by synthesis. At six lanes sign-off's
size check counts 30,186 logic cells in the synthesized netlist, against
28,422 at five and 26,527 at four, so six comes nearest to the planned
32,000 (run synth-lanes-gated, runs/synthesis.rst section 8). The count of
the routed chip is given in the record of the release run.

The chip is built in IHP SG13G2 and runs its core at 125 MHz (8.0 ns), the
speed grade of release 3.0 (section 14). Releases up to 2.2 ran it at
118 MHz (8.474 ns), which stays the longest period allowed. It is
one flat sign-off level, ``jb2_chip``, which holds the pad ring and the core
``jb2_core``.

1.1 Coding parameters
---------------------

The text region parameters are fixed as listed below. The host writes the
region segment header itself and must use the same values.

.. table:: Fixed text region parameters

   ============== ========================================================
   Parameter      Value
   ============== ========================================================
   SBHUFF         0 (arithmetic integer coding)
   SBREFINE       1
   SBRTEMPLATE    1, TPGRON 0
   REFCORNER      TOPLEFT
   TRANSPOSED     0
   SBDSOFFSET     0
   SBSTRIPS       1, 2, 4 or 8, from the page record
   SBSYMCODELEN   bit length of (SYMBOLS - 1): 0 for one symbol, 8 for
                  129 to 192 symbols. SYMBOLS does not change between a
                  decode page's first CODE record and its END record, and
                  keeps its bit length from an encode page's first
                  COMPONENT record on (section 3.1), so SYMBOLS read
                  after END_DONE gives SBNUMSYMS
   ============== ========================================================

2 Records
=========

Both streams are sequences of 16-bit words. Every record starts with a header
word whose bits [15:12] hold the record type. Bits of a header that are not
named below are written as zero and ignored on input. A bitmap row is two
words: the first holds pixels 0 to 15 and the second pixels 16 to 31, with
bit 15 of each word the leftmost pixel. A set bit is a black pixel. Widths and
heights are coded minus one (0 to 31 for 1 to 32 pixels).

2.1 Input records
-----------------

.. table:: Input record types

   ====== ========== ==================================================
   Type   Name       Words
   ====== ========== ==================================================
   1      PAGE       header, instance count
   2      SYMBOL     header, 2 x height row words
   3      COMPONENT  header, x, y, 2 x height row words
   4      CODE       header, count data words
   5      END        header
   ====== ========== ==================================================

PAGE header: bit 11 is the mode (0 encode, 1 decode), bits [9:8] are
log2(SBSTRIPS). The second word is SBNUMINSTANCES for decode and is ignored
in encode.

SYMBOL header: bits [9:5] width minus one, bits [4:0] height minus one. The
symbols of a page are numbered 0, 1, 2 ... in the order of their records. They
must be sent in order of height, as in a JBIG2 symbol dictionary, though the
search does not depend on it. A page holds at most 192 symbols, and section
3.1 gives what happens to a SYMBOL record beyond them.

COMPONENT header: bits [9:5] width minus one, bits [4:0] height minus one.
The x and y words are the component's top-left corner on the page (S and T
with REFCORNER TOPLEFT), unsigned.

CODE header: bits [11:0] are the number of data words that follow (1 to
4095). Each data word carries two bytes of the arithmetic-coded text region,
high byte first. Code records are used in decode mode only. The coded data of
a region may be split over several code records.

END: closes the region that the last PAGE opened.

Pixels outside a bitmap's width and height are written into the chip's
memories as zero, whatever the row words hold. A record with an unknown type
in its header is dropped word by word until a known header arrives, and sets
STATUS.BAD_RECORD.

2.2 Output records
------------------

.. table:: Output record types

   ====== ========== ==========================================================
   Type   Name       Words
   ====== ========== ==========================================================
   3      COMPONENT  header, x, y, 2 x height row words (unmatched)
   4      CODE       header, ceil(bytes / 2) data words
   5      END        header, instance count
   6      INSTANCE   header, S, T, symbol, then 2 x height row words if refined
   ====== ========== ==========================================================

An unmatched component is returned as its input record, with the header
bits that are not named and the pixels outside its size cleared.

CODE header: bits [5:0] are the number of bytes (1 to 32). The bytes follow
two a word, high byte first. With an odd count the last word's low byte is
zero.

END header: bit 11 is the mode of the region. The second word is the number of
symbol instances coded (encode) or decoded (decode) in the region.

INSTANCE header (decode only): bit 10 is set for a refined instance, bits
[9:5] are its width minus one and bits [4:0] its height minus one. The symbol
word holds the decoded symbol ID in bits [7:0], with bits [15:8] zero. S and
T are the low 16 bits of the instance's top-left corner (SI and TI of T.88
section 6.4.5), in two's complement below 0. The rows follow only for a
refined instance, and are its refined bitmap.

2.3 Code byte emission
----------------------

Code bytes are gathered into output CODE records. A record is written when 32
bytes have been gathered, and the bytes gathered so far are written as a
shorter record before an unmatched COMPONENT record and before the END
record. A byte counts as gathered once the coder has completed it: the MQ
encoder's held byte (B in T.88 annex E), which a carry can still change, is
not gathered until the next byte is started or the coder is flushed. The
coded data of a region ends with the bytes of the T.88 FLUSH procedure and
the marker bytes 0xFF 0xAC. When the last flushed byte is 0xFF it is also
the marker's first byte, so the data ends 0xFF 0xAC and never 0xFF 0xFF 0xAC.

3 Function
==========

3.1 Pages and the dictionary
----------------------------

A page is PAGE, then its SYMBOL records, then COMPONENT records (encode) or
CODE records (decode), then END. A PAGE or SYMBOL record that arrives
behind work still in the pipeline is held as section 2 of the interface
gives. When a PAGE record is taken, the parser clears the
loaded-symbol count and the coder clears all 6,144 context states to zero
(index 0, MPS 0), which takes 512 cycles and overlaps the dictionary load.

The dictionary is held in six banks, one for each lane, as listed below.

.. table:: Dictionary

   ======================== ==============================================
   Quantity                 Value
   ======================== ==============================================
   banks                    6 (u_bank0 to u_bank5), one a lane
   symbols a bank           32 (slots 0 to 31)
   capacity                 192 symbols a page (0 to 191)
   place of symbol i        bank i mod 6, slot i div 6
   index widths             symbol 8 bits, bank 3 bits, slot 5 bits
   ======================== ==============================================

Bank b therefore holds symbols b, b + 6, b + 12 and so on up to b + 186, and
bank 5 holds symbols 5, 11, ... 191. Slot s holds words 16s to 16s+15 of its
bank, and word w holds rows 2w (bits [63:32]) and 2w+1 (bits [31:0]), with
bit 63 (or 31) the leftmost pixel. Rows beyond the height are written as
zero. Each lane keeps the width and height of its 32 slots in a size table
of flip-flops, written from the symbol records. Only slots below the
loaded-symbol count are searched or decoded. The count is the SYMBOLS
register (section 5). It is cleared when a PAGE record is taken and by a
datapath reset, and rises by one as each symbol is stored.

A SYMBOL record that arrives when 192 symbols are loaded waits, as every
SYMBOL record does, until the interface (section 2) lets it be written. Its
header has been taken on arrival, and its 2 x height row words are then
taken from the input and discarded. No bank and no size table is written, the record gets no symbol
number and SYMBOLS stays at 192. The record sets IRQ_STATUS.OVERFLOW, which
STATUS bit 7 also shows, and irq rises if IRQ_ENABLE.OVERFLOW is set. The
bit stays set until the host writes 1 to it or rst_n is asserted. A
datapath reset and a new PAGE record leave it set. Every later SYMBOL record
of the page is dropped in the same way. The COMPONENT, CODE and END records
that follow are handled as usual against symbols 0 to 191, and the next
PAGE record starts the dictionary again at symbol 0.

Every symbol ID of an encode region is coded in one length. Once an encode
page has taken its first COMPONENT record, a SYMBOL record that arrives
while SYMBOLS is a power of two (1 to 128) would lengthen SBSYMCODELEN, so
it is dropped in the same way and sets IRQ_STATUS.OVERFLOW. Records that
leave the length as it is are stored as usual. The rule holds until the
next PAGE record, a datapath reset or rst_n, and does not apply to decode
pages. A host that loads more symbols in mid-page can read SYMBOLS to tell
this case from a full dictionary.

3.2 Search and match decision
-----------------------------

For each component the lanes score every loaded symbol whose height is within
two rows of the component's height. The score is the number of differing
pixels when both bitmaps are placed at the same top-left corner in a 32 by 32
field (the population count of the XOR of all 32 row pairs). The reduction
keeps the candidate with the lowest key (score, size differs, symbol index),
taken in that order, where size differs is 0 when the symbol's width and
height both equal the component's. The interface (section 2) gives when
THRESHOLD is sampled.

.. table:: Match decision

   ==================================== =========================
   Best candidate                       Decision
   ==================================== =========================
   score 0 and the same width, height   exact match
   otherwise score <= THRESHOLD         refinement match
   otherwise, or no candidate           unmatched
   ==================================== =========================

3.3 Instance coding
-------------------

Matched components are coded in arrival order as the instances of one text
region, with T.88's decoding procedure run backwards. The coder keeps STRIPT,
FIRSTS and CURS. The strip of a component is y with its low log2(SBSTRIPS)
bits cleared, and CURT is those low bits. For the first instance of a region
the coder first codes IADT with value 0 (the initial STRIPT). Then for every
instance:

1. If it is the first instance, or its strip differs from STRIPT: unless it is
   the first, code OOB with IADS (ending the strip). Code
   (strip - STRIPT) / SBSTRIPS with IADT and set STRIPT to the strip. Code
   x - FIRSTS with IAFS and set FIRSTS and CURS to x.
2. Otherwise code x - CURS with IADS and set CURS to x.
3. If SBSTRIPS is above 1, code CURT with IAIT.
4. Code the symbol index with IAID in SBSYMCODELEN bits.
5. Code RI with IARI: 0 for an exact match, 1 for a refinement match.
6. For a refinement: RDW = width - symbol width with IARDW,
   RDH = height - symbol height with IARDH, then 0 with IARDX and 0 with
   IARDY, then the component's pixels by generic refinement template 1 with
   the symbol as reference, GRREFERENCEDX = floor(RDW / 2) and
   GRREFERENCEDY = floor(RDH / 2).
7. Set CURS to CURS + width - 1.

At END the coder codes OOB with IADS if the region had any instance, then
runs FLUSH and ends the data with the marker of section 2.3, and the emitter
writes the END record. An unmatched component is not coded and leaves
STRIPT, FIRSTS and CURS alone; its record is written to the output in its
place in the order.

Integer values are coded by T.88 annex A.2 (sign, prefix, then the value's
bits from the most significant, with contexts selected by PREV) and symbol
IDs by annex A.3. Refinement template 1 uses these ten pixels, in context
bit order from bit 0: coded bitmap (x-1, y), (x+1, y-1), (x, y-1), (x-1, y-1);
reference (x-dx+1, y-dy+1), (x-dx, y-dy+1), (x-dx+1, y-dy), (x-dx, y-dy),
(x-dx-1, y-dy), (x-dx, y-dy-1). Pixels outside either bitmap read as zero.

3.4 Decoding
------------

In decode mode the coder starts when the first CODE record of the page
arrives, and decodes SBNUMINSTANCES instances by T.88 section 6.4.5 with the
parameters of section 1.1, taking bytes from the CODE records in order. For
every instance it writes one INSTANCE record. An unrefined instance takes the
width and height of its symbol from the size table. A refined instance has
the symbol's width plus RDW and height plus RDH, each taken modulo 32 in
its minus-one form, and CURS advances by that width minus one.

The reference of a refined instance is the whole 32 x 32 slot of its
symbol, as the SYMBOL record wrote it, so it reads as zero outside the
symbol. The decoder keeps every decoded integer whole, up to annex A.2's
4,436 + 2^32 - 1 in magnitude. T is the low 16 bits of STRIPT + CURT for
any CURT, and GRREFERENCEDX = floor(RDW / 2) + RDX and
GRREFERENCEDY = floor(RDH / 2) + RDY are formed exactly, so the decoder
handles any RDW, RDH, RDX and RDY. Reference pixels outside the slot read
as zero.

After the last instance the decoder decodes one more IADS decision, which
closes the strip, and the region ends whether or not that decision gives
OOB. The rest of the CODE records up to END are dropped, and the emitter
writes the END record. If the CODE records run out before the region is
decoded, the decoder waits for more. Past a marker in the coded data the
decoder reads 1 bits, so data that ends with a marker always completes the
region. From release 3.1 the END record ends the coded data in the same
way: once it reaches the coder while the region is still decoded, the
decoder reads 1 bits past the last byte (section 15, interface section
3.5). On earlier releases the END record waits behind the decoder. A
symbol ID at or above SYMBOLS is decoded as the interface (section 3)
gives and sets IRQ_STATUS.ID_RANGE.

3.5 The MQ coder and context memory
-----------------------------------

The coder is the MQ coder of T.88 annex E, with the 47-entry probability
table. A context state is 8 bits: bits [5:0] the index, bit 6 the MPS, bit 7
zero. Context c of a memory is byte c mod 4 (bits [8(c mod 4)+7 : 8(c mod 4)])
of word c div 4.

.. table:: Context memory map

   ========== ================ =========================================
   Memory     Words            Contexts
   ========== ================ =========================================
   u_ctx0     0 to 255         generic refinement, 1,024
   u_ctx0     256 to 383       IARDX, 512
   u_ctx0     384 to 511       IARDY, 512
   u_ctx1     0 to 127         IADT
   u_ctx1     128 to 255       IAFS
   u_ctx1     256 to 383       IADS
   u_ctx1     384 to 511       IAIT
   u_ctx2     0 to 127         IAID
   u_ctx2     128 to 255       IARI
   u_ctx2     256 to 383       IARDW
   u_ctx2     384 to 511       IARDH
   ========== ================ =========================================

Every decision takes three core_clk cycles, in encode and decode. In the
first the context's word is read from port A and registered beside the
macro. In the second the probability estimate is looked up, the interval is
updated, the decision is made and the new state is written through port B.
In the third, renormalization and byte output or input finish and the next
context is formed from the decided pixel or bit. The interface (section 2)
gives the outcome when a write-back and the next read name the same word.

4 Throughput
============

Search runs beside coding. While the coder works on component n from one
candidate buffer, the parser loads component n+1 into the other buffer and
the lanes search it. A lane reads one bank word, two rows, a cycle, so a
symbol takes 16 cycles and a bank 512. A reference read for the refinement
window takes one bank for one cycle, and the interface (section 2) gives
how the lanes yield it.

.. table:: Throughput, core_clk cycles between successive 32x32 components

   ======================== ========================================= =======
   Figure                   Stream                                    Limit
   ======================== ========================================= =======
   refine_cycles            encode, every component a refinement      3,400
   exact_cycles             encode, every component an exact match    700
   decode_refine_cycles     decode, every instance refined            3,400
   decode_exact_cycles      decode, no instance refined               700
   ======================== ========================================= =======

The refinement limit holds only while the values that each instance codes
stay within the bounds below. An integer procedure takes 4 decisions for a
magnitude below 4 or OOB, up to 18 below 4,436 and 38 from 4,436 on, and
in decode every integer of an instance (IADT, IAFS, IADS, IAIT, IARI and
IARDW to IARDY) can take 38. Beyond the bounds the limit is missed, as
listed below. The requirement fixes decode at three cycles a decision, so
no change of the RTL can meet the limit in decode beyond the bounds. The
figures are measured (run cycles-37, runs/cycles-37.rst).

.. table:: Refined 32x32 instances by the values coded, core_clk cycles

   ====== ================================================ ====== ======
   Stream Values of each instance                          Cycles Limit
   ====== ================================================ ====== ======
   encode strip delta or first-S delta 4,436 or more in    3,375  met
          magnitude, not both
   encode both 4,436 or more in one instance               3,436  missed
   decode strip and first-S deltas below 4,436, RDX and    3,400  met
          RDY below 340, a well-formed region
   decode the same with RDX and RDY up to 4,435            3,430  missed
   decode any well-formed region                           3,670  missed
   decode any coded data, every integer 4,436 or more      4,034  missed
   ====== ================================================ ====== ======

A well-formed region has CURT below SBSTRIPS, RI of 0 or 1 and refined
sizes of 1 to 32. Within the decode bounds no cycle is left to spare. The
limit of 700 cycles holds whatever the values. An unrefined instance codes
at most 130 decisions, 392 cycles in decode, and in encode the search sets
the figure at 531 cycles.

5 Registers
===========

The host reaches ten 16-bit registers through the SPI port.

.. table:: Register map

   ======= =============== ====== ================================================
   Address Name            Access Contents
   ======= =============== ====== ================================================
   0x00    ID              R      0x4A32
   0x01    CTRL            RW     bit 0 PORT_EN, bit 1 DP_RESET (self-clearing)
   0x02    STATUS          R      see below
   0x03    THRESHOLD       RW     bits [10:0], refinement threshold, reset 64
   0x04    IRQ_STATUS      R/W1C  bit 0 END_DONE, bit 1 BAD_RECORD, bit 2 OVERFLOW,
                                  bit 3 ID_RANGE
   0x05    IRQ_ENABLE      RW     same bits as IRQ_STATUS, reset 0
   0x06    SYMBOLS         R      bits [7:0], loaded-symbol count, 0 to 192
   0x07    INSTANCES       R      instances coded or decoded in the region that
                                  the last PAGE record opened
   0x08    UNMATCHED       R      components returned in the region that the
                                  last PAGE record opened
   0x09    REVISION        R      0x0001 from release 3.1, 0x0000 before
   ======= =============== ====== ================================================

Other addresses read as zero and ignore writes, and register bits outside
the fields above read as zero. INSTANCES and UNMATCHED keep their counts
after the region's END record, and a PAGE record, a datapath reset and
rst_n clear them. THRESHOLD and IRQ_ENABLE are reset by rst_n alone, and a
datapath reset leaves them. The STATUS bits are listed below.

.. table:: STATUS bits

   ===== ============ ========================================================
   Bit   Name         Reads 1 while
   ===== ============ ========================================================
   0     BUSY         a record is in the parser, the search or the coder
   1     DECODE       the last page that the coder took is a decode page and
                      no datapath reset or rst_n has followed
   2     PAGE_OPEN    a page is open in the coder
   3     DP_RESET     a datapath reset runs
   4     BIST_LOCK    BIST has been entered and no datapath reset or rst_n
                      has followed
   5     PORT_EN      PORT_EN is set and BIST_LOCK clear, as used at the port
   6     BAD_RECORD   IRQ_STATUS.BAD_RECORD is set
   7     OVERFLOW     IRQ_STATUS.OVERFLOW is set
   15:8  none         never
   ===== ============ ========================================================

Bits 6 and 7 show the IRQ_STATUS bits of the same names, so clearing those
clears them too. An IRQ_STATUS bit is set by its event and cleared by a
write of 1 or by rst_n, and a datapath reset leaves it. END_DONE is set when
the last word of an END record enters the output queue, BAD_RECORD when a
header of unknown type is dropped (section 2.1), OVERFLOW when a SYMBOL
record is dropped (section 3.1) and ID_RANGE when a decoded instance's
symbol ID is at or above SYMBOLS. ID_RANGE is set once for each such
instance, before the instance's header enters the output queue and so
before the page's END_DONE (interface, section 3.3). Encode pages never
set it.

irq is a register. It rises one core_clk cycle after a bit of IRQ_STATUS
and the same bit of IRQ_ENABLE are first both set, and falls one cycle
after no such pair is left. This holds for all four bits, whether the
change comes from an event, a write of 1 to IRQ_STATUS or a write to
IRQ_ENABLE. IRQ_ENABLE bit 3 reads back as written only from release 2.2
on, which lets a driver tell the release (interface, section 3.6).

PORT_EN is cleared by every reset of the stream path (rst_n and the datapath
reset). The interface (section 1.1) gives how PORT_EN and BIST_LOCK hold
comp_ready and code_valid low.

Writing 1 to CTRL.DP_RESET starts a datapath reset. The bit reads as 1 until
the reset has finished on both sides of both queues. A write with both bits
set starts a datapath reset and leaves PORT_EN clear.

6 Host interface
================

SPI mode 0 with spi_cs_n low for a frame. spi_mosi is sampled on the rising
edges of spi_sclk, most significant bit first. The first byte is the command:
bit 7 is 1 for a read, bits [6:0] the address. A write frame has 24 rising
edges: the command, then 16 data bits. A read frame has 32: the command, 8
dummy bits, then 16 data bits on spi_miso. spi_miso is launched on the
falling edge of spi_sclk and sampled by the host at the next falling edge:
data bit 15 - j is launched at the falling edge after rising edge 15 + j
(counted from 0) and sampled at the falling edge after rising edge 16 + j.
spi_miso is low outside read data.

spi_cs_n high clears the frame logic asynchronously and its fall releases it
directly. The host must leave at least 25 ns from spi_cs_n falling to the
first rising edge of spi_sclk, and hold spi_cs_n high between frames for the
minimum length of section 7. The request toggle and the address and data
registers that carry a request to the core are outside the spi_cs_n reset.
The interface (section 2) gives the outcome when spi_cs_n rises inside a
frame.

7 Clocks and resets
===================

The chip has four clock inputs and one forwarded clock, listed below. Their
periods at the pins, in functional and shift mode, are given in the
interface (section 1).

.. table:: Clocks

   ========= ====================================== =====================================================
   Clock     Source                                 Contents
   ========= ====================================== =====================================================
   core_clk  pad at the southwest corner            all core logic, core-side SRAM ports
   comp_clk  north pad, from the image processor    input port, output port, u_inq A, u_outq B, port BIST
   code_clk  east pad, comp_clk forwarded           none, strobes code_data at the receiver
   spi_sclk  south pad, during frames only          SPI frame logic
   jtag_tck  south pad                              TAP controller and registers
   ========= ====================================== =====================================================

The clocks are asynchronous to each other. The core crosses to comp_clk only
through the two queues, whose Gray-coded pointers pass two-stage
synchronizers. Section 9.3 lists every synchronizer and the placement of
its stages.

.. table:: Resets

   ============== ====================================== =======================================
   Reset          Clears                                 Minimum length
   ============== ====================================== =======================================
   rst_n          every domain but the TAP               100 ns low
   datapath reset stream path in both domains            set by the chip, 32 core cycles or more
   jtag_trst_n    the TAP and the core side of its       100 ns low
                  handshake
   spi_cs_n high  the SPI frame logic                    100 ns high
   ============== ====================================== =======================================

Each reset asserts asynchronously. In core_clk and comp_clk each is released
through a synchronizer in the domain that it resets. spi_sclk runs only in
frames and jtag_tck may be stopped, so spi_cs_n and rst_n release the SPI
logic directly, and jtag_trst_n releases the TAP directly. The host must
therefore hold jtag_tms high while jtag_trst_n rises, as the boundary-scan
standard requires, so that the TAP stays in Test-Logic-Reset whichever edge
of jtag_tck comes first. It leaves reset in Test-Logic-Reset with IDCODE
selected. A reset on either side of a queue is forwarded to the other side,
so both pointer sets are cleared together and both ends of the stream
return to a record boundary. The interface (section 1.1) gives the level of
comp_ready and code_valid while the logic behind them is in reset.

When the core side of the SPI or TAP handshake leaves reset, it waits until
the other side's toggle has passed its whole synchronizer (four core_clk
cycles), loads its copy of the toggle from the synchronized value without
acting on it, and only then takes requests.

With test_mode high every reset net but the TAP's is driven from rst_n
alone, and the datapath reset, spi_cs_n and the reset synchronizers are
bypassed. The TAP has no scan flip-flops and keeps jtag_trst_n in every
mode.

8 Test access
=============

8.1 Scan
--------

Every functional flip-flop except the TAP's is a scan flip-flop, on one of
14 chains. Chains 0 to 11 are clocked by core_clk, chain 12 by comp_clk and
chain 13 by spi_sclk, so no chain changes clock. The interface (section 1)
gives the pins of each chain. Every clock gate's test enable follows
scan_en, those that synthesis infers too, so that shift mode holds every
gate open. Synthesis ties an inferred gate's test enable low, and the scan
swap joins it to scan_en. The chains are stitched by location after the
first global placement, and no chain ends on a synchronizer's first stage.

Each scan input reaches the head of its chain through an AND gate with
test_mode, placed beside the pad. In functional mode comp_data[0] to [11]
are captured by comp_clk registers and bounded at 3.5 ns after their 4.5 ns
input delay, while the chain heads of core_clk take their clock about
2.7 ns after the pad. A direct scan path would need that much hold delay in
shift mode on the same wire, which the functional budget cannot take. With
the gate, the scan path is constant in functional and BIST modes and can
take the hold delay it needs.

8.2 TAP and memory BIST
-----------------------

The TAP has a 4-bit instruction register, and Capture-IR loads 0b0001.

.. table:: TAP instructions

   ======== ============= ============================================
   Code     Instruction   Data register
   ======== ============= ============================================
   0b0001   IDCODE        32 bits, 0x0A32B001
   0b1000   MBIST_CTRL    11 bits, one select bit a SRAM
   0b1001   MBIST_STATUS  18 bits: busy, done, 16 fail bits
   0b1111   BYPASS        1 bit
   ======== ============= ============================================

Other codes select BYPASS. Memory BIST covers all eleven SRAMs through
their sixteen ports. Update-DR of MBIST_CTRL with any select bit set starts
a March C- test of the selected SRAMs. The select bits of MBIST_CTRL are
listed below.

.. table:: MBIST_CTRL select bits

   ======== ==================== ==================================
   Bit      SRAM                 Ports tested
   ======== ==================== ==================================
   0 to 5   u_bank0 to u_bank5   the one port of each bank
   6        u_ctx0               A, then B
   7        u_ctx1               A, then B
   8        u_ctx2               A, then B
   9        u_inq                A (comp_clk), then B (core_clk)
   10       u_outq               B (comp_clk), then A (core_clk)
   ======== ==================== ==================================

MBIST_STATUS holds bit 0 busy, bit 1 done and one fail bit a port in bits
[17:2], as below.

.. table:: MBIST_STATUS bits

   ======== ==================================
   Bit      Contents
   ======== ==================================
   0        busy
   1        done
   2 to 7   fail, u_bank0 to u_bank5
   8, 9     fail, u_ctx0 A, u_ctx0 B
   10, 11   fail, u_ctx1 A, u_ctx1 B
   12, 13   fail, u_ctx2 A, u_ctx2 B
   14, 15   fail, u_inq A, u_inq B
   16, 17   fail, u_outq A, u_outq B
   ======== ==================================

The ports are numbered 0 to 15 in the order of the table, and port k has
fail bit k + 2. The fail bits are valid when done is set, and those of
ports outside the selection read 0.

Each port is tested at its own clock: the core-side controller tests the
banks, both ports of each context memory, u_inq B and u_outq A on core_clk,
and a second controller tests u_inq A and u_outq B on comp_clk. A test runs
in three steps: the banks with port A of the context memories, then the two
comp_clk ports while the queues' core_clk ports are held idle, then port B
of the context memories with the queues' core_clk ports. The two ports of
an SRAM are never tested at once. A test that selects a queue ends only if
comp_clk runs. BIST entry sets STATUS.BIST_LOCK (section 5).

The host must test the SRAMs in the groups below, one after the other, or
in parts of them, so that the power of a test stays below the peak load
of section 10.3. Together the groups cover every SRAM.

.. table:: BIST groups

   ===== =========== ==================================
   Group MBIST_CTRL  SRAMs
   ===== =========== ==================================
   0     0x007       u_bank0, u_bank1, u_bank2
   1     0x038       u_bank3, u_bank4, u_bank5
   2     0x1C0       u_ctx0, u_ctx1, u_ctx2
   3     0x600       u_inq, u_outq
   ===== =========== ==================================

9 Floorplan
===========

The die is square. Its outline is fixed when the netlist is frozen, so that
the standard cells, counted after the scan swap, and the eleven SRAMs fill
52% of the core. The six-lane netlist frozen for release 2.0 stays the
reference for the outline when synthesis changes. Section 12 derives the
core and die sizes.

9.1 SRAM strips and logic channels
----------------------------------

The SRAMs are placed in five horizontal strips, with the logic in the
channels between them. Every strip turns its pin edge towards the channel
that holds the logic it serves, and every SRAM output register is placed
beside the macro's pins. Strips 2 and 3 are split: their west bank stands
at the core's west edge and their east bank 40 um inside its east edge, so
that a crossing of 481 um stays open between them in the middle of the
die. The strips and channels are listed below from north to south, with
the main place of each unit as the placement of release 2.0 puts it.

.. table:: Strips and channels, north to south

   ========= ============================= ====================================== ===============================
   Row       SRAMs                         Middle crossing or west part           East part
   ========= ============================= ====================================== ===============================
   Strip 1   u_bank0, u_bank1, R0 (pins    none                                   input port, under the north
             down), from the west edge                                            pads
   Channel A                               candidate buffers, bank read registers u_inq (MX), input port, comp_clk
                                           of lanes 0 to 3                        BIST controller
   Strip 2   u_bank2 west, u_bank3 east,   reference window, lane control and     code_data wires
             MX (pins up)                  scores
   Strip 3   u_bank4 west, u_bank5 east,   lane control and scores, reference     code_data wires
             R0 (pins down)                window
   Channel B                               lanes 4 and 5, size tables, parser,    u_outq (MX), output port
                                           reduction, coder, clock root
   Strip 4   u_ctx0, u_ctx1, R0 (pins      none                                   emitter, coder
             down), from the west edge
   Channel C                               context logic along the pins           coder and MQ coder, SPI,
                                                                                  registers, TAP, core_clk MBIST
                                                                                  controller
   Strip 5   u_ctx2, MX (pins up)          none                                   coder
   ========= ============================= ====================================== ===============================

Banks 0 to 3 face channel A, banks 4 and 5 face channel B, and the three
context memories face channel C. Strips 2 and 3 stand back to back, 12.8 um
apart after the strips are snapped to the rows, and the space between them
holds no rows. Every wire between channels A and B must therefore cross
both strips, 411.5 um with their keep-outs. The SRAMs block Metal1 to
Metal4, and Metal5 over them carries the supply straps, so a signal
crosses a strip only beside its SRAMs. Strips 2 and 3 have three such
crossings:

- the middle, from the east edge of banks 2 and 4 at 1,120.00 um to the
  west edge of banks 3 and 5 at 1,601.28 um
- the east edge, from banks 3 and 5 at 2,385.76 um to the I/O cells at
  2,441.0 um
- the west margin, from the I/O cells at 320.0 um to the core edge at
  335.52 um

The middle crossing follows the data flow. The candidate rows of channel A
fan out to all six lanes, the six 64-bit read buses of the banks converge
on the reference window through the 6:1 multiplexer of the reduction, and
the coder reads that window from channel B and channel C. Bank 5 faces channel B beside
lane 5, as bank 4 does beside lane 4, so its read bus runs up the east
side of the middle crossing into the reference window, which the placer
puts in the crossing itself between the read registers of channel A and
those of channel B. The lanes' control and scores stand there too, so most
of the lane wires end inside the crossing instead of passing it. The east
edge crossing carries the code_data wires between the output port in
channel B and the pads of code_data[8] to [15] beside strip 2, channel A
and strip 1. Section 12.11 counts the tracks of each crossing against the
wires of the global route.

Two floorplans with bank 5 east of bank 4 in one piece of strip 3 were
routed before this one (run floorplan-six-lanes, runs/floorplan.rst,
section 8). With the five-lane strips the global route was 3,440 tracks
over the adjusted capacity on 1,623 gcell edges, most of them in the
20.5 um gap between the banks and the 15.5 um west margin, which were then
the only crossings near the lanes. A 60 um west channel and a 30 um gap
still left 2,354 tracks over. The split strips with u_outq 40 um inside
the east edge leave 52 tracks over on 48 gcell edges, none over the free
tracks, and only 219 nets still have pins on both sides of the two strips.

The coder stands mostly in the east parts of channel C and strip 4, beside
the context memories, and spreads into channel B towards the reference
window. The parser writes
every bank and every size table, so it stands in channel B below the
middle crossing. An earlier plan put the coder in channel C, the parser
beside u_inq, the emitter east of bank 4 and each size table beside its
bank. Placement guides that held the units there gave from 1.4% (emitter)
to 29% (coder) more wire, and all four together 55% more wire and a worst
placed path 0.85 ns slower (run placement-guides, runs/placement_guides.rst),
so the placer's own choice is kept.

The output port stands along the whole east edge, from strip 5 to strip 1,
because each code_data register is placed beside its pad. code_valid and
code_ready stand mid-edge beside channel B. The comp_clk BIST controller
stands between u_inq and u_outq, which hold the two ports that it tests.

Some units spill beyond their main place. Lane cells of lanes 0 to 3 stand
in channel A beside their banks, the coder spreads from channel C into the
east parts of strips 4 and 5 and into channel B, and the emitter into
channel C. make review-runs counts the cells of every unit by region on the
final layout.

Macros are placed with R0 or MX only and are never rotated, so that their
Metal4 supply pins stay vertical under the horizontal Metal5 straps of
section 10. Every macro has a keep-out of 10 um at its sides and 8 um at
its top and bottom. No strip holds more SRAM width than two banks
(1,568.96 um). The queues (420 um wide) stand at the east ends of channels
A and B with their pins up. To keep room for the wires under u_inq, it is
placed 120 um plus one row above the pin edge of strip 2. With less room
there, global routing overflowed under u_inq (commit 5014d84). u_outq stands
one row above the keep-out of strip 4 and 40 um inside the east edge, in
line with banks 3 and 5, so that the east edge crossing continues past it
down to strip 4.

9.2 Pads
--------

The chip has 72 pads: 52 signal pads, 12 core supply pads and 8 I/O supply
pads. They are placed by edge as below and spread evenly along each edge
between the corner cells.

.. table:: Pads by edge

   ====== ======= =========== ========== =====
   Edge   Signals Core supply I/O supply Total
   ====== ======= =========== ========== =====
   North  19      2           2          23
   East   19      2           2          23
   South  14      4           2          20
   West   0       4           2          6
   ====== ======= =========== ========== =====

core_clk is the westmost pad of the south edge, next to the southwest
corner, as in the previous part's pinout. comp_clk is the eastmost pad of
the north edge and code_clk the northmost pad of the east edge, so that the
forwarded clock only crosses the northeast corner. The valid and ready pads
of each port sit mid-edge, nearest on average to the data registers of
their port. Every bond pad is 70 um square and is placed outside its I/O
cell.

Signals are routed on Metal2 to Metal5, with Metal1 inside the cells.
TopMetal1 carries the supply grid and the core_clk trunk only, and
TopMetal2 the supply grid only.

9.3 Synchronizer stages
-----------------------

The core (u_core) has 17 two-stage synchronizers with 51 bits, listed below
with the clock that samples them.

.. table:: Synchronizers

   ================================ ======== ==== ==========================================
   Synchronizer                     Clock    Bits Carries
   ================================ ======== ==== ==========================================
   u_in_queue.u_sync_wr_gray        core_clk 9    input queue write pointer, Gray code
   u_in_queue.u_sync_rd_gray        comp_clk 9    input queue read pointer, Gray code
   u_out_queue.u_sync_wr_gray       comp_clk 9    output queue write pointer, Gray code
   u_out_queue.u_sync_rd_gray       core_clk 9    output queue read pointer, Gray code
   u_regs.u_sync_toggle             core_clk 1    SPI request toggle
   u_port_rx.u_sync_controls        comp_clk 2    port_en and bist_lock
   u_port_tx.u_sync_lock            comp_clk 1    bist_lock
   u_mbist.u_request_sync           core_clk 1    TAP request toggle
   u_mbist.u_comp_request_sync      comp_clk 1    port BIST request toggle
   u_mbist.u_done_sync              core_clk 1    port BIST done toggle
   u_tap.u_status_sync              jtag_tck 2    MBIST busy and done
   u_resets.u_sync_comp_seen        core_clk 1    datapath reset of the comp_clk side
   u_resets.u_sync_core             core_clk 1    release of rst_n
   u_resets.u_sync_comp             comp_clk 1    release of rst_n
   u_resets.u_sync_core_jtag        core_clk 1    release of jtag_trst_n
   u_resets.u_sync_core_dp          core_clk 1    release of the datapath reset
   u_resets.u_sync_comp_dp          comp_clk 1    release of the datapath reset
   ================================ ======== ==== ==========================================

The stages of each bit are placed together, with at most 20 um from one
stage's Q pin to the next stage's D pin, and the Q pin drives the D pin
with no cell between them. A first stage then drives a short wire, which
leaves it the most settling time before the next stage samples it. The
kit's scan flip-flops are 16.8 um wide or more, with D near the west edge
and Q near the east edge, so two stages meet the rule side by side with the
later stage to the east, or one above the other, but not with the later
stage to the west.

The flow sets the stages after global placement. Each synchronizer becomes
one block on free rows, a bit to a row with its stages from west to east,
centred on the last stages, which keep the places that their loads gave
them. Buffers that timing-driven placement put between two stages are
removed. The stages are then FIRM, so the detailed placement of every later
step moves other cells around them and never moves them. The spare groups
and the scan chains are placed after them. make check-floorplan fails when
a synchronizer of the table is missing, has another number of bits, or has
a stage that is over 20 um from the next or does not drive it directly.

10 Power grid and supply
========================

10.1 Grid
---------

The core grid is a ring and a mesh on the two top metals, with rails in the
standard-cell rows and straps over the SRAMs. Its layers are listed below.

.. table:: Grid layers

   ========= ========== ================================== ======= ========
   Layer     Direction  Use                                Width   Pitch
   ========= ========== ================================== ======= ========
   TopMetal2 horizontal ring (north and south sides), mesh 5 um    50 um
   TopMetal1 vertical   ring (east and west sides), mesh   5 um    50 um
   Metal5    horizontal straps over every SRAM             6 um    24 um
   Metal1    horizontal rails in the cell rows             0.44 um a row
   ========= ========== ================================== ======= ========

The pitch is that of each net. In the mesh the VDD and VSS straps
alternate, 25 um apart, with the first VDD strap 25 um inside the core. Over
the SRAMs the two straps of a pair lie 6 um apart. The Metal1 rails
alternate between VDD and VSS from row to row. The ring is 5 um wide a net
with 2 um between the nets and 1.5 um from the core, so it lies in the
15 um margin around the core. Each Metal5 strap crosses the vertical Metal4
supply pins of its SRAM and joins them through Via4 arrays, and joins the
TopMetal1 mesh above through TopVia1 arrays. The strap pitch of 24 um is
under the 38.8 um height of the VDD! pin band at the pin edge of an SRAM, so
that band gets at least one VDD strap in either orientation. VDD! and
VDDARRAY! connect to VDD and VSS! to VSS.

Via1 to Via4 have 20 ohm a cut, so the stack from a Metal1 rail to
TopMetal1 is an array on every cut layer, with as many cuts as the rail
width allows (about ten under a 5 um strap). TopMetal1 and TopMetal2 meet
through TopVia2 arrays.

10.2 Supply pads
----------------

The core supply enters through six VDD and six VSS pads, kept from the
previous part's pinout. Each supply pad has its core supply pins on its
core side, 65 um wide on TopMetal2 and 80 um on TopMetal1, and these are
joined to the ring across the core margin. The pads are listed below with
their slot on the edge (counted west to east on the north and south edges,
south to north on the east and west edges) and the centre of the slot on
the 2,761 um die of section 12.2.

.. table:: Core supply pads

   ================ ====== ======== ======== ===============================
   Pad              Edge   Slot     Centre   Beside
   ================ ====== ======== ======== ===============================
   u_pad_vdd_north  north  12 of 23 1,381 um u_bank1
   u_pad_vss_north  north  13 of 23 1,473 um u_bank1
   u_pad_vdd_east   east   12 of 23 1,381 um top of channel B
   u_pad_vss_east   east   13 of 23 1,473 um strip 3, east edge crossing
   u_pad_vdd_south0 south  5 of 20  797 um   u_ctx2
   u_pad_vss_south0 south  6 of 20  903 um   u_ctx2
   u_pad_vdd_south1 south  15 of 20 1,857 um strip 5, east part
   u_pad_vss_south1 south  16 of 20 1,963 um strip 5, east part
   u_pad_vdd_west0  west   1 of 6   497 um   u_ctx2
   u_pad_vss_west0  west   2 of 6   850 um   strip 4
   u_pad_vdd_west1  west   5 of 6   1,911 um channel A
   u_pad_vss_west1  west   6 of 6   2,264 um strip 1
   ================ ====== ======== ======== ===============================

The I/O supply pads (one IOVDD and one IOVSS an edge) feed the supply rails
of the pad ring, which the I/O cells join by abutment.

10.3 Peak load
--------------

The peak load is continuous refinement coding with all six lanes searching
and both ports streaming, so each of the six banks is read in nearly every
cycle. At five lanes the peak window drew 90.86 mW, 40.32 mW of it in the
ten SRAMs (run signoff-9, runs/signoff-9.rst section 3). The BIST group of
banks 0 to 2 drew about 8.2 mW a bank (run signoff-7, runs/power.rst
section 3), so the sixth bank adds about 8 mW of SRAM power, and its lane
about 3 mW of logic and clock power (1,764 more logic cells against 28,422).
The six-lane peak is therefore estimated at about 100 mW. The grid and the
strap widths of section 12 were derived at 90 mW, and their drop and
current scale with the power. The sign-off power, drop and
electromigration figures of the six-lane layout replace these estimates
(runs/signoff-10.rst).

In a sustained refinement stream the lanes search for only about 530 of
every 3,200 cycles, so the average of the whole run is far below the peak.
The testbench therefore marks windows of about 460 core cycles in which
all six lanes search, the coder codes refinement pixels of the previous
component and both ports stream, the input port held by the full queue
after it has taken the next component. Since release 3.2 a lane leaves
its bank unread for the rest of a symbol that can no longer win (section
16.3), so the load of such a window depends on the data.

The peak load is therefore the window in which no symbol is skipped. The
workload run ends with a full-read phase (case full_read), whose 192
symbols are all within two rows of each component's height and share
their top 26 rows with every component. No partial score can pass the
bound before the last pairs, so every lane reads all 16 pairs of every
candidate, and every match is a refinement. The phase's search burst is
printed as the FIGURE lines full_read_peak_start_ns and
full_read_peak_end_ns, in which every bank is read in 99.4 to 100% of the
cycles, and sign-off's power, IR drop and electromigration are taken over
it alone. The testbench's bank-read check shows that no pair of the phase
is skipped (section 16.3).

Release 3.2's peak window of the workload stream (peak_start_ns to
peak_end_ns), in which the lanes read about 60% of the cycles, stays as the
typical window. The typical window, the exact stream, the decode stream
and each BIST group of section 8.2 must draw less power than the peak
load, each with its own SRAM clock energy (section 16.5), which make
power-runs shows.

Static IR drop must stay within 1.6% of 1.2 V on each of VDD and VSS at the
power of the peak load. Electromigration is judged at 1.25 times the
current of the peak load against the bar of section 12.6. Section 12
derives both figures.

11 Clock structure
==================

11.1 Core clock
---------------

core_clk enters at the southwest corner. Its pad drives a trunk of three
sg13g2_buf_16 buffers: one in channel C straight north of the pad, one at
the west end of channel B, and the root in the middle of channel B, from
which the tree is built. The trunk runs north over u_ctx2 and strip 4, then
east along channel B, and its nets are routed on Metal5 and TopMetal1 only.
Its buffers stand in the channels, since the SRAMs leave no room for cells.
The trunk ends at the first buffers that branch.

Below the root the tree is built on Metal2 to Metal5 and branches to the
three channels, the east parts of the strips and the middle crossing of
strips 2 and 3, which reaches banks 3 to 5 and lanes 4 and 5. Its nets are cut into
lengths of at most 400 um by repeaters, which are sg13g2_buf_16 in the
trees below the taps and sg13g2_buf_8 or sg13g2_buf_16 below the gates. A
leaf drives at most 8 sinks within 100 um, and is the smallest of
sg13g2_buf_2, _4 and _8 that keeps the slow-corner slew at its sinks
within 150 ps. The trees below nested gates are built inner ones first, so
that each outer tree is balanced against the gates below it. Its sinks are every
core_clk flip-flop and the 14 SRAM clock pins on core_clk (the six banks,
both ports of the three context memories, port B of u_inq and port A of
u_outq). Each SRAM's BIST clock pin is tied to the clock pin of the same
port, behind the same gate.

The insertion delay from the pad to every register and SRAM clock pin must
be at most 3.5 ns, and the skew at most 0.7 ns, with the SRAM clock pins
counted. The slow-corner delay is budgeted as below for a register behind
an RTL gate and an inferred gate nested below it. The trunk is charged at
0.5 ns a mm over its 1.91 mm (section 12.8).

.. table:: core_clk insertion delay budget, slow corner

   =============================== =======
   Part                            Budget
   =============================== =======
   input pad, pad to core pin      0.4 ns
   trunk to the root               1.0 ns
   root to the clock gates         1.0 ns
   clock gate                      0.4 ns
   nested inferred gate            0.3 ns
   gate to the sinks               0.4 ns
   total                           3.5 ns
   =============================== =======

The project's clock check measures the insertion delay and skew of every
register and SRAM clock pin on the routed layout at each corner
(runs/signoff-10.rst).

11.2 Other clocks
-----------------

The other clocks have small trees of their own, listed below.

.. table:: Other clock trees

   ========= ============================= ==========================================
   Clock     Pad                           Sinks
   ========= ============================= ==========================================
   comp_clk  north edge, eastmost          input port, u_inq A, u_outq B, output
                                           port, comp_clk BIST controller, chain 12
   code_clk  east edge, northmost, output  none, driven by the comp_clk pad
   spi_sclk  south edge                    SPI frame logic, scan chain 13
   jtag_tck  south edge                    TAP controller and registers
   ========= ============================= ==========================================

The comp_clk tree hangs on an sg13g2_buf_8 beside the pad, 10 um inside the
core, and branches down the east parts of strips 1 to 5 and the channels
between them, since the output registers stand beside their pads along the
whole east edge (section 9.1). The port budgets are taken against comp_clk
and code_clk at the pins, so the tree is kept short to the input and output
registers.

code_clk is comp_clk forwarded. The core-side output of the comp_clk pad
drives the code_clk output pad directly, with no sink and no buffer from
the tree on the way. The output registers of code_data launch on the
comp_clk tree, and code_data and code_clk leave through the same kind of
output pad, so the two pad delays cancel in the output budget.

In shift mode core_clk, comp_clk and spi_sclk run from their own pads
through the same trees.

11.3 Clock gates
----------------

Every clock gate of the RTL is an sg13g2_slgcp_1 behind jb2_clock_gate.
Each lane, each entry of a lane's size table, each candidate buffer, the
coder, each BIST controller and each SRAM port's clock pin has its own gate,
so the chip has 16 SRAM gates, 14 of them on core_clk. A gate is placed at
the head of its branch, beside its sinks, and an SRAM gate beside the
macro's clock pin. A gate takes its clock one tree level ahead of its
sinks, which shortens the cycle for its enable path by that level's delay.

Synthesis also turns register enables into clock gates of the same cell,
latch-based with the test enable on SCE. An enable gets gates only where it
holds at least 4 registers, the minimum bank width. The table below gives,
for each minimum width, the registers gated and the peak-window power after
gating as estimated from the release 1.0 sign-off run signoff-7
(runs/power.rst, section 5.5), beside the gates and gated registers of a
synthesis at that width (run clock-gating, runs/clock_gating.rst).

.. table:: Clock gating by minimum bank width

   ===== ========== ================ =============== ===============
   Width Registers  Peak after       Inferred gates  Gated registers
         (estimate) gating, mW       (synthesis)     (synthesis)
   ===== ========== ================ =============== ===============
   2     3,194      91.93            580             2,979
   4     2,980      92.96            572             2,958
   8     2,520      95.64            384             2,681
   16    1,653      100.90           284             2,052
   ===== ========== ================ =============== ===============

The table was taken on the five-lane netlist of release 1.1. At width 4
the six-lane netlist has 587 inferred gates over 3,030 registers (run
synth-lanes-gated, runs/synthesis.rst, section 8). Width 8 stays above the
95 mW target of release 1.1. Width 4 met it at five lanes with about 2 mW
to spare, and width 2 adds 90 banks of two or three registers for about
1 mW more. The six-lane chip has no power target beyond the limits of
section 10.3. Each gate adds its latch to its bank's clock path,
which the tree must balance, so width 4 is the minimum. Synthesis splits a
bank into gates of at most 7 registers, within the kit's fan-out limit of 8,
so a bank can take several gates.

An enable keeps its multiplexer where its registers are named by a timing
exception, or where an input reaches their clear pin untimed. The synthesis
script therefore restates the crossing bounds between clocks and times the
pad resets and test_mode to core_clk. Sign-off and the layout read the
constraints as written.

12 Main sizes and margins
=========================

12.1 Core
---------

The macro areas below are the sizes in the kit's LEF views of the SRAMs.

.. table:: Macro areas at six lanes

   ================================ ====== ================= ============
   Macro                            Count  Size (um)         Area (um2)
   ================================ ====== ================= ============
   RM_IHPSG13_1P_512x64_c2_bm_bist  6      784.48 x 191.34   900,614
   RM_IHPSG13_2P_512x32_c2_bm_bist  3      685.49 x 219.77   451,950
   RM_IHPSG13_2P_256x16_c2_bm_bist  2      419.95 x 136.97   115,041
   total                            11                       1,467,606
   ================================ ====== ================= ============

The core is sized from the standard-cell area of the synthesized netlist,
with every flip-flop outside the TAP counted at its scan twin's area, and
rounded up to whole rows (3.78 um) and sites (0.48 um). The six-lane netlist
frozen at commit fce17c3 fixes it: its areas stand in flow/settings.tcl,
and the floorplan and the utilization check derive the frozen core from
them. A later netlist may be smaller, and the floorplan stops when it would
need more than one row beyond the frozen core, with the sites that a square
core of that height has. The core follows as below.

.. table:: Core side at 52% utilization, six lanes

   ================================ ======================
   Quantity                         Value
   ================================ ======================
   standard cells                   669,910.95 um2
   scan growth                      126,935.42 um2
   SRAMs                            1,467,605.93 um2
   total                            2,264,452.30 um2
   core area at 52%                 4,354,716 um2
   side                             2,086.8 um
   rows, 3.78 um                    553, 2,090.34 um
   sites, 0.48 um                   4,355, 2,090.40 um
   core, 553 rows by 4,355 sites    2,090.40 x 2,090.34 um
   ================================ ======================

The frozen areas fill 51.82% of the rounded core. The core height not taken
by the three bank strips, the two context strips and the 16 um that the
floorplan keeps between strips 2 and 3 is 1,060.8 um. The floorplan gives
35% of it to channel B and 25% to channel C and leaves the rest to channel
A. After the strips are snapped to the rows, channel A is 428.58 um,
channel B 369.91 um and channel C 264.07 um high. u_inq then stands
122.4 um above the pins of strip 2 and 169.2 um below strip 1. These
heights follow from the floorplan's rules on the frozen core.

12.2 Die
--------

Each side of the die adds the allowances below to the core.

.. table:: Pad ring allowance per side

   ================================ ==========================================
   Allowance                        Width
   ================================ ==========================================
   core ring and margin             15 um
   I/O cell (sg13g2_ioSite height)  180 um
   bond pad                         70 um
   seal ring                        70 um
   total                            335 um
   ================================ ==========================================

The core of 2,090.40 um gives a die of 2,090.40 + 2 x 335 = 2,760.40 um,
rounded up to 2,761 um on a side. The die area is 2,761 x 2,761 um,
7,623,121 um2.

12.3 Pads per edge
------------------

The pad row of an edge runs between the 180 um corner cells, so it is the
die side less 2 x (180 + 70 + 70) um, 2,121 um. A pad is 80 um wide, so a
row holds 26 pads. The table below compares each edge with that room.

.. table:: Pads per edge on the 2,761 um die

   ====== ===== =========== ============ ===================
   Edge   Pads  Pad width   Slot pitch   Between bond pads
   ====== ===== =========== ============ ===================
   North  23    1,840 um    92.22 um     22.22 um
   East   23    1,840 um    92.22 um     22.22 um
   South  20    1,600 um    106.05 um    36.05 um
   West   6     480 um      353.50 um    283.50 um
   ====== ===== =========== ============ ===================

12.4 IR drop
------------

The limit is 2% of 1.2 V, 24 mV, on each net at 1.25 times the peak-load
power. Static drop scales with current, so the limit at the peak-load power
itself is 24 / 1.25 = 19.2 mV, or 1.6%. The chip is one sign-off level, so
the whole budget belongs to it. The sign-off IR check feeds each net at the
supply pins of its pads, leaves out the pads' own current and takes the
power of the peak load of section 10.3.

Two estimates stand until the sign-off figure replaces them. A resistor
model of the ring and mesh of section 10.1 alone, with TopVia2 arrays of
four cuts at the crossings and fed at the six VDD pads of section 10.2,
takes 90 mW, with 10.7 mW spread over each bank and the rest spread evenly
over the rest of the core. It gives 3.4 mV at the peak load and 4.3 mV at
1.25 times it. It leaves out the rails, the via stacks and the local load of
a clock gate. The router's own static analysis, which includes them, gave a
worst drop of 1.46% at 90 mW on the six-lane placement with the 50 um mesh
(run place-6-lanes, runs/floorplan.rst). Its worst points were clock gates
that drove their registers without a tree, so the figure is expected to fall
once the tree is built, but it leaves little margin to the 1.6% limit.
Scaled to the six-lane estimate of about 100 mW it would reach about 1.62%.
Sign-off's own drop at five lanes, with the tree built, was 0.354% at
90.86 mW (run signoff-9), so the grid is kept and the six-lane sign-off
figure decides.

12.5 Supply current
-------------------

At 1.2 V the peak load draws 75 mA on each net, and 1.25 times that is
93.75 mA. Split evenly over the six VDD pads this is 15.6 mA a pad. The
resistor model of section 12.4 puts more into the pads nearest the banks:
23.7 mA into u_pad_vdd_north and 21.6 mA into u_pad_vdd_west1, about 1.5
times the even share, and 8.8 mA into u_pad_vdd_west0. A bank draws about
11.1 mA at 1.25 times its share of the peak.

12.6 Electromigration bar
-------------------------

Every supply segment and via must carry less than 60% of the DC limit in
the technology LEF at 1.25 times the peak-load current. The limits are
taken as those for a 125 C junction and ten years of continuous duty. The
LEF gives a routing layer's limit in mA per micron of width, and its
cut-layer values are read as a current a cut, which is how the open kits'
technology LEFs label such values. The bar on each layer follows below.

.. table:: DC current limits and the 60% bar

   ================== ========== ========== ==========
   Layer              LEF limit  Bar (60%)  Unit
   ================== ========== ========== ==========
   Metal1             1          0.6        mA/um
   Metal2 to Metal5   2          1.2        mA/um
   TopMetal1          15         9.0        mA/um
   TopMetal2          16         9.6        mA/um
   Via1 to Via4       0.4        0.24       mA a cut
   TopVia1            1.4        0.84       mA a cut
   TopVia2            10         6.0        mA a cut
   ================== ========== ========== ==========

The project's electromigration check reads the segment and via currents of
the sign-off IR run, scales them by 1.25 and holds each one to this bar.

12.7 Strap widths
-----------------

A pad feed is sized for twice the even share, 31.3 mA, which covers the
1.5 times of section 12.5. The feed from a pad to the ring must then be at
least 3.3 um wide on TopMetal2 or 3.5 um on TopMetal1, or 26 um if it ran on
Metal2 to Metal5 alone. The ring next to a pad carries at most the pad's
current. The widths that the bar requires in the grid are below, beside the
drawn widths. The currents are those of the resistor model at 1.25 times
the peak load, and are estimates until the sign-off IR run.

.. table:: Grid widths under the bar

   ============================ ============ ========== ========
   Conductor                    Current      Needed     Drawn
   ============================ ============ ========== ========
   pad feed, TopMetal2          31.3 mA      3.3 um
   pad feed, TopMetal1          31.3 mA      3.5 um
   ring next to a pad           31.3 mA      3.5 um     5 um
   mesh strap, TopMetal2        6.8 mA       0.7 um     5 um
   mesh strap, TopMetal1        5.1 mA       0.6 um     5 um
   SRAM strap segment, Metal5   under 1 mA   0.8 um     6 um
   ============================ ============ ========== ========

A 5 um ring or mesh strap holds 45 mA on TopMetal1 and 48 mA on TopMetal2.
The largest mesh strap current in the resistor model is 6.8 mA
(1.4 mA/um), about a seventh of the bar, and the largest ring current is
13.1 mA. A bank's current spreads over its eight VDD straps, each fed by
TopMetal1 every 50 um, so a strap segment carries well under 1 mA against
the 7.2 mA that 6 um of Metal5 holds.

Through the vias the current is shared over many arrays. A 5 um strap over
a Metal1 rail holds about ten cuts a layer (2.4 mA), against a few
microamps a stack. A crossing of a Metal5 strap and a 2.81 um Metal4 pin of
an SRAM holds about 70 Via4 cuts (17 mA), and a bank has several hundred VDD
crossings for its 11.1 mA. A TopMetal1 strap over a Metal5 strap holds
about 35 TopVia1 cuts (29 mA). A TopMetal1 and TopMetal2 crossing holds 4
TopVia2 cuts (24 mA), against at most 1.9 mA in the resistor model.

12.8 Clock trunk current
------------------------

The trunk's average current is the charge that its load takes in each
cycle times the clock frequency (C x V x f). On the 2,761 um die the trunk
runs about 0.90 mm north from the pad's core pin to channel B and 1.01 mm
east to the root, about 1.91 mm in all. With 0.2 fF/um of wire, above the
0.145 fF/um of the flow's clock wire model, and the 0.016 pF input of each
of the three buffers, the whole trunk is about 0.43 pF, and each buffered
segment is less. At 1.32 V and 125 MHz this is 0.08 mA. Under the bar of
section 12.6 that needs 0.06 um of Metal2 to Metal5, 0.01 um of TopMetal1
and one cut on any layer, all far below the minimum widths (0.2 um and
1.64 um). The trunk's width is therefore set by its delay, not by the
current.

12.9 SRAM read path
-------------------

An SRAM read has the whole cycle to itself. The clock-to-output of the
banks and context memories is 6.48 to 6.62 ns at the slow corner, against
a period of 8.0 ns less 0.25 ns of setup uncertainty.

.. table:: SRAM read path, slow corner

   ================================== ================
   Item                               Time
   ================================== ================
   period                             8.000 ns
   setup uncertainty                  0.250 ns
   available                          7.750 ns
   SRAM clock to output               6.48 to 6.62 ns
   same with the 5% late derate       6.80 to 6.95 ns
   left for wire, setup and skew      0.80 to 0.95 ns
   ================================== ================

The 0.80 ns must cover the output wire, the setup of the output register
(up to 0.3 ns at the slew of a short wire) and any skew between the SRAM's
clock pin and its register. No logic fits, so every SRAM output goes
straight into a flip-flop beside the pins.

12.10 Context loop
------------------

The coder's context loop is fixed at three cycles a decision. The context
memories stand in strips 4 and 5 with their output registers beside their
pins in channel C. The coder and MQ coder stand mostly in the east part of
channel C and strip 4, with the rest in channel B, so the loop crosses
strip 4 in cycles 2 and 3 wherever the coder's part of it stands in
channel B. The work and wire of each cycle are
given below.

.. table:: Context loop

   ====== =========================================== ============= ============
   Cycle  Work                                        Wire          Limit
   ====== =========================================== ============= ============
   1      context word read from port A, registered   beside pins   SRAM read,
                                                                    12.9
   2      probability lookup, interval update,        1.00 to       about 5.2 ns
          decision, new state written through port B  3.80 mm       of logic
   3      renormalization, byte out or in, next       0.50 to       about 6.1 ns
          context formed from the decided pixel       1.90 mm       of logic
   ====== =========================================== ============= ============

Strip 4 is 236 um high with its keep-outs and channel C 264 um. In cycle 2
a state read from u_ctx2 crosses both to reach a coder cell in channel B
(500 um), and the new state returns across both to port B of every context
memory, at least 1.00 mm of vertical wire. In cycle 3 the next context
crosses them again to the port A address pins, 500 um to u_ctx2 and 236 um
to u_ctx0 and u_ctx1.
Strip 4 can be crossed only in the 20 um gap between u_ctx0 and u_ctx1
(1,021.0 to 1,041.1 um) or east of 1,737 um. Most of the coder stands in
the east part of channel C and strip 4, east of 1,737 um, so a state read
from the west end of u_ctx0 or u_ctx2, at about 336 um, runs 1.40 mm
along the pins to the coder and the new state 1.40 mm back. With a coder
cell in channel B both also cross the strip and channel (1.00 mm in all),
which gives the upper lengths above. The 5% late derate, the skew and the
setup of port B, the end of cycle 2, come out of the logic time as well.

Each cycle has the period less the uncertainty, the flip-flop's clock-to-
output and its setup, about 7.1 ns at the slow corner. The interval update
and the renormalization are split over cycles 2 and 3 to keep each within
it. The wire is charged at 0.5 ns a mm, the rate of the trunk budget in
section 11.1, which leaves the logic above for the worst lengths. The rate
and lengths are estimates until the loop's paths are reported by name.
Synthesis put the write-back 35 gates deep. make review-runs reports the
worst path of each part of the loop by name on the final layout
(runs/signoff-10.rst, section 6).

Neither crossing can take a register. A register on the new state would
drive the write in cycle 3, the cycle in which the next read of the same
word is driven, and that read would not see it (units and internal
interfaces, section 2). A register on the next context would add a cycle to
the loop. The write in cycle 2 therefore lands ahead of the next decision's
read, which is driven in cycle 3. A refined 32x32 instance needs 1,024
decisions, 3,072 cycles, which leaves 328 cycles of the 3,400-cycle bound
for its integer procedures and symbol ID.

12.11 Crossings of strips 2 and 3
---------------------------------

Strips 2 and 3 are crossed by every wire between channel A and the lower
channels (section 9.1). Their three crossings are counted below against the
global route of try 5 of run floorplan-six-lanes (runs/floorplan.rst,
section 8).

.. table:: Tracks of the crossings of strips 2 and 3

   ================== ==================== ====== ======== =============
   Crossing           Span (um)            Free   Adjusted Tracks over
                                           tracks tracks   adjusted
   ================== ==================== ====== ======== =============
   west margin        320.0 to 335.52      64     44       7
   middle             1,120.00 to 1,601.28 2,004  1,402    29
   east edge          2,385.76 to 2,441.0  230    160      5
   ================== ==================== ====== ======== =============

The free tracks are those of Metal2 and Metal4 at the 0.48 um pitch, and
the adjusted tracks are left after the global route's adjustments of 0.5 on
Metal2 and 0.1 on Metal4. The tracks over are summed over the 57 gcell rows
of the two strips, so every crossing stays within its free tracks in every
row. The whole die is 52 tracks over the adjusted capacity on 48 gcell
edges. Of the nets of the global route, 219 have pins both north and south
of the two strips, and the middle crossing alone has room for all of them
on its adjusted tracks in every row.

12.12 Hold buffers
------------------

Hold is repaired three times, and every repair times the func, shift and
mbist modes at the slow, typical and fast corners. After the clock tree and
at global route, repair mends only the ends whose estimated hold slack is
below 0 ns (hold_margin). The ECO rounds on the extracted routes mend the
ends below 0.03 ns (eco_hold_margin). That margin covers the difference
between the ECO's nominal extraction and sign-off's fast extraction, whose
worst hold slack has come within 0.01 ns of it.

The first two repairs work on estimated wires, so some of their buffers
serve no mode once the design is routed. The ECO stage therefore removes
them after its rounds have converged. A hold buffer is a cell that hold
repair has named holdN. It is kept only if its removal would leave some
path under the ECO's margin in some mode at some corner, or would leave a
net past a slew or load limit. The stage applies this rule as follows.

1. On the last round's extraction, the worst hold path through each buffer
   to each of its endpoints is found in each of the nine scenes.
2. The buffers are tried in order of their hold slack without them, the
   highest first. A buffer is removed when every path through it, less its
   own delay and that of every buffer already chosen on the path, keeps at
   least 0.03 ns in every scene. A buffer with no timed path, or with more
   than 20,000 endpoints in one scene, is kept.
3. The nets of the removed buffers are routed again and extracted. A
   removed buffer that was driving, or driven from, a net that now
   violates a slew or load limit is put back at its place with its own
   nets, and is kept from then on.
4. The ECO rounds run again. Their repair would put a hold buffer back at
   any end that is now under the margin, and their last round must change
   nothing.
5. The selection is made again on the new routes. At most two passes
   remove buffers, and a third selection that still finds some to remove
   reports them as left by the pass limit.

A mode without a scene at some corner, or a scene without a timed setup or
hold path, stops the stage. The stage writes reports/hold_trim.txt with
every buffer's verdict, the modes and corner that need a kept buffer, and
the worst setup and hold slack of each scene before and after.


13 Spare cells
==============

The base layers hold 33 groups of spare cells spread over the placement of
every unit, so that a logic fix can be made in the metal and via layers
alone. A spare is a kit cell with its inputs tied. The layout's spares
stage places the groups after global placement, as FIRM cells on whole
sites, and they keep their masters and places through the clock tree,
timing repair, routing and the ECO rounds. The spare cells are not part of
the logic cell count of section 1.

The base layers are every layer below Metal1: NWell, the well and
threshold implants, Activ, GatPoly, the source and drain implants, ThickGateOx
and Cont, with the cells' own shapes on them and the fill of Activ and
GatPoly. A metal-only change may alter Metal1 to Metal5, TopMetal1 and
TopMetal2, Via1 to Via4, TopVia1 and TopVia2 and their fill. Metal1 is
among them, since every spare pin is a Metal1 shape inside its cell.

13.1 Mix
--------

Each group holds the cells of the table below. The flip-flops are of the
three kinds that the netlist uses: sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2
of the scan chains and sg13g2_dfrbpq_1 of the TAP and the synchronizer
first stages.

.. table:: Cells of one spare group

   ===================== ====== ================================================
   Cell                  Count  Use
   ===================== ====== ================================================
   sg13g2_inv_1          2      inversion, polarity fixes, a buffer as a pair
   sg13g2_nand2_1        2      two-input gates
   sg13g2_nor2_1         2
   sg13g2_and2_1         2
   sg13g2_or2_1          1
   sg13g2_xor2_1         1
   sg13g2_xnor2_1        1
   sg13g2_nand2b_1       1      two-input gates with one inverted input
   sg13g2_nor2b_1        1
   sg13g2_nand3_1        1      three-input gate
   sg13g2_mux2_1         2      selects, enables of an ungated register
   sg13g2_a21oi_1        1      AND-OR terms
   sg13g2_a21o_1         1
   sg13g2_a22oi_1        1
   sg13g2_o21ai_1        1      OR-AND term
   sg13g2_buf_4          1      driver of a long new net
   sg13g2_dlygate4sd3_1  1      hold delay on a new short path
   sg13g2_sdfrbpq_1      1      register in a core_clk scan chain
   sg13g2_dfrbpq_1       1      in even groups, register off the chains
   sg13g2_sdfrbpq_2      1      in odd groups, register in a core_clk scan chain
   sg13g2_slgcp_1        1      in every other group, clock gate
   sg13g2_antennanp      2      diodes for the antenna rule on a new net
   sg13g2_tielo          7      ties of the inputs
   sg13g2_tiehi          1      tie of the resets
   ===================== ====== ================================================

A register that must reset to 1 is built from a spare flip-flop with an
inverter on its D input and one on its output. The kit's flip-flops have no
set pin.

13.2 Number
-----------

A metal fix on a block of this kind is most often one of a few shapes: a
missing or wrong status or interrupt bit (one or two registers with a
write enable, a read-back term and a term into irq), a compare or counter
limit that is wrong (an 8-bit magnitude compare takes 15 gates), a missing
or inverted enable or select (one to three gates), or an extra transition
of a state machine (two to five gates and at times a register). The report
of a decoded symbol ID at or above SYMBOLS, planned as the first metal fix,
is of the first two shapes: a compare of 16 gates and a register beside the
coder, and 15 gates and two registers beside the registers unit. Its
compare takes seven XOR-type gates and seven multiplexers, which four of
the coder's six groups hold. Release 2.2 built it with 17 gates beside the
coder, the last a multiplexer that holds the new register while the
coder's clock gate is closed, and 17 beside the registers unit, one of
them a buffer that keeps a tapped net within the fan-out limit, with three
spare diodes on its longest net (runs/eco.rst). One group holds one fix of the register shape
with 22 gates and two flip-flops, and every other group a clock gate.

The 33 groups hold 726 gates, 66 flip-flops and 17 clock gates, 809 cells
or 2.68% of the 30,186 logic cells, inside the usual range of one to three
percent. Their 66 diodes and 264 tie cells come on top.

13.3 Placement
--------------

Only the registers keep their unit's name after synthesis, so a unit's
registers mark its placement region. The spares stage splits them into as
many parts as the unit has groups, each cut across the longer side of the
part at the share of groups on either side, and places a group at the
register nearest the centre of each part. A group takes free whole sites
in adjacent rows of at most 48 um, about 80% of its window, and keeps
clear of the other groups and of the middle crossing of strips 2 and 3
(section 14.3). The detailed placement then moves the placed
logic off the groups. Every cell of a group must stand within 150 um of
its centre register. The units that a fix is most likely to reach have
more groups, as the table below gives.

.. table:: Spare groups by unit

   ========================== ====== ==========================================
   Unit                       Groups Reason
   ========================== ====== ==========================================
   Parser                     3      record decoding, the most likely to change
   Coder and MQ coder         6      integer procedures, decode outcomes
   Registers, resets          3      status, interrupt and control bits
   Emitter                    3      record and byte formats
   Queues and ports           3      handshakes of both ports, one a port side
   Match lanes                6      one for each lane
   Candidate buffers          3      spread over channel A west
   Context logic              2
   Reference window           1
   Reduction                  1
   SPI                        1
   TAP, BIST, collars         1
   ========================== ====== ==========================================

``make check-spares`` lists every group with its region of the strip table
(section 9.1) and fails when a spare is missing, moved, resized or not
FIRM, when a tie drives more than 8 pins, when an unused flip-flop is off
its clock, chain or scan enable, or when a group stands too far from its
register.

13.4 Ties and use in an ECO
---------------------------

Every logic input of a spare is tied to a tie-low cell of its group, which
drives at most 8 pins, the kit's fan-out limit. The reset of each spare
flip-flop is tied to the group's tie-high cell, and its D input is tied
low. The diodes are left unconnected. A spare clock gate has its scan
enable on scan_en and its clock and enable tied low.

Each spare flip-flop is clocked by core_clk through the clock tree, which
is built with it as a sink. The scan stitch of the layout, after global
placement, orders the sg13g2_sdfrbpq spares into the core_clk chains with
the other registers by place, and gives them the scan_en tree. The 17
sg13g2_dfrbpq_1 spares are off the chains.

An ECO that uses a spare flip-flop moves D from the tie to the new logic
and RESET_B to the reset net of the unit's registers, which a neighbouring
register of the same reset carries. Its clock and its place in the chain
stay, so the new register is scanned and its D cone is observed at
capture. A new register of the comp_clk, code_clk, spi_sclk or jtag_tck
domain, or the first stage of a new synchronizer, takes an sg13g2_dfrbpq_1
spare, whose clock pin is moved to a leaf net of that clock near the group.
It is then off the chains, so no shift path crosses clocks, and its move
changes that leaf's skew, which the ECO's run must time. A synchronizer
built so must be named in sign-off's crossing list. A spare clock gate
takes its clock from an ungated core_clk leaf net near it and its enable
from the new logic, and the flip-flops that it gates take their clock from
it. A gate used by an ECO has its inputs moved off the tie net, and tie
cells that are left with no load stay in place.

13.5 Cost
---------

The 33 groups cover 14,437 um2 of LEF outline with their ties and diodes,
0.33% of the core. The frozen outline is kept, and the netlist utilization
of section 12.1, which the floorplan and CI checks measure, does not change.
The routed utilization of the release run gives the spares a row of their
own. The leakage of the spare cells is small at every corner, and the 66
spare flip-flops load the core_clk tree with their clock pins, so they draw
clock power in every cycle. The power of the release run gives both by
group. The spares' tied inputs hold about 4,000 stuck-at faults that no
pattern can control or observe. They are classed as tied and left out of
any coverage figure, and each ECO needs new patterns and a new scan shift
run on its netlist.

14 Speed grade
==============

Release 3.0 is the 125 MHz grade of the chip: the function of release 2.2
with core_clk at 8.0 ns in func and mbist, on a new mask set. The limits of
sign-off do not change, and their core period of 8.474 ns is the longest
that the chip may be given. The period of 8.0 ns is set in design.json and
in the functional constraints, which the BIST constraints read as well, so
func and mbist are both timed at 8.0 ns. The testbench takes the period of
design.json and runs at 8.0 ns too.

14.1 Clocks
-----------

Only core_clk changes. Its uncertainties and the derates that model on-chip
variation stay as they were, as do every other clock and every port budget
of the interface.

.. table:: Clocks of the speed grade

   ============ =============== ============ =========== ===========================
   Clock        Modes           Period       Uncertainty Derates
   ============ =============== ============ =========== ===========================
   core_clk     func, mbist     8.0 ns       0.25 ns     5% early and late, cells
                                (was 8.474)  setup,      and nets
                                             0.05 ns
                                             hold
   comp_clk,    func, mbist     10.0 ns      same        same
   code_clk
   spi_sclk     func, mbist     50.0 ns      same        same
   jtag_tck     every mode      100.0 ns     same        same
   every other  shift           40.0 ns      same        same
   ============ =============== ============ =========== ===========================

14.2 Budgets by class of path
-----------------------------

Each class of setup path was timed on release 2.2's routed layout at 8.0 ns,
with its sign-off parasitics at the slow corner and no other change (run
classes-2.2-at-8.0, ``make path-classes`` with flow/path_classes.tcl). A
class is given by its endpoints, except the SRAM reads, which start at an
SRAM. Paths from an SRAM are left out of the other classes. A class whose
paths are launched and captured by core_clk closes down to the period less
its slack, since its delay, uncertainty and setup do not scale with the
period. The modes func and mbist gave the same worst paths. The table lists
the worst path of each class.

.. table:: Release 2.2's layout at 8.0 ns, slow corner, func

   ================================ ======== ========== =========================================================
   Class                            Slack    Closes     Worst path
                                    (ns)     down to
   ================================ ======== ========== =========================================================
   SRAM reads into their registers  +0.365   7.635 ns   bank 4 A_DOUT[62] to its read register
   SRAM address, data and enables   +0.770   7.230 ns   u_mq.bit_out to A_ADDR[5] of u_ctx2
   Decode context loop              +0.558   7.442 ns   u_ctx2 read register to u_mq.chigh[15]
   Match lane control               -0.090   8.090 ns   lane 4 probe_left to next_valid
   Clock-gate enables               -0.011   8.011 ns   lane 4 probe_left to a lane clock gate
   Reduction                        +0.450   7.550 ns   lane 4 probe_left to u_reduce.fetched_height_m1
   Reference window                 +1.322   6.678 ns   u_coder.page_decode_r to u_reference.step_pixel
   Coder and emitter                +0.272   7.728 ns   u_coder.issued_count to u_coder.mq_bit
   Parser and candidate buffers     +0.755   7.245 ns   u_emit.emit_state to a candidate read register
   Registers, interrupt, resets     +0.719   7.281 ns   u_mq.flush_phase to u_regs.rd_data
   Port clock logic and queues      +0.808   7.192 ns   BIST write to a collar of u_outq
   TAP and BIST control             +2.906   5.094 ns   u_mbist.selected to u_core_ctrl.active
   Reset recovery                   +2.876   5.124 ns   core reset synchronizer to a collar of u_ctx2
   Port paths, out                  +1.248   comp_clk   u_port_tx.head to code_data[14]
   Port paths, in                   +1.083   comp_clk   code_ready to u_port_tx.slot1_full
   ================================ ======== ========== =========================================================

The SRAM read access of the kit, 6.48 to 6.62 ns at the slow corner, is the
floor of the SRAM read class (section 12.9). The worst read at 8.0 ns,
bank 4 into its read register, leaves 0.365 ns, and no change below the RTL
moves the access itself.

14.3 Fixes where a class misses
-------------------------------

Two classes miss at 8.0 ns, the lane control (-0.090 ns) and the clock-gate
enables (-0.011 ns), both from lane 4's probe_left register. That path was
+0.909 ns at 8.474 ns in release 2.0 and fell to +0.384 ns in release 2.1,
when two spare groups of the match lanes were placed in the middle crossing
of strips 2 and 3, where the lanes' control logic and the reference window
stand (section 9.1, runs/signoff-11.rst). The fixes are taken in this order,
and a later one only where an earlier one leaves a class below zero:

1. Synthesis at 8.0 ns, which sizes and restructures every path for the
   shorter period. Its gate estimate is read before the layout. The
   outline, the SRAM places and the strips stay those of release 2.2, so
   the netlist must fit the frozen outline at the utilization target
   (section 12.1), which the floorplan checks. Growth beyond that would
   move every length of sections 12.10 and 12.11 and is not accepted
   without a new floorplan.
2. Placement. The spares stage keeps every group out of the middle
   crossing, the box between the bank SRAMs of lanes 2 and 4 on the west
   and lanes 3 and 5 on the east (flow/settings.tcl, spare_crossing_west
   and spare_crossing_east), and a group whose register lies in it is
   placed at the nearest free rows outside. The number and kinds of spares
   are those of section 13.
3. The timing repair of the layout, with the margins of release 2.2, after
   placement and after the clock tree, and the two-round ECO on the routed
   layout.
4. The clock tree. Neither failing path starts or ends at an SRAM, so the
   skew that could help them is a later clock at the capture register
   (next_valid, or the lane's clock gate). That time is taken from every
   path that the register launches and is added to its hold margin, and it
   gains nothing where probe_left stands behind the same gate. The lanes
   are also the sinks farthest from the clock pad, so the delay counts
   against the insertion limit of 3.5 ns and the skew limit of 0.7 ns. It
   is used only if a class still misses after steps 1 to 3, with the
   paths out of the delayed register, hold at the fast corner and the
   clock figures timed again.
5. The RTL, only for a class that steps 1 to 4 cannot close. A register
   stage may then be added only where the cycle counts of section 4 stay
   within 3,400 and 700 and the context loop keeps three cycles a
   decision, and the locked testbench must still pass.

Sections 12.9 and 12.10 give the SRAM read and context loop budgets at
8.0 ns. The context loop stays at three cycles a decision. An SRAM read
leaves 0.80 ns less the read register's setup for wire and for the skew
between the SRAM and its register, so no skew is spent there: the SRAM
read class, which holds every SRAM including the core-side read port of
the input queue, is its check. Hold is timed at every corner in every
mode, and scan shift at 40 ns, on the new layout, since synthesis, the
tree and the repair all change it.

14.4 What the faster clock changes elsewhere
--------------------------------------------

The cycle counts of the function do not change. Times counted in core
cycles become 5.6% shorter. The figures that follow are derived from the
period alone and are checked by the runs named in the release record.

.. table:: Figures that follow the core period

   ====================================== ================== ================== ==========================
   Figure                                 At 8.474 ns        At 8.0 ns          Checked by
   ====================================== ================== ================== ==========================
   32x32 refined symbol, 3,400 cycles     28.8 us            27.2 us            bench cycle counts
   32x32 exact symbol, 700 cycles         5.93 us            5.60 us            bench cycle counts
   rst_n low, 100 ns                      11.8 core cycles   12.5 core cycles   reset runs, bench
   datapath reset, 32 core cycles         271 ns             256 ns             bench
   two-stage synchronizer settling        2 cycles, 16.9 ns  2 cycles, 16.0 ns  crossing check
   SPI and TAP handshake, 4 core cycles   33.9 ns            32.0 ns            bench
   at-speed BIST                          core_clk in mbist  core_clk in mbist  BIST runs on the final
                                                                                netlist, mbist timing
   peak-window power                      101.49 mW          about 107.5 mW     power runs, limit 110 mW
   static IR drop at the peak window      0.464%             about 0.49%        sign-off, limit 1.6%
   supply EM, share of the derated limit  34.6%              about 36.7%        own EM check, limit 60%
   clock trunk EM                         21.5%              about 22.8%        own trunk check, limit 60%
   ====================================== ================== ================== ==========================

Dynamic power, and with it the supply current, IR drop and electromigration,
scales with the clock frequency, so the estimates at 8.0 ns are release
2.2's figures times 8.474/8.0. They are estimates, not bounds, since
synthesis at 8.0 ns, the repair and the hold buffers add cells. The
release's figures come from the power runs with the activity of the
testbench at 8.0 ns on the final netlist, and sign-off takes IR and EM
from that power as its limits require. The leakage is below 1 uW and does
not change. A synchronizer's first stage has the whole period, less its
clock-to-output and the second stage's setup, about 7.4 ns at the slow
corner, to resolve. That is 0.47 ns less than at 8.474 ns, far above the
resolution time of the kit's flip-flops, so every crossing of section 7
keeps its two stages. The crossings' maximum delay of 8.0 ns
(constraints/crossings.sdc) is one core period and does not change.

14.5 Operation at other core periods
------------------------------------

Every core_clk path that meets setup at 8.0 ns meets it at any longer
period, and hold, the port budgets and the other clocks do not depend on
the core period. The chip therefore runs at 118 MHz (8.474 ns) as before.
The integration notes allow any core period from 8.0 ns to 8.474 ns. A
host sees the same cycle counts at every period, with every time in ns
scaled by the period.

14.6 The next grade
-------------------

Release 3.0's sign-off timing gives the worst path of each class at 8.0 ns
(run classes-3.0, runs/path_classes.rst, with the parasitics of run
signoff-13-record). The table gives each class's slack, the period at
which it would stop closing with no change to its paths, and what a 7.5 ns
grade would need. No layout was made for it.

.. table:: Classes at 8.0 ns and at a 7.5 ns grade, slow corner

   ================================ ======== ========== ==========================================
   Class                            Slack    Closes     At 7.5 ns
                                    (ns)     down to
   ================================ ======== ========== ==========================================
   Match lane control               +0.295   7.705 ns   misses by 0.21 ns, lane 5 probe_left to
                                                        next_valid: sizing and placement
   Parser and candidate buffers     +0.342   7.658 ns   misses by 0.16 ns: sizing and placement
   Clock-gate enables               +0.363   7.637 ns   misses by 0.14 ns: the lanes' enables
   SRAM reads into their registers  +0.392   7.608 ns   misses by 0.11 ns, u_ctx1 port B: the floor
   Reduction                        +0.494   7.506 ns   misses by 0.01 ns
   Decode context loop              +0.605   7.395 ns   closes with 0.10 ns
   Reference window                 +0.654   7.346 ns   closes
   SRAM address, data and enables   +0.894   7.106 ns   closes, less any skew spent on reads
   Coder and emitter                +0.904   7.096 ns   closes
   Reset recovery                   +1.473   6.527 ns   closes
   Registers, interrupt, resets     +2.081   5.919 ns   closes
   TAP and BIST control             +2.101   5.899 ns   closes
   Port paths                       +0.847   comp_clk   unchanged, not on core_clk
   ================================ ======== ========== ==========================================

The SRAM read is the floor. Its access of up to 6.62 ns at the slow corner
(6.95 ns with the late derate), the setup uncertainty of 0.25 ns and a
read register's setup of about 0.3 ns add up to about 7.5 ns before any
wire, so no sizing, placement or skew can close a read at 7.5 ns. The
clock tree could clock the read registers later than their SRAM, but the
read class already holds every SRAM and the address class's 0.89 ns is
all that an earlier SRAM clock could take. A 7.5 ns grade therefore needs
an RTL change at the SRAM reads, such as a second cycle for each read,
which changes the lanes' one word a cycle and the context loop's three
cycles a decision and so the cycle counts of section 4. The lane control,
parser and clock-gate classes would need sizing and placement work of
0.1 to 0.2 ns each. At 7.75 ns every class would close on these paths as
they stand, the lane control with 0.045 ns, which is less than the spread
of 0.3 ns that small placement changes gave during release 3.0's closure.

15 End of coded data
====================

Release 3.1 lets an END record end a decoding region whose coded data has
no marker. On release 3.0 and earlier such data leaves the decoder waiting
for CODE records that never come, the END record waits behind it and only
a datapath reset or rst_n frees the chip (finding F2). A scanner's transfer
cut short or a driver that drops trailing bytes then hangs the page. The
change is made in metal on the spare cells of release 3.0 (section 15.4),
and a REVISION register lets the driver tell the releases apart.

15.1 Function
-------------

The parser passes an END record to the coder only once both bytes of its
last code word have gone to the decoder's byte register. An END record
that waits in the coder's job slot while the decoder still runs therefore
marks the end of the coded data. Once the decoder's byte register is also
empty, every byte has been taken into the code register, and the decoder
reads 1 bits from then on, exactly as past a marker (T.88 annex E). A last
byte of 0xFF has been taken by then, and its successor is read as a marker,
so data that ends in 0xFF completes too. The region then completes as any
other: SBNUMINSTANCES INSTANCE records, the closing IADS decision, the END
record and END_DONE.

Data that holds the encoder's whole flushed output, with only the marker
missing, decodes exactly as with the marker, since the marker too is read
as 1 bits. A CODE record carries whole words, so data of an odd length
ends in a pad byte, which the decoder takes as data. It must be 0xFF for
the decode to stay exact. In data cut earlier, every field decoded from
bits past the cut is unspecified within the bounds of interface section
3.5, and an ID at or above SYMBOLS among them sets ID_RANGE as usual. The
chip gives no sign that the data was cut, so a host that must know ends
its data with a marker and checks it itself.

The END record ends the data only at a record boundary. A transfer cut
inside a CODE record, whose header counts more words than follow, leaves
the parser taking the next headers as code words, so the page still
stalls. A SYMBOL record between the last CODE record and END waits for the
coder to go idle (interface, section 3.4), and the coder waits for END
behind it, so the page stalls too. Such data must be ended with a marker.

Nothing else changes:

* An END record after a region that has ended, on a marker or on its last
  decision, finds the decoder stopped and is taken at once.
* In an encode page the decoder never runs, so END is coded and written as
  before.
* An END record of a decode page before any CODE record starts no
  decoding. The END record is written with an instance count of 0 and
  END_DONE is set, as before.
* A CODE record with a word count of 0 starts no decoding and is dropped.
* A CODE record after END and before the next PAGE record finds no region
  open, and its words are dropped.
* A PAGE record queued behind the END record is held until the coder is
  idle, which is after the END record has entered the output queue
  (interface, section 3.4).

15.2 State and resets
---------------------

The state is one register of the coding unit, data_end, on the ungated
core_clk. It is cleared by rst_n and by the datapath reset, and in the
cycle after the decoder stops at the end of a region. It is set in the
cycle after an END record waits in the slot while the decoder runs and
holds no code byte, and the decoder reads 1 bits while it is set. The
clear wins over the set. The decoder's phase returns to off at the same
edge as the clear, and data_end can be set only while the decoder runs,
so an END record that reaches the slot in the cycle of the region's
last decision leaves data_end clear for the next region. The decoder's
phase is off in encode pages, so data_end stays clear there.

A datapath reset or rst_n in the cycle that the coder takes the END
record, or while the decoder runs on 1 bits, clears data_end with the
decoder, the job slot and the parser, as any reset in mid-page does. The
region and its END record are lost and END_DONE is not set. The page is
sent again after the reset, and it decodes as on a freshly reset chip,
since data_end can only be set again while a decoder runs.

15.3 Revision register
----------------------

REVISION at address 0x09 is read-only and reads 0x0001 on release 3.1.
The address read as zero on every earlier release, so a driver reads it
once and knows whether it still needs a time-out for decode pages whose
data may lack a marker (interface, section 3.6). Writes to it are ignored.
Bit 0 is set from a tie-high cell through the read multiplexer, and the
other bits are zero, so a later metal change can raise the value with a
tie cell and one gate for each bit that it sets. The read data register
loads only on a read request through its clock gate, and its address is a
core_clk register taken under the synchronized request, so the new term
adds no crossing.

15.4 Metal change
-----------------

Release 3.0, commit 8401dc2, is the mask set in hand, so the change is
made in Metal1 to Metal5 and Via1 to Via4 alone on its spare cells, as
release 2.2 was on release 2.1. The RTL of release 3.0 with the change is
the reference. The build rebuilds release 3.0's layout from its commit,
synthesizes the changed RTL, maps the patch of flow/eco_patch.tcl onto the
nearest free spares, routes the changed nets again and keeps release 3.0's
front-end fill. The sign-off configuration keeps release 3.0's limits and
gains a frozen table, which holds the base layers, the pins and the
outline to release 3.0's. The scan shift through every chain, the BIST of
the eleven SRAMs and the reset runs are simulated again on the final
netlist.

.. table:: Parts of the patch

   ================ ========================================================
   Part             Cells
   ================ ========================================================
   data_end         a spare scan flip-flop on a core_clk chain, its set and
                    clear gates, beside the coder
   1 bits           an OR of marker and data_end, which takes over the
                    functional loads of marker's output (not its scan path
                    and not marker's own hold term)
   REVISION         the decode of address 0x09 and an AND-OR into the D
                    input of rd_data[0], with a tie-high input, beside the
                    registers unit
   ================ ========================================================

The new register takes an sg13g2_sdfrbpq spare (section 13.4), so it is
scanned and its D cone is observed at capture. The OR gate is observed
through the decoder's registers that marker fed, and the REVISION gates
through rd_data[0]. The tie-high input of the AND-OR cannot be controlled,
so its stuck-at-1 fault is a tied fault. Every net that the patch taps must
keep the kit's fan-out limit of 8, and a new net over the antenna ratio
takes a spare diode. Sign-off's equivalence, RTL and netlist simulation
checks judge the patched layout against the RTL.

The new paths are short. The slot's registers reach data_end through four
gates, and data_end or marker reaches the decoder's byte intake through
one OR gate more than before, which drives the loads that marker drove.
The byte intake is part of the third cycle of the context loop, whose
class had +0.605 ns of slack at 8.0 ns in release 3.0 (section 14.6), so
the OR gate is taken from the spares nearest marker's register, and the
release run reports the paths through it and into data_end at the slow and
fast corners.


16 Power recovery
=================

Release 3.2 is a new mask set with the function of release 3.1, built from
its RTL. Release 3.1 draws 108.22 mW in the peak window of the workload run
at 8.0 ns, against the limit of 110 mW (run signoff-14), a margin of 1.6%.
A faster grade needs that room first, so release 3.2 aims at 100 mW or
less in the same window, with the same workload, activity and corner, and
recovers area where the layout carries cells that no mode needs.

16.1 Where the power goes
-------------------------

The power record of run signoff-14 (make power-record) splits the peak
window by group as below. The window runs 463 core_clk cycles, so the
energy per core cycle is the power times 8.0 ns.

.. table:: Peak window of release 3.1 by group (run signoff-14)

   ============= ========= ====== =====
   Group         Instances mW     Share
   ============= ========= ====== =====
   SRAMs         11        51.11  47.2%
   registers     8,875     23.06  21.3%
   clock network 4,052     21.24  19.6%
   pads          144       8.68   8.0%
   other logic   180,506   4.13   3.8%
   total         193,588   108.22 100%
   ============= ========= ====== =====

The six lane banks take 50.5 mW of the SRAM group, 8.39 mW each. Their
A_MEN is high in 99.1% of the window's cycles (sign-off's activity file),
and a read costs 68.9 pJ at the typical corner, so the lanes read one
row pair in almost every cycle. The scorer reads all 16 pairs of every
symbol that it scores, although the search's result is only the lowest
best score of the lanes. In the simulator over the peak window, a lane
reads 459 to 463 pairs, and a count of the pairs that follow a point at
which the symbol's partial score already exceeds the lowest best of the
lanes puts 38.6% of them past that point.

16.2 Levers
-----------

Each lever below was weighed before any layout, from the report line that
it names. The expected saving is for the peak window at the typical
corner.

.. table:: Levers against the peak window

   ======================= ============================== ========== ============================== =========
   Lever                   Report line                    Expected   Cost                           Taken
                                                          saving, mW
   ======================= ============================== ========== ============================== =========
   Lane banks stop reading power record section 1, SRAMs  19.5       4,430 um2 of logic, 33         yes
   a symbol that can no    51.11 mW; lane banks 8.39 mW              registers; no cycle, no output
   longer win              each, A_MEN duty 99.1%                    change; two short terms on the
                                                                     bank enable and the count
   Lane banks skip row     simulator count: every pair of 0.0        6,500 um2 with the lever       no
   pairs below both        the window is used                        above, beyond the frozen core
   heights
   Clock gates on enable   power record section 5.1, net  0.6        RTL or synthesis change, 0.95  no
   registers, any width    0.57 mW at widths 1 and 8                 mW of gates, new tree branches
   Repeaters at 400 um of  power record section 5.2,      2.5        insertion and skew; repeaters  no
   routed length           134 of 194 left out, 2.50 mW              every 600 um spread the routed
                                                                     arrivals (runs/clock_power.rst
                                                                     section 4)
   Branch buffers sized    power record section 2, levels up to 3.6  0.3 ns of insertion at no      no
   for their load          1 to 9 hold 817 sg13g2_buf_16             saving in the release 1.0
                                                                     trial (runs/clock_power.rst
                                                                     section 3, trial 9); 3.122 of
                                                                     3.5 ns is used
   Leaves of 60 fF or less power record section 5.2, 70   0.08       none                           no
   as sg13g2_buf_4         leaves
   Hold buffers that no    hold buffer report of run      below 0.05 none; area recovered           yes
   mode needs              signoff-14, 67 buffers
   Sizing of the data      power record section 1, other  below 1    setup slack on the paths that  no
   logic that switches     logic 4.13 mW                             bound
   most
   ======================= ============================== ========== ============================== =========

The lane-bank lever alone is expected to bring the window to about 88.7 mW
(0.71 nJ per core cycle against 0.87 nJ), so the clock tree of release 3.1
is kept as it is. Its levers cost insertion delay, of which 3.122 of the
3.5 ns allowed is used at the slow corner, and they stay open for a later
grade.

16.3 Lane bank reads
--------------------

From the fifth row pair of a symbol on, the lane's accumulator holds the
symbol's own partial score. Once that is above the search's bound, the
symbol can no longer win, so the lane leaves its bank unread for the
symbol's remaining pairs and forces their counts to 0. The bound is a
register of the search unit that takes one lane's best score a cycle in
turn and keeps the lowest, and it is cleared at each search window. Best
scores only fall during a search, so the bound is never below the lowest
best of the lanes, and the search's result, every output word and every
cycle count stay as in release 3.1. The scan still steps through all 16
pairs of each symbol, so the throughput of section 4 is unchanged.

A lane's own best score can differ from release 3.1's, since a symbol that
would have improved that lane's best but not the search's is left unread.
Only the lowest best of the lanes leaves the search unit.

The rule holds under these conditions, each of which the RTL meets:

* The bound has a valid bit, which the datapath reset, rst_n and each
  search window clear, and it takes only a lane best whose valid bit is
  set. The lanes clear their own bests at the same window edge, so a best
  of an earlier search never reaches the bound.
* The compare is strict. A symbol whose partial score equals the bound
  is read to its end, since a tie is broken by the differs bit and the
  slot.
* Every lane takes the scan's pair counter, read strobe and window from
  the candidate unit, so the lanes run in step. A reference read stalls
  the read strobe of every lane, and the count pipeline then carries no
  count, so the accumulator holds the symbol's own partial score from
  the fifth pair on, stalls or not.
* The skip acts on the scan term of the bank enable alone. Dictionary
  writes, reference reads and BIST reach the bank as before, and the
  port's clock gate still takes the test enable in scan mode.

The saving depends on the data. A stream in which every symbol stays at
or below the bound to its last pair reads as many pairs as in release 3.1.
Section 10.3 takes such a stream as the peak load, and sign-off's power,
IR drop and electromigration are judged at it.

16.4 Target
-----------

The peak window must draw 100 mW or less at 8.0 ns (0.80 nJ per core
cycle), with the exact stream and each BIST group below it. Every limit of
release 3.1 stands, and so do the outline, the SRAM places, the pad ring
and the power grid.

Release 3.2 meets the target in its peak window, at 91.68 mW by sign-off
and 86.53 mW with each SRAM copy's own clock energy, but its exact stream
draws more than that window (runs/signoff-15.rst, section 4). Release
3.2.1 takes the full-read burst of section 10.3 as the peak load, on the
same masks. That load draws 105.49 mW with each SRAM copy's own clock
energy, so the target of 100 mW is missed and the limit of 110 mW is met.
Sign-off's figure is 110.50 mW, 0.50 mW above the limit, because it adds
the largest context SRAM gap to all three context SRAMs (section 16.5).
Release 3.2's window of 91.68 mW stays as the typical figure
(runs/signoff-16.rst, section 4). Release 3.3's mask set draws 106.89 mW
at the same load with each copy's own energy and 111.91 mW by sign-off,
with 1.64 mW more in the clock network (runs/signoff-17.rst, section 5).

16.5 SRAM clock energy
----------------------

Sign-off's timer weights the energy of an SRAM clock edge by the product of
the static probabilities of MEN, WEN and REN, as though the three were
independent. Every SRAM wrapper clocks a port through a gate whose enable
is the one that drives MEN, and a port reads or writes alone, so at a
rising edge MEN is high and the read or write energy is due in full. The
timer's figure is therefore low wherever a port is enabled in only part of
the cycles. On run signoff-14 the gap was 3.94 mW, 2.48 mW of it in
u_ctx0, and the peak window was 112.16 mW rather than the 108.22 mW that
sign-off reported. With the lane-bank rule the banks' MEN duty falls to
about 0.6 and the gap grows to about 3.3 mW a bank.

signoff/sram_power.py computes each SRAM's gap from a sign-off run's
activity, SRAM views and instance table. The sign-off configuration adds
at least the largest gap of each SRAM kind to every copy of it through
power.macro_mw, so sign-off's power, IR drop and electromigration carry the
energy, and make check-sram-power fails where a kind's figure falls below
the gap on the run. Over the full-read burst of section 10.3 the banks read
in nearly every cycle, so the gap is 0.11 mW a bank, and u_ctx0's 2.49 mW
sets the context SRAMs' figure. The figure is added to every power run, so
make power-runs compares the runs with each copy's own gap in its place
(signoff/power_runs.py). A port that only BIST clocks has no gap, since
the timer weights the BIST pins' own clock tables in full.

16.6 Synchronizers and hold buffers
-----------------------------------

Every synchronizer's stages are placed side by side, at most 20 um from one
stage's Q pin to the next stage's D pin (section 9.3), so the MTBF no
longer rests on long stage nets. The ECO stage removes every hold buffer
that no mode needs, by the rule of section 12.12. Both changes leave the
function as it is.
