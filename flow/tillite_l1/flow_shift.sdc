# The shift mode's constraints as the flow's repair sessions read them: the
# parasitics first, so that the port delays count from the register that
# sign-off takes as the mean (reference_parasitics.tcl).
source flow/tillite_l1/reference_parasitics.tcl
source sdc/tillite_l1_shift.sdc
