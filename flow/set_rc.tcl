# layer resistance and capacitance
# M2 to M7 are least-squares fits of the sign-off extraction at the slow corner against the routed
# length per layer, over the 27,041 signal nets of 20 um or more in trial 11's routed database.
# M1 carries no routed length there, so it keeps the platform's values.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.046E-02 -capacitance 1.984E-01
set_layer_rc -layer M3 -resistance 3.167E-02 -capacitance 1.696E-01
set_layer_rc -layer M4 -resistance 1.836E-02 -capacitance 2.222E-01
set_layer_rc -layer M5 -resistance 1.911E-02 -capacitance 1.948E-01
set_layer_rc -layer M6 -resistance 1.203E-02 -capacitance 1.971E-01
set_layer_rc -layer M7 -resistance 1.261E-02 -capacitance 2.050E-01

# placement estimate
# Over the same nets the extraction carries 1.16 times the platform's signal capacitance, so the
# platform's figure is scaled by that ratio. Its resistance already reads 1.05 times the extraction.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 2.009E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# cut resistance
# The sign-off extraction's value per cut, times 2.1 on V1 to V6: on trial 18 the routed nets of 10 um
# or more carry 2.0 to 2.2 times the cuts that the global route estimate counts, and cuts carry 44%
# of their extracted resistance.
set_layer_rc -via V1 -resistance 3.612E-02
set_layer_rc -via V2 -resistance 3.612E-02
set_layer_rc -via V3 -resistance 3.612E-02
set_layer_rc -via V4 -resistance 2.478E-02
set_layer_rc -via V5 -resistance 2.478E-02
set_layer_rc -via V6 -resistance 1.722E-02
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
