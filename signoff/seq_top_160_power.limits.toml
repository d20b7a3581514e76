# seq_top_160_power: power at the workload of the 160 MHz grade's top
# Included beside seq_top_160.limits.toml, which holds every other limit
kind = "block"
kit = "ihp-sg13g2"

# Power at the workload with the four partitions, at most 90% of the 49.7 mW of release 2.0
[[goal]]
figure = "power_mw"
max = 44.7
