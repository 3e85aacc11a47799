# M8 and M9 resistance
# the platform gives the top power layers none, which stops the final
# report's drop analysis (PSM-0021). the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
