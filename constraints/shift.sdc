# Scan shift mode constraints

set ::rpe_mode shift
source [file join [file dirname [info script]] rpe.sdc]
