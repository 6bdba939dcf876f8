# Cell padding

# Keep a site free beside each tie cell, since conb_1 abutting some cells
# breaks the kit's npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
