# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 113.160, 1.000],
  ["met4", 113.160, 1073.060],
  ["met4", 1253.040, 1.000],
  ["met4", 1253.040, 1073.060],
  ["met4", 1280.180, 1.000],
  ["met4", 1280.180, 1073.060],
  ["met4", 140.300, 1.000],
  ["met4", 140.300, 1073.060],
  ["met4", 167.440, 1.000],
  ["met4", 167.440, 1073.060],
  ["met4", 1795.840, 1.000],
  ["met4", 1795.840, 1073.060],
  ["met4", 1822.980, 1.000],
  ["met4", 1822.980, 1073.060],
  ["met4", 194.580, 1.000],
  ["met4", 194.580, 1073.060],
  ["met4", 2338.640, 1.000],
  ["met4", 2338.640, 1073.060],
  ["met4", 2365.780, 1.000],
  ["met4", 2365.780, 1073.060],
  ["met4", 2392.920, 1.000],
  ["met4", 2392.920, 1073.060],
  ["met4", 2420.060, 1.000],
  ["met4", 2420.060, 1073.060],
  ["met4", 2447.200, 1.000],
  ["met4", 2447.200, 1073.060],
  ["met4", 2474.340, 1.000],
  ["met4", 2474.340, 1073.060],
  ["met4", 2501.480, 1.000],
  ["met4", 2501.480, 1073.060],
  ["met4", 2528.620, 1.000],
  ["met4", 2528.620, 1073.060],
  ["met4", 2555.760, 1.000],
  ["met4", 2555.760, 1073.060],
  ["met4", 2582.900, 1.000],
  ["met4", 2582.900, 1073.060],
  ["met4", 2610.040, 1.000],
  ["met4", 2610.040, 1073.060],
  ["met4", 2637.180, 1.000],
  ["met4", 2637.180, 1073.060],
  ["met4", 2664.320, 1.000],
  ["met4", 2664.320, 1073.060],
  ["met4", 2691.460, 1.000],
  ["met4", 2691.460, 1073.060],
  ["met4", 2718.600, 1.000],
  ["met4", 2718.600, 1073.060],
  ["met4", 2745.740, 1.000],
  ["met4", 2745.740, 1073.060],
  ["met4", 2772.880, 1.000],
  ["met4", 2772.880, 1073.060],
  ["met4", 2800.020, 1.000],
  ["met4", 2800.020, 1073.060],
  ["met4", 2827.160, 1.000],
  ["met4", 2827.160, 1073.060],
  ["met4", 2854.300, 1.000],
  ["met4", 2854.300, 1073.060],
  ["met4", 2881.440, 1.000],
  ["met4", 2881.440, 1073.060],
  ["met4", 2908.580, 1.000],
  ["met4", 2908.580, 1073.060],
  ["met4", 2935.720, 1.000],
  ["met4", 2935.720, 1073.060],
  ["met4", 2962.860, 1.000],
  ["met4", 2962.860, 1073.060],
  ["met4", 2990.000, 1.000],
  ["met4", 2990.000, 1073.060],
  ["met4", 3017.140, 1.000],
  ["met4", 3017.140, 1073.060],
  ["met4", 3044.280, 1.000],
  ["met4", 3044.280, 1073.060],
  ["met4", 3071.420, 1.000],
  ["met4", 3071.420, 1073.060],
  ["met4", 3098.560, 1.000],
  ["met4", 3098.560, 1073.060],
  ["met4", 3125.700, 1.000],
  ["met4", 3125.700, 1073.060],
  ["met4", 3152.840, 1.000],
  ["met4", 3152.840, 1073.060],
  ["met4", 31.740, 1.000],
  ["met4", 31.740, 1073.060],
  ["met4", 3179.980, 1.000],
  ["met4", 3179.980, 1073.060],
  ["met4", 3207.120, 1.000],
  ["met4", 3207.120, 1073.060],
  ["met4", 3234.260, 1.000],
  ["met4", 3234.260, 1073.060],
  ["met4", 3261.400, 1.000],
  ["met4", 3261.400, 1073.060],
  ["met4", 3288.540, 1.000],
  ["met4", 3288.540, 1073.060],
  ["met4", 3315.680, 1.000],
  ["met4", 3315.680, 1073.060],
  ["met4", 3342.820, 1.000],
  ["met4", 3342.820, 1073.060],
  ["met4", 3369.960, 1.000],
  ["met4", 3369.960, 1073.060],
  ["met4", 3397.100, 1.000],
  ["met4", 3397.100, 1073.060],
  ["met4", 3424.240, 1.000],
  ["met4", 3424.240, 1073.060],
  ["met4", 3451.380, 1.000],
  ["met4", 3451.380, 1073.060],
  ["met4", 3478.520, 1.000],
  ["met4", 3478.520, 1073.060],
  ["met4", 3505.660, 1.000],
  ["met4", 3505.660, 1073.060],
  ["met4", 3532.800, 1.000],
  ["met4", 3532.800, 1073.060],
  ["met4", 3559.940, 1.000],
  ["met4", 3559.940, 1073.060],
  ["met4", 3587.080, 1.000],
  ["met4", 3587.080, 1073.060],
  ["met4", 3614.220, 1.000],
  ["met4", 3614.220, 1073.060],
  ["met4", 3641.360, 1.000],
  ["met4", 3641.360, 1073.060],
  ["met4", 3668.500, 1.000],
  ["met4", 3668.500, 1073.060],
  ["met4", 3695.640, 1.000],
  ["met4", 3695.640, 1073.060],
  ["met4", 3722.780, 1.000],
  ["met4", 3722.780, 1073.060],
  ["met4", 3749.920, 1.000],
  ["met4", 3749.920, 1073.060],
  ["met4", 3777.060, 1.000],
  ["met4", 3777.060, 1073.060],
  ["met4", 3804.200, 1.000],
  ["met4", 3804.200, 1073.060],
  ["met4", 3831.340, 1.000],
  ["met4", 3831.340, 1073.060],
  ["met4", 3858.480, 1.000],
  ["met4", 3858.480, 1073.060],
  ["met4", 3885.620, 1.000],
  ["met4", 3885.620, 1073.060],
  ["met4", 3912.760, 1.000],
  ["met4", 3939.900, 1.000],
  ["met4", 3967.040, 1.000],
  ["met4", 3994.180, 1.000],
  ["met4", 4021.320, 1.000],
  ["met4", 4048.460, 1.000],
  ["met4", 4075.600, 1.000],
  ["met4", 4102.740, 1.000],
  ["met4", 4129.880, 1.000],
  ["met4", 4157.020, 1.000],
  ["met4", 4184.160, 1.000],
  ["met4", 4211.300, 1.000],
  ["met4", 4238.440, 1.000],
  ["met4", 4265.580, 1.000],
  ["met4", 4292.720, 1.000],
  ["met4", 4319.860, 1.000],
  ["met4", 4347.000, 1.000],
  ["met4", 58.880, 1.000],
  ["met4", 58.880, 1073.060],
  ["met4", 710.240, 1.000],
  ["met4", 710.240, 1073.060],
  ["met4", 737.380, 1.000],
  ["met4", 737.380, 1073.060],
  ["met4", 86.020, 1.000],
  ["met4", 86.020, 1073.060],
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
  ["met5", 4377.740, 1014.560],
  ["met5", 4377.740, 1041.760],
  ["met5", 4377.740, 116.960],
  ["met5", 4377.740, 144.160],
  ["met5", 4377.740, 171.360],
  ["met5", 4377.740, 198.560],
  ["met5", 4377.740, 225.760],
  ["met5", 4377.740, 252.960],
  ["met5", 4377.740, 280.160],
  ["met5", 4377.740, 307.360],
  ["met5", 4377.740, 334.560],
  ["met5", 4377.740, 35.360],
  ["met5", 4377.740, 361.760],
  ["met5", 4377.740, 388.960],
  ["met5", 4377.740, 416.160],
  ["met5", 4377.740, 443.360],
  ["met5", 4377.740, 470.560],
  ["met5", 4377.740, 497.760],
  ["met5", 4377.740, 524.960],
  ["met5", 4377.740, 552.160],
  ["met5", 4377.740, 579.360],
  ["met5", 4377.740, 606.560],
  ["met5", 4377.740, 62.560],
  ["met5", 4377.740, 633.760],
  ["met5", 4377.740, 660.960],
  ["met5", 4377.740, 688.160],
  ["met5", 4377.740, 715.360],
  ["met5", 4377.740, 742.560],
  ["met5", 4377.740, 769.760],
  ["met5", 4377.740, 796.960],
  ["met5", 4377.740, 824.160],
  ["met5", 4377.740, 851.360],
  ["met5", 4377.740, 878.560],
  ["met5", 4377.740, 89.760],
  ["met5", 4377.740, 905.760],
  ["met5", 4377.740, 932.960],
  ["met5", 4377.740, 960.160],
  ["met5", 4377.740, 987.360]
]
sources.vssd1 = [
  ["met4", 1239.470, 1.000],
  ["met4", 1239.470, 1073.060],
  ["met4", 1266.610, 1.000],
  ["met4", 1266.610, 1073.060],
  ["met4", 126.730, 1.000],
  ["met4", 126.730, 1073.060],
  ["met4", 153.870, 1.000],
  ["met4", 153.870, 1073.060],
  ["met4", 1782.270, 1.000],
  ["met4", 1782.270, 1073.060],
  ["met4", 1809.410, 1.000],
  ["met4", 1809.410, 1073.060],
  ["met4", 181.010, 1.000],
  ["met4", 181.010, 1073.060],
  ["met4", 18.170, 1.000],
  ["met4", 18.170, 1073.060],
  ["met4", 208.150, 1073.060],
  ["met4", 2325.070, 1.000],
  ["met4", 2325.070, 1073.060],
  ["met4", 2352.210, 1.000],
  ["met4", 2352.210, 1073.060],
  ["met4", 2379.350, 1.000],
  ["met4", 2379.350, 1073.060],
  ["met4", 2406.490, 1.000],
  ["met4", 2406.490, 1073.060],
  ["met4", 2433.630, 1.000],
  ["met4", 2433.630, 1073.060],
  ["met4", 2460.770, 1.000],
  ["met4", 2460.770, 1073.060],
  ["met4", 2487.910, 1.000],
  ["met4", 2487.910, 1073.060],
  ["met4", 2515.050, 1.000],
  ["met4", 2515.050, 1073.060],
  ["met4", 2542.190, 1.000],
  ["met4", 2542.190, 1073.060],
  ["met4", 2569.330, 1.000],
  ["met4", 2569.330, 1073.060],
  ["met4", 2596.470, 1.000],
  ["met4", 2596.470, 1073.060],
  ["met4", 2623.610, 1.000],
  ["met4", 2623.610, 1073.060],
  ["met4", 2650.750, 1.000],
  ["met4", 2650.750, 1073.060],
  ["met4", 2677.890, 1.000],
  ["met4", 2677.890, 1073.060],
  ["met4", 2705.030, 1.000],
  ["met4", 2705.030, 1073.060],
  ["met4", 2732.170, 1.000],
  ["met4", 2732.170, 1073.060],
  ["met4", 2759.310, 1.000],
  ["met4", 2759.310, 1073.060],
  ["met4", 2786.450, 1.000],
  ["met4", 2786.450, 1073.060],
  ["met4", 2813.590, 1.000],
  ["met4", 2813.590, 1073.060],
  ["met4", 2840.730, 1.000],
  ["met4", 2840.730, 1073.060],
  ["met4", 2867.870, 1.000],
  ["met4", 2867.870, 1073.060],
  ["met4", 2895.010, 1.000],
  ["met4", 2895.010, 1073.060],
  ["met4", 2922.150, 1.000],
  ["met4", 2922.150, 1073.060],
  ["met4", 2949.290, 1.000],
  ["met4", 2949.290, 1073.060],
  ["met4", 2976.430, 1.000],
  ["met4", 2976.430, 1073.060],
  ["met4", 3003.570, 1.000],
  ["met4", 3003.570, 1073.060],
  ["met4", 3030.710, 1.000],
  ["met4", 3030.710, 1073.060],
  ["met4", 3057.850, 1.000],
  ["met4", 3057.850, 1073.060],
  ["met4", 3084.990, 1.000],
  ["met4", 3084.990, 1073.060],
  ["met4", 3112.130, 1.000],
  ["met4", 3112.130, 1073.060],
  ["met4", 3139.270, 1.000],
  ["met4", 3139.270, 1073.060],
  ["met4", 3166.410, 1.000],
  ["met4", 3166.410, 1073.060],
  ["met4", 3193.550, 1.000],
  ["met4", 3193.550, 1073.060],
  ["met4", 3220.690, 1.000],
  ["met4", 3220.690, 1073.060],
  ["met4", 3247.830, 1.000],
  ["met4", 3247.830, 1073.060],
  ["met4", 3274.970, 1.000],
  ["met4", 3274.970, 1073.060],
  ["met4", 3302.110, 1.000],
  ["met4", 3302.110, 1073.060],
  ["met4", 3329.250, 1.000],
  ["met4", 3329.250, 1073.060],
  ["met4", 3356.390, 1.000],
  ["met4", 3356.390, 1073.060],
  ["met4", 3383.530, 1.000],
  ["met4", 3383.530, 1073.060],
  ["met4", 3410.670, 1.000],
  ["met4", 3410.670, 1073.060],
  ["met4", 3437.810, 1.000],
  ["met4", 3437.810, 1073.060],
  ["met4", 3464.950, 1.000],
  ["met4", 3464.950, 1073.060],
  ["met4", 3492.090, 1.000],
  ["met4", 3492.090, 1073.060],
  ["met4", 3519.230, 1.000],
  ["met4", 3519.230, 1073.060],
  ["met4", 3546.370, 1.000],
  ["met4", 3546.370, 1073.060],
  ["met4", 3573.510, 1.000],
  ["met4", 3573.510, 1073.060],
  ["met4", 3600.650, 1.000],
  ["met4", 3600.650, 1073.060],
  ["met4", 3627.790, 1.000],
  ["met4", 3627.790, 1073.060],
  ["met4", 3654.930, 1.000],
  ["met4", 3654.930, 1073.060],
  ["met4", 3682.070, 1.000],
  ["met4", 3682.070, 1073.060],
  ["met4", 3709.210, 1.000],
  ["met4", 3709.210, 1073.060],
  ["met4", 3736.350, 1.000],
  ["met4", 3736.350, 1073.060],
  ["met4", 3763.490, 1.000],
  ["met4", 3763.490, 1073.060],
  ["met4", 3790.630, 1.000],
  ["met4", 3790.630, 1073.060],
  ["met4", 3817.770, 1.000],
  ["met4", 3817.770, 1073.060],
  ["met4", 3844.910, 1.000],
  ["met4", 3844.910, 1073.060],
  ["met4", 3872.050, 1.000],
  ["met4", 3872.050, 1073.060],
  ["met4", 3899.190, 1.000],
  ["met4", 3926.330, 1.000],
  ["met4", 3953.470, 1.000],
  ["met4", 3980.610, 1.000],
  ["met4", 4007.750, 1.000],
  ["met4", 4034.890, 1.000],
  ["met4", 4062.030, 1.000],
  ["met4", 4089.170, 1.000],
  ["met4", 4116.310, 1.000],
  ["met4", 4143.450, 1.000],
  ["met4", 4170.590, 1.000],
  ["met4", 4197.730, 1.000],
  ["met4", 4224.870, 1.000],
  ["met4", 4252.010, 1.000],
  ["met4", 4279.150, 1.000],
  ["met4", 4306.290, 1.000],
  ["met4", 4333.430, 1.000],
  ["met4", 4360.570, 1.000],
  ["met4", 45.310, 1.000],
  ["met4", 45.310, 1073.060],
  ["met4", 696.670, 1.000],
  ["met4", 696.670, 1073.060],
  ["met4", 723.810, 1.000],
  ["met4", 723.810, 1073.060],
  ["met4", 72.450, 1.000],
  ["met4", 72.450, 1073.060],
  ["met4", 99.590, 1.000],
  ["met4", 99.590, 1073.060],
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
  ["met5", 4377.740, 1000.960],
  ["met5", 4377.740, 1028.160],
  ["met5", 4377.740, 103.360],
  ["met5", 4377.740, 1055.360],
  ["met5", 4377.740, 130.560],
  ["met5", 4377.740, 157.760],
  ["met5", 4377.740, 184.960],
  ["met5", 4377.740, 212.160],
  ["met5", 4377.740, 21.760],
  ["met5", 4377.740, 239.360],
  ["met5", 4377.740, 266.560],
  ["met5", 4377.740, 293.760],
  ["met5", 4377.740, 320.960],
  ["met5", 4377.740, 348.160],
  ["met5", 4377.740, 375.360],
  ["met5", 4377.740, 402.560],
  ["met5", 4377.740, 429.760],
  ["met5", 4377.740, 456.960],
  ["met5", 4377.740, 484.160],
  ["met5", 4377.740, 48.960],
  ["met5", 4377.740, 511.360],
  ["met5", 4377.740, 538.560],
  ["met5", 4377.740, 565.760],
  ["met5", 4377.740, 592.960],
  ["met5", 4377.740, 620.160],
  ["met5", 4377.740, 647.360],
  ["met5", 4377.740, 674.560],
  ["met5", 4377.740, 701.760],
  ["met5", 4377.740, 728.960],
  ["met5", 4377.740, 756.160],
  ["met5", 4377.740, 76.160],
  ["met5", 4377.740, 783.360],
  ["met5", 4377.740, 810.560],
  ["met5", 4377.740, 837.760],
  ["met5", 4377.740, 864.960],
  ["met5", 4377.740, 892.160],
  ["met5", 4377.740, 919.360],
  ["met5", 4377.740, 946.560],
  ["met5", 4377.740, 973.760]
]
