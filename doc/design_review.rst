==========================================
kingaroy-jb2 design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. The table below keeps each finding
that could be shown with a failing case, the fix that the plan took, and the
test or run that covers it. Bench runs are named by their ``+test`` value
(tb/README.rst), layout runs by their record in runs/.

.. table:: First review

   ==== ======== ================================================== ================================================ ==================================================
   No.  Severity Failing case                                       Fix                                              Test or run
   ==== ======== ================================================== ================================================ ==================================================
   R1   high     A reference read stalls one lane while the         A reference read stalls the candidate broadcast  bench workload: consecutive refinements in the
                 shared candidate broadcast moves on, so the lane   and every lane together for its cycle            same bank, outputs checked against the model
                 scores shifted rows and can report a false zero
   R2   medium   Symbol sizes had no storage, so no lane could      Size table of 32 entries of 10 bits in each      bench mixed: heights 1 to 32, windows at bank and
                 find its height window and the decoder could not   lane, coder reads it through a pipelined         dictionary edges; decode of unrefined instances
                 place an unrefined instance                        multiplexer; symbols interleaved over the banks  of several widths
   R3   high     The sustained refinement stream draws about 36 mW  Sign-off power is taken over a marked peak       bench workload prints the window as FIGURE
                 against a 90 mW peak, so a grid signed off on it   window; BIST runs in groups below the peak       lines; power runs of the exact stream and each
                 drops about 4% at the peak                                                                          BIST group (runs/)
   R4   high     An spi_cs_n reset released through a synchronizer  spi_cs_n clears and releases the frame logic     bench spi: back-to-back frames, read after write,
                 on the stopped spi_sclk loses the first bits, and  directly; request toggle and data outside that   spi_cs_n raised half a period after the last
                 an early spi_cs_n clears a request in flight       reset; reads carry dummy bits                    edge, first frame after rst_n
   R5   high     The datapath reset bit clears the chains during    In test mode every reset comes from rst_n; in    scan shift simulation on the final netlist;
                 shift, and scan_en was timed in no mode            shift mode only test_mode is held                shift mode timing with scan_en as an input
   R6   medium   A partial reset left the parser out of step with   One datapath reset clears the whole stream path  bench resets: datapath reset at every word of a
                 the record framing                                 in both domains, at a record boundary            component and an output record
   R7   medium   BIST did not test the queues' comp_clk ports, and  A comp_clk BIST controller; comp_ready and       bench bist: comp_valid driven during BIST; BIST
                 the sender could write into cells under test       code_valid low from BIST entry to a datapath     simulation of the final netlist with a fault in
                                                                    reset                                            each port
   R8   medium   jtag_trst_n or rst_n on one side of the TAP        jtag_trst_n also resets the core side, which     bench bist: jtag_trst_n in each cycle of a
                 handshake starts BIST on unselected SRAMs or       loads its copy of the toggle on leaving reset    handshake, rst_n after an odd number of TAP
                 repeats the last command                                                                            commands
   R9   high     Strip 1 with two banks and u_inq was wider than    u_inq moved to the east end of channel A; no     first floorplan record (runs/floorplan.rst)
                 the core at four or five lanes                     strip wider than two banks
   R10  high     A 2.55 mm die left no room for the pad ring, bond  Die derived from the core plus the pad ring,     floorplan script; final GDS with seal ring and
                 pads and seal ring                                 bond pad and seal ring allowances                bond pads inside the die
   ==== ======== ================================================== ================================================ ==================================================

2 Second review
===============

A second reading of the plan raised five cases. Each was settled in the
specification before the RTL was written, so the fix is part of the first
design.

.. table:: Second review

   ==== ================================================== ================================================ ==================================================
   No.  Failing case                                       Fix                                              Test or run
   ==== ================================================== ================================================ ==================================================
   1    A PAGE record read while the last component of     The parser holds a PAGE record, and any SYMBOL   bench mixed: a second page directly behind the
        the previous page is still coded clears its        record while a component is held, until the      last refinement component, checked against the
        contexts and can overwrite its reference symbol    coder is idle and its output written             model
   2    A zero score against a symbol of another size was  An exact match needs the same width and height;  bench mixed: zero-score symbols one column and
        coded as an exact match, so the decoder placed     the reduction prefers the equal-sized symbol on  one row larger than the component
        the wrong width and shifted the strip              a tie, and codes the rest as refinements
   3    After a reset the sender cannot tell a reset from  Every reset of the stream path clears            bench resets: comp_ready stays low after every
        back-pressure, so it may resume mid-record         CTRL.PORT_EN; comp_ready stays low until the     reset until PORT_EN is set, then a clean page
                                                           host sets it after restarting the sender
   4    Symbols of the previous page stay searchable when  A loaded-symbol count, cleared at PAGE and       bench mixed: second page with a smaller
        the new dictionary is smaller                      counted by SYMBOL records, bounds the search     dictionary whose old symbols would match
                                                           and the lookups
   5    rst_n after an odd number of TAP requests makes    The core side waits until the toggle has passed  bench bist: rst_n after an odd number of TAP
        the core take the TAP's old toggle as a new BIST   its synchronizer, then loads its copy without    commands, and jtag_trst_n, start no BIST
        request                                            acting; the same after jtag_trst_n
   ==== ================================================== ================================================ ==================================================

3 Floorplan revision
====================

