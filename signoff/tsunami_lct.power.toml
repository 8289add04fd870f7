# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 115.110, 1.000],
  ["met4", 115.110, 1073.060],
  ["met4", 1254.990, 1.000],
  ["met4", 1254.990, 1073.060],
  ["met4", 1282.130, 1.000],
  ["met4", 1282.130, 1073.060],
  ["met4", 142.250, 1.000],
  ["met4", 142.250, 1073.060],
  ["met4", 169.390, 1.000],
  ["met4", 169.390, 1073.060],
  ["met4", 1797.790, 1.000],
  ["met4", 1797.790, 1073.060],
  ["met4", 1824.930, 1.000],
  ["met4", 1824.930, 1073.060],
  ["met4", 196.530, 1.000],
  ["met4", 196.530, 1073.060],
  ["met4", 2313.450, 1.000],
  ["met4", 2313.450, 1073.060],
  ["met4", 2340.590, 1.000],
  ["met4", 2340.590, 1073.060],
  ["met4", 2367.730, 1.000],
  ["met4", 2367.730, 1073.060],
  ["met4", 2394.870, 1.000],
  ["met4", 2394.870, 1073.060],
  ["met4", 2422.010, 1.000],
  ["met4", 2422.010, 1073.060],
  ["met4", 2449.150, 1.000],
  ["met4", 2449.150, 1073.060],
  ["met4", 2476.290, 1.000],
  ["met4", 2476.290, 1073.060],
  ["met4", 2503.430, 1.000],
  ["met4", 2503.430, 1073.060],
  ["met4", 2530.570, 1.000],
  ["met4", 2530.570, 1073.060],
  ["met4", 2557.710, 1.000],
  ["met4", 2557.710, 1073.060],
  ["met4", 2584.850, 1.000],
  ["met4", 2584.850, 1073.060],
  ["met4", 2611.990, 1.000],
  ["met4", 2611.990, 1073.060],
  ["met4", 2639.130, 1.000],
  ["met4", 2639.130, 1073.060],
  ["met4", 2666.270, 1.000],
  ["met4", 2666.270, 1073.060],
  ["met4", 2693.410, 1.000],
  ["met4", 2693.410, 1073.060],
  ["met4", 2720.550, 1.000],
  ["met4", 2720.550, 1073.060],
  ["met4", 2747.690, 1.000],
  ["met4", 2747.690, 1073.060],
  ["met4", 2774.830, 1.000],
  ["met4", 2774.830, 1073.060],
  ["met4", 2801.970, 1.000],
  ["met4", 2801.970, 1073.060],
  ["met4", 2829.110, 1.000],
  ["met4", 2829.110, 1073.060],
  ["met4", 2856.250, 1.000],
  ["met4", 2856.250, 1073.060],
  ["met4", 2883.390, 1.000],
  ["met4", 2883.390, 1073.060],
  ["met4", 2910.530, 1.000],
  ["met4", 2910.530, 1073.060],
  ["met4", 2937.670, 1.000],
  ["met4", 2937.670, 1073.060],
  ["met4", 2964.810, 1.000],
  ["met4", 2964.810, 1073.060],
  ["met4", 2991.950, 1.000],
  ["met4", 2991.950, 1073.060],
  ["met4", 3019.090, 1.000],
  ["met4", 3019.090, 1073.060],
  ["met4", 3046.230, 1.000],
  ["met4", 3046.230, 1073.060],
  ["met4", 3073.370, 1.000],
  ["met4", 3073.370, 1073.060],
  ["met4", 3100.510, 1.000],
  ["met4", 3100.510, 1073.060],
  ["met4", 3127.650, 1.000],
  ["met4", 3127.650, 1073.060],
  ["met4", 3154.790, 1.000],
  ["met4", 3154.790, 1073.060],
  ["met4", 3181.930, 1.000],
  ["met4", 3181.930, 1073.060],
  ["met4", 3209.070, 1.000],
  ["met4", 3209.070, 1073.060],
  ["met4", 3236.210, 1.000],
  ["met4", 3236.210, 1073.060],
  ["met4", 3263.350, 1.000],
  ["met4", 3263.350, 1073.060],
  ["met4", 3290.490, 1.000],
  ["met4", 3290.490, 1073.060],
  ["met4", 3317.630, 1.000],
  ["met4", 3317.630, 1073.060],
  ["met4", 3344.770, 1.000],
  ["met4", 3344.770, 1073.060],
  ["met4", 33.690, 1.000],
  ["met4", 33.690, 1073.060],
  ["met4", 3371.910, 1.000],
  ["met4", 3371.910, 1073.060],
  ["met4", 3399.050, 1.000],
  ["met4", 3399.050, 1073.060],
  ["met4", 3426.190, 1.000],
  ["met4", 3426.190, 1073.060],
  ["met4", 3453.330, 1.000],
  ["met4", 3453.330, 1073.060],
  ["met4", 3480.470, 1.000],
  ["met4", 3480.470, 1073.060],
  ["met4", 3507.610, 1.000],
  ["met4", 3507.610, 1073.060],
  ["met4", 3534.750, 1.000],
  ["met4", 3534.750, 1073.060],
  ["met4", 3561.890, 1.000],
  ["met4", 3561.890, 1073.060],
  ["met4", 3589.030, 1.000],
  ["met4", 3589.030, 1073.060],
  ["met4", 3616.170, 1.000],
  ["met4", 3616.170, 1073.060],
  ["met4", 3643.310, 1.000],
  ["met4", 3643.310, 1073.060],
  ["met4", 3670.450, 1.000],
  ["met4", 3670.450, 1073.060],
  ["met4", 3697.590, 1.000],
  ["met4", 3697.590, 1073.060],
  ["met4", 3724.730, 1.000],
  ["met4", 3724.730, 1073.060],
  ["met4", 3751.870, 1.000],
  ["met4", 3751.870, 1073.060],
  ["met4", 3779.010, 1.000],
  ["met4", 3779.010, 1073.060],
  ["met4", 3806.150, 1.000],
  ["met4", 3806.150, 1073.060],
  ["met4", 3833.290, 1.000],
  ["met4", 3833.290, 1073.060],
  ["met4", 3860.430, 1.000],
  ["met4", 3887.570, 1.000],
  ["met4", 3914.710, 1.000],
  ["met4", 3941.850, 1.000],
  ["met4", 3968.990, 1.000],
  ["met4", 3996.130, 1.000],
  ["met4", 4023.270, 1.000],
  ["met4", 4050.410, 1.000],
  ["met4", 4077.550, 1.000],
  ["met4", 4104.690, 1.000],
  ["met4", 4131.830, 1.000],
  ["met4", 4158.970, 1.000],
  ["met4", 4186.110, 1.000],
  ["met4", 4213.250, 1.000],
  ["met4", 4240.390, 1.000],
  ["met4", 4267.530, 1.000],
  ["met4", 4294.670, 1.000],
  ["met4", 4321.810, 1.000],
  ["met4", 60.830, 1.000],
  ["met4", 60.830, 1073.060],
  ["met4", 712.190, 1.000],
  ["met4", 712.190, 1073.060],
  ["met4", 739.330, 1.000],
  ["met4", 739.330, 1073.060],
  ["met4", 87.970, 1.000],
  ["met4", 87.970, 1073.060],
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
  ["met5", 4340.940, 1014.560],
  ["met5", 4340.940, 1041.760],
  ["met5", 4340.940, 116.960],
  ["met5", 4340.940, 144.160],
  ["met5", 4340.940, 171.360],
  ["met5", 4340.940, 198.560],
  ["met5", 4340.940, 225.760],
  ["met5", 4340.940, 252.960],
  ["met5", 4340.940, 280.160],
  ["met5", 4340.940, 307.360],
  ["met5", 4340.940, 334.560],
  ["met5", 4340.940, 35.360],
  ["met5", 4340.940, 361.760],
  ["met5", 4340.940, 388.960],
  ["met5", 4340.940, 416.160],
  ["met5", 4340.940, 443.360],
  ["met5", 4340.940, 470.560],
  ["met5", 4340.940, 497.760],
  ["met5", 4340.940, 524.960],
  ["met5", 4340.940, 552.160],
  ["met5", 4340.940, 579.360],
  ["met5", 4340.940, 606.560],
  ["met5", 4340.940, 62.560],
  ["met5", 4340.940, 633.760],
  ["met5", 4340.940, 660.960],
  ["met5", 4340.940, 688.160],
  ["met5", 4340.940, 715.360],
  ["met5", 4340.940, 742.560],
  ["met5", 4340.940, 769.760],
  ["met5", 4340.940, 796.960],
  ["met5", 4340.940, 824.160],
  ["met5", 4340.940, 851.360],
  ["met5", 4340.940, 878.560],
  ["met5", 4340.940, 89.760],
  ["met5", 4340.940, 905.760],
  ["met5", 4340.940, 932.960],
  ["met5", 4340.940, 960.160],
  ["met5", 4340.940, 987.360]
]
sources.vssd1 = [
  ["met4", 101.540, 1.000],
  ["met4", 101.540, 1073.060],
  ["met4", 1241.420, 1.000],
  ["met4", 1241.420, 1073.060],
  ["met4", 1268.560, 1.000],
  ["met4", 1268.560, 1073.060],
  ["met4", 128.680, 1.000],
  ["met4", 128.680, 1073.060],
  ["met4", 155.820, 1.000],
  ["met4", 155.820, 1073.060],
  ["met4", 1784.220, 1.000],
  ["met4", 1784.220, 1073.060],
  ["met4", 1811.360, 1.000],
  ["met4", 1811.360, 1073.060],
  ["met4", 182.960, 1.000],
  ["met4", 182.960, 1073.060],
  ["met4", 20.120, 1.000],
  ["met4", 20.120, 1073.060],
  ["met4", 2327.020, 1.000],
  ["met4", 2327.020, 1073.060],
  ["met4", 2354.160, 1.000],
  ["met4", 2354.160, 1073.060],
  ["met4", 2381.300, 1.000],
  ["met4", 2381.300, 1073.060],
  ["met4", 2408.440, 1.000],
  ["met4", 2408.440, 1073.060],
  ["met4", 2435.580, 1.000],
  ["met4", 2435.580, 1073.060],
  ["met4", 2462.720, 1.000],
  ["met4", 2462.720, 1073.060],
  ["met4", 2489.860, 1.000],
  ["met4", 2489.860, 1073.060],
  ["met4", 2517.000, 1.000],
  ["met4", 2517.000, 1073.060],
  ["met4", 2544.140, 1.000],
  ["met4", 2544.140, 1073.060],
  ["met4", 2571.280, 1.000],
  ["met4", 2571.280, 1073.060],
  ["met4", 2598.420, 1.000],
  ["met4", 2598.420, 1073.060],
  ["met4", 2625.560, 1.000],
  ["met4", 2625.560, 1073.060],
  ["met4", 2652.700, 1.000],
  ["met4", 2652.700, 1073.060],
  ["met4", 2679.840, 1.000],
  ["met4", 2679.840, 1073.060],
  ["met4", 2706.980, 1.000],
  ["met4", 2706.980, 1073.060],
  ["met4", 2734.120, 1.000],
  ["met4", 2734.120, 1073.060],
  ["met4", 2761.260, 1.000],
  ["met4", 2761.260, 1073.060],
  ["met4", 2788.400, 1.000],
  ["met4", 2788.400, 1073.060],
  ["met4", 2815.540, 1.000],
  ["met4", 2815.540, 1073.060],
  ["met4", 2842.680, 1.000],
  ["met4", 2842.680, 1073.060],
  ["met4", 2869.820, 1.000],
  ["met4", 2869.820, 1073.060],
  ["met4", 2896.960, 1.000],
  ["met4", 2896.960, 1073.060],
  ["met4", 2924.100, 1.000],
  ["met4", 2924.100, 1073.060],
  ["met4", 2951.240, 1.000],
  ["met4", 2951.240, 1073.060],
  ["met4", 2978.380, 1.000],
  ["met4", 2978.380, 1073.060],
  ["met4", 3005.520, 1.000],
  ["met4", 3005.520, 1073.060],
  ["met4", 3032.660, 1.000],
  ["met4", 3032.660, 1073.060],
  ["met4", 3059.800, 1.000],
  ["met4", 3059.800, 1073.060],
  ["met4", 3086.940, 1.000],
  ["met4", 3086.940, 1073.060],
  ["met4", 3114.080, 1.000],
  ["met4", 3114.080, 1073.060],
  ["met4", 3141.220, 1.000],
  ["met4", 3141.220, 1073.060],
  ["met4", 3168.360, 1.000],
  ["met4", 3168.360, 1073.060],
  ["met4", 3195.500, 1.000],
  ["met4", 3195.500, 1073.060],
  ["met4", 3222.640, 1.000],
  ["met4", 3222.640, 1073.060],
  ["met4", 3249.780, 1.000],
  ["met4", 3249.780, 1073.060],
  ["met4", 3276.920, 1.000],
  ["met4", 3276.920, 1073.060],
  ["met4", 3304.060, 1.000],
  ["met4", 3304.060, 1073.060],
  ["met4", 3331.200, 1.000],
  ["met4", 3331.200, 1073.060],
  ["met4", 3358.340, 1.000],
  ["met4", 3358.340, 1073.060],
  ["met4", 3385.480, 1.000],
  ["met4", 3385.480, 1073.060],
  ["met4", 3412.620, 1.000],
  ["met4", 3412.620, 1073.060],
  ["met4", 3439.760, 1.000],
  ["met4", 3439.760, 1073.060],
  ["met4", 3466.900, 1.000],
  ["met4", 3466.900, 1073.060],
  ["met4", 3494.040, 1.000],
  ["met4", 3494.040, 1073.060],
  ["met4", 3521.180, 1.000],
  ["met4", 3521.180, 1073.060],
  ["met4", 3548.320, 1.000],
  ["met4", 3548.320, 1073.060],
  ["met4", 3575.460, 1.000],
  ["met4", 3575.460, 1073.060],
  ["met4", 3602.600, 1.000],
  ["met4", 3602.600, 1073.060],
  ["met4", 3629.740, 1.000],
  ["met4", 3629.740, 1073.060],
  ["met4", 3656.880, 1.000],
  ["met4", 3656.880, 1073.060],
  ["met4", 3684.020, 1.000],
  ["met4", 3684.020, 1073.060],
  ["met4", 3711.160, 1.000],
  ["met4", 3711.160, 1073.060],
  ["met4", 3738.300, 1.000],
  ["met4", 3738.300, 1073.060],
  ["met4", 3765.440, 1.000],
  ["met4", 3765.440, 1073.060],
  ["met4", 3792.580, 1.000],
  ["met4", 3792.580, 1073.060],
  ["met4", 3819.720, 1.000],
  ["met4", 3819.720, 1073.060],
  ["met4", 3846.860, 1.000],
  ["met4", 3846.860, 1073.060],
  ["met4", 3874.000, 1.000],
  ["met4", 3901.140, 1.000],
  ["met4", 3928.280, 1.000],
  ["met4", 3955.420, 1.000],
  ["met4", 3982.560, 1.000],
  ["met4", 4009.700, 1.000],
  ["met4", 4036.840, 1.000],
  ["met4", 4063.980, 1.000],
  ["met4", 4091.120, 1.000],
  ["met4", 4118.260, 1.000],
  ["met4", 4145.400, 1.000],
  ["met4", 4172.540, 1.000],
  ["met4", 4199.680, 1.000],
  ["met4", 4226.820, 1.000],
  ["met4", 4253.960, 1.000],
  ["met4", 4281.100, 1.000],
  ["met4", 4308.240, 1.000],
  ["met4", 47.260, 1.000],
  ["met4", 47.260, 1073.060],
  ["met4", 698.620, 1.000],
  ["met4", 698.620, 1073.060],
  ["met4", 725.760, 1.000],
  ["met4", 725.760, 1073.060],
  ["met4", 74.400, 1.000],
  ["met4", 74.400, 1073.060],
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
  ["met5", 4340.940, 1000.960],
  ["met5", 4340.940, 1028.160],
  ["met5", 4340.940, 103.360],
  ["met5", 4340.940, 1055.360],
  ["met5", 4340.940, 130.560],
  ["met5", 4340.940, 157.760],
  ["met5", 4340.940, 184.960],
  ["met5", 4340.940, 212.160],
  ["met5", 4340.940, 21.760],
  ["met5", 4340.940, 239.360],
  ["met5", 4340.940, 266.560],
  ["met5", 4340.940, 293.760],
  ["met5", 4340.940, 320.960],
  ["met5", 4340.940, 348.160],
  ["met5", 4340.940, 375.360],
  ["met5", 4340.940, 402.560],
  ["met5", 4340.940, 429.760],
  ["met5", 4340.940, 456.960],
  ["met5", 4340.940, 484.160],
  ["met5", 4340.940, 48.960],
  ["met5", 4340.940, 511.360],
  ["met5", 4340.940, 538.560],
  ["met5", 4340.940, 565.760],
  ["met5", 4340.940, 592.960],
  ["met5", 4340.940, 620.160],
  ["met5", 4340.940, 647.360],
  ["met5", 4340.940, 674.560],
  ["met5", 4340.940, 701.760],
  ["met5", 4340.940, 728.960],
  ["met5", 4340.940, 756.160],
  ["met5", 4340.940, 76.160],
  ["met5", 4340.940, 783.360],
  ["met5", 4340.940, 810.560],
  ["met5", 4340.940, 837.760],
  ["met5", 4340.940, 864.960],
  ["met5", 4340.940, 892.160],
  ["met5", 4340.940, 919.360],
  ["met5", 4340.940, 946.560],
  ["met5", 4340.940, 973.760]
]
