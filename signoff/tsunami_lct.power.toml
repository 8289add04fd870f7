# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 116.840, 1.000],
  ["met4", 116.840, 1073.060],
  ["met4", 1256.720, 1.000],
  ["met4", 1256.720, 1073.060],
  ["met4", 1283.860, 1.000],
  ["met4", 1283.860, 1073.060],
  ["met4", 143.980, 1.000],
  ["met4", 143.980, 1073.060],
  ["met4", 171.120, 1.000],
  ["met4", 171.120, 1073.060],
  ["met4", 1772.380, 1.000],
  ["met4", 1772.380, 1073.060],
  ["met4", 1799.520, 1.000],
  ["met4", 1799.520, 1073.060],
  ["met4", 1826.660, 1.000],
  ["met4", 1826.660, 1073.060],
  ["met4", 198.260, 1.000],
  ["met4", 198.260, 1073.060],
  ["met4", 2315.180, 1.000],
  ["met4", 2315.180, 1073.060],
  ["met4", 2342.320, 1.000],
  ["met4", 2342.320, 1073.060],
  ["met4", 2369.460, 1.000],
  ["met4", 2369.460, 1073.060],
  ["met4", 2396.600, 1.000],
  ["met4", 2396.600, 1073.060],
  ["met4", 2423.740, 1.000],
  ["met4", 2423.740, 1073.060],
  ["met4", 2450.880, 1.000],
  ["met4", 2450.880, 1073.060],
  ["met4", 2478.020, 1.000],
  ["met4", 2478.020, 1073.060],
  ["met4", 2505.160, 1.000],
  ["met4", 2505.160, 1073.060],
  ["met4", 2532.300, 1.000],
  ["met4", 2532.300, 1073.060],
  ["met4", 2559.440, 1.000],
  ["met4", 2559.440, 1073.060],
  ["met4", 2586.580, 1.000],
  ["met4", 2586.580, 1073.060],
  ["met4", 2613.720, 1.000],
  ["met4", 2613.720, 1073.060],
  ["met4", 2640.860, 1.000],
  ["met4", 2640.860, 1073.060],
  ["met4", 2668.000, 1.000],
  ["met4", 2668.000, 1073.060],
  ["met4", 2695.140, 1.000],
  ["met4", 2695.140, 1073.060],
  ["met4", 2722.280, 1.000],
  ["met4", 2722.280, 1073.060],
  ["met4", 2749.420, 1.000],
  ["met4", 2749.420, 1073.060],
  ["met4", 2776.560, 1.000],
  ["met4", 2776.560, 1073.060],
  ["met4", 2803.700, 1.000],
  ["met4", 2803.700, 1073.060],
  ["met4", 2830.840, 1.000],
  ["met4", 2830.840, 1073.060],
  ["met4", 2857.980, 1.000],
  ["met4", 2857.980, 1073.060],
  ["met4", 2885.120, 1.000],
  ["met4", 2885.120, 1073.060],
  ["met4", 2912.260, 1.000],
  ["met4", 2912.260, 1073.060],
  ["met4", 2939.400, 1.000],
  ["met4", 2939.400, 1073.060],
  ["met4", 2966.540, 1.000],
  ["met4", 2966.540, 1073.060],
  ["met4", 2993.680, 1.000],
  ["met4", 2993.680, 1073.060],
  ["met4", 3020.820, 1.000],
  ["met4", 3020.820, 1073.060],
  ["met4", 3047.960, 1.000],
  ["met4", 3047.960, 1073.060],
  ["met4", 3075.100, 1.000],
  ["met4", 3075.100, 1073.060],
  ["met4", 3102.240, 1.000],
  ["met4", 3102.240, 1073.060],
  ["met4", 3129.380, 1.000],
  ["met4", 3129.380, 1073.060],
  ["met4", 3156.520, 1.000],
  ["met4", 3156.520, 1073.060],
  ["met4", 3183.660, 1.000],
  ["met4", 3183.660, 1073.060],
  ["met4", 3210.800, 1.000],
  ["met4", 3210.800, 1073.060],
  ["met4", 3237.940, 1.000],
  ["met4", 3237.940, 1073.060],
  ["met4", 3265.080, 1.000],
  ["met4", 3265.080, 1073.060],
  ["met4", 3292.220, 1.000],
  ["met4", 3292.220, 1073.060],
  ["met4", 3319.360, 1.000],
  ["met4", 3319.360, 1073.060],
  ["met4", 3346.500, 1.000],
  ["met4", 3346.500, 1073.060],
  ["met4", 3373.640, 1.000],
  ["met4", 3373.640, 1073.060],
  ["met4", 3400.780, 1.000],
  ["met4", 3400.780, 1073.060],
  ["met4", 3427.920, 1.000],
  ["met4", 3427.920, 1073.060],
  ["met4", 3455.060, 1.000],
  ["met4", 3455.060, 1073.060],
  ["met4", 3482.200, 1.000],
  ["met4", 3482.200, 1073.060],
  ["met4", 3509.340, 1.000],
  ["met4", 3509.340, 1073.060],
  ["met4", 3536.480, 1.000],
  ["met4", 3536.480, 1073.060],
  ["met4", 35.420, 1.000],
  ["met4", 35.420, 1073.060],
  ["met4", 3563.620, 1.000],
  ["met4", 3563.620, 1073.060],
  ["met4", 3590.760, 1.000],
  ["met4", 3590.760, 1073.060],
  ["met4", 3617.900, 1.000],
  ["met4", 3617.900, 1073.060],
  ["met4", 3645.040, 1.000],
  ["met4", 3645.040, 1073.060],
  ["met4", 3672.180, 1.000],
  ["met4", 3672.180, 1073.060],
  ["met4", 3699.320, 1.000],
  ["met4", 3699.320, 1073.060],
  ["met4", 3726.460, 1.000],
  ["met4", 3726.460, 1073.060],
  ["met4", 3753.600, 1.000],
  ["met4", 3753.600, 1073.060],
  ["met4", 3780.740, 1.000],
  ["met4", 3780.740, 1073.060],
  ["met4", 3807.880, 1.000],
  ["met4", 3807.880, 1073.060],
  ["met4", 3835.020, 1.000],
  ["met4", 3835.020, 1073.060],
  ["met4", 3862.160, 1.000],
  ["met4", 3862.160, 1073.060],
  ["met4", 3889.300, 1.000],
  ["met4", 3889.300, 1073.060],
  ["met4", 3916.440, 1.000],
  ["met4", 3943.580, 1.000],
  ["met4", 3970.720, 1.000],
  ["met4", 3997.860, 1.000],
  ["met4", 4025.000, 1.000],
  ["met4", 4052.140, 1.000],
  ["met4", 4079.280, 1.000],
  ["met4", 4106.420, 1.000],
  ["met4", 4133.560, 1.000],
  ["met4", 4160.700, 1.000],
  ["met4", 4187.840, 1.000],
  ["met4", 4214.980, 1.000],
  ["met4", 4242.120, 1.000],
  ["met4", 4269.260, 1.000],
  ["met4", 4296.400, 1.000],
  ["met4", 4323.540, 1.000],
  ["met4", 4350.680, 1.000],
  ["met4", 62.560, 1.000],
  ["met4", 62.560, 1073.060],
  ["met4", 713.920, 1.000],
  ["met4", 713.920, 1073.060],
  ["met4", 741.060, 1.000],
  ["met4", 741.060, 1073.060],
  ["met4", 89.700, 1.000],
  ["met4", 89.700, 1073.060],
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
  ["met5", 4385.100, 1014.560],
  ["met5", 4385.100, 1041.760],
  ["met5", 4385.100, 116.960],
  ["met5", 4385.100, 144.160],
  ["met5", 4385.100, 171.360],
  ["met5", 4385.100, 198.560],
  ["met5", 4385.100, 225.760],
  ["met5", 4385.100, 252.960],
  ["met5", 4385.100, 280.160],
  ["met5", 4385.100, 307.360],
  ["met5", 4385.100, 334.560],
  ["met5", 4385.100, 35.360],
  ["met5", 4385.100, 361.760],
  ["met5", 4385.100, 388.960],
  ["met5", 4385.100, 416.160],
  ["met5", 4385.100, 443.360],
  ["met5", 4385.100, 470.560],
  ["met5", 4385.100, 497.760],
  ["met5", 4385.100, 524.960],
  ["met5", 4385.100, 552.160],
  ["met5", 4385.100, 579.360],
  ["met5", 4385.100, 606.560],
  ["met5", 4385.100, 62.560],
  ["met5", 4385.100, 633.760],
  ["met5", 4385.100, 660.960],
  ["met5", 4385.100, 688.160],
  ["met5", 4385.100, 715.360],
  ["met5", 4385.100, 742.560],
  ["met5", 4385.100, 769.760],
  ["met5", 4385.100, 796.960],
  ["met5", 4385.100, 824.160],
  ["met5", 4385.100, 851.360],
  ["met5", 4385.100, 878.560],
  ["met5", 4385.100, 89.760],
  ["met5", 4385.100, 905.760],
  ["met5", 4385.100, 932.960],
  ["met5", 4385.100, 960.160],
  ["met5", 4385.100, 987.360]
]
sources.vssd1 = [
  ["met4", 103.270, 1.000],
  ["met4", 103.270, 1073.060],
  ["met4", 1243.150, 1.000],
  ["met4", 1243.150, 1073.060],
  ["met4", 1270.290, 1.000],
  ["met4", 1270.290, 1073.060],
  ["met4", 130.410, 1.000],
  ["met4", 130.410, 1073.060],
  ["met4", 157.550, 1.000],
  ["met4", 157.550, 1073.060],
  ["met4", 1785.950, 1.000],
  ["met4", 1785.950, 1073.060],
  ["met4", 1813.090, 1.000],
  ["met4", 1813.090, 1073.060],
  ["met4", 184.690, 1.000],
  ["met4", 184.690, 1073.060],
  ["met4", 21.850, 1.000],
  ["met4", 21.850, 1073.060],
  ["met4", 2328.750, 1.000],
  ["met4", 2328.750, 1073.060],
  ["met4", 2355.890, 1.000],
  ["met4", 2355.890, 1073.060],
  ["met4", 2383.030, 1.000],
  ["met4", 2383.030, 1073.060],
  ["met4", 2410.170, 1.000],
  ["met4", 2410.170, 1073.060],
  ["met4", 2437.310, 1.000],
  ["met4", 2437.310, 1073.060],
  ["met4", 2464.450, 1.000],
  ["met4", 2464.450, 1073.060],
  ["met4", 2491.590, 1.000],
  ["met4", 2491.590, 1073.060],
  ["met4", 2518.730, 1.000],
  ["met4", 2518.730, 1073.060],
  ["met4", 2545.870, 1.000],
  ["met4", 2545.870, 1073.060],
  ["met4", 2573.010, 1.000],
  ["met4", 2573.010, 1073.060],
  ["met4", 2600.150, 1.000],
  ["met4", 2600.150, 1073.060],
  ["met4", 2627.290, 1.000],
  ["met4", 2627.290, 1073.060],
  ["met4", 2654.430, 1.000],
  ["met4", 2654.430, 1073.060],
  ["met4", 2681.570, 1.000],
  ["met4", 2681.570, 1073.060],
  ["met4", 2708.710, 1.000],
  ["met4", 2708.710, 1073.060],
  ["met4", 2735.850, 1.000],
  ["met4", 2735.850, 1073.060],
  ["met4", 2762.990, 1.000],
  ["met4", 2762.990, 1073.060],
  ["met4", 2790.130, 1.000],
  ["met4", 2790.130, 1073.060],
  ["met4", 2817.270, 1.000],
  ["met4", 2817.270, 1073.060],
  ["met4", 2844.410, 1.000],
  ["met4", 2844.410, 1073.060],
  ["met4", 2871.550, 1.000],
  ["met4", 2871.550, 1073.060],
  ["met4", 2898.690, 1.000],
  ["met4", 2898.690, 1073.060],
  ["met4", 2925.830, 1.000],
  ["met4", 2925.830, 1073.060],
  ["met4", 2952.970, 1.000],
  ["met4", 2952.970, 1073.060],
  ["met4", 2980.110, 1.000],
  ["met4", 2980.110, 1073.060],
  ["met4", 3007.250, 1.000],
  ["met4", 3007.250, 1073.060],
  ["met4", 3034.390, 1.000],
  ["met4", 3034.390, 1073.060],
  ["met4", 3061.530, 1.000],
  ["met4", 3061.530, 1073.060],
  ["met4", 3088.670, 1.000],
  ["met4", 3088.670, 1073.060],
  ["met4", 3115.810, 1.000],
  ["met4", 3115.810, 1073.060],
  ["met4", 3142.950, 1.000],
  ["met4", 3142.950, 1073.060],
  ["met4", 3170.090, 1.000],
  ["met4", 3170.090, 1073.060],
  ["met4", 3197.230, 1.000],
  ["met4", 3197.230, 1073.060],
  ["met4", 3224.370, 1.000],
  ["met4", 3224.370, 1073.060],
  ["met4", 3251.510, 1.000],
  ["met4", 3251.510, 1073.060],
  ["met4", 3278.650, 1.000],
  ["met4", 3278.650, 1073.060],
  ["met4", 3305.790, 1.000],
  ["met4", 3305.790, 1073.060],
  ["met4", 3332.930, 1.000],
  ["met4", 3332.930, 1073.060],
  ["met4", 3360.070, 1.000],
  ["met4", 3360.070, 1073.060],
  ["met4", 3387.210, 1.000],
  ["met4", 3387.210, 1073.060],
  ["met4", 3414.350, 1.000],
  ["met4", 3414.350, 1073.060],
  ["met4", 3441.490, 1.000],
  ["met4", 3441.490, 1073.060],
  ["met4", 3468.630, 1.000],
  ["met4", 3468.630, 1073.060],
  ["met4", 3495.770, 1.000],
  ["met4", 3495.770, 1073.060],
  ["met4", 3522.910, 1.000],
  ["met4", 3522.910, 1073.060],
  ["met4", 3550.050, 1.000],
  ["met4", 3550.050, 1073.060],
  ["met4", 3577.190, 1.000],
  ["met4", 3577.190, 1073.060],
  ["met4", 3604.330, 1.000],
  ["met4", 3604.330, 1073.060],
  ["met4", 3631.470, 1.000],
  ["met4", 3631.470, 1073.060],
  ["met4", 3658.610, 1.000],
  ["met4", 3658.610, 1073.060],
  ["met4", 3685.750, 1.000],
  ["met4", 3685.750, 1073.060],
  ["met4", 3712.890, 1.000],
  ["met4", 3712.890, 1073.060],
  ["met4", 3740.030, 1.000],
  ["met4", 3740.030, 1073.060],
  ["met4", 3767.170, 1.000],
  ["met4", 3767.170, 1073.060],
  ["met4", 3794.310, 1.000],
  ["met4", 3794.310, 1073.060],
  ["met4", 3821.450, 1.000],
  ["met4", 3821.450, 1073.060],
  ["met4", 3848.590, 1.000],
  ["met4", 3848.590, 1073.060],
  ["met4", 3875.730, 1.000],
  ["met4", 3875.730, 1073.060],
  ["met4", 3902.870, 1.000],
  ["met4", 3930.010, 1.000],
  ["met4", 3957.150, 1.000],
  ["met4", 3984.290, 1.000],
  ["met4", 4011.430, 1.000],
  ["met4", 4038.570, 1.000],
  ["met4", 4065.710, 1.000],
  ["met4", 4092.850, 1.000],
  ["met4", 4119.990, 1.000],
  ["met4", 4147.130, 1.000],
  ["met4", 4174.270, 1.000],
  ["met4", 4201.410, 1.000],
  ["met4", 4228.550, 1.000],
  ["met4", 4255.690, 1.000],
  ["met4", 4282.830, 1.000],
  ["met4", 4309.970, 1.000],
  ["met4", 4337.110, 1.000],
  ["met4", 4364.250, 1.000],
  ["met4", 48.990, 1.000],
  ["met4", 48.990, 1073.060],
  ["met4", 700.350, 1.000],
  ["met4", 700.350, 1073.060],
  ["met4", 727.490, 1.000],
  ["met4", 727.490, 1073.060],
  ["met4", 76.130, 1.000],
  ["met4", 76.130, 1073.060],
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
  ["met5", 4385.100, 1000.960],
  ["met5", 4385.100, 1028.160],
  ["met5", 4385.100, 103.360],
  ["met5", 4385.100, 1055.360],
  ["met5", 4385.100, 130.560],
  ["met5", 4385.100, 157.760],
  ["met5", 4385.100, 184.960],
  ["met5", 4385.100, 212.160],
  ["met5", 4385.100, 21.760],
  ["met5", 4385.100, 239.360],
  ["met5", 4385.100, 266.560],
  ["met5", 4385.100, 293.760],
  ["met5", 4385.100, 320.960],
  ["met5", 4385.100, 348.160],
  ["met5", 4385.100, 375.360],
  ["met5", 4385.100, 402.560],
  ["met5", 4385.100, 429.760],
  ["met5", 4385.100, 456.960],
  ["met5", 4385.100, 484.160],
  ["met5", 4385.100, 48.960],
  ["met5", 4385.100, 511.360],
  ["met5", 4385.100, 538.560],
  ["met5", 4385.100, 565.760],
  ["met5", 4385.100, 592.960],
  ["met5", 4385.100, 620.160],
  ["met5", 4385.100, 647.360],
  ["met5", 4385.100, 674.560],
  ["met5", 4385.100, 701.760],
  ["met5", 4385.100, 728.960],
  ["met5", 4385.100, 756.160],
  ["met5", 4385.100, 76.160],
  ["met5", 4385.100, 783.360],
  ["met5", 4385.100, 810.560],
  ["met5", 4385.100, 837.760],
  ["met5", 4385.100, 864.960],
  ["met5", 4385.100, 892.160],
  ["met5", 4385.100, 919.360],
  ["met5", 4385.100, 946.560],
  ["met5", 4385.100, 973.760]
]
