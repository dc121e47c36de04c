==========================================
kingaroy-jb2 make targets
==========================================

1 Build
=======

The Makefile builds ``jb2_chip`` from this checkout and the installed
tools, and every target is run from the top of the checkout. Outputs are
written to the build folder, BUILD (build/ by default), and the layout
stages run on THREADS threads (8 by default). A stage depends on a content
stamp of its scripts in build/stamps, not on their dates, so a checkout or
a touched file with the same content redoes nothing. The Makefile includes
the rules that name the team's tools (tools/*.mk), the project's own checks
and reports (signoff/*.mk), the hand-off folder (handoff/handoff.mk) and the
synchronizer figures (char/char.mk). The rules take the kit from PDK_ROOT,
the layout platform from FLOW_HOME and a Python with the KLayout module from
PYTHON_EXE.

The folders of the checkout are listed below.

.. table:: Folders

   ============ ==============================================================
   Folder       Contents
   ============ ==============================================================
   doc          specification, interface, design review, units, integration
                and make targets
   rtl          SystemVerilog, one module a file
   tb           the chip testbench
   model        the reference model and the case generator
   tests        test cases from the model, the flow's bad inputs and the
                netlist simulation benches
   constraints  SDC by mode: func, shift, mbist
   flow         layout stages (OpenROAD Tcl), checks and settings
   signoff      sign-off configuration, locked limits and the project's checks
   char         flip-flop characterization decks and the MTBF figures
   handoff      the hand-off folder's rules and manifest
   tools        rules and scripts that name the team's tools
   runs         the table of runs, a record of each and the release record
   ============ ==============================================================

ECO_BASE selects how the routed layout is made. At its default, commit
8401dc2, the layout of release 3.0 is rebuilt from that commit in
build/base, and the change of the RTL is mapped onto its spare cells in
metal and vias alone, which is how release 3.1 is built. With ``ECO_BASE=``
the layout is placed and routed from this checkout's netlist, as release
3.0 was.

Every rule target of the Makefile and its includes is listed in section 2,
except FORCE, which only makes a content stamp be taken again. Most checks
and reports also run bad inputs from tests/cases, each of which must fail,
and a bad input that passes fails the target.

2 Targets
=========

2.1 Model and test cases
------------------------

The reference model comes before the RTL, and the testbench's cases are
generated from it.

.. table:: Model targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   model              the reference model's self-test
   cases              the test cases in tests/cases, generated again by the model
   ================== ==========================================================

2.2 Layout
----------

The layout targets follow the order of the flow, and each one makes the
stages before it.

.. table:: Layout targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   all                the default target, the same as place
   synth              the synthesized netlist, build/synth/jb2_chip.v
   floorplan          die, pad ring, SRAM strips, scan flip-flops and power grid
   place              the placed chip in build/flow, with its timing report
   cts                the clock trees and the timing repair behind them
   route              the routed chip, from this netlist or from ECO_BASE
   gds                finish, seal ring and build/flow/jb2_chip.gds
   layout-picture     doc/layout.png and doc/layout_routed.png from the final DEF
   clean              everything in the build folder removed
   ================== ==========================================================

2.3 Flow checks
---------------

The flow checks run on the synthesized and placed chip, and CI runs all of
them.

.. table:: Flow check targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   eq                 equivalence of a netlist (EQ_NETLIST) to the RTL
   early              sign-off's early checks on the placed DEF
   check-floorplan    the placed design against the floorplan and scan targets
   check-outline      the floorplan stopped on netlists that give another outline
   ci-flow            place, check-floorplan and check-outline
   check-names        the team's tools named only inside tools/
   ================== ==========================================================

2.4 RTL simulations
-------------------

The RTL simulations run the testbench or a unit testbench on the RTL, and
each has a bad input or mutants that some run must catch.

.. table:: RTL simulation targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   bench              sign-off's lock, design and bench checks
   bench-periods      every testbench run at core periods of 8.0 and 8.474 ns
   bench-phases       two runs at eight comp_clk phases and both core periods
   bench-trst         the TAP in Test-Logic-Reset after jtag_trst_n is released
   bench-end-resets   the datapath reset and rst_n in every cycle around END
   context-sim        one context word written and read one period apart
   mutant-bank5       the testbench against four mutants of lane 5's read path
   mutant-end         the testbench and the MQ unit testbench against ten END
                      and REVISION mutants
   mutant-lanes       the testbench and the lane check against eleven mutants
                      of the lane-bank read rule
   bank-reads         each lane's bank reads in the workload's peak window
                      (LANE_PERIOD sets the core period, 8.0 ns by default)
   lockstep           every testbench run with release 3.1's RTL beside the RTL,
                      every output pin compared at each clock edge
   bench-reads        the testbench on the RTL, then the exact run on the RTL
                      with each patch of the read rule, which must fail it
   ================== ==========================================================

2.5 Netlist simulations
-----------------------

The netlist simulations are four-state and zero-delay, from an unknown
start, on SIM_NETLIST.

.. table:: Netlist simulation targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   netlist-sims       scan-sim, bist-sim and reset-x
   scan-sim           scan shift through every chain, with a cut chain to fail
   bist-sim           memory BIST of all eleven SRAMs, with a blind collar to fail
   reset-x            no control output unknown after reset, on RTL and netlist
   ================== ==========================================================

2.6 Sign-off and hand-off
-------------------------

make signoff is the release build. It makes the GDS and the views, runs the
sign-off command and then the netlist simulations, the physical checks and
the power runs, and counts the steps that passed and failed.

.. table:: Sign-off and hand-off targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   signoff            the whole sign-off, compared to runs/signoff.csv
   signoff-record     the whole sign-off, renewing runs/signoff.csv
   views              LEF, netlists, SDC by mode, SPEF and Liberty by corner
   views-compare      the views' SPEF and timing models against sign-off
   handoff            build/handoff and its manifest, gathered and checked
   pinout             the pinout and supply tables of doc/integration.rst
   ================== ==========================================================

2.7 Physical checks
-------------------

The physical checks cover the targets that the sign-off command does not
measure. make checks runs them all, and make signoff runs make checks.

.. table:: Physical check targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   checks             every check below, check-masks only with ECO_BASE set
   check-utilization  the frozen core and die, with the cells added by cause
   check-clock        core_clk insertion delay and skew at the three corners
   check-em           supply electromigration from the IR run's currents
   check-trunk        core_clk trunk current against the derated DC limit
   check-sources      the sign-off supply feeds against the power grid's
   check-spares       every spare cell kept in master and place, by kind
   check-masks        the masks that differ from the base release's GDS
   same-masks         the GDS against SAME_MASKS_GDS, with no layer or cell
                      allowed to differ, and record by record with only the
                      date words of BGNLIB and BGNSTR set aside
   ================== ==========================================================

2.8 Power
---------

Each power run is a sign-off power check over one window of the testbench.
Every other run must draw less than the peak load, the full-read burst,
each with its SRAM copies' own clock energy (signoff/power_runs.py).

.. table:: Power targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   power-runs         every run below against the peak load, after the typical
                      window taken as the peak has failed
   power-run-peak     the peak load, which gives the sign-off power
   power-run-typical  release 3.2's peak window of the workload stream
   power-run-exact    the exact stream's window
   power-run-decode   the refinement decode stream's window
   power-run-bist0    the window of BIST group 0
   power-run-bist1    the window of BIST group 1
   power-run-bist2    the window of BIST group 2
   power-run-bist3    the window of BIST group 3
   power-record       power by group, clock part, unit and net, with savings
   ================== ==========================================================

2.9 Reports
-----------

The reports give figures for the run records from a routed layout and its
sign-off folder.

.. table:: Report targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   worst-paths        the worst paths of each mode and the global route overflow
   path-classes       the worst setup path of each class of the timing plan
   port-load          the bond pads' capacitance and the port slack
   crossing-hold      shift-mode hold of the crossings between core_clk,
                      comp_clk and spi_sclk, at the slow and fast corners
   hold-buffers       the hold buffers by mode, kind of path and inserting stage
   review-runs        the figures that the floorplan review calls for
   ================== ==========================================================

2.10 Synchronizer MTBF
----------------------

The MTBF of each synchronizer is computed from its flip-flops'
characterization and the settling time that the routed layout leaves it.

.. table:: MTBF targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   metastability      the synchronizer flip-flops characterized in ngspice
   char-cases         two bad inputs that the characterization must refuse
   settle             each synchronizer's settling time on sign-off's parasitics
   mtbf               each synchronizer's MTBF, in build/reports/mtbf.txt
   ================== ==========================================================

2.11 Continuous integration
---------------------------

make ci runs every step below, even after a failure, and its last line
counts the steps that passed and failed. Each step writes its log and
result to build/ci.

.. table:: CI targets

   ================== ==========================================================
   Target             Result
   ================== ==========================================================
   ci                 every step below, then ci-report
   ci-model           make model
   ci-bench           sign-off's lock, design, bench, coverage and mutants checks
   ci-names           make check-names
   ci-mutant-bank5    make mutant-bank5
   ci-mutant-end      make mutant-end
   ci-mutant-lanes    make mutant-lanes
   ci-lockstep        make lockstep
   ci-place           make ci-flow
   ci-eq              equivalence of the placed netlist to the RTL
   ci-early           sign-off's early checks on the placed DEF
   ci-report          the count of passed and failed steps
   ================== ==========================================================

3 Variables
===========

The variables below can be set on the command line. A variable named
X_BUILD lets a report read the layout of another build, and X_SIGNOFF the
sign-off folder of another run, while the report is written into BUILD.

.. table:: Variables

   ================================ ============================================ =================
   Variable                         Default                                      Used by
   ================================ ============================================ =================
   BUILD                            build                                        every target
   THREADS                          8                                            layout stages
   ECO_BASE                         8401dc2 (full hash)                          route, gds,
                                                                                 checks, scan-sim
   EQ_NETLIST                       build/synth/jb2_chip.v                       eq
   RUN                              none, must be given                          pinout
   PINOUT_BUILD                     BUILD                                        pinout
   SIM_NETLIST                      build/views/jb2_chip.v                       netlist-sims
   SIM_SEED                         1                                            simulations
   SIM_CHAINS                       the scan chain report of the placed layout   scan-sim
   PERIODS                          8.0 8.474                                    bench-periods,
                                                                                 bench-phases,
                                                                                 bench-trst
   PHASES                           3.3 to 12.05 ns in steps of 1.25 ns          bench-phases
   CHECK_DEF, CHECK_PLACED          routed and placed DEF of the build           checks
   CHECK_IR                         build/signoff-ir/ir                          check-em
   SPARES_DEF, SPARES_LIST          final DEF and the spares stage's list        check-spares
   HOLD_SPEF, HOLD_SPEF_SLOW        fast and slow SPEF of the sign-off folder    hold-buffers
   VIEW_SIGNOFF                     build/signoff/jb2_chip                       views-compare
   POWER_SIGNOFF                    build/signoff/jb2_chip                       power-record
   PATHS_SIGNOFF, PATHS_FLOW        build/signoff/jb2_chip, build/flow           worst-paths,
                                                                                 port-load
   PATHS_REPORT                     build/reports/worst_paths.rst                worst-paths
   CLASSES_BUILD, CLASSES_SIGNOFF,  BUILD, its sign-off folder, its folder name  path-classes
   CLASSES_RUN
   CROSSING_BUILD, CROSSING_SIGNOFF BUILD, its sign-off folder                   crossing-hold
   REVIEW_BUILD, REVIEW_SIGNOFF,    BUILD, its sign-off folder, its folder name  review-runs
   REVIEW_RUN
   SETTLE_BUILD, SETTLE_SIGNOFF     BUILD, its sign-off folder                   settle, mtbf
   CHAR_THREADS                     4                                            metastability
   FLOW_SDC                         constraints/func.sdc                         layout stages
   ================================ ============================================ =================

make signoff gives the physical checks CHECK_IR of its own sign-off folder,
and the netlist simulations the hand-off netlist. With ECO_BASE set,
SIM_CHAINS, CHECK_PLACED and the utilization check's netlist are those of
the base release in build/base, because a metal-only release keeps its
base's placement and scan chains.

4 Order
=======

The release targets read what make signoff leaves in the build folder, so
they are run after it: views-compare, handoff, pinout, power-record,
hold-buffers, worst-paths, path-classes, port-load, crossing-hold,
review-runs and mtbf.
make handoff runs make views-compare first and stops when it fails. The
layout picture is drawn from the final DEF and can follow make gds. The
targets of sections 2.1, 2.3 and 2.4 need no layout beyond the placed chip.
