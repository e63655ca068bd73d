# Global placement

# capture registers beside their SRAM pins, ahead of the stitching by location
source [file join [file dirname [info script]] capture_place.tcl]

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# tie the supplies of the cells that placement added
global_connect
