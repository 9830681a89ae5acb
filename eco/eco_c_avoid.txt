# Spares of the spared base whose output the router finds no access point to once every other net is held, because
# wiring of other nets covers the pin. scripts/eco_c.py passes over them.
spare_decoder0_0_6
spare_decoder1_1_10
spare_decoder1_1_12
spare_decoder1_1_2
spare_decoder1_1_22
spare_decoder1_1_9
spare_west_1_11
spare_west_3_11
spare_west_3_9
