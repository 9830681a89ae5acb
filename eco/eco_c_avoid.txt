# Spares whose output net leaves the metal-only stage no segment on Metal2 to Metal4 with room for a branch,
# once every other net is held. scripts/eco_c.py passes over them.
spare_west_2_27
