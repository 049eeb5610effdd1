# made from release 2.0's spare cells, with the new wires on Metal2 to Metal4 so
# that Via4 and the layers above keep release 2.0's masks
FIX_EDIT = spares
FIX_SPARE_DISTANCE = 250
FIX_TOP_LAYER = Metal4
