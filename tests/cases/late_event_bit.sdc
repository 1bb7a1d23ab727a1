source [file join [file dirname [info script]] .. .. constraints icr_func.sdc]

# Bit 24 of the event input arrives 1.5 ns past its budget. Its delay keeps the reference pin of the
# first one, which the port may not lose.
set_input_delay {*}$core_outside -max 4.7 -add_delay [get_ports {evt_in_data[24]}]
