name,figure,value
pasubio_tf,cell_area_um2,17052.7
pasubio_tf,core_area_um2,56340
pasubio_tf,die_area_um2,57479.6
pasubio_tf,synth_cells,113026
