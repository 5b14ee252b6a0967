name,figure,value
maizet_prach,bench_lanes,1
maizet_prach,bench_refresh_cycles,808
maizet_prach,bench_slot_cycles,46597
maizet_prach,cell_area_um2,21607.8
maizet_prach,core_area_um2,86066.4
maizet_prach,die_area_um2,88690.1
maizet_prach,synth_cells,128443
maizet_prach,wire_length_um,863373
