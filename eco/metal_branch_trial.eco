# Branch trial for the metal-only ECO stage, on the low-power stepping's spared layout. A spare nor4 of cluster
# decoder0_0 takes three S4 register outputs of field decoder 0, whose nets only gain a load and keep their wiring,
# and its output drives a spare inverter of the same cluster. decoded[132] has Via4 and Metal5 wire in the base.

# FIELD DECODER 0
connect spare_decoder0_0_21 A u_field_decoder0.decoded\[138\]
connect spare_decoder0_0_21 B u_field_decoder0.decoded\[137\]
connect spare_decoder0_0_21 C u_field_decoder0.decoded\[132\]

# SPARE OUTPUT
net eco_trial_flag
connect spare_decoder0_0_21 Y eco_trial_flag
connect spare_decoder0_0_4 A eco_trial_flag
