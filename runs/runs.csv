run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,record
synth-1,18:06 checkout,synthesis,,,,,,19712.8,151512,first_synthesis.rst
place-1,18:06 checkout,detailed placement,-0.381,-228.2,-0.007,none reported,,21864.5,150649,first_placement.rst
