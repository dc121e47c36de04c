===================================================
Run record: port nets between bond pad and I/O cell
===================================================

1 Question
==========

The router's own timing of the routed layout of signoff-6 showed -2.68 ns
on code_ready and -0.76 ns on comp_ready, while sign-off met both
(runs/route.rst, section 5). In the router's report every port net carried
about 1.6 pF of wire between the bond pad and its I/O cell, and the board's
sg13g2_buf_4 took 1.8 ns into the code_ready pad.

2 Drawn shapes
==============

No port net has wire in the layout. The bond pad stands outside its I/O
cell and its pin touches the cell's pad pin, so the DEF of signoff-6 lists
the three pins of code_ready and no routing (``make port-load``,
flow/port_load.tcl, on the final DEF of the release build at 3d59ffb). The
only metal on the net beyond the I/O cell's own pin is the bond pad, a
70 um square plate on each of Metal2 to TopMetal2. Its capacitance from
the kit's area and edge values per layer is given below.

.. table:: Bond pad plates, kit's layer capacitance

   ========== ================
   Plate      Capacitance (pF)
   ========== ================
   Metal2     0.1012
   Metal3     0.0713
   Metal4     0.0564
   Metal5     0.0472
   TopMetal1  0.0419
   TopMetal2  0.0275
   all six    0.3455
   ========== ================

Only the lowest plate faces the substrate, since the plates above it are
shielded by the plate below, so the pad adds about 0.10 pF. The sum over
all six plates, 0.35 pF, bounds it from above. Neither comes near 1.6 pF.

3 What each extraction annotates
================================

Sign-off's parasitics (parasitics/slow_1p08V_125C.spef of the release run)
hold no D_NET for code_ready, comp_ready or any other port net, so its
timing sees the pin loads alone: 232.78 fF on code_ready, the pad cell's
input, and 5,000 fF on comp_ready, the board load. OpenROAD's extraction
with the same rules file, which sign-off runs, gives these nets no wire.
The router's own extraction, in both of its modes, gives every port net
1.62 pF, the same figure whatever the net's shapes: its SPEF holds a D_NET
of 1.61992 pF for code_ready, whose only metal beyond the pad cell's pin is
the bond pad. The router thus counts the bond pad's pin plates as wire, far
above what they draw (the log lines stand in tools/README.rst, section 5).
The router's figure is a fault of its extraction, not of the layout.

4 Slack with the bond pad counted
=================================

Sign-off is right to within the bond pad's plate, which it does not see.
``make port-load`` adds the upper bound of 0.35 pF to the wire of each
output port's net on sign-off's parasitics and times the ports again. The
timer takes no added wire on an input port's net, so for the inputs the
board driver's own table gives the cost: sg13g2_buf_4 at the slow corner
rises about 1.09 ns per pF between 0.26 and 0.43 pF, which is 0.11 ns for
the lowest plate and 0.38 ns for all six.

.. table:: Port slack on sign-off's parasitics, as read and with 0.35 pF added to the outputs

   ============== ============ ================ ================ ============== ==============
   Port           Corner       Setup as read    Setup, plates    Hold as read   Hold, plates
   ============== ============ ================ ================ ============== ==============
   comp_ready     slow         +0.850           +0.785           +5.666         +5.718
   code_data[0]   slow         +1.467           +1.402           +1.632         +1.684
   code_valid     slow         +1.250           +1.185           +1.556         +1.609
   code_ready     slow         +0.760           about +0.38      +2.890         higher
   comp_data[0]   slow         +2.542           about +2.16      +1.284         higher
   comp_ready     fast         +4.876           +4.846           +2.120         +2.144
   code_data[0]   fast         +3.393           +3.363           +0.442         +0.466
   code_valid     fast         +3.310           +3.280           +0.391         +0.415
   comp_data[0]   fast         +4.270           lower            +0.392         higher
   ============== ============ ================ ================ ============== ==============

The input rows marked "about" take the table's 0.38 ns off the setup
slack. A load on an input only delays it, so its hold slack can only rise.
Every port budget holds with the bond pad counted at its upper bound.

5 Change
========

The first change took the router's full extraction in place of its
quicker one (commit 7cafcfa). The router's timer sees that extraction only
through a SPEF that is written and read again, so the ECO stage of run
pre-closure (commit 87d4ed7) repaired on pin loads alone. It changed 35
cells, reported a routed setup WNS of +0.698 ns that counted no wire, and
left five register outputs over the 300 fF limit at sign-off
(runs/pre-closure.rst).

The ECO stage and the routed reports now write the routed DEF, extract it
in OpenROAD as sign-off does (flow/extract.tcl, with the LEF's contact and
via resistances) and read the SPEF back (extract_routes in
flow/corners.tcl). Run again on the detail-routed database of pre-closure,
the ECO stage changed the same 8 cells and routed the same 15 nets as in
signoff-6, and the router's routed timing came into line with sign-off's.

.. table:: Router's own timing after the ECO stage, slow corner

   ============================== ================ ================ ================
   Figure                         signoff-6        pre-closure      ECO on OpenROAD
                                                                    extraction
   ============================== ================ ================ ================
   extraction                     router, quick    router, full,    OpenROAD, as
                                                   unread           sign-off
   setup WNS, all endpoints       -2.640 ns        +0.698 ns        +0.761 ns
   setup TNS, all endpoints       -8.857 ns        0.000 ns         0.000 ns
   hold WNS, all endpoints        +0.076 ns        +0.020 ns        +0.013 ns
   cells changed by the ECO       8                35               8
   ============================== ================ ================ ================

The router times at the nominal extraction, where sign-off scales the slow
corner's capacitance by 1.12, so its setup figure stays above sign-off's
+0.500 ns. Sign-off gave +0.786 ns on the code_ready path in signoff-6
(build/reports/worst_paths.rst of the release build).

6 Not done
==========

The bond pad's plate is not added to sign-off's parasitics, so sign-off's
port slack stays up to 0.065 ns optimistic on the outputs and up to
0.38 ns on the inputs, both inside the margins above. No field solver was
run on the pad; the figures are the kit's per-layer values.
