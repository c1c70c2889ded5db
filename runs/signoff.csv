name,figure,value
are_port_s,cell_area_um2,6417.39
are_port_s,core_area_um2,10337.5
are_port_s,die_area_um2,10781.7
are_port_s,synth_cells,35286
are_port_w,cell_area_um2,6381.75
are_port_w,core_area_um2,10338.3
are_port_w,die_area_um2,10782.4
are_port_w,synth_cells,35286
