# =============================================================
# tsunami_lct.power.toml  Grid feed points, written by flow/pdn.tcl
# =============================================================

[power]
sources.vccd1 = [
  ["met4", 110.400, 1.000],
  ["met4", 110.400, 1073.060],
  ["met4", 1250.280, 1.000],
  ["met4", 1250.280, 1073.060],
  ["met4", 1277.420, 1.000],
  ["met4", 1277.420, 1073.060],
  ["met4", 137.540, 1.000],
  ["met4", 137.540, 1073.060],
  ["met4", 164.680, 1.000],
  ["met4", 164.680, 1073.060],
  ["met4", 1793.080, 1.000],
  ["met4", 1793.080, 1073.060],
  ["met4", 1820.220, 1.000],
  ["met4", 1820.220, 1073.060],
  ["met4", 191.820, 1.000],
  ["met4", 191.820, 1073.060],
  ["met4", 2335.880, 1.000],
  ["met4", 2335.880, 1073.060],
  ["met4", 2363.020, 1.000],
  ["met4", 2363.020, 1073.060],
  ["met4", 2390.160, 1.000],
  ["met4", 2390.160, 1073.060],
  ["met4", 2417.300, 1.000],
  ["met4", 2417.300, 1073.060],
  ["met4", 2444.440, 1.000],
  ["met4", 2444.440, 1073.060],
  ["met4", 2471.580, 1.000],
  ["met4", 2471.580, 1073.060],
  ["met4", 2498.720, 1.000],
  ["met4", 2498.720, 1073.060],
  ["met4", 2525.860, 1.000],
  ["met4", 2525.860, 1073.060],
  ["met4", 2553.000, 1.000],
  ["met4", 2553.000, 1073.060],
  ["met4", 2580.140, 1.000],
  ["met4", 2580.140, 1073.060],
  ["met4", 2607.280, 1.000],
  ["met4", 2607.280, 1073.060],
  ["met4", 2634.420, 1.000],
  ["met4", 2634.420, 1073.060],
  ["met4", 2661.560, 1.000],
  ["met4", 2661.560, 1073.060],
  ["met4", 2688.700, 1.000],
  ["met4", 2688.700, 1073.060],
  ["met4", 2715.840, 1.000],
  ["met4", 2715.840, 1073.060],
  ["met4", 2742.980, 1.000],
  ["met4", 2742.980, 1073.060],
  ["met4", 2770.120, 1.000],
  ["met4", 2770.120, 1073.060],
  ["met4", 2797.260, 1.000],
  ["met4", 2797.260, 1073.060],
  ["met4", 2824.400, 1.000],
  ["met4", 2824.400, 1073.060],
  ["met4", 2851.540, 1.000],
  ["met4", 2851.540, 1073.060],
  ["met4", 2878.680, 1.000],
  ["met4", 2878.680, 1073.060],
  ["met4", 28.980, 1.000],
  ["met4", 28.980, 1073.060],
  ["met4", 2905.820, 1.000],
  ["met4", 2905.820, 1073.060],
  ["met4", 2932.960, 1.000],
  ["met4", 2932.960, 1073.060],
  ["met4", 2960.100, 1.000],
  ["met4", 2960.100, 1073.060],
  ["met4", 2987.240, 1.000],
  ["met4", 2987.240, 1073.060],
  ["met4", 3014.380, 1.000],
  ["met4", 3014.380, 1073.060],
  ["met4", 3041.520, 1.000],
  ["met4", 3041.520, 1073.060],
  ["met4", 3068.660, 1.000],
  ["met4", 3068.660, 1073.060],
  ["met4", 3095.800, 1.000],
  ["met4", 3095.800, 1073.060],
  ["met4", 3122.940, 1.000],
  ["met4", 3122.940, 1073.060],
  ["met4", 3150.080, 1.000],
  ["met4", 3150.080, 1073.060],
  ["met4", 3177.220, 1.000],
  ["met4", 3177.220, 1073.060],
  ["met4", 3204.360, 1.000],
  ["met4", 3204.360, 1073.060],
  ["met4", 3231.500, 1.000],
  ["met4", 3231.500, 1073.060],
  ["met4", 3258.640, 1.000],
  ["met4", 3258.640, 1073.060],
  ["met4", 3285.780, 1.000],
  ["met4", 3285.780, 1073.060],
  ["met4", 3312.920, 1.000],
  ["met4", 3312.920, 1073.060],
  ["met4", 3340.060, 1.000],
  ["met4", 3340.060, 1073.060],
  ["met4", 3367.200, 1.000],
  ["met4", 3367.200, 1073.060],
  ["met4", 3394.340, 1.000],
  ["met4", 3394.340, 1073.060],
  ["met4", 3421.480, 1.000],
  ["met4", 3421.480, 1073.060],
  ["met4", 3448.620, 1.000],
  ["met4", 3448.620, 1073.060],
  ["met4", 3475.760, 1.000],
  ["met4", 3475.760, 1073.060],
  ["met4", 3502.900, 1.000],
  ["met4", 3502.900, 1073.060],
  ["met4", 3530.040, 1.000],
  ["met4", 3530.040, 1073.060],
  ["met4", 3557.180, 1.000],
  ["met4", 3557.180, 1073.060],
  ["met4", 3584.320, 1.000],
  ["met4", 3584.320, 1073.060],
  ["met4", 3611.460, 1.000],
  ["met4", 3611.460, 1073.060],
  ["met4", 3638.600, 1.000],
  ["met4", 3638.600, 1073.060],
  ["met4", 3665.740, 1.000],
  ["met4", 3665.740, 1073.060],
  ["met4", 3692.880, 1.000],
  ["met4", 3692.880, 1073.060],
  ["met4", 3720.020, 1.000],
  ["met4", 3720.020, 1073.060],
  ["met4", 3747.160, 1.000],
  ["met4", 3747.160, 1073.060],
  ["met4", 3774.300, 1.000],
  ["met4", 3774.300, 1073.060],
  ["met4", 3801.440, 1.000],
  ["met4", 3801.440, 1073.060],
  ["met4", 3828.580, 1.000],
  ["met4", 3828.580, 1073.060],
  ["met4", 3855.720, 1.000],
  ["met4", 3882.860, 1.000],
  ["met4", 3910.000, 1.000],
  ["met4", 3937.140, 1.000],
  ["met4", 3964.280, 1.000],
  ["met4", 3991.420, 1.000],
  ["met4", 4018.560, 1.000],
  ["met4", 4045.700, 1.000],
  ["met4", 4072.840, 1.000],
  ["met4", 4099.980, 1.000],
  ["met4", 4127.120, 1.000],
  ["met4", 4154.260, 1.000],
  ["met4", 4181.400, 1.000],
  ["met4", 4208.540, 1.000],
  ["met4", 4235.680, 1.000],
  ["met4", 4262.820, 1.000],
  ["met4", 4289.960, 1.000],
  ["met4", 4317.100, 1.000],
  ["met4", 56.120, 1.000],
  ["met4", 56.120, 1073.060],
  ["met4", 707.480, 1.000],
  ["met4", 707.480, 1073.060],
  ["met4", 734.620, 1.000],
  ["met4", 734.620, 1073.060],
  ["met4", 83.260, 1.000],
  ["met4", 83.260, 1073.060],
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
  ["met5", 4345.080, 1014.560],
  ["met5", 4345.080, 1041.760],
  ["met5", 4345.080, 116.960],
  ["met5", 4345.080, 144.160],
  ["met5", 4345.080, 171.360],
  ["met5", 4345.080, 198.560],
  ["met5", 4345.080, 225.760],
  ["met5", 4345.080, 252.960],
  ["met5", 4345.080, 280.160],
  ["met5", 4345.080, 307.360],
  ["met5", 4345.080, 334.560],
  ["met5", 4345.080, 35.360],
  ["met5", 4345.080, 361.760],
  ["met5", 4345.080, 388.960],
  ["met5", 4345.080, 416.160],
  ["met5", 4345.080, 443.360],
  ["met5", 4345.080, 470.560],
  ["met5", 4345.080, 497.760],
  ["met5", 4345.080, 524.960],
  ["met5", 4345.080, 552.160],
  ["met5", 4345.080, 579.360],
  ["met5", 4345.080, 606.560],
  ["met5", 4345.080, 62.560],
  ["met5", 4345.080, 633.760],
  ["met5", 4345.080, 660.960],
  ["met5", 4345.080, 688.160],
  ["met5", 4345.080, 715.360],
  ["met5", 4345.080, 742.560],
  ["met5", 4345.080, 769.760],
  ["met5", 4345.080, 796.960],
  ["met5", 4345.080, 824.160],
  ["met5", 4345.080, 851.360],
  ["met5", 4345.080, 878.560],
  ["met5", 4345.080, 89.760],
  ["met5", 4345.080, 905.760],
  ["met5", 4345.080, 932.960],
  ["met5", 4345.080, 960.160],
  ["met5", 4345.080, 987.360]
]
sources.vssd1 = [
  ["met4", 1236.710, 1.000],
  ["met4", 1236.710, 1073.060],
  ["met4", 123.970, 1.000],
  ["met4", 123.970, 1073.060],
  ["met4", 1263.850, 1.000],
  ["met4", 1263.850, 1073.060],
  ["met4", 151.110, 1.000],
  ["met4", 151.110, 1073.060],
  ["met4", 15.410, 1.000],
  ["met4", 15.410, 1073.060],
  ["met4", 1779.510, 1.000],
  ["met4", 1779.510, 1073.060],
  ["met4", 178.250, 1.000],
  ["met4", 178.250, 1073.060],
  ["met4", 1806.650, 1.000],
  ["met4", 1806.650, 1073.060],
  ["met4", 205.390, 1.000],
  ["met4", 205.390, 1073.060],
  ["met4", 2322.310, 1.000],
  ["met4", 2322.310, 1073.060],
  ["met4", 2349.450, 1.000],
  ["met4", 2349.450, 1073.060],
  ["met4", 2376.590, 1.000],
  ["met4", 2376.590, 1073.060],
  ["met4", 2403.730, 1.000],
  ["met4", 2403.730, 1073.060],
  ["met4", 2430.870, 1.000],
  ["met4", 2430.870, 1073.060],
  ["met4", 2458.010, 1.000],
  ["met4", 2458.010, 1073.060],
  ["met4", 2485.150, 1.000],
  ["met4", 2485.150, 1073.060],
  ["met4", 2512.290, 1.000],
  ["met4", 2512.290, 1073.060],
  ["met4", 2539.430, 1.000],
  ["met4", 2539.430, 1073.060],
  ["met4", 2566.570, 1.000],
  ["met4", 2566.570, 1073.060],
  ["met4", 2593.710, 1.000],
  ["met4", 2593.710, 1073.060],
  ["met4", 2620.850, 1.000],
  ["met4", 2620.850, 1073.060],
  ["met4", 2647.990, 1.000],
  ["met4", 2647.990, 1073.060],
  ["met4", 2675.130, 1.000],
  ["met4", 2675.130, 1073.060],
  ["met4", 2702.270, 1.000],
  ["met4", 2702.270, 1073.060],
  ["met4", 2729.410, 1.000],
  ["met4", 2729.410, 1073.060],
  ["met4", 2756.550, 1.000],
  ["met4", 2756.550, 1073.060],
  ["met4", 2783.690, 1.000],
  ["met4", 2783.690, 1073.060],
  ["met4", 2810.830, 1.000],
  ["met4", 2810.830, 1073.060],
  ["met4", 2837.970, 1.000],
  ["met4", 2837.970, 1073.060],
  ["met4", 2865.110, 1.000],
  ["met4", 2865.110, 1073.060],
  ["met4", 2892.250, 1.000],
  ["met4", 2892.250, 1073.060],
  ["met4", 2919.390, 1.000],
  ["met4", 2919.390, 1073.060],
  ["met4", 2946.530, 1.000],
  ["met4", 2946.530, 1073.060],
  ["met4", 2973.670, 1.000],
  ["met4", 2973.670, 1073.060],
  ["met4", 3000.810, 1.000],
  ["met4", 3000.810, 1073.060],
  ["met4", 3027.950, 1.000],
  ["met4", 3027.950, 1073.060],
  ["met4", 3055.090, 1.000],
  ["met4", 3055.090, 1073.060],
  ["met4", 3082.230, 1.000],
  ["met4", 3082.230, 1073.060],
  ["met4", 3109.370, 1.000],
  ["met4", 3109.370, 1073.060],
  ["met4", 3136.510, 1.000],
  ["met4", 3136.510, 1073.060],
  ["met4", 3163.650, 1.000],
  ["met4", 3163.650, 1073.060],
  ["met4", 3190.790, 1.000],
  ["met4", 3190.790, 1073.060],
  ["met4", 3217.930, 1.000],
  ["met4", 3217.930, 1073.060],
  ["met4", 3245.070, 1.000],
  ["met4", 3245.070, 1073.060],
  ["met4", 3272.210, 1.000],
  ["met4", 3272.210, 1073.060],
  ["met4", 3299.350, 1.000],
  ["met4", 3299.350, 1073.060],
  ["met4", 3326.490, 1.000],
  ["met4", 3326.490, 1073.060],
  ["met4", 3353.630, 1.000],
  ["met4", 3353.630, 1073.060],
  ["met4", 3380.770, 1.000],
  ["met4", 3380.770, 1073.060],
  ["met4", 3407.910, 1.000],
  ["met4", 3407.910, 1073.060],
  ["met4", 3435.050, 1.000],
  ["met4", 3435.050, 1073.060],
  ["met4", 3462.190, 1.000],
  ["met4", 3462.190, 1073.060],
  ["met4", 3489.330, 1.000],
  ["met4", 3489.330, 1073.060],
  ["met4", 3516.470, 1.000],
  ["met4", 3516.470, 1073.060],
  ["met4", 3543.610, 1.000],
  ["met4", 3543.610, 1073.060],
  ["met4", 3570.750, 1.000],
  ["met4", 3570.750, 1073.060],
  ["met4", 3597.890, 1.000],
  ["met4", 3597.890, 1073.060],
  ["met4", 3625.030, 1.000],
  ["met4", 3625.030, 1073.060],
  ["met4", 3652.170, 1.000],
  ["met4", 3652.170, 1073.060],
  ["met4", 3679.310, 1.000],
  ["met4", 3679.310, 1073.060],
  ["met4", 3706.450, 1.000],
  ["met4", 3706.450, 1073.060],
  ["met4", 3733.590, 1.000],
  ["met4", 3733.590, 1073.060],
  ["met4", 3760.730, 1.000],
  ["met4", 3760.730, 1073.060],
  ["met4", 3787.870, 1.000],
  ["met4", 3787.870, 1073.060],
  ["met4", 3815.010, 1.000],
  ["met4", 3815.010, 1073.060],
  ["met4", 3842.150, 1.000],
  ["met4", 3842.150, 1073.060],
  ["met4", 3869.290, 1.000],
  ["met4", 3896.430, 1.000],
  ["met4", 3923.570, 1.000],
  ["met4", 3950.710, 1.000],
  ["met4", 3977.850, 1.000],
  ["met4", 4004.990, 1.000],
  ["met4", 4032.130, 1.000],
  ["met4", 4059.270, 1.000],
  ["met4", 4086.410, 1.000],
  ["met4", 4113.550, 1.000],
  ["met4", 4140.690, 1.000],
  ["met4", 4167.830, 1.000],
  ["met4", 4194.970, 1.000],
  ["met4", 4222.110, 1.000],
  ["met4", 4249.250, 1.000],
  ["met4", 42.550, 1.000],
  ["met4", 42.550, 1073.060],
  ["met4", 4276.390, 1.000],
  ["met4", 4303.530, 1.000],
  ["met4", 4330.670, 1.000],
  ["met4", 693.910, 1.000],
  ["met4", 693.910, 1073.060],
  ["met4", 69.690, 1.000],
  ["met4", 69.690, 1073.060],
  ["met4", 721.050, 1.000],
  ["met4", 721.050, 1073.060],
  ["met4", 748.190, 1073.060],
  ["met4", 96.830, 1.000],
  ["met4", 96.830, 1073.060],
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
  ["met5", 4345.080, 1000.960],
  ["met5", 4345.080, 1028.160],
  ["met5", 4345.080, 103.360],
  ["met5", 4345.080, 1055.360],
  ["met5", 4345.080, 130.560],
  ["met5", 4345.080, 157.760],
  ["met5", 4345.080, 184.960],
  ["met5", 4345.080, 212.160],
  ["met5", 4345.080, 21.760],
  ["met5", 4345.080, 239.360],
  ["met5", 4345.080, 266.560],
  ["met5", 4345.080, 293.760],
  ["met5", 4345.080, 320.960],
  ["met5", 4345.080, 348.160],
  ["met5", 4345.080, 375.360],
  ["met5", 4345.080, 402.560],
  ["met5", 4345.080, 429.760],
  ["met5", 4345.080, 456.960],
  ["met5", 4345.080, 484.160],
  ["met5", 4345.080, 48.960],
  ["met5", 4345.080, 511.360],
  ["met5", 4345.080, 538.560],
  ["met5", 4345.080, 565.760],
  ["met5", 4345.080, 592.960],
  ["met5", 4345.080, 620.160],
  ["met5", 4345.080, 647.360],
  ["met5", 4345.080, 674.560],
  ["met5", 4345.080, 701.760],
  ["met5", 4345.080, 728.960],
  ["met5", 4345.080, 756.160],
  ["met5", 4345.080, 76.160],
  ["met5", 4345.080, 783.360],
  ["met5", 4345.080, 810.560],
  ["met5", 4345.080, 837.760],
  ["met5", 4345.080, 864.960],
  ["met5", 4345.080, 892.160],
  ["met5", 4345.080, 919.360],
  ["met5", 4345.080, 946.560],
  ["met5", 4345.080, 973.760]
]
