# Functional mode of release 1.2

source [file join [file dirname [info script]] .. constraints func.sdc]
