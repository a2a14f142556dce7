# written by scripts/power_units.py (make power_units) from signoff build/signoff/auklet_dir/power/instances.tsv, signoff_activity build/power/signoff_activity.tsv, workload build/power/workload.tsv, latency build/power/latency.tsv, bist build/power/bist.tsv
unit,cells,signoff_mw,signoff_activity_mw,workload_mw,latency_mw,bist_mw
TST,26602,8.824,8.824,8.827,5.187,5.513
bank 0,8990,3.349,3.337,3.299,2.485,2.729
bank 1,8389,3.159,3.152,3.217,2.473,2.718
bank 2,8419,3.178,3.171,3.161,2.445,2.689
bank 3,8396,3.206,3.195,3.221,2.425,2.675
bank 4,8732,3.377,3.368,3.340,2.463,2.726
bank 5,8701,3.328,3.318,3.361,2.457,2.687
bank 6,8611,3.330,3.320,3.302,2.497,2.689
bank 7,9273,3.488,3.478,3.516,2.533,2.787
ingress,4988,2.902,2.902,2.905,1.564,1.689
egress,3991,1.805,1.805,1.806,0.494,0.636
AXI4-Lite slave and registers,1003,0.140,0.140,0.140,0.136,0.148
BIST controller,182,0.055,0.055,0.055,0.053,0.067
BIST collars,7852,0.885,0.863,0.911,0.213,4.734
"clock switch, divider and resets",55,0.044,0.044,0.044,0.044,0.044
clock tree,630,12.071,12.071,12.073,12.070,12.072
port buffers,1007,0.625,0.625,0.628,0.019,0.089
scan lockup latches and output gates,29,0.005,0.005,0.005,0.005,0.005
unattributed,0,0.000,0.000,0.000,0.000,0.000
"fill, taps and end caps",950969,0.000,0.000,0.000,0.000,0.000
"fakeram_256x128, views",24,81.304,80.795,80.806,80.585,80.766
"fakeram_256x128, specification",24,96.000,96.000,96.000,96.000,96.000
"fakeram7_256x32, views",8,26.874,26.867,26.871,26.860,26.913
"fakeram7_256x32, specification",8,12.000,12.000,12.000,12.000,12.000
total,1066818,269.950,269.337,269.489,255.009,262.377
"of the logic rows, repair buffers",-,6.799,6.790,6.861,0.302,1.689
