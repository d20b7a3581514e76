# seq_plane_160_power: power at the workload of the 160 MHz grade's partition
# Included beside seq_plane_160.limits.toml, which holds every other limit
kind = "block"
kit = "ihp-sg13g2"

# Power at the workload, at most 90% of the 9.23 mW of release 2.0
[[goal]]
figure = "power_mw"
max = 8.30
