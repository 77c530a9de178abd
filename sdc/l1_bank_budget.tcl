# PARTITION BUDGET
# One row a port group: the group, the functional arrival or required time
# (ps after the partition's mean register clock arrival), what the top
# guarantees at the pin, and the reason. The shift mode uses the same drive
# and load with its own time. Both partition SDCs read this list, and the
# hand-off's budget table is generated from it.
#
# The top drives every partition input from a BUFx4 beside the pin, whose
# own input sees at most 150 ps at SS, and loads every output with a buffer
# beside the pin, at most 12 fF with its wire.
set bank_budget {
  {inputs  600 {BUFx4_ASAP7_75t_R 150} "flop at the pin, 600 ps for the top's wires and registers"}
  {outputs 600 12 "flop at the pin, 600 ps for the top's wires and registers"}
}
set bank_budget_shift_ps 2000
