# Shift mode of the 1.1875 GHz grade: the standard grade's, at 4.0 ns with
# the same shares of the period.
source [file normalize [file join [file dirname [info script]] .. .. constraints shift.sdc]]
