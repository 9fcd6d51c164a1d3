# ECO 2: setup repair at sign-off's margin
#
# Sourced by flow/eco.tcl (ECO_PATCH) before the repair in both rounds of
# the stage. In the first round it then sources the functional patch that
# ECO_FUNCTIONAL_PATCH names.

# The setup repair keeps no margin beyond sign-off's, so it works only on
# paths that the patch broke. Release 2.0 closed at +3.6 ps, and at the
# flow's 20 ps the first round reworked 121 of its closed endpoints (74
# start cells resized, 54 pin swaps), routed slice 1's stage-3 row at
# -0.5 ps, and the second round stopped with RSZ-0074 on an untouched start
# net whose stored route it could not follow.
set eco_setup_margin 0

if {[info exists ::env(ECO_FUNCTIONAL_PATCH)]} {
  source $::env(ECO_FUNCTIONAL_PATCH)
}
