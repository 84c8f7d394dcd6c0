# Wire parasitics fitted to the routed top
#
# Fitted by tools/fit_wire_rc.tcl on the routed third pass (6_final.odb of
# runs/top-05-route.rst) against sign-off's extracted SPEF at SS, as recorded
# in runs/top-06-wire-fit.rst. Placement estimates: the clock on M5 stays
# (no single value did better, rms 1.6 ps a stage), signal capacitance is
# 15% above the platform's. Global routes: the platform's layer values with
# resistance times 0.70 and capacitance times 0.90, which brings the clock
# arrival at the registers and tile pins from 82 ps late on average to 4 ps
# early (spread 19 ps).
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.99320E-01
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 1.71593E-01

set_layer_rc -layer M1 -resistance 4.92923E-02 -capacitance 9.0E-11
set_layer_rc -layer M2 -resistance 3.23618E-02 -capacitance 1.66088E-01
set_layer_rc -layer M3 -resistance 2.54276E-02 -capacitance 1.38560E-01
set_layer_rc -layer M4 -resistance 1.42158E-02 -capacitance 1.70491E-01
set_layer_rc -layer M5 -resistance 1.35104E-02 -capacitance 1.54434E-01
set_layer_rc -layer M6 -resistance 8.30333E-03 -capacitance 1.58531E-01
set_layer_rc -layer M7 -resistance 8.77177E-03 -capacitance 1.32327E-01
