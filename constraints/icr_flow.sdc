source [file join [file dirname [info script]] icr_func.sdc]
source [file join [file dirname [info script]] icr_flow_mode.sdc]
