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
run_7,dmc_sw,place,make synth LANES=5,0.617,0.000,-0.652,0.0988,,,0:48,1181
run_7,dmc_sw,cts,make synth LANES=5,0.534,0.000,0.100,,,,0:28,1166
run_7,dmc_sw,route,make synth LANES=5,0.322,0.000,-0.143,0,0,,1:14,1715
run_7,dmc_sw,eco,make synth LANES=5,0.266,0.000,0.059,,0,,0:03,779
run_7,dmc_top,place,make synth LANES=5,,,,,,,0:13,494
run_7,dmc_top,cts,make synth LANES=5,0.577,0.000,0.100,,,,0:07,542
run_7,dmc_top,route,make synth LANES=5,0.422,0.000,0.100,0,1,,1:13,1344
run_7,dmc_top,eco,make synth LANES=5,0.193,0.000,0.146,,1,,0:18,1003
run_8,dmc_top,place,make synth LANES=5,0.655,0.000,-0.505,0.0982,,,0:37,490
run_8,dmc_top,cts,make synth LANES=5,0.479,0.000,0.100,,,,0:29,571
run_8,dmc_top,route,make synth LANES=5,0.467,0.000,0.100,0,0,,1:30,1006
run_8,dmc_top,eco,make synth LANES=5,0.350,0.000,0.129,,0,,0:07,772
run_9,dmc_sw,place,make synth LANES=5 (new plane_decoder),0.491,0.000,-0.601,0.0999,,,0:30,1180
run_9,dmc_sw,cts,make synth LANES=5 (new plane_decoder),0.449,0.000,0.100,,,,0:24,1170
run_9,dmc_sw,route,make synth LANES=5 (new plane_decoder),-0.458,-0.458,0.100,0,0,,0:52,1400
run_9,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.045,0.000,0.111,,0,,0:17,1270
run_9,dmc_top,place,make synth LANES=5 (new plane_decoder),0.658,0.000,-0.495,0.0989,,,0:17,500
run_9,dmc_top,cts,make synth LANES=5 (new plane_decoder),0.553,0.000,0.103,,,,0:06,512
run_9,dmc_top,route,make synth LANES=5 (new plane_decoder),0.592,0.000,0.102,0,0,,0:53,1028
run_9,dmc_top,eco,make synth LANES=5 (new plane_decoder),0.539,0.000,0.064,,0,,0:05,424
run_10,dmc_sw,place,make synth LANES=5 (new plane_decoder),0.381,0.000,-0.575,0.0999,,1175456,0:30,1212
run_10,dmc_sw,route,make synth LANES=5 (new plane_decoder),-0.499,-6.780,0.100,0,0,,0:51,1413
run_10,dmc_sw,eco,make synth LANES=5 (new plane_decoder),-0.357,-1.328,0.123,,0,,0:17,1275
run_11,dmc_sw,place,make synth LANES=5 (new plane_decoder),0.381,0.000,-0.575,0.0999,,1175456,0:30,1212
run_11,dmc_sw,cts,make synth LANES=5 (new plane_decoder),0.371,0.000,0.100,,,,0:24,1174
run_11,dmc_sw,route,make synth LANES=5 (new plane_decoder),0.214,0.000,0.081,0,0,,0:51,1413
run_11,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.066,0.000,0.130,,0,,0:17,1275
run_11,dmc_top,place,make synth LANES=5 (new plane_decoder),0.658,0.000,-0.487,0.0989,,385486,0:17,500
run_11,dmc_top,cts,make synth LANES=5 (new plane_decoder),0.423,0.000,0.100,,,,0:06,512
run_11,dmc_top,route,make synth LANES=5 (new plane_decoder),0.287,0.000,0.075,0,0,,0:53,1028
run_11,dmc_top,eco,make synth LANES=5 (new plane_decoder),0.269,0.000,0.149,,0,,0:07,735
run_12,dmc_top,place,make synth LANES=5 (new plane_decoder),0.658,0.000,-0.487,0.0989,,385486,0:17,500
run_12,dmc_top,cts,make synth LANES=5 (new plane_decoder),0.506,0.000,0.102,,,,0:06,512
run_12,dmc_top,route,make synth LANES=5 (new plane_decoder),0.121,0.000,0.100,0,0,,0:53,1028
run_12,dmc_top,eco,make synth LANES=5 (new plane_decoder),0.103,0.000,0.139,,0,,0:07,735
