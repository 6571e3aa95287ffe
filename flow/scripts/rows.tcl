# Rows around the SRAMs

# Cut the rows under each SRAM and its halo
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
