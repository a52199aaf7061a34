# Routed repair hook

# Size and buffer on extracted wires, route each round and keep only the
# rounds that gain. Cells stay where they are and the clock tree stays as
# built, so that an ECO level moves no frozen cell. Slew and capacitance are
# left alone, because the only pins over their limits are the output pads',
# which the sign-off holds to the board's load instead.
# A level may give several margins, each a repair of its own from where the
# last one ended, so that a round toward a far margin that gains too little
# and is taken back does not undo the nearer one.
foreach margin $::env(ROUTED_SETUP_MARGIN) {
  puts "routed_repair: setup margin $margin"
  repair_routed_timing -skip_design \
    -setup_margin $margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -repair_args [list -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_remap] \
    -route_args [list -or_seed $::env(OR_SEED) -verbose 1]
}
