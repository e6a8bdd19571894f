# Resistance of the supply meshes, from the kit's extraction rules

set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
