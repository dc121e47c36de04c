==========================================
kingaroy-jb2 integration notes
==========================================

1 Design
========

The kingaroy-jb2 is a JBIG2 text-region codec delivered as one flat die,
``jb2_chip``, in IHP SG13G2. It holds the pad ring, six match lanes with a
192-symbol dictionary, eleven SRAMs and about 32,000 logic cells, and runs
its core at 125 MHz (core_clk 8.0 ns). The scanner's image processor sends
components on the north edge and takes the coded output on the east edge,
both on its own port clock. The host reaches the registers through SPI and
the test logic through JTAG, both on the south edge. The records, registers
and resets are given in the specification, and what is seen at the ports in
the interface document.

Release 2.0 is the six-lane derivative of release 1.1. It adds a sixth
lane with its dictionary bank, keeps the pinout, clocks and throughput, and
is laid out on a new outline. The die figures below are those of its
release run, signoff-10 (commit f0ff0d0), in which the sign-off command
gave SIGNOFF PASS on the six-lane layout with all 29 of its checks
passing. Every figure of these notes that comes from a run names it in the
title of its table, and every such table is that of run signoff-10.
Section 13 lists what is still open.

Release 3.0 is the 125 MHz speed grade of release 2.2. The function, RTL,
pinout and port budgets are those of release 2.2, and only the core_clk
period changes, from 8.474 ns to 8.0 ns, on a new mask set (section 6.1).
The tables of run signoff-10 were made at 8.474 ns and stand until the
release run of 3.0 gives its own.

.. table:: Die, run signoff-10

   ============================ ==========================================
   Quantity                     Value
   ============================ ==========================================
   die                          2,761 x 2,761 um, square
   core                         2,090.40 x 2,090.34 um
   pads                         72, each with a 70 um bond pad outside it
   logic cells                  30,186, with 806 clock gates
   standard-cell area           922,729 um2, 54.70% of the core with the
                                SRAMs
   SRAMs                        11 (6 banks, 3 context memories, 2 queues)
   ============================ ==========================================

2 Hand-off views
================

The receiving team gets the views below, each built by make from a clean
checkout. The layout views are written from the final database of the
layout flow (build/flow/jb2_chip.final.odb), the one that make gds streams
to GDS.

.. table:: Hand-off views

   ========================= ===================================== ===============
   View                      File                                  Made by
   ========================= ===================================== ===============
   synthesized netlist       build/synth/jb2_chip.v                make synth
   placed layout             build/flow/jb2_chip.place.def         make place
   GDS, seal ring and fill   build/flow/jb2_chip.gds               make gds
   final netlists            build/views/jb2_chip.v, jb2_chip.pg.v make views
   LEF abstract              build/views/jb2_chip.lef              make views
   Liberty timing models     build/views/jb2_chip_CORNER.lib       make views
   SPEF                      build/views/jb2_chip_CORNER.spef      make views
   constraints by mode       build/views/jb2_chip.MODE.sdc         make views
   constraint sources        constraints/func.sdc, shift.sdc,      in the
                             mbist.sdc (they source common.sdc     repository
                             and crossings.sdc)
   BIST and scan simulations build/netlist_sims, on                make
                             build/views/jb2_chip.v                netlist-sims
   IR drop report            build/signoff/jb2_chip/ir             make signoff
   electromigration report   build/checks/em.log                   make signoff
   hand-off folder           build/handoff, with MANIFEST.tsv      make handoff
   ========================= ===================================== ===============

make signoff runs the scan shift, memory BIST and reset simulations on the
simulation netlist of the views, build/views/jb2_chip.v, so that the
simulated netlist is the delivered one. The IR drop and electromigration reports carry the activity
of the testbench's workload over its peak window (specification, section
10.3).

2.1 Layout views
----------------

make views writes each view of the final layout in a session of its own,
into build/views, and fails when a file is missing or empty. The
parasitics are extracted in OpenROAD and the other views are written by the
router (tools/README.rst). CORNER stands for slow_1p08V_125C, typ_1p20V_25C
and fast_1p32V_m40C, and MODE for func, shift and mbist. The files are
listed below.

.. table:: Files of make views

   ================================ =============================================
   File                             Content
   ================================ =============================================
   jb2_chip.lef                     die outline, every port as a pin on its
                                    bond pad, every metal layer obstructed
   jb2_chip.v                       netlist for simulation and timing, without
                                    bond pads, pad corners and fillers
   jb2_chip.pg.v                    netlist for LVS, with every cell and supply
                                    connection
   jb2_chip.MODE.sdc                constraints of each mode after the clock
                                    tree
   jb2_chip_CORNER.spef             parasitics of the routed nets at that
                                    corner, with coupling capacitance
   jb2_chip_CORNER.lib              timing model of the die as one cell,
                                    jb2_chip, in functional mode
   ================================ =============================================

The LEF abstract has 56 pins. The 52 signal ports stand on TopMetal1 of
their bond pads. VDD, VSS, IOVDD and IOVSS stand on TopMetal2, with one
port for each supply pad (six for VDD and VSS, four for IOVDD and IOVSS).

Each timing model is characterized from the libraries and the SPEF of its
own corner alone, since a session that holds several corners gives the fast
model the slow delays. The corners take the library views below.

.. table:: Library views of each corner

   ================ ======================== =====================
   Corner           Pads                     SRAMs
   ================ ======================== =====================
   slow_1p08V_125C  slow_1p08V_3p0V_125C     slow_1p08V_125C
   typ_1p20V_25C    typ_1p2V_3p3V_25C        typ_1p20V_25C
   fast_1p32V_m40C  fast_1p32V_3p6V_m40C     fast_1p32V_m55C
   ================ ======================== =====================

Every port arc is timed as sign-off times the die: with propagated clocks,
the functional constraints (test_mode and scan_en held low) and their 5%
early and late derates, and the SPEF of the corner. The board's driving
cell (sg13g2_buf_4) stays on every input, so the arcs include its delay
into the port's pad and wire. The model must therefore be read with
set_input_transition at the board cell's input and without a driving cell
of its own. The figures also hold the die's 5% derates, so a reader's
set_timing_derate must leave the jb2_chip cell out. The table indices are listed below. The board point of the
constraints (0 ns and 5 pF) is one of them, so the model gives the figure
of the timing run there without interpolation.

.. table:: Table indices of the timing models

   ============================== ======================== ==================
   Variable                       Values                   Tables
   ============================== ======================== ==================
   input_net_transition           0, 0.25, 0.75 ns         clock to output
   total_output_net_capacitance   1, 3, 5, 8 pF            clock to output
   related_pin_transition         0, 0.25, 0.75 ns         setup, hold,
                                                           recovery, removal
   constrained_pin_transition     0, 0.25, 0.75 ns         as above
   ============================== ======================== ==================

Each figure is moved by 1 ps to the safe side of the timing run. A late
arc and an early arc of the same output stand in two timing groups, and
the early one carries sdf_cond, so a reader that takes the larger figure
for setup and the smaller for hold finds both. irq leaves through a
max_delay that ignores clock latency, so its arc is taken from the arrival
at its pad, which holds the latency of core_clk. code_clk is the forwarded
comp_clk and has a combinational arc from it. rst_n and jtag_trst_n are
given as recovery and removal arcs against the clocks of the registers that
they clear, and the SDC view carries their max_delay bound (section 11.1). The input capacitance is that of the port's pad and wire, as
the board's cell sees it. The models give IOVDD the pad library's voltage
of each corner and VDD the core voltage. Section 11 compares them with
sign-off.

