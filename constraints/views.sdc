# Timing views of the routed block: the functional mode, without drivers on the ports
set constraints [file dirname [info script]]

# The timing model would count each port's driving cell into the port's arcs, clock ports included, and
# the chip's own timing then adds the real driver again, so set_driving_cell is skipped while the
# functional mode is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source $constraints/func.sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
