# Resistance of the power layers before the final report's drop analysis
# The platform gives M8 and M9 none, which stops the analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
