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
run_13,dmc_top,place,make synth LANES=5 (bypass clock gates),0.604,0.000,-0.491,0.0999,,361008,0:17,466
run_13,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.514,0.000,0.100,,,,0:14,541
run_13,dmc_top,route,make synth LANES=5 (bypass clock gates),0.379,0.000,0.100,0,0,,1:06,912
run_13,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.078,0.000,0.139,,0,,0:11,736
run_14,dmc_top,place,make synth LANES=5 (bypass clock gates),0.604,0.000,-0.491,0.0999,,361008,0:13,459
run_14,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.514,0.000,0.100,,,,0:11,551
run_14,dmc_top,route,make synth LANES=5 (bypass clock gates),0.413,0.000,0.100,0,0,,0:41,1090
run_14,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.043,0.000,0.138,,0,,0:07,760
run_15,dmc_sw,cts,make synth LANES=5 (new plane_decoder),0.672,0.000,0.094,,,,0:45,1610
run_15,dmc_sw,route,make synth LANES=5 (new plane_decoder),-1.393,-1.393,0.089,0,0,,0:45,1450
run_15,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.098,0.000,0.115,,0,,0:20,1311
run_15,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.480,0.000,0.100,,,,0:07,482
run_15,dmc_top,route,make synth LANES=5 (bypass clock gates),-0.010,-0.036,0.094,0,0,,0:28,948
run_15,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.171,0.000,0.135,,0,,0:08,739
run_16,dmc_sw,cts,make synth LANES=5 (new plane_decoder),0.607,0.000,0.094,,,,0:46,1610
run_16,dmc_sw,route,make synth LANES=5 (new plane_decoder),0.308,0.000,0.099,0,0,,0:45,1450
run_16,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.183,0.000,0.099,,0,,0:20,1311
run_16,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.486,0.000,0.102,,,,0:07,482
run_16,dmc_top,route,make synth LANES=5 (bypass clock gates),0.175,0.000,0.104,0,0,,0:28,948
run_16,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.076,0.000,0.143,,0,,0:08,739
run_17,dmc_top,place,make synth LANES=5 (bypass clock gates),0.656,0.000,-0.461,0.0987,,361955,0:13,462
run_17,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.486,0.000,0.102,,,,0:07,482
run_17,dmc_top,route,make synth LANES=5 (bypass clock gates),0.033,0.000,0.102,0,0,,0:28,948
run_17,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.219,0.000,0.133,,0,,0:08,739
run_18,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.183,0.000,0.105,,0,,0:38,1309
run_18,dmc_top,place,make synth LANES=5 (bypass clock gates),0.657,0.000,-0.469,0.0984,,362733,0:13,469
run_18,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.570,0.000,0.100,,,,0:07,481
run_18,dmc_top,route,make synth LANES=5 (bypass clock gates),0.139,0.000,0.100,0,0,,0:48,877
run_18,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.259,0.000,0.139,,0,,0:08,744
run_19,dmc_sw,place,make synth LANES=5 (new plane_decoder),0.381,0.000,-0.575,0.0999,,1175455,0:29,1205
run_19,dmc_sw,cts,make synth LANES=5 (new plane_decoder),0.607,0.000,0.094,,,,0:35,1614
run_19,dmc_sw,route,make synth LANES=5 (new plane_decoder),0.308,0.000,0.099,0,0,,0:42,1450
run_19,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.184,0.000,0.109,,0,,1:25,1284
run_19,dmc_top,place,make synth LANES=5 (bypass clock gates),0.266,0.000,-0.481,0.0994,,362895,0:15,457
run_19,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.447,0.000,0.100,,,,0:08,496
run_19,dmc_top,route,make synth LANES=5 (bypass clock gates),0.382,0.000,0.101,0,0,,0:47,893
run_19,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.386,0.000,0.139,,0,,0:49,741
run_20,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.184,0.000,0.109,,0,,1:12,1286
run_20,dmc_top,place,make synth LANES=5 (bypass clock gates),0.656,0.000,-0.482,0.0985,,361681,0:12,451
run_20,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.465,0.000,0.101,,,,0:09,528
run_20,dmc_top,route,make synth LANES=5 (bypass clock gates),0.272,0.000,0.100,0,0,,0:27,1041
run_20,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.249,0.000,0.135,,0,,0:30,770
run_21,dmc_sw,eco,make synth LANES=5 (new plane_decoder),0.009,0.000,0.131,,0,,,
run_21,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.303,0.000,0.141,,0,,,
run_24,dmc_top,place,make synth LANES=5 (bypass clock gates),0.653,0.000,-0.474,0.0999,,362071,0:14,429
run_24,dmc_top,cts,make synth LANES=5 (bypass clock gates),0.490,0.000,0.100,,,,0:08,492
run_24,dmc_top,route,make synth LANES=5 (bypass clock gates),-0.182,-0.334,0.100,0,0,,0:37,983
run_24,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.344,0.000,0.141,,0,,0:59,860
run_23,dmc_top,eco,make synth LANES=5 (bypass clock gates),0.354,0.000,0.141,,0,,,
run_30,dmc_sw,place,make synth LANES=5 (closing run 7437dab),0.546,0.000,-0.648,0.0988,,,0:27.48,1198
run_30,dmc_sw,cts,make synth LANES=5 (closing run 7437dab),0.565,0.000,0.101,,,,0:28.97,1649
run_30,dmc_sw,route,make synth LANES=5 (closing run 7437dab),0.088,0.000,0.080,,0,,1:22.10,1862
run_30,dmc_sw,eco,make synth LANES=5 (closing run 7437dab),-0.312,-0.793,0.072,,,,0:11.01,832
run_30,dmc_sw,eco_1,make synth LANES=5 (closing run 7437dab),0.218,0.000,0.093,,,,0:11.59,834
run_30,dmc_sw,eco_2,make synth LANES=5 (closing run 7437dab),0.218,0.000,0.127,,,,0:11.72,837
run_30,dmc_sw,eco_3,make synth LANES=5 (closing run 7437dab),0.218,0.000,0.128,,,,0:11.70,833
run_30,dmc_top,place,make synth LANES=5 (closing run 7437dab),0.655,0.000,-0.570,0.0996,,,0:12.15,437
run_30,dmc_top,cts,make synth LANES=5 (closing run 7437dab),0.482,0.000,0.101,,,,0:07.77,500
run_30,dmc_top,route,make synth LANES=5 (closing run 7437dab),0.393,0.000,0.066,,0,,1:02.00,988
run_30,dmc_top,eco,make synth LANES=5 (closing run 7437dab),0.186,0.000,0.077,,,,0:04.54,393
run_30,dmc_top,eco_1,make synth LANES=5 (closing run 7437dab),0.003,0.000,0.090,,,,0:04.86,396
run_30,dmc_top,eco_2,make synth LANES=5 (closing run 7437dab),0.133,0.000,0.131,,,,0:04.82,396
run_31,dmc_sw,place,make synth LANES=5 (release run 1c6fe20),0.546,0.000,-0.648,0.0988,,,0:27.78,1201
run_31,dmc_sw,cts,make synth LANES=5 (release run 1c6fe20),0.565,0.000,0.101,,,,0:29.25,1626
run_31,dmc_sw,route,make synth LANES=5 (release run 1c6fe20),0.088,0.000,0.080,,0,,1:22.07,1887
run_31,dmc_sw,eco,make synth LANES=5 (release run 1c6fe20),-0.312,-0.793,0.072,,,,0:11.73,835
run_31,dmc_sw,eco_1,make synth LANES=5 (release run 1c6fe20),0.218,0.000,0.093,,,,0:13.44,834
run_31,dmc_sw,eco_2,make synth LANES=5 (release run 1c6fe20),0.218,0.000,0.127,,,,0:11.65,834
run_31,dmc_sw,eco_3,make synth LANES=5 (release run 1c6fe20),0.218,0.000,0.128,,,,0:11.34,837
run_31,dmc_top,place,make synth LANES=5 (release run 1c6fe20),0.655,0.000,-0.570,0.0996,,,0:11.12,459
run_31,dmc_top,cts,make synth LANES=5 (release run 1c6fe20),0.482,0.000,0.101,,,,0:06.73,482
run_31,dmc_top,route,make synth LANES=5 (release run 1c6fe20),0.393,0.000,0.066,,0,,0:47.44,984
run_31,dmc_top,eco,make synth LANES=5 (release run 1c6fe20),0.186,0.000,0.077,,,,0:04.15,395
run_31,dmc_top,eco_1,make synth LANES=5 (release run 1c6fe20),0.003,0.000,0.090,,,,0:04.31,396
run_31,dmc_top,eco_2,make synth LANES=5 (release run 1c6fe20),0.133,0.000,0.131,,,,0:04.28,402
run_32a,dmc_sw,eco,release 1.1 RTL a (next-state selects),-19.651,-248.116,0.128,,0,,,
run_32a2,dmc_sw,eco,release 1.1 RTL a with estimated new nets,-4.723,-60.252,0.126,,0,,,
run_32b,dmc_sw,eco global route,release 1.1 RTL b (two reads a byte),,,,11.91,,,,
run_32c,dmc_sw,eco global route,release 1.1 RTL b north strip,,,,3.80,,,,
run_32d,dmc_sw,eco,release 1.1 RTL c (pipelines east),-4.259,,0.123,1.83,0,,,
run_32e,dmc_sw,eco detailed route,release 1.1 RTL c with kept reads,,,,,17282,,,
run_32f,dmc_sw,eco,release 1.1 RTL d (net name taken from the released layout),-0.390,-6.980,-0.904,,0,,,
run_32g,dmc_sw,eco,release 1.1 RTL d,0.146,0.000,0.129,,0,,,
run_32h,dmc_sw,eco,release 1.1 RTL d (escaped names and a buffer behind each new gate),0.088,0.000,0.131,,0,,,
run_33,dmc_sw,eco,release 1.1 candidate (gates four levels above the leaf),0.190,0.000,0.129,,0,1248654,,
run_34,dmc_sw,place,make synth LANES=5 (release run of 1.1 32ca024),0.546,0.000,-0.648,0.0988,,,0:26.06,1189
run_34,dmc_sw,cts,make synth LANES=5 (release run of 1.1 32ca024),0.565,0.000,0.101,,,,0:32.46,1626
run_34,dmc_sw,route,make synth LANES=5 (release run of 1.1 32ca024),0.088,0.000,0.080,,0,,1:30.04,1858
run_34,dmc_sw,eco,make synth LANES=5 (release run of 1.1 32ca024),-0.312,-0.793,0.072,,,,0:12.57,831
run_34,dmc_sw,eco_1,make synth LANES=5 (release run of 1.1 32ca024),0.218,0.000,0.093,,,,0:11.65,834
run_34,dmc_sw,eco_2,make synth LANES=5 (release run of 1.1 32ca024),0.218,0.000,0.127,,,,0:12.04,838
run_34,dmc_sw,eco_3,make synth LANES=5 (release run of 1.1 32ca024),0.218,0.000,0.128,,,,0:13.31,836
run_34,dmc_top,place,make synth LANES=5 (release run of 1.1 32ca024),0.655,0.000,-0.570,0.0996,,,0:12.69,479
run_34,dmc_top,cts,make synth LANES=5 (release run of 1.1 32ca024),0.482,0.000,0.101,,,,0:07.98,482
run_34,dmc_top,route,make synth LANES=5 (release run of 1.1 32ca024),0.393,0.000,0.066,,0,,0:58.60,985
run_34,dmc_top,eco,make synth LANES=5 (release run of 1.1 32ca024),0.186,0.000,0.077,,,,0:04.94,397
run_34,dmc_top,eco_1,make synth LANES=5 (release run of 1.1 32ca024),0.003,0.000,0.090,,,,0:04.42,396
run_34,dmc_top,eco_2,make synth LANES=5 (release run of 1.1 32ca024),0.133,0.000,0.131,,,,0:04.67,400
run_34,dmc_sw,eco_function,release 1.1 (release run 32ca024),0.190,0.000,0.129,,0,1248654,3:12.56,2220
run_35,dmc_sw,place,make synth LANES=5 (release run of 1.1 1694f16),0.546,0.000,-0.648,0.0988,,,0:28.44,1197
run_35,dmc_sw,cts,make synth LANES=5 (release run of 1.1 1694f16),0.565,0.000,0.101,,,,0:34.20,1626
run_35,dmc_sw,route,make synth LANES=5 (release run of 1.1 1694f16),0.088,0.000,0.080,,0,,1:33.17,1804
run_35,dmc_sw,eco,make synth LANES=5 (release run of 1.1 1694f16),-0.312,-0.793,0.072,,,,0:15.52,833
run_35,dmc_sw,eco_1,make synth LANES=5 (release run of 1.1 1694f16),0.218,0.000,0.093,,,,0:12.42,836
run_35,dmc_sw,eco_2,make synth LANES=5 (release run of 1.1 1694f16),0.218,0.000,0.127,,,,0:13.49,834
run_35,dmc_sw,eco_3,make synth LANES=5 (release run of 1.1 1694f16),0.218,0.000,0.128,,,,0:13.68,834
run_35,dmc_top,place,make synth LANES=5 (release run of 1.1 1694f16),0.655,0.000,-0.570,0.0996,,,0:10.57,459
run_35,dmc_top,cts,make synth LANES=5 (release run of 1.1 1694f16),0.482,0.000,0.101,,,,0:06.48,486
run_35,dmc_top,route,make synth LANES=5 (release run of 1.1 1694f16),0.393,0.000,0.066,,0,,0:53.12,992
run_35,dmc_top,eco,make synth LANES=5 (release run of 1.1 1694f16),0.186,0.000,0.077,,,,0:04.77,393
run_35,dmc_top,eco_1,make synth LANES=5 (release run of 1.1 1694f16),0.003,0.000,0.090,,,,0:04.45,398
run_35,dmc_top,eco_2,make synth LANES=5 (release run of 1.1 1694f16),0.133,0.000,0.131,,,,0:04.69,396
run_35,dmc_sw,eco_function,release 1.1 (release run 1694f16),0.190,0.000,0.129,,0,1248654,3:18.30,2198
run_38,dmc_sw,place,make synth LANES=5 (release run of 1.2 e285ccb),-0.111,-0.209,-0.612,0.0994,,,0:38.87,1219
run_38,dmc_sw,cts,make synth LANES=5 (release run of 1.2 e285ccb),0.380,0.000,0.101,,,,0:22.41,1207
run_38,dmc_sw,route,make synth LANES=5 (release run of 1.2 e285ccb),-0.672,-12.630,0.068,,0,,1:17.33,1923
run_38,dmc_sw,eco,make synth LANES=5 (release run of 1.2 e285ccb),-0.572,-16.152,0.048,,,,0:11.44,850
run_38,dmc_sw,eco_1,make synth LANES=5 (release run of 1.2 e285ccb),0.028,0.000,0.122,,,,0:11.75,849
run_38,dmc_sw,eco_2,make synth LANES=5 (release run of 1.2 e285ccb),0.054,0.000,0.124,,,,0:12.17,851
run_38,dmc_top,place,make synth LANES=5 (release run of 1.2 e285ccb),0.236,0.000,-0.503,0.0994,,,0:16.57,465
run_38,dmc_top,cts,make synth LANES=5 (release run of 1.2 e285ccb),0.553,0.000,0.100,,,,0:07.80,504
run_38,dmc_top,route,make synth LANES=5 (release run of 1.2 e285ccb),0.126,0.000,0.003,,0,,1:13.85,1243
run_38,dmc_top,eco,make synth LANES=5 (release run of 1.2 e285ccb),-0.239,-0.416,0.057,,,,0:04.66,443
run_38,dmc_top,eco_1,make synth LANES=5 (release run of 1.2 e285ccb),0.066,0.000,0.129,,,,0:04.64,432
run_38,dmc_top,eco_2,make synth LANES=5 (release run of 1.2 e285ccb),0.040,0.000,0.136,,,,0:04.81,432
run_38,dmc_top,eco_3,make synth LANES=5 (release run of 1.2 e285ccb),0.053,0.000,0.136,,,,0:04.95,440
run_40,dmc_sw,floorplan,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,2006947,0:01.77,172
run_40,dmc_sw,pdn_sw,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,,0:00.55,142
run_40,dmc_sw,place,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",-0.111,-0.209,-0.612,0.0994,,2116404,1:08.26,1230
run_40,dmc_sw,cts,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.380,0.000,0.101,,,,0:53.05,1200
run_40,dmc_sw,route,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",-0.672,-12.630,0.068,,0,,2:00.60,1961
run_40,dmc_sw,eco,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",-0.572,-16.152,0.048,,,,0:20.34,852
run_40,dmc_sw,eco_fix_1,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.028,0.000,0.122,,0,,1:06.58,1747
run_40,dmc_sw,eco_1,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.028,0.000,0.122,,,,0:14.00,853
run_40,dmc_sw,eco_fix_2,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.054,0.000,0.124,,0,,0:41.61,1733
run_40,dmc_sw,eco_2,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.054,0.000,0.124,,,,0:12.63,851
run_40,dmc_sw,views_lef_slow,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,,0:00.79,429
run_40,dmc_sw,views_lib_slow,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,,0:10.60,772
run_40,dmc_sw,views_lib_fast,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,,0:09.61,772
run_40,dmc_sw,views_lib_typ,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,,0:11.29,772
run_40,dmc_top,floorplan,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,5076288,0:00.60,77
run_40,dmc_top,pdn_top,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",,,,,,,0:00.37,108
run_40,dmc_top,place,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.236,0.000,-0.503,0.0994,,5134149,0:21.50,451
run_40,dmc_top,cts,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.553,0.000,0.100,,,,0:10.80,525
run_40,dmc_top,route,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.126,0.000,0.003,,0,,1:46.93,1255
run_40,dmc_top,eco,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",-0.239,-0.416,0.057,,,,0:07.81,435
run_40,dmc_top,eco_fix_1,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.066,0.000,0.129,,0,,0:49.07,1100
run_40,dmc_top,eco_1,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.066,0.000,0.129,,,,0:08.94,430
run_40,dmc_top,eco_fix_2,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.040,0.000,0.136,,0,,0:41.46,1179
run_40,dmc_top,eco_2,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.040,0.000,0.136,,,,0:08.81,444
run_40,dmc_top,eco_fix_3,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.053,0.000,0.136,,0,,0:29.86,1142
run_40,dmc_top,eco_3,"make signoff (release run of 1.3 643a8c1, release 1.2 layouts)",0.053,0.000,0.136,,,,0:07.11,436
run_40,dmc_sw,eco_metal,"make signoff (release run of 1.3 643a8c1, metal-only change)",0.054,0.000,0.124,,0,,0:32.87,1517
run_40,dmc_sw,views_lef_slow,"make signoff (release run of 1.3 643a8c1, metal-only change)",,,,,,,0:00.97,429
run_40,dmc_sw,views_lib_slow,"make signoff (release run of 1.3 643a8c1, metal-only change)",,,,,,,0:10.91,770
run_40,dmc_sw,views_lib_fast,"make signoff (release run of 1.3 643a8c1, metal-only change)",,,,,,,0:08.93,772
run_40,dmc_sw,views_lib_typ,"make signoff (release run of 1.3 643a8c1, metal-only change)",,,,,,,0:09.80,772
run_40,dmc_top,eco_metal,"make signoff (release run of 1.3 643a8c1, metal-only change)",0.054,0.000,0.136,,0,,0:33.99,1037
run_41,dmc_sw,floorplan,make signoff (release run of 1.4 5f2148d),,,,,,2009562,0:01.50,177
run_41,dmc_sw,pdn_sw,make signoff (release run of 1.4 5f2148d),,,,,,,0:00.58,138
run_41,dmc_sw,place,make signoff (release run of 1.4 5f2148d),0.158,0.000,-0.638,0.0989,,2086461,0:53.50,1219
run_41,dmc_sw,cts,make signoff (release run of 1.4 5f2148d),0.220,0.000,0.100,,,,1:22.31,1638
run_41,dmc_sw,route,make signoff (release run of 1.4 5f2148d),0.308,0.000,0.089,,0,,1:35.98,1738
run_41,dmc_sw,eco,make signoff (release run of 1.4 5f2148d),-0.040,-0.076,0.055,,,,1:02.69,750
run_41,dmc_sw,eco_fix_1,make signoff (release run of 1.4 5f2148d),0.114,0.000,-0.026,,0,,1:23.09,1605
run_41,dmc_sw,eco_1,make signoff (release run of 1.4 5f2148d),0.114,0.000,-0.026,,,,0:56.63,737
run_41,dmc_sw,eco_fix_2,make signoff (release run of 1.4 5f2148d),0.118,0.000,0.108,,0,,1:19.84,1627
run_41,dmc_sw,eco_2,make signoff (release run of 1.4 5f2148d),0.118,0.000,0.108,,,,0:59.03,740
run_41,dmc_sw,eco_fix_3,make signoff (release run of 1.4 5f2148d),0.118,0.000,0.108,,0,,1:29.26,1600
run_41,dmc_sw,eco_3,make signoff (release run of 1.4 5f2148d),0.118,0.000,0.108,,,,1:02.23,739
run_41,dmc_sw,views_lef_slow,make signoff (release run of 1.4 5f2148d),,,,,,,0:01.60,428
run_41,dmc_sw,views_lib_slow,make signoff (release run of 1.4 5f2148d),,,,,,,0:57.78,652
run_41,dmc_sw,views_lib_fast,make signoff (release run of 1.4 5f2148d),,,,,,,1:06.32,661
run_41,dmc_sw,views_lib_typ,make signoff (release run of 1.4 5f2148d),,,,,,,1:04.08,596
run_41,dmc_top,floorplan,make signoff (release run of 1.4 5f2148d),,,,,,5076476,0:00.99,76
run_41,dmc_top,pdn_top,make signoff (release run of 1.4 5f2148d),,,,,,,0:00.66,108
run_41,dmc_top,place,make signoff (release run of 1.4 5f2148d),0.163,0.000,-0.602,0.0984,,5134535,0:31.34,487
run_41,dmc_top,cts,make signoff (release run of 1.4 5f2148d),0.373,0.000,0.100,,,,0:18.13,550
run_41,dmc_top,route,make signoff (release run of 1.4 5f2148d),-0.922,-6.068,0.080,,0,,2:44.73,1280
run_41,dmc_top,eco,make signoff (release run of 1.4 5f2148d),-0.427,-1.924,0.079,,,,0:20.27,363
run_41,dmc_top,eco_fix_1,make signoff (release run of 1.4 5f2148d),0.015,0.000,0.111,,0,,1:09.14,1117
run_41,dmc_top,eco_1,make signoff (release run of 1.4 5f2148d),0.015,0.000,0.111,,,,0:18.79,369
run_41,dmc_top,eco_fix_2,make signoff (release run of 1.4 5f2148d),0.278,0.000,0.108,,0,,0:56.10,1236
run_41,dmc_top,eco_2,make signoff (release run of 1.4 5f2148d),0.278,0.000,0.108,,,,0:22.59,369
run_41,dmc_top,eco_fix_3,make signoff (release run of 1.4 5f2148d),0.277,0.000,0.109,,0,,0:53.73,1231
run_41,dmc_top,eco_3,make signoff (release run of 1.4 5f2148d),0.277,0.000,0.109,,,,0:23.19,369
run_42,dmc_sw,floorplan,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,2008390,0:01.64,172
run_42,dmc_sw,pdn_sw,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,,0:00.92,142
run_42,dmc_sw,place,make (release run of 1.5 on the layouts of a55156f and 9982017),0.010,0.000,-0.559,0.0986,,2113665,1:27.14,1215
run_42,dmc_sw,cts,make (release run of 1.5 on the layouts of a55156f and 9982017),0.152,0.000,0.100,,,,1:02.36,1656
run_42,dmc_sw,route,make (release run of 1.5 on the layouts of a55156f and 9982017),0.214,0.000,0.080,,0,,1:44.78,1731
run_42,dmc_sw,eco,make (release run of 1.5 on the layouts of a55156f and 9982017),-0.232,-2.439,0.063,,,,1:20.78,761
run_42,dmc_sw,eco_fix_1,make (release run of 1.5 on the layouts of a55156f and 9982017),0.114,0.000,0.104,,0,,1:48.32,1677
run_42,dmc_sw,eco_1,make (release run of 1.5 on the layouts of a55156f and 9982017),0.114,0.000,0.104,,,,1:18.59,765
run_42,dmc_sw,eco_fix_2,make (release run of 1.5 on the layouts of a55156f and 9982017),0.120,0.000,0.105,,0,,1:32.81,1611
run_42,dmc_sw,eco_2,make (release run of 1.5 on the layouts of a55156f and 9982017),0.120,0.000,0.105,,,,1:55.35,765
run_42,dmc_sw,views_lef_slow,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,,0:01.50,443
run_42,dmc_sw,views_lib_slow,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,,1:29.57,623
run_42,dmc_sw,views_lib_fast,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,,1:45.81,619
run_42,dmc_sw,views_lib_typ,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,,1:33.16,616
run_42,dmc_top,floorplan,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,5076563,0:01.09,77
run_42,dmc_top,pdn_top,make (release run of 1.5 on the layouts of a55156f and 9982017),,,,,,,0:00.90,108
run_42,dmc_top,place,make (release run of 1.5 on the layouts of a55156f and 9982017),0.655,0.000,-0.549,0.0998,,5135023,0:35.94,485
run_42,dmc_top,cts,make (release run of 1.5 on the layouts of a55156f and 9982017),0.408,0.000,0.102,,,,0:17.16,508
run_42,dmc_top,route,make (release run of 1.5 on the layouts of a55156f and 9982017),-0.000,-0.000,0.100,,0,,2:48.65,1276
run_42,dmc_top,eco,make (release run of 1.5 on the layouts of a55156f and 9982017),-0.623,-0.789,0.083,,,,0:34.34,368
run_42,dmc_top,eco_fix_1,make (release run of 1.5 on the layouts of a55156f and 9982017),0.127,0.000,0.122,,0,,1:33.32,1136
run_42,dmc_top,eco_1,make (release run of 1.5 on the layouts of a55156f and 9982017),0.127,0.000,0.122,,,,0:31.81,362
run_43,dmc_sw,floorplan,make (release run of 1.6 on the layouts of 880361e),,,,,,2008390,0:02.72,171
run_43,dmc_sw,pdn_sw,make (release run of 1.6 on the layouts of 880361e),,,,,,,0:01.49,141
run_43,dmc_sw,place,make (release run of 1.6 on the layouts of 880361e),0.138,0.000,-0.613,0.0993,,2095031,1:48.56,1262
run_43,dmc_sw,cts,make (release run of 1.6 on the layouts of 880361e),0.164,0.000,0.100,,,,1:26.98,1638
run_43,dmc_sw,route,make (release run of 1.6 on the layouts of 880361e),-0.358,-3.979,0.100,,0,,3:05.98,1772
run_43,dmc_sw,eco,make (release run of 1.6 on the layouts of 880361e),-0.208,-1.868,0.069,,,,1:02.50,726
run_43,dmc_sw,eco_fix_1,make (release run of 1.6 on the layouts of 880361e),0.122,0.000,0.099,,0,,2:21.35,1738
run_43,dmc_sw,eco_1,make (release run of 1.6 on the layouts of 880361e),0.122,0.000,0.099,,,,1:21.23,729
run_43,dmc_sw,eco_fix_2,make (release run of 1.6 on the layouts of 880361e),0.123,0.000,0.100,,0,,2:22.20,1635
run_43,dmc_sw,eco_2,make (release run of 1.6 on the layouts of 880361e),0.123,0.000,0.100,,,,1:33.42,725
run_43,dmc_sw,eco_fix_3,make (release run of 1.6 on the layouts of 880361e),0.123,0.000,0.100,,0,,1:52.99,1704
run_43,dmc_sw,eco_3,make (release run of 1.6 on the layouts of 880361e),0.123,0.000,0.100,,,,0:53.70,722
run_43,dmc_sw,views_lef_slow,make (release run of 1.6 on the layouts of 880361e),,,,,,,0:00.68,423
run_43,dmc_sw,views_lib_slow,make (release run of 1.6 on the layouts of 880361e),,,,,,,0:47.97,577
run_43,dmc_sw,views_lib_fast,make (release run of 1.6 on the layouts of 880361e),,,,,,,1:12.95,577
run_43,dmc_sw,views_lib_typ,make (release run of 1.6 on the layouts of 880361e),,,,,,,1:24.51,576
run_43,dmc_top,floorplan,make (release run of 1.6 on the layouts of 880361e),,,,,,5076563,0:00.99,77
run_43,dmc_top,pdn_top,make (release run of 1.6 on the layouts of 880361e),,,,,,,0:00.76,108
run_43,dmc_top,place,make (release run of 1.6 on the layouts of 880361e),0.657,0.000,-0.625,0.0992,,5132465,0:44.00,479
run_43,dmc_top,cts,make (release run of 1.6 on the layouts of 880361e),0.514,0.000,0.100,,,,0:23.18,514
run_43,dmc_top,route,make (release run of 1.6 on the layouts of 880361e),-0.470,-25.644,0.101,,0,,3:21.63,1192
run_43,dmc_top,eco,make (release run of 1.6 on the layouts of 880361e),-1.769,-6.397,0.024,,,,0:33.66,389
run_43,dmc_top,eco_fix_1,make (release run of 1.6 on the layouts of 880361e),0.035,0.000,0.086,,0,,1:58.83,1059
run_43,dmc_top,eco_1,make (release run of 1.6 on the layouts of 880361e),0.035,0.000,0.086,,,,0:31.15,389
run_43,dmc_top,eco_fix_2,make (release run of 1.6 on the layouts of 880361e),0.090,0.000,0.087,,0,,1:34.31,1162
run_43,dmc_top,eco_2,make (release run of 1.6 on the layouts of 880361e),0.090,0.000,0.087,,,,0:30.70,391
run_43,dmc_top,eco_fix_3,make (release run of 1.6 on the layouts of 880361e),0.158,0.000,0.087,,0,,1:08.26,1193
run_43,dmc_top,eco_3,make (release run of 1.6 on the layouts of 880361e),0.158,0.000,0.087,,,,0:29.99,401
run_44,dmc_sw,floorplan,make (release run of 1.7 on the layouts of 8261228),,,,,,2008056,0:02.19,170
run_44,dmc_sw,pdn_sw,make (release run of 1.7 on the layouts of 8261228),,,,,,,0:01.07,142
run_44,dmc_sw,place,make (release run of 1.7 on the layouts of 8261228),-0.113,-0.800,-0.547,0.0991,,2094000,1:36.64,1263
run_44,dmc_sw,cts,make (release run of 1.7 on the layouts of 8261228),0.196,0.000,0.100,,,,1:18.09,1638
run_44,dmc_sw,route,make (release run of 1.7 on the layouts of 8261228),-1.846,-130.601,-0.001,,0,,4:29.43,1895
run_44,dmc_sw,eco,make (release run of 1.7 on the layouts of 8261228),-0.598,-15.664,0.047,,,,1:30.89,740
run_44,dmc_sw,eco_fix_1,make (release run of 1.7 on the layouts of 8261228),0.119,0.000,0.115,,0,,3:04.56,1968
run_44,dmc_sw,eco_1,make (release run of 1.7 on the layouts of 8261228),0.119,0.000,0.115,,,,1:20.77,729
run_44,dmc_sw,eco_fix_2,make (release run of 1.7 on the layouts of 8261228),0.120,0.000,0.126,,0,,2:52.24,1827
run_44,dmc_sw,eco_2,make (release run of 1.7 on the layouts of 8261228),0.120,0.000,0.126,,,,1:28.23,723
run_44,dmc_sw,views_lef_slow,make (release run of 1.7 on the layouts of 8261228),,,,,,,0:01.48,424
run_44,dmc_sw,views_lib_slow,make (release run of 1.7 on the layouts of 8261228),,,,,,,1:27.07,577
run_44,dmc_sw,views_lib_fast,make (release run of 1.7 on the layouts of 8261228),,,,,,,1:25.54,581
run_44,dmc_sw,views_lib_typ,make (release run of 1.7 on the layouts of 8261228),,,,,,,1:17.41,576
run_44,dmc_top,floorplan,make (release run of 1.7 on the layouts of 8261228),,,,,,5076696,0:01.25,77
run_44,dmc_top,pdn_top,make (release run of 1.7 on the layouts of 8261228),,,,,,,0:00.72,108
run_44,dmc_top,place,make (release run of 1.7 on the layouts of 8261228),0.249,0.000,-0.620,0.0986,,5133922,0:49.04,515
run_44,dmc_top,cts,make (release run of 1.7 on the layouts of 8261228),0.576,0.000,0.100,,,,0:41.83,605
run_44,dmc_top,route,make (release run of 1.7 on the layouts of 8261228),0.210,0.000,0.101,,0,,2:18.80,1148
run_44,dmc_top,eco,make (release run of 1.7 on the layouts of 8261228),-0.293,-0.613,0.012,,,,0:25.72,379
run_44,dmc_top,eco_fix_1,make (release run of 1.7 on the layouts of 8261228),0.120,0.000,0.094,,0,,1:08.99,979
run_44,dmc_top,eco_1,make (release run of 1.7 on the layouts of 8261228),0.120,0.000,0.094,,,,0:29.23,384
run_44,dmc_top,eco_fix_2,make (release run of 1.7 on the layouts of 8261228),0.126,0.000,0.132,,0,,1:17.00,1008
run_44,dmc_top,eco_2,make (release run of 1.7 on the layouts of 8261228),0.126,0.000,0.132,,,,0:35.50,390
run_45,dmc_sw,floorplan,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,2015373,0:01.65,173
run_45,dmc_sw,pdn_sw,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,,0:00.97,141
run_45,dmc_sw,place,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.197,0.000,-0.614,0.0995,,2097885,1:29.95,1265
run_45,dmc_sw,cts,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.256,0.000,0.100,,,,1:03.85,1642
run_45,dmc_sw,route,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),-0.549,-1.870,0.063,,0,,5:14.69,2121
run_45,dmc_sw,eco,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),-0.700,-3.768,-0.030,,,,1:02.03,726
run_45,dmc_sw,eco_fix_1,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.130,0.000,0.077,,0,,4:45.93,2108
run_45,dmc_sw,eco_1,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.130,0.000,0.077,,,,1:14.51,730
run_45,dmc_sw,eco_fix_2,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.146,0.000,0.097,,0,,4:21.56,2111
run_45,dmc_sw,eco_2,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.146,0.000,0.097,,,,1:20.94,732
run_45,dmc_sw,eco_fix_3,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.066,0.000,0.070,,0,,3:50.90,1929
run_45,dmc_sw,eco_3,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.146,0.000,0.097,,,,1:02.26,699
run_45,dmc_sw,views_lef_slow,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,,0:01.36,432
run_45,dmc_sw,views_lib_slow,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,,1:31.79,642
run_45,dmc_sw,views_lib_fast,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,,1:31.68,650
run_45,dmc_sw,views_lib_typ,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,,1:32.56,648
run_45,dmc_top,floorplan,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,5076447,0:01.23,77
run_45,dmc_top,pdn_top,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),,,,,,,0:00.67,108
run_45,dmc_top,place,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.656,0.000,-0.626,0.0988,,5135497,0:48.79,489
run_45,dmc_top,cts,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.399,0.000,0.101,,,,0:16.39,545
run_45,dmc_top,route,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),-0.863,-2.085,0.100,,0,,3:06.32,1290
run_45,dmc_top,eco,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),-0.733,-1.655,0.033,,,,0:20.51,400
run_45,dmc_top,eco_fix_1,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.057,0.000,0.136,,0,,1:38.51,1333
run_45,dmc_top,eco_1,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.057,0.000,0.136,,,,0:20.59,412
run_45,dmc_top,eco_fix_2,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.170,0.000,0.140,,0,,1:09.73,1105
run_45,dmc_top,eco_2,make (release run of 1.8 on the RTL of 6bf71b0 and the ECO of 19b66d6),0.170,0.000,0.140,,,,0:26.09,441
