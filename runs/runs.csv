run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,std_cell_area_um2,cells,note
01-trial-place,0648924,placement,-16.1,-62.2,-8.0 (before tree),n/a,n/a,10408,84476 synthesized,first synthesis and placement of the full-size RTL
