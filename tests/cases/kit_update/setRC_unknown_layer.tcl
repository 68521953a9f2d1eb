set_layer_rc -layer M1 -resistance 7.000E-02 -capacitance 1.500E-01
set_layer_rc -layer M2 -resistance 6.200E-02 -capacitance 1.600E-01
set_layer_rc -layer M3 -resistance 5.400E-02 -capacitance 1.700E-01
set_layer_rc -layer M4 -resistance 4.600E-02 -capacitance 1.800E-01
set_layer_rc -layer M5 -resistance 3.800E-02 -capacitance 1.900E-01
set_layer_rc -layer M6 -resistance 3.000E-02 -capacitance 2.000E-01
set_layer_rc -layer metal7 -resistance 2.200E-02 -capacitance 2.100E-01
set_wire_rc -signal -resistance 3.000E-02 -capacitance 1.700E-01
set_wire_rc -clock -resistance 5.000E-02 -capacitance 1.400E-01
