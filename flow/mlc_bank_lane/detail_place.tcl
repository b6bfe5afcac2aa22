source [file join [file dirname [info script]] .. lib place_repair.tcl]

# SPARE MODULES
# Spares go in after the setup repair, so that the legalizer places them with the rest.
source [file join [file dirname [info script]] spares.tcl]