Each SPEF is extracted as sign-off extracts its corner. The kit's rules are
nominal, so the wires are extracted once with the contact and via
resistances of the technology LEF, and the capacitance is then scaled by
the factor of the corner below. Resistance is the same at every corner.

.. table:: Capacitance factors

   ================ ======
   Corner           Factor
   ================ ======
   slow_1p08V_125C  1.12
   typ_1p20V_25C    1.00
   fast_1p32V_m40C  0.88
   ================ ======

The SPEF files also name the bond pads' pins, which jb2_chip.v leaves out,
and a timer reports those as not found. The 52 nets from the I/O cells to
the ports have no parasitics in them, as in sign-off's own files
(runs/port_paths.rst).

The SDC files are written by the timer rather than copied from
constraints/. Each holds one mode, with its clocks propagated and every
list of cells resolved to names of the final netlist, so it can be read
without the Tcl of the source files. The board's drive and load stay in
them, and the source files remain the ones to change.

3 Pinout
========

The die has 72 pads: 52 signal pads, six VDD and six VSS pads for the core,
and one IOVDD and one IOVSS pad on each edge for the pad ring. The slot is a
pad's place along its edge, counted from the west corner on the north and
south edges and from the south corner on the east and west edges. core_clk
takes slot 1 of the south edge, next to the southwest corner.

The table below is generated by doc/pinout.py from the final DEF of the
run (pad cells u_pad_* and g_*.u_pad, bond pads IO_BOND_*), checked against
the pad lists of flow/settings.tcl, with the budgets read from
constraints/func.sdc and constraints/shift.sdc. It must not be edited by
hand. Clock is the reference clock in functional mode, and Shift names its
clock only where it differs. Input and output delays are maximum figures,
and every minimum is 0 ns. "fall" marks a delay taken from the falling edge,
and "async" a port that the constraints bound only by a maximum delay from
or to the pad. Scan gives the chain of each scan input and output.

.. generated pinout begin

.. table:: Pads of the final layout, run signoff-17

   ===== ======== ================= =================== ====== ======== ================== ======================== =========
   Edge  Slot     Pad               Cell                Dir.   Clock    Functional         Shift                    Scan
   ===== ======== ================= =================== ====== ======== ================== ======================== =========
   north 1 of 23  comp_data[0]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 0
   north 2 of 23  comp_data[1]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 1
   north 3 of 23  comp_data[2]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 2
   north 4 of 23  comp_data[3]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 3
   north 5 of 23  comp_data[4]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 4
   north 6 of 23  comp_data[5]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 5
   north 7 of 23  comp_data[6]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 6
   north 8 of 23  comp_data[7]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 7
   north 9 of 23  u_pad_iovss_north sg13g2_IOPadIOVss   supply
   north 10 of 23 comp_valid        sg13g2_IOPadIn      in     comp_clk in 4.5 ns          in 20.0 ns
   north 11 of 23 comp_ready        sg13g2_IOPadOut16mA out    comp_clk out 2.0 ns         out 25.0 ns
   north 12 of 23 u_pad_vdd_north   sg13g2_IOPadVdd     supply
   north 13 of 23 u_pad_vss_north   sg13g2_IOPadVss     supply
   north 14 of 23 u_pad_iovdd_north sg13g2_IOPadIOVdd   supply
   north 15 of 23 comp_data[8]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 8
   north 16 of 23 comp_data[9]      sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 9
   north 17 of 23 comp_data[10]     sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 10
   north 18 of 23 comp_data[11]     sg13g2_IOPadIn      in     comp_clk in 4.5 ns          core_clk, in 20.0 ns     in 11
   north 19 of 23 comp_data[12]     sg13g2_IOPadIn      in     comp_clk in 4.5 ns          in 20.0 ns               in 12
   north 20 of 23 comp_data[13]     sg13g2_IOPadIn      in     comp_clk in 4.5 ns          spi_sclk, in 20.0 ns     in 13
   north 21 of 23 comp_data[14]     sg13g2_IOPadIn      in     comp_clk in 4.5 ns          in 20.0 ns
   north 22 of 23 comp_data[15]     sg13g2_IOPadIn      in     comp_clk in 4.5 ns          in 20.0 ns
   north 23 of 23 comp_clk          sg13g2_IOPadIn      in     comp_clk period 10 ns       period 40 ns
   east  1 of 23  code_data[0]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 0
   east  2 of 23  code_data[1]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 1
   east  3 of 23  code_data[2]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 2
   east  4 of 23  code_data[3]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 3
   east  5 of 23  code_data[4]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 4
   east  6 of 23  code_data[5]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 5
   east  7 of 23  code_data[6]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 6
   east  8 of 23  code_data[7]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 7
   east  9 of 23  u_pad_iovss_east  sg13g2_IOPadIOVss   supply
   east  10 of 23 code_valid        sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         out 25.0 ns
   east  11 of 23 code_ready        sg13g2_IOPadIn      in     code_clk in 4.5 ns          in 20.0 ns
   east  12 of 23 u_pad_vdd_east    sg13g2_IOPadVdd     supply
   east  13 of 23 u_pad_vss_east    sg13g2_IOPadVss     supply
   east  14 of 23 u_pad_iovdd_east  sg13g2_IOPadIOVdd   supply
   east  15 of 23 code_data[8]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 8
   east  16 of 23 code_data[9]      sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 9
   east  17 of 23 code_data[10]     sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 10
   east  18 of 23 code_data[11]     sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         core_clk, out 25.0 ns    out 11
   east  19 of 23 code_data[12]     sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         comp_clk, out 25.0 ns    out 12
   east  20 of 23 code_data[13]     sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         spi_sclk, out 25.0 ns    out 13
   east  21 of 23 code_data[14]     sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         out 25.0 ns
   east  22 of 23 code_data[15]     sg13g2_IOPadOut16mA out    code_clk out 5.0 ns         out 25.0 ns
   east  23 of 23 code_clk          sg13g2_IOPadOut16mA out    code_clk comp_clk forwarded comp_clk forwarded
   south 1 of 20  core_clk          sg13g2_IOPadIn      in     core_clk period 8 ns        period 40 ns
   south 2 of 20  rst_n             sg13g2_IOPadIn      in     none     async, max 8.0 ns  async, max 8.0 ns
   south 3 of 20  test_mode         sg13g2_IOPadIn      in     none     held at 0          held at 1                test mode
   south 4 of 20  scan_en           sg13g2_IOPadIn      in     none     held at 0          core_clk, in 20.0 ns     enable
   south 5 of 20  u_pad_vdd_south0  sg13g2_IOPadVdd     supply
   south 6 of 20  u_pad_vss_south0  sg13g2_IOPadVss     supply
   south 7 of 20  u_pad_iovdd_south sg13g2_IOPadIOVdd   supply
   south 8 of 20  u_pad_iovss_south sg13g2_IOPadIOVss   supply
   south 9 of 20  spi_sclk          sg13g2_IOPadIn      in     spi_sclk period 50 ns       period 40 ns, high 30 ns
   south 10 of 20 spi_cs_n          sg13g2_IOPadIn      in     spi_sclk in 20.0 ns         in 20.0 ns
   south 11 of 20 spi_mosi          sg13g2_IOPadIn      in     spi_sclk in 20.0 ns         in 20.0 ns
   south 12 of 20 spi_miso          sg13g2_IOPadOut16mA out    spi_sclk out 25.0 ns, fall  out 25.0 ns, fall
   south 13 of 20 irq               sg13g2_IOPadOut16mA out    none     async, max 8.0 ns  async, max 8.0 ns
   south 14 of 20 jtag_tck          sg13g2_IOPadIn      in     jtag_tck period 100 ns      period 100 ns
   south 15 of 20 u_pad_vdd_south1  sg13g2_IOPadVdd     supply
   south 16 of 20 u_pad_vss_south1  sg13g2_IOPadVss     supply
   south 17 of 20 jtag_tms          sg13g2_IOPadIn      in     jtag_tck in 20.0 ns         in 20.0 ns
   south 18 of 20 jtag_tdi          sg13g2_IOPadIn      in     jtag_tck in 20.0 ns         in 20.0 ns
   south 19 of 20 jtag_trst_n       sg13g2_IOPadIn      in     none     async, max 8.0 ns  async, max 8.0 ns
   south 20 of 20 jtag_tdo          sg13g2_IOPadOut16mA out    jtag_tck out 25.0 ns        out 25.0 ns
   west  1 of 6   u_pad_vdd_west0   sg13g2_IOPadVdd     supply
   west  2 of 6   u_pad_vss_west0   sg13g2_IOPadVss     supply
   west  3 of 6   u_pad_iovdd_west  sg13g2_IOPadIOVdd   supply
   west  4 of 6   u_pad_iovss_west  sg13g2_IOPadIOVss   supply
   west  5 of 6   u_pad_vdd_west1   sg13g2_IOPadVdd     supply
   west  6 of 6   u_pad_vss_west1   sg13g2_IOPadVss     supply
   ===== ======== ================= =================== ====== ======== ================== ======================== =========

