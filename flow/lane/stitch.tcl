# =============================================================================
# stitch.tcl  Lane scan chains after global placement
# =============================================================================

source [file dirname [file normalize [info script]]]/../common/scan_stitch.tcl

scan_stitch {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
