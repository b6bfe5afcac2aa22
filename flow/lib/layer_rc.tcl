source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# METAL5
# The platform's correlation gives Metal5 half the capacitance of Metal2 to Metal4, while the
# extraction rules give it the same patterns, and a routed partition extracts 0.182 fF/um on
# it. At 0.086 fF/um the global-route estimate read the partition 1.0 ns optimistic.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.82E-04