The revision of section 9.1 of the specification after run
placement-guides was reviewed against the requirements and the plan, by
working cases through it. The table below keeps the faults that could be
shown, with the fix proposed for each and the run that would cover it.
make review-runs gives the figures of F1 to F4 from a built layout and its
sign-off parasitics, in sections 1 to 4 of build/reports/review_runs.rst.

.. table:: Floorplan revision

   ==== ======== ================================================== ================================================ ================================================
   No.  Severity Failing case                                       Fix                                              Test or run
   ==== ======== ================================================== ================================================ ================================================
   F1   medium   Section 12.10 gives cycles 2 and 3 of the context  Section 12.10 takes the two crossings of cycle 2 whole sign-off run of release 1.1: slack of the
                 loop about 7.6 ns of logic and no wire, but the    and the one of cycle 3 from the 7.6 ns, with     context loop paths (state to port B, next
                 coder now stands in channel B while the context    their lengths from the floorplan and the points  context to port A) at the slow corner, reported
                 registers stay beside the pins in channel C. In    where they cross strip 4. Neither crossing can   by name
                 cycle 2 an IAID state read from u_ctx2 crosses     take a register, because a write driven in cycle (make review-runs)
                 channel C and strip 4 (245 and 236 um) to the MQ   3 meets the next read of the same word in the
                 coder, and the new state returns to port B of all  same cycle (units.rst, section 2).
                 three memories, at least 0.96 mm of vertical wire.
                 In cycle 3 the next context crosses strip 4 again
                 to the port A address pins. Strip 4 can be crossed
                 only in the 20 um gap between u_ctx0 and u_ctx1 or
                 east of 1,737 um. Synthesis already put the
                 write-back 35 gates deep (runs/synthesis.rst).
                 Release 1.0 meets setup by 0.493 ns, but the slack
                 of the loop paths is recorded nowhere.
   F2   medium   Section 9.1 still says that signals cross the      Section 9.1 names the gap between banks 2 and 3  global route of release 1.1: congestion in the
                 strips only in the east parts, under u_inq. The    and the west margin as crossings of strip 2, and gap between banks 2 and 3 within the counted
                 parser and the lanes' control and scores now stand section 12 counts their tracks (about 42 on each tracks
                 in strip 3's east part, which begins at x 1,130 um of Metal2 and Metal4 in the gap) against the     (make review-runs)
                 directly below the 20.5 um gap between banks 2 and wires that the placement sends through them. If
                 3, while the lanes' read registers and the         the count falls short, the floorplan widens the
                 candidate buffers stay in channel A. The router    gap.
                 takes that gap rather than the corridor east of
                 1,935 um. In release 1.0 it is the most crowded
                 region of the global route, 118 gcells with 734
                 tracks over the adjusted capacity and a worst
                 gcell of 33 wires on 23 tracks
                 (runs/signoff-7.rst, section 4).
   F3   low      Section 11.2 keeps the comp_clk tree in the east   The table places the comp_clk BIST controller in sign-off run of release 1.1: comp_clk insertion
                 parts of strip 1 to channel B. The revised table   strip 3's east part, between u_inq and u_outq,   and the code port budgets, with the comp_clk
                 puts the output port in channel B's east part and  and gives the output port the whole east edge,   sinks listed by region from the placed DEF
                 the MBIST controllers, the comp_clk controller of  from strip 5 to strip 1, since code_data[8] to   (make review-runs)
                 section 8.2 among them, in channel C's east part.  [15] leave at 1,607 to 2,229 um. Section 11.2
                 code_data[0] to [7] leave from east pads centred   gives the comp_clk tree the east parts of strips
                 at 364 to 986 um, so their registers, which stand  1 to 5.
                 beside their pads, lie in the east parts of strip
                 5, channel C and strip 4, and the comp_clk tree
                 must reach below channel B.
   F4   low      The table is said to list the units where the      The table gives the main place of each unit, and unit picture of release 1.1 compared with the
                 placement puts them, but the unit picture of       the text below it lists the spills that the unit table
                 release 1.0 (doc/layout.png) differs. Lane cells   picture of release 1.0 shows.                    (make review-runs)
                 reach into strip 5's east part down to about 480
                 um, which the table leaves empty. The coder
                 spreads into strip 4's east part, and parser cells
                 also stand in channel A above bank 3 and in
                 channel B.
   ==== ======== ================================================== ================================================ ================================================

The cell area of each region against its free area, the channel heights of
section 12.1 and the insertion and skew budgets of section 11.1 were also
worked through the revised table, and none of these cases failed. Unit
areas beyond the guided cells of run placement-guides were read from the
unit picture of release 1.0, so they are estimates.

4 Six-lane floorplan
====================

The floorplan of release 2.0, which adds bank 5 and splits strips 2 and 3
(sections 9 to 12 of the specification), was reviewed against the
requirements and the plan alone, by working cases through it. The table
below keeps the faults that could be shown, the fix that the plan took or
the reason for none, and the run that covers each. Run signoff-10 is
recorded in runs/signoff-10.rst, where section 6 gives the figures of make
review-runs.

