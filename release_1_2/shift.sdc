# Scan shift mode of release 1.2 (ps, fF)

source [file join [file dirname [info script]] .. constraints shift.sdc]
