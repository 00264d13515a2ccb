run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
rod_port_synth_1,rod_port,synthesis,,,,,,7381.5,35205,e1e34c7
rod_port_place_1,rod_port,placement,-207.8,-89424.9,-9.2,,,8416.0,35064,630a5fc
rod_port_synth_2,rod_port,synthesis,,,,,,6215.6,29778,191e8fe
rod_port_place_2,rod_port,placement,-207.0,-74385.9,-9.2,,,7021.6,29522,191e8fe
rod_port_place_3,rod_port,placement,-207.0,-74385.9,-9.2,,,7021.6,29522,f322299
