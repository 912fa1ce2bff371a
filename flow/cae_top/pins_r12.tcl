# Release 1.0's pins
# The chip sees release 1.2 with release 1.0's pins: after the constraints of the pin sides and
# order, each pin is fixed where release 1.0's pin placement put it, and the pin placer then
# moves none of them.
source [file dirname [info script]]/pins.tcl
source $::env(RELEASE_PINS)
