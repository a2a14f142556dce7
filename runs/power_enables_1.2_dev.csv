# written by scripts/power_units.py (make power_units): the share of clock edges with ce_in low, from signoff=/var/cache/auklet_dir/so_power2/activity/activity.tcl, workload=build/power/workload/activity.saif, latency=build/power/latency/activity.saif, bist=build/power/bist/activity.saif
macros,count,signoff_ce_low,workload_ce_low,latency_ce_low,bist_ce_low
tag (256x128),8,0.6577,0.6546,0.8634,0.3640
sharer (256x128),16,0.6704,0.6679,0.9927,0.4643
waiter (256x32),8,0.9777,0.9754,0.9977,0.5056
fakeram_256x128,24,0.6662,0.6635,0.9496,0.4309
fakeram7_256x32,8,0.9777,0.9754,0.9977,0.5056
all macros,32,0.7441,0.7415,0.9616,0.4496
