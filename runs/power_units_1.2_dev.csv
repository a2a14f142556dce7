# written by scripts/power_units.py (make power_units) from signoff /var/cache/auklet_dir/so_power2/power/instances.tsv, signoff_activity build/power/signoff_activity.tsv, workload build/power/workload.tsv, latency build/power/latency.tsv, bist build/power/bist.tsv
unit,cells,signoff_mw,signoff_activity_mw,workload_mw,latency_mw,bist_mw
TST,28013,6.752,6.752,6.758,2.673,3.124
bank 0,8030,1.465,1.456,1.414,0.510,0.807
bank 1,8108,1.326,1.318,1.408,0.520,0.827
bank 2,7953,1.398,1.391,1.385,0.509,0.804
bank 3,7511,1.359,1.353,1.390,0.500,0.755
bank 4,7970,1.589,1.577,1.549,0.523,0.814
bank 5,7896,1.516,1.509,1.566,0.530,0.790
bank 6,8036,1.583,1.575,1.563,0.540,0.795
bank 7,8630,1.795,1.783,1.836,0.563,0.903
ingress,4582,2.747,2.747,2.749,1.553,1.664
egress,3664,1.451,1.451,1.453,0.092,0.240
AXI4-Lite slave and registers,954,0.044,0.044,0.044,0.041,0.052
BIST controller,190,0.004,0.004,0.004,0.003,0.051
BIST collars,8012,0.965,0.939,0.991,0.118,5.288
"clock switch, divider and resets",60,0.039,0.039,0.039,0.039,0.039
clock tree,2375,8.597,8.597,8.604,7.853,7.986
port buffers,974,0.478,0.478,0.479,0.014,0.068
scan lockup latches and output gates,31,0.004,0.004,0.004,0.004,0.004
unattributed,0,0.000,0.000,0.000,0.000,0.000
"fill, taps and end caps",953176,0.000,0.000,0.000,0.000,0.000
"fakeram_256x128, views",24,29.667,29.177,29.387,7.008,47.378
"fakeram_256x128, specification",24,96.000,96.000,96.000,96.000,96.000
"fakeram7_256x32, views",8,1.618,1.612,1.672,1.091,13.854
"fakeram7_256x32, specification",8,12.000,12.000,12.000,12.000,12.000
total,1066167,172.398,171.806,172.296,132.685,194.241
"of the logic rows, repair buffers",-,5.861,5.848,5.923,0.269,1.675
