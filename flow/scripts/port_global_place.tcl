# After global placement: SRAM capture flops to their pins, then the scan chains
source [file join [file dirname [info script]] sram_capture.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the buffers that timing-driven placement added
global_connect