.. generated pinout end

The table is written again with::

   make pinout PINOUT_BUILD=BUILD RUN=RUN

where BUILD is the build folder of a signed-off run and RUN its name. The
script also writes the supply table of section 5. It fails when a pad, bond
pad, constraint or report that it needs is missing, and when the pads of
the layout are not in the order of the settings, which make pinout shows
first on a layout with two pads swapped.

4 Board drive and load
======================

Every input is timed as driven by an sg13g2_buf_4 on the board, and every
output with a load of 5 pF (constraints/common.sdc). The 5 pF lie above the
2.1 pF (2,095 fF) to which the kit characterizes the output pad
sg13g2_IOPadOut16mA, but within its delay tables. Sign-off's max
capacitance report lists each of the 22 output pads at 5,000 fF against
that limit, and signoff/jb2_chip.toml excepts them, with this reason, in
its ``[[timing.macro_pin]]`` entry. The timing of every output therefore
rests on the pad tables extrapolated to 5 pF.

The pad delays with the board load are read from sign-off's timing reports
of the functional mode, as listed below. They include the 5% derate of the
constraints (late paths at 1.05, early at 0.95). The slew is the one at the
pin. code_data[2] is the output of least setup slack at the slow and
typical corners, and code_valid that of least hold slack at the fast
corner.

.. table:: Output pad delay at 5 pF, run signoff-10

   ================ ================ ================ ====== ========= =========
   Pad              Corner           Report, path     Edge   Delay     Slew
   ================ ================ ================ ====== ========= =========
   comp_ready       slow_1p08V_125C  setup, late      rise   3.684 ns  1.563 ns
   code_data[2]     slow_1p08V_125C  setup, late      rise   3.690 ns  1.563 ns
   code_data[0]     slow_1p08V_125C  setup, late      rise   3.762 ns  1.563 ns
   code_clk         slow_1p08V_125C  setup, early     rise   3.263 ns  1.563 ns
   code_clk         slow_1p08V_125C  hold, late       rise   3.615 ns  1.563 ns
   code_data[2]     typ_1p20V_25C    setup, late      rise   2.207 ns  1.026 ns
   code_valid       fast_1p32V_m40C  hold, early      fall   1.079 ns  0.705 ns
   code_clk         fast_1p32V_m40C  hold, late       rise   1.518 ns  0.734 ns
   ================ ================ ================ ====== ========= =========

code_data[0] has the largest pad delay of the slow setup report, because
the edge that reaches its pad is the slowest (0.357 ns against 0.300 ns or
less at the other pads of that report).

The comp_ready budget of 2.0 ns out leaves room for the pad's delay
inside the comp_clk period, and the path meets setup at the slow corner. A
board whose load on an output is well below 5 pF sees shorter pad delays
than these. A board that loads an output above 5 pF is outside what was
timed.

5 Supplies
==========

The die has two supplies, whose ranges are those of the timing corners.

.. table:: Supplies

   ============ ========= =============== ================ ====================
   Supply       Nominal   Corners         Pads             Feeds
   ============ ========= =============== ================ ====================
   VDD, VSS     1.2 V     1.08 to 1.32 V  6 VDD, 6 VSS     core logic, SRAMs
   IOVDD, IOVSS 3.3 V     3.0 to 3.6 V    4 IOVDD, 4 IOVSS I/O cells
   ============ ========= =============== ================ ====================

The core supply pads sit two pairs on the west edge, two on the south, one
on the north and one on the east. Each VDD and VSS pad feeds the core ring
through straps from its own rails, and the pad ring's rails also join the
pads of each net along the ring. The sign-off IR run feeds each net at the
feed points of signoff/jb2_chip.toml ``[power]``, which the power grid
stage writes at the pads' straps (8 for VDD and 15 for VSS).

The currents below are those of the IR run of the peak load, read by
doc/pinout.py from sign-off's ir/VDD.current.csv and ir/VSS.current.csv.
Every current that reaches the core crosses the inner edge of the pad rows,
and each crossing is counted to the nearest pad of its net on that edge.
Feeds is the number of feed points that lie at the pad. The IR run gives
the pads no load, so each net's total equals the power of the window less
the pads' own (section 10) at 1.2 V, which the script checks. A few
milliamperes run round the corners of the ring in its rails. They are
listed apart, and a pad next to a corner can carry up to that much more or
less than its figure. The last column is 1.25 times the peak, at which the
electromigration target is judged.

.. generated supply begin

.. table:: Core supply pad currents over the peak window, run signoff-17

   ===================== ===== ======== ===== ========= ===========
   Pad                   Edge  Slot     Feeds Peak (mA) x 1.25 (mA)
   ===================== ===== ======== ===== ========= ===========
   u_pad_vdd_north       north 12 of 23 1     21.0      26.3
   u_pad_vdd_east        east  12 of 23 1     28.7      35.9
   u_pad_vdd_south0      south 5 of 20  1     11.8      14.7
   u_pad_vdd_south1      south 15 of 20 1     11.6      14.5
   u_pad_vdd_west0       west  1 of 6   2     10.8      13.5
   u_pad_vdd_west1       west  5 of 6   2     3.4       4.3
   VDD total                            8     87.3      109.2
   VDD round the corners                      2.1
   u_pad_vss_north       north 13 of 23 2     20.4      25.5
   u_pad_vss_east        east  13 of 23 1     21.9      27.4
   u_pad_vss_south0      south 6 of 20  2     8.4       10.5
   u_pad_vss_south1      south 16 of 20 2     7.4       9.2
   u_pad_vss_west0       west  2 of 6   4     18.0      22.5
   u_pad_vss_west1       west  6 of 6   4     11.2      14.0
   VSS total                            15    87.3      109.1
   VSS round the corners                      1.6
   ===================== ===== ======== ===== ========= ===========

.. generated supply end

