# Rows around the macros

# Cut rows under the lanes and SRAMs and in the SRAMs' halos
# Only the SRAMs carry a halo, set at macro placement, so the channels between
# the lanes keep their rows for repeaters.
cut_rows -row_min_width 20
