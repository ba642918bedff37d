# Block final report hook

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so that the power grid analysis can run on the straps there
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