The on-die grid takes the whole static drop budget of the specification
(section 12.4) on each of VDD and VSS, measured from the pads. The slow
corner's 1.08 V is the voltage at the cells, so the package and board must
hold at least 1.12 V between the VDD and VSS pads at the peak load. The IO
supply currents were not analysed.

6 Clocks
========

The board provides four clocks, and the die returns one. They are
asynchronous to each other. Their periods are set by the constraints of
each mode, and their sources by the specification (section 7).

.. table:: Clocks

   ========= ============ ============= ======================== ==================================
   Clock     Functional   Shift         Pad                      Source
   ========= ============ ============= ======================== ==================================
   core_clk  8.0 to       40 ns         south, slot 1            board oscillator
             8.474 ns
   comp_clk  10.0 ns      40 ns         north, slot 23           image processor, with comp_data
   code_clk  as comp_clk  as comp_clk   east, slot 23, output    comp_clk forwarded with code_data
   spi_sclk  50 ns or     40 ns, high   south, slot 9            host, during frames only
             slower       for 30 ns
   jtag_tck  100 ns       100 ns        south, slot 14           tester or debug probe
   ========= ============ ============= ======================== ==================================

core_clk must run whenever the codec works. core_clk and comp_clk must
both run while rst_n or a datapath reset is released, since the releases
pass synchronizers on both clocks and both queues have a side on each.
comp_clk must also run while data moves on either port. spi_sclk may stop
between frames.

code_clk is comp_clk passed from its input pad straight to the code_clk
output pad, with no gate and no buffer on the way. The code_data outputs
launch on the comp_clk tree, and code_data and code_clk leave through the
same kind of pad, so the pad delays largely cancel at the receiver. The
delay from the comp_clk pin to the code_clk pin is given below. The early
figure is the capture path of the setup report, the late one that of the
hold report, both with the 5% derate.

.. table:: Forwarded clock, comp_clk pin to code_clk pin, run signoff-10

   ================ ========== ==========
   Corner           Early      Late
   ================ ========== ==========
   slow_1p08V_125C  3.415 ns   3.790 ns
   typ_1p20V_25C    2.043 ns   2.269 ns
   fast_1p32V_m40C  1.430 ns   1.588 ns
   ================ ========== ==========

A small part of each figure is the comp_clk input pad, and the rest is
the code_clk output pad at 5 pF. The core_clk tree measured as below on
the same run.

.. table:: core_clk tree, run signoff-10

   ==================================== ============ =============
   Figure                               Value        Limit
   ==================================== ============ =============
   insertion delay from the pad, slow   2.922 ns     3.5 ns
   skew, slow                           0.288 ns     0.7 ns
   insertion delay, typical and fast    1.923 and    3.5 ns
                                        1.339 ns
   skew, typical and fast               0.193 and    0.7 ns
                                        0.126 ns
   sign-off's latency, slow             2.822 ns
   ==================================== ============ =============

The insertion and skew figures are those of the project's clock check
(runs/checks.rst), which counts 8,387 sinks, 14 of them SRAM clock pins,
on the routed layout with extracted parasitics. The latency is that of
sign-off's clocks check.

6.1 Core clock period
---------------------

Release 3.0 is signed off at a core_clk period of 8.0 ns (125 MHz) in
functional and BIST modes. Setup and recovery on core_clk paths that close
at 8.0 ns also close at any longer period, and hold does not depend on the
period. The ports are timed on comp_clk, code_clk, spi_sclk and jtag_tck,
and in shift mode on the 40 ns shift clocks, none of which change, so no
port budget depends on the core_clk period. The part may therefore be run
at any core_clk period from 8.0 ns to 8.474 ns. At 8.474 ns (118 MHz), the
longest period of the specification's limits, it runs as the release 2.2
part does, with every port budget unchanged.

Within that range every cycle count of the specification and the interface
holds as it stands, and every time that the core counts in core_clk cycles
grows in proportion to the period. A host sees the same records, registers
and order of events at a longer period, and waits longer for them. The main
such times are listed below at both ends of the range. Section 8 gives the
start-up and section 9.3 the BIST times.

.. table:: Times counted in core_clk cycles

   ======================================== ======== ========= =========
   Figure                                   Cycles   8.0 ns    8.474 ns
   ======================================== ======== ========= =========
   32x32 refinement within bounds, at most  3,400    27.2 us   28.8 us
   32x32 refinement, encode, at most        3,436    27.5 us   29.1 us
   32x32 refinement, decode, at most        4,034    32.3 us   34.2 us
   32x32 component, exact match, at most    700      5.6 us    5.9 us
   datapath reset, both sides held at least 32       256 ns    271 ns
   SPI and TAP handshakes, settling after   4        32 ns     34 ns
   their reset
   ======================================== ======== ========= =========

The first refinement row holds while the values of each instance stay
within the bounds of the specification (section 4), and the next two give
the worst cases beyond them.

No rule of the RTL depends on the ratio of core_clk to comp_clk. The queues
pass Gray-coded pointers through two-stage synchronizers and hold each side
by valid and ready. The datapath reset holds both sides until the core has
seen the port side in reset and ends only when both sides are out of it,
and the BIST step on comp_clk is started and ended by toggles
(specification, sections 7 and 8.2). The longest record, a refined
INSTANCE of 68 words, takes 680 ns at its port, well inside the 5.6 us of
the shorter cycle limit, so the port rate bounds no stream in the range.
The SPI side sets no bound either. A read frame leaves eight spi_sclk
cycles (400 ns) between its request and the load of its read data, and the
register side takes about five core_clk cycles (40 ns at 8.0 ns) of them.

The one bound on the core period comes from the crossing constraints.
Every path between two clocks is held to 8.0 ns (constraints/crossings.sdc),
the longest bound that the specification's limits allow, so that the bits
of a Gray-coded pointer (specification, section 7) reach their synchronizer
within one period of the clock that launches them. At a core_clk period of
8.0 ns the bound equals that period, and a shorter period would need a
tighter bound. This sets the short end of the range.

6.2 Synchronizer MTBF
---------------------

The die has 17 two-stage synchronizers with 51 bits. They carry the queue
pointers, the handshake toggles and level controls between clocks, and the
release of each reset in core_clk and comp_clk. Every first stage is an
sg13g2_sdfrbpq_1, except in the TAP's status synchronizer, which uses
sg13g2_dfrbpq_1, and so is every second stage. In release 3.2
u_port_tx.u_sync_lock's second stage is an sg13g2_sdfrbpq_1 too, from
synthesis through the final DEF (runs/traces-3.2.rst, section 5). The MTBF
of each synchronizer is

   MTBF = exp(t_settle / tau) / (T0 x f_clock x f_data)

The resolution constant tau and the window T0 of the two masters were
characterized with ngspice on the kit's cell netlists at the slow corner
(slow models, 1.08 V, 125 C), as follows (run mtbf-3.0).

.. table:: Flip-flop figures at the slow corner, run mtbf-3.0

   ================ ========= ============= =================
   Master           tau       T0, data bit  T0, reset release
   ================ ========= ============= =================
   sg13g2_sdfrbpq_1 105.3 ps  58.3 ps       45.7 ps
   sg13g2_dfrbpq_1  111.7 ps  54.9 ps       not used
   ================ ========= ============= =================

tau is the larger of the edges' figures. T0 counts both sides of the
metastable point, the side that keeps the old value being taken as equal
to the capturing side that was measured.

