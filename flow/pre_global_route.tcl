# ---------------------------------------------------------------------------
# pre_global_route.tcl    Parasitics and setup target at global route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] rc_corners.tcl]

# The global routes read the deep sort paths of the best-4 unit up to 0.9 ns
# below their extracted slack, and SRAM paths within 0.02 ns of it. The
# setup repair here is therefore aimed below zero, so that it leaves those
# paths alone. Its finishing pass, which sizes every cell and buffers paths
# that meet, is left out: at R10 it added 902 buffers and resized 1,444
# cells.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
set ::env(SKIP_LAST_GASP) 1
