run,level,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,logic cells,area,record
trial-1,fec_part,working tree before c72814c,placement,-0.328,-2.305,--,--,--,"48,952","1.04 mm2 cells, 58% util",trial_1.rst
trial-1,fec_top,working tree at e51e3e9,global placement + repair_design,-9.751,"-34,763",--,--,--,"79,129",--,trial_1.rst
trial-2,fec_part,RTL 0be0520 with the flow of 7fac1c7,placement,+0.109,0,--,--,--,"28,923","0.80 mm2 cells, 59% util, 1137 x 1244 um",trial_2.rst
trial-2,fec_top,RTL 332a805 with the flow of 7fac1c7,placement,-0.776,-764.9,--,--,--,"56,532","8.73 mm2 with macros, 77% util, 4820 x 2408 um",trial_2.rst
route-1,fec_part,RTL 0be0520 with the flow of 7fac1c7 and flow/route.mk,global route (detailed route stopped),-0.175,-0.687,-0.036 (fast),0,--,"28,923","0.82 mm2 cells after the tree",part_route_1.rst
trial-3,fec_top,39fd27f,placement,-1.820,"-2,026.9",--,--,--,"57,130","8.74 mm2 with macros, 77% util",trial_3.rst
trial-4,fec_top,21c29af,placement,-0.363,-7.4,--,--,--,"62,460","5920 x 2960 um, 51% util",trial_4.rst
