# Trial connection list for the metal-only ECO stage, on release 1.5's low-power stepping. Each move keeps the
# function: the pins of a commutative gate trade nets, and a reset pin moves to the next tie-high cell.

# REGISTER FILE
connect _25746_ A u_register_file.ready_seen_low
connect _25746_ B _00019_

# RECONSTRUCTION
connect _16824_ A _04204_
connect _16824_ B _04197_

# TIE CELLS
connect u_register_file.response_data\[10\]$_DFF_P_ RESET_B sg13g2_tiehi_split_net_353
