source $rc_file

# The platform's values stop at Metal5, so the trunk and other TopMetal1 wires would be estimated as
# Metal2. These come from the technology LEF (0.021 ohm a square at 1.64 um, plate and edge capacitance).
set_layer_rc -layer TopMetal1 -resistance 1.28e-05 -capacitance 1.12e-04
