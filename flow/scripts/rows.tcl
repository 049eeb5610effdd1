# A halo of 4 um keeps cells off the SRAM pin edges.  Row pieces shorter
# than 14 um are dropped, as nothing useful fits in them.
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 14
