run,level,stage,netlist,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,wall,memory_mb
trial_1,dmc_sw,place,trial RTL synthesis,0.155,0.000,-0.617,0.099,,,,
trial_1,dmc_top,place,trial RTL synthesis,-5.095,-297.864,-0.589,0.099,,,,
trial_2,dmc_sw,place,trial RTL synthesis,0.404,0.000,-0.618,0.099,,959357,,
trial_2,dmc_top,place,trial RTL synthesis,-0.270,-3.555,-0.455,0.099,,557039,,
trial_3,dmc_sw,place,trial RTL synthesis,0.201,0.000,-0.642,0.099,,966153,0:18,841
trial_3,dmc_top,place,trial RTL synthesis,0.652,0.000,-0.456,0.099,,432823,0:11,527
trial_4,dmc_sw,place,trial RTL synthesis,0.659,0.000,-0.684,0.100,,967518,0:20,846
trial_4,dmc_sw,cts,trial RTL synthesis,0.568,0.000,0.111,,,,0:33,869
trial_4,dmc_sw,route,trial RTL synthesis,0.455,0.000,0.137,,0,,1:14,1288
trial_4,dmc_top,place,trial RTL synthesis,0.651,0.000,-0.561,0.099,,434930,0:15,542
trial_4,dmc_top,cts,trial RTL synthesis,0.214,0.000,0.126,,,,0:41,588
trial_5,dmc_sw,place,trial RTL synthesis,0.659,0.000,-0.684,0.100,,967518,0:18,838
trial_5,dmc_sw,cts,trial RTL synthesis,0.568,0.000,0.111,,,,0:26,884
trial_5,dmc_sw,route,trial RTL synthesis,0.455,0.000,0.137,,0,,1:14,1261
trial_5,dmc_top,place,trial RTL synthesis,0.651,0.000,-0.424,0.099,,450508,0:13,622
trial_5,dmc_top,cts,trial RTL synthesis,0.264,0.000,0.184,,,,0:24,481
trial_5,dmc_top,route,trial RTL synthesis,0.257,0.000,0.183,,0,,2:15,1251
trial_6,dmc_sw,place,trial RTL synthesis,0.496,0.000,-0.683,0.100,,,0:20,830
trial_6,dmc_sw,cts,trial RTL synthesis,0.267,0.000,0.118,,,,0:18,664
trial_6,dmc_sw,route,trial RTL synthesis,0.340,0.000,0.168,,0,,1:03,1330
trial_6,dmc_top,place,trial RTL synthesis,0.655,0.000,-0.466,0.098,,,0:14,608
trial_6,dmc_top,cts,trial RTL synthesis,0.071,0.000,0.153,,,,0:17,396