Each first stage was characterized again driving its own stage wire,
the RC network of the net from its Q to the second stage's D as the slow
SPEF of the sign-off run gives it, with coupling capacitance grounded and
every load pin at its Liberty capacitance (run mtbf-wire-3.1, on release
3.1's layout). The wire adds up to 0.52 ns to the decks' clock-to-Q, on
the 130 fF net of u_resets.u_sync_core_dp, but moves tau by at most
0.54 ps on any edge, and by at most 0.17 ps in the figure that each
synchronizer takes. One wire fit, u_port_tx.u_sync_lock with D falling,
failed on its residual limit, so that synchronizer kept its 5 fF figures
there. On release 3.2's layout every wire fit passed (run mtbf-3.2).

t_settle is the setup slack from the first stage to the second on the
routed layout, at the slow corner with the sign-off parasitics, derates
and uncertainty. It holds the wire as the timer's clock-to-Q at the routed
load and the wire delay to D, and make mtbf fails when a stage net has no
parasitics in the SPEF. f_data is an upper bound on the toggles of the
input, taken from the specification's clocks, frames and reset lengths.
The results on the release 3.2 layout are given below, with the flop
figures at 5 fF and with the stage wires. runs/mtbf.rst gives every figure
and the rates' reasons.

.. table:: Synchronizer MTBF, release 3.2 layout, run mtbf-3.2

   ================================ ======== ==== ========== ========= ======== ========
   Synchronizer                     Clock    Bits t_settle   f_data    log10    log10
                                                                       MTBF,    MTBF,
                                                                       5 fF     wire
                                                                       (years)  (years)
   ================================ ======== ==== ========== ========= ======== ========
   u_in_queue.u_sync_wr_gray        core_clk 9    7.004 ns   100 MHz   15.5     15.6
   u_in_queue.u_sync_rd_gray        comp_clk 9    8.950 ns   125 MHz   23.6     23.6
   u_out_queue.u_sync_wr_gray       comp_clk 9    9.007 ns   125 MHz   23.8     23.8
   u_out_queue.u_sync_rd_gray       core_clk 9    6.984 ns   100 MHz   15.5     15.5
   u_regs.u_sync_toggle             core_clk 1    6.957 ns   0.833 MHz 17.4     17.4
   u_port_rx.u_sync_controls        comp_clk 2    8.975 ns   1.667 MHz 25.5     25.6
   u_port_tx.u_sync_lock            comp_clk 1    9.051 ns   0.833 MHz 26.2     26.1
   u_mbist.u_request_sync           core_clk 1    7.004 ns   2 MHz     17.2     17.3
   u_mbist.u_comp_request_sync      comp_clk 1    9.008 ns   27.8 MHz  24.5     24.5
   u_mbist.u_done_sync              core_clk 1    7.006 ns   27.8 MHz  16.1     16.1
   u_tap.u_status_sync              jtag_tck 2    99.280 ns  4 MHz     375.0    375.4
   u_resets.u_sync_comp_seen        core_clk 1    7.040 ns   7.8 MHz   16.8     16.8
   u_resets.u_sync_core             core_clk 1    7.038 ns   10 MHz    16.8     16.8
   u_resets.u_sync_comp             comp_clk 1    9.015 ns   10 MHz    25.1     25.1
   u_resets.u_sync_core_jtag        core_clk 1    7.037 ns   10 MHz    16.8     16.8
   u_resets.u_sync_core_dp          core_clk 1    7.037 ns   3.9 MHz   17.2     17.2
   u_resets.u_sync_comp_dp          comp_clk 1    9.015 ns   3.9 MHz   25.5     25.5
   ================================ ======== ==== ========== ========= ======== ========

The die's MTBF, with every failure rate added, is 10^15.1 years with the
stage wires in the decks, as with 5 fF on Q. Release 3.1's layout gave
10^13.2 years (run mtbf-wire-3.1, runs/mtbf.rst, section 8), set by
u_resets.u_sync_core_dp, whose stages stood 470 um apart and which had
6.05 ns of settling time, against 7.04 ns now. On release 3.2 every
synchronizer's stages stand side by side (specification, section 9.3),
and the worst is u_out_queue.u_sync_rd_gray. The decks hold no layout
parasitics of the cells, take the load pins as capacitors, and model no
crosstalk, and only the slow corner was run.

7 Resets
========

Every reset asserts asynchronously. The resets and their minimum lengths
are those of the specification (section 7), listed below.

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

The lengths in ns are host rules and do not change with the core_clk
period. Every register that a reset clears is cleared asynchronously, so a
reset needs no clock edge while it is asserted, only the time for the
assertion to pass the pads, which the constraints bound at 8 ns (section
11.1), and the reset nets behind them. At 8.0 ns the 100 ns of rst_n span
12 core_clk cycles (11 at 8.474 ns) and 10 comp_clk cycles, none of which
it needs. The datapath reset counts its own length in core_clk cycles
(section 6.1).

rst_n must be held low from power-up until both supplies are within range
and core_clk and comp_clk run, and then for at least its minimum length.
Each reset is released through a synchronizer in the domain that it
resets, except in the SPI logic and the TAP, which spi_cs_n, rst_n and
jtag_trst_n release directly (section 11.1). A reset on either side of a
queue is forwarded to the other side, so both ends of the stream return to
a record boundary. comp_ready and code_valid stay low while the logic
behind them is in reset.

Every reset of the stream path (rst_n and the datapath reset) clears
CTRL.PORT_EN, so comp_ready stays low until the host sets it again. The
datapath reset is started by writing CTRL.DP_RESET, and the bit reads 1
until it has finished on both sides of both queues. When JTAG is not used,
jtag_trst_n should be tied low, which holds the TAP in reset.

8 Start-up sequence
===================

After power-up the host brings the codec into use as follows. Register
addresses and fields are those of the specification, section 5.

1. Apply VDD and IOVDD with rst_n low, test_mode and scan_en low and
   jtag_trst_n low.
2. Start core_clk and comp_clk, keep rst_n low for at least 100 ns, then
   raise it.
3. Read ID over SPI and check its value. A frame may start at any time
   after rst_n rises. The register side takes requests within about ten
   core_clk cycles (80 ns) of the rise, and a frame raises its request no
   earlier than 375 ns after spi_cs_n falls.
4. Write THRESHOLD if its reset value does not suit, and IRQ_ENABLE, for
   example with END_DONE alone.
5. Bring the image processor to a record boundary, then set CTRL.PORT_EN.
   comp_ready rises when the input queue has room.
6. Send PAGE, the SYMBOL records, then COMPONENT records (encode) or CODE
   records (decode), then END. Take the output records from the code port.
7. On irq, read IRQ_STATUS, and clear END_DONE by writing 1 to its bit.
   INSTANCES and UNMATCHED give the counts of the region.

9 Test access
=============

9.1 Modes
---------

The die has three modes, set as below. test_mode and scan_en are tied low on
a board that does not test the die.

.. table:: Modes

   ============ ===================== ======================================================
   Mode         Pins                  Entered by
   ============ ===================== ======================================================
   functional   test_mode 0,          reset, then the start-up sequence of section 8
                scan_en 0
   scan         test_mode 1,          raising test_mode with rst_n high, and scan_en selects
                rst_n 1               shift (1) or capture (0)
   memory BIST  test_mode 0,          TAP instruction MBIST_CTRL, then MBIST_STATUS
                scan_en 0
   ============ ===================== ======================================================

9.2 Scan
--------

Every functional flip-flop except the TAP's is on one of 14 scan chains,
stitched by location in the layout. Chain k takes its scan input on
comp_data[k] and gives its scan output on code_data[k], for k from 0 to 13
(section 3). Each scan input reaches its chain through an AND gate with
test_mode beside the pad, so the scan paths are constant in functional
mode. scan_en selects shift (1) or capture (0) and is timed against
core_clk.

The tester shifts at 25 MHz. core_clk, comp_clk and spi_sclk run in phase
with a period of 40 ns, and spi_sclk must be high for the first 30 ns of
each cycle (constraints/shift.sdc), because chain 13 starts on a
falling-edge flip-flop. Scan inputs and scan_en have an input delay of
20 ns and scan outputs an output delay of 25 ns against the clock of their
chain. jtag_tck is not used by the chains. With test_mode high every reset
net follows rst_n alone (specification, section 7), so rst_n must stay high
through shift and capture, or the chains clear.

A capture pulse launches and captures on core_clk, comp_clk and spi_sclk
together, so shift mode times hold on the crossings between them, which
functional mode cuts (constraints/crossings.sdc), and the layout repairs
it. Only the crossings with jtag_tck keep their hold cut. The worst hold of
these crossings is given below for release 3.3's layout, from make
crossing-hold on the sign-off parasitics of run signoff-17-record.

.. table:: Shift-mode hold of the in-phase crossings, run signoff-17-record (ns)

   ==================== ========= ============ ============
   Launch to capture    Endpoints Slow corner  Fast corner
   ==================== ========= ============ ============
   comp_clk to core_clk 19        +0.543       +0.173
   core_clk to comp_clk 54        +1.534       +0.646
   spi_sclk to core_clk 20        +0.466       +0.130
   core_clk to spi_sclk 16        +2.064       +0.874
   ==================== ========= ============ ============

The chain lengths below are those of the scan stitch stage's report
(build/flow/reports/scan_chains.txt) of run signoff-17, 8,862 flip-flops
in all. The scan shift simulation on the hand-off netlist of the same run
measured each chain at its reported length, with 1,108 bits shifted in each
direction around one capture.

.. table:: Scan chains, run signoff-17

   ========= ========= ======== =============================
   Chains    Clock     Length   Pins
   ========= ========= ======== =============================
   0 to 5    core_clk  708      comp_data[0:5], code_data[0:5]
   6 to 11   core_clk  707      comp_data[6:11],
                                code_data[6:11]
   12        comp_clk  321      comp_data[12], code_data[12]
   13        spi_sclk  51       comp_data[13], code_data[13]
   ========= ========= ======== =============================

A full load of all chains takes as many shift cycles as the longest chain
has flip-flops, 40 ns each.

9.3 Memory BIST
---------------

The SRAMs are tested through the TAP with March C-, each port at its own
functional clock, so core_clk and comp_clk must both run at their
functional periods during a test. The instruction codes, the select bits of
MBIST_CTRL and the status bits of MBIST_STATUS are given in the
specification (section 8.2). The host or tester follows these steps:

1. Load MBIST_CTRL into the instruction register, shift in the select bits
   of one group, and end with Update-DR, which starts the test.
2. Load MBIST_STATUS and read it until done is set, then read the fail bits.
3. Repeat for the next group.
4. Write CTRL.DP_RESET, wait until it reads 0, and set CTRL.PORT_EN before
   the stream is used again.

BIST entry sets STATUS.BIST_LOCK, which holds comp_ready and code_valid low
until the datapath reset of step 4. The SRAMs must be tested in groups that
draw less than the peak load.

March C- makes ten accesses a word. A step on core_clk takes 5,120 cycles
over the 512 addresses of its controller, on the queues' 256-word ports as
well, and five more to enter and leave. The step on comp_clk takes 2,565
comp_clk cycles over 256 words. With the handshakes, each group sets done
after the cycles below, counted from the Update-DR that starts it. The
times at 8.0 ns follow from these counts and the RTL, and no netlist has
been simulated at that period yet.

.. table:: BIST groups, cycles to done

   ================= =========== =========== ========================= ========
   Group             MBIST_CTRL  Ports       Cycles                    8.0 ns
   ================= =========== =========== ========================= ========
   u_bank0 to 2      0x007       0 to 2      about 5,135 core_clk      41.1 us
   u_bank3 to 5      0x038       3 to 5      about 5,135 core_clk      41.1 us
   context memories  0x1C0       6 to 11     about 10,260 core_clk     82.1 us
   queues            0x600       12 to 15    about 5,140 core_clk and  66.8 us
                                             2,570 comp_clk
   ================= =========== =========== ========================= ========

The done bit passes a two-stage synchronizer on jtag_tck and is captured
at the start of a 23-cycle scan of MBIST_STATUS, so a tester that scans
back to back has it 22 to 45 jtag_tck cycles after it is set. The groups of
the table below are those of the BIST simulation, which passed on the
hand-off netlist of run signoff-10, at a core_clk period of 8.474 ns, with
a fault planted in each of the 16 ports. Its time runs from the start to
the end of the first status scan with done set. The power is that of
sign-off's power check over each group's window at 8.0 ns, from make
power-runs on the layout of run signoff-17, with each SRAM copy's own
clock energy (runs/signoff-17.rst, section 5), beside the other
workloads.

.. table:: BIST groups and power, times of run signoff-10, power of run signoff-17

   ================= =========== =========== ========= ==========
   Group or window   MBIST_CTRL  Ports       Time      Power
   ================= =========== =========== ========= ==========
   u_bank0 to 2      0x007       0 to 2      47.0 us   51.49 mW
   u_bank3 to 5      0x038       3 to 5      47.0 us   51.42 mW
   context memories  0x1C0       6 to 11     90.7 us   29.71 mW
   queues            0x600       12 to 15    72.3 us   25.58 mW
   exact stream                                        90.47 mW
   typical window                                      87.99 mW
   peak load                                           106.89 mW
   ================= =========== =========== ========= ==========

Every group and every other workload draws less than the peak load, as
make power-runs requires. The exact stream comes closest, 16.42 mW below
it.

10 Power, IR drop and electromigration
======================================

Sign-off takes power over the peak load, the search burst of the workload
run's full-read phase, in which every lane reads every pair of every
candidate with no symbol skipped, refinement pixels are coded and both
ports stream (specification, section 10.3). Static IR drop is judged at
that power, and electromigration at 1.25 times its current against 60% of
the technology LEF's DC limits. The figures of run signoff-17 are listed
below.

.. table:: Power and supply figures, run signoff-17

   =============================== ============================== ==============
   Figure                          Value                          Limit
   =============================== ============================== ==============
   power at the peak load          111.91 mW by sign-off,         110 mW
                                   106.89 mW with each SRAM
                                   copy's own clock energy
   of which clock network          19.33 mW
   of which registers              22.47 mW
   of which SRAMs                  59.99 mW by sign-off, 54.98 mW
                                   with each copy's own energy
   of which pads                   7.18 mW
   typical window                  87.99 mW, own energy
   static IR drop, worst           0.502% (6.02 mV, VDD)          1.6%
   static IR drop, VSS             0.305% (3.66 mV)               1.6%
   electromigration, worst         48.8% of the bar, Metal1 rail  100% of the
                                   of VDD, 0.129 mA over 0.44 um  bar
   clock trunk current, worst      23.0% of the bar, 0.0221 mA    100% of the
                                   on clknet_1_0__f__00661_       bar
                                   Metal1
   =============================== ============================== ==============

The peak load misses the specification's target of 100 mW, and sign-off's
figure is 1.91 mW over the limit because its SRAM clock energy gives all
three context SRAMs u_ctx0's figure (signoff/pending, runs/signoff-17.rst,
section 5). A board supply sized for the peak load should take 111.91 mW.
The typical window is the workload's refinement stream with symbols
skipped, release 3.2's window. The split by group is that of make
power-record from sign-off's instance table. The IR drop figures are
sign-off's own, and the electromigration and trunk figures those of the
project's checks on the same IR run (runs/checks.rst). Each check failed
first on its bad input, as it must. The drop is that of the die alone, from
the pads inward. The drop in the package and board comes on top of it
(section 5).

