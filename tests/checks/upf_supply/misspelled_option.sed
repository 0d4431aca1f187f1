# Misspelled option of one supply set
/^create_supply_set SS_NB /s/-function {ground/-functon {ground/
