==========================================
kingaroy-jb2 units and internal interfaces
==========================================

1 Units
=======

The core ``jb2_core`` joins the units below. Each unit is one module or a
small group of modules, one module per file. ``rtl/jb2_core.sv`` gives every
unit's port list.

.. table:: Units

   ================== ============ ===========================================================
   Module             Clock        Contents
   ================== ============ ===========================================================
   jb2_resets         core, comp   reset synchronizers, datapath reset sequence, forwarding
   jb2_port_rx        comp_clk     comp_data and comp_valid registers, comp_ready
   jb2_queue          both         dual-clock queue on one 2P 256x16 SRAM, Gray pointers
   jb2_search         core_clk     jb2_parser, jb2_candidate, six jb2_match_lane, jb2_reduce
   jb2_coding         core_clk     jb2_coder, jb2_mq, jb2_context, jb2_reference, jb2_emit
   jb2_port_tx        comp_clk     output queue reader, code_data and code_valid registers
   jb2_spi            spi_sclk     SPI frame logic and request registers
   jb2_regs           core_clk     register file, interrupt, SPI request synchronizer
   jb2_tap            jtag_tck     TAP controller, MBIST_CTRL and MBIST_STATUS registers
   jb2_mbist          core, comp   March C- controllers, TAP handshake, status
   jb2_sram_*         any          SRAM wrappers: clock gate, macro, output register, collars
   jb2_bist_collar    any          one SRAM port's BIST registers and compare
   jb2_clock_gate     any          wrapper of sg13g2_slgcp_1
   jb2_sync           any          two-stage synchronizer
   jb2_reset_sync     any          reset synchronizer with test-mode bypass
   ================== ============ ===========================================================

2 Conventions
=============

Every handshake is valid/ready: a word or job moves in a cycle where both are
high. A valid must not wait for ready, and the data must not change while
valid is high and ready low. Pulses are one cycle long. Every SRAM read
returns its data in the wrapper's output register, two cycles after the cycle
in which the wrapper's enable and address were driven. A write driven in
cycle c is seen by a read driven in cycle c+1 or later.

Resets are active low and asynchronous. ``rst_n`` of a unit is the system
reset of its domain, which clears registers and BIST collars. ``dp_rst_n`` is
the datapath reset of its domain and clears the stream path.

3 Search to coding
==================

The search side (``jb2_search``) reads the input queue, loads the dictionary
and candidate buffers, searches, and passes the coding side
(``jb2_coding``) one job a record in stream order.

.. table:: Search to coding signals

   ============================ ======== ====================================================
   Signal                       From     Meaning
   ============================ ======== ====================================================
   job, job_valid, job_ready    search   one job_t a PAGE, COMPONENT, DECODE start or END
   cand_rd_en, _buffer, _row    coding   read one 32-pixel row (bit 31 is pixel 0) of a
                                         candidate buffer; cand_rd_data holds it the next cycle
   cand_release                 coding   pulse: the oldest buffer handed over is free again
   ref_rd_en, _bank, _slot,     coding   read bank word 16 x slot + word of one bank (bank 0
   _word                                 to 5, 3 bits; slot 5 bits; word 4 bits);
                                         ref_rd_data and ref_rd_valid follow exactly three
                                         cycles later. Always accepted
   size_rd_symbol               coding   symbol index, 8 bits; two cycles later
                                         size_rd_width_m1, _height_m1, _bank (index mod 6)
                                         and _slot (index div 6, 5 bits) give its entry.
                                         Sizes read zero for an index not below symbol_count
   code_byte, _valid, _ready    search   decode only: code bytes of the CODE records in order
   decode_done                  coding   pulse: the region is decoded, drop code words to END
   coder_idle                   coding   no job held or running and the emitter is empty
   symbol_count                 search   loaded-symbol count of the open page, 0 to 192
   ============================ ======== ====================================================

A job's kind is one of JOB_PAGE (``decode``, ``log_strips`` and ``instances``
valid), JOB_COMPONENT (``buffer``, ``x``, ``y``, ``width_m1``,
``height_m1``, ``match``, and for a match ``symbol``, ``bank``, ``slot``,
``symbol_width_m1`` and ``symbol_height_m1``), JOB_DECODE (the first CODE
record of a decode page has arrived) and JOB_END. The search side passes a
PAGE job only when coder_idle is high. SYMBOL records that directly follow
a PAGE are written while the coder clears its contexts, since the clear
touches no bank. A later SYMBOL record waits until the search side is idle,
coder_idle is high, no job has moved for three cycles and no component is
held in a candidate buffer. Every COMPONENT job, unmatched ones included,
holds its candidate buffer until cand_release, since the emitter reads an
unmatched component's rows from it.
Buffers are released in job order, one a pulse. code_byte_ready is high only
while a decode runs, so after decode_done the parser drops the rest of the
CODE records itself.

A reference read uses the lane's own bank port and read register for one
cycle. The search side stalls the candidate broadcast and all six lanes
together in that cycle, whichever bank is read, so scores are unchanged by
reference reads. A bank port takes a parser write first, then a reference
read, then the lane's own read. The parser writes a bank only while no
search and no coding job can run, as above, so in use a write never meets
either read.

4 Queues and ports
==================

``jb2_queue`` presents a valid/ready interface on each side and hides the
SRAM's read latency behind a small prefetch register. Its pointers are Gray
coded and pass two-stage synchronizers. Either side's datapath reset clears
both pointer sets. ``jb2_port_rx`` registers comp_data and comp_valid and
keeps comp_ready low unless the queue has room for every word in flight,
CTRL.PORT_EN is set and STATUS.BIST_LOCK is clear. ``jb2_port_tx`` holds two
output slots taken in turn. code_data comes from the head slot's register
through a multiplexer selected by the head pointer, so code_ready reaches only
the two full flags and the head pointer, which stand beside its pad. A word
is held until code_ready is seen high at a rising edge of comp_clk, and
code_valid is low while STATUS.BIST_LOCK is set.

5 Test
======

``jb2_tap`` toggles ``req_toggle`` after Update-DR of MBIST_CTRL and holds
``select`` stable until the next request. ``jb2_mbist`` synchronizes the
toggle into core_clk and starts the core-side controller and, through a
second handshake, the comp_clk controller. ``bist_sel`` and ``bist_fail``
have one bit for each of the sixteen ports, numbered as MBIST_STATUS numbers
them. Each collar registers the
broadcast command, drives its port's BIST pins, compares the read data in
the wrapper's output register with the expected background and keeps a
sticky fail bit, cleared when a test starts. A collar also holds off its
port's functional enable while BIST owns the port, and the wrapper's clock
gate opens only for the selected ports.

A test runs in three steps: the banks and port A of the context memories,
then the two comp_clk ports, then port B of the context memories with the
queues' core_clk ports. While the comp_clk ports are tested, the queues'
core_clk ports are held idle. An MBIST_CTRL update with no select bit is
ignored, so the register keeps the last selection, and a request while BIST
is busy is dropped. Fail bits of ports outside the request read 0. A test
that includes a queue needs comp_clk running, or busy stays high.
