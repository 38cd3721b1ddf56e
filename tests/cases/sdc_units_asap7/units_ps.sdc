set_units -time ps
