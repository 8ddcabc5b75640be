# port drivers
# the flow and sign-off read this after the mode's file. the timing views are written without it,
# because the abstract would count the clock port's driver into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
