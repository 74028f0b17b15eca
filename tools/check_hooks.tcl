# FLAT TIMING DELAY MODEL
# A session linked from netlists times the inputs of a gate that carry one
# signal as switching together, which put up to 30 ps on the filters' carry
# chains. Sessions on the partition's database and sign-off time each input
# on its own, so the flat check is judged the same way and prints the other
# reading as a note.
proc hook_flat_joint_inputs {joint} {
  set_joint_inputs $joint
}
