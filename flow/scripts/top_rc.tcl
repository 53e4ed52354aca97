source $::env(PLATFORM_DIR)/setRC.tcl

# Fitted to the extracted slow corner of the routed top over 5,137 nets longer than 100 um. The
# other layers came within 10% of the platform's values.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.62E-04
