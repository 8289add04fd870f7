# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 114.080, 1.000],
  ["met4", 114.080, 1073.060],
  ["met4", 1253.960, 1.000],
  ["met4", 1253.960, 1073.060],
  ["met4", 1281.100, 1.000],
  ["met4", 1281.100, 1073.060],
  ["met4", 141.220, 1.000],
  ["met4", 141.220, 1073.060],
  ["met4", 168.360, 1.000],
  ["met4", 168.360, 1073.060],
  ["met4", 1796.760, 1.000],
  ["met4", 1796.760, 1073.060],
  ["met4", 1823.900, 1.000],
  ["met4", 1823.900, 1073.060],
  ["met4", 195.500, 1.000],
  ["met4", 195.500, 1073.060],
  ["met4", 2312.420, 1.000],
  ["met4", 2312.420, 1073.060],
  ["met4", 2339.560, 1.000],
  ["met4", 2339.560, 1073.060],
  ["met4", 2366.700, 1.000],
  ["met4", 2366.700, 1073.060],
  ["met4", 2393.840, 1.000],
  ["met4", 2393.840, 1073.060],
  ["met4", 2420.980, 1.000],
  ["met4", 2420.980, 1073.060],
  ["met4", 2448.120, 1.000],
  ["met4", 2448.120, 1073.060],
  ["met4", 2475.260, 1.000],
  ["met4", 2475.260, 1073.060],
  ["met4", 2502.400, 1.000],
  ["met4", 2502.400, 1073.060],
  ["met4", 2529.540, 1.000],
  ["met4", 2529.540, 1073.060],
  ["met4", 2556.680, 1.000],
  ["met4", 2556.680, 1073.060],
  ["met4", 2583.820, 1.000],
  ["met4", 2583.820, 1073.060],
  ["met4", 2610.960, 1.000],
  ["met4", 2610.960, 1073.060],
  ["met4", 2638.100, 1.000],
  ["met4", 2638.100, 1073.060],
  ["met4", 2665.240, 1.000],
  ["met4", 2665.240, 1073.060],
  ["met4", 2692.380, 1.000],
  ["met4", 2692.380, 1073.060],
  ["met4", 2719.520, 1.000],
  ["met4", 2719.520, 1073.060],
  ["met4", 2746.660, 1.000],
  ["met4", 2746.660, 1073.060],
  ["met4", 2773.800, 1.000],
  ["met4", 2773.800, 1073.060],
  ["met4", 2800.940, 1.000],
  ["met4", 2800.940, 1073.060],
  ["met4", 2828.080, 1.000],
  ["met4", 2828.080, 1073.060],
  ["met4", 2855.220, 1.000],
  ["met4", 2855.220, 1073.060],
  ["met4", 2882.360, 1.000],
  ["met4", 2882.360, 1073.060],
  ["met4", 2909.500, 1.000],
  ["met4", 2909.500, 1073.060],
  ["met4", 2936.640, 1.000],
  ["met4", 2936.640, 1073.060],
  ["met4", 2963.780, 1.000],
  ["met4", 2963.780, 1073.060],
  ["met4", 2990.920, 1.000],
  ["met4", 2990.920, 1073.060],
  ["met4", 3018.060, 1.000],
  ["met4", 3018.060, 1073.060],
  ["met4", 3045.200, 1.000],
  ["met4", 3045.200, 1073.060],
  ["met4", 3072.340, 1.000],
  ["met4", 3072.340, 1073.060],
  ["met4", 3099.480, 1.000],
  ["met4", 3099.480, 1073.060],
  ["met4", 3126.620, 1.000],
  ["met4", 3126.620, 1073.060],
  ["met4", 3153.760, 1.000],
  ["met4", 3153.760, 1073.060],
  ["met4", 3180.900, 1.000],
  ["met4", 3180.900, 1073.060],
  ["met4", 3208.040, 1.000],
  ["met4", 3208.040, 1073.060],
  ["met4", 3235.180, 1.000],
  ["met4", 3235.180, 1073.060],
  ["met4", 3262.320, 1.000],
  ["met4", 3262.320, 1073.060],
  ["met4", 32.660, 1.000],
  ["met4", 32.660, 1073.060],
  ["met4", 3289.460, 1.000],
  ["met4", 3289.460, 1073.060],
  ["met4", 3316.600, 1.000],
  ["met4", 3316.600, 1073.060],
  ["met4", 3343.740, 1.000],
  ["met4", 3343.740, 1073.060],
  ["met4", 3370.880, 1.000],
  ["met4", 3370.880, 1073.060],
  ["met4", 3398.020, 1.000],
  ["met4", 3398.020, 1073.060],
  ["met4", 3425.160, 1.000],
  ["met4", 3425.160, 1073.060],
  ["met4", 3452.300, 1.000],
  ["met4", 3452.300, 1073.060],
  ["met4", 3479.440, 1.000],
  ["met4", 3479.440, 1073.060],
  ["met4", 3506.580, 1.000],
  ["met4", 3506.580, 1073.060],
  ["met4", 3533.720, 1.000],
  ["met4", 3533.720, 1073.060],
  ["met4", 3560.860, 1.000],
  ["met4", 3560.860, 1073.060],
  ["met4", 3588.000, 1.000],
  ["met4", 3588.000, 1073.060],
  ["met4", 3615.140, 1.000],
  ["met4", 3615.140, 1073.060],
  ["met4", 3642.280, 1.000],
  ["met4", 3642.280, 1073.060],
  ["met4", 3669.420, 1.000],
  ["met4", 3669.420, 1073.060],
  ["met4", 3696.560, 1.000],
  ["met4", 3696.560, 1073.060],
  ["met4", 3723.700, 1.000],
  ["met4", 3723.700, 1073.060],
  ["met4", 3750.840, 1.000],
  ["met4", 3750.840, 1073.060],
  ["met4", 3777.980, 1.000],
  ["met4", 3777.980, 1073.060],
  ["met4", 3805.120, 1.000],
  ["met4", 3805.120, 1073.060],
  ["met4", 3832.260, 1.000],
  ["met4", 3832.260, 1073.060],
  ["met4", 3859.400, 1.000],
  ["met4", 3859.400, 1073.060],
  ["met4", 3886.540, 1.000],
  ["met4", 3886.540, 1073.060],
  ["met4", 3913.680, 1.000],
  ["met4", 3940.820, 1.000],
  ["met4", 3967.960, 1.000],
  ["met4", 3995.100, 1.000],
  ["met4", 4022.240, 1.000],
  ["met4", 4049.380, 1.000],
  ["met4", 4076.520, 1.000],
  ["met4", 4103.660, 1.000],
  ["met4", 4130.800, 1.000],
  ["met4", 4157.940, 1.000],
  ["met4", 4185.080, 1.000],
  ["met4", 4212.220, 1.000],
  ["met4", 4239.360, 1.000],
  ["met4", 4266.500, 1.000],
  ["met4", 4293.640, 1.000],
  ["met4", 4320.780, 1.000],
  ["met4", 4347.920, 1.000],
  ["met4", 59.800, 1.000],
  ["met4", 59.800, 1073.060],
  ["met4", 711.160, 1.000],
  ["met4", 711.160, 1073.060],
  ["met4", 738.300, 1.000],
  ["met4", 738.300, 1073.060],
  ["met4", 86.940, 1.000],
  ["met4", 86.940, 1073.060],
  ["met5", 1.000, 1014.560],
  ["met5", 1.000, 1041.760],
  ["met5", 1.000, 116.960],
  ["met5", 1.000, 144.160],
  ["met5", 1.000, 171.360],
  ["met5", 1.000, 198.560],
  ["met5", 1.000, 225.760],
  ["met5", 1.000, 252.960],
  ["met5", 1.000, 280.160],
  ["met5", 1.000, 307.360],
  ["met5", 1.000, 334.560],
  ["met5", 1.000, 35.360],
  ["met5", 1.000, 361.760],
  ["met5", 1.000, 388.960],
  ["met5", 1.000, 416.160],
  ["met5", 1.000, 443.360],
  ["met5", 1.000, 470.560],
  ["met5", 1.000, 497.760],
  ["met5", 1.000, 524.960],
  ["met5", 1.000, 552.160],
  ["met5", 1.000, 579.360],
  ["met5", 1.000, 606.560],
  ["met5", 1.000, 62.560],
  ["met5", 1.000, 633.760],
  ["met5", 1.000, 660.960],
  ["met5", 1.000, 688.160],
  ["met5", 1.000, 715.360],
  ["met5", 1.000, 742.560],
  ["met5", 1.000, 769.760],
  ["met5", 1.000, 796.960],
  ["met5", 1.000, 824.160],
  ["met5", 1.000, 851.360],
  ["met5", 1.000, 878.560],
  ["met5", 1.000, 89.760],
  ["met5", 1.000, 905.760],
  ["met5", 1.000, 932.960],
  ["met5", 1.000, 960.160],
  ["met5", 1.000, 987.360],
  ["met5", 4379.580, 1014.560],
  ["met5", 4379.580, 1041.760],
  ["met5", 4379.580, 116.960],
  ["met5", 4379.580, 144.160],
  ["met5", 4379.580, 171.360],
  ["met5", 4379.580, 198.560],
  ["met5", 4379.580, 225.760],
  ["met5", 4379.580, 252.960],
  ["met5", 4379.580, 280.160],
  ["met5", 4379.580, 307.360],
  ["met5", 4379.580, 334.560],
  ["met5", 4379.580, 35.360],
  ["met5", 4379.580, 361.760],
  ["met5", 4379.580, 388.960],
  ["met5", 4379.580, 416.160],
  ["met5", 4379.580, 443.360],
  ["met5", 4379.580, 470.560],
  ["met5", 4379.580, 497.760],
  ["met5", 4379.580, 524.960],
  ["met5", 4379.580, 552.160],
  ["met5", 4379.580, 579.360],
  ["met5", 4379.580, 606.560],
  ["met5", 4379.580, 62.560],
  ["met5", 4379.580, 633.760],
  ["met5", 4379.580, 660.960],
  ["met5", 4379.580, 688.160],
  ["met5", 4379.580, 715.360],
  ["met5", 4379.580, 742.560],
  ["met5", 4379.580, 769.760],
  ["met5", 4379.580, 796.960],
  ["met5", 4379.580, 824.160],
  ["met5", 4379.580, 851.360],
  ["met5", 4379.580, 878.560],
  ["met5", 4379.580, 89.760],
  ["met5", 4379.580, 905.760],
  ["met5", 4379.580, 932.960],
  ["met5", 4379.580, 960.160],
  ["met5", 4379.580, 987.360]
]
sources.vssd1 = [
  ["met4", 100.510, 1.000],
  ["met4", 100.510, 1073.060],
  ["met4", 1240.390, 1.000],
  ["met4", 1240.390, 1073.060],
  ["met4", 1267.530, 1.000],
  ["met4", 1267.530, 1073.060],
  ["met4", 127.650, 1.000],
  ["met4", 127.650, 1073.060],
  ["met4", 154.790, 1.000],
  ["met4", 154.790, 1073.060],
  ["met4", 1783.190, 1.000],
  ["met4", 1783.190, 1073.060],
  ["met4", 1810.330, 1.000],
  ["met4", 1810.330, 1073.060],
  ["met4", 181.930, 1.000],
  ["met4", 181.930, 1073.060],
  ["met4", 19.090, 1.000],
  ["met4", 19.090, 1073.060],
  ["met4", 2325.990, 1.000],
  ["met4", 2325.990, 1073.060],
  ["met4", 2353.130, 1.000],
  ["met4", 2353.130, 1073.060],
  ["met4", 2380.270, 1.000],
  ["met4", 2380.270, 1073.060],
  ["met4", 2407.410, 1.000],
  ["met4", 2407.410, 1073.060],
  ["met4", 2434.550, 1.000],
  ["met4", 2434.550, 1073.060],
  ["met4", 2461.690, 1.000],
  ["met4", 2461.690, 1073.060],
  ["met4", 2488.830, 1.000],
  ["met4", 2488.830, 1073.060],
  ["met4", 2515.970, 1.000],
  ["met4", 2515.970, 1073.060],
  ["met4", 2543.110, 1.000],
  ["met4", 2543.110, 1073.060],
  ["met4", 2570.250, 1.000],
  ["met4", 2570.250, 1073.060],
  ["met4", 2597.390, 1.000],
  ["met4", 2597.390, 1073.060],
  ["met4", 2624.530, 1.000],
  ["met4", 2624.530, 1073.060],
  ["met4", 2651.670, 1.000],
  ["met4", 2651.670, 1073.060],
  ["met4", 2678.810, 1.000],
  ["met4", 2678.810, 1073.060],
  ["met4", 2705.950, 1.000],
  ["met4", 2705.950, 1073.060],
  ["met4", 2733.090, 1.000],
  ["met4", 2733.090, 1073.060],
  ["met4", 2760.230, 1.000],
  ["met4", 2760.230, 1073.060],
  ["met4", 2787.370, 1.000],
  ["met4", 2787.370, 1073.060],
  ["met4", 2814.510, 1.000],
  ["met4", 2814.510, 1073.060],
  ["met4", 2841.650, 1.000],
  ["met4", 2841.650, 1073.060],
  ["met4", 2868.790, 1.000],
  ["met4", 2868.790, 1073.060],
  ["met4", 2895.930, 1.000],
  ["met4", 2895.930, 1073.060],
  ["met4", 2923.070, 1.000],
  ["met4", 2923.070, 1073.060],
  ["met4", 2950.210, 1.000],
  ["met4", 2950.210, 1073.060],
  ["met4", 2977.350, 1.000],
  ["met4", 2977.350, 1073.060],
  ["met4", 3004.490, 1.000],
  ["met4", 3004.490, 1073.060],
  ["met4", 3031.630, 1.000],
  ["met4", 3031.630, 1073.060],
  ["met4", 3058.770, 1.000],
  ["met4", 3058.770, 1073.060],
  ["met4", 3085.910, 1.000],
  ["met4", 3085.910, 1073.060],
  ["met4", 3113.050, 1.000],
  ["met4", 3113.050, 1073.060],
  ["met4", 3140.190, 1.000],
  ["met4", 3140.190, 1073.060],
  ["met4", 3167.330, 1.000],
  ["met4", 3167.330, 1073.060],
  ["met4", 3194.470, 1.000],
  ["met4", 3194.470, 1073.060],
  ["met4", 3221.610, 1.000],
  ["met4", 3221.610, 1073.060],
  ["met4", 3248.750, 1.000],
  ["met4", 3248.750, 1073.060],
  ["met4", 3275.890, 1.000],
  ["met4", 3275.890, 1073.060],
  ["met4", 3303.030, 1.000],
  ["met4", 3303.030, 1073.060],
  ["met4", 3330.170, 1.000],
  ["met4", 3330.170, 1073.060],
  ["met4", 3357.310, 1.000],
  ["met4", 3357.310, 1073.060],
  ["met4", 3384.450, 1.000],
  ["met4", 3384.450, 1073.060],
  ["met4", 3411.590, 1.000],
  ["met4", 3411.590, 1073.060],
  ["met4", 3438.730, 1.000],
  ["met4", 3438.730, 1073.060],
  ["met4", 3465.870, 1.000],
  ["met4", 3465.870, 1073.060],
  ["met4", 3493.010, 1.000],
  ["met4", 3493.010, 1073.060],
  ["met4", 3520.150, 1.000],
  ["met4", 3520.150, 1073.060],
  ["met4", 3547.290, 1.000],
  ["met4", 3547.290, 1073.060],
  ["met4", 3574.430, 1.000],
  ["met4", 3574.430, 1073.060],
  ["met4", 3601.570, 1.000],
  ["met4", 3601.570, 1073.060],
  ["met4", 3628.710, 1.000],
  ["met4", 3628.710, 1073.060],
  ["met4", 3655.850, 1.000],
  ["met4", 3655.850, 1073.060],
  ["met4", 3682.990, 1.000],
  ["met4", 3682.990, 1073.060],
  ["met4", 3710.130, 1.000],
  ["met4", 3710.130, 1073.060],
  ["met4", 3737.270, 1.000],
  ["met4", 3737.270, 1073.060],
  ["met4", 3764.410, 1.000],
  ["met4", 3764.410, 1073.060],
  ["met4", 3791.550, 1.000],
  ["met4", 3791.550, 1073.060],
  ["met4", 3818.690, 1.000],
  ["met4", 3818.690, 1073.060],
  ["met4", 3845.830, 1.000],
  ["met4", 3845.830, 1073.060],
  ["met4", 3872.970, 1.000],
  ["met4", 3872.970, 1073.060],
  ["met4", 3900.110, 1.000],
  ["met4", 3927.250, 1.000],
  ["met4", 3954.390, 1.000],
  ["met4", 3981.530, 1.000],
  ["met4", 4008.670, 1.000],
  ["met4", 4035.810, 1.000],
  ["met4", 4062.950, 1.000],
  ["met4", 4090.090, 1.000],
  ["met4", 4117.230, 1.000],
  ["met4", 4144.370, 1.000],
  ["met4", 4171.510, 1.000],
  ["met4", 4198.650, 1.000],
  ["met4", 4225.790, 1.000],
  ["met4", 4252.930, 1.000],
  ["met4", 4280.070, 1.000],
  ["met4", 4307.210, 1.000],
  ["met4", 4334.350, 1.000],
  ["met4", 4361.490, 1.000],
  ["met4", 46.230, 1.000],
  ["met4", 46.230, 1073.060],
  ["met4", 697.590, 1.000],
  ["met4", 697.590, 1073.060],
  ["met4", 724.730, 1.000],
  ["met4", 724.730, 1073.060],
  ["met4", 73.370, 1.000],
  ["met4", 73.370, 1073.060],
  ["met5", 1.000, 1000.960],
  ["met5", 1.000, 1028.160],
  ["met5", 1.000, 103.360],
  ["met5", 1.000, 1055.360],
  ["met5", 1.000, 130.560],
  ["met5", 1.000, 157.760],
  ["met5", 1.000, 184.960],
  ["met5", 1.000, 212.160],
  ["met5", 1.000, 21.760],
  ["met5", 1.000, 239.360],
  ["met5", 1.000, 266.560],
  ["met5", 1.000, 293.760],
  ["met5", 1.000, 320.960],
  ["met5", 1.000, 348.160],
  ["met5", 1.000, 375.360],
  ["met5", 1.000, 402.560],
  ["met5", 1.000, 429.760],
  ["met5", 1.000, 456.960],
  ["met5", 1.000, 484.160],
  ["met5", 1.000, 48.960],
  ["met5", 1.000, 511.360],
  ["met5", 1.000, 538.560],
  ["met5", 1.000, 565.760],
  ["met5", 1.000, 592.960],
  ["met5", 1.000, 620.160],
  ["met5", 1.000, 647.360],
  ["met5", 1.000, 674.560],
  ["met5", 1.000, 701.760],
  ["met5", 1.000, 728.960],
  ["met5", 1.000, 756.160],
  ["met5", 1.000, 76.160],
  ["met5", 1.000, 783.360],
  ["met5", 1.000, 810.560],
  ["met5", 1.000, 837.760],
  ["met5", 1.000, 864.960],
  ["met5", 1.000, 892.160],
  ["met5", 1.000, 919.360],
  ["met5", 1.000, 946.560],
  ["met5", 1.000, 973.760],
  ["met5", 4379.580, 1000.960],
  ["met5", 4379.580, 1028.160],
  ["met5", 4379.580, 103.360],
  ["met5", 4379.580, 1055.360],
  ["met5", 4379.580, 130.560],
  ["met5", 4379.580, 157.760],
  ["met5", 4379.580, 184.960],
  ["met5", 4379.580, 212.160],
  ["met5", 4379.580, 21.760],
  ["met5", 4379.580, 239.360],
  ["met5", 4379.580, 266.560],
  ["met5", 4379.580, 293.760],
  ["met5", 4379.580, 320.960],
  ["met5", 4379.580, 348.160],
  ["met5", 4379.580, 375.360],
  ["met5", 4379.580, 402.560],
  ["met5", 4379.580, 429.760],
  ["met5", 4379.580, 456.960],
  ["met5", 4379.580, 484.160],
  ["met5", 4379.580, 48.960],
  ["met5", 4379.580, 511.360],
  ["met5", 4379.580, 538.560],
  ["met5", 4379.580, 565.760],
  ["met5", 4379.580, 592.960],
  ["met5", 4379.580, 620.160],
  ["met5", 4379.580, 647.360],
  ["met5", 4379.580, 674.560],
  ["met5", 4379.580, 701.760],
  ["met5", 4379.580, 728.960],
  ["met5", 4379.580, 756.160],
  ["met5", 4379.580, 76.160],
  ["met5", 4379.580, 783.360],
  ["met5", 4379.580, 810.560],
  ["met5", 4379.580, 837.760],
  ["met5", 4379.580, 864.960],
  ["met5", 4379.580, 892.160],
  ["met5", 4379.580, 919.360],
  ["met5", 4379.580, 946.560],
  ["met5", 4379.580, 973.760]
]
