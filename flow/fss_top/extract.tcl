# Top extraction settings

# Give M8 and M9 the extraction rules' resistance, since the top's power grid has straps on them and the platform
# gives those layers none
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
