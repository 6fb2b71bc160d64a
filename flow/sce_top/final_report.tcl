# M8 AND M9
# The platform gives the layers of the top's power mesh no resistance, and the report's drop analysis
# stops on that (PSM-0021), so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source [file join [file dirname [info script]] level_sdc.tcl]
