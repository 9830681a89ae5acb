# Spares that the metal-only stage cannot use on the spared base. scripts/eco_c.py passes over them.
# A branch to the inputs of this one meets a VSS shape on Metal3 and leaves a short.
spare_decoder0_0_21
