# Tile setup repair

# Let repair spend area for slack at high effort, since the spine is about a tenth full
set_opt_config -area_per_period 20 -effort high