.. table:: Six-lane floorplan

   ==== ======== ================================================== ================================================ ================================================
   No.  Severity Failing case                                       Fix                                              Test or run
   ==== ======== ================================================== ================================================ ================================================
   S1   high     Section 10.3 kept the 90 mW estimate with 64 mW in Section 10.3 estimates about 100 mW (90.86 mW    sign-off power and ir of the six-lane layout,
                 the banks, but five lanes already drew 90.86 mW    of five lanes, about 8 mW for bank 5 and about   run signoff-10: peak-window power, static drop
                 with 40.32 mW in ten SRAMs. With about 8 mW for    3 mW for lane 5) and section 12.4 scales the     on VDD and VSS against 1.6%, and supply EM at
                 bank 5 and about 3 mW for lane 5 the peak is near  router's figure to it. The grid is kept: its     1.25 times the window's current
                 100 mW, and the router's 1.46% drop at 90 mW       estimate was taken before the tree was built,
                 scales to about 1.61 to 1.66%, over the 1.6%       and sign-off's drop at five lanes was 0.354%.
                 limit. Section 11.3 still said width 4 meets the
                 95 mW target.
   S2   medium   The insertion budget of section 11.1 has one gate  The budget gains a row for a nested gate, taken  own clock check on the routed layout, every
                 row and sums to exactly 3.5 ns, while inferred     from the root-to-gate share, and is checked at   register counted at the three corners
                 gates stand below the RTL's unit gates, so a       the slow corner against the measured figure.     (runs/signoff-10.rst)
                 register behind two gates is budgeted 3.9 ns.
   S3   medium   Section 12.9 leaves out the 5% late derate: the    The table takes the derate (1.27 to 1.42 ns      sign-off slack with OCV at the slow corner; the
                 SRAM clock-to-output becomes 6.80 to 6.95 ns, and  left), and the read registers stand beside the   worst bank read paths by name in
                 with 0.3 ns of setup and up to 0.7 ns of skew the  pins. No clocking rule is added, since the       build/reports/worst_paths.rst (make worst-paths)
                 wire has 0.05 to 0.18 ns. Bank 5's 64 read         tree is built by the router and sign-off times
                 registers spread along its 784 um pin edge.        every read path with propagated clocks.
   S4   medium   Section 12.10 put the coder in channel C's east    Section 12.10 takes the lengths from the coder's context loop paths by name at the slow corner on
                 part, at x 1,737 um or more, but kept lengths for  stated place (up to 3.1 mm in cycle 2 and 1.66   the routed layout (make review-runs, section 1)
                 a crossing at the u_ctx0 to u_ctx1 gap. A read     mm in cycle 3), and section 9.1 no longer says
                 register at the west end of u_ctx0 or u_ctx2 lies  that the coder stands in channel B alone. No
                 1.40 mm from it, so cycle 2 needs 2.8 to 3.1 mm    region is placed for the coder, since guides
                 (1.4 to 1.53 ns), not 1.19 ns, and no measured     gave longer wires (run placement-guides).
                 loop slack supported the budget.
   S5   medium   An integer of 4,436 or more in magnitude codes 38  Section 4 gives the bounds on the values of an   run cycles-37 (runs/cycles-37.rst), one case
                 decisions. A refined 32x32 instance in a new strip instance within which the limit holds and lists  for each row of section 4's table of refined
                 4,436 or more strips and columns away codes 121    each case beyond them as a miss with its         instances
                 integer and ID decisions, 3,436 cycles, in         figure. No fix: the requirement fixes decode at
                 encode. In decode every integer of an instance     three cycles a decision.
                 can take 38 (4,034 cycles), and RDX and RDY of
                 340 to 4,435 already give 3,430, over the 3,400
                 limit.
   S6   medium   u_outq stood flush with the core's east edge, so   u_outq stands 40 um inside the east edge, in     global route and detailed route of the release
                 the 55 um east crossing of strips 2 and 3 narrowed line with banks 3 and 5, and the placement       layout (runs/floorplan.rst, section 9); the
                 to the 15 um margin beside it, and most of the 285 check holds it there.                            floorplan check
                 tracks of overflow stood there.
   S7   low      At the plan's 0.5 ns a mm the 1.91 mm trunk takes  The budget of section 11.1 is split again with   own clock check on the routed layout
                 0.955 ns against its 0.9 ns row, and the budget    the trunk at 1.0 ns and the measured insertion
                 had no margin left.                                beside it.
   ==== ======== ================================================== ================================================ ================================================

The core and die sizes, the pad slots and supply pad centres, the track
counts of the three crossings, the orientations and pin edges, the Metal5
straps over bank 5, the electromigration bars and strap widths at about
100 mW, the trunk current, the BIST groups and the dictionary map were also
worked through, and none of these cases failed.

5 Spare cells
=============

The spare-cell plan of release 2.1 (specification, sections 9 and 13) was
reviewed against the requirements and the plan alone. The reviewer worked
the cell mix, the number, the placement, the ties and an ECO's use of a
spare through the plan and the kit's Liberty. The table below keeps each
finding, the fix that the plan took or the reason for none, and the run
that covers it. Run signoff-11 is the record of release 2.1
(runs/signoff-11.rst), and the ECO of release 2.2 is the first use of the
spares.