11 Parasitics and timing models by corner
=========================================

make views-compare reads the SPEF of each corner against sign-off's own
and every port arc of the models against sign-off's timing of the same
path, and writes both comparisons, arc by arc, to
build/views/reports/compare.rst. On release 2.0 (run signoff-10) the
three SPEF files equal sign-off's on all 43,767 nets: 556.754, 497.102 and
437.449 pF of wire capacitance at the slow, typical and fast corners, and
8,914.02 kohm at each, with no net off by more than 0.001%.

The models are read at the board point of the constraints: no transition
at the board cell's input and the 5 pF load. Setup, hold, recovery and
removal are taken against the clock pin without uncertainty, and delays
run from the clock edge. Sign-off's figure is its report where it holds
the same path. Otherwise the path is timed in OpenROAD with sign-off's SPEF
of the corner and jb2_chip.func.sdc, and that run must give sign-off's
figure to 1.5 ps on every port path that sign-off does report. A late
delay, a setup or recovery and a hold or removal figure of the model must
not lie below sign-off's, an early delay not above it, and each must lie
within 3% or 50 ps of it, whichever is larger. The comparison fails on any
other arc and names it.

Each model holds 190 arcs, and all 570 pass. The table below gives the
largest difference of each group of ports and kind of arc at each corner,
as model less sign-off.

