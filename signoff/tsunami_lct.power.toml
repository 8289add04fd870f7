# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 111.550, 1.000],
  ["met4", 111.550, 1073.060],
  ["met4", 1251.430, 1.000],
  ["met4", 1251.430, 1073.060],
  ["met4", 1278.570, 1.000],
  ["met4", 1278.570, 1073.060],
  ["met4", 138.690, 1.000],
  ["met4", 138.690, 1073.060],
  ["met4", 165.830, 1.000],
  ["met4", 165.830, 1073.060],
  ["met4", 1794.230, 1.000],
  ["met4", 1794.230, 1073.060],
  ["met4", 1821.370, 1.000],
  ["met4", 1821.370, 1073.060],
  ["met4", 192.970, 1.000],
  ["met4", 192.970, 1073.060],
  ["met4", 2337.030, 1.000],
  ["met4", 2337.030, 1073.060],
  ["met4", 2364.170, 1.000],
  ["met4", 2364.170, 1073.060],
  ["met4", 2391.310, 1.000],
  ["met4", 2391.310, 1073.060],
  ["met4", 2418.450, 1.000],
  ["met4", 2418.450, 1073.060],
  ["met4", 2445.590, 1.000],
  ["met4", 2445.590, 1073.060],
  ["met4", 2472.730, 1.000],
  ["met4", 2472.730, 1073.060],
  ["met4", 2499.870, 1.000],
  ["met4", 2499.870, 1073.060],
  ["met4", 2527.010, 1.000],
  ["met4", 2527.010, 1073.060],
  ["met4", 2554.150, 1.000],
  ["met4", 2554.150, 1073.060],
  ["met4", 2581.290, 1.000],
  ["met4", 2581.290, 1073.060],
  ["met4", 2608.430, 1.000],
  ["met4", 2608.430, 1073.060],
  ["met4", 2635.570, 1.000],
  ["met4", 2635.570, 1073.060],
  ["met4", 2662.710, 1.000],
  ["met4", 2662.710, 1073.060],
  ["met4", 2689.850, 1.000],
  ["met4", 2689.850, 1073.060],
  ["met4", 2716.990, 1.000],
  ["met4", 2716.990, 1073.060],
  ["met4", 2744.130, 1.000],
  ["met4", 2744.130, 1073.060],
  ["met4", 2771.270, 1.000],
  ["met4", 2771.270, 1073.060],
  ["met4", 2798.410, 1.000],
  ["met4", 2798.410, 1073.060],
  ["met4", 2825.550, 1.000],
  ["met4", 2825.550, 1073.060],
  ["met4", 2852.690, 1.000],
  ["met4", 2852.690, 1073.060],
  ["met4", 2879.830, 1.000],
  ["met4", 2879.830, 1073.060],
  ["met4", 2906.970, 1.000],
  ["met4", 2906.970, 1073.060],
  ["met4", 2934.110, 1.000],
  ["met4", 2934.110, 1073.060],
  ["met4", 2961.250, 1.000],
  ["met4", 2961.250, 1073.060],
  ["met4", 2988.390, 1.000],
  ["met4", 2988.390, 1073.060],
  ["met4", 30.130, 1.000],
  ["met4", 30.130, 1073.060],
  ["met4", 3015.530, 1.000],
  ["met4", 3015.530, 1073.060],
  ["met4", 3042.670, 1.000],
  ["met4", 3042.670, 1073.060],
  ["met4", 3069.810, 1.000],
  ["met4", 3069.810, 1073.060],
  ["met4", 3096.950, 1.000],
  ["met4", 3096.950, 1073.060],
  ["met4", 3124.090, 1.000],
  ["met4", 3124.090, 1073.060],
  ["met4", 3151.230, 1.000],
  ["met4", 3151.230, 1073.060],
  ["met4", 3178.370, 1.000],
  ["met4", 3178.370, 1073.060],
  ["met4", 3205.510, 1.000],
  ["met4", 3205.510, 1073.060],
  ["met4", 3232.650, 1.000],
  ["met4", 3232.650, 1073.060],
  ["met4", 3259.790, 1.000],
  ["met4", 3259.790, 1073.060],
  ["met4", 3286.930, 1.000],
  ["met4", 3286.930, 1073.060],
  ["met4", 3314.070, 1.000],
  ["met4", 3314.070, 1073.060],
  ["met4", 3341.210, 1.000],
  ["met4", 3341.210, 1073.060],
  ["met4", 3368.350, 1.000],
  ["met4", 3368.350, 1073.060],
  ["met4", 3395.490, 1.000],
  ["met4", 3395.490, 1073.060],
  ["met4", 3422.630, 1.000],
  ["met4", 3422.630, 1073.060],
  ["met4", 3449.770, 1.000],
  ["met4", 3449.770, 1073.060],
  ["met4", 3476.910, 1.000],
  ["met4", 3476.910, 1073.060],
  ["met4", 3504.050, 1.000],
  ["met4", 3504.050, 1073.060],
  ["met4", 3531.190, 1.000],
  ["met4", 3531.190, 1073.060],
  ["met4", 3558.330, 1.000],
  ["met4", 3558.330, 1073.060],
  ["met4", 3585.470, 1.000],
  ["met4", 3585.470, 1073.060],
  ["met4", 3612.610, 1.000],
  ["met4", 3612.610, 1073.060],
  ["met4", 3639.750, 1.000],
  ["met4", 3639.750, 1073.060],
  ["met4", 3666.890, 1.000],
  ["met4", 3666.890, 1073.060],
  ["met4", 3694.030, 1.000],
  ["met4", 3694.030, 1073.060],
  ["met4", 3721.170, 1.000],
  ["met4", 3721.170, 1073.060],
  ["met4", 3748.310, 1.000],
  ["met4", 3748.310, 1073.060],
  ["met4", 3775.450, 1.000],
  ["met4", 3775.450, 1073.060],
  ["met4", 3802.590, 1.000],
  ["met4", 3802.590, 1073.060],
  ["met4", 3829.730, 1.000],
  ["met4", 3829.730, 1073.060],
  ["met4", 3856.870, 1.000],
  ["met4", 3884.010, 1.000],
  ["met4", 3911.150, 1.000],
  ["met4", 3938.290, 1.000],
  ["met4", 3965.430, 1.000],
  ["met4", 3992.570, 1.000],
  ["met4", 4019.710, 1.000],
  ["met4", 4046.850, 1.000],
  ["met4", 4073.990, 1.000],
  ["met4", 4101.130, 1.000],
  ["met4", 4128.270, 1.000],
  ["met4", 4155.410, 1.000],
  ["met4", 4182.550, 1.000],
  ["met4", 4209.690, 1.000],
  ["met4", 4236.830, 1.000],
  ["met4", 4263.970, 1.000],
  ["met4", 4291.110, 1.000],
  ["met4", 4318.250, 1.000],
  ["met4", 57.270, 1.000],
  ["met4", 57.270, 1073.060],
  ["met4", 708.630, 1.000],
  ["met4", 708.630, 1073.060],
  ["met4", 735.770, 1.000],
  ["met4", 735.770, 1073.060],
  ["met4", 84.410, 1.000],
  ["met4", 84.410, 1073.060],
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
  ["met5", 4347.380, 1014.560],
  ["met5", 4347.380, 1041.760],
  ["met5", 4347.380, 116.960],
  ["met5", 4347.380, 144.160],
  ["met5", 4347.380, 171.360],
  ["met5", 4347.380, 198.560],
  ["met5", 4347.380, 225.760],
  ["met5", 4347.380, 252.960],
  ["met5", 4347.380, 280.160],
  ["met5", 4347.380, 307.360],
  ["met5", 4347.380, 334.560],
  ["met5", 4347.380, 35.360],
  ["met5", 4347.380, 361.760],
  ["met5", 4347.380, 388.960],
  ["met5", 4347.380, 416.160],
  ["met5", 4347.380, 443.360],
  ["met5", 4347.380, 470.560],
  ["met5", 4347.380, 497.760],
  ["met5", 4347.380, 524.960],
  ["met5", 4347.380, 552.160],
  ["met5", 4347.380, 579.360],
  ["met5", 4347.380, 606.560],
  ["met5", 4347.380, 62.560],
  ["met5", 4347.380, 633.760],
  ["met5", 4347.380, 660.960],
  ["met5", 4347.380, 688.160],
  ["met5", 4347.380, 715.360],
  ["met5", 4347.380, 742.560],
  ["met5", 4347.380, 769.760],
  ["met5", 4347.380, 796.960],
  ["met5", 4347.380, 824.160],
  ["met5", 4347.380, 851.360],
  ["met5", 4347.380, 878.560],
  ["met5", 4347.380, 89.760],
  ["met5", 4347.380, 905.760],
  ["met5", 4347.380, 932.960],
  ["met5", 4347.380, 960.160],
  ["met5", 4347.380, 987.360]
]
sources.vssd1 = [
  ["met4", 1237.860, 1.000],
  ["met4", 1237.860, 1073.060],
  ["met4", 125.120, 1.000],
  ["met4", 125.120, 1073.060],
  ["met4", 1265.000, 1.000],
  ["met4", 1265.000, 1073.060],
  ["met4", 152.260, 1.000],
  ["met4", 152.260, 1073.060],
  ["met4", 16.560, 1.000],
  ["met4", 16.560, 1073.060],
  ["met4", 1780.660, 1.000],
  ["met4", 1780.660, 1073.060],
  ["met4", 179.400, 1.000],
  ["met4", 179.400, 1073.060],
  ["met4", 1807.800, 1.000],
  ["met4", 1807.800, 1073.060],
  ["met4", 206.540, 1.000],
  ["met4", 206.540, 1073.060],
  ["met4", 2323.460, 1.000],
  ["met4", 2323.460, 1073.060],
  ["met4", 2350.600, 1.000],
  ["met4", 2350.600, 1073.060],
  ["met4", 2377.740, 1.000],
  ["met4", 2377.740, 1073.060],
  ["met4", 2404.880, 1.000],
  ["met4", 2404.880, 1073.060],
  ["met4", 2432.020, 1.000],
  ["met4", 2432.020, 1073.060],
  ["met4", 2459.160, 1.000],
  ["met4", 2459.160, 1073.060],
  ["met4", 2486.300, 1.000],
  ["met4", 2486.300, 1073.060],
  ["met4", 2513.440, 1.000],
  ["met4", 2513.440, 1073.060],
  ["met4", 2540.580, 1.000],
  ["met4", 2540.580, 1073.060],
  ["met4", 2567.720, 1.000],
  ["met4", 2567.720, 1073.060],
  ["met4", 2594.860, 1.000],
  ["met4", 2594.860, 1073.060],
  ["met4", 2622.000, 1.000],
  ["met4", 2622.000, 1073.060],
  ["met4", 2649.140, 1.000],
  ["met4", 2649.140, 1073.060],
  ["met4", 2676.280, 1.000],
  ["met4", 2676.280, 1073.060],
  ["met4", 2703.420, 1.000],
  ["met4", 2703.420, 1073.060],
  ["met4", 2730.560, 1.000],
  ["met4", 2730.560, 1073.060],
  ["met4", 2757.700, 1.000],
  ["met4", 2757.700, 1073.060],
  ["met4", 2784.840, 1.000],
  ["met4", 2784.840, 1073.060],
  ["met4", 2811.980, 1.000],
  ["met4", 2811.980, 1073.060],
  ["met4", 2839.120, 1.000],
  ["met4", 2839.120, 1073.060],
  ["met4", 2866.260, 1.000],
  ["met4", 2866.260, 1073.060],
  ["met4", 2893.400, 1.000],
  ["met4", 2893.400, 1073.060],
  ["met4", 2920.540, 1.000],
  ["met4", 2920.540, 1073.060],
  ["met4", 2947.680, 1.000],
  ["met4", 2947.680, 1073.060],
  ["met4", 2974.820, 1.000],
  ["met4", 2974.820, 1073.060],
  ["met4", 3001.960, 1.000],
  ["met4", 3001.960, 1073.060],
  ["met4", 3029.100, 1.000],
  ["met4", 3029.100, 1073.060],
  ["met4", 3056.240, 1.000],
  ["met4", 3056.240, 1073.060],
  ["met4", 3083.380, 1.000],
  ["met4", 3083.380, 1073.060],
  ["met4", 3110.520, 1.000],
  ["met4", 3110.520, 1073.060],
  ["met4", 3137.660, 1.000],
  ["met4", 3137.660, 1073.060],
  ["met4", 3164.800, 1.000],
  ["met4", 3164.800, 1073.060],
  ["met4", 3191.940, 1.000],
  ["met4", 3191.940, 1073.060],
  ["met4", 3219.080, 1.000],
  ["met4", 3219.080, 1073.060],
  ["met4", 3246.220, 1.000],
  ["met4", 3246.220, 1073.060],
  ["met4", 3273.360, 1.000],
  ["met4", 3273.360, 1073.060],
  ["met4", 3300.500, 1.000],
  ["met4", 3300.500, 1073.060],
  ["met4", 3327.640, 1.000],
  ["met4", 3327.640, 1073.060],
  ["met4", 3354.780, 1.000],
  ["met4", 3354.780, 1073.060],
  ["met4", 3381.920, 1.000],
  ["met4", 3381.920, 1073.060],
  ["met4", 3409.060, 1.000],
  ["met4", 3409.060, 1073.060],
  ["met4", 3436.200, 1.000],
  ["met4", 3436.200, 1073.060],
  ["met4", 3463.340, 1.000],
  ["met4", 3463.340, 1073.060],
  ["met4", 3490.480, 1.000],
  ["met4", 3490.480, 1073.060],
  ["met4", 3517.620, 1.000],
  ["met4", 3517.620, 1073.060],
  ["met4", 3544.760, 1.000],
  ["met4", 3544.760, 1073.060],
  ["met4", 3571.900, 1.000],
  ["met4", 3571.900, 1073.060],
  ["met4", 3599.040, 1.000],
  ["met4", 3599.040, 1073.060],
  ["met4", 3626.180, 1.000],
  ["met4", 3626.180, 1073.060],
  ["met4", 3653.320, 1.000],
  ["met4", 3653.320, 1073.060],
  ["met4", 3680.460, 1.000],
  ["met4", 3680.460, 1073.060],
  ["met4", 3707.600, 1.000],
  ["met4", 3707.600, 1073.060],
  ["met4", 3734.740, 1.000],
  ["met4", 3734.740, 1073.060],
  ["met4", 3761.880, 1.000],
  ["met4", 3761.880, 1073.060],
  ["met4", 3789.020, 1.000],
  ["met4", 3789.020, 1073.060],
  ["met4", 3816.160, 1.000],
  ["met4", 3816.160, 1073.060],
  ["met4", 3843.300, 1.000],
  ["met4", 3843.300, 1073.060],
  ["met4", 3870.440, 1.000],
  ["met4", 3897.580, 1.000],
  ["met4", 3924.720, 1.000],
  ["met4", 3951.860, 1.000],
  ["met4", 3979.000, 1.000],
  ["met4", 4006.140, 1.000],
  ["met4", 4033.280, 1.000],
  ["met4", 4060.420, 1.000],
  ["met4", 4087.560, 1.000],
  ["met4", 4114.700, 1.000],
  ["met4", 4141.840, 1.000],
  ["met4", 4168.980, 1.000],
  ["met4", 4196.120, 1.000],
  ["met4", 4223.260, 1.000],
  ["met4", 4250.400, 1.000],
  ["met4", 4277.540, 1.000],
  ["met4", 4304.680, 1.000],
  ["met4", 4331.820, 1.000],
  ["met4", 43.700, 1.000],
  ["met4", 43.700, 1073.060],
  ["met4", 695.060, 1.000],
  ["met4", 695.060, 1073.060],
  ["met4", 70.840, 1.000],
  ["met4", 70.840, 1073.060],
  ["met4", 722.200, 1.000],
  ["met4", 722.200, 1073.060],
  ["met4", 97.980, 1.000],
  ["met4", 97.980, 1073.060],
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
  ["met5", 4347.380, 1000.960],
  ["met5", 4347.380, 1028.160],
  ["met5", 4347.380, 103.360],
  ["met5", 4347.380, 1055.360],
  ["met5", 4347.380, 130.560],
  ["met5", 4347.380, 157.760],
  ["met5", 4347.380, 184.960],
  ["met5", 4347.380, 212.160],
  ["met5", 4347.380, 21.760],
  ["met5", 4347.380, 239.360],
  ["met5", 4347.380, 266.560],
  ["met5", 4347.380, 293.760],
  ["met5", 4347.380, 320.960],
  ["met5", 4347.380, 348.160],
  ["met5", 4347.380, 375.360],
  ["met5", 4347.380, 402.560],
  ["met5", 4347.380, 429.760],
  ["met5", 4347.380, 456.960],
  ["met5", 4347.380, 484.160],
  ["met5", 4347.380, 48.960],
  ["met5", 4347.380, 511.360],
  ["met5", 4347.380, 538.560],
  ["met5", 4347.380, 565.760],
  ["met5", 4347.380, 592.960],
  ["met5", 4347.380, 620.160],
  ["met5", 4347.380, 647.360],
  ["met5", 4347.380, 674.560],
  ["met5", 4347.380, 701.760],
  ["met5", 4347.380, 728.960],
  ["met5", 4347.380, 756.160],
  ["met5", 4347.380, 76.160],
  ["met5", 4347.380, 783.360],
  ["met5", 4347.380, 810.560],
  ["met5", 4347.380, 837.760],
  ["met5", 4347.380, 864.960],
  ["met5", 4347.380, 892.160],
  ["met5", 4347.380, 919.360],
  ["met5", 4347.380, 946.560],
  ["met5", 4347.380, 973.760]
]
