# Functional mode constraints

set ::rpe_mode func
source [file join [file dirname [info script]] rpe.sdc]