.. table:: Timing models against sign-off, run signoff-10

   ===================== ================== ======== ============= =============
   Ports                 Arcs               Per      Slow, typical Largest
                                            corner   and fast (ns) share (%)
   ===================== ================== ======== ============= =============
   comp_data[*]          setup, hold        64       +0.001        +0.30
   comp_valid            setup, hold        4        +0.001        +0.22
   code_ready            setup, hold        4        +0.001        +5.71
   spi_mosi, jtag_tdi,   setup, hold        12       +0.001        +0.34
   jtag_tms
   spi_cs_n              recovery, removal  4        +0.001        +1.45
   rst_n                 recovery, removal  8        +0.001        +0.25
   jtag_trst_n           recovery, removal  6        +0.001        +1.61
   code_data[*]          delay late         32       +0.001        +0.04
   code_data[*]          delay early        32       -0.001        -0.04
   code_valid,           delay late         6        +0.001        +0.04
   comp_ready, irq
   code_valid,           delay early        6        -0.001        -0.05
   comp_ready, irq
   spi_miso, jtag_tdo    delay late         4        +0.001        +0.04
   spi_miso, jtag_tdo    delay early        4        -0.001        -0.05
   code_clk              forwarded clock    4        +/-0.001      -0.07, +0.06
   ===================== ================== ======== ============= =============

Every figure lies 1 ps on the safe side, as the models are written (section
2). The one exception is the recovery of spi_cs_n against the rising edge
of spi_sclk at the slow corner, at 1.1 ps, where the characterization and
the timing run differ by 0.1 ps in their SPEF. The largest share, that of
code_ready's setup requirement at the fast corner, is 1 ps of 0.018 ns
(-0.0165 against -0.0175 ns). The comparison ran with its four bad cases
first, and each failed it as it must::

   views: bad case views_setup_falling fails: compare views: slow_1p08V_125C: the model lacks comp_data[0] setup_rising rise_constraint from comp_clk
   views: bad case views_release_1_0 fails: compare views: slow_1p08V_125C: code_data[14] rising_edge cell_rise from comp_clk, late: model 6.7180 ns below sign-off 7.3102 ns
   views: bad case views_reset_arcs_missing fails: compare views: slow_1p08V_125C: the model lacks rst_n recovery_rising rise_constraint from core_clk
   views: bad case views_reset_recovery_short fails: compare views: slow_1p08V_125C: rst_n recovery_rising rise_constraint from core_clk: model -5.0000 ns below sign-off 0.6681 ns

11.1 Reset arcs
---------------

rst_n and jtag_trst_n are asserted asynchronously. The constraints bound
each of them from its pad by a max_delay of 8 ns that ignores clock
latency, with its hold check cut, so sign-off times them to no clock edge.
Every Liberty timing arc is stated against a related pin, so none can
hold a bound from an input into the die on its own. The bound therefore stays in the SDC view (jb2_chip.func.sdc), where
sign-off times it, and the models state each reset as recovery and removal
checks against the clock of every register that it clears directly. These
are the two stages of each reset synchronizer of core_clk and comp_clk, and
the SPI and TAP registers, which spi_sclk and jtag_tck clear without a
synchronizer. Each model holds the 14 arcs below, and 190 arcs in all.

.. table:: Reset arcs of the timing models

   =========== ======== ======= =============================================
   Reset       Clock    Edge    Registers cleared
   =========== ======== ======= =============================================
   rst_n       core_clk rising  u_sync_core, u_sync_core_dp
   rst_n       comp_clk rising  u_sync_comp, u_sync_comp_dp
   rst_n       spi_sclk rising  SPI frame registers
   rst_n       spi_sclk falling spi_miso register
   jtag_trst_n core_clk rising  u_sync_core_jtag
   jtag_trst_n jtag_tck rising  TAP registers
   jtag_trst_n jtag_tck falling jtag_tdo register
   =========== ======== ======= =============================================

Each arc has a recovery and a removal table over the clock's and the
reset's transition at the board cell's input, and is read like the other
check arcs (section 2). A recovery figure is the time by which the rising
edge of the reset must precede the clock edge, both at the board cell's
input, for the registers to leave reset at that edge. A removal figure is
the time by which it must follow the edge for them to leave reset at the
next one. A negative figure allows the reset that much after (recovery) or
before (removal) the edge. The arcs are characterized as the others are,
from the die's port paths at each table point, with the corner's SPEF, the
5% derates and the board cell, but with the bound and its hold cut taken
off and each reset timed from the edge of one clock at a time. The figures
of the release models at the board point are listed below.

.. table:: Reset arcs at the board point, run signoff-10 (ns)

   =========== ================= ======== ======== ======== ======== ======== ========
   Reset       Clock, edge       Recovery Recovery Recovery Removal  Removal  Removal
                                 slow     typical  fast     slow     typical  fast
   =========== ================= ======== ======== ======== ======== ======== ========
   rst_n       core_clk rising   0.669    0.386    0.239    0.719    0.483    0.345
   rst_n       comp_clk rising   1.860    1.147    0.754    -0.921   -0.577   -0.406
   rst_n       spi_sclk rising   2.741    1.655    1.042    -0.692   -0.433   -0.303
   rst_n       spi_sclk falling  0.381    0.205    0.139    0.177    0.139    0.086
   jtag_trst_n core_clk rising   0.348    0.102    -0.061   0.413    0.368    0.359
   jtag_trst_n jtag_tck rising   2.371    1.340    0.749    -1.292   -0.705   -0.366
   jtag_trst_n jtag_tck falling  0.685    0.323    0.135    -0.133   0.012    0.082
   =========== ================= ======== ======== ======== ======== ======== ========

