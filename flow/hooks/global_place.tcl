# Global placement

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# tie the supplies of the cells that placement added
global_connect
