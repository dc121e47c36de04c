* ----------------------------------------------------------------------------
* char_no_metastability.sp    flip-flop pins around a plain buffer
* ----------------------------------------------------------------------------

* Q follows D through two inverters whatever the clock does, so no offset
* leaves it metastable, and the characterization must refuse the deck.
.subckt flop_without_latch Q CLK D RESET_B VDD VSS
xn1 db d vss vss sg13_lv_nmos w=0.74u l=0.13u
xp1 db d vdd vdd sg13_lv_pmos w=1.12u l=0.13u
xn2 q db vss vss sg13_lv_nmos w=0.74u l=0.13u
xp2 q db vdd vdd sg13_lv_pmos w=1.12u l=0.13u
.ends