A board that releases a reset from an asynchronous source sets no input
delay on it and keeps the bound of the SDC view, and the arcs are then not
timed. A release inside the window of core_clk or comp_clk is taken by the
synchronizer one cycle later or not at all. The SPI and TAP registers have
no synchronizer, so spi_sclk must be still while rst_n rises (no frame
starts before, section 8), and TMS must be high while jtag_trst_n rises,
which keeps the TAP in Test-Logic-Reset whichever edge of jtag_tck comes
first. A board that releases a reset from a clocked source sets its input
delay against that clock and cuts the paths from that clock to the others,
since a timer otherwise takes the reset's checks against every clock of the
model as crossings.

make views-compare holds the reset arcs to the port timing run without the
bound. That run must give the slack that sign-off lists at every pin under
the bound to 1.5 ps, 94 pins at each corner, and the data path of each
recovery arc must be the bounded path of the same pin and edge. The
removal arcs have no sign-off figure, since sign-off cuts hold checks from
the resets, and their data paths are the same paths at the early derate.
In run signoff-10 sign-off lists the pin of every recovery arc with a path
from that arc's own reset, so each recovery arc is tied to sign-off's
slack. Every reset arc lies 1 ps on the safe side, and all 570 arcs of run
signoff-10 pass. Sign-off's least slack under the bound is listed below,
as the timing run gives it to 0.1 ps.

.. table:: Least slack under the reset bound, run signoff-10

   =========== ===================================== ======== ======== ========
   Reset       Pin                                   Slow     Typical  Fast
   =========== ===================================== ======== ======== ========
   rst_n       u_sync_comp_dp.u_test_select, A1      4.023 ns 5.445 ns 6.281 ns
   jtag_trst_n u_tap.instruction, RESET_B            4.444 ns 5.901 ns 6.735 ns
   =========== ===================================== ======== ======== ========

The least slack of rst_n lies at the test-mode select in front of the
comp_clk datapath reset synchronizer, where the bounded path ends with a
required time of 8 ns.

12 Hand-off folder
==================

make handoff gathers the delivered files of a build that make signoff has
made into build/handoff and rebuilds nothing but the comparison of section
11, which runs first and stops the hand-off when it fails. The views are those that
tools/views.mk lists, so that a view added or renamed there is delivered
and checked as well. On the build of run signoff-10 the folder holds the
34 files below, 449 MB in all.

.. table:: Contents of build/handoff, run signoff-10

   ========== ============================================== ================
   Folder     Files                                          Made by
   ========== ============================================== ================
   (top)      jb2_chip.gds, with seal ring and metal fill    make gds
   views      LEF, jb2_chip.v, jb2_chip.pg.v, the SPEF and   make views
              Liberty of each corner, the SDC of each mode
   signoff    report.json, sign-off's report with its power  make signoff
              and IR figures and the checksums of its inputs
   ir         VDD.log and VSS.log with the worst drop, the   make signoff
              voltage at every supply pin (NET.voltage.csv)
              and the current in every grid segment
              (NET.current.csv)
   power      power.log, instances.tsv with the internal,    make signoff
              switching and leakage power of every instance
   activity   activity.tcl with the toggle rate and duty of  make signoff
              every pin, run.log with the bench figures
   activity   window.txt, the run and window of the activity make handoff
   checks     em.log, trunk.log                              make check-em,
                                                             check-trunk
   sims       scan, BIST and reset simulation logs, each     make scan-sim,
              with its bad input                             bist-sim, reset-x
   ========== ============================================== ================

MANIFEST.tsv has one row a file, with its name in the folder, its size in
bytes, its SHA-256, the make target that built it, the commit checked out
when the folder was gathered, whether that tree was clean or dirty, and the
build path that it was copied from. The commit is that of the checkout
which gathered the folder. The sources that sign-off read are held by
their checksums in signoff/report.json.

The activity window is read from the command of sign-off's activity run.
It must equal the bench figures that the sign-off configuration names for
its power window (peak_start_ns and peak_end_ns) and the window that the
power check reports, or make handoff fails. In run signoff-10 it is the
workload run (test=workload) from 182,786 ns to 186,709 ns, 3,923 ns long.

make handoff fails, and removes build/handoff, when a listed file is
missing or empty, when the first line of scan.log, bist.log or
reset_x_netlist.log gives another SHA-256 than that of the delivered
jb2_chip.v, when the GDS differs from the one that sign-off read, or when
an IR log has no worst drop, or a check or simulation log no PASS or FAIL
line. The simulations are matched to the netlist by content, so a run on
another path with the same content is accepted. Each bad list in
tests/cases/handoff_*.sed must be refused before the real list is checked.
On the build of run signoff-10 the three bad lists were refused and the
real list passed::

   handoff_missing_em fails the hand-off check as it must
   handoff_placed_netlist fails the hand-off check as it must
   handoff_seal_ring_gds fails the hand-off check as it must
   PASS handoff: 34 files, 449 MB, commit f0ff0d025f81 (clean tree) in build/handoff

The folder was gathered in the clean checkout of commit f0ff0d0 that run
signoff-10 built, so the manifest names that commit. The netlist
simulations and the project's checks in it ran on that build, on the
simulation netlist that the views hold.

13 Pending items and known limits
=================================

Release 3.3 (run signoff-17, from clean checkouts of commit bc1938f)
gave SIGNOFF PASS with 30 passed in make signoff and in the release run, and on its build the project's clock, EM and trunk checks, the netlist simulations and the power runs passed. make handoff was not run for this release. Three rows of the project's own stand in
signoff/pending, none of which the sign-off command judges:

* The peak load draws 106.89 mW with each SRAM copy's own clock energy,
  above the target of 100 mW (specification, section 16.4).
* Sign-off's power of the peak load is 111.91 mW, 1.91 mW above the limit
  of 110 mW, because the configuration adds u_ctx0's SRAM clock gap to all
  three context SRAMs. IR drop and EM are judged at that figure.
* The refinement cycle limit is missed by instances whose values leave the
  bounds of specification section 4, as the open items below give.

The open items are:

* The removal figures of the reset arcs are checked only against the
  project's own timing run, since sign-off cuts hold checks from the
  resets (section 11.1).
* No timer above the die has read the reset arcs. A timer that reads a
  model with an input delay on a reset against one clock times the arcs of
  the other clocks as crossings, which the integrator must cut (section
  11.1).
* The refinement limit of 3,400 cycles holds only within the bounds on the
  values of an instance that the specification (section 4) gives, and is
  missed beyond them. A refined 32x32 instance takes up to 3,436 cycles in
  encode, where one instance moves 4,436 or more strips and columns, and up
  to 4,034 in decode, where every integer takes 38 decisions (run
  cycles-37, design review, finding S5). The limit of 700 cycles holds for
  every stream.

The known limits are:

* The dictionary holds 32 symbols a lane, 192 at six lanes. Further SYMBOL
  records are dropped and set STATUS.OVERFLOW.
* Components and symbols are at most 32 by 32 pixels, and the text region
  parameters are fixed (specification, section 1.1). The host writes the
  region segment header itself.
* A component that matches no symbol is returned for the host to code as a
  generic region.
* In decode the coder waits for further CODE records if they run out before
  the region ends. A datapath reset recovers from a truncated region.
* After memory BIST the stream path stays blocked until a datapath reset.
* Output timing rests on the pad tables beyond their 2.1 pF (section 4).
* The power runs use a zero-delay simulation, so glitch power is left out
  (runs/power.rst).
* No view has been used in a design above the die yet.