.. table:: Spare cells

   ==== ======== ================================================== ================================================ ================================================
   No.  Severity Finding                                            Fix                                              Test or run
   ==== ======== ================================================== ================================================ ================================================
   R1   major    The 15-gate compare of the release 2.2 fix needs   Section 13.2 states that the compare takes four  the metal-only ECO of release 2.2, mapped onto
                 seven XOR-type gates and seven multiplexers, and   of the coder's six groups. No cell is added for  the spares of run signoff-11 (runs/eco.rst)
                 a group holds two of each, so two coder groups     it, since those groups hold 12 of each.
                 cannot hold it.
   R2   major    A group needs about 94% of a window of three rows  Rows widen to 48 um (about 80% of the window),   detailed placement and global route of run
                 of 36 um, and the placed logic must give way to    and every cell must stand within 150 um of its   signoff-11: displacement, overflow against
                 it. Groups in the middle crossing add pins where   centre register (make check-spares). The         release 2.0, and the spare check
                 the route already overflowed.                      detailed placement moves logic off the FIRM
                                                                    groups.
   R3   major    "Metal and via layers alone" was not defined, and  Section 13 names the base layers and the layers  release 2.2: sign-off's frozen check with
                 spare pins are Metal1 shapes.                      that may change, Metal1 among the latter.        base_layers, pins and outline, and the XOR of
                                                                                                                     the two GDS by layer (make mask-changes)
   R4   major    A spare flip-flop moved to another clock stays in  A register of another clock, the TAP's jtag_tck  release 2.2 uses core_clk spares only; the
                 a core_clk chain, so its shift path crosses        included, takes an sg13g2_dfrbpq_1 spare, which  rule is stated, not exercised
                 clocks without a lockup latch. jtag_tck was not    is off the chains. A spare clock gate takes an
                 named, and a gate could take a gated leaf.         ungated core_clk leaf (section 13.4).
   R5   minor    The sg13g2_dfrbpq_1 spares are off the chains,     Section 13.4 says so and keeps them for other    spare check: unused flip-flops on their clock,
                 against the plan's text, and where a synchronizer  clocks and synchronizer first stages, which      chain and enable
                 may be built was not said.                         must then be named in the crossing list.
   R6   minor    Clock power of the 66 spare flip-flops (at least   Section 13.5 takes the area from the LEF         sign-off power of run signoff-11, spares as a
                 0.2 mW by the Liberty) was left out, and the area  outline of the placed cells and gives the power  group (runs/power.rst); no clock gate is put in
                 did not match the mix.                             of the release run by group.                     front of them, since a fix would then need it
   R7   minor    How the spares join the chains and what the tied   Section 13.4 gives the layout's scan stitch,     scan shift simulation of the final netlist of
                 inputs do to test coverage were not said.          section 13.5 the tied faults and the new         run signoff-11 (make netlist-sims)
                                                                    patterns that each ECO needs.
   R8   minor    No buffer, delay cell, three-input gate, diode or  Each group gains a buf_4, a dlygate4sd3_1, a     the group table of make check-spares, run
                 set flip-flop.                                     nand3_1 and two diodes, and section 13.1 gives   signoff-11
                                                                    the register that resets to 1.
   R9   minor    The register side of the fix may lack a free bit   IRQ_STATUS bit 3 reads as 0 in release 2.1, and  the metal-only ECO of release 2.2, proved by
                 and a free input on the irq term.                  the fix ORs its term into the D inputs of irq    sign-off's equiv and rtl checks
                                                                    and of the read data with an a21o, so no free
                                                                    input is needed.
   R10  minor    The plan could not be checked.                     make check-spares fails on a missing, moved,     make check-spares with its bad cases (a moved,
                                                                    resized or legalized spare, a tie over its       a resized and a legalized spare), part of make
                                                                    fan-out, an unused flip-flop off its clock,      signoff's own checks
                                                                    chain or enable, and a group too far from its
                                                                    register.
   ==== ======== ================================================== ================================================ ================================================

The frozen outline, the netlist utilization and the spares' leakage were
also worked through, and none of these cases failed. The fault count is
the reviewer's estimate from the pins of the mix.

6 ID_RANGE report
=================

The release 2.2 function (interface, section 3, and specification, sections
3.4 and 5) was reviewed against the requirements and the plan alone. The
table below keeps each finding, the fix that the documents took or the
reason for none, and the run that covers it. No finding led to a change of
the RTL, which the metal-only ECO implements exactly. Where the RTL already
answered a case, its behaviour is stated as the chip's outcome or as a rule
for the host. Run signoff-12 is the sign-off record of the ECO
(runs/signoff-12.rst).

