==========================================
Run record: hand-off views by corner
==========================================

1 Run
=====

``make views THREADS=4`` and ``make views-compare`` ran on a copy of the
release build of 3d59ffb, whose layout equals that of signoff-6. The copy
held build/flow, build/synth and build/stamps, with the stamps dated back so
that make kept the layout. VIEW_SIGNOFF named the sign-off output of that
release, which gave SIGNOFF PASS. Each view took the time below.

.. table:: Time of each view

   ======================== ========
   View                     Wall (s)
   ======================== ========
   LEF                      0
   netlists                 0 to 1
   SDC                      5 to 9
   SPEF, each corner        17 to 24
   Liberty, each corner     3 to 5
   ======================== ========

The whole of make views took 74 s, against 16 s before, when the router
wrote one SPEF. make views-compare took 42 s with its two port timing runs.

2 Cause
=======

Before this run, make views wrote one SPEF with the router's extraction of
the platform's nominal rules, and every corner's model was built from it.
Sign-off extracts once in OpenROAD with the kit's rules and the technology
LEF's contact and via resistances, and scales the capacitance by 1.12 at
the slow corner and 0.88 at the fast one (its corners check notes
"IHP_rcx_patterns.rules is nominal only"). Its corner files differ only in
the C_UNIT line. The router's extraction of the same layout read 589.36 pF
of wire capacitance against sign-off's 561.17 pF at the typical corner, and
the median net differed by 8.5% (tools/README.rst).

3 Fix
=====

Each corner's SPEF is now extracted in OpenROAD from the final DEF, with
the kit's rules and the LEF's cut resistances, and its capacitance is scaled
by the corner's factor. Each model reads its own corner's SPEF. The typical
file equals sign-off's line for line after the date. The others give their
values in picofarads with C_UNIT 1, and agree with sign-off's within the
last printed digit, as the comparison below shows.

.. table:: Parasitics against sign-off

   =============== ===== ======= ========== ======== ========== =============== ===============
   Corner          Nets  C (pF)  Sign-off C R (kohm) Sign-off R Worst net C (%) Worst net R (%)
   =============== ===== ======= ========== ======== ========== =============== ===============
   slow_1p08V_125C 45301 628.505 628.505    9303.16  9303.16    0.0009          0.0000
   typ_1p20V_25C   45301 561.165 561.165    9303.16  9303.16    0.0000          0.0000
   fast_1p32V_m40C 45301 493.825 493.825    9303.16  9303.16    0.0009          0.0000
   =============== ===== ======= ========== ======== ========== =============== ===============

4 Port arcs
===========

The table below gives each model's arc at the board's drive and load of
the constraints, before and after the fix, against sign-off's figure of the
same path in ns. Setup and hold are checks at the port against comp_clk,
and delays are from comp_clk to the port. Sign-off's figures come from its
reports where they hold the path, and otherwise from an OpenSTA run with its
SPEF of the corner, which gave its figures to 0.1 ps on the nine paths that
its reports do hold.

.. table:: Port arcs before and after

   ============= =============== ====== ======= ======= ========
   Port          Arc             Corner Before  After   Sign-off
   ============= =============== ====== ======= ======= ========
   comp_data[1]  setup, fall     slow     2.808   2.829    2.949
   comp_data[13] hold, rise      slow    -1.108  -1.071   -1.010
   code_ready    setup, fall     slow     0.373   0.357    0.376
   code_ready    hold, rise      slow     0.675   0.712    0.661
   code_data[14] delay max, rise slow     6.657   6.718    7.318
   code_data[5]  delay min, fall slow     5.544   5.582    5.557
   comp_ready    delay max, rise slow     6.221   6.276    6.856
   comp_ready    delay min, fall slow     5.729   5.770    5.765
   comp_data[1]  setup, fall     fast     1.113   1.035    1.110
   comp_data[6]  hold, rise      fast    -0.477  -0.441   -0.425
   code_ready    setup, fall     fast     0.093   0.065    0.100
   code_ready    hold, rise      fast     0.321   0.349    0.323
   code_data[14] delay max, rise fast     2.803   2.776    3.007
   code_data[5]  delay min, fall fast     2.119   2.129    2.128
   comp_ready    delay max, rise fast     2.644   2.622    2.846
   comp_ready    delay min, fall fast     2.205   2.186    2.194
   ============= =============== ====== ======= ======= ========

The hold side now lies within 0.06 ns of sign-off at both corners. The
late clock-to-output delays stay 0.6 ns short at the slow corner and
0.2 ns at the fast one, before and after, so the models are optimistic for
setup at code_data and comp_ready. The router's own timer, in a session
with the inputs of the slow model, times comp_ready at 6.900 ns where the
model gives 6.276 ns, so the shortfall lies in the router's model writer
and not in the parasitics. A model written with the constraints' derates
set to 1.0 has the same arcs. The fast model's setup checks at comp_data
and code_ready now lie 0.075 and 0.035 ns below sign-off, where they were
within 0.01 ns before. The old SPEF, with about 19% more capacitance than
sign-off's fast file, probably hid a shortfall of the same kind.

5 Open points
=============

* The late clock-to-output arcs of the models remain short of sign-off, as
  above. Derates of 1.0 and the router's own timing settings reset left
  the model unchanged, and OpenROAD's model writer, tried on the same
  inputs, was
  further off on the hold side (tools/README.rst). Nothing else was tried.
* The models are built with the kit's cell libraries, whose pin loads have
  ranges, while sign-off reads the platform's copy. The port timing run
  reads the platform's copy, and with the kit's it timed these paths up to
  0.04 ns slower than sign-off.
* The first try of this run had the new settings in flow/settings.tcl,
  which every layout stage stamps, so make redid the layout from the
  floorplan in the copied build (12 minutes). Its final DEF equalled the
  release's byte for byte, and the copy was then taken again.
* Only the slow SPEF was read back in the router. No view has been used in
  a design above the die, and no sign-off run was made.
