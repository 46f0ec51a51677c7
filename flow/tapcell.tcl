source $::env(KRANJI_PLAN_TCL)

# The kit needs no well taps. Rows inside each macro's 20 um halo are removed, which makes the
# halo a hard keep-out for standard cells.
cut_rows -halo_width_x $::kranji_plan::halo -halo_width_y $::kranji_plan::halo
