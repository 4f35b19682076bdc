# Rows stop at the macro halos, which keep the pin edges free for wires.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
