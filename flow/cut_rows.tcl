# Rows stop at each macro's halo, which macro_place.tcl sets per side.
cut_rows
