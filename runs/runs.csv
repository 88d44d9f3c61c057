run,level,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,logic cells,area,record
trial-1,fec_part,working tree before c72814c,placement,-0.328,-2.305,--,--,--,"48,952","1.04 mm2 cells, 58% util",trial_1.rst
trial-1,fec_top,working tree at e51e3e9,global placement + repair_design,-9.751,"-34,763",--,--,--,"79,129",--,trial_1.rst