.. table:: ID_RANGE report

   ==== ======== ================================================== ================================================ ================================================
   No.  Severity Finding                                            Fix                                              Test or run
   ==== ======== ================================================== ================================================ ================================================
   F1   major    Section 3.4 read the reference as zero outside the Interface section 3.1 and specification section  bench id_range: ID 250 refined at 192 symbols
                 symbol, while table 3.1 read the whole 32 x 32     3.4: the reference is always the whole slot as   (page 0) and ID 0 refined at none (page 7),
                 slot, and the padding of a SYMBOL load was not     written, and a SYMBOL record writes all 32 rows  every word checked against the model, on the RTL
                 given, so a refined out-of-range instance could    with zeros outside the symbol, so both texts     and as gate-level runs of the final netlist in
                 not be predicted.                                  agree for a loaded symbol. The zeroed size entry run signoff-12
                                                                    masks nothing. Slots last written by BIST or not
                                                                    since power-up are named, and the testbench
                                                                    judges no bitmap that reads one.
   F2   major    After a refined out-of-range instance the decoder  Interface section 3.5: the region ends after     none. No run decodes a stream coded against
                 loses step with the encoder, and the plan only     SBNUMINSTANCES instances and one more IADS       another reference or cut short before its
                 said that it waits for more CODE records, so a     decision, OOB or not. Past a marker the decoder  marker. The end rule is read from jb2_coder.sv
                 page could hang with no END record.                reads 1 bits, so coded data that ends with one   and jb2_mq.sv
                                                                    always gives the page's records. Without one the
                                                                    decoder waits, and END does not end it. Fields
                                                                    after such an instance are unspecified. Feeding
                                                                    1 bits at END would need an RTL change, so the
                                                                    host ends its data with a marker or runs a
                                                                    time-out (section 3.6).
   F3   major    The compare seemed to read a live SYMBOLS, which   Interface section 3.4 gives the rules of the RTL bench id_range: the nine pages back to back
                 the next page's PAGE and SYMBOL records queued     that keep the count fixed from the first CODE    under random back-pressure, every output word
                 behind END, or a late SYMBOL record, could change  record to END. A PAGE record waits until the     checked, ID_RANGE set after each reporting page
                 while the last headers are formed.                 coder is idle, which is after the END record     and clear after pages 4 and 5, whose next pages
                                                                    entered the output queue, and a late SYMBOL      load 1 and 64 symbols. It fails on a parser that
                                                                    record waits until the region is decoded.        clears SYMBOLS when the PAGE header is taken. No
                                                                    SBSYMCODELEN reads the same count                run sends a late SYMBOL record
                                                                    (specification, section 1.1), and a PAGE record
                                                                    sets SYMBOLS to 0.
   F4   major    A driver cannot tell which page a report belongs   Interface section 3.3: every report of a page    bench id_range: IRQ_STATUS after each page, and
                 to, since no order against END_DONE and no host    sets the bit before that page's END_DONE, and    with pages back to back the bit set once each
                 procedure were given.                              the next page cannot report before it. Section   reporting page's END record has left the chip.
                                                                    3.6 gives the host's steps: read IRQ_STATUS on   The order against END_DONE itself is read from
                                                                    END_DONE, find the instances by symbol word      the RTL, since the bench sees only the ports
                                                                    against its own count, take a refined hit's
                                                                    region as invalid, clear the bit before the next
                                                                    CODE record, and hold the next PAGE record where
                                                                    the bit alone must name the page.
   F5   minor    The set was timed against an internal event and    Interface section 3.3: a stall holds the         bench id_range: page 1's reporting header held
                 stated three ways, the irq lag contradicted 'high  decision before the header, so the header is     by code_ready, irq and the bit up while it
                 while', and a header held by back-pressure could   formed once. The bit is set one cycle after the  waits, and a clear that stays clear. It fails
                 set the bit again after a clear.                   header is written, at least two cycles before    with > in place of >=. No run clears the bit
                                                                    its first word enters the output queue, and irq  while a header waits in the coder behind a full
                                                                    one cycle after the bit. Specification section 5 output queue
                                                                    gives the one-cycle irq delay for all four bits
                                                                    and for writes.
   F6   minor    The refined size 1 + RDW by 1 + RDH disagrees with Interface section 3.1: width (RDW mod 32) + 1,   none. The case's refined out-of-range instances
                 the modulo rule for RDW below 0 or above 31, and   CURS step RDW mod 32 and GRREFERENCEDX from the  have small positive RDW and RDH, and no run
                 table 3.2 gave 1 x 1 for every case.               unreduced RDW, with RDW = -1 worked (width 32,   takes RDW or RDH of -2, -1, 31 or 32. The rule
                                                                    CURS step 31). Table 3.2 names its size as       is read from jb2_coder.sv
                                                                    unrefined, and specification section 3.4 states
                                                                    the rule for every refined instance.
   F7   minor    The outcome of a report in flight at a datapath    Interface section 3.3: the datapath reset clears none by cycle, since the bench cannot see the
                 reset was not given.                               the coder's report register, and only rst_n      header's cycle, and the datapath resets of the
                                                                    clears IRQ_STATUS. A reset asserted within one   resets run meet pages with no report. The
                                                                    cycle after the header is written loses the      id_range run checks that a set bit survives a
                                                                    report with its record, and a later one leaves   datapath reset and that rst_n clears it
                                                                    the bit set whether or not the record leaves.
                                                                    The host clears the bit before it restarts a
                                                                    page (section 3.6).
   F8   minor    Encode mode was not covered, and a shared header   Interface section 3 and specification section 5: every bench run other than id_range ends with
                 path could report an unmatched component's ID.     encode pages never set the bit, because the      ID_RANGE read as clear, over encode pages of 5,
                                                                    report comes with the INSTANCE header, which     40 and 192 symbols with unmatched components. It
                                                                    only a decode page forms. The RTL already gates  fails on a report at every job start. Encode
                                                                    it by the page's mode, so no change is needed.   pages of 0 and 1 symbols are not run
   F9   minor    A driver cannot tell a release 2.2 part from an    Interface section 3.6: write 0x0008 to           bench id_range: IRQ_ENABLE reads 0x000F after a
                 earlier one, since ID stays 0x4A32.                IRQ_ENABLE and read it back. Bit 3 reads 1 on    write of 0xFFFF. It failed on release 2.0's RTL
                                                                    release 2.2 and 0 before. No revision field is   (runs/bench.rst, section 5.3) and runs on the
                                                                    added, because the metal-only ECO implements the final netlist in run signoff-12. Release 2.1's
                                                                    RTL change exactly and that change has none.     netlist is not run
   F10  minor    The scan and clocking of the new registers were    The register unit runs on the ungated core_clk.  run signoff-12: frozen, equiv and rtl checks
                 not planned, and a gated register file would lose  The ECO takes the pulse, status and enable       against release 2.2's RTL, the gate-level bench
                 the one-cycle pulse.                               registers from spare scan flip-flops that the    runs, whose reports arrive with no register
                                                                    clock tree and the core_clk chains took at       access, and the scan shift simulation through
                                                                    release 2.1 (specification, section 13.4), so no every chain of the final netlist
                                                                    gate is in front of them and the chains keep
                                                                    their number and lengths. In the RTL the pulse
                                                                    register is behind the coder's gate, which the
                                                                    header's own register holds open in the next
                                                                    cycle, so the pulse falls.
   ==== ======== ================================================== ================================================ ================================================

