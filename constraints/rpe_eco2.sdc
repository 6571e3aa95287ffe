# Release 1.3 flow constraints

source [file join [file dirname [info script]] rpe.sdc]
source [file join [file dirname [info script]] slew_eco2.sdc]
