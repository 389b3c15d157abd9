# the polygon die's notch is held by system obstructions, which odb refuses to delete, so the stock
# report's clean-up of routing obstructions must pass over them
rename odb::dbObstruction_destroy ::ixia_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} { ::ixia_obstruction_destroy $obstruction }
}

# M8 and M9 carry supply straps, and the drop analysis needs their resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