Three outcomes rest on reading the RTL alone, because no run reaches them:
the end of a region whose data is cut short or decoded out of step (F2),
refined sizes that wrap (F6) and a datapath reset in the cycles around a
report (F7). A host that needs a region to end without a marker in its
data would need an RTL change, which this release does not make.

7 Speed grade
=============

The clocking and timing plan of release 3.0 (specification, sections 7,
12.9, 12.10 and 14) was reviewed against the requirements and the plan
alone. The table below keeps each finding, the change that the plan took or
the reason for none, and the run that covers it. Run signoff-13 is the
sign-off record of release 3.0 (runs/signoff-13.rst), classes-3.0 the path
classes of its layout and bench-periods-1 the testbench at both core
periods.

.. list-table:: Speed grade
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - No.
     - Severity
     - Finding
     - Change
     - Test or run
   * - G1
     - major
     - Only setup at the slow corner in func was budgeted although synthesis, the tree and the repair all change hold, and no scan shift run was named.
     - Section 14.3 states that hold is timed at every corner in every mode, and scan shift at 40 ns, on the new layout.
     - sign-off timing of signoff-13: hold +0.021 ns at the fast corner, shift setup +1.365 ns; scan shift through all 14 chains on the final netlist (make netlist-sims)
   * - G2
     - major
     - The skew fix priced an earlier SRAM clock, which helps neither failing path. A later clock at the capture register costs the paths that it launches, hold, and the insertion and skew limits.
     - Step 4 of section 14.3 now prices a later clock at the capture register with those costs. It was not used, since synthesis at 8.0 ns and the placement closed both classes.
     - classes-3.0: lane control +0.295 ns and clock gates +0.363 ns with no skew used; own clock check of signoff-13 for insertion and skew
   * - G3
     - major
     - An SRAM read leaves about 0.5 ns for wire and skew after setup, against a skew limit of 0.7 ns, and the queue's core-side read port was left out.
     - Section 14.3: no skew is spent at the SRAM reads, and the SRAM read class, which holds all eleven SRAMs with the input queue's core-side port, is their check.
     - classes-3.0: SRAM reads +0.392 ns, the worst class, at the slow corner in func and mbist
   * - G4
     - major
     - The context loop's upper lengths left out a coder cell in channel B: 3.80 mm and about 5.2 ns of logic in cycle 2, 1.90 mm in cycle 3, and the derate, skew and port B setup.
     - Section 12.10 gives 3.80 mm and about 5.2 ns of logic for cycle 2 and 1.90 mm and about 6.1 ns for cycle 3, with derate, skew and the setup of port B out of the logic time.
     - make review-runs on signoff-13: the loop's parts by name; classes-3.0: context loop +0.605 ns. The gap between u_ctx0 and u_ctx1 is not given a congestion figure of its own
   * - G5
     - major
     - Power, IR and EM were release 2.2 scaled by the frequency, not bounds, 2.3% under the 110 mW limit, and the factor of 1.25 of IR and EM was not said.
     - Section 14.4 calls them estimates and takes the release's figures from the power runs with the testbench's activity at 8.0 ns on the final netlist; sign-off applies its own factor.
     - power runs of signoff-13 at 8.0 ns: peak 108.21 mW; sign-off IR 0.492%; own EM checks 31.6% supply and 24.0% trunk
   * - G6
     - major
     - Nothing showed that mbist is timed at 8.0 ns.
     - Section 14: the BIST constraints read the functional ones, so both take 8.0 ns.
     - sign-off timing of signoff-13, whose reports give core_clk at 8.000 ns in func and mbist
   * - G7
     - minor
     - Reset recovery and removal were not a class.
     - The path classes gain reset recovery.
     - classes-3.0: reset recovery +1.473 ns; removal in sign-off's hold timing of signoff-13
   * - G8
     - minor
     - SRAM minimum period and pulse width, the clock's duty cycle and a write and read of one context word one period apart were not checked.
     - None to the plan. The constraints give core_clk the default waveform, high for half the period. The context loop writes in cycle 2 and reads the next word in cycle 3 (section 12.10).
     - sign-off's minimum period and pulse width checks of signoff-13. From release 3.1, context-sim-1: jb2_context with the kit's SRAM models at 8.0 ns, 20,060 decisions, each word written at one edge and read at the next, and a write-back made one cycle late fails. The SRAM's own write-to-read timing across its ports is not checked, since the kit's Liberty gives no such arc
   * - G9
     - minor
     - Growth of the netlist at 8.0 ns had no limit, while the outline and lengths stay fixed.
     - Section 14.3 step 1: the netlist must fit the frozen outline at the utilization target.
     - synthesis at 8.0 ns: 30,242 logic cells against 30,227 of release 2.2; make check-utilization of signoff-13
   * - G10
     - minor
     - The range of periods was simulated at one period, the clock ratio changes, and no MTBF figure was given.
     - make bench-periods runs every testbench run at 8.0 and 8.474 ns. The testbench's comp_clk phase is its own and is not randomized. The kit's Liberty gives no resolution constant, so make mtbf characterizes the synchronizer flip-flops with ngspice on the kit's cell netlists at the slow corner and gives each synchronizer's MTBF on the routed layout (integration notes, section 6.2).
     - bench-periods-1: 12 runs pass at 8.0 ns and at 8.474 ns, and a mutant fails. From release 3.1, bench-phases-1: the decode_exact and mixed runs at 8 comp_clk phases one period apart at both core periods, 32 runs pass and a bad input fails. The runs are zero-delay, so they order edges and do not model metastability. mtbf-3.0: tau 105.3 ps, the die's MTBF 10^13.2 years on the release 3.0 layout, which release 3.1 keeps. The cells' layout parasitics are left out of the decks (runs/mtbf.rst)

