source flow/setup.tcl
read_stage pin_place

# rows end 2 um from every macro, which is the macros' keep-out for standard cells
cut_rows -halo_width_x 2 -halo_width_y 2

# taps every 25 um keep every cell within the kit's 30 um of a tap
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L
write_stage tapcell
