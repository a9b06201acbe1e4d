# Rows clear of the macros

# A 10 um halo keeps cells off the strips' pin edges for pin access and
# removes the rows of the 20 um back gaps altogether.
cut_rows -halo_width_x 10 -halo_width_y 10
