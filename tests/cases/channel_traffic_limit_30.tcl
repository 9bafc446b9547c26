# Under the busiest cut of every channel between partitions of release 1.1.1
# (33% to 72% of the free tracks)
set channel_traffic_limit 0.30
