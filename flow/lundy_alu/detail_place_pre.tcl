# Before legalization: the placement regions go and the port buffers return to
# their pins (regions_release.tcl), then the long nets get their repeaters
# (place_repeaters.tcl).
source $::env(LUNDY_ALU_FLOW)/regions_release.tcl
source $::env(LUNDY_ALU_FLOW)/place_repeaters.tcl
