run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
rod_port_synth_1,rod_port,synthesis,,,,,,7381.5,35205,e1e34c7
rod_port_place_1,rod_port,placement,-207.8,-89424.9,-9.2,,,8416.0,35064,630a5fc
rod_port_synth_2,rod_port,synthesis,,,,,,6215.6,29778,191e8fe
rod_port_place_2,rod_port,placement,-207.0,-74385.9,-9.2,,,7021.6,29522,191e8fe
rod_port_place_3,rod_port,placement,-207.0,-74385.9,-9.2,,,7021.6,29522,f322299
rod_top_synth_1,rod_top,synthesis,,,,,,3067.0,22916,191e8fe
rod_top_place_1,rod_top,placement,50.9,0.0,-12.5,5607,,4605.7,,e1596c0
rod_top_place_2,rod_top,placement,7.2,0.0,-12.4,498,,4270.7,25242,bcf1950
rod_port_place_4,rod_port,placement,-202.8,-76249.4,-9.2,,,7018.5,29514,2b0549d
rod_port_place_5,rod_port,placement,-10.4,-1010.0,-9.9,,,7055.9,29886,78c9ecc
rod_port_synth_3,rod_port,synthesis,,,,,,6297.8,30644,78c9ecc
rod_port_cts_2,rod_port,clock tree,-26.7,-2883.0,0.1,,,6316.6,,20a7b08
rod_port_route_1,rod_port,global route,-17.3,-1860.0,7.6,0,14670,,,2cea173
rod_top_cts_1,rod_top,clock tree,11.1,0.0,1.0,,,,,5897548
rod_top_route_1,rod_top,global route,,,,311,,,,43a7b0d
rod_port_cts_3,rod_port,clock tree,-26.8,-2892.0,-0.1,,,5937.1,,b25e4da
rod_port_route_2,rod_port,global route,-17.2,-2018.7,1.8,0,,,33226,b25e4da
rod_port_route_2,rod_port,detailed route,,,,0,49,,33226,f5e4ae9
rod_top_cts_2,rod_top,clock tree,8.4,0.0,-37.0,,,4336.6,,8e6fde3
rod_top_route_2,rod_top,global route,,,,3545,,,,af824f1
rod_top_route_2,rod_top,global route,,,,406,,,,1569050
rod_top_route_2,rod_top,global route,14.5,0.0,-118.9,0,,,,29dcf77
rod_port_eco_1,rod_port,eco and route,-213.1,-56660.0,-67.6,0,0,6144.0,,5e36cc7
rod_top_route_3,rod_top,global route,-13.6,,-148.0,0,,,,fa0ebfe
rod_top_route_3,rod_top,detailed route,-60.2,-400.5,-153.2,0,0,,,fa0ebfe
rod_port_signoff_3,rod_port,sign-off,-213.1,-56660.0,-3.0,0,0,6144.0,,5e36cc7
rod_top_route_4,rod_top,detailed route,-34.6,-158.3,-77.8,0,0,,,20a98f0
rod_top_eco_1,rod_top,sign-off,-50.1,-975.3,-107.2,0,0,4518.2,,4e52c0b
rod_port_eco_2,rod_port,sign-off,-101.7,-27360.0,-13.5,0,0,6093.9,,7354402
rod_top_eco_2,rod_top,sign-off,-60.2,-421.4,-105.0,0,423,4455.4,,3b77a91
rod_port_eco_3,rod_port,sign-off,-34.3,-6335.0,-33.3,0,0,6192.8,,fee8178
rod_top_eco_3,rod_top,sign-off (partial),,,-19.2,0,0,,,c22d72f
rod_port_eco_4,rod_port,sign-off (partial),1.1,0.0,-22.8,0,,,,64d5b3e
rod_port_eco_5,rod_port,sign-off,1.2,0.0,-15.9,0,0,6245.4,,332f093
rod_top_eco_4,rod_top,sign-off,13.2,0.0,1.9,0,0,4457.5,,d596703
rod_top_eco_5,rod_top,ECO trial (flow figures; sign-off --only slack electrical clocks),13.3,0.0,1.5,0,,,,afa7d3d
rod_port_eco_6,rod_port,sign-off,1.1,0.0,-11.5,0,0,6253.3,,ee62ef0
rod_top_eco_6,rod_top,sign-off,13.3,0.0,1.5,0,0,4476.9,,ee62ef0
rod_top_eco_7,rod_top,sign-off (partial: slack electrical clocks),12.9,0.0,1.8,0,0,,,6e355cf
rod_port_cts_4,rod_port,clock tree,13.6,0.0,5.9,0,,5960.6,,f85a3d4
rod_port_eco_8,rod_port,sign-off,1.7,0.0,3.4,0,0,6196.5,35157,5e5ee0e
rod_top_eco_8,rod_top,sign-off,9.25,0.0,6.2,0,0,4554.5,,d9ea93b
rod_top_eco_9,rod_top,sign-off,27.6,0.0,6.2,0,0,4576.1,,e5dc68b
rebuild_1,rod_port,sign-off,1.7,0.0,3.4,0,0,6196.5,35157,662be24
rebuild_1,rod_top,sign-off,27.6,0.0,6.2,0,0,4576.1,,f9913f6
rebuild_2,rod_port,sign-off,1.7,0.0,3.4,0,0,6196.5,35157,d9ab12c
rebuild_2,rod_top,clock balance,,,,0,284,,,d9ab12c
