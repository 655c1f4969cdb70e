# Function mode of the compact derivative: the standard grade's files, since the
# clock, budgets and modes are the same.
source [file normalize [file join [file dirname [info script]] .. .. constraints func.sdc]]