8 End of coded data
===================

The release 3.1 change (specification, sections 3.4, 5 and 15, and
interface, sections 2, 3.5 and 3.6) was reviewed against the requirements
and the plan alone. The table below keeps each finding, the change that the
plan took or the reason for none, and the run that covers it. No finding
changed the RTL, which the metal ECO implements. Run fn-end-model is the
bench record of runs/bench.rst, section 7.3, end-resets-1 and mutant-end-2
are those of sections 7.1 and 7.2, and signoff-14 is the sign-off record of
release 3.1 (runs/signoff-14.rst).

.. list-table:: End of coded data
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - No.
     - Severity
     - Finding
     - Change
     - Test or run
   * - E1
     - major
     - An END record that reaches the slot in the cycle of the region's last decision could leave data_end set for the next region, which would then decode from 1 bits.
     - Section 15.2: the clear wins over the set, the decoder's phase returns to off at the same edge, and data_end is set only while the decoder runs, which it never does in an encode page.
     - fn-end-model: the end run lets END go at every offset from 3 core cycles before to 2 after the region's last decision, each trial followed by a decode page checked word for word. mutant-end-2: a mutant without the clear is caught
   * - E2
     - major
     - Data whose last byte is 0xFF might never count as taken, since the decoder waits for the byte after it, so the page would still hang.
     - Section 15.1 defines the state by the decoder's byte register. A last 0xFF is taken into the code register, and its successor is read as a marker once data_end is set.
     - fn-end-model: the chip's data with only 0xAC removed, with the 0xFF in the low byte and in the high byte of the last word, both judged word for word
   * - E3
     - major
     - A SYMBOL record between the last CODE record and END waits for the coder to go idle, which now happens only after END, so the stream stops.
     - Section 15.1 and interface section 3.5: END ends the data only when no SYMBOL record stands before it. Interface section 2 already forbids a SYMBOL record between a decode page's first CODE record and END. No RTL change.
     - none. No run sends a SYMBOL record between the last CODE record and END
   * - E4
     - major
     - A cut region ends like a whole one, so the host cannot tell it from a complete page.
     - None to the design. Section 15.1 states that the chip gives no sign of a cut, and a host that must know ends its data with a marker and checks it itself. A status bit would need more spare logic and a register change that this release does not make.
     - none
   * - E5
     - minor
     - Data that holds the whole flushed output without its marker decodes exactly, but an odd length's pad byte is decoded as data.
     - Section 15.1 and interface section 3.5: such data decodes exactly when ended by END, provided that the pad byte is 0xFF. Only data cut earlier is unspecified.
     - fn-end-model: the marker removed at an even length, and a driver-added marker at an even and at an odd, 0xFF-padded length, each equal to the data with its marker word for word
   * - E6
     - minor
     - END ends data only at a record boundary, and a driver can add a marker on every release instead of running a time-out.
     - Section 15.1 states the record boundary. Interface section 3.6 step 1 gives the driver's marker: the open CODE record filled with 0xFFFF words and a CODE record of the one word 0xFFAC.
     - fn-end-model: a CODE record of 0xFFAC after data without a marker decodes as the data with its marker. No run cuts a transfer inside a CODE record
   * - E7
     - minor
     - END before any CODE record, an empty CODE record and a CODE record after END were said to be handled as before without saying how.
     - Section 15.1 lists them: END before CODE writes an END record of count 0 and sets END_DONE, and an empty CODE record and CODE words after END are dropped.
     - fn-end-model: each case judged word for word against the model, which follows the coder for them
   * - E8
     - minor
     - The meetings of END with the last code byte and the last decision, and a reset in the cycle that data_end is set, had no contention rows or tests.
     - Interface section 2 gains the three rows. The coder's clock gate stays enabled while the decoder runs, since the coder is not idle.
     - end-resets-1: the datapath reset and rst_n each in every core cycle from before the END word moved to after END_DONE, 198 trials each, every one followed by a page checked word for word. fn-end-model: a lone END in the first cycle after rst_n, the datapath reset and both. Both resets together were not swept
   * - E9
     - minor
     - The REVISION term could load rd_data[0] without the read request and cross from the SPI side.
     - Section 15.3: rd_data loads only on a read request through its clock gate, and the address is a core_clk register taken under the synchronized request, so the term adds no crossing.
     - spi run: REVISION reads 1 and a write to it has no effect. signoff-14: sign-off's equivalence and crossing checks on the patched layout
   * - E10
     - minor
     - The byte intake is in the context loop, not the coder class, and the detour to a spare and the OR gate's new load were not timed.
     - Section 15.4: the context loop class, the OR gate taken first from the spare OR gate nearest marker, and a report of the paths through every new cell at each corner.
     - metal_eco.paths.txt of signoff-14: through the OR gate +0.96 ns setup at the slow corner and +0.40 ns hold at the fast one, into data_end +4.28 ns and +0.14 ns
   * - E11
     - minor
     - The metal change left out the reference RTL, its own configuration and the runs on the patched netlist.
     - Section 15.4: the RTL with the change is the reference, the configuration keeps the limits and adds a frozen table, and scan shift, BIST and the reset runs are simulated on the final netlist.
     - signoff-14: frozen check against release 3.0, equiv and gatesim, and make netlist-sims on the final netlist

