set_units -time ns
