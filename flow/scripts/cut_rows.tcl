# Rows cut around the macros, with the keep-out from the floorplan
cut_rows -halo_width_x $::env(FHLT_MACRO_HALO) -halo_width_y $::env(FHLT_MACRO_HALO)
