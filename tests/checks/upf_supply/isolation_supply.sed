# Clamps given the switched supply
s/-isolation_supply SS_AON/-isolation_supply SS_NB/
