# IHP needs no taps: only cut the rows around the macros, halo included
set halo $::env(SRAM_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo
