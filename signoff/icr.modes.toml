[[mode]]
name = "func"
sdc = ["constraints/icr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icr_shift.sdc"]