9 Power recovery
================

The release 3.2 plan (specification, sections 7, 9.3, 10, 11, 12.12 and 16)
was reviewed against the requirements and the plan alone, after the lane
bank rule was written and before the first layout. The table below keeps
each finding, the change that the plan took or the reason for none, and
the run that covers it. Run fn-lanes and mutant-lanes-1 are the function
and mutant records of runs/bench.rst, section 8, lockstep-1 is that of
section 9, sync-stages is runs/sync_stages.rst, hold-trim-2 is
runs/hold_buffers.rst, section 12, and signoff-15 is the sign-off record
of release 3.2 (runs/signoff-15.rst).

.. list-table:: Power recovery
   :header-rows: 1
   :widths: 5 8 30 30 30

   * - No.
     - Severity
     - Finding
     - Change
     - Test or run
   * - P1
     - major
     - The bound's clear value was not given. A bound cleared to 0, or one that takes a lane's stale or invalid best, would skip symbols that can still win.
     - Section 16.3: the bound has a valid bit, which the datapath reset, rst_n and each search window clear, and it takes only a lane best whose valid bit is set. No RTL change, since the RTL was already so.
     - lockstep-1: every output pin of the twelve runs equals release 3.1's at each clock edge. mutant-lanes-1: mutants that drop the bound's clear at the search window or the valid bit from the lanes' compare are caught by the lane check
   * - P2
     - major
     - A low best of one search could stay in the bound into the next search if the lanes were out of step.
     - Section 16.3: every lane takes the scan's pair counter, read strobe and window from the candidate unit, so the lanes run in step, and the lanes' bests and the bound are cleared at the same window edge.
     - mutant-lanes-1: the lane check holds the bound at or above the lowest valid lane best of the current search in every cycle of six runs
   * - P3
     - major
     - The skip could gate dictionary writes, reference reads or BIST if it reached the whole bank enable or the port's clock gate.
     - Section 16.3: the skip acts on the scan term of the bank enable alone, and the port's clock gate keeps its BIST enable and test enable.
     - lockstep-1 (dictionary, decode, bist and bist_fault runs). signoff-15: BIST of all eleven SRAMs and the scan shift on the final netlist
   * - P4
     - major
     - Exactness rests on a strict compare and on the accumulator holding the symbol's own partial score, and nothing compared release 3.2 with release 3.1.
     - Section 16.3 states the strict compare and why the fifth pair is the first that may be skipped. make lockstep compares the two RTLs pin by pin.
     - lockstep-1; runs/bench.rst, section 9.3: a skip from the first, third or fourth pair changes an output of the mixed run. mutant-lanes-1: the compare changed to at-or-above is caught
   * - P5
     - major
     - The expected saving was an upper bound, and the SRAM energy figures of the power record did not reconcile with the read energy.
     - The skipped pairs were counted with the RTL itself in the peak window. The mismatch is the timer's product of independent pin probabilities, which leaves out SRAM clock energy. The configuration now adds each SRAM kind's gap by power.macro_mw, held by make check-sram-power.
     - make bank-reads (276 to 281 reads a lane against 459 to 463); check-sram-power in signoff-15
   * - P6
     - major
     - The saving depends on the data, so the grid and the faster grade must not count on it.
     - Section 16.3 states the data dependence. The grid, pads and straps of release 3.1 stand. From release 3.2.1 the peak load of section 10.3 is a stream in which no symbol is skipped.
     - signoff-16: the full-read phase reads every pair of every candidate (6,144 pairs a lane, none skipped), and sign-off's power, IR drop and EM are judged over its search burst (110.50 mW by sign-off, 105.49 mW with each copy's own SRAM energy). signoff-15 judged them at the skipping window
   * - P7
     - minor
     - The path from the bound to each lane's compare and on to the bank enable had no timing budget, and the reused tree's insertion delay must be measured again.
     - None to the plan. The bound, the compare flag and the skip mark are core_clk registers, so each path is a one-cycle path that sign-off times.
     - signoff-15: setup and hold at every corner, insertion delay and skew at every corner (runs/signoff-15.rst)
   * - P8
     - major
     - Hold buffers judged one at a time can fail together, and removal to zero slack on parasitics from before the route is unsafe.
     - Section 12.12: buffers are chosen with the ones already chosen taken out, against the ECO's 0.03 ns margin in all nine mode and corner scenes, the nets are routed and extracted again, a removal that breaks a slew or load limit is put back, and the ECO's rounds run again.
     - hold-trim-2; signoff-15: hold at the slow and fast corners in every mode
   * - P9
     - major
     - The wire between stages is a small term. Clock skew between the stages and a cell on the stage net matter more.
     - The settling time is the timer's slack on the synchronizer's own path, which takes both stages' clock arrivals. The floorplan check fails where Q does not drive the next D directly.
     - sync-stages; make mtbf on signoff-15's parasitics (runs/mtbf.rst)
   * - P10
     - minor
     - The synchronizer rule was missing from the plan, and a check at placement alone does not hold through the later stages.
     - Section 9.3 gives the 17 synchronizers, the 20 um rule from Q to the next D and the FIRM placement that the later stages keep.
     - sync-stages: distances at placement, after the tree and after the ECO. make mtbf reads the distances on the final layout
