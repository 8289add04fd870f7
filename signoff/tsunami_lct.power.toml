# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 112.470, 1.000],
  ["met4", 112.470, 1073.060],
  ["met4", 1252.350, 1.000],
  ["met4", 1252.350, 1073.060],
  ["met4", 1279.490, 1.000],
  ["met4", 1279.490, 1073.060],
  ["met4", 139.610, 1.000],
  ["met4", 139.610, 1073.060],
  ["met4", 166.750, 1.000],
  ["met4", 166.750, 1073.060],
  ["met4", 1795.150, 1.000],
  ["met4", 1795.150, 1073.060],
  ["met4", 1822.290, 1.000],
  ["met4", 1822.290, 1073.060],
  ["met4", 193.890, 1.000],
  ["met4", 193.890, 1073.060],
  ["met4", 2337.950, 1.000],
  ["met4", 2337.950, 1073.060],
  ["met4", 2365.090, 1.000],
  ["met4", 2365.090, 1073.060],
  ["met4", 2392.230, 1.000],
  ["met4", 2392.230, 1073.060],
  ["met4", 2419.370, 1.000],
  ["met4", 2419.370, 1073.060],
  ["met4", 2446.510, 1.000],
  ["met4", 2446.510, 1073.060],
  ["met4", 2473.650, 1.000],
  ["met4", 2473.650, 1073.060],
  ["met4", 2500.790, 1.000],
  ["met4", 2500.790, 1073.060],
  ["met4", 2527.930, 1.000],
  ["met4", 2527.930, 1073.060],
  ["met4", 2555.070, 1.000],
  ["met4", 2555.070, 1073.060],
  ["met4", 2582.210, 1.000],
  ["met4", 2582.210, 1073.060],
  ["met4", 2609.350, 1.000],
  ["met4", 2609.350, 1073.060],
  ["met4", 2636.490, 1.000],
  ["met4", 2636.490, 1073.060],
  ["met4", 2663.630, 1.000],
  ["met4", 2663.630, 1073.060],
  ["met4", 2690.770, 1.000],
  ["met4", 2690.770, 1073.060],
  ["met4", 2717.910, 1.000],
  ["met4", 2717.910, 1073.060],
  ["met4", 2745.050, 1.000],
  ["met4", 2745.050, 1073.060],
  ["met4", 2772.190, 1.000],
  ["met4", 2772.190, 1073.060],
  ["met4", 2799.330, 1.000],
  ["met4", 2799.330, 1073.060],
  ["met4", 2826.470, 1.000],
  ["met4", 2826.470, 1073.060],
  ["met4", 2853.610, 1.000],
  ["met4", 2853.610, 1073.060],
  ["met4", 2880.750, 1.000],
  ["met4", 2880.750, 1073.060],
  ["met4", 2907.890, 1.000],
  ["met4", 2907.890, 1073.060],
  ["met4", 2935.030, 1.000],
  ["met4", 2935.030, 1073.060],
  ["met4", 2962.170, 1.000],
  ["met4", 2962.170, 1073.060],
  ["met4", 2989.310, 1.000],
  ["met4", 2989.310, 1073.060],
  ["met4", 3016.450, 1.000],
  ["met4", 3016.450, 1073.060],
  ["met4", 3043.590, 1.000],
  ["met4", 3043.590, 1073.060],
  ["met4", 3070.730, 1.000],
  ["met4", 3070.730, 1073.060],
  ["met4", 3097.870, 1.000],
  ["met4", 3097.870, 1073.060],
  ["met4", 31.050, 1.000],
  ["met4", 31.050, 1073.060],
  ["met4", 3125.010, 1.000],
  ["met4", 3125.010, 1073.060],
  ["met4", 3152.150, 1.000],
  ["met4", 3152.150, 1073.060],
  ["met4", 3179.290, 1.000],
  ["met4", 3179.290, 1073.060],
  ["met4", 3206.430, 1.000],
  ["met4", 3206.430, 1073.060],
  ["met4", 3233.570, 1.000],
  ["met4", 3233.570, 1073.060],
  ["met4", 3260.710, 1.000],
  ["met4", 3260.710, 1073.060],
  ["met4", 3287.850, 1.000],
  ["met4", 3287.850, 1073.060],
  ["met4", 3314.990, 1.000],
  ["met4", 3314.990, 1073.060],
  ["met4", 3342.130, 1.000],
  ["met4", 3342.130, 1073.060],
  ["met4", 3369.270, 1.000],
  ["met4", 3369.270, 1073.060],
  ["met4", 3396.410, 1.000],
  ["met4", 3396.410, 1073.060],
  ["met4", 3423.550, 1.000],
  ["met4", 3423.550, 1073.060],
  ["met4", 3450.690, 1.000],
  ["met4", 3450.690, 1073.060],
  ["met4", 3477.830, 1.000],
  ["met4", 3477.830, 1073.060],
  ["met4", 3504.970, 1.000],
  ["met4", 3504.970, 1073.060],
  ["met4", 3532.110, 1.000],
  ["met4", 3532.110, 1073.060],
  ["met4", 3559.250, 1.000],
  ["met4", 3559.250, 1073.060],
  ["met4", 3586.390, 1.000],
  ["met4", 3586.390, 1073.060],
  ["met4", 3613.530, 1.000],
  ["met4", 3613.530, 1073.060],
  ["met4", 3640.670, 1.000],
  ["met4", 3640.670, 1073.060],
  ["met4", 3667.810, 1.000],
  ["met4", 3667.810, 1073.060],
  ["met4", 3694.950, 1.000],
  ["met4", 3694.950, 1073.060],
  ["met4", 3722.090, 1.000],
  ["met4", 3722.090, 1073.060],
  ["met4", 3749.230, 1.000],
  ["met4", 3749.230, 1073.060],
  ["met4", 3776.370, 1.000],
  ["met4", 3776.370, 1073.060],
  ["met4", 3803.510, 1.000],
  ["met4", 3803.510, 1073.060],
  ["met4", 3830.650, 1.000],
  ["met4", 3830.650, 1073.060],
  ["met4", 3857.790, 1.000],
  ["met4", 3857.790, 1073.060],
  ["met4", 3884.930, 1.000],
  ["met4", 3912.070, 1.000],
  ["met4", 3939.210, 1.000],
  ["met4", 3966.350, 1.000],
  ["met4", 3993.490, 1.000],
  ["met4", 4020.630, 1.000],
  ["met4", 4047.770, 1.000],
  ["met4", 4074.910, 1.000],
  ["met4", 4102.050, 1.000],
  ["met4", 4129.190, 1.000],
  ["met4", 4156.330, 1.000],
  ["met4", 4183.470, 1.000],
  ["met4", 4210.610, 1.000],
  ["met4", 4237.750, 1.000],
  ["met4", 4264.890, 1.000],
  ["met4", 4292.030, 1.000],
  ["met4", 4319.170, 1.000],
  ["met4", 58.190, 1.000],
  ["met4", 58.190, 1073.060],
  ["met4", 709.550, 1.000],
  ["met4", 709.550, 1073.060],
  ["met4", 736.690, 1.000],
  ["met4", 736.690, 1073.060],
  ["met4", 85.330, 1.000],
  ["met4", 85.330, 1073.060],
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
  ["met5", 4349.220, 1014.560],
  ["met5", 4349.220, 1041.760],
  ["met5", 4349.220, 116.960],
  ["met5", 4349.220, 144.160],
  ["met5", 4349.220, 171.360],
  ["met5", 4349.220, 198.560],
  ["met5", 4349.220, 225.760],
  ["met5", 4349.220, 252.960],
  ["met5", 4349.220, 280.160],
  ["met5", 4349.220, 307.360],
  ["met5", 4349.220, 334.560],
  ["met5", 4349.220, 35.360],
  ["met5", 4349.220, 361.760],
  ["met5", 4349.220, 388.960],
  ["met5", 4349.220, 416.160],
  ["met5", 4349.220, 443.360],
  ["met5", 4349.220, 470.560],
  ["met5", 4349.220, 497.760],
  ["met5", 4349.220, 524.960],
  ["met5", 4349.220, 552.160],
  ["met5", 4349.220, 579.360],
  ["met5", 4349.220, 606.560],
  ["met5", 4349.220, 62.560],
  ["met5", 4349.220, 633.760],
  ["met5", 4349.220, 660.960],
  ["met5", 4349.220, 688.160],
  ["met5", 4349.220, 715.360],
  ["met5", 4349.220, 742.560],
  ["met5", 4349.220, 769.760],
  ["met5", 4349.220, 796.960],
  ["met5", 4349.220, 824.160],
  ["met5", 4349.220, 851.360],
  ["met5", 4349.220, 878.560],
  ["met5", 4349.220, 89.760],
  ["met5", 4349.220, 905.760],
  ["met5", 4349.220, 932.960],
  ["met5", 4349.220, 960.160],
  ["met5", 4349.220, 987.360]
]
sources.vssd1 = [
  ["met4", 1238.780, 1.000],
  ["met4", 1238.780, 1073.060],
  ["met4", 126.040, 1.000],
  ["met4", 126.040, 1073.060],
  ["met4", 1265.920, 1.000],
  ["met4", 1265.920, 1073.060],
  ["met4", 153.180, 1.000],
  ["met4", 153.180, 1073.060],
  ["met4", 17.480, 1.000],
  ["met4", 17.480, 1073.060],
  ["met4", 1781.580, 1.000],
  ["met4", 1781.580, 1073.060],
  ["met4", 180.320, 1.000],
  ["met4", 180.320, 1073.060],
  ["met4", 1808.720, 1.000],
  ["met4", 1808.720, 1073.060],
  ["met4", 207.460, 1.000],
  ["met4", 207.460, 1073.060],
  ["met4", 2324.380, 1.000],
  ["met4", 2324.380, 1073.060],
  ["met4", 2351.520, 1.000],
  ["met4", 2351.520, 1073.060],
  ["met4", 2378.660, 1.000],
  ["met4", 2378.660, 1073.060],
  ["met4", 2405.800, 1.000],
  ["met4", 2405.800, 1073.060],
  ["met4", 2432.940, 1.000],
  ["met4", 2432.940, 1073.060],
  ["met4", 2460.080, 1.000],
  ["met4", 2460.080, 1073.060],
  ["met4", 2487.220, 1.000],
  ["met4", 2487.220, 1073.060],
  ["met4", 2514.360, 1.000],
  ["met4", 2514.360, 1073.060],
  ["met4", 2541.500, 1.000],
  ["met4", 2541.500, 1073.060],
  ["met4", 2568.640, 1.000],
  ["met4", 2568.640, 1073.060],
  ["met4", 2595.780, 1.000],
  ["met4", 2595.780, 1073.060],
  ["met4", 2622.920, 1.000],
  ["met4", 2622.920, 1073.060],
  ["met4", 2650.060, 1.000],
  ["met4", 2650.060, 1073.060],
  ["met4", 2677.200, 1.000],
  ["met4", 2677.200, 1073.060],
  ["met4", 2704.340, 1.000],
  ["met4", 2704.340, 1073.060],
  ["met4", 2731.480, 1.000],
  ["met4", 2731.480, 1073.060],
  ["met4", 2758.620, 1.000],
  ["met4", 2758.620, 1073.060],
  ["met4", 2785.760, 1.000],
  ["met4", 2785.760, 1073.060],
  ["met4", 2812.900, 1.000],
  ["met4", 2812.900, 1073.060],
  ["met4", 2840.040, 1.000],
  ["met4", 2840.040, 1073.060],
  ["met4", 2867.180, 1.000],
  ["met4", 2867.180, 1073.060],
  ["met4", 2894.320, 1.000],
  ["met4", 2894.320, 1073.060],
  ["met4", 2921.460, 1.000],
  ["met4", 2921.460, 1073.060],
  ["met4", 2948.600, 1.000],
  ["met4", 2948.600, 1073.060],
  ["met4", 2975.740, 1.000],
  ["met4", 2975.740, 1073.060],
  ["met4", 3002.880, 1.000],
  ["met4", 3002.880, 1073.060],
  ["met4", 3030.020, 1.000],
  ["met4", 3030.020, 1073.060],
  ["met4", 3057.160, 1.000],
  ["met4", 3057.160, 1073.060],
  ["met4", 3084.300, 1.000],
  ["met4", 3084.300, 1073.060],
  ["met4", 3111.440, 1.000],
  ["met4", 3111.440, 1073.060],
  ["met4", 3138.580, 1.000],
  ["met4", 3138.580, 1073.060],
  ["met4", 3165.720, 1.000],
  ["met4", 3165.720, 1073.060],
  ["met4", 3192.860, 1.000],
  ["met4", 3192.860, 1073.060],
  ["met4", 3220.000, 1.000],
  ["met4", 3220.000, 1073.060],
  ["met4", 3247.140, 1.000],
  ["met4", 3247.140, 1073.060],
  ["met4", 3274.280, 1.000],
  ["met4", 3274.280, 1073.060],
  ["met4", 3301.420, 1.000],
  ["met4", 3301.420, 1073.060],
  ["met4", 3328.560, 1.000],
  ["met4", 3328.560, 1073.060],
  ["met4", 3355.700, 1.000],
  ["met4", 3355.700, 1073.060],
  ["met4", 3382.840, 1.000],
  ["met4", 3382.840, 1073.060],
  ["met4", 3409.980, 1.000],
  ["met4", 3409.980, 1073.060],
  ["met4", 3437.120, 1.000],
  ["met4", 3437.120, 1073.060],
  ["met4", 3464.260, 1.000],
  ["met4", 3464.260, 1073.060],
  ["met4", 3491.400, 1.000],
  ["met4", 3491.400, 1073.060],
  ["met4", 3518.540, 1.000],
  ["met4", 3518.540, 1073.060],
  ["met4", 3545.680, 1.000],
  ["met4", 3545.680, 1073.060],
  ["met4", 3572.820, 1.000],
  ["met4", 3572.820, 1073.060],
  ["met4", 3599.960, 1.000],
  ["met4", 3599.960, 1073.060],
  ["met4", 3627.100, 1.000],
  ["met4", 3627.100, 1073.060],
  ["met4", 3654.240, 1.000],
  ["met4", 3654.240, 1073.060],
  ["met4", 3681.380, 1.000],
  ["met4", 3681.380, 1073.060],
  ["met4", 3708.520, 1.000],
  ["met4", 3708.520, 1073.060],
  ["met4", 3735.660, 1.000],
  ["met4", 3735.660, 1073.060],
  ["met4", 3762.800, 1.000],
  ["met4", 3762.800, 1073.060],
  ["met4", 3789.940, 1.000],
  ["met4", 3789.940, 1073.060],
  ["met4", 3817.080, 1.000],
  ["met4", 3817.080, 1073.060],
  ["met4", 3844.220, 1.000],
  ["met4", 3844.220, 1073.060],
  ["met4", 3871.360, 1.000],
  ["met4", 3898.500, 1.000],
  ["met4", 3925.640, 1.000],
  ["met4", 3952.780, 1.000],
  ["met4", 3979.920, 1.000],
  ["met4", 4007.060, 1.000],
  ["met4", 4034.200, 1.000],
  ["met4", 4061.340, 1.000],
  ["met4", 4088.480, 1.000],
  ["met4", 4115.620, 1.000],
  ["met4", 4142.760, 1.000],
  ["met4", 4169.900, 1.000],
  ["met4", 4197.040, 1.000],
  ["met4", 4224.180, 1.000],
  ["met4", 4251.320, 1.000],
  ["met4", 4278.460, 1.000],
  ["met4", 4305.600, 1.000],
  ["met4", 4332.740, 1.000],
  ["met4", 44.620, 1.000],
  ["met4", 44.620, 1073.060],
  ["met4", 695.980, 1.000],
  ["met4", 695.980, 1073.060],
  ["met4", 71.760, 1.000],
  ["met4", 71.760, 1073.060],
  ["met4", 723.120, 1.000],
  ["met4", 723.120, 1073.060],
  ["met4", 98.900, 1.000],
  ["met4", 98.900, 1073.060],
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
  ["met5", 4349.220, 1000.960],
  ["met5", 4349.220, 1028.160],
  ["met5", 4349.220, 103.360],
  ["met5", 4349.220, 1055.360],
  ["met5", 4349.220, 130.560],
  ["met5", 4349.220, 157.760],
  ["met5", 4349.220, 184.960],
  ["met5", 4349.220, 212.160],
  ["met5", 4349.220, 21.760],
  ["met5", 4349.220, 239.360],
  ["met5", 4349.220, 266.560],
  ["met5", 4349.220, 293.760],
  ["met5", 4349.220, 320.960],
  ["met5", 4349.220, 348.160],
  ["met5", 4349.220, 375.360],
  ["met5", 4349.220, 402.560],
  ["met5", 4349.220, 429.760],
  ["met5", 4349.220, 456.960],
  ["met5", 4349.220, 484.160],
  ["met5", 4349.220, 48.960],
  ["met5", 4349.220, 511.360],
  ["met5", 4349.220, 538.560],
  ["met5", 4349.220, 565.760],
  ["met5", 4349.220, 592.960],
  ["met5", 4349.220, 620.160],
  ["met5", 4349.220, 647.360],
  ["met5", 4349.220, 674.560],
  ["met5", 4349.220, 701.760],
  ["met5", 4349.220, 728.960],
  ["met5", 4349.220, 756.160],
  ["met5", 4349.220, 76.160],
  ["met5", 4349.220, 783.360],
  ["met5", 4349.220, 810.560],
  ["met5", 4349.220, 837.760],
  ["met5", 4349.220, 864.960],
  ["met5", 4349.220, 892.160],
  ["met5", 4349.220, 919.360],
  ["met5", 4349.220, 946.560],
  ["met5", 4349.220, 973.760]
]
