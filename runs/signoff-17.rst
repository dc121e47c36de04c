=========================================
Run record: signoff-17, release 3.3
=========================================

1 Run
=====

Release 3.3 is a new mask set. It mends two functions, times shift-mode hold
between the clocks that the tester pulses together, and corrects the reason
of one crossing waiver (section 2).

The layout was built first in a scratch build of the RTL and constraints
(run layout-33, commit 2825fd3's layout inputs, which 1f496c7 keeps), and
its physical checks were run with sign-off's command alone. runs/signoff.csv
was then renewed with ``make signoff-record THREADS=8`` in run
signoff-17-record, a clean clone of 1f496c7 with an empty build folder,
which gave SIGNOFF PASS with 28 passed. That clone stood outside the
workspace of the lock, so its lock check was not applicable, and the runs
on the release commit compared the lock. Its final DEF is byte for byte
that of layout-33. The release commit bc1938f changes only the csv.

Two new clean clones of bc1938f, each with an empty build folder, then ran:

* ``make signoff THREADS=8``: the sign-off command gave SIGNOFF PASS with 30 passed, the lock compared, and the own steps passed 4 of 4 (netlist simulations, checks, power runs).
* ``make gds views THREADS=8`` and ``signoff run signoff/jb2_chip.toml
  --release --out build/signoff-release/jb2_chip``: SIGNOFF PASS with 30 passed, the lock compared (2 of 2).
* CI, ``make -k ci THREADS=8`` through .ci/run with an empty HOME, on a
  third clone: 10 of 10 passed in 21 min 37 s.

2 Change
========

* A SYMBOL record that arrives while SYMBOLS is a power of two, after an
  encode page has taken its first COMPONENT record, is dropped as one
  beyond the last slot and sets OVERFLOW (rtl/jb2_parser.sv). Before, it
  was stored, and the coder, which loads the ID length from the live
  count, coded the region's later IDs one bit longer than its earlier ones,
  which no single region header describes.
* The decoder keeps each decoded integer whole. CURT had 3 bits and the
  decoded value and RDW, RDH, RDX and RDY 18, so an IAIT value of -8 gave
  T = STRIPT and an RDX of 2^18 + k placed the reference k columns away.
  floor(RDW / 2) + RDX and floor(RDH / 2) + RDY are now summed exactly in
  two 34-bit registers and held between -128 and 127 (rtl/jb2_coder.sv).
* In shift mode the crossings between core_clk, comp_clk and spi_sclk keep
  their 8.0 ns bounds and lose their hold cut, so that the layout repairs
  their hold (constraints/crossings.sdc). The jtag_tck crossings keep it.
* The waiver of u_regs.rd_data and the sticky fail bits gives the read
  frame's own timing as its reason (signoff/jb2_chip.toml).
* The floorplan's growth rule allows one row over the frozen core with the
  sites of that row, as specification section 12.1 states. Its site
  clause had allowed no row at all (flow/floorplan.tcl).

runs/bench.rst, section 11, gives the two new tests, symbol_length and
wide_values, which fail on release 3.2.1's RTL and pass on this one.

3 Layout
========

The coder's wider values first gave 122 more flip-flops and a netlist of
555 rows, which stopped the floorplan. Summing the offsets in place of
four wide registers and forming the value from the result registers left
31 more flip-flops and 5,290 um2 more cells. The figures below are from
the reports of layout-33 and signoff-17-record.

.. table:: Layout figures against release 3.2.1

   ================================= ================ ================
   Figure                            3.2.1            3.3
                                     (signoff-16)     (signoff-17-record)
   ================================= ================ ================
   synthesized logic cells           30,643           30,983
   registers                         8,843            8,874
   netlist in the frozen core        51.96%           52.09%
   global route overflow, tracks     783              92
   cells after the ECO stage         45,067           45,807
   routed utilization                55.01%           55.39%
   setup, func, slow corner          +0.242 ns        +0.399 ns
   hold, worst mode and corner       +0.016 ns        +0.026 ns
   clock insertion, slow corner      2.918 ns         3.399 ns
   clock skew, slow corner           0.431 ns         0.420 ns
   DRC, LVS                          clean            clean
   ================================= ================ ================

The overflow and ECO cell count of 3.2.1 are those of its rebuild (run
rebuild-3.2.1, the layout of 9318656, whose layout inputs are fa34862's).
The insertion delay rose by 0.481 ns to within 0.101 ns of the limit of 3.5
ns. The tree was built on the new placement and its cause was not traced.

4 Shift-mode hold on the crossings
==================================

make crossing-hold times the four crossings between the in-phase clocks
with the shift constraints, one corner a session. On release 3.2.1's layout
(rebuild-3.2.1, with the router's nominal extraction, run
crossing-hold-3.2.1) the cut holds would have failed. On the new layout,
with sign-off's parasitics of signoff-17-record, every endpoint meets hold:

.. table:: Worst shift-mode hold, ns (endpoints below zero)

   ==================== ========= ================ ================ ================ ================
   Launch to capture    Endpoints 3.2.1 slow       3.2.1 fast       3.3 slow         3.3 fast
   ==================== ========= ================ ================ ================ ================
   comp_clk to core_clk 19        -0.545 (19)      -0.332 (19)      +0.543 (0)       +0.173 (0)
   core_clk to comp_clk 54        +1.055 (0)       +0.445 (0)       +1.534 (0)       +0.646 (0)
   spi_sclk to core_clk 20        -1.001 (20)      -0.516 (20)      +0.466 (0)       +0.130 (0)
   core_clk to spi_sclk 16        +1.629 (0)       +0.705 (0)       +2.064 (0)       +0.874 (0)
   ==================== ========= ================ ================ ================ ================

Release 3.2.1's worst paths ran from u_out_queue.rd_gray into its
synchronizer and from u_spi.write_data into u_regs.access_wdata. The new
layout's worst run from the BIST done toggle and from the SPI request
toggle into their synchronizers. The functional constraints fail the script
with all four crossings missing, as they must. Sign-off's own hold in shift
mode is +0.026 ns at the fast corner, the same worst as func.

5 Power, IR drop and electromigration
=====================================

make power-record on signoff-17-record's power files and make power-runs,
a step of make signoff on signoff-17's build, give the figures below
against release 3.2.1 (runs/signoff-16.rst, section 4). Each SRAM copy's
own clock energy replaces the configuration's 8.62 mW in the own column.

.. table:: Power at the peak load and the other workloads, mW

   ============================ ============ ============
   Figure                       signoff-16   signoff-17
   ============================ ============ ============
   sign-off's figure, peak      110.50       111.91
   own figure, peak             105.49       106.89
   SRAMs, sign-off's figure     59.99        59.99
   registers                    22.43        22.47
   clock network                17.69        19.33
   pads                         7.18         7.18
   other logic                  3.22         2.94
   typical window, own          86.53        87.99
   exact stream, own            89.85        90.47
   decode, own                  34.15        35.21
   BIST groups 0 to 3, own      50.82 to     51.49 to
                                24.90        25.58
   ============================ ============ ============

The peak load draws 106.89 mW, 0.855 nJ a core cycle, 1.40 mW more than
release 3.2.1, of which the clock network takes 1.64 mW on the new tree.
The SRAMs' gaps are those of release 3.2.1 (u_ctx0 2.486 mW against the
configured 2.50), and make check-sram-power passed. Every other workload
draws less than the peak load. The target of 100 mW is missed by 6.89 mW
and sign-off's figure is 1.91 mW over the limit of 110 mW, both 'own:' rows
of signoff/pending. Sign-off's static IR drop is 0.502% (6.02 mV) on VDD
and 0.305% (3.66 mV) on VSS. The project's EM check gives 48.8% of the
derated limit on a Metal1 rail of VDD at (1908.89, 2215.08), 0.129 mA over
0.44 um, against 38.5%, and the trunk check 23.0% on clknet_1_0__f__00661_,
against 32.1%. Each own check failed first on its bad inputs.

6 Mutants
=========

signoff-17-record's mutants check caught 26 of 30 over the whole draw and
18 of 20 in control logic. The survivors are those of release 3.2.1: 0, 7,
22 and 30, and in control logic 95 and ref_restart never reset, now
numbered 102.

7 Not checked
=============

No fault simulation was run. The length rule's end at a datapath reset or
rst_n in mid-page is checked by the model's self-test only, and wide_values
reads no register (runs/bench.rst, section 11.3). The rise of the clock
insertion delay was not traced. The bench's runs took 61 to 79 s against
sign-off's note of 40 s.
