# Primary supplies of the two domains swapped
s/^\(create_power_domain PD_AON .*{primary \)SS_AON}/\1SS_NB}/
s/^\(create_power_domain PD_NB .*{primary \)SS_NB}/\1SS_AON}/
