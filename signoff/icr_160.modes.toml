[[mode]]
name = "func"
sdc = ["constraints/icr_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icr_160_shift.sdc"]
