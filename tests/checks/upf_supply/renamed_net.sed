# Switched supply net renamed, its port kept
s/^create_supply_net VDD_NB$/create_supply_net VDD_SW/
s/^connect_supply_net VDD_NB /connect_supply_net VDD_SW /
s/{power VDD_NB}/{power VDD_SW}/
